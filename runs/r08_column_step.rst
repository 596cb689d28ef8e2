=======================================================
Run 08: the two-stage column step, first whole sign-off
=======================================================

Run 08 is ``make signoff`` from a clean build at commit 3d2d1cc, the first
with the column step of the Yaffle-ROC design specification, section 5.3,
which labels every column in one cycle. Its RTL is that of a9b6aab, and
its flow keeps the outline frozen with the first RTL freeze. The sign-off
command gave ``SIGNOFF FAIL`` on four checks, which section 3 takes in
turn. Everything else passed, the project's own checks included.

1 From the one-cycle step to two stages
=======================================

A step that did its label closure in the same cycle as its row scans was
tried first, as a probe outside the repository. Synthesis of the
16 x 16 closure alone, by four squarings behind 128 zone sets, needed about
5.4 ns of the 10 ns period before any row scan, and the review of that step
counted about 41 gate levels. The step was therefore split into a labelling
stage and a merging stage, each one column per cycle, and the closure was
built by Warshall's steps, which gave 2,833 cells against 8,817 for the
squarings at the same timing.

The first layout of the split step wrote each column's codes through the
component map that the merging stage computed in the same cycle. At
placement its worst path, from ``component_map`` to ``window_code``, had 52
stages and missed by 0.79 ns. The codes were then written through the last
two registered maps instead, and the merging stage joins both maps into its
graph. At placement every core path then met with about 0.07 ns to spare.

The same flow, left as it was, sized the core from the netlist at 52% and
gave a 3,475 um die. The floorplan now keeps the frozen 2,583.84 x
2,581.74 um core and the 3,305 um die, and the CI floorplan check holds
them.

2 Size
======

The cells of each unit, from synthesis of that unit alone, are listed in the
Yaffle-ROC design specification, section 1. The column unit grew from
52,162 to 85,150 cells and the accumulators from 10,323 to 17,033. The
whole die is listed below from the sign-off figures of runs 07 and 08.

.. table:: Size and density, runs 07 and 08

   ============================== ============ ============
   Figure                         Run 07       Run 08
   ============================== ============ ============
   synthesized cells              83,376       127,920
   logic cells (size check)       not shown    118,409
   placed cells                   100,929      150,945
   cell area (mm2)                1.710        2.211
   utilization after routing      54.2%        61.7%
   utilization at the floorplan   52.03%       58.98%
   wire length (m)                7.40         10.77
   ============================== ============ ============

3 Failures and fixes
====================

Slack passed in every mode and corner, but with 12 ps at the slow corner on
a reset recovery path and on the codes of the column step:

.. code-block:: text

   setup_slack_func_slow_1p08V_125C_ns 0.012052
   hold_slack_ns                       0.075287

``clocks`` failed on the port skew of link 0, by 8 ps:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/link0_clk: 0.60802 ns (at most 0.6),
        u_core.u_link_rx0.fall_frame$_DFF_NN0_/CLK at 3.097, mean 2.489;
        4 of 10 port registers over

The falling-edge capture registers take the edge that the input pad delays
0.817 ns against 0.136 ns for the rising one at the slow corner, so they
sit about 0.6 ns after their rising-edge neighbours (3.09 against 2.51 ns).
The clock stage now cuts their branch behind the clock inverter to one
``sg13g2_buf_8`` beside them and clocks the rising-edge registers through
two ``sg13g2_buf_4`` of their own. A first try with two ``sg13g2_buf_2`` at
a place the tool chose passed the skew but broke the typical-corner clock
slew (254 ps against 150 ps at 25 pins), which the buffers at the centre of
their registers mend.

``drc`` failed on density alone. Logic cells had replaced most of the core's
filler cells, which left the global GatPoly density at 14.58% (at least 15%)
and Metal2 at 34.72% (at least 35%), and four 800 um windows over the column
stage under 25% on Metal2 and three on Metal3. There drawn Metal2 covers
10.6% and fill 13.0%. The fill now has a taller poly strip beside each
Activ square, denser square arrays and 0.3 um squares at 0.44 um from
drawn metal. A density probe of the new fill on the run 08 layout (not the
deck) read Activ 35.93%, GatPoly 15.28%, Metal2 39.23% and Metal3 48.51%
globally.

``mutants`` failed with 20 of 30 caught, on the bench of the frozen RTL. The
bench since gained the merge-heavy run, dense random frames and more
time-out rounds, which brought it to 22 of 30 and 19 of 20 in control logic
(``--only design,bench,mutants`` on the RTL of a9b6aab). The Yaffle-ROC test
plan lists each survivor.

``record`` failed because the figures of runs/signoff.csv came from run 07's
smaller design. They are recorded again with the run that signs the die off.

4 Not run
=========

Run 08 ran every check of the sign-off command and the project's own checks.
The DRC deck's extra rules were left out, as at a release of a die of this
size. The project's idle-power check of this run still took its activity
from the RTL (4.16% of the drain figure); the gate-level check came after
it.
