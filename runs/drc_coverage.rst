DRC coverage of releases 1.1 to 1.4
==================================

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

Release 1.2's layouts were drawn in the same way as release 1.1's, at 2 cores
a draw and up to eight draws at a time, partly beside run 17. The GDS files
drawn are those of builds from commits 7ea5b90 (base and base fix) and b0d9b87
(multipath revision and its fix), whose final DEFs are equal byte for byte to
those of runs 16 and 17. Compared record by record (by a short script that is
not part of the repository), each GDS differs from run 17's only in the dates
of its library and cell headers, 200 records each, so the draws stand for the
released layouts:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Configuration
     - GDS drawn, sha256
   * - Base
     - ``dfd73bb2caf446aded4140cd80d548217e9a89bd4895a2b9b5a30635ded4b797``
   * - Multipath
     - ``6525673ee283b9cb020b32ab284016a414c67605bd04caabc3fa1cf6f90d9638``
   * - Base fix 1
     - ``2e6d151bc1da29aff8ee4a594b80f99e976f171e67b343a561a60477bc5dfb2f``
   * - Multipath fix 1
     - ``ac0421e8996b03caf4261328a03510b41267aa90a66120e5766d478abdd9757b``

The base's seed 0 is the draw of its whole sign-off run on that GDS. The other
draws ran as in release 1.1, the revision's and the fixes' from their patched
copies, for example::

    signoff run signoff/handari_corr.toml --only drc --seed 3 -j 2 \
        --out build/signoff/drc12_base_seed3

    cd build/multipath/src
    signoff run signoff/handari_corr_multipath.toml --only drc --seed 3 -j 2 \
        --out ../../signoff/drc12_mp_seed3

    cd build/report_fix/src
    signoff run signoff/handari_corr_fix.toml --only drc --seed 5 -j 2 \
        --out ../../signoff/drc12_fix_seed5

Every draw of release 1.2 passed with no judged marker. Its stock markers lie
in the same 17 rules as release 1.1's. Times are those of a loaded machine.

Base
~~~~

The base met the stopping rule (two successive draws adding fewer than three
windows each) after seeds 13 and 14. Seeds 15 to 20 were already queued and
ran too.

====  =======  ===  ======  ======  ==================  ========
Seed  Windows  New  In all  Judged  Stock markers       Time
====  =======  ===  ======  ======  ==================  ========
0     54       54   54      0       58,951 in 15 rules  1,601 s
1     54       39   93      0       57,642 in 15 rules  1,094 s
2     54       21   114     0       59,183 in 15 rules  1,293 s
3     54       20   134     0       60,580 in 17 rules  1,334 s
4     54       16   150     0       57,832 in 15 rules  1,200 s
5     54       5    155     0       59,367 in 15 rules  1,369 s
6     54       8    163     0       59,507 in 16 rules  1,274 s
7     54       5    168     0       60,132 in 15 rules  1,237 s
8     54       6    174     0       60,830 in 15 rules  1,233 s
9     54       2    176     0       59,609 in 15 rules  1,271 s
10    54       3    179     0       58,857 in 17 rules  1,342 s
11    54       3    182     0       59,187 in 15 rules  1,491 s
12    54       4    186     0       57,888 in 15 rules  1,414 s
13    54       0    186     0       60,030 in 15 rules  1,476 s
14    54       2    188     0       60,259 in 15 rules  1,342 s
15    54       2    190     0       60,159 in 17 rules  1,299 s
16    54       5    195     0       57,861 in 17 rules  1,197 s
17    54       0    195     0       59,000 in 15 rules  1,270 s
18    54       3    198     0       57,370 in 16 rules  1,127 s
19    54       2    200     0       60,220 in 15 rules  1,224 s
20    54       0    200     0       61,035 in 14 rules  1,299 s
====  =======  ===  ======  ======  ==================  ========

The 21 draws checked 200 windows, 74.1% of the die, with no judged marker::

       column 012345678901234567
    row 14    mm52m1568+613m4311
        13    m164m1+687564m272m
        12    mm74m17869+63m.3mm
        11    m155mm294+942m47mm
        10    m179m27665975m66mm
         9    mm75mm769565213+mm
         8    m11+mm857+8+6m57mm
         7    m136m17449743m792m
         6    mm+5m166+46824+511
         5    1++7++977698448364
         4    467+9+6132357432+4
         3    5+87+66mmmm52mmm+6
         2    1889766mmmm+2mm1+8
         1    .4986+7mmm1+2mmm23
         0    .186696mm31+4m12.2

