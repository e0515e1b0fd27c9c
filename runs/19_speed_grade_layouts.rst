Run 19: layouts of the 1.25 GHz speed grade
=============================================

Commits 7f015ee and 8a9095c, named below, are not in this repository's
history. Their files were committed again in 4875fb6 to d2fec37, and release
run 21 (``21_release_1_3_run.rst``) built the same final DEF from d2fec37.

From the plan of the trial (``18_speed_grade_trial.rst``) the speed grade was
laid out by ``make grade-flow-finish``, in its own copy and work folder, and
its settings were changed where a layout showed a cause. The layouts below
were made in scratch work folders (``GRADE_DIR`` and ``GRADE_WORK`` set on the
command line), with a setting under trial given in the environment; only the
last one's settings were committed. Figures are the flow's own final report
(SS setup of ``core_clk``, in ps), the hold-buffer script's count and the
utilization check's figure on the final DEF, unless a layout stopped earlier.
Every layout used the speed grade's constraints; the first ones synthesized at
the default effort.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 46

   * - Name
     - Threads
     - Settings
     - Result
   * - A
     - 8
     - The base's settings with the speed grade's constraints
     - Routed: ``core_clk`` +5.0 ps, but the group of ``set_max_delay`` paths
       -29.4 ps; 924 hold buffers; 52.62%. The misses ran from the free shift
       enable, launched on ``core_clk`` 320 ps outside, into the APB clock's
       scan flops, bound by the crossing's 800 ps, through a chain of large
       LVT buffers. Neither sign-off mode has that path. Fix: no setup check
       from ``scan_en`` into ``apb_pclk`` in ``grade/flow.sdc``. Against the
       base, synthesis gave 111 um2 more logic and repair 61 um2 more buffers
   * - E1
     - 7
     - A's fix, and the stock flow's power recovery after global routing
       (``RECOVER_POWER`` = 100)
     - Stopped in global routing: the stock recovery step reports power
       without naming a corner, which fails with two loaded (STA-0103)
   * - E2
     - 7
     - A's fix
     - Routed: +20.2 ps, 950 hold buffers, 52.24%, with 75 um2 more logic
       than the base
   * - E3, E4
     - 7
     - E2, then ``repair_timing -recover_power 100`` after the tree with a
       setup margin of 30 and 15 ps
     - Routed alike: +12.9 and +12.7 ps, 52.33%. The recovery changed no cell
       (its rows were all taken back), so it was dropped
   * - E5, E6
     - 7
     - E2, with ``set_opt_config -spend_slack 1`` from the floorplan and a
       setup margin of 15 and 25 ps
     - Global routing ended with overflow (E5 +26.3 ps there). Dropped
   * - E7
     - 7
     - E2, synthesis at high effort (15,208.7 um2 with the macros, 2 ps short
       by its estimate, against 15,310.5 um2 and 20 ps short at the default
       effort; an area goal gave 15,250.3 um2 and 21 ps, LVT alone 15,229.4
       um2 and 26 ps)
     - Routed: +19.9 ps, 887 hold buffers, 52.13%
   * - E8
     - 7
     - E7 with a setup margin of 10 ps
     - Routed: +20.5 ps, 51.87%, but 1,069 hold buffers: repair took more LVT,
       which shortened the hold paths (139 buffers on the delay line and shift
       chain, 238 elsewhere)
   * - E9, E10
     - 7
     - E8 and E7 with the RVT delay cells HB1xp67 to HB4xp67 freed for hold
       repair
     - Both ended global routing with one to six tracks of overflow in the
       bottom gcell rows over the western noncoherent pair
   * - F1, F3
     - 8
     - E10 with the M6 reserve freed over the western pair; F3 without the
       delay cells
     - Both ended global routing with overflow, now over both pairs. The
       nets were the read data of ``u_noncoherent/g_macro[0]``, whose pins
       face west, running across the pair to registers beside the peak search
       at x = 112 um, and report data crossing the eastern pair to the east
       edge's lowest pins. Release 1.2's base places these registers alike
   * - F5, F6
     - 8
     - E10 (margin 0) and margin 5, with 100 rounds of global routing instead
       of 30, no region freed
     - Overflow fell from 135 to 6 tracks (F5) and ended at 1 track after the
       repair (F6); both failed the stage
   * - G1, G2
     - 8
     - F5 and F6 with the M6 reserve freed over both pairs, the box at the
       pairs' edges
     - Overflow of 9 and 3 tracks in the gcells that straddle the pairs' outer
       edges, left with two tracks each
   * - G3, G4
     - 8
     - G1 and G2 with the box reaching 1.2 um (two gcells) past the pairs'
       outer edges
     - G3 (margin 0): 7 tracks of overflow over the western pair. G4
       (margin 5): routed without overflow, +21.3 ps, 604 hold buffers,
       51.71%, 0 router violations

G4's settings were committed (7f015ee) and built again in ``build/grade`` by
``make grade-flow-finish FLOW_THREADS=8``, and again after the hooks gained a
Vt report (8a9095c): both final DEFs equal G4's byte for byte (sha256
``4e92d847a2363574``).

