#!/usr/bin/env python3
import multiprocessing
import os
import random
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import assembler
import audio_model as model
import memory_accesses

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases')
PROGRAMS = os.path.join(CASES, 'programs')
COMMAND = 'python3 model/generate_cases.py'

FRAME_PERIOD = 9375
SAMPLE_OFFSET = 16
ALL_CHANNELS = (1 << model.CHANNELS) - 1

# coefficient words and initialised state words of each program's slot region
LAYOUT = {
    'workload': (8, {'gain': range(0, 8), 'history': range(8, 12)}),
    'overrun': (8, {'gain': range(0, 8), 'history': range(8, 12)}),
    'backpressure': (8, {'gain': range(0, 8), 'history': range(8, 12)}),
    'statefree': (18, {}),
    'shift': (8, {}),
    'config': (4, {'history': range(0, 4)}),
    'copy': (0, {}),
}

# exponent ranges (powers of two) of the data in each program
SCALES = {
    'workload': {'coefficient': (-9, -6), 'gain': (-10, -7), 'history': (-4, -1)},
    'overrun': {'coefficient': (-10, -7), 'gain': (-11, -8), 'history': (-4, -1)},
    'backpressure': {'coefficient': (-7, -4), 'gain': (-8, -5), 'history': (-4, -1)},
    'statefree': {'coefficient': (-6, -2)},
    'shift': {'coefficient': (-3, 0)},
    'config': {'coefficient': (-3, 1), 'history': (-3, 0)},
    'copy': {},
}


