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

The block is not signed off. Every figure below names the run that made it.
Today these are the first route (placed and routed at commit 9e5d662, ECO and
final stages rebuilt at 8fccc1b, ``FLOW_OUT=build/flow4``), its whole sign-off
run, and the views that ``make views`` built from its final database. The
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
   * - ``sedge_iqm.gds``
     - Layout, as the GDS stage merged it from the final DEF and the cells' layouts
   * - ``sedge_iqm.lef``
     - Abstract: outline, signal pins, supply pins on the M9 straps, obstructions by layer
   * - ``sedge_iqm.v``
     - Gate-level netlist of the final database, without fill and tap cells
   * - ``sedge_iqm_slow.spef``, ``sedge_iqm_typical.spef``, ``sedge_iqm_fast.spef``
     - Extracted parasitics, one copy for each corner
   * - ``sedge_iqm_func.sdc``, ``sedge_iqm_shift.sdc``
     - Constraints of the functional and scan shift modes, self-contained
   * - ``sedge_iqm_func_slow.lib``, ``sedge_iqm_func_typical.lib``, ``sedge_iqm_func_fast.lib``
     - Timing models, functional mode, at SS, TT and FF
   * - ``sedge_iqm_shift_slow.lib``, ``sedge_iqm_shift_fast.lib``
     - Timing models, scan shift, at SS and FF
   * - ``pin_order.cfg``
     - The pin order that the floorplan placed the pins from
   * - ``gray_bus.txt``
     - Gray-bus report of the final database with its SPEF (``make check-gray-bus``)

The kit has no layout for its SRAM macros, only LEF abstracts and Liberty
views. So the cells of the 32x46 register file (``fakeregfile_32x46``, the
four lane buffers) are empty in ``sedge_iqm.gds``, and so are those of
``fakeram7_2048x39`` and ``fakeram7_256x32``. The chip's GDS merge must
accept these three empty cells, as the block's own merge does. The GDS
stage of the first route logged all three as LEF cells without a layout, and
a KLayout read of its ``sedge_iqm.gds`` found no shape in any of them.

The kit has one set of extraction rules, so the three SPEF files are the same
extraction, copied under each corner's name. The corners differ only in their
Liberty libraries.

Outline and pins
----------------

The die is 422.820 um wide and 281.880 um high (1.5 : 1). Signal pins are 0.024 x 0.192 um on M5 at the north
and south edges and 0.192 x 0.024 um on M4 at the west and east edges, each
touching its edge. Positions below are pin centres, x from the west edge and
y from the south edge. The pins of each group follow in the order of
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
for every M9 strap of that net in the database, and ``make views-lef-bad``
shows that the check fails on an abstract that lost one VDD strap.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and no other domain. The
grid runs M1 and M2 rails, M5 and M6 straps over the core and across the
macros' M4 supply pins, and M7, M8 and M9 straps. The abstract gives the M9
straps as the supply pins: 17 vertical straps for each net, 1.6 um wide at a
25 um pitch, running the height of the core (y 2.151 to 279.729 um). VDD
straps start at x 8.56 um and VSS straps at x 5.36 um. The chip's bumps
connect to these straps.

The IR analysis assumed a bump for each rail every 50 um along the M9 straps
(44 VDD and 44 VSS sources, listed in ``signoff/power_sources.toml``), and
5 mW for each 2048x39 macro, 1 mW for each 32x46 and 2 mW for the 256x32 on
top of the cell power. The power grid is being redesigned, because the drop
is far above its 3% limit, so the figures of the present grid are kept in the
table below alone.

.. list-table:: Power grid and static IR drop
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - bump pitch for each rail
     - 50 um, 44 VDD and 44 VSS bumps on M9
     - first route, power grid stage
   * - supply at the IR analysis
     - 0.70 V (TT)
     - first route, ``signoff run`` (ir)
   * - VDD worst drop
     - 81.3 mV (11.61%), average 19.0 mV
     - first route, ``signoff run`` (ir)
   * - VSS worst rise
     - 103 mV (14.67%), average 19.5 mV
     - first route, ``signoff run`` (ir)
   * - limit for each rail
     - 3% (the block's share of the chip's drop)
     - specification, "Power grid"
   * - power at TT, sustained workload
     - 174.4 mW, of which 145.7 mW in the macros (estimate)
     - first route, ``signoff run`` (power)

