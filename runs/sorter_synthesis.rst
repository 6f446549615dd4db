Sorter, combiner and result registers: first synthesis
======================================================

The sorter, combiner and result registers were synthesized on their own at
``CONE_TRACKS`` = 16, and again at 13 for the cell count, before any
placement. Every figure below is a pre-placement estimate with ideal clocks
and no wire load, so it shows the logic depth of each stage and nothing of
the routes between regions.

Setup
-----

Yosys 0.69 read the RTL with ``read_slang``, flattened it, mapped the
flip-flops to ``DFFHQNx1_ASAP7_75t_L`` (``DFFHQx4`` excluded) and the logic
with the ORFS ``abc_speed.script`` at ``-D 943``, using the SS (0.63 V, 100 C)
LVT and RVT libraries and the ORFS dont-use list (``*x1p*``, ``*xp*``,
``SDF*``, ``ICG*``). The clock gates are the ``ICGx1_ASAP7_75t_R`` cells of
``clock_gate``. A small wrapper chained the three units as the top will.

OpenSTA 3.1.0 timed the netlist at 943 ps with 30 ps of setup uncertainty.
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 10 fF. The
input delays stand in for the source register and its route from another
region, and are assumptions:

============================================ ===========
input                                        delay (ps)
============================================ ===========
``key_even``, ``key_odd``, ``in_info``       150
``threshold0`` to ``threshold2``, ``rst``    150
``en``                                       250
``res_*``, ``event_done`` (output delay)     380
============================================ ===========

Cells
-----

================================== ======== =========== ============ ==========
unit                               cells    flip-flops  clock gates  area (um2)
================================== ======== =========== ============ ==========
``sorter``                         12,386   1,888       71           1,598
``combiner``                       1,018    215         8            139
``result_out``                     189      91          3            32
all three, chained                 13,725   2,194       82           1,787
``sorter`` at 13                   9,805
all three, chained, at 13          10,600
================================== ======== =========== ============ ==========

The sorter is about 55% above the 8,000 cells of the size plan. The library
has no two-input multiplexer, so each of the 48 exchanged bits of a
compare-exchange costs one or two cells, and the speed script duplicates
part of every 20-bit comparison to shorten it. A lone compare-exchange of two
24-bit entries, registered and mapped with the same script, took 193 cells besides
its flip-flops, and the network has 63 of them. The ORFS
``abc_area.script`` gave 15,035 cells for the sorter, so the mapping script
does not close the gap.

Timing
------

The first RTL had both levels of sorter stage 1 behind the lane outputs, and
the combiner added the third likelihood to the second prefix sum and
saturated with two comparisons. Stage 1 then had the least slack, because
the keys of the cone's last word came from the lanes and passed two full
comparisons:

.. code-block:: text

   sorter_stage1       356      59.7  key_even[11]

Two changes followed, with the stage count unchanged. The first level of the
network only pairs slots 2w and 2w+1, so words 0 to P-2 are now sorted as
they enter the collection register, which holds the pair and a swap bit. For
the last word, each second-level comparison against a lane slot compares the
collected key with both lane keys at once, and the lane pair's own swap bit
selects the result, so the lane keys pass one comparison before the stage 1
register. The combiner now forms the third prefix sum as one three-operand
sum and saturates by checking that the bits above the 18-bit sign agree with
it. The flip-flop counts in the table are those after the change.

================== =========== ============== =============
endpoint group     flip-flops  slack before   slack after
                               (ps)           (ps)
================== =========== ============== =============
collection         287         724.1          195.4
sorter stage 1     356         59.7           141.6
sorter stage 2     372         127.7          175.1
sorter stage 3     372         136.5          192.6
sorter stage 4     368         134.0          190.0
sorter stage 5     128         143.3          179.3
combiner stage 1   123         160.7          192.8
combiner stage 2   90          113.2          176.3
result registers   89          834.6          834.6
clock-gate enables             478.8          434.3
================== =========== ============== =============

The worst slack at 16 is now +141.6 ps, on the lane path into stage 1:

.. code-block:: text

    150.0  150.0 ^ input external delay
      1.1  151.1 ^ key_even[11] (in)
     44.2  227.2 v _21174_/Y (XOR2x2_ASAP7_75t_R)
   ...
      0.0  755.5 ^ _24069_/D (DFFHQNx1_ASAP7_75t_L)
           755.5   data arrival time
   ...
           141.6   slack (MET)

Sorter stages 2 to 5 and combiner stage 2 did not change, so their difference
of 36 to 63 ps between the two runs is the mapper's own variation and sets the
precision of these figures. The result registers feed the ports directly and
keep +409.8 ps against the 380 ps output budget. At 13 inputs the worst stage
slack is +125.1 ps (sorter stage 3).

The collection register lost slack, since the first level now sits on its
input path, but at +195.4 ps it is not the limit.

Failures and open points
------------------------

With Yosys's default ABC script instead of ``abc_speed.script`` the first RTL
failed by 85.6 ps in sorter stage 3, so these stages rely on a speed-oriented
mapping. ``yosys-abc`` crashed (segmentation fault in ``&nf``) when it was
given the LVT libraries alone with the full dont-use list; adding the RVT
libraries, as above, avoided it.

Not checked here: hold, placement and the routes between regions, the clock
tree, and the real arrival of the lane keys, which cross the likelihood
tables and are covered only by the 150 ps assumption. SLVT cells were not
offered to the mapper.
