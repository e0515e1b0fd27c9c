// Doppler combiner

module doppler_combiner
  import handari_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        segment_start,
  input  logic                        sum_valid,
  input  logic [LANE_INDEX_BITS-1:0]  sum_lane,
  input  logic [2:0]                  sum_segment,
  input  logic signed [SUM_BITS-1:0]  sum_real,
  input  logic signed [SUM_BITS-1:0]  sum_imag,
  input  logic [3:0]                  sum_cell,
  input  logic [9:0]                  sum_step,
  input  logic [4:0]                  sum_pshift,
  input  logic                        sum_first,
  output logic                        power_valid,
  output logic [LANE_INDEX_BITS-1:0]  power_lane,
  output logic [1:0]                  power_hypothesis,
  output logic [POWER_BITS-1:0]       power_value,
  output logic                        power_saturated,
  output logic [3:0]                  power_cell,
  output logic                        power_first
);

  localparam int HALF_BITS = PHASOR_BITS / 2;
  localparam int PRODUCT_BITS = SUM_BITS + HALF_BITS;
  localparam int PARTIAL_BITS = PRODUCT_BITS + 1;
  localparam int FULL_BITS = PARTIAL_BITS + HALF_BITS + 1;
  localparam int ROTATED_BITS = FULL_BITS - 11;
  localparam int POWER_INPUT_BITS = 21;
  localparam int SQUARE_BITS = 2 * POWER_INPUT_BITS;
  localparam int TOTAL_BITS = SQUARE_BITS + 1;
  localparam int REGFILE_ROW = LANES / 2;
  localparam logic [POWER_BITS-1:0] POWER_LIMIT = '1;
  localparam logic signed [PHASOR_BITS-1:0] PHASOR_ONE = PHASOR_BITS'(2047);

  // Phasor table lookup
  logic [9:0]                     phase;
  logic [1:0]                     phasor_state;
  logic [9:0]                     table_phase;
  logic [8:0]                     table_index;
  logic [10:0]                    table_magnitude;
  logic                           table_negative;
  logic signed [PHASOR_BITS-1:0]  table_value;
  logic signed [PHASOR_BITS-1:0]  phase_cos;
  logic signed [PHASOR_BITS-1:0]  phase_sin;
  logic signed [PHASOR_BITS-1:0]  phase_sin_negated;

  // Look up the cosine, then the sine as the cosine 256 steps back
  assign table_phase = (phasor_state == 2'd1) ? phase : phase - 10'd256;
  assign table_index = table_phase[8] ? 9'(10'd256 - {2'b00, table_phase[7:0]}) : {1'b0, table_phase[7:0]};
  assign table_negative = table_phase[9] ^ table_phase[8];
  assign table_value = table_negative ? -PHASOR_BITS'(table_magnitude) : PHASOR_BITS'(table_magnitude);

  phasor_table u_table (
    .index     (table_index),
    .magnitude (table_magnitude)
  );

  // Build the phasors of a segment before its first lane arrives
  // Hypothesis 0 turns by -p, so it takes COS[p] and -SIN[p]. The table generator checks that symmetry.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase             <= '0;
      phasor_state      <= '0;
      phase_cos         <= '0;
      phase_sin         <= '0;
      phase_sin_negated <= '0;
    end else begin
      if (segment_start) begin
        phase        <= 10'(sum_segment * sum_step);
        phasor_state <= 2'd1;
      end else if (phasor_state == 2'd1) begin
        phase_cos    <= table_value;
        phasor_state <= 2'd2;
      end else if (phasor_state == 2'd2) begin
        phase_sin         <= table_value;
        phase_sin_negated <= table_negative ? PHASOR_BITS'(table_magnitude) : -PHASOR_BITS'(table_magnitude);
        phasor_state      <= 2'd0;
      end
    end
  end

  // Issue three rotations per lane sum
  // The lane array holds each sum at its chain end for the 3 cycles that follow sum_valid.
  logic                       issue_active;
  logic [1:0]                 issue_hypothesis;
  logic [LANE_INDEX_BITS-1:0] issue_lane;
  logic                       op_start;
  logic [1:0]                 op_start_hypothesis;
  logic [LANE_INDEX_BITS-1:0] op_start_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active     <= 1'b0;
      issue_hypothesis <= '0;
      issue_lane       <= '0;
    end else if (sum_valid) begin
      issue_active     <= 1'b1;
      issue_hypothesis <= 2'd1;
      issue_lane       <= sum_lane;
    end else if (issue_active) begin
      issue_active     <= (issue_hypothesis != 2'd2);
      issue_hypothesis <= issue_hypothesis + 2'd1;
    end
  end

  assign op_start = sum_valid || issue_active;
  assign op_start_hypothesis = sum_valid ? 2'd0 : issue_hypothesis;
  assign op_start_lane = sum_valid ? sum_lane : issue_lane;

  // Register the operands
  logic                           s0_valid;
  logic [1:0]                     s0_hypothesis;
  logic [LANE_INDEX_BITS-1:0]     s0_lane;
  logic signed [SUM_BITS-1:0]     s0_real;
  logic signed [SUM_BITS-1:0]     s0_imag;
  logic signed [PHASOR_BITS-1:0]  s0_cos;
  logic signed [PHASOR_BITS-1:0]  s0_sin;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid      <= 1'b0;
      s0_hypothesis <= '0;
      s0_lane       <= '0;
      s0_real       <= '0;
      s0_imag       <= '0;
      s0_cos        <= '0;
      s0_sin        <= '0;
    end else begin
      s0_valid      <= op_start;
      s0_hypothesis <= op_start_hypothesis;
      s0_lane       <= op_start_lane;
      s0_real       <= sum_real;
      s0_imag       <= sum_imag;
      case (op_start_hypothesis)
        2'd0: begin
          s0_cos <= phase_cos;
          s0_sin <= phase_sin_negated;
        end
        2'd1: begin
          s0_cos <= PHASOR_ONE;
          s0_sin <= '0;
        end
        default: begin
          s0_cos <= phase_cos;
          s0_sin <= phase_sin;
        end
      endcase
    end
  end

  // Multiply by the phasor halves
  // Each phasor splits into a signed upper half and an unsigned lower half of 6 bits.
  logic signed [HALF_BITS-1:0]    cos_high;
  logic signed [HALF_BITS:0]      cos_low;
  logic signed [HALF_BITS-1:0]    sin_high;
  logic signed [HALF_BITS:0]      sin_low;
  logic                           s1_valid;
  logic [1:0]                     s1_hypothesis;
  logic [LANE_INDEX_BITS-1:0]     s1_lane;
  logic signed [PRODUCT_BITS-1:0] s1_real_cos_high;
  logic signed [PRODUCT_BITS-1:0] s1_real_cos_low;
  logic signed [PRODUCT_BITS-1:0] s1_imag_sin_high;
  logic signed [PRODUCT_BITS-1:0] s1_imag_sin_low;
  logic signed [PRODUCT_BITS-1:0] s1_imag_cos_high;
  logic signed [PRODUCT_BITS-1:0] s1_imag_cos_low;
  logic signed [PRODUCT_BITS-1:0] s1_real_sin_high;
  logic signed [PRODUCT_BITS-1:0] s1_real_sin_low;

  assign cos_high = s0_cos[PHASOR_BITS-1:HALF_BITS];
  assign cos_low  = {1'b0, s0_cos[HALF_BITS-1:0]};
  assign sin_high = s0_sin[PHASOR_BITS-1:HALF_BITS];
  assign sin_low  = {1'b0, s0_sin[HALF_BITS-1:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid         <= 1'b0;
      s1_hypothesis    <= '0;
      s1_lane          <= '0;
      s1_real_cos_high <= '0;
      s1_real_cos_low  <= '0;
      s1_imag_sin_high <= '0;
      s1_imag_sin_low  <= '0;
      s1_imag_cos_high <= '0;
      s1_imag_cos_low  <= '0;
      s1_real_sin_high <= '0;
      s1_real_sin_low  <= '0;
    end else begin
      s1_valid         <= s0_valid;
      s1_hypothesis    <= s0_hypothesis;
      s1_lane          <= s0_lane;
      s1_real_cos_high <= PRODUCT_BITS'(s0_real * cos_high);
      s1_real_cos_low  <= PRODUCT_BITS'(s0_real * cos_low);
      s1_imag_sin_high <= PRODUCT_BITS'(s0_imag * sin_high);
      s1_imag_sin_low  <= PRODUCT_BITS'(s0_imag * sin_low);
      s1_imag_cos_high <= PRODUCT_BITS'(s0_imag * cos_high);
      s1_imag_cos_low  <= PRODUCT_BITS'(s0_imag * cos_low);
      s1_real_sin_high <= PRODUCT_BITS'(s0_real * sin_high);
      s1_real_sin_low  <= PRODUCT_BITS'(s0_real * sin_low);
    end
  end

  // Read the coherent sum so that it arrives with the rotated sum
  logic                      first_segment;
  logic                      last_segment;
  logic [6:0]                s1_address;
  logic [1:0]                read_enable;
  logic [1:0]                write_enable;
  logic [63:0]               read_data [2];
  logic [6:0]                write_address;
  logic [63:0]               write_data;
  logic                      regfile_clk;

  assign first_segment = (sum_segment == 3'd0);
  assign last_segment = (sum_segment == 3'(SEGMENTS - 1));
  assign s1_address = 7'(s1_hypothesis * REGFILE_ROW) + 7'(s1_lane >> 1);
  assign read_enable[0] = s1_valid && !first_segment && !s1_lane[0];
  assign read_enable[1] = s1_valid && !first_segment && s1_lane[0];

  // Add the products of each half
  logic                           s2_valid;
  logic [1:0]                     s2_hypothesis;
  logic [LANE_INDEX_BITS-1:0]     s2_lane;
  logic signed [PARTIAL_BITS-1:0] s2_real_high;
  logic signed [PARTIAL_BITS-1:0] s2_real_low;
  logic signed [PARTIAL_BITS-1:0] s2_imag_high;
  logic signed [PARTIAL_BITS-1:0] s2_imag_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid      <= 1'b0;
      s2_hypothesis <= '0;
      s2_lane       <= '0;
      s2_real_high  <= '0;
      s2_real_low   <= '0;
      s2_imag_high  <= '0;
      s2_imag_low   <= '0;
    end else begin
      s2_valid      <= s1_valid;
      s2_hypothesis <= s1_hypothesis;
      s2_lane       <= s1_lane;
      s2_real_high  <= PARTIAL_BITS'(s1_real_cos_high) + PARTIAL_BITS'(s1_imag_sin_high);
      s2_real_low   <= PARTIAL_BITS'(s1_real_cos_low) + PARTIAL_BITS'(s1_imag_sin_low);
      s2_imag_high  <= PARTIAL_BITS'(s1_imag_cos_high) - PARTIAL_BITS'(s1_real_sin_high);
      s2_imag_low   <= PARTIAL_BITS'(s1_imag_cos_low) - PARTIAL_BITS'(s1_real_sin_low);
    end
  end

  // Join the halves and shift right by 11
  logic signed [FULL_BITS-1:0]    real_full;
  logic signed [FULL_BITS-1:0]    imag_full;
  logic                           s3_valid;
  logic [1:0]                     s3_hypothesis;
  logic [LANE_INDEX_BITS-1:0]     s3_lane;
  logic signed [ROTATED_BITS-1:0] s3_real;
  logic signed [ROTATED_BITS-1:0] s3_imag;

  assign real_full = (FULL_BITS'(s2_real_high) <<< HALF_BITS) + FULL_BITS'(s2_real_low);
  assign imag_full = (FULL_BITS'(s2_imag_high) <<< HALF_BITS) + FULL_BITS'(s2_imag_low);

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid      <= 1'b0;
      s3_hypothesis <= '0;
      s3_lane       <= '0;
      s3_real       <= '0;
      s3_imag       <= '0;
    end else begin
      s3_valid      <= s2_valid;
      s3_hypothesis <= s2_hypothesis;
      s3_lane       <= s2_lane;
      s3_real       <= ROTATED_BITS'(real_full >>> 11);
      s3_imag       <= ROTATED_BITS'(imag_full >>> 11);
    end
  end

  // Add to the coherent sum, which segment 0 starts
  logic signed [COHERENT_BITS-1:0] coherent_real;
  logic signed [COHERENT_BITS-1:0] coherent_imag;
  logic                            s4_valid;
  logic [1:0]                      s4_hypothesis;
  logic [LANE_INDEX_BITS-1:0]      s4_lane;
  logic signed [COHERENT_BITS-1:0] s4_real;
  logic signed [COHERENT_BITS-1:0] s4_imag;

  assign coherent_real = first_segment ? '0 : read_data[s3_lane[0]][COHERENT_BITS-1:0];
  assign coherent_imag = first_segment ? '0 : read_data[s3_lane[0]][2*COHERENT_BITS-1:COHERENT_BITS];

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid      <= 1'b0;
      s4_hypothesis <= '0;
      s4_lane       <= '0;
      s4_real       <= '0;
      s4_imag       <= '0;
    end else begin
      s4_valid      <= s3_valid;
      s4_hypothesis <= s3_hypothesis;
      s4_lane       <= s3_lane;
      s4_real       <= coherent_real + COHERENT_BITS'(s3_real);
      s4_imag       <= coherent_imag + COHERENT_BITS'(s3_imag);
    end
  end

  // Write the coherent sum back, except after the last segment
  // A word is read again only by the next segment, 256 cycles later, so no write is pending then.
  assign write_enable[0] = s4_valid && !last_segment && !s4_lane[0];
  assign write_enable[1] = s4_valid && !last_segment && s4_lane[0];
  assign write_address = 7'(s4_hypothesis * REGFILE_ROW) + 7'(s4_lane >> 1);
  assign write_data = {16'd0, s4_imag, s4_real};

  // Gate the register files while no rotation is in flight
  clock_gate u_regfile_gate (
    .clk         (clk),
    .enable      (s0_valid || s1_valid || s2_valid || s3_valid || s4_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (regfile_clk)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_regfile
    regfile_128x64 u_regfile (
      .clk           (regfile_clk),
      .read_enable   (read_enable[bank]),
      .read_address  (s1_address),
      .read_data     (read_data[bank]),
      .write_enable  (write_enable[bank]),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

  // Square the halves of the final coherent sum
  // Each part is below 2^20 in magnitude, so its low 21 bits are exact.
  // The square splits into a signed upper half and an unsigned lower half of 10 bits.
  localparam int HIGH_BITS = POWER_INPUT_BITS - 10;

  logic signed [HIGH_BITS-1:0]     real_high;
  logic signed [10:0]              real_low;
  logic signed [HIGH_BITS-1:0]     imag_high;
  logic signed [10:0]              imag_low;
  logic                            s5_valid;
  logic [1:0]                      s5_hypothesis;
  logic [LANE_INDEX_BITS-1:0]      s5_lane;
  logic [2*HIGH_BITS-1:0]          s5_real_high_high;
  logic signed [HIGH_BITS+10:0]    s5_real_high_low;
  logic [19:0]                     s5_real_low_low;
  logic [2*HIGH_BITS-1:0]          s5_imag_high_high;
  logic signed [HIGH_BITS+10:0]    s5_imag_high_low;
  logic [19:0]                     s5_imag_low_low;

  assign real_high = s4_real[POWER_INPUT_BITS-1:10];
  assign real_low  = {1'b0, s4_real[9:0]};
  assign imag_high = s4_imag[POWER_INPUT_BITS-1:10];
  assign imag_low  = {1'b0, s4_imag[9:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid          <= 1'b0;
      s5_hypothesis     <= '0;
      s5_lane           <= '0;
      s5_real_high_high <= '0;
      s5_real_high_low  <= '0;
      s5_real_low_low   <= '0;
      s5_imag_high_high <= '0;
      s5_imag_high_low  <= '0;
      s5_imag_low_low   <= '0;
    end else begin
      s5_valid          <= s4_valid && last_segment;
      s5_hypothesis     <= s4_hypothesis;
      s5_lane           <= s4_lane;
      s5_real_high_high <= (2*HIGH_BITS)'(real_high * real_high);
      s5_real_high_low  <= (HIGH_BITS+11)'(real_high * real_low);
      s5_real_low_low   <= s4_real[9:0] * s4_real[9:0];
      s5_imag_high_high <= (2*HIGH_BITS)'(imag_high * imag_high);
      s5_imag_high_low  <= (HIGH_BITS+11)'(imag_high * imag_low);
      s5_imag_low_low   <= s4_imag[9:0] * s4_imag[9:0];
    end
  end

  // Join the partial squares
  logic                         s6_valid;
  logic [1:0]                   s6_hypothesis;
  logic [LANE_INDEX_BITS-1:0]   s6_lane;
  logic [SQUARE_BITS-1:0]       s6_real_square;
  logic [SQUARE_BITS-1:0]       s6_imag_square;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid       <= 1'b0;
      s6_hypothesis  <= '0;
      s6_lane        <= '0;
      s6_real_square <= '0;
      s6_imag_square <= '0;
    end else begin
      s6_valid       <= s5_valid;
      s6_hypothesis  <= s5_hypothesis;
      s6_lane        <= s5_lane;
      s6_real_square <= {s5_real_high_high, s5_real_low_low} + (SQUARE_BITS'(s5_real_high_low) << 11);
      s6_imag_square <= {s5_imag_high_high, s5_imag_low_low} + (SQUARE_BITS'(s5_imag_high_low) << 11);
    end
  end

  // Add the squares
  logic                       s7_valid;
  logic [1:0]                 s7_hypothesis;
  logic [LANE_INDEX_BITS-1:0] s7_lane;
  logic [TOTAL_BITS-1:0]      s7_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      s7_valid      <= 1'b0;
      s7_hypothesis <= '0;
      s7_lane       <= '0;
      s7_total      <= '0;
    end else begin
      s7_valid      <= s6_valid;
      s7_hypothesis <= s6_hypothesis;
      s7_lane       <= s6_lane;
      s7_total      <= TOTAL_BITS'(s6_real_square) + TOTAL_BITS'(s6_imag_square);
    end
  end

  // Shift and saturate the power
  logic [TOTAL_BITS-1:0] shifted;
  logic                  over_limit;

  assign shifted = s7_total >> sum_pshift;
  assign over_limit = (shifted[TOTAL_BITS-1:POWER_BITS] != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      power_valid      <= 1'b0;
      power_lane       <= '0;
      power_hypothesis <= '0;
      power_value      <= '0;
      power_saturated  <= 1'b0;
    end else begin
      power_valid      <= s7_valid;
      power_lane       <= s7_lane;
      power_hypothesis <= s7_hypothesis;
      power_value      <= over_limit ? POWER_LIMIT : shifted[POWER_BITS-1:0];
      power_saturated  <= over_limit || (shifted[POWER_BITS-1:0] == POWER_LIMIT);
    end
  end

  // Pass the segment's cell and first flag on to the store
  assign power_cell = sum_cell;
  assign power_first = sum_first;

endmodule
