Sedge-IQM integration notes
===========================

Sedge-IQM (``sedge_iqm``) is delivered to the chip as a hard block: one flat
ASAP7 macro of 422.820 x 281.880 um with its pins on all four edges, its
supplies on M9 and five asynchronous clocks. The packet-buffer read bus of the
neighbouring block enters on the north edge and leaves on the south edge two
core_clk cycles later, the control lanes and credit requests sit on the west
edge, and the descriptor ports on the east edge. What the ports carry is given
in the Sedge-IQM interface document, and how the block works in the Sedge-IQM
specification.

Releases 1.0 to 1.2 are signed off, and release 1.3 is the current one
(signed off at the release bars on its development run's database). Its section below gives what changes for the chip and the
figures of its run. Every figure names the run that made it. In the sections
before "Release 1.1" this is release 1.0's release run, ``make signoff`` from a clean checkout of
commit f72bbb5 into an empty build folder (``FLOW_OUT=build/flow``). The
checkout was moved to commit 04823f7 before the ECO stage, and only the ECO
stage's scripts differ between the two commits. The figures come from its
flow, its whole sign-off run, the project's own checks on its final
database, and the views that ``make views`` built from that database. The
SRAM macros have a typical Liberty view only, which the constraints derate by
10% at every corner, so every timing, power and IR-drop figure that involves
them is an estimate.

Views
-----

``make views`` writes the views into ``$(FLOW_OUT)/views`` from the final
database of the flow (``12_final.odb`` and the GDS, SPEF and netlist that the
final stages write beside it).

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Size, release run
   * - ``sedge_iqm.gds``
     - Layout, as the GDS stage merged it from the final DEF and the cells' layouts
     - 111.8 MB
   * - ``sedge_iqm.lef``
     - Abstract: outline, signal pins, supply pins on the M9 straps, obstructions by layer
     - 242 kB
   * - ``sedge_iqm.v``
     - Gate-level netlist of the final database, without fill and tap cells
     - 7.7 MB
   * - ``sedge_iqm_slow.spef``, ``sedge_iqm_typical.spef``, ``sedge_iqm_fast.spef``
     - Extracted parasitics, one copy for each corner
     - 113.2 MB each
   * - ``sedge_iqm_func.sdc``, ``sedge_iqm_shift.sdc``
     - Constraints of the functional and scan shift modes, self-contained
     - 19.5 kB, 17.3 kB
   * - ``sedge_iqm_func_slow.lib``, ``sedge_iqm_func_typical.lib``, ``sedge_iqm_func_fast.lib``
     - Timing models, functional mode, at SS, TT and FF
     - 1.24 MB each
   * - ``sedge_iqm_shift_slow.lib``, ``sedge_iqm_shift_fast.lib``
     - Timing models, scan shift, at SS and FF
     - 1.24 MB each
   * - ``pin_order.cfg``
     - The pin order that the floorplan placed the pins from
     - 1.4 kB
   * - ``gray_bus.txt``
     - Gray-bus report of the final database with its SPEF (``make check-gray-bus``)
     - 8.1 kB

The sizes are those of the views that ``make views`` built from the final
database of release 1.0's release run.

The kit has no layout for its SRAM macros, only LEF abstracts and Liberty
views. So the cells of the 32x46 register file (``fakeregfile_32x46``, the
four lane buffers) are empty in ``sedge_iqm.gds``, and so are those of
``fakeram7_2048x39`` and ``fakeram7_256x32``. The chip's GDS merge must
accept these three empty cells, as the block's own merge does. The GDS
stage of the release run logged all three as LEF cells without a layout, and
the sign-off's DRC and LVS of that GDS took them as black boxes with no
layout.

The kit has one set of extraction rules, so the three SPEF files are the same
extraction, copied under each corner's name. The corners differ only in their
Liberty libraries.

Outline and pins
----------------

The die is 422.820 um wide and 281.880 um high (1.5 : 1). Signal pins are
0.024 x 0.192 um on M5 at the north and south edges and 0.192 x 0.024 um on
M4 at the west and east edges, each touching its edge. Positions below are
pin centres in the abstract of the release run, x from the west edge and y
from the south edge. The pins of each group follow in the order of
``pin_order.cfg``, from west to east or from south to north.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer, pitch
     - Pins, in order
     - Position (um)
   * - north
     - M5, 0.384 um
     - ``pbuf_in[0:287]``, three empty places, ``pbuf_in[288:575]``
     - x 100.428 to 322.380
   * - south
     - M5, 0.384 um
     - ``pbuf_out[0:287]``, one empty place, ``core_clk``, one empty place, ``pbuf_out[288:575]``
     - x 100.428 to 322.380, ``core_clk`` at x 211.404
   * - south
     - M5, 0.384 um
     - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0:19]``, ``scan_out[0:19]``
     - x 22.140 to 38.268
   * - west
     - M4, 0.48 um
     - for each lane N from 0 to 3: ``rx_rst_nN``, ``rx_laneN[0:15]``, ``rx_clkN``, ``rx_laneN[16:31]``, then twelve empty places
     - y 8.172 to 90.252, ``rx_clk0`` to ``rx_clk3`` at y 16.332, 38.412, 60.492 and 82.572
   * - west
     - M4, 0.48 um
     - ``creq_ready``, ``creq_valid``, ``creq_data[0:47]``
     - y 96.492 to 120.012
   * - east
     - M4, 0.48 um
     - ``enq_valid``, ``enq_desc[0:63]``, ``enq_ready``, four empty places, ``deq_ready``, ``deq_valid``, ``deq_desc[0:63]``
     - y 12.156 to 76.956

