import math
import os
import random

from fp32 import INF, NAN, SIGN, fp_fma, fp_rsqrt, negate
from klt_model import (CASES, ENTRIES, SAMPLES, WINDOW, solve, iteration_sums, gradient_words, fits,
                       read_case, track, write_hex)

OUT = os.path.join(CASES, 'solver')


def sums_from_rows(rows):
    sums = [0] * 43
    for gx, gy, t, e, u, v in rows:
        jacobian = [gx * u, gx * v, gx, gy * u, gy * v, gy, t, 1]
        for k, (i, j) in enumerate(ENTRIES[:35]):
            sums[k] += jacobian[i] * jacobian[j]
        for i in range(8):
            sums[35 + i] += jacobian[i] * e
    return sums


def offsets():
    return [(u, v) for v in range(-WINDOW, WINDOW + 1) for u in range(-WINDOW, WINDOW + 1)]


def smooth_texture(rnd, size):
    waves = []
    for _ in range(6):
        angle = rnd.uniform(0, 2 * math.pi)
        frequency = rnd.uniform(0.08, 0.7)
        waves.append((frequency * math.cos(angle), frequency * math.sin(angle),
                      rnd.uniform(0, 2 * math.pi), rnd.uniform(8, 30)))

    def value(x, y):
        return 128 + sum(a * math.cos(wx * x + wy * y + phase) for wx, wy, phase, a in waves)

    image = [[max(0, min(255, round(value(x, y)))) for x in range(size)] for y in range(size)]
    return image, value


def window_vector(rnd):
    image, value = smooth_texture(rnd, 32)
    patch = gradient_words(image)
    angle = rnd.uniform(-0.05, 0.05)
    scale = rnd.uniform(0.95, 1.05)
    dx = rnd.uniform(-1.5, 1.5)
    dy = rnd.uniform(-1.5, 1.5)
    gain = rnd.uniform(0.9, 1.1)
    bias = rnd.uniform(-6, 6)
    tmpl = []
    for u, v in offsets():
        x = 15.5 + dx + scale * (math.cos(angle) * u - math.sin(angle) * v)
        y = 15.5 + dy + scale * (math.sin(angle) * u + math.cos(angle) * v)
        tmpl.append(max(0, min(255, round((value(x, y) - bias) / gain))))
    params = {'m11': 65536, 'm12': 0, 'm21': 0, 'm22': 65536,
              'tx': 15 * 65536 + rnd.randrange(65536), 'ty': 15 * 65536 + rnd.randrange(65536),
              'gain': rnd.randrange(14000, 19000), 'bias': rnd.randrange(-200, 200)}
    return iteration_sums(patch, tmpl, params)


def random_rows(rnd, gradient, error, template=(0, 255)):
    rows = []
    for u, v in offsets():
        rows.append((rnd.randint(-gradient, gradient - 1), rnd.randint(-gradient, gradient - 1),
                     rnd.randint(*template), rnd.randint(-error, error), u, v))
    return rows


def singular_vectors(rnd):
    vectors = []
    for _ in range(4):
        rows = [(0, 0, rnd.randint(0, 255), rnd.randint(-24511, 12272), u, v) for u, v in offsets()]
        vectors.append(sums_from_rows(rows))
    t = rnd.randint(0, 255)
    vectors.append(sums_from_rows([(0, 0, t, 0, u, v) for u, v in offsets()]))
    for _ in range(3):
        rows = [(rnd.randint(-900, 900), 0, rnd.randint(0, 255), rnd.randint(-3000, 3000), u, v)
                for u, v in offsets()]
        vectors.append(sums_from_rows(rows))
    for _ in range(3):
        t = rnd.randint(1, 255)
        rows = [(rnd.randint(-900, 900), rnd.randint(-900, 900), t, rnd.randint(-3000, 3000), u, v)
                for u, v in offsets()]
        vectors.append(sums_from_rows(rows))
    for _ in range(3):
        rows = []
        for u, v in offsets():
            g = rnd.randint(-1000, 1000)
            rows.append((g, g, rnd.randint(0, 255), rnd.randint(-3000, 3000), u, v))
        vectors.append(sums_from_rows(rows))
    vectors.append([0] * 43)
    return vectors


