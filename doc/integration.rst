Melaleuca-IPT integration
=========================

``melaleuca_ipt`` is delivered as a hard macro, hardened flat on ASAP7 with
its six SRAM macros inside. It has two clocks (``clk`` and ``hclk``), one
supply domain (``VDD`` and ``VSS`` on M9) and sixteen scan chains. The
processor carries two instances, and both use the same views. The ports and
their behaviour are given in :doc:`interface`, and the function in
:doc:`specification`.

Unless a figure names another run, it comes from run F2 (commit ``5ade2f0``,
RTL ``7603fbc``), recorded in *Full sign-off run on the routed block*. Run
F3 (*Closure of the frozen RTL*) built the fixed outline given below and
supersedes F2 where this page names it. Run F7 (*Closure of the frozen
RTL*, Run F7; commit ``963bd05``) is the signed-off database of release 1.0:
``SIGNOFF PASS`` in every group. Release 1.1 (commit ``32e1b0d``) is
signed off by run F9, a clean rebuild whose databases are bit-identical to
those of run F8 (*Closure of the frozen RTL*, Run F8 and Run F9); it is the
first release with every bus's pins in index order. Where this page gives
an F7 or F8 figure, it replaces the earlier ones, and the F8 figures are
F9's.

Views
-----

``make views`` writes the hand-off views of the final database into
``build/views/`` and reads each one back with the tool that takes it. The
target is defined in ``flow/views.mk``, with its scripts in ``flow/views/``.
It never starts the flow, so ``make final`` (or ``make signoff``) must have
built ``build/flow/final.odb`` and ``build/flow/final.gds`` first.
``VIEWS_ODB`` and ``VIEWS_GDS`` name another database and GDS, and
``VIEWS=DIR`` another output folder. ``VIEWS_PARASITICS=placement`` replaces
extraction with the placement estimate to try the target on an unrouted
database, and views made that way are never handed off. Logs are kept in
``build/views/logs/``.

=============================== ================================================ ===============================
file in ``build/views/``        content                                          read back by
=============================== ================================================ ===============================
``melaleuca_ipt.gds``           the final GDS, with the SRAMs as empty cells     KLayout, against the LEF
                                of their macro names
``melaleuca_ipt.v``             the final netlist, taps and fill left out        OpenSTA, with the SPEF and the
                                                                                 SDC of each mode
``melaleuca_ipt_pg.v``          the same netlist with ``VDD`` and ``VSS``        not read back by the target
                                connections, for LVS at the top
``melaleuca_ipt.lef``           abstract: size, pins and obstructions            OpenROAD, against the database
``melaleuca_ipt_SS.lib``,       timing model of the ``func`` mode at SS, TT and  OpenSTA, with the netlist
``melaleuca_ipt_TT.lib``,       FF, one corner loaded in each session
``melaleuca_ipt_FF.lib``
``melaleuca_ipt.spef``          extracted parasitics of the routed block         OpenSTA, with the netlist
``melaleuca_ipt_func.sdc``,     constraints of both modes, written out after     OpenSTA, with the netlist and
``melaleuca_ipt_shift.sdc``     the clock tree has been measured                 the SPEF
=============================== ================================================ ===============================

The read-back of the LEF checks that the abstract is a block as large as
the die, that its pins are exactly the block's ports, each on its edge and
layer as in the database, with ``VDD`` and ``VSS`` on M9, and that M1 to M7
are obstructed over the whole die and M9 is not. KLayout checks that the GDS
has the single top cell ``melaleuca_ipt`` and spans exactly the die. OpenSTA
times the netlist with the SPEF and each mode's SDC on the SS views, and
fails when the SDC constrains nothing. It also reads each Liberty file
against the netlist's ports and requires timing arcs and the estimate
mark.

The platform's extraction rules hold a single process corner, so one SPEF
serves every timing corner. The corners of the Liberty are those of the
standard-cell views: SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
0 C). The SRAM macros have a typical view only, which is read into every
corner, so each Liberty file is an estimate and says so in its library
comment. The models are written with the clock ports undriven, because
OpenROAD's ``write_timing_model`` would count their driving cell (about
25 ps) into every arc, and the top's tree drives them.

The committed constraints source a helper of the installed sign-off command,
which places the port budgets against the built tree during the session (see
`Clock insertion and port budgets`_). The SDC views are written from the
routed database with every reference pin resolved, so they can be read
without that helper. They serve timing the block's netlist with its SPEF,
either alone or inside a flat run of the top (read the SPEF with
``read_spef -path`` for each instance).

