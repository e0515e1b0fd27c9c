Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later from the
same documents. Each row gives the failing case, its severity, the fix taken into
the specification, and the testbench run or flow run that covers it. Runs of the
testbench are named by their ``+test=`` argument.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A DSP that loads the next symbol's replicas at its strobe overwrites
       them before all 12 passes of the current symbol, or leaves a pass with
       a mix of old and new words, and nothing flags it
     - Serious
     - Loaded bit per cell, set by a complete packet and cleared by that cell's
       pass start. A packet to a loaded or running cell waits. A pass with the
       bit clear is skipped, flagged and counted
     - ``test=replica``, ``test=workload``
   * - R2
     - The clock gate of the lane array closed after pass 11 with 63 of cell
       11's 64 final sums still in the shift chain
     - Serious
     - The shift chain's gate stays open during a pass and for 3 x ``LANES``
       cycles after each segment end
     - ``test=workload`` (cell 11's report in every symbol)
   * - R3
     - A configuration write between symbols put one path into two lane
       indices, and the report came out 16 samples early or with a false
       later path
     - Serious
     - Cell registers are copied to an active set at measurement start, and
       each report carries the window start used and a measurement number
     - ``test=config``
   * - R4
     - Flops behind a closed clock gate never saw the synchronous reset, so the
       four-state reset simulation must fail
     - Serious
     - Every clock gate's enable includes the domain reset
     - Four-state reset simulation; ``test=core_reset``
   * - R5
     - A replica packet still arriving at its cell's pass start gave a mixed
       replica with no error
     - Serious
     - Covered by R1, since a pass needs a complete packet; a two-beat skid
       buffer lets the registered TREADY refuse by TDEST
     - ``test=replica``
   * - R6
     - A stream port completed a transfer at the edge that reset the logic
       behind it, and a report cut by a reset was joined to the next one
     - Serious
     - Port handshake registers enter reset one cycle before the logic and
       leave it one cycle after; ``rpt_tuser`` marks each report's first word
     - ``test=core_reset``
   * - R7
     - The outline could not hold the multipath revision at 56%
     - Serious
     - The second revision is designed lean, its increment measured by trial
       synthesis before the outline is frozen, and the outline fixed from the
       first full pass
     - Outline derivation in the specification, section Area, outline and
       utilization; trial synthesis of the second revision
   * - R8
     - The utilization figure was measured by nothing, and the sign-off
       report's figure counts the macros
     - Serious
     - Utilization is defined exactly and measured by a project script; CI holds
       the placed stage to a threshold derived from it
     - Floorplan check in CI
   * - R9
     - A 10 um channel between facing macros got no taps, so placement and the
       early sign-off check fail
     - Serious
     - Facing macro edges at least 18 um apart
     - Floorplan check in CI; early sign-off run on the placed design

Lesser findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Failing case
     - Fix
     - Covered by
   * - Memory maps divide ``LANES`` by 4
     - ``LANES`` moves in steps of 4
     - Package constant; synthesis
   * - The peak search could read words before their last update
     - The search starts after the cell's last noncoherent write
     - ``test=workload``
   * - Windows counted from the start of the long cyclic prefix move
     - ``smp_tuser`` marks the first sample after the prefix
     - ``test=workload``
   * - Dropped reports cannot be matched to measurements
     - Measurement number and absolute delay in each report
     - ``test=reports``
   * - A skipped first symbol left old powers to be added to
     - A cell's first completed pass in a measurement writes
     - ``test=replica``
   * - A mean noise floor rises with a strong path and hides a weaker
       earliest one
     - The floor excludes lanes above twice the mean
     - ``test=workload``
   * - Pins on M4 cannot pass over macros
     - West and east pins on M6, north pins on M5 and M7
     - Floorplan check in CI
   * - I = Q = -128 under a constant replica wraps a 17-bit sum
     - The sample port clamps -128 to -127
     - ``test=edges``
   * - The APB bridge needs the core reset state, a second crossing
     - Listed as a crossing
     - Sign-off crossings check
   * - Flat tops and peaks at the window edge break the interpolation
     - Defined in the specification and flagged
     - ``test=edges``
   * - A window late in a symbol is still pending after the next strobe
     - The sequencer holds two symbol bases
     - ``test=workload``
   * - Hold into 1,102 macro inputs at FF costs 2 to 5 buffers each
     - Early clock tap for the macros, and the area budgeted
     - Clock tree and hold repair of the first full pass
   * - A ripple adder misses the lane loop at SS
     - A prefix adder, counted before ``LANES`` is set
     - Placed timing at the slow corner
   * - A three-high replica column covered most of the east edge
     - Two in a column and one beside them
     - Floorplan check in CI
   * - The ring orientation was stated two ways
     - Outer column mirrored, inner not
     - Floorplan check in CI
   * - The lane array sits near 66% local density
     - Its region is sized for about 65%
     - Placement of the trial netlist
   * - The throughput figure cannot be seen from the ports
     - A pass-cycle counter read over APB
     - ``test=workload`` (``FIGURE symbol_cycles``)
   * - Test enables held at 1 hide shift paths from repair
     - The flow's own constraints leave ``scan_en`` free
     - Flow constraints; ``shift`` mode timing
   * - M8 and M9 have no resistance in the platform
     - Set in the flow
     - Power grid stage

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One late replica packet leaves every later pass correlating against the
       previous symbol's replica, with nothing skipped or counted
     - Serious
     - Each packet carries a symbol tag on ``rep_tuser``. A pass uses only a
       replica with its symbol's tag, a packet for a symbol already passed is
       dropped and counted, and a stale replica can be overwritten
     - ``test=replica``
   * - S2
     - The asynchronously asserted reset reached synchronous reset inputs and
       clock gate enables mid-cycle, so an APB reset could load a request with
       a corrupted address
     - Serious
     - Three plain flops follow each reset synchronizer, and every synchronous
       reset and clock gate enable takes its reset from them; the bridge's
       address and data holding registers are not cleared by reset
     - ``test=apb_reset``; sign-off crossings check
   * - S3
     - A cell with all passes skipped or no path had no defined report, and old
       powers could be reported as new
     - Serious
     - One report per enabled cell and measurement, with a ``no_path`` flag when
       no pass completed or no peak exceeded the threshold
     - ``test=replica``, ``test=edges``
   * - S4
     - After a short core reset, an APB write that returned PSLVERR was still
       carried out
     - Serious
     - After leaving reset the core refuses the request until it has seen it
       low once, and acknowledges it with an error without carrying it out
     - ``test=registers``, ``test=core_reset``
   * - S5
     - Starting the next measurement changed the windows and thresholds under
       the previous one's last passes and searches
     - Serious
     - Two active sets, chosen by bit 0 of the measurement number
     - ``test=config``

Multipath revision
------------------

The multipath revision changes the peak search, so its specification and
interface were reviewed in the same way, against the requirements alone, with
``LANES`` 56 and ``THRESHOLD`` 0x40. The revision's testbench runs are in its
patched copy (``make multipath-sim TEST=name``), and each case below is one of
the comma-separated cases of a bench run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The two-sample spacing held between lane numbers only. With
       ``M[19..23]`` = 200, 1000, 700, 900, 150 the earliest peak reports
       1,924 and the next local maximum 1,947, 1.44 samples later, and a
       shoulder ripple could hide a real path further on
     - Serious
     - A candidate whose ``second_delay`` is less than ``delay`` + 32 is passed
       over and the next candidate is tried. The fourth read pauses while the
       shared divider interpolates each candidate
     - ``test=second_path`` (both shapes of the case, spacings of 31/16 and
       32/16, the last lane)
   * - M2
     - The half-power run crossed a valley into the next path
     - Serious
     - The run stops where the sums rise again on the way out from the peak
     - ``test=width``
   * - M3
     - The half-power test ignored the noise floor, so a weak path always had
       width 1 and a strong one of the same shape too
     - Moderate
     - Half power is measured above the floor, ``2 * M[d] >= M[p] + floor``.
       The case's weaker path (S = 320) lies below the level at 0x40 and gives
       no path at all, so the test also runs it at 0x30
     - ``test=width``
   * - M4
     - The revision could be neither verified nor signed off: the base
       testbench reads two words a report, and there was no configuration or
       make target
     - Serious
     - Testbench patch for three-word reports, make targets that build and
       sign off a patched copy, and the revision's sign-off configuration
     - Bench of the revision; run 10
   * - M5
     - A width cut off by the window edge was not flagged
     - Moderate
     - ``width_edge`` in word 2 bit 56
     - ``test=width``
   * - M6
     - The interface did not say when a FIFO slot is freed, so REPORTS_LOST
       could not be predicted
     - Moderate
     - Already built as it is now specified: a slot is freed one edge after
       the report's word 2 is loaded into the port register
     - ``test=report_fifo`` (held before report 0, report 4 lost; held after
       word 1, report 5 lost)
   * - M7
     - Word 2's layout depended on the lane index width
     - Moderate
     - Already built with fixed 7-bit lane fields; the layout is now
       specified, and elaboration stops on a ``LANES`` outside 48 to 80 or a
       report word other than 64 bits. A full-window width needs a
       ``THRESHOLD`` below 0x10, so the test uses 0x0F
     - ``test=word2_fields``, ``test=width``

The review found no fault in the search time, macro port conflicts, the second
interpolation's divisor or the report port's word counters. The search takes
at most 379 cycles, or 491 with the noncoherent updates' hold-offs, against
2,104 cycles a pass (specification, section Pass timing, in the
patched copy). ``test=report_stalls`` checks the word counters under random and
bursty stalls, and ``test=report_reset`` a core reset with a report half sent.

Release 1.2
-----------

Release 1.2's spare cells, revision cells and first metal fix were reviewed in
the same way, against the requirements and the plan's section on release 1.2,
before they were built. The fix's testbench runs are in its patched copies
(``make fix-sim TEST=name`` and ``make multipath-fix-sim TEST=name``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - About 50 spare scan flops with their clocks tied low and on no chain
       break the scan scripts, which trace every scan flop's clock to
       ``core_clk`` or ``apb_pclk``, and the project's chain coverage, scan
       shift, clock-gate share and placement setup checks. A dont_touch spare
       flop also stops the clock tree builder
     - Serious
     - Spare flops are not dont_touch. The scan tracing, the placement setup
       check, the chain coverage, scan shift, clock-gate share and hold-buffer
       counts leave ``spare_*`` out by name, each with its reason in the script
     - ``make floorplan-check`` (chain coverage 11,663 of 11,663), ``make
       scan-shift``, ``make clock-gate-share``, ``make hold-buffers`` and the
       placement stage on both revisions; release run 16
   * - E2
     - Groups created at the first global placement are placed again by the
       timing-driven placement, which also removes the unloaded BUFx4, so the
       fix's spot can be left with no group within 20 um
     - Serious
     - Groups are created after the last global placement, legalized with the
       other cells and held FIRM. The floorplan check fails if any standard
       cell lies more than 20 um from a complete group
     - ``make flow-check-spares-fault`` (a placed copy without one group
       fails: 779 cells past 20 um on the base), ``make
       flow-check-spares-final`` (no spare or revision cell moved or lost
       after routing)
   * - E3
     - A report-level RTL change (``if (found && !job.overrun)``) cannot pass
       the register-by-register equivalence against a metal change at
       ``found``: for an overrun cell with maxima at lanes 10 and 30 the RTL
       holds ``found`` = 1 and ``peak_lane`` = 10, the fixed netlist ``found``
       = 0 and ``peak_lane`` = 30
     - Serious
     - The RTL patch never sets ``found`` while the job's overrun flag is
       set, which also clears the second path and width in the multipath
       revision
     - ``test=overrun_report`` in both fix copies (fails on the unfixed RTL
       with lane 10 reported); sign-off's equivalence of both fixes in
       release run 16
   * - E4
     - One patch set cannot serve both revisions: the base assembles two
       report words and the revision a report structure, and the multipath
       RTL patch edited the ID line that the revision cells replace
     - Minor
     - A patch set for each revision in ``eco/report_fix/``, the multipath
       one applied after ``eco/multipath/``; the multipath RTL patch sets the
       revision cells' value
     - ``make fix-bench-quick`` and ``make multipath-fix-bench-quick`` in CI;
       ``test=revision`` (0x11 and 0x12)
   * - E5
     - The floorplan's tie-fanout repair gives each revision bit's load a copy
       of its tie cell and leaves the wrapper's cell unloaded, so the fix
       script finds neither cell where the plan puts it
     - Minor
     - The pairs and their nets are dont_touch before the floorplan's repair,
       fixed beside their loads after placement, and checked
     - ``make flow-check-floorplan`` (8 pairs fixed, the farthest 1.8 um from
       its load on the base), ``make flow-check-spares-final``

The review found no fault in the spare area, the group's cell mix against the
first fix, the structure, frozen and equivalence checks against tied spares
and a reconnected tie cell, the setup, hold and hold-buffer targets against
release 1.1's figures, the multipath revision's third report word under
overrun, or a full report FIFO, a core reset, scan shift and report order
under the fix.

Release 1.3
-----------

The plan's section on release 1.3, the 1.25 GHz speed grade, was reviewed
against the requirements, the specification's budgets, the constraints, the
flow and synthesis settings, the sign-off configurations, the base fix's
patches, the locked cases and the run records of releases 1.1 and 1.2, before
it was built. Nothing was run for the review itself; each case below names the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The port budgets left out the OCV divisor: 773 - 320 = 453 ps inside
       for ``smp_`` and 773 - 445 = 328 ps for ``rep_`` and ``rpt_``, where the
       specification's rule gives 416 and 291 ps, so the east-edge ports lose
       85 ps, not 48
     - Serious
     - The specification's section Speed grade gives 416 and 291 ps by the
       rule of section Timing budgets; the trial sorts port paths as a class of
       their own
     - Run 18 (``rpt_tready`` into the search -13.0 ps, ``rpt_`` outputs
       +12.7 ps, ``rep_`` inputs +27.2 ps on release 1.2's base); the speed
       grade's sign-off in run 19 and the release run, which time the ports
       against the locked port budgets at 800 ps
   * - F2
     - The register files' write pins, with 20.7 ps of setup slack at
       888.9 ps behind their early, cloned clock gates in release 1.1, would
       miss by about 68 ps at 800 ps on the same tree, and a faster launch
       shortens the FF hold paths
     - Serious
     - A budget into the macros of 681 ps less the macro clock's lead; the
       speed grade's tree is built anew by the base's scripts, with a write
       register beside each register file under the exact-cycle rule if the
       trial or a layout shows a miss
     - Run 18: the register files' inputs keep +32.7 ps of setup at 800 ps on
       release 1.2's layout, so no write register was added. The speed
       grade's final layout keeps +119.6 ps at its register-file inputs and
       +62.0 ps at its SRAM inputs (flow parasitics), and sign-off reads hold
       +12.8 ps at FF over the whole block (run 19)
   * - F3
     - The plan allowed ``symbol_cycles`` up to 25,344, while the locked
       workload, replica and overrun cases check ``pass_cycles`` exactly
       (25,248 a symbol), so a timing patch that adds a cycle to a pass fails
       them
     - Minor
     - An RTL change for timing may add no cycle to a pass: only retiming that
       keeps the pass's start and end. None was needed: the speed grade's RTL
       is the base fix's without change
     - The speed grade's bench in sign-off (``bench_symbol_cycles`` 25,248,
       every locked case and the fix's patched cases passing, run 19); ``make
       grade-bench-quick`` in CI
   * - F4
     - The plan set a utilization ceiling of 56% for the speed grade, which is
       the base function, whose figure is 52%
     - Minor
     - The target is 52%, spares included; LVT and SLVT keep RVT footprints,
       so Vt swaps cost no area; no layout goes above 56%
     - ``make grade-utilization`` (51.71%, at most 52.0%) and the floorplan
       check's placed band on the speed grade, run 19

The review left four points to the design. The functional constraints hold
figures derived from the period, so the speed grade has its own
(``grade/func.sdc``), and release 1.2's builds and their final layouts do not
change (release run of release 1.3). The spare gates stay RVT: they are
dont_touch, and the floorplan check counts 72 complete groups on the speed
grade with the farthest cell 17.85 um away. Hold buffers after the Vt swaps
number 604, against 851 on the base, with the RVT delay cells freed for hold
repair (``make grade-hold-buffers``). The clock gates' enables, the cloned
gates' among them, keep +140.8 ps of setup and +104.4 ps of hold on the speed
grade's final layout (flow parasitics, run 19).

Release 1.4
-----------

Release 1.4 changes the pass sequencer, the peak search's request queue and the
APB bridge of every configuration (specification, sections Scheduling and
Clocks and resets). The changed plan was reviewed against the specification
and the interface alone, with concrete cases worked through it and two of them
simulated on a scratch copy. The review found no fault in the symbol queue, the
four measurement records, the shared active sets, the search order, the
182-cycle drain, the 4,800-cycle report bound or the APB reset outcomes, and no
case at the nominal rate where twelve passes no longer run back to back.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - One cell, one symbol a measurement, CONTINUOUS, one sample a cycle,
       strobes 2,200 samples apart: a first pass that waits until the earlier
       search of its cell has ended starts 434 cycles after the previous pass
       and falls 338 cycles behind each strobe, so measurements 6 to 8
       overrun and measurement 9 is dropped
     - Minor
     - A first pass waits only until the earlier search of its cell is
       requested. Four queued searches end within 1,290 cycles of the pass
       start (1,810 in the multipath revision), and the pass first touches the
       cell's sums 2,121 cycles after it starts
     - ``test=pass_spacing``, which fails on the plan as reviewed
   * - V2
     - An APB access that starts right after a core reset of three edges,
       before the bridge's synchronizer sees the core in reset, was covered
       by neither Resets row, though it has the same two outcomes
     - Minor
     - The Resets row covers an access in flight when the core reset starts
       or started before the bridge sees the core in reset
     - No run: ``test=access_reset`` cuts accesses with resets from four
       edges before to five edges after the acknowledge, not before the
       request is seen

Release 1.5
-----------

Release 1.5 changes the pass sequencer of every configuration (specification,
section Scheduling). Release 1.4's symbol queue and shared active sets each
broke a rule of the requirements or the interface for an input that the
interface allows, with no flag in the reports. The release 1.4 review above
had passed both. Each case below fails on release 1.4's RTL and passes on
release 1.5's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Twelve cells at window 3,660, NSYM 3, 61.44 Msps: symbols 0 and 1
       still wait for their samples when symbol 2's strobe arrives, so
       symbol 2 is dropped and every report has three symbols and skipped
       set. Any window of about 2,282 or more for the first enabled cell
       loses one symbol in three under CONTINUOUS
     - Major
     - A queue of four symbols: the one being processed and three waiting.
       At the nominal rate a symbol waits at most 2.83 symbol periods, so at
       most two earlier symbols wait at a strobe
     - ``test=symbol_queue_wide``
   * - W2
     - A write made while two measurements in flight hold both active sets
       takes effect only at a later start that finds a set free, so the
       next measurement runs with the old windows, steps, thresholds,
       enables and PSHIFT
     - Major
     - An active set for each of the four records, loaded at every start, so
       a write always takes effect from the next measurement
     - ``test=write_in_flight``; ``test=deferred_write`` now expects the
       write to take effect from the next measurement
