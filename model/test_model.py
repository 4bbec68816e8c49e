#!/usr/bin/env python3
# ============================================================================
# test_model.py  Hand-computed checks of the reference model
# ============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cdu_model as model
import gen_cases

CASE_DIR = gen_cases.CASE_DIR


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def stores_from(words, faults=None):
    """words: address -> (occupied, stored, base); faults: address -> Beat keyword arguments."""
    faults = faults or {}
    beats = []
    for address in sorted(words):
        occupied, stored, base = words[address]
        beats.append(model.Beat(address, model.node_word(occupied, stored, base), **faults.get(address, {})))
    beats[-1].last = 1
    return model.Stores.from_beats(beats)


def sphere(center, radius, limit=0, ident=0x1234, pose=2):
    return model.Sphere(*center, radius=radius, ident=ident, pose=pose, limit=limit)


def addresses(outcome):
    return [visit.address for visit in outcome.trace]


def expected_result(hits, flags=0, ident=0x1234, pose=2):
    return ident | pose << 16 | hits << 18 | flags


def reference_traversal(stores, probe):
    """Recursive depth-first search, written apart from the model's stack."""
    state = {"hits": 0, "visits": []}

    def visit(address, level, origin):
        state["visits"].append(address)
        occupied, stored, base = model.node_fields(stores.read_hot(address)[0] if address < 1024
                                                   else stores.read_full(address)[0])
        half = 1 << (15 - level)
        touched = []
        for child in range(8):
            corner = [origin[axis] + ((child >> axis) & 1) * half for axis in range(3)]
            total = 0
            for axis in range(3):
                nearest = min(max(probe.center[axis], corner[axis]), corner[axis] + half - 1)
                total += (probe.center[axis] - nearest) ** 2
            touched.append(total <= probe.radius ** 2)
        for child in range(8):
            if touched[child] and (occupied >> child) & 1 and not (stored >> child) & 1:
                state["hits"] = min(15, state["hits"] + 1)
        if probe.limit and state["hits"] >= probe.limit:
            return "LIMIT"
        nodes = [child for child in range(8) if touched[child] and (occupied & stored) >> child & 1]
        if nodes and level == 12:
            return "OVERFLOW"
        stored_children = [child for child in range(8) if (occupied & stored) >> child & 1]
        for child in nodes:
            corner = tuple(origin[axis] + ((child >> axis) & 1) * half for axis in range(3))
            exit_flag = visit(base + stored_children.index(child), level + 1, corner)
            if exit_flag:
                return exit_flag
        return None

    exit_flag = visit(0, 0, (0, 0, 0))
    return state["hits"], exit_flag, state["visits"]


# ----------------------------------------------------------------------------
# Node with occupancy 1011_0110
# ----------------------------------------------------------------------------

# root children 1, 2, 4, 5 and 7 stored at base 3 to 7; each holds one FULL child
REVIEW_TREE = {
    0: (0xB6, 0xB6, 3),
    3: (1 << 6, 0, 0),
    4: (1 << 5, 0, 0),
    5: (1 << 0, 0, 0),
    6: (1 << 2, 0, 0),
    7: (1 << 0, 0, 0),
}
CENTRE = (32768, 32768, 32768)


def test_review_node_visit_order():
    outcome = model.run_sphere(stores_from(REVIEW_TREE), sphere(CENTRE, 2))
    assert addresses(outcome) == [0, 3, 4, 5, 6, 7]
    assert [visit.level for visit in outcome.trace] == [0, 1, 1, 1, 1, 1]
    assert [visit.origin for visit in outcome.trace] == [
        (0, 0, 0), (32768, 0, 0), (0, 32768, 0), (0, 0, 32768), (32768, 0, 32768), (32768, 32768, 32768)]
    assert [visit.hits for visit in outcome.trace] == [0, 1, 1, 0, 1, 1]
    assert outcome.result == expected_result(4)
    assert outcome.visits == 6


