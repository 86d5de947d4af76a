Release 1.2 engineering change
==============================

Run: the stages of ``eco/1_2/eco.mk`` at commit 960e864, at 8 threads, on a
copy of release 1.1's final database from the development build (equal by
MD5 sum to the database of 1.1's release run at e115aaa,
``release_1_1.rst``), then ``signoff run signoff/sedge_iqm_1_2.toml
--record`` and the project's own checks. An earlier attempt with the move at
the balance stage (commit 9072894) is described below, because it decided
the RTL.

The patch
---------

Release 1.2 keeps the request word of a configuration read merged with a
charge of the QUEUE_SELECT queue (fault L1 of releases 1.0 and 1.1,
Sedge-IQM specification, "Where requests meet (release 1.2)").
``eco/1_2/rtl.patch`` changes three RTL files by 54 lines. ``iqm_config``
gives its read flag as ``rsp_next``, the answer's valid flag a cycle early,
``sedge_iqm`` wires it to ``iqm_request_gen``, and there lane 1's sizing
stage loads lane 0's input stage when ``rsp_next`` and lane 0's input valid
flag are both set. The answer then takes lane 0 at the balance stage as in
1.1, and the request enters the FIFO behind it in the same cycle. The
patched RTL synthesized with the release's settings to 50,211 cells
against 1.1's 50,005.

Register names and the compare
------------------------------

Synthesis names a flop after its RTL signal and the kind of flop that it
first inferred, and keeps one name of two flops that it finds equal. Three
such changes met the compare, none of them a change of function:

- ``u_request_gen.input_queue[1]`` and ``word_queue[0]`` both hold the U
  stage's queue three cycles late, and synthesis merges them. 1.1's netlist
  kept the first name and 1.2's the second (13 flops).
- ``u_config.read_valid`` drives the new output port and took its name,
  ``rsp_next``.
- In the first attempt, two ``word_size[*][20]`` flops lost the sync-reset
  pattern that synthesis had found in 1.1 (``$_SDFF_PN0_`` became
  ``$_DFF_P_``), and with the retry bit moved as well, sixteen
  ``fifo_word[*][12]`` flops did too. The retry bit of a moved request is
  always clear, because only a scan visit repeats a request and a scan makes
  no read answer, so the RTL leaves lane 1's retry bit as it was.

The change stage stopped on the first two with "register or macro pins of
the released netlist missing from the patched one". ``eco/match_registers.py``
now gives such registers their released names before the compare, pairing
them by the name without its flop kind, then by master, clock and named D
net, then by master and clock where one of each is left. It renamed 14 in
1.2 and none in 1.1, where its output is a byte copy of the synthesized
database. The functional compare still proves every pair.

The compare then called ``u_link_rx.check_crc_good`` changed. Fraig had
worked for 18 minutes at its limit of 1,000,000 conflicts and left the CRC
check's cone unproven, and ABC's ``iprove`` proved it equal in 21 s. Inputs
that fraig leaves unproven now go to ``iprove`` one at a time, and 1.2's
compare runs fraig at 10,000 conflicts, which gives the same 58 unproven
inputs in 10 s. ``iprove`` proved two of them equal (the CRC check and
``u_descriptor_store.parity_error``), and 73 registers change: lane 1's
``size_queue``, ``size_depth``, ``size_balance``, ``size_backlog``,
``size_minimum``, ``size_shift`` and ``size_valid``. Release 1.1's compare
keeps 1,000,000 conflicts, and with the new script it gives the same 33
registers as its release run.

First attempt: the move at the balance stage
--------------------------------------------

The rule that the review worked through moves the request at the balance
stage, steered by the answer's valid flag and lane 0's sizing-stage flag.
There the select sits behind the sizing logic, so the changed registers'
cones held both lanes' sizing logic: 738 gates for 56 registers, with 295
released gates swept. The change route ended with no violation (48 minutes,
33.5 GB). On its extraction the release's ECO stage found setup at SS of
-65.3 ps on 19 endpoints (TNS -668.4 ps), from ``size_shift[0]`` through
the copied shifter into ``word_size[1]``, which had 92.5 ps on 1.1's
database:

.. code-block:: text

   eco: worst setup -65.3 ps at the slow corner, worst hold 5.9 ps at the fast corner
   Startpoint: u_request_gen.size_shift[0][0]$_DFF_P_
   Endpoint: u_request_gen.word_size[1][0]$_DFF_P_

