900 MHz grade
=============

The grade is release 1.2's function built afresh from synthesis with
core_clk at 1,111 ps (Sedge-IQM specification, "900 MHz grade"). Its rules
are in ``grade900/grade900.mk``. They run release 1.0's flow scripts on
``build/grade900/flow`` with release 1.2's patched sources, the grade's
constraints ``constraints/func_900.sdc`` and the grade's settings. Every run
below is at 8 threads.

Release 1.2 against the grade's constraints
-------------------------------------------

Run: ``make grade900-evidence`` at commit 85ccd54, on release 1.2's final
database and release 1.0's placed database from the release run of 1.2 at
16ca45e, each mode and corner in an openroad session of its own, with the
extraction and propagated clocks for the final database and the placement
estimate and ideal clocks for the placed one. Worst slack, total negative
slack and failing endpoints:

.. list-table::
   :header-rows: 1

   * - Database
     - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS / TT / FF
   * - 1.2 final
     - func
     - -56.5 ps, -16,057.6 ps, 894 of 19,152
     - +124.2
     - +198.8
     - +28.1 / +16.7 / +5.9
   * - 1.2 final
     - shift
     - +510.6
     - +599.0
     - +646.4
     - +28.1 / +16.7 / +5.9
   * - 1.0 placed
     - func
     - -93.1 ps, -53,356.3 ps, 1,726 of 19,118
     - +132.6
     - +243.8
     - +15.3 / +2.2 / -13.6 (no hold repair before the tree)
   * - 1.0 placed
     - shift
     - +706.7
     - +767.1
     - +799.2
     - as func

The failing classes by launching and capturing unit, and the histograms, are
in ``runs/grade900/evidence_1_2_final_func_slow.txt`` and
``runs/grade900/evidence_1_0_placed_func_slow.txt`` (the report of
``grade900/timing.tcl``). The specification's section "Closing timing at
1,111 ps" groups the first into eight classes and derives the fix for each.
Slack out of each bank on 1.2's final database, from a session of its own
on the same files:

.. list-table::
   :header-rows: 1

   * - Banks
     - Into the banks (ps)
     - Out of the banks (ps)
     - Clock pins, SS without derates (ps)
   * - state banks 0 to 3
     - -44.8 to -56.4
     - -2.0 to -6.8 (into ``u_ready_fifo.room``)
     - 302.7 to 306.0
   * - pointer banks 0 to 3
     - -36.6 to -56.5
     - +141.1 to +183.5
     - 296.5 to 315.5
   * - descriptor banks 0 to 3
     - -25.7 to +27.5
     - +377.6 to +480.7
     - 298.9 to 318.8
   * - ready FIFO RAM
     - +106.4
     - +684.2
     - 326.4

The registers' clock pins lay from 297.6 to 340.4 ps in the same session.

Flow parameters and release 1.0
-------------------------------

Release 1.0's rules now take the functional constraints as a parameter
(``FLOW_SDC_func``, with ``FLOW_SDC`` for the stages), and the hand-off SDC's
source (``VIEW_CONSTRAINTS``). ``flow/cts.tcl`` gains two settings, both
empty in ``flow/config.mk``: ``CLOCK_BANK_DELAYS``, delay buffers at named
bank drivers after the leaves are balanced, and ``CLOCK_BAND_TAP_X``, the x
east of which band flip-flops take a tap on their column's first spine
stage. With both empty, release 1.0's tree stage on 1.0's placed database
from the release run of 1.2 gives its tree database again byte for byte,
and the hand-off stage gives 1.0's functional SDC again byte for byte
(``cmp`` against the release run's files, run at the commit that added each
setting).

The bench at the grade's period
-------------------------------

The sign-off runs each bench run with ``+period_ns`` of the design
description's first clock, so the grade has a description of its own
(``grade900/design_json.py``, release 1.2's with core_clk at 1.111 ns and
the grade's constraints). Run: ``signoff run signoff/sedge_iqm_900.toml
--only lock,design,bench`` on release 1.2's patched sources::

    PASS  bench        19 of 19 items passed, 66 s
    figures: bench_throughput_pct=95.23 bench_one_bank_throughput_pct=63.8 bench_latency_cycles=8

First placement and the first tree
----------------------------------

Placement, which repairs setup
against 1,111 ps with ideal clocks, ended at -16.0 ps with 158 failing
endpoints, against -28.1 ps and 8 for release 1.0 at 1,176 ps. The failing
classes were the dequeue into the pointer and state banks' inputs (-16.0 ps,
write data), state bank 1 into the descriptor store's write buffer (-13.6 ps,
111 endpoints) and into the cache entries (-9.8 ps), and the state pipeline
into descriptor bank 3 (-8.4 ps).

