DRC coverage of release 1.1
===========================

Sign-off's DRC splits the die of 177.606 x 148.5 um into 18 columns and 15
rows of windows, each 9.867 x 9.9 um, and runs the deck on 54 of the 270
windows in a run. The windows are drawn from the run's seed (``--seed``, 0 when
it is not given), and windows that hold more signal wire are drawn more often.
A marker in a rule that sign-off judges fails the check. Markers in the rules
that stock blocks break too are counted and not judged.

Release 1.1's GDS of each revision was checked with seeds 0 to 15, each draw
into its own folder. The layouts drawn are the release candidate's of run 12
(trial K), built from commit 11c268b. Run 13 built release 1.1 again from
commit 7b83329, and its GDS files differ from these only in the dates of their
library and cell headers, so they hold the same shapes and the draws stand for
the release:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Revision
     - GDS drawn, sha256
     - GDS of run 13, sha256
   * - Base
     - ``7981eba1084e2e4abbd2e1d1de2de7741646814453f3537f12599b3de6b6299f``
     - ``bd9b3cfe20aff5a3ba2a935fd05e296bc36589a5fb0794b900d7f22b75d1ab02``
   * - Multipath
     - ``9ae38cab960c3b7a6926864769493b01a5eaa2293608c73c25a8ca6f22c1f52c``
     - ``fda21e7bd5ce903ac310702076d91ff498ca1ac0ad40022c9f70a7260b77a756``

Every draw's report gives the first checksum for its GDS. The base's draws
ran from the root of a checkout of 11c268b and the revision's from its patched
copy, which has no ``build`` link of its own, so its out folders are given
from the copy::

    signoff run signoff/handari_corr.toml --only drc --seed 3 -j 2 \
        --out build/signoff/drc11_base_seed3

    cd build/multipath/src
    signoff run signoff/handari_corr_multipath.toml --only drc --seed 3 -j 2 \
        --out ../../signoff/drc11_mp_seed3

Three draws ran at a time with 2 cores each. A draw took 1,090 to 1,451 s.
Every draw passed, for example::

    PASS  drc          3 of 3 items passed, 1305 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
            note: the deck ran on 54 of the die's 270 windows; --seed draws others
            note: 58747 markers lie in 16 rules that stock blocks break too, and are not judged

Seed 0 of each revision drew the same 54 windows as the whole sign-off run on
the same GDS, which ran without ``--seed``, and found the same stock markers
(58,747 in the base and 58,522 in the revision), so a draw repeats with its
seed.

Windows
-------

A window is named by its column from the left and its row from the bottom, so
window 7,14 has its lower left corner at 7 x 9.867 um and 14 x 9.9 um. The run
reports number their windows but do not give their places, so
``scripts/drc_windows.py`` places each window from its cut ``window*.gds`` in
the run's ``drc`` folder. A cut holds the shapes that touch its window and a
strip of about 2 um around it. The script takes the shapes of at most 1 um and
assigns the cut to the grid square whose area they cover most, measured in
0.5 um bins. In the 1,728 cuts of this record the window's own square was
covered over 44% to all of its area, and a square of the strip over 31% at
most and never over more than a third of the window's share. The script fails
on a cut that it cannot read, on one whose second square is covered over more
than half the first's share, on two cuts in one square, on a run whose report
counts other windows than its cuts, and on a GDS other than the one given
with ``--sha256``. Given several folders, it prints each run's new windows, the
union, a map and the unchecked windows::

    python3 scripts/drc_windows.py build/signoff/drc11_base_seed{0..15} \
        --sha256 7981eba1084e2e4abbd2e1d1de2de7741646814453f3537f12599b3de6b6299f \
        --def build/flow/results/asap7/handari_corr/base/6_final.def

Note that the square that holds the most small shapes is not always the
window. Seed 8 of either revision drew window 16,6, of which an SRAM covers
65%. Its cut held more small shapes in the cell rows of its strip in 16,5,
which that run also drew, than in 16,6, so counting shapes put two cuts in
16,5 and the script failed. Their covered area places them in 16,5 and 16,6.
No other cut of the 32 draws moves between the two methods.

The script fails on a bad input as follows::

    FAIL no window*.gds in /tmp/drc_fault/empty
    FAIL /tmp/drc_fault/outside/window0.gds: its small shapes lie mostly outside the die
    FAIL /tmp/drc_fault/twice/window7.gds and cut 1 both lie in window 14,6

Base
----

