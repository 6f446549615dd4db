Verification
============

The block is verified against the bit-exact reference model
``model/melaleuca_model.py``, which is written from :doc:`specification` and
:doc:`interface` and runs at the level of link words. ``tests/gen_cases.py``
writes each case of the top-level testbench as a stimulus and the port
events that the model predicts for it (``tests/cases/README.rst``). The
testbench ``tb/melaleuca_ipt_tb.sv`` was written from the specification
independently of the RTL. It plays a case at a chosen idle pattern of the
link, samples ``res_valid`` and ``trk_ovf_*`` on every clock, and checks each
strobe, its contents and the link word count at which it appears.

Top-level testbench
-------------------

The sign-off command runs the bench once for each entry of ``design.json``.

===================================== ================================================
run                                   content
===================================== ================================================
``+test=workload +case=workload``     twelve full events back to back; prints
``+idle=16``                          ``FIGURE latency_cycles`` and ``event_cycles``
``+test=workload +case=workload``     the same expected file with one idle cycle in
``+idle=4``                           four, so identical results at identical word
                                      counts are checked
``+case=cones +idle=burst``           odd, empty and headerless cones (DR-4, DR-13)
``+case=saturation``                  DR-14, both saturation limits, ties, sums
                                      equal to, one above and one below their
                                      thresholds, thresholds at both limits
``+case=overflow +idle=4``            overflows, no free buffer, discards, tag reissue
``+case=vertex``                      vertex rules, closest spacing, release point
``+case=ranges +idle=4``              every field and table term over its full range
``+case=halt``, with ``+idle=4``      DR-1, DR-6, table read-back, halt release
``+case=reset_clk +idle=burst``       ``rst_n`` alone in mid-event and mid-replay
``+case=reset_ahb``                   ``hresetn`` alone in mid-traffic
``+test=async``                       directed trials of both resets at every phase of
                                      table accesses, the first access after each reset,
                                      register and protocol checks
===================================== ================================================

``+idle=burst`` leaves gaps of one to five cycles, and AHB commands pause the
link for longer, so SRAM reads followed by one and by several idle cycles
occur in every run. The vertex strobe is swept over every phase of the idle
pattern (DR-3). A strobe loaded at an edge without a link word, or result
ports that change without ``res_valid``, fail the run (R2-3).

In run F11 (sign-off at commit ``f1efe1e``) all twelve runs pass, with
``latency_cycles`` 65 and ``event_cycles`` 40.
``tests/run_bench_odd.sh`` builds the same bench at ``CONE_TRACKS`` = 13 and
runs ``tests/cases/odd13`` at two idle patterns (DR-11); it passes at commit
``4a47c8c``.

Threshold test
--------------

A sum passes only when it is greater than its threshold (:doc:`specification`,
Combiner). The ``saturation`` case holds the threshold items listed in *Test
cases*, Threshold tests, among them sums equal to, one above and one below
their thresholds and thresholds at both 18-bit limits. ``+cases=DIR`` makes the
testbench read its cases from another folder (``tests/cases`` by default).

Staging register
----------------

The staging words are shared by the four tables, and the last word of an
entry is never one of them (:doc:`interface`, Register map). The sign-off
bench list is full at twelve runs, so the ``staging`` case runs in ``make
bench-staging`` (``sim/bench.mk``), which builds the top-level testbench
around the block at ``CONE_TRACKS`` = 10 and plays the case at idle patterns of
1 in 16 and 1 in 4. CI and ``make signoff`` run it. The case writes a
likelihood entry in full, then a beamspot entry of the same lane, then only
the last word of a likelihood entry of the other lane, and reads all three
back. It does the same in the other direction and with a beamspot entry
written between the staging words of a likelihood entry, and one short event
then reads every written entry. The AHB unit bench has a shorter step of the
same kind.

Sign-off's ``faults`` check plants ``tests/cases/faults/staging_last_word.patch``,
which loads the last word at its own staging position again and gives the
beamspot macro bits 63:0, and wants ``make bench-staging`` to fail there with
``read 3084: expected b0b0b0b0, got 00001111``. It does, and the case passes on
the block as built.

Cone capacity
-------------

The block is built at ``CONE_TRACKS`` = 10, so a full event holds 80 tracks.
The latency and event limits are written for a full event of 128 tracks, so
the workload is also run on the RTL at ``CONE_TRACKS`` = 16 by ``make
bench-cone16`` (``sim/bench.mk``). The target builds the same testbench in
Verilator around a block at 16 (``tests/unit/odd_tb.sv`` with ``CONE_TRACKS`` set to 16), plays the
``workload16`` case at idle patterns of 1 in 16 and 1 in 4 in
``build/bench-cone16/``, and hands both logs to
``scripts/checks/bench_figures.py``. It fails when a run does not end in
``BENCH PASS``, when a log lacks either figure, or when a figure is over its
limit. It was seen to fail on a log whose ``latency_cycles`` line was broken
and on one whose latency was raised to 93.

