Release run
===========

Run: ``make signoff`` in a clean clone of the repository at commit f72bbb5,
with an empty build folder and 8 threads, into the default
``FLOW_OUT=build/flow``. The fifth route's ECO had stopped in the router
(``fifth_route.rst``), so the clone was advanced to commit 04823f7 while the
run was in detailed routing, before its ECO stage began. Between the two
commits only the ECO stage changed: ``flow/eco.tcl``, the new
``flow/eco_split_pins.py`` and one dependency line in ``flow/flow.mk`` (make
had read its makefiles already, so the run used the old line, which only
lists the stage's inputs). No stage before the ECO reads these files.

Every database up to detailed routing is equal to the fifth route's by MD5
sum (synthesis, floorplan, power grid, scan, global placement, placement,
tree, repair and detailed routing), except the global-routing database,
whose bytes differ while its log is the same line for line and the detailed
routing made from it is equal. What differs in the global-routing database
was not read.

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Result
   * - synthesis to global placement
     - 00:55
     - 49,989 cells at synthesis
   * - placement, tree, repair
     - 01:17
     -
   * - global routing
     - 01:40
     - no overflow
   * - detailed routing
     - 03:01
     - 0 violations in eight iterations; setup -6.3 ps (10 endpoints), hold -3.3 ps on its extraction
   * - ECO
     - 04:05
     - 67 cells resized, 42 pin swaps, 3 hold buffers, 24 split nets routed again; 0 violations in seven iterations (55 min, 34.6 GB peak)
   * - final, GDS, views
     - 04:18
     - setup +7.6 ps, hold +5.9 ps on the final extraction
   * - whole ``signoff run``
     - 04:49
     - 28 passed, 2 failed (below)
   * - own checks and their bad inputs
     - 05:00
     - all passed

The ECO stage's log:

.. code-block:: text

   eco: worst setup -6.3 ps at the slow corner, worst hold -3.3 ps at the fast corner
   [INFO RSZ-0051] Resized 67 instances: 13 up, 0 up match, 0 down, 54 VT
   [INFO RSZ-0043] Swapped pins on 42 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   hold after the repair: fast corner worst 5.6 ps
   eco_split_pins: 219254 preferred access points read, 24 nets split on a gcell line inside a pin
   eco: 65 cells new, resized or moved; wires removed: 234 nets by the repair, 0 nets whose pins moved, 24 nets split on a gcell line inside a pin

``RSZ-0062`` means that the repair stopped short of its 20 ps setup margin
(+14.8 ps on its own estimate), not that a path fails.

Sign-off
--------

The whole ``signoff run`` of ``make signoff`` ended:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 317 s
           fail pending/*: nothing fails under the pending row sedge_iqm:electrical: remove the row
   FAIL  record       18 of 19 items passed, 0 s
           fail cell_area_um2: 8970, recorded as 8696.2 (within 174)
   SIGNOFF FAIL sedge_iqm (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, levels, faults

Both failures are of the project's files. Every slew and capacitance item
passed at every corner in both modes, so the slew row left from the third
route was removed (commit 204cb10). The cell area grew by 3.1% over the
third route's record (which cells make up the difference was not broken
down), so the record was renewed: ``signoff run --record`` on the
same database at commit 204cb10 ended ``SIGNOFF PASS sedge_iqm: 29 passed;
not applicable: frozen, antenna, levels, faults, record`` (the record is not
judged while it is written), and its ``runs/signoff.csv`` was committed
(436c03c). That run started while the project's own checks of ``make
signoff`` were running, once the clone had been advanced to 204cb10 (only
the pending list differed).

.. list-table:: Release run against the third route
   :header-rows: 1

   * - Figure
     - Third route
     - Release run
   * - setup, func SS / TT / FF (ps)
     - +15.3 / +186.5 / +259.0
     - +7.6 / +189.9 / +263.9
   * - hold, SS / TT / FF (ps)
     - +22.5 / +15.9 / +5.3
     - +27.2 / +16.7 / +5.9
   * - pins over the slew limit, SS
     - 32 (391 ps worst)
     - 0 (275 ps worst)
   * - core_clk skew / insertion, SS (ps)
     - 85.1 / 358.8 (check failed)
     - 44.5 / 340.8 (passed)
   * - core_clk skew / insertion, FF (ps)
     - 71.1 / 255.8
     - 31.3 / 231.8
   * - clock-pin slew at TT (ps)
     - 49.7
     - 51.7
   * - IR drop VDD / VSS
     - 1.61% / 2.68%
     - 1.61% / 2.68%
   * - DRC stock markers, router violations
     - 232,151, 0
     - 232,174, 0
   * - LVS opens, shorts
     - 0 of 64,665 nets, 0
     - 0 of 66,180 nets, 0
   * - cell area, utilization after routing
     - 8,696 um2, 55%
     - 8,970 um2, 55.4%
   * - SLVT share of the logic cells
     - 8.24%
     - 9.17%
   * - power at TT
     - 177.4 mW
     - 178.6 mW
   * - wire length
     - 658,755 um
     - 660,992 um

The worst setup path at SS runs from ``u_dequeue.deq_room`` into state bank
1's address (+7.6 ps), an estimate because the SRAMs have a typical view
only. The worst hold path at FF ends at descriptor bank 1's write data
(+5.9 ps).

The project's own checks on the final database and SPEF, as they printed:

.. code-block:: text

   domain    corner  sinks macros   min_ps   max_ps  mean_ps  skew_ps
   core_clk  slow    8235     21    296.3    340.8    321.6     44.5
   core_clk  fast    8235     21    200.4    231.8    214.4     31.3
   rx_clk1   slow     124      1     72.4     99.0     81.4     26.6
   clock_tree: passed (skew at most 80 ps, insertion delay at most 350 ps)
   gray_bus: passed, 8 buses of 6 bits
   slvt_share: passed, SLVT is 9.17% of the logic cells, at most 28.00%
   check_floorplan: passed

(the other lane clocks' rows are left out here; none is over 26.6 ps of
skew or 99.0 ps of insertion delay.) The scan flush passed on all 20 chains
with 578 shift cycles, the four-state reset check passed, and every check's
bad input failed as it must (``make -k checks-bad``, ``views-sdc-bad`` and ``views-lef-bad``: each
bad run printed its failure and the targets passed).

Other runs on the release commit
--------------------------------

- ``make bench-gates`` on the final netlist: 6 of 6 runs passed (smoke and
  latency from three random starts, 1 min 28 s).
- ``make reset-x`` again after the four-state reset bench was given the
  ports' full 20-bit scan buses (it tied 16 bits of ``scan_in`` and read 16
  of ``scan_out``, which Icarus padded with a warning; the check never
  judged ``scan_out``): passed, 4,414 cycles judged.
- ``make model``: the three Murphi models passed (queue_messages 1,972,085
  states, state_pipeline 799,189, state_pipeline_pressure 1,222,992).
- ``make bench-relist``: passed, longest wait of an unlisted queue 516,422
  cycles against the bound of 525,312, at 96.15% of peak.
- ``make bench-cache``: every run passed; cache_fill allocated every one of
  the 17 entries, with a peak of 16.

Release verdict
---------------

``signoff run signoff/sedge_iqm.toml --release -j 8`` on the release run's
database, at commit 436c03c (the pending list removed and the record
renewed; the design, constraints and flow files are those of the run),
ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 539 s
   PASS  slack        36 of 36 items passed, 539 s
   PASS  drc          3 of 3 items passed, 1899 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sedge_iqm: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing is open: ``signoff/pending`` is gone and no check failed. Release
1.0 is named by commit 93fb902, which holds this record. No tag was made.

What was not run here: ``make signoff`` again from a clean checkout at
commit 93fb902. Between the release run's commits and 93fb902, only the
pending list, the sign-off record, the four-state reset bench's scan-bus
widths and documents changed, and the two runs of the flow at 8 threads
(the fifth route and this one) gave byte-equal routed databases.

Notes that the sign-off printed and that stand as limits: the DRC deck ran
on 250 of the die's 1,247 windows; the routing check held the clock trunk's
non-default rule to the LEF's spacing only; the equivalence to the RTL
rests on 20,000 random cycles for one of 28,612 compare points
(``u_link_rx.check_crc_good``); equivalence compared only with ``scan_en``
at 0; the SRAM timing, power and IR figures are estimates from their
typical-only views.
