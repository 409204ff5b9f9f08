import sys
import tomllib
from pathlib import Path

import pytest

from pdec_model import block, decoder, ldpc, ring

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import gen_cases  # noqa: E402


def test_ring_defaults_and_masks():
    registers = ring.Ring()
    assert [registers.read(a) for a in range(5)] == [0x0A, 0xFF, 0x00, 0x52, 0x03]
    registers.write(ring.DEC_CFG, 0xF7)
    registers.write(0x0B, 0xFF)
    registers.write(0x30, 0x55)
    registers.write(ring.STAT_DEC, 0x55)
    assert registers.read(ring.DEC_CFG) == 0x07
    assert registers.read(0x0B) == 0x7F
    assert registers.read(0x30) == 0
    assert registers.read(ring.STAT_DEC) == 0

    config = registers.snapshot()
    assert config.max_iter == 7 and config.cinit[0] == 0x7F000000
    assert (config.trs_len, config.freq_kp, config.freq_ki, config.time_k) == (255, 2, 5, 3)


def test_ring_frames_and_shadow():
    status = ring.Status(freq_out=-2, time_out=0x1234, iterations=3, passed=True, dec_count=300)
    registers = ring.Ring(status)
    assert registers.frame(0x51, 0x80, 0x99) == (0x51, 0x80, 0x99)
    assert registers.read(ring.DEC_CFG) == 0x0A
    assert registers.frame(0x50, 0x80 | 0x18, 0x00) == (0x50, 0x98, 0x00)
    assert registers.frame(0x50, 0x80 | 0x19, 0x80) == (0x50, 0x99, 0x80)
    assert registers.snapshot().ctx_freq == -32768
    assert registers.frame(0x50, 0x03, 0xEE) == (0x50, 0x03, 0x52)

    # reads above 0x40 return the word copied by the read of 0x40
    assert registers.frame(0x50, 0x41, 0)[2] == 0
    assert registers.frame(0x50, 0x40, 0)[2] == 0xFE
    status.time_out = 0
    assert registers.frame(0x50, 0x41, 0)[2] == 0xFF
    assert registers.frame(0x50, 0x42, 0)[2] == 0x34
    assert registers.frame(0x50, 0x44, 0)[2] == 0x13
    assert registers.frame(0x50, 0x45, 0)[2] == 300 % 256
    assert registers.frame(0x50, 0x48, 0)[2] == 0


def llr_stream(lift, seed=1):
    llrs, info = block.codeword_llrs("clean", lift, seed)
    return decoder.llr_beats(llrs), info


def test_block_codeword_and_status():
    model = block.Block()
    model.seq_start(20)
    beats, info = llr_stream(20)
    outputs = [model.llr_beat(*b) for b in beats]
    assert outputs[:-1] == [None] * (len(beats) - 1)
    words = outputs[-1]
    assert len(words) == 7
    assert [w[1] for w in words] == [0] * 6 + [1]
    assert all(w[0] == 1 for w in words)
    assert words[0][2] == sum(bit << i for i, bit in enumerate(info[:32]))
    assert model.status_registers()[ring.STAT_DEC] == 0x11
    assert model.status_registers()[ring.DEC_COUNT] == 1


def test_block_length_error():
    model = block.Block()
    model.seq_start(8)
    beats, info = llr_stream(8)
    early = [(0, d) for _, d in beats]
    early[-2] = (1, early[-2][1])
    words = [model.llr_beat(*b) for b in early][-1]
    assert model.status.len_err
    assert [w[2] for w in words] == decoder.output_words(info)

    model.seq_start(8)
    assert model.status.len_err


def test_block_lift_error():
    model = block.Block()
    model.seq_start(17)
    assert model.lift == 32 and model.status.lift_err
    model.seq_start(12)
    assert model.lift == 12 and model.status.lift_err


def test_block_restore():
    model = block.Block()
    for address, data in [(0x18, 0x34), (0x19, 0x12), (0x1A, 0xFF), (0x1B, 0xFF)]:
        model.ring_write(address, data)
    model.seq_start(32)
    assert model.status_registers()[ring.STAT_FREQ] == 0
    model.seq_start(32, restore=True)
    registers = model.status_registers()
    assert [registers[a] for a in range(0x40, 0x44)] == [0x34, 0x12, 0xFF, 0xFF]
    assert model.resync.ti == -256


