import os
import random

from klt_model import CASES, PATCH, iteration_sums, pixel_word, template_words, read_case, track, write_hex

OUT = os.path.join(CASES, 'lane')
ORDER = ['m11', 'm12', 'm21', 'm22', 'tx', 'ty', 'gain', 'bias']


def identity(tx, ty, gain=16384, bias=0):
    return {'m11': 65536, 'm12': 0, 'm21': 0, 'm22': 65536, 'tx': tx, 'ty': ty, 'gain': gain, 'bias': bias}


def workload_vectors(descriptors, dma, thresh, iter_limit):
    # first iteration at level 2, a later one at level 1, the last one at level 0
    vectors = []
    for index, wanted in ((0, (2, 0)), (5, (1, 1)), (12, (0, 1))):
        loaded = {}

        def log(event, **info):
            if event == 'load':
                loaded['patch'] = info['patch']
                loaded['template'] = info['template']
            elif event == 'iteration' and (info['level'], info['iteration']) == wanted:
                vectors.append((dict(info['params']), loaded['patch'], loaded['template']))

        track(descriptors[index], dma, thresh, iter_limit, log)
    return vectors


def extreme_vectors():
    vectors = []

    # gradients +2047 left of the centre and -2048 right of it, so every J*e product keeps one sign
    def pattern(intensity):
        words = []
        for r in range(PATCH):
            for c in range(PATCH):
                gx = 2047 if c < 16 else -2048
                gy = 2047 if r < 16 else -2048
                words.append(pixel_word(intensity, gx, gy))
        return words

    centre = 15 * 65536
    vectors.append((identity(centre, centre, 65535, 8191), pattern(0), [255] * 441))
    vectors.append((identity(centre, centre, 0, -8192), pattern(255), [0] * 441))
    vectors.append((identity(centre + 0xFFFF, centre + 0xFF00, 65535, -8192), pattern(255), [255] * 441))

    # corners on the patch bounds, with the largest fractions
    stretch = (31 * 65536 - 1) // 20
    params = {'m11': stretch, 'm12': 0, 'm21': 0, 'm22': stretch, 'tx': 10 * stretch, 'ty': 10 * stretch,
              'gain': 16384, 'bias': 0}
    rnd = random.Random(99)
    words = [rnd.getrandbits(32) for _ in range(PATCH * PATCH)]
    vectors.append((params, words, [rnd.getrandbits(8) for _ in range(441)]))

    # rotated and sheared warp over random words
    params = {'m11': 60000, 'm12': -20000, 'm21': 19000, 'm22': 61000, 'tx': 15 * 65536 + 12345,
              'ty': 16 * 65536 - 4321, 'gain': 20000, 'bias': -300}
    words = [rnd.getrandbits(32) for _ in range(PATCH * PATCH)]
    vectors.append((params, words, [rnd.getrandbits(8) for _ in range(441)]))
    return vectors


def write(vectors):
    params_lines = []
    patch_lines = []
    template_lines = []
    sums_lines = []
    sample_lines = []
    for params, patch, tmpl in vectors:
        trace = []
        sums = iteration_sums(patch, tmpl, params, trace)
        params_lines += [params[name] & 0xFFFFFFFF for name in ORDER]
        patch_lines += patch
        template_lines += template_words(tmpl)
        sums_lines += [value & ((1 << 40) - 1) for value in sums]
        for intensity, gx, gy, t, e in trace:
            fields = [e, intensity, gx, gy]
            sample_lines.append(sum((value & 0xFFFF) << (16 * k) for k, value in enumerate(fields)))
        largest = max(abs(value) for value in sums)
        print('lane vector %d: largest sum %.3g' % (len(params_lines) // 8 - 1, largest))
    write_hex(os.path.join(OUT, 'params.hex'), params_lines, 8)
    write_hex(os.path.join(OUT, 'patch.hex'), patch_lines, 8)
    write_hex(os.path.join(OUT, 'template.hex'), template_lines, 8)
    write_hex(os.path.join(OUT, 'sums.hex'), sums_lines, 10)
    write_hex(os.path.join(OUT, 'samples.hex'), sample_lines, 16)
    write_hex(os.path.join(OUT, 'count.hex'), [len(vectors)], 8)


def build(descriptors, dma, thresh, iter_limit):
    return workload_vectors(descriptors, dma, thresh, iter_limit) + extreme_vectors()


if __name__ == '__main__':
    write(build(*read_case('workload')))
