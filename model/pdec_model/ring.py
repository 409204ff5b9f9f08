from dataclasses import dataclass, fields

NODE = 0x50

DEC_CFG = 0x00
TRS_LEN_LO = 0x01
TRS_LEN_HI = 0x02
FREQ_GAIN = 0x03
TIME_GAIN = 0x04
CINIT_BASE = 0x08
CTX_FREQ = 0x18
CTX_TIME = 0x1A

STAT_FREQ = 0x40
STAT_TIME = 0x42
STAT_DEC = 0x44
DEC_COUNT = 0x45
BURST_COUNT = 0x46
ABANDON_COUNT = 0x47
STATUS_ADDRESSES = tuple(range(0x40, 0x48))

# unused bits are not stored and read back as 0
MASKS = {DEC_CFG: 0x0F, TRS_LEN_LO: 0xFF, TRS_LEN_HI: 0x01, FREQ_GAIN: 0xFF, TIME_GAIN: 0x0F}
MASKS.update({a: 0xFF for a in range(CINIT_BASE, CTX_TIME + 2)})
for _symbol in range(4):
    MASKS[CINIT_BASE + 4 * _symbol + 3] = 0x7F

DEFAULTS = {a: 0 for a in MASKS}
DEFAULTS.update({DEC_CFG: 0x0A, TRS_LEN_LO: 0xFF, FREQ_GAIN: 0x52, TIME_GAIN: 0x03})


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass(frozen=True)
class Config:
    max_iter: int
    trs_len: int
    freq_kp: int
    freq_ki: int
    time_k: int
    cinit: tuple
    ctx_freq: int
    ctx_time: int

    @property
    def iterations(self):
        return max(1, self.max_iter)

    @property
    def elements(self):
        return self.trs_len + 1


@dataclass
class Status:
    freq_out: int = 0
    time_out: int = 0
    iterations: int = 0
    passed: bool = False
    len_err: bool = False
    fail_seen: bool = False
    lift_err: bool = False
    dec_count: int = 0
    burst_count: int = 0
    abandon_count: int = 0

    def clear(self):
        for item in fields(self):
            setattr(self, item.name, item.default)

    def registers(self):
        stat_dec = (self.iterations & 0x0F) | self.passed << 4 | self.len_err << 5
        stat_dec |= self.fail_seen << 6 | self.lift_err << 7
        return {
            STAT_FREQ: self.freq_out & 0xFF,
            STAT_FREQ + 1: (self.freq_out >> 8) & 0xFF,
            STAT_TIME: self.time_out & 0xFF,
            STAT_TIME + 1: (self.time_out >> 8) & 0xFF,
            STAT_DEC: stat_dec,
            DEC_COUNT: self.dec_count & 0xFF,
            BURST_COUNT: self.burst_count & 0xFF,
            ABANDON_COUNT: self.abandon_count & 0xFF,
        }


class Ring:
    def __init__(self, status=None):
        self.status = status or Status()
        self.reset()
        self.capture()

    # status_copy is None while the ring's copy is within its age bound of the core's status
    def reset(self):
        self.registers = dict(DEFAULTS)
        self.shadow = {a: 0 for a in STATUS_ADDRESSES}
        self.status_copy = dict(self.shadow)

    def hold_status(self):
        if self.status_copy is None:
            self.status_copy = self.status.registers()

    def capture(self):
        self.status_copy = None

    def write(self, address, data):
        if address in MASKS:
            self.registers[address] = data & MASKS[address]

    def read(self, address):
        if address in self.registers:
            return self.registers[address]
        if address == STAT_FREQ:
            self.shadow = self.status.registers() if self.status_copy is None else dict(self.status_copy)
        return self.shadow.get(address, 0)

    def frame(self, node, command, data):
        """The three bytes forwarded for one frame."""
        if node != NODE:
            return node, command, data
        address = command & 0x7F
        if command & 0x80:
            self.write(address, data)
            return node, command, data
        return node, command, self.read(address)

    def _word(self, address, count):
        return sum(self.registers[address + i] << (8 * i) for i in range(count))

    def snapshot(self):
        gains = self.registers[FREQ_GAIN]
        return Config(
            max_iter=self.registers[DEC_CFG] & 0x0F,
            trs_len=self.registers[TRS_LEN_LO] | (self.registers[TRS_LEN_HI] & 1) << 8,
            freq_kp=gains & 0x0F,
            freq_ki=gains >> 4,
            time_k=self.registers[TIME_GAIN] & 0x0F,
            cinit=tuple(self._word(CINIT_BASE + 4 * s, 4) & 0x7FFFFFFF for s in range(4)),
            ctx_freq=signed(self._word(CTX_FREQ, 2), 16),
            ctx_time=signed(self._word(CTX_TIME, 2), 16),
        )


def cinit_writes(cinit):
    return [(CINIT_BASE + 4 * s + i, (value >> (8 * i)) & 0xFF)
            for s, value in enumerate(cinit) for i in range(4)]


def trs_len_writes(elements):
    length = elements - 1
    return [(TRS_LEN_LO, length & 0xFF), (TRS_LEN_HI, length >> 8)]
