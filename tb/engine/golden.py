#!/usr/bin/env python3
import argparse
import os
import random

# Tables 8-16 and 8-17 of ITU-T H.264, indexed by indexA or indexB
ALPHA = [0] * 16 + [4, 4, 5, 6, 7, 8, 9, 10, 12, 13, 15, 17, 20, 22, 25, 28, 32, 36, 40, 45,
                    50, 56, 63, 71, 80, 90, 101, 113, 127, 144, 162, 182, 203, 226, 255, 255]
BETA = [0] * 16 + [2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 6, 6, 7, 7, 8, 8, 9, 9, 10, 10,
                   11, 11, 12, 12, 13, 13, 14, 14, 15, 15, 16, 16, 17, 17, 18, 18]
TC0 = [
    [0] * 23 + [1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 4, 4, 4, 5, 6, 6, 7, 8, 9, 10, 11, 13],
    [0] * 21 + [1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 4, 4, 5, 5, 6, 7, 8, 8, 10, 11, 12, 13, 15, 17],
    [0] * 17 + [1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 4, 4, 4, 5, 6, 6, 7, 8, 9, 10, 11, 13, 14, 16,
                18, 20, 23, 25],
]
QPC = list(range(30)) + [29, 30, 31, 32, 32, 33, 34, 34, 35, 35, 36, 36, 37, 37, 37, 38, 38, 38, 39, 39, 39, 39]

assert len(ALPHA) == 52 and len(BETA) == 52 and all(len(t) == 52 for t in TC0)


def clip3(low, high, value):
    return max(low, min(high, value))


