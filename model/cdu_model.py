#!/usr/bin/env python3
# ============================================================================
# cdu_model.py  Transaction-level reference model of the collision unit
# ============================================================================

import argparse
import sys

HOT_NODES     = 1024
ADDRESS_LIMIT = 1 << 15
STACK_DEPTH   = 12
HIT_MAX       = 15

FLAG_LIMIT    = 1 << 22
FLAG_OVERFLOW = 1 << 23
FLAG_ERROR    = 1 << 24

CLEAN         = 0
CORRECTED     = 1
UNCORRECTABLE = 2


# ----------------------------------------------------------------------------
# Bit helpers
# ----------------------------------------------------------------------------

def popcount(value):
    return bin(value).count("1")


def lowest_bit(mask):
    return (mask & -mask).bit_length() - 1


def rank(mask, index):
    return popcount(mask & ((1 << index) - 1))


def even_parity(value):
    return popcount(value) & 1


# ----------------------------------------------------------------------------
# Node word
# ----------------------------------------------------------------------------

def node_word(occupied, stored, base):
    return (base & 0x7FFF) << 16 | (stored & occupied & 0xFF) << 8 | occupied & 0xFF


def node_fields(word):
    occupied = word & 0xFF
    stored = (word >> 8) & 0xFF
    base = (word >> 16) & 0x7FFF
    return occupied, stored, base


# ----------------------------------------------------------------------------
# Sphere word and result word
# ----------------------------------------------------------------------------

class Sphere:
    def __init__(self, cx, cy, cz, radius, ident, pose=0, limit=0, pose_start=0, reserved=0):
        self.center = (cx, cy, cz)
        self.radius = radius
        self.ident = ident
        self.pose = pose
        self.limit = limit
        self.pose_start = pose_start
        self.reserved = reserved

    @classmethod
    def from_word(cls, word):
        return cls(cx=word & 0xFFFF,
                   cy=(word >> 16) & 0xFFFF,
                   cz=(word >> 32) & 0xFFFF,
                   radius=(word >> 48) & 0xFFFF,
                   ident=(word >> 64) & 0xFFFF,
                   pose=(word >> 80) & 0x3,
                   limit=(word >> 82) & 0xF,
                   pose_start=(word >> 86) & 0x1,
                   reserved=word >> 87)

    def word(self):
        cx, cy, cz = self.center
        return (cx
                | cy << 16
                | cz << 32
                | self.radius << 48
                | self.ident << 64
                | self.pose << 80
                | self.limit << 82
                | self.pose_start << 86
                | self.reserved << 87)


def result_word(ident, pose, hits, flags):
    return (ident & 0xFFFF) | (pose & 0x3) << 16 | (hits & 0xF) << 18 | flags


# ----------------------------------------------------------------------------
# Load beats and node stores
# ----------------------------------------------------------------------------

class Beat:
    def __init__(self, address, word, last=0, bit_a=0, flip_a=0, parity_flip=0, bit_b=0, flip_b=0):
        self.address = address
        self.word = word
        self.last = last
        self.bit_a = bit_a
        self.flip_a = flip_a
        self.parity_flip = parity_flip
        self.bit_b = bit_b
        self.flip_b = flip_b

    @classmethod
    def from_value(cls, value):
        return cls(address=(value >> 32) & 0x7FFF,
                   word=value & 0xFFFFFFFF,
                   last=(value >> 47) & 1,
                   bit_a=(value >> 48) & 0x3F,
                   flip_a=(value >> 54) & 1,
                   parity_flip=(value >> 55) & 1,
                   bit_b=(value >> 56) & 0x3F,
                   flip_b=(value >> 62) & 1)

    def value(self):
        return (self.word
                | self.address << 32
                | self.last << 47
                | self.bit_a << 48
                | self.flip_a << 54
                | self.parity_flip << 55
                | self.bit_b << 56
                | self.flip_b << 62)

    def flip_mask(self):
        mask = 0
        if self.flip_a:
            mask ^= 1 << self.bit_a
        if self.flip_b:
            mask ^= 1 << self.bit_b
        return mask


