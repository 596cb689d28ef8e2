=================================
Yaffle-ROC design review record
=================================

The plan of Yaffle-ROC was reviewed against its requirements before the RTL
was written. The review worked concrete cases through the plan step by step
in normal operation, at the limits with errors and mode changes, and in the
area, timing, clock and power budgets, which it recomputed from the kit's
views. It reported only faults that a failing case shows, and the plan was
then fixed. Rows R15 to R19 are later cases, worked through the plan in the
same way and also before any RTL. No flow had been run for any row.

The findings are listed below with the failing case, its severity, the fix
that the plan now carries and the test or run that covers it. Test names are
runs of the testbench described in the Yaffle-ROC test plan.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Each half of a double-buffered column register is busy while its
       column collects, is labelled and is accumulated, so a column costs its
       hits plus two cycles. Four full buffers with 4 hits in each column take
       2,048 + 2 x 512 = 3,072 cycles.
     - serious
     - Hits go into a hit queue of 144 entries, occupancy and label rows
       rotate through four slots, and each hit's label is looked up as it
       leaves the queue.
     - ``drain_cycles`` in ``workload`` and ``columns`` (one hit per
       column, four hits per column, a full 128-hit column)
   * - R2
     - A read decided at edge t sees only hits read at t-2 or earlier. With no
       stall allowed after the read, the reader issues every other cycle and
       needs at least 4,095 cycles for 2,048 hits.
     - serious
     - The reader's credit counts free hit-queue entries against the hits in
       flight, independent of column boundaries.
     - ``drain_cycles`` in ``workload``
   * - R3
     - Column 10 holds a 6-hit cluster and column 11 one distant hit. Column
       11's step closes the cluster while four of its hits still wait, and the
       record carries 2 of 6 hits. A merge with hits still queued loses them
       in the same way.
     - serious
     - Closes and merges enter the accumulator stream behind the last hit of
       the previous column, through a port of their own.
     - ``columns``
   * - R4
     - A reader that starts front end 0 at its first word follows the link at
       one word in 8 cycles, and four full buffers take at least 5,632 cycles
       from the first read.
     - serious
     - A frame is read only once complete, lanes in the order in which they
       became ready.
     - ``drain_cycles`` and the closing of the drain window in ``workload``
   * - R5
     - Link 2 is reset at write pointer 300 and read pointer 100. Gray 442
       falls to 0 in six bits at once, the core can capture 211, and at 0 the
       fill count reads 924 in a 512-word buffer.
     - serious
     - A link reset is a lane reset. Core pointers are held at zero, the
       reader skips the lane, a frame being read is closed with an error
       trailer, and the link side is released first.
     - ``resets`` (each link reset alone in mid-frame, a frame started right
       after release)
   * - R6
     - A reset synchroniser clocked by ``spi_sclk`` releases after two edges,
       which are the first two bits of the first access.
     - serious
     - The SPI port is reset asynchronously while ``spi_cs_n`` is high or
       ``rst_n`` low, and the release at the fall of ``spi_cs_n`` is timed as
       recovery.
     - ``resets`` (access right after ``rst_n``, first edge at the minimum
       time after chip select)
   * - R7
     - Front ends of 520 hits overflow buffers 1 to 3 while front end 0 is
       read. Hits vanish or a trailer is lost, the reader waits for ever, and
       the drain branch stays on through later trains.
     - serious
     - The receiver drops hits beyond 511 words and writes its own trailer
       with the overflow flag. A programmable time-out closes an incomplete
       frame.
     - ``overflow`` (a 520-hit front end, a silent front end, both drains
       ending)
   * - R8
     - An SPI write starts MBIST during a drain. Reads in flight return stale
       data and the March test overwrites buffers that still hold unread
       words.
     - serious
     - A start is refused unless no drain is in progress, the output FIFO is
       empty and all links are held in reset. Enables are low around each
       ``BIST_EN`` change and the FIFO pointers are reset at the end.
     - ``mbist`` (start during a drain refused, a drain after a completed run)
   * - R9
     - An 80 um channel between two macros with 40 um halos holds no rows,
       while a lane needs about 33,000 um2 of cells beside its pin edges.
     - serious
     - The channel gets about 70 um of rows and the pin edges at most 10 um
       of halo. Macros stay R0 or MX, lanes 0 to 2 stack on the west edge and
       lane 3 stands on the south edge.
     - floorplan check in CI and the first placement's picture
   * - R10
     - Read arcs exist only from ``A_CLK`` and ``B_CLK``. A BIST read through
       a hit buffer's port A would be timed from ``link<f>_clk``.
     - minor
     - Two-port macros are written through port A and read through port B,
       and a single-port macro's clock pins share one net.
     - sign-off timing in the ``mbist`` mode
   * - R11
     - One flipped column bit (100 received as 36) closes clusters early and
       needs a column delta of -63.
     - minor
     - A hit below the current column is dropped and counted.
     - ``columns``
   * - R12
     - The pad's fall delay puts the link clock 0.6 ns behind its data and
       the test clock mux adds 0.2 ns, which leaves almost nothing of the
       1.0 ns input hold for the tree.
     - minor
     - The link data and frame inputs get delay cells, and the DDR capture
       registers get a clock branch of their own.
     - fast-corner hold on the link ports at sign-off
   * - R13
     - Macro inputs need about 1.15 ns of hold at the slow corner and 1.38 ns
       at the slowest clock slew, which the estimates left out.
     - minor
     - The figures are stated and 1,500 to 3,000 delay cells are carried in
       the estimates.
     - cell count and hold slack of the first placed and routed runs
   * - R14
     - The 48-bit record limit left out frame headers, trailers, CRC words
       and the FIFO reserve.
     - minor
     - The budget is restated as 50 bits on average with 12 words of overhead
       and a 64-word reserve.
     - ``drain_cycles`` in ``workload``, which must not drop or stall past
       the limit
   * - R15
     - A full 128-hit column is followed by sparse columns. They complete
       while the accumulators are still on the busy column, and the fifth
       column overwrites a label slot that is still in use.
     - serious
     - The occupancy builder reads the hit queue through its own pointer into
       four occupancy registers, and the step waits while none of the four
       label slots is free.
     - ``columns`` (full columns each followed by one-hit columns)
   * - R16
     - A front end pauses past the time-out and then resumes. The rest of its
       frame is stored and read as a new frame without a header.
     - serious
     - The receiver discards the rest of a timed-out frame and the reader
       skips its words already stored.
     - ``overflow``
   * - R17
     - ``rst_n`` rises while ``spi_cs_n`` is low in mid-access. The SPI port
       leaves reset at once and decodes from a bit in the middle of the
       command, which can write a wrong register.
     - serious
     - After ``rst_n`` the SPI port stays in reset for 512 core cycles,
       longer than a whole 48-bit access at 10 MHz, so the rest of the
       interrupted access is ignored. The core does not sample ``spi_cs_n``,
       whose 50 ns SPI budget would not fit the 10 ns crossing bound.
     - ``resets`` (``rst_n`` released during an access)
   * - R18
     - A memory write during a drain is held off in the SPI domain. The rise
       of ``spi_cs_n`` at the end of the access resets the domain and the
       request is lost without a status.
     - serious
     - Memory commands during a drain are refused with the busy status
       ``A2``. An accepted request is copied into the core domain before
       ``spi_cs_n`` can reset it.
     - ``memory``
   * - R19
     - ``fe_clk`` is divided inside the die, and its phase is not visible at
       any pin. The module cannot tell which ``clk`` edge launches the
       front-end controls.
     - minor
     - The ``fe_clk`` phase is output on ``scan_out[2]`` while ``test_mode``
       is low.
     - ``memory`` and the front-end port timing at sign-off