def test_scenario_kinds():
    scenario = {
        "codeword": [
            {"lift": 10, "seed": 1, "kind": "stubborn", "max_iter": 4},
            {"lift": 10, "seed": 2, "kind": "badcrc"},
            {"lift": 16, "seed": 3, "kind": "clean", "max_iter": 0},
        ],
    }
    case = block.run(scenario)
    assert case.ring == [(ring.DEC_CFG, 4)]
    assert case.codewords == [(10, 4, 4), (10, 4, 4), (16, 0, 1)]
    assert [w[0] for w in case.dec] == [0] * (4 + 4) + [1] * 5
    assert case.status[ring.DEC_COUNT] == 3


def test_scenario_bursts():
    scenario = {
        "config": {"ring": [[0x04, 0x02]]},
        "burst": [
            {"symbols": 3, "length": 33, "seed": 5, "freq": 0.003, "timing": 0.0005, "snr_db": 30.0},
            {"symbols": 1, "seed": 6, "phase": 0.25, "timing": 0.0005, "snr_db": 30.0},
        ],
    }
    case = block.run(scenario)
    assert case.ring[:3] == [(0x04, 0x02), (0x01, 32), (0x02, 0)]
    assert len(case.ring) == 3 + 16
    assert case.bursts == [51, 17]
    assert len(case.trs) == 68 and len(case.corrections) == 2
    assert case.trs[0][0] == 1 and case.trs[50][1] == 1 and case.trs[51][0] == 1
    assert case.status[ring.BURST_COUNT] == 2
    assert not case.status[ring.STAT_DEC] & 0x40

    with pytest.raises(ValueError):
        block.run({"burst": [{"length": 8}, {"length": 9}]})


@pytest.mark.parametrize("path", sorted((ROOT / "tests" / "cases").glob("*.toml")), ids=lambda p: p.stem)
def test_vectors_current(path):
    with open(path, "rb") as handle:
        files = gen_cases.lines(block.run(tomllib.load(handle)))
    for name, content in files.items():
        committed = (path.with_suffix("") / f"{name}.hex").read_text().splitlines()
        assert committed[0].startswith("// generated by scripts/gen_cases.py")
        assert committed[1:] == content, name


@pytest.mark.parametrize("name", ["timing_loop_a", "timing_loop_b"])
def test_timing_loop_scenarios_converge(name):
    with open(ROOT / "tests" / "cases" / f"{name}.toml", "rb") as handle:
        case = block.run(tomllib.load(handle))
    target = round(0.004 * 65536)
    assert len(case.corrections) == 10
    assert all(abs(time - target) <= 4 for _, time in case.corrections[-6:])


def load_scenario(name):
    with open(ROOT / "tests" / "cases" / f"{name}.toml", "rb") as handle:
        return tomllib.load(handle)


@pytest.mark.parametrize("name", ["one_iteration_a", "one_iteration_b", "one_iteration_c", "one_iteration_d"])
def test_one_iteration_scenarios(name):
    scenario = load_scenario(name)
    (item,) = scenario["codeword"]
    assert item["kind"] == "clean" and item["max_iter"] in (0, 1)
    case = block.run(scenario)
    _, info = block.codeword_llrs("clean", item["lift"], item["seed"])
    assert case.ring == [(ring.DEC_CFG, item["max_iter"])]
    assert case.codewords == [(item["lift"], item["max_iter"], 1)]
    assert [w[2] for w in case.dec] == decoder.output_words(info)
    assert all(w[0] == 1 for w in case.dec)
    assert case.stat_dec == [0x11]


def syndromes_after_iterations(llrs, lift, max_iter):
    trace = []
    result = decoder.decode(llrs, lift, max_iter, trace)
    states = [app for _, row, _, app in trace if row == ldpc.ROWS - 1]
    return result, [ldpc.parity_ok((app < 0).astype(int).ravel(), lift) for app in states]


