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

All runs below started from the final database of run F9 (commit
``32e1b0d``, bit-identical to F8's) at 8 threads. Run X6 is ``make
eco-final`` of the scripts of commit ``2cf501f``, which route as in X3; it is the ECO
database that ``signoff/pending`` and the README describe.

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

============== ===== ====================================================== ======
figure         bound from                                                   X6
============== ===== ====================================================== ======
cells_moved    0     every start cell is locked                             0
cells_added    181   cells of the new cone                                  181
cells_removed  102   cells of release 1.1's cone in its synthesized netlist 87
nets_rerouted  748   nets of the new cone (181 + 103 leaves), the old       531
                     cone's 102 outputs, and two nets over each new cell
============== ===== ====================================================== ======

The last allowance is for held nets whose wires lie on M1, V1 or M2 over a
new cell. The router reaches a cell's pins there, so those nets are routed
again (154 in X6, 0.85 a cell).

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
clock net's wiring. X3 to X5 leave corner-spacing markers between a routed
net and a held one. The router checks corner spacing against ordinary
nets, but not against special wiring, so it never saw them. The markers
stand at the same places in X3 and X5: each is a corner of a via pad or
patch rectangle that the router adds at a pin access point, which the line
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
30% of the first pass), so it was stopped. The corner-spacing markers of
the ECO are the open item (``signoff/pending``).

Timing
------

The timing of X3 and X6 is the same (``make eco-final``, ``flow/report.tcl``
one corner a session, and sign-off)::

   timing at SS from build/eco/6_final.odb      worst slack max 5.46   worst slack min 12.40
   timing at FF from build/eco/6_final.odb      worst slack max 161.08 worst slack min 1.95

The worst hold path is still ``scan_in[0]`` to ``u_rst_sync/reset`` SI,
with every cell delay equal to 1.1's. The input's launch clock is the arrival
at the reference register that the constraints take near the mean clock
arrival (``at_mean_arrival``). The ECO's new wires beside clock nets moved
clock arrivals by fractions of a picosecond, and the choice moved from
``u_sorter/gen_level[2].gen_register.u_entries/q[227]`` to
``u_replay/u_pending/q[5]``, whose arrival at FF is 0.4 ps earlier. So the
ECO takes 0.45 ps from the hold margin at FF without changing the path. No
remedy within the ECO was tried.

Before and after
----------------

=========================== ================= ====================
figure                      release 1.1 (F9)  ECO (X6, sign-off)
=========================== ================= ====================
setup at SS, TT, FF         +5.5, +109.9,     +5.5, +109.6,
                            +161.5 ps         +161.1 ps
hold at SS, TT, FF          +12.5, +11.1,     +12.4, +11.1,
                            +2.4 ps           +2.0 ps
port skew (clk)             36.6 ps           36.6 ps
clock-pin slew at TT        21.1 ps           21.1 ps
slew at SS, FF              260.4, 146.2 ps   260.4, 146.2 ps
DRC                         0                 15 (corner spacing)
routing markers             0                 19 (corner spacing)
IR drop, VDD                1.66%             1.66%
power                       34.52 mW          34.52 mW
placed cells                78,622            78,716
wire                        523,607 um        524,206 um
=========================== ================= ====================

Every other sign-off group of the ECO configuration passed on X3 and X6: the bench
on the patched RTL and both netlists, equivalence with the resynthesized
netlist, rtl against the patched copy, crossings, placement, grid, power, IR
drop, LVS, slew and both modes at every corner. ``frozen`` failed only on the
87 removed gates on X3, before the configuration listed them.

Sign-off of X6 (``signoff run signoff/melaleuca_ipt_eco.toml --record``)
gave, with the two pending rows::

   PASS  frozen       7 of 7 items passed
   OPEN  drc          3 of 5 items passed
   OPEN  routing      5 of 7 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF OPEN melaleuca_ipt_eco (not signed off): 27 passed; open: routing, drc

Its figures are the ``melaleuca_ipt_eco`` rows of ``runs/signoff.csv``
(cells added 181, removed 87, moved 0, nets routed again 531).

The new threshold test (``make own-eco-thresholds``) fails on release 1.1's
final netlist, as it must, and passes on X6's::

   eco_thresholds: PASS, the run gave the expected fail        (build/own/final.v, 8 mismatches)
   eco_thresholds: 0 result mismatches, 8 threshold items
   eco_thresholds: PASS, the run gave the expected pass        (build/own/6_final.v)

The project's own checks on X6's netlist and database (``make eco-own``)
passed: scan shift through all 16 chains (628 cycles), no unknown control
output after reset, SLVT 13,668 of 78,716 cells (17.4%), the floorplan,
routing layers and clock tree, the bench figures (latency 65, event 40), and
identical results at idle patterns of 1 in 16 and 1 in 4 (1125/12/96/1/0)
with the patched bench. ``make eco-views`` wrote every view of X6 and read
it back (sta on the views: setup +5.5 ps, hold +12.6 ps in ``func``). The
base configuration, now split into ``signoff/melaleuca_ipt.common.toml`` and
its own file, still gives ``SIGNOFF PASS`` (29 passed) on F9's database.

What was not run
----------------

No clean ``make signoff`` of the ECO was run, and no ``--release`` run, so
release 1.2 is not made. The hold margin at FF was not restored.
