# Sedge-IQM

Sedge-IQM is the ingress virtual-output-queue manager of a router line-card
chip. It keeps 8,192 queues (1,024 destination ports by 8 classes) as linked
lists over 8,192 descriptor slots, spends credit that remote egress schedulers
send over a four-lane control link on its own recovered clocks, and passes a
neighbouring block's 576-bit packet-buffer read bus through two register
stages. It is one flat ASAP7 block of about 50,000 cells and 21 SRAMs, with
an 850 MHz core clock.

![routed layout](runs/layout.png)

The picture is release 1.0's final layout, from its release run. Release
1.1's final layout is `runs/layout_1_1.png`, and `runs/eco_cells.png` shows
its new cells (green) among the configuration registers (yellow) and the
state pipeline (blue). Release 1.2's final layout is `runs/layout_1_2.png`
(its release run's picture equals the development run's byte for byte),
and `runs/eco12_cells.png` shows its new cells (green) in the request
generator (yellow).

## Releases

| Release | Commit | What changed | Built by |
|---|---|---|---|
| 1.0 | 93fb902 | the block as first handed off | the release run, `make signoff` from a clean clone (`runs/release.rst`) |
| 1.1 | e115aaa | adds the LATE_GRANTS counter (address 0x10A), as an engineering change on 1.0's final database | the release run, `make signoff` from a clean clone (`runs/release_1_1.rst`); the ECO's development run in `runs/eco.rst` |
| 1.2 | 16ca45e | keeps the request word of a configuration read merged with a charge of the QUEUE_SELECT queue, which 1.0 and 1.1 lose (L1), as an engineering change on 1.1's final database | the release run, `make signoff` from a clean clone (`runs/release_1_2.rst`); the ECO's development run in `runs/eco_1_2.rst` |

No tag names a release; each is named by the commit of its release run.
Against 1.1's first release run at 7af5e1c (Status), commit e115aaa adds
three directed bench cases (3661952), runs 1.1's detailed route after 1.0's
sign-off in `make signoff` instead of beside it (06f72dc), and lets CI's
function runs yield the cores to its flow (03cd413). The RTL, constraints
and flow scripts of both releases are those of their release runs. Release 1.0's
sources (`rtl/`, `constraints/`, `tb/`, `design.json`, `model/`) are kept
as released, so that `make` still rebuilds its database exactly, and release
1.1's RTL, bench and model changes are patches in `eco/` that the build
applies to a copy under `build/eco/src`. Release 1.2's patches are in
`eco/1_2/` and apply over 1.1's in a copy under `build/eco12/src`. Since
e115aaa the ECO scripts take parameters for 1.2 (base database, patches,
cell prefix), match registers that synthesis renamed, and retry unproven
compares with `iprove`, and release 1.1's change stage gives the same
output with them, byte for byte. Since 1.2's release commit 16ca45e, a
second review of 1.2's request move (02a9db8) and a unit test of its request
generator (c334466) were added, with documents. No file that builds a
release's database changed.

Release 1.0's release run is `make signoff` from a clean clone at commit
f72bbb5 with an empty build folder, 8 threads, into `build/flow`; the clone
was advanced to commit 04823f7 before its ECO stage, a change of the ECO
stage's scripts only (`runs/release.rst`). Its routed database is equal,
byte for byte, to the fifth route's. Its whole `signoff run` gives 28
passing checks and two failures, both of the project's files and not of the
design: the pending row for slew, under which nothing failed any more, and
the record of figures, whose cell area moved by 3.1%. The row is gone and
the record was renewed with `signoff run --record`, and `signoff run
--release` on the same database gives SIGNOFF PASS (below). The project's
own checks all pass on it. Figures in the next table come from that run
unless a row names another.

## Targets and results, release 1.0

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

## Targets and results, release 1.1

