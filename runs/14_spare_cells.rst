Run 14: spare cells and revision cells in both revisions
========================================================

Release 1.2 adds spare-cell groups and the revision tie cells to both
revisions' layouts (specification, sections Spare cells and Revision cells).
This run built both revisions to GDS with them at 8 threads, from the commits
that led to d68de55, and measured them with the flow's final report, the
floorplan checks and, on the base, sign-off's slack check alone.

Groups
------

The groups are made in the hook before detailed placement, after the last
global placement and its repair, so that the timing-driven placement can
neither scatter them nor remove their unloaded BUFx4. Detailed placement
legalizes them with the rest, and the hook after it holds them FIRM. A 16 um
diamond lattice over the rows outside the macros and their halos, with groups
added where macros leave rows uncovered and dropped where others already
cover, gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Multipath
   * - Complete groups
     - 71
     - 75
   * - Spare cells (share of placed cells)
     - 923 (1.78%)
     - 975 (1.84%)
   * - Spare area (utilization points)
     - 103.5 um2 (0.62)
     - 109.3 um2 (0.65)
   * - Farthest cell from a complete group
     - 17.95 um
     - 17.95 um
   * - Utilization, routed
     - 51.59%
     - 52.46%
   * - Setup, flow final report
     - +22.0 ps
     - +31.6 ps
   * - Hold, flow final report
     - +9.3 ps
     - +11.6 ps
   * - Hold buffers
     - 851
     - 840

Sign-off's slack check on the base read setup +27.9 ps and hold +10.7 ps.

The base was then built again from the merged commit and given the whole
sign-off run under the release bars, which passed (``SIGNOFF PASS
handari_corr: 29 passed``, 32 minutes at 6 threads). Against release 1.1 the
spare plan cost the base:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, base
     - Release 1.1, run 13
     - With spares, whole sign-off
   * - Standard-cell area (sign-off)
     - 8,435.8 um2
     - 8,509.2 um2
   * - Utilization, project definition
     - 51.15%
     - 51.59%
   * - Worst setup slack
     - +40.7 ps
     - +27.9 ps
   * - Worst hold slack
     - +9.8 ps
     - +10.7 ps
   * - Hold buffers (scan shift, SRAM, delay line, other)
     - 838 (27, 515, 68, 228)
     - 851 (26, 541, 147, 137)
   * - Power on the workload
     - 47.5 mW
     - 47.7 mW
   * - Static drop, VDD and VSS
     - 0.19%, 0.33%
     - 0.41%, 0.36%

The worst setup path now runs in the lane array, from a leaf negate register
to a lane's shadow register behind its chain clock gate, where spare groups
share the lane region's rows. The drop peaks under a clock-tree buffer
(``clkbuf_5_6__f_core_clk`` at 36.3, 112.1 um), as in release 1.1, whose tree
put its largest buffer elsewhere; the limit is 3%.
Groups inside the lane region's placement group join it, because the
legalizer otherwise pushed them out of the region's centre.

What failed
-----------

With the spares placed, the multipath revision's global route ended with one
track of overflow over the western noncoherent macro pair, where peak-search
nets now cross. The M6 reserve over that pair was freed as one box in the
revision's global-route layer script, and the revision then routed with no
overflow and no router violation. Freeing the reserve over each macro of the
pair separately left the gcells over their shared edge short. A 17 um lattice
pitch also routed, but with 1,408 hold buffers and setup +14.7 ps, so the
pitch stayed at 16 um.

The first fault case took the central group out of the placed design; on the
multipath revision its neighbours still covered every cell and the check
passed, so the fault case now takes out a group whose cells no other group
covers (base: 779 cells then lie past 20 um, the worst at 29.5 um).

Not checked in this run: the whole sign-off and the multipath revision's
sign-off slack, which release run 16 covers.
