Runs
====

Each row is one run of the flow on the whole block at 943 ps. Slack is at the
SS corner (0.63 V, 100 C) with the constraints of constraints/func.sdc; before
the clock tree the clocks are ideal and the wires are estimated from the
placement. SRAM timing rests on the typical-only Liberty of the fakeram
macros, so every slack here is an estimate. Overflow and DRC count wait for
routing. Area is the design area with the macros. From C1 on the clocks are
propagated through the built tree, and hold is the worse of SS and FF. G1 is
timed on global route parasitics, F1 on extracted ones, one corner a session.
The DRC count of F1 is the router's. From S3 on the flow has the grid of
``runs/power_grid.rst`` and the clock tree changes of ``runs/clock_tree.rst``
(section Leaf nets); P6 placed 67,788 cells, and G2 repaired with 12 ps of
hold margin. From P7 on the outline is the fixed one of the specification,
and R and E rows are timed on extracted parasitics at SS and FF. P7 to E3 and
P8 to E4 are two whole runs of the flow from an empty ``build/``, the second
(run F3) with the closure changes of ``closure.rst``; P9 to F4 is run F4,
with the grid that feeds every rail end (commit ``a10098f``); P10 to F5 is
run F5, a clean rebuild of commit ``67ff68f``; P11 to F6 is run F6, a clean
rebuild of commit ``6e78ae3`` (slew at FF failed on scan-enable nets); P12 to
F7 is run F7, a clean rebuild of commit ``f5361a6`` through the route, with
the ECO stage and what follows at ``963bd05``; P13 to F8 is run F8, a
clean rebuild of commit ``0ff5f07`` (pins in index order) through the
route, with the ECO stage and what follows at ``32e1b0d``; F9 is run F9,
a clean rebuild of ``32e1b0d`` whose every stage is bit-identical to F8's
(its P, C, G, R and E rows equal F8's and are not repeated). X rows are the
functional ECO of ``eco.rst`` on F9's final database, with the patched RTL
of ``eco/threshold.patch`` (their DRC count is the deck's). F10 is run F10,
a clean rebuild of ``315b62a`` whose final database of release 1.1 is
bit-identical to F9's (its earlier rows are not repeated), and X8 is the
ECO that F10 made on it, release 1.2. C11 to F11 are run F11, release 1.3:
a clean build from synthesis of ``3354dc9`` (the threshold test and the
staging change in the sources), whose sign-off ran at ``f1efe1e`` in the
same build. The TNS of R5
to R9 was not kept, and the ECO reruns F4b and F5b are in
``closure.rst``.

===== ========== ================== ========= ======== ========= ========== ===== ========== ============================
run   RTL        stage reached      WNS (ps)  TNS (ps) hold (ps) overflow   DRC   area um2   record
===== ========== ================== ========= ======== ========= ========== ===== ========== ============================
S1    1fe67c8    synthesis                                                         16,421     block_synthesis.rst
P1    1fe67c8    placement, repair  +47.6     0        -6.8      not routed       17,395     block_placement.rst, run 1
P2    1fe67c8    placement, repair  +43.6     0        +21.1     not routed       17,421     block_placement.rst, run 2
P3    1fe67c8    placement, repair  +50.2     0        +20.6     not routed       17,680     block_placement.rst, run 3
S2    ef9fd49    synthesis                                                         15,798     block_synthesis.rst
P4    ef9fd49    placement, repair  +50.2     0        +20.6     not routed       16,998     block_placement.rst, run 4
P5    ef9fd49    placement, repair  +34.2     0                  not routed       17,131     block_placement.rst, run 5
C1    ef9fd49    clock tree, repair -22.6     -214     +9.5      not routed       17,867     clock_tree.rst
G1    ef9fd49    global route       -41.7     -185     +1.4      0                17,888     routing.rst
F1    ef9fd49    routed, final      -10.6     -22      -5.0      0          0     17,888     routing.rst
S3    7603fbc    synthesis                                                         15,847     this table
P6    7603fbc    placement, repair  +50.5     0                  not routed       17,064     this table
C2    7603fbc    clock tree, repair -36.3     -610     +9.6      not routed       17,909     clock_tree.rst
G2    7603fbc    global route       +7.7      0        +5.7      0                17,982     this table
F2    7603fbc    final, sign-off    +8.9      0        +3.2      0          0     17,821     signoff_full.rst
P7    7603fbc    placement, repair  +50.2     0                  not routed       17,067     closure.rst
C3    7603fbc    clock tree, repair +9.6      0        +9.8      not routed       18,009     closure.rst
G3    7603fbc    global route       +7.9      0        +2.0      0                18,143     closure.rst
R3    7603fbc    routed             +4.5      0        -0.7      0          0     18,143     closure.rst
E3    7603fbc    ECO                +4.5      0        +3.2      0          0     18,143     closure.rst
P8    7603fbc    placement, repair  +50.1     0                  not routed       17,068     closure.rst
C4    7603fbc    clock tree, repair -20.9     -49      +9.9      not routed       17,980     closure.rst
G4    7603fbc    global route       +4.5      0        +7.0      0                18,145     closure.rst
R4    7603fbc    routed             -8.0      -8       -1.7      0          0     18,145     closure.rst
E4    7603fbc    ECO                +3.0      0        +1.4      0          0     18,145     closure.rst
F3    7603fbc    final, sign-off    +3.0      0        +0.7      0          0     18,145     closure.rst
P9    7603fbc    placement, repair  +50.1     0                  not routed       17,072     closure.rst
C5    7603fbc    clock tree, repair -18.7     -60      +9.9      not routed       18,023     closure.rst
G5    7603fbc    global route       +1.8      0        +5.3      0                18,175     closure.rst
R5    7603fbc    routed             -10.6              +4.6      0          0     18,175     closure.rst
E5    7603fbc    ECO                +2.1      0        +4.6      0          0     18,175     closure.rst
F4    7603fbc    final, sign-off    +1.6      0        +4.6      0          0     18,175     closure.rst
P10   7603fbc    placement, repair  +50.2     0                  not routed       17,072     closure.rst
C6    7603fbc    clock tree, repair +5.9      0        +9.9      not routed       18,004     closure.rst
G6    7603fbc    global route       +5.1      0        +6.1      0                18,157     closure.rst
R6    7603fbc    routed             -12.7              -4.8      0          0     18,157     closure.rst
E6    7603fbc    ECO                +5.0      0        -1.6      0          0     18,157     closure.rst
F5    7603fbc    final, sign-off    +5.0      0        -1.4      0          0     18,157     closure.rst
P11   7603fbc    placement, repair  +54.6     0                  not routed       17,067     closure.rst
C7    7603fbc    clock tree, repair -15.8     -31      +7.1      not routed       18,031     closure.rst
G7    7603fbc    global route       +5.4      0        +6.1      0                18,167     closure.rst
R7    7603fbc    routed             +1.6               +3.3      0          0     18,167     closure.rst
E7    7603fbc    ECO                +2.2      0        +3.3      0          0     18,167     closure.rst
F6    7603fbc    final, sign-off    +1.2      0        +3.3      0          0     18,167     closure.rst
P12   7603fbc    placement, repair  +50.1     0                  not routed       17,185     closure.rst
C8    7603fbc    clock tree, repair -8.1      -50      +6.6      not routed       18,179     closure.rst
G8    7603fbc    global route       +9.9      0        +12.0     0                18,303     closure.rst
R8    7603fbc    routed             -23.7              +4.1      0          0     18,303     closure.rst
E8    7603fbc    ECO                +2.0      0        +4.1      0          0     18,303     closure.rst
F7    7603fbc    final, sign-off    +2.0      0        +4.1      0          0     18,303     closure.rst
P13   7603fbc    placement, repair  +50.8     0                  not routed       17,190     closure.rst
C9    7603fbc    clock tree, repair +0.8      0        +7.7      not routed       18,117     closure.rst
G9    7603fbc    global route       +6.6      0        +12.0     0                18,266     closure.rst
R9    7603fbc    routed             +5.5               -0.7      0          0     18,266     closure.rst
E9    7603fbc    ECO                +5.5      0        +2.4      0          0     18,266     closure.rst
F8    7603fbc    final, sign-off    +5.5      0        +2.4      0          0     18,266     closure.rst
F9    7603fbc    final, sign-off    +5.5      0        +2.4      0          0     18,266     closure.rst
X3    eco patch  ECO, sign-off      +5.5      0        +2.0      0          15    18,276     eco.rst
X6    eco patch  ECO, sign-off      +5.5      0        +2.0      0          15    18,276     eco.rst
F10   7603fbc    final, sign-off    +5.5      0        +2.4      0          0     18,266     eco.rst, release.rst
X8    eco patch  ECO, sign-off      +5.5      0        +2.45     0          0     18,276     eco.rst, release.rst
C11   3354dc9    clock tree, repair +8.1      0        +9.1      not routed       18,093     release.rst
G11   3354dc9    global route       +10.0     0        +12.0     0                18,233     release.rst
E11   3354dc9    ECO                +2.5      0        +2.4      0          0     18,233     release.rst
F11   3354dc9    final, sign-off    +2.5      0        +2.42     0          0     18,233     release.rst
===== ========== ================== ========= ======== ========= ========== ===== ========== ============================

.. figure:: placement.png

   Run P4 after placement with repair: macros grey, scan flops dark blue,
   other cells light blue.

.. figure:: layout.png

   Run F11, the final database of release 1.3: macros named and standard cells
   coloured by unit (``make image-final``).
