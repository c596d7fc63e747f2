import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, 'rtl', 'audio_pkg.sv')

TILES = 8
CHANNELS = 256
MEMORY_WORDS = 256
END_DRAIN_CYCLES = 10
FRAME_CYCLES = 9375
FRAME_SLACK = 150

# multiply-accumulate issue slots per channel and frame
SLOT_FLOORS = {4: 1100, 3: 800}

QNAN = 0x7FC00000
ONE = 0x3F800000
INFINITY = 0x7F800000

# simple pass timing, in core cycles
PASS_START_LATENCY = 4
PASS_FILL_CYCLES = 4
PASS_ROUND_TRIP_CYCLES = 8
STATE_FREE_WINDOW = 64

REG_ARRAY_INFO = 0x000
REG_STATUS = 0x004
REG_IRQ_ENABLE = 0x008
REG_DROPPED_PASSES = 0x00C
REG_CHANNEL_ENABLE = 0x020
REG_MEM_SELECT = 0x040
REG_MEM_DATA = 0x044
REG_MEM_DATA_HIGH = 0x048
REG_BIST_FAIL = 0x054

STATUS_OVERRUN = 0x01
STATUS_FRAME_IN_PROGRESS = 0x02
STATUS_BIST_DONE = 0x04
STATUS_BIST_FAIL = 0x08
STATUS_BIST_RUNNING = 0x10

MEMORY_MICROCODE = 0
MEMORY_COEFFICIENT = 1
MEMORY_STATE = 2


class ModelError(Exception):
    pass


# array sizes

def package_lanes(path=PACKAGE):
    try:
        with open(path) as package:
            text = package.read()
    except OSError as error:
        raise ModelError('cannot read the lane count: %s' % error) from None
    match = re.search(r'^\s*localparam\s+int\s+LANES\s*=\s*(\d+)\s*;', text, re.MULTILINE)
    if not match:
        raise ModelError('no "localparam int LANES = N;" line in %s' % path)
    return int(match.group(1))


