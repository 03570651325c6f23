import random

import pytest

import mac_model as model
import make_vectors
from mac_model import PASS_ONE, PASS_TWO, ARRAY_SIDE, StuckAt

SIDE = ARRAY_SIDE


def random_tile(generator, depth, low=-128, high=127):
    a = [[generator.randint(low, high) for _ in range(depth)] for _ in range(SIDE)]
    b = [[generator.randint(low, high) for _ in range(SIDE)] for _ in range(depth)]
    return model.Tile(a, b)


def plain_product(tile):
    result = []
    for r in range(SIDE):
        row = []
        for c in range(SIDE):
            total = sum(tile.a[r][k] * tile.b[k][c] for k in range(tile.depth)) % (1 << 32)
            row.append(total)
        result.append(row)
    return result


def captured(train):
    return [capture.lanes for capture in train]


def drains_clean(simulation, passes, losses=False):
    """Every pass delivers C in one train of its drain, with no tag error, meeting or lost result."""
    south = [captured(train) for train in model.trains(simulation.south.rows)]
    east = [captured(train) for train in model.trains(simulation.east.rows)]
    expected = [model.rows_from_signed(record.tile.result()) for record in passes]
    return (south == [rows for rows, record in zip(expected, passes) if record.pass_index == PASS_ONE]
            and east == [rows for rows, record in zip(expected, passes) if record.pass_index == PASS_TWO]
            and not simulation.south.errors and not simulation.east.errors
            and not simulation.array.meetings and (losses or not simulation.array.lost))


def pass_pair(tile, spacing, order=(PASS_ONE, PASS_TWO), start=0):
    first = list(range(start, start + tile.depth))
    second_last = first[-1] + spacing
    second = list(range(second_last - tile.depth + 1, second_last + 1))
    return [model.Pass(order[0], tile, first), model.Pass(order[1], tile, second)]


@pytest.fixture(scope="module")
def tile():
    return random_tile(random.Random(7), 7)


# ARITHMETIC AND PLACEMENT
@pytest.mark.parametrize("depth", [1, 2, 5, 64])
def test_both_passes_equal_product(depth):
    generator = random.Random(depth)
    for _ in range(2):
        tile = random_tile(generator, depth)
        expected = plain_product(tile)
        assert model.pass_rows(tile, PASS_ONE) == expected
        assert model.pass_rows(tile, PASS_TWO) == expected


def test_extreme_operands():
    tile = model.Tile([[-128] * 64] * SIDE, [[-128] * SIDE] * 64)
    assert model.pass_rows(tile, PASS_TWO) == [[64 * 16384] * SIDE] * SIDE
    mixed = model.Tile([[-128] * 3] * SIDE, [[127] * SIDE] * 3)
    assert model.pass_rows(mixed, PASS_ONE) == [[model.to_word(-3 * 128 * 127)] * SIDE] * SIDE


def test_accumulator_wraps():
    assert model.accumulate([16384] * (1 << 17)) == 0x8000_0000
    assert model.accumulate([-16384, 5]) == model.to_word(-16379)
    # DEPTH tops out at 65535, where the largest sum still fits in 31 bits
    assert 16384 * 65535 < 1 << 31


def test_every_result_sits_in_two_different_pes():
    for r in range(SIDE):
        for c in range(SIDE):
            one = model.pe_of_result(r, c, PASS_ONE)
            two = model.pe_of_result(r, c, PASS_TWO)
            assert one != two
            assert model.result_of_pe(*one, PASS_ONE) == (r, c)
            assert model.result_of_pe(*two, PASS_TWO) == (r, c)


def test_paths_and_their_inverse_agree():
    for register in model.REGISTERS:
        for row in range(SIDE):
            for column in range(SIDE):
                for pass_index in (PASS_ONE, PASS_TWO):
                    for r, c in model.results_through(register, row, column, pass_index):
                        assert (row, column) in model.result_path(r, c, pass_index)[register]
    total = sum(len(model.result_path(r, c, p)["drain"])
                for r in range(SIDE) for c in range(SIDE) for p in (PASS_ONE, PASS_TWO))
    assert total == 2 * SIDE * SIDE * (SIDE + 1) // 2


def test_cycle_model_follows_listed_paths():
    tile = random_tile(random.Random(3), 4)
    passes = model.back_to_back(tile)[:2]
    simulation = model.simulate(passes)
    assert drains_clean(simulation, passes)
    for pass_record in passes:
        last_beat = pass_record.beat_cycles[-1]
        for r in range(SIDE):
            for c in range(SIDE):
                visits = simulation.array.visits[(pass_record.pass_index, r, c)]
                path = model.result_path(r, c, pass_record.pass_index)["drain"]
                assert [pe for _, pe in visits] == path
                # the result leaves the array with row r of the train, T + 49 + r
                assert visits[-1][0] == last_beat + 49 + r


