# Sedge-IQM

Sedge-IQM is the ingress virtual-output-queue manager of a router line-card
chip. It keeps 8,192 queues (1,024 destination ports by 8 classes) as linked
lists over 8,192 descriptor slots, spends credit that remote egress schedulers
send over a four-lane control link on its own recovered clocks, and passes a
neighbouring block's 576-bit packet-buffer read bus through two register
stages. It is one flat ASAP7 block of about 50,000 cells and 21 SRAMs. Its
releases run the core clock at 850 MHz. Release 1.3 is the current one, built
afresh from synthesis with the outline, pins and pin order of releases 1.0 to
1.2. A 900 MHz speed grade of release 1.2 was laid out and is not signed off.

<img src="runs/layout_1_3.png" width="360" alt="Release 1.3 routed layout">

The picture is release 1.3's final layout, made by its development run,
whose final database the release run made again byte for byte
(`runs/release_1_3.rst`). The other pictures in `runs/` are `layout.png`,
`layout_1_1.png`, `layout_1_2.png`, `eco_cells.png`, `eco12_cells.png`,
`placement_units.png` and `fifth_placement_units.png`, each described with
its run in `runs/history.rst`, and the 900 MHz grade's `layout_900.png` and
`grade900_placement_classes.png`, described in `runs/grade900.rst`.

## Releases

Each release is named by the commit of its release run, and no tag names it.

| Release | Commit | What changed | Built by |
|---|---|---|---|
| 1.0 | 93fb902 | the block as first handed off | the release run, `make signoff` from a clean clone (`runs/release.rst`) |
| 1.1 | e115aaa | adds the LATE_GRANTS counter (address 0x10A), as an engineering change on 1.0's final database | the release run, `make signoff` from a clean clone (`runs/release_1_1.rst`); the ECO's development run in `runs/eco.rst` |
| 1.2 | 16ca45e | keeps the request word of a configuration read merged with a charge of the QUEUE_SELECT queue, which 1.0 and 1.1 lose (L1), as an engineering change on 1.1's final database | the release run, `make signoff` from a clean clone (`runs/release_1_2.rst`); the ECO's development run in `runs/eco_1_2.rst` |
| 1.3 | 082d72f | keeps the scan's reserved slot at full load, so that a deferred listing waits at most one scan pass and a lost grant's retry at most two (S6), and leaves no cell between the two stages of any synchronizer (G3); implemented afresh from synthesis | the release run, `make signoff` from a clean clone (`runs/release_1_3.rst`), whose final database and sign-off figures equal the development run's |
| 900 MHz grade | not released | release 1.2's function implemented afresh from synthesis with core_clk at 1,111 ps; same outline, pins and pin order | `make signoff-900` at 8929c03 (`grade900/grade900.mk`); runs in `runs/grade900.rst`; not signed off |

