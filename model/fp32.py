import struct
from math import isqrt

NAN = 0x7FC00000
INF = 0x7F800000
SIGN = 0x80000000


def fields(a):
    return a >> 31, (a >> 23) & 0xFF, a & 0x7FFFFF


def is_nan(a):
    return (a & 0x7F800000) == 0x7F800000 and (a & 0x7FFFFF) != 0


def is_inf(a):
    return (a & 0x7FFFFFFF) == INF


def is_finite(a):
    return (a & 0x7F800000) != 0x7F800000


def negate(a):
    return a ^ SIGN


def value(a):
    # exact value as integer and exponent, subnormals read as zero
    s, e, m = fields(a)
    if e == 0:
        return 0, 0
    n = m | 0x800000
    return (-n if s else n), e - 150


def pack(n, exp):
    # A result is flushed when it lies below 2^-126 after rounding, not before.
    if n == 0:
        return 0
    s = 1 if n < 0 else 0
    n = abs(n)
    width = n.bit_length()
    if width > 24:
        shift = width - 24
        q = n >> shift
        rem = n & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rem > half or (rem == half and q & 1):
            q += 1
        if q == 1 << 24:
            q >>= 1
            shift += 1
        exp += shift
    else:
        q = n << (24 - width)
        exp -= 24 - width
    biased = exp + 150
    if biased >= 255:
        return (s << 31) | INF
    if biased <= 0:
        return 0
    return (s << 31) | (biased << 23) | (q & 0x7FFFFF)


def fp_fma(a, b, c):
    if is_nan(a) or is_nan(b) or is_nan(c):
        return NAN
    sa, ea, _ = fields(a)
    sb, eb, _ = fields(b)
    sc, ec, _ = fields(c)
    if ea == 255 or eb == 255:
        if ea == 0 or eb == 0:
            return NAN
        sp = sa ^ sb
        if ec == 255 and sc != sp:
            return NAN
        return (sp << 31) | INF
    if ec == 255:
        return (sc << 31) | INF
    na, xa = value(a)
    nb, xb = value(b)
    nc, xc = value(c)
    product = na * nb
    shift = xa + xb
    if product == 0:
        return pack(nc, xc)
    if nc == 0:
        return pack(product, shift)
    low = min(shift, xc)
    return pack((product << (shift - low)) + (nc << (xc - low)), low)


def rsqrt_entry(i):
    # exact rounding of x = 65536 / sqrt((i + 64.5) / 64), from 4x^2 = 2^41 / (2i + 129)
    twice = isqrt((1 << 41) // (2 * i + 129))
    return (twice + 1) >> 1


RSQRT_TABLE = [rsqrt_entry(i) for i in range(192)]


def rsqrt_core(xi):
    y0 = RSQRT_TABLE[(xi >> 17) - 64]
    t = (y0 * y0) >> 16
    u = (xi * t) >> 15
    return (y0 * (3 * (1 << 24) - u)) >> 17


def fp_rsqrt(d):
    # a subnormal input reads as zero and fails
    s, e, m = fields(d)
    if s or e == 0 or e == 255:
        return False, NAN
    unbiased = e - 127
    xi = m | 0x800000
    if unbiased & 1:
        xi <<= 1
        unbiased -= 1
    k = unbiased >> 1
    y1 = rsqrt_core(xi)
    width = y1.bit_length()
    if width > 24:
        q = y1 >> (width - 24)
    else:
        q = y1 << (24 - width)
    biased = width - 1 - 24 - k + 127
    return True, (biased << 23) | (q & 0x7FFFFF)


def from_int(n):
    return pack(n, 0)


def to_increment(a, scale_log2, negative):
    # a * (-1 if negative) * 2^scale_log2, rounded half away from zero, saturated to 24 bits
    s, e, m = fields(a)
    if e == 0:
        return 0
    q = m | 0x800000
    exp = e - 150 + scale_log2
    if exp >= 0:
        n = q << exp
    elif exp < -25:
        n = 0
    else:
        n = (q + (1 << (-exp - 1))) >> -exp
    if s ^ negative:
        n = -n
    return max(-(1 << 23), min((1 << 23) - 1, n))


def to_float(a):
    return struct.unpack('<f', struct.pack('<I', a))[0]


def from_float(x):
    return struct.unpack('<I', struct.pack('<f', x))[0]
