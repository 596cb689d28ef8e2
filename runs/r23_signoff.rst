==================================================
Run 23: record run of the repaired release 1.2 RTL
==================================================

Run 23 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of
commit c06251b beside the locked limits, with build/ a link to an empty
folder, at four threads for the flow and eight sign-off jobs. Its RTL is
that of release 1.2 with four faults mended, its constraints time the
front-end controls from the ``clk`` pad, its placement starts the BIST
status registers beside their pads, and its testbench has one new case for
each RTL fault. Run 22 came before it, the same command on commit 1155077,
which had the RTL, constraints and placement but not yet the new cases; it
was stopped in sign-off once the cases were committed. The flow is
repeatable at a fixed thread count, and the final DEF of both runs is the
same file (MD5 0e8bf1a8).

1 Changes since run 21
======================

Four faults were found by tests at the ports against the Yaffle-ROC
interface specification, and one constraint was weaker than the
requirements.

.. list-table:: Changes and their tests
   :header-rows: 1
   :widths: 26 44 30

   * - Fault
     - Cause and mend (commit 82c5175)
     - Test (commit c06251b), on 911f2b1
   * - A run touching only a dropped pixel joined the cluster beside it,
       and two clusters merged through a dropped pixel (interface
       specification, section 3.3, rules 2 and 3)
     - The labelling stage joined two runs through an empty row from the
       previous column's occupancy alone. A ``window_real`` flag, written
       with each pair's code, now gates every link term, and replaces the
       ``CODE_DROPPED`` comparison in ``source_real``.
     - ``closure``: 6 errors (size 4, charge 387, time 702 where the model
       gives size 3, charge 131, time 700; ``DROP_CLUSTER`` 4 against 6)
   * - A trailer stored just before a time-out stayed behind as a frame of
       its own when the link clock stopped before the discard acknowledge
       (section 3.1)
     - The reader's withdrawal of an unanswered request now skips every word
       and frame published up to then. After an acknowledge the reader keeps
       the lane's write pointer and frame count until the drain ends.
     - ``timeouts``: 3 of 4 margins read the trailer as a frame (header
       a0090000, trailer e0000000), 9 errors at seed 1, 6 at seed 2
   * - A BIST start answered ``A4`` in the last cycles of the output
       traffic ran all the same (section 5.3)
     - The interlock is sampled once, in the access cycle, and that value
       gives the status byte and reaches the controller with the start.
     - ``mbist``: the start 25 ns before the last byte was answered ``A4``
       and ran, 3 errors
   * - A Gray pointer could move by two codes into its synchroniser
     - See section 2.
     - None: a zero-delay run cannot show it
   * - ``fe_*`` were timed from the ``fe_clk`` gate, so their required time
       was 12 ns plus the gate's source latency after the pad edge
     - The 8 ns output delay is set on ``core_clk`` with a two-cycle
       multicycle path from ``fe_clk`` and hold at the launching edge
       (``-end 1``).
     - ``make check-fe-outputs`` (commit 1155077), clock-to-out from the pad
       at every corner; it fails with a budget of 8.5 ns

Every new case passes on the mended RTL. The twelve runs pass in
Verilator at -O1 outside sign-off and in the sign-off bench check below.

2 One Gray code per source cycle
================================

Three Gray values cross between the core and each link domain: the write
pointer and frame count from the receiver, and the read pointer from the
reader. Each now moves by at most one code per cycle of its source clock:

- ``wptr_gray`` is registered from the write pointer every link cycle, and
  the write pointer advances by at most one word a cycle. The receiver no
  longer holds it while the discard acknowledge stands, which had let it
  jump by every word stored meanwhile.
- ``frames_gray`` is registered from the frame count one cycle later, and
  the count advances by at most one trailer a cycle. It is no longer held
  either.
- ``rptr_gray`` is the Gray code of a published copy of the read pointer,
  loaded in the same cycle from the same next value, which is the copy
  itself or the copy plus one. When a time-out's skip moves the read
  pointer by several words, the copy follows one word per cycle, and the
  drain does not finish until every copy has caught up, so the drain
  branch clock runs until then. The link side meanwhile sees less room,
  never more.
- A lane reset clears both sides of a lane at once while the link side is
  held in reset, as before (Yaffle-ROC design review record, R5).

The value that a discard skips to is taken after the synchronisers: the
reader keeps the lane's write pointer and frame count from the cycle the
acknowledge arrives, so the link side need not hold them. The
receiver stores nothing between seeing the request and raising the
acknowledge three link cycles later, and a later frame's first word takes
four link cycles to assemble after the frame starts, so the kept values
cover the discarded frame and no word of a later one. This is reasoning
from the RTL, not a proof or a run with delays. A
withdrawn request is taken only at the end of the drain, 63 cycles after
it was raised, and a front end stops its clock no sooner than eight
periods after a frame ends, so the values published by then have settled.

3 Verdict
=========

.. code-block:: text

   PASS  lock, design, size, structure, placement (check_placement clean),
         antenna, equiv, drc (3 of 3 items, 3,804 s, 591 rules and density),
         bench (20 of 20), crossings, grid, parasitics, electrical, corners,
         slack (63 of 63), coverage (lines 99.065 %, branches 97.267 %),
         power, lvs (27 of 27), exceptions, constrained, sdc, macros,
         gatesim (24 of 24), routing, ir, rtl (7 of 7), goals
   FAIL  clocks       48 of 51 items passed, 4796 s
         fail slew/func/typ_1p20V_25C: 150.56 ps (at most 150),
         u_core.u_link_rx1.fall_data[0]$_DFF_N_/CLK; 4 of 15173 pins over
         (the same in mbist and shift)
   OPEN  mutants      1 of 2 items passed, 5573 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others
         proved equivalent) [open: tb/pending]
   N/A   frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL yaffle_roc (not signed off): 27 passed; failed: clocks;
         open: mutants

