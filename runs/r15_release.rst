=====================================
Run 15: release 1.1 sign-off
=====================================

Run 15 covers the work that release 1.1 still needed after run 14: four
placements of the root clock cells beside their pads, tried and measured on
the layout of run 14, and testbench frames sized from the accumulator count.
Its sign-off results are in the sections that follow the trials.

1 Root clock cells
==================

The root clock gates of the core clock (``u_gate_drain``, ``u_gate_bist``,
``u_gate_fe``), the link and SPI test multiplexers and each link's capture
buffer are meant to stand beside their clock pads. In run 14 the placement
stage moved them there and then ran the legaliser on a design that was
still unplaced, which moved all twelve to one spot east of the centre, at
about (2,550, 1,880) um. Four placements were then tried, each with the
cells on the row grid and fixed before global placement, from the nearest
free row span to the point given. The rest of the flow was unchanged, and
each layout was taken to the final database at four threads.

.. table:: Placements of the root clock cells

   ===== ============================================================================
   Trial Placement
   ===== ============================================================================
   R     run 14: all twelve cells moved by the legaliser to about (2,550, 1,880) um
   A     all twelve beside their pads
   B     as A, and a buffer beside the clock pad takes every load of the pad net
         but the three gates (the always-on branch, the FIFO's read clock and the
         test inputs of the multiplexers)
   C     link and SPI multiplexers and capture buffers beside their pads, the
         three gates in the row nearest the core's centre
   D     as C, but each capture buffer beside its link's capture block
   ===== ============================================================================

The distance of each cell from the centre of its pad is listed below. It
is the sum of the x and y distances.

.. table:: Distance from the pad (um)

   =============================== ====== ====== ====== ======
   Cell                            R      A, B   C      D
   =============================== ====== ====== ====== ======
   ``u_gate_drain``                2,120  141    1,545  1,545
   ``u_gate_bist``                 2,167  132    1,547  1,547
   ``u_gate_fe``                   2,155  140    1,556  1,556
   ``u_mux_link0``                 2,641  132    132    132
   ``u_mux_link1``                 2,877  248    248    248
   ``u_mux_link2``                 3,168  297    297    297
   ``u_mux_link3``                 1,986  137    137    135
   ``u_buf_capture0``              2,636  137    137    182
   ``u_buf_capture1``              2,873  252    252    252
   ``u_buf_capture2``              3,171  301    301    569
   ``u_buf_capture3``              1,990  137    137    672
   ``u_mux_spi``                   2,444  132    132    132
   =============================== ====== ====== ====== ======

Links 1 and 2 stand farther off because their pads face a class memory, so
the nearest free row lies beside it. The figures of each trial are listed
below. Setup and hold are the flow's own timing after the ECO stage, and
latency is the flow's report of ``core_clk`` from the ``clk`` port at the
slow corner. Insertion is the project's check from the pad, link port skew
and clock slew are the sign-off command's clock check, and idle power is
the project's gate-level check.

.. table:: Figures of the trials

   =================================== ============== ============== ============== ============== ==============
   Figure                              R              A              B              C              D
   =================================== ============== ============== ============== ============== ==============
   setup, func slow (ns)               +0.104         -0.248         +0.107         +0.110         +0.135
   hold, shift fast (ns)               +0.076         +0.046         -0.044         +0.045         +0.035
   ``core_clk`` latency, slow (ns)     2.573 to 3.108 3.312 to 4.024 2.884 to 3.695 2.557 to 3.219 2.581 to 3.213
   insertion from the pad, slow (ns)   2.354 to 2.811 not run        not run        2.339 to 2.921 2.363 to 2.916
   insertion skew, slow (ns)           0.457          0.712          0.812          0.582          0.553
   link port skew, slow, link 0 (ns)   0.309          not run        not run        0.368          0.401
   link port skew, slow, link 1 (ns)   0.260          not run        not run        0.274          0.296
   link port skew, slow, link 2 (ns)   0.384          not run        not run        0.483          0.435
   link port skew, slow, link 3 (ns)   0.521          not run        not run        0.587          0.591
   clock slew, typical (ps)            133.8          not run        not run        127.3          120.3
   idle power, gate level (% of drain) 4.01           not run        not run        4.21           not run
   =================================== ============== ============== ============== ============== ==============

The clock, insertion and idle-power figures of R are those of run 14.
Insertion skew is the spread of the insertion check for R, C and D and the
flow's latency report for A and B.

With the gates beside the pad (A), the pad net still carried the 469
always-on registers, the FIFO's read clock and the test inputs of the four
link multiplexers on the west and south edges. Its tree spanned the die, and
the gates, as sinks of it, took their clock after 1.5 ns of it, at 1.94 ns.
The gated branches then arrived at up to 4.02 ns, over the 3.5 ns limit,
and the BIST failure output missed setup by 0.248 ns. Taking the other loads
off the pad net through a buffer (B) left the tree builder balancing nothing
across the four sinks of the pad net: the always-on branch arrived 2.4 ns
after the drain branch at the clock stage's estimate, and shift hold failed
by 0.044 ns. With the gates at the centre (C), where the trunk ends, the
core clock came back within 0.11 ns of R. The link multiplexers beside their
pads made link port skew worse on every link, up to 0.587 ns on link 3
against the bound of 0.6 ns, and moving the capture buffers to their blocks
(D) did not mend it (0.591 ns).

Every trial is worse than R in the target with the least margin, the link
port skew (link 3, 79 ps of margin in R, 13 ps in C and 9 ps in D), and C and
D also raise the core clock's insertion and skew. Clock slew improved by 6.5
and 13.5 ps, and setup by up to 31 ps, where margins are wider. Release 1.1
therefore keeps layout R. The flow was taken back to the placement script of
run 14, and the rebuilt final DEF and netlist are byte for byte those of run
14. The root clock cells stay east of the centre, where the legaliser puts
them, and the item stays open.
