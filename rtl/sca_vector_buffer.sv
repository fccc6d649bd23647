// Vector buffer

module sca_vector_buffer (
  input  logic         clk,
  input  logic         rst_n,

  // Unpacker side
  input  logic         slot_reserved,
  output logic         slot_free,
  input  logic         write_request,
  input  logic [1:0]   write_word,
  input  logic [255:0] write_data,
  input  logic         write_commit,
  input  logic [8:0]   write_marker,
  output logic         write_grant,

  // Issue side
  output logic         vector_available,
  output logic [2:0]   head_user,
  output logic [2:0]   head_subband,
  output logic         head_hop_first,
  output logic         head_hop_last,
  output logic         head_repeat,
  input  logic         word_read,
  input  logic [1:0]   word_select,
  output logic [255:0] word_data,
  input  logic         vector_release,

  output logic         buffer_empty
);

  localparam int SLOTS = 21;

  logic [4:0] count_q;
  logic [4:0] head_slot_q;
  logic [4:0] tail_slot_q;
  logic [5:0] head_base_q;
  logic [5:0] tail_base_q;
  logic [SLOTS-1:0][8:0] marker_q;

  // Reads win the macro
  logic push;
  logic pop;

  assign write_grant = write_request & ~word_read;
  assign push        = write_grant & write_commit;
  assign pop         = vector_release;

  // Slot pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q     <= '0;
      head_slot_q <= '0;
      tail_slot_q <= '0;
      head_base_q <= '0;
      tail_base_q <= '0;
    end else begin
      if (push && !pop) begin
        count_q <= count_q + 5'd1;
      end else if (pop && !push) begin
        count_q <= count_q - 5'd1;
      end
      if (push) begin
        tail_slot_q <= (tail_slot_q == 5'(SLOTS - 1)) ? 5'd0 : tail_slot_q + 5'd1;
        tail_base_q <= (tail_slot_q == 5'(SLOTS - 1)) ? 6'd0 : tail_base_q + 6'd3;
      end
      if (pop) begin
        head_slot_q <= (head_slot_q == 5'(SLOTS - 1)) ? 5'd0 : head_slot_q + 5'd1;
        head_base_q <= (head_slot_q == 5'(SLOTS - 1)) ? 6'd0 : head_base_q + 6'd3;
      end
    end
  end

  // Marker FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        marker_q[i] <= '0;
      end
    end else if (push) begin
      marker_q[tail_slot_q] <= write_marker;
    end
  end

  // Present the head from a register, loaded with the marker that is at the
  // head after each edge, so that the issue unit's commit decision starts at
  // flops
  logic [4:0] head_slot_next;
  logic [8:0] head_marker_q;

  assign head_slot_next = !pop ? head_slot_q
                        : (head_slot_q == 5'(SLOTS - 1)) ? 5'd0 : head_slot_q + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_marker_q <= '0;
    end else if (push && tail_slot_q == head_slot_next) begin
      head_marker_q <= write_marker;
    end else begin
      head_marker_q <= marker_q[head_slot_next];
    end
  end

  assign vector_available = count_q != 5'd0;
  assign head_user        = head_marker_q[2:0];
  assign head_subband     = head_marker_q[5:3];
  assign head_hop_first   = head_marker_q[6];
  assign head_hop_last    = head_marker_q[7];
  assign head_repeat      = head_marker_q[8];

  // Count the reserved slot as taken
  assign slot_free    = (count_q + 5'(slot_reserved)) < 5'(SLOTS);
  assign buffer_empty = (count_q == 5'd0) & ~slot_reserved;

  // Drive the macro
  logic         sram_enable;
  logic         sram_write;
  logic [5:0]   sram_address;
  logic [5:0]   read_address;
  logic [5:0]   write_address;

  assign read_address  = head_base_q + 6'(word_select);
  assign write_address = tail_base_q + 6'(write_word);
  assign sram_enable   = word_read | write_request;
  assign sram_write    = write_grant;
  assign sram_address  = word_read ? read_address : write_address;

  sca_sram_64x256 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_data),
    .read_data  (word_data)
  );

endmodule
