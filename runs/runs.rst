Runs
====

Each row is one run that decided something. WNS, TNS and hold are at SS for
setup and at the stage's fast corner for hold, in ps, from the flow's own
reports unless the record says otherwise. Area is the standard-cell area in
um2, and utilization is the project's definition. The records beside this file
give the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 9 9 9 9 9 13

   * - Run
     - What
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 01
     - Trial synthesis, ``LANES`` 52, 56 and 64
     - Synthesis
     - -1 (est.)
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,100 at 56
   * - 02
     - First placement of the trial netlist
     - Detailed placement
     - -89.3
     - -9,300
     - -0.8 (ideal clocks)
     - n/a
     - n/a
     - 48.4% placed
   * - 03
     - Mutant check on the RTL as its front end reads it
     - Sign-off function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - 05
     - First routed pass, provisional outline
     - GDS
     - +40.9
     - 0
     - +9.3
     - 0
     - 0
     - 51.30%
   * - 06
     - First whole sign-off run, on run 05
     - Sign-off
     - +46.8
     - 0
     - +6.3
     - 0
     - 125 (M7.W.2)
     - 51.30%
   * - 07
     - Frozen outline, 173.286 x 144.18 um
     - GDS
     - +16.0
     - 0
     - +7.4
     - 0
     - 0 (router)
     - 51.96%

   * - 04
     - Power grid on M9 alone
     - Sign-off power and ir
     - +16.3
     - 0
     - +10.3
     - 0
     - 0 (router)
     - 52.39%
   * - 08
     - Whole sign-off of the frozen base
     - SIGNOFF PASS
     - +20.7
     - 0
     - +9.0
     - 0
     - 0
     - 52.39%
   * - 08a
     - DRC of run 08's GDS on the windows of seeds 1 and 2
     - Sign-off drc
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in 113 of 270 windows
     - 52.39%
   * - 09
     - Multipath revision before its review fixes: pins, grid and frozen layers
       held to the base
     - GDS, sign-off ``frozen``
     - +31.3
     - 0
     - +8.3
     - 0
     - 0 (router)
     - 52.71%
   * - 10
     - Multipath revision, whole sign-off; M6 reserve freed over the register
       files after one track of overflow
     - Sign-off, all passed but the missing record row
     - +21.9
     - 0
     - +9.2
     - 0 (first pass 1)
     - 0
     - 53.14%
   * - 11
     - Release 1.0: both revisions from a clean checkout, ``make signoff``
       with the release bars
     - SIGNOFF PASS on both, own checks passed
     - +20.7 / +21.9
     - 0
     - +9.0 / +9.2
     - 0
     - 0
     - 52.39% / 53.14%
   * - 12
     - Hold buffers at their causes: chains along the clock tree with lockup
       latches, SRAM gates cloned up the tree; trials A to L of the base
     - GDS (trial K), sign-off of trial J
     - +33.9 (K)
     - 0
     - +10.3 (K)
     - 0 (J and L of the revision: 7 and 1)
     - 0
     - 51.15% (K)
   * - 13
     - Release 1.1: both revisions from a clean checkout, ``make signoff``
       with the release bars
     - SIGNOFF PASS on both, own checks passed
     - +40.7 / +23.9
     - 0
     - +9.8 / +9.9
     - 0
     - 0
     - 51.15% / 51.88%
   * - 14
     - Release 1.2: spare groups and revision cells in both revisions
     - GDS of both; base sign-off slack
     - +22.0 / +31.6
     - 0
     - +9.3 / +11.6
     - 0
     - 0
     - 51.59% / 52.46%
   * - 15
     - Metal fix 1 on both revisions' release 1.2 databases
     - GDS of both fixes; sign-off frozen, equiv, slack, routing
     - +27.9 / +36.2 (sign-off)
     - 0
     - +10.7 / +11.6 (sign-off)
     - 0
     - 0
     - unchanged
   * - 16
     - Release 1.2: both revisions and both metal fixes from a clean checkout,
       ``make signoff`` with the release bars; 16b the multipath part again
       after its record row was renewed
     - SIGNOFF PASS on the base and both fixes, the multipath revision's
       record check failed in 16 and passed in 16b; own checks passed
     - +27.9 / +36.2
     - 0
     - +10.7 / +11.6
     - 0
     - 0
     - 51.59% / 52.46%
   * - 17
     - Release 1.2: both revisions and both metal fixes from a clean checkout
       of af55229, one ``make signoff`` with the release bars, on the renewed
       record
     - SIGNOFF PASS on all four; own checks and fault cases passed; final
       DEFs equal run 16's
     - +27.9 / +36.2
     - 0
     - +10.7 / +11.6
     - 0
     - 0
     - 51.59% / 52.46%
   * - 18
     - Speed grade trial: release 1.2's routed base timed at 800 ps
     - Timing of the final database
     - -66.9
     - n/a
     - none failing
     - n/a
     - n/a
     - 756 failing endpoints, all register to register or port
   * - 19
     - Speed grade layouts A to G4, and the whole sign-off of G4's settings
     - SIGNOFF FAIL on power, ir (workload at 0.888 ns) and record (no rows);
       power and ir then passed; own checks passed
     - +26.8 (sign-off)
     - 0
     - +12.8 (sign-off)
     - 0
     - 0
     - 51.71%
   * - 20
     - Release 1.3: all five configurations from a clean checkout of 8a9095c,
       one ``make signoff`` with the release bars
     - SIGNOFF PASS on all five; own checks and fault cases passed; release
       1.2's final DEFs equal run 17's, the speed grade's run 19's
     - +27.9 / +36.2 / +26.8
     - 0
     - +10.7 / +11.6 / +12.8
     - 0
     - 0
     - 51.59% / 52.46% / 51.71%
   * - 21
     - Release 1.3 again: all five configurations from a clean checkout of
       d2fec37, one ``make signoff`` with the release bars
     - SIGNOFF PASS on all five; own checks and fault cases passed; all five
       final DEFs equal run 20's
     - +27.9 / +36.2 / +26.8
     - 0
     - +10.7 / +11.6 / +12.8
     - 0
     - 0
     - 51.59% / 52.46% / 51.71%
   * - 22
     - Release 1.4 trials: the repaired core laid out in all five
       configurations, the speed grade's tries A to F4 and the multipath
       revision's four draws, and a trial sign-off of each chosen layout
     - Routed, all five; trial sign-off passed every check but the record
       (figures not yet recorded), the speed grade's power and frozen (run
       alone) and the multipath revision's frozen (run alone)
     - +35.9 / +34.4 / +25.4 (sign-off)
     - 0
     - +11.1 / +11.5 / +8.9 (sign-off)
     - 0 on the chosen layouts
     - 0
     - 51.25% / 53.00% / 51.91%
   * - 23
     - Release 1.4: both revisions and both fixes from a clean checkout of
       1e3ac91 with one ``make signoff`` and the release bars, the speed grade
       from 98cf283 on its own after its copy failed in that call
     - SIGNOFF PASS on all five; own checks and fault cases passed; final
       DEFs equal run 22's
     - +35.9 / +34.4 / +25.4
     - 0
     - +11.1 / +11.5 / +8.9
     - 0
     - 0
     - 51.25% / 53.00% / 51.91%
   * - 24
     - Release 1.5 trials: the core with four active sets at two synthesis
       efforts, with and without delay cells for hold repair, and four
       placement draws of the base and the multipath revision, each to
       global routing
     - Global route, 17 trials; chosen: base draw 2, multipath draw 2, speed
       grade at a 14 ps hold margin
     - +22.6 / +19.7 / +13.6 (flow, chosen)
     - 0
     - +12.6 / +13.0 / +14.0 (flow, chosen)
     - 0 on the chosen layouts, 1 to 8 on five others
     - n/a
     - 52.33% / 54.26% / 53.88%
   * - 25
     - Release 1.5: one ``make signoff`` with the release bars from a clean
       checkout of 9df43e6, after a call refused for ``--record``, a run of
       the figure checks that wrote ``runs/signoff.csv``, and a call whose
       base failed the crossings check on the APB chain's end
     - SIGNOFF PASS on all five; own checks and fault cases passed, the
       utilization of the base and the speed grade open in the pending list
     - +26.8 / +24.8 / +29.0
     - 0
     - +12.0 / +11.7 / +13.5
     - 0
     - 0
     - 52.37% / 54.26% / 53.99%

