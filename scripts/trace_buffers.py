import argparse
import collections
import fnmatch
import json
import os
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--data", required=True)
parser.add_argument("--synth", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--repair-names", default="load_slew* max_length*")
parser.add_argument("--hold-names", default="hold*")
parser.add_argument("--estimate")
parser.add_argument("--database", default="")
parser.add_argument("--flow-logs", required=True)
parser.add_argument("--count-only", action="store_true")
parser.add_argument("--expect-growth", type=int)
args = parser.parse_args()

REPAIR = args.repair_names.split()
HOLD = args.hold_names.split()
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG)")
MEMORIES = ("fakeram", "fakeregfile")
STAGES = [("2_floorplan", "floorplan"), ("3_place", "placement"), ("4_cts", "clock tree"),
          ("5_1_grt", "global route"), ("6_final", "finish")]


def fail(message):
    print(f"trace_buffers: {message}")
    sys.exit(1)


def data_file(name):
    path = os.path.join(args.data, name)
    if not os.path.exists(path):
        fail(f"missing input {path}")
    return path


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def write_tsv(name, header, rows):
    with open(os.path.join(args.out, name), "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")


def mean(values):
    return statistics.fmean(values) if values else float("nan")


# SYNTHESIZED NETLIST

synthesized = {}
instance_line = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\($")
with open(args.synth) as handle:
    for line in handle:
        found = instance_line.match(line.rstrip())
        if found and found.group(1) not in ("module", "input", "output", "wire", "inout"):
            synthesized[found.group(2).lstrip("\\")] = found.group(1)
synth_cells = {name for name, master in synthesized.items() if "_ASAP7_" in master}
if not synth_cells:
    fail(f"no standard cells in {args.synth}")

# ROUTED CELLS

cells = {}
with open(data_file("cells.tsv")) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            fail(f"unparsed line in cells.tsv: {line.strip()}")
        name, master, kind, x, y = fields
        cells[name] = (master, kind, float(x), float(y))
counted_kinds = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")
routed_cells = {name for name, (master, kind, x, y) in cells.items() if kind in counted_kinds}
unknown_kinds = {kind for master, kind, x, y in cells.values()} - set(counted_kinds) - {"CORE_SPACER", "CORE_WELLTAP", "BLOCK"}
if unknown_kinds:
    fail(f"cells of unknown kind {sorted(unknown_kinds)}")

# CLASSES
# Added cells go by instance name, ties by master; cells of the netlist that
# are gone go by their synthesized master.

CLASSES = [
    ("hold buffers", lambda name, master: matches(name, HOLD)),
    ("slew, load and length buffers", lambda name, master: matches(name, REPAIR)),
    ("rebuffering for setup (placement or repair)", lambda name, master: name.startswith("rebuffer")),
    ("port buffers", lambda name, master: matches(name, ["input*", "output*", "port_buffer*"])),
    ("spare cells", lambda name, master: re.fullmatch(r"spare_\d+_\d+", name)),
    ("tie cells", lambda name, master: master.startswith(("TIEHI", "TIELO"))),
    ("SRAM clock buffers", lambda name, master: fnmatch.fnmatchcase(name, "clkbuf_u_*_u_macro_*")),
    ("clock tree buffers behind the top's own gates", lambda name, master: re.match(r"clkbuf_(leaf_)?\d", name)),
    ("root trunk", lambda name, master: matches(name, ["clock_root", "clock_trunk_*", "clock_site_*"])),
    ("lockup latch branches", lambda name, master: name.endswith("_latches")),
    ("clock pads", lambda name, master: name.startswith("clock_pad")),
    ("scan lockup latches", lambda name, master: name.startswith("scan_lockup_")),
    ("logic rebuilt by setup repair", lambda name, master: name.startswith("remap")),
]
REMOVED = [
    ("tie cells", lambda name, master: master.startswith(("TIEHI", "TIELO"))),
    ("synthesized buffers taken out", lambda name, master: master.startswith("BUF")),
    ("synthesized inverters taken out in placement",
     lambda name, master: master.startswith("INV") and name not in staged["3_place"]),
    ("logic rebuilt by setup repair", lambda name, master: True),
]

added = routed_cells - synth_cells
removed = synth_cells - routed_cells
class_of = {}
unclassified = []
for name in sorted(added):
    master = cells[name][0]
    for label, rule in CLASSES:
        if rule(name, master):
            class_of[name] = label
            break
    else:
        unclassified.append(name)
if unclassified:
    fail(f"{len(unclassified)} unclassified added cells: {' '.join(unclassified[:20])}")

# Every spare cluster holds one tie and the same cells as the others, so a
# cell that takes a spare's name without belonging to a full cluster fails.
clusters = collections.defaultdict(list)
for name, label in class_of.items():
    if label == "spare cells":
        clusters[name.split("_")[1]].append(cells[name][0])
for cluster, masters in sorted(clusters.items()):
    ties = sum(1 for master in masters if master.startswith(("TIEHI", "TIELO")))
    if ties != 1:
        fail(f"spare cluster {cluster} holds {ties} tie cells, 1 expected")
makeups = collections.Counter(tuple(sorted(masters)) for masters in clusters.values())
if len(makeups) > 1:
    usual = makeups.most_common(1)[0][0]
    odd = sorted(cluster for cluster, masters in clusters.items() if tuple(sorted(masters)) != usual)
    fail(f"spare cluster {odd[0]} differs from the other {makeups[usual]}, which hold {' '.join(usual)}")
spares = sum(len(masters) for masters in clusters.values())

staged = {}
stage_of = {}
for stage, label in STAGES:
    with open(data_file(f"stage_{stage}.txt")) as handle:
        staged[stage] = {line.strip() for line in handle}
    for name in staged[stage]:
        stage_of.setdefault(name, label)

removed_class = {}
for name in removed:
    for label, rule in REMOVED:
        if rule(name, synthesized[name]):
            removed_class[name] = label
            break
if "logic rebuilt by setup repair" in removed_class.values() and not any(
        label == "logic rebuilt by setup repair" for label in class_of.values()):
    fail("logic of the netlist is gone and no rebuilt logic stands in its place")

# Timing-driven placement rebuffers a net behind an inverting tree and takes
# out the synthesized inverter that drove it.
placement_inverters = [name for name, label in class_of.items()
                       if label == "rebuffering for setup (placement or repair)" and cells[name][0].startswith("INV")]
if "synthesized inverters taken out in placement" in removed_class.values() and not placement_inverters:
    fail("synthesized inverters are gone in placement and no inverter of timing-driven placement stands in their place")

counts = collections.Counter(class_of.values())
taken = collections.Counter(removed_class.values())
by_stage = collections.defaultdict(collections.Counter)
for name, label in class_of.items():
    by_stage[label][stage_of.get(name, "ECO")] += 1
labels = [label for label, rule in CLASSES] + ["synthesized buffers taken out",
                                               "synthesized inverters taken out in placement"]
class_rows = []
total = 0
for label in labels:
    net = counts[label] - taken[label]
    total += net
    stages = ", ".join(f"{count} {stage}" for stage, count in sorted(by_stage[label].items(), key=lambda item: -item[1]))
    class_rows.append([label, counts[label], taken[label], net, stages or "-"])
growth = len(routed_cells) - len(synth_cells)
resized = sum(1 for name in routed_cells & synth_cells if cells[name][0] != synthesized[name])
class_rows.append(["growth", len(added), len(removed), growth, f"{len(routed_cells)} routed less {len(synth_cells)} synthesized"])
os.makedirs(args.out, exist_ok=True)
write_tsv("classes.tsv", ["class", "added", "taken out", "net", "added at"], class_rows)
write_tsv("cell_classes.tsv", ["cell", "master", "class"],
          [[name, cells[name][0], label] for name, label in sorted(class_of.items())])
logic_cells = len(routed_cells) - spares
print(f"growth {growth}: {len(routed_cells)} routed cells against {len(synth_cells)} synthesized, "
      f"classes sum to {total}, {resized} kept cells resized, {spares} spare cells in {len(clusters)} clusters, "
      f"{logic_cells} logic cells")
if total != growth:
    fail(f"the classes sum to {total}, the growth is {growth}")
if args.expect_growth is not None and growth != args.expect_growth:
    fail(f"growth {growth}, expected {args.expect_growth}")
if args.count_only:
    sys.exit(0)

# FLOORPLAN

lanes = {}
memories = {}
floorplan = {}
with open(data_file("floorplan.tsv")) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "lane":
            lanes[fields[1]] = [float(value) for value in fields[2:6]]
        elif fields[0] == "sram":
            memories[fields[1]] = [float(value) for value in fields[2:6]]
        else:
            floorplan[fields[0]] = [float(value) for value in fields[1:]]
if len(lanes) != 8 or not memories or "band_bottom" not in floorplan or "max_wire_length" not in floorplan:
    fail("floorplan.tsv lacks lanes, SRAMs, the band or the wire length limit")
if "hold_margin" not in floorplan:
    fail("floorplan.tsv lacks the hold margin")
lane_bottom = min(box[1] for box in lanes.values())
lane_top = max(box[3] for box in lanes.values())
band_bottom = floorplan["band_bottom"][0]
max_length = floorplan["max_wire_length"][0]
hold_margin = floorplan["hold_margin"][0]

# The margin comes from the level's settings, which a later run may have
# changed, so it must match the one that the run's repair was given.
if not os.path.isdir(args.flow_logs):
    fail(f"missing folder {args.flow_logs}")
logged_margins = set()
for log in sorted(os.listdir(args.flow_logs)):
    if log.endswith(".log"):
        with open(os.path.join(args.flow_logs, log)) as handle:
            logged_margins.update(float(value) for value in re.findall(r"-hold_margin\s+([-\d.]+)", handle.read()))
if not logged_margins:
    fail(f"no hold margin in the flow's logs under {args.flow_logs}")
if logged_margins != {hold_margin}:
    fail(f"the run's repair used a hold margin of {' and '.join(f'{value:g}' for value in sorted(logged_margins))} ps, "
         f"the settings give {hold_margin:g} ps")


def region(x, y):
    if y >= band_bottom:
        return "band"
    if y >= lane_top:
        return "gap under the band"
    if y < lane_bottom:
        return "south strip"
    return "channel between lanes"


# NETS

net_pins = {}
pin_net = {}
pin_place = {}
net_info = {}
with open(data_file("nets.tsv")) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            fail(f"unparsed line in nets.tsv: {line[:120]}")
        net, kind, routed, layers, over, over_memory, pins = fields
        layer_lengths = {}
        for item in layers.split():
            layer, length = item.split(":")
            layer_lengths[layer] = float(length)
        net_info[net] = (float(routed), layer_lengths, float(over), float(over_memory))
        entries = []
        for item in pins.split():
            parts = item.split(",")
            place = (float(parts[-2]), float(parts[-1]))
            source, direction = parts[0], parts[-3]
            pin = ",".join(parts[1:-3])
            entries.append((pin, direction, source))
            pin_net[pin] = net
            pin_place[pin] = place
        net_pins[net] = entries
if not net_pins:
    fail("no nets in nets.tsv")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def pin_kind(pin, source):
    if source == "port":
        return "port"
    master = cells[instance_of(pin)][0]
    if master == "skew_lane":
        return "lane pin"
    if master.startswith(MEMORIES):
        return "SRAM pin"
    if SEQUENTIAL.match(master):
        return "top register"
    return "other top cell"


def driver_of(net):
    for pin, direction, source in net_pins[net]:
        if direction == "out":
            return pin, source
    return None, None


def loads_of(net):
    return [(pin, source) for pin, direction, source in net_pins[net] if direction == "in"]


def is_added_buffer(name):
    return name in class_of and cells[name][0].startswith(("BUF", "HB"))


instance_output = {}
instance_input = {}
for net, entries in net_pins.items():
    for pin, direction, source in entries:
        if source != "cell":
            continue
        if direction == "out":
            instance_output[instance_of(pin)] = net
        else:
            instance_input[instance_of(pin)] = net


def final_kinds(pin, source, depth=0):
    """Kinds of the original loads behind a load pin, through added buffers."""
    name = instance_of(pin)
    if source == "cell" and is_added_buffer(name) and name in instance_output and depth < 200:
        kinds = set()
        for load, load_source in loads_of(instance_output[name]):
            kinds |= final_kinds(load, load_source, depth + 1)
        return kinds
    return {pin_kind(pin, source)}


def tree(root_net, members):
    """Nets and original loads of a buffer tree whose buffers satisfy members."""
    nets = [root_net]
    sinks = []
    buffers = []
    index = 0
    while index < len(nets):
        for pin, source in loads_of(nets[index]):
            name = instance_of(pin)
            if source == "cell" and members(name) and name in instance_output:
                buffers.append(name)
                nets.append(instance_output[name])
            else:
                sinks.append((pin, source))
        index += 1
    return nets, sinks, buffers


def kinds_text(kinds):
    return ", ".join(f"{count} {kind}" for kind, count in kinds.most_common())


# SLEW, LOAD AND LENGTH BUFFERS

roots = collections.defaultdict(list)
with open(data_file("repair_roots.tsv")) as handle:
    for line in handle:
        buffer, root = line.rstrip("\n").split("\t")
        roots[root].append(buffer)

released = collections.defaultdict(list)
with open(data_file("released.tsv")) as handle:
    for line in handle:
        cell, buffer = line.rstrip("\n").split("\t")
        if class_of.get(cell) != "port buffers":
            fail(f"{cell} was released for the removal of {buffer} but is no port buffer")
        released[cell].append(buffer)

unbuffered = {}
with open(data_file("unbuffered_nets.tsv")) as handle:
    for line in handle:
        root, net, farads, pins = line.rstrip("\n").split("\t")
        slews = {}
        for item in pins.split():
            pin, slew = item.rsplit(":", 1)
            slews[pin] = float(slew)
        unbuffered[root] = (net, float(farads), slews)
global_length = {}
with open(data_file("unbuffered_lengths.csv")) as handle:
    for line in handle:
        fields = line.split()
        if fields and fields[0] == "grt:":
            global_length[fields[1].replace("\\", "")] = float(fields[2])
violations = collections.defaultdict(dict)
check = None
with open(data_file("unbuffered_violators.txt")) as handle:
    for line in handle:
        if re.match(r"^max (slew|capacitance|fanout)$", line.strip()):
            check = line.split()[1]
            continue
        found = re.match(r"^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)$", line.strip())
        if found:
            if check is None:
                fail(f"violator outside a section: {line.strip()}")
            violations[check][found.group(1)] = (float(found.group(2)), float(found.group(3)))
        elif line.strip() and check and not line.startswith(("Pin", "---")):
            fail(f"unparsed line in unbuffered_violators.txt: {line.strip()}")

repair_rows = []
repair_causes = collections.Counter()
repair_buffers_by_cause = collections.Counter()
repair_places = collections.Counter()
checked_buffers = set()
for root, buffers in sorted(roots.items()):
    root_net = pin_net.get(root)
    if root_net is None:
        fail(f"the root {root} of {buffers[0]} has no net")
    nets, sinks, members = tree(root_net, lambda name: matches(name, REPAIR))
    if set(members) != set(buffers):
        fail(f"the tree from {root} holds {len(members)} buffers, the root list {len(buffers)}")
    checked_buffers.update(members)
    driver_kind = pin_kind(root, "port" if "/" not in root else "cell")
    kinds = collections.Counter()
    for pin, source in sinks:
        for kind in final_kinds(pin, source):
            kinds[kind] += 1
    routed = sum(net_info[net][0] for net in nets)
    over = sum(net_info[net][2] for net in nets)
    over_memory = sum(net_info[net][3] for net in nets)
    layers = collections.Counter()
    for net in nets:
        layers.update(net_info[net][1])
    places = [pin_place[root]] + [pin_place[pin] for pin, source in sinks]
    xs = [place[0] for place in places]
    ys = [place[1] for place in places]
    hpwl = max(xs) - min(xs) + max(ys) - min(ys)
    farthest = max(abs(x - pin_place[root][0]) + abs(y - pin_place[root][1]) for x, y in places)
    if root not in unbuffered:
        fail(f"no unbuffered net for {root}")
    net, farads, slews = unbuffered[root]
    worst_slew = max(slews.values())
    lane_slews = [slew for pin, slew in slews.items() if "/" in pin and cells[instance_of(pin)][0] == "skew_lane"]
    capacity = [pin for pin in slews if pin in violations["capacitance"]]
    slow = [pin for pin in slews if pin in violations["slew"]]
    fans = [pin for pin in slews if pin in violations["fanout"]]
    into_lane = kinds["lane pin"] > 0 or driver_kind == "lane pin"
    into_memory = kinds["SRAM pin"] > 0 or driver_kind == "SRAM pin"
    if capacity:
        cause, reason = "capacitance", f"{capacity[0]} over its limit without the buffers"
    elif slow:
        limit, value = violations["slew"][slow[0]]
        cause, reason = "slew", f"{slow[0]} {value:.0f} ps against {limit:.0f} ps without the buffers"
    elif farthest > max_length:
        cause, reason = "length", f"farthest load {farthest:.0f} um from the driver, limit {max_length:.0f} um"
    elif fans:
        cause, reason = "fanout", f"{fans[0]} over its fanout limit"
    elif into_lane or over > 0:
        where = "on a lane pin" if into_lane else f"{over:.1f} um over a lane"
        cause, reason = "crosstalk cure, lanes", f"within every limit without the buffers, {where}"
    elif into_memory or over_memory > 0:
        where = "on an SRAM pin" if into_memory else f"{over_memory:.1f} um over an SRAM"
        cause, reason = "crosstalk cure, SRAMs", f"within every limit without the buffers, {where}"
    else:
        cause, reason = "not explained", "within every limit without the buffers, clear of lanes and SRAMs"
    repair_causes[cause] += 1
    repair_buffers_by_cause[cause] += len(members)
    for member in members:
        repair_places[(cause, region(cells[member][2], cells[member][3]))] += 1
    repair_rows.append([root, driver_kind, len(sinks), kinds_text(kinds), len(members), f"{routed:.1f}", f"{hpwl:.1f}",
                        " ".join(f"{layer}:{length:.1f}" for layer, length in sorted(layers.items())),
                        f"{over:.1f}", f"{over_memory:.1f}", f"{global_length.get(net, float('nan')):.1f}", f"{farthest:.1f}",
                        f"{farads:.2f}", f"{worst_slew:.1f}",
                        f"{max(lane_slews):.1f}" if lane_slews else "-", cause, reason])
repair_total = sum(1 for name, label in class_of.items() if label == "slew, load and length buffers")
if len(checked_buffers) != repair_total:
    fail(f"{len(checked_buffers)} repair buffers traced of {repair_total}")
write_tsv("repair_nets.tsv", ["driver", "driver kind", "loads", "load kinds", "buffers", "routed um", "pin hpwl um",
                              "layers um", "over lanes um", "over SRAMs um", "unbuffered global route um", "farthest load um",
                              "unbuffered cap fF", "unbuffered worst slew ps", "unbuffered lane pin slew ps",
                              "limit", "how attributed"], repair_rows)

# HOLD BUFFERS

reach = {}
with open(data_file("hold_reach.tsv")) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        reach[fields[0]] = fields[1].split() if len(fields) > 1 and fields[1] else []
with open(data_file("hold_paths.json")) as handle:
    checks = json.load(handle)["checks"]
if not checks:
    fail("no hold paths")


def point_kind(pin, start):
    if "/" not in pin:
        return "input port" if start else "output port"
    master = cells[instance_of(pin)][0]
    if master == "skew_lane":
        return "lane pin"
    if master.startswith(MEMORIES):
        return "SRAM"
    if SEQUENTIAL.match(master):
        return "top register"
    return "other top cell"


def number(value):
    return "-" if value is None else f"{value:.1f}"


endpoint_rows = []
endpoint_group = {}
for path in checks:
    endpoint = path["endpoint"]
    startpoint = path["startpoint"]
    launch = path["source_clock_path"][-1]["arrival"] * 1e12 if path.get("source_clock_path") else None
    capture = path["target_clock_path"][-1]["arrival"] * 1e12 if path.get("target_clock_path") else None
    on_path = len({point["instance"] for point in path["source_path"] if matches(point["instance"], HOLD)})
    start = point_kind(startpoint, True)
    end = point_kind(endpoint, False)
    if end == "SRAM":
        end = "SRAM pin"
    group = (start, end, path["source_clock"], path["target_clock"])
    endpoint_group[endpoint] = group
    endpoint_rows.append([endpoint, end, startpoint, start, path["source_clock"], path["target_clock"],
                          number(launch), number(capture),
                          number(capture - launch if None not in (launch, capture) else None),
                          f"{path['slack'] * 1e12:.2f}", on_path])
write_tsv("hold_endpoints.tsv", ["endpoint", "end kind", "startpoint", "start kind", "launch clock", "capture clock",
                                 "launch arrival ps", "capture arrival ps", "capture less launch ps",
                                 "hold slack ps", "hold buffers on path"], endpoint_rows)

groups = collections.defaultdict(lambda: {"endpoints": 0, "buffers": set(), "launch": [], "capture": [], "slack": [],
                                          "on_path": []})
for row in endpoint_rows:
    group = groups[endpoint_group[row[0]]]
    group["endpoints"] += 1
    if row[8] != "-":
        group["launch"].append(float(row[6]))
        group["capture"].append(float(row[7]))
    group["slack"].append(float(row[9]))
    group["on_path"].append(row[10])
unreached = 0
for buffer, endpoints in reach.items():
    timed = [endpoint for endpoint in endpoints if endpoint in endpoint_group]
    if not timed:
        unreached += 1
        continue
    groups[endpoint_group[timed[0]]]["buffers"].add(buffer)
hold_rows = []
for key, group in sorted(groups.items(), key=lambda item: -len(item[1]["buffers"])):
    clocked = bool(group["launch"])
    hold_rows.append(list(key) + [group["endpoints"], len(group["buffers"]),
                                  number(mean(group["launch"]) if clocked else None),
                                  number(mean(group["capture"]) if clocked else None),
                                  number(mean(group["capture"]) - mean(group["launch"]) if clocked else None),
                                  f"{min(group['slack']):.2f}", f"{mean(group['on_path']):.1f}"])
write_tsv("hold_groups.tsv", ["start kind", "end kind", "launch clock", "capture clock", "endpoints", "hold buffers",
                              "mean launch ps", "mean capture ps", "capture less launch ps", "least slack ps",
                              "mean hold buffers on path"], hold_rows)
hold_total = sum(1 for label in class_of.values() if label == "hold buffers")
if len(reach) != hold_total:
    fail(f"{len(reach)} hold buffers traced of {hold_total}")

# TIE CELLS

tie_rows = []
tie_groups = collections.Counter()
for name, label in sorted(class_of.items()):
    if label != "tie cells":
        continue
    net = instance_output.get(name)
    loads = loads_of(net) if net else []
    if not loads:
        tie_rows.append([name, cells[name][0], "-", "nothing"])
        tie_groups[(cells[name][0][:5], "nothing", "-")] += 1
        continue
    for pin, source in loads:
        kind = pin_kind(pin, source)
        tie_rows.append([name, cells[name][0], pin, kind])
        port = re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[-1])
        master = cells[instance_of(pin)][0] if "/" in pin else "port"
        if kind == "top register":
            master = "register"
        tie_groups[(cells[name][0][:5], kind, f"{master} {port}")] += 1
