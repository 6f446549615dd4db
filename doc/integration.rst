Melaleuca-IPT integration
=========================

``melaleuca_ipt`` is delivered as a hard macro, hardened flat on ASAP7 with
its six SRAM macros inside. It has two clocks (``clk`` and ``hclk``), one
supply domain (``VDD`` and ``VSS`` on M9) and sixteen scan chains. The
processor carries two instances, and both use the same views. The ports and
their behaviour are given in :doc:`interface`, and the function in
:doc:`specification`.

This page describes release 1.3 (commit ``4a47c8c``), laid out from
synthesis by run F11. Run F11 is ``make final NUM_CORES=8`` on a clean
checkout of commit ``3354dc9``, followed in the same build by ``make signoff
SIGNOFF_ARGS=--record NUM_CORES=8`` at commit ``f1efe1e``, which added the
sign-off, the own checks and the views without building anything again.

The figures on this page are from run F11 and were measured on its final
database (``build/flow/final.odb``) by F11's sign-off, its own checks and the
read-back of its views, unless marked otherwise. Figures marked as estimates
rest on the typical-only Liberty of the SRAMs.

Views
-----

The hand-off views are written by ``make views`` (``flow/views.mk``,
scripts in ``flow/views/``) into ``build/views/``, from the final database
``build/flow/final.odb`` and the GDS ``build/flow/final.gds``, and each one
is read back with the tool that takes it. The target does not start the
flow, so ``make final`` (or ``make signoff``) must have built the database
and the GDS first. ``VIEWS_PARASITICS=placement`` replaces extraction with
the placement estimate to try the target on an unrouted database, and views
made that way are never handed off. Logs are kept in ``build/views/logs/``.

=============================== ================================================ ===============================
file in ``build/views/``        content                                          read back by
=============================== ================================================ ===============================
``melaleuca_ipt.gds``           the final GDS, with the SRAMs as empty cells     KLayout, against the LEF
                                of their macro names
``melaleuca_ipt.v``             the final netlist, taps and fill left out        OpenSTA, with the SPEF and the
                                                                                 SDC of each mode
``melaleuca_ipt_pg.v``          the same netlist with ``VDD`` and ``VSS``        OpenSTA, against the ports and
                                connections, for LVS at the top                  cells of ``melaleuca_ipt.v``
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
against the netlist's ports and requires timing arcs and the estimate mark.
Run F11 read the views back as follows.

======================================= ===================================================
view                                    read back in run F11
======================================= ===================================================
LEF                                     202.824 x 162.270 um, 375 signal pins on M4 and M5,
                                        each on its edge, ``VDD`` and ``VSS`` on M9,
                                        obstructions on M1 to M8
GDS                                     top cell ``melaleuca_ipt`` of 199 cells, spanning
                                        the die, the three SRAM cells without shapes
Liberty, SS, TT and FF                  377 pins and 612 timing groups in each file, each
                                        marked as an estimate
netlist, SPEF and ``func`` SDC at SS    setup +2.5 ps, hold +8.8 ps
netlist, SPEF and ``shift`` SDC at SS   setup +663.4 ps, hold +33.0 ps
netlist with supplies                   377 ports with ``VDD`` and ``VSS``, 78,024 cells as
                                        in the netlist without them
======================================= ===================================================

The read-back times SS only. The SDC views place the port budgets on the
register nearest the mean arrival at SS and FF together, while sign-off
places them at each corner alone, so their slacks can differ slightly from
those in `Timing inside the block`_. Each mode's SDC view names its own
reference pins. In F11's views, the ``func`` SDC names
``u_sorter/gen_level[2].gen_register.u_entries/q[168]$_DFF_P_/CLK`` for
``clk`` and ``u_ahb/u_commit_copy/q[2]$_DFF_P_/CLK`` for ``hclk``, and the
``shift`` SDC names ``u_link/word_data[96]$_DFF_P_/CLK`` for ``clk`` and
``_116373_/CLK`` for ``hclk``.

