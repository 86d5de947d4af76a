Second route
============

Run: ``make`` stage by stage with ``FLOW_OUT=build/flow8``, 8 threads to the
repair after the tree and 12 from global routing on, from the files of the
commit that this record lands with. The RTL has the parallel tag compare and
17 cache entries (50,010 cells at synthesis). The run decided the closure work
below, class by class against the first route's sign-off.

Causes read from the first route
--------------------------------

Setup at SS. The worst path (-32.9 ps) ran from ``u_enqueue.first_desc[52]``
(the ENQ candidate's queue) through the busy-bank mask, the retirement select
and its 20:1 data select into ``u_state_bank0`` ``addr_in[10]``. Distance is a
large part of it. The launching flop stood at (258, 59) um, the retirement
logic at about (130 to 157, 58 to 75), and the address pin at the top of the
macro, at (129, 253):

.. code-block:: text

   0.4926 rebuffer13017   131.0  59.9   step 129.0 um   (75 ps)
   1.1335 place7992       129.2 134.7   step  60.2 um   (64 ps)
   1.2573 rebuffer17988   129.7 252.4   step 118.2 um  (124 ps)

So about 260 ps of the path's 1.05 ns are wire, and the address travels
180 um up the channel in the same cycle as the decision. On the clock side the
launch flop sat on the band's register tree at 312 ps and the bank's clock pin
at 234 ps. The spines' routed wires came out 35 to 50 ps faster than their
estimate (clock_spine0_stage1_net: 20.6 fF estimated, 11.8 fF extracted),
while spine 5 came out slower (21.5 against 23.0 fF), so balancing branch
means at placement left the banks early and spread.

Hold at FF (-1.2 ps) was the difference between the global-route parasitics
that the flow repaired with (+15 ps margin) and the extracted ones.

ECO. With the repair inside an incremental global route, the resizer's buffer
moves build a net's tree from the global router's fresh routes, and on net
``_04888_`` (``u_enqueue.first_desc[52]`` to ``place11219``, two pins 1 um
apart) that route reached one pin (RSZ-0074). The net's guides and the pin's
access points were not read further. Trials on the first route's routed
database (sessions that wrote nothing) gave:

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - extracted parasitics, no global routes, setup repair
     - stopped by a signal in the router's dirty-net bookkeeping (pin swap)
   * - as above, sizing and threshold swaps only
     - stopped the same way
   * - extracted parasitics, no global routes, hold repair
     - 16 hold buffers, fast-corner hold -2.7 to +5.2 ps
   * - global routes present, sizing, threshold and pin swaps, then hold
     - setup -32.9 to +5.3 ps, hold -2.7 to +5.2 ps

The ECO stage now runs the last of these on the routed database.

Slew. One tie cell in the band drove every constant load, among them the port
buffer of ``creq_data[47]`` (6.85 ns), and the first ``pbuf`` stage had spread
from the north strip into the band (0.54 ns on ``pbuf_in`` nets). Clock-pin
slew at TT reached 63.5 ps on leaves of 30 sinks within 60 um.

IR drop. The four 32x46 lane buffers draw 5.6 mW each (4.6 mW by Liberty and
the stated 1 mW) in the south-west corner, 50 um from the nearest ground bump,
and the top mesh was 6.3 ohm/sq for each net. Grid candidates were compared
with OpenROAD's ``analyze_power_grid`` on the placed first-route database, with
the sign-off resistances and the first route's instance powers. That estimate
read about three times the sign-off drop on the first route's grid, so only
its ratios were used: the denser M7 to M9 mesh cut its worst drop from 311 to
113 mV (VSS) and its mid-die drop about fivefold. Neither a grid of its own
over the lane buffers nor moving them 40 um east changed the worst point,
which sits in the lane logic next to them.

Fixes in this run
-----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Fix
   * - setup, logic
     - tag compare ahead of the grant, bank code in each entry (specification, "Cache and bypass")
   * - setup, clock
     - every leaf balanced to the latest, level by level; ``u_dequeue.deq_room``, the launch flop of the worst paths after the tree with 140 ps of setup slack at its input, clocked 49.8 ps early
   * - setup, repair
     - 35 ps setup margin after the tree, 5 ps at global routing, sizing ECO with extracted parasitics
   * - hold
     - 10 ps at global routing, then the ECO's repair with extracted parasitics (a 22 ps margin at global routing found 4,948 endpoints and had not finished after 25 minutes; that run was stopped)
   * - slew
     - a tie cell at every constant load; regions for both ``pbuf`` stages
   * - clock-pin slew
     - leaves of at most 24 sinks within 50 um
   * - IR drop
     - M8 and M9 at 2.0 um on a 5 um pitch, M7 at 10.8 um, a grid over each lane buffer
   * - crossings, rebuilt
     - rebuilt with the stitch that knows multi-bit first stages, and the power sources of this grid committed

Leaf balancing at the tree stage (placement parasitics, slow corner, no
derate): sinks of core_clk within 325.7 to 355.9 ps, and ``deq_room`` at
291.0 ps, against 302.7 to 359.6 ps on the first route's tree.

.. code-block:: text

   clock balance: 0 nets that drive sinks and buffers split
   clock balance: one BUFx2_ASAP7_75t_L adds 18.6 ps
   clock balance: one BUFx2_ASAP7_75t_SL adds 14.3 ps
   clock balance: core_clk, 377 leaves on 3 levels to 350.1 ps, 600 delay and 37 trim buffers
   cts: u_dequeue.deq_room$_SDFF_PN0_ clocked from clknet_5_18_0_clock_register_root_net ..., 49.8 ps earlier

Two earlier trees on another placement of the same netlist were discarded.
Delay at the driver of a net that drove sinks and further buffers also
delayed the leaves below it (column 5's leaves at 390 ps), so such nets now
get a buffer for their sinks first and leaves are taken level by level. On
that placement the same useful-skew step clocked ``deq_room`` 70.9 ps early,
which shows that its amount follows the leaf's chain and is not set; the
domain's skew is what bounds it, and the project's check measures that.

The hold repair's log lines, by corner:

.. code-block:: text

   hold before hold repair: slow corner worst -33.4 ps       (tree stage)
   hold before hold repair: fast corner worst -29.7 ps
   hold after hold repair: slow corner worst 19.1 ps
   hold after hold repair: fast corner worst 15.0 ps
   hold before hold repair: fast corner worst 0.6 ps         (global route)
   hold after hold repair: fast corner worst 10.4 ps

Stages
------

.. list-table:: core_clk
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Cell area (um2)
   * - placement
     - placement, ideal clocks
     - -32.3 / -156.1
     - not timed
     - 63,142 (54%)
   * - tree and repair
     - placement
     - +34.4 / 0
     - +14.1
     - 63,761 (55%)
   * - global route, before repair
     - global route
     - -22.1 / -91.8
     - +0.6
     -
   * - global route and repair
     - global route
     - +7.3 / 0
     - +11.6
     - 63,766 (55%)
   * - detailed route
     - extracted
     - -31.6 / -391.1, 48
     - +3.3
     - 63,766 (55%)
   * - ECO and final
     - extracted
     - -8.2 / -29.5, 5
     - +6.0
     -

Detailed routing converged to 0 violations in five iterations (22,128, 3,695,
3,120, 109, 0 after iteration 0 to 4). Global routing had no overflow, with
9.5% of the resources used. Setup lost 39 ps from global to detailed routing,
as on the first route (38 ps), so the margin after the tree was used up
there and not by the tree.

The ECO stage, from its log:

.. code-block:: text

   eco: worst setup -31.6 ps at the slow corner, worst hold 3.3 ps at the fast corner
   [INFO RSZ-0094] Found 73 endpoints with setup violations.
   [INFO RSZ-0051] Resized 54 instances: 13 up, 0 up match, 0 down, 41 VT
   [INFO RSZ-0043] Swapped pins on 15 instances.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   hold after the repair: fast corner worst 5.9 ps
   eco: 54 cells new, resized or moved; wires of 0 nets removed

The repair reached +5.5 ps in its own estimate, and the final extraction gave
-8.2 ps, so the ECO's estimate of the changed nets (placement parasitics) was
about 14 ps optimistic. The stage's count of removed wires is 0 because the
global router's incremental mode had already taken the wires of the nets
that the resizer changed; the detailed router then ran its full iteration 0
(1,322 violations, 15 minutes) and converged to 0 in 7 iterations. The
worst path after the ECO runs from ``u_state_pipe.cfg_data[3]`` into
``u_state_bank3`` (-8.2 ps, 5 endpoints). A second ECO round was not run for
lack of time; it is the next step for the last picoseconds.

Sign-off
--------

The whole ``signoff run signoff/sedge_iqm.toml -j 12 --record`` on this
database: 23 checks pass, and crossings and rebuilt failed only because their
pending rows of the first route now had nothing to hold (the rows were then
removed). Open: slack, ir, clocks, electrical.

.. list-table::
   :header-rows: 1

   * - Class
     - First route
     - Second route
   * - setup, func SS
     - -32.9 ps, 77 endpoints
     - -8.2 ps, 5 endpoints (``cfg_data[3]`` to ``u_state_bank3`` wd_in)
   * - hold, FF
     - -1.2 ps
     - +5.7 ps
   * - IR drop VDD / VSS
     - 11.6% / 14.7%
     - 3.79% (26.6 mV at (107.4, 95.9)) / 3.15% (22.1 mV at (2.5, 95.6))
   * - slew over 320 ps
     - 99 pins, 6.85 ns worst
     - 70 pins, 0.51 ns worst (``pbuf_in[321]``)
   * - clock-pin slew at TT
     - 63.5 ps, 2 pins
     - 65.3 ps, 2 pins (``u_passthru.north_stage[483]``)
   * - crossings, rebuilt
     - open
     - pass
   * - core_clk skew / insertion at SS (own check)
     - 75.5 / 332.8 ps
     - 75.0 / 330.2 ps

The worst IR points moved from the lane buffers to the foot of the macro row
and the west edge. The slew misses are ``pbuf_in`` nets: the first-stage
flops stand in the south strip (``north_stage[321]`` at (225.3, 6.2) um, its
input pin at the north edge), because adding an instance to an
``odb::dbRegion`` alone does not hold it for the placer; a ``dbGroup`` on the
region is what the placer reads. The floorplan check and the pictures did not
catch it. The clock-pin slew misses are on leaves of those same flops.
The whole-die IR maps are in the sign-off's ``ir`` folder of the run and
were not copied here.

Own checks on the final database with its SPEF (``make -k checks``, then
``make -k checks-bad``, each bad input failing with its own message):

.. code-block:: text

   core_clk  slow    8235     21    255.2    330.2    307.7     75.0
   core_clk  fast    8235     21    173.4    234.2    206.1     60.8
   clock_tree: passed (skew at most 80 ps, insertion delay at most 350 ps)
   gray_bus: passed, 8 buses of 6 bits
   slvt_share: passed, SLVT is 8.60% of the logic cells, at most 28.00%
   outline: die 422.820 x 281.880 um, aspect 1.5000
   SCAN_FLUSH PASS: 20 chains, 578 shifts
