--- a/rtl/peak_search.sv
+++ b/rtl/peak_search.sv
@@ -42,6 +42,7 @@
   localparam int DIVISOR_BITS = POWER_BITS + 3;
   localparam int DELAY_BITS = 17;
   localparam int SCALED_BITS = POWER_BITS + 8;
+  localparam int POSITION_BITS = LANE_INDEX_BITS + 5;
   localparam logic [LANE_INDEX_BITS-1:0] LAST_LANE = LANE_INDEX_BITS'(LANES - 1);
 
   typedef struct packed {
@@ -126,6 +127,7 @@
   logic                           queue_lost;
   logic                           head_ready;
   logic                           head_waits;
+  logic                           report_gap;
   request_t                       head;
   logic [1:0]                     queue_wait [QUEUE_DEPTH];
 
@@ -134,7 +136,7 @@
   assign queue_lost = request_in_valid && queue_full;
   assign head = queue[queue_head];
   assign head_waits = head.has_data && (queue_wait[queue_head] != 2'b00);
-  assign head_ready = (queue_count != '0) && !head_waits;
+  assign head_ready = (queue_count != '0) && !head_waits && !report_gap;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -173,6 +175,9 @@
     LEVEL,
     PEAK,
     PEAK_LAST,
+    SECOND,
+    SECOND_LAST,
+    SECOND_CHECK,
     INTERP_DIFFERENCE,
     INTERP_SUM,
     INTERP_DIVIDE,
@@ -184,8 +189,12 @@
   request_t job;
 
   // Issue the reads of one pass over the cell's words
+  // The fourth read pauses at each candidate for the second path, and resumes after the two lanes it holds.
   logic                       issue_active;
   logic                       pass_start;
+  logic                       pass_pause;
+  logic                       pass_resume;
+  logic [LANE_INDEX_BITS:0]   items;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -194,6 +203,11 @@
     end else if (pass_start) begin
       issue_active <= 1'b1;
       read_lane    <= '0;
+    end else if (pass_resume) begin
+      issue_active <= 1'b1;
+      read_lane    <= LANE_INDEX_BITS'(items);
+    end else if (pass_pause) begin
+      issue_active <= 1'b0;
     end else if (issue_active && read_grant) begin
       issue_active <= (read_lane != LAST_LANE);
       read_lane    <= read_lane + 1'b1;
@@ -240,7 +254,6 @@
   logic [TOTAL_BITS-1:0]       total;
   logic [TOTAL_BITS-1:0]       low_sum;
   logic [LANE_INDEX_BITS:0]    low_count;
-  logic [LANE_INDEX_BITS:0]    items;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -306,52 +319,148 @@
   logic [POWER_BITS-1:0]      peak_value;
   logic [POWER_BITS-1:0]      peak_previous;
   logic [POWER_BITS-1:0]      peak_next;
+  logic                       scan_pass;
 
   // Test the lane before the newest word, or the last lane once the pass is over
-  assign candidate_has_next = (state == PEAK);
-  assign candidate_check = (state == PEAK) ? (word_valid && items != '0) : (state == PEAK_LAST);
+  assign scan_pass = (state == PEAK) || (state == SECOND);
+  assign candidate_has_next = scan_pass;
+  assign candidate_check = scan_pass ? (word_valid && items != '0) : ((state == PEAK_LAST) || (state == SECOND_LAST));
   assign candidate_lane = LANE_INDEX_BITS'(items - 1'b1);
   assign candidate_peak = (LEVEL_BITS'(window_current) > level) &&
                           ((candidate_lane == '0) || (window_current > window_previous)) &&
                           (!candidate_has_next || (window_current >= word_value));
 
+  // Measure the half-power run and test candidates for the second path in the fourth read
+  logic                       at_peak;
+  logic                       after_peak;
+  logic [POWER_BITS:0]        half_reference;
+  logic                       half_power;
+  logic                       falls_before;
+  logic                       falls_after;
+  logic                       second_candidate;
+  logic                       second_phase;
+  logic                       second_found;
+  logic [LANE_INDEX_BITS-1:0] second_lane;
+  logic [1:0]                 second_hypothesis;
+  logic [POWER_BITS-1:0]      second_value;
+  logic [LANE_INDEX_BITS-1:0] width;
+  logic                       width_open;
+  logic                       width_from_first;
+
+  assign at_peak = (candidate_lane == peak_lane);
+  assign after_peak = (candidate_lane > peak_lane);
+  assign half_power = ({window_current, 1'b0} >= half_reference);
+  assign falls_before = half_power && (window_current <= word_value);
+  assign falls_after = half_power && (window_current <= window_previous);
+  assign second_candidate = candidate_check && candidate_peak && after_peak;
+
   // Form the interpolated delay
   logic [POWER_BITS-1:0] rise;
   logic [POWER_BITS-1:0] fall;
   logic [POWER_BITS:0]   spread;
   logic [POWER_BITS:0]   imbalance;
   logic                  imbalance_negative;
-  logic [DELAY_BITS-1:0] delay_base;
+  logic [POWER_BITS-1:0] interp_value;
   logic signed [4:0]     offset;
-  logic [DELAY_BITS-1:0] delay;
+  logic signed [4:0]     peak_offset;
+  logic signed [4:0]     second_offset;
+  logic [DELAY_BITS-1:0] peak_delay;
+  logic [DELAY_BITS-1:0] second_delay;
 
-  assign delay_base = DELAY_BITS'({job.window, 4'd0}) + DELAY_BITS'({peak_lane, 4'd0});
+  assign interp_value = second_phase ? second_value : peak_value;
   assign offset = imbalance_negative ? -5'(divide_quotient[3:0]) : 5'(divide_quotient[3:0]);
-  assign delay = delay_base + DELAY_BITS'(offset);
 
-  // Assemble the report words
+  // Keep a zero offset for a peak at the window edge, which is not interpolated
+  assign peak_delay = DELAY_BITS'({job.window, 4'd0}) + DELAY_BITS'({peak_lane, 4'd0}) +
+                      DELAY_BITS'(peak_offset);
+  assign second_delay = DELAY_BITS'({job.window, 4'd0}) + DELAY_BITS'({second_lane, 4'd0}) +
+                        DELAY_BITS'(second_offset);
+
+  // Compare a candidate with the earliest peak two samples on, both counted from the window start
+  // The window start is common to both delays, so the compare needs only the lane and offset bits.
+  logic [POSITION_BITS-1:0] second_reach;
+  logic [POSITION_BITS-1:0] second_position;
+  logic                     second_far;
+
+  assign second_position = POSITION_BITS'({second_lane, 4'd0}) + POSITION_BITS'(second_offset);
+  assign second_far = (second_position >= second_reach);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      half_reference <= '0;
+      second_reach   <= '0;
+    end else begin
+      half_reference <= {1'b0, peak_value} + {1'b0, noise_floor};
+      second_reach   <= POSITION_BITS'({peak_lane, 4'd0}) + POSITION_BITS'(peak_offset) + POSITION_BITS'(32);
+    end
+  end
+
+  // Assemble the report, keeping only the fields that can be other than zero
+  typedef struct packed {
+    logic [3:0]                 cell_index;
+    logic [7:0]                 measurement;
+    logic [11:0]                window;
+    logic [DELAY_BITS-1:0]      delay;
+    logic [1:0]                 hypothesis;
+    logic [POWER_BITS-1:0]      power;
+    logic [LANE_INDEX_BITS-1:0] index;
+    logic [7:0]                 symbols;
+    logic                       no_path;
+    logic                       saturated;
+    logic                       edge_peak;
+    logic                       skipped;
+    logic                       overrun;
+    logic [POWER_BITS-1:0]      noise_floor;
+    logic                       width_edge;
+    logic [LANE_INDEX_BITS-1:0] width;
+    logic                       no_second;
+    logic                       second_edge;
+    logic [LANE_INDEX_BITS-1:0] second_index;
+    logic [DELAY_BITS-1:0]      second_delay;
+    logic [1:0]                 second_hypothesis;
+    logic [POWER_BITS-1:0]      second_power;
+  } report_t;
+
   logic [15:0] saturated_flags;
   logic        edge_peak;
