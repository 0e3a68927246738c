import pytest

import hte_ref as ref


def column(op=ref.COL_WR, sid=0, bank=0, row=0, col=0, pattern=ref.PAT_SOLID, invert=False, seq=0):
    return ref.Column(op, sid, bank, row, col, pattern, invert, seq)


# CHECK BITS
def test_check_bits_of_single_data_bits():
    # Data bit 0 sits at position 3 (c0, c1); c7 covers the bit and both checks.
    assert ref.check_bits(1) == 0b1000_0011
    # Data bit 63 sits at position 71 = 0b1000111 (c0, c1, c2, c6).
    assert ref.check_bits(1 << 63) == 0b1100_0111
    # Data bit 33 sits at position 40 = 0b0101000 (c3, c5).
    assert ref.check_bits(1 << 33) == 0b1010_1000


def test_check_bits_of_all_ones():
    # Every check covers 35, 35, 35, 31, 31, 31 or 7 data positions, all odd.
    assert ref.check_bits((1 << 64) - 1) == 0xFF


def test_check_bits_correct_one_error():
    data = 0x0123_4567_89AB_CDEF
    checks = ref.check_bits(data)
    for bit in range(64):
        syndrome = (checks ^ ref.check_bits(data ^ 1 << bit)) & 0x7F
        assert syndrome == ref.CODEWORD_POSITIONS[bit]


# BURST DATA
def test_solid_bursts():
    assert ref.expected_burst(column()) == 0
    inverted = ref.expected_burst(column(invert=True))
    for lane in range(36):
        assert ref.lane_bits(inverted, lane) == 0xFF
    for lane in range(36, 40):
        assert ref.lane_bits(inverted, lane) == 0


def test_walking_one_at_column_zero():
    burst = ref.expected_burst(column(pattern=ref.PAT_WALKING))
    for lane in range(32):
        expected = 1 << lane if lane < 8 else 0
        assert ref.lane_bits(burst, lane) == expected
    # Codeword 0 holds data bits 0 (beat 0, DQ 0) and 33 (beat 1, DQ 1), checks 0x2B.
    # Beat 0 carries c0 to c3 = 1, 1, 0, 1 and beat 1 carries c4 to c7 = 0, 1, 0, 0.
    assert [ref.lane_bits(burst, 32 + m) & 0b11 for m in range(4)] == [0b01, 0b11, 0b00, 0b01]
    assert ref.lane_bits(burst, 36) == 0xFF
    assert ref.lane_bits(burst, 37) == 0xFF ^ 0xFF
    assert ref.lane_bits(burst, 38) == 0
    assert ref.lane_bits(burst, 39) == 0


def test_walking_one_moves_with_column():
    burst = ref.expected_burst(column(pattern=ref.PAT_WALKING, col=7))
    for beat in range(8):
        lane = (28 + beat) % 32
        assert ref.lane_bits(burst, lane) >> beat & 1


def test_parity_lanes_follow_half_words():
    burst = ref.expected_burst(column(pattern=ref.PAT_ADDRESS, sid=2, bank=9, row=0x1234, col=17))
    for beat in range(8):
        word = sum(((burst >> (8 * lane + beat)) & 1) << lane for lane in range(32))
        assert (burst >> (8 * 36 + beat)) & 1 == bin(word & 0xFFFF).count("1") % 2
        assert (burst >> (8 * 37 + beat)) & 1 == bin(word >> 16).count("1") % 2


def test_address_pattern_bits():
    value = 2 << 30 | 9 << 26 | 0x1234 << 11 | 17 << 6 | 0b101101
    for beat in range(8):
        word = ref.dq_word(ref.PAT_ADDRESS, False, 2, 9, 0x1234, 17, beat)
        for bit in range(32):
            assert word >> bit & 1 == value >> ((bit + 3 * beat) % 32) & 1


def test_checkerboard_and_stripes():
    assert ref.dq_word(ref.PAT_CHECKER, False, 0, 0, 0, 0, 0) == 0xAAAAAAAA
    assert ref.dq_word(ref.PAT_CHECKER, False, 0, 0, 1, 0, 0) == 0x55555555
    assert ref.dq_word(ref.PAT_CHECKER, False, 0, 0, 1, 0, 1) == 0xAAAAAAAA
    assert ref.dq_word(ref.PAT_ROW_STRIPE, False, 0, 0, 3, 0, 0) == 0xFFFFFFFF
    assert ref.dq_word(ref.PAT_ROW_STRIPE, True, 0, 0, 3, 0, 0) == 0
    assert ref.dq_word(ref.PAT_COL_STRIPE, False, 0, 0, 0, 0, 5) == 0xAAAAAAAA
    assert ref.dq_word(6, False, 1, 2, 3, 4, 5) == 0
    assert ref.dq_word(7, True, 1, 2, 3, 4, 5) == 0xFFFFFFFF