2 Column step in two stages
===========================

The RTL frozen at commit b0860dc labelled a column in one cycle only when it
had no merge and at most one new run. A merge took three more cycles and
each further new run one more. The change to a step that labels every column
in one cycle was specified first and reviewed before its RTL was written, in
two rounds by a reviewer who had no part in it and read only the
requirements and the changed specification. The first round reviewed a step
that did everything in one cycle. Its timing finding led to the two stages
of the Yaffle-ROC design specification, section 5.3, which the second round
reviewed. The rows below hold the faults found in this work and in both
rounds, with the run or test that covers each. S-rows are faults found in
the frozen design and its records; C-rows are review findings.

.. list-table:: Findings on the column step and the sign-off record
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Every second column joins two runs of the previous column that carry
       different labels (a V), and every other column opens eight isolated
       new runs. The step then takes 4 cycles for a merge column and 8 for
       a new-run column, about 41 cycles for every 24 hits, so the step and
       not the accumulators sets the rate.
     - serious
     - Two stages, each one column per cycle: labelling in row space and
       merging by a closure over the labels (Yaffle-ROC design
       specification, section 5.3). Folds run beside hits in the
       accumulators.
     - ``merges`` (``FIGURE merge_cycles`` and its bound), ``random`` dense
       frames against the reference model, ``drain_cycles`` in
       ``workload``
   * - S2
     - The sign-off configuration listed every packer register as retimed,
       though synthesis moved none. The RTL comparison named the bits of the
       divider's unpacked pipeline arrays with element 0 at the top, and
       synthesis by element, so ``stage_valid[5]`` met a gate on the other
       side and 307 packer registers were reported as different.
     - serious
     - The divider's pipeline arrays are packed, so that both name each bit
       alike, and the retimed entry is removed.
     - sign-off ``rtl`` check with no retimed entry
   * - S3
     - Four of 30 drawn mutants and three of 20 control mutants survived the
       testbench.
     - minor
     - Each survivor has a test that catches it, or a reason why no short
       test reaches it, in the Yaffle-ROC test plan.
     - sign-off ``mutants`` check
   * - S4
     - The flow's timing gave the ``clk`` pad's net 1.86 pF where sign-off
       gives 0.24 pF, because its extraction counted the bond pad and pad pin
       shapes of the 59 unrouted pad nets as 1.62 pF of wire. With a tenth of
       the via resistance and nominal capacitance at both corners it read
       ``scan_out[1]`` 1.87 ns worse than sign-off, and its ECO chased that
       path.
     - minor
     - The flow extracts as sign-off does: routed nets only, the technology
       LEF's via resistance, and the capacitance spread of each corner. Its
       worst slack then agreed with sign-off's within 12 ps in every mode at
       both corners. Each stage's timing prints its worst paths.
     - run 08 record, flow against sign-off slack
   * - S5
     - At ``ACC_COUNT`` = 12 the testbench caught 23 of the 30 mutants of
       the sign-off draw, against the bar of 26. Its ``closure`` and
       ``columns`` frames were written for sixteen open clusters, so every
       cluster beyond the twelfth was dropped, and the merges of labels 12
       to 15 no longer reached the zone-set, scan and window-code logic
       that survivors 1, 15 and 30 change.
     - serious
     - The ``closure`` run learns the die's accumulator count from the
       output of probe frames, then drains the pool edges (a full pool and
       one more run) and frames built for that count: every pair of the
       labels merged with the others open, labels carried at pairs 61 and
       2, nodes of the zone sets' OR scan, and the highest label against
       every other in one pair.
     - ``closure``, sign-off ``mutants`` (26 of 30 and 19 of 20 at 12, run 15)
   * - C1
     - A step that reads the component map, builds the zone label sets and
       the 16 x 16 adjacency, closes it by four squarings and encodes the
       lowest labels in one cycle has about 41 gate levels, 8.1 to 12.4 ns at
       0.15 to 0.25 ns a level with scan flops and OCV, and misses above
       0.195 ns a level.
     - serious
     - Two stages: the row-space work in the labelling stage and the closure
       in the merging stage a cycle later, with the closure by Warshall's
       steps. The labels that a merge changes reach the next columns through
       the component maps of the last two merges.
     - sign-off ``slack`` in the func and mbist modes
   * - C2
     - Folds queue behind closes on the operation port while the target's
       hits go on, so a fold can reach its target three columns late. The
       column-sum conversion and the tie rule of the largest hit were stated
       for one column. A record then gives coff 13 for 20 and the time of a
       later equal hit.
     - serious
     - Each accumulator keeps its last column and the column of its largest
       hit. A fold adds the source's charge times the difference of the last
       columns, and the source wins a tie against a largest hit taken after
       the source's last column.
     - ``merges``, ``random`` dense frames
   * - C3
     - The step after a gap and at a frame's end was not defined: after a
       merge, a gap left the merged-away accumulators locked, and the last
       column of a drain had no step behind it to push its merge through.
     - serious
     - After a gap every accumulator is free. Frame markers pass through both
       stages as steps: the end closes every open cluster, and the end and
       the start clear the maps and sets.
     - ``columns``, ``shapes``
   * - C4
     - The added logic was not budgeted against the frozen outline: 26,000
       to 40,000 cells estimated.
     - serious
     - Measured at synthesis: the column unit grew from 52,162 to 85,150
       cells and the accumulators from 10,323 to 17,033. In run 10
       (181c506) the die has 118,836 logic cells against the bound of
       124,500, and fills the frozen outline to 58.81% at the floorplan.
       Release 1.1 sets ``ACC_COUNT`` to 12 (111,176 cells at synthesis)
       and derives the outline again at 52% (51.98%, 3,403 um die).
     - sign-off ``size`` check, floorplan check, runs 08, 10 and 12
   * - C5
     - A frame with 144 hits in one column, which repeated pixels allow,
       fills the hit queue before the next column's first hit can complete
       the column. No entry is ever freed, and the drain hangs.
     - serious
     - A column takes at most 128 hits. Further hits of the column are
       dropped and counted in ``DROP_ORDER`` with the order flag.
     - ``columns`` (review cases)
   * - C6
     - A hit that waits for any released operation on its accumulator can
       wait for a close of its own cluster, which is released only behind
       that hit, and the stream deadlocks.
     - minor
     - Released operations belong to steps up to the column being taken, so
       a hit waits only for a close or fold of an earlier cluster.
     - ``random`` dense frames, ``merges``
   * - C7
     - The plan of a column needs the previous column's occupancy after the
       register that held it was released.
     - minor
     - The plan keeps the previous column's occupancy in a register of its
       own, and the text says so.
     - ``columns``
   * - C8
     - ``DROP_CLUSTER`` could be read as counting only runs dropped for lack
       of an accumulator, or also later runs that touch only dropped pixels.
     - minor
     - Each dropped run is counted once, both kinds included (Yaffle-ROC
       interface specification, section 3.3).
     - ``shapes`` (dropped runs frame)
   * - C9
     - The output FIFO reserve was given as 72 words in one place and 64 in
       another.
     - minor
     - 72 words everywhere, with the record budget recomputed.
     - text only
   * - C10
     - A V joins labels 0 and 1 in column 1, and column 2 inherits label 1 in
       the other arm. If column 2's slot were read through a map that holds
       only its own merge, hit (2, 20) would go to accumulator 1 after the
       fold, and a new run in column 3 that takes accumulator 1 would gain it.
     - serious
     - A slot takes its codes in the cycle of its merge and the composition
       of the last two maps a cycle later, and every code written for the
       next column goes through the same two maps.
     - ``columns`` (review cases)
   * - C11
     - A frame that starts right after a merge reads its first columns
       through the previous frame's map, so a new cluster of the new frame
       is merged into another.
     - serious
     - The frame's end and start clear both maps, the open set and the
       merged-away set.
     - ``columns`` (review cases)
   * - C12
     - A fold and a hit on the same accumulator in one cycle, each with its
       own adders, lose one of the two updates.
     - minor
     - The hit is added to the result of the fold in the same cycle.
     - ``merges``
   * - C13
     - Ascending source order over all pending folds would fold 3 into 2
       after 2 had been folded into 0, and cluster 3's sums would be lost.
     - minor
     - Operations leave in step order, ascending only within a step.
     - ``random`` dense frames