write_tsv("ties.tsv", ["tie", "master", "drives", "kind"], tie_rows)

# TIMING-DRIVEN PLACEMENT BUFFERS

rebuffer_rows = []
rebuffer_groups = collections.Counter()
seen = set()
for name, label in sorted(class_of.items()):
    if label != "rebuffering for setup (placement or repair)" or name in seen:
        continue
    current = name
    while True:
        net = instance_input[current]
        driver, source = driver_of(net)
        if driver is None or source == "port" or not cells[instance_of(driver)][0].startswith("BUF") \
                or class_of.get(instance_of(driver)) != label:
            break
        current = instance_of(driver)
    nets, sinks, members = tree(net, lambda cell: class_of.get(cell) == label)
    seen.update(members)
    kinds = collections.Counter()
    for pin, load_source in sinks:
        for kind in final_kinds(pin, load_source):
            kinds[kind] += 1
    driver_kind = pin_kind(driver, source) if driver else "none"
    places = collections.Counter(region(cells[member][2], cells[member][3]) for member in members)
    for member in members:
        rebuffer_groups[(region(cells[member][2], cells[member][3]), driver_kind,
                         " and ".join(sorted(kinds)))] += 1
    rebuffer_rows.append([driver or "-", driver_kind, len(members), kinds_text(kinds), kinds_text(places),
                          f"{sum(net_info[net][0] for net in nets):.1f}"])
