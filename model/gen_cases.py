#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_cases.py
# Generator of the filter test vectors
# ------------------------------------------------------------------------------

import argparse
import filecmp
import math
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import csf_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Vector folder of each column count
#            columns  folder
PRODUCTS = {
    4:       "tests/cases",
    3:       "tests/cases/c3",
}

DETECTOR_WINDOW = 6

# Tap counts are those at four columns. With fewer columns every count is
# scaled by the same ratio, so the full sets keep their full length.
# Cut-off in cycles per stream sample, at the -6 dB point of the sinc
#          set  code  taps  cutoff
SET_TABLE = [
    (0,    0,    64,   0.22),
    (1,    0,    64,   0.15),
    (2,    1,    128,  0.20),
    (3,    2,    256,  0.20),
    (4,    3,    256,  0.20),
    (5,    0,    48,   0.22),
    (6,    2,    256,  0.12),
    (7,    1,    128,  0.13),
    (8,    3,    256,  0.14),
]

NOISE_SAMPLES   = 24000
SQUARE_SAMPLES  = 2048
SQUARE_PERIOD   = 128
PATTERN_SET     = 6
PATTERN_GAP     = 64
BLOCKER_SAMPLES = 16000

# ------------------------------------------------------------------------------
# Coefficient sets
# ------------------------------------------------------------------------------


