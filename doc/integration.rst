Handari-CORR integration guide
==============================

Handari-CORR is a hardened block, ``handari_corr``, of 177.606 x 148.5 um in
ASAP7. It holds 13 SRAM macros and 50,848 standard cells, runs its core at
1.125 GHz and its APB slave at 200 MHz, and has full scan in 16 chains. This
guide gives what you need to place it in the modem's top level, connect its
supplies, clocks and resets, and time and test it there. The ports, registers
and reports themselves are in the interface description.

This guide is for release 1.5. Run 25 built both revisions, the first metal
fix of each and the 1.25 GHz speed grade of the base from commit 9df43e6 with
one ``make signoff``, and all five gave SIGNOFF PASS under the release bars.
The figures below are from run 25, and the cell count above is the base's.

Release 1.5 has the same outline, pins, supply pins and views as releases 1.0
to 1.4, so a top built on their views takes 1.5's views in their place. What
changed inside is the pass sequencer's RTL, and with it the placement, clock
tree, hold buffers, scan chains and timing figures below. Take all of a
revision's views from the same release, or from the same metal fix.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - Outline (die)
     - 177.606 x 148.5 um, 26,375 um2
   * - Core
     - 173.286 x 144.18 um, 2.16 um inside the outline on every side
   * - Signal routing inside the block
     - M1 to M7
   * - Supply pins
     - M9
   * - Origin
     - Lower left corner of the outline, as in the abstract

Every signal pin lies on the outline. The south edge has none.

.. list-table::
   :header-rows: 1
   :widths: 24 14 10 10 42

   * - Ports
     - Edge
     - Layer
     - Pins
     - Position along the edge
   * - ``smp_``
     - West
     - M6
     - 19
     - 118.7 to 121.0 um from the south edge
   * - ``rep_``
     - East
     - M6
     - 75
     - 137.0 to 146.5 um from the south edge
   * - ``rpt_``
     - East
     - M6
     - 68
     - 2.1 to 10.6 um from the south edge
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - North
     - M5
     - 34
     - 50.0 to 53.2 um from the west edge
   * - ``core_clk``, ``core_rst_n``
     - North
     - M5
     - 2
     - 53.3 and 53.4 um from the west edge
   * - ``apb_``
     - North
     - M5
     - 83
     - 71.0 to 78.9 um from the west edge, ``apb_pclk`` at 72.2 um

Each interface's pins are packed closely in the stretch of edge given above.
The abstract, ``handari_corr.lef``, is the reference for every pin shape.

Supply pins and the top grid
----------------------------

The block has one supply, VDD and VSS. Its supply pins are its M9 straps, 64
of each net, vertical and 0.35 um wide, from 2.15 um above the south edge to
2.15 um below the north edge. The straps alternate by net, 1 um apart, so each
net repeats every 2.7 um.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Net
     - First strap, left edge
     - Strap ``k``, left edge (``k`` = 0 to 63)
   * - VSS
     - 3.335 um from the west edge
     - 3.335 + 2.7 ``k`` um
   * - VDD
     - 4.685 um from the west edge
     - 4.685 + 2.7 ``k`` um

Inside the block, M1 and M2 rails reach these straps through via stacks, and
the macros' M4 stripes are stacked up to every strap that crosses them. M9 is
the kit's top routing layer, so your grid cannot pass over the block on a
higher layer. Join each pin on M9 itself, with straps of yours on the block's
tracks that overlap the pin shapes, and feed both nets along the whole width
of the block. The static drop below assumes every pin shape is fed. The
abstract's M9 obstruction covers the pin shapes too, so make sure that your
grid tool connects to a pin under an obstruction. This way of joining the grid
has not been built at a top level yet.

Keep-outs
---------

* Place no cell and route no signal wire of yours inside the outline. The
  abstract blocks M1 to M9 over the whole outline. Only your M9 supply straps
  enter it, on the pins' tracks.
* The rule deck wants 1 um of space beside any M8 or M9 edge longer than 1 um.
  The block's own M8 and M9 metal stays at least 1.9 um inside its outline, so
  your long M8 and M9 edges are clear of it anywhere outside the outline. Your
  M9 straps that join the pins lie on the pins' own tracks, and those beside
  them must keep the 1 um.
* Leave room outside the west, north and east edges for the wires to the pin
  clusters above. The block keeps a 2 um placement halo around its own macros,
  which you can take as a starting point for the halo around the block.
