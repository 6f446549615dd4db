Melaleuca-IPT specification
===========================

Melaleuca-IPT is the impact-parameter tau tagger of the Level-1 track trigger
processor. The processor carries two instances, and each instance takes every
other event. Tracks arrive on the track link cone by cone and are stored in
pairs in one of two event buffers. When the fitted primary vertex of the event
arrives, the replay unit reads the stored event back at two tracks per cycle
into two identical lanes. Each lane forms the signed transverse and
longitudinal impact parameters of its track and their variances, bins both
significances in the log domain and reads a likelihood for the track from a
table. A sorting network orders each cone by likelihood, and the combiner sums
the three leading likelihoods and compares the sums with programmed
thresholds. One result for each cone leaves on the east edge.

The block is hardened flat on ASAP7 at 943 ps (1.06 GHz) at the SS corner
(0.63 V, 100 C). The top module is ``melaleuca_ipt``. The ports, registers and
the outcome of every conflict seen at the ports are given in
:doc:`interface`.

Parameters
----------

``CONE_TRACKS`` is the cone capacity, a parameter of ``melaleuca_ipt`` legal from
10 to 16. It sets the sorter, the replay length, the slot fields and the width
of ``res_order``. The block is built at 10, the value whose placed cell count
lies nearest the planned 50,000 (68,025 placed cells at 10 against 72,944 at
16; ``runs/sizing.rst``). The values that follow from it are these.

============================ ============================== ======= =======
name                         value                          at 10   at 16
============================ ============================== ======= =======
``WORDS_PER_CONE`` (P)       ceil(``CONE_TRACKS`` / 2)      5       8
``REPLAY_WORDS``             8 P                            40      64
slot index                   4 bits                         0 to 9  0 to 15
track count of a cone        5 bits                         0 to 10 0 to 16
``res_order``                4 x ``CONE_TRACKS`` bits       40      64
latency of a full event      ``REPLAY_WORDS`` + 25          65      89
============================ ============================== ======= =======

Size
~~~~

The plan put the block at about 50,000 placed cells, with about 20,000 in
each lane. Each lane synthesizes to about 26,000 cells at any legal cone
capacity, and the clock tree, hold repair and slew repair add about 10,000
more, so the planned size is corrected to the measured one. It is not met by
cutting function or padded. As built in run F11, release 1.3 (``make
unit-size`` on the final database; taps, end caps and fill left out, and
each unnamed cell counted with the unit that it drives):

=========================== ======== =========== ============
unit                        cells    area (um2)  hold buffers
=========================== ======== =========== ============
link, buffers, replay       11,562   1,877       2,656
lane 0                      26,977   3,608       1,286
lane 1                      28,072   3,662       1,897
sorter, combiner, results   7,289    1,046       525
AHB slave, table port       3,089    474         352
clock tree                  1,029    129         0
total                       78,018   10,796      6,716
six SRAM macros             6        7,326
=========================== ======== =========== ============

Clocks, modes and resets
------------------------

======== ======== ========= ==============================================
clock    port     period    domain
======== ======== ========= ==============================================
``clk``  ``clk``  0.943 ns  link, buffers, replay, lanes, sorter, combiner
``hclk`` ``hclk`` 4.0 ns    AHB-Lite slave and its registers
======== ======== ========= ==============================================

The two clocks are asynchronous. In the ``func`` mode both run at their
periods. In the ``shift`` mode both run at 5.0 ns, ``scan_en`` and
``scan_mode`` are 1, and the functional inputs are held by the tester.

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Both
are active low and are released synchronously to their own clock, so each is
registered once at the port and used as a synchronous reset. No ASAP7 scan
flip-flop has an asynchronous reset. Datapath registers have no reset, because
a valid bit travels with every track. While a domain is in reset every clock
gate of that domain is enabled, so the reset reaches registers whose stage is
stalled.

