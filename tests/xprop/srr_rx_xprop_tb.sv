// Four-state reset test: no control output of srr_rx is unknown once both resets have acted.
`timescale 1ns / 1ps
module srr_rx_xprop_tb;

  localparam real CORE_HALF   = 7.299 / 2;
  localparam real RING_HALF   = 25.0;
  localparam real RING_OFFSET = 13.1;        // ring_clk is asynchronous, so no edge lines up with core_clk
  localparam int  RESET_EDGES = 6;           // ring_clk edges with both resets asserted
  localparam int  SETTLE      = 2;           // edges that the reset synchronizers take
  localparam int  RUN_CYCLES  = 400;         // core_clk cycles after the release

  // DUT
  logic        core_clk;
  logic        core_rst_n;
  logic [47:0] smp_data;
  logic        smp_valid;
  logic [31:0] ks_data;
  logic        ks_valid;
  logic        ks_ready;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_ready;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_si;
  logic        ring_shift;
  logic        ring_capture;
  logic        ring_update;
  logic        ring_so;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  srr_rx dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .ks_data      (ks_data),
    .ks_valid     (ks_valid),
    .ks_ready     (ks_ready),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_si      (ring_si),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_so      (ring_so),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = !core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET);
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  // IDLE INPUTS
  // Data buses stay unknown throughout, because no control output may depend on them while their
  // valid is low.
  initial begin
    smp_data     = 'x;
    ks_data      = 'x;
    ring_si      = 1'bx;
    scan_in      = 'x;
    smp_valid    = 1'b0;
    ks_valid     = 1'b0;
    res_ready    = 1'b0;
    ring_shift   = 1'b0;
    ring_capture = 1'b0;
    ring_update  = 1'b0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    core_rst_n   = 1'b0;
    ring_rst_n   = 1'b0;
  end

  // CHECK
  logic checking = 1'b0;
  int   cycles   = 0;
  int   unknown  = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      cycles++;
      // Tested by a reduction, because Icarus's $isunknown calls a known concatenation unknown
      if ((^{ks_ready, res_valid, ring_so, scan_out}) === 1'bx) begin
        unknown++;
        if (unknown <= 10) begin
          $display("unknown at %0.3f ns: ks_ready %b res_valid %b ring_so %b scan_out %b",
                   $realtime, ks_ready, res_valid, ring_so, scan_out);
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    repeat (SETTLE) @(posedge ring_clk);
    checking = 1'b1;
    repeat (RESET_EDGES - SETTLE) @(posedge ring_clk);

    #3.0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);

    @(negedge core_clk);
    #0.1;
    if (unknown > 0) begin
      $display("XPROP FAIL: a control output was unknown in %0d of %0d core cycles", unknown, cycles);
    end else begin
      $display("XPROP PASS: ks_ready, res_valid, ring_so and scan_out known in all %0d core cycles", cycles);
    end
    $finish;
  end

endmodule
