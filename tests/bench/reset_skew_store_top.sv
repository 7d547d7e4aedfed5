// =============================================================================
// reset_skew_store_top.sv : held descriptor write under core reset skew
// =============================================================================

`timescale 1ns/1ps

module reset_skew_store_top;

  import reset_skew_pkg::*;

  // clk's 8.333 ns in whole picoseconds
  localparam int  CLK_PERIOD_PS = 8333;
  localparam real CLK_HIGH      = 4.167;
  localparam real CLK_LOW       = 4.166;
  localparam int  READY_LIMIT   = 20;
  localparam int  STORE_LIMIT   = 20;
  localparam int  WORDS         = 256;

  // Slot 9 word 1. Each address made by clearing some of its bits is filled.
  localparam logic [7:0]  TARGET     = 8'h25;
  localparam logic [63:0] TARGET_NEW = 64'h0123_4567_89AB_CDEF;

  // Slots 0, 1 and 8 are armed by their word 3, written last. Slots 9 and 63
  // stay free.
  localparam int          FILLED_WORDS = 18;
  localparam logic [7:0]  FILLED [FILLED_WORDS] = '{
    8'h00, 8'h01, 8'h02, 8'h03,
    8'h04, 8'h05, 8'h06, 8'h07,
    8'h20, 8'h21, 8'h22, 8'h23,
    8'h24, 8'h25, 8'h26,
    8'hFC, 8'hFD, 8'hFE
  };

  function automatic logic [63:0] fill_value(input logic [7:0] address);
    return {8'hD0, address, 8'hD1, address, 8'hD2, address, 8'hD3, address};
  endfunction

  // ===========================================================================
  // Clock and reset
  // ===========================================================================

  logic clk = 1'b0;
  logic rst_n;

  always begin
    #(CLK_LOW);
    clk = 1'b1;
    #(CLK_HIGH);
    clk = 1'b0;
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [7:0]   desc_addr  = '0;
  logic [63:0]  desc_data  = '0;
  logic [3:0]   start;
  logic [5:0]   start_slot;
  logic [191:0] start_desc;
  logic [63:0]  owned;
  logic         active;

  // Nothing dispatches or frees a slot
  sic_desc_store #(
    .LANES (4)
  ) u_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_addr   (desc_addr),
    .desc_data   (desc_data),
    .dispatch_en (1'b0),
    .start       (start),
    .start_slot  (start_slot),
    .start_desc  (start_desc),
    .lane_busy   (4'd0),
    .free_valid  (1'b0),
    .free_slot   (6'd0),
    .owned       (owned),
    .active      (active)
  );

  // ===========================================================================
  // SRAM view
  // ===========================================================================

  // The test's sic_desc_ram reports each write that the store asks for and
  // copies the SRAM model's array here on take_snapshot
  event        take_snapshot;
  int          snapshots = 0;
  logic [63:0] memory_snapshot [WORDS];
  bit          watching  = 1'b0;
  realtime     target_written_at;

  function automatic void note_write(input logic [7:0] address);
    if (watching && address === TARGET && target_written_at < 0.0)
      target_written_at = $realtime;
  endfunction

  task automatic snapshot(output logic [63:0] memory [WORDS]);
    int count;

    count = snapshots;
    -> take_snapshot;
    wait (snapshots != count);
    memory = memory_snapshot;
  endtask

  // ===========================================================================
  // Descriptor port
  // ===========================================================================

  // Called after a falling clk edge. Gives up when the reset falls.
  task automatic put_word(input logic [7:0] address, input logic [63:0] data, output bit accepted);
    accepted   = 1'b0;
    desc_valid = 1'b1;
    desc_addr  = address;
    desc_data  = data;
    for (int cycle = 0; cycle < READY_LIMIT && !accepted; cycle++) begin
      @(posedge clk);
      if (rst_n !== 1'b1)
        break;
      accepted = desc_ready === 1'b1;
    end
    @(negedge clk);
    desc_valid = 1'b0;
  endtask

  // ===========================================================================
  // Points
  // ===========================================================================

  realtime point_start;
  realtime store_edge;
  bit      reset_done;

  task automatic pulse_rst_n(input realtime at);
    #(at - $realtime);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    reset_done = 1'b1;
  endtask

  // The reference pass has no reset and finds G, the clk edge at which the
  // SRAM is asked to store the held word
  task automatic held_write_point(input bit reference, input int offset, output string outcome,
                                  output bit stored);
    logic [63:0] memory_before [WORDS];
    logic [63:0] memory_after  [WORDS];
    bit          accepted;
    realtime     reset_at;
    int          wrong = 0;

    outcome = "";
    stored  = 1'b0;

    // Restore
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    point_start = $realtime;

    foreach (FILLED[i]) begin
      put_word(FILLED[i], fill_value(FILLED[i]), accepted);
      if (!accepted) begin
        outcome = $sformatf("fill word 0x%02h not taken", FILLED[i]);
        return;
      end
    end
    repeat (2) @(negedge clk);
    snapshot(memory_before);
    foreach (FILLED[i]) begin
      if (memory_before[FILLED[i]] !== fill_value(FILLED[i])) begin
        outcome = $sformatf("fill word 0x%02h holds 0x%016h", FILLED[i], memory_before[FILLED[i]]);
        return;
      end
    end

    // Held write cut by rst_n
    target_written_at = -1.0;
    watching          = 1'b1;
    reset_done        = reference;
    if (!reference) begin
      reset_at = point_start + store_edge + offset / 1000.0;
      if (reset_at < $realtime) begin
        outcome = "reset falls before the snapshot";
        return;
      end
      fork
        pulse_rst_n(reset_at);
      join_none
    end
    repeat (8) @(negedge clk);
    put_word(TARGET, TARGET_NEW, accepted);
    repeat (STORE_LIMIT) @(negedge clk);
    wait (reset_done);
    watching = 1'b0;

    if (reference) begin
      if (!accepted || target_written_at < 0.0) begin
        outcome = $sformatf("reference write: taken %b, never stored", accepted);
        return;
      end
      store_edge = target_written_at - point_start;
    end

    // Every word but the target unchanged
    repeat (4) @(negedge clk);
    snapshot(memory_after);
    for (int word = 0; word < WORDS; word++) begin
      if (memory_after[word] === memory_before[word])
        continue;
      if (word == TARGET && memory_after[word] === TARGET_NEW) begin
        stored = 1'b1;
        continue;
      end
      if (wrong == 0)
        outcome = $sformatf("word 0x%02h holds 0x%016h, was 0x%016h", word, memory_after[word], memory_before[word]);
      wrong++;
    end
    if (wrong > 1)
      outcome = $sformatf("%s, %0d words wrong", outcome, wrong);
    if (reference && !stored && outcome == "")
      outcome = $sformatf("reference write: word 0x%02h holds 0x%016h", TARGET, memory_after[TARGET]);
  endtask

  // ===========================================================================
  // Sweep
  // ===========================================================================

  task automatic sweep_held_write();
    verdict sweep = new("core_reset_held_write", "G");
    int     offsets [$];
    string  outcome;
    bit     stored;
    int     written = 0;
    int     kept    = 0;

    sweep_offsets(offsets, -60000, CLK_PERIOD_PS);
    held_write_point(1'b1, 0, outcome, stored);
    if (outcome != "") begin
      sweep.problem(outcome);
    end else begin
      $display("G at %0.3f ns into the point", store_edge);
      foreach (offsets[i]) begin
        held_write_point(1'b0, offsets[i], outcome, stored);
        if (outcome == "") begin
          sweep.pass();
          if (stored)
            written++;
          else
            kept++;
        end else begin
          sweep.fail(offsets[i], outcome);
          $display("%s: %s", offset_text("G", offsets[i]), outcome);
        end
      end
    end

    if (!sweep.report($sformatf("target new at %0d and old at %0d", written, kept)))
      $error("held descriptor write cut by rst_n");
  endtask

  // The reset falls from X after time 0, so that every process sees the edge
  initial begin
    #(1.0);
    rst_n = 1'b0;
    sweep_held_write();
    $finish;
  end

endmodule
