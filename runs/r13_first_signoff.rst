==============================================
Run 13: first sign-off on the 3,403 um outline
==============================================

Run 13 is the sign-off command with ``--record`` on the layout that the
flow built at commit f8bb70c (``ACC_COUNT`` 12, the outline of run 12),
after ``make place gds views ci-flow``. It was stopped during LVS, once the
fix below had replaced the layout that it was reading, so it has no verdict
and its figures were not recorded. The checks that ended before that are
listed below.

1 Results
=========

.. code-block:: text

   PASS  size, structure, placement, equiv, antenna, bench, crossings,
         coverage, parasitics, electrical, slack, corners, power, grid,
         exceptions, constrained, sdc, ir, routing, gatesim, macros, rtl, drc
   FAIL  clocks       47 of 51 items passed
         fail port_skew/func/slow_1p08V_125C/link1_clk: 0.77093 ns (at most 0.6),
              u_core.u_link_rx1.fall_data[0]$_DFF_N_/CLK at 3.406, mean 2.635
         fail port_skew/func/slow_1p08V_125C/link3_clk: 0.61342 ns (at most 0.6),
              u_core.u_link_rx3.fall_data[0]$_DFF_N_/CLK at 2.84, mean 2.227
         (and the same two in mbist)
   FAIL  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

The flow's own timing of that layout gave +0.113 ns of setup (func, slow)
and +0.059 ns of hold (shift, fast) after the ECO stage, with no router
violation. Global routing reported 381 gcell edges over their adjusted
capacity, all with free tracks; the congestion lay over the column stage,
north of the centre (x = 1,350 to 2,120 um, y = 2,570 to 2,840 um).

2 Port skew
===========

Left to global placement, each link's ten DDR capture registers spread
towards their own data pads: link 3's over 540 um of the south edge, and
link 1's ``fall_data[0]`` into lane 2's channel, 660 um from the other four
falling-edge registers. The tree builder had also copied the falling-edge
clock inverters (six copies), so the stage of the clock step that sizes up
that inverter and moves it to the centre of its registers reached only one
copy. The farthest falling-edge register then came 0.77 ns after the mean
arrival of the link 1 clock.

The fix places each link's ten capture registers in a block of two columns
at the mouth of its lane channel nearest its pads (the west mouth for links
0 and 1, the east one for links 2 and 3), on the row grid and fixed, before
global placement, and builds the tree without gate copies. The block is set
after the legaliser's run over the root cells, since that run, with the rest
of the design still unplaced, had moved the blocks of a first try to the
east of the centre. The sign-off command's clock check alone
(``--only clocks``) on the new layout passed all 51 items.

.. table:: Port skew at the slow corner, func mode (ns, bound 0.6)

   ========= ============ ============
   Clock     Run 13       Fixed layout
   ========= ============ ============
   link0_clk under 0.6    0.309
   link1_clk 0.771        0.260
   link2_clk under 0.6    0.384
   link3_clk 0.613        0.521
   ========= ============ ============

The clock slew at the typical corner is 133.8 ps on the fixed layout, at
link 1's ``fall_data[0]``, 16.2 ps inside its bound of 150 ps (148.9 ps in
release 1.0). Setup after the ECO stage is +0.104 ns there.

The same reading showed that the clock gates and test multiplexers that
the placement stage puts beside their pads do not stay there: the legaliser
moves them, with the rest of the design, to the east of the centre, where
they stood in release 1.0 as well. That stays as it is in this release, and
is listed as open.

3 Mutants
=========

The mutant check drew the same 30 mutants as in release 1.0 and caught 23
of them, against 26 at ``ACC_COUNT`` 16. The new survivors are in the
column stage:

.. code-block:: text

   survivor 1:  rtl/roc_column.sv:765: u_core.u_column.zone_set[95] stuck at 0
                in 'zone_set[pair][row] & zone_set[pair][column]'
   survivor 15: rtl/roc_segment_or.sv:31: bit 7 of 'row_value[row] | ...' stuck at 0,
                in the logic of u_core.u_column.u_zone_sets.row_value
   survivor 30: rtl/roc_column.sv:607: u_core.u_column.window_next[14] stuck at 1
                in 'code == 5'(index)'

The frames of ``closure`` and ``columns`` that caught them at 16 were
written for sixteen open clusters, and at 12 they drop every cluster beyond
the twelfth. The testbench is locked for this release, so the better test
that the survivors call for cannot be added. The miss stands in tb/pending
with its figure. The control set caught 19 of 20 (survivor 96).
