Run 10: multipath revision in the frozen floorplan, whole sign-off
==================================================================

The multipath revision with its review fixes (second path at least two samples
after the earliest, width on the earliest peak's own lobe above the floor,
``width_edge``, fixed word 2 layout) and its testbench patch was built from a
patched copy with ``make multipath-flow-handoff`` at 8 threads, and sign-off ran
whole on it from the copy with ``signoff/handari_corr_multipath.toml`` at 10
cores, in 37 minutes. The base it was compared with is run 08's database,
rebuilt in ``build/flow`` and equal to it.

Global route
------------

The first pass failed its global route stage with one track of overflow left
after the repairs, at one gcell edge::

    violation type: Horizontal congestion
        srcs: net:net2580 net:net3643 net:net5477 net:net5760 net:net6200
        comment: capacity:4 usage:5 congestion:1
        bbox = (131.1000, 81.5100) - (131.6700, 82.0800) on Layer -

The edge lies over the coherent store's two register files, which abut, with
their pins on the far edges (``g_regfile[0]`` faces west, ``g_regfile[1]``
east). Each of the five nets is a write-data bit that both take, driven from
east of the pair, so it crosses the pair to the west pins. Above the files'
M4 obstruction the only horizontal layer is M6, which the flow reserves at
10%. The base has the same crossing. Its repairs took the overflow from 18
edges to none in their last round, so it had little margin there too.

No cell pin lies under the register files, so the detailed router needs no
reserve on M6 there. The revision's global route hook
(``eco/multipath/grt_layers.tcl``) takes the base's layers and frees the M6
reserve over the pair alone. The second pass ended its global route without
overflow, at +11.7 ps of setup slack, and routed with no violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08, base
     - Run 10, multipath revision
   * - Verdict
     - PASS
     - FAIL: record only (no row for the revision yet)
   * - Setup slack, worst over modes and corners
     - +20.7 ps
     - +21.9 ps
   * - Hold slack, worst over modes and corners
     - +9.0 ps
     - +9.2 ps
   * - Clock skew, ``core_clk``
     - 33.7 ps, port skew 9.8 ps
     - 25.1 ps, port skew 14.5 ps
   * - Router violations
     - 0
     - 0
   * - DRC, 54 of 270 windows
     - none judged
     - none judged
   * - Static IR drop, worst rail
     - 0.31%
     - 0.35%
   * - Power, workload
     - 47.8 mW
     - 48.6 mW, 30.1 mW of it in the macros
   * - Utilization, project definition
     - 52.39%
     - 53.14%
   * - Cells synthesized, placed
     - 46,850, 54,836
     - 47,260, 54,653
   * - Hold buffers
     - 3,814
     - 3,677
   * - Frozen pins, order, outline, M8, M9, V7, V8
     - n/a
     - unchanged

Lines from the report::

    PASS  frozen       8 of 8 items passed, 532 s
    PASS  slack        42 of 42 items passed, 492 s
    PASS  bench        16 of 16 items passed, 384 s
    PASS  drc          3 of 3 items passed, 2045 s
            note: the deck ran on 54 of the die's 270 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 2087 s
            note: not a full proof: 269 of 36903 compare points rest on 20000 random cycles
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for handari_corr_multipath: run once with --record, and commit it
    SIGNOFF FAIL handari_corr_multipath (not signed off): 28 passed; failed: record;
    not applicable: lock, antenna, rebuilt, levels, faults

The revision's figures were then written to ``runs/signoff.csv`` by a run of
the checks that give them, with ``--record``, on the same layout. The lock is
not applicable from the copy, which has no lock folder beside it. ``make
multipath-lock`` compares the revision's configuration from the checkout's
root, where it passes.

Worst paths
-----------

Read from sign-off's per-endpoint slacks of this run (``timing/func/SS`` and
``timing/func/FF``, file ``sta.tsv``), with no new timing run. Register names
are given without the suffix that synthesis adds.

Setup in func at SS:

.. list-table::
   :header-rows: 1
   :widths: 32 32 8 28

   * - Startpoint
     - Endpoint
     - Slack
     - Class
   * - ``u_search/noise_floor[2]``
     - ``u_search/level[24]``
     - +21.9 ps
     - Floor times threshold in the search, a base path
   * - ``u_search/noise_floor[2]``
     - ``u_search/level[20]``
     - +22.8 ps
     - Same
   * - ``u_search/noise_floor[2]``
     - ``u_search/level[16]``
     - +25.3 ps
     - Same
   * - ``u_search/noise_floor[2]``
     - ``u_search/level[22]``
     - +26.2 ps
     - Same
   * - ``u_lanes/g_lane[34].tap_t_register[0]``
     - ``u_lanes/g_lane[34].u_lane/shadow_imag[16]``
     - +26.6 ps
     - Lane accumulate into the shift chain

Hold in func at FF:

.. list-table::
   :header-rows: 1
   :widths: 32 32 8 28

   * - Startpoint
     - Endpoint
     - Slack
     - Class
   * - ``u_search/rpt_tdata[10]``
     - ``u_search/skid[1][9]``, SI
     - +9.2 ps
     - Scan shift, report port
   * - ``u_search/rpt_tdata[13]``
     - ``u_search/skid[1][7]``, SI
     - +9.4 ps
     - Same
   * - ``u_search/rpt_tdata[5]``
     - ``u_search/rpt_tdata[25]``, SI
     - +9.6 ps
     - Same
   * - ``u_lanes/leaf_load[39]``
     - ``u_lanes/g_lane[39].u_lane/shadow_imag[4]``, SI
     - +9.6 ps
     - Scan shift, lane array
   * - ``u_lanes/leaf_keep[19]``
     - ``u_lanes/g_lane[19].u_lane/shadow_imag[1]``, SI
     - +10.2 ps
     - Same

The setup paths are the base's kind: the new search logic is not among the
worst. The hold minimum sits on scan links, which the flow repairs with a
10 ps margin.

Hold buffers by endpoint
------------------------

``python3 scripts/hold_buffers.py`` on this run's ``6_final.def``:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 08 buffers
     - Run 10 buffers
     - Run 10 area (um2)
     - Run 10 utilization (points)
   * - Scan shift
     - 2,551
     - 2,653
     - 208.71
     - 1.250
   * - SRAM inputs
     - 1,035
     - 822
     - 66.13
     - 0.396
   * - Delay line and shift chain
     - 130
     - 89
     - 6.49
     - 0.039
   * - Other
     - 98
     - 113
     - 8.73
     - 0.052
   * - All
     - 3,814
     - 3,677
     - 290.07
     - 1.737

The revision's utilization of 53.14% leaves 2.86 points to the specification's
56%. Its standard-cell area grew by 125 um2 over the base, less than the
synthesis estimate of 1.97% (1.43%), because it took 137 fewer hold buffers. Scan shift
is the largest class in both, at 1.25 points.

What was not checked
--------------------

By the run's own notes: the DRC deck ran on 54 of 270 windows; paths through
the macros, power and drop rest on the macros' typical-only views and are
estimates; 269 compare points of the RTL check rest on random cycles; LVS
traced metal to the cells' pins, as ASAP7 has no LVS deck. The mutant check
passed with the base's four survivors (91, 97, 102, 106), which the base
testbench's notes argue.