The platform's extraction rules hold a single process corner, so one SPEF
serves every timing corner. The corners of the Liberty are those of the
standard-cell views: SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
0 C). The SRAM macros have a typical view only, which is read into every
corner, so each Liberty file is an estimate and says so in its library
comment. The models are written with the clock ports undriven, because
OpenROAD's ``write_timing_model`` would count their driving cell into every
arc, and the top's tree drives them (see `Liberty`_).

The committed constraints source a helper of the installed sign-off command,
which places the port budgets against the built tree during the session (see
`Clock insertion and port budgets`_). The SDC views are written from the
routed database with every reference pin resolved, so they can be read
without that helper. They serve timing the block's netlist with its SPEF,
either alone or inside a flat run of the top (read the SPEF with
``read_spef -path`` for each instance).

Outline and pins
----------------

The outline is fixed by ``flow/floorplan.tcl``. The core is 3,676 sites by
585 rows (198.504 x 157.950 um), and a margin of 2.160 um on every side
holds the pins and nothing else. The die is therefore 202.824 x 162.270 um
(32,912.3 um2, 1.2499 wide to 1 tall). These sizes were read from F11's
final database.

Horizontal pins are on M4 and vertical pins on M5, at least two tracks apart,
in the order listed below. The floorplan script confines each group to a
region between the macros, 3 um clear of the macro beside each end, and the
pin placer packs the group into a shorter stretch of that region. Both are
given for the block placed in R0, in um from the die's lower-left corner, as
y on the west and east edges and x on the north and south edges. Within a
group the bits stand in index order, rising with the coordinate. The LEF
gives the exact pin shapes. Release 1.0 placed the bits of each group in
another order, so every pin position is to be taken from the LEF of the
build whose GDS the top uses. The pin counts and centres below were read
from F11's final database, and the regions are set by the floorplan script.

====== ===== ===================================================== ====== ================ ================
edge   layer ports                                                 pins   region           pin centres
====== ===== ===================================================== ====== ================ ================
west   M4    ``clk``, ``rst_n``, ``trk_valid``, ``trk_header``,    135    51.98 to 110.28, 78.20 to 91.07
             ``trk_last``, ``trk_data``, ``trk_ovf_event``,               between the
             ``trk_ovf_cone``                                             event buffers
north  M5    ``vtx_valid``, ``vtx_tag``, ``vtx_z``, ``vtx_zvar``   41     79.88 to 121.15, 98.08 to 101.92
                                                                          between the
                                                                          lane 0 tables
east   M4    ``res_valid``, ``res_empty``, ``res_cone``,           66     89.16 to 157.11, 89.24 to 95.48
             ``res_pass``, ``res_sum``, ``res_order``                     above the lane 1
                                                                          likelihood table
south  M5    ``hclk``, ``hresetn``, ``ahb_sel``, ``ahb_trans``,    99     79.88 to 180.92, 99.13 to 108.54
             ``ahb_write``, ``ahb_size``, ``ahb_burst``,                  between the
             ``ahb_prot``, ``ahb_ready``, ``ahb_addr``,                   lane 1 tables
             ``ahb_wdata``, ``ahb_readyout``, ``ahb_resp``,
             ``ahb_rdata``
south  M5    ``scan_en``, ``scan_mode``, ``scan_in``,              34     38.41 to 57.16,  51.52 to 54.68
             ``scan_out``                                                 between
                                                                          ``u_buf_b`` and
                                                                          the lane 1
                                                                          beamspot table
====== ===== ===================================================== ====== ================ ================

``res_order`` is 40 bits wide at the built ``CONE_TRACKS`` of 10, so the
east edge holds 66 pins and the block 375.

Routing over the block
----------------------

Inside the block, M1 carries the cells and, with M2, their supply rails.
Signals route on M2 to M7, and M5 to M7 also carry grid straps. M8 and M9
carry only the block's grid. The final database of run F11 holds 523,458 um
of signal and clock wire on M2 to M7 and none on M8 or M9. The flow steers
clocks to M4 to M7 at global routing, but the detailed router still places
14.5 mm of the 32.2 mm of clock wire on M2 and M3, where nine pieces in ten
are shorter than 1.4 um.

