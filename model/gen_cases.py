#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Test case generator for the collision unit testbench
# ============================================================================

import os
import random
import sys
import textwrap
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cdu_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR   = os.path.join(REPOSITORY, "tests", "cases")
CUBE_MAX   = 0xFFFF


# ----------------------------------------------------------------------------
# Tree construction and layout
# ----------------------------------------------------------------------------

class TreeNode:
    def __init__(self, occupied=0, children=None):
        self.occupied = occupied
        self.children = dict(children or {})
        self.level = 0
        self.origin = (0, 0, 0)
        self.address = 0
        self.base = 0

    @property
    def stored(self):
        mask = 0
        for child in self.children:
            mask |= 1 << child
        return mask

    def size(self):
        return 1 << (16 - self.level)

    def word(self):
        if self.stored & ~self.occupied:
            raise ValueError("stored child without occupancy at address %d" % self.address)
        return model.node_word(self.occupied, self.stored, self.base)


def breadth_first_placement(miss_from_level=None):
    """Children follow their parents in address order; deep levels may start at 1024."""

    def place(level, next_free, count):
        if miss_from_level is not None and level >= miss_from_level:
            return max(next_free, model.HOT_NODES)
        return next_free

    return place


def layout(root, placement=None):
    place = placement or breadth_first_placement()
    root.level = 0
    root.origin = (0, 0, 0)
    root.address = 0
    next_free = 1
    nodes = []
    queue = deque([root])
    while queue:
        node = queue.popleft()
        nodes.append(node)
        node.base = 0
        if node.children:
            node.base = place(node.level + 1, next_free, len(node.children))
            next_free = max(next_free, node.base + len(node.children))
        for offset, (child, kid) in enumerate(sorted(node.children.items())):
            kid.level = node.level + 1
            kid.origin = model.child_origin(node.origin, node.level, child)
            kid.address = node.base + offset
            queue.append(kid)
    addresses = [node.address for node in nodes]
    if len(set(addresses)) != len(addresses) or max(addresses) >= model.ADDRESS_LIMIT:
        raise ValueError("node addresses overlap or exceed the address range")
    return sorted(nodes, key=lambda node: node.address)


def random_tree(rng, max_nodes, occupied_probability, stored_probability, max_level, empty_probability=0.0):
    root = TreeNode()
    count = 1
    queue = deque([root])
    while queue:
        node = queue.popleft()
        table_level = min(node.level, len(occupied_probability) - 1)
        occupied = 0
        for child in range(8):
            if rng.random() < occupied_probability[table_level]:
                occupied |= 1 << child
        if occupied == 0 and rng.random() >= empty_probability:
            occupied = 1 << rng.randrange(8)
        node.occupied = occupied
        if node.level >= max_level:
            continue
        table_level = min(node.level, len(stored_probability) - 1)
        for child in range(8):
            if not (occupied >> child) & 1 or count >= max_nodes:
                continue
            if rng.random() < stored_probability[table_level]:
                kid = TreeNode()
                kid.level = node.level + 1
                node.children[child] = kid
                count += 1
                queue.append(kid)
    return root


def tree_beats(nodes, faults=None):
    faults = faults or {}
    beats = [model.Beat(node.address, node.word(), **faults.get(node.address, {})) for node in nodes]
    beats[-1].last = 1
    return beats


# ----------------------------------------------------------------------------
# Spheres
# ----------------------------------------------------------------------------

def clamp(value, low=0, high=CUBE_MAX):
    return max(low, min(high, value))


def point_near(rng, node, margin):
    size = node.size()
    return tuple(clamp(node.origin[axis] + rng.randrange(-margin, size + margin)) for axis in range(3))


