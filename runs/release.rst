Releases
========

Excerpts of the sign-off reports behind release 1.3 (run F11), release 1.2
(commit ``315b62a``, run F10), release 1.1 (commit ``32e1b0d``, runs F9 and
F8) and release 1.0 (commit ``963bd05``, run F7). Each is the verdict lines
of one ``signoff`` run, copied from its output; the whole reports were not
committed. Runs F6 to F9 are described in ``closure.rst`` and the ECO of
release 1.2 in ``eco.rst``.

Release 1.3, run F11
--------------------

The slave loaded the last word of every table entry, at the raise of its
request, into the staging position of that word. A beamspot entry's last word
is word 1, so it overwrote staging word 1, which the likelihood tables share.
A likelihood entry whose last word followed a beamspot entry then took the
beamspot's high word in place of its own staged word 1 (Interface, Register
map). Commit ``d4c27f9`` loads every last word into position 3 alone and gives
the beamspot macro bits 127:96 and 31:0 of the table data. The same commit
puts release 1.2's exclusive threshold test into the sources, so the block is
laid out again from synthesis instead of by a second ECO.

The ``staging`` case fails on the RTL before the change, with seven errors,
the first ``read 3084: expected b0b0b0b0, got 00001111``, and passes after
it. Sign-off's design check allows twelve bench runs and the bench list and
cases are locked, so the case runs by ``make bench-staging``, and the
``faults`` check plants the old logic and sees that target fail. A first
design file with the case as a thirteenth run failed the design check
(``bench/runs: 13 runs (at most 12)``) and was withdrawn before the layout.

F11 is ``make final NUM_CORES=8`` on a clean checkout of ``3354dc9`` with an
empty ``build/``, in 3 h 55 min (detailed route 3 h 05 min, from
20,689 violations after the first pass to 0 after the sixth, with a peak of
25.6 GB), then ``make
signoff SIGNOFF_ARGS=--record NUM_CORES=8`` in the same build at
``f1efe1e``. Between the two commits only tests, make targets outside the
flow and the sign-off configuration changed, and ``make final`` found every
stage up to date. The sign-off run, ``build/signoff/full``::

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  bench        16 of 16 items passed, 143 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 191 s
   PASS  mutants      2 of 2 items passed, 313 s
   PASS  placement    4 of 4 items passed, 349 s
   PASS  grid         7 of 7 items passed, 384 s
   PASS  crossings    7 of 7 items passed, 401 s
   PASS  gatesim      24 of 24 items passed, 452 s
   PASS  macros       15 of 15 items passed, 492 s
   PASS  lvs          7 of 7 items passed, 568 s
   PASS  electrical   13 of 13 items passed, 576 s
   PASS  parasitics   3 of 3 items passed, 579 s
   PASS  slack        36 of 36 items passed, 583 s
   PASS  corners      11 of 11 items passed, 583 s
   PASS  power        4 of 4 items passed, 647 s
   PASS  rtl          7 of 7 items passed, 985 s
   PASS  ir           2 of 2 items passed, 1043 s
   PASS  drc          3 of 3 items passed, 1139 s
   PASS  constrained  19 of 19 items passed, 1173 s
   PASS  clocks       16 of 16 items passed, 1173 s
   PASS  exceptions   3 of 3 items passed, 1173 s
   PASS  sdc          21 of 21 items passed, 1174 s
   PASS  routing      6 of 6 items passed, 1218 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 411 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS melaleuca_ipt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

``make signoff`` then ran the own checks of the final database (scan shift
of 628 cycles through 16 chains of up to 564 registers, X after reset, SLVT
17.6%, floorplan at 53.2%, layers, clock tree, bench figures 65 and 40, idle
patterns 1125/12/96/1/0 at both), ``make bench-staging`` and the views, and
exited 0 after 58 minutes. The views read back with the LEF at 202.824 x
162.270 um with 375 signal pins on M4 and M5, the GDS of 199 cells, the
Liberty of 377 pins and 612 timing groups at each corner, ``func`` setup +2.5
ps and hold +8.8 ps and ``shift`` setup +663.4 ps and hold +33.0 ps at SS,
and the netlist with supplies of 78,024 cells.