The IR drop is open and stands in ``signoff/pending``. The worst drop is at
lane 0's 32x46 buffer at the west edge, which the grid does not reach well
enough. Note that the drops of the two levels add, so the chip's own drop up
to the block's bumps comes on top of the block's share.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Sinks
   * - ``core_clk``
     - 1.176 ns (850 MHz), from the chip PLL
     - 10 ns
     - 8,542 flops and a clock pin of each of the 21 macros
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

.. list-table:: Worst slack at the slow corner, on the hand-off netlist and SPEF of the first route (ps)
   :header-rows: 1

   * - Mode
     - Constraints
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - functional
     - ``constraints/func.sdc``
     - -32.9
     - -804.1
     - +16.2
   * - functional
     - ``sedge_iqm_func.sdc``
     - -32.9
     - -804.1
     - +16.2
   * - scan shift
     - ``constraints/shift.sdc``
     - +544.3
     - 0.0
     - +16.2
   * - scan shift
     - ``sedge_iqm_shift.sdc``
     - +544.3
     - 0.0
     - +16.2

The setup miss is inside the block (see "Open items"). The paths that start
or end at a port meet their budgets, as the same check reports:

.. list-table:: Port paths, functional mode, hand-off constraints on the first route (ps)
   :header-rows: 1

   * - Check
     - Worst slack
     - Path
   * - setup from the inputs, SS
     - +24.7
     - ``creq_ready`` into ``u_request_gen``
   * - setup to the outputs, SS
     - +265.1
     - ``creq_valid``
   * - hold from the inputs, FF
     - +1.0
     - ``scan_in[14]`` into a ``pbuf`` flop's scan input
   * - hold to the outputs, FF
     - +33.1
     - ``pbuf_out[367]``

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

Every model of the first route holds the same arcs:

.. list-table:: Arcs in each model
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

.. list-table:: Insertion delay and skew, first route, ``make check-clock-tree`` (ps)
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
     - 8,563
     - 257.3
     - 293.0
     - 332.8
     - 75.5
   * - core_clk
     - FF
     - 8,563
     - 179.9
     - 201.3
     - 236.2
     - 56.3
   * - rx_clk0
     - SS
     - 124
     - 67.9
     - 72.0
     - 82.6
     - 14.7
   * - rx_clk0
     - FF
     - 124
     - 42.2
     - 46.0
     - 53.3
     - 11.1
   * - rx_clk1
     - SS
     - 124
     - 70.0
     - 77.5
     - 91.7
     - 21.7
   * - rx_clk1
     - FF
     - 124
     - 43.5
     - 51.9
     - 63.1
     - 19.7
   * - rx_clk2
     - SS
     - 124
     - 71.8
     - 75.8
     - 89.8
     - 18.0
   * - rx_clk2
     - FF
     - 124
     - 43.9
     - 48.0
     - 59.0
     - 15.1
   * - rx_clk3
     - SS
     - 124
     - 80.8
     - 85.0
     - 103.2
     - 22.4
   * - rx_clk3
     - FF
     - 124
     - 50.3
     - 54.9
     - 70.9
     - 20.6

The models give the same tree with a 0 ps transition at the clock port, so
their figures are lower by about 12 ps on core_clk at SS. Their minimum is
the earliest arrival of the edge at any sink and their maximum the latest.

.. list-table:: Clock tree paths of the functional models, first route, rising edge (ps)
   :header-rows: 1

   * - Domain
     - SS min / max
     - TT min / max
     - FF min / max
   * - core_clk
     - 237.1 / 320.8
     - 191.7 / 260.3
     - 168.2 / 230.0
   * - rx_clk0
     - 46.2 / 64.9
     - 36.4 / 51.2
     - 31.5 / 44.3
   * - rx_clk1
     - 46.5 / 72.3
     - 36.6 / 59.3
     - 31.9 / 53.4
   * - rx_clk2
     - 46.9 / 66.1
     - 36.9 / 52.5
     - 31.9 / 45.9
   * - rx_clk3
     - 51.8 / 76.6
     - 41.3 / 63.5
     - 36.3 / 57.6

The core_clk tree ends at 21 macro clock pins as well as its flops, and the
load of those pins comes from the macros' typical-only view, so the core_clk
figures are estimates.

Resets
------

Each domain has its own active-low reset pin, asynchronous at the pin and
synchronized by two flops inside. The chip may assert and release a reset at
any time. Every reset pin must stay low for at least 10 ns, eight cycles of
the slowest clock.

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
``creq_valid`` are low. Lane words are ignored during that lane's reset.
``pbuf_out`` keeps following ``pbuf_in`` through every reset and in every
mode. ``test_mode`` holds every synchronized reset inactive, so scan shift
and capture do not see the reset pins.

