import importlib
from functools import lru_cache

import numpy as np
from py3gpp import nrCRCEncode
from py3gpp.nrDLSCHInfo import getZarray

ROWS = 42
COLUMNS = 52
INFO_COLUMNS = 10
SENT_COLUMNS = 50
LANES = 32

LIFTS = tuple(z for z in range(2, LANES + 1) if z <= 16 or z % 2 == 0)

CRC16_POLY = 0x1021

# the package re-exports the function under the module's name, so take the module itself
_encoder = importlib.import_module("py3gpp.nrLDPCEncode")


def check_lift(lift):
    if lift not in LIFTS:
        raise ValueError(f"{lift} is not a BG2 lifting size of 2 to {LANES}")


def set_index(lift):
    check_lift(lift)
    for index, sizes in enumerate(getZarray()):
        if lift in sizes:
            return index
    raise ValueError(lift)


@lru_cache(maxsize=None)
def base_graph(index):
    """V(r, c) of the set, -1 where the base graph has no edge."""
    table = _encoder._load_basegraph(index, 2)
    return tuple(tuple(int(v) for v in row) for row in table)


@lru_cache(maxsize=None)
def row_columns(row):
    return tuple(c for c, v in enumerate(base_graph(0)[row]) if v >= 0)


def shift(row, column, lift):
    value = base_graph(set_index(lift))[row][column]
    if value < 0:
        raise ValueError(f"no edge at row {row}, column {column}")
    return value % lift


def edge_count():
    return sum(len(row_columns(r)) for r in range(ROWS))


def encode(info_bits, lift):
    """BG2 codeword of 52 * lift bits, columns 0 and 1 included."""
    check_lift(lift)
    info = np.asarray(info_bits, dtype=int) & 1
    if info.size != INFO_COLUMNS * lift:
        raise ValueError(f"expected {INFO_COLUMNS * lift} info bits")

    # the set index is given here because py3gpp's top-level encoder derives
    # it from the block length, which picks another set for most lifting sizes
    table = np.array(base_graph(set_index(lift)), dtype=float)
    code = _encoder._encode_thangaraj(table, lift, info)
    return [int(b) for b in code]


def parity_ok(code_bits, lift):
    bits = np.asarray(code_bits, dtype=int).reshape(COLUMNS, lift)
    lanes = np.arange(lift)
    for r in range(ROWS):
        check = np.zeros(lift, dtype=int)
        for c in row_columns(r):
            check ^= bits[c][(lanes + shift(r, c, lift)) % lift]
        if check.any():
            return False
    return True


def crc16(bits):
    register = 0
    for bit in bits:
        feedback = ((register >> 15) & 1) ^ (int(bit) & 1)
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= CRC16_POLY
    return register


def attach_crc(payload):
    """Payload of 10Z - 16 bits followed by its CRC-16 (py3gpp)."""
    block = nrCRCEncode(np.asarray(payload, dtype=int), "16")
    return [int(b) for b in block.ravel()]
