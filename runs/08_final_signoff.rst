Run 08: whole sign-off of the frozen base
=========================================

The frozen RTL was taken from synthesis to GDS in the frozen outline with the
grid of run 04, by ``make flow-handoff FLOW_WORK=build/flow_final``, in 4 minutes
49 seconds at 8 threads. The sign-off command then ran whole on it with
``-D flow=build/flow_final --record``, in 28 minutes at 12 cores::

    SIGNOFF PASS handari_corr: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 (provisional outline, old grid)
     - Run 08
   * - Verdict
     - FAIL: gatesim, structure, crossings, power, ir, drc, record
     - PASS
   * - Setup slack, worst over modes and corners
     - +46.8 ps
     - +20.7 ps
   * - Hold slack, worst over modes and corners
     - +6.3 ps
     - +9.0 ps
   * - Clock skew, ``core_clk``
     - n/a
     - 33.7 ps, port skew 9.8 ps, clock slew 27.6 ps
   * - Router violations
     - 0
     - 0
   * - DRC
     - 125 markers of M7.W.2
     - none judged
   * - Static IR drop, worst rail
     - not run
     - 0.31% (VSS), 0.19% (VDD)
   * - Power, workload
     - not run
     - 47.8 mW, 30.0 mW of it in the macros
   * - Utilization, project definition
     - 51.30%
     - 52.39%
   * - Cells synthesized, placed
     - 46,770
     - 46,850, 54,836 with taps, tree and hold buffers

Lines from the report::

    PASS  slack        42 of 42 items passed, 339 s
    PASS  drc          3 of 3 items passed, 1328 s
            note: the deck ran on 54 of the die's 270 windows; --seed draws others
            note: 58668 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1534 s
            note: static, with ideal supplies: VDD over its 64 pin shapes on M9; VSS over its 64 pin shapes on M9
    PASS  rtl          7 of 7 items passed, 1673 s
            note: not a full proof: 271 of 36231 compare points rest on 20000 random cycles

What the run leaves unchecked, by its own notes: the DRC deck ran on 54 of
270 windows; paths through the macros, and the power and drop, rest on their
typical-only views and are estimates; 271 compare points of the RTL check rest
on random cycles, not a proof; LVS traced metal to the cells' pins, since ASAP7
has no LVS deck. The mutant check passed with four survivors that the
testbench's README explains: three change no output, and one is a clock gate's
power-saving enable.

The utilization of 52.39% sits at the top of the 51.5 to 52.4% band. The
narrower macro halos of run 04 let rows and taps reach the macros, and this
pass took 3,814 hold buffers against 3,554 in run 07. The figures were written
to ``runs/signoff.csv`` for the record check of later runs.

Worst paths
-----------

The paths below are read from sign-off's own timing reports of this run, with
no new layout or timing run: ``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt`` in its output folder. Each report lists the five
worst endpoints of every path group. The five worst over all groups were
taken from them, and the per-endpoint slacks that sign-off writes beside the
reports (``sta.tsv``) confirm that no other endpoint is worse. Sign-off read
the routed database with its own SPEF for the corner, ``constraints/func.sdc``
and one corner per session. Register names are given without the suffix that
synthesis adds (``$_SDFF_PP0_`` and the like).

Setup in func at SS, where the clock period is 888.9 ps:

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - Startpoint
     - Endpoint
     - Slack
     - Class
   * - ``u_combiner/s5_imag_high_low[0]``
     - ``u_combiner/s6_imag_square[29]``
     - +20.7 ps
     - Squaring in the combiner, 19 cells deep, mostly full adders
   * - ``u_combiner/s5_real_low_low[11]``
     - ``u_combiner/s6_real_square[30]``
     - +23.0 ps
     - Squaring in the combiner, as above
   * - ``u_combiner/s5_imag_high_low[0]``
     - ``u_combiner/s6_imag_square[30]``
     - +23.2 ps
     - Squaring in the combiner, as above
   * - ``u_lanes/g_lane[31].tap_s_register[0]``
     - ``u_lanes/g_lane[31].u_lane/shadow_real[15]``
     - +25.1 ps
     - Lane adder into its segment-sum register, from the accumulate clock
       gate to the chain clock gate, through hold buffer ``hold8727``
   * - ``u_search/fall[0]``
     - ``u_search/imbalance[19]``
     - +25.2 ps
     - Imbalance arithmetic of the peak search