# DRAINS AND CAPTURE
def test_slot_n_holds_row_n_and_rotation_is_undone(tile):
    passes = model.back_to_back(tile)[:2]
    simulation = model.simulate(passes, mac=False)
    south = model.trains(simulation.south.rows)
    east = model.trains(simulation.east.rows)
    assert len(south) == 1 and len(east) == 1
    expected = model.rows_from_signed(tile.result())
    assert captured(south[0]) == expected and captured(east[0]) == expected
    first_row = passes[0].beat_cycles[-1] + 50
    assert [capture.cycle for capture in south[0]] == list(range(first_row, first_row + SIDE))


def test_capture_tag_checks():
    capture = model.EdgeCapture("east")
    full = [model.PRESENT | model.EAST | model.OCCUPIED | model.to_word(~lane) for lane in range(SIDE)]
    capture.clock(1, full)
    assert capture.rows == [model.Capture(1, [(c - 1) % SIDE for c in range(SIDE)])] and not capture.errors
    capture.clock(2, [model.PRESENT | model.OCCUPIED] * SIDE)
    assert len(capture.rows) == 1 and not capture.errors
    capture.clock(3, full[:5] + [0] + full[6:])
    capture.clock(4, full[:5] + [model.PRESENT | model.EAST] + full[6:])
    assert [error.reason for error in capture.errors] == ["present bits disagree", "present slot not occupied"]


def test_far_edges_carry_the_other_direction_too(tile):
    # A capture must pass over the other drain's slots, which also reach its far PEs.
    simulation = model.simulate(model.back_to_back(tile)[:2], mac=False)
    assert simulation.south.crossing == SIDE and simulation.east.crossing == SIDE


# STUCK-AT FAULTS
def escapes(tile, invert, registers=model.REGISTERS):
    """Stuck data bits that corrupt a result while both copies stay equal."""
    clean = model.rows_from_signed(tile.result())
    found = []
    corrupting = 0
    for fault in model.all_stuck_at(registers):
        corrupted, caught = model.stuck_at_outcome(tile, fault, invert, clean)
        corrupting += corrupted
        if corrupted and not caught:
            found.append(fault)
    return found, corrupting


def escaping_tile():
    """C[r][23] odd for r < 23 and C[23][23] even, so a stuck-at-0 on bit 0 hides in both copies."""
    a = [[1] for _ in range(SIDE)]
    a[SIDE - 1] = [2]
    b = [[3] * SIDE]
    return model.Tile(a, b)


def test_every_corrupting_stuck_bit_makes_the_copies_differ(tile):
    for sample in (tile, escaping_tile()):
        found, corrupting = escapes(sample, invert=True)
        assert not found
        assert corrupting > 40000


def test_drain_fault_escapes_without_inversion():
    found, _ = escapes(escaping_tile(), invert=False, registers=("drain",))
    assert StuckAt("drain", SIDE - 2, SIDE - 1, 0, 0) in found


def test_shared_drain_registers():
    shared = set()
    for r in range(SIDE):
        for c in range(SIDE):
            one = set(model.result_path(r, c, PASS_ONE)["drain"])
            two = set(model.result_path(r, c, PASS_TWO)["drain"])
            for pe in one & two:
                shared.add((r, c, pe))
    expected = {(r, c, (c - 1, c)) for c in range(1, SIDE) for r in range(c)}
    # C[0][0] also meets itself, in PE (23, 0), through the wrap of the rotation
    expected.add((0, 0, (SIDE - 1, 0)))
    assert shared == expected


def test_cycle_model_agrees_with_value_model_under_faults(tile):
    passes = model.back_to_back(tile)[:2]
    generator = random.Random(11)
    faults = [StuckAt("drain", SIDE - 2, SIDE - 1, 3, 1), StuckAt("drain", SIDE - 1, 0, 0, 1),
              StuckAt("hold", 4, 9, 31, 0), StuckAt("accumulator", 12, 3, 2, 1)]
    faults += [StuckAt(generator.choice(model.REGISTERS), generator.randrange(SIDE), generator.randrange(SIDE),
                       generator.randrange(32), generator.randrange(2)) for _ in range(4)]
    for fault in faults:
        simulation = model.simulate(passes, faults=[fault])
        one = captured(model.trains(simulation.south.rows)[0])
        two = captured(model.trains(simulation.east.rows)[0])
        assert one == model.pass_rows(tile, PASS_ONE, fault), fault
        assert two == model.pass_rows(tile, PASS_TWO, fault), fault


