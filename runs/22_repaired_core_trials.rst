Run 22: layouts of the repaired core
====================================

The core RTL that every configuration shares changed in five places: the
symbol queue holds the symbol being processed apart from two waiting ones, up
to four measurements are in flight with two shared active sets and each cell's
bookkeeping kept once, searches are paced by the request queue's room and wait
only for their own cell's writes, a cell's first pass in a measurement waits
until the earlier search of the cell is requested, and the APB acknowledge is
held through a core reset (specification, sections Scheduling and Clocks and
resets). The change touches the placement of the sequencer, the peak search
and the bridge, so every configuration was laid out again from synthesis. These
trials ran at 3 and 4 threads in the checkout's own build folder and in four
copies, to judge the layouts before the release run. Layouts repeat exactly
across thread counts: the base rebuilt at 3 threads gave the final DEF of the
4-thread build (sha256 ``f39a6f226739e104``).

RTL area
--------

The first version of the repair kept a record of each cell's bookkeeping for
each of four measurements in flight. Placed at the base's settings it filled
51.59% of the core against 50.26% for the previous RTL, which would have put
the routed base near 52.9%, over the specification's 52%. Keeping each cell's
bookkeeping once, owed to its search until the search is requested, holds it
at 50.10% placed, below the previous RTL. The routed base then fills 51.25%.

Base and multipath revision
---------------------------

Both routed at the first try with the base's settings, without global-routing
overflow and without router violations. Flow figures, slow corner for setup
and fast for hold:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Multipath
   * - Worst setup slack
     - +31.0 ps
     - +34.1 ps
   * - Worst hold slack
     - +11.6 ps
     - +6.9 ps
   * - Hold buffers, project count
     - 845
     - 812
   * - Utilization, project definition
     - 51.25%
     - 52.27%

The multipath revision's worst hold path in the flow's report runs from
``scan_in[8]`` to the first flop of a chain in the lane array. The sign-off
timing of both layouts is in the release run.

The multipath revision's peak search then gained a one-cycle gap between a
report and the next search, because a burst of searches without data, two
cycles each, filled the FIFO faster than the port sends three words a report
and lost a report with the stream always ready (case ``search_queue_full``).
Its layout, built again with that change, had 1,033 hold buffers, over the
release's 1,000: the lane array's delay line and shift chain took 164 and
other paths 203, against 56 and 136 in release 1.2, while the rest of its
figures held. Hold repair follows the clock tree and placement closely, so
four global placement draws of the same settings were compared:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure, flow
     - Draw 1
     - Draw 2
     - Draw 3
     - Draw 4
   * - Worst setup slack
     - +41.6 ps
     - +28.3 ps
     - +20.1 ps
     - +30.9 ps
   * - Worst hold slack
     - +9.9 ps
     - +11.1 ps
     - +11.7 ps
     - +11.5 ps
   * - Hold buffers
     - 1,033
     - 951
     - 892
     - 742
   * - Utilization
     - 53.37%
     - 52.62%
     - 52.49%
     - 53.00%
   * - Router violations
     - 0
     - 0
     - 0
     - 0

The multipath revision takes draw 4 (``eco/multipath/config.mk``).

Speed grade
-----------

The speed grade at the base's settings and release 1.3's hooks ended global
routing with three tracks of overflow, horizontal: one over the western
noncoherent pair at y = 4.6 um, where the report data runs to the east edge's
lowest pins through the bottom rows on M6 alone, and two over the second
register file. The
report port's registers had been placed at x = 63 um, west of both pairs,
where release 1.3's speed grade had them at x = 169 um beside their pins.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Try
     - Change
     - Global routing
   * - A
     - Release 1.3's settings
     - 3 tracks of overflow over the western pair and a register file
       (draw 1)
   * - B
     - A placement region holding the report port's 67 registers beside their
       pins
     - The pairs clear; 2 tracks of overflow under the APB pins, where the
       sequencer's select wires run in the top rows
   * - C
     - B with the M6 reserve halved over the whole die
     - 6 tracks (M4 and M6), over the eastern pair and under the APB pins
   * - D
     - B with the M6 reserve freed under the APB pins
     - 4 tracks, at the edges of the freed box and over the eastern pair
   * - E1 to E4
     - B with global placement draws 1 to 4
     - 2, 3, 0 and 0 tracks. E3 routed: +19.5 ps of setup, 1,115 hold
       buffers, 52.57% of the core
   * - F2 to F4
     - A with global placement draws 2 to 4
     - All routed without overflow and without router violations

The region of B moved the peak search east, as the floorplan intends, but its
routed layout (E3) missed two of the speed grade's targets, the hold buffers
(1,000 at most) and the utilization (52% at most). Draws without the region:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure, flow
     - F2
     - F3
     - F4
   * - Worst setup slack
     - +20.9 ps
     - +13.1 ps
     - +16.9 ps
   * - Worst hold slack
     - +9.8 ps
     - +11.8 ps
     - +9.6 ps
   * - Hold buffers
     - 763
     - 985
     - 787
   * - on the delay line and shift chain
     - 50
     - 167
     - 48
   * - Utilization
     - 51.91%
     - 51.77%
     - 51.95%
   * - Router violations
     - 0
     - 0
     - 0

F2 keeps the most setup slack and the fewest hold buffers and meets every
target in the flow's figures, so the speed grade's settings take global
placement draw 2 and no region (``grade/config.mk``). Its utilization leaves
0.09 points to the target, and its routing margin is as thin as release 1.3's:
the first draw of the same settings overflowed. Draw-to-draw spread of this
size (setup 13 to 21 ps, hold buffers 763 to 985) is what a later change to
the speed grade's netlist or settings must expect.

Trial sign-off
--------------

Each chosen layout was judged by a whole sign-off run in the folder that built
it, at 3 to 5 threads, four at a time, to take its figures into
``runs/signoff.csv`` before the release run:

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Configuration
     - Setup, hold
     - Power
     - Verdict
   * - Base
     - +35.9, +11.1 ps
     - 46.5 mW
     - FAIL on record alone (the recorded figures were release 1.3's)
   * - Base fix 1
     - +35.9, +11.1 ps
     - 47.3 mW
     - PASS
   * - Multipath
     - +34.4, +11.5 ps
     - 48.3 mW
     - FAIL on record, and frozen, since the base's layout was not built in
       that folder
   * - Multipath fix 1
     - +34.4, +11.5 ps
     - 48.3 mW
     - FAIL on record alone
   * - Speed grade
     - +25.4, +8.9 ps
     - 50.4 mW
     - FAIL on record; frozen, since the base fix's layout was not built in
       that folder; power and ir, see below

The bench's first run then chained two new cases after the workload, and the
speed grade's configuration names ``test=workload`` as its power workload, so
its power and drop checks could not run. The workload runs alone again, the
new cases follow ``symbol_queue`` and ``reports``, and the power of every
configuration but the base was measured again on the workload alone (``--only
power,ir``); those figures are the ones above. The base's run already had the
workload alone.

The speed grade's sign-off hold slack, +8.9 ps, is 0.1 ps short of the
release's +9.0 ps, although the flow's own report gave +9.8 ps. No further
layout of the speed grade was tried, so the miss stands in the release.
