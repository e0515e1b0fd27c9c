Handari-CORR specification
==========================

Handari-CORR is the positioning reference signal correlator bank of a 5G
handset modem. It correlates the received sample stream against the
sign-quantized time-domain replicas of up to 12 cells. For each cell it searches
a window of ``LANES`` delays, 56 in this revision, under three frequency
hypotheses, and reports the earliest path to 1/16 sample. The network's
assistance data predicts each cell's delay to within that window.

The block is one flat level, ``handari_corr``, in ASAP7 at 1.125 GHz, with 13
SRAM macros. Its ports, registers and reports are in the interface
description. This page covers the function exactly, then the architecture,
clocking, budgets and floorplan.

The approach follows the time-domain synchronization correlator of *A
Low-Power Low-Cost Design of Primary Synchronization Signal Detection* (IEEE
Transactions on VLSI Systems, 2012), sections III and IV: coarse quantization
of one operand turns the multiplications of the matched filter into additions,
and frequency-offset hypotheses are tested on partial correlations. Here the
replica, not the sample, is quantized to its signs, and the hypotheses rotate
segment sums in a time-shared complex multiplier.

Function
--------

The function below is exact: the reference model computes it bit for bit, and
every report field follows from it. All divisions are floor divisions and all
right shifts are arithmetic.

Correlation
~~~~~~~~~~~

A pass of cell ``c`` in a symbol with base sample ``B`` and window start ``W``
correlates sample ``x[B + W + d + n]`` with replica sample ``r[n]`` for every
lane ``d`` from 0 to ``LANES`` - 1 and every ``n`` from 0 to 2,047. With the
clamped sample ``x = I + jQ`` and the replica ``r = a + jb`` (``a`` and ``b``
are +1, or -1 where the sign bit is 1), the product with the conjugate replica
is::

    x * conj(r) = (a*I + b*Q) + j*(a*Q - b*I)

Each term is plus or minus ``s = I + Q`` or ``t = I - Q``, so a lane only adds
or subtracts. The 2,048 samples form 8 segments of 256. Segment ``k`` of lane
``d`` sums its products into ``S[d][k]``, whose real and imaginary parts are at
most 256 x 254 = 65,024 in magnitude and fit 17 bits.

Frequency hypotheses
~~~~~~~~~~~~~~~~~~~~

Hypothesis ``h`` (0, 1 or 2) stands for a frequency offset of ``(h - 1)``
steps. With the cell's STEP in 1/1024 turn per segment, segment ``k`` is
rotated by the phase::

    p = ((h - 1) * k * STEP) mod 1024

The phasor comes from two tables of 1,024 entries, each 12 bits signed::

    COS[p] = floor(2047 * cos(2*pi*p/1024) + 0.5)
    SIN[p] = floor(2047 * sin(2*pi*p/1024) + 0.5)

The rotated segment sum is::

    R_re = (S_re * COS[p] + S_im * SIN[p]) >> 11
    R_im = (S_im * COS[p] - S_re * SIN[p]) >> 11

The coherent sum of lane ``d`` under hypothesis ``h`` is the sum of ``R`` over
the 8 segments. Each part is at most 8 x 129,985 in magnitude, so 24 bits hold
it with room.

Power and noncoherent sums
~~~~~~~~~~~~~~~~~~~~~~~~~~

The power of a coherent sum ``C`` is::

    P = min((C_re^2 + C_im^2) >> PSHIFT, 2^21 - 1)

The first pass of a cell to complete in a measurement stores ``N = P`` for each
lane and hypothesis. Each later pass of that measurement stores
``N = min(N + P, 2^21 - 1)``. A power or a sum that reaches the limit sets the
cell's saturated flag. PSHIFT comes from the measurement's active set.

Noise floor and earliest peak
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The search of a cell takes, for each lane ``d``, the largest of its three sums,
``M[d]``, and its hypothesis, the lowest ``h`` with that value. Then::

    total = sum of M[d] over all lanes
    low   = lanes with LANES * M[d] <= 2 * total
    floor = (sum of M[d] over low) / (number of lanes in low)
    level = (floor * THRESHOLD) >> 4

A strong path lies above twice the mean, so it does not raise the floor. The
set ``low`` is never empty, since the smallest ``M[d]`` is at most the mean.

The earliest peak is the smallest ``d`` with ``M[d] > level`` that is a local
maximum: ``d`` is 0 or ``M[d] > M[d - 1]``, and ``d`` is ``LANES`` - 1 or
``M[d] >= M[d + 1]``. On a flat top the first lane of the top is taken. If no
lane qualifies, the report has ``no_path`` set and carries the floor.

Interpolation
~~~~~~~~~~~~~

A peak at lane 0 or ``LANES`` - 1 has no neighbour on one side. It is reported
at offset 0 with the ``edge`` flag. Otherwise, with ``A = M[d] - M[d - 1]``
(greater than 0) and ``Bn = M[d] - M[d + 1]`` (0 or more), the parabola through
the three points peaks at ``(A - Bn) / (2 (A + Bn))`` samples. In 1/16 sample,
rounded half away from zero::

    offset = sign(A - Bn) * ((16 * |A - Bn| + (A + Bn)) / (2 * (A + Bn)))
    delay  = 16 * (W + d) + offset