write_tsv("rebuffers.tsv", ["driver", "driver kind", "buffers", "load kinds", "buffers by place", "routed um"],
          rebuffer_rows)

# CLOCK ARRIVALS

arrivals = collections.defaultdict(list)
for corner in ("slow", "fast"):
    with open(data_file(f"arrivals_{corner}.tsv")) as handle:
        for line in handle:
            kind, pin, corner_name, clock, side, time = line.rstrip("\n").split("\t")
            arrivals[(corner_name, clock, kind, side)].append(float(time))
arrival_rows = []
for corner in ("slow", "fast"):
    for clock in ("clk_core", "clk_half", "clk_quarter"):
        row = [corner, clock]
        means = {}
        for kind in ("top_register", "lane_pin"):
            early = arrivals[(corner, clock, kind, "min")]
            late = arrivals[(corner, clock, kind, "max")]
            if not early or not late:
                fail(f"no {kind} arrivals of {clock} at the {corner} corner")
            means[kind] = mean(early + late)
            row += [len(early), f"{min(early):.1f}", f"{means[kind]:.1f}", f"{max(late):.1f}"]
        row.append(f"{means['top_register'] - means['lane_pin']:.1f}")
        arrival_rows.append(row)
write_tsv("clock_arrivals.tsv", ["corner", "clock", "top registers", "earliest", "mean", "latest",
                                 "lane pins", "earliest", "mean", "latest", "top less lanes (means)"], arrival_rows)

