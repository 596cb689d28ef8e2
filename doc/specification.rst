=================================
Yaffle-ROC design specification
=================================

1 Design
========

Yaffle-ROC is the readout and clustering die of a pixel vertex-detector
module. One bare die is wire-bonded to the module flex and serves four hybrid
pixel front ends of 128 x 128 pixels. Between bunch trains each front end
drains its stored hits over a 4-bit DDR link. The die stores the hits,
converts each hit's ToT to charge, joins neighbouring pixels into clusters one
column at a time and sends one record per cluster over an 8-bit output link
with a forwarded clock. An SPI slave holds the configuration, loads the
calibration memories and controls memory BIST. A pulse controller drives the
shutter and power-pulse enables of the front ends from the train timing
inputs.

The die is one flat level in IHP SG13G2 with a ring of 87 pads. The core
contains ten SRAM macros and about 111,000 standard cells, and runs at
100 MHz at the slow corner (1.08 V, 125 C). Ports, registers and data
formats are defined in the Yaffle-ROC interface specification and are not
repeated here.

The planned size is corrected to the netlist of the present RTL freeze,
111,176 cells at ``ACC_COUNT`` = 12 (section 1.3). The first plan gave
32,000 cells, and trial synthesis 83,000 at ``ACC_COUNT`` = 16, the figure
that the sign-off command's size check still takes as planned (its bound
is 1.5 times that, 124,500). The one-cycle column step of section 5.3 added
logic to the column unit and the accumulators after the first freeze. The
cells of each unit at ``ACC_COUNT`` = 16, from synthesis of that unit alone
with the slow-corner library and a 10 ns clock, are listed below for the RTL
of the first freeze (b0860dc) and of the two-stage step (a9b6aab).

.. table:: Cells by unit at synthesis

   ====================== ============ ============
   Unit                   b0860dc      a9b6aab
   ====================== ============ ============
   ``roc_link_rx`` (each) 553          553
   ``roc_hit_reader``     2,412        2,412
   ``roc_calib``          1,394        1,394
   ``roc_column``         52,162       85,150
   ``roc_cluster_acc``    10,323       17,033
   ``roc_packer``         5,192        5,192
   ``roc_olink_tx``       764          764
   ``roc_spi_slave``      223          223
   ``roc_regs``           1,095        1,095
   ``roc_pulse_ctrl``     36           36
   ``roc_mbist``          269          269
   ``roc_clk_rst``        87           87
   ``roc_core``           82,527       119,077
   ====================== ============ ============

The core's count includes its macro wrappers, collars and the ten macros. The
unit counts do not add up to it, because synthesis of the whole core shares
and removes logic across units.

The die keeps the front end's 4-bit ToT (FE-I4 front-end chip overview,
VERTEX 2012, section "FEI4 Analog Pixel") and its practice of joining small
late hits to big ones by position rather than by time (same document, section
"Time-walk Correction"). Cluster membership therefore depends on 8-connected
adjacency alone, and a cluster takes its time from its largest hit.

1.1 Names
---------

The level and its main names are listed below. The locked limits and the
sign-off configuration use them.

.. table:: Names

   ======================================= ==========================================
   Item                                    Name
   ======================================= ==========================================
   level and sign-off configuration        ``yaffle_roc``
   top module, with the pad cells          ``yaffle_roc``
   core module, inside the pad ring        ``roc_core``
   open-cluster accumulators (parameter)   ``ACC_COUNT``, 12, from 12 to 24 allowed
   ======================================= ==========================================

1.2 Data flow
-------------

A hit passes through these steps:

1. The receiver of link f captures the DDR nibbles beside its pads, assembles
   32-bit words while ``link<f>_frame`` is high and writes each frame into hit
   buffer f on ``link<f>_clk``. Its write pointer crosses into the core domain
   in Gray code, and the reader's read pointer crosses back the same way.
   Each Gray value moves by at most one code per cycle of its source clock.
2. The hit reader reads complete frames one at a time, lanes in the order in
   which they became ready, at one word per core cycle.
3. Calibration reads the pixel's class from the class memory of the same lane
   and then the charge from the shared charge table.
4. The column stage queues the hits, builds each column's 128-row occupancy
   and labels the column against the previous one in a single cycle.
5. The accumulators sum charge, charge-weighted position and size for each
   open cluster and keep the time of its largest hit.
6. The packer builds a 48-bit record for each closed cluster, codes its column
   as a delta, adds the frame header, trailer and CRC-16 and writes the words
   into the output FIFO.
7. The output link sends each FIFO word as four bytes at 100 MHz with the
   forwarded ``olink_clk``.

Data flows from the links on the west and south edges to the output link on
the east edge, and the floorplan follows that direction (section 8).

1.3 Accumulator count
---------------------

The label closure and the zone label sets of the column step grow with
``ACC_COUNT`` as its square, so the count now sets a large part of the die.
The whole die was synthesized with the flow's own synthesis script at each
allowed count from 12 to 24, and the column unit and the accumulators alone
as in section 1 (run 12, recorded in runs/). The results are listed below. Cell
area excludes pads and macros; the core side is that of a square core
holding the cells, each flop counted as its scan twin, and the macros at
52% (section 8.1).

.. table:: Synthesis by accumulator count

   ========= =========== ========== ========== ========== ======== ======== ========
   ACC_COUNT Column unit Column     Accumu-    Accumu-    Die      Die cell Core
             cells       area (um2) lators     lators     cells    area     side at
                                    cells      area (um2)          (mm2)    52% (um)
   ========= =========== ========== ========== ========== ======== ======== ========
   12        76,020      1,066,653  14,452     217,620    111,176  1.611    2,679
   16        87,631      1,186,594  18,184     274,691    126,990  1.789    2,747
   20        109,697     1,406,294  21,958     336,700    154,450  2.082    2,852
   24        130,065     1,620,697  25,606     396,043    179,736  2.363    2,949
   ========= =========== ========== ========== ========== ======== ======== ========

