#!/usr/bin/env python3
# ==============================================================================
# levee_model.py  Bit-exact frame-level model of LEVEE-DRE
# ==============================================================================

import argparse
import collections
import os
import sys

# ==============================================================================
# Constants
# ==============================================================================

WIDTH             = 1024
HEIGHT            = 32
LANES             = 4
LANE_WIDTH        = 256
BIN_ROWS          = 8
BIN_COLUMNS       = 64

WINDOW_FIRST      = 12
WINDOW_LAST       = 19
TEMPLATE_ROWS     = (3, 4)
TEMPLATE_COLUMNS  = range(8, 56)
TEMPLATE_SIZE     = 96
SEARCH_ROWS       = range(-2, 3)
SEARCH_COLUMNS    = range(-8, 9)
WINDOW_LINES      = range(WINDOW_FIRST, WINDOW_LAST + 1)
LINE_OFFSETS      = range(-8, 9)

SUM_LINES         = range(13, 19)
SUM_COLUMNS       = range(1, 255)
PASSES            = 3

TX_LIMIT          = 1920
TY_LIMIT          = 448
SIGMA_LIMIT       = 327
Q_LIMIT           = 32767

VAR_FLOOR_RESET   = 0x00002400
PIVOT_FLOOR_RESET = 0x00000100

FLAG_UNOBSERVED   = 1 << 0
FLAG_NO_PEAK      = 1 << 1
FLAG_CLAMPED      = 1 << 2
FLAG_DROPPED      = 1 << 3
FLAG_NAMES        = ((FLAG_UNOBSERVED, "UNOBSERVED"),
                     (FLAG_NO_PEAK,    "NO_PEAK"),
                     (FLAG_CLAMPED,    "CLAMPED"),
                     (FLAG_DROPPED,    "DROPPED"))

Warp     = collections.namedtuple("Warp", "tx ty sigma")
Score    = collections.namedtuple("Score", "cov vt vr")
Peak     = collections.namedtuple("Peak", "found dx dy dr dc d line")
Solution = collections.namedtuple("Solution",
                                  "warp shift normalised accepted q clamped")
Pass     = collections.namedtuple("Pass", "warp lane_sums totals solution")
Frame    = collections.namedtuple("Frame",
                                  "index dropped peaks fit passes warp flags "
                                  "aligned beats registers")

ZERO_WARP = Warp(0, 0, 0)

# ==============================================================================
# Integer helpers
# ==============================================================================

def clamp(value, low, high):
    return low if value < low else high if value > high else value


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


def determinant(matrix):
    size = len(matrix)
    if size == 0:
        return 1
    if size == 1:
        return matrix[0][0]
    if size == 2:
        return matrix[0][0] * matrix[1][1] - matrix[0][1] * matrix[1][0]
    (a, b, c), (d, e, f), (g, h, i) = matrix
    return a * (e * i - f * h) - b * (d * i - f * g) + c * (d * h - e * g)


def clamp_warp(warp):
    clamped = Warp(clamp(warp.tx, -TX_LIMIT, TX_LIMIT),
                   clamp(warp.ty, -TY_LIMIT, TY_LIMIT),
                   clamp(warp.sigma, -SIGMA_LIMIT, SIGMA_LIMIT))
    return clamped, clamped != warp

# ==============================================================================
# Bicubic filter and source position
# ==============================================================================

def bicubic_weights(phase):
    k = phase
    a0 = -k ** 3 + 128 * k * k - 4096 * k
    a2 = -3 * k ** 3 + 256 * k * k + 4096 * k
    a3 = k ** 3 - 64 * k * k
    w0 = (a0 + 1024) >> 11
    w2 = (a2 + 1024) >> 11
    w3 = (a3 + 1024) >> 11
    return (w0, 256 - w0 - w2 - w3, w2, w3)


WEIGHTS = [bicubic_weights(phase) for phase in range(64)]


