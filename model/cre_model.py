"""Bewick-CRE reference model"""

import math
from collections import namedtuple

RATE_INVALID = 0xFFFFFFFF
RATE_LIMIT = 1 << 26

COSTS_PER_ROW = 14
MASTER_ROWS = 256
GENERAL_ROW_BASE = 0
GENERAL_ROWS = 10
RANGE_ROW_BASE = 100
RANGE_ROWS = 6
EOB_PT_ROW_BASE = 148
DC_SIGN_ROW_BASE = 162

SNAPSHOT_VALUES = 1558
SNAPSHOT_BEATS = 390

BASE_CONTEXTS = 26
EOB_BASE_CONTEXTS = 4
RANGE_CONTEXTS = 21
EOB_EXTRA_CONTEXTS = 9
DC_SIGN_CONTEXTS = 3

EOB_GROUP_START = (None, 1, 2, 3, 5, 9, 17, 33, 65, 129, 257, 513)


# ID register

BLOCK_CODE = 0x0C2E
RELEASE = (3, 2)


def id_value():
    """Word that the ID register at 0x018 reads."""
    major, minor = RELEASE
    return BLOCK_CODE << 16 | major << 8 | minor


# Size table

SizeInfo = namedtuple(
    "SizeInfo",
    "name width height coded_width coded_height size_ctx eob_class pattern scan beats",
)


def _size(name, pattern, scan):
    width, height = (int(x) for x in name.split("x"))
    coded_width, coded_height = min(width, 32), min(height, 32)
    width_log2, height_log2 = width.bit_length() - 1, height.bit_length() - 1
    square_log2 = min(width_log2, height_log2)
    square_up_log2 = max(width_log2, height_log2)
    size_ctx = ((square_log2 - 2) + (square_up_log2 - 2) + 1) >> 1
    eob_class = min(width_log2, 5) + min(height_log2, 5) - 4
    beats = coded_width * coded_height // 8
    return SizeInfo(name, width, height, coded_width, coded_height,
                    size_ctx, eob_class, pattern, scan, beats)


SIZES = {
    0: _size("4x4", "square", "zigzag"),
    1: _size("8x8", "square", "zigzag"),
    2: _size("16x16", "square", "zigzag"),
    3: _size("32x32", "square", "zigzag"),
    4: _size("64x64", "square", "zigzag"),
    5: _size("4x8", "tall", "down"),
    6: _size("8x4", "wide", "up"),
    7: _size("8x16", "tall", "down"),
    8: _size("16x8", "wide", "up"),
    9: _size("16x32", "tall", "down"),
    10: _size("32x16", "wide", "up"),
    11: _size("32x64", "tall", "zigzag"),
    12: _size("64x32", "wide", "zigzag"),
    13: _size("4x16", "tall", "down"),
    14: _size("16x4", "wide", "up"),
    15: _size("8x32", "tall", "down"),
    16: _size("32x8", "wide", "up"),
    17: _size("16x64", "tall", "down"),
    18: _size("64x16", "wide", "up"),
}


def size_info(code):
    return SIZES.get(code)


def coded_area(code):
    info = SIZES[code]
    return info.coded_width * info.coded_height


# Scan order

def diagonal_rows(info, diagonal):
    low = max(0, diagonal - info.coded_width + 1)
    high = min(diagonal, info.coded_height - 1)
    return low, high


def _diagonal_goes_down(scan, diagonal):
    if scan == "zigzag":
        return diagonal % 2 == 1
    return scan == "down"


_scan_cache = {}


def scan_order(code):
    if code in _scan_cache:
        return _scan_cache[code]
    info = SIZES[code]
    order = []
    for diagonal in range(info.coded_width + info.coded_height - 1):
        low, high = diagonal_rows(info, diagonal)
        rows = range(low, high + 1)
        if not _diagonal_goes_down(info.scan, diagonal):
            rows = reversed(rows)
        order.extend((row, diagonal - row) for row in rows)
    _scan_cache[code] = order
    return order


def coded_positions(code, eob):
    return scan_order(code)[:eob]


# Neighbour sums

BASE_NEIGHBOURS = ((0, 1), (1, 0), (1, 1), (0, 2), (2, 0))
RANGE_NEIGHBOURS = ((0, 1), (1, 0), (1, 1))


def clamped_magnitudes(code, eob, grid):
    """q(r, c) of the coded positions. Any other position reads as 0."""
    return {(row, col): min(abs(grid[row][col]), 15)
            for row, col in coded_positions(code, eob)}