def tile_windows(simulation, passes):
    """Per tile: pass-one rows, pass-two rows, and tag errors or stray rows in the tile's window."""
    results = []
    for index in range(0, len(passes), 2):
        first = passes[index].beat_cycles[-1]
        second = passes[index + 1].beat_cycles[-1]
        one_window = range(first + 50, first + 74)
        two_window = range(second + 50, second + 74)
        span = range(first + 50, second + 74)
        one = [capture.lanes for capture in simulation.south.rows if capture.cycle in one_window]
        two = [capture.lanes for capture in simulation.east.rows if capture.cycle in two_window]
        errors = [error for error in simulation.south.errors + simulation.east.errors if error.cycle in span]
        errors += [capture for capture in simulation.south.rows
                   if capture.cycle in span and capture.cycle not in one_window]
        errors += [capture for capture in simulation.east.rows
                   if capture.cycle in span and capture.cycle not in two_window]
        results.append((passes[index].tile, one, two, errors))
    return results


def two_tiles():
    generator = random.Random(13)
    passes = []
    start = 0
    for depth in (5, 3):
        tile = random_tile(generator, depth)
        pair = pass_pair(tile, model.pass_spacing(depth), start=start)
        passes += pair
        start = pair[1].beat_cycles[-1] + 80
    return passes


def tag_escapes(passes, fault, tag_checks=True):
    simulation = model.simulate(passes, faults=[fault], mac=False, tag_checks=tag_checks)
    found = []
    for tile, one, two, errors in tile_windows(simulation, passes):
        expected = model.rows_from_signed(tile.result())
        if (one != expected or two != expected) and not errors and one == two:
            found.append(tile)
    return found


@pytest.mark.parametrize("pe", [(0, 0), (0, SIDE - 1), (SIDE - 1, 0), (SIDE - 2, SIDE - 1), (11, 12), (6, 5)])
def test_stuck_tag_bits_are_caught(pe):
    passes = two_tiles()
    for bit in (32, 33, 34):
        for value in (0, 1):
            assert not tag_escapes(passes, StuckAt("drain", pe[0], pe[1], bit, value))


def test_lost_rows_escape_without_tag_checks():
    # PE (0, 0) stops both of its drains, so each pass loses every row alike
    fault = StuckAt("drain", 0, 0, 32, 0)
    assert tag_escapes(two_tiles(), fault, tag_checks=False)


# SCHEDULE
def test_schedule_figures():
    assert model.earliest_injection() == 25
    assert model.binding_pes() == ([(0, SIDE - 1)], [(SIDE - 1, 0)])
    assert model.last_row_cycle(0) == 72
    assert model.minimum_spacing() == 47
    assert model.DRAIN_SPACING == 48
    assert [model.idle_cycles(depth) for depth in (1, 44, 45, 46, 47, 48, 64)] == [46, 3, 2, 1, 0, 0, 0]


@pytest.mark.parametrize("depth", [1, 44, 45, 46, 47, 48, 64])
def test_passes_drain_at_each_depth(depth):
    tile = random_tile(random.Random(depth), depth)
    passes = model.back_to_back(tile)
    assert passes[1].beat_cycles[-1] - passes[0].beat_cycles[-1] >= 48
    assert drains_clean(model.simulate(passes, mac=False), passes)


@pytest.mark.parametrize("depth", [1, 44, 45])
def test_short_tiles_need_the_idle_cycles(depth):
    tile = random_tile(random.Random(depth), depth)
    passes = model.back_to_back(tile, idle=0)
    assert not drains_clean(model.simulate(passes, mac=False), passes)


def test_full_pipeline_at_both_ends_of_the_depth_range():
    for depth in (1, 64):
        tile = random_tile(random.Random(depth + 100), depth)
        passes = model.back_to_back(tile)
        assert drains_clean(model.simulate(passes), passes)


@pytest.mark.parametrize("order", [(PASS_ONE, PASS_TWO), (PASS_TWO, PASS_ONE)])
def test_minimum_spacing_is_exact(tile, order):
    passes = pass_pair(tile, 47, order)
    assert drains_clean(model.simulate(passes, mac=False), passes)
    passes = pass_pair(tile, 46, order)
    failed = model.simulate(passes, mac=False)
    assert not drains_clean(failed, passes)
    assert failed.array.meetings and failed.array.lost


def test_earliest_injection_is_exact(tile):
    passes = model.back_to_back(tile)[:2]
    assert drains_clean(model.simulate(passes, injection=25, mac=False), passes)
    early = model.simulate(passes, injection=24, mac=False)
    assert not drains_clean(early, passes)
    assert early.south.errors and early.east.errors


def array_is_clean(array):
    return array.quiet() and not any(array.pending)


def test_flush_clears_a_random_start_state(tile):
    southbound, eastbound, clean = model.flush_plan()
    assert clean <= 128
    for seed in range(3):
        array = model.CycleArray()
        array.randomize(random.Random(seed))
        model.simulate([], array=array, flush=(southbound, eastbound, clean), extra=0)
        assert array.cycle == clean and array_is_clean(array)
        passes = model.back_to_back(tile, first_beat=clean + 2)[:2]
        assert drains_clean(model.simulate(passes, array=array), passes)


