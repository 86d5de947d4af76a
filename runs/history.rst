Sedge-IQM release history
=========================

Sedge-IQM was handed off as release 1.0 and then changed twice as engineering
changes on the routed layout, releases 1.1 and 1.2. A 900 MHz speed grade of
release 1.2 is being implemented from synthesis. No tag names a release, and
each is named by the commit of its release run, one ``make signoff`` in a
clean clone with an empty build folder. The README gives each release's
figures against the targets, and the run records in this folder give the
tools' own lines.

Releases and their sources
--------------------------

The RTL, constraints and flow scripts of each release are those of its
release run. Release 1.0's sources (``rtl/``, ``constraints/``, ``tb/``,
``design.json``, ``model/``) are kept as released, so that ``make`` still
rebuilds its database exactly. Release 1.1's RTL, bench and model changes are
patches in ``eco/`` that the build applies to a copy under
``build/eco/src``. Release 1.2's patches are in ``eco/1_2/`` and apply over
1.1's in a copy under ``build/eco12/src``.

Since e115aaa the ECO scripts take parameters for 1.2 (base database,
patches, cell prefix), match registers that synthesis renamed, and retry
unproven compares with ``iprove``. Release 1.1's change stage gives the same
output with them, byte for byte. After 1.2's release commit 16ca45e, a
second review of 1.2's request move (02a9db8) and a unit test of its request
generator (c334466) were added, with documents. No file that builds a
release's database changed between 16ca45e and 0113d75.

The 900 MHz grade's scripts in ``grade900/`` run release 1.0's flow scripts
with parameters, on release 1.2's patched sources and the grade's own
constraints.

Release 1.3 is built from synthesis. Its patches in ``release13/`` apply over
1.2's in a copy under ``build/r13/src``, and ``make`` and ``make signoff``
build it with the block's flow scripts, whose scan stitch and clock tree it
changes (a synchronizer's scan link through a buffer of its own, its stage net
don't touch, both stages on one leaf). Since then ``make signoff`` no longer
runs release 1.0's flow and the ECO scripts of 1.1 and 1.2, and CI no longer
runs the function checks of releases 1.0 to 1.2 or the grade's compares. The
scripts stay in the tree. ``make signoff`` at 16ca45e rebuilds releases 1.0
to 1.2 exactly, and ``make signoff-900`` at 8929c03 builds the grade.

Release 1.0
-----------

Release run of 1.0
~~~~~~~~~~~~~~~~~~

Release 1.0's release run is ``make signoff`` from a clean clone at commit
f72bbb5 with an empty build folder, 8 threads, into ``build/flow``. The clone
was advanced to commit 04823f7 before its ECO stage, a change of the ECO
stage's scripts only (``release.rst``). Its routed database is equal, byte
for byte, to the fifth route's. Its whole ``signoff run`` gives 28 passing
checks and two failures, both of the project's files and not of the design.
One was the pending row for slew, under which nothing failed any more, and
the other the record of figures, whose cell area moved by 3.1%. The row is
gone and the record was renewed with ``signoff run --record``, and
``signoff run --release`` on the same database gives SIGNOFF PASS. The
project's own checks all pass on it. The README's figures for release 1.0
come from that run unless a cell names another.

``signoff run --release`` on the release run's database at commit 436c03c
gives ``SIGNOFF PASS sedge_iqm: 30 passed; not applicable: frozen, antenna,
levels, faults``, with nothing open (``release.rst``). Since the release
run, only the pending list, the sign-off record, the four-state reset
bench's scan-bus widths and documents have changed up to commit 93fb902.
Release 1.1 kept every file that builds 1.0's database, and split the parts
of 1.0's sign-off configuration that both releases share into
``signoff/sedge_iqm_common.toml``.

At release 1.0 these were closed: specification, interface, design review
(with the review of the state-pipeline change, no failing case), reference
model and Murphi models (``make model`` passes on the release commit), the
RTL at full size and a twelve-run bench from the specification, with
coverage and all mutants caught, and the gate-level bench on the final
netlist. So were equivalence, crossings, scan flush, Gray buses, SLVT share,
outline goals, DRC, LVS and routing, setup and hold in both modes at every
corner, slew, capacitance and clock-pin slew, static IR drop on both rails,
core_clk's skew and insertion delay by the project's clock check, the flow
from synthesis to GDS with the ECO repair on the routed database, and the
hand-off views.

Figures of earlier routes
~~~~~~~~~~~~~~~~~~~~~~~~~

Four of release 1.0's targets were missed on earlier routes and met on the
release run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Earlier route
     - Release run
   * - core_clk skew, SRAM pins included (``make check-clock-tree``)
     - 80 ps
     - 85.1 ps, third route
     - 44.5 ps (SS)
   * - core_clk insertion delay (``make check-clock-tree``)
     - 350 ps
     - 358.8 ps, third route
     - 340.8 ps (SS)
   * - static IR drop, VDD / VSS (``signoff run``, ir)
     - 3%
     - 11.6% and 14.7%, first route
     - 1.61% and 2.68%
   * - slew, capacitance, fanout (``signoff run``, electrical)
     - Liberty
     - 32 pins over, third route
     - 0 pins over

Known limits of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM macros have only a typical Liberty view, derated by 10% at every
corner, and their power is the specification's fixed figure, so the timing,
power and IR-drop figures that involve them are estimates. The worst setup
path at SS (+7.6 ps) ends at state bank 1's address and is one of them.

- Setup at SS has 7.6 ps of slack, on a path from ``u_dequeue.deq_room``
  into state bank 1's address that rests on the SRAMs' typical-only model.
  Placement puts that flop about 200 um east of the issue logic and the bank
  it feeds, and the ECO stage recovers the path by sizing
  (``fifth_route.rst``).
- The ECO stage routes again the nets whose wire the router split on a gcell
  line inside a pin (24 on the release run), because the router otherwise
  stops on such a pin (DRT-1231, ``fifth_route.rst``). The finder reads only
  each pin's preferred access points.
- core_clk's insertion delay at SS is 340.8 ps, 9.2 ps under the 350 ps
  limit, by the project's clock check.
- The sign-off's routing check holds nets with a non-default rule to the
  LEF's spacing only, so the clock trunk's double spacing is the flow's and
  is not judged by any check.

Release 1.1
-----------

Release run of 1.1
~~~~~~~~~~~~~~~~~~

The release run of 1.1 is one ``make signoff`` in a clean clone at commit
e115aaa with an empty build folder and 8 threads. It rebuilt release 1.0
and its sign-off on the way and ended with exit status 0 in 5 h 30 min
(``release_1_1.rst``). Its databases are equal by MD5 sum to those of the
ECO's development run (``eco.rst``), and every figure of 1.1 in the README
is the release run's. Limits are those of release 1.0.

The run gave ``SIGNOFF PASS sedge_iqm: 30 passed`` for release 1.0 with its
record unchanged and databases equal to 1.0's release run, and ``SIGNOFF
PASS sedge_iqm_eco: 31 passed; not applicable: antenna, levels, faults`` for
1.1. Every own check passed on both final databases, and every bad input
failed as it must. ``signoff run --release`` on the clone's final databases
gives ``SIGNOFF PASS sedge_iqm: 30 passed`` for 1.0 and ``SIGNOFF PASS
sedge_iqm_eco: 31 passed`` for 1.1. CI on the landing of e115aaa, with the
function runs at lower priority, passed in 962 s.

The first release run
~~~~~~~~~~~~~~~~~~~~~

The first release run of 1.1, at 7af5e1c, ended with exit status 1, because
its first attempt at 1.1's detailed route ran out of memory beside 1.0's
sign-off. Commit 06f72dc ordered the route after that sign-off, and the run
at e115aaa ran that order. Against 7af5e1c, commit e115aaa also adds three
directed bench cases (3661952) and lets CI's function runs yield the cores
to its flow (03cd413).

Mutants
~~~~~~~

Release 1.0's bench catches 25 of 30 mutants in the draw ``--seed 3`` (one
short of the bar) and stays as released. Release 1.1's bench has three more
cases for those survivors and catches 28 of 30 in that draw and 30 of 30 in
the sign-off draw. Three mutants of the draw ``--seed 3`` survive it, which
reasoning, not a proof, puts out of reach of the ports (Sedge-IQM
specification, "Verification").

