# ============================================================================
# test_model.py: tests of the reference model and case files
# ============================================================================
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import csu_model as model  # noqa: E402
import gen_cases  # noqa: E402

FULL_STROBE = (1 << 64) - 1
CASE_NAMES = list(gen_cases.CASES)


def make_stop(**fields):
    values = dict(simd=0, wave=0, mask_index=0, sgpr_count=0, pc=0,
                  exec_mask=0, seed=0, zero_pct=25, uniform_pct=25,
                  sparse_pct=25)
    values.update(fields)
    return model.Stop(**values)


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def test_zero_register():
    assert model.classify([0] * 32) == model.KIND_ZERO
    assert model.build_record(5, [0] * 32) == [0x00000005]


def test_uniform_register():
    assert model.build_record(7, [0x80000001] * 32) == [0x00000507, 0x80000001]


def test_sparse_register_one_lane():
    lanes = [0] * 32
    lanes[3] = 0x1234
    assert model.build_record(9, lanes) == [0x00000A09, 0x00000008, 0x1234]


def test_dense_register():
    lanes = [lane + 1 for lane in range(32)]
    record = model.build_record(0x10, lanes)
    assert record[:2] == [0x00008610, 0xFFFFFFFF]
    assert record[2:] == lanes
    assert len(record) == 34


def test_equal_lanes_with_one_zero_are_sparse():
    lanes = [0x55] * 32
    lanes[4] = 0
    record = model.build_record(255, lanes)
    assert record[:2] == [0x000082FF, 0xFFFFFFEF]
    assert record[2:] == [0x55] * 31


def test_end_record():
    assert model.end_record(0) == 0x00000300
    assert model.end_record(256) == 0x01000300


# ----------------------------------------------------------------------------
# Register values
# ----------------------------------------------------------------------------

def test_hash_inverse():
    for value in (0, 1, 0x12345678, 0xFFFFFFFF, 0x80000000):
        assert model.unmix32(model.mix32(value)) == value
    assert model.mix32(0) == 0
    assert model.register_hash(model.seed_for_hash(0xABCD, 77), 77) == 0xABCD


def test_scalar_wraps_modulo_2_32():
    assert model.scalar_value(0xFFFF0000, 0) == model.mix32(0) == 0


def test_profiles():
    for index in range(64):
        assert not any(model.register_lanes(99, index, 100, 0, 0))
        lanes = model.register_lanes(99, index, 0, 100, 0)
        assert model.classify(lanes) == model.KIND_UNIFORM and lanes[0] & 1
        lane_mask = model.mix32(model.register_hash(99, index) ^ 2) or 1
        lanes = model.register_lanes(99, index, 0, 0, 100)
        assert [bool(lane) for lane in lanes] == \
            [bool(lane_mask >> lane & 1) for lane in range(32)]


def test_dense_lane_is_zero_only_for_its_hash():
    seed = model.seed_for_hash(64 + 9, 3)
    lanes = model.register_lanes(seed, 3, 0, 0, 0)
    assert [lane for lane in range(32) if not lanes[lane]] == [9]


# ----------------------------------------------------------------------------
# Slot images and writes
# ----------------------------------------------------------------------------

def test_empty_mask_without_scalars():
    stop = make_stop(simd=2, wave=3, pc=0x123456789ABC, exec_mask=0xF0F0F0F0)
    words = model.build_slot(stop, 0)
    assert words == [1, 2, 3, 0, 0, 0x56789ABC, 0x1234, 0xF0F0F0F0,
                     0, 0, 0, 0, 0, 0, 0, 0, 0x00000300]
    assert model.line_strobes(len(words)) == [FULL_STROBE, 0xF]
    assert model.check_slot(words) == []


def test_scalars_follow_descriptor():
    stop = make_stop(sgpr_count=3, seed=5)
    words = model.build_slot(stop, 1 << 200)
    assert words[16:19] == [model.mix32(5 + 0x10000 + number)
                            for number in range(3)]
    assert words[19] & 0xFF == 200
    assert words[-1] == 0x00010300


def test_disabled_and_fill_error():
    assert model.build_slot(make_stop(flags=model.FLAG_DISABLED), 1) == []
    stop = make_stop(flags=model.FLAG_FILL_ERROR, mask_index=9)
    words = model.build_slot(stop, 1)
    assert words[3] == 9
    assert words[-1] >> 16 == 256


def test_slot_address():
    assert model.slot_address(0x12, 2, 5) == 0x370000
    assert model.slot_address(0, 3, 15) == 63 * 65536


def test_bursts_split_at_1kb_boundary():
    assert model.bursts(0x3C0, 3) == [(0x3C0, 1), (0x400, 2)]
    assert model.bursts(0x200, 20) == [(0x200, 8), (0x400, 12)]