``ACC_COUNT`` is 12, the count with the fewest cells and so the nearest to
the size that the requirements estimate. Every target that depends on the
count holds there: every testbench run passes, four full hit buffers drain
in 2,100 cycles (limit 2,600), the merge-heavy frame takes 2,060 cycles
against its bound of 2,064 (one step cycle for each column), and setup at
the slow corner at placement is met on every register path (+0.072 ns,
at a class memory's read capture). At 16 the drain took 2,122 cycles.

Fewer accumulators drop more clusters in frames that hold many open
clusters at once. The clusters dropped (``DROP_CLUSTER``) in the
testbench's frames are listed below.

.. table:: Clusters dropped by accumulator count

   ======================================= ========== ==========
   Frames                                  12         16
   ======================================= ========== ==========
   ``workload`` run, three trains          0          0
   ``random`` run, dense frames            0          0
   ``columns`` run                         509        79
   ``closure`` run, sixteen clusters each  580        0
   ======================================= ========== ==========

At 12 the frames of the ``closure`` run drop every new run beyond the
twelfth open cluster, so that run merges pairs among twelve labels only
(Yaffle-ROC test plan, section 1.5).

2 Clocks and modes
==================

2.1 Clocks
----------

The clocks are listed below by their SDC names. The core clock, the four link
clocks and the SPI clock are asynchronous to each other.

.. table:: Clocks

   ========================== =================================== ======================= =========================================
   SDC clock                  Source                              Period                  Clocks
   ========================== =================================== ======================= =========================================
   ``core_clk``               pad ``clk``                         10 ns (func, mbist),    pipeline, memories, registers, BIST
                                                                  40 ns (shift)
   ``link0_clk`` to           pads ``link<f>_clk``                20 ns, both edges used  receivers and hit-buffer write ports
   ``link3_clk``
   ``spi_clk``                pad ``spi_sclk``                    100 ns                  SPI shift register and command decode
   ``fe_clk``                 ``core_clk`` divided by 2 at a      20 ns                   the six front-end control registers
                              clock gate
   ``olink_clk``              generated on output port            10 ns                   forwarded clock of the output link
                              ``olink_clk`` from ``core_clk``
   ========================== =================================== ======================= =========================================

Each clock carries 0.3 ns of setup and 0.05 ns of hold uncertainty in all
modes, and timing applies 5% OCV to cells and nets. A crossing between
asynchronous clocks and each asynchronous input is bounded by a maximum
delay of one core period (10 ns).

The front-end controls are launched on ``fe_clk`` and must be valid 12 ns
after the ``clk`` edge at the pad, which leaves an output delay of 8 ns in the
20 ns ``fe_clk`` period. The output delay is set on ``core_clk``, which has no
latency at the port, with a two-cycle multicycle path from ``fe_clk``, so the
12 ns count from the pad and not from the ``fe_clk`` gate. Because ``fe_clk`` is divided inside the die, its
phase is brought out on ``scan_out[2]`` while ``test_mode`` is low (R19), so
the module can tell which ``clk`` edge launches the controls.

2.2 Modes
---------

The design is timed in three modes. Each mode has its own SDC and is held by
the case analysis listed below.

.. table:: Timed modes

   ========= ================================================ ======================================
   Mode      Case analysis                                    Clocks
   ========= ================================================ ======================================
   func      ``test_mode`` = 0, ``BIST_EN`` = 0 at all macros all clocks of section 2.1
   mbist     ``test_mode`` = 0, ``BIST_EN`` = 1 at all macros as func, ``core_clk`` at 100 MHz
   shift     ``test_mode`` = 1, ``scan_en`` left free         ``core_clk`` at 25 MHz only
   ========= ================================================ ======================================

In shift all registers are clocked from the ``clk`` pad through a test clock
mux in its domain, and the root clock gates and the ``fe_clk`` gate are held
open. ``scan_en`` is left free so that the shift paths and the capture paths
between the muxed domains are both timed at 25 MHz.

3 Resets
========

``rst_n`` resets all domains. It asserts asynchronously and is released
through a two-register synchroniser in the core domain and in each link
domain. The core leaves reset at the second ``clk`` edge after ``rst_n``
rises. In shift the synchronisers are bypassed so that scan controls all
resets.

No port accepts a transfer while the logic behind it is in reset. What the
reset of each domain does on its own is listed below.

.. list-table:: Resets by domain
   :header-rows: 1
   :widths: 14 20 40 26

   * - Reset
     - Held while
     - Effect
     - Release
   * - die
     - ``rst_n`` is low
     - All domains are reset. The output link idles and the SPI port answers
       with status ``00``.
     - Core at the second ``clk`` edge, each link at the second edge of its
       own clock, the SPI port as described below.
   * - SPI port
     - ``spi_cs_n`` is high or ``rst_n`` is low
     - The shift register and command decode are reset and ``spi_miso`` is
       low.
     - At the fall of ``spi_cs_n``, once the 512-cycle hold after the core
       reset has ended (R17).
   * - lane f
     - ``CONTROL.LINK_RESET`` bit f is set
     - The receiver ignores its pins, both core-side pointers are held at
       zero and the reader skips the lane. A frame that is being read is
       closed with a lane-reset trailer.
     - The link side leaves reset first and the core side after it. Then
       ``STATUS.LANE_READY`` bit f rises.

The core domain has no reset other than ``rst_n``. A lane reset covers the
whole lane because a reset of the link side alone corrupts the buffer (R5).
The Gray write pointer would fall to zero in several bits at once, the core
could capture a value between, and the fill count would then exceed the
buffer.

The SPI domain has no synchroniser, because ``spi_sclk`` runs only during an
access and a synchroniser on it would take the first two bits of the first
access (R6). Its reset is asynchronous, and the release at the fall of
``spi_cs_n`` is timed as recovery against ``spi_sclk`` within the 50 ns from
chip select to the first rising edge. After ``rst_n`` rises the port stays in
reset for 512 core cycles after the core has left reset, so an access that
was under way when ``rst_n`` rose has ended before the port can decode
(R17). A whole access at 10 MHz takes 48 x 100 ns = 4.8 us, against
514 x 10 ns = 5.14 us of hold. The hold is a core register that counts out
the 512 cycles. The core samples no SPI pin, because a path from
``spi_cs_n`` into the core would carry the pin's 50 ns input budget into a
10 ns crossing bound. The first access may start 6 us after ``rst_n``
rises.

4 Memories
==========

The ten macros are the kit's SRAMs. Each sits behind a wrapper that brings
out its BIST port, and ``A_DLY`` and ``B_DLY`` are tied to 1. They are listed
below with their sizes and their read times at the slow corner.

.. table:: Macros

   =================== ===================================== ===== ============================ ================ ==============
   Role                Macro                                 Count Clocks                       Size (um)        Read (ns), est.
   =================== ===================================== ===== ============================ ================ ==============
   hit buffer          ``RM_IHPSG13_2P_512x32_c2_bm_bist``   4     A writes on ``link<f>_clk``, 685.49 x 219.77  6.7
                                                                   B reads on ``core_clk``
   class memory        ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  4     ``core_clk``                 784.48 x 336.46  7.4
   charge table        ``RM_IHPSG13_1P_256x64_c2_bm_bist``   1     ``core_clk``                 784.48 x 118.78  5.3
   output FIFO         ``RM_IHPSG13_2P_512x32_c2_bm_bist``   1     ``core_clk`` on both ports   685.49 x 219.77  6.7
   =================== ===================================== ===== ============================ ================ ==============

The macros cover 1.902 mm2. Each has all its pins on the bottom edge on
Metal2, blocks Metal1 to Metal4, and has vertical supply pins on Metal4.

The figures in this section that come from the macros' Liberty views (read
times, output load, hold and the delay cells derived from it) are estimates
from the kit's views. The kit's fast SRAM views are characterised at 1.32 V
and -55 C, while the fast corner of the standard cells is at -40 C.

