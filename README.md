# Sedge-IQM

Sedge-IQM is the ingress virtual-output-queue manager of a router line-card
chip. It keeps 8,192 queues (1,024 destination ports by 8 classes) as linked
lists over 8,192 descriptor slots, spends credit that remote egress schedulers
send over a four-lane control link on its own recovered clocks, and passes a
neighbouring block's 576-bit packet-buffer read bus through two register
stages. It is one flat ASAP7 block of about 50,000 cells and 21 SRAMs, with
an 850 MHz core clock.

![routed layout](runs/layout.png)

The picture is the release run's final layout.

The release run is `make signoff` from a clean clone at commit f72bbb5 with
an empty build folder, 8 threads, into `build/flow`; the clone was advanced
to commit 04823f7 before its ECO stage, a change of the ECO stage's scripts
only (`runs/release.rst`). Its routed database is equal, byte for byte, to
the fifth route's. Its whole `signoff run` gives 28
passing checks and two failures, both of the project's files and not of the
design: the pending row for slew, under which nothing failed any more, and
the record of figures, whose cell area moved by 3.1%. The row is gone and
the record was renewed with `signoff run --record`, and `signoff run
--release` on the same database gives SIGNOFF PASS (below). The project's
own checks all pass on it. Figures below come from the release run unless a
row names another.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| setup, func SS / TT / FF, routed, extracted | 0 ps | +7.6 / +189.9 / +263.9 ps | `signoff run` (slack) |
| setup, shift SS / TT / FF | 0 ps | +510.9 / +599.7 / +646.5 ps | `signoff run` (slack) |
| hold, func and shift, SS / TT / FF | 0 ps | +27.2 / +16.7 / +5.9 ps | `signoff run` (slack) |
| crossing bounds (Gray buses, status, resets) | 900 ps | met; no scan chain ends on a synchronizer's first stage | `signoff run` (crossings) |
| skew per domain, SRAM pins included | 80 ps | core_clk 44.5 (SS), 31.3 (FF); lane clocks 26.6 at most; third route 85.1 | `make check-clock-tree` on the final database and SPEF |
| insertion delay per domain | 350 ps | core_clk 340.8 (SS), 231.8 (FF); lane clocks 99.0 at most; third route 358.8 | `make check-clock-tree` |
| clock-pin slew at TT | 60 ps | 51.7 ps, 0 of 8,706 pins over | `signoff run` (clocks) |
| Gray buses, bit-to-bit spread / every bit | under 100 ps / 900 ps | passed, spread 52.8 ps at most, latest bit 428.5 ps | `make check-gray-bus` |
| sustained uniform throughput | 90% of peak | 95.02% | bench `workload` |
| one-bank throughput | half of peak | 63.97% | bench `one_class` |
| latency, empty queue with credit | 10 cycles | 8 | bench `latency` |
| relisting at full peak | 525,312 cycles | 516,422 cycles longest wait, at 96.15% of peak | `make bench-relist` on the release commit |
| cache occupancy | no allocation into a full cache; every entry used | peak 16 of 17, every entry allocated in cache_fill | `make bench-cache` on the release commit |
| lanes lock and deskew, under 16 words of skew, ±100 ppm | lock | locks and deskews at 15 words and independent offsets | bench `lanes`, `lane_limits` |
| SLVT share | 28% | 9.17% of the logic cells | `make check-slvt` |
| outline and starting utilization | 1.5 : 1, 53%, die goals of the limits | 422.820 x 281.880 um, 0.530 at the floorplan, 55.4% after routing (8,970 um2 of cells and 54,951 um2 of macros) | `make check-outline`, `signoff run` (goals) |
| signals on M1 to M7 | M7 | M7 | `signoff run` (routing) |
| static IR drop per rail | 3% | 1.61% VDD (11.3 mV at lane 2's buffer), 2.68% VSS (18.8 mV at lane 0's buffer); first route 11.6% and 14.7% | `signoff run` (ir) |
| slew, capacitance, fanout | Liberty | 0 pins over; worst slew 275 ps of 320 at SS, capacitance 14.7 of 23.0 fF; third route 32 pins over | `signoff run` (electrical) |
| DRC | no class beyond a stock block's | passed; 232,174 markers in 18 stock classes not judged; 250 of 1,247 windows; 0 router violations | `signoff run` (drc) |
| LVS | clean | passed, 0 opens of 66,180 nets, 0 shorts (metal traced to the cells' pins; the kit has no device deck) | `signoff run` (lvs) |
| power at TT, sustained workload | none | 178.6 mW | `signoff run` (power) |
| cells | about 50,000 | 49,989 at synthesis (17 cache entries), 64,679 placed | `signoff run` (size) |
| scan chains | 600 flops, one domain each | 20 chains; flush passes, 578 shifts | `make check-scan-flush` |
| coverage | 90% of lines and branches | 99.8% lines, 98.9% branches | `signoff run` (coverage) |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff run` (mutants) |
| gate-level bench, final netlist, random starts | pass | 6 of 6 runs passed | `make bench-gates` |

The SRAM macros have only a typical Liberty view, derated by 10% at every
corner, and their power is the specification's fixed figure, so the timing,
power and IR-drop figures that involve them are estimates. The worst setup
path at SS (+7.6 ps) ends at state bank 1's address and is one of them.

## Documents

- `doc/specification.rst`: the design, its stages, rates, resets, floorplan and clocking.
- `doc/interface.rst`: ports, formats, registers and the outcome where requests meet.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: outline, pins, budgets, clocks, resets, power, scan and views for chip integration.
- `doc/models.rst`: the Murphi models of the queue protocol and state pipeline.
- `runs/`: the table of runs and a record of each run that decided something.

## Building and testing

Tools the project needs: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Yosys (with its built-in slang reader), Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, Debian's `rumur` for `make model`, and the `signoff`
command, which is the project's sign-off.

Test command (what CI runs):

    make test

It runs the reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants`, the bench with the cache probe and its
bad-RTL run (`make bench-cache`, `make bench-cache-bad`), the four-state reset
check under Icarus,
the flow through global placement, the floorplan and scan check on the placed
database, and `signoff run --early` on it.

`make signoff` rebuilds everything from a clean checkout (synthesis, floorplan,
power grid, scan, placement, clock tree, repair, global and detailed routing,
the ECO stage, fill, extraction, GDS and the hand-off views), then runs the
whole `signoff run` in both modes and the project's own checks (Gray buses,
skew and insertion, SLVT share, outline, scan flush, four-state reset), each
with the bad input that it must fail on. It took 4 h 24 min at 8 threads on
the release run. `make model` runs the Murphi models (about five minutes).

