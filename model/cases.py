#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cases.py
# Testbench cases written from the reference model
# ----------------------------------------------------------------------

import copy
import os
import random
import sys

import rxbf_model as model

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# ----------------------------------------------------------------------
# Case file layout
# ----------------------------------------------------------------------

# One file per run, of 32-bit words. Word 0 is CASE_MAGIC and word 1 the
# number of records. Record k has a header of 32 words at 16 + 32 k,
# whose fields are the H_ indices below. Pointers are word indices into
# the same file. An expected word is two words, {flags, cycle} with the
# cycle in bits 23:0, then {beam, sum} with the beam in bits 25:24. A
# cascade input has the same layout with no flags. Cycles count from t0,
# the cycle of the record's first smp_valid.

CASE_MAGIC = 0x52584243
HEADER_BASE = 16
HEADER_WORDS = 32
MAX_RECORDS = 31
CASE_WORDS = 1 << 17

H_FLAGS = 0
H_DELAY = 1
H_CONTROL = 2
H_SEED = 3
H_MODE = 4
H_TRAIN = 5
H_LAW = 6
H_LAW_WORDS = 7
H_APOD = 8
H_APOD_WORDS = 9
H_EXPECT = 10
H_EXPECT_COUNT = 11
H_CASCADE = 12
H_CASCADE_COUNT = 13
H_ERRORS = 14
H_ERRORS_CARE = 15
H_LINE_COUNT = 16
H_SLOT_SAMPLE = 17
H_OUTPUTS = 18

# Record flags
F_ARM = 1 << 0
F_START_LOAD = 1 << 1
F_START_PENDING = 1 << 2
F_CHECK = 1 << 3
F_FULL = 1 << 4
F_SLOT_EXTRA = 1 << 5
F_SLOT_MISSING = 1 << 6
F_ARM_IDLE = 1 << 7

# Expected-word flags
E_SUM = 1 << 0

EXTRA_PULSES = 2
ALL_CHANNELS = (1 << model.NCH) - 1
ALL_BEAMS = (1 << model.BEAMS) - 1
UPSTREAM_RANGE = 600000


# ----------------------------------------------------------------------
# Laws and zones
# ----------------------------------------------------------------------

PARALLEL_BEAMS = [(-8.0, -0.2), (-3.0, -0.05), (3.0, 0.05), (8.0, 0.2)]
STEERED_BEAMS = [(0.0, -0.5), (0.0, 0.5), (-60.0, -0.3), (40.0, -0.7)]
CENTRE_BEAMS = [(-2.435, 0.0), (0.0, 0.0), (-10.0, 0.1), (5.0, -0.1)]


def weights(rng, full=False):
    if full:
        return [[255] * model.BEAMS for _ in range(model.NCH)]
    return [[rng.randint(1, 255) for _ in range(model.BEAMS)] for _ in range(model.NCH)]


def channel_range(first, last):
    return sum(1 << c for c in range(first, last + 1))


def zones_of(rng, layout, full=False):
    return [model.Zone(length, beams, channels, weights(rng, full))
            for length, beams, channels in layout]


class Law:
    def __init__(self, chip, beams, zones, terms=None):
        self.zones = zones
        if terms is None:
            terms = model.law_terms(chip, beams)
        self.law = model.law_image(terms, zones)
        self.apod = model.apod_image(zones)
        self.law_words = model.law_words_used(zones)
        self.apod_words = model.NCH * len(zones)
        self.minimum = model.minimum_delay(self.law)
        self.maximum = model.maximum_delay(self.law)

    def outputs(self):
        return sum(z.length for z in self.zones)


# ----------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------

class Record:
    def __init__(self, **fields):
        self.flags = F_CHECK
        self.delay = 0
        self.control = 1
        self.seed = 1
        self.mode = 0
        self.train = 0
        self.law = None
        self.expect = []
        self.cascade = []
        self.errors = 0
        self.errors_care = 0x7F
        self.line_count = 0
        self.slot_sample = 0
        self.outputs = 0
        self.__dict__.update(fields)


