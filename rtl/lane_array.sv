// Lane array

module lane_array
  import handari_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              lane_sample_valid,
  input  logic signed [SAMPLE_BITS:0]       lane_s,
  input  logic signed [SAMPLE_BITS:0]       lane_t,
  input  logic [1:0]                        lane_replica,
  input  logic                              lane_accumulate,
  input  logic                              lane_segment_end,
  input  logic [3:0]                        pass_cell,
  input  logic [9:0]                        pass_step,
  input  logic [4:0]                        pass_pshift,
  input  logic                              pass_first,
  output logic                              segment_start,
  output logic                              sum_valid,
  output logic [LANE_INDEX_BITS-1:0]        sum_lane,
  output logic [2:0]                        sum_segment,
  output logic signed [SUM_BITS-1:0]        sum_real,
  output logic signed [SUM_BITS-1:0]        sum_imag,
  output logic [3:0]                        sum_cell,
  output logic [9:0]                        sum_step,
  output logic [4:0]                        sum_pshift,
  output logic                              sum_first
);

  localparam int OPERAND_BITS = SAMPLE_BITS + 1;
  localparam int GROUP_LANES = 8;
  localparam int GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;
  localparam logic [LANE_INDEX_BITS-1:0] LAST_LANE = LANE_INDEX_BITS'(LANES - 1);

  // Root of the broadcast tree
  logic                           root_valid;
  logic signed [OPERAND_BITS-1:0] root_s;
  logic signed [OPERAND_BITS-1:0] root_t;
  logic                           root_select;
  logic                           root_negate_real;
  logic                           root_negate_imag;
  logic                           root_keep;
  logic                           root_load;
  logic                           root_shift;
  logic [2:0]                     segment_count;
  logic [1:0]                     drain_phase;
  logic [LANE_INDEX_BITS-1:0]     drain_left;
  logic                           segment_last;

  assign segment_last = lane_accumulate && lane_segment_end;

  // Register the lane control and decode the replica bits
  // Real part uses s when both signs agree, and is negated for a negative real sign.
  // Imaginary part is negated for a positive imaginary sign.
  always_ff @(posedge clk) begin
    if (rst) begin
      root_valid       <= 1'b0;
      root_s           <= '0;
      root_t           <= '0;
      root_select      <= 1'b0;
      root_negate_real <= 1'b0;
      root_negate_imag <= 1'b0;
      root_keep        <= 1'b0;
      root_load        <= 1'b0;
    end else begin
      root_valid       <= lane_sample_valid;
      root_s           <= lane_s;
      root_t           <= lane_t;
      root_select      <= lane_replica[0] ~^ lane_replica[1];
      root_negate_real <= lane_replica[0];
      root_negate_imag <= ~lane_replica[1];
      root_keep        <= lane_accumulate && !lane_segment_end;
      root_load        <= segment_last;
    end
  end

  // Count segments within the pass
  always_ff @(posedge clk) begin
    if (rst) begin
      segment_count <= '0;
    end else if (lane_sample_valid && !lane_accumulate) begin
      segment_count <= '0;
    end else if (segment_last) begin
      segment_count <= segment_count + 3'd1;
    end
  end

  // Latch the pass descriptor for the drain
  // The next pass may start preloading while this segment drains, so the combiner reads these copies.
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_segment   <= '0;
      sum_cell      <= '0;
      sum_step      <= '0;
      sum_pshift    <= '0;
      sum_first     <= 1'b0;
    end else begin
      if (segment_last) begin
        sum_segment <= segment_count;
        sum_cell    <= pass_cell;
        sum_step    <= pass_step;
        sum_pshift  <= pass_pshift;
        sum_first   <= pass_first;
      end
    end
  end

  assign segment_start = root_load;

  // Time the chain shifts, one every 3 cycles after a load
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_phase <= '0;
      drain_left  <= '0;
    end else if (root_load) begin
      drain_phase <= 2'd1;
      drain_left  <= LAST_LANE;
    end else begin
      drain_phase <= (drain_phase == 2'd2) ? 2'd0 : drain_phase + 2'd1;
      if (root_shift) begin
        drain_left <= drain_left - 1'b1;
      end
    end
  end

  assign root_shift = (drain_phase == 2'd0) && (drain_left != '0);

  // Copy the control once per lane group
  (* keep *) logic mid_valid        [GROUPS];
  (* keep *) logic mid_select       [GROUPS];
  (* keep *) logic mid_negate_real  [GROUPS];
  (* keep *) logic mid_negate_imag  [GROUPS];
  (* keep *) logic mid_keep         [GROUPS];
  (* keep *) logic mid_load         [GROUPS];
  (* keep *) logic mid_chain        [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_middle
    always_ff @(posedge clk) begin
      if (rst) begin
        mid_valid[g]       <= 1'b0;
        mid_select[g]      <= 1'b0;
        mid_negate_real[g] <= 1'b0;
        mid_negate_imag[g] <= 1'b0;
        mid_keep[g]        <= 1'b0;
        mid_load[g]        <= 1'b0;
        mid_chain[g]       <= 1'b0;
      end else begin
        mid_valid[g]       <= root_valid;
        mid_select[g]      <= root_select;
        mid_negate_real[g] <= root_negate_real;
        mid_negate_imag[g] <= root_negate_imag;
        mid_keep[g]        <= root_keep;
        mid_load[g]        <= root_load;
        mid_chain[g]       <= root_load || root_shift;
      end
    end
  end

  // Delay the delay-line head by the depth of the tree
  logic signed [OPERAND_BITS-1:0] head_s [2];
  logic signed [OPERAND_BITS-1:0] head_t [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      head_s[0]  <= '0;
      head_t[0]  <= '0;
      head_s[1]  <= '0;
      head_t[1]  <= '0;
    end else begin
      head_s[0]  <= root_s;
      head_t[0]  <= root_t;
      head_s[1]  <= head_s[0];
      head_t[1]  <= head_t[0];
    end
  end

  // Copy the clock-gate enables per group
  (* keep *) logic gate_valid [GROUPS];
  (* keep *) logic gate_chain [GROUPS];
  logic            accumulate_clk [GROUPS];
  logic            chain_clk      [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_gate
    always_ff @(posedge clk) begin
      if (rst) begin
        gate_valid[g] <= 1'b0;
        gate_chain[g] <= 1'b0;
      end else begin
        gate_valid[g] <= mid_valid[g];
        gate_chain[g] <= mid_chain[g];
      end
    end

    // Gate the delay line and accumulators outside a pass
    clock_gate u_accumulate_gate (
      .clk         (clk),
      .enable      (gate_valid[g] || rst),
      .test_enable (scan_en),
      .gated_clk   (accumulate_clk[g])
    );

    // Gate the shift chain except on loads and shifts
    clock_gate u_chain_gate (
      .clk         (clk),
      .enable      (gate_chain[g] || rst),
      .test_enable (scan_en),
      .gated_clk   (chain_clk[g])
    );
  end

  // Copy the control once per lane
  (* keep *) logic leaf_select      [LANES];
  (* keep *) logic leaf_negate_real [LANES];
  (* keep *) logic leaf_negate_imag [LANES];
  (* keep *) logic leaf_keep        [LANES];
  (* keep *) logic leaf_load        [LANES];

  logic signed [OPERAND_BITS-1:0] tap_s       [LANES];
  logic signed [OPERAND_BITS-1:0] tap_t       [LANES];
  logic signed [SUM_BITS-1:0]     shadow_real [LANES];
  logic signed [SUM_BITS-1:0]     shadow_imag [LANES];

  for (genvar d = 0; d < LANES; d++) begin : g_lane
    localparam int G = d / GROUP_LANES;

    logic signed [OPERAND_BITS-1:0] tap_s_register;
    logic signed [OPERAND_BITS-1:0] tap_t_register;
    logic signed [SUM_BITS-1:0]     shift_in_real;
    logic signed [SUM_BITS-1:0]     shift_in_imag;

    always_ff @(posedge clk) begin
      if (rst) begin
        leaf_select[d]      <= 1'b0;
        leaf_negate_real[d] <= 1'b0;
        leaf_negate_imag[d] <= 1'b0;
        leaf_keep[d]        <= 1'b0;
        leaf_load[d]        <= 1'b0;
      end else begin
        leaf_select[d]      <= mid_select[G];
        leaf_negate_real[d] <= mid_negate_real[G];
        leaf_negate_imag[d] <= mid_negate_imag[G];
        leaf_keep[d]        <= mid_keep[G];
        leaf_load[d]        <= mid_load[G];
      end
    end

    // Shift the delay line toward lane 0
    always_ff @(posedge accumulate_clk[G]) begin
      if (rst) begin
        tap_s_register <= '0;
        tap_t_register <= '0;
      end else if (d == LANES - 1) begin
        tap_s_register <= head_s[1];
        tap_t_register <= head_t[1];
      end else begin
        tap_s_register <= tap_s[(d + 1) % LANES];
        tap_t_register <= tap_t[(d + 1) % LANES];
      end
    end

    assign tap_s[d] = tap_s_register;
    assign tap_t[d] = tap_t_register;

    if (d == LANES - 1) begin : g_chain_tail
      assign shift_in_real = '0;
      assign shift_in_imag = '0;
    end else begin : g_chain_link
      assign shift_in_real = shadow_real[d + 1];
      assign shift_in_imag = shadow_imag[d + 1];
    end

    correlator_lane u_lane (
      .accumulate_clk (accumulate_clk[G]),
      .chain_clk      (chain_clk[G]),
      .rst            (rst),
      .sample_s       (tap_s[d]),
      .sample_t       (tap_t[d]),
      .select_s       (leaf_select[d]),
      .negate_real    (leaf_negate_real[d]),
      .negate_imag    (leaf_negate_imag[d]),
      .keep           (leaf_keep[d]),
      .load           (leaf_load[d]),
      .shift_in_real  (shift_in_real),
      .shift_in_imag  (shift_in_imag),
      .shadow_real    (shadow_real[d]),
      .shadow_imag    (shadow_imag[d])
    );
  end

  // Present the chain end to the combiner
  assign sum_real = shadow_real[0];
  assign sum_imag = shadow_imag[0];

  // Mark each lane sum as it reaches the chain end
  (* keep *) logic output_load;
  logic            output_busy;
  logic [1:0]      output_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_load  <= 1'b0;
      output_busy  <= 1'b0;
      output_phase <= '0;
      sum_valid    <= 1'b0;
      sum_lane     <= '0;
    end else begin
      output_load <= mid_load[0];
      if (output_load) begin
        output_busy  <= 1'b1;
        output_phase <= '0;
        sum_valid    <= 1'b1;
        sum_lane     <= '0;
      end else if (output_busy) begin
        output_phase <= (output_phase == 2'd2) ? 2'd0 : output_phase + 2'd1;
        sum_valid    <= (output_phase == 2'd2) && (sum_lane != LAST_LANE);
        if (output_phase == 2'd2) begin
          if (sum_lane == LAST_LANE) begin
            output_busy <= 1'b0;
          end else begin
            sum_lane <= sum_lane + 1'b1;
          end
        end
      end else begin
        sum_valid <= 1'b0;
      end
    end
  end

endmodule
