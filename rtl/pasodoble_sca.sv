// Pasodoble-SCA slice

module pasodoble_sca #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         est_tvalid,
  output logic         est_tready,
  input  logic [191:0] est_tdata,
  input  logic [8:0]   est_tuser,
  input  logic         est_tlast,

  input  logic         slot_strobe,

  output logic         cov_tvalid,
  input  logic         cov_tready,
  output logic [255:0] cov_tdata,
  output logic [6:0]   cov_tuser,
  output logic         cov_tlast,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int BANKS_PER_LANE = 4 / LANES;

  // Core reset
  logic core_rst_n;
  logic core_port_rst_n;

  sca_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .rst_n_out  (core_rst_n),
    .port_rst_n (core_port_rst_n)
  );

  // Registers and their APB bridge
  logic        register_access;
  logic        register_write;
  logic [11:2] register_address;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;
  logic        register_error;
  logic        cfg_enable;
  logic [19:0] cfg_factor;
  logic [39:0] cfg_window;

  logic             event_format_error;
  logic             event_marker_error;
  logic             event_vector_accepted;
  logic             event_vector_dropped;
  logic             event_export;
  logic             export_busy;
  logic             buffer_empty;
  logic [LANES-1:0] lane_saturation;

  sca_apb_bridge u_apb_bridge (
    .apb_clk             (apb_clk),
    .apb_rst_n           (apb_rst_n),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .register_access     (register_access),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .register_error      (register_error)
  );

  sca_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .register_access       (register_access),
    .register_write        (register_write),
    .register_address      (register_address),
    .register_write_data   (register_write_data),
    .register_read_data    (register_read_data),
    .register_error        (register_error),
    .cfg_enable            (cfg_enable),
    .cfg_factor            (cfg_factor),
    .cfg_window            (cfg_window),
    .event_format_error    (event_format_error),
    .event_marker_error    (event_marker_error),
    .event_vector_accepted (event_vector_accepted),
    .event_vector_dropped  (event_vector_dropped),
    .event_export          (event_export),
    .export_busy           (export_busy),
    .buffer_empty          (buffer_empty),
    .lane_saturation       (lane_saturation)
  );

  // Input side
  logic         slot_reserved;
  logic         slot_free;
  logic         write_request;
  logic [1:0]   write_word;
  logic [255:0] write_data;
  logic         write_commit;
  logic [8:0]   write_marker;
  logic         write_grant;

  sca_unpack u_unpack (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .port_rst_n            (core_port_rst_n),
    .cfg_enable            (cfg_enable),
    .est_tvalid            (est_tvalid),
    .est_tready            (est_tready),
    .est_tdata             (est_tdata),
    .est_tuser             (est_tuser),
    .est_tlast             (est_tlast),
    .slot_reserved         (slot_reserved),
    .slot_free             (slot_free),
    .write_request         (write_request),
    .write_word            (write_word),
    .write_data            (write_data),
    .write_commit          (write_commit),
    .write_marker          (write_marker),
    .write_grant           (write_grant),
    .event_format_error    (event_format_error),
    .event_marker_error    (event_marker_error),
    .event_vector_accepted (event_vector_accepted),
    .event_vector_dropped  (event_vector_dropped)
  );

  logic         vector_available;
  logic [2:0]   head_user;
  logic [2:0]   head_subband;
  logic         head_hop_first;
  logic         head_hop_last;
  logic         head_repeat;
  logic         word_read;
  logic [1:0]   word_select;
  logic [255:0] word_data;
  logic         vector_release;

  sca_vector_buffer u_buffer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .slot_reserved    (slot_reserved),
    .slot_free        (slot_free),
    .write_request    (write_request),
    .write_word       (write_word),
    .write_data       (write_data),
    .write_commit     (write_commit),
    .write_marker     (write_marker),
    .write_grant      (write_grant),
    .vector_available (vector_available),
    .head_user        (head_user),
    .head_subband     (head_subband),
    .head_hop_first   (head_hop_first),
    .head_hop_last    (head_hop_last),
    .head_repeat      (head_repeat),
    .word_read        (word_read),
    .word_select      (word_select),
    .word_data        (word_data),
    .vector_release   (vector_release),
    .buffer_empty     (buffer_empty)
  );

  // Issue
  logic         head_predicted;
  logic         head_context_valid;
  logic [39:0]  commit_window;
  logic         inflight_valid;
  logic [2:0]   inflight_user;
  logic [2:0]   inflight_subband;
  logic         inflight_hop_last;
  logic [39:0]  inflight_window;
  logic         finishing_valid;
  logic [2:0]   finishing_user;
  logic [2:0]   finishing_subband;
  logic         finishing_hop_last;
  logic         vector_done;
  logic [2:0]   done_user;
  logic [2:0]   done_subband;
  logic         done_hop_last;
  logic         done_predicted;
  logic         export_reading;
  logic [2:0]   export_user;
  logic         broadcast_valid;
  logic [1:0]   broadcast_index;
  logic [255:0] broadcast_data;
  logic         issue_valid;
  logic [6:0]   issue_word;
  logic [1:0]   issue_entry;
  logic [9:0]   issue_address;
  logic         issue_clear;
  logic         issue_decay_enable;
  logic         issue_repeat;
  logic [3:0]   issue_factor;
  logic [3:0]   lane_read;
  logic [3:0]   lane_write;
  logic [9:0]   lane_address;
  logic         export_slot_now;
  logic         export_slot_after;

  sca_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .vector_available   (vector_available),
    .head_user          (head_user),
    .head_subband       (head_subband),
    .head_hop_first     (head_hop_first),
    .head_hop_last      (head_hop_last),
    .head_repeat        (head_repeat),
    .word_read          (word_read),
    .word_select        (word_select),
    .word_data          (word_data),
    .vector_release     (vector_release),
    .cfg_factor         (cfg_factor),
    .head_predicted     (head_predicted),
    .head_context_valid (head_context_valid),
    .commit_window      (commit_window),
    .inflight_valid     (inflight_valid),
    .inflight_user      (inflight_user),
    .inflight_subband   (inflight_subband),
    .inflight_hop_last  (inflight_hop_last),
    .inflight_window    (inflight_window),
    .finishing_valid    (finishing_valid),
    .finishing_user     (finishing_user),
    .finishing_subband  (finishing_subband),
    .finishing_hop_last (finishing_hop_last),
    .vector_done        (vector_done),
    .done_user          (done_user),
    .done_subband       (done_subband),
    .done_hop_last      (done_hop_last),
    .done_predicted     (done_predicted),
    .export_reading     (export_reading),
    .export_user        (export_user),
    .export_busy        (export_busy),
    .export_slot_now    (export_slot_now),
    .export_slot_after  (export_slot_after),
    .broadcast_valid    (broadcast_valid),
    .broadcast_index    (broadcast_index),
    .broadcast_data     (broadcast_data),
    .issue_valid        (issue_valid),
    .issue_word         (issue_word),
    .issue_entry        (issue_entry),
    .issue_address      (issue_address),
    .issue_clear        (issue_clear),
    .issue_decay_enable (issue_decay_enable),
    .issue_repeat       (issue_repeat),
    .issue_factor       (issue_factor),
    .lane_read          (lane_read),
    .lane_write         (lane_write),
    .lane_address       (lane_address)
  );

  // Coverage tracker
  logic       trigger;
  logic [2:0] trigger_user;
  logic [2:0] trigger_subband;

  sca_tracker u_tracker (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .slot_strobe        (slot_strobe),
    .head_user          (head_user),
    .head_subband       (head_subband),
    .head_hop_last      (head_hop_last),
    .cfg_window         (cfg_window),
    .head_predicted     (head_predicted),
    .head_context_valid (head_context_valid),
    .commit_window      (commit_window),
    .inflight_valid     (inflight_valid),
    .inflight_user      (inflight_user),
    .inflight_subband   (inflight_subband),
    .inflight_hop_last  (inflight_hop_last),
    .inflight_window    (inflight_window),
    .finishing_valid    (finishing_valid),
    .finishing_user     (finishing_user),
    .finishing_subband  (finishing_subband),
    .finishing_hop_last (finishing_hop_last),
    .vector_done        (vector_done),
    .done_user          (done_user),
    .done_subband       (done_subband),
    .done_hop_last      (done_hop_last),
    .done_predicted     (done_predicted),
    .trigger            (trigger),
    .trigger_user       (trigger_user),
    .trigger_subband    (trigger_subband)
  );

  // Lanes and banks: lane l serves banks l, l + LANES, ...
  logic [255:0] bank_read_data [4];
  logic [255:0] bank_export_data [4];
  logic [255:0] bank_write_data [4];
  logic         bank_forward_valid [4];
  logic [9:0]   bank_forward_address [4];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [BANKS_PER_LANE*256-1:0] read_data;
    logic [BANKS_PER_LANE*256-1:0] completed_data;
    logic [BANKS_PER_LANE-1:0]     completed_valid;
    logic [BANKS_PER_LANE*10-1:0]  completed_address;

    for (genvar k = 0; k < BANKS_PER_LANE; k++) begin : g_bank
      assign read_data[256*k +: 256]          = bank_read_data[l + LANES*k];
      assign bank_write_data[l + LANES*k]      = completed_data[256*k +: 256];
      assign bank_forward_valid[l + LANES*k]   = completed_valid[k];
      assign bank_forward_address[l + LANES*k] = completed_address[10*k +: 10];
    end

    sca_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .broadcast_valid    (broadcast_valid),
      .broadcast_index    (broadcast_index),
      .broadcast_data     (broadcast_data),
      .issue_valid        (issue_valid),
      .issue_word         (issue_word),
      .issue_entry        (issue_entry),
      .issue_address      (issue_address),
      .issue_clear        (issue_clear),
      .issue_decay_enable (issue_decay_enable),
      .issue_repeat       (issue_repeat),
      .issue_factor       (issue_factor),
      .read_data          (read_data),
      .completed_data     (completed_data),
      .completed_valid    (completed_valid),
      .completed_address  (completed_address),
      .saturation         (lane_saturation[l])
    );
  end

  logic       export_read;
  logic       export_forward;
  logic [9:0] export_address;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sca_bank u_bank (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .lane_read       (lane_read[b]),
      .lane_write      (lane_write[b]),
      .lane_address    (lane_address),
      .export_read     (export_read),
      .export_forward  (export_forward),
      .export_address  (export_address),
      .write_data      (bank_write_data[b]),
      .forward_valid   (bank_forward_valid[b]),
      .forward_address (bank_forward_address[b]),
      .read_data       (bank_read_data[b]),
      .export_data     (bank_export_data[b])
    );
  end

  // Export
  sca_export u_export (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (core_port_rst_n),
    .scan_en           (scan_en),
    .trigger           (trigger),
    .trigger_user      (trigger_user),
    .trigger_subband   (trigger_subband),
    .export_slot_now   (export_slot_now),
    .export_slot_after (export_slot_after),
    .export_read       (export_read),
    .export_forward    (export_forward),
    .export_address    (export_address),
    .export_data       ({bank_export_data[3], bank_export_data[2],
                         bank_export_data[1], bank_export_data[0]}),
    .cov_tvalid        (cov_tvalid),
    .cov_tready        (cov_tready),
    .cov_tdata         (cov_tdata),
    .cov_tuser         (cov_tuser),
    .cov_tlast         (cov_tlast),
    .export_reading    (export_reading),
    .export_user       (export_user),
    .export_busy       (export_busy),
    .event_export      (event_export)
  );

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
