# ----------------------------------------------------------------------
# rxbf_model.py
# Bit-exact reference model of the receive beamformer
# ----------------------------------------------------------------------

import math
import os
import re

# ----------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------

# The channel count comes from the RTL's build configuration.
_CONFIG = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "rxbf_config.vh")
with open(_CONFIG) as _file:
    CHANNELS = int(re.search(r"`define\s+RXBF_CHANNELS\s+(\d+)", _file.read()).group(1))
PARTITIONS = 4
NCH = PARTITIONS * CHANNELS
BEAMS = 4
ZONES = min(16, (256 - 12 * NCH) // 2)
ZONE_TABLE = 12 * NCH
BANK_WORDS = 256
BUFFER_SAMPLES = 512
FIFO_DEPTH = 16
MAX_OUTPUTS = 4096
SLOT_CYCLES = 6

# Head chip output of (n, b) in cycle t0 + HEAD_OFFSET + 6 (D + n) + b
HEAD_OFFSET = 18
CASCADE_LATENCY = 3

SUM_MAX = (1 << 23) - 1
SUM_MIN = -(1 << 23)

# Error bits of the ERRORS register
ERR_LATE_ARM = 1 << 0
ERR_BEAM = 1 << 1
ERR_EMPTY = 1 << 2
ERR_OVERFLOW = 1 << 3
ERR_SATURATION = 1 << 4
ERR_SLOT = 1 << 5
ERR_STEP = 1 << 6

# Cubic Lagrange interpolator, phase f in eighths
COEFFICIENTS = (
    (0, 256, 0, 0),
    (-9, 236, 34, -5),
    (-14, 210, 70, -10),
    (-16, 179, 107, -14),
    (-16, 144, 144, -16),
    (-14, 107, 179, -16),
    (-10, 70, 210, -14),
    (-5, 34, 236, -9),
)

WINDOW_EMPTY = -8192

# Probe geometry, used only to make realistic focal laws
SOUND_SPEED = 1540.0
SAMPLE_RATE = 25.0e6
ELEMENT_PITCH = 0.3e-3
PITCH_SAMPLES = ELEMENT_PITCH * SAMPLE_RATE / SOUND_SPEED
CHIPS = 4


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value):
    return max(SUM_MIN, min(SUM_MAX, value))


# ----------------------------------------------------------------------
# Sample stimulus
# ----------------------------------------------------------------------

# Every channel has its own 32-bit Galois LFSR with the mask 0x80200003,
# stepped once for every sample. Channel c starts from
# seed ^ (0x9E3779B9 * (c + 1)) mod 2^32, or from 1 where that is 0. In
# mode 0 the sample is bits 13:0 of the stepped state as a signed value.
# In mode 1 (full scale) it is -8192 where bit 0 of the state is 1 and
# +8191 otherwise. The testbench computes the same sequence.

LFSR_MASK = 0x80200003
SEED_STRIDE = 0x9E3779B9


def lfsr_start(seed, channel):
    state = (seed ^ (SEED_STRIDE * (channel + 1))) & 0xFFFFFFFF
    return state or 1


def lfsr_step(state):
    if state & 1:
        return (state >> 1) ^ LFSR_MASK
    return state >> 1


def lfsr_value(state, mode):
    if mode == 1:
        return -8192 if state & 1 else 8191
    return signed(state, 14)


def samples(seed, mode, count):
    """Return samples[s][c] for the first count samples of a line."""
    states = [lfsr_start(seed, c) for c in range(NCH)]
    rows = []
    for _ in range(count):
        states = [lfsr_step(s) for s in states]
        rows.append([lfsr_value(s, mode) for s in states])
    return rows


# ----------------------------------------------------------------------
# Host side: focal-law terms
# ----------------------------------------------------------------------

