# Reference model tests

import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import tsdf_model as model  # noqa: E402

SEED = 20240611
SAMPLES = 1_000_000
PROGRESS = 100_000


def progress(message):
    print(message, flush=True)


def random_update_case(generator):
    return (
        generator.randint(model.DISTANCE_MIN, model.DISTANCE_MAX),
        generator.randint(0, model.WEIGHT_MAX),
        generator.randint(model.DISTANCE_MIN, model.DISTANCE_MAX),
        generator.randint(1, 3),
    )


def edge_update_cases():
    edges = (model.DISTANCE_MIN, model.DISTANCE_MIN + 1, -1, 0, 1, model.DISTANCE_MAX - 1,
             model.DISTANCE_MAX)
    for distance_old in edges:
        for distance_in in edges:
            for weight_old in range(model.WEIGHT_MAX + 1):
                for weight_in in (1, 2, 3):
                    yield distance_old, weight_old, distance_in, weight_in


def small_update_cases(limit):
    for distance_old in range(-limit, limit + 1):
        for distance_in in range(-limit, limit + 1):
            for weight_old in range(model.WEIGHT_MAX + 1):
                for weight_in in (1, 2, 3):
                    yield distance_old, weight_old, distance_in, weight_in


def rounding_faults(function, revision, cases, label, limit=10):
    """Compare function with the rounding definition and return the first faults."""
    faults = []
    count = 0
    for case in cases:
        expected = model.update_distance(*case, revision)
        result = function(*case)
        if result != expected:
            faults.append((case, result, expected))
            if len(faults) >= limit:
                break
        count += 1
        if count % PROGRESS == 0:
            progress(f"  {label}: {count} cases, {len(faults)} faults")
    return faults


def tree_result(revision):
    return lambda *case: model.lane_tree(*case, revision).result


def tree_without_sign_term(*case):
    # Select on an all-ones fraction without the sign test, which rounds negative ties up
    tree = model.lane_tree(*case, "B")
    select = tree.fraction_carry | int(tree.fraction == 0x7FFF)
    return model.to_signed(tree.integer_sum + select, 16)


def bank_sharing_faults(config, bank_function, limit=10):
    """Return points whose updates share a bank under bank_function."""
    faults = []
    for camera in (0, 1):
        for ix in range(config.size_x):
            for iy in range(model.SIZE_Y):
                for iz in range(model.SIZE_Z):
                    point = point_at(config, ix, iy, iz)
                    banks = [bank_function(*update.index, config.banks)
                             for update in model.voxelize(point, camera, config)]
                    if len(set(banks)) != len(banks):
                        faults.append((camera, (ix, iy, iz), banks))
                        if len(faults) >= limit:
                            return faults
    return faults


def point_at(config, ix, iy, iz, offset=0, confidence=3, sequence=0):
    shift = config.voxel_shift
    return model.Point(
        x=config.origin_x + (ix << shift) + offset,
        y=config.origin_y + (iy << shift) + offset,
        z=config.origin_z + (iz << shift) + offset,
        confidence=confidence,
        sequence=sequence,
    )


# Worked cases

WORKED_CASES = [
    (10, 1, -3, 1, Fraction(7, 2), 3, 4),
    (3, 1, -10, 1, Fraction(-7, 2), -4, -4),
    (-1, 1, 0, 3, Fraction(-1, 4), -1, 0),
]


@pytest.mark.parametrize("distance_old, weight_old, distance_in, weight_in, exact, "
                         "revision_a, revision_b", WORKED_CASES)
def test_worked_cases(distance_old, weight_old, distance_in, weight_in, exact, revision_a,
                      revision_b):
    case = (distance_old, weight_old, distance_in, weight_in)
    progress(f"worked case {case}: exact {exact}, A {revision_a}, B {revision_b}")
    assert Fraction(model.update_sum(*case), model.FACTOR_ONE) == exact
    assert model.update_distance(*case, "A") == revision_a
    assert model.update_distance(*case, "B") == revision_b
    assert model.lane_tree(*case, "A").result == revision_a
    assert model.lane_tree(*case, "B").result == revision_b


