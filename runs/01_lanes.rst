Run 01: lane count from trial synthesis
=======================================

The block was synthesized at SS with LVT and RVT cells at the specification's
clock of 888.9 ps, with every register kept, by the flow's own synthesis script.
Only ``LANES`` changed between the three runs.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Standard-cell area (um2)
     - Setup estimate
   * - 52
     - 46,301
     - 11,144
     - 6,905
     - met by 1 ps
   * - 56
     - 47,292
     - 11,508
     - 7,100
     - missed by 1 ps
   * - 64
     - 50,533
     - 12,245
     - 7,531
     - missed by 3 ps

The areas leave out the 8,118 um2 of the 13 macros. An earlier synthesis at 64
lanes without the register policy gave 46,279 cells and 6,523 um2, because
synthesis then merged registers that the sign-off RTL check needs kept. That
figure is not the one used.

56 lanes come nearest the planned 47,000 cells (292 over, against 699 under at
52), so ``LANES`` is 56. Twelve back-to-back passes then take
12 x (2,048 + 56) = 25,248 cycles, inside the goal of 25,344. The standard-cell
area before scan is 7,100 um2, near the plan's first estimate of 6,900 um2.

The worst estimated path at 56 lanes runs from the report port register to
``rpt_tdata``, a port path with an external delay of 445 ps.
