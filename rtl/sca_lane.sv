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

  // Select the operands and negate the row operand, for the partial
  // products of the column's sign bit
  logic               a_valid_q;
  logic [1:0]         a_entry_q;
  logic [9:0]         a_address_q;
  logic               a_bank_q;
  logic signed [12:0] row_real_q;
  logic signed [12:0] row_imag_q;
  logic signed [12:0] row_real_negated_q;
  logic signed [12:0] row_imag_negated_q;
  logic [11:0]        column_real_q;
  logic [11:0]        column_imag_q;

  logic [23:0] row_operand;
  logic [23:0] column_operand;

  assign row_operand    = current_q[24*int'(s0_row_q) +: 24];
  assign column_operand = current_q[24*int'(s0_column_q) +: 24];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
    end else begin
      a_valid_q <= s0_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    a_entry_q          <= s0_entry_q;
    a_address_q        <= s0_address_q;
    a_bank_q           <= s0_bank_q;
    row_real_q         <= 13'(signed'(row_operand[11:0]));
    row_imag_q         <= 13'(signed'(row_operand[23:12]));
    row_real_negated_q <= -13'(signed'(row_operand[11:0]));
    row_imag_negated_q <= -13'(signed'(row_operand[23:12]));
    column_real_q      <= column_operand[11:0];
    column_imag_q      <= column_operand[23:12];
  end

  // Multiply in carry-save form: pI = Ii*Ij + Qi*Qj and pQ = Qi*Ij + (-Ii)*Qj,
  // 24 partial products each, reduced by full adders over seven levels, six
  // before the register and one after
  localparam int WIDTH  = 25;
  localparam int LEVELS = 7;
  localparam int SPLIT  = 6;
  localparam int ROWS [LEVELS+1] = '{24, 16, 11, 8, 6, 4, 3, 2};

  logic signed [12:0] multiplicand [2][2];
  logic signed [12:0] multiplicand_negated [2][2];
  logic [11:0]        multiplier [2][2];

  assign multiplicand[0][0]         = row_real_q;
  assign multiplicand_negated[0][0] = row_real_negated_q;
  assign multiplier[0][0]           = column_real_q;
  assign multiplicand[0][1]         = row_imag_q;
  assign multiplicand_negated[0][1] = row_imag_negated_q;
  assign multiplier[0][1]           = column_imag_q;
  assign multiplicand[1][0]         = row_imag_q;
  assign multiplicand_negated[1][0] = row_imag_negated_q;
  assign multiplier[1][0]           = column_real_q;
  assign multiplicand[1][1]         = row_real_negated_q;
  assign multiplicand_negated[1][1] = row_real_q;
  assign multiplier[1][1]           = column_imag_q;

  logic             m1_valid_q;
  logic [1:0]       m1_entry_q;
  logic [9:0]       m1_address_q;
  logic             m1_bank_q;
  logic [1:0][ROWS[SPLIT]-1:0][WIDTH-1:0] reduced_q;
  logic [WIDTH-1:0] tree [2][LEVELS+1][24] /* verilator split_var */;
  logic [WIDTH-1:0] product [2];

  for (genvar t = 0; t < 2; t++) begin : g_tree
    // Form the partial products, the sign bit's with the negated operand
    for (genvar m = 0; m < 2; m++) begin : g_term
      for (genvar k = 0; k < 12; k++) begin : g_row
        logic signed [12:0] operand;
        assign operand = (k == 11) ? multiplicand_negated[t][m] : multiplicand[t][m];
        assign tree[t][0][12*m + k] = multiplier[t][m][k] ? WIDTH'(WIDTH'(operand) <<< k) : '0;
      end
    end

    // Reduce three rows to two on each level, passing the rest down
    for (genvar level = 0; level < SPLIT; level++) begin : g_level
      localparam int GROUPS = ROWS[level] / 3;
      logic [WIDTH-1:0] source [ROWS[level]];

      for (genvar r = 0; r < ROWS[level]; r++) begin : g_source
        assign source[r] = tree[t][level][r];
      end

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        assign first  = source[3*g];
        assign second = source[3*g+1];
        assign third  = source[3*g+2];
        assign tree[t][level+1][2*g]   = first ^ second ^ third;
        assign tree[t][level+1][2*g+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < ROWS[level]; r++) begin : g_pass
        assign tree[t][level+1][r-GROUPS] = source[r];
      end
    end

    // Reduce the three registered rows and resolve the last two. The rows
    // are read straight from reduced_q, with no named copy, so that
    // synthesis names the flops after it.
    assign product[t] = (reduced_q[t][0] ^ reduced_q[t][1] ^ reduced_q[t][2])
                      + (((reduced_q[t][0] & reduced_q[t][1]) | (reduced_q[t][0] & reduced_q[t][2])
                          | (reduced_q[t][1] & reduced_q[t][2])) << 1);
  end

  // Register the rows left after the first levels
  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      for (int r = 0; r < ROWS[SPLIT]; r++) begin
        reduced_q[t][r] <= tree[t][SPLIT][r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid_q <= 1'b0;
    end else begin
      m1_valid_q <= a_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    m1_entry_q   <= a_entry_q;
    m1_address_q <= a_address_q;
    m1_bank_q    <= a_bank_q;
  end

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
    product_real_q <= signed'(product[0]);
    product_imag_q <= signed'(product[1]);
  end

  // Follow the word read two cycles after its first entry is issued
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

  // Load the stored word with each component shifted by the factor. The
  // decay is subtracted with the product, and an invalid context loads zero.
  logic [255:0] read_word;
  logic [255:0] shifted_word;

  assign read_word = read_data[256*int'(read_bank_d2_q) +: 256];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic signed [31:0] stored;
      stored = signed'(read_word[32*k +: 32]);
      if (decay_enable_q) begin
        shifted_word[32*k +: 32] = stored >>> factor_q;
      end else begin
        shifted_word[32*k +: 32] = 32'd0;
      end
    end
  end

  // Base entries, shifted down one entry for each product, so that the entry
  // being updated is always entry 0
  logic        base_clk;
  logic [3:0][63:0] base_stored_q;
  logic [3:0][63:0] base_shifted_q;

  sca_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (read_d2_q || m2_valid_q),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    for (int e = 0; e < 4; e++) begin
      if (read_d2_q) begin
        base_stored_q[e]  <= clear_q ? 64'd0 : read_word[64*e +: 64];
        base_shifted_q[e] <= clear_q ? 64'd0 : shifted_word[64*e +: 64];
      end else if (e < 3) begin
        base_stored_q[e]  <= base_stored_q[e+1];
        base_shifted_q[e] <= base_shifted_q[e+1];
      end
    end
  end

  // Add the product to the decayed base: stored - shifted + product, as
  // stored + ~shifted + product + 1 through one row of full adders. The
  // upper 17 bits are added for both carries from the lower 16 and chosen
  // in the next stage, which keeps the carry chain out of one cycle.
  logic [32:0] accumulate_sum [2];
  logic [32:0] accumulate_carry [2];

  always_comb begin
    logic [31:0] stored [2];
    logic [31:0] shifted [2];
    logic [24:0] product_value [2];
    stored[0]        = base_stored_q[0][31:0];
    stored[1]        = base_stored_q[0][63:32];
    shifted[0]       = base_shifted_q[0][31:0];
    shifted[1]       = base_shifted_q[0][63:32];
    product_value[0] = product_real_q;
    product_value[1] = product_imag_q;
    for (int c = 0; c < 2; c++) begin
      logic [32:0] first;
      logic [32:0] second;
      logic [32:0] third;
      first                  = 33'(signed'(stored[c]));
      second                 = ~33'(signed'(shifted[c]));
      third                  = 33'(signed'(product_value[c]));
      accumulate_sum[c]      = first ^ second ^ third;
      accumulate_carry[c]    = {((first[31:0] & second[31:0]) | (first[31:0] & third[31:0])
                                 | (second[31:0] & third[31:0])), 1'b1};
    end
  end

  logic        s1_valid_q;
  logic [1:0]  s1_entry_q;
  logic [9:0]  s1_address_q;
  logic        s1_bank_q;
  logic [16:0] sum_low_q [2];
  logic [16:0] sum_high_q [2];
  logic [16:0] sum_high_carry_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= m2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s1_entry_q   <= m2_entry_q;
    s1_address_q <= m2_address_q;
    s1_bank_q    <= m2_bank_q;
    for (int c = 0; c < 2; c++) begin
      sum_low_q[c]        <= 17'(accumulate_sum[c][15:0]) + 17'(accumulate_carry[c][15:0]);
      sum_high_q[c]       <= accumulate_sum[c][32:16] + accumulate_carry[c][32:16];
      sum_high_carry_q[c] <= accumulate_sum[c][32:16] + accumulate_carry[c][32:16] + 17'd1;
    end
  end

  // Join the halves and saturate
  function automatic logic [31:0] saturate(logic signed [32:0] value);
    if (value[32] != value[31]) begin
      return value[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
    return value[31:0];
  endfunction

  logic signed [32:0] sum_value [2];
  logic [63:0]        updated_entry;
  logic               overflow;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      sum_value[c] = signed'({sum_low_q[c][16] ? sum_high_carry_q[c] : sum_high_q[c], sum_low_q[c][15:0]});
    end
  end

  assign updated_entry = {saturate(sum_value[1]), saturate(sum_value[0])};
  assign overflow      = (sum_value[0][32] != sum_value[0][31]) || (sum_value[1][32] != sum_value[1][31]);

  // Hold the first three updated entries of the word
  logic [63:0] result_entry [3];

  for (genvar e = 0; e < 3; e++) begin : g_result
    logic        result_clk;
    logic [63:0] result_q;

    sca_clock_gate u_gate (
      .clk         (clk),
      .enable      (s1_valid_q && s1_entry_q == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_q <= updated_entry;
    end

    assign result_entry[e] = result_q;
  end

  // Completed word for each served bank, held until the lane's next word
  // for that bank completes
  for (genvar b = 0; b < BANKS_PER_LANE; b++) begin : g_completed
    logic         completed_clk;
    logic         complete;
    logic [255:0] completed_q;
    logic [9:0]   completed_address_q;
    logic         completed_valid_q;

    assign complete = s1_valid_q && s1_entry_q == 2'd3 && s1_bank_q == 1'(b);

    sca_clock_gate u_gate (
      .clk         (clk),
      .enable      (complete),
      .test_enable (scan_en),
      .gated_clk   (completed_clk)
    );

    always_ff @(posedge completed_clk) begin
      completed_q         <= {updated_entry, result_entry[2], result_entry[1], result_entry[0]};
      completed_address_q <= s1_address_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        completed_valid_q <= 1'b0;
      end else if (complete) begin
        completed_valid_q <= 1'b1;
      end
    end

    assign completed_data[256*b +: 256]  = completed_q;
    assign completed_address[10*b +: 10] = completed_address_q;
    assign completed_valid[b]            = completed_valid_q;
  end

  // Saturation event, unloaded in revision A
  (* keep *) logic saturation_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturation_q <= 1'b0;
    end else begin
      saturation_q <= s1_valid_q && overflow;
    end
  end

  assign saturation = saturation_q;

endmodule