A transfer presented in the first clock cycle in which the reset pin of its
domain is sampled high is accepted: a link word, a vertex strobe or an AHB
address phase. It is then subject to the normal rules below (a link word
outside an event is dropped, for example). :doc:`interface` lists what each
port does while the other domain is in reset.

The enable
----------

The ``clk`` pipeline advances on one enable, ``en``, which is ``trk_valid``
registered at the west edge. Every pipeline register of the replay, lanes,
sorter and combiner, and the read side of the buffers, loads only at a rising
edge of ``clk`` at which ``en`` is high (an enabled edge). Latency and
throughput are counted in enabled edges. With a link word on 15 of 16 cycles,
or on 3 of 4, the block gives identical results at identical word counts.

``en`` is a single-cycle path with no multicycle exception. The port register
is replicated once for each region (link and buffers, lane 0, lane 1, sorter
and combiner), and each copy drives only the clock-gate enables and SRAM
controls of its region.

The port registers of the vertex and AHB inputs, and the output registers of
the strobes, sample on every clock, not on enabled edges.

Word formats
------------

All fields are two's complement unless marked unsigned. Bit 0 is the least
significant bit.

Track word
~~~~~~~~~~

A link word with ``trk_header`` low is a track word on ``trk_data``.

=========== ============== ========== ===========================================
bits        field          format     meaning
=========== ============== ========== ===========================================
15:0        ``phi``        unsigned   azimuth, binary angle units (2^16 a turn)
31:16       ``tanl``       signed     tan lambda, LSB 2^-12
47:32       ``d0``         signed     transverse impact parameter, LSB L
63:48       ``z0``         signed     longitudinal position, LSB L
79:64       ``rinv``       signed     signed curvature
87:80       ``var_d0``     unsigned   variance of ``d0``
95:88       ``var_phi``    unsigned   variance of ``phi``
103:96      ``cov_d0phi``  signed     covariance of ``d0`` and ``phi``
111:104     ``var_z0``     unsigned   variance of ``z0``
119:112     ``var_tanl``   unsigned   variance of ``tanl``
127:120     ``cov_z0tanl`` signed     covariance of ``z0`` and ``tanl``
=========== ============== ========== ===========================================

L is the length unit of the link (1 um). The covariance terms are scaled so
that the shifts in the lane arithmetic below align them.

Header word
~~~~~~~~~~~

A link word with ``trk_header`` high opens a cone.

=========== ============== ========== ===========================================
bits        field          format     meaning
=========== ============== ========== ===========================================
15:0        ``axis_phi``   unsigned   cone axis azimuth, binary angle units
31:16       ``axis_tanl``  signed     cone axis tan lambda, LSB 2^-12
39:32       ``tag``        unsigned   event tag, repeated on ``vtx_tag``
42:40       ``cone``       unsigned   cone index, 0 to 7
43          ``first``                 set on the first header of an event
127:44      reserved                  ignored
=========== ============== ========== ===========================================

``trk_last`` marks the last word of an event, on a track word or a header
word.

Vertex
~~~~~~

========== ========= ==================================================
port       format    meaning
========== ========= ==================================================
vtx_z      signed    z of the primary vertex, LSB L
vtx_zvar   unsigned  variance of the vertex z
vtx_tag    unsigned  tag of the event that the vertex belongs to
========== ========= ==================================================

Beamspot table entry
~~~~~~~~~~~~~~~~~~~~

The beamspot table of each lane has 256 entries of 64 bits, addressed by
``phi[15:8]`` of the track. The AHB host computes the entries from the
beamspot position and tilt.

======= ====== ======== ==============================================
bits    field  format   use
======= ====== ======== ==============================================
15:0    J0     signed   beam offset at z = 0
31:16   J1     signed   beam slope
47:32   J2     signed   path length at z = 0
63:48   J3     signed   path slope
======= ====== ======== ==============================================

Likelihood table entry
~~~~~~~~~~~~~~~~~~~~~~

The likelihood table of each lane has 256 entries of 128 bits, addressed by
``{bin_xy, bin_z}`` (``bin_xy`` in address bits 7:4). Each entry holds eight
16-bit signed likelihood-ratio values, one for each track class; class ``k``
is in bits ``16k+15:16k``.

