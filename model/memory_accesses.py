import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import audio_model as model

KINDS = ('microcode', 'coefficient', 'state')


class CaseError(Exception):
    pass


def srams():
    keys = [(tile, 'microcode', None) for tile in range(model.TILES)]
    keys += [(tile, kind, lane) for tile in range(model.TILES) for kind in KINDS[1:]
             for lane in range(model.LANES)]
    return keys


class CountingArray(model.AudioArray):
    """The reference model, with each SRAM access counted."""

    def __init__(self):
        super().__init__()
        self.accesses = collections.Counter()

    def memory_write(self, data):
        memory = self.mem_select >> 8 & 3
        for tile in self.selected_tiles():
            if memory == model.MEMORY_MICROCODE:
                self.accesses[(tile, 'microcode', None)] += 1
            else:
                for lane in self.selected_lanes():
                    self.accesses[(tile, KINDS[memory], lane)] += 1
        super().memory_write(data)

    def run_pass(self, slot, parity, enables):
        trace = self.program_trace()
        datapath = [word for word in trace if not word.control]
        coefficient = sum(1 for word in datapath if word.coef)
        state = sum(1 for word in datapath if word.state)
        for tile in range(model.TILES):
            self.accesses[(tile, 'microcode', None)] += len(trace)
            for lane in range(model.LANES):
                if enables >> (slot * model.ARRAY_LANES + tile * model.LANES + lane) & 1:
                    self.accesses[(tile, 'coefficient', lane)] += coefficient
                    self.accesses[(tile, 'state', lane)] += state
        return super().run_pass(slot, parity, enables)

    def accept_sample(self, acceptance, parity, channel, data):
        if acceptance >> channel & 1:
            lane = model.channel_lane(channel)
            self.accesses[(lane // model.LANES, 'state', lane % model.LANES)] += 1
        super().accept_sample(acceptance, parity, channel, data)


def read_records(path, width, required=True):
    if not required and not os.path.exists(path):
        return []
    try:
        with open(path) as handle:
            words = [int(line, 16) for line in handle if line.strip() and not line.startswith('//')]
    except (OSError, ValueError) as error:
        raise CaseError('%s: %s' % (path, error))
    if not words or len(words) != 1 + words[0] * width:
        raise CaseError('%s: record count does not match its length' % path)
    return [tuple(words[1 + width * index:1 + width * (index + 1)]) for index in range(words[0])]


def by_frame(records):
    frames = collections.defaultdict(list)
    for record in records:
        frames[record[0]].append(record[1:])
    return frames


def case_accesses(folder):
    """Accesses of every SRAM in the case of a folder, as the bench replays it."""
    array = CountingArray()
    for address, data in read_records(os.path.join(folder, 'setup.hex'), 2):
        array.apb_write(address, data)
    (frames, period, sample_offset, _), = read_records(os.path.join(folder, 'timing.hex'), 4)
    samples = by_frame(read_records(os.path.join(folder, 'samples.hex'), 3))
    late = by_frame(read_records(os.path.join(folder, 'late.hex'), 3))
    writes = by_frame(read_records(os.path.join(folder, 'writes.hex'), 4, required=False))
    lengths = [length for length, in read_records(os.path.join(folder, 'lengths.hex'), 1, required=False)]

    # samples on given edges go before or after the frame's stream, as the bench sends them
    placed = by_frame(read_records(os.path.join(folder, 'edges.hex'), 4, required=False))
    for frame, records in placed.items():
        before = [(channel, data) for cycle, channel, data in sorted(records) if cycle < sample_offset]
        after = [(channel, data) for cycle, channel, data in sorted(records) if cycle >= sample_offset]
        samples[frame] = before + list(samples.get(frame, [])) + after

    # the margins to the pulses were held when the case was generated
    try:
        outputs = array.run(frames, lengths or period, samples, late, writes, margin=0)
    except model.ModelError as error:
        raise CaseError('reference model: %s' % error)
    return array.accesses, len(outputs), len(array.program_trace())