* Sign-off wants a tap within 30 um of every cell. Rows beside a macro that are
  shorter than 14 um get no tap, so keep at least 18 um between the block and
  a facing macro, as the block does between its own macros, or leave that
  channel empty.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Clock
     - Frequency
     - Domain
   * - ``core_clk``
     - 1.125 GHz
     - Everything but the APB slave
   * - ``apb_pclk``
     - 200 MHz
     - APB slave
   * - both, mode ``shift``
     - 100 MHz
     - Scan chains

The two clocks are asynchronous to each other, and every crossing between
them is synchronized inside the block, so you can source them from unrelated
clocks. Either clock may stop outside reset, and the block resumes where it
stopped when the clock runs again. An APB access waits while ``core_clk`` is
stopped, and completes once it runs.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure, run 25
     - Base
     - Multipath
   * - ``core_clk`` mean arrival at the registers, slow and fast corner
     - 237.5 ps and 140.6 ps
     - 293.8 ps and 161.6 ps
   * - ``apb_pclk`` mean arrival at the registers, slow and fast corner
     - 74.1 ps and 41.6 ps
     - 112.7 ps and 59.9 ps
   * - ``core_clk`` skew, sign-off
     - 21.9 ps, port registers within 5.6 ps of the mean
     - 21.1 ps, port registers within 5.6 ps of the mean
   * - ``apb_pclk`` skew, clock report check
     - 1.7 ps
     - 4.5 ps

The arrivals are from the block's clock pin to its registers, measured on the
routed layouts of run 25 when their hand-off views were written. A metal fix
keeps its revision's tree and arrivals. Balance your tree so that the registers that exchange data with the block are
clocked at the mean arrival of the revision you place. The port budgets below
count from that arrival.

Resets
------

Each domain has an active-low reset that asserts asynchronously and is
released on its own clock. Apart from the two reset synchronizers and the APB
bridge's registers that must keep their value through a core reset, every
register resets synchronously, so the clock must run while its reset is low
and through its release. Hold each reset low for at least three rising edges of
its clock, because the core logic resets on the third edge after
``core_rst_n`` falls.

The resets need no order. Either may be asserted at any time, and the other
domain goes on running. At power-up, hold both low with both clocks running,
then release them in either order. An APB access completes with
``apb_pslverr`` high while the core domain is in reset, so release
``core_rst_n`` first, or have software retry its first access.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - ``core_rst_n`` falls
     - ``smp_tready``, ``rep_tready`` and ``rpt_tvalid`` are low from the
       second ``core_clk`` edge, and the core logic resets on the third.
       Configuration, counters, replica slots, the sample ring, the report
       FIFO and the measurement state return to their defaults
   * - ``core_rst_n`` rises
     - The core runs from the fifth ``core_clk`` edge. The first sample or
       replica beat can be accepted on the seventh
   * - Core domain alone in reset
     - The APB bridge goes on running. An access that starts in this time
       completes with ``apb_pslverr`` high and writes nothing. An access in
       flight when the reset starts completes normally if the core had
       already answered it, and otherwise with ``apb_pslverr`` high once the
       core has left reset
   * - ``apb_presetn`` falls
     - The bridge returns to idle. An access in flight is carried out whole in
       the core domain or not at all
   * - ``apb_presetn`` rises
     - The bridge accepts an access from the fourth ``apb_pclk`` edge
   * - APB domain alone in reset
     - The core domain, its registers and any measurement go on running

The interface description, section Resets, gives the cases where a reset
meets a transfer.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 32

   * - Mode
     - Clocks
     - ``scan_mode``
     - ``scan_en``
     - Timed paths
   * - ``func``
     - 1.125 GHz and 200 MHz
     - 0
     - 0
     - All functional paths
   * - ``shift``
     - both 100 MHz
     - 1
     - 1
     - Chain paths

To enter shift, bring both clocks to 100 MHz or below, then set
``scan_mode`` and ``scan_en`` to 1. ``scan_en`` is also the test enable of
every clock gate, so all gates are open while you shift. In ``scan_mode`` each
reset port drives its domain's reset directly, bypassing the synchronizer
flops, so the tester controls reset. Sign-off holds ``scan_en`` and
``scan_mode`` constant in each mode, so change them only while the clocks are
stopped or slow.

