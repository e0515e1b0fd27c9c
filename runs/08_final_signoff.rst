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
