// Replica store

module replica_store
  import handari_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        scan_en,

  input  logic [63:0] rep_tdata,
  input  logic        rep_tvalid,
  input  logic        rep_tlast,
  input  logic [3:0]  rep_tdest,
  input  logic [3:0]  rep_tuser,
  output logic        rep_tready,

  input  logic [47:0] next_tags,
  input  logic [11:0] cell_busy,
  input  logic        slot_clear,
  input  logic [3:0]  slot_clear_cell,
  input  logic        replica_start,
  input  logic [3:0]  replica_cell,

  output logic [11:0] slot_loaded,
  output logic [47:0] slot_tags,
  output logic        replica_error,
  output logic        replica_late,

  output logic [1:0]  lane_replica
);

  localparam int BEAT_BITS = 73;
  localparam int WORDS = PASS_SAMPLES / 32;
  localparam int WORD_INDEX_BITS = $clog2(WORDS);
  localparam int SAMPLE_INDEX_BITS = $clog2(PASS_SAMPLES);

  // Skid buffer
  // The port beat lands in the head register when it is free, else in the skid register;
  // rep_tready is the registered emptiness of the skid register.
  logic [BEAT_BITS-1:0] port_beat;
  logic                 port_accept;
  logic                 head_valid;
  logic [BEAT_BITS-1:0] head_beat;
  logic                 skid_valid;
  logic [BEAT_BITS-1:0] skid_beat;
  logic                 head_pop;
  logic                 skid_valid_next;

  assign port_beat = {rep_tuser, rep_tdest, rep_tlast, rep_tdata};
  assign port_accept = rep_tvalid & rep_tready;

  always_comb begin
    if (!head_valid | head_pop) begin
      skid_valid_next = 1'b0;
    end else begin
      skid_valid_next = skid_valid | port_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      rep_tready <= 1'b0;
    end else begin
      rep_tready <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_beat <= '0;
      skid_valid <= 1'b0;
      skid_beat <= '0;
    end else begin
      skid_valid <= skid_valid_next;
      if (!skid_valid) begin
        skid_beat <= port_beat;
      end
      if (!head_valid | head_pop) begin
        head_valid <= skid_valid | port_accept;
        head_beat <= skid_valid ? skid_beat : port_beat;
      end
    end
  end

  // Split the head beat
  logic [63:0] head_data;
  logic        head_last;
  logic [3:0]  head_dest;
  logic [3:0]  head_tag;

  assign head_data = head_beat[63:0];
  assign head_last = head_beat[64];
  assign head_dest = head_beat[68:65];
  assign head_tag = head_beat[72:69];

  // Packet state
  logic       in_packet;
  logic       packet_store;
  logic [3:0] packet_cell;
  logic [3:0] packet_tag;
  logic [5:0] packet_word;
  logic       packet_full;

  // Judge a first beat
  logic       dest_bad;
  logic [3:0] dest_next_tag;
  logic       first_wait;
  logic       first_late;

  always_comb begin
    dest_bad = (head_dest >= 4'(CELLS));
    dest_next_tag = 4'(next_tags >> {head_dest, 2'b00});
    first_late = (4'(head_tag - dest_next_tag) >= 4'd8);
    if (dest_bad) begin
      first_wait = 1'b0;
    end else begin
      first_wait = cell_busy[head_dest] | (slot_loaded[head_dest] & (4'(slot_tags >> {head_dest, 2'b00}) == dest_next_tag));
    end
  end

  // Resolve the replica write against the read
  logic       write_valid;
  logic [1:0] write_macro;
  logic [7:0] write_address;
  logic [63:0] write_data;
  logic       write_stall;
  logic       read_valid;
  logic [1:0] read_macro;
  logic [7:0] read_address;

  assign write_stall = write_valid & read_valid & (read_macro == write_macro);
  assign head_pop = head_valid & ~write_stall & ~(~in_packet & first_wait);

  // Classify the popped beat
  logic beat_first_store;
  logic beat_store;
  logic beat_end_good;
  logic beat_end_bad;

  always_comb begin
    beat_first_store = head_pop & ~in_packet & ~dest_bad & ~first_late;
    beat_store = beat_first_store | (head_pop & in_packet & packet_store & ~packet_full);
    beat_end_good = head_pop & head_last & in_packet & packet_store & ~packet_full & (packet_word == 6'd63);
    beat_end_bad = head_pop & head_last & ((in_packet & packet_store & ~beat_end_good) | beat_first_store);
  end

  // Track the packet
  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      packet_store <= 1'b0;
      packet_cell <= '0;
      packet_tag <= '0;
      packet_word <= '0;
      packet_full <= 1'b0;
    end else if (head_pop) begin
      in_packet <= ~head_last;
      if (!in_packet) begin
        packet_store <= beat_first_store;
        packet_cell <= head_dest;
        packet_tag <= head_tag;
        packet_word <= 6'd1;
        packet_full <= 1'b0;
      end else if (packet_store & ~packet_full) begin
        packet_word <= packet_word + 6'd1;
        packet_full <= (packet_word == 6'd63);
      end
    end
  end

  // Count the packet events
  always_ff @(posedge clk) begin
    if (rst) begin
      replica_error <= 1'b0;
      replica_late <= 1'b0;
    end else begin
      replica_error <= (head_pop & ~in_packet & dest_bad) | beat_end_bad;
      replica_late <= head_pop & ~in_packet & ~dest_bad & first_late;
    end
  end

  // Keep the loaded bits and tags
  logic [3:0] store_cell;

  assign store_cell = in_packet ? packet_cell : head_dest;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_loaded <= '0;
      slot_tags <= '0;
    end else begin
      for (int c = 0; c < CELLS; c++) begin
        if (slot_clear & (slot_clear_cell == 4'(c))) begin
          slot_loaded[c] <= 1'b0;
        end
        if (beat_first_store & (head_dest == 4'(c))) begin
          slot_loaded[c] <= 1'b0;
        end
        if (beat_end_good & (packet_cell == 4'(c))) begin
          slot_loaded[c] <= 1'b1;
          slot_tags[4 * c +: 4] <= packet_tag;
        end
      end
    end
  end

  // Register the word write
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_macro <= '0;
      write_address <= '0;
      write_data <= '0;
    end else if (!write_stall) begin
      write_valid <= beat_store;
      if (beat_store) begin
        write_macro <= store_cell[3:2];
        write_address <= {store_cell[1:0], in_packet ? packet_word : 6'd0};
        write_data <= head_data;
      end
    end
  end

  // Drive the macros
  logic        replica_clock;
  logic        store_active;
  logic        read_stage_1;
  logic [2:0]  macro_enable;
  logic [2:0]  macro_write;
  logic [7:0]  macro_address [3];
  logic [63:0] macro_read_data [4];

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      logic read_here;
      read_here = read_valid & (read_macro == 2'(m));
      macro_enable[m] = read_here | (write_valid & (write_macro == 2'(m)));
      macro_write[m] = ~read_here;
      macro_address[m] = read_here ? read_address : write_address;
    end
  end

  // Gate the macro clocks while idle
  assign store_active = rst | write_valid | read_valid | read_stage_1;

  clock_gate u_replica_gate (
    .clk         (clk),
    .enable      (store_active),
    .test_enable (scan_en),
    .gated_clk   (replica_clock)
  );

  for (genvar m = 0; m < 3; m++) begin : g_macro
    sram_256x64 u_ram (
      .clk        (replica_clock),
      .enable     (macro_enable[m]),
      .write      (macro_write[m]),
      .address    (macro_address[m]),
      .write_data (write_data),
      .read_data  (macro_read_data[m])
    );
  end

  // Fill the read data array to four entries so that the 2-bit macro index stays in range
  assign macro_read_data[3] = '0;

  // Schedule one word read every 32 cycles
  logic                       read_active;
  logic [3:0]                 read_cell;
  logic [WORD_INDEX_BITS-1:0] read_word;
  logic [4:0]                 read_timer;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_cell <= '0;
      read_word <= '0;
      read_timer <= '0;
      read_valid <= 1'b0;
      read_macro <= '0;
      read_address <= '0;
    end else if (replica_start) begin
      read_active <= 1'b1;
      read_cell <= replica_cell;
      read_word <= WORD_INDEX_BITS'(1);
      read_timer <= 5'd31;
      read_valid <= 1'b1;
      read_macro <= replica_cell[3:2];
      read_address <= {replica_cell[1:0], 6'd0};
    end else if (read_active & (read_timer == 5'd0)) begin
      read_active <= (read_word != WORD_INDEX_BITS'(WORDS - 1));
      read_word <= read_word + WORD_INDEX_BITS'(1);
      read_timer <= 5'd31;
      read_valid <= 1'b1;
      read_macro <= read_cell[3:2];
      read_address <= {read_cell[1:0], read_word};
    end else begin
      read_timer <= read_timer - 5'd1;
      read_valid <= 1'b0;
    end
  end

  // Follow each read to the word register
  logic [1:0]  macro_stage_1;
  logic        read_stage_2;
  logic [1:0]  macro_stage_2;
  logic [63:0] replica_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage_1 <= 1'b0;
      macro_stage_1 <= '0;
      read_stage_2 <= 1'b0;
      macro_stage_2 <= '0;
      replica_word <= '0;
    end else begin
      read_stage_1 <= read_valid;
      macro_stage_1 <= read_macro;
      read_stage_2 <= read_stage_1;
      macro_stage_2 <= macro_stage_1;
      if (read_stage_2) begin
        replica_word <= macro_read_data[macro_stage_2];
      end
    end
  end

  // Step through the replica samples
  logic [2:0]                   start_delay;
  logic                         select_active;
  logic [SAMPLE_INDEX_BITS-1:0] select_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay <= '0;
      select_active <= 1'b0;
      select_index <= '0;
    end else begin
      start_delay <= {start_delay[1:0], replica_start};
      if (start_delay[2]) begin
        select_active <= 1'b1;
        select_index <= '0;
      end else if (select_active) begin
        select_active <= (select_index != SAMPLE_INDEX_BITS'(PASS_SAMPLES - 1));
        select_index <= select_index + SAMPLE_INDEX_BITS'(1);
      end
    end
  end

  // Broadcast the replica sample
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_replica <= '0;
    end else if (select_active) begin
      lane_replica <= replica_word[{select_index[4:0], 1'b0} +: 2];
    end
  end

endmodule