# ESTIMATE AGAINST EXTRACTION

estimate_line = None
if args.estimate:
    if not os.path.exists(args.estimate):
        fail(f"missing {args.estimate}")
    with open(args.estimate) as handle:
        section = None
        for line in handle:
            if line.startswith("HOLD, worst"):
                section = line.strip()
            elif section and "under extraction: global estimate" in section and line.startswith("slack "):
                values = line.split()[1:]
                estimate_line = (section, values)
                break
    if estimate_line is None:
        fail(f"no global estimate slack line in {args.estimate}")

# SUMMARY

hold_class = [name for name, label in class_of.items() if label == "hold buffers"]
hold_stages = collections.Counter(stage_of.get(name, "ECO") for name in hold_class)


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines += [f"     - {value}" for value in row[1:]]
    return lines + [""]


repair_by_kind = collections.Counter()
for row in repair_rows:
    repair_by_kind[(row[15], "on a lane pin" if "lane pin" in row[3] or row[1] == "lane pin" else "top only")] += row[4]
tie_lines = [[kind, load, where, count] for (kind, load, where), count in tie_groups.most_common()]
rebuffer_lines = [[place, driver, loads, count] for (place, driver, loads), count in rebuffer_groups.most_common(12)]
lines = [f"Added cells of {args.database or 'the routed top'}", "=" * 60, ""]
lines += [f"The routed top holds {len(routed_cells)} placed cells without taps and fill. {spares} of them are spare "
          f"cells in {len(clusters)} clusters, which leaves {logic_cells} logic cells against {len(synth_cells)} "
          f"synthesized, a growth of {logic_cells - len(synth_cells)}. Every added and removed cell is in exactly one "
          f"class below, and the classes sum to the growth of {growth} placed cells. {resized} cells kept their "
          f"name and changed master.", ""]