Event buffers
-------------

Each event buffer is a ``fakeram7_64x256`` macro with eight axis registers,
eight track counts, a tag and a state: empty, filling, full or replaying.

Track ``t`` of cone ``c`` is stored at word ``c * P + t / 2`` (integer
division), in the low half (bits 127:0) when ``t`` is even and in the high half
(bits 255:128) when it is odd. An even track is held in a register until its
odd partner arrives, and the pair is written in one cycle. A held even track
with no partner is written alone, with an undefined high half, on the next
header, on ``trk_last`` or when the next track overflows the cone. The track
count marks the odd half empty. Words of cones that received fewer tracks, and
words of cones that received no header, keep stale contents, which the track
counts exclude.

Link rules
~~~~~~~~~~

The link logic processes one word at each enabled edge. Outside an event it
waits for a header with ``first`` set. The following list gives the outcome of
every word.

#. A header with ``first`` set opens an event. If an event was open, it had no
   ``trk_last``: its buffer returns to empty and ``trk_ovf_event`` is strobed.
   If the full buffer holds an event with the same tag, that event can no
   longer be told from the new one by its vertex, so it is discarded (its
   buffer returns to empty) and ``trk_ovf_event`` is strobed. The new event
   takes an empty buffer, which becomes filling, with all eight track counts
   cleared, the header's tag stored, and the header processed as in rule 3. If no buffer is empty (one is full and one is replaying, or a
   halt is requested), the event is dropped up to its ``trk_last`` and
   ``trk_ovf_event`` is strobed once. The replaying buffer stays untouched,
   and so does the full buffer unless its tag is repeated (below), which
   discards it whether the new event is taken or dropped.
#. Any other word outside an event is dropped. The first word of each run of
   such words strobes ``trk_ovf_event``. A run starts at the first such word
   after a reset or after the ``trk_last`` of an event, taken or dropped. A run
   ends only at a header with ``first`` set or a reset; ``trk_last`` on such a
   word and a halt request do not end it. This covers the remainder of an
   event that was cut by a reset, and the link's filler words between events,
   so ``EVT_DROP`` also counts runs of filler words.
#. A header inside an event opens cone ``cone`` if ``cone`` is greater than
   the index of every cone opened before in this event; its axis is stored,
   and the held even track, if any, is written. A header whose index is not
   greater is a cone overflow: it and the tracks that follow it up to the next
   header are dropped, and each dropped word strobes ``trk_ovf_cone``.
#. A track word inside a cone is stored as track ``t`` = the cone's count, and
   the count is incremented, while ``t`` is below ``CONE_TRACKS``. A further
   track is dropped and strobes ``trk_ovf_cone``.
#. A track word inside an event before its first cone is opened cannot occur,
   because the first header opens a cone.
#. ``trk_last`` closes the event after its word is processed: the held even
   track, if any, is written and the buffer becomes full. If the other buffer
   is full at that moment, the other event has lost its vertex. That buffer
   returns to empty and ``trk_ovf_event`` is strobed.

Two full buffers therefore never coexist. Each strobe of ``trk_ovf_event`` or
``trk_ovf_cone`` is one clock cycle long. A word that triggers more than one
reason gives a single strobe, and ``EVT_DROP`` counts it once (a header with
``first`` and ``trk_last`` that cuts an open event while the other buffer is
full discards two events with one strobe). The words of a dropped event never
strobe ``trk_ovf_cone``. While an event is being dropped (no empty buffer or a
halt at its first header), a halt release does not end the drop, and a header
with ``first`` ends it without a strobe and is handled by rule 1.

Every decision at an enabled edge uses the buffer states from before that
edge, with two exceptions. A vertex accepted at the edge takes its buffer out
of the full state for the rule 6 and repeated-tag checks at that same edge
(the vertex wins).
A buffer that the link itself frees at the edge, by cutting an open event or
by a repeated tag, can take the new event. A buffer that a replay frees, or
that ``trk_last`` makes full, counts from the next enabled edge. One word can
therefore lose up to three events with one strobe, and ``EVT_DROP`` counts
strobes, not events.

