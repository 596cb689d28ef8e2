=======================
Yaffle-ROC test plan
=======================

1 Testbench
===========

The self-checking top-level testbench drives the die through its ports alone,
as the Yaffle-ROC interface specification defines them, and is written from
the specifications rather than from the RTL. The reference model in model/ is
a SystemVerilog package that is compiled with the testbench. For each run the
testbench hands its stimulus to the model and compares the die's output words,
status bytes and register values with the model's, word for word. Each run has
a watchdog and ends with ``BENCH PASS`` only when all comparisons have matched.

The testbench has eleven runs, within the twelve that sign-off allows, and
all of them together take about 9 seconds in the sign-off's build. The
first eight passed in the sign-off's bench check on commit b0860dc (seed 1),
and with seeds 2 and 3 in a separate Verilator build. The ``shapes`` and
``timeouts`` runs were added for the mutant check. The ``merges`` run was
added when the design specification made the column step one cycle for
every column, and it fails on the RTL of commit e70b55a, whose step still
takes extra cycles for merges and new runs. It is listed as a miss in tb/pending. The other ten runs pass.

1.1 Runs
--------

The runs are listed below. Each is selected by ``+test=NAME``, and the
directed runs cover the cases of the Yaffle-ROC design review record named in
the first column.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 14 36 40 10

   * - Run
     - Stimulus
     - Checked against the reference model
     - Status
   * - ``workload`` (R2, R4, R14)
     - The class memories are filled and the charge-table words in use are
       loaded over SPI. Three trains follow, each with an in-train idle window
       with the links stopped and a drain of four complete 512-word frames (a
       header, 510 hits and a trailer) whose clusters average three pixels.
     - All output words with their ``olink_frame`` markers and CRC words, the
       frame order of each lane, ``DRAIN_COUNT``, ``DRAIN_CYCLES`` under
       2,600, the counters, ``STATUS`` and the front-end control sequence.
     - passes
   * - ``mbist`` (R8, R10)
     - BIST with all links in reset, a memory command during BIST, starts
       with a lane out of reset and during a drain, then the memories loaded
       again and a drain.
     - ``BIST_STATUS``, ``BIST_CYCLES``, ``scan_out[0]`` and ``scan_out[1]``,
       status ``A2`` and ``A4``, ``REFUSED``, and the drain after the run.
     - passes
   * - ``resets`` (R5, R6, R17)
     - ``rst_n`` in mid-drain, an SPI access across the rise of ``rst_n``, an
       access during reset, frames started as soon as ``LANE_READY`` reads
       high, and accesses cut after 4, 23, 24 and 30 bits each followed at
       once by a full one.
     - The interrupted access ignored, status ``00`` and a low ``spi_miso``
       in reset, the first access 6 us after ``rst_n`` served, cut writes
       taking effect only from bit 23, and a drain after the resets.
     - passes
   * - ``lane_resets`` (R5)
     - Each ``LINK_RESET`` bit set while its lane's frame is read, then
       cleared, and a frame started as ``LANE_READY`` shows.
     - The lane-reset flag, the other lanes' frames and ``LANE_READY``.
     - passes
   * - ``columns`` (R1, R3, R11, R15)
     - One, four and 128 hits per column, a tall cluster then a distant hit,
       merges with hits still queued (transitive ones too), an out-of-order
       column, full columns each followed by eight one-hit columns, at least
       25 open clusters, and a drain of stored frames at full rate.
     - All records; ``DROP_ORDER``; the cluster flag and a non-zero
       ``DROP_CLUSTER`` for any ``ACC_COUNT`` from 12 to 24; ``DRAIN_CYCLES``
       within 16 cycles of the words read.
     - passes
   * - ``overflow`` (R7, R16)
     - A 520-hit front end, a silent front end, a front end that pauses past
       the time-out in mid-frame, a frame without a trailer, and the frames
       that follow in the next drain.
     - The overflow flag and a count of 10, ``DROP_OVERFLOW``, the empty
       time-out frame, the rest of the timed-out frame discarded, the next
       frame received, and ``fe_drain`` falling.
     - passes
   * - ``memory`` (R18, R19)
     - Reset values, error cases, memory read-back, commands during a drain,
       ``train_end`` and ``DRAIN_START`` during a drain, a fill that holds off
       a drain, ``POWER_PULSING`` at 0, and ``CONTROL.INJECT``.
     - Status ``A1``, ``A2`` and ``A4``, memory contents, ``scan_out[2]`` in
       the launch period of each control change, and one ``fe_clk`` period
       for each pulse.
     - passes
   * - ``random``
     - Three drains of random frames with clusters of up to nine pixels,
       merges and repeated pixels, some frames stored before the drain. Two
       drains of dense frames follow, with 300 to 510 hits in one to three
       bands of rows filled at 30% to 60%, whose edges wander by a row.
       Runs there often touch several runs of the previous column, so merges
       chain through a column and U shapes close. A dense frame that the
       model clusters with drops at 12 accumulators is drawn again.
     - All output frames, every record field by field.
     - passes
   * - ``shapes``
     - Pairs of runs split by one to three empty rows at every row position,
       tall runs of 24 to 128 rows, comb and U shapes, dense random columns,
       and a frame whose upper runs are dropped for lack of accumulators.
     - All records, and ``DROP_CLUSTER`` within the range that the allowed
       accumulator counts give.
     - passes
   * - ``timeouts`` (R16)
     - Four rounds with a short time-out and a normal drain on every lane
       after each. In the first two, two front ends (lanes 0 and 1, then 2
       and 3) are closed while still sending and stop their link clocks
       after the frame, and the other two lanes hold the drain open with 510
       one-pixel frames. In the last two, all four are closed while sending
       and their clocks run on, with send times half a word apart between
       the rounds.
     - The time-out frames, the discarded rests, the end of the drain with a
       lane that acknowledged the discard and then stopped, and the next
       drain's frames.
     - passes
   * - ``merges``
     - Four frames of 510 hits, one per lane, stored before the drain. Each
       has eight bands of five rows, and in each band one cluster runs
       through every column. Even columns add a one-pixel new run two rows
       from it, and odd columns place the cluster's pixel between the two,
       which merges the new run into the cluster. The new run alternates
       above and below the cluster.
     - All records, and ``merge_cycles`` within the bound of section 1.3.
     - fails: ``merge_cycles`` 2,692 against 2,064