Its ``lock`` check had nothing to compare in that checkout, so the release
run below, from a checkout beside the locked files, is the one that compares
them. ``signoff run
signoff/melaleuca_ipt.toml --release --out build/signoff/release`` at the
release commit ``4a47c8c``, which adds F11's record to ``f1efe1e``, on F11's
build::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 62 s
   PASS  placement    4 of 4 items passed, 93 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  bench        16 of 16 items passed, 179 s
   PASS  coverage     3 of 3 items passed, 183 s
   PASS  grid         7 of 7 items passed, 271 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  mutants      2 of 2 items passed, 420 s
   PASS  macros       15 of 15 items passed, 443 s
   PASS  crossings    7 of 7 items passed, 508 s
   PASS  gatesim      24 of 24 items passed, 607 s
   PASS  parasitics   3 of 3 items passed, 708 s
   PASS  electrical   13 of 13 items passed, 708 s
   PASS  slack        36 of 36 items passed, 713 s
   PASS  corners      11 of 11 items passed, 714 s
   PASS  lvs          7 of 7 items passed, 771 s
   PASS  power        4 of 4 items passed, 773 s
   PASS  ir           2 of 2 items passed, 1086 s
   PASS  rtl          7 of 7 items passed, 1093 s
   PASS  routing      6 of 6 items passed, 1217 s
   PASS  drc          3 of 3 items passed, 1222 s
   PASS  clocks       16 of 16 items passed, 1229 s
   PASS  constrained  19 of 19 items passed, 1229 s
   PASS  exceptions   3 of 3 items passed, 1229 s
   PASS  sdc          21 of 21 items passed, 1229 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 226 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS melaleuca_ipt: 30 passed; not applicable: frozen, antenna, rebuilt, levels

=============================== ====================== ======================
figure                          1.2 (F10, ECO X8)      1.3 (F11)
=============================== ====================== ======================
setup at SS, TT, FF             +5.5, +109.6, +161.6   +2.5, +107.8, +160.6 ps
hold at SS, TT, FF              +12.40, +11.1, +2.45   +8.66, +6.40, +2.42 ps
port skew ``clk``, ``hclk``     36.6, 16.2 ps          42.5, 15.3 ps
slew at SS, FF                  260.4, 146.2 ps        222.4, 156.1 ps
IR drop VDD, VSS                1.66, 1.59%            1.79, 2.08%
power at TT                     34.52 mW               34.58 mW
placed cells                    78,716                 78,018
signal and clock wire           524,201 um             523,458 um
DRC, routing markers            0, 0                   0, 0
=============================== ====================== ======================

The margins of setup at SS, hold at TT and the ``clk`` port skew are thinner
than 1.2's, and the VSS drop is higher, all within their limits. The hold
path at FF now runs from ``u_lane0/u_stage10/q[8]`` to the scan input of
``u_lane0/u_stage4_copies/q[98]``, and the setup path at SS from
``u_buf_b/fresh`` to ``u_replay/u_check_data/q[78]``.