Draws of a revision go on until they have checked 203 windows (75% of the
die) or two successive draws add fewer than three new windows each. The base
stopped on the second rule after seeds 13 and 14 added 0 and 2 windows. Seed
15 was already running and added 3.

====  =======  ===  ======  ======  ==================  ========  =====
Seed  Windows  New  In all  Judged  Stock markers       Time      Cores
====  =======  ===  ======  ======  ==================  ========  =====
0     54       54   54      0       58,747 in 16 rules  1,305 s   2
1     54       37   91      0       57,577 in 14 rules  1,214 s   2
2     54       22   113     0       58,614 in 15 rules  1,194 s   2
3     54       21   134     0       59,877 in 17 rules  1,408 s   2
4     54       15   149     0       57,756 in 17 rules  1,334 s   2
5     54       4    153     0       59,703 in 15 rules  1,269 s   2
6     54       8    161     0       58,734 in 17 rules  1,184 s   2
7     54       4    165     0       59,727 in 15 rules  1,230 s   2
8     54       7    172     0       60,768 in 14 rules  1,335 s   2
9     54       3    175     0       59,666 in 14 rules  1,166 s   2
10    54       3    178     0       58,577 in 16 rules  1,112 s   2
11    54       4    182     0       59,277 in 15 rules  1,237 s   2
12    54       5    187     0       57,425 in 15 rules  1,164 s   2
13    54       0    187     0       60,421 in 15 rules  1,388 s   2
14    54       2    189     0       61,043 in 15 rules  1,347 s   2
15    54       3    192     0       59,499 in 16 rules  1,218 s   2
====  =======  ===  ======  ======  ==================  ========  =====

The sixteen draws checked 192 windows, 71.1% of the die, and found no judged
marker. In the map, row 14 is at the top. A digit gives the number of draws
that checked the window and ``+`` ten or more, ``m`` marks an unchecked window
of which macros cover more than half, and ``.`` any other unchecked window::

       column 012345678901234567
    row 14    mm31mm54686.3m33m1
        13    m163m19575643m171m
        12    mm22m14757+53m.2mm
        11    m145mm1647+2.m15mm
        10    m143m36644761m25mm
         9    mm65mm4575551126mm
         8    mm.3mm6569885m44mm
         7    m176m15447641m472m
         6    mm64m.54744715921m
         5    1977+6766576357241
         4    3555893.1134522184
         3    1+356411mmm32mmm95
         2    .784545mmm1+1mm177
         1    .575484mmm282m1m12
         0    .555576mm3m+6m11.2

Of the 78 unchecked windows, 68 lie mostly over the macros, where the deck sees
only the macros' LEF pins and the wires above them. Only 24 of the 92 macro
windows were checked. Four of the 68 hold signal pins, 0,11 (2 pins), 0,12 (17),
5,14 (36) and 17,13 (13). The other ten are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Windows
     - What lies there
   * - 0,0 0,1 0,2
     - Rows at the lower west edge that hold only filler and taps
   * - 2,8
     - Rows in the 20 um channel between the two lower west RAMs, 24% logic
       cells
   * - 5,6 7,4 12,11
     - Rows beside a macro corner or edge, 34% to 46% macro
   * - 11,14
     - Rows at the top edge, 32% logic cells
   * - 14,12
     - The 18 um channel between the two upper east RAMs, with taps and
       a few logic cells
   * - 16,0
     - Rows at the bottom edge east of the SRAMs, 21% logic cells

Of the other 178 windows, 168 (94%) were checked.

Multipath revision
------------------

The revision keeps the base's die and macro places, so its windows are named
and mapped as above. Its draws stopped after seeds 13 and 14 added 0 and 1
windows. Seed 15 was already running and added 3.

====  =======  ===  ======  ======  ==================  ========  =====
Seed  Windows  New  In all  Judged  Stock markers       Time      Cores
====  =======  ===  ======  ======  ==================  ========  =====
0     54       54   54      0       58,522 in 15 rules  1,244 s   2
1     54       38   92      0       57,270 in 14 rules  1,150 s   2
2     54       23   115     0       59,890 in 15 rules  1,221 s   2
3     54       21   136     0       60,281 in 17 rules  1,451 s   2
4     54       17   153     0       57,669 in 14 rules  1,159 s   2
5     54       6    159     0       59,304 in 15 rules  1,265 s   2
6     54       6    165     0       59,769 in 17 rules  1,188 s   2
7     54       4    169     0       59,503 in 15 rules  1,332 s   2
8     54       6    175     0       60,360 in 14 rules  1,286 s   2
9     54       6    181     0       59,667 in 15 rules  1,090 s   2
10    54       3    184     0       58,580 in 17 rules  1,168 s   2
11    54       3    187     0       60,915 in 15 rules  1,235 s   2
12    54       3    190     0       58,231 in 15 rules  1,175 s   2
13    54       0    190     0       60,486 in 15 rules  1,356 s   2
14    54       1    191     0       60,580 in 15 rules  1,286 s   2
15    54       3    194     0       59,765 in 17 rules  1,155 s   2
====  =======  ===  ======  ======  ==================  ========  =====

