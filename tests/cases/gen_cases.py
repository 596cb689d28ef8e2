#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Writes the directed link frames of the testbench
# ----------------------------------------------------------------------------
"""Writes the directed cases as hex files for $readmemh.

Each file holds the link frames of one or more drains. A frame is a
descriptor word, a parameter word and the frame's link words. The testbench
runs the model on the same words, so the files carry no expected output.

  descriptor  [31:24] 0xD0 + lane, [23:16] mode, [15:0] word count
  parameter   [15:0] words sent before a stall, [19:16] stray nibbles
              sent after the last word
  0xDDDDDDDD  next drain
  0xEEEEEEEE  end of file

Modes: 0 sent during the drain, 1 sent after the time-out (late, so it is
discarded), 2 stalled with fill words until after the time-out, 3 sent after
the lane's previous frame and read in the next drain, 4 sent before the drain
starts, so that the drain reads it at full rate.

Run from the repository root: python3 tests/cases/gen_cases.py
"""

import os
import random

NORMAL, LATE, STALL, FOLLOW, EARLY = 0, 1, 2, 3, 4
ROWS = 128
HERE = os.path.dirname(os.path.abspath(__file__))


def hit(rng, column, row):
    """A hit word with random ToT, time and ignored bits."""
    return ((rng.randrange(4) << 28) | (column << 21) | (row << 14)
            | (rng.randrange(16) << 10) | rng.randrange(1024))


def header(rng, ident):
    return (1 << 30) | (rng.randrange(1 << 14) << 16) | ident


def trailer(rng):
    # Bits [29:28] are cleared by the receiver, so they may carry anything
    return (2 << 30) | (rng.randrange(4) << 28)


def column_hits(rng, column, rows):
    """Hits of one column in a random order."""
    rows = list(rows)
    rng.shuffle(rows)
    return [hit(rng, column, row) for row in rows]


def frame(rng, ident, hits, closed=True):
    words = [header(rng, ident)] + hits
    if closed:
        words.append(trailer(rng))
    return words


# ----------------------------------------------------------------------------
# Frame contents
# ----------------------------------------------------------------------------

def one_per_column(rng):
    hits = []
    for column in range(ROWS):
        hits += column_hits(rng, column, [rng.randrange(ROWS)])
    return hits


def four_per_column(rng, total=510):
    hits = []
    column = 0
    while len(hits) < total:
        count = min(4, total - len(hits))
        hits += column_hits(rng, column, rng.sample(range(ROWS), count))
        column += 1
    return hits


def full_columns(rng):
    hits = []
    for column in (3, 4, 60):
        hits += column_hits(rng, column, range(ROWS))
    hits += column_hits(rng, 61, range(126))
    return hits


def tall_then_distant(rng):
    hits = []
    for column, tall, far in ((10, range(20, 60), 100), (30, range(10, 101), 120),
                              (50, range(60, 66), 0), (70, range(0, 51), None)):
        hits += column_hits(rng, column, tall)
        if far is not None:
            hits += column_hits(rng, column + 1, [far])
    hits += column_hits(rng, 72, [10])
    return hits


def merges_with_queued_hits(rng):
    hits = []
    # Two runs joined by one pixel, lower run first and then last in the queue
    lower = column_hits(rng, 10, range(0, 31))
    upper = column_hits(rng, 10, range(32, 63))
    hits += lower + upper
    hits += column_hits(rng, 11, [31])
    lower = column_hits(rng, 14, range(0, 31))
    upper = column_hits(rng, 14, range(32, 63))
    hits += upper + lower
    hits += column_hits(rng, 15, [31])
    # Three clusters joined transitively by two runs of one column
    runs = [column_hits(rng, 20, range(40, 71)), column_hits(rng, 20, range(72, 101)),
            column_hits(rng, 20, range(102, 121))]
    hits += runs[2] + runs[1] + runs[0]
    hits += column_hits(rng, 21, [71, 101])
    # A U shape that closes its gap two columns later
    hits += column_hits(rng, 40, [10, 11, 12, 20, 21, 22])
    hits += column_hits(rng, 41, [10, 22])
    hits += column_hits(rng, 42, range(11, 22))
    # Four clusters merging, with several runs per cluster
    hits += column_hits(rng, 60, [0, 1, 4, 5, 8, 9, 12, 13])
    hits += column_hits(rng, 61, [2, 3, 6, 7, 10, 11, 14])
    return hits


