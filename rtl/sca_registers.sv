// Register file

module sca_registers #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             register_access,
  input  logic             register_write,
  input  logic [11:2]      register_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      register_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      register_read_data,
  output logic             register_error,

  output logic             cfg_enable,
  output logic [19:0]      cfg_factor,
  output logic [39:0]      cfg_window,

  input  logic             event_format_error,
  input  logic             event_marker_error,
  input  logic             event_vector_accepted,
  input  logic             event_vector_dropped,
  input  logic             event_export,
  input  logic             export_busy,
  input  logic             buffer_empty,
  input  logic [LANES-1:0] lane_saturation
);

  localparam logic [31:0] ID_VALUE = 32'h5343_4101;
  localparam logic [7:0]  WINDOW_RESET = 8'd4;
  localparam logic [3:0]  FACTOR_RESET = 4'd4;

  logic        enable_q;
  logic        format_error_q;
  logic        marker_error_q;
  logic [31:0] vector_count_q;
  logic [31:0] export_count_q;
  logic [31:0] drop_count_q;
  logic [4:0][3:0] factor_q;
  logic [4:0][7:0] window_q;

  // Revision B hooks, unloaded in revision A
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic saturation_any_q;
  /* verilator lint_on UNUSEDSIGNAL */
  (* keep *) logic status_sat_q;

  // Decode the word offset. Byte address bits 1 and 0 are not carried.
  logic [9:0] word;
  logic       hit_id;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_vector_count;
  logic       hit_export_count;
  logic       hit_drop_count;
  logic [4:0] hit_subband;
  logic       mapped;

  assign word             = register_address;
  assign hit_id           = word == 10'h000;
  assign hit_ctrl         = word == 10'h001;
  assign hit_status       = word == 10'h002;
  assign hit_vector_count = word == 10'h004;
  assign hit_export_count = word == 10'h005;
  assign hit_drop_count   = word == 10'h006;

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      hit_subband[s] = word == 10'h008 + 10'(s);
    end
  end

  assign mapped = hit_id | hit_ctrl | hit_status | hit_vector_count | hit_export_count | hit_drop_count | (|hit_subband);

  // Form the write strobes
  logic       write_enable;
  logic [2:0] status_clear;

  assign write_enable = register_access & register_write;
  assign status_clear = (write_enable & hit_status) ? register_write_data[2:0] : 3'b000;

  // Control and subband registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      for (int s = 0; s < 5; s++) begin
        factor_q[s] <= FACTOR_RESET;
        window_q[s] <= WINDOW_RESET;
      end
    end else begin
      if (write_enable && hit_ctrl) begin
        enable_q <= register_write_data[0];
      end
      for (int s = 0; s < 5; s++) begin
        if (write_enable && hit_subband[s]) begin
          factor_q[s] <= register_write_data[3:0];
          window_q[s] <= register_write_data[15:8];
        end
      end
    end
  end

  // Update the sticky status bits. An event in the cycle of its own clear
  // keeps the bit set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format_error_q <= 1'b0;
      marker_error_q <= 1'b0;
      status_sat_q   <= 1'b0;
    end else begin
      format_error_q <= event_format_error | (format_error_q & ~status_clear[0]);
      marker_error_q <= event_marker_error | (marker_error_q & ~status_clear[1]);
      status_sat_q   <= status_sat_q & ~status_clear[2];
    end
  end

  // Collect lane saturation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturation_any_q <= 1'b0;
    end else begin
      saturation_any_q <= |lane_saturation;
    end
  end

  // Event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_count_q <= '0;
      export_count_q <= '0;
      drop_count_q   <= '0;
    end else begin
      if (event_vector_accepted) begin
        vector_count_q <= vector_count_q + 32'd1;
      end
      if (event_export) begin
        export_count_q <= export_count_q + 32'd1;
      end
      if (event_vector_dropped) begin
        drop_count_q <= drop_count_q + 32'd1;
      end
    end
  end

  // Select the read data
  logic [31:0] status_value;

  assign status_value = {22'd0, buffer_empty, export_busy, 5'd0, status_sat_q, marker_error_q, format_error_q};

  always_comb begin
    register_read_data = 32'd0;
    if (hit_id) begin
      register_read_data = ID_VALUE;
    end
    if (hit_ctrl) begin
      register_read_data = {31'd0, enable_q};
    end
    if (hit_status) begin
      register_read_data = status_value;
    end
    if (hit_vector_count) begin
      register_read_data = vector_count_q;
    end
    if (hit_export_count) begin
      register_read_data = export_count_q;
    end
    if (hit_drop_count) begin
      register_read_data = drop_count_q;
    end
    for (int s = 0; s < 5; s++) begin
      if (hit_subband[s]) begin
        register_read_data = {16'd0, window_q[s], 4'd0, factor_q[s]};
      end
    end
  end

  assign register_error = ~mapped;

  // Drive the configuration
  assign cfg_enable = enable_q;

  assign cfg_factor = factor_q;
  assign cfg_window = window_q;

endmodule