lines += table(["class", "added", "taken out", "net", "added at"], class_rows)
lines += ["Slew, load and length buffers", "-" * 29, "",
          f"Each tree runs from its original driver to its original loads. The buffers were removed in the "
          f"layout tool, the design was routed globally again and timed at the slow corner, and each tree's net "
          f"was checked against the slew and capacitance limits and the repair's wire length limit "
          f"({max_length:.1f} um, driver to farthest load). A net within every limit that reaches a lane pin or "
          f"runs over a lane is counted as the crosstalk cure for lanes, and one on an SRAM pin or over an SRAM as "
          f"the cure for SRAMs. The rest meet every limit without the buffers and touch no block.", ""]
if released:
    lines += [f"Kept port buffers that load a repair buffer were released for the removal only ({len(released)}, "
              f"listed in data/released.tsv).", ""]
lines += table(["limit", "nets", "buffers"], [[key, repair_causes[key], repair_buffers_by_cause[key]]
                                              for key in sorted(repair_causes, key=lambda k: -repair_buffers_by_cause[k])])
lines += table(["limit", "loads", "buffers"], [[key[0], key[1], count] for key, count in repair_by_kind.most_common()])
lines += table(["limit", "buffers stand in", "buffers"], [[key[0], key[1], count] for key, count in repair_places.most_common()])
lines += ["Hold buffers", "-" * 12, "",
          f"The {hold_total} hold buffers were added for hold at the fast corner. The flow added "
          f"{hold_stages.get('clock tree', 0)} after the clock tree and {hold_stages.get('global route', 0)} after "
          f"global routing with its margin of {hold_margin:g} ps, and the ECO added {hold_stages.get('ECO', 0)}. "
          f"They reach {len(endpoint_rows)} endpoints in {len(groups)} groups of start, end and clocks "
          f"({unreached} buffers reach no timed endpoint). Clock arrivals and slack are at the fast corner, in ps.", ""]
lines += table(["start", "end", "launch", "capture", "endpoints", "hold buffers", "launch ps", "capture ps",
                "capture less launch", "least slack", "buffers on path"], hold_rows[:15])
lines += ["Tie cells", "-" * 9, ""] + table(["master", "load kind", "load", "count"], tie_lines)
lines += ["Timing-driven placement buffers", "-" * 31, "", "Buffers by place, driver kind and load kinds.", ""]
lines += table(["place", "driver", "loads", "buffers"], rebuffer_lines)
lines += ["Clock arrivals", "-" * 14, "", "Early and late rising arrival from the clk_core pin, in ps.", ""]
lines += table(["corner", "clock", "top registers", "earliest", "mean", "latest", "lane pins", "earliest", "mean",
                "latest", "top less lanes"], arrival_rows)
if estimate_line:
    section, values = estimate_line
    lines += ["Estimate against extraction", "-" * 27, "",
              f"{section}: slack mean {values[0]}, 95th percentile {values[1]}, least {values[2]}, "
              f"greatest {values[3]} ps.", ""]
with open(os.path.join(args.out, "summary.rst"), "w") as handle:
    handle.write("\n".join(lines))
print("\n".join(lines))