4.1 Read capture
----------------

The read times hold for the largest allowed ``DOUT`` load of 0.064 pF. What is
left of the 10 ns period after the read and the 0.3 ns setup uncertainty is
listed below.

.. table:: Read budget at the slow corner (estimates)

   ==================== ========== ===================
   Macro                Read (ns)  Left (ns)
   ==================== ========== ===================
   2P 512x32            6.7        3.0
   1P 1024x64           7.4        2.3
   1P 256x64            5.3        4.4
   ==================== ========== ===================

For the class memory, 5% OCV on the launch clock and the read takes about
0.5 ns, and skew and the capture register's setup take a few tenths more.
About 1.5 ns is then left for the wire after ``DOUT``. The read data of each
macro is therefore captured in a register row placed along its pin edge, and
no logic sits between ``DOUT`` and that row.

4.2 Input hold
--------------

Address, data and enable inputs need about 1.15 ns of hold at the slow corner
and 1.38 ns at the slowest clock slew. Short paths from registers to these
pins get delay cells, and about 1,500 to 3,000 hold delay cells are carried
in the cell count and the area (R13).

4.3 Calibration words
---------------------

A class-memory word holds the 4-bit classes of the 16 pixels in one column
that share ``row[6:4]``. It is addressed by {``column[6:0]``, ``row[6:4]``},
and ``row[3:0]`` selects the nibble. The charge table is addressed by {class,
ToT}, and bits [16f+15:16f] of its word hold the 16-bit charge of front end f.
Software loads both memories over SPI from injection scans and must load them
again after an MBIST run.

A memory command that arrives while a drain, a BIST run or another memory
command is in progress is refused with the busy status ``A2``, which the host
reads in the same access (R18). An accepted request is
copied into the core domain before ``spi_cs_n`` can reset the SPI port. A
write is accepted when bit 23 has been sampled, and ``spi_cs_n`` may rise no
sooner than 100 ns after the last rising edge of ``spi_sclk``. A toggle
through a two-register synchroniser and a copy of the held command, address
and data take at most four core cycles (40 ns), which leaves 60 ns of margin.

5 Units and the calibration pipeline
====================================

5.1 Units
---------

The core contains the units below, one module per file.

.. list-table:: Units
   :header-rows: 1
   :widths: 24 18 58

   * - Unit
     - Clock
     - Function
   * - ``roc_link_rx`` (4)
     - ``link<f>_clk``
     - DDR capture beside the pads, word assembly on ``link<f>_frame``,
       hit-buffer write and Gray write pointer
   * - ``roc_hit_reader``
     - ``core_clk``
     - Read pointers, complete frames in the order their lanes became ready,
       frame time-out and credit-based flow control
   * - ``roc_calib``
     - ``core_clk``
     - Class lookup in each lane beside its class memory and the shared
       charge lookup
   * - ``roc_column``
     - ``core_clk``
     - Hit queue, occupancy builder, 128-row occupancy and label registers,
       run detection, inheritance from three neighbours and label merge
   * - ``roc_cluster_acc``
     - ``core_clk``
     - ``ACC_COUNT`` accumulators of charge, charge x row, charge x column,
       pixel count, largest charge and its time
   * - ``roc_packer``
     - ``core_clk``
     - Cluster record, column delta code, CRC-16 per frame and output FIFO
       write
   * - ``roc_olink_tx``
     - ``core_clk``
     - FIFO read, byte serialiser, ``olink_frame`` and the forwarded clock
   * - ``roc_spi_slave``, ``roc_regs``
     - ``spi_clk``, ``core_clk``
     - Command decode, handshake crossing, registers in the core domain and
       the memory load path
   * - ``roc_pulse_ctrl``
     - ``core_clk``, ``fe_clk``
     - Train sequencing and the six front-end controls
   * - ``roc_mbist``
     - ``core_clk``
     - One March controller and a collar register stage at each macro
   * - ``roc_clk_rst``
     - all
     - Root clock gates, test clock muxes, ``fe_clk`` gate and reset
       synchronisers

5.2 Calibration pipeline
------------------------

A hit takes at most 7 cycles from the edge at which its hit buffer samples the
read address to its entry into the hit queue, through two dependent macro
reads. The edges are listed below.

.. table:: Calibration pipeline

   ====== ===================================================================== ==============
   Edge   Action                                                                Place
   ====== ===================================================================== ==============
   0      hit buffer f samples the read address                                 lane f
   1      hit word captured at the hit buffer's pin edge                        lane f channel
   2      class memory f samples {column, ``row[6:4]``}                         lane f channel
   3      class word captured                                                   lane f channel
   4      class nibble selected and registered with the hit                     lane f channel
   5      charge table samples {class, ToT} after one transit to the centre     centre
   6      table word captured                                                   centre
   7      charge of front end f selected and written into the hit queue with    column stage
          its row and time
   ====== ===================================================================== ==============

Nothing between the hit-buffer read and the hit queue can stall. The hit
reader issues a read only when the queue has a free entry for every hit in
flight, and its credit does not depend on column boundaries (R2).

5.3 Column stage
----------------

Hits of one front end arrive in ascending column order. Each hit enters a hit
queue of 144 entries, which holds a full 128-row column with room behind it
for the hits in flight. A queue word holds the row, the charge, the time and
a 2-bit column tag (first hit of the next column, first hit after a gap, or a
frame marker) in place of the column itself. Columns that follow a gap are
kept in a 32-entry store beside the queue, and the credit that the hit reader
sees is the smaller of the free queue entries and the free entries of that
store.

