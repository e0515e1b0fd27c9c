Run 24: layouts with four active sets
=====================================

Release 1.5 gives the symbol queue a fourth entry and each of the four
measurement records its own active set of 377 flops (specification, section
Scheduling). Release 1.4 had two shared sets, so the change adds 776 flops,
most of them loaded straight from the cell registers through their own clock
gates. Every configuration was laid out again from synthesis. These trials ran
to global routing at 3 and 4 threads, each in its own copy, and were judged
there: in release 1.4 the base's utilization and hold-buffer count at global
routing equalled those of its routed layout (51.25%, 845), because detailed
routing adds no cells.

Area of the sets
----------------

Synthesis of the whole block, macros included, against release 1.4's RTL:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - RTL and effort
     - Area
     - Cells
     - Registers
   * - Release 1.4, default effort
     - 15,204.7 um2
     - 46,610
     - 11,656
   * - Release 1.5 with a reset on the sets, default effort
     - 15,435.0 um2
     - 47,380
     - 12,432
   * - Release 1.5 with a reset on the sets, high effort
     - 15,345.7 um2
     - 45,657
     - 12,432
   * - Release 1.5, default effort
     - 15,412.3 um2
     - 47,134
     - 12,432
   * - Release 1.5, high effort
     - 15,311.4 um2
     - 45,260
     - 12,432

The sets carry no reset in release 1.5, since only a taken record reads its
set; the reset gates had cost 23 to 34 um2. Placed at the base's settings,
release 1.4's RTL filled 50.24% of the core and release 1.5's (with the reset,
default effort) 52.16%. Scan flops of 0.3645 um2 in place of the 776 added
registers come to 283 um2, 1.7 points of the core less the macros, so the
specification's 52% for the base is out of reach in the frozen outline
whatever the layout does with the rest.

Base
----

Flow figures at global routing: setup at the slow corner, hold at the fast
corner, hold buffers and utilization by the project's scripts. Draw is the
global placement seed, 1 being the placer's default.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10

   * - Trial
     - Setup
     - Hold
     - Hold buffers
     - Utilization
     - Overflow
     - Draw
   * - Release 1.4 RTL and settings
     - +23.6 ps
     - +12.2 ps
     - 845
     - 51.25%
     - 0
     - 1
   * - Default effort
     - +3.0 ps
     - +12.4 ps
     - 869
     - 53.14%
     - 0
     - 1
   * - High effort
     - +20.7 ps
     - +12.4 ps
     - 1,273
     - 52.77%
     - 0
     - 1
   * - Default effort, delay cells
     - +10.2 ps
     - +12.9 ps
     - 742
     - 53.22%
     - 1
     - 1
   * - High effort, delay cells
     - +25.7 ps
     - +12.3 ps
     - 1,080
     - 52.72%
     - 0
     - 1
   * - High effort, delay cells
     - +22.6 ps
     - +12.6 ps
     - 819
     - 52.33%
     - 0
     - 2
   * - High effort, delay cells
     - +14.3 ps
     - +12.4 ps
     - 696
     - 52.50%
     - 0
     - 3
   * - High effort, delay cells
     - +11.7 ps
     - +13.9 ps
     - 721
     - 52.79%
     - 0
     - 4

High effort gave 0.4 points less utilization than the default and more setup
slack, but the first draw needed 1,273 hold buffers, 465 of them on paths other
than the SRAM inputs, the delay lines and the scan links. About 170 pad the D
pins of the new sets, whose data comes from a cell register through one
inverter, so each copy is a short path between two gated branches of the
tree. The speed grade's RVT delay cells (HB1
to HB4), freed for hold repair, brought the count to 696 to 1,080 across four
draws. Draw 2 was taken: the lowest utilization, the most setup slack after
the first draw, and 819 hold buffers.

Multipath revision
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10

   * - Trial
     - Setup
     - Hold
     - Hold buffers
     - Utilization
     - Overflow
     - Draw
   * - Release 1.4 settings, high effort
     - +21.8 ps
     - +12.1 ps
     - 1,299
     - 54.02%
     - 1
     - 4
   * - Delay cells, both pairs freed
     - +22.8 ps
     - +12.6 ps
     - 693
     - 53.72%
     - 3
     - 4
   * - The same, boxes to the die's south edge
     - +13.4 ps
     - +12.6 ps
     - 685
     - 53.71%
     - 8
     - 4
   * - Delay cells, both pairs freed, 100 rounds
     - +2.6 ps
     - +12.0 ps
     - 804
     - 54.03%
     - 4
     - 1
   * - Delay cells, both pairs freed, 100 rounds
     - +19.7 ps
     - +13.0 ps
     - 843
     - 54.26%
     - 0
     - 2
   * - Delay cells, both pairs freed, 100 rounds
     - +12.0 ps
     - +12.6 ps
     - 851
     - 54.16%
     - 1
     - 3

Release 1.4's draw 4 ended global routing with one track of M6 overflow at the
west edge of the eastern noncoherent pair, in its lowest gcell row, where the
report data and the peak search's nets cross the pair. The revision's hook
freed the M6 reserve only over the western pair. Freeing it over both pairs,
with the speed grade's 1.2 um reach, left three tracks on draw 4, and 100
rounds of global routing in place of 30 did not clear them on that draw.
Boxes reaching the die's south edge made it worse. Draw 2 routed without
overflow and was taken, with both pairs freed and 100 rounds, as the speed
grade routes.

Speed grade
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Trial
     - Setup
     - Hold
     - Hold buffers
     - Utilization
     - Overflow
   * - Release 1.4 settings, draw 2
     - +17.9 ps
     - +12.2 ps
     - 642
     - 53.81%
     - 0
   * - Hold repair to 14 ps
     - +13.6 ps
     - +14.0 ps
     - 677
     - 53.88%
     - 0

Release 1.4's speed grade read +9.8 ps of hold in the flow's final report and
+8.9 ps in sign-off, short of +9.0 ps. Hold repair keeps 14 ps on it, for 35
more hold buffers and 0.07 points of utilization.

What was not tried
------------------

No trial went past global routing; the release run routes the chosen layouts.
The utilization of the base and the speed grade stays over 52% in every trial.
A smaller set would need a register map or function other than the
specification's, and no such change was tried. Setup and hold at global
routing are the flow's estimates before detailed routing and extraction.
