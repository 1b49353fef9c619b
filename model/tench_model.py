#!/usr/bin/env python3
"""Bit-exact reference model of Tench-RLD, in integer arithmetic only."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from tables import LN2_Q16, LOG_SLOPE, LOG_TABLE, RECIP_SEED  # noqa: E402

BINS = 1024
POINT_WORDS = 256
KERNELS = 128
MAX_TAPS = 8

# Taps in this build, the top level's NTAPS, chosen at the trial synthesis
NTAPS = 6
SAT16 = 0xFFFF
ONE_Q12 = 4096

# Rounding stages whose ties can be forced up or down in lane 0 or 1 (the bin's parity). The
# hardware rounds every tie to even and has no such mode. Only the generator's checks force a
# stage, to show that the vectors see a tie there.
TIE_STAGES = ("coates ratio", "coates product", "rl ratio", "forward", "correlation", "update")
TIE_MODES = ("up", "down")

HEADER_MARKER = 0x2D36
WORD_CREDIT = 0
WORD_HEADER = 1
WORD_ECHO = 2


# Rounding and saturation

def rne(x, s, tie="even"):
    if s == 0:
        return x
    quotient = x >> s
    remainder = x - (quotient << s)
    half = 1 << (s - 1)
    if remainder > half or (remainder == half and (tie == "up" or (tie == "even" and quotient & 1))):
        quotient += 1
    return quotient


def sat16(x):
    return min(x, SAT16)


# Reciprocal and ratio

def reciprocal(divisor):
    # The hardware result for a zero divisor is unused, so the model refuses it.
    if not 0 < divisor < 1 << 24:
        raise ValueError(f"divisor {divisor} outside 1 to 2^24 - 1")
    msb = divisor.bit_length() - 1
    mantissa = divisor << (23 - msb)
    seed = RECIP_SEED[(mantissa >> 17) & 63]
    error = (1 << 26) - (mantissa >> 8) * seed
    recip = rne(seed * error, 19)
    return recip, msb


def ratio(numerator, divisor, tie="even"):
    if numerator == 0:
        return 0
    if divisor == 0:
        return SAT16
    recip, msb = reciprocal(divisor)
    return sat16(rne(numerator * recip, 4 + msb, tie))


# Pile-up correction

def log_term(r):
    if not 0 < r < ONE_Q12:
        raise ValueError(f"ratio {r} outside 1 to 4095")
    u = ONE_Q12 - r
    shift = 12 - u.bit_length()
    fraction = (u << shift) - 2048
    index = fraction >> 6
    weight = fraction & 63
    return shift * LN2_Q16 + LOG_TABLE[index] - rne(LOG_SLOPE[index] * weight, 6)


def lane_ties(ties, stage):
    return [ties.get((stage, lane), "even") for lane in (0, 1)] if ties else ["even", "even"]


def corrected_value(count, survivors, shots, ratio_tie="even", product_tie="even"):
    if count == 0:
        return 0
    if count >= survivors:
        return SAT16
    r = ratio(count, survivors, ratio_tie)
    if r >= ONE_Q12:
        return SAT16
    if r == 0:
        return 0
    return sat16(rne(shots * log_term(r), 12, product_tie))


def coates(counts, shots, ties=None):
    ratio_ties = lane_ties(ties, "coates ratio")
    product_ties = lane_ties(ties, "coates product")
    survivors = shots
    corrected = []
    for index, count in enumerate(counts):
        lane = index % 2
        corrected.append(corrected_value(count, survivors, shots, ratio_ties[lane], product_ties[lane]))
        survivors = max(0, survivors - count)
    return corrected


# Richardson-Lucy iterations

def forward(x, taps, ties=("even", "even")):
    size = len(x)
    result = []
    for i in range(size):
        total = 0
        for k, tap in enumerate(taps):
            if i - k >= 0:
                total += tap * x[i - k]
        result.append(sat16(rne(total, 8, ties[i % 2])))
    return result


def correlate(q, taps, ties=("even", "even")):
    size = len(q)
    result = []
    for i in range(size):
        total = 0
        for k, tap in enumerate(taps):
            if i + k < size:
                total += tap * q[i + k]
        result.append(sat16(rne(total, 8, ties[i % 2])))
    return result


def rl_iteration_detail(x, d, taps, ties=None):
    f = forward(x, taps, lane_ties(ties, "forward"))
    ratio_ties = lane_ties(ties, "rl ratio")
    q = [ratio(d[i], f[i], ratio_ties[i % 2]) for i in range(len(d))]
    c = correlate(q, taps, lane_ties(ties, "correlation"))
    update_ties = lane_ties(ties, "update")
    new_x = [sat16(rne(x[i] * c[i], 12, update_ties[i % 2])) for i in range(len(x))]
    return new_x, f, q, c


def rl_iteration(x, d, taps, ties=None):
    return rl_iteration_detail(x, d, taps, ties)[0]


def richardson_lucy(d, taps, iterations=8, ties=None):
    estimates = []
    x = list(d)
    for _ in range(iterations):
        x = rl_iteration(x, d, taps, ties)
        estimates.append(x)
    return estimates


# Echo picker

def local_maxima(x):
    maxima = []
    size = len(x)
    start = 0
    while start < size:
        end = start
        while end + 1 < size and x[end + 1] == x[start]:
            end += 1
        before = x[start - 1] if start > 0 else 0
        after = x[end + 1] if end + 1 < size else 0
        if before < x[start] and after < x[start]:
            maxima.append((start, x[start]))
        start = end + 1
    return maxima


def pick(x8, threshold):
    candidates = [(bin_index, value) for bin_index, value in local_maxima(x8) if value > threshold]
    candidates.sort(key=lambda item: (-item[1], item[0]))
    return candidates[:4]


# Result packet

def result_words(instance_id, tag, echoes):
    source = (instance_id & 7) << 27
    words = [(WORD_HEADER << 30) | source | (len(echoes) << 24) | (tag & 0xFFFF)]
    for bin_index, value in echoes:
        words.append((WORD_ECHO << 30) | source | (1 << 26) | (bin_index << 16) | value)
    while len(words) < 5:
        words.append((WORD_ECHO << 30) | source)
    return words


# Chain words

def parse_header(header_word):
    return {
        "marker": (header_word >> 50) & 0x3FFF,
        "destination": (header_word >> 47) & 7,
        "kernel": (header_word >> 40) & 0x7F,
        "shots": (header_word >> 16) & 0xFFFFFF,
        "tag": header_word & 0xFFFF,
    }


def make_header(destination, kernel, shots, tag, marker=HEADER_MARKER):
    return (marker << 50) | (destination << 47) | (kernel << 40) | (shots << 16) | tag


def unpack_bins(data_words):
    if len(data_words) != POINT_WORDS:
        raise ValueError(f"expected {POINT_WORDS} data words, got {len(data_words)}")
    return [(word >> (16 * k)) & 0xFFFF for word in data_words for k in range(4)]


def pack_bins(bins):
    if len(bins) != BINS:
        raise ValueError(f"expected {BINS} bins, got {len(bins)}")
    return [sum(bins[4 * w + k] << (16 * k) for k in range(4)) for w in range(POINT_WORDS)]


def kernel_taps(kernel_word, ntaps=NTAPS):
    if not 1 <= ntaps <= MAX_TAPS:
        raise ValueError(f"ntaps {ntaps} outside 1 to {MAX_TAPS}")
    return [(kernel_word >> (8 * k)) & 0xFF for k in range(ntaps)]


def run_point(header_word, data_words, kernel_table, ntaps=NTAPS, ties=None):
    header = parse_header(header_word)
    counts = unpack_bins(data_words)
    taps = kernel_taps(kernel_table[header["kernel"]], ntaps)
    corrected = coates(counts, header["shots"], ties)
    estimates = richardson_lucy(corrected, taps, ties=ties)
    return header, counts, taps, corrected, estimates


def process_point(header_word, data_words, kernel_table, instance_id, threshold, ntaps=NTAPS, ties=None):
    header = parse_header(header_word)
    if header["marker"] != HEADER_MARKER:
        raise ValueError(f"header marker {header['marker']:#06x} is not {HEADER_MARKER:#06x}")
    if header["destination"] != instance_id:
        raise ValueError(f"point is for instance {header['destination']}, not {instance_id}")
    _, _, _, _, estimates = run_point(header_word, data_words, kernel_table, ntaps, ties)
    return result_words(instance_id, header["tag"], pick(estimates[-1], threshold))


# Hex files

def read_hex(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def read_points(path):
    words = read_hex(path)
    if len(words) % (POINT_WORDS + 1):
        raise ValueError(f"{path}: {len(words)} words is not a whole number of points")
    step = POINT_WORDS + 1
    return [(words[i], words[i + 1:i + step]) for i in range(0, len(words), step)]


# Debug dump

def print_bins(label, values, width):
    print(f"{label}")
    for row in range(0, len(values), 16):
        text = " ".join(f"{value:0{width}x}" for value in values[row:row + 16])
        print(f"  {row:4d}: {text}")


def dump(arguments):
    points = read_points(arguments.points)
    kernel_table = read_hex(arguments.kernels)
    if len(kernel_table) != KERNELS:
        raise ValueError(f"{arguments.kernels}: expected {KERNELS} kernels, got {len(kernel_table)}")
    header_word, data_words = points[arguments.index]
    header, counts, taps, corrected, estimates = run_point(header_word, data_words, kernel_table, arguments.ntaps)

    print(f"point {arguments.index}: header {header_word:016x}")
    print(f"  marker {header['marker']:#06x} destination {header['destination']} kernel {header['kernel']} "
          f"shots {header['shots']} tag {header['tag']:#06x}")
    print(f"  taps {' '.join(str(tap) for tap in taps)}")
    if arguments.counts:
        print_bins("counts", counts, 4)
    print_bins("corrected", corrected, 4)

    x = corrected
    for iteration in range(1, 9):
        new_x, f, q, c = rl_iteration_detail(x, corrected, taps)
        assert new_x == estimates[iteration - 1]
        if iteration in arguments.detail:
            print_bins(f"iteration {iteration} f", f, 4)
            print_bins(f"iteration {iteration} q", q, 4)
            print_bins(f"iteration {iteration} c", c, 4)
        print_bins(f"iteration {iteration} estimate", new_x, 4)
        x = new_x

    instance_id = header["destination"] if arguments.id is None else arguments.id
    echoes = pick(estimates[-1], arguments.threshold)
    print(f"echoes above {arguments.threshold:#06x}: "
          + (", ".join(f"bin {bin_index} value {value:#06x}" for bin_index, value in echoes) or "none"))
    print("result " + " ".join(f"{word:08x}" for word in result_words(instance_id, header["tag"], echoes)))


def main():
    parser = argparse.ArgumentParser(description="Tench-RLD reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    dumper = commands.add_parser("dump", help="print every stage of one point")
    dumper.add_argument("points", help="points file, 257 hex words a point")
    dumper.add_argument("index", type=int, help="point number in the file, from 0")
    dumper.add_argument("kernels", help="kernel table, 128 hex words")
    dumper.add_argument("--ntaps", type=int, default=NTAPS)
    dumper.add_argument("--detail", type=int, action="append", default=[], metavar="ITERATION",
                        help="also print f, q and c of this iteration (1 to 8), can repeat")
    dumper.add_argument("--threshold", type=lambda text: int(text, 0), default=0)
    dumper.add_argument("--id", type=int, default=None, help="source ID of the result words")
    dumper.add_argument("--counts", action="store_true", help="also print the raw counts")
    arguments = parser.parse_args()
    if arguments.command == "dump":
        dump(arguments)


if __name__ == "__main__":
    main()
