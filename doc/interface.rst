Melaleuca-IPT interface
=======================

This document gives everything that is seen at the ports of ``melaleuca_ipt``:
the ports, their timing, the AHB register and table map, and the outcome of
every case in which requests meet on one address or resource. The formats of
the words and the arithmetic are in :doc:`specification`.

Ports
-----

``CONE_TRACKS`` is 10, the built value, unless stated otherwise. Every functional port is timed
against its clock as shown; budgets count from the mean clock arrival at the
registers.

================== ===== ======== ===== ====== ==================================
port               dir   width    edge  clock  function
================== ===== ======== ===== ====== ==================================
``clk``            in    1        west         core clock, 943 ps
``rst_n``          in    1        west  clk    synchronous reset of ``clk``, low
``trk_valid``      in    1        west  clk    link word valid
``trk_header``     in    1        west  clk    the word is a header
``trk_last``       in    1        west  clk    last word of an event
``trk_data``       in    128      west  clk    track or header word
``trk_ovf_event``  out   1        west  clk    strobe: an event was dropped
``trk_ovf_cone``   out   1        west  clk    strobe: a track or cone was dropped
``vtx_valid``      in    1        north clk    strobe: vertex
``vtx_z``          in    16       north clk    vertex z
``vtx_zvar``       in    16       north clk    variance of vertex z
``vtx_tag``        in    8        north clk    event tag of the vertex
``res_valid``      out   1        east  clk    strobe: one cone result
``res_empty``      out   1        east  clk    the cone has no track
``res_cone``       out   3        east  clk    cone index
``res_pass``       out   3        east  clk    threshold tests of s1, s2, s3
``res_sum``        out   18       east  clk    s3, saturated sum of three
``res_order``      out   4 x CT   east  clk    slot indices by likelihood
``hclk``           in    1        south        AHB clock, 4.0 ns
``hresetn``        in    1        south hclk   synchronous reset of ``hclk``, low
``ahb_sel``        in    1        south hclk   HSEL
``ahb_addr``       in    16       south hclk   HADDR
``ahb_trans``      in    2        south hclk   HTRANS
``ahb_write``      in    1        south hclk   HWRITE
``ahb_size``       in    3        south hclk   HSIZE
``ahb_burst``      in    3        south hclk   HBURST
``ahb_prot``       in    4        south hclk   HPROT
``ahb_wdata``      in    32       south hclk   HWDATA
``ahb_ready``      in    1        south hclk   HREADY
``ahb_readyout``   out   1        south hclk   HREADYOUT
``ahb_rdata``      out   32       south hclk   HRDATA
``ahb_resp``       out   1        south hclk   HRESP (1 is ERROR)
``scan_en``        in    1        south        scan shift enable
``scan_mode``      in    1        south        scan test mode
``scan_in``        in    16       south        scan chain inputs
``scan_out``       out   16       south        scan chain outputs
================== ===== ======== ===== ====== ==================================

CT is ``CONE_TRACKS``. In the ``func`` mode ``scan_en`` and ``scan_mode`` are
0. The scan outputs are tied low in the RTL and driven by the chains after
scan insertion.

======================= ============= =============
port group              input delay   output delay
======================= ============= =============
``trk_*``               613 ps        613 ps
``vtx_*``               425 ps
``res_*``                             380 ps
``ahb_*``               2.0 ns        2.0 ns
======================= ============= =============

Outside each functional port there is a ``BUFx4_ASAP7_75t_R`` driver and a
load of 10 fF.

Track link
----------

A word is transferred in each cycle in which ``trk_valid`` is sampled high.
There is no back-pressure. ``trk_header``, ``trk_last`` and ``trk_data`` are
sampled with it. The rules for each word are in :doc:`specification`.

``trk_ovf_event`` and ``trk_ovf_cone`` are one-cycle strobes. A strobe is
high for the clock cycle that begins at the rising edge after the edge at
which its word is sampled. A strobe is never longer than one cycle, even when
the link is idle in the next cycle, so a receiver counts each high cycle as
one dropped event or word.

Vertex port
-----------

A vertex is transferred in each cycle in which ``vtx_valid`` is sampled high;
a strobe held for two cycles is two vertices. The vertex may fall on a cycle
with no link word. It is accepted or dropped at the next enabled edge, and the
latency is counted from the edge that samples the strobe.

Result port
-----------

``res_valid`` is a one-cycle strobe. The other result ports change only with
it and hold their values in between. Results leave in cone order, eight an
event, ``P`` enabled edges apart, and the last leaves ``REPLAY_WORDS + 25``
enabled edges after the vertex strobe: 65 at ``CONE_TRACKS`` = 10.

