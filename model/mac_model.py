from collections import namedtuple

# GEOMETRY
PE_SIDE = 6
TILES_PER_SIDE = 4
ARRAY_SIDE = TILES_PER_SIDE * PE_SIDE
PASS_ONE = 1
PASS_TWO = 2

# WORDS
WORD_BITS = 32
WORD_MASK = (1 << WORD_BITS) - 1
OPERAND_MASK = 0xFF

# CONTROL WORD
VALID = 1 << 0
FIRST = 1 << 1
LAST = 1 << 2
PASS = 1 << 3

# DRAIN SLOT
PRESENT = 1 << 32
EAST = 1 << 33
OCCUPIED = 1 << 34
SLOT_BITS = 35

# RESULT STREAM
COLUMNS_PER_BEAT = 8
BEAT_BITS = COLUMNS_PER_BEAT * WORD_BITS

REGISTERS = ("accumulator", "hold", "drain")
REGISTER_BITS = {"accumulator": WORD_BITS, "hold": WORD_BITS, "drain": SLOT_BITS}


# ARITHMETIC
def to_word(value):
    return value & WORD_MASK


def to_signed(word, bits=WORD_BITS):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


def parity(word):
    return bin(word).count("1") & 1


class StuckAt(namedtuple("StuckAt", "register row column bit value")):
    """One register bit of PE (row, column) held at value."""

    def apply(self, word):
        if self.value:
            return word | (1 << self.bit)
        return word & ~(1 << self.bit)


def all_stuck_at(registers=REGISTERS, side=ARRAY_SIDE, data_only=True):
    for register in registers:
        bits = WORD_BITS if data_only else REGISTER_BITS[register]
        for row in range(side):
            for column in range(side):
                for bit in range(bits):
                    for value in (0, 1):
                        yield StuckAt(register, row, column, bit, value)


# TILES
class Tile:
    """Operands of one output tile: A is side x K, B is K x side, INT8 signed."""

    def __init__(self, a, b):
        self.side = len(a)
        self.depth = len(a[0])
        if len(b) != self.depth or any(len(row) != self.depth for row in a):
            raise ValueError("A must be side x K and B K x side")
        if any(len(row) != self.side for row in b):
            raise ValueError("B rows must be side wide")
        for value in [value for row in a for value in row] + [value for row in b for value in row]:
            if not -128 <= value <= 127:
                raise ValueError("operand %d is not INT8" % value)
        self.a = [list(row) for row in a]
        self.b = [list(row) for row in b]
        self._products = {}

    def result(self):
        """C = A x B as signed INT32, wrapped."""
        side, depth = self.side, self.depth
        return [[to_signed(sum(self.a[r][k] * self.b[k][c] for k in range(depth)))
                 for c in range(side)] for r in range(side)]

    def lanes(self, pass_index):
        """West and north lane operands of one pass, as west[i][k] and north[j][k]."""
        side, depth = self.side, self.depth
        if pass_index == PASS_ONE:
            west = [self.a[i] for i in range(side)]
            north = [[self.b[k][j] for k in range(depth)] for j in range(side)]
        else:
            west = [[self.b[k][(i + 1) % side] for k in range(depth)] for i in range(side)]
            north = [self.a[j] for j in range(side)]
        return west, north

    def products(self, pass_index):
        """Signed product sequences of every PE in one pass, indexed [i][j][k]."""
        if pass_index not in self._products:
            west, north = self.lanes(pass_index)
            self._products[pass_index] = [[[x * y for x, y in zip(west[i], north[j])]
                                           for j in range(self.side)] for i in range(self.side)]
        return self._products[pass_index]

    def sums(self, pass_index):
        """Fault-free hold values of every PE in one pass, indexed [i][j]."""
        key = ("sums", pass_index)
        if key not in self._products:
            self._products[key] = [[accumulate(sequence) for sequence in row]
                                   for row in self.products(pass_index)]
        return self._products[key]

    def beats(self):
        """Operand stream words: A beat k has A[i][k] in lane i, B beat k has B[k][j] in lane j."""
        a_beats = []
        b_beats = []
        for k in range(self.depth):
            a_beats.append(pack_lanes([self.a[i][k] for i in range(self.side)], 8))
            b_beats.append(pack_lanes(self.b[k], 8))
        return a_beats, b_beats


def pack_lanes(values, width):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * lane)
    return word


# PLACEMENT OF RESULTS
def result_of_pe(row, column, pass_index, side=ARRAY_SIDE):
    if pass_index == PASS_ONE:
        return row, column
    return column, (row + 1) % side