``make signoff`` of run F3 built every view from its final database and read
each back: the LEF at 202.824 x 162.27 um with 375 signal pins on M4 and M5
and the supplies on M9, the GDS with top cell ``melaleuca_ipt`` spanning the
die, the three Liberty files with 612 timing groups each, and the netlist
timed with its SPEF at setup +3.0 ps and hold +16.2 ps at SS in ``func``
(*Closure of the frozen RTL*, Sign-off of F3).

Outline and pins
----------------

The outline is fixed by ``flow/floorplan.tcl``. The core is 3,676 sites by
585 rows (198.504 x 157.950 um), and a margin of 2.160 um on every side
holds the pins and nothing else. The die is therefore 202.824 x 162.270 um
(32,912.3 um2, 1.2499 wide to 1 tall).

Horizontal pins are on M4 and vertical pins on M5, at least two tracks apart,
in the order listed below. The spans follow from the macro positions in the
floorplan script, 3 um clear of the macro beside each end, and are given for
the block placed in R0. The LEF gives the exact pin shapes. Within a group
the bits stand in index order from commit ``0ff5f07`` on, release 1.1
among them (x rising on the north and south edges, y rising on the west and
east edges), and
``scripts/check_floorplan.py`` fails a bus that does not. Builds before it,
release 1.0 among them, placed the bits in an order of their own (*Closure
of the frozen RTL*, Pin order and rebuilds). Take every pin position from
the LEF of the build whose GDS the top uses.

====== ===== ===================================================== ====== ==============================
edge   layer ports                                                 pins   span (um, from the die's
                                                                          lower-left corner)
====== ===== ===================================================== ====== ==============================
west   M4    ``clk``, ``rst_n``, ``trk_valid``, ``trk_header``,    135    y from about 52.0 to 110.3,
             ``trk_last``, ``trk_data``, ``trk_ovf_event``,               between the event buffers
             ``trk_ovf_cone``
north  M5    ``vtx_valid``, ``vtx_tag``, ``vtx_z``, ``vtx_zvar``   41     x from 79.9 to 121.1, between
                                                                          the lane 0 tables
east   M4    ``res_valid``, ``res_empty``, ``res_cone``,           66     y from about 89.2 to 157.1,
             ``res_pass``, ``res_sum``, ``res_order``                     above the lane 1 likelihood
                                                                          table
south  M5    ``hclk``, ``hresetn``, ``ahb_sel``, ``ahb_trans``,    99     x from 79.9 to 180.9, between
             ``ahb_write``, ``ahb_size``, ``ahb_burst``,                  the lane 1 tables
             ``ahb_prot``, ``ahb_ready``, ``ahb_addr``,
             ``ahb_wdata``, ``ahb_readyout``, ``ahb_resp``,
             ``ahb_rdata``
south  M5    ``scan_en``, ``scan_mode``, ``scan_in``,              34     x from 38.4 to 57.2, between
             ``scan_out``                                                 ``u_buf_b`` and the lane 1
                                                                          beamspot table
====== ===== ===================================================== ====== ==============================

``res_order`` is 40 bits wide at the built ``CONE_TRACKS`` of 10, so the
east edge holds 66 pins and the block 375.

Routing over the block
----------------------

Inside the block, M1 carries the cells and, with M2, their supply rails.
Signals route on M2 to M7 and clocks on M4 to M7, and M5 to M7 also carry
grid straps. M8 and M9 carry only the block's grid. Run F2 routed 512,684 um
of signal wire on M2 to M7 and none on M8 or M9.

The abstract obstructs M1 to M8 over the whole die. M9 holds only the
supply pins and is left open around them, so that the top's grid can reach
them. The top must route no signal over the block, and its shapes on M9 over
the block are limited to its grid and the connections to those pins. Signals
reach the pins from outside the edge, on the pin's own layer.

Power
-----

``VDD`` and ``VSS`` are the block's only supply pins, both on M9. The M9
straps run vertically, 1.6 um wide, a ``VDD`` and ``VSS`` pair 1.6 um apart
every 20 um, with an offset of 4.0 um in ``flow/pdn.tcl``. The M8 straps
beneath them have the same width and pitch and run horizontally. They are
not pins. The lower straps and the SRAM grids are described in
:doc:`specification`, section Floorplan.

The top's grid must connect to every M9 strap of both nets. It can do so from
the layer above (V9 to straps on Pad across the block) or by continuing the
block's M9 straps at the same positions beyond the edge. The block has one
voltage domain and is always on. The netlist ``melaleuca_ipt_pg.v`` carries
the supply connections that the top's LVS needs.

Static IR drop
~~~~~~~~~~~~~~

