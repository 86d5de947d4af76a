Runs
====

Every run of the flow that decided something. Setup is at the slow corner
(SS, 0.63 V, 100 C) and hold at the fast corner, with 35 ps setup and 10 ps
hold uncertainty, 5% derate and 10% on the macros. Up to placement the clocks
are ideal; after the tree they are propagated. WNS and TNS are core_clk's,
the worst clock in every run. Parasitics are estimated from placement or
global routing until the final row, which reads the extracted SPEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first placement
     - 4ea7cc1
     - placement
     - -270.7
     - -111,110
     - not run
     - not run
     - not run
     - 7,700 (62,651 with macros)
     - ``first_placement.rst``
   * - trial synthesis
     - 7fdb360
     - synthesis
     -
     -
     -
     -
     -
     - 4,730 to 7,630 (8 to 32 entries)
     - ``trial_synthesis.rst``
   * - second placement
     - d54f01a
     - placement
     - -20.4
     - -130.3
     - not run
     - not run
     - not run
     - 7,775
     - ``second_placement.rst``
   * - third placement
     - 1a4248a
     - placement
     - -4.2
     - -24.3
     - not run
     - not run
     - not run
     - 8,184 (63,135 with macros)
     - ``third_placement.rst``
   * - fourth placement
     - 8a6986c
     - placement
     - -4.2
     - -24.3
     - not run
     - not run
     - not run
     - 63,135 with macros
     - ``clock_tree.rst``
   * - tree and repair, words merged
     - 8a6986c
     - clock tree
     - -0.2
     - -0.2
     - +13.4
     - not run
     - not run
     - 63,761 (55%)
     - ``clock_tree.rst``
   * - global route, words merged
     - 39f2f53
     - global route
     - -1.5
     - -2.6
     - +15.0
     - 0
     - not run
     - 63,793 (55%)
     -
   * - detailed route, words merged
     - 4224080
     - detailed route, iteration 1
     -
     -
     -
     - 0
     - 22,872 after iteration 0
     -
     - stopped for the next netlist
   * - arrays mapped with memory optimization
     - 4224080
     - clock tree
     - -85.7
     - -4,878.6
     - +13.4
     - not run
     - not run
     -
     - ``synthesis_arrays.rst``
   * - arrays without memory inference
     - dd037b1
     - clock tree
     - -0.3
     - -0.3
     - +14.9
     - not run
     - not run
     -
     - ``synthesis_arrays.rst``
   * - arrays mapped word by word, placement
     - 9e5d662
     - placement
     - -7.9
     - -59.9
     - not run
     - not run
     - not run
     - 63,199 (54%)
     - ``synthesis_arrays.rst``
   * - first route, tree and repair
     - 9e5d662
     - clock tree
     - 0.0
     - 0.0
     - +12.9
     - not run
     - not run
     - 63,734 (55%)
     - ``first_route.rst``
   * - first route, global route
     - 9e5d662
     - global route
     - -38.5
     - -233.2
     - +15.0
     - 0
     - not run
     - 63,763 (55%)
     - ``first_route.rst``
   * - first route, detailed route and sign-off
     - 9e5d662
     - GDS, whole sign-off
     - -32.9
     - -804.1
     - -1.2
     - 0
     - 0 from the router and the sign-off checker; 0 deck markers beyond the stock classes
     - 63,763 (55%)
     - ``first_route.rst``
   * - second trial synthesis, parallel compare
     - 3edc125
     - synthesis
     -
     -
     -
     -
     -
     - 49,351 to 52,850 cells (16 to 20 entries); 17 entries, 50,010
     - ``trial_synthesis.rst``
   * - second route, placement
     - 3edc125
     - placement
     - -32.3
     - -156.1
     - not timed
     - not run
     - not run
     - 63,142 (54%)
     - ``second_route.rst``
   * - second route, tree and repair
     - 3edc125
     - clock tree
     - +34.4
     - 0.0
     - +14.1
     - not run
     - not run
     - 63,761 (55%)
     - ``second_route.rst``
   * - second route, global route with a 22 ps hold margin
     - 8c78786
     - global route, hold repair
     - +7.0
     - 0.0
     - stopped after 25 minutes in hold repair, 4,948 endpoints
     - 0
     - not run
     -
     - ``second_route.rst``
   * - second route, global route
     - 3edc125
     - global route
     - +7.3
     - 0.0
     - +11.6
     - 0
     - not run
     - 63,766 (55%)
     - ``second_route.rst``
   * - second route, detailed route, ECO and sign-off
     - 3edc125
     - GDS, whole sign-off
     - -8.2
     - -29.5
     - +5.7
     - 0
     - 0 from the router and the sign-off checker; 0 deck markers beyond the stock classes
     - 63,766 (55%)
     - ``second_route.rst``
   * - third route, placement
     - 9cee5be
     - placement
     - -15.6
     - -71.9
     - not timed
     - not run
     - not run
     - 63,118 (54%)
     - ``third_route.rst``
   * - third route, tree and repair
     - 9cee5be
     - clock tree
     - +28.6
     - 0.0
     - +13.3 (8,769 hold buffers)
     - not run
     - not run
     - 64,047 (55%)
     - ``third_route.rst``
   * - third route, global route
     - 9cee5be
     - global route
     - +23.9
     - 0.0
     - +10.2
     - 0
     - not run
     - 64,055 (55%)
     - ``third_route.rst``
   * - third route, detailed route, ECO and sign-off
     - 9cee5be
     - GDS, whole sign-off
     - +15.3
     - 0.0
     - +5.3
     - 0
     - 0 from the router and the sign-off checker; 0 deck markers beyond the stock classes
     - 64,066 (55%)
     - ``third_route.rst``
   * - fourth route, global route
     - be44a5a
     - global route
     - +25.1
     - 0.0
     - +10.3
     - 0
     - not run
     - 64,065 (55%)
     - ``fourth_route.rst``
   * - fourth route, detailed route
     - be44a5a
     - detailed route, extracted
     - -0.5
     - -0.5
     - -18.4 (before the ECO)
     - 0
     - 0 from the router
     - 64,065 (55%)
     - ``fourth_route.rst``
   * - fourth route, ECO and final
     - be44a5a
     - final database, no sign-off
     - +15.3
     - 0.0
     - +2.7
     - 0
     - 0 from the router
     - 64,065 (55%)
     - ``fourth_route.rst``
   * - fifth route, global route, trunk rule at double width and spacing, 100 um wire limit
     - 5e873ba with double width in the rule
     - global route
     - +8.0
     - 0.0
     - +10.4
     - 0
     - not run
     - 64,326 (55%)
     - ``fifth_route.rst``
   * - the same, detailed route
     - 5e873ba with double width in the rule
     - stopped at the 15th iteration
     - not read
     - not read
     - not read
     - 0
     - 48 "Rect Only" on M5 from the router, unchanged since its 12th iteration
     - 64,326 (55%)
     - ``fifth_route.rst``
   * - wire limit 130 um, global route, rule at double width and spacing
     - 5e873ba with double width in the rule, ``REPAIR_MAX_WIRE_LENGTH=130``
     - global route
     - -3.4
     - -3.4
     - +10.8
     - 0
     - not run
     - 64,176 (55%)
     - ``fifth_route.rst``
   * - fifth route, global route
     - 5e873ba
     - global route
     - -7.7
     - -13.3
     - +10.5
     - 0
     - not run
     - 64,339 (55%)
     - ``fifth_route.rst``
   * - fifth route, detailed route
     - 5e873ba
     - detailed route, extracted
     - -6.3
     - -27.5
     - -3.3 (before the ECO)
     - 0
     - 0 from the router
     - 64,339 (55%)
     - ``fifth_route.rst``
   * - release run, detailed route (equal to the fifth route's)
     - f72bbb5
     - detailed route, extracted
     - -6.3
     - -27.5
     - -3.3 (before the ECO)
     - 0
     - 0 from the router
     - 64,339 (55%), the fifth route's
     - ``release.rst``
   * - release run, ECO, final and sign-off
     - 04823f7 from the ECO stage on
     - GDS, views, whole ``signoff run``
     - +7.6
     - 0
     - +5.9
     - 0
     - 0 from the router; sign-off DRC passed
     - 8,970 of cells and 54,951 of macros, the sign-off's count (55.4%)
     - ``release.rst``
   * - release 1.1 ECO, first attempt (direct loads on released nets)
     - bd9d604
     - ECO change routed, repair, final extraction
     - -5.8 (final); -8.6 before the repair
     - -16.3
     - +5.9
     - 0
     - 0 from the router
     - not read
     - ``eco.rst``
   * - release 1.1 ECO, second attempt, final and sign-off
     - d643c8f, final and views by 8950f1e
     - GDS, views, whole ``signoff run`` (``sedge_iqm_eco``)
     - +8.5
     - 0
     - +5.9
     - 0
     - 0 from the router; sign-off DRC passed
     - 9,011 of cells, the sign-off's count
     - ``eco.rst``
   * - release 1.1 first release run (exit status 1, a route killed for memory), release 1.0's part
     - 7af5e1c
     - GDS, views, whole ``signoff run`` (``sedge_iqm``)
     - +7.6
     - 0
     - +5.9
     - 0
     - 0 from the router; sign-off DRC passed
     - 8,970 of cells, the sign-off's count (databases equal to 1.0's release run)
     - ``release_1_1.rst``
   * - release 1.1 first release run (exit status 1, a route killed for memory), release 1.1's part
     - 7af5e1c
     - GDS, views, whole ``signoff run`` (``sedge_iqm_eco``)
     - +8.5
     - 0
     - +5.9
     - 0
     - 0 from the router; sign-off DRC passed
     - 9,011 of cells, the sign-off's count (databases equal to the ECO's development run)
     - ``release_1_1.rst``
   * - release 1.1 release run (exit status 0), release 1.0's part
     - e115aaa
     - GDS, views, whole ``signoff run`` (``sedge_iqm``)
     - +7.6
     - 0
     - +5.9
     - 0
     - 0 from the router; sign-off DRC passed
     - 8,970 of cells, the sign-off's count (databases equal to 1.0's release run)
     - ``release_1_1.rst``
   * - release 1.1 release run (exit status 0), release 1.1's part
     - e115aaa
     - GDS, views, whole ``signoff run`` (``sedge_iqm_eco``)
     - +8.5
     - 0
     - +5.9
     - 0
     - 0 from the router; sign-off DRC passed
     - 9,011 of cells, the sign-off's count (databases equal to the ECO's development run)
     - ``release_1_1.rst``
   * - release 1.2 first attempt (the move at the balance stage), change route and repair estimate
     - 9072894
     - detailed route, then the release's ECO stage, stopped in its second route
     - -65.3 (19 endpoints) on the extraction after the change route
     - -668.4
     - +5.9
     - 0
     - 0 from the router
     - not measured
     - ``eco_1_2.rst``
   * - release 1.2 development run (the move at the sizing stage)
     - 960e864
     - GDS, views, whole ``signoff run`` (``sedge_iqm_1_2``)
     - +8.5
     - 0
     - +5.9
     - 0
     - 0 from the router; sign-off DRC passed
     - 9,027 of cells, the sign-off's count
     - ``eco_1_2.rst``
   * - release 1.2 release run (exit status 0), release 1.0's part
     - 16ca45e
     - GDS, views, whole ``signoff run --release`` (``sedge_iqm``)
     - +7.6
     - 0
     - +5.9
     - 0
     - 0 from the router; sign-off DRC passed
     - 8,970 of cells, the sign-off's count (databases equal to 1.0's release run)
     - ``release_1_2.rst``
   * - release 1.2 release run (exit status 0), release 1.1's part
     - 16ca45e
     - GDS, views, whole ``signoff run --release`` (``sedge_iqm_eco``)
     - +8.5
     - 0
     - +5.9
     - 0
     - 0 from the router; sign-off DRC passed
     - 9,011 of cells, the sign-off's count (databases equal to 1.1's release run)
     - ``release_1_2.rst``
   * - release 1.2 release run (exit status 0), release 1.2's part
     - 16ca45e
     - GDS, views, whole ``signoff run --release`` (``sedge_iqm_1_2``)
     - +8.5
     - 0
     - +5.9
     - 0
     - 0 from the router; sign-off DRC passed
     - 9,027 of cells, the sign-off's count (databases equal to the development run)
     - ``release_1_2.rst``
   * - 900 MHz grade, first placement
     - 85ccd54
     - placement
     - -16.0
     - -800.5
     - not run
     - not run
     - not run
     - 8,440
     - ``grade900.rst``
   * - 900 MHz grade, first tree through global routing
     - e24b929
     - global route
     - -86.7
     - -11,647.1
     - +9.4
     - 0
     - not run
     - 9,532
     - ``grade900.rst``
   * - 900 MHz grade, trial of the early ``deq_room`` and state bank delay (4 threads)
     - 1da303d
     - repair after the tree
     - +14.1
     - 0
     - +4.8
     - not run
     - not run
     - 9,382
     - ``grade900.rst``
   * - 900 MHz grade, development run (stopped in the ECO stage)
     - 1da303d
     - detailed route, extracted
     - -58.0
     - -2,096.0
     - +1.8
     - 0
     - 0 from the router
     - not read
     - ``grade900.rst``
   * - 900 MHz grade, second run finished without the ECO repair, whole ``signoff run``
     - 760182a
     - GDS, views, whole ``signoff run`` (``sedge_iqm_900``, FAIL on slack and record)
     - -58.0
     - -2,096.0
     - +1.8
     - 0
     - 0 from the router; sign-off DRC passed
     - 8,991 of cells, the sign-off's count
     - ``grade900.rst``
   * - 900 MHz grade, global routing at 100 um wire buffering
     - 760182a
     - global route
     - -53.6
     - -2,135.2
     - +6.4
     - 0
     - not run
     - not read
     - ``grade900.rst``
   * - 900 MHz grade, ECO stage with congestion allowed (trial on the second route)
     - 992bac4
     - ECO and final, extracted
     - -69.0
     - -3,616.8
     - +21.7 at SS
     - not read
     - 0 from the router
     - not read
     - ``grade900.rst``
   * - 900 MHz grade, third run's placement (ready FIFO's head registered)
     - cdf3cd1
     - placement
     - -5.7
     - -26.3
     - not run
     - not run
     - not run
     - not read
     - ``grade900.rst``
   * - 900 MHz grade, third run's tree with the state banks one buffer late
     - cdf3cd1
     - repair after the tree
     - -35.6
     - -1,532.1
     - +9.0
     - not run
     - not run
     - not read
     - ``grade900.rst``
   * - 900 MHz grade, trial of the state banks in the middle channels (``MACRO_BANK_ORDER`` as in the record)
     - 11c7abf
     - repair after the tree
     - -27.1
     - -512.0
     - not read
     - not run
     - not run
     - not read
     - ``grade900.rst``
   * - 900 MHz grade, third run (state banks without delay), routed and read by the whole ``signoff run`` without the ECO repair
     - 11c7abf
     - GDS, views, whole ``signoff run`` (``sedge_iqm_900``, FAIL on slack and record)
     - -26.2
     - -648.3
     - -4.4 at FF
     - 0
     - 0 from the router; sign-off DRC passed
     - 9,060 of cells, the sign-off's count
     - ``grade900.rst``
   * - release 1.3, first form of the RTL change (the reserved SCAN issuing at any fill), stopped at global routing when the review's R1 changed the RTL
     - 36a2ed7's flow scripts, RTL of the first form
     - global route and repair
     - +10.1
     - 0
     - +10.1 at FF
     - 0
     - not run
     - not read
     - ``release_1_3.rst``
   * - release 1.3, development run, two ECO passes, whole ``signoff run`` with ``--record`` and then ``--release``, and the own checks
     - 36a2ed7 to the first ECO pass, 618fd6b after it
     - GDS, views, whole ``signoff run`` (``sedge_iqm_1_3``)
     - +3.5 (final stage's own report)
     - 0
     - +1.4 at FF
     - 0
     - 0 from the router; sign-off DRC passed
     - 8,931 of cells, the sign-off's count
     - ``release_1_3.rst``
   * - release 1.3, release run, one ``make signoff`` in a clean clone, 8 threads, 4 h 47 min, exit status 0
     - 082d72f
     - GDS, views, whole ``signoff run --release`` (``sedge_iqm_1_3``, PASS) and the own checks
     - +3.5 (the sign-off's; the final database equal to the development run's)
     - 0
     - +1.4 at FF
     - 0
     - 0 from the router; sign-off DRC passed
     - 8,931 of cells, the sign-off's count
     - ``release_1_3.rst``
