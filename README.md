# Sedge-IQM

Sedge-IQM is the ingress virtual-output-queue manager of a router line-card
chip. It keeps 8,192 queues (1,024 destination ports by 8 classes) as linked
lists over 8,192 descriptor slots, spends credit that remote egress schedulers
send over a four-lane control link on its own recovered clocks, and passes a
neighbouring block's 576-bit packet-buffer read bus through two register
stages. It is one flat ASAP7 block of about 50,000 cells and 21 SRAMs, with
an 850 MHz core clock.

![routed layout](runs/layout.png)

The design is not signed off. The second route (placed and routed by `make`
with `FLOW_OUT=build/flow8` from the flow files of commit 3edc125, unchanged
since, RTL with the parallel tag compare and 17 cache entries) and its whole
`signoff run` in both modes at SS, TT and FF give 23 passing checks. Setup at
SS (-8.2 ps on 5 endpoints), IR drop (3.79% VDD, 3.15% VSS), slew on 70
`pbuf_in` pins and clock-pin slew at TT on 2 pins are open, each with a row
in `signoff/pending`; the crossings and rebuilt rows of the first route now
pass and were removed. Figures below come from that run unless a row names
another (`runs/second_route.rst`).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| setup, func SS / TT / FF, routed, extracted | 0 ps | -8.2 / +194.6 / +281.4 ps; 5 endpoints, TNS -29.5 ps at SS | `signoff run` (slack) |
| setup, shift SS / TT / FF | 0 ps | +526.4 / +610.2 / +655.2 ps | `signoff run` (slack) |
| hold, func and shift, SS / TT / FF | 0 ps | +11.9 / +10.2 / +5.7 ps | `signoff run` (slack) |
| crossing bounds (Gray buses, status, resets) | 900 ps | met; no scan chain ends on a synchronizer's first stage | `signoff run` (crossings) |
| skew per domain, SRAM pins included | 80 ps | core_clk 75.0 (SS), 60.8 (FF); lane clocks 23.9 at most | `make check-clock-tree` on the final database and SPEF |
| insertion delay per domain | 350 ps | core_clk 330.2 (SS), 234.2 (FF); lane clocks 98.4 at most | `make check-clock-tree` |
| clock-pin slew at TT | 60 ps | 65.3 ps on 2 of 8,706 pins | `signoff run` (clocks) |
| Gray buses, bit-to-bit spread / every bit | under 100 ps / 900 ps | passed (`build/checks/gray_bus.txt`) | `make check-gray-bus` |
| sustained uniform throughput | 90% of peak | 95.02% | bench `workload` |
| one-bank throughput | half of peak | 63.97% | bench `one_class` |
| latency, empty queue with credit | 10 cycles | 8 | bench `latency` |
| relisting at full peak | 525,312 cycles | 515,322 cycles longest wait | `make bench-relist` |
| cache occupancy | no allocation into a full cache; every entry used | peak 16 of 17, every entry allocated in cache_fill | `make bench-cache` |
| lanes lock and deskew, under 16 words of skew, ±100 ppm | lock | locks and deskews at 15 words and independent offsets | bench `lanes`, `lane_limits` |
| SLVT share | 28% | 8.60% of the logic cells | `make check-slvt` |
| outline and starting utilization | 1.5 : 1, 53%, die goals of the limits | 422.820 x 281.880 um, 0.533 at the floorplan, 55% after routing | `make check-outline`, `signoff run` (goals) |
| signals on M1 to M7 | M7 | M7 | `signoff run` (routing) |
| static IR drop per rail | 3% | 3.79% VDD (26.6 mV), 3.15% VSS (22.1 mV); first route 11.6% and 14.7% | `signoff run` (ir) |
| slew, capacitance, fanout | Liberty | 70 pins over 320 ps at SS on `pbuf_in` nets | `signoff run` (electrical) |
| DRC | no class beyond a stock block's | passed; 230,667 markers in 20 stock classes not judged; 250 of 1,247 windows | `signoff run` (drc) |
| LVS | clean | passed (metal traced to the cells' pins; the kit has no device deck) | `signoff run` (lvs) |
| power at TT, sustained workload | none | 175.3 mW | `signoff run` (power) |
| cells | about 50,000 | 49,989 at synthesis (17 cache entries) | `signoff run` (size) |
| scan chains | 600 flops, one domain each | 20 chains; flush passes, 578 shifts | `make check-scan-flush` |
| coverage | 90% of lines and branches | passed | `signoff run` (coverage) |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff run` (mutants) |

The SRAM macros have only a typical Liberty view, derated by 10% at every
corner, and their power is the specification's fixed figure, so the timing,
power and IR-drop figures that involve them are estimates.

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
with the bad input that it must fail on. It takes about two hours. `make
model` runs the Murphi models (about five minutes).

`make views` writes the hand-off views to `build/flow/views/`: GDS, abstract
LEF with its supply pins checked, Liberty models in functional mode at SS, TT
and FF and in shift mode at SS and FF (each corner in a session of its own),
netlist, SPEF, self-contained constraints for both modes (generated from
`constraints/` and checked against them), the pin order and the Gray-bus
report. `doc/integration.rst` describes them for chip integration.

All results go to `build/`, which may be a link to a cache folder.

## RTL freeze

The RTL was frozen at commit 1a4248a. Since then the cache's high-water mark
moved to one spare entry, the tag compare moved ahead of the arbiter's grant,
and the cache went to 17 entries, each with its reason in the specification
("RTL freeze") and a design review section in `doc/design_review.rst`.

## Status

Closed: specification, interface, design review (with the review of the
state-pipeline change, no failing case), reference model and Murphi models;
the RTL at full size and a twelve-run bench from the specification, with
coverage and all mutants caught; equivalence, crossings, scan flush, skew,
insertion delay, Gray buses, SLVT share, outline goals, DRC, LVS, routing and
hold at every corner; the flow from synthesis to GDS and the hand-off views.

Open (rows in `signoff/pending`):

- setup on core_clk, -8.2 ps at SS on 5 endpoints after one ECO round (from
  -32.9 ps on the first route); the ECO's estimate of the nets it changed was
  14 ps optimistic, and a second round is the next step;
- slew on 70 `pbuf_in` pins: the first `pbuf` stage was placed in the south
  strip, because membership of a placement region alone does not hold cells
  (a group on the region is needed);
- static IR drop 3.79% on VDD and 3.15% on VSS, against 3%, after the grid
  redesign (from 11.6% and 14.7%);
- clock-pin slew at TT, 65.3 ps on 2 pins of the first `pbuf` stage, against
  60 ps.