The routing margin over the noncoherent pairs is thin: G3 differs from G4 only
in the setup margin and overflowed. A later change to the speed grade's
netlist or settings may bring the overflow back; the stage then fails, as it
should.

Threshold voltage, by stage
---------------------------

From ``4_cts_vt.rpt``, ``5_1_grt_vt.rpt`` and the SLVT check on the final DEF
(``make grade-vt-share``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage
     - LVT, cells and area
     - RVT, cells and area
     - SLVT
   * - After the tree's repair
     - 26.80%, 19.78%
     - 73.20%, 80.22%
     - none
   * - After global routing's repair
     - 23.58%, 17.24%
     - 76.42%, 82.76%
     - none
   * - Final
     - 23.8%, 17.3% (12,533 cells)
     - 76.2%, 82.7% (40,221 cells)
     - none
   * - Release 1.2's base, final
     - 21.0%, 16.6%
     - 79.0%, 83.4%
     - none

Sign-off
--------

The whole sign-off run (``make grade-signoff-run THREADS=10``) on the build
of 7f015ee gave::

    SIGNOFF FAIL handari_corr_1250 (not signed off): 26 passed; failed: power,
    ir, record; not applicable: lock, antenna, rebuilt, levels, faults

Every timing, layout, function and equivalence check passed: setup +26.8 ps
(func, SS), hold +12.8 ps (FF), 48,842 timed endpoints, 0 router violations,
no judged DRC marker in the 54 windows drawn, ``frozen`` 8 of 8 against the
base fix's final layout (ports, pins, pin order, outline, M8, M9, V7 and V8),
and ``bench_symbol_cycles`` 25,248. The power check failed because the
workload ran the bench's clock at its default of 0.888 ns; ``ir`` needs that
power, and ``record`` had no rows of ``handari_corr_1250`` yet. The lock was
not applicable because the copy has no lock folder beside it; the root's
``make grade-lock`` compares it.

The worst paths after, from the slack check: setup at SS +26.8 ps from the
``rpt_tready`` port into ``u_search/rpt_tdata[63]`` (a port path, 291 ps
inside; before, in run 18, the worst was lane 39's adder at -66.9 ps and this
port's path -13.0 ps); hold at FF +12.8 ps from the ``rep_tuser[3]`` port into
``u_replica/skid_beat[72]``; at SS hold +37.2 ps inside the combiner. The
outputs keep +109 ps of setup and +56.7 ps of hold.

The configuration then gave the workload the speed grade's period
(``power.workload = "test=workload +period_ns=0.8"``), and ``--only
power,ir`` on the same layout passed: 50.13 mW on the workload (leakage 1.696
mW at the typical corner, macros included), static drop 0.40%. The record rows
of ``handari_corr_1250`` in ``runs/signoff.csv`` were written from the two
runs' ``report.json`` figures, rounded to six digits as the other rows are.
The release run (``20_release_1_3_run.rst``) judged them, and its record check
passed.

Own checks
----------

``make grade-checks grade-checks-fault grade-floorplan-check
grade-flow-floorplan-compare-final grade-flow-check-spares-final`` on the same
layout passed, and every fault case failed as it should:

- reset X; SLVT share 0.00% of 52,754 cells; clock skew 18.7 ps at the
  registers (insertion 249.0 to 267.7 ps), the macros 11.8 ps before the
  registers' mean; scan shift through all 16 chains, 11,663 flops; utilization
  51.71%; 57.9% of the flops behind a clock gate; 604 hold buffers (23 scan
  shift, 323 SRAM inputs, 35 delay line and shift chain, 223 elsewhere; 266
  of them delay cells);
- the floorplan check on the placed design (50.56% placed, 72 complete spare
  groups, 936 cells, the farthest cell 17.85 um from a group, 8 revision-cell
  pairs fixed), and the comparison of the placed and final layouts with the
  frozen floorplan table (281 pins, 13 macros, rows and grid unchanged);
- the spare and revision cells at their placed spots in the final layout.

The SLVT check now also gives the shares of cell area from the platform's
LEF folder; given a folder without LEF files it fails, which was seen once.

The first call failed the floorplan check's routing layers, because the
speed grade's ``config.mk`` included the base's in a form that the check does
not follow; the include was rewritten in the form that the multipath
revision's uses (8a9095c), which left the layout equal.

Timing by class on the final layout
-----------------------------------

``grade/trial.tcl`` on the speed grade's final database, with the flow's
parasitics (both corners loaded, so hold is indicative): no failing endpoint;
SRAM inputs +62.0 ps setup and +23.1 ps hold, register-file inputs +119.6 and
+24.4 ps, SRAM outputs +482.0 ps, register-file outputs +475.3 ps, clock-gate
enables +140.8 and +104.4 ps, ``smp_`` inputs +191.0 ps, ``rep_`` inputs
+32.5 ps, ``rpt_`` inputs +28.6 ps and outputs +73.2 ps.