def out_of_order(rng):
    hits = []
    for column in range(90, 100):
        hits += column_hits(rng, column, [rng.randrange(0, 60), rng.randrange(64, 128)])
    hits += column_hits(rng, 36, [5])
    hits += column_hits(rng, 100, [7, 8])
    hits += column_hits(rng, 101, [9])
    hits += column_hits(rng, 99, [50])
    hits += column_hits(rng, 101, [40])
    hits += column_hits(rng, 105, [1, 2, 3])
    return hits


def busy_then_sparse(rng):
    """Full columns, each followed by eight columns of one hit."""
    hits = []
    for busy in (5, 20, 35):
        hits += column_hits(rng, busy, range(ROWS))
        for column in range(busy + 1, busy + 9):
            hits += column_hits(rng, column, [rng.randrange(ROWS)])
    for column in range(50, ROWS):
        hits += column_hits(rng, column, [124 if column % 2 == 0 else 126])
    return hits


def snake(rng, rows, columns, total):
    """The same rows in consecutive columns, one cluster."""
    hits = []
    for column in columns:
        hits += column_hits(rng, column, rows[:total - len(hits)])
        if len(hits) == total:
            break
    return hits


def too_many_clusters(rng):
    hits = []
    # 32 diagonal chains open at once
    for column in range(4):
        hits += column_hits(rng, column, range(column, ROWS, 4))
    # Clusters again once every chain has closed
    hits += column_hits(rng, 10, [0, 1, 2, 50, 51, 52])
    # 26 single runs in one column
    hits += column_hits(rng, 20, range(0, ROWS, 5))
    hits += column_hits(rng, 21, range(1, ROWS, 10))
    hits += column_hits(rng, 30, [60, 61])
    return hits


def clusters(rng, total, first_column=0, last_column=120):
    """Small separated clusters in ascending columns."""
    taken = set()
    pixels = []
    column = first_column
    misses = 0
    while len(pixels) < total and column <= last_column:
        if misses > 50:
            column, misses = column + 1, 0
        row = rng.randrange(ROWS)
        size = rng.randrange(1, 6)
        shape = [(column, row)]
        while len(shape) < size:
            c, r = rng.choice(shape)
            c2, r2 = c + rng.randrange(0, 2), r + rng.randrange(-1, 2)
            if c2 <= column + 1 and 0 <= r2 < ROWS and (c2, r2) not in shape:
                shape.append((c2, r2))
        near = {(c + dc, r + dr) for c, r in shape for dc in (-1, 0, 1) for dr in (-1, 0, 1)}
        if near & taken:
            misses += 1
            continue
        shape = shape[:total - len(pixels)]
        taken.update(shape)
        pixels += shape
        column += rng.randrange(0, 3)
    pixels.sort(key=lambda p: p[0])
    hits = []
    for column in sorted({p[0] for p in pixels}):
        hits += column_hits(rng, column, [p[1] for p in pixels if p[0] == column])
    return hits


def merge_bands(rng, first_row, total=510):
    """Eight bands of one cluster M each. Even columns add a new run N two
    rows off M, and odd columns place M's pixel between M and N, merging
    N into M. N alternates above and below M so that no N touches the
    previous column."""
    hits = []
    column = 0
    while len(hits) < total:
        rows = []
        for band in range(8):
            middle = first_row + 16 * band
            side = 1 if column % 4 < 2 else -1
            if column % 2 == 0:
                rows += [middle, middle + 2 * side]
            else:
                rows.append(middle + side)
        hits += column_hits(rng, column, rows[:total - len(hits)])
        column += 1
    return hits


def five_per_column(rng, total):
    hits = []
    column = 0
    while len(hits) < total:
        count = min(5, total - len(hits))
        hits += column_hits(rng, column, rng.sample(range(0, ROWS, 2), count))
        column += 1
    return hits


# ----------------------------------------------------------------------------
# Review cases
# ----------------------------------------------------------------------------

# Charges of lane 0 with the bench's memories: even rows read the table's
# fill (333) at any ToT, odd rows read class 5, whose words 0 to 5 give
# 175 + 40 x ToT and whose other words give the fill. Odd rows with ToT 6
# or more therefore tie with every even row.
FILL = 8


