=====================================
Yaffle-ROC interface specification
=====================================

Yaffle-ROC receives hit frames from four front ends over 4-bit DDR links,
calibrates each hit to charge, joins touching pixels into clusters, and sends
one 48-bit record per cluster over an 8-bit output link. This document defines
what is seen at the die's ports and in its registers, in enough detail to
verify the die from outside. Sizes, floorplan and clocking are derived in the
design specification.

1 Ports
=======

1.1 Signal ports
----------------

The die has 59 signal pads. Every port is on a pad of the kit's I/O library.
Outputs drive the module flex, taken as 10 pF.

.. table:: Signal ports

   ===================== ====== ===== ============ ===================================================
   Port                  Dir    Side  Clock        Function
   ===================== ====== ===== ============ ===================================================
   ``clk``               in     N     own          core clock, 100 MHz
   ``rst_n``             in     N     async        die reset, active low
   ``train_pre``         in     N     async        bunch train announced (rising edge)
   ``train_start``       in     N     async        bunch train starts (rising edge)
   ``train_end``         in     N     async        bunch train ends (rising edge)
   ``spi_sclk``          in     N     own          SPI clock, 10 MHz, runs only during an access
   ``spi_cs_n``          in     N     spi_sclk     SPI chip select, active low
   ``spi_mosi``          in     N     spi_sclk     SPI data in
   ``spi_miso``          out    N     spi_sclk     SPI data out
   ``test_mode``         in     N     static       scan test mode
   ``scan_en``           in     N     clk          scan shift enable
   ``scan_in[3:0]``      in     N     clk          scan chain inputs
   ``scan_out[3:0]``     out    N     clk          scan chain outputs; status when ``test_mode`` is low
   ``link<f>_clk``       in     W/S   own          forwarded clock of front end f, 50 MHz
   ``link<f>_frame``     in     W/S   link<f>_clk  frame strobe, DDR
   ``link<f>_data[3:0]`` in     W/S   link<f>_clk  hit data, DDR, most significant nibble first
   ``olink_clk``         out    E     clk          forwarded clock of the output link, 100 MHz
   ``olink_frame``       out    E     olink_clk    word marker
   ``olink_data[7:0]``   out    E     olink_clk    output bytes, most significant byte of a word first
   ``fe_pwr_analog``     out    E     fe_clk       front-end analog power enable
   ``fe_pwr_digital``    out    E     fe_clk       front-end digital power enable
   ``fe_shutter``        out    E     fe_clk       front-end shutter
   ``fe_time_reset``     out    E     fe_clk       front-end time counter reset, one 20 ns pulse
   ``fe_drain``          out    E     fe_clk       front ends drain their stored hits
   ``fe_inject``         out    E     fe_clk       charge injection strobe, one 20 ns pulse
   ===================== ====== ===== ============ ===================================================

Links 0 and 1 are on the west side and links 2 and 3 on the south side.

1.2 Status on the scan outputs
------------------------------

While ``test_mode`` is low the scan outputs carry status, as listed below.

.. table:: Scan outputs in functional mode

   ================ =========================================================
   Port             Meaning while ``test_mode`` is low
   ================ =========================================================
   ``scan_out[0]``  BIST done (``BIST_STATUS.DONE``)
   ``scan_out[1]``  BIST fail (``BIST_STATUS.FAIL``)
   ``scan_out[2]``  phase of ``fe_clk``: high in the 10 ns core period that
                    ends at the ``clk`` edge which launches the front-end
                    controls
   ``scan_out[3]``  low
   ================ =========================================================

1.3 Timing at the pins
----------------------

The pin timing below is what the constraints hold the die to, and at the
train inputs what the die needs.

.. table:: Pin timing

   ============================ =======================================================================
   Interface                    Timing
   ============================ =======================================================================
   links                        data and frame valid from 4.5 ns after each ``link<f>_clk`` edge,
                                held 1.0 ns after the next edge
   output link                  ``olink_frame`` and ``olink_data`` change after a rising edge of
                                ``olink_clk`` and are valid 4.5 ns before the next rising edge;
                                the receiver samples on the rising edge
   front-end controls           change only after the ``clk`` edge at which ``scan_out[2]`` is high,
                                and are valid 12 ns after that ``clk`` edge
   SPI                          half the SPI period (50 ns) each way, mode 0
   train inputs                 high and low for at least 20 ns each
   ============================ =======================================================================

