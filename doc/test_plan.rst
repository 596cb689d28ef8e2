=======================
Yaffle-ROC test plan
=======================

1 Testbench
===========

The self-checking top-level testbench drives the die through its ports alone,
as the Yaffle-ROC interface specification defines them, and is written from
the specifications rather than from the RTL. The reference model in model/ is
a SystemVerilog package that is compiled with the testbench. For each run the
testbench hands its stimulus to the model and compares the die's output words,
status bytes and register values with the model's, word for word. Each run has
a watchdog and ends with ``BENCH PASS`` only when all comparisons have matched.

The testbench has twelve runs, the most that sign-off allows. The
first eight passed in the sign-off's bench check on commit b0860dc (seed 1),
and with seeds 2 and 3 in a separate Verilator build. The ``shapes``,
``timeouts`` and ``closure`` runs were added for the mutant check, and the
``merges`` run when the design specification made the column step one cycle
for every column. All twelve pass on the current RTL, whose column step has
the two stages of the design specification, section 5.3. In the bench
check of sign-off run 15 (commit 7018ceb) the twelve runs took 57.3 seconds
together, with ``shapes`` at 13.6 seconds and ``closure`` at 6.0 seconds,
while the checks that ran beside it were building. Built outside sign-off
with its Verilator command line at commit 7018ceb and run one after the
other with nothing else running, the twelve runs took 32.3 seconds before the drains of
section 1.6 were added and 33.9 seconds with them, with ``closure`` going
from 2.9 to 4.0 seconds. Sign-off asks for under 40 seconds. On the frozen
RTL of release 1.2, built the same way at commit f04c52a, whose bench is that
of 911f2b1, the twelve runs took 55.3 seconds of CPU time one after the other.
With the clock gate checker bound inside the bench (commit 38b62e8, section
3) they took 91.9 seconds, and sign-off's bench check on that commit noted
94 seconds beside its other builds.

1.1 Runs
--------

The runs are listed below. Each is selected by ``+test=NAME``, and the
directed runs cover the cases of the Yaffle-ROC design review record named in
the first column.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 14 36 40 10

   * - Run
     - Stimulus
     - Checked against the reference model
     - Status
   * - ``workload`` (R2, R4, R14)
     - The class memories are filled and the charge-table words in use are
       loaded over SPI. Three trains follow, each with an in-train idle window
       with the links stopped and a drain of four complete 512-word frames (a
       header, 510 hits and a trailer) whose clusters average three pixels.
     - All output words with their ``olink_frame`` markers and CRC words, the
       frame order of each lane, ``DRAIN_COUNT``, ``DRAIN_CYCLES`` under
       2,600, the counters, ``STATUS`` and the front-end control sequence.
     - passes
   * - ``mbist`` (R8, R10)
     - BIST with all links in reset, a memory command during BIST, starts
       with a lane out of reset and during a drain, then the memories loaded
       again and a drain. Three starts follow whose bit 23 is sampled 35, 25
       and 15 ns before the last byte of a 453-word drain output.
     - ``BIST_STATUS``, ``BIST_CYCLES``, ``scan_out[0]`` and ``scan_out[1]``,
       status ``A2`` and ``A4``, ``REFUSED``, and the drain after the run.
       A start near the end of the output gives ``A4`` with ``REFUSED`` set
       and no run, or ``A1`` and a run.
     - passes
   * - ``resets`` (R5, R6, R17)
     - ``rst_n`` in mid-drain, an SPI access across the rise of ``rst_n``, an
       access during reset, frames started as soon as ``LANE_READY`` reads
       high, and accesses cut after 4, 23, 24 and 30 bits each followed at
       once by a full one.
     - The interrupted access ignored, status ``00`` and a low ``spi_miso``
       in reset, the first access 6 us after ``rst_n`` served, cut writes
       taking effect only from bit 23, and a drain after the resets.
     - passes
   * - ``lane_resets`` (R5)
     - Each ``LINK_RESET`` bit set while its lane's frame is read, then
       cleared, and a frame started as ``LANE_READY`` shows.
     - The lane-reset flag, the other lanes' frames and ``LANE_READY``.
     - passes
   * - ``columns`` (R1, R3, R11, R15, C2, C5, C10, C11)
     - One, four and 128 hits per column, a tall cluster then a distant hit,
       merges with hits still queued (transitive ones too), an out-of-order
       column, full columns each followed by eight one-hit columns, at least
       25 open clusters, and a drain of stored frames at full rate. Five
       drains of review cases follow (section 1.4).
     - All records; ``DROP_ORDER``; the cluster flag and a non-zero
       ``DROP_CLUSTER`` for any ``ACC_COUNT`` from 12 to 24; ``DRAIN_CYCLES``
       within 16 cycles of the words read for the drain at full rate.
     - passes
   * - ``overflow`` (R7, R16)
     - A 520-hit front end, a silent front end, a front end that pauses past
       the time-out in mid-frame, a frame without a trailer, and the frames
       that follow in the next drain.
     - The overflow flag and a count of 10, ``DROP_OVERFLOW``, the empty
       time-out frame, the rest of the timed-out frame discarded, the next
       frame received, and ``fe_drain`` falling.
     - passes
   * - ``memory`` (R18, R19)
     - Reset values, error cases, memory read-back, commands during a drain,
       ``train_end`` and ``DRAIN_START`` during a drain, a fill that holds off
       a drain, ``POWER_PULSING`` at 0, and ``CONTROL.INJECT``.
     - Status ``A1``, ``A2`` and ``A4``, memory contents, ``scan_out[2]`` in
       the launch period of each control change, and one ``fe_clk`` period
       for each pulse.
     - passes
   * - ``random``
     - Three drains of random frames with clusters of up to nine pixels,
       merges and repeated pixels, some frames stored before the drain. Two
       drains of dense frames follow, with 300 to 510 hits in one to three
       bands of rows filled at 30% to 60%, whose edges wander by a row.
       Runs there often touch several runs of the previous column, so merges
       chain through a column and U shapes close. A dense frame that the
       model clusters with drops at 12 accumulators is drawn again.
     - All output frames, every record field by field.
     - passes
   * - ``shapes``
     - Pairs of runs split by one to three empty rows at every row position,
       tall runs of 24 to 128 rows, comb and U shapes, dense random columns,
       and a frame whose upper runs are dropped for lack of accumulators.
     - All records, and ``DROP_CLUSTER`` within the range that the allowed
       accumulator counts give.
     - passes
   * - ``timeouts`` (R16)
     - Four rounds with a short time-out and a normal drain on every lane
       after each. In the first two, two front ends (lanes 0 and 1, then 2
       and 3) are closed while still sending and stop their link clocks
       after the frame, and the other two lanes hold the drain open with 510
       one-pixel frames. In the last two, all four are closed while sending
       and their clocks run on, with send times half a word apart between
       the rounds. A last round drains lane 0 alone four times from
       ``train_end`` at ``TIMEOUT`` 20, with the trailer sampled 52 to 82 ns
       before the time-out and the link clock stopped after the frame.
       After a further time-out on lane 0, once with the trailer just
       before it and once on a silent lane whose clock stays stopped, so
       that the discard request is withdrawn, lane 0 stores a second frame
       in the next drain while a late lane 1 frame holds it open, and the
       drain after must read that frame whole. Eight drains follow at
       ``TIMEOUT`` 20 with a 480-pixel frame stored on lane 1 and lane 0's
       clock running, in which lane 0 sends a 12-hit frame whose last
       nibble is sampled from 85 ns before to 45 ns after the time-out, and
       a one-hit frame right behind it.
     - The time-out frames, the discarded rests, the end of the drain with a
       lane that acknowledged the discard and then stopped, and the next
       drain's frames. In the last rounds the trailer never appears alone,
       a frame whose last nibble came 5 ns or more before the time-out is
       read whole, and the frame behind it is read whole by the next drain.
     - passes
   * - ``merges``
     - Four frames of 510 hits, one per lane, stored before the drain. Each
       has eight bands of five rows, and in each band one cluster runs
       through every column. Even columns add a one-pixel new run two rows
       from it, and odd columns place the cluster's pixel between the two,
       which merges the new run into the cluster. The new run alternates
       above and below the cluster.
     - All records, and ``merge_cycles`` within the bound of section 1.3.
     - passes, ``merge_cycles`` 2,060
   * - ``closure``
     - Eight drains of four frames from tests/cases/closure.hex (section
       1.5). Each frame opens sixteen clusters, one per column, so that the
       cluster opened in column k takes label k, and then merges the eight
       pairs of one round of a round-robin of the sixteen labels, which are
       row neighbours. Fifteen frames merge a round's eight pairs in one
       column, seventeen merge one pair per column while the other clusters
       go on. A probe drain then finds the die's accumulator count N, and a
       drain of pool edges and drains of frames built for N follow
       (section 1.6). A last drain, with class 0 and charges of 100, 1,000
       and 4,095 at ToT 5 to 7, has runs that touch a dropped pixel beside
       one or two clusters.
     - All records, and the counters after each drain. One count N for all
       four probe frames, and for the pool edges and the dropped pixels the
       planned records, trailer flags and ``DROP_CLUSTER``.
     - passes