class Pixels:
    """Hits in the order given, each with its own time, so that a record's
    time names the hit that it kept."""

    def __init__(self, rng):
        self.rng = rng
        self.hits = []
        self.time = 1

    def add(self, column, rows, tot=FILL):
        for row in rows:
            word = ((self.rng.randrange(4) << 28) | (column << 21) | (row << 14)
                    | (tot << 10) | self.time)
            self.hits.append(word)
            self.time = self.time % 1023 + 1
        return self

    def runs(self, column, runs, tot=FILL):
        for low, high in runs:
            self.add(column, range(low, high + 1), tot)
        return self


def v_merge(pixels, column, shift=0, far=100):
    """Column 0 has rows 0-1 and 10-20, column 1 joins them with rows 2-9
    and carries on with rows 15-20, column 2 inherits the other arm at row
    20, and column 3 adds a new run at row far."""
    s = shift
    pixels.runs(column, [(s, s + 1), (s + 10, s + 20)])
    pixels.runs(column + 1, [(s + 2, s + 9), (s + 15, s + 20)])
    pixels.add(column + 2, [s + 20])
    pixels.add(column + 3, [s + 20, far])
    pixels.add(column + 4, [far])


def freed_by_merge(pixels, column):
    """Column 1 merges cluster 1 into 0, so accumulator 1 is not free at
    column 2, whose new run takes 3. Column 3 merges that run with cluster
    2, and with equal charges the kept time is that of the lower index."""
    pixels.add(column, [10, 14, 30])
    pixels.runs(column + 1, [(11, 13), (30, 30)])
    pixels.add(column + 2, [12, 30, 50])
    pixels.runs(column + 3, [(31, 49)])
    pixels.add(column + 4, [40])


def merge_before_gap(pixels, column):
    """A merge in the last column before a gap, then new runs at the rows
    of the merged clusters. Every accumulator is free after the gap."""
    pixels.add(column, [10, 14])
    pixels.runs(column + 1, [(11, 13)])
    pixels.add(column + 3, [10, 14])
    pixels.add(column + 4, [10, 14])
    pixels.add(column + 5, [14, 20])


def review_c10(rng):
    pixels = Pixels(rng)
    v_merge(pixels, 0)
    for column, shift in ((8, 16), (16, 17), (24, 30), (32, 60)):
        v_merge(pixels, column, shift, far=(shift + 60) % 128 if shift < 60 else 10)
    freed_by_merge(pixels, 48)
    freed_by_merge(pixels, 56)
    merge_before_gap(pixels, 64)
    merge_before_gap(pixels, 74)
    return pixels.hits


def lagging_fold(pixels, column, first_row, keep, tots):
    """Sixteen one-row runs at first_row, first_row + 2, ... Runs keep and
    keep + 1 go on for a column and the other 14 close. The next column's
    hit between them merges the two behind those closes, and further hits
    follow in the merged cluster on an odd row. tots gives the ToT of the
    lower run's two hits, the upper run's two hits, the merging hit and the
    later hits."""
    rows = [first_row + 2 * k for k in range(16)]
    low_tots, high_tots, merge_tot, later = tots
    for k, row in enumerate(rows):
        if k == keep:
            pixels.add(column, [row], low_tots[0])
        elif k == keep + 1:
            pixels.add(column, [row], high_tots[0])
        else:
            pixels.add(column, [row], FILL)
    lower, upper = rows[keep], rows[keep + 1]
    pixels.add(column + 1, [lower], low_tots[1])
    pixels.add(column + 1, [upper], high_tots[1])
    pixels.add(column + 2, [lower + 1], merge_tot)
    later_row = lower if lower % 2 else lower + 1
    for offset, tot in enumerate(later):
        pixels.add(column + 3 + offset, [later_row], tot)


def review_c2(rng):
    pixels = Pixels(rng)
    # Odd rows: the upper run's 375 is the largest hit, and later hits of
    # 375 in the merged cluster tie with it
    lagging_fold(pixels, 40, 1, 6, ((1, 2), (4, 5), 5, [5, 5, 0, 5, 3] + [5] * 13))
    # Even rows: both runs at 333, the lower run's first hit is kept until
    # a strictly larger hit arrives
    lagging_fold(pixels, 100, 0, 14, ((FILL, FILL), (FILL, FILL), 2,
                                      [FILL, FILL, 5, 5, FILL, 5, 0, 5, FILL, 1, 5]))
    return pixels.hits


