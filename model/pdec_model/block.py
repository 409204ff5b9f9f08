import cmath
import math
from dataclasses import dataclass, field

import numpy as np

from . import decoder, ldpc, ring
from .resync import Resync, burst_beats, gold

CLEAN_LLR = 31
LLR_SCALE = 4
STUBBORN_EBNO_DB = -6.0
TRS_AMPLITUDE = 1024
CODE_RATE = ldpc.INFO_COLUMNS / ldpc.SENT_COLUMNS


class Block:
    """Transaction-level model of the whole block after both resets."""

    def __init__(self):
        self.status = ring.Status()
        self.ring = ring.Ring(self.status)
        self.config = self.ring.snapshot()
        self.lift = ldpc.LANES
        self.resync = Resync(self.config)
        self.pending = []

    def ring_write(self, address, data):
        self.ring.write(address, data)

    def core_reset(self):
        # the ring keeps its copy of the status until the first capture after the reset
        self.ring.hold_status()
        self.status.clear()
        self.lift = ldpc.LANES
        self.pending = []
        self.config = self.ring.snapshot()
        self.resync = Resync(self.config)

    def ring_reset(self):
        self.ring.reset()

    def stat_dec_read(self):
        self.ring.read(ring.STAT_FREQ)
        return self.ring.read(ring.STAT_DEC)

    def seq_start(self, lift, restore=False):
        """Returns whether the start dropped a partly loaded codeword and abandoned an open burst.

        Only a start with restore drops either. Without it, a loading codeword keeps the lifting size and
        settings of its first beat, and an open burst goes on with the settings of its first beat.
        """
        abandoned = self._drop(restore)
        self._take_start(lift, restore)
        return abandoned

    def seq_start_with_trs_beat(self, lift, restore, first, last, data):
        """A start and the first beat of a burst taken in one cycle. Returns what the start dropped and the beat's
        correction.

        The start does not abandon the burst that the beat begins, and the burst keeps the configuration in force
        before the start. A symbol that the beat ends has its loop update before the restore, which waits for it,
        so the loops hold the context after the restore.
        """
        if not first:
            raise ValueError("a start meets a burst at its first beat")
        abandoned = self._drop(restore)
        correction = self.trs_beat(first, last, data)
        self._take_start(lift, restore)
        return abandoned, correction

    def _drop(self, restore):
        abandoned = (restore and bool(self.pending), restore and self.resync.active)
        if abandoned[0]:
            self.pending = []
            self.status.len_err = True
        if abandoned[1]:
            self.resync.abandon()
        return abandoned

    def _take_start(self, lift, restore):
        if lift in ldpc.LIFTS:
            self.lift = lift
        else:
            self.status.lift_err = True
        self.config = self.ring.snapshot()
        self.resync.config = self.config
        if restore:
            self.resync.restore(self.config.ctx_freq, self.config.ctx_time)
        self._update()

    def llr_beat(self, last, data):
        """Returns the decoded words (dec_pass, dec_last, dec_data) when a codeword completes."""
        if not self.pending:
            self.codeword_lift = self.lift
            self.codeword_config = self.config
        self.pending.append((last, data))
        count = decoder.beats_per_codeword(self.codeword_lift)
        if last and len(self.pending) != count:
            self.status.len_err = True
        if len(self.pending) < count:
            return None
        if not last:
            self.status.len_err = True

        llrs = []
        for _, word in self.pending:
            llrs += [ring.signed(word >> (6 * i), 6) for i in range(decoder.LLRS_PER_BEAT)]
        self.pending = []
        lift = self.codeword_lift
        result = decoder.decode(llrs[:ldpc.SENT_COLUMNS * lift], lift, self.codeword_config.max_iter)

        self.status.iterations = result.iterations
        self.status.passed = result.passed
        self.status.fail_seen |= not result.passed
        self.status.dec_count += 1
        words = result.words
        return [(int(result.passed), int(w == len(words) - 1), word) for w, word in enumerate(words)]

    def trs_beat(self, first, last, data):
        correction = self.resync.beat(first, last, data)
        self._update()
        return correction

    def _update(self):
        for name, value in self.resync.status().items():
            setattr(self.status, name, value)

    def status_registers(self):
        return self.status.registers()


