Fifth route
===========

Run: ``make`` with ``FLOW_OUT=build/flow_d`` and 8 threads, restarted at the
placement stage on the fourth route's global placement (stages 1 to 5
copied; none of their inputs changed). It tried the fixes below for the two
classes that the fourth route left open: slew over the Liberty limit and
core_clk's insertion delay at SS.

Causes read from the fourth route
---------------------------------

Both were read on the fourth route's routed database with the extraction of
its ECO stage, with the constraints' derates taken off as in the project's
clock check, against the same database's placement estimate (the repair
stage's database, ``estimate_parasitics -placement``, clock wires at M5's
resistance).

Insertion delay. All 122 sinks over 350 ps were in the north strip: the
first ``pbuf`` stage's flops on column 2's top tap (136 sinks, 359.2 ps mean,
363.0 ps latest) and column 5's (262 sinks, 349.4 ps latest). Every other
branch came out 15 to 45 ps under its placement estimate, these two only 5
and 15 ps:

.. list-table:: core_clk branches, fourth route, without derates (ps)
   :header-rows: 1

   * - Branch
     - Sinks
     - Estimate, mean
     - Extracted, mean
     - Extracted, latest
     - Difference
   * - column 1, top tap
     - 19
     - 363.9
     - 318.4
     - 318.9
     - -45.5
   * - column 2, top tap
     - 136
     - 364.0
     - 359.2
     - 363.0
     - -4.8
   * - column 3, top tap
     - 133
     - 354.6
     - 319.2
     - 320.9
     - -35.4
   * - column 5, top tap
     - 262
     - 356.1
     - 341.5
     - 349.4
     - -14.6
   * - column 6, top tap
     - 94
     - 349.3
     - 318.7
     - 326.8
     - -30.6
   * - register tree (band)
     - 6,641
     - 356.0
     - 325.5
     - 344.0
     - -30.5

The difference lies in the spines, which the tree stage builds by hand: the
wire from spine 2's second stage to its third took 29.4 ps against 13.2 ps on
spine 0, on the same layer (M5) and length (105 to 160 um). Their nets had no
routing rule of their own, and the extraction gave them very different
capacitance from their neighbours' coupling:

.. list-table:: Spine nets, fourth route extraction (fF)
   :header-rows: 1

   * - Spine
     - First stage
     - Second stage
   * - 0
     - 14.3
     - 18.4
   * - 2
     - 18.1
     - 22.9
   * - 5
     - 16.2
     - 15.9
   * - 7
     - 9.4
     - 9.3

Slew. The 18 pins over 320 ps were inputs of repair buffers that the
placement stage's ``repair_design`` had put 141 to 161 um apart: a BUFx3
driving one load straight down a channel (``place13850`` to ``place13849``,
153.9 um of route, 385.9 ps at SS). The placement and global-route
estimates put these nets under the limit, so a slew margin does not reach
them, and the fourth route's 25% margin left all 18.

Fixes in this run
-----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Fix
   * - insertion delay
     - a routing rule on the 51 nets of the hand-built trunk (root, trunk halves and repeaters, spines, taps, bank drivers): double spacing on M5 to M7, so that neighbours' coupling no longer sets the spines' delay
   * - slew
     - ``repair_design -max_wire_length 100`` at placement and global routing (``REPAIR_MAX_WIRE_LENGTH``), which buffers every wire over 100 um whatever the estimate of its slew
   * - flow
     - ``detailed_placement`` before the bank-clock step at global routing, which sets up the placer for ``insert_buffer``

Attempts on the way
-------------------

The first global routing stopped in the bank-clock step, now that the
double spacing made the bank clocks early enough to get a delay buffer: the
placer had not been set up in that session, and ``insert_buffer`` stopped
the stage with a floating point exception in
``dpl::Opendp::pointOffMacro``. ``detailed_placement`` before the step cured
it.

The rule first had double width as well. Detailed routing then kept 48
violations, all "Rect Only" on M5, from its 11th to its 15th iteration, and
was stopped 97 minutes in. M5 to M7 allow only the widths of their width
tables (0.024 um, then 0.12 um and up on M5; 0.032 um, then 0.16 um and up on
M6 and M7), so a 0.048 um wire has no legal shape there. The rule now keeps
the layers' widths and doubles only the spacing, as the tree builder's own
rule on its root nets does. The tree stage and everything after it were run
again.

Wire-length limit, at global routing, both with the double-width rule:

.. list-table::
   :header-rows: 1

   * - Limit
     - Long wires buffered at placement
     - Setup before repair (ps)
     - Setup after repair (ps)
     - Hold after repair (ps)
     - Cell area (um2)
   * - none (fourth route)
     - 0
     - -25.1
     - +25.1
     - +10.3
     - 64,065
   * - 100 um (``build/flow_d``)
     - 1,467 nets, 1,516 buffers
     - -46.6
     - +8.0
     - +10.4
     - 64,326
   * - 130 um (``build/flow_e``, ``REPAIR_MAX_WIRE_LENGTH=130``)
     - 300 nets, 342 buffers
     - -38.5
     - -3.4
     - +10.8
     - 64,176

Neither reached the 25 ps setup margin of the repair at global routing
(``RSZ-0062``). The worst path of the 100 um run runs from
``u_dequeue.deq_room`` into the address of state bank 1, through two BUFx12f
wire buffers of 44 to 46 ps each. Global routing had no overflow in either
(9.77% and 9.75% of the resources). The 100 um limit stays: it had the better
setup of the two, and the 130 um one would leave nets of up to 130 um whose
slew the estimate cannot be trusted on.

Global routing with the double-spacing rule
-------------------------------------------

From the tree stage again, with the rule at the layers' widths:

.. list-table:: core_clk, slow corner setup and fast corner hold (ps)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Hold WNS
     - Cell area (um2)
   * - tree and repair
     - +31.9 / 0
     - +13.1
     - -
   * - global route, before repair
     - -59.1 / -750.1, 82 endpoints
     - -
     - -
   * - global route and repair
     - -7.7 / -13.3, 2 endpoints
     - +10.5
     - 64,339 (55%)

Global routing had no overflow (9.77% of the resources). On the global
routes the register sinks' mean at SS came out at 378.0 ps, against 360.7 ps
with the double-width rule, and no bank clock was early, so the bank-clock
step added nothing. On the worst path the delay buffer at the register
tree's root took 58.8 ps, against 44.2 ps with the double-width rule: the
root net of the tree (``clock_root_net``) is one of the nets with the rule.
The worst path is again from ``u_dequeue.deq_room`` into state bank 1's
address, through the two wire buffers. Setup repair stopped short of its
25 ps margin (``RSZ-0062``), so this route reaches detailed routing 33 ps
short of that margin.

Detailed routing
----------------

Detailed routing converged to 0 violations in eight iterations (22,141,
3,858, 3,021, 128, 6, 1, 1, 0), in 76 minutes, 32.7 GB at its peak. Read on
the routed database (``build/flow_d/10_route.odb``) with the extraction that
the ECO stage makes before its repair:

.. list-table:: core_clk, fifth route after detailed routing, extracted (ps)
   :header-rows: 1

   * - Reading
     - Fourth route
     - Fifth route
   * - setup at SS, flow's timing
     - -0.5, 1 endpoint
     - -6.3 / -27.5, 10 endpoints (``u_dequeue.deq_room`` into state bank 1)
   * - hold at FF, flow's timing
     - -18.4
     - -3.3, 1 endpoint
   * - skew at SS / FF, ``make check-clock-tree``
     - 56.4 / 55.7
     - 44.1 / 31.5
   * - insertion delay at SS / FF, ``make check-clock-tree``
     - 363.0 (fails) / 260.4
     - 340.3 / 231.8
   * - pins over the slew limit at SS
     - 18 (386 ps worst)
     - 0

The project's clock check passes on this database for every domain
(``make check-clock-tree CHECK_ODB=build/flow_d/10_route.odb
CHECK_SPEF=build/flow_d/reports/11_eco_before.spef``): core_clk's earliest sink
296.3 ps, latest 340.3 ps, mean 321.1 ps at SS; the lane clocks' skew is
26.5 ps at most and their insertion delay 98.7 ps at most. The slew count is
``report_check_types -max_slew -max_capacitance -max_fanout -violators`` at
the slow corner on the same database and extraction, with the flow's
constraints: no pin over any limit, and the worst slew 45.0 ps under the
320 ps limit. The same reading on the fourth route's routed database and
extraction gives its 18 pins (385.9 ps worst). Setup lost 1.4 ps from global to
detailed routing here, against 25.6 ps on the fourth route.

The worst setup paths start at ``u_dequeue.deq_room``, which placement puts
at (328.6, 74.2) um in the east of the band, while the issue logic that it
feeds lies at x 120 to 144 um and state bank 1 at x 34 um: about 200 um of
wire with two BUFx12f wire buffers (44 to 46 ps each) on it. Distance is
part of this path.

