=================================================
Run 12: accumulator count and outline at 52%
=================================================

Run 12 set ``ACC_COUNT`` for the RTL of the two-stage column step and
derived the outline from that netlist at 52% utilization. Release 1.0 had
closed the step inside the outline of the first RTL freeze at 58.81%, which
misses the specification's 52%.

1 Synthesis at each count
=========================

The whole die was synthesized at ``ACC_COUNT`` 12, 16, 20 and 24 with the
flow's own synthesis script (``make synth`` with ``RTL_FILES`` pointing at
a copy of rtl/ in which only the default of ``ACC_COUNT`` in ``roc_core``
differs), and ``roc_column`` and ``roc_cluster_acc`` were synthesized alone
with the same library, cell choices and register policy, a 10 ns clock and
0.3 ns of setup uncertainty. The figures are in the Yaffle-ROC design
specification, section 1.3. The die lost 15,814 cells from 16 to 12, and
the column unit 11,611 of them.

.. code-block:: text

   ACC 12  111176 cells, 15043 of them registers; missed by 0.31 ns (estimate)
   ACC 16  126990 cells, 15899 of them registers; missed by 0.33 ns (estimate)
   ACC 20  154450 cells, 16775 of them registers; missed by 0.38 ns (estimate)
   ACC 24  179736 cells, 17664 of them registers; missed by 0.86 ns (estimate)

The estimates of the whole die end on the reset pad's path to a falling-edge
link register at 12 to 20, which the layout meets, and on the merging
stage's component maps at 24. The column unit alone met 10 ns at 12 to 20 by
the synthesis estimate and missed it by 0.74 ns at 24.

2 Targets at 12
===============

The testbench was run by the sign-off command (``--only design,bench``)
on the RTL at 12 and, for comparison, at 16. Every run passed at both.

.. table:: Testbench figures at 12 and 16

   ================================ ========== ========== ===========
   Figure                           12         16         Limit
   ================================ ========== ========== ===========
   testbench items                  20 of 20   20 of 20   all
   ``drain_cycles``                 2,100      2,122      under 2,600
   ``merge_cycles``                 2,060      2,060      2,064
   ``mbist_cycles``                 10,251     10,251     under 40,000
   ``DROP_CLUSTER``, ``columns``    509        79         shown
   ``DROP_CLUSTER``, ``closure``    580        0          shown
   ================================ ========== ========== ===========

The workload and the dense random frames drop no cluster at either count:
the testbench reads ``DROP_CLUSTER`` as 0 after them. At 12 the
``closure`` frames, which open sixteen clusters each, drop every new run
beyond the twelfth, so that run merges pairs among twelve labels only.

The flow was then run at 12 on the new outline. At placement, with ideal
clocks, every register path of ``core_clk`` met setup at the slow corner,
the worst by 0.072 ns at the class memory 0 read capture
(``u_classmem0.rdata[3]``). The only negative slack was the output link's
data against its forwarded clock (-0.659 ns), which counts from the
forwarded clock's tree and is timed once the tree is built. ``ACC_COUNT``
is therefore 12.

3 Outline
=========

The floorplan stage counts 1,830,639 um2 of standard cells (flops as their
scan twins) and 1,902,216 um2 of macros. The smallest square core on the
site and row grid that holds them at no more than 52% is 2,679.36 x
2,680.02 um (51.98%; one site and one row smaller gives 52.07%), and the
die is 3,403 um square, 11.58 mm2, 3.9% under the locked ceiling of
12.05 mm2. The pad ring keeps its order, sides and groups; its bond-pad
pitch is now 101 um on the north side, 113 on the east and 149 on the south
and west, against 98, 109 and 144 before.

The floorplan check was run once, with its new bounds, on the stitched
layout of release 1.0 (commit 1235c74) and failed as it should:

.. code-block:: text

   CHECK core_width_um                  2583.84        FAIL   frozen 2679.36
   CHECK core_height_um                 2581.74        FAIL   frozen 2680.02
   CHECK die_um                         3305.00 x 3305.00 FAIL   frozen 3403.00
   CHECK utilization_pct                58.81          FAIL   52.0, one grid step smaller 58.91
   CHECK failures 4

On the new layout it passes with utilization 51.98% (53.23% placed).

4 The labelling stage's path
============================

Run 09's record named two next steps on the worst setup path, from the
labelling stage's window codes into ``merge_adjacency``: useful skew from
the clock tree, and the stage's registers placed beside the zone-set logic.
On the new outline the stock flow met setup by 0.113 ns after the ECO stage
(-0.344 ns routed, before it), the worst path running from
``u_column.link[113]`` into ``window_code[59][3]`` through 23 cells with the
launch clock 0.32 ns later than the capture clock. Useful skew was tried
twice on copies of the flow from the same placement; neither was kept.

.. table:: Useful skew from the clock tree, same placement

   =============================== ============== ============== ==============
   Figure                          Stock          Useful 0.2,    Useful 0.2,
                                   (max skew 0.2) max skew 0.2   max skew 0.3
   =============================== ============== ============== ==============
   routed setup (ns)               -0.344         -0.344         +0.103
   setup after the ECO stage (ns)  +0.113         +0.113         +0.103
   hold after the ECO stage (ns)   +0.059         +0.059         +0.062
   core_clk tree latency (ns)      2.767 - 3.468  2.767 - 3.468  2.839 - 3.657
   =============================== ============== ============== ==============

Under a skew limit of 0.2 ns the tree builder kept the whole limit back for
what routing adds (CTS-0911), and the layout was the same as the stock one.
With 0.3 ns it found nothing to gain within 52 ps, the worst path moved to
``window_code[33][3]`` into ``merge_adjacency[2][6]`` with the launch clock
0.45 ns late, and the latest register came 0.19 ns later, which takes most
of the margin under the 3.5 ns insertion limit. The placement of the
labelling stage's registers in a region of their own was not tried: the
flat netlist names the registers but not the zone-set gates between them,
and the stock flow meets setup with 0.113 ns in hand.