# every codeword but the last becomes valid in its last allowed iteration, and the last is the one before
# it with one iteration fewer
def test_last_iteration_scenario():
    scenario = load_scenario("last_iteration")
    items = scenario["codeword"]
    case = block.run(scenario)
    for k, item in enumerate(items):
        llrs, info = block.codeword_llrs(item["kind"], item["lift"], item["seed"], item["ebno_db"])
        result, valid = syndromes_after_iterations(llrs, item["lift"], item["max_iter"])
        assert result.iterations == item["max_iter"] == case.codewords[k][2]
        if k < len(items) - 1:
            assert result.passed and result.bits == info
            assert valid == [False] * (item["max_iter"] - 1) + [True]
            assert case.stat_dec[k] == 0x10 | item["max_iter"]
        else:
            assert not result.passed and not any(valid)
            assert case.stat_dec[k] == 0x40 | item["max_iter"]
    assert {**items[-1], "max_iter": items[-1]["max_iter"] + 1} == items[-2]
    assert max(i["max_iter"] for i in items) == 15


def failing_codeword(model, lift=8, seed=3):
    llrs, _ = block.codeword_llrs("stubborn", lift, seed, max_iter=model.config.iterations)
    for last, data in decoder.llr_beats(llrs):
        words = model.llr_beat(last, data)
    return words


def test_fail_seen_sticky_and_resets():
    model = block.Block()
    model.seq_start(8)
    for last, data in llr_stream(8)[0]:
        model.llr_beat(last, data)
    assert model.stat_dec_read() == 0x11

    failing_codeword(model)
    assert model.stat_dec_read() == 0x4A
    for last, data in llr_stream(8, seed=2)[0]:
        model.llr_beat(last, data)
    assert model.stat_dec_read() == 0x51

    # the ring's copy reads 0 after a ring reset until the next capture, and the core keeps the flag
    model.ring_reset()
    assert model.stat_dec_read() == 0
    model.ring.capture()
    assert model.stat_dec_read() == 0x51

    # a core reset clears the flag, and the ring shows the old word until the first capture after it
    model.core_reset()
    assert model.stat_dec_read() == 0x51
    model.ring.capture()
    assert model.stat_dec_read() == 0


def reset_case(resets, kinds=("stubborn", "clean", "stubborn", "clean")):
    codewords = [{"lift": 12, "seed": 50 + i, "kind": kind} for i, kind in enumerate(kinds)]
    return block.run({"codeword": codewords, "reset": resets})


def test_reset_capture_timing():
    case = reset_case([{"kind": "core", "after": 1, "capture": "after"},
                       {"kind": "core", "after": 3, "capture": "before"}])
    assert case.stat_dec == [0x4A, 0x11, 0x4A, 0x11]
    assert case.resets == [(2, 0, 1, 1, 0x4A, 0), (3, 0, 1, 3, 0x11, 0)]
    assert case.status[ring.STAT_DEC] == 0x11 and case.status[ring.DEC_COUNT] == 1

    # a race gives the word before the codeword, as a capture before it does
    race = reset_case([{"kind": "core", "after": 3, "race": True}])
    assert race.resets == [(1, 0, 1, 3, 0x51, 0)]
    plain = reset_case([{"kind": "core", "after": 3}])
    assert plain.resets == [(0, 0, 1, 3, 0x4A, 0)]


def test_ring_reset_keeps_core_settings():
    scenario = {
        "config": {"ring": [[0x03, 0x34]]},
        "codeword": [{"lift": 24, "seed": 7, "kind": "stubborn", "max_iter": 5},
                     {"lift": 24, "seed": 8, "kind": "stubborn"}],
        "burst": [{"symbols": 2, "length": 40, "seed": 9, "freq": 0.002, "snr_db": 30.0},
                  {"symbols": 2, "length": 40, "seed": 10, "freq": 0.002, "snr_db": 30.0}],
        "reset": [{"kind": "ring", "after": 1, "bursts": 1}],
    }
    case = block.run(scenario)
    assert [c[2] for c in case.codewords] == [5, 5]
    assert case.resets == [(0, 1, 2, 1, 0, 0x45)]
    assert case.bursts == [40, 40] and len(case.corrections) == 2
    assert case.status[ring.BURST_COUNT] == 2