Of the 70 unchecked windows, 66 lie mostly over the macros; three of those
hold signal pins, 0,11 (2 pins), 0,12 (17) and 17,13 (13). The other four are
0,0 and 0,1 (rows at the lower west edge with filler and taps only), 14,12
(the channel between the two upper east RAMs, 2% logic cells) and 16,0 (rows
at the bottom edge east of the SRAMs, 16% logic cells). Of the 178 windows
that lie mostly outside the macros, 174 (97.8%) were checked.

Multipath revision
~~~~~~~~~~~~~~~~~~

The revision met the stopping rule after seeds 13 and 14; seeds 15 to 18 were
already queued and ran too.

====  =======  ===  ======  ======  ==================  ========
Seed  Windows  New  In all  Judged  Stock markers       Time
====  =======  ===  ======  ======  ==================  ========
0     54       54   54      0       59,013 in 15 rules  1,319 s
1     54       39   93      0       58,044 in 16 rules  1,246 s
2     54       24   117     0       59,462 in 17 rules  1,203 s
3     54       20   137     0       60,213 in 16 rules  1,411 s
4     54       19   156     0       57,682 in 16 rules  1,233 s
5     54       4    160     0       59,777 in 14 rules  1,285 s
6     54       7    167     0       59,245 in 16 rules  1,191 s
7     54       4    171     0       60,081 in 14 rules  1,258 s
8     54       6    177     0       61,148 in 14 rules  1,412 s
9     54       3    180     0       60,154 in 15 rules  1,512 s
10    54       3    183     0       58,749 in 17 rules  1,412 s
11    54       5    188     0       60,273 in 14 rules  1,504 s
12    54       4    192     0       58,154 in 17 rules  1,226 s
13    54       0    192     0       60,417 in 14 rules  1,341 s
14    54       1    193     0       60,369 in 14 rules  1,317 s
15    54       3    196     0       60,265 in 17 rules  1,253 s
16    54       4    200     0       58,148 in 15 rules  1,126 s
17    54       1    201     0       60,142 in 15 rules  1,275 s
18    54       1    202     0       58,785 in 16 rules  1,219 s
====  =======  ===  ======  ======  ==================  ========

The 19 draws checked 202 windows, 74.8% of the die, with no judged marker::

       column 012345678901234567
    row 14    mm8231576+84314211
        13    m163m19786853m382m
        12    mm52m15858+63m.3mm
        11    m165mm174+84.m15mm
        10    m156m26654781m26mm
         9    mm64mm6565351129mm
         8    m136mm857+794m45mm
         7    m196m17347641m491m
         6    mm96m.65+46865+411
         5    2+85+9867696267142
         4    3666994231556422+4
         3    .9359561mmm42mmm+5
         2    1786866mmmm+2m11+7
         1    .8675+7mmm182mmm12
         0    .576686m132+4m12.1

Of the 68 unchecked windows, 61 lie mostly over the macros, among them the
same three with signal pins as the base's. The other seven are 0,0 and 0,1
(lower west edge, at most 1% logic cells), 0,3 (west edge, 13% logic cells),
5,6 and 12,11 (beside a macro corner or edge, 46% and 45% macro), 14,12 (the
channel between the two upper east RAMs) and 16,0 (bottom edge east of the
SRAMs, 18% logic cells). Of the 178 windows that lie mostly outside the
macros, 171 (96.1%) were checked.

Metal fix 1
~~~~~~~~~~~

A fix changes only the wires of the nets that its stage rerouted, so its draws
were chosen to take the windows that those nets cross. A fix's draw takes the
same windows as its revision's with the same seed, since the draw follows the
signal wire, which the fix barely changes: the fixes' six draws below took
exactly their revisions' windows. ``scripts/drc_windows.py`` with ``--nets``
lists the windows that the named nets' routed wire crosses in the fix's final
DEF and which of them the draws checked::

    python3 scripts/drc_windows.py build/signoff/drc12_fix_seed{0,5,6} \
        --sha256 2e6d151bc1da29aff8ee4a594b80f99e976f171e67b343a561a60477bc5dfb2f \
        --def build/report_fix/flow/results/asap7/handari_corr/base/6_final.def \
        --nets _001464_ _045686_ _048261_ eco0_0 eco0_1 spare_050_low \
        '{u_sequencer\/u_revision_cells\/g_bit\[4\].high}' \
        '{u_sequencer\/u_revision_cells\/g_bit\[4\].low}'

