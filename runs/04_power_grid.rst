Run 04: power grid
==================

The grid has its straps on M9 alone. They run vertically, 0.35 um wide, one of
each net every 2.7 um and 1 um apart, and they are the block's supply pins. The
M1 and M2 followpin rails reach M9 through via stacks two cuts wide at every
crossing, and M3 to M8 carry only those stacks. Every M4 supply stripe of every
macro is stacked up to each M9 strap that crosses it, three of each net on a
register file and six or seven on an SRAM.

A grid with M8 straps was built and passed the router and the drop, but the
sign-off rule deck forbids it, as the last section explains.

Results
-------

All three runs use the frozen outline and the same netlist. The drops per rail
are from the sign-off command's ``ir`` check, at the workload's power of about
47.9 mW (30.0 mW of it in the macros, 1.5 mW each on top of Liberty) and the
typical corner's 0.7 V, with each net fed over its M9 pin shapes. The flow's
own figure is at its vectorless estimate of 112 to 121 mW and the slow corner's
0.63 V, so it reads higher, and it serves as a trend between runs. Timing is
from the flow's final report. The deck row counts the sign-off ``drc`` check's
markers in the windows that had finished (all 54 for the old grid, 32 for the
trial and 26 for the grid as built), and shows only which rules a grid adds.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - M9 1.0 um every 5.4 um
     - Trial, M8 straps and M9 0.6 um every 2.7 um
     - M9 0.35 um every 2.7 um
   * - VDD drop, sign-off
     - 0.589% (4.13 mV)
     - 0.430% (3.01 mV)
     - 0.190% (1.33 mV)
   * - VSS drop, sign-off
     - 0.486% (3.40 mV)
     - 0.310% (2.17 mV)
     - 0.311% (2.18 mV)
   * - VDD and VSS drop, flow
     - 3.81% and 2.58%
     - 0.73% and 0.74%
     - 0.71% and 0.78%
   * - Router violations, flow and sign-off
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Setup WNS at SS
     - +16.0 ps
     - +18.8 ps
     - +16.3 ps
   * - Hold at SS and FF
     - +24.7 and +7.4 ps
     - +30.5 and +7.6 ps
     - +26.6 and +10.3 ps
   * - Hold buffers
     - 3,554
     - 3,656
     - 3,814
   * - M9 straps crossing a register file, by net
     - 1
     - 3 or 4
     - 3
   * - Stripes of a register file with stacks
     - 41 of 44
     - 44 of 44
     - 44 of 44
   * - Deck markers M8.S.6, M8.S.8 and M9.S.8
     - none
     - 4,633, 375 and 210
     - none

The sign-off command's ``ir`` check reads, for the grid as built::

    drop/VDD  0.18971 % (at most 3), 1.33 mV at u_combiner/g_regfile[0].u_regfile/u_macro (127.986, 87.552)
    drop/VSS  0.31129 % (at most 3), 2.18 mV at clkbuf_leaf_1_core_clk (58.212, 80.46)
    note: static, with ideal supplies: VDD over its 64 pin shapes on M9; VSS over its 64 pin shapes on M9

and its ``routing`` check finds 0 violations, 0 shorts and 0 of 57,567 signal
nets open.

The ``grid`` and ``macros`` checks pass, with every supply pin on the grid.

What changed and why
--------------------

The M9 straps went from 1.0 um every 5.4 um to 0.35 um every 2.7 um by net.
The rule deck wants 1 um beside any M8 or M9 edge longer than 1 um (M8.S.8 and
M9.S.8), which the old straps kept at 1.7 um. At 2.7 um by net, only straps of
0.35 um or less keep it, and that pitch crosses register file 0 three times
by net. Before, that macro had a single strap of each net. The narrower
straps hold about 70% of the old metal. The drop is set by the stacks and the
rails more than by M9, since the sources lie along every strap, and twice as
many straps halve the length of rail that each stack serves.

The macro grid's halo went from 2 um to 0.05 um. The halo of one macro grid
removes the stacks of its neighbour within it, so the register files, which
abut, and the SRAMs, stacked 0.1 um apart, lost the stripes nearest their
neighbour. The placement halo still keeps cells 2 um from the macros, so the
rails that now run closer to the macros carry no load.

The old grid failed one rule of the ``drc`` check that it judges, M7.W.2
(95 markers of M7 wider than 0.64 um across), at the M7 pads of the stacks
under the 1 um straps. The new stacks' pads are 0.35 um wide at most. The other
markers of both grids, mostly the stacks' pads on M3, M6 and M8, lie in rules
that the check does not judge.

Every M6 to M7 and M8 to M9 connection is in a via stack with a cut pitch of
0.078 um, and the layer parasitics give M8 and M9 the extraction rules'
resistance, so the flow's own analysis runs.

Why M8 takes no straps
----------------------

The rails' stacks pass M8 on their way to M9, on rails 0.27 um apart that
alternate by net, at every M9 strap of their net. A horizontal M8 strap over a
rail takes the other net's stacks into it, which is how the first M8 straps
shorted. The trial placed each M8 strap, 0.136 um wide and one of each net every
1.08 um, in the band between a rail of the other net and a rail of its own,
0.044 um clear of the other net's stack pads. Over the macros, straps 0.2 um
wide lay in the gaps of the macro's own stripes. This passed the router's
checker with 0 violations and lowered the drop, but the rule deck wants 1 um
between any M8 strap and the metal beside it. A strap needs that clearance over
its full length, so the other net's rails in a band 2 um wider than the strap
could reach M9 nowhere, and no M8 strap fits among the stacks in the core or
over a macro.

Two other arrangements fail the same way. Straps broken short of every stack of
the other net are no longer straps, since an edge under 1 um still wants
0.5 um, and only pads under 0.5 um long fit between the rails. Stacks that land
on an M8 strap of their own net need the strap to lie along the rail, and the
other net's pads then stand 0.27 um from it.

The trial also showed two traps of the grid generator. M8 straps in the core
grid itself stop it on channels it cannot repair, so they need a grid of their
own. A macro grid's M8 strap laid over one of the macro's stripes takes away
that stripe's stacks.
