Run 12: hold buffers removed at their causes
============================================

Release 1.0 carried 3,814 hold buffers on the base and 3,677 on the multipath
revision. This run traced them to three causes, changed the scan stitching and
the SRAM clock taps, and tried fourteen trial layouts of the base, A to N, each
from the frozen outline, pins, macros and grid to GDS at 8 threads (4 for A to
F). Figures are from the flow's own final report and from
``scripts/hold_buffers.py`` on each trial's routed DEF. The sign-off figures of
the chosen layout are in the record of run 13.

Causes
------

Release 1.0's placed design was rebuilt from the checkout, and its clock tree
database was read with the hold buffers taken out again, so that each hold
path could be seen as repair found it.

Scan links. The chains were cut in 15 bands by x and snaked by y, with no
regard for the tree. 8,009 of the 11,647 links joined flops under one clock
gate, and 5,571 joined flops of one leaf net. The gated branches reached their
flops within 15 ps of each other at FF, but sign-off derates by 5% the clock
paths that two flops do not share, about 100 ps at FF for flops under
different gates, so on such a link the capture clock, taken late, came 24 to
28 ps after the launch clock, taken early. Against 8 ps of hold uncertainty
and the 10 ps repair margin, nearly every link between branches needed
buffers, and links within one leaf did not: a link on ``clkbuf_leaf_163`` had
+28.5 ps without any. Release 1.0's sign-off hold paths on SI, at FF in both modes (the same
paths in ``func`` and ``shift``):

::

    +9.0 ps  u_lanes/g_lane[7].tap_t_register[5] -> u_lanes/g_lane[46].tap_t_register[3]/SI   launch 134.9, capture 159.7 ps
    +9.5 ps  u_lanes/g_lane[8].u_lane/accumulator_real[4] -> u_lanes/g_lane[45].tap_t_register[3]/SI
    +10.6 ps u_combiner/s5_real_high_low[5] -> u_combiner/s5_real_low_low[19]/SI          launch 137.0, capture 160.8 ps
    +10.6 ps u_combiner/s2_real_high[3] -> u_combiner/s2_real_low[10]/SI                  launch 135.1, capture 163.1 ps

SRAM inputs. The macros ask 50 ps of hold at every corner. Their clock pins
were tapped at their clock gate's output through a buffer beside the gate and
one beside each macro, 30 to 100 um away. In release 1.0 that branch reached
the register files 15 ps after the registers' mean at SS, the replica macros 4
to 12 ps after it and the ring's up to 8 ps after it, and the noncoherent
macros 10 to 15 ps before it. Without hold buffers, 537 macro inputs had less
than the 10 ps margin, worst on the register files (110 pins, down to
-31.0 ps), two replica macros (136 pins, -20.2 ps) and two ring macros (142
pins, -22.7 ps). The worst path, into a register file, at FF:

::

    launch  u_combiner/s4_real[5]/CLK                       150.3 ps (early)
            QN 36.4, INVx4 14.8, wire 8.7                   data at 210.2 ps
    capture u_combiner/g_regfile[0].u_regfile/u_macro/wclk  188.2 ps (late)
            gate 134.5, trunk 20.3, leaf 28.3, wire 5.1
            uncertainty 8.0, pessimism removed -6.8, library hold 50.0
    slack   -29.2 ps

The macro's clock comes 38 ps after the launching flop's, two buffers and a
long wire below the gate, while the flop is two buffers below a leaf of the
main tree. With the clocks aligned, the data path would meet the 58 ps of hold
and uncertainty with only 1 to 4 ps to spare, below the repair margin, so
some buffers stay unless the macro is clocked ahead of its registers. The read
paths had 567 ps or more of setup slack and 136 ps or more of hold slack, so
an earlier macro clock costs only the write side's input setup, which was
50.0 ps on the register files and 82 ps or more on the other macros.