The first tree, with three and two delay buffers at the pointer and
descriptor bank drivers, put its latest register sinks at 448 ps in the
placement estimate, against 391 ps on release 1.0's tree. The tree builder
had reached the band's flip-flops east of about 260 um (the dequeue buffer,
the descriptor store's write buffer, the pass-through stages under the
descriptor banks) through 15 long-wire repair buffers, up to 80 ps later than
its other leaves, where release 1.0's tree had none. Leaf balancing cannot
take delay away, so those leaves would have set the insertion delay, about
400 ps against the 350 ps limit. The 846 band flip-flops east of 240 um now
take taps on the first spine stage of columns 4 to 7 (``CLOCK_BAND_TAP_X``),
and the register tree covers the band west of it. The second tree has no
long-wire buffer and puts its latest register at 389 ps in the estimate.

The bank delays were cut at the same time to two buffers for the pointer
banks and one for the descriptor banks (37.1 and 18.6 ps in the estimate).
On release 1.0's tree the estimate read the bank clock pins 52 to 74 ps later
than the extraction of release 1.2 read them without derates, so the second
tree's pointer banks, at 410 to 417 ps in the estimate, are expected near
347 ps, close to the limit.

The first tree through global routing
-------------------------------------

Run: the grade's tree, repair and global-route stages at 8 threads on the
first placement, with the second tree's settings above. After the tree and
its repair (setup margin 35 ps) setup stood at -22.3 ps with 47 failing
endpoints, against +31.9 ps for release 1.0 at 1,176 ps, and hold at +3.6 ps.
Every failing endpoint was a state bank input launched by
``u_dequeue.deq_room`` (``grade900/timing.tcl`` on the repaired database with
propagated clocks):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Total (ps)
     - Endpoints
   * - ``u_dequeue`` into state bank 0
     - -22.3
     - -175.3
     - 16
   * - ``u_dequeue`` into state bank 3
     - -21.1
     - -58.4
     - 9
   * - ``u_dequeue`` into state bank 1
     - -20.4
     - -108.5
     - 17
   * - ``u_dequeue`` into state bank 2
     - -11.9
     - -40.9
     - 5

The flop stands with the dequeue unit about 160 um east of the issue logic
that it feeds, and its own input had +36 ps. The state banks' read paths had
+25.6 to +42.9 ps and the pointer banks' inputs +6.7 to +18.7 ps. Global
routing then read -63.8 ps before its repair and -86.7 ps after it. Its
electrical repair put two long-wire buffers (``wire30029``, ``wire30009``,
64 ps together) on the address of state bank 0, the far west bank, 130 um
from the issue logic, and timing repair did not take them out.

Trial at four threads, on a copy of the same placement: ``deq_room`` clocked
early from a buffer of its own (``CLOCK_EARLY_FLOPS``, 30.0 ps earlier in the
estimate) and one delay buffer at each state bank driver (18.6 ps) gave
+14.1 ps after the tree's repair, with no failing endpoint, hold at +4.8 ps,
state bank inputs at +14.1 to +25.8 ps and their read paths at +29.8 to
+40.5 ps. The main run takes both, and electrical repair at global routing
now buffers wires from 160 um on (``GRT_MAX_WIRE_LENGTH``, which defaults to
``REPAIR_MAX_WIRE_LENGTH``, so release 1.0 keeps 100 um).

Release 1.0 with the new parameters: on 1.0's placed database of the release
run of 1.2, the tree stage with ``CLOCK_EARLY_FLOPS`` looked up by register
name (empty at 850 MHz) gives the tree database again byte for byte, and the
global-route stage with ``GRT_MAX_WIRE_LENGTH`` gives the same cells at the
same places and orientations, the same nets, and the same setup and hold
reports as the release run. Its bytes differ, as the global-route databases
of the release runs of 1.1 and 1.2 differ from each other.

