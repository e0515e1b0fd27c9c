Run 25: release 1.5
===================

Release 1.5 was built from a clean checkout beside the lock folder, with
``build/`` linked to a new empty folder, by one call at commit 9df43e6::

    make signoff THREADS=5 FLOW_THREADS=5 SIGNOFF_FLAGS=--release

The call started at 22:53 and ended at 00:47, 114 minutes, with exit
status 0. Two earlier calls and a recording run led to it.

Earlier calls
-------------

The first call, at b164925, added ``--record`` to the release bars, so that
the same run would write the new figures to ``runs/signoff.csv``. Sign-off
refused it (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), and every configuration's
sign-off run stopped there, while the layouts, hand-off views and the
project's own checks ran through. The figures were then written from those
layouts by a run of the checks that give them alone, for each configuration::

    signoff run signoff/handari_corr.toml --record \
        --only bench,size,placement,routing,power,slack,constrained,exceptions,record

and the file was committed (e00160a). That run read +8.3 ps of hold on the
base, from ``scan_in[15]``, the APB chain's scan input, to the SI pin of
``u_apb/apb_prdata[13]`` at the fast corner, where the flow had read +9.7 ps.
The flow pads the hold of the core chains' scan inputs by 10 ps, but not this
one. Padding it too was tried on the same netlist: the base's setup fell to
+11.8 ps in the flow (+19.5 ps with 5 ps of setup margin, with +12.8 ps of
hold), and the multipath revision's layout overflowed global routing, so the
padding was dropped.

The second call, at e00160a, failed the base's crossings check::

    FAIL  crossings    6 of 7 items passed, 209 s
            fail synchroniser/u_apb.request: u_apb.acknowledge to
            u_apb.u_acknowledge_sync.first_stage: stage 1 of 2 must feed one
            flip-flop of its own clock and nothing else, and feeds
            scan_out[15], u_apb.u_acknowledge_sync.q

The APB chain ended on the acknowledge synchronizer's first stage. The chains
are ordered again after the clock tree, and that step keeps first stages off a
chain's end, but it finds a first stage by looking three cells back from its D
pin for a flop on the other clock. Timing repair after the tree had put an
inverter pair and a delay cell (``rebuffer980``, ``rebuffer4008``) between the
acknowledge flop and the first stage's NOR gate, so the flop lay four cells
back. The search now counts logic cells alone (commit 05a1689). The base's
and the speed grade's chains and layouts changed after the tree; the
multipath revision's final DEF stayed byte for byte the same. The base's
chain of that call was stopped, and the call was stopped with it.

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
    rebuilt, levels, faults

The record check compared each configuration's figures with those written
from the first call's layouts, within 2%: the multipath revision's layout is
the same, and the base's and the speed grade's moved only after the tree.

Every own check passed on each configuration or, for the utilization of the
base, its fix and the speed grade, was reported as open under its pending row,
and every fault case failed as it should. A CI rehearsal of 9df43e6 on a clean
checkout without the lock folder and with an empty home folder passed in 51
minutes at 8 threads, at low priority beside this call.

Layouts
-------

Final DEFs (sha256, first 16 digits). The multipath revision's equals that of
the first call, built at b164925, and of a build at 05a1689 before this call.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Configuration
     - Final DEF
   * - Base
     - ``85f71af261bb6a8c``
   * - Base fix 1
     - ``daa9faa0fe75e8ac``
   * - Multipath
     - ``773e742891defb36``
   * - Multipath fix 1
     - ``67c26bae4f81646f``
   * - Speed grade
     - ``7b69b33c98b35ac5``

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
   * - Core clock
     - 1.125 GHz
     - 1.125 GHz
     - 1.125 GHz
     - 1.125 GHz
     - 1.25 GHz
   * - Sign-off under the release bars
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - Worst setup slack (target: +15 ps, speed grade +10 ps)
     - +26.8 ps
     - +26.8 ps
     - +24.8 ps
     - +24.8 ps
     - +29.0 ps
   * - Worst hold slack (target: +9.0 ps)
     - +12.0 ps
     - +12.0 ps
     - +11.7 ps
     - +11.7 ps
     - +13.5 ps
   * - Hold buffers (target: 1,000 at most)
     - 832
     - 832
     - 843
     - 843
     - 620
   * - on scan shift, SRAM inputs, delay line and shift chain, elsewhere
     - 20, 519, 101, 192
     - 20, 519, 101, 192
     - 25, 369, 149, 300
     - 25, 369, 149, 300
     - 49, 164, 180, 227
   * - Utilization, project definition (target: 52%, multipath 56%)
     - 52.37%
     - 52.37%
     - 54.26%
     - 54.26%
     - 53.99%
   * - Standard-cell area, sign-off
     - 8,639.7 um2
     - 8,639.7 um2
     - 8,955.1 um2
     - 8,955.1 um2
     - 8,910.0 um2
   * - SLVT share of cells (target: 35% at most)
     - 0%
     - 0%
     - 0%
     - 0%
     - 0%
   * - LVT share of cells; of cell area
     - 18.5%, 13.7%
     - 18.5%, 13.7%
     - 25.6%, 18.3%
     - 25.6%, 18.3%
     - 25.0%, 16.7%
   * - Static drop, VDD and VSS (target: 3% at most)
     - 0.30%, 0.32%
     - 0.30%, 0.32%
     - 0.27%, 0.42%
     - 0.27%, 0.42%
     - 0.23%, 0.36%
   * - ``symbol_cycles`` (target: exactly 25,248)
     - 25,248
     - 25,248
     - 25,248
     - 25,248
     - 25,248
   * - Power on the workload, at the part's clock
     - 47.2 mW
     - 47.2 mW
     - 47.9 mW
     - 47.9 mW
     - 50.5 mW
   * - Leakage, typical corner, macros included
     - 1.693 mW
     - 1.693 mW
     - 1.697 mW
     - 1.697 mW
     - 1.696 mW
   * - Placed cells
     - 50,848
     - 50,848
     - 53,357
     - 53,357
     - 54,713
   * - Clock skew, sign-off
     - 21.9 ps
     - 21.9 ps
     - 21.1 ps
     - 21.1 ps
     - 25.9 ps
   * - Lockup latches on scan links
     - 20
     - 20
     - 16
     - 16
     - 53
   * - ID revision byte
     - 0x01
     - 0x11
     - 0x02
     - 0x12
     - 0x11

Every target is met but the utilization of the base (52.37%) and the speed
grade (53.99%), over the specification's 52%. The pending list holds both
open, and the utilization check and the floorplan check report them as OPEN.
The speed grade's hold, +8.9 ps in release 1.4, is +13.5 ps, with its hold
repair at 14 ps; the base's, +8.3 ps on the second call's layout, is +12.0 ps
now that the chain order changed after the tree.

Not checked
-----------

DRC was judged on the 54 windows of seed 0 in each sign-off run, 20% of the
die, and no further windows were drawn (``drc_coverage.rst``). The power and
the static drop rest on the macros' typical views and the 1.5 mW taken for
each.
