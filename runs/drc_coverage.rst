DRC coverage
============

Sign-off's DRC splits the die of 177.606 x 148.5 um into 18 columns and 15
rows of windows, each 9.867 x 9.9 um, and runs the deck on 54 of the 270
windows in a run. The windows are drawn from the run's seed (``--seed``, 0 when
it is not given), and windows that hold more signal wire are drawn more often.
A window is named by its column from the left and its row from the bottom, so
window 7,14 has its lower left corner at 7 x 9.867 um and 14 x 9.9 um.

``scripts/drc_windows.py`` places each run's windows from the cuts in its
``drc`` folder. A cut holds the shapes that touch its window and a margin of
about 2 um, and it is placed in the grid square that its small shapes (1 um
or less) cover most. The script holds every run to the GDS checksum that its
report gives, fails on a cut it cannot place, on two cuts in one square and on
a run that did not draw 54 windows, and prints the union of several runs with
a map. It was seen to fail on seed 8's folders with its first placement rule,
which counted shapes instead of covered area and put two cuts in window 16,5
beside the replica macros.

Release 1.1
-----------

The release candidate's layouts of run 12 (trial K) were drawn with seeds 0
upward, each run into its own folder with two cores, for example::

    signoff run signoff/handari_corr.toml --only drc --seed 3 -j 2 \
        --out build/signoff/drc11_base_seed3

and for the revision from its copy, ``build/multipath/src``, with
``signoff/handari_corr_multipath.toml``. Run 13, the release run, built the
same layouts again: its routed DEFs equal the candidate's line for line, and
its GDS files hold the same shapes and differ only in their time stamps, so
the draws stand for the release's GDS. No run found a marker in a rule that
sign-off judges.

The draws were stopped when release 1.1 was landed, before either stopping
rule was reached. The base stands at 182 windows, 67.4% of the die, after 12
draws, and the revision at 184, 68.1%, after 11, short of the 75% asked for,
and the last draws still added 3 to 4 windows each. More draws of the same GDS
can go on from seed 12 on the base and seed 11 on the revision.

Base
~~~~

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows
     - New
     - Checked in all
     - Markers judged
     - Stock markers, not judged
     - Time at 2 cores
   * - 0
     - 54
     - 54
     - 54
     - 0
     - 58,747 in 16 rules
     - 1305 s
   * - 1
     - 54
     - 37
     - 91
     - 0
     - 57,577 in 14 rules
     - 1214 s
   * - 2
     - 54
     - 22
     - 113
     - 0
     - 58,614 in 15 rules
     - 1194 s
   * - 3
     - 54
     - 21
     - 134
     - 0
     - 59,877 in 17 rules
     - 1408 s
   * - 4
     - 54
     - 15
     - 149
     - 0
     - 57,756 in 17 rules
     - 1334 s
   * - 5
     - 54
     - 4
     - 153
     - 0
     - 59,703 in 15 rules
     - 1269 s
   * - 6
     - 54
     - 8
     - 161
     - 0
     - 58,734 in 17 rules
     - 1184 s
   * - 7
     - 54
     - 4
     - 165
     - 0
     - 59,727 in 15 rules
     - 1230 s
   * - 8
     - 54
     - 7
     - 172
     - 0
     - 60,768 in 14 rules
     - 1335 s
   * - 9
     - 54
     - 3
     - 175
     - 0
     - 59,666 in 14 rules
     - 1166 s
   * - 10
     - 54
     - 3
     - 178
     - 0
     - 58,577 in 16 rules
     - 1112 s
   * - 11
     - 54
     - 4
     - 182
     - 0
     - 59,277 in 15 rules
     - 1237 s

