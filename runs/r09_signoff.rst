=====================================================
Runs 09 and 10: sign-off of the two-stage column step
=====================================================

Run 09 is ``make signoff`` from a clean build at commit b55f7f4, with the
fixes that run 08's failures called for. Its flow and its views finished,
with the CI flow checks, and its sign-off run passed design, size,
structure, equivalence, antenna, bench, placement and coverage. At about
05:10 the machine's disk filled with the build folders of earlier runs; the
power check's activity build and the mutants build then failed on writes,
and the run was stopped. None of its verdict counts. Run 10 is the sign-off
command with ``--record`` and the project's own checks (``make check-final
check-own``) at commit 181c506 on run 09's build. That commit changed only
the testbench, its case files and documents, none of which the flow reads,
so run 09's build is the layout of 181c506.

1 Fixes since run 08
====================

.. table:: Run 08 against runs 09 and 10

   ================================== ================= =================
   Figure                             Run 08 (3d2d1cc)  Runs 09, 10
   ================================== ================= =================
   port skew, link 0 (ns, bound 0.6)  0.608             0.445 (worst link 3: 0.536)
   setup slack, func slow (ns)        0.012             0.091 (sign-off)
   hold slack, worst (ns)             0.075             0.043 (shift fast)
   GatPoly density (%, at least 15)   14.58             15.29
   Metal2 density (%, at least 35)    34.72             40.01
   800 um windows under 25%           4 (M2), 3 (M3)    none
   mutants caught, first set          20 of 30          26 of 30
   mutants caught, control set        17 of 20          18 of 20
   ================================== ================= =================

The falling-edge capture registers of each link now take their clock from
the inverter alone, sized to ``sg13g2_inv_8`` and moved to the centre of
its five registers. Two other shapes were tried on the same layout with the
sign-off command's clock check alone: two ``sg13g2_buf_2`` ahead of the
rising-edge registers passed the skew but broke the typical-corner clock
slew (254 ps at 25 pins), and a ``sg13g2_buf_8`` behind the inverter put
the falling-edge registers up to 0.86 ns after the mean arrival of their
clock's registers, since the mean is taken over the whole link domain and
not over the ten port registers.

The path into the column codes went through the composition of two
component maps after the merging stage's registers. That composition is now
a register of its own, and the ECO stage repairs setup with 0.1 ns in hand,
because rerouting its nets had moved them by about 60 ps. The fill has a
taller poly strip beside each Activ square and denser metal arrays. The
bench gained the review cases and the ``closure`` run, which merges every
pair of the sixteen labels while the other labels are open.

2 Worst paths
=============

The flow's timing of run 09's final layout (``make
build/yaffle_roc/timing/final.done``) gave the worst paths below; mbist
equals func. Sign-off read the same layout at +0.091 ns setup and
+0.043 ns hold, so the flow is within 10 ps.

.. code-block:: text

   PATH func_slow   setup slack 0.100 from u_core.u_column.window_code[17][1]
        to u_core.u_column.merge_adjacency[13][15]
        clock launch 3.511 capture 3.099 crpr 0.267; cells 9.004 in 38,
        wires 0.085; largest cell (sg13g2_nor3_1) 0.683
   PATH func_slow   hold  slack 0.379 from u_core.u_link_rx3.hitbuf_wdata[29]
        to u_core.u_hitbuf3.u_macro/A_DIN[29]; cells 1.387 in 5, largest a
        hold delay cell 0.533
   PATH func_fast   setup slack 3.382 from scan_lockup_3_0
        to u_core.u_link_rx0.pair_count[0]/SCD
   PATH func_fast   hold  slack 0.125 from u_core.u_link_rx2.fall_data[3]
        to scan_lockup_0_3/D
   PATH shift_slow  setup slack 4.180 from u_core.u_spi_slave.spi_miso
        to spi_miso; output delay 5.000, pad 4.895 of 6.205 ns
   PATH shift_fast  hold  slack 0.042 from u_core.u_hit_reader.rptr_gray[33]
        to u_core.u_link_rx3.u_sync_rptr.g_bit[3].u_stage1/D

The func setup path is the labelling stage: the previous column's codes
through the zone label sets into the adjacency register, 38 cells at an
average of 0.24 ns with the launch clock 0.41 ns later than the capture
clock. The next step on it would be to place the labelling stage's adjacency
registers beside the zone-set logic (a region of their own) and to let the
clock tree give those registers useful skew. The worst hold path is a
synchroniser's first stage in shift mode at the fast corner, one cell; more
hold delay there would cost nothing in function.

3 Result of run 10
==================

``signoff run signoff/yaffle_roc.toml -j 8 --record`` at 181c506 on run
09's build gave ``SIGNOFF PASS yaffle_roc: 28 passed; not applicable: lock,
frozen, rebuilt, levels, faults, record``, with nothing pending and the die
area goal met. ``make check-final check-own`` on the same build ended with
``CHECK own PASS``. The figures below are from that run.

.. table:: Run 10 figures

   ======================================== ==================================
   Figure                                   Run 10 (181c506)
   ======================================== ==================================
   setup slack, worst (ns)                  +0.091, func slow; TNS 0
   hold slack, worst (ns)                   +0.043, shift fast
   setup, func typ / fast (ns)              +2.733 / +3.375
   hold, func slow / typ / fast (ns)        +0.372 / +0.216 / +0.124
   setup / hold, shift slow (ns)            +4.157 / +0.201
   port skew, links 0-3 (ns, bound 0.6)     0.445, 0.365, 0.472, 0.536
   clock slew, typical (ps, bound 150)      148.9
   synthesis cells / logic cells            126,952 / 118,836 (bound 124,500)
   placed cells, cell area                  150,125, 2.204 mm2
   utilization (sign-off, routed)           61.55%
   wire length                              10.24 m
   power on the workload, typical           47.16 mW
   static IR drop, VDD / VSS                2.91 mV (0.24%) / 2.38 mV (0.20%)
   density, Activ / GatPoly / Metal2        35.94% / 15.29% / 40.01%
   DRC (591 rules, density)                 0 markers
   LVS                                      27 of 27 items
   coverage, lines / branches               98.81% / 97.03%
   mutants, all / control                   26 of 30 / 18 of 20
   testbench                                20 of 20 items
   drain / merge / MBIST cycles             2,122 / 2,060 / 10,251
   ======================================== ==================================

Own checks on the same build: scan chains 3,975, 3,975, 3,974 and 3,975
flops with 12 lockup latches, each shifting through with no mismatch; the
four-state reset check passed; insertion 2.709 to 3.307 ns at the slow
corner (limit 3.5); idle power at gate level 3.82% of the drain figure
(RTL activity 3.85%, limit 15%); the pad list matched the layout's 87 pads;
the floorplan check found no failure.

The surviving mutants are 11, 12, 14 and 21 of the first set and 96 and 104
of the control set. Mutant 104 holds the merging stage's valid flag at 0 in
the logic of the previous column's labels; the test plan lists it as
reachable, and no run catches it yet. The clock slew at the typical corner
lies 1.1 ps inside its bound at the falling-edge capture register of link 0,
so a later change to that branch has to be checked against it. The kit's
extra DRC rules were not run (the sign-off configuration leaves them out at
this size), and a release run (``--release``) was not made.

