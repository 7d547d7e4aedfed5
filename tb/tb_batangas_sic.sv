// =============================================================================
// tb_batangas_sic.sv : self-checking top-level testbench of batangas_sic
// =============================================================================

`timescale 1ns/1ps

module tb_batangas_sic;

  import tb_sic_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_PHASE  = 3.3;
  localparam real WATCHDOG_NS = 5.0e6;

  real  period_ns = 8.333;
  logic clk       = 1'b0;
  logic pclk      = 1'b0;
  logic rst_n     = 1'b0;
  logic presetn   = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic        smp_valid     = 1'b0;
  logic [31:0] smp_data      = '0;
  logic        desc_valid    = 1'b0;
  logic        desc_ready;
  logic [7:0]  desc_addr     = '0;
  logic [63:0] desc_data     = '0;
  logic        det_req_valid = 1'b0;
  logic        det_req_ready;
  logic [12:0] det_req_addr  = '0;
  logic        det_rsp_valid;
  logic        det_rsp_ready = 1'b0;
  logic [63:0] det_rsp_data;
  logic        det_rsp_miss;
  logic [12:0] det_head;
  logic        done_valid;
  logic [5:0]  done_slot;
  logic        done_flags;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;

  int          core_resets   = 0;

  batangas_sic dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_addr     (desc_addr),
    .desc_data     (desc_data),
    .det_req_valid (det_req_valid),
    .det_req_ready (det_req_ready),
    .det_req_addr  (det_req_addr),
    .det_rsp_valid (det_rsp_valid),
    .det_rsp_ready (det_rsp_ready),
    .det_rsp_data  (det_rsp_data),
    .det_rsp_miss  (det_rsp_miss),
    .det_head      (det_head),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .done_flags    (done_flags),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  tb_apb_master apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .core_resets (core_resets),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr)
  );

  // ===========================================================================
  // Clock ticks
  // ===========================================================================

  // Outputs are read at the monitor tick, 15% into the cycle, and inputs are
  // driven at the drive tick, 25% into it, so that neither races a clock edge
  // in RTL or in a netlist without delays.
  longint cycle_count = 0;
  event   monitor_tick;
  event   drive_tick;
  realtime drive_time = -1.0;

  initial begin
    forever begin
      @(posedge clk);
      cycle_count++;
      #(period_ns * 0.15);
      ->monitor_tick;
      #(period_ns * 0.10);
      drive_time = $realtime;
      ->drive_tick;
    end
  end

  task automatic tick();
    @(drive_tick);
  endtask

  task automatic ticks(input int count);
    repeat (count) @(drive_tick);
  endtask

  // Reset edges seen by each clock
  int clk_edges_released  = 0;
  int pclk_edges_released = 0;

  always @(posedge clk) begin
    if (!rst_n)
      clk_edges_released <= 0;
    else if (clk_edges_released < 1000)
      clk_edges_released <= clk_edges_released + 1;
  end

  always @(posedge pclk) begin
    if (!presetn)
      pclk_edges_released <= 0;
    else if (pclk_edges_released < 1000)
      pclk_edges_released <= pclk_edges_released + 1;
  end

  always @(negedge rst_n)
    core_resets++;

  longint pclk_count = 0;

  always @(posedge pclk)
    pclk_count++;

  // ===========================================================================
  // Bench state
  // ===========================================================================

  typedef struct packed {
    logic        check_data;
    logic        check_miss;
    logic        miss;
    logic [63:0] data;
    logic [12:0] addr;
    logic [3:0]  tag;
  } det_expect_t;

  typedef struct packed {
    logic [5:0]  slot;
    logic        flags;
    longint      cycle;
  } done_record_t;

  typedef struct packed {
    logic [5:0]  slot;
    logic [31:0] start;
    logic [11:0] length;
  } burst_t;

  localparam logic [3:0] TAG_PLAIN  = 4'd0;
  localparam logic [3:0] TAG_HAMMER = 4'd1;

  // Window model
  logic [63:0]  shadow [int unsigned];
  bit           touched [int unsigned];
  logic [30:0]  bench_head     = '0;
  int           bench_fill     = 0;
  bit           writer_model   = 1'b0;
  bit           writer_tracked = 1'b1;
  bit           pair_pending   = 1'b0;
  logic [31:0]  pair_low       = '0;

  // Descriptor ownership model
  bit           owned [SLOTS];
  longint       done_cycle [SLOTS];
  logic [63:0]  slot_word0 [SLOTS];
  bit           hold_active    = 1'b0;
  logic [5:0]   hold_slot      = '0;
  logic [1:0]   hold_word      = '0;
  logic [63:0]  hold_data      = '0;
  burst_t       bursts [$];
  done_record_t done_log [$];
  longint       last_desc_transfer = 0;

  // Detector traffic
  det_expect_t  det_requests [$];
  det_expect_t  det_pending [$];
  det_expect_t  det_current;
  int           det_accepted      = 0;
  int           det_responses     = 0;
  int           det_hammer_count  = 0;
  bit           det_ready_seen    = 1'b0;
  int           det_resets_seen   = 0;
  longint       det_last_accept   = 0;

  localparam int READER_OFF    = 0;
  localparam int READER_WINDOW = 1;
  localparam int READER_HAMMER = 2;

  int           reader_mode    = READER_OFF;
  int           reader_near    = 16;
  int           reader_far     = 4000;
  int           reader_gap     = 4;
  int           reader_wait    = 0;
  logic [30:0]  hammer_words [$];
  int           hammer_index   = 0;

  localparam int RSP_ALWAYS = 0;
  localparam int RSP_NEVER  = 1;
  localparam int RSP_RANDOM = 2;

  int           rsp_mode       = RSP_ALWAYS;
  bit           rsp_stalled    = 1'b0;
  logic [64:0]  rsp_stalled_value = '0;
  int           rsp_resets     = 0;

  bit           capture_words  = 1'b0;
  logic [63:0]  captured [$];
  bit           captured_miss [$];
  longint       captured_accept [$];
  longint       captured_cycle [$];
  longint       det_accept_cycles [$];

  bit           outputs_checked = 1'b0;

  initial begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      owned[slot]      = 1'b0;
      done_cycle[slot] = -1;
      slot_word0[slot] = '0;
    end
    det_current = '0;
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================

  string test_name   = "none";
  int    error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle_count, message);
  endfunction

  function automatic void note(input string message);
    $display("note %s: cycle %0d: %s", test_name, cycle_count, message);
  endfunction

  task automatic finish_run();
    int total;
    total = error_count + apb.error_count;
    note($sformatf("%0d detector responses compared, %0d done records, %0d APB accesses", det_responses,
                   done_log.size(), apb.access_count));
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d checks failed", test_name, total);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run still going after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // Pseudo-random numbers of our own, so that every simulator draws the same
  int unsigned random_state = 32'h1234_5679;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % 32'(high - low + 1));
  endfunction

  // Samples with components in -2048..2047, so that no replica saturates them
  function automatic logic [31:0] random_sample();
    logic [31:0] value;
    value = random_next();
    return {{4{value[27]}}, value[27:16], {4{value[11]}}, value[11:0]};
  endfunction

  // ===========================================================================
  // Monitors
  // ===========================================================================

  // In a four-state gate netlist the clk chains end on flip-flops without a
  // reset, so +scan_out_free leaves scan_out out of the known-output check.
  bit scan_out_checked = !$test$plusargs("scan_out_free");

  // Reset windows, known outputs, done records and held descriptor writes
  always @(monitor_tick) begin
    logic [5:0] slot;

    if (outputs_checked && $isunknown({desc_ready, det_req_ready, det_rsp_valid, det_rsp_data, det_rsp_miss,
                                       det_head, done_valid, done_slot, done_flags, prdata, pready, pslverr,
                                       scan_out & {8{scan_out_checked}}}))
      fail("an output is unknown after reset");

    if (outputs_checked && (!rst_n || clk_edges_released <= 1)) begin
      if (desc_ready !== 1'b0 || det_req_ready !== 1'b0 || det_rsp_valid !== 1'b0 || done_valid !== 1'b0)
        fail($sformatf("core reset window: desc_ready %b det_req_ready %b det_rsp_valid %b done_valid %b, expected all low",
                       desc_ready, det_req_ready, det_rsp_valid, done_valid));
    end

    if (done_valid === 1'b1 && rst_n) begin
      slot = done_slot;
      if (!owned[slot])
        fail($sformatf("done record for slot %0d, which the block does not own", slot));
      owned[slot]      = 1'b0;
      done_cycle[slot] = cycle_count;
      done_log.push_back('{slot: slot, flags: done_flags, cycle: cycle_count});
      if (hold_active && hold_slot == slot) begin
        hold_active = 1'b0;
        store_descriptor(hold_slot, hold_word, hold_data);
      end
    end

    if (hold_active && desc_ready === 1'b1)
      fail($sformatf("desc_ready high while a write to owned slot %0d is held", hold_slot));
  end

  // Detector responses, with det_rsp_ready driven here
  always @(monitor_tick) begin
    bit          ready;
    det_expect_t expected;
    longint      accept_cycle;

    if (rsp_stalled && rsp_resets == core_resets &&
        (det_rsp_valid !== 1'b1 || {det_rsp_miss, det_rsp_data} !== rsp_stalled_value))
      fail("detector response dropped or changed while det_rsp_ready was low");

    case (rsp_mode)
      RSP_NEVER  : ready = 1'b0;
      RSP_RANDOM : ready = random_next()[4];
      default    : ready = 1'b1;
    endcase
    det_rsp_ready = ready;

    if (det_rsp_valid === 1'b1 && ready && rst_n) begin
      if (det_pending.size() == 0) begin
        fail($sformatf("detector response with no request outstanding (data %h miss %b)", det_rsp_data, det_rsp_miss));
      end else begin
        expected = det_pending.pop_front();
        accept_cycle = (det_accept_cycles.size() > 0) ? det_accept_cycles.pop_front() : -1;
        det_responses++;
        if (expected.tag == TAG_HAMMER)
          det_hammer_count++;
        if (expected.check_miss && det_rsp_miss !== expected.miss)
          fail($sformatf("detector read of 0x%04h: miss %b, expected %b", expected.addr, det_rsp_miss, expected.miss));
        else if (expected.check_miss && expected.miss && det_rsp_data !== 64'h0)
          fail($sformatf("detector read of 0x%04h: miss with data %h, expected zero", expected.addr, det_rsp_data));
        else if (expected.check_data && det_rsp_data !== expected.data)
          fail($sformatf("detector read of 0x%04h: data %h, expected %h", expected.addr, det_rsp_data, expected.data));
        if (capture_words) begin
          captured.push_back(det_rsp_data);
          captured_miss.push_back(det_rsp_miss);
          captured_accept.push_back(accept_cycle);
          captured_cycle.push_back(cycle_count);
        end
      end
    end

    rsp_stalled       = (det_rsp_valid === 1'b1) && !ready;
    rsp_stalled_value = {det_rsp_miss, det_rsp_data};
    rsp_resets        = core_resets;
  end

  // APB reset window
  always @(posedge pclk) begin
    #(PCLK_PERIOD * 0.7);
    if (outputs_checked && (!presetn || pclk_edges_released <= 1) && (pready !== 1'b0 || pslverr !== 1'b0))
      fail($sformatf("APB reset window: pready %b pslverr %b, expected low", pready, pslverr));
  end

  // Writer wait. det_head moves on the edge that ends the writer's grant
  // cycle, so the edges from a pair's second sample to that move are a
  // fixed latency plus the writer's wait for its bank. The base latency is
  // taken with the lanes idle.
  bit          wait_watch     = 1'b0;
  bit          wait_calibrate = 1'b0;
  int          wait_base      = -1;
  int          wait_longest   = 0;
  int          wait_worst     = 0;
  int          wait_pairs     = 0;
  longint      pair_edges [$];
  logic [12:0] watch_head     = '0;

  always @(monitor_tick) begin
    int latency;
    if (wait_watch && rst_n && det_head !== watch_head) begin
      if (pair_edges.size() == 0) begin
        fail("det_head moved with no sample pair waiting");
      end else begin
        latency = int'(cycle_count - pair_edges.pop_front());
        wait_pairs++;
        if (wait_calibrate) begin
          if (wait_base >= 0 && latency != wait_base)
            fail($sformatf("writer latency %0d edges with the lanes idle, earlier %0d", latency, wait_base));
          wait_base = latency;
        end else begin
          if (latency - wait_base > wait_longest)
            wait_longest = latency - wait_base;
          if (latency - wait_base > wait_worst)
            wait_worst = latency - wait_base;
          if (latency > wait_base + 4)
            fail($sformatf("writer waited %0d cycles for its bank, more than four", latency - wait_base));
        end
      end
    end
    watch_head = det_head;
  end

  // ===========================================================================
  // Detector request driver
  // ===========================================================================

  function automatic det_expect_t expect_word(input logic [30:0] word, input logic [3:0] tag);
    det_expect_t entry;
    entry            = '0;
    entry.addr       = word[12:0];
    entry.tag        = tag;
    entry.check_miss = 1'b1;
    entry.miss       = !is_live(bench_head, bench_fill, word);
    if (!entry.miss && shadow.exists(word) && !touched.exists(word)) begin
      entry.check_data = 1'b1;
      entry.data       = shadow[word];
    end
    return entry;
  endfunction

  function automatic bit next_request(output det_expect_t entry);
    int          distance;
    logic [30:0] word;
    if (det_requests.size() > 0) begin
      entry = det_requests.pop_front();
      return 1'b1;
    end
    if (reader_mode == READER_HAMMER && hammer_words.size() > 0) begin
      hammer_index = (hammer_index + 1) % hammer_words.size();
      entry = expect_word(hammer_words[hammer_index], TAG_HAMMER);
      return 1'b1;
    end
    if (reader_mode == READER_WINDOW) begin
      if (reader_wait > 0) begin
        reader_wait--;
        return 1'b0;
      end
      reader_wait = reader_gap - 1;
      distance    = random_range(reader_near, reader_far);
      word        = bench_head - 31'(distance);
      entry       = expect_word(word, TAG_PLAIN);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(drive_tick) begin
    det_expect_t entry;
    if (det_req_valid) begin
      if (det_ready_seen && det_resets_seen == core_resets && rst_n) begin
        det_pending.push_back(det_current);
        det_accept_cycles.push_back(cycle_count);
        det_accepted++;
        det_last_accept = cycle_count;
        det_req_valid   = 1'b0;
      end
    end
    if (!det_req_valid && next_request(entry)) begin
      det_current   = entry;
      det_req_addr  = entry.addr;
      det_req_valid = 1'b1;
    end
    det_ready_seen  = (det_req_ready === 1'b1);
    det_resets_seen = core_resets;
  end

  task automatic det_queue(input logic [12:0] addr, input bit check_data, input logic [63:0] data,
                           input bit check_miss, input bit miss);
    det_expect_t entry;
    entry            = '0;
    entry.addr       = addr;
    entry.check_data = check_data;
    entry.data       = data;
    entry.check_miss = check_miss;
    entry.miss       = miss;
    det_requests.push_back(entry);
  endtask

  task automatic det_queue_word(input logic [30:0] word);
    det_requests.push_back(expect_word(word, TAG_PLAIN));
  endtask

  task automatic det_drain(input int limit = 200000);
    int waited = 0;
    while ((det_requests.size() > 0 || det_req_valid || det_pending.size() > 0) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("detector reads did not complete: %0d queued, %0d outstanding", det_requests.size(), det_pending.size()));
  endtask

  task automatic reader_stop();
    reader_mode = READER_OFF;
    det_drain();
  endtask

  // ===========================================================================
  // Sample driver
  // ===========================================================================

  function automatic void note_sample(input logic [31:0] data);
    if (!writer_model || !writer_tracked)
      return;
    if (!pair_pending) begin
      pair_pending = 1'b1;
      pair_low     = data;
    end else begin
      pair_pending         = 1'b0;
      if (wait_watch)
        pair_edges.push_back(cycle_count);
      shadow[bench_head]   = {data, pair_low};
      bench_head           = bench_head + 31'd1;
      if (bench_fill < WINDOW_WORDS)
        bench_fill++;
    end
  endfunction

  // Returns at the drive tick after the sample's edge. A caller that comes
  // from an APB access is not at a drive tick, so the sample waits for one.
  task automatic send_sample(input logic [31:0] data);
    if ($realtime != drive_time)
      tick();
    smp_valid = 1'b1;
    smp_data  = data;
    tick();
    smp_valid = 1'b0;
    note_sample(data);
  endtask

  task automatic send_gap(input logic [31:0] data, input int gap);
    send_sample(data);
    ticks(gap - 1);
  endtask

  bit stream_stop  = 1'b0;
  int stream_sent  = 0;

  // A stop takes effect only after an even count, so that no lone sample is
  // left waiting for its partner.
  task automatic stream_random(input int gap, input int limit);
    stream_sent = 0;
    while ((!stream_stop || stream_sent % 2 != 0) && (limit <= 0 || stream_sent < limit)) begin
      send_gap(random_sample(), gap);
      stream_sent++;
    end
  endtask

  // ===========================================================================
  // Register access
  // ===========================================================================

  // One process makes every register access, so that its code exists once
  localparam int OP_READ        = 0;
  localparam int OP_WRITE       = 1;
  localparam int OP_EXPECT      = 2;
  localparam int OP_ERROR_READ  = 3;
  localparam int OP_ERROR_WRITE = 4;

  bit          op_pending = 1'b0;
  int          op_kind    = OP_READ;
  logic [11:0] op_addr    = '0;
  logic [31:0] op_data    = '0;
  logic [31:0] op_mask    = '0;
  logic [31:0] op_result  = '0;
  string       op_what    = "";

  task automatic register_op(input int kind, input logic [11:0] addr, input logic [31:0] data,
                             input logic [31:0] mask, input string what, output logic [31:0] result);
    while (op_pending)
      @(posedge pclk);
    op_kind    = kind;
    op_addr    = addr;
    op_data    = data;
    op_mask    = mask;
    op_what    = what;
    op_pending = 1'b1;
    wait (!op_pending);
    result = op_result;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    register_op(OP_READ, addr, 32'h0, 32'h0, "", data);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    register_op(OP_WRITE, addr, data, 32'h0, "", unused);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] unused;
    register_op(OP_EXPECT, addr, expected, mask, what, unused);
  endtask

  task automatic reg_expect_error(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                  input string what);
    logic [31:0] unused;
    register_op(write ? OP_ERROR_WRITE : OP_ERROR_READ, addr, data, 32'h0, what, unused);
  endtask

  initial begin
    logic [31:0] data;
    bit          error;
    bit          abandoned;
    bit          cut;
    forever begin
      wait (op_pending);
      apb.transfer(op_kind == OP_WRITE || op_kind == OP_ERROR_WRITE, op_addr, op_data, data, error, abandoned, cut);
      op_result = data;
      case (op_kind)
        OP_READ, OP_WRITE, OP_EXPECT : begin
          if (error)
            fail($sformatf("APB %s of 0x%03h: pslverr", (op_kind == OP_WRITE) ? "write" : "read", op_addr));
          if (op_kind == OP_EXPECT && (data & op_mask) !== (op_data & op_mask))
            fail($sformatf("%s (0x%03h) reads %h, expected %h under mask %h", op_what, op_addr, data, op_data, op_mask));
          if (op_kind == OP_WRITE && !error && op_addr == REG_CTRL) begin
            if (!op_data[0] && writer_model)
              pair_pending = 1'b0;
            writer_model = op_data[0];
          end
          if (op_kind == OP_WRITE && !error && op_addr == REG_HEAD) begin
            bench_head = op_data[30:0];
            bench_fill = 0;
          end
        end
        default : begin
          if (!error)
            fail($sformatf("%s: APB %s of 0x%03h completed without pslverr", op_what,
                           (op_kind == OP_ERROR_WRITE) ? "write" : "read", op_addr));
          if (op_kind == OP_ERROR_READ && data !== 32'h0)
            fail($sformatf("%s: APB read of 0x%03h with pslverr returned %h, expected zero", op_what, op_addr, data));
        end
      endcase
      op_pending = 1'b0;
    end
  end

  task automatic wait_writer_idle();
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_WRITER_IDLE])
        return;
    end
    fail("STATUS.WRITER_IDLE did not rise");
  endtask

  task automatic wait_lanes_idle();
    logic [31:0] status;
    for (int poll = 0; poll < 2000; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[15:8] == 8'h0)
        return;
    end
    fail("STATUS.LANE_BUSY did not clear");
  endtask

  task automatic check_head_registers();
    reg_expect(REG_HEAD, {1'b0, bench_head}, 32'h7FFF_FFFF, "HEAD");
    reg_expect(REG_FILL, bench_fill, 32'h0000_1FFF, "FILL");
    if (det_head !== bench_head[12:0])
      fail($sformatf("det_head %h, expected %h", det_head, bench_head[12:0]));
  endtask

  task automatic check_armed();
    logic [63:0] model;
    for (int slot = 0; slot < SLOTS; slot++)
      model[slot] = owned[slot];
    reg_expect(REG_ARMED_LO, model[31:0], 32'hFFFF_FFFF, "ARMED_LO");
    reg_expect(REG_ARMED_HI, model[63:32], 32'hFFFF_FFFF, "ARMED_HI");
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic core_reset_model();
    for (int slot = 0; slot < SLOTS; slot++)
      owned[slot] = 1'b0;
    hold_active  = 1'b0;
    writer_model = 1'b0;
    pair_pending = 1'b0;
    bench_head   = '0;
    bench_fill   = 0;
    bursts.delete();
    det_pending.delete();
    det_accept_cycles.delete();
    if (det_req_valid) begin
      det_current.check_data = 1'b1;
      det_current.data       = '0;
      det_current.check_miss = 1'b1;
      det_current.miss       = 1'b1;
    end
  endtask

  task automatic reset_both();
    #(period_ns * 0.3);
    rst_n   = 1'b0;
    presetn = 1'b0;
    core_reset_model();
    shadow.delete();
    touched.delete();
    bursts.delete();
    done_log.delete();
    ticks(6);
    outputs_checked = 1'b1;
    #(period_ns * 0.37);
    rst_n = 1'b1;
    #(PCLK_PERIOD * 0.41);
    presetn = 1'b1;
    ticks(8);
  endtask

  task automatic core_reset_pulse(input int length);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_reset_model();
    ticks(length);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    ticks(4);
  endtask

  // ===========================================================================
  // Descriptor driver
  // ===========================================================================

  function automatic void mark_touched(input logic [31:0] start, input logic [11:0] length);
    logic [30:0] first;
    logic [30:0] last;
    if (length == 0 || length > MAX_LENGTH)
      return;
    first = start[31:1];
    last  = 31'((start + 32'(length) - 32'd1) >> 1);
    for (logic [30:0] word = first; ; word++) begin
      touched[word] = 1'b1;
      if (word == last)
        break;
    end
  endfunction

  function automatic void store_descriptor(input logic [5:0] slot, input logic [1:0] word, input logic [63:0] data);
    if (word == 2'd0)
      slot_word0[slot] = data;
    if (word == 2'd3) begin
      owned[slot] = 1'b1;
      bursts.push_back('{slot: slot, start: slot_word0[slot][31:0], length: slot_word0[slot][43:32]});
      mark_touched(slot_word0[slot][31:0], slot_word0[slot][43:32]);
    end
  endfunction

  // Called at a drive tick; returns at the drive tick after the transfer. One
  // process serves every caller, so that the handshake's code exists once.
  bit          desc_pending   = 1'b0;
  logic [7:0]  desc_want_addr = '0;
  logic [63:0] desc_want_data = '0;

  task automatic desc_write(input logic [7:0] addr, input logic [63:0] data);
    while (desc_pending)
      tick();
    desc_want_addr = addr;
    desc_want_data = data;
    desc_pending   = 1'b1;
    wait (!desc_pending);
  endtask

  initial begin
    logic [5:0] slot;
    int         waited;
    int         resets;
    forever begin
      wait (desc_pending);
      if ($realtime != drive_time)
        tick();
      slot       = desc_want_addr[7:2];
      waited     = 0;
      desc_valid = 1'b1;
      desc_addr  = desc_want_addr;
      desc_data  = desc_want_data;
      forever begin
        resets = core_resets;
        if (desc_ready === 1'b1 && rst_n) begin
          tick();
          if (resets == core_resets)
            break;
        end else begin
          tick();
        end
        waited++;
        if (waited == 400000) begin
          fail($sformatf("descriptor write to 0x%02h not taken", desc_want_addr));
          break;
        end
      end
      desc_valid         = 1'b0;
      last_desc_transfer = cycle_count;
      if (owned[slot] && done_cycle[slot] != cycle_count) begin
        if (hold_active)
          fail("a descriptor write was taken while another one was held");
        hold_active = 1'b1;
        hold_slot   = slot;
        hold_word   = desc_want_addr[1:0];
        hold_data   = desc_want_data;
      end else begin
        store_descriptor(slot, desc_want_addr[1:0], desc_want_data);
      end
      desc_pending = 1'b0;
    end
  end

  task automatic write_burst(input logic [5:0] slot, input logic [31:0] start, input logic [11:0] length,
                             input logic [3:0] delay, input logic [15:0] gain);
    logic [63:0] word0;
    logic [63:0] word1;
    word0 = {16'(random_next()), delay, length, start};
    word1 = {gain, gain ^ 16'h0155, 16'(random_next()), 16'(random_next())};
    desc_write({slot, 2'd0}, word0);
    desc_write({slot, 2'd1}, word1);
    desc_write({slot, 2'd2}, 64'(random_next()));
    desc_write({slot, 2'd3}, {random_next(), random_next()});
  endtask

  task automatic wait_done(input int count, input int limit);
    int waited = 0;
    while (done_log.size() < count && waited < limit) begin
      tick();
      waited++;
    end
    if (done_log.size() < count)
      fail($sformatf("%0d done records after %0d cycles, expected %0d", done_log.size(), limit, count));
  endtask

  // ===========================================================================
  // Case files
  // ===========================================================================

  localparam int MAX_SAMPLES = 32768;
  localparam int MAX_LIVE    = 4096;
  localparam int MAX_DESC    = 1024;
  localparam int MAX_DONE    = 256;
  localparam int MAX_EXPECT  = 16384;

  logic [31:0] case_setup   [0:6];
  logic [31:0] case_samples [0:MAX_SAMPLES-1];
  logic [31:0] case_live    [0:MAX_LIVE-1];
  logic [71:0] case_desc    [0:MAX_DESC-1];
  logic [7:0]  case_done    [0:MAX_DONE-1];
  logic [83:0] case_expect  [0:MAX_EXPECT-1];

  string       case_name     = "";
  logic [30:0] case_head0    = '0;
  int          case_prefill  = 0;
  int          case_gap      = 3;
  int          case_desc_count   = 0;
  int          case_done_count   = 0;
  int          case_expect_count = 0;
  int          case_live_count   = 0;
  logic [30:0] case_final_head   = '0;

  function automatic int count_lines(input string path);
    int    file;
    int    lines = 0;
    string text;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      if (text.len() > 1)
        lines++;
    end
    $fclose(file);
    return lines;
  endfunction

  function automatic bit case_exists(input string name);
    return count_lines({"tests/cases/", name, "/setup.hex"}) > 0;
  endfunction

  task automatic load_file(input string name, input string file, input int expected, input int limit,
                           output bit good);
    string path;
    int    lines;
    path  = {"tests/cases/", name, "/", file};
    lines = count_lines(path);
    good  = 1'b0;
    if (lines < 0)
      fail($sformatf("case file %s is missing", path));
    else if (lines != expected)
      fail($sformatf("case file %s has %0d lines, setup.hex says %0d", path, lines, expected));
    else if (lines > limit)
      fail($sformatf("case file %s has %0d lines, the bench holds %0d", path, lines, limit));
    else
      good = 1'b1;
  endtask

  task automatic load_case(input string name);
    bit good;
    int lines;
    case_name = name;
    lines = count_lines({"tests/cases/", name, "/setup.hex"});
    if (lines != 7) begin
      fail($sformatf("case file tests/cases/%s/setup.hex is missing or has %0d lines, expected 7", name, lines));
      finish_run();
    end
    $readmemh({"tests/cases/", name, "/setup.hex"}, case_setup);
    case_head0        = case_setup[0][30:0];
    case_prefill      = case_setup[1];
    case_gap          = case_setup[2];
    case_desc_count   = case_setup[3];
    case_done_count   = case_setup[4];
    case_expect_count = case_setup[5];
    case_live_count   = case_setup[6];
    if (case_gap < 3)
      fail($sformatf("case %s: prefill gap %0d is below 3", name, case_gap));

    load_file(name, "samples.hex", case_prefill, MAX_SAMPLES, good);
    if (!good)
      finish_run();
    if (case_prefill > 0)
      $readmemh({"tests/cases/", name, "/samples.hex"}, case_samples, 0, case_prefill - 1);
    load_file(name, "desc.hex", case_desc_count, MAX_DESC, good);
    if (!good)
      finish_run();
    if (case_desc_count > 0)
      $readmemh({"tests/cases/", name, "/desc.hex"}, case_desc, 0, case_desc_count - 1);
    load_file(name, "done.hex", case_done_count, MAX_DONE, good);
    if (!good)
      finish_run();
    if (case_done_count > 0)
      $readmemh({"tests/cases/", name, "/done.hex"}, case_done, 0, case_done_count - 1);
    load_file(name, "expect.hex", case_expect_count, MAX_EXPECT, good);
    if (!good)
      finish_run();
    if (case_expect_count > 0)
      $readmemh({"tests/cases/", name, "/expect.hex"}, case_expect, 0, case_expect_count - 1);
    if (case_live_count > 0) begin
      load_file(name, "live_samples.hex", case_live_count, MAX_LIVE, good);
      if (!good)
        finish_run();
      $readmemh({"tests/cases/", name, "/live_samples.hex"}, case_live, 0, case_live_count - 1);
    end
    if (case_prefill % 2 != 0)
      fail($sformatf("case %s: odd prefill count %0d leaves the writer busy", name, case_prefill));
    case_final_head = case_head0 + 31'(case_prefill / 2);
    note($sformatf("case %s: H0 %h, %0d samples, %0d descriptor writes, %0d records, %0d reads",
                   name, case_head0, case_prefill, case_desc_count, case_done_count, case_expect_count));
  endtask

  // ---------------------------------------------------------------------------
  // Static case procedure
  // ---------------------------------------------------------------------------

  task automatic case_prefill_window(input bit reset);
    if (reset)
      reset_both();
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_HEAD, {1'b0, case_head0});
    reg_write(REG_CTRL, CTRL_WRITER);
    for (int index = 0; index < case_prefill; index++)
      send_gap(case_samples[index], case_gap);
    wait_writer_idle();
    check_head_registers();
  endtask

  task automatic case_descriptors();
    for (int index = 0; index < case_desc_count; index++)
      desc_write(case_desc[index][71:64], case_desc[index][63:0]);
  endtask

  // Done records against done.hex, as multisets
  task automatic case_check_done(input int first);
    int seen [128];
    int wanted [128];
    for (int key = 0; key < 128; key++) begin
      seen[key]   = 0;
      wanted[key] = 0;
    end
    if (done_log.size() - first != case_done_count)
      fail($sformatf("case %s: %0d done records, expected %0d", case_name, done_log.size() - first, case_done_count));
    for (int index = first; index < done_log.size(); index++)
      seen[{done_log[index].flags, done_log[index].slot}]++;
    for (int index = 0; index < case_done_count; index++)
      wanted[case_done[index][6:0]]++;
    for (int key = 0; key < 128; key++)
      if (seen[key] != wanted[key])
        fail($sformatf("case %s: slot %0d flags %0d seen %0d times, expected %0d", case_name, key % 64, key / 64,
                       seen[key], wanted[key]));
  endtask

  // Skipped words and flags by the liveness rule, with the head standing still
  task automatic case_check_liveness(input int first_burst);
    int          skips = 0;
    int          burst_skips;
    int          flags_model [128];
    logic [30:0] word;
    logic [30:0] last;
    for (int key = 0; key < 128; key++)
      flags_model[key] = 0;
    for (int index = first_burst; index < bursts.size(); index++) begin
      burst_skips = 0;
      if (bursts[index].length == 0 || bursts[index].length > MAX_LENGTH) begin
        flags_model[{1'b1, bursts[index].slot}]++;
        continue;
      end
      word = bursts[index].start[31:1];
      last = 31'((bursts[index].start + 32'(bursts[index].length) - 32'd1) >> 1);
      forever begin
        if (!is_live(bench_head, bench_fill, word))
          burst_skips++;
        if (word == last)
          break;
        word++;
      end
      skips += burst_skips;
      flags_model[{burst_skips > 0, bursts[index].slot}]++;
    end
    for (int index = 0; index < case_done_count; index++)
      flags_model[case_done[index][6:0]]--;
    for (int key = 0; key < 128; key++)
      if (flags_model[key] != 0)
        fail($sformatf("case %s: done.hex disagrees with the liveness rule for slot %0d flags %0d", case_name,
                       key % 64, key / 64));
    reg_expect(REG_SKIP_COUNT, skips, 32'hFFFF_FFFF, "SKIP_COUNT");
  endtask

  task automatic case_check_reads();
    logic [83:0] line;
    for (int index = 0; index < case_expect_count; index++) begin
      line = case_expect[index];
      det_queue(line[80:68], 1'b1, line[63:0], 1'b1, line[64]);
    end
    det_drain();
  endtask

  task automatic run_static(input string name, input int share);
    int first_done;
    int first_burst;
    logic [31:0] count_before;
    load_case(name);
    case_prefill_window(1'b1);
    reg_read(REG_DONE_COUNT, count_before);
    first_done  = done_log.size();
    first_burst = bursts.size();
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, share));
    case_descriptors();
    wait_done(first_done + case_done_count, 400000);
    ticks(64);
    case_check_done(first_done);
    case_check_reads();
    case_check_liveness(first_burst);
    reg_expect(REG_DONE_COUNT, count_before + case_done_count, 32'hFFFF_FFFF, "DONE_COUNT");
    reg_expect(REG_DROP_COUNT, 0, 32'hFFFF_FFFF, "DROP_COUNT");
    check_head_registers();
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  `include "tb_batangas_sic_runs.svh"

  // Each run is a process of its own, which keeps every process small to compile
  bit test_known = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("note %s: clk period %0.3f ns", test_name, period_ns);
    test_known = 1'b1;
    if (test_name != "workload" &&
        test_name != "idle" &&
        test_name != "reset_core" &&
        test_name != "reset_apb" &&
        test_name != "hazard" &&
        test_name != "window" &&
        test_name != "delay" &&
        test_name != "detector" &&
        test_name != "descriptor" &&
        test_name != "maxrate" &&
        test_name != "apb" &&
        test_name != "saturate") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "workload") begin
      run_workload();
      ticks(16);
      finish_run();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "idle") begin
      run_idle();
      ticks(16);
      finish_run();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "reset_core") begin
      run_reset_core();
      ticks(16);
      finish_run();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "reset_apb") begin
      run_reset_apb();
      ticks(16);
      finish_run();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "hazard") begin
      run_hazard();
      ticks(16);
      finish_run();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "window") begin
      run_window();
      ticks(16);
      finish_run();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "delay") begin
      run_delay();
      ticks(16);
      finish_run();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "detector") begin
      run_detector();
      ticks(16);
      finish_run();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "descriptor") begin
      run_descriptor();
      ticks(16);
      finish_run();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "maxrate") begin
      run_maxrate();
      ticks(16);
      finish_run();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "apb") begin
      run_apb();
      ticks(16);
      finish_run();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "saturate") begin
      run_saturate();
      ticks(16);
      finish_run();
    end
  end

endmodule
