#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FIGURES = ("measure_start_ns", "measure_end_ns", "idle_start_ns", "idle_end_ns")
COUNTERS = ("T0", "T1", "TX", "TC")
TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|[^\s()]+")
MODULE = re.compile(r"^module\s+(\S+)")
INSTANCE = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
CONNECTION = re.compile(r"\.(\w+)\(([^(){}]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}


def fail(message):
    print(f"idle-power: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# BENCH LOG

def read_figures(log_path):
    figures = {}
    passed = False
    failed = False
    for line in Path(log_path).read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = words[2]
        if line.startswith("BENCH PASS"):
            passed = True
        if line.startswith("BENCH FAIL"):
            failed = True
    if failed or not passed:
        fail(f"{log_path}: the workload did not end with BENCH PASS")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{log_path}: no FIGURE {' '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def command_figures(args):
    figures = read_figures(args.log)
    if args.expect:
        expected = read_figures(args.expect)
        for name in FIGURES:
            if figures[name] != expected[name]:
                fail(f"{args.log}: {name} is {figures[name]}, the first run gave {expected[name]}")
    if not (figures["measure_start_ns"] < figures["measure_end_ns"]
            <= figures["idle_start_ns"] < figures["idle_end_ns"]):
        fail(f"{args.log}: the windows are out of order")
    # Times go to the simulator in picoseconds, its tick.
    for name in FIGURES:
        print(f"{name.replace('_ns', '_ps')}={round(figures[name] * 1000)}")


# SAIF

def parse_saif(path):
    tokens = TOKEN.findall(Path(path).read_text())
    position = 0

    def expression():
        nonlocal position
        if tokens[position] != "(":
            raise ValueError(f"{path}: expected '(' at token {position}")
        position += 1
        items = []
        while tokens[position] != ")":
            if tokens[position] == "(":
                items.append(expression())
            else:
                items.append(tokens[position])
                position += 1
        position += 1
        return items

    tree = expression()
    header = {}
    scopes = {}

    def walk(items, path_names):
        for item in items:
            if not isinstance(item, list) or not item:
                continue
            key = item[0]
            if key == "INSTANCE":
                walk(item[2:], path_names + [unescape(item[1])])
            elif key == "NET":
                nets = scopes.setdefault("/".join(path_names), {})
                for entry in item[1:]:
                    values = {field[0]: int(field[1]) for field in entry[1:] if isinstance(field, list)}
                    nets[unescape(entry[0])] = values
            elif key in ("TIMESCALE", "DURATION", "DIVIDER"):
                header[key] = " ".join(item[1:])

    walk(tree[1:], [])
    if "DURATION" not in header or "TIMESCALE" not in header:
        fail(f"{path}: no DURATION or TIMESCALE")
    return header, scopes


def tick_ps(timescale):
    match = re.fullmatch(r"(\d+)\s*(fs|ps|ns|us)", timescale)
    if not match:
        fail(f"unknown SAIF time scale '{timescale}'")
    return int(match.group(1)) * {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}[match.group(2)]


# NETLIST

def parse_netlist(paths):
    modules = {}
    for path in paths:
        module = None
        text = None
        for line in Path(path).read_text().splitlines():
            match = MODULE.match(line)
            if match:
                module = modules.setdefault(match.group(1), [])
                continue
            if module is None:
                continue
            if text is not None:
                text += line.strip()
            else:
                match = INSTANCE.match(line)
                if not match or match.group(1) in KEYWORDS:
                    continue
                cell, name, text = match.group(1), match.group(2), match.group(3)
            if text.endswith(");"):
                pins = [(pin, net.strip()) for pin, net in CONNECTION.findall(text)]
                module.append((cell, name, pins))
                text = None
    return modules


def escape_bits(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def sta_name(name):
    # The timer keeps an escaped name without its backslash and marks the
    # bus brackets and the divider inside it with one.
    if name.startswith("\\"):
        return re.sub(r"([\[\]/])", r"\\\1", name[1:])
    return name


# WINDOW

def command_window(args):
    start_header, start = parse_saif(args.start)
    end_header, end = parse_saif(args.end)
    if start_header["TIMESCALE"] != end_header["TIMESCALE"]:
        fail("the two SAIF files have different time scales")
    tick = tick_ps(start_header["TIMESCALE"])
    duration = int(start_header["DURATION"]) - int(end_header["DURATION"])
    if duration <= 0:
        fail(f"{args.start} is not longer than {args.end}, so the window is empty or swapped")
    if args.length_ps is not None and abs(duration * tick - args.length_ps) > tick:
        fail(f"the window lasts {duration * tick:.0f} ps, the bench's figures give {args.length_ps} ps")

    # Counts up to the window's end are those from its start less those from its end.
    window = {}
    for scope, nets in start.items():
        if scope not in end or set(nets) != set(end[scope]):
            fail(f"scope {scope} holds other nets in {args.end}")
        window[scope] = {}
        for net, values in nets.items():
            difference = {key: values.get(key, 0) - end[scope][net].get(key, 0) for key in COUNTERS}
            if min(difference.values()) < 0:
                fail(f"{scope}/{net}: negative counts, so the two runs differ")
            window[scope][net] = difference

    design = args.scope
    if design not in window:
        fail(f"no scope {design} in {args.start}")
    modules = parse_netlist(args.netlist)
    top_cells = modules.get(args.top)
    if top_cells is None:
        fail(f"no module {args.top} in the netlists")

    # Every leaf cell gets its pins' activity from the nets on them.
    pins_written = 0
    pins_missing = 0
    x_pins = 0
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
             '(PROGRAM_NAME "idle_power.py")', "(DIVIDER / )",
             f"(TIMESCALE {start_header['TIMESCALE']})", f"(DURATION {duration})"]

    def values_text(values):
        return " ".join(f"({key} {values[key]})" for key in COUNTERS)

    def write_scope(module_name, scope, depth_names):
        nonlocal pins_written, pins_missing, x_pins
        nets = window.get(scope)
        if nets is None:
            fail(f"no scope {scope} in the SAIF files")
        for name in depth_names:
            lines.append(f"(INSTANCE {name}")
        lines.append("(NET")
        for net, values in nets.items():
            lines.append(f"({escape_bits(net)} {values_text(values)})")
        lines.append(")")
        for cell, name, pins in modules[module_name]:
            if cell in modules:
                write_scope(cell, f"{scope}/{unescape(name)}", [sta_name(name)])
                continue
            entries = []
            for pin, net in pins:
                values = nets.get(unescape(net))
                if values is None:
                    if net:
                        pins_missing += 1
                    continue
                if values["TX"] > 0:
                    x_pins += 1
                entries.append(f"({pin} {values_text(values)})")
            if entries:
                pins_written += len(entries)
                lines.append(f"(INSTANCE {sta_name(name)}")
                lines.append("(NET")
                lines.extend(entries)
                lines.append(")")
                lines.append(")")
        lines.extend(")" for _ in depth_names)

    write_scope(args.top, design, design.split("/"))
    lines.append(")")
    Path(args.out).write_text("\n".join(lines) + "\n")

    print(f"idle-power: {args.out}: {duration * tick / 1000:.3f} ns, {pins_written} cell pins, "
          f"{pins_missing} without a simulated net, {x_pins} unknown for part of the window")
    if pins_written == 0:
        fail(f"{args.out}: no cell pin has activity")
    if x_pins > 0.05 * pins_written:
        fail(f"{args.out}: {x_pins} of {pins_written} cell pins are unknown for part of the window")


# JUDGEMENT

def command_judge(args):
    report = {}
    for path in args.report:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 3 and words[0] == "POWER":
                report[words[1], words[2]] = float(words[3]) if len(words) > 3 else None
    needed = [(window, figure) for window in (args.full, args.idle)
              for figure in ("standard_cell_mw", "annotated_pct")]
    missing = [f"{window} {figure}" for window, figure in needed if report.get((window, figure)) is None]
    if missing:
        fail(f"{' '.join(args.report)}: no figure for {', '.join(missing)}")

    failed = False
    for window in (args.full, args.idle):
        annotated = report[window, "annotated_pct"]
        if annotated < args.annotated:
            print(f"idle-power: {window}: {annotated:.1f}% of cell pins annotated, at least {args.annotated}% needed")
            failed = True
    full = report[args.full, "standard_cell_mw"]
    idle = report[args.idle, "standard_cell_mw"]
    if full <= 0:
        fail(f"full-load standard-cell power is {full} mW")
    ratio = 100.0 * idle / full
    if args.below_mw is not None and full >= args.below_mw:
        print(f"idle-power: full load {full:.3f} mW is not below the goal of {args.below_mw:g} mW")
        failed = True
    verdict = "PASS" if ratio <= args.limit and not failed else "FAIL"
    print(f"idle-power: full load ({args.full}) {full:.3f} mW, idle ({args.idle}) {idle:.3f} mW, "
          f"ratio {ratio:.2f}% against at most {args.limit:g}%: {verdict}")
    if verdict != "PASS":
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Activity windows and the idle-power ratio.")
    commands = parser.add_subparsers(dest="command", required=True)

    figures = commands.add_parser("figures", help="the window times from a workload log")
    figures.add_argument("log")
    figures.add_argument("--expect", help="a log whose figures this one must repeat")

    window = commands.add_parser("window", help="one window's activity on the cell pins")
    window.add_argument("--start", required=True, help="SAIF from the window's start to the run's end")
    window.add_argument("--end", required=True, help="SAIF from the window's end to the run's end")
    window.add_argument("--netlist", action="append", required=True)
    window.add_argument("--top", default="skew_tracker")
    window.add_argument("--scope", default="skew_tracker_tb/dut")
    window.add_argument("--length-ps", type=float, help="the window's length from the bench's figures")
    window.add_argument("--out", required=True)

    judge = commands.add_parser("judge", help="idle against full-load standard-cell power")
    judge.add_argument("--report", action="append", required=True, help="a power report, once for each")
    judge.add_argument("--full", default="measure")
    judge.add_argument("--idle", default="idle")
    judge.add_argument("--limit", type=float, default=15.0, help="largest idle share in percent")
    judge.add_argument("--below-mw", type=float, help="full-load power must come in under this")
    judge.add_argument("--annotated", type=float, default=95.0, help="least share of annotated cell pins")

    args = parser.parse_args()
    {"figures": command_figures, "window": command_window, "judge": command_judge}[args.command](args)


if __name__ == "__main__":
    main()