There are 16 chains, and chain ``N`` runs from ``scan_in[N]`` to
``scan_out[N]``. Chains 0 to 14 are on ``core_clk`` and chain 15 on
``apb_pclk``. No chain mixes clocks. ASAP7's scan flop has only an inverted
output, so an inverting chain delivers at ``scan_out`` the complement of what
entered at ``scan_in``. The revisions differ in their lengths and inversions.
The figures are from the stitching reports of run 25, and the project's scan
shift check shifted every chain of both routed netlists end to end and matched
them.

.. list-table::
   :header-rows: 1
   :widths: 12 20 17 17 17 17

   * - Chain
     - Clock
     - Flops, base
     - Inverting, base
     - Flops, multipath
     - Inverting, multipath
   * - 0
     - ``core_clk``
     - 823
     - yes
     - 838
     - no
   * - 1
     - ``core_clk``
     - 824
     - no
     - 839
     - yes
   * - 2
     - ``core_clk``
     - 824
     - no
     - 839
     - yes
   * - 3
     - ``core_clk``
     - 823
     - yes
     - 838
     - no
   * - 4
     - ``core_clk``
     - 824
     - no
     - 839
     - yes
   * - 5
     - ``core_clk``
     - 824
     - no
     - 839
     - yes
   * - 6
     - ``core_clk``
     - 824
     - no
     - 839
     - yes
   * - 7
     - ``core_clk``
     - 823
     - yes
     - 838
     - no
   * - 8
     - ``core_clk``
     - 824
     - no
     - 839
     - yes
   * - 9
     - ``core_clk``
     - 824
     - no
     - 839
     - yes
   * - 10
     - ``core_clk``
     - 824
     - no
     - 839
     - yes
   * - 11
     - ``core_clk``
     - 823
     - yes
     - 838
     - no
   * - 12
     - ``core_clk``
     - 824
     - no
     - 839
     - yes
   * - 13
     - ``core_clk``
     - 824
     - no
     - 839
     - yes
   * - 14
     - ``core_clk``
     - 824
     - no
     - 839
     - yes
   * - 15
     - ``apb_pclk``
     - 72
     - no
     - 72
     - no

The base's chains hold 12,428 flops and the multipath revision's 12,653. The
four flops of the two reset synchronizers are in no chain. The chains follow
the clock tree, so their order differs from release 1.0's, and the patterns
must be generated from the netlist of the release you place. The spare flops
are on no chain.

The chains contain lockup latches, 20 in the base and 16 in the
multipath revision, all on ``core_clk`` chains. Each is a ``DLLx1`` on a link
between two leaves of the clock tree, transparent while the launching flop's
clock is low, so that the capturing flop takes the data half a cycle later.
A latch adds no shift cycle and does not invert, so the tester's patterns are
counted in flops as before. The latches are named ``scan_lockup_N`` in the
netlist.

Port budgets
------------

The block was closed to the budgets below. Each is the share of the clock
period that lies outside the block, counted from the mean clock arrival at the
block's registers. For an input it is the time from that arrival to valid data
at the pin, and for an output the time from the pin to your capturing register,
its setup included. The minimum outside delay is 0 on every port, so the data
at an input must not change before that arrival, and an output needs no hold
time beyond it. Inputs were timed with a ``BUFx2_ASAP7_75t_R`` driving them and
outputs with a 5 fF load, so drive each input at least as strongly and buffer
each output that sees more load.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Clock
     - Outside delay, ``func``
     - Outside delay, ``shift``
   * - ``smp_``
     - ``core_clk``
     - 320 ps
     - 4.0 ns
   * - ``rep_``, ``rpt_``
     - ``core_clk``
     - 445 ps
     - 4.0 ns
   * - ``apb_``
     - ``apb_pclk``
     - 2.0 ns
     - 4.0 ns
   * - ``scan_in``, ``scan_out`` 0 to 14
     - ``core_clk``
     - 355.6 ps
     - 4.0 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``apb_pclk``
     - 2.0 ns
     - 4.0 ns
   * - ``core_rst_n``
     - ``core_clk``
     - 355.6 ps, and 1,777.8 ps to its synchronizer
     - 4.0 ns, and 10 ns
   * - ``apb_presetn``
     - ``apb_pclk``
     - 2.0 ns, and 5.0 ns to its synchronizer
     - 4.0 ns, and 10 ns

The reset ports have no hold check, since their synchronizers release on the
clock. Inside the block, setup was closed with 27 ps of clock uncertainty and
5% of on-chip variation on cells and nets, 10% on the macros, and hold with
8 ps. Run 25 left +26.8 ps of setup slack and +12.0 ps of hold slack on the
base, and +24.8 ps and +11.7 ps on the multipath revision, worst over both
modes and corners. That hold margin is small, so time the block flat in the
top, with its netlist and the parasitics of each corner, before you rely on
the timing models for hold.