The sixteen draws checked 194 windows, 71.9% of the die, and found no judged
marker. The map uses the base's marks::

       column 012345678901234567
    row 14    mm433246696.2132m1
        13    m145m17575542m261m
        12    mm13m13647+53m.2mm
        11    m125mm154893.m15mm
        10    m153m26644661m15mm
         9    mm44mm4574351125mm
         8    mm28mm6569685144mm
         7    m176m15346431m472m
         6    mm64m.64744735841m
         5    2863+7753665466341
         4    357889511234512186
         3    39357441mmm22mmm+5
         2    .797556mmmm92mm186
         1    .646485mmm182mmm..
         0    2654276mm3m+6m1m.1

Of the 76 unchecked windows, 67 lie mostly over the macros, and 25 of the 92
macro windows were checked. Three of the 67 hold signal pins, 0,11 (2 pins),
0,12 (17) and 17,13 (13). The other nine are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Windows
     - What lies there
   * - 0,1 0,2
     - Rows at the lower west edge with filler, taps and at most 3% logic
       cells
   * - 5,6 12,11
     - Rows beside a macro corner or edge, 45% and 46% macro
   * - 11,14
     - Rows at the top edge, 36% logic cells
   * - 14,12
     - The 18 um channel between the two upper east RAMs
   * - 16,0 16,1
     - Rows at the bottom edge east of the SRAMs, about 20% logic cells
   * - 17,1
     - The east pin edge, 4% logic cells and 6 signal pins

Of the other 178 windows, 169 (95%) were checked.

Stock markers
-------------

The stock markers of all 32 draws lie in the same 17 rules. Fourteen rules
break in every draw of both revisions: ``LIG.LISD.S.7``, ``LIG.S.4-5``,
``M1.S.2``, ``M4.S.3``, ``M4.S.4``, ``M4.S.5``, ``M5.S.5``, ``M8.W.2``,
``V0.S.1``, ``V2.M3.AUX.2``, ``V4.M5.AUX.2``, ``V5.M6.AUX.2``, ``V6.M7.AUX.2``
and ``V7.M8.AUX.2``. The other three break only where a draw takes their
cells:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Rule
     - Base draws
     - Revision draws
     - Where
   * - ``GATE.S.1``
     - 10
     - 13
     - Eleven markers at one edge of an ``OA332x1`` or ``AO332x1`` cell in
       the bottom row, the top row or the first row above the SRAMs, in
       windows 3,0 (two cells), 12,4 and 13,4 of the base and 6,14, 9,14 and
       12,4 of the revision
   * - ``LIG.SDT.S.8``
     - 6
     - 4
     - One marker on each ``DFFASRHQNx1`` flop of the two reset
       synchronizers, in windows 3,14 and 6,14 of the base and 6,14 of the
       revision
   * - ``V1.S.4``
     - 6
     - 4
     - Two markers on each of the same flops

Release 1.0
-----------

Release 1.0's GDS (runs 08 and 10) is superseded. Each revision was checked
with seeds 0, 1 and 2, which covered 113 windows (41.9% of the die) and found
no judged marker. Their stock markers were 57,190 to 58,990 in 15 to 17 rules.
Of the 92 macro windows, 8 of the base and 7 of the revision were checked.
Those cuts were placed by the count of their small shapes and cannot be placed
again, since their folders are gone.

Release 1.2
-----------

Release 1.2's layouts were judged in the windows of run 16's own draws (seed
0), 54 windows of each of the four configurations, with no judged marker. The
fixes drew the same windows as their revisions. One more draw of the base's
layout, built from the same inputs as run 16's (equal final DEF), with seed 1::

    signoff run signoff/handari_corr.toml --only drc --seed 1 -j 2 \
        --out build/signoff/drc12_base_seed1

passed with no judged marker and brought the base to 93 windows (34.4%) by
``scripts/drc_windows.py``. Further draws of release 1.2 were stopped to free
the machine for the release run, so the coverage of release 1.2 stays well
below release 1.1's.