class Stores:
    """Full store as (word, flipped codeword bits); hot store as 34-bit entries."""

    def __init__(self):
        self.full = {}
        self.hot = {}

    @classmethod
    def from_beats(cls, beats):
        stores = cls()
        for beat in beats:
            stores.write(beat)
        return stores

    def write(self, beat):
        flips = beat.flip_mask()
        if flips >> 39:
            raise ValueError("codeword bit above 38 at address %d" % beat.address)
        self.full[beat.address] = (beat.word, flips)
        if beat.address < HOT_NODES:
            low_parity = even_parity(beat.word & 0xFFFF) ^ beat.parity_flip
            high_parity = even_parity(beat.word >> 16)
            self.hot[beat.address] = beat.word | low_parity << 32 | high_parity << 33

    def read_hot(self, address):
        entry = self.hot[address]
        word = entry & 0xFFFFFFFF
        low_good = even_parity(word & 0xFFFF) == (entry >> 32) & 1
        high_good = even_parity(word >> 16) == (entry >> 33) & 1
        good = low_good and high_good
        return word, good

    def read_full(self, address):
        word, flips = self.full[address]
        errors = popcount(flips)
        if errors == 0:
            return word, CLEAN
        if errors == 1:
            return word, CORRECTED
        if errors == 2:
            return None, UNCORRECTABLE
        raise ValueError("more than two flipped bits at address %d" % address)


# ----------------------------------------------------------------------------
# Child touch test
# ----------------------------------------------------------------------------

def axis_distance(center, low, high):
    if center < low:
        return low - center
    if center > high:
        return center - high
    return 0


def touched_children(level, origin, sphere):
    half = 1 << (15 - level)
    squares = []
    for axis in range(3):
        low = origin[axis]
        center = sphere.center[axis]
        lower = axis_distance(center, low, low + half - 1)
        upper = axis_distance(center, low + half, low + 2 * half - 1)
        squares.append((lower * lower, upper * upper))
    limit = sphere.radius * sphere.radius
    mask = 0
    for child in range(8):
        total = (squares[0][child & 1]
                 + squares[1][(child >> 1) & 1]
                 + squares[2][(child >> 2) & 1])
        if total <= limit:
            mask |= 1 << child
    return mask


def child_origin(origin, level, child):
    half = 1 << (15 - level)
    return tuple(origin[axis] + ((child >> axis) & 1) * half for axis in range(3))


# ----------------------------------------------------------------------------
# Traversal of one sphere
# ----------------------------------------------------------------------------

class Outcome:
    def __init__(self):
        self.result = 0
        self.hits = 0
        self.flags = 0
        self.visits = 0
        self.hot_visits = 0
        self.corrected = 0
        self.uncorrectable = 0
        self.parity = 0
        self.trace = []

    def expected_value(self):
        return self.result | self.visits << 32


class Visit:
    def __init__(self, address, level, origin, source):
        self.address = address
        self.level = level
        self.origin = origin
        self.source = source
        self.hits = 0

    def __repr__(self):
        return "Visit(%d, level %d, %s, %s)" % (self.address, self.level, self.origin, self.source)


def read_node(stores, address, outcome):
    if address not in stores.full:
        raise KeyError("visit of unloaded address %d" % address)
    if address < HOT_NODES:
        word, good = stores.read_hot(address)
        if good:
            outcome.hot_visits += 1
            return word, "hot"
        outcome.parity += 1
        source = "hot parity, full"
    else:
        source = "full"
    word, status = stores.read_full(address)
    if status == CORRECTED:
        outcome.corrected += 1
        source += " corrected"
    if status == UNCORRECTABLE:
        outcome.uncorrectable += 1
        source += " uncorrectable"
    return word, source


