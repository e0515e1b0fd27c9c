Run 07: frozen outline
======================

The outline was fixed from the routed area. A first pass in a core of
173.88 x 144.72 um gave 51.55% with 8,701 um2 of cells, at the low end of the
band. For 52.0% the core needs 8,286 + 8,701 / 0.52 = 25,018 um2, and
173.286 x 144.18 um (1.20:1, whole sites and row pairs) gives 24,984 um2.

.. list-table::
   :header-rows: 1

   * - Core (um)
     - Cells (um2)
     - Utilization
     - Setup WNS, SS
     - Hold WNS, FF
     - Hold buffers
     - Router violations
   * - 174.582 x 145.8
     - 8,798
     - 51.30%
     - +40.9 ps
     - +9.3 ps
     - 3,601
     - 0
   * - 173.88 x 144.72
     - 8,701
     - 51.55%
     - +24.4 ps
     - +8.5 ps
     - 3,310
     - 0
   * - 173.286 x 144.18
     - 8,677
     - 51.96%
     - +16.0 ps
     - +7.4 ps
     - 3,554
     - 0

Slack figures are the flow's own, from extracted parasitics. The die is
177.606 x 148.5 um (26,375 um2). The multipath revision's trial synthesis adds
1.74% of cell area, which puts it near 52.9% in this core, inside its 56%.
