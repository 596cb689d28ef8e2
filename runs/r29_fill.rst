=================================================
Runs 29 to 31: metal fill under the extra rules
=================================================

Run 29 is ``make signoff`` from a fresh clone of commit cfe8eb6, the first
with the kit's extra DRC rules in the sign-off configuration, at four
threads for the flow and eight sign-off jobs. It was stopped during
sign-off. Run 30 is ``signoff run --only drc,lvs`` at c96d534 on a build
whose final DEF equals run 27's (MD5 3697c24c). Only the GDS differs from
run 27's layout, because only the fill script changed, so the checks that
read the GDS are the ones run again. Run 31 is ``make signoff
SIGNOFF_ARGS=--record`` from a fresh clone of 0c05998, whose layout inputs
are those of c96d534, at four threads for the flow and eight sign-off jobs,
with nothing else running on the machine.

1 Fault
=======

The metal fill broke the kit's filler rules for Metal1 to Metal5. Its
arrays went down to 0.3 um squares, against a minimum fill width of 1.0 um
(``M1Fil.a1`` to ``M5Fil.a1``), and its 1.0 and 0.5 um arrays stood 0.35 and
0.31 um apart, against a minimum fill space of 0.42 um (``M1Fil.b`` to
``M5Fil.b``). Both rules are in the kit's extra deck. Sign-off ran only the
main and density decks, and the main deck checks only the fill's space to
drawn metal and its largest width, so every run since run 08 passed DRC
with these shapes.

The kit's two decks were run with its own runner (``run_drc.py
--no_density``) on seven windows of 200 to 250 um cut from the GDS: the
die corners, the pad ring on the south, east and north sides, a lane
channel and the centre. The table below sums the markers that lie more than
3 um inside a window.

.. table:: Markers in seven windows, before and after the new fill

   ==================== =============== =============== ====================
   Rule                 Fill of run 27  Fill of c96d534 Shapes marked
   ==================== =============== =============== ====================
   ``M1Fil.a1``, ``.b`` 15,342, 17,102  0, 0            fill
   ``M2Fil.a1``, ``.b`` 21,442, 22,483  0, 0            fill
   ``M3Fil.a1``, ``.b`` 24,734, 21,804  0, 0            fill
   ``M4Fil.a1``, ``.b`` 21,518, 21,457  0, 0            fill
   ``M5Fil.a1``, ``.b`` 41,122, 43,514  0, 0            fill
   ``Pad.fR_*``         65              65              bond pad by I/O cell
   ``Pad.d1R``          3               3               bond pad by I/O cell
   seal ring rules      506             506             cut seal ring
   ==================== =============== =============== ====================

The seal ring markers (``Seal.n``, ``Cnt.c``, ``CntB.h1`` and others at the
corners) come from cutting the ring: the whole ring alone passes both
decks.

2 Fix
=====

The fill script now lays Metal1 to Metal5 fill as tiles of 1.0 to 5.0 um
0.45 um apart: 3 um squares, then 1 x 5 um strips along the layer's routing
direction, then strips across it, then 1 um squares (a6876b4). A window of
that fill still showed one ``M3Fil.b`` marker, two 3 um squares 0.36 um
apart at (2,889.3, 541.7) um. Each polygon of the free region gets its own
raster, and where the opening of the region cuts a narrow neck, two rasters
meet. A probe over the whole die (KLayout width and space checks on the
fill layers, not the deck) found 278 such pairs on Metal2 to Metal5. Both
tiles of each pair are now left out (c96d534), and the probe finds none.

Density stays within its limits. The kit's density deck passed on the new
fill, and a probe of drawn metal and fill over 800 um windows at a 400 um
step gave the figures below.

.. table:: Metal density, drawn and fill, probe over the whole die

   ========= ============== =============== =====================
   Layer     Global, run 27 Global, c96d534 Worst window, c96d534
   ========= ============== =============== =====================
   Metal1    45.50%         47.99%          43.28%
   Metal2    43.15%         44.18%          30.06%
   Metal3    52.08%         52.24%          29.58%
   Metal4    53.51%         54.61%          32.25%
   Metal5    57.00%         57.78%          29.73%
   ========= ============== =============== =====================