+  logic        second_edge;
   logic        report_push;
-  logic [63:0] report_word [2];
+  report_t     report;
 
   assign saturated_flags = 16'(saturated);
   assign edge_peak = (peak_lane == '0) || (peak_lane == LAST_LANE);
+  assign second_edge = (second_lane == LAST_LANE);
 
   always_comb begin
-    report_word[0] = {job.cell_index, job.measurement, job.window, {DELAY_BITS{1'b0}}, 2'd0, {POWER_BITS{1'b0}}};
-    report_word[1] = {17'd0, {LANE_INDEX_BITS{1'b0}}, job.symbols, 6'd0, 1'b1, 1'b0, 1'b0,
-                      job.skipped, job.overrun, {POWER_BITS{1'b0}}};
+    report             = '0;
+    report.cell_index  = job.cell_index;
+    report.measurement = job.measurement;
+    report.window      = job.window;
+    report.symbols     = job.symbols;
+    report.no_path     = 1'b1;
+    report.skipped     = job.skipped;
+    report.overrun     = job.overrun;
+    report.no_second   = 1'b1;
     if (job.has_data) begin
-      report_word[1][24]             = saturated_flags[job.cell_index];
-      report_word[1][POWER_BITS-1:0] = noise_floor;
+      report.saturated   = saturated_flags[job.cell_index];
+      report.noise_floor = noise_floor;
       if (found) begin
-        report_word[0][39:23] = edge_peak ? delay_base : delay;
-        report_word[0][22:21] = peak_hypothesis;
-        report_word[0][20:0]  = peak_value;
-        report_word[1][46:40] = peak_lane;
-        report_word[1][25]    = 1'b0;
-        report_word[1][23]    = edge_peak;
+        report.delay      = peak_delay;
+        report.hypothesis = peak_hypothesis;
+        report.power      = peak_value;
+        report.index      = peak_lane;
+        report.no_path    = 1'b0;
+        report.edge_peak  = edge_peak;
+        report.width      = width;
+        report.width_edge = width_from_first || width_open;
+      end
+      if (second_found) begin
+        report.no_second         = 1'b0;
+        report.second_edge       = second_edge;
+        report.second_index      = second_lane;
+        report.second_delay      = second_delay;
+        report.second_hypothesis = second_hypothesis;
+        report.second_power      = second_value;
       end
     end
   end
@@ -376,6 +485,16 @@
       peak_value         <= '0;
       peak_previous      <= '0;
       peak_next          <= '0;
+      peak_offset        <= '0;
+      second_phase       <= 1'b0;
+      second_found       <= 1'b0;
+      second_lane        <= '0;
+      second_hypothesis  <= '0;
+      second_value       <= '0;
+      second_offset      <= '0;
+      width              <= '0;
+      width_open         <= 1'b0;
+      width_from_first   <= 1'b0;
       rise               <= '0;
       fall               <= '0;
       spread             <= '0;
@@ -385,11 +504,18 @@
       case (state)
         IDLE: begin
           if (head_ready) begin
-            job   <= head;
-            total <= '0;
-            items <= '0;
-            found <= 1'b0;
-            state <= head.has_data ? TOTAL : REPORT;
+            job              <= head;
+            total            <= '0;
+            items            <= '0;
+            found            <= 1'b0;
+            peak_offset      <= '0;
+            second_phase     <= 1'b0;
+            second_found     <= 1'b0;
+            second_offset    <= '0;
+            width            <= '0;
+            width_open       <= 1'b1;
+            width_from_first <= 1'b1;
+            state            <= head.has_data ? TOTAL : REPORT;
           end
         end
 
@@ -465,16 +591,94 @@
             peak_value      <= window_current;
             peak_previous   <= window_previous;
             peak_next       <= '0;
-            state           <= REPORT;
+            state           <= SECOND;
+          end else if (found) begin
+            state <= edge_peak ? SECOND : INTERP_DIFFERENCE;
+          end else begin
+            state <= REPORT;
+          end
+        end
+
+        // Measure the half-power run and pause at each candidate for the second path
+        // A candidate's neighbours go to the earliest peak's registers, whose interpolation is done. The run
+        // to the right of the earliest peak always ends before the first candidate, because a candidate rises.
+        SECOND: begin
+          if (word_valid) begin
+            if (candidate_check) begin
+              if (at_peak) begin
+                width <= width + 1'b1;
+              end else if (!after_peak) begin
+                if (falls_before) begin
+                  width <= width + 1'b1;
+                end else begin
+                  width            <= '0;
+                  width_from_first <= 1'b0;
+                end
+              end else if (width_open) begin
+                if (falls_after) begin
+                  width <= width + 1'b1;
+                end else begin
+                  width_open <= 1'b0;
+                end
+              end
+            end
+            window_previous   <= window_current;
+            window_current    <= word_value;
+            window_hypothesis <= word_hypothesis;
+            items             <= items + 1'b1;
+            if (items == (LANE_INDEX_BITS+1)'(LANES - 1)) begin
+              state <= SECOND_LAST;
+            end
+            if (second_candidate) begin
+              second_phase      <= 1'b1;
+              second_lane       <= candidate_lane;
+              second_hypothesis <= window_hypothesis;
+              second_value      <= window_current;
+              peak_previous     <= window_previous;
+              peak_next         <= word_value;
+              state             <= INTERP_DIFFERENCE;
+            end
+          end
+        end
+
+        // Test the last lane, which is not interpolated
+        SECOND_LAST: begin
+          if (at_peak || (width_open && after_peak && falls_after)) begin
+            width <= width + 1'b1;
+          end else if (after_peak) begin
+            width_open <= 1'b0;
+          end
+          if (second_candidate) begin
+            second_lane       <= candidate_lane;
+            second_hypothesis <= window_hypothesis;
+            second_value      <= window_current;
+            second_offset     <= '0;
+            state             <= SECOND_CHECK;
           end else begin
-            state <= (found && !edge_peak) ? INTERP_DIFFERENCE : REPORT;
+            state <= REPORT;
+          end
+        end
+
+        // Take the candidate if it lies two samples or more after the earliest peak, or go on reading
+        // The window registers still hold the candidate and the lane after it, so the read resumes at the
+        // lane after those.
+        SECOND_CHECK: begin
+          if (second_far) begin
+            second_found <= 1'b1;
+            state        <= REPORT;
+          end else if (second_lane == LAST_LANE) begin
+            state <= REPORT;
+          end else if (items == (LANE_INDEX_BITS+1)'(LANES)) begin
+            state <= SECOND_LAST;
+          end else begin
+            state <= SECOND;
           end
         end
 
         // Interpolate between the neighbours
         INTERP_DIFFERENCE: begin
-          rise  <= peak_value - peak_previous;
-          fall  <= peak_value - peak_next;
+          rise  <= interp_value - peak_previous;
+          fall  <= interp_value - peak_next;
           state <= INTERP_SUM;
         end
 
@@ -487,7 +691,13 @@
 
         INTERP_DIVIDE: begin
           if (!divide_busy && !divide_start) begin
-            state <= REPORT;
+            if (second_phase) begin
+              second_offset <= offset;
+              state         <= SECOND_CHECK;
+            end else begin
+              peak_offset <= offset;
+              state       <= SECOND;
+            end
           end
         end
 
@@ -502,10 +712,26 @@
     end
   end
 
+  // Space the reports by the port's three words
+  // A search without data takes two cycles and the port needs three for its report, so a burst of such searches
+  // would fill the FIFO and lose reports while the stream is always ready.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      report_gap <= 1'b0;
+    end else begin
+      report_gap <= report_push;
+    end
+  end
+
   assign queue_pop = (state == IDLE) && head_ready;
   assign pass_start = (queue_pop && head.has_data) ||
                       ((state == TOTAL) && word_valid && (items == (LANE_INDEX_BITS+1)'(LANES - 1))) ||
-                      ((state == FLOOR_DIVIDE) && !divide_busy && !divide_start);
+                      ((state == FLOOR_DIVIDE) && !divide_busy && !divide_start) ||
+                      ((state == PEAK_LAST) && (found ? edge_peak : candidate_peak)) ||
+                      ((state == INTERP_DIVIDE) && !second_phase && !divide_busy && !divide_start);
+  assign pass_pause = (state == SECOND) && second_candidate;
+  assign pass_resume = (state == SECOND_CHECK) && !second_far && (second_lane != LAST_LANE) &&
+                       (items != (LANE_INDEX_BITS+1)'(LANES));
   assign report_push = (state == REPORT);
 
   // Tell the sequencer when a request leaves the queue
@@ -531,23 +757,22 @@
   assign divide_divisor_in = divide_floor ? DIVISOR_BITS'(low_count) : DIVISOR_BITS'({spread, 1'b0});
 
   // Keep the reports in a FIFO, one slot per report
-  // A slot is freed one cycle after its second word is loaded into the port register, so the block holds
+  // A slot is freed one cycle after its third word is loaded into the port register, so the block holds
   // four reports however the words are spread over the FIFO, the skid stage and the port register.
   localparam int SLOT_BITS = $clog2(FIFO_REPORTS);
-  localparam int WORD_BITS = SLOT_BITS + 2;
 
-  logic [127:0]         fifo [FIFO_REPORTS];
+  report_t              fifo [FIFO_REPORTS];
   logic [SLOT_BITS:0]   fifo_head;
   logic [SLOT_BITS:0]   fifo_tail;
   logic                 fifo_full;
   logic                 fifo_push;
   logic                 fifo_release;
-  logic [WORD_BITS-1:0] port_word;
+  logic [1:0]           port_part;
   logic                 port_taken;
 
   assign fifo_full = (fifo_tail == {~fifo_head[SLOT_BITS], fifo_head[SLOT_BITS-1:0]});
   assign fifo_push = report_push && !fifo_full;
-  assign fifo_release = port_taken && port_word[0];
+  assign fifo_release = port_taken && (port_part == 2'd2);
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -560,7 +785,7 @@
     end else begin
       report_lost <= (report_push && !fifo_push) || queue_lost;
       if (fifo_push) begin
-        fifo[fifo_tail[SLOT_BITS-1:0]] <= {report_word[1], report_word[0]};
+        fifo[fifo_tail[SLOT_BITS-1:0]] <= report;
         fifo_tail                      <= fifo_tail + 1'b1;
       end
       if (fifo_release) begin
@@ -569,38 +794,133 @@
     end
   end
 
+  // Lay out the three words of the report being fetched
+  typedef struct packed {
+    logic [3:0]            cell_index;
+    logic [7:0]            measurement;
+    logic [11:0]           window;
+    logic [DELAY_BITS-1:0] delay;
+    logic [1:0]            hypothesis;
+    logic [POWER_BITS-1:0] power;
+  } word_0_t;
+
+  typedef struct packed {
+    logic [16:0]                zero_high;
+    logic [LANE_INDEX_BITS-1:0] index;
+    logic [7:0]                 symbols;
+    logic [5:0]                 zero_low;
+    logic                       no_path;
+    logic                       saturated;
+    logic                       edge_peak;
+    logic                       skipped;
+    logic                       overrun;
+    logic [POWER_BITS-1:0]      noise_floor;
+  } word_1_t;
+
+  typedef struct packed {
+    logic [6:0]                 zero;
+    logic                       width_edge;
+    logic [LANE_INDEX_BITS-1:0] width;
+    logic                       no_second;
+    logic                       second_edge;
+    logic [LANE_INDEX_BITS-1:0] second_index;
+    logic [DELAY_BITS-1:0]      second_delay;
+    logic [1:0]                 second_hypothesis;
+    logic [POWER_BITS-1:0]      second_power;
+  } word_2_t;
+
+  logic [SLOT_BITS:0] fetch_slot;
+  logic [1:0]         fetch_part;
+  report_t            fetch_report;
+  word_0_t            fetch_word_0;
+  word_1_t            fetch_word_1;
+  word_2_t            fetch_word_2;
+
+  assign fetch_report = fifo[fetch_slot[SLOT_BITS-1:0]];
+
+  always_comb begin
+    fetch_word_0.cell_index  = fetch_report.cell_index;
+    fetch_word_0.measurement = fetch_report.measurement;
+    fetch_word_0.window      = fetch_report.window;
+    fetch_word_0.delay       = fetch_report.delay;
+    fetch_word_0.hypothesis  = fetch_report.hypothesis;
+    fetch_word_0.power       = fetch_report.power;
+
+    fetch_word_1             = '0;
+    fetch_word_1.index       = fetch_report.index;
+    fetch_word_1.symbols     = fetch_report.symbols;
+    fetch_word_1.no_path     = fetch_report.no_path;
+    fetch_word_1.saturated   = fetch_report.saturated;
+    fetch_word_1.edge_peak   = fetch_report.edge_peak;
+    fetch_word_1.skipped     = fetch_report.skipped;
+    fetch_word_1.overrun     = fetch_report.overrun;
+    fetch_word_1.noise_floor = fetch_report.noise_floor;
+
+    fetch_word_2                   = '0;
+    fetch_word_2.width_edge        = fetch_report.width_edge;
+    fetch_word_2.width             = fetch_report.width;
+    fetch_word_2.no_second         = fetch_report.no_second;
+    fetch_word_2.second_edge       = fetch_report.second_edge;
+    fetch_word_2.second_index      = fetch_report.second_index;
+    fetch_word_2.second_delay      = fetch_report.second_delay;
+    fetch_word_2.second_hypothesis = fetch_report.second_hypothesis;
+    fetch_word_2.second_power      = fetch_report.second_power;
+  end
+
+  // Check the sizes at elaboration
+  if (LANES < 48 || LANES > 80 || LANES >= 2 ** LANE_INDEX_BITS) begin : g_lanes_check
+    $error("LANES must be 48 to 80, and fit the lane fields of the report");
+  end
+
+  if ($bits(word_0_t) != 64 || $bits(word_1_t) != 64 || $bits(word_2_t) != 64) begin : g_word_check
+    $error("Every report word must be 64 bits");
+  end
+
   // Copy the next two words into the skid stage
-  // Word positions count words through the FIFO slots; a word's parity picks its skid entry. port_word lags one
-  // cycle: it is the word loaded in the previous cycle when port_taken is set, so rpt_tready reaches only the
-  // port register enables and port_taken.
-  logic [63:0]          skid [2];
-  logic [WORD_BITS-1:0] fetch_word;
-  logic [WORD_BITS-1:0] next_word;
-  logic [WORD_BITS-1:0] skid_level;
-  logic                 fetch;
-  logic                 word_ready;
-  logic                 port_advance;
-
-  assign next_word = port_word + WORD_BITS'(port_taken);
-  assign skid_level = fetch_word - next_word;
-  assign fetch = (fetch_word[WORD_BITS-1:1] != fifo_tail) && (skid_level != WORD_BITS'(2));
+  // A word's part (0 to 2) and slot give its place in the FIFO, and the entry bits alternate between the two
+  // skid entries. port_part and port_entry lag one cycle: they describe the word loaded in the previous cycle
+  // when port_taken is set, so rpt_tready reaches only the port register enables and port_taken.
+  logic [63:0] skid [2];
+  logic        fetch_entry;
+  logic        port_entry;
+  logic        next_entry;
+  logic [1:0]  next_part;
+  logic [1:0]  skid_fill;
+  logic [1:0]  skid_level;
+  logic        fetch;
+  logic        word_ready;
+  logic        port_advance;
+
+  assign next_entry = port_entry ^ port_taken;
+  assign next_part = !port_taken ? port_part : ((port_part == 2'd2) ? 2'd0 : port_part + 2'd1);
+  assign skid_level = skid_fill - 2'(port_taken);
+  assign fetch = (fetch_slot != fifo_tail) && (skid_level != 2'd2);
   assign word_ready = (skid_level != '0);
   assign port_advance = (rpt_tready || !rpt_tvalid) && !rst_port;
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      fetch_word <= '0;
-      port_word  <= '0;
-      port_taken <= 1'b0;
-      skid[0]    <= '0;
-      skid[1]    <= '0;
+      fetch_slot  <= '0;
+      fetch_part  <= '0;
+      fetch_entry <= 1'b0;
+      skid_fill   <= '0;
+      port_part   <= '0;
+      port_entry  <= 1'b0;
+      port_taken  <= 1'b0;
+      skid[0]     <= '0;
+      skid[1]     <= '0;
     end else begin
       if (fetch) begin
-        skid[fetch_word[0]] <= fetch_word[0] ? fifo[fetch_word[SLOT_BITS:1]][127:64] :
-                                               fifo[fetch_word[SLOT_BITS:1]][63:0];
-        fetch_word          <= fetch_word + 1'b1;
+        skid[fetch_entry] <= fetch_part[1] ? fetch_word_2 : (fetch_part[0] ? fetch_word_1 : fetch_word_0);
+        fetch_entry       <= !fetch_entry;
+        fetch_part        <= (fetch_part == 2'd2) ? 2'd0 : fetch_part + 2'd1;
+        if (fetch_part == 2'd2) begin
+          fetch_slot <= fetch_slot + 1'b1;
+        end
       end
-      port_word  <= next_word;
+      skid_fill  <= skid_level + 2'(fetch);
+      port_part  <= next_part;
+      port_entry <= next_entry;
       port_taken <= port_advance && word_ready;
     end
   end
@@ -615,9 +935,9 @@
       rpt_tuser  <= 1'b0;
     end else if (port_advance) begin
       rpt_tvalid <= word_ready;
-      rpt_tdata  <= skid[next_word[0]];
-      rpt_tlast  <= next_word[0];
-      rpt_tuser  <= !next_word[0];
+      rpt_tdata  <= skid[next_entry];
+      rpt_tlast  <= (next_part == 2'd2);
+      rpt_tuser  <= (next_part == 2'd0);
     end
   end
 
--- a/rtl/pass_sequencer.sv
+++ b/rtl/pass_sequencer.sv
@@ -1100,7 +1100,7 @@
   // Revision field of ID, from tie cells that a metal fix can reconnect; the upper four bits count metal fixes
   logic [7:0] revision;
 
-  revision_cells #(.VALUE(8'h01)) u_revision_cells (
+  revision_cells #(.VALUE(8'h02)) u_revision_cells (
     .revision(revision)
   );
 
