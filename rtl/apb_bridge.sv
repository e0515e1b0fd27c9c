// APB bridge

module apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        apb_rst_port,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_clk,
  input  logic        core_rst,
  output logic        reg_request,
  output logic        reg_write,
  output logic [9:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_response,
  input  logic [31:0] reg_read_data,
  input  logic        reg_error
);

  // Crossing levels
  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        core_running;
  logic        core_running_seen;
  logic [31:0] response_data;
  logic        response_error;

  // Access decisions
  logic       access_seen;
  logic       access_start;
  logic       access_refused;
  logic       access_done;
  logic [1:0] recover;

  // Register the APB control pins
  logic select_pin;
  logic enable_pin;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      select_pin <= 1'b0;
      enable_pin <= 1'b0;
    end else begin
      select_pin <= apb_psel;
      enable_pin <= apb_penable;
    end
  end

  // Bring the core state into the APB domain
  sync_2ff u_acknowledge_sync (
    .clk (apb_clk),
    .rst (apb_rst),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  sync_2ff u_running_sync (
    .clk (apb_clk),
    .rst (apb_rst),
    .d   (core_running),
    .q   (core_running_seen)
  );

  // Wait for the synchronizers after an APB reset
  logic [1:0] apb_settle;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      apb_settle <= '0;
    end else begin
      apb_settle <= {apb_settle[0], 1'b1};
    end
  end

  // Hold the access for the core
  // These registers load only when an access starts and have no reset, so an APB reset
  // never changes the address, data or direction under a core access still in flight.
  logic        held_write;
  logic [9:0]  held_address;
  logic [31:0] held_write_data;

  always_ff @(posedge apb_clk) begin
    if (access_start) begin
      held_write <= apb_pwrite;
      held_address <= apb_paddr[11:2];
      held_write_data <= apb_pwdata;
    end
  end

  // Run the APB access
  // Skip the two cycles in which the registered pins still show the finished access
  assign access_seen = select_pin & enable_pin & ~(|recover) & ~request & apb_settle[1];
  assign access_refused = access_seen & ~core_running_seen;
  assign access_start = access_seen & core_running_seen & ~acknowledge_seen;
  assign access_done = request & acknowledge_seen;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      request <= 1'b0;
      recover <= '0;
    end else begin
      recover <= {recover[0], access_refused | access_done};
      if (access_start) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst_port) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= access_refused | access_done;
      apb_pslverr <= access_refused | (access_done & response_error);
      if (access_done) begin
        apb_prdata <= response_data;
      end else begin
        apb_prdata <= '0;
      end
    end
  end

  // Bring the request into the core domain
  // The core reset leaves this synchronizer running, so that an acknowledge given before the reset is held until
  // the request falls, as the handshake needs.
  sync_2ff u_request_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_seen)
  );

  // Refuse a request left over from before the core reset
  // The flag clears only once the request is seen low, after the synchronizer has settled.
  logic [1:0] core_settle;
  logic       refuse;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_settle <= '0;
      refuse <= 1'b1;
      core_running <= 1'b0;
    end else begin
      core_settle <= {core_settle[0], 1'b1};
      core_running <= 1'b1;
      if (core_settle[1] & ~request_seen) begin
        refuse <= 1'b0;
      end
    end
  end

  // Carry out the request
  logic pending;
  logic request_new;

  assign request_new = !acknowledge & !pending & request_seen & core_settle[1];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reg_request <= 1'b0;
      pending <= 1'b0;
    end else begin
      reg_request <= request_new & ~refuse;
      if (request_new & ~refuse) begin
        pending <= 1'b1;
      end
      if (pending & reg_response) begin
        pending <= 1'b0;
      end
    end
  end

  // Hold the acknowledge until the request falls, through a core reset as well
  // The flop has no reset and is written as one expression, so that an unknown synchronizer output at power-up
  // clears it as soon as the request is seen low.
  always_ff @(posedge core_clk) begin
    acknowledge <= (acknowledge & request_seen) |
                   (~core_rst & ((request_new & refuse) | (pending & reg_response)));
  end

  // Capture the held access in the core domain
  // The holding registers are stable from before the request rises, so this capture is the only path
  // that crosses, and the register decode runs from core registers.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reg_write <= 1'b0;
      reg_address <= '0;
      reg_write_data <= '0;
    end else if (request_new) begin
      reg_write <= held_write;
      reg_address <= held_address;
      reg_write_data <= held_write_data;
    end
  end

  // Hold the response for the APB side
  // These registers load only when the core answers a request or refuses one that it has not acknowledged. The
  // acknowledge stays high through a core reset until the request falls, so they are stable from before the
  // acknowledge rises until the request falls, and they have no reset.
  always_ff @(posedge core_clk) begin
    if (~core_rst & request_new & refuse) begin
      response_data <= '0;
      response_error <= 1'b1;
    end else if (~core_rst & pending & reg_response) begin
      response_data <= reg_read_data;
      response_error <= reg_error;
    end
  end

endmodule
