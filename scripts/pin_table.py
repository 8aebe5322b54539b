#!/usr/bin/env python3
"""Write the pin tables of doc/pins.rst from routed DEF files and check every
pin against the rule of its edge."""

import argparse
import fnmatch
import re
import sys

# EDGE RULES
# Each level lists, edge by edge, the ports that belong there and one
# sentence for the document. Clock ports must also lie within the given
# distance (um) of the middle of the north edge.
RULES = {
    "skew_lane": {
        "edges": {
            "south": (["sample_*"], "The sample tap enters on the south edge, right above the top's strip of sample buffers."),
            "north": (["*"], "Every other port, configuration, results, resets and scan among them, is on the north edge, facing the top's logic."),
        },
        "clocks": (["clk_core", "clk_half", "clk_quarter"], 1.5),
        "clock_sentence": "The three clock pins are within 1.5 um of the middle of the north edge.",
    },
    "skew_tracker": {
        "edges": {
            "south": (["sample_data*", "sample_valid*"], "Each lane's sample tap enters on the south edge, right below that lane."),
            "north": (["tapset_*", "clk_core", "scan_clk"], "The tap sets leave on the north edge, each right above the lane that they serve."),
            "west": (["s_axi_*", "rst_n"], "The AXI4-Lite register port and its resets are on the west edge."),
            "east": (["test_mode", "scan_en", "scan_in*", "scan_out*", "divider_phase*"], "The test pins (test_mode, scan_en, the chain ends) and divider_phase are on the east edge."),
        },
        "clocks": (["clk_core", "scan_clk"], 2.0),
        "clock_sentence": "The clock pins clk_core and scan_clk are within 2 um of the middle of the north edge.",
    },
}

TITLES = {"skew_lane": "Lane (skew_lane)", "skew_tracker": "Top (skew_tracker)"}
GROUP_GAP_UM = 5.0


class ParseError(Exception):
    pass