The grade's placement, run again from synthesis after ``flow/config.mk``
changed, came out equal to the first but for one cell's orientation
(``_81617_``, MX against R180), so its later stages need not repeat byte for
byte.

Development run to the routed database
--------------------------------------

Run: ``make signoff-900`` at commit 1da303d (with ``grade900-settle`` added
to its checks while it ran), 8 threads, from the grade's first placement on.
It stopped in the ECO stage, so no sign-off run followed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - TNS (ps)
     - Failing
     - Hold FF (ps)
   * - after the tree's repair
     - +14.1
     - 0
     - 0
     - +4.8
   * - global route, before repair
     - -67.2
     - -4,754.7
     - 250
     -
   * - global route, after repair
     - -18.7
     - -270.1
     - 40
     - +9.6
   * - detailed route, extracted
     - -58.0
     - -2,096.0
     - 147
     - +1.8

Global routing had no overflow and detailed routing ended with 0
violations. On the extraction every failing endpoint is an input of a state
or pointer bank launched from the ready FIFO (``u_ready_fifo.word_count``
and its neighbours), with the worst into state bank 0 (-58.0 ps, 40
endpoints) and state bank 1 (-40.7 ps, 29). The worst path ends in one
BUFx24 (``rebuffer18873``) that drives the address wire to state bank 0
alone and takes 150.9 ps there. With long-wire buffering from 160 um on at
global routing, that wire was left whole, and it cost more at extraction
than the 64 ps of wire buffers that the first global route had put on the
same address. The grade goes back to the release's 100 um
(``GRT_MAX_WIRE_LENGTH`` stays as a parameter).

The ECO stage then repaired setup by sizing, threshold and pin swaps only
(231 cells resized, 222 pin swaps, 6 hold buffers), removed the wires of 858
nets, and stopped in its incremental global route with GRT-0116 (global
routing finished with congestion), which release 1.0's ECO stage never met.
The congestion map of that step was not written, so its place is not known.

Sign-off of the routed database without the ECO repair
------------------------------------------------------

So that every other target of the grade is read once, the same run was
finished with the ECO stage's repair off (``make grade900-views
ECO_REPAIR=0``, which passes the routed database on unchanged), and the
whole ``signoff run signoff/sedge_iqm_900.toml`` and the grade's own checks
ran on it, at commit 760182a (the checks by hand, as ``signoff-900-checks``
lists them, since the views were already built). This is a reading of the
grade's second run, not a sign-off:

::

    FAIL  slack        35 of 36 items passed
    SIGNOFF FAIL sedge_iqm_900 (not signed off): 28 passed; failed: slack, record;
        not applicable: frozen, antenna, levels, faults

The record fails because ``runs/signoff.csv`` has no row for the grade yet,
which only a run with ``--record`` writes. Every other check passed:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - setup, func SS / TT / FF
     - -58.0 / +150.1 / +210.5 ps; 147 of 18,442 endpoints miss at SS, by
       2.096 ns in all
   * - setup, shift SS / TT / FF
     - +512.7 / +602.8 / +650.5 ps
   * - hold, func and shift, SS / TT / FF
     - +21.7 / +14.2 / +1.8 ps
   * - DRC, LVS
     - passed; 0 opens of 66,419 nets, 0 shorts
   * - static IR drop
     - 1.67% VDD (11.7 mV), 2.78% VSS (19.4 mV)
   * - power at TT, workload at 1.111 ns
     - 188.6 mW (release 1.2: 178.7 mW at 1.176 ns)
   * - slew, capacitance
     - 0 pins over; worst slew 304 ps of 320 at SS, on the input of the
       BUFx24 that drives state bank 0's address wire
   * - clock-pin slew at TT
     - 50.5 ps, 0 of 8,723 pins over
   * - skew and insertion (own check)
     - core_clk 59.8 / 343.2 ps at SS, 47.1 / 233.2 ps at FF; lane clocks
       at most 22.7 / 98.7 ps at SS
   * - Gray buses (own check)
     - passed, spread at most 16.7 ps, latest bit 432.3 ps
   * - SLVT share (own check)
     - 10.29%
   * - outline, pins (own check, ``make grade900-pins``)
     - 422.820 x 281.880 um, 1,514 pins by the pin order; the abstract's
       outline and 1,516 pins in order equal release 1.2's
   * - scan chains (own check)
     - 20 chains, flush passed in 579 shifts
   * - pointer synchronizers (``make grade900-settle``)
     - settling 953.8 ps at the least; four write-pointer buses 37.3 years,
       read-pointer buses 8,440 years (tau 25 ps and T0 50 ps assumed)
   * - bench, coverage, mutants, gate level, equivalence
     - 19 of 19; coverage and mutants passed; 24 of 24; equal to the
       synthesis and to the RTL
   * - throughput, one bank, latency
     - 95.23%, 63.8%, 8 cycles
   * - cells
     - 50,190 at synthesis, 8,990.8 um2 of standard cells
   * - four-state reset (Icarus)
     - passed, 4,414 cycles judged

