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

The testbench has eleven runs, within the twelve that sign-off allows. All of
them together must finish within 40 seconds, because the gate-level runs and
the mutants repeat them many times. Nothing has been run yet.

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
     - The class memories and the charge table are loaded over SPI. Three
       trains follow, each with a drain of four complete 512-word frames (a
       header, 510 hits and a trailer) whose clusters average three pixels.
     - All output words with their ``olink_frame`` markers and CRC words,
       the frame order of each lane, ``DRAIN_COUNT``, ``DRAIN_CYCLES``, the
       drop counters and the front-end control sequence of each train.
     - planned
   * - ``mbist`` (R8)
     - All links are held in reset and the output FIFO is empty when BIST
       starts. A second start is made during a drain. After the run the
       memories are loaded again and a drain follows.
     - ``BIST_STATUS`` and ``BIST_CYCLES``, ``scan_out[0]`` and
       ``scan_out[1]``, the start during a drain refused with ``REFUSED`` set
       and that drain's output intact, and the output of the drain after the
       run.
     - planned
   * - ``resets`` (R5, R6, R17)
     - ``rst_n`` is asserted in mid-drain, each lane is reset alone in
       mid-frame and ``rst_n`` is released during an SPI access. After each
       reset an access is made at the first moment allowed, that is an SPI
       access 60 ns after ``rst_n`` rises, a frame at the first link edge after
       ``LANE_READY`` reads high, and an access whose first ``spi_sclk`` edge
       follows chip select by the minimum 50 ns.
     - Frames closed with the lane-reset flag, ``LANE_READY``, the output of
       the other lanes, status ``00`` and a low ``spi_miso`` during reset, the
       interrupted access ignored, the access after it served, and an idle
       output link during reset.
     - planned
   * - ``column_load`` (R1)
     - Drains with one hit per column, with four hits per column and with a
       full 128-hit column.
     - Output words, and ``DRAIN_CYCLES`` within 16 cycles of the number of
       words read, which allows a few cycles at each change of lane.
     - planned
   * - ``late_close`` (R3)
     - A tall cluster followed by a distant hit in the next column, and a
       merge of two clusters while hits of the merged one are still queued.
     - Size, charge, weighted position and time of each record.
     - planned
   * - ``overflow`` (R7)
     - A front end sends 520 hits while front end 0 is read, and another stays
       silent in the same drain with a short ``TIMEOUT``.
     - The overflow flag and a count of 10 in the output trailer,
       ``DROP_OVERFLOW``, the silent lane's empty frame with the time-out flag,
       and the drain ending with ``fe_drain`` low.
     - planned
   * - ``column_order`` (R11)
     - A frame with one hit whose column 100 is sent as 36.
     - The hit dropped, ``DROP_ORDER`` at 1, the order flag, and the records
       of the other clusters.
     - planned
   * - ``label_slots`` (R15)
     - Full 128-hit columns, each followed by eight columns of one hit.
     - All records of the frame.
     - planned
   * - ``timeout_rest`` (R16)
     - A front end pauses in mid-frame past the time-out, then finishes the
       frame, and sends a normal frame in the next drain.
     - The timed-out frame's output with the time-out flag and only the words
       sent before the pause, no output from the rest of that frame, and the
       next frame received normally.
     - planned
   * - ``memory_busy`` (R18)
     - A memory write and a memory read during a drain, a fill started just
       before ``train_end``, and a memory write whose ``spi_cs_n`` rises 100 ns
       after bit 23.
     - Status ``A2`` and unchanged memories during the drain, the drain
       waiting for the fill, and the cut-short write completed as a read-back
       shows.
     - planned
   * - ``fe_phase`` (R19)
     - Trains with ``POWER_PULSING`` set and clear, and writes of
       ``CONTROL.INJECT``.
     - ``scan_out[2]`` high in the core period in which each front-end control
       changes, the control sequence, and pulses of one ``fe_clk`` period.
     - planned

1.2 Figures
-----------

The testbench prints the figures below as ``FIGURE NAME N`` lines. The first
two are held by the specification's limits, and the window bounds give the
idle power script its two windows.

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
   coverage        90% of the RTL's lines and branches over all runs together       planned
   mutants         26 of 30 caught over all modules and 14 of 20 in control logic   planned
   =============== ================================================================ =========

A mutant is caught when a run fails or hangs. Mutants run in CI from the first
landing whose testbench passes, and coverage from RTL freeze on. A survivor is
answered with a better test.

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
     - planned
   * - reset check
     - A short four-state simulation of the netlist from an unknown start,
       with ``rst_n`` pulsed and released.
     - No output port is unknown once the core has left reset.
     - planned
   * - core clock insertion
     - The routed database at the slow corner.
     - Insertion from the ``clk`` pad to all ``core_clk`` sinks, macro clock
       pins included, is at most 3.5 ns.
     - planned
   * - idle power
     - Standard-cell power from the activity of the ``workload`` run in the
       idle and drain windows that it prints.
     - Idle power is at most 15% of drain power.
     - planned
   * - floorplan check
     - The placed design and the flow's settings, in CI.
     - Utilization is 52% on a square core, halos and keep-outs, pin sides
       (27, 24, 18 and 18 pads), macro orientation R0 or MX, four scan chains,
       signal routing on Metal1 to Metal5 and the grid on TopMetal1 and
       TopMetal2 match the specification.
     - planned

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