Vertex rules
~~~~~~~~~~~~

``vtx_valid`` is a one-cycle strobe. The vertex port registers sample it on
every clock, and a pending flag holds the vertex until the next enabled edge,
at which it is accepted or dropped. A second strobe while a vertex is pending
is dropped and counted. At that enabled edge the vertex is accepted when all
of the following hold, and is dropped and counted otherwise:

* no halt is requested,
* no replay is active,
* the one full buffer exists and its tag equals ``vtx_tag``.

An accepted vertex writes one of two vertex operand sets, chosen by a bit that
toggles with every accepted vertex, and starts the replay of the full buffer,
which becomes replaying. Every pair carries the index of its operand set down
the lanes, so a vertex accepted while the previous event is still in the lanes
does not change that event's operands.

Replay
~~~~~~

The replay reads words 0 to ``REPLAY_WORDS - 1`` of the buffer, one at each
enabled edge, whatever the cone sizes. Track ``t`` of cone ``c`` is valid when
``t`` is below the count of cone ``c``. Lane 0 takes the low half (the even
track ``2w``) and lane 1 the high half (the odd track ``2w + 1``) of word
``w``. For each track the replay gives the lane two sign bits measured against
the cone axis:

* ``sign_phi`` is bit 15 of ``phi - axis_phi`` (16-bit modular difference);
* ``sign_tanl`` is the sign of the 17-bit difference ``tanl - axis_tanl``.

Word ``w`` is addressed at enabled edge ``1 + w`` and captured by the SRAM at
edge ``2 + w``. The buffer is replaying up to and including edge
``REPLAY_WORDS + 1`` (41 at 10), at which the SRAM captures the last word. It
is empty from edge ``REPLAY_WORDS + 2``, where a further vertex can be
accepted, so the closest accepted vertex spacing is ``REPLAY_WORDS + 1`` link
words.

Lane arithmetic
---------------

Every product keeps its full width. ``z`` is ``vtx_z`` and ``zvar`` is
``vtx_zvar`` of the pair's operand set, and ``bvar`` is the transverse beam
variance register. ``<<`` is a shift to the left by the given number of bits.

=============== ============================================== ========
value           definition                                     width
=============== ============================================== ========
``bxy``         (J0 << 16) + z * J1                            33
``l``           (J2 << 16) + z * J3                            33
``dxy``         (d0 << 16) - bxy                               34
``dz``          ((z0 - z) << 28) - tanl * l                    50
``cxy``         l * cov_d0phi                                  41
``cz``          l * cov_z0tanl                                 41
``l2``          l * l                                          66
``var_xy``      (var_d0 << 28) + (cxy << 17) + l2 * var_phi    75
                + (bvar << 24)
``var_z``       (var_z0 << 28) + (cz << 17) + l2 * var_tanl    75
                + (zvar << 24)
=============== ============================================== ========

The widths are those of the signed results. The multipliers are radix-4 Booth
with trees of 4:2 compressors, after Fahmy, *Computer Arithmetic: The big
summation*, sections "The [4 : 2] compressor" and "Binary trees". The pipeline
register after a tree holds the product in carry-save form, and the
carry-propagate adder is the next stage. A chained product takes a
carry-save operand only as its multiplicand, because Booth recoding needs a
binary multiplier. ``l`` therefore passes a carry-propagate stage of its own
before the squarer. Stage 4 registers ``l`` four times, once for each Booth
array that it feeds (the squarer's multiplicand, the squarer's multiplier,
``dz``, and ``cxy`` with ``cz``), because a single register bit would drive
about 75 inputs and its buffer tree would set the stage 5 path. The terms of ``var_xy`` and ``var_z`` other than the
product are added as further rows of the last tree.

Significance bins
~~~~~~~~~~~~~~~~~