The abstract obstructs M1 to M8 over the whole die. M9 holds only the
supply pins and is left open around them, so that the top's grid can reach
them. The top must route no signal over the block, and its shapes on M9 over
the block are limited to its grid and the connections to those pins. Signals
reach the pins from outside the edge, on the pin's own layer.

Power
-----

``VDD`` and ``VSS`` are the block's only supply pins. Each is ten vertical
M9 straps, 1.6 um wide and 20 um apart, running from y = 2.151 to 160.119 um.
The first ``VSS`` strap spans x = 5.36 to 6.96 um and the first ``VDD`` strap
x = 8.56 to 10.16 um, so each pair stands 1.6 um apart. These pin shapes
were read from F11's final database. The M8 straps beneath them have the same
width and pitch and run horizontally. They are not pins.
The lower straps and the SRAM grids are described in :doc:`specification`,
section Floorplan.

The top's grid must connect to every M9 strap of both nets. It can do so from
the layer above (V9 to straps on Pad across the block) or by continuing the
block's M9 straps at the same positions to beyond the edge. The block has one
voltage domain and is always on. The netlist ``melaleuca_ipt_pg.v`` carries
the supply connections that the top's LVS needs.

Sign-off measures the block's power at TT on the final netlist with its
extracted parasitics, with the activity of the testbench's workload at the
signed-off periods. The activity comes from a simulation without cell
delays, so glitch power is left out. The SRAMs are taken at the power of
their Liberty view plus 1.5 mW each, the specification's SRAM figure for IR
drop, which the sign-off configuration adds to every SRAM instance, so the
block's power is an estimate. F11's sign-off, with the workload of the
testbench (idle pattern 1 in 16, 7,018.7 ns), gave these figures.

================================= ==================
part                              power at TT
================================= ==================
SRAMs, six                        26.93 mW, estimate
clock network and clock gates     4.50 mW
registers                         1.71 mW
other logic                       1.44 mW
block                             34.58 mW, estimate
================================= ==================

Leakage is 1.01 mW of the total.

Static IR drop
~~~~~~~~~~~~~~

The specification limits the static IR drop to 2.5% on each rail, from the
supply to the cells. Sign-off measures the block's own drop at TT (0.7 V)
from its M9 pins to its cells, with every M9 pin shape held at the supply
and each instance at its measured power. Drops at the two levels add, so
the top's grid may drop only the remainder between its supply and the
block's M9 pins. The drops are estimates, since they rest on the SRAM power.
F11's sign-off gave these drops.

===== ======================= ================================== ===========================
rail  inside the block        worst cell (x, y in um)            left to the top (of 2.5%)
===== ======================= ================================== ===========================
VDD   1.79% (12.5 mV)         ``clkbuf_2_3_0_clk_trunk_2_regs``  0.71% (about 5.0 mV)
                              (121.50, 97.47)
VSS   2.08% (14.6 mV)         ``clkbuf_2_3_0_clk_trunk_2_regs``  0.42% (about 2.9 mV)
                              (121.50, 97.20)
===== ======================= ================================== ===========================

A strap that the top leaves unconnected, or feeds from one end only, raises
the block's own drop.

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
Clocking). The insertion delay below is the arrival of the rising edge at
the clock pins of the registers (the SRAMs left out), midway between early
and late, with each clock pin driven by a ``BUFx4_ASAP7_75t_R``. The means
are F11's sign-off figures. The first and last registers were read in
OpenSTA sessions of F11's final database (in OpenROAD), one corner a
session, with the parasitics that F11's ``make final`` extracted from it
(``build/flow/final_SS.spef``, which serves every corner) and the committed
constraints. These sessions gave the same means to 0.1 ps. No committed
script writes the first and last arrivals.