def base_magnitude(magnitudes, row, col):
    return sum(min(magnitudes.get((row + dr, col + dc), 0), 3)
               for dr, dc in BASE_NEIGHBOURS)


def range_magnitude(magnitudes, row, col):
    return sum(magnitudes.get((row + dr, col + dc), 0)
               for dr, dc in RANGE_NEIGHBOURS)


# Contexts

def base_offset(pattern, row, col):
    row, col = min(row, 4), min(col, 4)
    diagonal = row + col
    if pattern == "square":
        if diagonal == 1:
            return 1
        if diagonal in (2, 3):
            return 6
        return 21
    if pattern == "wide" and col < 2:
        return 16
    if pattern == "tall" and row < 2:
        return 11
    return 6 if diagonal < 4 else 21


def base_context(pattern, row, col, magnitude):
    if row == 0 and col == 0:
        return 0
    return min((magnitude + 1) >> 1, 4) + base_offset(pattern, row, col)


def eob_context(index, area):
    if index == 0:
        return 0
    if index <= area // 8:
        return 1
    if index <= area // 4:
        return 2
    return 3


def range_context(row, col, magnitude):
    mid = min((magnitude + 1) >> 1, 6)
    if row == 0 and col == 0:
        return mid
    if row < 2 and col < 2:
        return mid + 7
    return mid + 14


# Cost conversion

LOG = tuple(math.floor(512 * math.log2(1 + m / 128) + 0.5) for m in range(128))


def frequency_cost(frequency):
    frequency = min(max(frequency, 1), 32767)
    lead = frequency.bit_length() - 1
    if lead >= 7:
        mantissa = (frequency >> (lead - 7)) & 127
    else:
        mantissa = (frequency << (7 - lead)) & 127
    return 512 * (15 - lead) - LOG[mantissa]


def context_costs(cumulative):
    """Costs of the N symbols of a context from its N - 1 cumulative values."""
    bounds = [0] + list(cumulative) + [32768]
    return [frequency_cost(bounds[i + 1] - bounds[i]) for i in range(len(bounds) - 1)]


# Snapshot layout

# Every table set starts on a fresh master row, because the builder flushes
# a partly filled row at the end of each set.
SnapshotSet = namedtuple("SnapshotSet", "name first_value contexts row")


def snapshot_sets():
    sets = []
    for group in range(10):
        first = 95 * group
        row = GENERAL_ROW_BASE + GENERAL_ROWS * group
        sets.append(SnapshotSet("general%d" % group, first,
                                [(BASE_CONTEXTS, 4), (EOB_BASE_CONTEXTS, 3), (EOB_EXTRA_CONTEXTS, 2)],
                                row))
    for group in range(8):
        sets.append(SnapshotSet("range%d" % group, 950 + 63 * group,
                                [(RANGE_CONTEXTS, 4)], RANGE_ROW_BASE + RANGE_ROWS * group))
    for plane in range(2):
        for eob_class in range(7):
            first = 1454 + 49 * plane + eob_class * (eob_class + 7) // 2
            sets.append(SnapshotSet("eob_pt%d_%d" % (plane, eob_class), first,
                                    [(1, eob_class + 5)],
                                    EOB_PT_ROW_BASE + 7 * plane + eob_class))
    for plane in range(2):
        sets.append(SnapshotSet("dc_sign%d" % plane, 1552 + 3 * plane,
                                [(DC_SIGN_CONTEXTS, 2)], DC_SIGN_ROW_BASE + plane))
    return sets


def _set_rows(table_set, values, value_limit):
    """Rows of one table set, each with the last value index it needs."""
    costs = []
    needs = []
    position = table_set.first_value
    for count, symbols in table_set.contexts:
        for _ in range(count):
            cumulative = values[position:position + symbols - 1]
            converted = context_costs(cumulative)
            # A short snapshot can stop inside this context. Keep the costs
            # whose values arrived, because a whole row can end on them.
            if len(cumulative) < symbols - 1:
                converted = converted[:len(cumulative)] + [0] * (symbols - len(cumulative))
            costs.extend(converted)
            # cost i needs value i, and the last cost needs the last value
            needs.extend(position + min(i, symbols - 2) for i in range(symbols))
            position += symbols - 1
    rows = []
    for start in range(0, len(costs), COSTS_PER_ROW):
        chunk = costs[start:start + COSTS_PER_ROW]
        last_value = max(needs[start:start + COSTS_PER_ROW])
        if last_value < value_limit:
            rows.append((table_set.row + start // COSTS_PER_ROW,
                         chunk + [0] * (COSTS_PER_ROW - len(chunk))))
    return rows


