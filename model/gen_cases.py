#!/usr/bin/env python3
"""Writes the testbench vectors in tests/cases from the reference model."""

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import tench_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Fixed kernels at the bottom of the table
KERNEL_ZERO_RATIO = 0
KERNEL_NARROW = 1
KERNEL_FLAT = 2
KERNEL_OVER_UNITY = 3
KERNEL_LATE = 4
KERNEL_PAIR = 5
FIRST_PULSE_KERNEL = 6

FIXED_KERNELS = [
    [128, 64, 32, 24, 4, 4, 0, 0],
    [255, 1, 0, 0, 0, 0, 0, 0],
    [32] * 8,
    [255] * 8,
    [1, 255, 255, 255, 255, 255, 255, 255],
    [128, 128, 0, 0, 0, 0, 0, 0],
]


# Kernel table

def quantise_taps(weights):
    total = sum(weights)
    scaled = [256 * weight / total for weight in weights]
    taps = [int(value) for value in scaled]
    order = sorted(range(len(taps)), key=lambda k: (-(scaled[k] - taps[k]), k))
    for k in order[:256 - sum(taps)]:
        taps[k] += 1
    while max(taps) > 255:
        peak = taps.index(max(taps))
        taps[peak] -= 1
        taps[peak + 1 if peak + 1 < len(taps) else peak - 1] += 1
    assert sum(taps) == 256
    return taps


def pulse_taps(rng):
    # Gaussian rise into an exponential tail, as a laser pulse seen through an APD
    peak = rng.uniform(0.3, 2.5)
    rise = rng.uniform(0.35, 1.2)
    decay = rng.uniform(0.4, 3.5)
    weights = []
    for k in range(model.MAX_TAPS):
        t = k - peak
        if t < 0:
            weights.append(math.exp(-t * t / (2 * rise * rise)))
        else:
            weights.append(math.exp(-t / decay))
    return quantise_taps(weights)


def kernel_word(taps):
    return sum(tap << (8 * k) for k, tap in enumerate(taps))


def kernel_table():
    rng = random.Random(0x7E4C)
    kernels = [list(taps) for taps in FIXED_KERNELS]
    while len(kernels) < model.KERNELS:
        kernels.append(pulse_taps(rng))
    return kernels


# Photon statistics

def binomial(rng, trials, probability):
    if trials <= 0 or probability <= 0:
        return 0
    mean = trials * probability
    if mean < 30:
        # Poisson by inversion, close to binomial at these rates
        limit = math.exp(-mean)
        count = 0
        product = rng.random()
        while product > limit and count < trials:
            count += 1
            product *= rng.random()
        return count
    spread = math.sqrt(mean * (1 - probability))
    return min(trials, max(0, round(rng.gauss(mean, spread))))


def first_photon_counts(rng, rates, shots):
    # Only the first photon of a shot is timed, so later bins see fewer live shots
    survivors = shots
    counts = []
    for rate in rates:
        count = binomial(rng, survivors, 1 - math.exp(-rate))
        counts.append(count)
        survivors -= count
    return counts


# Cases

POINT_LIMITS = {"workload": 12, "coates": 14}


class Case:
    def __init__(self, name, instance_id, threshold):
        self.name = name
        self.instance_id = instance_id
        self.threshold = threshold
        self.points = []

    def add(self, kernel, shots, counts):
        assert len(counts) == model.BINS and max(counts) <= 0xFFFF
        tag = (name_code(self.name) << 8 | len(self.points)) & 0xFFFF
        header = model.make_header(self.instance_id, kernel, shots, tag)
        self.points.append((header, model.pack_bins(counts)))


def name_code(text):
    value = 0
    for character in text.encode():
        value = (value * 31 + character) & 0xFF
    return value