``pbuf_out[i]`` lies exactly below ``pbuf_in[i]``, so the neighbouring
blocks on either side of the bus can keep their bit order straight through.

The abstract obstructs every layer that the block uses (M1 to M9, and the
threshold-voltage implant layers) over the whole outline, so the chip routes
nothing over the block and reaches each pin from its edge. Signals inside are
routed on M2 to M7, and M8 and M9 carry the power grid alone.

``make views`` checks that the abstract gives each supply pin one M9 shape
for every M9 strap of that net in the database (84 of each net on the release
run), and ``make views-lef-bad`` shows that the check fails on an abstract
that lost one VDD strap.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and no other domain. The
grid runs M1 and M2 rails, M5 and M6 straps over the core and across the
macros' M4 supply pins, and M7, M8 and M9 straps (specification, "Power
grid"). The abstract of the release run gives the M9 straps as the supply
pins: 84 vertical straps for each net, 2.0 um wide at a 5 um pitch, running
the height of the core (y 2.151 to 279.729 um). The first VSS strap spans
x 2.16 to 4.16 um and the first VDD strap x 4.66 to 6.66 um, so the two nets
alternate every 2.5 um. The chip's bumps connect to these straps.

The IR analysis assumed a bump for each rail every 50 um on the M9 straps,
the ground bumps offset from the power bumps in x and y. That gives 48 VDD
sources (x 25.66 to 375.66 um, y 25 to 275 um) and 40 VSS sources (x 48.16
to 398.16 um, y 50 to 250 um), which the power grid stage writes from its
database and ``signoff/power_sources.toml`` holds. The macros were given
5 mW for each 2048x39, 1 mW for each 32x46 and 2 mW for the 256x32 on top of
their Liberty power, so the power and IR figures are estimates.

.. list-table:: Power grid and static IR drop, release run
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - bump pitch for each rail
     - 50 um, 48 VDD and 40 VSS bumps on M9
     - release run, power grid stage
   * - supply at the IR analysis
     - 0.70 V (TT)
     - release run, ``signoff run`` (ir)
   * - VDD worst drop
     - 11.3 mV (1.61%) at lane 2's 32x46 buffer, (5.2, 60.4) um, average 1.83 mV (estimate)
     - release run, ``signoff run`` (ir)
   * - VSS worst rise
     - 18.8 mV (2.68%) at lane 0's 32x46 buffer, (5.2, 12.1) um, average 2.43 mV (estimate)
     - release run, ``signoff run`` (ir)
   * - limit for each rail
     - 3% (the block's share of the chip's drop)
     - specification, "Power grid"
   * - power at TT, sustained workload
     - 178.6 mW, of which 145.7 mW in the macros (estimate)
     - release run, ``signoff run`` (power)

Both rails meet the limit. The worst points lie at the lane buffers on the
west edge, which draw far more current for their area than the rest of the
die. Note that the drops of the two levels add, so the chip's own drop up to
the block's bumps comes on top of the block's share.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Sinks, release run
   * - ``core_clk``
     - 1.176 ns (850 MHz), 1.111 ns (900 MHz) in the 900 MHz grade, from the chip PLL
     - 10 ns
     - 8,214 flops and a clock pin of each of the 21 macros
   * - ``rx_clk0`` .. ``rx_clk3``
     - 1.241 ns (805.66 MHz + 100 ppm), one from each SerDes lane
     - 10 ns
     - 123 flops and the write clock of the lane's 32x46 buffer

The five clocks are asynchronous to each other, and every crossing inside is
synchronized, so the chip needs no relation between them. The block has no
clock gates, dividers or generated clocks.

The block works in two modes. In the functional mode ``scan_en`` and
``test_mode`` must be held at 0. In scan shift both are 1, and every clock
port runs at 10 ns (100 MHz).

Port budgets
~~~~~~~~~~~~

The budgets are the chip's share of each path outside the block. An input
delay is the time after the clock edge at which the chip delivers the signal
at the pin, and an output delay the time before the next edge by which the
chip needs it at the far end. Both are counted from the clock edge as it
arrives at a register of the block near its domain's mean insertion delay
(the ``-reference_pin`` of the constraints), not at the clock port. The chip
must therefore balance its clock tree so that its own registers see the edge
when the block's registers do, which means the block's clock port gets the
edge earlier by the block's insertion delay ("Clock insertion delay" below).
The minimum delay is 0 on every port. For example, ``enq_desc`` may change
at the pin as early as 0 ps after a core_clk edge at the block's registers
and must be valid 470 ps after it, which leaves the block the other 706 ps
of the period, less the 35 ps uncertainty.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Budget (ps)
   * - ``pbuf_in``
     - in
     - core_clk
     - 530
   * - ``pbuf_out``
     - out
     - core_clk
     - 530
   * - ``creq_ready``
     - in
     - core_clk
     - 590
   * - ``creq_valid``, ``creq_data``
     - out
     - core_clk
     - 590
   * - ``enq_valid``, ``enq_desc``, ``deq_ready``
     - in
     - core_clk
     - 470
   * - ``enq_ready``, ``deq_valid``, ``deq_desc``
     - out
     - core_clk
     - 470
   * - ``rx_laneN``
     - in
     - rx_clkN
     - 435
   * - ``scan_in[N]``, ``scan_out[N]``
     - in, out
     - the chain's clock (rx_clkN for N below 4, else core_clk)
     - 100, a nominal budget for ports that carry no traffic in this mode
   * - ``core_rst_n``, ``rx_rst_nN``
     - in
     - core_clk, rx_clkN
     - 0 at the pin, and the path to the first synchronizer stage bounded to 900 ps
   * - ``scan_en``, ``test_mode``
     - in
     -
     - held at 0 by case analysis

