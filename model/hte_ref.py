from dataclasses import dataclass, field
from functools import lru_cache

# SIZES AND CODES
PCS = 16
BEATS = 8
DQ_LANES = 32
ECC_LANES = 4
PARITY_LANES = 2
LOGICAL_LANES = DQ_LANES + ECC_LANES + PARITY_LANES
LANES = LOGICAL_LANES + 2
ALL_LANES = (1 << LANES) - 1
PROGRAM_WORDS = 256
SEQ_MODULO = 1 << 16

COL_RD = 1
COL_WR = 2

OP_END = 0
OP_ELEM = 1
OP_LOOP = 2
OP_WAIT = 3

ORDER_COLUMN_FAST = 0
ORDER_ROW_FAST = 1
ORDER_BANK_GROUP_INTERLEAVED = 2

PAT_SOLID = 0
PAT_CHECKER = 1
PAT_ROW_STRIPE = 2
PAT_COL_STRIPE = 3
PAT_WALKING = 4
PAT_ADDRESS = 5

ADDRESS_PATTERN_TAIL = 0b101101


# INSTRUCTIONS
@dataclass(frozen=True)
class Operation:
    write: bool
    pattern: int = PAT_SOLID
    invert: bool = False


def end():
    return OP_END << 60


def elem(order, range_index, op0, op1=None, down=False):
    word = OP_ELEM << 60
    word |= order << 58
    word |= int(down) << 57
    word |= int(op1 is not None) << 56
    word |= int(op0.write) << 55 | op0.pattern << 52 | int(op0.invert) << 51
    if op1 is not None:
        word |= int(op1.write) << 50 | op1.pattern << 47 | int(op1.invert) << 46
    word |= range_index << 44
    return word


def loop(target, count):
    return OP_LOOP << 60 | target << 52 | count << 36


def wait(cycles):
    return OP_WAIT << 60 | cycles << 44


