from collections import Counter

import numpy as np

# TABLE 8-16 AND 8-17
ALPHA = [0] * 16 + [
    4, 4, 5, 6, 7, 8, 9, 10, 12, 13, 15, 17, 20, 22, 25, 28,
    32, 36, 40, 45, 50, 56, 63, 71, 80, 90, 101, 113, 127, 144, 162, 182,
    203, 226, 255, 255]

BETA = [0] * 16 + [
    2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 6, 6, 7, 7, 8, 8,
    9, 9, 10, 10, 11, 11, 12, 12, 13, 13, 14, 14, 15, 15, 16, 16,
    17, 17, 18, 18]

TC0 = [(0, 0, 0)] * 17 + [
    (0, 0, 1), (0, 0, 1), (0, 0, 1), (0, 0, 1),
    (0, 1, 1), (0, 1, 1),
    (1, 1, 1), (1, 1, 1), (1, 1, 1), (1, 1, 1),
    (1, 1, 2), (1, 1, 2), (1, 1, 2), (1, 1, 2),
    (1, 2, 3), (1, 2, 3), (2, 2, 3), (2, 2, 4), (2, 3, 4), (2, 3, 4),
    (3, 3, 5), (3, 4, 6), (3, 4, 6), (4, 5, 7), (4, 5, 8), (4, 6, 9),
    (5, 7, 10), (6, 8, 11), (6, 8, 13), (7, 10, 14), (8, 11, 16),
    (9, 12, 18), (10, 13, 20), (11, 15, 23), (13, 17, 25)]

# TABLE 8-15, qPI 30 AND ABOVE
CHROMA_QP_HIGH = [29, 30, 31, 32, 32, 33, 34, 34, 35, 35, 36, 36, 37, 37, 37,
                  38, 38, 38, 39, 39, 39, 39]


# filter decisions taken, for the case generator's coverage report
BRANCHES = Counter()


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def chroma_qp(qp_y, offset):
    qpi = clip3(0, 51, qp_y + offset)
    return qpi if qpi < 30 else CHROMA_QP_HIGH[qpi - 30]


class MbParams:
    """Header fields of one MB as the interface carries them."""

    def __init__(self, qp=26, cb_offset=0, cr_offset=0, offset_a=0, offset_b=0):
        self.qp = qp
        self.cb_offset = cb_offset
        self.cr_offset = cr_offset
        self.offset_a = offset_a
        self.offset_b = offset_b
        self.bs_v = [[0] * 4 for _ in range(4)]   # [edge][row of blocks]
        self.bs_h = [[0] * 4 for _ in range(4)]   # [edge][column of blocks]


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.luma = np.zeros((16 * height, 16 * width), dtype=np.int32)
        self.cb = np.zeros((8 * height, 8 * width), dtype=np.int32)
        self.cr = np.zeros((8 * height, 8 * width), dtype=np.int32)
        self.mbs = [[MbParams() for _ in range(width)] for _ in range(height)]

    def copy(self):
        other = Picture(self.width, self.height)
        other.luma = self.luma.copy()
        other.cb = self.cb.copy()
        other.cr = self.cr.copy()
        other.mbs = self.mbs
        return other


