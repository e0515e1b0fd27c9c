Multipath revision
==================

The multipath revision adds a third 64-bit word to every report on the same
report stream. ``rpt_tuser`` stays on the first word and ``rpt_tlast`` moves to
the third. The new word carries the next local peak above the threshold after
the earliest peak, interpolated to 1/16 sample like the earliest, with its
power, hypothesis, lane index and edge flag, a ``no_second`` flag, and the
earliest peak's width at half power in whole lanes. The ID register's revision
byte reads 0x02.

The specification, section Second path and width, defines both results, and
the interface description gives the layout of word 2. The patches below carry
those sections.

Patches
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Patch
     - Contents
   * - ``rtl.patch``
     - ``peak_search``: a fourth read of the cell's noncoherent words that finds
       the second peak and counts the half-power run, the second
       interpolation on the shared divider, a FIFO that stores only the
       report fields that can be other than zero, and three words per report
       at the port. ``pass_sequencer``: revision byte 0x02
   * - ``doc.patch``
     - The specification's new section Second path and width, the search's
       read passes, and the interface's word 2, report framing and ID register
   * - ``model.patch``
     - The reference model's second path (candidates closer than two samples
       to the earliest peak passed over), the width of the earliest peak's own
       lobe above the floor with ``width_edge``, the third report word, the
       revision number that the register cases expect, case files that name
       their generator, and the generator's directed cases of the second path,
       the width and the report port
   * - ``tb.patch``
     - The testbench for three words a report, ``rpt_tuser`` on word 0 and
       ``rpt_tlast`` on word 2, six lines a report in ``expected.hex``, more
       report back-pressure modes, and ``design.json``'s runs with the
       directed cases added to the base's chained runs

The outline, pins, macro placement, power grid, constraints and flow scripts
are those of the base. The pins are drawn from the frozen floorplan table, as
in the base, and the revision's placed design is compared with that table. No
port changes. The layout settings beside the patches add only what the
revision needs in the base's floorplan:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``config.mk``
     - The base's settings, with the hook below and the revision's
       utilization band for the floorplan check (up to 56%)
   * - ``grt_layers.tcl``
     - The base's global route layers, with the M6 reserve freed over the two
       abutted register files, which ended the revision's first global route
       with one track of overflow (run 10), and over both noncoherent pairs,
       where release 1.5's draws met one to four tracks (run 24)
   * - ``multipath.mk``
     - Make targets that copy the checkout, apply the patches and run any
       target of the copy (``make multipath-X``), and the names of the
       comparison of the revision's floorplan with the frozen floorplan table

Applying the patches
--------------------

``make multipath-source`` copies the checkout to ``build/multipath/src``,
applies the four patches with ``patch -p1`` and writes the revision's
testbench cases with ``make cases`` in the copy, so that the base RTL and
scripts stay as they are. The copy then builds like the base, with its layout
in ``build/multipath/flow``: ``make multipath-flow-finish`` lays it out in the
base's floorplan, and ``make multipath-sim
TEST=width`` runs one testbench run. The revision's sign-off configuration,
``signoff/handari_corr_multipath.toml``, runs from the copy.

Testbench
---------

``tb.patch`` brings the base testbench to the revision's report framing. The
receiver takes three words for each report and checks them against the six
lines of ``expected.hex`` (three words, three masks), with ``rpt_tuser`` on
word 0 alone and ``rpt_tlast`` on word 2 alone. A report that a core reset
cuts after its first or second word is dropped. The testbench's own notes
(``tb/README.rst`` in the patched copy) list the runs.

The revision adds six directed cases. ``second_path`` and ``width`` set the
noncoherent sums of each cell exactly, to shapes that show the two-sample
spacing, the candidates, the half-power run above the floor and
``width_edge``. ``word2_fields`` sets most bits of word 2 at once.
``report_fifo``, ``report_reset`` and ``report_stalls`` check the FIFO slot
rule with REPORTS_LOST, a core reset in the middle of a report, and the word
framing under random stalls. Sign-off allows twelve runs, all taken by the
base, so each directed case is chained after the base case of the same
subject.

On the revision's RTL, sign-off's design, bench, coverage and mutant checks
pass. The runs reach 99.2% of the RTL's lines and 98.8% of its branches, and
catch 30 of 30 mutants over all modules and 16 of 20 in control logic. The four
survivors are those of the base, none of them in the peak search, and the
testbench notes explain them.