The specification limits the static IR drop to 2.5% on each rail, from the
supply to the cells. The block's own drop is measured at TT (0.7 V) from its
M9 pins to its cells, with every M9 pin shape held at the supply, the
workload's activity (34.52 mW in all in F8) and each SRAM taken at 1.5 mW. Drops at
the two levels add, so the top's grid may drop only the remainder between
its supply and the block's M9 pins.

===== ======================= =========================== ======
rail  inside the block        left to the top (of 2.5%)   run
===== ======================= =========================== ======
VSS   1.59% (11.1 mV)         0.91% (about 6.4 mV)        F8
VDD   1.66% (11.6 mV)         0.84% (about 5.9 mV)        F8
===== ======================= =========================== ======

A strap that the top leaves unconnected, or feeds from one end only, raises
the block's own drop above these figures.

Clocks
------

========= ====== ========= ======================================================
clock     edge   period    domain
========= ====== ========= ======================================================
``clk``   west   943 ps    link, buffers, replay, lanes, sorter, combiner
``hclk``  south  4.0 ns    AHB-Lite slave, asynchronous to ``clk``
========= ====== ========= ======================================================

In the ``shift`` mode both clocks run at 5.0 ns. The handshake between the
domains relies on an ``hclk`` period of at least four ``clk`` periods (4.24
at the periods above), so ``hclk`` must not be run faster than that
(:doc:`specification`, section Halt, configuration and tables).

Clock insertion and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock enters at its pin and feeds its own tree, and the pipeline
registers of ``clk`` sit behind clock gates (:doc:`specification`, section
Clocking). The mean insertion delay from the pin to the registers is as
follows.

========= ================= =========== =====================================
clock     SS                TT          FF
========= ================= =========== =====================================
``clk``   331.8 ps (F2)     253.7 ps    205.2 ps (C2, placed database,
                            (R4, F3)    estimated wires)
``hclk``  193.4 ps (C2,     126.8 ps    112.9 ps (C2, placed database,
          placed database,  (R4, F3)    estimated wires)
          estimated wires)
========= ================= =========== =====================================

Run F2 recorded the extracted insertion at SS only. The Liberty views give
the insertion of both clocks at all three corners for the hand-off database.

The SDC counts every port budget from the mean arrival of the port's clock
at the block's registers, not from the clock pin. Each input and output
delay is set with ``-reference_pin`` on the register clock pin nearest that
mean, so an input budget of 613 ps means that the data must reach the pin no
later than 613 ps after the clock edge reaches the block's registers, which
is 331.8 ps after it reaches ``clk`` at SS (F2). Every register on a port
path lies within 29.0 ps of its clock's mean for ``clk`` and 14.0 ps for
``hclk`` (F2, limits 47.15 ps and 200 ps).

The budgets therefore hold at the top only if the block's registers are
clocked together with the registers outside that launch and capture its
ports. The top's tree must reach the block's ``clk`` and ``hclk`` pins
earlier than its own sinks by the block's insertion delay. The Liberty
carries that delay as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs on both clock pins, which OpenROAD's clock tree synthesis reads for a
macro unless it is run with ``-no_insertion_delay``. A top that clocks the
block's pin together with its own registers moves the block's registers
331.8 ps late at SS. The result outputs then keep only about 48 ps of their
380 ps outside, and the inputs need about 332 ps of hold delay. The block's insertion delay also scales
between corners unlike the top's own tree (331.8 ps at SS in F2 against
205.2 ps at FF in C2), so a balance made at one corner leaves skew at the
others, which the top times with the Liberty of each corner.

The budgets of the ``func`` mode are these (``constraints/func.sdc``).

========================================== ======== ================ ================
ports                                      clock    input max / min  output max / min
========================================== ======== ================ ================
``trk_valid``, ``trk_header``,             ``clk``  613 / 0 ps
``trk_last``, ``trk_data``, ``rst_n``
``trk_ovf_event``, ``trk_ovf_cone``        ``clk``                   613 / 0 ps
``vtx_*``                                  ``clk``  425 / 0 ps
``res_*``                                  ``clk``                   380 / 0 ps
``ahb_*`` inputs, ``hresetn``              ``hclk`` 2.0 ns / 0
``ahb_readyout``, ``ahb_rdata``,           ``hclk``                  2.0 ns / 0
``ahb_resp``
``scan_in[0]`` to ``[14]``,                ``clk``  300 / 0 ps       300 / 0 ps
``scan_out[0]`` to ``[14]``
``scan_in[15]``, ``scan_out[15]``          ``hclk`` 2.0 ns / 0       2.0 ns / 0
``scan_en``, ``scan_mode``                          case analysis 0
========================================== ======== ================ ================

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loads
10 fF. Both clocks carry 30 ps of setup and 8 ps of hold uncertainty, cells
and nets have 5% derates early and late, and the SRAMs 10%. Paths between
``clk`` and ``hclk`` are bounded to 943 ps without clock latency and have no
hold check. In the ``shift`` mode (``constraints/shift.sdc``) both clocks run
at 5.0 ns, ``scan_en`` and ``scan_mode`` are held at 1, and every scan port
has 2.0 ns in and out against its chain's clock. The functional budgets are
the same as in ``func``.