The offset lies between -8 and 8. The denominator is never 0, because ``A`` is
greater than 0 at every peak the search can choose.

Architecture
------------

Data flows from the sample ring on the west edge through the lane array in the
centre to the Doppler combiner, the noncoherent store and the peak search on
the east side. The pass sequencer and the APB bridge sit under the north edge.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``sample_ring``
     - Registers the sample port, clamps, counts samples and strobes, gathers 4
       samples into a word, writes the ring, reads one word every 4 cycles
       during a pass, forms ``s`` and ``t``
   * - ``replica_store``
     - Takes the replica stream through a two-beat skid buffer, keeps the slots'
       loaded bits and tags, reads one word every 32 cycles during a pass
   * - ``lane_array``
     - Broadcast register tree for the replica bits and lane control, the
       ``s``/``t`` delay line, ``LANES`` correlator lanes, the segment-sum
       shift chain
   * - ``correlator_lane``
     - Two 17-bit accumulators that add or subtract ``s`` or ``t`` as the
       replica bits select. Every 256th sample the sums move to a shadow pair,
       and the accumulators restart without a bubble
   * - ``doppler_combiner``
     - Phasor generator, one pipelined complex multiplier used three times for
       each lane sum, read-modify-write of the coherent sums, power of the
       final sums
   * - ``noncoherent_store``
     - Saturating add of the powers over the symbols of a measurement, and the
       search's reads
   * - ``peak_search``
     - Noise floor, earliest local maximum, interpolation by a sequential
       divider, report FIFO and report stream
   * - ``pass_sequencer``
     - Cell registers, four measurement records with an active set each, the
       symbol queue, each cell's bookkeeping, pass and search scheduling,
       status, counters and the pass-cycle counter
   * - ``apb_bridge``
     - APB slave on ``apb_pclk``, four-phase request and acknowledge into the
       core domain
   * - Wrappers
     - ``clock_gate``, ``sync_2ff``, ``reset_sync``, ``sram_256x64``,
       ``regfile_128x64``

Pass timing
~~~~~~~~~~~

A pass is ``LANES`` preload cycles and 2,048 compute cycles, 2,104 in all. The
lane array sees one sample (9 bits each of ``s`` and ``t``) and one replica
sample per cycle. Both reach the lanes through register stages of equal depth,
so every lane sees its sample and its replica sample in the same cycle. The
reads for the next pass are issued as the current pass's last reads leave, so
passes run back to back, and 12 passes take 12 x 2,104 = 25,248 of the about
40,140 cycles of a 30 kHz symbol (2,192 samples at 61.44 Msps).

The shadow chain moves one lane's segment sum toward the combiner every 3
cycles, so a segment's 3 x ``LANES`` = 168 rotations finish well within the
next segment's 256 cycles. After the eighth segment the combiner computes the
power straight from the final coherent sum. The last noncoherent write of a
pass comes 3 x ``LANES`` + 14 = 182 cycles after its last accumulate cycle, and
a search of the cell starts after it.

Scheduling
~~~~~~~~~~

The sequencer keeps a queue of four symbols: the one whose passes have begun
and three that wait. Each entry holds the symbol's base, tag, last-symbol flag
and the record of its measurement. At the nominal rate a symbol waits at most
(4,095 + 2,102) / 2,192 = 2.83 symbol periods for the samples of its first pass,
and the previous symbol's passes end at most 2.46 periods after its strobe, so
at most two earlier symbols wait at any strobe and the queue never drops one.
A strobe that finds three symbols waiting, or the symbol in process and three
waiting, is dropped, and its enabled cells count skipped passes.

A record is taken at each measurement start and freed once the measurement's
last search has been requested and none of its symbols is queued or still to be
claimed. It holds the measurement number, two flags for symbols dropped whole
and an active set of 377 flops: each cell's window, step, threshold and enable,
and PSHIFT. The set's clock gate opens in the cycle that the record is taken,
so the set keeps the registers as they stood at the measurement's start, and
every one of up to four measurements in flight runs with its own. A
measurement that starts while all four records are taken is not processed. At
the nominal rate a measurement of one symbol leaves flight at most about 3.5
symbol periods after its start, before the fourth start after it, so no start
finds the records taken.

Each cell's pass count and its skipped, overrun and last-pass flags are kept
once, with the record they belong to. They are owed to the search from the
cell's first pass or skip in a measurement until that search is requested, and a
later measurement's first pass or skip of the cell waits for it. Searches are
requested in measurement and cell order as long as the peak search's four-entry
queue has room. A request with data waits in the queue for the writes of the
passes of its cell that were in flight when it arrived, so a later pass of the
cell never holds it. The peak search tracks the passes in flight from the
sequencer's launch to the store's last write; two entries suffice, because
passes start at least 2,104 cycles apart and finish their writes about 2,290
cycles after their launch.