def configure(lanes):
    global LANES, ROW_LANES, ARRAY_LANES, SLOTS, WORDS, MACROS_PER_TILE
    global BIST_MAP_BITS, BIST_FAIL_REGISTERS, SLOT_FLOOR
    if lanes not in SLOT_FLOORS:
        raise ModelError('no sizes for %d lanes per tile' % lanes)
    LANES = lanes
    ROW_LANES = TILES // 2 * lanes
    ARRAY_LANES = TILES * lanes
    SLOTS = -(-CHANNELS // ARRAY_LANES)
    WORDS = MEMORY_WORDS // SLOTS
    MACROS_PER_TILE = 2 * lanes + 1
    BIST_MAP_BITS = TILES * MACROS_PER_TILE
    BIST_FAIL_REGISTERS = -(-BIST_MAP_BITS // 32)
    SLOT_FLOOR = SLOT_FLOORS[lanes]


configure(package_lanes())


# fp32 multiply

def fp32_multiply(a, b):
    sign = ((a ^ b) >> 31) & 1
    exponent_a = (a >> 23) & 0xFF
    exponent_b = (b >> 23) & 0xFF
    fraction_a = a & 0x7FFFFF
    fraction_b = b & 0x7FFFFF
    if (exponent_a == 0xFF and fraction_a) or (exponent_b == 0xFF and fraction_b):
        return QNAN
    infinite_a = exponent_a == 0xFF
    infinite_b = exponent_b == 0xFF
    zero_a = exponent_a == 0
    zero_b = exponent_b == 0
    if (infinite_a and zero_b) or (infinite_b and zero_a):
        return QNAN
    if infinite_a or infinite_b:
        return (sign << 31) | INFINITY
    if zero_a or zero_b:
        return sign << 31

    product = (fraction_a | 0x800000) * (fraction_b | 0x800000)
    exponent = exponent_a + exponent_b - 127
    if product >> 47:
        shift = 24
        exponent += 1
    else:
        shift = 23
    kept = product >> shift
    rest = product & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
        if kept >> 24:
            kept >>= 1
            exponent += 1

    # flush and overflow apply to the rounded result
    if exponent >= 0xFF:
        return (sign << 31) | INFINITY
    if exponent <= 0:
        return sign << 31
    return (sign << 31) | (exponent << 23) | (kept & 0x7FFFFF)


# accumulator

ZERO_SUM = (0, 0, 0, 0)


def product_entry(product):
    exponent = (product >> 23) & 0xFF
    if exponent == 0:
        return ZERO_SUM
    return (product >> 31, exponent, ((product & 0x7FFFFF) | 0x800000) << 15,
            1 if exponent == 0xFF else 0)


def accumulate(partial, entry):
    # the partial sum stays first on an exponent tie
    if partial[1] >= entry[1]:
        large, small = partial, entry
    else:
        large, small = entry, partial
    sign, exponent, magnitude, _ = large
    difference = exponent - small[1]
    aligned = small[2] >> difference if difference < 40 else 0
    if sign == small[0]:
        magnitude += aligned
    else:
        magnitude -= aligned
        if magnitude < 0:
            magnitude = -magnitude
            sign = small[0]
    if magnitude >> 39:
        magnitude >>= 1
        exponent += 1
    if magnitude == 0:
        sign = 0
    return (sign, exponent, magnitude, large[3] | small[3])


def fold(first, second):
    sign, exponent, magnitude, special = accumulate(first, second)
    if special:
        return QNAN
    if magnitude == 0:
        return 0
    while not magnitude >> 38:
        magnitude <<= 1
        exponent -= 1
    kept = magnitude >> 15
    rest = magnitude & 0x7FFF
    if rest > 0x4000 or (rest == 0x4000 and kept & 1):
        kept += 1
        if kept >> 24:
            kept >>= 1
            exponent += 1
    if exponent > 254:
        return (sign << 31) | INFINITY
    if exponent < 1:
        return sign << 31
    return (sign << 31) | (exponent << 23) | (kept & 0x7FFFFF)


# microcode

class Word:
    __slots__ = (
        'bits', 'control', 'operation', 'iterations', 'last', 'offset', 'stride',
        'length', 'a', 'b', 'acc', 'write', 'write_address', 'source', 'ra', 'rb',
        'coef', 'state', 'input_word', 'shift', 'output', 'multiply', 'accumulates',
        'uses_ra', 'uses_rb', 'reads_state', 'writes_state')

    def __init__(self, bits):
        self.bits = bits
        self.control = bits >> 63
        self.operation = (bits >> 60) & 7
        self.iterations = ((bits >> 48) & 0xFFF) + 1
        self.last = (bits >> 40) & 0xFF
        self.offset = (bits >> 16) & 0xFF
        self.stride = (bits >> 8) & 0xFF
        self.length = bits & 0xFF
        self.a = (bits >> 60) & 7
        self.b = (bits >> 57) & 7
        self.acc = (bits >> 55) & 3
        self.write = (bits >> 54) & 1
        self.write_address = (bits >> 51) & 7
        self.source = (bits >> 48) & 7
        self.ra = (bits >> 45) & 7
        self.rb = (bits >> 42) & 7
        self.coef = (bits >> 40) & 3
        self.state = (bits >> 38) & 3
        self.input_word = (bits >> 37) & 1
        self.shift = (bits >> 34) & 7
        self.output = (bits >> 33) & 1
        if self.control:
            for name in ('a', 'acc', 'write', 'coef', 'state', 'shift', 'output'):
                setattr(self, name, 0)
        elif bits & ((1 << 33) - 1):
            raise ModelError('reserved bits set in %016x' % bits)
        if self.coef == 3:
            self.coef = 0
        if self.shift == 7:
            self.shift = 0
        if self.input_word and self.state == 3:
            raise ModelError('state write to the input word in %016x' % bits)
        self.multiply = self.a != 0
        self.accumulates = self.multiply and self.acc in (1, 2)
        self.uses_ra = self.a == 4 or self.shift in (4, 5, 6)
        self.uses_rb = ((self.multiply and self.b == 3) or (self.write and self.source == 7)
                        or self.state == 3 or self.output == 1)
        self.reads_state = self.state in (1, 2)
        self.writes_state = self.state == 3

    def is_loop(self):
        return self.control and self.operation in (0, 1)

    def is_end(self):
        return self.control and self.operation == 2


def sequence(microcode):
    # a loop word is decoded in the cycle after its fetch, so its registers
    # steer the next-address decision from the second fetch after it
    words = [Word(bits) if bits is not None else None for bits in microcode]
    count = [0, 0]
    last = [None, None]
    first = [None, None]
    trace = []
    waiting = []
    address = 0
    while True:
        word = words[address]
        if word is None:
            raise ModelError('fetch of uninitialised microcode word %d' % address)
        fetch = len(trace)
        trace.append(word)
        if fetch > 65536:
            raise ModelError('program does not reach END')
        while waiting and waiting[0][0] <= fetch - 2:
            _, level, loaded = waiting.pop(0)
            count[level], last[level], first[level] = loaded
        if last[1] == address and count[1]:
            following = first[1]
            count[1] -= 1
        elif last[0] == address and count[0]:
            following = first[0]
            count[0] -= 1
        else:
            following = address + 1
        if word.is_end():
            return trace
        if word.is_loop():
            waiting.append((fetch, word.operation,
                            [word.iterations - 1, word.last, address + 1]))
        address = following & 0xFF


def multiply_accumulate_slots(trace):
    return sum(1 for word in trace if not word.control and word.accumulates)


def check_trace(trace):
    # latency rules that the pipeline leaves to the program
    problems = []
    folds = []
    busy = 0
    end_cycle = len(trace) - 1
    for cycle, word in enumerate(trace):
        if word.control:
            busy = 0
            continue
        earlier = trace[cycle - 1] if cycle else None
        if earlier is not None and not earlier.control and earlier.write:
            used = set()
            if word.uses_ra:
                used.add(word.ra)
            if word.uses_rb:
                used.add(word.rb)
            if earlier.write_address in used:
                problems.append('word %d reads r%d one cycle after its write'
                                % (cycle, earlier.write_address))
        if word.write and word.source == 0:
            for fold_cycle in folds:
                if cycle - 6 < fold_cycle < cycle:
                    problems.append('word %d reads the fold of word %d too early'
                                    % (cycle, fold_cycle))
        if word.acc == 3:
            folds.append(cycle)
            if earlier is not None and not earlier.control and earlier.accumulates:
                problems.append('word %d accumulates one cycle before a fold' % (cycle - 1))
        if word.state:
            busy += 1
            if busy >= STATE_FREE_WINDOW:
                problems.append('state memory busy for %d cycles at word %d' % (busy, cycle))
        else:
            busy = 0
        # the capture at R + 1 must precede the cycle in which END is at R
        if word.output and cycle + 1 >= end_cycle:
            problems.append('output capture at word %d is too late' % cycle)
    return problems


def pass_cycles(trace):
    return len(trace) + PASS_FILL_CYCLES + END_DRAIN_CYCLES + PASS_ROUND_TRIP_CYCLES


# lane pipeline of one row

def coefficient_half(word64, high):
    if word64 is None:
        return None
    return (word64 >> 32) & 0xFFFFFFFF if high else word64 & 0xFFFFFFFF


def reset_lane_state():
    # one row's lane state as the core reset leaves it
    return {'registers': [[0] * 8 for _ in range(ROW_LANES)],
            'product': [0] * ROW_LANES,
            'east': [0] * ROW_LANES,
            'west': [0] * ROW_LANES,
            'sums': [[ZERO_SUM] * ROW_LANES, [ZERO_SUM] * ROW_LANES],
            'result': [0] * ROW_LANES}


def run_row(trace, coefficient, state, enabled, slot, parity, carried=None):
    # lanes are in row order, west end first. without carried state the
    # registers, products, shift registers, partial sums and generators start
    # undefined (None), so that a program relying on an earlier pass or a
    # disabled lane fails here. carried state is read and updated in place,
    # and a disabled lane leaves its own untouched. generators start
    # undefined in every pass, since a program must set them first.
    lanes = range(ROW_LANES)
    active = [lane for lane in lanes if enabled[lane]]
    base = slot_base(slot)
    input_address = input_word_address(slot, parity)
    total = len(trace)

    if carried is None:
        registers = [[None] * 8 for _ in lanes]
        product = [None] * ROW_LANES
        east = [None] * ROW_LANES
        west = [None] * ROW_LANES
        sums = [[None] * ROW_LANES, [None] * ROW_LANES]
        result = [None] * ROW_LANES
    else:
        registers = carried['registers']
        product = carried['product']
        east = list(carried['east'])
        west = list(carried['west'])
        sums = carried['sums']
        result = carried['result']
    output = [0] * ROW_LANES
    coefficient_generator = None
    state_generator = None

    latches = [None] * 8
    products = [None] * 8
    pending_sum = [None] * 8
    pending_result = [None] * 8
    clear_at = -1

    for cycle in range(total + END_DRAIN_CYCLES):
        # register read and memory access
        if cycle < total:
            word = trace[cycle]
            if word.control:
                if word.operation in (3, 4):
                    if not word.stride < word.length <= WORDS:
                        raise ModelError('address generator needs stride < length <= WORDS')
                    generator = [word.offset, word.stride, word.length]
                    if word.operation == 3:
                        coefficient_generator = generator
                    else:
                        state_generator = generator
                latches[cycle & 7] = None
            else:
                ra_values = rb_values = coefficient_data = state_data = None
                if word.uses_ra:
                    ra_values = [registers[lane][word.ra] for lane in lanes]
                if word.uses_rb:
                    rb_values = [registers[lane][word.rb] for lane in lanes]
                if word.coef:
                    if coefficient_generator is None:
                        raise ModelError('coefficient access before SETC at word %d' % cycle)
                    if coefficient_generator[0] >= WORDS:
                        raise ModelError('coefficient offset %d leaves the slot at word %d'
                                         % (coefficient_generator[0], cycle))
                    address = base + coefficient_generator[0]
                    coefficient_data = [None] * ROW_LANES
                    for lane in active:
                        value = coefficient[lane][address]
                        if value is None:
                            raise ModelError('read of uninitialised coefficient word %d' % address)
                        coefficient_data[lane] = value
                    if word.coef == 1:
                        step(coefficient_generator)
                if word.state:
                    if word.input_word:
                        address = input_address
                    else:
                        if state_generator is None:
                            raise ModelError('state access before SETS at word %d' % cycle)
                        # the input words are reached only through the input word access
                        if state_generator[0] >= WORDS - 2:
                            raise ModelError('state offset %d reaches the input words at word %d'
                                             % (state_generator[0], cycle))
                        address = base + state_generator[0]
                    if word.state == 3:
                        for lane in active:
                            value = rb_values[lane]
                            if value is None:
                                raise ModelError('undefined value written to state word %d '
                                                 'at word %d' % (address, cycle))
                            state[lane][address] = value
                    else:
                        state_data = [None] * ROW_LANES
                        for lane in active:
                            value = state[lane][address]
                            if value is None:
                                raise ModelError('read of uninitialised state word %d' % address)
                            state_data[lane] = value
                    if word.state in (1, 3) and not word.input_word:
                        step(state_generator)
                latches[cycle & 7] = (ra_values, rb_values, coefficient_data, state_data)

        # operand select, register write, shift and output capture
        if 1 <= cycle <= total:
            word = trace[cycle - 1]
            latch = latches[(cycle - 1) & 7]
            if latch is not None:
                ra_values, rb_values, coefficient_data, state_data = latch
                if word.multiply:
                    values = [None] * ROW_LANES
                    for lane in active:
                        first = select_a(word.a, lane, ra_values, coefficient_data,
                                         state_data, product, east, west)
                        second = select_b(word.b, lane, rb_values, coefficient_data,
                                          state_data, product, east, west)
                        if first is not None and second is not None:
                            values[lane] = fp32_multiply(first, second)
                    products[(cycle - 1) & 7] = values
                if word.write:
                    for lane in active:
                        registers[lane][word.write_address] = select_source(
                            word.source, lane, rb_values, coefficient_data, state_data,
                            product, east, west, result)
                if word.output:
                    for lane in active:
                        output[lane] = rb_values[lane]
                shift = word.shift
                if shift:
                    if shift in (1, 3):
                        east = [east[0]] + east[:-1]
                    if shift in (2, 3):
                        west = west[1:] + [west[-1]]
                    if shift in (4, 6):
                        east = [ra_values[lane] if enabled[lane] else 0 for lane in lanes]
                    if shift in (5, 6):
                        west = [ra_values[lane] if enabled[lane] else 0 for lane in lanes]

        # accumulator stage 1 and the fold's first cycle
        issue = cycle - 4
        if 0 <= issue < total:
            word = trace[issue]
            if not word.control:
                if word.acc == 3:
                    values = [None] * ROW_LANES
                    for lane in active:
                        first = sums[0][lane]
                        second = sums[1][lane]
                        if first is not None and second is not None:
                            values[lane] = fold(first, second)
                    pending_result[issue & 7] = values
                    clear_at = cycle
                elif word.accumulates:
                    phase = issue & 1
                    entries = products[issue & 7]
                    partial = sums[phase]
                    values = [None] * ROW_LANES
                    for lane in active:
                        entry = entries[lane]
                        if entry is None:
                            continue
                        if word.acc == 2:
                            values[lane] = accumulate(ZERO_SUM, product_entry(entry))
                        elif partial[lane] is not None:
                            values[lane] = accumulate(partial[lane], product_entry(entry))
                    pending_sum[issue & 7] = (phase, values)

        # end of cycle commits
        issue = cycle - 5
        if 0 <= issue < total and pending_sum[issue & 7] is not None:
            phase, values = pending_sum[issue & 7]
            pending_sum[issue & 7] = None
            for lane in active:
                sums[phase][lane] = values[lane]
        if clear_at == cycle:
            for lane in active:
                sums[0][lane] = ZERO_SUM
                sums[1][lane] = ZERO_SUM
        issue = cycle - 3
        if 0 <= issue < total and not trace[issue].control and trace[issue].multiply:
            values = products[issue & 7]
            for lane in active:
                product[lane] = values[lane]
        issue = cycle - 6
        if 0 <= issue < total and pending_result[issue & 7] is not None:
            values = pending_result[issue & 7]
            pending_result[issue & 7] = None
            for lane in active:
                result[lane] = values[lane]

    if carried is not None:
        carried['east'] = east
        carried['west'] = west

    outputs = []
    for lane in lanes:
        if enabled[lane]:
            if output[lane] is None:
                raise ModelError('undefined output in lane %d of slot %d' % (lane, slot))
            outputs.append(output[lane])
        else:
            outputs.append(None)
    return outputs


def step(generator):
    offset = generator[0] + generator[1]
    if offset >= generator[2]:
        offset -= generator[2]
    generator[0] = offset


def select_a(code, lane, ra_values, coefficient_data, state_data, product, east, west):
    if code == 1 or code == 2:
        if coefficient_data is None:
            return None
        return coefficient_half(coefficient_data[lane], code == 2)
    if code == 3:
        return state_data[lane] if state_data is not None else None
    if code == 4:
        return ra_values[lane]
    if code == 5:
        return product[lane]
    if code == 6:
        return east[lane]
    return west[lane]


def select_b(code, lane, rb_values, coefficient_data, state_data, product, east, west):
    if code <= 1:
        if coefficient_data is None:
            return None
        return coefficient_half(coefficient_data[lane], code == 1)
    if code == 2:
        return state_data[lane] if state_data is not None else None
    if code == 3:
        return rb_values[lane]
    if code == 4:
        return product[lane]
    if code == 5:
        return east[lane]
    if code == 6:
        return west[lane]
    return ONE


def select_source(code, lane, rb_values, coefficient_data, state_data, product, east,
                  west, result):
    if code == 0:
        return result[lane]
    if code == 1:
        return product[lane]
    if code == 2:
        return state_data[lane] if state_data is not None else None
    if code == 3 or code == 4:
        if coefficient_data is None:
            return None
        return coefficient_half(coefficient_data[lane], code == 4)
    if code == 5:
        return east[lane]
    if code == 6:
        return west[lane]
    return rb_values[lane]


# channel and address maps

def channel_slot(channel):
    return channel // ARRAY_LANES


def channel_position(channel):
    # tile * LANES + lane is also the row position, plus ROW_LANES in the upper row
    slot, index = divmod(channel, ARRAY_LANES)
    return slot, index // LANES, index % LANES


def channel_lane(channel):
    return channel % ARRAY_LANES


def slot_base(slot):
    return slot * WORDS


def input_word_address(slot, parity):
    return slot_base(slot) + WORDS - 2 + parity


def active_slots(enables):
    return [slot for slot in range(SLOTS)
            if enables >> (slot * ARRAY_LANES) & ((1 << ARRAY_LANES) - 1)]


def bist_bit(tile, memory, lane=0):
    if memory == MEMORY_COEFFICIENT:
        macro = lane
    elif memory == MEMORY_STATE:
        macro = LANES + lane
    else:
        macro = 2 * LANES
    return MACROS_PER_TILE * tile + macro


# array

class AudioArray:
    def __init__(self, carry=False):
        # with carry, each lane keeps its registers, product, shift registers,
        # partial sums and result from pass to pass, as the hardware does
        self.carry = carry
        self.lane_state = None
        self.core_reset()
        self.microcode = [[None] * 256 for _ in range(TILES)]
        self.coefficient = [[None] * 256 for _ in range(ARRAY_LANES)]
        self.state = [[None] * 256 for _ in range(ARRAY_LANES)]
        self.staging = [0] * TILES
        self.mem_select = 0
        self.live = 0
        self.irq_enable = 0
        self.overrun = 0
        self.dropped = 0
        self.check_results = []
        self.trace = None

    def core_reset(self):
        if self.carry:
            self.lane_state = [reset_lane_state() for _ in range(2)]

    # register file

    def apb_write(self, address, data):
        if REG_CHANNEL_ENABLE <= address < REG_CHANNEL_ENABLE + 32 and address % 4 == 0:
            index = (address - REG_CHANNEL_ENABLE) // 4
            self.live &= ~(0xFFFFFFFF << (32 * index))
            self.live |= (data & 0xFFFFFFFF) << (32 * index)
        elif address == REG_MEM_SELECT:
            self.mem_select = data & 0x3FFFF
        elif address == REG_MEM_DATA_HIGH:
            # every tile's staging register, whatever the tile fields
            self.staging = [data & 0xFFFFFFFF] * TILES
        elif address == REG_MEM_DATA:
            self.memory_write(data & 0xFFFFFFFF)
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = data & 1
        elif address == REG_STATUS:
            if data & 1:
                self.overrun = 0
        elif address == REG_DROPPED_PASSES:
            self.dropped = 0
        elif address != REG_ARRAY_INFO:
            raise ModelError('write to unmapped address %03x' % address)

    def apb_read(self, address):
        if address == REG_ARRAY_INFO:
            return LANES | (TILES << 8) | (SLOTS << 16)
        if address == REG_STATUS:
            return self.overrun
        if address == REG_IRQ_ENABLE:
            return self.irq_enable
        if address == REG_DROPPED_PASSES:
            return self.dropped
        if REG_CHANNEL_ENABLE <= address < REG_CHANNEL_ENABLE + 32:
            return (self.live >> (32 * ((address - REG_CHANNEL_ENABLE) // 4))) & 0xFFFFFFFF
        raise ModelError('read of unmodelled address %03x' % address)

    def selected_tiles(self):
        if self.mem_select >> 17 & 1:
            return range(TILES)
        return [self.mem_select >> 12 & 7]

    def selected_lanes(self):
        if self.mem_select >> 16 & 1:
            return range(LANES)
        lane = self.mem_select >> 10 & 3
        if lane >= LANES:
            raise ModelError('memory window selects lane %d of %d' % (lane, LANES))
        return [lane]

    def memory_write(self, data):
        select = self.mem_select
        address = select & 0xFF
        memory = select >> 8 & 3
        for tile in self.selected_tiles():
            word64 = (self.staging[tile] << 32) | data
            if memory == MEMORY_MICROCODE:
                self.microcode[tile][address] = word64
                self.trace = None
            else:
                for lane in self.selected_lanes():
                    index = tile * LANES + lane
                    if memory == MEMORY_COEFFICIENT:
                        self.coefficient[index][address] = word64
                    elif memory == MEMORY_STATE:
                        self.state[index][address] = data
                    else:
                        raise ModelError('memory code 3 is not mapped')
        self.mem_select = (select & ~0xFF) | ((address + 1) & 0xFF)

    # passes

    def program_trace(self):
        if self.trace is None:
            programs = {tuple(words) for words in self.microcode}
            if len(programs) != 1:
                raise ModelError('tiles hold different programs')
            self.trace = sequence(self.microcode[0])
        return self.trace

    def run_pass(self, slot, parity, enables):
        trace = self.program_trace()
        values = {}
        for row in range(2):
            lanes = range(row * ROW_LANES, (row + 1) * ROW_LANES)
            enabled = [bool(enables >> (slot * ARRAY_LANES + lane) & 1) for lane in lanes]
            carried = self.lane_state[row] if self.carry else None
            outputs = run_row(trace, [self.coefficient[lane] for lane in lanes],
                              [self.state[lane] for lane in lanes], enabled, slot, parity,
                              carried)
            for lane, value in zip(lanes, outputs):
                if value is not None:
                    values[slot * ARRAY_LANES + lane] = value
        return [(channel, values[channel]) for channel in sorted(values)]

    def accept_sample(self, acceptance, parity, channel, data):
        if acceptance >> channel & 1:
            address = input_word_address(channel_slot(channel), parity)
            self.state[channel_lane(channel)][address] = data & 0xFFFFFFFF

    def run(self, frames, period, samples=None, late=None, writes=None, checks=None,
            margin=FRAME_SLACK, resets=()):
        # pass timing is a plain count: a pass starts PASS_START_LATENCY after
        # its pulse or pass_cycles() after the previous start, whichever is
        # later, and is busy for pass_cycles() less the round trip. every
        # start and end must clear the next pulse by margin cycles, so that
        # the expected outputs do not hang on the exact cycle count.
        # a frame in resets runs its passes after a core reset. microcode
        # written during a frame must land after its last pass, and the new
        # program runs from the next frame on. period is one length for
        # every frame or a list of frame lengths.
        lengths = list(period) if isinstance(period, (list, tuple)) else [period] * frames
        if len(lengths) != frames:
            raise ModelError('%d frame lengths for %d frames' % (len(lengths), frames))
        samples = samples or {}
        late = late or {}
        writes = writes or {}
        checks = checks or {}
        self.check_results = []

        acceptance = 0
        ready = 0
        outputs = []
        dropped = 0
        overrun = False
        following = 0
        for frame in range(frames + 1):
            pulse = following
            following = pulse + lengths[frame] if frame < frames else None
            processing = acceptance
            acceptance = self.live

            # the overrun of the previous frame is counted at this pulse
            if overrun:
                self.overrun = 1
                self.dropped = min(self.dropped + dropped, 0xFFFF)
            dropped = 0
            overrun = False

            if frame in resets:
                self.core_reset()
            trace = self.program_trace()
            problems = check_trace(trace)
            if problems:
                raise ModelError('; '.join(problems))
            length = pass_cycles(trace)
            busy = length - PASS_ROUND_TRIP_CYCLES

            slots = active_slots(processing)
            start = max(pulse + PASS_START_LATENCY, ready)
            frame_end = pulse
            frame_outputs = []
            for slot in slots:
                if following is not None and start + margin > following:
                    if start < following + margin:
                        raise ModelError('pass start of slot %d in frame %d is within %d cycles '
                                         'of the next pulse' % (slot, frame, margin))
                    dropped += 1
                    overrun = True
                    frame_end = following
                    continue
                frame_outputs.append(self.run_pass(slot, (frame - 1) & 1, processing))
                if following is not None and start + busy + margin > following:
                    if start + busy < following + margin:
                        raise ModelError('pass end of slot %d in frame %d is within %d cycles '
                                         'of the next pulse' % (slot, frame, margin))
                    overrun = True
                frame_end = max(frame_end, start + busy)
                ready = start + length
                start = ready
            if frame_outputs:
                for index, pass_outputs in enumerate(frame_outputs):
                    for position, (channel, value) in enumerate(pass_outputs):
                        last = index == len(frame_outputs) - 1 and position == len(pass_outputs) - 1
                        outputs.append((frame, channel, value, int(last)))

            # register writes and reads in the order of their offsets
            accesses = [(offset, 0, address, data) for offset, address, data in writes.get(frame, [])]
            accesses += [(offset, 1, address, mask) for offset, address, mask in checks.get(frame, [])]
            for offset, read, address, value in sorted(accesses):
                if following is not None and pulse + offset + margin > following:
                    raise ModelError('register access too close to the next pulse')
                if not read:
                    if address in (REG_MEM_SELECT, REG_MEM_DATA_HIGH, REG_MEM_DATA):
                        if address == REG_MEM_DATA and self.mem_select >> 8 & 3 != MEMORY_MICROCODE:
                            raise ModelError('only microcode is written during frames')
                        if pulse + offset < frame_end + margin:
                            raise ModelError('microcode write within %d cycles of the passes of '
                                             'frame %d' % (margin, frame))
                    elif not (REG_CHANNEL_ENABLE <= address < REG_CHANNEL_ENABLE + 32
                              or address in (REG_STATUS, REG_IRQ_ENABLE, REG_DROPPED_PASSES)):
                        raise ModelError('write to %03x is not modelled during frames' % address)
                    self.apb_write(address, value)
                    continue
                data = self.apb_read(address)
                if address == REG_STATUS:
                    if abs(pulse + offset - frame_end) < margin:
                        raise ModelError('STATUS read within %d cycles of the end of frame %d'
                                         % (margin, frame))
                    if pulse + offset < frame_end:
                        data |= STATUS_FRAME_IN_PROGRESS
                self.check_results.append((frame, offset, address, value, data & value))
            for channel, data in list(samples.get(frame, [])) + list(late.get(frame, [])):
                self.accept_sample(acceptance, frame & 1, channel, data)
        return outputs
