"""Bit-exact reference model of Ouzel-HMR.

Each head's beat stream is parsed into profiles, paired into strips and cut
into triangles, which are masked, traversed and interpolated exactly as the
hardware does. The cells are then merged into the map by maximum, and the rows
that retire are listed in output order with the per-head counters. Rows are
kept unwrapped internally (a plain integer that may pass 4095) and are reduced
modulo 4096 only where they leave the model.
"""

ROWS = 4096
COLUMNS = 512
POINTS = 512
MAX_STRIP_DY = 64
BAND_ROWS = 8
COUNTER_MASK = 0xFFFF

# Test hooks that break one rule on purpose, so the self-test can show that
# its checks catch a wrong model.
PERTURB = {"edge_owner": False, "strip_limit": False}


# Reciprocal and saturation

def reciprocal(a):
    assert 1 <= a < 1 << 21
    log2 = a.bit_length() - 1
    m = (a << (20 - log2)) >> 5
    index = (m >> 9) & 63
    r0 = (1 << 31) // (32768 + 512 * index + 256)
    t = ((1 << 32) - m * r0) >> 14
    r1 = (r0 * t) >> 15
    return r1, log2


def sat24(value):
    return max(-(1 << 23), min((1 << 23) - 1, value))


# Point and header beats

def decode_point(data):
    return ((data >> 16) & 0x1FFF, data & 0xFFFF, (data >> 31) & 1)


def encode_point(x, height, valid):
    assert 0 <= x < 1 << 13 and 0 <= height < 1 << 16
    return (int(valid) << 31) | (x << 16) | height


def encode_header(y, ignored=0):
    return ((ignored & 0xFFFF) << 16) | (y & 0xFFFF)


# Triangle setup, masking, coverage and interpolation

def edge_owns(xa, ya, xb, yb, sign):
    if PERTURB["edge_owner"]:
        return True
    return sign * (ya - yb) > 0 or (ya == yb and sign * (xb - xa) > 0)


def triangle_masked(v0, v1, v2, step_limit):
    if not (v0[3] and v1[3] and v2[3]):
        return True
    for a, b in ((v0, v1), (v1, v2), (v2, v0)):
        if abs(a[2] - b[2]) > step_limit:
            return True
    return determinant(v0, v1, v2) == 0


def determinant(v0, v1, v2):
    return (v1[0] - v0[0]) * (v2[1] - v0[1]) - (v2[0] - v0[0]) * (v1[1] - v0[1])


def covers(v0, v1, v2, px, py):
    sign = 1 if determinant(v0, v1, v2) > 0 else -1
    for a, b in ((v1, v2), (v2, v0), (v0, v1)):
        e = (b[0] - a[0]) * (py - a[1]) - (b[1] - a[1]) * (px - a[0])
        if sign * e > 0:
            continue
        if e == 0 and edge_owns(a[0], a[1], b[0], b[1], sign):
            continue
        return False
    return True


def gradients(v0, v1, v2):
    x0, y0, h0 = v0[0], v0[1], v0[2]
    dx1, dy1, dh1 = v1[0] - x0, v1[1] - y0, v1[2] - h0
    dx2, dy2, dh2 = v2[0] - x0, v2[1] - y0, v2[2] - h0
    nx = dh1 * dy2 - dh2 * dy1
    ny = dh2 * dx1 - dh1 * dx2
    det = dx1 * dy2 - dx2 * dy1
    sign = 1 if det > 0 else -1
    r1, log2 = reciprocal(abs(det))
    gx = sat24((sign * nx * r1) >> (10 + log2))
    gy = sat24((sign * ny * r1) >> (10 + log2))
    return gx, gy


def interpolate(v0, gx, gy, cx, cy):
    acc = gx * (cx - v0[0]) + gy * (cy - v0[1])
    return max(1, min(0xFFFF, v0[2] + ((acc + 128) >> 8)))


def candidate_range(low, high):
    return range((low + 7) >> 4, (high + 7) >> 4)


