"""Stimulus and expected results of the tile unit testbench, from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import nfp_model as model

I_SLOTS = 2
J_PERIOD = 3 * I_SLOTS
PAIR_START = 3
CAND_LATENCY = PAIR_START + 10 + 1
END_LATENCY = 23
DRAIN_GAP = 90

MASK64 = (1 << 64) - 1


# tie and limit counters, from the model's own rounding
class Counters:
    def __init__(self):
        self.counts = {}

    def add(self, name, amount=1):
        self.counts[name] = self.counts.get(name, 0) + amount


COUNTERS = Counters()
_shift_round = model.shift_round


def counting_shift_round(magnitude, shift):
    if shift > 0:
        remainder = magnitude & ((1 << shift) - 1)
        if remainder == 1 << (shift - 1):
            COUNTERS.add("rounding ties")
    return _shift_round(magnitude, shift)


model.shift_round = counting_shift_round
_round_float = model.round_float


def counting_round_float(x, fraction_bits):
    code = _round_float(x, fraction_bits)
    if x[0] != 0 and code == 0:
        COUNTERS.add("flushes to zero")
    elif ((code >> fraction_bits) & 0xFF) == 255 and (code & ((1 << fraction_bits) - 1)) == (1 << fraction_bits) - 1:
        COUNTERS.add("saturations")
    return code


model.round_float = counting_round_float


# fp24 helpers
def fp24(sign, exponent, fraction):
    return (sign << 23) | (exponent << 15) | fraction


def random_fp24(rng, low, high):
    return fp24(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(15))


def short_fp24(rng, low, high, bits):
    """A float with few fraction bits, so that sums and products meet ties."""
    fraction = rng.getrandbits(bits) << (15 - bits)
    return fp24(rng.getrandbits(1), rng.randint(low, high), fraction)


def real_fp24(value):
    return model.encode_fp24(value)


# particles
class Generator:
    def __init__(self, rng):
        self.rng = rng
        self.next_index = 1

    def index(self):
        value = self.next_index
        self.next_index = (self.next_index + self.rng.randint(1, 50)) & 0xFFFFF
        return value

    def offset(self, style, r_out):
        rng = self.rng
        if style == "near":
            radius = r_out * rng.choice([0.0, 0.05, 0.1, 0.3, 0.6, 0.9, 1.0, 1.2, 2.0]) * rng.uniform(0.5, 1.5)
            return [int(rng.uniform(-radius, radius) * 2 ** 32) for _ in range(3)]
        if style == "wide":
            return [rng.getrandbits(64) for _ in range(3)]
        if style == "tiny":
            return [rng.randint(-8, 8) for _ in range(3)]
        if style == "tie":
            # 17 significant bits with the last one set: a tie in the conversion
            words = []
            for _ in range(3):
                shift = rng.randint(0, 40)
                value = ((rng.getrandbits(15) | (1 << 15)) << 1 | 1) << shift
                words.append(-value if rng.getrandbits(1) else value)
            return words
        if style == "coincident":
            return [0, 0, 0]
        raise ValueError(style)

    def velocity(self, style):
        rng = self.rng
        if style == "zero":
            return [0, 0, 0]
        if style == "short":
            return [short_fp24(rng, 120, 136, rng.randint(0, 4)) for _ in range(3)]
        if style == "huge":
            return [fp24(rng.getrandbits(1), 255, 0x7FFF) for _ in range(3)]
        return [random_fp24(rng, 110, 134) for _ in range(3)]

    def mass(self, style):
        rng = self.rng
        if style == "huge":
            return random_fp24(rng, 230, 255) & 0x7FFFFF
        if style == "tiny":
            return random_fp24(rng, 1, 20) & 0x7FFFFF
        if style == "negative":
            return random_fp24(rng, 110, 140) | 0x800000
        return random_fp24(rng, 110, 140) & 0x7FFFFF


# expected tile behaviour
class Tile:
    def __init__(self):
        self.reset()

    def reset(self):
        self.scale = 0
        self.threshold = 0
        self.slots = [None] * I_SLOTS
        self.known = [False] * I_SLOTS
        self.loaded = [False] * I_SLOTS
        self.force = [[0] * 3 for _ in range(I_SLOTS)]
        self.jerk = [[0] * 3 for _ in range(I_SLOTS)]


class Bench:
    def __init__(self, rng):
        self.rng = rng
        self.tile = Tile()
        self.cycles = []
        self.pairs = []
        self.candidates = []
        self.drains = []
        self.pending = []

    # stimulus lines: reset, clk_en, valid, kind, comp, load, slot, data
    def cycle(self, valid=0, kind=0, comp=0, load=0, slot=0, data=0, reset=0, clock=1):
        word = (reset << 121) | (clock << 120) | (valid << 119) | (kind << 117) | (comp << 115)
        word |= (load << 114) | (slot << 112) | (data & ((1 << 112) - 1))
        self.cycles.append(word)

    def idle(self, count, clock=1):
        for _ in range(count):
            self.cycle(clock=clock)

    def record(self, kind, words, load=0, slot=0):
        start = len(self.cycles)
        for comp in range(3):
            self.cycle(valid=1, kind=kind, comp=comp, load=load, slot=slot, data=words[comp])
        return start

    def configure(self, scale, threshold):
        self.record(model.KIND_CONFIG, [scale | (threshold << 24), 0, 0])
        self.tile.scale = scale
        self.tile.threshold = threshold
        self.idle(3)

    def load(self, slot, particle):
        self.record(model.KIND_I, model.record_beats(model.KIND_I, particle)[:3], load=1, slot=slot)
        tile = self.tile
        tile.slots[slot] = particle
        tile.known[slot] = True
        tile.loaded[slot] = True
        tile.force[slot] = [0, 0, 0]
        tile.jerk[slot] = [0, 0, 0]

    def j_record(self, particle, gap=0):
        start = self.record(model.KIND_J, model.record_beats(model.KIND_J, particle)[:3])
        self.idle(J_PERIOD - 3 + gap)
        tile = self.tile
        for slot in range(I_SLOTS):
            line = {"known": tile.known[slot], "slot": slot}
            active = tile.loaded[slot] and particle.index != tile.slots[slot].index
            if tile.known[slot]:
                trace = model.pair_trace(particle, tile.slots[slot], tile.scale, tile.threshold)
                line["trace"] = trace
                self.count(trace, active)
                if active:
                    for c in range(3):
                        tile.force[slot][c] = (tile.force[slot][c] + trace["force"][c]) & MASK64
                        tile.jerk[slot][c] = (tile.jerk[slot][c] + trace["jerk"][c]) & MASK64
                    if trace["neighbor"]:
                        cycle = start + CAND_LATENCY + 3 * slot
                        flags = int(trace["inner"]) | (int(trace["coincident"]) << 1)
                        self.pending.append((cycle, 0, slot, particle.index, flags))
            if tile.known[slot] and particle.index == tile.slots[slot].index:
                COUNTERS.add("self pairs")
            if not tile.loaded[slot]:
                COUNTERS.add("unloaded pairs")
            self.pairs.append(line)

    def end(self):
        start = self.record(model.KIND_END, [0, 0, 0])
        self.pending.append((start + END_LATENCY, 1, 0, 0, 0))
        self.candidates.extend(self.pending)
        self.pending = []
        tile = self.tile
        words = []
        for address in range(32):
            slot, jerk, comp = address >> 3, (address >> 2) & 1, address & 3
            if slot < I_SLOTS and comp < 3:
                words.append((tile.jerk if jerk else tile.force)[slot][comp])
            else:
                words.append(0)
        self.drains.append(words)
        tile.loaded = [False] * I_SLOTS
        self.idle(DRAIN_GAP)

    def reset(self, cycles=24):
        """Compute reset: candidates that have not reached the pins by then are lost."""
        start = len(self.cycles)
        for _ in range(cycles):
            self.cycle(reset=1)
        # rst_core_n is registered, and the cycle after that clears the port registers
        self.candidates.extend(entry for entry in self.pending if entry[0] <= start + 1)
        self.pending = []
        self.tile.reset()
        self.idle(4)

    def count(self, trace, active):
        if not active:
            return
        COUNTERS.add("active pairs")
        s = trace["s"]
        exponent = (s >> 15) & 0xFF
        if exponent == 0:
            COUNTERS.add("s = 0")
        elif exponent >= 127:
            COUNTERS.add("s >= 1")
        if trace["neighbor"]:
            COUNTERS.add("candidates")
        for name in ("a", "mg1", "b", "g0", "g1", "s", "q"):
            value = trace[name]
            if name in ("mg1", "b", "g1", "q"):
                saturated = ((value >> 11) & 0xFF) == 255 and (value & 0x7FF) == 0x7FF
            else:
                saturated = ((value >> 15) & 0xFF) == 255 and (value & 0x7FFF) == 0x7FFF
            if saturated:
                COUNTERS.add("saturated " + name)
        for c in range(3):
            if trace["force"][c] in (0x7FFFFFFFFFFFFFFF, 0x8000000000000000):
                COUNTERS.add("fix64 saturated force")
            if trace["jerk"][c] in (0x7FFFFFFFFFFFFFFF, 0x8000000000000000):
                COUNTERS.add("fix64 saturated jerk")
            if trace["f"][c] != 0 and trace["force"][c] == 0:
                COUNTERS.add("fix64 rounded to zero")

    def close(self):
        self.candidates.extend(self.pending)
        self.pending = []
        self.idle(DRAIN_GAP)


def particle(generator, base, offset, velocity, mass, index=None):
    position = [(base[c] + offset[c]) & MASK64 for c in range(3)]
    return model.Particle(position, velocity, mass, generator.index() if index is None else index)


def sweep(bench, generator, records, mid_reset=False):
    rng = bench.rng
    r_out = 2.0 ** rng.randint(-12, 12) * rng.uniform(1.0, 2.0)
    scale = real_fp24(1.0 / (r_out * r_out))
    if rng.random() < 0.05:
        scale = random_fp24(rng, 1, 254)
    threshold = rng.choice([real_fp24(1.0), real_fp24(0.5), real_fp24(0.01), 0, random_fp24(rng, 100, 130)])
    bench.idle(rng.randint(0, 6), clock=0)
    bench.idle(2)
    bench.configure(scale, threshold)

    # i particles
    bases = []
    slots = [slot for slot in range(I_SLOTS) if rng.random() < 0.9]
    center = [rng.getrandbits(64) for _ in range(3)]
    for slot in slots:
        base = [(center[c] + generator.offset("near", r_out)[c]) & MASK64 for c in range(3)]
        bases.append(base)
        i_particle = particle(generator, base, [0, 0, 0], generator.velocity(rng.choice(["random", "short", "zero"])),
                              0)
        bench.load(slot, i_particle)
    if not bases:
        bases.append(center)

    # j particles
    for number in range(records):
        tile = bench.tile
        base = rng.choice(bases)
        offset_style = rng.choices(["near", "wide", "tiny", "tie", "coincident"], [70, 8, 8, 10, 4])[0]
        velocity_style = rng.choices(["random", "short", "zero", "huge"], [60, 30, 5, 5])[0]
        mass_style = rng.choices(["normal", "huge", "tiny", "negative"], [85, 6, 5, 4])[0]
        index = None
        loaded_slots = [slot for slot in range(I_SLOTS) if tile.loaded[slot]]
        if loaded_slots and rng.random() < 0.05:
            # the i particle itself, or a distinct one with the same position
            source = tile.slots[rng.choice(loaded_slots)]
            if rng.random() < 0.5:
                j_particle = model.Particle(source.position, source.velocity, generator.mass(mass_style), source.index)
            else:
                j_particle = model.Particle(source.position, generator.velocity(velocity_style),
                                            generator.mass(mass_style), generator.index())
        else:
            j_particle = particle(generator, base, generator.offset(offset_style, r_out),
                                  generator.velocity(velocity_style), generator.mass(mass_style), index)
        gap = 0 if rng.random() < 0.8 else rng.randint(1, 12)
        bench.j_record(j_particle, gap)
        if mid_reset and number == records // 2:
            bench.reset()
            return
    bench.end()


def write_hex(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def pair_line(line):
    """known, then every checked value, in the testbench's field order."""
    if not line["known"]:
        return "0"
    trace = line["trace"]
    fields = []
    for name in ("dxf", "dv", "p", "t"):
        fields.extend((24, trace[name][c]) for c in range(3))
    fields += [(24, trace["r2"]), (24, trace["dd"]), (24, trace["s"]), (20, trace["q"])]
    fields += [(24, trace["g0"]), (20, trace["g1"]), (20, trace["mg1"]), (24, trace["a"]), (20, trace["b"])]
    fields.extend((24, trace["f"][c]) for c in range(3))
    for name in ("e", "h", "k"):
        fields.extend((20, trace[name][c]) for c in range(3))
    word = 1
    for width, value in fields:
        word = (word << width) | value
    return "%X" % word


