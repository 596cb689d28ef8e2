=================================
Yaffle-ROC memory BIST and scan
=================================

Yaffle-ROC is tested in two parts. A March C- controller tests the ten SRAM
macros at 100 MHz under control of the SPI port, and four scan chains reach
every register of the die at 25 MHz. The macro arrays are left to BIST and
the logic around them to scan. The test modes and the plan behind both are
given in the Yaffle-ROC design specification, sections 2.2 and 10, and the
registers in the Yaffle-ROC interface specification, section 5.

1 Memory BIST
=============

1.1 March sequence
------------------

The controller ``u_core.u_mbist`` broadcasts each operation to all ten macros
in the same cycle, so the macros are tested side by side with the same
address sequence. The elements as built in the RTL are listed below. Each
write sets every bit of the word to the element's value and each read
compares every bit with it, so the data background is solid.

.. table:: March elements as built

   ======== ============= ============ ========
   Element  Address order Operations   Cycles
   ======== ============= ============ ========
   M0       up            w0           1,024
   M1       up            r0, w1       2,048
   M2       up            r1, w0       2,048
   M3       down          r0, w1       2,048
   M4       down          r1, w0       2,048
   M5       up            r0           1,024
   total                               10,240
   ======== ============= ============ ========

The address runs over 0 to 1,023 in every element. A collar issues no access
at an address beyond its macro's depth, so the 512-word macros are tested in
the lower half of each element and the 256-word charge table in its lower
quarter. The elements follow each other without a pause.

1.2 Run length
--------------

One operation is issued per core cycle. Besides the 10,240 operation cycles,
a run takes one cycle for the accepted start, two on entry and two on exit,
which keep the memory enables low for a cycle on each side of a ``BIST_EN``
change, and six to bring the last reads through the collar comparators.
``BIST_CYCLES`` therefore reads 10,240 + 11 = 10,251 after every complete
run, or 102.51 us at 100 MHz (derived from the RTL). ``FIGURE mbist_cycles``
of the mbist testbench run gave 10,251 in run 14, against
the specification's limit of under 40,000 cycles.

1.3 Starting and reading a run
------------------------------

A run is started over SPI with ``test_mode`` low and ``clk`` at 100 MHz. The
register bits that a run uses are listed below.

.. table:: BIST registers

   ================ ====== ===================================================
   Register         Addr   Bits used
   ================ ====== ===================================================
   ``CONTROL``      0x01   [3:0] ``LINK_RESET``, 0xF for a run
   ``STATUS``       0x02   [4] ``DRAIN_ACTIVE``, [6] ``FIFO_EMPTY``,
                           [7] ``BIST_BUSY``
   ``BIST_CONTROL`` 0x18   [0] ``START``, a pulse
   ``BIST_STATUS``  0x19   [0] ``BUSY``, [1] ``DONE``, [2] ``FAIL``,
                           [3] ``REFUSED``, [13:4] ``FAIL_MASK``
   ``BIST_CYCLES``  0x1A   cycles of the last run
   ================ ====== ===================================================

A run takes the following steps:

1. Write ``CONTROL`` = 0x000F so that all four lanes are held in reset.
2. Read ``STATUS`` until ``DRAIN_ACTIVE`` is 0 and ``FIFO_EMPTY`` is 1. The
   output link goes idle a few core cycles after the FIFO empties, well
   within one SPI access.
3. Write ``BIST_CONTROL`` = 0x0001. The status byte of this access is ``A1``
   when the run starts and ``A4`` when the interlock refuses it, in which
   case ``REFUSED`` is set.
4. Wait at least 103 us, or read ``BIST_STATUS`` until ``BUSY`` is 0 and
   ``DONE`` is 1.
5. Read ``BIST_STATUS`` and ``BIST_CYCLES``. A passing run shows ``FAIL`` and
   ``FAIL_MASK`` at 0 and ``BIST_CYCLES`` at 10,251.
6. Load the class memories and the charge table again, because all ten
   macros hold undefined data after a run, and then clear ``LINK_RESET``.
   The output FIFO pointers are held at zero for the whole run, so the FIFO
   starts empty.

An accepted start clears ``DONE``, ``FAIL``, ``REFUSED`` and ``FAIL_MASK``. A
refused start sets ``REFUSED`` alone and leaves the results of the previous
run in place. A start written during a run is answered with ``A4``, does not
reach the controller and does not set ``REFUSED``. A memory command during a
run is refused with ``A2``. The results stand until the next accepted start
or until ``rst_n`` falls.

1.4 Results on the pins
-----------------------

While ``test_mode`` is low, ``scan_out[0]`` carries ``DONE`` and
``scan_out[1]`` carries ``FAIL``, from the same registers as
``BIST_STATUS``. Both are low after reset and change together at the end of
a run. A tester can judge a run on these two pins, but the run can only be
started over SPI.

