#!/usr/bin/env python3
# ==============================================================================
# check_model.py  Hand-checked cases for the LEVEE-DRE model
# ==============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import levee_model as model

W = model.Warp
failures = []


def check(name, got, want):
    if got == want:
        print("pass  %s" % name)
    else:
        print("FAIL  %s: got %r, want %r" % (name, got, want))
        failures.append(name)


def noise_frame(seed):
    rng = random.Random(seed)
    return [[rng.randrange(256) for _ in range(model.WIDTH)]
            for _ in range(model.HEIGHT)]

# ==============================================================================
# Bicubic filter
# ==============================================================================

check("weights sum to 256 at every phase",
      [sum(w) for w in model.WEIGHTS], [256] * 64)
check("weights at phase 0", model.WEIGHTS[0], (0, 256, 0, 0))
check("weights at phase 32", model.WEIGHTS[32], (-16, 144, 144, -16))
check("weights at phase 16", model.WEIGHTS[16], (-18, 222, 58, -6))

# ==============================================================================
# Source position and warp
# ==============================================================================

check("source column rounds down at x = 0",
      model.source_column(0, W(0, 0, 64)), -32)
check("source column at x = 1023",
      model.source_column(1023, W(0, 0, 64)), 65503)

ref = noise_frame(1)
shifted = model.shift_pass(ref, W(128, 0, 0))
check("shift by 2 pixels",
      [row[:1020] for row in shifted], [row[2:1022] for row in ref])

shifted = model.shift_pass(ref, W(0, -64, 0))
check("shift by -1 line", shifted[1:], ref[:31])

shifted = model.shift_pass(ref, W(0, -448, 0))
check("line 0 repeated above the frame", shifted[:8], [ref[0]] * 8)

shifted = model.shift_pass(ref, W(0, 448, 0))
check("line 31 repeated below the frame", shifted[25:], [ref[31]] * 7)

shifted = model.shift_pass(ref, W(-1920, 0, 0))
check("column 0 repeated left of the frame",
      [row[:29] for row in shifted], [[row[0]] * 29 for row in ref])

shifted = model.shift_pass(ref, W(32, 0, 0))
check("half-pixel shift, one pixel",
      shifted[5][300],
      max(0, min(255, (256 * ((-16 * ref[5][299] + 144 * ref[5][300] +
                               144 * ref[5][301] - 16 * ref[5][302] + 8) >> 4)
                       + 2048) >> 12)))
check("frame warp matches single-pixel warp",
      [model.shift_pass(ref, W(-517, 301, -250))[y][x]
       for y, x in ((0, 0), (15, 255), (16, 256), (31, 1023))],
      [model.interpolate(ref, x, y, W(-517, 301, -250))
       for y, x in ((0, 0), (15, 255), (16, 256), (31, 1023))])

# ==============================================================================
# Coarse search
# ==============================================================================

flat = [[77] * model.WIDTH for _ in range(model.HEIGHT)]
check("bin of a flat frame", model.bin_lane(flat, 2)[5][10], 77)

rng = random.Random(2)
ref_bins = [[rng.randrange(256) for _ in range(64)] for _ in range(8)]
cut = [ref_bins[r + 1][c - 3] for r in (3, 4) for c in range(8, 56)]
check("template cut at dr +1, dc -3",
      model.coarse_search(cut, ref_bins)[0], (1, -3))

uniform_rows = [ref_bins[0][:] for _ in range(8)]
cut = [uniform_rows[r][c + 2] for r in (3, 4) for c in range(8, 56)]
check("tie keeps the first row", model.coarse_search(cut, uniform_rows)[0],
      (-2, 2))

check("flat template gives no peak",
      model.coarse_search([50] * 96, ref_bins)[0], None)
check("flat reference gives no peak",
      model.coarse_search(cut, [[77] * 64 for _ in range(8)], 16)[0], None)

live = [row[12:] + [0] * 12 for row in ref[4:]] + [[0] * model.WIDTH] * 4
peak = model.search_lane(ref, live, 1)
check("search of a frame moved 12 pixels and 4 lines",
      (peak.found, peak.dr, peak.dc, peak.dy), (True, 1, 3, 256))

live = [row[12:] + [0] * 12 for row in ref[5:]] + [[0] * model.WIDTH] * 5
peak = model.search_lane(ref, live, 1)
check("search of a frame moved 12 pixels and 5 lines",
      (peak.dr, peak.dc, peak.line, peak.dy), (1, 3, 5, 320))

live = [[0] * model.WIDTH] * 7 + [row[12:] + [0] * 12 for row in ref[:25]]
peak = model.search_lane(ref, live, 1)
check("search of a frame moved 12 pixels and -7 lines",
      (peak.dr, peak.dc, peak.line, peak.dy), (-2, 3, -7, -448))

check("line template of a flat frame",
      model.line_template(flat, 2), [77] * 384)
check("reference lines at the ends of the search",
      (model.reference_lines(-8)[0], model.reference_lines(8)[-1]), (4, 27))

