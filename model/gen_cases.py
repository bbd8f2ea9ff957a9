import argparse
import os
import sys

import numpy as np

import dbf_ref

HEADER_LINE = "// Written by model/gen_cases.py; do not edit.\n"
BOTTOM_PAIRS = (6, 7, 9, 11)
NO_DEP = 0xFFFF


# PICTURE CONTENT

def smooth_plane(rng, height, width, step_mix, block):
    """A smooth surface over the whole sample range, with per-block steps drawn from step_mix."""
    ys, xs = np.mgrid[0:height, 0:width]
    phase_x, phase_y = rng.random(2) * 6.28
    base = 128 + 140 * np.sin(xs / (7.0 + rng.random() * 9) + phase_x) * np.cos(ys / (9.0 + rng.random() * 9) + phase_y)
    base += rng.integers(-20, 20)
    plane = base.astype(np.int32)
    small, large, extreme = step_mix
    for by in range(0, height, block):
        for bx in range(0, width, block):
            kind = rng.random()
            if kind < small:
                plane[by:by + block, bx:bx + block] += int(rng.integers(-6, 7))
            elif kind < small + large:
                plane[by:by + block, bx:bx + block] += int(rng.integers(-60, 61))
            elif kind < small + large + extreme:
                level = 2 if rng.random() < 0.5 else 253
                plane[by:by + block, bx:bx + block] = level + rng.integers(-2, 3, (block, block))
    plane = flat_areas(rng, plane, 2 * block)
    noise = rng.random((height, width)) < 0.15
    plane += noise * rng.integers(-2, 3, (height, width))
    return np.clip(plane, 0, 255)


def flat_areas(rng, plane, size):
    """Flat or gently textured areas at levels across 0..255, the extremes included."""
    height, width = plane.shape
    for top in range(0, height, size):
        for left in range(0, width, size):
            if rng.random() >= 0.3:
                continue
            pick = rng.random()
            if pick < 0.3:
                level, texture = int(rng.integers(0, 6)), 12
            elif pick < 0.6:
                level, texture = int(rng.integers(244, 256)), -12
            else:
                level, texture = int(rng.integers(0, 256)), 4
            area = plane[top:top + size, left:left + size]
            # texture grows away from the extreme, so that clipping at 0 and 255 is reached
            area[:, :] = level + np.sign(texture) * rng.integers(0, abs(texture) + 1, area.shape)
    return plane


def fill_content(pic, rng, step_mix=(0.45, 0.15, 0.05)):
    pic.luma[:, :] = smooth_plane(rng, 16 * pic.height, 16 * pic.width, step_mix, 4)
    pic.cb[:, :] = smooth_plane(rng, 8 * pic.height, 8 * pic.width, step_mix, 4)
    pic.cr[:, :] = smooth_plane(rng, 8 * pic.height, 8 * pic.width, step_mix, 4)


def random_params(pic, rng, qp_range=(20, 45), chroma_offsets=None, slice_offsets=(0, 0)):
    """Random QP near a drifting level and random bS on every segment."""
    if chroma_offsets is None:
        chroma_offsets = (int(rng.integers(-12, 13)), int(rng.integers(-12, 13)))
    level = int(rng.integers(*qp_range))
    for row in range(pic.height):
        for col in range(pic.width):
            mb = pic.mbs[row][col]
            level = int(np.clip(level + rng.integers(-3, 4), qp_range[0], qp_range[1]))
            mb.qp = level
            mb.cb_offset, mb.cr_offset = chroma_offsets
            mb.offset_a, mb.offset_b = slice_offsets
            for edge in range(4):
                for seg in range(4):
                    mb.bs_v[edge][seg] = int(rng.integers(0, 5))
                    mb.bs_h[edge][seg] = int(rng.integers(0, 5))


def strong_params(pic, qp_of):
    """bS 4 on every MB edge and bS 3 inside."""
    for row in range(pic.height):
        for col in range(pic.width):
            mb = pic.mbs[row][col]
            mb.qp = qp_of(row, col)
            for edge in range(4):
                for seg in range(4):
                    mb.bs_v[edge][seg] = 4 if edge == 0 else 3
                    mb.bs_h[edge][seg] = 4 if edge == 0 else 3


# DELIVERY ORDER

def delivery_order(width, height, rng, mode):
    """A global MB order that keeps the interface's delivery rules 1 to 3."""
    next_col = [0] * height
    order = []
    while len(order) < width * height:
        ready = []
        for row in range(height):
            col = next_col[row]
            if col >= width:
                continue
            if row > 0 and next_col[row - 1] <= min(col + 1, width - 1):
                continue
            if col == 0 and row >= 16 and next_col[row - 16] < width:
                continue
            ready.append(row)
        if mode == "random":
            row = ready[int(rng.integers(0, len(ready)))]
        else:
            row = min(ready, key=lambda r: (next_col[r] + 2 * r, r))
        order.append((row, next_col[row]))
        next_col[row] += 1
    return order