AHB-Lite slave
--------------

The slave has one 32-bit data width and 16 address bits. A transfer is taken
in a cycle with ``ahb_sel``, ``ahb_ready`` and ``ahb_trans`` NONSEQ or SEQ
high. Bursts are served beat by beat. ``ahb_prot`` is ignored. A transfer with
``ahb_size`` other than word, an unaligned address, an unmapped address or a
write to a read-only register ends with ERROR. An ERROR response is the
two-cycle response of AHB-Lite. The slave inserts wait states only where
shown below.

Register map
~~~~~~~~~~~~

=========== =============== ====== ============ ========================================
address     name            access reset        function
=========== =============== ====== ============ ========================================
0x0000      ``ID``          RO     0x4D495054   identification
0x0004      ``CTRL``        RW     0x00000001   bit 0 ``HALT``; bit 1 ``COMMIT`` (write 1)
0x0008      ``STATUS``      RO     see below    bit 0 ``HALTED``, bit 1 ``CLK_RESET``
0x000C      ``BEAM_VAR``    RW     0            bits 15:0, transverse beam variance
0x0010      ``THRESH0``     RW     0            bits 17:0, signed threshold of s1
0x0014      ``THRESH1``     RW     0            bits 17:0, signed threshold of s2
0x0018      ``THRESH2``     RW     0            bits 17:0, signed threshold of s3
0x0020      ``VTX_DROP``    RO     0 (rst_n)    bits 15:0, vertices dropped
0x0024      ``EVT_DROP``    RO     0 (rst_n)    bits 15:0, ``trk_ovf_event`` strobes
0x0028      ``CONE_DROP``   RO     0 (rst_n)    bits 15:0, ``trk_ovf_cone`` strobes
0x002C      ``EVT_DONE``    RO     0 (rst_n)    bits 15:0, events whose cone 7 has left
0x1000      ``BS0``         RW                  beamspot table of lane 0
0x1800      ``BS1``         RW                  beamspot table of lane 1
0x2000      ``LR0``         RW                  likelihood table of lane 0
0x3000      ``LR1``         RW                  likelihood table of lane 1
=========== =============== ====== ============ ========================================

Unused register bits read as 0 and ignore writes. ``THRESH*`` read back
sign-extended to 32 bits. The counters wrap at 2^16 and are reset by
``rst_n``; the other registers are reset by ``hresetn``.

Bit ``i`` of ``res_pass`` is set when the sum of the ``i + 1`` leading
likelihoods is greater than ``THRESH<i>``, so a sum equal to its threshold
fails, and a cone with no valid track gives 0 at any threshold.

``STATUS.HALTED`` is the synchronized halted status of the ``clk`` domain, and
``STATUS.CLK_RESET`` the synchronized flag that a ``clk`` reset has occurred and
the ``clk`` side has not yet seen the table-access request low.

Entry ``i`` of a beamspot table is at ``base + 8i`` and ``base + 8i + 4``
(bits 31:0 and 63:32). Entry ``i`` of a likelihood table is at
``base + 16i`` to ``base + 16i + 12``, bits 31:0 first. A write to a word
other than the last of an entry is held in a staging register of the slave. A
write to the last word writes the whole entry, from the staging register and
the write data, into the SRAM. A read of any word reads the whole entry from
the SRAM and returns that word. The staging register holds one 32-bit word
for each position below the last, shared by the four tables, and is not
cleared by ``hresetn``.

Wait states and responses
~~~~~~~~~~~~~~~~~~~~~~~~~

============================================ ===================================
transfer                                     response
============================================ ===================================
``ID``, ``CTRL``, ``STATUS`` read            OKAY, no wait state
write to ``ID``, ``STATUS`` or a counter     ERROR
``CTRL`` write without ``COMMIT``            OKAY, one wait state
config read                                  OKAY, no wait state
config write, halted                         OKAY, no wait state
config write, not halted                     ERROR, register unchanged
``COMMIT``, halted                           wait states until the ``clk``
                                             domain has loaded its shadows,
                                             then OKAY
``COMMIT``, not halted                       ERROR, ``CTRL`` unchanged
table write to a staging word, halted        OKAY, no wait state; two wait
                                             states when its address phase is
                                             sampled at the first edge that
                                             samples ``hresetn`` high, one at the
                                             next edge
table access to the SRAM, halted             wait states for the handshake,
                                             then OKAY
table access, not halted                     ERROR, table unchanged
counter read                                 wait states for the handshake,
                                             then OKAY
any access that needs the ``clk`` domain     ERROR
while ``STATUS.CLK_RESET`` would read 1
============================================ ===================================