The checks added to ``random``, ``timeouts`` and ``merges`` were each seen to
fail once. The ``merges`` run failed on the RTL of commit e70b55a, whose step
took extra cycles for merges and new runs. A column stage whose
pending folds are not retargeted by a later merge in the same column passed
every other run and failed the dense drains of ``random``. The new rounds of
``timeouts`` failed on copies of the hit reader with the two discard
mutants of section 3 placed in each lane in turn. The drains with a frame
right behind the timed-out one failed on the RTL of commit 82c5175 at seed
1, with 20 errors: at 25 and 45 ns the first frame came out closed by the
time-out and the frame behind it never arrived, and the run reached its
watchdog in the third drain (that run had six of the eight margins).

1.2 Figures
-----------

The testbench prints the figures below as ``FIGURE NAME N`` lines. The first
two are held by the specification's limits, ``merge_cycles`` by the bound of
section 1.3, and the window bounds give the idle power script its two windows.
On commit b0860dc the workload printed ``drain_cycles`` 2,126 and the mbist
run ``mbist_cycles`` 10,251. On commit e70b55a the merges run printed
``merge_cycles`` 2,692, and at ``ACC_COUNT`` 16 (release 1.0) 2,060, with
``drain_cycles`` 2,122. In run 15 the workload printed ``drain_cycles`` 2,100,
the merges run ``merge_cycles`` 2,060 and the mbist run ``mbist_cycles``
10,251.

.. list-table:: Printed figures
   :header-rows: 1
   :widths: 22 12 52 14

   * - Figure
     - Run
     - Meaning
     - Limit
   * - ``drain_cycles``
     - ``workload``
     - The largest ``DRAIN_CYCLES`` of the workload's drains, read over SPI.
     - under 2,600
   * - ``merge_cycles``
     - ``merges``
     - ``DRAIN_CYCLES`` of the merge drain, read over SPI.
     - words read plus 16, that is 2,064
   * - ``mbist_cycles``
     - ``mbist``
     - ``BIST_CYCLES`` of the completed March run over all ten macros.
     - under 40,000
   * - ``idle_start_ns``, ``idle_end_ns``
     - ``workload``
     - The in-train window of the second train, from the rise of
       ``train_start`` to the rise of ``train_end``.
     - none
   * - ``drain_start_ns``, ``drain_end_ns``
     - ``workload``
     - The sustained-drain window of the second drain, from the last trailer
       sent on the links to the fall of ``fe_drain``.
     - none

