Release 1.1 release run
=======================

Run: one ``make signoff`` in a clean clone of the repository at commit
7af5e1c, with an empty build folder and 8 threads, started at 16:27 UTC and
ended at 22:00 (5 h 33 min). The clone was not changed while the run went
on. It built release 1.0 to its hand-off views, ran 1.0's whole ``signoff
run`` and the project's own checks beside the build of release 1.1 on 1.0's
final database, and then ran 1.1's whole ``signoff run`` and the same
checks.

Release 1.0's databases are equal by MD5 sum to those of 1.0's release run
(``release.rst``) at every stage from synthesis to the final database,
except the global-routing database, whose bytes differ here as they did in
1.0's release run, while the detailed route made from it is equal. The two GDS files differ only in
their library and structure date records (one BGNLIB and 208 BGNSTR
records, compared record by record), and the abstract LEF is equal. Release
1.1's databases are equal by MD5 sum to those of the development run in
``eco.rst`` (synthesis, changed registers, boundary slack, the change's
edits, the routed, repaired and final databases).

One stage was killed
--------------------

The first attempt at release 1.1's detailed route ran beside release 1.0's
sign-off, and the kernel's out-of-memory killer stopped it in its first routing iteration:

.. code-block:: text

   Out of memory: Killed process 13459 (openroad.bin) total-vm:31482996kB, anon-rss:30358048kB
   make[2]: *** [flow/stage.mk:16: stage] Killed
   make[1]: *** [eco/eco.mk:126: build/eco/flow/10_route.odb] Error 2

The route peaks near 34 GB (33.7 GB in the development run), and the
machine has 47 GB. Just after the kill, 1.0's sign-off still held 11 GB.
The first sub-make runs with ``-k``, so 1.0's
sign-off and checks went on to the end. The second sub-make, for 1.1's
sign-off, found the routed database missing and ran the route again, alone,
and everything after it passed. ``make signoff`` therefore ended with exit
status 1, for the killed attempt only. Commit 06f72dc makes the route wait
for 1.0's sign-off (only the ECO's synthesis, compare and change stages run
beside it). That order has not run as a whole yet.

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Result
   * - 1.0 synthesis to global placement
     - 16:44
     - 49,989 cells at synthesis
   * - 1.0 placement, tree, repair
     - 17:03
     -
   * - 1.0 global routing
     - 17:23
     - no overflow
   * - 1.0 detailed routing
     - 18:28
     - 0 violations
   * - 1.0 ECO stage
     - 19:20
     - 67 cells resized, 42 pin swaps, 3 hold buffers (as in 1.0's release run)
   * - 1.0 final, GDS, views
     - 19:33
     - setup +7.6 ps, hold +5.9 ps on the final extraction
   * - 1.0 whole ``signoff run``
     - 19:58
     - ``SIGNOFF PASS sedge_iqm: 30 passed``
   * - 1.0 own checks and their bad inputs
     - 20:05
     - all passed
   * - 1.1 synthesis, compare, boundary slack, change
     - 19:40
     - 33 registers changed or new; 910 cells in, 494 out
   * - 1.1 first detailed route
     - 19:48
     - killed (above)
   * - 1.1 detailed route, again
     - 20:56
     - 0 violations
   * - 1.1 repair, final, GDS
     - 21:02
     - setup +8.5 ps, hold +5.9 ps; nothing to repair
   * - 1.1 views
     - 21:13
     - LEF and pin order equal to 1.0's
   * - 1.1 whole ``signoff run``
     - 21:45
     - ``SIGNOFF PASS sedge_iqm_eco: 31 passed``
   * - 1.1 own checks and their bad inputs
     - 22:00
     - all passed; ``make signoff`` ended with exit status 1 (the killed route)

Sign-off
--------

Release 1.0's whole ``signoff run`` in this run ended ``SIGNOFF PASS
sedge_iqm: 30 passed; not applicable: frozen, antenna, levels, faults``, with
every figure within its record (``record``: 19 of 19 items) and setup and
hold of +7.6 ps and +5.9 ps, as in 1.0's release run. Its own checks passed
as in ``release.rst`` (core_clk skew 44.5 ps and insertion 340.8 ps at SS,
SLVT 9.17%, 578 scan shifts), and every bad input failed as it must.

Release 1.1's whole ``signoff run`` ended:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 221 s
   PASS  slack        36 of 36 items passed, 354 s
   PASS  drc          3 of 3 items passed, 1897 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=9011 wire_length_um=6.6802e+05 power_mw=178.64 period_ns=1.176 setup_slack_ns=0.008504 hold_slack_ns=0.005924 ...
   SIGNOFF PASS sedge_iqm_eco: 31 passed; not applicable: antenna, levels, faults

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

The abstract LEF and the pin order of 1.1's views equal 1.0's (``cmp`` in
``make eco-views``: ``eco: the ECO's LEF and pin order equal release
1.0's``). The four-state reset check passed on the patched RTL, and every
bad input of 1.1's checks failed as it must, the functional compare's among
them (a patched netlist with one gate altered must show registers changed
beyond the ECO's 33, and showed 1,738 more).

Release verdicts
----------------

``signoff run --release -j 4``, each into its own folder, in the release
run's clone at 7af5e1c on its final databases, once each release's sign-off
in the run had ended:

.. code-block:: text

   signoff run signoff/sedge_iqm.toml --release
   SIGNOFF PASS sedge_iqm: 30 passed; not applicable: frozen, antenna, levels, faults

.. code-block:: text

   signoff run signoff/sedge_iqm_eco.toml --release
   SIGNOFF PASS sedge_iqm_eco: 31 passed; not applicable: antenna, levels, faults

Not run in this run: ``make bench-cache``, ``make bench-relist``, ``make
bench-gates`` and ``make model`` on the patched copy, as in ``eco.rst``.
The bench cases added after 7af5e1c (commit 3661952) are not part of this
run; ``signoff run signoff/sedge_iqm_eco.toml --only
lock,design,bench,coverage,mutants`` on them gave 30 of 30 and 20 of 20
mutants, 99.80% of lines and 98.92% of branches, and 28 of 30 in the draw
``--seed 3``, and CI runs them on every landing.
