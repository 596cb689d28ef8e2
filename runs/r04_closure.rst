=====================================================
Run 04: extracted timing, ECO and sign-off of layout
=====================================================

Run 03's routed figures came from a session that had never read its own
extraction: the router's extraction reaches the timer only through a SPEF
file, so the timing stage and the ECO stage had timed the routed die with no
wires. Read back through a SPEF, run 03 had no SRAM hold miss (hold -0.080 ns
at a scan input, +0.086 ns at the fast corner); its real miss was setup at the
``scan_out`` status ports (-1.13 ns). The first whole sign-off run on that
layout then stopped on every layout check, because the configuration gave no
views for the pad cells and bond pads (``unknown library cell referenced
(bondpad_70x70)``), and it listed 63 pins over the slew limit, mostly the
macros' ``BIST_EN`` pins (up to 2.49 ns against 1 ns), and 59 signal ports on
TopMetal2, above the Metal5 signal limit.

The fixes went into the flow (commit 5c92e03) and the configuration (commit
92044a4). The timing and ECO stages read the extraction back through a SPEF.
The ECO stage repairs slew and load on the extraction, with the BIST-enable
case analysis lifted for that step so that its nets are buffered, then hold
with 0.1 ns of margin and setup with both corners loaded, and reroutes only
the nets that it touched. The buffer ahead of each output pad is a
``sg13g2_buf_8``. Signal ports sit on the bond pads' Metal5. The GDS gets tiled
fill after the seal ring. The scan stitch no longer puts a lockup latch where
a falling-edge flop feeds a rising-edge one (commit 27b57a3), which had made
chain 0 one shift cycle long. The tester strobe of the shift mode moved to
5 ns before the edge.

The layout of this run (RTL of b0860dc, flow of 5c92e03) has 100,920 cells,
1.710 mm2 of cell area and 54.2% utilization after the clock tree, repair and
fill cells; the router left no DRC marker. The sign-off command was run on it
with every group except the function checks (run separately on the same
RTL) and the decks:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         11 of 11 items passed
   PASS  crossings    14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      15 of 15 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       51 of 51 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        8 of 8 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   FAIL  rtl          5 of 6 items passed
           fail registers: 307 of 14911 registers' next states differ from
           the RTL: u_core.u_packer.column_store[0][0], ...

Power on the workload was 46.3 mW (typical corner, pads 24.9 mW), and the
static IR drop 1.85 mV, 0.15% of the supply, fed at the eight core supply
pad pairs. The RTL comparison's 307 differing registers are all in the packer
(column_store, row_store, low_word, fifo_wr_data, crc and others), and 153
registers of the column and accumulator units stay undecided. The equivalence
proof of the stitched netlist against the RTL, with registers free, passes,
so synthesis has re-encoded these registers; they stand in signoff/pending
until a proof pairs them.

The sign-off command's slack of each mode and corner, read from its timing
reports, is listed below in ns. Total negative setup slack was 0 in every
case.

.. table:: Sign-off slack by mode and corner, run 04

   ====== =============== ===== =====
   Mode   Corner          Setup Hold
   ====== =============== ===== =====
   func   slow_1p08V_125C 0.084 0.281
   func   typ_1p20V_25C   2.636 0.178
   func   fast_1p32V_m40C 3.516 0.080
   mbist  slow_1p08V_125C 0.084 0.281
   mbist  typ_1p20V_25C   2.636 0.178
   mbist  fast_1p32V_m40C 3.516 0.080
   shift  slow_1p08V_125C 10.50 0.246
   shift  typ_1p20V_25C   12.29 0.144
   shift  fast_1p32V_m40C 13.12 0.063
   ====== =============== ===== =====

The table below compares the layout before these fixes (the flow of e47d85a,
timed with its extraction read back) with this run.

.. table:: Before and after

   ===================================== ============== ==============
   Figure                                Before         Run 04
   ===================================== ============== ==============
   sign-off setup slack, worst (ns)      not run        +0.084
   sign-off hold slack, worst (ns)       not run        +0.063
   router DRC markers                    0              0
   cells                                 98,866         100,920
   cell area (mm2)                       1.672          1.710
   utilization after routing             54.0%          54.2%
   core clock insertion, slow (ns)       2.59           2.81
   idle power, share of drain            4.79%          4.75%
   scan chains shifting their length     3 of 4         4 of 4
   ===================================== ============== ==============

The project's checks ran on this layout: clock insertion from the ``clk``
pad to every ``core_clk`` sink, the 26 macro clock pins included, was 2.28
to 2.81 ns at the slow corner, 1.47 to 1.83 ns typical and 1.01 to 1.26 ns
fast; standard-cell power was 3.63 mW in the in-train window and 76.38 mW in
the drain window (4.75%, at the typical corner, from RTL activity); no control
output was unknown after reset; and the pad sides and counts matched.

Not run on this layout: the DRC and LVS decks (the main DRC deck ran for over
40 minutes on an earlier GDS without finishing and was stopped) and the
density rules on the final fill. The flow's own timing still reads the ``scan_out``
ports about 1.3 ns short, because it gives the clock pad pin 1.52 pF where
the sign-off extraction gives 0.23 pF.
