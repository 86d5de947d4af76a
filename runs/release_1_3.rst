Release 1.3
===========

Release 1.3 is release 1.2's function with the scan's reserved slot kept at
full load and no cell between the two stages of any synchronizer, built
afresh from synthesis (Sedge-IQM specification, Issue arbiter, Ready FIFO,
Scan and Crossings). Its patches in ``release13/`` apply over 1.2's in
``build/r13/src``, and the block's flow scripts lay it out in
``build/r13/flow``.

Release run
-----------

Run: one ``make signoff`` in a clean clone at commit 082d72f, with an empty
build folder and 8 threads, started at 19:52 UTC and ended with exit status 0
at 00:38 UTC the next day (4 h 47 min). The clone's build folder lay inside
the clone. For its first 25 minutes, a local ``.ci/run`` in another clean
clone ran beside it.

It built release 1.3 from synthesis to the hand-off views and ran ``signoff
run signoff/sedge_iqm_1_3.toml --release`` and ``make signoff-1.3-checks``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 466 s
   PASS  gatesim      24 of 24 items passed, 961 s
   PASS  drc          3 of 3 items passed, 1649 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sedge_iqm_1_3: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock is not applicable in the clone, which has no locked files beside
it to compare; ``signoff lock`` in the working checkout gave ``LOCK PASS``
(0 of 44 locked files missing or changed). Every own check passed and every
bad input failed as it must, with the figures of the development run's
checks below. ``runs/release_1_3/release_run.txt`` holds the verdict lines
of the sign-off run and of the own checks, copied from the run's output.

Each database that the run made, from ``1_synth.odb`` to ``12_final.odb``
with both ECO passes, is equal byte for byte to the development run's, but
for the global route's (``9_grt.odb``), which differs in 180 bytes of 90.6 MB
while its DEF, its route guides (in order) and its log are equal; the
detailed route that read it gave the same database. The
synthesized netlist differs only in its ``src`` attributes, which name the
sources' paths; the final SPEF and the views' SPEF files only in their
``*DATE`` line; the GDS in its time stamps, and KLayout's layout compare finds
the two GDS files equal (208 cells). The LEF, Liberty, netlist, SDC, pin
order and Gray-bus report are equal byte for byte. Of the 119 figures of the
sign-off report, only the RTL simulation's time differs (4.05 s against
3.87 s). Every figure of release 1.3 below is thus the release run's as
well.

.. list-table:: Release run, the time at which each stage's database was written (UTC)
   :header-rows: 1

   * - Stage
     - Written
   * - synthesis
     - 19:54
   * - floorplan, power grid, scan
     - 19:55, 20:00, 20:01
   * - global placement and stitch, placement
     - 20:13, 20:15
   * - tree, repair
     - 20:17, 20:26
   * - global route and repair
     - 20:49
   * - detailed route
     - 21:52
   * - first ECO pass
     - 23:07
   * - second ECO pass, final
     - 23:58, 23:59
   * - views, sign-off and own checks
     - done at 00:38

Development run
---------------

Run: the stage targets of ``release13/release13.mk`` in the working
checkout, 8 threads, at commit 36a2ed7 for the stages up to the first ECO pass (the run began before that commit, from the same files) and 618fd6b for the second ECO pass, the final stage and the views: ``make r13-grt``, then ``make
r13-views``, then ``make signoff-1.3 R13_SIGNOFF_FLAGS="--release --record"``.
The sources and flow scripts are those of the commit. The function checks ran
on the same copy beside the flow (``signoff run --only
lock,design,bench,coverage,mutants``, the relisting runs, the four-state
reset).

An earlier pass of the same flow on the first form of the RTL change, which
the design review's R1 mended (the reserved SCAN issued at any fill), reached
global routing with +10.1 ps and was stopped there, since its RTL was
superseded.

.. list-table:: core_clk, setup at SS and hold at FF (ps)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Note
   * - placement, ideal clocks
     - -12.3, 34 endpoints
     - not judged
     - 63,336 um2, 55%
   * - tree and repair
     - +32.5
     - +12.7
     - 8,665 hold buffers; 19 of 65 first stages moved to their second stage's leaf
   * - global route, before repair
     - -15.2, 54 endpoints
     - +7.6
     - no overflow, 9.68% of the resources
   * - global route and repair
     - +13.8
     - +10.3
     - 64,294 um2
   * - detailed route, extracted
     - -23.3, 116 endpoints
     - -8.3
     - 0 violations, 65 min, router peak 33.1 GB
   * - ECO repair (estimate on the extraction)
     - +18.3
     - +5.6
     - 115 cells resized, 61 pin swaps, 13 hold buffers, 410 nets routed again
   * - final after the first ECO pass, extracted
     - -6.0, 8 endpoints, TNS -30.1
     - +1.4
     - every miss into pointer bank 0's write data from the ready FIFO's counts
   * - second ECO pass (estimate on the extraction)
     - +20.4
     - +5.6
     - 26 cells resized, 35 pin swaps, 127 nets routed again, 0 violations, 47 min
   * - final, extracted
     - +3.5, sign-off +3.5 (TT +199.0, FF +275.1)
     - +1.4 (SS +20.3, TT +15.5)
     - 0 router violations, 8,931 um2 of cells, 64,307 placed cells

