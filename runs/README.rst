Runs
====

One row per run that decided something. Slack is at the slow corner (setup) and the fast corner (hold), in ns. Records of each run are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
     - Record
   * - partition first pass, placement
     - ``dpp_channel``
     - detailed placement
     - -0.231
     - -17.48
     - +0.092
     - none
     - not run
     - 121,971 cells after scan, core 204,664
     - ``channel_first_pass.rst``
   * - partition first pass, sign-off
     - ``dpp_channel``
     - routed GDS, whole sign-off
     - +0.952
     - 0
     - +0.051
     - 0
     - 0
     - 144,374 placed cells, die 212,503
     - ``channel_first_pass.rst``
   * - partition at ``FAST_LENGTH`` 8, routed
     - ``dpp_channel``
     - routed GDS and views
     - +0.37 (flow's final report)
     - 0
     - not run
     - none
     - not run
     - 108,628 cells after scan, die 435.36 x 434.70 um
     - this table
   * - partition sign-off at ``FAST_LENGTH`` 8
     - ``dpp_channel``
     - routed GDS, whole sign-off, SIGNOFF PASS
     - +1.043
     - 0
     - +0.056
     - none
     - 0
     - 128,674 placed cells, die 189,251
     - ``channel_signoff.rst``
   * - chip first placement, before repair
     - ``cortez_dpp``
     - detailed placement
     - -2.598
     - -115.37
     - 
     - not run
     - not run
     - 
     - ``top_first_placement.rst``
   * - chip first placement
     - ``cortez_dpp``
     - detailed placement after setup repair
     - -0.026
     - -0.049
     - -0.462 (ideal clocks)
     - not run
     - not run
     - 605,240 top cells; 53.7% chip utilization
     - ``top_first_placement.rst``
   * - chip placement on the 435 um partition views, after the RTL timing fixes
     - ``cortez_dpp``
     - detailed placement after setup repair
     - -0.041
     - -0.041
     - -0.44 (ideal clocks)
     - not run
     - not run
     - 52.8% chip utilization at the floorplan
     - ``top_first_route.rst``
   * - chip first full pass
     - ``cortez_dpp``
     - routed, GDS with seal ring and metal fill, sign-off of every check
     - -3.467
     - -53.19
     - +0.001 func, -0.221 shift
     - none
     - 0 router violations; DRC deck on the partly filled GDS
     - 699,250 placed top cells; 56.9% chip utilization
     - ``top_first_route.rst``
   * - chip closure, run B (pads fed, clock rework)
     - ``cortez_dpp``
     - routed, sign-off of layout and timing
     - -4.919
     - -27.72
     - -0.418 shift
     - none
     - 0 router violations
     - 695,458 placed top cells
     - ``top_closure.rst``
   * - chip closure, run B with the ECO
     - ``cortez_dpp``
     - ECO routed, GDS with seal ring and fill in tiles, whole sign-off
     - +0.243
     - 0
     - -0.147 func (slow), -0.124 (fast)
     - none
     - LVS clean; DRC only on the fill (26 TM2Fil.c, 59,072 off-grid squares)
     - 710,379 placed top cells; 57.2% chip utilization
     - ``top_closure.rst``
   * - clean-checkout ``make signoff``, commit 9a83202
     - ``cortez_dpp``
     - GDS with seal ring and fill, whole sign-off, SIGNOFF PASS
     - +0.228
     - 0
     - +0.082
     - 0
     - 0
     - 716,316 placed top cells; 57.3% chip utilization
     - ``top_signoff.rst``
   * - clean-checkout ``make signoff``, commit a905766 (partition diodes at its inputs)
     - both
     - partition signed off; chip stopped in the first ECO pass (DRT-0352)
     - +1.028 (partition)
     - 0
     - +0.055 (partition)
     - none
     - 0 (partition)
     - 129,115 partition cells with 81 diodes
     - ``top_signoff.rst``
   * - release 1.0: ``make signoff`` at 4892a9a, ECO and later steps again by ``make signoff-eco`` at 9ddfb84
     - ``cortez_dpp``
     - GDS with seal ring and fill, whole sign-off and ``--release`` at both levels, SIGNOFF PASS
     - +0.382
     - 0
     - +0.080
     - none
     - 0
     - 57.2% chip utilization; antenna ratios all under 200
     - ``top_signoff.rst``
   * - revision 2: functional ECO on the build of release 1.0 (``make rev2-eco``, scripts of 9dacd06)
     - ``cortez_dpp``
     - GDS with seal ring and fill, whole sign-off, SIGNOFF PASS
     - +0.295
     - 0
     - +0.080
     - none
     - 0
     - 615 cells added, 317 removed, none moved; 57.3% chip utilization
     - ``rev2_eco.rst``
   * - releases 1.0 and 1.1: one uninterrupted clean-checkout ``make signoff`` of b126278 (run 4)
     - both
     - both releases to GDS, whole sign-off and ``--release`` at both levels and for revision 2, SIGNOFF PASS
     - +0.382 (1.0), +0.295 (1.1)
     - 0
     - +0.080
     - none
     - 0
     - 57.2% (1.0), 57.3% (1.1) chip utilization; 615 cells added, 317 removed, none moved
     - ``top_signoff.rst``, ``rev2_eco.rst``
   * - release 2.0: partition on release 1.1's RTL with small clock buffers
     - ``dpp_channel``
     - routed GDS, whole sign-off, all checks but the record pass
     - +1.012
     - 0
     - +0.046
     - none
     - 0
     - 121,050 cells; 6.458 mW
     - ``release_2_0.rst``
   * - release 2.0: gated partition (727db4f)
     - ``dpp_channel``
     - routed GDS, whole sign-off, all checks but the record pass
     - +0.381
     - 0
     - +0.048
     - none
     - 0
     - 117,980 cells; 3.579 mW
     - ``release_2_0.rst``
   * - release 2.0: gated chip, collars each on their own gate
     - ``cortez_dpp``
     - global route, stopped
     - -0.663 (tree stage)
     - not kept
     - not kept
     - 38,494 after ten extra iterations
     - not run
     - pair channels 77% filled at synthesis
     - ``release_2_0.rst``
   * - release 2.0: gated chip, one collar gate per bank, buf_8 tree levels (acccd30)
     - ``cortez_dpp``
     - global route converged, reroute after timing repair stalled and stopped
     - +0.065 (tree stage)
     - 0 (tree stage)
     - +0.001 (tree stage)
     - none before repair
     - not run
     - pair channels 72 to 73% filled; 410 clock delay cells
     - ``release_2_0.rst``
   * - release 2.0: gated chip with global routing's repair skipped
     - ``cortez_dpp``
     - detailed route (0 violations); sign-off power, clocks, slack and electrical on it; first ECO pass stopped at antenna diode placement
     - -3.803
     - -57.5
     - -0.122
     - none
     - 0 (router)
     - 43.911 mW chip power before repair
     - ``release_2_0.rst``
   * - release 2.0: run restart RTL (8900d4a), base and first ECO pass (ec4100c)
     - ``cortez_dpp``
     - first ECO pass routed (0 violations), GDS with seal ring and fill, whole sign-off: 27 passed, failed slack, clocks, electrical
     - -0.559
     - -0.959
     - -0.117
     - none
     - 0
     - 735,394 um\ :sup:`2` cells, 63.4%; 44.159 mW
     - ``release_2_0.rst``
   * - release 2.0: second ECO pass (c6e2389)
     - ``cortez_dpp``
     - repair on placement estimates; detailed route ended after 64 iterations
     - -0.009 (estimate)
     - not kept
     - +0.101 (estimate)
     - none
     - 13 (router)
     - 1,198 nets routed again
     - ``release_2_0.rst``
   * - release 2.0: waiting closing headers RTL (efe12b3), base and first ECO pass
     - ``cortez_dpp``
     - first ECO pass routed (0 violations), GDS with seal ring and fill, whole sign-off: 27 passed, failed slack, clocks, electrical
     - -1.548
     - -15.47
     - -0.081
     - none
     - 0
     - 745,285 um\ :sup:`2` cells, 63.7%; 44.438 mW
     - ``release_2_0.rst``
   * - release 2.0: second ECO pass on that build (efe12b3)
     - ``cortez_dpp``
     - repair on placement estimates; detailed route stopped after 16 iterations, not converging
     - +0.106 (estimate)
     - not kept
     - +0.037 (estimate)
     - none
     - 197 (router)
     - 1,112 nets routed again
     - ``release_2_0.rst``
