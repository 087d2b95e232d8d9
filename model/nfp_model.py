"""Bit-exact reference model of the neighbor force macro."""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kernel_tables

FP24 = 15
FP20 = 11
BIAS = 127
S_IN = 0x3C23D7
MASK64 = (1 << 64) - 1

KIND_I = 0
KIND_J = 1
KIND_END = 2
KIND_CONFIG = 3

SLOTS = 32
LIST_ENTRIES = 64

TABLES = kernel_tables.TABLES


# exact values
#
# Every value of the datapath is a dyadic rational, held as a pair (n, e) meaning n x 2^e
# with Python integers, so sums and products are exact before their one rounding.

ZERO = (0, 0)


def add(x, y):
    if x[1] < y[1]:
        return (x[0] + (y[0] << (y[1] - x[1])), x[1])
    return ((x[0] << (x[1] - y[1])) + y[0], y[1])


def sub(x, y):
    return add(x, (-y[0], y[1]))


def mul(x, y):
    return (x[0] * y[0], x[1] + y[1])


def sign_of(x):
    return (x[0] > 0) - (x[0] < 0)


def less(x, y):
    return sign_of(sub(x, y)) < 0


def shift_round(magnitude, shift):
    """round-half-even(magnitude / 2^shift) for magnitude >= 0."""
    if shift <= 0:
        return magnitude << -shift
    quotient = magnitude >> shift
    remainder = magnitude - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# float24 and float20

def round_float(x, fraction_bits):
    """R24 or R20 of an exact value: the encoded float."""
    n, e = x
    if n == 0:
        return 0
    sign = 1 if n < 0 else 0
    magnitude = -n if sign else n
    length = magnitude.bit_length()
    exponent = length - 1 + e
    significand = shift_round(magnitude, length - 1 - fraction_bits)
    if significand == 1 << (fraction_bits + 1):
        significand >>= 1
        exponent += 1
    if exponent + BIAS < 1:
        return 0
    sign_field = sign << (fraction_bits + 8)
    if exponent + BIAS > 255:
        return sign_field | (255 << fraction_bits) | ((1 << fraction_bits) - 1)
    return sign_field | ((exponent + BIAS) << fraction_bits) | (significand - (1 << fraction_bits))


def decode_float(code, fraction_bits):
    exponent = (code >> fraction_bits) & 0xFF
    if exponent == 0:
        return ZERO
    significand = (1 << fraction_bits) | (code & ((1 << fraction_bits) - 1))
    if (code >> (fraction_bits + 8)) & 1:
        significand = -significand
    return (significand, exponent - BIAS - fraction_bits)


def r24(x):
    return round_float(x, FP24)


def r20(x):
    return round_float(x, FP20)


def fp24(code):
    return decode_float(code, FP24)


def fp20(code):
    return decode_float(code, FP20)


def exact_from_real(value):
    """A Python float or int as an exact value."""
    numerator, denominator = float(value).as_integer_ratio()
    return (numerator, -(denominator.bit_length() - 1))


def encode_fp24(value):
    return r24(exact_from_real(value))


def encode_fp20(value):
    return r20(exact_from_real(value))


def to_real(x):
    return math.ldexp(float(x[0]), x[1])


def fp24_real(code):
    return to_real(fp24(code))


def fp20_real(code):
    return to_real(fp20(code))


# fix64

def signed64(word):
    word &= MASK64
    return word - (1 << 64) if word >> 63 else word


def fix64_real(word):
    return signed64(word) / 2.0 ** 32


def fix64_from_exact(x):
    """round-half-even(v x 2^32), saturated, as a 64-bit word."""
    n, e = x
    magnitude = shift_round(abs(n), -(e + 32))
    value = -magnitude if n < 0 else magnitude
    value = max(-(1 << 63), min((1 << 63) - 1, value))
    return value & MASK64


def fix64_from_real(value):
    return fix64_from_exact(exact_from_real(value))


def fp24_from_fix64(word):
    return r24((signed64(word), -32))


# kernel

def table_read(table, segment, offset):
    c0, c1, c2 = TABLES[table][segment]
    return (c0 * 2 ** 20 + c1 * offset * 2 ** 10 + c2 * offset * offset) >> 20


