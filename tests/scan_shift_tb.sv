// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 10ns;

  // Ports: shift mode, resets off, functional inputs at 0
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [15:0] smp_tdata = '0;
  logic        smp_tvalid = 1'b0;
  logic        smp_tready;
  logic        smp_tuser = 1'b0;
  logic [63:0] rep_tdata = '0;
  logic        rep_tvalid = 1'b0;
  logic        rep_tready;
  logic        rep_tlast = 1'b0;
  logic [3:0]  rep_tdest = '0;
  logic [3:0]  rep_tuser = '0;
  logic [63:0] rpt_tdata;
  logic        rpt_tvalid;
  logic        rpt_tready = 1'b0;
  logic        rpt_tlast;
  logic        rpt_tuser;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  handari_corr dut (.*);

  // Pattern: flush with zeros, one walking one, flush again, then 0011 repeated
  int flush;
  int steps;
  bit pattern [];
  logic [15:0] sampled [];

  function automatic bit pattern_bit(int step);
    if (step < flush) return 1'b0;
    if (step == flush) return 1'b1;
    if (step < 2 * flush + 1) return 1'b0;
    return ((step - 2 * flush - 1) % 4) >= 2;
  endfunction

  // Shift every chain at once, both clocks in phase
  initial begin
    int length [CHAINS];
    int inverting [CHAINS];
    int mismatches [CHAINS];
    int failed;

    if (!$value$plusargs("max_length=%d", flush)) begin
      $display("scan_shift: no +max_length given");
      $error("scan_shift: bench failed");
      $finish;
    end
    steps = 3 * flush + 64;
    pattern = new[steps];
    sampled = new[steps];
    for (int step = 0; step < steps; step++) begin
      pattern[step] = pattern_bit(step);
    end
    $display("scan_shift: scan_mode and scan_en high, %0d shift cycles for chains of up to %0d flops", steps, flush);

    #(PERIOD / 2);
    for (int step = 0; step < steps; step++) begin
      scan_in = {CHAINS{pattern[step]}};
      #(PERIOD / 2);
      core_clk = 1'b1;
      apb_pclk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      apb_pclk = 1'b0;
      sampled[step] = scan_out;
      if (step % 10000 == 0) begin
        $display("scan_shift: cycle %0d", step);
      end
    end

    // Find each chain's length from the walking one, then compare the whole stream
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      inverting[chain] = sampled[flush - 1][chain];
      for (int step = flush; step < 2 * flush + 1; step++) begin
        if (sampled[step][chain] != inverting[chain]) begin
          length[chain] = step - flush + 1;
          break;
        end
      end
      if (length[chain] == 0) begin
        $display("scan_shift: chain %0d FAIL: the walking one never reached scan_out[%0d]", chain, chain);
        failed++;
        continue;
      end
      mismatches[chain] = 0;
      for (int step = length[chain] - 1; step < steps; step++) begin
        if (sampled[step][chain] != (pattern[step - length[chain] + 1] ^ inverting[chain][0])) begin
          mismatches[chain]++;
        end
      end
      $display("scan_shift: chain %0d length %0d inverting %0d mismatches %0d", chain, length[chain],
               inverting[chain], mismatches[chain]);
      if (mismatches[chain] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan_shift: bench passed");
    end else begin
      $error("scan_shift: bench failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
