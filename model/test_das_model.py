#!/usr/bin/env python3
"""Reference model self-checks"""

import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import das_model as model  # noqa: E402
from das_model import Op  # noqa: E402

SPEC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
STEP = [0x19A5E354, 0x2C49BA5E, 0x4312DA3C, 0x5FBE76C9]

# Figures of each level: D, CIC gain, record shift, ID, and the records of a
# full-scale DC input at the largest table value (+8,191 and -8,192)
LEVEL_FIGURES = {
    4: {"D": 8, "gain": 4096, "shift": 14, "id": 0xDA5D0104, "full_scale": (32763, -32767)},
    3: {"D": 6, "gain": 1296, "shift": 13, "id": 0xDA5D0103, "full_scale": (20733, -20735)},
}


def test_quarter_table():
    table = model.QUARTER
    assert len(table) == 256
    assert table[0] == 101
    assert table[255] == 32767
    assert all(0 < a < b for a, b in zip(table, table[1:]))

    # Check the quadrant folding against the sine itself
    for i in range(1024):
        exact = 32767 * math.sin(2 * math.pi * (i + 0.5) / 1024)
        assert abs(model.sine(i) - exact) <= 0.5
        assert model.cosine(i) == model.sine((i + 256) % 1024)


def test_cordic_table():
    assert model.CORDIC_ANGLES == SPEC_ANGLES


def test_cordic_angle():
    vectors = [(1 << 20, 0), (0, 1 << 20), (-(1 << 20), 0), (0, -(1 << 20)), (3000000, 4000000),
               (-5000000, 1234567), (-7777777, -7777777), (123456, -9876543), (5 * (1 << 24) - 1, 1),
               (-5 * (1 << 24) + 1, -5 * (1 << 24) + 1), (1000, 999)]
    for x, y in vectors:
        angle, mag = model.cordic(x, y)
        exact = math.atan2(y, x) * 65536 / (2 * math.pi)
        error = (angle - exact + 32768) % 65536 - 32768
        assert abs(error) <= 2, (x, y, angle, exact)
        gain = 1.6467602581210654
        assert abs(mag - gain * math.hypot(x, y) / 16) <= 2 + 1e-5 * math.hypot(x, y), (x, y, mag)


def test_level_figures():
    figures = LEVEL_FIGURES[model.NUM_FREQ]
    assert model.D == figures["D"] == 2 * model.NUM_FREQ
    assert sum(model.cic_kernel()) == figures["gain"]
    assert model.RECORD_SHIFT == figures["shift"]
    assert model.ID_VALUE == figures["id"]


def test_cic_impulse():
    D = model.D
    taps = model.cic_kernel()
    length = 4 * (D - 1) + 1
    assert len(taps) == length
    assert sum(taps) == D ** 4
    assert taps == taps[::-1]

    # Read the taps back from the recursive decimator, one impulse at a time
    response = []
    for k in range(length):
        u = np.zeros(4 * D, dtype=np.int64)
        u[4 * D - 1 - k] = 1
        response.append(int(model.cic_decimate(u, 4)[3]))
    assert response == taps


def test_full_scale_record():
    # A DC input with the NCO at rest on the largest cosine gives the largest records
    positions = 8
    high, low = LEVEL_FIGURES[model.NUM_FREQ]["full_scale"]
    for sample, expected in ((8191, high), (-8192, low)):
        rec_i, _ = model.channelize([sample] * (positions * model.D), [0] * model.NUM_FREQ,
                                    [0] * model.NUM_FREQ, positions)
        for f in range(model.NUM_FREQ):
            assert rec_i[f][:3] == sorted(rec_i[f][:3], key=abs), rec_i[f]
            assert rec_i[f][3:] == [expected] * (positions - 3), (sample, rec_i[f])

    # Both stay inside the 16-bit record, so the saturation never acts
    assert -32768 < low and high < 32767
    if model.NUM_FREQ == 3:
        assert 0.63 < high / 32768 < 0.64, high


