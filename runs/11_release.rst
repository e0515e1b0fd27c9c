Run 11: release 1.0, both revisions from a clean checkout
==========================================================

Commit 2777de0 was cloned into an empty folder with ``build/`` linked to a new
empty folder, and built and judged with one call::

    make signoff THREADS=10 FLOW_THREADS=8 SIGNOFF_FLAGS=--release

It built the base to GDS and its hand-off views, ran the whole sign-off on the
base under the release bars, then the project's own checks and their fault
cases, then did the same for the multipath revision in its patched copy, with
the revision's lock check from the checkout's root and the comparison of its
floorplan with the base's. The call took 96 minutes and ended with exit status
0.

Verdicts
--------

::

    SIGNOFF PASS handari_corr: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS handari_corr_multipath: 29 passed; not applicable: lock,
    antenna, rebuilt, levels, faults

The base's figures equal run 08's, and the revision's run 10's: the rebuilt
layouts of both are the same as those runs' line for line, apart from the DEF
headers. ``record`` passed on both against ``runs/signoff.csv``. The lock of
the revision is judged by ``make multipath-lock`` from the checkout's root
(``PASS lock 1 of 1``), since the copy has no lock folder beside it and its own
run reports the lock as not applicable.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Multipath revision
   * - Setup slack, worst over modes and corners
     - +20.7 ps
     - +21.9 ps
   * - Hold slack, worst over modes and corners
     - +9.0 ps
     - +9.2 ps
   * - Cells synthesized, placed
     - 46,850, 54,836
     - 47,260, 54,653
   * - Utilization, project definition
     - 52.39%
     - 53.14%
   * - Power on the workload
     - 47.8 mW
     - 48.6 mW
   * - Static IR drop, VDD and VSS
     - 0.19%, 0.31%
     - 0.35%, 0.24%
   * - Router violations, DRC markers judged
     - 0, 0
     - 0, 0

Flow stage times at 8 threads, in seconds:

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Multipath revision
   * - Synthesis
     - 20
     - 15
   * - Floorplan
     - 22
     - 13
   * - Placement
     - 69
     - 36
   * - Clock tree
     - 82
     - 34
   * - Global route
     - 33
     - 13
   * - Detailed route
     - 29
     - 14
   * - Finishing and GDS
     - 66
     - 43
   * - Hand-off views
     - 330
     - 208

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
     - PASS, 0.00% of 54,836 cells
     - PASS, 0.00% of 54,653 cells
   * - Clock skew, ``core_clk`` registers
     - PASS, 39.3 ps (bound 44.4), mean insertion 297.6 ps
     - PASS, 29.8 ps, mean insertion 313.0 ps
   * - Scan shift, 16 chains
     - PASS, 11,663 of 11,663 flops
     - PASS, 11,887 of 11,887 flops
   * - Routed utilization
     - PASS, 52.39% (band 51.5 to 52.4%)
     - PASS, 53.14% (at most 56.0%)
   * - Flops behind a clock gate
     - PASS, 57.9% (6,754 of 11,667)
     - PASS, 56.8% (6,754 of 11,891)
   * - Hold buffers
     - 3,814, 1.84 points
     - 3,677, 1.74 points
   * - Floorplan check, placed
     - PASS
     - PASS, 50.53% placed (band 46.8 to 53.8%)
   * - Floorplan against the base
     - n/a
     - PASS: macros, pins and grid unchanged

Each check's fault case failed as it should on both revisions: a missing
reset, an SLVT-heavy DEF, the placed design's ideal clocks, a broken chain
link, a cut core, an unparsable netlist, a cut DEF, a broken floorplan, and
for the revision a moved macro. The routed utilization check prints its
missing lower bound as ``None`` for the revision, which has only an upper
one.

What was left unchecked
-----------------------

By the runs' own notes, on both revisions: the DRC deck ran on 54 of 270
windows per run (three draws of each GDS, recorded in ``drc_coverage.rst``,
covered 113); paths through the macros, power and drop rest on typical-only
macro views and are estimates; about 270 compare points of the RTL check rest
on random cycles; LVS traced metal to the cells' pins, as ASAP7 has no LVS
deck; the mutant check passed with four survivors argued equivalent in the
testbench's notes. The run used the default mutant draw. No top level was
built, so the hand-off views were read back but not used in a top.
