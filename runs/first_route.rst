First route
===========

Run: ``make grt`` and then ``make views`` with ``FLOW_OUT=build/flow4`` at
commit 9e5d662 (arrays mapped word by word), 8 threads to global routing and
12 from detailed routing on. This is the database that the whole sign-off run
judges.

Global routing had no overflow on any layer (9.3% of the resources used,
744,246 um of wire). Detailed routing converged in five iterations and 35
minutes, with a peak of 28 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22568.   (iteration 0, 13:40)
   [INFO DRT-0199]   Number of violations = 4160.    (iteration 1, 13:31)
   [INFO DRT-0199]   Number of violations = 3361.
   [INFO DRT-0199]   Number of violations = 158.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   Total number of vias = 662372.

.. list-table:: core_clk
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS / TNS (ps), endpoints
     - Hold WNS (ps)
     - Cell area (um2)
   * - placement
     - placement, ideal clocks
     - -7.9 / -59.9, 15
     - not timed
     - 63,199
   * - after the tree and repair
     - placement
     - 0.0 / 0.0, 0
     - +12.9
     - 63,734
   * - global route and repair
     - global route
     - -38.5 / -233.2, 12
     - +15.0
     - 63,763
   * - detailed route
     - extracted
     - -32.9 / -804.1, 77
     - -2.7 / -5.0, 3
     - 63,763

The worst paths all end at ``u_state_pipe.update_from_bank``: the issue from
the descriptor store (``enq_issued``) through the arbiter and the 20-entry tag
match. Repair at global routing stopped at -38 ps. On the worst path the
launching flip-flop sits on the band's register tree at 351 ps of clock
latency, and the capturing one on a channel tap at 282 ps, so 69 ps of the
domain's skew falls against this path.

The ECO stage then ran repair with the extracted parasitics inside an
incremental global route, and stopped at once:

.. code-block:: text

   [INFO RSZ-0094] Found 138 endpoints with setup violations.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_enqueue.first_desc\[52\]$_DFFE_PP_/QN' and net '_04888_' at grid
   (259635, 59565): found route to 1 pins, expected 2

Its repair is switched off (``ECO_REPAIR = 0``), so the stage reports the
routed timing and passes the database on unchanged. The setup and hold misses
above stand in ``signoff/pending``. What was not tried: repair with the
extracted parasitics outside the incremental global route, and useful skew on
the ``update_from_bank`` flip-flops.

The first whole sign-off run on this database found 29,088 ``Min_Area``
markers on M2 and thousands more on M2 to M6, with ``Corner_Spacing``, and 8
M2 shapes of the database missing from the GDS, although the router had
finished clean. The ECO stage had extracted parasitics and then written the
database, and extraction drops the router's patches. The stage now passes
the routed file on as it is when it changes nothing, and the final stage
writes its database and DEF before it extracts. The run was stopped, and the
whole sign-off was run again on the rebuilt final database.

The project's own checks on the final database with its SPEF (``make -k
checks``, then ``make -k checks-bad``, each of which failed with its own
message) gave:

.. code-block:: text

   domain    corner  sinks macros   min_ps   max_ps  mean_ps  skew_ps
   core_clk  slow    8563     21    257.3    332.8    293.0     75.5
   core_clk  fast    8563     21    179.9    236.2    201.3     56.3
   rx_clk3   slow     124      1     80.8    103.2     85.0     22.4
   clock_tree: passed (skew at most 80 ps, insertion delay at most 350 ps)
   gray_bus: passed, 8 buses of 6 bits      (largest spread 26.8 ps, latest bit 413.7 ps)
   slvt_share: passed, SLVT is 10.12% of the logic cells, at most 28.00%
   outline: die 422.820 x 281.880 um, aspect 1.5000
   SCAN_FLUSH PASS: 20 chains, 598 shifts

Worst slack in the whole sign-off run, by mode and corner (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - -32.9
     - +16.5
   * - func
     - TT
     - +185.6
     - +8.3
   * - func
     - FF
     - +268.2
     - -1.2
   * - shift
     - SS
     - +544.3
     - +16.5
   * - shift
     - TT
     - +623.1
     - +8.3
   * - shift
     - FF
     - +662.2
     - -1.2
