Handari-CORR interface
======================

Handari-CORR is driven through three AXI4-Stream ports and an APB slave. The
front end streams samples in on the west edge, the modem DSP loads replicas and
takes reports on the east edge, and software sets up cells and measurements over
APB. This page gives what you see at the ports and registers, exactly enough to
verify against. The computation behind the reports is in the specification,
section Function.

``LANES`` is the number of correlator lanes, and so the width of the search
window in samples. It is 56 in this revision and reads back from the ID
register.

Ports
-----

Every port is registered next to its pin. All stream ports are on
``core_clk``, and all APB ports on ``apb_pclk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - Core domain reset, active low, asynchronous
   * - ``smp_tdata``
     - in
     - 16
     - Sample, I in bits 15:8 and Q in bits 7:0, two's complement
   * - ``smp_tvalid``
     - in
     - 1
     - Sample valid
   * - ``smp_tready``
     - out
     - 1
     - Sample ready
   * - ``smp_tuser``
     - in
     - 1
     - Symbol strobe: this sample is the first after a symbol's cyclic prefix
   * - ``rep_tdata``
     - in
     - 64
     - Replica word, 32 samples of 2 bits
   * - ``rep_tvalid``
     - in
     - 1
     - Replica valid
   * - ``rep_tready``
     - out
     - 1
     - Replica ready
   * - ``rep_tlast``
     - in
     - 1
     - Last beat of a replica packet
   * - ``rep_tdest``
     - in
     - 4
     - Cell index, 0 to 11
   * - ``rep_tuser``
     - in
     - 4
     - Symbol tag, the symbol number modulo 16 that the replica is meant for
   * - ``rpt_tdata``
     - out
     - 64
     - Report word
   * - ``rpt_tvalid``
     - out
     - 1
     - Report valid
   * - ``rpt_tready``
     - in
     - 1
     - Report ready
   * - ``rpt_tlast``
     - out
     - 1
     - Last word of a report
   * - ``rpt_tuser``
     - out
     - 1
     - First word of a report
   * - ``apb_pclk``
     - in
     - 1
     - APB clock, 200 MHz, asynchronous to ``core_clk``
   * - ``apb_presetn``
     - in
     - 1
     - APB domain reset, active low, asynchronous
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid while ``apb_pready`` is high in the access phase
   * - ``apb_pready``
     - out
     - 1
     - Access completes
   * - ``apb_pslverr``
     - out
     - 1
     - Access failed, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - Scan mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs, driven low in the RTL and connected when the chains
       are stitched

Sample stream
-------------

A beat is accepted in each ``core_clk`` cycle in which ``smp_tvalid`` and
``smp_tready`` are both high. ``smp_tready`` is high whenever the core domain is
out of reset, so the front end can send a sample in any cycle. The nominal rate
is 61.44 Msps, one sample every 18.3 cycles on average.

Each component is clamped: a value of -128 is taken as -127, so that no sum can
wrap. Samples are numbered from 0 in the order they are accepted after the core
reset ends. A beat with ``smp_tuser`` high starts a symbol, and that sample is
the symbol's base. Symbols are numbered from 0 in the same way, and a replica's
tag is the symbol number modulo 16. ``smp_tuser`` must be high on the first
sample after each cyclic prefix and low elsewhere.

The ring holds the last 4,096 samples. A window start counts from the base of
its symbol, so the base is sample 0 of every window.

Replica load
------------

A replica is 2,048 samples of 2 bits, sent as one packet of 64 beats. Word ``w``
holds samples ``32w`` to ``32w + 31``, and sample ``32w + i`` is in bits
``2i + 1`` and ``2i``. Bit ``2i`` is the sign of the real part and bit ``2i + 1``
the sign of the imaginary part, with 1 meaning negative. The cell is taken from
``rep_tdest`` and the tag from ``rep_tuser`` of the first beat. A packet ends
at the beat with ``rep_tlast`` high.

Each cell has one replica slot with a loaded bit and a stored tag. Define the
next symbol of cell ``c`` as the symbol of cell ``c``'s next pass: the symbol
being processed, if cell ``c``'s pass in it has not started or been skipped,
and otherwise the next symbol to be processed. For a cell that is not enabled
in the symbol being processed, that symbol stays the next symbol until the
sequencer has passed the cell's index, as if its pass had been skipped there. A
symbol outside a measurement counts as processed when its strobe arrives. For a
packet to cell ``c`` with tag ``T``, let ``d = (T - next symbol) mod 16``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Cell ``c``'s pass runs, or the slot is loaded with the tag of the next
       symbol
     - The packet waits. Its first two beats may already be taken into the
       port's two-beat skid buffer, because ``rep_tready`` is registered and
       cannot refuse by ``rep_tdest`` in the same cycle. No further beat is
       accepted until the wait ends
   * - ``d`` is 8 to 15 (a symbol that cell ``c`` has already passed)
     - Accepted and dropped; REPLICA_LATE counts it
   * - ``rep_tdest`` is 12 to 15
     - Accepted and dropped; REPLICA_ERRORS counts it
   * - Otherwise
     - Accepted into the slot, whose loaded bit clears at the first beat
   * - A stored packet ends with exactly 64 beats
     - The loaded bit is set and the tag stored
   * - A stored packet ends before or after beat 64
     - The loaded bit stays clear; REPLICA_ERRORS counts it. Beats past 64 are
       accepted and dropped

