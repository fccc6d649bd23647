// APB bridge into the core domain

module sca_apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        clk,
  input  logic        rst_n,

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

  output logic        register_access,
  output logic        register_write,
  output logic [11:2] register_address,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data,
  input  logic        register_error
);

  // APB domain reset
  logic apb_reset_n;
  logic apb_port_n;

  sca_reset_sync u_apb_reset (
    .clk        (apb_clk),
    .rst_n_in   (apb_rst_n),
    .rst_n_out  (apb_reset_n),
    .port_rst_n (apb_port_n)
  );

  // Handshake flops, one side each
  logic        request_q;
  logic        acknowledge_q;
  logic        ready_q;

  // Held request, APB domain
  logic [11:2] address_q;
  logic        write_q;
  logic [31:0] write_data_q;

  // Held response, core domain
  logic [31:0] response_data_q;
  logic        response_error_q;

  // Synchronize the acknowledge and the core side's ready into the APB domain
  logic acknowledge_apb;
  logic core_ready_apb;

  sca_sync #(
    .WIDTH (2)
  ) u_apb_sync (
    .clk (apb_clk),
    .d   ({acknowledge_q, ready_q}),
    .q   ({acknowledge_apb, core_ready_apb})
  );

  // Synchronize the request into the core domain
  logic request_core;

  sca_sync #(
    .WIDTH (1)
  ) u_core_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_core)
  );

  // APB side

  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        access;
  logic        start;

  assign access = apb_psel & apb_penable & ~pready_q & apb_port_n;

  // Start only after the previous handshake has fully closed.
  assign start = access & ~request_q & core_ready_apb & ~acknowledge_apb;

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      request_q <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      if (request_q) begin
        // Abort when the core side is unready, because it will not answer
        // until it has seen the request low.
        if (!core_ready_apb) begin
          request_q <= 1'b0;
          pready_q  <= 1'b1;
          pslverr_q <= 1'b1;
          prdata_q  <= '0;
        end else if (acknowledge_apb) begin
          request_q <= 1'b0;
          pready_q  <= 1'b1;
          pslverr_q <= response_error_q;
          prdata_q  <= response_data_q;
        end
      end else if (access && !core_ready_apb) begin
        pready_q  <= 1'b1;
        pslverr_q <= 1'b1;
        prdata_q  <= '0;
      end else if (start) begin
        request_q <= 1'b1;
      end

      // Hold the response back once the early port reset is seen, so that
      // the outputs are low a cycle before the logic reset
      if (!apb_port_n) begin
        pready_q  <= 1'b0;
        pslverr_q <= 1'b0;
      end
    end
  end

  // Hold the request fields while the request is high
  always_ff @(posedge apb_clk) begin
    if (start) begin
      address_q    <= apb_paddr[11:2];
      write_q      <= apb_pwrite;
      write_data_q <= apb_pwdata;
    end
  end

  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

  // Core side

  logic        taken_q;
  logic        pending_q;
  logic        accept;
  logic [11:2] core_address_q;
  logic        core_write_q;
  logic [31:0] core_write_data_q;

  // Stay unready after a reset until the request is seen low, so a request
  // raised before the reset is never executed. The APB side aborts while it
  // sees this side unready, so even a short reset cannot leave both waiting.
  assign accept = request_core & ready_q & ~taken_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= 1'b0;
      taken_q       <= 1'b0;
      pending_q     <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      pending_q <= accept;
      if (!request_core) begin
        ready_q <= 1'b1;
      end
      if (accept) begin
        taken_q <= 1'b1;
      end else if (!request_core) begin
        taken_q <= 1'b0;
      end
      if (pending_q) begin
        acknowledge_q <= 1'b1;
      end else if (!request_core) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // Capture the held request
  always_ff @(posedge clk) begin
    if (accept) begin
      core_address_q    <= address_q;
      core_write_q      <= write_q;
      core_write_data_q <= write_data_q;
    end
  end

  // Hold the response until the next request
  always_ff @(posedge clk) begin
    if (pending_q) begin
      response_data_q  <= register_read_data;
      response_error_q <= register_error;
    end
  end

  assign register_access     = pending_q;
  assign register_write      = core_write_q;
  assign register_address    = core_address_q;
  assign register_write_data = core_write_data_q;

endmodule
