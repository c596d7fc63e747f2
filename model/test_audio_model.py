#!/usr/bin/env python3
import contextlib
import os
import random
import struct
import sys
import tempfile
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import assembler
import audio_model as model
from audio_model import (ModelError, QNAN, ZERO_SUM, accumulate, fold, fp32_multiply,
                         product_entry, run_row, sequence, step, check_trace)

PROGRAMS = os.path.join(model.ROOT, 'tests', 'cases', 'programs')
LANE_COUNTS = (4, 3)


@contextlib.contextmanager
def lane_count(lanes):
    saved = model.LANES
    model.configure(lanes)
    try:
        yield
    finally:
        model.configure(saved)


def entry(bits):
    return product_entry(bits)


def total(*products):
    partial = ZERO_SUM
    for bits in products:
        partial = accumulate(partial, entry(bits))
    return partial


# multiplier

def test_multiply_exact():
    assert fp32_multiply(0x3FC00000, 0x3FC00000) == 0x40100000


def test_multiply_tie_rounds_up_to_even():
    # (1 + 2^-23) x 1.5 = 1.5 + 1.5 ulp, between fractions 0x400001 and 0x400002
    assert fp32_multiply(0x3F800001, 0x3FC00000) == 0x3FC00002


def test_multiply_tie_stays_even():
    # (1 + 3 x 2^-23) x 1.5 = 1.5 + 4.5 ulp, between fractions 0x400004 and 0x400005
    assert fp32_multiply(0x3F800003, 0x3FC00000) == 0x3FC00004


def test_multiply_above_half_rounds_up():
    # (1 + 2^-23)^2 = 1 + 2^-22 + 2^-46
    assert fp32_multiply(0x3F800001, 0x3F800001) == 0x3F800002


def test_multiply_subnormal_operand_is_zero():
    assert fp32_multiply(0x00000001, 0x7F000000) == 0x00000000
    assert fp32_multiply(0x80400000, 0x3F800000) == 0x80000000


def test_multiply_result_below_normal_is_zero():
    # 2^-100 x 2^-30
    assert fp32_multiply(0x0D800000, 0x30800000) == 0x00000000
    assert fp32_multiply(0x8D800000, 0x30800000) == 0x80000000


def test_multiply_rounding_into_smallest_normal():
    # (1 - 2^-23) x 2^-126 (1 + 2^-23) = 2^-126 (1 - 2^-46) rounds to 2^-126
    assert fp32_multiply(0x3F7FFFFE, 0x00800001) == 0x00800000


def test_multiply_overflow_is_infinity():
    assert fp32_multiply(0x71800000, 0x71800000) == 0x7F800000
    assert fp32_multiply(0xF1800000, 0x71800000) == 0xFF800000
    assert fp32_multiply(0x7F7FFFFF, 0x3F800000) == 0x7F7FFFFF


def test_multiply_nan_and_infinity():
    assert fp32_multiply(0x7FC00001, 0x3F800000) == QNAN
    assert fp32_multiply(0x7F800001, 0x00000000) == QNAN
    assert fp32_multiply(0x7F800000, 0x80000000) == QNAN
    assert fp32_multiply(0x7F800000, 0x00000010) == QNAN
    assert fp32_multiply(0xFF800000, 0x40000000) == 0xFF800000
    assert fp32_multiply(0xFF800000, 0xC0000000) == 0x7F800000


def test_multiply_zero_signs():
    assert fp32_multiply(0x80000000, 0x40400000) == 0x80000000
    assert fp32_multiply(0x80000000, 0xC0400000) == 0x00000000


def test_multiply_matches_exact_rounding():
    # normal range only, against exact rational arithmetic
    rng = random.Random(7)
    for _ in range(3000):
        a = rng.getrandbits(32) & 0xBFFFFFFF | 0x20000000
        b = rng.getrandbits(32) & 0xBFFFFFFF | 0x20000000
        exact = Fraction(struct.unpack('<f', struct.pack('<I', a))[0]) * \
            Fraction(struct.unpack('<f', struct.pack('<I', b))[0])
        rounded = struct.unpack('<I', struct.pack('<f', float(exact)))[0]
        assert fp32_multiply(a, b) == rounded


