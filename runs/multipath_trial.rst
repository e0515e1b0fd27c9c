Multipath revision: trial synthesis
===================================

The multipath revision must grow the base's standard-cell area by no more than
about 7.7%, or the two revisions cannot meet 52% and 56% utilization in one
outline. Its increment was measured by a trial synthesis of the base and of the
patched RTL before the outline is frozen. All figures are synthesis estimates
at SS, with ideal clocks and wires estimated from fan-out. The SRAM macros have
typical timing views only.

Both trees were synthesized by ``tools/synth.tcl``, unchanged, with the
settings that the flow's synthesis target gives it: the files of
``design.json``, ``constraints/flow.sdc``, the slow LVT and RVT libraries with
the macros last, every register kept, and 4 threads. The base is the checkout
at 56 lanes with the report skid stage. The patched tree is a copy of it after
``patch -p1 < eco/multipath/rtl.patch``. The runs were made in
``build/multipath/base`` and ``build/multipath/patched``.

Results
-------

The synthesis area counts the 13 macros (8,118.1 um2 in the library). The
standard-cell area below leaves them out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Multipath
     - Increment
   * - Cells (macros included)
     - 46,863
     - 47,509
     - +646 (+1.4%)
   * - Registers
     - 11,667
     - 11,852
     - +185
   * - Synthesis area, macros included (um2)
     - 15,198.0
     - 15,320.9
     - +122.9 (+0.8%)
   * - Standard-cell area (um2)
     - 7,079.9
     - 7,202.8
     - +122.9 (+1.74%)
   * - Worst setup slack, ideal clocks (ps)
     - -80.5
     - -87.0
     -
   * - Setup from the layout estimate
     - missed by 2 ps
     - missed by 1 ps
     -

The increment is 1.74% of the standard-cell area, well inside the 7.7%
allowed. The peak search alone, synthesized by itself with the same libraries
and register policy, grows from 890.6 to 1,012.0 um2 and from 1,491 to 1,676
registers. Of the 185 new registers, 132 are the report FIFO's growth of 33
bits in each of its four slots: the third word adds 56 bits, and storing only
the fields that can be other than zero saves 23. The rest hold the second peak, its offset, the earliest peak's offset and
the width count. The second peak reuses the earliest peak's neighbour
registers, the interpolation subtractors and the divider, and the search
holds three lanes at a time rather than all 56.

In both runs the worst paths are inside the Doppler combiner, whose logic the
revision does not touch. Its worst slack moved between -69 and -157 ps over
runs that changed only other modules, so the 6 ps difference in worst slack is
variation between runs, not the revision. No path of the new search logic is
among the 20 worst paths of the block.

What was not checked
--------------------

This is a synthesis estimate only. The revision has not been placed or routed,
so its utilization in the frozen outline is not measured. Hold, the scan
chains and the equivalence of the netlist were not checked.
