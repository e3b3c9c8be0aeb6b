# ============================================================================
# csu_model.py: reference model of the CSU save slot and writes
# ============================================================================
import dataclasses
import sys

MASK32 = 0xFFFFFFFF
ADDRESS_MASK = (1 << 40) - 1

FORMAT_VERSION = 1
LANES = 32
REGISTERS = 256
MAX_SCALARS = 128
DESCRIPTOR_WORDS = 16

LINE_WORDS = 16
LINE_BYTES = 64
MAX_BURST_BEATS = 16
BOUNDARY_BYTES = 1024
SLOT_BYTES = 65536

KIND_ZERO = 0
KIND_UNIFORM = 1
KIND_SPARSE = 2
KIND_END = 3

FLAG_DISABLED = 1
FLAG_FILL_ERROR = 2
FLAG_WRITE_ERROR = 4


# ----------------------------------------------------------------------------
# Register and scalar values
# ----------------------------------------------------------------------------

def mix32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def unmix32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * pow(0x846CA68B, -1, 1 << 32)) & MASK32
    x ^= (x >> 15) ^ (x >> 30)
    x = (x * pow(0x7FEB352D, -1, 1 << 32)) & MASK32
    x ^= x >> 16
    return x


def register_hash(seed, index):
    return mix32(seed ^ ((index * 0x9E3779B9) & MASK32))


def seed_for_hash(value, index):
    """Seed that gives register `index` the hash `value`."""
    return unmix32(value) ^ ((index * 0x9E3779B9) & MASK32)


def register_lanes(seed, index, zero_pct, uniform_pct, sparse_pct):
    h = register_hash(seed, index)
    select = h % 100

    if select < zero_pct:
        return [0] * LANES

    if select < zero_pct + uniform_pct:
        return [mix32(h ^ 1) | 1] * LANES

    if select < zero_pct + uniform_pct + sparse_pct:
        lane_mask = mix32(h ^ 2) or 1
        return [mix32(h ^ (lane + 3)) | 1 if lane_mask >> lane & 1 else 0
                for lane in range(LANES)]

    return [mix32(h ^ (lane + 64)) for lane in range(LANES)]


def scalar_value(seed, number):
    return mix32(seed + 0x10000 + number)


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def classify(lanes):
    if not any(lanes):
        return KIND_ZERO
    if all(lane == lanes[0] for lane in lanes):
        return KIND_UNIFORM
    return KIND_SPARSE


def record_header(index, kind, payload_words):
    return index | kind << 8 | payload_words << 10


def build_record(index, lanes):
    kind = classify(lanes)
    if kind == KIND_ZERO:
        payload = []
    elif kind == KIND_UNIFORM:
        payload = [lanes[0]]
    else:
        lane_mask = sum(1 << lane for lane, value in enumerate(lanes) if value)
        payload = [lane_mask] + [value for value in lanes if value]
    return [record_header(index, kind, len(payload))] + payload


def end_record(count):
    return count << 16 | KIND_END << 8


# ----------------------------------------------------------------------------
# Stops and slot images
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Stop:
    simd: int
    wave: int
    mask_index: int
    sgpr_count: int
    pc: int
    exec_mask: int
    seed: int
    zero_pct: int
    uniform_pct: int
    sparse_pct: int
    flags: int = 0
    idle: int = 0

    @property
    def disabled(self):
        return bool(self.flags & FLAG_DISABLED)

    @property
    def fill_error(self):
        return bool(self.flags & FLAG_FILL_ERROR)

    @property
    def write_error(self):
        return bool(self.flags & FLAG_WRITE_ERROR)

    def lanes(self, index):
        return register_lanes(self.seed, index, self.zero_pct,
                              self.uniform_pct, self.sparse_pct)


def live_registers(mask):
    return [index for index in range(REGISTERS) if mask >> index & 1]


def descriptor(stop):
    words = [FORMAT_VERSION, stop.simd, stop.wave, stop.mask_index,
             stop.sgpr_count, stop.pc & MASK32, stop.pc >> 32 & 0xFFFF,
             stop.exec_mask & MASK32]
    return words + [0] * (DESCRIPTOR_WORDS - len(words))