Release 1.0's sources (`rtl/`, `constraints/`, `tb/`, `design.json`,
`model/`) are kept as released. The RTL, bench and model changes of 1.1 and
1.2 are patches in `eco/` and `eco/1_2/`, and those of 1.3 in `release13/`,
which the build applies in that order to a copy under `build/r13/`. `make`
builds release 1.3 from that copy on the block's flow scripts. The ECO scripts
that laid out 1.1 and 1.2 on the database of the release before them, and
the grade's scripts in `grade900/`, stay in the tree outside `make signoff`
and CI. `make signoff` at 16ca45e rebuilds releases 1.0 to 1.2 with them, and
`make signoff-900` at 8929c03 the grade (`runs/history.rst`, "Releases and
their sources"). Release 1.3's flow scripts differ from those commits' in the
scan stitch (a synchronizer's scan link through a buffer of its own, its stage
net don't touch), the clock tree (a synchronizer's stages on one leaf), a
second ECO pass, and the final stage's renaming of a net that has an
instance's name.

## Targets and results

The name in parentheses is the sign-off check or the command that measured
the figure.

| Target | Limit | 1.0 | 1.1 | 1.2 | 1.3 | 900 MHz grade |
|---|---|---|---|---| --- |---|
| core clock period | 1.176 ns (850 MHz), the grade 1.111 ns (900 MHz) | 1.176 ns | 1.176 ns | 1.176 ns | 1.176 ns | 1.111 ns |
| setup, func SS / TT / FF, routed, extracted (slack) | 0 ps | +7.6 / +189.9 / +263.9 ps | +8.5 / +189.0 / +263.3 ps | +8.5 / +189.2 / +263.8 ps | +3.5 / +199.0 / +275.1 ps | **-26.2** / +154.6 / +222.8 ps, 66 endpoints miss at SS (open) |
| setup, shift SS / TT / FF (slack) | 0 ps | +510.9 / +599.7 / +646.5 ps | +511.2 / +599.0 / +646.2 ps | +510.6 / +599.0 / +646.4 ps | +498.2 / +591.4 / +640.7 ps | +513.2 / +601.1 / +648.9 ps |
| hold, func and shift, SS / TT / FF (slack) | 0 ps | +27.2 / +16.7 / +5.9 ps | +28.4 / +16.7 / +5.9 ps | +28.1 / +16.7 / +5.9 ps | +20.3 / +15.5 / +1.4 ps | +30.2 / +14.1 / **-4.4** ps, 9 endpoints miss at FF (open) |
| crossing bounds, Gray buses, status and resets (crossings) | 900 ps | met, no scan chain ends on a synchronizer's first stage | passed in the sign-off | passed in the sign-off | passed in the sign-off, 65 crossings | passed |
| skew per domain, SRAM pins included (`make check-clock-tree`) | 80 ps | core_clk 44.5 (SS), 31.3 (FF), lane clocks 26.6 at most | core_clk 44.1 (SS), 31.3 (FF), lane clocks 26.6 at most | core_clk 43.9 (SS), 31.3 (FF), lane clocks 26.6 at most | core_clk 46.4 (SS), 38.2 (FF), lane clocks 19.6 at most | core_clk 62.7 (SS), 47.6 (FF), lane clocks 24.2 at most |
| insertion delay per domain (`make check-clock-tree`) | 350 ps | core_clk 340.8 (SS), 231.8 (FF), lane clocks 99.0 at most | core_clk 340.5 (SS), 231.8 (FF), lane clocks 99.0 at most | core_clk 340.4 (SS), 231.8 (FF), lane clocks 99.0 at most | core_clk 337.5 (SS), 236.2 (FF), lane clocks 91.0 at most | core_clk 341.8 (SS), 232.9 (FF), lane clocks 100.8 at most |
| clock-pin slew at TT (clocks) | 60 ps | 51.7 ps, 0 of 8,706 pins over | 51.7 ps, 0 of 8,723 pins over | 51.7 ps, 0 of 8,723 pins over | 55.6 ps, 0 of 8,725 pins over | 56.8 ps, 0 of 8,725 pins over |
| Gray buses, bit-to-bit spread / every bit (`make check-gray-bus`) | under 100 ps / 900 ps | passed, spread 52.8 ps at most, latest bit 428.5 ps | passed, spread 52.3 ps at most, latest bit 429.4 ps | passed, 8 buses of 6 bits, spread 52.3 ps at most, latest bit 429.6 ps | passed, 8 buses of 6 bits, spread 20.0 ps at most, latest bit 406.4 ps | passed, spread 25.7 ps at most, latest bit 431.0 ps |
| sustained uniform throughput (bench `workload`) | 90% of peak | 95.02% | 95.14% | 95.14% | 95.00% | 95.23% (at 1.111 ns) |
| one-bank throughput (bench `one_class`) | half of peak | 63.97% | 63.80% | 63.80% | 63.83% | 63.8% |
| latency, empty queue with credit (bench `latency`) | 10 cycles | 8 | 8 | 8 | 8 | 8 |
| relisting at full peak (`make bench-relist`) | 525,343 cycles | 516,422 cycles longest wait, at 96.15% of peak, on the release commit | not run | not run | 349,952 cycles longest wait for a first descriptor, all 600 queues served, at 96.89% of peak (`make r13-bench-relist`, the full-load traffic); on 1.2's RTL 13 of 600 are not served within the bench's 525,312 cycles (`make r13-bench-relist-bad`) | not run |
| retry of a lost grant at full peak (`make r13-bench-relist`) | 1,048,576 cycles | not run | not run | not run | 599,913 cycles longest wait for the retry of 64 lost grants, at 96.88% of peak; on 1.2's RTL 9 of 64 retries come later (`make r13-bench-relist-bad`) | not run |
| synchronizer stages (`make r13-sync-stages`) | no cell between the stages, both on one clock leaf | not run | not run | 7 of the 24 write-pointer bits with hold buffers between their stages (design review, G3) | 65 of 65 bits direct and on one leaf; write-pointer bits settle in 1,081.4 to 1,087.8 ps, the four write-pointer buses 1,670 years of MTBF at 850 MHz (assumed tau and T0) | not run |
| cache occupancy (`make bench-cache`) | no allocation into a full cache, every entry used | peak 16 of 17, every entry allocated in cache_fill, on the release commit | not run | not run in the release run (CI runs the cache probe in `make eco12-bench-probes`) | peak 16 of 17, every entry allocated, by the probe in the relisting runs | not run |
| lanes lock and deskew under 16 words of skew, ±100 ppm (bench `lanes`, `lane_limits`) | lock | locks and deskews at 15 words and independent offsets | passed (`lanes`, `lane_limits,lane_faults`) | passed (`lanes`, `lane_limits,lane_faults`) | passed (`lanes`, `lane_limits,lane_faults`) | passed (`lanes`, `lane_limits,lane_faults`) |
| SLVT share (`make check-slvt`) | 28% | 9.17% of the logic cells | 9.36% of the logic cells | 9.44% of the logic cells | 8.77% of the logic cells | 10.29% of the logic cells |
| outline and starting utilization (`make check-outline`, goals) | 1.5 : 1 (1.495 to 1.505), 118,600 to 119,200 um2, 53% | 422.820 x 281.880 um, 0.530 at the floorplan, 55.4% after routing (8,970 um2 of cells and 54,951 um2 of macros) | passed, 422.820 x 281.880 um, 1,514 pins by the pin order | passed, 422.820 x 281.880 um, 1,514 pins by the pin order | passed, 422.820 x 281.880 um, 0.530 at the floorplan, 55.4% after routing | passed, 422.820 x 281.880 um, 1,514 pins by the pin order |
| signals on M1 to M7 (routing) | M7 | M7 | passed in the sign-off | passed in the sign-off | passed in the sign-off | passed in the sign-off |
| static IR drop per rail (ir) | 3% | 1.61% VDD (11.3 mV at lane 2's buffer), 2.68% VSS (18.8 mV at lane 0's buffer) | 1.61% VDD (11.3 mV), 2.68% VSS (18.8 mV) | 1.61% VDD (11.3 mV), 2.69% VSS (18.8 mV) | 1.61% VDD (11.2 mV), 2.68% VSS (18.8 mV) | 1.67% VDD (11.7 mV), 2.79% VSS (19.6 mV) |
| slew, capacitance, fanout (electrical) | Liberty | 0 pins over, worst slew 275 ps of 320 at SS, capacitance 14.7 of 23.0 fF | 0 pins over, worst slew 275 ps of 320 at SS, capacitance 14.9 of 23.0 fF | 0 pins over, worst slew 275 ps of 320 at SS, capacitance 14.9 of 23.0 fF | 0 pins over, worst slew 261 ps of 320 at SS, capacitance 15.6 of 23.0 fF | 0 pins over, worst slew 282 ps of 320 at SS, capacitance 18.6 of 23.0 fF |
| DRC (drc) | no class beyond a stock block's | passed, 232,174 markers in 18 stock classes not judged, 250 of 1,247 windows, 0 router violations | passed, 234,713 markers in 18 stock classes not judged, 250 of 1,247 windows, 0 router violations | passed, 234,801 markers in 18 stock classes not judged, 250 of 1,247 windows, 0 router violations | passed, 232,968 markers in 18 stock classes not judged, 250 of 1,247 windows, 0 router violations | passed, 0 router violations |
| LVS (lvs) | clean | passed, 0 opens of 66,180 nets, 0 shorts (metal traced to the cells' pins, since the kit has no device deck) | passed, 0 opens of 66,596 nets, 0 shorts | passed, 0 opens of 66,776 nets, 0 shorts | passed, 0 opens of 65,816 nets, 0 shorts | passed, 0 opens of 67,126 nets, 0 shorts |
| power at TT, sustained workload (power) | none | 178.6 mW | 178.6 mW | 178.7 mW | 178.6 mW | 188.7 mW |
| cells (size) | about 50,000 (ceiling 100,000) | 49,989 at synthesis (17 cache entries), 64,679 placed, 8,970 um2 | 9,011 um2 | 9,027 um2 | 50,229 at synthesis, 64,307 placed, 8,931 um2 | 50,140 at synthesis, 9,060 um2 |
| scan chains (`make check-scan-flush`) | 600 flops, one domain each | 20 chains, flush passes, 578 shifts | 20 chains of 123 to 531 flops (chain 10 takes the 17 new flops), one domain each, flush passes, 595 shifts | 20 chains as in 1.1 (no new flop), 123 flops on each lane chain, 513 to 531 on the core chains, flush passes, 595 shifts | 20 chains of 123 to 515 flops, one domain each, flush passes, 579 shifts | 20 chains, flush passes, 579 shifts |
| bench on the RTL (bench) | every run passes | passed | 19 of 19 | 19 of 19 | 19 of 19 | 19 of 19 (at 1.111 ns) |
| coverage (coverage) | 90% of lines and branches | 99.8% lines, 98.9% branches | 99.8% lines, 98.9% branches | 99.80% lines, 98.96% branches | 99.80% lines, 98.96% branches | 99.80% lines, 98.96% branches, on the grade's sources |
| mutants caught (mutants) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 (28 of 30 in the draw `--seed 3`, in a run of its own at 3661952) | 30 of 30, 20 of 20, and the request generator's unit test, added after the release commit, kills the two steer mutants that the bench cannot see (`make eco12-unit-bad`) | 30 of 30, 20 of 20 | 30 of 30, 20 of 20, on the grade's sources |
| gate-level bench on the final netlist | pass | 6 of 6 runs from random starts (`make bench-gates`) | 24 of 24 items (gatesim) | 24 of 24 items (gatesim) | 24 of 24 items (gatesim) | 24 of 24 items (gatesim) |
| equivalence (equiv, rtl) | equal | passed, one of 28,612 compare points (`u_link_rx.check_crc_good`) on 20,000 random cycles | final netlist equal to the patched synthesis and the patched RTL (8,898 of 8,899 registers proved, one on random runs) | final netlist equal to the patched synthesis and the patched RTL (8,898 of 8,899 registers proved, one on random runs) | final netlist equal to the synthesis (8,725 of 8,725 registers) and to the RTL (8,900 of 8,901 registers proved, one on random runs) | final netlist equal to the synthesis and the RTL |
| [frozen] against the base release's final database (frozen) | ports, pins, pin order, outline, placement and clock tree kept, changes within the goals | not applicable | 910 cells added (17 registers, 877 gates, 16 buffers), 494 removed, 0 resized, 0 moved, 2,292 nets routed again, within the goals of `signoff/sedge_iqm_eco.toml` | 253 cells added (253 gates, no register, no buffer), 73 removed, 0 resized, 0 moved, 604 nets routed again, within the goals of `signoff/sedge_iqm_1_2.toml` (279, 279, 26, 0, 837) | not applicable (built from synthesis) | not applicable (built from synthesis) |
| LEF and pin order (`make eco-views`, `make eco12-views`) | equal to the base release's | not applicable | equal to 1.0's byte for byte | equal to 1.1's byte for byte | outline, pins and pin order equal to 1.2's (`make r13-pins`) | pins and pin order equal to 1.2's (`make grade900-pins`) |
| request words decided and sent | every word sent, once, in order | a word lost under L1, which no bench run shows | a word lost under L1, which no bench run shows | all sent, once, in order in every run of the bench with the probe (`make eco12-bench-probes`, development run), and 1.2's bench fails on 1.1's RTL in all nine groups of merged-read cases (`make eco12-bench-bad`) | all sent, once, in order in the relisting runs with the probe (1,212 decided, 1,212 sent) | not run on the grade; its ready FIFO is proven cycle-equal to 1.2's at its ports (`make grade900-compare`) |
| sign-off verdict (`signoff run`) | SIGNOFF PASS at the release bars | `SIGNOFF PASS sedge_iqm: 30 passed; not applicable: frozen, antenna, levels, faults`, at 436c03c on the release run's database | `SIGNOFF PASS sedge_iqm_eco: 31 passed; not applicable: antenna, levels, faults`, in `make signoff` and again with `--release` | `SIGNOFF PASS sedge_iqm_1_2: 31 passed; not applicable: antenna, levels, faults`, with `--release` in `make signoff`, the record unchanged | `SIGNOFF PASS sedge_iqm_1_3: 29 passed; not applicable: lock, frozen, antenna, levels, faults` in the release run's clean clone, which has no lock to compare; 30 passed with the lock on the same database in the development run's `--release` run, after its `--record` run | **not signed off**: `SIGNOFF FAIL sedge_iqm_900: 28 passed; failed: slack, record` |

Runs behind each column, unless a cell names another:

- 1.3: its release run, `make signoff` in a clean clone at 082d72f with 8 threads, whose final database and sign-off figures equal those of the development run at 618fd6b (`runs/release_1_3.rst`). The verdict with the lock compared is the development run's `--release` run in the working checkout.

- 1.0: its release run, `make signoff` in a clean clone at f72bbb5, advanced to 04823f7 before its ECO stage (`runs/release.rst`).
- 1.1: the release run at e115aaa, `make signoff` in a clean clone with 8 threads (`runs/release_1_1.rst`).
- 1.2: the release run at 16ca45e, `make signoff` in a clean clone with 8 threads (`runs/release_1_2.rst`).
- 900 MHz grade: its third run (the ready FIFO's head registered, `grade900/rtl.patch`) at 11c7abf, routed and finished without the ECO stage's repair, which stopped with GRT-0116, with the whole `signoff run` and own checks (`runs/grade900.rst`). Not signed off: setup misses at SS and hold at FF, and the record has no row yet.

The SRAM macros have only a typical Liberty view, derated by 10% at every
corner, and their power is the specification's fixed figure, so every timing,
power and IR-drop figure that involves them is an estimate.

## Documents

- `doc/specification.rst`: the design, its stages, rates, resets, floorplan and clocking, and the 900 MHz grade.
- `doc/interface.rst`: ports, formats, registers and the outcome where requests meet.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: outline, pins, budgets, clocks, resets, power, scan and views for chip integration, and the errata by release.
- `doc/models.rst`: the Murphi models of the queue protocol and state pipeline.
- `release13/`: release 1.3's patches over release 1.2's sources, its build rules and the make rules of its own checks.
- `grade900/`: the 900 MHz grade's build rules, constraint and pin compares, and timing script.
- `runs/`: the table of runs and a record of each run that decided something.
- `runs/history.rst`: how each release run went, the stage times and memory of `make signoff`, and the known limits in full.

## Building and testing

Tools the project needs: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Yosys (with its built-in slang reader), Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, Debian's `rumur` for `make model`, and the `signoff`
command, which is the project's sign-off.

Test command (what CI runs):

    make test

It works on release 1.3's patched copy. It runs the reference model's tests,
`signoff run --only lock,design,bench,coverage,mutants`, the four-state reset
check under Icarus, the relisting and retry runs at full peak and their bad
input on release 1.2's RTL (`make r13-bench-relist r13-bench-relist-bad`,
about 5 minutes together), and the flow through global placement with the
floorplan and scan check on the placed database, its bad input, and `signoff
run --early` on it. CI failed on 3b5d8db after 371 s, since two ORFS synthesis runs raced in one results folder under its parallel make; ORFS now runs with `-j 1` (`flow/flow.mk`). A local `.ci/run` in a clean clone at 082d72f, with an empty HOME, then passed in 1,476 s beside the release run's synthesis and placement of 8 threads (the landing before 1.3's passed CI in 1,328 s).

`make signoff` builds release 1.3 from a clean checkout: synthesis of the
patched copy to GDS and the hand-off views, the whole `signoff run
signoff/sedge_iqm_1_3.toml --release`, and the project's own checks (Gray
buses, skew and insertion, SLVT share, outline, scan flush, the synchronizer
stages, four-state reset, the relisting and retry runs, pins and pin order
against release 1.2's), each with the bad input that it must fail on. The
target fails if any of them fails.

Stage targets:

- Release 1.3 (`release13/release13.mk`): `make r13-src`, then `r13-synth`, `r13-floorplan`, `r13-pdn`, `r13-scan`, `r13-gpl`, `r13-place`, `r13-cts`, `r13-repair`, `r13-grt`, `r13-route`, `r13-eco`, `r13-final`, `r13-gds` and `r13-views`, into `build/r13/flow/`. `make r13-views` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order and Gray-bus report), which the integration notes describe. `make signoff-1.3-run` and `signoff-1.3-checks` are the two halves of the sign-off, and `make r13-sync-stages` the synchronizer check alone.
- The block's rules without the prefix (`make synth` to `make views`) run the same scripts on release 1.0's sources into `build/flow/`.
- `make model` runs the Murphi models (about ten minutes), with 1.2's pipeline model and its release 1.1 variant, which must fail, and 1.3's pipeline model.

