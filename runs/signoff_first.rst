First sign-off run on the routed block
======================================

The routed database of ``runs/routing.rst`` (``build/flow/final.odb`` and
``final.gds``, RTL of commit ``ef9fd49``, ``CONE_TRACKS`` = 10, detailed
routing with 0 violations) was judged by the sign-off command in three runs
of its own, one for each group that needs the layout, so that the groups ran
side by side:

.. code-block:: none

   signoff run signoff/melaleuca_ipt.toml --only timing --out build/signoff/timing
   signoff run signoff/melaleuca_ipt.toml --only decks  --out build/signoff/decks
   signoff run signoff/melaleuca_ipt.toml --only layout --out build/signoff/layout

The function group (lock, design, bench, coverage, mutants) passed on the
RTL of commit ``4705509`` and later, whose AHB slave no longer raises a
request from a data phase that meets ``hresetn``; the routed netlist still
has the earlier slave, and the next rebuild takes the fix. Gate-level simulation and the logic group (size, equivalence,
RTL match, structure, crossings) were not run in this pass, nor were the
project checks (rebuilt, levels, goals, faults, record). The SRAM timing
rests on the typical-only Liberty of the macros, so every slack that touches
them is an estimate.

Results by class
----------------

================= ========= ===========================================================
class             verdict   what failed
================= ========= ===========================================================
setup             fail      func SS: -10.6 ps, 3 of 18,500 endpoints
hold              fail      func and shift FF: -5.0 ps, 5 of 18,248 endpoints
electrical        fail      slew at SS: 20 pins, worst 381.7 ps against 320
clocks            fail      clock-pin slew at TT: 45 of 8,621 pins, worst 99.4 ps
                            against 60; port skew passes
parasitics        fail      three clock trunk nets without parasitics
routing           pass      0 router markers, no open, short or wire outside the die
drc               fail      M6.W.2 (63 markers), V7.M7.EN.1 (14) in 72 of 357 windows
lvs               pass      metal traced to every pin; macros as LEF black boxes
placement, grid,  pass
macros
antenna           N/A       the kit has no antenna rules
power, ir         error     the final netlist does not load
sdc, constrained, pass
exceptions,
corners
function          pass      in CI: bench 12 runs, coverage 98.8%/98.5%, mutants 29/30
logic, gatesim    not run
================= ========= ===========================================================

Figures: die 32,864 um2, core 31,307 um2, standard-cell area 10,451 um2,
signal wire 575,000 um, 37,236 timed endpoints, 12 exceptions.

Causes
------

**Trunk names.** The clock tree stage created the three trunk buffers and
their output nets under the same names, ``clk_trunk_0`` to ``clk_trunk_2``.
OpenROAD accepts that, but a Verilog module cannot hold an instance and a net
of one name, so the netlist that the sign-off command writes does not load::

    ERROR: Cannot add cell `\clk_trunk_0' because a signal with the same name
    was already created at .../layout/final.v:68662.7-68662.18!

and the parasitics of the three nets are not read::

    fail SS: 3 of 76120 loaded nets have no or partial parasitics (unrouted or
    open?): clk_trunk_0, clk_trunk_1, clk_trunk_2

This stopped power and IR, failed parasitics, and probably shifted the clock
arrivals behind the trunk. ``flow/cts.tcl`` now names the buffers
``clk_trunk_buffer_N``; the database has to be rebuilt from the clock tree on.
The project's own netlist simulations fail on the same netlist and pass on a
copy with the nets renamed (``tests/netlist/README.rst``).

**Setup.** The three endpoints are in lane 0 stage 5, as at every stage of the
flow::

    fail setup/func/SS: -0.010639 ns (at least 0),
    u_lane0/u_stage4/q[128]$_DFF_P_/QN to u_lane0/u_stage5/q[182]$_DFF_P_/D;
    3 of 18500 endpoints miss, by 0.02178 ns in all

The path spends about 150 ps in a string of buffers that synthesis left on one
stage 4 register with a high fanout (``runs/routing.rst``). Duplicating that
register in the RTL, or letting the flow clone it, removes the string.

**Hold.** The worst endpoint is the scan input (``SI``) of a lane 0 stage 6
register fed by a stage 8 register, a short chain link (-5.0 ps). The other
four are hold registers of SRAM wrappers (lane 0 likelihood table, both event
buffers, -1.8 to -0.3 ps) and one lane 0 stage 7 register (-0.1 ps), all at FF
and the same in both modes. The flow repaired hold at FF with a 5 ps margin
on global-route parasitics; extraction after detailed routing took that
margin.

**Clock-pin slew.** 45 clock pins behind lane 0 stage 7 gates see 99 ps at TT
against the kit's 60 ps. A gate there drives flops spread over its stage.

**DRC.** Both rules are broken at the power grid: the M6.W.2 markers are
1.54 um tall, the height of an M8 strap, at the M5 strap positions, that is
at the stacked vias from the M5 straps to the M8 straps, whose M6 and M7
landing shapes are wider than the layers allow::

    fail rule/M6.W.2: 63 of 'Max. vertical width of M6 : 640nm' at (90.56, 26.16)
    fail rule/V7.M7.EN.1: 14 of 'Min. enclosure of V7 by M7 on at least two
    opposite sides : 11nm' at (90.75, 28.58)

The grid needs M6 and M7 straps, or a via rule that keeps the landing shapes
within the layers' widths, between M5 and M8.


Whole run on the renamed database
---------------------------------

The three trunk buffers were then renamed in ``final.odb`` by a one-off
openroad session, and the DEF, netlist and GDS written again
(``runs/routing.rst``). That patch is not part of the flow: the committed
``flow/cts.tcl`` names the buffers apart, so a rebuild from the clock tree
gives the same names without it. A whole run,
``signoff run signoff/melaleuca_ipt.toml --out build/signoff/full``, then gave
SIGNOFF FAIL with these changes against the runs above:

================= ========= ===========================================================
class             verdict   result
================= ========= ===========================================================
parasitics        pass      every loaded net annotated
power             pass      34.45 mW at the workload, 26.93 mW of it the SRAM estimate
ir                pass      2.12% (14.8 mV) against 2.5%
gatesim           fail      ``test=async`` on the synthesized and final netlists: the
                            ``hresetn`` write trial that commit ``4705509`` fixed in
                            the RTL after these netlists were made
equiv, rtl        fail      scan is not declared under ``[[inserted]]``; ``rtl`` also
                            compares against the later AHB slave
structure         fail      9 unread inputs without an ``[[allow]]`` entry
crossings         fail      252 crossings without a ``[[crossing]]`` entry
record            error     no ``runs/signoff.csv`` yet
goals, size       pass
================= ========= ===========================================================

Setup, hold, clocks, electrical and DRC read as in the runs above. The slew
pins are ``u_buf_a`` write-data nets with two loads about 110 um apart. Every
failing item stands in ``signoff/pending`` with its figure. The power and IR
figures rest on a database patched outside the flow and on the typical-only
SRAM estimate, so they are estimates until the rebuild.