All five are register to register on ``core_clk``. Outside that group, the
worst path is the APB write data crossing into the core, at +491 ps against
its maximum-delay bound, and the worst APB output has +2.78 ns. The fourth
path carries a hold buffer of 44.6 ps at SS, so hold repair costs this path
setup margin.

Hold in func at FF:

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - Startpoint
     - Endpoint
     - Slack
     - Class
   * - ``u_lanes/g_lane[7].tap_t_register[5]``
     - ``u_lanes/g_lane[46].tap_t_register[3]`` (SI)
     - +9.0 ps
     - Scan link between lane groups, from the accumulate clock gate of
       group 0 to that of group 5, with no cell between the flops
   * - ``u_lanes/g_lane[8].u_lane/accumulator_real[4]``
     - ``u_lanes/g_lane[45].tap_t_register[3]`` (SI)
     - +9.5 ps
     - Scan link between lane groups, group 1 to group 5, as above
   * - ``apb_pwdata[3]``
     - ``u_apb/held_write_data[3]`` (D)
     - +10.2 ps
     - APB input port, with its minimum input delay of 0 at the mean clock
       arrival
   * - ``u_combiner/s5_real_high_low[5]``
     - ``u_combiner/s5_real_low_low[19]`` (SI)
     - +10.6 ps
     - Scan link in the combiner between two leaves of the main tree
   * - ``u_combiner/s2_real_high[3]``
     - ``u_combiner/s2_real_low[10]`` (SI)
     - +10.6 ps
     - Scan link in the combiner, as above

The scan links are timed in func too, because the hold check on SI does not
depend on the scan enable. In each of them the capture clock arrives 24 to
28 ps after the launch clock, and the data path is the launching flop's own
clock-to-output delay with no cell after it. The shift mode's worst hold path at FF is the same first one, at the
same +9.0 ps.

Hold buffers by endpoint
------------------------

``scripts/hold_buffers.py`` counts the hold buffers of a routed DEF (instances
named ``hold`` and a number) and gives each one the class of the endpoint
nearest its output. Distance is counted in logic levels, so other buffers on
the way add nothing. The classes are these:

- scan shift: the SI pin of a scan flop
- SRAM inputs: a pin of ``fakeram_256x64`` or ``fakeregfile_128x64``
- delay line and shift chain: the D pin of a lane's ``tap_s_register`` or
  ``tap_t_register``, or of its ``u_lane/shadow_real`` or ``shadow_imag``
- other: any other register, clock gate or port

When two classes are equally near, the named class is taken over other. That
decided 26 buffers: 25 of them went to SRAM inputs and one to the shift chain.
On this run's DEF, run as
``python3 scripts/hold_buffers.py build/flow_final/results/asap7/handari_corr/base/6_final.def``,
it gives:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Chains
     - Area (um2)
     - Utilization (points)
   * - Scan shift
     - 2,551
     - 2,302
     - 202.73
     - 1.214
   * - SRAM inputs
     - 1,035
     - 444
     - 86.12
     - 0.516
   * - Delay line and shift chain
     - 130
     - 113
     - 10.09
     - 0.060
   * - Other
     - 98
     - 83
     - 7.70
     - 0.046
   * - All
     - 3,814
     - 2,942
     - 306.65
     - 1.836

A chain is a run of hold buffers in series, counted once. Utilization points
are the class's area over the core less the macros (16,697.9 um2), the
denominator of the project's definition, so the 3,814 buffers are 1.84 of the
52.39 points. They are 2,833 ``BUFx2`` and 981 ``BUFx4`` cells, all RVT.

Scan shift takes two thirds of the area. Of its 2,551 buffers, 956 feed the SI
pin of a shift-chain register and 194 that of a delay-line register, so the
scan links through the lane array cost 1,150 buffers, while the functional
D pins of those registers took 130. Of the SRAM-input buffers, 835 feed the
``fakeram_256x64`` macros and 200 the ``fakeregfile_128x64`` macros. The
split by register kind within a class is not printed by the script; it was
read once with the script's classes on the same DEF.

The script fails on a missing or unreadable DEF or LEF, a section that ends
early or holds fewer entries than it declares, a pin that its cell's LEF does
not have, register names that no longer match the RTL, and a DEF with no hold
buffers. It was seen to fail on a copy of this DEF cut off inside its nets
(``make_faults.py hold``), with ``the DEF ends inside NETS``.
