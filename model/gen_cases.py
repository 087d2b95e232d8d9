"""Writes the testbench cases tests/cases/NAME.in.hex and NAME.out.hex from the reference model."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nfp_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


# particles

def velocity(rng):
    return [rng.choice((-1.0, 1.0)) * 10.0 ** rng.uniform(-2.0, 0.0) for _ in range(3)]


def make(rng, index, position, r_out):
    """A particle at a real position, with a random velocity and prescaled mass."""
    mass = 10.0 ** rng.uniform(-4.0, -2.5)
    return model.Particle([model.fix64_from_real(c) for c in position],
                          [model.encode_fp24(c) for c in velocity(rng)],
                          model.encode_fp24(mass / r_out ** 3), index)


def near(rng, centre, low, high):
    direction = [rng.gauss(0.0, 1.0) for _ in range(3)]
    length = math.sqrt(sum(c * c for c in direction))
    distance = rng.uniform(low, high)
    return [centre[c] + distance * direction[c] / length for c in range(3)]


def in_ball(rng, centre, radius):
    distance = radius * rng.random() ** (1.0 / 3.0)
    return near(rng, centre, distance, distance)


def inside(rng, centre, half):
    return [centre[c] + rng.uniform(-half, half) for c in range(3)]


def indices(rng, count):
    return rng.sample(range(1 << 20), count)


def place(particle):
    return [model.fix64_real(word) for word in particle.position]


# case assembly

class Case:
    def __init__(self, name, r_out, threshold):
        self.name = name
        self.r_out = r_out
        self.scale = model.encode_fp24(1.0 / r_out ** 2)
        self.threshold = model.encode_fp24(threshold)
        self.records = []
        self.config()

    def config(self, scale=None, threshold=None):
        if scale is not None:
            self.scale = scale
        if threshold is not None:
            self.threshold = threshold
        self.records.append((model.KIND_CONFIG, None, self.scale, self.threshold))

    def i(self, particles):
        self.records.extend((model.KIND_I, particle) for particle in particles)

    def j(self, particles):
        self.records.extend((model.KIND_J, particle) for particle in particles)

    def end(self):
        self.records.append((model.KIND_END, None))

    def write(self, list_enable=True, name=None):
        name = name or self.name
        beats = model.stream_of(self.records)
        macro = model.Macro(list_enable=list_enable)
        output = macro.run(beats)
        for suffix, lines in ((".in.hex", model.hex_lines(beats)), (".out.hex", model.hex_lines(output))):
            with open(os.path.join(CASES, name + suffix), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return name, len(beats), len(output), macro


def neighbor_counts(i_particles, j_particles, scale, threshold):
    counts = []
    for slot in i_particles:
        count = 0
        for j in j_particles:
            if j.index != slot.index and model.pair_trace(j, slot, scale, threshold)["neighbor"]:
                count += 1
        counts.append(count)
    return counts


def is_neighbor(j, i, case):
    return j.index != i.index and model.pair_trace(j, i, case.scale, case.threshold)["neighbor"]


# cases

def basic():
    rng = random.Random(101)
    case = Case("basic", r_out=0.5, threshold=1.0)
    ids = indices(rng, 100)
    centre = [1.5, -0.7, 2.2]
    i_particles = [make(rng, ids[n], inside(rng, centre, 0.8), case.r_out) for n in range(32)]

    # other j particles: a spread of distances, a few inside r_in, one very close
    others = [make(rng, ids[32 + n], inside(rng, centre, 1.0), case.r_out) for n in range(60)]
    for n in range(5):
        others.append(make(rng, ids[92 + n], near(rng, place(i_particles[n]), 0.005, 0.045), case.r_out))
    others.append(make(rng, ids[97], near(rng, place(i_particles[5]), 4e-4, 6e-4), case.r_out))
    others.append(make(rng, ids[98], near(rng, place(i_particles[6]), 0.3, 0.45), case.r_out))

    # distinct particle on top of an i particle
    twin = model.Particle(i_particles[7].position, velocity_codes(rng), i_particles[7].mass, ids[99])
    j_particles = i_particles + others + [twin]
    rng.shuffle(j_particles)

    case.i(i_particles)
    case.j(j_particles)
    case.end()

    counts = neighbor_counts(i_particles, j_particles, case.scale, case.threshold)
    assert 0 < sum(counts) < 32 * len(j_particles) // 2, counts
    coincident = model.pair_trace(twin, i_particles[7], case.scale, case.threshold)
    assert coincident["s"] == 0 and coincident["neighbor"] and coincident["coincident"]
    assert any(model.pair_trace(j, i_particles[n], case.scale, case.threshold)["inner"]
               for n in range(5) for j in others[60:65])
    return case


def velocity_codes(rng):
    return [model.encode_fp24(c) for c in velocity(rng)]


def lists():
    rng = random.Random(202)
    case = Case("lists", r_out=0.25, threshold=1.0)
    ids = indices(rng, 600)
    next_id = iter(ids)

    # i 0..23 on a grid of pitch 1, i 24..31 (hub 3) in one tight group
    grid = [[float(x), float(y), float(z)] for z in range(2) for y in range(3) for x in range(4)]
    hub_centre = [1.5, 1.0, 3.0]
    i_particles = [make(rng, next(next_id), grid[n], case.r_out) for n in range(24)]
    i_particles += [make(rng, next(next_id), inside(rng, hub_centre, 0.03), case.r_out) for _ in range(8)]

    # own neighbors of each grid particle
    wanted = [1, 3, 63, 64, 65] + [rng.randrange(0, 7) for _ in range(19)]
    j_particles = []
    for n, count in enumerate(wanted):
        for _ in range(count):
            j_particles.append(make(rng, next(next_id), near(rng, grid[n], 0.005, 0.2), case.r_out))

    # j particles that are nobody's neighbor
    for n in range(30):
        cell = grid[n % 24]
        j_particles.append(make(rng, next(next_id), [cell[0] + 0.5, cell[1] + 0.5, cell[2] + 0.5], case.r_out))
    rng.shuffle(j_particles)

    # final burst on hub 3
    burst = [make(rng, next(next_id), inside(rng, hub_centre, 0.05), case.r_out) for _ in range(40)]
    j_particles += burst

    case.i(i_particles)
    case.j(j_particles)
    case.end()

    counts = neighbor_counts(i_particles, j_particles, case.scale, case.threshold)
    assert counts[:5] == [1, 3, 63, 64, 65], counts[:5]
    assert counts[:24] == wanted, (counts, wanted)
    assert counts[24:] == [40] * 8, counts[24:]
    assert all(is_neighbor(j, i, case) for j in burst for i in i_particles[24:])
    return case


def workload():
    rng = random.Random(303)
    case = Case("workload", r_out=1.75, threshold=1.0)
    ids = indices(rng, 32 + 1100)
    centre = [0.8, -1.3, 2.1]
    i_particles = [make(rng, ids[n], in_ball(rng, centre, 0.5), case.r_out) for n in range(32)]
    j_particles = [make(rng, ids[32 + n], in_ball(rng, centre, 2.0), case.r_out) for n in range(1100)]

    # threshold at the 3rd percentile of s
    values = sorted(sum((a - b) ** 2 for a, b in zip(place(i), place(j))) / case.r_out ** 2
                    for i in i_particles for j in j_particles)
    case.threshold = model.encode_fp24(values[int(0.03 * len(values))])
    case.records = []
    case.config()

    case.i(i_particles)
    case.j(j_particles)
    case.end()

    counts = neighbor_counts(i_particles, j_particles, case.scale, case.threshold)
    rate = 100.0 * sum(counts) / (32 * len(j_particles))
    assert 2.5 < rate < 3.5, rate
    in_range = sum(1 for value in values if value < 1.0) / len(values)
    assert in_range > 0.5, in_range
    assert max(counts) < 64, counts
    return case


def morton(position, origin, cell):
    key = 0
    coordinates = [int((position[c] - origin[c]) / cell * 64.0) for c in range(3)]
    for bit in range(12):
        for c in range(3):
            key |= ((coordinates[c] >> bit) & 1) << (3 * bit + c)
    return key


def clustered():
    rng = random.Random(404)
    case = Case("clustered", r_out=0.5, threshold=1.0)
    ids = indices(rng, 32 + 512)

    # one group of eight i particles a hub; hub 1 sits in the middle of a Morton cell of side 0.5
    centres = [[0.25 + 1.5 * k, 0.75 + 0.5 * (k % 2), 1.25] for k in range(4)]
    i_particles = []
    for k in range(4):
        i_particles += [make(rng, ids[8 * k + n], inside(rng, centres[k], 0.06), case.r_out) for n in range(8)]

    # clump of 96 around hub 1, the rest around all four groups but off hub 1's cell
    clump = [make(rng, ids[32 + n], inside(rng, centres[1], 0.12), case.r_out) for n in range(96)]
    spread = []
    while len(spread) < 416:
        position = near(rng, centres[rng.randrange(4)], 0.0, 1.2)
        if math.dist(position, centres[1]) > 0.6 and min(position) > -1.0:
            spread.append(make(rng, ids[32 + 96 + len(spread)], position, case.r_out))

    # tree order: Morton key on a grid whose cells of side 0.5 align with hub 1's
    origin = [centres[1][c] - 0.25 - 4.0 for c in range(3)]
    j_particles = sorted(clump + spread, key=lambda j: morton(place(j), origin, 0.5))

    case.i(i_particles)
    case.j(j_particles)
    case.end()

    run = 0
    longest = 0
    for j in j_particles:
        run = run + 1 if all(is_neighbor(j, i, case) for i in i_particles[8:16]) else 0
        longest = max(longest, run)
    assert longest >= 64, longest
    return case


def allneighbors():
    rng = random.Random(505)
    case = Case("allneighbors", r_out=1.25, threshold=2.0 ** 20)
    ids = indices(rng, 32 + 156)
    centre = [-0.4, 0.9, 1.6]
    i_particles = [make(rng, ids[n], inside(rng, centre, 1.5), case.r_out) for n in range(32)]
    j_particles = [make(rng, ids[32 + n], inside(rng, centre, 1.5), case.r_out) for n in range(156)]
    j_particles += i_particles[:4]
    rng.shuffle(j_particles)

    case.i(i_particles)
    case.j(j_particles)
    case.end()

    counts = neighbor_counts(i_particles, j_particles, case.scale, case.threshold)
    assert counts == [len(j_particles) - (1 if n < 4 else 0) for n in range(32)], counts
    return case


def config_mid():
    rng = random.Random(606)
    case = Case("config_mid", r_out=0.75, threshold=0.5)
    ids = indices(rng, 16 + 40)
    centre = [2.0, 1.0, -1.5]
    i_particles = [make(rng, ids[n], inside(rng, centre, 0.4), case.r_out) for n in range(16)]
    j_particles = [make(rng, ids[16 + n], inside(rng, centre, 0.6), case.r_out) for n in range(40)]

    case.i(i_particles)
    case.j(j_particles[:20])

    # new scale and threshold between j 19 and j 20
    old_scale = case.scale
    old_threshold = case.threshold
    new_scale = model.encode_fp24(1.0 / 0.6 ** 2)
    new_threshold = model.encode_fp24(0.25)
    case.config(new_scale, new_threshold)
    case.j(j_particles[20:])
    case.end()

    last = j_particles[19]
    before = [model.pair_trace(last, i, old_scale, old_threshold)["neighbor"] for i in i_particles]
    after = [model.pair_trace(last, i, new_scale, new_threshold)["neighbor"] for i in i_particles]
    assert any(b and not a for a, b in zip(after, before)), (before, after)
    return case


def protocol():
    rng = random.Random(707)
    case = Case("protocol", r_out=0.5, threshold=0.8)
    ids = indices(rng, 34 + 30 + 1)
    centre = [-1.0, -2.0, 0.5]
    i_particles = [make(rng, ids[n], inside(rng, centre, 0.6), case.r_out) for n in range(33)]
    late = make(rng, ids[33], inside(rng, centre, 0.6), case.r_out)
    j_particles = [make(rng, ids[34 + n], inside(rng, centre, 0.7), case.r_out) for n in range(30)]
    stray = make(rng, ids[64], inside(rng, centre, 0.3), case.r_out)

    case.i(i_particles)
    case.j(j_particles[:10])
    case.i([late])
    case.j(j_particles[10:20])
    case.records.append((7, stray))
    case.j(j_particles[20:])
    case.end()
    return case


def partial():
    rng = random.Random(808)
    case = Case("partial", r_out=0.4, threshold=1.5)
    ids = indices(rng, 5 + 40)
    centre = [0.3, 0.3, 0.3]
    i_particles = [make(rng, ids[n], inside(rng, centre, 0.4), case.r_out) for n in range(5)]
    j_particles = [make(rng, ids[5 + n], inside(rng, centre, 0.6), case.r_out) for n in range(40)]
    j_particles += i_particles[:2]
    rng.shuffle(j_particles)
    case.i(i_particles)
    case.j(j_particles)
    case.end()
    return case


def two_sweeps():
    rng = random.Random(909)
    case = Case("two_sweeps", r_out=0.6, threshold=1.0)
    ids = indices(rng, 32 + 20 + 120)
    centre = [1.0, -1.0, 1.0]
    first = [make(rng, ids[n], inside(rng, centre, 0.7), case.r_out) for n in range(32)]
    second = [make(rng, ids[32 + n], inside(rng, centre, 0.7), case.r_out) for n in range(20)]
    j_particles = [make(rng, ids[52 + n], inside(rng, centre, 0.9), case.r_out) for n in range(120)]

    case.i(first)
    case.j(j_particles[:60] + first[:3])
    case.end()
    case.i(second)
    case.j(j_particles[60:] + first[:3] + second[:3])
    case.end()
    return case


def odd_lists():
    """Two sweeps in which every i-particle has an odd list length, 45 and then 63.

    Each list then ends in a half-filled word, so every step of each list manager's closing walk
    writes two words, one from each lane, and the walk must wait for room in the write queue."""
    rng = random.Random(1010)
    case = Case("odd_lists", r_out=1.25, threshold=2.0 ** 20)
    ids = indices(rng, 64 + 108)
    centre = [0.6, 1.4, -0.9]
    first = [make(rng, ids[n], inside(rng, centre, 1.5), case.r_out) for n in range(32)]
    second = [make(rng, ids[32 + n], inside(rng, centre, 1.5), case.r_out) for n in range(32)]
    j_particles = [make(rng, ids[64 + n], inside(rng, centre, 1.5), case.r_out) for n in range(108)]

    case.i(first)
    case.j(j_particles[:45])
    case.end()
    case.i(second)
    case.j(j_particles[45:])
    case.end()

    assert neighbor_counts(first, j_particles[:45], case.scale, case.threshold) == [45] * 32
    assert neighbor_counts(second, j_particles[45:], case.scale, case.threshold) == [63] * 32
    return case


def force_sums(i, j_particles, case):
    sums = [0, 0, 0]
    for j in j_particles:
        if j.index != i.index:
            words = model.pair_trace(j, i, case.scale, case.threshold)["force"]
            sums = [(total + word) & model.MASK64 for total, word in zip(sums, words)]
    return sums


def odd_loads():
    """A full sweep, then sweeps of 31, 29, ..., 1 i-particles.

    The sweep of 2t + 1 i-particles loads slot 0 of tile t alone. That slot still holds the sums of
    the sweep before, and only its own i record can clear them, because no load of slot 1 follows."""
    rng = random.Random(1212)
    case = Case("odd_loads", r_out=0.5, threshold=0.3)
    counts = [32] + list(range(31, 0, -2))
    next_id = iter(indices(rng, 6 + sum(counts)))
    centre = [-0.8, 0.4, 1.9]
    j_particles = [make(rng, next(next_id), inside(rng, centre, 0.12), case.r_out) for _ in range(6)]

    sweeps = []
    for count in counts:
        i_particles = [make(rng, next(next_id), inside(rng, centre, 0.12), case.r_out) for _ in range(count)]
        case.i(i_particles)
        case.j(j_particles)
        case.end()
        sweeps.append(i_particles)

    # slot 0 of tile t holds nonzero sums before the sweep that loads it alone
    for before, after in zip(sweeps, sweeps[1:]):
        tile = len(after) // 2
        assert len(after) % 2 == 1 and len(before) > 2 * tile + 1
        assert any(force_sums(before[2 * tile], j_particles, case)), tile
        assert any(force_sums(after[2 * tile], j_particles, case)), tile
    return case


# spread: rounding corners in every tile
#
# The i-particles sit at four sites, eight at each, and the eight of a site belong to eight different
# tiles. They share the position and the x velocity, so a j record aimed at a site gives all eight the
# same s, kernel, mass and x products. Their y and z velocities differ, and an aimed record tunes its
# own y or z velocity for one of them.

SITES = 4
FP24_LARGEST = 0x7FFFFF
NEARBY = (0, 1, -1, 2, -2, 3, -3, 4, -4, 5, -5, 6, -6, 8, -8, 10, -10, 12, -12)
TIE = "tie"
H_CARRY = "h"
K_CARRY = "k"
SPREAD_CORNERS = ("f carry", "e carry", "h carry", "k carry", "t tie even")
SPREAD_MINIMUM = 3


def ordinal(code):
    """Rank of an fp24 code in the order of its value; every zero code ranks 0."""
    magnitude = code & FP24_LARGEST
    if magnitude >> model.FP24 == 0:
        return 0
    return -magnitude if code >> 23 else magnitude


def from_ordinal(rank):
    return rank if rank >= 0 else -rank | 0x800000


def solve(function, target, low, high):
    """The lowest rank in [low, high] at which the nondecreasing function(rank) reaches target, or None."""
    if function(high) < target:
        return None
    while low < high:
        middle = (low + high) // 2
        if function(middle) < target:
            low = middle + 1
        else:
            high = middle
    return low if function(low) == target else None


def significand(code, fraction_bits):
    return (1 << fraction_bits) | (code & ((1 << fraction_bits) - 1))


def exponent_of(value):
    return math.floor(math.log2(abs(value)))


def rounding(x, fraction_bits):
    """How R24 or R20 rounds an exact nonzero value: carry into the exponent, tie, even, lowest set bit."""
    magnitude = abs(x[0])
    if magnitude == 0:
        return None
    width = magnitude.bit_length() - 1 - fraction_bits
    if width <= 0:
        return {"carry": False, "tie": False, "even": False, "lowest": 0, "width": 0}
    kept = magnitude >> width
    dropped = magnitude & ((1 << width) - 1)
    half = 1 << (width - 1)
    up = dropped > half or (dropped == half and kept & 1)
    zeros = (magnitude & -magnitude).bit_length() - 1
    return {"carry": up and kept == (2 << fraction_bits) - 1, "tie": dropped == half,
            "even": kept & 1 == 0, "lowest": min(zeros, width), "width": width}


def carry_partners(d, width, fraction_bits):
    """Significands of the given width whose exact product with significand d rounds up to a power of two."""
    partners = []
    for length in (d.bit_length() + width - 1, d.bit_length() + width):
        low = -(-((1 << length) - (1 << (length - fraction_bits - 2))) // d)
        high = ((1 << length) - 1) // d
        partners += range(max(low, 1 << (width - 1)), min(high, (1 << width) - 1) + 1)
    return partners


def tail_words(j, scale, trace, replace):
    """Force and jerk words of a pair recomputed from dd on, with some of its values replaced."""
    fp24, fp20, r24, r20, mul, add = model.fp24, model.fp20, model.r24, model.r20, model.mul, model.add
    t = [replace.get(("t", c), trace["t"][c]) for c in range(3)]
    dd = r24(add(fp24(r24(add(fp24(t[0]), fp24(t[1])))), fp24(t[2])))
    q = r20(mul(fp24(dd), fp24(scale)))
    mass = fp24(j.mass)
    a = r24(mul(mass, fp24(replace.get("g0", trace["g0"]))))
    mg1 = r20(mul(mass, fp20(replace.get("g1", trace["g1"]))))
    b = r20(mul(fp20(mg1), fp20(q)))
    force = []
    jerk = []
    for c in range(3):
        f = replace.get(("f", c), r24(mul(fp24(a), fp24(trace["dxf"][c]))))
        e = replace.get(("e", c), r20(mul(fp24(a), fp24(trace["dv"][c]))))
        h = replace.get(("h", c), r20(mul(fp20(b), fp24(trace["dxf"][c]))))
        k = replace.get(("k", c), r20(add(fp20(e), fp20(h))))
        force.append(model.fix64_from_exact(fp24(f)))
        jerk.append(model.fix64_from_exact(fp20(k)))
    return force, jerk


def pair_corners(j, scale, trace):
    """Rounding corners of one pair, each counted only where the other rounding changes the pair's words.

    Gives the corner names, the kernel's product lengths and the (width, lowest set bit) of the dropped
    part of every dxf x dv product."""
    fp24, fp20, mul, add = model.fp24, model.fp20, model.mul, model.add
    words = (trace["force"], trace["jerk"])
    corners = []
    dropped = []
    a = fp24(trace["a"])
    b = fp20(trace["b"])
    for c in range(3):
        dxf = fp24(trace["dxf"][c])
        dv = fp24(trace["dv"][c])
        products = (("f", mul(a, dxf), model.FP24), ("e", mul(a, dv), model.FP20), ("h", mul(b, dxf), model.FP20),
                    ("k", add(fp20(trace["e"][c]), fp20(trace["h"][c])), model.FP20))
        for name, exact, bits in products:
            way = rounding(exact, bits)
            halved = {(name, c): trace[name][c] - (1 << bits)}
            if way and way["carry"] and tail_words(j, scale, trace, halved) != words:
                corners.append(name + " carry")
        way = rounding(mul(dxf, dv), model.FP24)
        if way:
            dropped.append((way["width"], way["lowest"]))
            other = trace["t"][c] + (1 if way["even"] else -1)
            if way["tie"] and tail_words(j, scale, trace, {("t", c): other}) != words:
                corners.append("t tie even" if way["even"] else "t tie odd")

    # kernel product lengths, where one unit more in the product (or in g0 or g1) changes the words
    lengths = []
    kernel = trace["kernel"]
    if not kernel["zero"]:
        for name, product, shift, bits, round_to in (
                ("g0", kernel["y_w"] * kernel["y_p0"], -40 - 3 * kernel["k"], model.FP24, model.r24),
                ("g1", kernel["y_h"] * kernel["y_p1"], -40 - 5 * kernel["k"], model.FP20, model.r20)):
            other = round_to((product + (1 if product >= 0 else -1), shift))
            if other == trace[name]:
                other = trace[name] ^ 1 if trace[name] else other
            if tail_words(j, scale, trace, {name: other}) != words:
                lengths.append((name, abs(product).bit_length()))
    return corners, lengths, dropped


def spread_velocity(rng):
    return rng.choice((-1.0, 1.0)) * 10.0 ** rng.uniform(-4.0, 3.0)


def quieter(particle):
    """y or z, whichever velocity component is smaller, which lets a j record tune its dv finely."""
    return 1 if abs(model.fp24_real(particle.velocity[1])) <= abs(model.fp24_real(particle.velocity[2])) else 2


def velocity_for(difference, own):
    """A velocity code v with R24(v - own) equal to the code difference, or None."""
    own_value = model.fp24(own)
    rank = solve(lambda r: ordinal(model.r24(model.sub(model.fp24(from_ordinal(r)), own_value))),
                 ordinal(difference), -FP24_LARGEST, FP24_LARGEST)
    return None if rank is None else from_ordinal(rank)


def kernel_lengths(s):
    kernel = model.kernel_trace(s)
    if kernel["zero"]:
        return None
    return (("g0", abs(kernel["y_w"] * kernel["y_p0"]).bit_length()),
            ("g1", abs(kernel["y_h"] * kernel["y_p1"]).bit_length()))


def reachable(s, scale):
    """Whether some r2 gives this s code; the rounding of r2 x scale skips a few codes."""
    r2_guess = model.encode_fp24(model.fp24_real(s) / model.fp24_real(scale))
    candidates = [model.fp24(from_ordinal(ordinal(r2_guess) + step)) for step in range(-2, 3)]
    return any(model.r24(model.mul(r2, model.fp24(scale))) == s for r2 in candidates)


def kernel_schedule(rng, scale):
    """s codes that together give every length of the two kernel products, and the s codes of each length."""
    pool = [(126 << 15) | f for f in range(1 << 15)]
    pool += [(e << 15) | f for e in range(119, 126) for f in range(0, 1 << 15, 16)]
    pool += [0x3B8000]
    lengths = {s: kernel_lengths(s) for s in pool if reachable(s, scale)}
    by_length = {}
    for s, pair in lengths.items():
        for length in pair:
            by_length.setdefault(length, []).append(s)
    wanted = set(by_length)
    chosen = []
    while wanted:
        best = max(len(wanted & set(pair)) for pair in lengths.values())
        choice = rng.choice(sorted(s for s, pair in lengths.items() if len(wanted & set(pair)) == best))
        chosen.append(choice)
        wanted -= set(lengths[choice])
    return chosen, by_length


class Aim:
    """Builds j records aimed at one i-particle and the other seven of its site."""

    def __init__(self, rng, case):
        self.rng = rng
        self.case = case
        self.scale_value = model.fp24_real(case.scale)

    def trace(self, j, i):
        return model.pair_trace(j, i, self.case.scale, self.case.threshold)

    def record(self, target, s, purpose, index):
        for number in range(40):
            j = self.attempt(target, s, purpose, index, number < 20)
            if j is not None:
                return j
        raise AssertionError("no j record at s %06X" % s)

    def attempt(self, target, s, purpose, index, insist):
        """One try at a j record at s from target; None where a step finds no code."""
        rng = self.rng
        radius = math.sqrt(model.fp24_real(s) / self.scale_value)
        g0 = model.kernel_trace(s)["g0"]
        j = model.Particle(list(target.position), [0, 0, 0], 0, index)
        j.velocity[1] = model.encode_fp24(spread_velocity(rng))
        j.velocity[2] = model.encode_fp24(spread_velocity(rng))

        # x distance: an odd multiple of a power of two, so that dxf_x dv_x drops few bits or none
        bits = rng.randint(2, 8) if purpose == TIE else rng.randint(1, 16)
        odd = rng.randrange(1 << (bits - 1), 1 << bits) | 1
        size = rng.uniform(0.15, 0.6) * radius
        dxf = [model.r24((rng.choice((-1, 1)) * odd, exponent_of(size / odd))), 0, 0]

        # y distance for the wanted s, with z moved a little where s skips the code
        z = ordinal(model.encode_fp24(rng.choice((-1.0, 1.0)) * rng.uniform(0.15, 0.6) * radius))
        low = ordinal(model.r24((1, -17)))
        high = ordinal(model.encode_fp24(2.0 * radius))

        def s_rank(rank):
            dxf[1] = from_ordinal(rank)
            self.place(j, target, dxf)
            return ordinal(self.trace(j, target)["s"])

        rank = None
        for step in NEARBY:
            dxf[2] = from_ordinal(z + step)
            rest = radius ** 2 - model.fp24_real(dxf[0]) ** 2 - model.fp24_real(dxf[2]) ** 2
            guess = ordinal(model.encode_fp24(math.sqrt(max(rest, 0.0))))
            near = (max(guess - 200, low), min(guess + 200, high))
            if s_rank(near[0]) <= ordinal(s) <= s_rank(near[1]):
                rank = solve(s_rank, ordinal(s), *near)
            else:
                rank = solve(s_rank, ordinal(s), low, high)
            if rank is not None:
                break
        if rank is None:
            return None
        dxf[1] = from_ordinal(rank) | (0x800000 if rng.random() < 0.5 else 0)
        self.place(j, target, dxf)

        # mass: one force component rounds up to a power of two, and the force keeps its precision
        if g0:
            size = min(2.0 ** rng.uniform(-6.0, 6.0) / (model.fp24_real(g0) * radius), 1e4)
            exponent = exponent_of(size) + model.BIAS
            j.mass = self.carry_mass(g0, dxf, exponent) or model.encode_fp24(size)
        else:
            j.mass = model.encode_fp24(10.0 ** rng.uniform(0.0, 4.0))
        a = model.r24(model.mul(model.fp24(j.mass), model.fp24(g0)))

        # x velocity: a tie in dxf_x dv_x, or e_x rounding up to a power of two
        if purpose == TIE:
            j.velocity[0] = self.tie_velocity(odd, a, target.velocity[0])
        else:
            j.velocity[0] = self.carry_velocity(a, target.velocity[0])
        if j.velocity[0] is None:
            return None

        if not self.tune(j, target, purpose) and insist:
            return None
        assert self.trace(j, target)["s"] == s
        return j

    def place(self, j, target, dxf):
        for c in range(3):
            word = model.fix64_from_exact(model.fp24(dxf[c]))
            assert model.fp24_from_fix64(word) == dxf[c]
            j.position[c] = (target.position[c] + word) & model.MASK64

    def carry_mass(self, g0, dxf, exponent):
        g = significand(g0, model.FP24)
        for c in self.rng.sample(range(3), 3):
            partners = carry_partners(significand(dxf[c], model.FP24), 16, model.FP24)
            self.rng.shuffle(partners)
            for wanted in partners[:8]:
                for base in ((wanted << 15) // g, (wanted << 16) // g):
                    for m in range(base - 2, base + 3):
                        if 1 << 15 <= m < 1 << 16:
                            mass = (exponent << 15) | (m - (1 << 15))
                            a = model.r24(model.mul(model.fp24(mass), model.fp24(g0)))
                            if significand(a, model.FP24) == wanted:
                                return mass
        return None

    def velocity_size(self, a):
        """A dv magnitude, about 1e-4 to 1e3, that keeps e = a dv in the fix64 range with its precision."""
        size = 10.0 ** self.rng.uniform(-3.0, 3.0)
        for _ in range(20):
            if not a or 2.0 ** -14 < abs(model.fp24_real(a)) * size < 2.0 ** 26:
                break
            size = 10.0 ** self.rng.uniform(-4.0, 3.0)
        return size

    def carry_velocity(self, a, own):
        rng = self.rng
        size = self.velocity_size(a)
        sign = 0x800000 if rng.random() < 0.5 else 0
        if a:
            partners = carry_partners(significand(a, model.FP24), 16, model.FP20)
            rng.shuffle(partners)
            for v in partners[:6]:
                code = velocity_for(sign | ((exponent_of(size) + model.BIAS) << 15) | (v - (1 << 15)), own)
                if code is not None:
                    return code
        return model.encode_fp24(math.copysign(size, -1.0 if sign else 1.0))

    def tie_velocity(self, odd, a, own):
        """A velocity code whose dv times the odd x distance is an exact tie with an even kept part."""
        rng = self.rng
        distance = odd << (16 - odd.bit_length())
        size = self.velocity_size(a)
        for _ in range(400):
            bits = rng.randint(max(1, 16 - odd.bit_length()), min(16, 19 - odd.bit_length()))
            v = (rng.randrange(1 << (bits - 1), 1 << bits) | 1) << (16 - bits)
            way = rounding((distance * v, 0), model.FP24)
            if way["tie"] and way["even"]:
                sign = 0x800000 if rng.random() < 0.5 else 0
                code = velocity_for(sign | ((exponent_of(size) + model.BIAS) << 15) | (v - (1 << 15)), own)
                if code is not None:
                    return code
        return None

    def tune(self, j, target, purpose):
        """Sets the y or z velocity of j so that the pair with target meets its purpose; False if none."""
        if purpose == TIE:
            return self.tune_tie(j, target)
        return self.tune_carry(j, target, purpose)

    def scan(self, j, target, component, value, test):
        """Tries velocity codes around value for one component; keeps the first that passes."""
        if not 1e-5 < abs(value) < 4e3:
            return False
        centre = ordinal(model.encode_fp24(value))
        for step in NEARBY:
            j.velocity[component] = from_ordinal(centre + step)
            trace = self.trace(j, target)
            if test(trace):
                return True
        return False

    def tune_tie(self, j, target):
        rng = self.rng
        trace = self.trace(j, target)
        way = rounding(model.mul(model.fp24(trace["dxf"][0]), model.fp24(trace["dv"][0])), model.FP24)
        assert way["tie"] and way["even"]
        component = quieter(target)
        j.velocity[3 - component] = target.velocity[3 - component]
        t0 = model.fp24_real(trace["t"][0])
        other = model.fp24_real(trace["t"][0] + 1)
        dxf = model.fp24_real(trace["dxf"][component])

        def test(values):
            words = (values["force"], values["jerk"])
            return tail_words(j, self.case.scale, values, {("t", 0): values["t"][0] + 1}) != words

        for _ in range(30):
            goal = t0 * (1.0 + rng.uniform(-0.5, 0.5)) * self.scale_value
            place = 2.0 ** (exponent_of(goal) - model.FP20)
            middle = math.copysign((math.floor(abs(goal) / place) + 0.5) * place, goal)
            dd = middle / self.scale_value - (other - t0) / 2.0
            value = model.fp24_real(target.velocity[component]) + (dd - t0) / dxf
            if self.scan(j, target, component, value, test):
                return True
        return False

    def tune_carry(self, j, target, purpose):
        rng = self.rng
        trace = self.trace(j, target)
        if trace["a"] == 0 or trace["mg1"] == 0:
            return False
        tuned = quieter(target)
        dxf = [model.fp24_real(code) for code in trace["dxf"]]
        t = [model.fp24_real(code) for code in trace["t"]]
        mg1 = model.fp20_real(trace["mg1"])
        components = (0, 1, 2) if purpose == H_CARRY else (0, 3 - tuned)

        for _ in range(40):
            c = rng.choice(components)
            if purpose == H_CARRY:
                partners = carry_partners(significand(trace["dxf"][c], model.FP24), 12, model.FP20)
                if not partners:
                    continue
                size = abs(model.fp20_real(trace["b"])) if trace["b"] else abs(mg1 * t[0] * self.scale_value)
                exponent = exponent_of(size) + rng.randint(-2, 2) - model.FP20
                b = rng.choice((-1.0, 1.0)) * rng.choice(partners) * 2.0 ** exponent
            else:
                e = model.fp20_real(trace["e"][c])
                if e == 0:
                    continue
                power = math.copysign(2.0 ** (exponent_of(e) + 1 + rng.randint(0, 1)), e)
                b = (power * (1.0 - 2.0 ** -14) - e) / dxf[c]

            def test(values):
                if purpose == H_CARRY:
                    exact = [model.mul(model.fp20(values["b"]), model.fp24(code)) for code in values["dxf"]]
                else:
                    exact = [model.add(model.fp20(e), model.fp20(h)) for e, h in zip(values["e"], values["h"])]
                if not any(rounding(x, model.FP20) and rounding(x, model.FP20)["carry"] for x in exact):
                    return False
                return purpose + " carry" in pair_corners(j, self.case.scale, values)[0]

            dd = b / mg1 / self.scale_value
            value = model.fp24_real(target.velocity[tuned]) + (dd - sum(t) + t[tuned]) / dxf[tuned]
            if self.scan(j, target, tuned, value, test):
                return True
        return False


def spread():
    rng = random.Random(1111)
    case = Case("spread", r_out=0.35, threshold=0.1)
    ids = indices(rng, 32 + 400)
    next_id = iter(ids)

    # four sites on a tetrahedron of edge 1.1 r_out
    centre = [1.2, -0.6, 0.9]
    edge = 1.1 * case.r_out / math.sqrt(8.0)
    corners = [[1, 1, 1], [1, -1, -1], [-1, 1, -1], [-1, -1, 1]]
    site_places = [[centre[c] + edge * corner[c] for c in range(3)] for corner in corners]
    site_x_velocity = [model.encode_fp24(spread_velocity(rng)) for _ in range(SITES)]
    i_particles = []
    for n in range(32):
        site = n % SITES
        velocity = [site_x_velocity[site]] + [model.encode_fp24(spread_velocity(rng)) for _ in range(2)]
        i_particles.append(model.Particle([model.fix64_from_real(c) for c in site_places[site]], velocity,
                                          model.encode_fp24(10.0 ** rng.uniform(-5.0, 0.0)), next(next_id)))
    members = [i_particles[site::SITES] for site in range(SITES)]

    # s for each site: every exponent from 2^-20 up, 2^-8 exactly, a few in the middle, the values
    # that give every length of the kernel products, and the rest just below 1
    def drawn(low, high, draw):
        while True:
            s = model.encode_fp24(draw(low, high))
            if reachable(s, case.scale):
                return s

    deep, by_length = kernel_schedule(rng, case.scale)
    schedules = []
    for site in range(SITES):
        values = [drawn(2.0 ** exponent, 2.0 ** (exponent + 1), rng.uniform) for exponent in range(-20, -6)]
        values.append(0x3B8000)
        values += [drawn(0.01, 0.9, rng.uniform) for _ in range(5)]
        values += deep
        while len(values) < 48:
            values.append(drawn(-4.0, -1.0, lambda low, high: 1.0 - 10.0 ** rng.uniform(low, high)))
        schedules.append(values)

    aim = Aim(rng, case)
    aimed = []
    purposes = (TIE, H_CARRY, K_CARRY)
    for site in range(SITES):
        for number, s in enumerate(schedules[site]):
            target = members[site][number % 8]
            aimed.append(aim.record(target, s, purposes[number % 3], next(next_id)))

    # j records spread around the sites
    others = []
    for _ in range(300 - len(aimed)):
        position = in_ball(rng, centre, 1.3 * case.r_out)
        velocity = [model.encode_fp24(spread_velocity(rng)) for _ in range(3)]
        others.append(model.Particle([model.fix64_from_real(c) for c in position], velocity,
                                     model.encode_fp24(10.0 ** rng.uniform(-5.0, 0.0)), next(next_id)))

    # corners that each tile meets, counted where they change the results
    tiles = [{"corners": {}, "lengths": set(), "dropped": set()} for _ in range(16)]

    def count(j):
        for n, i in enumerate(i_particles):
            trace = model.pair_trace(j, i, case.scale, case.threshold)
            corners, lengths, dropped = pair_corners(j, case.scale, trace)
            tile = tiles[n // 2]
            for corner in corners:
                tile["corners"][corner] = tile["corners"].get(corner, 0) + 1
            tile["lengths"].update(lengths)
            tile["dropped"].update(dropped)

    def short(tile):
        missing = [corner for corner in SPREAD_CORNERS if tile["corners"].get(corner, 0) < SPREAD_MINIMUM]
        return missing + sorted(set(by_length) - tile["lengths"])

    for j in aimed + others:
        count(j)

    # more aimed records for a tile that still misses a corner
    for _ in range(40):
        needy = [n for n in range(16) if short(tiles[n])]
        if not needy:
            break
        missing = short(tiles[needy[0]])[0]
        number = 2 * needy[0] + rng.randrange(2)
        if missing in by_length:
            j = aim.record(i_particles[number], rng.choice(by_length[missing]), TIE, next(next_id))
        else:
            purpose = {"h carry": H_CARRY, "k carry": K_CARRY}.get(missing, TIE)
            j = aim.record(i_particles[number], rng.choice(schedules[number % SITES]), purpose, next(next_id))
        count(j)
        aimed.append(j)

    for n, tile in enumerate(tiles):
        assert not short(tile), (n, short(tile), tile["corners"])
        widths = set(width for width, _ in tile["dropped"])
        assert tile["dropped"] >= set((width, lowest) for width in widths for lowest in range(width + 1)), n
        assert widths >= {15, 16}, n

    j_particles = aimed + others
    rng.shuffle(j_particles)
    case.i(i_particles)
    case.j(j_particles)
    case.end()
    return case


def main():
    os.makedirs(CASES, exist_ok=True)
    print("%-14s %8s %10s %10s" % ("case", "records", "beats in", "beats out"))
    basic_case = basic()
    results = [basic_case.write(), basic_case.write(list_enable=False, name="basic_nolist")]
    for builder in (lists, workload, clustered, allneighbors, config_mid, protocol, partial, two_sweeps, spread,
                    odd_lists, odd_loads):
        results.append(builder().write())
    for name, beats_in, beats_out, macro in results:
        print("%-14s %8d %10d %10d" % (name, beats_in // 3, beats_in, beats_out))

    # discard rules as intended
    errors = {name: (macro.protocol_error, macro.nocfg_error) for name, _, _, macro in results}
    assert errors["protocol"] == (True, False), errors["protocol"]
    assert all(flags == (False, False) for name, flags in errors.items() if name != "protocol"), errors
    discarded = [reason for name, _, _, macro in results if name == "protocol" for _, reason in macro.discarded]
    assert discarded == ["i beyond 32", "i after j", "kind"], discarded
    return 0


if __name__ == "__main__":
    sys.exit(main())
