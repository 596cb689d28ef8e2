================
Yaffle-ROC runs
================

Each run that decided something has a record beside this file. The table
below gives the main figures of each, at the slow corner (1.08 V, 125 C), with
each mode timed alone. Setup and hold are in ns; area is the standard-cell
area in mm2; DRC counts the router's markers.

.. table:: Runs

   === ======= ================= =============== ======== ======== === ======= ==== ===================
   Run Commit  Stage reached     Setup WNS / TNS Hold WNS Overflow DRC Cells   Area Record
   === ======= ================= =============== ======== ======== === ======= ==== ===================
   01  bbae93c synthesis         -40.43 / n/a    n/a      n/a      n/a 114,641 n/a  r01_first_synthesis
   02  d9731d9 unit synthesis    +0.01 / 0       n/a      n/a      n/a 44,560  0.92 r02_column_area
   03  e47d85a routed, GDS       +1.137 / 0      -0.675   0        0   82,026  1.56 r03_first_layout
   04  5c92e03 routed, ECO, fill +0.084 / 0      +0.063   0        0   100,920 1.71 r04_closure
   05  19bc95e sign-off, FAIL    +0.084 / 0      +0.063   0        0   100,929 1.71 r05_signoff
   06  c2b55e8 sign-off, PASS    +0.084 / 0      +0.063   0        0   100,929 1.71 r05_signoff
   07  2608149 sign-off, PASS    +0.084 / 0      +0.063   0        0   100,929 1.71 r05_signoff
   08  3d2d1cc sign-off, FAIL    +0.012 / 0      +0.075   0        0   150,945 2.21 r08_column_step
   09  b55f7f4 GDS, sign-off cut +0.100 / 0      +0.125   0        0   150,125 2.20 r09_signoff
   10  181c506 sign-off, PASS    +0.091 / 0      +0.043   0        0   150,125 2.20 r09_signoff
   11  03695f8 release, PASS     +0.091 / 0      +0.043   0        0   150,125 2.20 r11_release
   12  e878840 synthesis, place  +0.072 / 0      n/a      n/a      n/a 111,176 1.61 r12_sizing
   13  f8bb70c sign-off, stopped +0.113 / 0      +0.059   0        0   111,176 n/a  r13_first_signoff
   14  4f93803 sign-off, partial +0.182 / 0      +0.076   0        0   111,176 1.61 r14_release
   15  7018ceb sign-off, PASS    +0.182 / 0      +0.076   0        0   111,176 1.61 r15_release
   16  5c14d8f release, PASS     +0.182 / 0      +0.076   0        0   111,176 1.61 r16_release
   17  7f00cde routed, ECO       +0.101 / 0      +0.136   0        0   92,874  n/a  r17_power
   18  90ccb80 sign-off, FAIL    +0.191 / 0      +0.043   0        0   92,836  1.89 r18_signoff
   19  911f2b1 sign-off, stopped +0.032 / 0      +0.124   0        0   92,972  n/a  r18_signoff
   20  38b62e8 sign-off, stopped +0.032 / 0      +0.124   0        0   92,972  n/a  r21_signoff
   21  9ae44b7 sign-off, FAIL    -0.007 / -0.007 +0.045   0        0   92,934  1.88 r21_signoff
   22  1155077 sign-off, stopped +0.145 / 0      +0.063   0        0   93,474  n/a  r23_signoff
   23  c06251b sign-off, FAIL    +0.145 / 0      +0.063   0        0   93,436  1.90 r23_signoff
   24  c06251b ECO, partial      +0.145 / 0      +0.063   0        0   n/a     n/a  r23_signoff
   25  2ead565 timing, partial   +0.113 / 0      +0.051   0        0   n/a     n/a  r27_signoff
   26  6a59cdc timing, partial   +0.193 / 0      +0.044   0        0   93,801  n/a  r27_signoff
   27  bb1be66 sign-off, FAIL    +0.193 / 0      +0.044   0        0   93,801  1.91 r27_signoff
   28  0ec3f48 sign-off, OPEN    +0.193 / 0      +0.044   0        0   93,801  1.91 r27_signoff
   29  cfe8eb6 sign-off, stopped +0.193 / 0      +0.044   0        0   93,801  n/a  r29_fill
   30  c96d534 drc, lvs, partial +0.193 / 0      +0.044   0        0   93,801  1.91 r29_fill
   31  0c05998 sign-off, OPEN    +0.193 / 0      +0.044   0        0   93,801  1.91 r29_fill
   === ======= ================= =============== ======== ======== === ======= ==== ===================