def test_flush_without_trains_leaves_pending_flags(tile):
    array = model.CycleArray()
    array.randomize(random.Random(0))
    never = 1 << 30
    model.simulate([], array=array, flush=(never, never, 121), extra=0)
    assert array.quiet() and not array_is_clean(array)
    # every pass reloads each hold register before the first slot of its train arrives
    passes = model.back_to_back(tile, first_beat=123)[:2]
    simulation = model.simulate(passes, array=array)
    assert drains_clean(simulation, passes, losses=True)
    assert all(cycle < passes[0].beat_cycles[-1] + 48 for cycle, _, _, _ in simulation.array.lost)


# CHECK SCHEDULER AND RESULT STREAM
def test_result_beats_layout(tile):
    rows = model.rows_from_signed(tile.result())
    beats = model.result_beats(rows)
    assert len(beats) == 72
    assert [index for index, (_, first, _) in enumerate(beats) if first] == [0]
    assert [index for index, (_, _, last) in enumerate(beats) if last] == [71]
    word = beats[3 * 5 + 2][0]
    assert (word >> 32 * 3) & 0xFFFF_FFFF == rows[5][19]


def test_clean_tile_passes(tile):
    engine = model.Engine()
    outcome = engine.run_tile(tile)
    assert outcome.verdicts == ["pass"] and not outcome.fault
    assert outcome.beats == model.result_beats(model.rows_from_signed(tile.result()))
    assert engine.tile_count == 1 and engine.retry_count == 0


def changed(tile):
    a = [list(row) for row in tile.a]
    a[3][0] ^= 1
    return model.Tile(a, tile.b)


def test_one_bad_pass_two_retries(tile):
    engine = model.Engine()
    outcome = engine.run_tile(tile, [(tile, changed(tile)), (tile, tile)])
    assert outcome.verdicts == ["retry", "pass"] and outcome.beats
    assert engine.retry_count == 1 and engine.tile_count == 1 and not engine.fault


def test_two_bad_attempts_fault_and_block(tile):
    engine = model.Engine()
    outcome = engine.run_tile(tile, [(tile, changed(tile))] * 2)
    assert outcome.verdicts == ["retry", "fault"] and not outcome.beats
    assert engine.fault and engine.mismatch and not engine.parity and engine.tile_count == 0
    assert not engine.run_tile(tile).started
    engine.clear_fault()
    assert engine.run_tile(tile).verdicts == ["pass"]


def test_compare_injection(tile):
    engine = model.Engine()
    engine.write_inject(compare_arm=True, compare_lane=23)
    assert engine.run_tile(tile).verdicts == ["retry", "pass"] and not engine.compare_arm
    engine.write_inject(compare_arm=True, compare_lane=0)
    assert engine.start_tile()
    assert engine.attempt(tile)[0] == "retry"
    engine.write_inject(compare_arm=True, compare_lane=5)
    assert engine.attempt(tile) == ("fault", [])
    assert engine.mismatch and engine.retry_count == 2 and engine.tile_count == 1


def test_output_injection(tile):
    engine = model.Engine()
    engine.write_inject(output_arm=True, output_bit=200)
    outcome = engine.run_tile(tile)
    expected = model.result_beats(model.rows_from_signed(tile.result()))
    assert outcome.verdicts == ["pass"] and len(outcome.beats) == 72
    assert outcome.beats[0][0] == expected[0][0] ^ (1 << 200)
    assert outcome.beats[1:] == expected[1:]
    assert engine.fault and engine.parity and not engine.mismatch and not engine.output_arm


def test_permanent_stuck_bit_faults(tile):
    engine = model.Engine(fault=StuckAt("drain", 10, 11, 7, 1))
    assert engine.run_tile(tile).verdicts == ["retry", "fault"]
    assert not engine.run_tile(tile).started
    engine = model.Engine(fault=StuckAt("drain", SIDE - 2, SIDE - 1, 0, 0))
    assert engine.run_tile(escaping_tile()).verdicts == ["retry", "fault"]


def test_without_inversion_a_wrong_tile_is_sent():
    tile = escaping_tile()
    engine = model.Engine(fault=StuckAt("drain", SIDE - 2, SIDE - 1, 0, 0), invert=False)
    outcome = engine.run_tile(tile)
    assert outcome.verdicts == ["pass"] and not engine.fault
    assert outcome.beats != model.result_beats(model.rows_from_signed(tile.result()))


# RETRY LIMIT
LIMIT_WRITE = ("retry_limit", 1, 0xF)
CLEAR = ("fault", 1, 0xF)


def retry_limit_word(limit, since_clear):
    return limit | since_clear << 16