def pe_of_result(r, c, pass_index, side=ARRAY_SIDE):
    if pass_index == PASS_ONE:
        return r, c
    return (c - 1) % side, r


def result_path(r, c, pass_index, side=ARRAY_SIDE):
    """PEs whose accumulator, hold and drain registers C[r][c] passes in one pass, in drain order."""
    i, j = pe_of_result(r, c, pass_index, side)
    if pass_index == PASS_ONE:
        drain = [(m, j) for m in range(i, side)]
    else:
        drain = [(i, n) for n in range(j, side)]
    return {"accumulator": [(i, j)], "hold": [(i, j)], "drain": drain}


def results_through(register, row, column, pass_index, side=ARRAY_SIDE):
    """Results whose copy of one pass passes that register of PE (row, column)."""
    if register != "drain":
        return [result_of_pe(row, column, pass_index, side)]
    if pass_index == PASS_ONE:
        return [result_of_pe(m, column, pass_index, side) for m in range(row + 1)]
    return [result_of_pe(row, n, pass_index, side) for n in range(column + 1)]


# VALUE LEVEL OF ONE PASS
def accumulate(products, fault=None):
    """Sum that the hold register loads, with an optional stuck accumulator bit."""
    stored = 0
    total = 0
    for index, product in enumerate(products):
        # first masks the accumulator, so its stale value never matters
        operand = 0 if index == 0 else stored
        total = to_word(operand + product)
        stored = fault.apply(total) if fault else total
    return total


def on_drain_path(row, column, pe_row, pe_column, pass_index):
    """Whether the drain register of PE (row, column) carries the result of PE (pe_row, pe_column)."""
    if pass_index == PASS_ONE:
        return column == pe_column and row >= pe_row
    return row == pe_row and column >= pe_column


def copy_word(tile, r, c, pass_index, fault=None, invert=True):
    """C[r][c] as the comparator sees it after one pass, as an unsigned word."""
    i, j = pe_of_result(r, c, pass_index, tile.side)
    word = tile.sums(pass_index)[i][j]
    if fault is None:
        return word
    if (fault.row, fault.column) == (i, j):
        if fault.register == "accumulator":
            word = accumulate(tile.products(pass_index)[i][j], fault)
        elif fault.register == "hold":
            word = fault.apply(word)
    if fault.register == "drain" and fault.bit < WORD_BITS:
        if on_drain_path(fault.row, fault.column, i, j, pass_index):
            if pass_index == PASS_TWO and invert:
                word = to_word(~fault.apply(to_word(~word)))
            else:
                word = fault.apply(word)
    return word


def pass_rows(tile, pass_index, fault=None, invert=True):
    """Rows of C from one pass, with pass two's rotation undone: rows[n][c]."""
    side = tile.side
    return [[copy_word(tile, n, c, pass_index, fault, invert) for c in range(side)] for n in range(side)]


def mismatched_rows(rows_one, rows_two):
    return [n for n, (one, two) in enumerate(zip(rows_one, rows_two)) if one != two]


def stuck_at_outcome(tile, fault, invert=True, clean=None):
    """Whether one stuck bit corrupts any copy of a tile's results, and whether the copies then differ."""
    if clean is None:
        clean = rows_from_signed(tile.result())
    copies = {PASS_ONE: {}, PASS_TWO: {}}
    for pass_index in (PASS_ONE, PASS_TWO):
        for r, c in results_through(fault.register, fault.row, fault.column, pass_index, tile.side):
            copies[pass_index][(r, c)] = copy_word(tile, r, c, pass_index, fault, invert)
    corrupted = False
    caught = False
    for r, c in set(copies[PASS_ONE]) | set(copies[PASS_TWO]):
        one = copies[PASS_ONE].get((r, c), clean[r][c])
        two = copies[PASS_TWO].get((r, c), clean[r][c])
        corrupted = corrupted or one != clean[r][c] or two != clean[r][c]
        caught = caught or one != two
    return corrupted, caught


# RESULT STREAM
def beat_word(row, third):
    return pack_lanes(row[COLUMNS_PER_BEAT * third:COLUMNS_PER_BEAT * (third + 1)], WORD_BITS)


def result_beats(rows):
    """The 72 result beats of a tile as (data, res_first, res_last)."""
    thirds = len(rows[0]) // COLUMNS_PER_BEAT
    words = [beat_word(row, third) for row in rows for third in range(thirds)]
    return [(word, index == 0, index == len(words) - 1) for index, word in enumerate(words)]