def beats_to_values(beats):
    """Values carried by snapshot beats, four per beat, 15 bits each."""
    values = []
    for _, data in beats:
        for field in range(4):
            values.append((data >> (16 * field)) & 0x7FFF)
    return values[:SNAPSHOT_VALUES]


def snapshot_extent(beats):
    """Split a snapshot's beats into (kind, used beats).

    Kind is "normal", "short" or "long". A long snapshot must end with the
    cdf_tlast that closes its dropped beats.
    """
    for index, (last, _) in enumerate(beats):
        if index == SNAPSHOT_BEATS - 1:
            if last:
                if index != len(beats) - 1:
                    raise ValueError("beats follow the final snapshot beat")
                return "normal", beats
            tail = beats[SNAPSHOT_BEATS:]
            if not tail or not tail[-1][0] or any(flag for flag, _ in tail[:-1]):
                raise ValueError("long snapshot must end on its first cdf_tlast after beat 389")
            return "long", beats[:SNAPSHOT_BEATS]
        if last:
            if index != len(beats) - 1:
                raise ValueError("beats follow an early cdf_tlast")
            return "short", beats
    raise ValueError("snapshot of %d beats ends without cdf_tlast" % len(beats))


# Master store

class Master:
    """256 rows of 14 costs. A row that was never written holds None."""

    def __init__(self, rows=None):
        self.rows = list(rows) if rows is not None else [None] * MASTER_ROWS

    def copy(self):
        return Master(self.rows)

    def apply_snapshot(self, beats):
        kind, used = snapshot_extent(beats)
        values = beats_to_values(used)
        value_limit = len(values)
        for table_set in snapshot_sets():
            for row, costs in _set_rows(table_set, values, value_limit):
                self.rows[row] = costs
        return kind

    def load_tables(self, size_ctx, plane, eob_class):
        """Read the 18 rows of a table set, as the reload does."""
        rows = []
        general = GENERAL_ROW_BASE + GENERAL_ROWS * (2 * size_ctx + plane)
        rows += range(general, general + GENERAL_ROWS)
        ranges = RANGE_ROW_BASE + RANGE_ROWS * (2 * min(size_ctx, 3) + plane)
        rows += range(ranges, ranges + RANGE_ROWS)
        rows.append(EOB_PT_ROW_BASE + 7 * plane + eob_class)
        rows.append(DC_SIGN_ROW_BASE + plane)
        if any(self.rows[row] is None for row in rows):
            raise ValueError("table set reads a master row that was never written")

        general_costs = [cost for row in rows[:10] for cost in self.rows[row]]
        range_costs = [cost for row in rows[10:16] for cost in self.rows[row]]
        return Tables(
            base=_split(general_costs, 0, BASE_CONTEXTS, 4),
            eob_base=_split(general_costs, 104, EOB_BASE_CONTEXTS, 3),
            eob_extra=_split(general_costs, 116, EOB_EXTRA_CONTEXTS, 2),
            range=_split(range_costs, 0, RANGE_CONTEXTS, 4),
            eob_pt=self.rows[rows[16]][:eob_class + 5],
            dc_sign=_split(self.rows[rows[17]], 0, DC_SIGN_CONTEXTS, 2),
        )


Tables = namedtuple("Tables", "base eob_base eob_extra range eob_pt dc_sign")


def _split(costs, first, contexts, symbols):
    return [costs[first + symbols * ctx:first + symbols * (ctx + 1)] for ctx in range(contexts)]


# Per-level and end-of-block cost

def golomb_cost(magnitude):
    if magnitude < 15:
        return 0
    return 512 * (2 * ((magnitude - 14).bit_length() - 1) + 1)