.. list-table:: Scan shift
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Budget (ps)
   * - ``pbuf_in``, ``pbuf_out``, ``creq_*``, ``enq_*``, ``deq_*``
     - in, out
     - core_clk
     - 2,000
   * - ``rx_laneN``
     - in
     - rx_clkN
     - 2,000
   * - ``scan_in[N]``, ``scan_out[N]``
     - in, out
     - the chain's clock
     - 2,000
   * - ``core_rst_n``, ``rx_rst_nN``
     - in
     - core_clk, rx_clkN
     - 0 at the pin, with the same 900 ps bound
   * - ``scan_en``, ``test_mode``
     - in
     -
     - held at 1 by case analysis

Both modes assume a BUFx2_ASAP7_75t_L driving every input and 5 fF on every
output, 35 ps setup and 10 ps hold uncertainty on every clock, 5% early and
late derates on cells and nets, and 10% on the macros.

Constraints
~~~~~~~~~~~

``sedge_iqm_func.sdc`` and ``sedge_iqm_shift.sdc`` are generated by
``flow/handoff_sdc.tcl`` from the project's ``constraints/func.sdc`` and
``constraints/shift.sdc``. The generator runs them on the final database and
writes down each constraint as it is issued, so the files are plain SDC.
Every number is written out, and they call no procedure, compute nothing and
source no file. The reference registers of the port budgets are named by
their clock pins in this database, so the files belong to the database that
they were made from and are made again with every new one. The functional
file is the mode as it is signed off: ``scan_en`` and ``test_mode`` are held
at 0 by ``set_case_analysis``, and the bounds that the flow puts on them (so
that placement repairs the shift paths) are left out. The comments of the
project's constraints are kept above each group, with the reason for each
timing exception.

Note that ``write_sdc`` in an openroad session on the block writes the flow's
version of the constraints, with every port and pin expanded and the flow's
bounds on the test controls. That is not the file to hand over.

``make views`` checks each file before any timing model is made from it. A
fresh openroad session reads the hand-off netlist and SPEF with the
project's constraints and records the worst slack at the slow corner and the
lines that ``write_sdc`` gives back. A second session reads the hand-off
file, checks that it holds only constraint commands and comments, and fails
unless it gives the same slack and the same ``write_sdc`` lines. ``make
views-sdc-bad`` shows that the check fails on a hand-off file without its
case analysis on ``scan_en``.

.. list-table:: Worst slack at the slow corner, on the hand-off netlist and SPEF of the release run (ps)
   :header-rows: 1

   * - Mode
     - Constraints
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - functional
     - ``constraints/func.sdc``
     - +7.6
     - 0.0
     - +27.2
   * - functional
     - ``sedge_iqm_func.sdc``
     - +7.6
     - 0.0
     - +27.2
   * - scan shift
     - ``constraints/shift.sdc``
     - +511.1
     - 0.0
     - +27.2
   * - scan shift
     - ``sedge_iqm_shift.sdc``
     - +511.1
     - 0.0
     - +27.2

Both modes meet setup and hold. The functional setup figure is an estimate,
because the worst path ends at an address input of a state bank
(``u_state_pipe.u_state_bank1``), whose timing view is typical only. The
paths that start or end at a port meet their budgets, as the same check
reports:

.. list-table:: Port paths, functional mode, hand-off constraints on the release run (ps)
   :header-rows: 1

   * - Check
     - Worst slack
     - Path
   * - setup from the inputs, SS
     - +44.1
     - ``creq_ready`` into ``u_request_gen``
   * - setup to the outputs, SS
     - +324.5
     - ``creq_data[30]``
   * - hold from the inputs, FF
     - +10.1
     - ``rx_lane1[27]`` into ``u_lane1``
   * - hold to the outputs, FF
     - +33.3
     - ``pbuf_out[116]``

Timing models
~~~~~~~~~~~~~

Each Liberty model is written by ``write_timing_model`` in an openroad session
that reads only its own corner's libraries, the final database and the SPEF,
and the hand-off constraints of its mode. With several corners loaded, the
fast model took the slow corner's clock-to-output delays, so every corner has
its own session. The typical model uses the platform's TT libraries
(``TC_NLDM_LIB_FILES``) and the macros' one view. The models are written
from the constraints without ``set_driving_cell``, because
``write_timing_model`` counts the driving cell of the clock port into every
arc. So every arc assumes a 0 ps transition at the clock port, and the chip
times the block with its own drivers.

Every model of the release run holds the same arcs:

.. list-table:: Arcs in each model, release run
   :header-rows: 1

   * - Arc
     - Pins
     - Count
   * - setup and hold to the rising edge of the port's clock (scalar)
     - every data input, ``scan_in`` included
     - 791 of each
   * - setup alone, from the 900 ps bound to the first synchronizer stage
     - ``core_rst_n``, ``rx_rst_n0`` .. ``rx_rst_n3``
     - 5
   * - clock to output on the rising edge, over the output load
     - every output but ``creq_data[47]``, which is constant
     - 710
   * - minimum and maximum insertion delay (``min_clock_tree_path``, ``max_clock_tree_path``)
     - ``core_clk``, ``rx_clk0`` .. ``rx_clk3``
     - 5 of each

A model leaves out everything inside the block: the paths between its own
registers, the crossings between its clocks and their bounds, and its setup
and hold misses. ``scan_en`` and ``test_mode`` have no arcs in either mode,
since case analysis holds them, so the timing of ``scan_en`` between shift
and capture is not in any model. The functional and shift models differ only
in the last digits. The kit's scan flops have setup and hold arcs on their
data and scan inputs that no value of ``scan_en`` turns off, and a model
holds no clock period, so both modes give the same arcs. The models
have no power, leakage or noise data. Chip STA on the hand-off netlist and
SPEF with the hand-off constraints covers what the models leave out.

Clock insertion delay
---------------------

Insertion delay is the clock arrival at the block's sinks (flop and macro
clock pins) from its clock port. The chip balances its clock tree to the
block's clock ports with these figures. ``make check-clock-tree`` measures
the latest arrival at every sink on the final database with its SPEF,
without the 5% derates and with the constraints' BUFx2 driving the clock
port. Skew is the spread of those arrivals within one domain.

.. list-table:: Insertion delay and skew, release run, ``make check-clock-tree`` (ps)
   :header-rows: 1

   * - Domain
     - Corner
     - Sinks
     - Earliest
     - Mean
     - Latest
     - Skew
   * - core_clk
     - SS
     - 8,235
     - 296.3
     - 321.6
     - 340.8
     - 44.5
   * - core_clk
     - FF
     - 8,235
     - 200.4
     - 214.4
     - 231.8
     - 31.3
   * - rx_clk0
     - SS
     - 124
     - 70.0
     - 74.7
     - 88.8
     - 18.8
   * - rx_clk0
     - FF
     - 124
     - 43.0
     - 47.7
     - 58.5
     - 15.6
   * - rx_clk1
     - SS
     - 124
     - 72.4
     - 81.4
     - 99.0
     - 26.6
   * - rx_clk1
     - FF
     - 124
     - 43.9
     - 53.8
     - 68.9
     - 25.0
   * - rx_clk2
     - SS
     - 124
     - 72.9
     - 77.4
     - 92.4
     - 19.6
   * - rx_clk2
     - FF
     - 124
     - 46.3
     - 51.1
     - 63.4
     - 17.1
   * - rx_clk3
     - SS
     - 124
     - 78.5
     - 81.7
     - 95.6
     - 17.1
   * - rx_clk3
     - FF
     - 124
     - 49.3
     - 52.9
     - 63.5
     - 14.2

The check passes on every domain at both corners. The closest to the limits
is core_clk at SS, with 44.5 ps of skew against 80 ps and an insertion delay
of 340.8 ps against 350 ps. No flop of the release run is clocked early for
useful skew, and the hand-built trunk, spines, taps and bank drivers are
routed with double spacing on M5 to M7, so that their neighbours' coupling
does not set the spines' delay.

The models give the same tree with a 0 ps transition at the clock port, so
their latest arrival on core_clk at SS is 12.2 ps below the check's. Their
minimum is the earliest arrival of the edge at any sink and their maximum the
latest.

.. list-table:: Clock tree paths of the functional models, release run, rising edge (ps)
   :header-rows: 1

   * - Domain
     - SS min / max
     - TT min / max
     - FF min / max
   * - core_clk
     - 272.5 / 328.6
     - 218.4 / 259.0
     - 187.3 / 225.6
   * - rx_clk0
     - 46.1 / 69.7
     - 36.3 / 55.9
     - 31.4 / 49.3
   * - rx_clk1
     - 46.2 / 76.9
     - 36.2 / 64.1
     - 31.4 / 58.4
   * - rx_clk2
     - 48.3 / 68.5
     - 38.5 / 55.6
     - 34.0 / 49.7
   * - rx_clk3
     - 52.2 / 71.9
     - 41.5 / 57.9
     - 36.5 / 51.4

The core_clk tree ends at 21 macro clock pins as well as its flops, and the
load of those pins comes from the macros' typical-only view, so the core_clk
figures are estimates.

Resets
------

Each domain has its own active-low reset pin, asynchronous at the pin and
synchronized by two flops inside. The logic enters and leaves reset on the
third rising edge of its own clock after the pin changes, one more if the
change meets the synchronizer's setup window. The chip may assert and release
a reset at any time. Every reset pin must stay low for at least 10 ns, eight
cycles of the slowest clock.

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - What the reset does alone
   * - ``core_rst_n``
     - core_clk
     - Clears every core register. After release the core initializes for
       2,048 cycles, during which ``enq_ready`` stays low and link cells are
       dropped and counted. The lanes keep their lock, and the core side
       restarts deskew.
   * - ``rx_rst_nN``
     - rx_clkN
     - Clears lane N, which hunts for lock again. The core side drains all
       four lane buffers and restarts deskew once the lane locks again.
       Queue state and descriptors are untouched.