def codeword_llrs(kind, lift, seed, ebno_db=None, max_iter=10):
    """Port LLRs and the info block of one codeword of the given kind."""
    rng = np.random.default_rng(seed)
    block = ldpc.attach_crc(rng.integers(0, 2, ldpc.INFO_COLUMNS * lift - 16))
    if kind == "badcrc":
        block[-1] ^= 1
    sent = np.array(ldpc.encode(block, lift)[2 * lift:])
    symbols = 1 - 2 * sent

    if kind in ("clean", "badcrc"):
        return [int(v) for v in CLEAN_LLR * symbols], block
    if kind not in ("noisy", "stubborn"):
        raise ValueError(f"unknown codeword kind {kind}")

    if ebno_db is None:
        ebno_db = STUBBORN_EBNO_DB if kind == "stubborn" else 2.0
    variance = 1 / (2 * CODE_RATE * 10 ** (ebno_db / 10))

    # a stubborn draw that converges is replaced by the next one from the same generator
    while True:
        received = symbols + rng.normal(0, math.sqrt(variance), symbols.size)
        llrs = np.clip(np.round(LLR_SCALE * 2 * received / variance), -32, 31).astype(int)
        llrs = [int(v) for v in llrs]
        if kind == "noisy" or not decoder.decode(llrs, lift, max_iter).passed:
            return llrs, block


@dataclass
class Channel:
    """Phase state carried from burst to burst, in turns."""
    phase: float = 0.0
    slope: float = 0.0


def burst_symbols(burst, elements, cinit, channel, rng, sent=(0, 0)):
    """Received TRS symbols of one burst as lists of 12-bit (I, Q).

    The common phase steps by burst["phase"] at symbol 0 and by burst["freq"]
    at every later symbol. The phase slope across subcarriers is
    burst["offset"] plus a drift that grows by burst["timing"] at every
    symbol. With burst["follow"] the front end applies the last corrections
    sent, given as (corr_freq, corr_time), so both fall by those amounts.
    """
    snr_db = burst.get("snr_db")
    deviation = 0.0 if snr_db is None else TRS_AMPLITUDE / math.sqrt(10 ** (snr_db / 10))
    freq_sent, time_sent = (v / 65536 for v in sent) if burst.get("follow") else (0.0, 0.0)
    symbols = []
    for s in range(burst.get("symbols", 1)):
        channel.phase += burst.get("phase", 0.0) if s == 0 else burst.get("freq", 0.0) - freq_sent
        channel.slope += burst.get("timing", 0.0)
        slope = channel.slope + burst.get("offset", 0.0) - time_sent
        sequence = gold(cinit[s % 4], 2 * elements)
        noise = rng.normal(0, deviation, (elements, 2)) if deviation else np.zeros((elements, 2))
        symbol = []
        for m in range(elements):
            value = complex(1 - 2 * sequence[2 * m], 1 - 2 * sequence[2 * m + 1]) * TRS_AMPLITUDE
            value *= cmath.exp(2j * math.pi * (channel.phase + slope * m))
            i = int(np.clip(round(value.real + noise[m][0]), -2048, 2047))
            q = int(np.clip(round(value.imag + noise[m][1]), -2048, 2047))
            symbol.append((i, q))
        symbols.append(symbol)
    return symbols


@dataclass
class Case:
    ring: list = field(default_factory=list)
    codewords: list = field(default_factory=list)
    llr: list = field(default_factory=list)
    dec: list = field(default_factory=list)
    trs: list = field(default_factory=list)
    bursts: list = field(default_factory=list)
    burst_whole: list = field(default_factory=list)
    corrections: list = field(default_factory=list)
    stat_dec: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    starts: list = field(default_factory=list)
    status: dict = field(default_factory=dict)


