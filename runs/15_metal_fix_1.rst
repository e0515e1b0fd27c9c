Run 15: metal fix 1, the earliest-peak search and the revision field
===================================================================

Metal fix 1 of release 1.2 stops the earliest-peak search from setting
``found`` while the job's overrun flag is set, and raises ID's revision field
to 0x11 on the base and 0x12 on the multipath revision. Both fixes were built
by ``make fix-eco`` and ``make multipath-fix-eco`` at 8 threads from commit
8731457, each on its revision's release 1.2 database
built from the same commit (spare groups placed, 71 complete groups on the
base and 75 on the multipath revision).

How the patch is found
----------------------

``scripts/eco_patch.py`` reads the release's final netlist and the netlist
that synthesis writes from the patched RTL, with the cell functions from the
platform's slow Liberty files. It matches the registers by name (11,667 on the
base, 11,891 on the multipath revision, spare flops left out) and simulates
both netlists over the same random register states and ports, 131,072
patterns in 16 rounds, with ``scan_en`` and ``scan_mode`` held low. Revision
tie cells whose loads moved are found first and forced in the old netlist, so
that the ID read logic does not show as a change. On both revisions exactly
one register then differs, ``u_search/found``, in 23 of the 131,072 patterns.

The new cone of ``found`` reads one source that the old cone does not,
``u_search/job[7]`` (the job's overrun flag). The derivation looks for the
fewest further sources that make the new next state a function of the old D
net and the new sources, and finds ``found`` itself. All eight minterms were
simulated, and the table is the plan's function, ``D and (not overrun or
found)``:

::

    D=1 overrun=0 found=0 -> 1 (24 patterns)
    D=1 overrun=1 found=0 -> 0 (23 patterns)
    D=1 overrun=1 found=1 -> 1 (15897 patterns)
    D=0 any               -> 0

The mapping onto the spare kinds gives two cells, an AOI22 whose two terms
are (D, not overrun) and (D, found), and an inverter after it. The overrun
flag is taken from the flop's QN and ``found`` from an inverter that already
drives it. The patched old netlist was simulated once more on fresh patterns
against the new one, with no difference. A second run on the base with another
seed and 262,144 patterns found the same register (43 patterns differing), the
same sources and the same two cells.

The derivation rests on simulation. A difference that no pattern reaches goes
unseen, and the fitted table is only as good as the patterns that fill it.
Sign-off's equivalence check of the fixed netlist against the resynthesized
RTL is the proof, and it passed on both revisions (below).

Layout
------

``flow/eco_fix.tcl`` reads the release's ``6_final.odb`` with its constraints
and SPEF, picks the nearest complete spare group with unused cells of the
patch's kinds, and moves revision bit 4's net from the tie-low to the tie-high
cell of its pair. It then wires the spare cells, moves the register's D pin to
the patch, destroys the wires of every touched net and routes them again
incrementally. The router reported no violation on either revision, and no
antenna violation was found. The result is written as the fix's
``6_1_fill.odb``, on which the flow's final report and GDS merge run.

.. list-table:: Spare cells used (flow extraction, ps: setup at SS / hold at SS / hold at FF)
   :header-rows: 1
   :widths: 12 18 18 10 21 21

   * - Revision
     - Cell
     - Place (um)
     - To ``found``
     - Before, at ``found/D``
     - After, through the cell
   * - Base
     - ``spare_050_aoi22`` (AOI22x1)
     - 42.606, 31.320
     - 11.2 um
     - 112.9 / 133.5 / 57.6
     - 29.3 / 153.2 / 67.1
   * - Base
     - ``spare_050_inv_0`` (INVx1)
     - 41.850, 31.590
     - 12.2 um
     - 112.9 / 133.5 / 57.6
     - 29.3 / 153.2 / 67.1
   * - Multipath
     - ``spare_009_aoi22`` (AOI22x1)
     - 37.692, 32.670
     - 11.6 um
     - 139.3 / 184.4 / 79.6
     - 48.8 / 153.9 / 67.6
   * - Multipath
     - ``spare_009_inv_0`` (INVx1)
     - 39.258, 32.400
     - 10.0 um
     - 139.3 / 184.4 / 79.6
     - 48.8 / 153.9 / 67.6

The touched paths keep more than the release bars of +15 ps setup and +9.0 ps
hold, so no timing repair was needed.

Results
-------

Sign-off figures are from ``signoff run ... --only
frozen,equiv,slack,routing -j 4``, run from each fix's patched copy on the
final builds (``build/signoff/fix_final`` and
``build/signoff/multipath_fix_final``). The GDS comparison is ``make
fix-gds-compare`` and ``make multipath-fix-gds-compare``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base fix
     - Multipath fix
   * - Cells added, removed, moved, resized (frozen)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted (frozen)
     - 7
     - 7
   * - Nets the script rerouted, two of them new
     - 8
     - 8
   * - Equivalence with the resynthesized RTL
     - PASS, 11,846 next states
     - PASS, 11,950 next states
   * - Frozen items (base layers, clock tree, ports, pins, pin order, outline, M8, M9, V7, V8)
     - PASS, no change
     - PASS, no change
   * - Setup, worst over modes and corners
     - +27.9 ps
     - +36.2 ps
   * - Hold, worst over modes and corners
     - +10.7 ps
     - +11.6 ps
   * - Routing (sign-off), router violations
     - PASS, 0
     - PASS, 0
   * - Layers that differ from the release's GDS
     - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6
     - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6
   * - Layers below V1 that differ
     - none
     - none

The worst setup and hold paths of both fixes lie outside the patch, and are
the release layout's own.

``make fix-handoff`` and ``make multipath-fix-handoff`` wrote both fixes'
hand-off views, and each read back. The netlist on its own SPEF gave +27.9 ps
setup and +12.8 ps hold at FF on the base fix, and +36.2 ps and +13.1 ps on the
multipath fix, as the release layouts' views did.

Faults
------

Each check was seen to fail on a bad input:

- ``make fix-gds-compare-fault`` moves one INVx1 by 0.216 um in a copy of the
  base's GDS. The comparison fails on 13 layers below V1, among them M1, V0,
  the gate and the active layers.
- ``make fix-eco-fault`` runs the derivation with no further source allowed,
  which fails (``no patch over the old D, the new sources and up to 0 more``),
  and runs the layout script with one cell moved after the edit, which stops
  with FLW-0978. ``make multipath-fix-eco-fault`` does the same on the
  multipath revision.

Open items
----------

- Each fix needs ten masks, V1 to M6. The overrun flag's net (``_001464_`` on
  the base), which the patch taps, already ran on M2 to M6 with six other
  loads, and its wire is destroyed and routed again, so M5 and M6 change
  whatever layers the new wires take. A trial on the base that limited the
  incremental route to M2 to M4 routed clean (+27.1 ps setup at ``found``)
  but could not save those masks. Fewer masks would need the tapped nets'
  old wires kept and only a branch added.
- The whole sign-off run of the fix configurations was not made here. Only
  frozen, equiv, slack and routing were run. The whole run of both fixes
  passed in release run 16.
- The derivation was seen to find the plan's patch on this change alone. A
  change whose cone needs more than two further sources, or more than three
  spare cells, stops it with a failure.
