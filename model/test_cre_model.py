"""Bewick-CRE reference model tests"""

import filecmp
import os
import random
import sys
import tempfile
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cre_model as model  # noqa: E402
import gen_cases  # noqa: E402

Header = model.Header


def expect_value_error(function, *args):
    try:
        function(*args)
    except ValueError as error:
        print("  rejected as expected: %s" % error)
        return
    raise AssertionError("%s accepted a wrong input" % function.__name__)


def numbered_tables(eob_class=6):
    """Active tables whose costs spell out their own table, context and symbol."""
    return model.Tables(
        base=[[1000 + 10 * ctx + sym for sym in range(4)] for ctx in range(26)],
        eob_base=[[2000 + 10 * ctx + sym for sym in range(3)] for ctx in range(4)],
        eob_extra=[[5000 + 10 * ctx + bit for bit in range(2)] for ctx in range(9)],
        range=[[3000 + 10 * ctx + sym for sym in range(4)] for ctx in range(21)],
        eob_pt=[4000 + index for index in range(eob_class + 5)],
        dc_sign=[[6000 + 10 * ctx + sign for sign in range(2)] for ctx in range(3)],
    )


def realistic_snapshot(seed):
    rng = random.Random(seed)
    return gen_cases.snapshot_beats(rng, gen_cases.snapshot_values(rng))


# Size table and scan order

def test_size_table():
    expected = {
        0: (4, 4, 0, 0, "square", "zigzag", 2),
        1: (8, 8, 1, 2, "square", "zigzag", 8),
        2: (16, 16, 2, 4, "square", "zigzag", 32),
        3: (32, 32, 3, 6, "square", "zigzag", 128),
        4: (32, 32, 4, 6, "square", "zigzag", 128),
        5: (4, 8, 1, 1, "tall", "down", 4),
        6: (8, 4, 1, 1, "wide", "up", 4),
        7: (8, 16, 2, 3, "tall", "down", 16),
        8: (16, 8, 2, 3, "wide", "up", 16),
        9: (16, 32, 3, 5, "tall", "down", 64),
        10: (32, 16, 3, 5, "wide", "up", 64),
        11: (32, 32, 4, 6, "tall", "zigzag", 128),
        12: (32, 32, 4, 6, "wide", "zigzag", 128),
        13: (4, 16, 1, 2, "tall", "down", 8),
        14: (16, 4, 1, 2, "wide", "up", 8),
        15: (8, 32, 2, 4, "tall", "down", 32),
        16: (32, 8, 2, 4, "wide", "up", 32),
        17: (16, 32, 3, 5, "tall", "down", 64),
        18: (32, 16, 3, 5, "wide", "up", 64),
    }
    for code, row in expected.items():
        info = model.SIZES[code]
        got = (info.coded_width, info.coded_height, info.size_ctx, info.eob_class,
               info.pattern, info.scan, info.beats)
        assert got == row, (code, got)
    for code in range(19, 32):
        assert model.size_info(code) is None


def test_scan_counts_and_ends():
    for code, info in model.SIZES.items():
        order = model.scan_order(code)
        area = info.coded_width * info.coded_height
        assert len(order) == area and len(set(order)) == area
        assert order[0] == (0, 0)
        assert order[-1] == (info.coded_height - 1, info.coded_width - 1)
        second = (1, 0) if info.scan == "up" else (0, 1)
        assert order[1] == second, code
        diagonals = [row + col for row, col in order]
        assert diagonals == sorted(diagonals)
        print("  size %2d %-6s %4d positions, last %s" % (code, info.name, area, order[-1]))


def test_scan_by_hand():
    raster_4x4 = [4 * row + col for row, col in model.scan_order(0)]
    assert raster_4x4 == [0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15]
    raster_4x8 = [4 * row + col for row, col in model.scan_order(5)]
    assert raster_4x8[:14] == [0, 1, 4, 2, 5, 8, 3, 6, 9, 12, 7, 10, 13, 16]
    raster_8x4 = [8 * row + col for row, col in model.scan_order(6)]
    assert raster_8x4[:10] == [0, 8, 1, 16, 9, 2, 24, 17, 10, 3]
    assert model.coded_positions(3, 3) == [(0, 0), (0, 1), (1, 0)]
    assert model.coded_positions(3, 0) == []


