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


def main():
    os.makedirs(CASES, exist_ok=True)
    print("%-14s %8s %10s %10s" % ("case", "records", "beats in", "beats out"))
    basic_case = basic()
    results = [basic_case.write(), basic_case.write(list_enable=False, name="basic_nolist")]
    for builder in (lists, workload, clustered, allneighbors, config_mid, protocol, partial, two_sweeps):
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
