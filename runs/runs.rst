rcal runs
=========

Each row is a run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.2 ns setup uncertainty, hold at the fast
corner, both on placement parasitics unless the stage says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - 01_first_placement
     - 12870a8
     - placement, global-route estimate
     - -1.021 (-3.615 at the estimate)
     - -11.28
     - -0.018
     - 1
     - not routed
     - 772,748
   * - 02_placement_cycle1
     - 1b6ef72
     - placement, global-route estimate
     - +0.089 (-0.467 at the estimate)
     - 0.00
     - +0.045
     - 0
     - not routed
     - 773,628
   * - 03_clock_tree
     - 1b6ef72
     - clock tree, placement parasitics
     - +0.031
     - 0.00
     - +0.021
     - not routed
     - not routed
     - not measured
   * - 04_first_route
     - 1b6ef72
     - detailed route, failed after routing
     - not measured
     - not measured
     - not measured
     - 0
     - 12 router markers, 26 antenna nets
     - not measured
   * - 05_second_route
     - 1b6ef72
     - detailed route, first routed database
     - -0.214 (route estimate)
     - -0.63
     - -0.445 (route estimate)
     - 0
     - 13 router markers, 0 antenna nets
     - not measured
   * - 06_first_signoff
     - 1b6ef72
     - whole sign-off on run 05's database
     - -0.574 (extracted)
     - -5.07
     - -0.052 (extracted)
     - 0
     - 13 router markers; DRC M1.b 672, M2.b 2, NW.b1 780; 2 LVS shorts
     - 822,674
   * - 07_clean_route
     - 1b6ef72
     - detailed route, extracted, whole sign-off
     - +0.278 (extracted)
     - 0.00
     - -0.004 (extracted)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 838,173
   * - 08_eco
     - 1b6ef72
     - ECO on the routed database, whole sign-off
     - +0.278 (extracted)
     - 0.00
     - +0.030 (extracted)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 838,333
   * - 09_burst_power
     - 1b6ef72
     - power and IR drop at the sustained burst, on run 08's database
     - +0.278 (extracted)
     - 0.00
     - +0.030 (extracted)
     - 0
     - not rerun
     - 838,333
   * - 10_clean_signoff, revision A
     - 1b6ef72
     - whole flow from a clean checkout, whole sign-off
     - +0.355 (extracted)
     - 0.00
     - +0.029 (extracted)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 838,195
   * - 10_clean_signoff, revision B (11_revb_eco)
     - 1b6ef72
     - ECO on revision A's routed database, whole sign-off
     - +0.146 (extracted)
     - 0.00
     - +0.029 (extracted)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 846,082
   * - 12_revb_clock_wires, revision B
     - 1b6ef72
     - ECO with the clock wiring held, on run 08's database, whole sign-off
     - +0.148 (extracted)
     - 0.00
     - +0.030 (extracted)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 847,566
   * - 13_release_signoff, revision A
     - 1b6ef72
     - whole flow from a clean checkout, whole sign-off
     - +0.099 (extracted)
     - 0.00
     - +0.028 (extracted)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 839,782
   * - 13_release_signoff, revision B (12_revb_clock_wires)
     - 1b6ef72
     - ECO on revision A's routed database, whole sign-off
     - +0.099 (extracted)
     - 0.00
     - +0.028 (extracted)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 849,007
   * - 14_revc_eco, revision C
     - 1b6ef72 and the patch of revision C
     - ECO on run 13's revision B, whole sign-off
     - -0.901 (extracted)
     - -3.29
     - +0.028 (extracted)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 851,438
   * - 15_release_1_2, revision C, development build
     - 1b6ef72 and the patch of revision C
     - two-stage ECO on run 13's revision B, whole sign-off without
       ``--record``
     - +0.090 (extracted)
     - 0.00
     - +0.028 (extracted)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 853,162
   * - 15_release_1_2, revision A
     - 1b6ef72
     - whole flow from a clean checkout, whole sign-off
     - +0.099 (extracted)
     - 0.00
     - +0.028 (extracted)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 839,782
   * - 15_release_1_2, revision B
     - 1b6ef72
     - ECO on revision A's routed database, whole sign-off
     - +0.099 (extracted)
     - 0.00
     - +0.028 (extracted)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 849,007
   * - 15_release_1_2, revision C
     - 1b6ef72 and the patch of revision C
     - two-stage ECO on revision B's routed database, whole sign-off
     - +0.099 (extracted; +0.101 into the record registers)
     - 0.00
     - +0.028 (extracted)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 853,167
   * - 16_release_1_2_repeat, revision C, development build
     - 1b6ef72 and the patch of revision C
     - ECO on run 15's revision B with buffers in net name order and three
       sizing passes, sign-off without ``--record``
     - +0.080 (extracted)
     - 0.00
     - +0.028 (extracted)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 853,203
   * - 16_release_1_2_repeat, revision A
     - 1b6ef72
     - whole flow from a clean checkout, whole sign-off
     - +0.099 (extracted)
     - 0.00
     - +0.028 (extracted)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 839,782
   * - 16_release_1_2_repeat, revision B
     - 1b6ef72
     - ECO on revision A's routed database, whole sign-off
     - +0.099 (extracted)
     - 0.00
     - +0.028 (extracted)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 849,007
   * - 16_release_1_2_repeat, revision C
     - 1b6ef72 and the patch of revision C
     - ECO on revision B's routed database, the development build's
       database, whole sign-off
     - +0.080 (extracted, into the record registers)
     - 0.00
     - +0.028 (extracted)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 853,203
   * - 17_quiet_and_fill, revision A
     - 72f7841
     - whole flow and fill in one working tree, sign-off with ``--record``
       and ``--release``
     - +0.128 (extracted)
     - 0.00
     - +0.045 (extracted), +0.006 in mode shift
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 836,907
   * - 17_quiet_and_fill, revision B
     - 72f7841
     - ECO on revision A's routed database and fill, sign-off with
       ``--record`` and ``--release``
     - +0.128 (extracted)
     - 0.00
     - +0.045 (extracted), +0.008 in mode shift
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 846,229
   * - 17_quiet_and_fill, revision C
     - 72f7841 and the patch of revision C
     - ECO on revision B's routed database, four sizing passes, stopped
       short
     - -0.076 (extracted, into the record registers)
     - -0.15
     - +0.045 (extracted)
     - 0
     - 0 router markers, not streamed
     - not measured
   * - 18_revc_rebuffer_strings, revisions A and B
     - 72f7841
     - whole flow, revision B's ECO and fill from a clean checkout, sign-off
       with ``--record`` and ``--release``; the databases of run 17 bit for
       bit
     - +0.128 (extracted)
     - 0.00
     - +0.045 (extracted), +0.006 (A) and +0.008 (B) in mode shift
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 836,907 (A), 846,229 (B)
   * - 18_revc_rebuffer_strings, revision C
     - 72f7841 and the patch of revision C
     - ECO on revision B's routed database without rebuffer strings, one
       sizing pass, fill, sign-off with ``--record`` and ``--release``
     - +0.128 (extracted), +0.177 into the record registers
     - 0.00
     - +0.045 (extracted), +0.008 in mode shift
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 848,985
   * - 19_fill_keepout, revisions A, B and C
     - 72f7841, and the patch of revision C
     - the databases of runs 17 and 18 rebuilt from a clean checkout, fill
       kept clear of the critical nets, timing with fill, sign-off with
       ``--record`` and ``--release``
     - +0.128 (extracted), +0.068 with the fill grounded
     - 0.00
     - +0.045 (extracted), +0.059 with the fill grounded; +0.006 (A) and
       +0.008 (B, C) in mode shift, +0.015 and +0.017 with the fill
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 836,907 (A), 846,229 (B), 848,985 (C)
   * - 20_fill_limits, revisions A, B and C
     - 72f7841, and the patch of revision C
     - the databases of runs 17 and 18 filled again, fill also kept clear
       of the nets near a slew or capacitance limit, clock and electrical
       limits with fill; development builds, no sign-off run
     - +0.128 (extracted), +0.069 with the fill grounded; insertion delay
       3.092 ns and clock-pin slew 164.4 ps with the fill grounded, both
       over
     - 0.00
     - +0.045 (extracted), +0.060 with the fill grounded; +0.015 (A) and
       +0.017 (B, C) in mode shift with the fill
     - 0
     - not judged
     - 836,907 (A), 846,229 (B), 848,985 (C)