def source_column(x, warp):
    return 64 * x + warp.tx + ((warp.sigma * (2 * x - 1023)) >> 11)


def source_line(y, warp):
    return 64 * y + warp.ty + ((warp.sigma * (2 * y - 31)) >> 11)


def kernel_columns(x, warp):
    xi = source_column(x, warp) >> 6
    return [xi - 1 + i for i in range(4)]


def kernel_lines(y, warp):
    yi = source_line(y, warp) >> 6
    return [yi - 1 + j for j in range(4)]


def interpolate(ref, x, y, warp):
    xs = source_column(x, warp)
    ys = source_line(y, warp)
    wx = WEIGHTS[xs & 63]
    wy = WEIGHTS[ys & 63]
    columns = [clamp(c, 0, WIDTH - 1) for c in kernel_columns(x, warp)]
    lines = [clamp(l, 0, HEIGHT - 1) for l in kernel_lines(y, warp)]
    acc = 0
    for j in range(4):
        row = ref[lines[j]]
        h = sum(wx[i] * row[columns[i]] for i in range(4))
        acc += wy[j] * ((h + 8) >> 4)
    return clamp((acc + 2048) >> 12, 0, 255)

# ------------------------------------------------------------------------------
# Frame warp, one line at a time
# ------------------------------------------------------------------------------

def horizontal_taps(warp):
    taps = []
    for x in range(WIDTH):
        xs = source_column(x, warp)
        xi = xs >> 6
        columns = [clamp(xi - 1 + i, 0, WIDTH - 1) for i in range(4)]
        taps.append((columns, WEIGHTS[xs & 63]))
    return taps


def horizontal_filter(row, taps):
    filtered = []
    for (c0, c1, c2, c3), (w0, w1, w2, w3) in taps:
        h = w0 * row[c0] + w1 * row[c1] + w2 * row[c2] + w3 * row[c3]
        filtered.append((h + 8) >> 4)
    return filtered


def warp_lines(ref, warp, lines=range(HEIGHT)):
    taps = horizontal_taps(warp)
    filtered = {}
    warped = {}
    for y in lines:
        ys = source_line(y, warp)
        w0, w1, w2, w3 = WEIGHTS[ys & 63]
        rows = []
        for line in kernel_lines(y, warp):
            line = clamp(line, 0, HEIGHT - 1)
            if line not in filtered:
                filtered[line] = horizontal_filter(ref[line], taps)
            rows.append(filtered[line])
        warped[y] = [clamp((w0 * a + w1 * b + w2 * c + w3 * d + 2048) >> 12,
                           0, 255)
                     for a, b, c, d in zip(*rows)]
    return warped


def shift_pass(ref, warp):
    warped = warp_lines(ref, warp)
    return [warped[y] for y in range(HEIGHT)]

# ==============================================================================
# Coarse search
# ==============================================================================

def bin_lane(frame, lane, rows=range(BIN_ROWS)):
    first = lane * LANE_WIDTH
    bins = {}
    for r in rows:
        block = frame[4 * r:4 * r + 4]
        bins[r] = [sum(sum(line[first + 4 * c:first + 4 * c + 4])
                       for line in block) >> 4
                   for c in range(BIN_COLUMNS)]
    return [bins.get(r) for r in range(BIN_ROWS)]


def template(live_bins):
    return [live_bins[r][c] for r in TEMPLATE_ROWS for c in TEMPLATE_COLUMNS]


def score(template_values, values):
    n = len(values)
    sum_t = sum(template_values)
    sum_r = sum(values)
    sum_tt = sum(t * t for t in template_values)
    sum_rr = sum(v * v for v in values)
    sum_tr = sum(t * v for t, v in zip(template_values, values))
    return Score(n * sum_tr - sum_t * sum_r,
                 n * sum_tt - sum_t * sum_t,
                 n * sum_rr - sum_r * sum_r)


