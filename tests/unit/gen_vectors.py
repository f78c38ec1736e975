#!/usr/bin/env python3
import argparse
import importlib.util
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def load_model(path):
    spec = importlib.util.spec_from_file_location('reference_model', path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def field(value, width):
    return value & ((1 << width) - 1)


def track_word(curv, phi0, d0, z0, tanl):
    return (field(curv, 15) << 49) | (field(phi0, 12) << 37) | (field(d0, 13) << 24) \
        | (field(z0, 12) << 12) | field(tanl, 12)


def track_fields(word):
    return dict(curv=signed(word >> 49, 15), phi0=signed(word >> 37, 12), d0=signed(word >> 24, 13),
                z0=signed(word >> 12, 12), tanl=signed(word, 12))


def pack(fields):
    """Pack (value, width) pairs, first pair most significant, into a hex line."""
    value, width = 0, 0
    for item, bits in fields:
        value = (value << bits) | field(item, bits)
        width += bits
    return format(value, '0%dx' % ((width + 3) // 4))


# LANE VECTORS

CURV_EDGES_POS = [0, 1, 2, 3, 16383, 16382, 8192, 4096, 255, 256]
CURV_EDGES_NEG = [-1, -2, -16384, -16383, -8192, -4097, -256, -255]
PHI_EDGES = [-2048, -2047, -1, 0, 1, 2047, 2046, -1024, 1024]
D0_EDGES = [-4096, -4095, -1, 0, 1, 4095, 4094]


def random_track(rng, positive=None):
    if positive is None:
        curv = rng.randrange(-16384, 16384)
    elif positive:
        curv = rng.choice(CURV_EDGES_POS) if rng.random() < 0.2 else rng.randrange(0, 16384)
    else:
        curv = rng.choice(CURV_EDGES_NEG) if rng.random() < 0.2 else rng.randrange(-16384, 0)
    phi0 = rng.choice(PHI_EDGES) if rng.random() < 0.2 else rng.randrange(-2048, 2048)
    d0 = rng.choice(D0_EDGES) if rng.random() < 0.2 else rng.randrange(-4096, 4096)
    return track_word(curv, phi0, d0, rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))


def tangent_partner(rng, word_a, spread=300):
    """A negative track that shares phi0 and nearly shares d0 with A, so the circles touch."""
    a = track_fields(word_a)
    curv = rng.choice(CURV_EDGES_NEG) if rng.random() < 0.2 else rng.randrange(-16384, 0)
    phi0 = max(-2048, min(2047, a['phi0'] + rng.randrange(-2, 3)))
    d0 = max(-4096, min(4095, a['d0'] + rng.randrange(-spread, spread + 1)))
    return track_word(curv, phi0, d0, rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))


def tol_needed(model, word_a, word_b):
    """Smallest tolerance that passes the pair, or None when no tolerance passes it."""
    if model.lane(word_a, word_b, 0, True) is None:
        return None
    low, high = 0, 65535
    if model.lane(word_a, word_b, high, False) is None:
        return None
    while low < high:
        middle = (low + high) // 2
        if model.lane(word_a, word_b, middle, False) is None:
            low = middle + 1
        else:
            high = middle
    return low


def note_lane(tally, word_a, word_b, result):
    """Counts the cases that the bench must reach, from the model's intermediates where it gives them."""
    def count(name):
        tally[name] = tally.get(name, 0) + 1
    if word_a == word_b:
        count('D2 = 0')
    for word in (word_a, word_b):
        f = track_fields(word)
        if f['curv'] in (0, 1, -1, -16384):
            count('curv 0, 1, -1 or -16384')
        if f['phi0'] in (-2048, 2047):
            count('phi0 at an end')
    if result is None:
        return
    count('passing')
    if 'q' in result:
        count('q < 0' if result['q'] < 0 else ('q >= 8' if result['q'] >= 8 else '0 <= q < 8'))


def lane_vectors(model, rng, count, tally):
    phases = []
    # cuts per phase: (tol slot 0, tol slot 1, accept_all slot 0, accept_all slot 1)
    phases.append((64, 0, 0, 1))
    phases.append((0, 65535, 1, 0))
    phases.append((1000, 7, 0, 0))
    phases.append((12, 300, 0, 0))
    phases.append((65535, 65535, 1, 1))

    lines = []
    per_phase = count // len(phases)
    for number, (tol0, tol1, accept0, accept1) in enumerate(phases):
        tols, accepts = (tol0, tol1), (accept0, accept1)
        pairs = []
        # directed pairs at the threshold of each slot
        for event in (0, 1):
            if accepts[event]:
                continue
            found = 0
            for _ in range(4000):
                if found >= 24:
                    break
                word_a = random_track(rng, True)
                word_b = tangent_partner(rng, word_a, min(4000, max(300, 2 * tols[event])))
                need = tol_needed(model, word_a, word_b)
                if need is None or need == 0 or abs(need - tols[event]) > 1:
                    continue
                pairs.append((event, word_a, word_b))
                found += 1
                tally['threshold pairs'] = tally.get('threshold pairs', 0) + 1
        # edge codes against each other
        for curv_a in CURV_EDGES_POS[:4]:
            for curv_b in CURV_EDGES_NEG[:4]:
                a = track_word(curv_a, rng.choice(PHI_EDGES), rng.choice(D0_EDGES), 0, 5)
                b = track_word(curv_b, rng.choice(PHI_EDGES), rng.choice(D0_EDGES), -3, -7)
                pairs.append((rng.randrange(2), a, b))
        # identical tracks (D2 = 0), and near-identical ones (q < 0)
        for _ in range(8):
            a = random_track(rng)
            pairs.append((rng.randrange(2), a, a))
            f = track_fields(a)
            b = track_word(f['curv'], f['phi0'], max(-4096, min(4095, f['d0'] + rng.choice([-1, 1, 2, -5, 40, -200]))),
                           f['z0'], f['tanl'])
            pairs.append((rng.randrange(2), a, b))
        # tangent and random pairs
        while len(pairs) < per_phase:
            event = rng.randrange(2)
            a = random_track(rng, True)
            b = tangent_partner(rng, a) if rng.random() < 0.5 else random_track(rng, False)
            if rng.random() < 0.05:
                a, b = random_track(rng), random_track(rng)
            pairs.append((event, a, b))
        rng.shuffle(pairs)

        for index, (event, word_a, word_b) in enumerate(pairs):
            marker = 1 if rng.random() < 0.03 else 0
            sector, pos_rank, neg_rank = rng.randrange(6), rng.randrange(16), rng.randrange(16)
            result = None if marker else model.lane(word_a, word_b, tols[event], bool(accepts[event]))
            if not marker:
                note_lane(tally, word_a, word_b, result)
            if result is None:
                expect = (0, 0, 0, 0, 0, 0, 0)
            else:
                expect = (1, result['xs'], result['ys'], result['wx'], result['wy'], result['pt'], result['pz'])
            lines.append(pack([(0, 2), (number, 8), (tol0, 16), (tol1, 16), (accept0, 1), (accept1, 1),
                               (0 if marker else 1, 1), (marker, 1), (event, 1), (sector, 3),
                               (pos_rank, 4), (neg_rank, 4), (word_a, 64), (word_b, 64),
                               (expect[0], 1), (expect[1], 18), (expect[2], 18), (expect[3], 18),
                               (expect[4], 18), (expect[5], 17), (expect[6], 28)]))
    lines.append(pack([(0, 2), (255, 8)] + [(0, 294)]))
    return lines


# POINTING VECTORS

def pointing_vectors(model, rng, count):
    lines = []
    results = []
    # lane results of tangent and accepted pairs feed most tokens
    while len(results) < count:
        a = random_track(rng, True)
        b = tangent_partner(rng, a) if rng.random() < 0.7 else random_track(rng, False)
        result = model.lane(a, b, 0, True)
        if result is None:
            continue
        results.append((a, b, result))

    phase = 0
    index = 0
    while index < len(results):
        phase_length = rng.randrange(20, 80)
        z_window = [rng.choice([0, 1, 32, 4095, rng.randrange(4096)]) for _ in range(2)]
        miss_max = [rng.choice([0, 256, 65535, rng.randrange(65536)]) for _ in range(2)]
        tokens = []
        for a, b, lane_result in results[index:index + phase_length]:
            fa, fb = track_fields(a), track_fields(b)
            xs, ys, wx, wy = (lane_result[key] for key in ('xs', 'ys', 'wx', 'wy'))
            style = rng.random()
            if style < 0.15:
                xs, ys = rng.randrange(-131072, 131072), rng.randrange(-131072, 131072)
                wx, wy = rng.randrange(-131071, 131072), rng.randrange(-131071, 131072)
            elif style < 0.2:
                xs, ys = rng.choice([-131072, 131071, 255, 256, -256, -257, 0]), rng.choice([-131072, 131071, 0])
            tokens.append(dict(event=rng.randrange(2), trailer=1 if rng.random() < 0.05 else 0,
                               xs=xs, ys=ys, wx=wx, wy=wy, pt=lane_result['pt'], pz=lane_result['pz'],
                               word_a=a, word_b=b, fa=fa, fb=fb))

        def evaluate(token, table, event):
            lane_result = {key: token[key] for key in ('xs', 'ys', 'wx', 'wy', 'pt', 'pz')}
            return model.point(lane_result, token['word_a'], token['word_b'], table,
                               z_window[event], miss_max[event])

        # vertex tables of the phase, some entries aimed at a token's conversion z
        tables = []
        for event in range(2):
            table = [rng.randrange(-2047, 2048) for _ in range(rng.choice([0, 1, 2, 8, 8, rng.randrange(9)]))]
            own = [t for t in tokens if t['event'] == event]
            for j in range(len(table)):
                if own and rng.random() < 0.4:
                    zconv = evaluate(rng.choice(own), [], event)['zconv']
                    table[j] = max(-2047, min(2047, zconv + rng.randrange(-3, 4)))
            tables.append(table)
        vertex_bits = []
        for table in tables:
            packed = 0
            for j, z in enumerate(table):
                packed |= field(z, 12) << (12 * j)
            vertex_bits.append(packed)

        for token in tokens:
            event, trailer = token['event'], token['trailer']
            fa, fb = token['fa'], token['fb']
            pt, pz = token['pt'], token['pz']
            sector, pos_rank, neg_rank = rng.randrange(6), rng.randrange(16), rng.randrange(16)
            point = evaluate(token, tables[event], event)
            word = 0 if trailer else ((point['nonpoint'] << 44) | (point['vertex'] << 41) | (sector << 38)
                                      | (pos_rank << 34) | (neg_rank << 30) | (field(point['zconv'], 12) << 18)
                                      | (field(point['xconv'], 9) << 9) | field(point['yconv'], 9))
            lines.append(pack([(0, 3), (phase, 8), (vertex_bits[0], 96), (vertex_bits[1], 96),
                               (len(tables[0]), 4), (len(tables[1]), 4), (z_window[0], 12), (z_window[1], 12),
                               (miss_max[0], 16), (miss_max[1], 16),
                               (0 if trailer else 1, 1), (trailer, 1), (event, 1), (sector, 3),
                               (pos_rank, 4), (neg_rank, 4), (token['xs'], 18), (token['ys'], 18),
                               (token['wx'], 18), (token['wy'], 18), (pt, 17), (pz, 28), (fa['z0'], 12),
                               (fb['z0'], 12), (fa['tanl'], 12), (fb['tanl'], 12), (fa['phi0'], 12),
                               (fb['phi0'], 12), (word, 46)]))
        index += phase_length
        phase = (phase + 1) % 255
    lines.append(pack([(0, 3), (255, 8)] + [(0, 505)]))
    return lines


def main():
    parser = argparse.ArgumentParser(description='Pair lane and pointing unit vectors from the reference model.')
    parser.add_argument('--model', default=os.path.join(ROOT, 'model', 'cpf_model.py'))
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--lane-count', type=int, default=3000)
    parser.add_argument('--point-count', type=int, default=2000)
    parser.add_argument('--corrupt', action='store_true', help='flip one expected bit, for a bench that must fail')
    args = parser.parse_args()

    if not os.path.exists(args.model):
        sys.exit('reference model not found: %s' % args.model)
    model = load_model(args.model)
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    tally = {}
    lane = lane_vectors(model, rng, args.lane_count, tally)
    point = pointing_vectors(model, rng, args.point_count)
    if args.corrupt:
        target = next(n for n in range(len(lane) // 2, len(lane)) if (int(lane[n], 16) >> 117) & 1)
        lane[target] = format(int(lane[target], 16) ^ (1 << 99), '0%dx' % len(lane[target]))
    for name, lines in (('lane.hex', lane), ('pointing.hex', point)):
        with open(os.path.join(args.out, name), 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
    print('lane vectors %d, pointing vectors %d' % (len(lane) - 1, len(point) - 1))
    print('lane cases: ' + ', '.join('%s %d' % item for item in sorted(tally.items())))


if __name__ == '__main__':
    main()
