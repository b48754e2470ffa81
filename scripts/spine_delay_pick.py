"""Pick the spine's clock delay for the top's ECO.

Reads the results of scripts/spine_delay_choice.tcl, one file a mode and
candidate (<mode>_<candidate>.txt in the folder given), and picks the
candidate whose worst margin against the clock span limit and the register
group limit, over both modes at the slow corner, is the largest. A
candidate whose setup slack is negative in either mode is not picked. On a
tie the earlier candidate in the list wins, so "none" first keeps the spine
as it is. Writes the pick to --out as one line, "<candidate>", and a table
to stdout. Fails when a result is missing or cannot be read, or when no
candidate keeps both limits.
"""

import argparse
import pathlib
import re
import sys

LINE = re.compile(
    r"^spine_delay_choice: (?P<mode>\S+) (?P<candidate>\S+) span (?P<span>-?[0-9.]+) "
    r"offset (?P<offset>-?[0-9.]+) setup (?P<setup>-?[0-9.]+)$"
)


def read_result(folder, mode, candidate):
    path = folder / f"{mode}_{candidate}.txt"
    if not path.is_file():
        sys.exit(f"FAIL spine delay pick: {path} is missing")
    lines = path.read_text().splitlines()
    if len(lines) != 1:
        sys.exit(f"FAIL spine delay pick: {path} has {len(lines)} lines, expected 1")
    match = LINE.match(lines[0])
    if not match or match["mode"] != mode or match["candidate"] != candidate:
        sys.exit(f"FAIL spine delay pick: cannot read {path}: {lines[0]!r}")
    return float(match["span"]), float(match["offset"]), float(match["setup"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, type=pathlib.Path)
    parser.add_argument("--candidates", required=True, nargs="+")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--span-limit", type=float, required=True)
    parser.add_argument("--group-limit", type=float, required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    best = None
    for candidate in args.candidates:
        margins = []
        setups = []
        for mode in args.modes:
            span, offset, setup = read_result(args.results, mode, candidate)
            margins += [args.span_limit - span, args.group_limit - offset]
            setups.append(setup)
            print(f"spine_delay_pick: {candidate:24s} {mode:6s} span {span:6.1f} ps, "
                  f"worst group {offset:5.1f} ps, setup {setup:6.1f} ps")
        margin = min(margins)
        usable = min(setups) >= 0
        print(f"spine_delay_pick: {candidate:24s} worst margin {margin:+.1f} ps"
              + ("" if usable else ", setup negative: not picked"))
        if usable and (best is None or margin > best[1]):
            best = (candidate, margin)
    if best is None or best[1] < 0:
        sys.exit("FAIL spine delay pick: no candidate keeps the clock span and register group limits")
    args.out.write_text(best[0] + "\n")
    print(f"spine_delay_pick: {best[0]}, worst margin {best[1]:+.1f} ps")


if __name__ == "__main__":
    main()
