import argparse
import math
import random
import sys
import tempfile
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import skew_model as model
import make_cases

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}  {detail}".rstrip())


# DELIBERATE FAULTS

def break_model(fault):
    if fault == "split":
        model.SPLIT_TWIDDLES[:] = [(c, -s) for c, s in model.SPLIT_TWIDDLES]
    elif fault == "cordic":
        model.ATAN_TABLE[2] += 3
    elif fault == "combiner":
        def unwrapped(phases, presents):
            lanes = [i for i, present in enumerate(presents) if present]
            signed = [model.wrap(p, 16) for p in phases]
            total = sum(signed[i] - signed[lanes[0]] for i in lanes)
            n = len(lanes)
            return [(12 // n) * (n * (signed[i] - signed[lanes[0]]) - total) if i in lanes else None
                    for i in range(len(phases))]
        model.combine = unwrapped
    elif fault == "round":
        model.round_half_away = round


# ROUNDING AND TABLES

def check_tables():
    pairs = [(2.5, 3), (-2.5, -3), (0.5, 1), (-0.5, -1), (1.49, 1), (-1.51, -2)]
    check("round half away from zero", all(model.round_half_away(v) == r for v, r in pairs))
    check("twiddles", model.FFT_TWIDDLES[0] == (16384, 0) and model.FFT_TWIDDLES[8] == (11585, -11585)
          and model.FFT_TWIDDLES[16] == (0, -16384) and model.SPLIT_TWIDDLES[32] == (0, 16384))
    check("arctangent table", model.ATAN_TABLE[:4] == [8192, 4836, 2555, 1297] and model.ATAN_TABLE[15] == 0)


# HAND-WORKED BLOCKS

def check_known_blocks():
    impulse = [127] + [0] * 127
    result = model.lane_block(impulse)
    check("impulse bins", all((b.power, b.tone_re, b.tone_im) == (1, 1, 0) for b in result.bins))
    check("impulse tone", result.tone_sum == (1032256, 0) and result.tone_phase == 0 and result.presence == 3)

    result = model.lane_block([-128] * 128)
    check("full-scale DC", result.bins[0].power == 32768
          and all(b.word() == 0 for b in result.bins[1:]) and result.tone_sum == (0, 0))
    check("zero tone phase", result.tone_phase == sum(model.ATAN_TABLE) % 65536 == 18182)

    result = model.lane_block([-128, 0] * 64)
    check("DC and Nyquist", result.bins[0].word() == (8192 << 32) | (8192 << 16)
          and result.tone_sum == (1 << 26, 0) and result.presence == 256)

    words = [sum(((16 * w + j) & 0xFF) << (8 * j) for j in range(16)) for w in range(8)]
    valids = [1, 0] * 8
    block = model.capture(words + words, valids + valids)
    expected = [model.wrap(16 * w + j, 8) for w in (0, 2, 4, 6) * 2 for j in range(16)]
    check("capture order", block == expected)


# FLOATING-POINT REFERENCES

def check_fft(blocks):
    # Rounding in six stages and the split pass; random full-scale blocks stay near 5 LSB.
    limit = 8.0
    worst = 0.0
    for samples in blocks:
        exact = numpy.fft.rfft(numpy.array(samples, dtype=float))
        bins = model.spectrum(model.transform(samples))
        worst = max(worst, max(abs(complex(*bins[k]) - exact[k]) for k in range(65)))
    check("FFT against numpy.fft.rfft", worst <= limit, f"worst {worst:.2f} LSB, limit {limit}")


def check_cordic():
    exact_table = [65536 * math.atan(2.0 ** -i) / (2 * math.pi) for i in range(16)]
    limit = sum(abs(math.floor(angle + 0.5) - angle) for angle in exact_table) + 1
    generator = random.Random(3)
    worst = 0
    points = [(1 << 30, 0), (0, 1 << 30), (-(1 << 30), 0), (0, -(1 << 30)), (-(1 << 30), -1)]
    for _ in range(20000):
        magnitude = 2 ** generator.uniform(18, 34)
        angle = generator.uniform(-math.pi, math.pi)
        points.append((int(magnitude * math.cos(angle)), int(magnitude * math.sin(angle))))
    for x0, y0 in points:
        exact = math.atan2(y0, x0) / (2 * math.pi) * 65536
        worst = max(worst, abs(model.wrap(model.cordic_phase(x0, y0) - round(exact), 16)))
    check("CORDIC against atan2", worst <= limit, f"worst {worst} LSB, limit {limit:.2f}")


def check_rotation(blocks):
    # The property is exact for the exact spectrum. The model only comes close,
    # because a rotated block rounds differently in every stage.
    bin_limit = 4
    phase_limit = 100
    worst_bin = 0
    worst_phase = 0
    worst_exact = 0.0
    for samples in blocks:
        reference = model.lane_block(samples)
        exact = numpy.fft.rfft(numpy.array(samples, dtype=float))
        for shift in range(2, 128, 2):
            turned = samples[shift:] + samples[:shift]
            result = model.lane_block(turned)
            turned_exact = numpy.fft.rfft(numpy.array(turned, dtype=float))
            products = exact[:64] * exact[64:0:-1]
            turned_products = turned_exact[:64] * turned_exact[64:0:-1]
            worst_exact = max(worst_exact, float(numpy.max(numpy.abs(products - turned_products))))
            for a, b in zip(result.bins, reference.bins):
                worst_bin = max(worst_bin, abs(a.power - b.power), abs(a.tone_re - b.tone_re),
                                abs(a.tone_im - b.tone_im))
            worst_phase = max(worst_phase, abs(model.wrap(result.tone_phase - reference.tone_phase, 16)))
    check("even rotation, exact products", worst_exact < 1e-3, f"worst {worst_exact:.1e}")
    check("even rotation, model bins", worst_bin <= bin_limit, f"worst {worst_bin} LSB, limit {bin_limit}")
    check("even rotation, tone phase", worst_phase <= phase_limit, f"worst {worst_phase} LSB, limit {phase_limit}")


# COMBINER AND LOOP

def check_combiner():
    errors = model.combine([32000, 32700, -32700, -32000], [True] * 4)
    check("combiner across half a turn", errors == [-9216, -816, 816, 9216], str(errors))
    check("combiner, absent lanes", model.combine([5, 900, 7, 1000], [False, True, False, True]) == [None, -600, None, 600])
    check("combiner, one lane", model.combine([123, 4, 5, 6], [False, False, True, False]) == [None, None, 0, None])
    check("combiner, extreme", model.combine([0, 32767, -32768, -32768], [True] * 4)[1] == 491511)

    generator = random.Random(4)
    balanced = True
    for _ in range(5000):
        phases = [generator.randrange(65536) for _ in range(4)]
        presents = [generator.random() < 0.8 for _ in range(4)]
        errors = [e for e in model.combine(phases, presents) if e is not None]
        balanced &= sum(errors) == 0 and all(abs(e) < (1 << 19) for e in errors)
    check("combiner errors sum to zero", balanced)


def check_loop_filter():
    loop = model.LoopFilter()
    loop.update(4096, 4, 10, 3072)
    check("loop update", (loop.integral, loop.phase, loop.interp_phase, loop.locked) == (262144, 17039360, 260, False))
    loop.update(-(1 << 19), 0, 0, 3072)
    check("integral saturates", loop.integral == -(1 << 31))
    loop.load((5 << 32) | 0xFFFF0000)
    check("state load", (loop.integral, loop.interp_phase, loop.locked) == (5, 0xFFFF, False))

    generator = random.Random(5)
    blocks = []
    for step in range(2000):
        common = 300 * step
        blocks.append([((common + generator.randint(-200, 200)) % 65536, True) for _ in range(8)])
    history = model.track_loops(blocks, 4, 10, 3072)
    steady = all(sum(lane["I"] for lane in step[:4]) == 0 and sum(lane["P"] for lane in step[:4]) % (1 << 32) == 0
                 for step in history)
    check("carrier common delay holds", steady)


def check_recovery():
    recovery = model.StateRecovery()
    check("no reload before a save", recovery.reload(2, 0) is None)
    for value in range(70):
        recovery.save(2, value)
    check("saved-state count saturates", recovery.count[2] == 64 and recovery.pointer[2] == 6)
    check("reload depth", recovery.reload(2, 0) == 69 and recovery.reload(2, 63) == 6)
    recovery.save(1, 11)
    recovery.save(1, 12)
    check("reload depth past the count", recovery.reload(1, 40) == 11)

    dropout = [(0, True)] * 2 + [(0, False)] + [(0, True)] * 5
    unlocked = [(0, True)] * 2 + [(20000, True)] + [(0, True)] * 5
    history = model.track_loops([unlocked, dropout], 4, 10, 3072)
    check("dropout before any lock holds", history[1][2]["event"] is None
          and history[1][2]["P"] == history[0][2]["P"] != 0)
    locked = [(0, True), (400, True)] + [(0, True)] * 6
    history = model.track_loops([locked] * 3 + [dropout], 4, 10, 3072, reload_depth=1)
    check("dropout reloads a saved state", history[3][2]["event"] == "load"
          and history[3][2]["P"] == history[1][2]["P"] and not history[3][2]["locked"])


# ACCUMULATOR AND TAP SETS

def check_accumulator():
    accumulator = model.SpectrumAccumulator()
    accumulator.ram = {address: model.pack_accum(99, 99, 99) for address in range(128)}
    top = [model.Bin(65535, 32767, -32768)] * 64
    for _ in range(15):
        accumulator.add_block(top, 16)
    check("bank active until full", accumulator.lane_bank() == 15 << 24 and accumulator.read_frozen(0) == model.pack_accum(99, 99, 99))
    accumulator.add_block(top, 16)
    check("sixteen full-scale blocks", model.unpack_accum(accumulator.read_frozen(63)) == (1048560, 524272, -524288)
          and accumulator.lane_bank() == 1 | (1 << 8))

    accumulator.ram[5] = model.pack_accum(model.POWER_MAX - 3, model.TONE_MAX - 1, model.TONE_MIN + 1)
    accumulator.blocks = 1
    accumulator.add_block([top[0]] * 64, 2)
    check("fields saturate", model.unpack_accum(accumulator.read_frozen(5)) == (model.POWER_MAX, model.TONE_MAX, model.TONE_MIN)
          and accumulator.frozen_bank == 0)

    table = [(entry * 0x0101010101010101) & ((1 << 64) - 1) for entry in range(256)]
    taps, delay = model.tapset_lookup(table, 0x3A7F)
    check("tap-set lookup", delay == 0x3A and model.unpack_taps(taps) == [0x7F] * 8)


# CASE FILES

def check_cases():
    stored_root = make_cases.CASES_DIR
    with tempfile.TemporaryDirectory() as scratch:
        fresh = make_cases.write_all(Path(scratch), echo=False)
    stored = {str(path.relative_to(stored_root)): path for path in stored_root.rglob("*") if path.is_file()}
    missing = sorted(set(fresh) - set(stored))
    extra = sorted(set(stored) - set(fresh))
    changed = sorted(name for name in set(fresh) & set(stored) if stored[name].read_text() != fresh[name])
    check("case files reproduce", not (missing or extra or changed),
          f"{len(fresh)} files, missing {len(missing)}, extra {len(extra)}, changed {len(changed)}")

    cases = make_cases.build_cases()
    widths = all(-128 <= v <= 127 for lanes in cases.values() for block in lanes for v in block)
    check("case samples are 8-bit", widths)
    return [block for lanes in cases.values() for block in lanes]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--break", dest="fault", nargs="?", const="split",
                        choices=["split", "cordic", "combiner", "round"])
    arguments = parser.parse_args()
    if arguments.fault:
        break_model(arguments.fault)
        print(f"model broken on purpose: {arguments.fault}")

    check_tables()
    check_known_blocks()
    case_blocks = check_cases()
    generator = random.Random(1)
    random_blocks = [[generator.randint(-128, 127) for _ in range(128)] for _ in range(300)]
    check_fft(random_blocks + case_blocks)
    check_cordic()
    check_rotation(case_blocks[:8] + case_blocks[32:40])
    check_combiner()
    check_loop_filter()
    check_recovery()
    check_accumulator()

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
