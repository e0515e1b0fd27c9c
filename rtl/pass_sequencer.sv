// Pass sequencer

module pass_sequencer
  import handari_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [9:0]  reg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_response,
  output logic [31:0] reg_read_data,
  output logic        reg_error,

  input  logic [19:0] sample_count,
  input  logic [19:0] readable_count,
  input  logic        symbol_strobe,
  input  logic [19:0] symbol_base,
  input  logic [15:0] symbol_count,
  output logic        stream_start,
  output logic [11:0] stream_sample,

  input  logic [11:0] slot_loaded,
  input  logic [47:0] slot_tags,
  input  logic        replica_error,
  input  logic        replica_late,
  output logic [47:0] next_tags,
  output logic [11:0] cell_busy,
  output logic        slot_clear,
  output logic [3:0]  slot_clear_cell,
  output logic        replica_start,
  output logic [3:0]  replica_cell,

  input  logic        report_lost,
  input  logic        search_taken,
  output logic        search_request,
  output logic [3:0]  search_cell,
  output logic [7:0]  search_measurement,
  output logic [11:0] search_window,
  output logic [7:0]  search_threshold,
  output logic [7:0]  search_symbols,
  output logic        search_skipped,
  output logic        search_overrun,
  output logic        search_has_data,

  output logic        lane_accumulate,
  output logic        lane_segment_end,
  output logic [3:0]  pass_cell,
  output logic [9:0]  pass_step,
  output logic [4:0]  pass_pshift,
  output logic        pass_first
);

  localparam int PASS_LENGTH = LANES + PASS_SAMPLES;
  localparam int READY_OFFSET = LANES + PASS_SAMPLES - 1;
  localparam int OVERRUN_OFFSET = RING_SAMPLES - 7;
  localparam int PASS_COUNT_BITS = 12;
  localparam int RECORDS = 4;
  localparam int SEARCH_QUEUE = 4;

  // Register map, word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_CONFIG = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_PASS_CYCLES = 10'h004;
  localparam logic [9:0] ADDRESS_LOADED = 10'h005;
  localparam logic [9:0] ADDRESS_SYMBOLS = 10'h006;
  localparam logic [9:0] ADDRESS_REPLICA_ERRORS = 10'h008;
  localparam logic [9:0] ADDRESS_REPLICA_LATE = 10'h009;
  localparam logic [9:0] ADDRESS_SKIPPED = 10'h00A;
  localparam logic [9:0] ADDRESS_OVERRUNS = 10'h00B;
  localparam logic [9:0] ADDRESS_REPORTS_LOST = 10'h00C;

  // Decode the register request
  logic       cell_address;
  logic [3:0] address_cell;
  logic [1:0] address_field;
  logic       address_mapped;
  logic       write_request;
  logic       cell_write;

  assign address_cell = reg_address[5:2];
  assign address_field = reg_address[1:0];
  assign cell_address = (reg_address[9:6] == 4'h1) & (address_cell < 4'(CELLS));
  assign write_request = reg_request & reg_write;

  always_comb begin
    case (reg_address)
      ADDRESS_ID,
      ADDRESS_CTRL,
      ADDRESS_CONFIG,
      ADDRESS_STATUS,
      ADDRESS_PASS_CYCLES,
      ADDRESS_LOADED,
      ADDRESS_SYMBOLS,
      ADDRESS_REPLICA_ERRORS,
      ADDRESS_REPLICA_LATE,
      ADDRESS_SKIPPED,
      ADDRESS_OVERRUNS,
      ADDRESS_REPORTS_LOST: address_mapped = 1'b1;
      default: address_mapped = cell_address;
    endcase
  end

  assign cell_write = write_request & cell_address;

  // Gate the cell registers between writes
  logic cell_clock;

  clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (rst | cell_write),
    .test_enable (scan_en),
    .gated_clk   (cell_clock)
  );

  // Hold the cell registers
  logic [11:0]      cell_window [CELLS];
  logic [9:0]       cell_step [CELLS];
  logic [7:0]       cell_threshold [CELLS];
  logic [CELLS-1:0] cell_enable;

  always_ff @(posedge cell_clock) begin
    if (rst) begin
      for (int c = 0; c < CELLS; c++) begin
        cell_window[c] <= '0;
        cell_step[c] <= '0;
        cell_threshold[c] <= 8'h40;
        cell_enable[c] <= 1'b0;
      end
    end else if (cell_write) begin
      for (int c = 0; c < CELLS; c++) begin
        if (address_cell == 4'(c)) begin
          case (address_field)
            2'd0: cell_window[c] <= reg_write_data[11:0];
            2'd1: cell_step[c] <= reg_write_data[9:0];
            2'd2: cell_threshold[c] <= reg_write_data[7:0];
            default: cell_enable[c] <= reg_write_data[0];
          endcase
        end
      end
    end
  end

  // Hold CTRL and CONFIG
  logic       ctrl_queued;
  logic       ctrl_continuous;
  logic [3:0] config_nsym;
  logic [4:0] config_pshift;
  logic       start_write;
  logic       measurement_start;

  assign start_write = write_request & (reg_address == ADDRESS_CTRL) & reg_write_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_continuous <= 1'b0;
      config_nsym <= '0;
      config_pshift <= 5'd12;
    end else if (write_request) begin
      if (reg_address == ADDRESS_CTRL) begin
        ctrl_continuous <= reg_write_data[1];
      end
      if (reg_address == ADDRESS_CONFIG) begin
        config_nsym <= reg_write_data[3:0];
        config_pshift <= reg_write_data[12:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_queued <= 1'b0;
    end else if (start_write) begin
      ctrl_queued <= 1'b1;
    end else if (measurement_start) begin
      ctrl_queued <= ctrl_continuous;
    end
  end

  // Claim each strobe for a measurement
  // A measurement that finds no free record still claims its strobes, so that measurements keep their numbers and
  // follow each other without a gap, but none of its symbols is queued.
  logic             claim_active;
  logic [3:0]       claim_left;
  logic [1:0]       claim_record;
  logic             claim_lost;
  logic [7:0]       measurement_next;
  logic [7:0]       measurement_latest;
  logic [RECORDS-1:0] record_busy;
  logic [1:0]       record_tail;
  logic             start_lost;
  logic             strobe_claimed;
  logic             strobe_lost;
  logic [1:0]       strobe_record;
  logic             strobe_final;

  assign measurement_start = symbol_strobe & ~claim_active & ctrl_queued;
  assign start_lost = record_busy[record_tail];

  always_comb begin
    strobe_claimed = 1'b0;
    strobe_lost = claim_lost;
    strobe_record = claim_record;
    strobe_final = 1'b0;
    if (symbol_strobe & claim_active) begin
      strobe_claimed = 1'b1;
      strobe_final = (claim_left == 4'd0);
    end else if (measurement_start) begin
      strobe_claimed = 1'b1;
      strobe_lost = start_lost;
      strobe_record = record_tail;
      strobe_final = (config_nsym == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      claim_active <= 1'b0;
      claim_left <= '0;
      claim_record <= '0;
      claim_lost <= 1'b0;
      measurement_next <= '0;
      measurement_latest <= '0;
    end else if (symbol_strobe & claim_active) begin
      claim_active <= (claim_left != 4'd0);
      claim_left <= claim_left - 4'd1;
    end else if (measurement_start) begin
      claim_active <= (config_nsym != 4'd0);
      claim_left <= config_nsym - 4'd1;
      claim_record <= record_tail;
      claim_lost <= start_lost;
      measurement_next <= measurement_next + 8'd1;
      measurement_latest <= measurement_next;
    end
  end

  // Copy the registers into the set of the record that a starting measurement takes
  logic             set_clock [RECORDS];
  logic [11:0]      active_window [RECORDS][CELLS];
  logic [9:0]       active_step [RECORDS][CELLS];
  logic [7:0]       active_threshold [RECORDS][CELLS];
  logic [CELLS-1:0] active_enable [RECORDS];
  logic [4:0]       active_pshift [RECORDS];
  logic             record_take;

  assign record_take = measurement_start & ~start_lost;

  for (genvar r = 0; r < RECORDS; r++) begin : g_set
    logic [11:0]      set_window [CELLS];
    logic [9:0]       set_step [CELLS];
    logic [7:0]       set_threshold [CELLS];
    logic [CELLS-1:0] set_enable;
    logic [4:0]       set_pshift;

    clock_gate u_set_gate (
      .clk         (clk),
      .enable      (record_take & (record_tail == 2'(r))),
      .test_enable (scan_en),
      .gated_clk   (set_clock[r])
    );

    // Load the set without a reset, because only a record that has been taken reads it
    always_ff @(posedge set_clock[r]) begin
      set_window <= cell_window;
      set_step <= cell_step;
      set_threshold <= cell_threshold;
      set_enable <= cell_enable;
      set_pshift <= config_pshift;
    end

    assign active_window[r] = set_window;
    assign active_step[r] = set_step;
    assign active_threshold[r] = set_threshold;
    assign active_enable[r] = set_enable;
    assign active_pshift[r] = set_pshift;
  end

  // Queue of symbols to process
  // The head symbol waits until its first pass or skip starts; three more symbols can wait behind it.
  logic        head_valid;
  logic [19:0] head_base;
  logic [3:0]  head_tag;
  logic [1:0]  head_record;
  logic        head_final;
  logic        head_id;
  logic        head_begun;
  logic        next_valid;
  logic [19:0] next_base;
  logic [3:0]  next_tag;
  logic [1:0]  next_record;
  logic        next_final;
  logic        third_valid;
  logic [19:0] third_base;
  logic [3:0]  third_tag;
  logic [1:0]  third_record;
  logic        third_final;
  logic        fourth_valid;
  logic [19:0] fourth_base;
  logic [3:0]  fourth_tag;
  logic [1:0]  fourth_record;
  logic        fourth_final;
  logic        head_release;
  logic        queue_full;
  logic        strobe_dropped;
  logic        strobe_queued;
  logic        drop_marks_third;
  logic        drop_marks_fourth;

  logic        head_valid_new;
  logic [19:0] head_base_new;
  logic [3:0]  head_tag_new;
  logic [1:0]  head_record_new;
  logic        head_final_new;
  logic        next_valid_new;
  logic [19:0] next_base_new;
  logic [3:0]  next_tag_new;
  logic [1:0]  next_record_new;
  logic        next_final_new;
  logic        third_valid_new;
  logic [19:0] third_base_new;
  logic [3:0]  third_tag_new;
  logic [1:0]  third_record_new;
  logic        third_final_new;
  logic        fourth_valid_new;
  logic [19:0] fourth_base_new;
  logic [3:0]  fourth_tag_new;
  logic [1:0]  fourth_record_new;
  logic        fourth_final_new;

  assign queue_full = third_valid & (fourth_valid | ~head_begun);
  assign strobe_dropped = strobe_claimed & ~strobe_lost & queue_full;
  assign strobe_queued = strobe_claimed & ~strobe_lost & ~queue_full;

  // A dropped last symbol leaves its measurement's end to the youngest waiting symbol of the same measurement
  assign drop_marks_fourth = strobe_dropped & strobe_final & fourth_valid & (fourth_record == strobe_record);
  assign drop_marks_third = strobe_dropped & strobe_final & ~fourth_valid & (third_record == strobe_record);

  // Advance the queue
  always_comb begin
    head_valid_new = head_valid;
    head_base_new = head_base;
    head_tag_new = head_tag;
    head_record_new = head_record;
    head_final_new = head_final;
    next_valid_new = next_valid;
    next_base_new = next_base;
    next_tag_new = next_tag;
    next_record_new = next_record;
    next_final_new = next_final;
    third_valid_new = third_valid;
    third_base_new = third_base;
    third_tag_new = third_tag;
    third_record_new = third_record;
    third_final_new = third_final | drop_marks_third;
    fourth_valid_new = fourth_valid;
    fourth_base_new = fourth_base;
    fourth_tag_new = fourth_tag;
    fourth_record_new = fourth_record;
    fourth_final_new = fourth_final | drop_marks_fourth;
    if (head_release) begin
      head_valid_new = next_valid;
      head_base_new = next_base;
      head_tag_new = next_tag;
      head_record_new = next_record;
      head_final_new = next_final;
      next_valid_new = third_valid;
      next_base_new = third_base;
      next_tag_new = third_tag;
      next_record_new = third_record;
      next_final_new = third_final | drop_marks_third;
      third_valid_new = fourth_valid;
      third_base_new = fourth_base;
      third_tag_new = fourth_tag;
      third_record_new = fourth_record;
      third_final_new = fourth_final | drop_marks_fourth;
      fourth_valid_new = 1'b0;
    end
    if (strobe_queued & ~head_valid_new) begin
      head_valid_new = 1'b1;
      head_base_new = symbol_base;
      head_tag_new = symbol_count[3:0];
      head_record_new = strobe_record;
      head_final_new = strobe_final;
    end else if (strobe_queued & ~next_valid_new) begin
      next_valid_new = 1'b1;
      next_base_new = symbol_base;
      next_tag_new = symbol_count[3:0];
      next_record_new = strobe_record;
      next_final_new = strobe_final;
    end else if (strobe_queued & ~third_valid_new) begin
      third_valid_new = 1'b1;
      third_base_new = symbol_base;
      third_tag_new = symbol_count[3:0];
      third_record_new = strobe_record;
      third_final_new = strobe_final;
    end else if (strobe_queued) begin
      fourth_valid_new = 1'b1;
      fourth_base_new = symbol_base;
      fourth_tag_new = symbol_count[3:0];
      fourth_record_new = strobe_record;
      fourth_final_new = strobe_final;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_base <= '0;
      head_tag <= '0;
      head_record <= '0;
      head_final <= 1'b0;
      head_id <= 1'b0;
      next_valid <= 1'b0;
      next_base <= '0;
      next_tag <= '0;
      next_record <= '0;
      next_final <= 1'b0;
      third_valid <= 1'b0;
      third_base <= '0;
      third_tag <= '0;
      third_record <= '0;
      third_final <= 1'b0;
      fourth_valid <= 1'b0;
      fourth_base <= '0;
      fourth_tag <= '0;
      fourth_record <= '0;
      fourth_final <= 1'b0;
    end else begin
      head_valid <= head_valid_new;
      head_base <= head_base_new;
      head_tag <= head_tag_new;
      head_record <= head_record_new;
      head_final <= head_final_new;
      head_id <= head_id ^ (head_release | (strobe_queued & ~head_valid));
      next_valid <= next_valid_new;
      next_base <= next_base_new;
      next_tag <= next_tag_new;
      next_record <= next_record_new;
      next_final <= next_final_new;
      third_valid <= third_valid_new;
      third_base <= third_base_new;
      third_tag <= third_tag_new;
      third_record <= third_record_new;
      third_final <= third_final_new;
      fourth_valid <= fourth_valid_new;
      fourth_base <= fourth_base_new;
      fourth_tag <= fourth_tag_new;
      fourth_record <= fourth_record_new;
      fourth_final <= fourth_final_new;
    end
  end

  // Bookkeeping of each cell for the measurement that it serves
  // A cell's entry is owed to its search from the cell's first pass or skip in a measurement until that search is
  // issued. Symbols dropped whole are kept in the measurement's record instead.
  logic [1:0]         cell_record [CELLS];
  logic [4:0]         cell_passes [CELLS];
  logic [CELLS-1:0]   cell_skipped;
  logic [CELLS-1:0]   cell_overrun;
  logic [CELLS-1:0]   cell_final_done;
  logic [CELLS-1:0]   cell_owed;
  logic [RECORDS-1:0] record_dropped;
  logic [RECORDS-1:0] record_ended;

  // Look up the window of the cell in turn
  logic [3:0]  cell_pointer;
  logic [11:0] lookup_window;
  logic [4:0]  lookup_key;
  logic [19:0] ready_target;
  logic [19:0] overrun_target;
  logic [11:0] start_target;
  logic [4:0]  target_key;
  logic        samples_ready;
  logic        samples_overrun;
  logic [11:0] start_sample;
  logic [4:0]  ready_key;

  // Select the cell in turn
  // The pointer is 4 bits wide for 12 cells; a pointer past the last cell selects zeros.
  logic [11:0]      turn_window;
  logic [9:0]       turn_step;
  logic [4:0]       turn_passes;
  logic             turn_live;
  logic             turn_owed;
  logic             turn_enable;
  logic             turn_loaded;

  assign turn_enable = 1'(16'(active_enable[head_record]) >> cell_pointer);
  assign turn_loaded = 1'(16'(slot_loaded) >> cell_pointer);
  assign turn_owed = 1'(16'(cell_owed) >> cell_pointer);

  always_comb begin
    turn_window = '0;
    turn_step = '0;
    turn_passes = '0;
    turn_live = 1'b0;
    for (int c = 0; c < CELLS; c++) begin
      turn_window |= {12{cell_pointer == 4'(c)}} & active_window[head_record][c];
      turn_step |= {10{cell_pointer == 4'(c)}} & active_step[head_record][c];
      turn_passes |= {5{cell_pointer == 4'(c)}} & cell_passes[c];
      turn_live |= (cell_pointer == 4'(c)) & cell_owed[c] & (cell_record[c] == head_record);
    end
    if (~turn_live) begin
      turn_passes = '0;
    end
  end

  // Compare sample numbers modulo the counter width
  function automatic logic reached(logic [19:0] count, logic [19:0] target);
    return (20'(count - target) < 20'h80000);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_window <= '0;
      lookup_key <= '0;
      ready_target <= '0;
      overrun_target <= '0;
      start_target <= '0;
      target_key <= '0;
      samples_ready <= 1'b0;
      samples_overrun <= 1'b0;
      start_sample <= '0;
      ready_key <= '0;
    end else begin
      lookup_window <= turn_window;
      lookup_key <= {head_id, cell_pointer};
      ready_target <= head_base + 20'(lookup_window) + 20'(READY_OFFSET);
      overrun_target <= head_base + 20'(lookup_window) + 20'(OVERRUN_OFFSET);
      start_target <= head_base[11:0] + lookup_window;
      target_key <= lookup_key;
      samples_ready <= reached(readable_count, ready_target);
      samples_overrun <= reached(sample_count, overrun_target);
      start_sample <= start_target;
      ready_key <= target_key;
    end
  end

  // Schedule passes in cell order
  // A cell's first pass or skip in a measurement waits until an earlier measurement's search of the cell has been
  // issued, because the cell's bookkeeping is kept once.
  logic                       checking;
  logic                       pass_running;
  logic [PASS_COUNT_BITS-1:0] pass_countdown;
  logic                       pass_ending;
  logic                       cell_in_turn;
  logic                       slot_ready;
  logic                       slot_usable;
  logic                       turn_blocked;
  logic                       pass_launch;
  logic                       pass_skip;
  logic                       head_started;
  logic [3:0]                 seq_cell;
  logic                       seq_final;
  logic [9:0]                 seq_step;
  logic [4:0]                 seq_pshift;
  logic                       seq_first;

  assign pass_ending = pass_running & (pass_countdown == '0);
  assign cell_in_turn = head_valid & (cell_pointer < 4'(CELLS));
  assign slot_ready = ~pass_running | (pass_countdown <= PASS_COUNT_BITS'(1));
  assign slot_usable = turn_loaded & (4'(slot_tags >> {cell_pointer, 2'b00}) == head_tag);
  assign turn_blocked = ~turn_live & turn_owed;
  assign pass_launch = checking & slot_usable;
  assign pass_skip = checking & ~slot_usable;
  assign head_release = head_valid & ~checking & (cell_pointer == 4'(CELLS));

  logic [3:0] cell_pointer_new;
  logic       select_go;

  assign select_go = ~checking & cell_in_turn & turn_enable & samples_ready & slot_ready & ~turn_blocked &
                     (ready_key == {head_id, cell_pointer});

  always_comb begin
    if (head_release) begin
      cell_pointer_new = '0;
    end else if (checking | (cell_in_turn & ~turn_enable)) begin
      cell_pointer_new = cell_pointer + 4'd1;
    end else begin
      cell_pointer_new = cell_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_pointer <= '0;
      checking <= 1'b0;
      head_begun <= 1'b0;
    end else begin
      cell_pointer <= cell_pointer_new;
      checking <= select_go;
      if (head_release) begin
        head_begun <= 1'b0;
      end else if (checking) begin
        head_begun <= 1'b1;
      end
    end
  end

  // Run the pass in sequencer time
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_running <= 1'b0;
      pass_countdown <= '0;
      stream_start <= 1'b0;
      stream_sample <= '0;
      slot_clear <= 1'b0;
      slot_clear_cell <= '0;
      replica_start <= 1'b0;
      replica_cell <= '0;
      seq_cell <= '0;
      seq_final <= 1'b0;
      seq_step <= '0;
      seq_pshift <= '0;
      seq_first <= 1'b0;
    end else begin
      stream_start <= pass_launch;
      slot_clear <= pass_launch;
      replica_start <= pass_running & (pass_countdown == PASS_COUNT_BITS'(PASS_SAMPLES));
      if (pass_launch) begin
        pass_running <= 1'b1;
        pass_countdown <= PASS_COUNT_BITS'(PASS_LENGTH - 1);
        stream_sample <= start_sample;
        slot_clear_cell <= cell_pointer;
        replica_cell <= cell_pointer;
        seq_cell <= cell_pointer;
        seq_final <= head_final;
        seq_step <= turn_step;
        seq_pshift <= active_pshift[head_record];
        seq_first <= (turn_passes == 5'd0);
      end else if (pass_running) begin
        pass_running <= ~pass_ending;
        pass_countdown <= pass_countdown - PASS_COUNT_BITS'(1);
      end
    end
  end

  // Mark the cells that can no longer take a packet
  // A cell is busy from the cycle its slot is checked, and one cycle after a skip, so that
  // no first beat meets a stale loaded bit or next-symbol tag.
  logic [CELLS-1:0] busy_next;

  always_comb begin
    for (int c = 0; c < CELLS; c++) begin
      busy_next[c] = (pass_running & ~pass_ending & (seq_cell == 4'(c))) |
                     ((checking | select_go) & (cell_pointer == 4'(c)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_busy <= '0;
    end else begin
      cell_busy <= busy_next;
    end
  end

  // Tell the replica store each cell's next symbol
  logic [3:0] count_tag_new;
  logic [3:0] following_tag_new;

  assign count_tag_new = symbol_count[3:0] + 4'(symbol_strobe);
  assign following_tag_new = next_valid_new ? next_tag_new : count_tag_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_tags <= '0;
    end else begin
      for (int c = 0; c < CELLS; c++) begin
        if (head_valid_new & (4'(c) >= cell_pointer_new)) begin
          next_tags[4 * c +: 4] <= head_tag_new;
        end else begin
          next_tags[4 * c +: 4] <= following_tag_new;
        end
      end
    end
  end

  // Drive the lanes four cycles after the stream start
  logic [3:0]                 lane_delay;
  logic                       lane_active;
  logic [PASS_COUNT_BITS-1:0] lane_step;
  logic [PASS_COUNT_BITS-1:0] lane_step_next;
  logic                       lane_final;
  logic                       lane_pass_end;

  assign lane_step_next = lane_step + PASS_COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_delay <= '0;
      lane_active <= 1'b0;
      lane_step <= '0;
      lane_accumulate <= 1'b0;
      lane_segment_end <= 1'b0;
      lane_pass_end <= 1'b0;
      lane_final <= 1'b0;
      pass_cell <= '0;
      pass_step <= '0;
      pass_pshift <= '0;
      pass_first <= 1'b0;
    end else begin
      lane_delay <= {lane_delay[2:0], stream_start};
      if (lane_delay[3]) begin
        lane_active <= 1'b1;
        lane_step <= '0;
        lane_accumulate <= 1'b0;
        lane_segment_end <= 1'b0;
        lane_pass_end <= 1'b0;
        lane_final <= seq_final;
        pass_cell <= seq_cell;
        pass_step <= seq_step;
        pass_pshift <= seq_pshift;
        pass_first <= seq_first;
      end else if (lane_active) begin
        lane_active <= (lane_step_next != PASS_COUNT_BITS'(PASS_LENGTH));
        lane_step <= lane_step_next;
        lane_accumulate <= (lane_step_next >= PASS_COUNT_BITS'(LANES)) &
                           (lane_step_next < PASS_COUNT_BITS'(PASS_LENGTH));
        lane_segment_end <= (lane_step_next[7:0] == 8'(LANES + SEGMENT_SAMPLES - 1)) &
                            (lane_step_next >= PASS_COUNT_BITS'(LANES)) &
                            (lane_step_next < PASS_COUNT_BITS'(PASS_LENGTH));
        lane_pass_end <= (lane_step_next == PASS_COUNT_BITS'(PASS_LENGTH - 1));
      end else begin
        lane_accumulate <= 1'b0;
        lane_segment_end <= 1'b0;
        lane_pass_end <= 1'b0;
      end
    end
  end

  // Count the enabled cells of a dropped symbol and the reports of a measurement without a record
  logic [CELLS-1:0] lost_enables;
  logic [CELLS-1:0] drop_enables;
  logic [3:0]       drop_count;
  logic [3:0]       lost_count;

  always_comb begin
    if (measurement_start) begin
      drop_enables = cell_enable;
    end else if (strobe_lost) begin
      drop_enables = lost_enables;
    end else begin
      drop_enables = active_enable[strobe_record];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_enables <= '0;
      drop_count <= '0;
      lost_count <= '0;
    end else begin
      if (measurement_start) begin
        lost_enables <= cell_enable;
      end
      drop_count <= '0;
      if (strobe_dropped | (strobe_claimed & strobe_lost)) begin
        drop_count <= 4'($countones(drop_enables));
      end
      lost_count <= '0;
      if (measurement_start & start_lost) begin
        lost_count <= 4'($countones(cell_enable));
      end
    end
  end

  // Take a record for each measurement and free it after its last search
  // A record stays busy until its measurement claims no more strobes and has no symbol queued, so that its set is
  // kept even when every search has been issued early.
  logic [1:0]       search_record;
  logic             search_set_done;
  logic [RECORDS-1:0] record_settled;
  logic [7:0]       record_measurement [RECORDS];

  always_comb begin
    for (int j = 0; j < RECORDS; j++) begin
      record_settled[j] = ~(claim_active & ~claim_lost & (claim_record == 2'(j))) &
                        ~(head_valid & (head_record == 2'(j))) &
                        ~(next_valid & (next_record == 2'(j))) &
                        ~(third_valid & (third_record == 2'(j))) &
                        ~(fourth_valid & (fourth_record == 2'(j)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_busy <= '0;
      record_tail <= '0;
      for (int j = 0; j < RECORDS; j++) begin
        record_measurement[j] <= '0;
      end
    end else begin
      for (int j = 0; j < RECORDS; j++) begin
        if (search_set_done & (search_record == 2'(j))) begin
          record_busy[j] <= 1'b0;
        end
        if (record_take & (record_tail == 2'(j))) begin
          record_busy[j] <= 1'b1;
          record_measurement[j] <= measurement_next;
        end
      end
      if (record_take) begin
        record_tail <= record_tail + 2'd1;
      end
    end
  end

  // Measure the symbol's pass cycles
  logic [31:0] cycle_counter;
  logic [31:0] cycles_held;
  logic        cycles_held_valid;
  logic        pass_symbol_released;
  logic [31:0] pass_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_counter <= '0;
      cycles_held <= '0;
      cycles_held_valid <= 1'b0;
      pass_symbol_released <= 1'b0;
      pass_cycles <= '0;
      head_started <= 1'b0;
    end else begin
      if (pass_launch & ~head_started) begin
        cycle_counter <= 32'd1;
      end else begin
        cycle_counter <= cycle_counter + 32'd1;
      end
      if (pass_launch) begin
        head_started <= 1'b1;
        pass_symbol_released <= 1'b0;
      end
      if (pass_ending) begin
        if (pass_symbol_released) begin
          pass_cycles <= cycle_counter;
        end else begin
          cycles_held <= cycle_counter;
          cycles_held_valid <= 1'b1;
        end
      end
      if (head_release) begin
        head_started <= 1'b0;
        cycles_held_valid <= 1'b0;
        if (pass_ending) begin
          pass_cycles <= cycle_counter;
        end else if (pass_running) begin
          pass_symbol_released <= 1'b1;
        end else if (cycles_held_valid) begin
          pass_cycles <= cycles_held;
        end
      end
    end
  end

  // Issue searches in measurement and cell order
  // A request waits only for room in the peak search's request queue.
  logic [2:0]  search_outstanding;
  logic [3:0]  search_pointer;
  logic        search_cell_ready;
  logic        search_issue;
  logic        search_advance;

  // Select the cell to search
  // The pointer is 4 bits wide for 12 cells; a pointer past the last cell selects zeros.
  logic [11:0] search_cell_window;
  logic [7:0]  search_cell_threshold;
  logic [4:0]  search_cell_passes;
  logic        search_cell_enable;
  logic        search_cell_skipped;
  logic        search_cell_overrun;
  logic        search_cell_final;
  logic        search_live;

  assign search_cell_enable = 1'(16'(active_enable[search_record]) >> search_pointer);

  always_comb begin
    search_cell_window = '0;
    search_cell_threshold = '0;
    search_cell_passes = '0;
    search_live = 1'b0;
    search_cell_skipped = 1'b0;
    search_cell_overrun = 1'b0;
    search_cell_final = 1'b0;
    for (int c = 0; c < CELLS; c++) begin
      search_cell_window |= {12{search_pointer == 4'(c)}} & active_window[search_record][c];
      search_cell_threshold |= {8{search_pointer == 4'(c)}} & active_threshold[search_record][c];
      search_cell_passes |= {5{search_pointer == 4'(c)}} & cell_passes[c];
      search_live |= (search_pointer == 4'(c)) & cell_owed[c] & (cell_record[c] == search_record);
      search_cell_skipped |= (search_pointer == 4'(c)) & cell_skipped[c];
      search_cell_overrun |= (search_pointer == 4'(c)) & cell_overrun[c];
      search_cell_final |= (search_pointer == 4'(c)) & cell_final_done[c];
    end
    if (~search_live) begin
      search_cell_passes = '0;
      search_cell_skipped = 1'b0;
      search_cell_overrun = 1'b0;
      search_cell_final = 1'b0;
    end
    search_cell_skipped |= record_dropped[search_record];
    search_cell_final |= record_ended[search_record];
  end

  assign search_cell_ready = search_cell_final & (search_outstanding != 3'(SEARCH_QUEUE));
  assign search_advance = record_busy[search_record] & (~search_cell_enable | search_cell_ready) &
                          ((search_pointer != 4'(CELLS - 1)) | record_settled[search_record]);
  assign search_issue = search_advance & search_cell_enable;
  assign search_set_done = search_advance & (search_pointer == 4'(CELLS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      search_record <= '0;
      search_pointer <= '0;
      search_outstanding <= '0;
    end else begin
      if (search_set_done) begin
        search_pointer <= '0;
        search_record <= search_record + 2'd1;
      end else if (search_advance) begin
        search_pointer <= search_pointer + 4'd1;
      end
      search_outstanding <= search_outstanding + 3'(search_issue) - 3'(search_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      search_request <= 1'b0;
      search_cell <= '0;
      search_measurement <= '0;
      search_window <= '0;
      search_threshold <= '0;
      search_symbols <= '0;
      search_skipped <= 1'b0;
      search_overrun <= 1'b0;
      search_has_data <= 1'b0;
    end else begin
      search_request <= search_issue;
      if (search_issue) begin
        search_cell <= search_pointer;
        search_measurement <= record_measurement[search_record];
        search_window <= search_cell_window;
        search_threshold <= search_cell_threshold;
        search_symbols <= 8'(search_cell_passes);
        search_skipped <= search_cell_skipped;
        search_overrun <= search_cell_overrun;
        search_has_data <= (search_cell_passes != 5'd0);
      end
    end
  end

  // Keep the bookkeeping
  always_ff @(posedge clk) begin
    if (rst) begin
      record_dropped <= '0;
      record_ended <= '0;
    end else begin
      for (int r = 0; r < RECORDS; r++) begin
        if (record_take & (record_tail == 2'(r))) begin
          record_dropped[r] <= 1'b0;
          record_ended[r] <= 1'b0;
        end
        if (strobe_dropped & (strobe_record == 2'(r))) begin
          record_dropped[r] <= 1'b1;
          if (strobe_final & ~drop_marks_third & ~drop_marks_fourth) begin
            record_ended[r] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < CELLS; c++) begin
        cell_record[c] <= '0;
        cell_passes[c] <= '0;
      end
      cell_skipped <= '0;
      cell_overrun <= '0;
      cell_final_done <= '0;
      cell_owed <= '0;
    end else begin
      for (int c = 0; c < CELLS; c++) begin
        if (checking & (cell_pointer == 4'(c))) begin
          if (turn_live) begin
            cell_passes[c] <= cell_passes[c] + 5'(slot_usable);
            cell_skipped[c] <= cell_skipped[c] | ~slot_usable;
            cell_overrun[c] <= cell_overrun[c] | (slot_usable & samples_overrun);
            cell_final_done[c] <= cell_final_done[c] | (~slot_usable & head_final);
          end else begin
            cell_record[c] <= head_record;
            cell_passes[c] <= 5'(slot_usable);
            cell_skipped[c] <= ~slot_usable;
            cell_overrun[c] <= slot_usable & samples_overrun;
            cell_final_done[c] <= ~slot_usable & head_final;
            cell_owed[c] <= 1'b1;
          end
        end
        if (lane_pass_end & lane_final & (pass_cell == 4'(c))) begin
          cell_final_done[c] <= 1'b1;
        end
        if (search_issue & search_live & (search_pointer == 4'(c))) begin
          cell_owed[c] <= 1'b0;
        end
      end
    end
  end

  // Count events into the saturating counters
  logic [15:0] count_replica_errors;
  logic [15:0] count_replica_late;
  logic [15:0] count_skipped;
  logic [15:0] count_overruns;
  logic [15:0] count_reports_lost;
  logic [4:0]  skip_increment;
  logic        overrun_event;

  assign skip_increment = 5'(pass_skip) + 5'(drop_count);
  assign overrun_event = pass_launch & samples_overrun;

  function automatic logic [15:0] counter_next(logic [15:0] value, logic [4:0] increment, logic clear);
    logic [16:0] sum;
    sum = 17'(value) + 17'(increment);
    if (clear) begin
      return '0;
    end else if (sum[16]) begin
      return 16'hFFFF;
    end else begin
      return sum[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      count_replica_errors <= '0;
      count_replica_late <= '0;
      count_skipped <= '0;
      count_overruns <= '0;
      count_reports_lost <= '0;
    end else begin
      count_replica_errors <= counter_next(count_replica_errors, 5'(replica_error),
                                           write_request & (reg_address == ADDRESS_REPLICA_ERRORS));
      count_replica_late <= counter_next(count_replica_late, 5'(replica_late),
                                         write_request & (reg_address == ADDRESS_REPLICA_LATE));
      count_skipped <= counter_next(count_skipped, skip_increment,
                                    write_request & (reg_address == ADDRESS_SKIPPED));
      count_overruns <= counter_next(count_overruns, 5'(overrun_event),
                                     write_request & (reg_address == ADDRESS_OVERRUNS));
      count_reports_lost <= counter_next(count_reports_lost, 5'(report_lost) + 5'(lost_count),
                                         write_request & (reg_address == ADDRESS_REPORTS_LOST));
    end
  end

  // Report the status
  logic status_running;

  assign status_running = claim_active | (|record_busy);

  // Read the addressed register
  // The read is a parallel select that gives 0 at every unmapped address, so the mapped decode only sets the error.
  logic [11:0] read_window;
  logic [9:0]  read_step;
  logic [7:0]  read_threshold;
  logic        read_enable;
  logic [31:0] cell_read_data;
  logic [31:0] global_read_data;
  logic [31:0] read_data;

  // Select each field of the addressed cell
  always_comb begin
    read_window = '0;
    read_step = '0;
    read_threshold = '0;
    read_enable = 1'b0;
    for (int c = 0; c < CELLS; c++) begin
      read_window |= {12{address_cell == 4'(c)}} & cell_window[c];
      read_step |= {10{address_cell == 4'(c)}} & cell_step[c];
      read_threshold |= {8{address_cell == 4'(c)}} & cell_threshold[c];
      read_enable |= (address_cell == 4'(c)) & cell_enable[c];
    end
  end

  always_comb begin
    case (address_field)
      2'd0: cell_read_data = 32'(read_window);
      2'd1: cell_read_data = 32'(read_step);
      2'd2: cell_read_data = 32'(read_threshold);
      default: cell_read_data = 32'(read_enable);
    endcase
  end

  // Revision field of ID, from tie cells that a metal fix can reconnect; the upper four bits count metal fixes
  logic [7:0] revision;

  revision_cells #(.VALUE(8'h01)) u_revision_cells (
    .revision(revision)
  );

  // Select the global register by the low address bits
  always_comb begin
    case (reg_address[3:0])
      ADDRESS_ID[3:0]: global_read_data = {8'h48, 8'h43, 8'(LANES), revision};
      ADDRESS_CTRL[3:0]: global_read_data = {30'd0, ctrl_continuous, ctrl_queued};
      ADDRESS_CONFIG[3:0]: global_read_data = {19'd0, config_pshift, 4'd0, config_nsym};
      ADDRESS_STATUS[3:0]: global_read_data = {16'd0, measurement_latest, 6'd0, ctrl_queued, status_running};
      ADDRESS_PASS_CYCLES[3:0]: global_read_data = pass_cycles;
      ADDRESS_LOADED[3:0]: global_read_data = {20'd0, slot_loaded};
      ADDRESS_SYMBOLS[3:0]: global_read_data = {16'd0, symbol_count};
      ADDRESS_REPLICA_ERRORS[3:0]: global_read_data = {16'd0, count_replica_errors};
      ADDRESS_REPLICA_LATE[3:0]: global_read_data = {16'd0, count_replica_late};
      ADDRESS_SKIPPED[3:0]: global_read_data = {16'd0, count_skipped};
      ADDRESS_OVERRUNS[3:0]: global_read_data = {16'd0, count_overruns};
      ADDRESS_REPORTS_LOST[3:0]: global_read_data = {16'd0, count_reports_lost};
      default: global_read_data = '0;
    endcase
  end

  assign read_data = ({32{reg_address[9:4] == 6'd0}} & global_read_data) |
                     ({32{reg_address[9:6] == 4'h1}} & cell_read_data);

  // Answer the request
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_response <= 1'b0;
      reg_read_data <= '0;
      reg_error <= 1'b0;
    end else begin
      reg_response <= reg_request;
      if (reg_request) begin
        reg_read_data <= reg_write ? 32'd0 : read_data;
        reg_error <= ~address_mapped;
      end
    end
  end

endmodule