Release 1.2, run F10
--------------------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` on a clean checkout of
commit ``315b62a`` with an empty ``build/``. It ran from synthesis
through release 1.1's flow, the ECO, both sign-off configurations and the
own checks of both databases. It was terminated in its views stage, when a
second make of the same views, started in parallel in the same build, was
stopped, so ``make signoff`` did not exit 0. ``make views`` and ``make
eco-views`` then wrote and read back the views of both databases in that
build. Release 1.1's final database came out
bit-identical to F9's (SHA-1 ``73e0aa894f40``). The sign-off run of that
database, ``build/signoff/full``::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 67 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 85 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  placement    4 of 4 items passed, 132 s
   PASS  bench        16 of 16 items passed, 176 s
   PASS  crossings    7 of 7 items passed, 228 s
   PASS  coverage     3 of 3 items passed, 230 s
   PASS  equiv        6 of 6 items passed, 264 s
   PASS  grid         7 of 7 items passed, 281 s
   PASS  mutants      2 of 2 items passed, 493 s
   PASS  macros       15 of 15 items passed, 682 s
   PASS  gatesim      24 of 24 items passed, 752 s
   PASS  lvs          7 of 7 items passed, 780 s
   PASS  electrical   13 of 13 items passed, 886 s
   PASS  parasitics   3 of 3 items passed, 889 s
   PASS  slack        36 of 36 items passed, 895 s
   PASS  corners      11 of 11 items passed, 896 s
   PASS  power        4 of 4 items passed, 1013 s
   PASS  rtl          7 of 7 items passed, 1454 s
   PASS  drc          3 of 3 items passed, 1563 s
   PASS  routing      6 of 6 items passed, 1646 s
   PASS  ir           2 of 2 items passed, 1704 s
   PASS  exceptions   3 of 3 items passed, 1733 s
   PASS  constrained  19 of 19 items passed, 1734 s
   PASS  clocks       16 of 16 items passed, 1734 s
   PASS  sdc          21 of 21 items passed, 1734 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS melaleuca_ipt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/melaleuca_ipt.toml --release -j 6 --out
build/signoff/release-base`` on the same build at ``315b62a``, started once
the final database was written, while the run went on with the ECO. The
release commit changes no file that this configuration reads but
``signoff/pending``, whose rows named only the ECO's configuration::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 58 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 91 s
   PASS  placement    4 of 4 items passed, 99 s
   PASS  crossings    7 of 7 items passed, 132 s
   PASS  grid         7 of 7 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  bench        16 of 16 items passed, 193 s
   PASS  coverage     3 of 3 items passed, 247 s
   PASS  lvs          7 of 7 items passed, 522 s
   PASS  electrical   13 of 13 items passed, 834 s
   PASS  parasitics   3 of 3 items passed, 836 s
   PASS  slack        36 of 36 items passed, 840 s
   PASS  corners      11 of 11 items passed, 841 s
   PASS  power        4 of 4 items passed, 1382 s
   PASS  macros       15 of 15 items passed, 1693 s
   PASS  rtl          7 of 7 items passed, 1922 s
   PASS  constrained  19 of 19 items passed, 1930 s
   PASS  exceptions   3 of 3 items passed, 1930 s
   PASS  clocks       16 of 16 items passed, 1930 s
   PASS  sdc          21 of 21 items passed, 1931 s
   PASS  ir           2 of 2 items passed, 2043 s
   PASS  routing      6 of 6 items passed, 2457 s
   PASS  gatesim      24 of 24 items passed, 2643 s
   PASS  drc          3 of 3 items passed, 2951 s
   PASS  mutants      2 of 2 items passed, 2998 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS melaleuca_ipt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off run of the ECO database in F10, ``build/signoff/eco``, failed
only on the two pending rows of the corner-spacing markers, under which
nothing failed any more::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 116 s
   PASS  design       14 of 14 items passed, 152 s
   PASS  structure    7 of 7 items passed, 154 s
   PASS  bench        16 of 16 items passed, 215 s
   PASS  equiv        6 of 6 items passed, 309 s
   PASS  coverage     3 of 3 items passed, 311 s
   PASS  grid         7 of 7 items passed, 392 s
   PASS  mutants      2 of 2 items passed, 424 s
   PASS  placement    4 of 4 items passed, 438 s
   PASS  macros       15 of 15 items passed, 464 s
   PASS  crossings    7 of 7 items passed, 472 s
   PASS  parasitics   3 of 3 items passed, 509 s
   PASS  electrical   13 of 13 items passed, 510 s
   PASS  slack        36 of 36 items passed, 515 s
   PASS  corners      11 of 11 items passed, 521 s
   PASS  frozen       7 of 7 items passed, 547 s
   PASS  gatesim      24 of 24 items passed, 745 s
   PASS  lvs          7 of 7 items passed, 770 s
   PASS  power        4 of 4 items passed, 887 s
   PASS  exceptions   3 of 3 items passed, 1005 s
   PASS  clocks       16 of 16 items passed, 1006 s
   PASS  constrained  19 of 19 items passed, 1006 s
   PASS  sdc          21 of 21 items passed, 1007 s
   FAIL  routing      6 of 7 items passed, 1019 s
           fail pending/*: nothing fails under the pending row melaleuca_ipt_eco:routing: remove the row
   PASS  rtl          7 of 7 items passed, 1170 s
   PASS  ir           2 of 2 items passed, 1263 s
   FAIL  drc          3 of 4 items passed, 1263 s
           fail pending/*: nothing fails under the pending row melaleuca_ipt_eco:drc: remove the row
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL melaleuca_ipt_eco (not signed off): 27 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults, record

Commit ``ac81465`` empties ``signoff/pending`` and takes F10's record into
``runs/signoff.csv``. ``signoff run signoff/melaleuca_ipt_eco.toml --release
-j 8 --out build/signoff/release-eco`` at that commit, on F10's build::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 67 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 86 s
   PASS  design       14 of 14 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  bench        16 of 16 items passed, 230 s
   PASS  parasitics   3 of 3 items passed, 274 s
   PASS  electrical   13 of 13 items passed, 275 s
   PASS  slack        36 of 36 items passed, 282 s
   PASS  placement    4 of 4 items passed, 286 s
   PASS  corners      11 of 11 items passed, 309 s
   PASS  crossings    7 of 7 items passed, 334 s
   PASS  coverage     3 of 3 items passed, 336 s
   PASS  grid         7 of 7 items passed, 352 s
   PASS  frozen       7 of 7 items passed, 383 s
   PASS  macros       15 of 15 items passed, 613 s
   PASS  lvs          7 of 7 items passed, 639 s
   PASS  exceptions   3 of 3 items passed, 954 s
   PASS  clocks       16 of 16 items passed, 955 s
   PASS  constrained  19 of 19 items passed, 955 s
   PASS  sdc          21 of 21 items passed, 956 s
   PASS  routing      6 of 6 items passed, 1258 s
   PASS  gatesim      24 of 24 items passed, 1484 s
   PASS  power        4 of 4 items passed, 1530 s
   PASS  rtl          7 of 7 items passed, 1665 s
   PASS  drc          3 of 3 items passed, 1807 s
   PASS  mutants      2 of 2 items passed, 1825 s
   PASS  ir           2 of 2 items passed, 1867 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS melaleuca_ipt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1, run F9
-------------------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` on a clean clone of
commit ``32e1b0d`` with an empty ``build/``, one uninterrupted run from
synthesis to the views. The sign-off run of ``build/signoff/full``::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (reason left out: it names a folder outside the project)
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  bench        16 of 16 items passed, 76 s
   PASS  crossings    7 of 7 items passed, 83 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 99 s
   PASS  mutants      2 of 2 items passed, 160 s
   PASS  macros       15 of 15 items passed, 170 s
   PASS  lvs          7 of 7 items passed, 232 s
   PASS  electrical   13 of 13 items passed, 251 s
   PASS  parasitics   3 of 3 items passed, 252 s
   PASS  corners      11 of 11 items passed, 253 s
   PASS  slack        36 of 36 items passed, 254 s
   PASS  gatesim      24 of 24 items passed, 277 s
   PASS  power        4 of 4 items passed, 345 s
   PASS  drc          3 of 3 items passed, 453 s
   PASS  ir           2 of 2 items passed, 481 s
   PASS  constrained  19 of 19 items passed, 489 s
   PASS  clocks       16 of 16 items passed, 489 s
   PASS  exceptions   3 of 3 items passed, 489 s
   PASS  rtl          7 of 7 items passed, 490 s
   PASS  sdc          21 of 21 items passed, 490 s
   PASS  routing      6 of 6 items passed, 494 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS melaleuca_ipt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks and ``make views`` then passed (``make signoff``
exited 0)::

   idle 1 in 16: BENCH PASS, event_cycles 40, latency_cycles 65, counts 1125/12/96/1/0
   idle 1 in 4: BENCH PASS, event_cycles 40, latency_cycles 65, counts 1125/12/96/1/0
   check_lef: build/views/melaleuca_ipt.lef melaleuca_ipt 202.824 x 162.27 um, 375 signal pins on their edges on M4,M5, VDD and VSS on M9, obstructions on M1,M2,M3,M4,M5,M6,M7,M8
   check_gds: build/views/melaleuca_ipt.gds top cell melaleuca_ipt, 194 cells, box (0,0;202.824,162.27) equals the die
   sta: melaleuca_ipt.v with melaleuca_ipt.spef and melaleuca_ipt_func.sdc, setup 5.5 ps, hold 12.6 ps
   sta: melaleuca_ipt.v with melaleuca_ipt.spef and melaleuca_ipt_shift.sdc, setup 730.8 ps, hold 33.8 ps
   views: build/views written and read back from build/flow/final.odb