def raster_triangle(v0, v1, v2, step_limit):
    """Cells (column, row from B, height) of one triangle, or None when masked.

    A vertex is (x, y, height, valid) in sixteenths, y counted from the strip's
    base row.
    """
    if triangle_masked(v0, v1, v2, step_limit):
        return None
    gx, gy = gradients(v0, v1, v2)
    xs = (v0[0], v1[0], v2[0])
    ys = (v0[1], v1[1], v2[1])

    cells = []
    for r in candidate_range(min(ys), max(ys)):
        cy = 16 * r + 8
        for c in candidate_range(min(xs), max(xs)):
            cx = 16 * c + 8
            if covers(v0, v1, v2, cx, cy):
                cells.append((c, r, interpolate(v0, gx, gy, cx, cy)))
    return cells


# One head

class Profile:
    def __init__(self, y, y_unwrapped, strip, first_beat=0):
        self.y = y
        self.first_beat = first_beat
        self.y_unwrapped = y_unwrapped
        self.strip = strip
        self.points = 0
        self.cells = []
        self.triangles = 0
        self.dropped = 0

    @property
    def watermark(self):
        return (self.y_unwrapped + 7) >> 4


class Head:
    """Profile parser, strip former and rasterizer of one partition.

    Cells carry unwrapped rows. The first header is unwrapped to within 2048
    rows of start_row, and every later one to within 2048 rows of the one
    before it.
    """

    def __init__(self, step_limit, start_row):
        self.step_limit = step_limit
        self.start_row = start_row
        self.line_buffer = [(0, 0, 0)] * POINTS
        self.profiles = []
        self.current = None
        self.previous_y = 0
        self.previous_unwrapped = 0
        self.last_cur = None
        self.last_prev = None
        self.orphan_points = 0
        self.extra_points = 0
        self.beats = 0
        self.restarted = False

    def beat(self, header, data):
        if header:
            self.header(data & 0xFFFF)
        else:
            self.point(data)
        self.beats += 1

    def restart(self):
        """Enable again after a disable: points before the next header are
        dropped, and that header starts a new strip."""
        self.restarted = True

    def header(self, y):
        last = self.current
        if last is None:
            offset = (y - 16 * self.start_row + 32768) % 65536 - 32768
            unwrapped = 16 * self.start_row + offset
            strip = False
        else:
            dy = (y - last.y) % 65536
            unwrapped = last.y_unwrapped + (dy + 32768) % 65536 - 32768
            limit = MAX_STRIP_DY + (1 if PERTURB["strip_limit"] else 0)
            strip = 0 < dy <= limit and last.points >= POINTS and not self.restarted
            self.previous_y = last.y
            self.previous_unwrapped = last.y_unwrapped
        self.restarted = False
        self.current = Profile(y, unwrapped, strip, self.beats)
        self.profiles.append(self.current)

    def point(self, data):
        profile = self.current
        if profile is None or self.restarted:
            self.orphan_points += 1
            return
        if profile.points >= POINTS:
            self.extra_points += 1
            return
        index = profile.points
        profile.points += 1
        x, height, valid = decode_point(data)
        previous = self.line_buffer[index]
        self.line_buffer[index] = (x, height, valid)

        if profile.strip:
            fraction = self.previous_y & 15
            dy = (profile.y - self.previous_y) % 65536
            prev_vertex = (previous[0], fraction, previous[1], previous[2])
            cur_vertex = (x, fraction + dy, height, valid)
            if index >= 1:
                base = self.previous_unwrapped >> 4
                p0, p1 = self.last_prev, prev_vertex
                c0, c1 = self.last_cur, cur_vertex
                for triangle in ((p0, p1, c0), (p1, c1, c0)):
                    cells = raster_triangle(*triangle, self.step_limit)
                    profile.triangles += 1
                    if cells is None:
                        profile.dropped += 1
                        continue
                    profile.cells.extend((c, base + r, h) for c, r, h in cells)
            self.last_prev = prev_vertex
            self.last_cur = cur_vertex

    @property
    def counters(self):
        profiles = len(self.profiles)
        breaks = sum(1 for p in self.profiles if not p.strip)
        dropped = sum(p.dropped for p in self.profiles)
        return profiles, breaks, dropped


# Band, retirement and flush

class Uncertain(Exception):
    pass