def float_bits(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


def scaled(rng, low, high):
    exponent = 127 + rng.randrange(low, high)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def audio_sample(rng):
    roll = rng.random()
    if roll < 0.01:
        return rng.choice((0x00000000, 0x80000000))
    if roll < 0.02:
        return (rng.getrandbits(1) << 31) | rng.randrange(1, 1 << 23)
    return float_bits(rng.uniform(-1.0, 1.0))


def enable_mask(channels):
    mask = 0
    for channel in channels:
        mask |= 1 << channel
    return mask


# register writes

class Setup:
    def __init__(self):
        self.writes = []

    def write(self, address, data):
        self.writes.append((address, data & 0xFFFFFFFF))

    def select(self, memory, address, tile=None, lane=None):
        value = address | (memory << 8)
        value |= (lane if lane is not None else 0) << 10
        value |= (tile if tile is not None else 0) << 12
        if lane is None and memory != model.MEMORY_MICROCODE:
            value |= 1 << 16
        if tile is None:
            value |= 1 << 17
        self.write(model.REG_MEM_SELECT, value)

    def memory(self, memory, words, tile=None, lane=None):
        # one select for every run of consecutive addresses
        expected = None
        for address in sorted(words):
            if address != expected:
                self.select(memory, address, tile, lane)
            data = words[address]
            if memory == model.MEMORY_STATE:
                self.write(model.REG_MEM_DATA, data)
            else:
                self.write(model.REG_MEM_DATA_HIGH, data >> 32)
                self.write(model.REG_MEM_DATA, data)
            expected = address + 1

    def enables(self, mask):
        for index in range(8):
            self.write(model.REG_CHANNEL_ENABLE + 4 * index, mask >> (32 * index))


def cancelling_words(rng, address):
    # {t, c} and {any, -c}, with t some 20 binary places below c
    value = scaled(rng, -1, 0)
    tiny = scaled(rng, -21, -20)
    return {address: (tiny << 32) | value,
            address + 1: (scaled(rng, -1, 0) << 32) | (value ^ 0x80000000)}


def program_words(name):
    return assembler.assemble_file(os.path.join(PROGRAMS, name + '.s'))


def standard_setup(rng, program, mask, irq_enable=False):
    setup = Setup()
    setup.memory(model.MEMORY_MICROCODE, dict(enumerate(program_words(program))))

    coefficient_words, state_groups = LAYOUT[program]
    scales = SCALES[program]
    coefficients = {}
    for slot in range(model.SLOTS):
        for offset in range(coefficient_words):
            high = scaled(rng, *scales['coefficient'])
            low = scaled(rng, *scales['coefficient'])
            coefficients[slot * model.WORDS + offset] = (high << 32) | low
        if program == 'statefree':
            coefficients.update(cancelling_words(rng, slot * model.WORDS + 16))
    setup.memory(model.MEMORY_COEFFICIENT, coefficients)

    state = {}
    for slot in range(model.SLOTS):
        base = slot * model.WORDS
        for group, offsets in state_groups.items():
            for offset in offsets:
                state[base + offset] = scaled(rng, *scales[group])
        state[base + model.WORDS - 2] = 0
        state[base + model.WORDS - 1] = 0
    setup.memory(model.MEMORY_STATE, state)

    setup.enables(mask)
    if irq_enable:
        setup.write(model.REG_IRQ_ENABLE, 1)
    return setup


def frame_samples(rng, frames, duplicates=4):
    # every channel once per frame in a shuffled order, a few twice
    samples = {}
    for frame in range(frames):
        order = list(range(model.CHANNELS))
        rng.shuffle(order)
        records = [(channel, audio_sample(rng)) for channel in order]
        for channel in rng.sample(range(model.CHANNELS), duplicates):
            records.insert(rng.randrange(len(records) + 1), (channel, audio_sample(rng)))
        samples[frame] = records
    return samples


def status_reads(array):
    return [(model.REG_STATUS, model.STATUS_OVERRUN, array.overrun),
            (model.REG_DROPPED_PASSES, 0xFFFF, array.dropped)]


def run_case(setup, frames, period, samples, late=None, writes=None, keep=None, checks=None,
             carry=False, resets=(), lengths=None, placed=None, margin=model.FRAME_SLACK):
    array = model.AudioArray(carry)
    for address, data in setup.writes:
        array.apb_write(address, data)
    cycles = model.pass_cycles(array.program_trace())

    # placed samples go on given edges, before or after the frame's stream
    inputs = dict(samples)
    if placed:
        for frame in {record[0] for record in placed}:
            before = [(channel, data) for placed_frame, edge, channel, data in placed
                      if placed_frame == frame and edge < SAMPLE_OFFSET]
            after = [(channel, data) for placed_frame, edge, channel, data in placed
                     if placed_frame == frame and edge >= SAMPLE_OFFSET]
            inputs[frame] = before + list(samples.get(frame, [])) + after
    outputs = array.run(frames, lengths or period, inputs, late, writes, checks, margin=margin,
                        resets=resets)
    if keep is not None:
        outputs = [record for record in outputs if record[0] in keep]
    files = {
        'setup': setup.writes,
        'timing': [(frames, period, SAMPLE_OFFSET, cycles)],
        'samples': [(frame, channel, data)
                    for frame in sorted(samples) for channel, data in samples[frame]],
        'expected': outputs,
        'status': status_reads(array),
    }
    if late:
        files['late'] = [(frame, channel, data)
                         for frame in sorted(late) for channel, data in late[frame]]
    if writes:
        files['writes'] = [(frame, offset, address, data)
                           for frame in sorted(writes) for offset, address, data in writes[frame]]
    if checks:
        files['checks'] = array.check_results
    if lengths:
        files['lengths'] = [(length,) for length in lengths]
    if placed:
        files['edges'] = sorted(placed)
    return files, array


# runs

def workload_run(rng, mask, program='workload', frames=2, period=FRAME_PERIOD,
                 late=None, writes=None, keep=None, irq_enable=False, checks=None):
    setup = standard_setup(rng, program, mask, irq_enable)
    samples = frame_samples(rng, frames)
    files, array = run_case(setup, frames, period, samples, late, writes, keep, checks)
    return files, array


def build_workload(rng):
    # late samples go to lanes of tile 7 in slot 0
    late = {0: [(model.ARRAY_LANES - 3, audio_sample(rng))],
            1: [(model.ARRAY_LANES - 1, audio_sample(rng))]}
    checks = {1: [(4000, model.REG_STATUS, 0x1F), (4000, model.REG_DROPPED_PASSES, 0xFFFF)]}
    files, array = workload_run(rng, ALL_CHANNELS, late=late, checks=checks)
    trace = array.program_trace()
    slots = model.multiply_accumulate_slots(trace)
    frame = model.SLOTS * model.pass_cycles(trace)
    if slots < model.SLOT_FLOOR or frame + model.FRAME_SLACK > model.FRAME_CYCLES:
        raise model.ModelError('workload has %d issue slots and %d cycles of passes per frame'
                               % (slots, frame))
    files['figures'] = [(slots,)]
    return files


def build_half(rng):
    return workload_run(rng, enable_mask(range(128)))[0]


def build_idle(rng):
    return workload_run(rng, 0)[0]


def build_apb_reset(rng):
    return workload_run(rng, ALL_CHANNELS)[0]


# operand classes, one for each slot: NaN, infinities, zeros, a subnormal, squares
# that overflow and underflow, the largest and smallest normal numbers
SPECIALS = (0x7FA00000, 0x7F800000, 0xFF800000, 0x00000000, 0x80000000, 0x00000123,
            0x62800000, 0x1C800000, 0x7F7FFFFF, 0x00800000, 0xFFC00001)


def special_samples(rng):
    records = [(channel, SPECIALS[model.channel_slot(channel) % len(SPECIALS)])
               for channel in range(model.CHANNELS)]
    rng.shuffle(records)
    return records


def build_core_reset(rng):
    # the samples of frame 5 are special operands in every lane position,
    # after frames 3 and 4 with ordinary ones. the core reset in frame 1
    # leaves frame 2 without passes, so frame 3 starts from the reset state.
    frames = 6
    setup = standard_setup(rng, 'statefree', ALL_CHANNELS)
    samples = frame_samples(rng, frames)
    samples[5] = special_samples(rng)
    return run_case(setup, frames, FRAME_PERIOD, samples, keep={3, 4, 5, 6}, carry=True,
                    resets={3})[0]


def build_overrun(rng):
    # the counter and the flag after each overrun, with the flag cleared in between
    writes = {2: [(3500, model.REG_STATUS, model.STATUS_OVERRUN)]}
    checks = {2: [(3000, model.REG_DROPPED_PASSES, 0xFFFF), (3000, model.REG_STATUS, 0x1F),
                  (4000, model.REG_STATUS, 0x1F)],
              3: [(3000, model.REG_DROPPED_PASSES, 0xFFFF), (3000, model.REG_STATUS, 0x1F)]}
    files, array = workload_run(rng, ALL_CHANNELS, program='overrun', frames=3,
                                period=6000, irq_enable=True, writes=writes, checks=checks)
    if array.dropped != 2 * (model.SLOTS - 3) or not array.overrun:
        raise model.ModelError('overrun case drops %d passes' % array.dropped)
    return files


def build_backpressure(rng):
    return workload_run(rng, ALL_CHANNELS, program='backpressure',
                        frames=3)[0]


def program_change(old, new, offset, spacing=200):
    # broadcast writes of the words that differ, one every spacing cycles
    change = Setup()
    change.memory(model.MEMORY_MICROCODE,
                  {address: word for address, word in enumerate(new) if word != old[address]})
    return [(offset + spacing * index, address, data)
            for index, (address, data) in enumerate(change.writes)]


def build_shift(rng):
    # tile 0 lane 1 disabled, tile 2 without a channel. shift_second.s is
    # loaded after the passes of frame 1 and runs in frame 2.
    channels = []
    for channel in range(model.CHANNELS):
        _, tile, lane = model.channel_position(channel)
        if (tile, lane) != (0, 1) and tile != 2:
            channels.append(channel)
    first = program_words('shift')
    second = program_words('shift_second')
    if model.pass_cycles(model.sequence(first)) != model.pass_cycles(model.sequence(second)):
        raise model.ModelError('the two shift programs differ in pass length')
    writes = {1: program_change(first, second, 1500)}
    return workload_run(rng, enable_mask(channels), program='shift', writes=writes)[0]


# Frame boundaries, one channel after another. Relative to a channel's first
# enabled frame, the channel is enabled in EDGE_ENABLED and has one sample on
# each edge in EDGE_SAMPLES, where 'start' is the edge that registers the
# frame's pulse and 'end' the edge before the next pulse. That puts a sample
# on both edges of a change from disabled to enabled (frames -1 and 0), from
# enabled to disabled (6 and 1) and of a kept enable (4 and 5). Each accepted
# sample is the channel's last in its frame and shows in the next frame's
# output. Each discarded one would show in frame 3's input word, of the same
# parity, which no sample writes. Frame 2 holds two samples of the channel,
# the second sent as the router counts the first one written.
EDGE_ENABLED = (0, 2, 3, 4, 5, 6)
EDGE_SAMPLES = ((-1, 'end'), (0, 'start'), (1, 'start'), (4, 'end'), (5, 'start'), (6, 'end'))
EDGE_OVERWRITE = 2
EDGE_STRIDE = 3
EDGE_FRAME = 90
EDGE_WRITE_FRAME = 150
EDGE_WRITE_OFFSET = 2
OVERWRITE_OFFSET = 50
WRITE_BACK_CYCLES = 7
EDGE_MARGIN = 40


def edge_frames(rng, first):
    # one stride more at each slot change, so that frame 2 of the channels of
    # alternate slots has alternate parities
    start = {channel: first + 1 + EDGE_STRIDE * (channel + model.channel_slot(channel))
             for channel in range(model.CHANNELS)}
    frames = max(start.values()) + max(EDGE_ENABLED) + 1
    sets = [0] * (frames + 1)
    for channel, base in start.items():
        for offset in EDGE_ENABLED:
            sets[base + offset] |= 1 << channel

    # enable writes in the frame before each change
    writes = {}
    for frame in range(first, frames):
        for register in range(8):
            old = sets[frame] >> (32 * register) & 0xFFFFFFFF
            new = sets[frame + 1] >> (32 * register) & 0xFFFFFFFF
            if new != old:
                writes.setdefault(frame, []).append(
                    (EDGE_WRITE_OFFSET + len(writes.get(frame, [])),
                     model.REG_CHANNEL_ENABLE + 4 * register, new))
    lengths = [EDGE_WRITE_FRAME if len(writes.get(frame, [])) > 1 else EDGE_FRAME
               for frame in range(first, frames)]

    placed = []
    for channel, base in start.items():
        for offset, edge in EDGE_SAMPLES:
            frame = base + offset
            cycle = 0 if edge == 'start' else lengths[frame - first] - 1
            placed.append((frame, cycle, channel, audio_sample(rng)))
        for cycle in (OVERWRITE_OFFSET, OVERWRITE_OFFSET + WRITE_BACK_CYCLES):
            placed.append((base + EDGE_OVERWRITE, cycle, channel, audio_sample(rng)))
    edges = set()
    for frame, cycle, _, _ in placed:
        if (frame, cycle) in edges:
            raise model.ModelError('two samples on cycle %d of frame %d' % (cycle, frame))
        edges.add((frame, cycle))
    return frames, lengths, writes, placed


def build_enables(rng):
    # the last pass holds only the last channel, and channel 40 starts
    # disabled so that enabling it changes the sets
    last = (model.SLOTS - 1) * model.ARRAY_LANES
    channels = [channel for channel in range(last + 1) if channel != 40]
    length = model.pass_cycles(model.sequence(program_words('workload')))
    last_pass = model.PASS_START_LATENCY + (model.SLOTS - 1) * length + 200
    register = last // 32
    remaining = enable_mask(channel for channel in channels
                            if channel // 32 == register and channel != last) >> (32 * register)
    writes = {1: [(100, model.REG_CHANNEL_ENABLE + 4, 0xFFFFFFFF),
                  (last_pass, model.REG_CHANNEL_ENABLE + 4 * register, remaining)]}
    setup = standard_setup(rng, 'workload', enable_mask(channels))
    samples = frame_samples(rng, 3)

    # frame boundaries from frame 4 on, after all channels are disabled in
    # frame 2 and copy.s replaces the program after the passes of frame 3,
    # which is made longer for it
    live = (enable_mask(channels) | 0xFFFFFFFF << 32) & ~(1 << last)
    writes[2] = [(2000 + 100 * index, model.REG_CHANNEL_ENABLE + 4 * index, 0)
                 for index in range(8) if live >> (32 * index) & 0xFFFFFFFF]
    writes[3] = program_change(program_words('workload'), program_words('copy'), 8450, 100)
    frames, lengths, edge_writes, placed = edge_frames(rng, 4)
    writes.update(edge_writes)
    lengths = [FRAME_PERIOD] * 3 + [9600] + lengths
    return run_case(setup, frames, FRAME_PERIOD, samples, writes=writes, lengths=lengths,
                    placed=placed, margin=EDGE_MARGIN)[0]


def build_config(rng):
    program = 'config'
    channels = [0, 5, 25, 42, 60, 85, 127, 130, 173, 203, 255]
    setup = standard_setup(rng, program, enable_mask(channels))
    enables = setup.writes[-8:]
    del setup.writes[-8:]

    # single tile and single lane selections on top of the broadcast loads,
    # over the words of channels 42, 127 and 85
    words = program_words(program)
    setup.memory(model.MEMORY_MICROCODE, {3: words[3], 4: words[4]}, tile=3, lane=0)
    slot, tile, lane = model.channel_position(42)
    base = model.slot_base(slot)
    coefficient = {base + offset: (scaled(rng, -3, 1) << 32) | scaled(rng, -3, 1)
                   for offset in range(4)}
    setup.memory(model.MEMORY_COEFFICIENT, coefficient, tile=tile, lane=lane)
    slot, _, lane = model.channel_position(127)
    base = model.slot_base(slot)
    coefficient = {base + offset: (scaled(rng, -3, 1) << 32) | scaled(rng, -3, 1)
                   for offset in range(4)}
    setup.memory(model.MEMORY_COEFFICIENT, coefficient, tile=None, lane=lane)
    slot, tile, _ = model.channel_position(85)
    base = model.slot_base(slot)
    state = {base + offset: scaled(rng, -3, 0) for offset in range(3)}
    setup.memory(model.MEMORY_STATE, state, tile=tile, lane=None)

    # channel 25 (tile 0, lane 1) multiplies a sample below 1 by an infinite coefficient
    # word, which reaches the multiplier only as operand B. Without the infinity flag of B
    # the product would be finite.
    slot, tile, lane = model.channel_position(25)
    base = model.slot_base(slot)
    coefficient = {base + offset: (scaled(rng, -3, 0) << 32) | scaled(rng, -3, 0)
                   for offset in range(4)}
    coefficient[base + 2] = (coefficient[base + 2] & 0xFFFFFFFF00000000) | 0x7F800000
    setup.memory(model.MEMORY_COEFFICIENT, coefficient, tile=tile, lane=lane)
    setup.writes.extend(enables)

    special = {5: 0x80000000, 25: 0x3F400000, 60: 0x7FA00000, 130: 0x7F800000, 173: 0x71800000,
               203: 0x00000123, 255: 0x1C800000}
    records = []
    for channel in range(0, model.CHANNELS, 3):
        records.append((channel, audio_sample(rng)))
    for channel in channels:
        records.append((channel, special.get(channel, audio_sample(rng))))
    files, array = run_case(setup, 1, FRAME_PERIOD, {0: records})
    files['status'].append((model.REG_ARRAY_INFO, 0xFFFFFF, array.apb_read(model.REG_ARRAY_INFO)))
    return files


def bist_status(failing=None):
    mask = model.STATUS_BIST_DONE | model.STATUS_BIST_FAIL | model.STATUS_BIST_RUNNING
    value = model.STATUS_BIST_DONE
    fail_map = 0
    if failing is not None:
        value |= model.STATUS_BIST_FAIL
        fail_map = 1 << failing
    status = [(model.REG_STATUS, mask, value)]
    for index in range(model.BIST_FAIL_REGISTERS):
        width = min(32, model.BIST_MAP_BITS - 32 * index)
        status.append((model.REG_BIST_FAIL + 4 * index, (1 << width) - 1,
                       (fail_map >> (32 * index)) & 0xFFFFFFFF))
    return status


# The bist run ends with frames around a BIST run. Frames 1 and 2 run
# config.s, the BIST run falls between frame 2's last output and frame 4,
# and the bench loads the same setup again from frame 4 on, with the
# channel enables written after frame_sync 6. Frames 8 and 9 run the
# reloaded program on the samples of frames 7 and 8.
BIST_RELOAD_FRAME = 7


def build_bist(rng):
    setup = standard_setup(rng, 'config', ALL_CHANNELS)
    before, _ = run_case(setup, 2, FRAME_PERIOD, frame_samples(rng, 2))
    after, _ = run_case(setup, 2, FRAME_PERIOD, frame_samples(rng, 2))
    files = dict(before)
    files['timing'] = [(BIST_RELOAD_FRAME + 2, FRAME_PERIOD, SAMPLE_OFFSET, before['timing'][0][3])]
    files['samples'] = before['samples'] + [(BIST_RELOAD_FRAME + frame, channel, data)
                                            for frame, channel, data in after['samples']]
    files['expected'] = before['expected'] + [(BIST_RELOAD_FRAME + frame, channel, data, last)
                                              for frame, channel, data, last in after['expected']]
    files['status'] = bist_status()
    return files


def build_bist_fault(rng):
    return {'expected': [], 'status': bist_status(model.bist_bit(5, model.MEMORY_STATE, 2))}


# bist_mode raised at every offset from 0 to 63 cycles after the frame_sync
# of an even frame and held 200 to 389 cycles, with copy.s on every channel.
# Each such frame is followed by a frame long enough for eleven passes that
# the router drains at its output rate, whose outputs are checked. The
# outputs of an even frame are free, and only its first three passes can
# start before bist_mode rises, so the odd frames send samples for those
# passes alone and the expected outputs of even frames stop there too.
OFFSET_COUNT = 64
OFFSET_FRAME = 1200
DRAIN_FRAME = 3450
FREE_CHANNELS = 3 * model.ARRAY_LANES


def nonzero_samples(rng, frames):
    # a pass cut short sends outputs that differ from its samples
    samples = frame_samples(rng, frames)
    for records in samples.values():
        for index, (channel, data) in enumerate(records):
            while data & 0x7FFFFFFF == 0:
                data = audio_sample(rng)
            records[index] = (channel, data)
    return samples


def build_bist_offsets(rng):
    frames = 2 * OFFSET_COUNT + 1
    lengths = [OFFSET_FRAME, DRAIN_FRAME] * OFFSET_COUNT + [OFFSET_FRAME]
    events = [(2 + 2 * offset, offset, 200 + 3 * offset) for offset in range(OFFSET_COUNT)]
    samples = nonzero_samples(rng, frames)
    for frame in range(1, frames, 2):
        samples[frame] = [record for record in samples[frame] if record[0] < FREE_CHANNELS]
    setup = standard_setup(rng, 'copy', ALL_CHANNELS)
    files, array = run_case(setup, frames, FRAME_PERIOD, samples, lengths=lengths)
    if array.overrun or array.dropped:
        raise model.ModelError('bist_offsets case overruns')
    files['expected'] = [record for record in files['expected']
                         if record[0] % 2 == 1 or record[0] < 2 or record[1] < FREE_CHANNELS]
    files['events'] = events
    return files


RUNS = {
    'workload': build_workload,
    'half': build_half,
    'idle': build_idle,
    'config': build_config,
    'core_reset': build_core_reset,
    'apb_reset': build_apb_reset,
    'overrun': build_overrun,
    'backpressure': build_backpressure,
    'shift': build_shift,
    'bist': build_bist,
    'bist_fault': build_bist_fault,
    'enables': build_enables,
    # a second case of the core_reset run, in a folder of its own
    'bist_offsets': build_bist_offsets,
}


def build(name):
    rng = random.Random(zlib.crc32(name.encode()))
    return name, RUNS[name](rng)


FILE_KINDS = ('setup', 'timing', 'samples', 'writes', 'checks', 'expected', 'status', 'figures',
              'late')
FILE_KINDS += ('lengths', 'edges', 'events')


def write_file(path, records):
    with open(path, 'w') as output:
        output.write('// generated by %s\n' % COMMAND)
        output.write('%08x\n' % len(records))
        for record in records:
            for value in record:
                output.write('%08x\n' % (value & 0xFFFFFFFF))


# access counts of every SRAM, which the bench holds the enables to. Enables before
# from_ns are not judged: rst_n is low from time 0 until after the first APB
# access (past 80 ns), and 50 ns leaves the core reset over 40 core edges to act
# on a netlist that starts from an unknown state.
ENABLE_COUNT_RUNS = ('workload', 'half', 'idle', 'overrun', 'backpressure', 'enables')
ENABLES_FROM_NS = 50


def write_enable_counts(name, folder):
    path = os.path.join(folder, 'sram_enables.txt')
    if name not in ENABLE_COUNT_RUNS:
        if os.path.exists(path):
            os.remove(path)
        return
    accesses = memory_accesses.case_accesses(folder)[0]
    with open(path, 'w') as output:
        output.write('// generated by %s\n' % COMMAND)
        output.write('from_ns %d\n' % ENABLES_FROM_NS)
        for tile, kind, lane in memory_accesses.srams():
            output.write('%d %s %s %d\n' % (tile, kind, '-' if lane is None else lane,
                                            accesses[(tile, kind, lane)]))


def main():
    names = sys.argv[1:] or list(RUNS)
    with multiprocessing.Pool(min(4, len(names))) as pool:
        results = pool.map(build, names)
    for name, files in results:
        folder = os.path.join(CASES, name)
        os.makedirs(folder, exist_ok=True)
        for entry in os.listdir(folder):
            if entry.endswith('.hex'):
                os.remove(os.path.join(folder, entry))
        # every kind is written, empty ones too, because the bench reads them all
        for kind in FILE_KINDS:
            write_file(os.path.join(folder, kind + '.hex'), files.get(kind, []))
        write_enable_counts(name, folder)
        summary = ', '.join('%s %d' % (kind, len(records))
                            for kind, records in sorted(files.items()))
        print('%-12s %s' % (name, summary))


if __name__ == '__main__':
    main()
