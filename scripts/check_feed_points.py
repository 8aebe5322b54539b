#!/usr/bin/env python3
import re
import sys
import tomllib


def die_and_straps(def_path):
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    start = text.find("\nSPECIALNETS")
    end = text.find("\nEND SPECIALNETS")
    if not units or not die or start < 0 or end < 0:
        sys.exit(f"{def_path}: no UNITS, DIEAREA or SPECIALNETS section")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    straps = {}
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        net = block.split()[0]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(M\d+) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / scale / 2
            low_x, high_x = sorted((int(x1) / scale, int(x2) / scale))
            low_y, high_y = sorted((int(y1) / scale, int(y2) / scale))
            straps.setdefault((net, layer), []).append(
                (low_x - half, low_y - half, high_x + half, high_y + half))
    if not straps:
        sys.exit(f"{def_path}: no stripes read in SPECIALNETS")
    return die, straps


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_feed_points.py CONFIG.toml ROUTED.def")
    config, def_path = sys.argv[1:]
    with open(config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources")
    if not sources:
        sys.exit(f"{config}: no [power] sources")
    die, straps = die_and_straps(def_path)

    missed = 0
    count = 0
    for net, points in sources.items():
        for layer, x, y in points:
            count += 1
            inside = die[0] <= x <= die[2] and die[1] <= y <= die[3]
            on_strap = any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in straps.get((net, layer), []))
            if not (inside and on_strap):
                missed += 1
                where = "outside the die" if not inside else f"on no {layer} strap of {net}"
                print(f"MISS {net} {layer} ({x}, {y}) {where}")
    print(f"{count} feed points, {missed} missed, die {die[2]:.2f} x {die[3]:.2f} um")
    sys.exit(1 if missed or not count else 0)


if __name__ == "__main__":
    main()
