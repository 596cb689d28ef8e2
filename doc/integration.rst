=========================
Yaffle-ROC integration
=========================

Yaffle-ROC is a bare die in IHP SG13G2 that is wire-bonded to the module
flex through one ring of 87 pads. It takes a 100 MHz clock, four front-end
links and an SPI host, and drives the output link and the front-end control
lines. This document gives the data that module and chip integration need.
The design and its derivations are in the Yaffle-ROC design specification,
and ports, registers and pin timing in the Yaffle-ROC interface
specification.

1 Outline
=========

The outline is derived in the Yaffle-ROC design specification, section 8.1,
and was frozen with the RTL. The sizes below are read from the final DEF and
database of the layout of run 14 (flow built at commit 4f93803). The core
and die areas are those fixed at the RTL freeze of release 1.1. Coordinates have
the die's lower left corner at the origin, and distances are measured inward
from the die edge.

.. table:: Outline

   ================================ ==========================================
   Item                             Value
   ================================ ==========================================
   die                              3,403.00 x 3,403.00 um (11.58 mm2)
   core                             2,679.36 x 2,680.02 um (7.18 mm2), from
                                    (360.00, 362.88) to (3,039.36, 3,042.90)
   utilization                      51.98% at the floorplan, the outline's
                                    value at the freeze
   seal ring space                  0 to 70 um from the edge
   bond pads                        70 to 140 um from the edge
   pad cells                        140 to 320 um from the edge, 80 um wide
   corner cells                     180 x 180 um
   ================================ ==========================================

2 Pads and bond pads
====================

Each pad is a cell of the kit's I/O library with a 70 x 70 um bond pad
(``bondpad_70x70``) outside it. The bond pad is centred on its pad cell along
the side, and its centre lies 105 um from the die edge. Pads are spaced
evenly on each side, at the pitches listed below from the final DEF of the
current layout. The counts split the pads into signal, core supply and I/O
supply pads.

.. table:: Pads per side

   ====== ===== ====== ===== ===== ========== ===========================
   Side   Pads  Signal Core  I/O   Pitch (um) First to last centre (um)
   ====== ===== ====== ===== ===== ========== ===========================
   north  27    19     4     4     101        x = 381 to 3,007
   east   24    16     4     4     113        y = 393 to 2,992
   south  18    12     4     2     149        x = 429 to 2,962
   west   18    12     4     2     149        y = 429 to 2,962
   total  87    59     16    12
   ====== ===== ====== ===== ===== ========== ===========================

The Yaffle-ROC pad list, section 1, gives every pad with its group, side,
index, cell and the centre of its pad cell, which has the same coordinate
along the side as its bond pad. The order of the pads within each side was
set by the project, since no board pad list was available. Inputs use
``sg13g2_IOPadIn``, the output link ``sg13g2_IOPadOut30mA`` and the other
outputs ``sg13g2_IOPadOut16mA``. Signal ports are drawn on Metal5 over the
bond pads.

3 Supplies
==========

The die has a core supply and an I/O supply, each brought in through pad
pairs of its own. All 87 pad cells carry both supplies around the ring by
abutment, and the core ring and grid are fed at the eight core supply pairs.
The pairs are listed below, with the voltages of the kit's slow, typical and
fast corners.

.. list-table:: Supply pairs
   :header-rows: 1
   :widths: 12 24 7 20 14 23

   * - Supply
     - Pad cells
     - Pairs
     - Sides
     - Voltage (V)
     - Feeds
   * - ``VDD``, ``VSS``
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - 8
     - two pairs on each side
     - 1.08, 1.20, 1.32
     - core ring and grid, all standard cells, the ten macros and the
       core-side logic of the pad cells
   * - ``IOVDD``, ``IOVSS``
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - 6
     - two pairs north and east, one pair south and west
     - 3.0, 3.3, 3.6
     - output drivers and input receivers of the pad ring

The core ring and grid are described in the Yaffle-ROC design specification,
section 9. Static IR drop on the core grid was 1.47 mV on VDD and 1.27 mV
on VSS, 0.12% and 0.11% of the typical-corner supply (run 14).

4 Board loads and drivers
=========================

