Run 09: first layout of the multipath revision
==============================================

The multipath revision was laid out for the first time in the base's frozen
floorplan, from the patched copy that ``make multipath-flow-finish`` builds in
``build/multipath``. The RTL was the patch set before the review fixes (the
first candidate after the earliest peak taken as the second path). The run was
made to try the way the revision takes its pins from the base, and to see
whether the revision fits the outline before its RTL settled. It ran three
times at 8 threads, about 4 minutes each, with the same settings otherwise.

Pins
----

The first pass sourced the pin placement file that the base's placement stage
writes, one ``place_pin`` command a pin. The floorplan comparison
(``scripts/compare_floorplan.py``, base against revision, placed DEFs) failed::

    FAIL pins       0 missing, 0 added, 162 changed of 283
         rep_tdata[0]: base M6 ( -34 -16 ) ( 35 16 ) ( 177571 136976 ) N,
                       revision M6 ( -35 -16 ) ( 35 16 ) ( 177571 136976 ) N

``place_pin`` centres each shape on its location, and the pin placer had drawn
162 of the base's shapes one database unit off centre. The second pass read the
shapes from the base's placed DEF and drew each pin box as it stands there
(``eco/multipath/pins_from_base.tcl``). It then failed on the two supply pins,
because the script had redrawn each with its first shape alone, where the grid
script gives them one shape on every M9 strap. The third pass leaves the supply
pins to the grid script, which is the base's, and the comparison passed::

    PASS macros     13 unchanged
    PASS pins       283 unchanged
    PASS grid       267911 unchanged
    The revision's floorplan equals the frozen base

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 1 (pins by ``place_pin``)
     - Pass 2 (one supply shape)
     - Pass 3
   * - Setup slack after placement, ideal clocks
     - -6.8 ps
     - -48.1 ps
     - -48.1 ps
   * - Setup slack at global route, SS
     - +18.3 ps
     - +25.8 ps
     - not recorded
   * - Setup slack, final, SS
     - not run
     - +28.1 ps
     - +31.3 ps
   * - Hold slack, final, FF
     - not run
     - +8.2 ps
     - +8.3 ps
   * - Hold buffers
     - 3,310
     - 2,882
     - 2,882
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Router violations
     - not run
     - 0
     - 0
   * - Utilization, project definition
     - not run
     - 52.79%
     - 52.71%

The slacks are the flow's own, from ``6_final_timing.rpt``, with the flow's
extraction. The change of pin status alone (held pins, where the base's were
placed) moved the placement enough to change the placed slack by 40 ps, and the
repair after the tree then recovered it. Slack at this stage says little until
the tree is built.

Frozen layers
-------------

Sign-off's ``frozen`` check was run alone on pass 3, from the copy, with
``--only frozen``. Against the base's ``6_final.def`` in ``build/flow`` it
failed with two vias on each of M8, M9, V7 and V8 that the revision had and the
base had not. That base database was older than run 08: its placement had been
rerun in this session, and its later stages had not. Against run 08's database
(``-D base=../../flow_final``) the check passed::

    PASS  frozen       8 of 8 items passed, 207 s

A rebuilt base in ``build/flow`` gave a ``6_final.def`` equal to run 08's, line
for line apart from its header. ``make signoff`` builds the base to GDS before
the revision, so the check always starts from a current base.

What was not checked
--------------------

Only the flow's own timing and the ``frozen`` check were run. The revision's
RTL changed after this run, so its figures do not stand for the revision.
