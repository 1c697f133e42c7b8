#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_cases.py
# Generator of the filter test vectors
# ------------------------------------------------------------------------------

import filecmp
import math
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import csf_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_FOLDER = os.path.join(REPOSITORY, "tests", "cases")

COLUMNS = 4

DETECTOR_WINDOW = 6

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


def build_sets():
    sets = {}
    for set_index, code, taps, cutoff in SET_TABLE:
        length = model.tap_count(model.ratio_of_code(code), COLUMNS)
        padding = (length - taps) // 2
        coefficients = [0] * padding + design_low_pass(taps, cutoff) + [0] * padding
        sets[set_index] = (code, coefficients)
    return sets


def set_words(sets):
    words = []
    for set_index in range(model.SETS):
        if set_index in sets:
            code, coefficients = sets[set_index]
            columns = model.pack_coefficients(coefficients, model.ratio_of_code(code), COLUMNS)
        else:
            columns = [[0] * model.SET_WORDS for _ in range(COLUMNS)]
        for column_words in columns:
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


def check_sets(sets, words):
    for set_index, (code, coefficients) in sets.items():
        ratio = model.ratio_of_code(code)
        assert coefficients == coefficients[::-1]
        assert sum(coefficients) == 32768
        assert all(model.sat(value, 16) == value for value in coefficients)

        base = model.SET_WORDS * COLUMNS * set_index
        columns = [words[base + model.SET_WORDS * column:base + model.SET_WORDS * (column + 1)]
                   for column in range(COLUMNS)]
        assert model.unpack_coefficients(columns, ratio, COLUMNS) == coefficients
        for column_words in columns:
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


def sign_pattern(coefficients, hold):
    pattern = []
    for polarity in (1, -1):
        pattern.extend([0] * PATTERN_GAP)
        for value in coefficients:
            sign = polarity * ((value > 0) - (value < 0))
            level = 8191 if sign > 0 else -8192 if sign < 0 else 0
            pattern.extend([level] * hold)
    pattern.extend([0] * PATTERN_GAP)
    return pattern


def noise_case(sets):
    code, coefficients = sets[PATTERN_SET]
    pattern = sign_pattern(coefficients, model.ratio_of_code(code))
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


def generate(folder):
    written = []

    sets = build_sets()
    words = set_words(sets)
    check_sets(sets, words)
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
            base = model.SET_WORDS * COLUMNS * set_index
            columns = [words[base + model.SET_WORDS * column:base + model.SET_WORDS * (column + 1)]
                       for column in range(COLUMNS)]
            ratio = model.ratio_of_code(code)
            assert model.path_filter_by_columns(streams_i[code], columns, ratio, COLUMNS) == output_i
            assert model.path_filter_by_columns(streams_q[code], columns, ratio, COLUMNS) == output_q

            if case == "noise" and set_index == PATTERN_SET:
                assert 32767 in output_i and -32768 in output_i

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


def main(arguments):
    if arguments not in ([], ["--check"]):
        print("usage: gen_cases.py [--check]", file=sys.stderr)
        return 2

    if not arguments:
        os.makedirs(CASES_FOLDER, exist_ok=True)
        written = generate(CASES_FOLDER)
        for name in stale_files(CASES_FOLDER, written):
            os.remove(os.path.join(CASES_FOLDER, name))
        print(f"wrote {len(written)} files to tests/cases")
        return 0

    if not os.path.isdir(CASES_FOLDER):
        print("FAIL: tests/cases does not exist")
        return 1

    with tempfile.TemporaryDirectory() as scratch:
        written = generate(scratch)
        _, mismatch, missing = filecmp.cmpfiles(CASES_FOLDER, scratch, written, shallow=False)
        extra = stale_files(CASES_FOLDER, written)

    for name in mismatch:
        print(f"differs: {name}")
    for name in missing:
        print(f"missing: {name}")
    for name in extra:
        print(f"not generated: {name}")

    if mismatch or missing or extra:
        print("FAIL: tests/cases differs from the generator")
        return 1
    print(f"PASS: {len(written)} files match the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