def offset_score(template_bins, ref_bins, dr, dc):
    values = [ref_bins[r + dr][c + dc]
              for r in TEMPLATE_ROWS for c in TEMPLATE_COLUMNS]
    return score(template_bins, values)


def replaces(candidate, best):
    return (candidate.cov * abs(candidate.cov) * best.vr >
            best.cov * abs(best.cov) * candidate.vr)


def coarse_search(template_bins, ref_bins, var_floor=VAR_FLOOR_RESET):
    scores = {}
    best = None
    for dr in SEARCH_ROWS:
        for dc in SEARCH_COLUMNS:
            score = offset_score(template_bins, ref_bins, dr, dc)
            scores[(dr, dc)] = score
            if score.vt < var_floor or score.vr < var_floor:
                continue
            if best is None or replaces(score, scores[best]):
                best = (dr, dc)
    return best, scores


def refine(scores, best):
    dr, dc = best
    if dc in (SEARCH_COLUMNS[0], SEARCH_COLUMNS[-1]):
        return 0
    c0 = scores[(dr, dc)].cov
    cm = scores[(dr, dc - 1)].cov
    cp = scores[(dr, dc + 1)].cov
    den = cm - 2 * c0 + cp
    if den >= 0:
        return 0
    return clamp(trunc_div(32 * (cm - cp), den), -32, 32)


# ------------------------------------------------------------------------------
# Line refinement
# ------------------------------------------------------------------------------

def column_bins(frame, lane, lines):
    first = lane * LANE_WIDTH
    return {y: [sum(frame[y][first + 4 * c:first + 4 * c + 4]) >> 2
                for c in range(BIN_COLUMNS)]
            for y in lines}


def line_template(live, lane):
    lines = column_bins(live, lane, WINDOW_LINES)
    return [lines[y][c] for y in WINDOW_LINES for c in TEMPLATE_COLUMNS]


def reference_lines(dy):
    return [clamp(dy + y, 0, HEIGHT - 1) for y in WINDOW_LINES]


def line_score(template_values, ref_lines, dc, dy):
    values = [ref_lines[y][c + dc]
              for y in reference_lines(dy) for c in TEMPLATE_COLUMNS]
    return score(template_values, values)


def line_search(template_values, ref_lines, dc, var_floor=VAR_FLOOR_RESET):
    scores = {}
    best = None
    for dy in LINE_OFFSETS:
        result = line_score(template_values, ref_lines, dc, dy)
        scores[dy] = result
        if result.vt < var_floor or result.vr < var_floor:
            continue
        if best is None or replaces(result, scores[best]):
            best = dy
    return best, scores


def search_lane(ref, live, lane, var_floor=VAR_FLOOR_RESET):
    ref_bins = bin_lane(ref, lane)
    live_bins = bin_lane(live, lane, TEMPLATE_ROWS)
    best, scores = coarse_search(template(live_bins), ref_bins, var_floor)
    if best is None:
        return Peak(False, 0, 0, 0, 0, 0, None)
    dr, dc = best
    d = refine(scores, best)
    ref_lines = column_bins(ref, lane, range(HEIGHT))
    line, _ = line_search(line_template(live, lane), ref_lines, dc, var_floor)
    if line is None:
        return Peak(True, 256 * dc + 4 * d, 256 * dr, dr, dc, d, None)
    return Peak(True, 256 * dc + 4 * d, 64 * line, dr, dc, d, line)

# ==============================================================================
# Peak fit
# ==============================================================================

