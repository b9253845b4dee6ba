#!/usr/bin/env python3
"""DAS demodulator reference model"""

import argparse
import math
import os
import sys

import numpy as np

MAX_RANGE = 2048
CIC_STAGES = 4
CIC_WIDTH = 30

# Test case timing, in ADC words
WRITE_WINDOW = 300
LATENCY_MAX = 47
RECORD_BYTES = 4
BIST_CYCLES_MIN = 10240
BIST_CYCLES_MAX = 10600

# Register map
ADDR_ID = 0x00
ADDR_CONTROL = 0x01
ADDR_STATUS = 0x02
ADDR_BIST_FAIL = 0x03
ADDR_RANGE = 0x04
ADDR_START_OFFSET = 0x05
ADDR_THRESHOLD = 0x06
ADDR_LEAK = 0x07
ADDR_NCO_STEP = 0x08
ADDR_NCO_OFFSET = 0x10
ADDR_GAIN = 0x18

# Case file opcodes
OP_WRITE = 0x01
OP_READ = 0x02
OP_RESET = 0x03
OP_END = 0xFF

CORDIC_ITERATIONS = 16
CORDIC_ANGLES = [round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(CORDIC_ITERATIONS)]

LEVELS = (4, 3)


def set_level(num_freq):
    """Select the number of probe frequencies; every size that depends on it follows"""
    global NUM_FREQ, D, RECORD_SHIFT, ID_VALUE, PULSE_SETTINGS
    if num_freq not in LEVELS:
        raise ValueError("no chip level with %d frequencies" % num_freq)
    NUM_FREQ = num_freq
    D = 2 * num_freq

    # Two bits above the CIC gain D^4: 14 at D = 8, 13 at D = 6
    RECORD_SHIFT = (D ** CIC_STAGES - 1).bit_length() + 2
    ID_VALUE = 0xDA5D0100 | num_freq

    # Settings that the units downstream load with the first record of a pulse
    PULSE_SETTINGS = [ADDR_THRESHOLD, ADDR_LEAK] + [ADDR_GAIN + f for f in range(num_freq)]


set_level(4)


class ModelError(Exception):
    """Stimulus whose outcome the specification leaves open"""


def quarter_table():
    # Round half away from zero; every entry is positive
    return [int(math.floor(32767 * math.sin(2 * math.pi * (j + 0.5) / 1024) + 0.5)) for j in range(256)]


QUARTER = quarter_table()


def sine(index):
    quadrant = (index >> 8) & 3
    j = index & 0xFF
    if quadrant == 0:
        return QUARTER[j]
    if quadrant == 1:
        return QUARTER[255 - j]
    if quadrant == 2:
        return -QUARTER[j]
    return -QUARTER[255 - j]


def cosine(index):
    return sine((index + 256) & 1023)


SINE = np.array([sine(i) for i in range(1024)], dtype=np.int64)
COSINE = np.array([cosine(i) for i in range(1024)], dtype=np.int64)


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap_array(values, bits):
    half = 1 << (bits - 1)
    return ((values + half) & ((1 << bits) - 1)) - half


def cic_kernel():
    taps = [1]
    for _ in range(CIC_STAGES):
        taps = np.convolve(taps, [1] * D).tolist()
    return [int(t) for t in taps]


def round_record(y):
    r = (y + (1 << (RECORD_SHIFT - 1))) >> RECORD_SHIFT
    return max(-32768, min(32767, r))


def mixer_outputs(samples, step, offset):
    """Return the 18-bit I and Q mixer outputs for samples n = 0, 1, ..."""
    s = np.asarray(samples, dtype=np.int64)
    n = np.arange(len(s), dtype=np.uint64)
    phase = (np.uint64(offset) + n * np.uint64(step)) & np.uint64(0xFFFFFFFF)
    index = (phase >> np.uint64(22)).astype(np.int64)
    ui = (s * COSINE[index]) >> 11
    uq = (s * -SINE[index]) >> 11
    return ui, uq


def cic_decimate(u, positions):
    """Recursive CIC with cleared state and 30-bit wrapping registers"""
    # Integrators at the sample rate
    value = np.asarray(u, dtype=np.int64)[:positions * D]
    for _ in range(CIC_STAGES):
        value = wrap_array(np.cumsum(value), CIC_WIDTH)

    # Combs at the position rate
    value = value[D - 1::D]
    for _ in range(CIC_STAGES):
        delayed = np.concatenate(([0], value[:-1]))
        value = wrap_array(value - delayed, CIC_WIDTH)
    return value