# BEAT PACKING

def field(value, width):
    return value & ((1 << width) - 1)


def header_word(pic, row, col, pic_id, rng):
    mb = pic.mbs[row][col]
    above_qp = pic.mbs[row - 1][col].qp if row > 0 else int(rng.integers(0, 52))
    word = field(mb.qp, 6)
    word |= field(above_qp, 6) << 6
    word |= field(mb.cb_offset, 5) << 12
    word |= field(mb.cr_offset, 5) << 17
    word |= field(mb.offset_a, 5) << 22
    word |= field(mb.offset_b, 5) << 27
    word |= col << 32
    word |= row << 41
    word |= int(row == pic.height - 1) << 50
    word |= int(col == pic.width - 1) << 51
    word |= field(pic_id, 4) << 52
    for edge in range(4):
        for seg in range(4):
            bs_v = mb.bs_v[edge][seg]
            bs_h = mb.bs_h[edge][seg]
            # picture-edge segments carry random bS, which must be ignored
            if edge == 0 and col == 0:
                bs_v = int(rng.integers(0, 5))
            if edge == 0 and row == 0:
                bs_h = int(rng.integers(0, 5))
            word |= bs_v << (64 + 3 * (4 * edge + seg))
            word |= bs_h << (112 + 3 * (4 * edge + seg))
    return word


def block_word(block):
    word = 0
    for j in range(4):
        for i in range(4):
            word |= int(block[j, i]) << (8 * (4 * j + i))
    return word


def pair_words(planes, row, col):
    blocks = dbf_ref.mb_blocks(planes, row, col)
    return [block_word(blocks[2 * k]) | (block_word(blocks[2 * k + 1]) << 128) for k in range(12)]


# CASE WRITER

class Case:
    def __init__(self, name):
        self.name = name
        self.beats = [[] for _ in range(4)]
        self.meta = [[] for _ in range(4)]
        self.expected = []
        self.mb_count = 0

    def add_picture(self, pic, pic_id, rng, order_mode="wavefront"):
        filtered = dbf_ref.deblock(pic)
        source = (pic.luma, pic.cb, pic.cr)
        result = (filtered.luma, filtered.cb, filtered.cr)
        order = delivery_order(pic.width, pic.height, rng, order_mode)
        index = {mb: self.mb_count + n for n, mb in enumerate(order)}
        for row, col in order:
            port = row % 4
            dep_above = index[(row - 1, min(col + 1, pic.width - 1))] if row > 0 else NO_DEP
            dep_slot = index[(row - 16, pic.width - 1)] if row >= 16 and col == 0 else NO_DEP
            self.meta[port].append((dep_slot << 32) | (dep_above << 16) | index[(row, col)])
            self.beats[port].append(header_word(pic, row, col, pic_id, rng))
            self.beats[port].extend(pair_words(source, row, col))
        self.mb_count += len(order)
        for row in range(pic.height):
            for col in range(pic.width):
                words = pair_words(result, row, col)
                for pair in range(12):
                    port = row % 4
                    if pair in BOTTOM_PAIRS and row != pic.height - 1:
                        port = (row + 1) % 4
                    pos = col | (row << 9) | (pair << 18) | (field(pic_id, 4) << 22)
                    self.expected.append((((port << 28) | pos) << 256) | words[pair])

    def write(self, folder):
        def dump(path, count_word, words, digits):
            with open(path, "w") as out:
                out.write(HEADER_LINE)
                out.write(f"{count_word:0{digits}x}\n")
                for word in words:
                    out.write(f"{word:0{digits}x}\n")

        for port in range(4):
            dump(os.path.join(folder, f"{self.name}_pix{port}.hex"), 0, self.beats[port], 64)
            dump(os.path.join(folder, f"{self.name}_meta{port}.hex"), len(self.meta[port]), self.meta[port], 12)
        dump(os.path.join(folder, f"{self.name}_exp.hex"), len(self.expected), self.expected, 72)


# CASES

def r1_pictures():
    pic = dbf_ref.Picture(2, 1)
    pic.luma[:, 0:16] = 100
    pic.luma[4, 15] = 104
    pic.luma[:, 16:32] = 110
    pic.cb[:, :] = 128
    pic.cr[:, :] = 128
    strong_params(pic, lambda r, c: 36)
    return pic


def last_column_picture(rng):
    """R1's pixels in the last two columns of every row, with a step inside the last column."""
    pic = dbf_ref.Picture(3, 5)
    fill_content(pic, rng, (0.3, 0.0, 0.0))
    for row in range(pic.height):
        pic.luma[16 * row:16 * row + 16, 32:48] = 110
        pic.luma[16 * row:16 * row + 16, 16:32] = 100
        pic.luma[16 * row + 4, 31] = 104
        pic.luma[16 * row + 12, 47] = 96
    strong_params(pic, lambda r, c: 36)
    return pic


