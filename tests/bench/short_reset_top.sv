// =============================================================================
// short_reset_top.sv : register accesses cut by short core resets
// =============================================================================

`timescale 1ns/1ps

module short_reset_top;

  // clk's 8.333 ns in whole picoseconds
  localparam int  CLK_PERIOD_PS = 8333;
  localparam real CLK_HIGH      = 4.167;
  localparam real CLK_LOW       = 4.166;
  localparam real PCLK_HALF     = 10.0;
  localparam real STOP_TIME     = 40.0;
  localparam real DRIVE_DELAY   = 4.0;
  localparam int  READY_LIMIT   = 64;
  localparam int  STATUS_LIMIT  = 32;

  // pclk start behind clk at each point, in ns
  localparam real PHASES [3] = '{0.9, 4.6, 15.3};

  // rst_n falls half a nanosecond past each eighth of a pclk period over the
  // first four periods from the setup edge, so that no fall meets a pclk edge
  // of the zero-delay simulation.
  localparam int FALLS         = 32;
  localparam int FIRST_FALL_PS = 500;
  localparam int FALL_STEP_PS  = 2500;

  // Longest core reset in clk periods
  localparam int LONGEST_RESET = 5;

  localparam logic [11:0] CTRL_ADDRESS   = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] HEAD_ADDRESS   = 12'h00C;

  localparam logic [31:0] CTRL_BEFORE  = 32'h0000_00F3;
  localparam logic [31:0] CTRL_WRITTEN = 32'h0000_0042;
  localparam logic [31:0] HEAD_WRITTEN = 32'h0000_0123;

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
  // every point repeats the same edges until its reset falls.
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
  logic [30:0] head;

  logic        apb_rst_n;
  logic        core_rst_n;

  // Resets as the top level synchronizes them
  sic_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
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
    .core_rst_n       (rst_n),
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
    .address         (core_address),
    .write           (core_write),
    .write_data      (core_write_data),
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
    .head            (head),
    .fill            (13'd0),
    .writer_idle     (1'b1),
    .lane_busy       (4'd0),
    .owned           (64'd0),
    .done_valid      (1'b0),
    .skip_count      (4'd0),
    .drop_pulse      (1'b0)
  );

  // Sample writer's head
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head <= '0;
    end else if (head_load) begin
      head <= head_load_value;
    end
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  typedef struct {
    bit          done;
    logic [31:0] data;
    logic        error;
  } apb_result_t;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output apb_result_t result);
    result = '{done: 1'b0, data: 'x, error: 'x};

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

  typedef enum int {CTRL_WRITE, CTRL_READ, HEAD_WRITE} access_t;

  function automatic string access_name(input access_t access);
    case (access)
      CTRL_WRITE : return "CTRL write";
      CTRL_READ  : return "CTRL read";
      default    : return "HEAD write";
    endcase
  endfunction

  // Restart under both resets
  task automatic start_point(input real phase);
    psel    = 1'b0;
    penable = 1'b0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    clk_on  = 1'b0;
    pclk_on = 1'b0;
    #(STOP_TIME);

    clk_on = 1'b1;
    #(phase);
    pclk_on = 1'b1;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
  endtask

  // P0 is the pclk edge that samples the setup phase
  task automatic pulse_rst_n(input int fall, input int width);
    @(posedge pclk iff (psel === 1'b1 && penable === 1'b0));
    #(fall / 1000.0);
    rst_n = 1'b0;
    #(width * CLK_PERIOD_PS / 1000.0);
    rst_n = 1'b1;
  endtask

  // Register read after the reset, empty when it reads zero
  function automatic string register_text(input string name, input apb_result_t result);
    if (!result.done)
      return $sformatf("%s read without pready", name);
    if (result.error !== 1'b0)
      return $sformatf("%s 0x%08h read with pslverr %b", name, result.data, result.error);
    if (result.data !== 32'd0)
      return $sformatf("%s 0x%08h", name, result.data);
    return "";
  endfunction

  // Returns an empty text on a pass, or what failed
  task automatic run_point(input access_t access, input real phase, input int width, input int fall,
                           output string failure, output bit refused);
    apb_result_t result;
    apb_result_t status;
    apb_result_t ctrl_after;
    apb_result_t head_after;
    string       access_text;
    string       after_text;
    bit          access_failed;
    bit          core_running;
    int          reads;

    failure = "";
    refused = 1'b0;
    start_point(phase);

    // CTRL before
    if (access == CTRL_READ) begin
      apb_transfer(1'b1, CTRL_ADDRESS, CTRL_BEFORE, result);
      if (!result.done || result.error !== 1'b0) begin
        failure = $sformatf("CTRL not set before the reset, pready %b pslverr %b", result.done, result.error);
        return;
      end
    end

    // Access cut by rst_n
    fork
      case (access)
        CTRL_WRITE : apb_transfer(1'b1, CTRL_ADDRESS, CTRL_WRITTEN, result);
        CTRL_READ  : apb_transfer(1'b0, CTRL_ADDRESS, 32'd0, result);
        default    : apb_transfer(1'b1, HEAD_ADDRESS, HEAD_WRITTEN, result);
      endcase
      pulse_rst_n(fall, width);
    join

    // Outcome of the access
    refused = result.done && result.error === 1'b1;
    if (!result.done)
      access_text = $sformatf("no pready in %0d pclk cycles", READY_LIMIT);
    else if (access == CTRL_READ || result.data !== 32'd0)
      access_text = $sformatf("pslverr %b prdata 0x%08h", result.error, result.data);
    else
      access_text = $sformatf("pslverr %b", result.error);

    access_failed = !result.done;
    if (result.error !== 1'b0 && result.error !== 1'b1)
      access_failed = 1'b1;
    if (refused && result.data !== 32'd0)
      access_failed = 1'b1;
    if (result.error === 1'b0 && access == CTRL_READ && result.data !== CTRL_BEFORE)
      access_failed = 1'b1;

    // Core out of reset
    reads = 0;
    do begin
      apb_transfer(1'b0, STATUS_ADDRESS, 32'd0, status);
      reads++;
      core_running = status.done && status.error === 1'b0 && status.data[0] === 1'b0;
    end while (!core_running && reads < STATUS_LIMIT);

    // Registers after the reset
    after_text = "";
    if (core_running) begin
      string ctrl_text;
      string head_text;

      apb_transfer(1'b0, CTRL_ADDRESS, 32'd0, ctrl_after);
      apb_transfer(1'b0, HEAD_ADDRESS, 32'd0, head_after);
      ctrl_text = register_text("CTRL", ctrl_after);
      head_text = register_text("HEAD", head_after);
      if (ctrl_text != "")
        after_text = {after_text, " ", ctrl_text};
      if (head_text != "")
        after_text = {after_text, " ", head_text};
    end else begin
      after_text = $sformatf(", STATUS 0x%08h pready %b pslverr %b after %0d reads", status.data, status.done,
                             status.error, reads);
    end

    if (access_failed || after_text != "")
      failure = {access_text, after_text};
  endtask

  // ===========================================================================
  // Sweep
  // ===========================================================================

  initial begin
    int points;
    int failures;

    // Resets fall from X after time 0, so that every process sees the edge
    #(1.0);

    points   = 0;
    failures = 0;
    for (int access = CTRL_WRITE; access <= HEAD_WRITE; access++) begin
      int refusals;
      int answers;

      refusals = 0;
      answers  = 0;

      foreach (PHASES[p]) begin
        for (int width = 1; width <= LONGEST_RESET; width++) begin
          for (int step = 0; step < FALLS; step++) begin
            int    fall;
            string failure;
            bit    refused;

            fall = FIRST_FALL_PS + step * FALL_STEP_PS;
            run_point(access_t'(access), PHASES[p], width, fall, failure, refused);
            points++;

            if (failure != "") begin
              failures++;
              $display("SHORT RESET FAIL: %s, phase %0.1f ns, fall P0+%0.1f ns, width %0d clk, %s",
                       access_name(access_t'(access)), PHASES[p], fall / 1000.0, width, failure);
            end else if (refused) begin
              refusals++;
            end else begin
              answers++;
            end
          end
        end
      end

      $display("%s: passed with pslverr at %0d points and without at %0d", access_name(access_t'(access)),
               refusals, answers);
    end

    if (failures == 0) begin
      $display("SHORT RESET PASS: %0d points", points);
    end else begin
      $display("SHORT RESET FAIL: %0d of %0d points", failures, points);
      $error("accesses cut by short core resets");
    end
    $finish;
  end

endmodule