def _burst_setup(scenario, writes):
    """Writes that put the first burst's length and initialisers in force."""
    bursts = scenario.get("burst", [])
    if not bursts:
        return []
    probe = ring.Ring()
    for address, data in writes:
        probe.write(address, data)
    config = probe.snapshot()

    first = bursts[0]
    elements = first.get("length", config.elements)
    cinit = first.get("cinit")
    written = any(ring.CINIT_BASE <= a < ring.CTX_FREQ for a, _ in writes)
    if cinit is None and not written:
        cinit = [int(v) for v in np.random.default_rng(first.get("seed", 0)).integers(0, 1 << 31, 4)]

    setup = []
    if elements != config.elements:
        setup += ring.trs_len_writes(elements)
    if cinit is not None and tuple(cinit) != config.cinit:
        setup += ring.cinit_writes(cinit)
    return setup


RESET_KINDS = {"core": 1, "ring": 2}

# How the bench places a core reset against the last word of the codeword before it: in the cycle in which
# rst_n falls (race), or 8 to 16 cycles before it with a status capture right after the word (after) or with the
# word taken in the cycle of a capture, so that none follows before the reset (before).
RESET_TIMINGS = {"race": 1, "after": 2, "before": 3}


def _reset_timing(item):
    if item.get("race") and "capture" in item:
        raise ValueError(f"reset {item}: race or capture, not both")
    if item.get("race"):
        return RESET_TIMINGS["race"]
    if "capture" in item:
        if item["capture"] not in ("after", "before"):
            raise ValueError(f"reset {item}: capture after or before")
        return RESET_TIMINGS[item["capture"]]
    return 0


def _check_resets(scenario, resets):
    if not resets:
        return
    codewords = scenario.get("codeword", [])
    bursts = scenario.get("burst", [])
    if len({c["lift"] for c in codewords}) > 1 or any("max_iter" in c for c in codewords[1:]):
        raise ValueError("a case with resets keeps one lifting size and one MAX_ITER")
    position = (0, 0)
    for item in resets:
        if item.get("kind") not in RESET_KINDS or not 0 <= item.get("after", -1) <= len(codewords):
            raise ValueError(f"reset {item}: kind core or ring, after 0 to {len(codewords)} codewords")
        if bursts and "bursts" not in item:
            raise ValueError(f"reset {item}: a case with bursts gives the bursts before each reset")
        # a ring reset meets the burst that follows the ones before it
        limit = len(bursts) - (item["kind"] == "ring" and bool(bursts))
        if not 0 <= item.get("bursts", 0) <= limit:
            raise ValueError(f"reset {item}: bursts 0 to {limit}")
        if (item["after"], item.get("bursts", 0)) < position or item.get("bursts", 0) < position[1]:
            raise ValueError(f"reset {item}: resets in the order of the codewords and bursts")
        position = (item["after"], item.get("bursts", 0))
        if _reset_timing(item) and (item["kind"] != "core" or item["after"] == 0):
            raise ValueError(f"reset {item}: only a core reset after a codeword can be timed against its last word")