Every bad input failed as it must: Gray spread limit 0, skew limit 0, SLVT
limit 0, the widened die, the scan enable dropped and the chain length
changed, the grade constraints with a changed budget, the moved
``core_clk`` pin, the hand-off SDC without its case analysis and the LEF
without a VDD strap.

Global routing with the release's 100 um
----------------------------------------

Run: the global-route stage alone at 8 threads on a copy of the second
run's repaired tree database, with ``GRT_MAX_WIRE_LENGTH`` back at 100 um.
It ended at -53.6 ps with 166 failing endpoints and TNS -2,135.2 ps, against
-18.7 ps with 160 um, so neither setting of the wire buffering closes the
bank inputs at global routing, and no detailed route was started from it.

Pictures
--------

``layout_900.png`` is the final layout of the grade's second run without the
ECO repair, with wires from M4 up. ``grade900_placement_classes.png`` is the
grade's placement (``grade900/picture.tcl`` on ``6_place``), with the ready
FIFO and its RAM in green, the dequeue unit in yellow, the state pipeline in
blue and the descriptor store's write buffer in magenta. The dequeue unit
sits at the south-east near its ports, about 160 um from the issue logic
under the state and pointer banks, and the write buffer climbs the channels
between the descriptor banks.

ECO stage with congestion allowed
---------------------------------

Run: the ECO stage on a copy of the second run's routed database, with its
incremental global route given ``-allow_congestion`` (a copy of
``flow/eco.tcl`` outside the repository, changed in that one line), then the
final stage, and ``grade900/timing.tcl`` on its extraction, at 8 threads.
The global route passed, and detailed routing ended with 0 violations, but
setup at SS fell from -58.0 to -69.0 ps, with 179 failing endpoints and TNS
-3,616.8 ps, all of them again inputs of the state and pointer banks
launched from the ready FIFO (state bank 0 -69.0 ps, 41 endpoints). The
repair sized 231 cells and swapped pins on 222 from its estimate of the
changed nets, and the 858 nets that it routed again came out longer. So the
ECO stage cannot take back what these paths miss, and the fix has to come
before routing. ``flow/eco.tcl`` is not changed.

Third run: the ready FIFO's head registered
-------------------------------------------

On the second run's extraction every failing endpoint started at the ready
FIFO's counts (``word_count``, ``output_count``, ``input_count``), whose
inputs kept +97 to +229 ps. The worst path spent 162 ps in the zero tests
that give ``head_valid`` before it reached the issue arbiter. The grade's
own patch (``grade900/rtl.patch``) registers ``head_valid`` and the head's
select from the counts' next values, and ``make grade900-compare`` proves
the module's ports cycle-equal to release 1.2's (Sedge-IQM specification,
"Head registers in the ready FIFO"). Run: synthesis and placement of the
patched sources at commit cdf3cd1, then the tree and its repair, all at 8
threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - TNS (ps)
     - Failing
   * - placement, second run
     - -16.0
     - -800.5
     - 158
   * - placement, head registered
     - -5.7
     - -26.3
     - 9

The tree took the second run's settings (the state banks in columns 0 and 1,
one delay buffer each). After its repair setup stood at -35.6 ps with 163
failing endpoints, the worst of them now paths out of the state banks into
the charge stage's owed counts. ``u_dequeue.deq_room`` came 54.7 ps early
from its own buffer on this tree, against 30.0 ps on the second. A copy of
the same placement with no delay buffer at the state banks reached -16.6 ps
with 10 failing endpoints. Slack at the state bank pins on that copy, from
the placement estimate with propagated clocks:

.. list-table::
   :header-rows: 1

   * - Bank
     - Column
     - Read paths (ps)
     - Address (ps)
     - Write data (ps)
   * - state bank 0
     - 0
     - -16.6
     - +19.2
     - +25.9
   * - state bank 1
     - 0
     - -12.4
     - +14.8
     - +27.2
   * - state bank 2
     - 1
     - -9.1
     - +24.3
     - +29.6
   * - state bank 3
     - 1
     - +22.5
     - +33.0
     - +31.0

No launching flip-flop had less than +10 ps from its output, so the issue
side of the banks was closed at this stage, and the reads of the banks
farthest west were what remained.

Trial (8 threads, from the floorplan on the same synthesis): the pointer
banks in channels 0 and 3 and the state banks in channels 1 and 2
(``MACRO_BANK_ORDER``, a new floorplan setting), pointer banks two delay
buffers late and state banks none. Placement read -19.1 ps (82 endpoints,
the descriptor store's read check), and the tree's repair -27.1 ps with 41
failing endpoints, the state banks' reads at -26.7, -23.4, -27.1 and +5.9 ps
and their addresses at +14.4 to +33.0 ps. Moving the state banks nearer the
logic thus did not shorten their read paths, and the run went on from the
copy with release 1.2's macro placement. Release 1.0's floorplan stage with
the setting empty gives its floorplan database again byte for byte (``cmp``
against an earlier build of release 1.0 made after the floorplan scripts
last changed, on the same synthesis), again after the setting's two branches
became one default order, and an order that names
state bank 0 twice stops the stage with its error.

Run: global routing of that copy at commit 11c7abf, 8 threads. Global
routing had no overflow (9.76% of the resources used, M3 the fullest at
22.5%).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - TNS (ps)
     - Failing
     - Hold FF (ps)
   * - after the tree's repair
     - -16.6
     - -73.9
     - 10
     - +9.0
   * - global route, before repair
     - -45.1
     - -1,885.2
     - 239
     -
   * - global route, after repair
     - -30.3
     - -725.3
     - 100
     - +10.4

Before its repair the worst endpoint was state bank 1's address, and after
it the state banks' reads into ``deferred_owed`` (-30.3 ps from state bank
0). At global routing the register sinks' mean was 378.9 ps and the state
bank drivers 366.2 and 373.9 ps, so the bank balancing added nothing.

Run: detailed routing and the ECO stage of the same run, 8 threads.
Detailed routing ended with 0 violations after 5 iterations (23,050
violations after the first, peak 31.7 GB, 77 minutes). The ECO stage's
extraction read:

::

    eco: worst setup -26.2 ps at the slow corner, worst hold -4.4 ps at the fast corner

.. list-table::
   :header-rows: 1

   * - Check
     - Worst (ps)
     - TNS (ps)
     - Failing
     - Worst path
   * - setup, SS
     - -26.2
     - -648.3
     - 66
     - ``u_state_pipe.update_selects_queue`` into state bank 3's inputs
   * - hold, FF
     - -4.4
     - -28.7
     - 9
     - the descriptor store's write buffer into descriptor bank 1's write data

Against the second run's -58.0 ps at the same point, the worst setup slack
gained 31.8 ps and the failing endpoints fell from 147 to 66. The stage then
resized or moved 197 cells, removed the wires of 727 nets, and stopped again
with GRT-0116 in its incremental global route, as on the second run. The
run was finished with the ECO repair off, as the second run was.

On the final database of that run (``grade900/timing.tcl``, functional
mode, SS, extracted, propagated clocks) every failing endpoint is an input
of a state or pointer bank, now mostly write data:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Total (ps)
     - Endpoints
   * - ``u_state_pipe`` into state banks 0 to 3
     - -26.2
     - -318.9
     - 35
   * - ``u_state_pipe`` into pointer banks 0 to 3
     - -20.2
     - -232.0
     - 25
   * - ``u_ready_fifo`` into state banks 0 to 3
     - -22.5
     - -97.3
     - 6

Slack at the bank pins on the same database shows where the time sits:

.. list-table::
   :header-rows: 1

   * - Banks
     - Clock pins, late (ps)
     - Read paths (ps)
     - Address (ps)
     - Write data (ps)
   * - state banks 0 to 3
     - 306.5 to 314.1
     - +21.1 to +45.2
     - -22.5 to -6.9
     - -26.2 to -18.2
   * - pointer banks 0 to 3
     - 357.2 to 358.9
     - +94.3 to +177.2
     - +14.6 to +60.6
     - -20.2 to -17.0

