#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LANE = "skew_lane"
TOP = "skew_tracker"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}


def count_cells(path):
    cells = Counter()
    blocks = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            flavour = FLAVOUR.search(match.group(1))
            if flavour:
                cells[flavour.group(1)] += 1
            else:
                blocks[match.group(1)] += 1
    return cells, blocks


def share(cells):
    total = sum(cells.values())
    return 100.0 * cells["SL"] / total if total else 100.0


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in the netlists.")
    parser.add_argument("--build", default="build", help="folder holding skew_lane/ and skew_tracker/")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--report", help="file that gets a copy of the table")
    args = parser.parse_args()

    # NETLISTS
    build = Path(args.build)
    netlists = {}
    missing = []
    for level in (LANE, TOP):
        for stage, name in (("synthesized", "synth.v"), ("routed", "final.v")):
            path = build / level / name
            if path.is_file():
                netlists[level, stage] = count_cells(path)
            else:
                missing.append(str(path))

    rows = []
    failed = bool(missing)
    for level, stage in sorted(netlists):
        cells, _ = netlists[level, stage]
        rows.append((f"{level} {stage}", cells, stage == "routed"))

    # WHOLE BLOCK
    # The top's netlist holds the lanes as instances, so the block is the
    # top's own cells plus one lane netlist for each instance.
    if (LANE, "routed") in netlists and (TOP, "routed") in netlists:
        lane_cells, _ = netlists[LANE, "routed"]
        top_cells, top_blocks = netlists[TOP, "routed"]
        lanes = top_blocks[LANE]
        if lanes == 0:
            missing.append(f"no {LANE} instance in the routed {TOP}")
            failed = True
        block = Counter(top_cells)
        for flavour, count in lane_cells.items():
            block[flavour] += lanes * count
        rows.append((f"block routed ({lanes} lanes)", block, True))

    # TABLE
    lines = [f"{'netlist':32} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'share':>7}  result"]
    for name, cells, checked in rows:
        percent = share(cells)
        if not checked:
            result = "reported"
        elif sum(cells.values()) == 0 or percent > args.limit:
            result = "FAIL"
            failed = True
        else:
            result = "pass"
        lines.append(f"{name:32} {sum(cells.values()):8d} {cells['L']:8d} {cells['R']:8d} "
                     f"{cells['SL']:8d} {percent:6.2f}%  {result}")
    for item in missing:
        lines.append(f"missing: {item}")
    lines.append(f"SLVT-SHARE {'FAIL' if failed else 'PASS'} (limit {args.limit:.1f}% of cells)")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