def rows_from_signed(result):
    return [[to_word(value) for value in row] for row in result]


# CHECK SCHEDULER
Outcome = namedtuple("Outcome", "started verdicts beats fault")

# RETRY LIMIT
LIMIT_MASK = 0xFF
LIMIT_RESET = 16
SINCE_CLEAR_MAX = 255
SINCE_CLEAR_SHIFT = 16

# REGISTER MAP
CONTROL_OFFSET = 0x000
DEPTH_OFFSET = 0x004
STATUS_OFFSET = 0x008
FAULT_OFFSET = 0x00C
TILE_COUNT_OFFSET = 0x010
RETRY_COUNT_OFFSET = 0x014
INJECT_OFFSET = 0x018
RETRY_LIMIT_OFFSET = 0x01C
REVISION_OFFSET = 0x020
READ_ONLY = (STATUS_OFFSET, TILE_COUNT_OFFSET, RETRY_COUNT_OFFSET, REVISION_OFFSET)
DEPTH_MASK = 0xFFFF
DEPTH_RESET = 64

# RELEASE
RELEASE = (1, 3, 0)


def revision_word(release):
    major, minor, step = release
    return major << 8 | minor << 4 | step


def register_map(release=RELEASE):
    """Offsets that a part of the release answers without an error."""
    offsets = [CONTROL_OFFSET, DEPTH_OFFSET, STATUS_OFFSET, FAULT_OFFSET, TILE_COUNT_OFFSET, RETRY_COUNT_OFFSET,
               INJECT_OFFSET]
    if release >= (1, 1, 0):
        offsets.append(RETRY_LIMIT_OFFSET)
    if release >= (1, 2, 0):
        offsets.append(REVISION_OFFSET)
    return offsets


