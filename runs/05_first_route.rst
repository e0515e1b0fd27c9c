Run 05: first routed pass
=========================

The placed design went through the clock tree, global and detailed routing,
fill and the GDS merge for the first time, in the provisional outline of
174.582 x 145.8 um of core.

Five faults stopped it on the way, each fixed in the flow before the next try.

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix
   * - 25,000 tracks of global-route overflow, placed setup -127 to -192 ps
     - The lane array's region held only its registers, because the gates of
       a flat netlist carry no unit name; every lane net crossed the fence
     - The region also takes every gate whose loads all lie in the array
   * - Clock skew 110 to 130 ps and over 6,000 hold buffers
     - Clock and repair buffers join no group, so the fence kept them out
     - The region is dropped after placement, before the tree
   * - 1,242 M8 shorts and 9,096 V8 cut-spacing errors
     - M8 straps crossed the other supply's rail-to-M9 via stacks
     - M8 straps left out for this pass; the grid is reworked in run 04
   * - 417 router violations, 37 of them shorts, at the register files
     - The router dropped from M5 into the strip between the pin edge and the
       M4 obstruction
     - An M5 keep-out over that strip on every macro
   * - M4 spacing between stacked macros
     - Macros 0.048 um apart against 0.072 um between obstructions
     - 0.096 um gap

With those fixes global route had no overflow and the router left no
violation. Timing by stage, from the flow's reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Hold buffers
   * - Placement, ideal clocks
     - +11.4
     - n/a
     - 0
   * - After the tree and repair
     - -7.5
     - +10.0
     - 2,264
   * - Global route
     - +16.9
     - +10.3
     - 3,601
   * - Final, extracted
     - +40.9
     - +9.3
     - 3,601

The -7.5 ps after the tree was on ``scan_en`` into ``apb_pclk`` flops, which
the flow's constraints time under the core-to-APB crossing bound. Routed
utilization was 51.30% (8,798 um2 of cells), below the band, and the grid's
VDD drop was 4.08% by the flow's own analysis, over the 3% limit.