A requested search has read the cell's sums before a later pass of the cell
touches them. That pass reads or writes the sums first 2,121 cycles after it
starts. By then the four searches in the queue have ended: they wait at most
182 cycles for the writes of the passes started before them, take at most 249
cycles each and lose at most 2 x ``LANES`` cycles to the one pass whose writes
fall among them, 1,290 cycles in all (1,810 in the multipath revision, with
379 cycles a search).

Memories
~~~~~~~~

All memories are ASAP7 example macros with one typical timing view. Read data
is valid only in the cycle after an enabled read, so every wrapper registers it
at once.

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 54

   * - Group
     - Macro
     - Count
     - Address map
   * - Sample ring
     - ``fakeram_256x64``
     - 4
     - Ring word ``w`` (samples ``4w`` to ``4w + 3``, sample ``4w + i`` in bits
       ``16i + 15`` to ``16i``) is in macro ``w mod 4`` at address ``w / 4``
   * - Replica store
     - ``fakeram_256x64``
     - 3
     - Word ``v`` of cell ``c`` is in macro ``c / 4`` at address
       ``64 (c mod 4) + v``
   * - Coherent sums
     - ``fakeregfile_128x64``
     - 2
     - Lane ``d`` under hypothesis ``h`` is in register file ``d mod 2`` at
       address ``h LANES / 2 + d / 2``, real part in bits 23:0 and imaginary
       part in bits 47:24; 84 of 128 words used
   * - Noncoherent sums
     - ``fakeram_256x64``
     - 4
     - Lane ``d`` of cell ``c`` is in macro ``d mod 4`` at address
       ``c LANES / 4 + d / 4``, hypothesis ``h`` in bits ``21h + 20`` to ``21h``;
       168 of 256 words used

Each macro is modelled by the project's own model of its pins, and is a black
box for DRC and LVS.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 45

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 0.888889 ns (1.125 GHz)
     - Everything but the APB slave
   * - ``apb_pclk``
     - ``apb_pclk``
     - 5.0 ns (200 MHz)
     - ``apb_bridge``, asynchronous to ``core_clk``

Each reset port feeds a ``reset_sync`` of two flops that assert asynchronously
and release on the clock. These are the only flops with an asynchronous reset.
Three plain flops follow it, so that every synchronous reset and every clock
gate enable sees a reset that changes only at a clock edge. The logic takes its
reset from the second of them. The port handshake registers take theirs from
the first or the third, whichever is asserted, so they enter reset one cycle
before the logic behind them and leave it one cycle after. In ``scan_mode`` each
``reset_sync`` passes its reset port straight to its output, bypassing its two
flops. The three plain flops still follow, so each domain enters reset at the
next clock edge and leaves it two edges earlier than in functional mode.

Every other flop resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. Every clock gate's enable includes the domain reset, so
gated flops see it.

The crossings are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Crossing
     - Scheme
   * - APB request, ``apb_pclk`` to ``core_clk``
     - Level, two-flop synchronizer without a reset. Address, data and
       direction are held stable from before the request rises until the
       acknowledge is seen
   * - Acknowledge, ``core_clk`` to ``apb_pclk``
     - Level, two-flop synchronizer. The acknowledge stays high through a core
       reset until the request is seen low. Read data and error are held stable
       from before the acknowledge rises until the request falls
   * - Core reset state, ``core_clk`` to ``apb_pclk``
     - Two-flop synchronizer
   * - ``core_rst_n``, ``apb_presetn``
     - ``reset_sync``

An access that the core acknowledged before a core reset therefore completes
normally, even while the core is still in reset. After the core domain leaves
reset it keeps a flag that refuses the APB request until it has seen the request
low once. A request that the core had not acknowledged when the reset began is
then acknowledged with an error and not carried out, so the access cannot both
fail and take effect. The read data and error registers load only when the core
answers a request or refuses one that it has not acknowledged.

Scan and clock gating
---------------------

Scan is full: every flop but the reset synchronizer's is replaced by a scan
flop after the floorplan. There are 16 chains, 15 on ``core_clk`` of about
equal length and one on ``apb_pclk``. No chain mixes clocks or ends on a
synchronizer's first stage. The scan ports stand in the RTL, ``scan_out`` tied
low, and are listed as inserted. ASAP7's scan flop has only an inverted output,
which the stitching allows for.

