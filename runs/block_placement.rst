Block placement with repair, first runs
=======================================

The synthesized netlists of runs/block_synthesis.rst were taken through
``make place``: the floorplan with scan flops, the power grid, global
placement, scan stitching with legalization, then port buffers,
``repair_design``, ``repair_timing`` and detailed placement. Timing is at SS
with ideal clocks, wire parasitics estimated from the placement, 30 ps setup
and 8 ps hold uncertainty, and the 5% and 10% derates of
constraints/func.sdc. The SRAM figures rest on their typical-only Liberty, so
every slack below is an estimate.

Runs
----

=== ======== ============================================ ========= ======== ========= ======== ==========
run RTL      global placement and repair                  WNS (ps)  TNS (ps) hold (ps) cells    area um2
=== ======== ============================================ ========= ======== ========= ======== ==========
1   1fe67c8  timing-driven, scan enable under case          +47.6     0        -6.8      70,580   17,395
             analysis
2   1fe67c8  timing-driven, scan enable free                +43.6     0        +21.1     70,841   17,421
3   1fe67c8  plain, repair with a 50 ps setup margin        +50.2     0        +20.6     72,944   17,680
4   ef9fd49  as run 3, ``CONE_TRACKS`` = 10                 +50.2     0        +20.6     67,810   16,998
5   ef9fd49  as run 4, synthesis buffers removed first      +34.2     0                  64,850   17,131
=== ======== ============================================ ========= ======== ========= ======== ==========

Cells are placed standard cells without taps and endcaps (about 3,600).
Area is the design area of ``report_design_area``, macros included. Runs 1 to
3 are at ``CONE_TRACKS`` = 16.

Run 1 met setup but left the scan enable unbuffered. Its net reaches all
9,299 scan flops and 336 clock gates, and ``repair_design`` skipped it because
the SDC holds it by case analysis, so 9,635 pins stayed over the slew limit::

    u_lane0/u_stage6/q[50]$_DFF_P_/SE     320.00 95614.67 -95294.67 (VIOLATED)

The flow now reads the SDC and then removes the case analysis on
``scan_en`` and ``scan_mode``, so the enable is buffered like any other net
and the shift paths are repaired with the functional ones. ``buffer_ports``
puts a buffer at every port. Run 2 ended with no slew, capacitance or fanout
violation.

Timing-driven global placement took 8.5 to 9.8 minutes of the flow, and in
routability mode it diverged and reverted to an overflow of 0.20. Run 3
placed without either mode in 38 seconds (final overflow 0.10) and let
``repair_timing`` work to a 50 ps margin, which the clock tree can use. It
ended 6.6 ps better than run 2 with 2,100 more cells, and is the flow now. A
repeat of run 3 gave 72,942 cells and +50.1 ps, since the repair runs on
several threads.

Run 5 tried ``remove_buffers`` in the floorplan, because the worst path of
run 4 starts on a string of nine buffers of fanout 10 that synthesis left on
one lane stage 4 output. Repair then took 8.5 minutes instead of 1.3 and ended
16 ps worse, so the flow keeps the synthesized buffers.

Run 4
-----

From synthesis to the placed database took about 6 minutes on 8 threads,
nearly 3 of them in synthesis. The cells are 16.1% LVT, 62.1% RVT and 21.8% SLVT, within the
specification's 25% of SLVT. Every region stays under 60%:

======== ========= ========== ===========
region   free um2  cells um2  density %
======== ========= ========== ===========
link     3,622     1,841      50.8
lane 0   6,479     3,159      48.8
lane 1   7,379     2,893      39.2
back end 5,131     1,779      34.7
======== ========= ========== ===========

The narrowest channel at a macro pin edge is 24.75 um, at both event buffers.
The 16 chains hold 550 or 551 ``clk`` registers each (chains 0 to 14) and the
363 ``hclk`` registers (chain 15). The four copies of the enable register sit
at the ``trk_valid`` pin. In run 3 the port path to them had 226 ps of slack,
and the worst path from an enable copy, to a clock gate of the replay, 271 ps.

``repair_timing`` raises every path to the margin, so the paths that end near
it are the ones to watch. Of the 400 worst ``clk`` paths, 278 start in lane
stage 4 and end in stage 5 (157 in lane 1, 121 in lane 0), 45 start in the
replay's fetch register and 23 in the sorter's compare-exchange levels. The
worst:

================================= =================================== ========= ======================
start                             end                                 slack ps  stage
================================= =================================== ========= ======================
``u_lane0/u_stage4/q[138]``       ``u_lane0/u_stage5/q[366]``         +50.2     lane stage 5
``u_lane1/u_stage4/q[139]``       ``u_lane1/u_stage5/q[194]``         +50.3     lane stage 5
``u_lane0/u_stage4/q[140]``       ``u_lane0/u_stage5/q[369]``         +50.5     lane stage 5
``u_lane1/u_stage4/q[111]``       ``u_lane1/u_stage5/q[338]``         +50.7     lane stage 5
================================= =================================== ========= ======================

The worst path spends 400 ps of its 835 in the buffer string before its
compressor cells::

     3    3.6   56.6   74.7   74.7 ^ u_lane0/u_stage4/q[138]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    10   14.5   43.7   37.1  111.7 ^ _075618_/Y (BUFx4f_ASAP7_75t_SL)
    10   15.8   62.4   45.9  157.7 ^ _075622_/Y (BUFx3_ASAP7_75t_SL)
    10   18.0   54.0   42.3  200.0 ^ _075623_/Y (BUFx4f_ASAP7_75t_SL)
    10   15.2   45.7   38.4  238.4 ^ _075624_/Y (BUFx4f_ASAP7_75t_SL)
    10   16.2   49.6   35.7  274.1 ^ _075625_/Y (BUFx4f_ASAP7_75t_SL)
    10   14.1   54.6   47.8  321.9 ^ _075626_/Y (BUFx3_ASAP7_75t_SL)
    10   13.7   53.3   42.3  364.2 ^ _075627_/Y (BUFx3_ASAP7_75t_SL)
    10   16.6   93.7   56.7  420.8 ^ _075803_/Y (BUFx2_ASAP7_75t_SL)
    10   10.7   44.2   51.0  471.8 ^ _075903_/Y (BUFx3_ASAP7_75t_SL)

A copy of that stage 4 register for each group of its loads would take the
string out of the path.

Power grid
----------

The grid is M1 and M2 rails, M5 straps at 10.8 um with denser M5 straps over
every SRAM, and 1.6 um straps at 20 um on M8 and M9, with the pins on M9.
``check_power_grid`` finds both nets in one piece. An estimate with
``analyze_power_grid`` on run 3, fed at every M9 pin, with 10% activity at
SS (37 mW, 18 mW of it in the SRAMs' Liberty), gave a worst drop of 1.42% on
``VDD`` and 1.94% on ``VSS`` against the 2.5% of the specification. Sign-off
feeds the grid differently and uses the workload's activity, so this only
shows that the pitch is of the right order.

Not checked
-----------

No clock tree was built, so skew, the SRAM clock arrival and hold after the
tree are open. Timing was read at SS alone. Nothing was routed, so there is no
overflow or DRC figure, and the grid's vias have not met the DRC deck. At
``CONE_TRACKS`` = 10 the block has 67,810 placed cells against the target of
50,000. Run 5's hold was not read.