class Engine:
    """Comparator, check scheduler, injections, result output and registers, one tile at a time.

    release gives the register map of an older part, for the rule that tells releases apart. Everything
    else behaves as in the current release.
    """

    def __init__(self, fault=None, invert=True, release=RELEASE):
        self.stuck = fault
        self.invert = invert
        self.release = release
        self.core_reset()

    def core_reset(self):
        self.enable = False
        self.depth = DEPTH_RESET
        self.fault = False
        self.mismatch = False
        self.parity = False
        self.retry_limit = False
        self.limit = LIMIT_RESET
        self.since_clear = 0
        self.injected = False
        self.tile_count = 0
        self.retry_count = 0
        self.compare_arm = False
        self.compare_lane = 0
        self.output_arm = False
        self.output_bit = 0
        self.attempt_index = 0

    # REGISTERS
    def read_fault(self):
        return int(self.fault) | self.mismatch << 1 | self.parity << 2 | self.retry_limit << 3

    def read_retry_limit(self):
        return self.limit | self.since_clear << SINCE_CLEAR_SHIFT

    def write_retry_limit(self, data, strobe=0xF):
        self.register_cycle(("retry_limit", data, strobe))

    def register_cycle(self, write=None, verdict=None, mismatch=False, parity=False):
        """One clock edge of the fault flop, its causes and RETRY_LIMIT.

        write is the register write taken in this cycle, as (register, data, strobe) with register "fault"
        or "retry_limit". verdict is the verdict of the attempt if the verdict register holds it in this
        cycle, and mismatch and parity are the fault pulses of the cycle.
        """
        clear = False
        rewrite = False
        if write is not None:
            register, data, strobe = write
            if register == "fault":
                clear = bool(strobe & 1 and data & 1)
            elif register == "retry_limit":
                rewrite = bool(strobe & 1)
            else:
                raise ValueError("no register %s here" % register)
        zeroed = clear or rewrite

        # The compare sees the count of this cycle, before the edge
        reached = self.limit != 0 and self.since_clear >= self.limit and not zeroed

        count = 0 if zeroed else self.since_clear
        if verdict == "retry" and not self.injected and count < SINCE_CLEAR_MAX:
            count += 1
        self.since_clear = count
        if verdict is not None:
            self.injected = False
        if rewrite:
            self.limit = data & LIMIT_MASK

        # A cause found in the cycle of a clear is kept
        self.fault = self.fault and not clear or mismatch or parity or reached
        self.mismatch = self.mismatch and not clear or mismatch
        self.parity = self.parity and not clear or parity
        self.retry_limit = self.retry_limit and not clear or reached

    def write_inject(self, compare_arm=False, compare_lane=0, output_arm=False, output_bit=0):
        if not 0 <= compare_lane < ARRAY_SIDE or not 0 <= output_bit < BEAT_BITS:
            raise ValueError("injection field out of range")
        self.compare_arm = compare_arm
        self.compare_lane = compare_lane
        self.output_arm = output_arm
        self.output_bit = output_bit

    def clear_fault(self):
        self.register_cycle(("fault", 1, 0xF))

    # APB
    def read(self, offset):
        """One APB read as (data, error).

        STATUS shows blocked alone, since the model keeps no flush or busy state.
        """
        if offset not in register_map(self.release):
            return 0, True
        data = {
            CONTROL_OFFSET: int(self.enable),
            DEPTH_OFFSET: self.depth,
            STATUS_OFFSET: int(self.fault) << 2,
            FAULT_OFFSET: self.read_fault(),
            TILE_COUNT_OFFSET: self.tile_count,
            RETRY_COUNT_OFFSET: self.retry_count,
            INJECT_OFFSET: (int(self.compare_arm) | self.output_arm << 1 | self.compare_lane << 8
                            | self.output_bit << 16),
            RETRY_LIMIT_OFFSET: self.read_retry_limit(),
            REVISION_OFFSET: revision_word(self.release),
        }
        return data[offset], False

    def write(self, offset, data, strobe=0xF):
        """One APB write; returns the error flag. A refused write changes nothing."""
        if offset not in register_map(self.release) or offset in READ_ONLY:
            return True
        if offset == CONTROL_OFFSET:
            if strobe & 1:
                self.enable = bool(data & 1)
        elif offset == DEPTH_OFFSET:
            depth = self.depth
            for byte in (0, 1):
                if strobe >> byte & 1:
                    depth = depth & ~(0xFF << 8 * byte) | data & 0xFF << 8 * byte
            if depth == 0:
                return True
            self.depth = depth
        elif offset == FAULT_OFFSET:
            self.register_cycle(("fault", data, strobe))
        elif offset == RETRY_LIMIT_OFFSET:
            self.register_cycle(("retry_limit", data, strobe))
        else:
            if strobe & 1:
                self.compare_arm = bool(data & 1)
                self.output_arm = bool(data & 2)
            if strobe & 2:
                self.compare_lane = data >> 8 & 0x1F
            if strobe & 4:
                self.output_bit = data >> 16 & 0xFF
        return False

    def start_tile(self):
        """A new tile starts only while fault is low."""
        if self.fault:
            return False
        self.attempt_index = 0
        return True

    def attempt(self, first_tile, second_tile=None, writes=None):
        """Pass one and pass two of one attempt; returns the verdict and the beats sent.

        writes optionally maps a cycle to a register write taken in it, as register_cycle takes it. Cycle 0
        is the verdict cycle, in which a retry is counted, and cycle 1 the one in which the limit compare
        sees the new count. Writes in earlier cycles are taken before the verdict, in order.
        """
        if second_tile is None:
            second_tile = first_tile
        writes = writes or {}
        rows_one = pass_rows(first_tile, PASS_ONE, self.stuck, self.invert)
        rows_two = [list(row) for row in pass_rows(second_tile, PASS_TWO, self.stuck, self.invert)]
        # the injection takes the next pass-two row, row 0 of this pass, and makes bit 0 differ
        if self.compare_arm:
            lane = self.compare_lane
            rows_two[0][lane] = rows_two[0][lane] & ~1 | ~rows_one[0][lane] & 1
            self.compare_arm = False
            self.injected = True
        if not mismatched_rows(rows_one, rows_two):
            verdict = "pass"
        elif self.attempt_index == 0:
            verdict = "retry"
            self.attempt_index = 1
            self.retry_count = to_word(self.retry_count + 1)
        else:
            verdict = "fault"

        for cycle in sorted(cycle for cycle in writes if cycle < 0):
            self.register_cycle(writes[cycle])
        self.register_cycle(writes.get(0), verdict, mismatch=verdict == "fault")
        for cycle in range(1, max([1] + list(writes)) + 1):
            self.register_cycle(writes.get(cycle))

        if verdict == "pass":
            self.tile_count = to_word(self.tile_count + 1)
            return verdict, self._send(rows_one, rows_two)
        return verdict, []

    def run_tile(self, tile, attempts=None):
        """Both passes, the retry and the verdicts of one tile.

        attempts optionally gives the (pass one, pass two) operands that the source sends in each
        attempt, for a source that changes its operands between passes.
        """
        if not self.start_tile():
            return Outcome(False, [], [], self.fault)
        if attempts is None:
            attempts = [(tile, tile), (tile, tile)]
        verdicts = []
        for first_tile, second_tile in attempts[:2]:
            verdict, beats = self.attempt(first_tile, second_tile)
            verdicts.append(verdict)
            if verdict != "retry":
                return Outcome(True, verdicts, beats, self.fault)
        return Outcome(True, verdicts, [], self.fault)

    def _send(self, rows_one, rows_two):
        stored = result_beats(rows_one)
        parities = [parity(word) for word, _, _ in result_beats(rows_two)]
        beats = []
        for (word, first, last), expected in zip(stored, parities):
            if self.output_arm:
                word ^= 1 << self.output_bit
                self.output_arm = False
            if parity(word) != expected:
                self.fault = True
                self.parity = True
            beats.append((word, first, last))
        return beats