``signoff run signoff/melaleuca_ipt.toml --release --out
build/signoff/release`` right after, on the same build::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         (reason left out: it names a folder outside the project)
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  bench        16 of 16 items passed, 79 s
   PASS  crossings    7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 98 s
   PASS  mutants      2 of 2 items passed, 155 s
   PASS  macros       15 of 15 items passed, 170 s
   PASS  lvs          7 of 7 items passed, 222 s
   PASS  electrical   13 of 13 items passed, 240 s
   PASS  parasitics   3 of 3 items passed, 241 s
   PASS  corners      11 of 11 items passed, 243 s
   PASS  slack        36 of 36 items passed, 243 s
   PASS  power        4 of 4 items passed, 298 s
   PASS  gatesim      24 of 24 items passed, 299 s
   PASS  rtl          7 of 7 items passed, 404 s
   PASS  drc          3 of 3 items passed, 442 s
   PASS  ir           2 of 2 items passed, 472 s
   PASS  routing      6 of 6 items passed, 479 s
   PASS  constrained  19 of 19 items passed, 518 s
   PASS  clocks       16 of 16 items passed, 518 s
   PASS  exceptions   3 of 3 items passed, 518 s
   PASS  sdc          21 of 21 items passed, 518 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS melaleuca_ipt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Run F8