The checks added to ``random``, ``timeouts`` and ``merges`` were each seen to
fail once. The ``merges`` run fails on the RTL itself. A column stage whose
pending folds are not retargeted by a later merge in the same column passed
every other run and failed the dense drains of ``random``. The new rounds of
``timeouts`` failed on copies of the hit reader with the two discard
mutants of section 3 placed in each lane in turn.

1.2 Figures
-----------

The testbench prints the figures below as ``FIGURE NAME N`` lines. The first
two are held by the specification's limits, ``merge_cycles`` by the bound of
section 1.3, and the window bounds give the idle power script its two
windows. On commit b0860dc the workload printed
``drain_cycles`` 2,126 and the mbist run ``mbist_cycles`` 10,251. On commit
e70b55a the merges run printed ``merge_cycles`` 2,692.

.. list-table:: Printed figures
   :header-rows: 1
   :widths: 22 12 52 14

   * - Figure
     - Run
     - Meaning
     - Limit
   * - ``drain_cycles``
     - ``workload``
     - The largest ``DRAIN_CYCLES`` of the workload's drains, read over SPI.
     - under 2,600
   * - ``merge_cycles``
     - ``merges``
     - ``DRAIN_CYCLES`` of the merge drain, read over SPI.
     - words read plus 16, that is 2,064
   * - ``mbist_cycles``
     - ``mbist``
     - ``BIST_CYCLES`` of the completed March run over all ten macros.
     - under 40,000
   * - ``idle_start_ns``, ``idle_end_ns``
     - ``workload``
     - The in-train window of the second train, from the rise of
       ``train_start`` to the rise of ``train_end``.
     - none
   * - ``drain_start_ns``, ``drain_end_ns``
     - ``workload``
     - The sustained-drain window of the second drain, from the last trailer
       sent on the links to the fall of ``fe_drain``.
     - none

