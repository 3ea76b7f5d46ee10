import math
import os
import random

import lane_vectors
import solver_vectors

from klt_model import (CASES, LEVEL_SIZES, Dma, track, describe, gradient_words, template_words,
                       descriptor_word, write_hex, signed, WINDOW, REASONS)

SEED = 7031
WAVES = 24
BLUR = 0.7
FLAT_EDGE = 34.0
FLAT_RAMP = 12.0

# motion from the previous to the current frame, in level 0 pixels, about the image centre
SCALE = 1.02
ROTATION = math.radians(2.0)
SHIFT = (3.5, -2.5)
CENTRE = 64.0
CONTRAST = 0.92
OFFSET = 8.0
RIPPLE = 1.5
RIPPLE_LENGTH = 150.0


def make_waves():
    rnd = random.Random(SEED)
    waves = []
    for _ in range(WAVES):
        frequency = math.exp(rnd.uniform(math.log(0.05), math.log(0.8)))
        angle = rnd.uniform(0, 2 * math.pi)
        waves.append((frequency * math.cos(angle), frequency * math.sin(angle),
                      rnd.uniform(0, 2 * math.pi), 15.0 / math.sqrt(frequency / 0.05) + 6.0))
    return waves


def texture(waves, level, x, y):
    sigma = BLUR * (1 << level)
    total = 0.0
    for wx, wy, phase, amplitude in waves:
        attenuation = math.exp(-0.5 * sigma * sigma * (wx * wx + wy * wy))
        total += amplitude * attenuation * math.cos(wx * x + wy * y + phase)
    reach = (max(x, y) - FLAT_EDGE) / FLAT_RAMP
    mask = 0.0 if reach <= 0 else 1.0 if reach >= 1 else reach * reach * (3 - 2 * reach)
    return 128.0 + mask * total


def to_previous(x, y):
    # an affine map plus a slow ripple, from the current frame to the previous one
    cos = SCALE * math.cos(ROTATION)
    sin = SCALE * math.sin(ROTATION)
    dx = x - CENTRE
    dy = y - CENTRE
    ripple_x = RIPPLE * math.sin(2 * math.pi * (x + 0.6 * y) / RIPPLE_LENGTH + 0.4)
    ripple_y = RIPPLE * math.cos(2 * math.pi * (0.7 * x - y) / RIPPLE_LENGTH + 1.1)
    return (CENTRE + SHIFT[0] + cos * dx - sin * dy + ripple_x,
            CENTRE + SHIFT[1] + sin * dx + cos * dy + ripple_y)


def to_current(x, y):
    cos = math.cos(ROTATION) / SCALE
    sin = math.sin(ROTATION) / SCALE
    qx, qy = x, y
    for _ in range(50):
        px, py = to_previous(qx, qy)
        qx += cos * (x - px) + sin * (y - py)
        qy += -sin * (x - px) + cos * (y - py)
    return qx, qy


def quantize(value):
    return max(0, min(255, int(math.floor(value + 0.5))))


def frames(waves):
    previous = []
    current = []
    for level, size in enumerate(LEVEL_SIZES):
        step = 1 << level
        previous.append([[quantize(texture(waves, level, step * x, step * y)) for x in range(size)]
                         for y in range(size)])
        rows = []
        for y in range(size):
            row = []
            for x in range(size):
                sx, sy = to_previous(step * x, step * y)
                row.append(quantize(OFFSET + CONTRAST * texture(waves, level, sx, sy)))
            rows.append(row)
        current.append(rows)
    return previous, current


def cut_template(image, x, y):
    size = len(image)
    pixels = []
    for v in range(-WINDOW, WINDOW + 1):
        for u in range(-WINDOW, WINDOW + 1):
            pixels.append(image[max(0, min(size - 1, y + v))][max(0, min(size - 1, x + u))])
    return pixels


class Feature:
    def __init__(self, previous, level, estimate=None, outcome='tracked', direction=None):
        # positions in level 0 pixels, previous ones on multiples of 4
        self.previous = previous
        self.level = level
        self.estimate = estimate if estimate is not None else previous
        self.outcome = outcome
        self.direction = direction
        self.truth = to_current(*previous)


def fixed(value, level):
    return int(round(value / (1 << level) * 65536))


