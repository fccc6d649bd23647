// Covariance export

module sca_export #(
  parameter int DEPTH = 6
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,
  input  logic          scan_en,

  // Trigger from the tracker
  input  logic          trigger,
  input  logic [2:0]    trigger_user,
  input  logic [2:0]    trigger_subband,

  // Bank ports
  output logic          export_slot_now,
  output logic          export_slot_after,
  output logic          export_read,
  output logic          export_forward,
  output logic [9:0]    export_address,
  input  logic [1023:0] export_data,

  // Export stream
  output logic          cov_tvalid,
  input  logic          cov_tready,
  output logic [255:0]  cov_tdata,
  output logic [6:0]    cov_tuser,
  output logic          cov_tlast,

  // State for the hold rules and the registers
  output logic          export_reading,
  output logic [2:0]    export_user,
  output logic          export_busy,
  output logic          event_export
);

  localparam int STORE = DEPTH;

  function automatic logic [9:0] context_base(logic [2:0] user, logic [2:0] subband);
    logic [9:0] context_number;
    context_number = 10'(user) * 10'd5 + 10'(subband);
    return (context_number << 5) + context_number;
  endfunction

  // Subband of each position in the order: trigger first, then ascending
  function automatic logic [2:0] order_subband(logic [2:0] position, logic [2:0] first);
    if (position == 3'd0) begin
      return first;
    end
    if (position - 3'd1 < first) begin
      return position - 3'd1;
    end
    return position;
  endfunction

  // Sequencer state
  logic       active_q;
  logic       first_q;
  logic [2:0] user_q;
  logic [2:0] trigger_subband_q;
  logic [2:0] position_q;
  logic [2:0] subband_q;
  logic [5:0] group_q;
  logic [9:0] base_q;

  // Read pipeline
  logic       stage1_valid_q;
  logic [2:0] stage1_user_q;
  logic [2:0] stage1_subband_q;
  logic [5:0] stage1_group_q;
  logic       stage2_valid_q;
  logic [2:0] stage2_user_q;
  logic [2:0] stage2_subband_q;
  logic [5:0] stage2_group_q;

  // Gathered words, one in each bank
  logic [2:0] gather_count_q;
  logic [2:0] gather_user_q;
  logic [2:0] gather_subband_q;
  logic [5:0] gather_group_q;

  // Output credits
  logic [3:0] credit_q;

  // Decide each read one cycle ahead, so that the lanes can clear the bank
  // ports for it. The read goes ahead once the beats left in the gather
  // registers have credits, because they must all be sent before the new
  // group lands there four cycles later. The first group is forwarded from
  // the lanes without a read.
  logic read_q;
  logic read_next_q;
  logic issue_group;
  logic pipe_busy;
  logic read_next;

  assign issue_group = first_q || read_q;
  assign pipe_busy   = issue_group || stage1_valid_q || stage2_valid_q;
  assign read_next   = read_next_q;

  assign export_read       = read_q;
  assign export_forward    = first_q;
  assign export_address    = base_q + 10'(group_q);
  assign export_slot_after = read_next;
  assign export_slot_now   = read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_next;
    end
  end

  // Register the read decision a cycle early from the next state of the
  // pipeline, gather count and credits, to keep the credit compare off the
  // path through the lane port scheduling into the banks. A trigger, a
  // read or a group in the first pipeline stage keeps the pipeline busy in
  // the next cycle.
  logic [2:0] gather_count_next;
  logic [3:0] credit_next;
  logic       read_decision;

  assign read_decision = !trigger && active_q && !read_next_q && !issue_group && !stage1_valid_q
                      && credit_next >= 4'(gather_count_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_next_q <= 1'b0;
    end else begin
      read_next_q <= read_decision;
    end
  end

  // Step through the groups and contexts
  logic       last_group;
  logic [2:0] next_position;
  logic [2:0] next_subband;

  assign last_group    = group_q == 6'd32;
  assign next_position = position_q + 3'd1;
  assign next_subband  = order_subband(next_position, trigger_subband_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      first_q  <= 1'b0;
    end else if (trigger) begin
      active_q <= 1'b1;
      first_q  <= 1'b1;
    end else if (issue_group) begin
      first_q <= 1'b0;
      if (last_group && position_q == 3'd4) begin
        active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      user_q            <= trigger_user;
      trigger_subband_q <= trigger_subband;
      position_q        <= 3'd0;
      subband_q         <= trigger_subband;
      group_q           <= 6'd0;
      base_q            <= context_base(trigger_user, trigger_subband);
    end else if (issue_group) begin
      if (last_group) begin
        position_q <= next_position;
        subband_q  <= next_subband;
        group_q    <= 6'd0;
        base_q     <= context_base(user_q, next_subband);
      end else begin
        group_q <= group_q + 6'd1;
      end
    end
  end

  // Follow each group to the bank capture registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= issue_group;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    stage1_user_q    <= user_q;
    stage1_subband_q <= subband_q;
    stage1_group_q   <= group_q;
    stage2_user_q    <= stage1_user_q;
    stage2_subband_q <= stage1_subband_q;
    stage2_group_q   <= stage1_group_q;
  end

  // Serialize the gathered group in bank order
  logic       send;
  logic [1:0] beat_bank;

  assign send      = gather_count_q != 3'd0 && credit_q != 4'd0;
  assign beat_bank = 2'(3'd4 - gather_count_q);

  always_comb begin
    if (stage2_valid_q) begin
      gather_count_next = 3'd4;
    end else if (send) begin
      gather_count_next = gather_count_q - 3'd1;
    end else begin
      gather_count_next = gather_count_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_count_q <= 3'd0;
    end else begin
      gather_count_q <= gather_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid_q) begin
      gather_user_q    <= stage2_user_q;
      gather_subband_q <= stage2_subband_q;
      gather_group_q   <= stage2_group_q;
    end
  end

  // Cross to the east edge in two stages
  logic         cross1_valid_q;
  logic         cross1_clk;
  logic [263:0] cross1_beat_q;
  logic         cross2_valid_q;
  logic         cross2_clk;
  logic [263:0] cross2_beat_q;
  logic [263:0] serial_beat;

  assign serial_beat = {gather_group_q == 6'd32 && beat_bank == 2'd3,
                        gather_group_q == 6'd0 && beat_bank == 2'd0,
                        gather_subband_q,
                        gather_user_q,
                        export_data[256*int'(beat_bank) +: 256]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross1_valid_q <= 1'b0;
      cross2_valid_q <= 1'b0;
    end else begin
      cross1_valid_q <= send;
      cross2_valid_q <= cross1_valid_q;
    end
  end

  sca_clock_gate u_cross1_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (cross1_clk)
  );

  always_ff @(posedge cross1_clk) begin
    cross1_beat_q <= serial_beat;
  end

  sca_clock_gate u_cross2_gate (
    .clk         (clk),
    .enable      (cross1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (cross2_clk)
  );

  always_ff @(posedge cross2_clk) begin
    cross2_beat_q <= cross1_beat_q;
  end

  // Output FIFO, bypassed by the crossing while it is empty
  logic         fifo_empty;
  logic         fifo_push;
  logic         fifo_pop;
  logic         feed_valid;
  logic         pop;
  logic [2:0]   fifo_count_q;
  logic [2:0]   write_pointer_q;
  logic [2:0]   read_pointer_q;
  logic [263:0] fifo_beat [STORE];
  logic [263:0] feed_beat;

  // Move a beat towards the port while the skid register is empty. This
  // depends on registered state alone, so cov_tready only reaches the
  // output and skid registers.
  logic skid_valid_q;

  assign fifo_empty = fifo_count_q == 3'd0;
  assign feed_valid = !fifo_empty || cross2_valid_q;
  assign pop        = feed_valid && !skid_valid_q;
  assign fifo_pop   = pop && !fifo_empty;
  assign fifo_push  = cross2_valid_q && !(pop && fifo_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count_q    <= 3'd0;
      write_pointer_q <= 3'd0;
      read_pointer_q  <= 3'd0;
    end else begin
      if (fifo_push && !fifo_pop) begin
        fifo_count_q <= fifo_count_q + 3'd1;
      end else if (fifo_pop && !fifo_push) begin
        fifo_count_q <= fifo_count_q - 3'd1;
      end
      if (fifo_push) begin
        write_pointer_q <= (write_pointer_q == 3'(STORE - 1)) ? 3'd0 : write_pointer_q + 3'd1;
      end
      if (fifo_pop) begin
        read_pointer_q <= (read_pointer_q == 3'(STORE - 1)) ? 3'd0 : read_pointer_q + 3'd1;
      end
    end
  end

  for (genvar k = 0; k < STORE; k++) begin : g_fifo
    logic         entry_clk;
    logic [263:0] entry_q;

    sca_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_push && write_pointer_q == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= cross2_beat_q;
    end

    assign fifo_beat[k] = entry_q;
  end

  assign feed_beat = fifo_empty ? cross2_beat_q : fifo_beat[read_pointer_q];

  // Load the skid register with every beat moved. It only counts as valid
  // when the output register could not take the beat.
  logic         skid_clk;
  logic [263:0] skid_beat_q;

  sca_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat_q <= feed_beat;
  end

  // Output register, from the skid register first
  logic         out_valid_q;
  logic         out_clk;
  logic [255:0] out_beat_q;
  logic [7:0]   out_side_q;
  logic         out_free;
  logic         out_load;
  logic [263:0] next_beat;

  assign out_free  = !out_valid_q || cov_tready;
  assign out_load  = out_free && (skid_valid_q || pop);
  assign next_beat = skid_valid_q ? skid_beat_q : feed_beat;

  // Clear the port valid with the early port reset, a cycle before the
  // logic behind it is reset
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q <= skid_valid_q || pop;
      end
      if (skid_valid_q) begin
        skid_valid_q <= !out_free;
      end else begin
        skid_valid_q <= pop && !out_free;
      end
    end
  end

  sca_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat_q <= next_beat[255:0];
  end

  // Keep the side-band outputs known from reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_side_q <= '0;
    end else if (out_load) begin
      out_side_q <= next_beat[263:256];
    end
  end

  assign cov_tvalid = out_valid_q;
  assign cov_tdata  = out_beat_q[255:0];
  assign cov_tuser  = out_side_q[6:0];
  assign cov_tlast  = out_side_q[7];

  // Return a credit with every beat that leaves the FIFO side
  assign credit_next = credit_q - 4'(send) + 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 4'(DEPTH);
    end else begin
      credit_q <= credit_next;
    end
  end

  // State for the hold rules and the registers
  assign export_reading = trigger || active_q;
  assign export_user    = trigger ? trigger_user : user_q;
  assign export_busy    = trigger || active_q || pipe_busy || gather_count_q != 3'd0
                       || credit_q != 4'(DEPTH) || out_valid_q || skid_valid_q;
  assign event_export   = trigger;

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
  start_idle : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed_q)
    !trigger || (!active_q && !pipe_busy && gather_count_q == 3'd0 && credit_q == 4'(DEPTH)));

  read_early : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed_q)
    read_next_q == (active_q && !pipe_busy && credit_q >= 4'(gather_count_q)));

  gather_free : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed_q)
    !stage2_valid_q || gather_count_q == 3'd0 || (gather_count_q == 3'd1 && send));

  // Beat 0 of the triggering context must be on the port when the edge T+9
  // samples it, T being the edge of the last issue. The count is 0 in the
  // cycle after the trigger pulse, which is cycle T+2.
  localparam int LATENCY_LIMIT = 9;

  logic       first_beat_out;
  logic       latency_active_q;
  logic [3:0] latency_count_q;

  assign first_beat_out = cov_tvalid && cov_tuser[6] && cov_tuser[5:3] == trigger_subband
                       && cov_tuser[2:0] == trigger_user;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_active_q <= 1'b0;
      latency_count_q  <= 4'd0;
    end else if (trigger) begin
      latency_active_q <= 1'b1;
      latency_count_q  <= 4'd0;
    end else if (latency_active_q) begin
      latency_active_q <= !first_beat_out;
      latency_count_q  <= latency_count_q + 4'd1;
    end
  end

  export_latency : assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n || !checks_armed_q)
    !latency_active_q || first_beat_out || latency_count_q < 4'(LATENCY_LIMIT - 3));

endmodule
