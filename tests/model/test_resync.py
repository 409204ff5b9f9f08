import cmath
import math
import random

import pytest
from py3gpp import nrPRBS

from pdec_model import resync
from pdec_model.ring import Ring, trs_len_writes


def lfsr_gold(cinit, length):
    x1, x2 = 1, cinit
    bits = []
    for n in range(1600 + length):
        if n >= 1600:
            bits.append((x1 ^ x2) & 1)
        f1 = (x1 ^ (x1 >> 3)) & 1
        f2 = (x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1
        x1 = x1 >> 1 | f1 << 30
        x2 = x2 >> 1 | f2 << 30
    return bits


@pytest.mark.parametrize("cinit", [0, 1, 0x12345, 0x7FFFFFFF, 1234567890])
def test_gold(cinit):
    sequence = list(resync.gold(cinit, 1024))
    assert sequence == lfsr_gold(cinit, 1024)
    assert sequence[:200] == [int(b) for b in nrPRBS(cinit, 200)]


def test_descramble_table():
    for c0 in (0, 1):
        for c1 in (0, 1):
            s = complex(1 - 2 * c0, 1 - 2 * c1) / math.sqrt(2)
            factor = s.conjugate() * complex(1, 1) / math.sqrt(2)
            i, q = resync.descramble(300, -700, c0, c1)
            expected = complex(300, -700) * factor
            assert (i, q) == (round(expected.real), round(expected.imag))
    assert resync.descramble(-2048, -2048, 1, 1) == (2047, 2047)
    assert resync.descramble(5, -2048, 0, 1) == (2047, 5)


def test_round8():
    assert [resync.round8(v) for v in (0, 7, 8, -8, -9, 2047, -2048, 2031, 2032)] == \
        [0, 0, 1, 0, -1, 127, -128, 127, 127]


def test_cordic_random():
    rng = random.Random(1)
    for _ in range(5000):
        magnitude = 2 ** rng.uniform(16, 25)
        angle = rng.uniform(-math.pi, math.pi)
        x, y = round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))
        expected = math.atan2(y, x) * 65536 / (2 * math.pi)
        error = (resync.phase(x, y) - expected + 32768) % 65536 - 32768
        assert abs(error) <= 2


def test_cordic_axes():
    big = 1 << 24
    assert resync.phase(0, 0) == 0
    assert abs(resync.phase(big, 0)) <= 1
    assert abs(resync.phase(0, big) - 16384) <= 1
    assert abs(resync.phase(0, -big) + 16384) <= 1
    assert resync.phase(-big, 0) in (-32768, 32767)
    assert resync.ANGLES[0] == 131072


def test_correlate():
    reference = [(10, 0), (0, 10), (-10, 0)]
    current = [(0, 20), (-20, 0), (0, -20)]
    f, t = resync.correlate(reference, current)
    assert f == (0, 600)
    assert t == (0, 800)
    f, t = resync.correlate([(100, 0)] * 3, [(100, 0), (0, 100), (-100, 0)])
    assert f == (0, 10000)
    assert t == (0, 20000)

    # T never reads the reference
    assert resync.correlate([(0, 0)] * 3, [(100, 0), (0, 100), (-100, 0)])[1] == (0, 20000)


def symbol_beats(elements, values, first=False, last=False):
    beats = [[0, 0, resync.pack_beat(values[k:k + 2])] for k in range(0, elements, 2)]
    beats[0][0] = int(first)
    beats[-1][1] = int(last)
    return beats


def configured(elements, **gains):
    ring = Ring()
    for address, data in trs_len_writes(elements):
        ring.write(address, data)
    for address, data in gains.items():
        ring.write(int(address[1:], 16), data)
    return resync.Resync(ring.snapshot())