Run: the release run of 1.1, one `make signoff` in a clean clone at commit
e115aaa with an empty build folder and 8 threads, ending with exit status
0, which rebuilt release 1.0 and its sign-off on the way
(`runs/release_1_1.rst`). Its databases are equal by MD5 sum to those of the
ECO's development run (`runs/eco.rst`), and every figure below is the
release run's. Limits are those of release 1.0.

| Target | Result |
|---|---|
| setup, func SS / TT / FF | +8.5 / +189.0 / +263.3 ps (1.0: +7.6 / +189.9 / +263.9) |
| setup, shift SS / TT / FF | +511.2 / +599.0 / +646.2 ps |
| hold, func and shift, SS / TT / FF | +28.4 / +16.7 / +5.9 ps |
| [frozen] against 1.0's final database | ports, pins, pin order, outline, placement and clock tree kept; 910 cells added (17 registers, 877 gates, 16 buffers), 494 removed, 0 resized, 0 moved, 2,292 nets routed again, all within the goals of `signoff/sedge_iqm_eco.toml` |
| LEF and pin order | equal to 1.0's byte for byte (`make eco-views`) |
| DRC | passed; 234,713 markers in 18 stock classes not judged; 250 of 1,247 windows; 0 router violations |
| LVS | passed, 0 opens of 66,596 nets, 0 shorts |
| static IR drop | 1.61% VDD (11.3 mV), 2.68% VSS (18.8 mV) |
| clock-pin slew at TT | 51.7 ps, 0 of 8,723 pins over |
| slew, capacitance | 0 pins over; worst slew 275 ps of 320 at SS, capacitance 14.9 of 23.0 fF |
| equivalence | the final netlist equals the patched synthesis (`equiv`) and the patched RTL (`rtl`: 8,898 of 8,899 registers proved, one on random runs) |
| bench, coverage, mutants on the patched copy | 19 of 19; 99.8% lines, 98.9% branches; 30 of 30 and 20 of 20 mutants (28 of 30 in the draw `--seed 3`, in a run of its own at 3661952) |
| throughput, one bank, latency | 95.14%, 63.80%, 8 cycles |
| gate-level bench on the final netlist | 24 of 24 items (`signoff run`, gatesim) |
| skew and insertion delay (own check) | core_clk 44.1 / 340.5 ps at SS, 31.3 / 231.8 ps at FF; lane clocks at most 26.6 / 99.0 ps (limits 80 and 350 ps) |
| Gray buses (own check) | passed, spread at most 52.3 ps, latest bit 429.4 ps |
| SLVT share (own check) | 9.36% of the logic cells |
| outline (own check) | passed, 422.820 x 281.880 um, 1,514 pins by the pin order |
| scan chains (own check) | 20 chains, 123 to 531 flops (chain 10 takes the 17 new flops), one domain each; flush passes, 595 shifts |
| power at TT | 178.6 mW |
| cell area | 9,011 um2 (1.0: 8,970) |
| sign-off | `SIGNOFF PASS sedge_iqm_eco: 31 passed; not applicable: antenna, levels, faults` in `make signoff` and again with `--release` |

## Targets and results, release 1.2

Run: the release run of 1.2, one `make signoff` in a clean clone at commit
16ca45e with an empty build folder and 8 threads, ending with exit status 0
in 6 h 21 min, which rebuilt releases 1.0 and 1.1 and their sign-off on the
way (`runs/release_1_2.rst`). Its databases of 1.2 are equal byte for byte
to those of the ECO's development run at 960e864 (`runs/eco_1_2.rst`, whose
`signoff run --record` wrote 1.2's row of `runs/signoff.csv`), and every
figure below is the release run's. Limits are those of release 1.0.

