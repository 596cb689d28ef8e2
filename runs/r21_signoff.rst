===============================================
Run 21: record run of the frozen release 1.2 RTL
===============================================

Run 21 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of
commit 9ae44b7 beside the locked limits, with build/ a link to an empty
folder, at four threads for the flow and eight sign-off jobs. Its RTL is
the frozen RTL of release 1.2 (911f2b1) and its testbench that of 911f2b1.
It is the first sign-off run to finish on the layout of 911f2b1 (final DEF
and netlist MD5 dd2e08e8 and 2b132fe0). Run 20 came before it, on commit
38b62e8, whose testbench carried a clock gate checker bound to the kit
gate cell, and was stopped when sign-off's design check refused that bench.

1 Verdict
=========

.. code-block:: text

   PASS  lock, design, size, structure, placement, equiv, antenna, bench,
         grid, crossings, coverage, parasitics, electrical, corners, routing,
         macros, gatesim, power, exceptions, constrained, clocks, sdc, ir, rtl,
         drc (3 of 3 items, 8,316 s), lvs (27 of 27 items, 9,094 s), goals
   FAIL  slack        61 of 63 items passed, 2947 s
         fail output_setup/func/slow_1p08V_125C: -0.007431 ns (at least 0),
         u_core.u_mbist.bist_done$_DFFE_PN0P_/Q to scan_out[0]
         fail output_setup/mbist/slow_1p08V_125C: -0.007431 ns (at least 0),
         u_core.u_mbist.bist_done$_DFFE_PN0P_/Q to scan_out[0]
   OPEN  mutants      1 of 2 items passed, 6454 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others
         proved equivalent) [open: tb/pending]
   N/A   frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL yaffle_roc (not signed off): 27 passed; failed: slack;
         open: mutants

The run started at 23:45. It took 11 min of flow to the final database
(synthesis 44 s, clock tree 6 min), 27 min of GDS fill, 4 min of views and
CI-flow checks (floorplan check 49.79% on the release 1.1 outline,
constraints check clean, stitched netlist equivalent to the RTL), and the
sign-off command ran from 00:27 to 03:05 (2 h 38 min). The project's own
checks were still running when this record was committed. The rtl check, which failed in run 18,
passed (7 of 7 items, 7,185 s), so the rewrite of 911f2b1 answers it.

2 Run 20 and the clock gate check
=================================

Run 20 started the same command on commit 38b62e8. Its flow ran to the
final database, GDS and views, and sign-off's design check failed:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 4 s
         fail bench/inside: 1 places where the bench reaches inside the
         design: tb/roc_tb_gate_check.sv:49 bind sg13g2_slgcp_1

Beside it, ``signoff run --only bench,gatesim,coverage,mutants`` on the
same commit passed bench (20 of 20, runs 94 s in all), coverage and
mutants (27 of 30 and 19 of 20, mutants 14 and 18 caught), and failed
every gate-level run: the netlists' cells are flattened there, so the
checker found none of them.

.. code-block:: text

   1.0 ns  ERROR clock gate check watches 0 gate cells, the design has 163

Run 20 was stopped, and the bench went back to that of 911f2b1 (commit
9ae44b7), with the mutant item in tb/pending. The checker now runs as a
project check around the unchanged testbench (``make check-gates``, commit
05193bc; Yaffle-ROC test plan, sections 1.7 and 3).

3 The miss: BIST done on scan_out[0]
====================================

Every internal path met setup and hold. The one miss is the BIST done flag
on ``scan_out[0]`` in the func and mbist modes at the slow corner, against
the budget that signoff/yaffle_roc.toml gives the status outputs (valid by
the next ``clk`` edge, with the 10 pF board load):

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -0.007431 ns (at least 0),
        u_core.u_mbist.bist_done$_DFFE_PN0P_/Q to scan_out[0]

The path starts on the BIST branch, whose clock arrives 3.71 ns after the
pad edge through the BIST gate and a tree of nine levels to the BIST
controller, and the output pad takes 4.48 ns to drive 10 pF. That leaves
1.51 ns for the register, a chain of twelve inverters across the core, and the
``test_mode`` select (a ``nand2_2`` and a ``nand3_1``, the largest sizes
that the kit has). The flow's own timing of the same database gives +0.032
ns on this path, and the sign-off command -0.007 ns: its extraction gives
the select's ``nand2_2`` an output slew of 0.118 ns against the flow's
0.041 ns on a net of the same capacitance, and the ``nand3_1`` after it
0.035 ns more delay. The ECO stage's setup margin of 0.1 ns therefore did
not cover it. In run 18's layout (90ccb80) the same path was not among the
misses. No fix was made in this session: the candidates are a placement of
the BIST status registers and the select beside their north pads, or an
ECO that times the status outputs with a tighter budget than the
specification's, and either needs a new layout and a new record run.

