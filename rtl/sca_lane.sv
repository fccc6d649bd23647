// Multiply-accumulate lane

module sca_lane #(
  parameter  int LANES          = 4,
  parameter  int LANE           = 0,
  localparam int BANKS_PER_LANE = 4 / LANES,
  localparam int WORDS_PER_LANE = 132 / LANES
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Next vector, one buffer word at a time
  input  logic                          broadcast_valid,
  input  logic [1:0]                    broadcast_index,
  input  logic [255:0]                  broadcast_data,

  // Entry to issue at the next edge
  input  logic                          issue_valid,
  input  logic [6:0]                    issue_word,
  input  logic [1:0]                    issue_entry,
  input  logic [9:0]                    issue_address,
  input  logic                          issue_clear,
  input  logic                          issue_decay_enable,
  input  logic                          issue_repeat,
  input  logic [3:0]                    issue_factor,

  // Bank read data, one word per served bank
  input  logic [BANKS_PER_LANE*256-1:0] read_data,

  // Completed words: write data and forward port, one per served bank
  output logic [BANKS_PER_LANE*256-1:0] completed_data,
  output logic [BANKS_PER_LANE-1:0]     completed_valid,
  output logic [BANKS_PER_LANE*10-1:0]  completed_address,

  output logic                          saturation
);

  // Row and column of the first entry of each local word
  function automatic logic [WORDS_PER_LANE*10-1:0] word_starts();
    logic [WORDS_PER_LANE*10-1:0] starts;
    int entry;
    int row;
    int row_start;
    starts = '0;
    for (int m = 0; m < WORDS_PER_LANE; m++) begin
      entry     = 4 * (LANES * m + LANE);
      row       = 0;
      row_start = 0;
      while (row_start + 32 - row <= entry) begin
        row_start = row_start + 32 - row;
        row       = row + 1;
      end
      starts[m*10 +: 10] = {5'(row), 5'(row + entry - row_start)};
    end
    return starts;
  endfunction

  localparam logic [WORDS_PER_LANE*10-1:0] WORD_STARTS = word_starts();

  // Load the vector word by word into the part that the ending vector no
  // longer reads. Word 2 lands two cycles before the first issue, when the
  // last words of the ending vector only need antennas 0 to 15, word 1 with
  // the first issue and word 0 two cycles later, well before the new vector
  // reaches antennas 0 to 21.
  logic [767:0] current_q;

  for (genvar k = 0; k < 3; k++) begin : g_vector
    logic         load_clk;
    logic [255:0] vector_word_q;

    sca_clock_gate u_gate (
      .clk         (clk),
      .enable      (broadcast_valid && broadcast_index == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      vector_word_q <= broadcast_data;
    end

    assign current_q[256*k +: 256] = vector_word_q;
  end

  // Issue stage: walk the triangle from the word's first entry
  logic       s0_valid_q;
  logic [1:0] s0_entry_q;
  logic [4:0] s0_row_q;
  logic [4:0] s0_column_q;
  logic [9:0] s0_address_q;
  logic       s0_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid_q <= 1'b0;
    end else begin
      s0_valid_q <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_entry_q   <= issue_entry;
    s0_address_q <= issue_address;
    s0_bank_q    <= (BANKS_PER_LANE > 1) ? issue_word[0] : 1'b0;
    if (issue_entry == 2'd0) begin
      {s0_row_q, s0_column_q} <= WORD_STARTS[10*int'(issue_word) +: 10];
    end else if (s0_column_q == 5'd31) begin
      s0_row_q    <= s0_row_q + 5'd1;
      s0_column_q <= s0_row_q + 5'd1;
    end else begin
      s0_column_q <= s0_column_q + 5'd1;
    end
  end

  // Word attributes, used when the word is read. Revision B gates the D
  // input of decay_enable_q with repeat_q's D input.
  logic            decay_enable_q;
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic repeat_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            clear_q;
  logic [3:0]      factor_q;

  always_ff @(posedge clk) begin
    decay_enable_q <= issue_decay_enable;
    repeat_q       <= issue_repeat;
    clear_q        <= issue_clear;
    factor_q       <= issue_factor;
  end

  // Select the operands
  logic        a_valid_q;
  logic [1:0]  a_entry_q;
  logic [9:0]  a_address_q;
  logic        a_bank_q;
  logic [23:0] operand_row_q;
  logic [23:0] operand_column_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
    end else begin
      a_valid_q <= s0_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    a_entry_q        <= s0_entry_q;
    a_address_q      <= s0_address_q;
    a_bank_q         <= s0_bank_q;
    operand_row_q    <= current_q[24*int'(s0_row_q) +: 24];
    operand_column_q <= current_q[24*int'(s0_column_q) +: 24];
  end

  // Multiply, first stage: split the column operand into its two halves
  logic signed [11:0] row_real;
  logic signed [11:0] row_imag;

  assign row_real = signed'(operand_row_q[11:0]);
  assign row_imag = signed'(operand_row_q[23:12]);

  logic signed [5:0] column_real_high;
  logic signed [6:0] column_real_low;
  logic signed [5:0] column_imag_high;
  logic signed [6:0] column_imag_low;

  assign column_real_high = signed'(operand_column_q[11:6]);
  assign column_real_low  = signed'({1'b0, operand_column_q[5:0]});
  assign column_imag_high = signed'(operand_column_q[23:18]);
  assign column_imag_low  = signed'({1'b0, operand_column_q[17:12]});

  logic               m1_valid_q;
  logic [1:0]         m1_entry_q;
  logic [9:0]         m1_address_q;
  logic               m1_bank_q;
  logic signed [17:0] real_real_high_q;
  logic signed [17:0] real_real_low_q;
  logic signed [17:0] imag_imag_high_q;
  logic signed [17:0] imag_imag_low_q;
  logic signed [17:0] imag_real_high_q;
  logic signed [17:0] imag_real_low_q;
  logic signed [17:0] real_imag_high_q;
  logic signed [17:0] real_imag_low_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid_q <= 1'b0;
    end else begin
      m1_valid_q <= a_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    m1_entry_q       <= a_entry_q;
    m1_address_q     <= a_address_q;
    m1_bank_q        <= a_bank_q;
    real_real_high_q <= 18'(row_real) * 18'(column_real_high);
    real_real_low_q  <= 18'(row_real) * 18'(column_real_low);
    imag_imag_high_q <= 18'(row_imag) * 18'(column_imag_high);
    imag_imag_low_q  <= 18'(row_imag) * 18'(column_imag_low);
    imag_real_high_q <= 18'(row_imag) * 18'(column_real_high);
    imag_real_low_q  <= 18'(row_imag) * 18'(column_real_low);
    real_imag_high_q <= 18'(row_real) * 18'(column_imag_high);
    real_imag_low_q  <= 18'(row_real) * 18'(column_imag_low);
  end

  // Multiply, second stage: pI = Ii*Ij + Qi*Qj, pQ = Qi*Ij - Ii*Qj
  logic signed [24:0] product_real;
  logic signed [24:0] product_imag;

  assign product_real = (25'(real_real_high_q) <<< 6) + 25'(real_real_low_q)
                      + (25'(imag_imag_high_q) <<< 6) + 25'(imag_imag_low_q);
  assign product_imag = (25'(imag_real_high_q) <<< 6) + 25'(imag_real_low_q)
                      - (25'(real_imag_high_q) <<< 6) - 25'(real_imag_low_q);

  logic               m2_valid_q;
  logic [1:0]         m2_entry_q;
  logic [9:0]         m2_address_q;
  logic               m2_bank_q;
  logic signed [24:0] product_real_q;
  logic signed [24:0] product_imag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_valid_q <= 1'b0;
    end else begin
      m2_valid_q <= m1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    m2_entry_q     <= m1_entry_q;
    m2_address_q   <= m1_address_q;
    m2_bank_q      <= m1_bank_q;
    product_real_q <= product_real;
    product_imag_q <= product_imag;
  end

  // Track the word read two cycles after its first entry is issued
  logic read_d1_q;
  logic read_d2_q;
  logic read_bank_d1_q;
  logic read_bank_d2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_d1_q <= 1'b0;
      read_d2_q <= 1'b0;
    end else begin
      read_d1_q <= s0_valid_q && s0_entry_q == 2'd0;
      read_d2_q <= read_d1_q;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_d1_q <= s0_bank_q;
    read_bank_d2_q <= read_bank_d1_q;
  end

  // Decay the word as it is read, or start from zero in an invalid context
  logic [255:0] read_word;
  logic [255:0] decayed_word;

  assign read_word = read_data[256*int'(read_bank_d2_q) +: 256];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic signed [31:0] stored;
      stored = signed'(read_word[32*k +: 32]);
      if (clear_q) begin
        decayed_word[32*k +: 32] = 32'd0;
      end else if (decay_enable_q) begin
        decayed_word[32*k +: 32] = stored - (stored >>> factor_q);
      end else begin
        decayed_word[32*k +: 32] = stored;
      end
    end
  end

  // Accumulate one entry and saturate
  function automatic logic [31:0] saturate(logic signed [32:0] value);
    if (value[32] != value[31]) begin
      return value[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
    return value[31:0];
  endfunction

  logic [63:0]        word_entry [4];
  logic [63:0]        selected_entry;
  logic signed [32:0] sum_real;
  logic signed [32:0] sum_imag;
  logic [63:0]        updated_entry;
  logic               overflow;

  assign selected_entry = word_entry[m2_entry_q];
  assign sum_real       = 33'(signed'(selected_entry[31:0])) + 33'(product_real_q);
  assign sum_imag       = 33'(signed'(selected_entry[63:32])) + 33'(product_imag_q);
  assign updated_entry  = {saturate(sum_imag), saturate(sum_real)};
  assign overflow       = (sum_real[32] != sum_real[31]) || (sum_imag[32] != sum_imag[31]);

  // Word register, loaded when read and updated one entry a cycle
  logic word_load;

  assign word_load = read_d2_q;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        entry_clk;
    logic        entry_update;
    logic [63:0] entry_q;

    assign entry_update = (e != 3) && m2_valid_q && m2_entry_q == 2'(e);

    sca_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_load || entry_update),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= word_load ? decayed_word[64*e +: 64] : updated_entry;
    end

    assign word_entry[e] = entry_q;
  end

  // Completed word for each served bank, held until the lane's next word
  // for that bank completes
  for (genvar b = 0; b < BANKS_PER_LANE; b++) begin : g_completed
    logic         completed_clk;
    logic         complete;
    logic [255:0] completed_q;
    logic [9:0]   completed_address_q;
    logic         completed_valid_q;

    assign complete = m2_valid_q && m2_entry_q == 2'd3 && m2_bank_q == 1'(b);

    sca_clock_gate u_gate (
      .clk         (clk),
      .enable      (complete),
      .test_enable (scan_en),
      .gated_clk   (completed_clk)
    );

    always_ff @(posedge completed_clk) begin
      completed_q         <= {updated_entry, word_entry[2], word_entry[1], word_entry[0]};
      completed_address_q <= m2_address_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        completed_valid_q <= 1'b0;
      end else if (complete) begin
        completed_valid_q <= 1'b1;
      end
    end

    assign completed_data[256*b +: 256]   = completed_q;
    assign completed_address[10*b +: 10]  = completed_address_q;
    assign completed_valid[b]             = completed_valid_q;
  end

  // Saturation event, unloaded in revision A
  (* keep *) logic saturation_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturation_q <= 1'b0;
    end else begin
      saturation_q <= m2_valid_q && overflow;
    end
  end

  assign saturation = saturation_q;

endmodule