# SOFTWARE
DEPTH_MARKER = 48


def identify_release(read, write, marker=DEPTH_MARKER):
    """The interface's rule that tells releases apart, over the APB accesses of read and write.

    The release as (major, minor, step), or None where a core reset may have come between the accesses,
    in which case software restores DEPTH and asks again.
    """
    if marker in (0, DEPTH_RESET) or marker > DEPTH_MASK:
        raise ValueError("the marker must be a legal depth other than the reset value")
    refused = write(DEPTH_OFFSET, marker)
    revision, revision_error = read(REVISION_OFFSET)
    _, retry_limit_error = read(RETRY_LIMIT_OFFSET)
    depth, depth_error = read(DEPTH_OFFSET)
    if refused or depth_error or depth & DEPTH_MASK != marker:
        return None
    if not revision_error:
        return (revision >> 8 & 0xF, revision >> 4 & 0xF, revision & 0xF) if revision >> 8 & 0xF else None
    return (1, 0, 0) if retry_limit_error else (1, 1, 0)


# SCHEDULE
HOLD_DELAY = 2
REPLAY_CYCLES = 1


def hold_cycle(last_beat, row, column):
    """First cycle in which PE (row, column) holds the pass's result, T + i + j + 2."""
    return last_beat + row + column + HOLD_DELAY


def earliest_injection(side=ARRAY_SIDE):
    """Offset from T of the cycle in which slot 0 is driven on the tile inputs.

    Slot m is driven in T + offset + m and is seen arriving at the m-th PE of its lane m cycles
    later, when that PE must already hold its result.
    """
    return max(hold_cycle(0, m, j) - 2 * m for m in range(side) for j in range(side))


def binding_pes(side=ARRAY_SIDE):
    """PEs that set the earliest injection: (m, j) of the southbound train and (j, m) of the eastbound one."""
    offset = earliest_injection(side)
    southbound = [(m, j) for m in range(side) for j in range(side) if hold_cycle(0, m, j) - 2 * m == offset]
    return southbound, [(j, m) for m, j in southbound]


def last_row_cycle(last_beat, injection=None, side=ARRAY_SIDE):
    """Cycle in which the last slot is in the drain register of the far PE of its lane."""
    if injection is None:
        injection = earliest_injection(side)
    return last_beat + injection + 1 + 2 * (side - 1)


def minimum_spacing(injection=None, side=ARRAY_SIDE):
    """Least distance between the last beats of two passes for their drains."""
    if injection is None:
        injection = earliest_injection(side)
    drained = max(injection + 2 * m - (hold_cycle(0, m, j) - 1)
                  for m in range(side) for j in range(side))
    apart = max(side + i - j for i in range(side) for j in range(side))
    return max(drained, apart)


DRAIN_SPACING = minimum_spacing() + 1


def idle_cycles(depth, replay_cycles=REPLAY_CYCLES):
    """Cycles with the readies low, beyond op_replay, between the passes of a tile."""
    return max(0, DRAIN_SPACING - depth - replay_cycles)


def pass_spacing(depth, replay_cycles=REPLAY_CYCLES, idle=None):
    """Distance between the last beats of pass one and pass two with both streams always valid."""
    if idle is None:
        idle = idle_cycles(depth, replay_cycles)
    return depth + replay_cycles + idle


