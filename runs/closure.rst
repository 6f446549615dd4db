Closure of the frozen RTL
=========================

These runs take RTL ``7603fbc`` from the first full sign-off run (F2,
``signoff_full.rst``) towards SIGNOFF PASS. F2 failed two classes, clock-pin
slew at TT and slew at SS, and its post-route ECO stage crashed. Every run
here uses the fixed outline of ``doc/specification.rst`` (Floorplan), so the
runs from P7 on are placed on a die of 202.824 x 162.270 um (1.2499:1,
32,912.3 um2) in place of F2's 202.284 x 163.080 um (1.240:1). Every stage ran
on 8 threads.

Clock-pin slew at TT
--------------------

F2 found 4 of 8,849 clock pins over the 60 ps limit at TT, up to 94.9 ps at
``u_replay/vertex_zvar[5]``. The flow did not judge this slew, so
``scripts/clock_report.tcl`` now reports the worst clock pin at every corner
after the clock tree and after routing, and stops the flow when a pin at TT
exceeds 60 ps less the estimate margin (15 ps on the tree's estimated wires,
none on extracted ones).

On the first clock tree at the new outline (run C3a) the report named four
pins, the same kind as F2's::

   clock-pin slew at TT: worst 124.5 ps at u_lane0/u_bs_table/held$_DFF_P_/CLK, 4 of 8849 pins above 60.0 ps
     124.5 ps  u_lane0/u_bs_table/held$_DFF_P_/CLK  clknet_2_1_0_clk_trunk_2_regs, 9 pins, driven by clkbuf_2_1_0_clk_trunk_2_regs
     110.7 ps  u_replay/vertex_zvar[3]$_DFF_P_/CLK  clknet_2_3_0_clk_trunk_2_regs, 9 pins, driven by clkbuf_2_3_0_clk_trunk_2_regs
     101.9 ps  u_rst_sync/reset$_DFF_P_/CLK         clknet_2_0_0_clk_trunk_2_regs, 10 pins, driven by clkbuf_2_0_0_clk_trunk_2_regs
      71.4 ps  u_result/res_valid$_DFF_P_/CLK       clknet_2_3_0_clk_trunk_2_regs, 9 pins, driven by clkbuf_2_3_0_clk_trunk_2_regs

Each is an ungated flip-flop that the tree builder hung directly on a
second-level net of the register tree. Such a net runs from a
``BUFx12f`` near the core centre to the buffers of one quarter of the core,
so a flip-flop at its far end sees the slew of a long, heavily loaded wire.
The leaf nets behind the clock gates, which the earlier changes of
``clock_tree.rst`` split, were not the cause: their worst pin was 37.6 ps.

``flow/cts.tcl`` now takes every flip-flop off a net that also drives
buffers or clock gates and gives it a ``BUFx12f`` leaf buffer of its own at
the centre of its cluster (clusters within 30 um), on the same net, so no
branch gains more than that buffer. In C3 this moved 21 flip-flops behind 11
buffers.

Routed and extracted (R3), the worst clock pin at TT was 47.8 ps against
37.6 ps estimated on the same pin, so extraction added 10.2 ps there, and
the 15 ps estimate margin of the clock report covers that.

The second whole run (F3) placed slightly differently, and its tree stopped
at the clock report: 8 pins above 45 ps at TT, worst 53.2 ps, all on one
leaf net behind a gate of lane 1 stage 2. Its 13 flip-flops lay within 28 x
14 um, but the tree builder had put the net's ``BUFx12f`` 30 um away at one
corner, so the split, which measured the sinks only, passed it. Every leaf
driver is now moved to the centre of its sinks (1,005 in C4), and the report
passed:

============================== ============ ============ ============ ============
figure (at TT)                 C3a          C3           C4 (F3)      R4 (F3)
============================== ============ ============ ============ ============
wires                          estimated    estimated    estimated    extracted
worst clock pin                124.5 ps     37.6 ps      21.9 ps      26.8 ps
pins above 60 ps               4            0            0            0
mean insertion, ``clk``        265.8 ps     265.4 ps     263.2 ps     253.7 ps
port skew                      38.0 ps      25.8 ps      21.4 ps      24.7 ps
============================== ============ ============ ============ ============

Slew at SS
----------

F2 found 7 driver pins over the 320 ps limit at SS, worst ``_065175_/Y`` at
346.4 ps. Synthesis writes the same data into both event buffers, so each of
the 160 ``u_buf_a/write_data`` nets is driven by one ``OA21x2`` in the south
and reaches ``wd_in`` of ``u_buf_b`` in the south-west corner and of
``u_buf_a`` in the north-west corner, over 100 um up the west side::

   Net u_buf_a/write_data[31]
    _065175_/Y output (OA21x2_ASAP7_75t_R) (41, 28)
    u_buf_a/u_ram/wd_in[31] input (fakeram7_64x256) 5.00 (35, 134)
    u_buf_b/u_ram/wd_in[31] input (fakeram7_64x256) 5.00 (35, 28)

