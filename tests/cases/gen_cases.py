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
    ])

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

    write_file("merges.hex", [
        [entry(lane, EARLY, frame(rng, 0x0600 + lane, merge_bands(rng, 2 + lane)),
               text="a merge per band in odd columns, a new run per band in even ones")
         for lane in range(4)]
    ])


if __name__ == "__main__":
    main()