def rotated(elements, cinit, turns, slope=0.0):
    sequence = resync.gold(cinit, 2 * elements)
    values = []
    for m in range(elements):
        value = complex(1 - 2 * sequence[2 * m], 1 - 2 * sequence[2 * m + 1]) * 1000
        value *= cmath.exp(2j * math.pi * (turns + slope * m))
        values.append((round(value.real), round(value.imag)))
    return values


def run_beats(model, beats):
    return [c for b in beats if (c := model.beat(*b)) is not None]


def test_clean_burst_and_loops():
    model = configured(16)
    beats = symbol_beats(16, rotated(16, 0, 0.0, 0.002), first=True)
    beats += symbol_beats(16, rotated(16, 0, 0.01, 0.002), last=True)
    corrections = run_beats(model, beats)
    assert len(corrections) == 1
    assert model.burst_count == 1 and model.abandon_count == 0

    # symbol 0 moved the timing loop only, symbol 1 both
    assert [entry[0] for entry in model.loop_log] == [0, 1]
    _, _, t0, error_t0, error_f0 = model.loop_log[0]
    _, f, t1, error_t1, error_f = model.loop_log[1]
    assert error_f0 is None
    assert error_t0 == resync.phase(*t0) and abs(error_t0 - 131) < 10
    assert error_t1 == resync.phase(*t1) - (error_t0 >> 3)
    assert error_f == resync.phase(*f) and abs(error_f - 655) < 40
    assert model.fi == (error_f << 8) >> 5
    assert model.freq_out == (model.fi >> 8) + (error_f >> 2)
    assert model.ti == ((error_t0 << 8) >> 3) + ((error_t1 << 8) >> 3)
    assert corrections[0] == (model.freq_out, model.time_out)
    assert model.time_sent == model.time_out


def test_first_symbol_moves_timing_only():
    model = configured(8)
    run_beats(model, symbol_beats(8, rotated(8, 0, 0.0, 0.002), first=True, last=True))
    run_beats(model, symbol_beats(8, rotated(8, 0, 0.3, 0.002), first=True, last=True))
    assert [entry[0] for entry in model.loop_log] == [0, 0]
    assert all(entry[4] is None for entry in model.loop_log)
    assert all(abs(entry[3] - 131) < 30 for entry in model.loop_log)
    assert model.fi == 0 and model.freq_out == 0


def closed_loop(time_k, offset, bursts, symbols=4, elements=64):
    """Corrections of bursts received with the last corr_time applied by the front end."""
    model = configured(elements, x04=time_k)
    sent = []
    for b in range(bursts):
        applied = sent[-1][1] / 65536 if sent else 0.0
        beats = []
        for s in range(symbols):
            beats += symbol_beats(elements, rotated(elements, 0, 0.1 * b + 0.01 * s, offset - applied),
                                  first=s == 0, last=s == symbols - 1)
        sent += run_beats(model, beats)
    return [time for _, time in sent]


@pytest.mark.parametrize("time_k", [0, 1, 2])
@pytest.mark.parametrize("symbols", [1, 2, 4])
def test_timing_loop_removes_steady_error(time_k, symbols):
    # a steady offset with each correction applied from the next burst must be taken out whole
    target = round(0.003 * 65536)
    sent = closed_loop(time_k, 0.003, 24, symbols)
    assert all(abs(t - target) <= 3 for t in sent[-3:])
    errors = [abs(t - target) for t in sent]
    assert all(later <= earlier + 3 for earlier, later in zip(errors, errors[1:]))


def test_timing_loop_gain_one_settles_in_one_burst():
    target = round(0.003 * 65536)
    sent = closed_loop(0, 0.003, 4, 4)
    assert all(abs(t - target) <= 3 for t in sent)


def test_timing_loop_within_burst():
    # at gain 1/2 each symbol halves what the loop has not yet taken up
    model = configured(64, x04=1)
    beats = []
    for s in range(4):
        beats += symbol_beats(64, rotated(64, 0, 0.0, 0.002), first=s == 0, last=s == 3)
    run_beats(model, beats)
    measured = [resync.phase(*entry[2]) for entry in model.loop_log]
    assert all(abs(m - 131) <= 2 for m in measured)
    assert abs(model.time_out - 131 * 15 / 16) <= 3


