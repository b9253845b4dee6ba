#!/usr/bin/env python3
"""Reference model self-checks"""

import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import das_model as model  # noqa: E402
from das_model import D, NUM_FREQ, Op  # noqa: E402

SPEC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
STEP = [0x19A5E354, 0x2C49BA5E, 0x4312DA3C, 0x5FBE76C9]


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


def test_cic_impulse():
    taps = model.cic_kernel()
    assert len(taps) == 29
    assert sum(taps) == D ** 4
    assert taps == taps[::-1]

    # Read the taps back from the recursive decimator, one impulse at a time
    response = []
    for k in range(29):
        u = np.zeros(4 * D, dtype=np.int64)
        u[4 * D - 1 - k] = 1
        response.append(int(model.cic_decimate(u, 4)[3]))
    assert response == taps


def test_cic_direct():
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
    samples = [rng.randint(-8192, 8191) for _ in range(positions * D)]
    steps = [rng.getrandbits(32) for _ in range(NUM_FREQ)]
    offsets = [rng.getrandbits(32) for _ in range(NUM_FREQ)]
    rec_i, rec_q = model.channelize(samples, steps, offsets, positions)

    # Rebuild the records with integers only, sample by sample
    for f in range(NUM_FREQ):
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
            for f in range(NUM_FREQ):
                turn = (STEP[f] * n % (1 << 32)) / 2.0 ** 32
                value += 1800 * math.cos(2 * math.pi * turn + 0.4 * f + m * phase_step)
            words[start + n] |= int(round(value)) & 0x3FFF
    return words


def still_fiber_case(phase_step):
    """Four tones at the NCO frequencies, with the phase moved by phase_step each pulse"""
    positions = 16
    period = 200
    ops = [Op(model.OP_WRITE, 0, model.ADDR_RANGE, positions)]
    for f in range(NUM_FREQ):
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
    assert all(r.angle == 0 and r.phase == 0 and not r.fade for r in later)


def test_moving_fiber():
    # A phase change of 0.3 rad per pulse gives that product angle wherever the CIC window is full
    records = still_fiber_case(0.3)
    expected = 0.3 * 65536 / (2 * math.pi)
    full = [r for r in records if r.hist > 0 and r.position >= 3]
    assert len(full) == 4 * 13
    for r in full:
        assert abs(r.angle - expected) < 10, (r.pulse, r.position, r.angle, expected)


def faded_run(starts, length, later_ops, threshold=0xFFFFFF):
    """Range 16 with the given threshold, then later_ops; return the records and the read results"""
    ops = [Op(model.OP_WRITE, 0, model.ADDR_RANGE, 16)]
    for f in range(NUM_FREQ):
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
    assert chip.read(model.ADDR_ID) == 0xDA5D0104
    assert chip.read(model.ADDR_RANGE) == 2048
    assert chip.read(model.ADDR_LEAK) == 4
    assert chip.read(model.ADDR_GAIN + 3) == 128
    assert chip.read(model.ADDR_STATUS) == 0
    for value, stored in ((5, 16), (16, 16), (100, 100), (2048, 2048), (2049, 2048), (0xFFFFFFFF, 2048)):
        chip.write(model.ADDR_RANGE, value)
        assert chip.read(model.ADDR_RANGE) == stored
    chip.write(model.ADDR_CONTROL, 0xF)
    assert chip.read(model.ADDR_CONTROL) == 3
    assert chip.read(0x0C) == 0 and chip.read(0x7F) == 0


def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    failures = 0
    for name, test in tests:
        try:
            test()
            print("pass %s" % name)
        except AssertionError as error:
            failures += 1
            print("FAIL %s %s" % (name, error))
    print("%d of %d checks passed" % (len(tests) - failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
