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
     - A frame is read only once complete, in the order in which frames
       complete.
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