def run_sphere(stores, sphere):
    outcome = Outcome()
    hits = 0
    flags = 0
    stack = []
    address = 0
    level = 0
    origin = (0, 0, 0)

    while True:
        if address >= ADDRESS_LIMIT:
            raise ValueError("child address %d out of range" % address)
        word, source = read_node(stores, address, outcome)
        visit = Visit(address, level, origin, source)
        outcome.trace.append(visit)
        outcome.visits += 1
        if word is None:
            flags = FLAG_ERROR
            break

        occupied, stored, base = node_fields(word)
        touched = touched_children(level, origin, sphere)
        full_hits = touched & occupied & ~stored & 0xFF
        descend = touched & occupied & stored
        visit.hits = popcount(full_hits)
        hits = min(HIT_MAX, hits + visit.hits)

        if sphere.limit != 0 and hits >= sphere.limit:
            flags = FLAG_LIMIT
            break
        if descend != 0 and level == STACK_DEPTH:
            flags = FLAG_OVERFLOW
            break

        # push
        if descend != 0:
            child = lowest_bit(descend)
            nodemask = occupied & stored
            stack.append([base, descend & ~(1 << child), nodemask])
            address = base + rank(nodemask, child)
            origin = child_origin(origin, level, child)
            level += 1
            continue

        # pop
        entry_level = None
        for index in range(level - 1, -1, -1):
            if stack[index][1] != 0:
                entry_level = index
                break
        if entry_level is None:
            break
        entry = stack[entry_level]
        child = lowest_bit(entry[1])
        entry[1] &= ~(1 << child)
        del stack[entry_level + 1:]
        keep = ~((1 << (16 - entry_level)) - 1) & 0xFFFF
        parent_origin = tuple(value & keep for value in origin)
        address = entry[0] + rank(entry[2], child)
        origin = child_origin(parent_origin, entry_level, child)
        level = entry_level + 1

    outcome.hits = hits
    outcome.flags = flags
    outcome.result = result_word(sphere.ident, sphere.pose, hits, flags)
    return outcome


# ----------------------------------------------------------------------------
# Whole case
# ----------------------------------------------------------------------------

class Totals:
    def __init__(self):
        self.corrected = 0
        self.uncorrectable = 0
        self.parity = 0
        self.overflow = 0
        self.hot_visits = 0

    def add(self, outcome):
        self.corrected += outcome.corrected
        self.uncorrectable += outcome.uncorrectable
        self.parity += outcome.parity
        self.overflow += 1 if outcome.flags & FLAG_OVERFLOW else 0
        self.hot_visits += outcome.hot_visits

    def values(self):
        return [self.corrected, self.uncorrectable, self.parity, self.overflow, self.hot_visits]


def run_case(stores, spheres):
    outcomes = [run_sphere(stores, sphere) for sphere in spheres]
    totals = Totals()
    for outcome in outcomes:
        totals.add(outcome)
    return outcomes, totals


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def load_case(prefix):
    beats = [Beat.from_value(value) for value in read_hex(prefix + ".tree.hex")]
    spheres = [Sphere.from_word(value) for value in read_hex(prefix + ".sph.hex")]
    return beats, spheres


def expected_lines(outcomes, totals):
    return [outcome.expected_value() for outcome in outcomes], totals.values()


