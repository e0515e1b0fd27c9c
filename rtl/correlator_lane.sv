// Correlator lane

module correlator_lane
  import handari_pkg::*;
(
  input  logic                       accumulate_clk,
  input  logic                       chain_clk,
  input  logic                       rst,
  input  logic signed [SAMPLE_BITS:0] sample_s,
  input  logic signed [SAMPLE_BITS:0] sample_t,
  input  logic                       select_s,
  input  logic                       negate_real,
  input  logic                       negate_imag,
  input  logic                       keep,
  input  logic                       load,
  input  logic signed [SUM_BITS-1:0] shift_in_real,
  input  logic signed [SUM_BITS-1:0] shift_in_imag,
  output logic signed [SUM_BITS-1:0] shadow_real,
  output logic signed [SUM_BITS-1:0] shadow_imag
);

  localparam int OPERAND_BITS = SAMPLE_BITS + 1;

  logic signed [SUM_BITS-1:0]     accumulator_real;
  logic signed [SUM_BITS-1:0]     accumulator_imag;
  logic signed [OPERAND_BITS-1:0] operand_real;
  logic signed [OPERAND_BITS-1:0] operand_imag;
  logic signed [SUM_BITS-1:0]     sum_real;
  logic signed [SUM_BITS-1:0]     sum_imag;

  // Select s or t and invert for a subtraction
  // The carry-in below completes the two's complement, so each part is one adder with its input select.
  assign operand_real = (select_s ? sample_s : sample_t) ^ {OPERAND_BITS{negate_real}};
  assign operand_imag = (select_s ? sample_t : sample_s) ^ {OPERAND_BITS{negate_imag}};

  // Add or subtract
  assign sum_real = accumulator_real + SUM_BITS'(operand_real) + SUM_BITS'(negate_real);
  assign sum_imag = accumulator_imag + SUM_BITS'(operand_imag) + SUM_BITS'(negate_imag);

  // Accumulate, restart at a segment end
  always_ff @(posedge accumulate_clk) begin
    if (rst || !keep) begin
      accumulator_real <= '0;
      accumulator_imag <= '0;
    end else begin
      accumulator_real <= sum_real;
      accumulator_imag <= sum_imag;
    end
  end

  // Load the final sums or shift the chain
  always_ff @(posedge chain_clk) begin
    if (rst) begin
      shadow_real <= '0;
      shadow_imag <= '0;
    end else if (load) begin
      shadow_real <= sum_real;
      shadow_imag <= sum_imag;
    end else begin
      shadow_real <= shift_in_real;
      shadow_imag <= shift_in_imag;
    end
  end

endmodule
