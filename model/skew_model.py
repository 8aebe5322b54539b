import math
from dataclasses import dataclass, field


# WIDTHS AND ROUNDING

def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def clamp(value, low, high):
    return max(low, min(high, value))


def round_half_away(value):
    # Python's round() goes half to even, which the tables must not use.
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


# TABLES

FFT_TWIDDLES = [
    (round_half_away(16384 * math.cos(2 * math.pi * e / 64)),
     round_half_away(-16384 * math.sin(2 * math.pi * e / 64)))
    for e in range(32)
]

SPLIT_TWIDDLES = [
    (round_half_away(16384 * math.cos(2 * math.pi * k / 128)),
     round_half_away(16384 * math.sin(2 * math.pi * k / 128)))
    for k in range(33)
]

ATAN_TABLE = [
    round_half_away(65536 * math.atan(2.0 ** -i) / (2 * math.pi))
    for i in range(16)
]

TURN = 65536
FFT_ROUND = 8192


# CAPTURE

def unpack_word(word):
    return [wrap((word >> (8 * j)) & 0xFF, 8) for j in range(16)]


def capture(words, valids):
    samples = []
    for word, valid in zip(words, valids):
        if valid:
            samples.extend(unpack_word(word))
        if len(samples) == 128:
            return samples
    raise ValueError("fewer than eight valid words")


# TRANSFORM

def bit_reverse6(n):
    return int(f"{n:06b}"[::-1], 2)