def peak_fit(peaks, previous=ZERO_WARP):
    found = [peak for peak in peaks if peak.found]
    if not found:
        return previous, FLAG_NO_PEAK
    sum_dx = sum(peak.dx for peak in found)
    sum_dy = sum(peak.dy for peak in found)
    if len(found) == 4:
        d = [peak.dx for peak in peaks]
        slope = -3 * d[0] - d[1] + d[2] + 3 * d[3]
        fit = Warp(sum_dx >> 2, sum_dy >> 2, (slope * 13107) >> 15)
    elif len(found) == 3:
        fit = Warp((sum_dx * 21845) >> 16, (sum_dy * 21845) >> 16, 0)
    elif len(found) == 2:
        fit = Warp(sum_dx >> 1, sum_dy >> 1, 0)
    else:
        fit = Warp(sum_dx, sum_dy, 0)
    fit, clamped = clamp_warp(fit)
    return fit, FLAG_CLAMPED if clamped else 0

# ==============================================================================
# Alignment sums
# ==============================================================================

# The test is on the unclamped kernel columns, so that a pixel whose source
# lies beyond the frame edge is left out in lanes 0 and 3 as well.
def included_columns(lane, warp):
    first = lane * LANE_WIDTH
    last = first + LANE_WIDTH - 1
    columns = []
    for c in SUM_COLUMNS:
        kernel = kernel_columns(first + c, warp)
        if kernel[0] >= first and kernel[3] <= last:
            columns.append(first + c)
    return columns


def alignment_sums(ref, live, lane, warp, warped=None):
    if warped is None:
        warped = warp_lines(ref, warp, SUM_LINES)
    sums = [0] * 9
    columns = included_columns(lane, warp)
    for y in SUM_LINES:
        above = live[y - 1]
        line = live[y]
        below = live[y + 1]
        aligned = warped[y]
        v = 2 * y - 31
        for x in columns:
            gx = line[x + 1] - line[x - 1]
            gy = below[x] - above[x]
            e = line[x] - aligned[x]
            j3 = (gx * (2 * x - 1023) + gy * v) >> 9
            sums[0] += gx * gx
            sums[1] += gx * gy
            sums[2] += gx * j3
            sums[3] += gy * gy
            sums[4] += gy * j3
            sums[5] += j3 * j3
            sums[6] += gx * e
            sums[7] += gy * e
            sums[8] += j3 * e
    return sums


def alignment_pass(ref, live, warp):
    warped = warp_lines(ref, warp, SUM_LINES)
    return [alignment_sums(ref, live, lane, warp, warped)
            for lane in range(LANES)]

# ==============================================================================
# Solve
# ==============================================================================

def normalise(totals):
    largest = max(abs(total) for total in totals)
    shift = max(0, largest.bit_length() - 15)
    return shift, [total >> shift for total in totals]


def normal_matrix(normalised):
    n = normalised
    return [[n[0], n[1], n[2]], [n[1], n[3], n[4]], [n[2], n[4], n[5]]]


def accepted_parameters(h, pivot_floor=PIVOT_FLOOR_RESET):
    accepted = []
    d_prev = 1
    for i in range(3):
        trial = accepted + [i]
        d_new = determinant([[h[a][b] for b in trial] for a in trial])
        if d_new >= pivot_floor * d_prev:
            accepted.append(i)
            d_prev = d_new
    return accepted


def solve_step(normalised, accepted):
    h = normal_matrix(normalised)
    b = normalised[6:9]
    for i in range(3):
        if i not in accepted:
            for j in range(3):
                h[i][j] = 1 if i == j else 0
                h[j][i] = 1 if i == j else 0
            b[i] = 0
    d = determinant(h)
    q = [0, 0, 0]

    # A singular system passes the pivot test only with PIVOT_FLOOR 0, and
    # its step is then taken as zero.
    if d == 0:
        return q
    for i in accepted:
        replaced = [[b[row] if col == i else h[row][col] for col in range(3)]
                    for row in range(3)]
        q[i] = clamp(trunc_div(512 * determinant(replaced), d),
                     -Q_LIMIT - 1, Q_LIMIT)
    return q