def test_bursts_split_at_16_beats():
    assert model.bursts(0x10000, 40) == [(0x10000, 16), (0x10400, 16),
                                         (0x10800, 8)]
    assert model.bursts(0, 16) == [(0, 16)]


def test_last_line_strobes():
    assert model.line_strobes(16) == [FULL_STROBE]
    assert model.line_strobes(31) == [FULL_STROBE, 0x0FFFFFFFFFFFFFFF]
    assert model.line_strobes(33) == [FULL_STROBE, FULL_STROBE, 0xF]


def test_worst_case_slot():
    stop = make_stop(sgpr_count=128, zero_pct=0, uniform_pct=0, sparse_pct=0,
                     seed=0x1234, simd=3, wave=15, pc=(1 << 48) - 4)
    words = model.build_slot(stop, (1 << 256) - 1)
    assert len(words) * 4 == 35396
    assert model.check_slot(words) == []

    stream = model.write_stream(0xFFFF, stop, (1 << 256) - 1)
    assert [len(burst.data) for burst in stream] == [16] * 34 + [10]
    assert all(burst.awlen <= 15 for burst in stream)
    assert stream[0].address == (0xFFFF + 63) * 65536
    assert stream[-1].strobes[-1] == 0xF
    assert sum(burst.strobes.count(FULL_STROBE) for burst in stream) == 553
    assert stream[-1].data[-1] == words[-1]
    last_byte = stream[-1].address + len(stream[-1].data) * 64 - 1
    assert last_byte < stream[0].address + 65536


def test_line_word_order():
    line = list(range(1, 17))
    assert model.line_value(line) & model.MASK32 == 1
    assert model.line_value(line) >> 480 == 16


# ----------------------------------------------------------------------------
# Checks catch faults
# ----------------------------------------------------------------------------

def sample_slot():
    lanes = [0] * 32
    lanes[3] = 0x1234
    lanes[30] = 0x9
    words = model.descriptor(make_stop(sgpr_count=1)) + [0xAAAA]
    words += model.build_record(4, [0] * 32)
    words += model.build_record(6, lanes)
    words += model.build_record(8, [0x77] * 32)
    words.append(model.end_record(3))
    return words


def test_check_accepts_good_slot():
    assert model.check_slot(sample_slot()) == []


def test_check_catches_wrong_payload_length():
    words = sample_slot()
    sparse = 16 + 1 + 1
    assert words[sparse] == 0x00000E06
    words[sparse] += 1 << 10
    assert model.check_slot(words)


def test_check_catches_wrong_count_and_order():
    words = sample_slot()
    words[-1] = model.end_record(2)
    assert model.check_slot(words)
    words = sample_slot()
    words[17] = 9
    assert model.check_slot(words)


def test_check_catches_bad_bursts():
    assert model.check_bursts(0, 20, [(0, 16), (0x400, 4)]) == []
    assert model.check_bursts(0x200, 20, [(0x200, 16), (0x600, 4)])
    assert model.check_bursts(0, 20, [(0, 16), (0x400, 3)])
    assert model.check_bursts(0, 17, [(0, 17)])


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_rebuild(name):
    folder = os.path.join(ROOT, "tests", "cases", name)
    stops, masks = model.read_case(folder)
    expect = model.read_hex(os.path.join(folder, "expect.hex"))
    index = model.read_hex(os.path.join(folder, "expect_index.hex"))
    assert len(masks) == 256 and masks[0] == 0
    assert len(index) == len(stops)

    for stop, entry in zip(stops, index):
        offset, length = entry >> 32, entry & model.MASK32
        words = model.build_slot(stop, masks[stop.mask_index])
        assert expect[offset:offset + length] == words
        if words:
            assert model.check_slot(words) == []

    with open(os.path.join(folder, "waves.hex")) as handle:
        assert handle.readline().rstrip() == gen_cases.HEADER


def run_generator(*arguments):
    script = os.path.join(ROOT, "model", "gen_cases.py")
    return subprocess.run([sys.executable, script, *arguments],
                          capture_output=True, text=True)


def test_generator_check_passes():
    result = run_generator("--check")
    assert result.returncode == 0, result.stderr


def test_generator_check_fails_on_stale_file(tmp_path):
    copy = tmp_path / "cases"
    shutil.copytree(os.path.join(ROOT, "tests", "cases"), copy)
    path = copy / "ring" / "expect.hex"
    text = path.read_text().splitlines()
    text[2] = f"{int(text[2], 16) ^ 1:08x}"
    path.write_text("\n".join(text) + "\n")
    result = run_generator("--check", "--cases", str(copy))
    assert result.returncode == 1
    assert "ring/differs: expect.hex" in result.stderr


def test_formats_requires_every_pattern():
    case = gen_cases.formats()
    case.stops = [stop for stop in case.stops if stop.sparse_pct != 100]
    with pytest.raises(SystemExit, match="patterns missing"):
        gen_cases.check_formats(case)