1.5 Collars and test-mode bypass
--------------------------------

Each macro wrapper contains a collar (``u_collar``) beside the macro. The
collar registers the broadcast command once more, drops accesses beyond the
macro's depth and compares each read word with the expected value. The word
is taken from the wrapper's read-data capture row two cycles after the read,
so the capture row is part of what is tested. The fail flag of a collar is
cleared on entry to a run and set by the first miscompare. The controller
and the collars run on the BIST branch of the core clock, the macros on the
drain branch, and the output FIFO's read port on the always-on branch.

From one cycle before ``BIST_EN`` rises to one cycle after it falls, the
collar holds the functional memory enables low. The port A of a hit buffer
runs on its link clock and is not blocked, since its lane is held in reset
for the run. Two-port macros are written through the BIST pins of port A and
read through those of port B, both on ``core_clk``. A single-port macro's
``A_CLK`` and ``A_BIST_CLK`` share one net.

While ``test_mode`` is high, each capture row loads the XOR of its macro's
core-clocked inputs (address, write data, enables and the collar's BIST
outputs) in place of ``DOUT``. Scan can then observe the logic that drives a
macro and control the logic behind its capture row. The port A inputs of the
hit buffers belong to the link domains and are left out of the bypass.
Because the capture rows ignore ``DOUT`` in test mode, BIST runs only with
``test_mode`` low.

1.6 Failing macro
-----------------

A miscompare does not stop the run, which always runs its full length. At the
end, ``FAIL_MASK`` bit i is set for every macro whose collar saw a
miscompare, ``FAIL`` is their OR, ``DONE`` is set and ``BUSY`` is cleared,
so ``scan_out[0]`` and ``scan_out[1]`` are both high. The address and element
of a miscompare are not kept. A fault in a capture row or in the wires from
``DOUT`` shows as a failing macro too. The bits are assigned as listed
below.

.. table:: FAIL_MASK bits

   ====== ============== ======================== ====================================
   Bit    Macro          Instance                 Kit macro
   ====== ============== ======================== ====================================
   0 to 3 hit buffer f   ``u_core.u_hitbuf<f>``   ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   4 to 7 class memory f ``u_core.u_classmem<f>`` ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
   8      charge table   ``u_core.u_table``       ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   9      output FIFO    ``u_core.u_outfifo``     ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   ====== ============== ======================== ====================================

2 Scan
======

2.1 Chains
----------

Every register of the die is a scan flop (``sg13g2_sdfrbpq_1`` or
``sg13g2_sdfrbpq_2``) on one of four chains. The chains and their pins are
listed below. The lengths are read from the chain report of the stitch stage
in the layout of run 14 (flow built at commit 4f93803). Pad indices
are those of the Yaffle-ROC pad list.

.. table:: Scan chains

   ====== ==================== ===================== ====== ==============
   Chain  Input (north index)  Output (north index)  Flops  Lockup latches
   ====== ==================== ===================== ====== ==============
   0      ``scan_in[0]`` (3)   ``scan_out[0]`` (22)  3,761  4
   1      ``scan_in[1]`` (4)   ``scan_out[1]`` (23)  3,761  0
   2      ``scan_in[2]`` (5)   ``scan_out[2]`` (24)  3,760  0
   3      ``scan_in[3]`` (6)   ``scan_out[3]`` (25)  3,761  8
   total                                             15,043 12
   ====== ==================== ===================== ====== ==============

The stitch orders the flops by clock branch and then along a serpentine of
60 um bands, and cuts the order into four parts. The 21 falling-edge flops
(the DDR capture registers of the four receivers and the SPI port's MISO
register) come first, at the head of chain 0, so that no chain ends on one.
The first stage of each synchroniser is directly followed by its second
stage.

2.2 Test mode
-------------

``test_mode`` is static, high for the whole scan test and low otherwise.
``scan_en`` selects shift when high and capture when low. It reaches the
flops through a tree of ``sg13g2_buf_4`` cells with eight loads each, four
levels deep in the current layout. In test mode the cells of
``u_core.u_clk_rst`` listed below put every register under the ``clk`` and
``rst_n`` pads.

