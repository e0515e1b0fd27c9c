// Reset X check bench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime CORE_PERIOD = 0.888889ns;
  localparam realtime APB_PERIOD = 5.0ns;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int APB_RESET_CYCLES = 10;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 3000;
  localparam int REPORT_LIMIT = 20;

  // Clocks
  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;

  // Ports, every input defined from time 0
  logic        core_rst_n = 1'b0;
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
  logic        rpt_tready = 1'b1;
  logic        rpt_tlast;
  logic        rpt_tuser;
  logic        apb_presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  handari_corr dut (.*);

  // Cycle counts since time 0
  int core_cycle = 0;
  int apb_cycle = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int unknowns = 0;
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge apb_pclk) apb_cycle <= apb_cycle + 1;

  function automatic void flag(string name, string value, int cycle, string clock);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("reset_xcheck: %s is %s at %s cycle %0d, %0t", name, value, clock, cycle, $realtime);
    end
  endfunction

  // Sample the core outputs at the falling edge, once the resets have acted
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_samples++;
      if ($isunknown(smp_tready)) flag("smp_tready", $sformatf("%b", smp_tready), core_cycle, "core_clk");
      if ($isunknown(rep_tready)) flag("rep_tready", $sformatf("%b", rep_tready), core_cycle, "core_clk");
      if ($isunknown(rpt_tvalid)) flag("rpt_tvalid", $sformatf("%b", rpt_tvalid), core_cycle, "core_clk");
      if ($isunknown(rpt_tlast)) flag("rpt_tlast", $sformatf("%b", rpt_tlast), core_cycle, "core_clk");
      if ($isunknown(rpt_tuser)) flag("rpt_tuser", $sformatf("%b", rpt_tuser), core_cycle, "core_clk");
      if ($isunknown(scan_out)) flag("scan_out", $sformatf("%b", scan_out), core_cycle, "core_clk");
      if (rpt_tvalid === 1'b1 && $isunknown(rpt_tdata)) begin
        flag("rpt_tdata", $sformatf("%h", rpt_tdata), core_cycle, "core_clk");
      end
    end
  end

  // Sample the APB outputs at the falling edge, once the resets have acted
  always @(negedge apb_pclk) begin
    if (apb_checking) begin
      apb_samples++;
      if ($isunknown(apb_pready)) flag("apb_pready", $sformatf("%b", apb_pready), apb_cycle, "apb_pclk");
      if ($isunknown(apb_pslverr)) flag("apb_pslverr", $sformatf("%b", apb_pslverr), apb_cycle, "apb_pclk");
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        flag("apb_prdata", $sformatf("%h", apb_prdata), apb_cycle, "apb_pclk");
      end
    end
  end

  // One APB read, with a time limit
  task automatic apb_read(input logic [11:0] address);
    int waited;
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 200);
    if (apb_pready !== 1'b1) begin
      unknowns++;
      $display("reset_xcheck: read of 0x%03h got no apb_pready in 200 cycles (apb_pready %b)", address, apb_pready);
    end else begin
      $display("reset_xcheck: read 0x%03h gives %h, apb_pslverr %b", address, apb_prdata, apb_pslverr);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Reset, release, traffic-free run and register reads
  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("reset_xcheck: both resets low from time 0, all inputs defined");
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        core_checking = 1'b1;
        $display("reset_xcheck: checking core outputs from core_clk cycle %0d", core_cycle);
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge apb_pclk);
        apb_checking = 1'b1;
        $display("reset_xcheck: checking APB outputs from apb_pclk cycle %0d", apb_cycle);
      end
    join
    fork
      begin
        repeat (CORE_RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
        core_rst_n <= 1'b1;
        $display("reset_xcheck: core_rst_n released at core_clk cycle %0d", core_cycle);
      end
      begin
        repeat (APB_RESET_CYCLES - SETTLE_CYCLES) @(posedge apb_pclk);
        apb_presetn <= 1'b1;
        $display("reset_xcheck: apb_presetn released at apb_pclk cycle %0d", apb_cycle);
      end
    join
    repeat (20) @(posedge apb_pclk);
    apb_read(12'h000);
    apb_read(12'h00C);
    apb_read(12'h008);
    while (core_cycle < CORE_RESET_CYCLES + RUN_CYCLES) @(posedge core_clk);
    $display("reset_xcheck: %0d core samples, %0d APB samples, %0d unknown values", core_samples, apb_samples,
             unknowns);
    if (unknowns == 0 && core_samples > 0 && apb_samples > 0) begin
      $display("reset_xcheck: bench passed");
    end else begin
      $error("reset_xcheck: bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(100us);
    $error("reset_xcheck: bench failed, watchdog");
    $finish;
  end

endmodule