def kernel_trace(s):
    """g0 (fp24) and g1 (fp20) of s (fp24), with the table reads on the way."""
    exponent_field = (s >> FP24) & 0xFF
    fraction = s & 0x7FFF
    exponent = exponent_field - BIAS
    trace = {"s": s, "zero": True, "g0": 0, "g1": 0}

    # s = 0 or s >= 1 gives zero; the sign bit is not looked at
    if exponent_field == 0 or exponent >= 0:
        return trace
    odd = exponent % 2
    half = (exponent - odd) // 2
    p_segment = (odd << 5) | (fraction >> 10)
    p_offset = fraction & 0x3FF
    sfix = ((1 << 15) | fraction) >> (-1 - exponent)
    w_segment = sfix >> 10
    w_offset = sfix & 0x3FF

    y_p0 = table_read("P0", p_segment, p_offset)
    y_p1 = table_read("P1", p_segment, p_offset)
    y_w = table_read("W", w_segment, w_offset)
    y_h = table_read("H", w_segment, w_offset)
    g0 = r24((y_w * y_p0, -40 - 3 * half))
    g1 = r20((y_h * y_p1, -40 - 5 * half))

    trace.update({
        "zero": False, "exponent": exponent, "odd": odd, "k": half,
        "p_segment": p_segment, "p_offset": p_offset, "sfix": sfix,
        "w_segment": w_segment, "w_offset": w_offset,
        "y_p0": y_p0, "y_p1": y_p1, "y_w": y_w, "y_h": y_h, "g0": g0, "g1": g1,
    })
    return trace


def kernel(s):
    trace = kernel_trace(s)
    return trace["g0"], trace["g1"]


# pair computation

class Particle:
    """A record's payload: fix64 position words, fp24 velocity codes, fp24 mass, index."""

    def __init__(self, position, velocity, mass=0, index=0):
        self.position = [word & MASK64 for word in position]
        self.velocity = list(velocity)
        self.mass = mass
        self.index = index & 0xFFFFF

    def __repr__(self):
        return "Particle(index=%d)" % self.index


def pair_trace(j, i, scale, threshold):
    """Every intermediate value of one pair, as raw integers (fix64 words and float codes).

    j and i are Particle; scale and threshold are fp24 codes. The lists hold components 0 to 2."""
    dx = [(j.position[c] - i.position[c]) & MASK64 for c in range(3)]
    dv = [r24(sub(fp24(j.velocity[c]), fp24(i.velocity[c]))) for c in range(3)]
    dxf = [fp24_from_fix64(dx[c]) for c in range(3)]

    p = [r24(mul(fp24(dxf[c]), fp24(dxf[c]))) for c in range(3)]
    t = [r24(mul(fp24(dxf[c]), fp24(dv[c]))) for c in range(3)]

    r2 = r24(add(fp24(r24(add(fp24(p[0]), fp24(p[1])))), fp24(p[2])))
    dd = r24(add(fp24(r24(add(fp24(t[0]), fp24(t[1])))), fp24(t[2])))
    s = r24(mul(fp24(r2), fp24(scale)))
    q = r20(mul(fp24(dd), fp24(scale)))

    value_s = fp24(s)
    neighbor = less(value_s, fp24(threshold))
    inner = less(value_s, fp24(S_IN))
    coincident = value_s[0] == 0

    kernel_values = kernel_trace(s)
    g0 = kernel_values["g0"]
    g1 = kernel_values["g1"]

    mass = fp24(j.mass)
    a = r24(mul(mass, fp24(g0)))
    mg1 = r20(mul(mass, fp20(g1)))
    b = r20(mul(fp20(mg1), fp20(q)))

    f = [r24(mul(fp24(a), fp24(dxf[c]))) for c in range(3)]
    e = [r20(mul(fp24(a), fp24(dv[c]))) for c in range(3)]
    h = [r20(mul(fp20(b), fp24(dxf[c]))) for c in range(3)]
    k = [r20(add(fp20(e[c]), fp20(h[c]))) for c in range(3)]

    return {
        "dx": dx, "dxf": dxf, "dv": dv, "p": p, "t": t, "r2": r2, "dd": dd, "s": s, "q": q,
        "neighbor": neighbor, "inner": inner, "coincident": coincident,
        "g0": g0, "g1": g1, "a": a, "mg1": mg1, "b": b, "f": f, "e": e, "h": h, "k": k,
        "force": [fix64_from_exact(fp24(f[c])) for c in range(3)],
        "jerk": [fix64_from_exact(fp20(k[c])) for c in range(3)],
        "kernel": kernel_values,
    }


# records and beats

def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def record_beats(kind, particle=None, scale=0, threshold=0):
    """The three tdata words of a record."""
    beats = [0, 0, 0]
    if kind == KIND_CONFIG:
        beats[0] = (scale & 0xFFFFFF) | ((threshold & 0xFFFFFF) << 24)
    elif particle is not None:
        for c in range(3):
            beats[c] = particle.position[c] | ((particle.velocity[c] & 0xFFFFFF) << 64)
        beats[0] |= (particle.mass & 0xFFFFFF) << 88
        beats[1] |= particle.index << 88
    beats[0] |= (kind & 0xF) << 112
    return beats


def stream_of(records):
    """(tdata, tlast) beats of a list of (kind, particle, scale, threshold) records."""
    beats = []
    for record in records:
        words = record_beats(*record)
        beats.extend((word, position == 2) for position, word in enumerate(words))
    return beats


def parse_record(words):
    kind = field(words[0], 112, 4)
    particle = Particle(
        [field(words[c], 0, 64) for c in range(3)],
        [field(words[c], 64, 24) for c in range(3)],
        field(words[0], 88, 24),
        field(words[1], 88, 20))
    return kind, particle