ref_lines = model.column_bins(ref, 1, range(model.HEIGHT))
cut = [ref_lines[y + 7][c + 3] for y in model.WINDOW_LINES
       for c in model.TEMPLATE_COLUMNS]
check("line search of a cut at dc +3, line +7",
      model.line_search(cut, ref_lines, 3)[0], 7)
check("line search without a valid offset",
      model.line_search(cut, model.column_bins(flat, 1, range(32)), 3)[0],
      None)

cut = [ref_lines[y - 8][c - 2] for y in model.WINDOW_LINES
       for c in model.TEMPLATE_COLUMNS]
check("line search of a cut at dc -2, line -8",
      model.line_search(cut, ref_lines, -2)[0], -8)

scores = {(0, 2): model.Score(100, 0, 0), (0, 3): model.Score(400, 0, 0),
          (0, 4): model.Score(300, 0, 0)}
check("sub-bin refinement", model.refine(scores, (0, 3)), 16)
scores[(0, 4)] = model.Score(900, 0, 0)
check("refinement off for a convex row", model.refine(scores, (0, 3)), 0)

# ==============================================================================
# Peak fit
# ==============================================================================

def peaks(dxs, dy=256):
    return [model.Peak(True, dx, dy, 0, 0, 0, 0) if dx is not None else
            model.Peak(False, 0, 0, 0, 0, 0, 0) for dx in dxs]


check("peak fit of a pure shift", model.peak_fit(peaks((100,) * 4)),
      (W(100, 256, 0), 0))
check("peak fit of a scale, clamped",
      model.peak_fit(peaks([64 + 50 * p for p in (-3, -1, 1, 3)])),
      (W(64, 256, 327), model.FLAG_CLAMPED))
check("peak fit of lanes one 16-pixel period off, clamped",
      model.peak_fit(peaks((-1024, 0, 0, 1024))),
      (W(0, 256, 327), model.FLAG_CLAMPED))
check("peak fit of three peaks",
      model.peak_fit(peaks((90, None, 90, 90))), (W(89, 255, 0), 0))
check("peak fit without a peak",
      model.peak_fit(peaks((None,) * 4), W(5, 6, 7)),
      (W(5, 6, 7), model.FLAG_NO_PEAK))

# ==============================================================================
# Alignment sums
# ==============================================================================

ramp = [[(x % 256) // 2 for x in range(model.WIDTH)]
        for _ in range(model.HEIGHT)]
sums = model.alignment_sums(ramp, ramp, 2, W(0, 0, 0))
check("sums of a ramp", [sums[0], sums[1], sums[3], sums[6], sums[7],
                         sums[8]], [1518, 0, 0, 0, 0, 0])
check("columns kept for a 3-pixel shift",
      len(model.included_columns(1, W(192, 0, 0))), 250)

# ==============================================================================
# Solve
# ==============================================================================

diagonal = [1000, 0, 0, 2000, 0, 4000, 500, -1000, 400]
check("solve of a diagonal system",
      model.solve(diagonal, W(0, 0, 0)).warp, W(64, -64, 51))
check("solve after normalisation",
      model.solve([s << 10 for s in diagonal], W(0, 0, 0))[:2],
      (W(64, -64, 51), 7))

solution = model.solve([1000, 0, 0, 0, 0, 4000, 500, 300, 400],
                       W(10, 20, 30), W(1, 2, 3))
check("ty below the pivot floor",
      (solution.accepted, solution.q, solution.warp),
      ([0, 2], [256, 0, 51], W(74, 2, 81)))
check("tx below the pivot floor",
      model.solve([255, 0, 0, 1000, 0, 1000, 10, 0, 0], W(0, 0, 0)).accepted,
      [1, 2])
solution = model.solve([1, 0, 0, 1000, 0, 1000, 1000, 0, 0], W(0, 0, 0),
                       pivot_floor=1)
check("q saturated and tx clamped",
      (solution.q[0], solution.warp.tx, solution.clamped),
      (32767, 1920, True))
check("coupled system",
      model.solve([2000, 1000, 0, 2000, 0, 1000, 3000, 3000, -100],
                  W(0, 0, 0)).q, [512, 512, -51])

# ==============================================================================
# Sequence and formats
# ==============================================================================

frames = model.run_frames([ref, ref], [ref, ref], {1})
check("dropped frame keeps the warp before",
      (frames[1].warp, frames[1].flags), (frames[0].warp, model.FLAG_DROPPED))

lanes = [[16 * (x // 256) + y for x in range(model.WIDTH)]
         for y in range(model.HEIGHT)]
check("comparator beat order", model.comparator_beats(lanes)[256 * 5 + 7],
      0x35251505)

columns = [[x & 255 for x in range(model.WIDTH)]
           for _ in range(model.HEIGHT)]
check("link word packing", model.link_words(columns)[0], 0x0706050403020100)
check("sensor beat packing", model.sensor_beats(columns)[1], 0x07060504)
check("link words round trip",
      model.unpack_frame(model.link_words(ref), 8), ref)

print("%d failed" % len(failures) if failures else "all passed")
sys.exit(1 if failures else 0)
