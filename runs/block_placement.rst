Block placement with repair, first runs
=======================================

The synthesized netlist of runs/block_synthesis.rst (RTL commit 1fe67c8,
``CONE_TRACKS`` = 16) was taken through ``make place``: the floorplan with
scan flops, the power grid, global placement, scan stitching with legalization,
then port buffers, ``repair_design``, ``repair_timing`` and detailed placement.
Timing is at SS with ideal clocks, wire parasitics estimated from the
placement, 30 ps setup and 8 ps hold uncertainty, and the 5% and 10% derates of
constraints/func.sdc. The SRAM figures rest on their typical-only Liberty, so
every slack below is an estimate.

Runs
----

=== ============================================ ========= ======== ========= ======== ==========
run global placement and repair                  WNS (ps)  TNS (ps) hold (ps) cells    area um2
=== ============================================ ========= ======== ========= ======== ==========
1   timing-driven, scan enable under case          +47.6     0        -6.8      70,580   17,395
    analysis
2   timing-driven, scan enable free                +43.6     0        +21.1     70,841   17,421
3   plain, repair with a 50 ps setup margin        +50.2     0        +20.6     72,944   17,680
=== ============================================ ========= ======== ========= ======== ==========

Cells are placed standard cells without taps and endcaps (3,600 of them).
Area is the design area of ``report_design_area``, macros included.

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
ended 6.6 ps better than run 2 with 2,100 more cells, and is the flow now.

Run 3
-----

From global placement to the placed database took 2 minutes 17 seconds on
8 threads. A repeat from synthesis gave 72,942 cells and +50.1 ps, since the
repair runs on several threads. The cells are 15.8% LVT, 64.3% RVT and 19.9% SLVT, within the
specification's 25% of SLVT. Every region stays under 60%:

======== ========= ========== ===========
region   free um2  cells um2  density %
======== ========= ========== ===========
link     3,794     1,886      49.7
lane 0   6,718     3,393      50.5
lane 1   7,631     2,989      39.2
back end 5,734     2,087      36.4
======== ========= ========== ===========

The 16 chains hold 595 or 596 ``clk`` registers each (chains 0 to 14) and the
363 ``hclk`` registers (chain 15). The four copies of the enable register sit
at the ``trk_valid`` pin. The port path to them has 226 ps of slack, and the
worst path from an enable copy, to a clock gate of the replay, 271 ps.

``repair_timing`` raises every path to the margin, so the paths that end near
it are the ones to watch. Of the 400 worst ``clk`` endpoints, 343 are in lane
stage 5, fed from stage 4 (184 in lane 1, 159 in lane 0), 17 in the sorter's
compare-exchange levels and 11 in the replay's fetch register. The worst:

================================= =================================== ========= ======================
start                             end                                 slack ps  stage
================================= =================================== ========= ======================
``u_lane1/u_stage4/q[142]``       ``u_lane1/u_stage5/q[465]``         +50.2     lane stage 5
``u_lane0/u_stage4/q[123]``       ``u_lane0/u_stage5/q[271]``         +50.3     lane stage 5
``u_lane1/u_stage4/q[110]``       ``u_lane1/u_stage5/q[152]``         +50.3     lane stage 5
``u_lane0/u_stage4/q[115]``       ``u_lane0/u_stage5/q[345]``         +50.4     lane stage 5
================================= =================================== ========= ======================

The lane stage 5 path spends 280 ps in one select line (a ``BUFx3``, an
``INVx1`` and two ``BUFx2`` with fanouts of 10) before its compressor cells::

     2    1.6   33.9   61.7   61.7 ^ u_lane1/u_stage4/q[142]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    10   15.7   70.3   49.2  110.9 ^ _093077_/Y (BUFx3_ASAP7_75t_L)
     5    9.8   91.8   60.0  170.9 v _093161_/Y (INVx1_ASAP7_75t_SL)
    10   14.7   72.9   75.8  246.7 v _093162_/Y (BUFx2_ASAP7_75t_L)
    10   15.0   90.1   93.8  340.5 v _093163_/Y (BUFx2_ASAP7_75t_R)
     1    1.1   23.3   93.6  434.1 v _098371_/Y (OA211x2_ASAP7_75t_R)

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
overflow or DRC figure. The block has 72,944 placed cells against the target
of 50,000, and ``CONE_TRACKS`` = 10 was not placed.
