// =============================================================================
// reset_xcheck_top.sv : control outputs known after reset from an all-X start
// =============================================================================

`timescale 1ns/1ps

`ifndef XCHECK_DUT
`define XCHECK_DUT batangas_sic
`endif

module reset_xcheck_top;

  localparam real CLK_PERIOD  = 8.333;
  localparam real PCLK_PERIOD = 20.0;
  localparam int  RESET_CYCLES   = 8;
  localparam int  SETTLE_CYCLES  = 8;
  localparam int  CHECKED_CYCLES = 64;

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n;
  logic presetn;

  // Both resets fall from X at time 0, ahead of the first clock edges
  initial begin
    rst_n   = 1'b0;
    presetn = 1'b0;
  end

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Valid, select and test inputs are low, and every data input stays X
  logic        desc_ready;
  logic        det_req_ready;
  logic        det_rsp_valid;
  logic [63:0] det_rsp_data;
  logic        det_rsp_miss;
  logic [12:0] det_head;
  logic        done_valid;
  logic [5:0]  done_slot;
  logic        done_flags;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [7:0]  scan_out;

  `XCHECK_DUT dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .smp_valid     (1'b0),
    .smp_data      ('x),
    .desc_valid    (1'b0),
    .desc_ready    (desc_ready),
    .desc_addr     ('x),
    .desc_data     ('x),
    .det_req_valid (1'b0),
    .det_req_ready (det_req_ready),
    .det_req_addr  ('x),
    .det_rsp_valid (det_rsp_valid),
    .det_rsp_ready (1'b0),
    .det_rsp_data  (det_rsp_data),
    .det_rsp_miss  (det_rsp_miss),
    .det_head      (det_head),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .done_flags    (done_flags),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'bx),
    .paddr         ('x),
    .pwdata        ('x),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------

  int unknown = 0;
  int unknown_by_name [string];

  task automatic expect_known(input string name, input logic [63:0] value, input int cycle);
    if ($isunknown(value)) begin
      unknown++;
      unknown_by_name[name]++;
      if (unknown_by_name[name] == 1)
        $display("XCHECK cycle %0d: %s is %0b", cycle, name, value);
    end
  endtask

  // Known and 0
  task automatic expect_low(input string name, input logic [63:0] value, input int cycle);
    if (value !== '0) begin
      unknown++;
      unknown_by_name[name]++;
      if (unknown_by_name[name] == 1)
        $display("XCHECK cycle %0d: %s is %0b, expected 0", cycle, name, value);
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b1;
    @(posedge pclk);
    #(PCLK_PERIOD * 0.4);
    presetn = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge pclk);
    // Outside test every scan output is held low, in the RTL and in the
    // layout, whose scan outputs are each chain's end AND test_mode
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge clk);
      expect_known("desc_ready", 64'(desc_ready), cycle);
      expect_known("det_req_ready", 64'(det_req_ready), cycle);
      expect_known("det_rsp_valid", 64'(det_rsp_valid), cycle);
      expect_known("det_head", 64'(det_head), cycle);
      expect_known("done_valid", 64'(done_valid), cycle);
      expect_known("pready", 64'(pready), cycle);
      expect_known("pslverr", 64'(pslverr), cycle);
      expect_low("scan_out", 64'(scan_out), cycle);
    end

    if (unknown == 0) begin
      $display("XCHECK PASS: control outputs known and scan outputs 0 for %0d cycles after reset", CHECKED_CYCLES);
    end else begin
      foreach (unknown_by_name[name])
        $display("XCHECK %s unknown in %0d of %0d cycles", name, unknown_by_name[name], CHECKED_CYCLES);
      $display("XCHECK FAIL: %0d samples of unknown control outputs or scan outputs not 0", unknown);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
