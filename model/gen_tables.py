"""Fits the kernel tables P0, P1, W, H and writes rtl/nfp_kernel_pkg.sv, rtl/nfp_kernel_rom.sv and model/kernel_tables.py."""

import math
import os
import sys

import numpy as np

SEGMENTS = 64
OFFSETS = 1024
TABLES = ("P0", "P1", "W", "H")
COEFFICIENTS = ("C0", "C1", "C2")
UNIT = 2.0 ** 20

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE_PATH = os.path.join(ROOT, "rtl", "nfp_kernel_pkg.sv")
DATA_PATH = os.path.join(ROOT, "model", "kernel_tables.py")
ROM_PATH = os.path.join(ROOT, "rtl", "nfp_kernel_rom.sv")


# changeover in double precision

def changeover(s):
    """W(s) and 2 s W'(s) - 3 W(s) for an array of s."""
    root = np.sqrt(s)
    x = np.clip((root - 0.1) / 0.9, 0.0, 1.0)
    w = 1.0 - x ** 4 * (35.0 - 84.0 * x + 70.0 * x ** 2 - 20.0 * x ** 3)

    # 2 s dW/ds = 2 s (dW/dx) / (1.8 sqrt(s))
    slope = -140.0 * x ** 3 * (1.0 - x) ** 3
    h = slope * root / 0.9 - 3.0 * w
    return w, h


def mantissa(segment, u):
    odd = segment >> 5
    step = segment & 31
    return float(1 << odd) * (1.0 + (step * OFFSETS + u) / 2.0 ** 15)


def target(table, segment, u):
    """Exact function value times 2^20 at offset u of a segment.

    W and H take s at the middle of the interval that sfix truncates to, because the
    table sees only the upper 16 bits of s."""
    u = np.asarray(u, dtype=np.float64)
    if table == "P0":
        m = mantissa(segment, u)
        return UNIT / (m * np.sqrt(m))
    if table == "P1":
        m = mantissa(segment, u)
        return UNIT / (m * m * np.sqrt(m))
    s = (segment * OFFSETS + u + 0.5) / 2.0 ** 16
    w, h = changeover(s)
    return UNIT * (w if table == "W" else h)


# table read as the hardware does it

def evaluate(c0, c1, c2, u):
    u = np.asarray(u, dtype=np.int64)
    return (np.int64(c0) * 2 ** 20 + np.int64(c1) * u * 2 ** 10 + np.int64(c2) * u * u) >> 20


# fit of one segment

def best_offset(c1, c2, u, values):
    """Integer c0 with the smallest worst-case error, and that error in table units."""
    residual = evaluate(0, c1, c2, u) - values
    low = float(residual.min())
    high = float(residual.max())
    centre = math.floor(-(low + high) / 2.0 + 0.5)
    best = None
    for c0 in (centre - 1, centre, centre + 1):
        error = max(abs(c0 + low), abs(c0 + high))
        if best is None or error < best[1]:
            best = (c0, error)
    return best


def solve(matrix, vector):
    """Gaussian elimination with partial pivoting, in plain floats so that the fit repeats exactly."""
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(column + 1, size):
            factor = rows[row][column] / rows[column][column]
            for k in range(column, size + 1):
                rows[row][k] -= factor * rows[column][k]
    result = [0.0] * size
    for row in range(size - 1, -1, -1):
        total = rows[row][size]
        for k in range(row + 1, size):
            total -= rows[row][k] * result[k]
        result[row] = total / rows[row][row]
    return result