def near_singular_vectors(rnd):
    vectors = []
    for _ in range(6):
        rows = []
        for u, v in offsets():
            g = rnd.randint(-1500, 1500)
            rows.append((g, g + rnd.randint(-2, 2), rnd.randint(0, 255), rnd.randint(-3000, 3000), u, v))
        vectors.append(sums_from_rows(rows))
    for _ in range(6):
        t = rnd.randint(20, 230)
        rows = [(rnd.randint(-900, 900), rnd.randint(-900, 900), t + rnd.randint(0, 1),
                 rnd.randint(-3000, 3000), u, v) for u, v in offsets()]
        vectors.append(sums_from_rows(rows))
    for _ in range(6):
        rows = [(rnd.randint(-1, 1), rnd.randint(-1, 1), rnd.randint(0, 255),
                 rnd.randint(-24511, 12272), u, v) for u, v in offsets()]
        vectors.append(sums_from_rows(rows))
    for _ in range(4):
        rows = [(rnd.randint(-2048, 2047), rnd.choice((0, 0, 0, 1)), rnd.randint(0, 255),
                 rnd.randint(-24511, 12272), u, v) for u, v in offsets()]
        vectors.append(sums_from_rows(rows))
    for _ in range(4):
        rows = []
        for u, v in offsets():
            g = rnd.randint(-2048, 2047) if (u + v) % 7 == 0 else 0
            rows.append((g, rnd.randint(-3, 3), rnd.randint(0, 255), rnd.randint(-24511, 12272), u, v))
        vectors.append(sums_from_rows(rows))
    return vectors


def dense_vector(rnd, magnitudes, ratio):
    # H = D B B^T D with the last row scaled to H[7][7] = 441, rounded to integers
    count = rnd.randint(8, 12)
    basis = [[rnd.gauss(0, 1) for _ in range(count)] for _ in range(8)]
    for i in range(8):
        for k in range(count):
            basis[i][k] += ratio * basis[0][k] * (i % 2)
    gram = [[sum(basis[i][k] * basis[j][k] for k in range(count)) for j in range(8)] for i in range(8)]
    scale = [math.sqrt(magnitudes[i] / gram[i][i]) for i in range(8)]
    scale[7] = math.sqrt(SAMPLES / gram[7][7])
    sums = []
    for i, j in ENTRIES[:35]:
        sums.append(round(gram[i][j] * scale[i] * scale[j]))
    for i in range(8):
        sums.append(rnd.randint(-1 << 39, (1 << 39) - 1) >> rnd.randint(0, 39))
    return clip(sums)


def clip(sums):
    return [max(-(1 << 39), min((1 << 39) - 1, value)) for value in sums]


def chain_vector(rnd, ratio_log2):
    # lower bidiagonal factor with a large subdiagonal, so the back substitution grows each step
    d = [rnd.choice((1, 2, 4, 8)) for _ in range(8)]
    s = [int(d[i] * 2 ** ratio_log2) for i in range(7)]
    h = [[0] * 8 for _ in range(8)]
    for i in range(8):
        h[i][i] = d[i] ** 2 + (s[i - 1] ** 2 if i else 0)
        if i < 7:
            h[i][i + 1] = s[i] * d[i]
    h[7][6] = h[6][7] = 20 * d[6]
    h[7][7] = SAMPLES
    sums = [h[i][j] for i, j in ENTRIES[:35]]
    sums += [rnd.choice((1, -1)) * ((1 << 39) - 1) for _ in range(8)]
    return clip(sums)


# each pivot is a small remainder of a large sum, so the back substitution overflows
TINY_PIVOTS = [1048576, 4096, 0, 0, 0, 0, 0, 0, 16, 1636, 0, 0, 0, 0, 0, 5503151104, -1182, 0, 0, 0, 0,
               1798613, 2077, 0, 0, 0, 501360992, 3240, 0, 0, 72943760, -1414, 0, 2017785344, 0]