The chains follow the clock tree, so that a shift link joins two flops whose
clocks share as much of the tree as possible. After a first global placement
they run through the flops of each clock gate in turn, which keeps each gate's
flops together for the tree builder. Once the tree is built, each clock's flops
are ordered depth first along it, nearest branch first, and the order is cut
into the chains. A link between two leaf nets whose hold slack stays under the
repair margin plus 5 ps takes a lockup latch (``DLLx1``, open while the
launching flop's clock is low, named ``scan_lockup_N``), so that the capturing
flop sees the data half a cycle later. A latch does not count as a chain
position and does not invert.

Clock gates (ICG cells with the test enable on ``scan_en``) gate the lane
accumulators and the delay line while no pass runs, the shift chain while
neither a pass nor its drain runs, each SRAM group while idle, and the cell
registers between writes.

Modes
~~~~~

The mode ``func`` times both clocks at their periods. In ``shift``, both clocks
run at 10 ns, ``scan_en`` and ``scan_mode`` are 1, and only chain paths are
timed. The flow's own constraints leave ``scan_en`` free, so that repair sees
the shift paths that the clock gates' test enable would otherwise hide.

Timing budgets
--------------

The block is one flat level, so its timing is the flat timing: the sign-off run
times the whole layout at once, and no level's budget stands between units.
Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on
cells and nets, 10% on the macros, whose only view is typical, and an
uncertainty of 27 ps for setup and 8 ps for hold. A register-to-register path
therefore has::

    (888.9 - 27) / 1.05 = 821 ps

for clock-to-output, logic and setup. A 17-bit prefix adder with its select
takes about 520 ps of that in RVT, and a ripple adder about 1,000 ps, so the
lane loop uses a prefix adder.

Port budgets count from the mean clock arrival at the registers. Every input
is driven by ``BUFx2_ASAP7_75t_R`` and every output sees 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Interface
     - Outside delay
     - Left inside, setup
     - Edge
   * - ``smp_``
     - 320 ps
     - 501 ps
     - West
   * - ``rep_``, ``rpt_``
     - 445 ps
     - 376 ps
     - East
   * - ``apb_``
     - 2.0 ns of 5.0 ns
     - 2,736 ps
     - North
   * - ``scan_`` (``shift``)
     - 40% of 10 ns
     - 5,498 ps
     - North

The inside figure is ``(period - 27) / 1.05 - outside delay``. Every port is
registered next to its pin, so the inside path is one buffer and the wire to
the pin.

The SRAMs need 50 ps of input hold at every corner, against about 40 ps of
clock-to-output and one gate in the registers that write them. Their clock pins
are taken off the net before the tree is built and tapped back after it through
a branch of their own, a buffer beside the group's clock gate and one beside
each macro. Tapped at the gate's output, most macros were clocked 14 to 35 ps
after the registers' mean arrival, because they lie 30 to 100 um from their
gate. Each group's gate is therefore cloned one level up the tree, beside the
buffer that feeds it, and the clone, with the same enable and test enable,
clocks the macros alone. Hold repair covers what remains at the macro inputs,
mostly the register files' write data, whose input setup slack leaves no room
to clock them earlier still.

Lane count
----------

``LANES`` sets the window width, the preload and the memory depths, and it
moves the block's size most. It is a multiple of 4 from 48 to 80, because the
noncoherent map divides it by 4, and it was set once, from the first synthesis
at the specification's clock, to come nearest the planned 47,000 cells. The
synthesis used the flow's own script at SS with LVT and RVT cells and every
register kept. The areas leave out the 8,118 um2 that the macros' Liberty
gives.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - ``LANES``
     - Cells
     - Registers
     - Standard-cell area
   * - 52
     - 46,301
     - 11,144
     - 6,905 um2
   * - 56
     - 47,292
     - 11,508
     - 7,100 um2
   * - 64
     - 50,533
     - 12,245
     - 7,531 um2

``LANES`` is 56. A symbol's twelve passes then take 12 x 2,104 = 25,248
cycles, inside the throughput goal of 25,344.

Area, outline and utilization
-----------------------------

Utilization is the area of the standard cells in the routed DEF (logic,
sequential, buffers, clock tree, tie and tap cells; not filler or decap) over
the core area less the macros' footprints. A project script measures it. It is
not the sign-off report's utilisation figure, which counts the macros.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - Macro area
     - 11 x 702.2 + 2 x 280.9 = 8,286 um2
   * - Standard-cell area, synthesized, base
     - 7,100 um2 at 56 lanes, 7,950 um2 with scan flops
   * - Standard-cell area, routed, base
     - 8,701 um2, with 3,310 hold buffers and the clock tree
   * - Core
     - 8,286 + 8,701 / 0.52 = 25,018 um2, frozen at 173.286 x 144.18 um
       (24,984 um2, 1.20:1)
   * - Die
     - core plus 2.16 um for pins on every side, 177.606 x 148.5 um
       (26,375 um2)
   * - Utilization, base
     - 52% (51.5 to 52.4) when the outline was sized, 52.4% at most since
       release 1.1
   * - Utilization, multipath revision
     - 56.0% at most, in the same outline

At 8.5% more cells, 52% and 56% meet only if the second revision's area grows
by 7.7% or less, so its increment was measured by a trial synthesis before the
outline was frozen: it is 1.74%, which puts the multipath revision at about
52.9% in the base's core. The outline was then fixed from the routed area of a
full pass, and it holds for both revisions.

Floorplan
---------

The four sample-ring macros sit on the west edge in two columns that face each
other. The outer column is mirrored so that its pins face east, the inner one
is not, so its pins face west, and the ring controller sits between them. The
three replica macros sit on the east edge, two in a column and the third beside
them, pins facing west, leaving room on the edge for the ``rep_`` and ``rpt_``
pins. The lane array fills the centre as one placement region sized for about
65% local density, with the delay-line head on its west side and the shift-chain
end on its east side beside the combiner. The coherent register files sit east
of the lane array beside the combiner. The noncoherent macros sit along the
south edge toward the east, with the peak search between them and the ``rpt_``
pins. The sequencer and APB bridge sit under the north edge.

Macros sit flush with the core edge, because rows under 14 um beside a macro
get no tap and sign-off wants a tap within 30 um. Facing macro edges are at
least 18 um apart, so that every channel row is long enough for taps.

Pins are grouped by interface: ``smp_`` on the west edge, ``rep_`` and ``rpt_``
on the east edge, and APB, clocks, resets and scan on the north edge. The
macros block M1 to M4, so west and east pins are on M6. North pins may use M5
or M7, and the pin placer put all 119 on M5.

Spare cells
~~~~~~~~~~~

Spare cells let you make a metal-only fix: a new gate, a split fanout or a new
flop is taken from a spare group near the logic it changes, and only the wiring
layers are redrawn. Every group contains the cells in the table below, all RVT
and named ``spare_NNN_kind``. RVT is used because the spares sit idle until a
fix, and they then leak less than LVT, and because most of the design's logic
is RVT.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Cell
     - Count
     - Use
   * - ``INVx1``
     - 2
     - Inverting a term or a flop's output
   * - ``NAND2x1``
     - 2
     - A gate on a register's next state, such as a new enable or condition
   * - ``NOR2x1``
     - 2
     - As NAND2, for terms of the other polarity
   * - ``AOI22x1``
     - 1
     - A two-way select or a set-clear term in one cell
   * - ``OAI22x1``
     - 1
     - As AOI22, for the other polarity
   * - ``XOR2x1``
     - 1
     - Inverting a bit under control, or a parity or compare term
   * - ``BUFx4``
     - 1
     - Splitting a fanout or driving a long new wire
   * - ``SDFHx1``
     - 1
     - A new flop, for example to retime or to hold a state
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - The group's own constants

Every input is tied to the group's own tie cells: the NAND2 and OAI22 inputs
high, all others low, so that a fix can take a constant of either value from
the group. The flop's clock, data, scan enable and scan input are tied low. A
group is 2.7 x 0.54 um, two rows of 50 sites each, with 1.46 um2 of cells.

Groups are placed over the whole core outside the macros and their halos, so
that every standard cell lies within 20 um (Manhattan) of every cell of a
complete group. They are placed on a diamond lattice of 16 um pitch, which
puts every row within 16 um of a lattice point and leaves 4 um for the group's
own extent and for legalization. Where a lattice point falls on a macro, the
group moves to the nearest free row. Groups are added where macros and the
lane region leave rows uncovered, and a group that the others already cover is
dropped. Inside the lane region a group joins the region's placement group.

The groups are created after the last global placement, because the
timing-driven placement re-places every unfixed cell and removes unloaded
buffers. Detailed placement legalizes them with the other cells, and they are
then held FIRM, so that the clock tree, repair, global routing and filler
leave them where they are. The gates, the tie cells and the tie nets are
dont_touch, so that repair neither sizes nor removes them. The flops are not,
because the clock tree builder stops on a dont_touch flop.

Spare flops are on no scan chain. The scan stitching, the placement's
constraint check, the floorplan check's chain count, the scan shift check and
the clock-gate share leave ``spare_*`` out by name, and the hold-buffer count
leaves out the spare buffers. A spare flop that a fix puts to use must be
added to a chain and to these checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Spare cells
     - Base
     - Multipath revision
   * - Complete groups
     - 71
     - 75
   * - Cells, share of placed cells
     - 923, 1.78% of 51,814
     - 975, 1.84% of 53,113
   * - Area, utilization points
     - 103.5 um2, 0.62 points
     - 109.3 um2, 0.65 points
   * - Farthest cell from a complete group
     - 17.95 um
     - 17.95 um

The figures are from release run 16, counted by the floorplan check on the
final DEF. Physical cells (taps and filler) are
not counted as placed cells and need no spare nearby. With the spares, the
base routes at 51.59% and the multipath revision at 52.46%.

Revision cells
~~~~~~~~~~~~~~

The revision field of the ID register is read from eight pairs of tie cells,
one tie-high and one tie-low cell a bit, in ``u_sequencer/u_revision_cells``.
One cell of each pair drives the bit and the other is unloaded, so that a metal
fix can change a bit by moving its net to the other cell. The pairs and their
nets are dont_touch from the start of the floorplan, before the tie fanout
repair, which would otherwise give the load a tie cell of its own. Each pair
is placed side by side at the centroid of its bit's loads in the ID read logic,
legalized and held FIRM. The floorplan check requires both cells of each pair
to be fixed and within 10 um of the centroid of the bit's loads.

Power grid
----------

The rails are M1 and M2 followpins. Straps run on M9 only, vertically, 0.35 um
wide, one of each net every 2.7 um and 1 um apart, and they are the block's
supply pins. The rails reach them through via stacks two cuts wide at every
crossing, and M3 to M8 carry only those stacks, so that M1 to M7 stay free for
signals. M8 takes no straps, because the rule deck wants 1 um of space beside
any M8 edge longer than 1 um, and the stacks of both nets pass M8 every
0.27 um. The macros' M4 supply stripes are stacked up to every M9 strap that
crosses them, at least three of each net on each macro. The platform gives M8
and M9 no resistance, so the flow sets them to the extraction rules' values.
The static drop is held to 3% per rail with every macro taken at 1.5 mW.

RTL freeze
----------

The RTL is frozen at the revision whose routed area fixed the outline. A later
change to the RTL needs a reason from a report, a review or a failing test, and
the multipath revision changes it only through its own patch set.

Releases
--------

Release 1.0 signed off both revisions in the frozen outline (run 11). Release
1.1 keeps its RTL, function, outline, pins, macro placement and power grid, and
removes most of its hold buffers at their causes: the scan chains follow the
clock tree (section Scan and clock gating), and the SRAM groups are clocked
from a clone of their gate one level up the tree (section Timing budgets). Both
revisions place their pins from a table generated from release 1.0's placed
base, and every build is compared with that table and with 1.0's macro origins,
orientations, rows and grid.

Release 1.1 has targets of its own, set against release 1.0's figures for each
revision. Hold buffers are counted by the project's hold-buffer script on the
routed DEF, scan shift being the class of buffers nearest an SI pin. Timing is
the worst over both modes and all corners in sign-off.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Base, 1.0
     - Base, 1.1 target
     - Multipath, 1.0
     - Multipath, 1.1 target
   * - Hold buffers
     - 3,814
     - 1,907 at most
     - 3,677
     - 1,838 at most
   * - Hold buffers on scan shift
     - 2,551
     - 400 at most
     - 2,653
     - 400 at most
   * - Worst hold slack
     - +9.0 ps
     - +9.0 ps at least
     - +9.2 ps
     - +9.0 ps at least
   * - Worst setup slack
     - +20.7 ps
     - +15 ps at least
     - +21.9 ps
     - +15 ps at least
   * - Utilization, project definition
     - 52.39%
     - below 52.39%
     - 53.14%
     - below 53.14%
   * - Power on the workload
     - 47.8 mW
     - below 47.8 mW
     - 48.6 mW
     - below 48.6 mW

Every other target's figure must be no worse than release 1.0's. The figures
that release 1.1 reached are in the README and in the record of its release
run.

Release 1.2 keeps release 1.1's outline, pins, macro placement, power grid,
clocks, modes, scan stitching and cloned SRAM clock gates, and adds what a late
change needs to be made in metal alone. Groups of spare cells are spread over
the core (section Floorplan), and the eight bits of ID's revision field are
driven by tie cells of their own in the wrapper ``revision_cells``, so that
synthesis cannot fold the constant into the APB read logic and a metal change
can set any bit. The upper four bits of the field count metal fixes, and the
lower four give the revision (0x01 base, 0x02 multipath).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Base, 1.1
     - Base, 1.2 target
     - Multipath, 1.1
     - Multipath, 1.2 target
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS under the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS under the release bars
   * - Utilization, project definition, spares included in 1.2
     - 51.15%
     - 52% at most
     - 51.88%
     - 56% at most
   * - Worst setup slack, every mode and corner
     - +40.7 ps
     - +15 ps at least
     - +23.9 ps
     - +15 ps at least
   * - Worst hold slack, every mode and corner
     - +9.8 ps
     - +9.0 ps at least
     - +9.9 ps
     - +9.0 ps at least
   * - Hold buffers
     - 838
     - 1,000 at most
     - 866
     - 1,000 at most

Release 1.1's figures are from its release run (run 13). Every other figure
is reported beside release 1.1's. The first metal fix is built on each
revision's all-layer database of the current release. It changes the report of a cell
whose ``overrun`` flag is set, which then reports no path, and sets the
revision field to 0x11 on the base and 0x12 on the multipath revision. Its
function is a patch set for each revision in ``eco/report_fix/``, whose
specification part describes the change in the patched copy. The fix is made
on the routed database by a scripted stage that uses spare cells alone and
changes no layer below V1. Each fix has a sign-off configuration of its own
with the specification's limits, a frozen table that holds the cells, the
layers below V1, the clock tree, ports, pins, outline and the grid's upper
layers, and the same setup and hold targets as the all-layer revisions.

Release 1.3 adds the 1.25 GHz speed grade of the base (section Speed grade)
and keeps release 1.2's four configurations as they are: their RTL, patches,
scripts and settings, and so their final layouts. The speed grade's targets
stand beside release 1.2's base and base fix, whose figures are from run 17.
Timing is the worst over both modes and all corners in sign-off.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Base, 1.2
     - Base fix 1, 1.2
     - Speed grade, 1.3 target
   * - Core clock
     - 1.125 GHz
     - 1.125 GHz
     - 1.25 GHz
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS of ``handari_corr_1250`` under the release bars
   * - Worst setup slack
     - +27.9 ps
     - +27.9 ps
     - +10 ps at least
   * - Worst hold slack
     - +10.7 ps
     - +10.7 ps
     - +9.0 ps at least
   * - Hold buffers
     - 851
     - 851
     - 1,000 at most
   * - SLVT share of standard cells
     - 0%
     - 0%
     - 35% at most, with the SLVT, LVT and RVT shares of cells and of cell
       area
   * - Utilization, project definition, spares included
     - 51.59%
     - 51.59%
     - 52% at most, the base's figure; no layout above 56%
   * - Static drop per rail
     - 0.41% VDD, 0.36% VSS
     - 0.41% VDD, 0.36% VSS
     - 3% at most, at 1.25 GHz
   * - ``symbol_cycles``
     - 25,248
     - 25,248
     - exactly 25,248, as the locked cases check
   * - Leakage at the typical corner, and power on the workload
     - 1.694 mW, 47.7 mW
     - 1.694 mW, 47.7 mW
     - reported beside the base's
   * - ID
     - 0x01
     - 0x11
     - 0x11

The speed grade is the base function, so its utilization target is the
base's 52%: LVT and SLVT cells have RVT's footprints, so a swap of threshold
voltage costs no area, while sizing and buffering do. Every other figure is
reported beside the base's. A target that three different attempts miss is
listed with its best figure and cause, and the rest goes on.

Release 1.4 changes the core RTL that all five configurations share: the
symbol queue, the measurement records and shared active sets, the search
request queue and the APB bridge's acknowledge (sections Scheduling and Clocks
and resets). Function, registers, ports, pins, outline, macro placement, power
grid, constraints and scan and clock-tree scripts stay as they were. The base,
the multipath revision and the speed grade are new all-layer databases, and
metal fix 1 is made again on each revision's new database. The speed grade
takes global placement draw 2, because its first draw overflowed in global
routing, and the multipath revision draw 4, because its first draw needed
1,033 hold buffers (run 22). ID keeps its values, 0x01, 0x02, 0x11, 0x12 and 0x11. The
targets are release 1.2's and 1.3's, for each configuration:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base, multipath revision and their fixes
     - Speed grade
   * - Sign-off
     - SIGNOFF PASS under the release bars
     - SIGNOFF PASS under the release bars
   * - Worst setup slack, every mode and corner
     - +15 ps at least
     - +10 ps at least, at 1.25 GHz
   * - Worst hold slack, every mode and corner
     - +9.0 ps at least
     - +9.0 ps at least
   * - Hold buffers
     - 1,000 at most
     - 1,000 at most
   * - Utilization, project definition, spares included
     - 52% at most for the base, 56% for the multipath revision
     - 52% at most
   * - SLVT share of standard cells
     - 35% at most
     - 35% at most
   * - Static drop per rail
     - 3% at most
     - 3% at most
   * - ``symbol_cycles``
     - exactly 25,248
     - exactly 25,248