Liberty
~~~~~~~

The Liberty views describe the ``func`` mode. Every port of the block is
registered at the edge, and ``ahb_readyout`` and ``ahb_resp`` depend on
registers only, so no arc runs from an input to an output.

============================================== ================================= ==========
pins                                           arcs                              related to
============================================== ================================= ==========
``clk``, ``hclk``                              clock pin with
                                               ``min_clock_tree_path`` and
                                               ``max_clock_tree_path``
                                               (insertion delay)
``trk_valid``, ``trk_header``, ``trk_last``,   ``setup_rising``, ``hold_rising`` ``clk``
``trk_data``, ``rst_n``, ``vtx_*``,
``scan_in[0]`` to ``[14]``
``hresetn``, ``ahb_*`` inputs,                 ``setup_rising``, ``hold_rising`` ``hclk``
``scan_in[15]``
``trk_ovf_*``, ``res_*``,                      ``rising_edge`` (clock to output) ``clk``
``scan_out[0]`` to ``[14]``
``ahb_readyout``, ``ahb_rdata``, ``ahb_resp``, ``rising_edge`` (clock to output) ``hclk``
``scan_out[15]``
``scan_en``, ``scan_mode``                     none (constant in ``func``,
                                               ``scan_mode`` unread)
============================================== ================================= ==========

Each arc runs from the clock pin, so it already contains the insertion delay
to its register and the register's offset from the mean. The arcs contain no
clock uncertainty and no OCV derate, which ``write_timing_model`` leaves
out, so the top applies its own. Setup and hold values, clock-to-output
delays and pin capacitances are to be read from
``build/views/melaleuca_ipt_SS.lib``, ``_TT.lib`` and ``_FF.lib``. None has
been recorded from a run yet.

Resets
------

Each domain has its own reset, and a reset of one domain alone leaves the
other running (:doc:`interface`, section Resets).

=========================== ====================================== ======================================
                            ``rst_n``                              ``hresetn``
=========================== ====================================== ======================================
domain                      ``clk``                                ``hclk``
polarity and timing         active low, asserted and released      active low, asserted and released
                            synchronously to ``clk``, 613 ps       synchronously to ``hclk``, 2.0 ns
                            input budget                           input budget
inside the block            registered once (``u_rst_sync``) and   registered once (``u_hrst_sync``) and
                            used as a synchronous reset            used as a synchronous reset
returns to reset            buffers, valid bits, pending vertex,   slave registers (``CTRL.HALT`` set),
                            status counters                        handshake state
keeps                       shadow configuration, tables, halt     staging register, and the ``clk``
                            request                                domain's shadows
first transfer accepted     a link word or vertex strobe sampled   an address phase sampled at the first
                            at the first ``clk`` edge at which     ``hclk`` edge at which ``hresetn`` is
                            ``rst_n`` is sampled high              sampled high
=========================== ====================================== ======================================

Because every register is reset synchronously, a reset takes effect only
while its clock runs. Each reset is registered once, not synchronized, so
the processor and the AHB fabric must assert and release it from a register
on its own clock.
A reset of one domain alone can be as short as one cycle of its clock, and
the testbench applies resets of one and two cycles across table accesses.

At power-up both resets must be low together with both clocks running, since
the synchronizers between the domains are cleared by neither reset and take
their state from registers that are. The four-state simulation of the final
netlist (run F2) holds ``rst_n`` low for 24 ``clk`` cycles and ``hresetn`` for
6 ``hclk`` cycles and finds no unknown control output afterwards. Shorter
power-up resets have not been simulated.

No port accepts a transfer while the logic behind it is in reset. The
overflow strobes and ``res_valid`` stay low while the ``clk`` domain is in
reset, and the slave in reset ignores every transfer and drives
``ahb_readyout`` high and ``ahb_resp`` OKAY. After ``rst_n`` the link waits
for a header with ``first`` set, and a vertex strobe is accepted as a
transfer but then dropped and counted, because both buffers are empty. An AHB access that
needs the ``clk`` domain (a table access, a counter read or a commit) ends
with ERROR until ``STATUS.CLK_RESET`` reads 0, which is at most four ``hclk``
cycles after ``rst_n`` is released when no access is in progress.

