================================================
Run 02: area of the cluster pipeline
================================================

Synthesis of the column unit, accumulators and packer alone (slow corner,
10 ns, 0.3 ns uncertainty, clock gates inferred with ``sg13g2_slgcp_1``) was
used to find where the cells went. The queue's registers (5,040), their clock
gates, the take read port (about 140 cells per bit), the two copies of the
previous column's labels and the label registers made up most of the column
unit.

The rework kept the plan's 144-entry queue and four label registers and
changed their coding: a 35-bit queue word with a 2-bit column tag instead of a
column field, one label code per pair of rows (two occupied neighbouring rows
always share a run), one copy of the previous column's labels, an
accumulator column sum taken relative to the last column, and one divider
shared by the row and column quotients.

.. table:: Cells at ACC_COUNT = 16, unit synthesis with clock gating

   ================== ========= ========= ============= ============
   Unit               Before    After     Area after    Slack after
   ================== ========= ========= ============= ============
   roc_column         65,328    33,461    678,352 um2   +0.01 ns
   roc_cluster_acc     7,909     7,102    161,162 um2   +0.04 ns
   roc_packer          5,702     3,997     76,759 um2   +0.005 ns
   total              78,939    44,560    0.92 mm2
   ================== ========= ========= ============= ============

The slacks are synthesis estimates with wire estimates. The other values of
``ACC_COUNT`` were also synthesised: the column unit had 32,852 cells at 12
and 36,532 at 24, the accumulators 5,604 at 12 and 9,977 at 24. The die is
therefore about 82,000 cells at any allowed ``ACC_COUNT``, against about
32,000 planned, and ``ACC_COUNT`` cannot bring it nearer: it stays at 16,
the planned value. The standard-cell area of the whole die, 1.56 mm2 with
every flop counted as its scan twin, is 36% above the planned 1.15 mm2.

The unit regression of the three units (269 runs over ``ACC_COUNT`` 12, 16,
20 and 24) passed before and after. The rework left three behaviours that
differ from the plan and stay open: a merge costs three extra step cycles and
each extra new run in a column one more, so the step is not a single cycle
in every column; records that need a division leave at most every other
cycle; and the hit reader's credit also counts a 32-entry store of columns
that follow a gap.
