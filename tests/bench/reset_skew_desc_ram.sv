// =============================================================================
// reset_skew_desc_ram.sv : descriptor SRAM with skewed pins, for tests
// =============================================================================

`timescale 1ns/1ps

module sic_desc_ram (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);

  // Reset skew paths
  // The core reset reaches addr within 0.1 ns, straight from the holding
  // register, and men and wen only after 1.0 ns, through the write and read
  // decisions. din keeps step with addr. The SRAM has no reset and stores
  // whatever has arrived by its clock edge.
  localparam real ADDRESS_DELAY = 0.1;
  localparam real ENABLE_DELAY  = 1.0;

  logic        men_late  = 1'b0;
  logic        wen_late  = 1'b0;
  logic [7:0]  addr_late = '0;
  logic [63:0] din_late  = '0;

  always @(men)  men_late  <= #(ENABLE_DELAY)  men;
  always @(wen)  wen_late  <= #(ENABLE_DELAY)  wen;
  always @(addr) addr_late <= #(ADDRESS_DELAY) addr;
  always @(din)  din_late  <= #(ADDRESS_DELAY) din;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men_late),
    .A_WEN       (wen_late),
    .A_REN       (~wen_late),
    .A_ADDR      (addr_late),
    .A_DIN       (din_late),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // ---------------------------------------------------------------------------
  // Testbench view
  // ---------------------------------------------------------------------------

  // Writes as the store asks for them, before the skew
  always @(posedge clk) begin
    if (men === 1'b1 && wen === 1'b1)
      reset_skew_store_top.note_write(addr);
  end

  always @(reset_skew_store_top.take_snapshot) begin
    reset_skew_store_top.memory_snapshot = u_sram.i_SRAM_1P_behavioral_bm_bist.memory;
    reset_skew_store_top.snapshots++;
  end

endmodule