Release 1.5 changes the pass sequencer that all five configurations share: the
symbol queue holds four symbols, and each of the four measurement records has
its own active set (section Scheduling). Function, registers, ports, pins,
outline, macro placement, power grid, constraints and scan and clock-tree
scripts stay as they were. The base, the multipath revision and the speed grade
are new all-layer databases, and metal fix 1 is made again on each revision's
new database. ID keeps its values. The targets are release 1.4's.

The two added sets hold 754 flops, and with the queue's fourth entry the block
has 776 more registers than release 1.4, about 1.7 points of utilization in
the frozen core once they are scan flops. The base and the speed grade,
whose target is 52%, therefore miss it in release 1.5, at 52.37% and 53.99%
(run 25; run 24 gives the trials). The layout settings change as follows, from the trials of run 24 and the
release run:

- Synthesis runs at high effort in every configuration. It left the base 0.4
  points below the default effort.
- Hold repair may use the RVT delay cells HB1xp67 to HB4xp67 in every
  configuration, as in the speed grade, because the sets' copy paths added
  hundreds of hold buffers without them.
- The base takes global placement draw 2. The multipath revision takes draw 2,
  frees the M6 reserve over both noncoherent pairs and routes globally for up
  to 100 rounds, as the speed grade does, because its draw 4 overflowed there.
