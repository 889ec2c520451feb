#!/usr/bin/env python3
"""Self-test of the reference model. Exits non-zero on any failure.

With --perturb edge_owner or --perturb strip_limit the model breaks that rule
on purpose, and the run must then fail.
"""

import argparse
import random
import sys
from fractions import Fraction

import hmr_model
from hmr_model import (Head, POINTS, covers, encode_header, encode_point,
                       gradients, interpolate, raster_triangle, reciprocal)

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


# Reciprocal

# a, L, m, idx, r0, t, r1, worked through by hand from the definition
RECIPROCALS = [
    (1, 0, 32768, 0, 65027, 132090, 262128),
    (2, 1, 32768, 0, 65027, 132090, 262128),
    (3, 1, 49152, 32, 43464, 131752, 174757),
    (1000, 9, 64000, 61, 33420, 131597, 134215),
    ((1 << 20) + 1, 20, 32768, 0, 65027, 132090, 262128),
    ((1 << 21) - 1, 20, 65535, 63, 32896, 130562, 131072),
]


def test_reciprocal():
    for a, log2, m, index, r0, t, r1 in RECIPROCALS:
        check(reciprocal(a) == (r1, log2), f"reciprocal({a}) = {reciprocal(a)}, expected {(r1, log2)}")

    # every 7th divisor stays within 2^-13 of 2^(18 + L) / a
    worst = 0.0
    for a in range(1, 1 << 21, 7):
        r1, log2 = reciprocal(a)
        worst = max(worst, abs(r1 * a / 2.0 ** (18 + log2) - 1))
    check(worst < 2.0 ** -13, f"reciprocal relative error {worst:.2e}")


# Saturation and clamping

def test_saturation():
    # a 1/16-column step of 64600 is 16.5 million in 8 fraction bits
    gx, gy = gradients((8, 0, 400, 1), (9, 0, 65000, 1), (8, 16, 400, 1))
    check(gx == (1 << 23) - 1 and gy == 0, f"saturated gradient ({gx}, {gy})")
    gx, gy = gradients((8, 0, 65000, 1), (9, 0, 400, 1), (8, 16, 65000, 1))
    check(gx == -(1 << 23) and gy == 0, f"negative saturated gradient ({gx}, {gy})")

    check(interpolate((0, 0, 65000, 1), (1 << 23) - 1, 0, 8, 8) == 0xFFFF, "clamp high")
    check(interpolate((16, 0, 400, 1), (1 << 23) - 1, 0, 8, 8) == 1, "clamp low")
    check(interpolate((0, 0, 1000, 1), 256, 0, 8, 8) == 1008, "unit gradient")
    check(interpolate((0, 0, 1000, 1), 16, 0, 8, 8) == 1001, "half step rounds up")
    check(interpolate((0, 0, 1000, 1), -16, 0, 8, 8) == 1000, "minus half step rounds up")


# Interpolation of a plane

def exact_height(v0, v1, v2, cx, cy):
    dx1, dy1, dh1 = v1[0] - v0[0], v1[1] - v0[1], v1[2] - v0[2]
    dx2, dy2, dh2 = v2[0] - v0[0], v2[1] - v0[1], v2[2] - v0[2]
    det = dx1 * dy2 - dx2 * dy1
    nx = dh1 * dy2 - dh2 * dy1
    ny = dh2 * dx1 - dh1 * dx2
    return v0[2] + Fraction(nx * (cx - v0[0]) + ny * (cy - v0[1]), det)


def test_plane():
    rng = random.Random(7)
    worst = Fraction(0)
    tested = 0
    while tested < 3000:
        vertices = []
        for _ in range(3):
            x = rng.randint(0, 80)
            y = rng.randint(0, 79)
            vertices.append((x, y, rng.randint(20000, 23000), 1))
        cells = raster_triangle(*vertices, 0xFFFF)
        if not cells:
            continue
        for c, r, h in cells:
            error = abs(h - exact_height(*vertices, 16 * c + 8, 16 * r + 8))
            worst = max(worst, error)
            tested += 1
    check(worst <= 1, f"plane reproduced within {float(worst):.3f} LSB, limit 1")