2 Input links
=============

2.1 Bit level
-------------

Each front end forwards ``link<f>_clk`` at 50 MHz while it sends. Data and
frame are sampled on both edges, so one clock period carries two nibbles. A
frame starts with the first rising edge at which ``link<f>_frame`` is sampled
high, and that nibble is the most significant nibble of the first word. Every
eight nibbles form one 32-bit word, most significant nibble first, so a word
takes 80 ns. The frame ends at the first nibble at which ``link<f>_frame`` is
sampled low; an incomplete last word is discarded. Between frames
``link<f>_frame`` stays low for at least two nibbles. A front end starts
``link<f>_clk`` at least eight periods before the first nibble of a frame,
with ``link<f>_frame`` low, and may stop it eight periods after a frame ends.
A receiver starts a frame only at a rising edge of ``link<f>_frame`` that
follows a low sample taken after its own reset ended, so a receiver released
in the middle of a frame waits for the next one.

2.2 Link words
--------------

Bits [31:30] give a word's type.

.. table:: Link words

   ========== ========= =============================================================
   Type       [31:30]   Fields
   ========== ========= =============================================================
   hit        ``00``    [27:21] column, [20:14] row, [13:10] ToT, [9:0] arrival time;
                        [29:28] ignored
   header     ``01``    [15:0] frame identifier; [29:16] ignored
   trailer    ``10``    [29:0] ignored
   fill       ``11``    ignored and not stored
   ========== ========= =============================================================

A front end sends one frame per drain: a header, its hits in ascending column
order, and a trailer. Rows within a column may come in any order. A frame holds
at most 510 hits in the 512-entry hit buffer.

2.3 Receiver
------------

The receiver of link f stores the words of each frame in hit buffer f, from
its first word to its trailer. Fill words are dropped. Words after a trailer
and before the frame ends are ignored. Words outside a frame are ignored.

If a frame ends without a trailer, the receiver writes a trailer of its own
with the truncated flag. If a frame would leave fewer than one free entry,
the receiver keeps the last entry for a trailer, drops the further hits,
counts them, and at the frame's end writes a trailer with the overflow flag
and the count. Room is judged at each word. A header that finds no free
entry is dropped, and the output frame then carries frame identifier 0.
Stored trailers have this form:

.. table:: Stored trailer

   ========= ===============================================================
   Bits      Field
   ========= ===============================================================
   [31:30]   ``10``
   [29]      overflow: hits were dropped for lack of space
   [28]      truncated: the frame ended without a trailer
   [27:16]   zero
   [15:0]    number of hits dropped, saturating at 65535
   ========= ===============================================================

A trailer received on the link is stored with bits [29:28] cleared. Its
other bits are ignored.

3 Data path
===========

3.1 Drains
----------

A drain starts at the rising edge of ``train_end`` or at a write of
``CONTROL.DRAIN_START``, and ``fe_drain`` rises with it. A drain triggered
during a memory command waits for the command (section 5.1). A ``CONTROL``
write that sets ``DRAIN_START`` applies its ``LINK_RESET`` bits first.

During a drain, the die reads one frame from each lane whose
``STATUS.LANE_READY`` bit is set. A frame is read only once it is complete in
its hit buffer, that is, once its trailer is stored, or once the frame
time-out has closed it. Frames are read whole, one at a time, lanes in the
order in which they became ready. A lane is ready while its buffer holds a
complete frame that has not been read, or its frame has been closed by the
time-out. Lanes that become ready in the same cycle are read in lane order.
The drain ends when each of these lanes has had its frame read or closed, and
the last output frame has been written to the output FIFO. ``fe_drain`` then
falls and ``DRAIN_COUNT`` increments.

Frames that complete while no drain is active stay in their buffer and are
read in the next drain.

The frame time-out closes every frame that is not complete ``TIMEOUT`` x 16
core cycles after the drain started (``TIMEOUT`` = 0 disables it). A
``TIMEOUT`` written during a drain applies at once, counted from the drain's
start. The words of the frame that are already stored are processed, and the
output trailer carries the time-out flag. A lane with no stored word gives an
output frame with frame identifier 0, no records and the time-out flag. A
frame whose last nibble is sampled before the time-out is read whole, and one
whose last nibble is sampled up to 100 ns after it may be read whole too,
without the time-out flag.