While the core is in reset or initializing, ``enq_ready``, ``deq_valid`` and
``creq_valid`` are low. They fall at the third core_clk edge after
``core_rst_n`` falls. Lane words are ignored during that lane's reset, and a
lane takes its words from the second ``rx_clkN`` edge after ``rx_rst_nN``
rises. ``pbuf_out`` keeps following ``pbuf_in`` through every reset and in
every mode. ``test_mode`` holds every synchronized reset inactive, so scan
shift and capture do not see the reset pins.

Scan
----

Flops were replaced by scan flops after synthesis and stitched after global
placement into 20 chains, each within one clock domain. In shift mode
``scan_en`` and ``test_mode`` are 1 and every clock port runs at 10 ns
(100 MHz). Chain N shifts in on ``scan_in[N]`` and out on ``scan_out[N]``.

.. list-table:: Scan chains, release run
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
   * - 0 to 3
     - rx_clk0 to rx_clk3, one each
     - 123 each
   * - 4 to 19
     - core_clk
     - 513, except chains 5, 8, 10, 13, 16 and 18 with 514

The lengths come from the stitch report of the release run
(``reports/scan_chains.txt``). ``make check-scan-flush`` traced them in the
final netlist of that run and passed a flush of 578 shifts through every
chain. The macros are not on any chain.

Gray buses
----------

Eight 6-bit Gray-coded pointer buses cross between the clocks inside the
block: each lane buffer's write pointer from rx_clkN into core_clk, and its
read pointer from core_clk into rx_clkN. Their bounds are the specification's
(a bit-to-bit spread under 100 ps and every bit under 900 ps, routed), and
``gray_bus.txt`` is the report of the final database with its SPEF at the
slow corner. A bit's arrival is taken at the first synchronizer stage from
the launch clock's source edge, so it holds the launch clock's insertion
delay as well as the data path, and the spread is the latest bit less the
earliest.

.. list-table:: Gray buses, release run, slow corner, ``make views`` (ps)
   :header-rows: 1

   * - Bus
     - From
     - To
     - Latest bit
     - Spread
   * - ``u_lane0.u_sync_read_pointer``
     - core_clk
     - rx_clk0
     - 422.6
     - 4.2
   * - ``u_lane1.u_sync_read_pointer``
     - core_clk
     - rx_clk1
     - 428.5
     - 11.6
   * - ``u_lane2.u_sync_read_pointer``
     - core_clk
     - rx_clk2
     - 426.2
     - 6.1
   * - ``u_lane3.u_sync_read_pointer``
     - core_clk
     - rx_clk3
     - 424.3
     - 3.9
   * - ``u_link_rx.u_lane_read0.u_sync_write_pointer``
     - rx_clk0
     - core_clk
     - 169.8
     - 12.6
   * - ``u_link_rx.u_lane_read1.u_sync_write_pointer``
     - rx_clk1
     - core_clk
     - 175.0
     - 17.4
   * - ``u_link_rx.u_lane_read2.u_sync_write_pointer``
     - rx_clk2
     - core_clk
     - 214.8
     - 52.8
   * - ``u_link_rx.u_lane_read3.u_sync_write_pointer``
     - rx_clk3
     - core_clk
     - 208.2
     - 43.5

Every bus meets both bounds. The widest spread is that of lane 2's write
pointer, whose bit 5 has a data path of 131.1 ps against 79 to 88 ps for the
other bits. Bit 5 of lane 3's write pointer is the next (123.5 ps).

The buses are wholly inside the block, so the chip has nothing to time on
them.

Release 1.1
-----------

Release 1.1 adds the LATE_GRANTS counter (Sedge-IQM specification, "Late
grants (release 1.1)"). It was made as an engineering change on release
1.0's final database, so the ports, pins, pin order, outline and power grid
are release 1.0's, and the abstract LEF and ``pin_order.cfg`` of both
releases are equal byte for byte (``make eco-views`` compares them). The
timing models, netlist, SPEF and GDS are new.

The change runs as scripted stages of ``eco/eco.mk`` on a copy of 1.0's
final database:

1. The patched RTL is synthesized with the release's settings.
2. Both synthesized netlists are cut open at their registers and macros, and
   ABC proves each register input of one equal to the other's (a miter
   swept by fraig). Synthesis restructures the whole flat netlist for any
   change, so gates and nets of the two netlists cannot be matched, while
   register names can. A register input that is not proven counts as
   changed.
3. The cones of the changed and new registers come from the patched netlist
   as new cells (named ``eco_*``), and the released gates that then drive
   nothing are removed. A released register or macro output with under
   50 ps of setup slack on release 1.0's extraction feeds the new cells
   through one buffer at its pin, so that its own paths see one small pin
   and none of the new wire. New flops take the scan twin of their flop, join the
   core clock at the leaf of their nearest flop (at most four new sinks on a
   leaf, so the tree is not rebuilt), and go into the scan chain of the
   nearest flop, ahead of it.