@pytest.mark.parametrize("distance_old", [-32768, -5000, -1, 0, 1, 700, 32767])
def test_worked_case_empty_voxel(distance_old):
    progress(f"worked case empty voxel, d_old {distance_old}")
    for revision in model.REVISIONS:
        assert model.update_distance(distance_old, 0, 700, 2, revision) == 700
        assert model.lane_tree(distance_old, 0, 700, 2, revision).result == 700


# Factor and distance range

def test_factor_of_empty_voxel_is_one():
    for weight_in in (1, 2, 3):
        assert model.factor(0, weight_in) == 0x8000
    for weight_old in range(1, model.WEIGHT_MAX + 1):
        for weight_in in (1, 2, 3):
            assert model.factor(weight_old, weight_in) < 0x8000


def test_first_update_stores_input():
    generator = random.Random(SEED)
    for revision in model.REVISIONS:
        progress(f"first update, revision {revision}: every d_in, weights 1 to 3")
        for distance_in in range(model.DISTANCE_MIN, model.DISTANCE_MAX + 1):
            distance_old = generator.randint(model.DISTANCE_MIN, model.DISTANCE_MAX)
            for weight_in in (1, 2, 3):
                assert model.update_distance(distance_old, 0, distance_in, weight_in,
                                             revision) == distance_in
        for distance_in in range(model.DISTANCE_MIN, model.DISTANCE_MAX + 1, 97):
            assert model.lane_tree(0, 0, distance_in, 1, revision).result == distance_in


def test_result_between_old_and_input():
    generator = random.Random(SEED + 1)
    progress(f"range sweep: {SAMPLES} random cases and the edge cases, both revisions")
    cases = [random_update_case(generator) for _ in range(SAMPLES)]
    cases += list(edge_update_cases())
    for count, (distance_old, weight_old, distance_in, weight_in) in enumerate(cases, 1):
        low = min(distance_old, distance_in)
        high = max(distance_old, distance_in)
        for revision in model.REVISIONS:
            result = model.update_distance(distance_old, weight_old, distance_in, weight_in,
                                           revision)
            assert low <= result <= high, (distance_old, weight_old, distance_in, weight_in)
        if count % PROGRESS == 0:
            progress(f"  range sweep: {count} cases")