def classify_cells(head, start_row, closed=None):
    """Split a head's cells into written and late, in stream order.

    band_base is bounded below by start_row and by every cell the head has
    already sent (a sent cell of row R needs band_base >= R - 7), and above by
    the highest watermark the head has shown so far, because the band never
    passes a row that the head still holds. A cell below the lower bound is
    certainly late, one at or above the upper bound is certainly written, and
    anything between depends on timing and raises Uncertain.

    closed is (row, first_beat, last_beat): the testbench holds the head
    before first_beat until row starts to retire, and keeps that row in
    retirement until the head has sent every cell of the beats up to
    last_beat. Profiles that start in that window see band_base equal to
    row, so their cells of that row and below are late and those of the
    next seven rows are written.
    """
    lower = start_row
    upper = None
    written = []
    late = 0
    for profile in head.profiles:
        inside = closed is not None and closed[1] <= profile.first_beat < closed[2]
        if inside:
            closed_row = closed[0]
            lower = max(lower, closed_row)
        for column, row, height in profile.cells:
            if inside:
                if row <= closed_row:
                    late += 1
                elif row < closed_row + BAND_ROWS:
                    written.append((column, row, height))
                else:
                    raise Uncertain(f"cell ({column}, {row % ROWS}) is held behind closed row "
                                    f"{closed_row % ROWS}")
            elif row < lower:
                late += 1
            elif upper is not None and row >= upper:
                written.append((column, row, height))
                lower = max(lower, row - (BAND_ROWS - 1))
            else:
                raise Uncertain(f"cell ({column}, {row % ROWS}) may or may not be late")
        upper = profile.watermark if upper is None else max(upper, profile.watermark)
    return written, late


def run(streams, start_row, head_enable, step_limit, flush, truncate=(None,) * 4, closed=None,
        resume=False):
    """Expected rows and counters for one case.

    streams holds four lists of (header, data) beats, truncate the number of
    beats after which a head is cut off and disabled (None for never), and
    closed is None or (head, row, first_beat, last_beat) as classify_cells
    takes it, with row unwrapped. With resume, a head that is cut off is
    enabled again and takes the rest of its stream.
    Returns a dict with rows (list of (row, 512 heights)), the four counter
    lists and per-head statistics.
    """
    heads = [None] * 4
    for n in range(4):
        beats = streams[n]
        if not (head_enable >> n) & 1:
            assert not beats, f"head {n} has beats but is not enabled"
            continue
        head = Head(step_limit, start_row)
        if truncate[n] is not None:
            for header, data in beats[:truncate[n]]:
                head.beat(header, data)
            if resume:
                head.restart()
            beats = beats[truncate[n]:] if resume else []
        for header, data in beats:
            head.beat(header, data)
        heads[n] = head

    # merge
    grid = {}
    late = [0] * 4
    for n, head in enumerate(heads):
        if head is None:
            continue
        window = closed[1:] if closed is not None and closed[0] == n else None
        written, late[n] = classify_cells(head, start_row, window)
        for column, row, height in written:
            key = (row, column)
            grid[key] = max(grid.get(key, 0), height)

    # final band
    active = [h for n, h in enumerate(heads)
              if h is not None and (truncate[n] is None or resume)]
    marks = [h.profiles[-1].watermark for h in active if h.profiles]
    if not active:
        end = start_row
    elif flush:
        end = max(marks) if marks else start_row
    elif len(marks) < len(active):
        end = start_row
    else:
        end = min(marks)
    end = max(end, start_row)

    rows = []
    for row in range(start_row, end):
        rows.append((row % ROWS, [grid.get((row, c), 0) for c in range(COLUMNS)]))

    counters = {"profiles": [0] * 4, "strip_breaks": [0] * 4,
                "tris_dropped": [0] * 4, "cells_late": [0] * 4}
    for n, head in enumerate(heads):
        if head is None:
            continue
        profiles, breaks, dropped = head.counters
        counters["profiles"][n] = profiles & COUNTER_MASK
        counters["strip_breaks"][n] = breaks & COUNTER_MASK
        counters["tris_dropped"][n] = dropped & COUNTER_MASK
        counters["cells_late"][n] = late[n] & COUNTER_MASK

    stray = sum(1 for (row, _c) in grid if not start_row <= row < end)
    return {"rows": rows, "counters": counters, "heads": heads,
            "cells_outside": stray, "end_row": end % ROWS}


def row_beats(row, heights):
    """The 128 output beats of one row as (row_number, row_data)."""
    beats = []
    for k in range(COLUMNS // 4):
        data = 0
        for lane in range(4):
            data |= heights[4 * k + lane] << (16 * lane)
        beats.append((row, data))
    return beats