def field_of(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# ADDRESS RANGES
@dataclass(frozen=True)
class AddressRange:
    sid_first: int = 0
    sid_last: int = 0
    bg_first: int = 0
    bg_last: int = 3
    ba_first: int = 0
    ba_last: int = 3
    row_first: int = 0
    row_last: int = 0
    col_first: int = 0
    col_last: int = 31

    def words(self):
        return [
            self.sid_first | self.sid_last << 2 | self.bg_first << 4 | self.bg_last << 6
            | self.ba_first << 8 | self.ba_last << 10,
            self.row_first,
            self.row_last,
            self.col_first | self.col_last << 8,
        ]

    def span(self, name, down):
        first = getattr(self, name + "_first")
        last = getattr(self, name + "_last")
        if first > last:
            raise ValueError(f"range field {name} runs from {first} down to {last}")
        values = range(first, last + 1)
        return reversed(values) if down else values


LOOP_FIELDS = {
    ORDER_COLUMN_FAST: ("sid", "bg", "ba", "row", "col"),
    ORDER_ROW_FAST: ("sid", "bg", "ba", "col", "row"),
    ORDER_BANK_GROUP_INTERLEAVED: ("sid", "row", "ba", "col", "bg"),
}


def addresses(address_range, order, down):
    names = LOOP_FIELDS[order]
    spans = [list(address_range.span(name, down)) for name in names]

    def walk(depth, chosen):
        if depth == len(names):
            yield dict(chosen)
            return
        for value in spans[depth]:
            chosen[names[depth]] = value
            yield from walk(depth + 1, chosen)

    for point in walk(0, {}):
        yield point["sid"], point["bg"] << 2 | point["ba"], point["row"], point["col"]


# COLUMN COMMANDS
@dataclass(frozen=True)
class Column:
    op: int
    sid: int
    bank: int
    row: int
    col: int
    pattern: int
    invert: bool
    seq: int

    @property
    def address(self):
        return (self.sid, self.bank, self.row, self.col)

    @property
    def bitmap_address(self):
        return bitmap_address(self.sid, self.bank, self.row)

    def stream_word(self):
        return (self.op << 46 | self.sid << 44 | self.bank << 40 | self.row << 25
                | self.col << 20 | self.pattern << 17 | int(self.invert) << 16 | self.seq)


def bitmap_address(sid, bank, row):
    return sid << 6 | bank << 2 | row >> 13


@dataclass
class ProgramResult:
    columns: list
    loop_error: bool = False


def run_program(program, ranges):
    program = list(program) + [end()] * (PROGRAM_WORDS - len(program))
    columns = []
    loop_owner = None
    loop_remaining = 0
    index = 0
    while True:
        if index >= PROGRAM_WORDS:
            raise ValueError("program runs past its last word without END")
        word = program[index]
        opcode = field_of(word, 63, 60)
        if opcode == OP_END:
            return ProgramResult(columns)
        if opcode == OP_ELEM:
            order = field_of(word, 59, 58)
            if order not in LOOP_FIELDS:
                raise ValueError(f"instruction {index} has the unused order 3")
            down = bool(field_of(word, 57, 57))
            operations = [Operation(bool(field_of(word, 55, 55)), field_of(word, 54, 52),
                                    bool(field_of(word, 51, 51)))]
            if field_of(word, 56, 56):
                operations.append(Operation(bool(field_of(word, 50, 50)), field_of(word, 49, 47),
                                            bool(field_of(word, 46, 46))))
            address_range = ranges[field_of(word, 45, 44)]
            for sid, bank, row, col in addresses(address_range, order, down):
                for operation in operations:
                    columns.append(Column(COL_WR if operation.write else COL_RD, sid, bank, row, col,
                                          operation.pattern, operation.invert,
                                          len(columns) % SEQ_MODULO))
            index += 1
        elif opcode == OP_LOOP:
            target = field_of(word, 59, 52)
            count = field_of(word, 51, 36)
            if target > index:
                raise ValueError(f"LOOP at {index} jumps forward to {target}")
            if loop_owner is None:
                if count == 0:
                    index += 1
                else:
                    loop_owner = index
                    loop_remaining = count
                    index = target
            elif loop_owner == index:
                loop_remaining -= 1
                if loop_remaining == 0:
                    loop_owner = None
                    index += 1
                else:
                    index = target
            else:
                return ProgramResult(columns, loop_error=True)
        elif opcode == OP_WAIT:
            index += 1
        else:
            raise ValueError(f"instruction {index} has the unused opcode {opcode}")


# EXPECTED DATA
def dq_word(pattern, invert, sid, bank, row, col, beat):
    if pattern == PAT_CHECKER:
        word = 0
        for bit in range(DQ_LANES):
            word |= ((bit + beat + row + col) & 1) << bit
    elif pattern == PAT_ROW_STRIPE:
        word = 0xFFFFFFFF if row & 1 else 0
    elif pattern == PAT_COL_STRIPE:
        word = 0xAAAAAAAA
    elif pattern == PAT_WALKING:
        word = 1 << ((4 * col + beat) % DQ_LANES)
    elif pattern == PAT_ADDRESS:
        value = sid << 30 | bank << 26 | row << 11 | col << 6 | ADDRESS_PATTERN_TAIL
        word = 0
        for bit in range(DQ_LANES):
            word |= ((value >> ((bit + 3 * beat) % 32)) & 1) << bit
    else:
        word = 0
    if invert:
        word ^= 0xFFFFFFFF
    return word


def _codeword_positions():
    positions = [position for position in range(1, 72) if position & (position - 1)]
    assert len(positions) == 64
    return positions


CODEWORD_POSITIONS = _codeword_positions()
CHECK_MASKS = [sum(1 << bit for bit, position in enumerate(CODEWORD_POSITIONS) if position >> k & 1)
               for k in range(7)]


def parity(value):
    return bin(value).count("1") & 1


def check_bits(data):
    checks = 0
    for k, mask in enumerate(CHECK_MASKS):
        checks |= parity(data & mask) << k
    return checks | (parity(data) ^ parity(checks)) << 7


def lane_bits(burst, lane):
    return (burst >> (BEATS * lane)) & 0xFF


def with_lane(burst, lane, value):
    shift = BEATS * lane
    return (burst & ~(0xFF << shift)) | (value & 0xFF) << shift


def burst_from_dq(dq_words):
    burst = 0
    for lane in range(DQ_LANES):
        lane_byte = 0
        for beat, word in enumerate(dq_words):
            lane_byte |= (word >> lane & 1) << beat
        burst |= lane_byte << (BEATS * lane)
    for codeword in range(4):
        checks = check_bits(dq_words[2 * codeword + 1] << 32 | dq_words[2 * codeword])
        for m in range(ECC_LANES):
            lane = DQ_LANES + m
            burst |= (checks >> m & 1) << (BEATS * lane + 2 * codeword)
            burst |= (checks >> (m + 4) & 1) << (BEATS * lane + 2 * codeword + 1)
    for beat, word in enumerate(dq_words):
        burst |= parity(word & 0xFFFF) << (BEATS * 36 + beat)
        burst |= parity(word >> 16) << (BEATS * 37 + beat)
    return burst


@lru_cache(maxsize=1 << 16)
def address_burst(pattern, invert, sid, bank, row, col):
    return burst_from_dq([dq_word(pattern, invert, sid, bank, row, col, beat) for beat in range(BEATS)])


def expected_burst(column):
    return address_burst(column.pattern, column.invert, column.sid, column.bank, column.row, column.col)


# REPAIR
@dataclass(frozen=True)
class Repair:
    enable0: bool = False
    lane0: int = 0
    enable1: bool = False
    lane1: int = 0

    def register(self):
        return self.lane0 | int(self.enable0) << 6 | self.lane1 << 8 | int(self.enable1) << 14

    def entries(self):
        return ((self.enable0, self.lane0), (self.enable1, self.lane1))


NO_REPAIR = Repair()


def write_burst(column, repair):
    burst = expected_burst(column)
    for entry, (enable, lane) in enumerate(repair.entries()):
        if enable:
            burst = with_lane(burst, LOGICAL_LANES + entry, lane_bits(burst, lane))
    return burst


def compare(expected_write, received, repair):
    repaired = received
    for entry, (enable, lane) in enumerate(repair.entries()):
        if enable:
            repaired = with_lane(repaired, lane, lane_bits(received, LOGICAL_LANES + entry))
    logical_mask = (1 << (BEATS * LOGICAL_LANES)) - 1
    difference = ((repaired ^ expected_write) & logical_mask) | ((received ^ expected_write) & ~logical_mask)
    lanes = 0
    lane = 0
    while difference:
        if difference & 0xFF:
            lanes |= 1 << lane
        difference >>= BEATS
        lane += 1
    return lanes


# FAULTS
@dataclass(frozen=True)
class CellFault:
    sid: int
    bank: int
    row: int
    col: int
    lane: int
    value: int

    def word(self):
        address = self.sid << 24 | self.bank << 20 | self.row << 5 | self.col
        return 1 << 39 | self.value << 38 | self.lane << 32 | address


@dataclass(frozen=True)
class Faults:
    stuck_mask: int = 0
    stuck_value: int = 0
    cell: CellFault | None = None

    def apply(self, stored, address):
        received = stored
        mask = self.stuck_mask
        lane = 0
        while mask:
            if mask & 1:
                received = with_lane(received, lane, 0xFF if self.stuck_value >> lane & 1 else 0)
            mask >>= 1
            lane += 1
        if self.cell is not None and address == (self.cell.sid, self.cell.bank, self.cell.row,
                                                  self.cell.col):
            received = with_lane(received, self.cell.lane, 0xFF if self.cell.value else 0)
        return received


NO_FAULTS = Faults()


def stuck_lane(lane, value):
    return Faults(1 << lane, value << lane)


# ENGINE
@dataclass(frozen=True)
class FailRecord:
    pc: int
    index: int
    seq: int
    address: int
    lanes: int


@dataclass
class StepResult:
    columns: list
    loop_error: bool
    records: list
    first_record: FailRecord | None

    @property
    def reads(self):
        return sum(1 for column in self.columns if column.op == COL_RD)

    @property
    def writes(self):
        return sum(1 for column in self.columns if column.op == COL_WR)


@dataclass
class Engine:
    memory: list = field(default_factory=lambda: [dict() for _ in range(PCS)])
    bitmap: list = field(default_factory=lambda: [dict() for _ in range(PCS)])

    def clear(self):
        self.bitmap = [dict() for _ in range(PCS)]

    def run_step(self, program, ranges, pc_mask=0xFFFF, repair=None, faults=None):
        repair = repair or {}
        faults = faults or {}
        result = run_program(program, ranges)
        records = []
        for pc in range(PCS):
            if not pc_mask >> pc & 1:
                continue
            pc_repair = repair.get(pc, NO_REPAIR)
            pc_faults = faults.get(pc, NO_FAULTS)
            for index, column in enumerate(result.columns):
                data = write_burst(column, pc_repair)
                if column.op == COL_WR:
                    self.memory[pc][column.address] = data
                    continue
                stored = self.memory[pc].get(column.address, 0)
                lanes = compare(data, pc_faults.apply(stored, column.address), pc_repair)
                if lanes:
                    records.append(FailRecord(pc, index, column.seq, column.bitmap_address, lanes))
                    words = self.bitmap[pc]
                    words[column.bitmap_address] = words.get(column.bitmap_address, 0) | lanes
        # The PCs run one stream in step, so the earliest column wins and then the lowest PC.
        first = min(records, key=lambda record: (record.index, record.pc), default=None)
        return StepResult(result.columns, result.loop_error, records, first)
