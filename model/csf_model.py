# ------------------------------------------------------------------------------
# csf_model.py
# Bit-exact reference model of the channel filter
# ------------------------------------------------------------------------------

COLUMNS_DEFAULT = 4

HALF_BAND = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3)

SETS      = 16
SET_WORDS = 16

# ------------------------------------------------------------------------------
# Fixed-point helpers
# ------------------------------------------------------------------------------


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def ratio_of_code(code):
    return 1 << code


def pairs_per_column(ratio):
    return min(8 * ratio, 32)


def tap_count(ratio, columns=COLUMNS_DEFAULT):
    return 2 * columns * pairs_per_column(ratio)


# ------------------------------------------------------------------------------
# Half-band cascade
# ------------------------------------------------------------------------------


def half_band_stage(samples):
    span = len(HALF_BAND)
    padded = [0] * (span - 1) + list(samples)
    output = []

    # Output m is complete when input 2m+1 has arrived
    for m in range(len(samples) // 2):
        newest = 2 * m + 1 + span - 1
        total = 0
        for i, coefficient in enumerate(HALF_BAND):
            if coefficient:
                total += coefficient * padded[newest - i]
        output.append(sat((total + 256) >> 9, 14))

    return output


def cascade(samples):
    streams = [list(samples)]
    for _ in range(3):
        streams.append(half_band_stage(streams[-1]))
    return streams


def cascade_complex(samples_i, samples_q):
    return cascade(samples_i), cascade(samples_q)


# ------------------------------------------------------------------------------
# Coefficient word layout
# ------------------------------------------------------------------------------


def pack_coefficients(taps, ratio, columns=COLUMNS_DEFAULT):
    pairs = pairs_per_column(ratio)
    if len(taps) != tap_count(ratio, columns):
        raise ValueError("tap count does not match the ratio")

    words = []
    for column in range(columns):
        column_words = [0] * SET_WORDS
        for local in range(pairs):
            field = to_unsigned(taps[column * pairs + local], 16)
            column_words[local // 2] |= field << (16 * (local % 2))
        words.append(column_words)

    return words


def unpack_coefficients(words, ratio, columns=COLUMNS_DEFAULT):
    pairs = pairs_per_column(ratio)
    half = []
    for column in range(columns):
        for local in range(pairs):
            field = words[column][local // 2] >> (16 * (local % 2))
            half.append(to_signed(field, 16))

    return half + half[::-1]


def coefficient_address(set_index, local_pair):
    return 16 * set_index + local_pair // 2


def set_line(set_index, column, word, columns=COLUMNS_DEFAULT):
    if not 0 <= column < columns:
        raise ValueError("column beyond the block's columns")
    return SET_WORDS * (columns * set_index + column) + word


def set_columns(words, set_index, columns=COLUMNS_DEFAULT):
    base = set_line(set_index, 0, 0, columns)
    return [words[base + SET_WORDS * column:base + SET_WORDS * (column + 1)]
            for column in range(columns)]


# ------------------------------------------------------------------------------
# Filter path
# ------------------------------------------------------------------------------


def path_filter(stream, taps):
    count = len(taps)
    padded = [0] * (count - 1) + list(stream)
    output = []

    # Index n of the stream sits at n + count - 1 of the padded list
    for m in range(len(stream) // 2):
        newest = 2 * m + 1 + count - 1
        oldest = newest - (count - 1)
        total = 0
        for k in range(count // 2):
            total += taps[k] * (padded[newest - k] + padded[oldest + k])
        output.append(sat((total + 8192) >> 14, 16))

    return output


def path_filter_by_columns(stream, words, ratio, columns=COLUMNS_DEFAULT):
    pairs = pairs_per_column(ratio)
    count = tap_count(ratio, columns)
    padded = [0] * (count - 1) + list(stream)
    output = []

    for m in range(len(stream) // 2):
        newest = 2 * m + 1 + count - 1
        path_sum = 0
        for column in range(columns):
            accumulator = 0

            # Oldest front sample first, as the schedule reads them
            for local in range(pairs - 1, -1, -1):
                k = column * pairs + local
                field = words[column][local // 2] >> (16 * (local % 2))
                coefficient = to_signed(field, 16)
                front = padded[newest - k]
                mirror = padded[newest - (count - 1 - k)]
                pre_add = front + mirror
                product = coefficient * pre_add
                accumulator += product
                assert sat(pre_add, 15) == pre_add
                assert sat(product, 31) == product
                assert sat(accumulator, 36) == accumulator

            path_sum += accumulator
            assert sat(path_sum, 38) == path_sum

        output.append(sat((path_sum + 8192) >> 14, 16))

    return output


def path_complex(stream_i, stream_q, taps):
    return path_filter(stream_i, taps), path_filter(stream_q, taps)


# ------------------------------------------------------------------------------
# Reach of an input sample
# ------------------------------------------------------------------------------


def first_output_reached(sample_index, ratio):
    if ratio not in (1, 2, 4, 8):
        raise ValueError("ratio must be 1, 2, 4 or 8")

    # The outputs that the cascade and the path complete from the samples
    # ahead of this one cannot hold it, so the first one that can is the
    # next. The coefficients do not change the count.
    earlier = [0] * sample_index
    stream = cascade(earlier)[ratio.bit_length() - 1]
    return len(path_filter(stream, [0] * tap_count(ratio)))


# ------------------------------------------------------------------------------
# Crossfade
# ------------------------------------------------------------------------------


def crossfade_weight(step, shift):
    shift = min(shift, 8)
    return (step + 1) << (8 - shift)


def crossfade_length(shift):
    return 1 << min(shift, 8)


def crossfade_sample(active, incoming, step, shift):
    weight = crossfade_weight(step, shift)
    return active + (((incoming - active) * weight) >> 8)


def crossfade(active, incoming, shift):
    return [crossfade_sample(a, b, step, shift)
            for step, (a, b) in enumerate(zip(active, incoming))]


# ------------------------------------------------------------------------------
# Band detectors
# ------------------------------------------------------------------------------

UPPER = "upper"
LOWER = "lower"


def frequency_shift(samples_i, samples_q, band):
    shifted_i = []
    shifted_q = []

    # Rotation by (-j)^n for the upper band and (+j)^n for the lower band
    for n, (i, q) in enumerate(zip(samples_i, samples_q)):
        phase = n % 4
        if band == LOWER and phase % 2:
            phase ^= 2
        if phase == 0:
            shifted_i.append(i)
            shifted_q.append(q)
        elif phase == 1:
            shifted_i.append(q)
            shifted_q.append(-i)
        elif phase == 2:
            shifted_i.append(-i)
            shifted_q.append(-q)
        else:
            shifted_i.append(-q)
            shifted_q.append(i)

    return shifted_i, shifted_q


def detector_filter(samples):
    padded = [0, 0] + list(samples)
    output = []

    for m in range(len(samples) // 2):
        newest = 2 * m + 1 + 2
        total = (padded[newest] + 3 * padded[newest - 1]
                 + 3 * padded[newest - 2] + padded[newest - 3])
        output.append(total >> 3)

    return output


def detector_powers(stream_i, stream_q, band):
    shifted_i, shifted_q = frequency_shift(stream_i, stream_q, band)
    filtered_i = detector_filter(shifted_i)
    filtered_q = detector_filter(shifted_q)
    return [i * i + q * q for i, q in zip(filtered_i, filtered_q)]


def window_energies(powers, window):
    length = 1 << window
    energies = []
    for start in range(0, len(powers) - length + 1, length):
        energies.append(sum(powers[start:start + length]) >> window)
    return energies


def detector_energies(stream_i, stream_q, band, window):
    return window_energies(detector_powers(stream_i, stream_q, band), window)


def level_of(energy, threshold1, threshold2):
    if energy >= threshold2:
        return 2
    if energy >= threshold1:
        return 1
    return 0


def level_update(level, energy, threshold1, threshold2, hysteresis):
    up = level_of(energy, threshold1, threshold2)
    down = level_of(energy + hysteresis, threshold1, threshold2)
    if up > level:
        return up
    if down < level:
        return down
    return level


def detector_levels(energies, threshold1, threshold2, hysteresis, level=0):
    levels = []
    for energy in energies:
        level = level_update(level, energy, threshold1, threshold2, hysteresis)
        levels.append(level)
    return levels


def band_class(upper_level, lower_level, override=False, value=0):
    if override:
        return value & 15
    return 4 * upper_level + lower_level