def feature_files(features, previous):
    descriptors = []
    templates = []
    for index, feature in enumerate(features):
        level = feature.level
        descriptors.append(descriptor_word(index, level, fixed(feature.estimate[0], level),
                                           fixed(feature.estimate[1], level)))
        for l in range(3):
            x = feature.previous[0] >> l
            y = feature.previous[1] >> l
            templates += template_words(cut_template(previous[l], x, y))
    return descriptors, templates


def workload_features():
    features = []
    for y in (48, 64, 80, 96):
        for x in (44, 60, 76, 92):
            features.append(Feature((x, y), 2))
    features.append(Feature((40, 104), 1))
    features.append(Feature((104, 40), 1))
    for previous in ((28, 100), (100, 24)):
        truth = to_current(*previous)
        features.append(Feature(previous, 0, (round(truth[0]) + 0.25, round(truth[1]) - 0.25)))
    return features


def offset_feature(previous, dx, dy):
    # the estimate lies 6 pixels short of the true position, so the window walks that way
    truth = to_current(*previous)
    return Feature(previous, 0, (truth[0] - 6 * dx, truth[1] - 6 * dy), 'window', (dx, dy))


def edges_features():
    return [offset_feature((52, 44), -1, 0),
            offset_feature((76, 44), 1, 0),
            Feature((60, 76), 2),
            offset_feature((76, 60), 0, -1),
            offset_feature((52, 52), 0, 1)]


def limit_features():
    return [Feature((60, 60), 2, None, 'limit'), Feature((76, 92), 1, None, 'limit'),
            Feature((92, 44), 0, to_current(92, 44), 'limit')]


def singular_features():
    return [Feature((16, 16), 0, to_current(16, 16), 'pivot'), Feature((76, 76), 2),
            Feature((20, 12), 1, to_current(20, 12), 'pivot')]


CASE_LIST = [
    ('workload', workload_features, 2048, 16),
    ('edges', edges_features, 2048, 16),
    ('limit', limit_features, 0, 16),
    ('singular', singular_features, 2048, 16),
]


def main():
    waves = make_waves()
    previous, current = frames(waves)
    levels = []
    for image in current:
        levels += gradient_words(image)
    write_hex(os.path.join(CASES, 'scene', 'levels.hex'), levels, 8)

    for name, make, thresh, iter_limit in CASE_LIST:
        features = make()
        descriptors, templates = feature_files(features, previous)
        dma = Dma(levels, templates)
        expected = []
        per_level = {0: [], 1: [], 2: []}
        print('%s (THRESH %d, ITER_LIMIT %d)' % (name, thresh, iter_limit))
        for index, descriptor in enumerate(descriptors):
            records, counts = track(descriptor, dma, thresh, iter_limit)
            expected += records
            for level, iterations in counts:
                per_level[level].append(iterations)
            truth = features[index].truth
            outcome = 'tracked' if records[-1] & 3 == 1 else REASONS[(records[-1] >> 6) & 3]
            assert outcome == features[index].outcome, 'feature %d of %s: %s' % (index, name, outcome)
            if features[index].direction:
                moved = [signed(records[-1] >> shift, 32) / 65536 - start
                         for shift, start in zip((32, 64), features[index].estimate)]
                toward = sum(m * d for m, d in zip(moved, features[index].direction))
                assert toward > 4.5, 'feature %d of %s moved %.2f' % (index, name, toward)
            print('  %-70s true %.3f %.3f' % (describe(records[-1]), truth[0], truth[1]))
        folder = os.path.join(CASES, name)
        write_hex(os.path.join(folder, 'descriptors.hex'), descriptors, 32)
        write_hex(os.path.join(folder, 'templates.hex'), templates, 8)
        write_hex(os.path.join(folder, 'settings.hex'), [thresh, iter_limit], 8)
        write_hex(os.path.join(folder, 'expected.hex'), expected, 32)
        write_hex(os.path.join(folder, 'count.hex'), [len(descriptors), len(expected)], 8)
        summary = ', '.join('level %d: %s' % (level, ' '.join(str(n) for n in per_level[level]))
                            for level in (2, 1, 0) if per_level[level])
        print('  %d records; iterations %s' % (len(expected), summary))
        if name == 'workload':
            workload = (descriptors, dma, thresh, iter_limit)

    solver_vectors.write(solver_vectors.build(solver_vectors.scene_vectors(*workload)))
    solver_vectors.write_units()
    lane_vectors.write(lane_vectors.build(*workload))


if __name__ == '__main__':
    main()