def test_core_reset_restarts_bursts():
    bursts = [{"symbols": 2, "length": 40, "seed": 11 + i, "freq": 0.002, "snr_db": 30.0} for i in range(3)]
    scenario = {
        "config": {"ring": [[0x03, 0x34]]},
        "codeword": [{"lift": 20, "seed": 7, "kind": "stubborn", "max_iter": 4},
                     {"lift": 20, "seed": 8, "kind": "clean"}],
        "burst": bursts,
        "reset": [{"kind": "core", "after": 1, "bursts": 2}],
    }
    case = block.run(scenario)
    assert case.resets == [(0, 2, 1, 1, 0x44, 0)]
    assert [c[2] for c in case.codewords] == [4, 1]
    assert case.status[ring.BURST_COUNT] == 1 and case.status[ring.DEC_COUNT] == 1
    assert case.status[ring.STAT_DEC] == 0x11

    # the burst after the reset starts from cleared loops on the settings that the ring kept
    fresh = block.Block()
    for address, data in case.ring:
        fresh.ring_write(address, data)
    fresh.seq_start(20)
    corrections = [fresh.trs_beat(*beat) for beat in case.trs[80:]]
    assert [c for c in corrections if c is not None] == case.corrections[2:]
    unbroken = block.run(dict(scenario, reset=[]))
    assert unbroken.corrections[:2] == case.corrections[:2]
    assert unbroken.corrections[2] != case.corrections[2]


@pytest.mark.parametrize("resets", [
    [{"kind": "ring", "after": 1, "capture": "after"}],
    [{"kind": "core", "after": 0, "race": True}],
    [{"kind": "core", "after": 1, "race": True, "capture": "before"}],
    [{"kind": "core", "after": 1, "capture": "late"}],
    [{"kind": "core", "after": 3}, {"kind": "ring", "after": 1}],
])
def test_reset_rules(resets):
    with pytest.raises(ValueError):
        reset_case(resets)


def test_reset_rules_with_bursts():
    burst = {"symbols": 1, "length": 40, "seed": 1, "snr_db": 30.0}
    codeword = {"lift": 12, "seed": 1, "kind": "clean"}
    with pytest.raises(ValueError):
        block.run({"codeword": [codeword], "burst": [burst], "reset": [{"kind": "core", "after": 1}]})
    with pytest.raises(ValueError):
        block.run({"codeword": [codeword], "burst": [burst], "reset": [{"kind": "ring", "after": 1, "bursts": 1}]})
    with pytest.raises(ValueError):
        block.run({"codeword": [codeword, dict(codeword, max_iter=4)], "reset": [{"kind": "core", "after": 1}]})


def stopped_burst_scenario(restore=True):
    burst = {"symbols": 2, "cinit": [0, 0, 0, 0], "offset": 0.002, "freq": 0.003, "timing": 0.0005, "snr_db": 25.0}
    return {
        "config": {"ring": [[0x18, 0xC8], [0x19, 0x00], [0x1A, 0xC0], [0x1B, 0xFF]]},
        "burst": [dict(burst, seed=21, phase=0.3, stop=246), dict(burst, seed=22, phase=-0.2)],
        "start": [{"after": 0, "bursts": 1, "lift": 32, "restore": restore}],
    }


def test_stopped_burst_then_restore():
    case = block.run(stopped_burst_scenario())
    assert case.ring == [(0x18, 0xC8), (0x19, 0x00), (0x1A, 0xC0), (0x1B, 0xFF)]
    assert case.bursts == [246, 256] and case.burst_whole == [256, 0]
    assert len(case.corrections) == 1

    # the start abandons the burst and the restore replaces the loops that its symbol 0 had moved
    after, bursts, lift, restore, flags, beats, status = case.starts[0]
    assert (after, bursts, lift, restore, flags, beats) == (0, 1, 32, 1, block.START_BURST, 0)
    assert [status[a] for a in range(0x40, 0x44)] == [0xC8, 0x00, 0xC0, 0xFF]
    assert status[ring.ABANDON_COUNT] == 1 and status[ring.BURST_COUNT] == 0
    assert case.status[ring.ABANDON_COUNT] == 1 and case.status[ring.BURST_COUNT] == 1

    # the correction is that of the whole burst alone on loops restored from the context
    fresh = block.Block()
    for address, data in case.ring:
        fresh.ring_write(address, data)
    fresh.seq_start(32, restore=True)
    corrections = [fresh.trs_beat(*beat) for beat in case.trs[246:]]
    assert [c for c in corrections if c is not None] == case.corrections

    # a start without restore would leave the stopped burst open, so the scenario is refused
    with pytest.raises(ValueError):
        block.run(stopped_burst_scenario(restore=False))