4. The new cells are legalized with every other cell locked, the wires of
   the nets that gained or lost pins are removed inside an incremental
   global route, and the detailed router routes them again.
5. The release's own ECO stage repairs timing on the extracted parasitics,
   with 5 ps of setup and hold margin so that it leaves release 1.0's paths
   alone, and the release's final, GDS and view stages follow.

In the release run of release 1.1, the change added 910 cells (17
flops, 877 gates and 16 buffers at released pins), removed 494 released
gates, resized and moved none, and routed 2,292 nets again. Setup at SS is
+8.5 ps and hold at FF +5.9 ps, and ``signoff run
signoff/sedge_iqm_eco.toml --release`` gives SIGNOFF PASS with 31 checks
passed and antenna, levels and faults not applicable (``runs/eco.rst``,
``runs/release_1_1.rst``). The 17 new flops lengthen scan chain 10 from 514
to 531 flops.

The block carries no spare cells, so no change to it can be made in metal
alone. Release 1.1 needs new cells in the base layers, and its GDS differs
from 1.0's in every layer where the new cells and their wires lie. A
metal-only change would need spare cells placed in release 1.0 and tied off
(a few hundred gates and flops spread over the core, about 1% of its cells),
or filler cells that metal can turn into gates, which the kit's library does
not have. With spares, the change would reconnect them by metal, and its
``[frozen]`` table would also keep ``base_layers``.

Release 1.2
-----------

