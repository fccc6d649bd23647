// Reset synchronizer

module sca_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out,
  output logic port_rst_n
);

  logic meta_q;
  logic sync_q;
  logic hold_q;
  logic reset_q;

  // Synchronize assertion and release. The second stage takes the falling
  // edge, so that the port registers can be cleared by the rising edge
  // after it, a full cycle before the logic enters reset.
  always_ff @(posedge clk) begin
    meta_q <= rst_n_in;
  end

  always_ff @(negedge clk) begin
    sync_q <= meta_q;
  end

  always_ff @(posedge clk) begin
    hold_q  <= sync_q;
    reset_q <= hold_q;
  end

  assign rst_n_out = reset_q;

  // Clear the port registers from the synchronized stage and reopen them
  // only with the release of the logic
  assign port_rst_n = sync_q & reset_q;

endmodule