Release 1.2
-----------

Release run of 1.2
~~~~~~~~~~~~~~~~~~

The release run of 1.2 is one ``make signoff`` in a clean clone at commit
16ca45e with an empty build folder and 8 threads. It rebuilt releases 1.0
and 1.1 and their sign-off on the way and ended with exit status 0 in
6 h 21 min (``release_1_2.rst``). Its databases of 1.2 are equal byte for
byte to those of the ECO's development run at 960e864 (``eco_1_2.rst``,
whose ``signoff run --record`` wrote 1.2's row of ``signoff.csv``), and
every figure of 1.2 in the README is the release run's unless a cell names
another. Limits are those of release 1.0.

The run gave ``SIGNOFF PASS sedge_iqm: 30 passed`` for 1.0 and ``SIGNOFF
PASS sedge_iqm_eco: 31 passed`` for 1.1, both at the release bars with their
records unchanged and databases equal to 1.1's release run, and ``SIGNOFF
PASS sedge_iqm_1_2: 31 passed; not applicable: antenna, levels, faults`` for
1.2, whose databases equal its development run's and whose LEF and pin order
equal 1.1's. Every own check passed on all three final databases, every bad
input failed as it must, and 1.2's bench failed on 1.1's RTL in every group
of merged-read cases. ``make model`` runs 1.2's pipeline model clean
(819,791 states, 183 s, at 960e864) and finds L1 in the release 1.1
variant. A second review of 1.2's request move, made after the release
commit, found no failing case of the rule (Sedge-IQM design review,
"Request lane rule at the sizing stage (release 1.2)").