In the map below, row 14 is at the top. A digit gives how many runs checked a
window, ``m`` marks an unchecked window of which macros cover more than half,
and ``.`` any other unchecked window::

           column 012345678901234567
        row 14    mm21mm42464.3m22m1
            13    m143m15564533m16mm
            12    mm2.m13635853m.2mm
            11    m123mm.4347..m.3mm
            10    m133m34533451m24mm
             9    mm34mm347333.125mm
             8    mm.3mm5548674m33mm
             7    mm65mm4434531m262m
             6    mm33m.33434613821m
             5    177593634365245131
             4    2434572.1133322.73
             3    .6254411mmm21mmm83
             2    .662523mmm191mm156
             1    .353353mmm272m1m11
             0    .444564mm2m64m11.1

Of the 88 unchecked windows, 70 lie mostly over macros, where the deck sees
only the macros' LEF pins and the wires above them. Two are mostly standard
cells (6,11 and 11,11). The other 16 are thinly filled: the lower left corner
(0,0 to 0,3), the edges of the macro columns and channels (2,8, 3,12, 5,6, 7,4,
12,9, 12,11, 14,11, 14,12, 15,4 and 16,0) and the north edge (5,14, with 36
pins, and 11,14). Four unchecked windows hold signal pins: 0,11 (2), 0,12 (17),
5,14 (36) and 17,13 (13).

Multipath revision
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows
     - New
     - Checked in all
     - Markers judged
     - Stock markers, not judged
     - Time at 2 cores
   * - 0
     - 54
     - 54
     - 54
     - 0
     - 58,522 in 15 rules
     - 1244 s
   * - 1
     - 54
     - 38
     - 92
     - 0
     - 57,270 in 14 rules
     - 1150 s
   * - 2
     - 54
     - 23
     - 115
     - 0
     - 59,890 in 15 rules
     - 1221 s
   * - 3
     - 54
     - 21
     - 136
     - 0
     - 60,281 in 17 rules
     - 1451 s
   * - 4
     - 54
     - 17
     - 153
     - 0
     - 57,669 in 14 rules
     - 1159 s
   * - 5
     - 54
     - 6
     - 159
     - 0
     - 59,304 in 15 rules
     - 1265 s
   * - 6
     - 54
     - 6
     - 165
     - 0
     - 59,769 in 17 rules
     - 1188 s
   * - 7
     - 54
     - 4
     - 169
     - 0
     - 59,503 in 15 rules
     - 1332 s
   * - 8
     - 54
     - 6
     - 175
     - 0
     - 60,360 in 14 rules
     - 1286 s
   * - 9
     - 54
     - 6
     - 181
     - 0
     - 59,667 in 15 rules
     - 1090 s
   * - 10
     - 54
     - 3
     - 184
     - 0
     - 58,580 in 17 rules
     - 1168 s

::

           column 012345678901234567
        row 14    mm233234464.2121m1
            13    m133m14563422m25mm
            12    mm11m12525743m.2mm
            11    m123mm.33451.m.3mm
            10    m133m23532241m13mm
             9    mm33mm246223.123mm
             8    mm16mm5547374133mm
             7    mm54mm4234321m162m
             6    mm33m.43333613641m
             5    .56283522453253231
             4    24455741..32212.73
             3    16254441mmm11mmm93
             2    .675414mmmm51mm155
             1    .323243mmm162mmm..
             0    2543264mm1m74m1m.1

Of the 86 unchecked windows, 70 lie mostly over macros and one is mostly
standard cells (6,11). The other 15 are thinly filled: the west edge (0,1,
0,2 and 0,5), the channels and macro edges (5,6, 8,4, 9,4, 12,9, 12,11, 14,11,
14,12 and 15,4), the north edge (11,14) and the south-east corner (16,0, 16,1
and 17,1). Four unchecked windows hold signal pins: 0,11 (2), 0,12 (17), 17,1
(6) and 17,13 (13).

Release 1.0
-----------

Release 1.0's GDS, now replaced, was drawn with seeds 0, 1 and 2 on each
revision. The three draws of each covered 113 windows, 41.9% of the die, and
found no judged marker. That record follows as it was written.

Base
~~~~