Its repair swapped 11 cells to a faster threshold and sized one up (+7.3 ps
on its estimate) and started a second whole-die detailed route, which we
stopped. Copied logic is placed at the mean of what it connects to, not by
a timing-driven placer, and a second route would cost another 45 minutes
in every release run. The RTL moves the request one stage earlier instead,
where the cone is only the select. This attempt also crashed the change
stage once, with a double free in the sweep, because one net was reached
twice and destroyed twice. The sweep now keeps nets by name and skips one
that is gone, which leaves 1.1's change stage byte-equal.

The change
----------

.. code-block:: text

   8744 registers and macros, 73 changed, 0 new
   253 gates in the changed cones, 0 of them tie cells
   253 cells added (0 registers, 253 gates, 0 tie cells, 0 buffers on released nets), 73 cells removed, 253 nets added, 73 nets removed
   416 nets gained or lost pins

The 148 released pins that the cones read all had 50 ps or more of setup
slack on 1.1's extraction, so none got a buffer. No register is new, so the
clock tree and the scan chains are 1.1's. Of the 416 nets, 163 had wires,
which were removed inside the incremental global route, with 9 more nets
split on a gcell line inside a pin.

.. image:: eco12_cells.png

The new cells (green) lie inside ``iqm_request_gen`` (yellow), between its
input and sizing stages, near the configuration block.

Routing: where the time and memory go
-------------------------------------

The detailed route of 1.1's change took 48 minutes at a peak of 34 GB for
about 1,500 changed nets, and release 1.2's chain adds another such route.
We read where that goes in the router's log of 1.1's release run
(``10_change_route.log``) and in the drt source of OpenROAD (``FlexDR.cpp``
as stored at commit 00a9ade8, which matches the log of the installed 26Q2
binary). Pin access took 2 minutes and track assignment 16 s. The first two
search-and-repair passes took 20.9 and 20.4 minutes, and the rest 4.

``FlexDR::main`` already runs passes 0 to 2 in an incremental mode when the
database holds wires (``RipUpMode::INCR``): a worker routes only the nets
without wires and may not rip up the others. It does not limit where the
router works. It makes a worker for every 7 by 7 gcell tile of the die,
about 7,500 here, and ``FlexDRWorker::initMarkers`` counts one marker for
every worker without any in passes 0 and 1, so no worker is skipped before
pass 2. Each worker loads every routed net of its box and builds its grid
and DRC engine, and that sets the time, whatever the size of the change. The
memory follows the same cause. Workers run in batches of up to 1,024, each
finished worker is kept until its batch is written back, and at about
27 MB a worker the process grows from 4.5 GB to 31 to 34 GB. Only eight
workers run at a time at 8 threads, so fewer threads would save little
memory and double the time.

No option of this version limits passes 0 and 1. ``-droute_end_iter`` only
stops after a pass, ``-no_pin_access`` saves the 2 minutes of pin access,
and no command routes a region or a list of nets (``detailed_route_debug``
and ``detailed_route_run_worker`` are debug aids). So 1.2 routes with 1.1's
script and options, and DRC stays judged on the whole die by the sign-off.

.. list-table:: Detailed routes at 8 threads
   :header-rows: 1

   * - Route
     - Nets with wires removed
     - Pass 0 (min)
     - Pass 1 (min)
     - In the router (min)
     - Peak (MB)
   * - 1.0, whole design
     - all
     - 23.5
     - 28.6
     - 68
     - 32,263
   * - 1.0, timing repair on the routed design
     - 258
     - 20.0
     - 20.3
     - 46
     - 34,403
   * - 1.1 change
     - 627, and 910 new
     - 20.9
     - 20.4
     - 46
     - 34,054
   * - 1.2, first attempt
     - 160, and 738 new
     - 20.5
     - 20.3
     - 44
     - 33,511
   * - 1.2 change
     - 172, and 253 new
     - 20.0
     - 19.6
     - 42
     - 33,379

Repair, final database and views
--------------------------------

On the change's extraction the release's ECO stage found setup at +8.5 ps
and hold at +5.9 ps, both above its 5 ps margins, and changed nothing:

.. code-block:: text

   eco: worst setup 8.5 ps at the slow corner, worst hold 5.9 ps at the fast corner
   eco: nothing to repair

The final, GDS and view stages are the release's. ``make eco12-views``
found the abstract LEF and the pin order equal to release 1.1's byte for
byte.

