Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again in a second round against the plan. Each
row gives the failing case, its severity, the fix now in the specification and
the test or run that covers it. Bench runs are named as in ``design.json``
(``case=NAME``); cases are described in ``tests/cases/README.rst``.

First round
-----------

===== ========= ============================================ ============================================ ===============================
item  severity  failing case                                 fix                                          test or run
===== ========= ============================================ ============================================ ===============================
DR-1  serious   Halted was reported while 21 enabled cycles  Halted only when no replay is active and no  ``case=halt``
                of the last event were still in the lanes,   valid bit remains from the buffer read to
                so a threshold written after halted reached  the result registers.
                cone 7 under one idle pattern only.
DR-2  serious   A vertex dropped before ``trk_last`` left    Event tag in the header and on ``vtx_tag``;  ``case=vertex``,
                its buffer full for good, and a later vertex a completing event discards the older full   ``case=overflow``
                replayed another event.                      buffer and strobes ``trk_ovf_event``.
DR-3  serious   A vertex strobe on an idle word was lost,    Vertex port registers sample every clock, a  every run with ``V`` commands;
                and a held strobe was taken twice.           pending flag holds it to the next enabled    the bench sweeps the strobe
                                                             edge.                                        phase
DR-4  serious   An odd cone's last even track waited for a   The held track is written alone on the next  ``case=cones``
                partner and stale data was replayed.         header, ``trk_last`` or overflow.
DR-5  serious   A toggle handshake lost step when one        Four-phase handshake; the ``clk`` side acts  ``test=async``,
                domain was reset alone.                      only on a request that rises after its       ``case=reset_clk``,
                                                             reset.                                       formal model ``access``
DR-6  serious   Shadows loaded on a level while halted took  Config writes only when halted; shadows      ``case=halt``,
                zeros after ``hresetn``, and a write after   load on a commit handshake.                  ``case=reset_ahb``
                resume was answered OKAY but lost.
DR-7  serious   With the link idle in reset the clock gates  Clock-gate enables forced on in reset;       ``case=reset_clk``,
                stayed closed and valid bits stayed          resets registered once at the port; the      ``case=reset_ahb``,
                unknown; a two-flop reset synchronizer       first accepted cycle is stated.              four-state netlist run
                dropped the first transfer.
DR-8  serious   The squarer took ``l`` in carry-save form,   ``l`` gets its own carry-propagate stage;    lane synthesis record
                which Booth recoding cannot use.             the lane has 14 stages.                      ``runs/lane_synthesis.rst``
DR-9  serious   Macros at fixed y stuck out of a core sized  North macros placed at the core top less     CI floorplan check
                from the netlist, and one buffer's pins were their height; y snapped to the M4 tracks.
                off the M4 tracks.
DR-10 serious   The staggered likelihood tables left lane 0  Lane 1 table against the east edge; lane     first placement record
                74 to 86% dense and put 59 pins in an 11 um  boundary near y = 60; densities and
                slot.                                        channels reported.
DR-11 serious   ``CONE_TRACKS`` = 13 stored a cone in 6      A stride of ``ceil(CONE_TRACKS/2)`` words    ``tests/run_bench_odd.sh``
                words, and track 12 overwrote the next cone. and a replay of 8 times that.                (``case=odd13``)
DR-12 minor     The sizing rule counted synthesized cells.   ``CONE_TRACKS`` set on the placed count.     sizing record in ``runs/``
DR-13 minor     An empty cone could not be told from a cone  ``res_empty``.                               ``case=cones``
                whose sum is 0.
DR-14 minor     Saturating at each step made a threshold     Each prefix sum exact, saturated once.       ``case=saturation``
                depend on the order of the likelihoods.
===== ========= ============================================ ============================================ ===============================

Second round
------------

The protocol models in ``formal/`` found one more fault, listed as R2-7.

===== ========= ============================================ ============================================ ===============================
item  severity  failing case                                 fix                                          test or run
===== ========= ============================================ ============================================ ===============================
R2-1  serious   A new event found one buffer full and the    An event whose first header finds no empty   ``case=overflow``,
                other replaying, and the plan gave no        buffer is dropped to its ``trk_last`` and    formal model ``buffers``
                outcome; a plain ping-pong overwrote the     flagged; both buffers are untouched.
                replaying buffer.
R2-2  serious   A vertex accepted right after a replay       Two vertex operand sets, and a set bit       ``case=vertex``,
                changed the broadcast operands while the     travels with every pair.                     formal model ``buffers``
                previous event's last pairs were still in
                the lanes.
R2-3  serious   A result held through an idle word looked    ``res_valid`` and ``trk_ovf_*`` are          bench check in every run
                like two results at a port sampled every     one-cycle strobes loaded with the event
                clock.                                       ANDed with ``en``.
R2-4  serious   After ``rst_n`` alone the block ran with     The shadows have no reset and keep the       ``case=reset_clk``
                reset thresholds while AHB read the          committed values.
                programmed ones.
R2-5  serious   Leaving reset or halt in mid-event made a    A ``first`` bit in the header; words outside ``case=reset_clk``,
                partial event look complete.                 an event are dropped and flagged.            ``case=halt``
R2-6  serious   A ``rst_n`` shorter than an ``hclk`` cycle   A ``clk`` flag set by the reset holds until  ``test=async``,
                during a table access hung the bus.          the request is seen low, and the slave       formal model ``access``
                                                             answers ERROR when it sees it.
R2-7  serious   An event full for a long time (a halt drops  A first header that repeats the full         ``case=overflow``, ``case=halt``
                first headers) saw its tag issued again; the buffer's tag discards that buffer, with a    (``tag_reissue`` sequences),
                new event's early vertex then replayed the   ``trk_ovf_event`` strobe.                    formal model ``buffers``
                old event, unflagged.
===== ========= ============================================ ============================================ ===============================