Run 02 covers the column unit, accumulators and packer alone; the other runs
cover the whole die. Run 01 gave 4.90 mm2 with pads and macros, and
its cells are without clock gating. Run 03's setup and hold are the flow's routed
figures in the func mode, from a session that had not read its extraction
back (run 04 explains); at placement with ideal clocks it was -0.818 /
-3.638. Run 04's setup and hold are the sign-off command's worst slacks over
the three modes at the slow and fast corners. Runs 03 and 04 counted cells
after routing for 04 and at synthesis for 03. Runs 05 to 07 are whole
``make signoff`` runs from a clean build on the layout of run 04; their cells
are the sign-off command's placed-cell figure (run 04's 100,920 came from the
flow's own count on the same netlist). Run 05 failed on 54,088
markers of the DRC deck, all in the project's fill, which the router's count
does not see; runs 06 and 07 passed with none, and run 07 is the first in
which the project's own checks passed too.

Runs 08 to 10 carry the column step that labels every column in one cycle.
Run 08 is a whole ``make signoff`` from a clean build. Run 09 rebuilt the
flow from a clean build at b55f7f4 and stopped during sign-off when the
machine's disk filled, so its setup and hold are the flow's own figures
after the ECO stage. Run 10 is the sign-off command and the project's own
checks at 181c506 on run 09's build, whose layout inputs are those of
181c506: that commit changed only the testbench, its cases and documents.
Run 09's setup and hold are the flow's figures after the ECO stage; run 10's
are the sign-off command's worst slacks over the three modes and corners.

Run 11 is ``make signoff`` with the release bars from a clean checkout of
the release commit 03695f8. Its figures equal run 10's, and its
final DEF and netlists have the same checksums as the build that run 10
read.

Runs 12 to 14 belong to release 1.1, with ``ACC_COUNT`` 12 and the outline
derived at 52%. Run 12's setup is the worst register path of ``core_clk``
at placement with ideal clocks, its cells and area those of synthesis.
Run 13's setup and hold are the flow's own figures after the ECO stage, and
its cells those of synthesis; its sign-off run was stopped during LVS after
the clock and mutant checks had failed. Run 14's setup and hold are the
sign-off command's worst register slacks over the three modes and corners,
and its cells and area those of synthesis.

Run 15 is the sign-off command with ``--record`` at commit 7018ceb, whose
testbench adds the frames sized to the accumulator count, on a layout
rebuilt from the flow scripts of 4f93803 after the trials of its record;
its final DEF and netlist equal run 14's byte for byte. Its setup and hold
are the sign-off command's worst slacks over the three modes and corners,
and its cells and area those of synthesis.

Run 16 is ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
the release commit 5c14d8f, the release run of release 1.1. Its figures
equal run 15's, and its final DEF and netlist have the checksums of run 14's.

Run 17 is the first layout of release 1.2, with the register clock gates,
built at 7f00cde. Its setup and hold are the flow's own figures after the
ECO stage and its cells those of synthesis; no sign-off run has been made on
it.

Run 18 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
90ccb80 on run 17's layout, rebuilt byte for byte. Every check passed but
the rtl check, which could not read the gated arrays of the RTL as
registers, and the mutant item, which stands open. Its setup and hold are
the sign-off command's worst slacks over the three modes and corners, its
cells and area the sign-off command's synthesis and placed figures.