=============== ========== ====================== ==================== ====================================
``CONE_TRACKS`` full event ``latency_cycles``     ``event_cycles``     command
=============== ========== ====================== ==================== ====================================
10 (built)      80 tracks  65, at most 92         40, at most 64       ``signoff run
                                                                       signoff/melaleuca_ipt.toml --only
                                                                       bench``
16              128 tracks 89, at most 92         64, at most 64       ``make
                                                                       bench-cone16``
=============== ========== ====================== ==================== ====================================

Both rows were measured on the tree of commit ``f48987d``, which added the
``workload16`` case and the bench target. Each figure is the same at
both idle patterns. The testbench fails on any latency other than
``REPLAY_WORDS + 25``, so every event of both workloads took exactly 65 or 89
enabled edges. At 16 the event figure equals its limit and the latency leaves
three cycles. All twelve sign-off runs pass at 10. The build at 16 takes about
3 minutes on four cores, and each run well under a second. Only the workload
is run at 16. The other cases are written for 10 and were not run there.

Mutants
-------

The sign-off mutant analysis runs in CI. It draws 30 mutants over all
modules and 20 more in control logic, and each draw left one survivor: 29 of
30 over all modules were caught (two more were proved to change no output)
and 19 of 20 in control logic (run F11, sign-off at commit ``f1efe1e``). The two survivors, one in each
draw, are these.

============================================ ==============================================
survivor                                     reason no port test shows it
============================================ ==============================================
``ahb_slave.sv``: ``age == 2'd3`` stuck at 1 Drawn over all modules. The slave then acts on
                                             the reset flag from the first edge of its
                                             wait. The access ends with ERROR and the write
                                             may have been done, which the interface allows
                                             for an access that meets a reset. The protocol
                                             model (``formal/access.m``) fails without the
                                             rule, because it tracks the write itself, and
                                             so does the AHB unit bench
                                             (``tests/unit/run_ahb.sh``), which sees the
                                             ``clk`` side: with the mutant both of its
                                             builds fail (43 failures, ERROR writes
                                             performed and ERROR commits loaded after the
                                             reset, at offsets 19 to 30). The top-level
                                             bench cannot tell when the write took place.
``ahb_slave.sv``: ``state == STATE_IDLE``    Drawn in control logic. The guard matters only
stuck at 1 in ``transfer``                   if ``ahb_ready`` is high while the slave holds
                                             its data phase, which AHB-Lite does not allow.
                                             The AHB unit bench passes with this mutant
                                             too, so no legal test shows it.
============================================ ==============================================

Coverage
--------

The sign-off coverage check runs in CI over all twelve bench runs. In run
F11 it measured 98.8% of lines (326 of 330) and 98.5% of branches (196
of 199) with no exclusion. The places not reached are in ``ahb_slave.sv``: a
counter read refused because the ``clk`` reset flag is seen, the address-phase
flag cleared by ``hresetn`` while ``ahb_ready`` is low, and a table request that
waits for the quiet time.

Unit benches
------------

Each unit bench has a reference of its own written from the specification,
and each runner includes a deliberately failing run or was seen to fail on a
corrupted expectation.

============================== =====================================================
runner                         content
============================== =====================================================
``tests/unit/run_lane.sh``     every key of the lane bit-exact against
                               ``tests/unit/lane_ref.py``, with idle cycles after
                               SRAM reads, in Verilator and in four-state Icarus
``tests/unit/run_sorter.sh``   sorter, combiner and result registers at 16 and 13
``tests/unit/run_frontend.sh`` link rules, buffers and replay at 10, 13 and 16
``tests/unit/run_ahb.sh``      AHB slave and table port, resets at every offset,
                               shared staging words, with an ordinary and a
                               jittering synchronizer
============================== =====================================================

``python3 tests/test_model.py`` checks the model against hand-worked values
and every case against its expected file. ``make -C formal`` runs the Murphi
models of the buffer and handshake protocols (``formal/README.rst``).

Netlist simulations
-------------------

Sign-off's ``gatesim`` group plays every bench run on the synthesized netlist
and on the final netlist, from three random starts and from all ones
(24 of 24 items in run F11). The project's own checks simulate the netlist written from the
final database (``tests/netlist/README.rst``): a pattern through each of the
16 scan chains at 5.0 ns, the four-state run after both resets, and the
workload at two idle patterns. All three passed in run F11: 628 shift cycles
through chains of up to 564 registers, every control output known after
both resets, and counts of 1125/12/96/1/0 at both patterns.
