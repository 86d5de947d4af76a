Release 1.1 engineering change
==============================

Run: the ECO stages of ``eco/eco.mk`` at commit d643c8f (the repair, final,
GDS and view stages by the rules of commit 8950f1e, which run the same
scripts), at 8 threads, on a copy of the final database of release 1.0's
release run (``runs/release.rst``), then ``signoff run
signoff/sedge_iqm_eco.toml --record`` and ``--release`` and the project's own
checks. Both release runs of 1.1, each one ``make signoff`` from a clean
checkout (at commits 7af5e1c and e115aaa, ``release_1_1.rst``), made
databases equal to this run's by MD5 sum and the same sign-off figures.

The patch
---------

``eco/rtl.patch`` changes four RTL files by 36 lines. ``iqm_credit`` gives
``late_grant`` (a grant that finds the request-outstanding flag clear),
``iqm_state_pipe`` registers it beside the retry pulse, ``iqm_config`` counts
it as counter 10 at 0x10A, and ``sedge_iqm`` wires it through. The patched
RTL was synthesized with release 1.0's settings: 41,261 cells against
41,283, the three lost to ABC's choices elsewhere.

Changed registers
-----------------

A first comparison took each register's next-state cone as a structure of
gates down to registers, macros and ports, and found 6,959 of 8,744
registers and macros changed, with ``enq_ready`` changed as well. ABC maps
the whole flat netlist at once, so one new counter moves gates all over the
block. The stage now compares by function (``eco/changed_registers.py``):
both netlists are cut open at their registers and macros, Yosys builds a
miter with one compare output for each register and macro input, and ABC's
fraig merges what it proves equal.

.. list-table::
   :header-rows: 1

   * - fraig conflict limit
     - Time
     - Inputs not proven
   * - 100 (ABC's default)
     - 11 s
     - 19: ``rsp_data[15:0]`` and three that are equal (``u_request_gen.second_word[32]``, ``u_ready_fifo.room``, ``u_link_rx.check_crc_good``)
   * - 1,000,000
     - 54 s
     - 16: ``rsp_data[15:0]``

So 33 registers change: ``u_config.rsp_data[15:0]`` (the read data of
0x10A), and 17 new ones, ``u_config.counter[10]`` and
``u_state_pipe.late_grant``. An input that fraig leaves unproven counts as
changed, which would cost the three cones above but never a wrong design.

Cones, sweep, clock and scan
----------------------------

The patched netlist's cones of the 33 registers hold 877 gates (the read
multiplexer of bits 15 to 0, the counter, and the outstanding flag's path
through the cache and bank selects to ``late_grant``) and no tie cells. They
went in as new cells. Removing the old read data nets from
``rsp_data[15:0]`` left 494 released gates driving nothing, and the sweep
removed them (111 AO21x1, 78 OA21x2, 66 AND2x2, 52 OA22x2, 46 OA222x2, and
smaller groups). The 17 new flops took their scan twin, joined five core
clock leaves (clknet_leaf 48, 50, 65, 77 and 78 of the register tree), at
most four on a leaf, and went into scan chain 10 ahead of
``u_config.counter[0][4]``, which now holds 531 flops. Legalization with
every other cell locked moved the 910 new cells 2.0 um on average and
19.7 um at most, and added 0.27% to the half-perimeter wire length.

.. image:: eco_cells.png

The picture shows the new cells (green) among ``u_config`` (yellow) and
``u_state_pipe`` (blue). The counter and the read multiplexer lie inside the
configuration block. The ``late_grant`` cone lies in the state pipeline's
logic under the banks, with a few of its gates in the channels beside the
state banks' read pins.

First attempt: new loads on critical nets
-----------------------------------------

The first attempt tied every cone input straight to its released net.
Detailed routing of the 1,511 nets that gained or lost pins ended with no
violation in six iterations (55 minutes). The extraction then showed setup
at SS of -8.6 ps (9 endpoints, TNS -31.8 ps), on paths from
``u_config.queue_select`` through the configuration candidate's tag compare
into pointer bank 3's address. The release's ECO stage resized one cell and
swapped pins on 14, which its estimate put at +5.3 ps, but the final
extraction gave -5.8 ps (6 endpoints, TNS -16.3 ps):

.. code-block:: text

   Startpoint: u_config.queue_select[4]$_SDFFE_PN0P_
   Endpoint: u_state_pipe.u_pointer_bank3.u_macro
             -5.84   slack (VIOLATED)