def random_radius(rng, size, large=True):
    choice = rng.random()
    if not large:
        choice *= 0.97
    if choice < 0.05:
        return 0
    if choice < 0.30:
        return rng.randrange(0, size // 8 + 1)
    if choice < 0.70:
        return rng.randrange(size // 8, size // 2 + 1)
    if choice < 0.97:
        return clamp(rng.randrange(size // 2, 2 * size + 1))
    return rng.randrange(0x4000, 0x10000)


def random_limit(rng):
    if rng.random() < 0.5:
        return 0
    return rng.choice([1, 1, 2, 3, 4, 6, 8, 12, 15])


def assign_poses(rng, spheres):
    pose = 0
    remaining = 0
    for sphere in spheres:
        if remaining == 0:
            pose = (pose + 1) % 4
            remaining = rng.randrange(4, 17)
            sphere.pose_start = 1
        else:
            sphere.pose_start = 0
        sphere.pose = pose
        remaining -= 1


def random_identities(rng, count):
    return rng.sample(range(1 << 16), count)


def aimed_spheres(rng, nodes, count, limit=random_limit, reserved=True, large=True):
    levels = {}
    for node in nodes:
        levels.setdefault(node.level, []).append(node)
    identities = random_identities(rng, count)
    spheres = []
    for ident in identities:
        node = rng.choice(levels[rng.choice(sorted(levels))])
        size = node.size()
        center = point_near(rng, node, size // 4 + 1)
        sphere = model.Sphere(*center, radius=random_radius(rng, size, large), ident=ident,
                              limit=limit(rng))
        if reserved:
            sphere.reserved = rng.getrandbits(41)
        spheres.append(sphere)
    assign_poses(rng, spheres)
    return spheres


# ----------------------------------------------------------------------------
# Case output
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, summary, beats, spheres, notes=None):
        self.name = name
        self.summary = summary
        self.beats = beats
        self.spheres = spheres
        self.notes = notes or []
        self.outcomes, self.totals = model.run_case(model.Stores.from_beats(beats), spheres)

    def statistics(self):
        return model.visit_statistics(self.outcomes)

    def exits(self):
        counts = {}
        for outcome in self.outcomes:
            name = model.describe_flags(outcome.flags)
            counts[name] = counts.get(name, 0) + 1
        return counts

    def write(self, directory):
        identities = [sphere.ident for sphere in self.spheres]
        if len(set(identities)) != len(identities):
            raise ValueError("%s: sphere IDs are not unique" % self.name)
        prefix = os.path.join(directory, self.name)
        expected, counters = model.expected_lines(self.outcomes, self.totals)
        model.write_hex(prefix + ".tree.hex", [beat.value() for beat in self.beats], 16)
        model.write_hex(prefix + ".sph.hex", [sphere.word() for sphere in self.spheres], 32)
        model.write_hex(prefix + ".exp.hex", expected, 16)
        model.write_hex(prefix + ".cnt.hex", counters, 8)

    def report(self):
        statistics = self.statistics()
        hot = sum(1 for beat in self.beats if beat.address < model.HOT_NODES)
        print("%-12s nodes %5d (hot %4d)  spheres %4d  visits mean %6.2f  min %4d  median %4d  max %5d"
              % (self.name, len(self.beats), hot, len(self.spheres), statistics["mean"],
                 statistics["min"], statistics["median"], statistics["max"]))
        print("%-12s exits %s" % ("", sorted(self.exits().items())))
        print("%-12s counters corr %d uncorr %d parity %d overflow %d hot visits %d"
              % (("",) + tuple(self.totals.values())))
        print("%-12s hot banks %s  full banks %s"
              % ("", model.bank_spread(self.outcomes), model.full_bank_spread(self.outcomes)))


# ----------------------------------------------------------------------------
# Directed case
# ----------------------------------------------------------------------------

def directed_case():
    # chain from level 1 to a level 12 node whose child 0 is stored
    bottom = TreeNode(0xFF)
    chain = TreeNode(0x03, {0: bottom})
    for _ in range(11):
        chain = TreeNode(0x81, {0: chain})

    review_node = TreeNode(0xB6, {
        1: TreeNode(0xFF),
        2: TreeNode(0x2F),
        4: TreeNode(0x01, {0: TreeNode(0x80)}),
        5: TreeNode(0x10),
        7: TreeNode(0x01),
    })
    mixed_node = TreeNode(0xFF, {child: TreeNode(1 << (7 ^ child)) for child in (1, 2, 4, 5, 7)})
    sparse_node = TreeNode(0x01, {0: TreeNode(0x80)})
    saturating_node = TreeNode(0xFF, {child: TreeNode(0xFF) for child in range(4)})

    root = TreeNode(0xEF, {0: review_node, 1: mixed_node, 2: chain, 5: sparse_node, 7: saturating_node})
    nodes = layout(root)

    sphere_table = [
        ((16384, 16384, 16384), 2, 0, "node 1011_0110, five stored children visited, three hits"),
        ((16384, 16384, 16384), 2, 1, "same, hit limit 1 reached at the third visit"),
        ((16384, 16384, 16384), 2, 3, "same, hit limit 3 reached at child 7 (base + 4)"),
        ((16384, 16384, 16384), 2, 2, "same, hit limit 2 reached at the fourth visit"),
        ((16384, 16384, 16384), 1, 0, "same centre, radius 1 touches four children"),
        ((49152, 16384, 16384), 2, 0, "node with occupancy 1111_1111 and stored 1011_0110"),
        ((49152, 16384, 16384), 2, 5, "same, hit limit 5"),
        ((0, 32768, 0), 0, 0, "chain to level 12, descent needed: OVERFLOW"),
        ((8, 32768, 0), 0, 0, "chain to level 12, FULL child only: one hit, no flag"),
        ((8, 32769, 0), 1, 0, "level 12 with a hit and a descent: OVERFLOW"),
        ((8, 32769, 0), 1, 1, "level 12 with a hit and a descent, limit 1: LIMIT wins"),
        ((8, 32769, 0), 1, 2, "same, limit 2: OVERFLOW with one hit"),
        ((36000, 4000, 36000), 2000, 0, "tree exhausted after three visits, no hit"),
        ((1000, 1000, 50000), 100, 0, "empty root child only, no hit"),
        ((49152, 49152, 49152), 20000, 0, "hit count saturates at 15"),
        ((49152, 49152, 49152), 20000, 15, "hit limit 15"),
        ((49152, 49152, 49152), 20000, 3, "hit limit 3 passed with six hits"),
        ((49152, 49152, 49152), 20000, 1, "hit limit 1 at the root's FULL children"),
        ((40958, 8189, 40954), 7, 0, "distance squared 49, radius 7: touched"),
        ((40958, 8189, 40954), 6, 0, "distance squared 49, radius 6: not touched"),
        ((49154, 16387, 45000), 5, 0, "distance squared 25 beyond the upper edge, radius 5: touched"),
        ((49154, 16387, 45000), 4, 0, "same, radius 4: not touched"),
        ((0, 0, 0), 0, 0, "corner 0,0,0 radius 0"),
        ((65535, 65535, 65535), 0, 0, "corner 65535 radius 0, FULL child"),
        ((65535, 0, 0), 0, 0, "corner 65535,0,0 radius 0"),
        ((0, 65535, 0), 0, 0, "corner 0,65535,0 radius 0"),
        ((0, 0, 65535), 0, 0, "corner 0,0,65535 radius 0, EMPTY root child"),
        ((65535, 0, 65535), 0, 0, "corner 65535,0,65535 radius 0"),
        ((0, 65535, 65535), 0, 0, "corner 0,65535,65535 radius 0, FULL root child"),
        ((65535, 65535, 0), 0, 0, "corner 65535,65535,0 radius 0, FULL root child"),
        ((0, 0, 0), 65535, 0, "corner 0,0,0 radius 65535"),
        ((65535, 65535, 65535), 65535, 0, "corner 65535 radius 65535"),
        ((32768, 32768, 32768), 65535, 0, "centre of the cube, radius 65535"),
        ((32767, 32767, 32767), 1, 0, "centre point between the root's children"),
        ((65535, 65535, 65535), 65535, 15, "corner 65535 radius 65535, hit limit 15"),
        ((40860, 8092, 40860), 173, 0, "distance squared 30000, radius 173: not touched"),
        ((40860, 8092, 40860), 174, 0, "distance squared 30000, radius 174: touched"),
    ]

    spheres = []
    notes = []
    for index, (center, radius, limit, text) in enumerate(sphere_table):
        ident = 0xFFFF if index == len(sphere_table) - 1 else index + 1
        sphere = model.Sphere(*center, radius=radius, ident=ident, limit=limit,
                              pose=index % 4, pose_start=1 if index % 4 == 0 else 0)
        spheres.append(sphere)
        notes.append((ident, text))

    return Case("directed", "Hand-built tree of %d nodes and %d spheres, one feature each." %
                (len(nodes), len(spheres)), tree_beats(nodes), spheres, notes)


# ----------------------------------------------------------------------------
# Random cases
# ----------------------------------------------------------------------------

def small_case():
    rng = random.Random(1101)
    root = random_tree(rng, 150, [1.0, 0.6, 0.5], [1.0, 0.5, 0.35, 0.3], max_level=6, empty_probability=0.2)
    nodes = layout(root, breadth_first_placement(miss_from_level=4))
    spheres = aimed_spheres(rng, nodes, 40)
    summary = ("Tree of %d nodes, levels 4 and deeper at 1024 and above, and %d spheres." %
               (len(nodes), len(spheres)))
    return Case("small", summary, tree_beats(nodes), spheres)


def random_hot_case():
    rng = random.Random(2202)
    root = random_tree(rng, 1000, [1.0, 0.6, 0.55, 0.5], [1.0, 0.6, 0.45, 0.4, 0.35],
                       max_level=12, empty_probability=0.1)
    nodes = layout(root)
    spheres = aimed_spheres(rng, nodes, 400)
    summary = "Random tree of %d nodes within the hot store and %d spheres." % (len(nodes), len(spheres))
    return Case("random_hot", summary, tree_beats(nodes), spheres)


def random_miss_case():
    rng = random.Random(3303)
    root = random_tree(rng, 12000, [1.0, 0.55, 0.5], [1.0, 0.6, 0.5, 0.45, 0.45, 0.42],
                       max_level=12, empty_probability=0.05)
    nodes = layout(root)
    deep = [node for node in nodes if node.level >= 4]
    spheres = aimed_spheres(rng, deep, 400, large=False)
    summary = "Random tree of %d nodes, most of them at 1024 and above, and %d spheres." % (len(nodes), len(spheres))
    return Case("random_miss", summary, tree_beats(nodes), spheres)


# ----------------------------------------------------------------------------
# Full-store bank case
# ----------------------------------------------------------------------------

MISS_BANK        = 5
MISS_CHAIN_LEVEL = 3
MISS_CHAIN_DEPTH = 7


def one_bank_placement(bank):
    slot = [0]

    def place(level, next_free, count):
        if level < MISS_CHAIN_LEVEL:
            return next_free
        if count != 1:
            raise ValueError("chain nodes hold one stored child")
        address = model.HOT_NODES + 16 * slot[0] + bank
        slot[0] += 1
        return address

    return place


def spread_placement():
    """Chain nodes at consecutive addresses from 1024, so chain k stays in bank k mod 16."""
    slot = [0]

    def place(level, next_free, count):
        if level < MISS_CHAIN_LEVEL:
            return next_free
        if count != 1:
            raise ValueError("chain nodes hold one stored child")
        address = model.HOT_NODES + slot[0]
        slot[0] += 1
        return address

    return place


def chain_tree(rng):
    root = TreeNode(0xFF)
    ends = []
    for child in range(8):
        upper = TreeNode(0xFF)
        root.children[child] = upper
        for grandchild in range(8):
            middle = TreeNode(0)
            upper.children[grandchild] = middle
            node = middle
            for _ in range(MISS_CHAIN_DEPTH):
                position = rng.randrange(8)
                node.occupied = 1 << position | 1 << rng.randrange(8)
                kid = TreeNode(0)
                node.children[position] = kid
                node = kid
            node.occupied = rng.randrange(1, 256)
            ends.append(node)
    return root, ends


def chain_spheres(rng, ends, count):
    identities = random_identities(rng, count)
    spheres = []
    for index, ident in enumerate(identities):
        end = ends[index % len(ends)] if index < len(ends) else rng.choice(ends)
        size = end.size()
        center = point_near(rng, end, 0)
        sphere = model.Sphere(*center, radius=rng.randrange(0, size // 2 + 1), ident=ident)
        spheres.append(sphere)
    assign_poses(rng, spheres)
    return spheres


def miss_spread_case():
    rng = random.Random(4414)
    root, ends = chain_tree(rng)
    nodes = layout(root, spread_placement())
    spheres = chain_spheres(rng, ends, 384)
    summary = ("Tree of %d nodes whose 64 chains below level 2 spread over the full-store banks, "
               "and %d spheres that each follow one chain." % (len(nodes), len(spheres)))
    return Case("miss_spread", summary, tree_beats(nodes), spheres)


def miss_bank_case():
    rng = random.Random(4404)
    root, ends = chain_tree(rng)
    nodes = layout(root, one_bank_placement(MISS_BANK))
    spheres = chain_spheres(rng, ends, 128)
    summary = ("Tree of %d nodes whose 64 chains below level 2 all sit in full-store bank %d, "
               "and %d spheres that each follow one chain." % (len(nodes), MISS_BANK, len(spheres)))
    return Case("miss_bank", summary, tree_beats(nodes), spheres)


# ----------------------------------------------------------------------------
# Error case
# ----------------------------------------------------------------------------

def visited_addresses(outcomes, most_visits=None):
    counts = {}
    for outcome in outcomes:
        if most_visits is not None and outcome.visits > most_visits:
            continue
        for visit in outcome.trace:
            counts[visit.address] = counts.get(visit.address, 0) + 1
    return counts


def ecc_case():
    rng = random.Random(5505)
    root = random_tree(rng, 3000, [1.0, 0.6, 0.5], [1.0, 0.6, 0.45, 0.45, 0.45],
                       max_level=10, empty_probability=0.05)
    nodes = layout(root)
    spheres = aimed_spheres(rng, [node for node in nodes if node.level >= 3], 300)
    clean = Case("ecc", "", tree_beats(nodes), spheres)
    # faults go on nodes that short traversals read, so a large sphere that exits early loses none
    visited = visited_addresses(clean.outcomes, most_visits=60)
    by_address = {node.address: node for node in nodes}

    cold = sorted(address for address in visited if address >= model.HOT_NODES)
    cold_leaves = [address for address in cold if not by_address[address].children]
    hot = sorted(address for address in visited if 0 < address < model.HOT_NODES)
    hot_deep = [address for address in hot if by_address[address].level >= 3]
    rng.shuffle(cold)
    rng.shuffle(cold_leaves)
    rng.shuffle(hot)
    rng.shuffle(hot_deep)

    plan = []
    for bit in range(39):
        plan.append((cold, {"bit_a": bit, "flip_a": 1}, "single error, codeword bit %d" % bit))
    for bit_a, bit_b in [(0, 1), (5, 31), (12, 33), (31, 32), (32, 38), (36, 37), (7, 20), (16, 38)]:
        plan.append((cold_leaves, {"bit_a": bit_a, "flip_a": 1, "bit_b": bit_b, "flip_b": 1},
                     "double error, codeword bits %d and %d" % (bit_a, bit_b)))
    for _ in range(8):
        plan.append((hot, {"parity_flip": 1}, "hot parity flip"))
    plan.append((hot_deep, {"parity_flip": 1, "bit_a": 3, "flip_a": 1},
                 "hot parity flip and single error, codeword bit 3"))
    plan.append((hot_deep, {"parity_flip": 1, "bit_a": 9, "flip_a": 1, "bit_b": 34, "flip_b": 1},
                 "hot parity flip and double error, codeword bits 9 and 34"))
    plan.append((hot, {"bit_a": 17, "flip_a": 1},
                 "single error, codeword bit 17, good parity, so never read from the full store"))
    plan.append((hot, {"bit_a": 2, "flip_a": 1, "bit_b": 35, "flip_b": 1},
                 "double error, codeword bits 2 and 35, good parity, so never read from the full store"))

    # a fault that an earlier double error hides from every sphere moves to another node
    taken = set()
    placed = [None] * len(plan)
    for _ in range(20):
        for index, entry in enumerate(plan):
            if placed[index] is None:
                address = next(address for address in entry[0] if address not in taken)
                taken.add(address)
                placed[index] = address
        faults = {placed[index]: plan[index][1] for index in range(len(plan))}
        case = Case("ecc", "", tree_beats(nodes, faults), spheres)
        reads = visited_addresses(case.outcomes)
        unread = [index for index, address in enumerate(placed) if address not in reads]
        if not unread:
            break
        for index in unread:
            placed[index] = None
    else:
        raise ValueError("ecc: faulty nodes never read")

    case.summary = ("Random tree of %d nodes with %d faulty nodes set by the load directives, and %d spheres."
                    % (len(nodes), len(faults), len(spheres)))
    notes = [(placed[index], plan[index][2]) for index in range(len(plan))]
    case.notes = sorted(notes)
    return case


# ----------------------------------------------------------------------------
# Sustained workload
# ----------------------------------------------------------------------------

WORKLOAD_SPHERES     = 3000
WORKLOAD_VISITS_LOW  = 16
WORKLOAD_VISITS_HIGH = 40


def workload_case():
    rng = random.Random(6606)
    root = random_tree(rng, 1020, [1.0, 0.7, 0.6, 0.5], [1.0, 0.7, 0.5, 0.45, 0.4],
                       max_level=8, empty_probability=0.0)
    nodes = layout(root)
    stores = model.Stores.from_beats(tree_beats(nodes))
    targets = [node for node in nodes if 2 <= node.level <= 4]
    identities = random_identities(rng, WORKLOAD_SPHERES)
    spheres = []
    while len(spheres) < WORKLOAD_SPHERES:
        node = rng.choice(targets)
        size = node.size()
        center = point_near(rng, node, size // 8)
        sphere = model.Sphere(*center, radius=rng.randrange(size // 4, size + 1), ident=identities[len(spheres)])
        visits = model.run_sphere(stores, sphere).visits
        if WORKLOAD_VISITS_LOW <= visits <= WORKLOAD_VISITS_HIGH:
            spheres.append(sphere)
    assign_poses(rng, spheres)
    summary = ("Tree of %d nodes within the hot store and %d spheres of %d to %d visits, no hit limit."
               % (len(nodes), len(spheres), WORKLOAD_VISITS_LOW, WORKLOAD_VISITS_HIGH))
    return Case("workload", summary, tree_beats(nodes), spheres)


# ----------------------------------------------------------------------------
# Hot-store words and stack entries
# ----------------------------------------------------------------------------

# Leaf words that, between them, set and clear every node bit and both parity
# bits in every hot-store bank; bit 31 is reserved and always written 0
HOT_WORD_PATTERNS = [
    0x0000_0000,    # parity bits 0 and 0
    0x7FFF_FF00,    # base and stored bits 1, no child, parity bits 0 and 1
    0x0000_00FF,    # eight FULL children, parity bits 0 and 0
    0x0001_0001,    # one FULL child, parity bits 1 and 1
]
HOT_WORD_LEAF_BASE = 8
COMB_BASE          = 24
COMB_DEPTH         = 12


def hot_words_case():
    """Root with a comb of depth 12 under child 0 and four pattern nodes under children 3, 5, 6 and 7.

    Comb node C(L) at level L stores C(L+1) as child 0 and a leaf S(L) with one FULL
    child as child 1, so a sphere in the comb writes stack entries 1 to 11 on its way
    down and pops every one of them on its way back.
    """
    rng = random.Random(7707)
    beats = []
    pattern_children = (3, 5, 6, 7)
    root_mask = 0x01
    for child in pattern_children:
        root_mask |= 1 << child
    beats.append(model.Beat(0, model.node_word(root_mask, root_mask, 1)))

    # pattern nodes at 2 to 5, four leaves each, one leaf per hot-store bank
    for index, child in enumerate(pattern_children):
        leaf_base = HOT_WORD_LEAF_BASE + 4 * index
        beats.append(model.Beat(2 + index, model.node_word(0x0F, 0x0F, leaf_base)))
        for offset in range(4):
            beats.append(model.Beat(leaf_base + offset, HOT_WORD_PATTERNS[index]))

    # comb: C(1) at 1, then C(L+1) and S(L) side by side from COMB_BASE on
    address = 1
    for level in range(1, COMB_DEPTH):
        base = COMB_BASE + 2 * (level - 1)
        beats.append(model.Beat(address, model.node_word(0x03, 0x03, base)))
        beats.append(model.Beat(base + 1, model.node_word(0x01, 0, 0)))
        address = base
    beats.append(model.Beat(address, model.node_word(0x01, 0, 0)))

    beats.sort(key=lambda beat: beat.address)
    beats[-1].last = 1

    identities = random_identities(rng, 240)
    spheres = []
    for index, ident in enumerate(identities):
        if index % 3 == 2:
            sphere = model.Sphere(32768, 32768, 32768, radius=0xFFFF, ident=ident)
        else:
            sphere = model.Sphere(0, 0, 0, radius=0x7FFF, ident=ident)
        spheres.append(sphere)
    assign_poses(rng, spheres)
    summary = ("Tree of %d hot nodes with a comb to level 12 and leaves that set and clear "
               "every bit in each bank, and %d spheres." % (len(beats), len(spheres)))
    return Case("hot_words", summary, beats, spheres)


# ----------------------------------------------------------------------------
# Single misses to every full-store bank
# ----------------------------------------------------------------------------

SINGLE_MISS_BASE = 2048


def miss_single_case():
    """Root and eight hot nodes, each with two children in full-store banks 2k and 2k + 1."""
    rng = random.Random(8808)
    beats = [model.Beat(0, model.node_word(0xFF, 0xFF, 1))]
    spheres = []
    identities = random_identities(rng, 16)
    for child in range(8):
        base = SINGLE_MISS_BASE + 34 * child
        beats.append(model.Beat(1 + child, model.node_word(0x81, 0x81, base)))
        upper_origin = model.child_origin((0, 0, 0), 0, child)
        for offset, grandchild in enumerate((0, 7)):
            address = base + offset
            beats.append(model.Beat(address, model.node_word(0x01, 0, 0)))
            origin = model.child_origin(upper_origin, 1, grandchild)
            center = tuple(value + 0x2000 for value in origin)
            spheres.append(model.Sphere(*center, radius=1, ident=identities[2 * child + offset]))
    beats.sort(key=lambda beat: beat.address)
    beats[-1].last = 1
    spheres.sort(key=lambda sphere: sphere.center)
    assign_poses(rng, spheres)
    summary = ("Tree of %d nodes with one node in each full-store bank, and %d spheres that "
               "each miss the hot store once." % (len(beats), len(spheres)))
    return Case("miss_single", summary, beats, spheres)


# ----------------------------------------------------------------------------
# Case list
# ----------------------------------------------------------------------------

README_HEAD = """\
Test cases
==========

The files in this folder are generated by ``python3 model/gen_cases.py`` from
fixed seeds, so every run writes the same files. They are committed together
with the generator and the reference model (``model/cdu_model.py``). Change the
generator or the model and rerun it, rather than editing a file by hand.

Each case NAME has four files, in the formats of the interface specification:
``NAME.tree.hex`` holds the load beats with their error directives,
``NAME.sph.hex`` the sphere words, ``NAME.exp.hex`` the expected result word and
visit count of each sphere, and ``NAME.cnt.hex`` the expected counter totals
(CNT_CORR, CNT_UNCORR, CNT_PARITY, CNT_OVERFLOW, PERF_VISITS) when every sphere
runs once after the whole load. ``python3 model/cdu_model.py check
tests/cases/NAME`` compares the expected files with the model, and
``python3 model/cdu_model.py trace tests/cases/NAME ID`` lists the visits of one
sphere.

Trees are laid out breadth first, the children of a node contiguous at its base,
so that the nodes nearest the root take the lowest addresses.

Cases
-----

The cases are listed below with their node count, sphere count and the mean
number of node visits per sphere.
"""


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def paragraph(text):
    return textwrap.fill(text, 80) + "\n\n"


def write_readme(cases, directory):
    rows = []
    for case in cases:
        statistics = case.statistics()
        rows.append(["``%s``" % case.name, str(len(case.beats)), str(len(case.spheres)),
                     "%.1f" % statistics["mean"], case.summary])
    text = README_HEAD + "\n" + rst_table(["Case", "Nodes", "Spheres", "Visits", "Contents"], rows)

    directed = next(case for case in cases if case.name == "directed")
    text += "\nDirected spheres\n----------------\n\n" + paragraph(
             "The directed tree has a root with FULL children 3 and 6 and an EMPTY child 4. "
             "Under child 0 a node with occupancy 1011_0110 holds its stored children 1, 2, 4, 5 "
             "and 7 at its base to base + 4. Under child 1 a node with occupancy 1111_1111 stores "
             "the same five children, and its others are FULL. Child 2 leads a chain of single "
             "stored children down to a level 12 node whose child 0 is stored. Child 5 holds a "
             "sparse node, and child 7 a node with four FULL children and four children of eight "
             "FULL children each. The spheres are listed below with their expected outcome.")
    rows = []
    for (ident, note), sphere, outcome in zip(directed.notes, directed.spheres, directed.outcomes):
        rows.append(["%d" % ident, "%d %d %d" % sphere.center, str(sphere.radius), str(sphere.limit),
                     str(outcome.hits), model.describe_flags(outcome.flags), str(outcome.visits), note])
    text += rst_table(["ID", "Centre", "Radius", "Limit", "Hits", "Flags", "Visits", "Purpose"], rows)

    ecc = next(case for case in cases if case.name == "ecc")
    text += "\nInjected errors\n---------------\n\n" + paragraph(
             "The faulty nodes of ``ecc`` are listed below. Every one is read by at least one "
             "sphere. Codeword bits 0 to 31 are data and 32 to 38 check bits.")
    rows = [["%d" % address, note] for address, note in sorted(ecc.notes)]
    text += rst_table(["Address", "Fault"], rows)

    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write(text)


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    cases = [directed_case(), small_case(), random_hot_case(), random_miss_case(),
             miss_bank_case(), ecc_case(), workload_case(), hot_words_case(), miss_single_case(),
             miss_spread_case()]
    for case in cases:
        case.write(CASE_DIR)
        case.report()
    write_readme(cases, CASE_DIR)
    return 0


if __name__ == "__main__":
    sys.exit(main())