def build_slot(stop, mask):
    """Slot image in words, or an empty list for a disabled SIMD."""
    if stop.disabled:
        return []

    # A failed mask fill saves every register.
    if stop.fill_error:
        mask = (1 << REGISTERS) - 1

    words = descriptor(stop)
    words += [scalar_value(stop.seed, number)
              for number in range(stop.sgpr_count)]

    live = live_registers(mask)
    for index in live:
        words += build_record(index, stop.lanes(index))

    words.append(end_record(len(live)))
    return words


# ----------------------------------------------------------------------------
# AXI write stream
# ----------------------------------------------------------------------------

def slot_address(save_base, simd, wave):
    slot = save_base + simd * 16 + wave
    return slot * SLOT_BYTES & ADDRESS_MASK


def lines(words):
    """Image split into 64-byte lines, the last one padded with zeros."""
    result = []
    for start in range(0, len(words), LINE_WORDS):
        line = words[start:start + LINE_WORDS]
        result.append(line + [0] * (LINE_WORDS - len(line)))
    return result


def line_value(line):
    return sum(word << 32 * position for position, word in enumerate(line))


def line_strobes(word_count):
    """Byte strobes of every line of an image of `word_count` words."""
    full = (1 << LINE_BYTES) - 1
    count = -(-word_count // LINE_WORDS)
    strobes = [full] * count
    tail = word_count % LINE_WORDS
    if tail:
        strobes[-1] = (1 << 4 * tail) - 1
    return strobes


def bursts(address, line_count):
    """Longest INCR bursts as (address, beats), none across 1 KB."""
    if address % LINE_BYTES:
        raise ValueError(f"address {address:#x} is not line aligned")
    result = []
    while line_count:
        room = (BOUNDARY_BYTES - address % BOUNDARY_BYTES) // LINE_BYTES
        beats = min(line_count, MAX_BURST_BEATS, room)
        result.append((address, beats))
        address += beats * LINE_BYTES
        line_count -= beats
    return result


@dataclasses.dataclass
class Burst:
    address: int
    data: list
    strobes: list

    @property
    def awlen(self):
        return len(self.data) - 1


def write_stream(save_base, stop, mask):
    words = build_slot(stop, mask)
    data = [line_value(line) for line in lines(words)]
    strobes = line_strobes(len(words))
    base = slot_address(save_base, stop.simd, stop.wave)

    stream = []
    for address, beats in bursts(base, len(data)):
        first = (address - base) // LINE_BYTES
        stream.append(Burst(address, data[first:first + beats],
                            strobes[first:first + beats]))
    return stream


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_slot(words):
    """Structural faults of a slot image, as a list of messages."""
    faults = []
    if len(words) < DESCRIPTOR_WORDS + 1:
        return [f"image of {len(words)} words is shorter than a descriptor"]

    if words[0] != FORMAT_VERSION:
        faults.append(f"format version {words[0]:#x}")
    if words[1] > 3 or words[2] > 15 or words[3] > 255 or words[6] > 0xFFFF:
        faults.append("descriptor field out of range")
    if any(words[8:DESCRIPTOR_WORDS]):
        faults.append("descriptor words 8 to 15 are not zero")
    if words[4] > MAX_SCALARS:
        faults.append(f"scalar count {words[4]}")
        return faults

    position = DESCRIPTOR_WORDS + words[4]
    count = 0
    previous = -1
    while position < len(words):
        header = words[position]
        index = header & 0xFF
        kind = header >> 8 & 3
        length = header >> 10 & 0x3F
        payload = words[position + 1:position + 1 + length]
        where = f"word {position}"

        if kind == KIND_END:
            if header & 0xFFFF != KIND_END << 8:
                faults.append(f"{where}: end record low bits {header:#010x}")
            if header >> 16 != count:
                faults.append(f"{where}: end record counts {header >> 16}, "
                              f"image holds {count}")
            if position + 1 != len(words):
                faults.append(f"{where}: {len(words) - position - 1} words "
                              "after the end record")
            return faults

        if header >> 16:
            faults.append(f"{where}: header bits 31:16 set")
        if index <= previous:
            faults.append(f"{where}: register {index} after {previous}")
        if len(payload) != length:
            faults.append(f"{where}: payload runs past the image")
            return faults

        if kind == KIND_ZERO and length:
            faults.append(f"{where}: zero record with {length} payload words")
        if kind == KIND_UNIFORM and (length != 1 or not payload[0]):
            faults.append(f"{where}: uniform record malformed")
        if kind == KIND_SPARSE:
            nonzero = bin(payload[0]).count("1") if payload else 0
            values = payload[1:]
            if not nonzero or length != 1 + nonzero:
                faults.append(f"{where}: sparse record of length {length} "
                              f"with {nonzero} lanes in its mask")
            elif not all(values):
                faults.append(f"{where}: sparse record holds a zero lane")
            elif nonzero == LANES and len(set(values)) == 1:
                faults.append(f"{where}: uniform register saved as sparse")

        previous = index
        count += 1
        position += 1 + length

    faults.append("no end record")
    return faults


def check_bursts(address, line_count, stream):
    """Faults of a burst split, given as (address, beats) pairs."""
    faults = []
    expected = address
    for start, beats in stream:
        if start != expected:
            faults.append(f"burst at {start:#x}, expected {expected:#x}")
        if not 1 <= beats <= MAX_BURST_BEATS:
            faults.append(f"burst at {start:#x} has {beats} beats")
        end = start + beats * LINE_BYTES - 1
        if start // BOUNDARY_BYTES != end // BOUNDARY_BYTES:
            faults.append(f"burst at {start:#x} crosses a 1 KB boundary")
        expected = start + beats * LINE_BYTES
    if expected != address + line_count * LINE_BYTES:
        faults.append("bursts do not cover the image")
    return faults


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_stop(value):
    word = [value >> 32 * position & MASK32 for position in range(16)]
    return Stop(simd=word[0], wave=word[1], mask_index=word[2],
                sgpr_count=word[3], pc=word[5] << 32 | word[4],
                exec_mask=word[6], seed=word[7], zero_pct=word[8],
                uniform_pct=word[9], sparse_pct=word[10], flags=word[11],
                idle=word[12])


def read_case(folder):
    stops = [read_stop(value) for value in read_hex(f"{folder}/waves.hex")]
    masks = read_hex(f"{folder}/masks.hex")
    return stops, masks


# ----------------------------------------------------------------------------
# Slot listing
# ----------------------------------------------------------------------------

KIND_NAMES = ["zero", "uniform", "sparse", "end"]


def show_stop(folder, number, save_base=0):
    stops, masks = read_case(folder)
    stop = stops[number]
    words = build_slot(stop, masks[stop.mask_index])
    print(stop)
    print(f"slot {slot_address(save_base, stop.simd, stop.wave):#012x}, "
          f"{len(words)} words, {len(lines(words))} lines")
    for burst in write_stream(save_base, stop, masks[stop.mask_index]):
        print(f"  burst {burst.address:#012x} awlen {burst.awlen} "
              f"last strobe {burst.strobes[-1]:#018x}")

    position = DESCRIPTOR_WORDS + stop.sgpr_count if words else 0
    while position < len(words):
        header = words[position]
        kind = header >> 8 & 3
        length = header >> 10 & 0x3F
        if kind == KIND_END:
            print(f"  {position:5d} end, {header >> 16} records")
            break
        payload = " ".join(f"{word:08x}" for word in
                           words[position + 1:position + 1 + length])
        print(f"  {position:5d} r{header & 0xFF:<3d} "
              f"{KIND_NAMES[kind]:8s} {payload}")
        position += 1 + length


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: csu_model.py CASE_FOLDER STOP [SAVE_BASE]")
    show_stop(sys.argv[1], int(sys.argv[2]),
              int(sys.argv[3], 0) if len(sys.argv) == 4 else 0)
