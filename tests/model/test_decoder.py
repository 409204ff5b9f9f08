import numpy as np
import pytest

from pdec_model import decoder, ldpc


def clean_llrs(block, lift):
    code = np.array(ldpc.encode(block, lift))
    return [int(v) for v in np.where(code == 0, 31, -31)[2 * lift:]]


def random_block(lift, seed):
    rng = np.random.default_rng(seed)
    return ldpc.attach_crc(rng.integers(0, 2, 10 * lift - 16))


@pytest.mark.parametrize("lift", ldpc.LIFTS)
def test_clean_codeword(lift):
    block = random_block(lift, lift)
    code = ldpc.encode(block, lift)
    assert code[:10 * lift] == block
    assert ldpc.parity_ok(code, lift)

    result = decoder.decode(clean_llrs(block, lift), lift, 10)
    assert result.passed
    assert result.bits == block
    assert result.iterations == 1


@pytest.mark.parametrize("lift", ldpc.LIFTS)
def test_zero_codeword_one_iteration(lift):
    result = decoder.decode([31] * (50 * lift), lift, 10)
    assert result.passed
    assert result.iterations == 1
    assert result.bits == [0] * (10 * lift)


def test_crc_of_valid_block():
    for lift in (2, 13, 32):
        block = random_block(lift, 100 + lift)
        assert ldpc.crc16(block) == 0
        block[5] ^= 1
        assert ldpc.crc16(block) != 0


def test_bad_crc_runs_max_iter():
    lift = 16
    block = random_block(lift, 5)
    block[-1] ^= 1
    result = decoder.decode(clean_llrs(block, lift), lift, 7)
    assert not result.passed
    assert result.iterations == 7
    assert result.bits == block


@pytest.mark.parametrize("max_iter", [1, 0])
@pytest.mark.parametrize("lift", [2, 4, 8, 16, 32])
def test_clean_codeword_within_one_iteration(lift, max_iter):
    block = random_block(lift, 40 + lift)
    result = decoder.decode(clean_llrs(block, lift), lift, max_iter)
    assert result.passed
    assert result.iterations == 1
    assert result.bits == block


def layer_syndrome(app, row, lift):
    lanes = np.arange(lift)
    check = np.zeros(lift, dtype=int)
    for c in ldpc.row_columns(row):
        check ^= (app[c][(lanes + ldpc.shift(row, c, lift)) % lift] < 0).astype(int)
    return check


@pytest.mark.parametrize("lift", [2, 4, 8, 16, 32])
def test_accepted_on_the_state_after_the_iteration(lift):
    block = random_block(lift, 40 + lift)
    code = ldpc.encode(block, lift)
    assert any(code[:2 * lift])

    trace = []
    result = decoder.decode(clean_llrs(block, lift), lift, 1, trace)
    assert result.passed and result.iterations == 1
    assert len(trace) == ldpc.ROWS

    # columns 0 and 1 are loaded as zero, so their decisions start at 0 and end as the codeword's bits
    after = trace[-1][3]
    assert [int(v < 0) for v in after[:2].ravel()] == code[:2 * lift]

    # layer 0 reads both punctured columns at zero, so the decisions it writes miss their parity
    assert layer_syndrome(trace[0][3], 0, lift).any()
    for row in range(ldpc.ROWS):
        assert not layer_syndrome(after, row, lift).any()


def test_noisy_codeword_converges():
    lift, ebno_db = 24, 1.5
    variance = 1 / (2 * 0.2 * 10 ** (ebno_db / 10))
    rng = np.random.default_rng(3)
    block = ldpc.attach_crc(rng.integers(0, 2, 10 * lift - 16))
    symbols = 1 - 2 * np.array(ldpc.encode(block, lift)[2 * lift:])
    received = symbols + rng.normal(0, np.sqrt(variance), symbols.size)
    llrs = np.clip(np.round(8 * received / variance), -32, 31).astype(int)
    assert np.any((llrs < 0) != (symbols < 0))

    result = decoder.decode(llrs, lift, 10)
    assert result.passed
    assert result.bits == block
    assert 3 <= result.iterations <= 10


def test_read_order():
    orders = decoder.read_order()
    assert len(orders) == 42
    assert sum(len(o) for o in orders) == ldpc.edge_count() == 197
    for row, order in enumerate(orders):
        assert sorted(order) == list(ldpc.row_columns(row))
        previous = set(ldpc.row_columns((row - 1) % 42))
        following = set(ldpc.row_columns((row + 1) % 42))
        keys = [(c in previous, c not in following, c) for c in order]
        assert keys == sorted(keys)


def test_schedule_cycles():
    assert decoder.iteration_cycles() == 428
    assert decoder.schedule_cycles(iterations=10) == 4280
    assert decoder.schedule_cycles(iterations=10, overlap=True) == 4208
    assert decoder.schedule_cycles(decoder.natural_order(), 10, overlap=True) == 4554


def test_output_words():
    bits = [1, 0, 1] + [0] * 29 + [1] + [0] * 7
    assert decoder.output_words(bits) == [0b101, 1]
    assert len(decoder.decode([31] * 1600, 32).words) == 10
    assert len(decoder.decode([31] * 650, 13).words) == 5


def test_llr_beats():
    lift = 13
    llrs = list(range(-32, 32)) * 11
    llrs = llrs[:50 * lift]
    beats = decoder.llr_beats(llrs)
    assert len(beats) == decoder.beats_per_codeword(lift) == 41
    assert [last for last, _ in beats] == [0] * 40 + [1]
    assert beats[0][1] & 0x3F == 0x20
    assert (beats[0][1] >> 6) & 0x3F == 0x21
    assert beats[-1][1] >> 60 == 0


def test_message_word():
    message = decoder.Message(np.array([3, 31]), np.array([5, 31]), np.array([9, 0]),
                              np.array([[1, 0], [0, 0], [1, 1]]))
    lane0 = 3 | 5 << 5 | 9 << 10 | 1 << 14 | 1 << 16
    lane1 = 31 | 31 << 5 | 1 << 16
    assert message.word() == lane0 | lane1 << 24
    assert message.r_values().tolist() == [[-2, -30], [2, -30], [-2, 30]]
