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

  // Vector being issued
  input  logic        inflight_valid,
  input  logic [2:0]  inflight_user,
  input  logic [2:0]  inflight_subband,
  input  logic        inflight_hop_last,

  // Last issue
  input  logic        vector_done,
  input  logic [2:0]  done_user,
  input  logic [2:0]  done_subband,
  input  logic        done_hop_last,
  input  logic        done_predicted,
  input  logic [39:0] done_window,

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

  logic [CONTEXTS-1:0][7:0] age_now;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (strobe_q && age_q[c] != 8'hff) begin
        age_now[c] = age_q[c] + 8'd1;
      end else begin
        age_now[c] = age_q[c];
      end
    end
  end

  // Predict at commit, counting the refresh of the vector being issued
  logic [4:0] head_ok;

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      int c;
      c = context_number(head_user, 3'(s));
      head_ok[s] = s == int'(head_subband)
                || (refreshed_q[c] && age_now[c] <= cfg_window[8*s +: 8])
                || (inflight_valid && inflight_hop_last && inflight_user == head_user
                    && int'(inflight_subband) == s);
    end
  end

  assign head_predicted     = head_hop_last && &head_ok;
  assign head_context_valid = valid_q[context_number(head_user, head_subband)]
                           || (inflight_valid && inflight_user == head_user
                               && inflight_subband == head_subband);

  // Check the user at the last issue, with the windows captured at commit
  logic [4:0] done_fresh;
  logic       all_fresh;
  logic       trigger_now;

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      int c;
      c = context_number(done_user, 3'(s));
      done_fresh[s] = s == int'(done_subband)
                   || (refreshed_q[c] && age_q[c] <= done_window[8*s +: 8]);
    end
  end

  assign all_fresh   = vector_done && done_hop_last && &done_fresh;
  assign trigger_now = all_fresh && done_predicted;

  // Update the flags and ages
  int done_context;

  assign done_context = context_number(done_user, done_subband);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q     <= '0;
      refreshed_q <= '0;
      age_q       <= '0;
    end else begin
      age_q <= age_now;
      if (vector_done) begin
        valid_q[done_context] <= 1'b1;
      end
      if (vector_done && done_hop_last) begin
        refreshed_q[done_context] <= 1'b1;
        age_q[done_context]       <= 8'd0;
      end
      if (trigger_now) begin
        for (int s = 0; s < 5; s++) begin
          refreshed_q[context_number(done_user, 3'(s))] <= 1'b0;
        end
      end
    end
  end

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