# Contexts

def test_base_offsets_by_hand():
    assert model.base_offset("square", 0, 1) == 1
    assert model.base_offset("square", 1, 1) == 6
    assert model.base_offset("square", 2, 1) == 6
    assert model.base_offset("square", 2, 2) == 21
    assert model.base_offset("square", 0, 9) == 21
    assert model.base_offset("wide", 1, 0) == 16
    assert model.base_offset("wide", 12, 1) == 16
    assert model.base_offset("wide", 0, 2) == 6
    assert model.base_offset("wide", 1, 2) == 6
    assert model.base_offset("wide", 2, 2) == 21
    assert model.base_offset("wide", 0, 4) == 21
    assert model.base_offset("tall", 0, 1) == 11
    assert model.base_offset("tall", 1, 20) == 11
    assert model.base_offset("tall", 2, 0) == 6
    assert model.base_offset("tall", 2, 1) == 6
    assert model.base_offset("tall", 4, 0) == 21
    assert model.base_offset("tall", 3, 3) == 21


def test_contexts_by_hand():
    grid = [[3, -1, 0, 0],
            [2, 0, 0, 0],
            [0, 0, 0, 0],
            [1, 0, 0, 0]]
    magnitudes = model.clamped_magnitudes(0, 10, grid)
    assert model.base_magnitude(magnitudes, 0, 1) == 0
    assert model.base_magnitude(magnitudes, 1, 0) == 1
    assert model.base_magnitude(magnitudes, 2, 0) == 1
    assert model.range_magnitude(magnitudes, 0, 0) == 3
    assert model.base_context("square", 0, 0, 9) == 0
    assert model.base_context("square", 0, 1, 0) == 1
    assert model.base_context("square", 1, 0, 1) == 2
    assert model.base_context("square", 2, 0, 1) == 7
    assert model.base_context("square", 3, 3, 15) == 25
    assert model.base_context("wide", 0, 1, 2) == 17
    assert model.base_context("tall", 0, 1, 2) == 12
    assert model.range_context(0, 0, 3) == 2
    assert model.range_context(1, 0, 0) == 7
    assert model.range_context(2, 0, 0) == 14
    assert model.range_context(0, 0, 20) == 6
    assert model.range_context(1, 1, 3) == 9
    assert model.range_context(2, 0, 11) == 20
    assert model.eob_context(9, 16) == 3
    assert model.eob_context(0, 1024) == 0
    assert model.eob_context(128, 1024) == 1
    assert model.eob_context(129, 1024) == 2
    assert model.eob_context(256, 1024) == 2
    assert model.eob_context(257, 1024) == 3


def test_neighbours_clamp_and_stop_at_eob():
    grid = [[1, 40, 0, 0],
            [-15, 7, 0, 0],
            [0, 0, 0, 0],
            [0, 0, 0, 0]]
    magnitudes = model.clamped_magnitudes(0, 5, grid)
    assert model.range_magnitude(magnitudes, 0, 0) == 15 + 15 + 7
    assert model.base_magnitude(magnitudes, 0, 0) == 3 + 3 + 3
    magnitudes = model.clamped_magnitudes(0, 3, grid)
    assert model.range_magnitude(magnitudes, 0, 0) == 15 + 15


# Costs

def test_log_table_ends():
    assert len(model.LOG) == 128
    assert model.LOG[0] == 0
    assert model.LOG[127] == 509
    assert model.LOG[64] == 300
    assert model.frequency_cost(1) == 7680
    assert model.frequency_cost(0) == 7680
    assert model.frequency_cost(-5) == 7680
    assert model.frequency_cost(32767) == 3
    assert model.frequency_cost(32768) == 3
    assert model.frequency_cost(16384) == 512
    assert model.frequency_cost(24576) == 212
    assert model.frequency_cost(3) == 512 * 14 - model.LOG[64]