def kernel_vectors(path, rng):
    """Every positive s below 1, and a sample of negative s, zero and s >= 1."""
    codes = [(exponent << 15) | fraction for exponent in range(1, 127) for fraction in range(1 << 15)]
    codes += [rng.getrandbits(24) for _ in range(20000)]
    codes += [fraction for fraction in range(0, 1 << 15, 97)]
    with open(path, "w") as handle:
        for code in codes:
            g0, g1 = model.kernel(code)
            handle.write("%06X%06X%05X\n" % (code, g0, g1))
    return len(codes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sweeps", type=int, default=40)
    parser.add_argument("--records", type=int, default=60)
    parser.add_argument("--slots", type=int, default=2)
    parser.add_argument("--kernel", action="store_true")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.kernel:
        os.makedirs(arguments.out, exist_ok=True)
        count = kernel_vectors(os.path.join(arguments.out, "kernel.hex"), random.Random(arguments.seed))
        with open(os.path.join(arguments.out, "kernel_size.txt"), "w") as handle:
            handle.write("%d\n" % count)
        print("kernel vectors %d" % count)
        return

    global I_SLOTS, J_PERIOD
    I_SLOTS = arguments.slots
    J_PERIOD = 3 * I_SLOTS
    rng = random.Random(arguments.seed)
    bench = Bench(rng)
    generator = Generator(rng)
    bench.reset()
    for number in range(arguments.sweeps):
        sweep(bench, generator, arguments.records, mid_reset=(number == arguments.sweeps // 2))
    bench.close()

    os.makedirs(arguments.out, exist_ok=True)
    write_hex(os.path.join(arguments.out, "stimulus.hex"), ["%031X" % word for word in bench.cycles])
    write_hex(os.path.join(arguments.out, "pairs.hex"), [pair_line(line) for line in bench.pairs])
    write_hex(os.path.join(arguments.out, "candidates.hex"),
              ["%08X%01X%01X%05X%01X" % (cycle, end, slot, index, flags)
               for cycle, end, slot, index, flags in bench.candidates])
    write_hex(os.path.join(arguments.out, "drains.hex"), ["%016X" % word for words in bench.drains for word in words])
    with open(os.path.join(arguments.out, "sizes.txt"), "w") as handle:
        handle.write("%d %d %d %d\n" % (len(bench.cycles), len(bench.pairs), len(bench.candidates), len(bench.drains)))
    for name in sorted(COUNTERS.counts):
        print("%-24s %d" % (name, COUNTERS.counts[name]))
    print("cycles %d pairs %d candidates %d sweeps drained %d" %
          (len(bench.cycles), len(bench.pairs), len(bench.candidates), len(bench.drains)))


if __name__ == "__main__":
    main()
