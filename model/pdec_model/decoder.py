from dataclasses import dataclass
from functools import lru_cache

import numpy as np

from .ldpc import (COLUMNS, INFO_COLUMNS, ROWS, SENT_COLUMNS, check_lift, crc16,
                   parity_ok, row_columns, shift)

LLR_BITS = 6
LLRS_PER_BEAT = 16
WORD_BITS = 32
MIN_START = 31
PIPELINE = 10
MAX_DEGREE = 10


@lru_cache(maxsize=None)
def _read_order():
    orders = []
    for row in range(ROWS):
        previous = set(row_columns((row - 1) % ROWS))
        following = set(row_columns((row + 1) % ROWS))
        columns = sorted(row_columns(row), key=lambda c: (c in previous, c not in following, c))
        orders.append(tuple(columns))
    return tuple(orders)


def read_order():
    return [list(order) for order in _read_order()]


def natural_order():
    return [list(row_columns(row)) for row in range(ROWS)]


def schedule_cycles(orders=None, iterations=1, overlap=False):
    """Cycles from the first read to the last write, both counted.

    Without overlap every iteration starts on the cycle after the previous
    last write, with no early-exit gap. With overlap, layer 0 of the next
    iteration follows layer 41 under the same two holds.
    """
    orders = orders or read_order()
    last_read = -1
    pending = {}
    previous = None
    last_write = None
    for _ in range(iterations):
        if not overlap:
            pending = {}
            previous = None
        for order in orders:
            for e, column in enumerate(order):
                cycle = last_read + 1
                if column in pending:
                    cycle = max(cycle, pending[column] + 1)
                if e == len(order) - 1 and previous is not None:
                    cycle = max(cycle, previous[0] + previous[1])
                last_read = cycle
            for e, column in enumerate(order):
                pending[column] = last_read + PIPELINE + e
            last_write = last_read + PIPELINE + len(order) - 1
            previous = (last_read, len(order))
        if not overlap:
            last_read = last_write
    return last_write + 1


def iteration_cycles():
    return schedule_cycles()


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(value, -high - 1, high)


def llr_beats(llrs):
    """(llr_last, llr_data) for each beat of one codeword."""
    llrs = [int(v) for v in llrs]
    count = -(-len(llrs) // LLRS_PER_BEAT)
    beats = []
    for b in range(count):
        data = 0
        for i, value in enumerate(llrs[b * LLRS_PER_BEAT:(b + 1) * LLRS_PER_BEAT]):
            data |= (value & 0x3F) << (LLR_BITS * i)
        beats.append((int(b == count - 1), data))
    return beats


def beats_per_codeword(lift):
    return -(-SENT_COLUMNS * lift // LLRS_PER_BEAT)


def load(llrs, lift):
    """APP memory after loading: one row a column, one entry a lane."""
    check_lift(lift)
    llrs = np.asarray(llrs, dtype=np.int64)
    if llrs.size == COLUMNS * lift:
        llrs = llrs[2 * lift:]
    if llrs.size != SENT_COLUMNS * lift:
        raise ValueError(f"expected {SENT_COLUMNS * lift} LLRs")
    if llrs.min() < -32 or llrs.max() > 31:
        raise ValueError("LLRs must fit 6 bits")
    app = np.zeros((COLUMNS, lift), dtype=np.int64)
    app[2:] = llrs.reshape(SENT_COLUMNS, lift)
    return app


def output_words(bits):
    words = []
    for w in range(-(-len(bits) // WORD_BITS)):
        word = 0
        for i, bit in enumerate(bits[w * WORD_BITS:(w + 1) * WORD_BITS]):
            word |= (int(bit) & 1) << i
        words.append(word)
    return words


@dataclass
class Message:
    min1: np.ndarray
    min2: np.ndarray
    index: np.ndarray
    signs: np.ndarray  # one row an edge position

    def r_values(self):
        parity = np.bitwise_xor.reduce(self.signs, axis=0)
        values = []
        for e, sign in enumerate(self.signs):
            chosen = np.where(self.index == e, self.min2, self.min1)
            magnitude = np.maximum(chosen - 1, 0)
            values.append(np.where(parity ^ sign, -magnitude, magnitude))
        return np.array(values)

    def word(self):
        """The 768-bit message word, lane k in bits 24k to 24k + 23."""
        word = 0
        for k in range(self.min1.size):
            lane = int(self.min1[k]) | int(self.min2[k]) << 5 | int(self.index[k]) << 10
            for e in range(len(self.signs)):
                lane |= int(self.signs[e][k]) << (14 + e)
            word |= lane << (24 * k)
        return word


def app_words(app):
    """The 256-bit APP words, lane k in bits 8k to 8k + 7."""
    return [sum((int(v) & 0xFF) << (8 * k) for k, v in enumerate(column)) for column in app]


@dataclass
class DecodeResult:
    bits: list
    passed: bool
    iterations: int

    @property
    def words(self):
        return output_words(self.bits)


def _layer(app, row, order, lift, message):
    lanes = np.arange(lift)
    addresses = [(lanes + shift(row, c, lift)) % lift for c in order]
    read = np.array([app[c][a] for c, a in zip(order, addresses)])

    r_old = message.r_values() if message else np.zeros_like(read)
    q = sat(read - r_old, 8)
    m = np.minimum(np.abs(q), MIN_START)

    min1 = np.full(lift, MIN_START)
    min2 = np.full(lift, MIN_START)
    index = np.zeros(lift, dtype=np.int64)
    for e in range(len(order)):
        first = m[e] < min1
        second = ~first & (m[e] < min2)
        min2 = np.where(first, min1, np.where(second, m[e], min2))
        min1 = np.where(first, m[e], min1)
        index = np.where(first, e, index)

    new_message = Message(min1, min2, index, (q < 0).astype(np.int64))
    written = sat(q + new_message.r_values(), 8)

    for c, a, value in zip(order, addresses, written):
        app[c][a] = value
    return new_message


def decode(llrs, lift, max_iter=10, trace=None):
    """Decode one codeword given its 50 * lift port LLRs (or all 52 * lift).

    When trace is a list, one (iteration, layer, messages, app) entry is
    appended after each layer, app being a copy of the APP memory.
    """
    app = load(llrs, lift)
    orders = _read_order()
    limit = max(1, int(max_iter))
    messages = [None] * ROWS

    for iteration in range(limit):
        for row, order in enumerate(orders):
            messages[row] = _layer(app, row, order, lift, messages[row])
            if trace is not None:
                trace.append((iteration, row, messages[row], app.copy()))

        # every variable's decision after the last write, punctured columns included
        hard = (app < 0).astype(np.int64)
        bits = [int(v) for v in hard[:INFO_COLUMNS].ravel()]
        passed = parity_ok(hard.ravel(), lift) and crc16(bits) == 0
        if passed:
            break

    return DecodeResult(bits, passed, iteration + 1)