A pass of cell ``c`` in symbol ``m`` uses the slot if it is loaded with tag
``m mod 16``, and clears the loaded bit as it starts. Otherwise the pass is
skipped: SKIPPED counts it and the report's skipped flag is set. A slot loaded
with another tag is left as it is, so that a replica loaded early for a later
symbol is kept.

Cells ``4k`` to ``4k + 3`` keep their slots in one macro. While a pass runs,
it reads its replica from that macro once in 32 cycles, and a beat of a packet
to one of the other three cells of the macro that meets such a read waits one
cycle, with ``rep_tready`` low for one cycle. No beat is lost.

Reports
-------

Each enabled cell gives exactly one report for each measurement that is
processed, after its last pass or skip in the measurement's last symbol. A base
report is two words. ``rpt_tuser`` is high on the first word and ``rpt_tlast``
on the second. Reports leave in measurement order, and in cell order within a
measurement.

Word 0:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - ``cell``
     - Cell index
   * - 59:52
     - ``measurement``
     - Measurement number, modulo 256
   * - 51:40
     - ``window``
     - Window start used, in samples from the symbol base
   * - 39:23
     - ``delay``
     - Absolute delay of the earliest peak, in 1/16 sample, unsigned
   * - 22:21
     - ``hypothesis``
     - Frequency hypothesis of the peak, 0 to 2
   * - 20:0
     - ``peak_power``
     - Noncoherent power at the peak

Word 1:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63:47
     - (zero)
     -
   * - 46:40
     - ``index``
     - Lane index of the peak, 0 to ``LANES`` - 1
   * - 39:32
     - ``symbols``
     - Passes completed for this cell in the measurement
   * - 31:26
     - (zero)
     -
   * - 25
     - ``no_path``
     - No pass completed, or no peak exceeded the threshold
   * - 24
     - ``saturated``
     - A power or a noncoherent sum of this cell saturated
   * - 23
     - ``edge``
     - The peak is at lane 0 or ``LANES`` - 1, and is not interpolated
   * - 22
     - ``skipped``
     - At least one pass of this cell in the measurement was skipped
   * - 21
     - ``overrun``
     - At least one pass of this cell read samples that had left the ring
   * - 20:0
     - ``noise_floor``
     - Noise floor that the threshold was applied to

With ``no_path`` set, ``delay``, ``hypothesis``, ``peak_power`` and ``index``
are 0. If no pass completed, ``noise_floor`` is 0 too. With ``overrun`` set,
the power, delay and floor fields come from whatever the ring held, and mean
nothing.

The report stream may be held off for any time. Reports then wait in a FIFO of
4 reports. A report that finds the FIFO full is dropped whole and REPORTS_LOST
counts it. A report keeps its FIFO slot until the rising edge after the one that
loads its word 1 into the port register, and the slot takes a new report from
the next rising edge on. The lanes never stall for the report stream.

APB
---

The slave follows the APB protocol with ``apb_pready`` and ``apb_pslverr``.
Every access crosses into the core domain and back, so it takes several
``apb_pclk`` cycles. An access to an address that the map below does not name
completes with ``apb_pslverr`` high, writes nothing and reads 0. Read-only
registers ignore writes.

Registers
---------