The make signoff chain
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` builds release 1.0 first (synthesis, floorplan, power grid,
scan, placement, clock tree, repair, global and detailed routing, the ECO
stage, fill, extraction, GDS and the hand-off views). Releases 1.1 and 1.2
follow as engineering changes, each on the final database of the release
before it (synthesis of the patched RTL, the functional compare, the change,
its detailed route, the release's ECO stage, final, GDS and views).

A detailed route peaks near 34 GB. In 1.2's development run two sign-off runs
together reached 47.6 GB, past the machine's 47 GB, and the kernel killed a
routing check of one of them. So routes and sign-off runs go one at a time,
with only steps of about 3 GB beside them, and two sign-off runs never run
together. The steps, with the times and the machine's peak used memory of
1.2's release run at 8 threads (``release_1_2.rst``):

.. list-table::
   :header-rows: 1

   * - Step
     - Beside it
     - Time
     - Peak
   * - 1.0 to its views
     -
     - 3 h 10 min
     - 35.6 GB in the ECO stage, 39.1 GB in the detailed route with another clone's function run beside it
   * - 1.0's sign-off run
     - 1.1's change, 1.2's synthesis and compare
     - 27 min
     - 27.4 GB
   * - 1.1's route, repair, final and GDS
     - 1.0's own checks
     - 60 min
     - 34.1 GB
   * - 1.1's views
     - 1.2's change
     - 6 min
     - 5.7 GB
   * - 1.2's route
     - 1.1's own checks
     - 43 min
     - 35.5 GB
   * - 1.1's sign-off run
     - 1.2's repair, final, GDS and views
     - 26 min
     - 25.1 GB
   * - 1.2's sign-off run
     - 1.2's own checks and its bench on 1.1's RTL
     - 29 min
     - 26.3 GB

That is 6 h 21 min in all, with exit status 0.

CI times
~~~~~~~~

On this machine ``.ci/run`` in a clean clone with an empty HOME passed in
1,067 s at 786d8b1. CI passed in 1,112 s on the landing of 16ca45e, and
``.ci/run`` passed locally in 1,042 s at bf00587, with the request
generator's unit test. CI passed in 884 s on the landing of 0113d75.

Known limits of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Releases 1.0 and 1.1 lose a request word when a configuration read merges
  in the state pipeline with the charge of the queue that QUEUE_SELECT names
  and that charge makes a request. The scan sends it again after one or two
  passes (L1 in the Sedge-IQM design review, and "Errata by release" in the
  Sedge-IQM integration notes). Their benches have no run that shows it.
  Release 1.2 fixes it, and its bench run merged_reads fails on 1.1's RTL.
- Release 1.2's request-word probe, which counts the words decided against
  those sent, binds into ``iqm_request_gen`` and so runs on the RTL only
  (``make eco12-bench-probes``). The sign-off bench and the gate-level runs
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
  generator (``make eco12-unit-bad``). Its assertion that lane 1 is free at a
  steer watches the unit test's own traffic, so nothing in the block asserts
  it (L8 to L10 in the Sedge-IQM design review, "Request lane rule at the
  sizing stage (release 1.2)").

Limits of every release
-----------------------

- Every release asks for 0 bytes, again and again, for a queue outside
  backlog mode whose balance a grant leaves at exactly zero when its class's
  REQ_SIZE minimum is 0, and such a queue never sends. The interface
  document makes a minimum of at least one byte a programming rule (L7, in
  the errata list of the Sedge-IQM integration notes). No bench run programs
  a minimum of 0.
- The ECO scripts in ``eco/`` repeat a few blocks of the release's flow
  scripts and rules (locking cells around detailed placement, the split-pin
  wire removal, the picture's display settings, the repair, final and GDS
  rules of ``flow/flow.mk``), because the release's scripts stay as
  released. The unit test's top (``eco/1_2/unit/request_gen_unit.sv``)
  repeats the request generator's port list, since the test drives the
  generator through it.

Pictures
--------

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Run
   * - ``layout_1_2.png``
     - release 1.2's final layout
     - 1.2's development run at 960e864 (``eco_1_2.rst``), equal byte for byte to the release run's picture
   * - ``eco12_cells.png``
     - release 1.2's new cells (green) in the request generator (yellow)
     - 1.2's development run (``eco_1_2.rst``)
   * - ``layout_1_1.png``
     - release 1.1's final layout
     - 1.1's development run (``eco.rst``)
   * - ``eco_cells.png``
     - release 1.1's new cells (green) among the configuration registers (yellow) and the state pipeline (blue)
     - 1.1's development run (``eco.rst``)
   * - ``layout.png``
     - release 1.0's final layout
     - 1.0's release run (``release.rst``)
   * - ``fifth_placement_units.png``
     - placement, with the state pipeline (green), descriptor store (yellow) and lane and link logic (cyan)
     - fifth route (``fifth_route.rst``)
   * - ``placement_units.png``
     - placement, with the state pipeline, descriptor store and lane logic highlighted
     - third route

900 MHz grade
-------------

The grade is release 1.2's function implemented afresh from synthesis with
core_clk at 1,111 ps, with release 1.2's outline, pins and pin order
(Sedge-IQM specification, "900 MHz grade"). ``make signoff-900``
(``grade900/grade900.mk``) builds and signs it off, and its runs are
recorded in ``grade900.rst``. It is not signed off yet.