class Run:
    """Records of one bench run, with the chip state that they share."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.chip = model.Chip()
        self.records = []
        self.lines = 0

    def upstream(self, delay, words, shift=0):
        """Cascade inputs of an upstream chip for the given (n, b) words."""
        return [(model.head_cycle(delay, n, b) + shift, b,
                 self.rng.randint(-UPSTREAM_RANGE, UPSTREAM_RANGE))
                for n, b in words]

    def garbage(self, span):
        """Words that a head chip must ignore."""
        return [(cycle, self.rng.randint(0, 3),
                 self.rng.randint(model.SUM_MIN, model.SUM_MAX))
                for cycle in range(5, span, 7)]

    def line(self, law, delay, head=True, seed=None, mode=0, flags=F_ARM | F_CHECK,
             cascade="normal", faults=None, legal=True, gap=(0, 0), shift=0, **extra):
        """A record in which the chip runs a line of law with start delay delay."""
        if legal and not law.minimum <= delay <= law.maximum:
            raise ValueError(f"{self.name}: delay {delay} outside "
                             f"{law.minimum} to {law.maximum}")
        seed = self.rng.getrandbits(32) if seed is None else seed
        outputs = law.outputs()
        train = delay + outputs + EXTRA_PULSES
        rows = model.samples(seed, mode, train)
        before = copy.deepcopy(self.chip) if faults else None
        line = self.chip.run_line(law.law, law.apod, delay, rows)
        local = line.words
        keys = [(n, b) for n, b, _ in local]

        checked = len(local)
        errors_care = 0x7F
        if head:
            inputs = self.garbage(model.head_cycle(delay, outputs, 4))
        elif cascade == "normal":
            inputs = self.upstream(delay, keys)
        elif cascade == "late":
            inputs = self.upstream(delay, keys, 12)
        elif cascade == "early":
            inputs = self.upstream(delay, keys, -12)
            checked = 4
            errors_care &= ~model.ERR_BEAM
        elif cascade == "missing":
            inputs = []
        elif cascade == "gap":
            inputs = self.upstream(delay, [key for key in keys if not gap[0] <= key[0] < gap[1]],
                                   shift)
        elif cascade == "mismatch":
            inputs = self.upstream(delay, keys)
            for index in range(5, len(inputs), 37):
                cycle, beam, value = inputs[index]
                inputs[index] = (cycle, beam ^ 1, value)
        elif cascade == "saturate":
            inputs = self.upstream(delay, keys)
            for index in range(3, len(inputs), 11):
                cycle, beam, _ = inputs[index]
                local_sum = local[index][2]
                if local_sum > 0:
                    value = model.SUM_MAX - self.rng.randint(0, local_sum - 1)
                elif local_sum < 0:
                    value = model.SUM_MIN + self.rng.randint(0, -local_sum - 1)
                else:
                    value = model.SUM_MAX
                inputs[index] = (cycle, beam, value)
            # One sum that lands exactly on the end of the range
            cycle, beam, _ = inputs[1]
            edge = model.SUM_MAX if local[1][2] >= 0 else model.SUM_MIN
            inputs[1] = (cycle, beam, edge - local[1][2])
        else:
            raise ValueError(cascade)

        words, errors = model.cascade(delay, local, inputs, head)
        expect = [(cycle, E_SUM if index < checked else 0, beam, value)
                  for index, (cycle, beam, value) in enumerate(words)]
        self.lines += 1
        record = Record(flags=flags, delay=delay, control=1 if head else 0, seed=seed,
                        mode=mode, train=train, law=law, expect=expect, cascade=inputs,
                        errors=errors, errors_care=errors_care,
                        line_count=self.lines, outputs=outputs)
        record.__dict__.update(extra)
        self.records.append(record)

        if faults:
            for fault in faults:
                chip = copy.deepcopy(before)
                wrong = chip.run_line(law.law, law.apod, delay, rows, faults=(fault,))
                wrong_words, _ = model.cascade(delay, wrong.words, inputs, head)
                if [w[2] for w in wrong_words] == [w[2] for w in words]:
                    raise AssertionError(f"{self.name}: fault {fault} is not seen")
                print(f"  {self.name}: fault {fault} changes "
                      f"{sum(a != b for a, b in zip(wrong_words, words))} words")
        return line

    def skip(self, law, delay, head, upstream_delay, upstream_words, flags):
        """A record whose train the chip skips while it loads the next line.

        law, delay and head are those of that next line, which the arm of
        this record sets up.
        """
        seed = self.rng.getrandbits(32)
        outputs = max(n for n, _ in upstream_words) + 1
        record = Record(flags=flags | F_ARM, delay=delay, control=1 if head else 0, seed=seed,
                        train=upstream_delay + outputs + EXTRA_PULSES, law=law,
                        cascade=self.upstream(upstream_delay, upstream_words),
                        errors=model.ERR_LATE_ARM, line_count=self.lines)
        self.records.append(record)
        return record


# ----------------------------------------------------------------------
# File writer
# ----------------------------------------------------------------------

def write_run(run):
    if len(run.records) > MAX_RECORDS:
        raise ValueError(f"{run.name}: too many records")
    words = [0] * (HEADER_BASE + HEADER_WORDS * MAX_RECORDS)
    words[0] = CASE_MAGIC
    words[1] = len(run.records)
    images = {}

    def place(image):
        key = tuple(image)
        if key not in images:
            images[key] = len(words)
            words.extend(image)
        return images[key]

    for k, record in enumerate(run.records):
        header = [0] * HEADER_WORDS
        header[H_FLAGS] = record.flags
        header[H_DELAY] = record.delay
        header[H_CONTROL] = record.control
        header[H_SEED] = record.seed
        header[H_MODE] = record.mode
        header[H_TRAIN] = record.train
        if record.law is not None:
            header[H_LAW] = place(record.law.law)
            header[H_LAW_WORDS] = record.law.law_words
            header[H_APOD] = place(record.law.apod)
            header[H_APOD_WORDS] = record.law.apod_words
        header[H_EXPECT] = len(words)
        header[H_EXPECT_COUNT] = len(record.expect)
        for cycle, flags, beam, value in record.expect:
            words += [(flags << 24) | cycle, (beam << 24) | (value & 0xFFFFFF)]
        header[H_CASCADE] = len(words)
        header[H_CASCADE_COUNT] = len(record.cascade)
        previous = -1
        for cycle, beam, value in record.cascade:
            if cycle <= previous or cycle < 0:
                raise ValueError(f"{run.name}: cascade inputs out of order")
            previous = cycle
            words += [cycle, (beam << 24) | (value & 0xFFFFFF)]
        header[H_ERRORS] = record.errors
        header[H_ERRORS_CARE] = record.errors_care
        header[H_LINE_COUNT] = record.line_count
        header[H_SLOT_SAMPLE] = record.slot_sample
        header[H_OUTPUTS] = record.outputs
        base = HEADER_BASE + HEADER_WORDS * k
        words[base:base + HEADER_WORDS] = header

    if len(words) > CASE_WORDS:
        raise ValueError(f"{run.name}: {len(words)} words")
    path = os.path.join(OUTPUT, run.name + ".hex")
    with open(path, "w") as out:
        out.write("// Generated by model/cases.py from the reference model, do not edit\n")
        for start in range(0, len(words), 8):
            out.write(" ".join(f"{w & 0xFFFFFFFF:08x}" for w in words[start:start + 8]) + "\n")
    print(f"{run.name:<10} {len(run.records):3d} records {len(words):7d} words")


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def full_layout(lengths):
    return [(length, ALL_BEAMS, ALL_CHANNELS) for length in lengths]


def workload():
    run = Run("workload", 1)
    for k, delay in enumerate([150, 170, 160, 190]):
        law = Law(1, PARALLEL_BEAMS, zones_of(run.rng, full_layout([160, 160, 160])))
        run.line(law, delay, head=False, flags=F_ARM | F_CHECK | F_FULL)
    return run


def idle():
    run = Run("idle", 2)
    law = Law(1, PARALLEL_BEAMS, zones_of(run.rng, full_layout([32])))
    run.line(law, 120)
    return run


def half():
    run = Run("half", 3)
    middle = channel_range(model.NCH // 4, 3 * model.NCH // 4 - 1)
    law = Law(1, PARALLEL_BEAMS, zones_of(run.rng, [(240, 1, middle), (240, 1, middle)]))
    run.line(law, 150, head=False)
    return run


def zones():
    run = Run("zones", 4)
    full = Law(1, PARALLEL_BEAMS, zones_of(run.rng, full_layout([48]), full=True))
    run.line(full, 150, mode=1)
    mixed = Law(1, PARALLEL_BEAMS, zones_of(run.rng, [
        (100, 0x1, channel_range(model.NCH // 4, 3 * model.NCH // 4 - 1)),
        (150, ALL_BEAMS, ALL_CHANNELS),
        (8, 0xA, channel_range(0, model.NCH // 2 - 1)),
        (40, 0x5, channel_range(model.NCH // 2, model.NCH - 1)),
        (24, ALL_BEAMS, ALL_CHANNELS),
    ]))
    run.line(mixed, 180, faults=["zone_freeze"])
    short = Law(1, PARALLEL_BEAMS, zones_of(run.rng, [
        (16, ALL_BEAMS, ALL_CHANNELS),
        (8, 0x4, ALL_CHANNELS),
    ]))
    run.line(short, 130, head=False)
    return run


def irregular_terms(chip, beams):
    """Terms that no geometry gives, which the recursion must still follow.

    U is loaded far below or far above its nearest value, so that it moves
    by four eighths per output for hundreds of outputs, and some terms
    give a quadratic that goes negative, where Q is compared as signed.
    """
    terms = model.law_terms(chip, beams)
    for c in range(model.NCH):
        for b in range(model.BEAMS):
            q, dq, u = terms[c][b]
            kind = (c + b) % 4
            if kind == 1:
                u = 0
            elif kind == 2:
                u += 3000
            elif kind == 3:
                a = 256 * 50
                q = 64 + a + a * a // 512
                dq = -64 - a
                u = (model.math.isqrt(q) + 1) // 2
            terms[c][b] = (q, dq, u)
    return terms


def steered():
    run = Run("steered", 5)
    near = Law(0, STEERED_BEAMS, zones_of(run.rng, full_layout([200, 100])))
    run.line(near, near.minimum + 2, faults=["rise_only"])
    far = Law(3, [(-b[0], -b[1]) for b in STEERED_BEAMS],
              zones_of(run.rng, full_layout([300])))
    run.line(far, far.minimum, head=False, faults=["rise_only"])

    # A whole line of 4,000 outputs at the edge of the aperture
    whole = Law(0, STEERED_BEAMS, zones_of(run.rng, full_layout([2000, 2000])))
    run.line(whole, whole.minimum, faults=["rise_only"])

    irregular = Law(0, STEERED_BEAMS, zones_of(run.rng, full_layout([400, 400])),
                    terms=irregular_terms(0, STEERED_BEAMS))
    run.line(irregular, 200, legal=False)
    return run


def overrun_terms(distances):
    """Terms of a beam steered along the array, one element distance per beam.

    With sin(theta) = 1 the read position stands still until output
    2 X and then moves one sample per output, trailing the write pointer
    by D + X samples.
    """
    return [[model.focal_terms(distances[b], 1.0) for b in range(model.BEAMS)]
            for _ in range(model.NCH)]


def parked_terms(chip, beams):
    """Terms with U raised by 32,768 in beam c mod 4 of channel c.

    Each channel of a partition then has every beam parked in some
    partition, and U keeps bit 15 for the whole line.
    """
    terms = model.law_terms(chip, beams)
    for c in range(model.NCH):
        q, dq, u = terms[c][c % model.BEAMS]
        terms[c][c % model.BEAMS] = (q, dq, u + 0x8000)
    return terms


def lags():
    run = Run("lags", 6)
    fill = Law(1, PARALLEL_BEAMS, zones_of(run.rng, full_layout([400])))
    run.line(fill, 150)
    near = Law(1, CENTRE_BEAMS, zones_of(run.rng, full_layout([120])))
    run.line(near, near.minimum, faults=["half_word"])
    far = Law(1, CENTRE_BEAMS, zones_of(run.rng, full_layout([80])))
    run.line(far, far.maximum, head=False)

    # Beyond the end of the buffer, each word is fetched in the slot that
    # overwrites its low half, so its high half still holds the sample
    # written 511 slots earlier.
    overrun = Law(1, CENTRE_BEAMS, zones_of(run.rng, full_layout([120, 120])),
                  terms=overrun_terms([100.15, 100.45, 100.7, 100.95]))
    run.line(overrun, 413, legal=False, faults=["full_mask"])

    # One beam of each channel reads 4,096 samples ahead of the write
    # pointer, so it never fetches a word and adds nothing to the sums.
    parked = Law(1, CENTRE_BEAMS, zones_of(run.rng, full_layout([24, 16])),
                 terms=parked_terms(1, CENTRE_BEAMS))
    run.line(parked, 180, head=False, legal=False, faults=["narrow_u"])
    return run


def errors():
    run = Run("errors", 7)
    law = Law(1, PARALLEL_BEAMS, zones_of(run.rng, full_layout([24, 16])))
    run.line(law, 100, head=False, cascade="saturate")
    run.line(law, 100, head=False, cascade="mismatch")
    run.line(law, 100, head=False, cascade="late")

    # The late inputs outlast the line, so the next load must not flush them
    run.line(law, 100, head=False, cascade="early", flags=F_ARM | F_ARM_IDLE | F_CHECK)
    run.line(law, 100, head=False, cascade="missing")

    # Late arm after a full FIFO, then the line that was loaded
    upstream = [(n, 0) for n in range(8)]
    run.skip(law, 100, False, 100, upstream, F_START_LOAD | F_CHECK)
    run.line(law, 100, head=False, flags=F_CHECK)

    # Head chip without channels, then an arm still pending at the start
    empty = Law(1, PARALLEL_BEAMS, zones_of(run.rng, [(16, ALL_BEAMS, 0), (8, 0x2, 0)]))
    run.line(empty, 100, flags=F_ARM)
    words = [(n, b) for n in range(40) for b in range(model.BEAMS)]
    run.skip(law, 100, False, 100, words, F_START_PENDING | F_CHECK)
    run.line(law, 100, head=False, flags=F_CHECK)
    return run


def slots():
    run = Run("slot", 8)
    law = Law(1, PARALLEL_BEAMS, zones_of(run.rng, full_layout([48])))
    for flag in (F_SLOT_EXTRA, F_SLOT_MISSING):
        run.line(law, 110, head=False, flags=F_ARM | F_CHECK | flag, slot_sample=110 + 20)
        record = run.records[-1]
        record.expect = [(c, 0, b, v) for c, _, b, v in record.expect]
        record.errors |= model.ERR_SLOT
        # The pulse after a missing one follows a gap of 11 cycles, which
        # may count as a line start while the next arm is pending.
        if flag == F_SLOT_MISSING:
            record.errors_care &= ~model.ERR_LATE_ARM
    run.line(law, 110, head=False)
    return run


def axi():
    run = Run("axi", 9)
    first = Law(1, PARALLEL_BEAMS, zones_of(run.rng, full_layout([25, 25, 25, 25])))
    run.line(first, 120)
    second = Law(1, PARALLEL_BEAMS, zones_of(run.rng, full_layout([8] * 6)))
    run.line(second, 140, head=False, cascade="mismatch")
    return run


def bist():
    run = Run("bist", 10)
    run.chip.scrub()
    law = Law(1, PARALLEL_BEAMS, zones_of(run.rng, full_layout([32])))
    run.line(law, 120)
    run.line(law, 125, head=False)
    return run


def resets():
    run = Run("resets", 11)
    first = Law(1, PARALLEL_BEAMS, zones_of(run.rng, full_layout([60])))
    second = Law(1, STEERED_BEAMS, zones_of(run.rng, full_layout([60])))
    run.line(first, 120, head=False)
    run.line(second, 130, head=False)
    run.line(first, 125)
    run.line(first, 135, head=False)
    return run


def conflicts():
    run = Run("conflicts", 12)
    law = Law(1, PARALLEL_BEAMS, zones_of(run.rng, full_layout([24, 16])))
    for delay in (100, 102, 104, 106, 108):
        run.line(law, delay)

    # Upstream skips outputs 8 to 11, so the FIFO fills up and the later
    # cascade inputs find it full. With the inputs two cycles later, local
    # sums also meet the full FIFO in the cycle in which its head leaves.
    run.line(law, 100, head=False, cascade="gap", gap=(8, 12))
    run.line(law, 100, head=False, cascade="gap", gap=(8, 12), shift=2)
    return run


RUNS = [workload, idle, half, zones, steered, lags, errors, slots, axi, bist, resets, conflicts]


def main():
    os.makedirs(OUTPUT, exist_ok=True)
    total = 0
    for make in RUNS:
        run = make()
        write_run(run)
        total += os.path.getsize(os.path.join(OUTPUT, run.name + ".hex"))
    print(f"{total} bytes in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
