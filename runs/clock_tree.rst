Clock tree
==========

Five builds of the core_clk tree on the same placed database, each by ``make
cts`` with a version of ``flow/cts.tcl``. The last is the one committed with
this record; the first four are described here and not kept.
Latencies are means over the sinks of a branch at the slow corner, with
placement parasitics and the clock wires estimated on M5. The lane trees were
built the same way each time and stayed local to the west edge, with a raw
spread of about 27 ps in each domain.

.. list-table::
   :header-rows: 1

   * - Build
     - Structure
     - Register latency (ps)
     - Result
   * - column taps
     - trunk to eight taps, one tree builder tree per column; macros on the nearest leaf
     - 292 to 360 by column
     - seven banks on one leaf net (245 fF), 987 ps at a bank clock pin; 130 ps skew after balancing
   * - one register tree
     - tree builder over all 8,544 flip-flops from the pin; spines to the banks
     - 358 mean, 300 to 415
     - 1,160 buffers, at least 8 levels; too late and too wide
   * - north taps
     - register tree over the band; one tap at each spine's top for the rest
     - band 296; north 382 to 418
     - channel flip-flops 170 um below their tap
   * - stage taps
     - taps at the spine stage nearest each flip-flop; bank delay at the spine root
     - band 296; taps 278 to 324
     - bank delay also delayed the taps, up to 411
   * - bank drivers
     - as above, the banks on a driver of their own at the spine top
     - all branches 311 to 334 after balancing
     - kept

The tree builder's H-tree is binary, so a tree over the whole die from a pin
on its edge gets deep and its far leaves late. We therefore keep it to the
band, where most flip-flops are (7,505 of 8,544), and reach the channels and
the north strip by our own spines. Each spine is three SLVT buffers from the
trunk to the bank clock pins, and the banks and each tap hang on it side by
side, so delay added for one leaves the others alone.

Balancing adds BUFx2 buffers, 27 ps each, at a branch root until its mean is
nearest the latest branch. Once balanced, every branch mean lies within
324 +/- 10 ps:

.. code-block:: text

   cts: one BUFx2_ASAP7_75t_L adds 27.0 ps
   cts: band mean latency 322.6 ps against 324.0, 1 delay buffers
   cts: banks3 mean latency 324.4 ps against 324.0, 1 delay buffers
   cts: clock_column5_tap2 mean latency 333.6 ps against 324.0, 1 delay buffers
   cts: clock_column4_tap2 mean latency 310.7 ps against 324.0, 1 delay buffers

OpenROAD's skew report on the kept tree, before timing repair, gives core_clk
a largest pair of 341.8 and 266.6 ps at the slow corner. The 27 ps step of the
delay buffer limits how close the branches come. The skew and insertion
targets are judged on the routed design by the project's own script.
