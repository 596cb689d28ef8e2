=====================================
Run 16: release 1.1 release run
=====================================

Run 16 is ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of
commit 5c14d8f beside the locked limits, with build/ a link to an empty
folder, at four threads for the flow and eight sign-off jobs. It rebuilt
every result from the clean checkout, ran the sign-off command with the
release bars and then the project's own checks. It is the release run of
release 1.1.

1 Verdict
=========

.. code-block:: text

   PASS  lock, design, size, structure, equiv, placement, bench, antenna,
         crossings, power, coverage, parasitics, electrical, slack,
         corners, grid, exceptions, constrained, clocks, sdc, gatesim,
         routing, macros, ir, mutants, drc, rtl, lvs, goals, record
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF PASS yaffle_roc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   CHECK own PASS

Nothing was pending. The record check compared 23 figures with
runs/signoff.csv and passed. The goals check read a die of 11,580,409 um2
against 11,581,000. The project's checks passed: the floorplan check
(utilization 51.98%, 52.07% one grid step smaller), scan shift through
3,761, 3,761, 3,760 and 3,761 flops with no mismatch, the four-state reset
run, insertion 2.354 to 2.811 ns at the slow corner, idle power 4.01% of the
drain (2.728 against 68.024 mW), and the pad list. The bench check printed no
note on its run time in this run.

The final DEF and netlist have the checksums of run 14's and run 15's
(dac33026 and 39b17515, MD5), so run 15's worst paths stand for this run.

2 Wall time
===========

The stages took the wall times below on this machine, with the run alone on
it for the flow and another layout's checks beside the sign-off.

.. table:: Wall time of run 16

   ========================================================= ==========
   Stage                                                     Time
   ========================================================= ==========
   synthesis                                                 32 s
   floorplan to stitching, global and detailed placement     34 s
   clock tree                                                91 s
   routing                                                   80 s
   ECO stage and final database                              64 s
   GDS with seal ring and fill                               31 min
   hand-off views, constraints and equivalence checks        5 min
   sign-off command                                          117 min
   project checks                                            17 min
   whole run                                                 2 h 56 min
   ========================================================= ==========

3 Against run 15
================

No figure moved. Setup +0.182 ns (func, slow), hold +0.076 ns (shift, fast),
typical clock slew 133.8 ps, power 46.17 mW on the workload, IR drop 1.47 mV
(0.12%), wire 9.74 m, 111,138 cells at synthesis, mutants 26 of 30 and 19 of
20, drain 2,100, merge-heavy 2,060 and MBIST 10,251 cycles are those of run
15. The sign-off command took 117 minutes against run 15's 142.

4 Not checked
=============

The kit's extra DRC rules were not run, as the sign-off command leaves them
out of a design of this size. The SRAMs' fast view is characterised at -55 C
and stands in at -40 C.