Sign-off launches an input at the early clock arrival of a register inside the
block, and the hand-off constraints launch it at the mean arrival, so the
constraints leave more hold on the input paths than sign-off found. Run 25
read its hand-off views back with the netlist and the fast corner's
parasitics: the port paths kept 15.2 ps of hold on the base and 16.6 ps on
the multipath revision, against +12.0 ps and +11.7 ps over the whole block in
sign-off. Keep the difference in hand when you close hold at the block's inputs.

Hand-off views
--------------

``make handoff`` writes each revision's views into a folder of its own and
reads each one back. The constraints come one file for each mode and corner.
Their port delays count from the block's clock pin, so each budget above has
the mean clock arrival of that corner added on an input and taken off on an
output. Use them with the timing model or the netlist of the same corner. The
timing models are for ``func``, and each carries the block's clock insertion
delay in its arcs.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - View
     - Base, ``build/handoff/base``
     - Multipath, ``build/handoff/multipath``
   * - Layout
     - ``handari_corr.gds``
     - ``handari_corr.gds``
   * - Abstract
     - ``handari_corr.lef``
     - ``handari_corr.lef``
   * - Netlist
     - ``handari_corr.v``
     - ``handari_corr.v``
   * - Parasitics, maximum RC at the slow corner and minimum at the fast
     - ``handari_corr_slow.spef``, ``handari_corr_fast.spef``
     - ``handari_corr_slow.spef``, ``handari_corr_fast.spef``
   * - Timing models, ``func``
     - ``handari_corr_slow.lib``, ``handari_corr_fast.lib``
     - ``handari_corr_slow.lib``, ``handari_corr_fast.lib``
   * - Constraints
     - ``handari_corr_func_slow.sdc``, ``handari_corr_func_fast.sdc``,
       ``handari_corr_shift_slow.sdc``, ``handari_corr_shift_fast.sdc``
     - The same four names

Power and clock gating
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Multipath
   * - Power on the workload, typical corner
     - 47.2 mW (run 25)
     - 47.9 mW (run 25)
   * - Static IR drop, VDD
     - 0.30% (run 25)
     - 0.27% (run 25)
   * - Static IR drop, VSS
     - 0.32% (run 25)
     - 0.42% (run 25)
   * - Flops behind a clock gate
     - 60.3%, 7,492 of 12,432 (run 25 netlist)
     - 59.2%, 7,492 of 12,657 (run 25 netlist)
   * - SLVT share of the standard cells
     - 0%, 9,389 LVT and 41,459 RVT (run 25 layout)
     - 0%, 13,679 LVT and 39,678 RVT (run 25 layout)

The power comes from the bench's workload run on the final netlist, with the
extracted parasitics, at the typical corner and 0.7 V. The macros have only a
typical timing view, and their Liberty power is taken with 1.5 mW added to
each of the 13 (19.5 mW in all), so the macro share of the power is an
assumption. The drop limit is 3% per rail. It was computed with ideal supplies
at all 64 pin shapes of each net, so the drop of your grid and bumps comes on
top.

The 7,492 gated flops are all on ``core_clk``, behind the 23 clock gates of the
RTL, which is 60.6% of that domain in the base (7,492 of 12,358) and 59.5% in
the multipath revision (7,492 of 12,583). The block has 27 clock gates, the 23
of the RTL and 4 clones. Each SRAM group's gate is cloned one level up the
clock tree, and the clone clocks that group's macros alone. The 74 flops on
``apb_pclk`` are not gated, and the clock pins of all 13 macros are.
``scripts/clock_gate_share.py`` counted them on the final netlists and leaves
the scan lockup latches out, since they are not flops, and the spare flops,
whose clocks are tied low. The SLVT share is from
``make vt-share``.

Revisions
---------