For an unsigned value ``x``, ``lg(x)`` is 0 when ``x`` is 0. Otherwise, with
``e`` the position of the leading one and ``m`` the two bits below it (bits
below bit 0 taken as 0), ``lg(x) = 4e + m``. ``lg`` is four times a truncated
base-2 logarithm.

A negative variance, which only inconsistent covariance terms can give, is
taken as 0. For each impact parameter:

=========== ====================================================================
value       definition
=========== ====================================================================
``g_xy``    2 lg(\|dxy\|) - lg(var_xy) + 8
``g_z``     2 lg(\|dz\|) - lg(var_z) - 88
``mag``     ``g`` shifted right by 3 with sign (floor of g / 8), limited to 0..7
``sign``    sign bit of the impact parameter XOR the axis sign bit
``bin``     {``sign``, ``mag``}, 4 bits
=========== ====================================================================

``sign_phi`` goes with ``dxy`` and ``sign_tanl`` with ``dz``. ``mag`` is the
truncated base-2 logarithm of the significance, plus one, so bin 0 holds
significances below 1 and bin 7 those of 64 and more.

Likelihood and key
~~~~~~~~~~~~~~~~~~

The track class is ``k = 2 * min(3, |rinv| >> 12) + (|tanl| >= 4096)``, where
``|rinv|`` and ``|tanl|`` are exact magnitudes (``|-32768|`` is 32768). The
likelihood is ``llr = entry_k * 8``, a 19-bit signed value, so that three
likelihoods can reach both 18-bit saturation limits. The 20-bit sort key is
``{1, llr ^ 0x40000}`` (offset binary) for a valid track and 0 for an empty
slot, so every valid track sorts above every empty slot.

Sorter
------

The sorter collects the keys of one cone, slot ``t`` holding track ``t``,
together with each slot's 4-bit index. The network is Batcher's odd-even merge
sort on ``n = CONE_TRACKS`` inputs, with the comparators given by this loop
(the standard iterative form), each pair ``(a, b)`` with ``a < b``::

    for p = 1, 2, 4, ... while p < n
      for k = p, p/2, ... 1
        for j = k mod p; j <= n - 1 - k; j += 2k
          for i = 0 .. min(k - 1, n - j - k - 1)
            if floor((i + j) / 2p) == floor((i + j + k) / 2p)
              compare (i + j, i + j + k)

Each (p, k) pair is one level, ten levels for 9 to 16 inputs, and the network
has 63 comparators at 16. A comparator moves the larger key to position
``a``; it exchanges the two entries only when the key at ``b`` is strictly
greater. The network is not stable, so the order of equal keys is the one
that this comparator list gives (keys 1, 2, 3, 2 in slots 0 to 3 give the
order 2, 3, 1, 0), and the model follows the same list. Two levels form one pipeline stage.
``res_order`` lists the slot indices from position 0 (largest) upwards, position
``r`` in bits ``4r+3:4r``. An empty cone gives the identity order, since all
its keys are equal.

Combiner
--------

``L_r`` is the likelihood of the entry at position ``r`` when it is a valid
track, and 0 otherwise. The three prefix sums are exact and saturated once to
the 18-bit signed range, -131072 to 131071:

* ``s1 = sat(L_0)``
* ``s2 = sat(L_0 + L_1)``
* ``s3 = sat(L_0 + L_1 + L_2)``

``res_pass[i]`` is set when the sum ``s(i+1)`` is greater than threshold
``i`` (18-bit signed), and ``res_sum`` is ``s3``. For a cone with no valid
track, ``res_empty`` is set and ``res_pass`` and ``res_sum`` are 0.

Results
-------

Each replayed event gives eight results, one for each cone slot in cone order,
``P`` enabled edges apart. ``res_valid`` is a one-cycle strobe: its register
loads on every clock with the result event ANDed with ``en``. The other result
ports are loaded with it and hold their values until the next result.

Pipeline and latency
--------------------