def test_context_costs():
    assert model.context_costs([16384]) == [512, 512]
    assert model.context_costs([0]) == [7680, 3]
    assert model.context_costs([20000, 10000, 30000]) == [
        model.frequency_cost(20000), 7680, model.frequency_cost(20000), model.frequency_cost(2768)]


def test_level_and_block_cost_by_hand():
    tables = numbered_tables(eob_class=0)
    grid = [[-20, 0, 0, 0],
            [4, 0, 0, 0],
            [0, 0, 0, 0],
            [0, 0, 0, 0]]
    header = Header(0, 0, 3, 1, 0)
    assert model.eob_cost(tables, 3) == 4002 + 5000
    assert model.level_cost(tables, 4, 1, 0, 1, 7, 1, True) == 2012 + 3071 + 512
    assert model.level_cost(tables, 0, 0, 1, 1, 7, 1, False) == 1010
    assert model.level_cost(tables, -20, 0, 0, 0, 2, 1, False) == 1003 + 4 * 3023 + 6011 + 2560
    assert model.coded_rate(tables, header, grid) == 37273


def test_range_and_golomb_terms():
    costs = [10, 20, 30, 400]
    assert model.range_cost(costs, 2) == 0
    assert model.range_cost(costs, 3) == 10
    assert model.range_cost(costs, 8) == 400 + 30
    assert model.range_cost(costs, 14) == 3 * 400 + 30
    assert model.range_cost(costs, 15) == 4 * 400
    assert model.range_cost(costs, 32768) == 4 * 400
    assert model.golomb_cost(14) == 0
    assert model.golomb_cost(15) == 512
    assert model.golomb_cost(16) == 3 * 512
    assert model.golomb_cost(18) == 5 * 512
    assert model.golomb_cost(32768) == 29 * 512


def test_eob_cost_by_hand():
    tables = numbered_tables()
    assert model.eob_cost(tables, 1) == 4000
    assert model.eob_cost(tables, 2) == 4001
    assert model.eob_cost(tables, 4) == 4002 + 5001
    assert model.eob_cost(tables, 5) == 4003 + 5010 + 512
    assert model.eob_cost(tables, 600) == 4010 + 5080 + 8 * 512
    assert model.eob_cost(tables, 1024) == 4010 + 5081 + 8 * 512
    assert [model.eob_position_class(eob) for eob in (1, 2, 3, 4, 5, 8, 9, 16, 17, 1024)] == \
        [1, 2, 3, 3, 4, 4, 5, 5, 6, 11]


def test_costliest_block_by_hand():
    rng = random.Random(2)
    master = model.Master()
    master.apply_snapshot(gen_cases.snapshot_beats(rng, gen_cases.snapshot_values(rng, "costly")))
    beats = model.grid_to_beats(3, [[-32768] * 32 for _ in range(32)])
    inner = 7680 + 4 * 7680 + 512 + 29 * 512
    corner = 7680 + 4 * 7680 + 7680 + 29 * 512
    last = 7680 + 4 * 7680 + 512 + 29 * 512
    end_of_block = 7680 + 7680 + 8 * 512
    expected = 1022 * inner + corner + last + end_of_block
    assert expected == 0x3486800 < model.RATE_LIMIT
    assert model.candidate_rate(master, Header(3, 0, 1024, 1, 0), beats) == expected


# Scan cycles

def test_cycle_figures():
    full_32 = Header(3, 0, 1024, 0, 0)
    full_4 = Header(0, 0, 16, 0, 0)
    figures = {4: (280, 7), 3: (363, 8), 5: (231, 7)}
    for lanes, (large, small) in figures.items():
        assert model.scan_cycles(full_32, lanes) == large
        assert model.scan_cycles(full_4, lanes) == small
        print("  L=%d: 32x32 %d cycles, 4x4 %d cycles" % (lanes, large, small))
    assert model.scan_cycles(Header(3, 0, 3, 0, 0), 4) == 2
    assert model.scan_cycles(Header(3, 0, 0, 0, 0), 4) == 1
    assert model.scan_cycles(Header(20, 0, 5, 0, 0), 4) == 1
    assert model.scan_cycles(Header(0, 0, 17, 0, 0), 4) == 1
    assert model.scan_cycles(Header(0, 0, 16, 3, 0), 4) == 1


