// Coverage tracker

module sca_tracker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        slot_strobe,

  // Vector at the head of the buffer
  input  logic [2:0]  head_user,
  input  logic [2:0]  head_subband,
  input  logic        head_hop_last,
  input  logic [39:0] cfg_window,
  output logic        head_predicted,
  output logic        head_context_valid,
  output logic [39:0] commit_window,

  // Vector being issued
  input  logic        inflight_valid,
  input  logic [2:0]  inflight_user,
  input  logic [2:0]  inflight_subband,
  input  logic        inflight_hop_last,
  input  logic [39:0] inflight_window,

  // Vector between its last issue to the lanes and its last issue
  input  logic        finishing_valid,
  input  logic [2:0]  finishing_user,
  input  logic [2:0]  finishing_subband,
  input  logic        finishing_hop_last,

  // Last issue
  input  logic        vector_done,
  input  logic [2:0]  done_user,
  input  logic [2:0]  done_subband,
  input  logic        done_hop_last,
  input  logic        done_predicted,

  output logic        trigger,
  output logic [2:0]  trigger_user,
  output logic [2:0]  trigger_subband
);

  localparam int CONTEXTS = 30;

  function automatic int context_number(logic [2:0] user, logic [2:0] subband);
    return 5 * int'(user) + int'(subband);
  endfunction

  logic [CONTEXTS-1:0]      valid_q;
  logic [CONTEXTS-1:0]      refreshed_q;
  logic [CONTEXTS-1:0][7:0] age_q;

  // Register the strobe at the pin. A strobe that arrives with a last issue
  // is counted after that issue's trigger check, so the check reads the ages
  // before the strobe is added.
  logic strobe_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= slot_strobe;
    end
  end

  // Check the user at the last issue. The freshness of its other four
  // contexts is registered from the next state in the cycle before, when the
  // vector is still in the issue stage, with the windows captured at commit.
  logic others_fresh_q;
  logic all_fresh;
  logic trigger_now;
  int   done_context;

  assign done_context = context_number(done_user, done_subband);
  assign all_fresh    = vector_done && done_hop_last && others_fresh_q;
  assign trigger_now  = all_fresh && done_predicted;

  // Form the next state of the flags and ages
  logic [CONTEXTS-1:0]      valid_next;
  logic [CONTEXTS-1:0]      refreshed_next;
  logic [CONTEXTS-1:0][7:0] age_next;

  always_comb begin
    valid_next     = valid_q;
    refreshed_next = refreshed_q;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (strobe_q && age_q[c] != 8'hff) begin
        age_next[c] = age_q[c] + 8'd1;
      end else begin
        age_next[c] = age_q[c];
      end
    end
    if (vector_done) begin
      valid_next[done_context] = 1'b1;
    end
    if (vector_done && done_hop_last) begin
      refreshed_next[done_context] = 1'b1;
      age_next[done_context]       = 8'd0;
    end
    if (trigger_now) begin
      for (int s = 0; s < 5; s++) begin
        refreshed_next[context_number(done_user, 3'(s))] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q     <= '0;
      refreshed_q <= '0;
      age_q       <= '0;
    end else begin
      valid_q     <= valid_next;
      refreshed_q <= refreshed_next;
      age_q       <= age_next;
    end
  end

  // Register the freshness of the issuing vector's other contexts
  logic [4:0] done_fresh_next;

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      int c;
      c = context_number(inflight_user, 3'(s));
      done_fresh_next[s] = s == int'(inflight_subband)
                        || (refreshed_next[c] && age_next[c] <= inflight_window[8*s +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      others_fresh_q <= 1'b0;
    end else begin
      others_fresh_q <= &done_fresh_next;
    end
  end

  // Register the freshness of every context for the prediction at commit,
  // and the windows it used, which the issue unit captures with the vector
  logic [CONTEXTS-1:0] fresh_q;
  logic [39:0]         window_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_q <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        fresh_q[c] <= refreshed_next[c] && age_next[c] <= cfg_window[8*(c % 5) +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    window_q <= cfg_window;
  end

  assign commit_window = window_q;

  // Predict at commit, counting the refreshes of the vectors ahead
  logic [4:0] head_ok;

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      head_ok[s] = s == int'(head_subband)
                || fresh_q[context_number(head_user, 3'(s))]
                || (inflight_valid && inflight_hop_last && inflight_user == head_user
                    && int'(inflight_subband) == s)
                || (finishing_valid && finishing_hop_last && finishing_user == head_user
                    && int'(finishing_subband) == s);
    end
  end

  assign head_predicted     = head_hop_last && &head_ok;
  assign head_context_valid = valid_q[context_number(head_user, head_subband)]
                           || (inflight_valid && inflight_user == head_user
                               && inflight_subband == head_subband)
                           || (finishing_valid && finishing_user == head_user
                               && finishing_subband == head_subband);

  // Trigger the export
  logic       trigger_q;
  logic [2:0] trigger_user_q;
  logic [2:0] trigger_subband_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_q <= 1'b0;
    end else begin
      trigger_q <= trigger_now;
    end
  end

  always_ff @(posedge clk) begin
    if (trigger_now) begin
      trigger_user_q    <= done_user;
      trigger_subband_q <= done_subband;
    end
  end

  assign trigger         = trigger_q;
  assign trigger_user    = trigger_user_q;
  assign trigger_subband = trigger_subband_q;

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
  trigger_predicted : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed_q)
    !all_fresh || done_predicted);

endmodule