------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` on a clean clone of
commit ``0ff5f07`` with an empty ``build/`` built every stage to the route;
its ECO stage stopped with a signal 11. ``make eco`` with the ECO script of
``32e1b0d``, then ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` at
``32e1b0d`` in the same clone (a commit that changed only that stage), made
the ECO, final, sign-off, own checks and views. The sign-off run of ``build/signoff/full``::

   N/A   lock         (reason left out: it names a folder outside the project)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 30 s
   PASS  placement    4 of 4 items passed, 39 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  bench        16 of 16 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 90 s
   PASS  mutants      2 of 2 items passed, 159 s
   PASS  crossings    7 of 7 items passed, 172 s
   PASS  lvs          7 of 7 items passed, 220 s
   PASS  gatesim      24 of 24 items passed, 226 s
   PASS  electrical   13 of 13 items passed, 238 s
   PASS  parasitics   3 of 3 items passed, 242 s
   PASS  corners      11 of 11 items passed, 243 s
   PASS  slack        36 of 36 items passed, 244 s
   PASS  macros       15 of 15 items passed, 256 s
   PASS  power        4 of 4 items passed, 301 s
   PASS  rtl          7 of 7 items passed, 414 s
   PASS  ir           2 of 2 items passed, 444 s
   PASS  drc          3 of 3 items passed, 465 s
   PASS  constrained  19 of 19 items passed, 496 s
   PASS  clocks       16 of 16 items passed, 496 s
   PASS  exceptions   3 of 3 items passed, 496 s
   PASS  sdc          21 of 21 items passed, 496 s
   PASS  routing      6 of 6 items passed, 528 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS melaleuca_ipt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks and ``make views`` then passed (``make signoff``
exited 0)::

   idle 1 in 16: BENCH PASS, event_cycles 40, latency_cycles 65, counts 1125/12/96/1/0
   idle 1 in 4: BENCH PASS, event_cycles 40, latency_cycles 65, counts 1125/12/96/1/0
   check_lef: build/views/melaleuca_ipt.lef melaleuca_ipt 202.824 x 162.27 um, 375 signal pins on their edges on M4,M5, VDD and VSS on M9, obstructions on M1,M2,M3,M4,M5,M6,M7,M8
   check_gds: build/views/melaleuca_ipt.gds top cell melaleuca_ipt, 194 cells, box (0,0;202.824,162.27) equals the die
   sta: melaleuca_ipt.v with melaleuca_ipt.spef and melaleuca_ipt_func.sdc, setup 5.5 ps, hold 12.6 ps
   sta: melaleuca_ipt.v with melaleuca_ipt.spef and melaleuca_ipt_shift.sdc, setup 730.8 ps, hold 33.8 ps
   views: build/views written and read back from build/flow/final.odb

