// Scan shift testbench

`timescale 1ps/1ps

module scan_shift_tb;

  localparam CHAINS = 8;
  localparam PATTERN_LENGTH = 48;
  localparam CORE_PERIOD = 10000;
  localparam APB_PERIOD = 10000;
  localparam LONGER_PERIOD = CORE_PERIOD > APB_PERIOD ? CORE_PERIOD : APB_PERIOD;
  localparam REPORTED_ERRORS = 4;

  // Shift 0011 eight times, then a single one among zeros, so that a chain
  // one stage short or long misplaces the one
  function pattern_bit(input integer index);
    begin
      if (index < 32)
        pattern_bit = (index % 4) >= 2;
      else
        pattern_bit = index == 40;
    end
  endfunction

  reg clk = 1'b0;
  reg apb_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  always #(CORE_PERIOD / 2) clk = ~clk;

  // Start the APB clock a quarter period late, as it is asynchronous to clk
  initial begin
    #(APB_PERIOD / 4);
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  pasodoble_sca dut (
    .clk(clk),
    .rst_n(1'b1),
    .apb_clk(apb_clk),
    .apb_rst_n(1'b1),
    .est_tvalid(1'b0),
    .est_tready(),
    .est_tdata(192'd0),
    .est_tuser(9'd0),
    .est_tlast(1'b0),
    .slot_strobe(1'b0),
    .cov_tvalid(),
    .cov_tready(1'b0),
    .cov_tdata(),
    .cov_tuser(),
    .cov_tlast(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  reg [CHAINS-1:0] finished = {CHAINS{1'b0}};
  integer failed = 0;

  genvar chain;
  generate
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin : g_chain
      integer length;
      integer inverted;
      integer on_apb_clock;
      integer edges = 0;
      integer errors = 0;
      integer offset;
      reg expected;
      wire shift_clock = on_apb_clock ? apb_clk : clk;

      // Read the chain's length, inversion and clock from the trace
      initial begin
        if (!$value$plusargs($sformatf("length%0d=%%d", chain), length))
          length = 0;
        if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted))
          inverted = 0;
        if (!$value$plusargs($sformatf("apb%0d=%%d", chain), on_apb_clock))
          on_apb_clock = 0;
        if (length == 0) begin
          $display("scan_shift_tb: chain %0d not simulated", chain);
          finished[chain] = 1'b1;
        end
      end

      always @(posedge shift_clock)
        edges <= edges + 1;

      // Compare scan_out and apply the next scan_in bit between rising edges
      always @(negedge shift_clock) begin
        if (length > 0 && !finished[chain]) begin
          offset = edges - length;
          if (offset >= 0 && offset < PATTERN_LENGTH) begin
            expected = pattern_bit(offset) ^ inverted[0];
            if (scan_out[chain] !== expected) begin
              errors = errors + 1;
              if (errors <= REPORTED_ERRORS)
                $display("scan_shift_tb: chain %0d edge %0d scan_out %b, expected %b",
                         chain, edges, scan_out[chain], expected);
            end
          end
          scan_in[chain] <= edges < PATTERN_LENGTH ? pattern_bit(edges) : 1'b0;
          if (offset == PATTERN_LENGTH) begin
            if (errors == 0)
              $display("scan_shift_tb: chain %0d PASS length %0d inverted %0d after %0d edges",
                       chain, length, inverted, edges);
            else begin
              $display("scan_shift_tb: chain %0d FAIL length %0d inverted %0d, %0d of %0d bits wrong",
                       chain, length, inverted, errors, PATTERN_LENGTH);
              failed = failed + 1;
            end
            finished[chain] = 1'b1;
            $fflush;
          end
        end
      end
    end
  endgenerate

  // Report progress on the core clock
  integer core_edges = 0;
  always @(posedge clk) begin
    core_edges = core_edges + 1;
    if (core_edges % 500 == 0) begin
      $display("scan_shift_tb: %0d core clock edges at %0t ps", core_edges, $time);
      $fflush;
    end
  end

  // Stop when every chain is done, or at the watchdog
  integer watchdog_edges;
  initial begin
    if (!$value$plusargs("watchdog=%d", watchdog_edges))
      watchdog_edges = 100000;
    fork
      begin
        wait (&finished);
        $display("scan_shift_tb: finished, %0d chains failed", failed);
      end
      begin
        #(watchdog_edges * LONGER_PERIOD);
        $display("scan_shift_tb: watchdog after %0d edges, chains done %b", watchdog_edges, finished);
      end
    join_any
    $finish;
  end

endmodule
