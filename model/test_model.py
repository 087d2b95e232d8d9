"""Checks of the reference model and its kernel tables; exits non-zero on any failure."""

import argparse
import math
import os
import random
import re
import sys
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_tables
import kernel_tables
import nfp_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# worst table error against the fitted function, units of 2^-20
TABLE_BOUND = {"P0": 3.0, "P1": 7.0, "W": 17.0, "H": 62.0}

# kernel against double precision, over every fp24 s in [2^-20, 1)
G0_RELATIVE_BOUND = 1.2e-3
G1_RELATIVE_BOUND = 1.0e-3
W_ABSOLUTE_BOUND = 2.5e-5
H_ABSOLUTE_BOUND = 7.0e-5

# pairs against double precision
FORCE_RELATIVE_BOUND = 1e-3
JERK_RELATIVE_BOUND = 1e-2

failures = []
checks = [0]


def check(condition, message):
    checks[0] += 1
    if not condition:
        failures.append(message)
        print("FAIL " + message)


# (a) rounding

def literal_round(value, fraction_bits):
    """R24 or R20 written the way the arithmetic chapter states it, on a Fraction."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    if Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude * Fraction(2) ** (fraction_bits - exponent)
    significand = round(scaled)
    if significand == 2 ** (fraction_bits + 1):
        significand //= 2
        exponent += 1
    if exponent + 127 < 1:
        return 0
    if exponent + 127 > 255:
        return (sign << (fraction_bits + 8)) | (255 << fraction_bits) | (2 ** fraction_bits - 1)
    return (sign << (fraction_bits + 8)) | ((exponent + 127) << fraction_bits) | (significand - 2 ** fraction_bits)


def exact(numerator, exponent):
    return (numerator, exponent)


def test_rounding():
    r24 = model.r24
    r20 = model.r20
    one = 0x3F8000

    # plain values
    check(r24(exact(1, 0)) == one, "R24(1)")
    check(r24(exact(0, 0)) == 0, "R24(0) is +0")
    check(r24(exact(-3, -200)) == 0, "negative value below range flushes to +0")
    check(model.encode_fp24(0.01) == model.S_IN, "S_IN is the fp24 value nearest 0.01")

    # ties to even
    check(r24(exact((1 << 16) + 1, -16)) == one, "R24 tie 1 + 2^-16 rounds down to even")
    check(r24(exact((1 << 16) + 3, -16)) == one + 2, "R24 tie 1 + 3 x 2^-16 rounds up to even")
    check(r24(exact(-((1 << 16) + 3), -16)) == 0x800000 | (one + 2), "R24 negative tie")
    check(r20(exact((1 << 12) + 1, -12)) == 0x3F800, "R20 tie rounds down to even")
    check(r20(exact((1 << 12) + 3, -12)) == 0x3F802, "R20 tie rounds up to even")
    check(r24(exact((1 << 17) + 3, -17)) == one + 1, "R24 just above half rounds up")

    # carry into the exponent
    check(r24(exact((1 << 17) - 1, -16)) == 0x400000, "R24 2 - 2^-16 carries to 2.0")
    check(r20(exact((1 << 13) - 1, -12)) == 0x40000, "R20 2 - 2^-12 carries to 2.0")
    check(r24(exact((1 << 16) - 1, -15)) == 0x3FFFFF, "R24 2 - 2^-15 stays below 2")

    # flush after rounding
    check(r24(exact(1, -126)) == 0x008000, "R24 2^-126 is the smallest normal")
    check(r24(exact(1, -127)) == 0, "R24 2^-127 flushes")
    check(r24(exact((1 << 17) - 1, -127 - 16)) == 0x008000, "R24 rounds up into the normal range before the flush")
    check(r24(exact((1 << 15) - 1, -127 - 15)) == 0, "R24 just below 2^-127 flushes")
    check(r20(exact(-1, -127)) == 0, "R20 negative flush gives +0")

    # saturation
    check(r24(exact(1, 128)) == 0x7F8000, "R24 2^128 is normal with e = 255")
    check(r24(exact(1, 129)) == 0x7FFFFF, "R24 2^129 saturates")
    check(r24(exact(-1, 129)) == 0xFFFFFF, "R24 -2^129 saturates with sign")
    check(r24(exact((1 << 16) - 1, 128 - 15)) == 0x7FFFFF, "R24 largest value is exact")
    check(r24(exact((1 << 17) - 1, 128 - 16)) == 0x7FFFFF, "R24 rounding up past the largest value saturates")
    check(r24(exact((1 << 17) - 3, 128 - 16)) == 0x7FFFFE, "R24 tie below the largest value rounds to even")
    check(r20(exact(1, 140)) == 0x7FFFF, "R20 saturates")

    # decoding
    check(model.fp24(0x000123) == model.ZERO, "fp24 e = 0 is zero")
    check(model.fp24(0x800000) == model.ZERO, "fp24 negative zero decodes to zero")
    check(model.fp24(0x7FFFFF) == ((1 << 16) - 1, 128 - 15), "fp24 e = 255 is a normal number")

    # fix64 conversions
    check(model.fix64_from_exact(exact(1, -33)) == 0, "fix64 half LSB ties to 0")
    check(model.fix64_from_exact(exact(3, -33)) == 2, "fix64 1.5 LSB ties to 2")
    check(model.fix64_from_exact(exact(-3, -33)) == model.MASK64 - 1, "fix64 -1.5 LSB ties to -2")
    check(model.fix64_from_exact(exact(1, 40)) == (1 << 63) - 1, "fix64 saturates high")
    check(model.fix64_from_exact(exact(-1, 40)) == 1 << 63, "fix64 saturates low")
    check(model.fp24_from_fix64(1) == (127 - 32) << 15, "fix64 LSB to fp24")
    check(model.fp24_from_fix64((1 << 63) - 1) == (127 + 31) << 15, "fix64 maximum rounds to 2^31")
    check(model.fp24_from_fix64(1 << 63) == 0x800000 | ((127 + 31) << 15), "fix64 minimum is -2^31")

    # random values against the literal definition
    generator = random.Random(11)
    mismatches = 0
    for _ in range(20000):
        numerator = generator.randrange(-(1 << 40), 1 << 40)
        exponent = generator.randrange(-180, 120)
        value = Fraction(numerator) * Fraction(2) ** exponent
        if model.r24((numerator, exponent)) != literal_round(value, 15):
            mismatches += 1
        if model.r20((numerator, exponent)) != literal_round(value, 11):
            mismatches += 1
    check(mismatches == 0, "R24 and R20 against the literal definition: %d mismatches" % mismatches)


# (b) force and jerk of single pairs against double precision

def changeover(s):
    root = math.sqrt(s)
    x = min(1.0, max(0.0, (root - 0.1) / 0.9))
    w = 1.0 - x ** 4 * (35.0 - 84.0 * x + 70.0 * x * x - 20.0 * x ** 3)
    derivative = -140.0 * x ** 3 * (1.0 - x) ** 3 / (1.8 * root)
    return w, derivative


def double_force(mass, dx, r_out):
    r2 = sum(c * c for c in dx)
    w, _ = changeover(r2 / r_out ** 2)
    return [mass * w * c / r2 ** 1.5 for c in dx]


def double_jerk(mass, dx, dv, r_out):
    scale = 1.0 / r_out ** 2
    s = sum(c * c for c in dx) * scale
    w, derivative = changeover(s)
    g0 = w * s ** -1.5
    g1 = (2.0 * s * derivative - 3.0 * w) * s ** -2.5
    q = sum(a * b for a, b in zip(dx, dv)) * scale
    prescaled = mass / r_out ** 3
    return [prescaled * (g0 * dv[c] + g1 * q * dx[c]) for c in range(3)]


def finite_difference_jerk(mass, dx, dv, r_out):
    r = math.sqrt(sum(c * c for c in dx))
    speed = math.sqrt(sum(c * c for c in dv))
    step = 1e-4 * r / speed
    ahead = double_force(mass, [dx[c] + dv[c] * step for c in range(3)], r_out)
    behind = double_force(mass, [dx[c] - dv[c] * step for c in range(3)], r_out)
    return [(ahead[c] - behind[c]) / (2.0 * step) for c in range(3)]


def relative(model_vector, reference):
    difference = math.sqrt(sum((a - b) ** 2 for a, b in zip(model_vector, reference)))
    return difference / math.sqrt(sum(b * b for b in reference))


def test_pairs():
    generator = random.Random(5)
    worst_force = 0.0
    worst_jerk = 0.0
    worst_difference = 0.0
    print("pair checks: r_out, r/r_out, W, force error, jerk error, jerk against finite difference")
    for r_out in (2.0 ** -3, 1.5):
        scale = model.encode_fp24(1.0 / r_out ** 2)
        threshold = model.encode_fp24(1.0)
        for ratio in (0.05, 0.12, 0.2, 0.35, 0.5, 0.65, 0.8):
            direction = [generator.gauss(0, 1) for _ in range(3)]
            length = math.sqrt(sum(c * c for c in direction))
            separation = [ratio * r_out * c / length for c in direction]
            base = [generator.uniform(-3, 3) for _ in range(3)]
            velocity_i = [generator.uniform(-0.5, 0.5) for _ in range(3)]
            velocity_j = [generator.uniform(-0.5, 0.5) for _ in range(3)]
            mass = generator.uniform(1e-4, 1e-2)

            i = model.Particle([model.fix64_from_real(c) for c in base],
                               [model.encode_fp24(c) for c in velocity_i], 0, 1)
            j = model.Particle([model.fix64_from_real(base[c] + separation[c]) for c in range(3)],
                               [model.encode_fp24(c) for c in velocity_j],
                               model.encode_fp24(mass / r_out ** 3), 2)
            values = model.pair_trace(j, i, scale, threshold)

            # reference from the quantized inputs, exact formulas in double precision
            dx = [model.fix64_real(word) for word in values["dx"]]
            dv = [model.fp24_real(j.velocity[c]) - model.fp24_real(i.velocity[c]) for c in range(3)]
            force = [model.fp24_real(code) for code in values["f"]]
            jerk = [model.fp20_real(code) for code in values["k"]]
            force_error = relative(force, double_force(mass, dx, r_out))
            jerk_error = relative(jerk, double_jerk(mass, dx, dv, r_out))
            difference_error = relative(jerk, finite_difference_jerk(mass, dx, dv, r_out))
            w, _ = changeover(ratio * ratio)
            print("  %-6g %-5g W %.4f  force %.2e  jerk %.2e  finite difference %.2e"
                  % (r_out, ratio, w, force_error, jerk_error, difference_error))
            check(force_error < FORCE_RELATIVE_BOUND, "force error %.2e at r_out %g ratio %g" % (force_error, r_out, ratio))
            check(jerk_error < JERK_RELATIVE_BOUND, "jerk error %.2e at r_out %g ratio %g" % (jerk_error, r_out, ratio))
            check(difference_error < JERK_RELATIVE_BOUND,
                  "jerk against finite difference %.2e at r_out %g ratio %g" % (difference_error, r_out, ratio))

            # accumulator increment is the rounded float
            for c in range(3):
                check(abs(model.fix64_real(values["force"][c]) - force[c]) <= 2.0 ** -33,
                      "force fix64 conversion, component %d" % c)
            worst_force = max(worst_force, force_error)
            worst_jerk = max(worst_jerk, jerk_error)
            worst_difference = max(worst_difference, difference_error)
    print("pair checks: worst force %.2e, jerk %.2e, jerk against finite difference %.2e"
          % (worst_force, worst_jerk, worst_difference))


# (c) kernel against double precision

def test_kernel():
    # every fp24 s from 2^-20 up to 1
    codes = []
    for exponent in range(-20, 0):
        base = (exponent + 127) << 15
        codes.extend(range(base, base + 32768))
    g0 = np.empty(len(codes))
    g1 = np.empty(len(codes))
    y_w = np.empty(len(codes))
    y_h = np.empty(len(codes))
    for position, code in enumerate(codes):
        trace = model.kernel_trace(code)
        g0[position] = model.fp24_real(trace["g0"])
        g1[position] = model.fp20_real(trace["g1"])
        y_w[position] = trace["y_w"]
        y_h[position] = trace["y_h"]

    s = np.array([model.fp24_real(code) for code in codes])
    w_reference, h_reference = gen_tables.changeover(s)
    g0_reference = w_reference * s ** -1.5
    g1_reference = h_reference * s ** -2.5

    w_error = np.abs(y_w / 2.0 ** 20 - w_reference).max()
    h_error = np.abs(y_h / 2.0 ** 20 - h_reference).max()
    print("kernel over %d fp24 values of s in [2^-20, 1):" % len(codes))
    print("  W absolute error %.2e, H absolute error %.2e" % (w_error, h_error))
    for floor in (1e-3, 1e-2, 1e-1):
        mask = w_reference > floor
        g0_relative = np.abs(g0[mask] / g0_reference[mask] - 1.0).max()
        g1_relative = np.abs(g1[mask] / g1_reference[mask] - 1.0).max()
        print("  W > %-5g g0 relative error %.2e, g1 relative error %.2e" % (floor, g0_relative, g1_relative))
        if floor == 1e-3:
            check(g0_relative < G0_RELATIVE_BOUND, "g0 relative error %.2e" % g0_relative)
            check(g1_relative < G1_RELATIVE_BOUND, "g1 relative error %.2e" % g1_relative)
    check(w_error < W_ABSOLUTE_BOUND, "W absolute error %.2e" % w_error)
    check(h_error < H_ABSOLUTE_BOUND, "H absolute error %.2e" % h_error)

    # ends of the range
    check(model.kernel(0) == (0, 0), "kernel(0)")
    check(model.kernel(0x3F8000) == (0, 0), "kernel(1)")
    check(model.kernel(0x408000) == (0, 0), "kernel(4)")
    check(model.kernel(0x000001) == (0, 0), "kernel of a subnormal code")
    check(model.kernel(0x3F7FFF) != (0, 0), "kernel just below 1")
    check(model.kernel(0x008000)[0] == 0x7FFFFF, "g0 saturates at the smallest s")


def test_tables():
    # each table against its fitted function, every segment and offset
    offsets = np.arange(gen_tables.OFFSETS)
    for table in gen_tables.TABLES:
        worst = 0.0
        for segment in range(gen_tables.SEGMENTS):
            y = gen_tables.evaluate(*model.TABLES[table][segment], offsets)
            worst = max(worst, float(np.abs(y - gen_tables.target(table, segment, offsets)).max()))
        print("table %-2s worst error %.3f units of 2^-20" % (table, worst))
        check(worst <= TABLE_BOUND[table], "table %s error %.3f units above %.1f" % (table, worst, TABLE_BOUND[table]))

    # the fit repeats, and the package holds the same numbers in segment order
    fitted, _ = gen_tables.fit_all()
    for table in gen_tables.TABLES:
        same = [tuple(row) for row in fitted[table]] == [tuple(row) for row in model.TABLES[table]]
        check(same, "table %s differs from a fresh fit" % table)
    with open(os.path.join(ROOT, "rtl", "nfp_kernel_pkg.sv")) as handle:
        text = handle.read()
    check(text == gen_tables.package_text(fitted), "rtl/nfp_kernel_pkg.sv differs from the generator's output")
    with open(os.path.join(ROOT, "rtl", "nfp_kernel_rom.sv")) as handle:
        rom = handle.read()
    check(rom == gen_tables.rom_text(fitted), "rtl/nfp_kernel_rom.sv differs from the generator's output")

    # read the ROM's case items back: P0 and W at g1 = 0, P1 and H at g1 = 1
    entries = {}
    for prefix, block in re.findall(r"case \(\{g1, (\w)_segment\}\)(.*?)endcase", rom, re.S):
        for item, body in re.findall(r"7'd(\d+): begin(.*?)end", block, re.S):
            values = {}
            for name, sign, number in re.findall(r"\w_(c\d) = (-?)\d+'sd(\d+);", body):
                values[name] = -int(number) if sign else int(number)
            entries[(prefix, int(item))] = (values.get("c0"), values.get("c1"), values.get("c2"))
    for prefix, g0_table, g1_table in (("p", "P0", "P1"), ("w", "W", "H")):
        for g1, table in ((0, g0_table), (1, g1_table)):
            read = [entries.get((prefix, g1 * 64 + segment)) for segment in range(64)]
            check(read == [tuple(row) for row in model.TABLES[table]],
                  "ROM entries of table %s do not match the model's table" % table)


# top level

def particle(index, position, velocity=(0.1, 0.2, -0.1), mass=1e-3):
    return model.Particle([model.fix64_from_real(c) for c in position],
                          [model.encode_fp24(c) for c in velocity], model.encode_fp24(mass), index)


def test_top():
    scale = model.encode_fp24(4.0)
    threshold = model.encode_fp24(0.5)
    config = (model.KIND_CONFIG, None, scale, threshold)
    i0 = particle(10, (0, 0, 0))
    i1 = particle(11, (0.3, 0, 0))
    near = particle(20, (0.2, 0.1, 0))
    far = particle(21, (3, 3, 3))

    # no config after reset
    macro = model.Macro()
    output = macro.run(model.stream_of([(model.KIND_I, i0), (model.KIND_J, near), (model.KIND_END, None)]))
    check(output == [] and macro.nocfg_error and not macro.protocol_error, "records before a config are discarded")

    # one sweep, lists, self pair
    macro = model.Macro()
    records = [config, (model.KIND_I, i0), (model.KIND_I, i1), (model.KIND_J, near), (model.KIND_J, far),
               (model.KIND_J, i0), (model.KIND_END, None)]
    output = macro.run(model.stream_of(records))
    check(len(output) == 2 * 5, "two result records of five beats")
    check([tlast for _, tlast in output] == [False] * 4 + [True] + [False] * 4 + [True], "tlast on each record's last beat")
    header = output[3][0]
    check(header & 0xFFFFF == 10 and (header >> 32) & 0x7F == 1 and not (header >> 48) & 1, "header of slot 0")
    check(output[4][0] == 20, "list entry of slot 0 (not inner, not coincident)")
    check((output[8][0] >> 32) & 0x7F == 2 and output[9][0] == 20 | (10 << 32), "slot 1 lists near and i0 but not far")

    # list enable off
    macro = model.Macro(list_enable=False)
    output = macro.run(model.stream_of(records))
    check(len(output) == 8 and output[3][1] and output[7][1], "no list beats with LIST_EN = 0")

    # overflow after 64 entries, coincident flag
    macro = model.Macro()
    neighbors = [(model.KIND_J, particle(100 + n, (0.01 * (n % 7), 0.002 * n, 0))) for n in range(70)]
    output = macro.run(model.stream_of([config, (model.KIND_I, i0)] + neighbors + [(model.KIND_END, None)]))
    header = output[3][0]
    check((header >> 32) & 0x7F == 64 and (header >> 48) & 1 and macro.overflow, "64 entries kept, overflow set")
    check(len(output) == 4 + 16, "16 list beats")
    check(output[4][0] & 0xFFFFFFFF == 100 | (3 << 20), "first entry is coincident and inner")

    # protocol errors: kind 7, 33rd i record, i after j, early tlast
    macro = model.Macro()
    records = [config, (7, i0)] + [(model.KIND_I, particle(n, (n, 0, 0))) for n in range(33)]
    records += [(model.KIND_J, near), (model.KIND_I, i1), (model.KIND_END, None)]
    output = macro.run(model.stream_of(records))
    check(macro.protocol_error and not macro.nocfg_error, "protocol error set")
    check(len([b for b in output if b[1]]) == 32, "32 result records")
    check([reason for _, reason in macro.discarded] == ["kind", "i beyond 32", "i after j"], "discard reasons")
    macro = model.Macro()
    beats = model.stream_of([config])
    beats[1] = (beats[1][0], True)
    macro.run(beats)
    check(macro.protocol_error and macro.scale == scale, "misplaced tlast flags an error and still counts beats")

    # J_RECORDS restarts at the first i, j or end record after an end record
    macro = model.Macro()
    macro.run(model.stream_of([config, (model.KIND_I, i0), (model.KIND_J, near), (model.KIND_J, far),
                               (model.KIND_I, i1), (model.KIND_END, None)]))
    check(macro.j_records == 2, "J_RECORDS counts the sweep's j records")
    macro.run(model.stream_of([config, (7, i0)]))
    check(macro.j_records == 2, "config and discarded records leave J_RECORDS")
    macro.run(model.stream_of([(model.KIND_END, None)]))
    check(macro.j_records == 0 and macro.sweeps == 2, "an end record right after an end record restarts J_RECORDS at 0")
    macro.run(model.stream_of([(model.KIND_J, near), (model.KIND_END, None)]))
    check(macro.j_records == 1 and macro.sweeps == 3, "a sweep of one j record counts 1")

    # hex round trip
    lines = model.hex_lines(model.stream_of(records))
    check(all(len(line) == 33 for line in lines) and lines[-1] == model.SENTINEL, "hex line format")


def test_cases():
    # committed cases replay to their expected beats
    folder = os.path.join(ROOT, "tests", "cases")
    names = sorted(name[:-len(".in.hex")] for name in os.listdir(folder) if name.endswith(".in.hex"))
    check(len(names) == 13, "thirteen cases in tests/cases, found %d" % len(names))
    for name in names:
        beats = model.read_hex(os.path.join(folder, name + ".in.hex"))
        expected = model.read_hex(os.path.join(folder, name + ".out.hex"))
        output = model.Macro(list_enable=not name.endswith("_nolist")).run(beats)
        check(output == expected, "case %s does not replay to its expected beats" % name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--perturb", nargs=4, metavar=("TABLE", "SEGMENT", "COEFFICIENT", "DELTA"),
                        help="add DELTA to one coefficient (0 to 2) of the model's table before checking")
    arguments = parser.parse_args()
    if arguments.perturb:
        table, segment, coefficient, delta = arguments.perturb
        rows = [list(row) for row in model.TABLES[table]]
        rows[int(segment)][int(coefficient)] += int(delta)
        model.TABLES[table] = tuple(tuple(row) for row in rows)
        print("perturbed %s segment %s c%s by %s" % (table, segment, coefficient, delta))

    test_rounding()
    test_tables()
    test_kernel()
    test_pairs()
    test_top()
    test_cases()

    print("%d passed, %d failed" % (checks[0] - len(failures), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
