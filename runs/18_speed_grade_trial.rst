Run 18: trial of the 1.25 GHz speed grade
==========================================

Release 1.2's routed base was timed at the speed grade's constraints, to find
which paths miss 800 ps on the layout as it stands and to write the speed
grade's plan (specification, section Speed grade) from them.

What was run
------------

``make grade-trial FLOW_THREADS=4`` in the checkout of commit 7f015ee. It
times the base's final database in ``build/flow`` (its final DEF equal to run
17's, sha256 ``99f90f60b44bca67``; the work folder was rebuilt at 4 threads
first, because the thread count is part of each stage's hash, and gave the same
DEF) with ``grade/trial.tcl`` in the router's session:

- the flow's extracted parasitics (``6_final.spef``) at both corners, the slow
  libraries for setup and the fast ones for hold, all three threshold voltages
  and the macros' typical views;
- ``grade/func.sdc``, the speed grade's functional constraints: core period
  800 ps, with the figures derived from it scaled (40% of the period for the
  scan, reset and shift-enable inputs, two periods for the core reset, one
  period for the clock-domain crossings), and the port budgets of the
  specification unchanged outside;
- propagated clocks, with the port budgets counted from the registers' mean
  clock arrival.

Every failing endpoint is listed with its worst path's startpoint and sorted by
``grade/trial_summary.py``. The class comes from the startpoint and endpoint:
a port, an SRAM or register-file pin, a clock gate's enable, the lane loop (an
accumulator or shadow register of a lane, through the lane's adder), the
replica and control broadcast tree, the delay line, or any other register to
register path.

The summary fails on a list without its header, on a line with too few
fields and on a line without a slack; each was seen on a hand-cut copy of this
run's list.

Both corners were loaded in one session, so the hold figures below may differ
from sign-off's, which loads one corner at a time (``signoff help closing``);
they are given for the classes' margins only. The setup figures are the slow
corner's alone.

Failing endpoints at 800 ps
---------------------------

756 endpoints miss setup, worst -66.9 ps; none misses hold.

.. list-table::
   :header-rows: 1
   :widths: 26 18 10 12 12 12

   * - Class
     - Unit of the endpoint
     - Count
     - Worst (ps)
     - Under -30 ps
     - Under -10 ps
   * - Lane loop
     - ``u_lanes``
     - 517
     - -66.9
     - 54
     - 306
   * - Register to register
     - ``u_search``
     - 78
     - -60.8
     - 14
     - 52
   * - Register to register
     - ``u_noncoherent``
     - 10
     - -46.2
     - 3
     - 7
   * - Register to register
     - ``u_combiner``
     - 119
     - -44.6
     - 27
     - 89
   * - Register to register
     - ``u_sequencer``
     - 29
     - -44.0
     - 1
     - 17
   * - Register to register
     - ``u_ring``
     - 1
     - -1.9
     - 0
     - 0
   * - Port (``rpt_tready`` into the peak search)
     - ``u_search``
     - 2
     - -13.0
     - 0
     - 1

No SRAM or register-file input or output, clock-gate enable, broadcast-tree or
delay-line endpoint misses.

The worst path runs from a leaf register of the broadcast tree
(``u_lanes/leaf_negate_imag[39]``) through lane 39's operand select and 17-bit
adder into its shadow register. The search's worst ends in its noise-floor
level compare, the combiner's in the second stage of its rotation sums. The
logic of these paths is mostly RVT, with the flops (SDFHx1, RVT) taking 90 to
98 ps of clock-to-output.

Worst slack of the classes that the budgets count apart
-------------------------------------------------------

Failing or not, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - Setup (ps)
     - Hold (ps)
   * - SRAM inputs
     - +11.1
     - +22.2
   * - Register-file inputs
     - +32.7
     - +17.6
   * - SRAM outputs
     - +499.7
     - +147.5
   * - Register-file outputs
     - +526.2
     - +145.0
   * - Clock-gate enables
     - +102.6
     - +114.0
   * - ``smp_`` inputs / outputs
     - +213.6 / +146.5
     - +5.8 / +88.9
   * - ``rep_`` inputs / outputs
     - +27.2 / +96.8
     - +16.9 / +55.4
   * - ``rpt_`` inputs / outputs
     - -13.0 / +12.7
     - +40.6 / +63.3

The register files' inputs keep +32.7 ps at 800 ps on release 1.2's layout.
The miss of about 68 ps that was foretold from release 1.1's hold-buffer
record (18 write pins at +20.7 ps of 888.9 ps) does not occur on this layout;
why its margin differs from release 1.1's was not traced. The SRAM inputs keep
+11.1 ps, the least of the macro classes, behind the cloned gates' early
clock. No macro input misses, so the speed grade needs no write register
beside the macros, and its tree keeps the base's cloned gates, built anew by
the same script.

What the plan takes from it
---------------------------

- The misses are register-to-register logic, 35 to 67 ps over, in the lane
  loop, the peak search, the combiner, the noncoherent store and the sequencer,
  all within what LVT gives over RVT on paths of this depth. No path needs an
  RTL change.
- The east-edge ports lose 85 ps (F1 of the plan review): ``rpt_tready`` into
  the search misses by 13.0 ps, ``rpt_`` outputs keep +12.7 ps and ``rep_``
  inputs +27.2 ps.
- The macro inputs keep their margin on the tree as built by the base's
  scripts (F2); the speed grade's layout rebuilds that tree and its final
  timing shows the register files' write pins again (run 19).

The record of the layouts that followed is ``19_speed_grade_layouts.rst``.