def retried(engine, tile, bad, writes=None):
    """A tile whose first pass two differs; the verdicts of both attempts."""
    assert engine.start_tile()
    first = engine.attempt(tile, bad, writes)[0]
    return first, engine.attempt(tile)[0]


@pytest.fixture(scope="module")
def bad_tile(tile):
    return changed(tile)


def test_retry_limit_register():
    engine = model.Engine()
    assert engine.read_retry_limit() == retry_limit_word(16, 0)
    engine.write_retry_limit(0xFFFF_FFFF)
    assert engine.read_retry_limit() == retry_limit_word(0xFF, 0)
    engine.write_retry_limit(0x1234_5678)
    assert engine.read_retry_limit() == retry_limit_word(0x78, 0)
    engine.write_retry_limit(0, strobe=0xE)
    assert engine.read_retry_limit() == retry_limit_word(0x78, 0)


def test_retry_limit_fault_before_the_retry(tile, bad_tile):
    engine = model.Engine()
    engine.write_retry_limit(1)
    assert engine.start_tile()
    assert engine.attempt(tile, bad_tile)[0] == "retry"
    assert engine.read_fault() == 0b1001 and engine.read_retry_limit() == retry_limit_word(1, 1)

    # The retry runs to its verdict and is sent, the next tile waits for the clear
    verdict, beats = engine.attempt(tile)
    assert verdict == "pass" and beats == model.result_beats(model.rows_from_signed(tile.result()))
    assert not engine.run_tile(tile).started
    engine.clear_fault()
    assert engine.read_fault() == 0 and engine.read_retry_limit() == retry_limit_word(1, 0)
    assert engine.run_tile(tile).verdicts == ["pass"] and engine.read_fault() == 0


def test_injected_retries_are_not_counted(tile):
    engine = model.Engine()
    engine.write_retry_limit(2)
    for lane in (0, 11, 23):
        engine.write_inject(compare_arm=True, compare_lane=lane)
        assert engine.run_tile(tile).verdicts == ["retry", "pass"]
    assert engine.retry_count == 3 and engine.read_retry_limit() == retry_limit_word(2, 0)
    assert engine.read_fault() == 0


def test_injection_on_a_real_difference_still_mismatches(tile):
    # C[0][0] is A[0][0], and pass two differs from pass one in its bit 0 alone, which an inversion would undo
    b = [[1 if (k, j) == (0, 0) else 0 if 0 in (k, j) else value for j, value in enumerate(row)]
         for k, row in enumerate(tile.b)]
    a = [list(row) for row in tile.a]
    a[0][0] ^= 1
    clean = model.Tile(tile.a, b)
    bad = model.Tile(a, b)
    differences = [(n, c, one ^ two) for n, (row_one, row_two) in enumerate(zip(model.pass_rows(clean, PASS_ONE),
                                                                              model.pass_rows(bad, PASS_TWO)))
                   for c, (one, two) in enumerate(zip(row_one, row_two)) if one != two]
    assert differences == [(0, 0, 1)]
    engine = model.Engine()
    engine.write_retry_limit(1)
    engine.write_inject(compare_arm=True, compare_lane=0)
    assert engine.start_tile()
    assert engine.attempt(clean, bad)[0] == "retry"

    # The retry follows an injected pass two, so it is not counted
    assert engine.attempt(clean)[0] == "pass"
    assert engine.read_retry_limit() == retry_limit_word(1, 0) and engine.read_fault() == 0


def test_limit_rewrite_keeps_a_mismatch_fault(tile, bad_tile):
    engine = model.Engine()
    engine.write_retry_limit(3)
    assert engine.run_tile(tile, [(tile, bad_tile)] * 2).verdicts == ["retry", "fault"]
    assert engine.read_fault() == 0b0011 and engine.read_retry_limit() == retry_limit_word(3, 1)
    engine.write_retry_limit(0x00AB_0000, strobe=0x4)
    assert engine.read_retry_limit() == retry_limit_word(3, 1)
    engine.write_retry_limit(3)
    assert engine.read_fault() == 0b0011 and engine.read_retry_limit() == retry_limit_word(3, 0)


def test_since_clear_saturates(tile, bad_tile):
    engine = model.Engine()
    engine.write_retry_limit(0)
    for _ in range(model.SINCE_CLEAR_MAX):
        assert retried(engine, tile, bad_tile) == ("retry", "pass")
    assert engine.read_retry_limit() == retry_limit_word(0, 255)
    assert retried(engine, tile, bad_tile) == ("retry", "pass")
    assert engine.read_retry_limit() == retry_limit_word(0, 255)
    assert engine.retry_count == 256 and engine.read_fault() == 0


