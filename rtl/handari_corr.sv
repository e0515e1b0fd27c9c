// Handari-CORR correlator bank

module handari_corr
  import handari_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [15:0] smp_tdata,
  input  logic        smp_tvalid,
  output logic        smp_tready,
  input  logic        smp_tuser,

  input  logic [63:0] rep_tdata,
  input  logic        rep_tvalid,
  output logic        rep_tready,
  input  logic        rep_tlast,
  input  logic [3:0]  rep_tdest,
  input  logic [3:0]  rep_tuser,

  output logic [63:0] rpt_tdata,
  output logic        rpt_tvalid,
  input  logic        rpt_tready,
  output logic        rpt_tlast,
  output logic        rpt_tuser,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Core reset pipeline
  logic core_rst_n_sync;
  logic [2:0] core_reset_stage;
  logic rst;
  logic rst_port;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  // Retime the reset so every user sees it change at an edge
  always_ff @(posedge core_clk) begin
    core_reset_stage <= {core_reset_stage[1:0], ~core_rst_n_sync};
  end

  assign rst = core_reset_stage[1];
  assign rst_port = core_reset_stage[0] | core_reset_stage[2];

  // APB reset pipeline
  logic apb_rst_n_sync;
  logic [2:0] apb_reset_stage;
  logic apb_rst;
  logic apb_rst_port;

  reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n_sync)
  );

  always_ff @(posedge apb_pclk) begin
    apb_reset_stage <= {apb_reset_stage[1:0], ~apb_rst_n_sync};
  end

  assign apb_rst = apb_reset_stage[1];
  assign apb_rst_port = apb_reset_stage[0] | apb_reset_stage[2];

  // Register access
  logic        reg_request;
  logic        reg_write;
  logic [9:0]  reg_address;
  logic [31:0] reg_write_data;
  logic        reg_response;
  logic [31:0] reg_read_data;
  logic        reg_error;

  apb_bridge u_apb (
    .apb_clk        (apb_pclk),
    .apb_rst        (apb_rst),
    .apb_rst_port   (apb_rst_port),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_clk       (core_clk),
    .core_rst       (rst),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_response   (reg_response),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error)
  );

  // Sample ring
  logic [19:0] sample_count;
  logic [19:0] readable_count;
  logic        symbol_strobe;
  logic [19:0] symbol_base;
  logic [15:0] symbol_count;
  logic        stream_start;
  logic [11:0] stream_sample;
  logic        lane_sample_valid;
  logic [8:0]  lane_s;
  logic [8:0]  lane_t;

  sample_ring u_ring (
    .clk               (core_clk),
    .rst               (rst),
    .rst_port          (rst_port),
    .scan_en           (scan_en),
    .smp_tdata         (smp_tdata),
    .smp_tvalid        (smp_tvalid),
    .smp_tuser         (smp_tuser),
    .smp_tready        (smp_tready),
    .sample_count      (sample_count),
    .readable_count    (readable_count),
    .symbol_strobe     (symbol_strobe),
    .symbol_base       (symbol_base),
    .symbol_count      (symbol_count),
    .stream_start      (stream_start),
    .stream_sample     (stream_sample),
    .lane_sample_valid (lane_sample_valid),
    .lane_s            (lane_s),
    .lane_t            (lane_t)
  );

  // Replica store
  logic [47:0] next_tags;
  logic [11:0] cell_busy;
  logic        slot_clear;
  logic [3:0]  slot_clear_cell;
  logic        replica_start;
  logic [3:0]  replica_cell;
  logic [11:0] slot_loaded;
  logic [47:0] slot_tags;
  logic        replica_error;
  logic        replica_late;
  logic [1:0]  lane_replica;

  replica_store u_replica (
    .clk             (core_clk),
    .rst             (rst),
    .rst_port        (rst_port),
    .scan_en         (scan_en),
    .rep_tdata       (rep_tdata),
    .rep_tvalid      (rep_tvalid),
    .rep_tlast       (rep_tlast),
    .rep_tdest       (rep_tdest),
    .rep_tuser       (rep_tuser),
    .rep_tready      (rep_tready),
    .next_tags       (next_tags),
    .cell_busy       (cell_busy),
    .slot_clear      (slot_clear),
    .slot_clear_cell (slot_clear_cell),
    .replica_start   (replica_start),
    .replica_cell    (replica_cell),
    .slot_loaded     (slot_loaded),
    .slot_tags       (slot_tags),
    .replica_error   (replica_error),
    .replica_late    (replica_late),
    .lane_replica    (lane_replica)
  );

  // Pass sequencer
  logic        report_lost;
  logic        search_request;
  logic [3:0]  search_cell;
  logic [7:0]  search_measurement;
  logic [11:0] search_window;
  logic [7:0]  search_threshold;
  logic [7:0]  search_symbols;
  logic        search_skipped;
  logic        search_overrun;
  logic        search_has_data;
  logic        lane_accumulate;
  logic        lane_segment_end;
  logic [3:0]  pass_cell;
  logic [9:0]  pass_step;
  logic [4:0]  pass_pshift;
  logic        pass_first;
  logic        search_taken;

  pass_sequencer u_sequencer (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_response       (reg_response),
    .reg_read_data      (reg_read_data),
    .reg_error          (reg_error),
    .sample_count       (sample_count),
    .readable_count     (readable_count),
    .symbol_base        (symbol_base),
    .symbol_strobe      (symbol_strobe),
    .symbol_count       (symbol_count),
    .stream_start       (stream_start),
    .stream_sample      (stream_sample),
    .slot_loaded        (slot_loaded),
    .slot_tags          (slot_tags),
    .replica_error      (replica_error),
    .replica_late       (replica_late),
    .next_tags          (next_tags),
    .cell_busy          (cell_busy),
    .slot_clear         (slot_clear),
    .slot_clear_cell    (slot_clear_cell),
    .replica_start      (replica_start),
    .replica_cell       (replica_cell),
    .report_lost        (report_lost),
    .search_taken       (search_taken),
    .search_request     (search_request),
    .search_cell        (search_cell),
    .search_measurement (search_measurement),
    .search_window      (search_window),
    .search_threshold   (search_threshold),
    .search_symbols     (search_symbols),
    .search_skipped     (search_skipped),
    .search_overrun     (search_overrun),
    .search_has_data    (search_has_data),
    .lane_accumulate    (lane_accumulate),
    .lane_segment_end   (lane_segment_end),
    .pass_cell          (pass_cell),
    .pass_step          (pass_step),
    .pass_pshift        (pass_pshift),
    .pass_first         (pass_first)
  );

  // Lane array
  logic                       segment_start;
  logic                       sum_valid;
  logic [LANE_INDEX_BITS-1:0] sum_lane;
  logic [2:0]                 sum_segment;
  logic [SUM_BITS-1:0]        sum_real;
  logic [SUM_BITS-1:0]        sum_imag;
  logic [3:0]                 sum_cell;
  logic [9:0]                 sum_step;
  logic [4:0]                 sum_pshift;
  logic                       sum_first;

  lane_array u_lanes (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .lane_sample_valid (lane_sample_valid),
    .lane_s            (lane_s),
    .lane_t            (lane_t),
    .lane_replica      (lane_replica),
    .lane_accumulate   (lane_accumulate),
    .lane_segment_end  (lane_segment_end),
    .pass_cell         (pass_cell),
    .pass_step         (pass_step),
    .pass_pshift       (pass_pshift),
    .pass_first        (pass_first),
    .segment_start     (segment_start),
    .sum_valid         (sum_valid),
    .sum_lane          (sum_lane),
    .sum_segment       (sum_segment),
    .sum_real          (sum_real),
    .sum_imag          (sum_imag),
    .sum_cell          (sum_cell),
    .sum_step          (sum_step),
    .sum_pshift        (sum_pshift),
    .sum_first         (sum_first)
  );

  // Doppler combiner
  logic                       power_valid;
  logic [LANE_INDEX_BITS-1:0] power_lane;
  logic [1:0]                 power_hypothesis;
  logic [POWER_BITS-1:0]      power_value;
  logic                       power_saturated;
  logic [3:0]                 power_cell;
  logic                       power_first;

  doppler_combiner u_combiner (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .segment_start    (segment_start),
    .sum_valid        (sum_valid),
    .sum_lane         (sum_lane),
    .sum_segment      (sum_segment),
    .sum_real         (sum_real),
    .sum_imag         (sum_imag),
    .sum_cell         (sum_cell),
    .sum_step         (sum_step),
    .sum_pshift       (sum_pshift),
    .sum_first        (sum_first),
    .power_valid      (power_valid),
    .power_lane       (power_lane),
    .power_hypothesis (power_hypothesis),
    .power_value      (power_value),
    .power_saturated  (power_saturated),
    .power_cell       (power_cell),
    .power_first      (power_first)
  );

  // Noncoherent store
  logic                       read_request;
  logic [3:0]                 read_cell;
  logic [LANE_INDEX_BITS-1:0] read_lane;
  logic                       read_grant;
  logic                       read_data_valid;
  logic [3*POWER_BITS-1:0]    read_data;
  logic [CELLS-1:0]           saturated;
  logic                       pass_done;

  noncoherent_store u_noncoherent (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .power_valid      (power_valid),
    .power_lane       (power_lane),
    .power_hypothesis (power_hypothesis),
    .power_value      (power_value),
    .power_saturated  (power_saturated),
    .power_cell       (power_cell),
    .power_first      (power_first),
    .read_request     (read_request),
    .read_cell        (read_cell),
    .read_lane        (read_lane),
    .read_grant       (read_grant),
    .read_data_valid  (read_data_valid),
    .read_data        (read_data),
    .saturated        (saturated),
    .pass_done        (pass_done)
  );

  // Peak search and reports
  peak_search u_search (
    .clk                (core_clk),
    .rst                (rst),
    .rst_port           (rst_port),
    .search_request     (search_request),
    .search_cell        (search_cell),
    .search_measurement (search_measurement),
    .search_window      (search_window),
    .search_threshold   (search_threshold),
    .search_symbols     (search_symbols),
    .search_skipped     (search_skipped),
    .search_overrun     (search_overrun),
    .search_has_data    (search_has_data),
    .pass_launched      (stream_start),
    .pass_launched_cell (replica_cell),
    .pass_done          (pass_done),
    .read_request       (read_request),
    .read_cell          (read_cell),
    .read_lane          (read_lane),
    .read_grant         (read_grant),
    .read_data_valid    (read_data_valid),
    .read_data          (read_data),
    .saturated          (saturated),
    .rpt_tdata          (rpt_tdata),
    .rpt_tvalid         (rpt_tvalid),
    .rpt_tlast          (rpt_tlast),
    .rpt_tuser          (rpt_tuser),
    .rpt_tready         (rpt_tready),
    .report_lost        (report_lost),
    .search_taken       (search_taken)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