The rest of a timed-out frame, up to the end of that frame on the link, is
discarded and never appears in an output frame. The next frame on the link is
received normally. On a lane that had no stored word at the time-out, the
first frame that starts after the time-out is discarded if it starts more
than 1 us before the drain ends, and is read by the next drain if it starts
after the drain ends. In between it is either discarded or read whole.

3.2 Calibration
---------------

Each hit's ToT is mapped to a charge in two lookups. The class memory of
front end f gives the pixel's 4-bit class: its word at address
{column[6:0], row[6:4]} holds 16 classes, and bits [4r+3:4r] with
r = row[3:0] are the class of that pixel. The charge table then gives the
charge: its word at address {class, ToT} holds in bits [16f+15:16f] the
16-bit charge of front end f.

3.3 Clustering
--------------

Hits of a frame are joined into clusters by 8-connected adjacency: two hits
belong to one cluster if their columns differ by at most 1 and their rows by
at most 1. The time and charge of a hit play no part in membership. Clusters
are formed column by column, and this order defines which clusters are
recorded and which are dropped.

A hit whose column is lower than the column of an earlier hit of the frame is
dropped and counted (``DROP_ORDER``), and the output trailer carries the order
flag. A hit repeated at the same pixel counts as a second hit of that pixel. A
column takes at most 128 hits, counted in arrival order without the hits
dropped for column order. Further hits of the same column, which only
repeated pixels can give, are dropped and counted in ``DROP_ORDER`` with the
order flag, because the column stage must hold a whole column and the next
column's first hit at once.

The occupied rows of each column form runs of adjacent rows. For each column
c, in ascending order, every run is handled as follows. The previous column
is column c-1 if it has hits, and is otherwise empty.

1. A run that touches no occupied pixel of the previous column is new. New
   runs take free accumulators, the run with the lowest rows first, each the
   free accumulator of lowest index. An accumulator is free if it held no
   open cluster after column c-1 was handled and was not merged away when
   column c-1 was handled. After a gap and at a frame's first column every
   accumulator is free. A new run for which no
   accumulator is free is dropped: it and every run that later touches only
   dropped pixels are dropped, each run counted once in ``DROP_CLUSTER``, and
   the output trailer carries the cluster flag.
2. A run that touches pixels of open clusters joins them. If it touches
   several, they merge into the one with the lowest accumulator index. Runs of
   the same column that touch a common cluster join one merged cluster, so a
   merge is transitive. Dropped pixels that such a run also touches are
   ignored.
3. A run that touches only dropped pixels is dropped.

After column c, an open cluster that no run of column c touched closes. Every
cluster still open at the end of the frame closes there. A merged-away
cluster does not close; its sums move to the merging cluster.

For each cluster the die keeps the charge sum Q, the sums of charge times row
and charge times column, the number of hits, the last column, and the time of
its largest hit. The largest hit is the one of highest charge. A later hit of
equal charge does not replace it. In a merge the largest hit of the merging
cluster (lowest index) is kept unless the merged cluster's is strictly
larger.

3.4 Records
-----------

A cluster is recorded when it closes. The record has 48 bits.

.. table:: Cluster record

   ========= =========== =================================================================
   Bits      Field       Value
   ========= =========== =================================================================
   [47:44]   ``dcol``    last column minus the previous record's last column, 0 to 15
   [43:34]   ``row``     floor(8 x sum(charge x row) / Q), the weighted row in 1/8 pixel
   [33:26]   ``coff``    min(255, 8 x last column - floor(8 x sum(charge x column) / Q))
   [25:14]   ``charge``  min(4095, floor(Q / 16))
   [13:10]   ``size``    min(15, number of hits)
   [9:0]     ``time``    arrival time of the largest hit
   ========= =========== =================================================================

The previous record's last column is 0 for the first record of a frame.
Where the difference exceeds 15, skip records come first: each has
``dcol`` = 15 and all other fields 0, and advances the reference column by
15. A skip record is recognised by ``size`` = 0. With Q = 0, ``row`` is 1023
and ``coff`` is 255.

Clusters that close at the same column give records with ``dcol`` = 0 after
the first of them. Their order among themselves is free.

3.5 Output frames
-----------------

Each lane's frame of a drain gives one output frame of 32-bit words: a header,
the records packed without padding, a trailer and a CRC word. Records are
packed most significant bit first, two records to three words; where the
number of records is odd, the last record word ends in 16 zero bits.