def test_injection_into_a_faulting_retry(tile, bad_tile):
    engine = model.Engine()
    engine.write_retry_limit(1)
    engine.write_inject(compare_arm=True, compare_lane=4)
    assert engine.start_tile()
    assert engine.attempt(tile)[0] == "retry"
    engine.write_inject(compare_arm=True, compare_lane=9)
    assert engine.attempt(tile)[0] == "fault"
    assert engine.read_fault() == 0b0011 and engine.since_clear == 0
    engine.clear_fault()

    # The fault verdict took the injection flag away, so the next real retry counts
    assert retried(engine, tile, bad_tile) == ("retry", "pass")
    assert engine.read_fault() == 0b1001 and engine.read_retry_limit() == retry_limit_word(1, 1)


def test_core_reset_restores_the_retry_limit(tile, bad_tile):
    engine = model.Engine()
    engine.write_retry_limit(1)
    retried(engine, tile, bad_tile)
    assert engine.read_fault() == 0b1001
    engine.core_reset()
    assert engine.read_retry_limit() == retry_limit_word(16, 0) and engine.read_fault() == 0
    assert engine.retry_count == 0
    engine.write_retry_limit(0)
    engine.core_reset()
    assert engine.read_retry_limit() == retry_limit_word(16, 0)


@pytest.mark.parametrize("limit", [0x00, 0x10, 0xEF, 0xFF])
def test_limit_reads_back(limit):
    engine = model.Engine()
    assert not engine.write(model.RETRY_LIMIT_OFFSET, limit)
    assert engine.read(model.RETRY_LIMIT_OFFSET) == (limit, False)


def test_reset_limit_faults_at_the_sixteenth_retry(tile, bad_tile):
    engine = model.Engine()
    for _ in range(15):
        assert retried(engine, tile, bad_tile) == ("retry", "pass")
    assert engine.read_fault() == 0 and engine.read_retry_limit() == retry_limit_word(16, 15)
    assert retried(engine, tile, bad_tile) == ("retry", "pass")
    assert engine.read_fault() == 0b1001 and engine.read_retry_limit() == retry_limit_word(16, 16)
    assert not engine.run_tile(tile).started


def test_limit_of_0_turns_the_reset_limit_off(tile, bad_tile):
    engine = model.Engine()
    engine.write_retry_limit(0)
    for _ in range(20):
        assert retried(engine, tile, bad_tile) == ("retry", "pass")
    assert engine.read_fault() == 0 and engine.read_retry_limit() == retry_limit_word(0, 20)


# A write in cycle 0 is taken in the count cycle, which zeroes first and counts after. One in cycle 1 zeroes
# the count that the compare sees, and later ones come after the fault.
@pytest.mark.parametrize("cycle, since_clear, fault", [
    (-3, 1, True), (-1, 1, True), (0, 1, True), (1, 0, False), (2, 0, True), (4, 0, True)])
def test_limit_rewrite_around_the_count(tile, bad_tile, cycle, since_clear, fault):
    engine = model.Engine()
    engine.write_retry_limit(1)
    assert engine.start_tile()
    assert engine.attempt(tile, bad_tile, {cycle: LIMIT_WRITE})[0] == "retry"
    assert engine.since_clear == since_clear and engine.fault == fault and engine.retry_limit == fault


# A clear in the compare cycle is the one that leaves neither a count nor a fault. A later one clears the
# fault that was set just before it.
@pytest.mark.parametrize("cycle, since_clear, bits", [(-1, 1, 0b1001), (0, 1, 0b1001), (1, 0, 0), (2, 0, 0)])
def test_clear_around_the_count(tile, bad_tile, cycle, since_clear, bits):
    engine = model.Engine()
    engine.write_retry_limit(1)
    assert engine.start_tile()
    assert engine.attempt(tile, bad_tile, {cycle: CLEAR})[0] == "retry"
    assert engine.read_fault() == bits and engine.read_retry_limit() == retry_limit_word(1, since_clear)


def test_write_without_byte_0_in_the_compare_cycle(tile, bad_tile):
    engine = model.Engine()
    engine.write_retry_limit(1)
    assert engine.start_tile()
    assert engine.attempt(tile, bad_tile, {1: ("retry_limit", 0, 0xE)})[0] == "retry"
    assert engine.read_fault() == 0b1001 and engine.read_retry_limit() == retry_limit_word(1, 1)


def test_rewrite_in_the_count_cycle_of_a_saturated_count(tile, bad_tile):
    engine = model.Engine()
    engine.since_clear = model.SINCE_CLEAR_MAX
    assert engine.start_tile()
    assert engine.attempt(tile, bad_tile, {0: ("retry_limit", 0, 0xF)})[0] == "retry"
    assert engine.read_retry_limit() == retry_limit_word(0, 1)


@pytest.mark.parametrize("cycle, bits", [(-1, 0b0101), (0, 0b0101), (1, 0b0000)])
def test_clear_around_a_parity_error_at_the_limit(tile, bad_tile, cycle, bits):
    engine = model.Engine()
    engine.write_retry_limit(1)
    retried(engine, tile, bad_tile)
    assert engine.read_fault() == 0b1001
    for step in (-1, 0, 1):
        engine.register_cycle(CLEAR if step == cycle else None, parity=step == 0)
    assert engine.read_fault() == bits


