// Vector issue

module sca_issue #(
  parameter  int LANES          = 4,
  localparam int BANKS_PER_LANE = 4 / LANES,
  localparam int WORDS_PER_LANE = 132 / LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Vector buffer
  input  logic         vector_available,
  input  logic [2:0]   head_user,
  input  logic [2:0]   head_subband,
  input  logic         head_hop_first,
  input  logic         head_hop_last,
  input  logic         head_repeat,
  output logic         word_read,
  output logic [1:0]   word_select,
  input  logic [255:0] word_data,
  output logic         vector_release,

  // Configuration
  input  logic [19:0]  cfg_factor,

  // Tracker
  input  logic         head_predicted,
  input  logic         head_context_valid,
  input  logic [39:0]  commit_window,
  output logic         inflight_valid,
  output logic [2:0]   inflight_user,
  output logic [2:0]   inflight_subband,
  output logic         inflight_hop_last,
  output logic [39:0]  inflight_window,
  output logic         finishing_valid,
  output logic [2:0]   finishing_user,
  output logic [2:0]   finishing_subband,
  output logic         finishing_hop_last,
  output logic         vector_done,
  output logic [2:0]   done_user,
  output logic [2:0]   done_subband,
  output logic         done_hop_last,
  output logic         done_predicted,

  // Export state
  input  logic         export_reading,
  input  logic [2:0]   export_user,
  input  logic         export_busy,
  input  logic         export_slot_now,
  input  logic         export_slot_after,

  // Broadcast to the lanes
  output logic         broadcast_valid,
  output logic [1:0]   broadcast_index,
  output logic [255:0] broadcast_data,

  // Entry issued to the lanes at the next edge
  output logic         issue_valid,
  output logic [6:0]   issue_word,
  output logic [1:0]   issue_entry,
  output logic [9:0]   issue_address,
  output logic         issue_clear,
  output logic         issue_decay_enable,
  output logic         issue_repeat,
  output logic [3:0]   issue_factor,

  // Lane use of the bank ports in the next cycle
  output logic [3:0]   lane_read,
  output logic [3:0]   lane_write,
  output logic [9:0]   lane_address
);

  function automatic logic [9:0] context_base(logic [2:0] user, logic [2:0] subband);
    logic [9:0] context_number;
    context_number = 10'(user) * 10'd5 + 10'(subband);
    return (context_number << 5) + context_number;
  endfunction

  // Committed vector, waiting for the issue stage
  logic        next_valid_q;
  logic [2:0]  next_user_q;
  logic [2:0]  next_subband_q;
  logic        next_hop_first_q;
  logic        next_hop_last_q;
  logic        next_repeat_q;
  logic [3:0]  next_factor_q;
  logic [39:0] next_window_q;
  logic        next_predicted_q;
  logic        next_clear_q;
  logic [9:0]  next_base_q;
  logic [2:0]  launch_phase_q;

  // Pre-issue stage
  logic        p_valid_q;
  logic        p_first_q;
  logic        p_last_q;
  logic [6:0]  p_word_q;
  logic [1:0]  p_entry_q;
  logic [9:0]  p_address_q;
  logic [2:0]  p_user_q;
  logic [2:0]  p_subband_q;
  logic        p_hop_last_q;
  logic        p_predicted_q;
  logic [39:0] p_window_q;
  logic        p_clear_q;
  logic        p_decay_q;
  logic        p_repeat_q;
  logic [3:0]  p_factor_q;

  // Issue stage copy of the vector being issued
  logic        s0_valid_q;
  logic        s0_last_q;
  logic [2:0]  s0_user_q;
  logic [2:0]  s0_subband_q;
  logic        s0_hop_last_q;
  logic        s0_predicted_q;
  logic [39:0] s0_window_q;

  // Vector between its last entry in the issue stage and its last issue
  logic        done_valid_q;
  logic [2:0]  d_user_q;
  logic [2:0]  d_subband_q;
  logic        d_hop_last_q;
  logic        d_predicted_q;

  // Apply the hold rules at commit. An export is pending from the commit of
  // a predicted vector until its last issue.
  logic unstarted;
  logic finishing;
  logic pending_any;
  logic pending_own;
  logic reading_own;
  logic predicted_blocked;
  logic commit;

  assign unstarted         = next_valid_q || launch_phase_q != 3'd0;
  assign finishing         = done_valid_q;
  assign pending_any       = (s0_valid_q && s0_predicted_q) || (finishing && d_predicted_q);
  assign pending_own       = (s0_valid_q && s0_predicted_q && s0_user_q == head_user)
                          || (finishing && d_predicted_q && d_user_q == head_user);
  assign reading_own       = export_reading && export_user == head_user;
  assign predicted_blocked = head_predicted && (pending_any || export_busy);
  assign commit            = vector_available && !unstarted && !pending_own && !reading_own
                           && !predicted_blocked;

  // Capture the markers, factor and windows of the head while no vector is
  // committed. The copy taken in the cycle of the commit is kept.
  always_ff @(posedge clk) begin
    if (!unstarted) begin
      next_user_q      <= head_user;
      next_subband_q   <= head_subband;
      next_hop_first_q <= head_hop_first;
      next_hop_last_q  <= head_hop_last;
      next_repeat_q    <= head_repeat;
      next_factor_q    <= cfg_factor[4*int'(head_subband) +: 4];
      next_window_q    <= commit_window;
      next_predicted_q <= head_predicted;
      next_clear_q     <= !head_context_valid;
      next_base_q      <= context_base(head_user, head_subband);
    end
  end

  // Launch the committed vector seven cycles before its first issue, so
  // that it follows the vector ahead without a gap. Word 2 is read first and
  // word 0 last, which releases the buffer slot.
  logic       launch;
  logic       launch_ready;
  logic       start;

  assign launch_ready = !p_valid_q || p_word_q == 7'd0 || (p_word_q == 7'd1 && p_entry_q[1]);
  assign launch       = (commit || next_valid_q) && launch_phase_q == 3'd0 && launch_ready;
  assign start        = launch_phase_q == 3'd5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_phase_q <= 3'd0;
      next_valid_q   <= 1'b0;
    end else begin
      if (launch) begin
        launch_phase_q <= 3'd1;
      end else if (launch_phase_q != 3'd0) begin
        launch_phase_q <= (launch_phase_q == 3'd6) ? 3'd0 : launch_phase_q + 3'd1;
      end
      if (commit) begin
        next_valid_q <= 1'b1;
      end else if (start) begin
        next_valid_q <= 1'b0;
      end
    end
  end

  // Read the buffer words on alternate cycles
  logic       word_read_q;
  logic [1:0] word_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_read_q <= 1'b0;
    end else begin
      word_read_q <= launch_phase_q == 3'd1 || launch_phase_q == 3'd3 || launch_phase_q == 3'd5;
    end
  end

  always_ff @(posedge clk) begin
    case (launch_phase_q)
      3'd1:    word_select_q <= 2'd2;
      3'd3:    word_select_q <= 2'd1;
      default: word_select_q <= 2'd0;
    endcase
  end

  assign word_read      = word_read_q;
  assign word_select    = word_select_q;
  assign vector_release = word_read_q && word_select_q == 2'd0;

  // Register each word and broadcast it
  logic         data_valid_q;
  logic [1:0]   data_index_q;
  logic         broadcast_valid_q;
  logic [1:0]   broadcast_index_q;
  logic         broadcast_clk;
  logic [255:0] broadcast_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid_q      <= 1'b0;
      broadcast_valid_q <= 1'b0;
    end else begin
      data_valid_q      <= word_read_q;
      broadcast_valid_q <= data_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    data_index_q      <= word_select_q;
    broadcast_index_q <= data_index_q;
  end

  sca_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (data_valid_q),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_data_q <= word_data;
  end

  assign broadcast_valid = broadcast_valid_q;
  assign broadcast_index = broadcast_index_q;
  assign broadcast_data  = broadcast_data_q;

  // Count entries: words from the highest down, four entries each
  logic address_step;

  assign address_step = p_entry_q == 2'd3 && (BANKS_PER_LANE == 1 || !p_word_q[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid_q <= 1'b0;
    end else if (start) begin
      p_valid_q <= 1'b1;
    end else if (p_last_q) begin
      p_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      p_first_q   <= 1'b1;
      p_last_q    <= 1'b0;
      p_word_q    <= 7'(WORDS_PER_LANE - 1);
      p_entry_q   <= 2'd0;
      p_address_q <= next_base_q + 10'd32;
    end else if (p_valid_q) begin
      p_first_q <= 1'b0;
      p_last_q  <= p_word_q == 7'd0 && p_entry_q == 2'd2;
      p_entry_q <= p_entry_q + 2'd1;
      if (p_entry_q == 2'd3) begin
        p_word_q <= p_word_q - 7'd1;
      end
      if (address_step) begin
        p_address_q <= p_address_q - 10'd1;
      end
    end else begin
      p_first_q <= 1'b0;
      p_last_q  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      p_user_q      <= next_user_q;
      p_subband_q   <= next_subband_q;
      p_hop_last_q  <= next_hop_last_q;
      p_predicted_q <= next_predicted_q;
      p_window_q    <= next_window_q;
      p_clear_q     <= next_clear_q;
      p_decay_q     <= next_hop_first_q;
      p_repeat_q    <= next_repeat_q;
      p_factor_q    <= next_factor_q;
    end
  end

  assign issue_valid        = p_valid_q;
  assign issue_word         = p_word_q;
  assign issue_entry        = p_entry_q;
  assign issue_address      = p_address_q;
  assign issue_clear        = p_clear_q;
  assign issue_decay_enable = p_decay_q;
  assign issue_repeat       = p_repeat_q;
  assign issue_factor       = p_factor_q;

  // Follow the lanes' issue stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid_q <= 1'b0;
      s0_last_q  <= 1'b0;
    end else begin
      s0_valid_q <= p_valid_q;
      s0_last_q  <= p_valid_q && p_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (p_valid_q && p_first_q) begin
      s0_user_q      <= p_user_q;
      s0_subband_q   <= p_subband_q;
      s0_hop_last_q  <= p_hop_last_q;
      s0_predicted_q <= p_predicted_q;
      s0_window_q    <= p_window_q;
    end
  end

  assign inflight_valid    = s0_valid_q;
  assign inflight_user     = s0_user_q;
  assign inflight_subband  = s0_subband_q;
  assign inflight_hop_last = s0_hop_last_q;
  assign inflight_window   = s0_window_q;

  // Follow the last entry through the lane stage that comes before its
  // issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
    end else begin
      done_valid_q <= s0_valid_q && s0_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_valid_q && s0_last_q) begin
      d_user_q      <= s0_user_q;
      d_subband_q   <= s0_subband_q;
      d_hop_last_q  <= s0_hop_last_q;
      d_predicted_q <= s0_predicted_q;
    end
  end

  assign finishing_valid    = finishing;
  assign finishing_user     = d_user_q;
  assign finishing_subband  = d_subband_q;
  assign finishing_hop_last = d_hop_last_q;

  assign vector_done    = done_valid_q;
  assign done_user      = d_user_q;
  assign done_subband   = d_subband_q;
  assign done_hop_last  = d_hop_last_q;
  assign done_predicted = d_predicted_q;

  // Schedule write-backs: a word completes six cycles after its last entry
  // leaves the pre-issue stage
  localparam int WRITE_DELAY = 5;

  logic [WRITE_DELAY-1:0] write_valid_q;
  logic [9:0]             write_address_q [WRITE_DELAY];
  logic [WRITE_DELAY-1:0] write_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= '0;
    end else begin
      write_valid_q <= {write_valid_q[WRITE_DELAY-2:0], p_valid_q && p_entry_q == 2'd3};
    end
  end

  always_ff @(posedge clk) begin
    write_address_q[0] <= p_address_q;
    write_bank_q[0]    <= (BANKS_PER_LANE > 1) ? p_word_q[0] : 1'b0;
    for (int k = 1; k < WRITE_DELAY; k++) begin
      write_address_q[k] <= write_address_q[k-1];
      write_bank_q[k]    <= write_bank_q[k-1];
    end
  end

  // Place the lane's port use around the export's next read slot. A word's
  // read may move one cycle early, because the bank holds the read data
  // until the lane decays it, and a write may wait up to three cycles,
  // because the lane holds the completed word for four.
  logic       read_due;
  logic       read_early;
  logic       read_early_q;
  logic       read_next;
  logic       read_bank;
  logic [9:0] read_address;
  logic       write_candidate;
  logic       write_next;
  logic       write_pending_q;
  logic [1:0] write_wait_q;
  logic [9:0] pending_address_q;
  logic       pending_bank_q;
  logic       write_bank;
  logic [9:0] write_address;

  assign read_due   = p_valid_q && p_entry_q == 2'd0 && !read_early_q;
  assign read_early = export_slot_after && (start || (p_valid_q && p_entry_q == 2'd3 && !p_last_q));
  assign read_next  = read_due || read_early;

  always_comb begin
    if (read_due) begin
      read_address = p_address_q;
      read_bank    = (BANKS_PER_LANE > 1) ? p_word_q[0] : 1'b0;
    end else if (start) begin
      read_address = next_base_q + 10'd32;
      read_bank    = (BANKS_PER_LANE > 1) ? 1'(WORDS_PER_LANE - 1) : 1'b0;
    end else begin
      read_address = address_step ? p_address_q - 10'd1 : p_address_q;
      read_bank    = (BANKS_PER_LANE > 1) ? !p_word_q[0] : 1'b0;
    end
  end

  assign write_candidate = write_valid_q[WRITE_DELAY-1] || write_pending_q;
  assign write_next      = write_candidate && !read_next && !export_slot_now;
  assign write_bank      = write_pending_q ? pending_bank_q : write_bank_q[WRITE_DELAY-1];
  assign write_address   = write_pending_q ? pending_address_q : write_address_q[WRITE_DELAY-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_early_q    <= 1'b0;
      write_pending_q <= 1'b0;
      write_wait_q    <= 2'd0;
    end else begin
      read_early_q    <= read_early;
      write_pending_q <= write_candidate && !write_next;
      write_wait_q    <= (write_candidate && !write_next) ? write_wait_q + 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!write_pending_q) begin
      pending_address_q <= write_address_q[WRITE_DELAY-1];
      pending_bank_q    <= write_bank_q[WRITE_DELAY-1];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lane_read[b]  = read_next && (b / LANES) == int'(read_bank);
      lane_write[b] = write_next && (b / LANES) == int'(write_bank);
    end
  end

  assign lane_address = read_next ? read_address : write_address;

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
  single_write : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed_q)
    !(write_valid_q[WRITE_DELAY-1] && write_pending_q));

  start_free : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed_q)
    !start || !p_valid_q || p_last_q);

  write_in_time : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed_q)
    !write_pending_q || write_wait_q != 2'd3 || write_next);

  read_in_time : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed_q)
    !(read_due && export_slot_now));

endmodule
