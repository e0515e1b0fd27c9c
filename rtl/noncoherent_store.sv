// Noncoherent store

module noncoherent_store
  import handari_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        power_valid,
  input  logic [LANE_INDEX_BITS-1:0]  power_lane,
  input  logic [1:0]                  power_hypothesis,
  input  logic [POWER_BITS-1:0]       power_value,
  input  logic                        power_saturated,
  input  logic [3:0]                  power_cell,
  input  logic                        power_first,
  input  logic                        read_request,
  input  logic [3:0]                  read_cell,
  input  logic [LANE_INDEX_BITS-1:0]  read_lane,
  output logic                        read_grant,
  output logic                        read_data_valid,
  output logic [3*POWER_BITS-1:0]     read_data,
  output logic [CELLS-1:0]            saturated,
  output logic                        pass_done
);

  localparam int MACROS = 4;
  localparam int WORD_BITS = 3 * POWER_BITS;
  localparam int CELL_WORDS = LANES / MACROS;
  localparam logic [POWER_BITS-1:0] POWER_LIMIT = '1;
  localparam logic [LANE_INDEX_BITS-1:0] LAST_LANE = LANE_INDEX_BITS'(LANES - 1);

  logic [7:0] update_address;
  logic [7:0] search_address;
  logic       update_read;
  logic [1:0] update_read_macro;

  assign update_address = 8'(power_cell * CELL_WORDS) + 8'(power_lane >> 2);
  assign search_address = 8'(read_cell * CELL_WORDS) + 8'(read_lane >> 2);

  // Read the old sums with the first hypothesis of a lane, unless the pass writes
  assign update_read = power_valid && (power_hypothesis == 2'd0) && !power_first;
  assign update_read_macro = power_lane[1:0];

  // Collect the first two powers of the lane
  logic                       collect_valid;
  logic [LANE_INDEX_BITS-1:0] collect_lane;
  logic [3:0]                 collect_cell;
  logic                       collect_first;
  logic [7:0]                 collect_address;
  logic [POWER_BITS-1:0]      collect_power [2];
  logic [1:0]                 collect_saturated;

  always_ff @(posedge clk) begin
    if (rst) begin
      collect_valid     <= 1'b0;
      collect_lane      <= '0;
      collect_cell      <= '0;
      collect_first     <= 1'b0;
      collect_address   <= '0;
      collect_power[0]  <= '0;
      collect_power[1]  <= '0;
      collect_saturated <= '0;
    end else if (power_valid) begin
      case (power_hypothesis)
        2'd0: begin
          collect_valid        <= 1'b1;
          collect_lane         <= power_lane;
          collect_cell         <= power_cell;
          collect_first        <= power_first;
          collect_address      <= update_address;
          collect_power[0]     <= power_value;
          collect_saturated[0] <= power_saturated;
        end
        2'd1: begin
          collect_power[1]     <= power_value;
          collect_saturated[1] <= power_saturated;
        end
        default: begin
          collect_valid <= 1'b0;
        end
      endcase
    end
  end

  // Add the three powers to the old sums
  logic [MACROS-1:0][63:0]     macro_read_data;
  logic [WORD_BITS-1:0]        old_word;
  logic [POWER_BITS-1:0]       new_power [3];
  logic [2:0]                  new_saturated;
  logic                        add_valid;
  logic [LANE_INDEX_BITS-1:0]  add_lane;
  logic [3:0]                  add_cell;
  logic                        add_first;
  logic [7:0]                  add_address;
  logic [POWER_BITS:0]         add_sum [3];
  logic [2:0]                  add_power_saturated;

  assign old_word = macro_read_data[collect_lane[1:0]][WORD_BITS-1:0];
  assign new_power[0] = collect_power[0];
  assign new_power[1] = collect_power[1];
  assign new_power[2] = power_value;
  assign new_saturated = {power_saturated, collect_saturated};

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid           <= 1'b0;
      add_lane            <= '0;
      add_cell            <= '0;
      add_first           <= 1'b0;
      add_address         <= '0;
      add_power_saturated <= '0;
      for (int h = 0; h < 3; h++) begin
        add_sum[h] <= '0;
      end
    end else begin
      add_valid <= collect_valid && power_valid && (power_hypothesis == 2'd2);
      if (collect_valid && power_valid && (power_hypothesis == 2'd2)) begin
        add_lane            <= collect_lane;
        add_cell            <= collect_cell;
        add_first           <= collect_first;
        add_address         <= collect_address;
        add_power_saturated <= new_saturated;
        for (int h = 0; h < 3; h++) begin
          if (collect_first) begin
            add_sum[h] <= {1'b0, new_power[h]};
          end else begin
            add_sum[h] <= {1'b0, old_word[POWER_BITS*h +: POWER_BITS]} + {1'b0, new_power[h]};
          end
        end
      end
    end
  end

  // Saturate and prepare the write
  logic                        write_valid;
  logic [1:0]                  write_macro;
  logic [7:0]                  write_address;
  logic [WORD_BITS-1:0]        write_word;
  logic                        write_saturated;
  logic                        write_restart;
  logic [3:0]                  write_cell;
  logic [2:0]                  sum_saturated;

  for (genvar h = 0; h < 3; h++) begin : g_limit
    assign sum_saturated[h] = add_first ? add_power_saturated[h] : (add_sum[h] >= {1'b0, POWER_LIMIT});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid     <= 1'b0;
      write_macro     <= '0;
      write_address   <= '0;
      write_word      <= '0;
      write_saturated <= 1'b0;
      write_restart   <= 1'b0;
      write_cell      <= '0;
      pass_done       <= 1'b0;
    end else begin
      write_valid <= add_valid;
      pass_done   <= add_valid && (add_lane == LAST_LANE);
      if (add_valid) begin
        write_macro     <= add_lane[1:0];
        write_address   <= add_address;
        write_saturated <= |sum_saturated;
        write_restart   <= add_first && (add_lane == '0);
        write_cell      <= add_cell;
        for (int h = 0; h < 3; h++) begin
          write_word[POWER_BITS*h +: POWER_BITS] <= add_sum[h][POWER_BITS] ? POWER_LIMIT : add_sum[h][POWER_BITS-1:0];
        end
      end
    end
  end

  // Track the saturated flag of each cell
  // A pass that writes starts a measurement's sums, so its first word clears the flag.
  always_ff @(posedge clk) begin
    if (rst) begin
      saturated <= '0;
    end else if (write_valid) begin
      if (write_restart) begin
        saturated[write_cell] <= write_saturated;
      end else if (write_saturated) begin
        saturated[write_cell] <= 1'b1;
      end
    end
  end

  // Grant the search a macro that no update uses this cycle
  logic [MACROS-1:0] update_busy;
  logic [MACROS-1:0] search_grant;

  for (genvar m = 0; m < MACROS; m++) begin : g_busy
    assign update_busy[m] = (update_read && (update_read_macro == 2'(m))) || (write_valid && (write_macro == 2'(m)));
    assign search_grant[m] = read_request && (read_lane[1:0] == 2'(m)) && !update_busy[m];
  end

  assign read_grant = |search_grant;

  // Return the search's word two cycles after the grant
  logic       search_pending [2];
  logic [1:0] search_macro   [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      search_pending[0] <= 1'b0;
      search_pending[1] <= 1'b0;
      search_macro[0]   <= '0;
      search_macro[1]   <= '0;
      read_data_valid   <= 1'b0;
      read_data         <= '0;
    end else begin
      search_pending[0] <= read_grant;
      search_pending[1] <= search_pending[0];
      search_macro[0]   <= read_lane[1:0];
      search_macro[1]   <= search_macro[0];
      read_data_valid   <= search_pending[1];
      if (search_pending[1]) begin
        read_data <= macro_read_data[search_macro[1]][WORD_BITS-1:0];
      end
    end
  end

  // Gate the macros while idle
  logic sram_clk;

  clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (power_valid || collect_valid || add_valid || write_valid || read_request ||
                  search_pending[0] || rst),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic       update_read_here;
    logic       write_here;
    logic [7:0] address;
    logic [63:0] read_word;

    assign update_read_here = update_read && (update_read_macro == 2'(m));
    assign write_here = write_valid && (write_macro == 2'(m));
    assign address = write_here ? write_address : (update_read_here ? update_address : search_address);

    sram_256x64 u_sram (
      .clk        (sram_clk),
      .enable     (update_read_here || write_here || search_grant[m]),
      .write      (write_here),
      .address    (address),
      .write_data ({1'b0, write_word}),
      .read_data  (read_word)
    );

    assign macro_read_data[m] = read_word;
  end

endmodule