def cic_direct(u, positions):
    """Direct convolution of the CIC, for checking the recursive form"""
    taps = cic_kernel()
    out = []
    for p in range(positions):
        end = p * D + D - 1
        total = 0
        for k, tap in enumerate(taps):
            if end - k >= 0:
                total += tap * int(u[end - k])
        out.append(total)
    return out


def channelize(samples, steps, offsets, positions):
    """Return I[f][p] and Q[f][p] of one pulse from its window samples"""
    records_i = []
    records_q = []
    for f in range(NUM_FREQ):
        ui, uq = mixer_outputs(samples[:positions * D], steps[f], offsets[f])
        yi = cic_decimate(ui, positions)
        yq = cic_decimate(uq, positions)
        records_i.append([round_record(int(y)) for y in yi])
        records_q.append([round_record(int(y)) for y in yq])
    return records_i, records_q


def conj_product(i, q, ih, qh):
    re = (i * ih + q * qh) >> 8
    im = (q * ih - i * qh) >> 8
    return re, im


def combine(products, gains):
    total_re = 0
    total_im = 0
    for (re, im), gain in zip(products, gains):
        total_re += (re * gain) >> 7
        total_im += (im * gain) >> 7
    return total_re, total_im


def cordic(s_re, s_im):
    """Vectoring CORDIC: angle in 1/65,536 turn (signed) and magnitude"""
    if s_re < 0:
        x, y, z = -s_re, -s_im, 0x8000
    else:
        x, y, z = s_re, s_im, 0
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
    return sext(z, 16), x >> 4


def magnitude_code(avg):
    if avg < 2:
        return 0
    m = avg.bit_length() - 1
    return 2 * m + ((avg >> (m - 1)) & 1)


class Op:
    def __init__(self, code, start, address=0, data=0, note=None):
        self.code = code
        self.start = start
        self.address = address
        self.data = data
        self.note = note
        self.result = None

    @property
    def effective(self):
        return self.start + WRITE_WINDOW

    def word(self):
        word = (self.code << 72) | ((self.start & 0xFFFFFF) << 48)
        return word | ((self.address & 0xFF) << 40) | (self.data & 0xFFFFFFFF)


class Record:
    def __init__(self, pulse, position, last_word, hist, phase, quality, angle, mag, fade):
        self.pulse = pulse
        self.position = position
        self.last_word = last_word
        self.hist = hist
        self.phase = phase
        self.quality = quality
        self.angle = angle
        self.mag = mag
        self.fade = fade

    def word(self):
        first = 1 if self.position == 0 else 0
        return ((self.last_word & 0xFFFFFF) << 40) | (first << 39) | ((self.phase & 0xFFFFFF) << 8) | self.quality


class Pulse:
    def __init__(self, number, start_word, hist, settings):
        self.number = number
        self.start_word = start_word
        self.hist = hist
        self.settings = settings

    @property
    def first_word(self):
        return self.start_word + self.settings["start_offset"]

    @property
    def last_word(self):
        return self.first_word + self.settings["range"] * D - 1


class DasModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.reset_registers()
        self.iq_memory = [[None] * MAX_RANGE for _ in range(NUM_FREQ)]
        self.phase_memory = [None] * MAX_RANGE
        self.pulses = []
        self.fade_moments = []
        self.record_peak = 0

    def reset_registers(self):
        """What rst_n clears: registers, flags and history state, not the memories"""
        self.regs = {
            "enable": 0,
            "offset_binary": 0,
            "range": MAX_RANGE,
            "start_offset": 0,
            "threshold": 0,
            "leak": 4,
            "steps": [0] * NUM_FREQ,
            "offsets": [0] * NUM_FREQ,
            "gains": [128] * NUM_FREQ,
        }
        self.overrun = 0
        self.faded = 0
        self.bist_done = 0
        self.hist_count = 0

    def snapshot(self):
        regs = self.regs
        return {
            "range": regs["range"],
            "start_offset": regs["start_offset"],
            "threshold": regs["threshold"],
            "leak": regs["leak"],
            "steps": list(regs["steps"]),
            "offsets": list(regs["offsets"]),
            "gains": list(regs["gains"]),
        }

    # Register access
    def write(self, address, data):
        """Apply a register write; return 'restart' or 'bist' for datapath actions"""
        regs = self.regs
        data &= 0xFFFFFFFF
        action = None
        if address == ADDR_CONTROL:
            regs["enable"] = data & 1
            regs["offset_binary"] = (data >> 1) & 1
            if data & 8:
                action = "bist"
            elif data & 4:
                action = "restart"
        elif address == ADDR_STATUS:
            if data & 1:
                self.overrun = 0
            if data & 0x10:
                self.faded = 0
        elif address == ADDR_RANGE:
            regs["range"] = min(MAX_RANGE, max(16, data))
            self.hist_count = 0
        elif address == ADDR_START_OFFSET:
            regs["start_offset"] = data & 0xFFFF
            self.hist_count = 0
        elif address == ADDR_THRESHOLD:
            regs["threshold"] = data & 0xFFFFFF
        elif address == ADDR_LEAK:
            regs["leak"] = data & 0xF
        elif ADDR_NCO_STEP <= address < ADDR_NCO_STEP + NUM_FREQ:
            regs["steps"][address - ADDR_NCO_STEP] = data
            self.hist_count = 0
        elif ADDR_NCO_OFFSET <= address < ADDR_NCO_OFFSET + NUM_FREQ:
            regs["offsets"][address - ADDR_NCO_OFFSET] = data
            self.hist_count = 0
        elif ADDR_GAIN <= address < ADDR_GAIN + NUM_FREQ:
            regs["gains"][address - ADDR_GAIN] = data & 0xFF
        if action is not None:
            self.hist_count = 0
        return action

    def read(self, address, bist_busy=0):
        regs = self.regs
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CONTROL:
            return regs["enable"] | (regs["offset_binary"] << 1)
        if address == ADDR_STATUS:
            return self.overrun | (bist_busy << 1) | (self.bist_done << 2) | (self.faded << 4)
        if address == ADDR_RANGE:
            return regs["range"]
        if address == ADDR_START_OFFSET:
            return regs["start_offset"]
        if address == ADDR_THRESHOLD:
            return regs["threshold"]
        if address == ADDR_LEAK:
            return regs["leak"]
        if ADDR_NCO_STEP <= address < ADDR_NCO_STEP + NUM_FREQ:
            return regs["steps"][address - ADDR_NCO_STEP]
        if ADDR_NCO_OFFSET <= address < ADDR_NCO_OFFSET + NUM_FREQ:
            return regs["offsets"][address - ADDR_NCO_OFFSET]
        if ADDR_GAIN <= address < ADDR_GAIN + NUM_FREQ:
            return regs["gains"][address - ADDR_GAIN]
        return 0

    # Pulse processing
    def accept(self, start_word):
        hist = min(self.hist_count, 2)
        self.hist_count += 1
        pulse = Pulse(len(self.pulses), start_word, hist, self.snapshot())
        self.pulses.append(pulse)
        return pulse

    def process_pulse(self, pulse, samples):
        """Run one pulse (signed samples n = 0 to RANGE * D - 1) and update both memories"""
        settings = pulse.settings
        positions = settings["range"]
        rec_i, rec_q = channelize(samples, settings["steps"], settings["offsets"], positions)
        self.record_peak = max([self.record_peak] + [abs(r) for values in rec_i + rec_q for r in values])
        records = []
        for p in range(positions):
            products = []
            for f in range(NUM_FREQ):
                i = rec_i[f][p]
                q = rec_q[f][p]
                if pulse.hist > 0:
                    if self.iq_memory[f][p] is None:
                        raise ModelError("pulse %d reads unwritten history at position %d" % (pulse.number, p))
                    ih, qh = self.iq_memory[f][p]
                    products.append(conj_product(i, q, ih, qh))
                self.iq_memory[f][p] = (i, q)
            records.append(self.unwrap(pulse, p, products))
        return records

    def unwrap(self, pulse, p, products):
        settings = pulse.settings
        last_word = pulse.first_word + p * D + D - 1
        if pulse.hist == 0:
            acc, avg, fade, angle, mag = 0, 0, 0, None, None
        else:
            s_re, s_im = combine(products, settings["gains"])
            angle, mag = cordic(s_re, s_im)
            fade = 1 if mag < settings["threshold"] else 0
            if pulse.hist == 1:
                acc = 0 if fade else angle & 0xFFFFFFFF
                avg = mag
            else:
                acc, avg = self.phase_memory[p]
                if not fade:
                    acc = (acc + angle) & 0xFFFFFFFF
                avg = avg + ((mag - avg) >> settings["leak"])
        self.phase_memory[p] = (acc, avg)
        nohist = 1 if pulse.hist == 0 else 0
        quality = (fade << 7) | (nohist << 6) | magnitude_code(avg)
        return Record(pulse.number, p, last_word, pulse.hist, acc & 0xFFFFFF, quality, angle, mag, fade)

    # Stream
    def run(self, adc_words, ops):
        """Run a whole case: ADC words (pulse_start in bit 14) and operations

        A restart, BIST start or rst_n acts at the start of its window, and
        every other write or read at its end (WRITE_WINDOW words later), so
        the model stops where the outcome depends on the moment inside the
        window. A fading record sets STATUS.faded when it leaves, between its
        last word and LATENCY_MAX words later, and the model stops where that
        span meets the window of a STATUS read, a STATUS write of bit 4 or
        rst_n. Returns the records in output order and stores read results
        in op.result.
        """
        self.reset()
        words = np.asarray(adc_words, dtype=np.int64)
        count = len(words)
        level = (words >> 14) & 1
        edges = [int(k) for k in np.nonzero(level & (1 - np.concatenate(([0], level[:-1]))))[0]]
        ops = [op for op in ops if op.code != OP_END]
        self.check_windows(edges, ops)
        self.check_resets(ops)

        # Input conversion in both codings; offset_binary is chosen per pulse
        codes = words & 0x3FFF
        signed = {0: wrap_array(codes, 14), 1: wrap_array(codes ^ 0x2000, 14)}
        coding = []

        # Events in time order: datapath actions, pulse starts, register access
        events = []
        for k in edges:
            events.append((k, 1, 0, None))
        for n, op in enumerate(ops):
            action = op.code == OP_WRITE and op.address == ADDR_CONTROL and op.data & 0xC
            if action or op.code == OP_RESET:
                events.append((op.start, 0, n, op))
            else:
                events.append((op.effective, 2, n, op))
        events.sort(key=lambda e: (e[0], e[1], e[2]))

        records = []
        active = None
        pending = []
        bist = None
        bist_span = (-1, -1)
        for when, kind, _, op in events:
            # Which records a restart drops depends on its moment within the window
            if kind == 0 and active is not None and active.last_word + LATENCY_MAX + RECORD_BYTES >= op.start:
                raise ModelError("restart, BIST or reset at word %d while pulse %d is in flight" % (
                    op.start, active.number))
            if active is not None and when > active.last_word:
                records += pending
                active = None
            if bist is not None and when >= bist + BIST_CYCLES_MAX:
                bist = None
                self.bist_done = 1
                self.hist_count = 0

            if kind == 1:
                if bist is not None:
                    if when >= bist - WRITE_WINDOW + BIST_CYCLES_MIN:
                        raise ModelError("pulse start at word %d near the end of BIST" % when)
                    continue
                if not self.regs["enable"]:
                    continue
                if active is not None:
                    self.overrun = 1
                    continue
                active = self.accept(when)
                coding.append((active.number, self.regs["offset_binary"]))

                # Run the pulse at acceptance, so that STATUS accesses during it see its fades.
                # Every later event that could change its records raises ModelError.
                pending = self.finish(active, signed, coding)
                self.fade_moments += [(r.last_word, r.last_word + LATENCY_MAX) for r in pending if r.fade]
                continue

            if op.code == OP_RESET:
                self.settle_fades(op.start, op.start)
                self.reset_registers()
                bist = None
                bist_span = (-1, -1)
                continue

            if op.code == OP_READ:
                if op.address == ADDR_STATUS and op.start <= bist_span[1] and op.effective >= bist_span[0]:
                    raise ModelError("STATUS read at word %d while BIST may run" % op.start)
                if op.address == ADDR_STATUS:
                    self.settle_fades(op.start, op.effective)
                op.result = self.read(op.address)
                continue

            if op.address in PULSE_SETTINGS:
                for pulse in self.pulses:
                    if pulse.start_word < op.start <= pulse.first_word + D - 1 + LATENCY_MAX:
                        raise ModelError("write at word %d before the first record of pulse %d" % (
                            op.start, pulse.number))
            if op.address == ADDR_STATUS and op.data & 0x10:
                self.settle_fades(op.start, op.effective)
            before = self.regs["offset_binary"]
            action = self.write(op.address, op.data)
            if self.regs["offset_binary"] != before:
                for pulse in self.pulses:
                    if pulse.start_word <= op.effective and pulse.last_word >= op.start:
                        raise ModelError("offset_binary change at word %d during pulse %d" % (op.start, pulse.number))
            if action == "bist" and bist is None:
                bist = op.effective
                bist_span = (op.start, bist + BIST_CYCLES_MAX)
                self.bist_done = 0

        if active is not None:
            records += pending
        for record in records:
            if record.last_word + LATENCY_MAX + RECORD_BYTES >= count:
                raise ModelError("record at word %d leaves after the end of the stream" % record.last_word)
        return records

    def settle_fades(self, begin, end):
        """Set the faded flag for records that left before word begin"""
        later = []
        for first, last in self.fade_moments:
            if last < begin:
                self.faded = 1
            elif first > end:
                later.append((first, last))
            else:
                raise ModelError("fading record of word %d may leave inside the window at word %d" % (first, begin))
        self.fade_moments = later

    def check_windows(self, edges, ops):
        for op in ops:
            for k in edges:
                if op.start <= k <= op.effective:
                    raise ModelError("pulse start at word %d inside the window of the op at word %d" % (k, op.start))

    def check_resets(self, ops):
        for reset in ops:
            if reset.code != OP_RESET:
                continue
            for op in ops:
                if op.code != OP_RESET and op.start <= reset.start <= op.effective:
                    raise ModelError("reset at word %d inside the window of the op at word %d" % (reset.start, op.start))

    def samples_of(self, pulse, signed, coding):
        offset_binary = dict(coding)[pulse.number]
        stream = signed[offset_binary]
        samples = stream[pulse.first_word:pulse.last_word + 1]
        if len(samples) < pulse.settings["range"] * D:
            raise ModelError("pulse %d runs past the end of the stream" % pulse.number)
        return samples

    def finish(self, pulse, signed, coding):
        return self.process_pulse(pulse, self.samples_of(pulse, signed, coding))


