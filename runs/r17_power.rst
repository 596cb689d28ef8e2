=====================================
Run 17: drain power and clock gates
=====================================

Run 17 is the first layout of release 1.2. It breaks the drain power of
release 1.1 down, gives the three largest register banks that are clocked
in every drain cycle clock gates of their own, and measures the result on
the gate-level drain window at the typical corner. The layout was built with
the flow at four threads from the RTL of commit 53e3cbd and the flow
scripts of commit 7f00cde. The power figures are those of ``make
check-idle-power`` and ``make power-breakdown``; the insertion figures are
those of ``make check-insertion``. No sign-off run has been made on this
layout yet.

1 Where the power goes
======================

The breakdown was taken on the final layout of release 1.1 (run 15's, equal
byte for byte to run 14's), from the activity of the gate-level drain window
that the idle-power check dumps (1,254,475 to 1,278,605 ns, 2,413 cycles).
The timer's own grouping of that window reads:

.. code-block:: text

   Group                  Internal  Switching    Leakage      Total
                             Power      Power      Power      Power (Watts)
   Sequential           3.2528e-02 8.2082e-04 1.0455e-05 3.3360e-02  23.8%
   Combinational        1.8213e-03 6.9868e-03 1.2752e-05 8.8209e-03   6.3%
   Clock                1.0999e-02 1.4843e-02 1.1585e-06 2.5843e-02  18.5%
   Macro                1.8648e-02 2.8564e-05 4.9608e-06 1.8682e-02  13.4%
   Pad                  1.5401e-02 3.7777e-02 5.0101e-08 5.3178e-02  38.0%

The breakdown script takes every cell's power from the timer and a second
pass with every register pin but the clock held, which leaves a register's
clock pin alone. Clock-tree switching includes the clock pins' capacitance.
The standard-cell figure of 68.024 mW splits as listed below.

.. table:: Drain power by group, release 1.1

   ============================= ======== ==========
   Group                         mW       Share
   ============================= ======== ==========
   clock tree buffers and wires  25.815   38.0%
   clock gates                   0.014    0.0%
   register clock pins           29.005   42.6%
   register data and outputs     4.354    6.4%
   combinational logic           8.835    13.0%
   standard cells                68.024   100%
   macros (not counted)          18.682
   ============================= ======== ==========

A cell that synthesis named without its module takes the unit of the cells
that its outputs drive, so the clock tree is shared among the units whose
registers it clocks.

.. table:: Drain power by unit, release 1.1 (mW)

   ======================================== ========= ========= ========= ======= ========
   Unit                                     Registers Clock pin Logic and Tree    Cells
                                                                other reg
   ======================================== ========= ========= ========= ======= ========
   hit buffers, link receivers, hit reader  1,570     2.343     0.580     3.036   5.959
   hit queue and occupancy builder          5,911     11.975    2.655     9.802   24.432
   calibration                              656       1.330     0.879     1.211   3.420
   column stage                             3,397     6.888     4.279     5.727   16.894
   accumulators and centroid divider        2,112     4.280     3.659     3.553   11.492
   packer, output FIFO and link             850       1.723     0.999     1.473   4.196
   configuration, BIST and collars          511       0.383     0.036     0.375   0.795
   clock, reset and pulse control           48        0.083     0.046     0.651   0.779
   ======================================== ========= ========= ========= ======= ========

The register banks below are clocked in every drain cycle, while their
words change in few of them. A word is a bank's entry (a queue word, a
label pair, an accumulator's field); the share counts the cycles in which
any bit of the word changes, which is at most the share in which it is
written.

.. table:: Banks with the largest clock pin power, release 1.1

   ================================ ======= ======= ============= =========
   Bank                             Flops   Words   Words changed Clock pin
                                                    (mean)        (mW)
   ================================ ======= ======= ============= =========
   ``u_column.queue_data``          3,744   144     0.59%         7.584
   ``u_column.queue_head``          1,296   144     0.59%         2.626
   ``u_column.slot_label``          1,280   256     3.24%         2.593
   ``u_column.column_occupied``     512     4       21.14%        1.037
   ``u_cluster_acc.sum_column``     384     12      3.23%         0.778
   ``u_cluster_acc.sum_row``        384     12      7.12%         0.778
   ``u_cluster_acc.sum_charge``     300     12      7.01%         0.608
   ``u_packer.head_store``          288     8       3.59%         0.583
   ``u_column.window_code``         320     64      13.73%        0.650
   ================================ ======= ======= ============= =========

The three largest causes that can be removed are:

1. The hit queue's 144 words (5,040 flops) take every drain cycle's clock,
   while each word is written in 0.6% of them: 10.21 mW of clock pins and
   most of the hit queue's 9.8 mW of tree.
2. The label codes of the four slots (1,280 flops), written once per column
   step of their slot: 2.59 mW of clock pins and their tree.
3. The accumulators' sums and maxima (1,603 flops over twelve
   accumulators), each written in 3 to 7% of the cycles: 3.25 mW of clock
   pins and their tree.

