#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LANES = [f"u_lane{lane}" for lane in range(8)]
MEASURED = re.compile(r"^LOOP-LATENCY \S*\b(u_lane\d)\.\S+ tone (\S+) ns (cycles|none within|open after) (\d+)")
STOPPED = re.compile(r"^loop-latency: \S*\b(u_lane\d)\.\S+ tone at (\S+) ns not timed")


def main():
    parser = argparse.ArgumentParser(description="Coupled-loop latency from the probe's lines in bench logs.")
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--limit", type=int, default=7, help="most clk_quarter cycles from tone to interpolator phase")
    parser.add_argument("--report", help="file that gets a copy of the table")
    parser.add_argument("--source", help="what was run, for the report's first line")
    args = parser.parse_args()

    latencies = defaultdict(list)
    misses = []
    stopped = 0
    open_waits = 0
    problems = []

    # LOGS
    for log in args.logs:
        path = Path(log)
        if not path.is_file():
            problems.append(f"{log} is missing")
            continue
        passed = False
        for line in path.read_text(errors="replace").splitlines():
            if line.startswith("BENCH PASS"):
                passed = True
            if line.startswith("BENCH FAIL"):
                problems.append(f"{log}: {line}")
            match = MEASURED.match(line)
            if match:
                lane, tone_ns, kind, cycles = match.group(1), match.group(2), match.group(3), int(match.group(4))
                if kind == "cycles":
                    latencies[lane].append(cycles)
                    if cycles > args.limit:
                        misses.append(f"{lane} tone at {tone_ns} ns: {cycles} cycles ({log})")
                elif kind == "none within" or cycles > args.limit:
                    misses.append(f"{lane} tone at {tone_ns} ns: no interp_valid after {cycles} cycles ({log})")
                else:
                    open_waits += 1
            elif STOPPED.match(line):
                stopped += 1
        if not passed:
            problems.append(f"{log}: the run did not end with BENCH PASS")

    # TABLE
    lines = [args.source, ""] if args.source else []
    lines += [f"{'lane':8} {'tones':>6} {'fewest':>7} {'most':>5}  clk_quarter cycles from tone_valid to interp_valid"]
    for lane in LANES:
        values = latencies.get(lane, [])
        if values:
            lines.append(f"{lane:8} {len(values):6} {min(values):7} {max(values):5}")
        else:
            lines.append(f"{lane:8} {0:6} {'-':>7} {'-':>5}")
            problems.append(f"{lane}: no latency measured")
    worst = max((max(values) for values in latencies.values()), default=None)
    lines.append("")
    lines.append(f"not timed: {stopped} tones of lanes that stopped, {open_waits} still open when the run ended")
    lines.extend(f"miss: {miss}" for miss in misses[:10])
    if len(misses) > 10:
        lines.append(f"miss: {len(misses) - 10} more")
    lines.extend(f"cannot judge: {problem}" for problem in problems)
    verdict = "PASS" if worst is not None and not misses and not problems else "FAIL"
    lines.append(f"FIGURE loop_latency_cycles {worst if worst is not None else '-'}")
    lines.append(f"loop-latency: at most {args.limit} clk_quarter cycles: {verdict}")

    text = "\n".join(lines)
    print(text)
    if args.report:
        Path(args.report).write_text(text + "\n")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
