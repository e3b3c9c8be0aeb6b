#!/usr/bin/env python3
# ============================================================================
# check_clock_slew.py: clock tree slew on the routed layout
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_suffix(".tcl")

# A design that is read only in part is timed without the missing cells, so
# errors of the database reader fail the pair as surely as a crash does
READ_ERROR = re.compile(r"^\[(ERROR|WARNING) ODB-\d+\].*\berror\b|^\[ERROR ", re.IGNORECASE)


def parse_mode(text):
    name, _, sdc = text.partition("=")
    if not sdc:
        raise argparse.ArgumentTypeError(f"mode {text}: give NAME=SDC")
    return name, sdc


def main():
    parser = argparse.ArgumentParser(
        description="Fails where a pin of the clock tree is slower than the SDC's clock-path "
        "max transition, or than --limit where the SDC sets none.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--lib", action="append", default=[],
                        help="Liberty file, with {corner} where the corner's name goes")
    parser.add_argument("--mode", action="append", type=parse_mode, default=[], help="NAME=SDC")
    parser.add_argument("--corner", action="append", default=[])
    parser.add_argument("--limit", type=float, required=True, help="ps, where the SDC sets no limit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    if not args.mode or not args.corner:
        sys.exit("check_clock_slew: give at least one --mode and one --corner")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    results = []
    failures = 0
    for corner in args.corner:
        for mode, sdc in args.mode:
            report = out / f"{mode}.{corner}.tsv"
            report.unlink(missing_ok=True)
            log = out / f"{mode}.{corner}.log"
            env = dict(os.environ,
                       CHECK_LEFS=" ".join(args.lef),
                       CHECK_LIBS=" ".join(lib.format(corner=corner) for lib in args.lib),
                       CHECK_DEF=args.def_file,
                       CHECK_SPEF=args.spef,
                       CHECK_SDC=sdc,
                       CHECK_REPORT=str(report))
            with open(log, "w") as stream:
                status = subprocess.run([args.openroad, "-no_init", "-exit", str(SCRIPT)],
                                        env=env, stdout=stream, stderr=subprocess.STDOUT).returncode
            if status != 0 or not report.exists():
                print(f"FAIL  {mode:6} {corner:3} the timer did not finish (exit {status}), see {log}")
                failures += 1
                continue
            errors = [line for line in log.read_text(errors="replace").splitlines() if READ_ERROR.search(line)]
            if errors:
                print(f"FAIL  {mode:6} {corner:3} {len(errors)} read errors, first: {errors[0]}")
                failures += 1
                continue

            lines = report.read_text().splitlines()
            sdc_limit = lines[0].split("\t")[1]
            limit = float(sdc_limit) if sdc_limit else args.limit
            pins = [line.split("\t") for line in lines[2:]]
            if not pins:
                print(f"FAIL  {mode:6} {corner:3} no clock pin found, see {log}")
                failures += 1
                continue
            over = [(float(slew), pin, cell) for pin, cell, slew in pins if float(slew) > limit]
            worst = max(pins, key=lambda entry: float(entry[2]))
            verdict = "FAIL" if over else "PASS"
            failures += bool(over)
            source = "SDC" if sdc_limit else "given"
            print(f"{verdict}  {mode:6} {corner:3} {len(pins):6d} pins, worst {float(worst[2]):6.1f} ps "
                  f"at {worst[0]} ({worst[1]}), limit {limit:.1f} ps ({source})")
            for slew, pin, cell in sorted(over, reverse=True)[:10]:
                print(f"      {slew:6.1f} ps  {pin} ({cell})")
            results.append((mode, corner, len(pins), float(worst[2]), limit, len(over)))

    with open(out / "summary.tsv", "w") as stream:
        stream.write("mode\tcorner\tpins\tworst_ps\tlimit_ps\tover\n")
        for row in results:
            stream.write("\t".join(str(value) for value in row) + "\n")
    if failures:
        sys.exit(f"check_clock_slew: {failures} corner and mode pairs fail")


if __name__ == "__main__":
    main()
