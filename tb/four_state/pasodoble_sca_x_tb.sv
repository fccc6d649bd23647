// Four-state reset check

`timescale 1ns/1ps

module pasodoble_sca_x_tb;

  localparam real CORE_PERIOD_NS = 0.8889;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_PHASE_NS = 1.37;
  localparam real RESET_NS = 40.0;
  localparam int APB_CYCLES = 300;
  localparam int WAIT_LIMIT = 16;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_VECTOR_COUNT = 12'h010;
  localparam logic [11:0] ADDR_SUBBAND_2 = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h5343_4101;
  localparam logic [31:0] SUBBAND_RESET = 32'h0000_0404;

  // Ports, idle from time 0
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg apb_clk = 1'b0;
  reg apb_rst_n = 1'b0;
  reg est_tvalid = 1'b0;
  wire est_tready;
  reg [191:0] est_tdata = 192'h0;
  reg [8:0] est_tuser = 9'h0;
  reg est_tlast = 1'b0;
  reg slot_strobe = 1'b0;
  wire cov_tvalid;
  reg cov_tready = 1'b1;
  wire [255:0] cov_tdata;
  wire [6:0] cov_tuser;
  wire cov_tlast;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'h0;
  reg [31:0] apb_pwdata = 32'h0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'h0;
  wire [7:0] scan_out;

  pasodoble_sca dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .est_tvalid(est_tvalid),
    .est_tready(est_tready),
    .est_tdata(est_tdata),
    .est_tuser(est_tuser),
    .est_tlast(est_tlast),
    .slot_strobe(slot_strobe),
    .cov_tvalid(cov_tvalid),
    .cov_tready(cov_tready),
    .cov_tdata(cov_tdata),
    .cov_tuser(cov_tuser),
    .cov_tlast(cov_tlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  integer errors = 0;
  integer core_edges = 0;
  integer apb_edges = 0;
  integer accesses = 0;
  bit core_released = 1'b0;
  bit apb_released = 1'b0;

  // Reduce with XOR, since $isunknown of a concatenation reports 1 in Icarus 13 even when every bit is known
  function automatic bit unknown(input logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic report(input string message);
    if (errors < 10) $display("%0.3f ns: error: %s", $realtime, message);
    errors = errors + 1;
  endtask

  // Clocks
  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(APB_PHASE_NS);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2.0) apb_clk = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  // Core outputs, from the first edge after rst_n rises
  always @(posedge clk) begin
    if (core_released) begin
      core_edges = core_edges + 1;
      if (unknown({est_tready, cov_tvalid, cov_tlast}))
        report($sformatf("est_tready %b cov_tvalid %b cov_tlast %b", est_tready, cov_tvalid, cov_tlast));
      if (cov_tvalid === 1'b1 && (unknown(cov_tuser) || unknown(cov_tdata)))
        report($sformatf("cov_tuser %b with cov_tvalid high, cov_tdata unknown %b", cov_tuser, unknown(cov_tdata)));
    end
  end

  // APB outputs, from the first edge after apb_rst_n rises
  always @(posedge apb_clk) begin
    if (apb_released) begin
      apb_edges = apb_edges + 1;
      if (unknown({apb_pready, apb_pslverr}))
        report($sformatf("apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
      if (apb_pready === 1'b1 && unknown(apb_prdata))
        report($sformatf("apb_prdata %h with apb_pready high", apb_prdata));
    end
  end

  // One APB transfer, checked against the expected read data
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [31:0] expected);
    integer waits;
    string kind;
    kind = "read";
    if (write) kind = "write";
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1 && waits < WAIT_LIMIT) begin
      waits = waits + 1;
      @(posedge apb_clk);
    end
    accesses = accesses + 1;
    if (apb_pready !== 1'b1)
      report($sformatf("%s of 0x%03h: apb_pready still %b after %0d wait states", kind, address,
                       apb_pready, waits));
    else if (apb_pslverr !== 1'b0)
      report($sformatf("%s of 0x%03h: apb_pslverr %b", kind, address, apb_pslverr));
    else if (!write && apb_prdata !== expected)
      report($sformatf("read of 0x%03h: %h, expected %h", address, apb_prdata, expected));
    else
      $display("%0.3f ns: %s of 0x%03h done after %0d wait states, data %h", $realtime, kind, address,
               waits, write ? data : apb_prdata);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = 32'h0;
  endtask

  initial begin
    $display("four-state: every flop starts unknown, both resets low for %0.1f ns", RESET_NS);

    // Release both resets after the minimum length
    #(RESET_NS);
    apb_rst_n = 1'b1;
    rst_n = 1'b1;
    apb_released = 1'b1;
    core_released = 1'b1;
    $display("%0.3f ns: resets released", $realtime);

    // Read and write a few registers once the bridge has settled
    repeat (8) @(posedge apb_clk);
    apb_access(1'b0, ADDR_ID, 32'h0, ID_VALUE);
    apb_access(1'b0, ADDR_STATUS, 32'h0, 32'h0000_0200);
    apb_access(1'b0, ADDR_SUBBAND_2, 32'h0, SUBBAND_RESET);
    apb_access(1'b1, ADDR_CTRL, 32'h1, 32'h0);
    apb_access(1'b0, ADDR_CTRL, 32'h0, 32'h1);
    apb_access(1'b0, ADDR_VECTOR_COUNT, 32'h0, 32'h0);
    if (est_tready !== 1'b1) report($sformatf("est_tready %b with CTRL.ENABLE set and the buffer empty", est_tready));

    // Let both clocks run idle
    while (apb_edges < APB_CYCLES) begin
      @(negedge apb_clk);
      if (apb_edges % 100 == 0) $display("%0.3f ns: %0d apb_clk and %0d clk edges checked, %0d errors", $realtime, apb_edges,
                                         core_edges, errors);
    end

    if (core_edges == 0 || apb_edges == 0 || accesses == 0) report("nothing was sampled");
    $display("%0d clk edges and %0d apb_clk edges checked, %0d APB accesses, %0d errors", core_edges, apb_edges, accesses,
             errors);
    if (errors == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL");
    $finish(0);
  end

endmodule
