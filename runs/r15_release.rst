=====================================
Run 15: release 1.1 sign-off
=====================================

Run 15 covers the work that release 1.1 still needed after run 14: four
placements of the root clock cells beside their pads, tried and measured on
the layout of run 14, and testbench frames sized from the accumulator count.
Its sign-off results follow the trials.

1 Root clock cells
==================

The root clock gates of the core clock (``u_gate_drain``, ``u_gate_bist``,
``u_gate_fe``), the link and SPI test multiplexers and each link's capture
buffer are meant to stand beside their clock pads. In run 14 the placement
stage moved them there and then ran the legaliser on a design that was
still unplaced, which moved all twelve to one spot east of the centre, at
about (2,550, 1,880) um. Four placements were then tried, each with the
cells on the row grid and fixed before global placement, from the nearest
free row span to the point given. The rest of the flow was unchanged, and
each layout was taken to the final database at four threads.

.. table:: Placements of the root clock cells

   ===== ============================================================================
   Trial Placement
   ===== ============================================================================
   R     run 14: all twelve cells moved by the legaliser to about (2,550, 1,880) um
   A     all twelve beside their pads
   B     as A, and a buffer beside the clock pad takes every load of the pad net
         but the three gates (the always-on branch, the FIFO's read clock and the
         test inputs of the multiplexers)
   C     link and SPI multiplexers and capture buffers beside their pads, the
         three gates in the row nearest the core's centre
   D     as C, but each capture buffer beside its link's capture block
   ===== ============================================================================

The distance of each cell from the centre of its pad is listed below. It
is the sum of the x and y distances.

.. table:: Distance from the pad (um)

   =============================== ====== ====== ====== ======
   Cell                            R      A, B   C      D
   =============================== ====== ====== ====== ======
   ``u_gate_drain``                2,120  141    1,545  1,545
   ``u_gate_bist``                 2,167  132    1,547  1,547
   ``u_gate_fe``                   2,155  140    1,556  1,556
   ``u_mux_link0``                 2,641  132    132    132
   ``u_mux_link1``                 2,877  248    248    248
   ``u_mux_link2``                 3,168  297    297    297
   ``u_mux_link3``                 1,986  137    137    135
   ``u_buf_capture0``              2,636  137    137    182
   ``u_buf_capture1``              2,873  252    252    252
   ``u_buf_capture2``              3,171  301    301    569
   ``u_buf_capture3``              1,990  137    137    672
   ``u_mux_spi``                   2,444  132    132    132
   =============================== ====== ====== ====== ======

Links 1 and 2 stand farther off because their pads face a class memory, so
the nearest free row lies beside it. The figures of each trial are listed
below. Setup and hold are the flow's own timing after the ECO stage, and
latency is the flow's report of ``core_clk`` from the ``clk`` port at the
slow corner. Insertion is the project's check from the pad, link port skew
and clock slew are the sign-off command's clock check, and idle power is
the project's gate-level check.

.. table:: Figures of the trials

   =================================== ============== ============== ============== ============== ==============
   Figure                              R              A              B              C              D
   =================================== ============== ============== ============== ============== ==============
   setup, func slow (ns)               +0.104         -0.248         +0.107         +0.110         +0.135
   hold, shift fast (ns)               +0.076         +0.046         -0.044         +0.045         +0.035
   ``core_clk`` latency, slow (ns)     2.573 to 3.108 3.312 to 4.024 2.884 to 3.695 2.557 to 3.219 2.581 to 3.213
   insertion from the pad, slow (ns)   2.354 to 2.811 not run        not run        2.339 to 2.921 2.363 to 2.916
   insertion skew, slow (ns)           0.457          0.712          0.812          0.582          0.553
   link port skew, slow, link 0 (ns)   0.309          not run        not run        0.368          0.401
   link port skew, slow, link 1 (ns)   0.260          not run        not run        0.274          0.296
   link port skew, slow, link 2 (ns)   0.384          not run        not run        0.483          0.435
   link port skew, slow, link 3 (ns)   0.521          not run        not run        0.587          0.591
   clock slew, typical (ps)            133.8          not run        not run        127.3          120.3
   idle power, gate level (% of drain) 4.01           not run        not run        4.21           not run
   =================================== ============== ============== ============== ============== ==============

The clock, insertion and idle-power figures of R are those of run 14.
Insertion skew is the spread of the insertion check for R, C and D and the
flow's latency report for A and B.

