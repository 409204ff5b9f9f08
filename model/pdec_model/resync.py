import math
from functools import lru_cache

NC = 1600
MAX_ELEMENTS = 512
ELEMENT_BITS = 24
CORDIC_STEPS = 16
PHASE_BITS = 16

ANGLES = tuple(round(2**20 * math.atan(2.0**-i) / (2 * math.pi)) for i in range(CORDIC_STEPS))


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@lru_cache(maxsize=64)
def gold(cinit, length):
    """c(0) to c(length - 1) of the TS 38.211 section 5.2.1 sequence."""
    total = NC + length
    x1 = [1] + [0] * 30
    x2 = [(cinit >> i) & 1 for i in range(31)]
    for n in range(total - 31):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return tuple(x1[n + NC] ^ x2[n + NC] for n in range(length))


def negate(value):
    return min(-value, 2047)


def descramble(i, q, c0, c1):
    if (c0, c1) == (0, 0):
        return i, q
    if (c0, c1) == (0, 1):
        return negate(q), i
    if (c0, c1) == (1, 1):
        return negate(i), negate(q)
    return q, negate(i)


def round8(value):
    return sat((value + 8) >> 4, 8)


def correlate(reference, current):
    """F against the reference and T within the current symbol, each as an (I, Q) pair."""
    f_i = f_q = t_i = t_q = 0
    for (r_i, r_q), (y_i, y_q) in zip(reference, current):
        f_i += r_i * y_i + r_q * y_q
        f_q += r_i * y_q - r_q * y_i
    for (a_i, a_q), (b_i, b_q) in zip(current, current[1:]):
        t_i += a_i * b_i + a_q * b_q
        t_q += a_i * b_q - a_q * b_i
    return (f_i, f_q), (t_i, t_q)


def phase(x, y):
    """CORDIC vectoring, result in units of 2 pi / 65536."""
    if x == 0 and y == 0:
        return 0
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 19
    for i, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return signed((z % (1 << 20)) >> 4, PHASE_BITS)


def unpack_beat(data):
    elements = []
    for e in range(2):
        word = (data >> (ELEMENT_BITS * e)) & 0xFFFFFF
        elements.append((signed(word, 12), signed(word >> 12, 12)))
    return elements


def pack_beat(elements):
    data = 0
    for e, (i, q) in enumerate(elements):
        data |= ((i & 0xFFF) | (q & 0xFFF) << 12) << (ELEMENT_BITS * e)
    return data


class Resync:
    """Resync path at beat level.

    The configuration in force (a ring.Config) is set by the owner through
    the config attribute, and each burst keeps the one in force at its first
    beat. beat() returns (corr_freq, corr_time) when a burst ends cleanly.
    """

    def __init__(self, config):
        self.config = config
        self.regions = [[(0, 0)] * MAX_ELEMENTS for _ in range(2)]
        self.reset()

    def reset(self):
        self.fi = self.freq_out = 0
        self.ti = self.time_out = self.time_sent = 0
        self.burst_count = 0
        self.abandon_count = 0
        self.active = False
        self.current = 0
        self.loop_log = []

    def status(self):
        return {"freq_out": self.freq_out, "time_out": self.time_out,
                "burst_count": self.burst_count, "abandon_count": self.abandon_count}

    def restore(self, ctx_freq, ctx_time):
        self.fi, self.freq_out = ctx_freq << 8, ctx_freq
        self.ti, self.time_out = ctx_time << 8, ctx_time
        self.time_sent = ctx_time

    def abandon(self):
        self.active = False
        self.abandon_count += 1

    def _start(self):
        self.active = True
        self.burst = self.config
        self.symbol = 0
        self.element = 0
        self.values = []

    def _timing(self, measured):
        # the front end applies time_out only from the next burst, so the part not yet sent is taken off
        error = signed(measured - (self.time_out - self.time_sent), PHASE_BITS)
        self.ti = sat(self.ti + ((error << 8) >> self.burst.time_k), 24)
        self.time_out = sat(self.ti >> 8, 16)
        return error

    def _frequency(self, error):
        self.fi = sat(self.fi + ((error << 8) >> self.burst.freq_ki), 24)
        self.freq_out = sat((self.fi >> 8) + (error >> self.burst.freq_kp), 16)

    def _symbol_end(self):
        reference = self.regions[self.current ^ 1][:self.burst.elements]
        f, t = correlate(reference, self.values)
        error_t = self._timing(phase(*t))
        error_f = None
        if self.symbol > 0:
            error_f = phase(*f)
            self._frequency(error_f)
        self.loop_log.append((self.symbol, f, t, error_t, error_f))

        self.current ^= 1
        self.symbol += 1
        self.element = 0
        self.values = []

    def beat(self, first, last, data):
        if first:
            if self.active:
                self.abandon()
            self._start()
        if not self.active:
            return None

        count = self.burst.elements
        cinit = self.burst.cinit[self.symbol % 4]
        sequence = gold(cinit, 2 * count)
        for i, q in unpack_beat(data):
            m = self.element
            y_i, y_q = descramble(i, q, sequence[2 * m], sequence[2 * m + 1])
            self.values.append((round8(y_i), round8(y_q)))
            self.element += 1
            if self.element == count:
                break

        # the memory takes whole words of four subcarriers, the last one of a symbol padded with zeros
        word = (self.element - 1) // 4
        if self.element % 4 == 0 or self.element == count:
            padded = self.values[4 * word:4 * word + 4] + [(0, 0)] * 4
            self.regions[self.current][4 * word:4 * word + 4] = padded[:4]

        symbol_end = self.element == count
        if symbol_end:
            self._symbol_end()

        if last:
            if not symbol_end:
                self.abandon()
                return None
            self.active = False
            self.burst_count += 1
            self.time_sent = self.time_out
            return self.freq_out, self.time_out
        return None


def burst_beats(symbols, elements):
    """(trs_first, trs_last, data) for a burst, one list of (I, Q) a symbol."""
    beats = []
    for symbol in symbols:
        if len(symbol) != elements:
            raise ValueError(f"symbol of {len(symbol)} elements, expected {elements}")
        for start in range(0, elements, 2):
            beats.append([0, 0, pack_beat(symbol[start:start + 2])])
    beats[0][0] = 1
    beats[-1][1] = 1
    return [tuple(b) for b in beats]
