Fourth route
============

Run: ``make`` with ``FLOW_OUT=build/flow_c`` and 8 threads from the files of
commit be44a5a, restarted at the tree stage on the third route's placement
(stages 1 to 6 copied, none of their settings changed). It tried the two flow changes
that the third route's sign-off asked for: no flop clocked early for useful
skew, and electrical repair at global routing to 75% of the 320 ps slew
limit. The whole sign-off was not run on it in this session, so its figures
below are the flow's and the project's own checks', read on the routed
database with the extraction that the ECO stage makes before its repair.

.. list-table:: core_clk
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Cell area (um2)
   * - tree, before repair
     - placement
     - -68.3 / -24,409
     - -62.6
     - -
   * - tree and repair
     - placement
     - +29.9 / 0
     - +13.3
     - 64,051 (55%)
   * - global route, before repair
     - global route
     - -25.1 / -219.5
     - +1.9
     - -
   * - global route and repair
     - global route
     - +25.1 / 0
     - +10.3
     - 64,065 (55%)
   * - detailed route
     - extracted
     - -0.5 / -0.5, 1 endpoint
     - -18.4
     - 64,065 (55%)
   * - ECO and final
     - extracted
     - +15.3 / 0
     - +2.7
     - -

Global routing had no overflow (9.69% of the resources). Detailed routing
converged to 0 violations in five iterations (22,317, 3,901, 3,069, 82, 0),
in 70 minutes, 32.9 GB at its peak. Setup fell 25.6 ps from global to detailed
routing, against 29.9 ps on the third route.

Clock tree. Without the early flop the skew is within its limit, and the
insertion delay is not:

.. code-block:: text

   core_clk  slow    8235     21    306.6    363.0    327.2     56.4
   core_clk  fast    8235     21    204.7    260.4    218.8     55.7
   FAIL core_clk slow: insertion delay 363.0 ps, more than 350 ps

Slew. The repair at global routing found 35 nets over 75% of the limit on its
estimate and inserted 50 buffers in 32 nets, but the extraction still shows
18 pins over 320 ps at SS (against 32 on the third route), the worst 386 ps
at ``place13849/A``, on the same long nets of repair buffers in the
channels. So these nets' slew on the global routes' estimate lies more than
25% under the extraction, and a slew margin does not reach them. A limit on
the wire length that repair leaves unbuffered does not depend on that
estimate, and is the next step.

The ECO stage resized 5 cells, swapped pins on 7 and inserted 32 hold
buffers (its estimate +20.1 ps setup, +5.3 ps hold), and the final stage's
extraction gave +15.3 ps setup at SS and +2.7 ps hold at FF in the flow's own
timing. Not done in this session: the views and the whole sign-off of this
run.