Release 1.2 fixes the lost request word of releases 1.0 and 1.1 (Sedge-IQM
specification, "Where requests meet (release 1.2)"). It was made as an
engineering change on release 1.1's final database in the same way as 1.1
on 1.0's, with 1.1's patches applied first and 1.2's over them, so the
ports, pins, pin order, outline, power grid and clock tree are those of
releases 1.0 and 1.1, and the abstract LEF and ``pin_order.cfg`` of all
three releases are equal byte for byte (``make eco12-views`` compares them
with 1.1's).

What changes at the ports is the request stream on ``creq_*`` after a
configuration read whose update merges with the charge of a descriptor of
the QUEUE_SELECT queue, when that charge makes a request:

.. list-table::
   :header-rows: 1

   * - Release
     - Words on ``creq_*``
   * - 1.0 and 1.1
     - The read data word alone. The queue's request-outstanding flag is set
       all the same, so the scan sends the request again, with the retry bit
       set, after one to two scan passes (8,192 to 16,384 cycles when the
       block is idle, up to 1,048,576 at peak load), and RETRIES counts it.
   * - 1.2
     - The read data word, then at once the request word, with the retry
       bit clear and the fields of the update with the charge applied. Both
       are written to the request FIFO in the cycle in which the read data
       alone was written before, so the read data leaves no later than in
       1.0 and 1.1.

Every other word keeps its content, order and timing. The request FIFO
takes at most two words a cycle, as before, and its hold above eight entries
is unchanged. A scheduler that treats each request as the queue's present
need (interface document, "Credit requests and read data on creq_*") needs
no change. It sees the request one to two scan passes earlier, and no longer
sees the retry.

In the release run of release 1.2, at commit 16ca45e, the change added 253
gates and no flop, removed 73 released gates, resized and moved none, and
routed 604 nets again. Setup at SS is +8.5 ps and hold at FF +5.9 ps, and
``signoff run signoff/sedge_iqm_1_2.toml --release`` gives SIGNOFF PASS with
31 checks passed and antenna, levels and faults not applicable. The scan
chains, the abstract LEF and the pin order are release 1.1's.

Release 1.3
-----------

Release 1.3 keeps the scan's reserved slot at full load and leaves no cell
between the two stages of any synchronizer (Sedge-IQM specification, Issue
arbiter, Ready FIFO, Scan and Crossings). It was built afresh from synthesis,
with the outline, pin placement and pin order of releases 1.0 to 1.2. The
abstract's outline and pins equal release 1.2's shape for shape (``make
r13-pins`` compares them with a copy taken from 1.2's release run), and its
``pin_order.cfg`` is the same file. The power grid, the port budgets, the
clocks and the crossings' 0.9 ns bounds are as before. The netlist, timing
models, SPEF, GDS and scan chains are new.

What changes at the ports:

- A queue that could not be listed while the ready FIFO was full is now
  listed by the scan within one scan pass at full load, and a lost grant's
  request is sent again within two, in plain cycles (interface document,
  "Credit requests and read data on creq_*"). In releases 1.0 to 1.2 both
  could take about three times as long at full load (erratum S6).
- The reserved slot now always goes to the scan, so at full load the block
  runs slightly below release 1.2: the sustained workload gives
  95.00% of peak against 95.14%, and the relisting traffic 96.89%
  against 97.98%. Latency is 7 or 8 cycles, as before.
- LISTING_DEFERRED counts only the ordinary listings that find the FIFO
  full, since a scan visit always lists.

Synchronizer MTBF. The first stage of each synchronizer now drives its
second stage's D pin with no cell between them, and both stages hang on one
clock leaf (``make r13-sync-stages`` checks all 65 bits). With the
specification's assumed tau of 25 ps and T0 of 50 ps, and each bit's
settling time from the final database's own timing at SS, the four
write-pointer buses of the block give 1,670 years at 850 MHz and the
four read-pointer buses 23,900 years (specification, Crossings, for
each bit). A chip with eight such blocks divides the first figure by eight, to 209
years.

In release 1.3's release run at 082d72f (runs record, "Release 1.3"), whose
final database equals the development run's byte for byte, setup at SS
is +3.5 ps and hold at FF +1.4 ps on the final extraction, the static drop is
1.61% on VDD and 2.68% on VSS, the power at TT is 178.6 mW, core_clk's skew
and insertion delay are 46.4 ps and 337.5 ps at SS, and the scan chains flush
in 579 shifts. ``signoff run signoff/sedge_iqm_1_3.toml --release`` on its
final database gives SIGNOFF PASS with 30 checks passed and frozen,
antenna, levels and faults not applicable in the working checkout, where the
lock is compared, and with 29 passed and the lock not applicable in the clean
clone of the release run.

900 MHz grade
-------------

The 900 MHz grade is release 1.2's function built afresh from synthesis
with ``core_clk`` at 1.111 ns (Sedge-IQM specification, "900 MHz grade"). It
takes the same place in the chip as releases 1.0 to 1.2. It is not signed off
yet: setup at SS and hold at FF still miss, and the figures here come from
its third run, read on the routed database without the ECO stage's repair
(runs record of the grade).

What stays as in release 1.2:

- Outline, signal and supply pins and their order. The grade's abstract has
  the same outline and pins as release 1.2's, shape for shape (``make
  grade900-pins`` compares them with a copy of 1.2's taken from its release
  run), and its ``pin_order.cfg`` is the same file.
- Port budgets in ps, the lane clocks, the 35 ps and 10 ps uncertainty, scan
  shift at 10 ns, and the crossings with their 0.9 ns bounds.
- Function, cycle by cycle at the ports, and with it the errata (L1 fixed,
  L7 present). The grade's RTL is release 1.2's with the ready FIFO's head
  valid flag and head select held in registers, and ``make
  grade900-compare`` proves the FIFO's ports cycle-equal to release 1.2's
  from the cycle after the first reset edge (Sedge-IQM specification, "Head
  registers in the ready FIFO"). The locked bench passes on it unchanged.
- Power grid design, bump pitch and the power sources.

What differs:

- ``core_clk`` runs at 1.111 ns. The block's own share of each core port
  path is 65 ps shorter, since the budgets stay in ps.
- The views are the grade's own (``make grade900-views``, into
  ``build/grade900/flow/views``): netlist, SPEF, Liberty and GDS differ from
  1.2's, and the functional SDC names 1.111 ns. Each Liberty view is written
  in a session of its own, as for the releases.
- The clock tree. Band flip-flops east of 240 um hang on the spines of
  columns 4 to 7, the pointer banks are clocked two delay buffers late, the
  descriptor banks one, the state banks none, and ``u_dequeue.deq_room``
  about 55 ps early in the placement estimate. On the third run core_clk's
  skew was 62.7 ps and its insertion delay 341.8 ps at SS (47.6 and 232.9
  ps at FF), against 43.9 and 340.4 ps in release 1.2.
- Power and IR drop. The sustained workload at 1.111 ns gave 188.7 mW at TT
  (178.7 mW for release 1.2 at 1.176 ns), with the SRAMs' fixed figures
  scaled to 5.3, 1.06 and 2.12 mW. The static drop was 1.67% on VDD and
  2.79% on VSS, against the 3% limit (1.61% and 2.69% in release 1.2).
- SLVT is 10.29% of the logic cells (9.44% in release 1.2), and the scan
  chains flush in 579 shifts (595 in release 1.2).

Errata by release
-----------------

.. list-table::
   :header-rows: 1

   * - Erratum
     - 1.0
     - 1.1
     - 1.2
     - 1.3
   * - L1: the request word of a charge is lost when a configuration read merges with it in the state pipeline (the queue named by QUEUE_SELECT), and the scan repeats it after one to two passes
     - present
     - present
     - fixed
     - fixed
   * - L7: with a REQ_SIZE minimum of 0, a queue outside backlog mode whose grant leaves its balance exactly at zero asks for 0 bytes, and a scheduler that grants what was asked never lets it send. Software must program a minimum of at least one byte.
     - present
     - present
     - present
     - present
   * - S6: at full load the scan's reserved slot waits for room in the ready FIFO, which ordinary listings keep at its limit, so a queue left unlisted while the FIFO was full can wait up to three scan passes (1.56 million cycles seen against the bound of 525,312), and a lost grant's retry is stretched the same way
     - present
     - present
     - present
     - fixed
   * - G3: hold repair puts buffers between the two stages of some synchronizers, which takes 30 to 65 ps from their settling time (7 of the 24 write-pointer bits in 1.2's final database, 427 years of MTBF for the four write-pointer buses at 850 MHz against 1,100)
     - present, not measured
     - present, not measured
     - present
     - fixed

No other erratum of the block is known. The Sedge-IQM design review lists
every fault found and what covers it.

Sign-off status
---------------

The design is signed off. ``signoff run --release`` on the release run's
database gives SIGNOFF PASS, with 30 checks passed, four not applicable
(frozen, antenna, levels and faults) and nothing open. The whole sign-off
inside ``make signoff`` had ended in SIGNOFF FAIL, with 28 checks passed and
two failed (electrical and record). Neither failure was a miss of the
specification's limits, and both were mended in the project's files before
the release run:

- The electrical check found no pin over its slew or capacitance limit in
  either mode at SS, TT or FF. The worst slew is 275 ps at SS against the
  320 ps Liberty limit. The check failed only because the run's checkout
  still held its row in ``signoff/pending``, and the sign-off fails a pending
  row under which nothing fails. That row is no longer in the repository.
- The record check failed on the cell area, 8,970 um2 against the
  8,696.2 um2 recorded for the third route, outside the 174 um2 that it
  allows. The other 16 recorded figures are within their tolerance.
  Electrical repair under its 100 um wire limit inserted 1,516 buffers at
  placement and 108 at global routing (60 and 4 on the third route), and the
  block has 64,679 placed cells against 63,164. The record was renewed by
  ``signoff run --record`` on the same database.

The project's own checks of the release run, run by the same ``make
signoff`` on its final database, all passed:

.. list-table:: Project checks, release run
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - ``make check-clock-tree``
     - passed
     - skew 44.5 ps (at most 80 ps) and insertion delay 340.8 ps (at most 350 ps), both on core_clk at SS (estimates)
   * - ``make check-gray-bus``
     - passed
     - widest spread 52.8 ps (under 100 ps), latest bit 428.5 ps (under 900 ps)
   * - ``make check-slvt``
     - passed
     - SLVT 9.17% of the logic cells (at most 28%)
   * - ``make check-outline``
     - passed
     - die 422.820 x 281.880 um (1.5 : 1), utilization 0.530 at the floorplan, 1,514 pins placed by the pin order, 20 chains
   * - ``make check-scan-flush``
     - passed
     - 20 chains traced in the final netlist, 578 shifts, no mismatch

These items of the earlier routes are closed on the release run:

- Setup and hold are met in both modes at SS, TT and FF in the sign-off. The
  worst setup is +7.6 ps at SS, into the address of state bank 1, and the
  worst hold +5.9 ps at FF, into the write data of a descriptor bank
  (``u_descriptor_store.g_bank[1].u_descriptor_lower``). Both are estimates.
- Slew and capacitance are within the Liberty limits on every pin. The long
  nets between repair buffers of the third route are gone, because
  electrical repair buffers every wire over 100 um.
- The project's clock check passes (see "Clock insertion delay"). The third
  route's skew came from ``u_dequeue.deq_room``, which its tree clocked early
  for useful skew, and no flop is clocked early now. Its insertion delay was
  set by the first ``pbuf`` stage's flops, which take their clock from taps
  on the channel spines, and the spines now have the double-spacing rule.
- Static IR drop is within 3% on both rails (see "Power").
- Clock-pin slew at TT is at most 51.7 ps on 8,706 pins, against 60 ps.
- The ECO stage repairs the routed database on its extracted parasitics, as
  a scripted stage of the flow. Before its detailed routing it takes the
  wire off every net that is split on a gcell line inside one of its pins,
  so that the router routes it again (24 nets on the release run).
- No scan chain ends on a synchronizer stage, and the sign-off's crossings
  check passes.
- The power sources of the sign-off are rebuilt by the flow and equal
  ``signoff/power_sources.toml``.

Known limits of the views and the block:

- ``creq_data[47]`` is constant 0, because only two kinds of word use
  ``creq_data[47:46]``, so it has no arc in the models.
- The reset pins have setup arcs alone, from the 900 ps bound of their
  synchronizers, and ``scan_en`` and ``test_mode`` have none (see "Timing
  models").
- The SRAM cells of the GDS are empty, and the SRAM timing and power are
  estimates from typical-only views.
- The three SPEF files are one extraction.
- The sign-off's routing check holds the clock nets that have the
  double-spacing rule to the LEF's spacing, not to the rule's, so the double
  spacing itself was not checked.
- The sign-off's DRC ran its deck on 250 of the die's 1,247 windows, and it
  does not judge the 232,174 markers that lie in the 18 rules that stock
  blocks also break.
- Inside the block, relisting and the retry of a lost grant at full peak
  are shown by ``make r13-bench-relist`` (release 1.3), outside the sign-off
  bench, because one scan pass takes about 524,000 cycles.

Refreshing the figures
----------------------

Each table above is refreshed from these commands on a new final database:

.. list-table::
   :header-rows: 1

   * - Table
     - Command
   * - Outline and pins
     - ``make views``, pin positions read from ``sedge_iqm.lef``
   * - Power grid and static IR drop
     - ``signoff run`` (ir and power), and ``signoff/power_sources.toml``
   * - Worst slack, and port paths
     - ``make views``, the ``handoff_sdc_check`` lines of ``logs/13_sdc_check_func.log`` and ``logs/13_sdc_check_shift.log``
   * - Arcs in each model
     - ``make views``, the timing types of each ``.lib``
   * - Insertion delay and skew
     - ``make check-clock-tree`` on the final database and its SPEF
   * - Clock tree paths of the functional models
     - ``make views``, ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin in ``sedge_iqm_func_*.lib``
   * - Scan chains
     - ``reports/scan_chains.txt`` of the flow, and ``make check-scan-flush``
   * - Gray buses
     - ``make views`` (``gray_bus.txt``)
   * - Project checks
     - ``make -k checks``, as ``make signoff`` runs it after the sign-off
