--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -5,8 +5,10 @@
 handset modem. It correlates the received sample stream against the
 sign-quantized time-domain replicas of up to 12 cells. For each cell it searches
 a window of ``LANES`` delays, 56 in this revision, under three frequency
-hypotheses, and reports the earliest path to 1/16 sample. The network's
-assistance data predicts each cell's delay to within that window.
+hypotheses, and reports the earliest path to 1/16 sample. The multipath
+revision also reports the next path after it and the earliest path's width at
+half power. The network's assistance data predicts each cell's delay to within
+that window.
 
 The block is one flat level, ``handari_corr``, in ASAP7 at 1.125 GHz, with 13
 SRAM macros. Its ports, registers and reports are in the interface
@@ -114,6 +116,42 @@
 The offset lies between -7 and 8. The denominator is never 0, because ``A`` is
 greater than 0 at every peak the search can choose.
 
+Second path and width
+~~~~~~~~~~~~~~~~~~~~~
+
+The multipath revision adds a second path and a width to the search of each
+cell. Both need an earliest peak ``p``. Without one, the report has
+``no_second`` set and a width of 0.
+
+The second path is the smallest lane ``q`` greater than ``p`` that meets the
+earliest peak's rule: ``M[q] > level``, ``M[q] > M[q - 1]``, and ``q`` is
+``LANES`` - 1 or ``M[q] >= M[q + 1]``. Lane ``p + 1`` never meets it, because
+``M[p] >= M[p + 1]``, so ``q`` is always ``p + 2`` or later. The second path
+therefore lies at least two samples after the earliest, and no further
+exclusion is applied. A flat top gives its first lane, as before, and a local
+maximum at or below ``level`` is passed over. Its hypothesis is the lowest
+``h`` whose sum equals ``M[q]``.
+
+The second path is interpolated by the formula of the earliest peak, with ``q``
+in place of ``d``::
+
+    second_delay = 16 * (W + q) + offset(q)
+
+A second path at lane ``LANES`` - 1 is reported at offset 0 with the
+``second_edge`` flag. It can never be at lane 0. If no lane after ``p``
+qualifies, the report has ``no_second`` set.
+
+The width is the number of contiguous lanes around the earliest peak whose sum
+is at least half the peak's. It is ``b - a + 1`` for the longest run of lanes
+``a`` to ``b`` with ``a <= p <= b`` and ``2 * M[d] >= M[p]`` for every ``d`` in
+the run. The run stops at the window's ends, so the width is 1 to ``LANES``.
+The test uses ``2 * M[d]``, so a lane at exactly half the peak counts.
+
+The width is a count of whole lanes. It needs one comparator and a counter in a
+read of the sums that the second path already makes. A width in 1/16 sample
+would need two more divisions, and the neighbours of both half-power crossings
+held in registers.
+
 Architecture
 ------------
 
@@ -150,8 +188,9 @@
      - Saturating add of the powers over the symbols of a measurement, and the
        search's reads
    * - ``peak_search``
-     - Noise floor, earliest local maximum, interpolation by a sequential
-       divider, report FIFO and report stream
+     - Noise floor, earliest and second local maxima, half-power width,
+       interpolation by a shared sequential divider, report FIFO and report
+       stream
    * - ``pass_sequencer``
      - Cell registers, the two active sets, measurement and symbol scheduling,
        status, counters and the pass-cycle counter
@@ -179,6 +218,13 @@
 power straight from the final coherent sum. A cell's search starts after its
 last noncoherent write, about 3 x ``LANES`` + 20 cycles after its pass ends.
 
+The search reads the cell's ``LANES`` noncoherent words four times: for the
+total, for the low set, for the earliest peak, and for the second path and the
+width. It holds only three consecutive lanes, never the whole window. The same
+sequential divider, one quotient bit per cycle, computes the floor and both
+offsets. A search takes at most about 350 cycles when no update holds off its
+reads, well inside the 2,104 cycles of the next pass.
+
 Memories
 ~~~~~~~~
 
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -216,10 +216,11 @@
 -------
 
 Each enabled cell gives exactly one report for each measurement, after its last
-pass or skip in the measurement's last symbol. A base report is two words.
-``rpt_tuser`` is high on the first word and ``rpt_tlast`` on the second. Reports
+pass or skip in the measurement's last symbol. A report is three words.
+``rpt_tuser`` is high on the first word and ``rpt_tlast`` on the third. Reports
 leave in the order their searches end, which is the cell order within a
-measurement.
+measurement. The base revision (ID revision 0x01) sends words 0 and 1 alone,
+with ``rpt_tlast`` on word 1.
 
 Word 0:
 
@@ -289,10 +290,48 @@
      - ``noise_floor``
      - Noise floor that the threshold was applied to
 
+Word 2 carries the second path and the earliest peak's width, as the
+specification defines them in section Second path and width:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 15 20 65
+
+   * - Bits
+     - Field
+     - Meaning
+   * - 63:56
+     - (zero)
+     -
+   * - 55:49
+     - ``width``
+     - Lanes around the earliest peak at half its power or more, 1 to
+       ``LANES``
+   * - 48
+     - ``no_second``
+     - No lane after the earliest peak qualifies, or there is no earliest peak
+   * - 47
+     - ``second_edge``
+     - The second path is at lane ``LANES`` - 1, and is not interpolated
+   * - 46:40
+     - ``second_index``
+     - Lane index of the second path, 2 to ``LANES`` - 1
+   * - 39:23
+     - ``second_delay``
+     - Absolute delay of the second path, in 1/16 sample, unsigned
+   * - 22:21
+     - ``second_hypothesis``
+     - Frequency hypothesis of the second path, 0 to 2
+   * - 20:0
+     - ``second_power``
+     - Noncoherent power at the second path
+
 With ``no_path`` set, ``delay``, ``hypothesis``, ``peak_power`` and ``index``
-are 0. If no pass completed, ``noise_floor`` is 0 too. With ``overrun`` set,
-the power, delay and floor fields come from whatever the ring held, and mean
-nothing.
+are 0, ``width`` is 0 and ``no_second`` is set. With ``no_second`` set,
+``second_edge``, ``second_index``, ``second_delay``, ``second_hypothesis`` and
+``second_power`` are 0. If no pass completed, ``noise_floor`` is 0 too. With
+``overrun`` set, the power, delay, floor, width and second-path fields come from
+whatever the ring held, and mean nothing.
 
 The report stream may be held off for any time. Reports then wait in a FIFO of
 4 reports. A report that finds the FIFO full is dropped whole and REPORTS_LOST
@@ -323,7 +362,8 @@
    * - 0x000
      - ID
      - RO
-     - 31:24 0x48, 23:16 0x43, 15:8 ``LANES``, 7:0 revision (0x01 base)
+     - 31:24 0x48, 23:16 0x43, 15:8 ``LANES``, 7:0 revision (0x02; the base
+       revision reads 0x01)
    * - 0x004
      - CTRL
      - RW
