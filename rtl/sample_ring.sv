// Sample ring

module sample_ring
  import handari_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        scan_en,

  input  logic [15:0] smp_tdata,
  input  logic        smp_tvalid,
  input  logic        smp_tuser,
  output logic        smp_tready,

  output logic [19:0] sample_count,
  output logic [19:0] readable_count,
  output logic        symbol_strobe,
  output logic [19:0] symbol_base,
  output logic [15:0] symbol_count,

  input  logic        stream_start,
  input  logic [11:0] stream_sample,

  output logic        lane_sample_valid,
  output logic [8:0]  lane_s,
  output logic [8:0]  lane_t
);

  localparam int STREAM_SAMPLES = LANES + PASS_SAMPLES;
  localparam int WORD_COUNT_BITS = 10;
  localparam int STREAM_COUNT_BITS = 12;

  // Port registers
  logic [15:0] port_data;
  logic        port_valid;
  logic        port_user;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      smp_tready <= 1'b0;
    end else begin
      smp_tready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_data <= '0;
      port_valid <= 1'b0;
      port_user <= 1'b0;
    end else begin
      port_data <= smp_tdata;
      port_valid <= smp_tvalid & smp_tready;
      port_user <= smp_tuser;
    end
  end

  // Clamp each component to -127
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;
  logic [15:0] sample_clamped;

  assign sample_i = (port_data[15:8] == 8'h80) ? 8'h81 : port_data[15:8];
  assign sample_q = (port_data[7:0] == 8'h80) ? 8'h81 : port_data[7:0];
  assign sample_clamped = {sample_i, sample_q};

  // Gather samples into the current word
  logic        write_valid;
  logic [17:0] write_word;
  logic [63:0] write_data;
  logic [19:0] write_end;
  logic [63:0] gathered_word;

  always_comb begin
    gathered_word = write_data;
    case (sample_count[1:0])
      2'd0: gathered_word[15:0] = sample_clamped;
      2'd1: gathered_word[31:16] = sample_clamped;
      2'd2: gathered_word[47:32] = sample_clamped;
      default: gathered_word[63:48] = sample_clamped;
    endcase
  end

  // Count samples and strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_count <= '0;
      symbol_strobe <= 1'b0;
      symbol_base <= '0;
      symbol_count <= '0;
      write_valid <= 1'b0;
      write_word <= '0;
      write_data <= '0;
      write_end <= '0;
    end else begin
      symbol_strobe <= port_valid & port_user;
      write_valid <= port_valid;
      if (symbol_strobe) begin
        symbol_count <= symbol_count + 16'd1;
      end
      if (port_valid) begin
        sample_count <= sample_count + 20'd1;
        symbol_base <= sample_count;
        write_word <= sample_count[19:2];
        write_data <= gathered_word;
        write_end <= sample_count + 20'd1;
      end
    end
  end

  // Read command registers
  logic       read_valid;
  logic [1:0] read_macro;
  logic [7:0] read_address;

  // Resolve ring writes against the read
  // Writes go through on every sample, so a partial word is readable at once. A blocked
  // write waits in the buffer; a newer write to the same macro is always the same word and
  // replaces it.
  logic        buffer_valid;
  logic [17:0] buffer_word;
  logic [63:0] buffer_data;
  logic        write_blocked;
  logic        buffer_replaced;
  logic        buffer_blocked;
  logic        buffer_write;

  assign write_blocked = write_valid & read_valid & (read_macro == write_word[1:0]);
  assign buffer_replaced = write_valid & buffer_valid & (write_word[1:0] == buffer_word[1:0]);
  assign buffer_blocked = read_valid & (read_macro == buffer_word[1:0]);
  assign buffer_write = buffer_valid & ~buffer_replaced & ~buffer_blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 1'b0;
      buffer_word <= '0;
      buffer_data <= '0;
    end else if (write_blocked) begin
      buffer_valid <= 1'b1;
      buffer_word <= write_word;
      buffer_data <= write_data;
    end else if (buffer_write | buffer_replaced) begin
      buffer_valid <= 1'b0;
    end
  end

  // Report the samples held by the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      readable_count <= '0;
    end else if (write_blocked) begin
      readable_count <= {write_word, 2'b00};
    end else if (buffer_valid & buffer_blocked & ~buffer_replaced) begin
      readable_count <= {buffer_word, 2'b00};
    end else begin
      readable_count <= write_end;
    end
  end

  // Drive the macros
  logic        ring_clock;
  logic        ring_active;
  logic [3:0]  macro_enable;
  logic [3:0]  macro_write;
  logic [7:0]  macro_address [4];
  logic [63:0] macro_write_data [4];
  logic [63:0] macro_read_data [4];
  logic        read_stage_1;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic read_here;
      logic write_here;
      logic buffer_here;
      read_here = read_valid & (read_macro == 2'(m));
      write_here = write_valid & ~write_blocked & (write_word[1:0] == 2'(m));
      buffer_here = buffer_write & (buffer_word[1:0] == 2'(m));
      macro_enable[m] = read_here | write_here | buffer_here;
      macro_write[m] = ~read_here;
      if (read_here) begin
        macro_address[m] = read_address;
      end else if (write_here) begin
        macro_address[m] = write_word[9:2];
      end else begin
        macro_address[m] = buffer_word[9:2];
      end
      if (write_here) begin
        macro_write_data[m] = write_data;
      end else begin
        macro_write_data[m] = buffer_data;
      end
    end
  end

  // Gate the macro clocks while idle
  assign ring_active = rst | read_valid | read_stage_1 | write_valid | buffer_valid;

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_active),
    .test_enable (scan_en),
    .gated_clk   (ring_clock)
  );

  for (genvar m = 0; m < 4; m++) begin : g_macro
    sram_256x64 u_ram (
      .clk        (ring_clock),
      .enable     (macro_enable[m]),
      .write      (macro_write[m]),
      .address    (macro_address[m]),
      .write_data (macro_write_data[m]),
      .read_data  (macro_read_data[m])
    );
  end

  // Schedule the word reads of a pass
  // Word 0 is read at once and word k at 4k minus the start phase, so each word reaches the
  // word register in the cycle its first sample is needed.
  logic                         read_active;
  logic [9:0]                   read_word;
  logic [WORD_COUNT_BITS-1:0]   reads_left;
  logic [1:0]                   read_timer;
  logic [WORD_COUNT_BITS-1:0]   stream_words;

  assign stream_words = WORD_COUNT_BITS'((32'(stream_sample[1:0]) + STREAM_SAMPLES - 1) / 4);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_word <= '0;
      reads_left <= '0;
      read_timer <= '0;
      read_valid <= 1'b0;
      read_macro <= '0;
      read_address <= '0;
    end else if (stream_start) begin
      read_active <= 1'b1;
      read_word <= stream_sample[11:2] + 10'd1;
      reads_left <= stream_words;
      read_timer <= 2'd3 - stream_sample[1:0];
      read_valid <= 1'b1;
      read_macro <= stream_sample[3:2];
      read_address <= stream_sample[11:4];
    end else if (read_active & (read_timer == 2'd0)) begin
      read_active <= (reads_left != WORD_COUNT_BITS'(1));
      read_word <= read_word + 10'd1;
      reads_left <= reads_left - WORD_COUNT_BITS'(1);
      read_timer <= 2'd3;
      read_valid <= 1'b1;
      read_macro <= read_word[1:0];
      read_address <= read_word[9:2];
    end else begin
      read_timer <= read_timer - 2'd1;
      read_valid <= 1'b0;
    end
  end

  // Follow each read to the word register
  logic [1:0]  macro_stage_1;
  logic        read_stage_2;
  logic [1:0]  macro_stage_2;
  logic [63:0] stream_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage_1 <= 1'b0;
      macro_stage_1 <= '0;
      read_stage_2 <= 1'b0;
      macro_stage_2 <= '0;
      stream_word <= '0;
    end else begin
      read_stage_1 <= read_valid;
      macro_stage_1 <= read_macro;
      read_stage_2 <= read_stage_1;
      macro_stage_2 <= macro_stage_1;
      if (read_stage_2) begin
        stream_word <= macro_read_data[macro_stage_2];
      end
    end
  end

  // Delay the start to the sample select
  logic [2:0] start_delay;
  logic [1:0] phase_delay [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay <= '0;
      for (int i = 0; i < 3; i++) begin
        phase_delay[i] <= '0;
      end
    end else begin
      start_delay <= {start_delay[1:0], stream_start};
      phase_delay[0] <= stream_sample[1:0];
      phase_delay[1] <= phase_delay[0];
      phase_delay[2] <= phase_delay[1];
    end
  end

  // Step through the samples of the pass
  logic                         select_active;
  logic [1:0]                   select_lane;
  logic [STREAM_COUNT_BITS-1:0] select_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_active <= 1'b0;
      select_lane <= '0;
      select_left <= '0;
    end else if (start_delay[2]) begin
      select_active <= 1'b1;
      select_lane <= phase_delay[2];
      select_left <= STREAM_COUNT_BITS'(STREAM_SAMPLES - 1);
    end else if (select_active) begin
      select_active <= (select_left != '0);
      select_lane <= select_lane + 2'd1;
      select_left <= select_left - STREAM_COUNT_BITS'(1);
    end
  end

  // Form s and t for the lanes
  logic [15:0] selected_sample;
  logic [8:0]  selected_i;
  logic [8:0]  selected_q;

  always_comb begin
    case (select_lane)
      2'd0: selected_sample = stream_word[15:0];
      2'd1: selected_sample = stream_word[31:16];
      2'd2: selected_sample = stream_word[47:32];
      default: selected_sample = stream_word[63:48];
    endcase
  end
  assign selected_i = {selected_sample[15], selected_sample[15:8]};
  assign selected_q = {selected_sample[7], selected_sample[7:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_sample_valid <= 1'b0;
      lane_s <= '0;
      lane_t <= '0;
    end else begin
      lane_sample_valid <= select_active;
      if (select_active) begin
        lane_s <= selected_i + selected_q;
        lane_t <= selected_i - selected_q;
      end
    end
  end

endmodule