Enabled edges are numbered from the vertex strobe. Edge 0 is the rising edge
of ``clk`` at which ``vtx_valid`` is sampled high, and edge ``n`` is the
``n``-th enabled edge after it. The latency of an event is the number of the
enabled edge at which ``res_valid`` of its cone 7 is loaded. For a full event
it is exactly ``REPLAY_WORDS + 25`` enabled edges: 65 at the built
``CONE_TRACKS`` of 10, and 89 at 16, against the limit of 92.

``w`` is the word index of a pair and ``e(c) = 18 + c P + P - 1`` is the edge
at which the sort key of the last pair of cone ``c`` is loaded.

===================== ================================= ======================
enabled edge          register loaded                   unit
===================== ================================= ======================
1                     vertex accepted, word 0 addressed ``replay``
2                     buffer SRAM captures word 0       ``event_buffer``
3                     read data, valid and sign bits    ``replay``
4 + w                 lane input of pair ``w``          ``replay``
18 + w                sort key of pair ``w``            ``lane`` (14 stages)
e(c) + 1 to e(c) + 5  sorter stages 1 to 5              ``sorter`` (5 stages)
e(c) + 6, e(c) + 7    combiner stages 1 and 2           ``combiner``
e(c) + 8              result registers of cone ``c``    ``result_out``
===================== ================================= ======================

At ``CONE_TRACKS`` = 10 the last pair (w = 39) reaches the sort key at edge 57,
and cone 7 leaves at edge 65 (at 16: 81 and 89). The sorter's first stage takes the keys of the
cone's last pair straight from the lanes, and the keys of the earlier pairs
from a collection register. In general the latency is
``4 + (REPLAY_WORDS - 1) + 14 + 5 + 2 + 1``. The margin against 92 (27 cycles at 10, three at 16) is held for stages that
closure may still need; a change of any stage count changes this table and the
figure that the testbench checks.

Throughput is one pair an enabled edge. A full event replays in
``REPLAY_WORDS`` enabled edges (40 at 10), so a cone reaches the sorter every
``P`` edges and the results of an event are ``P`` edges apart.

Halt, configuration and tables
------------------------------

Configuration (thresholds and beam variance) and the tables are written only
while the block is halted. The host sets ``CTRL.HALT``. The ``clk`` domain
then drops new events and vertices (rules above), lets the active replay
finish, and reports halted only when no replay is active and no valid bit
remains between the buffer read and the result registers, so the last event
leaves with the old configuration. A configuration or table write is accepted
only when ``CTRL.HALT`` is set and the synchronized halted status is set. The
``clk`` domain copies the configuration registers into shadow registers on a
commit, which is a four-phase request and acknowledge from the slave, taken
only while halted. The shadows have no reset, so a reset of ``clk`` alone
keeps the committed configuration, and the block continues with it.

The pipeline advances only on link words, so the block drains, and reports
halted, only while the link delivers words (filler words outside an event
serve). When ``CTRL.HALT`` is cleared, the ``clk`` domain leaves the halted
state and accepts events from the next header with ``first`` set. The halt
request synchronizer is not cleared by ``rst_n``, so a standing halt holds
from the first cycle after a reset of ``clk``.

The shadows hold no defined value until the first commit, so the host must
commit the configuration before it first clears ``CTRL.HALT``. ``CTRL.HALT``
is set by ``hresetn``, so the block starts halted.

Table reads and writes, and reads of the status counters, use a four-phase
table-access handshake between the domains. The ``clk`` side acts only on a
request that rises after its own reset ends. A flag set by ``rst_n`` stays set
until the ``clk`` side has seen the request low through a synchronizer that
``rst_n`` does not clear, so the slave always sees a ``clk`` reset, however
short. When the slave sees the flag during an access, it withdraws its request
and ends the access with an ERROR response.