# REPAIR AND COMPARE
def test_write_repair_copies_lanes():
    write = column(pattern=ref.PAT_CHECKER)
    data = ref.write_burst(write, ref.Repair(True, 5, True, 36))
    assert ref.lane_bits(data, 38) == ref.lane_bits(data, 5)
    assert ref.lane_bits(data, 39) == ref.lane_bits(data, 36)
    off = ref.write_burst(write, ref.Repair(False, 5, False, 36))
    assert ref.lane_bits(off, 38) == 0 and ref.lane_bits(off, 39) == 0


def test_stuck_lane_is_repaired():
    repair = ref.Repair(True, 5)
    data = ref.write_burst(column(pattern=ref.PAT_CHECKER), repair)
    received = ref.stuck_lane(5, 0).apply(data, (0, 0, 0, 0))
    assert ref.compare(data, received, ref.NO_REPAIR) == 1 << 5
    assert ref.compare(data, received, repair) == 0


def test_entry_one_wins_on_one_lane():
    repair = ref.Repair(True, 20, True, 20)
    data = ref.write_burst(column(pattern=ref.PAT_CHECKER), repair)
    received = ref.Faults(1 << 20 | 1 << 38, 1 << 38).apply(data, (0, 0, 0, 0))
    assert ref.compare(data, received, repair) == 1 << 38


def test_redundant_lane_compared_with_zero_when_off():
    data = ref.write_burst(column(pattern=ref.PAT_CHECKER), ref.NO_REPAIR)
    received = ref.stuck_lane(39, 1).apply(data, (0, 0, 0, 0))
    assert ref.compare(data, received, ref.NO_REPAIR) == 1 << 39


def test_cell_fault_hits_one_address():
    fault = ref.Faults(cell=ref.CellFault(1, 2, 3, 4, 17, 1))
    data = ref.expected_burst(column())
    assert ref.lane_bits(fault.apply(data, (1, 2, 3, 4)), 17) == 0xFF
    assert fault.apply(data, (1, 2, 3, 5)) == data


# PROGRAMS
def ranges_of(*address_ranges):
    return list(address_ranges) + [ref.AddressRange()] * (4 - len(address_ranges))


def test_instruction_fields():
    word = ref.elem(ref.ORDER_BANK_GROUP_INTERLEAVED, 3, ref.Operation(True, 5, True),
                    ref.Operation(False, 2, True), down=True)
    assert word >> 60 == 1
    assert ref.field_of(word, 59, 58) == 2
    assert ref.field_of(word, 57, 55) == 0b111
    assert ref.field_of(word, 54, 51) == 0b1011
    assert ref.field_of(word, 50, 46) == 0b00101
    assert ref.field_of(word, 45, 44) == 3
    assert ref.field_of(word, 43, 0) == 0
    assert ref.loop(7, 0xBEEF) == 0x2_07_BEEF_000000000
    assert ref.wait(0x1234) == 0x3_1234_00000000000


def test_range_words():
    words = ref.AddressRange(1, 2, 0, 3, 1, 2, 0x1FFF, 0x2000, 4, 9).words()
    assert words == [0b10_01_11_00_10_01, 0x1FFF, 0x2000, 4 | 9 << 8]


def test_orders_nest_as_specified():
    area = ref.AddressRange(0, 1, 0, 1, 0, 1, 5, 6, 2, 3)
    for order, names in ref.LOOP_FIELDS.items():
        points = list(ref.addresses(area, order, False))
        assert len(points) == 32
        named = [dict(sid=s, bg=b >> 2, ba=b & 3, row=r, col=c) for s, b, r, c in points]
        keys = [tuple(point[name] for name in names) for point in named]
        assert keys == sorted(keys)
        down = list(ref.addresses(area, order, True))
        assert down == points[::-1]


def test_bank_group_interleaved_rotates_groups():
    area = ref.AddressRange(row_first=0, row_last=0)
    points = list(ref.addresses(area, ref.ORDER_BANK_GROUP_INTERLEAVED, False))
    assert [bank for _, bank, _, _ in points[:6]] == [0, 4, 8, 12, 0, 4]
    assert len(points) == 512


def test_two_operations_and_sequence_numbers():
    area = ref.AddressRange(bg_last=0, ba_last=0, col_last=1)
    program = [ref.elem(ref.ORDER_COLUMN_FAST, 0, ref.Operation(True, ref.PAT_CHECKER),
                        ref.Operation(False, ref.PAT_CHECKER)), ref.end()]
    columns = ref.run_program(program, ranges_of(area)).columns
    assert [(c.op, c.col, c.seq) for c in columns] == [(2, 0, 0), (1, 0, 1), (2, 1, 2), (1, 1, 3)]