The constraints of all three modes load every output with 10 pF, the module
flex, and drive every input through an ``sg13g2_buf_4`` as a model of the
board's driver. Pin timing is given in the Yaffle-ROC interface
specification, section 1.3. On the module ``test_mode`` and ``scan_en`` are
held low, and ``scan_in[3:0]`` are held at a fixed level. While
``test_mode`` is low, ``scan_out[0]`` and ``scan_out[1]`` carry the BIST
result and ``scan_out[2]`` the phase of ``fe_clk`` (Yaffle-ROC interface
specification, section 1.2).

5 Clocks
========

The clock pins and the clocks made on the die are listed below. All clocks
entering the die are asynchronous to each other (Yaffle-ROC design
specification, section 2.1).

.. list-table:: Clocks
   :header-rows: 1
   :widths: 18 18 22 20 22

   * - Clock
     - Pin
     - Source
     - Frequency
     - Runs
   * - core clock
     - ``clk``
     - module
     - 100 MHz, 25 MHz for scan shift
     - whenever the die is in use
   * - link clock f
     - ``link<f>_clk``
     - front end f
     - 50 MHz, both edges used
     - from eight periods before a frame to eight after it
   * - SPI clock
     - ``spi_sclk``
     - host
     - 10 MHz at most, mode 0
     - during an access only
   * - output link clock
     - ``olink_clk`` (output)
     - core clock, forwarded
     - 100 MHz
     - whenever the die is out of reset
   * - front-end control clock
     - none (internal)
     - core clock divided by 2
     - 50 MHz
     - always, phase on ``scan_out[2]``

Insertion from the ``clk`` pad to every core clock sink, macro clock pins
included, was 2.354 to 2.811 ns at the slow corner in run 14. The
front-end controls change only after the ``clk`` edge at which
``scan_out[2]`` is high and are valid 12 ns after that edge.

6 Reset and start-up
====================

``rst_n`` asserts every reset of the die at once. Its release and the SPI
port's hold are derived in the Yaffle-ROC design specification, section 3.
The die starts up in the following steps:

1. With the supplies up, ``test_mode`` and ``scan_en`` low and ``clk``
   running at 100 MHz, ``rst_n`` is held low.
2. ``rst_n`` rises. The core leaves reset at the second ``clk`` edge. Each
   lane leaves reset at the second edge of its link clock, and
   ``STATUS.LANE_READY`` bit f then rises.
3. The SPI port stays in reset for 512 more core cycles, 514 core cycles
   after ``rst_n`` rises, which is 5.14 us at 100 MHz.
4. The host starts its first access (``spi_cs_n`` falls) no sooner than
   6 us after ``rst_n`` rises, and can read ``ID`` (0x59A1) to check the
   connection.

The hold is counted in core cycles at 100 MHz, and SPI status and read data
are valid only while ``clk`` runs at that frequency (Yaffle-ROC interface
specification, section 4.2). An access during reset returns status ``00``
with ``spi_miso`` low, and an access that starts earlier than allowed has an
undefined outcome. The access format and timing are given in the Yaffle-ROC
interface specification, section 4.

7 Loading before the first drain
================================

The SRAM contents are undefined after power-up, so the host loads the
calibration memories and sets the configuration before the first drain. If
memory BIST is run at start-up it must come first, because a run leaves all
ten macros undefined (Yaffle-ROC memory BIST and scan, section 1.3). The
items are listed below. Their fields are defined in the Yaffle-ROC interface
specification, sections 3.2 and 5.

.. list-table:: Host loads before the first drain
   :header-rows: 1
   :widths: 20 28 52

   * - Item
     - Registers
     - Content
   * - class memory f, f = 0 to 3
     - ``MEM_ADDR`` with ``MEM_SELECT`` = f, ``MEM_DATA0`` to
       ``MEM_DATA3``, ``MEM_COMMAND``
     - 1,024 words addressed {``column[6:0]``, ``row[6:4]``}, each holding
       the 4-bit classes of 16 pixels
   * - charge table
     - as above, with ``MEM_SELECT`` = 4
     - 256 words addressed {class, ToT}, bits [16f+15:16f] holding the
       charge of front end f
   * - ``TIMEOUT`` (0x03)
     - frame time-out in units of 16 core cycles
     - reset value 0x0800, that is 327.68 us (derived)
   * - ``FE_CONTROL`` (0x09)
     - ``POWER_PULSING``
     - reset value 1
   * - ``CONTROL`` (0x01)
     - ``LINK_RESET``
     - set for each lane without a front end. A lane whose link clock has
       not run since the reset is skipped, and one whose clock ran and
       stopped makes every drain wait for its time-out.
   * - counters (0x06 to 0x08)
     - ``DROP_OVERFLOW``, ``DROP_ORDER``, ``DROP_CLUSTER``
     - zero after reset, cleared by any write