def focal_terms(distance, sin_theta):
    """Terms Q, DQ, U of n = -1 for an element at distance samples.

    256 q(n) = 64 n^2 - A n + B with A = 256 X sin(theta) and B = 256 X^2.
    Both are rounded, and B is raised where needed so that A^2 <= 256 B,
    which keeps the quadratic from going negative.
    """
    a = round(256.0 * distance * sin_theta)
    b = round(256.0 * distance * distance)
    b = max(b, -(-a * a // 256))
    q = 64 + a + b
    dq = -64 - a
    u = (math.isqrt(q) + 1) // 2
    return q, dq, u


def exact_delay(n, distance, sin_theta):
    q = n * n / 4.0 - n * distance * sin_theta + distance * distance
    return n / 2.0 + math.sqrt(max(q, 0.0))


def element_distances(chip, origin):
    """Distance in samples of each channel of a chip from a beam origin.

    The origin is measured in samples from the centre of the aperture.
    """
    middle = (CHIPS * NCH - 1) / 2.0
    return [((chip * NCH + c) - middle) * PITCH_SAMPLES - origin
            for c in range(NCH)]


def law_terms(chip, beams):
    """terms[c][b] for beams given as (origin, sin_theta) pairs."""
    terms = [[(0, 0, 0)] * BEAMS for _ in range(NCH)]
    for b, (origin, sin_theta) in enumerate(beams):
        for c, x in enumerate(element_distances(chip, origin)):
            terms[c][b] = focal_terms(x, sin_theta)
    return terms


# ----------------------------------------------------------------------
# Bank images
# ----------------------------------------------------------------------

class Zone:
    def __init__(self, length, beam_mask, channel_mask, weights):
        self.length = length
        self.beam_mask = beam_mask
        self.channel_mask = channel_mask
        self.weights = weights


def law_image(terms, zones):
    """Focal-law bank: terms, then the zone table."""
    image = [0] * BANK_WORDS
    for c in range(NCH):
        for b in range(BEAMS):
            q, dq, u = terms[c][b]
            word = 3 * (BEAMS * c + b)
            image[word] = q & 0xFFFFFFFF
            image[word + 1] = dq & 0xFFFFFFFF
            image[word + 2] = u & 0xFFFF
    for z, zone in enumerate(zones):
        image[ZONE_TABLE + 2 * z] = (zone.length & 0xFFF) | (zone.beam_mask << 12)
        image[ZONE_TABLE + 2 * z + 1] = zone.channel_mask & 0xFFFF
    return image


def apod_image(zones):
    """Apodization bank: word NCH z + c, weight of beam b in byte b."""
    image = [0] * BANK_WORDS
    for z, zone in enumerate(zones):
        for c in range(NCH):
            word = 0
            for b in range(BEAMS):
                word |= (zone.weights[c][b] & 0xFF) << (8 * b)
            image[NCH * z + c] = word
    return image


def law_words_used(zones):
    """Leading law-bank words that a line reads, the table's end included."""
    count = len(zones) if len(zones) == ZONES else len(zones) + 1
    return ZONE_TABLE + 2 * count


def parse_zone_table(law):
    zones = []
    for z in range(ZONES):
        word = law[ZONE_TABLE + 2 * z]
        length = word & 0xFFF
        if length == 0:
            break
        zones.append((length, (word >> 12) & 0xF, law[ZONE_TABLE + 2 * z + 1] & 0xFFFF))
    return zones


def decode_terms(law, c, b):
    word = 3 * (BEAMS * c + b)
    return signed(law[word], 32), signed(law[word + 1], 32), law[word + 2] & 0xFFFF


# ----------------------------------------------------------------------
# Delay generator
# ----------------------------------------------------------------------

class Generator:
    """Recursion on Q = 256 q, DQ and U = 8 sqrt(q) of one channel and beam."""

    def __init__(self, q, dq, u, rise_only=False, narrow=False):
        self.q = signed(q, 32)
        self.dq = signed(dq, 32)
        self.u = u & 0xFFFF
        self.rise_only = rise_only
        self.narrow = narrow

    def advance(self):
        self.q = signed(self.q + self.dq, 32)
        self.dq = signed(self.dq + 128, 32)
        u = self.u
        up = sum(1 for j in range(1, 5) if (2 * u + 2 * j - 1) ** 2 <= self.q)
        down = sum(1 for j in range(1, 5)
                   if j <= u and (2 * u - 2 * j + 1) ** 2 > self.q)
        if self.rise_only:
            down = 0
        if self.narrow:
            u &= 0x7FFF
        self.u = (u + up - down) & 0xFFFF


def read_position(n, u):
    """P in eighths of a sample, with P = U - 4 before output 0."""
    return 4 * n + u


# ----------------------------------------------------------------------
# Line buffer and beam window
# ----------------------------------------------------------------------

class LineBuffer:
    """One channel's 256x32 SRAM, two sign-extended samples a word.

    A half that was never written holds None, so that any read of it is
    seen. Earlier lines' samples stay until they are overwritten.
    """

    def __init__(self):
        self.words = [[None, None] for _ in range(BANK_WORDS)]

    def write(self, s, value, full_mask=False):
        word = self.words[(s >> 1) & 0xFF]
        word[s & 1] = value
        if full_mask and not s & 1:
            word[1] = value

    def read(self, word):
        return list(self.words[word & 0xFF])

    def scrub(self):
        self.words = [[None, None] for _ in range(BANK_WORDS)]


class Window:
    """Three newest words of one beam, position k holding word T - k."""

    def __init__(self):
        self.newest = WINDOW_EMPTY
        self.words = [[0, 0], [0, 0], [0, 0]]

    def shift(self, index, word):
        self.words = [word] + self.words[:2]
        self.newest = index

    def tap(self, sample):
        word = sample >> 1
        age = self.newest - word
        if 0 <= age <= 2:
            value = self.words[age][sample & 1]
            if value is None:
                raise ValueError("window holds a sample that was never written")
            return value
        return 0

    def fetch(self, position, slot, buffer, half_word=False):
        """G-stage fetch decision for read position P in slot s."""
        i = position >> 3
        need = (i + 2) >> 1
        if self.newest >= need:
            return
        word = max(self.newest + 1, need - 2)
        if word < 0:
            self.shift(word, [0, 0])
            return
        written = 2 * word <= slot if half_word else 2 * word + 1 <= slot
        if written:
            data = buffer.read(word)
            if half_word:
                data = [0 if v is None else v for v in data]
            self.shift(word, data)


# ----------------------------------------------------------------------
# FIR and apodization
# ----------------------------------------------------------------------

def fir(window, position):
    i = position >> 3
    phase = position & 7
    total = sum(COEFFICIENTS[phase][t] * window.tap(i - 1 + t) for t in range(4))
    return (total + 128) >> 8


def apodize(y, weight):
    return (y * weight + 128) >> 8


# ----------------------------------------------------------------------
# One chip over one line
# ----------------------------------------------------------------------

class Line:
    """What a chip computes for one line."""

    def __init__(self, words, outputs, line_beams, line_channels, positions):
        self.words = words
        self.outputs = outputs
        self.line_beams = line_beams
        self.line_channels = line_channels
        self.positions = positions


class Chip:
    """The state that outlives a line: the line buffers."""

    def __init__(self):
        self.buffers = [LineBuffer() for _ in range(NCH)]

    def scrub(self):
        for buffer in self.buffers:
            buffer.scrub()

    def run_line(self, law, apod, delay, rows, faults=()):
        """Local sums (n, b, sum) in cascade order.

        rows[s][c] are the line's samples, at least delay + L of them.
        faults names deliberate design errors, used only to show that a
        case can see them: 'half_word' fetches a word once its low half is
        written, 'rise_only' never lets U fall, 'zone_freeze' stops the
        recursion of channels and beams outside the current zone,
        'full_mask' writes an even sample into both halves of its word,
        'narrow_u' drops bit 15 of U when the recursion steps it.
        """
        zones = parse_zone_table(law)
        outputs = sum(z[0] for z in zones)
        if outputs > MAX_OUTPUTS:
            raise ValueError("line longer than 4,096 outputs")
        line_beams = 0
        line_channels = 0
        for _, beam_mask, channel_mask in zones:
            line_beams |= beam_mask
            line_channels |= channel_mask
        zone_of = []
        for z, (length, _, _) in enumerate(zones):
            zone_of += [z] * length

        active = [(c, b) for c in range(NCH) for b in range(BEAMS)
                  if line_channels >> c & 1 and line_beams >> b & 1]
        generators = {}
        windows = {}
        for c, b in active:
            q, dq, u = decode_terms(law, c, b)
            generators[c, b] = Generator(q, dq, u, rise_only="rise_only" in faults,
                                         narrow="narrow_u" in faults)
            windows[c, b] = Window()

        sums = [[0] * BEAMS for _ in range(outputs)]
        positions = {key: [] for key in active}
        half_word = "half_word" in faults
        full_mask = "full_mask" in faults
        for slot in range(delay + outputs):
            for c in range(NCH):
                if line_channels >> c & 1:
                    self.buffers[c].write(slot, rows[slot][c], full_mask)
            n = slot - delay
            zone = zones[zone_of[n]] if n >= 0 else None
            for c, b in active:
                generator = generators[c, b]
                window = windows[c, b]
                if zone is not None and "zone_freeze" in faults:
                    if not (zone[1] >> b & 1 and zone[2] >> c & 1):
                        continue
                if n >= 0:
                    generator.advance()
                    position = read_position(n, generator.u)
                    positions[c, b].append(position)
                else:
                    position = generator.u - 4
                window.fetch(position, slot, self.buffers[c], half_word)
                if n < 0:
                    continue
                if zone[1] >> b & 1 and zone[2] >> c & 1:
                    weight = apod[NCH * zone_of[n] + c] >> (8 * b) & 0xFF
                else:
                    weight = 0
                sums[n][b] += apodize(fir(window, position), weight)

        words = []
        for n in range(outputs):
            beam_mask = zones[zone_of[n]][1]
            for b in range(BEAMS):
                if beam_mask >> b & 1:
                    words.append((n, b, sums[n][b]))
        return Line(words, outputs, line_beams, line_channels, positions)


def _read_indices(law):
    """(n, i(n)) of every output of every channel and beam that the line uses."""
    zones = parse_zone_table(law)
    outputs = sum(z[0] for z in zones)
    line_beams = 0
    line_channels = 0
    for _, beam_mask, channel_mask in zones:
        line_beams |= beam_mask
        line_channels |= channel_mask
    for c in range(NCH):
        for b in range(BEAMS):
            if not (line_channels >> c & 1 and line_beams >> b & 1):
                continue
            generator = Generator(*decode_terms(law, c, b))
            for n in range(outputs):
                generator.advance()
                yield n, read_position(n, generator.u) >> 3


def minimum_delay(law):
    """Smallest start delay with i(n) + 3 <= n + D for every output."""
    return max([0] + [i + 3 - n for n, i in _read_indices(law)])


def maximum_delay(law):
    """Largest start delay with n + D - i(n) + 1 <= 500 for every output."""
    return min([BUFFER_SAMPLES] + [499 + i - n for n, i in _read_indices(law)])


# ----------------------------------------------------------------------
# Cascade
# ----------------------------------------------------------------------

# Cycle, relative to t0, in which a local sum is taken to enter the FIFO,
# and the cycle after a cascade input's arrival in which it meets the
# FIFO head. The specification fixes only the port timing, so cases that
# depend on these two values are marked as unchecked.
FIFO_ENTRY_OFFSET = HEAD_OFFSET - 2
FIFO_MEET_OFFSET = 2


def head_cycle(delay, n, beam):
    return HEAD_OFFSET + SLOT_CYCLES * (delay + n) + beam


def cascade(delay, local_words, inputs, head):
    """Words on cas_out, as (cycle, beam, sum), and the error bits.

    inputs are (cycle, beam, sum) of cas_in, ignored on the head chip.
    Cycles are relative to t0.
    """
    if head:
        return [(head_cycle(delay, n, b), b, s) for n, b, s in local_words], 0
    events = []
    for n, b, s in local_words:
        events.append((head_cycle(delay, n, b) - HEAD_OFFSET + FIFO_ENTRY_OFFSET, 0, b, s))
    for cycle, b, s in inputs:
        events.append((cycle + FIFO_MEET_OFFSET, 1, b, s, cycle))
    events.sort(key=lambda e: (e[0], e[1]))
    fifo = []
    errors = 0
    out = []
    for event in events:
        if event[1] == 0:
            if len(fifo) == FIFO_DEPTH:
                errors |= ERR_OVERFLOW
            else:
                fifo.append((event[2], event[3]))
            continue
        _, _, beam, value, arrival = event
        if not fifo:
            errors |= ERR_EMPTY
            out.append((arrival + CASCADE_LATENCY, beam, value))
            continue
        local_beam, local_sum = fifo.pop(0)
        if local_beam != beam:
            errors |= ERR_BEAM
        total = value + local_sum
        if saturate(total) != total:
            errors |= ERR_SATURATION
        out.append((arrival + CASCADE_LATENCY, beam, saturate(total)))
    return out, errors


def beam_samples_per_kcycle(words):
    """Beam samples per 1,000 cycles from the first word to the last."""
    cycles = [w[0] for w in words]
    span = max(cycles) - min(cycles) + 1
    return 1000 * len(words) // span


# ----------------------------------------------------------------------
# One partition at its pins
# ----------------------------------------------------------------------

SUM_WIDTH = 16 + max(0, (CHANNELS - 1).bit_length())

# Taken from the frozen RTL: the partial sum of G cycle t_G is on the pins
# in cycle t_G + 10, and mbist_done rises 5,124 cycles after mbist_start.
PSUM_LATENCY = 10
BIST_CYCLES = 5124


class Partition:
    """The state of one partition that outlives a line.

    Terms and weights arrive over the load bus. The control outputs
    ctl_slot_error, mbist_done and mbist_fail follow from the pins, which
    clock() takes cycle by cycle.
    """

    def __init__(self):
        self.buffers = [LineBuffer() for _ in range(CHANNELS)]
        self.cycle = 0
        self.reset()

    def reset(self):
        # Taken from the frozen RTL: a reset clears the terms, both weight
        # halves and the BIST flags, but not the line buffers.
        self.generators = [[Generator(0, 0, 0) for _ in range(BEAMS)] for _ in range(CHANNELS)]
        self.weights = [[0] * CHANNELS for _ in range(2)]
        self.sample_pulse = 0
        self.slot_cycle = 0
        self.slot_active = 0
        self.ctl_slot_error = 0
        self.bist_taken = None
        self.bist_end = None
        self.mbist_done = 0
        self.mbist_fail = 0

    def scrub(self):
        for buffer in self.buffers:
            buffer.scrub()

    # Control outputs

    def clock(self, pins):
        """One clk edge at the end of a cycle with these pin values.

        Afterwards the ctl_slot_error, mbist_done and mbist_fail attributes
        hold the outputs of the next cycle.
        """
        cycle = self.cycle
        self.cycle += 1
        if not pins["rst_n"]:
            self.reset()
            return

        # Slot schedule check, taken from the frozen RTL. A pulse at the
        # pin in cycle t is registered in cycle t + 1 and judged there, so
        # an error shows in cycle t + 2. Outside a line the cycle after a
        # registered pulse is slot cycle 5.
        pulse = self.sample_pulse
        self.ctl_slot_error = int(self.slot_active and pulse != (self.slot_cycle == 4))
        realign = pulse and not self.slot_active
        if self.slot_cycle == 5:
            self.slot_active = pins["ctl_line_active"]
        self.slot_cycle = 5 if realign else (self.slot_cycle + 1) % SLOT_CYCLES
        self.sample_pulse = pins["smp_valid"]

        # BIST, with its edges taken from the frozen RTL. A start in the
        # cycles t + 1 to t + BIST_CYCLES - 2 of a run started in cycle t
        # is ignored. The model's memories have no faults, so mbist_fail
        # stays 0.
        if self.bist_end is not None:
            if cycle + 1 >= self.bist_end:
                self.mbist_done = 1
            elif cycle + 1 >= self.bist_taken + 2:
                self.mbist_done = 0
        busy = self.bist_end is not None and self.bist_taken < cycle <= self.bist_end - 2
        if pins["mbist_start"] and not busy:
            self.bist_taken = cycle
            self.bist_end = cycle + BIST_CYCLES
            self.scrub()

    # Load bus and lines

    def load(self, kind, channel, beam, data):
        if channel >= CHANNELS:
            return
        if kind == 3:
            self.weights[beam & 1][channel] = data & 0xFFFFFFFF
            return
        generator = self.generators[channel][beam]
        if kind == 0:
            generator.q = signed(data, 32)
        elif kind == 1:
            generator.dq = signed(data, 32)
        else:
            generator.u = data & 0xFFFF

    def run_line(self, delay, outputs, line_channels, line_beams, rows, loads=None, missing=()):
        """Partial sums (n, b, sum) of a line, in port order.

        outputs[n] is (beam mask, parity) of output n, and rows[s][c] the
        sample on the pins with pulse s. loads maps a slot to the load
        words that take effect before it. missing names the slots whose
        pulse did not come.
        """
        loads = loads or {}

        # Taken from the frozen RTL: a slot without its pulse writes the
        # sample of the last pulse again.
        rows = [list(row) for row in rows]
        for s in sorted(missing):
            rows[s] = rows[s - 1]

        # Taken from the frozen RTL: channels and beams outside the line
        # hold their terms.
        active = [(c, b) for c in range(CHANNELS) for b in range(BEAMS)
                  if line_channels >> c & 1 and line_beams >> b & 1]
        windows = {key: Window() for key in active}
        words = []
        for slot in range(delay + len(outputs)):
            for word in loads.get(slot, ()):
                self.load(*word)
            for c in range(CHANNELS):
                if line_channels >> c & 1:
                    self.buffers[c].write(slot, rows[slot][c])
            n = slot - delay
            sums = [0] * BEAMS
            for c, b in active:
                generator = self.generators[c][b]
                if n >= 0:
                    generator.advance()
                    position = read_position(n, generator.u)
                else:
                    position = generator.u - 4
                windows[c, b].fetch(position, slot, self.buffers[c])
                if n < 0:
                    continue
                weight = self.weights[outputs[n][1]][c] >> (8 * b) & 0xFF
                if weight and outputs[n][0] >> b & 1:
                    sums[b] += apodize(fir(windows[c, b], position), weight)
            if n >= 0:
                for b in range(BEAMS):
                    if outputs[n][0] >> b & 1:
                        words.append((n, b, sums[b] & ((1 << SUM_WIDTH) - 1)))
        return words
