Cone capacity from the placed cell count
========================================

``CONE_TRACKS`` (10 to 16) is the sizing parameter of the block. It was set
from the cell count after the first placement with repair, because placed
cells exceed synthesized cells by the port and repair buffers, and later by
the clock tree and the hold buffers on the SRAM inputs.

The three builds below used the RTL of commit ``d7aea86`` and the flow of
``Makefile`` and ``flow/`` as first committed, with the parameter given to
synthesis by ORFS's ``VERILOG_TOP_PARAMS``. Synthesis is ORFS at the SS
corner; placement is ``make place`` (floorplan at 53%, power grid, global
placement, scan stitching, repair and detailed placement on 8 threads for 16
and 4 threads for 10). Placed cells exclude taps and end caps. Timing is at
SS with ideal clocks and is an estimate, since the SRAM Liberty is a typical
view only.

=============== ============ =============== ============ ============ =========
``CONE_TRACKS`` synth cells  synth area um2  placed cells WNS (ps)     TNS (ps)
=============== ============ =============== ============ ============ =========
16              71,490       16,421          72,944       +50.2        0
13              70,666       16,324          not placed
10              66,560       15,809          68,025       +50.3        0
=============== ============ =============== ============ ============ =========

Area includes the 7,326 um2 of the six macros. The 16 row is run P3 of
``runs/runs.rst``; the 10 row was placed in ``build/flow_ct10`` with the same
scripts.

Every legal value leaves the block well above the planned 50,000 placed
cells, and 10 is nearest, so the block is built at 10. The excess comes from
the lanes: one lane synthesizes to about 26,000 cells against the 20,000 of
the plan (``runs/lane_synthesis.rst``), and the sorter at 16 inputs to about
12,400 against 8,000 (``runs/sorter_synthesis.rst``). The planned size is
therefore missed by about 36% at any cone capacity, and the specification
records the placed count as it is.

At 10 the replay is 40 words, the latency of a full event 65 enabled edges
(limit 92) and an event occupies the lanes for 40 enabled edges (limit 64).
Region densities after placement at 10:

========= ========= ========== ===========
region    free um2  cells um2  density %
========= ========= ========== ===========
link      3,622     1,834      50.6
lane 0    6,479     3,174      49.0
lane 1    7,385     2,902      39.3
back end  5,142     1,782      34.6
========= ========= ========== ===========

The cells at 10 are 15.8% LVT, 64.3% RVT and 19.9% SLVT.