Delay line and shift chain. These buffers sit on the shift chain's links
between adjacent lane groups (for example ``g_lane[16].u_lane/shadow_imag[15]``
to ``g_lane[15]``), whose chain clock gates hang on different leaves of the
main tree. The path had +10.0 ps at placement estimates and dropped below the
margin at global routing.

Fixes
-----

- The chains follow the clock tree. After the first global placement they run
  through each clock gate's flops in turn, snaked by place, so that placement
  keeps a gate's flops together. After the tree is built, each clock's flops
  are ordered depth first along it, nearest branch first, the order is cut into
  the 15 core chains, and each chain starts at its end nearer the scan pins. A
  link between leaf nets whose hold slack is under 17 ps (the repair margin and
  5 ps) takes a lockup latch, ``DLLx1`` on the launching flop's clock, unless it
  leaves a synchronizer's first stage. The first trial (A) kept 1.0's placed
  chains and reordered only after the tree; stitching by gate at placement too
  (B) gave fewer buffers and a lower utilization.
- Each SRAM group's clock gate is cloned one level up the tree, beside the
  buffer that feeds it, and the clone drives the macros' branch alone. With
  the chains run by gate at placement (B), the tree reached the macros 14 to
  35 ps after the registers' mean before the clone. Tapping the macros straight
  from the gate's output, without the buffer beside it (C), made them 79 ps
  late instead, since the gate then drove the long wire.
- Hold repair keeps 12 ps instead of 10, and the flow's constraints give the
  core scan inputs 10 ps more: in trials G and H the wire from a scan pin to
  its chain's first flop, 50 to 100 um long, lost up to 7 ps between global and
  detailed routing (G: ``scan_in[10]`` at +6.2 ps, H: ``scan_in[13]`` at +5.4).
- The crossings check of H's whole sign-off run failed the APB chain, which
  ended on ``u_apb/u_running_sync/first_stage``: its data comes through the
  synchronous-reset gate, which the search for first stages did not look
  behind. The search now goes three cells deep.