1.3 Bound of merge_cycles
-------------------------

The pipeline takes one hit per cycle, and the column step labels a column in
one cycle whatever its merges and new runs (Yaffle-ROC design specification,
sections 5.2, 5.3 and 6.1). The merge frames are stored before the drain
starts, and their W = 2,048 words are read back to back, so the figure stays
close to W. The terms of the bound are listed below.

.. table:: Terms of the merge_cycles bound

   ============================ ============ ==================================================
   Term                         Cycles       Reason
   ============================ ============ ==================================================
   reads, first to last         W - 1        one word per cycle
   three changes of lane        3 x 5        five cycles for the last read of a frame, the
                                             choice of the next complete frame and its first
                                             read, since no figure is specified
   credit                       0            a read waits only while fewer queue entries are
                                             free than the 7 hits in flight, and with a
                                             one-cycle step the queue holds about two columns,
                                             at most 32 of its 144 entries here
   output FIFO reserve          0            92 output words in all, far from the 72-word
                                             reserve of the 512-word FIFO
   sum                          W + 14       2,062
   bound                        W + 16       2,064, as for the full-rate drain of ``columns``
   ============================ ============ ==================================================

Each band gives 3 hits, one merge and one new run in two columns, so the
drain has 8 merges in every odd column, 8 new runs in every even column and
about 85 pairs of columns. Every freed accumulator is allocated again in the
column after its fold. At ``ACC_COUNT`` = 16 all sixteen accumulators are open
after every even column. With fewer, some new runs are dropped and the
records are compared with the model at the die's count, as for any frame
with drops.

The queue hides a slow step until its backlog passes the 137 entries that
the credit lets the reads run ahead of the accumulators. A step that takes
three more cycles for each merge and one more for each further new run needs
2 + 24 + 7 = 33 cycles for the 24 hits of two columns, or 41 if each fold
also takes a hit cycle, which over the drain is a backlog of 765 to 1,445
cycles. A trial drain of four such frames with two parallel clusters in each band,
and so no merges or new runs, read its 2,048 words in 2,060 cycles on the
RTL of commit e70b55a.

Note that the run holds the step to the pace of the hits rather than to one
cycle. At 12 hits per column on average, a step of up to about 12 cycles per
column still passes. A pixel joins at most two clusters, so no frame can have
more merges in a column than hits.

2 Gate-level runs
=================

Sign-off repeats all runs on the synthesized netlist and on the final routed
netlist, without delays, from three random starts and from all ones. Memories
and uninitialised variables start filled, so the testbench judges no output
before reset has acted. Inputs that only the netlist has are held at 0, and
the testbench keeps ``test_mode`` low. Both sets of runs are planned.

3 Coverage and mutants
======================

Coverage and mutants are run by sign-off on the RTL. The bars are listed
below.

.. table:: Coverage and mutant bars

   =============== ================================================================ =========
   Check           Bar                                                              Status
   =============== ================================================================ =========
   coverage        90% of the RTL's lines and branches over all runs together       passes
   mutants         26 of 30 caught over all modules and 14 of 20 in control logic   26 and 19
   =============== ================================================================ =========

A mutant is caught when a run fails or hangs. Mutants run in CI from the first
landing whose testbench passes, and coverage from RTL freeze on. A survivor is
answered with a better test.

The draw on commit e70b55a left the seven survivors below. Two are answered
by the ``timeouts`` run, whose earlier form timed out lanes 0 and 1 only.
The other five change nothing that the ports can show.

The mutant check needs every run to pass with no mutant on, so it cannot run
while ``merges`` fails. The figures 26 and 19 come from the check run on the
same draw with ``merges`` left out of the run list. It caught both discard
mutants in ``timeouts`` and left the other five.