def filter_line(p, q, bs, chroma, index_a, index_b):
    """Filter one line; p and q list samples from the edge outwards."""
    alpha = ALPHA[index_a]
    beta = BETA[index_b]
    p0, p1, p2, p3 = p
    q0, q1, q2, q3 = q
    if bs == 0 or not (abs(p0 - q0) < alpha and abs(p1 - p0) < beta and abs(q1 - q0) < beta):
        return list(p), list(q)
    new_p = list(p)
    new_q = list(q)
    ap = abs(p2 - p0)
    aq = abs(q2 - q0)
    if bs < 4:
        tc0 = TC0[bs - 1][index_a]
        if chroma:
            tc = tc0 + 1
        else:
            tc = tc0 + (ap < beta) + (aq < beta)
        delta = clip3(-tc, tc, (((q0 - p0) << 2) + (p1 - q1) + 4) >> 3)
        new_p[0] = clip3(0, 255, p0 + delta)
        new_q[0] = clip3(0, 255, q0 - delta)
        if not chroma:
            if ap < beta:
                new_p[1] = p1 + clip3(-tc0, tc0, (p2 + ((p0 + q0 + 1) >> 1) - (p1 << 1)) >> 1)
            if aq < beta:
                new_q[1] = q1 + clip3(-tc0, tc0, (q2 + ((p0 + q0 + 1) >> 1) - (q1 << 1)) >> 1)
        return new_p, new_q
    strong = abs(p0 - q0) < ((alpha >> 2) + 2)
    if not chroma and ap < beta and strong:
        new_p[0] = (p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3
        new_p[1] = (p2 + p1 + p0 + q0 + 2) >> 2
        new_p[2] = (2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >> 3
    else:
        new_p[0] = (2 * p1 + p0 + q1 + 2) >> 2
    if not chroma and aq < beta and strong:
        new_q[0] = (p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >> 3
        new_q[1] = (p0 + q0 + q1 + q2 + 2) >> 2
        new_q[2] = (2 * q3 + 3 * q2 + q1 + q0 + p0 + 4) >> 3
    else:
        new_q[0] = (2 * q1 + q0 + p1 + 2) >> 2
    return new_p, new_q


class Picture:
    def __init__(self, width, height, rng, pcm_rate=0.05):
        self.width = width
        self.height = height
        self.planes = []
        for size in (16, 8, 8):
            rows = height * size
            cols = width * size
            plane = []
            for y in range(rows):
                plane.append([0] * cols)
            base = rng.randrange(40, 200)
            for by in range(rows // 4):
                for bx in range(cols // 4):
                    level = clip3(0, 255, base + (bx + by) % 7 * 3 + rng.randrange(-6, 7))
                    for j in range(4):
                        for i in range(4):
                            plane[4 * by + j][4 * bx + i] = clip3(0, 255, level + rng.randrange(-2, 3))
            self.planes.append(plane)
        self.mbs = {}
        cb_offset = rng.randrange(-12, 13)
        cr_offset = rng.randrange(-12, 13)
        for r in range(height):
            for c in range(width):
                pcm = rng.random() < pcm_rate
                self.mbs[(r, c)] = {
                    'qp': 0 if pcm else rng.randrange(16, 52),
                    'cb': cb_offset,
                    'cr': cr_offset,
                    'fa': 2 * rng.randrange(-6, 7),
                    'fb': 2 * rng.randrange(-6, 7),
                    'bs_v': [[rng.choice((0, 1, 2, 3, 4, 4)) if e == 0 else rng.randrange(0, 5)
                              for y in range(4)] for e in range(4)],
                    'bs_h': [[rng.choice((0, 1, 2, 3, 4, 4)) if e == 0 else rng.randrange(0, 5)
                              for x in range(4)] for e in range(4)],
                }

    def set_review_case(self):
        """Two MBs of design-review case R1: MB(0,0) luma 100 but for
        sample (15,4) = 104, MB(0,1) luma 110, QP 36, bS 4 on the left edge
        of MB(0,1) and 3 on every other edge."""
        for y in range(16):
            for x in range(32):
                self.planes[0][y][x] = 100 if x < 16 else 110
        self.planes[0][4][15] = 104
        for plane in self.planes[1:]:
            for row in plane:
                for x in range(len(row)):
                    row[x] = 128
        for c in range(2):
            mb = self.mbs[(0, c)]
            mb.update(qp=36, cb=0, cr=0, fa=0, fb=0)
            mb['bs_v'] = [[4 if (e == 0 and c == 1) else 3 for y in range(4)] for e in range(4)]
            mb['bs_h'] = [[3 for x in range(4)] for e in range(4)]

    def set_rate_case(self, rng):
        """Smooth gradients with little noise, QP 28 to 51 and bS 1 to 4 on
        every segment, so that every edge is filtered."""
        for plane in self.planes:
            base = rng.randrange(60, 180)
            for y, row in enumerate(plane):
                for x in range(len(row)):
                    row[x] = clip3(0, 255, base + (x + 2 * y) // 16 + rng.randrange(-1, 2))
        for mb in self.mbs.values():
            mb['qp'] = rng.randrange(28, 52)
            mb['bs_v'] = [[rng.randrange(1, 5) for y in range(4)] for e in range(4)]
            mb['bs_h'] = [[rng.randrange(1, 5) for x in range(4)] for e in range(4)]

    def set_slice_case(self, column):
        """MB column starts a slice with filtering across slice edges off:
        bS 0 on its left and top MB edges."""
        for r in range(self.height):
            mb = self.mbs[(r, column)]
            mb['bs_v'][0] = [0, 0, 0, 0]
            mb['bs_h'][0] = [0, 0, 0, 0]

    def block(self, plane_index, bx, by):
        plane = self.planes[plane_index]
        value = 0
        for j in range(4):
            for i in range(4):
                value |= plane[4 * by + j][4 * bx + i] << (8 * (4 * j + i))
        return value

    def mb_block(self, r, c, index):
        if index < 16:
            return self.block(0, 4 * c + index % 4, 4 * r + index // 4)
        plane_index = 1 if index < 20 else 2
        k = (index - 16) % 4
        return self.block(plane_index, 2 * c + k % 2, 2 * r + k // 2)

    def bottom_blocks(self, r, c):
        return [self.mb_block(r, c, i) for i in (12, 13, 14, 15, 18, 19, 22, 23)]

    def filter_mb(self, r, c):
        mb = self.mbs[(r, c)]
        for plane_index in range(3):
            plane = self.planes[plane_index]
            size = 16 if plane_index == 0 else 8
            chroma = plane_index > 0
            offset = (0, mb['cb'], mb['cr'])[plane_index]

            def qp_of(qp_y):
                if not chroma:
                    return qp_y
                return QPC[clip3(0, 51, qp_y + offset)]

            edges = range(4) if not chroma else range(2)
            for vertical in (True, False):
                for e in edges:
                    if e == 0 and vertical and c == 0:
                        continue
                    if e == 0 and not vertical and r == 0:
                        continue
                    if e == 0:
                        other = self.mbs[(r, c - 1)] if vertical else self.mbs[(r - 1, c)]
                        qp_p = qp_of(other['qp'])
                    else:
                        qp_p = qp_of(mb['qp'])
                    qp_av = (qp_p + qp_of(mb['qp']) + 1) >> 1
                    index_a = clip3(0, 51, qp_av + mb['fa'])
                    index_b = clip3(0, 51, qp_av + mb['fb'])
                    for k in range(size):
                        if chroma:
                            luma_edge = 2 * e
                            segment = k // 2
                        else:
                            luma_edge = e
                            segment = k // 4
                        bs = (mb['bs_v'] if vertical else mb['bs_h'])[luma_edge][segment]
                        if vertical:
                            y = size * r + k
                            x0 = size * c + 4 * e
                            p = [plane[y][x0 - 1 - i] for i in range(4)]
                            q = [plane[y][x0 + i] for i in range(4)]
                        else:
                            x = size * c + k
                            y0 = size * r + 4 * e
                            p = [plane[y0 - 1 - i][x] for i in range(4)]
                            q = [plane[y0 + i][x] for i in range(4)]
                        new_p, new_q = filter_line(p, q, bs, chroma, index_a, index_b)
                        for i in range(4):
                            if vertical:
                                plane[y][x0 - 1 - i] = new_p[i]
                                plane[y][x0 + i] = new_q[i]
                            else:
                                plane[y0 - 1 - i][x] = new_p[i]
                                plane[y0 + i][x] = new_q[i]


def header(picture, r, c, pic_id):
    mb = picture.mbs[(r, c)]
    value = mb['qp']
    value |= (picture.mbs[(r - 1, c)]['qp'] if r > 0 else 0) << 6
    value |= (mb['cb'] & 31) << 12
    value |= (mb['cr'] & 31) << 17
    value |= (mb['fa'] & 31) << 22
    value |= (mb['fb'] & 31) << 27
    value |= c << 32
    value |= r << 41
    value |= int(r == picture.height - 1) << 50
    value |= int(c == picture.width - 1) << 51
    value |= (pic_id & 15) << 52
    for e in range(4):
        for y in range(4):
            value |= mb['bs_v'][e][y] << (64 + 3 * (4 * e + y))
            value |= mb['bs_h'][e][y] << (112 + 3 * (4 * e + y))
    return value


def delivery_order(width, height, engine, lag):
    """MBs of one engine's rows in an order the delivery rules allow."""
    rows = list(range(engine, height, 4))
    sent = {r: 0 for r in rows}
    order = []
    while any(sent[r] < width for r in rows):
        for r in rows:
            c = sent[r]
            if c >= width:
                continue
            if r >= 4 and sent[r - 4] < min(c + lag, width - 1) + 1:
                continue
            if r >= 16 and c == 0 and sent[r - 16] < width:
                continue
            order.append((r, c))
            sent[r] += 1
    return order


def wavefront_order(width, height, engine):
    """One engine's MBs in the encoder's wavefront order, smallest c + 2r
    first and the upper row first on a tie."""
    cells = [(r, c) for r in range(engine, height, 4) for c in range(width)]
    return sorted(cells, key=lambda cell: (cell[1] + 2 * cell[0], cell[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--width', type=int, default=8)
    parser.add_argument('--height', type=int, default=8)
    parser.add_argument('--engine', type=int, default=0)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--lag', type=int, default=4)
    parser.add_argument('--pcm', type=float, default=0.05)
    parser.add_argument('--case', choices=('random', 'review', 'slice', 'rate'), default='random')
    parser.add_argument('--order', choices=('lag', 'wavefront'), default='lag')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    if args.case == 'review':
        args.width = 2
        args.height = 1
    picture = Picture(args.width, args.height, rng, args.pcm)
    if args.case == 'review':
        picture.set_review_case()
    elif args.case == 'slice':
        picture.set_slice_case(args.width // 2)
    elif args.case == 'rate':
        picture.set_rate_case(rng)
    width = args.width
    original = {(r, c): [picture.mb_block(r, c, i) for i in range(24)]
                for r in range(args.height) for c in range(width)}

    above = {}
    for r in range(args.height):
        for c in range(width):
            if r > 0:
                above[(r, c)] = picture.bottom_blocks(r - 1, c)
            picture.filter_mb(r, c)

    os.makedirs(args.out, exist_ok=True)
    if args.order == 'wavefront':
        order = wavefront_order(width, args.height, args.engine)
    else:
        order = delivery_order(width, args.height, args.engine, args.lag)
    with open(os.path.join(args.out, 'beats.hex'), 'w') as beats:
        for r, c in order:
            beats.write('%064x\n' % header(picture, r, c, 0))
            blocks = original[(r, c)]
            for k in range(12):
                beats.write('%064x\n' % (blocks[2 * k] | (blocks[2 * k + 1] << 128)))
    with open(os.path.join(args.out, 'final.hex'), 'w') as final:
        for r in range(args.height):
            for c in range(width):
                for i in range(24):
                    final.write('%032x\n' % picture.mb_block(r, c, i))
    with open(os.path.join(args.out, 'above.hex'), 'w') as above_file:
        for r in range(args.height):
            for c in range(width):
                for value in above.get((r, c), [0] * 8):
                    above_file.write('%032x\n' % value)
    if args.case == 'review':
        print('review case: luma (15,3) = %d, (15,4) = %d' % (picture.planes[0][3][15], picture.planes[0][4][15]))
    with open(os.path.join(args.out, 'args.txt'), 'w') as plusargs:
        plusargs.write('+width=%d +height=%d +engine=%d +mbs=%d +vectors=%s\n'
                       % (width, args.height, args.engine, len(order), args.out))


if __name__ == '__main__':
    main()