========= ====== ========== ========================
clock     corner mean       registers, first to last
========= ====== ========== ========================
``clk``   SS     329.9 ps   279.7 to 365.9 ps
``clk``   TT     249.3 ps   214.7 to 274.5 ps
``clk``   FF     204.4 ps   176.8 to 224.9 ps
``hclk``  SS     174.1 ps   165.2 to 189.3 ps
``hclk``  TT     127.7 ps   121.1 to 138.9 ps
``hclk``  FF     102.5 ps   97.2 to 111.4 ps
========= ====== ========== ========================

The SDC counts every port budget from the mean arrival of the port's clock
at the block's registers, not from the clock pin. Each input and output
delay is set with ``-reference_pin`` on the register clock pin nearest that
mean, so an input budget of 613 ps means that the data must reach the pin no
later than 613 ps after the clock edge reaches the block's registers, one
mean insertion delay after it reaches ``clk``. The registers on port paths
lie close to that mean, as the port offsets in `Timing inside the block`_
show.

The budgets therefore hold at the top only if the block's registers are
clocked together with the registers outside that launch and capture its
ports. The top's tree must reach the block's ``clk`` and ``hclk`` pins
earlier than its own sinks by the block's insertion delay. The Liberty
carries that delay as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs on both clock pins, which OpenROAD's clock tree synthesis reads for a
macro unless it is run with ``-no_insertion_delay``. A top that clocks the
block's pin together with its own registers moves the block's registers
late by the mean insertion delay. At SS the result outputs then keep only
about 50 ps of their 380 ps outside, and the inputs need about 330 ps of
hold delay. The block's insertion delay also scales between corners unlike
the top's own tree (it shrinks by 38% from SS to FF for ``clk``), so a
balance made at one corner leaves skew at the others, which the top times
with the Liberty of each corner. The insertion delay moves with every
layout of the block, so the top balances its tree against the Liberty of
the release whose GDS it uses.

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
out, so the top applies its own. Setup and hold values and clock-to-output
delays are to be read from ``build/views/melaleuca_ipt_SS.lib``,
``_TT.lib`` and ``_FF.lib``. The clock pins carry the following figures
(rising edge) in F11's files, which are estimates like the files that hold
them.

======== ====== =============== ======================= =======================
clock    corner pin capacitance ``min_clock_tree_path`` ``max_clock_tree_path``
======== ====== =============== ======================= =======================
``clk``  SS     2.76 fF         260.9 ps                364.5 ps
``clk``  TT     2.94 fF         202.5 ps                273.9 ps
``clk``  FF     3.21 fF         168.0 ps                235.3 ps
``hclk`` SS     13.50 fF        129.6 ps                160.0 ps
``hclk`` TT     13.86 fF        100.3 ps                122.3 ps
``hclk`` FF     14.42 fF        83.6 ps                 101.3 ps
======== ====== =============== ======================= =======================

These arcs count from an undriven clock pin, while the insertion delays
above include the ``BUFx4_ASAP7_75t_R`` that the SDC puts on each clock pin.
Measured in the same way with the clock pins undriven (in a session of F11's
database at SS that reads the constraints as the Liberty views do), the mean
arrival at SS is 319.2 ps for ``clk`` and 143.1 ps for ``hclk``, so the
driver adds about 11 ps to ``clk`` and about 31 ps to ``hclk``, because the
``hclk`` pin loads it about five times as heavily. The
top's own driver and wire to each pin add to the Liberty's figures in the
same way.

Timing inside the block
~~~~~~~~~~~~~~~~~~~~~~~

F11's sign-off, with extracted parasitics, 5% OCV and the uncertainties
above, gave these worst slacks in the ``func`` mode.
The port offset is the largest distance of a register on a port path from
its clock's mean arrival, which sign-off limits to 47.15 ps for ``clk`` and
200 ps for ``hclk``.