# Case files
def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def load_ops(path):
    ops = []
    for word in read_hex(path):
        code = (word >> 72) & 0xFF
        ops.append(Op(code, (word >> 48) & 0xFFFFFF, (word >> 40) & 0xFF, word & 0xFFFFFFFF))
    return ops


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a case")
    parser.add_argument("case", help="case path without suffix, for example tests/cases/r1")
    parser.add_argument("-o", "--output", help="write the expected records to this file")
    parser.add_argument("--num-freq", type=int, choices=LEVELS, default=4,
                        help="probe frequencies of the chip level (4 for das_demod, 3 for das_demod_f3)")
    args = parser.parse_args()
    set_level(args.num_freq)

    adc = read_hex(args.case + ".adc.hex")
    ops = load_ops(args.case + ".ops.hex")
    records = DasModel().run(adc, ops)
    print("case %s: %d words, %d ops, %d records" % (args.case, len(adc), len(ops), len(records)))

    failures = 0
    for op in ops:
        if op.code == OP_READ and op.result != op.data:
            print("read of 0x%02x at word %d: model 0x%08x, file 0x%08x" % (op.address, op.start, op.result, op.data))
            failures += 1

    words = [record.word() for record in records]
    if args.output:
        with open(args.output, "w") as handle:
            handle.writelines("%016x\n" % w for w in words)
        print("wrote %s" % args.output)
    expected_path = args.case + ".exp.hex"
    if os.path.exists(expected_path):
        expected = read_hex(expected_path)
        if expected != words:
            differing = [n for n, (a, b) in enumerate(zip(expected, words)) if a != b]
            mismatch = differing[0] if differing else min(len(expected), len(words))
            print("record %d differs from %s (%d against %d records)" % (
                mismatch, expected_path, len(words), len(expected)))
            failures += 1
        else:
            print("matches %s" % expected_path)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