def flush_plan(side=ARRAY_SIDE):
    """Cycles of the two flush trains and of the last flush slot's capture.

    Cycles count from the first cycle in which every west lane carries an idle control word.

    A stale control word in the hop register of a row's first PE reaches the row's last PE in
    side - 1 cycles and sets its pending flag one multiply stage later, so the southbound train may
    be driven only once that flag is visible.
    """
    southbound = (side - 1) + HOLD_DELAY
    eastbound = southbound + DRAIN_SPACING
    clean = eastbound + 1 + 2 * (side - 1) + 1
    return southbound, eastbound, clean


# CYCLE LEVEL ARRAY
Capture = namedtuple("Capture", "cycle lanes")
TagError = namedtuple("TagError", "cycle edge reason")


class CycleArray:
    """Every PE register of the array, advanced one clock edge at a time.

    Stuck bits act on a register's output, so its stored value stays what its input gave it.
    Each result carries its name through hold and drain registers, and visits records where it went.
    """

    def __init__(self, side=ARRAY_SIDE, faults=(), invert=True):
        self.side = side
        self.invert = invert
        count = side * side
        self.a = [0] * count
        self.b = [0] * count
        self.control = [0] * count
        self.product = [0] * count
        self.product_control = [0] * count
        self.accumulator = [0] * count
        self.hold = [0] * count
        self.hold_pass = [0] * count
        self.pending = [0] * count
        self.drain = [0] * count
        self.hold_result = [None] * count
        self.drain_result = [None] * count
        self.visits = {}
        self.meetings = []
        self.lost = []
        self.cycle = 0
        self.stuck = {register: {} for register in REGISTERS}
        for fault in faults:
            self.stuck[fault.register][fault.row * side + fault.column] = fault

    # STATE
    def randomize(self, generator):
        count = self.side * self.side
        for p in range(count):
            self.a[p] = generator.randrange(-128, 128)
            self.b[p] = generator.randrange(-128, 128)
            self.control[p] = generator.randrange(16)
            self.product[p] = self.a[p] * self.b[p]
            self.product_control[p] = generator.randrange(16)
            self.accumulator[p] = generator.getrandbits(WORD_BITS)
            self.hold[p] = generator.getrandbits(WORD_BITS)
            self.hold_pass[p] = generator.randrange(2)
            self.pending[p] = generator.randrange(2)
            self.drain[p] = generator.getrandbits(SLOT_BITS)

    def read(self, register, values, p):
        fault = self.stuck[register].get(p)
        return fault.apply(values[p]) if fault else values[p]

    def drain_out(self, p):
        return self.read("drain", self.drain, p)

    def south_edge(self):
        base = (self.side - 1) * self.side
        return [self.drain_out(base + c) for c in range(self.side)]

    def east_edge(self):
        return [self.drain_out(r * self.side + self.side - 1) for r in range(self.side)]

    def quiet(self):
        return not any(slot & PRESENT for slot in map(self.drain_out, range(self.side * self.side)))

    # MULTIPLY AND ACCUMULATE
    def finishing(self, west_a, west_control, north_b):
        """Advance the hop, multiply and accumulate stages; return the results set at this edge."""
        side = self.side
        loads = {}
        control = self.control
        product_control = self.product_control
        for p in range(side * side):
            stage = product_control[p]
            if stage & VALID:
                operand = 0 if stage & FIRST else self.read("accumulator", self.accumulator, p)
                total = to_word(operand + self.product[p])
                self.accumulator[p] = total
                if stage & LAST:
                    loads[p] = (total, 1 if stage & PASS else 0)
        next_product = list(self.product)
        for p in range(side * side):
            if control[p] & VALID:
                next_product[p] = to_signed(self.a[p], 8) * to_signed(self.b[p], 8)
        self.product = next_product
        self.product_control = list(control)
        next_a = list(self.a)
        next_b = list(self.b)
        next_control = [0] * (side * side)
        for p in range(side * side):
            i, j = divmod(p, side)
            if j == 0:
                incoming, a_in = west_control[i], west_a[i]
            else:
                incoming, a_in = control[p - 1], self.a[p - 1]
            b_in = north_b[j] if i == 0 else self.b[p - side]
            next_control[p] = incoming
            if incoming & VALID:
                next_a[p] = a_in & OPERAND_MASK
                next_b[p] = b_in & OPERAND_MASK
        self.a, self.b, self.control = next_a, next_b, next_control
        return loads

    # DRAIN
    def drain_step(self, west_drain, north_drain, loads):
        """Advance the drain registers and pending flags; loads maps a PE to (sum, pass bit, result)."""
        side = self.side
        slots = [self.drain_out(p) for p in range(side * side)]
        next_drain = list(self.drain)
        next_result = list(self.drain_result)
        for p in range(side * side):
            i, j = divmod(p, side)
            if i == 0:
                from_north = north_drain[j]
                north_owner = None
            else:
                from_north = slots[p - side]
                north_owner = self.drain_result[p - side]
            if j == 0:
                from_west = west_drain[i]
                west_owner = None
            else:
                from_west = slots[p - 1]
                west_owner = self.drain_result[p - 1]
            southward = from_north & PRESENT and not from_north & EAST
            eastward = from_west & PRESENT and from_west & EAST
            if southward:
                arriving, owner = from_north, north_owner
                if eastward:
                    self.meetings.append((self.cycle, i, j))
            elif eastward:
                arriving, owner = from_west, west_owner
            else:
                arriving, owner = 0, None
            direction = 1 if arriving & EAST else 0
            take = (self.pending[p] and arriving & PRESENT and not arriving & OCCUPIED
                    and direction == self.hold_pass[p])
            if arriving & PRESENT or slots[p] & PRESENT:
                if take:
                    data = self.read("hold", self.hold, p)
                    if self.hold_pass[p] and self.invert:
                        data = to_word(~data)
                    next_drain[p] = (arriving & (PRESENT | EAST)) | OCCUPIED | data
                    next_result[p] = self.hold_result[p]
                else:
                    next_drain[p] = arriving
                    next_result[p] = owner
            if p in loads:
                if self.pending[p] and not take:
                    self.lost.append((self.cycle, i, j, self.hold_result[p]))
                self.hold[p], self.hold_pass[p], self.hold_result[p] = loads[p]
                self.pending[p] = 1
            elif take:
                self.pending[p] = 0
        self.drain = next_drain
        self.drain_result = next_result
        for p, owner in enumerate(next_result):
            if owner is not None and next_drain[p] & PRESENT:
                self.visits.setdefault(owner, []).append((self.cycle + 1, divmod(p, side)))
        self.cycle += 1


