=====================================
Run 14: release 1.1 sign-off
=====================================

Run 14 is the sign-off command with ``--record`` (``signoff run -j 8
--record signoff/yaffle_roc.toml``) and the project's own checks (``make
ci-flow check-final check-own``) on the layout that the flow built at commit
4f93803, the first commit with the capture-block fix of run 13. Later
commits changed only documents, run records and tb/pending, which no stage
of the flow reads. The build was made stage by stage in the working build
folder (the stages that run 13's fix touched were redone from global
placement on), not from a clean checkout. A start with ``--release
--record`` together was refused by the command ("CI and releases compare
figures with the record; write it in a run of your own"), and a run with
the release bars was not made: its verdict is fixed by the open mutant
item, which those bars do not allow.

1 Verdict
=========

.. code-block:: text

   PASS  lock, design, size, structure, antenna, placement, equiv, bench,
         crossings, grid, coverage, parasitics, electrical, slack, corners,
         power, clocks, constrained, sdc, macros, routing, gatesim, ir
   OPEN  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught
   PASS  rtl          7 of 7 items passed, 6384 s
   PASS  drc          3 of 3 items passed, 6434 s

When these figures were written, the command was still running its LVS,
exception, goals and record checks, so the run had no
verdict yet; with the mutant item pending it can end no better than
``SIGNOFF OPEN``, and runs/signoff.csv was not yet rewritten by it.

The project's own checks printed ``CHECK failures 0`` (floorplan, with
utilization 51.98% against 52% and the 52.07% of one grid step less),
``CHECK scan PASS``, ``CHECK xprop PASS``, ``CHECK insertion PASS``,
``CHECK idle-power PASS``, ``CHECK padlist PASS`` and ``CHECK own PASS``.
CI's script (.ci/run) ran in a fresh clone of a5e25ce with an empty HOME
and exited 0 in about 30 minutes, beside this run: design, bench and
coverage passed, mutants stood open on the pending row, and the flow
through stitching passed its floorplan, constraints and equivalence checks
and the early sign-off run.

2 Release 1.0 against release 1.1
=================================

The table below compares release 1.0 (runs 10 and 11, ``ACC_COUNT`` 16)
with this run. Cells of the column unit and the accumulators are from
synthesis of each unit alone (run 12).

.. table:: Release 1.0 against release 1.1

   ================================== ====================== ======================
   Figure                             Release 1.0 (run 11)   Release 1.1 (run 14)
   ================================== ====================== ======================
   ``ACC_COUNT``                      16                     12
   column unit, cells                 87,631                 76,020
   accumulators, cells                18,184                 14,452
   die at synthesis, cells            126,952                111,176
   synthesized std-cell area (mm2)    1.789                  1.611
   core (um)                          2,583.84 x 2,581.74    2,679.36 x 2,680.02
   die (um)                           3,305                  3,403
   utilization at the floorplan       58.81%                 51.98%
   worst setup, sign-off (ns)         +0.091 func slow       +0.182 func slow
   worst hold, sign-off (ns)          +0.043 shift fast      +0.076 shift fast
   setup, func typ / fast (ns)        +2.733 / +3.375        +2.883 / +3.567
   setup / hold, shift slow (ns)      +4.157 / +0.201        +9.766 / +0.267
   link port skew, worst (ns)         0.536 (link 3)         0.521 (link 3)
   clock slew, typical (ps)           148.9                  133.8
   insertion, slow (ns)               2.709 to 3.307         2.354 to 2.811
   power on the workload (mW)         47.16                  46.17
   idle power (% of drain)            3.82                   4.01
   IR drop, VDD (mV)                  2.91                   1.47
   wire length (m)                    10.24                  9.73 (run 13)
   drain / merge / MBIST (cycles)     2,122 / 2,060 / 10,251 2,100 / 2,060 / 10,251
   coverage, lines / branches (%)     98.81 / 97.03          98.81 / 97.03
   mutants, all / control             26 of 30 / 18 of 20    23 of 30 / 19 of 20
   ================================== ====================== ======================

3 Worst paths
=============

The sign-off command's worst setup path ends at the merging stage's
adjacency register ``u_core.u_column.merge_adjacency[2][3]`` (func, slow
corner, +0.182 ns); the flow's own timing of the same layout read +0.104 ns
from ``window_code`` into ``merge_adjacency``. The worst hold path ends at a
synchroniser stage of link 1's read pointer,
``u_core.u_link_rx1.u_sync_rptr.g_bit[7].u_stage1`` (shift, fast corner,
+0.076 ns), one cell from the core-side Gray pointer. The shift-mode setup
figure above is the worst register endpoint (``scan_en`` into a link
register); the flow read +3.882 ns on the ``spi_miso`` output there.

4 Failed or not checked
=======================

The mutant check caught 23 of 30 against the bar of 26 (run 13's record
gives the survivors), and stands open in tb/pending; the die is therefore
not signed off. No release run was made. The kit's extra DRC rules were not
run: the sign-off command leaves them out of a design of over 10,000 cells.
Macros, pads and bond pads are black boxes to the decks. The SRAMs' fast
view is characterised at -55 C and stands in at -40 C. The layout was built
in the working build folder rather than from a clean checkout; the flow's
stages are deterministic at a fixed thread count (four), as runs 10 and 11
showed, but this build was not repeated from clean.