def read_def(path):
    """Return (die box in um, list of pins) from the PINS section of a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ParseError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]

    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise ParseError(f"{path}: PINS gives {section.group(1)} pins, {len(entries)} found")

    pins = []
    for entry in entries:
        name = re.match(r"- (\S+) \+ NET", entry)
        if not name:
            raise ParseError(f"{path}: cannot read pin entry '{entry[:60]}'")
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if not direction or not layer or not place:
            raise ParseError(f"{path}: pin {name.group(1)} has no direction, layer or placement")
        pins.append({
            "name": name.group(1).replace("\\", ""),
            "direction": direction.group(1).lower(),
            "layer": layer.group(1),
            "x": int(place.group(1)) / scale,
            "y": int(place.group(2)) / scale,
        })
    if not pins:
        raise ParseError(f"{path}: no signal pins")
    return box, pins


def side_of(pin, box):
    x_low, y_low, x_high, y_high = box
    gaps = {"west": pin["x"] - x_low, "east": x_high - pin["x"],
            "south": pin["y"] - y_low, "north": y_high - pin["y"]}
    return min(gaps, key=gaps.get)


def read_clocks(paths):
    """Map each port to the clock that its delays count from, from the first
    stand-alone SDC. A clock source is named from whichever SDC creates it."""
    texts = []
    for path in paths:
        with open(path) as handle:
            texts.append(handle.read().replace("\\\n", " "))
    clocks = {}
    for text in texts:
        for line in text.splitlines():
            if line.startswith("create_clock"):
                name = re.search(r"-name (\S+)", line)
                for port in re.findall(r"\[get_ports \{([^}]*)\}\]", line):
                    clocks.setdefault(port, f"{name.group(1)} (source)")
    path = paths[0]
    for line in texts[0].splitlines():
        ports = re.findall(r"\[get_ports \{([^}]*)\}\]", line)
        if line.startswith(("set_input_delay", "set_output_delay")):
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line)
            if not clock or len(ports) != 1:
                raise ParseError(f"{path}: cannot read '{line[:80]}'")
            clocks.setdefault(ports[0], clock.group(1))
        elif line.startswith("set_case_analysis"):
            value = line.split()[1]
            for port in ports:
                clocks.setdefault(port, f"static, held {value}")
        elif line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            bound = line.split()[-1]
            for port in ports:
                clocks.setdefault(port, f"asynchronous, {float(bound):g} ps max")
    if all("source" in clock for clock in clocks.values()):
        raise ParseError(f"{path}: no port constraints")
    return clocks


def check(level, box, pins):
    rules = RULES[level]
    faults = []
    for pin in pins:
        base = pin["name"].split("[")[0]
        pin["side"] = side_of(pin, box)
        for edge, (patterns, _) in rules["edges"].items():
            if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
                if pin["side"] != edge:
                    faults.append(f"{level}: {pin['name']} is on the {pin['side']} edge, its rule puts it on the {edge}")
                break
        else:
            faults.append(f"{level}: {pin['name']} matches no edge rule")

    names, half_width = rules["clocks"]
    centre = (box[0] + box[2]) / 2
    for pin in pins:
        if pin["name"] in names and abs(pin["x"] - centre) > half_width:
            faults.append(f"{level}: clock {pin['name']} is {pin['x'] - centre:+.3f} um from the north centre, "
                          f"more than {half_width} um")
    missing = set(names) - {pin["name"] for pin in pins}
    if missing:
        faults.append(f"{level}: no clock pin {', '.join(sorted(missing))}")
    return faults


def group(pins, clocks):
    """Join bus bits that run on in index within one cluster of positions
    along an edge, on one layer."""
    def bus(pin):
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin["name"])
        return (match.group(1), int(match.group(2))) if match else (pin["name"], None)

    def position(pin):
        return pin["x"] if pin["side"] in ("north", "south") else pin["y"]

    buses = {}
    for pin in pins:
        base, index = bus(pin)
        key = (base, pin["side"], pin["layer"], pin["direction"], clocks.get(pin["name"], "none"))
        buses.setdefault(key, []).append((index, pin))

    rows = []
    for (base, side, layer, direction, clock), bits in buses.items():
        clusters = []
        for index, pin in sorted(bits, key=lambda bit: position(bit[1])):
            if clusters and position(pin) - position(clusters[-1][-1][1]) <= GROUP_GAP_UM:
                clusters[-1].append((index, pin))
            else:
                clusters.append([(index, pin)])
        for cluster in clusters:
            runs = []
            for index, pin in sorted(cluster, key=lambda bit: bit[0] or 0):
                if runs and index is not None and runs[-1][-1][0] == index - 1:
                    runs[-1].append((index, pin))
                else:
                    runs.append([(index, pin)])
            for run in runs:
                places = [position(pin) for _, pin in run]
                low, high = run[0][0], run[-1][0]
                if low is None:
                    name = base
                elif low == high:
                    name = f"{base}[{low}]"
                else:
                    name = f"{base}[{high}:{low}]"
                if len(run) == 1:
                    place = f"({run[0][1]['x']:.3f}, {run[0][1]['y']:.3f})"
                else:
                    axis = "x" if side in ("north", "south") else "y"
                    place = f"{axis} {min(places):.3f} to {max(places):.3f}"
                rows.append((["north", "west", "east", "south"].index(side), min(places),
                             [name, side, layer, place, direction, clock]))
    return [row for _, _, row in sorted(rows, key=lambda row: row[:2])]


def rst_table(rows):
    header = ["Pin", "Edge", "Layer", "Position (um)", "Direction", "Clock"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="RST file to write")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DEF:SDC[,SDC]",
                        help="level name, its routed DEF and its stand-alone SDC files, the functional one first")
    arguments = parser.parse_args()

    lines = [".. Generated by scripts/pin_table.py (make pin-table) from the routed DEF files; do not edit.", "",
             "Pin placement", "=============", "",
             "The pins of both levels are placed by edge, so that each lane's samples and tap sets",
             "run straight across the lane row and the register port and test pins meet the",
             "neighbouring blocks. The tables below list every signal pin of the routed layouts.",
             "Bus bits that run on in index along one edge and layer share a row with their position range.",
             "The clock column gives the clock that the port's functional delays count from.",
             "In scan shift every port is timed against scan_clk.", ""]
    faults = []
    for argument in arguments.levels:
        match = re.fullmatch(r"(\w+)=([^:]+):(.+)", argument)
        if not match or match.group(1) not in RULES:
            print(f"pin_table: cannot read '{argument}', expected LEVEL=DEF:SDC[,SDC] with LEVEL one of {', '.join(RULES)}",
                  file=sys.stderr)
            return 2
        level, def_path, sdc_path = match.groups()
        try:
            box, pins = read_def(def_path)
            clocks = read_clocks(sdc_path.split(","))
        except (OSError, ParseError) as error:
            print(f"pin_table: {error}", file=sys.stderr)
            return 2
        faults += check(level, box, pins)

        title = TITLES[level]
        lines += [title, "-" * len(title), ""]
        lines += [f"The die is {box[2] - box[0]:.3f} um by {box[3] - box[1]:.3f} um, with {len(pins)} signal pins.", ""]
        for edge, (_, sentence) in RULES[level]["edges"].items():
            lines.append(f"- {edge.capitalize()}: {sentence}")
        lines += [f"- Clocks: {RULES[level]['clock_sentence']}", ""]
        lines += rst_table(group(pins, clocks)) + [""]

    if faults:
        for fault in faults:
            print(f"pin_table: {fault}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