In release 1.0 the QN net of ``u_config.queue_select[1]`` drives the tag
compare's XNOR and a repair buffer that takes its other loads away from the
critical path. The new read multiplexer hung an OA22 gate straight on that
net, with its wire to the configuration block. On release 1.0's extraction
that pin had 22.5 ps of setup slack, and 16 of the 523 released pins that
the new cones read had under 50 ps.

Fix: every released register or macro output with under 50 ps of setup slack
on release 1.0's extraction now feeds the new cells through one BUFx2 at its
pin (``eco_tap_*``), so that its own paths see one small pin and none of the
new wire. The slack comes from ``eco/boundary_slack.tcl`` on the release
database and its SPEF.

Second attempt
--------------

16 released pins got a buffer, so 910 cells went in. Detailed routing of the
1,527 nets that gained or lost pins (617 of them had wires, and 10 more nets
were split on a gcell line inside a pin) ended with no violation in six
iterations, in 54 minutes for the whole stage at a peak of 33.7 GB. On its
extraction the release's ECO stage found setup at +8.5 ps and hold at
+5.9 ps, both above its 5 ps margins, and changed nothing:

.. code-block:: text

   eco: worst setup 8.5 ps at the slow corner, worst hold 5.9 ps at the fast corner
   eco: nothing to repair

.. list-table:: Timing at SS, func mode, core_clk (ps)
   :header-rows: 1

   * - Database
     - Setup WNS
     - Setup TNS
     - Hold at FF
   * - release 1.0 final
     - +7.6
     - 0
     - +5.9
   * - first attempt, before the repair
     - -8.6 (9 endpoints)
     - -31.8
     - +5.9
   * - first attempt, final
     - -5.8 (6 endpoints)
     - -16.3
     - +5.9
   * - second attempt, final
     - +8.5
     - 0
     - +5.9

The worst setup path is release 1.0's again, from ``u_dequeue.deq_room`` into
state bank 1's address, 0.9 ps better than in 1.0, because the swept gates no
longer load nets beside it. It rests on the SRAM's typical-only view.

Sign-off
--------

``signoff run signoff/sedge_iqm_eco.toml --record`` on the final database
gave ``SIGNOFF PASS sedge_iqm_eco: 30 passed; not applicable: antenna,
levels, faults, record`` in 31 min 53 s, and wrote the ECO's 17 figures to
``runs/signoff.csv``. ``signoff run signoff/sedge_iqm_eco.toml --release``
on the same database then gave ``SIGNOFF PASS sedge_iqm_eco: 31 passed; not
applicable: antenna, levels, faults``, with the record within its bounds.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  slack        36 of 36 items passed, 255 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: ... setup_slack_ns=0.008504 hold_slack_ns=0.005924 ...

.. list-table:: [frozen] against release 1.0's final database
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells added
     - 910
     - at most 983
   * - cells removed
     - 494
     - at most 983
   * - cells resized
     - 0
     - at most 89
   * - cells moved
     - 0
     - 0
   * - nets routed again
     - 2,292
     - at most 2,950

Ports, pins, pin order, outline, placement and the clock tree are kept, with
the 494 removed gates and the 17 new clock sinks listed under
``except`` in ``signoff/sedge_iqm_eco_frozen.toml``, which
``eco/frozen_except.py`` writes from the change stage's report and the
sign-off compares with the build's copy. The abstract LEF and the pin order
of ``make eco-views`` equal release 1.0's byte for byte.

.. list-table:: Project checks on the ECO's final database (``make eco-checks``)
   :header-rows: 1

   * - Check
     - Result
   * - clock tree
     - passed; core_clk skew 44.1 ps and insertion 340.5 ps at SS (1.0: 44.5 and 340.8), 31.3 and 231.8 ps at FF; lane clocks at most 26.6 and 99.0 ps
   * - Gray buses
     - passed; spread at most 52.3 ps, latest bit 429.4 ps
   * - SLVT share
     - passed; 9.36% of the logic cells (1.0: 9.17%)
   * - outline
     - passed; 422.820 x 281.880 um, utilization 0.530 at the floorplan, 1,514 pins by the pin order
   * - scan flush
     - passed; 20 chains traced in the final netlist against the ECO's stitch report, 595 shifts

Not run here: ``make signoff`` from a clean checkout (the release run),
``make bench-cache``, ``make bench-relist`` and ``make bench-gates`` on the
patched copy, and ``make model`` (the Murphi models hold no configuration
operation, so the change does not reach them).
