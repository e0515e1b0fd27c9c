Run 23: release 1.4
===================

Release 1.4 was built from a clean checkout beside the lock folder, with
``build/`` linked to a new empty folder, by one call at commit 1e3ac91::

    make signoff THREADS=5 FLOW_THREADS=5 SIGNOFF_FLAGS=--release

``make signoff`` now runs three chains side by side: the base and its fix,
the multipath revision and its fix, and the speed grade, which waits for the
base fix's layout. The call started at 04:41 and ended at 06:39, 117 minutes, with exit status
2, from the speed grade's chain alone. The base's and the multipath revision's chains ran through.
The speed grade's chain built its layout and hand-off views and passed its
lock check, then stopped when its copy was made again: the copy had been
patched within the same second as the checkout was written, so ``rsync``,
comparing size and time, kept the patched ``pass_sequencer.sv``, and
``patch`` refused to apply the revision byte again. The copies now compare by
content (commit 98cf283, which changes nothing else). The speed grade's chain
was then run on its own from a clean checkout of 98cf283::

    make flow-handoff fix-handoff THREADS=4 FLOW_THREADS=5
    make signoff-grade-chain THREADS=4 FLOW_THREADS=5 SIGNOFF_FLAGS=--release

after marking the base fix's layout as made. It started at 05:10 and ended at
06:25 with exit status 0. A CI rehearsal of 1e3ac91 (17 minutes at 8
threads, no lock folder, empty home folder) ran beside the first call.

Verdicts
--------

::

    SIGNOFF PASS handari_corr: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS handari_corr_fix: 29 passed; not applicable: lock, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS handari_corr_multipath: 29 passed; not applicable: lock,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS handari_corr_multipath_fix: 29 passed; not applicable: lock,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS handari_corr_1250: 29 passed; not applicable: lock, antenna,
    rebuilt, levels, faults (second call)

Every own check passed on each configuration, and every fault case failed as
it should.

Same layouts
------------

The final DEFs equal those of run 22's trials byte for byte (sha256, first 16
digits):

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Configuration
     - Final DEF
   * - Base
     - ``f39a6f226739e104``
   * - Base fix 1
     - ``fc66a30a6ad4f522``
   * - Multipath
     - ``fadd8d192c5cfa7f``
   * - Multipath fix 1
     - ``9d7b24257a25161c``
   * - Speed grade
     - ``a782c0e6d6640991``

Figures
-------

From the sign-off reports and the project's own checks of this run:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - Base
     - Base fix 1
     - Multipath
     - Multipath fix 1
     - Speed grade
   * - Sign-off under the release bars
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - Worst setup slack
     - +35.9 ps
     - +35.9 ps
     - +34.4 ps
     - +34.4 ps
     - +25.4 ps
   * - Worst hold slack
     - +11.1 ps
     - +11.1 ps
     - +11.5 ps
     - +11.5 ps
     - +8.9 ps
   * - Hold buffers
     - 845
     - 845
     - 742
     - 742
     - 763
   * - Utilization
     - 51.25%
     - 51.25%
     - 53.00%
     - 53.00%
     - 51.91%
   * - Static drop, VDD and VSS
     - 0.25%, 0.42%
     - 0.25%, 0.42%
     - 0.22%, 0.35%
     - 0.22%, 0.35%
     - 0.30%, 0.31%
   * - Power on the workload
     - 47.3 mW
     - 47.3 mW
     - 48.3 mW
     - 48.3 mW
     - 50.4 mW
   * - Placed cells
     - 51,542
     - 51,542
     - 53,391
     - 53,391
     - 53,400

Every target of release 1.4 is met but one: the speed grade's worst hold
slack, +8.9 ps, is short of +9.0 ps. The base's fix keeps the base's
timing, the multipath fix the revision's.

Unchecked
---------

The DRC deck ran on the 54 windows of seed 0 in each sign-off run, and on no
others (``drc_coverage.rst``). The hand-off views were written and read back;
their port paths' slack is in the integration guide.