class _Bursts:
    """The scenario's bursts in order, with the channel and the last correction carried from one to the next."""

    def __init__(self, items):
        self.items = items
        self.next = 0
        self.channel = Channel()
        self.sent = (0, 0)

    def run(self, block, case, end):
        while self.next < end:
            self.run_next(block, case)

    def run_next(self, block, case, start=None):
        """Runs the next burst. With start, given as (lift, restore), the start is taken with the burst's first beat,
        and what it dropped and the status after it are returned."""
        index = self.next
        if index >= len(self.items):
            raise ValueError("a start meets the first beat of a burst that the case does not give")
        item = self.items[index]
        taken = None
        config = block.resync.config
        if item.get("length", config.elements) != config.elements:
            raise ValueError(f"burst {index}: length differs from TRS_LEN in force")
        if "cinit" in item and tuple(item["cinit"]) != config.cinit:
            raise ValueError(f"burst {index}: cinit differs from CINIT0..3 in force")

        # draw the default initialisers first so the noise does not depend on them
        rng = np.random.default_rng(item.get("seed", 0))
        rng.integers(0, 1 << 31, 4)
        symbols = burst_symbols(item, config.elements, config.cinit, self.channel, rng, self.sent)
        beats = burst_beats(symbols, config.elements)
        whole = 0
        if "stop" in item:
            if not 0 < item["stop"] < len(beats):
                raise ValueError(f"burst {index}: stop 1 to {len(beats) - 1} beats")
            whole = len(beats)
            beats = beats[:item["stop"]]
        for beat, (first, last, data) in enumerate(beats):
            case.trs.append((first, last, data))
            if beat == 0 and start is not None:
                abandoned, correction = block.seq_start_with_trs_beat(*start, first, last, data)
                taken = abandoned, block.status_registers()
            else:
                correction = block.trs_beat(first, last, data)
            if correction is not None:
                case.corrections.append(correction)
                self.sent = correction
        case.bursts.append(len(beats))
        case.burst_whole.append(whole)
        self.next += 1
        return taken


def _reset_at(block, case, resets, bursts, index, earlier, lift):
    """Resets between codewords index - 1 and index, with STAT_DEC read right after each and once settled.

    The bursts before a reset run first. A core reset drops a burst in flight, which the bench makes of its own
    beats, and a ring reset leaves the core's burst in flight to its end.
    """
    for item in (r for r in resets if r["after"] == index):
        bursts.run(block, case, item.get("bursts", 0))
        if item["kind"] == "core":
            block.core_reset()
        else:
            block.ring_reset()

        # Without a capture after the last word of codeword index - 1, the ring keeps the word before it. In a
        # race the reset withdraws the request of any word captured after it before the ring can sample it.
        timing = _reset_timing(item)
        if timing in (RESET_TIMINGS["race"], RESET_TIMINGS["before"]):
            block.ring.status_copy = earlier
        first = block.stat_dec_read()
        block.ring.capture()
        settled = block.stat_dec_read()
        case.resets.append((timing, item.get("bursts", 0), RESET_KINDS[item["kind"]], index, first, settled))

        # the bench starts again after a core reset
        if item["kind"] == "core":
            block.seq_start(lift)


START_CODEWORD = 1
START_BURST = 2
START_FIRST_BEAT = 4


def _check_starts(scenario, starts, resets):
    codewords = scenario.get("codeword", [])
    bursts = scenario.get("burst", [])
    if starts and resets:
        raise ValueError("a case gives starts or resets, not both")
    position = (0, 0)
    for item in starts:
        if not 0 <= item.get("after", -1) <= len(codewords) or not 0 <= item.get("bursts", 0) <= len(bursts):
            raise ValueError(f"start {item}: after 0 to {len(codewords)} codewords, bursts 0 to {len(bursts)}")
        if "lift" not in item:
            raise ValueError(f"start {item}: no lifting size")
        if (item["after"], item.get("bursts", 0)) < position or item.get("bursts", 0) < position[1]:
            raise ValueError(f"start {item}: starts in the order of the codewords and bursts")
        # a start with a burst's first beat comes after that beat's burst has begun
        position = (item["after"], item.get("bursts", 0) + bool(item.get("first_beat")))
        if item.get("first_beat") and item.get("bursts", 0) >= len(bursts):
            raise ValueError(f"start {item}: no burst {item.get('bursts', 0)} for its first beat")
        if item["after"] < len(codewords) and item["lift"] != codewords[item["after"]]["lift"]:
            raise ValueError(f"start {item}: the next codeword has lifting size {codewords[item['after']]['lift']}")
    # only a restoring start drops what it meets, so a stopped codeword or burst is followed by one
    for index, item in enumerate(codewords):
        if "stop" in item and not any(s["after"] == index + 1 and s.get("restore", False) for s in starts):
            raise ValueError(f"codeword {index}: a stopped codeword needs a start with restore after it")
    for index, item in enumerate(bursts):
        if "stop" in item and not any(s.get("bursts", 0) == index + 1 and s.get("restore", False) for s in starts):
            raise ValueError(f"burst {index}: a stopped burst needs a start with restore after it")