def test_stopped_codeword_then_start():
    scenario = {
        "codeword": [{"lift": 24, "seed": 31, "kind": "clean", "stop": 40},
                     {"lift": 16, "seed": 32, "kind": "clean"}],
        "start": [{"after": 1, "lift": 16, "restore": True}],
    }
    case = block.run(scenario)
    assert len(case.llr) == 40 + decoder.beats_per_codeword(16)
    assert case.starts[0][4:6] == (block.START_CODEWORD, 40)
    assert case.codewords[0] == (24, 10, 0) and case.stat_dec[0] == 0x20

    # no words for the stopped codeword, and the whole one is decoded at the start's lifting size
    _, info = llr_stream(16, seed=32)
    assert [w[2] for w in case.dec] == decoder.output_words(info)
    assert all(w[0] == 1 for w in case.dec)
    assert case.status[ring.DEC_COUNT] == 1
    assert case.status[ring.STAT_DEC] & 0x30 == 0x30


def two_symbol_burst():
    return block.burst_beats([[(100, 0)] * 256, [(90, 40)] * 256], 256)


def test_plain_start_keeps_open_burst():
    beats = two_symbol_burst()
    alone = block.Block()
    alone.seq_start(32)
    expected = [c for c in (alone.trs_beat(*beat) for beat in beats) if c is not None]

    # a start in symbol 1, after symbol 0 has updated the loops, leaves the burst and its correction alone
    model = block.Block()
    model.seq_start(32)
    for beat in beats[:130]:
        model.trs_beat(*beat)
    assert model.seq_start(32) == (False, False)
    corrections = [c for c in (model.trs_beat(*beat) for beat in beats[130:]) if c is not None]
    assert corrections == expected and len(expected) == 1
    assert model.status.abandon_count == 0 and model.status.burst_count == 1
    assert model.status_registers() == alone.status_registers()


def test_restoring_start_abandons_open_burst():
    beats = two_symbol_burst()
    model = block.Block()
    model.seq_start(32)
    for beat in beats[:130]:
        model.trs_beat(*beat)
    assert model.seq_start(32, restore=True) == (False, True)
    assert model.status.abandon_count == 1

    # later beats of the burst are dropped, and a restoring start between bursts abandons nothing
    assert [model.trs_beat(*beat) for beat in beats[130:]] == [None] * 126
    assert model.seq_start(32, restore=True) == (False, False)
    assert model.status.abandon_count == 1 and model.status.burst_count == 0


def test_plain_start_keeps_loading_codeword():
    beats, info = llr_stream(24, seed=41)
    model = block.Block()
    model.seq_start(24)
    for last, data in beats[:30]:
        model.llr_beat(last, data)

    # the codeword keeps its lifting size of 24, and the start's 16 serves the next one
    assert model.seq_start(16) == (False, False)
    words = [model.llr_beat(last, data) for last, data in beats[30:]][-1]
    assert [w[2] for w in words] == decoder.output_words(info)
    assert all(w[0] == 1 for w in words)
    status = model.status_registers()
    assert status[ring.DEC_COUNT] == 1 and status[ring.STAT_DEC] & 0x20 == 0
    assert model.lift == 16


def test_restoring_start_drops_loading_codeword():
    beats, _ = llr_stream(24, seed=41)
    model = block.Block()
    model.seq_start(24)
    for last, data in beats[:30]:
        model.llr_beat(last, data)
    assert model.seq_start(16, restore=True) == (True, False)
    status = model.status_registers()
    assert status[ring.DEC_COUNT] == 0 and status[ring.STAT_DEC] & 0x20 == 0x20

    # the next beat frames a codeword of its own at the start's lifting size
    following, info = llr_stream(16, seed=42)
    words = [model.llr_beat(last, data) for last, data in following][-1]
    assert [w[2] for w in words] == decoder.output_words(info)
    assert model.status_registers()[ring.DEC_COUNT] == 1