def workload_case(kernels):
    case = Case("workload", 5, 64)
    rng = random.Random(0x5EED01)
    pulse_kernels = list(range(FIRST_PULSE_KERNEL, model.KERNELS))
    plans = [
        (2000, [(0.9, 2), (0.05, 1)]),
        (5000, [(0.5, 1), (0.12, 3)]),
        (60000, [(0.004, 1), (0.01, 2), (0.002, 1)]),
    ]
    for index in range(12):
        if index < len(plans):
            shots, returns = plans[index]
        else:
            shots = rng.randrange(2000, 60001)
            strongest = min(1.2, 6000 / shots)
            returns = [(math.exp(rng.uniform(math.log(0.002), math.log(strongest))), rng.randrange(1, 5))
                       for _ in range(rng.randrange(1, 5))]
        if index == 3:
            kernel = KERNEL_ZERO_RATIO
        elif index == 4:
            kernel = KERNEL_FLAT
        else:
            kernel = rng.choice(pulse_kernels)
        taps = kernels[kernel]

        ambient = rng.uniform(0.3, 4.0) / shots
        rates = [ambient] * model.BINS
        for strength, width in returns:
            start = rng.randrange(8, 1000)
            for offset in range(width):
                for k, tap in enumerate(taps):
                    position = start + offset + k
                    if position < model.BINS:
                        rates[position] += strength / width * tap / 256
        case.add(kernel, shots, first_photon_counts(rng, rates, shots))
    return case


def coates_case(kernels):
    case = Case("coates", 2, 32)
    rng = random.Random(0xC0A7E5)

    # count equal to the survivors, then S = 0
    counts = [0] * model.BINS
    counts[100] = 400
    counts[102] = 600
    counts[110] = 5
    counts[600] = 1
    case.add(FIRST_PULSE_KERNEL, 1000, counts)

    # counts summing past N, S reaching 0 mid-histogram
    counts = [rng.randrange(0, 11) for _ in range(model.BINS)]
    case.add(FIRST_PULSE_KERNEL + 1, 3000, counts)

    # N small
    counts = [0] * model.BINS
    counts[40:44] = [1, 1, 1, 1]
    case.add(KERNEL_NARROW, 3, counts)

    # zero histogram with N = 0
    case.add(FIRST_PULSE_KERNEL + 2, 0, [0] * model.BINS)

    # single bins at both ends
    counts = [0] * model.BINS
    counts[0] = 1
    case.add(KERNEL_ZERO_RATIO, 4096, counts)
    counts = [0] * model.BINS
    counts[1023] = 1
    case.add(FIRST_PULSE_KERNEL + 3, 0, counts)

    # ratio rounding to zero, and the product saturating, at the largest N
    counts = [0] * model.BINS
    counts[200] = 1
    counts[300] = 2
    counts[400] = 2047
    counts[500] = 4096
    counts[700] = 65535
    case.add(FIRST_PULSE_KERNEL + 4, (1 << 24) - 1, counts)

    # ratio rounding up to one
    counts = [0] * model.BINS
    counts[7] = 9999
    counts[8] = 1
    counts[20] = 3
    case.add(KERNEL_NARROW, 10000, counts)

    # N above 2^16, with a strong return whose pile-up takes the survivor count from above 2^17 to
    # below it, and weaker returns on either side
    shots = 200000
    kernel = FIRST_PULSE_KERNEL + 9
    rates = [1.5 / shots] * model.BINS
    for start, strength in ((250, 0.01), (600, 0.6), (900, 0.02)):
        for k, tap in enumerate(kernels[kernel]):
            rates[start + k] += strength * tap / 256
    case.add(kernel, shots, first_photon_counts(rng, rates, shots))

    # Two echoes whose last RL update is an exact tie with an even quotient, one at an even bin and
    # one at an odd bin. Both must keep the even value 1,032.
    counts = [0] * model.BINS
    counts[300:302] = [39, 27]
    counts[701:703] = [38, 26]
    case.add(KERNEL_ZERO_RATIO, 4096, counts)

    # Coates ratio and N x L ties at an even and an odd bin. Bins 300 and 701 take 1,024 of 7,619
    # and 2,048 of 6,551 survivors, and both their ratios (550.5 and 1,280.5) and their products are
    # exact ties with an even quotient. The narrow kernel keeps the estimate at these bins equal to
    # the corrected value, so each tie shows in the reported value. Bins 100 and 400 only set the
    # survivor counts.
    counts = [0] * model.BINS
    counts[100] = 61
    counts[300] = 1024
    counts[400] = 44
    counts[701] = 2048
    case.add(KERNEL_NARROW, 7680, counts)

    # RL ratio ties at an even and an odd bin. A corrected value of 4,480 through the narrow kernel
    # gives f = 4,462 and a ratio of exactly 4,112.5 in every iteration. Rounded to even, the
    # estimate stays at 4,480, while rounding up would make it 4,481.
    counts = [0] * model.BINS
    counts[300] = 261
    counts[701] = 227
    case.add(KERNEL_NARROW, 2000, counts)

    # Coates ratio and N x L ties with an odd quotient, so that rounding them down shows. Bins 300
    # and 701 take 384 of 970 and 128 of 341 survivors, whose ratios through the reciprocal are
    # exactly 1,621.5 and 1,537.5, and at N = 1,024 the products are 8,261.5 and 7,713.5. Bins 100
    # and 400 only set the survivor counts.
    counts = [0] * model.BINS
    counts[100] = 54
    counts[300] = 384
    counts[400] = 245
    counts[701] = 128
    case.add(KERNEL_NARROW, 1024, counts)

    # RL ratio and update ties with an odd quotient in both lanes, through the pair kernel, whose
    # correction at a bin is the mean of that bin's ratio and the next one's. A corrected value of
    # 4,096 after an empty bin (bins 200 and 401) gives f = 2,048 and a first ratio of exactly
    # 8,191.5, and the next bin's ratio makes the two roundings give different corrections. One of
    # 6,144 (bins 600 and 801) meets an odd first correction, so its first update is a tie. The
    # forward convolution and the correlation meet ties of both kinds in both lanes here as well.
    counts = [0] * model.BINS
    counts[200:202] = [249, 40]
    counts[401:403] = [235, 62]
    counts[600:602] = [325, 838]
    counts[801:803] = [236, 165]
    case.add(KERNEL_PAIR, 4862, counts)
    return case