.. list-table:: Survivors on commit e70b55a
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Answer
   * - ``u_hit_reader`` discard skip of lane 2 compared with the idle state
       instead of the request state
     - ``timeouts`` rounds 2 and 3. The lane's clock runs on, so the discard
       is released normally, and a word written between the time-out and
       the discard is then left in the buffer and read into the next frame.
       Before, only the lanes whose clocks stopped were timed out, and their
       late release skips the words anyway.
   * - ``u_hit_reader`` discard timer of lane 2 stopped in the release state
     - ``timeouts`` round 1. Lane 2 acknowledges the discard and its clock
       stops, so the acknowledge never falls, and the drain ends only when
       the release wait runs out. With the timer stopped the drain never
       ends.
   * - ``u_hitbuf0`` collar write command without reset
     - None. The BIST branch runs during reset and loads the command's
       cleared value, and the macro ignores the BIST port while its BIST
       enable is low.
   * - ``u_hitbuf0`` read capture enable stuck at 1
     - None. The macro's read data changes only at a read, so capturing it
       in every cycle gives the capture row the same value.
   * - ``u_clk_rst`` drain gate hold counter, bit 3 inverted
     - None in the testbench. The counter then seldom reaches zero and the
       drain branch runs eight cycles in nine between drains, which only the
       idle power figure shows (section 4).
   * - ``u_spi_slave`` read data shifted out in writes
     - None. The core answers every write with zero data, so the shifted
       bits stay low.
   * - ``u_olink_tx`` serialiser's ready word left out of the idle flag
     - None. The flag then differs only in the cycle in which a word is
       ready but not yet sent with the FIFO empty. The last word of a drain
       is a CRC word that follows its trailer into the FIFO, so the
       serialiser is still sending when it is ready, and during a drain a
       BIST start is refused anyway.

Sign-off also checks equivalence, crossings, timing in the three modes at the
slow and fast corners, the layout, the power grid, IR drop, DRC and LVS. Those
checks belong to the sign-off command and are not repeated here.

4 Project scripts
=================

The project's own scripts cover what sign-off does not measure. They are
listed below.

.. list-table:: Project scripts
   :header-rows: 1
   :widths: 18 36 36 10

   * - Script
     - Runs on
     - Passes when
     - Status
   * - scan shift
     - The scan-inserted netlist in shift mode at 25 MHz, shifting a pattern
       through all four chains.
     - Each chain returns its pattern after its own length, and the four
       lengths differ by at most one register.
     - failed once (chain 0 one cycle long at a lockup latch), flow fixed
   * - reset check
     - A short four-state simulation of the RTL from an unknown start, with
       ``rst_n`` pulsed and released.
     - No control output is unknown once the core has left reset.
     - passes
   * - core clock insertion
     - The routed database at the slow, typical and fast corners.
     - Insertion from the ``clk`` pad to all ``core_clk`` sinks, macro clock
       pins included, is at most 3.5 ns.
     - passes, 2.59 ns slow
   * - idle power
     - Standard-cell power from the activity of the ``workload`` run in the
       idle and drain windows that it prints.
     - Idle power is at most 15% of drain power.
     - passes, 4.79%
   * - floorplan check
     - The placed design and the flow's settings, in CI.
     - Utilization is 52% on a square core, halos and keep-outs, pin sides
       (27, 24, 18 and 18 pads), macro orientation R0 or MX, four scan chains,
       signal routing on Metal1 to Metal5 and the grid on TopMetal1 and
       TopMetal2 match the specification.
     - passes

Each script is seen to fail once on a bad input before it is relied on. A
script that cannot run fails, and a missing tool, file or report section, an
unparsed line, a crash or a time-out is never a pass. A miss stands in
signoff/pending with its figure, under the script's name as its key. The die is
one flat level, so the timing check across a hierarchy has nothing to judge.

5 Where the runs are made
=========================

CI runs on every landing. It runs the lock, design and testbench checks of
sign-off, with mutants and later coverage as above, and the flow through
global placement. The equivalence checker then proves the last netlist of that
flow equal to the RTL, and the early sign-off check and the floorplan check run
on the placed design. ``make signoff`` rebuilds the die from a clean checkout
to GDS, runs sign-off and the project scripts, and runs outside CI. The design
is signed off when one such run gives ``SIGNOFF PASS`` and the scripts pass.