def review_c5(rng):
    pixels = Pixels(rng)
    pixels.add(2, [40, 41])
    # 140 hits: rows 0-63 twice, then twelve new rows that are dropped
    pixels.add(5, list(range(64)) + list(range(64)) + list(range(64, 76)))
    pixels.runs(6, [(60, 80)])
    # A column-order drop among 130 hits does not count toward the 128
    rows = list(range(100, 128)) * 4 + list(range(10, 28))
    pixels.add(7, rows[:50])
    pixels.add(3, [100])
    pixels.add(7, rows[50:])
    pixels.add(8, [127, 90])
    pixels.add(9, [91])
    # Exactly 128 hits with repeats, nothing dropped
    pixels.add(12, list(range(64)) * 2)
    pixels.add(13, [64])
    return pixels.hits


def open_tracks(pixels, column, first_row):
    """Sixteen one-row clusters that stay apart for two columns. In the
    third, only every second one goes on and the others close."""
    rows = [first_row + 2 * k for k in range(16)]
    pixels.add(column, rows)
    pixels.add(column + 1, rows)
    pixels.add(column + 2, rows[::2])


def review_tracks(rng, first_rows):
    pixels = Pixels(rng)
    pixels.add(0, [10, 14, 30, 34, 50, 54])
    pixels.add(1, [10, 14, 30, 34, 50, 54])
    for number, first_row in enumerate(first_rows):
        open_tracks(pixels, 4 + 4 * number, first_row)
    return pixels.hits


def merge_chain(pixels, column, row):
    """Clusters at row, row + 4 and row + 8. The next column merges the top
    one into the middle one, and the column after merges the middle one
    into the bottom one, so that the top one's codes pass two maps."""
    pixels.add(column, [row, row + 4, row + 8])
    pixels.runs(column + 1, [(row, row), (row + 5, row + 8)])
    pixels.runs(column + 2, [(row, row + 6)])
    pixels.add(column + 3, [row + 7])
    pixels.add(column + 4, [row + 7, (row + 64) % 128])
    pixels.add(column + 5, [(row + 64) % 128])


def review_chains(rng, rows):
    pixels = Pixels(rng)
    pixels.add(0, [10, 14, 30, 34, 50, 54])
    pixels.add(1, [10, 14, 30, 34, 50, 54])
    for number, row in enumerate(rows):
        merge_chain(pixels, 3 + 7 * number, row)
    return pixels.hits


def top_label(pixels, column, first_row, bottom):
    """Sixteen new runs, the last at first_row + 30 with the highest label,
    and a run in the next column from the run of rank bottom to the top
    one, which merges them all."""
    pixels.add(column, [first_row + 2 * k for k in range(16)])
    pixels.runs(column + 1, [(first_row + 2 * bottom + 1, first_row + 30)])


def review_top_labels(rng, first_rows, bottoms):
    pixels = Pixels(rng)
    for number, (first_row, bottom) in enumerate(zip(first_rows, bottoms)):
        top_label(pixels, 3 * number, first_row, bottom)
    return pixels.hits


def review_c11(rng):
    """Straight runs at six rows in the first columns, and V merges at the
    same rows in the last columns, so that a frame starts with new runs
    where the frame before it merged."""
    pixels = Pixels(rng)
    rows = [10, 14, 30, 34, 50, 54]
    for column in range(3):
        pixels.add(column, rows)
    last = 20
    pixels.add(last - 2, rows)
    pixels.runs(last - 1, [(10, 10), (14, 14), (30, 34), (50, 50), (54, 54)])
    pixels.runs(last, [(11, 13), (32, 32), (51, 53)])
    return pixels.hits


