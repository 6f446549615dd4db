Functional ECO of release 1.2
=============================

Release 1.2 changes the combiner's threshold test from "at least" to
"greater than" (``doc/specification.rst``, Combiner). The frozen RTL and flow
of release 1.1 are unchanged, so ``make`` still rebuilds 1.1's database as
run F9 did. The change to the RTL, the model, the testbench and the test cases
is ``eco/threshold.patch``, which ``make eco-src`` applies to a copy in
``build/eco/src``. ``make eco-final`` then works on 1.1's final database
(``build/flow/final.odb``) and writes ``build/eco/6_final.odb`` and its GDS.
Its sign-off configuration is ``signoff/melaleuca_ipt_eco.toml``.

Runs X1 to X7 started from the final database of run F9 (commit
``32e1b0d``, bit-identical to F8's) at 8 threads. Run X8 is the ECO that
run F10 made on its own rebuild of that database, which is again
bit-identical. X8 is release 1.2.

Cones
-----

``eco/cones.tcl`` takes the fan-in of the data pins of the three pass
registers (``u_combiner/u_stage2/q[58]`` to ``q[60]``) back to registers,
macros and ports, in the netlist that synthesis of the patched copy gives
with 1.1's settings (``build/eco/1_synth.v``). Synthesis maps the whole block
afresh, so gate names differ from 1.1's, but register names match::

   eco cones: 181 cells, 103 leaf pins, 3 registers        (patched copy)
   eco cones: 102 cells, 103 leaf pins, 3 registers        (release 1.1's netlist)

``eco/apply.tcl`` copies the 181 cells into 1.1's final database as
``eco_<name>``, joins each leaf to the net on the same register pin, moves the
three data pins to the new cones, and removes every gate that then drives
nothing. Fill is taken out, the new cells are placed at the centre of their
neighbours and legalized with every other cell locked, and
``eco/fill.tcl`` puts back each old filler clear of the new cells and fills
the gaps as the final stage does::

   eco: 181 cells added, 87 removed, 0 start cells moved
   eco: 299 nets to route again, listed in build/eco/6_1_place.changes
   eco: fillers 563 removed under the new cells, 247 added in the gaps, 414476 kept

The 87 removed gates are listed under ``except`` of the configuration's
``[frozen]`` table. Sign-off counts no filler among the cells added or
removed.

Bounds
------

The configuration's own targets were set from the cones before run X6:

============== ===== ====================================================== ====== ======
figure         bound from                                                   X6     X8
============== ===== ====================================================== ====== ======
cells_moved    0     every start cell is locked                             0      0
cells_added    181   cells of the new cone                                  181    181
cells_removed  102   cells of release 1.1's cone in its synthesized netlist 87     87
nets_rerouted  748   nets of the new cone (181 + 103 leaves), the old       531    528
                     cone's 102 outputs, and two nets over each new cell
============== ===== ====================================================== ====== ======

The last allowance is for held nets whose wires lie on M1, V1 or M2 over a
new cell. The router reaches a cell's pins there, so those nets are routed
again (154 in X6 and X8, 0.85 a cell).

The incremental route
---------------------

Run E3a (``closure.rst``, The ECO stage) ran ``detailed_route`` in the
session that had extracted the block, and reached a million violations. The
cause is the extraction. ``extract_parasitics`` rewrites the wires of every
net in the database it reads: on F9's routed database, a ``write_def``
before and after it gave the same 79,071 nets, but only 10 with the same
wiring text, and the router's 128,966 patch rectangles fell to 384 (the
DEF from 84 MB to 41 MB)::

   before: NEW M2 ( 105165 159651 ) VIA23 ... NEW M2 ( 105165 159651 ) RECT ( -23 -9 0 9 )
   after:  ( 105165 * ) VIA34 ( * 159651 ) VIA23 VIA12 ;

The router then started from wires without their patches. The same loss
broke the GDS that the extraction session once wrote (21,646 V1.M2.EN.2
markers). Layers, via and pin-access settings were the route stage's in
E3a. No fill was present, and the database was the routed one. The ECO's
routing sessions therefore never extract, and timing is read in a session of
its own.

Without extraction, the router still routes the whole block again in any new
session on a routed database (E3b: track assignment of 337,975 wires, 439
violations at 30% of the first pass). This OpenROAD (26Q2) has no
incremental detailed route across sessions. ``eco/route.py`` therefore routes
the changed nets alone in a scratch session from the placed DEF. Every other
net becomes special wiring with the same shapes, the global router gives
guides to the changed nets only, and ``detailed_route`` runs with the route
stage's layers. ``eco/splice.py`` puts the routed nets' wiring into the
placed DEF, and ``eco/final.tcl`` reads it into the ECO database. A DEF read
back this way writes out identical to the spliced one.

===== =========================================== ============= ===============================
run   held nets                                   router        markers at sign-off
===== =========================================== ============= ===============================
X1    every net that kept its pins (299 routed)   6 shorts      not run
                                                  (64 passes,
                                                  27 min)
X2    as X1, and nets with M1, V1 or M2 wires     0 (6 min)     not run; hold at FF +1.95 ps
      over a new cell routed again (167, 13 of
      them clock nets)
X3    as X2, clock nets always held (154 routed   0             DRC 15 (M2.S.6 5, M3.S.6 10),
      again)                                                    routing 19 (corner spacing)
X4    as X3, then rounds: held nets beside a      0 each round  24, then 27 markers beside
      marker of ``drt::check_drc`` routed again,                routed nets (16 beside held
      clock nets closed by blockages                            nets); did not converge
X5    as X3, with keepout boxes at held line      0             the same 24 markers as X3
      ends on M2 and M3 near the new cells, and                 (19 corner spacing)
      again with ``-clean_patches``
X6    as X3, ``make eco-final`` of ``2cf501f``    0             as X3
X7    as X6, then a blockage over each of the     4 to 5 after  not run
      18 markers beside a held net                9 passes,
                                                  stopped
===== =========================================== ============= ===============================

In X1 the new cells' pins were reached only through held wires
(shorts on M2 beside new cells). Releasing the nets over the new cells
routed clean. X2 routed 13 clock nets again as well, so X3 on keeps every
clock net's wiring. X3 to X7 leave corner-spacing markers between a routed
net and a held one, which the router never reported. The markers stand at
the same places in X3 and X5: each is a corner of a via pad or patch
rectangle that the router adds at a pin access point, which the line
keepouts did not cover. ``drt::check_drc`` on the ECO database, with every
net ordinary, finds them (``eco/check.tcl``), and so does sign-off::

   FAIL  drc     fail rule/M2.S.6: 5 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
                 fail rule/M3.S.6: 10 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  routing fail rules/Corner_Spacing/M2: 6 ... _003808_ and _044070_ at 158.016 43.065 um ...
                 fail rules/Corner_Spacing/M3: 13 ...

Closing the markers' boxes to the routed nets (X7) left the router unable to
reach some pins (4 to 5 violations through nine passes), and it was
stopped. Routing the held nets as ordinary nets without guides (tried after X4)
made the router take up the whole block again (24 GB, 554 violations at
30% of the first pass), so it was stopped.

Cause of the corner-spacing markers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs X3 to X7 made each box of a held net's wiring a special wire box of
shape type ``NONE``. The router does not take such a box as drawn. It reads
each special wire box as a path along the box's centre line, the box's
smaller side as the width (``io::Parser::getSBoxCoords``), and it gives a
path of shape type ``NONE`` the extend end style, half its width beyond
each end; every other shape type gets flush ends. So in the scratch session
every held line end stood 9 nm further out on M2 and M3 than drawn, and
every held patch rectangle 18 nm longer. Where a routed via pad or patch
lay diagonally off a held line end, the router saw the two side by side
and kept 18 nm of side spacing from an extension that is not drawn, while
the drawn shapes meet corner to corner and need 20 nm
(``LEF58_CORNERSPACING`` of M2 and M3). The markers of X3 were not measured
against this reading, since their database was not kept. The earlier
statement that the router checks no corner spacing against special wiring
was wrong. It checks corner spacing against the shapes it has read, and
those were longer than drawn.

Commit ``159f802`` makes the held boxes special wiring of shape type
``COREWIRE`` (``eco/held_wires.py``), which the router reads with flush
ends, exactly as drawn. Vias stay as they were, since a special via is read
as its via definition. Nothing else in the stage changed, so X6 and the ECO
of run F10 differ only in the shape type of the held boxes. A scratch trial
on the flow's stock ``gcd`` design, outside this repository, routed 61 nets
again with the rest held: with ``NONE`` the check found 8 new
corner-spacing markers, each 3 nm apart on one axis and 18 nm on the other,
and with ``COREWIRE`` none.

Run F10
~~~~~~~

Run F10 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` on a clean
checkout of ``315b62a`` with an empty ``build/``. It rebuilt release 1.1's
database bit-identical to F9's and then made the ECO on it (X8 in
``runs.rst``). Cones, placement and fill came out as before::

   eco cones: 181 cells, 103 leaf pins, 3 registers
   eco: fillers 563 removed under the new cells, 247 added in the gaps, 414476 kept
   eco route: 154 nets with wires over the new cells routed again too
   eco route: 78702 nets held as special wiring (1576206 shapes), 463 nets to route
   eco route: 0 violations left by the router
   splice: 453 nets routed in the scratch session, 445 nets differ from the start (181 new), 87 start nets removed
   eco check: 10 markers touch the routed nets, 0 of them beside a held net

No corner-spacing marker is left. The ten markers of ``eco/check.tcl`` lie
within single nets (metal spacing and end-of-line keepout of ``_052904_``
on M3 and ``_047016_`` on M2). The router's own check finds the same kind
of marker within untouched nets of release 1.1 nearby (``_009142_``,
``clk_split_59``), and neither sign-off's deck nor its routing check
counts them. Sign-off of the ECO configuration in F10 then gave::

   PASS  frozen       7 of 7 items passed, 547 s
   FAIL  routing      6 of 7 items passed, 1019 s
           fail pending/*: nothing fails under the pending row melaleuca_ipt_eco:routing: remove the row
   FAIL  drc          3 of 4 items passed, 1263 s
           fail pending/*: nothing fails under the pending row melaleuca_ipt_eco:drc: remove the row
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL melaleuca_ipt_eco (not signed off): 27 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults, record

Every other group passed, and the only failures were the two pending rows
of the corner-spacing markers, which no longer fail. Commit ``ac81465``
removes them, and ``signoff run --release`` of the ECO configuration on F10's
build gave ``SIGNOFF PASS`` (``release.rst``). The sign-off figures are:
181 cells added, 87 removed, 0 resized, 0 moved, and 528 nets routed again,
all within the bounds above. ``runs/eco_changes.txt`` names every cell and
net, written by ``eco/changes_record.py`` from F10's build.


Timing
------

X6 and X8 have the same worst setup path and the same worst hold path,
``scan_in[0]`` to the scan input of ``u_rst_sync``, with every cell delay
equal to 1.1's. The input's launch clock is the arrival at the reference
register that the constraints take near the mean clock arrival
(``at_mean_arrival``). In X6 the new wires beside clock nets moved clock
arrivals by fractions of a picosecond, and the choice moved from
``u_sorter/gen_level[2].gen_register.u_entries/q[227]`` to
``u_replay/u_pending/q[5]``, whose arrival at FF is 0.4 ps earlier, so X6
lost 0.45 ps of hold at FF. X8 routed its nets without the extensions that
are not drawn, and its hold at FF is +2.45 ps, 0.06 ps more than 1.1's.
X8's reference register was not looked up. Hold at SS is 0.08 ps lower than
1.1's, with 12.4 ps left. ``make eco-final`` (``flow/report.tcl``, one
corner a session) gave::

   timing at SS from build/eco/6_final.odb      worst slack max 5.46   worst slack min 12.40
   timing at FF from build/eco/6_final.odb      worst slack max 161.58 worst slack min 2.45

Before and after
----------------

The sign-off figures of release 1.1 and of the ECO, both from run F10 (the
base database equals F9's), with X6 for comparison.

=========================== ================= ================= ==================
figure                      release 1.1 (F10) X6                release 1.2 (X8)
=========================== ================= ================= ==================
setup at SS, TT, FF         +5.5, +109.9,     +5.5, +109.6,     +5.5, +109.6,
                            +161.5 ps         +161.1 ps         +161.6 ps
hold at SS, TT, FF          +12.48, +11.10,   +12.4, +11.1,     +12.40, +11.10,
                            +2.40 ps          +1.95 ps          +2.45 ps
port skew (clk)             36.6 ps           36.6 ps           36.6 ps
clock-pin slew at TT        21.1 ps           21.1 ps           21.1 ps
slew at SS, FF              260.4, 146.2 ps   260.4, 146.2 ps   260.4, 146.2 ps
DRC                         0                 15 (corner        0
                                              spacing)
routing markers             0                 19 (corner        0
                                              spacing)
IR drop, VDD and VSS        1.66%, 1.59%      1.66%             1.66%, 1.59%
power                       34.52 mW          34.52 mW          34.52 mW
placed cells                78,622            78,716            78,716
wire                        523,607 um        524,206 um        524,201 um
nets routed again                             531               528
=========================== ================= ================= ==================

Every other group of the ECO configuration passed in X8: the bench on the
patched RTL and both netlists, equivalence with the resynthesized netlist,
rtl against the patched copy, crossings, placement, grid, frozen, goals,
power, IR drop, LVS, slew and both modes at every corner.

The new threshold test (``make own-eco-thresholds``) fails on release 1.1's
final netlist, as it must, and passes on the ECO's::

   eco_thresholds: 8 result mismatches, 8 threshold items
   eco_thresholds: PASS, the run gave the expected fail        (build/own/final.v)
   eco_thresholds: 0 result mismatches, 8 threshold items
   eco_thresholds: PASS, the run gave the expected pass        (build/own/6_final.v)

The project's own checks on X8's netlist and database (``make eco-own`` in
F10) passed::

   scan_shift: 8849 registers on 16 chains of 8849 scan flops, 196 s
   scan_shift: PASS
   x_after_reset: PASS
   vt_share: 78716 standard cells in build/eco/6_final.odb, besides 418549 taps and fill and 6 macros
   FIGURE slvt_cells_pct 17.4
   check_floorplan: 0 failures
   route_layers: PASS
   clock_tree: PASS
   bench_figures: 24 workload runs, PASS
   idle 1 in 16: BENCH PASS, event_cycles 40, latency_cycles 65, counts 1125/12/96/1/0
   idle 1 in 4: BENCH PASS, event_cycles 40, latency_cycles 65, counts 1125/12/96/1/0
   idle_patterns: PASS

What was not run
----------------

F10's ``make signoff`` was terminated in its views stage (``release.rst``),
and the views were then made by ``make views`` and ``make eco-views`` in
its build. The release commit ``ac81465`` differs from F10's commit ``315b62a`` only in
``signoff/pending`` and ``runs/signoff.csv``, which no stage of the build
reads, so no second ``make signoff`` was made. The ECO configuration's
plain sign-off of F10 failed on the two stale pending rows alone, and its
``--release`` run at ``ac81465`` passed. The DRC deck ran on 72 of the
die's 357 windows, as sign-off draws them.