The block comes in two revisions with the same outline, pins, supply pins,
clocks, constraints and views. They do not differ at the ports. The multipath
revision adds a third 64-bit word to every report on the same report stream,
with the second path and the width of the earliest peak.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Base
     - Multipath
   * - Words in a report
     - 2, ``rpt_tlast`` on the second
     - 3, ``rpt_tlast`` on the third
   * - ID register (0x000)
     - 0x4843_3801, revision byte 0x01; 0x4843_3811 with metal fix 1
     - 0x4843_3802, revision byte 0x02; 0x4843_3812 with metal fix 1
   * - Views
     - ``build/handoff/base``, with metal fix 1 ``build/handoff/report_fix``
     - ``build/handoff/multipath``, with metal fix 1
       ``build/handoff/multipath_fix``
   * - Sign-off
     - SIGNOFF PASS, run 25, and with metal fix 1
     - SIGNOFF PASS, run 25, and with metal fix 1
   * - Utilization of the core
     - 52.37%, run 25
     - 54.26%, run 25
   * - Setup and hold slack
     - +26.8 ps and +12.0 ps, run 25, the same with metal fix 1
     - +24.8 ps and +11.7 ps, run 25, the same with metal fix 1

Software tells the revisions apart by the lower four bits of the revision
byte of the ID register.
Your report receiver must take ``rpt_tuser`` as the first word and
``rpt_tlast`` as the last, so that it reads either revision's reports.

Speed grade
-----------

The 1.25 GHz speed grade of the base, ``handari_corr_1250`` in sign-off, is
a new all-layer database that replaces the base in place. Its
outline, pins and pin order, supply pins, macro placement and power grid are
the base's; sign-off holds its ports, pin shapes and order, outline and the
M8, M9, V7 and V8 shapes to the base fix's final layout, and the project's
floorplan check holds its pins, macros, rows and grid to the frozen table. A
top built on the base's abstract takes the speed grade's abstract unchanged.
Its function is the base with metal fix 1, so the ID register reads
0x4843_3811, as the base fix does. Software cannot tell the two apart; the
part that carries the block tells them apart.

What differs from the base:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Base, release 1.5
     - Speed grade, release 1.5
   * - ``core_clk``
     - 1.125 GHz (888.9 ps)
     - 1.25 GHz (800 ps); ``apb_pclk`` 200 MHz and ``shift`` 100 MHz as the
       base
   * - Port budgets outside the block
     - ``smp_`` 320 ps, ``rep_`` and ``rpt_`` 445 ps, ``apb_`` 2.0 ns
     - the same outside; inside, ``smp_`` keeps 416 ps and ``rep_`` and
       ``rpt_`` 291 ps, 85 ps less than the base
   * - Constraints
     - ``constraints/func.sdc``, ``shift.sdc``
     - ``grade/func.sdc`` (800 ps and the figures derived from it) and the
       base's ``shift.sdc``
   * - Views
     - ``build/handoff/base``
     - ``build/handoff/grade``, the same file names, timing models and
       constraints written at 800 ps
   * - ``core_clk`` mean arrival at the registers, slow and fast
     - 237.5 and 140.6 ps
     - 288.4 and 157.4 ps
   * - ``apb_pclk`` mean arrival, slow and fast
     - 74.1 and 41.6 ps
     - 113.7 and 58.8 ps
   * - Setup and hold slack, sign-off
     - +26.8 ps and +12.0 ps
     - +29.0 ps and +13.5 ps
   * - Power on the workload, typical corner
     - 47.2 mW at 1.125 GHz
     - 50.5 mW at 1.25 GHz
   * - Leakage at the typical corner, macros included
     - 1.693 mW
     - 1.696 mW
   * - Static IR drop, worse rail
     - 0.32%
     - 0.36%
   * - LVT share of the standard cells, of their area; SLVT
     - 18.5%, 13.7%; none
     - 25.0%, 16.7%; none
   * - Hold buffers
     - 832
     - 620
   * - Lockup latches on scan links
     - 20
     - 53
   * - ID register (0x000)
     - 0x4843_3801; 0x4843_3811 with metal fix 1
     - 0x4843_3811

Take all of the speed grade's views from ``build/handoff/grade``, and balance
your tree to its mean arrival, which is 50.9 ps later than the base's at the
slow corner: a top built for the base must move its registers that exchange
data with the block. The speed grade's scan chains, lockup latches and
stitching come from the same scripts as the base's but from its own placement,
so its tester patterns are its own. Its metal fixes, if any, are made on its
own database with its spare cells, as section Spare cells and metal fixes
describes for the base.

Spare cells and metal fixes
---------------------------

