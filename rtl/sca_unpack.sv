// Estimate stream unpacker

module sca_unpack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         cfg_enable,

  input  logic         est_tvalid,
  output logic         est_tready,
  input  logic [191:0] est_tdata,
  input  logic [8:0]   est_tuser,
  input  logic         est_tlast,

  // Buffer side
  output logic         slot_reserved,
  input  logic         slot_free,
  output logic         write_request,
  output logic [1:0]   write_word,
  output logic [255:0] write_data,
  output logic         write_commit,
  output logic [8:0]   write_marker,
  input  logic         write_grant,

  output logic         event_format_error,
  output logic         event_marker_error,
  output logic         event_vector_accepted,
  output logic         event_vector_dropped
);

  logic         tready_q;
  logic [1:0]   beat_q;
  logic         discard_q;
  logic         reserved_q;
  logic [8:0]   marker_q;
  logic         marker_bad_q;
  logic [191:0] carry_q;
  logic [127:0] carry_upper_q;
  logic         write_request_q;
  logic [1:0]   write_word_q;
  logic [255:0] write_data_q;
  logic         write_commit_q;

  // Take a beat
  logic accept;
  logic take;

  assign est_tready = tready_q;
  assign accept     = est_tvalid & tready_q;
  assign take       = accept & ~discard_q;

  // Check the markers
  logic marker_range_bad;
  logic marker_change;
  logic marker_bad;

  assign marker_range_bad = (est_tuser[2:0] > 3'd5) | (est_tuser[5:3] > 3'd4);
  assign marker_change    = (beat_q != 2'd0) & (est_tuser != marker_q);
  assign marker_bad       = marker_range_bad | marker_change | ((beat_q != 2'd0) & marker_bad_q);

  // Classify the beat
  logic early_last;
  logic missing_last;
  logic complete;
  logic drop;
  logic commit;
  logic emits_word;

  assign early_last   = take & est_tlast & (beat_q != 2'd3);
  assign missing_last = take & ~est_tlast & (beat_q == 2'd3);
  assign complete     = take & est_tlast & (beat_q == 2'd3);
  assign drop         = early_last | missing_last | (complete & marker_bad);
  assign commit       = complete & ~marker_bad;
  assign emits_word   = take & (beat_q != 2'd0) & ~drop;

  // Sequence the beats
  logic [1:0] beat_next;
  logic       discard_next;
  logic       reserved_next;

  always_comb begin
    beat_next     = beat_q;
    discard_next  = discard_q;
    reserved_next = reserved_q;
    if (accept && discard_q) begin
      discard_next = ~est_tlast;
    end
    if (take) begin
      beat_next = beat_q + 2'd1;
      if (beat_q == 2'd0) begin
        reserved_next = ~est_tlast;
      end
    end
    if (drop) begin
      beat_next     = 2'd0;
      discard_next  = missing_last;
      reserved_next = 1'b0;
    end
    if (write_grant && write_commit_q) begin
      reserved_next = 1'b0;
    end
  end

  // Keep a write pending until the buffer grants it
  logic write_request_next;

  assign write_request_next = emits_word | (write_request_q & ~write_grant);

  // Open the port for the next cycle. A write still pending closes it,
  // because the next beat would overwrite the word being written. The early
  // port reset closes it a cycle before the logic reset.
  logic tready_next;

  assign tready_next = cfg_enable & ((beat_next != 2'd0) | slot_free) & ~write_request_next & port_rst_n;

  // Control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q        <= 1'b0;
      beat_q          <= '0;
      discard_q       <= 1'b0;
      reserved_q      <= 1'b0;
      marker_bad_q    <= 1'b0;
      write_request_q <= 1'b0;
      write_commit_q  <= 1'b0;
    end else begin
      tready_q        <= tready_next;
      beat_q          <= beat_next;
      discard_q       <= discard_next;
      reserved_q      <= reserved_next;
      write_request_q <= write_request_next;
      if (take) begin
        marker_bad_q <= marker_bad;
      end
      if (emits_word) begin
        write_commit_q <= commit;
      end else if (write_grant) begin
        write_commit_q <= 1'b0;
      end
    end
  end

  // Capture the first beat's markers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_q <= '0;
    end else if (take && beat_q == 2'd0) begin
      marker_q <= est_tuser;
    end
  end

  // Pack beats into words. The data registers load in every cycle in which
  // the port is open, not only on a transfer, to keep est_tvalid off their
  // enables. A load without a transfer goes to the part that the next beat
  // rewrites, so beat 1's upper part needs a register of its own.
  always_ff @(posedge clk) begin
    if (tready_q) begin
      case (beat_q)
        2'd0: begin
          carry_q <= est_tdata;
        end
        2'd1: begin
          write_data_q  <= {est_tdata[63:0], carry_q};
          carry_upper_q <= est_tdata[191:64];
        end
        2'd2: begin
          write_data_q  <= {est_tdata[127:0], carry_upper_q};
          carry_q[63:0] <= est_tdata[191:128];
        end
        default: begin
          write_data_q <= {est_tdata, carry_q[63:0]};
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_word_q <= '0;
    end else if (emits_word) begin
      write_word_q <= beat_q - 2'd1;
    end
  end

  // Report events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_format_error    <= 1'b0;
      event_marker_error    <= 1'b0;
      event_vector_accepted <= 1'b0;
      event_vector_dropped  <= 1'b0;
    end else begin
      event_format_error    <= early_last | missing_last;
      event_marker_error    <= drop & marker_bad;
      event_vector_accepted <= write_grant & write_commit_q;
      event_vector_dropped  <= drop;
    end
  end

  assign slot_reserved = reserved_q;
  assign write_request = write_request_q;
  assign write_word    = write_word_q;
  assign write_data    = write_data_q;
  assign write_commit  = write_commit_q;
  assign write_marker  = marker_q;

endmodule