1.3 Bound of merge_cycles
-------------------------

The pipeline takes one hit per cycle, and the column step labels a column in
one cycle whatever its merges and new runs (Yaffle-ROC design specification,
sections 5.2, 5.3 and 6.1). The merge frames are stored before the drain
starts, and their W = 2,048 words are read back to back, so the figure stays
close to W. The terms of the bound are listed below.

.. table:: Terms of the merge_cycles bound

   ============================ ============ ==================================================
   Term                         Cycles       Reason
   ============================ ============ ==================================================
   reads, first to last         W - 1        one word per cycle
   three changes of lane        3 x 5        five cycles for the last read of a frame, the
                                             choice of the next complete frame and its first
                                             read, since no figure is specified
   credit                       0            a read waits only while fewer queue entries are
                                             free than the 7 hits in flight, and with a
                                             one-cycle step the queue holds about two columns,
                                             at most 32 of its 144 entries here
   output FIFO reserve          0            92 output words in all, far from the 72-word
                                             reserve of the 512-word FIFO
   sum                          W + 14       2,062
   bound                        W + 16       2,064, as for the full-rate drain of ``columns``
   ============================ ============ ==================================================

Each band gives 3 hits, one merge and one new run in two columns, so the
drain has 8 merges in every odd column, 8 new runs in every even column and
about 85 pairs of columns. Every freed accumulator is allocated again in the
column after its fold. At ``ACC_COUNT`` = 16 all sixteen accumulators are open
after every even column. With fewer, some new runs are dropped and the
records are compared with the model at the die's count, as for any frame
with drops.

The queue hides a slow step until its backlog passes the 137 entries that
the credit lets the reads run ahead of the accumulators. A step that takes
three more cycles for each merge and one more for each further new run needs
2 + 24 + 7 = 33 cycles for the 24 hits of two columns, or 41 if each fold
also takes a hit cycle, which over the drain is a backlog of 765 to 1,445
cycles. A trial drain of four such frames with two parallel clusters in each band,
and so no merges or new runs, read its 2,048 words in 2,060 cycles on the
RTL of commit e70b55a.

Note that the run holds the step to the pace of the hits rather than to one
cycle. At 12 hits per column on average, a step of up to about 12 cycles per
column still passes. A pixel joins at most two clusters, so no frame can have
more merges in a column than hits.

1.4 Review cases
----------------

The last five drains of ``columns`` hold the cases of the design review
record that name that run, and further column-stage cases written against
the mutant survivors of section 3. Their frames come from
tests/cases/gen_cases.py with a generator of their own, and every hit has its
own time, so the time field of a record names the hit that was kept. The
records are compared with the reference model one by one, as in every run.

Lane 0 reads the charge-table fill (333) for even rows at any ToT, and class
5 for odd rows, whose ToT 0 to 5 give 175 + 40 x ToT. Ties of the largest hit
are built from these values. The other lanes see equal charges for every
hit of the review frames except in the 140-hit frame.

.. list-table:: Review cases in ``columns``
   :header-rows: 1
   :widths: 12 48 40

   * - Case
     - Frame
     - Expected
   * - C2
     - Sixteen one-row runs (rows 1, 3, ... 31 at column 40, and rows 0, 2,
       ... 30 at column 100), of which two go on for one column while the
       other 14 close. The next column's hit between the two merges them,
       with the fold queued behind the 14 closes, and one hit per column
       follows in the merged cluster for 11 to 18 columns. At column 40 the
       upper run's largest hit (375) is larger than the lower run's, and
       later hits of 375 tie with it. At column 100 both runs hold 333 and a
       later 375 replaces the kept hit.
     - At column 40 the record keeps the time of the upper run's 375 hit,
       at column 100 that of the first later 375 hit. ``coff`` and ``row``
       as for a fold made before the later hits.
   * - C5
     - A column of 140 hits (rows 0 to 63 twice, then rows 64 to 75), a
       column of 130 hits with a hit of a lower column among them, and a
       column of exactly 128 hits, each followed by more columns. The frame
       is read once from the buffer before the drain and once while it
       arrives.
     - Rows 64 to 75 and the last two hits of the 130 dropped, 15 counts
       in ``DROP_ORDER`` for each frame with the order flag, nothing
       dropped from the 128-hit column, and the drain ends.
   * - C10
     - Column 0 with rows 0-1 and 10-20, column 1 with rows 2-9 and 15-20,
       column 2 with row 20, column 3 with rows 20 and 100, and the same V
       moved up by 16, 17, 30 and 60 rows.
     - One cluster for the V with every hit of columns 2 and 3 in it, and
       the run at row 100 as a cluster of its own.
   * - C11
     - Six one-row runs at rows 10, 14, 30, 34, 50 and 54 for the first
       three columns, and at the end of the frame V merges at the same rows
       in its last two columns. Three such frames are stored on lanes 0 to
       2 and read back to back, and a fourth arrives on lane 3 during the
       drain, before the next drain's stored frames.
     - Six separate records for the first columns of every frame.
   * - Free accumulators
     - A merge at column 1 (rows 11-13 joining 10 and 14), a new run at
       column 2, and a run at column 3 that merges it with cluster 2. All
       charges are equal. A merge in the last column before a gap is
       followed by new runs at the same rows.
     - The merged-away accumulator 1 is not free at column 2, so the new
       run takes 3 and the record keeps cluster 2's first hit. After the
       gap the new runs stay apart.
   * - Survivors
     - Sixteen clusters apart for two columns, with every second one going
       on in the third; chains that merge a top cluster into a middle one
       and the middle one into a bottom one a column later, at rows 24 to
       41 and 90 to 105; sixteen new runs with the highest label at the top,
       merged by one run from a lower rank, at every tenth row.
     - All records.
   * - Scan carry
     - Cluster A in the last pair of a block of eight pairs, and above it,
       past three or more empty rows, a new run of rows 2p+2 to 2p+5 whose
       zone starts in the upper row of pair p. Pairs p+1 and p+2 join, pair
       p does not. p runs over pairs 17 to 22 and 41 to 46.
     - A new cluster for each run, with no hit in A.
   * - One pair with two labels
     - Label 6 and label k (2, 3 and 7) at rows 2p-2 and 2p+1 of one
       column, with p = 7 and 56, and a run at rows 2p-1 to 2p in the next.
       Fillers at rows 30 and up hold the labels below, and the filler of
       the lower of the two labels closes two columns before, so that the
       new runs take labels 6 and k. Pair p alone holds both labels.
     - One cluster for the three pixels.
   * - Label 15 across the OR scan
     - Fourteen fillers away from the zone and one cluster at the upper row
       of pair t, then a new pixel at the upper row of pair b, which takes
       label 15, and a run from row 2b+2 to 2t that merges them. (b, t) is
       (47, 60), (47, 58), (15, 28), (31, 60), (3, 4) and (7, 12): at level
       L of the segmented OR, pair t of an upper half takes pair b, the last
       of the lower half.
     - One cluster for each zone.