Run records: ``01_lanes.rst``, ``02_first_placement.rst``,
``03_mutant_front_end.rst``, ``04_power_grid.rst``, ``05_first_route.rst``,
``06_first_signoff.rst``, ``07_frozen_outline.rst``, ``08_final_signoff.rst``,
the multipath revision's ``multipath_trial.rst``,
``09_multipath_first_layout.rst`` and ``10_multipath_signoff.rst``, release
1.0's ``11_release.rst``, the hold-buffer work ``12_hold_buffer_recovery.rst``,
release 1.1's ``13_release_1_1.rst``, release 1.2's spare cells
``14_spare_cells.rst``, metal fix 1 ``15_metal_fix_1.rst``, the first release
run ``16_release_1_2.rst`` and the release run that passed all four in one
call, ``17_release_1_2_run.rst``, and release 1.3's speed grade trial
``18_speed_grade_trial.rst`` and layouts ``19_speed_grade_layouts.rst``, and
the release runs of release 1.3, ``20_release_1_3_run.rst`` and
``21_release_1_3_run.rst``, and release 1.4's trials ``22_repaired_core_trials.rst``
and release run ``23_release_1_4_run.rst``, and release 1.5's trials
``24_active_set_trials.rst`` and release run ``25_release_1_5_run.rst``.
``drc_coverage.rst`` records the DRC windows of both revisions and both
metal fixes, and
``handoff_views.rst`` the hand-off views' read-back.