.. list-table::
   :header-rows: 1
   :widths: 18 18 32 32

   * - Fix
     - Seeds
     - Windows the rerouted nets cross
     - Result
   * - Base fix 1
     - 0, 5, 6; 106 windows
     - 4,2 4,3 5,1 5,2 (the patch), 3,8 (revision bit 4)
     - all 5 checked, no judged marker; stock markers 58,951, 59,368 and
       59,506
   * - Multipath fix 1
     - 2, 5, 7; 114 windows
     - 3,1 3,2 3,3 4,2 4,3 5,2 (the patch), 7,13 (revision bit 4)
     - all 7 checked, no judged marker; stock markers 59,464, 59,777 and
       60,081

The tie-high net of revision bit 4 has no wire, since its cell now drives
nothing. The script fails on a net that the DEF does not hold::

    FAIL build/report_fix/flow/results/asap7/handari_corr/base/6_final.def has no net no_such_net

Every window in which a fix's metal differs from its revision's was judged
with no marker. The rest of each fix's layout is its revision's, judged in the
revision's draws above.

Speed grade of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

The speed grade's layout of run 19 (final DEF ``4e92d847a2363574``) was drawn
nine times: seed 0 in its whole sign-off run, on the GDS written before the
hooks gained their Vt report, and seeds 1 to 8 from its patched copy on the
GDS of the same DEF written again (sha256 ``ebbf228a62329e26``), which differs
from the first only in header dates. Two draws ran at a time with 2 cores
each, beside release run 20::

    cd build/grade/src
    signoff run signoff/handari_corr_1250.toml --only drc --seed 3 -j 2 \
        --out ../../signoff/drc13_grade_seed3

====  =======  ===  ======  ======  ==================  ========
Seed  Windows  New  In all  Judged  Stock markers       Time
====  =======  ===  ======  ======  ==================  ========
0     54       54   54      0       59,679 in 16 rules  1,222 s
1     54       38   92      0       58,871 in 14 rules  1,058 s
2     54       21   113     0       58,883 in 14 rules  1,059 s
3     54       22   135     0       61,038 in 17 rules  1,091 s
4     54       20   155     0       57,936 in 14 rules  1,008 s
5     54       6    161     0       60,513 in 15 rules  1,242 s
6     54       6    167     0       59,861 in 16 rules  1,199 s
7     54       3    170     0       60,513 in 14 rules  957 s
8     54       5    175     0       62,035 in 14 rules  963 s
====  =======  ===  ======  ======  ==================  ========

The nine draws checked 175 windows, 64.8% of the die, with no judged marker.
They were stopped short of the base's 75% rule because the new windows per
draw had fallen to three to six::

       column 012345678901234567
    row 14    mm21212344..2m22m1
        13    mm23m13541213m15mm
        12    mm1.m12423633m.1mm
        11    mm21mm.2235..m33mm
        10    m132m2343133.m23mm
         9    mm62mm224322.132mm
         8    mm.4mm4436452m31mm
         7    mm34mm2232221m.41m
         6    mm11m.33313433621m
         5    .56563333233143231
         4    2433462...42221.63
         3    .524341mmmm11mmm83
         2    .752311mmmm61mm132
         1    .232232mmm162m1m22
         0    1343453mm1m53mm1.2

Of the 95 unchecked windows, 74 lie mostly over the macros, among them the
same three with signal pins as the base's. The other 21 lie mostly outside
them: the west edge's 0,1, 0,2, 0,3 and 0,5 (up to 25% logic cells), 2,8,
3,12, 6,11 and 11,11 (32 to 71% logic cells), the windows along macro edges
5,6, 7,4, 8,4, 9,4, 12,9, 12,10, 12,11, 14,7, 14,12 and 15,4, and 10,14,
11,14 and 16,0 at the top and bottom edges. Of the 178 windows that lie mostly
outside the macros, 157 (88.2%) were checked, against 174 on release 1.2's
base.