def _start_at(block, case, starts, bursts, index):
    """Starts between codewords index - 1 and index, each after the bursts before it. Returns whether any ran."""
    taken = False
    for item in (s for s in starts if s["after"] == index):
        bursts.run(block, case, item.get("bursts", 0))
        beats = len(block.pending)
        restore = item.get("restore", False)
        if item.get("first_beat"):
            (codeword, burst), status = bursts.run_next(block, case, (item["lift"], restore))
        else:
            codeword, burst = block.seq_start(item["lift"], restore)
            status = block.status_registers()
        flags = START_CODEWORD * codeword | START_BURST * burst | START_FIRST_BEAT * bool(item.get("first_beat"))
        case.starts.append((index, item.get("bursts", 0), item["lift"], int(restore), flags, beats, status))
        taken = True

    # a stopped codeword gives its status once the start has abandoned it
    case.stat_dec = [block.status_registers()[ring.STAT_DEC] if v is None else v for v in case.stat_dec]
    return taken


def run(scenario):
    """Stimulus and expected results of one scenario (a parsed TOML document)."""
    case = Case()
    block = Block()
    settings = scenario.get("config", {})
    codewords = scenario.get("codeword", [])

    writes = [tuple(w) for w in settings.get("ring", [])]
    writes += _burst_setup(scenario, writes)
    for item in codewords:
        if not 0 <= item.get("max_iter", 0) <= 15:
            raise ValueError("max_iter must fit DEC_CFG.MAX_ITER")
    if codewords and "max_iter" in codewords[0]:
        writes.append((ring.DEC_CFG, codewords[0]["max_iter"]))
    for address, data in writes:
        block.ring_write(address, data)
    case.ring = writes
    max_iter = block.ring.registers[ring.DEC_CFG]

    lift = codewords[0]["lift"] if codewords else block.lift
    block.seq_start(lift, settings.get("restore", False))

    resets = scenario.get("reset", [])
    _check_resets(scenario, resets)
    starts = scenario.get("start", [])
    _check_starts(scenario, starts, resets)
    bursts = _Bursts(scenario.get("burst", []))
    earlier = block.status_registers()

    # the bench writes DEC_CFG and sends a start whenever lift or max_iter changes, unless the case gives the start
    for index, item in enumerate(codewords):
        _reset_at(block, case, resets, bursts, index, earlier, lift)
        earlier = block.status_registers()
        changed = item.get("max_iter", max_iter) != max_iter
        if changed:
            max_iter = item["max_iter"]
            block.ring_write(ring.DEC_CFG, max_iter)
        given = _start_at(block, case, starts, bursts, index)
        if index > 0 and not given and (changed or item["lift"] != codewords[index - 1]["lift"]):
            block.seq_start(item["lift"])

        lift = block.lift
        llrs, _ = codeword_llrs(item.get("kind", "clean"), lift, item.get("seed", 0),
                                item.get("ebno_db"), block.config.iterations)
        beats = decoder.llr_beats(llrs)
        if "stop" in item:
            if not 0 < item["stop"] < len(beats):
                raise ValueError(f"codeword {index}: stop 1 to {len(beats) - 1} beats")
            beats = beats[:item["stop"]]
        for last, data in beats:
            case.llr.append((last, data))
            words = block.llr_beat(last, data)
        if "stop" in item:
            case.codewords.append((item["lift"], max_iter, 0))
            case.stat_dec.append(None)
            continue
        case.dec += words
        case.codewords.append((item["lift"], max_iter, block.status.iterations))
        case.stat_dec.append(block.status_registers()[ring.STAT_DEC])
    _reset_at(block, case, resets, bursts, len(codewords), earlier, lift)
    _start_at(block, case, starts, bursts, len(codewords))

    bursts.run(block, case, len(bursts.items))

    case.status = block.status_registers()
    return case