# top level

class Slot:
    def __init__(self, particle):
        self.particle = particle
        self.force = [0, 0, 0]
        self.jerk = [0, 0, 0]
        self.entries = []
        self.overflow = False


class Macro:
    """The macro seen at its streams, from a compute reset on.

    feed() takes one input beat and returns the result beats it releases, as (tdata, tlast)."""

    def __init__(self, list_enable=True):
        self.list_enable = list_enable
        self.scale = None
        self.threshold = None
        self.pending = []
        self.last_flags = []
        self.slots = []
        self.j_seen = False
        self.in_sweep = False
        self.protocol_error = False
        self.nocfg_error = False
        self.overflow = False
        self.sweeps = 0
        self.j_records = 0
        self.discarded = []

    def feed(self, tdata, tlast=False):
        self.pending.append(tdata)
        self.last_flags.append(bool(tlast))
        if len(self.pending) < 3:
            return []

        # every third beat ends a record, whatever tlast says
        if self.last_flags != [False, False, True]:
            self.protocol_error = True
        words = self.pending
        self.pending = []
        self.last_flags = []
        return self.record(words)

    def run(self, beats):
        output = []
        for tdata, tlast in beats:
            output.extend(self.feed(tdata, tlast))
        return output

    def discard(self, kind, reason):
        self.discarded.append((kind, reason))
        if reason == "nocfg":
            self.nocfg_error = True
        else:
            self.protocol_error = True
        return []

    def start_sweep(self):
        if not self.in_sweep:
            self.in_sweep = True
            self.j_records = 0

    def record(self, words):
        kind, particle = parse_record(words)
        if kind > KIND_CONFIG:
            return self.discard(kind, "kind")
        if kind == KIND_CONFIG:
            self.scale = field(words[0], 0, 24)
            self.threshold = field(words[0], 24, 24)
            return []
        if self.scale is None:
            return self.discard(kind, "nocfg")

        if kind == KIND_I:
            if self.j_seen:
                return self.discard(kind, "i after j")
            if len(self.slots) >= SLOTS:
                return self.discard(kind, "i beyond 32")
            self.start_sweep()
            self.slots.append(Slot(particle))
            return []

        if kind == KIND_J:
            self.start_sweep()
            self.j_seen = True
            self.j_records = min(self.j_records + 1, (1 << 32) - 1)
            for slot in self.slots:
                self.pair(particle, slot)
            return []

        # an end record right after an end record is an empty sweep, which restarts the count
        self.start_sweep()
        return self.end_sweep()

    def pair(self, j, slot):
        if j.index == slot.particle.index:
            return
        values = pair_trace(j, slot.particle, self.scale, self.threshold)
        for c in range(3):
            slot.force[c] = (slot.force[c] + values["force"][c]) & MASK64
            slot.jerk[c] = (slot.jerk[c] + values["jerk"][c]) & MASK64
        if values["neighbor"]:
            if len(slot.entries) < LIST_ENTRIES:
                entry = j.index | (int(values["inner"]) << 20) | (int(values["coincident"]) << 21)
                slot.entries.append(entry)
            else:
                slot.overflow = True

    def end_sweep(self):
        output = []
        for slot in self.slots:
            output.extend(result_beats(slot, self.list_enable))
        self.overflow = any(slot.overflow for slot in self.slots)
        self.sweeps = min(self.sweeps + 1, (1 << 32) - 1)
        self.slots = []
        self.j_seen = False
        self.in_sweep = False
        return output

    def status(self):
        return ((self.scale is not None) << 1) | (self.in_sweep << 2) | \
            (self.protocol_error << 8) | (self.nocfg_error << 9) | (self.overflow << 10)


def result_beats(slot, list_enable=True):
    """A result record as (tdata, tlast) beats."""
    header = slot.particle.index | (len(slot.entries) << 32) | (int(slot.overflow) << 48)
    words = [
        slot.force[0] | (slot.force[1] << 64),
        slot.force[2] | (slot.jerk[0] << 64),
        slot.jerk[1] | (slot.jerk[2] << 64),
        header,
    ]
    if list_enable:
        entries = slot.entries + [0] * (-len(slot.entries) % 4)
        for start in range(0, len(entries), 4):
            word = 0
            for position in range(4):
                word |= entries[start + position] << (32 * position)
            words.append(word)
    return [(word, position == len(words) - 1) for position, word in enumerate(words)]


# hex files of the testbench

SENTINEL = "F" + "0" * 32


def hex_lines(beats):
    return ["%X%032X" % (int(bool(tlast)), tdata) for tdata, tlast in beats] + [SENTINEL]


def read_hex(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line == SENTINEL:
                return beats
            if len(line) != 33:
                raise ValueError("%s: bad line %r" % (path, line))
            beats.append((int(line[1:], 16), int(line[0], 16) == 1))
    raise ValueError("%s: no sentinel" % path)