Host sequence
-------------

Configuration and tables are written only while the block is halted
(:doc:`interface`, sections Register map and Wait states and responses).
``CTRL.HALT`` is set by ``hresetn``, so the block starts halted, and the
shadow configuration holds no defined value until the first commit. The host
proceeds as follows.

#. Write ``CTRL`` = 0x1 to halt a running block. Once the request has
   crossed into the ``clk`` domain, that domain drops new events and
   vertices and lets the active replay finish.
#. Read ``STATUS`` until ``HALTED`` reads 1 and ``CLK_RESET`` reads 0. The
   pipeline drains only on link words, so the link must keep delivering
   words (filler words outside an event serve) until ``HALTED`` is set.
#. Load the beamspot tables (``BS0``, ``BS1``) and the likelihood tables
   (``LR0``, ``LR1``), entry by entry. Every word of an entry is written, and
   the write to its last word writes the whole entry into the SRAM, with
   wait states for the handshake.
#. Write ``BEAM_VAR`` and ``THRESH0`` to ``THRESH2``.
#. Write ``CTRL`` = 0x2. The slave commits the configuration into the
   ``clk`` domain's shadows, with wait states until they are loaded, and then
   clears ``HALT``. A host that reads back before the release writes
   ``CTRL`` = 0x3 and later ``CTRL`` = 0x0.
#. Events are accepted from the next header with ``first`` set.

A configuration or table write while the block is not halted ends with ERROR
and changes nothing. After ``hresetn`` the block halts, the configuration
registers read 0 while the shadows keep the old values, and the staging
register may hold the data of a write cut by the reset. The host therefore
writes the configuration, and every word of an entry it was loading, again
before it commits and releases.

Scan
----

Every flip-flop is an ``SDFH`` scan flip-flop, and the flow stitches sixteen
chains by placement after global placement.

================= ========================================================================
port              use
================= ========================================================================
``scan_en``       1 while shifting. It selects ``SI`` on every scan flip-flop and holds
                  every clock gate open through its test enable. 0 in functional operation
                  and during capture.
``scan_mode``     not read inside the block. It is 0 in functional operation and 1 for
                  the whole test, as the constraints assume.
``scan_in[i]``    input of chain ``i``
``scan_out[i]``   output of chain ``i``
================= ========================================================================

Chains 0 to 14 hold the ``clk`` registers and chain 15 the ``hclk``
registers, so no chain mixes the clocks and each chain shifts on its own
clock. The ``clk`` registers are cut into 15 slices from west to east, which
differ by at most one register, and each slice runs up and back so that both
of its ends lie at the south edge. No chain ends on the first stage of a
synchronizer. The longest chain holds 564 registers (F2), and the scan shift
simulation of the final netlist shifted 628 cycles at 5.0 ns through every
chain (F2). The length of each chain was not recorded in F2. ``SDFH`` has
only an inverted output, so every register inverts, and the tester must take
the inversion count of each chain from the netlist.

Shifting is timed by the ``shift`` mode at 5.0 ns (F2: setup +670 ps). Since
``scan_mode`` is not read, capture is the functional logic and is timed by
the ``func`` mode.

Estimates
---------

The following figures and views rest on an estimate.

* The SRAM macros have a typical Liberty view only (218 ps clock to output),
  which every corner reads. Every Liberty view of the block, and every slack
  inside the block on a path through an SRAM, is an estimate. Sign-off
  derates the SRAMs by 10% to allow for it.
* The macro power (26.93 mW of the 34.09 mW at TT in F2) comes from that
  Liberty, and the IR drop takes each SRAM at 1.5 mW.
* The SRAMs are black boxes in DRC and LVS. The kit has no layout for them,
  so the GDS holds empty cells of their names, and LVS takes them from their
  LEF. The top's DRC and LVS see them the same way.
* The SRAMs are simulated with the project's own models in ``sim/``, because
  the kit's models are stubs or OR their writes.
* The insertion delays of run C2 quoted above were measured on the placed
  database with estimated wires.
* Hold inside the block is thin at FF: +2.4 ps in F8 (+11.1 at TT, +12.5
  at SS), on the path from the port ``scan_in[0]`` to the reset
  synchronizer's scan input, and setup at SS is +5.5 ps. Timed alone, with the
  Liberty's port figures, the top sees none of that margin's inside paths;
  a flat timing run of the top with the block's netlist and SPEF shows
  whether the top's own clock and extraction take it below zero.