- The speed grade's hold repair keeps 14 ps, 2 ps more than the base, because
  release 1.4 ended 0.1 ps short of its hold target.
- The search that keeps synchronizer first stages off a chain's end counts
  logic cells alone, because repair after the tree put buffers between the
  APB bridge's acknowledge flop and its synchronizer, and the base's APB chain
  ended on that first stage (run 25).

Speed grade
-----------

The 1.25 GHz speed grade is a new all-layer database of the base at a core
period of 800 ps, and a drop-in replacement for the base: the same ports, pins
and pin order, outline, macro placement and power grid, built by the same
floorplan, scan, clock-tree, spare and revision-cell scripts. Its settings and
constraints are in ``grade/``, and make builds it in a copy of its own
(``make grade-X``), so that release 1.2's configurations and their layouts do
not change.

Its RTL is the base fix's, the checkout with ``eco/report_fix/base/`` applied,
so ID reads 0x11 and every test of the base fix applies to it. A new
all-layer database would not ship a fault that metal already fixes in the
base. The speed grade and the base fix are the same function with the same ID;
they are told apart outside the block, by the part that carries each.

Budgets at 800 ps
~~~~~~~~~~~~~~~~~

The budgets are derived as in section Timing budgets, with the period of
800 ps and the same uncertainty, OCV and macro derates:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Path
     - Budget
     - At 1.125 GHz
   * - Register to register
     - (800 - 27) / 1.05 = 736 ps
     - 821 ps
   * - From an SRAM or register-file output, after its clock-to-output of
       218 ps
     - (773 - 1.10 x 218) / 1.05 = 508 ps
     - 593 ps
   * - Into an SRAM or register file
     - 736 - 1.10 x 50 = 681 ps, less the lead of the macro's clock over the
       launching register's
     - 766 ps
   * - ``smp_`` inside
     - 736 - 320 = 416 ps
     - 501 ps
   * - ``rep_`` and ``rpt_`` inside
     - 736 - 445 = 291 ps
     - 376 ps
   * - ``apb_`` inside, and ``scan_`` in ``shift``
     - unchanged, 2,736 ps and 5,498 ps
     - the same

