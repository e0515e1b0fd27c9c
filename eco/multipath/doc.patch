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
@@ -114,6 +116,54 @@
 The offset lies between -8 and 8. The denominator is never 0, because ``A`` is
 greater than 0 at every peak the search can choose.
 
+Second path and width
+~~~~~~~~~~~~~~~~~~~~~
+
+The multipath revision adds a second path and a width to the search of each
+cell. Both need an earliest peak ``p``, with its reported ``delay``. Without
+one, the report has ``no_second`` set, a width of 0 and ``width_edge`` clear.
+
+A candidate is a lane ``q`` greater than ``p`` that meets the earliest peak's
+rule: ``M[q] > level``, ``M[q] > M[q - 1]``, and ``q`` is ``LANES`` - 1 or
+``M[q] >= M[q + 1]``. A flat top gives its first lane, and a local maximum at or
+below ``level`` is never a candidate. Each candidate is interpolated by the
+formula of the earliest peak, with ``q`` in place of ``d``::
+
+    second_delay(q) = 16 * (W + q) + offset(q)
+
+A candidate at lane ``LANES`` - 1 has offset 0. The second path is the
+candidate with the smallest ``q`` for which::
+
+    second_delay(q) >= delay + 32
+
+so the two reported paths lie at least two samples apart. A candidate closer
+than that, such as a ripple on the earliest peak's shoulder, is passed over and
+the next candidate is tried. The hypothesis of the second path is the lowest
+``h`` whose sum equals ``M[q]``, and ``second_edge`` is set when ``q`` is
+``LANES`` - 1. If no candidate is far enough, the report has ``no_second`` set.
+
+The width belongs to the earliest peak's own lobe and is measured above the
+noise floor. Starting at ``p``, the run takes in the next lane outward on each
+side while both of these hold:
+
+- the lane is at half the peak's power above the floor or more, ``2 * M[d] >=
+  M[p] + floor``;
+- the sums do not rise again, ``M[d] <= M[d + 1]`` to the left of ``p`` and
+  ``M[d] <= M[d - 1]`` to the right.
+
+For the run of lanes ``a`` to ``b`` that results, the width is ``b - a + 1``, 1
+to ``LANES``. The full ``LANES`` can occur only with ``THRESHOLD``
+below 0x10. Otherwise the peak lies above the floor, every lane of the run then
+lies above it too, and the floor is the mean of a set that holds the smallest
+sum. Equal neighbours continue the run, so a plateau counts whole. A
+run that reaches lane 0 or lane ``LANES`` - 1 may have been cut by the window,
+and the report then has ``width_edge`` set.
+
+The width is a count of whole lanes. It needs two comparators and a counter in
+a read of the sums that the second path already makes. A width in 1/16 sample
+would need two more divisions, and the neighbours of both half-power crossings
+held in registers.
+
 Architecture
 ------------
 
@@ -150,8 +200,9 @@
      - Saturating add of the powers over the symbols of a measurement, and the
        search's reads
    * - ``peak_search``
-     - Noise floor, earliest local maximum, interpolation by a sequential
-       divider, report FIFO and report stream
+     - Noise floor, earliest and second local maxima, half-power width,
+       interpolation by a shared sequential divider, report FIFO and report
+       stream
    * - ``pass_sequencer``
      - Cell registers, four measurement records with an active set each, the
        symbol queue, each cell's bookkeeping, pass and search scheduling,
@@ -225,6 +276,22 @@
 fall among them, 1,290 cycles in all (1,810 in the multipath revision, with
 379 cycles a search).
 
+The search reads the cell's ``LANES`` noncoherent words four times: for the
+total, for the low set, for the earliest peak, and for the second path and the
+width. It holds only three consecutive lanes, never the whole window. The same
+sequential divider, one quotient bit per cycle, computes the floor and every
+offset. The fourth read stops at each candidate while the divider interpolates
+it. A candidate far enough after the earliest peak ends the search, and
+otherwise the read resumes after the two lanes that the search still holds.
+Every offset lies between -8 and 8, so a candidate three or more lanes after
+``p`` is always far enough, and only a candidate at ``p`` + 2 can be passed
+over. The longest search thus takes four reads of ``LANES`` + 4 cycles, 4 more
+to resume the fourth read, four divisions of about 33 cycles (the floor and
+three offsets) and 3 cycles of control, 379 cycles at 56 lanes. Noncoherent
+updates hold off at most two reads for each lane they write, and the updates of
+only one pass can fall within a search. A search therefore ends within
+379 + 2 x ``LANES`` = 491 cycles, well inside the 2,104 cycles of the next pass.
+
 Memories
 ~~~~~~~~
 
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -220,10 +220,11 @@
 -------
 
 Each enabled cell gives exactly one report for each measurement that is