def filter_line(samples, bs, qp_p, qp_q, offset_a, offset_b, chroma):
    """Filter one line across an edge. samples holds p3..p0 q0..q3 in place."""
    p3, p2, p1, p0, q0, q1, q2, q3 = samples
    qp_av = (qp_p + qp_q + 1) >> 1
    index_a = clip3(0, 51, qp_av + offset_a)
    index_b = clip3(0, 51, qp_av + offset_b)
    alpha = ALPHA[index_a]
    beta = BETA[index_b]
    kind = "chroma" if chroma else "luma"
    if not (abs(p0 - q0) < alpha and abs(p1 - p0) < beta and abs(q1 - q0) < beta):
        BRANCHES[kind + " off"] += 1
        return samples
    ap = abs(p2 - p0)
    aq = abs(q2 - q0)
    out = list(samples)

    if bs < 4:
        tc0 = TC0[index_a][bs - 1]
        if chroma:
            tc = tc0 + 1
        else:
            tc = tc0 + (1 if ap < beta else 0) + (1 if aq < beta else 0)
        raw_delta = (((q0 - p0) << 2) + (p1 - q1) + 4) >> 3
        delta = clip3(-tc, tc, raw_delta)
        BRANCHES[kind + " normal"] += 1
        if delta != raw_delta:
            BRANCHES[kind + " normal clipped"] += 1
        if not chroma:
            BRANCHES["luma normal p1" if ap < beta else "luma normal p0 only"] += 1
        out[3] = clip3(0, 255, p0 + delta)
        out[4] = clip3(0, 255, q0 - delta)
        for value in (p0 + delta, q0 - delta):
            if value < 0:
                BRANCHES["sample clipped at 0"] += 1
            elif value > 255:
                BRANCHES["sample clipped at 255"] += 1
        if not chroma and ap < beta:
            out[2] = p1 + clip3(-tc0, tc0, (p2 + ((p0 + q0 + 1) >> 1) - (p1 << 1)) >> 1)
        if not chroma and aq < beta:
            out[5] = q1 + clip3(-tc0, tc0, (q2 + ((p0 + q0 + 1) >> 1) - (q1 << 1)) >> 1)
        return out

    # bS 4
    strong_limit = (alpha >> 2) + 2
    BRANCHES[kind + " bs4"] += 1
    if not chroma:
        strong = abs(p0 - q0) < strong_limit
        BRANCHES["luma strong p" if ap < beta and strong else "luma bs4 weak p"] += 1
        BRANCHES["luma strong q" if aq < beta and strong else "luma bs4 weak q"] += 1
    if not chroma and ap < beta and abs(p0 - q0) < strong_limit:
        out[3] = (p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3
        out[2] = (p2 + p1 + p0 + q0 + 2) >> 2
        out[1] = (2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >> 3
    else:
        out[3] = (2 * p1 + p0 + q1 + 2) >> 2
    if not chroma and aq < beta and abs(p0 - q0) < strong_limit:
        out[4] = (p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >> 3
        out[5] = (p0 + q0 + q1 + q2 + 2) >> 2
        out[6] = (2 * q3 + 3 * q2 + q1 + q0 + p0 + 4) >> 3
    else:
        out[4] = (2 * q1 + q0 + p1 + 2) >> 2
    return out


def filter_edge(plane, vertical, pos, start, length, bs_of_line, qp_p, qp_q,
                offset_a, offset_b, chroma):
    """Filter every line of one edge at plane coordinate pos (x for vertical edges)."""
    for k in range(length):
        bs = bs_of_line(k)
        if bs == 0:
            continue
        if vertical:
            line = plane[start + k, pos - 4:pos + 4]
        else:
            line = plane[pos - 4:pos + 4, start + k]
        samples = [int(v) for v in line]
        result = filter_line(samples, bs, qp_p, qp_q, offset_a, offset_b, chroma)
        line[1:7] = result[1:7]


def deblock_mb(pic, row, col):
    mb = pic.mbs[row][col]
    left = pic.mbs[row][col - 1] if col > 0 else None
    above = pic.mbs[row - 1][col] if row > 0 else None
    x0 = 16 * col
    y0 = 16 * row

    # LUMA VERTICAL EDGES
    for edge in range(4):
        if edge == 0 and left is None:
            continue
        qp_p = left.qp if edge == 0 else mb.qp
        filter_edge(pic.luma, True, x0 + 4 * edge, y0, 16,
                    lambda k, e=edge: mb.bs_v[e][k // 4],
                    qp_p, mb.qp, mb.offset_a, mb.offset_b, False)

    # LUMA HORIZONTAL EDGES
    for edge in range(4):
        if edge == 0 and above is None:
            continue
        qp_p = above.qp if edge == 0 else mb.qp
        filter_edge(pic.luma, False, y0 + 4 * edge, x0, 16,
                    lambda k, e=edge: mb.bs_h[e][k // 4],
                    qp_p, mb.qp, mb.offset_a, mb.offset_b, False)

    # CHROMA, EACH COMPONENT
    cx0 = 8 * col
    cy0 = 8 * row
    for plane, offset in ((pic.cb, mb.cb_offset), (pic.cr, mb.cr_offset)):
        qp_q = chroma_qp(mb.qp, offset)
        for edge in range(2):
            if edge == 0 and left is None:
                continue
            qp_p = chroma_qp(left.qp, offset) if edge == 0 else qp_q
            filter_edge(plane, True, cx0 + 4 * edge, cy0, 8,
                        lambda k, e=edge: mb.bs_v[2 * e][k // 2],
                        qp_p, qp_q, mb.offset_a, mb.offset_b, True)
        for edge in range(2):
            if edge == 0 and above is None:
                continue
            qp_p = chroma_qp(above.qp, offset) if edge == 0 else qp_q
            filter_edge(plane, False, cy0 + 4 * edge, cx0, 8,
                        lambda k, e=edge: mb.bs_h[2 * e][k // 2],
                        qp_p, qp_q, mb.offset_a, mb.offset_b, True)


def deblock(pic):
    """Return a filtered copy of pic, MBs in raster order."""
    out = pic.copy()
    for row in range(pic.height):
        for col in range(pic.width):
            deblock_mb(out, row, col)
    return out


def mb_blocks(planes, row, col):
    """The 24 blocks of MB (row, col) as 4x4 arrays, in the interface's numbering."""
    luma, cb, cr = planes
    blocks = []
    for y in range(4):
        for x in range(4):
            top = 16 * row + 4 * y
            lft = 16 * col + 4 * x
            blocks.append(luma[top:top + 4, lft:lft + 4])
    for plane in (cb, cr):
        for y in range(2):
            for x in range(2):
                top = 8 * row + 4 * y
                lft = 8 * col + 4 * x
                blocks.append(plane[top:top + 4, lft:lft + 4])
    return blocks