``signoff run signoff/melaleuca_ipt.toml --release --out
build/signoff/release`` right after, on the same build::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (reason left out: it names a folder outside the project)
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 27 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 34 s
   PASS  placement    4 of 4 items passed, 47 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  bench        16 of 16 items passed, 88 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  crossings    7 of 7 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  macros       15 of 15 items passed, 169 s
   PASS  mutants      2 of 2 items passed, 186 s
   PASS  lvs          7 of 7 items passed, 277 s
   PASS  electrical   13 of 13 items passed, 302 s
   PASS  parasitics   3 of 3 items passed, 308 s
   PASS  slack        36 of 36 items passed, 310 s
   PASS  corners      11 of 11 items passed, 310 s
   PASS  gatesim      24 of 24 items passed, 438 s
   PASS  rtl          7 of 7 items passed, 454 s
   PASS  power        4 of 4 items passed, 471 s
   PASS  drc          3 of 3 items passed, 620 s
   PASS  routing      6 of 6 items passed, 642 s
   PASS  ir           2 of 2 items passed, 648 s
   PASS  constrained  19 of 19 items passed, 648 s
   PASS  clocks       16 of 16 items passed, 648 s
   PASS  exceptions   3 of 3 items passed, 648 s
   PASS  sdc          21 of 21 items passed, 648 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS melaleuca_ipt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Release 1.0, run F7
-------------------

Run F7: ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` on a clean clone
of commit ``f5361a6`` with an empty ``build/`` built every stage to the
route; its ECO stage stopped with a signal 11, and ``make signoff
SIGNOFF_ARGS=--record NUM_CORES=8`` at ``963bd05`` in the same clone (which
changed only that stage) made the ECO, final, sign-off, own checks and
views. The sign-off run of ``build/signoff/full``::

   N/A   lock         (reason left out: it names a folder outside the project)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  bench        16 of 16 items passed, 73 s
   PASS  crossings    7 of 7 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 92 s
   PASS  mutants      2 of 2 items passed, 147 s
   PASS  lvs          7 of 7 items passed, 204 s
   PASS  electrical   13 of 13 items passed, 246 s
   PASS  parasitics   3 of 3 items passed, 247 s
   PASS  corners      11 of 11 items passed, 249 s
   PASS  slack        36 of 36 items passed, 249 s
   PASS  gatesim      24 of 24 items passed, 259 s
   PASS  macros       15 of 15 items passed, 262 s
   PASS  power        4 of 4 items passed, 272 s
   PASS  ir           2 of 2 items passed, 394 s
   PASS  rtl          7 of 7 items passed, 398 s
   PASS  drc          3 of 3 items passed, 428 s
   PASS  routing      6 of 6 items passed, 479 s
   PASS  constrained  19 of 19 items passed, 533 s
   PASS  exceptions   3 of 3 items passed, 534 s
   PASS  clocks       16 of 16 items passed, 534 s
   PASS  sdc          21 of 21 items passed, 534 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS melaleuca_ipt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks and ``make views`` then passed (``make signoff``
exited 0)::

   idle 1 in 16: BENCH PASS, event_cycles 40, latency_cycles 65, counts 1125/12/96/1/0
   idle 1 in 4: BENCH PASS, event_cycles 40, latency_cycles 65, counts 1125/12/96/1/0
   check_lef: build/views/melaleuca_ipt.lef melaleuca_ipt 202.824 x 162.27 um, 375 signal pins on their edges on M4,M5, VDD and VSS on M9, obstructions on M1,M2,M3,M4,M5,M6,M7,M8
   check_gds: build/views/melaleuca_ipt.gds top cell melaleuca_ipt, 193 cells, box (0,0;202.824,162.27) equals the die
   sta: melaleuca_ipt.v with melaleuca_ipt.spef and melaleuca_ipt_func.sdc, setup 2.0 ps, hold 17.9 ps
   sta: melaleuca_ipt.v with melaleuca_ipt.spef and melaleuca_ipt_shift.sdc, setup 724.3 ps, hold 21.2 ps
   views: build/views written and read back from build/flow/final.odb

Run F7, ``signoff run signoff/melaleuca_ipt.toml --release --out
build/signoff/release`` right after, on the same build::

   N/A   frozen       the configuration freezes nothing
   N/A   lock         (reason left out: it names a folder outside the project)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  bench        16 of 16 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 113 s
   PASS  mutants      2 of 2 items passed, 164 s
   PASS  grid         7 of 7 items passed, 198 s
   PASS  crossings    7 of 7 items passed, 204 s
   PASS  macros       15 of 15 items passed, 243 s
   PASS  gatesim      24 of 24 items passed, 268 s
   PASS  electrical   13 of 13 items passed, 286 s
   PASS  parasitics   3 of 3 items passed, 290 s
   PASS  slack        36 of 36 items passed, 293 s
   PASS  corners      11 of 11 items passed, 293 s
   PASS  lvs          7 of 7 items passed, 296 s
   PASS  power        4 of 4 items passed, 386 s
   PASS  ir           2 of 2 items passed, 528 s
   PASS  drc          3 of 3 items passed, 563 s
   PASS  constrained  19 of 19 items passed, 586 s
   PASS  clocks       16 of 16 items passed, 586 s
   PASS  routing      6 of 6 items passed, 586 s
   PASS  exceptions   3 of 3 items passed, 586 s
   PASS  sdc          21 of 21 items passed, 587 s
   PASS  rtl          7 of 7 items passed, 606 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS melaleuca_ipt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Run F6, ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` on a clean clone