3 Register clock gates
======================

Release 1.2 gives the largest register banks of the drain branch clock
gates of their own (Yaffle-ROC design specification, section 7.4). The
change was specified first and reviewed before its RTL was written, by a
reviewer who had no part in it and read only the requirements and the
changed specification, with the kit's Liberty views for the figures. The
rows below hold the review's findings.

.. list-table:: Findings on the register clock gates
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan let each gate take the place of a leaf buffer. One
       ``sg13g2_slgcp_1`` drives the 35 clock pins of a queue word in 0.63
       to 0.76 ns at the slow corner against 0.25 ns for a buffer, which
       puts the gated registers at 3.48 to 3.59 ns from the pad, and a
       slot's 320 pins (0.88 pF) are over the gate's 0.3 pF limit.
     - serious
     - The gate drives a small tree of its own, built behind it by the tree
       builder, and is budgeted as one more stage on the path of the
       registers that it gates (0.3 ns, total 3.4 ns).
     - ``make check-insertion`` at the slow corner; sign-off ``clocks``,
       ``slack`` and ``electrical``
   * - G2
     - With ``test_mode`` alone as the test enable every gate is open in
       capture, so no pattern can find a gate enable stuck low. A queue word
       that is never written returns a stale hit every 144 hits.
     - serious
     - The test enable is ``test_mode`` and ``scan_en`` together: open in
       shift, the functional enable in capture, low in the functional and
       MBIST modes.
     - sign-off ``slack`` in the shift mode, ``make check-scan``
   * - G3
     - An accumulator's gate that opens on a list of events of its own can
       miss a write that the RTL makes on another condition, such as a clear
       at a close, and equivalence checking of the gated RTL against its
       netlist would not see it.
     - serious
     - Each gate's enable is the bank's write condition in the RTL, one
       signal for the gate and the data select. A closed accumulator is not
       cleared: its next first hit loads it while its ungated ``live`` flag
       is low.
     - the testbench on the RTL and on the netlist (sign-off ``bench`` and
       ``gatesim``), ``merges`` and ``closure``
   * - G4
     - Without the hold multiplexers of the gated banks the cells fill the
       frozen outline to about 50.5%, and the floorplan check, which held
       utilization to 52% within one grid step, fails.
     - minor
     - The outline of release 1.1 is kept. The floorplan check holds the
       core to it and utilization to at most 52%, and reports the figure
       (specification, section 8.1).
     - floorplan check in CI
   * - G5
     - The idle rule is 15% of the drain figure, so lowering the drain
       figure from 68.0 to about 49 mW lowers the in-train power allowed
       from 10.2 to about 7.3 mW.
     - minor
     - Both windows are measured again on the gated netlist.
     - ``make check-idle-power``
