# Sedge-IQM

Sedge-IQM is the ingress virtual-output-queue manager of a router line-card
chip. It keeps 8,192 queues (1,024 destination ports by 8 classes) as linked
lists over 8,192 descriptor slots, spends credit that remote egress schedulers
send over a four-lane control link on its own recovered clocks, and passes a
neighbouring block's 576-bit packet-buffer read bus through two register
stages. It is one flat ASAP7 block of about 50,000 cells and 21 SRAMs, with
an 850 MHz core clock.

![routed layout](runs/layout.png)

The design is not signed off. The flow runs from RTL to a routed database,
GDS and hand-off views, and a whole `signoff run` in both modes at the slow,
typical and fast corners has been made on that database. 23 checks pass (lvs
once its stale pending row was removed, in a run of its own), and
setup, hold, IR drop, slew, clock-pin slew, one crossing and one rebuilt file
are open, each with a row in `signoff/pending`. Figures below come from the
first route (placed and routed at commit 9e5d662 by `make views
FLOW_OUT=build/flow4`, ECO and final stages rebuilt at 8fccc1b) and its
sign-off run, unless a row names another run.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| core_clk setup at SS, routed, extracted | 0 ps | -32.9 ps WNS, -804.1 ps TNS, 77 endpoints | first route, `signoff run` (slack) |
| hold at FF, func and shift | 0 ps | -1.2 ps, 2 endpoints | `signoff run` (slack) |
| rx_clk0..3 setup at SS | 0 ps | +359.6 ps worst | first route |
| crossing bounds (Gray buses, status, resets) | 900 ps | met, +549.4 ps | first route |
| skew per domain, SRAM pins included | 80 ps | core_clk 75.5 (SS), 56.3 (FF); lane clocks 22.4 at most | `make check-clock-tree` on the final database and SPEF |
| insertion delay per domain | 350 ps | core_clk 332.8 (SS), 236.2 (FF); lane clocks 103.2 at most | `make check-clock-tree` |
| Gray buses, bit-to-bit spread | under 100 ps | 26.8 ps at most | `make check-gray-bus` on the final database and SPEF |
| Gray buses, every bit | under 900 ps | 413.7 ps at most | `make check-gray-bus` |
| sustained uniform throughput | 90% of peak | 95.27% | bench `workload` |
| latency, empty queue with credit | 10 cycles | 8 | bench `latency` |
| lanes lock and deskew, under 16 words of skew, ±100 ppm | lock | locks and deskews at 15 words and independent offsets; missed and false markers, overflow and skew beyond the window handled | bench `lanes`, `lane_limits` |
| SLVT share | 28% | 10.12% of the logic cells | `make check-slvt` |
| outline and starting utilization | 1.5 : 1, 53% | 422.820 x 281.880 um, 0.530 at the floorplan, 55% after routing | `make check-outline` |
| signals on M1 to M7 | M7 | M7 | `signoff run` (routing) |
| static IR drop per rail | 3% | 11.6% VDD, 14.7% VSS | `signoff run` (ir) |
| DRC | no class beyond a stock block's | 0 markers; 86,664 in the 14 stock classes, not judged; 250 of 1,247 windows | `signoff run` (drc) |
| LVS | clean | 0 opens, 0 shorts, 1,516 ports labelled (metal traced to the cells' pins; the kit has no device deck) | `signoff run` (lvs) |
| power at TT, sustained workload | none | 174.4 mW, 145.7 of it in the macros | `signoff run` (power) |
| cells | about 50,000 | 49,875 at synthesis | first route |
| scan chains | 600 flops, one domain each | 4 x 123 (lanes), 16 x 533 or 534 (core); flush passes | `make check-scan-flush` |
| coverage | 90% of lines and branches | 99.80% and 98.94% | `signoff run` (coverage) |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff run` (mutants) |

The SRAM macros have only a typical Liberty view, derated by 10% at every
corner, and their power is the specification's fixed figure, so the timing,
power and IR-drop figures that involve them are estimates.

## Documents

- `doc/specification.rst`: the design, its stages, rates, resets, floorplan and clocking.
- `doc/interface.rst`: ports, formats, registers and the outcome where requests meet.
- `doc/design_review.rst`: the review findings and the tests that cover them.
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
lock,design,bench,coverage,mutants`, the four-state reset check under Icarus,
the flow through global placement, the floorplan and scan check on the placed
database, and `signoff run --early` on it.

`make signoff` rebuilds everything from a clean checkout (synthesis, floorplan,
power grid, scan, placement, clock tree, repair, global and detailed routing,
the ECO stage, fill, extraction, GDS and the hand-off views), then runs the
whole `signoff run` in both modes and the project's own checks (Gray buses,
skew and insertion, SLVT share, outline, scan flush, four-state reset), each
with the bad input that it must fail on. It takes about two hours. `make
model` runs the Murphi models (about five minutes).