# accumulator

def test_product_entry():
    assert entry(0x3F800000) == (0, 127, 1 << 38, 0)
    assert entry(0x80000000) == (0, 0, 0, 0)
    assert entry(0x7F800000)[3] == 1


def test_accumulate_carry_out_of_bit_38():
    # 1.5 + 1.5 sets bit 39, shifts right and increments the exponent
    assert total(0x3FC00000, 0x3FC00000) == (0, 128, (1 << 38) | (1 << 37), 0)
    assert fold(total(0x3FC00000, 0x3FC00000), ZERO_SUM) == 0x40400000


def test_accumulate_sign_from_larger_operand():
    assert fold(total(0x3F800000, 0xC0400000), ZERO_SUM) == 0xC0000000
    # equal exponents, negative difference takes the other sign
    assert total(0x3F800000, 0xBFC00000) == (1, 127, 1 << 37, 0)
    assert fold(total(0x3F800000, 0xBFC00000), ZERO_SUM) == 0xBF000000


def test_cancellation_keeps_exponent():
    # 1.5 - 1.5 leaves a zero magnitude at exponent 127 with sign 0
    assert total(0x3FC00000, 0xBFC00000) == (0, 127, 0, 0)
    # 2^-40 is then aligned 40 places down and lost
    assert total(0x3FC00000, 0xBFC00000, 0x2B800000) == (0, 127, 0, 0)
    assert fold(total(0x3FC00000, 0xBFC00000, 0x2B800000), ZERO_SUM) == 0x00000000
    # 2^-10 keeps its bits and is normalized by the fold
    assert total(0x3FC00000, 0xBFC00000, 0x3A800000) == (0, 127, 1 << 28, 0)
    assert fold(total(0x3FC00000, 0xBFC00000, 0x3A800000), ZERO_SUM) == 0x3A800000


def test_truncating_alignment():
    # 1 + 2^-24 (1 + 2^-23): the 2^-47 bit falls off the 40-bit magnitude,
    # which leaves an exact tie that rounds to even (IEEE gives 0x3F800001)
    assert total(0x3F800000, 0x33800001) == (0, 127, (1 << 38) | (1 << 14), 0)
    assert fold(total(0x3F800000, 0x33800001), ZERO_SUM) == 0x3F800000


def test_fold_rounding_with_carry():
    # (2 - 2^-23) + 2^-24: bits 38 to 14 set, a tie on an odd value
    partial = total(0x3FFFFFFF, 0x33800000)
    assert partial == (0, 127, (1 << 39) - (1 << 14), 0)
    assert fold(partial, ZERO_SUM) == 0x40000000


def test_fold_adds_both_phases():
    assert fold(total(0x3F800000), total(0x40000000)) == 0x40400000
    assert fold(ZERO_SUM, ZERO_SUM) == 0x00000000


def test_fold_exponent_limits():
    # 2^-125 - 2^-126 (2 - 2^-19) = 2^-145 normalizes below exponent 1
    assert fold(total(0x01000000, 0x80FFFFF0), ZERO_SUM) == 0x00000000
    assert fold(total(0x81000000, 0x00FFFFF0), ZERO_SUM) == 0x80000000
    assert fold(total(0x7F7FFFFF, 0x7F7FFFFF), ZERO_SUM) == 0x7F800000
    assert fold(total(0xFF7FFFFF), total(0xFF7FFFFF)) == 0xFF800000


def test_fold_special_flag():
    assert fold(total(0x7F800000, 0xFF800000), ZERO_SUM) == QNAN
    assert fold(ZERO_SUM, total(0x3F800000, QNAN)) == QNAN


# sequencer

def trace_of(text):
    return sequence(assembler.assemble_text(text))