The ECO stage's repair, on that extraction, resized 67 cells (13 up, 54 to
a faster threshold), swapped pins on 42 and inserted 3 hold buffers; its own
estimate was +14.8 ps setup at SS (short of its 20 ps margin, ``RSZ-0062``,
one endpoint at state bank 1's address) and +5.6 ps hold at FF. Its log
said "wires of 0 nets removed" for 65 changed cells, as on the third and
fourth routes (171 and 186 cells), although the changed nets were routed
again there (the third route's DRC and LVS passed).

Why the count was 0. A probe session that ran the ECO stage's steps one by
one on this database and counted the nets with a wire after each found
66,065 after loading, after the incremental global route was started, after
the placement estimate and after the SPEF was read; 65,834 after the setup
repair and 65,831 after the hold repair. The resizer itself removes the
wires of the nets that it changes, so the stage's own loop found none left
to remove. The stage's log now gives both counts.

ECO stopped by the router
-------------------------

The ECO stage was run to its end on this database (commit 5193b8d): its
detailed routing went from 983 violations after the first iteration to 270
after the second, then stopped at the start of the third with

.. code-block:: text

   [ERROR DRT-1231] Pin u_passthru.north_stage\[43\]$_DFF_P_/SI does not have access point

That flop was not touched by the repair, nor was its scan-input net
(``net24059``, from ``hold24081``). Its SI pin is an M2 shape from x =
116.729 to 116.852 um; its preferred access point is at x = 116.757 um, and
the pin's other M2 tracks at 116.793 and 116.829 um. The net's M2 wire runs
from 116.829 um off the pin's east end to a via at 116.901 um, and is split
at 116.850 um, which is a gcell line (570 nm grid): the router cuts wires at
the edges of its workers, which lie on gcell lines. The router takes a pin
into a worker when a wire of its net in that worker touches the pin, and
stops when none of the pin's access points lies inside the worker
(``FlexDRWorker::initNet_term_helper`` in the router's source). The worker
east of 116.850 um holds 2 nm of the pin and the wire's east part, and none
of its access points. Why the stage's own detailed routing did not stop
there was not read; the ECO's iterations went over the whole die again, on
the same gcell lines.

Fix (``flow/eco_split_pins.py``, called by the ECO stage): on the routed
database, every net whose wire has a segment ending on a gcell line inside
one of its pins, with no preferred access point of that pin across the line,
loses its wire before the ECO's detailed routing, so that the router routes
it again from its global route. On this database it lists 24 nets, the
scan-input net above among them (scan inputs and enables, a few data
inputs); a rule without the split (any wire over a pin across a gcell line)
gave 16,671 nets, and with the pin's wire widths 34,736, so the split is
what sets these 24 apart. The finder reads only preferred access points
(the Python binding gives no list of a pin's other points), so a pin that
has another point across the line is listed too; that only routes a net
again.

``fifth_placement_units.png`` is the placement stage's picture of this run
(``flow/picture.tcl``, copied from ``build/flow_d/reports/6_place_units.png``):
the state pipeline in the first highlight colour (green), the descriptor
store in the second (yellow) and the lane and link logic in the third
(cyan). ``u_dequeue`` is not highlighted; ``deq_room`` stands in the grey
cluster east of the band's centre, at (328.6, 74.2) um.

The project's clock check on the routed database, as it printed:

.. code-block:: text

   domain    corner  sinks macros   min_ps   max_ps  mean_ps  skew_ps
   core_clk  slow    8235     21    296.3    340.3    321.1     44.1
   core_clk  fast    8235     21    200.3    231.8    213.9     31.5
   rx_clk0   slow     124      1     69.9     88.4     74.3     18.4
   rx_clk1   slow     124      1     72.2     98.7     81.1     26.5
   rx_clk2   slow     124      1     72.8     91.8     76.3     19.0
   rx_clk3   slow     124      1     78.6     95.7     81.7     17.1

   clock_tree: passed (skew at most 80 ps, insertion delay at most 350 ps)

(the lane clocks' fast-corner rows are left out here.) The ECO stage's
timing before its repair (``11_eco_before_setup.txt`` and
``11_eco_before_hold.txt``, core_clk's rows; the mode and corner in brackets
are added here):

.. code-block:: text

   group            wns_ps       tns_ps   failing
   core_clk           -6.3        -27.5        10     (setup, SS)
   core_clk           -3.3         -3.3         1     (hold, FF)

The run of record goes on from here in the release run (``release.rst``),
whose stages up to detailed routing give this run's databases again.
