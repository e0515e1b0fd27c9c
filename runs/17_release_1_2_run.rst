Run 17: release 1.2, one make signoff passing all four configurations
=====================================================================

Commit af55229 was cloned into an empty folder beside the lock folder, with
``build/`` linked to a new empty folder, and built and judged with one call::

    make signoff THREADS=10 FLOW_THREADS=8 SIGNOFF_FLAGS=--release

The call does what run 16's did (``16_release_1_2.rst``): the base to GDS,
its hand-off views, the whole sign-off under the release bars and the
project's own checks with their fault cases; the same for the multipath
revision in its patched copy, with its lock and design judged from the root;
then metal fix 1 on each revision's final database, each fix's hand-off views,
lock and design from the root, whole sign-off, own checks, the layer-by-layer
GDS comparison with its revision, and the fix stage's fault cases. Unlike run
16, ``runs/signoff.csv`` held the release 1.2 rows of all four configurations
(commit b0d9b87 and later).

The call took 158 minutes 15 seconds and ended with exit status 0. Two
further DRC draws of release 1.2's layouts (``drc_coverage.rst``) ran on the
same machine throughout, at 2 cores each, beside the call's 10 sign-off
threads, so its step times are not those of an idle machine.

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

Each configuration's ``record`` check passed on its 16 recorded figures. Every
own check passed on all four, and every fault case failed as it should. On
all four: the reset check on the missing reset, the SLVT check on the
SLVT-heavy DEF, the clock report on the placed design, the scan check on the
broken chain, the utilization check on the small core, the clock-gate count
on the broken netlist and the hold-buffer count on the cut DEF. On both
revisions: the floorplan check on the broken floorplan and on the missing
spare group, and the floorplan comparison on the moved macros and on the
moved pins. On both fixes: the GDS comparison on the moved cell, and the fix
stage on its unsolvable derivation and on the moved cell.

Time line
---------

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Step ends
     - Clock time
   * - Call starts
     - 23:13
   * - Base sign-off report written
     - 23:42
   * - Multipath revision's lock check
     - 23:53
   * - Multipath revision's sign-off report written
     - 00:20
   * - Base fix's sign-off report written
     - 00:56
   * - Multipath fix's sign-off report written
     - 01:38
   * - Call ends, exit status 0
     - 01:51

Same layouts as run 16
----------------------

The final DEFs of all four configurations are equal byte for byte to those
built from 7ea5b90 and b0d9b87 for runs 16 and 16b (sha256, first 16 digits):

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

The GDS files differ from the earlier builds' only in the dates that their
library and cell headers carry, as in run 13.

Figures
-------

Every figure equals run 16's table (``16_release_1_2.rst``), for all four.
The main ones, from the sign-off reports of this run:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Base
     - Base fix 1
     - Multipath
     - Multipath fix 1
   * - Worst setup slack
     - +27.9 ps
     - +27.9 ps
     - +36.2 ps
     - +36.2 ps
   * - Worst hold slack
     - +10.7 ps
     - +10.7 ps
     - +11.6 ps
     - +11.6 ps
   * - Power on the workload
     - 47.7 mW
     - 47.7 mW
     - 48.0 mW
     - 48.0 mW
   * - Static drop, worst rail
     - 0.41%
     - 0.41%
     - 0.27%
     - 0.27%
   * - Signal wire
     - 303,367 um
     - 303,406 um
     - 310,437 um
     - 310,479 um
   * - Placed cells
     - 51,814
     - 51,814
     - 53,113
     - 53,113
   * - Frozen: cells added, removed, moved, resized; nets rerouted
     - n/a
     - 0, 0, 0, 0; 7
     - 5,765, 4,466, 47,295, 31,326 against the base; 56,814
     - 0, 0, 0, 0; 7
   * - Judged DRC markers in the 54 windows drawn
     - 0
     - 0
     - 0
     - 0

The multipath revision's frozen figures count its changes against the base's
layout, which its frozen table starts from; that table holds only the ports,
pins, pin order, outline and the layers M8, M9, V7 and V8, and all eight items
had no change.

Own checks of the base, from this run's log: utilization 51.59%; 851 hold
buffers (26 on scan shift, 541 on SRAM inputs, 147 on the delay line and
shift chain, 137 other); register clock skew 20.1 ps; 11,663 of 11,663 scan
flops shifted through 16 chains; 57.9% of flops behind a clock gate; 0%
SLVT. The multipath revision's and the fixes' are those of run 16.

Not run
-------

The hand-off views of all four were written and read back, and not checked
further. The DRC deck judged 54 of 270 windows of each layout in this run;
further draws of the same layouts are in ``drc_coverage.rst``.