The occupancy builder reads the queue through its own pointer and sets each
hit's row in its column's 128-bit occupancy register. A column is complete
when the next column's first hit or the end of the frame reaches the builder.
Four occupancy registers hold columns from the builder until their plan is
loaded.

The plan is registered one cycle ahead of the step and depends only on
occupancy: the column's runs, the previous column's rows that each run
touches (its zone, a run with its 8-connected neighbourhood), whether a run is
new (it touches no occupied row of the previous column), and the rank of each
new run among the new runs of the column, counted from the lowest row. Two
occupied neighbouring rows always belong to one run, so labels are kept as
one code for each pair of rows.

The step labels one column in every cycle, whatever its merges and new runs.
Labels are accumulator indices, so a column's merges form a closure over at
most ``ACC_COUNT`` labels. The closure does not fit into the same cycle as
the row scans at the slow corner, so the step has two stages, each taking one
column per cycle.

The first stage (labelling) works in row space:

1. The previous column's codes are read as they were written. Each names a
   cluster that was open after the merge two columns back, and some of
   those clusters are merged away in the merge of the previous column or
   of this one.
2. Each zone collects the set of labels of the previous-column rows that it
   touches. Dropped rows are not sources, and an empty row whose
   previous-column code is dropped does not join the runs on either side
   of it. The sets give the ``ACC_COUNT`` x
   ``ACC_COUNT`` adjacency of labels that share a zone, and their union gives
   the touched labels. Both are registered for the second stage.
3. A zone with real sources takes one of its own labels, the nearest source
   label along the zone. A zone with only dropped sources is dropped. The
   new run of rank k takes the k-th free accumulator in ascending index
   order. A new run of rank k with k at or above the number of free
   accumulators is dropped and counted.
4. The codes are written for the next column. An inherited code goes through
   the component maps of the last two merges, and a new run's code is
   written as allocated.

The second stage (merging) works in label space, one cycle later:

1. The adjacency is joined with the last two component maps, which link
   each label merged away in those merges to the label it merged into.
2. Warshall's transitive closure over the ``ACC_COUNT`` labels gives each label the
   lowest label of its component. A component is touched if it holds a
   touched label.
3. Open clusters in untouched components close. Every other open cluster of
   a touched component folds into the component's lowest label. The lowest
   labels and the new runs' accumulators are open after the column. The map
   from each label merged away here to its lowest label is the new
   component map.
4. The closes, the folds and their targets are written into the queue of
   records toward the accumulators.

A component map holds only the labels merged away in its own merge. A code
written in the labelling stage has gone through the maps of all merges but
the one running beside it, so it can name a cluster merged away in that
merge or in its own column's merge. The merge of a column therefore joins
the maps of the last two merges. The column's label slot takes the codes in
the cycle of its merge, and in the next cycle the slot takes the composition
of the last two maps. The accumulators read each hit's code through its
slot's map, and in the cycle of the map's write through the same composition
directly, so a slot is readable one cycle after its merge.

An accumulator is free for a column if it held no open cluster after the
previous column was handled and was not merged away there, which is the rule
of the Yaffle-ROC interface specification, section 3.3. A merged-away
accumulator is therefore free one column later than a cluster that closes,
because the labelling stage of the next column runs in the same cycle as
the merge and can still meet the merged-away label among the previous
column's codes. After a gap (the previous column empty) every accumulator is
free, since no code of the previous column is read. The free set is known at
the start of the labelling stage. While the merging stage handles the
previous column, it is the complement of two sets: the accumulators
allocated in the previous column, and the previous column's touched labels
read through the last two maps. Otherwise it is the complement of the open
and the merged-away sets.

A label allocated by the labelling stage is never changed by a map that is
applied to it later, except after a gap: there a new run can take an
accumulator that the map of the merge before the gap still sends elsewhere.
The accumulators allocated in the previous column are therefore written
through without the maps, and the merge of a gap column clears the older
map. Frame markers pass through both stages like columns: the frame's end
closes every open cluster, and the end and the start clear the maps and the
open and merged-away sets. The stages wait only for a free label slot and
for room in the queue of records, never for merges or new runs. The merging
stage never waits, since the record entry of a column is taken when the
column is labelled.

Four label slots hold a labelled column from the step until the accumulators
have taken its last hit (R1). The step waits while no label slot is free, so
sparse columns after a busy one wait and do not overwrite labels that are
still in use (R15).

The accumulators take one hit per cycle from the queue through a second
pointer and look up its label in its column's label slot. A queue entry is
freed when the accumulators take it. The closes and folds of a step enter the
accumulator stream behind the last hit of the previous column, through a port
of their own (R3). Operations leave in step order, and within a step the
folds leave first, one per cycle in ascending source order, each into its
component's lowest label. The accumulators carry out a fold and a hit in the
same cycle through separate adders, so a fold costs no hit cycle. A fold and
a hit on the same accumulator in one cycle are applied in that order.

Because folds queue behind earlier closes, a fold can reach its target after
hits of one or more later columns. The fold then moves the source's column
sum to the target's last column by adding the source's charge times the
difference of the two last columns, and the source's largest hit wins a tie
against a largest hit that the target took in a column after the source's
last column. The result equals a fold made before those hits. A hit waits
only where its accumulator still has a released close or fold of an earlier
cluster that has not issued, which happens when an accumulator is allocated
again soon after its cluster closed or folded and the operation port is
behind. Released operations belong to steps up to the column being taken,
so a hit never waits for an operation of its own or a later step. No cluster
closes or folds before all its hits are in, and a close costs no hit cycle.
Membership, allocation, merge order and the record fields follow the
Yaffle-ROC interface specification, sections 3.3 and 3.4.

The queue is read only while the output FIFO keeps a reserve for records that
may close. The reserve is 1.5 words for each of the ``ACC_COUNT`` accumulators,
the 8 record credits and 16 skip records, plus 12 framing words, which is
66 words at ``ACC_COUNT`` = 12. A full FIFO therefore stalls the drain and drops
nothing.

5.4 Frame ends and errors
-------------------------

A frame is complete when its trailer is stored, when its receiver has closed
it, or when the time-out has closed it. The cases below end a frame early or
drop data, and each is counted or flagged in the output trailer.

