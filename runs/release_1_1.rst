Release 1.1 release run
=======================

Run: one ``make signoff`` in a clean clone of the repository at commit
e115aaa, with an empty build folder and 8 threads, started at 22:53 UTC on
25 December 2026 and ended at 04:24 on 26 December (5 h 30 min), with exit
status 0. The clone was not changed while the run went on. It built
release 1.0 to its hand-off views, ran 1.0's whole ``signoff run`` and the
project's own checks beside the first stages of release 1.1 on 1.0's final
database (synthesis, compare, boundary slack, the change's edits), then
1.1's detailed route alone, and then the rest of 1.1, its whole ``signoff
run`` and the same checks. This is the order of commit 06f72dc, run as a
whole for the first time; nothing was killed or run twice. The kernel log
holds no out-of-memory kill since the earlier run's (below), and 1.1's
detailed route reported a peak of 34,054 MB.

Release 1.0's databases are equal by MD5 sum to those of 1.0's release run
(``release.rst``) and of the earlier run at 7af5e1c at every stage from
synthesis to the final database, except the global-routing database, whose
bytes differ as they did before, while the detailed route made from it is
equal. The final extraction differs from the earlier run's only in its
``*DATE`` line, and the abstract LEF is equal; the same holds for 1.1's
final extraction. The GDS files were not compared record by record in this
run. Release 1.1's databases (synthesis, the change's start, routed,
repaired and final) are equal by MD5 sum to those of the earlier run and of
the ECO's development run in ``eco.rst``, and 1.1's abstract LEF equals
1.0's (``cmp`` in ``make eco-views``: ``eco: the ECO's LEF and pin order
equal release 1.0's``).

