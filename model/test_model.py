#!/usr/bin/env python3
"""Self-check of hub_model.py against figures worked by hand."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import hub_model as hub

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(f"{name}: got {got!r}, expected {expected!r}")


def plane(width, height, pixel):
    rows = [bytes(pixel(x, y) for x in range(8 * width)) for y in range(8 * height)]
    return hub.Plane.from_frame(width, height, rows)


def texture(x, y):
    return (x * 37 + y * 101 + (x * y) % 13) % 256


# Intra example (Hubnerite-LA interface, Search arithmetic)

block = [[10] * 8 for _ in range(8)]
block[3][5] = 41
check("intra example mean", hub.block_mean(block), 10)
check("intra example cost", hub.intra_cost(block), 31)

# Rounding half up: 63 pixels of 0 and one of 32 sum to 32, mean (32 + 32) >> 6 = 1,
# cost 63 * 1 + 31 = 94. With 31 in place of 32 the mean is 0 and the cost 31.
block = [[0] * 8 for _ in range(8)]
block[0][0] = 32
check("mean rounds up at one half", hub.block_mean(block), 1)
check("intra at one half", hub.intra_cost(block), 94)
block[0][0] = 31
check("mean below one half", hub.block_mean(block), 0)
check("intra below one half", hub.intra_cost(block), 31)

# Propagation example (Hubnerite-LA interface, Propagation arithmetic)

check("example amount", hub.propagate_amount(1000, 600, 200), 1066)
check("example weights", hub.split_weights(-3, 5),
      [(0, 0, 9), (1, 0, 15), (0, 1, 15), (1, 1, 25)])
check("example parts", hub.propagate_parts(5, 3, 1066, -3, 5, 10, 10),
      [(4, 3, 149), (5, 3, 249), (4, 4, 249), (5, 4, 416)])

# Amount edge cases: I = 0 gives 0 whatever P is, E >= I gives 0, E = 0 gives P + I.
check("amount with I = 0", hub.propagate_amount(hub.MAP_MAX, 0, 0), 0)
check("amount with E above I", hub.propagate_amount(5000, 300, 301), 0)
check("amount with E = I", hub.propagate_amount(5000, 300, 300), 0)
check("amount with E = 0", hub.propagate_amount(hub.MAP_MAX, 16320, 0), hub.MAP_MAX + 16320)

# Whole-block vectors: (8, -8) has fx = fy = 0, so only the upper-left part survives.
# Target (bx + 1, by - 1) = (3, 1), part = amount.
check("whole-block vector", hub.propagate_parts(2, 2, 700, 8, -8, 4, 4), [(3, 1, 700)])

# Vector (-16, -8) from block (1, 0) aims at (-1, -1), outside the frame: nothing is kept.
check("target outside", hub.propagate_parts(1, 0, 700, -16, -8, 4, 4), [])

# Saturation
check("saturating add", hub.accumulate(0xFFFF00, 0x200), 0xFFFFFF)
check("add below the limit", hub.accumulate(0xFFFF00, 0xFF), 0xFFFFFF)
check("plain add", hub.accumulate(0xFFFF00, 0xFE), 0xFFFFFE)

# Propagation into a 2 x 2 map. Block (1, 1) holds the document's example with best_ref 0:
# tx = 0, ty = 1, so parts 149 to (0, 1) and 249 to (1, 1) land, and the row-2 parts
# drop. Entry (1, 1) starts at 0xFFFFF0 and saturates. Block (0, 0) has best_ref 1 and
# block (1, 0) has no inter cost, so neither adds anything for ref_index 0.
records = [hub.CostRecord(intra=900, best_cost=10, best_ref=1, mv_x=0, mv_y=0, inter_valid=True),
           hub.CostRecord(intra=900),
           hub.CostRecord(intra=0, best_cost=0, best_ref=0, mv_x=3, mv_y=3, inter_valid=True),
           hub.CostRecord(intra=600, best_cost=200, best_ref=0, mv_x=-3, mv_y=5, inter_valid=True)]
source = [5000, 5000, 5000, 1000]
reference = [7, 0, 0, 0xFFFFF0]
check("small propagate", hub.propagate_frame(records, source, reference, 0, 2, 2),
      [7, 0, 149, 0xFFFFFF])
# For ref_index 1 only block (0, 0) counts: amount = floor(5900 * 890 / 900) = 5834, vector
# (0, 0), one part of weight 64 onto (0, 0): 7 + 5834 = 5841.
check("small propagate, reference 1", hub.propagate_frame(records, source, reference, 1, 2, 2),
      [5841, 0, 0, 0xFFFFF0])

# Map saturation events (Hubnerite-LA interface, Map saturation interrupt). In the small
# propagate above only entry (1, 1) leaves at the ceiling, by the clamp.
check("clamped entry", hub.ceiling_entries([7, 0, 149, 0xFFFFFF]), [3])
check("no entry at the ceiling", hub.ceiling_entries([0xFFFFFE, 0x7FFFFF, 0xFEFFFF, 0]), [])

# 2^24 - 2 plus a part of 1 reaches the ceiling exactly. Block (0, 0) has I = 1, E = 0 and
# P = 0, so amount = floor(1 * 1 / 1) = 1, one part of weight 64 onto (1, 0) by vector (8, 0).
records = [hub.CostRecord(intra=1, best_cost=0, best_ref=0, mv_x=8, mv_y=0, inter_valid=True),
           hub.CostRecord(intra=900)]
updated = hub.propagate_frame(records, [0, 0], [5, 0xFFFFFE], 0, 2, 1)
check("exact ceiling", updated, [5, 0xFFFFFF])
check("exact ceiling event", hub.ceiling_entries(updated), [1])

# An entry loaded at the ceiling and left untouched is an event too.
updated = hub.propagate_frame([hub.CostRecord(intra=900)] * 2, [0, 0], [0xFFFFFF, 0xFFFFFE], 0, 2, 1)
check("untouched ceiling event", hub.ceiling_entries(updated), [0])

# The pending flag: an event goes into the next snapshot, or into the snapshot loaded in its
# own cycle, and into no other.
check("event before a load", hub.mailbox_snapshots(False, [True, False, False], [False, False, True]),
      ([True], False))
check("event in the load cycle", hub.mailbox_snapshots(False, [False, True], [False, True]), ([True], False))
check("event after a load", hub.mailbox_snapshots(False, [True, True, False], [True, False, True]),
      ([True, True], False))
check("one snapshot an event", hub.mailbox_snapshots(False, [True, False, False, False], [True, False, True, False]),
      ([True, False], False))
check("pending until the next load", hub.mailbox_snapshots(False, [True, False], [False, False]), ([], True))
check("pending from before", hub.mailbox_snapshots(True, [False, False], [False, True]), ([True], False))
check("no events", hub.mailbox_snapshots(False, [False] * 4, [True, False, True, True]), ([False] * 3, False))

# A job's events raise map_saturated through its snapshots; a core reset drops the flag.
engine = hub.Engine()
first = engine.map_saturation([hub.MAP_MAX] * 127 + [0])
check("engine, 127 events", (len(first.entries), first.raised, len(first.snapshots)), (127, True, 3))
second = engine.map_saturation([0, 0xFFFFFE])
check("engine, no event", (second.entries, second.raised, engine.pending), ((), False, False))
engine.pending = True
engine.core_reset()
third = engine.map_saturation([0xFFFFFE, 0])
check("engine, reset drops the flag", third.raised, False)

# Cost record: intra 31, best_cost 100, best_ref 2, vector (-3, 5), inter_valid.
# 31 | 100 << 14 | 2 << 29 | 61 << 31 | 5 << 37 | 1 << 42
# = 0x1F + 0x190000 + 0x40000000 + 0x1E80000000 + 0xA000000000 + 0x40000000000
record = hub.CostRecord(intra=31, best_cost=100, best_ref=2, mv_x=-3, mv_y=5, inter_valid=True)
check("cost record packing", record.pack(), 0x4BEC019001F)
check("cost record unpacking", hub.CostRecord.unpack(0x4BEC019001F), record)
check("intra-only record", hub.CostRecord(intra=31).pack(), 0x1FFFC01F)

# Sums word: 1234 | 3 << 29 | 1 << 33 | 5000 << 34
word = hub.SumsWord(inter_sum=1234, distance=3, valid=True, intra_sum=5000)
check("sums word", word.pack(), 1234 + (3 << 29) + (1 << 33) + (5000 << 34))
check("absent reference words", [w.pack() for w in hub.sums_words([40], [2, 7, 7, 7], 9)],
      [40 | 2 << 29 | 1 << 33 | 9 << 34, 0, 0, 0])

# Decision: sums 500 (distance 1), 300 (distance 2), 300 (distance 1) order as [2, 1, 0].
# SP = 1000, SI = 2000, threshold 128: 256,000 > 256,000 fails, so the frame is not kept;
# threshold 127 keeps it. Beat 0 = 5 | 3 << 5 | 0b000110 << 8 | 3 << 16 | 2000 << 18
# = 0x665 + 0x30000 + 0x1F400000 = 0x1F430665.
words = [hub.SumsWord(500, 1, True, 2000), hub.SumsWord(300, 2, True),
         hub.SumsWord(300, 1, True), hub.SumsWord()]
decision = hub.decide_frame(5, words, [600, 400], 128)
check("decision order", decision.order, (2, 1, 0))
check("keep at equality", decision.keep, False)
check("decision beats", decision.beats(), (0x1F430665, 1000))
check("keep above equality", hub.decide_frame(5, words, [600, 400], 127).keep, True)

# Equal sums and equal distances go to the smaller list index.
words = [hub.SumsWord(50, 2, True, 10), hub.SumsWord(50, 2, True), hub.SumsWord(), hub.SumsWord()]
check("list index tie", hub.decide_frame(0, words, [0], 0).order, (0, 1))

# No references: count 0, order 0, pair invalid. SP = 0 and threshold 0 is not kept.
words = [hub.SumsWord(0, 0, False, 77), hub.SumsWord(), hub.SumsWord(), hub.SumsWord()]
decision = hub.decide_frame(9, words, [0, 0], 0)
check("intra-only decision", decision.beats(), (9 | 77 << 18, 0))

# Search ties, lambda 0. The current block (2, 1) of a 4 x 2 frame is flat 50. The
# reference is flat 50 but for one pixel of 60 at (16, 8), the corner of the co-located
# block. Only candidates whose footprint misses that pixel have SAD 0, and the nearest are
# (1, 0) and (0, 1). Both have |dx| + |dy| = 1, and dy = 0 wins, so (1, 0) at cost 0.
current = plane(4, 2, lambda x, y: 50)
reference = plane(4, 2, lambda x, y: 60 if (x, y) == (16, 8) else 50)
block = current.block(2, 1)
costs = hub.candidate_costs(block, reference, 2, 1, 0)
check("corner tie, lambda 0", hub.best_candidate(costs), hub.Candidate(0, 1, 0))
# Lambda 3: (1, 0) costs 3 and (0, 0) costs SAD 10, so (1, 0) still wins at 3.
costs = hub.candidate_costs(block, reference, 2, 1, 3)
check("corner tie, lambda 3", hub.best_candidate(costs), hub.Candidate(3, 1, 0))
# Lambda 20: (0, 0) at 10 beats every moved candidate, which costs at least 20.
costs = hub.candidate_costs(block, reference, 2, 1, 20)
check("corner tie, lambda 20", hub.best_candidate(costs), hub.Candidate(10, 0, 0))

# The pixel at the opposite corner (23, 15): (-1, 0) and (0, -1) tie, and dy = -1 wins.
reference = plane(4, 2, lambda x, y: 60 if (x, y) == (23, 15) else 50)
costs = hub.candidate_costs(block, reference, 2, 1, 0)
check("signed dy tie", hub.best_candidate(costs), hub.Candidate(0, 0, -1))

# A tie on dx. Block (1, 0) has a vertical line of 60 in its column 3 (x = 11). The
# reference has lines at x = 10 and 12. At (-1, 0) the block line meets x = 10 and the
# line at x = 12 falls under block column 5, so SAD = 8 * 10 = 80. At (1, 0) it is the
# mirror image, also 80. No candidate does better, since the two lines are two apart and
# cannot both leave a footprint that the block line meets. Key (80, 1, 0, -1) wins.
current = plane(4, 2, lambda x, y: 60 if x == 11 else 50)
reference = plane(4, 2, lambda x, y: 60 if x in (10, 12) else 50)
costs = hub.candidate_costs(current.block(1, 0), reference, 1, 0, 0)
check("dx tie", hub.best_candidate(costs), hub.Candidate(80, -1, 0))
check("dx tie count at 80", sum(c.cost == 80 for c in costs if abs(c.dx) + abs(c.dy) == 1), 2)

# Across references. Reference 0 is the current frame moved right by one pixel, so
# C(x, y) = R0(x + 1, y) and block (1, 0) matches it at (1, 0). Reference 1 is the frame
# itself, matched at (0, 0). Both cost 0 with lambda 0, and the smaller |dx| + |dy| picks
# reference 1. Repeating the frame as reference 2 gives a full tie with reference 1, which
# the smaller index wins.
current = plane(4, 2, texture)
moved = plane(4, 2, lambda x, y: texture(max(x - 1, 0), y))
result = hub.search_block(current, [moved, current, current], 1, 0, 0)
check("reference tie on vector length", (result.record.best_ref, result.record.mv_x), (1, 0))
check("reference bests", [(c.cost, c.dx, c.dy) for c in result.reference_bests],
      [(0, 1, 0), (0, 0, 0), (0, 0, 0)])

# Engine: a decide before any search of its slot is a host error.
engine = hub.Engine()
try:
    engine.decide(3, [0], 0)
    failures.append("decide of an unwritten slot was accepted")
except ValueError:
    pass

for failure in failures:
    print("FAIL", failure)
print(f"{'FAIL' if failures else 'PASS'} model self-check")
sys.exit(1 if failures else 0)