.. list-table:: Frame errors
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Handling
   * - buffer full
     - The receiver keeps the last entry, drops further hits, counts them and
       writes its own trailer with the overflow flag when the frame ends (R7).
   * - frame not complete in time
     - ``TIMEOUT`` x 16 core cycles after the drain starts, the reader closes
       the frame with an error trailer. A silent front end then cannot hold the
       drain branch on (R7). The reader sends the receiver a discard request
       with its count of the lane's frames, and reads the lane only once the
       receiver has answered. If the receiver has by then stored a trailer
       beyond that count, the frame ended on the link before the request
       arrived. Nothing is discarded, the time-out is cancelled and the frame
       is read whole. Otherwise the receiver discards the rest of the frame up
       to its end on the link, and the reader skips any of its words already
       in the buffer (R16). A receiver whose clock has stopped does not
       answer. After 63 cycles the lane is read, whole if its frame count has
       arrived meanwhile, and closed at the time-out otherwise. In the second
       case the request is withdrawn at the end of the drain, and the reader
       skips every word published up to then as well. After a skip the read
       pointer that the reader publishes follows it one word per cycle, and
       the drain ends only once it has caught up.
   * - column below the current one
     - The hit is dropped and counted (R11). The column delta then stays
       non-negative.
   * - no free accumulator
     - The run is dropped and counted, and the trailer carries the cluster
       flag.
   * - lane reset during a read
     - The frame is closed with the lane-reset flag (R5).

6 Throughput
============

6.1 Drain figure
----------------

The figure ``drain_cycles`` counts four complete frames of 512 words (a
header, 510 hits and a trailer) from the first hit-buffer read to the last,
and the specification's limit is under 2,600 cycles. The pipeline takes one
word per cycle and frames are read only once complete (R4). The 2,048 words
therefore need 2,048 cycles when nothing holds the reads back. The link
transfer lies outside the count. At one word in 8 core cycles a full frame
takes about 4,100 cycles to arrive, and a whole drain about 6,300.

6.2 Record budget
-----------------

The 2,040 hits of four full frames give about 680 clusters at a mean cluster
of three pixels, which is the workload that the figure is measured on. The
words that the output side can absorb while the reads stay within 2,600
cycles are listed below.

.. table:: Output words in 2,600 cycles

   ======================================================== ========
   Item                                                     Words
   ======================================================== ========
   output FIFO                                              512
   output link, one word in 4 cycles                        650
   absorbed in 2,600 cycles                                 1,162
   headers, trailers and CRC words, three per frame         -12
   FIFO reserve held back by the flow control               -66
   left for records                                         1,084
   ======================================================== ========

The 1,084 words hold 34,688 bits, or 51.0 bits for each of 680 records, so
records must average no more than 50 bits (R14). A record has 48 bits. The
680 records take 1,020 words and leave 64 words of margin.

With 48-bit records the output FIFO still fills before the reads end, because
the reads produce about 0.5 words per cycle and the link takes 0.25. The FIFO
reaches its reserve, 446 usable words, after about 1,780 cycles, and from then
on the link sets the pace. The last of the 1,032 words is written after about
(1,032 - 446) x 4 = 2,344 cycles, so ``drain_cycles`` is expected near 2,340,
about 260 cycles under the limit. This is a derived bound. The workload's
clusters are not all of three pixels, and its measured figure is lower (see
the README). Smaller clusters give more records, and four full frames of isolated
hits would give 2,040 records and need about 10,500 cycles of the output link.

7 Clock and power structure
===========================

7.1 Core clock
--------------

The core clock enters at the middle of the north side. Behind the pad buffer,
clock gates at the root split the tree into the three branches listed below.

.. table:: Core clock branches

   ============ ===================================================== ==========================================
   Branch       Units                                                 Gate open
   ============ ===================================================== ==========================================
   drain        hit reader, calibration, column stage, accumulators,  during a drain, an SPI memory access or
                packer                                                MBIST
   BIST         BIST controller and collars                           during MBIST
   always-on    registers, pulse controller, output link              always
   ============ ===================================================== ==========================================

The gate at the root adds a stage to the insertion delay, which the
specification limits to 3.5 ns from the ``clk`` pad to all ``core_clk``
sinks, macro clock pins included. The budget at the slow corner is listed
below.

.. table:: Core clock insertion budget

   ============================== ==========
   Stage                          Delay (ns)
   ============================== ==========
   pad and pad buffer             0.6
   root clock gate                0.3
   trunk to the centre            1.0
   leaf tree                      1.2
   register clock gate            0.3
   total                          3.4
   limit                          3.5
   margin                         0.1
   ============================== ==========

The register clock gate of section 7.4 stands only on the path to the
registers that it gates. The other sinks have 0.4 ns of margin.

``fe_clk`` is made by a clock gate on ``core_clk`` whose enable toggles each
cycle. ``olink_clk`` is forwarded from the always-on branch.

7.2 Link clocks
---------------

Each link clock tree stays small and near its pads, and the DDR capture
registers get a branch of their own. The input pad's falling delay already
makes the link clock about 0.6 ns later than its data, and the test clock mux
adds about 0.2 ns. That leaves about 0.2 ns of the 1.0 ns input hold for the
tree and the register, which is not enough. The data and frame inputs
therefore get delay cells (R12). They have about 4.5 ns of setup slack, since
data is valid 4.5 ns after an edge and is captured at the next edge 10 ns
later.

The falling-edge capture registers see the pad's falling edge, which the
input pad delays 0.817 ns against 0.136 ns for the rising edge at the slow
corner. With a branch like the rising-edge registers' they arrive about
0.6 ns after the mean arrival of their clock's registers, at the port skew
bound of 3% of the 20 ns period. Their clock inverter therefore drives them
alone, sized up and placed beside them, and no buffer stands between
(runs/r09_signoff.rst). The same inverter also feeds the branch of the
link's other falling-edge registers, which can lie a millimetre off. A
buffer beside the inverter takes that branch, so that its wire does not
load the capture registers' net (runs/r27_signoff.rst).

7.3 Idle power
--------------

Standard-cell power in the in-train window must stay at or below 15% of the
sustained-drain figure. During a train the drain and BIST branches are gated,
the link domains are stopped and ``spi_sclk`` runs only during an access.
What remains is the always-on branch, the root of the tree up to the gates and
leakage. The power of both windows is computed from the activity of the
testbench's workload run, between the window bounds that it prints.

7.4 Register clock gates
------------------------