The testbench reads a case file into 8192 words, and ``columns.hex`` now
holds 8189. Further cases need a larger array in the testbench or a file of
their own, as the label-closure frames of section 1.5 have.

One lane of each review drain sends its frame during the drain, which keeps
the drain open past the SPI access that starts it and leaves the 16-cycle
bound of ``DRAIN_CYCLES`` to the full-rate drain. In a trial with all four
frames stored, four copies of the C2 frame took 41 cycles more than the
words read and four copies of the C5 frame 63 cycles more. The
specifications give no bound for such frames.

1.5 Label closure
-----------------

The ``closure`` run drains tests/cases/closure.hex as ``columns`` drains its
file. The frames come from gen_cases.py with a generator of their own, so
the other case files stay as they were. The file holds 6,940 words in 32
frames and 8 drains. One lane of each drain sends during the drain and the
other three are stored before it.

Every frame opens sixteen one-row clusters four rows apart, one new cluster
in each of columns 0 to 15, and every open cluster has one hit in each
column. The cluster opened in column k therefore takes label k, and the
order of the labels along the rows is chosen so that the two labels of
each pair of one round of a round-robin of the sixteen labels are row
neighbours, four rows apart, with the lower of the two drawn at random.
A run over the three rows between the two merges them. In the fifteen
frames that merge a round in one column, every one of the 120 pairs of
labels is merged once while all sixteen labels are open; in the frames with
one merge per column, the labels merged away in earlier columns are no
longer open.

.. list-table:: Frames of ``closure``
   :header-rows: 1
   :widths: 14 46 40

   * - Frames
     - Merges
     - Expected
   * - Rounds 0 to 14, drains 0 to 3
     - All eight pairs of the round merged in column 16, then one hit per
       merged cluster in column 17.
     - Eight cluster records, one for each pair.
   * - Rounds 0 to 14, drains 3 to 7
     - One pair per column from the bottom pair up, in columns 16 to 23,
       with every other open cluster going on, then one hit per merged
       cluster.
     - Eight cluster records, one for each pair.
   * - Rounds 0 and 1, drain 7
     - As above, with the pairs in the reverse row order.
     - Eight cluster records, one for each pair.

The frames drop clusters only with fewer than sixteen accumulators, so the
run does not require a non-zero ``DROP_CLUSTER`` at its end; the counters
are checked against the records after each drain as in ``columns``.

The die has twelve accumulators (``ACC_COUNT`` = 12), so these frames do
drop clusters: the run ends with ``DROP_CLUSTER`` at 580 (0 at 16). The
clusters opened after the twelfth find no free accumulator, and the merges
that the run makes are those among the twelve labels that are open. The
run therefore no longer merges each of the 120 pairs of sixteen labels, and
pairs that hold a label from 12 to 15 are not exercised. The drains of
section 1.6 follow in the same run and are built for the die's count.

1.6 Frames sized to the accumulator count
-----------------------------------------

``ACC_COUNT`` may be 12 to 24, and the testbench learns the die's count N
from the ports. After the drains of closure.hex the ``closure`` run drains
four probe frames, then four pool edges, then frames that it builds for N.
No case file holds these frames. Their hits are drawn with random ToT and
time, and each frame is compared with the model at N alone.

Each probe frame opens more one-row clusters than 24 accumulators hold, so
that its records match the model at one count only. The run takes N from
lane 0 and fails unless every lane matches that count and no other. The
counters check after the drain then holds ``DROP_CLUSTER`` to the model's
drops at N. The probes are listed below.

.. list-table:: Probe frames
   :header-rows: 1
   :widths: 10 60 30

   * - Lane
     - Frame
     - Drops
   * - 0
     - 32 runs at rows 0, 4, ... 124 of column 0
     - 32 - N
   * - 1
     - 26 runs at rows 1, 6, ... 126 of columns 10 and 11, so that the runs
       of column 11 touch dropped pixels
     - 2 x (26 - N)
   * - 2
     - 13 runs at rows 0, 8, ... 96 of column 0 that go on in column 1,
       with 13 new runs at rows 4, 12, ... 100 there
     - 26 - N
   * - 3
     - 25 runs at rows 2, 7, ... 122 of column 127
     - 25 - N

The pool edges use one-row clusters at rows 2, 6, 10, ... 4N - 2, one per
accumulator, and a new run between two of them needs an accumulator of its
own. Their records and drops are planned in the testbench and checked
against the model, against the received trailer of each lane (flag bit and
record count) and against ``DROP_CLUSTER``, which is cleared before the
drain and must read 5 after it.