4 Release 1.1 against release 1.2
=================================

The table below sets release 1.1 (runs 15 and 16) against this run's
layout. Drain, in-train and breakdown figures are those of ``make
check-idle-power`` and ``make power-breakdown`` at the typical corner, on
the same layout built in a second checkout (final DEF MD5 equal); workload
and clock power are the sign-off command's, over the whole workload at the
typical corner, pads included.

.. table:: Release 1.1 against run 21

   ========================================== ================ ================
   Figure                                     Release 1.1      Run 21
   ========================================== ================ ================
   drain, standard cells (mW)                 68.024           43.528
   in-train, standard cells (mW)              2.728            2.713
   in-train against drain                     4.01%            6.23%
   clock tree in the drain window (mW)        25.815           15.216
   register clock pins in the drain (mW)      29.005           13.386
   utilization, floorplan check               51.98%           49.79%
   utilization, placed                        54.06%           51.16%
   setup, worst of modes and corners (ns)     +0.182           -0.007 (+0.162 inside the core)
   hold, worst of modes and corners (ns)      +0.076           +0.045
   workload power, whole die (mW)             46.17            39.11
   workload clock power (mW)                  6.87             4.88
   cells at synthesis (sign-off count)        111,138          92,934
   placed cells                               131,392          117,589
   cell area (mm2)                            1.979            1.876
   wire length (m)                            9.74             8.69
   static IR drop, VDD                        0.12% (1.47 mV)  0.10% (1.18 mV)
   DRC, LVS                                   clean            clean, 27 of 27
   coverage, lines and branches               98.8%, 97.0%     98.8%, 97.0%
   mutants, all and control                   26/30, 19/20     25/30, 19/20
   ========================================== ================ ================

5 Worst paths
=============

The worst paths of each mode are listed below, from the sign-off command's
endpoint slacks. The mbist mode's are those of func.

.. table:: Worst setup and hold paths of run 21

   ===== ====== ====== ======= ===================================================================
   Mode  Check  Corner Slack   Path
   ===== ====== ====== ======= ===================================================================
   func  setup  slow   -0.007  ``u_mbist.bist_done`` to the ``scan_out[0]`` port
   func  setup  slow   +0.162  ``u_column.window_code[1][4]`` to ``u_column.merge_adjacency[0][10]``
   func  hold   fast   +0.123  ``u_link_rx0.hitbuf_wdata[23]`` to hit buffer 0's ``A_DIN[23]``
   func  hold   slow   +0.276  as at the fast corner
   mbist setup  slow   -0.007  as func
   mbist hold   fast   +0.123  as func
   shift setup  slow   +3.229  ``u_spi_slave.spi_miso`` to the ``spi_miso`` port
   shift hold   fast   +0.045  ``u_hit_reader.rptr_gray[3]`` to ``u_link_rx0.u_sync_rptr`` stage 1
   ===== ====== ====== ======= ===================================================================

6 Clock gates
=============

The timer's clock-gating checks of all 163 ``sg13g2_slgcp_1`` cells (setup
and hold of ``GATE`` and, in shift, ``SCE`` against the clock), taken from
the sign-off command's endpoint slacks, are met in every mode and corner.

.. code-block:: text

   func, mbist  slow  setup +1.438  g_accumulator[5] GATE   hold +1.559  g_queue_word[40] GATE
   func, mbist  fast  setup +6.671                          hold +0.577  g_queue_word[40] GATE
   shift        slow  setup +31.438 GATE, +31.656 SCE       hold +4.065  g_queue_word[31] SCE
   shift        fast  hold  +0.577  g_queue_word[40] GATE

The project check of the gate outputs (``make check-gates``, Yaffle-ROC test
plan, section 1.7) is not part of commit 9ae44b7 and did not run in this
run. It was run on the RTL of 911f2b1 at commit 05193bc and passed the
twelve runs with 163 gates watched and no fault.

7 What failed or went unchecked
===============================

* The slack check failed on BIST done to ``scan_out[0]`` by 7 ps (section
  3). Release 1.2's layout therefore has no passing sign-off yet, and
  runs/signoff.csv stays that of run 15 (release 1.1): a record of a
  failing layout would be a wrong base for the release run.
* The mutant item stands open at 25 of 30 (Yaffle-ROC test plan, section 3).
* The project's own checks of this run (scan shift, four-state reset,
  insertion, idle power, pad list) had not finished when this record was
  committed, at the session's end, and the insertion, link port skew and
  typical clock slew of this layout were not read out. The idle power
  figures above come from the same layout built in a second checkout.
* The kit's extra DRC rules were not run (as in release 1.1).