``MEM_ADDR`` is written once for each memory. Each word then takes four data
writes and a ``MEM_COMMAND`` of 1, after which ``WORD`` increments, and a
command of 3 fills the whole memory with one word. Every access of a load
must return status ``A1``. Status ``A2`` means that a drain, a BIST run or
another memory command, a fill included, was under way and the word was not
written. A fill of a class memory takes 10.24 us, longer than one access, so
the host waits that long before the next ``MEM_COMMAND``. At 10 MHz an access
takes about 5 us, so a class memory takes about 26 ms to load and all five
memories about 0.11 s (derived).

8 Power
=======

The power of each window is listed below at the typical corner (1.20 V,
25 C). Standard-cell power is computed from the activity of a gate-level
simulation of the routed netlist on the testbench's workload, with the
extracted parasitics of the typical corner, between the window bounds that
the testbench prints (Yaffle-ROC design specification, section 7.3). The
RTL-activity figure of the same windows is 4.30%. The whole die's power is
sign-off's, on the same workload.

.. table:: Power by window

   =================================== ========= ======= =================
   Window                              Power     Corner  Run, commit
   =================================== ========= ======= =================
   in-train, standard cells            2.728 mW  typical run 14
   sustained drain, standard cells     68.024 mW typical run 14
   in-train share of drain, limit 15%  4.01%     typical run 14
   workload, whole die                 46.17 mW  typical run 14
   workload, pads alone                24.86 mW  typical run 14
   =================================== ========= ======= =================

9 Hand-off views
================

``make views`` writes the hand-off views into ``build/yaffle_roc/views/``
once the GDS is built. The Liberty model and the SPEF of each corner are
written in a session of their own, because a session with several corners
loaded gives the fast model the slow corner's clock-to-output times. The
corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C, with the macros' views at -55 C). The views are listed below.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - Content
   * - layout
     - ``yaffle_roc.gds``
     - final layout with the cells' layouts, the kit's seal ring and the
       density fill, as sign-off checked it for DRC, with the kit's extra
       rules, and LVS in run 31
   * - abstract
     - ``yaffle_roc.lef``
     - outline, signal pins on Metal5 over the bond pads, and every occupied
       layer blocked over the die
   * - timing model
     - ``yaffle_roc_slow.lib``, ``yaffle_roc_typ.lib``,
       ``yaffle_roc_fast.lib``
     - arcs of the func mode at each corner
   * - netlist
     - ``yaffle_roc.v``
     - Verilog of the final layout without bond pads, corner cells, fillers
       and decaps
   * - parasitics
     - ``yaffle_roc_slow.spef``, ``yaffle_roc_typ.spef``,
       ``yaffle_roc_fast.spef``
     - extraction of the final layout at each corner
   * - constraints
     - ``yaffle_roc_func.sdc``
     - func mode constraints as the timer held them for the views

The timing model is made in the func mode, with ``test_mode``, ``scan_en``
and every macro's ``BIST_EN`` low, propagated clocks and the corner's
extraction. The views session sets an ideal drive on every input so that the
arcs would carry no driving cell. The timer refuses it while the
``sg13g2_buf_4`` driving cell of the func constraints is set (warning
STA-9740), so the arcs of the views as built include that cell's delay at
every input, the ``clk`` port included. A module timing run should therefore
apply no further driver at these inputs, while the 10 pF output load is
applied by the module. The model covers the func mode alone. The mbist and
shift modes are timed at die level by sign-off, and their constraints are
the mode SDC files of the project's constraints folder.

The abstract serves to place the die and plan its bonds, and nothing is
routed over it. Timing that must see inside the die is run on the netlist
with the SPEF of each corner, the kit's Liberty and the constraints of each
mode, rather than on the model.
