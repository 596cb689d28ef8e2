==========================================
Run 01: first synthesis of the whole die
==========================================

The first synthesis of the complete RTL (commit bbae93c, ``ACC_COUNT`` = 16,
slow corner, no clock gating) gave 114,641 cells, 17,137 of them registers,
and 4.90 mm2 of cell, pad and macro area. Synthesis also reported the core
clock out of reach by 40.4 ns at its layout estimate, and then aimed at what
it could reach, so every other path of the clock was relaxed as well.

Two causes were found.

The miss came from one path, from the ``spi_cs_n`` pin into a core-domain
synchroniser that cleared the SPI hold after reset. The pin carries a 50 ns
input delay against ``spi_clk`` from the specification, and the path was
bounded by the 10 ns crossing limit, so it could never meet. Because one path
missed by far, synthesis relaxed the whole clock. The fix (commit d9731d9)
removed every path from an SPI pin into the core: the SPI port is now held in
reset for 512 core cycles after the core reset by a core register, which is
longer than a whole 48-bit access.

The size came from the column unit, about 86,000 cells alone: a 144-entry
queue with two full read ports, label rows stored twice, and a load
multiplexer in front of every register, since the kit has no enable flop.
Run 02 records the rework.

.. table:: Before and after

   ================================ ============ ============
   Figure                           bbae93c      d9731d9
   ================================ ============ ============
   cells                            114,641      82,026
   registers                        17,137       14,619
   worst setup at synthesis (ns)    -40.43       met
   ================================ ============ ============

The 82,026 cells of the second column come from the flow's synthesis with
clock gating on, as run 03 describes.
