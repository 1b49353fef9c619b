# Hand-checked cases for the Tench-RLD reference model

import math
import pathlib
import random
import subprocess
import sys

import pytest

MODEL_DIR = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL_DIR))

import tench_model as model  # noqa: E402
from tables import LN2_Q16, LOG_TABLE  # noqa: E402

ZERO_RATIO_TAPS = [128, 64, 32, 24, 4, 4, 0, 0]


def single_bin(index, value, size=model.BINS):
    bins = [0] * size
    bins[index] = value
    return bins


def within_relative(recip, msb, divisor, limit_e7):
    # |y * D / 2^(16 + p) - 1| < limit * 1e-7, in integers
    scale = 1 << (16 + msb)
    return abs(recip * divisor - scale) * 10 ** 7 < limit_e7 * scale


# Rounding

def test_rne_ties_both_ways():
    assert model.rne(1, 1) == 0
    assert model.rne(3, 1) == 2
    assert model.rne(5, 1) == 2
    assert model.rne(7, 1) == 4
    assert model.rne(0x28, 4) == 2
    assert model.rne(0x38, 4) == 4


def test_rne_off_the_tie():
    assert model.rne(9, 2) == 2
    assert model.rne(11, 2) == 3
    assert model.rne(0x27, 4) == 2
    assert model.rne(0x29, 4) == 3
    assert model.rne(12345, 0) == 12345
    assert model.rne(0, 7) == 0


def test_rne_forced_ties():
    assert model.rne(5, 1, "up") == 3
    assert model.rne(7, 1, "up") == 4
    assert model.rne(0x28, 4, "up") == 3
    assert model.rne(0x27, 4, "up") == 2
    assert model.rne(0x29, 4, "up") == 3
    assert model.rne(5, 1, "down") == 2
    assert model.rne(7, 1, "down") == 3
    assert model.rne(0x38, 4, "down") == 3
    assert model.rne(0x29, 4, "down") == 3


def test_sat16():
    assert model.sat16(65534) == 65534
    assert model.sat16(65535) == 65535
    assert model.sat16(65536) == 65535
    assert model.sat16(1 << 40) == 65535


# Reciprocal and ratio

def test_reciprocal_every_16_bit_divisor():
    for divisor in range(1, 1 << 16):
        recip, msb = model.reciprocal(divisor)
        assert msb == divisor.bit_length() - 1
        assert 32768 <= recip <= 65532
        assert within_relative(recip, msb, divisor, 710), divisor


def test_reciprocal_random_24_bit_divisors():
    generator = random.Random(2024)
    divisors = [generator.randrange(1 << 16, 1 << 24) for _ in range(20000)]
    divisors += [(1 << 24) - 1, 1 << 23, (1 << 23) + 1, 1 << 16]
    for divisor in divisors:
        recip, msb = model.reciprocal(divisor)
        assert msb == divisor.bit_length() - 1
        assert 32768 <= recip <= 65532
        assert within_relative(recip, msb, divisor, 710), divisor


def test_reciprocal_hand_values():
    assert model.reciprocal(1) == (65532, 0)
    assert model.reciprocal(1 << 23) == (65532, 23)
    assert model.reciprocal(24) == (43689, 4)


def test_reciprocal_refuses_zero_and_wide_divisors():
    with pytest.raises(ValueError):
        model.reciprocal(0)
    with pytest.raises(ValueError):
        model.reciprocal(1 << 24)


def test_ratio_zero_rules():
    assert model.ratio(0, 0) == 0
    assert model.ratio(0, 1) == 0
    assert model.ratio(0, (1 << 24) - 1) == 0
    assert model.ratio(1, 0) == 65535
    assert model.ratio(65535, 0) == 65535


def test_ratio_hand_values():
    assert model.ratio(3, 2) == 6144
    assert model.ratio(32, 24) == 5461
    assert model.ratio(1, 3) == 1365
    assert model.ratio(5000, 20000) == 1024
    assert model.ratio(15, 1) == 61436
    assert model.ratio(16, 1) == 65532
    assert model.ratio(17, 1) == 65535
    assert model.ratio(65535, 1) == 65535