# Snapshots and the master store

def test_snapshot_layout():
    position = 0
    for table_set in model.snapshot_sets():
        assert table_set.first_value == position, table_set.name
        position += sum(count * (symbols - 1) for count, symbols in table_set.contexts)
    assert position == model.SNAPSHOT_VALUES
    rows = [s.row for s in model.snapshot_sets()]
    assert rows[:10] == list(range(0, 100, 10))
    assert rows[10:18] == list(range(100, 148, 6))
    assert rows[18:] == list(range(148, 164))


def test_snapshot_parser_value_order():
    rng = random.Random(5)
    values = [index * 21 % 32768 for index in range(model.SNAPSHOT_VALUES)]
    beats = gen_cases.snapshot_beats(rng, values, junk=True)
    assert len(beats) == 390 and beats[-1][0] and not any(last for last, _ in beats[:-1])
    assert model.beats_to_values(beats) == values


def test_master_rows_and_flush():
    master = model.Master()
    assert master.apply_snapshot(realistic_snapshot(1)) == "normal"
    assert all(master.rows[row] is not None for row in range(164))
    assert all(master.rows[row] is None for row in range(164, 256))
    assert master.rows[9][8:] == [0] * 6
    assert min(master.rows[105]) >= 3
    assert master.rows[148][5:] == [0] * 9
    assert master.rows[161][11:] == [0] * 3
    assert master.rows[162][6:] == [0] * 8
    tables = master.load_tables(4, 1, 6)
    assert tables.range == master.load_tables(3, 1, 6).range
    assert tables.base != master.load_tables(3, 1, 6).base


def test_partial_snapshots():
    first = model.Master()
    first.apply_snapshot(realistic_snapshot(1))
    fresh = model.Master()
    fresh.apply_snapshot(realistic_snapshot(2))

    short = first.copy()
    assert short.apply_snapshot(gen_cases.shorten(realistic_snapshot(2), 121)) == "short"
    assert short.rows[:51] == fresh.rows[:51]
    assert short.rows[51:] == first.rows[51:]

    # set 0 ends on value 94, so beat 23 completes it and starts set 1
    short = first.copy()
    short.apply_snapshot(gen_cases.shorten(realistic_snapshot(2), 23))
    assert short.rows[:10] == fresh.rows[:10]
    assert short.rows[10:] == first.rows[10:]

    long = first.copy()
    rng = random.Random(9)
    assert long.apply_snapshot(gen_cases.lengthen(rng, realistic_snapshot(2), 4)) == "long"
    assert long.rows == fresh.rows


def test_epochs_in_stream():
    header = Header(1, 0, 30, 2, 7)
    grid = gen_cases.random_grid(random.Random(3), 1, 30)
    beats = model.grid_to_beats(1, grid)
    rates = model.run_stream([
        ("snapshot", realistic_snapshot(1)),
        ("candidate", header, beats),
        ("snapshot", realistic_snapshot(2)),
        ("candidate", header, beats),
    ])
    old = model.Master()
    old.apply_snapshot(realistic_snapshot(1))
    new = model.Master()
    new.apply_snapshot(realistic_snapshot(2))
    assert rates == [model.candidate_rate(old, header, beats), model.candidate_rate(new, header, beats)]
    assert rates[0] != rates[1]


def test_beat_layout_round_trip():
    rng = random.Random(4)
    for code in model.SIZES:
        info = model.SIZES[code]
        grid = [[rng.randint(-32768, 32767) for _ in range(info.coded_width)]
                for _ in range(info.coded_height)]
        assert model.beats_to_grid(code, model.grid_to_beats(code, grid)) == grid
    grid = [[4 * row + col for col in range(4)] for row in range(4)]
    beats = model.grid_to_beats(0, grid)
    assert beats[0] == (False, sum(k << (16 * k) for k in range(8)))
    grid = [[8 * row + col for col in range(16)] for row in range(4)]
    beats = model.grid_to_beats(14, grid)
    assert beats[3][1] & 0xFFFF == 8 * 1 + 8


# Invalid candidates

