// Peak search

module peak_search
  import handari_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_port,
  input  logic                        search_request,
  input  logic [3:0]                  search_cell,
  input  logic [7:0]                  search_measurement,
  input  logic [11:0]                 search_window,
  input  logic [7:0]                  search_threshold,
  input  logic [7:0]                  search_symbols,
  input  logic                        search_skipped,
  input  logic                        search_overrun,
  input  logic                        search_has_data,
  input  logic                        pass_launched,
  input  logic [3:0]                  pass_launched_cell,
  input  logic                        pass_done,
  output logic                        read_request,
  output logic [3:0]                  read_cell,
  output logic [LANE_INDEX_BITS-1:0]  read_lane,
  input  logic                        read_grant,
  input  logic                        read_data_valid,
  input  logic [3*POWER_BITS-1:0]     read_data,
  input  logic [CELLS-1:0]            saturated,
  output logic [63:0]                 rpt_tdata,
  output logic                        rpt_tvalid,
  output logic                        rpt_tlast,
  output logic                        rpt_tuser,
  input  logic                        rpt_tready,
  output logic                        report_lost,
  output logic                        search_taken
);

  localparam int QUEUE_DEPTH = 4;
  localparam int FIFO_REPORTS = 4;
  localparam int TOTAL_BITS = POWER_BITS + LANE_INDEX_BITS;
  localparam int LEVEL_BITS = POWER_BITS + 4;
  localparam int DIVIDEND_BITS = TOTAL_BITS + 1;
  localparam int DIVISOR_BITS = POWER_BITS + 3;
  localparam int DELAY_BITS = 17;
  localparam int SCALED_BITS = POWER_BITS + 8;
  localparam logic [LANE_INDEX_BITS-1:0] LAST_LANE = LANE_INDEX_BITS'(LANES - 1);

  typedef struct packed {
    logic [3:0]                 cell_index;
    logic [7:0]                 measurement;
    logic [11:0]                window;
    logic [7:0]                 threshold;
    logic [7:0]                 symbols;
    logic                       skipped;
    logic                       overrun;
    logic                       has_data;
  } request_t;

  // Register the request next to its source
  request_t request_in;
  logic     request_in_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_in_valid <= 1'b0;
      request_in       <= '0;
    end else begin
      request_in_valid        <= search_request;
      request_in.cell_index   <= search_cell;
      request_in.measurement  <= search_measurement;
      request_in.window       <= search_window;
      request_in.threshold    <= search_threshold;
      request_in.symbols      <= search_symbols;
      request_in.skipped      <= search_skipped;
      request_in.overrun      <= search_overrun;
      request_in.has_data     <= search_has_data;
    end
  end

  // Track the cells of the passes whose noncoherent writes are not done
  // Passes start at least 2,104 cycles apart and finish their writes in order about 2,290 cycles after they start,
  // so two entries hold every pass in flight.
  logic [1:0] flight_valid;
  logic [3:0] flight_cell [2];
  logic [1:0] flight_valid_next;
  logic [3:0] flight_cell_next [2];

  always_comb begin
    flight_valid_next = flight_valid;
    flight_cell_next = flight_cell;
    if (pass_done) begin
      flight_valid_next = {1'b0, flight_valid[1]};
      flight_cell_next[0] = flight_cell[1];
    end
    if (pass_launched) begin
      if (~flight_valid_next[0]) begin
        flight_valid_next[0] = 1'b1;
        flight_cell_next[0] = pass_launched_cell;
      end else begin
        flight_valid_next[1] = 1'b1;
        flight_cell_next[1] = pass_launched_cell;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
      flight_cell[0] <= '0;
      flight_cell[1] <= '0;
    end else begin
      flight_valid <= flight_valid_next;
      flight_cell <= flight_cell_next;
    end
  end

  // Queue the requests
  // A request with data waits for the writes of the passes of its cell that were in flight when it arrived. A later
  // pass of the cell first writes 2,121 cycles after it starts, long after the four queued searches have ended.
  request_t                       queue [QUEUE_DEPTH];
  logic [$clog2(QUEUE_DEPTH)-1:0] queue_head;
  logic [$clog2(QUEUE_DEPTH)-1:0] queue_tail;
  logic [$clog2(QUEUE_DEPTH):0]   queue_count;
  logic                           queue_push;
  logic                           queue_pop;
  logic                           queue_full;
  logic                           queue_lost;
  logic                           head_ready;
  logic                           head_waits;
  request_t                       head;
  logic [1:0]                     queue_wait [QUEUE_DEPTH];

  assign queue_full = (queue_count == ($clog2(QUEUE_DEPTH)+1)'(QUEUE_DEPTH));
  assign queue_push = request_in_valid && !queue_full;
  assign queue_lost = request_in_valid && queue_full;
  assign head = queue[queue_head];
  assign head_waits = head.has_data && (queue_wait[queue_head] != 2'b00);
  assign head_ready = (queue_count != '0) && !head_waits;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= '0;
        queue_wait[i] <= '0;
      end
    end else begin
      if (pass_done) begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          queue_wait[i] <= {1'b0, queue_wait[i][1]};
        end
      end
      if (queue_push) begin
        queue[queue_tail] <= request_in;
        queue_wait[queue_tail] <= {flight_valid_next[1] & (flight_cell_next[1] == request_in.cell_index),
                                   flight_valid_next[0] & (flight_cell_next[0] == request_in.cell_index)};
        queue_tail        <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + ($clog2(QUEUE_DEPTH)+1)'(queue_push) - ($clog2(QUEUE_DEPTH)+1)'(queue_pop);
    end
  end

  // Search sequence
  typedef enum logic [3:0] {
    IDLE,
    TOTAL,
    LOW,
    FLOOR_DIVIDE,
    LEVEL,
    PEAK,
    PEAK_LAST,
    INTERP_DIFFERENCE,
    INTERP_SUM,
    INTERP_DIVIDE,
    REPORT
  } state_t;

  state_t   state;

  request_t job;

  // Issue the reads of one pass over the cell's words
  logic                       issue_active;
  logic                       pass_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      read_lane    <= '0;
    end else if (pass_start) begin
      issue_active <= 1'b1;
      read_lane    <= '0;
    end else if (issue_active && read_grant) begin
      issue_active <= (read_lane != LAST_LANE);
      read_lane    <= read_lane + 1'b1;
    end
  end

  assign read_request = issue_active;
  assign read_cell = job.cell_index;

  // Take the largest of the three sums and its lowest hypothesis
  logic [POWER_BITS-1:0]      field [3];
  logic                       first_wins;
  logic [POWER_BITS-1:0]      pair_value;
  logic [1:0]                 pair_hypothesis;
  logic                       word_valid;
  logic [POWER_BITS-1:0]      word_value;
  logic [1:0]                 word_hypothesis;

  assign field[0] = read_data[POWER_BITS-1:0];
  assign field[1] = read_data[2*POWER_BITS-1:POWER_BITS];
  assign field[2] = read_data[3*POWER_BITS-1:2*POWER_BITS];
  assign first_wins = (field[0] >= field[1]);
  assign pair_value = first_wins ? field[0] : field[1];
  assign pair_hypothesis = first_wins ? 2'd0 : 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid      <= 1'b0;
      word_value      <= '0;
      word_hypothesis <= '0;
    end else begin
      word_valid <= read_data_valid;
      if (read_data_valid) begin
        word_value      <= (pair_value >= field[2]) ? pair_value : field[2];
        word_hypothesis <= (pair_value >= field[2]) ? pair_hypothesis : 2'd2;
      end
    end
  end

  // Mark the lanes of the low set
  logic                        low_valid;
  logic                        low_member;
  logic [POWER_BITS-1:0]       low_value;
  logic [TOTAL_BITS-1:0]       total;
  logic [TOTAL_BITS-1:0]       low_sum;
  logic [LANE_INDEX_BITS:0]    low_count;
  logic [LANE_INDEX_BITS:0]    items;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid  <= 1'b0;
      low_member <= 1'b0;
      low_value  <= '0;
    end else begin
      low_valid <= word_valid && (state == LOW);
      if (word_valid) begin
        low_member <= ((TOTAL_BITS+1)'(word_value) * LANES) <= ({total, 1'b0});
        low_value  <= word_value;
      end
    end
  end

  // Divide sequentially, one quotient bit per cycle
  logic [DIVISOR_BITS-1:0]  divide_remainder;
  logic [DIVIDEND_BITS-1:0] divide_quotient;
  logic [DIVISOR_BITS-1:0]  divide_divisor;
  logic [5:0]               divide_count;
  logic                     divide_start;
  logic [DIVIDEND_BITS-1:0] divide_dividend_in;
  logic [DIVISOR_BITS-1:0]  divide_divisor_in;
  logic [DIVISOR_BITS:0]    divide_trial;
  logic                     divide_fits;
  logic                     divide_busy;

  assign divide_trial = {divide_remainder, divide_quotient[DIVIDEND_BITS-1]};
  assign divide_fits = (divide_trial >= {1'b0, divide_divisor});
  assign divide_busy = (divide_count != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_remainder <= '0;
      divide_quotient  <= '0;
      divide_divisor   <= '0;
      divide_count     <= '0;
    end else if (divide_start) begin
      divide_remainder <= '0;
      divide_quotient  <= divide_dividend_in;
      divide_divisor   <= divide_divisor_in;
      divide_count     <= 6'(DIVIDEND_BITS);
    end else if (divide_busy) begin
      divide_remainder <= DIVISOR_BITS'(divide_fits ? divide_trial - {1'b0, divide_divisor} : divide_trial);
      divide_quotient  <= {divide_quotient[DIVIDEND_BITS-2:0], divide_fits};
      divide_count     <= divide_count - 6'd1;
    end
  end

  // Hold three consecutive lanes for the peak test
  logic [POWER_BITS-1:0]      window_previous;
  logic [POWER_BITS-1:0]      window_current;
  logic [1:0]                 window_hypothesis;
  logic [LEVEL_BITS-1:0]      level;
  logic [POWER_BITS-1:0]      noise_floor;
  logic                       candidate_check;
  logic                       candidate_has_next;
  logic [LANE_INDEX_BITS-1:0] candidate_lane;
  logic                       candidate_peak;
  logic                       found;
  logic [LANE_INDEX_BITS-1:0] peak_lane;
  logic [1:0]                 peak_hypothesis;
  logic [POWER_BITS-1:0]      peak_value;
  logic [POWER_BITS-1:0]      peak_previous;
  logic [POWER_BITS-1:0]      peak_next;

  // Test the lane before the newest word, or the last lane once the pass is over
  assign candidate_has_next = (state == PEAK);
  assign candidate_check = (state == PEAK) ? (word_valid && items != '0) : (state == PEAK_LAST);
  assign candidate_lane = LANE_INDEX_BITS'(items - 1'b1);
  assign candidate_peak = (LEVEL_BITS'(window_current) > level) &&
                          ((candidate_lane == '0) || (window_current > window_previous)) &&
                          (!candidate_has_next || (window_current >= word_value));

  // Form the interpolated delay
  logic [POWER_BITS-1:0] rise;
  logic [POWER_BITS-1:0] fall;
  logic [POWER_BITS:0]   spread;
  logic [POWER_BITS:0]   imbalance;
  logic                  imbalance_negative;
  logic [DELAY_BITS-1:0] delay_base;
  logic signed [4:0]     offset;
  logic [DELAY_BITS-1:0] delay;

  assign delay_base = DELAY_BITS'({job.window, 4'd0}) + DELAY_BITS'({peak_lane, 4'd0});
  assign offset = imbalance_negative ? -5'(divide_quotient[3:0]) : 5'(divide_quotient[3:0]);
  assign delay = delay_base + DELAY_BITS'(offset);

  // Assemble the report words
  logic [15:0] saturated_flags;
  logic        edge_peak;
  logic        report_push;
  logic [63:0] report_word [2];

  assign saturated_flags = 16'(saturated);
  assign edge_peak = (peak_lane == '0) || (peak_lane == LAST_LANE);

  always_comb begin
    report_word[0] = {job.cell_index, job.measurement, job.window, {DELAY_BITS{1'b0}}, 2'd0, {POWER_BITS{1'b0}}};
    report_word[1] = {17'd0, {LANE_INDEX_BITS{1'b0}}, job.symbols, 6'd0, 1'b1, 1'b0, 1'b0,
                      job.skipped, job.overrun, {POWER_BITS{1'b0}}};
    if (job.has_data) begin
      report_word[1][24]             = saturated_flags[job.cell_index];
      report_word[1][POWER_BITS-1:0] = noise_floor;
      if (found) begin
        report_word[0][39:23] = edge_peak ? delay_base : delay;
        report_word[0][22:21] = peak_hypothesis;
        report_word[0][20:0]  = peak_value;
        report_word[1][46:40] = peak_lane;
        report_word[1][25]    = 1'b0;
        report_word[1][23]    = edge_peak;
      end
    end
  end

  // Run the search
  always_ff @(posedge clk) begin
    if (rst) begin
      state              <= IDLE;
      job                <= '0;
      total              <= '0;
      low_sum            <= '0;
      low_count          <= '0;
      items              <= '0;
      noise_floor        <= '0;
      level              <= '0;
      window_previous    <= '0;
      window_current     <= '0;
      window_hypothesis  <= '0;
      found              <= 1'b0;
      peak_lane          <= '0;
      peak_hypothesis    <= '0;
      peak_value         <= '0;
      peak_previous      <= '0;
      peak_next          <= '0;
      rise               <= '0;
      fall               <= '0;
      spread             <= '0;
      imbalance          <= '0;
      imbalance_negative <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (head_ready) begin
            job   <= head;
            total <= '0;
            items <= '0;
            found <= 1'b0;
            state <= head.has_data ? TOTAL : REPORT;
          end
        end

        // Sum M over all lanes
        TOTAL: begin
          if (word_valid) begin
            total <= total + TOTAL_BITS'(word_value);
            items <= items + 1'b1;
            if (items == (LANE_INDEX_BITS+1)'(LANES - 1)) begin
              items     <= '0;
              low_sum   <= '0;
              low_count <= '0;
              state     <= LOW;
            end
          end
        end

        // Sum M over the low set
        LOW: begin
          if (low_valid) begin
            if (low_member) begin
              low_sum   <= low_sum + TOTAL_BITS'(low_value);
              low_count <= low_count + 1'b1;
            end
            items <= items + 1'b1;
            if (items == (LANE_INDEX_BITS+1)'(LANES - 1)) begin
              items <= '0;
              state <= FLOOR_DIVIDE;
            end
          end
        end

        // Divide for the floor, then scale it by the threshold
        FLOOR_DIVIDE: begin
          if (!divide_busy && !divide_start) begin
            noise_floor <= divide_quotient[POWER_BITS-1:0];
            state       <= LEVEL;
          end
        end

        LEVEL: begin
          level <= LEVEL_BITS'((SCALED_BITS'(noise_floor) * SCALED_BITS'(job.threshold)) >> 4);
          state <= PEAK;
        end

        // Find the earliest local maximum above the level
        PEAK: begin
          if (word_valid) begin
            if (candidate_check && candidate_peak && !found) begin
              found           <= 1'b1;
              peak_lane       <= candidate_lane;
              peak_hypothesis <= window_hypothesis;
              peak_value      <= window_current;
              peak_previous   <= window_previous;
              peak_next       <= word_value;
            end
            window_previous   <= window_current;
            window_current    <= word_value;
            window_hypothesis <= word_hypothesis;
            items             <= items + 1'b1;
            if (items == (LANE_INDEX_BITS+1)'(LANES - 1)) begin
              state <= PEAK_LAST;
            end
          end
        end

        PEAK_LAST: begin
          items <= '0;
          if (candidate_peak && !found) begin
            found           <= 1'b1;
            peak_lane       <= candidate_lane;
            peak_hypothesis <= window_hypothesis;
            peak_value      <= window_current;
            peak_previous   <= window_previous;
            peak_next       <= '0;
            state           <= REPORT;
          end else begin
            state <= (found && !edge_peak) ? INTERP_DIFFERENCE : REPORT;
          end
        end

        // Interpolate between the neighbours
        INTERP_DIFFERENCE: begin
          rise  <= peak_value - peak_previous;
          fall  <= peak_value - peak_next;
          state <= INTERP_SUM;
        end

        INTERP_SUM: begin
          spread             <= {1'b0, rise} + {1'b0, fall};
          imbalance          <= (rise >= fall) ? {1'b0, rise - fall} : {1'b0, fall - rise};
          imbalance_negative <= (rise < fall);
          state              <= INTERP_DIVIDE;
        end

        INTERP_DIVIDE: begin
          if (!divide_busy && !divide_start) begin
            state <= REPORT;
          end
        end

        REPORT: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign queue_pop = (state == IDLE) && head_ready;
  assign pass_start = (queue_pop && head.has_data) ||
                      ((state == TOTAL) && word_valid && (items == (LANE_INDEX_BITS+1)'(LANES - 1))) ||
                      ((state == FLOOR_DIVIDE) && !divide_busy && !divide_start);
  assign report_push = (state == REPORT);

  // Tell the sequencer when a request leaves the queue
  assign search_taken = queue_pop;

  // Start the divider for the floor and for the offset
  logic divide_floor;
  logic divide_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_floor  <= 1'b0;
      divide_offset <= 1'b0;
    end else begin
      divide_floor  <= (state == LOW) && low_valid && (items == (LANE_INDEX_BITS+1)'(LANES - 1));
      divide_offset <= (state == INTERP_SUM);
    end
  end

  assign divide_start = divide_floor || divide_offset;
  assign divide_dividend_in = divide_floor ? DIVIDEND_BITS'(low_sum) :
                                             DIVIDEND_BITS'({imbalance, 4'd0}) + DIVIDEND_BITS'(spread);
  assign divide_divisor_in = divide_floor ? DIVISOR_BITS'(low_count) : DIVISOR_BITS'({spread, 1'b0});

  // Keep the reports in a FIFO, one slot per report
  // A slot is freed one cycle after its second word is loaded into the port register, so the block holds
  // four reports however the words are spread over the FIFO, the skid stage and the port register.
  localparam int SLOT_BITS = $clog2(FIFO_REPORTS);
  localparam int WORD_BITS = SLOT_BITS + 2;

  logic [127:0]         fifo [FIFO_REPORTS];
  logic [SLOT_BITS:0]   fifo_head;
  logic [SLOT_BITS:0]   fifo_tail;
  logic                 fifo_full;
  logic                 fifo_push;
  logic                 fifo_release;
  logic [WORD_BITS-1:0] port_word;
  logic                 port_taken;

  assign fifo_full = (fifo_tail == {~fifo_head[SLOT_BITS], fifo_head[SLOT_BITS-1:0]});
  assign fifo_push = report_push && !fifo_full;
  assign fifo_release = port_taken && port_word[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head   <= '0;
      fifo_tail   <= '0;
      report_lost <= 1'b0;
      for (int i = 0; i < FIFO_REPORTS; i++) begin
        fifo[i] <= '0;
      end
    end else begin
      report_lost <= (report_push && !fifo_push) || queue_lost;
      if (fifo_push) begin
        fifo[fifo_tail[SLOT_BITS-1:0]] <= {report_word[1], report_word[0]};
        fifo_tail                      <= fifo_tail + 1'b1;
      end
      if (fifo_release) begin
        fifo_head <= fifo_head + 1'b1;
      end
    end
  end

  // Copy the next two words into the skid stage
  // Word positions count words through the FIFO slots; a word's parity picks its skid entry. port_word lags one
  // cycle: it is the word loaded in the previous cycle when port_taken is set, so rpt_tready reaches only the
  // port register enables and port_taken.
  logic [63:0]          skid [2];
  logic [WORD_BITS-1:0] fetch_word;
  logic [WORD_BITS-1:0] next_word;
  logic [WORD_BITS-1:0] skid_level;
  logic                 fetch;
  logic                 word_ready;
  logic                 port_advance;

  assign next_word = port_word + WORD_BITS'(port_taken);
  assign skid_level = fetch_word - next_word;
  assign fetch = (fetch_word[WORD_BITS-1:1] != fifo_tail) && (skid_level != WORD_BITS'(2));
  assign word_ready = (skid_level != '0);
  assign port_advance = (rpt_tready || !rpt_tvalid) && !rst_port;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_word <= '0;
      port_word  <= '0;
      port_taken <= 1'b0;
      skid[0]    <= '0;
      skid[1]    <= '0;
    end else begin
      if (fetch) begin
        skid[fetch_word[0]] <= fetch_word[0] ? fifo[fetch_word[SLOT_BITS:1]][127:64] :
                                               fifo[fetch_word[SLOT_BITS:1]][63:0];
        fetch_word          <= fetch_word + 1'b1;
      end
      port_word  <= next_word;
      port_taken <= port_advance && word_ready;
    end
  end

  // Drive the report port
  // The port register takes the next word in the cycle that the receiver takes the current one.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      rpt_tvalid <= 1'b0;
      rpt_tdata  <= '0;
      rpt_tlast  <= 1'b0;
      rpt_tuser  <= 1'b0;
    end else if (port_advance) begin
      rpt_tvalid <= word_ready;
      rpt_tdata  <= skid[next_word[0]];
      rpt_tlast  <= next_word[0];
      rpt_tuser  <= !next_word[0];
    end
  end

endmodule