@pytest.mark.parametrize("scenario", [
    {"codeword": [{"lift": 8, "stop": 5}, {"lift": 8}]},
    {"codeword": [{"lift": 8, "stop": 5}, {"lift": 12}], "start": [{"after": 1, "lift": 8, "restore": True}]},
    {"codeword": [{"lift": 8, "stop": 5}, {"lift": 8}], "start": [{"after": 1, "lift": 8}]},
    {"burst": [{"length": 40, "stop": 20}, {"length": 40}], "start": [{"bursts": 1, "after": 0, "lift": 32}]},
    {"codeword": [{"lift": 8, "stop": 25}], "start": [{"after": 1, "lift": 8}]},
    {"burst": [{"length": 40, "stop": 3}, {"length": 40}]},
    {"burst": [{"length": 40, "stop": 20}], "start": [{"bursts": 1, "after": 0, "lift": 32}]},
    {"codeword": [{"lift": 8}], "start": [{"after": 1}]},
    {"codeword": [{"lift": 8}, {"lift": 8}], "start": [{"after": 2, "lift": 8}, {"after": 1, "lift": 8}]},
    {"codeword": [{"lift": 8}], "start": [{"after": 1, "lift": 8}], "reset": [{"kind": "core", "after": 1}]},
])
def test_start_rules(scenario):
    with pytest.raises(ValueError):
        block.run(scenario)


CONTEXT_WRITES = [(0x04, 0x02), (0x18, 0x40), (0x19, 0x02), (0x1A, 0x80), (0x1B, 0xFE)]


def first_beat_scenario(length, first_beat=True):
    burst = {"symbols": 3, "length": length, "cinit": [5, 6, 7, 8], "offset": 0.04, "freq": 0.01, "snr_db": 30.0}
    return {
        "config": {"ring": [list(w) for w in CONTEXT_WRITES]},
        "burst": [dict(burst, seed=51, phase=0.2), dict(burst, seed=52, phase=-0.1)],
        "start": [{"after": 0, "bursts": 1, "lift": 32, "restore": True, "first_beat": first_beat}],
    }


def context_block():
    model = block.Block()
    for address, data in CONTEXT_WRITES + ring.trs_len_writes(2) + ring.cinit_writes([5, 6, 7, 8]):
        model.ring_write(address, data)
    model.seq_start(32)
    return model


def test_start_with_first_beat_ending_symbol():
    case = block.run(first_beat_scenario(2))
    assert case.bursts == [3, 3] and len(case.corrections) == 2
    after, bursts, lift, restore, flags, beats, status = case.starts[0]
    assert (after, bursts, restore, flags) == (0, 1, 1, block.START_FIRST_BEAT)

    # symbol 0 updates the loops before the restore, so they hold the context after it
    assert [status[a] for a in range(0x40, 0x44)] == [0x40, 0x02, 0x80, 0xFE]
    assert status[ring.BURST_COUNT] == 1 and status[ring.ABANDON_COUNT] == 0

    # the rest of the burst is tracked from the context, whatever the loops held before the start
    beats = case.trs[3:]
    model = context_block()
    model.trs_beat(*beats[0])
    model.resync.restore(0x0240, -0x0180)
    assert [c for c in (model.trs_beat(*b) for b in beats[1:]) if c is not None] == case.corrections[1:]
    idle = context_block()
    assert idle.seq_start_with_trs_beat(32, True, *beats[0]) == ((False, False), None)
    assert [c for c in (idle.trs_beat(*b) for b in beats[1:]) if c is not None] == case.corrections[1:]

    # a restore before symbol 0's update would add that update to the timing context
    early = context_block()
    early.seq_start(32, restore=True)
    wrong = [c for c in (early.trs_beat(*b) for b in beats) if c is not None]
    assert wrong[0][0] == case.corrections[1][0] and wrong[0][1] != case.corrections[1][1]


def test_start_with_first_beat_in_mid_symbol():
    # a first beat that ends no symbol leaves the loops alone, so the start acts as one just before the burst
    met = block.run(first_beat_scenario(40))
    before = block.run(first_beat_scenario(40, first_beat=False))
    assert met.trs == before.trs and met.corrections == before.corrections and met.status == before.status
    assert met.starts[0][4] == block.START_FIRST_BEAT and before.starts[0][4] == 0

    with pytest.raises(ValueError):
        context_block().seq_start_with_trs_beat(32, True, 0, 0, 0)
    scenario = first_beat_scenario(2)
    scenario["start"][0]["bursts"] = 2
    with pytest.raises(ValueError):
        block.run(scenario)