-processed, after its last pass or skip in the measurement's last symbol. A base
-report is two words. ``rpt_tuser`` is high on the first word and ``rpt_tlast``
-on the second. Reports leave in measurement order, and in cell order within a
-measurement.
+processed, after its last pass or skip in the measurement's last symbol. A
+report is three words. ``rpt_tuser`` is high on the first word and ``rpt_tlast``
+on the third. Reports leave in measurement order, and in cell order within a
+measurement. The base revision (ID revision 0x01) sends words 0 and 1 alone,
+with ``rpt_tlast`` on word 1.
 
 Word 0:
 
@@ -293,16 +294,67 @@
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
+   * - 63:57
+     - (zero)
+     -
+   * - 56
+     - ``width_edge``
+     - The half-power run reaches lane 0 or lane ``LANES`` - 1, so the window
+       may have cut it
+   * - 55:49
+     - ``width``
+     - Lanes in the earliest peak's half-power run, 1 to ``LANES``
+   * - 48
+     - ``no_second``
+     - No candidate after the earliest peak lies two samples or more beyond it,
+       or there is no earliest peak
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
+are 0, ``width`` and ``width_edge`` are 0 and ``no_second`` is set. With ``no_second`` set,
+``second_edge``, ``second_index``, ``second_delay``, ``second_hypothesis`` and
+``second_power`` are 0. If no pass completed, ``noise_floor`` is 0 too. With
+``overrun`` set, the power, delay, floor, width and second-path fields, and the
+``width_edge``, ``no_second`` and ``second_edge`` flags, come from whatever the
+ring held, and mean nothing.
+
+Every field of word 2 has a fixed width, so its layout is the same for every
+``LANES`` from 48 to 80, and the lane fields are 7 bits wide in words 1 and 2.
 
 The report stream may be held off for any time. Reports then wait in a FIFO of
-4 reports. A report that finds the FIFO full is dropped whole and REPORTS_LOST
-counts it. A report keeps its FIFO slot until the rising edge after the one that
-loads its word 1 into the port register, and the slot takes a new report from
-the next rising edge on. The lanes never stall for the report stream.
+4 reports. A report keeps its FIFO slot until the rising edge after the one
+that loads its word 2 into the port register, from which ``rpt_tdata`` shows
+word 2. The slot takes a new report from the next rising edge on. A report that
+finds the FIFO full is dropped whole and REPORTS_LOST counts it. For example,
+with ``rpt_tready`` held low from before report 0 is sent, report 0 stays in
+its slot and reports 1 to 3 fill the rest, so report 4 is lost. Held low from
+just after word 1 of report 0 is accepted, word 2 of report 0 waits on the
+port, its slot is free, and report 5 is the first one lost. The lanes never
+stall for the report stream.
 
 APB
 ---
@@ -329,7 +381,8 @@
    * - 0x000
      - ID
      - RO
-     - 31:24 0x48, 23:16 0x43, 15:8 ``LANES``, 7:0 revision (0x01 base)
+     - 31:24 0x48, 23:16 0x43, 15:8 ``LANES``, 7:0 revision (0x02; the base
+       revision reads 0x01)
    * - 0x004
      - CTRL
      - RW
@@ -471,12 +524,14 @@
 measurement has been requested. That search has read the sums before the new
 pass first writes them, 2,121 cycles after the pass starts.
 
-A cell's report reaches the FIFO at most 4,800 cycles after its last pass ends
+A cell's report reaches the FIFO at most 6,400 cycles after its last pass ends
 or its last skip starts, or after the last search request of the measurement
 before, if that is later: 182 cycles for the writes of that pass, then the
-searches of at most twelve cells with a completed pass, 361 cycles each, and of
-at most 47 cells without one, 4 cycles each. PASS_CYCLES is 12 x (2,048 +
-``LANES``) = 25,248 for a symbol whose twelve passes run back to back.
+searches of at most twelve cells with a completed pass, 492 cycles each, and of
+at most 47 cells without one, 5 cycles each. A search starts no sooner than two
+cycles after the previous report, so that reports reach the FIFO no faster than
+the port sends their three words. PASS_CYCLES is 12 x (2,048 + ``LANES``) =
+25,248 for a symbol whose twelve passes run back to back.
 
 Resets
 ------
