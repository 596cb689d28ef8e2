==============================
Run 11: release 1.0 sign-off
==============================

Run 11 is ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
commit 03695f8, the release commit tagged v1.0, with an empty build folder.
The target rebuilt every stage from synthesis to the GDS with seal ring and
fill, wrote the hand-off views, ran the CI flow checks, then the sign-off
command with the release bars and the project's own checks. The checkout lay
beside the locked limits, so the lock check compared them, and the record
check held the run's figures to runs/signoff.csv of run 10.

1 Verdict
=========

The sign-off command ended as below, and the make target exited 0.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        20 of 20 items passed, 654 s
   PASS  slack        63 of 63 items passed, 1760 s
   PASS  mutants      2 of 2 items passed, 2911 s
   PASS  drc          3 of 3 items passed, 3075 s
   PASS  lvs          27 of 27 items passed, 3167 s
   PASS  rtl          7 of 7 items passed, 3214 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS yaffle_roc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks printed ``CHECK views PASS``, ``CHECK failures 0``
(floorplan), ``CHECK scan PASS``, ``CHECK xprop PASS``, ``CHECK insertion
PASS``, ``CHECK idle-power PASS``, ``CHECK padlist PASS`` and ``CHECK own
PASS``.

2 Figures against run 10
========================

The layout is the same as run 10's: the final DEF, the routed netlist and
the synthesized netlist have the same SHA-256 sums as those of the build
that run 10 read. The table below compares the main figures.

.. table:: Run 10 against run 11

   ================================== ================= =================
   Figure                             Run 10 (181c506)  Run 11 (03695f8)
   ================================== ================= =================
   verdict                            SIGNOFF PASS, 28  SIGNOFF PASS, 30
   setup slack, worst (ns)            +0.091 func slow  +0.091 func slow
   hold slack, worst (ns)             +0.043 shift fast +0.043 shift fast
   synthesized cells                  126,952           126,952
   logic cells                        118,836           118,836
   placed cells                       150,125           150,125
   cell area (mm2)                    2.204             2.204
   power (mW)                         47.16             47.16
   IR drop, VDD (mV)                  2.91              2.91
   clock slew, typical (ps)           148.91            148.91
   drain, merge, MBIST (cycles)       2,122 / 2,060 /   2,122 / 2,060 /
                                      10,251            10,251
   coverage, lines / branches (%)     98.81 / 97.03     98.81 / 97.03
   mutants, all / control (%)         86.7 / 90.0       86.7 / 90.0
   DRC markers, LVS items             0, 27 of 27       0, 27 of 27
   insertion, slow (ns)               2.709 to 3.307    2.709 to 3.307
   idle power (% of drain)            3.82              3.82
   ================================== ================= =================

Run 10 counted lock and record as not applicable, since it ran outside
the folder that holds the locked limits and did not compare a record. Run 11
passed both.

3 Timeline
==========

The flow to the GDS took 16 minutes (09:12 to 09:28 UTC), the views and CI
flow checks two more, the sign-off command 54 minutes and the project's own
checks 8 minutes, 79 minutes in all.

An earlier start of the same target on the same commit was stopped by the
kernel's out-of-memory handler 12 minutes into the sign-off command, after
its antenna check. A
sign-off run of the kit's extra DRC rules on the same layout, in a scratch
copy of the configuration with ``extra_rules = true``, ran beside it and held
37 GB, and both were killed. Neither counts. The target was then started
again on its own, which is run 11.

4 Not checked
=============

The kit's extra DRC rules were not run: the sign-off command leaves them out
of a release of over 10,000 cells, and the scratch run of them was killed
before it ended, as above. Macros, pads and bond pads are black boxes to the
decks. The open items of the README stand unchanged.