"Halted" here means that ``CTRL.HALT`` and ``STATUS.HALTED`` are both set.
A ``CTRL`` write takes one wait state, because ``COMMIT`` arrives with the
write data, too late in the data phase to decide the response in the same
cycle. A ``CTRL`` write that sets ``COMMIT`` and clears ``HALT`` in one
transfer commits first and then clears ``HALT``. A refused ``CTRL`` write
leaves ``HALT`` unchanged.

``CTRL.HALT`` changes at the ``hclk`` edge that ends a ``CTRL`` write without
``COMMIT``. With ``COMMIT`` it changes at the edge that begins the final
(OKAY) cycle, after the shadows are loaded, so a release can act within that
cycle. The new value reaches the ``clk`` domain through a two-flop
synchronizer. Decisions at enabled edges up to the second ``clk`` edge after
that ``hclk`` edge use the old value, those from the fourth ``clk`` edge on use
the new one, and the third can see either.

Resets
------

A reset of one domain returns that domain to its reset state while the other
domain keeps running.

``rst_n`` alone
    Both buffers become empty, the replay, lanes, sorter and combiner lose
    their valid bits, the counters clear and the pending vertex is lost. The
    shadow configuration and the tables keep their contents, so the block
    continues with the committed configuration. After the reset the link
    waits for a header with ``first`` set; a word sampled in the first cycle
    with ``rst_n`` high is processed. An AHB access that needs the ``clk``
    domain ends with ERROR until ``STATUS.CLK_RESET`` reads 0, which is at most
    four ``hclk`` cycles after ``rst_n`` is released when no access is in
    progress.

``hresetn`` alone
    The slave's registers return to their reset values, so ``CTRL.HALT`` is
    set and the ``clk`` domain halts after the active replay has finished.
    The staging register is not cleared, and a staging word or a ``CTRL``
    write whose data phase ends at the edge that first samples ``hresetn`` low
    takes effect. The staging word can then hold the master's data of that
    cycle, so the host writes every word of an entry again after ``hresetn``.
    A release of ``HALT`` written there can let a first header in before the
    reset sets ``HALT`` again one ``hclk`` cycle later.
    The shadows keep the old configuration until the host commits again. An
    address phase in the first cycle with ``hresetn`` high is accepted.

Conflicts
---------

Each row gives the outcome where two requests meet on one resource.

============================================= ==========================================
case                                          outcome
============================================= ==========================================
vertex during a replay                        dropped, ``VTX_DROP`` counts it
vertex during a halt request                  dropped and counted
vertex with no full buffer, or wrong tag      dropped and counted
vertex at the enabled edge of its             dropped and counted: the buffer is not
event's ``trk_last``                          yet full at that edge
second vertex strobe while one is pending     the second is dropped and counted
vertex accepted at the edge at which the      the vertex wins: its buffer starts the
other event completes                         replay and is not discarded
event completes while the other buffer is     the older event is discarded,
full                                          ``trk_ovf_event`` strobes
first header with no empty buffer             the event is dropped up to its
(one full, one replaying)                     ``trk_last``, ``trk_ovf_event`` strobes
                                              once, both buffers untouched
first header whose tag equals the full        the full buffer's event is discarded,
buffer's tag                                  ``trk_ovf_event`` strobes once, the new
                                              event may take the freed buffer
first header at the edge at which a replay    dropped as above: buffer states are
reads its last word                           taken from before the edge
first header while an event is open           the open event is discarded,
                                              ``trk_ovf_event`` strobes once, the
                                              new event opens
words after a reset or after an event's       dropped, ``trk_ovf_event`` strobes at the
``trk_last``, before a first header           first word of the run
header with a cone index not above the        the header and its tracks are dropped,
previous one (or a ninth header)              each strobes ``trk_ovf_cone``
track beyond ``CONE_TRACKS``                  dropped, ``trk_ovf_cone`` strobes
halt request during an event                  the event being filled completes; new
                                              events are dropped; the replay finishes
halt request during a replay                  the replay and every valid bit drain
                                              with the old configuration before
                                              ``HALTED``
halt cleared                                  events accepted from the next first
                                              header
table or config access while running          ERROR, nothing written
table access during ``rst_n``                 ERROR when the slave sees the reset
                                              flag: a write took place before the
                                              reset or not at all. OKAY when the
                                              request reached the ``clk`` side after
                                              a short reset had ended: the write
                                              took place once
``rst_n`` shorter than an ``hclk`` cycle      the reset flag holds until the request
during a table access                         is seen low, so the slave answers ERROR
``hresetn`` during a table access             the request drops; a request that was
                                              raised is performed once by the ``clk``
                                              side; a transfer whose data phase meets
                                              the reset raises no request
============================================= ==========================================