.. list-table:: Pool edges
   :header-rows: 1
   :widths: 8 56 12 12 12

   * - Lane
     - Frame
     - Records
     - Drops
     - Flag
   * - 0
     - N clusters for three columns, and one more new run in column 1
     - N
     - 1
     - set
   * - 1
     - N clusters, of which one misses column 1 and closes. Its
       accumulator is taken by a new run in column 2, and a new run in
       column 3 is dropped. After a gap, N - 1 clusters and two new runs in
       one column, of which the lower takes the last accumulator.
     - 2N + 1
     - 2
     - set
   * - 2
     - N clusters, of which the first two merge in column 1. New runs in
       columns 1 and 2 are dropped, since the accumulator merged away is
       not free in the column after its merge, and the new run of column 3
       takes it.
     - N
     - 2
     - set
   * - 3
     - N clusters for three columns and nothing more
     - N
     - 0
     - clear

The frames built for N are listed below. Each case ends with an empty
column, so that every accumulator is free for the next case, and the cases
are packed into frames of at most 500 hits, four frames a drain. At 12
accumulators they fill 7 frames, at 16 they fill 12 and at 24 they fill 29.

.. list-table:: Frames built for N accumulators
   :header-rows: 1
   :widths: 16 54 30

   * - Cases
     - Frame
     - Reaches
   * - All pairs
     - One case for each round of a round-robin of the N labels, with one
       label alone in each round when N is odd, so that every pair of
       labels is merged once while all N labels are open. Pair i lies at
       rows b + 8i and b + 8i + 4 with b drawn for the round, and the lower
       row of each pair is drawn. The labels open in as few columns as keep
       each column's new labels in row order. A run over the three rows
       between each pair merges all pairs in one column, and each merged
       cluster goes on for four columns at the row of the label merged
       away.
     - The label closure and the code maps for every pair of labels.
   * - Carried labels
     - Each label from 1 to N - 1 opens at row 2p, one column after a
       cluster at row 2p - 4 and fillers that hold the labels below it. A
       run from row 2p - 3 to 2p merges the two, and the cluster then goes
       on at row 2p + 1 for six columns, for p = 61 and p = 2.
     - The window codes of pair p, whose code names the label merged away
       for longer than the two maps hold it.
   * - OR scan nodes
     - Label 7 and label N - 1 open at the upper row of pair b after fillers
       and a cluster at the upper row of pair t, and a run from row 2b + 2
       to 2t merges them. (b, t) is (47, 60), (47, 58), (15, 28), (31, 60),
       (3, 4) and (7, 12).
     - The node of level L of the zone sets' OR scan at which pair t of an
       upper half takes pair b, the last of its lower half. Pair t alone
       holds both labels.
   * - Highest label pairs
     - Label N - 1 with each other label k, held by pair p alone for p = 56
       and p = 7. Fillers hold labels 0 to N - 2, the filler of k closes,
       new runs at rows 2p - 2 and 2p + 1 take k and N - 1, and a run at
       rows 2p - 1 and 2p merges them.
     - Every adjacency term of label N - 1 in pairs 56 and 7.

All twelve runs pass on copies of the RTL with ``ACC_COUNT`` set to 16 and
to 24, built and run with the sign-off's Verilator command line outside
sign-off. The probe found 16 and 24 accumulators there, and no frame showed
a difference between the model and the RTL at 12, 16 or 24.

1.7 Clock gate outputs
----------------------

The Yaffle-ROC design specification, section 7.5, states that the output of
every clock gate rises only at a rising edge of ``clk`` at the pad and is low
while ``clk`` is low, and that the drain branch is stopped inside a train
that begins after the previous drain. The testbench sees only the ports, so
these rules are checked by a project script (section 4) that builds the
testbench inside a harness of its own, ``gate_tb``, and binds a checker to
every instance of the kit clock gate cell ``sg13g2_slgcp_1``.

The checker counts itself at time zero, and the harness prints the count at
1 ns. At each rising edge of a gate's output the testbench's ``clk`` must be
high, and at each falling edge low. The clock generator changes ``clk``
before any logic that follows it is evaluated, so a gate on the core clock
finds ``clk`` already at its new level, and a gate on an inverted clock finds
it at the opposite level. The drain gate is the instance whose path holds
``u_gate_drain``. In the ``workload`` run its rising edges are counted from
the end of each ``train_start`` pulse to the rise of ``train_end``.

A bound checker cannot stand in the testbench itself. Sign-off's design
check refuses a bench that reaches inside the design and reported the
``bind`` line of the first version of this checker as such a place (run 20,
section 3). Sign-off's gate-level runs also flatten the kit cells, so there
the same checker found 0 of the 163 gates.

2 Gate-level runs
=================

Sign-off repeats all runs on the synthesized netlist and on the final routed
netlist, without delays, from three random starts and from all ones. Memories
and uninitialised variables start filled, so the testbench judges no output
before reset has acted. Inputs that only the netlist has are held at 0, and
the testbench keeps ``test_mode`` low. Both sets of runs are planned.

3 Coverage and mutants
======================

Coverage and mutants are run by sign-off on the RTL. The bars are listed
below.

.. table:: Coverage and mutant bars

   =============== ================================================================ =========
   Check           Bar                                                              Status
   =============== ================================================================ =========
   coverage        90% of the RTL's lines and branches over all runs together       98.8, 97.0
   mutants         26 of 30 caught over all modules and 14 of 20 in control logic   26 and 19
   =============== ================================================================ =========

A mutant is caught when a run fails or hangs. Mutants run in CI from the first
landing whose testbench passes, and coverage from RTL freeze on. A survivor is
answered with a better test.

The draw on commit e70b55a left seven survivors. Two of them, the discard
mutants of the hit reader, are answered by the ``timeouts`` rounds, in which
lanes 2 and 3 are timed out as well as lanes 0 and 1. The other five change
nothing that the ports can show, for the reasons given for their
counterparts in the table below.

