Block synthesis, first run
==========================

The whole block was synthesized by ``make synth`` at RTL commit 1fe67c8
(``CONE_TRACKS`` = 16), with the settings of flow/config.mk: Yosys 0.69 through
the flow scripts, the SS libraries (0.63 V, 100 C) in the order LVT, RVT, SLVT,
no adder map, ``-noabc`` with one ABC pass on the speed script at 943 ps, flat,
and the platform's excluded cells with ``DFFHQx4`` added. The run took about
3 minutes, two of them in ABC on one core.

Result
------

============================ ========== ==========
item                         count      area um2
============================ ========== ==========
cells, macros and tie cell   71,490     16,421
standard cells               71,484     9,258
``DFFHQNx1`` (LVT)           9,299      2,710
``ICGx1`` (RVT)              336        88
SRAM macros                  6          7,163
============================ ========== ==========

The cells are 15.0% LVT, 64.8% RVT and 20.2% SLVT. The floorplan swaps every
``DFFHQNx1`` for ``SDFHx1``, which adds 678 um2, so the core is sized from
9,936 um2 of cells and 7,326 um2 of macros at 53%. That gives a core of
201.74 x 161.46 um, against the 182 x 146 um that the plan derived from
6,700 um2 of cells.

Size against the target
-----------------------

The plan expected 54,000 cells. The lanes alone take about 26,400 cells each
(runs/lane_synthesis.rst), against 20,000 planned. The same flow with
``CONE_TRACKS`` = 10 (``VERILOG_TOP_PARAMS``, otherwise unchanged) gave 66,560
cells and 15,809 um2, so the smallest legal cone capacity still leaves the
block about a third above 50,000 placed cells. The choice of ``CONE_TRACKS``
from the placed counts is recorded in runs/sizing.rst.

At commit ef9fd49 the RTL defaults to ``CONE_TRACKS`` = 10, and ``make synth``
gave 66,370 cells and 15,798 um2 (8,621 flip-flops, 310 clock gates). Its
scanned cells take 9,264 um2, and the core is 197.53 x 158.49 um.

Not checked
-----------

No timing is read from a netlist alone.