The run started at 18:27 and ended at 20:43 (2 h 16 min). The flow took
about 12 minutes to the final database, and the sign-off command's longest
checks were rtl (5,621 s) and mutants (5,573 s). The project's own checks,
which ``make signoff`` runs after the sign-off command, all passed:

.. code-block:: text

   CHECK scan PASS          four chains of 3,791 flops, 9 lockup latches
   CHECK xprop PASS
   CHECK gates PASS: 12 runs
   CHECK insertion PASS     slow 2.766 to 3.406 ns, limit 3.5
   CHECK fe_outputs PASS    slow 8.926 to 9.082 ns from the clk pad edge
   CHECK idle-power PASS    2.648 of 43.755 mW, 6.05 %, limit 15
   CHECK padlist PASS
   CHECK own PASS

Every new directed case passed in the bench check. The mutant draw is
unchanged at 25 of 30, with the same five survivors as in run 21. The
control draw caught 18 of 20. Survivor 104 is new: it inverts a constant
bit in the ``DISCARD_ASK`` comparison of ``discard_absorb``, which would
then absorb in the idle state after a withdrawal. No run of the bench
shows it, so the withdrawal path needs a further case (Yaffle-ROC test
plan, section 3).

4 The miss: capture clock slew of link 1
========================================

At the typical corner the clock pins of link 1's five falling-edge capture
registers see 150.56 ps against the limit of 150 ps. Their clock is the
output of an ``sg13g2_inv_8`` at (368.6, 1,462.9) um, at the lane's
channel mouth, whose net also runs 1.1 mm to a tree buffer at
(1,092.0, 1,039.5) um that clocks the link's other falling-edge
registers. That long wire loads the inverter. Run 21 had the same
structure, at 72.3 ps in run 18, and the placement of this run moved the
root cells, where the link clock muxes stand, by about 20 um.

The fix is a routed ECO (flow/eco/capture_split.tcl, ``make
capture-eco``). For each link it puts an ``sg13g2_buf_8`` beside that
inverter, in front of the far loads, so the capture registers keep a short
net of their own. Links 0, 1 and 2 got one. Link 3's inverter drives its
capture registers alone. The incremental route ended with 0 violations in
about 1.5 minutes. Run 24 is ``signoff run --only clocks,slack,electrical``
on the DEF that the ECO wrote from run 23's database:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 293 s
   PASS  slack        63 of 63 items passed, 294 s
   PASS  clocks       51 of 51 items passed, 534 s
         slew/func/typ_1p20V_25C: 57.177 ps (at most 150)
         port_skew/func/slow_1p08V_125C/link1_clk: 0.50719 ns (at most 0.6)

Run 24 did not stream a GDS. DRC, LVS, antenna, IR drop, gate-level
simulation and the rest of sign-off were not run on that layout, so the
ECO is not part of ``make gds`` yet, and the miss stands in tb/pending.

5 Figures
=========

The table below sets run 23 against run 21 (911f2b1's RTL).

.. table:: Run 21 and run 23

   ================================== ============== ==============
   Figure                             Run 21         Run 23
   ================================== ============== ==============
   setup, all modes and corners       -0.007 ns      +0.145 ns
   worst status output to scan_out    -0.007 ns      +0.249 ns
   hold, all modes and corners        +0.045 ns      +0.063 ns
   fe_* clock-to-out, slow corner     not recorded   9.082 ns
   clock slew, typical corner         72.3 (run 18)  150.56 ps
   link port skew, slow corner        0.463 (run 18) 0.522 ns
   core clock insertion, slow         not read out   2.766 to 3.406
   cells at synthesis                 92,934         93,436
   placed cells                       117,589        119,411
   utilization (floorplan check)      49.79 %        49.97 %
   wire length                        8.69 m         8.83 m
   workload power                     39.11 mW       39.15 mW
   drain power, standard cells        43.528 mW      43.755 mW
   idle power, share of drain         6.23 %         6.05 %
   static IR drop, VDD                0.10 %         0.10 % (1.25 mV)
   DRC, LVS                           clean, 27/27   clean, 27/27
   mutants, all and control           25/30, 19/20   25/30, 18/20
   ================================== ============== ==============

In run 21 the BIST done register sat by the controller, at the end of the
BIST tree. In run 23 it stands beside the BIST branch's root gate: the
placement script puts it and the ``scan_out`` selects by their pads, and
the legaliser takes them with the root cells to (2,616.0, 1,738.8) um,
where its packing ends. Its clock comes early there, and the worst status
output is now a scan chain end, 0.249 ns inside its budget.

The ``fe_*`` figures come from ``make check-fe-outputs`` on run 23's
database. Hold at the launching edge is at least 2.8 ns at every corner.

6 Not run or not checked
========================

- The Gray crossings of section 2 are argued from the RTL. No simulation
  with delays on the crossing bits was run.
- runs/signoff.csv was not replaced: it stays release 1.1's, since run 23's
  layout is not signed off.
- No release run was made.