Sign-off's DRC splits the die of 177.606 x 148.5 um into 18 columns and 15
rows of windows, each 9.867 x 9.9 um, and runs the deck on 54 of the 270
windows in a run. The windows are drawn from the run's seed (``--seed``, 0 when
it is not given), and windows that hold more signal wire are drawn more often.
Run 08 used seed 0. Its GDS in ``build/flow_final`` was checked again with
seeds 1 and 2, each into its own folder, for example::

    signoff run signoff/handari_corr.toml --only drc -D flow=build/flow_final \
        --out build/signoff/drc_seed1 -j 2 --seed 1

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Windows
     - Not checked before
     - Markers judged
     - Stock markers, not judged
     - Time
   * - 08
     - 0
     - 54
     - 54
     - 0
     - 58,668 in 15 rules
     - 1,328 s in the whole run
   * - Seed 1
     - 1
     - 54
     - 38
     - 0
     - 57,315 in 17 rules
     - 2,316 s at 2 cores
   * - Seed 2
     - 2
     - 54
     - 21
     - 0
     - 58,695 in 17 rules
     - 2,386 s at 2 cores

The three runs checked 113 different windows, 41.9% of the die. No marker was
found in a rule that sign-off judges, so the DRC check passed each time::

    PASS  drc          3 of 3 items passed, 2316 s
            note: the deck ran on 54 of the die's 270 windows; --seed draws others
            note: 57315 markers lie in 17 rules that stock blocks break too, and are not judged

The two rules that seeds 1 and 2 add to run 08's fifteen are ``LIG.SDT.S.8``
and ``V1.S.4``, one marker each, near the top row in window 7,14
(``LIG.SDT.S.8`` at 69.08, 145.72 um and ``V1.S.4`` at 69.43, 144.81 um). Both
are among the cell rules that sign-off leaves unjudged because stock blocks
break them.

Windows
~~~~~~~

A window is named by its column from the left and its row from the bottom, so
window 7,14 has its lower left corner at 7 x 9.867 um and 14 x 9.9 um. The run
reports number their windows but do not give their places, so each window was
placed from its cut in the run's ``drc`` folder. A cut holds the shapes that
touch its window and a small margin around it, and the grid square that holds
most of its small shapes was taken as its window. In every run the 54 cuts fell
in 54 different squares.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Run
     - Windows
   * - 08
     - 0,4 1,2 1,3 1,5 2,0 2,4 2,5 2,10 2,12 3,4 3,7 3,11 3,13 3,14 4,0 4,3
       4,4 5,4 6,3 6,4 6,6 7,4 7,5 7,10 7,12 7,13 8,5 8,6 8,9 8,12 8,13 8,14
       9,8 9,10 9,11 10,6 10,10 10,13 11,0 11,2 11,5 11,6 12,0 12,4 12,10
       13,5 14,6 14,14 15,7 15,10 15,13 16,4 17,1 17,14
   * - Seed 1
     - 0,4 1,4 1,10 2,2 2,5 2,6 2,7 2,9 2,10 3,5 3,11 4,0 4,14 5,0 5,4 5,10
       6,0 6,1 6,6 6,7 6,9 7,6 7,8 7,9 7,10 7,14 8,13 8,14 9,5 9,7 9,9 9,12
       10,4 10,7 10,9 10,10 10,11 10,12 11,0 11,6 11,7 12,8 12,12 12,13 12,14
       13,6 14,6 14,8 15,13 16,2 16,3 16,4 16,5 17,3
   * - Seed 2
     - 1,2 1,3 1,4 1,5 2,2 3,1 3,5 3,6 3,7 3,8 4,4 4,5 4,14 5,0 5,3 5,4 5,5
       6,0 6,2 6,3 6,4 6,8 6,10 7,3 7,11 7,12 7,14 8,5 8,9 8,11 8,14 9,8 9,11
       10,7 10,8 10,11 11,0 11,1 11,5 11,11 12,1 12,3 12,13 13,4 13,9 14,6
       15,7 15,10 15,12 15,13 16,2 16,3 17,3 17,5