.. table:: Output header

   ========= ===================================================================
   Bits      Field
   ========= ===================================================================
   [31:28]   ``1010``
   [27:26]   front end f
   [25:16]   drain number: ``DRAIN_COUNT`` [9:0] at the drain's start
   [15:0]    frame identifier from the link header; 0 if no header was stored
   ========= ===================================================================

.. table:: Output trailer

   ========= ===================================================================
   Bits      Field
   ========= ===================================================================
   [31:28]   ``1110``
   [27:26]   front end f
   [25]      overflow: the receiver dropped hits (stored trailer bit 29)
   [24]      time-out: the frame was closed by the time-out
   [23]      lane reset: the frame was closed by a reset of its lane
   [22]      cluster: a run was dropped for lack of a free accumulator
   [21]      order: a hit was dropped for a column below an earlier one, or
             beyond the 128th hit of its column
   [20]      truncated: stored trailer bit 28
   [19:16]   zero
   [15:0]    number of records in the frame, skip records included
   ========= ===================================================================

The CRC word holds zero in bits [31:16] and the CRC-16 in bits [15:0]. The CRC
is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR) over the bytes of the header, the record words and
the trailer, in the order in which they are sent.

Frames leave in the order in which they are read (section 3.1).

3.6 Output link
---------------

``olink_clk`` runs at 100 MHz whenever the die is out of reset. A word takes
four consecutive cycles, one byte each, most significant byte first. Between
words the link may idle, with ``olink_frame`` and ``olink_data`` low. The
level of ``olink_frame`` in the four cycles of a word marks it:

.. table:: Word marker on ``olink_frame``

   ====== =================================================
   Cycle  ``olink_frame``
   ====== =================================================
   1      high: a word starts
   2      high if the word is the header of a frame
   3      high if the word is the CRC word of a frame
   4      low
   ====== =================================================

A word starts only in a cycle in which ``olink_frame`` is high after an idle
cycle or after the fourth cycle of a word. During a reset of the die the link
idles.

3.7 Throughput
--------------

The data path takes one hit per core cycle. Four complete frames of 512
words each (a header, 510 hits and a trailer) are read in under 2,600 cycles,
counted from the first hit-buffer read to the last, when the clusters have
three pixels on average. Records are 48 bits, so smaller clusters give more
output words than the output link's 650 words in that time and the FIFO
can fill; the reads then follow the link's pace. ``DRAIN_CYCLES`` holds
that count for the last drain. The output FIFO stalls the reads when full and
never drops data.

4 SPI
=====

4.1 Access
----------

The SPI port is a slave in mode 0: ``spi_mosi`` is sampled on rising edges of
``spi_sclk`` and ``spi_miso`` changes after falling edges. Every access is 48
bits long, most significant bit first.

.. table:: SPI access

   ========= ============ ===========================================================
   Bits      Line         Content
   ========= ============ ===========================================================
   0 to 7    MOSI         command: bit 0 is 1 for a write, bits 1 to 7 the address
   8 to 23   MOSI         write data, bit 8 first; ignored in a read
   24 to 39  MISO         read data, bit 24 first; zero in a write
   40 to 47  MISO         status
   ========= ============ ===========================================================

``spi_miso`` is low in bits 0 to 23 and while ``spi_cs_n`` is high. A write
takes effect once bit 23 has been sampled, even if the access is then cut
short. A read has no side effect.

.. table:: SPI timing

   ============================================================= =========
   Parameter                                                     Value
   ============================================================= =========
   ``spi_sclk`` period                                           100 ns min
   ``spi_cs_n`` low to first rising edge of ``spi_sclk``         50 ns min
   last rising edge of ``spi_sclk`` to ``spi_cs_n`` high         100 ns min
   ``spi_cs_n`` high time between accesses                       100 ns min
   ``rst_n`` high to ``spi_cs_n`` low for the first access        6 us min
   ============================================================= =========

4.2 Status
----------

Every access ends with one of the status bytes below.

.. table:: Status byte

   ======== ==============================================================
   Value    Meaning
   ======== ==============================================================
   ``A1``   done
   ``A2``   refused: a memory command was refused because a drain, a
            BIST run or another memory command is in progress
   ``A4``   error: no register at the address, a write to a read-only
            register, a memory command or target out of range, or a BIST
            start refused by its interlock
   ``A8``   no answer from the core domain
   ``00``   the SPI port was in reset
   ======== ==============================================================