def place(counts, start, values):
    counts[start:start + len(values)] = values


def picker_case():
    # The narrow kernel with small counts at N = 4,096 keeps every estimate equal to the corrected
    # value, so the maxima below are exactly those of the counts.
    case = Case("picker", 6, model.log_term(3))
    expected = []

    counts = [0] * model.BINS
    place(counts, 100, [0, 7, 7, 3, 9, 9, 9, 2, 0])
    place(counts, 201, [5, 5, 5, 5, 5])
    place(counts, 300, [3])
    place(counts, 400, [4, 4])
    case.add(KERNEL_NARROW, 4096, counts)
    expected.append([104, 101, 201, 400])

    counts = [0] * model.BINS
    place(counts, 0, [6, 2])
    place(counts, 500, [5])
    place(counts, 900, [5000] * 6)
    counts[1023] = 1
    case.add(KERNEL_NARROW, 4096, counts)
    expected.append([900, 1023, 0, 500])

    counts = [0] * model.BINS
    place(counts, 100, [2, 2, 4, 4, 6, 6])
    place(counts, 200, [6, 6, 4, 4, 2, 2])
    place(counts, 301, [1, 2, 3, 4, 5, 6, 7, 6, 5, 4, 3, 2, 1])
    place(counts, 1017, [1, 2, 3, 4, 5, 6, 7])
    case.add(KERNEL_NARROW, 4096, counts)
    expected.append([307, 1023, 104, 200])

    counts = [0] * model.BINS
    for position in (900, 700, 500, 301, 100):
        counts[position] = 5
    counts[800] = 6
    case.add(KERNEL_NARROW, 4096, counts)
    expected.append([800, 100, 301, 500])

    counts = [0] * model.BINS
    place(counts, 50, [4])
    place(counts, 150, [3, 6, 9, 6, 3])
    place(counts, 251, [5])
    place(counts, 350, [2, 5, 8, 5, 2])
    place(counts, 450, [7])
    place(counts, 550, [4, 7, 10, 7, 4])
    place(counts, 651, [6])
    place(counts, 750, [5, 3, 5])
    case.add(KERNEL_NARROW, 4096, counts)
    expected.append([552, 152, 352, 450])

    counts = [0] * model.BINS
    place(counts, 10, [1])
    place(counts, 20, [2, 2])
    place(counts, 31, [3])
    place(counts, 40, [3, 3, 3])
    place(counts, 1021, [3, 3, 3])
    case.add(KERNEL_NARROW, 4096, counts)
    expected.append([])

    case.add(KERNEL_NARROW, 0, [1] * model.BINS)
    expected.append([0])

    counts = [0] * model.BINS
    place(counts, 0, [5, 5, 5, 5])
    place(counts, 511, [6, 4, 6])
    place(counts, 1020, [4, 4, 4, 4])
    case.add(KERNEL_NARROW, 4096, counts)
    expected.append([511, 513, 0, 1020])
    return case, expected