def overflow_vectors(rnd):
    vectors = []
    for r in ([(1 << 39) - 1] * 8, [-(1 << 39)] * 8, [1 << 20] * 8, [0] * 8, [0, 0, 0, 0, 0, 0, 1, 1]):
        vectors.append(TINY_PIVOTS + r)
    for _ in range(5):
        residuals = [rnd.randint(-1 << 39, (1 << 39) - 1) >> rnd.randint(0, 39) for _ in range(8)]
        vectors.append(TINY_PIVOTS + residuals)
    return vectors


def extreme_vectors(rnd):
    vectors = []
    top = (1 << 39) - 1
    bottom = -(1 << 39)
    lane_max = [(2047 if (u + v) & 1 else -2048, -2048 if (u * v) & 1 else 2047, 255, -24511, u, v)
                for u, v in offsets()]
    vectors.append(sums_from_rows(lane_max))
    vectors.append(sums_from_rows([(g, h, t, 12272, u, v) for g, h, t, _, u, v in lane_max]))
    vectors.append(sums_from_rows([(g, h, 0, -24511 if u > 0 else 12272, u, v)
                                   for g, h, t, _, u, v in lane_max]))
    diagonal = [top if i == j else 0 for i, j in ENTRIES[:35]]
    vectors.append(diagonal + [top] * 8)
    vectors.append(diagonal + [bottom] * 8)
    vectors.append(diagonal + [1, -1, 0, 1, -1, 0, 1, -1])
    vectors.append([1 if i == j else 0 for i, j in ENTRIES[:35]] + [bottom, top] * 4)
    vectors.append([top] * 43)
    vectors.append([bottom] * 43)
    vectors.append([1] * 43)
    vectors.append([-1] * 43)
    for _ in range(8):
        vectors.append([rnd.randint(bottom, top) >> rnd.randint(0, 39) for _ in range(43)])
    for _ in range(6):
        magnitudes = [2 ** rnd.uniform(0, 39) for _ in range(8)]
        vectors.append(dense_vector(rnd, magnitudes, 0.0))
    for _ in range(6):
        magnitudes = [2 ** rnd.uniform(30, 39) for _ in range(8)]
        vectors.append(dense_vector(rnd, magnitudes, rnd.uniform(5, 200)))
    for ratio_log2 in (9.0, 10.0, 11.0, 11.5, 11.8, 11.95):
        vectors.append(chain_vector(rnd, ratio_log2))
    return vectors


def scene_vectors(descriptors, dma, thresh, iter_limit):
    vectors = []

    def log(event, **info):
        if event == 'iteration':
            vectors.append(info['sums'])

    for descriptor in descriptors:
        track(descriptor, dma, thresh, iter_limit, log)
    return vectors[::4]


def float_word(rnd, low, high):
    return (rnd.getrandbits(1) << 31) | (rnd.randint(low, high) << 23) | rnd.getrandbits(23)


def short_word(rnd, low, high):
    # few significant bits, so that products often land exactly on a rounding tie
    significand = rnd.getrandbits(12) | 0x1001
    return (rnd.getrandbits(1) << 31) | (rnd.randint(low, high) << 23) | ((significand << 11) & 0x7FFFFF)


SPECIAL_WORDS = [0, SIGN, 1, 0x807FFFFF, 0x00800000, 0x80800000, 0x3F800000, 0xBF800000, 0x7F7FFFFF,
                 0xFF7FFFFF, INF, SIGN | INF, NAN, 0x7F800001, 0xFFFFFFFF, 0x33800000, 0x3F800001]