Two timing rules of the slave keep the handshake exact across resets, and the
protocol model in ``formal/`` fails without either. The slave acts on the
synchronized flag only from the third ``hclk`` edge after it raised its
request, because an earlier flag can belong to a reset that ended before the
request reached the ``clk`` side, which then performs the access. The slave
raises a request only after both requests (table access and commit) have been
low for three ``hclk`` edges and both synchronized acknowledges read low, also
after ``hresetn``, so that a stale acknowledge never ends a new access. The
rules hold while an ``hclk`` period spans at least four ``clk`` periods (4.24
in the ``func`` mode). The register map and the
handshake timing are given in :doc:`interface`.

Crossings
---------

==================================== ===========================================
crossing                             scheme
==================================== ===========================================
halt request to ``clk``              two-flop synchronizer
halted status to ``hclk``            two-flop synchronizer
table access request to ``clk``      two-flop synchronizer, not reset by rst_n
table access acknowledge to ``hclk`` two-flop synchronizer
address, write data, read data       held, qualified by request or acknowledge
commit request and acknowledge       two-flop synchronizers
configuration to the shadows         held, loaded on the synchronized commit
``clk`` reset flag to ``hclk``       two-flop synchronizer
==================================== ===========================================

Memories
--------

=========================== ================== ============ ============ ==========
instance                    macro              size (um)    words x bits written by
=========================== ================== ============ ============ ==========
``u_buf_a``, ``u_buf_b``    fakeram7_64x256    33.25x46.80  64 x 256     link
``u_lane0/u_bs_table``,     fakeram_256x64     16.72x42.00  256 x 64     AHB
``u_lane1/u_bs_table``
``u_lane0/u_lr_table``,     fakeram_256x128    16.72x84.00  256 x 128    AHB
``u_lane1/u_lr_table``
=========================== ================== ============ ============ ==========

The wrapper of each macro names the macro instance ``u_ram``. All six macros
are single-port, with every pin on one edge on M4, and their Liberty is a
typical view only (218 ps clock to output), so timing figures that rest on it
are estimates. An SRAM's output does not follow ``en``: when ``en`` is low at
the edge after a read, the read data is lost. Each wrapper therefore keeps the
data of a read that was not consumed in a hold register, and the next stage
takes the hold register in place of the macro output until the pipeline
moves. The project's own behavioural model of each macro is in ``sim/``,
because the kit's models are stubs or OR their writes.

Floorplan
---------

The outline is fixed at RTL freeze (commit ``7603fbc``) as a rectangle 1.25
wide to 1 tall, sized so that standard cells and macros fill 53% of the core
at the floorplan. The frozen netlist with scan flip-flops takes 9,330 um2 of
cells and 7,326 um2 of macros, and a 2.160 um margin on every side carries the
pins, so

.. math::

   A_\mathrm{core} = (9330 + 7326) / 0.53 = 31426\ \mathrm{um^2}, \quad
   (W_\mathrm{core} + 4.32)(H_\mathrm{core} + 4.32) \le 33000\ \mathrm{um^2}, \quad
   W_\mathrm{die} = 1.25\, H_\mathrm{die}.

On the grid of 0.270 um rows and 0.054 um sites, 585 rows is the most that
keeps a 1.25:1 die within the area goal (586 rows need 33,024 um2), and 3,676
sites bring that die nearest the ratio:

========== ===================== ===================== ============ ======
outline    width x height (um)   area (um2)            wide to tall use
========== ===================== ===================== ============ ======
core       198.504 x 157.950     31,353.7              1.2568       53.1%
die        202.824 x 162.270     32,912.3              1.2499
========== ===================== ===================== ============ ======

The floorplan script gives these numbers directly and reports the
utilization of the netlist that it reads. The floorplan check fails on any
other outline, on a die ratio more than one site and one row away from 1.25,
and on a utilization outside 52% to 54%.

The data flow runs west to east. The event buffers stand in the north-west
and south-west corners with their pin edges facing the band between them,
where the link pins and the link logic lie. Lane 0 fills the north part and
lane 1 the south part, from the beamspot tables (x = 58 um) to the
likelihood tables. The lane 0 likelihood table stands at x = 122 um against
the top row, and the lane 1 table against the east edge, so the two 84 um
tables are staggered. The sorter, combiner and result registers take the
pocket above the lane 1 table, beside the result pins on the east edge.