def slice_picture(rng):
    pic = dbf_ref.Picture(8, 6)
    fill_content(pic, rng)
    random_params(pic, rng, (24, 40), (2, -3))
    starts = [(0, 0), (2, 3), (4, 5)]

    def slice_of(row, col):
        number = 0
        for n, (srow, scol) in enumerate(starts):
            if (row, col) >= (srow, scol):
                number = n
        return number

    offsets = [(0, 0), (6, -4), (-12, 12)]
    for row in range(pic.height):
        for col in range(pic.width):
            mb = pic.mbs[row][col]
            here = slice_of(row, col)
            mb.offset_a, mb.offset_b = offsets[here]
            # first slice filters across, second filters only inside itself
            if here == 1 and col > 0 and slice_of(row, col - 1) != here:
                mb.bs_v[0] = [0] * 4
            if here == 1 and row > 0 and slice_of(row - 1, col) != here:
                mb.bs_h[0] = [0] * 4
            # third slice has filtering off
            if here == 2:
                mb.bs_v = [[0] * 4 for _ in range(4)]
                mb.bs_h = [[0] * 4 for _ in range(4)]
            # transform 8x8 and plain skip MBs carry bS 0 inside
            if (row + col) % 3 == 0:
                mb.bs_v[1] = [0] * 4
                mb.bs_v[3] = [0] * 4
                mb.bs_h[1] = [0] * 4
                mb.bs_h[3] = [0] * 4
            if (row * 5 + col) % 7 == 0:
                for edge in range(1, 4):
                    mb.bs_v[edge] = [0] * 4
                    mb.bs_h[edge] = [0] * 4
    return pic


def random_picture(rng, width, height, qp_range=(20, 45)):
    pic = dbf_ref.Picture(width, height)
    fill_content(pic, rng)
    offsets = (2 * int(rng.integers(-6, 7)), 2 * int(rng.integers(-6, 7)))
    random_params(pic, rng, qp_range, None, offsets)
    return pic


def low_qp_picture(rng, width, height):
    """QP near 0 with the most negative offsets, so that every QP sum clips at 0."""
    pic = dbf_ref.Picture(width, height)
    fill_content(pic, rng)
    random_params(pic, rng, (0, 24), (-12, -11), (-12, 4))
    return pic


def workload_picture(rng):
    pic = dbf_ref.Picture(48, 16)
    fill_content(pic, rng, (0.5, 0.0, 0.0))
    strong_params(pic, lambda r, c: 36 + (r + c) % 5)
    return pic


def build_cases(seed):
    cases = []

    def case(name, pictures, order_mode="wavefront"):
        rng = np.random.default_rng(seed + len(cases))
        item = Case(name)
        for pic_id, make in enumerate(pictures):
            item.add_picture(make(rng), pic_id, rng, order_mode)
        cases.append(item)

    case("workload", [workload_picture])
    case("r1", [lambda rng: r1_pictures(), last_column_picture])
    case("tall", [lambda rng: random_picture(rng, 6, 34)])
    case("pictures", [lambda rng: random_picture(rng, 9, 7), lambda rng: low_qp_picture(rng, 6, 3)])
    # Picture h ends in row h-1, so the last rows walk through row slots 0 to 13 of
    # the four engines. Widths alternate between 3 and 1, so that the next picture
    # leaves the slot's write pointer on a context that still carries a stale
    # last-row mark, and the picture after it allocates there again.
    sizes = [(5, 1)] + [(1 if height % 2 == 0 else 3, height) for height in range(2, 15)] + [(3, 16), (2, 16)]
    case("edges", [lambda rng, size=size: random_picture(rng, *size) for size in sizes])
    case("slice", [slice_picture])
    case("interrupted", [lambda rng: random_picture(rng, 10, 8)])
    case("restart", [lambda rng: random_picture(rng, 7, 5)])
    case("small", [lambda rng: random_picture(rng, 4, 4)])
    case("random", [lambda rng: random_picture(rng, 11, 9, (16, 51)),
                    lambda rng: random_picture(rng, 5, 18, (0, 51))], "random")
    return cases


REQUIRED_BRANCHES = [
    "luma off", "luma normal", "luma normal clipped", "luma normal p1", "luma normal p0 only",
    "luma bs4", "luma strong p", "luma strong q", "luma bs4 weak p", "luma bs4 weak q",
    "chroma off", "chroma normal", "chroma normal clipped", "chroma bs4",
    "sample clipped at 0", "sample clipped at 255"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    dbf_ref.BRANCHES.clear()
    for item in build_cases(args.seed):
        item.write(args.out)
        print(f"{item.name}: {item.mb_count} MBs, {len(item.expected)} pairs")
    missing = [name for name in REQUIRED_BRANCHES if dbf_ref.BRANCHES[name] == 0]
    for name in REQUIRED_BRANCHES:
        print(f"  {name:24s} {dbf_ref.BRANCHES[name]}")
    if missing:
        print("filter branches never taken:", ", ".join(missing))
        sys.exit(1)


if __name__ == "__main__":
    main()