| Target | Result |
|---|---|
| setup, func SS / TT / FF | +8.5 / +189.2 / +263.8 ps (1.1: +8.5 / +189.0 / +263.3) |
| setup, shift SS / TT / FF | +510.6 / +599.0 / +646.4 ps |
| hold, func and shift, SS / TT / FF | +28.1 / +16.7 / +5.9 ps |
| [frozen] against 1.1's final database | ports, pins, pin order, outline, placement and clock tree kept; 253 cells added (253 gates, no register, no buffer), 73 removed, 0 resized, 0 moved, 604 nets routed again, within the goals of `signoff/sedge_iqm_1_2.toml` (279, 279, 26, 0, 837) |
| LEF and pin order | equal to 1.1's byte for byte (`make eco12-views`) |
| DRC | passed; 234,801 markers in 18 stock classes not judged; 250 of 1,247 windows; 0 router violations |
| LVS | passed, 0 opens of 66,776 nets, 0 shorts |
| static IR drop | 1.61% VDD (11.3 mV), 2.69% VSS (18.8 mV) |
| clock-pin slew at TT | 51.7 ps, 0 of 8,723 pins over |
| slew, capacitance | 0 pins over; worst slew 275 ps of 320 at SS, capacitance 14.9 of 23.0 fF |
| equivalence | the final netlist equals the patched synthesis (`equiv`) and the patched RTL (`rtl`: 8,898 of 8,899 registers proved, one on random runs) |
| bench, coverage, mutants on the patched copy | 19 of 19; 99.80% lines, 98.96% branches; 30 of 30 and 20 of 20 mutants; the request generator's unit test, added after the release commit, kills the two steer mutants that the bench cannot see (`make eco12-unit-bad`) |
| request words decided and sent | every run of the bench with the probe (`make eco12-bench-probes`, development run): all sent, once, in order; 1.2's bench on 1.1's RTL fails in all nine groups of merged-read cases (`make eco12-bench-bad`, release run) |
| throughput, one bank, latency | 95.14%, 63.80%, 8 cycles |
| gate-level bench on the final netlist | 24 of 24 items (`signoff run`, gatesim) |
| skew and insertion delay (own check) | core_clk 43.9 / 340.4 ps at SS, 31.3 / 231.8 ps at FF; lane clocks at most 26.6 / 99.0 ps |
| Gray buses (own check) | passed, 8 buses of 6 bits, spread at most 52.3 ps, latest bit 429.6 ps |
| SLVT share (own check) | 9.44% of the logic cells |
| outline (own check) | passed, 422.820 x 281.880 um, 1,514 pins by the pin order |
| scan chains (own check) | 20 chains as in 1.1 (no new flop): 123 flops on each lane chain, 513 to 531 on the core chains; flush passes, 595 shifts |
| power at TT | 178.7 mW |
| cell area | 9,027 um2 (1.1: 9,011) |
| sign-off | `SIGNOFF PASS sedge_iqm_1_2: 31 passed; not applicable: antenna, levels, faults` with `--release` in `make signoff`, the record unchanged |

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
database, and `signoff run --early` on it. For release 1.1 it runs the same
reference model tests and `signoff run signoff/sedge_iqm_eco.toml --only
lock,design,bench,coverage,mutants` on the patched copy (`make eco-refmodel
eco-bench-mutants`). For release 1.2 it runs the same on its copy with
`signoff/sedge_iqm_1_2.toml`, the bench with the request-word and cache
probes (`make eco12-bench-probes`), 1.2's bench on 1.1's RTL, which must
fail (`make eco12-bench-bad`), and the unit test of the request generator
with its bad copies (`make eco12-unit`, `make eco12-unit-bad`), all from
`make eco12-function`. On this
machine `.ci/run` in a clean clone with an empty HOME passed in 1,067 s at
786d8b1, CI passed in 1,112 s on the landing of 16ca45e, and
`.ci/run` passed locally in 1,042 s at bf00587, with the request generator's
unit test.

