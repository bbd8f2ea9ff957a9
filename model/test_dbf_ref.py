import copy
import sys

import dbf_ref


def r1_picture():
    pic = dbf_ref.Picture(2, 1)
    pic.luma[:, 0:16] = 100
    pic.luma[4, 15] = 104
    pic.luma[:, 16:32] = 110
    pic.cb[:, :] = 128
    pic.cr[:, :] = 128
    for col in range(2):
        mb = pic.mbs[0][col]
        mb.qp = 36
        for edge in range(4):
            for seg in range(4):
                mb.bs_v[edge][seg] = 3
                mb.bs_h[edge][seg] = 3
    for seg in range(4):
        pic.mbs[0][1].bs_v[0][seg] = 4
    return pic


def check(name, got, want, failures):
    if got != want:
        failures.append(f"{name}: got {got}, want {want}")


def run_checks():
    failures = []

    # R1 edge order
    out = dbf_ref.deblock(r1_picture())
    check("R1 luma (15,3)", int(out.luma[3, 15]), 104, failures)

    # the same case in the order that gives the right blocks' right edge before their top and bottom edges
    check("R1 luma (15,3), right edge first", int(right_edge_first(r1_picture()).luma[3, 15]), 105, failures)

    # strong filter across the MB edge in row 0, hand-computed
    row0 = [int(v) for v in out.luma[0, 12:20]]
    check("R1 luma row 0, x 12..19", row0, [100, 101, 103, 104, 106, 108, 109, 110], failures)

    # normal filter of the internal edge y = 4 at column 15
    out = dbf_ref.deblock(single_mb_step())
    column = [int(v) for v in out.luma[1:7, 15]]
    check("bS 3 step, x 15, y 1..6", column, [100, 101, 102, 102, 101, 100], failures)

    # chroma normal filter, tC = tC0 + 1
    pic = dbf_ref.Picture(2, 1)
    pic.luma[:, :] = 80
    pic.cb[:, 0:8] = 60
    pic.cb[:, 8:16] = 70
    pic.cr[:, :] = 90
    for col in range(2):
        pic.mbs[0][col].qp = 30
    for seg in range(4):
        pic.mbs[0][1].bs_v[0][seg] = 2
    out = dbf_ref.deblock(pic)
    check("chroma bS 2, Cb row 0, x 6..9", [int(v) for v in out.cb[0, 6:10]], [60, 62, 68, 70], failures)

    # tables at known entries
    check("alpha(36)", dbf_ref.ALPHA[36], 50, failures)
    check("beta(36)", dbf_ref.BETA[36], 11, failures)
    check("tC0(36)", dbf_ref.TC0[36], (2, 3, 4), failures)
    check("QPc(39)", dbf_ref.chroma_qp(39, 0), 35, failures)
    check("table sizes", (len(dbf_ref.ALPHA), len(dbf_ref.BETA), len(dbf_ref.TC0)), (52, 52, 52), failures)
    return failures


def right_edge_first(pic):
    """Filter MB (0,0)'s vertical edges, MB (0,1)'s left edge, then the rest."""
    left, right = pic.mbs[0][0], pic.mbs[0][1]
    left_h = copy.deepcopy(left.bs_h)
    right_v = copy.deepcopy(right.bs_v)
    right_h = copy.deepcopy(right.bs_h)
    none = [[0] * 4 for _ in range(4)]

    left.bs_h = none
    dbf_ref.deblock_mb(pic, 0, 0)
    right.bs_v = [right_v[0]] + none[1:]
    right.bs_h = none
    dbf_ref.deblock_mb(pic, 0, 1)
    left.bs_v = none
    left.bs_h = left_h
    dbf_ref.deblock_mb(pic, 0, 0)
    right.bs_v = none[:1] + right_v[1:]
    right.bs_h = right_h
    dbf_ref.deblock_mb(pic, 0, 1)
    return pic


def single_mb_step():
    pic = dbf_ref.Picture(1, 1)
    pic.luma[:, :] = 100
    pic.luma[4, 15] = 104
    pic.cb[:, :] = 128
    pic.cr[:, :] = 128
    mb = pic.mbs[0][0]
    mb.qp = 36
    for seg in range(4):
        mb.bs_h[1][seg] = 3
    return pic


def test_reference_model():
    assert run_checks() == []


if __name__ == "__main__":
    problems = run_checks()
    for line in problems:
        print("FAIL", line)
    print("model self-test", "FAIL" if problems else "PASS")
    sys.exit(1 if problems else 0)