The draw on the current RTL, with the same seed, is listed below. The check
of the eleven runs before the review cases caught 22 of 30 mutants of the
first set and 19 of 20 of the second. Mutants 10 and 31 are caught by
``merges`` and ``random``. The review cases of ``columns`` were run against
the four column-stage survivors (0, 1, 9 and 15) and caught none of them.
The cases of the fifth review drain catch mutants 1, 9 and 15, each by one
frame of that drain, and the ``closure`` run catches mutant 0, on a bench
built on the mutated netlist. With the twelve runs the sign-off check of
run 10 (181c506) caught 26 of 30 mutants of the first set (survivors 11,
12, 14 and 21) and 18 of 20 of the second (survivors 96 and 104), at
``ACC_COUNT`` 16.

At ``ACC_COUNT`` 12 (release 1.1) the same draw catches 23 of 30 of the
first set, below the bar of 26, and 19 of 20 of the second (run 14 and the
CI run of the same commit). Mutants 1, 15 and 30 survive there besides 11,
12, 14 and 21, and 96 survives in the second set. Mutant 1 holds a zone-set bit
at 0 in the adjacency, 15 a bit of the zone sets' segment OR, and 30 a
window-code comparison. The frames that
caught them at 16 open sixteen clusters, and at 12 every cluster beyond the
twelfth is dropped, so none of the frames reached them there.

The drains of section 1.6 answer these three. Mutant 1 holds bit 11 of pair
56's zone set at 0 in the adjacency term of labels 4 and 11 alone, mutant 15
holds bit 7 at 0 at the output of the level-4 node of pair 60 in the zone
sets' OR scan, and mutant 30 holds bit 4 of pair 61's window code at 1 in
its comparison with label 9, so that a code of 9 there is never mapped.
Each was run on a bench built on the mutated netlist, and each failed the
``closure`` run in one sized frame: mutant 1 a frame of highest label pairs
(one record too many), mutant 15 a frame of OR scan nodes (one record too
many) and mutant 30 the frame of labels carried at pair 61 (a record split).
The ``closure`` run with no mutant on passed on the same netlist.

In sign-off run 15 (commit 7018ceb) the same draw caught 26 of 30 mutants of
the first set and 19 of 20 of the second, at ``ACC_COUNT`` 12. The coverage
check of that run reached 98.8% of the RTL's lines (1,989 of 2,013) and 97.0%
of its branches (848 of 874). The survivors are listed below.

.. list-table:: Survivors at ``ACC_COUNT`` 12 (release 1.1)
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Answer
   * - 1
     - ``u_column`` zone-set bit 95 (label 11 of pair 56) stuck at 0 in
       the adjacency term of labels 4 and 11
     - ``closure``, highest label pairs at pair 56 with label 4.
   * - 15
     - ``u_zone_sets`` bit 7 of the OR at level 4 of pair 60 stuck at 0
     - ``closure``, OR scan node (47, 60) with label 7.
   * - 30
     - ``u_column`` bit 4 of pair 61's window code stuck at 1 in the
       comparison with label 9
     - ``closure``, label 9 carried at pair 61.
   * - 11
     - ``u_hitbuf0`` collar write command without reset
     - None. The command register loads a cleared command at the first
       clock after reset, and the macro reads its BIST write pin only while
       the BIST enable, which is reset, is high.
   * - 12
     - ``u_hitbuf0`` read capture enable stuck at 1
     - None. The macro's read data changes only at a read, so capturing it
       in every cycle gives the capture row the same value.
   * - 14
     - ``u_clk_rst`` drain gate hold counter, bit 3 inverted
     - None in the testbench. The drain clock branch then runs eight
       cycles in nine between drains, which only the idle power figure
       shows (section 4).
   * - 21
     - ``u_spi_slave`` read data shifted out in writes
     - None. The register block answers every write with zero data
       (``spi_rdata`` is 0 when ``spi_write`` is set), so the shifted bits
       stay low.
   * - 96
     - ``u_olink_tx`` ready word left out of the idle flag (control draw)
     - None. The flag feeds only the BIST interlock, which also needs the
       drain to have ended. It then differs only in a cycle in which a word
       is ready, the serialiser idle and the FIFO empty, and after a drain
       no word enters the FIFO, whose last word is the CRC word that
       follows its trailer while the serialiser is still sending.

The register clock gates of release 1.2 (Yaffle-ROC design specification,
section 7.4) changed the RTL, and with it the sign-off draw. On the frozen
RTL of release 1.2 (commit 911f2b1, ``signoff run --only mutants``) the draw
caught 25 of 30 mutants of the first set, below the bar of 26, and 19 of 20
of the control set. The sign-off command proved one further mutant
equivalent and drew another in its place: bit 6 of one sum of the new-start
prefix count stuck at 0, which no column can set. Mutants 11, 12 and 14 are
those of release 1.1, 22 is the same SPI path as 21 there, and 97 is the
same idle flag as 96. Mutant 18 is new, and it is the one that takes the
draw below the bar.

.. list-table:: Survivors on the RTL of release 1.2
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Answer
   * - 18
     - the clock of hit queue word 93's gate inverted (reported at pin
       ``CLK`` of ``g_queue_word[93].u_gate.u_cell``)
     - None at the ports. The word's gate then opens on the falling edge of
       the cycle in which its enable is high, when the write bus already
       holds that cycle's word, so the word stores the same value half a
       cycle early. The two differ only if a stage uses the word in the
       cycle in which it is written. The occupancy builder and the take
       stage read only entries counted as written (``build_count``,
       ``queue_count``), and an entry returns to the hit reader's credit
       (``queue_space``) only after its take, so no stage uses a word in
       its write cycle. Caught by the clock gate check of section 1.7.
   * - 14
     - ``u_clk_rst`` drain gate hold counter, bit 3 inverted
     - None at the ports, as in release 1.1. Caught by the clock gate
       check's count of drain gate edges inside the ``workload`` trains.
   * - 11, 12
     - as at ``ACC_COUNT`` 12 below
     - As below.
   * - 22
     - ``u_spi_slave`` read data shifted out in writes
     - As mutant 21 below.
   * - 97
     - ``u_olink_tx`` ready word left out of the idle flag (control draw)
     - As mutant 96 below.