of commit ``6e78ae3`` (the flow of ``9d301b4``, the release candidate
before ``963bd05``) with an empty ``build/``; the failing group and the
verdict of its sign-off run (``--release`` was not run on it)::

   FAIL  electrical   11 of 13 items passed, 361 s
           fail slew/func/FF: 22 pins over; worst u_lane1/u_stage1/q[38]$_DFF_P_/SE 0.3289 ns (at most 0.32), u_lane1/u_stage1/q[33]$_DFF_P_/SE 0.3288 ns (at most 0.32)
           fail slew/shift/FF: 22 pins over; worst u_lane1/u_stage1/q[38]$_DFF_P_/SE 0.3289 ns (at most 0.32), u_lane1/u_stage1/q[33]$_DFF_P_/SE 0.3288 ns (at most 0.32)
   SIGNOFF FAIL melaleuca_ipt (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The earlier candidate, commit ``9d301b4``
-----------------------------------------

Run F5b, ``make signoff SIGNOFF_ARGS=--record NUM_CORES=6`` at ``9d301b4``
on a copy of run F5's build (stages up to the route from F5, at ``67ff68f``,
whose scripts for them equal ``9d301b4``'s); the sign-off run of
``build/signoff/full``::

   N/A   lock         (reason left out: it names a folder outside the project)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 30 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 35 s
   PASS  placement    4 of 4 items passed, 51 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  bench        16 of 16 items passed, 85 s
   PASS  crossings    7 of 7 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  grid         7 of 7 items passed, 273 s
   PASS  lvs          7 of 7 items passed, 309 s
   PASS  electrical   13 of 13 items passed, 395 s
   PASS  parasitics   3 of 3 items passed, 397 s
   PASS  corners      11 of 11 items passed, 398 s
   PASS  slack        36 of 36 items passed, 398 s
   PASS  gatesim      24 of 24 items passed, 436 s
   PASS  power        4 of 4 items passed, 460 s
   PASS  macros       15 of 15 items passed, 530 s
   PASS  mutants      2 of 2 items passed, 572 s
   PASS  drc          3 of 3 items passed, 587 s
   PASS  rtl          7 of 7 items passed, 593 s
   PASS  ir           2 of 2 items passed, 610 s
   PASS  constrained  19 of 19 items passed, 659 s
   PASS  exceptions   3 of 3 items passed, 659 s
   PASS  clocks       16 of 16 items passed, 659 s
   PASS  sdc          21 of 21 items passed, 659 s
   PASS  routing      6 of 6 items passed, 672 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS melaleuca_ipt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks and ``make views`` then passed (``make signoff``
exited 0)::

   idle 1 in 16: BENCH PASS, event_cycles 40, latency_cycles 65, counts 1125/12/96/1/0
   idle 1 in 4: BENCH PASS, event_cycles 40, latency_cycles 65, counts 1125/12/96/1/0
   check_lef: build/views/melaleuca_ipt.lef melaleuca_ipt 202.824 x 162.27 um, 375 signal pins on their edges on M4,M5, VDD and VSS on M9, obstructions on M1,M2,M3,M4,M5,M6,M7,M8
   check_gds: build/views/melaleuca_ipt.gds top cell melaleuca_ipt, 193 cells, box (0,0;202.824,162.27) equals the die
   sta: melaleuca_ipt.v with melaleuca_ipt.spef and melaleuca_ipt_func.sdc, setup 4.9 ps, hold 18.4 ps
   views: build/views written and read back from build/flow/final.odb

Run F5b, ``signoff run signoff/melaleuca_ipt.toml --release --out
build/signoff/release`` right after, on the same build::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         (reason left out: it names a folder outside the project)
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  crossings    7 of 7 items passed, 74 s
   PASS  bench        16 of 16 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  coverage     3 of 3 items passed, 89 s
   PASS  mutants      2 of 2 items passed, 130 s
   PASS  macros       15 of 15 items passed, 168 s
   PASS  lvs          7 of 7 items passed, 198 s
   PASS  electrical   13 of 13 items passed, 225 s
   PASS  parasitics   3 of 3 items passed, 227 s
   PASS  corners      11 of 11 items passed, 228 s
   PASS  slack        36 of 36 items passed, 229 s
   PASS  gatesim      24 of 24 items passed, 257 s
   PASS  power        4 of 4 items passed, 271 s
   PASS  ir           2 of 2 items passed, 399 s
   PASS  drc          3 of 3 items passed, 417 s
   PASS  rtl          7 of 7 items passed, 455 s
   PASS  constrained  19 of 19 items passed, 489 s
   PASS  exceptions   3 of 3 items passed, 490 s
   PASS  clocks       16 of 16 items passed, 490 s
   PASS  sdc          21 of 21 items passed, 490 s
   PASS  routing      6 of 6 items passed, 497 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS melaleuca_ipt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Run F5, the clean rebuild of commit ``67ff68f`` from an empty ``build/``,
``signoff run signoff/melaleuca_ipt.toml --release``, which failed on the
hold item that ``9d301b4`` then mended in the ECO stage::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (reason left out: it names a folder outside the project)
   PASS  size         2 of 2 items passed, 28 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 37 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  bench        16 of 16 items passed, 79 s
   PASS  crossings    7 of 7 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 107 s
   PASS  mutants      2 of 2 items passed, 156 s
   PASS  grid         7 of 7 items passed, 178 s
   PASS  lvs          7 of 7 items passed, 236 s
   PASS  parasitics   3 of 3 items passed, 275 s
   PASS  electrical   13 of 13 items passed, 275 s
   FAIL  slack        34 of 36 items passed, 277 s
           fail hold/func/FF: -0.001388 ns (at least 0), scan_in[3] to u_rst_sync/reset$_DFF_P_/SI; 1 of 18717 endpoints miss, by 0.001388 ns in all
           fail hold/shift/FF: -0.001388 ns (at least 0), scan_in[3] to u_rst_sync/reset$_DFF_P_/SI; 1 of 18717 endpoints miss, by 0.001388 ns in all
   PASS  corners      11 of 11 items passed, 277 s
   PASS  macros       15 of 15 items passed, 313 s
   PASS  gatesim      24 of 24 items passed, 319 s
   PASS  power        4 of 4 items passed, 382 s
   PASS  rtl          7 of 7 items passed, 458 s
   PASS  drc          3 of 3 items passed, 626 s
   PASS  ir           2 of 2 items passed, 645 s
   PASS  routing      6 of 6 items passed, 680 s
   PASS  exceptions   3 of 3 items passed, 693 s
   PASS  constrained  19 of 19 items passed, 693 s
   PASS  clocks       16 of 16 items passed, 693 s
   PASS  sdc          21 of 21 items passed, 694 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL melaleuca_ipt (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in these runs because they ran in clones outside
the project's usual folder, where the locked files the check compares with
are not present; the project's copy of the limits is unchanged.
