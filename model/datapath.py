import math

POINTS = 512
STAGES = 9
SAMPLE_WIDTH = 12
WIDTHS = (13, 14, 15)

# TWIDDLE OCTANT
# cos and sin of 2 pi m / 512 for m = 0 to 64, rounded to nearest at 13 fractional bits
MASTER_FRACTION = 13
COS_MASTER = tuple(round(math.cos(2 * math.pi * m / POINTS) * (1 << MASTER_FRACTION)) for m in range(65))
SIN_MASTER = tuple(round(math.sin(2 * math.pi * m / POINTS) * (1 << MASTER_FRACTION)) for m in range(65))

# LOGARITHM MANTISSA
LOG_TABLE = tuple(round(64 * math.log2(1 + m / 64)) for m in range(64))

ROW_SCALE = 2055
ROW_LAST = 47


def _check_width(width):
    if width not in WIDTHS:
        raise ValueError(f"FFT width {width} is outside 13 to 15")


def wrap(value, width):
    """Two's complement value of the low width bits."""
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def bitrev(value, bits=STAGES):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def input_word(sample, width):
    """A 12-bit sample placed in the data bits of a width-bit word."""
    if not -2048 <= sample <= 2047:
        raise ValueError(f"sample {sample} is not a 12-bit value")
    if width >= 14:
        return sample << (width - 13)
    return (sample >> 1) << 1


def octant(width):
    """The octant ROM at this width, rounded again to width - 2 fractional bits."""
    _check_width(width)
    shift = MASTER_FRACTION - (width - 2)
    half = (1 << shift) >> 1
    cos_rom = tuple((value + half) >> shift for value in COS_MASTER)
    sin_rom = tuple((value + half) >> shift for value in SIN_MASTER)
    return cos_rom, sin_rom


def twiddle(exponent, width):
    """W_512^exponent as (real, imaginary), scaled by 2^(width - 2)."""
    cos_rom, sin_rom = octant(width)
    segment = (exponent >> 6) & 7
    offset = exponent & 63
    address = 64 - offset if segment & 1 else offset
    c = cos_rom[address]
    s = sin_rom[address]
    # cos and sin of the full angle from the octant, then W = cos - j sin
    cosine, sine = (
        (c, s), (s, c), (-s, c), (-c, s),
        (-c, -s), (-s, -c), (s, -c), (c, -s),
    )[segment]
    return cosine, -sine


def rotate(point, exponent, width):
    """Complex product with the twiddle, truncated to width bits and wrapped."""
    x_re, x_im = point
    w_re, w_im = twiddle(exponent, width)
    shift = width - 2
    product_re = x_re * w_re - x_im * w_im
    product_im = x_re * w_im + x_im * w_re
    return wrap(product_re >> shift, width), wrap(product_im >> shift, width)


def _butterfly(upper, lower, width):
    sum_point = tuple(wrap((u + v) >> 1, width) for u, v in zip(upper, lower))
    difference = tuple(wrap((u - v) >> 1, width) for u, v in zip(upper, lower))
    return sum_point, difference


def fft_frame(points, width):
    """512 (re, im) bins in natural order from 512 (i, q) samples in natural time order."""
    _check_width(width)
    if len(points) != POINTS:
        raise ValueError("a frame has 512 points")

    # bit-reversed input, as the overlap buffer delivers it
    data = []
    for index in range(POINTS):
        i, q = points[bitrev(index)]
        data.append((input_word(i, width), input_word(q, width)))

    for stage in range(1, STAGES + 1):
        span = 1 << (stage - 1)

        # general rotation ahead of the first stage of each radix-2^2 pair
        if stage % 2 == 0:
            scale = POINTS // (4 * span)
            for position in range(POINTS):
                quarter = (position // span) % 4
                exponent = (position % span) * bitrev(quarter, 2) * scale
                data[position] = rotate(data[position], exponent, width)

        for base in range(0, POINTS, 2 * span):
            for offset in range(span):
                upper = data[base + offset]
                lower = data[base + offset + span]
                # -j on the last quarter of the second stage of each pair
                if stage % 2 == 1 and stage > 1 and offset >= span // 2:
                    lower = (lower[1], -lower[0])
                data[base + offset], data[base + offset + span] = _butterfly(upper, lower, width)

    return data


def window(bins, width):
    """Hann window in the frequency domain, Xw[k] = X[k]/2 - (X[k-1] + X[k+1])/4, floored."""
    _check_width(width)
    result = []
    for k in range(POINTS):
        left = bins[(k - 1) % POINTS]
        centre = bins[k]
        right = bins[(k + 1) % POINTS]
        result.append(tuple(
            wrap((2 * c - l - r) >> 2, width) for l, c, r in zip(left, centre, right)
        ))
    return result


def log_power(re, im):
    """log2(re^2 + im^2) in 1/64 octave."""
    power = re * re + im * im
    if power == 0:
        return 0
    exponent = power.bit_length() - 1
    mantissa = ((power << 6) >> exponent) & 63
    return 64 * exponent + LOG_TABLE[mantissa]


def row(re, im, ref_level, width):
    _check_width(width)
    reference = ref_level - 4096 if ref_level & 0x800 else ref_level
    difference = log_power(re, im) - reference
    if difference < 0:
        return 0
    return min((difference * ROW_SCALE) >> 16, ROW_LAST)


def spectrum_updates(points, ref_level, width):
    """512 (bin, row) updates in update order 1, 2, ..., 511, 0."""
    bins = window(fft_frame(points, width), width)
    order = list(range(1, POINTS)) + [0]
    return [(k, row(bins[k][0], bins[k][1], ref_level, width)) for k in order]