def test_ratio_of_equal_values_is_one():
    for value in range(1, 1 << 16):
        assert model.ratio(value, value) == 4096, value


def test_ratio_against_exact_quotient():
    generator = random.Random(7)
    for _ in range(20000):
        numerator = generator.randrange(1, 1 << 16)
        divisor = generator.randrange(numerator // 16 + 1, 1 << 24)
        exact = numerator * 4096 / divisor
        assert abs(model.ratio(numerator, divisor) - exact) <= 0.5 + exact * 7.1e-5


# Log term

def test_log_term_hand_values():
    assert model.log_term(1024) == LOG_TABLE[16] == 18854
    assert model.log_term(2048) == LN2_Q16 == 45426
    assert model.log_term(3072) == 2 * LN2_Q16
    assert model.log_term(4095) == 12 * LN2_Q16
    assert model.log_term(1) == 16


def test_log_term_against_natural_log():
    for r in range(1, 4096):
        exact = -math.log(1 - r / 4096) * 65536
        assert abs(model.log_term(r) - exact) < 8.5, r


def test_log_term_refuses_out_of_range():
    for r in (0, 4096):
        with pytest.raises(ValueError):
            model.log_term(r)


# Pile-up correction

def test_coates_plan_example():
    counts = single_bin(20, 5000)
    assert model.ratio(5000, 20000) == 1024
    assert model.log_term(1024) == 18854
    assert 20000 * 18854 // 4096 == 92060
    corrected = model.coates(counts, 20000)
    assert corrected[20] == 65535
    assert corrected.count(0) == 1023


def test_coates_single_counts():
    assert model.coates(single_bin(0, 1), 4096)[0] == 16
    assert model.coates(single_bin(7, 1), 2048)[7] == 16
    assert model.ratio(1000, 20000) == 205
    assert model.log_term(205) == 3366
    assert model.coates(single_bin(7, 1000), 20000)[7] == 16436


def test_coates_count_equal_to_survivors():
    counts = [0] * model.BINS
    counts[3] = 400
    counts[5] = 600
    counts[9] = 1
    corrected = model.coates(counts, 1000)
    assert corrected[3] == model.sat16(model.rne(1000 * model.log_term(model.ratio(400, 1000)), 12))
    assert corrected[5] == 65535
    assert corrected[9] == 65535
    assert corrected[4] == 0
    assert corrected[10] == 0


def test_coates_zero_shots():
    counts = [0] * model.BINS
    counts[0] = 1
    counts[1023] = 65535
    corrected = model.coates(counts, 0)
    assert corrected[0] == 65535
    assert corrected[1023] == 65535
    assert corrected[1:1023] == [0] * 1022


def test_coates_counts_past_shots():
    counts = [0] * model.BINS
    counts[0] = 60
    counts[1] = 60
    counts[2] = 0
    counts[3] = 2
    counts[500] = 65535
    corrected = model.coates(counts, 100)
    assert corrected[0] == model.sat16(model.rne(100 * model.log_term(model.ratio(60, 100)), 12))
    assert corrected[0] < 65535
    assert corrected[1] == 65535
    assert corrected[2] == 0
    assert corrected[3] == 65535
    assert corrected[500] == 65535
    assert corrected.count(65535) == 3


def test_coates_zero_counts():
    assert model.coates([0] * model.BINS, 20000) == [0] * model.BINS
    assert model.coates([0] * model.BINS, 0) == [0] * model.BINS


def test_coates_ratio_rounds_to_zero():
    # one count in more than 8,192 survivors is below the ratio's LSB
    shots = (1 << 24) - 1
    assert model.ratio(1, shots) == 0
    assert model.coates(single_bin(100, 1), shots)[100] == 0
    assert model.coates(single_bin(100, 1), 8191)[100] == 32


def test_coates_ratio_rounds_to_one():
    assert model.ratio(9999, 10000) == 4096
    assert model.coates(single_bin(0, 9999), 10000)[0] == 65535


def test_coates_product_saturates():
    shots = (1 << 24) - 1
    assert model.ratio(4096, shots) == 1
    assert shots * 16 > 65535 * 4096
    assert model.coates(single_bin(0, 4096), shots)[0] == 65535


def test_coates_against_natural_log():
    generator = random.Random(11)
    for _ in range(50):
        shots = generator.randrange(2000, 60000)
        counts = [generator.randrange(0, 40) for _ in range(model.BINS)]
        corrected = model.coates(counts, shots)
        survivors = shots
        for count, value in zip(counts, corrected):
            if count == 0:
                assert value == 0
            elif count >= survivors:
                assert value == 65535
            else:
                share = count / survivors
                exact = -math.log(1 - share) * shots * 16
                # ratio rounding and reciprocal error, then the log table error
                ratio_error = (0.5 + share * 4096 * 7.1e-5) / 4096 / (1 - share)
                bound = 0.5 + shots * 16 * (ratio_error + 8.5 / 65536)
                assert abs(value - min(exact, 65535)) <= bound
            survivors = max(0, survivors - count)


# Richardson-Lucy iterations

def test_rl_iteration_hand_checked():
    d = [16, 32]
    new_x, f, q, c = model.rl_iteration_detail(d, d, [128, 128])
    assert f == [8, 24]
    assert q == [8192, 5461]
    assert c == [6826, 2730]
    assert new_x == [27, 21]
    assert model.rl_iteration(d, d, [128, 128]) == new_x


def test_rl_edges_read_zero():
    d = [0] * model.BINS
    d[0] = 160
    d[1023] = 160
    new_x, f, q, c = model.rl_iteration_detail(d, d, [128, 128])
    assert f[0] == 80
    assert f[1] == 80
    assert q[0] == 8192
    assert q[1023] == 8192
    assert c[1023] == 4096
    assert c[0] == 4096
    assert new_x[1023] == 160
    assert new_x[0] == 160


def test_rl_zero_ratio_case():
    d = single_bin(500, 16)
    x = d
    for _ in range(8):
        x, f, q, c = model.rl_iteration_detail(x, d, ZERO_RATIO_TAPS)
        for index in range(model.BINS):
            if d[index] == 0:
                assert q[index] == 0, index
        assert f[504] == 0
        assert x[500] == 16
        assert sum(x) == 16
    estimates = model.richardson_lucy(d, ZERO_RATIO_TAPS)
    assert len(estimates) == 8
    assert [estimate[500] for estimate in estimates] == [16] * 8


def test_rl_returns_eight_estimates_in_order():
    d = [0] * model.BINS
    d[300:306] = [20, 60, 90, 60, 20, 5]
    estimates = model.richardson_lucy(d, [40, 96, 64, 32, 14, 6, 3, 1])
    assert len(estimates) == 8
    x = d
    for estimate in estimates:
        x = model.rl_iteration(x, d, [40, 96, 64, 32, 14, 6, 3, 1])
        assert estimate == x
    assert estimates[0] != estimates[7]


def test_rl_saturates():
    d = [65535] * model.BINS
    new_x, f, q, c = model.rl_iteration_detail(d, d, [255] * 8)
    assert f[100] == 65535
    assert q[100] == 4096
    assert c[100] == 32640
    assert new_x[100] == 65535
    d = [0] * model.BINS
    d[200] = 65535
    d[201] = 65535
    new_x, f, q, c = model.rl_iteration_detail(d, d, [1, 255, 255])
    assert f[200:203] == [256, 65535, 65535]
    assert q[200:203] == [65535, 4096, 0]
    assert c[199:201] == [65535, 4336]
    assert new_x[199:202] == [0, 65535, 256]


# Echo picker

def test_pick_plan_example():
    assert model.pick([0, 7, 7, 3, 9, 9, 9, 0], 0) == [(4, 9), (1, 7)]


def test_pick_plateau_reported_at_first_bin():
    x = [0] * model.BINS
    x[10:15] = [5, 5, 5, 5, 5]
    assert model.pick(x, 0) == [(10, 5)]


def test_pick_saturated_plateau_counts_once():
    x = [0] * model.BINS
    x[100:110] = [65535] * 10
    x[200] = 300
    assert model.pick(x, 0) == [(100, 65535), (200, 300)]
    assert model.pick([65535] * model.BINS, 0) == [(0, 65535)]


def test_pick_staircases():
    x = [0] * model.BINS
    x[20:26] = [16, 16, 32, 32, 48, 48]
    x[40:46] = [80, 80, 64, 64, 48, 48]
    x[60:69] = [10, 20, 30, 40, 50, 40, 30, 20, 10]
    assert model.pick(x, 0) == [(40, 80), (64, 50), (24, 48)]


def test_pick_ends_of_histogram():
    x = [0] * model.BINS
    x[0] = 40
    x[1] = 30
    x[1022] = 20
    x[1023] = 25
    assert model.pick(x, 0) == [(0, 40), (1023, 25)]


def test_pick_ties_to_lower_bin():
    x = [0] * model.BINS
    for index in (900, 700, 300, 500, 100):
        x[index] = 64
    x[800] = 65
    assert model.pick(x, 0) == [(800, 65), (100, 64), (300, 64), (500, 64)]


def test_pick_keeps_four_largest():
    x = [0] * model.BINS
    for position, value in enumerate([11, 15, 12, 18, 10, 17, 14]):
        x[100 * position + 50] = value
    assert model.pick(x, 0) == [(350, 18), (550, 17), (150, 15), (650, 14)]


def test_pick_threshold_is_strict():
    x = [0] * model.BINS
    x[10] = 48
    x[20] = 49
    assert model.pick(x, 48) == [(20, 49)]
    assert model.pick(x, 49) == []
    assert model.pick(x, 47) == [(20, 49), (10, 48)]


def test_pick_needs_a_rise_and_a_fall():
    assert model.pick([0] * model.BINS, 0) == []
    assert model.pick([7] * 8, 0) == [(0, 7)]
    assert model.pick([1, 2, 3, 4, 5, 6, 7, 8], 0) == [(7, 8)]
    assert model.pick([3, 5, 5, 7, 0, 7, 5, 5, 3], 0) == [(3, 7), (5, 7)]


# Result words and points

def test_result_words():
    words = model.result_words(5, 0xBEEF, [(1023, 0xFFFF), (0, 0x0011)])
    assert words == [0x6A00BEEF, 0xAFFFFFFF, 0xAC000011, 0xA8000000, 0xA8000000]
    assert model.result_words(0, 0, []) == [0x40000000] + [0x80000000] * 4
    assert model.result_words(7, 0x1234, [(1, 2)] * 4)[0] == 0x7C001234


def test_header_fields():
    header = model.make_header(5, 0x7F, 0xABCDEF, 0x1234)
    assert header >> 50 == 0x2D36
    assert header == 0xB4DAFFABCDEF1234
    assert model.parse_header(header) == {
        "marker": 0x2D36, "destination": 5, "kernel": 0x7F, "shots": 0xABCDEF, "tag": 0x1234}


def test_bin_packing():
    bins = list(range(model.BINS))
    words = model.pack_bins(bins)
    assert words[0] == 0x0003000200010000
    assert model.unpack_bins(words) == bins


def test_kernel_taps():
    word = 0x0807060504030201
    assert model.kernel_taps(word, 8) == [1, 2, 3, 4, 5, 6, 7, 8]
    assert model.kernel_taps(word, 3) == [1, 2, 3]


def test_process_point_zero_ratio():
    table = [0] * model.KERNELS
    table[9] = sum(tap << (8 * k) for k, tap in enumerate(ZERO_RATIO_TAPS))
    header = model.make_header(3, 9, 4096, 0x0C0D)
    data = model.pack_bins(single_bin(500, 1))
    words = model.process_point(header, data, table, 3, 8)
    assert words == [0x59000C0D, 0x9DF40010, 0x98000000, 0x98000000, 0x98000000]
    assert model.process_point(header, data, table, 3, 16)[0] == 0x58000C0D


def test_process_point_ntaps():
    table = [0] * model.KERNELS
    table[1] = 0xFFFFFFFF00000080
    header = model.make_header(0, 1, 4096, 1)
    counts = single_bin(10, 1)
    counts[14] = 1
    data = model.pack_bins(counts)
    assert model.process_point(header, data, table, 0, 0, ntaps=2) == \
        [0x42000001, 0x840A0010, 0x840E0010, 0x80000000, 0x80000000]
    assert model.process_point(header, data, table, 0, 0, ntaps=8) != \
        model.process_point(header, data, table, 0, 0, ntaps=2)


def test_process_point_refuses_foreign_headers():
    table = [0] * model.KERNELS
    data = [0] * model.POINT_WORDS
    with pytest.raises(ValueError):
        model.process_point(model.make_header(2, 0, 100, 0), data, table, 3, 0)
    with pytest.raises(ValueError):
        model.process_point(model.make_header(3, 0, 100, 0, marker=0x2D37), data, table, 3, 0)


def test_dump_command(tmp_path):
    table = [0] * model.KERNELS
    table[2] = sum(tap << (8 * k) for k, tap in enumerate(ZERO_RATIO_TAPS))
    header = model.make_header(1, 2, 4096, 0x55)
    data = model.pack_bins(single_bin(500, 1))
    points = tmp_path / "points.hex"
    points.write_text("// test points\n" + "".join(f"{word:016x}\n" for word in [header] + data))
    kernels = tmp_path / "kernels.hex"
    kernels.write_text("".join(f"{word:016x}\n" for word in table))
    result = subprocess.run(
        [sys.executable, str(MODEL_DIR / "tench_model.py"), "dump", str(points), "0", str(kernels),
         "--detail", "8", "--threshold", "8"],
        capture_output=True, text=True, check=True)
    lines = result.stdout.splitlines()
    assert "iteration 8 q" in lines
    assert "iteration 1 f" not in lines
    assert "iteration 8 estimate" in lines
    assert lines[-1] == "result 49000055 8df40010 88000000 88000000 88000000"


# Committed vectors

CASES_DIR = MODEL_DIR.parent / "tests" / "cases"
CASE_NAMES = ["workload", "coates", "picker", "zero_ratio", "saturate"]
POINT_LIMITS = {"workload": 12, "coates": 14}


@pytest.mark.parametrize("name", CASE_NAMES)
def test_committed_results_match_model(name):
    table = model.read_hex(CASES_DIR / "kernels.hex")
    assert len(table) == model.KERNELS
    instance_id, threshold, count, ntaps = model.read_hex(CASES_DIR / f"{name}.config.hex")
    points = model.read_points(CASES_DIR / f"{name}.points.hex")
    results = model.read_hex(CASES_DIR / f"{name}.results.hex")
    assert len(points) == count <= POINT_LIMITS.get(name, 8)
    assert len(results) == 5 * count
    for index, (header, data) in enumerate(points):
        words = model.process_point(header, data, table, instance_id, threshold, ntaps)
        assert words == results[5 * index:5 * index + 5], index


def test_generator_reproduces_committed_files(tmp_path):
    subprocess.run([sys.executable, str(MODEL_DIR / "gen_cases.py"), "--out", str(tmp_path)], check=True)
    written = sorted(path.name for path in tmp_path.iterdir())
    assert len(written) == 1 + 3 * len(CASE_NAMES)
    for file_name in written:
        assert (tmp_path / file_name).read_bytes() == (CASES_DIR / file_name).read_bytes(), file_name