Addresses are byte offsets. Fields not named read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Offset
     - Register
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 31:24 0x48, 23:16 0x43, 15:8 ``LANES``, 7:0 revision (0x01 base)
   * - 0x004
     - CTRL
     - RW
     - 0 START (write 1 to queue a measurement, and writing 0 takes back
       nothing; reads 1 while one is queued), 1 CONTINUOUS (queue the next
       measurement as each one starts)
   * - 0x008
     - CONFIG
     - RW
     - 3:0 NSYM, the symbols of a measurement less one (reset 0);
       12:8 PSHIFT, the right shift of the power (reset 12)
   * - 0x00C
     - STATUS
     - RO
     - 0 RUNNING (1 from a measurement's start while any measurement claims
       strobes, has a symbol queued or has a search not yet issued, and the
       last reports can still follow after it falls), 1 QUEUED, 15:8 the
       number of the latest measurement started
   * - 0x010
     - PASS_CYCLES
     - RO
     - 31:0 cycles from the first preload cycle of a symbol's first pass to the
       last accumulate cycle of its last pass, taken once the symbol's last
       pass or skip has started and its last pass has ended. A symbol whose
       passes were all skipped or dropped leaves it unchanged
   * - 0x014
     - LOADED
     - RO
     - 11:0 loaded bit of each cell's replica slot
   * - 0x018
     - SYMBOLS
     - RO
     - 15:0 symbol strobes counted since the core reset, wrapping after
       0xFFFF
   * - 0x020
     - REPLICA_ERRORS
     - WC
     - 15:0 replica packets of the wrong length or cell
   * - 0x024
     - REPLICA_LATE
     - WC
     - 15:0 replica packets for a symbol already passed
   * - 0x028
     - SKIPPED
     - WC
     - 15:0 passes skipped
   * - 0x02C
     - OVERRUNS
     - WC
     - 15:0 passes flagged as overrun
   * - 0x030
     - REPORTS_LOST
     - WC
     - 15:0 reports dropped at a full FIFO, and reports of a measurement that
       is not processed
   * - 0x100 + 16c
     - WINDOW[c]
     - RW
     - 11:0 window start of cell ``c`` (reset 0)
   * - 0x104 + 16c
     - STEP[c]
     - RW
     - 9:0 phase step between frequency hypotheses, in 1/1024 turn per segment
       (reset 0)
   * - 0x108 + 16c
     - THRESHOLD[c]
     - RW
     - 7:0 threshold over the noise floor, in 1/16 (reset 0x40, that is 4.0)
   * - 0x10C + 16c
     - ENABLE[c]
     - RW
     - 0 cell ``c`` takes part in measurements (reset 0)

``c`` is 0 to 11. The counters (WC) saturate at 0xFFFF. Any write clears
them, whatever its data, and a read leaves them unchanged. A write and a count
in the same cycle leave the counter at 0.

Measurements
------------

A measurement is NSYM + 1 consecutive symbols. Writing CTRL.START queues one. A
queued measurement starts at the first strobe that no running measurement
claims. If a measurement is already queued, START has no further effect. With
CONTINUOUS set, a new measurement is queued each time one starts, so
measurements follow each other without a gap until you clear it. Clearing it
queues no further measurement, and one that is already queued still runs.
Measurements are numbered from 0 in the order they start after the core reset.

A measurement is in flight from its start until the search of its last enabled
cell has been requested, and up to four measurements can be in flight. Each
takes its own copy of the cell registers and CONFIG as they stand at its start,
and its passes, searches and reports use that copy alone. A write to a cell
register or CONFIG therefore takes effect from the next measurement. The last
passes and searches of one measurement are never disturbed by the start of the
next.

A measurement that starts while four are in flight is not processed. It still
claims its NSYM + 1 strobes and its number, so the next measurement starts as
usual. Each of its strobes counts one skipped pass for each cell enabled at its
start, and REPORTS_LOST counts one report for each of those cells. This needs
strobes far closer together than any symbol of the air interface.

In each symbol of a measurement the enabled cells are processed in index order.
A pass of cell ``c`` starts once the previous pass has finished and sample
``base + WINDOW[c] + LANES + 2046`` has been accepted. Its first preload cycle
comes 6 cycles after that sample is accepted, or 7 when the sample's ring write
meets a ring read. Passes that find their samples already there run back to
back, 2,048 + ``LANES`` cycles each. A pass that finds no usable replica is
skipped in the cycle that would have been its first preload cycle, so a skip
waits for its samples and for the previous pass as a pass does. The next pass
can start 5 cycles after a skip, and one cycle later for each cell not enabled
in between.

A symbol waits from its strobe until its first pass or skip starts. A symbol
whose strobe arrives while three earlier symbols still wait is not processed:
each enabled cell counts one skipped pass for it. The block thus holds the
symbol being processed and three waiting symbols. At the nominal rate a symbol
waits at most (4,095 + 2,102) / 2,192 = 2.83 symbol periods, so every symbol is
processed for every enabled cell, whatever the windows. A symbol of a
measurement in which no cell is enabled is queued and waits like any other, so
it can cause a later symbol to be dropped. It leaves the queue once the
sequencer has stepped past all twelve cells, about 13 cycles after it becomes
the symbol being processed.

A pass overruns when, as it starts, the newest sample accepted is
``base + WINDOW[c] + 4088`` or later, because its oldest samples can then be
overwritten before they are read. At the nominal rate, windows that ascend with
the cell index never overrun, as long as each symbol's last pass ends before the
next symbol's first pass has its samples, so that the next symbol's passes are
not held up.