Status and read data are valid only while ``clk`` runs at 100 MHz. With a
slower or stopped ``clk`` an access may be answered ``A8``, or with the status
and data of the access before it.

4.3 Resets
----------

The SPI port is held in reset while ``spi_cs_n`` is high or ``rst_n`` is low.
After ``rst_n`` rises it stays in reset for another 512 core cycles after the
core has left reset, 5.14 us in all. A whole access at 10 MHz takes 4.8 us,
so the rest of an access that was under way when ``rst_n`` rose has ended by
then and is ignored. The port is ready for an access whose ``spi_cs_n`` falls
6 us or more after ``rst_n`` rises. An access that starts earlier has an
undefined outcome, and the host must not start one.

5 Registers
===========

Registers are 16 bits wide, in the core clock domain. Unused bits read 0.
Write-one bits marked "pulse" read 0. A read of a W register returns 0 with
status ``A1``. The registers are listed below.

.. table:: Register map

   ======= ================= ====== ========= =====================================================
   Addr    Name              Access Reset     Fields
   ======= ================= ====== ========= =====================================================
   0x00    ``ID``            R      0x59A1    die identifier
   0x01    ``CONTROL``       RW     0x0000    [3:0] ``LINK_RESET``: lane f held in reset;
                                              [8] ``DRAIN_START`` (pulse); [9] ``INJECT`` (pulse)
   0x02    ``STATUS``        R      0x0040    [3:0] ``LANE_READY``; [4] ``DRAIN_ACTIVE``;
                                              [5] ``SHUTTER``; [6] ``FIFO_EMPTY``;
                                              [7] ``BIST_BUSY``
   0x03    ``TIMEOUT``       RW     0x0800    frame time-out in units of 16 core cycles; 0 disables
   0x04    ``DRAIN_CYCLES``  R      0x0000    cycles from the first to the last hit-buffer read of
                                              the last drain, saturating
   0x05    ``DRAIN_COUNT``   R      0x0000    drains completed since reset, wrapping
   0x06    ``DROP_OVERFLOW`` RW     0x0000    hits dropped by receivers, from stored trailers;
                                              saturating; a write clears it
   0x07    ``DROP_ORDER``    RW     0x0000    hits dropped for column order or beyond 128 in a
                                              column; saturating; a write clears it
   0x08    ``DROP_CLUSTER``  RW     0x0000    runs dropped for lack of an accumulator;
                                              saturating; a write clears it
   0x09    ``FE_CONTROL``    RW     0x0001    [0] ``POWER_PULSING``
   0x10    ``MEM_ADDR``      RW     0x0000    [12:10] ``MEM_SELECT`` (0 to 3 class memory f,
                                              4 charge table); [9:0] ``WORD``
   0x11    ``MEM_DATA0``     RW     0x0000    memory word bits [15:0]
   0x12    ``MEM_DATA1``     RW     0x0000    memory word bits [31:16]
   0x13    ``MEM_DATA2``     RW     0x0000    memory word bits [47:32]
   0x14    ``MEM_DATA3``     RW     0x0000    memory word bits [63:48]
   0x15    ``MEM_COMMAND``   W      n/a       1 write, 2 read, 3 fill
   0x18    ``BIST_CONTROL``  W      n/a       [0] ``START`` (pulse)
   0x19    ``BIST_STATUS``   R      0x0000    [0] ``BUSY``; [1] ``DONE``; [2] ``FAIL``;
                                              [3] ``REFUSED``; [13:4] ``FAIL_MASK``
   0x1A    ``BIST_CYCLES``   R      0x0000    cycles of the last BIST run
   ======= ================= ====== ========= =====================================================

5.1 Memory access
-----------------

``MEM_COMMAND`` = 1 writes ``MEM_DATA3..0`` to word ``WORD`` of the selected
memory, and 2 reads that word into ``MEM_DATA3..0``. Both then increment
``WORD``. ``WORD`` wraps from 1,023 to 0, and ``MEM_SELECT`` is unchanged. The
value 3 fills the selected memory, writing ``MEM_DATA3..0`` to every word in
1,024 core cycles (256 for the charge table), whatever ``WORD`` holds, and
leaves ``WORD`` unchanged. Any other value gives status ``A4`` and no access,
as does a ``MEM_SELECT`` above 4, or a ``WORD`` above 255 in a write or read
of the charge table. The charge-table word is addressed by {class, ToT}.