====== ============ ========== ====================== =======================
corner setup        hold       port offset, ``clk``   port offset, ``hclk``
====== ============ ========== ====================== =======================
SS     +2.5 ps      +8.7 ps    42.5 ps                15.3 ps
TT     +107.8 ps    +6.4 ps    30.6 ps                11.2 ps
FF     +160.6 ps    +2.42 ps   24.1 ps                8.9 ps
====== ============ ========== ====================== =======================

Timing sessions of the same database with its extracted parasitics, one
corner a session, name the worst paths, and sign-off names the same ones.
The worst setup path at SS runs from ``u_buf_b/fresh`` to
``u_replay/u_check_data``. The worst hold path at FF is a scan link inside
lane 0, from ``u_lane0/u_stage10/q[8]`` to the scan input of
``u_lane0/u_stage4_copies/q[98]``, whose clock arrives 43 ps later. At SS
the worst hold path runs from the port ``scan_in[12]`` to the scan input of
a register in ``u_lane1/u_lr_table/u_hold``, so it depends on the 0 ps
minimum input delay of that port.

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
their state from registers that are. The project's four-state simulation
of the final netlist (``make own-checks``, target ``own-x-after-reset``)
holds ``rst_n`` low
for 24 ``clk`` cycles and ``hresetn`` for 6 ``hclk`` cycles, and requires
every control output (``trk_ovf_event``, ``trk_ovf_cone``, ``res_valid``,
``ahb_readyout`` and ``ahb_resp``) to stay known for the 96 cycles observed
afterwards. It passed on the netlist of F11's final database. Shorter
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
synchronizer. ``SDFH`` has only an inverted output, and the chains hold no
other inverter, so a chain of odd length delivers at ``scan_out`` the
complement of the bits shifted in. The chains of F11's final database are
these, traced from each ``scan_in`` to its ``scan_out``.

===================================== ======== ========= =====================
chains                                clock    registers ``scan_out``
===================================== ======== ========= =====================
1, 2, 4 to 6, 8 to 10, 12 to 14       ``clk``  564 each  as shifted in
0, 3, 7, 11                           ``clk``  563 each  inverted
15                                    ``hclk`` 393       inverted
===================================== ======== ========= =====================

The 16 chains hold all 8,849 registers. The scan shift simulation of the
netlist of F11's final database (``make own-checks``, target
``own-scan-shift``) shifted 628 cycles at 5.0 ns
(the longest chain and 64 more) through every chain, and each chain
delivered its pattern after as many cycles as it has registers, with the
polarity above.

Shifting is timed by the ``shift`` mode at 5.0 ns, in which F11's sign-off
found setup +663.4 ps at SS and hold +2.42 ps at FF. Since
``scan_mode`` is not read, capture is the functional logic and is timed by
the ``func`` mode.

Estimates and open items
------------------------

The following figures and views rest on an estimate, or were not checked.

* The SRAM macros have a typical Liberty view only (218 ps clock to output
  in the kit's view), which every corner reads. Every Liberty view of the
  block, and every slack inside the block on a path through an SRAM, is an
  estimate. Sign-off derates the SRAMs by 10% to allow for it.
* The SRAMs' power comes from the same Liberty view with the added
  allowance (see `Power`_), so the block's power and IR drop are estimates.
* The SRAMs are black boxes in DRC and LVS. The kit has no layout for them,
  so the GDS holds empty cells of their names, and LVS takes them from their
  LEF. The top's DRC and LVS see them the same way. The kit has no LVS deck,
  so LVS traces the GDS's metal and vias to the cells' pins and extracts no
  device. The sign-off DRC deck runs on a sample of the die's windows (72
  of 357 in F11).
* The SRAMs are simulated with the project's own models in ``sim/``, because
  the kit's models are stubs or OR their writes.
* Timed alone, with the Liberty's port figures, the top sees none of the
  block's inside paths, among them the thin hold path at FF (see `Timing
  inside the block`_). A flat timing run of the top with the block's netlist
  and SPEF shows whether the top's own clock and extraction take them below
  zero. Such a run has not been made.

