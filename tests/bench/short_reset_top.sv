// =============================================================================
// short_reset_top.sv : register accesses around short core resets
// =============================================================================

`timescale 1ns/1ps

module short_reset_top;

  // clk's 8.333 ns in whole picoseconds
  localparam int  CLK_PERIOD_PS  = 8333;
  localparam int  PCLK_PERIOD_PS = 20000;
  localparam real CLK_HIGH       = 4.167;
  localparam real CLK_LOW        = 4.166;
  localparam real PCLK_HALF      = 10.0;
  localparam real STOP_TIME      = 40.0;
  localparam real DRIVE_DELAY    = 4.0;
  localparam int  READY_LIMIT    = 64;
  localparam int  STATUS_LIMIT   = 32;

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

  // For the accesses after the reset, rst_n rises this far past a pclk edge
  // (E0), and the setup phase is sampled at each edge from E1 to
  // LAST_SETUP_EDGE. The core is in reset as the APB side sees it at E1 and
  // E2.
  localparam int RISES_PS [5]     = '{500, 5500, 10500, 15500, 19500};
  localparam int AFTER_WIDTHS [6] = '{1, 2, 3, 4, 5, 20};
  localparam int LAST_SETUP_EDGE  = 12;
  localparam int EDGES_IN_RESET   = 2;
  localparam int CLEARANCE_PS     = 100;

  // In both groups the core answers no access from the fall of rst_n until
  // the ninth pclk edge after its rise (Batangas-SIC Interface, section 2.1)
  localparam int FIRST_ACKNOWLEDGE_EDGE = 9;

  localparam logic [11:0] CTRL_ADDRESS   = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] HEAD_ADDRESS   = 12'h00C;

  localparam logic [31:0] CTRL_BEFORE  = 32'h0000_00F3;
  localparam logic [31:0] CTRL_WRITTEN = 32'h0000_0042;
  localparam logic [31:0] HEAD_BEFORE  = 32'h0000_0456;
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
  // pclk edges after rst_n rises
  // ===========================================================================

  // Edge n is the nth rising pclk edge after rst_n last rose
  int rise_edges = 0;
  int setup_edge = 0;

  always @(posedge rst_n) begin
    rise_edges = 0;
  end

  always @(posedge pclk) begin
    rise_edges++;
    if (psel === 1'b1 && penable === 1'b0)
      setup_edge = rise_edges;
  end

  // First acknowledge since rst_n fell
  // A rise counts as the last pclk edge at or before it, so one that comes
  // with E9 is allowed. A rise before the fall is the answer to an access
  // from before the reset, and is not recorded.
  bit acknowledge_rose     = 1'b0;
  bit acknowledge_in_reset = 1'b0;
  int acknowledge_edge     = 0;

  always @(negedge rst_n) begin
    acknowledge_rose     = 1'b0;
    acknowledge_in_reset = 1'b0;
  end

  always @(posedge core_acknowledge) begin
    if (!acknowledge_rose) begin
      acknowledge_rose     = 1'b1;
      acknowledge_in_reset = rst_n !== 1'b1;
      acknowledge_edge     = rise_edges;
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

  task automatic access_register(input access_t access, output apb_result_t result);
    case (access)
      CTRL_WRITE : apb_transfer(1'b1, CTRL_ADDRESS, CTRL_WRITTEN, result);
      CTRL_READ  : apb_transfer(1'b0, CTRL_ADDRESS, 32'd0, result);
      default    : apb_transfer(1'b1, HEAD_ADDRESS, HEAD_WRITTEN, result);
    endcase
  endtask

  // Time of the first rising clk edge of the point, in ps
  longint clk_start_ps;

  // Restart under both resets
  task automatic start_point(input real phase);
    psel    = 1'b0;
    penable = 1'b0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    clk_on  = 1'b0;
    pclk_on = 1'b0;
    #(STOP_TIME);

    clk_on       = 1'b1;
    clk_start_ps = longint'($realtime * 1000.0);
    #(phase);
    pclk_on = 1'b1;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
  endtask

  // Distance from a time to the nearest rising edge of a clock, in ps
  function automatic longint edge_distance(input longint time_ps, input longint first_edge_ps,
                                           input longint period_ps);
    longint offset;

    offset = (time_ps - first_edge_ps) % period_ps;
    return (offset < period_ps - offset) ? offset : period_ps - offset;
  endfunction

  // Outcome of the access, as text for a fail line
  function automatic string outcome_text(input access_t access, input apb_result_t result);
    if (!result.done)
      return $sformatf("no pready in %0d pclk cycles", READY_LIMIT);
    if (access == CTRL_READ || result.data !== 32'd0)
      return $sformatf("pslverr %b prdata 0x%08h", result.error, result.data);
    return $sformatf("pslverr %b", result.error);
  endfunction

  // Register read after the reset, empty when it reads the expected value
  function automatic string register_text(input string name, input apb_result_t result,
                                          input logic [31:0] expected);
    if (!result.done)
      return $sformatf("%s read without pready", name);
    if (result.error !== 1'b0)
      return $sformatf("%s 0x%08h read with pslverr %b", name, result.data, result.error);
    if (result.data !== expected)
      return $sformatf("%s 0x%08h", name, result.data);
    return "";
  endfunction

  // Waits for the core to leave reset and reads CTRL and HEAD. Returns an
  // empty text when both read the expected values, or what was read.
  task automatic check_registers(input logic [31:0] ctrl_expected, input logic [31:0] head_expected,
                                 output string text);
    apb_result_t status;
    apb_result_t ctrl_after;
    apb_result_t head_after;
    string       ctrl_text;
    string       head_text;
    bit          core_running;
    int          reads;

    // Core out of reset
    reads = 0;
    do begin
      apb_transfer(1'b0, STATUS_ADDRESS, 32'd0, status);
      reads++;
      core_running = status.done && status.error === 1'b0 && status.data[0] === 1'b0;
    end while (!core_running && reads < STATUS_LIMIT);

    if (!core_running) begin
      text = $sformatf(", STATUS 0x%08h pready %b pslverr %b after %0d reads", status.data, status.done,
                       status.error, reads);
      return;
    end

    // Registers after the reset
    apb_transfer(1'b0, CTRL_ADDRESS, 32'd0, ctrl_after);
    apb_transfer(1'b0, HEAD_ADDRESS, 32'd0, head_after);
    ctrl_text = register_text("CTRL", ctrl_after, ctrl_expected);
    head_text = register_text("HEAD", head_after, head_expected);

    text = "";
    if (ctrl_text != "")
      text = {text, " ", ctrl_text};
    if (head_text != "")
      text = {text, " ", head_text};
  endtask

  // Earliest acknowledge edge of a group, -1 before the first
  int earliest_acknowledge;

  // Waits for E9. Returns an empty text when core_acknowledge has not risen
  // since rst_n fell, or rose no earlier than E9, and otherwise when it rose.
  task automatic check_acknowledge(output string text);
    wait (rise_edges >= FIRST_ACKNOWLEDGE_EDGE);

    text = "";
    if (!acknowledge_rose)
      return;
    if (acknowledge_in_reset) begin
      text = ", core_acknowledge rises while rst_n is low";
      return;
    end

    if (earliest_acknowledge < 0 || acknowledge_edge < earliest_acknowledge)
      earliest_acknowledge = acknowledge_edge;
    if (acknowledge_edge < FIRST_ACKNOWLEDGE_EDGE)
      text = $sformatf(", core_acknowledge rises at E%0d", acknowledge_edge);
  endtask

  // ===========================================================================
  // Accesses cut by the reset
  // ===========================================================================

  // P0 is the pclk edge that samples the setup phase
  task automatic pulse_rst_n(input int fall, input int width);
    @(posedge pclk iff (psel === 1'b1 && penable === 1'b0));
    #(fall / 1000.0);
    rst_n = 1'b0;
    #(width * CLK_PERIOD_PS / 1000.0);
    rst_n = 1'b1;
  endtask

  // Returns an empty text on a pass, or what failed
  task automatic run_cut_point(input access_t access, input real phase, input int width, input int fall,
                               output string failure, output bit refused);
    apb_result_t result;
    string       after_text;
    string       acknowledge_text;
    bit          access_failed;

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
      access_register(access, result);
      pulse_rst_n(fall, width);
    join

    // Outcome of the access
    refused = result.done && result.error === 1'b1;

    access_failed = !result.done;
    if (result.error !== 1'b0 && result.error !== 1'b1)
      access_failed = 1'b1;
    if (refused && result.data !== 32'd0)
      access_failed = 1'b1;
    if (result.error === 1'b0 && access == CTRL_READ && result.data !== CTRL_BEFORE)
      access_failed = 1'b1;

    check_registers(32'd0, 32'd0, after_text);
    check_acknowledge(acknowledge_text);

    if (access_failed || after_text != "" || acknowledge_text != "")
      failure = {outcome_text(access, result), after_text, acknowledge_text};
  endtask

  // ===========================================================================
  // Accesses after the reset
  // ===========================================================================

  // The access's setup phase is sampled at pclk edge E<edge_number>, counted
  // from the rise of rst_n, which comes rise_ps after E0.
  task automatic run_after_point(input access_t access, input real phase, input int width, input int rise_ps,
                                 input int edge_number, output string failure, output bit refused);
    apb_result_t head_set;
    apb_result_t ctrl_set;
    apb_result_t ctrl_held;
    apb_result_t result;
    string       access_text;
    string       after_text;
    string       acknowledge_text;
    bit          in_reset;
    bit          access_failed;
    longint      rise_time_ps;
    int          lead;
    int          fall_ps;

    failure = "";
    refused = 1'b0;
    start_point(phase);

    // Registers before the reset
    // The CTRL read leaves CTRL_BEFORE in the core's held read data, which
    // is not reset, so that a read after the reset that returns it is seen.
    apb_transfer(1'b1, HEAD_ADDRESS, HEAD_BEFORE, head_set);
    apb_transfer(1'b1, CTRL_ADDRESS, CTRL_BEFORE, ctrl_set);
    apb_transfer(1'b0, CTRL_ADDRESS, 32'd0, ctrl_held);
    if (head_set.error !== 1'b0 || ctrl_set.error !== 1'b0 || ctrl_held.error !== 1'b0
        || ctrl_held.data !== CTRL_BEFORE) begin
      failure = $sformatf("registers not set before the reset, pslverr %b %b %b, CTRL 0x%08h", head_set.error,
                          ctrl_set.error, ctrl_held.error, ctrl_held.data);
      return;
    end

    // Reset, then the access
    // rst_n falls at least one pclk period after the idle edge, and E0 is
    // lead periods after it.
    @(posedge pclk);
    lead    = (width * CLK_PERIOD_PS - rise_ps + PCLK_PERIOD_PS - 1) / PCLK_PERIOD_PS + 1;
    fall_ps = lead * PCLK_PERIOD_PS + rise_ps - width * CLK_PERIOD_PS;
    fork
      begin
        #(fall_ps / 1000.0);
        rst_n = 1'b0;
        #(width * CLK_PERIOD_PS / 1000.0);
        rst_n        = 1'b1;
        rise_time_ps = longint'($realtime * 1000.0);
      end
      begin
        repeat (lead + edge_number - 2) @(posedge pclk);
        access_register(access, result);
      end
    join

    // A rise at a clock edge would leave the edge count to the simulator's
    // event order
    if (edge_distance(rise_time_ps, clk_start_ps, CLK_PERIOD_PS) < CLEARANCE_PS
        || edge_distance(rise_time_ps, clk_start_ps + longint'(phase * 1000.0), PCLK_PERIOD_PS) < CLEARANCE_PS) begin
      failure = "rst_n rises at a clock edge";
      return;
    end

    // Outcome of the access
    // The reset's synchronizer on pclk releases at E2, so a setup phase
    // sampled at E1 or E2 finds the core in reset and one sampled from E3 on
    // does not. rst_n rises clear of every pclk edge, so the documents allow
    // one outcome at each edge.
    in_reset = edge_number <= EDGES_IN_RESET;
    refused  = result.done && result.error === 1'b1;

    access_failed = !result.done;
    if (in_reset && (result.error !== 1'b1 || result.data !== 32'd0))
      access_failed = 1'b1;
    if (!in_reset && result.error !== 1'b0)
      access_failed = 1'b1;
    if (!in_reset && access == CTRL_READ && result.data !== 32'd0)
      access_failed = 1'b1;

    access_text = outcome_text(access, result);
    if (setup_edge != edge_number) begin
      access_failed = 1'b1;
      access_text   = {access_text, $sformatf(", setup phase sampled at E%0d", setup_edge)};
    end

    // A write takes effect only when answered normally
    check_registers((access == CTRL_WRITE && !in_reset) ? CTRL_WRITTEN : 32'd0,
                    (access == HEAD_WRITE && !in_reset) ? HEAD_WRITTEN : 32'd0, after_text);
    check_acknowledge(acknowledge_text);

    if (access_failed || after_text != "" || acknowledge_text != "")
      failure = {access_text, after_text, acknowledge_text};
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

    // Cut by reset
    earliest_acknowledge = -1;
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
            run_cut_point(access_t'(access), PHASES[p], width, fall, failure, refused);
            points++;

            if (failure != "") begin
              failures++;
              $display("SHORT RESET FAIL: cut by reset, %s, phase %0.1f ns, fall P0+%0.1f ns, width %0d clk, %s",
                       access_name(access_t'(access)), PHASES[p], fall / 1000.0, width, failure);
            end else if (refused) begin
              refusals++;
            end else begin
              answers++;
            end
          end
        end
      end

      $display("%s cut by reset: passed with pslverr at %0d points and without at %0d",
               access_name(access_t'(access)), refusals, answers);
    end

    if (earliest_acknowledge >= 0)
      $display("cut by reset: core_acknowledge rises at E%0d at the earliest", earliest_acknowledge);

    // After reset
    earliest_acknowledge = -1;
    for (int access = CTRL_WRITE; access <= HEAD_WRITE; access++) begin
      int refusals;
      int answers;

      refusals = 0;
      answers  = 0;

      foreach (PHASES[p]) begin
        foreach (AFTER_WIDTHS[w]) begin
          foreach (RISES_PS[r]) begin
            for (int edge_number = 1; edge_number <= LAST_SETUP_EDGE; edge_number++) begin
              string failure;
              bit    refused;

              run_after_point(access_t'(access), PHASES[p], AFTER_WIDTHS[w], RISES_PS[r], edge_number, failure,
                              refused);
              points++;

              if (failure != "") begin
                failures++;
                $display("SHORT RESET FAIL: after reset, %s, phase %0.1f ns, rise E0+%0.1f ns, width %0d clk, setup E%0d, %s",
                         access_name(access_t'(access)), PHASES[p], RISES_PS[r] / 1000.0, AFTER_WIDTHS[w],
                         edge_number, failure);
              end else if (refused) begin
                refusals++;
              end else begin
                answers++;
              end
            end
          end
        end
      end

      $display("%s after reset: passed with pslverr at %0d points and without at %0d",
               access_name(access_t'(access)), refusals, answers);
    end

    if (earliest_acknowledge >= 0)
      $display("after reset: core_acknowledge rises at E%0d at the earliest", earliest_acknowledge);

    if (failures == 0) begin
      $display("SHORT RESET PASS: %0d points", points);
    end else begin
      $display("SHORT RESET FAIL: %0d of %0d points", failures, points);
      $error("register accesses around short core resets");
    end
    $finish;
  end

endmodule
