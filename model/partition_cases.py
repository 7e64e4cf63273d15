#!/usr/bin/env python3
# ----------------------------------------------------------------------
# partition_cases.py
# Pin-level cases of the partition testbench
# ----------------------------------------------------------------------

import argparse
import collections
import filecmp
import os
import random
import sys
import tempfile

import rxbf_model as model
import cases

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
PREFIX = "partition_"

# ----------------------------------------------------------------------
# Case file layout
# ----------------------------------------------------------------------

# A case is a list of entries of two words, {tag, cycle} with the tag in
# bits 31:24, then the value. An entry sets its field from that cycle on.
# Word 0 is CASE_MAGIC and word 1 the number of entries.

CASE_MAGIC = 0x52585043

T_SAMPLES = 1
T_CONTROL = 4
T_LOAD_DATA = 5
T_EXPECT = 6
T_EXPECT_SCAN = 7
T_POWER_FROM = 8
T_POWER_TO = 9
T_END = 15

SAMPLE_WORDS = 3

# Control word
C_RST_N = 0
C_SMP_VALID = 1
C_LD_VALID = 2
C_LD_KIND = 3
C_LD_CHANNEL = 5
C_LD_BEAM = 8
C_LINE_START = 10
C_LINE_ACTIVE = 11
C_ADVANCE = 12
C_ZONE_PARITY = 13
C_ZONE_BEAMS = 14
C_LINE_BEAMS = 18
C_LINE_CHANNELS = 22
C_MBIST_START = 27
C_SCAN_IN = 28

# Expected word
E_SUM = 0
E_BEAM = 20
E_VALID = 22
E_SLOT_ERROR = 23
E_DONE = 24
E_FAIL = 25

CONTROL_FIELDS = {
    "rst_n": (C_RST_N, 1),
    "smp_valid": (C_SMP_VALID, 1),
    "ld_valid": (C_LD_VALID, 1),
    "ld_kind": (C_LD_KIND, 2),
    "ld_channel": (C_LD_CHANNEL, 3),
    "ld_beam": (C_LD_BEAM, 2),
    "ctl_line_start": (C_LINE_START, 1),
    "ctl_line_active": (C_LINE_ACTIVE, 1),
    "ctl_advance": (C_ADVANCE, 1),
    "ctl_zone_parity": (C_ZONE_PARITY, 1),
    "ctl_zone_beams": (C_ZONE_BEAMS, 4),
    "ctl_line_beams": (C_LINE_BEAMS, 4),
    "ctl_line_channels": (C_LINE_CHANNELS, 5),
    "mbist_start": (C_MBIST_START, 1),
    "scan_in": (C_SCAN_IN, 4),
}

