import os
import sys

from fp32 import fp_fma, fp_rsqrt, from_int, to_increment, negate, is_finite

WINDOW = 10
SAMPLES = 441
PATCH = 32
TEMPLATE_WORDS = 112

ENTRIES = [(i, j) for i in range(8) for j in range(i, 8) if (i, j) != (7, 7)]
ENTRY_INDEX = {pair: k for k, pair in enumerate(ENTRIES)}

PARAMETERS = ['m11', 'm12', 'tx', 'm21', 'm22', 'ty', 'gain', 'bias']
INCREMENT_SCALE = [(15, 0)] * 6 + [(10, 1), (0, 1)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return max(low, min(high, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# solver

def solve(sums):
    hessian = [[0] * 8 for _ in range(8)]
    for k, (i, j) in enumerate(ENTRIES[:35]):
        hessian[i][j] = sums[k]
    hessian[7][7] = SAMPLES
    a = [[0] * 8 for _ in range(9)]
    for i in range(8):
        for j in range(i + 1):
            a[i][j] = from_int(hessian[j][i])
    for j in range(8):
        a[8][j] = from_int(-sums[35 + j])

    lower = [[0] * 8 for _ in range(9)]
    pivot = [0] * 8
    failed_pivots = []
    for m in range(8):
        for i in range(m, 9):
            entry = a[i][m]
            for k in range(m):
                entry = fp_fma(negate(lower[i][k]), lower[m][k], entry)
            a[i][m] = entry
        ok, pivot[m] = fp_rsqrt(a[m][m])
        if not ok:
            failed_pivots.append(m)
        for i in range(m + 1, 9):
            lower[i][m] = fp_fma(a[i][m], pivot[m], 0)

    scaled = [[0] * 8 for _ in range(8)]
    for i in range(8):
        for k in range(i + 1, 8):
            scaled[k][i] = fp_fma(lower[k][i], pivot[i], 0)
    delta = [0] * 8
    for i in range(7, -1, -1):
        d = fp_fma(lower[8][i], pivot[i], 0)
        for k in range(7, i, -1):
            d = fp_fma(negate(scaled[k][i]), delta[k], d)
        delta[i] = d
    fail = bool(failed_pivots) or not all(is_finite(d) for d in delta)
    if fail:
        return True, [0] * 8, delta, failed_pivots
    increments = [to_increment(delta[i], *INCREMENT_SCALE[i]) for i in range(8)]
    return False, increments, delta, failed_pivots


# patch and template words

def pixel_word(intensity, gx, gy):
    return (intensity & 0xFF) | ((gx & 0xFFF) << 8) | ((gy & 0xFFF) << 20)


def pixel_fields(word):
    return word & 0xFF, signed(word >> 8, 12), signed(word >> 20, 12)


def clamp12(value):
    return saturate(value, -2048, 2047)


def gradient_words(image):
    height = len(image)
    width = len(image[0])
    words = []
    for r in range(height):
        row = image[r]
        for c in range(width):
            left = row[max(c - 1, 0)]
            right = row[min(c + 1, width - 1)]
            up = image[max(r - 1, 0)][c]
            down = image[min(r + 1, height - 1)][c]
            words.append(pixel_word(row[c], clamp12(4 * (right - left)), clamp12(4 * (down - up))))
    return words


def template_words(pixels):
    words = []
    for w in range(TEMPLATE_WORDS):
        word = 0
        for b in range(4):
            n = 4 * w + b
            if n < SAMPLES and w < 111:
                word |= pixels[n] << (8 * b)
        words.append(word)
    return words


def template_pixels(words):
    return [(words[n >> 2] >> (8 * (n & 3))) & 0xFF for n in range(SAMPLES)]


# warp, footprint and lane arithmetic

def warp(params, u, v):
    x = params['tx'] + params['m11'] * u + params['m12'] * v
    y = params['ty'] + params['m21'] * u + params['m22'] * v
    return x, y


def patch_check(params):
    for u in (-WINDOW, WINDOW):
        for v in (-WINDOW, WINDOW):
            x, y = warp(params, u, v)
            if not (0 <= x < 31 * 65536 and 0 <= y < 31 * 65536):
                return False
    return True


def interpolate(c00, c01, c10, c11, fx, fy):
    wx0 = 256 - fx
    wy0 = 256 - fy
    return wy0 * (wx0 * c00 + fx * c01) + fy * (wx0 * c10 + fx * c11)


def sample(patch, tmpl, params, u, v):
    x, y = warp(params, u, v)
    assert 0 <= x < 31 * 65536 and 0 <= y < 31 * 65536, 'footprint outside the patch'
    xi = (x >> 16) & 31
    yi = (y >> 16) & 31
    fx = (x >> 8) & 255
    fy = (y >> 8) & 255
    corners = [pixel_fields(patch[(yi + dy) * PATCH + xi + dx]) for dy in (0, 1) for dx in (0, 1)]
    full = [interpolate(*[corner[ch] for corner in corners], fx, fy) for ch in range(3)]
    intensity = (full[0] + 2048) >> 12
    gx = (full[1] + 32768) >> 16
    gy = (full[2] + 32768) >> 16
    t = tmpl[21 * (v + WINDOW) + u + WINDOW]
    gt = (params['gain'] * t + 512) >> 10
    e = intensity - gt - params['bias']
    assert 0 <= intensity < 1 << 12 and fits(gx, 12) and fits(gy, 12)
    assert 0 <= gt < 1 << 15 and fits(e, 16)
    return intensity, gx, gy, t, e


def products(gx, gy, t, e, u, v):
    jacobian = [gx * u, gx * v, gx, gy * u, gy * v, gy, t, 1]
    values = [jacobian[i] * jacobian[j] for (i, j) in ENTRIES[:35]]
    values += [jacobian[i] * e for i in range(8)]
    for value in values:
        assert abs(value) < 1 << 29, 'lane product exceeds 30 bits'
    return values


def iteration_sums(patch, tmpl, params, trace=None):
    sums = [0] * 43
    for v in range(-WINDOW, WINDOW + 1):
        for u in range(-WINDOW, WINDOW + 1):
            intensity, gx, gy, t, e = sample(patch, tmpl, params, u, v)
            if trace is not None:
                trace.append((intensity, gx, gy, t, e))
            for k, value in enumerate(products(gx, gy, t, e, u, v)):
                sums[k] += value
    for value in sums:
        assert fits(value, 40), 'accumulator exceeds 40 bits'
    return sums


def apply_increments(params, increments):
    updated = dict(params)
    for name, inc in zip(PARAMETERS[:6], increments[:6]):
        updated[name] = saturate(params[name] + inc, -(1 << 31), (1 << 31) - 1)
    updated['gain'] = saturate(params['gain'] + increments[6], 0, 65535)
    updated['bias'] = saturate(params['bias'] + increments[7], -8192, 8191)
    return updated


# records

KIND_REQUEST = 0
KIND_TRACKED = 1
KIND_LOST = 2
REASONS = ['pivot', 'window', 'limit', 'load']


def request_record(feature, level, ox, oy):
    return KIND_REQUEST | (level << 3) | (feature << 16) | ((ox & 0xFFFF) << 32) | ((oy & 0xFFFF) << 48)


def result_record(kind, feature, level, reason, px, py, iterations, gain):
    record = kind | (level << 3) | (REASONS.index(reason) << 6 if reason else 0) | (feature << 16)
    record |= (px & 0xFFFFFFFF) << 32
    record |= (py & 0xFFFFFFFF) << 64
    record |= (iterations & 0xFF) << 96
    record |= gain << 104
    return record


def describe(record):
    kind = record & 3
    level = (record >> 3) & 7
    feature = (record >> 16) & 0xFFFF
    if kind == KIND_REQUEST:
        return 'feature %d request level %d origin %d %d' % (
            feature, level, signed(record >> 32, 16), signed(record >> 48, 16))
    px = signed(record >> 32, 32) / 65536
    py = signed(record >> 64, 32) / 65536
    text = 'feature %d %s level %d at %.4f %.4f iterations %d gain %d' % (
        feature, 'tracked' if kind == KIND_TRACKED else 'lost', level, px, py,
        (record >> 96) & 0xFF, (record >> 104) & 0xFFFF)
    if kind == KIND_LOST:
        text += ' reason ' + REASONS[(record >> 6) & 3]
    return text


def descriptor_word(feature, level, px, py):
    return (px & 0xFFFFFFFF) | ((py & 0xFFFFFFFF) << 32) | (feature << 64) | (level << 80)


# pyramid dma

LEVEL_SIZES = [128, 64, 32]
LEVEL_OFFSETS = [0, 16384, 20480]


class Dma:
    def __init__(self, levels, templates):
        self.levels = levels
        self.templates = templates

    def pixel(self, level, row, column):
        size = LEVEL_SIZES[level]
        row = saturate(row, 0, size - 1)
        column = saturate(column, 0, size - 1)
        return self.levels[LEVEL_OFFSETS[level] + row * size + column]

    def load(self, feature, level, ox, oy):
        patch = [self.pixel(level, oy + r, ox + c) for r in range(PATCH) for c in range(PATCH)]
        start = (feature * 3 + level) * TEMPLATE_WORDS
        tmpl = template_pixels(self.templates[start:start + TEMPLATE_WORDS])
        return patch, tmpl


# convergence and exits

def origin(position):
    o = (position >> 16) - 15
    return o, position - o * 65536


def centre(params, ox, oy):
    px = ox * 65536 + params['tx']
    py = oy * 65536 + params['ty']
    assert fits(px, 32) and fits(py, 32)
    return px, py


def track(descriptor, dma, thresh, iter_limit, log=None):
    px = signed(descriptor, 32)
    py = signed(descriptor >> 32, 32)
    feature = (descriptor >> 64) & 0xFFFF
    level = (descriptor >> 80) & 7
    ox, tx = origin(px)
    oy, ty = origin(py)
    params = {'m11': 65536, 'm12': 0, 'm21': 0, 'm22': 65536, 'tx': tx, 'ty': ty, 'gain': 16384, 'bias': 0}
    records = []
    counts = []
    log = log or (lambda event, **info: None)

    def lost(reason, iterations):
        px, py = centre(params, ox, oy)
        records.append(result_record(KIND_LOST, feature, level, reason, px, py, iterations, params['gain']))
        counts.append((level, iterations))
        log('lost', reason=reason)
        return records, counts

    while True:
        records.append(request_record(feature, level, ox, oy))
        patch, tmpl = dma.load(feature, level, ox, oy)
        iterations = 0
        log('load', level=level, ox=ox, oy=oy, patch=patch, template=tmpl)
        if not patch_check(params):
            return lost('window', 0)
        while True:
            sums = iteration_sums(patch, tmpl, params)
            fail, increments, delta, _ = solve(sums)
            log('iteration', level=level, iteration=iterations, params=params, sums=sums,
                increments=increments, fail=fail)
            if fail:
                return lost('pivot', iterations)
            params = apply_increments(params, increments)
            iterations += 1
            if abs(increments[2]) < thresh and abs(increments[5]) < thresh:
                px, py = centre(params, ox, oy)
                counts.append((level, iterations))
                if level == 0:
                    records.append(result_record(KIND_TRACKED, feature, 0, None, px, py, iterations,
                                                 params['gain']))
                    log('tracked')
                    return records, counts
                ox, params['tx'] = origin(2 * px)
                oy, params['ty'] = origin(2 * py)
                level -= 1
                log('converged')
                break
            if iterations >= iter_limit:
                return lost('limit', iterations)
            if not patch_check(params):
                return lost('window', iterations)
            log('reissue')


# case files

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases')


def read_hex(path):
    with open(path) as f:
        return [int(line, 16) for line in f if line.strip()]


def write_hex(path, words, digits):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, 'w') as f:
        f.write(''.join('%0*x\n' % (digits, word) for word in words))


def read_case(case):
    levels = read_hex(os.path.join(CASES, 'scene', 'levels.hex'))
    folder = os.path.join(CASES, case)
    descriptors = read_hex(os.path.join(folder, 'descriptors.hex'))
    templates = read_hex(os.path.join(folder, 'templates.hex'))
    thresh, iter_limit = read_hex(os.path.join(folder, 'settings.hex'))
    return descriptors, Dma(levels, templates), thresh, iter_limit


def show_trace(case, index):
    descriptors, dma, thresh, iter_limit = read_case(case)

    def log(event, **info):
        if event == 'load':
            print('level %d origin %d %d' % (info['level'], info['ox'], info['oy']))
        elif event == 'iteration':
            params = info['params']
            print('level %d iteration %d' % (info['level'], info['iteration']))
            print('  params      ' + ' '.join('%s %d' % (name, params[name]) for name in PARAMETERS))
            for start in range(0, 43, 8):
                print('  sums %2d..%2d ' % (start, min(start + 7, 42))
                      + ' '.join('%d' % value for value in info['sums'][start:start + 8]))
            increments = ' '.join('%d' % inc for inc in info['increments'])
            print('  fail %d increments %s' % (info['fail'], increments))
        else:
            print('  ' + ' '.join([event] + [str(value) for value in info.values()]))

    records, _ = track(descriptors[index], dma, thresh, iter_limit, log)
    for record in records:
        print('%032x  %s' % (record, describe(record)))


if __name__ == '__main__':
    if len(sys.argv) == 4 and sys.argv[1] == 'trace':
        show_trace(sys.argv[2], int(sys.argv[3]))
    else:
        print('usage: klt_model.py trace CASE DESCRIPTOR')
        sys.exit(1)