def test_weight_saturates():
    voxel = model.Voxel(distance=100, weight=62, mask=1)
    folded = model.fold_voxel(voxel, 0, 3, 1, "A")
    assert folded.weight == 63
    assert model.factor(62, 3) == 3 * 32768 // 65
    assert folded.distance == (100 * 32768 - 100 * (3 * 32768 // 65)) >> 15
    assert folded.mask == 3

    # Keep the weight at 63 and the factor from the unsaturated sum
    full = model.Voxel(distance=-400, weight=63, mask=2)
    for weight_in in (1, 2, 3):
        folded = model.fold_voxel(full, 400, weight_in, 0, "B")
        assert folded.weight == 63
        unsaturated = weight_in * 32768 // (63 + weight_in)
        expected = model.round_half_away(-400 * 32768 + 800 * unsaturated, 15)
        assert folded.distance == expected


# Revision B in the compressor tree

def test_tree_revision_b_random():
    generator = random.Random(SEED + 2)
    progress(f"tree revision B: {SAMPLES} random cases")
    cases = (random_update_case(generator) for _ in range(SAMPLES))
    assert rounding_faults(tree_result("B"), "B", cases, "tree revision B") == []


def test_tree_revision_b_small_range():
    progress("tree revision B: d_old and d_in from -8 to 8, every weight")
    cases = small_update_cases(8)
    assert rounding_faults(tree_result("B"), "B", cases, "tree revision B small") == []


def test_tree_edges_both_revisions():
    for revision in model.REVISIONS:
        progress(f"tree revision {revision}: edge distances, every weight")
        cases = edge_update_cases()
        assert rounding_faults(tree_result(revision), revision, cases, "tree edges") == []


def test_tree_revision_a_random():
    generator = random.Random(SEED + 3)
    progress("tree revision A: 200000 random cases")
    cases = (random_update_case(generator) for _ in range(200_000))
    assert rounding_faults(tree_result("A"), "A", cases, "tree revision A") == []


def test_select_terms_never_together():
    generator = random.Random(SEED + 4)
    progress("tree revision B: carry and all-ones fraction never together")
    for _ in range(200_000):
        tree = model.lane_tree(*random_update_case(generator), "B")
        assert not (tree.fraction_carry and tree.fraction == 0x7FFF)


def test_rounding_checker_reports_fault():
    progress("rounding checker on a select without the sign term")
    faults = rounding_faults(tree_without_sign_term, "B", small_update_cases(8), "bad select")
    progress(f"  first fault: case {faults[0][0]}, got {faults[0][1]}, expected {faults[0][2]}")
    assert faults
    case, result, expected = faults[0]
    assert result == expected + 1
    assert Fraction(model.update_sum(*case), model.FACTOR_ONE).denominator == 2


def test_voxelizer_tree_is_floor():
    progress("voxelizer tree: every fraction at five factors")
    for trunc_recip in (0, 1, 0x1000, 0x2345, 0xFFFF):
        for fraction in range(4096):
            assert model.voxelizer_tree(fraction, trunc_recip).result == \
                model.distance_base(fraction, trunc_recip)


# Word fold and formats

def test_fold_word_keeps_other_voxel():
    other = model.Voxel(-1234, 17, 2)
    target = model.Voxel(500, 3, 0)
    for half in (0, 1):
        voxels = [target, other] if half == 0 else [other, target]
        word = model.pack_word(*voxels)
        folded = model.unpack_word(model.fold_word(word, half, -500, 1, 0, "A"))
        assert folded[1 - half] == other
        assert folded[half] == model.Voxel(250, 4, 1)


def test_voxel_bit_positions():
    word = model.pack_word(model.Voxel(-2, 5, 1), model.Voxel(3, 63, 2))
    assert word & 0xFFFF == 0xFFFE
    assert (word >> 16) & 0x3F == 5
    assert (word >> 22) & 0x3 == 1
    assert (word >> 24) & 0xFFFF == 3
    assert (word >> 40) & 0x3F == 63
    assert (word >> 46) & 0x3 == 2


def test_point_word_round_trip():
    generator = random.Random(SEED + 5)
    for _ in range(10_000):
        point = model.Point(generator.randint(-32768, 32767), generator.randint(-32768, 32767),
                            generator.randint(-32768, 32767), generator.randint(0, 3),
                            generator.randint(0, 255))
        word = point.word() | (generator.randint(0, 63) << 58)
        assert model.Point.from_word(word) == point


def test_queue_entry_round_trip():
    update = model.Update(offset=0, camera=1, index=(3, 4, 5), bank=0, address=0x1A5, half=1,
                          distance=-12345, weight=3)
    entry = update.queue_entry()
    assert entry < 1 << 29
    assert model.unpack_queue_entry(entry) == (0x1A5, 1, -12345, 3, 1)


def test_sequence_order():
    assert model.sequence_older(3, 4)
    assert model.sequence_older(250, 5)
    assert not model.sequence_older(4, 4)
    assert not model.sequence_older(5, 4)
    assert not model.sequence_older(0, 128)


# Voxelization

BASE_CONFIG = model.Config(banks=12, voxel_shift=4, origin_x=-100, origin_y=50, origin_z=-300,
                           trunc_recip=0x1000)


@pytest.mark.parametrize("index, kept", [
    ((0, 0, 0), True),
    ((23, 31, 15), True),
    ((-1, 5, 5), False),
    ((24, 5, 5), False),
    ((5, -1, 5), False),
    ((5, 32, 5), False),
    ((5, 5, -1), False),
    ((5, 5, 16), False),
])
def test_axis_edges(index, kept):
    progress(f"axis edge {index}: kept {kept}")
    for camera in (0, 1):
        updates = model.voxelize(point_at(BASE_CONFIG, *index), camera, BASE_CONFIG)
        assert bool(updates) == kept


@pytest.mark.parametrize("camera, index, offsets", [
    (0, (4, 4, 0), (0, 1, 2)),
    (0, (4, 4, 14), (-1, 0, 1)),
    (0, (4, 4, 15), (-1, 0)),
    (0, (4, 31, 7), (-1, 0, 1, 2)),
    (1, (4, 0, 4), (0, 1, 2)),
    (1, (4, 30, 4), (-1, 0, 1)),
    (1, (4, 31, 4), (-1, 0)),
    (1, (23, 7, 15), (-1, 0, 1, 2)),
])
def test_updates_dropped_at_edges(camera, index, offsets):
    progress(f"camera {camera} at {index}: offsets {offsets}")
    updates = model.voxelize(point_at(BASE_CONFIG, *index), camera, BASE_CONFIG)
    assert tuple(update.offset for update in updates) == offsets
    axis = 2 if camera == 0 else 1
    for update in updates:
        expected = list(index)
        expected[axis] += update.offset
        assert update.index == tuple(expected)


def test_distances_at_shift_0():
    config = model.Config(banks=12, voxel_shift=0, trunc_recip=0x1000)
    updates = model.voxelize(model.Point(5, 6, 7, 2), 0, config)
    assert [update.distance for update in updates] == [2048, -2048, -6144, -10240]
    assert [update.weight for update in updates] == [2, 2, 2, 2]


def test_distances_at_shift_11():
    config = model.Config(banks=12, voxel_shift=11, origin_z=-2048, trunc_recip=0x1000)

    # Place the point three quarters into voxel 1 along z
    point = model.Point(10, 20, 1536, 1)
    updates = model.voxelize(point, 0, config)
    assert updates[1].index == (0, 0, 1)
    assert model.axis_fraction(1536 + 2048, 11) == 3072
    assert [update.distance for update in updates] == [1024 + 4096, 1024, 1024 - 4096,
                                                        1024 - 8192]


def test_distance_formula_against_definition():
    generator = random.Random(SEED + 6)
    progress("distances against (f - k - 0.5) x R for random points")
    for _ in range(20_000):
        shift = generator.randint(0, 11)
        config = model.Config(banks=generator.randint(10, 14), voxel_shift=shift,
                              origin_x=generator.randint(-200, 200),
                              origin_y=generator.randint(-200, 200),
                              origin_z=generator.randint(-200, 200),
                              trunc_recip=generator.randint(0, 0xFFFF))
        camera = generator.randint(0, 1)
        point = point_at(config, generator.randint(0, config.size_x - 1),
                         generator.randint(0, 31), generator.randint(0, 15),
                         offset=generator.randint(0, (1 << shift) - 1))
        fraction = model.axis_fraction((point.z - config.origin_z) if camera == 0
                                       else (point.y - config.origin_y), shift)
        for update in model.voxelize(point, camera, config):
            exact = Fraction(fraction - 4096 * update.offset - 2048, 4096) * config.trunc_recip
            assert update.distance == model.clip(math.floor(exact), -32768, 32767)


def test_negative_coordinates():
    config = model.Config(banks=12, voxel_shift=3, origin_x=-1000, origin_y=-2000,
                          origin_z=-32768, trunc_recip=0x0800)
    point = model.Point(-999, -1990, -32768 + 8 * 15 + 5, 3)
    updates = model.voxelize(point, 0, config)
    assert [update.index for update in updates] == [(0, 1, 14), (0, 1, 15)]
    assert updates[1].distance == ((5 * 512 - 2048) * 0x0800) >> 12

    # Shift toward minus infinity below the origin
    assert model.voxelize(model.Point(-1001, -1990, -32700, 3), 0, config) == []
    assert model.axis_fraction(-1, 4) == 15 << 8

    # Keep the subtraction 17 bits wide
    far = model.Config(banks=12, voxel_shift=11, origin_x=32767, origin_y=0, origin_z=0)
    assert model.voxel_indices(model.Point(-32768, 0, 0), far)[0][0] == -65535 >> 11
    assert model.voxelize(model.Point(-32768, 0, 0), 0, far) == []


def test_confidence_zero_dropped():
    volume = model.Volume(banks=12)
    point = point_at(BASE_CONFIG, 4, 4, 4, confidence=0)
    assert model.voxelize(point, 0, BASE_CONFIG) == []
    assert volume.fuse(point, 1, BASE_CONFIG) == []
    assert (volume.points_accepted, volume.points_dropped, volume.updates_written) == (1, 1, 0)


def test_distance_clipped():
    config = model.Config(banks=12, voxel_shift=11, trunc_recip=0xFFFF)
    point = model.Point(0, 0, 5 * 2048 + 2047, 3)
    base = ((4094 - 2048) * 0xFFFF) >> 12
    distances = [update.distance for update in model.voxelize(point, 0, config)]
    assert distances == [32767, base, -32768, -32768]


# Bank mapping

def test_bank_and_address_of_update():
    config = model.Config(banks=12, voxel_shift=0)
    updates = model.voxelize(model.Point(5, 7, 3, 1), 1, config)
    update = next(update for update in updates if update.offset == 0)
    assert (update.bank, update.address, update.half) == (0, (3 << 5) | 7, 1)


@pytest.mark.parametrize("banks", range(10, 15))
def test_updates_never_share_bank(banks):
    config = model.Config(banks=banks, voxel_shift=2, origin_x=-7, origin_y=3, origin_z=100)
    progress(f"bank mapping at {banks} banks: every voxel, both cameras")
    assert bank_sharing_faults(config, model.bank_of) == []
    for camera in (0, 1):
        for ix in range(config.size_x):
            point = point_at(config, ix, 9, 9)
            updates = model.voxelize(point, camera, config)
            first = updates[0].bank
            assert [update.bank for update in updates] == \
                [(first + i) % banks for i in range(len(updates))]
            for update in updates:
                assert update.bank == model.bank_of(*update.index, banks)


def test_bank_checker_reports_fault():
    config = model.Config(banks=12)
    progress("bank checker on a mapping that leaves out z")
    faults = bank_sharing_faults(config, lambda ix, iy, iz, banks: ((ix >> 1) + iy) % banks)
    progress(f"  first fault: {faults[0]}")
    assert faults
    assert all(camera == 0 for camera, _, _ in faults)


# Volume and pages

def test_page_beat_order():
    volume = model.Volume(banks=10)
    for bank in range(10):
        for address in range(model.WORDS):
            volume.memory[bank][address] = (address << 8) | bank
    beats = volume.page_out()
    assert len(beats) == 5120
    assert beats[:11] == [bank for bank in range(10)] + [1 << 8]
    for i in (0, 9, 10, 5119):
        bank, address = model.beat_location(i, 10)
        assert beats[i] == (address << 8) | bank


def test_page_in_and_swap():
    generator = random.Random(SEED + 7)
    volume = model.Volume(banks=12)
    first = [generator.getrandbits(48) for _ in range(volume.beats())]
    second = [generator.getrandbits(48) for _ in range(volume.beats())]
    volume.page_in(first)
    assert volume.page_out() == first
    assert volume.swap(second) == first
    assert volume.page_out() == second
    assert model.align_page_in([(False, 7), (False, 8), (True, 1), (False, 2)]) == [1, 2]


def test_fuse_two_cameras():
    volume = model.Volume(banks=12, revision="B")
    volume.page_in([0] * volume.beats())
    config = model.Config(banks=12, voxel_shift=0, trunc_recip=0x1000)
    point = model.Point(6, 8, 9, 2)
    first = volume.fuse(point, 0, config)
    second = volume.fuse(point, 1, config)
    assert (volume.points_accepted, volume.points_dropped) == (2, 0)
    assert volume.updates_written == len(first) + len(second) == 8

    # Check the shared voxel saw both cameras
    shared = volume.voxel(6, 8, 9)
    assert shared.weight == 4
    assert shared.mask == 3
    assert shared.distance == -2048
