==============================================
Run 03: first floorplan, placement and routing
==============================================

The flow took the whole die (commit e47d85a, RTL of d9731d9, ``ACC_COUNT`` =
16) from synthesis to a routed database, GDS with seal ring and the hand-off
views at four threads. Synthesis with clock gates inferred gave 82,026 cells,
14,619 of them registers. The floorplan sized the core from that netlist: the
standard-cell area with every flop counted as its scan twin (1,561,995 um2)
and the macros (1,902,216 um2) fill 51.99% of a 2,581 um square core, and the
die is 3,305 um square. Each stage took under 30 seconds.

The macros stand as the plan lays them out: lanes 0 to 2 stacked on the west
edge with lane 2 at the bottom, lane 3 along the south edge east of the stack,
each hit buffer (R0) above its class memory (MX) with the pin edges facing
across a 90.7 um channel, the charge table in the centre with its pins facing
down, and the output FIFO on the east edge. Scan stitching made four chains of
3,655, 3,655, 3,654 and 3,655 flops with 13 lockup latches.

.. table:: Timing at the slow corner, each mode alone

   ===================== ======= ================ =========== ==========
   Stage                 Mode    Setup WNS / TNS  Hold WNS    Worst path
   ===================== ======= ================ =========== ==========
   placed, ideal clocks  func    -0.818 / -3.638  -0.619      column labels
   placed, ideal clocks  shift   +1.784 / 0       -0.619
   routed, extracted     func    +1.137 / 0       -0.675      SRAM A_DIN hold
   routed, extracted     shift   +1.711 / 0       -0.676
   ===================== ======= ================ =========== ==========

The mbist mode gave the same figures as func. Routing ended with no router
DRC violation and signals on Metal2 to Metal5 only.

Two misses were left. Hold at the SRAMs' data inputs failed by 0.65 ns at the
slow corner after routing: the ECO stage's repair read +0.10 ns in its own
session, but a fresh session on extracted parasitics read -0.675 ns, because
that repair had timed the wires from placement estimates. The clock tree's
insertion ran from 2.77 to 3.40 ns with 625 ps of skew, close to the 3.5 ns
limit and untuned. Metal fill, IR drop and the sign-off decks were not run.

The floorplan check passed on this design and failed, as it must, on a copy
with one macro turned to R180 (``CHECK orient u_core.u_table.u_macro R180
FAIL``). The constraints check found no unmatched query and no unconstrained
endpoint in any mode, and failed on an SDC with one output delay removed. The
equivalence check proved the stitched netlist equal to the RTL with
``scan_en`` held low.