Three checks were tried against mutant 18.

1. The clock gate checker of section 1.7 was first bound inside the
   testbench itself (commit 38b62e8). ``signoff run --only
   bench,gatesim,coverage,mutants`` on that commit caught 27 of 30 of the
   first set and 19 of 20 of the control set, with mutant 18 failing the
   ``merges`` run at 5 ns on the first falling edge of ``clk``:

   .. code-block:: text

      5.0 ns  ERROR clock gate yaffle_roc_tb.dut.u_core.u_column.g_queue_word[93].u_gate.u_cell.u_gate_check fell with clk at the pad 1 since 5.000 ns

   and mutant 14 failing the ``workload`` run on the drain gate's edges
   inside the trains. The same bench failed sign-off twice, though. Its
   design check refuses a bench that reaches inside the design, and named
   the ``bind`` line. Its gate-level runs flatten the kit cells, so the
   checker found 0 of 163 gates there and every run failed on its count
   line. The bench went back to that of 911f2b1 (commit 9ae44b7).
2. The same checker runs as a project script around the unchanged
   testbench (``make check-gates``, commit 05193bc). It passes the twelve
   runs on the RTL, fails every run on a copy of ``roc_column`` whose word
   93 gate takes the inverted clock (86 faults in ``workload``), and fails
   ``workload`` on a copy of ``roc_clk_rst`` with bit 3 of the drain hold
   count inverted (1,336 drain gate edges inside the trains). Sign-off's
   mutant check does not run project scripts, so its figure stays at 25 of
   30.
3. A test at the ports was sought for any one of the five survivors, which
   would bring the draw to 26 without mutant 18. This was done by reading
   the RTL against the interface specification, not by a run. Mutant 18
   stores the same word half a cycle early, and every driver of the queue's
   write bus and enables is a register of the drain branch, so no clock
   waveform at the pad changes what the word holds when it is read. Mutant
   14 runs the drain branch inside trains, but the frame order and the lane
   ready flags are kept on the always-on branch, and the drain timer and
   counters restart at each drain start, so no port changes. Mutant 22
   shifts out the answer data in writes, which the register block sets to
   zero for every write; a stale acknowledge from the previous read would
   need ``spi_cs_n`` high for under about 40 ns, against 100 ns in the
   interface specification. Mutants 11 and 12 are answered as below.

The best figure for sign-off's draw on the frozen RTL is therefore 25 of 30,
held there by mutant 18, which only the gate's own output shows in a
zero-delay run, and by mutants 11, 12, 14 and 22, which change no port. The
mutant item stands in tb/pending, and release 1.2 cannot pass the release
bars with this bench and this RTL.

On the first gated RTL (commit 53e3cbd) the draw caught 24 of 30, with the
prefix-count mutant above as an undecided survivor; that RTL was changed in
form only before the freeze (the record of run 18).

.. list-table:: Survivors at ``ACC_COUNT`` 16 (release 1.0)
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Answer
   * - 0
     - ``u_closure`` one operand of one AND term of the Warshall steps stuck
       at 1, so that a merge of two labels joins a third one
     - ``closure``, the two frames of round 11: lane 3 of drain 2 (eight
       merges in one column) and lane 2 of drain 6 (one merge per column)
       each give seven cluster records for eight. The frames of sixteen
       open clusters with no merge in ``columns`` do not catch it, since
       the third label is joined only while a pair that holds the stuck
       term's other two labels is merged.
   * - 1
     - ``u_column`` one zone-set bit stuck at 0 in the adjacency (reported as
       label 6 of pair 7)
     - ``columns``, lane 1 of the fifth review drain: label 3 at row 110 and
       label 6 at row 113, merged by a run at rows 111 and 112. The bit is
       that of label 6 in pair 56, the mirror of pair 7. Merges through
       more than one pair, as in the earlier frames, keep the labels in a
       second pair's set.
   * - 9
     - ``u_scan_forward`` join of row 18 stuck at 1 in the block prefix
     - ``columns``, lane 0 of the fifth review drain: the new run at rows
       38 to 41 takes A's label at pair 20. The stuck term is row 18's join
       as read by row 19, so a zone that joins pairs 19 and 20 but not 18
       takes the carry of the block below.
   * - 15
     - ``u_zone_sets`` one OR of the segment scan, bit 15 stuck at 0
     - ``columns``, lane 2 of the fifth review drain: label 15 at pair 47
       merged with a label at pair 60 is lost at the level-4 node of pair
       60. Found by running every node of the scan on the mutant.
   * - 10
     - ``u_cluster_acc`` bit 5 of the fold source's last column stuck at 0
     - ``merges``, whose folds queue behind each other. The C2 frames of
       ``columns`` do not catch it.
   * - 31
     - ``u_column`` code-map compare of pair 18 stuck
     - ``random`` dense frames.
   * - 11
     - ``u_hitbuf0`` collar write command without reset
     - None. The BIST branch runs during reset and loads the command's
       cleared value, and the macro ignores the BIST port while its BIST
       enable is low.
   * - 12
     - ``u_hitbuf0`` read capture enable stuck at 1
     - None. The macro's read data changes only at a read, so capturing it
       in every cycle gives the capture row the same value.
   * - 14
     - ``u_clk_rst`` drain gate hold counter, bit 3 inverted
     - None in the testbench. The counter then seldom reaches zero and the
       drain branch runs eight cycles in nine between drains, which only the
       idle power figure shows (section 4).
   * - 21
     - ``u_spi_slave`` read data shifted out in writes
     - None. The core answers every write with zero data, so the shifted
       bits stay low.
   * - 94, 106
     - ``u_hit_reader`` discard skip and discard timer (control draw)
     - ``timeouts`` rounds 1 to 3.
   * - 96
     - ``u_olink_tx`` serialiser's ready word left out of the idle flag
       (control draw)
     - None. The flag then differs only in the cycle in which a word is
       ready but not yet sent with the FIFO empty. The last word of a drain
       is a CRC word that follows its trailer into the FIFO, so the
       serialiser is still sending when it is ready, and during a drain a
       BIST start is refused anyway.
   * - 104
     - ``u_column`` older component map never updated (control draw)
     - Not yet caught, though reachable. The merge of a column links a code
       of the previous column to its cluster through the older map only
       when that code names a cluster merged away two merges back. That
       needs a V whose zone takes the merged-away label as its code,
       followed at once by columns that carry it on while the steps run
       back to back. No run has such a frame yet.