# Half-open coverage

def test_edge_sides():
    # centres on left and lower edges are inside, on right and upper edges outside
    cases = [
        (((8, 0), (40, 0), (8, 32)), (8, 8), True),
        (((-24, 0), (8, 0), (8, 32)), (8, 8), False),
        (((0, 8), (32, 8), (0, 40)), (24, 8), True),
        (((0, -24), (32, 8), (0, 8)), (24, 8), False),
    ]
    for corners, (cx, cy), inside in cases:
        forward = [(x, y, 1000, 1) for x, y in corners]
        for vertices in (forward, forward[::-1]):
            check(covers(*vertices, cx, cy) == inside,
                  f"centre ({cx}, {cy}) of {corners} covered {not inside}")


def test_moved_centre():
    # the edge rule agrees with testing the centre moved right by e and up by e^2
    rng = random.Random(23)
    step = Fraction(1, 10 ** 6)
    differ = 0
    for _ in range(3000):
        vertices = [(8 * rng.randint(0, 6), 8 * rng.randint(0, 6), 1000, 1) for _ in range(3)]
        det = hmr_model.determinant(*vertices)
        if det == 0:
            continue
        for cy in range(8, 56, 16):
            for cx in range(8, 56, 16):
                px, py = cx + step, cy + step * step
                inside = True
                for a, b in ((vertices[1], vertices[2]), (vertices[2], vertices[0]),
                             (vertices[0], vertices[1])):
                    e = (b[0] - a[0]) * (py - a[1]) - (b[1] - a[1]) * (px - a[0])
                    inside = inside and e * det > 0
                if inside != covers(*vertices, cx, cy):
                    differ += 1
    check(differ == 0, f"{differ} centres where the edge rule and the moved centre differ")


def test_box():
    # the candidate box never cuts off a centre that the edge tests cover
    rng = random.Random(19)
    missed = 0
    for _ in range(3000):
        vertices = [(8 * rng.randint(0, 6) + rng.choice((0, 0, 1, -1)),
                     8 * rng.randint(0, 6) + rng.choice((0, 0, 1, -1)), 1000, 1) for _ in range(3)]
        if hmr_model.determinant(*vertices) == 0:
            continue
        xs = [v[0] for v in vertices]
        ys = [v[1] for v in vertices]
        for cy in range(-8, 72, 16):
            for cx in range(-8, 72, 16):
                inside = min(xs) <= cx < max(xs) and min(ys) <= cy < max(ys)
                if covers(*vertices, cx, cy) and not inside:
                    missed += 1
    check(missed == 0, f"{missed} covered centres outside the candidate box")


def coverage_count(triangles, cx, cy):
    return sum(1 for t in triangles if covers(*t, cx, cy))


def test_shared_edges():
    rng = random.Random(11)
    doubled = 0
    split_mismatch = 0
    for _ in range(2000):
        quad = [(8 * rng.randint(0, 8), 8 * rng.randint(0, 8)) for _ in range(4)]
        a, b, c, d = [(x, y, 1000, 1) for x, y in quad]
        if side(a, c, b) * side(a, c, d) >= 0:
            continue
        first = [(a, b, c), (a, c, d)]
        for cy in range(8, 72, 16):
            for cx in range(8, 72, 16):
                if covers(a, b, c, cx, cy) and covers(a, c, d, cx, cy):
                    doubled += 1
        # a convex quad covers the same centres whichever diagonal splits it
        if convex(a, b, c, d) and hmr_model.determinant(a, b, d) and hmr_model.determinant(b, c, d):
            second = [(a, b, d), (b, c, d)]
            for cy in range(8, 72, 16):
                for cx in range(8, 72, 16):
                    if coverage_count(first, cx, cy) != coverage_count(second, cx, cy):
                        split_mismatch += 1
    check(doubled == 0, f"{doubled} centres covered by both triangles of a shared edge")
    check(split_mismatch == 0, f"{split_mismatch} centres differ between the two splits of a quad")