All results go to `build/`, which may be a link to a cache folder.

## Status

Closed, with the commit that the figures come from:

- Release 1.3 (082d72f): one `make signoff` in a clean clone with 8 threads ended with exit status 0 in 4 h 47 min, with `SIGNOFF PASS sedge_iqm_1_3: 29 passed; not applicable: lock, frozen, antenna, levels, faults` (the clone has no lock to compare; `signoff lock` in the working checkout passes, 0 of 44 locked files missing or changed) and every own check passing and every bad input failing. Its final database and sign-off figures equal those of the development run at 618fd6b, which gave 30 passed with the lock (`runs/release_1_3.rst`, "Release run", for what was compared).
- Release 1.0 (93fb902): `SIGNOFF PASS sedge_iqm: 30 passed` at the release bars, on the release run's database at 436c03c.
- Release 1.1 (e115aaa): `SIGNOFF PASS sedge_iqm_eco: 31 passed` and 1.0's 30 again, in the release run at e115aaa.
- Release 1.2 (16ca45e): `SIGNOFF PASS sedge_iqm_1_2: 31 passed` and 1.0's and 1.1's again, in the release run at 16ca45e. `make model` runs 1.2's pipeline model clean at 960e864 and finds L1 in the 1.1 variant.
- Specification, interface, design review (a second review of 1.2's request move at 02a9db8 found no failing case), reference model, Murphi models, the RTL at full size and its bench with coverage and every mutant caught, the gate-level bench, the flow from synthesis to GDS with the hand-off views, and every target that the table above gives a figure for.

No sign-off check of any release is open.

Open:

- 900 MHz grade: not signed off. On its third run, with the ready FIFO's head registered by the grade's own RTL patch (proven cycle-equal at the FIFO's ports), setup at SS misses by 26.2 ps on 66 state and pointer bank inputs (the second run missed by 58.0 ps), and hold at FF by 4.4 ps on 9 write-data pins of descriptor bank 1 that the ECO stage's repair would have taken, but that stage stopped with GRT-0116 (congestion in its incremental global route) on both runs that reached it. The state banks' two sides (inputs and reads) sum to -2.7 to +19.0 ps on the extraction, so the next levers are early clocks on the launching flip-flops and shorter merge logic. The misses stand in `signoff/pending` with their figures; no release has a pending row. Every other target of the grade's sign-off and own checks passed on that database, and the grade's release run (`make signoff-900` from a clean checkout) is not made yet (`runs/grade900.rst`).

Known limits, not failures of any check, each explained in `runs/history.rst` or, for release 1.3, in `runs/release_1_3.rst` and the design review's release 1.3 section:

- Release 1.3's relist and retry bounds hold in plain cycles while the block issues and the output drains. A stretch of link operations above their watermark, a held request FIFO or the cache's high-water mark keeps only one reserved scan slot owed, and adds its own length to a pass (R2), and so does `deq_ready` held low with the ready FIFO full.
- Release 1.3 runs the sustained workload at 95.00% of peak against 1.2's 95.14%, since the reserved slot now always goes to the scan.
- The stitch names each synchronizer's scan-link net after its buffer, so the ECO passes read those 65 nets without their inner nodes, and the final stage renames them before the extraction that sign-off reads. The stitch is the right place to name them, which takes a new run from global placement.
- The lock-flag synchronizers of lanes 0 and 3 settle up to 48 ps less than the other bits, since placement does not hold a first stage beside its second stage (R4).
- Release 1.3's pipeline model takes 189 s at four threads (283 s at two), against the five-minute limit of `make model`, and neither model has the issue arbiter, so the owed scan slot is checked by the bench and the review's harness only.
- Releases 1.0 and 1.1 lose a request word when a configuration read merges with a charge of the QUEUE_SELECT queue (L1), which 1.2 fixes.
- Release 1.2's request-word probe runs on the RTL only, and its pipeline model collapses the request generator's stages into one.
- Two mutants of 1.2's steer are out of reach of the block's ports and caught only by the request generator's unit test, and nothing in the block asserts that lane 1 is free at a steer (L8 to L10).
- With a REQ_SIZE minimum of 0, every release can ask for 0 bytes again and again for a queue that then never sends (L7), so a minimum of one byte is a programming rule.
- Release 1.0's bench catches 25 of 30 mutants in the draw `--seed 3`, and three mutants of that draw survive 1.1's bench.
- The ECO scripts repeat a few blocks of the release's flow scripts, the unit test's top repeats the request generator's port list, and the grade's picture and timing scripts repeat the display settings of `flow/picture.tcl` (as `eco/picture.tcl` does) and the shape of the slack loop of `flow/timing_report.tcl`. Release 1.3's pin compare repeats the grade's, its copy rule the shape of `eco/eco.mk`'s, and the synchronizer check the derates of `grade900/settle.tcl` and the clock walk of `flow/stitch.tcl`.
- Setup at SS has 7.6 ps of slack in release 1.0, on a path that rests on the SRAMs' typical-only model.
- The ECO stage routes again the nets that the router split on a gcell line inside a pin (24 on the release run), and its finder reads only preferred access points.
- core_clk's insertion delay at SS is 340.8 ps in release 1.0, 9.2 ps under the 350 ps limit.
- The clock trunk's double spacing is not judged by any check.

## RTL freeze

The RTL was frozen at commit 1a4248a. The three changes made since then are
given with their reasons in the specification, "RTL freeze", and each has a
section in the design review. The 900 MHz grade adds a fourth to its own
sources only (`grade900/rtl.patch`), and release 1.3 two more over release
1.2's sources (`release13/rtl.patch`), given in the same places.
