Run 20: release 1.3, one make signoff passing all five configurations
======================================================================

Commit 8a9095c is not in this repository's history. Run 21
(``21_release_1_3_run.rst``) built the same five layouts again from d2fec37,
the commit that release 1.3 names.

Commit 8a9095c was cloned into an empty folder beside the lock folder, with
``build/`` linked to a new empty folder, and built and judged with one call::

    make signoff THREADS=10 FLOW_THREADS=8 SIGNOFF_FLAGS=--release

The call does what run 17's did (``17_release_1_2_run.rst``) for both
revisions and both metal fixes, and then builds the 1.25 GHz speed grade in
its patched copy to GDS with its hand-off views, judges its lock and design
from the root, runs its whole sign-off under the release bars, and runs the
base's own checks on it with their fault cases: reset X, SLVT share, clock
skew, scan shift, utilization, clock-gate share and hold buffers, the
floorplan check with spare coverage and revision cells, the comparison of its
placed and final layouts with the frozen floorplan table, and the check of the
spare and revision cells at their placed spots.

The call started at 06:08:00 and ended at 08:47:34, 159 minutes 34 seconds,
with exit status 0. A CI rehearsal (15 minutes at 8 threads) and eight DRC
draws of the speed grade (``drc_coverage.rst``, two at a time at 2 cores each)
ran on the same machine for most of it, so its step times are not those of an
idle machine.

Verdicts
--------

::

    SIGNOFF PASS handari_corr: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS handari_corr_multipath: 29 passed; not applicable: lock,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS handari_corr_fix: 29 passed; not applicable: lock, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS handari_corr_multipath_fix: 29 passed; not applicable: lock,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS handari_corr_1250: 29 passed; not applicable: lock, antenna,
    rebuilt, levels, faults

Each configuration's ``record`` check passed on its recorded figures, the
speed grade's on the rows written from run 19. The lock of the copies is not
applicable, since a copy has no lock folder beside it; the root's lock checks
(``multipath-lock``, ``fix-lock``, ``multipath-fix-lock``, ``grade-lock``)
passed with the lock folder present. Every own check passed on all five, and
every fault case failed as it should. On the speed grade: the reset check on
the missing reset, the SLVT check on the SLVT-heavy DEF, the clock report on
the placed design, the scan check on the broken chain, the utilization check
on the small core, the clock-gate count on the broken netlist, the hold-buffer
count on the cut DEF, the floorplan check on the broken floorplan and on the
missing spare group, and the floorplan comparison on the moved macros and on
the moved pins.

Time line
---------

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Step ends
     - Clock time
   * - Call starts
     - 06:08
   * - Base sign-off report written
     - 06:35
   * - Multipath revision's lock check
     - 06:44
   * - Multipath revision's sign-off report written
     - 07:06
   * - Base fix's lock check
     - 07:15
   * - Base fix's sign-off report written
     - 07:35
   * - Multipath fix's lock check
     - 07:51
   * - Multipath fix's sign-off report written
     - 08:09
   * - Speed grade's lock check
     - 08:23
   * - Speed grade's sign-off report written
     - 08:43
   * - Call ends, exit status 0
     - 08:47

Same layouts
------------

The final DEFs of release 1.2's four configurations are equal byte for byte
to run 17's, and the speed grade's to run 19's (sha256, first 16 digits):

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Configuration
     - Final DEF
   * - Base
     - ``99f90f60b44bca67``
   * - Multipath
     - ``824ca3c93ad92fb4``
   * - Base fix 1
     - ``ca7f10291f055f35``
   * - Multipath fix 1
     - ``14ee26193e93c7b1``
   * - Speed grade
     - ``4e92d847a2363574``

Figures
-------

From the sign-off reports of this run:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - Base
     - Base fix 1
     - Multipath
     - Multipath fix 1
     - Speed grade
   * - Core clock
     - 1.125 GHz
     - 1.125 GHz
     - 1.125 GHz
     - 1.125 GHz
     - 1.25 GHz
   * - Worst setup slack
     - +27.9 ps
     - +27.9 ps
     - +36.2 ps
     - +36.2 ps
     - +26.8 ps
   * - Worst hold slack
     - +10.7 ps
     - +10.7 ps
     - +11.6 ps
     - +11.6 ps
     - +12.8 ps
   * - Power on the workload
     - 47.7 mW
     - 47.7 mW
     - 48.0 mW
     - 48.0 mW
     - 50.1 mW
   * - Leakage, typical corner
     - 1.694 mW
     - 1.694 mW
     - 1.693 mW
     - 1.693 mW
     - 1.696 mW
   * - Static drop, worst rail
     - 0.41%
     - 0.41%
     - 0.27%
     - 0.27%
     - 0.40%
   * - Signal wire
     - 303,367 um
     - 303,406 um
     - 310,437 um
     - 310,479 um
     - 306,178 um
   * - Placed cells
     - 51,814
     - 51,814
     - 53,113
     - 53,113
     - 52,754
   * - Standard-cell area
     - 8,509.2 um2
     - 8,509.2 um2
     - 8,655.5 um2
     - 8,655.5 um2
     - 8,529.3 um2

Own checks of the speed grade, from this run's log, equal run 19's:
utilization 51.71%; 604 hold buffers (23 on scan shift, 323 on SRAM inputs,
35 on the delay line and shift chain, 223 other); register clock skew
18.7 ps; 11,663 of 11,663 scan flops shifted through 16 chains; 57.9% of
flops behind a clock gate; 0% SLVT of 52,754 cells; 72 complete spare groups,
the farthest cell 17.85 um away; 952 spare and revision cells at their placed
spots. Those of release 1.2's four configurations equal run 17's.

Not run
-------

The hand-off views of all five were written and read back, and not checked
further. The DRC deck judged 54 of 270 windows of each layout in this run;
further draws of the same layouts are in ``drc_coverage.rst``.