def test_abandon_on_last_mid_symbol():
    model = configured(8)
    beats = symbol_beats(8, rotated(8, 0, 0.0), first=True)
    beats += symbol_beats(8, rotated(8, 0, 0.02))
    beats += symbol_beats(8, rotated(8, 0, 0.04))[:2]
    beats[-1][1] = 1
    assert run_beats(model, beats) == []
    assert model.abandon_count == 1 and model.burst_count == 0
    assert not model.active

    # completed symbols keep their loop updates, and nothing was sent
    assert model.freq_out != 0
    assert len(model.loop_log) == 2 and model.time_sent == 0

    # the next burst starts again at symbol 0
    run_beats(model, symbol_beats(8, rotated(8, 0, 0.0), first=True, last=True))
    assert len(model.loop_log) == 3 and model.loop_log[-1][0] == 0 and model.burst_count == 1


def test_abandon_on_new_first():
    model = configured(8)
    run_beats(model, symbol_beats(8, rotated(8, 0, 0.0), first=True))
    corrections = run_beats(model, symbol_beats(8, rotated(8, 0, 0.0), first=True, last=True))
    assert len(corrections) == 1
    assert model.abandon_count == 1 and model.burst_count == 1


def test_beats_outside_burst_ignored():
    model = configured(4)
    run_beats(model, symbol_beats(4, rotated(4, 0, 0.0)) * 3)
    assert not model.loop_log and model.burst_count == 0 and model.abandon_count == 0


def test_single_beat_burst():
    model = configured(2)
    corrections = run_beats(model, [(1, 1, resync.pack_beat(rotated(2, 0, 0.0)))])
    assert len(corrections) == 1 and corrections[0][0] == 0
    assert model.burst_count == 1 and len(model.loop_log) == 1

    model = configured(3)
    assert run_beats(model, [(1, 1, resync.pack_beat(rotated(2, 0, 0.0)))]) == []
    assert model.abandon_count == 1


def test_odd_length_ignores_last_element():
    values = rotated(5, 0, 0.0)
    model = configured(5)
    beats = symbol_beats(5, values, first=True, last=True)
    beats[-1][2] |= 0xABCDEF << 24
    run_beats(model, beats)
    assert len(beats) == 3 and model.burst_count == 1

    sequence = resync.gold(0, 10)
    expected = []
    for m, (i, q) in enumerate(values):
        y_i, y_q = resync.descramble(i, q, sequence[2 * m], sequence[2 * m + 1])
        expected.append((resync.round8(y_i), resync.round8(y_q)))
    assert model.regions[model.current ^ 1][:5] == expected


def test_cinit_per_symbol():
    ring = Ring()
    for address, data in trs_len_writes(32):
        ring.write(address, data)
    for s in range(4):
        ring.write(0x08 + 4 * s, s + 1)
    model = resync.Resync(ring.snapshot())
    beats = []
    for s in range(5):
        beats += symbol_beats(32, rotated(32, (s % 4) + 1, 0.01 * s), first=s == 0, last=s == 4)
    run_beats(model, beats)
    assert len(model.loop_log) == 5 and model.loop_log[0][4] is None
    assert all(abs(entry[4] - 655) < 120 for entry in model.loop_log[1:])


def test_loop_saturation_and_restore():
    model = configured(4)
    model.restore(-32768, 32767)
    assert (model.fi, model.freq_out, model.ti, model.time_out) == (-32768 << 8, -32768, 32767 << 8, 32767)
    model.burst = model.config
    model._timing(32767)
    assert model.ti == (1 << 23) - 1 and model.time_out == 32767
    model._frequency(-32768)
    assert model.fi == -(1 << 23) and model.freq_out == -32768