.. list-table:: Setup slack at SS beside the change, flow timing with the extraction (``eco/path_slack.tcl``, ps)
   :header-rows: 1

   * - Paths
     - 1.1 final
     - 1.2 final
   * - ``u_dequeue.deq_room`` into state bank 1's address (the worst path of both releases)
     - +8.5
     - +8.6
   * - same-queue loop, ``u_state_pipe.bypass_*`` to ``bypass_*``
     - +368.6
     - +360.1
   * - request generator's input stage and ``u_config.read_valid`` into the sizing stage (the new select)
     - +833.1
     - +779.2
   * - request generator's sizing stage into the balance stage
     - +92.5
     - +84.6
   * - every path
     - +8.5
     - +8.5 (into pointer bank 3's address)

The worst path of 1.2 is a path of 1.1 at +8.5 ps, and ``deq_room``'s path
keeps its slack. The numbers are the flow's own timing with the SRAMs'
typical-only view, so they are estimates, as the sign-off's are.

.. image:: layout_1_2.png

Sign-off
--------

``signoff run signoff/sedge_iqm_1_2.toml --record`` on the final database
gave ``SIGNOFF PASS sedge_iqm_1_2: 30 passed; not applicable: antenna,
levels, faults, record`` and wrote 1.2's figures to ``runs/signoff.csv``.
It ran beside a whole sign-off run of 1.1's development database at the
release bars, which ended in SIGNOFF FAIL because the kernel killed one of
its routing check's tiles for memory (``openroad exited with -9``, with the
machine at 47.6 GB). That run was a measurement of two sign-off runs
together, not a check of 1.1. ``make signoff`` now runs one sign-off run at
a time. ``signoff run signoff/sedge_iqm_1_2.toml --release`` on the same
database, with only the project's own checks beside it, then gave
``SIGNOFF PASS sedge_iqm_1_2: 31 passed; not applicable: antenna, levels,
faults`` in 29 min 20 s, with the record within its bounds. The machine's
used memory peaked at 29.2 GB in that run.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   figures: ... setup_slack_ns=0.008532 hold_slack_ns=0.005937 ... cells_added=253 cells_removed=73 nets_rerouted=604

.. list-table:: [frozen] against release 1.1's final database
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells added
     - 253
     - at most 279
   * - cells removed
     - 73
     - at most 279
   * - cells resized
     - 0
     - at most 26
   * - cells moved
     - 0
     - 0
   * - nets routed again
     - 604
     - at most 837

Ports, pins, pin order, outline, placement and the clock tree are kept, with
the 73 removed gates listed under ``except`` in
``signoff/sedge_iqm_1_2_frozen.toml``, which ``eco/frozen_except.py`` writes
from the change stage's report and the sign-off compares with the build's
copy. The worst setup path at SS, +8.5 ps, runs from
``u_ready_fifo.output_count[1]`` into pointer bank 3's address, a path of
the state pipeline's issue logic that starts and ends outside the request
generator, and 1.1's worst path, from ``deq_room`` into
state bank 1, has +8.6 ps on the flow's timing (table above). Hold is
+5.9 ps at FF, as in 1.1.

.. list-table:: Project checks on 1.2's final database (``make signoff-1.2-checks``)
   :header-rows: 1

   * - Check
     - Result
   * - clock tree
     - passed; core_clk skew 43.9 ps and insertion 340.4 ps at SS (1.1: 44.1 and 340.5), 31.3 and 231.8 ps at FF; lane clocks at most 26.6 and 99.0 ps
   * - Gray buses
     - passed; 8 buses of 6 bits, spread at most 52.3 ps, latest bit 429.6 ps
   * - SLVT share
     - passed; 9.44% of the logic cells (1.1: 9.36%)
   * - outline
     - passed; 422.820 x 281.880 um, 1,514 pins by the pin order
   * - scan flush
     - passed; 20 chains traced in the final netlist against the stitch report, which is 1.1's, 595 shifts
   * - bad inputs
     - each failed as it must: the Gray-bus and clock checks at zero bounds, the scan flush with a stitch report one flop longer than the netlist's chain, the compare with one gate of the patched netlist altered (1,327 more changed registers), the views' constraints and LEF checks, and 1.2's bench on 1.1's RTL (every group of merged-read cases, and the word count)
   * - four-state reset
     - passed, 4,414 cycles judged

Not run here: ``make signoff`` from a clean checkout (the release run of
1.2), ``make bench-relist`` and ``make bench-gates`` on the patched copy.