def zero_ratio_case():
    case = Case("zero_ratio", 1, 8)
    for position in (500, 0, 1023, 1022):
        counts = [0] * model.BINS
        counts[position] = 1
        case.add(KERNEL_ZERO_RATIO, 4096, counts)

    counts = [0] * model.BINS
    counts[200] = 1
    counts[203] = 1
    counts[700] = 1
    case.add(KERNEL_ZERO_RATIO, 4096, counts)

    counts = [0] * model.BINS
    counts[600] = 1
    case.add(KERNEL_ZERO_RATIO, 2048, counts)
    case.add(KERNEL_FLAT, 4096, counts)
    case.add(FIRST_PULSE_KERNEL + 5, 4096, counts)
    return case


def saturate_case():
    case = Case("saturate", 7, 0)
    rng = random.Random(0x5A7)

    case.add(KERNEL_OVER_UNITY, 1, [0xFFFF] * model.BINS)

    counts = [0] * model.BINS
    for start in range(0, model.BINS - 2, 12):
        counts[start] = 0xFFFF
        counts[start + 1] = 0xFFFF
    case.add(KERNEL_LATE, 2, counts)

    counts = [rng.choice([0, 0xFFFF, 0x8000, 1]) for _ in range(model.BINS)]
    case.add(KERNEL_LATE, 3, counts)

    counts = [rng.randrange(0, 4) * 4096 for _ in range(model.BINS)]
    case.add(KERNEL_OVER_UNITY, (1 << 24) - 1, counts)

    counts = [0] * model.BINS
    counts[0:2] = [9999, 1]
    for start in range(64, model.BINS, 64):
        counts[start:start + 3] = [0xFFFF, 0xFFFF, 0xFFFF]
    case.add(KERNEL_LATE, 10000, counts)

    counts = [0xFFFF if (index // 3) % 2 else 0 for index in range(model.BINS)]
    case.add(KERNEL_OVER_UNITY, 0, counts)
    return case


# Checks on what the cases exercise

def point_stages(point, kernels, ntaps):
    header_word, data_words = point
    _, counts, taps, corrected, _ = model.run_point(
        header_word, data_words, [kernel_word(taps) for taps in kernels], ntaps)
    shots = model.parse_header(header_word)["shots"]
    iterations = []
    x = corrected
    for _ in range(8):
        new_x, f, q, c = model.rl_iteration_detail(x, corrected, taps)
        iterations.append((x, f, q, c, new_x))
        x = new_x
    return counts, shots, corrected, iterations


def check_picker(case, expected, kernels, ntaps):
    for point, bins in zip(case.points, expected):
        counts, shots, corrected, iterations = point_stages(point, kernels, ntaps)
        final = iterations[-1][4]
        picked = [bin_index for bin_index, _ in model.pick(final, case.threshold)]
        assert picked == bins, (model.parse_header(point[0])["tag"], picked, bins)
        if ntaps == model.MAX_TAPS and shots == 4096 and max(corrected) < model.SAT16:
            assert final == corrected


def check_zero_ratio(case, kernels, ntaps):
    for point in case.points:
        _, _, corrected, iterations = point_stages(point, kernels, ntaps)
        for x, f, q, c, new_x in iterations:
            assert all(q[i] == 0 for i in range(model.BINS) if corrected[i] == 0)


def check_saturate(case, kernels, ntaps):
    seen = set()
    for point in case.points:
        counts, shots, corrected, iterations = point_stages(point, kernels, ntaps)
        survivors = shots
        for count, value in zip(counts, corrected):
            if count and count >= survivors:
                seen.add("count reaches survivors")
            elif count and value == model.SAT16:
                r = model.ratio(count, survivors)
                seen.add("ratio rounds to one" if r >= 4096 else "product")
            survivors = max(0, survivors - count)
        for x, f, q, c, new_x in iterations:
            for i in range(model.BINS):
                if f[i] == model.SAT16:
                    seen.add("forward")
                if q[i] == model.SAT16 and f[i] != 0:
                    seen.add("ratio")
                if c[i] == model.SAT16:
                    seen.add("correlation")
                if new_x[i] == model.SAT16 and x[i] != model.SAT16:
                    seen.add("update")
    wanted = {"count reaches survivors", "ratio rounds to one", "product",
              "forward", "ratio", "correlation", "update"}
    assert seen >= wanted, wanted - seen


def check_coates(case, kernels, ntaps):
    large_survivors = set()
    update_ties = set()
    picks = []
    for point in case.points:
        counts, shots, corrected, iterations = point_stages(point, kernels, ntaps)
        survivors = shots
        for index, (count, value) in enumerate(zip(counts, corrected)):
            if count and survivors >= 1 << 16 and 0 < value < model.SAT16:
                large_survivors.add(index % 2)
            survivors = max(0, survivors - count)
        x, f, q, c, final = iterations[-1]
        picks.append(model.pick(final, case.threshold))
        for bin_index, _ in picks[-1]:
            if x[bin_index] * c[bin_index] % (1 << 13) == 1 << 11:
                update_ties.add(bin_index % 2)
    assert large_survivors == {0, 1}, large_survivors
    assert update_ties == {0, 1}, update_ties

    # A tie rounded up or down at any stage in TIE_STAGES, in either lane, must change a reported echo.
    # The tie points are the last ones, so the search starts from the end to keep the run short.
    table = [kernel_word(taps) for taps in kernels]
    for stage in model.TIE_STAGES:
        for mode in model.TIE_MODES:
            for lane in (0, 1):
                changed = False
                for point, picked in reversed(list(zip(case.points, picks))):
                    final = model.run_point(*point, table, ntaps, {(stage, lane): mode})[4][-1]
                    if model.pick(final, case.threshold) != picked:
                        changed = True
                        break
                assert changed, (stage, mode, lane)


def check_workload(case, kernels, ntaps):
    piled_up = False
    for point in case.points:
        counts, shots, corrected, _ = point_stages(point, kernels, ntaps)
        for count, value in zip(counts, corrected):
            if 100 < count and 16 * count * 3 < value * 2 < model.SAT16 * 2:
                piled_up = True
    assert piled_up


# Files

def write_lines(path, header, lines):
    path.write_text(header + "\n" + "\n".join(lines) + "\n")


def write_case(directory, case, kernels, ntaps, header):
    table = [kernel_word(taps) for taps in kernels]
    points = []
    results = []
    for header_word, data_words in case.points:
        points.append(f"{header_word:016x}")
        points.extend(f"{word:016x}" for word in data_words)
        words = model.process_point(header_word, data_words, table, case.instance_id, case.threshold, ntaps)
        results.extend(f"{word:08x}" for word in words)
    config = [case.instance_id, case.threshold, len(case.points), ntaps]
    write_lines(directory / f"{case.name}.points.hex", header, points)
    write_lines(directory / f"{case.name}.results.hex", header, results)
    write_lines(directory / f"{case.name}.config.hex", header, [f"{value:08x}" for value in config])


def main():
    parser = argparse.ArgumentParser(description="write the Tench-RLD testbench vectors")
    parser.add_argument("--ntaps", type=int, default=model.NTAPS)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()
    ntaps = arguments.ntaps
    if not 1 <= ntaps <= model.MAX_TAPS:
        parser.error(f"--ntaps must be 1 to {model.MAX_TAPS}")

    kernels = kernel_table()
    workload = workload_case(kernels)
    coates = coates_case(kernels)
    picker, picker_bins = picker_case()
    zero_ratio = zero_ratio_case()
    saturate = saturate_case()

    # The designed properties are checked for the build's taps and for all eight
    if ntaps in (model.NTAPS, model.MAX_TAPS):
        check_workload(workload, kernels, ntaps)
        check_coates(coates, kernels, ntaps)
        check_picker(picker, picker_bins, kernels, ntaps)
        check_zero_ratio(zero_ratio, kernels, ntaps)
        check_saturate(saturate, kernels, ntaps)

    arguments.out.mkdir(parents=True, exist_ok=True)
    command = "python3 model/gen_cases.py" + ("" if ntaps == model.NTAPS else f" --ntaps {ntaps}")
    header = f"// Generated by model/gen_cases.py for NTAPS {ntaps}, rerun with: {command}"
    write_lines(arguments.out / "kernels.hex", header, [f"{kernel_word(taps):016x}" for taps in kernels])
    for case in (workload, coates, picker, zero_ratio, saturate):
        assert len(case.points) <= POINT_LIMITS.get(case.name, 8)
        write_case(arguments.out, case, kernels, ntaps, header)


if __name__ == "__main__":
    main()