The deck's limits are 35 to 60% over the die and 25 to 75% in any 800 um
window.

3 Result
========

Run 29 built the layout at cfe8eb6 with the first new fill, and its LVS
check passed (27 of 27, 6,809 s). Its DRC check was still running when
the run was stopped. The probe of section 2 had by then found the 278
pairs in its fill.

Run 30, ``signoff run -j 4 --only drc,lvs`` at c96d534, took 2 h 29 min
and passed both checks::

   PASS  lvs          27 of 27 items passed, 5900 s
   PASS  drc          3 of 3 items passed, 8957 s
           note: not counted: 1139 markers inside black boxes, where a bond
           pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4,
           Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF PARTIAL yaffle_roc (not signed off): 2 passed; not run: ...

Its DRC check runs the main rules in three parts, the density rules, and
the extra rules in six parts, with the markers below.

.. table:: DRC parts of run 30

   ============================ ========= ======================================
   Part                         Time (s)  Markers
   ============================ ========= ======================================
   main rules, front end        587       none
   main rules, wells            620       none
   main rules, back end         871       ``Pad.fR_*``, 1,139 (noted)
   density                      1,641     none
   extra rules, part with fill  1,139     none
   extra rules, four parts      711 to    none
                                2,848
   extra rules, first part      8,194     none
   ============================ ========= ======================================

4 Pads and what was not run
===========================

The sign-off command's DRC reads the pad cells' layouts and notes the
markers inside them, and its LVS takes pads, bond pads and macros as black
boxes. On the windows and on a strip of the east side (x 3,150 to 3,403 um,
y 300 to 3,103 um), the kit's own runner also gave ``Pad.d1R`` markers, 8.14
um from the openings of the bond pads of ``olink_data_5`` and
``olink_data_6`` to Activ against the recommended 11.2 um. The first part of
run 30's extra rules, which holds that rule, found none over the whole die,
so they are taken to come from the cut, as the seal ring markers do; this
was not traced further. The ``Pad.fR`` markers lie where the kit's bond
pad meets its I/O cell, whose metal leaves the pad over less than the
recommended 7 um. Moving the bond pads out would need a metal bridge to
each cell and was not tried.

The kit's antenna deck was not run; the sign-off command's own antenna
check passed in run 31.

5 Whole sign-off
================

Run 31 rebuilt the layout from a clean checkout and ran the sign-off
command and the project's checks. It took 3 h 16 min, of which the flow
and GDS took 17 min. The final DEF equals run 27's (MD5 3697c24c), and the
record it wrote to runs/signoff.csv equals run 27's line for line. The
command's summary ends::

   PASS  lvs          27 of 27 items passed, 5910 s
   PASS  slack        63 of 63 items passed, 7076 s
   PASS  power        8 of 8 items passed, 9237 s
   PASS  drc          3 of 3 items passed, 9299 s
           note: not counted: 1139 markers inside black boxes, where a bond
           pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4,
           Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   OPEN  mutants      1 of 2 items passed, 9475 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  ir           2 of 2 items passed, 9481 s
   SIGNOFF OPEN yaffle_roc (not signed off): 28 passed; open: mutants;
   not applicable: frozen, rebuilt, levels, faults, record

Every DRC part gave no marker but the main rules' back-end part, which
holds the 1,139 ``Pad.fR`` markers of section 4. The project's checks
(``make check-final check-own``) passed with run 27's figures: core clock
insertion 2.741 to 3.404 ns at the slow corner, idle power 5.81% of the
drain figure (2.562 against 44.094 mW), and four scan chains of 3,799
flops, each shifted without a mismatch.

The mutant item is the only one open, at 25 of 30 with the survivors 11,
12, 14, 18 and 22, as in run 27 (tb/pending).