=================== ========================= =========== =====================
macro               place                     orientation pin edge faces
=================== ========================= =========== =====================
``u_buf_a``         north-west corner         MY          east
``u_buf_b``         south-west corner         R180        east
lane 0 beamspot     x = 58, top row           MY          east
lane 1 beamspot     x = 58, bottom row        R180        east
lane 0 likelihood   x = 122, top row          R0          west
lane 1 likelihood   south-east corner         R0          west
=================== ========================= =========== =====================

North macros are placed at the core top less their height, and every
macro's y is snapped so that its M4 pins fall on the M4 track grid in its
orientation. Macros have a 2 um halo, slots narrower than 14 um get a hard
placement blockage because their rows receive no tap, and every macro pin
edge keeps a channel of at least 20 um (the narrowest is 24.75 um, at the
event buffers). Pins: the track link, ``clk`` and ``rst_n`` on the west edge,
the vertex on the north edge between the lane 0 tables, the results on the
east edge above the lane 1 likelihood table, AHB, ``hclk`` and ``hresetn`` on
the south edge between the lane 1 tables, and scan on the south edge beside
``u_buf_b``.

Signals route on M2 to M7. The standard-cell rails are on M1 and M2. The
grid continues in straps on every layer from M5 up (M5 0.12 um every 10.8 um,
M6 0.288 um every 10 um, M7 0.288 um every 10.8 um, M8 and M9 1.6 um every
20 um), so each via joins straps of both its layers. Denser M5 straps cross
each macro to reach its M4 supply pins and join the M6 straps above it. The
supply pins are on M9. The M6 and M7 straps take about 9% and 8% of those
layers' tracks.

Clocking
--------

``clk`` enters on the west edge and feeds a trunk to the centre of the core.
Every pipeline register is behind an integrated clock gate
(``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``), one for each group of at
most 32 flip-flops of one register, so the gates head the branches of the
tree. The gates of one register are equal, so after placement the flow deals
the register's flip-flops out among them by location, and each gate clocks a
compact group. The SRAM clock pins hang on the register tree. The enable copies sit
at the ``trk_valid`` pin, and each drives only its region's clock-gate
enables and SRAM controls. LVT is the flavour of flip-flops and clock
buffers, RVT serves paths with slack, and SLVT is held to at most 25% of
cells.

Every flip-flop is scanned. Synthesis maps to ``DFFHQNx1``, the floorplan
swaps each for ``SDFHx1``, and sixteen chains are stitched by placement after
global placement: chains 0 to 14 on ``clk`` and chain 15 on ``hclk``, so no
chain mixes the clocks. ``SDFH`` has only an inverted output, so the chains
invert.

Timing budget
-------------

The period is 943 ps with 30 ps of setup uncertainty, and cells and nets
carry 5% derates (10% on the SRAMs). The stages that set the period are
these. Slacks are from placement with repair at SS with ideal clocks (run P4
of ``runs/runs.rst``, or the unit synthesis records where named), so they are
estimates before the clock tree.

=============================== ============================================ ==================
path                            budget                                       slack
=============================== ============================================ ==================
``trk_valid`` to its port       943 - 613 input - 30 = 300 ps                +226 ps (run P3)
register
enable copy to a clock-gate     one period less the gate's setup             +271 ps (run P3)
enable
lane stage 5 (squarer tree)     19 cells, about 740 ps of logic              +50 ps (repair
                                                                             margin)
stage after an SRAM read        218 ps clock to output x 1.1, hold mux       +500 ps (lane
                                                                             synthesis)
sorter stage (two compare-      20-bit compare and 24-bit select, twice      +141 ps (sorter
exchange levels)                                                             synthesis)
result register to ``res_*``    943 - 380 output - 30 = 533 ps               +410 ps (sorter
                                                                             synthesis)
=============================== ============================================ ==================
