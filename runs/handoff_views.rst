Hand-off views
==============

The hand-off stage writes each revision's views into a folder of its own,
``FLOW_HANDOFF``, and reads every view back in the tool that a top-level team
would use for it. A view that does not read back, a name that does not
resolve, or a loaded net without parasitics fails the stage.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Revision
     - Folder
     - State
   * - Base
     - ``build/handoff/base``
     - Built from the routed layout of run 13 and read back, below
   * - Multipath
     - ``build/handoff/multipath``
     - Built from the routed layout of run 13 and read back, below

These are release 1.1's views. Run 11 wrote and read back release 1.0's views
of both revisions the same way.

Base
----

The views were built by the hand-off stage of run 13, the release run, from
the routed base in ``build/flow`` of a clean checkout of commit 7b83329::

    make signoff THREADS=10 FLOW_THREADS=8 SIGNOFF_FLAGS=--release

The stage ran at 8 threads and took 174 seconds.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - File
     - Written by, read back by
   * - Layout
     - ``handari_corr.gds``
     - Copy of the flow's merged GDS. Read in KLayout: one top cell,
       ``handari_corr``, 177.606 x 148.500 um
   * - Abstract
     - ``handari_corr.lef``
     - The place-and-route tool, with occupied layers blocked whole. Read in
       OpenROAD with the technology LEF: 281 signal pins, VDD and VSS
   * - Netlist
     - ``handari_corr.v``
     - Copy of the final netlist. Linked in OpenROAD with the cell and macro
       LEFs and Liberty
   * - Parasitics
     - ``handari_corr_slow.spef``, ``handari_corr_fast.spef``
     - OpenROAD's extraction of the final DEF with the platform's rules and
       via resistances, maximum RC for the slow corner and minimum for the
       fast one. Read on the netlist in OpenROAD
   * - Timing models
     - ``handari_corr_slow.lib``, ``handari_corr_fast.lib``
     - Mode ``func``, one session a corner with only that corner's libraries,
       from that corner's ``func`` constraints without ``set_driving_cell``.
       Read in OpenROAD with the abstract, in a wrapper that instantiates the
       block, and timed with the constraints below
   * - Constraints
     - ``handari_corr_MODE_CORNER.sdc``, for ``func`` and ``shift`` at
       ``slow`` and ``fast``
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` read on the
       routed layout with both corners' parasitics, written out, and the port
       budgets moved from the register nearest the mean clock arrival to the
       block's clock pin. They name only ports, clocks and library cells,
       need no helper script, and hold ``scan_en`` at 0 in ``func`` and at 1
       in ``shift``. Read in the wrapper and on the netlist

The port budgets count from the clock's mean arrival at the registers, which
sign-off expresses with a ``-reference_pin`` on a register inside the block.
Neither a timing model nor a top's wrapper has that pin. The budget is
therefore the same delay plus the mean arrival on an input and minus it on an
output, counted from the clock pin, and since the arrival differs by corner
each mode has a file for each corner. The arrivals were::

    handoff: func mean arrival of core_clk: 282.6 ps slow, 155.5 ps fast
    handoff: func mean arrival of apb_pclk: 84.3 ps slow, 45.0 ps fast
    handoff: wrote handari_corr_func_slow.sdc, 554 port delays moved to the clock pins, scan_en held at 0
    handoff: wrote handari_corr_shift_slow.sdc, 554 port delays moved to the clock pins, scan_en held at 1

The read-backs gave::

    handoff: handari_corr.gds: top cell handari_corr, 177.606 x 148.500 um, 197 cells
    handoff: abstract handari_corr, 177.606 x 148.500 um, 281 signal pins and 2 supply pins
    handoff: wrapper handari_corr_top linked, 31 ports, 281 bits
    handoff: slow model in func: worst setup slack 112.4 ps, worst hold slack 42.7 ps
    handoff: fast model in func: worst setup slack 252.1 ps, worst hold slack 15.5 ps
    handoff: slow model in shift: worst setup slack 5633.1 ps, worst hold slack 42.7 ps
    handoff: fast model in shift: worst setup slack 5798.5 ps, worst hold slack 15.5 ps
    handoff: handari_corr_slow.spef on handari_corr.v: 0 unannotated drivers of loaded nets (221 more drive no load), 0 partially annotated
    handoff: slow netlist in func: worst setup slack 40.7 ps, worst hold slack 36.9 ps
    handoff: slow netlist in func, port paths: worst setup slack 113.1 ps, worst hold slack 42.7 ps
    handoff: handari_corr_fast.spef on handari_corr.v: 0 unannotated drivers of loaded nets (221 more drive no load), 0 partially annotated
    handoff: fast netlist in func: worst setup slack 252.1 ps, worst hold slack 9.8 ps
    handoff: fast netlist in func, port paths: worst setup slack 252.1 ps, worst hold slack 15.7 ps

The 221 drivers without parasitics drive nets with no load, which have no
wire. In run 08 the base's 191 such drivers were the 21 APB input bits that
the function leaves unread, unused carry outputs of full adders and unused
read-data bits of the macros. Run 13's 221 were not sorted again.

The views agree with each other and with sign-off. The models in the wrapper
give a port-path setup slack within 0.7 ps of the netlist with its parasitics
and a hold slack within 0.2 ps of it, at both corners. The netlist timed flat
with the hand-off constraints gives +40.7 ps of setup at the slow corner and
+9.8 ps of hold at the fast one, the worst figures of run 13's sign-off. Both
SPEF files equal the parasitics of that sign-off run line for line, apart from
the date.

The port paths keep more hold with the hand-off constraints (+15.7 ps at the
fast corner) than in sign-off, whose worst is +11.0 ps from ``smp_tdata[1]``
to ``u_ring/port_data[1]``. Sign-off launches that input at the early clock
arrival of ``u_replica/write_data[7]``, 142.9 ps, and the hand-off
constraints at the mean arrival, 155.5 ps.

In run 08, both read-backs were seen to fail on a bad input, run by hand on
copies of the views. The ``func`` constraints as written before the move to
the clock pins stop the model read-back, and a copy of the slow SPEF without
the ``apb_pclk`` net stops the parasitics read-back::

    [WARNING STA-0363] pin 'u_apb\/held_write_data[9]$_DFFE_PP_/CLK' not found.
    [ERROR STA-0130] pin  not found.
    handoff: unannotated driver apb_pclk with 1 loads
    Error: handoff_read_spef.tcl, 54 handoff: the parasitics leave 1 loaded nets out

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Before
     - Now
   * - Folder
     - ``build/handoff`` for any revision
     - ``FLOW_HANDOFF``, by default ``build/handoff/base``
   * - Parasitics
     - The flow's own SPEF, one file
     - Extracted as sign-off extracts, one file for each corner
   * - Constraints
     - The flow's SDC, with ``scan_en`` free and budgets on inner registers
     - ``func`` and ``shift`` for each corner, at the block's pins
   * - Timing models
     - From the flow's SDC, with ``scan_en`` free
     - From ``func``, with ``scan_en`` held at 0
   * - Read-back
     - None
     - GDS, abstract with models and constraints, parasitics on the netlist

Multipath revision
------------------

The revision's views were built by the same stage and scripts in run 13, at 8
threads, from the routed layout in ``build/multipath/flow`` of the revision's
patched copy. The stage took 176 seconds. The read-backs gave::

    handoff: func mean arrival of core_clk: 291.6 ps slow, 159.0 ps fast
    handoff: func mean arrival of apb_pclk: 80.4 ps slow, 42.4 ps fast
    handoff: handari_corr.gds: top cell handari_corr, 177.606 x 148.500 um, 203 cells
    handoff: abstract handari_corr, 177.606 x 148.500 um, 281 signal pins and 2 supply pins
    handoff: slow model in func: worst setup slack 68.5 ps, worst hold slack 41.1 ps
    handoff: fast model in func: worst setup slack 227.0 ps, worst hold slack 13.5 ps
    handoff: slow model in shift: worst setup slack 5624.6 ps, worst hold slack 41.1 ps
    handoff: fast model in shift: worst setup slack 5783.1 ps, worst hold slack 13.5 ps
    handoff: handari_corr_slow.spef on handari_corr.v: 0 unannotated drivers of loaded nets (242 more drive no load), 0 partially annotated
    handoff: slow netlist in func: worst setup slack 23.9 ps, worst hold slack 37.5 ps
    handoff: slow netlist in func, port paths: worst setup slack 68.6 ps, worst hold slack 41.6 ps
    handoff: handari_corr_fast.spef on handari_corr.v: 0 unannotated drivers of loaded nets (242 more drive no load), 0 partially annotated
    handoff: fast netlist in func: worst setup slack 226.9 ps, worst hold slack 13.0 ps
    handoff: fast netlist in func, port paths: worst setup slack 226.9 ps, worst hold slack 13.5 ps

The models give a port-path setup slack within 0.1 ps of the netlist and a
hold slack within 0.5 ps of it. The netlist timed flat with the hand-off
constraints gives run 13's worst setup (+23.9 ps), but +13.0 ps of hold where
sign-off found +9.9 ps. Sign-off's worst hold path is an input,
``scan_in[15]`` to the ``SI`` pin of ``u_apb/select_pin`` at the fast corner,
launched at the early clock arrival of ``u_apb/apb_prdata[24]``, 38.8 ps. The
hand-off constraints launch it at the mean arrival, 42.4 ps, and give the port
paths +13.5 ps, which is 3.6 ps more. Both SPEF files equal the parasitics of
the revision's sign-off run line for line, apart from the date. The abstract
is the base's byte for byte.

What was not checked
--------------------

The platform's extraction rules hold a single model, so the maximum and
minimum RC files are equal. The GDS read-back checks the top cell and its
extent, not its layers against the DEF. The timing models leave out path
exceptions given with ``-through`` or ``-to``, so they may be tighter than the
netlist. They are ``func`` models, so the ``shift`` constraints were read on
them only to show that the files resolve, and the netlist was timed flat in
``func`` alone. No top level was built, so the views have not been placed or
routed against.
