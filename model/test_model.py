import math
import os
import random
import sys
from fractions import Fraction

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fp32 import (NAN, RSQRT_TABLE, fp_fma, fp_rsqrt, from_int, to_increment, to_float, from_float)
from klt_model import (CASES, ENTRIES, SAMPLES, solve, sample, pixel_word, read_case, read_hex, track,
                       signed)
import make_cases

ONE = 0x3F800000
INF = 0x7F800000


# fused multiply-add

@pytest.mark.parametrize('a, b, c, result', [
    (ONE, ONE, ONE, 0x40000000),
    (ONE, 0x33800000, ONE, ONE),
    (ONE, 0x33800000, 0x3F800001, 0x3F800002),
    (0x3F800800, 0x3F800800, 0xBF800000, 0x3A000400),
    (ONE, ONE, 0xBF800000, 0),
    (0x80000000, ONE, 0x80000000, 0),
    (0x00800000, 0x3F000000, 0, 0),
    (0x0D800000, 0xA1800000, 0x00800000, 0x00800000),
    (0x00000001, ONE, 0, 0),
    (0x7F000000, 0x40000000, 0, INF),
    (0xFF000000, 0x40000000, 0, 0xFF800000),
    (0x7F7FFFFF, ONE, 0x73000000, INF),
    (0x7F7FFFFF, ONE, 0x72800000, 0x7F7FFFFF),
    (INF, 0, ONE, NAN),
    (INF, 0x00000001, ONE, NAN),
    (INF, ONE, 0xFF800000, NAN),
    (INF, ONE, INF, INF),
    (ONE, ONE, 0xFF800000, 0xFF800000),
    (0x7F800001, ONE, ONE, NAN),
])
def test_fma_values(a, b, c, result):
    assert fp_fma(a, b, c) == result


def reference_round(value):
    if value == 0:
        return 0
    sign = 0x80000000 if value < 0 else 0
    value = abs(value)
    exponent = math.floor(math.log2(value))
    while value >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while value < Fraction(2) ** exponent:
        exponent -= 1
    q = round(value / Fraction(2) ** (exponent - 23))
    if q == 1 << 24:
        q >>= 1
        exponent += 1
    if exponent > 127:
        return sign | INF
    if exponent < -126:
        return 0
    return sign | ((exponent + 127) << 23) | (q & 0x7FFFFF)


def exact(a):
    return Fraction(to_float(a)) if (a >> 23) & 0xFF else Fraction(0)


def test_fma_random():
    rnd = random.Random(5)
    for _ in range(3000):
        exponent = rnd.randint(100, 150)
        a = (rnd.getrandbits(1) << 31) | (exponent << 23) | rnd.getrandbits(23)
        b = (rnd.getrandbits(1) << 31) | (rnd.randint(110, 140) << 23) | rnd.getrandbits(23)
        near = rnd.randint(exponent - 30, exponent + 30)
        c = (rnd.getrandbits(1) << 31) | (near << 23) | rnd.getrandbits(23)
        assert fp_fma(a, b, c) == reference_round(exact(a) * exact(b) + exact(c))


# conversions

def test_conversions():
    assert from_int(0) == 0
    assert from_int((1 << 24) + 1) == 0x4B800000
    assert from_int((1 << 24) + 3) == 0x4B800002
    assert from_int(-(1 << 39)) == 0xD3000000
    assert to_float(from_int((1 << 39) - 1)) == 2.0 ** 39
    assert to_increment(from_float(2.0 ** -16), 15, 0) == 1
    assert to_increment(from_float(-2.0 ** -16), 15, 0) == -1
    assert to_increment(from_float(2.0 ** -17), 15, 0) == 0
    assert to_increment(from_float(1.0), 10, 1) == -1024
    assert to_increment(from_float(2.5), 0, 1) == -3
    assert to_increment(from_float(1e10), 15, 0) == (1 << 23) - 1
    assert to_increment(from_float(-1e10), 15, 0) == -(1 << 23)


# reciprocal square root

def test_rsqrt_table():
    assert len(RSQRT_TABLE) == 192
    for i, entry in enumerate(RSQRT_TABLE):
        assert entry == round(65536 / math.sqrt((i + 64.5) / 64))


