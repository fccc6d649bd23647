// Reset synchronizer

module sca_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out,
  output logic port_rst_n
);

  logic meta_q;
  logic sync_q;
  logic reset_q;

  // Synchronize assertion and release
  always_ff @(posedge clk) begin
    meta_q  <= rst_n_in;
    sync_q  <= meta_q;
    reset_q <= sync_q;
  end

  assign rst_n_out = reset_q;

  // Close the ports one cycle before the logic enters reset and reopen them
  // with its release, so that no transfer is taken by logic in reset.
  assign port_rst_n = sync_q & reset_q;

endmodule
