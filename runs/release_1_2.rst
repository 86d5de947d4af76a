Release 1.2 release run
=======================

Run: one ``make signoff`` in a clean clone of the repository at commit
16ca45e, with an empty build folder and 8 threads, started at 10:54 UTC on
26 December 2026 and ended at 17:15 (6 h 21 min), with exit status 0. The
clone was not changed while the run went on. It built release 1.0 to its
hand-off views, then release 1.1 on 1.0's final database and release 1.2 on
1.1's, and ran the whole ``signoff run`` of each at the release bars
(``--release``) with the project's own checks and their bad inputs, in the
order of ``make signoff``: routes and sign-off runs one at a time, with only
smaller steps beside them. This order ran whole for the first time here.
Nothing was killed or run twice, and the kernel log holds no out-of-memory
kill during the run. The machine's used memory, sampled every 5 s, peaked at
39.1 GB in 1.0's detailed route (32,405 MB in the router's own count) while
a function run of another clone (``make eco12-function``, for the unit test
added after this commit) ran beside it. The run's own steps peaked at 35.6 GB
(1.0's ECO stage, whose route reported 34,862 MB) and 35.5 GB (1.2's route
with 1.1's own checks beside it).

Release 1.0's databases are equal byte for byte (``cmp``) to those of 1.1's release run
(``release_1_1.rst``) at every stage from synthesis to the final database,
except the global-routing database, whose bytes differ as they did before,
while the detailed route made from it is equal. Its abstract LEF, pin order,
netlist and both constraint files are equal, and the three extractions
differ only in their ``*DATE`` lines. The same holds for release 1.1: its
synthesis, the change's start, the routed, repaired and final databases, its
LEF, pin order and netlist are equal to 1.1's release run. Release 1.2's
synthesis, the change's start, the routed, repaired and final databases, its
LEF and netlist are equal to those of 1.2's development run at 960e864
(``eco_1_2.rst``), its extractions differ only in their dates, and its LEF
and pin order equal 1.1's (``make eco12-views``: ``eco: the ECO's LEF and
pin order equal release 1.1's``). The layout pictures of 1.2 are equal to
the development run's byte for byte. The GDS files were not
compared record by record.

What changed from 1.1's release commit e115aaa to 16ca45e: release 1.2's
patches, bench, model and sign-off configuration, the ECO scripts with
parameters (release 1.1's change stage gives byte-equal output with them),
``make signoff`` for three releases, the ECO stage's copied database touched
after the copy, and documents. No RTL, constraint or flow script of
release 1.0 or 1.1 changed.

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Result
   * - 1.0 synthesis to global placement
     - 11:09
     - 49,989 cells at synthesis
   * - 1.0 placement, tree, repair
     - 11:26
     -
   * - 1.0 global routing
     - 11:46
     - no overflow
   * - 1.0 detailed routing
     - 12:53
     - 0 violations
   * - 1.0 ECO stage
     - 13:49
     - database equal to 1.0's release run
   * - 1.0 final, GDS, views
     - 14:04
     - setup +7.6 ps, hold +5.9 ps on the final extraction
   * - 1.1 synthesis, compare, boundary slack, change; 1.2 synthesis and compare (beside 1.0's sign-off)
     - 14:17
     - 1.1: 33 registers changed or new, 910 cells in; 1.2: 73 registers changed
   * - 1.0 whole ``signoff run --release``
     - 14:31
     - ``SIGNOFF PASS sedge_iqm: 30 passed``
   * - 1.0 own checks, their bad inputs, four-state reset
     - 14:41
     - all passed
   * - 1.1 detailed route (beside 1.0's checks, then alone)
     - 15:24
     - 0 violations; peak 33,294 MB
   * - 1.1 repair, final, GDS
     - 15:30
     - setup +8.5 ps, hold +5.9 ps; nothing to repair
   * - 1.1 views; 1.2 change (beside it)
     - 15:37
     - LEF and pin order equal to 1.0's; 1.2: 253 gates added, 73 removed
   * - 1.1 own checks, their bad inputs, four-state reset
     - 15:56
     - all passed
   * - 1.2 detailed route (beside 1.1's own checks)
     - 16:20
     - 0 violations; peak 33,488 MB
   * - 1.2 repair, final, GDS
     - 16:26
     - setup +8.5 ps, hold +5.9 ps; nothing to repair
   * - 1.1 whole ``signoff run --release``; 1.2 views (beside it)
     - 16:47
     - ``SIGNOFF PASS sedge_iqm_eco: 31 passed``; 1.2's LEF and pin order equal to 1.1's
   * - 1.2 own checks, their bad inputs, its bench on 1.1's RTL, four-state reset
     - 17:05
     - all passed; every bad input failed as it must
   * - 1.2 whole ``signoff run --release``
     - 17:15
     - ``SIGNOFF PASS sedge_iqm_1_2: 31 passed``; ``make signoff`` ended with exit status 0

Sign-off
--------

The three whole ``signoff run --release`` of this run ended:

.. code-block:: text

   SIGNOFF PASS sedge_iqm: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sedge_iqm_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS sedge_iqm_1_2: 31 passed; not applicable: antenna, levels, faults

Each report was compared key by key with its reference: 1.0's and 1.1's with
the ``--release`` runs on the databases of 1.1's release run, and 1.2's with
the ``--release`` run of its development run. Every figure is equal except
the bench's RTL simulation time, and every item's text is equal apart from
the build folder's path and the lock's count of files (38 locked files, 34
before 1.2's were added). The records of 1.0 and 1.1 are unchanged and each
record check passed 19 of 19 items, 1.2's too. The own checks of all three
releases passed, and each of their bad inputs failed as it must.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 149 s
   PASS  slack        36 of 36 items passed, 513 s
   PASS  drc          3 of 3 items passed, 1695 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=9027.1 ... setup_slack_ns=0.008532 hold_slack_ns=0.005937 ...
   SIGNOFF PASS sedge_iqm_1_2: 31 passed; not applicable: antenna, levels, faults

.. list-table:: Release 1.2 figures of this run
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func SS / TT / FF (ps)
     - +8.5 / +189.2 / +263.8
   * - setup, shift SS / TT / FF (ps)
     - +510.6 / +599.0 / +646.4
   * - hold, func and shift, SS / TT / FF (ps)
     - +28.1 / +16.7 / +5.9
   * - [frozen]: cells added, removed, resized, moved; nets routed again
     - 253, 73, 0, 0; 604 (goals 279, 279, 26, 0; 837)
   * - [frozen]: ports, pins, pin order, outline, placement, clock tree
     - 0 changes each, with the 73 removed gates under ``except``
   * - DRC
     - passed; 234,801 markers in 18 stock classes not judged; 250 of 1,247 windows; 0 router violations
   * - LVS
     - passed; 0 opens of 66,776 nets, 0 shorts
   * - static IR drop, VDD / VSS
     - 1.61% (11.3 mV) / 2.69% (18.8 mV)
   * - core_clk skew / insertion, SS and FF (ps)
     - 43.9 / 340.4 and 31.3 / 231.8
   * - lane clocks, skew / insertion at SS (ps)
     - rx_clk0 18.8 / 88.8, rx_clk1 26.6 / 99.0, rx_clk2 19.6 / 92.6, rx_clk3 17.1 / 95.6
   * - lane clocks, skew / insertion at FF (ps)
     - rx_clk0 15.6 / 58.5, rx_clk1 25.0 / 68.9, rx_clk2 17.1 / 63.4, rx_clk3 14.2 / 63.5
   * - clock-pin slew at TT
     - 51.7 ps, 0 of 8,723 pins over
   * - Gray buses, spread / latest bit (ps)
     - 52.3 / 429.6, 8 buses of 6 bits, passed
   * - SLVT share of the logic cells
     - 9.44%
   * - scan chains
     - 20, as 1.1's: 123 flops on each lane chain, 513 to 531 on the core chains (chain 10 the longest); flush passed in 595 shifts
   * - equivalence
     - final netlist equal to the patched synthesis (8,723 of 8,723 registers) and to the patched RTL (8,898 of 8,899 registers proved, one on random runs)
   * - bench, coverage, mutants
     - 12 of 12 runs; 99.80% lines, 98.96% branches; 30 of 30 and 20 of 20 mutants; gate level 24 of 24
   * - throughput, one bank, latency
     - 95.14%, 63.80%, 8 cycles
   * - power at TT, cell area
     - 178.7 mW, 9,027 um2

The merged-read cases of 1.2's bench failed on 1.1's RTL in all nine groups,
and the request-word count found a word decided and never sent, as ``make
eco12-bench-bad`` requires. The functional compare's bad input showed 1,327
more changed registers for one altered gate of 1.2's patched netlist (1,738
for 1.1's). The four-state reset check passed on 1.2's patched RTL with
4,414 cycles judged.

Not run in this run: ``make bench-relist``, ``make bench-cache`` and ``make
bench-gates`` on the patched copies, ``make model`` and the request
generator's unit test, which came after this commit (it runs in CI).

Stage times against the plan
----------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Beside it
     - Planned
     - This run
     - Peak used memory
   * - 1.0 to its views
     -
     - 3 h 11 min
     - 3 h 10 min
     - 39.1 GB (35.6 GB without the other clone's run)
   * - 1.0's sign-off run
     - 1.1's change, 1.2's synthesis and compare
     - 24 min
     - 27 min
     - 27.4 GB
   * - 1.1's route, repair, final, GDS
     - 1.0's own checks
     - 55 min
     - 60 min
     - 34.1 GB
   * - 1.1's views
     - 1.2's change
     - 11 min
     - 6 min
     - 5.7 GB
   * - 1.2's route
     - 1.1's own checks
     - 46 min
     - 43 min
     - 35.5 GB
   * - 1.1's sign-off run
     - 1.2's repair, final, GDS, views
     - 28 min
     - 26 min
     - 25.1 GB
   * - 1.2's sign-off run
     - 1.2's own checks, its bench on 1.1's RTL
     - 29 min
     - 29 min
     - 26.3 GB