The first pass of a cell to complete in a measurement writes its noncoherent
sums, and each later pass adds to them. A cell's search is requested once its
last pass in the measurement has ended or its last skip has started, in
measurement order and, within a measurement, in cell order. Up to four requests
wait in the search's queue, and a search of a cell with a completed pass waits
for the noncoherent writes of that cell's last pass. A cell's first pass or skip
in a measurement also waits until the search of the same cell in an earlier
measurement has been requested. That search has read the sums before the new
pass first writes them, 2,121 cycles after the pass starts.

A cell's report reaches the FIFO at most 4,800 cycles after its last pass ends
or its last skip starts, or after the last search request of the measurement
before, if that is later: 182 cycles for the writes of that pass, then the
searches of at most twelve cells with a completed pass, 361 cycles each, and of
at most 47 cells without one, 4 cycles each. PASS_CYCLES is 12 x (2,048 +
``LANES``) = 25,248 for a symbol whose twelve passes run back to back.

Resets
------

Each domain has its own reset. Either may be asserted at any time, and the other
domain goes on running.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - ``core_rst_n`` falls
     - ``smp_tready``, ``rep_tready`` and ``rpt_tvalid`` are low from the second
       ``core_clk`` rising edge after the fall. The core logic resets one edge
       later. A beat accepted in between is lost with the rest of the state
   * - Core domain in reset
     - Configuration, counters, replica slots, the ring, the FIFO and the
       measurement state return to their defaults. A report cut in its middle
       is lost, and the receiver must drop it: the next report starts with
       ``rpt_tuser`` high
   * - ``core_rst_n`` rises
     - The core logic runs from the fifth ``core_clk`` rising edge after the
       rise. ``smp_tready`` and ``rep_tready`` rise after the sixth edge, so the
       first beat that can be accepted is at the seventh edge. Sample and symbol
       numbers restart at 0
   * - APB access while the bridge sees the core in reset
     - Completes with ``apb_pslverr`` high, reads 0 and writes nothing
   * - APB access in flight when the core reset starts, or started before the
       bridge sees the core in reset
     - If the core domain answered the access before the core logic reset,
       the access completes normally with its read data and ``apb_pslverr``
       low, possibly while the core domain is still in reset. A write was then
       carried out, and the reset undoes it. Otherwise the access waits for the
       core to leave reset, then completes with ``apb_pslverr`` high, reads 0
       and writes nothing
   * - ``apb_presetn`` falls
     - The bridge returns to idle and ``apb_pready`` is low. An access in flight
       is either carried out whole in the core domain or not at all, never with
       other address or data
   * - ``apb_presetn`` rises
     - The bridge accepts an access from the fourth ``apb_pclk`` rising edge after
       the rise

A reset of the APB domain alone leaves the core domain, its registers and any
measurement running. A reset of the core domain alone leaves the APB bridge
running, and its accesses fail as above until the core leaves reset.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Counter cleared by a write in the cycle it counts
     - The counter reads 0
   * - Cell register or CONFIG written during a measurement
     - Takes effect from the next measurement
   * - Measurement start while four measurements are in flight
     - Not processed. Its strobes count skipped passes and REPORTS_LOST counts
       its reports
   * - Strobe while three earlier symbols wait
     - The symbol is not processed. Its enabled cells count skipped passes
   * - Cell's first pass or skip in a measurement while the cell's search in
       an earlier measurement is not yet requested
     - The pass or skip waits, and later cells wait behind it
   * - CTRL.START written while a measurement is queued
     - No further effect
   * - Replica packet to a cell whose pass runs
     - Waits until the pass has ended. Its next beat can be taken 2 cycles
       after the pass's last accumulate cycle
   * - First beat of a replica packet near its cell's pass start or skip,
       where the cell's next symbol changes
     - A first beat is judged when it leaves the skid buffer, at the earliest
       in the cycle after the port accepts it. One judged 2 or more cycles
       before the pass's first preload cycle or the skip meets the old next
       symbol. One judged later meets the new next symbol, after the skip, or
       after a pass once the pass has ended. A first beat accepted 2 cycles
       before or later therefore always meets the new next symbol
   * - Replica read and replica write on one macro in one cycle
     - The read goes first and the write waits one cycle. ``rep_tready`` is
       low in the next cycle, for one cycle
   * - Ring read and ring write on one macro in one cycle
     - The read goes first; the written word waits in a one-word buffer. A
       pass that waits for a sample of that word starts one cycle later
   * - Noncoherent update and peak search on one macro in one cycle
     - The update goes first and the search waits. Not visible at the ports
   * - Report ready while the FIFO is empty
     - ``rpt_tvalid`` stays low; no word is invented