def fft_stages(d):
    for stage in range(6):
        span = 1 << stage
        for a in range(64):
            if a & span:
                continue
            b = a + span
            wr, wi = FFT_TWIDDLES[(a % span) * 32 // span]
            ar, ai = d[a]
            br, bi = d[b]
            tr = (br * wr - bi * wi + FFT_ROUND) >> 14
            ti = (br * wi + bi * wr + FFT_ROUND) >> 14
            d[a] = (wrap(ar + tr, 16), wrap(ai + ti, 16))
            d[b] = (wrap(ar - tr, 16), wrap(ai - ti, 16))


def split_pass(d):
    for k in range(33):
        m = (64 - k) % 64
        ar, ai = d[k]
        cr, ci = d[m]
        er, ei = ar + cr, ai - ci
        odd_r, odd_i = ar - cr, ai + ci
        sc, ss = SPLIT_TWIDDLES[k]
        p = (odd_i * sc - odd_r * ss + FFT_ROUND) >> 14
        q = (odd_r * sc + odd_i * ss + FFT_ROUND) >> 14
        low = (wrap((er + p) >> 1, 16), wrap((ei - q) >> 1, 16))
        high = (wrap((er - p) >> 1, 16), wrap((-ei - q) >> 1, 16))
        if k == 0:
            d[0] = (low[0], high[0])
        else:
            d[k] = low
            d[m] = high


def transform(samples):
    """Return the 64 data registers after the split pass."""
    if len(samples) != 128:
        raise ValueError("a block is 128 samples")
    d = [(0, 0)] * 64
    for n in range(64):
        d[bit_reverse6(n)] = (samples[2 * n], samples[2 * n + 1])
    fft_stages(d)
    split_pass(d)
    return d


def spectrum(d):
    """Bins X[0] to X[64] as (re, im) from the registers after the split."""
    bins = [(d[0][0], 0)]
    bins.extend(d[1:64])
    bins.append((d[0][1], 0))
    return bins


# POST-PASS

@dataclass
class Bin:
    power: int
    tone_re: int
    tone_im: int

    def word(self):
        return ((self.power & 0xFFFF) << 32) | ((self.tone_re & 0xFFFF) << 16) | (self.tone_im & 0xFFFF)


def post_pass(d):
    """Return the 64 bins and the exact tone sums (x0, y0)."""
    x = spectrum(d)
    bins = []
    sum_re = 0
    sum_im = 0
    for m in range(64):
        ar, ai = x[m]
        br, bi = x[64 - m]
        power = ar * ar + ai * ai
        tone_re = ar * br - ai * bi
        tone_im = ar * bi + ai * br
        bins.append(Bin(min(power >> 13, 65535),
                        clamp(tone_re >> 13, -32768, 32767),
                        clamp(tone_im >> 13, -32768, 32767)))
        sum_re = wrap(sum_re + tone_re, 40)
        sum_im = wrap(sum_im + tone_im, 40)
    return bins, sum_re, sum_im


# CORDIC

def cordic_phase(x0, y0):
    if x0 < 0 and y0 >= 0:
        x, y, phase = y0, -x0, 16384
    elif x0 < 0 and y0 < 0:
        x, y, phase = -y0, x0, -16384
    else:
        x, y, phase = x0, y0, 0
    for i in range(16):
        if y >= 0:
            x, y, phase = x + (y >> i), y - (x >> i), phase + ATAN_TABLE[i]
        else:
            x, y, phase = x - (y >> i), y + (x >> i), phase - ATAN_TABLE[i]
    return phase % TURN


def presence_metric(x0, y0):
    return max(abs(x0), abs(y0)) >> 18


# LANE BLOCK

@dataclass
class LaneResult:
    bins: list
    tone_sum: tuple
    tone_phase: int
    presence: int

    def present(self, threshold):
        return self.presence >= threshold


def lane_block(samples):
    bins, x0, y0 = post_pass(transform(samples))
    return LaneResult(bins, (x0, y0), cordic_phase(x0, y0), presence_metric(x0, y0))


# COMBINER

def combine(phases, presents):
    """Errors of one carrier's round, None for a lane that gets none."""
    lanes = [i for i, present in enumerate(presents) if present]
    errors = [None] * len(phases)
    if not lanes:
        return errors
    n = len(lanes)
    reference = phases[lanes[0]]
    differences = {i: wrap(phases[i] - reference, 16) for i in lanes}
    total = sum(differences.values())
    for i in lanes:
        errors[i] = wrap((12 // n) * (n * differences[i] - total), 20)
    return errors


# LOOP FILTER

@dataclass
class LoopFilter:
    integral: int = 0      # signed 32-bit, 16 fraction bits
    phase: int = 0         # unsigned 32-bit, 16 fraction bits
    locked: bool = False

    def update(self, error, kp_shift, ki_shift, lock_threshold):
        self.integral = clamp(self.integral + (error << (16 - ki_shift)), -(1 << 31), (1 << 31) - 1)
        self.phase = (self.phase + (error << (16 - kp_shift)) + self.integral) % (1 << 32)
        self.locked = abs(error) <= lock_threshold

    def load(self, value):
        self.integral = wrap(value >> 32, 32)
        self.phase = value & 0xFFFFFFFF
        self.locked = False

    @property
    def interp_phase(self):
        return self.phase >> 16

    @property
    def state_saved(self):
        return ((self.integral & 0xFFFFFFFF) << 32) | self.phase


# ACCUMULATORS

POWER_MAX = (1 << 20) - 1
TONE_MIN = -(1 << 21)
TONE_MAX = (1 << 21) - 1


def pack_accum(power, tone_re, tone_im):
    return (power << 44) | ((tone_re & 0x3FFFFF) << 22) | (tone_im & 0x3FFFFF)


def unpack_accum(word):
    return word >> 44, wrap((word >> 22) & 0x3FFFFF, 22), wrap(word & 0x3FFFFF, 22)


@dataclass
class SpectrumAccumulator:
    ram: dict = field(default_factory=dict)   # word {bank, bin}
    frozen_bank: int = 0
    swaps: int = 0
    blocks: int = 0

    @property
    def active_bank(self):
        return 1 - self.frozen_bank

    def add_block(self, bins, bank_blocks):
        bank_blocks = clamp(bank_blocks, 1, 255)
        for index, item in enumerate(bins):
            address = (self.active_bank << 6) | index
            if self.blocks == 0:
                power, tone_re, tone_im = 0, 0, 0
            else:
                power, tone_re, tone_im = unpack_accum(self.ram[address])
            self.ram[address] = pack_accum(min(power + item.power, POWER_MAX),
                                           clamp(tone_re + item.tone_re, TONE_MIN, TONE_MAX),
                                           clamp(tone_im + item.tone_im, TONE_MIN, TONE_MAX))
        self.blocks += 1
        if self.blocks >= bank_blocks:
            self.frozen_bank = self.active_bank
            self.swaps = (self.swaps + 1) % 256
            self.blocks = 0

    def read_frozen(self, index):
        return self.ram.get((self.frozen_bank << 6) | index)

    def lane_bank(self):
        return self.frozen_bank | (self.swaps << 8) | (self.blocks << 24)


# TAP-SET LOOKUP

def tapset_lookup(table, interp_phase):
    """Return (taps word, integer delay) for a 256-entry table of 64-bit words."""
    return table[interp_phase & 0xFF], (interp_phase >> 8) & 0xFF


def unpack_taps(word):
    return [wrap((word >> (8 * t)) & 0xFF, 8) for t in range(8)]


# STATE RECOVERY

@dataclass
class StateRecovery:
    ram: dict = field(default_factory=dict)   # word {lane mod 4, slot}
    pointer: list = field(default_factory=lambda: [0] * 4)
    count: list = field(default_factory=lambda: [0] * 4)

    def save(self, lane, state):
        self.ram[(lane << 6) | self.pointer[lane]] = state
        self.pointer[lane] = (self.pointer[lane] + 1) % 64
        self.count[lane] = min(self.count[lane] + 1, 64)

    def reload(self, lane, depth):
        """Saved state to load after a dropout, or None to hold."""
        if self.count[lane] == 0:
            return None
        slot = (self.pointer[lane] - 1 - min(depth, self.count[lane] - 1)) % 64
        return self.ram[(lane << 6) | slot]


# COUPLED LOOPS

def track_loops(blocks, kp_shift, ki_shift, lock_threshold, reload_depth=0):
    """Run both carriers' loops over a sequence of blocks.

    blocks holds one entry a block, each a list of eight (tone_phase, present)
    pairs, or None for a lane that delivers no tone that block. The result has
    one entry a block, each a list of eight dicts with interp_phase, I, P,
    locked and event ('error', 'load' or None, the cause of interp_valid).
    """
    loops = [LoopFilter() for _ in range(8)]
    recovery = [StateRecovery(), StateRecovery()]
    was_present = [False] * 8
    history = []
    for tones in blocks:
        events = [None] * 8
        for carrier in range(2):
            lanes = range(4 * carrier, 4 * carrier + 4)
            phases = [tones[i][0] if tones[i] else 0 for i in lanes]
            presents = [bool(tones[i] and tones[i][1]) for i in lanes]
            errors = combine(phases, presents)
            for offset, lane in enumerate(lanes):
                if tones[lane] is None:
                    continue
                if errors[offset] is not None:
                    loops[lane].update(errors[offset], kp_shift, ki_shift, lock_threshold)
                    events[lane] = "error"
                    if loops[lane].locked:
                        recovery[carrier].save(offset, loops[lane].state_saved)
                elif was_present[lane]:
                    state = recovery[carrier].reload(offset, reload_depth)
                    if state is not None:
                        loops[lane].load(state)
                        events[lane] = "load"
                was_present[lane] = presents[offset]
        history.append([
            {"interp_phase": loop.interp_phase, "I": loop.integral, "P": loop.phase,
             "locked": loop.locked, "event": events[lane]}
            for lane, loop in enumerate(loops)
        ])
    return history