A memory command is refused with status ``A2``, and has no effect, while a
drain, a BIST run or another memory command, a fill included, is in progress.
A drain triggered while a memory command runs, a fill included, starts, with
``fe_drain``, when the command has finished.

5.2 Counters
------------

``DROP_OVERFLOW`` adds the count of each stored trailer with the overflow
flag that is read. ``DROP_ORDER`` and ``DROP_CLUSTER`` count each dropped hit
and run. A write of any value clears a counter; a count in the same cycle is
lost.

5.3 BIST
--------

A write of ``BIST_CONTROL.START`` starts a March C- test on all ten macros,
provided that no drain is active, the output FIFO is empty and the output link
idle, and ``CONTROL.LINK_RESET`` is 0xF. Otherwise the start is refused,
``BIST_STATUS.REFUSED`` is set, the status byte is ``A4`` and the results of
the previous run stay. An accepted start clears ``DONE``, ``FAIL``,
``REFUSED`` and ``FAIL_MASK``. A start written during a run is answered with
``A4`` and has no other effect. At the end ``DONE`` is
set, ``FAIL_MASK`` bit i is set for each failing macro (0 to 3 hit buffers,
4 to 7 class memories, 8 charge table, 9 output FIFO), ``FAIL`` is their OR,
and ``BIST_CYCLES`` holds the run's length. The contents of all ten macros
are then undefined: the class memories and the charge table must be loaded
again, and the output FIFO starts empty.

6 Front-end controls
====================

The pulse controller follows the train inputs, which are synchronised to the
core clock. Each control changes on a ``fe_clk`` edge.

.. table:: Front-end control sequence

   ====================== ===================================================
   Event                  Effect
   ====================== ===================================================
   ``train_pre`` rises    ``fe_pwr_analog`` and ``fe_pwr_digital`` high
   ``train_start`` rises  ``fe_shutter`` high, one ``fe_time_reset`` pulse
   ``train_end`` rises    ``fe_shutter`` low, ``fe_drain`` high and a drain
                          starts; ``fe_pwr_analog`` low if
                          ``POWER_PULSING``
   drain ends             ``fe_drain`` low; ``fe_pwr_digital`` low if
                          ``POWER_PULSING``
   ``CONTROL.INJECT``     one ``fe_inject`` pulse
   ====================== ===================================================

A ``train_end`` or ``DRAIN_START`` during a drain is ignored. With
``POWER_PULSING`` at 0 the power enables stay high once set.

7 Resets
========

``rst_n`` resets every domain. It asserts asynchronously and is released
through a synchroniser in the core and each link domain, so the core leaves
reset on the second ``clk`` edge after ``rst_n`` rises.

``CONTROL.LINK_RESET`` bit f resets lane f alone: its receiver, its write and
read pointers and its reader state. While it is set the receiver ignores its
pins and the reader skips the lane. A frame of that lane that is being read
is closed with an output trailer carrying the lane-reset flag. When the bit
is cleared, the link side leaves reset first and the core side after it,
and ``STATUS.LANE_READY`` bit f rises. The link side needs two edges of
``link<f>_clk`` to leave reset, so the bit rises only while the link clock
runs. A frame whose frame strobe rises after that is received. A lane in reset at the start of a drain has no frame in it.

The SPI port's reset is described in section 4.3.

8 Where requests meet
=====================

The outcome of requests that meet in the same cycle or overlap is listed
below.

.. list-table:: Outcomes of colliding requests
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - two lanes become ready in one cycle
     - read in lane order
   * - memory command during a drain, a BIST run or another memory command
     - refused, status ``A2``
   * - drain triggered during a memory command, a fill included
     - the drain starts, with ``fe_drain``, when the command has finished
   * - BIST start during a drain, with FIFO data or with a lane out of reset
     - refused, status ``A4``, ``REFUSED`` set
   * - ``train_end`` during a drain
     - ignored
   * - counter write in the cycle of a count
     - the write wins
   * - SPI access while ``rst_n`` is low
     - MISO low throughout, status ``00``
   * - ``LINK_RESET`` set while a frame of that lane is being read
     - frame closed with the lane-reset flag