def test_retry_limit_and_parity_in_one_cycle():
    engine = model.Engine()
    engine.write_retry_limit(1)
    engine.since_clear = 1
    engine.register_cycle(parity=True)
    assert engine.read_fault() == 0b1101


# The retry is counted in cycle 0 and compared in cycle 1, and a parity pulse comes in cycle 1 + offset. fault
# is high from the cycle after the earlier of the two.
@pytest.mark.parametrize("offset", [-1, 0, 1])
def test_parity_around_a_retry_limit_fault(offset):
    engine = model.Engine()
    engine.write_retry_limit(1)
    high = []
    for cycle in range(-1, 4):
        engine.register_cycle(verdict="retry" if cycle == 0 else None, parity=cycle == 1 + offset)
        high.append(engine.fault)
    assert high.index(True) - 1 == min(1, 1 + offset) and all(high[high.index(True):])
    assert engine.read_fault() == 0b1101 and engine.read_retry_limit() == retry_limit_word(1, 1)


def test_retry_limit_then_a_failed_retry(tile, bad_tile):
    engine = model.Engine()
    engine.write_retry_limit(1)
    assert engine.start_tile()
    assert engine.attempt(tile, bad_tile)[0] == "retry"
    assert engine.read_fault() == 0b1001
    assert engine.attempt(tile, bad_tile)[0] == "fault"
    assert engine.read_fault() == 0b1011 and engine.read_retry_limit() == retry_limit_word(1, 1)
    engine.register_cycle(("fault", 0xE, 0xF))
    engine.register_cycle(("fault", 1, 0xE))
    assert engine.read_fault() == 0b1011 and engine.read_retry_limit() == retry_limit_word(1, 1)
    engine.clear_fault()
    assert engine.read_fault() == 0 and engine.read_retry_limit() == retry_limit_word(1, 0)


def test_largest_limit(tile, bad_tile):
    engine = model.Engine()
    engine.write_retry_limit(model.SINCE_CLEAR_MAX)
    for _ in range(model.SINCE_CLEAR_MAX - 1):
        assert retried(engine, tile, bad_tile) == ("retry", "pass")
    assert engine.read_fault() == 0 and engine.read_retry_limit() == retry_limit_word(255, 254)
    assert retried(engine, tile, bad_tile) == ("retry", "pass")
    assert engine.read_fault() == 0b1001 and engine.read_retry_limit() == retry_limit_word(255, 255)
    engine.clear_fault()
    assert engine.read_fault() == 0 and engine.read_retry_limit() == retry_limit_word(255, 0)


# REGISTER MAP AND RELEASES
def test_revision_register():
    engine = model.Engine()
    assert engine.read(model.REVISION_OFFSET) == (0x130, False)
    engine.write(model.RETRY_LIMIT_OFFSET, 5)
    before = engine.__dict__.copy()
    for strobe in (0xF, 0x1, 0x0):
        assert engine.write(model.REVISION_OFFSET, 0xFFFF_FFFF, strobe)
    assert engine.__dict__ == before and engine.read(model.REVISION_OFFSET) == (0x130, False)
    engine.core_reset()
    assert engine.read(model.REVISION_OFFSET) == (0x130, False)


def test_access_rules():
    engine = model.Engine()
    assert engine.read(model.DEPTH_OFFSET) == (64, False) and engine.read(model.CONTROL_OFFSET) == (0, False)
    assert engine.read(0x024) == (0, True) and engine.write(0x024, 1)
    for offset in model.READ_ONLY:
        assert engine.write(offset, 0)
    assert engine.write(model.DEPTH_OFFSET, 0x1_0000) and engine.depth == 64
    assert not engine.write(model.DEPTH_OFFSET, 0x0100, strobe=0x2) and engine.depth == 0x0140
    assert not engine.write(model.INJECT_OFFSET, 0x00C8_1703)
    assert engine.read(model.INJECT_OFFSET) == (0x00C8_1703, False)


@pytest.mark.parametrize("release, missing", [
    ((1, 0, 0), [model.RETRY_LIMIT_OFFSET, model.REVISION_OFFSET]),
    ((1, 1, 0), [model.REVISION_OFFSET]),
    (model.RELEASE, [])])
def test_older_maps(release, missing):
    engine = model.Engine(release=release)
    for offset in range(0, 0x28, 4):
        error = offset not in model.register_map(release)
        assert engine.read(offset)[1] == error and error == (offset in missing or offset == 0x024)