Run 19 is the same command from a clean checkout of 911f2b1, the frozen RTL
of release 1.2. It was stopped during sign-off at the end of the session,
after ten checks had passed. Its setup and hold are the flow's own figures
after the ECO stage, and its cells those of synthesis.

Run 20 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
38b62e8, whose testbench held a clock gate checker bound inside the design.
Its flow rebuilt the layout of run 19, and sign-off's design check refused
the bench, so it was stopped; its setup and hold are the flow's figures
after the ECO stage. Run 21 is the same command at 9ae44b7, with the
testbench of 911f2b1, on the same layout (final DEF MD5 dd2e08e8). It
failed on one output path, BIST done to ``scan_out[0]``, by 7 ps at the
slow corner in the func and mbist modes, the only failing endpoint of
either mode. Its setup and hold are the sign-off command's worst slacks
over the three modes and corners, its cells and area the sign-off
command's synthesis and placed figures.

Runs 22 to 24 carry the repaired RTL of release 1.2 (82c5175), the
front-end output constraint on ``core_clk`` and a placement that puts the
BIST status registers beside the BIST branch's root gate. Run 22 is ``make
signoff SIGNOFF_ARGS=--record`` at 1155077, stopped during sign-off when the
testbench's new cases were committed; its setup and hold are those of
``signoff run --only slack,electrical`` on its final DEF. Run 23 is the same
command at c06251b, on the same layout (final DEF MD5 0e8bf1a8). It failed
on the clock slew of link 1's capture registers, 150.56 ps against 150 ps
at the typical corner, and the mutant item stands open. Its setup and hold
are the sign-off command's worst slacks, its cells and area the sign-off
command's synthesis and cell-area figures. Run 24 is the routed ECO of
``make capture-eco`` on run 23's database with ``signoff run --only
clocks,slack,electrical``, which passed, clock slew 57.18 ps; nothing else
was run on its layout.

Run 25 is the flow at 2ead565 with the clock tree script of 8fad66a, which
splits each link's capture clock branch, and ``signoff run --only
clocks,slack,electrical`` on its final DEF. Run 26 is the flow at 6a59cdc,
the RTL that mends the time-out at the end of a frame, with ``--only
crossings,structure,clocks,slack,electrical``; its final DEF equals run
27's (MD5 3697c24c). Both passed every item but the pending row of the
clock slew, which no longer matched. Their setup and hold are the sign-off
command's worst slacks. Run 27 is ``make signoff SIGNOFF_ARGS=--record`` at
bb1be66. It passed 28 checks and failed the mutant item, 25 of 30, whose
row that commit had dropped from the pending list by mistake. Its cells
and area are the sign-off command's synthesis and cell-area figures.

Run 28 is ``signoff run`` at 0ec3f48 on run 27's build, whose layout that
commit leaves as it was (it changes the testbench, the pending list and
documents only), followed by ``make check-final check-own``. It ended
``SIGNOFF OPEN`` with the mutant item open under its row, and every project
check passed.

Run 29 is ``make signoff`` at cfe8eb6, the first run of the kit's extra DRC
rules. Its fill broke the fill space rule on Metal2 to Metal5 in 278 places,
which c96d534 mends. It was stopped during sign-off, after its lvs check had
passed, when the machine ran short of memory with run 30 beside it. Run 30
is ``signoff run --only drc,lvs`` at c96d534. Both built a final DEF equal
to run 27's (MD5 3697c24c), so their setup, hold, cells and area are run
27's. Run 30 passed both checks, DRC with the extra rules. Run 31 is ``make
signoff SIGNOFF_ARGS=--record`` from a clean checkout of 0c05998. It built
the same final DEF and ended ``SIGNOFF OPEN`` with only the mutant item
open, DRC passed with the main, extra and density rules, and every project
check passed; its setup and hold are the sign-off command's worst slacks.