def test_review_node_with_full_children():
    tree = dict(REVIEW_TREE)
    tree[0] = (0xFF, 0xB6, 3)
    outcome = model.run_sphere(stores_from(tree), sphere(CENTRE, 2))
    assert addresses(outcome) == [0, 3, 4, 5, 6, 7]
    assert outcome.result == expected_result(7)


def test_review_node_limits():
    stores = stores_from(REVIEW_TREE)
    outcome = model.run_sphere(stores, sphere(CENTRE, 2, limit=2))
    assert addresses(outcome) == [0, 3, 4]
    assert outcome.result == expected_result(2, model.FLAG_LIMIT)
    outcome = model.run_sphere(stores, sphere(CENTRE, 2, limit=4))
    assert addresses(outcome) == [0, 3, 4, 5, 6, 7]
    assert outcome.result == expected_result(4, model.FLAG_LIMIT)
    outcome = model.run_sphere(stores, sphere(CENTRE, 2, limit=5))
    assert outcome.result == expected_result(4)


def test_review_node_radius_one():
    # radius 1 reaches the children with at most one lower axis: 3, 5, 6 and 7
    outcome = model.run_sphere(stores_from(REVIEW_TREE), sphere(CENTRE, 1))
    assert addresses(outcome) == [0, 6, 7]


# ----------------------------------------------------------------------------
# Touch test
# ----------------------------------------------------------------------------

def test_touch_at_box_edges():
    def mask(level, origin, center, radius):
        return model.touched_children(level, origin, sphere(center, radius))

    assert mask(0, (0, 0, 0), (32767, 32767, 32767), 0) == 0x01
    assert mask(0, (0, 0, 0), (32767, 32767, 32767), 1) == 0x17
    assert mask(0, (0, 0, 0), (32768, 32768, 32768), 1) == 0xE8
    assert mask(0, (0, 0, 0), (32767, 32767, 32767), 2) == 0xFF
    assert mask(0, (0, 0, 0), (0, 0, 0), 0) == 0x01
    assert mask(0, (0, 0, 0), (65535, 65535, 65535), 0) == 0x80
    assert mask(0, (0, 0, 0), (0, 0, 0), 65535) == 0xFF
    assert mask(1, (0, 0, 0), (65535, 65535, 65535), 56755) == 0x00
    assert mask(1, (0, 0, 0), (65535, 65535, 65535), 56756) == 0x80

    origin = (1600, 3200, 4800)
    assert mask(12, origin, (1598, 3197, 4794), 7) == 0x01
    assert mask(12, origin, (1598, 3197, 4794), 6) == 0x00
    assert mask(12, origin, (1618, 3219, 4803), 5) == 0x08
    assert mask(12, origin, (1618, 3219, 4803), 4) == 0x00


# ----------------------------------------------------------------------------
# Hit count saturation
# ----------------------------------------------------------------------------

SATURATING_TREE = {
    0: (0xFF, 0x0F, 1),
    1: (0xFF, 0, 0),
    2: (0xFF, 0, 0),
    3: (0xFF, 0, 0),
    4: (0xFF, 0, 0),
}


def test_hit_count_saturates():
    stores = stores_from(SATURATING_TREE)
    outcome = model.run_sphere(stores, sphere(CENTRE, 65535))
    assert addresses(outcome) == [0, 1, 2, 3, 4]
    assert outcome.result == expected_result(15)
    outcome = model.run_sphere(stores, sphere(CENTRE, 65535, limit=15))
    assert addresses(outcome) == [0, 1, 2]
    assert outcome.result == expected_result(15, model.FLAG_LIMIT)
    outcome = model.run_sphere(stores, sphere(CENTRE, 65535, limit=3))
    assert addresses(outcome) == [0]
    assert outcome.result == expected_result(4, model.FLAG_LIMIT)


# ----------------------------------------------------------------------------
# Limit and overflow
# ----------------------------------------------------------------------------