Speed grade, draws beside release run 21
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same layout (final DEF ``4e92d847a2363574``) was built again from commit
d2fec37 at 4 threads in a work folder of its own, beside release run 21, and
its GDS (sha256 ``b623d372d4c05b6e``) was drawn with seeds 9 to 24, two at a
time with 2 cores each. That GDS and run 21's (``75a2b9acfb2735ee``) hold the
same 9,954,286 records and differ only in the date fields of their library
and cell headers (compared record by record with those fields left out)::

    cd build/grade/src
    signoff run signoff/handari_corr_1250.toml --only drc --seed 9 -j 2 \
        --out ../../signoff/drc14_grade_seed9
    cd ../../..
    python3 scripts/drc_windows.py --def build/grade/flow/results/asap7/handari_corr/base/6_final.def \
        --lef-dir $FLOW_HOME/platforms/asap7/lef build/signoff/drc14_grade_seed{9..24}

The cut files of seeds 0 to 8 were not kept, so these 16 draws are counted by
themselves, not joined with the nine above.

====  =======  ===  ======  ======  ==================  ========
Seed  Windows  New  In all  Judged  Stock markers       Time
====  =======  ===  ======  ======  ==================  ========
9     54       54   54      0       60,218 in 14 rules  1,521 s
10    54       34   88      0       58,604 in 16 rules  1,390 s
11    54       33   121     0       59,861 in 15 rules  1,362 s
12    54       21   142     0       57,625 in 15 rules  1,336 s
13    54       8    150     0       60,350 in 14 rules  1,403 s
14    54       8    158     0       60,590 in 15 rules  1,394 s
15    54       10   168     0       60,564 in 16 rules  1,186 s
16    54       7    175     0       58,138 in 17 rules  1,138 s
17    54       5    180     0       60,507 in 14 rules  1,326 s
18    54       4    184     0       59,992 in 16 rules  1,234 s
19    54       2    186     0       61,383 in 15 rules  1,321 s
20    54       2    188     0       61,865 in 14 rules  1,330 s
21    54       3    191     0       60,991 in 15 rules  1,384 s
22    54       2    193     0       60,301 in 14 rules  1,367 s
23    54       3    196     0       60,673 in 16 rules  1,344 s
24    54       1    197     0       60,018 in 16 rules  1,362 s
====  =======  ===  ======  ======  ==================  ========

The 16 draws checked 197 windows, 73.0% of the die, with no judged marker.
They were stopped when the new windows per draw had fallen to one to three,
short of the base's 75%::

       column 012345678901234567
    row 14    mm42225558..2m3411
        13    m153mm9295552m143m
        12    mm641m766774.m.2mm
        11    m114mm3838354m16mm
        10    mm64mm7464782m64mm
         9    mm84mm7467651m47mm
         8    m115mm5245862m36mm
         7    m115118227441m85mm
         6    mm+6m14593456495m1
         5    287678867565458475
         4    1766672132.5621275
         3    4+44441mmmm51mmm65
         2    1853585mmm181mmm52
         1    .567697m1m27311m14
         0    .252454m12181m1115

Of the 73 unchecked windows, 66 lie mostly over the macros, among them the
same three with signal pins as the base's (0,11, 0,12 and 17,13). The other
seven lie mostly outside them: 0,0 and 0,1 at the south-west corner (3% and
0% logic cells), 10,4 and 12,12 beside macro edges (15% and 17%), 14,12 (3%),
and 10,14 and 11,14 at the top edge (2% and 7%). Of the 178 windows that lie
mostly outside the macros, 171 (96.1%) were checked, against 174 on release
1.2's base.

Release 1.4
-----------

Release 1.4's five layouts are new all-layer databases, so the draws above do
not stand for them. Each was judged only by its sign-off runs, which draw the
54 windows of seed 0 (runs 22 and 23), with no judged marker. That is 20% of
the die, far short of the 75% that the draws above aimed at, and no further
draws have been made.

Release 1.5
-----------

Release 1.5's five layouts are new all-layer databases again. Each was judged
only by its sign-off run in run 25, which draws the 54 windows of seed 0, with
no judged marker: 20% of the die, and no further draws have been made.