What changed from the earlier run's commit 7af5e1c to e115aaa: release
1.1's bench gained three directed cases (3661952), ``make signoff`` runs
1.1's route after 1.0's sign-off (06f72dc), CI's function runs take nice 10
(03cd413), and documents. No RTL, constraint or flow script of either
release changed.

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Result
   * - 1.0 synthesis to global placement
     - 23:11
     - 49,989 cells at synthesis
   * - 1.0 placement, tree, repair
     - 23:31
     -
   * - 1.0 global routing
     - 23:50
     - no overflow
   * - 1.0 detailed routing
     - 01:01
     - 0 violations
   * - 1.0 ECO stage
     - 01:52
     - 67 cells resized, 42 pin swaps, 3 hold buffers (database equal to 1.0's release run)
   * - 1.0 final, GDS, views
     - 02:04
     - setup +7.6 ps, hold +5.9 ps on the final extraction
   * - 1.1 synthesis, compare, boundary slack, change (beside 1.0's sign-off)
     - 02:11
     - 33 registers changed or new; 910 cells in, 494 out
   * - 1.0 whole ``signoff run``
     - 02:28
     - ``SIGNOFF PASS sedge_iqm: 30 passed``
   * - 1.0 own checks, their bad inputs, four-state reset
     - 02:35
     - all passed
   * - 1.1 detailed route, alone
     - 03:24
     - 0 violations; peak 34,054 MB
   * - 1.1 repair, final, GDS
     - 03:30
     - setup +8.5 ps, hold +5.9 ps; nothing to repair
   * - 1.1 views
     - 03:41
     - LEF and pin order equal to 1.0's
   * - 1.1 whole ``signoff run``
     - 04:09
     - ``SIGNOFF PASS sedge_iqm_eco: 31 passed``
   * - 1.1 own checks, their bad inputs, four-state reset
     - 04:24
     - all passed; ``make signoff`` ended with exit status 0

Sign-off
--------

Release 1.0's whole ``signoff run`` in this run ended ``SIGNOFF PASS
sedge_iqm: 30 passed; not applicable: frozen, antenna, levels, faults``, with
every figure within its record (``record``: 19 of 19 items) and setup and
hold of +7.6 ps and +5.9 ps, as in 1.0's release run. Its own checks passed
as in ``release.rst`` (core_clk skew 44.5 ps and insertion 340.8 ps at SS,
SLVT 9.17%, 578 scan shifts, Gray buses passed), and every bad input failed
as it must.

Release 1.1's whole ``signoff run`` ended:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 210 s
   PASS  bench        19 of 19 items passed, 249 s
   PASS  slack        36 of 36 items passed, 352 s
   PASS  gatesim      24 of 24 items passed, 670 s
   PASS  mutants      2 of 2 items passed, 1354 s
   PASS  drc          3 of 3 items passed, 1657 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=9011 wire_length_um=6.6802e+05 power_mw=178.64 period_ns=1.176 setup_slack_ns=0.008504 hold_slack_ns=0.005924 ...
   SIGNOFF PASS sedge_iqm_eco: 31 passed; not applicable: antenna, levels, faults

Every figure of 1.1's report (``report.json``, compared key by key) equals
the earlier run's, except the bench's simulation time, the share of a run
in which the bench holds core_rst_n low (0.0119 to 0.179%, was 0.0171 to
0.179%), and the names of the two bench items that now run the new cases
(``run/test=lane_limits,lane_faults`` and
``run/test=hazards,paused_listing``, at gate level too). Input hashes differ
for the patched bench and its ``design.json`` (the two test lists), the
synthesized netlist (its source attributes name the build folder) and the
GDS (its date records).

.. list-table:: Release 1.1 figures of this run
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func SS / TT / FF (ps)
     - +8.5 / +189.0 / +263.3
   * - setup, shift SS / TT / FF (ps)
     - +511.2 / +599.0 / +646.2
   * - hold, func and shift, SS / TT / FF (ps)
     - +28.4 / +16.7 / +5.9
   * - [frozen]: cells added, removed, resized, moved; nets routed again
     - 910, 494, 0, 0; 2,292 (goals 983, 983, 89, 0; 2,950)
   * - [frozen]: ports, pins, pin order, outline, placement, clock tree
     - 0 changes each, with 494 placement and 17 clock-tree changes under ``except``
   * - DRC
     - passed; 234,713 markers in 18 stock classes not judged; 250 of 1,247 windows
   * - LVS
     - passed; 0 opens of 66,596 nets, 0 shorts
   * - static IR drop, VDD / VSS
     - 1.61% (11.3 mV) / 2.68% (18.8 mV)
   * - core_clk skew / insertion, SS and FF (ps)
     - 44.1 / 340.5 and 31.3 / 231.8
   * - lane clocks, skew / insertion at most (ps)
     - 26.6 / 99.0 (rx_clk1 at SS)
   * - Gray buses, spread / latest bit (ps)
     - 52.3 / 429.4, passed
   * - SLVT share of the logic cells
     - 9.36%
   * - scan chains
     - 20, of 123 (lanes) and 513 to 531 flops (core_clk, chain 10 the longest); flush passed in 595 shifts
   * - outline
     - 422.820 x 281.880 um, 1,514 pins by the pin order
   * - power at TT, cell area
     - 178.6 mW, 9,011 um2

The four-state reset check passed on the patched RTL, and every bad input
of 1.1's checks failed as it must, the functional compare's among them (a
patched netlist with one gate altered must show registers changed beyond
the ECO's 33, and showed 1,738 more).

Release verdicts
----------------

``signoff run --release -j 4``, each into its own folder, in the release
run's clone at e115aaa on its final databases. Release 1.0's started once
1.1's detailed route had ended (03:24) and ran beside 1.1's final stages and
sign-off to 04:11; 1.1's started at 04:03, in the last minutes of 1.1's own
sign-off in the run, and ran beside 1.1's own checks to 04:56:

.. code-block:: text

   signoff run signoff/sedge_iqm.toml --release
   SIGNOFF PASS sedge_iqm: 30 passed; not applicable: frozen, antenna, levels, faults

.. code-block:: text

   signoff run signoff/sedge_iqm_eco.toml --release
   SIGNOFF PASS sedge_iqm_eco: 31 passed; not applicable: antenna, levels, faults

Not run in this run: ``make bench-cache``, ``make bench-relist``, ``make
bench-gates`` and ``make model`` on the patched copy, as in ``eco.rst``.

The earlier run at 7af5e1c
--------------------------

A first release run, one ``make signoff`` in a clean clone at commit 7af5e1c
(16:27 to 22:00 UTC on 25 December, 5 h 33 min), gave the same verdicts and,
apart from the bench's (above), the same figures, but ended with exit status
1. Its first attempt at 1.1's detailed route ran beside release 1.0's
sign-off, and the kernel's out-of-memory killer stopped it in its first
routing iteration:

.. code-block:: text

   Out of memory: Killed process 13459 (openroad.bin) total-vm:31482996kB, anon-rss:30358048kB
   make[2]: *** [flow/stage.mk:16: stage] Killed
   make[1]: *** [eco/eco.mk:126: build/eco/flow/10_route.odb] Error 2

The route peaks near 34 GB, the machine has 47 GB, and just after the kill
1.0's sign-off still held 11 GB. The first sub-make ran with ``-k``, so
1.0's sign-off and checks went on to the end, and the second sub-make ran
the route again, alone, before 1.1's sign-off. Commit 06f72dc made the route
wait for 1.0's sign-off, the order of the run above. That run's
``signoff run --release`` gave ``SIGNOFF PASS sedge_iqm: 30 passed`` and
``SIGNOFF PASS sedge_iqm_eco: 31 passed`` on its databases, and its bench
did not hold the cases of 3661952.