During a drain most registers on the drain branch keep their value in most
cycles, yet each takes the full clock on its clock pin. In the gate-level
drain window of release 1.1 (run 15's layout, typical corner) the register
clock pins draw 31.2 mW and the clock tree 25.8 mW of the 68.0 mW of
standard-cell power, while the largest register banks change in a few
percent of the cycles. The banks below therefore take a clock gate of their
own, on the write enable that the RTL already has.

.. table:: Register clock gates

   ============================== ========== ========= ======================================= ==============
   Registers                      Flops      Gates     Gate open in the cycle where            Words changed
   ============================== ========== ========= ======================================= ==============
   hit queue word (head and data) 35 x 144   144       the queue writes that word              0.6%
   label codes of a slot          320 x 4    4         the merging stage writes that slot      3.2%
   accumulator sums and maxima    137 x 12   12        a hit adds to that accumulator or a     3 to 7%
                                                       fold writes it
   ============================== ========== ========= ======================================= ==============

The last column gives the share of drain cycles in which a word of the bank
changes (run 15's layout). Each gate is a ``roc_clock_gate`` on the drain
branch, so it stops with that branch during a train. Its enable is the
bank's write condition in the RTL, one signal for the gate and the data
select, and the registers behind it keep no hold path. An accumulator's
gate opens for a hit or a fold, and the hit's value already includes a fold
into the same accumulator in its cycle. A closed accumulator needs no clear,
since its next first hit loads it while its ``live`` flag, which is not
gated, is low.

The test enable of every register clock gate is ``test_mode`` and
``scan_en`` together. The gates are then open in scan shift, so the chains
shift through the gated registers, and follow their enables in capture, so
that scan reaches the enable logic. In the functional and MBIST modes both
are held low. The enable is decoded from registers of the same branch and
must reach the gate a cycle ahead of its clock edge, less the gate's setup,
which the timer's clock-gating checks cover in every mode.

The gate's output drives a small tree of its own, which the tree builder
places behind it, since one ``sg13g2_slgcp_1`` is too weak to drive the 35
clock pins of a queue word at the budget's delay, and the 320 of a slot not
at all. The gate therefore adds a stage on the path of the registers that it
gates (section 7.1). The saving expected is the gated registers' clock pin
power and most of their leaf tree, less the power of the gates, about 160
gates clocked every drain cycle. The idle rule is a ratio, so a lower drain
figure lowers the in-train power allowed, and both windows are measured
again on the gated netlist.

7.5 Clock gate outputs
----------------------

Every clock gate of the core is one kit cell ``sg13g2_slgcp_1`` behind a
``roc_clock_gate``. There are 163 of them: the drain, BIST and ``fe_clk``
gates at the root and the 160 register clock gates of section 7.4. Each
gate's clock input comes from ``clk`` at the pad, through the root gate
for the register gates, and its enable is latched while that clock is low.
In every mode the output of each gate therefore rises only at a rising
edge of ``clk`` at the pad, and it is low while ``clk`` is low. A gated
register changes only at such an edge.

The drain gate opens in the cycle of a request: a drain start, an SPI memory
access, an MBIST start or a change of a ``LINK_RESET`` bit. It stays open
while a drain, a memory access or MBIST is in progress and for 15 more
cycles after the last such cycle, so its output stops at most 16 cycles
after it. It then has no rising edge until the next request. In a train
that begins after the previous drain has ended, with no SPI memory access
or MBIST run inside it, the drain branch is therefore stopped from
``train_start`` to ``train_end``.

8 Floorplan
===========

8.1 Core and die
----------------

The outline is fixed at each RTL freeze from the measured netlist, and is
derived as listed below for the freeze of release 1.1 (``ACC_COUNT`` = 12).
Cell area is that of the synthesized netlist with every flop counted as its
scan twin, as the floorplan stage and the floorplan check count it. The core
is the smallest square on the grid of 0.48 um sites and 3.78 um rows that
holds cells and macros at no more than 52%. The core starts 360 um inside the
die on the site grid (360.00 um) and the row grid (362.88 um), and the die
side is the core's far edge plus the 360 um margin, rounded up to a micron.

.. table:: Outline at the release 1.1 freeze

   ======================================================== ==================
   Item                                                     Value
   ======================================================== ==================
   standard cells, flops as scan twins                      1,830,639 um2
   macros                                                   1,902,216 um2
   cells and macros                                         3,732,855 um2
   square side at exactly 52%                               2,679.28 um
   core width, 5,582 sites                                  2,679.36 um
   core height, 709 rows                                    2,680.02 um
   utilization of that core                                 51.98%
   utilization one site narrower and one row lower          52.07%
   die side, ceil(362.88 + 2,680.02 + 360)                  3,403 um
   die area                                                 11.580 mm2
   ======================================================== ==================

The die-area goal is at most 11,581,000 um2, the 3,403 um die. Release 1.2
keeps this outline, which chip integration holds as a LEF view, although its
register clock gates remove the hold multiplexers of the gated banks. The
floorplan check holds the core to this outline and the utilization of the
synthesized netlist to at most 52%, and reports the figure.

8.2 Lanes
---------

Each front end has a lane made of its hit buffer (R0) above its class memory
(MX), with their pin edges facing each other across a horizontal channel.
Macros keep R0 or MX so that Metal5 straps can cross their vertical Metal4
supply pins. The channel holds the lane's capture registers, class select,
hold delay cells and BIST collar, about 33,000 um2 of cells (R9). Along the
784 um edge this needs about 70 um of rows, that is 18 rows of 3.78 um at
about 60% density. Pin edges keep a halo of at most 10 um and the other edges
40 um. The lane is therefore 784 um wide and 219.77 + 10 + 70 + 10 + 336.46 =
646 um, about 650 um, tall.

Lanes 0, 1 and 2 stack along the west edge, with lane 2 at the bottom beside
the west end of the south side, where the pads of link 2 sit. Lane 3 stands
along the south edge east of the stack. With halos the stack takes about
2,180 um of the 2,680 um core height, and the stack and lane 3 take about
1,710 um of the south edge. Each receiver sits at its lane's channel mouth
nearest its pads. Channel mouths between macros get soft blockages.

8.3 Centre and edges
--------------------

The charge table and the column stage take the centre, with the table's pins
facing the column stage. The accumulators and the packer lie east of the
centre, and the output FIFO stands along the east edge beside the output link
pads. The SPI slave, the registers, the pulse controller and the BIST
controller lie along the north edge near their pads.

8.4 Pads
--------

The die has 87 pads, 59 of them signal pads and 28 supply pads (eight core
and six I/O pairs). Their counts per side are listed below.

.. table:: Pads per side

   ====== ======= ============ =========== =======
   Side   Signal  Core supply  I/O supply  Total
   ====== ======= ============ =========== =======
   north  19      4            4           27
   east   16      4            4           24
   west   12      4            2           18
   south  12      4            2           18
   total  59      16           12          87
   ====== ======= ============ =========== =======

The I/O cells are 80 um wide. The 27 pads of the north side take 2,160 um of
a pad row of 2,665 um between the corner cells. The pad list by group is
given below. The order of the pads within each side is the project's own,
since no pad list of the previous module board was available.

.. list-table:: Pad list by group
   :header-rows: 1
   :widths: 20 50 10 20

   * - Group
     - Ports
     - Pads
     - Side
   * - links 0 and 1
     - ``link<f>_clk``, ``link<f>_frame``, ``link<f>_data[3:0]``
     - 12
     - west
   * - links 2 and 3
     - ``link<f>_clk``, ``link<f>_frame``, ``link<f>_data[3:0]``
     - 12
     - south
   * - output link
     - ``olink_clk``, ``olink_frame``, ``olink_data[7:0]``
     - 10
     - east
   * - front-end controls
     - ``fe_pwr_analog``, ``fe_pwr_digital``, ``fe_shutter``,
       ``fe_time_reset``, ``fe_drain``, ``fe_inject``
     - 6
     - east
   * - clock and reset
     - ``clk``, ``rst_n``
     - 2
     - north
   * - train timing
     - ``train_pre``, ``train_start``, ``train_end``
     - 3
     - north
   * - SPI
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - 4
     - north
   * - test and BIST
     - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 10
     - north
   * - core supply
     - ``VDD``, ``VSS``
     - 16
     - two pairs on each side
   * - I/O supply
     - ``IOVDD``, ``IOVSS``
     - 12
     - two pairs north and east, one pair west and south

9 Power grid and IR drop
========================

The grid is a core ring with stripes on TopMetal1 and TopMetal2, fed by the
eight core supply pairs, two on each side. Metal1 rails run along the rows,
and Metal5 straps run over each macro's vertical Metal4 supply pins. Signals
use Metal1 to Metal5 only.

Static IR drop must stay within 3% on each rail, which is 36 mV at the typical
corner's 1.20 V. The die is one flat level with no hardened block inside it,
so the whole budget belongs to this level and no share is held back for a
lower one. The die gets a seal ring and fill. Metal fill on Metal1 to
Metal5 is laid in tiles of 1 to 5 um, 0.45 um apart and 0.44 um from drawn
metal, which keeps the kit's filler rules of 1 um width and 0.42 um space.

10 Test
=======

10.1 Memory BIST
----------------

One controller broadcasts a March C- sequence to all ten macros at once
through their BIST ports, with a collar register stage beside each macro. The
elements of the sequence are listed below.

.. table:: March C- elements

   ======== ============= ===============
   Element  Address order Operations
   ======== ============= ===============
   M0       up            w0
   M1       up            r0, w1
   M2       up            r1, w0
   M3       down          r0, w1
   M4       down          r1, w0
   M5       up            r0
   ======== ============= ===============

That is 10 operations per word at one operation per cycle, so the 1,024-word
class memories set the run time at 10 x 1,024 = 10,240 cycles. The smaller
macros follow the same address sequence and ignore addresses beyond their
size. The elements follow each other without a pause. The accepted start,
the two cycles on each side of a ``BIST_EN`` change in which the enables are
held low, and six cycles that bring the last reads through the collars add
11 cycles, so a run takes 10,251 cycles against the specification's limit
of under 40,000. The testbench's ``mbist`` run measures the same figure
(README).

Two-port macros are written through port A and read through port B, because
the Liberty views give read arcs only from the functional clocks (R10). Each
BIST read is then timed from a ``B_CLK`` on ``core_clk``, and the hit buffers'
``A_BIST_CLK`` is on ``core_clk`` as well. A single-port macro's ``A_CLK`` and
``A_BIST_CLK`` come from one clock net.

A start is refused with an error status unless no drain is in progress, the
output FIFO is empty, the output link is idle and all links are held in
reset (R8). The interlock is sampled once, in the cycle of the access, and
that one value gives the status byte and starts or refuses the run. The
controller holds both memory enables low for a cycle on each
side of a ``BIST_EN`` change, and the FIFO pointers are held at zero for the
whole run. Results are readable over SPI and on
``scan_out[0]`` (done) and ``scan_out[1]`` (fail) while ``test_mode`` is low.

10.2 Scan
---------

Scan inserts four balanced chains, whose lengths differ by at most one
register, over all registers around the macros. The chains run from
``scan_in[3:0]`` to ``scan_out[3:0]`` and shift at 25 MHz. Lockup latches are
placed where a chain crosses clock domains or clock edges. In test mode each
macro's read data is replaced by a bypass from its inputs, so the logic on
both sides of a macro is controllable and observable. The reset synchronisers
are bypassed, the test clock muxes select ``clk`` and the clock gates are held
open.

11 Review rules
===============

The plan was reviewed before the RTL was written, by working concrete cases
through it step by step. The rules that came from the findings are listed
below. R15 to R19 came from later cases worked through the plan in the same
way. The failing cases and the tests that cover them are in the Yaffle-ROC
design review record.

.. list-table:: Review rules
   :header-rows: 1
   :widths: 8 92

   * - No.
     - Rule
   * - R1
     - Hits enter a hit queue of 144 entries. Occupancy and label rows rotate
       through four slots, and the accumulators look up each hit's label as
       it leaves the queue.
   * - R2
     - The hit reader's credit counts free hit-queue entries against the hits
       in flight and does not depend on column boundaries.
   * - R3
     - A step's closes and merges enter the accumulator stream behind the
       last hit of the previous column, through a port of their own.
   * - R4
     - A frame is read only once it is complete, and lanes are read in the
       order in which they became ready.
   * - R5
     - A link reset is a lane reset. Both core-side pointers are held at zero,
       the reader skips the lane, a frame being read is closed with an error
       trailer, the link side is released first and a status bit shows the
       lane ready.
   * - R6
     - The SPI domain is reset asynchronously while ``spi_cs_n`` is high or
       ``rst_n`` is low and leaves reset when ``spi_cs_n`` falls, timed as
       recovery against ``spi_sclk``.
   * - R7
     - A receiver drops hits beyond 511 words, counts them and writes its own
       trailer with the overflow flag. The reader skips lanes in reset, and a
       programmable time-out closes an incomplete frame with an error trailer.
   * - R8
     - An MBIST start is refused with an error status unless no drain is in
       progress, the output FIFO is empty and all links are held in reset.
       Memory enables are low for a cycle around each ``BIST_EN`` change, the
       FIFO pointers are reset when MBIST ends and the calibration memories
       are loaded again.
   * - R9
     - Each lane channel has about 70 um of rows with halos of at most 10 um
       on the pin edges. Macros stay R0 or MX, lanes 0 to 2 stack on the west
       edge and lane 3 stands on the south edge.
   * - R10
     - In MBIST two-port macros are written through port A and read through
       port B, and a single-port macro's two clock pins share one net.
   * - R11
     - A hit whose column is below the current column is dropped and counted.
   * - R12
     - Link data and frame inputs get delay cells for hold, and the DDR
       capture registers get a clock branch of their own.
   * - R13
     - Macro input hold is taken as 1.15 ns at the slow corner and 1.38 ns at
       the slowest clock slew, and 1,500 to 3,000 hold delay cells are carried
       in the estimates.
   * - R14
     - Records average no more than 50 bits, after 12 words of frame overhead
       and a FIFO reserve of 66 words at ``ACC_COUNT`` = 12 (72 at 16).
   * - R15
     - The occupancy builder reads the hit queue through its own pointer, and
       the step waits while no label slot is free, so sparse columns after a
       busy one never overwrite labels.
   * - R16
     - After a time-out the rest of the frame is discarded by the receiver and
       skipped by the reader.
   * - R17
     - After ``rst_n`` rises the SPI port stays in reset for 512 core cycles,
       longer than a whole access.
   * - R18
     - Memory commands during a drain are refused with a busy status that the
       host can read, and an accepted request is copied into the core domain
       before ``spi_cs_n`` can reset it.
   * - R19
     - The ``fe_clk`` phase is output on ``scan_out[2]`` while ``test_mode``
       is low.

12 Status
=========

The RTL was first frozen at commit b0860dc, and the outline with it. The
column step of section 5.3, which labels every column in one cycle, changed
the RTL after that freeze, for the reason that the built step was not a
single cycle in every column. It was reviewed before its RTL was written
(Yaffle-ROC design review record, section 2). Release 1.0 (commit 03695f8)
closed that step inside the first outline at 58.81% utilization, against
the 52% of section 8.1.

Release 1.1 sets ``ACC_COUNT`` to 12 (section 1.3), freezes the RTL again at
commit e878840 and derives the outline from that netlist at 52%: a
2,679.36 x 2,680.02 um core and a 3,403 um square die (section 8.1). No other
RTL change went in. Figures from runs are kept in runs/, which names the run
and commit of each. Figures in this document that are not from a run are
derived from the plan, the Yaffle-ROC interface specification or the kit's
views, and those that rest on the SRAMs' Liberty views are estimates.

At 12 the testbench first caught 23 of the 30 mutants of the sign-off
draw, against the bar of 26, because its ``closure`` and ``columns`` frames
were written for sixteen open clusters. The ``closure`` run now learns the
accumulator count from the ports and adds frames sized to it, which catch
26 of 30 (Yaffle-ROC test plan, section 1.6).

The root clock gates and the link and SPI test multiplexers stand east of
the centre, where the legaliser moves them, and not beside their pads as
section 7 plans. Placements beside the pads raised the core clock's
insertion over its limit or the link port skew to within 13 ps of its
bound, so the layout keeps them where they are (the record of run 15).

Release 1.1 is commit 5c14d8f. Its release run, run 16, rebuilt every
result from a clean checkout and ended ``SIGNOFF PASS`` with the release
bars, and the project's own checks passed.

Release 1.2 gives the hit queue words, the label slots and the accumulators
register clock gates of their own (section 7.4), for the reason that the
drain power breakdown of release 1.1 found those banks clocked in every
drain cycle while written in few of them (the record of run 17). The plan
was reviewed before its RTL was written (Yaffle-ROC design review record,
section 3). The RTL is frozen again at commit 911f2b1, and the outline of
release 1.1 is kept (section 8.1). That commit changed the gated RTL of
53e3cbd in form only, for the reason that the sign-off command's RTL check
read each gated array as one memory with many write clocks and could not
map it (the record of run 18). Each gated word is now a register of its
generate block.

The RTL of release 1.2 is frozen again at commit 82c5175, for the reason
that tests at the ports against the Yaffle-ROC interface specification
found four faults in 911f2b1 (sections 1.2, 5.3, 5.4 and 10.1): a run that
touched only a dropped pixel joined a cluster, a trailer stored just
before a time-out stayed behind as a frame, a BIST start answered ``A4``
could still run, and Gray pointers could move by more than one code into
their synchronisers. The same commit sets the front-end controls' output
delay on ``core_clk`` (section 2.1). The testbench has a case for each of
the first three faults.

The RTL of release 1.2 is frozen again at commit 6a59cdc, for the reason
that tests at the ports found a time-out that met the end of a frame losing
the frame behind it (section 5.4). The discard request now names the
timed-out frame by the reader's frame count, and the testbench has a case
that fails on 82c5175. The clock tree script gives each link's capture
registers a clock net of their own (section 7.2), for the reason that run
23 found 150.56 ps of clock slew at link 1's capture registers, against
150 ps at the typical corner.

Release 1.2 is not signed off. Run 31, the whole sign-off from a clean
checkout of 0c05998, ended ``SIGNOFF OPEN``, with every check passed but
the mutant item, whose draw catches 25 of 30 against 26. Its DRC check ran
the kit's main, extra and density rules, which the metal fill of section 9
keeps, and LVS passed (the record of runs 29 to 31). The survivor that
decides the draw, an inverted clock at one hit queue word's gate, changes
no port in a zero-delay run and is seen only at the gate's output (section
7.5), which the testbench may not watch, so a project check watches it
instead (the Yaffle-ROC test plan, sections 1.7 and 3).

The built design also departs from the plan in a second place that stays open:
a merged-away accumulator is free for new runs one column later than a cluster
that closes (section 5.3 and the Yaffle-ROC interface specification, section
3.3), because the merge of a column runs in the cycle in which the next column
is labelled.