The block carries groups of spare cells so that a late change can be made in
the metal layers alone. Each group holds two INVx1, two NAND2x1, two NOR2x1,
one AOI22x1, one OAI22x1, one XOR2x1, one BUFx4 and one SDFHx1, all RVT, with
its own tie-high and tie-low cell. NAND2 and OAI22 inputs are tied high and
every other input low, and the flop's clock is held low. The groups lie on a
16 um diamond lattice over every row outside the macros, so that no standard
cell is more than 20 um from a complete group (the farthest is 18.06 um on
the base and 17.82 um on the multipath revision). The base has 71 groups and the multipath revision 76, named
``spare_NNN_kind``. The spare flops are on no scan chain, and their cells are
held FIRM, so that your top's repair must not move or resize them. The gates
and tie cells are dont_touch in the block's database.

The revision byte of ID (bits 7:0 at 0x000) is read from eight pairs of tie
cells in ``u_sequencer/u_revision_cells``, fixed beside the ID read logic. Its
lower four bits give the revision (1 base, 2 multipath) and its upper four
bits the number of metal fixes made. A block with metal fix 1 reads 0x11 or
0x12, and software should take the lower four bits to tell the revisions
apart.

Metal fix 1 of both revisions is built on each revision's all-layer
database of the release. It changes the report of a cell whose pass overran (it then reports
no path), and the revision byte. It uses two spare cells beside the peak
search's ``found`` register, moves revision bit 4 from its tie-low to its
tie-high cell, and adds, removes, moves or resizes no cell. Its GDS differs
from the all-layer GDS on V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6, which are
the ten masks the fix needs, and on no layer below V1 (run 15). The ports,
pins, outline, clock tree and grid are unchanged, so your top takes the fix's
views in place of its revision's, with no change of its own.

To make the next metal fix:

#. Write the change as RTL, specification, model and testbench patches in a
   folder of ``eco/``, the RTL setting the revision cells' value to the next
   count (0x21 or 0x22), and see the new testbench cases fail on the old RTL.
#. Keep the change at the registers where the metal will make it, because
   sign-off's equivalence check compares the fixed netlist with the
   resynthesized RTL register by register.
#. Add make targets for the patched copies and a sign-off configuration with
   a frozen table, as ``eco/report_fix/`` and ``signoff/handari_corr_fix.toml``
   do for fix 1, and start the stage from the database of the last fix.
#. Run the fix stage (``tools/eco.mk``). It finds the changed registers by
   simulation, fits the smallest patch of spare cells, takes the nearest
   complete group, reroutes only the touched nets and fails if any cell is
   added, removed, moved or resized. ``make fix-gds-compare`` lists the masks
   that changed and fails if any layer below V1 did.

The derivation handles a change of up to three spare cells and two new sources
a register. A larger change needs the stage extended, or a new all-layer
database.

Estimates and open items
------------------------

The SRAM macros have only a typical timing view. The paths into and out of
them are timed from that view with 10% of derating at the slow and fast
corners, and their power with a fixed 1.5 mW added. The timing of those paths,
the power and the static drop are therefore estimates.

These items are open or were not checked for the base:

* The DRC deck of a sign-off run covers 54 of the die's 270 windows. Release
  1.2's base layout was judged in 200 windows (74.1%) in 21 draws and the
  multipath revision's in 202 (74.8%) in 19, and the speed grade's in 197
  (73.0%) in 16, with no judged marker; every window that a metal fix's
  rerouted nets cross was judged in the fix's own draws. Most of the windows
  left lie over the macros
  (``runs/drc_coverage.rst``).
* ASAP7 has no LVS deck. Sign-off traced the metal to the cells' pins instead.
* 269 of the 36,414 compare points of the RTL check rest on 20,000 random
  cycles rather than a proof.
* The mutant check passed with four survivors, which the testbench's notes
  explain.
* Capture in scan mode (``scan_mode`` 1, ``scan_en`` 0) is not a timed mode,
  and neither are changes of ``scan_en`` and ``scan_mode``.
* The timing models leave out path exceptions given with ``-through`` or
  ``-to``, so they may be tighter than the netlist. The maximum and minimum RC
  parasitics are equal, because the kit's extraction rules hold one model.
* The static drop of release 1.2 is 0.41% on VDD, against 0.19% in release
  1.1. It stays far below the 3% limit.
* Metal fix 1 changes the masks V1 to M6. A further fix that keeps more masks
  needs the tapped nets' old wires kept.
* No top level has been built, so the supply joining, the keep-outs and the
  views have not been tried against a top.

The same items stand for the multipath revision, with 267 of its 36,966
compare points resting on random cycles and 0.27% of drop on VDD against
release 1.1's 0.30%.
