#!/usr/bin/env python3

import argparse
import math
import sys

STAGE_COUNT = 6
LATENCY = 4
PORTS = ("a", "b")

# MODES
IDLE = 0
BUTTERFLY = 1
SPLIT = 2
SPLIT_SWAP = 3
SPLIT_SELF = 4
SPLIT_ZERO = 5
TONE = 6
TONE_SELF = 7
SQUARE_A = 8
SQUARE_B = 9

PASS_SPLIT = 6
PASS_POST = 7


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def split_partner(k):
    return (64 - k) % 64


# OPERATIONS
class Operation:
    """One butterfly, split pair or post-pass bin, with its possible bindings."""

    def __init__(self, name, options):
        self.name = name
        self.options = options  # list of (unit mapping, reads, writes)


def butterfly_options(a, b, units):
    return [({"unit": u, "mode": BUTTERFLY, "a": a, "b": b},
             {(a, u, "a"), (b, u, "b")}, {(a, u, "a"), (b, u, "b")}) for u in range(units)]


def split_options(k, units):
    m = split_partner(k)
    options = []
    for u in range(units):
        if k == 0:
            options.append(({"unit": u, "mode": SPLIT_ZERO, "a": 0, "b": 0}, {(0, u, "a")}, {(0, u, "a")}))
        elif k == 32:
            options.append(({"unit": u, "mode": SPLIT_SELF, "a": 32, "b": 32}, {(32, u, "a")}, {(32, u, "a")}))
        else:
            options.append(({"unit": u, "mode": SPLIT, "a": k, "b": m},
                            {(k, u, "a"), (m, u, "b")}, {(k, u, "a"), (m, u, "b")}))
            options.append(({"unit": u, "mode": SPLIT_SWAP, "a": m, "b": k},
                            {(m, u, "a"), (k, u, "b")}, {(m, u, "a"), (k, u, "b")}))
    return options


def post_options(m, units):
    """Tone and power of bin m: tone on one unit, square on another (or the same at one unit)."""
    n = split_partner(m)
    squares = [(u, SQUARE_A, (m, u, "a")) for u in range(units)] + \
              [(u, SQUARE_B, (m, u, "b")) for u in range(units)]
    tones = []
    for u in range(units):
        if m == 32:
            tones.append((u, TONE_SELF, 32, 32, {(32, u, "a")}))
        else:
            tones.append((u, TONE, m, n, {(m, u, "a"), (n, u, "b")}))
            tones.append((u, TONE, n, m, {(n, u, "a"), (m, u, "b")}))
    options = []
    for su, smode, sconn in squares:
        square = {"unit": su, "mode": smode, "a": m, "b": m}
        if m == 0:
            options.append(([square], {sconn}, set()))
            continue
        for tu, tmode, ta, tb, tconn in tones:
            if units > 1 and tu == su:
                continue
            tone = {"unit": tu, "mode": tmode, "a": ta, "b": tb}
            options.append(([tone, square], tconn | {sconn}, set()))
    return options


# CONNECTION COUNTS
class Connections:
    def __init__(self):
        self.reads = {}
        self.writes = {}

    def add(self, reads, writes, sign):
        for table, items in ((self.reads, reads), (self.writes, writes)):
            for item in items:
                table[item] = table.get(item, 0) + sign
                if table[item] == 0:
                    del table[item]

    def weight(self, reads, writes):
        return sum(1 for c in reads if c in self.reads) + sum(1 for c in writes if c in self.writes)

    def cost(self):
        return len(self.reads) + len(self.writes)


