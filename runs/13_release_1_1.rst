Run 13: release 1.1, both revisions from a clean checkout
=========================================================

Commit 7b83329 was cloned into an empty folder beside the lock folder, with
``build/`` linked to a new empty folder, and built and judged with one call::

    make signoff THREADS=10 FLOW_THREADS=8 SIGNOFF_FLAGS=--release

It built the base to GDS and its hand-off views, ran the whole sign-off on the
base under the release bars, then the project's own checks with their fault
cases and the floorplan checks, then did the same for the multipath revision in
its patched copy, with the revision's lock and design check from the
checkout's root. The call took 77 minutes and ended with exit status 0. The
layouts are those of the release candidate that run 12 chose (trial K): the
routed DEFs are equal line for line, and the GDS files hold the same shapes,
differing only in their time stamps.

Verdicts
--------

::

    SIGNOFF PASS handari_corr: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PARTIAL handari_corr_multipath (not signed off): 2 passed
    SIGNOFF PASS handari_corr_multipath: 29 passed; not applicable: lock,
    antenna, rebuilt, levels, faults

The partial verdict is ``make multipath-lock``, which judges the revision's
lock and design check from the checkout's root (``PASS lock``, ``PASS
design``), since the revision's copy has no lock folder beside it. ``record``
passed on both against ``runs/signoff.csv``, which the release candidate's
runs wrote with ``--record``. ``signoff/pending`` lists one row of the
project's own, the static drop below.

Release 1.1 against release 1.0
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Base, run 11
     - Base, run 13
     - Multipath, run 11
     - Multipath, run 13
   * - Hold buffers
     - 3,814
     - 838
     - 3,677
     - 866
   * - on scan shift
     - 2,551
     - 27
     - 2,653
     - 34
   * - on SRAM inputs
     - 1,035
     - 515
     - 822
     - 518
   * - on the delay line and shift chain
     - 130
     - 68
     - 89
     - 132
   * - other
     - 98
     - 228
     - 113
     - 182
   * - Lockup latches
     - 0
     - 27
     - 0
     - 23
   * - Setup slack, worst over modes and corners
     - +20.7 ps
     - +40.7 ps
     - +21.9 ps
     - +23.9 ps
   * - Hold slack, worst over modes and corners
     - +9.0 ps
     - +9.8 ps
     - +9.2 ps
     - +9.9 ps
   * - Utilization, project definition
     - 52.39%
     - 51.15%
     - 53.14%
     - 51.88%
   * - Power on the workload
     - 47.8 mW
     - 47.5 mW
     - 48.6 mW
     - 48.2 mW
   * - Static drop, VDD and VSS
     - 0.19%, 0.31%
     - 0.19%, 0.33%
     - 0.35%, 0.24%
     - 0.30%, 0.27%
   * - Cells synthesized, placed
     - 46,850, 54,836
     - 46,850, 51,776
     - 47,260, 54,653
     - 47,260, 51,942
   * - Clock skew, ``core_clk`` registers (own check)
     - 39.3 ps
     - 26.5 ps
     - 29.8 ps
     - 24.3 ps
   * - Router violations, DRC markers judged
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Every target of the release is met on both revisions but one. The static drop
of the base's VSS is 0.33% against 0.31%, and of the revision's VSS 0.27%
against 0.24%, while the revision's worse rail, VDD, fell from 0.35% to 0.30%.
Run 12 tried three layouts against it and gives the cause. It stands in
``signoff/pending`` as the row ``release_1_1_ir_drop_no_worse``. The limit of
3% per rail is met.

Hold on the scan inputs
-----------------------

The worst hold paths on SI pins at FF, from the sign-off timing's per-endpoint
slack, are the same in ``func`` and ``shift``:

.. list-table::
   :header-rows: 1
   :widths: 14 44 14 28

   * - Run
     - Worst SI endpoints
     - Slack
     - SI endpoints under 15 ps
   * - 11, base
     - ``g_lane[46].tap_t_register[3]`` from ``g_lane[7]``,
       ``g_lane[45].tap_t_register[3]`` from ``g_lane[8]``,
       ``u_combiner/s5_real_low_low[19]``
     - +9.0, +9.5, +10.6 ps
     - 216 of 11,663
   * - 13, base
     - ``u_apb/u_running_sync/first_stage`` from ``scan_in[15]``,
       ``u_search/skid[0][62]``, ``u_search/skid[1][2]``
     - +13.0, +13.2, +13.3 ps
     - 22 of 11,663
   * - 11, multipath (run 10's layout)
     - ``u_search/skid[1][9]``, ``u_search/skid[1][7]``,
       ``u_search/rpt_tdata[25]``
     - +9.2, +9.4, +9.6 ps
     - not counted
   * - 13, multipath
     - ``u_apb/select_pin`` from ``scan_in[15]``, ``u_search/skid[1][7]``,
       ``u_search/rpt_tdata[44]``
     - +9.9, +13.0, +13.0 ps
     - 22 of 11,887

In run 11 the worst links joined flops under different clock gates with no cell
between them. In run 13 the worst core links, from +13.0 ps, run between the
report skid registers and ``rpt_tdata``, and the worst SI endpoint is the APB
chain's first flop behind ``scan_in[15]``, a port that the flow does not pad.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Base
     - Multipath revision
   * - Reset X (simulator)
     - PASS, 3,033 core and 532 APB samples, 0 unknown
     - PASS, the same
   * - SLVT share
     - PASS, 0.00% of 51,776 cells
     - PASS, 0.00% of 51,942 cells
   * - Clock skew, ``core_clk`` registers
     - PASS, 26.5 ps (bound 44.4)
     - PASS, 24.3 ps
   * - Scan shift, 16 chains
     - PASS, 11,663 of 11,663 flops
     - PASS, 11,887 of 11,887 flops
   * - Routed utilization
     - PASS, 51.15% (at most 52.4%)
     - PASS, 51.88% (at most 56.0%)
   * - Flops behind a clock gate
     - PASS, 57.9%
     - PASS, 56.8%
   * - Hold buffers
     - 838, 0.40 points
     - 866, 0.40 points
   * - Floorplan check, placed
     - PASS, 49.50% placed
     - PASS
   * - Floorplan against the frozen table, placed and final
     - PASS, pins, macros, rows and grid unchanged
     - PASS, the same

Each fault case failed as it should on both revisions, among them a moved pin
and moved macros against the frozen table. The routed utilization check now
holds the base to the outline's upper bound alone, since the base routes below
the 51.5% that sized the outline.

The clock-gate share check of this run counted the lockup latches as flops
(6,768 of 11,694 on the base, 6,768 of 11,914 on the revision). The script was
corrected after the run to leave latches out, and run again on the same
netlists: 6,754 of 11,667 flops (57.9%) on the base and 6,754 of 11,891
(56.8%) on the revision, release 1.0's figures.

What was left unchecked
-----------------------

The DRC deck ran on 54 of 270 windows in each sign-off run; further draws on
the same GDS are recorded in ``drc_coverage.rst``. Paths through the macros,
power and drop rest on typical-only macro views and are estimates. About 270
compare points of the RTL check rest on random cycles. LVS traced metal to the
cells' pins, as ASAP7 has no LVS deck. The mutant check passed with the default
draw and the same four survivors as release 1.0 (91, 97, 102 and 106). No top
level was built, so the hand-off views were read back but not used in a top.