Scan
----

Flops were replaced by scan flops after synthesis and stitched after global
placement into 20 chains, each within one clock domain. In shift mode
``scan_en`` and ``test_mode`` are 1 and every clock port runs at 10 ns
(100 MHz). Chain N shifts in on ``scan_in[N]`` and out on ``scan_out[N]``.

.. list-table:: Chains of the first route
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
   * - 0 to 3
     - rx_clk0 to rx_clk3, one each
     - 123 each
   * - 4 to 19
     - core_clk
     - 534, except chains 7 and 15 with 533

The lengths come from the stitch report of the first route
(``reports/scan_chains.txt``). ``make check-scan-flush`` traced them in the
final netlist and passed a flush of 598 shifts through every chain. The
macros are not on any chain.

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

.. list-table:: Gray buses, first route, slow corner, ``make views`` (ps)
   :header-rows: 1

   * - Bus
     - From
     - To
     - Latest bit
     - Spread
   * - ``u_lane0.u_sync_read_pointer``
     - core_clk
     - rx_clk0
     - 413.7
     - 9.6
   * - ``u_lane1.u_sync_read_pointer``
     - core_clk
     - rx_clk1
     - 388.7
     - 4.0
   * - ``u_lane2.u_sync_read_pointer``
     - core_clk
     - rx_clk2
     - 396.2
     - 14.5
   * - ``u_lane3.u_sync_read_pointer``
     - core_clk
     - rx_clk3
     - 396.5
     - 10.4
   * - ``u_link_rx.u_lane_read0.u_sync_write_pointer``
     - rx_clk0
     - core_clk
     - 163.1
     - 11.1
   * - ``u_link_rx.u_lane_read1.u_sync_write_pointer``
     - rx_clk1
     - core_clk
     - 164.5
     - 10.1
   * - ``u_link_rx.u_lane_read2.u_sync_write_pointer``
     - rx_clk2
     - core_clk
     - 172.3
     - 14.0
   * - ``u_link_rx.u_lane_read3.u_sync_write_pointer``
     - rx_clk3
     - core_clk
     - 194.0
     - 26.8

The buses are wholly inside the block, so the chip has nothing to time on
them.

Open items
----------

The design is not signed off. These items are open, each with a row in
``signoff/pending``:

- Setup on core_clk misses by 32.9 ps at SS after routing (77 endpoints, all
  inside the block, into ``u_state_pipe.update_from_bank`` and the state
  banks' addresses). No port path is among them (see "Port paths").
- Hold misses by 1.2 ps at FF on two descriptor bank write-data pins, inside
  the block.
- The repair of the ECO stage is switched off, so the routed design is handed
  on without a repair on its extracted parasitics.
- Static IR drop is 11.6% on VDD and 14.7% on VSS against 3%, and the power
  grid is being redesigned (see "Power").
- Slew is over the Liberty limit on 99 pins. The port buffer of
  ``creq_data[47]`` is fed by a distant tie cell, and long nets run from the
  ``pbuf_in`` pins to repair buffers.
- Clock-pin slew at TT is 63.5 ps on 2 of 9,034 pins, against 60 ps.
- Scan chain 3 ends on a synchronizer first stage
  (``u_lane3.u_sync_read_pointer.stage1[5]``), because the stitch that built
  this database did not recognize multi-bit first stages.
- The power sources generated for the sign-off carried the build folder's
  name in their header, so the sign-off's rebuilt-file check is open until
  the next full build.

Known limits of the views and the block:

- ``creq_data[47]`` is constant 0, because only two kinds of word use
  ``creq_data[47:46]``, so it has no arc in the models.
- The reset pins have setup arcs alone, from the 900 ps bound of their
  synchronizers, and ``scan_en`` and ``test_mode`` have none (see "Timing
  models").
- The SRAM cells of the GDS are empty, and the SRAM timing and power are
  estimates from typical-only views.
- The three SPEF files are one extraction.
- Inside the block, relisting at full peak is shown by ``make bench-relist``,
  outside the sign-off bench, because one scan pass takes about 524,000
  cycles.

Refreshing the figures
----------------------

The final database will be rebuilt. Each table above is refreshed from these
commands on the new database:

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
   * - Chains of the first route
     - ``reports/scan_chains.txt`` of the flow, and ``make check-scan-flush``
   * - Gray buses
     - ``make views`` (``gray_bus.txt``)
