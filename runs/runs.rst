Runs
====

Each row is a run of the flow that decided something. Setup is the worst
slack at the slow corner in ``func``, hold the worst at the fast corner.
Figures before the clock tree use ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - TAPS
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - :doc:`01_trial_taps2`
     - a5feb68
     - 2
     - detailed placement
     - -32.1
     - -628
     - not read
     - not routed
     - not routed
     - 73,613
     - 9,528
   * - :doc:`02_place_taps1`
     - e8f0023
     - 1
     - detailed placement
     - -13.1
     - -101.7
     - -15.0
     - not routed
     - not routed
     - 56,354
     - 7,272
   * - :doc:`03_route_signoff`
     - e056ae4
     - 1
     - GDS, full sign-off
     - -0.2
     - -0.2
     - +1.7
     - 0
     - 0
     - 59,713
     - 7,628
   * - :doc:`04_eco`
     - 26db28d
     - 1
     - ECO, full sign-off
     - +7.1
     - 0
     - +5.1
     - 0
     - 0
     - 59,764
     - 7,633
   * - :doc:`05_pair`
     - 26db28d
     - 1
     - pair GDS, full sign-off
     - +144 (``func``)
     - 0 (``func``)
     - -250 (``shift``)
     - 0
     - 0
     - 791 port buffers
     - 62.6
   * - :doc:`06_iqc_signoff`
     - b51498c
     - 1
     - run 04 recorded, SIGNOFF PASS
     - +7.3
     - 0
     - +5.3
     - 0
     - 0
     - 59,764
     - 7,633
   * - :doc:`07_clean_rebuild`
     - 30dbf66
     - 1
     - clean rebuild, SIGNOFF PASS
     - +11.2
     - 0
     - +5.2
     - 0
     - 0
     - 59,866
     - 7,637
   * - :doc:`08_stacking_grid`
     - 47e7df9
     - 1
     - stacking grid, SIGNOFF PASS
     - +13.3
     - 0
     - +6.0
     - 0
     - 0
     - 61,635
     - 7,774
   * - :doc:`08_stacking_grid` (pair)
     - 47e7df9
     - 1
     - pair GDS, all checks pass
     - +103.6 (every mode)
     - 0
     - +13.2 (every mode)
     - 0
     - 0
     - port buffers
     - 61.2
   * - :doc:`09_release`
     - 9c181ba
     - 1
     - clean rebuild, both levels SIGNOFF PASS, release
     - +13.3
     - 0
     - +6.0
     - 0
     - 0
     - 61,635
     - 7,774
   * - :doc:`10_release_1_1_build`
     - 6ec6feb
     - 1
     - iqc SIGNOFF PASS, pair fails setup from presetn
     - +8.1
     - 0
     - +2.2
     - 0
     - 0
     - 60,802
     - 7,756
   * - :doc:`11_release_1_1_resets`
     - 6dff720
     - 1
     - both levels, reset trees kept in the Vt swap
     - +8.1
     - 0
     - +2.2
     - 0
     - 0
     - 60,802
     - 7,756
   * - :doc:`12_hold_delay_cells`
     - 1b145a2 and the tree step's change
     - 1
     - clock tree step on run 11's placement, HB cells free for hold
     - -8.0
     - not read
     - +5.9
     - not routed
     - not routed
     - 597 hold cells, against 1,251
     - not read
   * - :doc:`13_release_1_1`
     - 4b53f03
     - 1
     - iqc fails hold by 0.36 ps at FF, behind a moved clock buffer
     - +8.0
     - 0
     - -0.4
     - 0
     - 0
     - 60,045
     - 7,725
   * - :doc:`14_release_1_1`
     - 39c2dcf, from the Vt swap on c0178e0
     - 1
     - clean rebuild, both levels SIGNOFF PASS, release 1.1
     - +8.0
     - 0
     - +9.1
     - 0
     - 0
     - 60,071
     - 7,728
   * - :doc:`15_views_capacitance_range`
     - 22805df
     - 1
     - views and the abutment check on run 14's block, chained paths within 1.1 ps of flat
     - run 14's
     - run 14's
     - run 14's
     - not routed again
     - not routed again
     - run 14's
     - run 14's
   * - :doc:`16_release_1_1`
     - 22805df
     - 1
     - one clean make signoff, both levels SIGNOFF PASS, release 1.1
     - +8.0
     - 0
     - +9.1
     - 0
     - 0
     - 60,071
     - 7,728
   * - :doc:`17_saturation_flags`
     - 340bc69 to the landing
     - 1
     - metal-only change 1 on the 1.1 spares (iqc_eco1), 76 spares, 117 nets routed again; open on 51 routing and 18 DRC markers
     - +7.0
     - 0
     - +9.0
     - 0
     - 51 routing, 18 DRC
     - 60,071
     - 7,728
   * - :doc:`18_eco_route_plain`
     - d8d1bca to the landing
     - 1
     - iqc_eco1 routed again in a session of the patched database; routing, drc and frozen (M6 to M9, V5 to V8) pass; fails electrical, 1.1 ps of slew on pwdata[22]'s buffered net
     - +7.8
     - 0
     - +9.1
     - 0
     - 0
     - 60,071
     - 7,728
   * - :doc:`19_release_1_2_rebuild`
     - db0a968
     - 1
     - one clean make signoff of release 1.2 as it stands: iqc PASS, iqc_eco1 OPEN on two slew items at SS, iqc_pair OPEN on levels, the three script sets pass
     - +7.8
     - 0
     - +9.1
     - 0
     - 0
     - 60,071
     - 7,728

runs/signoff.csv holds the figures that sign-off's record check compares. It
is written by scripts/record_figures.py from the report of each level's
sign-off run.

Cells count placed instances without taps and fill. From run 03 on, setup
and hold are sign-off's, with extracted parasitics.