def test_invalid_candidates():
    master = model.Master()
    master.apply_snapshot(realistic_snapshot(1))
    rng = random.Random(6)
    grid = gen_cases.random_grid(rng, 0, 16)
    beats = model.grid_to_beats(0, grid)
    assert model.candidate_rate(master, Header(0, 0, 16, 0, 1), beats) not in (0, model.RATE_INVALID)
    assert model.candidate_rate(master, Header(19, 0, 16, 0, 1), [(True, 5)]) == model.RATE_INVALID
    assert model.candidate_rate(master, Header(31, 1, 0, 0, 1), [(True, 5)]) == model.RATE_INVALID
    assert model.candidate_rate(master, Header(0, 0, 17, 0, 1), beats) == model.RATE_INVALID
    assert model.candidate_rate(master, Header(4, 0, 1025, 0, 1), beats) == model.RATE_INVALID
    assert model.candidate_rate(master, Header(0, 0, 16, 3, 1), beats) == model.RATE_INVALID
    assert model.candidate_rate(master, Header(0, 0, 0, 3, 1), beats) == model.RATE_INVALID
    assert model.candidate_rate(master, Header(0, 0, 0, 2, 1), beats) == 0
    zero_last = gen_cases.random_grid(rng, 0, 9, last_zero=True)
    assert model.candidate_rate(master, Header(0, 1, 9, 1, 1),
                                model.grid_to_beats(0, zero_last)) == model.RATE_INVALID
    assert model.scan_cycles(Header(0, 1, 9, 1, 1), 4) == 4


def test_misplaced_lvl_tlast_is_ignored():
    master = model.Master()
    master.apply_snapshot(realistic_snapshot(1))
    grid = gen_cases.random_grid(random.Random(8), 1, 64)
    header = Header(1, 0, 64, 0, 1)
    normal = model.grid_to_beats(1, grid)
    moved = model.grid_to_beats(1, grid, [index == 2 for index in range(8)])
    assert model.candidate_rate(master, header, normal) == model.candidate_rate(master, header, moved)


def test_wrong_inputs_raise():
    beats = realistic_snapshot(1)
    expect_value_error(model.snapshot_extent, beats[:-1] + [(False, beats[-1][1])])
    expect_value_error(model.snapshot_extent, beats[:200])
    expect_value_error(model.snapshot_extent, beats + [(True, 0)])
    expect_value_error(model.beats_to_grid, 0, [(False, 0)] * 3)
    expect_value_error(model.Master().load_tables, 0, 0, 0)
    expect_value_error(model.run_stream, [("reset",)])


def test_held_header_rate_shows_its_epoch():
    case = gen_cases.case_snapshots()
    rates = case.expected()
    index = sum(len(phase.candidates) for phase in case.phases[:8])
    held, _ = case.phases[8].candidates[0]
    first, _ = case.phases[6].candidates[-1]
    print("  held header tag 0x%04x: old epoch 0x%08x, new epoch 0x%08x" % (held.tag, *rates[index]))
    assert model.table_set(held) == model.table_set(first)
    assert all(model.table_set(header) is None for header, _ in case.phases[7].candidates)
    assert rates[index][0] != rates[index][1]


# ID register

def test_id_value():
    assert model.id_value() == 0x0C2E0302
    assert model.id_value() >> 16 == model.BLOCK_CODE
    assert (model.id_value() >> 8 & 0xFF, model.id_value() & 0xFF) == model.RELEASE


# Case files

def test_cases_are_current():
    case_directory = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        for build in gen_cases.CASES:
            case = build()
            case.write(scratch)
        gen_cases.write_id(scratch)
        names = sorted(os.listdir(scratch))
        match, mismatch, errors = filecmp.cmpfiles(scratch, case_directory, names, shallow=False)
        print("  %d case files current, %d stale, %d missing" % (len(match), len(mismatch), len(errors)))
        assert not mismatch and not errors, mismatch + errors


if __name__ == "__main__":
    tests = [(name, item) for name, item in list(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        print("%s ..." % name)
        try:
            test()
        except AssertionError:
            failed += 1
            traceback.print_exc()
            print("%s FAILED" % name)
            continue
        print("%s ok" % name)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