- The multipath revision's trial of J overflowed global routing by 7 tracks
  over the two register files, where three scan links crossed them. The tree
  order now prices a link across a macro as a detour (K).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 8 8 8 8 8 8

   * - Trial
     - Change
     - Hold buffers
     - Scan
     - SRAM
     - Delay line
     - Other
     - Setup, ps
     - Utilization
   * - 1.0
     - Release 1.0, run 11
     - 3,814
     - 2,551
     - 1,035
     - 130
     - 98
     - +16.3
     - 52.39%
   * - A
     - 1.0's placed chains, reordered along the tree, lockup latches
     - 1,462
     - 24
     - 1,089
     - 196
     - 153
     - +21.5
     - 51.10%
   * - B
     - A, with the placed chains run by clock gate
     - 1,288
     - 15
     - 1,102
     - 104
     - 67
     - +22.7
     - 50.91%
   * - C
     - B, macros tapped without the buffer beside the gate
     - 3,177 at global route
     - 
     - 
     - 
     - 
     - 
     - overflow
   * - D
     - C, and the 14 lane gates on one leaf net
     - 3,544
     -
     -
     -
     -
     - -13.3
     -
   * - E
     - B, all four SRAM gates cloned one level up
     - 757
     - 18
     - 439
     - 130
     - 170
     - +30.6
     - 50.74%
   * - F
     - B, the 14 lane gates on one leaf net
     - 1,406 at global route
     -
     -
     -
     -
     -
     - overflow
   * - G
     - B, three SRAM gates cloned (not the ring's)
     - 782
     - 13
     - 596
     - 112
     - 61
     - +21.0
     - 50.73%
   * - H
     - G, margin 12 ps, chains start near the scan pins
     - 840
     - 18
     - 607
     - 133
     - 82
     - +14.8
     - 50.74%
   * - I
     - H, scan inputs padded by 10 ps in layout
     - 845
     - 27
     - 632
     - 106
     - 80
     - +24.0
     - 50.82%
   * - J
     - I, all four gates cloned, first stages found behind gates
     - 869
     - 28
     - 555
     - 75
     - 211
     - +33.7
     - 50.94%
   * - K
     - J, scan links over macros priced as detours
     - 838
     - 27
     - 515
     - 68
     - 228
     - +33.9
     - 51.15%
   * - L
     - K, replica and noncoherent gates cloned two levels up
     - 759
     - 34
     - 431
     - 71
     - 223
     - +12.6
     - 50.85%
   * - M
     - K, with release 1.0's placed chains, so 1.0's placement and tree
     - 999
     - 36
     - 672
     - 179
     - 112
     - +26.2
     - 50.97%
   * - N
     - M, gates cloned only where their macros came after the mean
     - 1,161
     - 33
     - 780
     - 184
     - 164
     - +23.5
     - 50.89%

Setup is the flow's final slow-corner figure. From E on, most macros are
clocked ahead of the registers' mean, by up to 75 ps, and the SRAM class fell
by half. The ring's macros, already ahead in B, went 24 to 44 ps further ahead
in K without hold misses on their read paths (109 ps or more of hold slack), and
cloning every gate keeps one rule for both revisions, whose trees differ: in I
the revision's ring macros came 9 to 17 ps after the mean.

Static drop
-----------

K's base read 0.33% of drop on VSS and 0.19% on VDD in sign-off, against
release 1.0's 0.31% and 0.19%, and K's revision 0.27% on VSS and 0.30% on VDD,
against 0.24% and 0.35%. Both peaks lie under a large buffer of the clock
tree: release 1.0's base at ``clkbuf_leaf_1_core_clk`` (58.2, 80.5 um,
2.18 mV), K's at ``clkbuf_3_4_0_core_clk``, a ``BUFx24`` (58.6, 121.5 um,
2.32 mV). M kept release 1.0's placement, so its tree had the same buffer in
the same place, but its drop there rose to 2.34 mV, 0.33%, because the ring's
cloned gate hangs its pin and 50 um of wire on that buffer's net. N cloned a
gate only where its macros came after the registers' mean; in that tree the
ring's came 8 ps after it and were cloned too, and N read 0.34% on the base's
VSS and 0.38% on the revision's VDD. The drop follows where the tree puts its
largest buffers and what hangs on them, and none of the three layouts brought
both rails of both revisions back to release 1.0's figures; K's is the best of
them and is kept.

What remains
------------

Of K's 838 buffers, 515 pad SRAM inputs. Read again at K's tree stage with
the hold buffers taken out, the register files now miss the margin on 18 pins
by 102 ps in all (worst -6.1 ps) with 20.7 ps of input setup slack left, so
they are at their limit. Most of the rest lies on two replica macros (121 pins,
1,731 ps in all, worst -14.7 ps) and the four noncoherent macros (133 pins,
787 ps, worst -6.2 ps), which still miss it although their input setup slack
is 305 to 341 ps and 66 to 97 ps. Cloning those two groups' gates two levels up (L) brought the SRAM class to
431 and the total to 759, but the combiner's squaring path, which the change
does not touch, came out at +12.7 ps after repair, against +33.9 in K, and the
revision's global route overflowed by one track over the register files, so
K's flow was kept. The class "other"
grew from 67 in B to 228 in K, nearly all on input port registers: 113 in J
on ``u_replica/head_beat`` behind ``rep_tdata`` and 37 on ``u_ring/port_data``
behind ``smp_tdata``. Their flops sit on leaves 25 to 28 ps after the register
that the port budgets take as the mean arrival, and that register changes with
the tree, so these counts move between trials without a change near the ports.
The shift chain's links between lane groups keep 68 buffers. Hanging all 14
lane gates on one leaf net (F) did not reduce them and overflowed global
routing, so they stay.

The chosen flow, K's, was taken on to the pin table of release 1.0 and
signed off as run 13. A whole sign-off run on trial J, outside the release,
passed every check that it reached, the crossings included, and the structure
check read the 27 latches as listed.