def scan_carry(pixels, column, pair):
    """A new run at rows 2 x pair + 2 to 2 x pair + 5, whose zone starts
    in the upper row of pair and so joins pairs pair + 1 and pair + 2 but
    not pair. Cluster A ends in the last pair of the block of eight pairs
    below, with empty rows up to the new run's zone, so that no label may
    reach the new run."""
    low = 16 * (pair // 8) - 2
    pixels.add(column, [low])
    pixels.add(column + 1, [low + 1])
    pixels.runs(column + 1, [(2 * pair + 2, 2 * pair + 5)])


def review_scan_carry(rng):
    pixels = Pixels(rng)
    column = 0
    for pair in (18, 45, 17, 19, 20, 21, 22, 41, 42, 43, 44, 46):
        scan_carry(pixels, column, pair)
        column += 3
    return pixels.hits


def pair_merge(pixels, column, top, other):
    """Fillers of labels 0 to max(other, 6) - 1 at rows 30 and up, with the
    filler of min(other, 6) closing after one column. Two columns later new
    runs at rows top - 3 and top take labels min and max of (6, other), and
    a run at rows top - 2 and top - 1 in the next column merges them: the
    pair of rows top - 1 and top alone holds both labels."""
    count = max(other, 6)
    gone = min(other, 6)
    fillers = [30 + 3 * k for k in range(count)]
    pixels.add(column, fillers)
    kept = [row for k, row in enumerate(fillers) if k != gone]
    pixels.add(column + 1, kept)
    pixels.add(column + 2, kept + [top - 3, top])
    pixels.runs(column + 3, [(top - 2, top - 1)])


def review_pair_merge(rng, cases):
    pixels = Pixels(rng)
    for number, (top, other) in enumerate(cases):
        pair_merge(pixels, 5 * number, top, other)
    return pixels.hits


def high_label_zone(pixels, column, bottom, top):
    """Fourteen clusters opened away from the zone and one at the upper row
    of pair top. With those fifteen open, a new pixel at the upper row of
    pair bottom takes label 15, and a run between them merges them, so that
    label 15 travels from pair bottom to pair top alone."""
    low, high = 2 * bottom + 1, 2 * top + 1
    free = [row for row in range(0, ROWS, 4) if row < low - 2 or row > high + 2]
    fillers = sorted(free[:14] + [high])
    pixels.add(column, fillers)
    pixels.add(column + 1, fillers + [low])
    pixels.add(column + 2, [row for row in fillers if row != high])
    pixels.runs(column + 2, [(low + 1, high - 1)])


def review_high_label(rng, nodes):
    """nodes holds (bottom, top) pairs. At level L of the scan, pair top of
    an upper half takes the last pair bottom of the lower half."""
    pixels = Pixels(rng)
    for number, (bottom, top) in enumerate(nodes):
        high_label_zone(pixels, 4 * number, bottom, top)
    return pixels.hits


def round_robin(players=16):
    """The rounds of a round-robin of players (players even): each round
    pairs every player once, and every pair meets in one round."""
    rounds = []
    for number in range(players - 1):
        pairs = [(players - 1, number)]
        for step in range(1, players // 2):
            pairs.append(((number + step) % (players - 1), (number - step) % (players - 1)))
        rounds.append(pairs)
    return rounds


def closure_round(pixels, pairs, base, together):
    """Sixteen one-row clusters four rows apart from row base, opened one
    per column so that the cluster opened in column k takes label k. Pair
    i of pairs sits at rows base + 8i and base + 8i + 4, and every open
    cluster has one hit in each column. A run at rows base + 8i + 1 to
    base + 8i + 3 merges pair i: all eight in one column when together is
    set, else one pair per column with the other clusters going on."""
    position = {}
    for number, (low, high) in enumerate(pairs):
        position[low] = base + 8 * number
        position[high] = base + 8 * number + 4
    for column in range(16):
        pixels.add(column, sorted(position[label] for label in range(column + 1)))
    middles = [base + 8 * number + 2 for number in range(len(pairs))]
    if together:
        for number in range(len(pairs)):
            pixels.runs(16, [(middles[number] - 1, middles[number] + 1)])
        pixels.add(17, middles)
        return
    for step in range(len(pairs)):
        column = 16 + step
        rows = []
        for number, middle in enumerate(middles):
            if number < step:
                rows.append(middle)
            elif number == step:
                rows += [middle - 1, middle, middle + 1]
            else:
                rows += [middle - 2, middle + 2]
        pixels.add(column, rows)
    pixels.add(16 + len(pairs), middles)


def review_closure(rng, pairs, together):
    pixels = Pixels(rng)
    pairs = [pair if rng.randrange(2) else pair[::-1] for pair in pairs]
    closure_round(pixels, pairs, rng.randrange(0, ROWS - 62), together)
    return pixels.hits


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def entry(lane, mode, words, stall=0, nibbles=0, text=""):
    return (lane, mode, words, stall, nibbles, text)


def write_file(name, drains):
    lines = ["// " + "-" * 76,
             "// %s  Generated by gen_cases.py, do not edit" % name,
             "// " + "-" * 76]
    for number, drain in enumerate(drains):
        if number:
            lines.append("DDDDDDDD")
        for lane, mode, words, stall, nibbles, text in drain:
            lines.append("// drain %d lane %d: %s" % (number, lane, text))
            lines.append("%08X" % (((0xD0 + lane) << 24) | (mode << 16) | len(words)))
            lines.append("%08X" % ((nibbles << 16) | stall))
            lines += ["%08X" % word for word in words]
    lines.append("EEEEEEEE")
    with open(os.path.join(HERE, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    rng = random.Random(20240611)

    # The review cases draw from a generator of their own, so that the
    # other frames stay as they were. One lane of each drain sends during
    # the drain, which then lasts past the SPI access that starts it, and
    # the frames stored before are read back to back.
    review = random.Random(20261222)
    review_drains = [
        [entry(0, EARLY, frame(review, 0x0701, review_c2(review)),
               text="folds behind 14 closes, ties of the largest hit"),
         entry(1, EARLY, frame(review, 0x0702, review_c10(review)),
               text="V merges, accumulators freed by merges, a merge before a gap"),
         entry(2, EARLY, frame(review, 0x0703, review_c5(review)),
               text="140 and 130 hits in a column"),
         entry(3, NORMAL, frame(review, 0x0704, review_c11(review)),
               text="new runs first, merges last")],
        [entry(lane, EARLY if lane < 3 else NORMAL, frame(review, 0x0710 + lane, review_c11(review)),
               text="new runs first, merges last") for lane in range(4)],
        [entry(0, NORMAL, frame(review, 0x0720, review_c5(review)),
               text="140 and 130 hits in a column"),
         entry(1, EARLY, frame(review, 0x0721, review_tracks(review, range(0, 89, 8))),
               text="sixteen clusters apart"),
         entry(2, EARLY, frame(review, 0x0722, review_tracks(review, range(4, 97, 8))),
               text="sixteen clusters apart"),
         entry(3, EARLY, frame(review, 0x0723, review_c11(review)),
               text="new runs first, merges last")],
        [entry(0, EARLY, frame(review, 0x0730, review_chains(review, range(24, 42))),
               text="merges chained through a middle label"),
         entry(1, EARLY, frame(review, 0x0731, review_top_labels(
             review, range(0, 98, 10), [(7 * k) % 15 for k in range(10)])),
               text="sixteen runs merged, highest label on top"),
         entry(2, EARLY, frame(review, 0x0732, review_top_labels(
             review, range(5, 98, 10), [(11 * k + 3) % 15 for k in range(10)])),
               text="sixteen runs merged, highest label on top"),
         entry(3, NORMAL, frame(review, 0x0733, review_chains(review, range(90, 106, 2))),
               text="merges chained through a middle label")],
        [entry(0, EARLY, frame(review, 0x0740, review_scan_carry(review)),
               text="new runs whose zone starts in the upper row of a pair"),
         entry(1, EARLY, frame(review, 0x0741, review_pair_merge(
             review, [(15, 3), (15, 2), (113, 3), (113, 2), (15, 7), (113, 7)])),
               text="labels 6 and k merged in one pair alone"),
         entry(2, EARLY, frame(review, 0x0742, review_high_label(
             review, [(47, 60), (47, 58), (15, 28)])),
               text="label 15 from the bottom pair to the top pair of zones"),
         entry(3, NORMAL, frame(review, 0x0743, review_high_label(
             review, [(31, 60), (3, 4), (7, 12)])),
               text="label 15 from the bottom pair to the top pair of zones")],
    ]

    write_file("columns.hex", [
        [entry(0, NORMAL, frame(rng, 0x0101, one_per_column(rng)), text="one hit per column"),
         entry(1, NORMAL, frame(rng, 0x0102, four_per_column(rng)), text="four hits per column"),
         entry(2, NORMAL, frame(rng, 0x0103, full_columns(rng)), text="full 128-hit columns"),
         entry(3, NORMAL, frame(rng, 0x0104, tall_then_distant(rng)),
               text="tall clusters followed by distant hits")],
        [entry(0, NORMAL, frame(rng, 0x0201, merges_with_queued_hits(rng)),
               text="merges with hits still queued"),
         entry(1, NORMAL, frame(rng, 0x0202, out_of_order(rng)), text="out-of-order columns"),
         entry(2, NORMAL, frame(rng, 0x0203, busy_then_sparse(rng)),
               text="full columns, each followed by one-hit columns"),
         entry(3, NORMAL, frame(rng, 0x0204, too_many_clusters(rng)),
               text="more open clusters than accumulators")],
        [entry(0, EARLY, frame(rng, 0x0301, snake(rng, [60], range(ROWS), 128)),
               text="one hit per column, one cluster"),
         entry(1, EARLY, frame(rng, 0x0302, snake(rng, list(range(10, 14)), range(ROWS), 510)),
               text="four hits per column, one cluster"),
         entry(2, EARLY, frame(rng, 0x0303, snake(rng, list(range(ROWS)), range(4), 510)),
               text="full 128-hit columns"),
         entry(3, EARLY, frame(rng, 0x0304, snake(rng, list(range(ROWS)), range(0, ROWS, 20), 510)),
               text="full 128-hit columns apart")],
    ] + review_drains)

    stalled = frame(rng, 0x0512, clusters(rng, 16))
    write_file("overflow.hex", [
        [entry(0, NORMAL, frame(rng, 0x0510, five_per_column(rng, 520)), text="520 hits"),
         entry(1, LATE, frame(rng, 0x0511, clusters(rng, 20)), text="silent, frame after time-out"),
         entry(1, FOLLOW, frame(rng, 0x0521, clusters(rng, 15)), text="next frame"),
         entry(2, STALL, stalled, stall=7, text="stalled after six hits"),
         entry(2, FOLLOW, frame(rng, 0x0522, clusters(rng, 12)), text="next frame"),
         entry(3, NORMAL, frame(rng, 0x0513, clusters(rng, 30), closed=False), nibbles=3,
               text="no trailer, stray nibbles")],
        [entry(0, NORMAL, frame(rng, 0x0530, clusters(rng, 10)), text="small"),
         entry(3, NORMAL, frame(rng, 0x0533, clusters(rng, 10)), text="small")],
    ])

    write_file("memory.hex", [
        [entry(lane, NORMAL, frame(rng, 0x0400 + 16 * number + lane, clusters(rng, 24)),
               text="small") for lane in range(4)]
        for number in range(3)
    ])

    # Label closure: every pair of the sixteen labels merged once with all
    # sixteen open, a round's eight pairs in one column, and once more with
    # one pair per column. Two rounds more with the pairs in the reverse
    # row order fill the last drain.
    closure = random.Random(20261223)
    closure_frames = []
    rounds = round_robin()
    for together, numbers, reverse in ((True, range(15), False), (False, range(15), False),
                                       (False, range(2), True)):
        for number in numbers:
            pairs = rounds[number][::-1] if reverse else rounds[number]
            closure_frames.append((0x0800 + 0x40 * (2 * reverse + (not together)) + number,
                                   review_closure(closure, pairs, together),
                                   "round %d of sixteen labels, %s" % (
                                       number, "eight merges in one column" if together
                                       else "one merge per column, pairs reversed" if reverse
                                       else "one merge per column")))
    write_file("closure.hex", [
        [entry(lane, NORMAL if lane == len(group) - 1 else EARLY,
               frame(closure, ident, hits), text=text)
         for lane, (ident, hits, text) in enumerate(group)]
        for group in [closure_frames[first:first + 4]
                      for first in range(0, len(closure_frames), 4)]
    ])

    write_file("merges.hex", [
        [entry(lane, EARLY, frame(rng, 0x0600 + lane, merge_bands(rng, 2 + lane)),
               text="a merge per band in odd columns, a new run per band in even ones")
         for lane in range(4)]
    ])


if __name__ == "__main__":
    main()
