Metal fix 1
===========

Metal fix 1 changes two things in both revisions, in the metal layers of each
revision's all-layer layout of the current release alone. A cell whose report has
``overrun`` set reports no path, and the revision byte of ID reads 0x11 on the
base and 0x12 on the multipath revision. The upper four bits of that byte count
metal fixes.

With ``overrun`` set, ``no_path`` is set and ``delay``, ``hypothesis``,
``peak_power``, ``index`` and ``edge`` are 0. In the multipath revision
``no_second`` is set as well, and the second path's fields, ``width`` and
``width_edge`` are 0. The ``overrun``, ``skipped``, ``saturated``, ``symbols``
and ``noise_floor`` fields are reported as before.

The RTL makes the change where the metal change makes it. The earliest-peak
search never sets ``found`` while the job's overrun flag is set, so the report's
assembly is left as it is. Gating the assembly instead would leave ``found`` and
the peak registers different between the fixed netlist and the resynthesized
RTL, which sign-off's equivalence check compares register by register.

Patches
-------

Each revision has its own set, because the base assembles two report words and
the multipath revision three. The ``multipath`` set applies to the multipath
revision's copy, after the patches in ``eco/multipath``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Patch
     - Contents
   * - ``rtl.patch``
     - ``peak_search``: ``found`` stays clear while ``job.overrun`` is set.
       ``pass_sequencer``: revision byte 0x11 (base) or 0x12 (multipath)
   * - ``doc.patch``
     - The specification's earliest peak under an overrun and the release note
       of the fix, and the interface's report fields under an overrun and the
       ID register
   * - ``model.patch``
     - The reference model's report under an overrun, checked in every field
       except ``saturated`` and ``noise_floor``, and the ID value that the
       register cases expect
   * - ``tb.patch``
     - The generator's directed cases ``overrun_report`` and ``revision``,
       ``design.json``'s runs with them chained after ``overrun`` and
       ``registers``, and the testbench notes

``overrun_report`` gives cell 7 maxima above the level at lanes 10 and 30 in
the first symbol of a two-symbol measurement, then lets its pass of the second
symbol overrun. The report must say no path. In the next measurement the same
cell passes cleanly and must report its path at lane 10. ``revision`` reads ID
and its revision byte. On the RTL without ``rtl.patch`` both cases fail in both
revisions, and with it every run of the revision passes.

Building the fixes
------------------

``make fix-source`` copies the checkout to ``build/report_fix/src``, applies
the four base patches with ``patch -p1`` and writes the copy's testbench cases
with ``make cases``. ``make multipath-fix-source`` does the same in
``build/multipath_fix/src`` with the four multipath patches of
``eco/multipath`` first. ``make fix-X`` and ``make multipath-fix-X`` run target
X of the copy, for example ``make fix-bench-quick`` or ``make multipath-fix-sim
TEST=overrun_report``. The fixes' layouts go to ``build/report_fix/flow`` and
``build/multipath_fix/flow``.

The sign-off configurations ``signoff/handari_corr_fix.toml`` and
``signoff/handari_corr_multipath_fix.toml`` run from the copies. Their frozen
table starts from the revision's final all-layer layout and keeps the cells
and the layers below V1, the clock tree, ports, pins, pin order and outline,
and M8, M9, V7 and V8, which carry only the power grid. ``make fix-lock`` and
``make multipath-fix-lock`` compare the lock from the checkout's root, since the
copies have none beside them.

Metal-only layout
-----------------

Each fix is laid out on its revision's all-layer database, and no cell is
added, removed, moved or resized. ``make fix-eco`` builds the base's release
layout if needed, synthesizes the fix copy's RTL into the fix's own work
folder, and derives the patch with ``scripts/eco_patch.py``. That script
compares the release's final netlist with the new one register by register
and fits each changed register's next state onto spare cell kinds. Note that
it works by random simulation, so sign-off's equivalence check of the fixed
netlist against the resynthesized RTL is the proof. ``flow/eco_fix.tcl`` then
wires the nearest complete spare group, moves the revision bits between the
tie cells of their pairs and routes the touched nets again. The flow's final
report and GDS merge write the fix's ``6_final`` files, and the table of spare
cells used is in ``eco_spares.rpt`` beside the timing reports.
``make multipath-fix-eco`` does the same for the multipath revision.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``fix-eco``, ``multipath-fix-eco``
     - The fix's layout to GDS, in ``build/report_fix/flow`` and
       ``build/multipath_fix/flow``
   * - ``fix-gds-compare``, ``multipath-fix-gds-compare``
     - The fix's GDS against the release's, layer by layer. It lists the masks
       that change and fails if any layer below V1 differs
   * - ``fix-eco-fault``, ``fix-gds-compare-fault`` and their multipath twins
     - The patch derivation, the layout script's cell check and the GDS
       comparison, each seen failing on a bad input
   * - ``fix-handoff``, ``multipath-fix-handoff``
     - The fix's hand-off views in ``build/handoff/report_fix`` and
       ``build/handoff/multipath_fix``

The figures of the first build are in ``runs/15_metal_fix_1.rst``.