def range_cost(range_costs, magnitude):
    if magnitude < 3:
        return 0
    steps = min(magnitude, 15) - 3
    cost = (steps // 3) * range_costs[3]
    if steps != 12:
        cost += range_costs[steps % 3]
    return cost


def level_cost(tables, level, row, col, base_ctx, range_ctx, dc_ctx, is_last):
    """Cost of one coded level; base_ctx is the end-of-block context when is_last."""
    magnitude = abs(level)
    if is_last:
        cost = tables.eob_base[base_ctx][min(magnitude, 3) - 1]
    else:
        cost = tables.base[base_ctx][min(magnitude, 3)]
    cost += range_cost(tables.range[range_ctx], magnitude)
    if magnitude >= 1:
        if row == 0 and col == 0:
            cost += tables.dc_sign[dc_ctx][1 if level < 0 else 0]
        else:
            cost += 512
    cost += golomb_cost(magnitude)
    return cost


def eob_position_class(eob):
    return max(p for p in range(1, 12) if EOB_GROUP_START[p] <= eob)


def eob_cost(tables, eob):
    position_class = eob_position_class(eob)
    cost = tables.eob_pt[position_class - 1]
    if position_class >= 3:
        shift = position_class - 3
        top_bit = ((eob - EOB_GROUP_START[position_class]) >> shift) & 1
        cost += tables.eob_extra[shift][top_bit] + 512 * shift
    return cost


# Candidates

Header = namedtuple("Header", "size plane eob dc_ctx tag")


def header_valid(header):
    info = SIZES.get(header.size)
    if info is None or header.dc_ctx == 3:
        return False
    return header.eob <= info.coded_width * info.coded_height


def table_set(header):
    """(size ctx, plane, EOB class) of a header that needs tables, else None."""
    if not header_valid(header) or header.eob == 0:
        return None
    info = SIZES[header.size]
    return info.size_ctx, header.plane, info.eob_class


def beats_to_grid(code, beats):
    info = SIZES[code]
    if len(beats) != info.beats:
        raise ValueError("size %d takes %d beats, got %d" % (code, info.beats, len(beats)))
    grid = [[0] * info.coded_width for _ in range(info.coded_height)]
    for index, (_, data) in enumerate(beats):
        levels = [_signed16(data >> (16 * k)) for k in range(8)]
        if info.coded_width == 4:
            for k, level in enumerate(levels):
                grid[2 * index + k // 4][k % 4] = level
        else:
            groups = info.coded_width // 8
            row, group = divmod(index, groups)
            for k, level in enumerate(levels):
                grid[row][8 * group + k] = level
    return grid


def grid_to_beats(code, grid, last_flags=None):
    info = SIZES[code]
    beats = []
    for index in range(info.beats):
        if info.coded_width == 4:
            levels = [grid[2 * index + k // 4][k % 4] for k in range(8)]
        else:
            groups = info.coded_width // 8
            row, group = divmod(index, groups)
            levels = grid[row][8 * group:8 * group + 8]
        data = 0
        for k, level in enumerate(levels):
            data |= (level & 0xFFFF) << (16 * k)
        last = index == info.beats - 1 if last_flags is None else last_flags[index]
        beats.append((bool(last), data))
    return beats


def _signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def coded_rate(tables, header, grid):
    """Rate of a valid header with eob >= 1, or RATE_INVALID for a zero last level."""
    info = SIZES[header.size]
    positions = coded_positions(header.size, header.eob)
    last_row, last_col = positions[-1]
    if grid[last_row][last_col] == 0:
        return RATE_INVALID

    magnitudes = clamped_magnitudes(header.size, header.eob, grid)
    rate = eob_cost(tables, header.eob)
    for index, (row, col) in enumerate(positions):
        is_last = index == header.eob - 1
        if is_last:
            ctx = eob_context(index, info.coded_width * info.coded_height)
        else:
            ctx = base_context(info.pattern, row, col, base_magnitude(magnitudes, row, col))
        range_ctx = range_context(row, col, range_magnitude(magnitudes, row, col))
        rate += level_cost(tables, grid[row][col], row, col, ctx, range_ctx,
                           header.dc_ctx, is_last)
    assert rate < RATE_LIMIT
    return rate


def candidate_rate(master, header, beats):
    """32-bit rate of one candidate against the master of its epoch."""
    if not header_valid(header):
        return RATE_INVALID
    if header.eob == 0:
        return 0
    grid = beats_to_grid(header.size, beats)
    size_ctx, plane, eob_class = table_set(header)
    tables = master.load_tables(size_ctx, plane, eob_class)
    return coded_rate(tables, header, grid)


def run_stream(events, master=None):
    """Rates of a stream in acceptance order.

    Each event is ("snapshot", beats) or ("candidate", header, beats). A
    candidate uses the master as left by every snapshot before it.
    """
    master = master.copy() if master is not None else Master()
    rates = []
    for event in events:
        if event[0] == "snapshot":
            master.apply_snapshot(event[1])
        elif event[0] == "candidate":
            rates.append(candidate_rate(master, event[1], event[2]))
        else:
            raise ValueError("unknown event %r" % (event[0],))
    return rates


# Scan cycles

def scan_cycles(header, lanes):
    """Scanner cycles of a candidate for a lane count."""
    if not header_valid(header) or header.eob == 0:
        return 1
    counts = {}
    for row, col in coded_positions(header.size, header.eob):
        counts[row + col] = counts.get(row + col, 0) + 1
    return sum(-(-count // lanes) for count in counts.values())