def add_train_slot(events, cycle, pass_index):
    """One empty slot on every north lane (pass one) or west lane (pass two)."""
    events.setdefault(cycle, {})[pass_index] = PRESENT | (EAST if pass_index == PASS_TWO else 0)


class EdgeCapture:
    """One register stage at a far edge, with the tag checks of every arriving row."""

    def __init__(self, edge, side=ARRAY_SIDE, invert=True, tag_checks=True):
        self.edge = edge
        self.side = side
        self.invert = invert
        self.tag_checks = tag_checks
        self.rows = []
        self.errors = []
        self.crossing = 0

    def clock(self, cycle, lanes, ignore=False):
        """lanes are the far drain registers in cycle - 1; cycle is the capture register's."""
        if ignore:
            return
        eastbound = self.edge == "east"
        mine = [bool(slot & PRESENT) and bool(slot & EAST) == eastbound for slot in lanes]
        # the far PEs also hold the other drain's slots, which the capture passes over
        self.crossing = max(self.crossing, sum(1 for slot in lanes if slot & PRESENT) - sum(mine))
        if not self.tag_checks:
            mine = [mine[0]] * self.side
        if not any(mine):
            return
        if not all(mine):
            self.errors.append(TagError(cycle, self.edge, "present bits disagree"))
            return
        if self.tag_checks and not all(slot & OCCUPIED for slot in lanes):
            self.errors.append(TagError(cycle, self.edge, "present slot not occupied"))
            return
        data = [slot & WORD_MASK for slot in lanes]
        if eastbound:
            if self.invert:
                data = [to_word(~word) for word in data]
            # east lane i carries column (i + 1) mod side
            data = [data[(c - 1) % self.side] for c in range(self.side)]
        self.rows.append(Capture(cycle, data))


Pass = namedtuple("Pass", "pass_index tile beat_cycles")


def steady_beats(start, depth):
    return list(range(start, start + depth))


def back_to_back(tile, first_beat=0, idle=None, retry_gap=80):
    """Pass one, pass two and the retry of a tile with both streams always valid.

    The retry waits for the verdict, which the schedule puts far beyond the drain spacing, so any
    gap of 48 cycles or more drains alike.
    """
    depth = tile.depth
    one = steady_beats(first_beat, depth)
    spacing = pass_spacing(depth, idle=idle)
    two = steady_beats(one[-1] + spacing - depth + 1, depth)
    retry = steady_beats(two[-1] + retry_gap + 1, depth)
    return [Pass(PASS_ONE, tile, one), Pass(PASS_TWO, tile, two), Pass(PASS_ONE, tile, retry)]