def design_low_pass(taps, cutoff):
    centre = (taps - 1) / 2
    shape = []
    for k in range(taps // 2):
        offset = k - centre
        sinc = math.sin(2 * math.pi * cutoff * offset) / (math.pi * offset)
        window = 0.54 - 0.46 * math.cos(2 * math.pi * k / (taps - 1))
        shape.append(sinc * window)

    scale = 16384 / sum(shape)
    half = [math.floor(value * scale + 0.5) for value in shape]

    # Centre pair takes the rounding remainder, so the DC gain is exactly 1.0
    half[-1] += 16384 - sum(half)

    return half + half[::-1]


def scaled_taps(taps, columns):
    return taps * columns // 4


def build_sets(columns):
    sets = {}
    for set_index, code, taps, cutoff in SET_TABLE:
        taps = scaled_taps(taps, columns)
        length = model.tap_count(model.ratio_of_code(code), columns)
        padding = (length - taps) // 2
        coefficients = [0] * padding + design_low_pass(taps, cutoff) + [0] * padding
        sets[set_index] = (code, coefficients)
    return sets


def set_words(sets, columns):
    words = []
    for set_index in range(model.SETS):
        if set_index in sets:
            code, coefficients = sets[set_index]
            packed = model.pack_coefficients(coefficients, model.ratio_of_code(code), columns)
        else:
            packed = [[0] * model.SET_WORDS for _ in range(columns)]
        for column_words in packed:
            words.extend(column_words)
    return words


def descriptors(sets):
    values = []
    for set_index in range(model.SETS):
        if set_index in sets:
            values.append(0x100 | sets[set_index][0])
        else:
            values.append(0)
    return values


def check_sets(sets, words, columns):
    assert len(words) == model.SETS * columns * model.SET_WORDS
    for set_index, (code, coefficients) in sets.items():
        ratio = model.ratio_of_code(code)
        assert coefficients == coefficients[::-1]
        assert sum(coefficients) == 32768
        assert all(model.sat(value, 16) == value for value in coefficients)

        packed = model.set_columns(words, set_index, columns)
        assert model.unpack_coefficients(packed, ratio, columns) == coefficients
        for column_words in packed:
            assert not any(column_words[model.pairs_per_column(ratio) // 2:])


# ------------------------------------------------------------------------------
# Input sequences
# ------------------------------------------------------------------------------


class Xorshift:
    def __init__(self, seed):
        self.state = seed

    def next(self):
        state = self.state
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        self.state = state
        return state

    def uniform(self, limit):
        return self.next() % (2 * limit + 1) - limit


def tone(count, numerator, denominator, amplitude, start=0):
    # The phase is reduced to an exact table index, so that rounding stays
    # repeatable over long sequences.
    samples_i = []
    samples_q = []
    for n in range(count):
        angle = 2 * math.pi * ((numerator * n + start) % denominator) / denominator
        samples_i.append(math.floor(amplitude * math.cos(angle) + 0.5))
        samples_q.append(math.floor(amplitude * math.sin(angle) + 0.5))
    return samples_i, samples_q


def sign_pattern(coefficients, hold, lead=0):
    pattern = [0] * lead
    for polarity in (1, -1):
        pattern.extend([0] * PATTERN_GAP)
        for value in coefficients:
            sign = polarity * ((value > 0) - (value < 0))
            level = 8191 if sign > 0 else -8192 if sign < 0 else 0
            pattern.extend([level] * hold)
    pattern.extend([0] * PATTERN_GAP)
    return pattern


# The half-band stages smear each held level into its neighbours, so the
# output peak depends on the pattern's phase against the decimation. The
# pattern is delayed by the fewest input samples that still reach both limits.
def pattern_lead(code, coefficients):
    ratio = model.ratio_of_code(code)
    for lead in range(2 * ratio):
        stream = model.cascade(sign_pattern(coefficients, ratio, lead))[code]
        output = model.path_filter(stream, coefficients)
        if 32767 in output and -32768 in output:
            return lead
    raise ValueError("the tap-sign pattern reaches no output limit at any phase")


def noise_case(sets):
    code, coefficients = sets[PATTERN_SET]
    lead = pattern_lead(code, coefficients)
    pattern = sign_pattern(coefficients, model.ratio_of_code(code), lead)

    # The pattern starts on a multiple of the largest ratio, as in the search
    pattern.extend([0] * (-len(pattern) % 8))
    count = NOISE_SAMPLES - SQUARE_SAMPLES - len(pattern)

    generator = Xorshift(0x2545F491)
    samples_i = [generator.uniform(6900) for _ in range(count)]
    samples_q = [generator.uniform(6900) for _ in range(count)]

    for numerator, start in ((13, 0), (-45, 40), (71, 100)):
        tone_i, tone_q = tone(count, numerator, 256, 400, start)
        samples_i = [a + b for a, b in zip(samples_i, tone_i)]
        samples_q = [a + b for a, b in zip(samples_q, tone_q)]

    # Full-scale square wave to saturate every half-band stage on its overshoot
    for n in range(SQUARE_SAMPLES):
        samples_i.append(8191 if n % SQUARE_PERIOD < SQUARE_PERIOD // 2 else -8192)
        shifted = (n + SQUARE_PERIOD // 4) % SQUARE_PERIOD
        samples_q.append(8191 if shifted < SQUARE_PERIOD // 2 else -8192)

    # Signs of one set's taps, held for its ratio, drive that path into output
    # saturation. The phase against the decimation matters, so the generator
    # checks that both limits are reached.
    samples_i.extend(pattern)
    samples_q.extend(pattern)

    return samples_i, samples_q


def blocker_case(numerator, seed):
    generator = Xorshift(seed)
    samples_i, samples_q = tone(BLOCKER_SAMPLES, numerator, 256, 6000)
    samples_i = [value + generator.uniform(256) for value in samples_i]
    samples_q = [value + generator.uniform(256) for value in samples_q]
    return samples_i, samples_q


#   case              input                                      sets
CASE_TABLE = [
    ("noise",         noise_case,                               (0, 1, 2, 3, 4, 5, 6, 7, 8)),
    ("blocker_upper", lambda sets: blocker_case(77, 0x6A09E667),  (0, 1)),
    ("blocker_lower", lambda sets: blocker_case(-77, 0xBB67AE85), (0, 1)),
]

# ------------------------------------------------------------------------------
# File writing
# ------------------------------------------------------------------------------


def write_lines(folder, name, values, digits):
    with open(os.path.join(folder, name), "w", newline="\n") as stream:
        for value in values:
            stream.write(f"{value:0{digits}x}\n")
    return name


def pack_pairs(values_i, values_q, bits):
    return [(model.to_unsigned(i, bits) << bits) | model.to_unsigned(q, bits)
            for i, q in zip(values_i, values_q)]


def generate(folder, columns):
    written = []

    sets = build_sets(columns)
    words = set_words(sets, columns)
    check_sets(sets, words, columns)
    written.append(write_lines(folder, "sets.hex", words, 8))
    written.append(write_lines(folder, "desc.hex", descriptors(sets), 3))

    for case, build_input, case_sets in CASE_TABLE:
        samples_i, samples_q = build_input(sets)
        assert len(samples_i) <= 24000
        assert all(model.sat(value, 14) == value for value in samples_i + samples_q)
        written.append(write_lines(folder, f"{case}_input.hex", pack_pairs(samples_i, samples_q, 14), 7))

        streams_i, streams_q = model.cascade_complex(samples_i, samples_q)

        for set_index in case_sets:
            code, coefficients = sets[set_index]
            output_i, output_q = model.path_complex(streams_i[code], streams_q[code], coefficients)

            # Cross-check against the column schedule and the stored word layout
            packed = model.set_columns(words, set_index, columns)
            ratio = model.ratio_of_code(code)
            assert model.path_filter_by_columns(streams_i[code], packed, ratio, columns) == output_i
            assert model.path_filter_by_columns(streams_q[code], packed, ratio, columns) == output_q

            # Only the tap-sign pattern reaches the output limits
            limits = {32767, -32768} & set(output_i + output_q)
            if case == "noise" and set_index == PATTERN_SET:
                assert limits == {32767, -32768}
            else:
                assert not limits

            written.append(write_lines(folder, f"{case}_set{set_index}.hex", pack_pairs(output_i, output_q, 16), 8))

        upper = model.detector_energies(streams_i[0], streams_q[0], model.UPPER, DETECTOR_WINDOW)
        lower = model.detector_energies(streams_i[0], streams_q[0], model.LOWER, DETECTOR_WINDOW)
        assert all(value < (1 << 32) for value in upper + lower)
        energies = [(a << 32) | b for a, b in zip(upper, lower)]
        written.append(write_lines(folder, f"{case}_det.hex", energies, 16))

    return written


def stale_files(folder, written):
    return sorted(name for name in os.listdir(folder)
                  if name.endswith(".hex") and name not in written)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def write_product(columns):
    folder = os.path.join(REPOSITORY, PRODUCTS[columns])
    os.makedirs(folder, exist_ok=True)
    written = generate(folder, columns)
    for name in stale_files(folder, written):
        os.remove(os.path.join(folder, name))
    print(f"wrote {len(written)} files to {PRODUCTS[columns]}")


def check_product(columns):
    folder = os.path.join(REPOSITORY, PRODUCTS[columns])
    if not os.path.isdir(folder):
        print(f"missing: {PRODUCTS[columns]}")
        return False

    with tempfile.TemporaryDirectory() as scratch:
        written = generate(scratch, columns)
        _, mismatch, missing = filecmp.cmpfiles(folder, scratch, written, shallow=False)
        extra = stale_files(folder, written)

    for name in mismatch:
        print(f"differs: {PRODUCTS[columns]}/{name}")
    for name in missing:
        print(f"missing: {PRODUCTS[columns]}/{name}")
    for name in extra:
        print(f"not generated: {PRODUCTS[columns]}/{name}")

    if mismatch or missing or extra:
        return False
    print(f"{PRODUCTS[columns]}: {len(written)} files match the generator at {columns} columns")
    return True


def main(arguments):
    parser = argparse.ArgumentParser(description="Write or check the filter test vectors.")
    parser.add_argument("--columns", type=int, choices=sorted(PRODUCTS),
                        help="only the vectors at this column count (default: every column count)")
    parser.add_argument("--check", action="store_true",
                        help="compare the committed vectors with the generator's output")
    options = parser.parse_args(arguments)
    products = [options.columns] if options.columns else sorted(PRODUCTS, reverse=True)

    if not options.check:
        for columns in products:
            write_product(columns)
        return 0

    # Every product is compared, so that one report lists all differences
    results = [check_product(columns) for columns in products]
    if not all(results):
        print("FAIL: the vectors differ from the generator")
        return 1
    print("PASS: the vectors match the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
