#!/usr/bin/env python3
"""Test case generator"""

import argparse
import math
import os
import random
import sys
import time

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import das_model as model  # noqa: E402
from das_model import Op  # noqa: E402

SAMPLE_RATE = 100e6
OP_SPACING = 220
FIRST_OP = 100
TAIL = 200
FULL_SCALE = 8191

ADDR = {
    "CONTROL": model.ADDR_CONTROL,
    "STATUS": model.ADDR_STATUS,
    "RANGE": model.ADDR_RANGE,
    "START_OFFSET": model.ADDR_START_OFFSET,
    "THRESHOLD": model.ADDR_THRESHOLD,
    "LEAK": model.ADDR_LEAK,
}

# Probe frequencies near 10, 17, 26 and 37 MHz
FREQUENCIES_MHZ = [10.1, 17.3, 26.2, 37.4]
OFFSETS = [0x00000000, 0x40000000, 0x9E3779B9, 0x2545F491]
R3_OFFSETS = [0x12345678, 0x5BD1E995, 0xC2B2AE35, 0x27D4EB2F]

# Fade threshold with bit 14 set, and gains and amplitude that put the
# typical magnitude above it at four frequencies. At three the median
# magnitude comes out just under it, so about half the records fade.
FADE_THRESHOLD = 0x4E20
FADE_GAINS = (240, 224, 208, 192)
FADE_AMPLITUDE = 2400


def nco_step(mhz):
    return int(round(mhz * 1e6 / SAMPLE_RATE * 2 ** 32)) & 0xFFFFFFFF


STEPS = [nco_step(f) for f in FREQUENCIES_MHZ]

# Case folder of each level. The four-frequency files are kept exactly as
# released, so only the other levels carry a header line.
FOLDERS = {4: HERE, 3: os.path.join(HERE, "f3")}
HEADERS = {3: "// Written by tests/cases/gen_cases.py from model/das_model.py for das_demod_f3 (3 frequencies, D = 6)\n"}


def select_level(num_freq):
    global D, NUM_FREQ
    model.set_level(num_freq)
    D = model.D
    NUM_FREQ = model.NUM_FREQ


def per_frequency(values):
    """Amplitudes of the live frequencies, scaled so that their sum is that of the four-frequency case"""
    return [value * 4 / NUM_FREQ for value in values[:NUM_FREQ]]