def remez(values):
    """Minimax quadratic a + b t + c t^2 over t = u / 1024 by exchange on the offset grid."""
    count = len(values)
    grid = np.arange(count) / float(count)
    reference = [0, count // 3, (2 * count) // 3, count - 1]
    coefficients = (0.0, 0.0, 0.0)
    for _ in range(30):
        matrix = [[1.0, grid[k], grid[k] * grid[k], (-1.0) ** i] for i, k in enumerate(reference)]
        a, b, c, _level = solve(matrix, [float(values[k]) for k in reference])
        coefficients = (a, b, c)
        error = a + b * grid + c * grid * grid - values

        # new reference: the extreme of each run of one sign, keeping four alternating points
        extremes = []
        start = 0
        while start < count:
            sign = error[start] >= 0
            end = start
            while end < count and (error[end] >= 0) == sign:
                end += 1
            run = np.abs(error[start:end])
            extremes.append(start + int(np.argmax(run)))
            start = end
        while len(extremes) > 4:
            magnitudes = [abs(error[k]) for k in extremes]
            if magnitudes[0] <= magnitudes[-1]:
                extremes.pop(0)
            else:
                extremes.pop()
        if len(extremes) < 4 or extremes == reference:
            break
        reference = extremes
    return coefficients


def fit_segment(table, segment):
    u = np.arange(OFFSETS)
    values = target(table, segment, u)

    # continuous minimax, then integer coefficients
    a, b, c = remez(values)
    c1 = int(round(b))
    c2 = int(round(c))

    # exhaustive search around it, then hill climb on the worst-case error
    c0, error = best_offset(c1, c2, u, values)
    best = (c0, c1, c2, error)
    radius = 6
    while True:
        centre1 = best[1]
        centre2 = best[2]
        for d1 in range(-radius, radius + 1):
            for d2 in range(-radius, radius + 1):
                trial_c0, trial_error = best_offset(centre1 + d1, centre2 + d2, u, values)
                if trial_error < best[3] - 1e-12:
                    best = (trial_c0, centre1 + d1, centre2 + d2, trial_error)
        if best[1] == centre1 and best[2] == centre2:
            break
        radius = 2
    c0, c1, c2, error = best
    return (c0, c1, c2), error


def fit_all():
    tables = {}
    errors = {}
    for table in TABLES:
        rows = []
        worst = 0.0
        for segment in range(SEGMENTS):
            coefficients, error = fit_segment(table, segment)
            rows.append(coefficients)
            worst = max(worst, error)
        tables[table] = rows
        errors[table] = worst
    return tables, errors


# output

def signed_bits(values):
    bits = 1
    for value in values:
        if value >= 0:
            bits = max(bits, value.bit_length() + 1)
        else:
            bits = max(bits, (-value - 1).bit_length() + 1)
    return bits


def widths(tables):
    result = {}
    for table in TABLES:
        for index, name in enumerate(COEFFICIENTS):
            result[table + "_" + name] = signed_bits([row[index] for row in tables[table]])
    for index, name in enumerate(COEFFICIENTS):
        result["KERNEL_" + name] = max(result[table + "_" + name] for table in TABLES)
    return result


def literal(value, width_name):
    if value < 0:
        return "-%s'sd%d" % (width_name, -value)
    return "%s'sd%d" % (width_name, value)


def package_text(tables):
    bits = widths(tables)
    lines = [
        "// Generated by model/gen_tables.py from the kernel fit. Do not edit: run python3 model/gen_tables.py.",
        "package nfp_kernel_pkg;",
        "",
        "  // coefficient widths, signed",
    ]
    for table in TABLES:
        for name in COEFFICIENTS:
            lines.append("  localparam int %s_%s_BITS = %d;" % (table, name, bits[table + "_" + name]))
    for name in COEFFICIENTS:
        lines.append("  localparam int KERNEL_%s_BITS = %d;" % (name, bits["KERNEL_" + name]))
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def rom_text(tables):
    pairs = (("p", "P1", "P0"), ("w", "H", "W"))
    lines = [
        "// Generated by model/gen_tables.py from the kernel fit. Do not edit: run python3 model/gen_tables.py.",
        "module nfp_kernel_rom (",
        "  input  logic                                              g1,",
        "  input  logic [5:0]                                        p_segment,",
        "  input  logic [5:0]                                        w_segment,",
    ]
    outputs = ["%s_%s" % (prefix, name.lower()) for prefix, _, _ in pairs for name in COEFFICIENTS]
    for number, output in enumerate(outputs):
        name = output.split("_")[1].upper()
        tail = "," if number + 1 < len(outputs) else ""
        lines.append("  output logic signed [nfp_kernel_pkg::KERNEL_%s_BITS-1:0] %s%s" % (name, output, tail))
    lines.append(");")
    lines.append("")
    lines.append("  // segment i of the g1 table (P1, H) when g1 is 1, else of the g0 table (P0, W)")
    bits = widths(tables)
    for prefix, g1_table, g0_table in pairs:
        lines.append("  always_comb begin")
        lines.append("    case ({g1, %s_segment})" % prefix)
        for g1, table in ((0, g0_table), (1, g1_table)):
            for segment in range(SEGMENTS):
                lines.append("      7'd%d: begin" % (g1 * SEGMENTS + segment))
                for index, name in enumerate(COEFFICIENTS):
                    width = bits["KERNEL_" + name]
                    lines.append("        %s_%s = %s;" % (prefix, name.lower(), literal(tables[table][segment][index], str(width))))
                lines.append("      end")
        lines.append("      default: begin")
        for name in COEFFICIENTS:
            lines.append("        %s_%s = '0;" % (prefix, name.lower()))
        lines.append("      end")
        lines.append("    endcase")
        lines.append("  end")
        lines.append("")
    lines[-1:] = ["", "endmodule"]
    return "\n".join(lines) + "\n"


def data_text(tables, errors):
    lines = [
        "# Generated by model/gen_tables.py: kernel table coefficients (c0, c1, c2) by segment. Do not edit.",
        "",
        "TABLES = {",
    ]
    for table in TABLES:
        lines.append("    %r: (" % table)
        for row in tables[table]:
            lines.append("        (%d, %d, %d)," % row)
        lines.append("    ),")
    lines.append("}")
    lines.append("")
    lines.append("# worst fit error of each table in units of 2^-20")
    lines.append("FIT_ERROR = {")
    for table in TABLES:
        lines.append("    %r: %.6f," % (table, errors[table]))
    lines.append("}")
    return "\n".join(lines) + "\n"


def main():
    tables, errors = fit_all()
    with open(PACKAGE_PATH, "w") as handle:
        handle.write(package_text(tables))
    with open(DATA_PATH, "w") as handle:
        handle.write(data_text(tables, errors))
    with open(ROM_PATH, "w") as handle:
        handle.write(rom_text(tables))
    bits = widths(tables)
    for table in TABLES:
        print("%-2s worst fit error %.3f units of 2^-20, widths c0 %d c1 %d c2 %d"
              % (table, errors[table], bits[table + "_C0"], bits[table + "_C1"], bits[table + "_C2"]))
    print("kernel widths c0 %d c1 %d c2 %d" % (bits["KERNEL_C0"], bits["KERNEL_C1"], bits["KERNEL_C2"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