Simulation = namedtuple("Simulation", "array south east end")


def simulate(passes, injection=None, faults=(), invert=True, mac=True, array=None, flush=None,
             extra=8, side=ARRAY_SIDE, tag_checks=True):
    """Run passes through the cycle-level array and capture both drains.

    mac=False replaces the hop, multiply and accumulate stages by the hold cycles of the
    schedule, so only drain registers, hold registers and pending flags are simulated.
    flush=(southbound, eastbound, end) sends the flush trains of a core reset and ignores the
    captures until end. tag_checks=False leaves the captures to lane 0's present bit alone.
    """
    if injection is None:
        injection = earliest_injection(side)
    if array is None:
        array = CycleArray(side, faults, invert)
    array.visits = {}
    array.meetings = []
    array.lost = []
    west_events = {}
    north_events = {}
    train_events = {}
    load_events = {}
    last = 0
    for pass_record in passes:
        pass_index, tile, beat_cycles = pass_record
        depth = tile.depth
        west, north = tile.lanes(pass_index)
        pass_bit = PASS if pass_index == PASS_TWO else 0
        for k, cycle in enumerate(beat_cycles):
            word = VALID | pass_bit | (FIRST if k == 0 else 0) | (LAST if k == depth - 1 else 0)
            for i in range(side):
                west_events.setdefault(cycle + i - 1, {})[i] = (west[i][k], word)
            for j in range(side):
                north_events.setdefault(cycle + j - 1, {})[j] = north[j][k]
        final = beat_cycles[-1]
        for slot in range(side):
            add_train_slot(train_events, final + injection + slot, pass_index)
        if not mac:
            for i in range(side):
                for j in range(side):
                    value = copy_hold(tile, i, j, pass_index, array)
                    load_events.setdefault(hold_cycle(final, i, j) - 1, {})[i * side + j] = (
                        value, 1 if pass_bit else 0, (pass_index,) + result_of_pe(i, j, pass_index, side))
        last = max(last, last_row_cycle(final, injection, side))
    ignore_until = -1
    if flush is not None:
        southbound, eastbound, ignore_until = flush
        for slot in range(side):
            add_train_slot(train_events, southbound + slot, PASS_ONE)
            add_train_slot(train_events, eastbound + slot, PASS_TWO)
        last = max(last, ignore_until)
    south = EdgeCapture("south", side, invert, tag_checks)
    east = EdgeCapture("east", side, invert, tag_checks)
    end = last + extra
    start = min([0] + list(west_events) + list(north_events))
    array.cycle = start
    while array.cycle < end:
        cycle = array.cycle
        south.clock(cycle + 1, array.south_edge(), cycle + 1 <= ignore_until)
        east.clock(cycle + 1, array.east_edge(), cycle + 1 <= ignore_until)
        west_a = [0] * side
        west_control = [0] * side
        north_b = [0] * side
        for i, (value, word) in west_events.get(cycle, {}).items():
            west_a[i] = value
            west_control[i] = word
        for j, value in north_events.get(cycle, {}).items():
            north_b[j] = value
        injected = train_events.get(cycle, {})
        north_drain = [injected.get(PASS_ONE, 0)] * side
        west_drain = [injected.get(PASS_TWO, 0)] * side
        if mac:
            loads = array.finishing(west_a, west_control, north_b)
            for p, (total, pass_bit) in list(loads.items()):
                i, j = divmod(p, side)
                pass_index = PASS_TWO if pass_bit else PASS_ONE
                loads[p] = (total, pass_bit, (pass_index,) + result_of_pe(i, j, pass_index, side))
        else:
            loads = load_events.get(cycle, {})
        array.drain_step(west_drain, north_drain, loads)
    return Simulation(array, south, east, end)


def copy_hold(tile, i, j, pass_index, array):
    """Sum that PE (i, j) loads in one pass, with the array's stuck accumulator bit."""
    fault = array.stuck["accumulator"].get(i * array.side + j)
    return accumulate(tile.products(pass_index)[i][j], fault)


def trains(captures):
    """Split captured rows into trains of consecutive cycles."""
    groups = []
    for capture in captures:
        if groups and capture.cycle == groups[-1][-1].cycle + 1:
            groups[-1].append(capture)
        else:
            groups.append([capture])
    return groups