`make signoff` rebuilds everything from a clean checkout. Release 1.0 comes
first (synthesis, floorplan, power grid, scan, placement, clock tree, repair,
global and detailed routing, the ECO stage, fill, extraction, GDS and the
hand-off views). Releases 1.1 and 1.2 follow as engineering changes, each
on the final database of the release before it (synthesis of the patched
RTL, the functional compare, the change, its detailed route, the release's
ECO stage, final, GDS and views). Each release gets its whole `signoff run`
at the release bars (`--release`) and the project's own checks (Gray buses,
skew and insertion, SLVT share, outline, scan flush, four-state reset), each
with the bad input that it must fail on, and 1.2 its bench on 1.1's RTL.
The target fails if any of them fails. A detailed route peaks near 34 GB,
and two sign-off runs together went past the machine's 47 GB in 1.2's
development run (the kernel killed a routing check of one of them), so routes
and sign-off runs go one at a time, with only steps of about 3 GB beside
them. The order, with the times and the machine's peak used memory of
1.2's release run at 8 threads (`runs/release_1_2.rst`):

| Step | Beside it | Time | Peak |
|---|---|---|---|
| 1.0 to its views | | 3 h 10 min | 35.6 GB in the ECO stage; 39.1 GB in the detailed route with another clone's function run beside it |
| 1.0's sign-off run | 1.1's change, 1.2's synthesis and compare | 27 min | 27.4 GB |
| 1.1's route, repair, final and GDS | 1.0's own checks | 60 min | 34.1 GB |
| 1.1's views | 1.2's change | 6 min | 5.7 GB |
| 1.2's route | 1.1's own checks | 43 min | 35.5 GB |
| 1.1's sign-off run | 1.2's repair, final, GDS and views | 26 min | 25.1 GB |
| 1.2's sign-off run | 1.2's own checks and its bench on 1.1's RTL | 29 min | 26.3 GB |

That is 6 h 21 min in all, with exit status 0. Two sign-off runs together
reached 47.6 GB in 1.2's development run, when the kernel killed a check, so
they never run together.
`make model` runs the Murphi models (about five minutes).