The functional constraints hold the period and the figures derived from it,
so the speed grade has its own, ``grade/func.sdc``: the base's, with the core
period at 800 ps, 320 ps (40% of the period) on the scan, reset and
shift-enable inputs, 1,600 ps (two periods) on the core reset and 800 ps on
each clock-domain crossing. ``grade/flow.sdc`` is the layout's, as the base's
``constraints/flow.sdc``; it also drops the setup check from the free shift
enable, launched on ``core_clk``, into the APB clock's flops, a path that
exists in neither sign-off mode. The shift mode's constraints are the base's.

Plan
~~~~

Release 1.2's routed base, timed at these constraints (run 18), missed on 756
endpoints, by at most 66.9 ps, all of them register to register: 517 in the
lane loop (through a lane's 17-bit adder into its accumulator or shadow
register), 78 in the peak search, 119 in the combiner, 10 in the noncoherent
store, 29 in the sequencer and one in the sample ring, and two from the
``rpt_tready`` port into the search (-13.0 ps). No SRAM or register-file
input or output, clock-gate enable, broadcast or delay-line endpoint missed.
The register files' write pins kept +32.7 ps and the SRAM inputs +11.1 ps on
release 1.2's tree, so the miss of about 68 ps foretold from release 1.1's
figures does not occur there.