def test_loop_runs_body_again():
    area = ref.AddressRange(bg_last=0, ba_last=0, col_last=0)
    op = ref.Operation(True)
    program = [ref.elem(0, 0, op), ref.wait(5), ref.loop(0, 2), ref.elem(0, 0, op), ref.end()]
    assert len(ref.run_program(program, ranges_of(area)).columns) == 4
    program = [ref.elem(0, 0, op), ref.loop(0, 0), ref.end()]
    assert len(ref.run_program(program, ranges_of(area)).columns) == 1


def test_second_loop_while_counting_ends_step():
    area = ref.AddressRange(bg_last=0, ba_last=0, col_last=0)
    op = ref.Operation(True)
    program = [ref.elem(0, 0, op), ref.loop(0, 1), ref.elem(0, 0, op), ref.loop(2, 1),
               ref.elem(0, 0, op), ref.end()]
    result = ref.run_program(program, ranges_of(area))
    assert not result.loop_error and len(result.columns) == 5
    program = [ref.elem(0, 0, op), ref.loop(0, 3), ref.end()]
    nested = [ref.elem(0, 0, op), ref.elem(0, 0, op), ref.loop(1, 1), ref.loop(0, 1), ref.end()]
    assert len(ref.run_program(program, ranges_of(area)).columns) == 4
    result = ref.run_program(nested, ranges_of(area))
    assert result.loop_error and len(result.columns) == 5


def test_sequence_numbers_wrap():
    area = ref.AddressRange(sid_last=1, row_last=63)
    program = [ref.elem(2, 0, ref.Operation(True)), ref.elem(2, 0, ref.Operation(True)), ref.end()]
    columns = ref.run_program(program, ranges_of(area)).columns
    assert len(columns) == 2 * 2 * 64 * 512
    assert columns[65536].seq == 0 and columns[65535].seq == 65535


def test_reversed_range_is_refused():
    with pytest.raises(ValueError):
        ref.run_program([ref.elem(0, 0, ref.Operation(True))],
                        ranges_of(ref.AddressRange(row_first=2, row_last=1)))


def test_stream_word_layout():
    word = column(op=ref.COL_RD, sid=3, bank=15, row=0x7FFF, col=31, pattern=7, invert=True,
                  seq=0xFFFF).stream_word()
    assert word == (1 << 48) - 1 - (1 << 47)


# ENGINE
def march(area, write_pattern=ref.PAT_CHECKER):
    return [ref.elem(2, 0, ref.Operation(True, write_pattern)),
            ref.elem(2, 0, ref.Operation(False, write_pattern)), ref.end()]


def test_clean_step_has_no_records():
    engine = ref.Engine()
    area = ref.AddressRange(row_last=1, col_last=3)
    result = engine.run_step(march(area), ranges_of(area))
    assert result.records == [] and result.first_record is None
    assert result.reads == result.writes == 128


def test_stuck_lane_fails_every_read_of_its_pc():
    engine = ref.Engine()
    area = ref.AddressRange(row_last=1, col_last=3)
    result = engine.run_step(march(area), ranges_of(area), faults={6: ref.stuck_lane(9, 1)})
    assert {record.pc for record in result.records} == {6}
    assert len(result.records) == 128
    assert result.first_record.seq == 128 and result.first_record.lanes == 1 << 9
    assert sorted(engine.bitmap[6]) == list(range(0, 64, 4))
    assert set(engine.bitmap[6].values()) == {1 << 9}


def test_masked_pc_gets_nothing():
    engine = ref.Engine()
    area = ref.AddressRange(row_last=0, col_last=0)
    engine.run_step(march(area), ranges_of(area), pc_mask=0x0001, faults={1: ref.stuck_lane(0, 1)})
    assert engine.memory[1] == {} and engine.bitmap[1] == {}


def test_unwritten_address_reads_zero():
    engine = ref.Engine()
    area = ref.AddressRange(bg_last=0, ba_last=0, col_last=0)
    program = [ref.elem(0, 0, ref.Operation(False, ref.PAT_SOLID, True)), ref.end()]
    result = engine.run_step(program, ranges_of(area), pc_mask=1)
    assert result.records[0].lanes == (1 << 36) - 1


def test_bitmap_accumulates_until_clear():
    engine = ref.Engine()
    area = ref.AddressRange(bg_last=0, ba_last=0, row_first=0x6000, row_last=0x6000, col_last=0)
    faults = {0: ref.stuck_lane(1, 1)}
    engine.run_step(march(area), ranges_of(area), pc_mask=1, faults=faults)
    engine.run_step(march(area), ranges_of(area), pc_mask=1, faults={0: ref.stuck_lane(2, 1)})
    assert engine.bitmap[0] == {3: 0b110}
    engine.clear()
    assert engine.bitmap[0] == {}