Release 1.1's stages, in `eco/eco.mk`, can also run alone on a built release
1.0: `make eco-src` (the patched copy), `eco-synth`, `eco-route` (the
functional change, placed and routed), `eco-final`, `eco-views` (which also
compares the LEF and pin order with 1.0's) and `signoff-1.1`. Their results
go to `build/eco/`. Release 1.2's stages run the same rules on a built
release 1.1 as `make eco12-src`, `eco12-synth`, `eco12-compare`,
`eco12-change`, `eco12-route`, `eco12-views` and `signoff-1.2`, into
`build/eco12/`, and `make model` also runs 1.2's pipeline model and its
release 1.1 variant, which must fail.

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

Release 1.0 (commit 93fb902): `signoff run --release` on the release run's
database at commit 436c03c gives `SIGNOFF PASS sedge_iqm: 30 passed; not
applicable: frozen, antenna, levels, faults`, with nothing open
(`runs/release.rst`). Since the release run, only the pending list, the
sign-off record, the four-state reset bench's scan-bus widths and documents
have changed up to commit 93fb902. Release 1.1 kept every file that builds
1.0's database, and split the parts of 1.0's sign-off configuration that
both releases share into `signoff/sedge_iqm_common.toml`.

Release 1.1 (the LATE_GRANTS counter, commit e115aaa): the release run, one
`make signoff` in a clean clone at e115aaa with an empty build folder, ended
with exit status 0 in 5 h 30 min. It gave `SIGNOFF PASS sedge_iqm: 30
passed` for release 1.0 with its record unchanged and databases equal to
1.0's release run, and `SIGNOFF PASS sedge_iqm_eco: 31 passed; not
applicable: antenna, levels, faults` for 1.1, with every own check passing
on both final databases and every bad input failing as it must
(`runs/release_1_1.rst`). `signoff run --release` on the clone's final
databases gives `SIGNOFF PASS sedge_iqm: 30 passed` for 1.0 and `SIGNOFF
PASS sedge_iqm_eco: 31 passed` for 1.1. The first release run of 1.1, at
7af5e1c, ended with exit status 1 because its first attempt at 1.1's
detailed route ran out of memory beside 1.0's sign-off; commit 06f72dc
ordered the route after that sign-off, and the run at e115aaa ran that
order. CI on the landing of e115aaa, with the function runs at lower
priority, passed in 962 s.

Release 1.2 (the request lane rule, commit 16ca45e): the release run, one
`make signoff` in a clean clone at 16ca45e with an empty build folder, ended
with exit status 0 in 6 h 21 min. It gave `SIGNOFF PASS sedge_iqm: 30
passed` for 1.0 and `SIGNOFF PASS sedge_iqm_eco: 31 passed` for 1.1, both
at the release bars with their records unchanged and databases equal to
1.1's release run, and `SIGNOFF PASS sedge_iqm_1_2: 31 passed; not
applicable: antenna, levels, faults` for 1.2, whose databases equal its
development run's and whose LEF and pin order equal 1.1's. Every own check
passed on all three final databases, every bad input failed as it must,
and 1.2's bench failed on 1.1's RTL in every group of merged-read cases
(`runs/release_1_2.rst`). `make model` runs 1.2's pipeline model clean
(819,791 states, 183 s, at 960e864) and finds L1 in the release 1.1
variant. A second review of 1.2's request move, made after the release
commit, found no failing case of the rule (Sedge-IQM design review,
"Request lane rule at the sizing stage (release 1.2)").

No sign-off check of any release is open; the known limits follow.

Known limits, not failures of any check:

- Releases 1.0 and 1.1 lose a request word when a configuration read merges
  in the state pipeline with the charge of the queue that QUEUE_SELECT
  names and that charge makes a request; the scan sends it again after one
  or two passes (L1 in the Sedge-IQM design review, and "Errata by
  release" in the integration notes). Their benches have no run that shows it. Release
  1.2 fixes it, and its bench run merged_reads fails on 1.1's RTL.
- Release 1.2's request-word probe, which counts the words decided against
  those sent, binds into `iqm_request_gen` and so runs on the RTL only
  (`make eco12-bench-probes`); the sign-off bench and the gate-level runs
  see the words at the ports alone. The bench filled the request FIFO to 13
  words at most, short of the 15 that the hold allows. The pipeline model of
  1.2 collapses the request generator's stages into one and lets a read
  issue only where it can meet a charge (Sedge-IQM protocol models,
  "Release 1.2 model").
- A second review ran the sizing-stage form that 1.2 ships in two harnesses
  of its own (80 runs, every one passing, and failing on 1.1's request
  generator and on the steer's mutants) and found no failing case of the
  rule. Two mutants of the steer's lane 1 field mux are out of reach of the
  block's ports and are caught only by the unit test of the request
  generator (`make eco12-unit-bad`). Its assertion that lane 1 is free at a
  steer watches the unit test's own traffic, so nothing in the block asserts
  it (L8 to L10 in the Sedge-IQM design review, "Request lane rule at the
  sizing stage (release 1.2)").
- Every release asks for 0 bytes, again and again, for a queue outside
  backlog mode whose balance a grant leaves at exactly zero when its class's
  REQ_SIZE minimum is 0, and such a queue never sends. The interface
  document makes a minimum of at least one byte a programming rule (L7, in
  the errata list of the integration notes). No bench run programs a
  minimum of 0.
- Release 1.0's bench catches 25 of 30 mutants in the draw `--seed 3` (one
  short of the bar) and stays as released. Release 1.1's bench has three
  more cases for those survivors and catches 28 of 30 in that draw and 30
  of 30 in the sign-off draw. Three mutants of the draw `--seed 3` survive
  it, which reasoning, not a proof, puts out of reach of the ports
  (specification, Verification).
- The ECO scripts in `eco/` repeat a few blocks of the release's flow
  scripts and rules (locking cells around detailed placement, the split-pin
  wire removal, the picture's display settings, the repair, final and GDS
  rules of `flow/flow.mk`), because the release's scripts stay as released.
  The unit test's top (`eco/1_2/unit/request_gen_unit.sv`) repeats the
  request generator's port list, since the test drives the generator
  through it.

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
