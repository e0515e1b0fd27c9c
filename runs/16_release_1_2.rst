Run 16: release 1.2, all four configurations from a clean checkout
==================================================================

Commit 7ea5b90 was cloned into an empty folder beside the lock folder, with
``build/`` linked to a new empty folder, and built and judged with one call::

    make signoff THREADS=10 FLOW_THREADS=8 SIGNOFF_FLAGS=--release

It built the base to GDS and its hand-off views, ran the whole sign-off on it
under the release bars, then the project's own checks with their fault cases,
the floorplan checks and the check that the spare groups and revision cells
stayed where placement put them. It did the same for the multipath revision in
its patched copy, with the revision's lock and design check from the
checkout's root. It then made metal fix 1 on each revision's final database in
the fix's patched copy, wrote its hand-off views, judged its lock and design
from the root, ran the whole sign-off and the own checks on the fix, compared
its GDS with its revision's layer by layer, and ran the fix stage's fault
cases. The call took 155 minutes and ended with a
failure, from the multipath revision's record check alone: every other step,
every own check and every fault case passed.

Verdicts
--------

::

    SIGNOFF PASS handari_corr: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF FAIL handari_corr_multipath (not signed off): 28 passed; failed:
    record; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS handari_corr_fix: 29 passed; not applicable: lock, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS handari_corr_multipath_fix: 29 passed; not applicable: lock,
    antenna, rebuilt, levels, faults

The multipath revision's record check failed on one of its 16 figures::

    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 3.1044e+05, recorded as 3.1774e+05 (within 6.35e+03)

``runs/signoff.csv`` still held the revision's release 1.1 figures, and the
spare groups' placement left 2.3% less signal wire than release 1.1's layout,
more than the check's 2%. Every other check of the revision passed. Its row,
and the base's, were recorded again with ``--record`` on builds of the same
commit, whose final DEFs and netlists are equal to run 16's byte for byte, and
committed as b0d9b87. The multipath part of ``make signoff`` (the base's flow
for the frozen table's start, then the revision's flow, hand-off, lock, whole
sign-off under the release bars and own checks) was run again from a clean
checkout of b0d9b87 at 5 sign-off threads (run 16b), beside run 16's last
two configurations. It took 57 minutes, every step passed, and the sign-off
verdict was::

    SIGNOFF PASS handari_corr_multipath: 29 passed; not applicable: lock,
    antenna, rebuilt, levels, faults

Run 16b built the same layout as run 16 (equal final DEFs), so its verdict
stands for the revision's release 1.2 layout. Run 17
(``17_release_1_2_run.rst``) then passed all four configurations in one
``make signoff`` call on the renewed record, from a clean checkout of af55229,
with final DEFs equal to these.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Base
     - Base fix 1
     - Multipath
     - Multipath fix 1
   * - Worst setup slack, sign-off
     - +27.9 ps
     - +27.9 ps
     - +36.2 ps
     - +36.2 ps
   * - Worst hold slack, sign-off
     - +10.7 ps
     - +10.7 ps
     - +11.6 ps
     - +11.6 ps
   * - Power on the workload, sign-off
     - 47.7 mW
     - 47.7 mW
     - 48.0 mW
     - 48.0 mW
   * - Static drop, VDD and VSS
     - 0.41%, 0.36%
     - 0.41%, 0.36%
     - 0.27%, 0.26%
     - 0.27%, 0.26%
   * - Utilization, project definition
     - 51.59%
     - 51.59%
     - 52.46%
     - 52.46%
   * - Hold buffers (scan shift, SRAM, delay line, other)
     - 851 (26, 541, 147, 137)
     - 851
     - 840 (25, 623, 56, 136)
     - 840
   * - Spare groups, farthest cell
     - 71, 17.95 um
     - 71, 2 cells used
     - 75, 17.95 um
     - 75, 2 cells used
   * - Lockup latches
     - 24
     - 24
     - 14
     - 14
   * - Clock skew at the registers, own check
     - 20.1 ps
     - 20.1 ps
     - 14.2 ps
     - 14.2 ps
   * - Scan flops shifted end to end
     - 11,663
     - 11,663
     - 11,887
     - 11,887
   * - Flops behind a clock gate
     - 57.9%
     - 57.9%
     - 56.8%
     - 56.8%
   * - Masks changed, layers below V1 changed
     - n/a
     - V1 to M6, none
     - n/a
     - V1 to M6, none
   * - Frozen: cells added, removed, moved, resized; nets rerouted
     - n/a
     - 0, 0, 0, 0; 7
     - n/a
     - 0, 0, 0, 0; 7

The fixes' hold buffers, utilization, scan and clock-gate figures are their
revisions', since the fix changes no cell. The DRC deck judged 54 windows of
each configuration with no judged marker. The fixes drew the same windows as
their revisions, since the draw follows the signal wire, which the fix barely
changes.

Not run
-------

The hand-off views of all four were written and read back, and not checked
further. The DRC deck judged 54 of 270 windows of each layout. The multipath
revision's verdict comes from run 16b, not from the single call.