2 Fix: register clock gates
===========================

Each of the three banks takes a clock gate per word, slot or accumulator
behind ``roc_clock_gate``, whose enable is the bank's write condition in the
RTL (Yaffle-ROC design specification, section 7.4): 144 gates on the queue
words, 4 on the label slots and 12 on the accumulators. The registers behind
the gates keep no hold multiplexer, which takes synthesis from 111,138 to
92,874 cells and the utilization of the release 1.1 outline from 51.98% to
49.77%. The test enable is ``test_mode`` and ``scan_en`` together (review
row G2). The plan was reviewed before the RTL was written (Yaffle-ROC design
review record, section 3). The bench passed its twelve runs on the new RTL
in a sign-off ``bench`` check, with drain 2,100, merge-heavy 2,060 and MBIST
10,251 cycles as before.

Scan ordering now follows a register's clock through clock gates to the root
net, since the gates are open in shift. The root gates of the drain, BIST and
front-end branches are passed the same way, so the chains need 9 lockups
instead of 12; their lengths are unchanged (3,761, 3,761, 3,760 and 3,761).

.. table:: Release 1.1 (run 15's layout) against run 17

   ======================================= ================ ================
   Figure                                  Release 1.1      Run 17
   ======================================= ================ ================
   drain, standard cells, typical (mW)     68.024           43.383
   in-train, standard cells, typical (mW)  2.728            2.587
   in-train against drain                  4.01%            5.96%
   clock tree buffers and wires (mW)       25.815           15.005
   clock gates (mW)                        0.014            0.270
   register clock pins (mW)                29.005           13.399
   register data and outputs (mW)          4.354            6.766
   combinational logic (mW)                8.835            7.944
   clock tree cells                        4,744            6,577
   clock wire at the tree stage (um)       383,613          697,044
   cells at synthesis                      111,138          92,874
   utilization, release 1.1 outline        51.98%           49.77%
   insertion, slow corner (ns)             2.354 to 2.811   2.671 to 3.311
   insertion, typical corner (ns)          not recorded     1.703 to 2.114
   flow setup and hold after the ECO (ns)  +0.104 / +0.132  +0.101 / +0.136
   scan lockups                            12               9
   ======================================= ================ ================

The drain figure fell by 24.64 mW (36.2%), against the 10% asked for. By unit,
the hit queue and builder fell from 24.43 to 8.11 mW, the accumulators and
divider from 11.49 to 6.34 mW, and the column stage, which holds the label
slots, from 16.89 to 13.80 mW. These shares come from the one layout that
carries all three fixes; the fixes were not built one at a time.

The tree builder balances the gated branches against the rest, and puts
buffers behind the gates for it: a queue word's 35 registers sit behind
about 20 buffers and an accumulator's 133 behind about 96. Those buffers are
quiet while their gate is closed, but the tree's wire nearly doubled. The
register data power rose because the registers behind the gates lost their
hold multiplexers: their data pins now see the queue's write bus and the
accumulators' result buses in every cycle.

3 Checks run so far
===================

On the gated RTL, ``signoff run --only lock,design,bench`` passed (twelve
runs, drain 2,100, merge-heavy 2,060, MBIST 10,251 cycles), and ``--only
coverage,mutants`` passed coverage and failed the mutant bar of the first
set:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 2123 s
   FAIL  mutants      1 of 2 items passed, 2994 s
         fail all: 80 % (at least 85), 24 of 30 caught

The survivors and why the locked bench cannot reach two of them are in the
Yaffle-ROC test plan, section 3, and the item stands in tb/pending. The
flow's checks in CI passed on this layout: the floorplan check (49.77% on
the release 1.1 outline), the constraints check in all three modes and the
equivalence of the stitched netlist with the RTL, after the equivalence
script was made to keep the scan enable pad as a wire in the reference (its
first run stopped with ``scan_en_in has no source``, since the gates' test
enable now reads it), and the early sign-off run.

4 Not yet checked
=================

The sign-off command has not been run on this layout as a whole, so setup
and hold with extracted parasitics and the clock-gating checks in every mode,
link port skew, clock slew, IR drop, DRC, LVS, the netlist bench and the
record are not measured. The flow's own timing after the ECO stage met setup
and hold. Release 1.2 is therefore not signed off. The
next causes in the drain figure are the clock tree above the gates (15.0 mW),
the data pins of the gated banks on their write buses (3.2 mW in the hit
queue) and the occupancy registers, written in 21% of cycles.