`make views` writes the hand-off views to `build/flow/views/`: GDS, abstract
LEF with its supply pins checked, Liberty models in functional mode at SS, TT
and FF and in shift mode at SS and FF (each corner in a session of its own),
netlist, SPEF, self-contained constraints for both modes (generated from
`constraints/` and checked against them), the pin order and the Gray-bus
report. `doc/integration.rst` describes them for chip integration. The views
of the release run, as `make views` built them from its final database:

| View | File | Size | Use |
|---|---|---|---|
| layout | `sedge_iqm.gds` | 111.8 MB | the block's GDS; the SRAM cells are empty (the 32x46 register file has no layout in the kit, and the fake SRAMs none) |
| abstract | `sedge_iqm.lef` | 242 kB | outline, pins, obstructions by layer, supply pins on the M9 straps |
| netlist | `sedge_iqm.v` | 7.7 MB | gate-level netlist without fill and taps |
| parasitics | `sedge_iqm_slow.spef`, `_typical`, `_fast` | 113.2 MB each | one extraction (the kit has one set of RC rules) |
| constraints | `sedge_iqm_func.sdc`, `sedge_iqm_shift.sdc` | 19.5 kB, 17.3 kB | self-contained, functional mode with `scan_en` and `test_mode` at 0 |
| timing models | `sedge_iqm_func_{slow,typical,fast}.lib`, `sedge_iqm_shift_{slow,fast}.lib` | 1.24 MB each | port setup and hold, clock to output, insertion delay |
| pin order | `pin_order.cfg` | 1.4 kB | the pin order that the floorplan placed |
| Gray buses | `gray_bus.txt` | 8.1 kB | spread and arrival of each Gray bus, passed |

All results go to `build/`, which may be a link to a cache folder.

## RTL freeze

The RTL was frozen at commit 1a4248a. Since then the cache's high-water mark
moved to one spare entry, the tag compare moved ahead of the arbiter's grant,
and the cache went to 17 entries, each with its reason in the specification
("RTL freeze") and a design review section in `doc/design_review.rst`.

## Status

Closed: specification, interface, design review (with the review of the
state-pipeline change, no failing case), reference model and Murphi models
(`make model` passes on the release commit); the RTL at full size and a
twelve-run bench from the specification, with coverage and all mutants
caught; the gate-level bench on the final netlist; equivalence, crossings,
scan flush, Gray buses, SLVT share, outline goals, DRC, LVS, routing; setup
and hold in both modes at every corner; slew, capacitance and clock-pin
slew; static IR drop on both rails; core_clk's skew and insertion delay by
the project's clock check; the flow from synthesis to GDS with the ECO
repair on the routed database, and the hand-off views.

Release 1.0 (tag `v1.0`): `signoff run --release` on the release run's
database at commit 436c03c gives `SIGNOFF PASS sedge_iqm: 30 passed; not
applicable: frozen, antenna, levels, faults`, with nothing open
(`runs/release.rst`). `make signoff` was not run again at the tagged
commit; since the release run, only the pending list, the sign-off record,
the four-state reset bench's scan-bus widths and documents have changed.

Known limits, not failures of any check:

- Setup at SS has 7.6 ps of slack, on a path from `u_dequeue.deq_room`
  into state bank 1's address that rests on the SRAMs' typical-only model.
  Placement puts that flop about 200 um east of the issue logic and the
  bank it feeds, and the ECO stage recovers the path by sizing
  (`runs/fifth_route.rst`).
- The ECO stage routes again the nets whose wire the router split on a
  gcell line inside a pin (24 on the release run), because the router
  otherwise stops on such a pin (DRT-1231, `runs/fifth_route.rst`). The
  finder reads only each pin's preferred access points.
- core_clk's insertion delay at SS is 340.8 ps, 9.2 ps under the 350 ps
  limit, by the project's clock check.
- The sign-off's routing check holds nets with a non-default rule to the
  LEF's spacing only, so the clock trunk's double spacing is the flow's
  and is not judged by any check.