def test_rsqrt_bound():
    table = np.array(RSQRT_TABLE, dtype=np.int64)
    xi = np.concatenate([np.arange(1 << 23, 1 << 24), np.arange(1 << 24, 1 << 25, 2)]).astype(np.int64)
    y0 = table[(xi >> 17) - 64]
    t = (y0 * y0) >> 16
    u = (xi * t) >> 15
    y1 = (y0 * (3 * (1 << 24) - u)) >> 17
    assert y1.max() < 1 << 24
    error = np.abs(y1 / float(1 << 24) * np.sqrt(xi / float(1 << 23)) - 1.0)
    assert error.max() < 2.0 ** -15
    assert error.max() > 2.0 ** -16


def test_rsqrt_scalar():
    rnd = random.Random(3)
    for _ in range(2000):
        d = (rnd.randint(1, 254) << 23) | rnd.getrandbits(23)
        ok, r = fp_rsqrt(d)
        assert ok
        assert abs(to_float(r) * math.sqrt(to_float(d)) - 1) < 2.0 ** -15
    for bad in (0, 0x00000001, 0x80000000, 0xBF800000, INF, NAN):
        assert not fp_rsqrt(bad)[0]


# solver

def exact_solution(sums):
    h = [[Fraction(0)] * 8 for _ in range(8)]
    for k, (i, j) in enumerate(ENTRIES[:35]):
        h[i][j] = h[j][i] = Fraction(sums[k])
    h[7][7] = Fraction(SAMPLES)
    rows = [h[i] + [Fraction(-sums[35 + i])] for i in range(8)]
    for m in range(8):
        for i in range(m + 1, 8):
            factor = rows[i][m] / rows[m][m]
            rows[i] = [x - factor * y for x, y in zip(rows[i], rows[m])]
    solution = [Fraction(0)] * 8
    for i in range(7, -1, -1):
        solution[i] = (rows[i][8] - sum(rows[i][k] * solution[k] for k in range(i + 1, 8))) / rows[i][i]
    return solution


def window_sums(rnd, gradient):
    sums = [0] * 43
    for v in range(-10, 11):
        for u in range(-10, 11):
            gx = rnd.randint(-gradient, gradient)
            gy = rnd.randint(-gradient, gradient)
            t = rnd.randint(0, 255)
            e = rnd.randint(-2000, 2000)
            jacobian = [gx * u, gx * v, gx, gy * u, gy * v, gy, t, 1]
            for k, (i, j) in enumerate(ENTRIES[:35]):
                sums[k] += jacobian[i] * jacobian[j]
            for i in range(8):
                sums[35 + i] += jacobian[i] * e
    return sums


def test_solve_known_system():
    rnd = random.Random(11)
    for gradient in (50, 2000):
        sums = window_sums(rnd, gradient)
        fail, increments, delta, _ = solve(sums)
        assert not fail
        for i, value in enumerate(exact_solution(sums)):
            assert abs(to_float(delta[i]) - float(value)) <= 1e-3 * abs(float(value)) + 1e-9


def test_solve_singular():
    sums = [0] * 43
    fail, increments, _, failed_pivots = solve(sums)
    assert fail and failed_pivots[0] == 0 and increments == [0] * 8


# lane

def test_sample_interpolation():
    patch = [pixel_word(4 * c, 8 * c - 100, -3 * r) for r in range(32) for c in range(32)]
    params = {'m11': 65536, 'm12': 0, 'm21': 0, 'm22': 65536, 'tx': 15 * 65536 + 0x4000,
              'ty': 15 * 65536 + 0x8000, 'gain': 16384, 'bias': 16}
    tmpl = [100] * 441
    intensity, gx, gy, t, e = sample(patch, tmpl, params, 0, 0)
    assert intensity == 976
    assert (gx, gy) == (22, -46)
    assert e == intensity - 1600 - 16


# control

def test_workload_tracked_near_truth():
    descriptors, dma, thresh, iter_limit = read_case('workload')
    features = make_cases.workload_features()
    for index in (0, 7, 18):
        records, counts = track(descriptors[index], dma, thresh, iter_limit)
        final = records[-1]
        assert final & 3 == 1
        x = signed(final >> 32, 32) / 65536
        y = signed(final >> 64, 32) / 65536
        truth = features[index].truth
        assert math.hypot(x - truth[0], y - truth[1]) < 0.25
        assert [level for level, _ in counts] == list(range((descriptors[index] >> 80) & 7, -1, -1))


@pytest.mark.parametrize('case', ['workload', 'edges', 'limit', 'singular'])
def test_expected_records_current(case):
    descriptors, dma, thresh, iter_limit = read_case(case)
    expected = read_hex(os.path.join(CASES, case, 'expected.hex'))
    records = []
    for descriptor in descriptors:
        records += track(descriptor, dma, thresh, iter_limit)[0]
    assert records == expected
