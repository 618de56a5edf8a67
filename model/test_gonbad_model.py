import random
import shutil
from pathlib import Path

import numpy as np
import pytest

import gonbad_model as model
import make_cases

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def blank(value=0):
    return [[value] * model.SIZE for _ in range(model.SIZE)]


def candidate(num, df, index, ranked=True):
    return model.Candidate(index % 32, index // 32, 20, 20, index, 0, 0, 0, num, df, ranked)


# frame layout

def test_beats_round_trip_and_bank_layout():
    rng = np.random.default_rng(1)
    frame = model.as_lists(rng.integers(0, 256, (256, 256)))
    beats = model.beats_from_frame(frame)
    assert model.frame_from_beats(beats) == frame
    assert beats[0] & 0xFF == frame[0][0]
    assert beats[17] >> 120 == frame[1][31]

    banks = model.bank_words(frame)
    for n, word in enumerate(beats):
        assert banks[(n >> 4) & 15][16 * (n >> 8) + (n & 15)] == word


def test_template_layout():
    rng = np.random.default_rng(2)
    frame = model.as_lists(rng.integers(0, 256, (256, 256)))
    tmpl = model.template(frame)
    words = model.template_words(tmpl)
    assert tmpl[0][0] == frame[112][112]
    assert tmpl[31][31] == frame[143][143]
    for r in range(32):
        for c in range(32):
            assert (words[4 * r + c // 8] >> (8 * (c % 8))) & 0xFF == tmpl[r][c]


def test_template_statistics():
    tmpl = [[0] * 32 for _ in range(32)]
    tmpl[0][0] = 2
    tmpl[5][7] = 3
    assert model.template_statistics(tmpl) == (5, 13, 1024 * 13 - 25)
    flat = [[255] * 32 for _ in range(32)]
    assert model.template_statistics(flat)[2] == 0


# period estimator

def check_period_ties():
    # spikes at 0, 20 and 30 pair up at lags 10, 20 and 30 with equal products
    mean = 1000
    projection = [mean] * 256
    for k in (0, 20, 30):
        projection[k] += 50
    correlation = model.lag_correlation(projection, sum(projection))
    expected = [0] * 40
    for t in (10, 20, 30):
        expected[t - 8] = 2500
    assert correlation == expected
    assert model.pitch(correlation) == 10
    assert model.pitch([0] * 40) == 8
    assert model.pitch([1, 5, 3, 5] + [0] * 36) == 9


def test_period_ties_go_to_smaller_lag():
    check_period_ties()


def test_period_mean_is_floor():
    projection = [700] * 256
    projection[3] += 200
    correlation = model.lag_correlation(projection, sum(projection))
    assert correlation == [0] * 40


def test_period_sum_is_biased():
    projection = [0] * 256
    projection[100] = 256
    projection[108] = 256
    pixel_sum = sum(projection)
    d = [value - 2 for value in projection]
    expected = sum(d[k] * d[k - 8] for k in range(8, 256))
    assert model.lag_correlation(projection, pixel_sum)[0] == expected
    assert model.lag_correlation_fast(projection, pixel_sum) == model.lag_correlation(projection, pixel_sum)


def pitch_frame(px, py, seed):
    rng = np.random.default_rng(seed)
    columns = np.arange(256)[None, :] % px
    rows = np.arange(256)[:, None] % py
    contact = (columns < (px + 1) // 2) & (rows < (py + 1) // 2)
    image = 50 + 120 * contact + rng.normal(0, 6, (256, 256))
    return np.clip(np.rint(image), 0, 255).astype(np.int64)


@pytest.mark.parametrize("px", range(8, 48))
def test_each_pitch_is_found(px):
    py = 55 - px
    array = pitch_frame(px, py, px)
    rows, columns = model.projections_fast(array)
    pixel_sum = sum(rows)
    assert model.pitch(model.lag_correlation_fast(columns, pixel_sum)) == px
    assert model.pitch(model.lag_correlation_fast(rows, pixel_sum)) == py


# ranking

def check_rank_rules():
    better = model.better
    # equal scores, decided by index
    assert better(candidate(3, 1, 40), candidate(6, 4, 41))
    assert not better(candidate(6, 4, 41), candidate(3, 1, 40))
    assert better(candidate(-3, 1, 7), candidate(-6, 4, 900))
    assert better(candidate(0, 5, 2), candidate(0, 9, 3))
    # scores
    assert better(candidate(7, 1, 500), candidate(6, 1, 10))
    assert better(candidate(-1, 1, 500), candidate(-2, 1, 10))
    assert better(candidate(1, 1000, 500), candidate(0, 1, 10))
    assert better(candidate(0, 1000, 500), candidate(-1, 1, 10))
    # squares exceed 64 bits
    big = 2 ** 37 - 1
    assert better(candidate(big, 2 ** 36, 9), candidate(big - 1, 2 ** 36, 1))
    # tie across the order of arrival
    pool = [candidate(5, 2, 300), candidate(10, 8, 20), candidate(-3, 1, 0), candidate(15, 19, 19)]
    assert model.best_candidate(pool).index == 20
    assert model.best_candidate(list(reversed(pool))).index == 20


def test_rank_rules():
    check_rank_rules()


def test_exclusions():
    def ranked(dx, dy, df=5, dt=7):
        i, j = dx - 20 + 16, dy - 20 + 16
        return model.make_candidate(i, j, 20, 20, 1, 1, 1, 1, dt).ranked if df else False

    assert not ranked(0, 0)
    assert not ranked(7, 7)
    assert not ranked(-7, 7)
    assert ranked(-8, 0)
    assert ranked(8, -7)
    assert ranked(5, 8)
    assert not ranked(20, 20, dt=0)
    c = model.make_candidate(16, 16, 20, 20, 0, 0, 0, 0, 5)
    assert c.df == 0 and not c.ranked


def test_best_does_not_depend_on_order():
    rng = random.Random(3)
    pool = []
    for index in range(1024):
        num = rng.choice([-2, -1, 0, 1, 2]) * rng.choice([1, 2])
        df = rng.choice([1, 4])
        pool.append(model.Candidate(index % 32, index // 32, 20, 20, index, 0, 0, 0, num, df, rng.random() > 0.1))
    best = model.best_candidate(pool)
    for _ in range(5):
        shuffled = pool[:]
        rng.shuffle(shuffled)
        assert model.best_candidate(shuffled) is best
    assert model.best_candidate(model.hardware_order(pool)) is best


def test_exact_copies_tie_and_lowest_index_wins():
    frame = make_cases.sem_frame(30, 40, 11)
    vectors = [model.candidate_vector(25, 3, 30, 40), model.candidate_vector(2, 25, 30, 40)]
    result = model.analyze(make_cases.plant(frame, vectors), 16)
    assert (result.px, result.py) == (30, 40)
    first = result.candidate(25, 3)
    second = result.candidate(2, 25)
    assert first.num == second.num == first.df == second.df == result.template_dt
    assert result.best is first


def test_flat_template_ranks_nothing():
    frame = make_cases.sem_frame(20, 24, 12)
    frame[112:144, 112:144] = 77
    result = model.analyze(frame, 16)
    assert result.template_dt == 0
    assert result.none_ranked and result.flat_template
    assert (result.dx, result.dy) == (result.px, result.py)
    assert not any(c.ranked for c in result.candidates)


def test_schedule():
    assert model.schedule(31, 31) == {"pass": 3, "lane": 7, "batch": 127, "passes": 4}
    assert model.schedule(0, 22)["batch"] == 64
    assert model.schedule(31, 31, lanes=11) == {"pass": 2, "lane": 9, "batch": 95, "passes": 3}
    assert model.schedule(5, 7, lanes=5) == {"pass": 1, "lane": 2, "batch": 37, "passes": 7}


# difference unit

def check_reference_and_threshold():
    frame = blank()
    frame[80][90] = 13
    frame[80][70] = 10
    sums = model.block_sums(frame, 10, 0, 0)
    # (80, 80): reference (13 + 10 + 1) >> 1 = 12; (80, 100): (0 + 13 + 1) >> 1 = 7
    expected = [0] * 256
    expected[32] = 10
    expected[34] = 12
    expected[35] = 13
    expected[36] = 7
    assert sums == expected

    sums = model.block_sums(frame, 10, 0, 12)
    expected[32] = 0
    expected[34] = 0
    expected[36] = 0
    assert sums == expected
    assert model.block_sums_fast(model.as_array(frame), 10, 0, 12) == expected


def test_reference_rounds_half_up_and_threshold_is_strict():
    check_reference_and_threshold()


def test_block_sum_limit():
    frame = blank()
    for r in range(64, 72):
        for c in range(64, 72):
            frame[r][c] = 255
    sums = model.block_sums(frame, 8, 8, 254)
    assert sums[0] == 64 * 255
    assert sums[17] == 0


def test_top_blocks_ties():
    sums = [0] * 256
    sums[200] = 9
    sums[3] = 9
    sums[100] = 9
    sums[50] = 12
    sums[7] = 4
    assert model.top_blocks(sums) == [(50, 12), (3, 9), (100, 9), (200, 9), (7, 4), (0, 0), (1, 0), (2, 0)]
    full = [5] * 256
    full[255] = 6
    assert model.top_blocks(full) == [(255, 6)] + [(k, 5) for k in range(7)]


# result stream

def test_result_beats():
    header = model.header_beat(-8, 62, 47, 8, False, False, 0x1234)
    assert header == (1 << 63) | (0x1234 << 32) | (8 << 24) | (47 << 16) | (62 << 8) | 0xF8
    header = model.header_beat(8, 8, 8, 8, True, True, 0)
    assert header == (1 << 63) | (3 << 30) | (8 << 24) | (8 << 16) | (8 << 8) | 8
    assert model.block_beat(255, 16320) == (16320 << 8) | 255

    result = model.analyze(np.full((256, 256), 128), 16, frame_number=70000)
    assert len(result.beats) == 9
    assert (result.beats[0] >> 32) & 0xFFFF == 70000 % 65536
    assert result.beats[1:] == [k for k in range(8)]


# registers and resets

def check_enable_after_resets():
    registers = model.Registers()
    assert not registers.input_open()
    registers.both_resets()
    assert (registers.enable, registers.threshold) == (0, 0x10)
    assert not registers.input_open()
    registers.write_ctrl(0xFFFF_FFFF)
    assert registers.input_open()
    registers.write_thresh(0x1A5)
    registers.core_reset()
    assert registers.core_word == (1, 0xA5)
    assert registers.input_open()
    registers.fabric_reset()
    assert registers.core_word == (0, 0x10)
    assert not registers.input_open()
    registers.write_ctrl(1)
    registers.both_resets()
    assert not registers.input_open()


def check_error_count(registers):
    for _ in range(model.ERROR_COUNT_MAX - 1):
        registers.framing_error()
    assert registers.frames() >> 16 == 0xFFFE
    registers.framing_error()
    assert registers.frames() >> 16 == 0xFFFF
    registers.framing_error()
    registers.framing_error()
    assert registers.frames() >> 16 == 0xFFFF


def test_enable_after_each_reset():
    check_enable_after_resets()


def test_error_count_stops_and_result_count_wraps():
    registers = model.Registers()
    registers.both_resets()
    check_error_count(registers)
    numbers = [registers.result() for _ in range(model.COUNT_MODULO + 2)]
    assert numbers[:2] == [0, 1]
    assert numbers[-3:] == [0xFFFF, 0, 1]
    assert registers.frames() == 0xFFFF_0002
    registers.fabric_reset()
    assert registers.frames() == 0xFFFF_0002
    registers.core_reset()
    assert registers.frames() == 0


# numpy path against plain integers

@pytest.mark.parametrize("source", ["random", "corner_high_high", "corner_low_low", "tie_lanes"])
def test_fast_matches_plain(source):
    if source == "random":
        frame = np.random.default_rng(4).integers(0, 256, (256, 256))
    else:
        frame = model.read_frame(CASES / source / "frame.hex")
    assert model.analyze(frame, 16, fast=True) == model.analyze(frame, 16, fast=False)


# committed cases

def check_case(directory, threshold):
    result = model.analyze(model.read_frame(directory / "frame.hex"), threshold)
    expected = model.read_hex(directory / "expect.hex", 16)
    assert len(expected) == model.RESULT_BEATS
    assert expected == result.beats, f"{directory.name}: expect.hex differs from the model"
    assert (directory / "info.txt").read_text().startswith("# generated by model/make_cases.py")


def read_index():
    lines = (CASES / "index.txt").read_text().splitlines()
    entries = []
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        name, threshold = line.split()
        entries.append((name, int(threshold)))
    return entries


def test_committed_cases_match_model():
    entries = read_index()
    assert len(entries) >= 25
    for name, threshold in entries:
        check_case(CASES / name, threshold)


# checks fail on bad input

def test_rank_check_catches_wrong_tie_rule(monkeypatch):
    original = model.better

    def later_index_wins(c, b):
        same_sign = model.sign(c.num) == model.sign(b.num)
        if same_sign and c.num * c.num * b.df == b.num * b.num * c.df:
            return c.index > b.index
        return original(c, b)

    monkeypatch.setattr(model, "better", later_index_wins)
    with pytest.raises(AssertionError):
        check_rank_rules()


def test_period_check_catches_wrong_tie_rule(monkeypatch):
    def larger_lag_wins(correlation):
        top = max(correlation)
        return model.LAG_LAST - correlation[::-1].index(top)

    monkeypatch.setattr(model, "pitch", larger_lag_wins)
    with pytest.raises(AssertionError):
        check_period_ties()


def test_difference_check_catches_inclusive_threshold(monkeypatch):
    original = model.block_sums

    def inclusive(frame, dx, dy, threshold):
        return original(frame, dx, dy, threshold - 1)

    monkeypatch.setattr(model, "block_sums", inclusive)
    with pytest.raises(AssertionError):
        check_reference_and_threshold()


def test_case_check_catches_wrong_expectation(tmp_path):
    name, threshold = read_index()[0]
    copy = tmp_path / name
    shutil.copytree(CASES / name, copy)
    lines = (copy / "expect.hex").read_text().splitlines()
    lines[3] = f"{int(lines[3], 16) ^ 1:016x}"
    (copy / "expect.hex").write_text("\n".join(lines) + "\n")
    with pytest.raises(AssertionError):
        check_case(copy, threshold)


def test_equal_columns_check_catches_unequal_column():
    case = next(case for case in make_cases.all_cases() if case.name == "equal_columns")
    frame = case.build()
    case.check(frame, model.analyze(frame, case.threshold), [])
    frame[20, 33] += 1
    with pytest.raises(AssertionError):
        case.check(frame, model.analyze(frame, case.threshold), [])


def test_enable_check_catches_enabled_reset(monkeypatch):
    monkeypatch.setattr(model, "CTRL_RESET", 1)
    with pytest.raises(AssertionError):
        check_enable_after_resets()


def test_error_count_check_catches_wrapping_count(monkeypatch):
    def wrapping(registers):
        registers.framing_errors = (registers.framing_errors + 1) % model.COUNT_MODULO

    monkeypatch.setattr(model.Registers, "framing_error", wrapping)
    with pytest.raises(AssertionError):
        check_error_count(model.Registers())