The misses are 5 to 9% of the budget, within what LVT gives over RVT on paths
of this depth, so the plan changes no RTL and gives every failing path the
same fix: faster cells.

- Synthesis builds against 800 ps at high effort, with the slow LVT and RVT
  libraries. At its default effort it gave 101.8 um2 more area (15,310.5 um2
  with the macros) and an estimate of the layout 20 ps short of 800 ps; at
  high effort 15,208.7 um2, the area of the base's synthesis at 888.9 ps, and
  2 ps short.
- Timing repair after the tree and after global routing swaps cells on the
  failing paths between RVT and LVT as it sizes them, and aims 5 ps past the
  setup target. LVT keeps RVT's footprint, so a swap costs no area.
- The layout reads no SLVT. A path that still missed with LVT would get SLVT
  by a swap of its cells alone; none did.
- The clock tree is built anew by the base's scripts, with the SRAM groups'
  cloned gates, since no macro input missed.
- Hold repair may use the RVT delay cells HB1xp67 to HB4xp67, which pad a path
  with one cell where buffers would take several, so that faster logic does
  not raise the count of hold cells.
- Global routing frees the M6 reserve over both noncoherent pairs and routes
  for up to 100 rounds: layouts of the speed grade ended the first global
  route with one to six tracks of overflow over the pairs, where the outer
  macros' read data and the report data cross them on M6.

What it cost, from run 19 against the base of release 1.2 (run 17). Cell area,
leakage and power are sign-off's figures, the shares are the SLVT check's and
the hold buffers the hold-buffer script's:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base, 1.2
     - Speed grade
     - Change
   * - Standard-cell area (sign-off)
     - 8,509.2 um2
     - 8,529.3 um2
     - +0.2%
   * - Utilization, project definition
     - 51.59%
     - 51.71%
     - +0.12 points
   * - LVT share of cells, of cell area
     - 21.0%, 16.6%
     - 23.8%, 17.3%
     - +2.8, +0.7 points
   * - Hold buffers
     - 851
     - 604
     - -247
   * - Leakage at the typical corner, macros included
     - 1.694 mW
     - 1.696 mW
     - +0.1%
   * - Power on the workload
     - 47.7 mW at 1.125 GHz
     - 50.1 mW at 1.25 GHz
     - +5.0%

Registers retimed for timing: none. The speed grade's RTL is the base fix's
without change, so every pass keeps its 25,248 cycles a symbol.