.. list-table:: Test-mode clock and reset control
   :header-rows: 1
   :widths: 20 30 18 32

   * - Function
     - Instances
     - Cell
     - In test mode
   * - link clock muxes
     - ``u_mux_link0`` to ``u_mux_link3``
     - ``sg13g2_mux2_1``
     - ``clk`` in place of ``link<f>_clk``
   * - SPI clock mux
     - ``u_mux_spi``
     - ``sg13g2_mux2_1``
     - ``clk`` in place of ``spi_sclk``
   * - root clock gates
     - ``u_gate_drain``, ``u_gate_bist``
     - ``sg13g2_slgcp_1``
     - held open through ``SCE``
   * - ``fe_clk`` gate
     - ``u_gate_fe``
     - ``sg13g2_slgcp_1``
     - held open, so ``fe_clk`` runs at the ``clk`` rate
   * - reset synchronisers
     - ``u_mux_bypass`` of ``u_rst_core`` and ``u_rst_link0`` to
       ``u_rst_link3``
     - ``sg13g2_mux2_1``
     - ``rst_n`` passed around both stages
   * - SPI port reset
     - ``u_mux_spi_reset``
     - ``sg13g2_mux2_1``
     - ``rst_n`` alone, without ``spi_cs_n`` or the 512-cycle hold
   * - lane resets
     - gates ahead of the link synchronisers
     - logic
     - ``CONTROL.LINK_RESET`` ignored

In test mode ``rst_n`` therefore resets every register at once and
asynchronously, and it is held high during shift. The link clock pins and
``spi_sclk`` are not used as clocks and are held like data inputs.

2.3 Shift
---------

Shift runs at 25 MHz (40 ns), the period at which the shift mode is timed.
``scan_en`` is left free in that mode, so capture cycles are timed at the
same rate. The tester drives its inputs 5 ns after a rising ``clk`` edge and
strobes the outputs 5 ns before the next one. In run 14 the shift mode had
9.766 ns of setup slack at the slow corner at its worst register and
0.076 ns of hold slack at the fast corner.

In test mode every domain runs from ``clk``, but through branches of
different insertion delay. Where a chain passes from one branch to another
of the same edge, the stitch places a lockup latch (``sg13g2_dllrq_1``, its
reset tied high by an ``sg13g2_tiehi``) midway between the two flops. Its
``GATE_N`` pin takes the launching flop's clock, so the latch is open while
that clock is low and passes the bit half a cycle later. No latch is placed
where a falling-edge flop feeds a rising-edge one, because the falling edge
already launches half a cycle early. The latches of the current layout are
listed below.

.. table:: Lockup latches

   =================== ======================== ========================
   Latch               Launching branch         Receiving branch
   =================== ======================== ========================
   ``scan_lockup_0_0`` link 0 capture, falling  SPI, falling
   ``scan_lockup_0_1`` SPI, falling             link 1 capture, falling
   ``scan_lockup_0_2`` link 1 capture, falling  link 2 capture, falling
   ``scan_lockup_0_3`` link 2 capture, falling  link 3 capture, falling
   ``scan_lockup_3_0`` drain                    always-on
   ``scan_lockup_3_1`` always-on                ``fe_clk``
   ``scan_lockup_3_2`` ``fe_clk``               link 0
   ``scan_lockup_3_3`` link 0                   BIST
   ``scan_lockup_3_4`` BIST                     link 1
   ``scan_lockup_3_5`` link 1                   link 3
   ``scan_lockup_3_6`` link 3                   link 2
   ``scan_lockup_3_7`` link 2                   SPI, rising
   =================== ======================== ========================

2.4 Coverage limits
-------------------

Scan does not reach the parts listed below.

* The arrays of the ten macros and their paths from the input pins to
  ``DOUT`` and into the capture rows. BIST covers them (section 1).
* The functional port A inputs of the hit buffers, which the bypass leaves
  out and BIST does not use. Functional tests cover them.
* The functional inputs of the test-mode clock muxes and reset bypasses
  (``link<f>_clk``, ``spi_sclk`` and the synchronised resets) and the enables
  of the three clock gates, which test mode overrides.

2.5 Shift simulation
--------------------

``make check-scan`` runs the shift simulation on the final netlist, or on
the stitched netlist where no final one exists, against the chain report of
the stitch stage. ``make check-own`` includes it, and ``make signoff`` runs
that. The check first traces each chain from its ``scan_in`` pad through
buffers, inverters and lockup latches, and requires each chain's flop count
to equal the report's. It then simulates the netlist without delays in 40 ns
cycles, with ``test_mode``, ``scan_en`` and ``rst_n`` high, cell models from
the kit's typical-corner Liberty and its own models of the clock gate and
the lockup latch. A random pattern is shifted into all four chains for twice
the longest chain plus 64 cycles. A chain passes when its output repeats its
input after exactly its length, with no bit different.

A missing input, an unparsed line, a chain that branches or loops, a failed
build or a time-out ends the check with an error, which counts as a failure.
Because the simulation has no delays, it proves the chain order and the
half-cycle steps at latches and edges, and shift timing rests on the shift
mode of sign-off. The check does not compare the four lengths, and the
floorplan check in CI holds them to a spread of at most two registers. The
check passed on all four chains in run 14.