The state banks came out about 60 ps earlier than the tree's placement
estimate had them (368 to 373 ps), so their reads, which the tree's repair
had seen failing, pass on the extraction, and their inputs fail instead.
The two sides of each state bank sum to -2.7 to +19.0 ps. The launching
flip-flops of the failing inputs keep large setup slack at their own inputs
(``update_selects_queue`` +224.7 ps, ``head_held`` +103.9 ps, ``scan_queue``
+387 ps, ``phase`` +737.7 ps, ``cfg_data`` +839 ps and more), so they are the
candidates for an early clock, and the pointer banks' write data for a later
bank clock within the 350 ps insertion limit.

Sign-off of the third run without the ECO repair
------------------------------------------------

Run: ``make grade900-eco ECO_REPAIR=0`` and ``make grade900-views`` on the
third run's routed database, then ``make -k -j 2 signoff-900-run
signoff-900-checks`` with ``G900_SIGNOFF_FLAGS="--release --out
build/signoff/grade900_run3"``, at commit 11c7abf with the documents of the
later commits, 8 threads. This is a reading, not a sign-off:

::

    FAIL  slack        33 of 36 items passed, 332 s
    SIGNOFF FAIL sedge_iqm_900 (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - setup, func SS / TT / FF
     - -26.2 / +154.6 / +222.8 ps; 66 of 18,446 endpoints miss at SS, by
       0.648 ns in all
   * - setup, shift SS / TT / FF
     - +513.2 / +601.1 / +648.9 ps
   * - hold, func and shift, SS / TT / FF
     - +30.2 / +14.1 / -4.4 ps; 9 of 18,381 endpoints miss at FF, the
       descriptor store's write buffer into descriptor bank 1's write data
   * - DRC, LVS
     - passed; 0 opens of 67,126 nets, 0 shorts
   * - static IR drop
     - 1.67% VDD (11.7 mV), 2.79% VSS (19.6 mV)
   * - power at TT, workload at 1.111 ns
     - 188.7 mW
   * - slew, capacitance
     - 0 pins over; worst slew 282 ps of 320 at SS, capacitance 18.6 of
       23.0 fF
   * - clock-pin slew at TT
     - 56.8 ps, 0 of 8,725 pins over
   * - skew and insertion (own check)
     - core_clk 62.7 / 341.8 ps at SS, 47.6 / 232.9 ps at FF; lane clocks
       at most 24.2 / 100.8 ps at SS
   * - Gray buses (own check)
     - passed, 8 buses of 6 bits, spread at most 25.7 ps, latest bit
       431.0 ps
   * - SLVT share (own check)
     - 10.29%
   * - outline, pins (own check, ``make grade900-pins``)
     - passed; the abstract's outline, pins and pin order equal release
       1.2's
   * - scan chains (own check)
     - 20 chains, flush passed in 579 shifts
   * - pointer synchronizers (``make grade900-settle``)
     - four write-pointer buses 32.9 years, read-pointer buses 9,430 years
       (tau 25 ps and T0 50 ps assumed)
   * - ready FIFO compare, four-state reset
     - 468 of 468 matched signals proven, its bad input fails; reset
       passed, 4,414 cycles judged
   * - bench, coverage, mutants, gate level, equivalence
     - 19 of 19; coverage and mutants passed; 24 of 24; equiv and rtl
       passed
   * - throughput, one bank, latency
     - 95.23%, 63.8%, 8 cycles
   * - cells
     - 50,140 at synthesis, 9,060 um2 of standard cells

Every bad input of the own checks failed as it must. The third run gained
31.8 ps of setup at SS over the second, and it is the best routed figure of
the grade so far. What limits it is the loop through the state banks: the
issue and retire logic into their inputs, and their reads into the update
stage's merge. On the extraction the two sides of each state bank sum to
-2.7 to +19.0 ps, so the bank clock can only move the miss between them, and
the remaining levers are the launching flip-flops' early clocks (large slack
at their own inputs) and shorter logic in the merge. The ECO stage's
incremental global route stopped with GRT-0116 on both runs that reached it.