In the map below, row 14 is at the top. A digit marks a window that only
that run checked (8 for run 08), ``+`` one that two or three runs checked,
``m`` an unchecked window of which macros cover more than half, and ``.`` any
other unchecked window::

       column 012345678901234567
    row 14    mm.8+m.++...1m8.m8
        13    mm.8mm.8+.8.+m.+mm
        12    mm8.mm.+811.1m.2mm
        11    mm.+mm.22++2.m..mm
        10    m1+.m12+.8+.8m.+mm
         9    mm1.mm11+11..2..mm
         8    mm.2mm21.+2.1m1.mm
         7    mm1+mm1..1+1.m.+mm
         6    mm12m.+18.8+.1+.mm
         5    .+++22.8+1.+.8..12
         4    ++88+++8..1.82..+.
         3    .+..82+2mmm.2mmm++
         2    .++...2mmmm8mmmm+.
         1    ...2..1mmmm22mmm.8
         0    ..8.+++mmmm+8mmm..

What stays unchecked
~~~~~~~~~~~~~~~~~~~~

157 windows, 58.1% of the die, were checked by none of the three runs. Of the
178 windows in which standard cells cover the greater part, 105 (59%) were
checked. The other 73 are spread over the core, and the largest group is in
the lower left corner (columns 0 to 5, rows 0 to 3), where 15 of 24 windows
were not checked. Of the 92 windows that lie mostly over the thirteen macros,
only 8 were checked, since the draw favours signal wire. There the deck sees
only the macros' LEF pins and the wires above them.

Multipath revision
~~~~~~~~~~~~~~~~~~

The multipath revision keeps the base's die and macro places, so its windows
are named and mapped as above. Its final GDS, the layout of run 10 in
``build/multipath/flow/results/asap7/handari_corr/base/6_final.gds``, was
checked with seeds 0, 1 and 2. Seed 0 is run 10's whole sign-off run. Seeds 1
and 2 ran the DRC check alone from the revision's copy of the sources, each into
its own folder under ``build/signoff``, for example::

    cd build/multipath/src
    signoff run signoff/handari_corr_multipath.toml --only drc --seed 1 -j 3 \
        --out ../../signoff/mp_drc_seed1

The three reports give the same checksums for the revision's GDS and
database, so all three runs read the same layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Windows
     - Not checked before
     - Markers judged
     - Stock markers, not judged
     - Time
   * - 10
     - 0
     - 54
     - 54
     - 0
     - 58,524 in 15 rules
     - 2,045 s in the whole run
   * - Seed 1
     - 1
     - 54
     - 37
     - 0
     - 57,190 in 17 rules
     - 1,878 s at 3 cores
   * - Seed 2
     - 2
     - 54
     - 22
     - 0
     - 58,990 in 17 rules
     - 1,941 s at 3 cores

The three runs checked 113 different windows, 41.9% of the die. No marker was
found in a rule that sign-off judges, so the DRC check passed each time::

    PASS  drc          3 of 3 items passed, 1878 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
            note: the deck ran on 54 of the die's 270 windows; --seed draws others
            note: 57190 markers lie in 17 rules that stock blocks break too, and are not judged

Run 10 found markers in the same fifteen rules as run 08. Seeds 1 and 2 add
``LIG.SDT.S.8`` with 4 markers and ``V1.S.4`` with 8, the same twelve in both
runs. All of them lie in window 7,14, which both seeds drew and run 10 did not,
inside the four ``DFFASRHQNx1`` flops of the two reset synchronizers
(``u_core_reset`` and ``u_apb_reset``, two stages each). Each flop has one
``LIG.SDT.S.8`` and two ``V1.S.4`` markers at the same place in the cell,
whatever its orientation, and the ``V1.S.4`` markers lie between the stock
cell's own V1 cuts. Both rules are among the cell rules that sign-off leaves
unjudged because stock blocks break them, and they are the two rules that the
extra draws added for the base.

