==========================================
Run 18: first sign-off of the gated layout
==========================================

Run 18 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of
commit 90ccb80 beside the locked limits, with build/ a link to an empty
folder, at four threads for the flow and eight sign-off jobs. It rebuilt
the layout of run 17 (final DEF and netlist MD5 bf33e9f1 and 271859a5, equal
to run 17's), ran the sign-off command and then the project's own checks.
It is the first sign-off run on the register clock gates of release 1.2.

1 Verdict
=========

.. code-block:: text

   PASS  lock, design, size, structure, equiv, bench, placement, antenna,
         crossings, grid, parasitics, electrical, slack, corners, power,
         coverage, ir, exceptions, clocks, constrained, sdc, gatesim,
         routing, macros, lvs, drc, goals
   ERROR rtl          0 of 1 items passed, 1659 s
         error run: read_slang: these cells are in no Liberty file and no
         [[macro]]: $mem_v2; read_verilog: yosys exited with 1:
         rtl/roc_link_rx.sv:38: ERROR: syntax error, unexpected TOK_ID
   OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught
   SIGNOFF FAIL yaffle_roc (not signed off): 27 passed; failed: rtl;
         open: mutants
   CHECK own PASS

The run took 3 h 1 min: 8 min of flow to the final database, 30 min of GDS
fill, 4 min of views and CI-flow checks, 2 h 0 min of sign-off and 20 min of
project checks. Its runs/signoff.csv was not kept, since the RTL changed
after it.

2 The rtl check
===============

The rtl check reads the RTL with its own elaboration, collects arrays into
memories and maps them to registers. The gated RTL of 53e3cbd wrote the hit
queue words, the label codes of each slot and the accumulator fields as
elements of module-level arrays, each element from the ``always_ff`` of its
own generate block on its own gated clock. The elaboration then collects
each array into one memory with a write port for each clock, and the
mapping step refuses it:

.. code-block:: text

   Not mapping memory \u_core.u_column.queue_data in module \yaffle_roc
     (write clock 1 is incompatible with other clocks).
   Not mapping memory \u_core.u_cluster_acc.sum_charge in module \yaffle_roc
     (write clock 2 is incompatible with other clocks).

Eleven arrays were left as memories (``queue_head``, ``queue_data``,
``slot_label`` and the eight accumulator fields). The read of the RTL is the
check's own and was not changed. The RTL was changed instead, for that
report: each gated word, slot code and accumulator field is now a register
declared in its generate block, and the module-level arrays are wires
assigned from them (commit 911f2b1). The function is unchanged. On the new
RTL the same elaboration leaves no memory, the bench passed its twelve runs
(drain 2,100, merge-heavy 2,060, MBIST 10,251 cycles), and synthesis gives
92,972 cells against 92,874.

Run 19 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
911f2b1. Its flow met setup and hold after the ECO stage (+0.032 and
+0.124 ns, the flow's own figures), its floorplan check read 49.79% on the
release 1.1 outline, and equivalence of the stitched netlist and the early
sign-off run passed. It was stopped during sign-off at the end of the
session, 75 minutes into the sign-off command, with these checks passed and
the rest not finished:

.. code-block:: text

   PASS  lock, design, size, structure, equiv, placement, antenna, grid,
         crossings, bench (20 of 20)

The rtl check had read the RTL without error and was in its proof when the
run stopped. Its runs/signoff.csv was not kept. A separate ``signoff run
--only mutants`` on 911f2b1 caught 25 of 30 and 19 of 20 (Yaffle-ROC test
plan, section 3).

3 Release 1.1 against the gated layout
======================================

The table below sets release 1.1 (run 16, the release run) against this
run's layout. Drain, in-train and breakdown figures are those of ``make
check-idle-power`` and ``make power-breakdown`` at the typical corner;
workload and clock power are the sign-off command's, over the whole
workload at the typical corner, pads included.

.. table:: Release 1.1 against run 18

   ========================================== ================ ================
   Figure                                     Release 1.1      Run 18
   ========================================== ================ ================
   drain, standard cells (mW)                 68.024           43.383
   in-train, standard cells (mW)              2.728            2.587
   in-train against drain                     4.01%            5.96%
   clock tree in the drain window (mW)        25.815           15.005
   register clock pins in the drain (mW)      29.005           13.399
   workload power, whole die (mW)             46.17            39.00
   workload clock power (mW)                  6.87             4.77
   workload register power (mW)               13.15            8.13
   cells at synthesis (sign-off count)        111,138          92,836
   placed cells                               131,392          119,154
   cell area (mm2)                            1.979            1.890
   utilization, floorplan check               51.98%           49.77%
   utilization, placed                        54.06%           52.82%
   setup, worst of modes and corners (ns)     +0.182           +0.191
   hold, worst of modes and corners (ns)      +0.076           +0.043
   insertion, slow corner (ns)                2.354 to 2.811   2.671 to 3.311
   core clock skew, sign-off (ns)             0.760            0.701
   link port skew, worst link (ns)            0.521 (link 3)   0.463 (link 3)
   clock slew, typical (ps)                   133.8            72.3
   static IR drop, VDD                        0.12% (1.47 mV)  0.09% (1.09 mV)
   wire length (m)                            9.74             8.80
   DRC, LVS                                   clean            clean
   coverage, lines and branches               98.8%, 97.0%     98.8%, 97.0%
   mutants, all and control                   26/30, 19/20     24/30, 19/20
   ========================================== ================ ================

The worst paths of each mode are listed below. The mbist mode's worst paths
are those of func, since the two differ only in the BIST enables held by
case analysis.

.. table:: Worst setup and hold paths of run 18

   ===== ====== ====== ======= ===========================================================
   Mode  Check  Corner Slack   Path
   ===== ====== ====== ======= ===========================================================
   func  setup  slow   +0.191  ``u_column.both_maps[1][4]`` to ``u_column.window_code[21][4]``
   func  hold   fast   +0.136  ``u_hit_reader.u_sync_wptr.g_bit[8]`` stage 1 to stage 2 (scan input)
   func  hold   slow   +0.322  ``u_packer.fifo_wr_data[19]`` to the output FIFO's ``A_DIN[19]``
   mbist setup  slow   +0.191  as func
   mbist hold   fast   +0.136  as func
   shift setup  slow   +5.018  ``u_spi_slave.spi_miso`` to the ``spi_miso`` port
   shift hold   fast   +0.043  ``u_hit_reader.rptr_gray[19]`` to ``u_link_rx1.u_sync_rptr`` stage 1
   ===== ====== ====== ======= ===========================================================

The register clock gates' own checks (setup and hold of ``GATE`` and
``SCE`` against the clock, from the per-endpoint slacks of the sign-off
timing) are met in every mode and corner. The worst of the 160 gates at
the slow corner:

.. code-block:: text

   func, mbist  setup +1.855  g_queue_word[32] GATE   hold +1.356  g_queue_word[85] GATE
   shift        setup +31.663 g_queue_word[47] SCE    hold +1.356  g_queue_word[85] GATE
   fast corner  hold  +0.529  g_queue_word[85] GATE (every mode)

The shift mode's hold fell from +0.076 to +0.043 ns at the fast corner, on a
crossing between the core and link 1 that only shift times as one clock.
The worst clock slew stands at the same pin as in release 1.1, the clock
of link 1's first falling-edge capture register, whose branch came out
differently in the new placement. Its cause was not traced further.

4 What failed or went unchecked
===============================

* The rtl check failed on the RTL of 53e3cbd, as section 2 describes. No
  sign-off run has finished on the changed RTL of 911f2b1 (run 19 was
  stopped), so its timing, power, IR, DRC, LVS, rtl and gate-level checks
  and its record are not measured yet.
* The mutant check catches 24 of 30 of the first set on 53e3cbd and 25 of
  30 on 911f2b1, below 26, and stands in tb/pending (Yaffle-ROC test plan,
  section 3).
* The bench check noted that its twelve runs took 51 s in all, beside the
  other checks, against the 40 s that it asks for (a note, not a failure).
* The kit's extra DRC rules were not run (as in release 1.1).