def side(a, b, p):
    value = (b[0] - a[0]) * (p[1] - a[1]) - (b[1] - a[1]) * (p[0] - a[0])
    return (value > 0) - (value < 0)


def convex(a, b, c, d):
    turns = [side(a, b, c), side(b, c, d), side(c, d, a), side(d, a, b)]
    return all(t == 1 for t in turns) or all(t == -1 for t in turns)


def test_fan():
    # a centre that is a vertex of a closed fan belongs to exactly one triangle
    rng = random.Random(13)
    bad = 0
    for _ in range(500):
        centre = (24, 24, 1000, 1)
        count = rng.randint(3, 8)
        ring = []
        for k in range(count):
            dx, dy = [(16, 0), (16, 16), (0, 16), (-16, 16), (-16, 0), (-16, -16), (0, -16), (16, -16)][k * 8 // count]
            ring.append((24 + dx + rng.randint(-3, 3), 24 + dy + rng.randint(-3, 3), 1000, 1))
        fan = [(centre, ring[k], ring[(k + 1) % count]) for k in range(count)]
        if any(hmr_model.determinant(*t) <= 0 for t in fan):
            continue
        if coverage_count(fan, 24, 24) != 1:
            bad += 1
    check(bad == 0, f"{bad} fans cover their centre vertex other than once")


# Strips through the head model

def profile(y, xs, heights=None, ignored=0):
    heights = heights or [1000] * len(xs)
    beats = [(1, encode_header(y, ignored))]
    beats += [(0, encode_point(x, h, 1)) for x, h in zip(xs, heights)]
    return beats


def even_xs(offset=0, spacing=16):
    return [min(8191, offset + spacing * i) for i in range(POINTS)]


def feed(head, beats):
    for header, data in beats:
        head.beat(header, data)


def test_halfrow():
    rng = random.Random(17)
    for xs in (even_xs(8), even_xs(0), sorted(rng.sample(range(8192), POINTS))):
        head = Head(0xFFFF, 10)
        feed(head, profile(16 * 10 + 8, xs))
        feed(head, profile(16 * 11 + 8, xs))
        cells = head.profiles[1].cells
        rows = {row for _c, row, _h in cells}
        columns = [c for c, _row, _h in cells]
        expected = [c for c in range(512) if xs[0] <= 16 * c + 8 < xs[-1]]
        check(rows == {10}, f"half-row strip wrote rows {sorted(rows)}")
        check(sorted(columns) == expected, "half-row strip columns not covered exactly once")


def test_strip_rule():
    xs = even_xs(4)
    cases = [(0, False), (1, True), (16, True), (64, True), (65, False), (65535, False),
             (32768, False)]
    for dy, strip in cases:
        head = Head(0xFFFF, 100)
        feed(head, profile(1600, xs))
        feed(head, profile((1600 + dy) % 65536, xs))
        check(head.profiles[1].strip == strip, f"dY = {dy} strip {head.profiles[1].strip}")
        check(head.counters[1] == 2 - strip, f"dY = {dy} strip breaks {head.counters[1]}")

    # header before the 512th point, extra and orphan points
    head = Head(0xFFFF, 100)
    feed(head, [(0, encode_point(5, 5, 1))] * 3)
    feed(head, profile(1600, xs))
    feed(head, profile(1616, xs[:511]))
    feed(head, profile(1632, xs + [8000] * 4))
    feed(head, profile(1648, xs))
    strips = [p.strip for p in head.profiles]
    check(strips == [False, True, False, True], f"short profile strips {strips}")
    check(head.orphan_points == 3 and head.extra_points == 4, "orphan and extra points")
    check(head.counters[:2] == (4, 2), f"counters {head.counters}")


def test_row_wrap():
    xs = even_xs(4)
    head = Head(0xFFFF, 4090)
    feed(head, profile(4095 * 16 + 4, xs))
    feed(head, profile(16 + 4, xs))
    rows = sorted({row for _c, row, _h in head.profiles[1].cells})
    check(head.profiles[1].strip, "strip across row 4095 not formed")
    check(rows == [4095, 4096], f"wrap strip rows {rows}")
    check(len(head.profiles[1].cells) == 2 * 511, f"wrap strip cells {len(head.profiles[1].cells)}")

    # the same strip through run() leaves as rows 4095 and 0
    beats = profile(4095 * 16 + 4, xs) + profile(16 + 4, xs)
    result = hmr_model.run([beats, [], [], []], 4095, 1, 0xFFFF, True)
    numbers = [row for row, _h in result["rows"]]
    check(numbers == [4095, 0], f"wrap rows sent {numbers}")


def test_masking():
    v0, v1, v2 = (0, 0, 1000, 1), (32, 0, 1300, 1), (0, 16, 1000, 1)
    check(raster_triangle(v0, v1, v2, 300) is not None, "step at the limit kept")
    check(raster_triangle(v0, v1, v2, 299) is None, "step over the limit dropped")
    check(raster_triangle(v0, v1, (0, 16, 1000, 0), 0xFFFF) is None, "invalid vertex dropped")
    check(raster_triangle(v0, (0, 0, 1000, 1), v2, 0xFFFF) is None, "zero determinant dropped")


# Late cells

def test_late_cells():
    xs = even_xs(4)
    beats = []
    for row in list(range(100, 112)) + [90, 91, 92, 112, 113]:
        beats += profile(16 * row, xs)
    result = hmr_model.run([beats, [], [], []], 100, 1, 0xFFFF, True)
    check(result["counters"]["cells_late"][0] == 2 * 511, "late cells after a backward jump")
    check(len(result["rows"]) == 13, f"late case rows {len(result['rows'])}")


# Enable again in mid-profile

def test_restart():
    xs = even_xs(4)
    cut = profile(1616, xs)
    head = Head(0xFFFF, 100)
    feed(head, profile(1600, xs))
    feed(head, cut[:201])
    head.restart()
    feed(head, cut[201:])
    feed(head, profile(1632, xs))
    feed(head, profile(1648, xs))
    strips = [p.strip for p in head.profiles]
    columns = sorted({c for c, _row, _h in head.profiles[1].cells})
    check(strips == [False, True, False, True], f"strips around an enable {strips}")
    check(head.orphan_points == POINTS - 200, f"{head.orphan_points} points dropped after the enable")
    check(columns == list(range(199)), f"cut profile wrote columns {columns[:2]} to {columns[-2:]}")

    # the head sets the flush target once it is enabled again
    beats = profile(1600, xs) + cut + profile(1648, xs) + profile(1664, xs)
    result = hmr_model.run([beats, [], [], []], 100, 1, 0xFFFF, True, (201, None, None, None),
                           resume=True)
    check(result["end_row"] == 104, f"flush target {result['end_row']} after an enable")


TESTS = [test_reciprocal, test_saturation, test_plane, test_edge_sides, test_moved_centre, test_box, test_shared_edges, test_fan,
         test_halfrow, test_strip_rule, test_row_wrap, test_masking, test_late_cells, test_restart]


def run_all():
    failures.clear()
    for test in TESTS:
        before = len(failures)
        test()
        status = "ok" if len(failures) == before else "FAIL"
        print(f"{test.__name__:20} {status}")
    return list(failures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--perturb", choices=sorted(hmr_model.PERTURB))
    args = parser.parse_args()
    if args.perturb:
        hmr_model.PERTURB[args.perturb] = True

    found = run_all()
    for message in found:
        print(f"  {message}")
    if found:
        print(f"FAILED: {len(found)} checks")
        return 1
    print("PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