def reset_accesses(engine, span):
    """read and write for a part whose rst_n is asserted over span, a set of slots.

    Slot 2n is access n, which then completes with an error and no effect, and slot 2n + 1 the time after
    it. Either way the registers return to their reset values.
    """
    count = [0]

    def access(operation, refused):
        slot = 2 * count[0]
        count[0] += 1
        if slot - 1 in span:
            engine.core_reset()
        if slot in span:
            engine.core_reset()
            return refused
        return operation()

    def read(offset):
        return access(lambda: engine.read(offset), (0, True))

    def write(offset, data, strobe=0xF):
        return access(lambda: engine.write(offset, data, strobe), True)

    return read, write


def old_rule(read, write):
    """Reads of CONTROL around 0x020 in place of the marker, which a short core reset fools."""
    _, before = read(model.CONTROL_OFFSET)
    _, revision_error = read(model.REVISION_OFFSET)
    _, after = read(model.CONTROL_OFFSET)
    if before or after:
        return None
    return "older" if revision_error else "1.2 or later"


SPANS = [set(range(first, last + 1)) for first in range(-1, 9) for last in range(first, 9)]


# Accesses 0 to 3 are the marker write, the reads of 0x020 and 0x01C and the read back of DEPTH. A reset
# anywhere from the write to the read back must make the rule decline.
@pytest.mark.parametrize("release", [(1, 0, 0), (1, 1, 0), model.RELEASE])
def test_release_rule_under_core_resets(release):
    engine = model.Engine(release=release)
    assert model.identify_release(engine.read, engine.write) == release
    for span in SPANS:
        engine = model.Engine(release=release)
        answer = model.identify_release(*reset_accesses(engine, span))
        assert answer == (None if span & set(range(7)) else release)
        if answer is None:
            assert engine.depth == model.DEPTH_RESET


def test_old_rule_misreads_a_reset():
    wrong = []
    for span in SPANS:
        if old_rule(*reset_accesses(model.Engine(), span)) == "older":
            wrong.append(span)
    assert {2} in wrong and all(2 in span and not span & {0, 4} for span in wrong)


def test_release_rule_needs_a_marker_other_than_the_reset_value():
    engine = model.Engine()
    with pytest.raises(ValueError):
        model.identify_release(engine.read, engine.write, marker=model.DEPTH_RESET)
    answer = model.identify_release(engine.read, engine.write, marker=model.DEPTH_RESET - 1)
    assert answer == model.RELEASE


# TEST VECTORS
def read_vectors(lines):
    """Tiles of the vector file as (index, depth, A beats, B beats, result beats)."""
    words = [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]
    count = words[0]
    if not 1 <= count <= 16:
        raise ValueError("tile count %d" % count)
    position = 1
    tiles = []
    for index in range(count):
        header = words[position]
        depth = header & 0xFFFF
        if header >> 32 != 0x7117 or (header >> 16) & 0xFFFF != index or not 1 <= depth <= 256:
            raise ValueError("header %x" % header)
        position += 1
        a_beats = words[position:position + depth]
        b_beats = words[position + depth:position + 2 * depth]
        results = words[position + 2 * depth:position + 2 * depth + 72]
        position += 2 * depth + 72
        tiles.append((index, depth, a_beats, b_beats, results))
    if words[position:] != [(1 << 48) - 1] or len(words) > 16384:
        raise ValueError("no end word after the last tile")
    return tiles


def lane(word, index, width):
    return model.to_signed(word >> (width * index), width)


def vector_file():
    with open(make_vectors.DEFAULT_OUTPUT) as handle:
        return handle.read()


def test_vector_file_is_current():
    assert vector_file() == "\n".join(make_vectors.vector_lines()) + "\n"


def test_vector_file_holds_the_products():
    lines = vector_file().splitlines()
    assert lines[0] == "// Generated by python3 model/make_vectors.py; do not edit."
    tiles = read_vectors(lines)
    assert [depth for _, depth, _, _, _ in tiles] == [1, 5, 47, 64]
    largest = 0
    for _, depth, a_beats, b_beats, results in tiles:
        a = [[lane(a_beats[k], i, 8) for k in range(depth)] for i in range(SIDE)]
        b = [[lane(b_beats[k], j, 8) for j in range(SIDE)] for k in range(depth)]
        product = plain_product(model.Tile(a, b))
        for beat, word in enumerate(results):
            for column in range(8):
                expected = product[beat // 3][8 * (beat % 3) + column]
                assert (word >> 32 * column) & 0xFFFF_FFFF == expected
        largest = max(largest, max(abs(model.to_signed(value)) for row in product for value in row))
    assert largest == 64 * 16384


def test_vector_reader_rejects_a_bad_file():
    lines = vector_file().splitlines()
    marker = lines.index("711700010005")
    with pytest.raises(ValueError):
        read_vectors(lines[:marker] + ["711800010005"] + lines[marker + 1:])
    with pytest.raises(ValueError):
        read_vectors(lines[:-1])