def fma_vectors(rnd):
    vectors = []
    for a in SPECIAL_WORDS:
        for b in SPECIAL_WORDS[::2]:
            vectors.append((a, b, rnd.choice(SPECIAL_WORDS)))
    for _ in range(600):
        exponent = rnd.randint(60, 190)
        a = float_word(rnd, exponent - 20, exponent + 20)
        b = float_word(rnd, 100, 154)
        vectors.append((a, b, float_word(rnd, exponent - 40, exponent + 40)))
    for _ in range(300):
        # products that cancel the addend
        a = float_word(rnd, 110, 144)
        b = float_word(rnd, 110, 144)
        product = fp_fma(a, b, 0)
        vectors.append((a, b, negate(product) ^ rnd.choice((0, 0, 1, 2, 3))))
    for _ in range(300):
        a = short_word(rnd, 100, 150)
        b = short_word(rnd, 100, 150)
        vectors.append((a, b, rnd.choice((0, short_word(rnd, 90, 160)))))
    for _ in range(200):
        # results near the smallest normal and near the largest finite value
        vectors.append((float_word(rnd, 50, 75), float_word(rnd, 50, 75), float_word(rnd, 0, 3)))
        vectors.append((float_word(rnd, 180, 254), float_word(rnd, 120, 135), float_word(rnd, 240, 254)))
    vectors.append((0x0D800000, 0xA1800000, 0x00800000))
    vectors.append((0x7F7FFFFF, 0x3F800000, 0x73000000))
    vectors.append((0x3F800800, 0x3F800800, 0xBF800000))
    return [(a, b, c, fp_fma(a, b, c)) for a, b, c in vectors]


def rsqrt_vectors(rnd):
    words = list(SPECIAL_WORDS)
    words += [0x40000000, 0x40800000, 0x3E800000, 0x4F7FFFFF, 0x407A7F49]
    words += [float_word(rnd, 1, 254) & 0x7FFFFFFF for _ in range(1500)]
    words += [(rnd.randint(100, 160) << 23) | (i << 17) | rnd.getrandbits(17) for i in range(64)]
    vectors = []
    for d in words:
        ok, result = fp_rsqrt(d)
        vectors.append((d, int(ok), result if ok else 0))
    return vectors


def write_units():
    rnd = random.Random(515)
    fma = fma_vectors(rnd)
    write_hex(os.path.join(CASES, 'fma', 'vectors.hex'), [word for vector in fma for word in vector], 8)
    write_hex(os.path.join(CASES, 'fma', 'count.hex'), [len(fma)], 8)
    rsqrt = rsqrt_vectors(rnd)
    write_hex(os.path.join(CASES, 'rsqrt', 'vectors.hex'), [word for vector in rsqrt for word in vector], 8)
    write_hex(os.path.join(CASES, 'rsqrt', 'count.hex'), [len(rsqrt)], 8)
    print('%d fma vectors, %d rsqrt vectors' % (len(fma), len(rsqrt)))


def build(scene):
    rnd = random.Random(20240611)
    groups = [('scene', scene)]
    groups.append(('window', [window_vector(rnd) for _ in range(30)]))
    well = []
    for gradient in (1, 4, 30, 300, 2048):
        for _ in range(6):
            well.append(sums_from_rows(random_rows(rnd, gradient, rnd.choice((100, 3000, 12272)))))
    for _ in range(10):
        magnitudes = [2 ** rnd.uniform(20, 38) for _ in range(8)]
        well.append(dense_vector(rnd, magnitudes, 0.0))
    groups.append(('random', well))
    groups.append(('singular', singular_vectors(rnd)))
    groups.append(('near singular', near_singular_vectors(rnd)))
    groups.append(('extreme', extreme_vectors(rnd)))
    groups.append(('overflow', overflow_vectors(rnd)))
    return groups


def write(groups):
    snap = []
    expect = []
    count = 0
    for name, vectors in groups:
        failed = 0
        pivots = 0
        saturated = 0
        for sums in vectors:
            assert len(sums) == 43 and all(fits(value, 40) for value in sums)
            fail, increments, _, failed_pivots = solve(sums)
            failed += fail
            pivots += bool(failed_pivots)
            saturated += any(abs(inc) >= (1 << 23) - 1 for inc in increments)
            snap += [value & ((1 << 40) - 1) for value in sums]
            expect.append(int(fail))
            expect += [inc & 0xFFFFFF for inc in increments]
            count += 1
        print('%-14s %3d vectors, %3d fail (%3d at a pivot), %3d saturated'
              % (name, len(vectors), failed, pivots, saturated))
    write_hex(os.path.join(OUT, 'snap.hex'), snap, 10)
    write_hex(os.path.join(OUT, 'expect.hex'), expect, 6)
    write_hex(os.path.join(OUT, 'count.hex'), [count], 8)
    print('%d solver vectors' % count)


if __name__ == '__main__':
    write(build(scene_vectors(*read_case('workload'))))
    write_units()