def solve(totals, warp, previous=ZERO_WARP, pivot_floor=PIVOT_FLOOR_RESET):
    shift, n = normalise(totals)
    accepted = accepted_parameters(normal_matrix(n), pivot_floor)
    q = solve_step(n, accepted)
    stepped, clamped = clamp_warp(Warp(warp.tx + (q[0] >> 2),
                                       warp.ty + (q[1] >> 2),
                                       warp.sigma + q[2]))
    values = [stepped[i] if i in accepted else previous[i] for i in range(3)]
    return Solution(Warp(*values), shift, n, accepted, q, clamped)


def total_sums(lane_sums):
    return [sum(sums[i] for sums in lane_sums) for i in range(9)]

# ==============================================================================
# Frame and sequence
# ==============================================================================

def comparator_beats(aligned):
    beats = []
    for y in range(HEIGHT):
        row = aligned[y]
        for c in range(LANE_WIDTH):
            beats.append(row[c] | row[256 + c] << 8 | row[512 + c] << 16 |
                         row[768 + c] << 24)
    return beats


def register_values(warp, flags):
    return [warp.tx & 0xFFFFFFFF, warp.ty & 0xFFFFFFFF,
            warp.sigma & 0xFFFFFFFF, flags]


def process_frame(ref, live, previous=ZERO_WARP, dropped=False, index=0,
                  var_floor=VAR_FLOOR_RESET, pivot_floor=PIVOT_FLOOR_RESET):
    peaks = []
    fit = None
    passes = []
    if dropped:
        warp = previous
        flags = FLAG_DROPPED
    else:
        peaks = [search_lane(ref, live, lane, var_floor)
                 for lane in range(LANES)]
        fit, flags = peak_fit(peaks, previous)
        warp = fit
        for _ in range(PASSES):
            lane_sums = alignment_pass(ref, live, warp)
            totals = total_sums(lane_sums)
            solution = solve(totals, warp, previous, pivot_floor)
            passes.append(Pass(warp, lane_sums, totals, solution))
            if len(solution.accepted) < 3:
                flags |= FLAG_UNOBSERVED
            if solution.clamped:
                flags |= FLAG_CLAMPED
            warp = solution.warp
    aligned = shift_pass(ref, warp)
    return Frame(index, dropped, peaks, fit, passes, warp, flags, aligned,
                 comparator_beats(aligned), register_values(warp, flags))


def run_frames(refs, lives, dropped=(), var_floor=VAR_FLOOR_RESET,
               pivot_floor=PIVOT_FLOOR_RESET):
    previous = ZERO_WARP
    frames = []
    for index, (ref, live) in enumerate(zip(refs, lives)):
        frame = process_frame(ref, live, previous, index in dropped, index,
                              var_floor, pivot_floor)
        frames.append(frame)
        previous = frame.warp
    return frames

# ==============================================================================
# Stream formats
# ==============================================================================