# ASSIGNMENT
def assignment(weight):
    """Column of each row in a largest-weight assignment (rows <= columns), by potentials."""
    rows = len(weight)
    cols = len(weight[0])
    top = max(max(row) for row in weight)
    cost = [[top - w for w in row] for row in weight]
    infinity = float("inf")
    u = [0] * (rows + 1)
    v = [0] * (cols + 1)
    owner = [0] * (cols + 1)
    previous = [0] * (cols + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        slack = [infinity] * (cols + 1)
        seen = [False] * (cols + 1)
        while owner[column] != 0:
            seen[column] = True
            current = owner[column]
            delta = infinity
            best = 0
            for j in range(1, cols + 1):
                if seen[j]:
                    continue
                reduced = cost[current - 1][j - 1] - u[current] - v[j]
                if reduced < slack[j]:
                    slack[j] = reduced
                    previous[j] = column
                if slack[j] < delta:
                    delta = slack[j]
                    best = j
            for j in range(cols + 1):
                if seen[j]:
                    u[owner[j]] += delta
                    v[j] -= delta
                else:
                    slack[j] -= delta
            column = best
        while column != 0:
            back = previous[column]
            owner[column] = owner[back]
            column = back
    result = [0] * rows
    for j in range(1, cols + 1):
        if owner[j]:
            result[owner[j] - 1] = j - 1
    return result


def best_option(operation, unit, connections):
    candidates = [o for o in operation.options if o[0]["unit"] == unit]
    return max(candidates, key=lambda o: connections.weight(o[1], o[2]))


# One pass is one control step of "Weighted bipartite matching binding"
# (section The algorithm). The registers are fixed by the in-place transform,
# so the operations are matched to unit slots instead, and the weight counts
# the register-to-port connections that an operation needs and the unit
# already has. Free operand orders are chosen inside the same weight, as in
# "Interconnect binding" (section Known algorithms).
def match_pass(operations, units, capacity, connections):
    slots = [u for u in range(units) for _ in range(capacity)]
    weight = [[connections.weight(*best_option(op, u, connections)[1:]) for u in slots] for op in operations]
    columns = assignment(weight)
    return [best_option(op, slots[c], connections) for op, c in zip(operations, columns)]


def choose_post(operations, connections):
    """Post-pass bins occupy their own cycles, so each takes its best option."""
    chosen = []
    for op in operations:
        option = max(op.options, key=lambda o: connections.weight(o[1], o[2]))
        connections.add(option[1], option[2], 1)
        chosen.append(option)
    for option in chosen:
        connections.add(option[1], option[2], -1)
    return chosen


# BINDING
def build_passes(units):
    passes = []
    for stage in range(STAGE_COUNT):
        span = 1 << stage
        ops = []
        for a in range(64):
            if a & span == 0:
                ops.append(Operation(("fft", stage, a), butterfly_options(a, a + span, units)))
        passes.append(ops)
    passes.append([Operation(("split", k), split_options(k, units)) for k in range(33)])
    passes.append([Operation(("post", m), post_options(m, units)) for m in range(64)])
    return passes


# The first step has no guidance, so the FFT stages are first matched against
# a plan in which every register keeps one unit for each of its two roles. In
# stage s the registers a and a + 2^s share a unit, which makes that unit a
# function of the number of ones in the register index. Every grouping of the
# six counts that best fits the unit capacity is tried, and each pass is then
# matched again with the others fixed until the count stops falling.
def plan_connections(units, grouping):
    """Connections of the plan in which unit grouping[c] serves registers with c ones as operand a."""
    plan = Connections()
    for a in range(64):
        ones = bin(a).count("1")
        if ones < STAGE_COUNT:
            plan.add({(a, grouping[ones], "a")}, {(a, grouping[ones], "a")}, 1)
        if ones > 0:
            plan.add({(a, grouping[ones - 1], "b")}, {(a, grouping[ones - 1], "b")}, 1)
    return plan


def groupings(units):
    """Groupings of the six counts onto the units with the least overflow, one per unit order."""
    sizes = [math.comb(STAGE_COUNT - 1, c) for c in range(STAGE_COUNT)]
    capacity = math.ceil(32 / units)
    found = {}
    for code in range(units ** STAGE_COUNT):
        grouping = [(code // units ** c) % units for c in range(STAGE_COUNT)]
        order = []
        for unit in grouping:
            if unit not in order:
                order.append(unit)
        canonical = tuple(order.index(unit) for unit in grouping)
        load = [sum(sizes[c] for c in range(STAGE_COUNT) if canonical[c] == u) for u in range(units)]
        found[canonical] = sum(max(0, x - capacity) for x in load)
    least = min(found.values())
    return [list(g) for g, overflow in sorted(found.items()) if overflow == least]


def bind(units, grouping, sweeps=30):
    passes = build_passes(units)
    capacity = [math.ceil(len(p) / units) for p in passes[:PASS_POST]]
    connections = Connections()
    chosen = [None] * len(passes)

    def solve(index):
        if index == PASS_POST:
            return choose_post(passes[index], connections)
        return match_pass(passes[index], units, capacity[index], connections)

    # first sweep, FFT stages against the plan
    plan = plan_connections(units, grouping)
    connections.add(plan.reads, plan.writes, 1)
    for index in range(STAGE_COUNT):
        chosen[index] = solve(index)
        for option in chosen[index]:
            connections.add(option[1], option[2], 1)
    connections.add(plan.reads, plan.writes, -1)
    for index in range(STAGE_COUNT, len(passes)):
        chosen[index] = solve(index)
        for option in chosen[index]:
            connections.add(option[1], option[2], 1)

    # repeat each step with the others fixed
    history = [connections.cost()]
    for _ in range(sweeps):
        for index in range(len(passes)):
            for option in chosen[index]:
                connections.add(option[1], option[2], -1)
            before = chosen[index]
            trial = solve(index)
            chosen[index] = trial if added(connections, trial) <= added(connections, before) else before
            for option in chosen[index]:
                connections.add(option[1], option[2], 1)
        history.append(connections.cost())
        if history[-1] == history[-2]:
            break
    return passes, chosen, connections, capacity, history


def added(connections, options):
    reads = set().union(*[o[1] for o in options]) - set(connections.reads)
    writes = set().union(*[o[2] for o in options]) - set(connections.writes)
    return len(reads) + len(writes)


def widest_port(connections):
    width = {}
    for (r, u, p) in connections.reads:
        width[(u, p)] = width.get((u, p), 0) + 1
    return max(width.values())


def best_binding(units):
    """The grouping whose binding has the fewest connections, then the narrowest port."""
    best = None
    for grouping in groupings(units):
        result = bind(units, grouping)
        key = (result[2].cost(), widest_port(result[2]), grouping)
        if best is None or key < best[0]:
            best = (key, result)
    return best[0][2], best[1]


# SCHEDULE
def schedule(units, chosen, capacity):
    """Rows of (cycle, pass, per-unit entry) for every cycle in which a unit starts work."""
    rows = []
    cycle = 0
    for index in range(PASS_POST):
        per_unit = [[] for _ in range(units)]
        for option in chosen[index]:
            per_unit[option[0]["unit"]].append(option[0])
        for slot in range(capacity[index]):
            entries = [per_unit[u][slot] if slot < len(per_unit[u]) else None for u in range(units)]
            rows.append((cycle + slot, index, entries))
        cycle += capacity[index] + LATENCY
    step = 2 if units == 1 else 1
    for m, option in enumerate(chosen[PASS_POST]):
        parts = option[0]
        if units == 1:
            tone = [p for p in parts if p["mode"] in (TONE, TONE_SELF)]
            square = [p for p in parts if p["mode"] in (SQUARE_A, SQUARE_B)]
            if tone:
                rows.append((cycle + step * m, PASS_POST, [tone[0]]))
            rows.append((cycle + step * m + 1, PASS_POST, [square[0]]))
        else:
            entries = [None] * units
            for p in parts:
                entries[p["unit"]] = p
            rows.append((cycle + m, PASS_POST, entries))
    busy = cycle + 64 * step + LATENCY
    return rows, busy


def masks(units, connections):
    result = {}
    for u in range(units):
        for port in PORTS:
            read = sum(1 << r for (r, cu, cp) in connections.reads if cu == u and cp == port)
            write = sum(1 << r for (r, cu, cp) in connections.writes if cu == u and cp == port)
            result[(u, port)] = (read, write)
    return result


def report(units, connections, history, busy):
    print(f"BUTTERFLIES = {units}: connections {connections.cost()} "
          f"(reads {len(connections.reads)}, writes {len(connections.writes)}), "
          f"cost by sweep {history}, engine busy {busy} cycles")
    for u in range(units):
        for port in PORTS:
            sources = sorted(r for (r, cu, cp) in connections.reads if cu == u and cp == port)
            print(f"  unit {u} port {port}: {len(sources)} registers")
    per_register = {}
    for (r, u, p) in connections.reads:
        per_register[r] = per_register.get(r, 0) + 1
    print(f"  ports per register: max {max(per_register.values())}, "
          f"mean {sum(per_register.values()) / 64:.2f}")
    writers = {}
    for (r, u, p) in connections.writes:
        writers[r] = writers.get(r, 0) + 1
    print(f"  writers per register: max {max(writers.values())}")


# VERILOG TEXT
def verilog(units, rows, connection_masks):
    lines = []
    lines.append(f"    if (BUTTERFLIES == {units}) begin : binding_{units}")
    lines.append("      always @(*) begin")
    lines.append("        case (lookup)")
    for cycle, index, entries in rows:
        fields = []
        for entry in entries:
            if entry is None:
                fields.append("4'd0, 6'd0, 6'd0")
            else:
                fields.append(f"4'd{entry['mode']}, 6'd{entry['a']}, 6'd{entry['b']}")
        lines.append(f"          9'd{cycle}: schedule = {{3'd{index}, {', '.join(reversed(fields))}}};")
    lines.append("          default: schedule = {3'd0, {BUTTERFLIES{16'd0}}};")
    lines.append("        endcase")
    lines.append("      end")
    for name, kind in (("read_mask", 0), ("write_mask", 1)):
        words = []
        for u in reversed(range(units)):
            for port in reversed(PORTS):
                words.append(f"64'h{connection_masks[(u, port)][kind]:016x}")
        lines.append(f"      assign {name} = {{")
        lines.append(",\n".join(f"        {word}" for word in words))
        lines.append("      };")
    lines.append("    end")
    return "\n".join(lines)


def twiddle_table():
    lines = []
    for e in range(32):
        wr = round_away(16384 * math.cos(2 * math.pi * e / 64))
        wi = round_away(-16384 * math.sin(2 * math.pi * e / 64))
        lines.append(f"            7'd{e}: twiddle = {{{signed16(wr)}, {signed16(wi)}}};")
    for k in range(33):
        sc = round_away(16384 * math.cos(2 * math.pi * k / 128))
        ss = round_away(16384 * math.sin(2 * math.pi * k / 128))
        lines.append(f"            7'd{64 + k}: twiddle = {{{signed16(sc)}, {signed16(ss)}}};")
    return "\n".join(lines)


def signed16(value):
    return f"-16'sd{-value}" if value < 0 else f"16'sd{value}"


def check(transform_path, butterfly_path):
    expected = [(transform_path, "\n".join("    " + line if line else line
                                           for line in verilog_all().split("\n"))),
                (butterfly_path, twiddle_table())]
    failed = 0
    for path, text in expected:
        with open(path) as handle:
            if text not in handle.read():
                print(f"{path}: tables differ from scripts/binding.py")
                failed = 1
    if not failed:
        print("tables match")
    return failed


def verilog_all():
    blocks = []
    for units in (1, 2, 3, 4):
        grouping, (passes, chosen, connections, capacity, history) = best_binding(units)
        rows, busy = schedule(units, chosen, capacity)
        blocks.append(verilog(units, rows, masks(units, connections)))
    return "\n".join(blocks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", type=int, nargs="*", default=[1, 2, 3, 4])
    parser.add_argument("--verilog", action="store_true")
    parser.add_argument("--twiddles", action="store_true")
    parser.add_argument("--check", nargs=2, metavar=("TRANSFORM", "BUTTERFLY"),
                        help="fail unless both RTL files hold the tables as generated")
    args = parser.parse_args()
    if args.check:
        return check(*args.check)
    if args.twiddles:
        print(twiddle_table())
        return 0
    for units in args.units:
        grouping, (passes, chosen, connections, capacity, history) = best_binding(units)
        rows, busy = schedule(units, chosen, capacity)
        if args.verilog:
            print(verilog(units, rows, masks(units, connections)))
        else:
            print(f"BUTTERFLIES = {units}: plan grouping {grouping}")
            report(units, connections, history, busy)
    return 0


if __name__ == "__main__":
    sys.exit(main())