# node at level L is at address L; the level 12 node stores child 0 and has FULL child 1
CHAIN_TREE = {level: (0x01, 0x01, level + 1) for level in range(12)}
CHAIN_TREE[12] = (0x03, 0x01, 13)
CHAIN_TREE[13] = (0xFF, 0, 0)


def test_limit_before_overflow():
    stores = stores_from(CHAIN_TREE)
    outcome = model.run_sphere(stores, sphere((8, 0, 0), 1, limit=1))
    assert addresses(outcome) == list(range(13))
    assert outcome.result == expected_result(1, model.FLAG_LIMIT)
    outcome = model.run_sphere(stores, sphere((8, 0, 0), 1))
    assert outcome.result == expected_result(1, model.FLAG_OVERFLOW)
    outcome = model.run_sphere(stores, sphere((8, 0, 0), 1, limit=2))
    assert outcome.result == expected_result(1, model.FLAG_OVERFLOW)
    assert outcome.visits == 13


def test_overflow_only_on_descent():
    stores = stores_from(CHAIN_TREE)
    outcome = model.run_sphere(stores, sphere((0, 0, 0), 0))
    assert outcome.result == expected_result(0, model.FLAG_OVERFLOW)
    outcome = model.run_sphere(stores, sphere((9, 0, 0), 0))
    assert addresses(outcome) == list(range(13))
    assert outcome.result == expected_result(1)
    outcomes, totals = model.run_case(stores, [sphere((0, 0, 0), 0), sphere((9, 0, 0), 0)])
    assert totals.values() == [0, 0, 0, 1, 26]


# ----------------------------------------------------------------------------
# Hot-store parity and full-store errors
# ----------------------------------------------------------------------------

# root children 0 and 1 at addresses 1 and 2, each with its child 0 FULL
PARITY_TREE = {
    0: (0x03, 0x03, 1),
    1: (0x01, 0, 0),
    2: (0x01, 0, 0),
}
CORNER = (0, 0, 0)


def test_parity_refetch_counts_once():
    stores = stores_from(PARITY_TREE, {1: {"parity_flip": 1}})
    outcome = model.run_sphere(stores, sphere(CORNER, 65535))
    assert addresses(outcome) == [0, 1, 2]
    assert outcome.visits == 3
    assert outcome.result == expected_result(2)
    assert (outcome.parity, outcome.hot_visits, outcome.corrected, outcome.uncorrectable) == (1, 2, 0, 0)


def test_parity_refetch_with_corrected_word():
    stores = stores_from(PARITY_TREE, {2: {"parity_flip": 1, "bit_a": 35, "flip_a": 1}})
    outcome = model.run_sphere(stores, sphere(CORNER, 65535))
    assert outcome.result == expected_result(2)
    assert (outcome.parity, outcome.hot_visits, outcome.corrected, outcome.uncorrectable) == (1, 2, 1, 0)


def test_parity_refetch_with_uncorrectable_word():
    stores = stores_from(PARITY_TREE, {2: {"parity_flip": 1, "bit_a": 4, "flip_a": 1, "bit_b": 30, "flip_b": 1}})
    outcome = model.run_sphere(stores, sphere(CORNER, 65535))
    assert addresses(outcome) == [0, 1, 2]
    assert outcome.result == expected_result(1, model.FLAG_ERROR)
    assert (outcome.parity, outcome.hot_visits, outcome.corrected, outcome.uncorrectable) == (1, 2, 0, 1)


def test_good_parity_hides_full_store_errors():
    stores = stores_from(PARITY_TREE, {1: {"bit_a": 0, "flip_a": 1},
                                       2: {"bit_a": 1, "flip_a": 1, "bit_b": 2, "flip_b": 1}})
    outcome = model.run_sphere(stores, sphere(CORNER, 65535))
    assert outcome.result == expected_result(2)
    assert (outcome.parity, outcome.hot_visits, outcome.corrected, outcome.uncorrectable) == (0, 3, 0, 0)