On the RTL of commit 6a59cdc, with the testbench of that commit, the draw
of ``signoff run --only lock,design,bench,coverage,mutants`` caught 25 of 30
of the first set, with the survivors 11, 12, 14, 18 and 22 of the frozen RTL
of 911f2b1 and one mutant proved equivalent, and 17 of 20 of the second.
Survivor 96 is the one above. The other two are in the hit reader's
discard handshake. Survivor 105 inverts bit 0 of the constant in the
``discard_state == DISCARD_ASK`` term of ``discard_absorb``, so that the
idle state absorbs at the end of a drain once a withdrawal has left the
wait count at its end value. Survivor 101 holds the state term of
``timeout_cancel`` at 0, so that a time-out is never cancelled and a frame
that ended on the link before the request arrived is closed at the
time-out. The ``timeouts`` run then gained a withdrawal on a silent lane
whose clock stays stopped, the only case in which the request stands to
the end of the drain, and margins of 5 and 15 ns before the time-out, at
which the frame's last word is not yet in the reader's copy of the write
pointer. With each mutant applied by hand to a copy of the RTL, in every lane,
the run fails at seeds 1 and 2 (105 on the second frame after the
withdrawal, header a0150000, the frame skipped, and 101 on the frames at 5
to 45 ns, closed by the time-out), and it passes on the RTL at seeds 1 to
3. In sign-off's draw of run 28, on that testbench, both still survive: its
``timeouts`` run of mutant 101 passed with every frame whole. The likely
cause, not checked, is that the draw changes one lane's copy of the
generate block while every time-out round is on lane 0.

Sign-off also checks equivalence, crossings, timing in the three modes at the
slow and fast corners, the layout, the power grid, IR drop, DRC and LVS. Those
checks belong to the sign-off command and are not repeated here.

4 Project scripts
=================

The project's own scripts cover what sign-off does not measure. They are
listed below.

.. list-table:: Project scripts
   :header-rows: 1
   :widths: 18 36 36 10

   * - Script
     - Runs on
     - Passes when
     - Status
   * - scan shift
     - The scan-inserted netlist in shift mode at 25 MHz, shifting a pattern
       through all four chains.
     - Each chain returns its pattern after its own length, and the four
       lengths differ by at most one register.
     - failed once (chain 0 one cycle long at a lockup latch), flow fixed
   * - reset check
     - A short four-state simulation of the RTL from an unknown start, with
       ``rst_n`` pulsed and released.
     - No control output is unknown once the core has left reset.
     - passes
   * - clock gate outputs
     - The twelve testbench runs on the RTL, in the harness of section 1.7.
     - Every run passes, watches 163 gate cells with one drain gate, and
       sees no gate output edge away from the matching ``clk`` edge, and
       the drain gate does not rise inside the ``workload`` run's trains.
     - passes (12 runs, 0 faults); failed on an inverted gate clock and on
       an inverted hold count bit
   * - core clock insertion
     - The routed database at the slow, typical and fast corners.
     - Insertion from the ``clk`` pad to all ``core_clk`` sinks, macro clock
       pins included, is at most 3.5 ns.
     - passes, 2.59 ns slow
   * - front-end control timing
     - The routed database at the slow, typical and fast corners, with the
       functional constraints.
     - Each ``fe_*`` output is valid at most 12 ns after the ``clk`` pad
       edge that launches it, less the setup uncertainty, and holds past
       that edge.
     - passes, 9.082 ns slow (run 23); failed with a budget of 8.5 ns
   * - idle power
     - Standard-cell power from the activity of the ``workload`` run in the
       idle and drain windows that it prints.
     - Idle power is at most 15% of drain power.
     - passes, 4.79%
   * - floorplan check
     - The placed design and the flow's settings, in CI.
     - Utilization is 52% on a square core, halos and keep-outs, pin sides
       (27, 24, 18 and 18 pads), macro orientation R0 or MX, four scan chains,
       signal routing on Metal1 to Metal5 and the grid on TopMetal1 and
       TopMetal2 match the specification.
     - passes

Each script is seen to fail once on a bad input before it is relied on. A
script that cannot run fails, and a missing tool, file or report section, an
unparsed line, a crash or a time-out is never a pass. A miss stands in
signoff/pending with its figure, under the script's name as its key. The die is
one flat level, so the timing check across a hierarchy has nothing to judge.

5 Where the runs are made
=========================

CI runs on every landing. It runs the lock, design and testbench checks of
sign-off, with mutants and later coverage as above, and the flow through
global placement. The equivalence checker then proves the last netlist of that
flow equal to the RTL, and the early sign-off check and the floorplan check run
on the placed design. ``make signoff`` rebuilds the die from a clean checkout
to GDS, runs sign-off and the project scripts, and runs outside CI. The design
is signed off when one such run gives ``SIGNOFF PASS`` and the scripts pass.
