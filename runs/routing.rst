Routing, first pass
===================

The database of runs/clock_tree.rst was routed by ``make global_route`` and
``make route`` (flow/global_route.tcl, flow/detail_route.tcl) on 8 threads.
Signals and clocks are routed on M2 to M7, below the M8 and M9 grid.
Timing is at SS for setup and at SS and FF for hold, both corners loaded in
one session, with the SRAMs on their typical-only Liberty, so every slack is
an estimate.

Global route
------------

The layer adjustments are set in the stage: 0.40 on M2, which also carries
the cell rails and most pin access, and 0.25 on M3 to M7. The router needed
six extra iterations and then left no overflow::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 6/100
    Total          4041227       1006631           24.91%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 703920 um
    [INFO GRT-0303] Global routing runtime = 00:01:24

====== ========== ======= =========
layer  resource   demand  usage %
====== ========== ======= =========
M2     511,443    231,725 45.3
M3     899,035    332,852 37.0
M4     683,152    209,490 30.7
M5     745,670    130,961 17.6
M6     598,567    70,234  11.7
M7     603,360    31,369  5.2
====== ========== ======= =========

On global route parasitics the design lost 136 ps of setup against the
placement estimate of the clock tree stage. Repair then ran on the global
route parasitics (setup to a 10 ps margin, hold to 5 ps at both corners),
with incremental rerouting of the nets that it changed::

    0* |   0 |   0 |  0 | 0 | 0 | +0.0% | -156.134 | -21301.3 | -7759.3 | 462 | u_lane0\/u_stage7\/q\[246\]$_DFF_P_/D
    final | 107 | 502 | 11 | 0 | 10 | -0.0% | 10.149 | -17675.6 | 0.0 | 0 | u_sorter\/u_result\/q\[53\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 147 hold buffers.

========================= ========= ========= ========= ==========
global route              WNS (ps)  TNS (ps)  hold (ps) overflow
========================= ========= ========= ========= ==========
before repair             -156.1    -8,349    -29.6     0
after repair and reroute  -41.7     -185      +1.4      0
========================= ========= ========= ========= ==========

The repair met its margin, but the legalization and rerouting that follow
it took 52 ps back. The worst path runs from lane 0 stage 4 to stage 5, as
before the tree, and again spends about 150 ps in the buffers that
synthesis left on one stage 4 output, with its capture flop clocked 29 ps
before its launch flop::

     362.4  362.4   clock network delay (propagated)
      53.2  563.0 ^ _076218_/Y (BUFx2_ASAP7_75t_SL)
      52.4  615.5 ^ _076317_/Y (BUFx3_ASAP7_75t_SL)
     333.0 1276.0   clock network delay (propagated)
     -41.6   slack (VIOLATED)

The platform's LEF has no antenna rules, so ``check_antennas`` found nothing
(``ANT-0002 Found 0 net violations``) and no diode was inserted. Congestion
and the remaining setup miss were judged good enough to start detailed
routing, since on this kit the slack after detailed routing has come out 20
to 45 ps better than at global route. The stage took 7 min 29 s. It ended
with 75,665 cells besides taps (17.2% LVT, 62.5% RVT, 20.4% SLVT), 5,511 of
them hold buffers, and a design area of 17,888 um2 (57%).

Detailed route
--------------

The router took 92 minutes on 8 threads, with a peak of 25.6 GB. Its
violations fell to 49 by the fourth iteration and then to none, so the run
was left to finish::

    [INFO DRT-0199]   Number of violations = 21802.
    [INFO DRT-0199]   Number of violations = 2989.
    [INFO DRT-0199]   Number of violations = 2222.
    [INFO DRT-0199]   Number of violations = 49.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

Most of the first iteration's markers were end-of-line keep-outs on M2
(6,918 of 21,802). The routed wires are 574,971 um long with 813,981 vias,
and nothing is routed on M8 or M9:

====== ============
layer  wire (um)
====== ============
M2     116,112
M3     197,539
M4     133,639
M5     69,471
M6     40,133
M7     18,074
====== ============

Final database and GDS
----------------------

``make final`` fills every gap in the rows with ``FILLER`` and
``FILLERxp5`` cells of the three flavours (426,357 instances, since the
placer refuses a filler of another flavour beside a cell: ``DPL-0050 No
fillers found for RVTN`` with LVT fillers alone), runs ``global_connect``
and writes build/flow/final.odb, final.def and final.v. KLayout then
streams final.gds from the DEF with the platform's layer map, the LEF files
named in full, and the kit's cell layouts merged in as instances. The six
SRAMs stay empty cells, since the kit has no layout of them. Every pin shape
on datatype 251 is also drawn on the metal datatype.

The first sign-off run stopped in the netlist checks::

    ERROR: Cannot add cell `\clk_trunk_0' because a signal with the same name was already created

The trunk buffers and their nets had the same names. flow/cts.tcl now names
the buffers ``clk_trunk_buffer_N``. The database of this pass was not rebuilt
for that: the three buffers were renamed in build/flow/final.odb in a
session of its own, and the DEF, netlist and GDS were written again from it.
No other instance shares a net's name. The next ``make final`` rebuilds
from the clock tree, since flow/cts.tcl has changed.

Timing on extracted parasitics, by flow/report.tcl, one corner a session:

======= ========= ======== ========= ======== =============
corner  WNS (ps)  TNS (ps) hold (ps) hold TNS slew misses
======= ========= ======== ========= ======== =============
SS      -10.6     -21.8    +8.9      0        20
FF      +156.5    0        -5.0      -8.8     0
======= ========= ======== ========= ======== =============

Setup came out 31 ps better than at global route. Three endpoints in lane 0
stage 5 miss setup, on the same path as at global route. Five shift paths
(``SI`` pins in lane 0 and the SRAM hold registers) miss hold at FF by up to
5 ps. The 20 slew misses are write data nets of ``u_buf_a``, each with two
loads 104 to 114 um apart and an ``OA21x2_ASAP7_75t_R`` driver, up to
381.7 ps against 320. None of these was repaired after routing.

Not checked
-----------

The router's own count is the only DRC figure here; the KLayout deck,
LVS, IR drop and the netlist checks are left to the sign-off run. Timing
rests on the typical-only SRAM Liberty.