def test_cic_direct():
    D = model.D
    rng = random.Random(3)
    limit = 1 << 17
    streams = [[rng.randint(-limit, limit - 1) for _ in range(64 * D)],
               [limit - 1] * (64 * D),
               [-limit] * (64 * D),
               [(limit - 1) if (n // 3) % 2 else -limit for n in range(64 * D)]]
    for u in streams:
        recursive = [int(v) for v in model.cic_decimate(np.array(u), 64)]
        assert recursive == model.cic_direct(u, 64)


def test_channelizer_direct():
    rng = random.Random(5)
    positions = 24
    samples = [rng.randint(-8192, 8191) for _ in range(positions * model.D)]
    steps = [rng.getrandbits(32) for _ in range(model.NUM_FREQ)]
    offsets = [rng.getrandbits(32) for _ in range(model.NUM_FREQ)]
    rec_i, rec_q = model.channelize(samples, steps, offsets, positions)

    # Rebuild the records with integers only, sample by sample
    for f in range(model.NUM_FREQ):
        ui = []
        uq = []
        for n, s in enumerate(samples):
            index = ((offsets[f] + n * steps[f]) % (1 << 32)) >> 22
            ui.append((s * model.cosine(index)) >> 11)
            uq.append((s * -model.sine(index)) >> 11)
        assert [model.round_record(y) for y in model.cic_direct(ui, positions)] == rec_i[f]
        assert [model.round_record(y) for y in model.cic_direct(uq, positions)] == rec_q[f]


def test_magnitude_code():
    codes = {0: 0, 1: 0, 2: 2, 3: 3, 4: 4, 5: 4, 6: 5, 7: 5, 8: 6, 12: 7, (1 << 24) - 1: 47}
    for avg, code in codes.items():
        assert model.magnitude_code(avg) == code, (avg, code)


def tone_words(starts, length, phase_step=0.0, span=200):
    """Four tones at the NCO frequencies after each start, with the phase moved by phase_step each pulse"""
    words = [0] * length
    for m, start in enumerate(starts):
        words[start] |= 1 << 14
        for n in range(span):
            value = 0.0
            for f in range(model.NUM_FREQ):
                turn = (STEP[f] * n % (1 << 32)) / 2.0 ** 32
                value += 1800 * math.cos(2 * math.pi * turn + 0.4 * f + m * phase_step)
            words[start + n] |= int(round(value)) & 0x3FFF
    return words


def still_fiber_case(phase_step):
    """Four tones at the NCO frequencies, with the phase moved by phase_step each pulse"""
    positions = 16
    period = 200
    ops = [Op(model.OP_WRITE, 0, model.ADDR_RANGE, positions)]
    for f in range(model.NUM_FREQ):
        ops.append(Op(model.OP_WRITE, 220 * (f + 1), model.ADDR_NCO_STEP + f, STEP[f]))
    ops.append(Op(model.OP_WRITE, 1200, model.ADDR_CONTROL, 1))
    first = 1600
    pulses = 5
    starts = [first + m * period for m in range(pulses)]
    words = tone_words(starts, first + pulses * period + 100, phase_step, period)
    return model.DasModel().run(words, ops)


def test_still_fiber():
    records = still_fiber_case(0.0)
    later = [r for r in records if r.hist > 0]
    assert len(later) == 4 * 16
    assert not any(r.fade for r in later)

    # The CORDIC truncates a small vector by a few units, so only larger ones must give exactly 0
    for r in later:
        assert r.angle == 0 or (r.mag < 1000 and abs(r.angle) <= 16), (r.pulse, r.position, r.angle, r.mag)

    # Each accumulator holds the sum of its position's angles
    for r in later:
        total = sum(q.angle for q in later if q.position == r.position and q.pulse <= r.pulse)
        assert r.phase == total & 0xFFFFFF, (r.pulse, r.position, r.phase, total)


def test_moving_fiber():
    # A phase change of 0.3 rad per pulse gives that product angle wherever the CIC window is full.
    # At D = 6 the shorter CIC passes more of the mixing image at twice the probe frequency, and the
    # angle strays further (up to 15 units with the 10 MHz tone alone).
    records = still_fiber_case(0.3)
    expected = 0.3 * 65536 / (2 * math.pi)
    tolerance = {4: 10, 3: 20}[model.NUM_FREQ]
    full = [r for r in records if r.hist > 0 and r.position >= 3]
    assert len(full) == 4 * 13
    for r in full:
        assert abs(r.angle - expected) < tolerance, (r.pulse, r.position, r.angle, expected)


def faded_run(starts, length, later_ops, threshold=0xFFFFFF):
    """Range 16 with the given threshold, then later_ops; return the records and the read results"""
    ops = [Op(model.OP_WRITE, 0, model.ADDR_RANGE, 16)]
    for f in range(model.NUM_FREQ):
        ops.append(Op(model.OP_WRITE, 220 * (f + 1), model.ADDR_NCO_STEP + f, STEP[f]))
    ops.append(Op(model.OP_WRITE, 1100, model.ADDR_THRESHOLD, threshold))
    ops.append(Op(model.OP_WRITE, 1320, model.ADDR_CONTROL, 1))
    records = model.DasModel().run(tone_words(starts, length), ops + later_ops)
    return records, [op.result for op in later_ops if op.code == model.OP_READ]


def status_read(word):
    return Op(model.OP_READ, word, model.ADDR_STATUS)


def status_write(word, data):
    return Op(model.OP_WRITE, word, model.ADDR_STATUS, data)


def test_faded_sticky():
    ops = [status_read(1900), status_read(2700), Op(model.OP_WRITE, 2920, model.ADDR_THRESHOLD, 0),
           status_write(3500, 0), status_read(3720), status_write(4300, 0xFFFFFFEF), status_read(4520),
           status_write(4740, 0x10), status_read(4960)]
    records, reads = faded_run([1700, 2500, 3300, 4100], 5400, ops)

    # Only the pulse with history under the threshold fades
    fades = [[r.fade for r in records if r.pulse == m] for m in range(4)]
    assert fades[0] == [0] * 16 and fades[1] == [1] * 16, fades
    assert not any(fades[2] + fades[3]), fades
    assert reads == [0, 0x10, 0x10, 0x10, 0], reads


def test_faded_kept_by_restart_and_bist():
    ops = [Op(model.OP_WRITE, 2700, model.ADDR_CONTROL, 5), status_read(2920),
           Op(model.OP_WRITE, 3300, model.ADDR_CONTROL, 8), status_read(14300),
           Op(model.OP_RESET, 14601), status_read(14900)]
    records, reads = faded_run([1700, 2500], 15300, ops)
    assert sum(r.fade for r in records) == 16
    assert reads == [0x10, 0x14, 0], reads


def test_faded_order():
    # An access whose window may hold a fading record is refused
    for op in (status_read(2510), status_write(2510, 0x10), status_write(2510, 0xFFFFFFFF)):
        try:
            faded_run([1700, 2500], 3300, [op])
            assert False, "STATUS access at word 2510 accepted during a fading pulse"
        except model.ModelError as error:
            assert "fading record" in str(error), error

    # A write without bit 4 is not, and a clear after the records wins
    _, reads = faded_run([1700, 2500], 3500, [status_write(2510, 0xFFFFFFEF), status_read(2900),
                                              status_write(3120, 0x10)])
    assert reads == [0x10], reads
    _, reads = faded_run([1700, 2500], 3700, [status_write(2700, 0x10), status_read(2920)])
    assert reads == [0], reads


def test_registers():
    chip = model.DasModel()
    last = model.NUM_FREQ - 1
    assert chip.read(model.ADDR_ID) == LEVEL_FIGURES[model.NUM_FREQ]["id"]
    assert chip.read(model.ADDR_RANGE) == 2048
    assert chip.read(model.ADDR_LEAK) == 4
    assert chip.read(model.ADDR_GAIN + last) == 128
    assert chip.read(model.ADDR_STATUS) == 0

    # Frequency registers beyond the last frequency read 0 and ignore writes
    for base in (model.ADDR_NCO_STEP, model.ADDR_NCO_OFFSET, model.ADDR_GAIN):
        for f in range(model.NUM_FREQ, 8):
            chip.write(base + f, 0xFFFFFFFF)
            assert chip.read(base + f) == 0, (base, f)
    for value, stored in ((5, 16), (16, 16), (100, 100), (2048, 2048), (2049, 2048), (0xFFFFFFFF, 2048)):
        chip.write(model.ADDR_RANGE, value)
        assert chip.read(model.ADDR_RANGE) == stored
    chip.write(model.ADDR_CONTROL, 0xF)
    assert chip.read(model.ADDR_CONTROL) == 3
    assert chip.read(0x0C) == 0 and chip.read(0x7F) == 0


def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    failures = 0
    for num_freq in model.LEVELS:
        model.set_level(num_freq)
        print("level of %d frequencies, D = %d" % (model.NUM_FREQ, model.D))
        for name, test in tests:
            try:
                test()
                print("pass %s" % name)
            except AssertionError as error:
                failures += 1
                print("FAIL %s %s" % (name, error))
    total = len(tests) * len(model.LEVELS)
    print("%d of %d checks passed" % (total - failures, total))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