def test_full_store_single_error_corrected():
    tree = {0: (0x03, 0x03, 1030), 1030: (0x01, 0, 0), 1031: (0x01, 0, 0)}
    stores = stores_from(tree, {1031: {"bit_a": 31, "flip_a": 1}})
    outcome = model.run_sphere(stores, sphere(CORNER, 65535))
    assert addresses(outcome) == [0, 1030, 1031]
    assert outcome.result == expected_result(2)
    assert (outcome.parity, outcome.hot_visits, outcome.corrected, outcome.uncorrectable) == (0, 1, 1, 0)


def test_double_error_exits_at_once():
    # root children 0, 1 and 2: 0 at 1030 is faulty, so 1 and 2 are never visited
    tree = {0: (0x0F, 0x07, 1030), 1030: (0x01, 0, 0), 1031: (0x01, 0, 0), 1032: (0x01, 0, 0)}
    stores = stores_from(tree, {1030: {"bit_a": 38, "flip_a": 1, "bit_b": 37, "flip_b": 1}})
    outcome = model.run_sphere(stores, sphere(CORNER, 65535))
    assert addresses(outcome) == [0, 1030]
    assert outcome.result == expected_result(1, model.FLAG_ERROR)
    assert (outcome.parity, outcome.hot_visits, outcome.corrected, outcome.uncorrectable) == (0, 1, 0, 1)


# ----------------------------------------------------------------------------
# Word formats
# ----------------------------------------------------------------------------

def test_word_formats():
    probe = model.Sphere(0x1111, 0x2222, 0x3333, radius=0x4444, ident=0x5555, pose=3, limit=9,
                         pose_start=1, reserved=1)
    assert probe.word() == (1 << 87 | 1 << 86 | 9 << 82 | 3 << 80 | 0x5555 << 64
                            | 0x4444 << 48 | 0x3333 << 32 | 0x2222 << 16 | 0x1111)
    assert model.Sphere.from_word(probe.word()).word() == probe.word()

    beat = model.Beat(0x7ABC, 0x89ABCDEF, last=1, bit_a=38, flip_a=1, parity_flip=1, bit_b=21, flip_b=1)
    assert beat.value() == (1 << 62 | 21 << 56 | 1 << 55 | 1 << 54 | 38 << 48
                            | 1 << 47 | 0x7ABC << 32 | 0x89ABCDEF)
    assert model.Beat.from_value(beat.value()).value() == beat.value()

    assert model.result_word(0xBEEF, 1, 15, model.FLAG_ERROR) == 0x013DBEEF
    assert model.node_word(0xB6, 0xFF, 0x7FFF) == 0x7FFFB6B6


# ----------------------------------------------------------------------------
# Model against a recursive search, and the committed case files
# ----------------------------------------------------------------------------

def test_stack_model_matches_recursive_search():
    rng = random.Random(77)
    for _ in range(20):
        root = gen_cases.random_tree(rng, 400, [1.0, 0.6, 0.5], [1.0, 0.7, 0.5, 0.45, 0.4, 0.4],
                                     max_level=14, empty_probability=0.1)
        nodes = gen_cases.layout(root)
        stores = model.Stores.from_beats(gen_cases.tree_beats(nodes))
        for probe in gen_cases.aimed_spheres(rng, nodes, 40):
            outcome = model.run_sphere(stores, probe)
            hits, exit_flag, visits = reference_traversal(stores, probe)
            assert addresses(outcome) == visits
            assert outcome.hits == hits
            assert model.describe_flags(outcome.flags) == (exit_flag or "-")


def test_case_files_match_model():
    names = ["directed", "small", "random_hot", "random_miss", "miss_bank", "ecc", "workload"]
    prefixes = [os.path.join(CASE_DIR, name) for name in names]
    assert model.main(["check"] + prefixes) == 0


# ----------------------------------------------------------------------------
# Plain runner
# ----------------------------------------------------------------------------

def run_all():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run_all())