With the gates beside the pad (A), the pad net still carried the 469
always-on registers, the FIFO's read clock and the test inputs of the four
link multiplexers on the west and south edges. Its tree spanned the die, and
the gates, as sinks of it, took their clock after 1.5 ns of it, at 1.94 ns.
The gated branches then arrived at up to 4.02 ns, over the 3.5 ns limit,
and the BIST failure output missed setup by 0.248 ns. Taking the other loads
off the pad net through a buffer (B) left the tree builder balancing nothing
across the four sinks of the pad net: the always-on branch arrived 2.4 ns
after the drain branch at the clock stage's estimate, and shift hold failed
by 0.044 ns. With the gates at the centre (C), where the trunk ends, the
core clock came back within 0.11 ns of R. The link multiplexers beside their
pads made link port skew worse on every link, up to 0.587 ns on link 3
against the bound of 0.6 ns, and moving the capture buffers to their blocks
(D) did not mend it (0.591 ns).

Every trial is worse than R in the target with the least margin, the link
port skew (link 3, 79 ps of margin in R, 13 ps in C and 9 ps in D), and C and
D also raise the core clock's insertion and skew. Clock slew improved by 6.5
and 13.5 ps, and setup by up to 31 ps, where margins are wider. Release 1.1
therefore keeps layout R. The flow was taken back to the placement script of
run 14, and the rebuilt final DEF and netlist are byte for byte those of run
14. The root clock cells stay east of the centre, where the legaliser puts
them, and the item stays open.

After run 15, the placement script was rewritten to put the twelve cells
at their layout R positions directly: the cells found by name, their sites
given as offsets from one point, fixed before global placement, with the
legaliser call left out. The twelve cells landed exactly where layout R has
them, but the final DEF and netlist differed from run 14's. The legaliser
call does more than move the twelve: on the still unplaced design it gives
every cell a start, packed row by row from the south-west of the core, and
global placement begins from that start. Without it global placement
begins from another start and makes a different layout. Fixing the twelve
first and then calling the legaliser did not help either: with those sites
taken, the start of the other cells moved as well. The present code
was therefore kept, its comment now says where the cells end and why, and
the rebuilt final DEF and netlist again equal run 14's byte for byte.

2 Testbench frames at the accumulator count
===========================================

The ``closure`` run now learns the die's accumulator count N from the
output of four probe frames, each of which opens more one-row clusters
than 24 accumulators hold, so that its records match the model at one
count only. It then drains four pool edges (N clusters and one more run,
an accumulator closed and taken again, a merged-away accumulator held for
a column, and a full pool with nothing more), with the trailer flags and
``DROP_CLUSTER`` checked, and frames built for N: every pair of the N labels
merged while all are open, labels carried at pairs 61 and 2, nodes of the
zone sets' OR scan, and label N - 1 against every other label in pairs 56
and 7 (Yaffle-ROC test plan, section 1.6). No case file holds these frames.

The bench of 1.0 stands whole inside the new one. The diff against the
bench of commit 1235c74 is listed below.

.. code-block:: text

   $ git diff --stat 1235c74 -- tb tests/cases
    tb/pending          |   0
    tb/roc_tb_olink.sv  |  12 ++
    tb/yaffle_roc_tb.sv | 391 ++++++++++++++++++++++++++++++++++++++++++-
    3 files changed, 402 insertions(+), 1 deletion(-)

The one changed line that is not an addition is the dispatch of the
``closure`` run, from ``test_cases("tests/cases/closure.hex", 0)`` to
``test_closure()``, so that the new drains follow the drains of
closure.hex in the same run. The new task makes that call first, unchanged,
since the bench may hold no more than its twelve runs. tb/pending, which
came after 1235c74, is empty. No case
file and no line of the generator changed.

The new frames were also run outside sign-off on copies of the RTL with
``ACC_COUNT`` set to 16 and to 24, built with the sign-off's Verilator command
line. All twelve runs passed at both counts, and the probes found 16 and 24.
The frames built for N fill 7 frames at 12, 12 at 16 and 29 at 24, where the
``closure`` run took 22 seconds. No disagreement between the model and the
RTL was found at 12, 16 or 24.

Survivors 1, 15 and 30 of the draw were each run on a bench built on the
mutated netlist, and each failed ``closure`` in one sized frame, which passed
with no mutant on.

3 Sign-off with the record
==========================

Run 15 is ``signoff run -j 8 --record signoff/yaffle_roc.toml`` at commit
7018ceb, started at 03:42 UTC on the layout rebuilt in the working build
folder (section 1) and left to end. It took 142 minutes, LVS last, and
rewrote runs/signoff.csv.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 6810 s
   PASS  ir           2 of 2 items passed, 7013 s
   PASS  rtl          7 of 7 items passed, 7492 s
   PASS  drc          3 of 3 items passed, 7527 s
   PASS  lvs          27 of 27 items passed, 8534 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS yaffle_roc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check (lock, design, size, structure, placement, bench, equiv,
antenna, crossings, coverage, grid, parasitics, electrical, slack, corners,
macros, exceptions, constrained, clocks, sdc, routing, gatesim, power)
passed as well. The mutant check caught 26 of 30 (86.7%) and 19 of 20
(95%); LVS compared 408,845 instances, 132,122 nets and 63 ports with no
open or short; the die-area goal read 11,580,409 um2 against 11,581,000.
The bench check noted that the twelve runs took 57.3 s together, beside
the other checks' builds, against the 40 s that it asks for.

