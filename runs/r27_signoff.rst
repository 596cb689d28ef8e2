==========================================================
Run 27: record run of release 1.2 with the time-out repair
==========================================================

Run 27 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of
commit bb1be66 beside the locked limits, with build/ a link to an empty
folder, at four threads for the flow and eight sign-off jobs. It took 2 h
48 min, beside other sign-off runs for part of the time. Its RTL (6a59cdc)
mends a time-out that met the end of a frame, and its clock tree script
(8fad66a) splits each link's capture clock branch. Runs 25 and 26 came
before it and decided the pending list. Run 28 is the testbench's draw on
the commit after it.

1 Changes since run 23
======================

Tests at the ports against the Yaffle-ROC interface specification
(section 3.1) found one more case of the time-out fault, and run 23 missed
the clock slew limit at link 1's capture registers.

.. list-table:: Changes and their tests
   :header-rows: 1
   :widths: 26 44 30

   * - Fault
     - Cause and mend
     - Test, on 82c5175
   * - A frame that ended on the link shortly before the time-out was read,
       and the frame behind it was discarded whole
     - The reader decides the time-out on a frame count that lags the write
       pointer by one link cycle and its synchroniser, so it timed out a
       frame whose trailer was already stored. The receiver then discarded
       the open frame, or else the next one to start, which was the next
       frame. The request now carries the reader's Gray count of frames
       read (``discard_frames``). The receiver compares it with its own
       count one cycle after it sees the request, counting a trailer stored
       in that cycle. If a trailer beyond the count is stored, it discards
       nothing and answers ``discard_kept`` with the acknowledge, and the
       reader cancels the time-out and reads the frame whole. The reader no
       longer reads a timed-out lane before the answer. A link with a
       stopped clock does not answer, and after 63 cycles the lane is read
       whole if its count has arrived, and is closed at the time-out
       otherwise (6a59cdc).
     - ``timeouts``, a frame followed by a one-hit frame at the shortest
       gap, lane 1 holding the drain open: 20 errors at seed 1. At 25 and
       45 ns the first frame was closed by the time-out and the frame
       behind it never arrived; the run then reached its watchdog.
   * - Link 1's capture registers saw 150.56 ps of clock slew at the
       typical corner (run 23)
     - Their inverter also drove the branch of the link's other
       falling-edge registers, up to 1.1 mm off. The clock tree script now
       puts a buffer beside each inverter for that branch (8fad66a), as
       ``make capture-eco`` did on run 23's routed layout.
     - The clocks check (runs 25 to 27)

Both new crossings are listed as qualified: the frame count is held while
the request stands, and ``discard_kept`` is set before the acknowledge
rises and held while it stands. The crossings check took both (16 of 16).

2 Runs 25, 26 and 28
====================

Run 25 is ``signoff run --only clocks,slack,electrical`` on a layout built
from run 23's RTL with the new clock tree script. Every slew item passed
(56.6 ps worst at the typical corner), and the only miss was the pending
row of the slew, which no longer matched. Run 26 is the flow at 6a59cdc
with ``--only crossings,structure,clocks,slack,electrical``, with the same
outcome. Its final DEF equals run 27's (MD5 3697c24c). The row was
removed in bb1be66.

That commit also removed tb/pending from the tree by mistake, with the
mutant row in it, so run 27 judged the mutant item with no pending row and
ended ``SIGNOFF FAIL`` where the list of f36268d gives ``SIGNOFF OPEN``.
The draw of ``signoff run --only lock,design,bench,coverage,mutants`` at
959b135, which had the row, gave the same 25 of 30 and showed the item as
open.

Run 28 is the sign-off command, without ``--record``, at 0ec3f48 on run
27's build, since that commit changes only the testbench, the pending list
and documents, followed by the project's checks. Its ``timeouts`` run
catches control survivors 101 and 105 of run 27 when they are applied by
hand in every lane, but sign-off's draw still has both surviving
(Yaffle-ROC test plan, section 3). Its verdict::

   OPEN  mutants      1 of 2 items passed, 5586 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           [open: 25 of 30 on the RTL of release 1.2 (6a59cdc) against 26 (run 27), ...]
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN yaffle_roc (not signed off): 29 passed; open: mutants;
     not applicable: frozen, rebuilt, levels, faults

It took 1 h 41 min, beside the project's checks.


3 Result
========

The verdict line of run 27::

   FAIL  mutants      1 of 2 items passed, 7383 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL yaffle_roc (not signed off): 28 passed; failed: mutants;
     not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, among them DRC (0 violations, 5,031 s), LVS (27
of 27), slack (63 of 63), clocks (51 of 51), crossings (16 of 16), bench
(20 of 20), gatesim (24 of 24) and rtl (7 of 7). The control draw caught
17 of 20 (85%, survivors 96, 101 and 105). Every project check passed
(``CHECK own PASS``).

.. table:: Run 23 against run 27

   ================================== ================== ==================
   Figure                             Run 23             Run 27
   ================================== ================== ==================
   synthesis cells                    93,436             93,801
   placed cells                       119,411            120,191
   utilization (synthesis, placed)    49.97%, 51.27%     50.00%, 51.38%
   setup, worst (func slow)           +0.145 ns          +0.193 ns
   hold, worst (shift fast)           +0.063 ns          +0.044 ns
   clock slew, typical corner         150.56 ps (fail)   56.74 ps
   link port skew, worst              0.522 ns (link 1)  0.415 ns (link 3)
   core clock insertion, slow         2.766 to 3.406 ns  2.741 to 3.404 ns
   fe_* from the clk pad, slow        8.926 to 9.082 ns  8.756 to 9.101 ns
   workload power                     39.15 mW           39.14 mW
   idle against drain, cells          6.05%              5.81% (2.562 of 44.094 mW)
   static IR drop, VDD                0.10% (1.25 mV)    0.09% (1.07 mV)
   wire length                        8.83 m             8.89 m
   coverage, lines and branches       99.1%, 97.3%       98.9%, 97.1%
   mutants, all and control           25 of 30, 18 of 20 25 of 30, 17 of 20
   ================================== ================== ==================

The record (runs/signoff.csv) is run 27's, and run 28 compared its figures
with it. No simulation with delays was
run on the new crossings, and the kit's extra DRC rules were not run, as
before.