The base has the same four flops at the top edge, but mostly in window 6,14,
which none of its runs checked, so its draws found only one marker of each
rule, where two of the flops reach into window 7,14. Window 6,14 was not
checked in the revision either.

Windows of the revision
^^^^~~~~~~~~~~~~~~~~~~~

Each window was placed from its cut in the run's ``drc`` folder as for the
base. In every run the 54 cuts fell in 54 different squares. One cut of seed 2
(its window 51) has only 49% of its small shapes in its square, 7,3, because
the window lies mostly over an SRAM, and most of the rest in 6,3, which
another cut of the same run covers.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Run
     - Windows
   * - 10
     - 0,4 1,0 1,2 1,3 1,5 2,0 2,2 2,4 2,10 2,12 3,4 3,7 3,8 3,13 3,14
       4,0 4,3 4,4 5,4 6,3 6,4 6,6 7,4 7,5 7,10 7,12 8,5 8,6 8,9 8,12
       8,13 8,14 9,8 9,10 9,11 10,6 10,10 10,13 10,14 11,0 11,2 11,5
       11,6 12,0 13,5 14,6 14,13 14,14 15,7 15,10 15,13 16,4 16,5 17,14
   * - Seed 1
     - 0,3 0,4 1,4 1,10 2,2 2,5 2,6 2,7 2,9 2,10 3,5 3,11 4,0 4,14 5,0
       5,4 5,10 6,0 6,6 6,7 7,6 7,8 7,9 7,10 7,14 8,13 8,14 9,5 9,7 9,9
       9,12 9,13 10,4 10,9 10,10 10,11 10,12 10,14 11,0 11,6 11,7 12,8
       12,12 12,13 12,14 13,6 14,6 14,8 15,13 16,2 16,3 16,4 16,5 17,3
   * - Seed 2
     - 1,2 1,4 1,5 2,2 2,7 3,1 3,2 3,6 3,7 3,8 4,2 4,4 4,5 4,14 5,0 5,3
       5,4 5,5 6,0 6,2 6,3 6,4 6,8 6,10 7,3 7,11 7,12 7,14 8,5 8,9 8,11
       8,14 9,8 9,11 9,14 10,8 10,11 11,0 11,1 11,5 12,3 12,13 13,4 13,9
       14,6 15,5 15,7 15,10 15,12 15,13 16,2 16,3 17,3 17,5

The map uses the base's marks, with 0 for a window that only run 10 checked::

       column 012345678901234567
    row 14    mm.0+m.++2+.1m0.m0
        13    mm.0mm..+10.+m0+mm
        12    mm0.mm.+011.1m.2mm
        11    mm.1mm.22++..m..mm
        10    m1+.m12+.0+..m.+mm
         9    mm1.mm.1+11..2..mm
         8    mm.+mm21.+2.1m1.mm
         7    mm++mm1..1.1.m.+mm
         6    mm12m.+10.0+.1+.mm
         5    .+1122.0+1.+.0.2+2
         4    ++00+++0..1..2..+.
         3    10..02+2mmm.2mmm++
         2    .++22.2mmmm0mmmm+.
         1    ...2...mmmm2mmmm..
         0    .00.+++mmmm+0mmm..

What stays unchecked in the revision
^^^^~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

157 windows, 58.1% of the die, were checked by none of the three runs. Of the
178 windows in which standard cells cover the greater part, 106 (60%) were
checked. The largest unchecked group is in columns 11 and 12 from row 8 to the
top edge, beside the register files and the RAM above them, where 10 windows
were not checked. The lower left corner (columns 0 to 5, rows 0 to 3) has 11
unchecked windows of 24. Of the 92 windows that lie mostly over the macros,
only 7 were checked.

The draw follows the seed and the wiring, and the revision's wiring is close to
the base's, so each seed drew 48 to 51 of the windows it drew for the base.
Together the three runs checked 104 of the 113 windows checked in the base.
More coverage of the revision needs other seeds.