4 Release 1.0 against release 1.1
=================================

The table below compares release 1.0 (run 11, ``ACC_COUNT`` 16) with run
15. The insertion and idle-power figures of 1.1 are the project's own
checks on run 15's layout.

.. table:: Release 1.0 against release 1.1

   ================================== ====================== ======================
   Figure                             Release 1.0 (run 11)   Release 1.1 (run 15)
   ================================== ====================== ======================
   ``ACC_COUNT``                      16                     12
   cells at synthesis, sign-off count 126,952                111,138
   std-cell area, placed (mm2)        2.204                  1.979
   core (um)                          2,583.84 x 2,581.74    2,679.36 x 2,680.02
   die area (mm2)                     10.923                 11.580
   utilization at the floorplan       58.81%                 51.98%
   worst setup (ns)                   +0.091 func slow       +0.182 func slow
   worst hold (ns)                    +0.043 shift fast      +0.076 shift fast
   link port skew, worst (ns)         0.536 (link 3)         0.521 (link 3)
   clock slew, typical (ps)           148.9                  133.8
   insertion, slow (ns)               2.709 to 3.307         2.354 to 2.811
   power on the workload (mW)         47.16                  46.17
   idle power (% of drain)            3.82                   4.01
   IR drop, VDD (mV)                  2.91                   1.47
   wire length (m)                    10.24                  9.74
   drain / merge / MBIST (cycles)     2,122 / 2,060 / 10,251 2,100 / 2,060 / 10,251
   coverage, lines / branches (%)     98.81 / 97.03          98.8 / 97.0
   mutants, all / control             26 of 30 / 18 of 20    26 of 30 / 19 of 20
   ================================== ====================== ======================

5 Worst paths
=============

The worst setup and hold path of each mode at the slow and fast corners,
from the sign-off command's timing reports, are listed below. The mbist
mode's worst paths are those of func, since BIST adds no path that binds.

.. table:: Worst paths of run 15

   ===== ====== ===== ======== ===================================================================
   Mode  Corner Check Slack    Path
   ===== ====== ===== ======== ===================================================================
   func  slow   setup +0.182   ``u_column.window_code[36][2]`` to ``u_column.merge_adjacency[2][3]``
   func  slow   hold  +0.384   ``u_link_rx1.u_sync_rptr.g_bit[5]`` stage 1 to stage 2
   func  fast   setup +3.567   ``scan_lockup_3_0`` to ``u_pulse_ctrl.u_sync_train.g_bit[1]`` stage 1
   func  fast   hold  +0.131   ``u_link_rx1.u_sync_rptr.g_bit[5]`` stage 1 to stage 2
   mbist slow   setup +0.182   as func
   mbist fast   hold  +0.131   as func
   shift slow   setup +3.868   ``u_spi_slave.spi_miso`` to the ``spi_miso`` port
   shift slow   hold  +0.267   ``u_link_rx1.wptr_gray[3]`` to ``u_hit_reader.u_sync_wptr.g_bit[13]``
   shift fast   setup +10.198  ``u_spi_slave.spi_miso`` to the ``spi_miso`` port
   shift fast   hold  +0.076   ``u_hit_reader.rptr_gray[17]`` to ``u_link_rx1.u_sync_rptr.g_bit[7]``
   ===== ====== ===== ======== ===================================================================

6 Failed or not checked
=======================

Trials A to D of section 1 failed their purpose and are not kept; the root
clock cells stay where the legaliser puts them. The release run, ``make
signoff SIGNOFF_ARGS=--release`` from a clean checkout, was not made: run
15 alone took 142 minutes on this machine, and with the flow, the GDS fill
(31 minutes in this session) and the project's own checks the release run
did not fit in the time left. The project's own checks (``make check-own``) ran on
this layout after the sign-off and passed: four chains of 3,761, 3,761,
3,760 and 3,761 flops shifted with no mismatch, no control output unknown
after reset, insertion 2.354 to 2.811 ns at the slow corner, idle power
4.01% of the drain (4.30% from RTL activity), and the pad list.
The kit's extra DRC rules were not run. Macros, pads and bond pads are black
boxes to the decks. The SRAMs' fast view is characterised at -55 C and
stands in at -40 C. The twelve bench runs exceed the 40 s that sign-off
asks for when other builds run beside them (57.3 s in this run's bench
check, 33.9 s built outside sign-off at 7018ceb and run alone).