def link_words(frame):
    words = []
    for row in frame:
        for w in range(WIDTH // 8):
            word = 0
            for i in range(8):
                word |= row[8 * w + i] << (8 * i)
            words.append(word)
    return words


def sensor_beats(frame):
    beats = []
    for row in frame:
        for b in range(WIDTH // 4):
            beats.append(row[4 * b] | row[4 * b + 1] << 8 |
                         row[4 * b + 2] << 16 | row[4 * b + 3] << 24)
    return beats


def unpack_frame(words, pixels_per_word):
    pixels = []
    for word in words:
        pixels.extend((word >> (8 * i)) & 0xFF for i in range(pixels_per_word))
    return [pixels[y * WIDTH:(y + 1) * WIDTH] for y in range(HEIGHT)]


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.writelines("%0*x\n" % (digits, value) for value in values)

# ==============================================================================
# Trace
# ==============================================================================

def signed(value):
    return "%+d" % value


def flag_names(flags):
    names = [name for bit, name in FLAG_NAMES if flags & bit]
    return " ".join(names) if names else "none"


def warp_text(warp):
    return "tx %6s  ty %5s  sigma %5s" % (signed(warp.tx), signed(warp.ty),
                                         signed(warp.sigma))


def trace_frame(frame):
    lines = ["Frame %d" % frame.index]
    if frame.dropped:
        lines.append("  live window dropped, no search and no alignment")
    for lane, peak in enumerate(frame.peaks):
        if peak.found:
            lines.append("  lane %d peak   found 1  dx %6s  dy %5s"
                         "   (dr %s  dc %s  d %s  line %s)"
                         % (lane, signed(peak.dx), signed(peak.dy),
                            signed(peak.dr), signed(peak.dc), signed(peak.d),
                            "none" if peak.line is None
                            else signed(peak.line)))
        else:
            lines.append("  lane %d peak   found 0" % lane)
    if frame.fit is not None:
        lines.append("  peak fit      " + warp_text(frame.fit))
    for number, record in enumerate(frame.passes, 1):
        solution = record.solution
        lines.append("  pass %d        %s" % (number, warp_text(record.warp)))
        for lane, sums in enumerate(record.lane_sums):
            lines.append("    lane %d sums  %s"
                         % (lane, " ".join("%d" % s for s in sums)))
        lines.append("    totals      %s"
                     % " ".join("%d" % s for s in record.totals))
        lines.append("    shift       %d" % solution.shift)
        lines.append("    normalised  %s"
                     % " ".join("%d" % s for s in solution.normalised))
        lines.append("    accepted    %s"
                     % (" ".join(("tx", "ty", "sigma")[i]
                                 for i in solution.accepted) or "none"))
        lines.append("    q           %s"
                     % " ".join(signed(v) for v in solution.q))
        lines.append("    solved      " + warp_text(solution.warp))
    lines.append("  final         " + warp_text(frame.warp))
    lines.append("  flags         0x%02x %s" % (frame.flags,
                                               flag_names(frame.flags)))
    return lines

# ==============================================================================
# Case files
# ==============================================================================

def read_case(folder):
    meta = read_hex(os.path.join(folder, "meta.hex"))
    count = meta[0]
    drop_mask = meta[1] if len(meta) > 1 else 0
    var_floor = meta[2] if len(meta) > 2 else VAR_FLOOR_RESET
    pivot_floor = meta[3] if len(meta) > 3 else PIVOT_FLOOR_RESET
    words = read_hex(os.path.join(folder, "ref.hex"))
    beats = read_hex(os.path.join(folder, "live.hex"))
    refs = [unpack_frame(words[n * 4096:(n + 1) * 4096], 8)
            for n in range(count)]
    lives = [unpack_frame(beats[n * 8192:(n + 1) * 8192], 4)
             for n in range(count)]
    dropped = {n for n in range(count) if drop_mask >> n & 1}
    return refs, lives, dropped, var_floor, pivot_floor


def check_case(folder, trace=False):
    refs, lives, dropped, var_floor, pivot_floor = read_case(folder)
    frames = run_frames(refs, lives, dropped, var_floor, pivot_floor)
    expect = read_hex(os.path.join(folder, "expect.hex"))
    registers = read_hex(os.path.join(folder, "regs.hex"))
    errors = 0
    for frame in frames:
        n = frame.index
        if frame.beats != expect[n * 8192:(n + 1) * 8192]:
            print("frame %d: comparator beats differ" % n)
            errors += 1
        if frame.registers != registers[n * 4:(n + 1) * 4]:
            print("frame %d: registers differ" % n)
            errors += 1
        if trace:
            print("\n".join(trace_frame(frame)))
    return errors


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", action="store_true")
    parser.add_argument("cases", nargs="+")
    arguments = parser.parse_args()
    failures = 0
    for case in arguments.cases:
        errors = check_case(case, arguments.trace)
        print("%s: %s" % (case, "mismatch" if errors else "match"))
        failures += errors
    sys.exit(1 if failures else 0)