The first ECO pass met its 20 ps margin on its own estimate, which takes the
extraction for the nets it leaves alone and placement estimates for the 410
nets that it changes, and the route after it took back 24 ps. The worst path
runs from ``u_ready_fifo.word_count[5]`` through the FIFO's head select and
the pointer row into ``u_state_pipe.u_pointer_bank0`` write data, with a
BUFx12f driving a channel wire for 119.7 ps. The flow now runs a second ECO
pass on the first one's database and a fresh extraction (``11_eco2``), which
passes its input on unchanged when nothing misses.

The first final extraction also showed that the SPEF reader dropped the
inner nodes of the 65 scan-link nets (STA-1652, 1,001 warnings), because the
stitch names each of them after its buffer and SPEF writes a net's nodes as
net:N and an instance's pins as inst:pin. The final stage now renames a net
that shares an instance's name before the extraction. The two ECO passes
read their extractions with those 65 nets short of their inner nodes, which
touches only the scan inputs of the synchronizers' second stages.

Sign-off
--------

``signoff run signoff/sedge_iqm_1_3.toml --record`` on the final database
wrote 17 figures to ``runs/signoff.csv`` and gave ``SIGNOFF PASS
sedge_iqm_1_3: 29 passed; not applicable: frozen, antenna, levels, faults,
record``. The run at the release bars on the same database, ``signoff run
signoff/sedge_iqm_1_3.toml --release``, gave ``SIGNOFF PASS sedge_iqm_1_3: 30 passed; not applicable: frozen, antenna, levels, faults``, the record within its tolerance (19 of 19 items).

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          0 router violations, 232968 markers in 18 stock rules not judged
   PASS  lvs          0 of 65816 nets open, 0 shorts
   PASS  ir           VDD 1.606 %, 11.2 mV; VSS 2.6811 %, 18.8 mV
   PASS  crossings    65 crossings
   PASS  gatesim      24 of 24 items passed
   figures: setup_slack_ns=0.003492 hold_slack_ns=0.001443 cell_area_um2=8931.1 power_mw=178.56

The project's own checks, ``make signoff-1.3-checks`` on the same database,
all passed, and each bad input failed as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad input
   * - Gray buses
     - 8 buses of 6 bits, spread 20.0 ps at most, latest bit 406.4 ps
     - a 0 ps spread limit fails
   * - skew and insertion
     - core_clk 46.4 / 337.5 ps at SS, 38.2 / 236.2 ps at FF, lane clocks at most 19.6 / 91.0 ps
     - a 0 ps skew limit fails
   * - SLVT share
     - 8.77% of the logic cells
     - a 0% limit fails
   * - outline
     - 422.820 x 281.880 um, aspect 1.5000, utilization 0.530
     - a die 20 um wider fails
   * - scan flush
     - 20 chains, 579 shifts
     - a flop without scan enable, and a stitch report one flop long, fail
   * - hand-off views
     - SDC compare and abstract check pass
     - an SDC without scan_en's case analysis, and an abstract without one VDD strap, fail
   * - pins against release 1.2's
     - outline and 1,516 pins in order equal, pin order file equal
     - core_clk's pin moved by one track fails
   * - synchronizer stages
     - 65 of 65 bits direct and on one leaf, write-pointer bits 1,081.4 to 1,087.8 ps, read-pointer bits 1,143.6 to 1,153.4 ps, four write-pointer buses 1,670 years, four read-pointer buses 23,900 years
     - a buffer between one bit's stages, and that bit's first stage on another leaf, fail
   * - four-state reset
     - 4,414 cycles judged, no control output unknown
     - not run on a bad input here
   * - relisting and retry at full peak
     - relist 349,952 cycles, retry 599,913 cycles, both at about 96.9% of peak
     - release 1.2's RTL: 13 of 600 queues not served, 9 of 64 retries late

The checks' reports of the development run are in ``runs/release_1_3/``: ``sync_stages.txt`` (every synchronizer bit), ``clock_tree.txt``, ``gray_bus_summary.txt`` and ``final_setup.txt`` (the final stage's slack by clock group).

Not run in either run: the Murphi models (``make r13-model`` ran on the
same copy, 283 s at two threads and 189 s at four).