Run R3 (the routed database of the flow with C3's tree) measured the gap
between the global-route estimate and extraction on every driver pin above
100 ps at SS. Over the 466 pins estimated at 150 ps or more the mean ratio
of extracted to estimated slew is 0.97, but the write-data nets reach 1.43:

========================= ============= ============= =======
driver pin                estimated     extracted     ratio
========================= ============= ============= =======
``_065173_/Y``            240.2 ps      341.2 ps      1.42
``_065203_/Y``            233.7 ps      334.5 ps      1.43
``_065157_/Y``            249.2 ps      331.0 ps      1.33
``_065241_/Y``            226.1 ps      314.8 ps      1.39
========================= ============= ============= =======

Global routing repaired slew with a 20% margin, to 256 ps, which a ratio of
1.43 takes to 366 ps. A net estimated at S comes out below 320 ps when
S < 320 / 1.43 = 224 ps, a margin of 30%. ``flow/global_route.tcl`` now
repairs with a 35% margin (208 ps, at most 298 ps extracted on these nets). On
the C3 tree the change inserted 430 buffers in 193 nets in place of 132 in 56,
and the timing after global-route repair was unchanged (setup +7.9 ps, hold
+5.4 ps against +7.9 and +2.0).

The ECO stage
-------------

F2's ECO stage repaired slew and hold on extracted parasitics by adding
buffers, then routed the changed nets. Its detailed route reported guide
errors on about 40 nets and crashed. On R3 the same stage, with every net
whose guides the incremental global route changed also stripped of its
wires, repaired 17 slew nets with 30 buffers and 3 hold endpoints, and
stripped 53 nets (none beyond those it had changed). The router then did not
route those 53 nets alone. It assigned tracks to every guide of the block
and began a full pass, which went from no violation to a million (run E3a,
stopped)::

   eco: 33 cells added, 1 resized, 53 nets to route again
   eco: 0 untouched nets given new guides by the global router, routed again
   [INFO DRT-0184] Done with 338152 vertical wires in 8 frboxes and 238346 horizontal wires in 6 frboxes.
       Completing 20% with 0 violations.
       Completing 30% with 1013695 violations.
       Completing 60% with 1623705 violations.

The same router on R3's database with nothing changed also assigned tracks
to every guide (337,975 vertical wires) and re-routed the whole block, with
439 violations at 30% of its first pass (run E3b, stopped). This OpenROAD
therefore has no incremental detailed route, and a routed block costs a
full detailed route (77 minutes here) for any change. Why the changed block
ran to a million violations was not found.

The ECO stage therefore makes only changes that keep every wire: it swaps
threshold flavours, which in ASAP7 share each cell's layout and pins. It
reads the routed database with extracted parasitics at SS and FF, swaps each
driver above 300 ps at SS one flavour faster until it is below, swaps a cell
of the worst hold path one flavour slower while setup keeps 2 ps, and a cell
of the worst setup path one flavour faster while hold stays positive and
SLVT stays within 25%. Flip-flops, clock gates and the tree keep their
flavour. On R3 (run E3)::

   eco before SS: setup 4.5 ps, hold -0.7 ps
   eco: slew _065173_/Y OA21x2_ASAP7_75t_L 277.2 ps
   eco: hold input61 BUFx4_ASAP7_75t_R
   eco: 0 cells added, 7 swapped to another flavour, 0 nets routed again, SLVT share 17.5%
   eco after SS: setup 4.5 ps, hold 3.2 ps

==================================== =========== ===========
figure on R3, extracted              before      after E3
==================================== =========== ===========
worst driver slew at SS              341.2 ps    277.2 ps
drivers above 300 ps at SS           6           0
setup at SS                          +4.5 ps     +4.5 ps
hold at SS                           -0.7 ps     +3.2 ps
hold at FF                           +4.1 ps     +4.1 ps
cells added, nets routed again       0           0
==================================== =========== ===========

Run F3
------

Run F3 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` on a clean clone
with an empty ``build/``, from synthesis to the views. Its stages up to the
route are those of the final scripts. The ECO stage changed twice while the
run waited at the routed database (R4), so its last three stages (ECO, final
and sign-off) were run again from there with the scripts as committed. The
35% slew margin of global routing left no driver above 300 ps at SS on R4,
and the ECO stage's slew swaps had nothing to do. R4 missed setup at SS on
one path by 8.0 ps and hold at FF by 1.7 ps::

   u_buf_b/fresh$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  ... 13 x BUFx2_ASAP7_75t_SL ...
   _063674_/Y (NAND2x1_ASAP7_75t_R)       45.8 1056.8
   _063675_/Y (OA21x2_ASAP7_75t_R)        98.5 1155.3
   u_replay/u_check_data/q[121]$_DFF_P_/D        1220.2   -8.0 slack (VIOLATED)
   u_rst_sync/reset$_DFF_P_/SI (SDFHx2_ASAP7_75t_R)  -1.75 slack at FF (VIOLATED)

The first version of the stage took the first path group's worst path (an
unconstrained crossing with 735 ps to spare) and stopped; it now sorts all
groups by slack. The second accepted no setup swap while hold was negative;
it now lets a swap cost the other check at most 0.5 ps and repairs setup
first. E4::

   eco: setup _063674_ NAND2x1_ASAP7_75t_L
   eco: setup _063660_ BUFx2_ASAP7_75t_L
   eco: setup _063674_ NAND2x1_ASAP7_75t_SL
   eco: hold input68 BUFx4_ASAP7_75t_R
   eco: 0 cells added, 4 swapped to another flavour, 0 nets routed again, SLVT share 17.7%
   eco after SS: setup 3.0 ps, hold 16.2 ps
   eco after FF: setup 168.9 ps, hold 1.4 ps

E4's database first reached sign-off written from the ECO session itself,
and DRC failed with 21,646 ``V1.M2.EN.2`` markers (V1 enclosure by M2) and
others in the deck's 72 sampled windows, and 8 M2 wires of the database
missing from the GDS. The DEF of that database held the same nets in a
reordered wire encoding (943,298 lines against 2,206,070 for the routed
database), and KLayout joined short M2 segments while streaming it. The final
stage run on R4's routed database directly passed DRC in the same windows
(run F3a). The extraction in the ECO session rewrites the routed wires, so
the stage now writes only the list of swaps, and a clean session applies it
to the routed database (``flow/eco_apply.tcl``)::

   eco: 3 flavour swaps applied to 5_3_route.odb

Sign-off of F3
--------------

``signoff run signoff/melaleuca_ipt.toml --record`` on F3's final database:

::

   PASS  lvs          7 of 7 items passed, 292 s
   PASS  electrical   13 of 13 items passed, 328 s
   PASS  slack        36 of 36 items passed, 333 s
   PASS  drc          3 of 3 items passed, 557 s
   PASS  clocks       16 of 16 items passed, 604 s
   PASS  routing      6 of 6 items passed, 614 s
   FAIL  ir           1 of 2 items passed, 651 s
           fail drop/VSS: 5.9877 % (at most 2.5), 41.9 mV at clk_leaf_buffer_0 (2.754, 111.24)
   SIGNOFF FAIL melaleuca_ipt (not signed off): 26 passed; failed: ir

   setup/func/SS    0.003009 ns, u_buf_b/fresh$_DFF_P_/QN to u_replay/u_check_data/q[121]$_DFF_P_/D
   hold/func/FF     0.000675 ns, scan_in[3] to u_rst_sync/reset$_DFF_P_/SI
   slew/func/TT     26.821 ps (at most 60); 0 of 8849 pins over
   slew/func/SS     0 pins over; worst u_buf_b/u_hold/q[124]$_DFF_P_/SE 0.2638 ns
   drop/VDD         1.7441 % (at most 2.5), 12.2 mV at clkbuf_2_3_0_clk_trunk_2_regs

============================= ============ ============
figure                        F2           F3
============================= ============ ============
die                           202.284 x    202.824 x
                              163.080 um   162.270 um
setup at SS                   +8.9 ps      +3.0 ps
hold (worst corner)           +3.2 ps      +0.7 ps
clock-pin slew at TT          94.9 ps      26.8 ps
worst slew at SS              346.4 ps     263.8 ps
IR drop VSS, VDD              1.80, 1.63%  5.99, 1.74%
power at TT                   34.09 mW     34.32 mW
signal wire                   512,684 um   516,735 um
============================= ============ ============

The IR miss is new in F3. ``clk_leaf_buffer_0`` is one of the ``BUFx12f``
leaf buffers that the clock tree now adds for the few ungated flip-flops on
upper-level nets, and its flip-flops sit at the west core edge by the
``clk`` and ``rst_n`` pins, just below the halo of ``u_buf_a``, where
detailed placement put the buffer. VDD at the same place stays below 1.8%,
so the VSS connection at that row end is the suspect. It was not read from
the grid. Two changes would each remove the cause, a leaf buffer sized to its
load (two or three flip-flops need no ``BUFx12f``) and a placement that keeps
clock buffers off the rows beside the macro halos, and both need a new clock
tree and detailed route. The item stays in ``signoff/pending`` until then.

The project's own checks (scan shift, X after reset, SLVT share, floorplan,
routing layers, clock tree, bench figures and the idle patterns on the final
netlist, 1 in 16 and 1 in 4 with identical counts 1125/12/96/1/0 and latency
65, event 40) passed, and ``make views`` wrote and read back every view::

   check_lef: build/views/melaleuca_ipt.lef melaleuca_ipt 202.824 x 162.27 um, 375 signal pins on their edges on M4,M5, VDD and VSS on M9, obstructions on M1,M2,M3,M4,M5,M6,M7,M8
   check_gds: build/views/melaleuca_ipt.gds top cell melaleuca_ipt, 194 cells, box (0,0;202.824,162.27) equals the die
   liberty: build/views/melaleuca_ipt_FF.lib melaleuca_ipt_FF 377 pins, 612 timing groups, marked as an estimate
   sta: melaleuca_ipt.v with melaleuca_ipt.spef and melaleuca_ipt_func.sdc, setup 3.0 ps, hold 16.2 ps
   views: build/views written and read back from build/flow/final.odb

Synthesis to route of F3 ran once, with stage scripts equal in content to
those of commit ``0ddf2b5``, and was not repeated after the ECO changes,
which do not touch those stages. Hold at FF is 0.7 ps, the thinnest margin of the run.

IR drop of F3: the cause read from the grid
-------------------------------------------

F3's ``build/signoff/full/ir/VSS.voltage.csv`` was read along the rows
around the worst node. On the VSS rail at y = 111.24 um, the top rail of the
last row below ``u_buf_a``, the drop falls off evenly from 41.9 mV at the
west end to 3.2 mV at x = 53 um, about 0.9 mV a micron; the rails at 110.70
and 109.62 um stay under 0.5 mV over the same span. A straight slope along
one rail is current running along the M1 and M2 follow-pins with no via up
to the grid. The grid of F3's final database, read shape by shape in the
window (OpenROAD, ``dbSWire`` boxes of VSS), shows why:

::

   M5 core straps at x = 4.1, 14.9, 25.7, 36.5 um:  y = 51.277 .. 110.723
   M2 follow-pin at y = 111.24:                     x = 2.160 .. 122.094
   first M2-to-M5 via on that rail:                 x = 47.3 um
   u_buf_a:                                         y = 113.28 .. 160.08

The rows stop at the 2 um halo of the floorplan (``tapcell -halo_width_y 2``),
so the last row's top rail lies 2.04 um below the macro. The grid's SRAM
halo in ``flow/pdn.tcl`` was 2 um too, so the rail lies 40 nm below the
halo's edge (y = 111.28 um). pdngen put no via stack on it and ended the
straps on the rail below; a stack there would have ended 17 nm short of the
edge (its M4-to-M5 via is 46 nm tall), so which of pdngen's rules dropped it
was not found. That left the first 45 um of the rail fed from x = 47.3 um
only. The mirrored case is the first
VDD rail above ``u_buf_b`` (y = 51.03 um, 45.4 um unfed). The other four
SRAMs sit at heights where the last rail keeps a larger gap to the halo. A
``BUFx12f`` clock buffer at the west end of the VSS rail then drew its
current through the whole unfed length.

The fix is in the grid: the SRAM grid's halo is 1.5 um above and below each
macro (2 um at the sides as before), inside the 2 um row halo, so every
rail's via stack lies outside it. ``scripts/check_rails.tcl`` now runs in the
``pdn`` stage and fails when an end of any M2 follow-pin of VDD or VSS lies
farther than one M5 strap pitch (10.8 um) from its nearest via to the
straps. On F3's floorplan with both grids:

::

   halo 2.0 (F3):  rails: VDD west end of rail y=51.030 x=2.160..181.872 unfed for 45.39 um
                   rails: VSS west end of rail y=111.240 x=2.160..122.094 unfed for 45.20 um
                   rails: FAIL
   halo 1.5:       rails: VDD 617 rail segments, longest unfed end 10.55 um, 0 over 10.8 um
                   rails: VSS 616 rail segments, longest unfed end 10.74 um, 0 over 10.8 um
                   rails: PASS

With 1.5 um the core straps over the rail end at y = 111.263 um with the
stack at 111.24, and the SRAM grid's M5 straps begin at 113.28 um, 2 um
away. The clock tree is left as it was: the leaf buffer drew no more than
the grid should carry, and sizing it down would not have fed the rail. The
change needs a run from the grid stage on; the drop it gives is measured by
the next whole run.

Run F4
------

Run F4 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` on a clean clone
of commit ``a10098f`` (the grid fix above) with an empty ``build/``, from
synthesis to the views, in 2 h 23 min. The ``pdn`` stage's rail check
passed (longest unfed end 10.74 um on VSS, 10.55 um on VDD). Detailed routing
ended with 0 violations (21,619 after the first pass). The ECO stage found
setup at SS 10.6 ps short on R5 and mended it with 22 flavour swaps, mostly
hold buffers of global routing that lay on the worst path::

   eco before SS: setup -10.6 ps, hold 17.3 ps
   eco before FF: setup 152.5 ps, hold 4.6 ps
   eco: 0 cells added, 22 swapped to another flavour, 0 nets routed again, SLVT share 17.5%
   eco after SS: setup 2.1 ps, hold 17.3 ps
   eco after FF: setup 155.8 ps, hold 4.6 ps

The sign-off run passed every group but ``clocks``, and the IR drop is now
within its limit::

   PASS  ir           2 of 2 items passed, 564 s
   FAIL  clocks       15 of 16 items passed, 599 s
           fail port_skew/func/SS/clk: 0.049672 ns (at most 0.04715), u_combiner/u_stage1/q[57]$_DFF_P_/CLK at 0.2692, mean 0.3188; 1 of 271 port registers over
   SIGNOFF FAIL melaleuca_ipt (not signed off): 26 passed; failed: clocks

   drop/VDD         1.7617 % (at most 2.5), 12.3 mV at clkbuf_2_3_0_clk_trunk_2_regs (121.5, 98.55)
   drop/VSS         1.9139 % (at most 2.5), 13.4 mV at clkload55 (121.527, 98.28)
   setup/func/SS    0.001599 ns, trk_data[127] to u_link/word_data[127]$_DFF_P_/D
   hold/func/FF     0.004591 ns, u_lane0/u_stage8/q[4]$_DFF_P_/QN to u_lane0/u_stage7/q[1]$_DFF_P_/SI
   slew/func/TT     25.843 ps (at most 60), 0 of 8849 pins over
   slew/func/SS     0 pins over; worst 0.2847 ns

============================= ============ ============
figure                        F3           F4
============================= ============ ============
setup at SS                   +3.0 ps      +1.6 ps
hold (worst corner)           +0.7 ps      +4.6 ps
clock-pin slew at TT          26.8 ps      25.8 ps
worst slew at SS              263.8 ps     284.7 ps
port skew, clk at SS          29.8 ps      49.7 ps
IR drop VSS, VDD              5.99, 1.74%  1.91, 1.76%
power at TT                   34.32 mW     34.35 mW
placed cells                  77,929       78,383
signal wire                   516,735 um   520,156 um
============================= ============ ============

The own checks passed and every view was written and read back.

Port skew
~~~~~~~~~

``u_combiner/u_stage1/q[57]`` heads scan chain 10 (``scan_in[10]`` drives
its SI), so it is a register on a port path, and the specification holds
those within 5% of the period (47.15 ps) of their clock's mean arrival at
every corner. Its clock comes through the clock gate of its stage and two
``BUFx12f`` levels from ``clkbuf_leaf_61_clk_trunk_2``, a branch of the tree
with fewer delay buffers than the mean port register's. The tree builder
balances the skew of all sinks, not port registers against their mean, and
nothing in the flow moved them: the clock-tree stage's own report already
showed the same register 47.5 ps early (an estimate), and F3, with another
placement, had 29.8 ps. It is the only one over; TT (36.9 ps) and FF
(29.8 ps) pass.

The ECO stage now balances them before its setup and hold swaps. A clock
buffer or clock gate on the branch of a register beyond 40 ps of its clock's
mean at SS goes one flavour slower (early register) or faster (late
register), where that lowers the summed excess over 40 ps by 0.5 ps or more
without raising the largest offset, and setup and hold keep the floors of
the other swaps. The stage's arrivals are the SS late ones of its two-corner
session, scaled to midway between early and late by the uniform 5% derates;
they read q[57] 59.1 ps early where the sign-off run reads 49.7 ps, which is
why the stage works to 40 ps. On F4's routed database (commit ``67ff68f``)::

   eco: port registers at SS: 573, largest offset -59.1 ps at u_combiner/u_stage1/q[57]$_DFF_P_/CLK, excess 187.5 ps
   eco: skew clkbuf_1_0__f_u_combiner/u_stage1/gen_group[0].gated_clk BUFx12f_ASAP7_75t_R, excess 187.5 ps to 182.7 ps
   ...
   eco: skew clkbuf_leaf_61_clk_trunk_2 BUFx12f_ASAP7_75t_R, excess 0.7 ps to 0.0 ps
   eco: port registers at SS: largest offset -35.3 ps at u_result/u_result/q[51]$_DFF_P_/CLK, excess 0.0 ps over 40.0 ps
   eco after SS: setup 2.1 ps, hold 17.3 ps
   eco after FF: setup 155.8 ps, hold 4.6 ps

Eleven clock cells went from LVT to RVT: the leaf and gate levels of
``u_combiner/u_stage1`` and ``u_stage2`` and of ``u_result/u_result`` (whose
``res_sum`` registers were next at about -48 ps), and one upper buffer.

Run F4b, the ECO stage again on F4's routed database, then ``make signoff
NUM_CORES=6`` (without ``--record``, so the sign-off run compared its figures
with F4's record), gave the first whole sign-off pass::

   PASS  slack        36 of 36 items passed, 333 s
   PASS  ir           2 of 2 items passed, 545 s
   PASS  clocks       16 of 16 items passed, 607 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS melaleuca_ipt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   port_skew/func/SS/clk   0.027524 ns (at most 0.04715), u_lane1/u_stage5/q[421]$_DFF_P_/CLK at 0.3466, mean 0.319
   port_skew/func/TT/clk   0.025122 ns, u_link/evt_drop$_DFF_P_/CLK
   port_skew/func/FF/clk   0.025469 ns, u_link/evt_drop$_DFF_P_/CLK
   setup/func/SS           0.001853 ns, trk_data[127] to u_link/word_data[127]$_DFF_P_/D
   hold/func/FF            0.004591 ns, u_lane0/u_stage8/q[4]$_DFF_P_/QN to u_lane0/u_stage7/q[1]$_DFF_P_/SI
   slew/func/TT            25.843 ps (at most 60)
   drop/VSS, drop/VDD      1.9139 %, 1.7617 % (at most 2.5)

F4b is not a rebuild from a clean checkout: its stages up to the route are
F4's, at commit ``a10098f``, whose scripts for those stages equal those of
``67ff68f``.

Run F5
------

Run F5 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` on a clean clone
of commit ``67ff68f`` (the port-register balance of the ECO stage) with an
empty ``build/``, in 2 h 7 min, followed by ``signoff run
signoff/melaleuca_ipt.toml --release``. Placement differed from F4's again
(setup after the tree +5.9 ps against -18.7). Detailed routing ended with 0
violations. The ECO stage's skew pass had little to do, and its hold pass
stopped on one path whose cells were all at their slowest flavour already::

   eco before SS: setup -12.7 ps, hold 18.4 ps
   eco before FF: setup 165.2 ps, hold -4.8 ps
   eco: port registers at SS: 573, largest offset -42.0 ps at u_lane1/u_stage2/q[176]$_DFF_P_/CLK, excess 2.3 ps
   eco: skew clkbuf_1_1__f_u_lane1/u_stage4_copies/gen_group[3].gated_clk BUFx12f_ASAP7_75t_R, excess 2.3 ps to 0.3 ps
   eco: setup _063716_ BUFx2_ASAP7_75t_L
   eco: hold input68 BUFx4_ASAP7_75t_R
   eco after SS: setup 5.0 ps, hold 18.4 ps
   eco after FF: setup 165.2 ps, hold -1.6 ps

Sign-off failed on that one endpoint, in both modes::

   FAIL  slack        34 of 36 items passed, 260 s
           fail hold/func/FF: -0.001388 ns (at least 0), scan_in[3] to u_rst_sync/reset$_DFF_P_/SI; 1 of 18717 endpoints miss, by 0.001388 ns in all
           fail hold/shift/FF: -0.001388 ns (at least 0), scan_in[3] to u_rst_sync/reset$_DFF_P_/SI; 1 of 18717 endpoints miss, by 0.001388 ns in all
   SIGNOFF FAIL melaleuca_ipt (not signed off): 26 passed; failed: slack

   drop/VDD, drop/VSS      1.5054 %, 1.4007 % (at most 2.5), at clk_leaf_buffer_11 (38.0, 2.2)
   port_skew/func/SS/clk   0.041005 ns (at most 0.04715), u_replay/vertex_z[7]$_DFF_P_/CLK
   setup/func/SS           0.005024 ns, u_buf_b/fresh$_DFF_P_/QN to u_replay/u_check_data/q[110]$_DFF_P_/D
   slew/func/TT            22.677 ps (at most 60)

The path is the head of scan chain 3, the reset synchroniser's flop by the
west pins, which F3 also left thinnest (+0.7 ps)::

   198.3 v input external delay                    (the clock's mean arrival at FF)
     0.7  scan_in[3] (in)
    12.1  hold3591/Y (BUFx2_ASAP7_75t_R)
    18.7  input68/Y (BUFx4_ASAP7_75t_R)
    23.4  hold3592/Y (BUFx2_ASAP7_75t_R)
     3.5  u_rst_sync/reset$_DFF_P_/SI           256.7 arrival
   249.8  clock network delay at the flop, + 8.0 uncertainty + 0.2 hold   258.0 required   -1.4 slack

Every data cell is RVT, the slowest flavour, so no flavour swap on the data
side could add delay, and a new hold buffer needs a route, which this
OpenROAD's detailed router does only for the whole block. The capturing
flop's clock arrives 51.5 ps after the mean at FF, which is where the hold
is lost. The ECO stage now turns to the capturing register's clock once the
data cells are spent: a clock cell on its branch goes one flavour faster
where hold gains 0.1 ps or more, setup keeps its floor, and the registers on
port paths keep their excess and largest offset (commit ``9d301b4``). The
first version read the path object after a swap had freed it and stopped
with a signal 6 in ``sta::Properties::getProperty``; the stage now reads the
path's pins before any swap.

Run F5b is that ECO stage on F5's routed database, then the final stage and
``make signoff SIGNOFF_ARGS=--record NUM_CORES=6`` and the release run, in a
clone of ``9d301b4`` holding a copy of F5's ``build/flow``::

   eco: skew clkbuf_1_1__f_u_lane1/u_stage4_copies/gen_group[3].gated_clk BUFx12f_ASAP7_75t_R, excess 2.3 ps to 0.3 ps
   eco: setup _063716_ BUFx2_ASAP7_75t_L
   eco: hold input68 BUFx4_ASAP7_75t_R
   eco: hold clk_leaf_buffer_2 BUFx12f_ASAP7_75t_SL, on the clock of u_rst_sync/reset$_DFF_P_/CLK
   eco: hold clkbuf_2_0_0_clk_trunk_2_regs BUFx12f_ASAP7_75t_SL, on the clock of u_rst_sync/reset$_DFF_P_/CLK
   eco: 0 cells added, 5 swapped to another flavour, 0 nets routed again, SLVT share 17.5%
   eco after SS: setup 4.9 ps, hold 18.4 ps
   eco after FF: setup 165.3 ps, hold 2.2 ps

A trial of the same stage on the same database in a scratch folder an hour
earlier also swapped ``_092534_`` for setup (6 swaps, the same slacks); the
setup swaps of two sessions at the same thread count were not identical, and
why was not found.

The sign-off run of F5b (``--record``, which wrote ``runs/signoff.csv``)::

   PASS  lvs          7 of 7 items passed, 309 s
   PASS  slack        36 of 36 items passed, 398 s
   SIGNOFF PASS melaleuca_ipt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS           0.00492 ns, u_buf_b/fresh$_DFF_P_/QN to u_replay/u_check_data/q[110]$_DFF_P_/D
   hold/func/FF            0.002158 ns, u_lane0/u_stage7/q[64]$_DFF_P_/QN to u_lane0/u_stage6/q[272]$_DFF_P_/SI
   hold/func/TT, SS        0.009319 ns, 0.019666 ns
   port_skew/func/SS/clk   0.041188 ns (at most 0.04715), u_replay/vertex_z[7]$_DFF_P_/CLK
   port_skew/func/TT/clk   0.038062 ns;  FF 0.036021 ns
   slew/func/TT            22.677 ps (at most 60)
   slew/func/SS            0 pins over; worst _066368_/A2 0.2667 ns (at most 0.32)
   drop/VDD, drop/VSS      1.5054 %, 1.4007 % (at most 2.5), at clk_leaf_buffer_11 (38.0, 2.2)

============================= ============ ============ ============
figure                        F4b          F5           F5b
============================= ============ ============ ============
setup at SS                   +1.9 ps      +5.0 ps      +4.9 ps
hold at FF                    +4.6 ps      -1.4 ps      +2.2 ps
port skew, clk at SS          27.5 ps      41.0 ps      41.2 ps
clock-pin slew at TT          25.8 ps      22.7 ps      22.7 ps
IR drop VDD, VSS              1.76, 1.91%  1.51, 1.40%  1.51, 1.40%
power at TT                   34.35 mW     34.35 mW     34.36 mW
placed cells                  78,383       78,108       78,108
signal wire                   520,156 um   520,299 um   520,299 um
============================= ============ ============ ============

F5b is not a rebuild from an empty ``build/``: its stages up to the route
are F5's, at commit ``67ff68f``, whose scripts for those stages equal those
of ``9d301b4``. Port skew at SS (41.2 ps) is 6 ps inside its limit, and hold
at FF 2.2 ps.

``make signoff`` of F5b exited 0: the own checks passed (idle patterns 1 in 16
and 1 in 4 with identical counts 1125/12/96/1/0, latency 65, event 40) and
every view was written and read back. ``signoff run --release`` on the same
build then said ``SIGNOFF PASS melaleuca_ipt: 28 passed`` (``release.rst``).

Run F6
------

Run F6 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` on a clean clone
of commit ``6e78ae3`` (whose flow equals that of ``9d301b4``) with an empty
``build/``, in about 2 h 10 min. Synthesis gave F5's netlist bit for bit
(the same SHA-1 of ``1_synth.v``), but global placement did not, and setup
after the tree was -15.8 ps against F5's +5.9. Global routing ended at setup
+5.4 ps and hold +6.1 ps, detailed routing with 0 violations. The ECO
stage::

   eco before SS: setup 1.6 ps, hold 17.1 ps
   eco before FF: setup 159.7 ps, hold 3.3 ps
   eco: port registers at SS: 572, largest offset -56.7 ps at u_lane1/u_stage5/q[413]$_DFF_P_/CLK, excess 50.1 ps
   eco: port registers at SS: largest offset -39.5 ps at u_lane1/u_stage3/q[149]$_DFF_P_/CLK, excess 0.0 ps over 40.0 ps
   eco: 0 cells added, 9 swapped to another flavour, 0 nets routed again, SLVT share 17.6%
   eco after SS: setup 2.2 ps, hold 17.1 ps
   eco after FF: setup 159.7 ps, hold 3.3 ps

Sign-off failed one class, slew at FF, in both modes::

   FAIL  electrical   11 of 13 items passed, 361 s
           fail slew/func/FF: 22 pins over; worst u_lane1/u_stage1/q[38]$_DFF_P_/SE 0.3289 ns (at most 0.32), u_lane1/u_stage1/q[33]$_DFF_P_/SE 0.3288 ns (at most 0.32)
           fail slew/shift/FF: 22 pins over; worst u_lane1/u_stage1/q[38]$_DFF_P_/SE 0.3289 ns (at most 0.32), u_lane1/u_stage1/q[33]$_DFF_P_/SE 0.3288 ns (at most 0.32)
   SIGNOFF FAIL melaleuca_ipt (not signed off): 26 passed; failed: electrical

   setup/func/SS           0.001243 ns, trk_data[31] to u_link/word_data[31]$_DFF_P_/D
   hold/func/FF            0.003258 ns, u_lane1/u_stage7/q[0]$_DFF_P_/QN to u_table_port/lr_ce[0]$_SDFF_PP0_/SI
   port_skew/func/SS/clk   0.040576 ns (at most 0.04715), u_link/word_data[42]$_DFF_P_/CLK
   slew/func/SS, TT        worst u_lane1/u_stage1/q[38]$_DFF_P_/SE 0.3108 ns, 0.3128 ns (at most 0.32)
   drop/VDD, drop/VSS      1.6391 %, 1.534 % (at most 2.5)

The own checks of F6 passed (idle patterns 1 in 16 and 1 in 4 with counts
1125/12/96/1/0, latency 65, event 40), and every view was written and read
back. ``signoff run --release`` was not run on F6.

All 22 pins are scan-enable inputs. The worst is a load of ``net1340``, one
of the nets of the scan-enable tree that the repair of placement built to
the slew and capacitance limits alone; no fanout limit was set, and signoff
sets none. The path from the port, extracted, at FF (``report_checks
-unconstrained`` with scan enable free)::

   Fanout   Cap    Slew   Delay    Time
     51    76.07   24.89   32.60  198.42 v wire8445/Y (BUFx24_ASAP7_75t_R)
                  124.66   40.98  239.40 v wire1356/A (BUFx24_ASAP7_75t_R)
     78   107.57   18.13   48.49  287.89 v wire1356/Y (BUFx24_ASAP7_75t_R)
                  328.72  109.38  397.27 v u_lane1/u_stage1/q[38]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

The driver's own slew is 18 ps; the rest is the wire to 78 loads (about
85 um of M2 to M4 and 183 vias). On the global-route estimate of the same
net the far pin read 171.3 ps, so extraction gave 1.92 times the estimate.
The slew margin of global routing was set from the ratio at driver pins
(at most 1.43 in run R3, section Slew at SS), which these nets do not show.
In F5b the same class was already the worst slew at FF (0.261 ns,
``u_lane0/u_stage4_copies/q[33]$_DFF_P_/SE``). On F6's final database 135
nets have more than 32 loads, each driven by a buffer of that repair
(``wire*`` or ``load_slew*``); the largest other net has 31.

A flavour swap does not change a wire's resistance, and a buffer on a routed
database needs a detailed route, which this OpenROAD runs for the whole
block; so the fix goes where the nets are made. Commit ``f5361a6`` sets
``set_max_fanout 32`` for the repairs of placement, of the tree stage and
of global routing (only the flow's repair reads it). With 32 loads a net's
wire and its load both fall to about 40% of a 78-load net's. In run F7's
placement the repair inserted 1,850 buffers in 362 nets, against 1,137 in
371 in F5, with setup after placement unchanged (+50.1 ps against +50.2).

The same commit repairs a second round at global routing. In F5 the first
round ended at hold +12.0 ps, and the estimate after re-routing the moved
cells read +6.1 ps. The stage with a second round, run on F5's clock-tree
database in a scratch folder at 4 threads (its first round gave F5's
figures to the picosecond), ended at setup +8.1 ps and hold +12.0 ps for 25
more hold buffers.

Pin order and rebuilds
----------------------

F6 and F5 started from the same netlist and differed from the floorplan on.
Their floorplan databases, written out as DEF, differ in 109 pin
positions: the bits of each pin group stand in another order in each build,
and in neither in index order (``ahb_addr[0]`` to ``[15]`` at x = 100.956,
101.436, 101.724, ... um in F5). The cause is in ``flow/floorplan.tcl``:
the procedure ``ports`` sorts the port objects that ``get_ports`` returns,
whose names are handles made from memory addresses, not the ports' names,
and ``set_io_pin_constraint -order`` places the pins in that list's order.
The floorplan stage of the current flow, run twice in one folder on F7's
netlist, gave two different databases (SHA-1 ``ee074c91d76d`` and
``1c855e79241a``); with the sort on the names it gave the same database
twice (``22905951ab78``) and the bits in index order (``ahb_addr[0]`` to
``[15]`` at x = 100.764 to 102.204 um in steps of 0.096 um).

The flow of ``f5361a6`` with that one change, run through global routing
at 4 threads in a scratch folder on F7's netlist, ended with no overflow,
setup +6.6 ps and hold +12.0 ps at global route (F7: +9.9 and +12.0).
The fix moves every pin within its group and so needs a whole run of its
own; it is not in the flow of release 1.0 (see the README's status). Until
it is, each rebuild places the pins of a group in its own order, so the
LEF abstract of one build holds only for that build's GDS.

Commit ``0ff5f07`` lands the fix, and ``scripts/check_floorplan.py`` (run
by ``make ci``) now fails every bus whose bits do not follow their index
along the edge (x rising on the north and south edges, y on the west and
east edges). On F7's floorplan and placed databases the check failed 14
times: 14 of the 17 buses out of order. On the databases of the fixed
floorplan above it passed, with all 17 buses in index order. The whole run
of the fixed flow is Run F8.

Run F7
------

Run F7 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` on a clean clone
of commit ``f5361a6`` (the fanout limit and the second repair round of Run
F6) with an empty ``build/``. Placement inserted 1,850 repair buffers and
kept setup at +50.1 ps. The second round at global routing was needed: the
first ended at hold +12.0 ps, the re-routed estimate read -0.3 ps, and the
second round took it back to +12.0 ps with 16 buffers (setup +9.9 ps, no
overflow). After it no net had more than 24 loads, and the worst
scan-enable pin read 107.9 ps at FF on the global-route estimate (F6:
171.3 ps). Detailed routing ended with 0 violations after 1 h 29 min.

The ECO stage then stopped::

   eco: port registers at SS: largest offset -39.1 ps at u_link/u_held/q[114]$_DFF_P_/CLK, excess 0.0 ps over 40.0 ps
   Signal 11 received
    2# sta::PathExpanded::expand(sta::Path const*, bool) in /usr/local/bin/openroad.bin
    4# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, std::char_traits<char> >) in /usr/local/bin/openroad.bin

Its setup loop read the points of the worst path one by one while swapping
cells, and a swap frees the path object; the hold loop had been given the
same fix in ``9d301b4`` (Run F5), and F3 to F6 had needed too few setup swaps
to meet it. Commit ``963bd05`` reads the path's pins before any swap. With
it, ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` and then ``signoff run
--release`` ran in the same clone at ``963bd05``: every stage up to the
route is F7's from the empty ``build/``, whose scripts equal those of
``963bd05``, and the ECO, final, sign-off, own checks and views were made
anew. The ECO stage::

   eco before SS: setup -23.7 ps, hold 17.9 ps
   eco before FF: setup 155.7 ps, hold 4.1 ps
   eco: port registers at SS: 572, largest offset -63.9 ps at u_lane1/u_stage2/q[114]$_DFF_P_/CLK, excess 95.0 ps
   eco: port registers at SS: largest offset -39.1 ps at u_link/u_held/q[114]$_DFF_P_/CLK, excess 0.0 ps over 40.0 ps
   eco: 0 cells added, 20 swapped to another flavour, 0 nets routed again, SLVT share 17.4%
   eco after SS: setup 2.0 ps, hold 17.9 ps
   eco after FF: setup 157.7 ps, hold 4.1 ps

Setup fell from +9.9 ps at global route to -23.7 ps on extraction, the
largest such gap of these runs (F5: +5.1 to -12.7); 8 setup swaps and 12
skew swaps on the clock branches of port registers mended it and the port
skew. The sign-off run (``--record``, which wrote ``runs/signoff.csv``)::

   PASS  electrical   13 of 13 items passed, 246 s
   PASS  slack        36 of 36 items passed, 249 s
   PASS  ir           2 of 2 items passed, 394 s
   SIGNOFF PASS melaleuca_ipt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS           0.002036 ns, u_buf_b/fresh$_DFF_P_/QN to u_replay/u_check_data/q[119]$_DFF_P_/D
   hold/func/FF            0.00408 ns, u_lane0/u_stage6/q[185]$_DFF_P_/QN to u_lane0/u_stage6/q[145]$_DFF_P_/SI
   hold/func/TT, SS        0.011005 ns, 0.018549 ns
   port_skew/func/SS/clk   0.034672 ns (at most 0.04715), u_replay/vertex_tag[2]$_DFF_P_/CLK
   port_skew/func/SS/hclk  0.0075317 ns (at most 0.2)
   slew/func/TT            24.931 ps (at most 60), u_lane1/u_stage5/q[383]$_DFF_P_/CLK
   slew/func/SS            0 pins over; worst _070843_/A1 0.251 ns (at most 0.32)
   slew/func/FF            0 pins over; worst u_table_port/u_shadow/q[52]$_DFF_P_/SI 0.1673 ns (at most 0.32)
   drop/VDD, drop/VSS      1.778 %, 1.749 % (at most 2.5), at clkbuf_2_3_0_clk_trunk_2_regs (121.5, 99.09)

============================= ============ ============ ============
figure                        F5b          F6           F7
============================= ============ ============ ============
setup at SS                   +4.9 ps      +1.2 ps      +2.0 ps
hold at FF                    +2.2 ps      +3.3 ps      +4.1 ps
port skew, clk at SS          41.2 ps      40.6 ps      34.7 ps
clock-pin slew at TT          22.7 ps      20.8 ps      24.9 ps
slew at FF, worst pin         261.0 ps     328.9 ps     167.3 ps
slew at SS, worst pin         266.7 ps     310.8 ps     251.0 ps
IR drop VDD, VSS              1.51, 1.40%  1.64, 1.53%  1.78, 1.75%
power at TT                   34.36 mW     34.41 mW     34.63 mW
placed cells                  78,108                    79,352
signal wire                   520,299 um   520,290 um   525,460 um
============================= ============ ============ ============

The own checks of F7 passed (SLVT 17.4%, idle patterns 1 in 16 and 1 in 4
with identical counts 1125/12/96/1/0, latency 65, event 40), and ``make
unit-size`` counted 79,352 placed cells. The scan-enable nets, which set
the worst slew of F5b and failed F6, are no longer the worst at any corner.

Run F8
------

Run F8 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` on a clean
clone of commit ``0ff5f07`` (the pin order of the previous section) with an
empty ``build/``. The floorplan check of ``make ci`` on the same commit
found all 17 buses in index order. Placement inserted 1,871 repair buffers
in 368 nets and kept setup at +50.8 ps; the clock-tree stage ended at setup
+0.8 ps and hold +7.7 ps, with a port skew of 41.4 ps for ``clk`` at SS. At
global routing the first round started from setup -10.2 ps and hold
-22.8 ps on the routed estimate, inserted 399 buffers in 158 nets and 1,351
hold buffers, and the re-routed estimate read setup +6.8 ps and hold
+5.7 ps; the second round took hold to +12.0 ps with 17 buffers (setup
+6.6 ps, no overflow), the figures of the probe of the previous section to
the tenth of a picosecond. Detailed routing ended with 0 violations after
1 h 16 min.

The ECO stage then stopped again with a signal 11, now in the property
read of a path end::

   eco: port registers at SS: largest offset -40.4 ps at u_result/u_result/q[53]$_DFF_P_/CLK, excess 2.7 ps over 40.0 ps
   Signal 11 received
    3# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, std::char_traits<char> >) in /usr/local/bin/openroad.bin

Both repair loops asked the timer for ``sta::worst_slack`` between
``find_timing_paths`` and the read of the path's pins (and, in the hold
loop, its endpoint); that query renews the timer's path ends and frees the
path object. Run F8's database began with hold at -0.7 ps at FF, so the
hold loop ran and read the freed object; in F7 the first read had happened
to survive. Commit ``32e1b0d`` reads the slack, endpoint and pins of the
path straight after ``find_timing_paths`` in both loops, before any other
timing query. ``make eco`` with that script in F8's clone, then ``make
signoff SIGNOFF_ARGS=--record NUM_CORES=8`` and ``signoff run --release``
at ``32e1b0d`` in the same clone: the stages up to the route are F8's from
the empty ``build/``, whose scripts equal those of ``32e1b0d``, and the ECO
and all that follows were made anew. The ECO stage::

   eco before SS: setup 5.5 ps, hold 12.6 ps
   eco before FF: setup 161.5 ps, hold -0.7 ps
   eco: port registers at SS: 572, largest offset -45.6 ps at u_result/u_result/q[53]$_DFF_P_/CLK, excess 71.8 ps
   eco: port registers at SS: largest offset -40.4 ps at u_result/u_result/q[53]$_DFF_P_/CLK, excess 2.7 ps over 40.0 ps
   eco: hold input59 BUFx4_ASAP7_75t_R
   eco: 0 cells added, 7 swapped to another flavour, 0 nets routed again, SLVT share 17.4%
   eco after SS: setup 5.5 ps, hold 12.6 ps
   eco after FF: setup 161.5 ps, hold 2.4 ps

Setup lost only 1.1 ps from global route to extraction (+6.6 to +5.5 ps;
F7: +9.9 to -23.7 ps), so no setup swap was needed. Six swaps on the clock
branches of port registers mended the port skew, and one input buffer
(``input59``, on ``scan_in[0]``) went one flavour slower for hold at FF.
The sign-off run (``--record``, which wrote ``runs/signoff.csv``)::

   SIGNOFF PASS melaleuca_ipt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS           0.00546 ns, u_buf_b/fresh$_DFF_P_/QN to u_replay/u_check_data/q[121]$_DFF_P_/D
   hold/func/FF            0.002397 ns, scan_in[0] to u_rst_sync/reset$_DFF_P_/SI
   hold/func/TT, SS        0.011099 ns, 0.012483 ns
   port_skew/func/SS/clk   0.036608 ns (at most 0.04715), u_lane1/u_stage3/q[154]$_DFF_P_/CLK
   port_skew/func/SS/hclk  0.0162 ns (at most 0.2)
   slew/func/TT            21.077 ps (at most 60), u_lane1/u_stage4/q[142]$_DFF_P_/CLK
   slew/func/SS            0 pins over; worst _071057_/A 0.2604 ns (at most 0.32)
   slew/func/FF            0 pins over; worst _060707_/A2 0.1462 ns (at most 0.32)
   drop/VDD                1.6566 % (at most 2.5), at clk_leaf_buffer_12 (57.51, 2.43)
   drop/VSS                1.5913 % (at most 2.5), at clkbuf_2_3_0_clk_trunk_2_regs (121.5, 102.06)

============================= ============ ============ ============
figure                        F6           F7           F8
============================= ============ ============ ============
setup at SS                   +1.2 ps      +2.0 ps      +5.5 ps
hold at FF                    +3.3 ps      +4.1 ps      +2.4 ps
port skew, clk at SS          40.6 ps      34.7 ps      36.6 ps
clock-pin slew at TT          20.8 ps      24.9 ps      21.1 ps
slew at FF, worst pin         328.9 ps     167.3 ps     146.2 ps
slew at SS, worst pin         310.8 ps     251.0 ps     260.4 ps
IR drop VDD, VSS              1.64, 1.53%  1.78, 1.75%  1.66, 1.59%
power at TT                   34.41 mW     34.63 mW     34.52 mW
placed cells                               79,352       78,622
signal wire                   520,290 um   525,460 um   523,607 um
============================= ============ ============ ============

The own checks of F8 passed (SLVT 17.4%, idle patterns 1 in 16 and 1 in 4
with identical counts 1125/12/96/1/0, latency 65, event 40), ``make views``
wrote and read back every view (sta on the netlist, SPEF and func SDC:
setup 5.5 ps, hold 12.6 ps), ``make signoff`` exited 0, and the release
run on the same build said ``SIGNOFF PASS`` with 28 passed. ``make
unit-size`` counted 78,622 placed cells. Hold at FF is the thinnest margin
of the block: its worst path starts at the port ``scan_in[0]``, whose input
delay the constraints set, and ends at the reset synchronizer's scan input.

Run F9
------

Run F9 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` on a clean
clone of commit ``32e1b0d`` with an empty ``build/``, followed by ``signoff
run signoff/melaleuca_ipt.toml --release`` on the same build: one
uninterrupted run of the released commit, from synthesis through the ECO
stage to the views. Every stage repeated run F8 exactly. The synthesized
netlist, each of the ten databases from the floorplan to the final one, and
the ECO stage's swap list have the same SHA-1 in both builds (floorplan
``22905951ab78``, global route ``df690e872321``, route ``3309a0fd28bb``,
final ``73e0aa894f40``), and the two GDS files differ only in the dates of
their library and cell records (13,626,697 records each, the rest equal).
So the figures of Run F8 are F9's: setup +5.5 ps at SS, hold +2.4 ps at FF,
port skew 36.6 ps, and the rest of F8's table. ``make signoff`` exited 0
with ``SIGNOFF PASS`` (27 passed), the own checks and views passed, and the
release run said ``SIGNOFF PASS`` with 28 passed (``release.rst``).
``runs/signoff.csv`` as F9 recorded it equals F8's, and the 261 items of
the two sign-off reports read the same but for the build folder named in
five of them. ``make image-final`` and ``make unit-size`` on F9's database
gave F8's picture, byte for byte, and F8's count of 78,622 placed cells.

With the pin order of ``0ff5f07``, two builds from empty folders at a
fixed thread count (8) gave the same databases; before it, F5 and F6 had
differed from the floorplan on (Pin order and rebuilds).

hclk port skew
--------------

The ``hclk`` port skew rose from 7.5 ps in F7 to 16.2 ps in F8 and F9
(limit 200 ps). It is set from the late side by the 28 ungated ``hclk``
registers (the AHB state registers and ``u_hrst_sync/reset``), which the
tree builder clocks on a branch of their own (``hclk_regs``) behind delay
buffers that match it to the clock-gate branches. In F9 it put five
``BUFx12f`` there, where two rebuilds of F7's flow (``f5361a6``, to the tree
at 4 threads) put four, and each adds about 17 ps at SS. The registers and
the ``hresetn``, ``ahb_readyout`` and ``ahb_resp`` pins did not move (the
registers by less than 3.5 um). The pin sort of ``0ff5f07`` moved bus bits
by at most 2.9 um, which gave a different placement and tree of the 15
``hclk`` clock gates. The builder's estimate of the latest gated branch rose
from 206.9 ps (``u_write_data``) to 213.3 ps (``u_phase``), and the fifth
buffer followed. So the change is a step in the builder's buffer count, not
an effect of the pin order as such. F7's own databases were deleted, so its
tree was not read; the figures of the rebuilds and F9 are at SS on the tree
stage's estimated wires.

================================== ============= ==========
figure (SS, tree stage)            F7's flow     F9
================================== ============= ==========
delay buffers ahead of hclk_regs   4             5
ungated registers, mean arrival    190.0 ps      207.5 ps
gated registers, mean arrival      187.7 ps      192.1 ps
latest register from the mean      +6.0 ps       +16.8 ps
port skew at the tree stage        6.0 ps        16.8 ps
================================== ============= ==========