def test_single_loop_count():
    trace = trace_of('''
        nop
        loop0 3 last
        nop
    last: nop
        end
    ''')
    assert len(trace) == 9


def test_loop_of_one_iteration():
    trace = trace_of('''
        loop1 1 last
        nop
    last: nop
        end
    ''')
    assert len(trace) == 4


def test_nested_loops_with_separate_ends():
    # 4 x (loop1 + 3 x 2 + 1) + loop0 + end
    trace = trace_of('''
        loop0 4 outer
        loop1 3 inner
        nop
    inner: nop
    outer: nop
        end
    ''')
    assert len(trace) == 34


def test_nested_loops_with_shared_end():
    # 2 x (loop1 + 5 x 3) + loop0 + end
    trace = trace_of('''
        loop0 2 last
        loop1 5 last
        nop
        nop
    last: nop
        end
    ''')
    assert len(trace) == 34


def test_words_after_end_are_not_fetched():
    trace = trace_of('''
        nop
        end
        dp a=coef_low b=one
    ''')
    assert len(trace) == 2


def test_address_generator_wrap():
    generator = [6, 3, 8]
    offsets = []
    for _ in range(5):
        step(generator)
        offsets.append(generator[0])
    assert offsets == [1, 4, 7, 2, 5]


def test_operand_expressions():
    trace = trace_of('''
        loop0 (SLOT_FLOOR-5)//15 last
        nop
    last: nop
        end
    ''')
    assert len(trace) == 2 + 2 * ((model.SLOT_FLOOR - 5) // 15)
    for operand in ('UNKNOWN', '2**3', 'len(WORDS)'):
        try:
            assembler.assemble_text('loop0 %s last\nnop\nlast: nop\nend\n' % operand)
        except assembler.AssemblyError:
            continue
        assert False, operand


# lane pipeline

def fp32(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


def row(text, coefficients=None, enabled=None, state=None):
    # every lane's input word holds its row position plus one
    words = assembler.assemble_text(text)
    trace = sequence(words)
    lanes = model.ROW_LANES
    coefficient_memory = [[None] * 256 for _ in range(lanes)]
    state_memory = [[None] * 256 for _ in range(lanes)]
    for lane in range(lanes):
        state_memory[lane][model.input_word_address(0, 0)] = fp32(lane + 1.0)
        for address, value in (coefficients or {}).items():
            coefficient_memory[lane][address] = value
        for address, value in (state or {}).items():
            state_memory[lane][address] = value
    if enabled is None:
        enabled = [True] * lanes
    return run_row(trace, coefficient_memory, state_memory, enabled, 0, 0), state_memory

TAIL = '''
        nop 2
        dp rb=r7 output
        nop
        end
'''


def test_generator_wrap_in_pass():
    coefficients = {address: ((0x40000000 + address) << 32) | 0x3F800000 for address in range(8)}
    outputs, _ = row('''
        setc offset=6 stride=3 length=8
        dp coef=inc
        dp coef=inc
        dp coef=inc
        dp coef=inc write=r7:coef_high
    ''' + TAIL, coefficients)
    assert outputs[0] == 0x40000007


def test_state_write_then_read():
    outputs, state = row('''
        sets offset=3 stride=1 length=8
        dp state=input write=r1:state
        nop
        dp state=write rb=r1
        sets offset=3 stride=1 length=8
        dp state=read write=r7:state
    ''' + TAIL)
    assert outputs[5] == 0x40C00000
    assert state[5][3] == 0x40C00000


def test_register_read_two_cycles_after_write():
    outputs, _ = row('''
        dp state=input write=r1:state
        dp write=r7:reg rb=r1
        dp write=r7:reg rb=r1
    ''' + TAIL)
    assert outputs[2] == 0x40400000


def test_product_forward_and_hold():
    # r7 takes the product in R + 2 (older product), R + 3 (new one), and
    # R + 4 while no other multiply has completed
    program = '''
        dp state=input write=r0:state
        nop
        dp a=reg ra=r0 b=one
        dp a=reg ra=r0 b=reg rb=r0
        nop
        dp write=r7:product
    '''
    assert row(program + TAIL)[0][3] == 0x40800000
    program = program.replace('nop\n        dp write=r7:product',
                              'nop\n        nop\n        dp write=r7:product')
    assert row(program + TAIL)[0][3] == 0x41800000
    program = program.replace('nop\n        nop\n        dp write=r7:product',
                              'nop\n        nop\n        nop\n        dp write=r7:product')
    assert row(program + TAIL)[0][3] == 0x41800000


def test_dependent_products():
    # x^2 forwarded at R + 3, x^2 through the register file at R + 5
    outputs, _ = row('''
        dp state=input write=r0:state
        nop
        dp a=reg ra=r0 b=reg rb=r0
        nop
        nop
        dp a=product b=reg rb=r0 write=r1:product
        nop
        dp a=reg ra=r1 b=reg rb=r1
        dp write=r2:product
        nop
        nop
        dp write=r7:product
    ''' + TAIL)
    assert outputs[2] == 0x42A20000
    assert outputs[3] == 0x43800000


def test_accumulate_phases_and_fold_latency():
    # phase 0 holds x (the second restart replaces the first), phase 1
    # holds 2 x^2, and the word just before the fold is lost
    program = '''
        dp a=state b=one acc=restart state=input
        dp a=state b=state acc=restart state=input
        dp a=state b=one acc=restart state=input
        dp a=state b=state acc=add state=input
        dp a=state b=one acc=add state=input
        dp acc=fold
        nop 5
        dp write=r7:acc
    '''
    outputs, _ = row(program + TAIL)
    assert outputs[1] == 0x41200000
    assert outputs[0] == 0x40400000


def test_fold_result_not_visible_at_fold_plus_five():
    program = '''
        dp a=state b=one acc=restart state=input
        dp a=state b=one acc=restart state=input
        nop
        dp acc=fold
        nop 4
        dp write=r7:acc
    '''
    try:
        row(program + TAIL)
    except ModelError:
        return
    assert False


SHIFT_PROGRAM = '''
        dp state=input write=r0:state
        nop
        dp ra=r0 shift=load_both
        dp shift=both
        dp shift=both
        dp write=r7:%s
'''


ROW_ENDS = {4: 15, 3: 11}


def test_shift_east_at_row_end():
    for lanes in LANE_COUNTS:
        with lane_count(lanes):
            last = ROW_ENDS[lanes]
            enabled = [lane != 5 for lane in range(last + 1)]
            outputs, _ = row(SHIFT_PROGRAM % 'east' + TAIL, enabled=enabled)
        assert len(outputs) == last + 1
        assert outputs[0] == fp32(1.0)
        assert outputs[1] == fp32(1.0)
        assert outputs[2] == fp32(1.0)
        assert outputs[3] == fp32(2.0)
        assert outputs[7] == 0x00000000
        assert outputs[5] is None
        assert outputs[last] == fp32(last - 1.0)


def test_shift_west_at_row_end():
    for lanes in LANE_COUNTS:
        with lane_count(lanes):
            last = ROW_ENDS[lanes]
            enabled = [lane != 5 for lane in range(last + 1)]
            outputs, _ = row(SHIFT_PROGRAM % 'west' + TAIL, enabled=enabled)
        assert len(outputs) == last + 1
        assert outputs[last] == fp32(last + 1.0)
        assert outputs[last - 1] == fp32(last + 1.0)
        assert outputs[last - 2] == fp32(last + 1.0)
        assert outputs[3] == 0x00000000
        assert outputs[0] == fp32(3.0)


def test_output_cleared_at_pass_start():
    outputs, _ = row('''
        nop
        end
    ''')
    assert outputs[0] == 0x00000000


def test_late_output_capture_is_reported():
    words = assembler.assemble_text('''
        dp state=input write=r7:state
        nop
        dp rb=r7 output
        end
    ''')
    assert check_trace(sequence(words)) == ['output capture at word 2 is too late']


# output the carried product times the carried result, then leave x as the
# product and that output plus x as the result
CARRY = '''
        dp write=r1:product
        dp write=r2:acc
        nop
        dp a=reg ra=r1 b=reg rb=r2 acc=restart
        dp a=state b=one acc=restart state=input
        nop
        dp acc=fold write=r7:product
        nop
        dp rb=r7 output
        nop
        end
'''


def test_lane_state_carried_between_passes():
    # the first pass sees the reset state, later ones the last product and
    # fold, and a disabled lane keeps its own
    trace = sequence(assembler.assemble_text(CARRY))
    lanes = model.ROW_LANES
    coefficient = [[None] * 256 for _ in range(lanes)]
    state = [[None] * 256 for _ in range(lanes)]
    for lane in range(lanes):
        state[lane][model.input_word_address(0, 0)] = fp32(lane + 2.0)
    carried = model.reset_lane_state()
    enabled = [True] * lanes
    assert run_row(trace, coefficient, state, enabled, 0, 0, carried) == [0] * lanes
    assert carried['product'][1] == fp32(3.0) and carried['result'][1] == fp32(3.0)
    enabled[1] = False
    outputs = run_row(trace, coefficient, state, enabled, 0, 0, carried)
    assert outputs[1] is None and outputs[0] == fp32(4.0)
    assert carried['result'][0] == fp32(6.0) and carried['result'][1] == fp32(3.0)
    enabled[1] = True
    assert run_row(trace, coefficient, state, enabled, 0, 0, carried)[1] == fp32(9.0)
    assert carried['result'][1] == fp32(12.0) and carried['registers'][1][2] == fp32(3.0)


def test_lane_state_cleared_by_core_reset():
    words = assembler.assemble_text(CARRY)
    array = model.AudioArray(carry=True)
    for tile in range(model.TILES):
        array.microcode[tile][:len(words)] = words
    for lane in range(model.ARRAY_LANES):
        array.state[lane][model.input_word_address(0, 0)] = fp32(2.0)
        array.state[lane][model.input_word_address(0, 1)] = fp32(2.0)
    array.apb_write(model.REG_CHANNEL_ENABLE, 1)
    outputs = array.run(4, 1000, resets={3})
    assert [value for _, _, value, _ in outputs] == [0, fp32(4.0), 0, fp32(4.0)]


def test_microcode_written_between_frames():
    first = assembler.assemble_text('''
        dp state=input write=r7:state
        nop
        dp rb=r7 output
        nop
        end
    ''')
    second = assembler.assemble_text('''
        dp a=state b=state state=input
        nop 2
        dp write=r7:product
        nop
        dp rb=r7 output
        nop
        end
    ''')
    array = model.AudioArray()
    for tile in range(model.TILES):
        array.microcode[tile][:len(first)] = first
    for lane in range(model.ARRAY_LANES):
        array.state[lane][model.input_word_address(0, 0)] = fp32(3.0)
        array.state[lane][model.input_word_address(0, 1)] = fp32(3.0)
    array.apb_write(model.REG_CHANNEL_ENABLE, 1)
    select = model.MEMORY_MICROCODE << 8 | 1 << 17
    writes = {1: [(300, model.REG_MEM_SELECT, select)]}
    for offset, word in enumerate(second):
        writes[1] += [(310 + 20 * offset, model.REG_MEM_DATA_HIGH, word >> 32),
                      (320 + 20 * offset, model.REG_MEM_DATA, word & 0xFFFFFFFF)]
    outputs = array.run(2, 1000, writes=writes)
    assert [value for _, _, value, _ in outputs] == [fp32(3.0), fp32(9.0)]
    writes = {1: [(100, model.REG_MEM_SELECT, select), (110, model.REG_MEM_DATA, 0)]}
    try:
        array.run(2, 1000, writes=writes)
    except ModelError as error:
        assert 'microcode write' in str(error)
    else:
        assert False


def test_dropped_passes_counted_at_the_next_pulse():
    # passes of 500 cycles in frames of 1,300: slots 0-2 start, slot 2 ends
    # after the next pulse and the other eight are dropped
    words = assembler.assemble_text('''
        loop0 238 body_end
        nop
    body_end:
        nop
        end
    ''')
    assert model.pass_cycles(sequence(words)) == 500
    array = model.AudioArray()
    for tile in range(model.TILES):
        array.microcode[tile][:len(words)] = words
    for index in range(8):
        array.apb_write(model.REG_CHANNEL_ENABLE + 4 * index, 0xFFFFFFFF)
    checks = {1: [(600, model.REG_DROPPED_PASSES, 0xFFFF)],
              2: [(600, model.REG_DROPPED_PASSES, 0xFFFF), (600, model.REG_STATUS, 0x1F)]}
    outputs = array.run(2, 1300, checks=checks)
    dropped = model.SLOTS - 3
    assert array.check_results == [
        (1, 600, model.REG_DROPPED_PASSES, 0xFFFF, 0),
        (2, 600, model.REG_STATUS, 0x1F, model.STATUS_OVERRUN | model.STATUS_FRAME_IN_PROGRESS),
        (2, 600, model.REG_DROPPED_PASSES, 0xFFFF, dropped)]
    assert array.dropped == dropped and array.overrun == 1
    assert len(outputs) == 3 * model.ARRAY_LANES + model.CHANNELS


# sizes and maps for both lane counts

def test_package_lane_count():
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, 'audio_pkg.sv')
        with open(path, 'w') as package:
            package.write('package audio_pkg;\n  localparam int LANES = 3;\nendpackage\n')
        assert model.package_lanes(path) == 3
        with open(path, 'w') as package:
            package.write('package audio_pkg;\n  localparam int TILES = 8;\nendpackage\n')
        try:
            model.package_lanes(path)
        except ModelError:
            pass
        else:
            assert False
    assert model.package_lanes() in LANE_COUNTS


def test_sizes():
    expected = {4: (8, 32, 16, 9, 3, 1100, 0x080804),
                3: (11, 23, 12, 7, 2, 800, 0x0B0803)}
    for lanes in LANE_COUNTS:
        with lane_count(lanes):
            sizes = (model.SLOTS, model.WORDS, model.ROW_LANES, model.MACROS_PER_TILE,
                     model.BIST_FAIL_REGISTERS, model.SLOT_FLOOR,
                     model.AudioArray().apb_read(model.REG_ARRAY_INFO))
        assert sizes == expected[lanes], (lanes, sizes)


def test_channel_map():
    for lanes in LANE_COUNTS:
        with lane_count(lanes):
            positions = [model.channel_position(channel) for channel in range(model.CHANNELS)]
            assert len(set(positions)) == model.CHANNELS
            for slot, tile, lane in positions:
                assert 0 <= slot < model.SLOTS and 0 <= tile < model.TILES and 0 <= lane < lanes
            per_slot = [sum(1 for position in positions if position[0] == slot)
                        for slot in range(model.SLOTS)]
            last = (model.SLOTS - 1) * model.ARRAY_LANES
            assert model.channel_position(last) == (model.SLOTS - 1, 0, 0)
            assert model.active_slots(1 << model.ARRAY_LANES) == [1]
            assert model.active_slots(1 << last) == [model.SLOTS - 1]
        if lanes == 3:
            assert per_slot == [24] * 10 + [16]
            assert positions[40] == (1, 5, 1)
            assert positions[255] == (10, 5, 0)
        else:
            assert per_slot == [32] * 8
            assert positions[40] == (1, 2, 0)


def test_address_map():
    for lanes in LANE_COUNTS:
        with lane_count(lanes):
            regions = [range(model.slot_base(slot), model.slot_base(slot) + model.WORDS)
                       for slot in range(model.SLOTS)]
            inputs = [(model.input_word_address(slot, 0), model.input_word_address(slot, 1))
                      for slot in range(model.SLOTS)]
        owners = {}
        for slot, region in enumerate(regions):
            for address in region:
                assert address not in owners, (lanes, slot, address)
                owners[address] = slot
        assert max(owners) < 256
        for slot, (even, odd) in enumerate(inputs):
            assert (even, odd) == (regions[slot][-2], regions[slot][-1])
        if lanes == 3:
            assert [region.start for region in regions] == [23 * slot for slot in range(11)]
            assert inputs[10] == (251, 252)
        else:
            assert inputs[7] == (254, 255)


def test_bist_map():
    expected = {4: (72, 51), 3: (56, 40)}
    for lanes in LANE_COUNTS:
        with lane_count(lanes):
            bits = [model.bist_bit(tile, memory, lane)
                    for tile in range(model.TILES)
                    for memory in (model.MEMORY_COEFFICIENT, model.MEMORY_STATE)
                    for lane in range(lanes)]
            bits += [model.bist_bit(tile, model.MEMORY_MICROCODE) for tile in range(model.TILES)]
            fault = model.bist_bit(5, model.MEMORY_STATE, 2)
            registers = model.BIST_FAIL_REGISTERS
        assert sorted(bits) == list(range(len(bits)))
        assert (len(bits), fault) == expected[lanes]
        assert 32 * (registers - 1) < len(bits) <= 32 * registers


def program_trace(name):
    return sequence(assembler.assemble_file(os.path.join(PROGRAMS, name + '.s')))


def test_workload_frame_budget():
    for lanes in LANE_COUNTS:
        with lane_count(lanes):
            trace = program_trace('workload')
            slots = model.multiply_accumulate_slots(trace)
            frame = model.SLOTS * model.pass_cycles(trace)
            floor = model.SLOT_FLOOR
        assert slots >= floor, (lanes, slots)
        assert frame + model.FRAME_SLACK <= model.FRAME_CYCLES, (lanes, frame)


def test_programs_keep_to_their_slot():
    # only the last slot's words are defined, so any access outside it fails.
    # lanes start from the reset state, which the statefree program reads
    names = sorted(name[:-2] for name in os.listdir(PROGRAMS) if name.endswith('.s'))
    assert 'workload' in names
    for lanes in LANE_COUNTS:
        with lane_count(lanes):
            slot = model.SLOTS - 1
            base = model.slot_base(slot)
            region = range(base, base + model.WORDS)
            for name in names:
                trace = program_trace(name)
                assert not check_trace(trace), name
                coefficient = [[None] * 256 for _ in range(model.ROW_LANES)]
                state = [[None] * 256 for _ in range(model.ROW_LANES)]
                for lane in range(model.ROW_LANES):
                    for address in region:
                        coefficient[lane][address] = 0x3F0000003F000000
                        state[lane][address] = 0x3F000000
                outputs = run_row(trace, coefficient, state, [True] * model.ROW_LANES, slot, 1,
                                  model.reset_lane_state())
                assert None not in outputs, (lanes, name)
                assert all(state[lane][address] == 0x3F000000 for lane in range(model.ROW_LANES)
                           for address in region[-2:]), (lanes, name)


def test_generator_offset_into_input_words():
    program = '''
        sets offset=WORDS-3 stride=1 length=WORDS
        dp state=inc
        dp state=inc
    ''' + TAIL
    for lanes in LANE_COUNTS:
        with lane_count(lanes):
            try:
                row(program, state={model.WORDS - 3: fp32(1.0)})
            except ModelError as error:
                assert 'input words' in str(error)
            else:
                assert False, lanes


def main():
    failures = 0
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith('test_') and callable(value)]
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failures += 1
            print('FAIL %s: %s %s' % (name, type(error).__name__, error))
    print('%d tests, %d failed' % (len(tests), failures))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
