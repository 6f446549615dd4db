Lane synthesis, first runs
==========================

One lane (``lane`` with its SRAM wrappers, Booth rows, compressor trees,
prefix adders and leading-one detectors) was synthesized alone to count its
cells and to see the delay of each of its 14 stages. All figures are
pre-placement estimates. They carry no wire load, the clocks are ideal, and the
SRAM timing rests on the typical-only Liberty of the fakeram macros.

Setup
-----

Synthesis used Yosys 0.69 in build/lane/synth/ (scratch, not kept in the
repository):

* ``read_slang --top lane`` of rtl/melaleuca_pkg.sv, clock_gate.sv, pipe_reg.sv,
  the five arithmetic modules, sram_beamspot.sv, sram_likelihood.sv and lane.sv,
  with the fakeram Liberty and the RVT SS sequential Liberty (for
  ``ICGx1_ASAP7_75t_R``) read as cell libraries;
* ``synth -top lane -flatten -noabc``;
* ``dfflibmap`` to ``DFFHQNx1_ASAP7_75t_L`` from the LVT SS sequential Liberty,
  with ``DFFHQx4``, the asynchronous, negative-edge and scan flip-flops excluded;
* ``abc`` with the flow's ``abc_speed.script`` on the LVT SS SIMPLE, AO, OA and
  INVBUF libraries, driver ``BUFx2_ASAP7_75t_L`` and 3.898 fF load, with the
  kit's usual cells excluded (``*x1p*``, ``*xp*``);
* tie cells, ``setundef -zero``, ``insbuf``.

Timing used OpenSTA (``sta``) on the mapped netlist at the SS corner (0.63 V,
100 C) with a 943 ps ideal clock, 30 ps setup and 8 ps hold uncertainty, 5%
early and late derates on cells and nets and 10% on the two SRAMs. Every lane
input arrives 100 ps after the clock from a ``BUFx2_ASAP7_75t_L``, as from the
registers of the replay and the table port, and every output is required
100 ps before the next edge. A stage's slack is the worst setup slack at the
D pins of the flip-flops that its clock gates drive.

Runs
----

======= ============================================== ================ ======= ========= ==================
run     RTL                                            mapping          cells   area um2  worst setup slack
======= ============================================== ================ ======= ========= ==================
1       Kogge-Stone adders, z0 - z in stage 1          ``abc -D 943``   20,502  2,814     -908 ps (stage 9)
2       as run 1                                       abc_speed        26,552  3,318     +165 ps (stage 5)
3       Han-Carlson adders                             abc_speed        26,250  3,287     +159 ps (stage 1)
4       z and z0 - z registered in stage 2             abc_speed        26,382  3,312     +160 ps (stage 5)
======= ============================================== ================ ======= ========= ==================

Run 1 failed by up to 908 ps in stage 9 (TNS -295 ns). Yosys's own ABC
script neither buffers nor sizes, so a high fanout stays on one small driver.
The worst path started at
the sign bit of ``var_xy`` in stage 8, which masks the other 74 bits for the
leading-one detector through one ``INVx1``, and the 33-bit adders of stage 4
had become ripples of ``MAJx2`` cells (-103 ps)::

    Fanout    Cap   Slew  Delay   Time   Description
        74   41.4  480.9  277.4  277.4 ^ _37060_/QN (DFFHQNx1_ASAP7_75t_L)
        77   45.4  444.7  345.5  622.9 v _18031_/Y (INVx1_ASAP7_75t_L)

Mapping with the flow's speed script, which buffers and sizes, closed every
stage (run 2). Run 3 replaced the Kogge-Stone carry trees by Han-Carlson trees,
which saved 300 cells and moved no stage by more than 45 ps. Stage 1 then
came out worst (+159 ps), on a path from ``in_set`` through the operand set
selection and the 17-bit ``z0 - z`` subtraction. Because the operand sets
come from the replay, across the floorplan, that work moved to stage 2, which
held only the beamspot data, and stage 2 also registers ``z`` for the
multipliers of stage 3 (run 4).

Stages of run 4
---------------

======= ================================================== ===== ===========
stage   content                                            flops setup slack
======= ================================================== ===== ===========
1       beamspot read, track class                         109   +543 ps
2       J0 to J3, z of the operand set, z0 - z             190   +193 ps
3       trees of bxy and l (carry-save)                    228   +198 ps
4       adders of bxy and l                                176   +205 ps
5       trees of dz, cxy, cz and l2, adder of dxy          447   +160 ps
6       adders of dz, cxy, cz and l2, magnitude of dxy     277   +196 ps
7       trees of var_xy and var_z, magnitude of dz,        360   +291 ps
        lg of dxy
8       variance adders, lg of dz                          178   +213 ps
9       lg of the variances                                46    +284 ps
10      log significances                                  28    +413 ps
11      bins (likelihood address)                          18    +793 ps
12      likelihood read                                    10    +835 ps
13      entry of the track class                           23    +500 ps
14      sort key                                           24    +744 ps
======= ================================================== ===== ===========

The SRAM paths have room. The beamspot macro reaches its first flip-flop with
573 ps to spare and the likelihood macro with 500 ps (218 ps clock to output
plus 10%, then the hold multiplexer). The macro inputs have 589 ps and 598 ps.
ABC relaxes every path up to the delay of its worst one when it recovers area,
so stages 2 to 9 all sit between 160 and 291 ps. Those figures show the margin
that the mapping left, not the depth of each stage. The worst path (stage 5,
the squarer ``l * l``) is 738 ps long with 19 cells.

Cells
-----

============================= ====== =========
cells of run 4                count  area um2
============================= ====== =========
flip-flops (``DFFHQNx1``)     2,337  681
clock gates (``ICGx1``)       80     21
buffers                       3,184  246
inverters                     1,819  80
other logic                   18,960 2,283
SRAM macros                   2
total                         26,382 3,312
============================= ====== =========

Two lanes come to about 52,800 cells against the 40,000 planned for them. The
3,184 buffers come from the speed script, and placement repair will change
that figure.

Not checked
-----------

Wires, clock skew and scan replacement are not in these figures, and hold
was not judged (23 ps at the likelihood macro input with ideal clocks). RVT
and SLVT mappings were not tried. The cell count above the plan is open for
the lead.
