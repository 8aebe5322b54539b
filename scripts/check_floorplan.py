#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# LEF AND DEF READING

def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and name not in classes:
                    classes[name] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if section is None:
        raise ValueError("no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "placed": place is not None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(v) / units for v in halo.groups()] if halo else None,
        }

    pins = {}
    section = re.search(r"\nPINS\s+\d+\s*;(.*?)\nEND PINS", text, re.S)
    if section is None:
        raise ValueError("no PINS section")
    for entry in section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        pins[match.group(1).replace("\\", "")] = {
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "layer": layer.group(1) if layer else None,
        }

    nets = {}
    section = re.search(r"\nNETS\s+\d+\s*;(.*?)\nEND NETS", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            nets[match.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in
                                    re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    return die, components, pins, nets


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings

# CHECKS

class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def edges_of(pin, die, tolerance=1.0):
    x0, y0, x1, y1 = die
    if pin["x"] is None:
        return {"unplaced"}
    edges = set()
    if abs(pin["y"] - y0) < tolerance:
        edges.add("south")
    if abs(pin["y"] - y1) < tolerance:
        edges.add("north")
    if abs(pin["x"] - x0) < tolerance:
        edges.add("west")
    if abs(pin["x"] - x1) < tolerance:
        edges.add("east")
    return edges or {"inside"}


def check_pins(report, pins, die, rules):
    for pattern, side in rules:
        selected = [name for name in pins if re.fullmatch(pattern, name)]
        wrong = [name for name in selected if side not in edges_of(pins[name], die)]
        report.check(f"pins {pattern} on {side}", selected and not wrong,
                     f"{len(selected)} pins, {len(wrong)} elsewhere {wrong[:3]}")


def check_centre(report, pins, die, names, fraction):
    width = die[2] - die[0]
    centre = (die[0] + die[2]) / 2
    for name in names:
        pin = pins.get(name)
        ok = pin is not None and pin["x"] is not None and abs(pin["x"] - centre) <= fraction * width / 2
        report.check(f"pin {name} near the edge centre", ok,
                     f"x {pin['x'] if pin else None}, centre {centre:.1f}")


def cell_area(components, sizes, classes):
    area = 0.0
    macro_area = 0.0
    for comp in components.values():
        size = sizes.get(comp["master"])
        if size is None:
            raise ValueError(f"no LEF size for {comp['master']}")
        if classes.get(comp["master"]) == "BLOCK":
            macro_area += size[0] * size[1]
        else:
            area += size[0] * size[1]
    return area, macro_area


def footprint(comp, sizes):
    width, height = sizes[comp["master"]]
    if comp["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return comp["x"], comp["y"], comp["x"] + width, comp["y"] + height


def check_scan(report, components, nets, chains_expected, limit):
    scan_flops = {name for name, comp in components.items() if comp["master"].startswith("SDF")}
    # Spare flops stay out of the chains on purpose.
    plain_flops = [name for name, comp in components.items()
                   if re.match(r"DFFH", comp["master"]) and "sync" not in name
                   and not name.startswith("spare_")]
    report.check("every flop is a scan flop", bool(scan_flops) and not plain_flops,
                 f"{len(scan_flops)} scan, {len(plain_flops)} plain {plain_flops[:2]}")

    # Buffers, inverters and lockup latches pass the chain on.
    passing = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            passing.setdefault((inst, pin), net)
    def output_net(inst):
        master = components[inst]["master"]
        if master.startswith(("BUF", "INV", "HB")):
            return passing.get((inst, "Y"))
        if master.startswith("DLL") or master.startswith("DHL"):
            return passing.get((inst, "Q"))
        return None

    def next_flops(net, depth=0):
        found = []
        for inst, pin in nets.get(net, []):
            if inst in scan_flops and pin == "SI":
                found.append(inst)
            elif inst in components and pin in ("A", "D") and depth < 20:
                following = output_net(inst)
                if following:
                    found += next_flops(following, depth + 1)
        return found

    successor = {}
    for flop in scan_flops:
        net = passing.get((flop, "QN")) or passing.get((flop, "Q"))
        following = next_flops(net) if net else []
        if len(following) == 1:
            successor[flop] = following[0]
    fed = set(successor.values())
    starts = [flop for flop in scan_flops if flop not in fed]
    lengths = []
    for first in starts:
        length, flop, seen = 0, first, set()
        while flop and flop not in seen:
            seen.add(flop)
            length += 1
            flop = successor.get(flop)
        lengths.append(length)
    report.check("scan chain count", len(starts) == chains_expected,
                 f"{len(starts)} chains, expected {chains_expected}")
    report.check("scan chain length", bool(lengths) and max(lengths) <= limit
                 and sum(lengths) == len(scan_flops),
                 f"longest {max(lengths) if lengths else 0} of at most {limit}, "
                 f"{sum(lengths)} of {len(scan_flops)} flops chained")


def check_lane(report, die, components, pins, nets, sizes, classes, settings, args):
    core_area = (die[2] - die[0]) * (die[3] - die[1])
    area, _ = cell_area(components, sizes, classes)
    report.check("lane starting utilization setting", settings.get("CORE_UTILIZATION") == "68",
                 f"CORE_UTILIZATION {settings.get('CORE_UTILIZATION')}")
    report.check("lane placed utilization", area / core_area <= 0.85,
                 f"{100 * area / core_area:.1f}% of the die")
    report.check("lane routing layers", settings.get("MAX_ROUTING_LAYER") == "M6",
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}")
    check_pins(report, pins, die, [(r"sample_.*", "south"),
                                   (r"(?!sample_)(?!VDD)(?!VSS).*", "north")])
    check_centre(report, pins, die, ["clk_core", "clk_half", "clk_quarter"], 0.34)
    unplaced = [name for name, comp in components.items() if not comp["placed"]]
    report.check("lane cells placed", not unplaced, f"{len(unplaced)} unplaced")
    if args.scan:
        check_scan(report, components, nets, 4, 1500)


def check_top(report, die, components, pins, nets, sizes, classes, settings, args):
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("outline about twice as wide as tall", 1.7 <= width / height <= 2.3,
                 f"{width:.1f} x {height:.1f} um, ratio {width / height:.2f}")
    report.check("top routing layers", settings.get("MAX_ROUTING_LAYER") == "M7",
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}")

    lanes = [components.get(f"u_lane{index}") for index in range(8)]
    report.check("eight lanes placed", all(lane and lane["placed"] for lane in lanes),
                 f"{sum(1 for lane in lanes if lane and lane['placed'])} placed")
    if not all(lane and lane["placed"] for lane in lanes):
        return
    boxes = [footprint(lane, sizes) for lane in lanes]
    in_order = all(boxes[i][2] <= boxes[i + 1][0] for i in range(7))
    channels = [boxes[i + 1][0] - boxes[i][2] for i in range(7)]
    report.check("lanes in index order west to east", in_order, f"x {[b[0] for b in boxes]}")
    report.check("channels between lanes at most 12 um", in_order and max(channels) <= 12.0,
                 f"channels {[round(c, 2) for c in channels]}")
    bottoms = {round(b[1], 3) for b in boxes}
    report.check("lanes in one row along the south edge", len(bottoms) == 1 and min(bottoms) - die[1] <= 15.0,
                 f"lane bottoms {sorted(bottoms)}")
    report.check("lanes not rotated", all(lane["orient"] in ("N", "FN") for lane in lanes),
                 f"{[lane['orient'] for lane in lanes]}")

    lane_top = max(b[3] for b in boxes)
    rams = {name: comp for name, comp in components.items()
            if comp["master"] in ("fakeregfile_128x64", "fakeram_256x64")}
    report.check("fourteen SRAMs", len(rams) == 14, f"{len(rams)} found")
    bad_orient = [name for name, comp in rams.items() if comp["orient"] not in ("N", "FN")]
    report.check("SRAMs unrotated (R0 or MY)", not bad_orient, f"{bad_orient}")

    def centre_x(comp):
        box = footprint(comp, sizes)
        return (box[0] + box[2]) / 2

    def near(name, x, tolerance):
        comp = next((c for n, c in rams.items() if n.startswith(name + ".") or n == name
                     or n.startswith(name + "/")), None)
        return comp is not None and abs(centre_x(comp) - x) <= tolerance and footprint(comp, sizes)[1] >= lane_top

    lane_centres = [(b[0] + b[2]) / 2 for b in boxes]
    pitch = lane_centres[1] - lane_centres[0]
    for index in range(8):
        report.check(f"u_accum_ram{index} above lane {index}",
                     near(f"u_accum_ram{index}", lane_centres[index], pitch / 2),
                     f"lane centre {lane_centres[index]:.1f}")
    for pair in range(4):
        boundary = (boxes[2 * pair][2] + boxes[2 * pair + 1][0]) / 2
        report.check(f"u_tapset_ram{pair} above lanes {2 * pair}|{2 * pair + 1}",
                     near(f"u_tapset_ram{pair}", boundary, pitch / 2), f"boundary {boundary:.1f}")
    for carrier, left in ((0, 1), (1, 5)):
        boundary = (boxes[left][2] + boxes[left + 1][0]) / 2
        report.check(f"u_state_ram{carrier} above lanes {left}|{left + 1}",
                     near(f"u_state_ram{carrier}", boundary, pitch / 2), f"boundary {boundary:.1f}")

    clock_cells = [comp for name, comp in components.items()
                   if name.startswith("u_clkgen") and comp["placed"]]
    if clock_cells:
        mean_x = sum(c["x"] for c in clock_cells) / len(clock_cells)
        mean_y = sum(c["y"] for c in clock_cells if True) / len(clock_cells)
        boundary = (boxes[3][2] + boxes[4][0]) / 2
        report.check("clock generator above lanes 3|4 in the band",
                     abs(mean_x - boundary) <= pitch and mean_y >= lane_top,
                     f"{len(clock_cells)} cells at ({mean_x:.1f}, {mean_y:.1f}), boundary {boundary:.1f}")
    else:
        report.check("clock generator above lanes 3|4 in the band", False, "no u_clkgen cells found")

    halo = args.halo
    intruders = 0
    for comp in list(rams.values()) + lanes:
        x0, y0, x1, y1 = footprint(comp, sizes)
        for other in components.values():
            if other is comp or classes.get(other["master"]) == "BLOCK" or not other["placed"]:
                continue
            if other["master"].startswith("TAPCELL"):
                continue
            ox0, oy0, ox1, oy1 = footprint(other, sizes)
            if ox0 < x1 + halo and ox1 > x0 - halo and oy0 < y1 + halo and oy1 > y0 - halo:
                intruders += 1
    report.check(f"keep-out of {halo} um round macros", intruders == 0, f"{intruders} cells inside")

    check_pins(report, pins, die, [(r"sample_.*", "south"), (r"tapset_.*", "north"),
                                   (r"s_axi_.*|rst_n", "west"),
                                   (r"test_mode|scan_en|scan_in.*|scan_out.*|divider_phase.*", "east"),
                                   (r"clk_core|scan_clk", "north")])
    check_centre(report, pins, die, ["clk_core", "scan_clk"], 0.2)
    if args.scan:
        check_scan(report, components, nets, 32, 1500 - args.lane_chain)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["skew_lane", "skew_tracker"])
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--halo", type=float, default=1.0)
    parser.add_argument("--scan", action="store_true", help="also check stitched scan chains")
    parser.add_argument("--lane-chain", type=int, default=0,
                        help="longest lane chain, which every top chain runs through first")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "*.lef"))) + args.lef
    sizes, classes = read_lef_sizes(lefs)
    die, components, pins, nets = read_def(args.def_file)
    settings = read_config(args.config)
    report = Report()
    if args.level == "skew_lane":
        check_lane(report, die, components, pins, nets, sizes, classes, settings, args)
    else:
        check_top(report, die, components, pins, nets, sizes, classes, settings, args)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or report.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
