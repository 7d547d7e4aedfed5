// =============================================================================
// reset_skew_apb_top.sv : register handshake under reset skew
// =============================================================================

`timescale 1ns/1ps

module reset_skew_apb_top;

  import reset_skew_pkg::*;

  // clk's 8.333 ns in whole picoseconds
  localparam int  CLK_PERIOD_PS  = 8333;
  localparam int  PCLK_PERIOD_PS = 20000;
  localparam real CLK_HIGH       = 4.167;
  localparam real CLK_LOW        = 4.166;
  localparam real PCLK_HALF      = 10.0;
  localparam real STOP_TIME      = 40.0;
  localparam real DRIVE_DELAY    = 4.0;
  localparam int  READY_LIMIT    = 200;

  // pclk start behind clk at each point, in ns
  localparam real PHASES [3] = '{0.9, 4.6, 15.3};

  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [31:0] CTRL_BEFORE  = 32'h0000_0001;
  localparam logic [31:0] CTRL_WRITTEN = 32'h0000_0043;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  bit   clk_on  = 1'b0;
  bit   pclk_on = 1'b0;
  logic rst_n;
  logic presetn;

  // Both clocks stop between points and restart at the same phase, so that
  // every point repeats the reference pass's edges until its reset falls.
  always begin
    wait (clk_on);
    clk = 1'b1;
    #(CLK_HIGH);
    clk = 1'b0;
    #(CLK_LOW);
  end

  always begin
    wait (pclk_on);
    pclk = 1'b1;
    #(PCLK_HALF);
    pclk = 1'b0;
    #(PCLK_HALF);
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [11:0] paddr   = '0;
  logic [31:0] pwdata  = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        core_request;
  logic [3:0]  core_address;
  logic        core_write;
  logic [31:0] core_write_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;
  logic        core_error;
  logic        core_reset_shown;

  logic        writer_en;
  logic        dispatch_en;
  logic [3:0]  det_share;
  logic        head_load;
  logic [30:0] head_load_value;

  logic        apb_rst_n;
  logic        core_rst_n;

  // Reset skew paths
  // Transport delays stand for the reset tree, clear-to-output delay and the
  // logic between. rst_n reaches the core's synchronizer before the register
  // side's core reset input, and the register side's address and write reach
  // the core after its write data. request and acknowledge are not delayed,
  // because each enters a synchronizer whose edges the sweep crosses anyway.
  localparam real EARLY = 0.1;
  localparam real LATE  = 1.0;

  logic        rst_n_to_core      = 1'b0;
  logic        rst_n_to_regs      = 1'b0;
  logic [3:0]  address_to_core    = '0;
  logic        write_to_core      = 1'b0;
  logic [31:0] write_data_to_core = '0;

  always @(rst_n)           rst_n_to_core      <= #(EARLY) rst_n;
  always @(rst_n)           rst_n_to_regs      <= #(LATE)  rst_n;
  always @(core_address)    address_to_core    <= #(LATE)  core_address;
  always @(core_write)      write_to_core      <= #(LATE)  core_write;
  always @(core_write_data) write_data_to_core <= #(EARLY) core_write_data;

  sic_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_to_core),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  sic_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (1'b0),
    .rst_n_out (apb_rst_n)
  );

  sic_regs u_regs (
    .pclk             (pclk),
    .presetn          (apb_rst_n),
    .core_rst_n       (rst_n_to_regs),
`ifdef REGS_TEST_MODE
    .test_mode        (1'b0),
`endif
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .core_request     (core_request),
    .core_address     (core_address),
    .core_write       (core_write),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
`ifdef REGS_RESET_SHOWN
    .core_reset_shown (core_reset_shown),
`endif
    .core_error       (core_error)
  );

  sic_csr #(
    .LANES (4)
  ) u_csr (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request         (core_request),
    .address         (address_to_core),
    .write           (write_to_core),
    .write_data      (write_data_to_core),
    .acknowledge     (core_acknowledge),
    .read_data       (core_read_data),
    .error           (core_error),
`ifdef CSR_RESET_SHOWN
    .reset_shown     (core_reset_shown),
`endif
    .writer_en       (writer_en),
    .dispatch_en     (dispatch_en),
    .det_share       (det_share),
    .head_load       (head_load),
    .head_load_value (head_load_value),
    .head            (31'd0),
    .fill            (13'd0),
    .writer_idle     (1'b1),
    .lane_busy       (4'd0),
    .owned           (64'd0),
    .done_valid      (1'b0),
    .skip_count      (4'd0),
    .drop_pulse      (1'b0)
  );

  // ===========================================================================
  // Sampling edges
  // ===========================================================================

  logic [31:0] core_ctrl;
  realtime     ctrl_written_at;
  realtime     ready_at;

  assign core_ctrl = {24'd0, det_share, 2'd0, dispatch_en, writer_en};

  // E: CTRL takes the written value
  always @(core_ctrl) begin
    if (core_ctrl === CTRL_WRITTEN)
      ctrl_written_at = $realtime;
  end

  // F: pready rises
  always @(posedge pready) begin
    ready_at = $realtime;
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  typedef struct {
    bit          done;
    logic [31:0] data;
    logic        error;
  } apb_result_t;

  // Drops psel and penable at once when presetn falls, as a bus reset would
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output apb_result_t result);
    result = '{done: 1'b0, data: 'x, error: 'x};
    fork
      begin
        fork
          begin
            @(posedge pclk);
            #(DRIVE_DELAY);
            psel    = 1'b1;
            penable = 1'b0;
            pwrite  = write;
            paddr   = address;
            pwdata  = data;
            @(posedge pclk);
            #(DRIVE_DELAY);
            penable = 1'b1;
            for (int cycle = 0; cycle < READY_LIMIT && !result.done; cycle++) begin
              @(posedge pclk);
              if (pready === 1'b1) begin
                result.done  = 1'b1;
                result.data  = prdata;
                result.error = pslverr;
              end
            end
          end
          @(negedge presetn);
        join_any
        disable fork;
      end
    join
    psel    = 1'b0;
    penable = 1'b0;

    // The idle bus carries no defined value, so that a register that takes
    // it outside a setup phase is seen
    pwrite  = 1'bx;
    paddr   = 'x;
    pwdata  = 'x;
  endtask

  // ===========================================================================
  // Points
  // ===========================================================================

  realtime point_start;
  realtime access_edge;
  realtime finish_edge;
  bit      reset_done;

  // Restart under both resets
  task automatic start_point(input real phase);
    psel    = 1'b0;
    penable = 1'b0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    clk_on  = 1'b0;
    pclk_on = 1'b0;
    #(STOP_TIME);

    point_start = $realtime;
    clk_on      = 1'b1;
    #(phase);
    pclk_on = 1'b1;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
  endtask

  task automatic pulse_presetn(input realtime at);
    #(at - $realtime);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    reset_done = 1'b1;
  endtask

  task automatic pulse_rst_n(input realtime at);
    #(at - $realtime);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    reset_done = 1'b1;
  endtask

  // Case 1: presetn cuts a CTRL write. The reference pass has no reset and
  // finds E.
  task automatic ctrl_write_point(input real phase, input bit reference, input int offset,
                                  output string outcome, output logic [31:0] ctrl_after);
    apb_result_t result;
    realtime     reset_at;
    bit          write_answered;

    outcome    = "";
    ctrl_after = 'x;
    start_point(phase);

    // CTRL before
    apb_transfer(1'b1, CTRL_ADDRESS, CTRL_BEFORE, result);
    if (!result.done || result.error !== 1'b0 || core_ctrl !== CTRL_BEFORE) begin
      outcome = $sformatf("CTRL 0x%08h before the cut write", core_ctrl);
      return;
    end

    // Write cut by presetn
    ctrl_written_at = -1.0;
    reset_done      = reference;
    if (!reference) begin
      reset_at = point_start + access_edge + offset / 1000.0;
      if (reset_at < $realtime) begin
        outcome = "reset falls before the write starts";
        return;
      end
      fork
        pulse_presetn(reset_at);
      join_none
    end
    apb_transfer(1'b1, CTRL_ADDRESS, CTRL_WRITTEN, result);
    write_answered = result.done && result.error === 1'b0;
    wait (reset_done);

    if (reference) begin
      if (!result.done || result.error !== 1'b0 || ctrl_written_at < 0.0) begin
        outcome = $sformatf("reference write: pready %b pslverr %b, CTRL 0x%08h", result.done, result.error, core_ctrl);
        return;
      end
      access_edge = ctrl_written_at - point_start;
    end

    // Read in the first cycle after reset
    apb_transfer(1'b0, CTRL_ADDRESS, 32'd0, result);
    ctrl_after = core_ctrl;
    if (!result.done) begin
      outcome = $sformatf("CTRL 0x%08h, read after the reset not answered", ctrl_after);
    end else if (ctrl_after !== CTRL_WRITTEN && (reference || ctrl_after !== CTRL_BEFORE)) begin
      outcome = $sformatf("CTRL 0x%08h", ctrl_after);
    end else if (ctrl_after !== CTRL_WRITTEN && write_answered) begin
      outcome = $sformatf("CTRL 0x%08h after the write was answered", ctrl_after);
    end else if (result.error !== 1'b0 || result.data !== ctrl_after) begin
      outcome = $sformatf("CTRL 0x%08h read as 0x%08h pslverr %b", ctrl_after, result.data, result.error);
    end
  endtask

  // Case 2: rst_n cuts a CTRL read in its last cycle. The reference pass has
  // no reset and finds F.
  task automatic read_point(input real phase, input bit reference, input int offset,
                            output string outcome, output bit refused);
    apb_result_t result;
    realtime     reset_at;

    outcome = "";
    refused = 1'b0;
    start_point(phase);

    // CTRL before
    apb_transfer(1'b1, CTRL_ADDRESS, CTRL_WRITTEN, result);
    if (!result.done || result.error !== 1'b0 || core_ctrl !== CTRL_WRITTEN) begin
      outcome = $sformatf("CTRL 0x%08h before the cut read", core_ctrl);
      return;
    end

    // Read cut by rst_n
    ready_at   = -1.0;
    reset_done = reference;
    if (!reference) begin
      reset_at = point_start + finish_edge + offset / 1000.0;
      if (reset_at < $realtime) begin
        outcome = "reset falls before the read starts";
        return;
      end
      fork
        pulse_rst_n(reset_at);
      join_none
    end
    apb_transfer(1'b0, CTRL_ADDRESS, 32'd0, result);
    wait (reset_done);

    if (reference) begin
      if (!result.done || result.error !== 1'b0 || result.data !== CTRL_WRITTEN || ready_at < 0.0) begin
        outcome = $sformatf("reference read: pready %b prdata 0x%08h pslverr %b", result.done, result.data, result.error);
        return;
      end
      finish_edge = ready_at - point_start;
    end

    // Error, or the value read before the reset
    if (!result.done) begin
      outcome = "no pready";
    end else if (result.error === 1'b1 && !reference) begin
      refused = 1'b1;
    end else if (result.error !== 1'b0 || result.data !== CTRL_WRITTEN) begin
      outcome = $sformatf("prdata 0x%08h pslverr %b", result.data, result.error);
    end else if (!reference && offset < -2 * PCLK_PERIOD_PS) begin
      // By F, the third pclk edge after the fall, the handshake sees the reset
      outcome = $sformatf("prdata 0x%08h without pslverr, rst_n fell %0.1f ns before F", result.data, -offset / 1000.0);
    end
  endtask

  // ===========================================================================
  // Sweeps
  // ===========================================================================

  int offsets [$];

  task automatic sweep_ctrl_write();
    verdict      sweep = new("apb_reset_ctrl_write", "E");
    string       outcome;
    logic [31:0] ctrl_after;
    int          written = 0;
    int          kept    = 0;

    sweep_offsets(offsets, -60000, CLK_PERIOD_PS);
    foreach (PHASES[p]) begin
      ctrl_write_point(PHASES[p], 1'b1, 0, outcome, ctrl_after);
      if (outcome != "") begin
        sweep.problem($sformatf("phase %0.1f ns %s", PHASES[p], outcome));
        continue;
      end
      $display("phase %0.1f ns: E at %0.3f ns into the point", PHASES[p], access_edge);

      foreach (offsets[i]) begin
        ctrl_write_point(PHASES[p], 1'b0, offsets[i], outcome, ctrl_after);
        if (outcome == "") begin
          sweep.pass();
          if (ctrl_after === CTRL_WRITTEN)
            written++;
          else
            kept++;
        end else begin
          sweep.fail(offsets[i], outcome);
          $display("phase %0.1f ns, %s: %s", PHASES[p], offset_text("E", offsets[i]), outcome);
        end
      end
    end

    if (!sweep.report($sformatf("CTRL 0x%08h at %0d and 0x%08h at %0d", CTRL_WRITTEN, written, CTRL_BEFORE, kept)))
      $error("CTRL write cut by presetn");
  endtask

  task automatic sweep_read();
    verdict sweep = new("core_reset_read", "F");
    string  outcome;
    bit     refused;
    int     errors = 0;
    int     values = 0;

    sweep_offsets(offsets, -100000, PCLK_PERIOD_PS);
    foreach (PHASES[p]) begin
      read_point(PHASES[p], 1'b1, 0, outcome, refused);
      if (outcome != "") begin
        sweep.problem($sformatf("phase %0.1f ns %s", PHASES[p], outcome));
        continue;
      end
      $display("phase %0.1f ns: F at %0.3f ns into the point", PHASES[p], finish_edge);

      foreach (offsets[i]) begin
        read_point(PHASES[p], 1'b0, offsets[i], outcome, refused);
        if (outcome == "") begin
          sweep.pass();
          if (refused)
            errors++;
          else
            values++;
        end else begin
          sweep.fail(offsets[i], outcome);
          $display("phase %0.1f ns, %s: %s", PHASES[p], offset_text("F", offsets[i]), outcome);
        end
      end
    end

    if (!sweep.report($sformatf("pslverr at %0d, prdata 0x%08h at %0d", errors, CTRL_WRITTEN, values)))
      $error("CTRL read cut by rst_n");
  endtask

  initial begin
    string case_name;

    // Resets fall from X after time 0, so that every process sees the edge
    #(1.0);

    if (!$value$plusargs("case=%s", case_name))
      case_name = "";

    case (case_name)
      "apb_reset_ctrl_write" : sweep_ctrl_write();
      "core_reset_read"      : sweep_read();
      default: begin
        $display("RESET SKEW FAIL: %s, no such case", case_name);
        $error("unknown case");
      end
    endcase
    $finish;
  end

endmodule