Hand-off views land in `build/flow/views/`: GDS, abstract LEF, a Liberty
model for each corner, netlist, SPEF and SDC, with the Gray-bus report in
`build/checks/gray_bus.txt`, the constraints for both modes in
`constraints/` and the pin order in `flow/pin_order.cfg`.

All results go to `build/`, which may be a link to a cache folder.

## RTL freeze

The RTL is frozen at commit 1a4248a (the files under `rtl/` have not changed since). A later RTL change needs a reason from
a report, a review or a failing test, and the commit that makes it names the
reason.

## Status

Closed:

- specification, interface, review table, Python reference model (42 tests)
  and two Murphi models, all clean;
- the whole RTL at full size, frozen, and an eleven-run bench written from the
  specification, passing on the RTL and, in gate simulation, on both netlists
  from random starts; coverage and mutants above their bars;
- constraints for both modes; the flow from synthesis to GDS and the hand-off
  views, with the floorplan, power grid, scan, the designed clock trunk and
  spines, routing and the CI check;
- equivalence of the final netlist with the synthesized one and with the RTL,
  every crossing but one at a scan chain's end, skew, insertion delay, Gray buses, SLVT
  share, outline and the scan flush.

Open (rows in `signoff/pending`):

- setup on core_clk, -32.9 ps at SS after routing, on the issue arbiter and
  the 20-entry tag match into `u_state_pipe.update_from_bank`; 69 ps of clock
  skew falls against the worst path, and useful skew there is untried;
- hold, -1.2 ps at FF on two descriptor bank write-data pins;
- the ECO stage: its repair stopped with RSZ-0074 inside the incremental
  global route and is switched off, so the stage only reports;
- static IR drop of 11.6% (VDD) and 14.7% (VSS) at the lane buffer macros,
  against 3%: the grid does not reach the small 32x46 macros at the west edge
  well enough;
- slew over the Liberty limit on 99 pins: a constant output's port buffer fed
  by a distant tie cell, and long nets from the `pbuf_in` pins, because the
  first `pbuf` stage is not held to the north strip;
- clock-pin slew of 63.5 ps at TT on 2 pins, against 60 ps;
- a lane scan chain ends on a synchronizer's first stage, since the stitch
  missed multi-bit first stages; the stitch is fixed for the next build, and
  the routed database predates the fix;
- the rebuilt-views check: the generated power sources carried the build
  folder's name in their header, and the routed database was built in
  another folder; the header no longer names it;
- the cache holds 20 entries, but no run used more than 16, so entries 17 to
  19 serve no function (specification, "RTL freeze");
- relisting beside traffic is shown at 80% of peak, not at full peak, because
  a scan pass at one slot in 64 takes about 524,000 cycles;
- two surviving mutants: a cache entry write address constant, which no input
  reaches, and the retirement `busy_bank` term stuck at 0, which costs about
  2% of one-bank throughput and no visible error.
