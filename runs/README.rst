Runs
====

One row for each run that decided something. WNS and TNS are setup figures
at SS in ``func`` mode, with placement parasitics and an ideal clock until a
clock tree exists, with global-route parasitics after it, and from the
sign-off run on extracted parasitics once the design is routed. Overflow is the total of a two-iteration global route after
detailed placement, or of the full global route where the run reached it.
Hold is the worst hold slack at FF. Area is standard-cell area without taps. A dash marks a
figure the run did not reach.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells / area (um2)
   * - `r01 <r01_synthesis.rst>`_
     - dab7d67
     - synthesis
     - -12
     - -74
     - -
     - -
     - -
     - 42,585 / 5,714
   * - `r02 <r02_first_placement.rst>`_
     - ecfcbe9
     - detailed placement
     - -17.9
     - -150.0
     - -
     - 2,907
     - -
     - 44,842 / 6,772
   * - `r03 <r03_sensor_at_centroid.rst>`_
     - d2429e1
     - detailed placement
     - -4.6
     - -4.6
     - -
     - 481
     - -
     - 44,617 / 6,755
   * - `r04 <r04_ci_flow.rst>`_
     - 042e3f9
     - detailed placement
     - +13.8
     - 0
     - -
     - 465
     - -
     - 44,590 / 6,752
   * - `r05 <r05_clock_tree_global_route.rst>`_
     - 887ee90
     - global route
     - -14.1
     - -129.6
     - -11.9 (FF)
     - 0
     - -
     - 50,008 / 7,474
   * - `r06 <r06_routed_signoff.rst>`_
     - 80c9e57
     - GDS, full sign-off
     - +9.0
     - 0
     - -15.5 (FF)
     - 0
     - 256 router, 475 deck
     - 50,000 / 7,481
   * - `r07 <r07_outline_grid_clock.rst>`_
     - 05a8bbe
     - detailed route, stopped
     - +7.2
     - 0
     - -3.8 (FF)
     - 0
     - -
     - 49,916 / 7,470
   * - `r08 <r08_closure.rst>`_
     - 5beb1f2
     - GDS, full sign-off, views (release 1.0)
     - +7.9
     - 0
     - -3.1 (FF)
     - 0
     - 0 router, 0 deck
     - 50,286 / 7,529
   * - `r09 <r09_closure.rst>`_
     - afec3b0
     - GDS, SIGNOFF PASS, views (release 1.1)
     - +16.5
     - 0
     - +2.6 (FF)
     - 0
     - 0 router, 0 deck
     - 50,324 / 7,535
   * - `r10 <r10_closure.rst>`_
     - b06d7b5
     - GDS, SIGNOFF PASS, views; alone on the machine, every database as r09's (release 1.1)
     - +16.5
     - 0
     - +2.6 (FF)
     - 0
     - 0 router, 0 deck
     - 50,324 / 7,535
   * - `r11 <r11_spares_signoff.rst>`_
     - 9db0043
     - GDS, SIGNOFF FAIL (``electrical``: 2 slew pins at FF); spare cells; alone on the machine
     - +13.6 (ECO)
     - 0
     - +2.3 (FF, ECO)
     - 0
     - 0 router, 0 deck
     - 51,033 / 7,613
   * - `r13 <r13_release_1_2.rst>`_
     - ed5f10a
     - GDS, SIGNOFF PASS, views (release 1.2); spare cells, three ECO rounds; alone on the machine
     - +15.0
     - 0
     - +2.3 (FF)
     - 0
     - 0 router, 0 deck
     - 51,034 / 7,613
   * - `r13t <r13t_eco_trial.rst>`_
     - ed5f10a
     - metal-only ECO trial on release 1.2 (not a release): 13 nets routed again, 68.8 um, 5 spares
     - +15.0 (stage's own)
     - 0
     - +2.3 (FF, stage's own)
     - -
     - 0 router in the scratch session; sign-off: 4 corner-spacing, 2 deck (SIGNOFF FAIL)
     - 51,034 / 7,613
   * - `r14 <r14_ci_checks_eco_cells.rst>`_
     - 7e73cc5
     - GDS, SIGNOFF PASS, views (release 1.2 rebuilt unchanged); CI checks of macros and supplies, one cell set in every ECO round; alone on the machine
     - +15.0
     - 0
     - +2.3 (FF)
     - 0
     - 0 router, 0 deck
     - 51,034 / 7,613