def visit_statistics(outcomes):
    counts = sorted(outcome.visits for outcome in outcomes)
    if not counts:
        return {}
    return {"spheres": len(counts),
            "mean": sum(counts) / len(counts),
            "min": counts[0],
            "median": counts[len(counts) // 2],
            "max": counts[-1],
            "total": sum(counts)}


def bank_spread(outcomes, banks=4):
    spread = [0] * banks
    for outcome in outcomes:
        for visit in outcome.trace:
            if visit.address < HOT_NODES:
                spread[visit.address % banks] += 1
    return spread


def full_bank_spread(outcomes):
    spread = [0] * 16
    for outcome in outcomes:
        for visit in outcome.trace:
            if visit.address >= HOT_NODES or "full" in visit.source:
                spread[visit.address & 0xF] += 1
    return spread


def describe_flags(flags):
    names = []
    if flags & FLAG_LIMIT:
        names.append("LIMIT")
    if flags & FLAG_OVERFLOW:
        names.append("OVERFLOW")
    if flags & FLAG_ERROR:
        names.append("ERROR")
    return ",".join(names) or "-"


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def command_expect(arguments):
    beats, spheres = load_case(arguments.prefix)
    outcomes, totals = run_case(Stores.from_beats(beats), spheres)
    expected, counters = expected_lines(outcomes, totals)
    write_hex(arguments.prefix + ".exp.hex", expected, 16)
    write_hex(arguments.prefix + ".cnt.hex", counters, 8)
    return 0


def command_check(arguments):
    failures = 0
    for prefix in arguments.prefixes:
        beats, spheres = load_case(prefix)
        outcomes, totals = run_case(Stores.from_beats(beats), spheres)
        expected, counters = expected_lines(outcomes, totals)
        stored_expected = read_hex(prefix + ".exp.hex")
        stored_counters = read_hex(prefix + ".cnt.hex")
        mismatches = 0
        if len(stored_expected) != len(expected):
            print("%s: %d expected lines for %d spheres" % (prefix, len(stored_expected), len(expected)))
            mismatches += 1
        for index, (model, stored) in enumerate(zip(expected, stored_expected)):
            if model != stored:
                print("%s: sphere line %d: model %016x, file %016x" % (prefix, index, model, stored))
                mismatches += 1
        if stored_counters != counters:
            print("%s: counters: model %s, file %s" % (prefix, counters, stored_counters))
            mismatches += 1
        print("%s: %s" % (prefix, "match" if mismatches == 0 else "%d mismatches" % mismatches))
        failures += mismatches
    return 1 if failures else 0


def command_trace(arguments):
    beats, spheres = load_case(arguments.prefix)
    stores = Stores.from_beats(beats)
    selected = [sphere for sphere in spheres if arguments.ident is None or sphere.ident == arguments.ident]
    for sphere in selected:
        outcome = run_sphere(stores, sphere)
        print("sphere %d  center %s  radius %d  limit %d  result %08x  hits %d  flags %s  visits %d"
              % (sphere.ident, sphere.center, sphere.radius, sphere.limit, outcome.result,
                 outcome.hits, describe_flags(outcome.flags), outcome.visits))
        if arguments.ident is not None:
            for visit in outcome.trace:
                print("  address %5d  level %2d  origin %-21s  hits %d  %s"
                      % (visit.address, visit.level, visit.origin, visit.hits, visit.source))
    return 0


def command_stats(arguments):
    beats, spheres = load_case(arguments.prefix)
    outcomes, totals = run_case(Stores.from_beats(beats), spheres)
    statistics = visit_statistics(outcomes)
    print("nodes %d  spheres %d" % (len(beats), len(spheres)))
    print("visits  mean %.2f  min %d  median %d  max %d  total %d"
          % (statistics["mean"], statistics["min"], statistics["median"],
             statistics["max"], statistics["total"]))
    print("hot banks %s" % bank_spread(outcomes))
    print("full banks %s  misses %d" % (full_bank_spread(outcomes), sum(full_bank_spread(outcomes))))
    flags = {}
    for outcome in outcomes:
        name = describe_flags(outcome.flags)
        flags[name] = flags.get(name, 0) + 1
    print("exits %s" % sorted(flags.items()))
    print("counters corr %d  uncorr %d  parity %d  overflow %d  hot visits %d" % tuple(totals.values()))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the collision unit.")
    commands = parser.add_subparsers(dest="command", required=True)

    expect = commands.add_parser("expect", help="write PREFIX.exp.hex and PREFIX.cnt.hex")
    expect.add_argument("prefix", help="case path without suffix, e.g. tests/cases/small")
    expect.set_defaults(function=command_expect)

    check = commands.add_parser("check", help="compare case files with the model")
    check.add_argument("prefixes", nargs="+")
    check.set_defaults(function=command_check)

    trace = commands.add_parser("trace", help="print results, or the visits of one sphere")
    trace.add_argument("prefix")
    trace.add_argument("ident", nargs="?", type=lambda text: int(text, 0))
    trace.set_defaults(function=command_trace)

    stats = commands.add_parser("stats", help="visit statistics and bank spread")
    stats.add_argument("prefix")
    stats.set_defaults(function=command_stats)

    arguments = parser.parse_args(argv)
    return arguments.function(arguments)


if __name__ == "__main__":
    sys.exit(main())