select_level(4)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.signal = np.zeros(0)
        self.level = np.zeros(0, dtype=np.int64)
        self.ops = []
        self.starts = []
        self.offset_binary_file = False
        self.next_op = FIRST_OP

    def grow(self, length):
        if length > len(self.signal):
            extra = length - len(self.signal)
            self.signal = np.concatenate((self.signal, np.zeros(extra)))
            self.level = np.concatenate((self.level, np.zeros(extra, dtype=np.int64)))

    # Register access
    def write(self, address, data, at=None, note=None):
        at = self.next_op if at is None else at
        op = Op(model.OP_WRITE, at, address, data, note)
        self.ops.append(op)
        self.next_op = at + OP_SPACING
        return op

    def reset(self, at=None, note=None):
        """rst_n after the window of the last op"""
        at = self.next_op - OP_SPACING + model.WRITE_WINDOW + 1 if at is None else at
        op = Op(model.OP_RESET, at, note=note)
        self.ops.append(op)
        self.next_op = at + OP_SPACING
        return op

    def read(self, address, expect, at=None):
        at = self.next_op if at is None else at
        op = Op(model.OP_READ, at, address, 0)
        op.expect = expect
        self.ops.append(op)
        self.next_op = at + OP_SPACING
        return op

    def configure(self, steps=STEPS, offsets=OFFSETS, gains=None, control=1, **regs):
        gains = (128,) * NUM_FREQ if gains is None else gains
        for name, value in regs.items():
            self.write(ADDR[name.upper()], value)
        for f in range(NUM_FREQ):
            self.write(model.ADDR_NCO_STEP + f, steps[f])
            self.write(model.ADDR_NCO_OFFSET + f, offsets[f])
            self.write(model.ADDR_GAIN + f, gains[f])
        self.write(model.ADDR_CONTROL, control)
        return self.ready()

    def ready(self):
        """First word at which a pulse may start after the last op"""
        return self.next_op - OP_SPACING + model.WRITE_WINDOW + 1

    # Stimulus
    def pulse(self, word, width=1):
        self.grow(word + width)
        self.level[word:word + width] = 1
        self.starts.append(word)

    def paint(self, begin, end, window_start, scene, strain, steps=STEPS, scale=None):
        """Add the backscatter of one pulse to words begin to end - 1

        The tones are referenced to sample 0 of the pulse, so the words
        before the window (start offset, near fiber) carry signal too.
        """
        self.grow(end)
        n = np.arange(begin, end, dtype=np.int64) - window_start
        positions = scene.amplitude.shape[1]
        p = np.clip(n // D, 0, positions - 1)
        total = np.zeros(end - begin)
        for f in range(NUM_FREQ):
            turn = ((n * steps[f]) % (1 << 32)) / float(1 << 32)
            amplitude = scene.amplitude[f][p]
            if scale is not None:
                amplitude = amplitude * scale[p]
            total += amplitude * np.cos(2 * np.pi * turn + scene.phase[f][p] + strain[p])
        self.signal[begin:end] += total

    def add_noise(self, level):
        noise = [self.rng.randint(-level, level) + self.rng.randint(-level, level) for _ in range(len(self.signal))]
        self.signal += np.array(noise) / 2.0

    def finish(self, length):
        self.grow(length)
        self.signal = self.signal[:length]
        self.level = self.level[:length]

    def codes(self):
        samples = np.clip(np.rint(self.signal), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
        codes = samples & 0x3FFF
        if self.offset_binary_file:
            codes ^= 0x2000
        return codes

    def words(self):
        return [int(w) for w in (self.level << 14) | self.codes()]

    # Model and files
    def run(self):
        starts = sorted(op.start for op in self.ops)
        check(all(b - a >= OP_SPACING for a, b in zip(starts, starts[1:])), "%s: ops closer than %d words" % (
            self.name, OP_SPACING))
        chip = model.DasModel()
        self.records = chip.run(self.words(), self.ops)
        self.record_peak = chip.record_peak
        for op in self.ops:
            if op.code == model.OP_READ:
                op.data = op.result
                if op.expect is not None and op.result != op.expect:
                    raise AssertionError("%s: read of 0x%02x at word %d gives 0x%x" % (self.name, op.address, op.start, op.result))
        return self.records

    def save(self):
        words = self.words()
        base = os.path.join(FOLDERS[NUM_FREQ], self.name)
        header = HEADERS.get(NUM_FREQ, "")
        with open(base + ".adc.hex", "w") as handle:
            handle.write(header)
            handle.writelines("%04x\n" % w for w in words)
        with open(base + ".ops.hex", "w") as handle:
            handle.write(header)
            for op in self.ops:
                if op.note:
                    handle.write("// %s\n" % op.note)
                handle.write("%020x\n" % op.word())
            handle.write("%020x\n" % Op(model.OP_END, len(words)).word())
        with open(base + ".exp.hex", "w") as handle:
            handle.write(header)
            handle.writelines("%016x\n" % r.word() for r in self.records)
        return len(words)


class Scene:
    """Rayleigh amplitude and phase of every position for every frequency"""

    def __init__(self, rng, positions, amplitudes, low=0.55):
        self.amplitude = np.zeros((NUM_FREQ, positions))
        self.phase = np.zeros((NUM_FREQ, positions))
        for f in range(NUM_FREQ):
            for p in range(positions):
                self.amplitude[f][p] = amplitudes[f] * (low + (1.0 - low) * rng.random())
                self.phase[f][p] = 2 * math.pi * rng.random()

    def fade(self, f, first, count, depth):
        self.amplitude[f][first:first + count] *= depth


def strain_wave(positions, pulse, slope=0.25, event=None):
    """Fiber strain phase in radians: a slow drift and an optional vibration"""
    p = np.arange(positions)
    strain = pulse * slope * np.sin(2 * np.pi * p / 700.0 + 0.3)
    if event is not None:
        centre, width, amplitude, period = event
        strain = strain + amplitude * np.sin(2 * np.pi * pulse / period) * np.exp(-((p - centre) / width) ** 2)
    return strain


def paint_pulses(case, scene, strains, offsets_of_pulse, steps=STEPS, scales=None, end=None):
    """Paint every pulse from its start word up to the next start"""
    starts = sorted(case.starts)
    bounds = starts[1:] + [end if end is not None else len(case.signal)]
    for m, begin in enumerate(starts):
        first = 0 if m == 0 else begin
        scale = None if scales is None else scales[m]
        case.paint(first, bounds[m], begin + offsets_of_pulse[m], scene, strains[m], steps, scale)


def pulse_records(records, number):
    return [r for r in records if r.pulse == number]


def check(condition, message):
    if not condition:
        raise AssertionError(message)


# Cases
def case_workload():
    case = Case("workload", 1)
    positions = 2048
    start_offset = 21
    pulses = 5
    period = start_offset + positions * D + 6
    check(period % D != 0, "workload period is a multiple of D")

    # One tone a frequency, near full scale together, with combined and single fades
    scene = Scene(case.rng, positions, per_frequency([2600, 2550, 2500, 2450]), low=0.6)
    for first in (140, 611, 1017, 1502, 1931):
        for f in range(NUM_FREQ):
            scene.fade(f, first, 2, 0.03)
    for n, first in enumerate(range(260, 2000, 97)):
        scene.fade(n % NUM_FREQ, first, 3, 0.02)

    def build(threshold):
        case.ops = []
        case.starts = []
        case.signal = np.zeros(0)
        case.level = np.zeros(0, dtype=np.int64)
        case.next_op = FIRST_OP
        word = case.configure(range=positions, start_offset=start_offset, threshold=threshold, leak=3,
                              gains=(128, 120, 136, 112)[:NUM_FREQ])
        for m in range(pulses):
            case.pulse(word + m * period)
        length = word + pulses * period + TAIL
        strains = [strain_wave(positions, m, event=(1300, 90, 1.1, 5)) for m in range(pulses)]
        paint_pulses(case, scene, strains, [start_offset] * pulses, end=length)
        case.rng.seed(11)
        case.add_noise(6)
        case.finish(length)
        return case.run()

    # Pick the threshold from the magnitudes so that a few positions fade
    records = build(0)
    mags = sorted(r.mag for r in records if r.hist > 0)
    threshold = mags[len(mags) // 250] + 1
    records = build(threshold)

    peak = int(np.max(np.abs(np.rint(case.signal))))
    faded = sum(r.fade for r in records)
    check(len(records) == pulses * positions, "workload record count")
    check(0 < faded < len(records) // 50, "workload fade count %d" % faded)
    check(peak >= FULL_SCALE, "workload does not reach full scale")
    return case, ("range 2,048, 5 pulses with period %d (6 words between windows), threshold %d, %d faded records, "
                  "input peak %d, peak record %d") % (period, threshold, faded, peak, case.record_peak)


def case_r1():
    case = Case("r1", 2)
    positions = 32
    start_offset = 5
    pulses = 6
    period = 277
    check(period % D != 0, "r1 period")
    word = case.configure(range=positions, start_offset=start_offset, leak=2)
    for m in range(pulses):
        case.pulse(word + m * period)
    length = word + pulses * period + TAIL
    scene = Scene(case.rng, positions, per_frequency([1900, 1850, 1800, 1750]))
    strains = [strain_wave(positions, m, slope=0.4) for m in range(pulses)]
    paint_pulses(case, scene, strains, [start_offset] * pulses, end=length)
    case.add_noise(4)
    case.finish(length)
    case.run()

    # Show that a CIC without clearing would give other records at positions 0 to 2
    signed = model.wrap_array(case.codes(), 14)
    for m in range(1, pulses):
        first = word + m * period + start_offset
        cleared = model.channelize(signed[first:], STEPS, OFFSETS, 3)
        running = model.channelize(signed[first - 3 * D:], STEPS, OFFSETS, 6)
        check(all(cleared[0][f] != running[0][f][3:] for f in range(NUM_FREQ)), "r1 pulse %d insensitive" % m)
    return case, "range 32, start offset 5, %d pulses with period %d (%d mod %d), signal before every window" % (
        pulses, period, period % D, D)


def case_r2():
    case = Case("r2", 3)
    positions = 32
    pulses = 5
    period = 300
    step_position = 12
    phase_position = 20
    word = case.configure(range=positions, start_offset=0, leak=1)
    for m in range(pulses):
        case.pulse(word + m * period)
    length = word + pulses * period + TAIL

    # Amplitude step at one position, phase step at another from pulse 3 on
    scene = Scene(case.rng, positions, per_frequency([2000, 2000, 2000, 2000]), low=1.0)
    for f in range(NUM_FREQ):
        scene.phase[f][:] = 0.7 * f
        scene.amplitude[f][:step_position] = 500
    strains = []
    for m in range(pulses):
        strain = np.zeros(positions)
        if m >= 3:
            strain[phase_position:] = 0.8
        strains.append(strain)
    paint_pulses(case, scene, strains, [0] * pulses, end=length)
    case.finish(length)
    records = case.run()

    jumps = [r.angle for r in pulse_records(records, 3)[phase_position - 1:phase_position + 4]]
    check(jumps[0] == 0 and all(a > 0 for a in jumps[1:4]), "r2 phase step response %s" % jumps)
    return case, ("range 32, %d pulses, amplitude step x4 at position %d, phase step of 0.8 rad at position %d "
                  "in pulse 3 (product angles %s around it)") % (pulses, step_position, phase_position, jumps)


def case_r3():
    case = Case("r3", 4)
    positions = 24
    raised = 40
    start_offset = 7
    period = 420
    long_period = model.MAX_RANGE * D + 40
    retune = STEPS[1] + 42950
    word = case.configure(range=positions, start_offset=start_offset, leak=2)

    # Pulses 0 to 2, retune and range raise, pulses 3 to 6, same-value offset write, pulses 7 and 8
    starts = [word + m * period for m in range(3)]
    case.next_op = starts[-1] + period
    case.write(model.ADDR_NCO_STEP + 1, retune)
    case.write(model.ADDR_RANGE, raised)
    word = case.ready()
    starts += [word + m * period for m in range(4)]
    case.next_op = starts[-1] + period
    case.write(model.ADDR_START_OFFSET, start_offset)
    word = case.ready()
    starts += [word + m * period for m in range(2)]

    # NCO_OFFSET_2 written alone, pulses 9 and 10
    case.next_op = starts[-1] + period
    case.write(model.ADDR_NCO_OFFSET + 2, R3_OFFSETS[2])
    word = case.ready()
    starts += [word + m * period for m in range(2)]
    offsets_of_pulse = [start_offset] * len(starts)

    # Leave every setting away from its reset value, then rst_n
    case.next_op = starts[-1] + period
    stale = [(model.ADDR_NCO_OFFSET + f, R3_OFFSETS[f]) for f in range(NUM_FREQ)]
    stale += [(model.ADDR_GAIN + f, gain) for f, gain in enumerate((96, 160, 200, 64)[:NUM_FREQ])]
    stale += [(model.ADDR_THRESHOLD, 0xFFFFFF), (model.ADDR_LEAK, 9), (model.ADDR_RANGE, 100),
              (model.ADDR_START_OFFSET, 99)]
    for address, value in stale:
        case.write(address, value)
    case.read(model.ADDR_NCO_OFFSET + 1, R3_OFFSETS[1])
    reset = case.reset(note="rst_n: every setting returns to its reset value, and only the steps and enable "
                            "are written before the next pulses")
    spare = case.next_op
    case.next_op += OP_SPACING
    case.read(model.ADDR_NCO_OFFSET + 1, 0)
    case.read(model.ADDR_RANGE, model.MAX_RANGE)

    # Pulses 11 to 13 with only the steps and enable written
    for f in range(NUM_FREQ):
        case.write(model.ADDR_NCO_STEP + f, STEPS[f])
    case.write(model.ADDR_CONTROL, 1)
    word = case.ready()
    after = len(starts)
    starts += [word + m * long_period for m in range(3)]
    offsets_of_pulse += [0] * 3

    for s in starts:
        case.pulse(s)
    length = starts[-1] + long_period + TAIL
    scene = Scene(case.rng, model.MAX_RANGE, per_frequency([1800, 1800, 1800, 1800]))
    strains = [strain_wave(model.MAX_RANGE, m, slope=0.6) for m in range(len(starts))]
    paint_pulses(case, scene, strains, offsets_of_pulse, end=length)
    case.add_noise(4)
    case.finish(length)
    records = case.run()

    hists = [pulse_records(records, m)[0].hist for m in range(len(starts))]
    check(hists == [0, 1, 2, 0, 1, 2, 2, 0, 1, 0, 1, 0, 1, 2], "r3 history states %s" % hists)
    check(len(pulse_records(records, 3)) == raised and len(pulse_records(records, 2)) == positions, "r3 ranges")
    check(len(pulse_records(records, after)) == model.MAX_RANGE, "r3 range after rst_n")
    check(any(r.phase for r in pulse_records(records, 2)), "r3 accumulators before the retune are zero")
    check(all(r.phase == 0 and r.quality == 0x40 for r in pulse_records(records, 3)), "r3 pulse 3 not fresh")

    # A setting that rst_n left alone must change the records after it
    words = case.words()
    tail = [r.word() for r in records if r.pulse >= after]
    for address, value in stale:
        kept = sorted(case.ops + [Op(model.OP_WRITE, spare, address, value)], key=lambda op: op.start)
        other = [r.word() for r in model.DasModel().run(words, kept) if r.pulse >= after]
        check(other != tail, "r3: a stale 0x%02x after rst_n gives the same records" % address)
    return case, ("range 24 for pulses 0-2, then NCO_STEP_1 + 42,950 (1 kHz) and RANGE 40 for pulses 3-6, "
                  "a same-value START_OFFSET write for pulses 7-8, NCO_OFFSET_2 alone for pulses 9-10, "
                  "%d settings written and rst_n at word %d, then only steps and enable for pulses 11-13 "
                  "at range 2,048; history states %s") % (len(stale), reset.start, "".join(str(h) for h in hists))


def case_r4():
    case = Case("r4", 5)
    positions = 1280 // D
    start_offset = 3
    pulses = 7
    period = start_offset + positions * D
    gains = (64, 200, 0, 255)[:NUM_FREQ]
    scene = Scene(case.rng, positions, per_frequency([2000, 1950, 1900, 1850]), low=0.3)
    for first in (30, 77, 121):
        for f in range(NUM_FREQ):
            scene.fade(f, first, 2, 0.15)

    def build(threshold, leak):
        case.ops = []
        case.starts = []
        case.signal = np.zeros(0)
        case.level = np.zeros(0, dtype=np.int64)
        case.next_op = FIRST_OP
        word = case.configure(range=positions, start_offset=start_offset, threshold=0, leak=4)
        starts = [word + m * period for m in range(pulses)]
        for s in starts:
            case.pulse(s, width=2)

        # Settings written during pulses 2 and 4, after their first records
        case.next_op = starts[2] + 80
        for f, gain in enumerate(gains):
            case.write(model.ADDR_GAIN + f, gain)
        case.write(model.ADDR_THRESHOLD, threshold)
        check(case.ready() <= starts[3], "r4 writes overlap pulse 3")
        case.next_op = starts[4] + 80
        case.write(model.ADDR_LEAK, leak)
        check(case.ready() <= starts[5], "r4 write overlaps pulse 5")

        length = starts[-1] + period + TAIL
        strains = [strain_wave(positions, m, slope=0.5, event=(90, 12, 1.2, 4)) for m in range(pulses)]
        paint_pulses(case, scene, strains, [start_offset] * pulses, end=length)
        case.rng.seed(55)
        case.add_noise(5)
        case.finish(length)
        return case.run()

    records = build(0, 1)
    mags = sorted(r.mag for r in records if r.pulse >= 3)
    threshold = mags[len(mags) // 40] + 1
    records = build(threshold, 1)

    # The pulses before the writes must not see them
    early = [r.fade for r in records if r.pulse < 3]
    late = [r.fade for r in records if r.pulse >= 3]
    check(not any(early) and any(late), "r4 fades")
    last = [pulse_records(records, m)[-1].last_word for m in range(pulses)]
    firsts = [pulse_records(records, m)[0].last_word for m in range(pulses)]
    check(all(firsts[m + 1] - last[m] == D + start_offset for m in range(pulses - 1)), "r4 pulses not back to back")
    return case, ("range %d, start offset 3, %d back-to-back pulses; gains %s and threshold %d "
                  "written during pulse 2, LEAK 1 during pulse 4; %d faded records from pulse 3 on") % (
        positions, pulses, "/".join(str(g) for g in gains), threshold, sum(late))


def case_fade():
    case = Case("fade", 6)
    positions = 32
    pulses = 7
    period = 400
    threshold = FADE_THRESHOLD
    gains = FADE_GAINS[:NUM_FREQ]
    word = case.configure(range=positions, start_offset=0, threshold=threshold, leak=2, gains=gains)
    starts = [word + m * period for m in range(pulses)]
    for s in starts:
        case.pulse(s)
    length = starts[-1] + period + TAIL

    scene = Scene(case.rng, positions, per_frequency([FADE_AMPLITUDE] * 4), low=0.8)
    strains = [strain_wave(positions, m, slope=0.5) for m in range(pulses)]
    noise = np.array([case.rng.randint(-3, 3) for _ in range(length)], dtype=float)

    # Magnitude targets: (pulse, position, offset from the threshold)
    targets = {
        1: [(6, -1), (13, 0), (20, 1)],
        2: [(6, 0), (13, 1), (20, -1), (27, -1)],
        3: [(6, 1), (13, -1), (20, 0), (27, -1)],
        4: [(6, -1), (13, -1), (27, 0)],
        5: [(6, 1), (20, -1), (27, 1)],
    }
    scales = [np.ones(positions) for _ in range(pulses)]

    def magnitude(m, p, history):
        samples = pulse_samples(m)
        rec_i, rec_q = model.channelize(samples, STEPS, OFFSETS, positions)
        products = [model.conj_product(rec_i[f][p], rec_q[f][p], history[f][p][0], history[f][p][1])
                    for f in range(NUM_FREQ)]
        s_re, s_im = model.combine(products, gains)
        return model.cordic(s_re, s_im)[1]

    def pulse_samples(m):
        begin = starts[m]
        end = begin + positions * D
        signal = np.zeros(end - begin)
        n = np.arange(positions * D)
        p = n // D
        for f in range(NUM_FREQ):
            turn = ((n * STEPS[f]) % (1 << 32)) / float(1 << 32)
            signal += scene.amplitude[f][p] * scales[m][p] * np.cos(2 * np.pi * turn + scene.phase[f][p] + strains[m][p])
        signal += noise[begin:end]
        samples = np.clip(np.rint(signal), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
        return samples

    # Bisect the region scale of a target, then step it finely together with
    # the scale of the lead position alone, whose samples reach the record
    # only through the first taps of the CIC and so move the magnitude in
    # smaller steps
    def settle(m, p, target, history):
        region = slice(p - 3, p + 1)
        low, high = 0.02, 3.0
        for _ in range(40):
            scales[m][region] = (low + high) / 2
            if magnitude(m, p, history) < target:
                low = (low + high) / 2
            else:
                high = (low + high) / 2
        centre = (low + high) / 2
        for j in range(81):
            lead = 1 + (j + 1) // 2 * 0.005 * (1 if j % 2 else -1)
            for k in range(200):
                trial = centre * (1 + (k // 2 + 1) * 2e-6 * (1 if k % 2 else -1))
                scales[m][region] = trial
                scales[m][p - 3] = trial * lead
                if magnitude(m, p, history) == target:
                    return True
        return False

    history = None
    found = {}
    for m in range(pulses):
        for p, offset in targets.get(m, []):
            target = threshold + offset
            check(settle(m, p, target, history), "fade: no scale gives magnitude %d at pulse %d position %d" % (
                target, m, p))
            found[(m, p)] = target
        samples = pulse_samples(m)
        rec_i, rec_q = model.channelize(samples, STEPS, OFFSETS, positions)
        history = [[(rec_i[f][p], rec_q[f][p]) for p in range(positions)] for f in range(NUM_FREQ)]

    case.signal = np.zeros(0)
    case.level = np.zeros(0, dtype=np.int64)
    case.starts = []
    for s in starts:
        case.pulse(s)
    paint_pulses(case, scene, strains, [0] * pulses, scales=scales, end=length)
    case.finish(length)
    case.signal += noise
    records = case.run()

    for (m, p), target in found.items():
        record = pulse_records(records, m)[p]
        check(record.mag == target, "fade: pulse %d position %d has magnitude %d, not %d" % (m, p, record.mag, target))
        check(record.fade == (1 if target < threshold else 0), "fade flag at pulse %d position %d" % (m, p))
    held = [(m, p) for (m, p), t in found.items() if t < threshold and m >= 2]
    for m, p in held:
        check(pulse_records(records, m)[p].phase == pulse_records(records, m - 1)[p].phase, "fade hold")

    # Every set bit of the threshold must decide some fade
    faded = [r for r in records if r.fade]
    for bit in range(24):
        if threshold >> bit & 1:
            check(any(r.mag >= threshold - (1 << bit) for r in faded), "fade: threshold bit %d decides no fade" % bit)
    return case, ("range 32, %d pulses, threshold 0x%x, gains %s, %d positions engineered to magnitudes thr-1, thr, "
                  "thr+1, %d faded records") % (pulses, threshold, "/".join(str(g) for g in gains), len(found), len(faded))


def case_collide():
    case = Case("collide", 7)
    start_offset = 2
    segments = [16, 1024, 40]
    scene_positions = max(segments)
    scene = Scene(case.rng, scene_positions, per_frequency([1900, 1900, 1900, 1900]))
    word = case.configure(range=segments[0], start_offset=start_offset, leak=3)

    starts = []
    note_op = None
    for number, positions in enumerate(segments):
        if number > 0:
            case.next_op = starts[-1] + start_offset + segments[number - 1] * D + 50
            case.write(model.ADDR_RANGE, positions)
            word = case.ready()
        # Periods with every remainder modulo D, back to back plus 0 to D - 1 words
        gaps = list(range(D))
        base = start_offset + positions * D
        if positions == 40:
            base = max(base, 15 + model.WRITE_WINDOW + 1)
        s = word
        segment_starts = [s]
        for gap in gaps:
            s += base + gap
            segment_starts.append(s)
        starts += segment_starts
        if positions == 40:
            # NCO write 15 words after an accepted pulse start
            accepted = segment_starts[4]
            note_op = case.write(model.ADDR_NCO_STEP + 2, STEPS[2] + 1000, at=accepted + 15,
                                 note="write 15 words after the accepted pulse start at word %d: "
                                      "the model applies it after that acceptance, so the next pulse "
                                      "takes it with no history" % accepted)
    for s in starts:
        case.pulse(s)
    length = starts[-1] + start_offset + segments[-1] * D + TAIL
    strains = [strain_wave(scene_positions, m, slope=0.3) for m in range(len(starts))]
    paint_pulses(case, scene, strains, [start_offset] * len(starts), end=length)
    case.add_noise(4)
    case.finish(length)
    case.ops.sort(key=lambda op: op.start)
    records = case.run()

    periods = [b - a for a, b in zip(starts, starts[1:])]
    hists = [pulse_records(records, m)[0].hist for m in range(len(starts))]
    segment = [0, 1] + [2] * (D - 1)
    check(hists == segment + segment + [0, 1, 2, 2, 2, 0, 1] + [2] * (D - 6), "collide history %s" % hists)
    return case, ("ranges 16, 1,024 and 40, start offset 2, %d pulses each with periods back to back plus 0 to %d "
                  "words (remainders %s mod %d); NCO_STEP_2 written 15 words after pulse %d; history states %s") % (
        D + 1, D - 1, sorted(set(p % D for p in periods)), D, starts.index(note_op.start - 15),
        "".join(str(h) for h in hists))


def case_overrun():
    case = Case("overrun", 8)
    positions = 32
    start_offset = 40
    window = start_offset + positions * D
    word = case.configure(range=positions, start_offset=start_offset, control=0)

    # A start with enable at 0 sets no flag
    case.pulse(word)
    case.next_op = word + 20
    case.read(model.ADDR_STATUS, 0)
    case.write(model.ADDR_CONTROL, 1)
    first = case.ready()

    # Starts during the start offset, during the window and at its last word
    starts = [first]
    case.pulse(first)
    case.pulse(first + 17)
    case.pulse(first + start_offset + 100)
    case.pulse(first + window - 1, width=5)
    second = first + window + 150
    starts.append(second)
    case.pulse(second)
    case.next_op = second + window + 20
    case.read(model.ADDR_STATUS, 1)
    case.write(model.ADDR_STATUS, 1)
    case.read(model.ADDR_STATUS, 0)

    # Back-to-back starts are not overruns
    third = case.ready()
    starts += [third, third + window, third + 2 * window]
    for s in starts[2:]:
        case.pulse(s)
    case.next_op = starts[-1] + window + 20
    case.read(model.ADDR_STATUS, 0)
    length = case.next_op + model.WRITE_WINDOW + TAIL

    scene = Scene(case.rng, positions, per_frequency([1900, 1900, 1900, 1900]))
    strains = [strain_wave(positions, m, slope=0.5) for m in range(len(starts))]
    case.starts = starts
    paint_pulses(case, scene, strains, [start_offset] * len(starts), end=length)
    case.add_noise(4)
    case.finish(length)
    records = case.run()
    check(len(records) == len(starts) * positions, "overrun record count")
    return case, ("range 32, start offset 40; starts with enable 0, during the offset, in the window and at its "
                  "last word (held 5 words) are ignored; STATUS reads 0, 1, then 0 after the W1C, and 0 after "
                  "back-to-back pulses; %d pulses accepted") % len(starts)


def case_faded():
    case = Case("faded", 10)
    positions = 32
    window = positions * D
    above = 0xFFFFFF
    status = model.ADDR_STATUS
    starts = []

    def add_pulses(count=1, period=window + 60):
        word = case.ready()
        for m in range(count):
            starts.append(word + m * period)
        case.next_op = starts[-1] + window + model.LATENCY_MAX + 20

    # No-history pulse under the threshold, then a pulse with history under it
    case.configure(range=positions, start_offset=0, threshold=above, leak=2)
    add_pulses()
    case.read(status, 0)
    add_pulses()
    case.read(status, 0x10)

    # Pulses without fades, and writes without bit 4, keep the flag
    case.write(model.ADDR_THRESHOLD, 0)
    add_pulses(2)
    case.read(status, 0x10)
    case.write(status, 0)
    case.read(status, 0x10)
    case.write(status, 0xFFFFFFEF)
    case.read(status, 0x10)
    case.write(status, 0x10)
    case.read(status, 0)

    # A restart keeps the flag, and the no-history pulse after it sets none
    case.write(model.ADDR_THRESHOLD, above)
    add_pulses()
    case.read(status, 0x10)
    case.write(model.ADDR_CONTROL, 5)
    case.read(status, 0x10)
    case.write(status, 0x10)
    case.read(status, 0)
    add_pulses()
    case.read(status, 0)
    add_pulses()
    case.read(status, 0x10)

    # BIST keeps the flag
    case.next_op = case.ready()
    bist = case.write(model.ADDR_CONTROL, 8)
    case.next_op = bist.effective + model.BIST_CYCLES_MAX + 1
    case.read(status, 0x14)
    case.write(status, 0x10)
    case.read(status, 0x04)
    length = case.next_op + model.WRITE_WINDOW + TAIL

    for s in starts:
        case.pulse(s)
    scene = Scene(case.rng, positions, per_frequency([1900, 1900, 1900, 1900]))
    strains = [strain_wave(positions, m, slope=0.5) for m in range(len(starts))]
    paint_pulses(case, scene, strains, [0] * len(starts), end=length)
    case.add_noise(4)
    case.finish(length)
    records = case.run()

    fades = [[r.fade for r in pulse_records(records, m)] for m in range(len(starts))]
    hists = [pulse_records(records, m)[0].hist for m in range(len(starts))]
    check(hists == [0, 1, 2, 2, 2, 0, 1], "faded history states %s" % hists)
    check([sum(f) for f in fades] == [0, positions, 0, 0, positions, 0, positions], "faded fade counts")
    peak = max(r.mag for r in records if r.hist > 0)
    check(peak < above // 16, "faded: magnitude %d near the threshold" % peak)
    return case, ("range 32, %d pulses; threshold 0x%x (magnitudes up to %d) for a no-history pulse and a fading "
                  "pulse, 0 for two more; STATUS writes of 0 and 0xffffffef keep bit 4, 0x10 clears it; a restart "
                  "and BIST keep it, and the no-history pulse after the restart sets none") % (
        len(starts), above, peak)


def case_offset():
    case = Case("offset", 9)
    positions = 24
    start_offset = 4
    pulses = 4
    period = 250
    word = case.configure(range=positions, start_offset=start_offset, control=3)
    for m in range(pulses):
        case.pulse(word + m * period)
    length = word + pulses * period + TAIL
    scene = Scene(case.rng, positions, per_frequency([2300, 2300, 2300, 2300]), low=0.9)
    strains = [strain_wave(positions, m, slope=0.5) for m in range(pulses)]
    paint_pulses(case, scene, strains, [start_offset] * pulses, end=length)
    case.add_noise(4)
    case.finish(length)

    # The same stream in two's complement with offset_binary 0 must give the same records
    twos = model.DasModel().run([int(w) for w in (case.level << 14) | case.codes()],
                                [op if op.address != model.ADDR_CONTROL else Op(model.OP_WRITE, op.start, op.address, 1)
                                 for op in case.ops])
    case.offset_binary_file = True
    records = case.run()
    check([r.word() for r in records] == [r.word() for r in twos], "offset records differ from two's complement")
    codes = case.codes()
    check(0 in codes and 0x3FFF in codes, "offset does not reach both ends of the code range")
    return case, "range 24, %d pulses, offset-binary codes 0x0000 to 0x3fff, same records as two's complement" % pulses


def full_scale_records():
    """Records of a DC input at either end of the ADC range, mixed with the table's largest value"""
    gain = D ** model.CIC_STAGES
    return [model.round_record(((sample * 32767) >> 11) * gain) for sample in (FULL_SCALE, -FULL_SCALE - 1)]


def case_fullscale():
    case = Case("fullscale", 12)
    positions = 128
    pulses = 5
    period = positions * D + 40

    # All NCOs turn one table step a sample, a third of a turn apart, and the
    # input is a clipped tone at that rate. The records come within a few
    # counts of the full-scale DC bound where the tone peaks on the NCO
    # phase. At so low a rate the record angle follows the NCO, so the
    # products' angles stay near 0 or half a turn, and the case checks the
    # size of the records more than their phase.
    step = 1 << 22
    steps = [step] * NUM_FREQ
    offsets = [(f << 32) // NUM_FREQ for f in range(NUM_FREQ)]
    word = case.configure(steps=steps, offsets=offsets, gains=(255,) * NUM_FREQ, range=positions, start_offset=0,
                          leak=2)
    starts = [word + m * period for m in range(pulses)]
    for s in starts:
        case.pulse(s)
    length = starts[-1] + period + TAIL

    # Paint the tone with a phase that drifts along the fiber and from pulse to pulse
    case.grow(length)
    for m, begin in enumerate(starts):
        end = starts[m + 1] if m + 1 < pulses else length
        n = np.arange(begin, end) - begin
        p = np.clip(n // D, 0, positions - 1)
        strain = strain_wave(positions, m, slope=0.7, event=(64, 20, 1.5, 3))
        turn = (n * step % (1 << 32)) / float(1 << 32)
        case.signal[begin:end] = 1.05 * FULL_SCALE * np.cos(2 * np.pi * turn + strain[p])
    case.finish(length)
    records = case.run()

    high, low = full_scale_records()
    peak = case.record_peak
    check(len(records) == pulses * positions, "fullscale record count")
    check(0.99 * high <= peak <= -low, "fullscale: peak record %d, full-scale DC records %d and %d" % (peak, high, low))
    check(peak < 32767, "fullscale: peak record %d saturates" % peak)
    return case, ("range %d, %d pulses of a clipped full-scale tone at the NCO rate, gains 255; peak record %d "
                  "(%.3f of the 16-bit range), full-scale DC records %d and %d") % (
        positions, pulses, peak, peak / 32768.0, high, low)


CASES = [case_workload, case_r1, case_r2, case_r3, case_r4, case_fade, case_collide, case_overrun, case_offset,
         case_faded]

# Only the three-frequency level has the full-scale case, because its
# record shift is new and the four-frequency files stay as released
LEVEL_CASES = {4: CASES, 3: CASES + [case_fullscale]}


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of each chip level from the reference model")
    parser.add_argument("names", nargs="*", help="cases to write, default all")
    parser.add_argument("--num-freq", type=int, choices=model.LEVELS, action="append",
                        help="chip level by its number of frequencies, default every level")
    args = parser.parse_args()
    begin = time.time()
    total_bytes = 0
    for num_freq in args.num_freq or model.LEVELS:
        select_level(num_freq)
        folder = FOLDERS[num_freq]
        print("level of %d frequencies, D = %d, record shift %d, into %s" % (
            NUM_FREQ, D, model.RECORD_SHIFT, os.path.relpath(folder)))
        for build in LEVEL_CASES[num_freq]:
            name = build.__name__[len("case_"):]
            if args.names and name not in args.names:
                continue
            started = time.time()
            case, summary = build()
            words = case.save()
            size = sum(os.path.getsize(os.path.join(folder, name + suffix))
                       for suffix in (".adc.hex", ".ops.hex", ".exp.hex"))
            total_bytes += size
            print("%-9s %6d words %5d records %4d ops %8d bytes %5.1f s  %s" % (
                name, words, len(case.records), len(case.ops), size, time.time() - started, summary))
    print("generated in %.1f s, %d bytes" % (time.time() - begin, total_bytes))


if __name__ == "__main__":
    main()