CH = model.CHANNELS
ALL_LOCAL = (1 << CH) - 1
ALL_BEAMS = (1 << model.BEAMS) - 1
BUS_GLOBAL = [(c // CH, c % CH) for c in range(model.NCH)]


def bus_order(partition):
    """(partition, channel) of each load slot: the whole chip's bus when
    partition is given, else this partition's channels alone."""
    if partition is None:
        return [(None, c) for c in range(CH)]
    return BUS_GLOBAL

# Sequencer timing at the pins, counted from t0
LINE_START_OFFSET = 2
CONTROL_OFFSET = 2
LINE_END_OFFSET = 25
RESET_CYCLES = 4

if CH > 5 or 14 * CH > 32 * SAMPLE_WORDS:
    raise SystemExit(f"FAIL {CH} channels do not fit the case layout")


# ----------------------------------------------------------------------
# Pin stream
# ----------------------------------------------------------------------

class Stream:
    """Pin values cycle by cycle, with the model's expected outputs."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.partition = model.Partition()
        self.pins = {field: 0 for field in CONTROL_FIELDS}
        self.pins["ld_data"] = 0
        self.pins["smp_data"] = 0
        self.trace = []
        self.control = [(0, 0, 0)]
        self.psum = {}
        self.figures = []
        self.bus = {}

    @property
    def cycle(self):
        return len(self.trace)

    def tick(self, count=1):
        for _ in range(count):
            cycle = self.cycle
            if cycle in self.bus:
                self.pins["smp_data"] = self.bus.pop(cycle)
            elif cycle % 6 == 0:
                # The converters run between lines too
                self.pins["smp_data"] = self.rng.getrandbits(14 * CH)
            if cycle % 47 == 0:
                self.pins["scan_in"] = self.rng.getrandbits(4)
            self.trace.append(dict(self.pins))
            model = self.partition
            model.clock(self.pins)
            self.control.append((model.ctl_slot_error, model.mbist_done, model.mbist_fail))

    def drive(self, **fields):
        self.pins.update(fields)

    def align(self, quiet=12):
        """Wait for a cycle of the sample phase after quiet cycles."""
        self.tick(quiet)
        while self.cycle % 6:
            self.tick()

    # Reset and BIST

    def reset(self, cycles=RESET_CYCLES):
        assert_cycle = self.cycle
        self.drive(rst_n=0, ld_valid=0, ctl_line_start=0, ctl_line_active=0, ctl_advance=0,
                   ctl_zone_parity=0, ctl_zone_beams=0, ctl_line_beams=0, ctl_line_channels=0,
                   mbist_start=0, smp_valid=0)
        self.tick(cycles)
        self.drive(rst_n=1)
        # Outputs clear in the cycle after the assertion at the pin
        for cycle in [c for c in self.psum if c > assert_cycle]:
            del self.psum[cycle]
        for cycle in [c for c in self.bus if c > assert_cycle]:
            del self.bus[cycle]

    def bist(self, cycles=1):
        self.drive(mbist_start=1)
        self.tick(cycles)
        self.drive(mbist_start=0)

    def bist_wait(self):
        self.tick(self.partition.bist_end + 4 - self.cycle)

    # Load bus

    def load(self, kind, channel, beam, data, valid=1):
        self.drive(ld_valid=valid, ld_kind=kind, ld_channel=channel, ld_beam=beam,
                   ld_data=data & 0xFFFFFFFF)
        self.tick()
        self.drive(ld_valid=0)
        if valid:
            self.partition.load(kind, channel, beam, data)

    def load_terms(self, terms, keys=None, partition=None):
        """Terms over the bus in bank order, the other partitions' words with
        ld_valid 0 when partition is given."""
        for target, c in bus_order(partition):
            for b in range(model.BEAMS):
                mine = target is None or target == partition
                for kind in range(3):
                    if mine and (keys is None or (c, b) in keys):
                        self.load(kind, c, b, terms[c][b][kind])
                    elif not mine:
                        self.load(kind, c, b, self.rng.getrandbits(32), valid=0)

    def load_weights(self, half, words, partition=None):
        for target, c in bus_order(partition):
            if target is None or target == partition:
                self.load(3, c, half, words[c])
            else:
                self.load(3, c, half, self.rng.getrandbits(32), valid=0)

    # Line

    def line(self, delay, zones, channels, weights, samples, beams=None, partition=None,
             extra_sample=None, missing_sample=None, abort_slot=None, zone_loads=True, feed=None,
             power=False):
        """A line as the sequencer runs it.

        zones are (length, beam mask) pairs, weights[z][c] the weight word
        of zone z and channel c (zone 0 already loaded), samples[s][c] the
        converter data. feed names a channel outside the line that takes a
        weight word in every bus cycle of the line that no zone load uses.
        """
        outputs = []
        first = []
        for z, (length, beam_mask) in enumerate(zones):
            first.append(len(outputs))
            outputs += [(beam_mask, z % 2)] * length
        if beams is None:
            beams = 0
            for _, beam_mask in zones:
                beams |= beam_mask
        length = len(outputs)
        slots = delay + length
        pulses = slots + 2

        self.drive(ctl_line_channels=channels, ctl_line_beams=beams)
        self.align()
        t0 = self.cycle

        schedule = collections.defaultdict(dict)
        for s in range(pulses):
            word = 0
            for c in range(CH):
                word |= (samples[s][c] & 0x3FFF) << (14 * c)
            self.bus[t0 + 6 * s] = word
            if s != missing_sample:
                schedule[6 * s]["smp_valid"] = 1
                schedule[6 * s + 1]["smp_valid"] = 0
        if extra_sample is not None:
            schedule[6 * extra_sample + 4]["smp_valid"] = 1
            schedule[6 * extra_sample + 5]["smp_valid"] = 0
        schedule[LINE_START_OFFSET]["ctl_line_start"] = 1
        schedule[LINE_START_OFFSET + 1]["ctl_line_start"] = 0
        for s in range(slots + 1):
            n = s - delay
            fields = {"ctl_line_active": int(s < slots), "ctl_advance": int(0 <= n < length),
                      "ctl_zone_parity": 0, "ctl_zone_beams": 0}
            if 0 <= n < length:
                fields["ctl_zone_beams"], fields["ctl_zone_parity"] = outputs[n]
            schedule[6 * s + CONTROL_OFFSET].update(fields)

        # Weights of zone z + 1 follow the third output of zone z
        loads = {}
        for z in range(len(zones) - 1 if zone_loads else 0):
            start = 6 * (delay + first[z] + 2) + 3
            for k, (target, c) in enumerate(bus_order(partition)):
                mine = target is None or target == partition
                data = weights[z + 1][c] if mine else self.rng.getrandbits(32)
                schedule[start + 2 * k].update(ld_valid=int(mine), ld_kind=3, ld_channel=c,
                                               ld_beam=(z + 1) % 2, ld_data=data)
                schedule[start + 2 * k + 1]["ld_valid"] = 0
            loads[delay + first[z + 1]] = [(3, c, (z + 1) % 2, weights[z + 1][c]) for c in range(CH)]

        # The feed channel adds nothing to this line, so only the order of
        # its words matters, and the model takes them after the line
        fed = []
        if feed is not None:
            for t in range(6 * slots):
                fields = schedule[t]
                if "ld_kind" in fields:
                    if fields["ld_valid"] and fields["ld_channel"] == feed:
                        fed.append((fields["ld_beam"], fields["ld_data"]))
                    continue
                half = self.rng.getrandbits(1)
                data = self.rng.getrandbits(32)
                fields.update(ld_valid=1, ld_kind=3, ld_channel=feed, ld_beam=half, ld_data=data)
                fed.append((half, data))
            schedule[6 * slots]["ld_valid"] = 0

        missing = () if missing_sample is None else (missing_sample,)
        words = self.partition.run_line(delay, outputs, channels, beams, samples[:pulses], loads, missing)
        for half, data in fed:
            self.partition.load(3, feed, half, data)

        end = 6 * slots + LINE_END_OFFSET
        span = end if abort_slot is None else 6 * abort_slot + 3
        for n, b, value in words:
            cycle = t0 + 6 * (delay + n) + 3 + b + model.PSUM_LATENCY
            self.psum[cycle] = (b, value)
        if power:
            self.figures.append((T_POWER_FROM, t0))
        for t in range(span):
            self.drive(**schedule.get(t, {}))
            self.tick()
        if abort_slot is not None:
            self.reset()
            return
        self.drive(ctl_line_channels=0, ctl_line_beams=0)
        if power:
            self.figures.append((T_POWER_TO, self.cycle))
        self.tick(8)

    # Expected outputs and the file

    def expected(self):
        words = []
        for k, (slot_error, done, fail) in enumerate(self.control):
            word = slot_error << E_SLOT_ERROR | done << E_DONE | fail << E_FAIL
            if k in self.psum:
                beam, value = self.psum[k]
                word |= value << E_SUM | beam << E_BEAM | 1 << E_VALID
            words.append(word)
        return words

    def write(self, folder):
        expect = self.expected()
        entries = []
        last = {}
        figures = collections.defaultdict(list)
        for tag, cycle in self.figures:
            figures[cycle].append(tag)
        for k, pins in enumerate(self.trace + [self.trace[-1]]):
            control = 0
            for field, (shift, width) in CONTROL_FIELDS.items():
                control |= (pins[field] & ((1 << width) - 1)) << shift
            values = [(T_CONTROL, control), (T_LOAD_DATA, pins["ld_data"]), (T_EXPECT, expect[k]),
                      (T_EXPECT_SCAN, 0)]
            values += [(T_SAMPLES + w, pins["smp_data"] >> (32 * w) & 0xFFFFFFFF)
                       for w in range(SAMPLE_WORDS)]
            for tag, value in values:
                if last.get(tag) != value:
                    entries.append((tag, k, value))
                    last[tag] = value
            for tag in figures.get(k, ()):
                entries.append((tag, k, 0))
        entries.append((T_END, self.cycle, 0))
        if self.cycle >= 1 << 24:
            raise ValueError(f"{self.name}: {self.cycle} cycles")

        words = [CASE_MAGIC, len(entries)]
        for tag, cycle, value in entries:
            words += [tag << 24 | cycle, value & 0xFFFFFFFF]
        path = os.path.join(folder, PREFIX + self.name + ".hex")
        with open(path, "w") as out:
            out.write("// Generated by model/partition_cases.py from the reference model, do not edit\n")
            for start in range(0, len(words), 8):
                out.write(" ".join(f"{w:08x}" for w in words[start:start + 8]) + "\n")
        sums = len(self.psum)
        print(f"{PREFIX + self.name:<22} {self.cycle:6d} cycles {sums:5d} partial sums {len(entries):6d} entries")


# ----------------------------------------------------------------------
# Laws at the partition
# ----------------------------------------------------------------------

def slice_law(law, partition):
    """Terms, zones and weight words of one partition from a chip law."""
    base = partition * CH
    terms = [[model.decode_terms(law.law, base + c, b) for b in range(model.BEAMS)]
             for c in range(CH)]
    zones = []
    weights = []
    channels = 0
    for length, beam_mask, channel_mask in model.parse_zone_table(law.law):
        z = len(zones)
        zones.append((length, beam_mask))
        mask = sum(0xFF << (8 * b) for b in range(model.BEAMS) if beam_mask >> b & 1)
        words = []
        for c in range(CH):
            inside = channel_mask >> (base + c) & 1
            words.append(law.apod[model.NCH * z + base + c] & mask if inside else 0)
            channels |= inside << c
        weights.append(words)
    return terms, zones, weights, channels


def zone_weights(rng, zones, channel_masks=None, full=False):
    weights = []
    for z, (_, beam_mask) in enumerate(zones):
        words = []
        for c in range(CH):
            word = 0
            if channel_masks is None or channel_masks[z] >> c & 1:
                for b in range(model.BEAMS):
                    if beam_mask >> b & 1:
                        word |= (255 if full else rng.randint(1, 255)) << (8 * b)
            words.append(word)
        weights.append(words)
    return weights


def local_samples(seed, mode, count, partition=0):
    rows = model.samples(seed, mode, count)
    return [row[partition * CH:partition * CH + CH] for row in rows]


def partition_terms(full, partition):
    """terms[c][b] of one partition's channels from a chip's terms."""
    return full[partition * CH:partition * CH + CH]


def geometry_terms(distances, sines):
    """terms[c][b] of element distance distances[c][b] and sine sines[b]."""
    return [[model.focal_terms(distances[c][b], sines[b]) for b in range(model.BEAMS)]
            for c in range(CH)]


def read_indices(terms, outputs):
    for c in range(CH):
        for b in range(model.BEAMS):
            generator = model.Generator(*terms[c][b])
            for n in range(outputs):
                generator.advance()
                yield n, model.read_position(n, generator.u) >> 3


def delay_range(terms, outputs):
    indices = list(read_indices(terms, outputs))
    lowest = max([0] + [i + 3 - n for n, i in indices])
    highest = min([model.BUFFER_SAMPLES] + [499 + i - n for n, i in indices])
    return lowest, highest


def prepare(stream, terms, weights, keys=None, partition=None):
    stream.load_terms(terms, keys, partition)
    stream.load_weights(0, weights[0], partition)
    stream.tick(4)


def plain_line(stream, terms, zones, weights, delay, seed, channels=ALL_LOCAL, mode=0, **extra):
    prepare(stream, terms, weights)
    outputs = sum(length for length, _ in zones)
    samples = local_samples(seed, mode, delay + outputs + 2)
    stream.line(delay, zones, channels, weights, samples, **extra)


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def workload():
    """The top's full-load lines as copy 1 sees them."""
    stream = Stream("workload", 1)
    stream.reset()
    top = cases.workload()
    for index, record in enumerate(top.records):
        terms, zones, weights, channels = slice_law(record.law, 1)
        prepare(stream, terms, weights, partition=1)
        samples = local_samples(record.seed, record.mode, record.train, 1)
        last = index == len(top.records) - 1
        stream.line(record.delay, zones, channels, weights, samples, partition=1, power=last)
        stream.tick(60)
    return stream


def zones():
    stream = Stream("zones", 4)
    stream.reset()
    full = model.law_terms(1, cases.PARALLEL_BEAMS)
    terms = partition_terms(full, 1)

    # Beam and channel masks that change from zone to zone
    layout = [(24, 0x1), (30, ALL_BEAMS), (8, 0xA), (20, 0x5), (16, ALL_BEAMS)]
    masks = [0b010, ALL_LOCAL, 0b011, 0b100, ALL_LOCAL]
    weights = zone_weights(stream.rng, layout, masks)
    plain_line(stream, terms, layout, weights, 120, 41)

    # Full-scale samples and weights over two channels
    layout = [(40, ALL_BEAMS)]
    weights = zone_weights(stream.rng, layout, full=True)
    plain_line(stream, terms, layout, weights, 125, 42, channels=0b101, mode=1)

    # No channel in the aperture, so every sum is zero
    layout = [(16, ALL_BEAMS), (8, 0x2)]
    weights = zone_weights(stream.rng, layout)
    plain_line(stream, terms, layout, weights, 110, 43, channels=0)

    # A short line on one beam after the last zone was beam 2 alone
    layout = [(16, ALL_BEAMS), (8, 0x4)]
    weights = zone_weights(stream.rng, layout)
    plain_line(stream, terms, layout, weights, 118, 44)
    return stream


def steered():
    stream = Stream("steered", 5)
    stream.reset()
    for chip, partition, beams, layout in [
            (0, 0, cases.STEERED_BEAMS, [(200, ALL_BEAMS), (100, ALL_BEAMS)]),
            (3, 3, [(-b[0], -b[1]) for b in cases.STEERED_BEAMS], [(300, ALL_BEAMS)])]:
        full = model.law_terms(chip, beams)
        terms = partition_terms(full, partition)
        outputs = sum(length for length, _ in layout)
        lowest, _ = delay_range(terms, outputs)
        weights = zone_weights(stream.rng, layout)
        plain_line(stream, terms, layout, weights, lowest + 1, stream.rng.getrandbits(32))

    # Terms that no geometry gives, with U far off and Q negative
    full = cases.irregular_terms(0, cases.STEERED_BEAMS)
    terms = partition_terms(full, 0)
    layout = [(300, ALL_BEAMS), (300, ALL_BEAMS)]
    weights = zone_weights(stream.rng, layout)
    plain_line(stream, terms, layout, weights, 200, 51)
    return stream


def lags():
    stream = Stream("lags", 6)
    stream.reset()

    # Elements next to the origin, so that U starts near zero, over a line
    # longer than the buffer
    distances = [[0.4 + 0.9 * c + 0.3 * b for b in range(model.BEAMS)] for c in range(CH)]
    terms = geometry_terms(distances, [0.0, 0.1, -0.1, 0.2])
    layout = [(264, ALL_BEAMS), (264, ALL_BEAMS)]
    lowest, _ = delay_range(terms, 528)
    weights = zone_weights(stream.rng, layout)
    plain_line(stream, terms, layout, weights, lowest, 61)

    # The longest and the shortest delay of a centred law
    full = model.law_terms(1, cases.CENTRE_BEAMS)
    terms = partition_terms(full, 1)
    for outputs, pick in [(80, 1), (120, 0)]:
        layout = [(outputs, ALL_BEAMS)]
        weights = zone_weights(stream.rng, layout)
        delay = delay_range(terms, outputs)[pick]
        plain_line(stream, terms, layout, weights, delay, stream.rng.getrandbits(32))

    # Two beams of each channel read 4,096 samples ahead of the write
    # pointer, so U keeps bit 15 and those beams add nothing
    parked = [[(q, dq, u + 0x8000) if (b - c) % 4 < 2 else (q, dq, u)
               for b, (q, dq, u) in enumerate(row)] for c, row in enumerate(terms)]
    layout = [(24, ALL_BEAMS), (16, ALL_BEAMS)]
    weights = zone_weights(stream.rng, layout)
    plain_line(stream, parked, layout, weights, 180, 62)
    return stream


def held():
    """Terms of channels and beams that a line leaves out hold over it."""
    stream = Stream("held", 7)
    stream.reset()
    full = model.law_terms(1, cases.PARALLEL_BEAMS)
    terms = partition_terms(full, 1)
    lowest, _ = delay_range(terms, 40)

    layout = [(40, 0x5)]
    weights = zone_weights(stream.rng, layout)
    plain_line(stream, terms, layout, weights, lowest + 2, 71, channels=0b011)

    # Only the channels and beams of the last line are loaded again
    layout = [(24, ALL_BEAMS), (16, 0xA)]
    weights = zone_weights(stream.rng, layout)
    keys = [(c, b) for c in (0, 1) for b in (0, 2)]
    prepare(stream, terms, weights, keys)
    samples = local_samples(72, 0, lowest + 42)
    stream.line(lowest, layout, ALL_LOCAL, weights, samples)

    # Beams 1 and 3 left out of the last line, and channel 1 out of the next
    layout = [(32, 0x5)]
    weights = zone_weights(stream.rng, layout)
    plain_line(stream, terms, layout, weights, lowest + 4, 73, channels=0b101)
    layout = [(32, ALL_BEAMS)]
    weights = zone_weights(stream.rng, layout)
    keys = [(c, b) for c in (0, 2) for b in (0, 2)]
    prepare(stream, terms, weights, keys)
    samples = local_samples(74, 0, lowest + 36)
    stream.line(lowest + 2, layout, ALL_LOCAL, weights, samples)
    return stream


def slot():
    stream = Stream("slot", 8)
    stream.reset()
    full = model.law_terms(1, cases.PARALLEL_BEAMS)
    terms = partition_terms(full, 1)
    layout = [(48, ALL_BEAMS)]
    weights = zone_weights(stream.rng, layout)
    plain_line(stream, terms, layout, weights, 110, 81, extra_sample=130)
    plain_line(stream, terms, layout, weights, 110, 82, missing_sample=130)

    # A pulse between lines moves the idle slot phase only
    stream.drive(smp_valid=1)
    stream.tick()
    stream.drive(smp_valid=0)
    stream.tick(9)
    stream.drive(smp_valid=1)
    stream.tick()
    stream.drive(smp_valid=0)
    plain_line(stream, terms, layout, weights, 110, 83, extra_sample=0)
    plain_line(stream, terms, layout, weights, 110, 84, extra_sample=157)
    return stream


def resets():
    stream = Stream("resets", 9)
    stream.reset()
    full = model.law_terms(1, cases.PARALLEL_BEAMS)
    terms = partition_terms(full, 1)
    layout = [(40, ALL_BEAMS), (24, ALL_BEAMS)]
    weights = zone_weights(stream.rng, layout)

    # A reset in mid-line, with outputs in flight
    plain_line(stream, terms, layout, weights, 120, 91, abort_slot=140)

    # A load in the first cycle after the reset, then a line on the reset
    # terms with zone 1 on the reset weights of half 1
    stream.load_weights(0, weights[0])
    samples = local_samples(92, 0, 120 + 64 + 2)
    stream.line(120, layout, ALL_LOCAL, weights, samples, zone_loads=False)

    # A reset in mid-load, then a whole line
    stream.load_terms(terms, [(0, 0), (0, 1)])
    stream.reset()
    plain_line(stream, terms, layout, weights, 121, 93)

    # BIST cancelled by a reset, a run with a start that it ignores, a line
    # on the overwritten buffers, and a second run
    stream.bist()
    stream.tick(1000)
    stream.reset()
    stream.tick(32)
    stream.bist()
    stream.tick(2000)
    stream.bist()
    stream.bist_wait()
    plain_line(stream, terms, layout, weights, 122, 94)
    stream.bist()
    stream.bist_wait()
    stream.tick(16)

    # A reset while done is shown
    stream.reset()
    stream.tick(16)
    return stream


def loads():
    """Load orders that the other runs leave out."""
    stream = Stream("loads", 10)
    stream.reset()
    full = model.law_terms(1, cases.PARALLEL_BEAMS)
    terms = partition_terms(full, 1)
    layout = [(24, ALL_BEAMS), (16, 0x5)]
    outputs = sum(length for length, _ in layout)
    delay = 110
    lowest, highest = delay_range(terms, outputs)
    assert lowest <= delay <= highest
    last = CH - 1

    # Both weight halves ahead of the terms
    weights = zone_weights(stream.rng, layout)
    stream.load_weights(0, weights[0])
    stream.load_weights(1, weights[1])
    stream.load_terms(terms)
    stream.tick(4)
    samples = local_samples(101, 0, delay + outputs + 2)
    stream.line(delay, layout, ALL_LOCAL, weights, samples, zone_loads=False)

    # Weights between the terms of each channel
    weights = zone_weights(stream.rng, layout)
    for c in range(CH):
        stream.load(3, c, 0, weights[0][c])
        for b in range(model.BEAMS):
            for kind in range(3):
                stream.load(kind, c, b, terms[c][b][kind])
        stream.load(3, c, 1, weights[1][c])
    stream.tick(4)
    samples = local_samples(102, 0, delay + outputs + 2)
    stream.line(delay, layout, ALL_LOCAL, weights, samples, zone_loads=False)

    # The last channel holds non-zero weights outside the aperture, and
    # takes weight words in every free bus cycle of the line
    weights = zone_weights(stream.rng, layout)
    plain_line(stream, terms, layout, weights, delay, 103, channels=ALL_LOCAL >> 1, feed=last)

    # The last channel back in the aperture on the weights that the feed
    # left in both halves
    weights = zone_weights(stream.rng, layout)
    stream.load_terms(terms)
    for half in range(2):
        for c in range(last):
            stream.load(3, c, half, weights[half][c])
    stream.tick(4)
    samples = local_samples(104, 0, delay + outputs + 2)
    stream.line(delay, layout, ALL_LOCAL, weights, samples, zone_loads=False)

    # One extra sample pulse before the first output
    weights = zone_weights(stream.rng, layout)
    plain_line(stream, terms, layout, weights, delay, 105, extra_sample=delay // 2)
    return stream


def bist():
    """BIST starts at the edges of a run."""
    stream = Stream("bist", 11)
    stream.reset()

    # A start held for two cycles, then a reset in mid-run
    stream.bist(2)
    stream.tick(1000)
    stream.reset()
    stream.tick(32)

    # Starts in mid-run and in the last cycle that ignores one
    stream.bist()
    first = stream.partition.bist_taken
    stream.tick(2000)
    stream.bist()
    stream.tick(first + model.BIST_CYCLES - 2 - stream.cycle)
    stream.bist()
    stream.bist_wait()
    stream.tick(200)

    # A start while done is shown, then one in the first cycle that takes
    # a start, so that done is shown for one cycle
    stream.bist()
    second = stream.partition.bist_taken
    stream.tick(second + model.BIST_CYCLES - 1 - stream.cycle)
    stream.bist()
    stream.bist_wait()
    stream.tick(16)

    # A reset while done is shown, and a start in the first cycle after it
    stream.reset()
    stream.bist()
    stream.bist_wait()
    stream.tick(16)
    return stream


RUNS = [workload, zones, steered, lags, held, slot, resets, loads, bist]


def generate(folder):
    os.makedirs(folder, exist_ok=True)
    for make in RUNS:
        make().write(folder)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", metavar="DIR", nargs="?", const=OUTPUT,
                        help="compare the cases in DIR with a fresh generation")
    args = parser.parse_args()
    if args.check is None:
        generate(OUTPUT)
        return 0

    with tempfile.TemporaryDirectory() as fresh:
        generate(fresh)
        names = sorted(name for name in os.listdir(fresh) if name.startswith(PREFIX))
        failed = False
        for name in names:
            committed = os.path.join(args.check, name)
            if not os.path.exists(committed) or not filecmp.cmp(committed, os.path.join(fresh, name), shallow=False):
                print(f"FAIL {committed} differs from a fresh generation")
                failed = True
        for name in sorted(os.listdir(args.check)):
            if name.startswith(PREFIX) and name not in names:
                print(f"FAIL {name} is not generated")
                failed = True
    if failed:
        return 1
    print(f"PASS {len(names)} partition cases equal a fresh generation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
