// Accumulator bank

module sca_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Port use in the next cycle
  input  logic         lane_read,
  input  logic         lane_write,
  input  logic [9:0]   lane_address,
  input  logic         export_read,
  input  logic         export_forward,
  input  logic [9:0]   export_address,

  // Lane's completed word: write data and forward source
  input  logic [255:0] write_data,
  input  logic         forward_valid,
  input  logic [9:0]   forward_address,

  output logic [255:0] read_data,
  output logic [255:0] export_data
);

  // Register the macro inputs
  logic       lane_access;
  logic [9:0] address;

  assign lane_access = lane_read || lane_write;
  assign address     = lane_access ? lane_address : export_address;

  logic [3:0] macro_enable_q;
  logic       write_enable_q;
  logic [7:0] row_q;
  logic [1:0] macro_select_q;
  logic       lane_read_q;
  logic       export_valid_q;
  logic [9:0] export_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable_q <= '0;
      write_enable_q <= 1'b0;
      lane_read_q    <= 1'b0;
      export_valid_q <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        macro_enable_q[k] <= (lane_access || export_read) && address[9:8] == 2'(k);
      end
      write_enable_q <= lane_write;
      lane_read_q    <= lane_read;
      export_valid_q <= export_read || export_forward;
    end
  end

  always_ff @(posedge clk) begin
    row_q            <= address[7:0];
    macro_select_q   <= address[9:8];
    export_address_q <= export_address;
  end

  // Macros
  logic [255:0] macro_data [4];

  for (genvar k = 0; k < 4; k++) begin : g_macro
    sca_sram_256x256 u_sram (
      .clk        (clk),
      .enable     (macro_enable_q[k]),
      .write      (write_enable_q),
      .address    (row_q),
      .write_data (write_data),
      .read_data  (macro_data[k])
    );
  end

  // Follow the read to its data
  logic       lane_read_d1_q;
  logic       export_valid_d1_q;
  logic [1:0] macro_select_d1_q;
  logic [9:0] export_address_d1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_read_d1_q    <= 1'b0;
      export_valid_d1_q <= 1'b0;
    end else begin
      lane_read_d1_q    <= lane_read_q;
      export_valid_d1_q <= export_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    macro_select_d1_q   <= macro_select_q;
    export_address_d1_q <= export_address_q;
  end

  logic [255:0] macro_word;

  assign macro_word = macro_data[macro_select_d1_q];

  // Capture the lane's read beside the macros
  logic         read_clk;
  logic [255:0] read_data_q;

  sca_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (lane_read_d1_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= macro_word;
  end

  assign read_data = read_data_q;

  // Capture the export's word, forwarded when the lane still holds it
  logic         forward_hit;
  logic         export_clk;
  logic [255:0] export_data_q;

  assign forward_hit = forward_valid && forward_address == export_address_d1_q;

  sca_clock_gate u_export_gate (
    .clk         (clk),
    .enable      (export_valid_d1_q),
    .test_enable (scan_en),
    .gated_clk   (export_clk)
  );

  always_ff @(posedge export_clk) begin
    export_data_q <= forward_hit ? write_data : macro_word;
  end

  assign export_data = export_data_q;

  // Arm the checks at the first reset. The flop starts at 0 in simulation
  // because the state before that reset is arbitrary, and synthesis drops
  // it with the assertions.
  logic checks_armed_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed_q <= 1'b1;
    end
  end

  // Checks
  port_shared : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed_q)
    !(export_read && lane_access));

  // A load without a macro read must find the word in the lane
  logic export_forward_q;
  logic export_forward_d1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      export_forward_q    <= 1'b0;
      export_forward_d1_q <= 1'b0;
    end else begin
      export_forward_q    <= export_forward;
      export_forward_d1_q <= export_forward_q;
    end
  end

  forward_found : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed_q)
    !export_forward_d1_q || forward_hit);

endmodule
