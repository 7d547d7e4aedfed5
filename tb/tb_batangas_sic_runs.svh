// =============================================================================
// tb_batangas_sic_runs.svh : testbench runs, one task per test
// =============================================================================

  // ===========================================================================
  // Shared steps
  // ===========================================================================

  task automatic send_random(input int count, input int gap);
    for (int index = 0; index < count; index++)
      send_gap(random_sample(), gap);
  endtask

  task automatic setup_window(input logic [30:0] head, input int samples, input int gap);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_HEAD, {1'b0, head});
    reg_write(REG_CTRL, CTRL_WRITER);
    send_random(samples, gap);
    wait_writer_idle();
  endtask

  // Slots of the done records since first, against done.hex, flags ignored
  task automatic case_check_done_slots(input int first);
    int seen [64];
    for (int slot = 0; slot < 64; slot++)
      seen[slot] = 0;
    for (int index = first; index < done_log.size(); index++)
      seen[done_log[index].slot]++;
    for (int index = 0; index < case_done_count; index++)
      seen[case_done[index][5:0]]--;
    for (int slot = 0; slot < 64; slot++)
      if (seen[slot] != 0)
        fail($sformatf("case %s: done records of slot %0d off by %0d", case_name, slot, seen[slot]));
  endtask

  function automatic logic [63:0] case_slot_mask();
    logic [63:0] mask = '0;
    for (int index = 0; index < case_desc_count; index++)
      mask[case_desc[index][71:66]] = 1'b1;
    return mask;
  endfunction

  function automatic int lane_words_in_bank(input logic [31:0] start, input logic [11:0] length, input int bank);
    int total = 0;
    logic [30:0] word;
    logic [30:0] last;
    word = start[31:1];
    last = 31'((start + 32'(length) - 32'd1) >> 1);
    forever begin
      if (int'(word[2:0]) == bank)
        total++;
      if (word == last)
        break;
      word++;
    end
    return total;
  endfunction

  task automatic capture_start();
    captured.delete();
    captured_miss.delete();
    captured_accept.delete();
    captured_cycle.delete();
    capture_words = 1'b1;
  endtask

  // Waits for the monitor tick of the given cycle
  task automatic monitor_at(input longint cycle);
    while (cycle_count < cycle)
      @(monitor_tick);
    if (cycle_count != cycle)
      fail($sformatf("bench fell behind: wanted the monitor tick of cycle %0d", cycle));
  endtask

  task automatic drive_at(input longint cycle);
    while (cycle_count < cycle)
      tick();
    if (cycle_count != cycle)
      fail($sformatf("bench fell behind: wanted the drive tick of cycle %0d", cycle));
  endtask

  task automatic write_burst_words(input logic [5:0] slot, input logic [63:0] word0, input logic [63:0] word1,
                                   input logic [63:0] word3);
    desc_write({slot, 2'd0}, word0);
    desc_write({slot, 2'd1}, word1);
    desc_write({slot, 2'd2}, 64'h0);
    desc_write({slot, 2'd3}, word3);
  endtask

  function automatic logic [63:0] burst_word0(input logic [31:0] start, input logic [11:0] length,
                                              input logic [3:0] delay, input logic [15:0] seed);
    return {seed, delay, length, start};
  endfunction

  function automatic logic [15:0] subtract16(input logic [15:0] old, input logic [15:0] value);
    int result;
    result = int'($signed(old)) - int'($signed(value));
    if (result > 32767)
      result = 32767;
    if (result < -32768)
      result = -32768;
    return 16'(result);
  endfunction

  // Base latency from pairs with the lanes idle, then every later pair is
  // held to it plus the writer's four-cycle wait bound
  task automatic writer_wait_start();
    pair_edges.delete();
    wait_base      = -1;
    wait_longest   = 0;
    wait_worst     = 0;
    wait_pairs     = 0;
    wait_calibrate = 1'b1;
    wait_watch     = 1'b1;
    send_random(8, 3);
    wait_writer_idle();
    if (wait_pairs != 4 || wait_base < 0)
      fail($sformatf("writer calibration saw %0d of 4 pairs written", wait_pairs));
    wait_calibrate = 1'b0;
    wait_pairs     = 0;
  endtask

  task automatic writer_wait_stop(input string what);
    wait_writer_idle();
    ticks(4);
    wait_watch = 1'b0;
    note($sformatf("%s: %0d pairs written, longest writer wait %0d cycles (base latency %0d edges)", what,
                   wait_pairs, wait_worst, wait_base));
    if (pair_edges.size() != 0)
      fail($sformatf("%s: %0d pairs never moved det_head", what, pair_edges.size()));
  endtask

  // ===========================================================================
  // workload
  // ===========================================================================

  bit     workload_started = 1'b0;
  longint first_write      = 0;

  task automatic run_workload();
    longint last_done = 0;
    longint advance;
    real    start_ns  = 0.0;
    real    end_ns    = 0.0;
    int     first_done;
    logic [83:0] line;

    load_case("workload");
    case_prefill_window(1'b1);

    // Every word that any pass covers is marked, so mid-run reads check data only on the others
    for (int index = 0; index < case_desc_count; index++)
      if (case_desc[index][65:64] == 2'd0)
        mark_touched(case_desc[index][31:0], case_desc[index][43:32]);

    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 4));
    first_done  = done_log.size();
    reader_near = 16;
    reader_far  = 4000;
    reader_gap  = 4;
    reader_mode = READER_WINDOW;

    fork
      begin
        while (desc_ready !== 1'b1)
          tick();
        first_write      = cycle_count + 1;
        workload_started = 1'b1;
        start_ns         = $realtime;
        case_descriptors();
        wait_done(first_done + case_done_count, 200000);
        last_done = done_log[done_log.size() - 1].cycle;
        end_ns    = $realtime;
      end
      begin
        longint target;
        wait (workload_started);
        for (int index = 0; index < case_live_count; index++) begin
          target = first_write + longint'((index * 125) / 4);
          while (cycle_count < target - 1)
            tick();
          if (cycle_count != target - 1)
            fail($sformatf("live sample %0d late", index));
          send_sample(case_live[index]);
        end
      end
    join

    reader_stop();
    wait_writer_idle();
    advance = last_done - first_write;
    $display("FIGURE advance_cycles %0d", advance);
    $display("FIGURE advance_start_ns %0.0f", start_ns);
    $display("FIGURE advance_end_ns %0.0f", end_ns);
    if (advance > 64000)
      fail($sformatf("advance took %0d cycles, more than 64000", advance));
    case_check_done(first_done);
    case_check_reads();
    reg_expect(REG_SKIP_COUNT, 0, 32'hFFFF_FFFF, "SKIP_COUNT");
    reg_expect(REG_DROP_COUNT, 0, 32'hFFFF_FFFF, "DROP_COUNT");
    reg_expect(REG_DONE_COUNT, case_done_count, 32'hFFFF_FFFF, "DONE_COUNT");
    check_head_registers();
    check_armed();
  endtask

  // ===========================================================================
  // idle
  // ===========================================================================

  task automatic run_idle();
    logic [127:0] snapshot;
    logic [127:0] now;
    int           changes = 0;

    reset_both();
    setup_window(31'h0246_8ACE, 64, 3);
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 4));
    ticks(32);

    @(monitor_tick);
    snapshot = 128'({desc_ready, det_req_ready, det_rsp_valid, det_rsp_data, det_rsp_miss, det_head, done_valid,
                     done_slot, done_flags, pready, pslverr, scan_out});
    if (desc_ready !== 1'b1 || det_req_ready !== 1'b1)
      fail($sformatf("idle: desc_ready %b det_req_ready %b, expected both high", desc_ready, det_req_ready));
    if (det_rsp_valid !== 1'b0 || done_valid !== 1'b0)
      fail("idle: a response or done record is valid");
    if (det_head !== bench_head[12:0])
      fail($sformatf("idle: det_head %h, expected %h", det_head, bench_head[12:0]));

    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(monitor_tick);
      now = 128'({desc_ready, det_req_ready, det_rsp_valid, det_rsp_data, det_rsp_miss, det_head, done_valid,
                  done_slot, done_flags, pready, pslverr, scan_out});
      if (now !== snapshot) begin
        changes++;
        if (changes <= 4)
          fail($sformatf("idle: outputs moved from %h to %h", snapshot, now));
        snapshot = now;
      end
    end
    tick();

    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_FF03, "STATUS in idle");
    reg_expect(REG_DONE_COUNT, 0, 32'hFFFF_FFFF, "DONE_COUNT in idle");
    reg_expect(REG_DROP_COUNT, 0, 32'hFFFF_FFFF, "DROP_COUNT in idle");
    check_head_registers();
    check_armed();
  endtask

  // ===========================================================================
  // reset_core
  // ===========================================================================

  bit apb_side_stop  = 1'b0;
  bit apb_side_done  = 1'b0;
  int apb_side_cuts  = 0;

  // Reads core registers until told to stop. An access that a core reset cuts
  // must end with pslverr.
  task automatic apb_side_loop();
    logic [11:0] addresses [5] = '{REG_FILL, REG_HEAD, REG_STATUS, REG_ARMED_LO, REG_DONE_COUNT};
    logic [31:0] data;
    bit          error;
    bit          abandoned;
    bit          cut;
    int          index = 0;
    apb_side_done = 1'b0;
    while (!apb_side_stop) begin
      apb.transfer(1'b0, addresses[index], 32'h0, data, error, abandoned, cut);
      if (cut && addresses[index] != REG_STATUS) begin
        apb_side_cuts++;
        if (!error)
          fail($sformatf("APB read of 0x%03h cut by the core reset ended without pslverr", addresses[index]));
      end
      index = (index + 1) % 5;
    end
    apb_side_done = 1'b1;
  endtask

  task automatic run_reset_core();
    logic [63:0] delay_slots;
    logic [5:0]  slots [$];
    logic [31:0] config_before;
    logic [31:0] data;
    logic [30:0] old_head;
    bit          error;
    bit          abandoned;
    bit          cut;
    longint      release_cycle;
    longint      desc_cycle = 0;
    int          det_before;
    int          tries;

    load_case("delay");
    delay_slots = case_slot_mask();
    for (int slot = 0; slot < SLOTS && slots.size() < 8; slot++)
      if (!delay_slots[slot])
        slots.push_back(6'(slot));

    // Traffic previous the reset
    reset_both();
    reg_read(REG_CONFIG, config_before);
    setup_window(31'h3000_1230, 3000, 3);
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 8));
    for (int index = 0; index < 8; index++)
      write_burst(slots[index], {bench_head - 31'(1400 - 150 * index), 1'b1}, 12'd2048, 4'(index), 16'h0300);
    old_head = bench_head;

    stream_stop   = 1'b0;
    apb_side_stop = 1'b0;
    reader_near   = 24;
    reader_far    = 1400;
    reader_gap    = 2;
    reader_mode   = READER_WINDOW;
    fork
      stream_random(4, 0);
      apb_side_loop();
    join_none
    ticks(600);
    if (done_log.size() != 0)
      fail("a burst of 2,048 samples finished within 600 cycles");

    // Assert the reset in the middle of an APB access to a core register
    wait (apb.access_phase && apb.current_addr != REG_STATUS && pready === 1'b0);
    #(3.7);
    reader_mode   = READER_OFF;
    stream_stop   = 1'b1;
    apb_side_stop = 1'b1;
    rst_n = 1'b0;
    core_reset_model();
    note("core reset asserted");

    // Ports held busy across the reset: a sample every cycle, a detector
    // request and a descriptor write
    fork
      begin
        wait (!desc_valid && !smp_valid);
        tick();
        desc_write(case_desc[0][71:64], case_desc[0][63:0]);
        desc_cycle = last_desc_transfer;
      end
      begin
        wait (!smp_valid);
        tick();
        while (!rst_n || clk_edges_released < 8) begin
          smp_valid = 1'b1;
          smp_data  = random_sample();
          tick();
        end
        smp_valid = 1'b0;
      end
    join_none
    tick();
    if (!det_req_valid)
      det_queue(old_head[12:0] - 13'd5, 1'b1, 64'h0, 1'b1, 1'b1);
    det_before = det_accepted;

    wait (apb_side_done);
    if (apb_side_cuts != 1)
      fail($sformatf("%0d APB accesses were cut by the core reset, expected 1", apb_side_cuts));

    // APB during the core reset
    reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.CORE_RESET during the core reset");
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during the core reset");
    reg_expect_error(1'b0, REG_CTRL, 32'h0, "CTRL read during the core reset");
    reg_expect_error(1'b1, REG_CTRL, ctrl_value(1'b1, 1'b1, 8), "CTRL write during the core reset");
    reg_expect_error(1'b0, REG_HEAD, 32'h0, "HEAD read during the core reset");
    reg_expect_error(1'b1, REG_HEAD, 32'h0000_1000, "HEAD write during the core reset");
    reg_expect_error(1'b0, REG_DONE_COUNT, 32'h0, "DONE_COUNT read during the core reset");
    ticks(8);
    if (det_accepted != det_before)
      fail("a detector request was taken during the core reset");

    // Release between edges, and access every port in the first cycles after
    #(period_ns * 0.31);
    rst_n = 1'b1;
    release_cycle = cycle_count;
    note("core reset released");
    @(posedge pclk);
    #(4.0);
    apb.transfer(1'b0, REG_CTRL, 32'h0, data, error, abandoned, cut, 1'b1);
    if (data !== 32'h0)
      fail($sformatf("first CTRL read after the core reset returned %h (pslverr %b), expected zero", data, error));
    tries = 0;
    do begin
      apb.write(REG_CTRL, ctrl_value(1'b0, 1'b0, 8), error);
      tries++;
    end while (error && tries < 8);
    if (error)
      fail("CTRL writes still end with pslverr eight accesses after the core reset");
    reg_expect(REG_CTRL, ctrl_value(1'b0, 1'b0, 8), 32'hFFFF_FFFF, "CTRL after the core reset");

    while (desc_cycle == 0)
      tick();
    if (desc_cycle - release_cycle > 6)
      fail($sformatf("first descriptor write taken %0d cycles after the reset was released", desc_cycle - release_cycle));
    note($sformatf("first descriptor write taken at edge %0d after release, first detector request at edge %0d",
                   desc_cycle - release_cycle, det_last_accept - release_cycle));
    if (det_accepted == det_before)
      fail("the detector request held across the reset was not taken");
    else if (det_last_accept - release_cycle > 6)
      fail($sformatf("detector request taken %0d cycles after the reset was released", det_last_accept - release_cycle));
    det_drain();

    // State after the reset
    for (int index = 1; index < case_desc_count; index++)
      desc_write(case_desc[index][71:64], case_desc[index][63:0]);
    tick();
    check_head_registers();
    if (bench_head != 0)
      fail("bench head model not cleared");
    reg_expect(REG_DONE_COUNT, 0, 32'hFFFF_FFFF, "DONE_COUNT after the core reset");
    reg_expect(REG_SKIP_COUNT, 0, 32'hFFFF_FFFF, "SKIP_COUNT after the core reset");
    reg_expect(REG_DROP_COUNT, 0, 32'hFFFF_FFFF, "DROP_COUNT after the core reset");
    reg_expect(REG_CONFIG, config_before, 32'hFFFF_FFFF, "CONFIG after the core reset");
    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_FF03, "STATUS after the core reset");
    reg_expect(REG_ARMED_LO, delay_slots[31:0], 32'hFFFF_FFFF, "ARMED_LO after the core reset and the new writes");
    reg_expect(REG_ARMED_HI, delay_slots[63:32], 32'hFFFF_FFFF, "ARMED_HI after the core reset and the new writes");
    for (int distance = 1; distance <= 1500; distance += 97)
      det_queue(old_head[12:0] - 13'(distance), 1'b1, 64'h0, 1'b1, 1'b1);
    det_drain();
    if (done_log.size() != 0)
      fail($sformatf("%0d done records after the core reset, expected none", done_log.size()));

    // The delay case on the same block
    case_prefill_window(1'b0);
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 8));
    wait_done(case_done_count, 100000);
    ticks(64);
    case_check_done(0);
    case_check_reads();
    case_check_liveness(0);
    reg_expect(REG_DONE_COUNT, case_done_count, 32'hFFFF_FFFF, "DONE_COUNT");
    check_armed();
  endtask

  // ===========================================================================
  // reset_apb
  // ===========================================================================

  task automatic run_reset_apb();
    logic [31:0] data;
    logic [31:0] count_before;
    bit          error;
    bit          abandoned;
    bit          cut;
    bit          write_done = 1'b0;
    bit          write_abandoned = 1'b0;
    int          edges;

    load_case("delay");
    case_prefill_window(1'b1);
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 8));

    fork
      begin
        case_descriptors();
        wait_done(case_done_count, 100000);
      end
      begin
        while (done_log.size() < 3)
          tick();

        // Cut a CTRL write with presetn
        fork
          begin
            logic [31:0] unused;
            apb.transfer(1'b1, REG_CTRL, ctrl_value(1'b1, 1'b1, 9), unused, error, write_abandoned, cut);
            write_done = 1'b1;
          end
        join_none
        wait (apb.access_phase && pready === 1'b0);
        #(2.9);
        presetn = 1'b0;
        note("APB reset asserted");
        while (!write_done)
          @(posedge pclk);
        if (!write_abandoned)
          fail("the APB write in progress when presetn fell was not abandoned");
        repeat (12) @(posedge pclk);
        #(7.3);
        presetn = 1'b1;
        note("APB reset released");

        // Access in the first pclk cycle after the release
        @(posedge pclk);
        #(4.0);
        edges = pclk_edges_released;
        apb.transfer(1'b0, REG_CTRL, 32'h0, data, error, abandoned, cut, 1'b1);
        note($sformatf("first APB access after the release completed %0d pclk edges after it",
                       pclk_edges_released - edges + 1));
        if (error || abandoned)
          fail($sformatf("first APB read after the APB reset: pslverr %b abandoned %b", error, abandoned));
        if (data !== ctrl_value(1'b1, 1'b1, 8) && data !== ctrl_value(1'b1, 1'b1, 9))
          fail($sformatf("CTRL reads %h after the APB reset, expected the core's value kept", data));
        count_before = done_log.size();
        reg_read(REG_DONE_COUNT, data);
        if (data < count_before || data > done_log.size())
          fail($sformatf("DONE_COUNT reads %0d, records seen %0d to %0d", data, count_before, done_log.size()));
      end
    join

    ticks(64);
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 8));
    case_check_done(0);
    case_check_reads();
    case_check_liveness(0);
    reg_expect(REG_DONE_COUNT, case_done_count, 32'hFFFF_FFFF, "DONE_COUNT");
    check_head_registers();
    apb_release_timing();
  endtask

  // The slave leaves reset on the second pclk edge E2 after presetn rises, so
  // the first edge that can take a transfer is E3. A setup phase between E1
  // and E2 is taken from its access phase at E3, one edge later than the E2
  // of a normal transfer, and must then end one edge later than an ID read.
  task automatic apb_release_timing();
    logic [31:0] data;
    bit          error;
    bit          abandoned;
    bit          cut;
    longint      first_edge;
    logic        ready_before;
    int          id_edges;

    ticks(8);
    apb_id_edges(id_edges);
    @(posedge pclk);
    #(6.1);
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    #(9.2);
    presetn = 1'b1;
    @(posedge pclk);
    first_edge = pclk_count;
    #(4.0);
    fork
      apb.transfer(1'b0, REG_ID, 32'h0, data, error, abandoned, cut, 1'b1);
      begin
        wait (pclk_count == first_edge + 1);
        #(14.0);
        ready_before = pready;
      end
    join
    note($sformatf("ID read with its setup phase in the first pclk cycle after presetn rose ended on edge E%0d",
                   pclk_count - first_edge + 1));
    if (error || abandoned || data !== ID_VALUE)
      fail($sformatf("ID read after the APB reset: data %h pslverr %b abandoned %b", data, error, abandoned));
    if (ready_before !== 1'b0)
      fail("pready high between E2 and E3 after presetn rose, so the slave left reset an edge early");
    if (pclk_count - first_edge != longint'(id_edges + 1))
      fail($sformatf("ID read after the APB reset ended on edge E%0d, expected E%0d (taken at E3)",
                     pclk_count - first_edge + 1, id_edges + 2));
  endtask

  // ===========================================================================
  // hazard
  // ===========================================================================

  // Replays the overlap case with every address moved by shift words, the
  // writer running at its highest rate through the bursts. In tail mode the
  // region sits at the far end of the window, so the writer retires it while
  // lanes work on it.
  task automatic overlap_storm(input logic [30:0] shift, input bit tail);
    logic [30:0] region_first = '1;
    logic [30:0] region_last  = '0;
    logic [30:0] first_rel;
    logic [30:0] last_rel;
    logic [30:0] new_head0;
    logic [30:0] word;
    logic [30:0] relative;
    logic [63:0] data;
    logic [83:0] line;
    int          prefix_words;
    int          extra_words;
    int          first_done;
    int          live_words    = 0;
    int          retired_words = 0;
    int          flagged       = 0;

    for (int index = 0; index < case_desc_count; index++) begin
      if (case_desc[index][65:64] != 2'd0)
        continue;
      first_rel = case_desc[index][31:1] - case_head0;
      last_rel  = 31'((case_desc[index][31:0] + 32'(case_desc[index][43:32]) - 32'd1) >> 1) - case_head0;
      if (first_rel < region_first)
        region_first = first_rel;
      if (last_rel > region_last)
        region_last = last_rel;
    end
    prefix_words = int'(region_last) + 2;
    if (2 * prefix_words > case_prefill)
      prefix_words = case_prefill / 2;
    new_head0 = case_head0 + shift;
    note($sformatf("storm: region words %0d to %0d of the case, tail %b", region_first, region_last, tail));

    reset_both();
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_HEAD, {1'b0, new_head0});
    reg_write(REG_CTRL, CTRL_WRITER);
    for (int index = 0; index < 2 * prefix_words; index++)
      send_gap(case_samples[index], 3);
    if (tail) begin
      extra_words = 4060 - (prefix_words - int'(region_first));
      send_random(2 * extra_words, 3);
    end

    first_done  = done_log.size();
    stream_stop = 1'b0;
    fork
      stream_random(3, 0);
      begin
        reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 8));
        if (!tail) begin
          reader_near = 8;
          reader_far  = prefix_words - int'(region_first) + 64;
          reader_gap  = 3;
          reader_mode = READER_WINDOW;
        end
        for (int index = 0; index < case_desc_count; index++) begin
          data = case_desc[index][63:0];
          if (case_desc[index][65:64] == 2'd0)
            data[31:0] = data[31:0] + {shift, 1'b0};
          desc_write(case_desc[index][71:64], data);
        end
        wait_done(first_done + case_done_count, 100000);
        reader_mode = READER_OFF;
        stream_stop = 1'b1;
      end
    join
    det_drain();
    wait_writer_idle();

    if (tail)
      case_check_done_slots(first_done);
    else
      case_check_done(first_done);

    // Region words still live hold the case's results, retired ones miss
    for (int index = 0; index < case_expect_count; index++) begin
      line     = case_expect[index];
      word     = resolve_address(case_final_head, line[80:68]);
      relative = word - case_head0;
      if (line[64] || relative >= 31'(prefix_words))
        continue;
      word = new_head0 + relative;
      if (is_live(bench_head, bench_fill, word)) begin
        det_queue(word[12:0], 1'b1, line[63:0], 1'b1, 1'b0);
        live_words++;
      end else begin
        det_queue(word[12:0], 1'b1, 64'h0, 1'b1, 1'b1);
        retired_words++;
      end
    end
    for (int index = first_done; index < done_log.size(); index++)
      flagged += int'(done_log[index].flags);
    note($sformatf("storm: %0d region words live and %0d retired at the end, %0d records flagged",
                   live_words, retired_words, flagged));
    if (tail && (live_words == 0 || retired_words == 0))
      fail("the tail storm did not end with the region partly retired, so it missed the window's tail");

    // Every word that the writer stored after the region
    for (word = new_head0 + 31'(prefix_words); word != bench_head; word++)
      if (is_live(bench_head, bench_fill, word))
        det_queue_word(word);
    det_drain();
    reg_expect(REG_DROP_COUNT, 0, 32'hFFFF_FFFF, "DROP_COUNT");
    check_head_registers();
  endtask

  task automatic run_hazard();
    run_static("overlap", 8);
    overlap_storm(31'h0150_0003, 1'b0);
    overlap_storm(31'h0322_0005, 1'b1);
    pending_storm(31'h0404_0013);
    pending_storm(31'h0404_0016);
    lane_read_sweep();
  endtask

  // Many bursts with one descriptor on one word, so that the word steps through
  // old - j * e, while the detector reads it as fast as the port allows and
  // meets write-backs in flight. Every response must be such a step, the steps
  // never go back, and a read taken after the m-th done record shows at least
  // m steps.
  task automatic pending_storm(input logic [30:0] head);
    localparam int STORM = 24;
    logic [30:0] word;
    logic [63:0] original;
    logic [63:0] after;
    logic [63:0] value;
    logic [63:0] word0;
    logic [63:0] word1;
    logic [63:0] word3;
    logic [15:0] step [4];
    int          first_done;
    int          steps;
    int          last_steps = 0;
    int          records;
    int          largest;
    bit          found;

    reset_both();
    setup_window(head, 1200, 3);
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 8));
    word     = bench_head - 31'd200;
    original = shadow[word];

    // One burst alone gives the step
    word0 = burst_word0({word, 1'b0}, 12'd2, 4'd7, 16'(random_next()));
    word1 = {16'h0300, 16'hFD80, 16'(random_next()), 16'(random_next())};
    word3 = {random_next(), random_next()};
    write_burst_words(6'd0, word0, word1, word3);
    wait_done(1, 5000);
    capture_start();
    det_queue(word[12:0], 1'b0, 64'h0, 1'b1, 1'b0);
    det_drain();
    capture_words = 1'b0;
    after   = captured[0];
    largest = 0;
    for (int part = 0; part < 4; part++) begin
      step[part] = 16'(int'($signed(original[16 * part +: 16])) - int'($signed(after[16 * part +: 16])));
      if ($signed(step[part]) > largest)
        largest = int'($signed(step[part]));
      if (-int'($signed(step[part])) > largest)
        largest = -int'($signed(step[part]));
    end
    if (step[0] == 0 && step[1] == 0 && step[2] == 0 && step[3] == 0)
      fail("pending storm: the replica of the storm's descriptor is zero, so the storm shows nothing");
    if (largest * (STORM + 1) > 30000)
      fail($sformatf("pending storm: a step of %0d would saturate within %0d bursts", largest, STORM + 1));

    // Storm
    first_done   = done_log.size();
    hammer_words.delete();
    hammer_words.push_back(word);
    capture_start();
    reader_mode = READER_HAMMER;
    for (int slot = 1; slot <= STORM; slot++)
      write_burst_words(6'(slot), word0, word1, word3);
    wait_done(first_done + STORM, 20000);
    ticks(8);
    reader_stop();
    capture_words = 1'b0;

    foreach (captured[index]) begin
      found = 1'b0;
      for (steps = 1; steps <= STORM + 1; steps++) begin
        for (int part = 0; part < 4; part++)
          value[16 * part +: 16] = 16'(int'($signed(original[16 * part +: 16])) - steps * int'($signed(step[part])));
        if (value == captured[index]) begin
          found = 1'b1;
          break;
        end
      end
      records = 0;
      for (int record = first_done; record < done_log.size(); record++)
        if (done_log[record].cycle < captured_accept[index])
          records++;
      if (!found) begin
        fail($sformatf("pending storm: response %0d reads %h, not the word after any number of bursts", index,
                       captured[index]));
      end else begin
        if (steps < last_steps)
          fail($sformatf("pending storm: response %0d shows %0d bursts after an earlier one showed %0d", index, steps,
                         last_steps));
        if (steps < records + 1)
          fail($sformatf("pending storm: read taken on edge %0d shows %0d bursts, but %0d done records came before it",
                         captured_accept[index], steps - 1, records));
        last_steps = steps;
      end
    end
    note($sformatf("pending storm on bank %0d: %0d reads of the word across %0d bursts", word[2:0], captured.size(), STORM));
    if (last_steps != STORM + 1)
      fail($sformatf("pending storm: the last read shows %0d bursts, expected %0d", last_steps - 1, STORM));
    det_queue(word[12:0], 1'b1, value, 1'b1, 1'b0);
    det_drain();
  endtask

  // A one-word burst and one detector read of its word, the read taken one
  // edge later in each step. A read granted before the lane's read returns
  // the old word at the base latency. The first read that reaches the bank
  // after the lane's read finds its row pending, waits for the write-back
  // four slots after the read and returns the new word four cycles late. The
  // next three wait 3, 2 and 1 cycles, and later reads do not wait. DET_SHARE
  // is 15, so a read that meets the lane's request on the bank goes first.
  task automatic lane_read_sweep();
    localparam int LAST_STEP = 64;
    logic [30:0] word;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word1;
    logic [63:0] word3;
    longint      armed;
    int          first_done;
    int          base      = -1;
    int          extra;
    int          extras [$];
    bit          renewed [$];
    int          first_new = -1;
    int          settled   = 0;
    string       pattern   = "";

    reset_both();
    setup_window(31'h0707_0100, 1200, 3);
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 15));
    word  = bench_head - 31'd300;
    word1 = {16'h0280, 16'hFE00, 16'h0F0F, 16'h3030};
    word3 = {random_next(), random_next()};
    capture_start();
    det_queue(word[12:0], 1'b1, shadow[word], 1'b1, 1'b0);
    det_drain();
    capture_words = 1'b0;
    old_word = shadow[word];

    for (int step = 2; step <= LAST_STEP && settled < 3; step++) begin
      first_done = done_log.size();
      write_burst_words(6'd12, burst_word0({word, 1'b0}, 12'd2, 4'd3, 16'h5A5A), word1, word3);
      armed = last_desc_transfer;
      capture_start();
      monitor_at(armed + step - 1);
      det_queue(word[12:0], 1'b0, 64'h0, 1'b1, 1'b0);
      wait_done(first_done + 1, 2000);
      det_drain();
      det_queue(word[12:0], 1'b0, 64'h0, 1'b1, 1'b0);
      det_drain();
      capture_words = 1'b0;
      if (captured.size() != 2) begin
        fail($sformatf("lane read sweep step %0d: %0d responses captured, expected 2", step, captured.size()));
        break;
      end
      if (captured_accept[0] != armed + step)
        fail($sformatf("lane read sweep step %0d: read taken on edge %0d, wanted %0d", step, captured_accept[0],
                       armed + step));
      new_word = captured[1];
      if (new_word == old_word)
        fail("lane read sweep: the burst left its word unchanged, so the sweep shows nothing");
      if (base < 0)
        base = int'(captured_cycle[0] - captured_accept[0]);
      extra = int'(captured_cycle[0] - captured_accept[0]) - base;
      if (captured[0] == old_word) begin
        renewed.push_back(1'b0);
        pattern = {pattern, $sformatf(" o%0d", extra)};
      end else if (captured[0] == new_word) begin
        renewed.push_back(1'b1);
        pattern = {pattern, $sformatf(" n%0d", extra)};
        if (first_new < 0)
          first_new = extras.size();
        if (extra == 0)
          settled++;
      end else begin
        renewed.push_back(1'b0);
        fail($sformatf("lane read sweep step %0d: read returned %h, neither the old word %h nor the new %h", step,
                       captured[0], old_word, new_word));
      end
      extras.push_back(extra);
      old_word = new_word;
    end
    note($sformatf("lane read sweep: o for the old word and n for the new, with the extra latency, by step:%s",
                   pattern));

    if (first_new < 0) begin
      fail("lane read sweep: no step's read returned the new word");
    end else begin
      for (int index = 0; index < extras.size(); index++) begin
        if (index < first_new) begin
          if (extras[index] != 0)
            fail($sformatf("lane read sweep: a read of the old word came %0d cycles late", extras[index]));
        end else if (!renewed[index]) begin
          fail($sformatf("lane read sweep: step %0d returned the old word after an earlier step saw the new one",
                         index + 2));
        end else if (extras[index] != ((index - first_new < 4) ? 4 - (index - first_new) : 0)) begin
          fail($sformatf("lane read sweep: read %0d steps after the first new one came %0d cycles late, expected %0d",
                         index - first_new, extras[index], (index - first_new < 4) ? 4 - (index - first_new) : 0));
        end
      end
    end
    check_head_registers();
  endtask

  // ===========================================================================
  // window
  // ===========================================================================

  task automatic run_window();
    logic [30:0] old_head;
    int          distances [10] = '{1, 2, 3, 4, 5, 8, 100, 2047, 4095, 4096};

    run_static("edges", 8);
    if (case_exists("edges_fresh"))
      run_static("edges_fresh", 8);
    else
      fail("case edges_fresh is missing");
    run_static("wrap", 8);

    // Core reset with old data in the banks: nothing is live after it
    old_head = bench_head;
    core_reset_pulse(12);
    check_head_registers();
    for (int distance = 1; distance <= 4096; distance += 273)
      det_queue(old_head[12:0] - 13'(distance), 1'b1, 64'h0, 1'b1, 1'b1);
    for (int address = 8187; address < 8197; address++)
      det_queue(13'(address), 1'b1, 64'h0, 1'b1, 1'b1);
    det_drain();

    // Same head again: only the two new words are live, old rows must miss
    reg_write(REG_HEAD, {1'b0, old_head});
    reg_write(REG_CTRL, CTRL_WRITER);
    send_random(4, 3);
    wait_writer_idle();
    check_head_registers();
    foreach (distances[index])
      det_queue_word(bench_head - 31'(distances[index]));
    det_queue_word(bench_head);
    det_drain();

    window_edge_sweep();
    edge_ride();
    writer_meet_sweep();
  endtask

  // Short bursts that start just behind the retiring edge while the writer
  // runs at one sample in three cycles, so that their first words meet the
  // writer at d = 4095 and 4096. Their words hold one constant sample, as do
  // the words of a static reference run of the same descriptors, so every
  // word still live afterwards must equal its reference word.
  bit ride_stream_done = 1'b0;

  task automatic edge_ride();
    localparam int RIDES      = 12;
    localparam int RIDE_WORDS = 8;
    logic [31:0] constant_sample = 32'h0300_FD00;
    logic [30:0] base            = 31'h0222_3330;
    logic [30:0] reference_base;
    logic [30:0] first;
    logic [30:0] word;
    logic [30:0] written_from;
    logic [63:0] word0 [RIDES];
    logic [63:0] word1 [RIDES];
    logic [63:0] word3 [RIDES];
    logic [63:0] reference [RIDES][RIDE_WORDS];
    logic [31:0] skips_before;
    logic [31:0] skips_after;
    int          dead_at_write;
    int          live_at_end;
    int          skipped;
    int          total_skipped = 0;
    int          total_live = 0;
    int          offset;

    reset_both();
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_HEAD, {1'b0, base});
    reg_write(REG_CTRL, CTRL_WRITER);
    reference_base = base + 31'd1024;
    for (int index = 0; index < 4080; index++) begin
      offset = index % 1024;
      if (offset < 16 * RIDES && offset % 16 < RIDE_WORDS && index < 2048) begin
        send_gap(constant_sample, 3);
        send_gap(constant_sample, 3);
      end else begin
        send_random(2, 3);
      end
    end
    wait_writer_idle();
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 8));

    // Reference results on static words
    for (int ride = 0; ride < RIDES; ride++) begin
      word0[ride] = burst_word0({reference_base + 31'(16 * ride), 1'b0}, 12'(2 * RIDE_WORDS), 4'(ride), 16'(random_next()));
      word1[ride] = {16'h0500, 16'hFB40, 16'(random_next()), 16'(random_next())};
      word3[ride] = {random_next(), random_next()};
      write_burst_words(6'(ride), word0[ride], word1[ride], word3[ride]);
    end
    wait_done(RIDES, 20000);
    capture_start();
    for (int ride = 0; ride < RIDES; ride++)
      for (int index = 0; index < RIDE_WORDS; index++)
        det_queue(13'(reference_base + 31'(16 * ride + index)), 1'b0, 64'h0, 1'b1, 1'b0);
    det_drain();
    capture_words = 1'b0;
    for (int ride = 0; ride < RIDES; ride++)
      for (int index = 0; index < RIDE_WORDS; index++)
        reference[ride][index] = captured[ride * RIDE_WORDS + index];

    // Rides, each started when its first word reaches its distance
    written_from = bench_head;
    for (int ride = 0; ride < RIDES; ride++) begin
      first = base + 31'(16 * ride);
      ride_stream_done = 1'b0;
      stream_stop      = 1'b0;
      fork
        begin
          stream_random(3, 0);
          ride_stream_done = 1'b1;
        end
      join_none
      while (int'(bench_head - first) < 4086 + ride)
        tick();
      dead_at_write = 0;
      for (int index = 0; index < RIDE_WORDS; index++)
        if (!is_live(bench_head, bench_fill, first + 31'(index)))
          dead_at_write++;
      reg_read(REG_SKIP_COUNT, skips_before);
      word0[ride][31:0] = {first, 1'b0};
      write_burst_words(6'(16 + ride), word0[ride], word1[ride], word3[ride]);
      wait_done(RIDES + ride + 1, 20000);
      stream_stop = 1'b1;
      wait (ride_stream_done);
      wait_writer_idle();

      live_at_end = 0;
      for (int index = 0; index < RIDE_WORDS; index++) begin
        word = first + 31'(index);
        if (is_live(bench_head, bench_fill, word)) begin
          det_queue(word[12:0], 1'b1, reference[ride][index], 1'b1, 1'b0);
          live_at_end++;
        end else begin
          det_queue(word[12:0], 1'b1, 64'h0, 1'b1, 1'b1);
        end
      end
      det_drain();
      total_live += live_at_end;
      reg_read(REG_SKIP_COUNT, skips_after);
      skipped = int'(skips_after - skips_before);
      total_skipped += skipped;
      if (skipped < dead_at_write || skipped > RIDE_WORDS - live_at_end)
        fail($sformatf("edge ride %0d: %0d words skipped, expected %0d to %0d", ride, skipped, dead_at_write,
                       RIDE_WORDS - live_at_end));
      if (done_log[done_log.size() - 1].flags !== (skipped > 0))
        fail($sformatf("edge ride %0d: done_flags %b with %0d words skipped", ride, done_log[done_log.size() - 1].flags,
                       skipped));
    end
    note($sformatf("edge ride: %0d bursts of %0d words, %0d words skipped at the edge, %0d still live and compared",
                   RIDES, RIDE_WORDS, total_skipped, total_live));
    if (total_skipped == 0 || total_skipped == RIDES * RIDE_WORDS)
      fail("edge ride: the bursts did not straddle the retiring edge");

    // Words written during the rides hold exactly their samples
    for (word = written_from; word != bench_head; word++)
      det_queue_word(word);
    det_drain();
    reg_expect(REG_DROP_COUNT, 0, 32'hFFFF_FFFF, "DROP_COUNT after the edge rides");
    check_head_registers();
  endtask

  // Detector reads timed against a writer grant in a full window. det_head
  // shows the new head on the edge that ends the grant cycle, so the bench
  // finds that edge G and sweeps the request's handshake edge around it. The
  // word at d = 4096 must always miss. Of the word at d = 4095 and the word
  // being written, exactly one is live for each handshake edge: the older
  // one up to the edge whose S0 registration falls in the grant cycle.
  task automatic window_edge_sweep();
    logic [30:0] head;
    logic [30:0] word;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] old_word;
    logic [63:0] new_word;
    longint      start;
    longint      grant;
    int          latency = -1;
    int          last_old = -100;
    int          first_new = 100;
    bit          live [3][-8:4];
    bit          monotone = 1'b1;

    reset_both();
    setup_window(31'h0111_2220, 2 * WINDOW_WORDS + 64, 3);

    for (int offset = -9; offset <= 4; offset++) begin
      for (int target = 0; target < 3; target++) begin
        if (offset == -9 && target > 0)
          break;
        head     = bench_head;
        word     = (target == 0) ? head - 31'd4096 : (target == 1) ? head - 31'd4095 : head;
        old_word = shadow.exists(word) ? shadow[word] : 64'h0;
        low      = random_sample();
        high     = random_sample();
        new_word = {high, low};
        send_sample(low);
        ticks(2);
        start = cycle_count + 12;
        capture_start();
        fork
          begin
            drive_at(start);
            smp_valid = 1'b1;
            smp_data  = high;
            tick();
            smp_valid = 1'b0;
            note_sample(high);
          end
          begin
            monitor_at(start + 1);
            while (det_head === head[12:0] && cycle_count < start + 40)
              @(monitor_tick);
            grant = cycle_count;
          end
          if (offset > -9) begin
            monitor_at(start + latency + offset);
            det_queue(word[12:0], 1'b0, 64'h0, 1'b0, 1'b0);
          end
        join
        det_drain();
        capture_words = 1'b0;

        if (det_head !== 13'(head + 31'd1))
          fail($sformatf("det_head %h after one word, expected %h", det_head, 13'(head + 31'd1)));
        if (offset == -9) begin
          latency = int'(grant - start - 1);
          note($sformatf("edge sweep: det_head moves %0d edges after the edge that takes the second sample", latency + 1));
          continue;
        end
        if (grant != start + 1 + latency)
          fail($sformatf("edge sweep: det_head moved on edge %0d, expected %0d as in calibration", grant, start + 1 + latency));
        if (captured.size() != 1) begin
          fail("edge sweep: no detector response captured");
          continue;
        end
        if (captured_accept[0] != grant + offset)
          fail($sformatf("edge sweep: request taken on edge %0d, wanted %0d", captured_accept[0], grant + offset));
        live[target][offset] = !captured_miss[0];
        case (target)
          0 : if (!captured_miss[0] || captured[0] !== 64'h0)
                fail($sformatf("edge sweep: read of the word at d = 4096 taken %0d edges from the grant: miss %b data %h",
                               offset, captured_miss[0], captured[0]));
          1 : if (captured_miss[0] ? captured[0] !== 64'h0 : captured[0] !== old_word)
                fail($sformatf("edge sweep: read of the word at d = 4095 taken %0d edges from the grant: miss %b data %h, old word %h",
                               offset, captured_miss[0], captured[0], old_word));
          default : if (captured_miss[0] ? captured[0] !== 64'h0 : captured[0] !== new_word)
                fail($sformatf("edge sweep: read of the word being written taken %0d edges from the grant: miss %b data %h, new word %h",
                               offset, captured_miss[0], captured[0], new_word));
        endcase
      end
    end

    for (int offset = -8; offset <= 4; offset++) begin
      if (live[1][offset] == live[2][offset])
        fail($sformatf("edge sweep: taken %0d edges from the grant, the word at d = 4095 live %b and the new word live %b",
                       offset, live[1][offset], live[2][offset]));
      if (live[1][offset])
        last_old = offset;
      else if (first_new == 100)
        first_new = offset;
      if (live[1][offset] && first_new != 100)
        monotone = 1'b0;
    end
    note($sformatf("edge sweep: the word at d = 4095 is read up to handshake edge G%0d, the new word from G+%0d",
                   last_old, first_new));
    if (!monotone || last_old == -100 || first_new == 100)
      fail("edge sweep: the d = 4095 word does not turn from live to missed once across the sweep");
    check_head_registers();
  endtask


  // A one-word burst at the window's tail against two pairs sent back to
  // back, which the FIFO holds without a drop. Each step sends the pairs one
  // edge later against the descriptor write. In the first step whose lane
  // request is judged at d = 4095 on the edge of the writer's grant, the
  // read is granted in the cycle before the writer's next word arrives, and
  // that word shares the read's bank row. It must wait four cycles for the
  // write-back, reserved four slots after the read, and still hold its own
  // samples. Later steps find the read earlier and wait 3, 2, 1 and 0
  // cycles. Earlier steps judge the word at d = 4096 and skip it.
  task automatic writer_meet_sweep();
    localparam int LAST_STEP = 64;
    logic [30:0] head;
    logic [30:0] word;
    logic [63:0] word1;
    logic [63:0] word3;
    logic [31:0] skips_before;
    logic [31:0] skips_after;
    longint      armed;
    int          first_done;
    int          skipped;
    int          waits [$];
    bit          subtracted [$];
    int          first_live = -1;
    int          settled    = 0;
    string       pattern    = "";

    reset_both();
    setup_window(31'h0622_7770, 2 * WINDOW_WORDS + 32, 3);
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 8));
    writer_wait_start();
    word1 = {16'h0400, 16'hFC40, 16'h1357, 16'h2468};
    word3 = {random_next(), random_next()};

    for (int step = 1; step <= LAST_STEP && settled < 3; step++) begin
      head = bench_head;
      word = head - 31'd4095;
      reg_read(REG_SKIP_COUNT, skips_before);
      first_done = done_log.size();
      write_burst_words(6'd9, burst_word0({word, 1'b0}, 12'd2, 4'd5, 16'h3C1F), word1, word3);
      armed = last_desc_transfer;
      drive_at(armed + step - 1);
      wait_longest = 0;
      for (int index = 0; index < 4; index++)
        send_sample(random_sample());
      wait_done(first_done + 1, 2000);
      wait_writer_idle();
      reg_read(REG_SKIP_COUNT, skips_after);
      skipped = int'(skips_after - skips_before);
      if (skipped > 1)
        fail($sformatf("writer meet step %0d: %0d words skipped in a one-word burst", step, skipped));
      if (done_log[done_log.size() - 1].flags !== (skipped > 0))
        fail($sformatf("writer meet step %0d: done_flags %b with %0d words skipped", step,
                       done_log[done_log.size() - 1].flags, skipped));
      waits.push_back(wait_longest);
      subtracted.push_back(skipped == 0);
      pattern = {pattern, (skipped > 0) ? " S" : $sformatf(" %0d", wait_longest)};
      if (skipped == 0 && first_live < 0)
        first_live = step - 1;
      if (first_live >= 0 && skipped == 0 && wait_longest == 0)
        settled++;

      // Both new words hold their samples, the burst's word is retired
      det_queue_word(head);
      det_queue_word(head + 31'd1);
      det_queue_word(word);
      det_drain();
    end
    writer_wait_stop("writer meet sweep");
    note($sformatf("writer meet sweep: writer wait by step, S for a skipped word:%s", pattern));

    if (first_live < 0) begin
      fail("writer meet sweep: the lane's word was skipped in every step");
    end else begin
      for (int index = 0; index < waits.size(); index++) begin
        if (index < first_live) begin
          if (waits[index] != 0)
            fail($sformatf("writer meet sweep: step %0d skipped the word but the writer waited %0d cycles", index + 1,
                           waits[index]));
        end else if (!subtracted[index]) begin
          fail($sformatf("writer meet sweep: step %0d skipped the word after step %0d had read it", index + 1,
                         first_live + 1));
        end else if (waits[index] != ((index - first_live < 4) ? 4 - (index - first_live) : 0)) begin
          fail($sformatf("writer meet sweep: step %0d waited %0d cycles, expected %0d", index + 1, waits[index],
                         (index - first_live < 4) ? 4 - (index - first_live) : 0));
        end
      end
    end
    reg_expect(REG_DROP_COUNT, 0, 32'hFFFF_FFFF, "DROP_COUNT after the writer meet sweep");
    check_head_registers();
  endtask

  // ===========================================================================
  // delay and saturate
  // ===========================================================================

  task automatic run_delay();
    run_static("delay", 8);
  endtask

  task automatic run_saturate();
    run_static("saturate", 8);
  endtask

  // ===========================================================================
  // detector
  // ===========================================================================

  localparam int HAMMER_BANK = 5;

  task automatic detector_bursts(input int first_slot, input logic [30:0] base, output longint first_write,
                                 output longint last_done);
    int first_done;
    first_done = done_log.size();
    for (int index = 0; index < 8; index++) begin
      write_burst(6'(first_slot + index), {base + 31'(300 + 80 * index), 1'b0}, 12'd512, 4'(index), 16'h0200);
      if (index == 0)
        first_write = last_desc_transfer;
    end
    wait_done(first_done + 8, 100000);
    last_done = done_log[done_log.size() - 1].cycle;
  endtask

  task automatic run_detector();
    logic [30:0] base = 31'h1555_0000;
    longint      first_write;
    longint      last_done;
    longint      reference_cycles;
    longint      shared_cycles;
    int          count_before;
    int          lane_words = 0;
    int          detector_grants;
    int          accepted_before;
    real         idle_rate;
    real         shared_rate;
    real         after_rate;
    int          hammer_bank;

    reset_both();
    setup_window(base, 2400, 3);

    // Lanes alone, the reference for DET_SHARE 0
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 0));
    detector_bursts(16, base, first_write, last_done);
    reference_cycles = last_done - first_write;
    note($sformatf("lanes alone: %0d cycles", reference_cycles));

    // Each bank in turn, starting with bank 5
    for (int step = 0; step < 8; step++) begin
      hammer_bank = (HAMMER_BANK + step) % 8;
      hammer_words.delete();
      for (int index = 1; index <= 30; index++)
        hammer_words.push_back(base + 31'(hammer_bank + 8 * index));
      lane_words = 0;
      for (int index = 0; index < 8; index++)
        lane_words += lane_words_in_bank({base + 31'(300 + 80 * index), 1'b0}, 12'd512, hammer_bank);

      // Detector alone
      reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 15));
      reader_mode = READER_HAMMER;
      ticks(64);
      count_before = det_hammer_count;
      ticks(512);
      idle_rate = real'(det_hammer_count - count_before) / 512.0;
      note($sformatf("bank %0d, detector alone: %0.3f responses per cycle", hammer_bank, idle_rate));

      // DET_SHARE 15 against four lanes on the same bank
      // The port issues at most one request every other cycle, so the lanes win
      // every slot in between without a contest. The detector must then keep
      // 15/16 of the rate that it has alone.
      count_before = det_hammer_count;
      detector_bursts(0, base, first_write, last_done);
      detector_grants = det_hammer_count - count_before;
      shared_rate     = real'(detector_grants) / real'(last_done - first_write);
      note($sformatf("DET_SHARE 15: %0d detector grants (%0.3f per cycle) against %0d lane words on bank %0d in %0d cycles",
                     detector_grants, shared_rate, lane_words, hammer_bank, last_done - first_write));
      if (shared_rate < idle_rate * 15.0 / 16.0 - 0.01)
        fail($sformatf("DET_SHARE 15 on bank %0d: detector rate %0.3f beside four lanes, below 15/16 of its rate %0.3f alone",
                       hammer_bank, shared_rate, idle_rate));

      // DET_SHARE 0: lanes run exactly as fast as without the detector. A
      // detector read is granted only in a cycle that no lane wants the bank,
      // and it neither reserves a write-back slot nor enters the hazard table,
      // so no lane grant can move.
      reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 0));
      ticks(32);
      count_before = det_hammer_count;
      detector_bursts(8, base, first_write, last_done);
      shared_cycles = last_done - first_write;
      note($sformatf("DET_SHARE 0 on bank %0d: lanes took %0d cycles alone and %0d beside the detector, which had %0d grants",
                     hammer_bank, reference_cycles, shared_cycles, det_hammer_count - count_before));
      if (shared_cycles > reference_cycles + reference_cycles / 32 + 16)
        fail($sformatf("DET_SHARE 0: lanes slowed from %0d to %0d cycles by the detector", reference_cycles, shared_cycles));
      else if (shared_cycles != reference_cycles)
        fail($sformatf("DET_SHARE 0 on bank %0d: lanes took %0d cycles beside the detector and %0d alone",
                       hammer_bank, shared_cycles, reference_cycles));
      reader_stop();
    end

    // DET_SHARE 0 with the lanes idle, on bank 5
    hammer_words.delete();
    for (int index = 1; index <= 30; index++)
      hammer_words.push_back(base + 31'(HAMMER_BANK + 8 * index));
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 15));
    reader_mode = READER_HAMMER;
    ticks(64);
    count_before = det_hammer_count;
    ticks(512);
    idle_rate = real'(det_hammer_count - count_before) / 512.0;
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 0));
    ticks(32);
    count_before = det_hammer_count;
    ticks(512);
    after_rate = real'(det_hammer_count - count_before) / 512.0;
    note($sformatf("DET_SHARE 0 with lanes idle: %0.3f responses per cycle", after_rate));
    if (after_rate < 0.95 * idle_rate || after_rate == 0.0)
      fail($sformatf("DET_SHARE 0 with lanes idle: %0.3f responses per cycle, alone it had %0.3f", after_rate, idle_rate));
    reader_stop();

    // Response back-pressure under lane load
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 8));
    count_before = done_log.size();
    for (int index = 0; index < 8; index++)
      write_burst(6'(24 + index), {base + 31'(300 + 80 * index), 1'b0}, 12'd512, 4'(index), 16'h0200);
    rsp_mode        = RSP_NEVER;
    accepted_before = det_accepted;
    for (int index = 0; index < 40; index++)
      det_queue_word(base + 31'(3 + 7 * index));
    ticks(100);
    if (det_accepted - accepted_before != 8)
      fail($sformatf("with det_rsp_ready low %0d requests were taken, expected 8", det_accepted - accepted_before));
    if (det_req_ready !== 1'b0)
      fail("det_req_ready high with eight responses waiting");
    rsp_mode = RSP_RANDOM;
    det_drain();
    reader_near = 8;
    reader_far  = 1100;
    reader_gap  = 1;
    reader_mode = READER_WINDOW;
    ticks(1500);
    reader_stop();
    rsp_mode = RSP_ALWAYS;
    wait_done(count_before + 8, 100000);
    reg_expect(REG_DROP_COUNT, 0, 32'hFFFF_FFFF, "DROP_COUNT");
  endtask

  // ===========================================================================
  // descriptor
  // ===========================================================================

  task automatic run_descriptor();
    logic [5:0]  case_slots [$];
    logic [63:0] seen_slots = '0;
    logic [5:0]  invalid_slots [3];
    logic [11:0] invalid_lengths [3] = '{12'd0, 12'd2049, 12'd4095};
    logic [5:0]  first_slot;
    logic [63:0] word0;
    logic [31:0] status;
    int          half;
    int          total;
    int          drained;
    int          found = 0;

    load_case("delay");
    for (int index = 0; index < case_desc_count; index++)
      if (!seen_slots[case_desc[index][71:66]]) begin
        seen_slots[case_desc[index][71:66]] = 1'b1;
        case_slots.push_back(case_desc[index][71:66]);
      end
    for (int slot = SLOTS - 1; slot >= 0 && found < 3; slot--)
      if (!seen_slots[slot]) begin
        invalid_slots[found] = 6'(slot);
        found++;
      end
    half       = case_slots.size() / 2;
    first_slot = case_slots[0];
    total      = case_done_count + 3;

    case_prefill_window(1'b1);
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b0, 8));

    // Dispatch off: first half of the slots and the invalid lengths stay armed
    for (int index = 0; index < case_desc_count; index++)
      for (int slot = 0; slot < half; slot++)
        if (case_desc[index][71:66] == case_slots[slot])
          desc_write(case_desc[index][71:64], case_desc[index][63:0]);
    for (int index = 0; index < 3; index++) begin
      word0 = {16'h1234, 4'd5, invalid_lengths[index], case_desc[0][31:0]};
      desc_write({invalid_slots[index], 2'd0}, word0);
      desc_write({invalid_slots[index], 2'd1}, {16'h7000, 16'h7000, 16'h0100, 16'h0040});
      desc_write({invalid_slots[index], 2'd2}, 64'h0);
      desc_write({invalid_slots[index], 2'd3}, 64'hFFFF_0000_5555_AAAA);
    end
    ticks(256);
    if (done_log.size() != 0)
      fail("a burst ran with DISPATCH_EN clear");
    check_armed();
    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_FF03, "STATUS with DISPATCH_EN clear");

    // Rewrite of an armed slot is held until its done record
    desc_write({first_slot, 2'd1}, 64'h7FFF_7FFF_0000_0000);
    if (!hold_active)
      fail("the rewrite of an armed slot was not seen as held");

    fork
      begin
        // Second half, each slot rewritten while it is dispatched or running
        for (int slot = half; slot < case_slots.size(); slot++) begin
          for (int index = 0; index < case_desc_count; index++)
            if (case_desc[index][71:66] == case_slots[slot])
              desc_write(case_desc[index][71:64], case_desc[index][63:0]);
          ticks(slot - half);
          desc_write({case_slots[slot], 2'd0}, {16'hFFFF, 4'd0, 12'd2048, 32'h0000_0000});
        end
      end
      begin
        ticks(300);
        if (done_log.size() != 0 || !hold_active)
          fail("the held rewrite or a burst moved with DISPATCH_EN clear");
        reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 8));
        while (done_log.size() < 2)
          tick();
        reg_write(REG_CTRL, ctrl_value(1'b1, 1'b0, 8));
        wait_lanes_idle();
        ticks(8);
        drained = done_log.size();
        ticks(1500);
        if (done_log.size() != drained)
          fail($sformatf("%0d bursts finished after DISPATCH_EN was cleared and the lanes drained",
                         done_log.size() - drained));
        // The port is stalled behind a held write here, so ARMED stands still
        if (hold_active)
          check_armed();
        reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 8));
      end
    join

    wait_done(total, 100000);
    ticks(64);
    if (hold_active)
      fail($sformatf("a write to slot %0d is still held", hold_slot));

    // Records: the case's, plus one flagged record for each invalid length
    for (int index = 0; index < 3; index++)
      case_done[case_done_count + index] = {2'b01, invalid_slots[index]};
    case_done_count += 3;
    case_check_done(0);
    case_done_count -= 3;
    case_check_reads();
    reg_expect(REG_DONE_COUNT, total, 32'hFFFF_FFFF, "DONE_COUNT");
    reg_read(REG_STATUS, status);
    if (status[15:8] != 8'h0)
      fail($sformatf("LANE_BUSY %h after every burst finished", status[15:8]));
    check_armed();

    dispatch_order();
  endtask

  // Order in which round robin takes the armed slots, starting after last
  function automatic void round_robin(input logic [63:0] armed, input int last, ref logic [5:0] order [$]);
    order.delete();
    for (int step = 1; step <= SLOTS; step++)
      if (armed[(last + step) % SLOTS])
        order.push_back(6'((last + step) % SLOTS));
  endfunction

  task automatic arm_short(input logic [5:0] slots [$], input logic [30:0] word);
    foreach (slots[index])
      write_burst(slots[index], {word - 31'(8 * index), 1'b0}, 12'd2, 4'(index), 16'h0100);
  endtask

  // Done records from first on must come in the given order
  task automatic check_done_order(input int first, input logic [5:0] order [$], input string what);
    string seen = "";
    bit    good = 1'b1;
    for (int index = 0; index < order.size(); index++) begin
      if (first + index >= done_log.size()) begin
        good = 1'b0;
        break;
      end
      seen = {seen, $sformatf(" %0d", done_log[first + index].slot)};
      if (done_log[first + index].slot != order[index])
        good = 1'b0;
    end
    note($sformatf("%s: done records in the order%s", what, seen));
    if (!good) begin
      seen = "";
      foreach (order[index])
        seen = {seen, $sformatf(" %0d", order[index])};
      fail($sformatf("%s: done records out of round-robin order, expected%s", what, seen));
    end
  endtask

  // The interface leaves the pointer after a core reset open. The bench
  // assumes the search starts at slot 0, as if slot 63 had been taken last.
  // Later rounds run with every lane but one held by a long burst, so that
  // slots are taken one at a time and done records follow dispatch order.
  task automatic dispatch_order();
    logic [5:0]  first_set [$]  = '{6'd9, 6'd2, 6'd40, 6'd5, 6'd1};
    logic [5:0]  second_set [$] = '{6'd0, 6'd63, 6'd7, 6'd33};
    logic [5:0]  blockers [$];
    logic [5:0]  order [$];
    logic [5:0]  first_group [$];
    logic [63:0] armed;
    logic [31:0] lanes;
    logic [31:0] status;
    logic [30:0] word;
    int          first;
    int          blocker_done;

    reset_both();
    setup_window(31'h0246_0000, 4000, 3);
    reg_read(REG_CONFIG, lanes);
    word = bench_head - 31'd100;

    // First round after a core reset
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b0, 8));
    arm_short(first_set, word);
    armed = '0;
    foreach (first_set[index])
      armed[first_set[index]] = 1'b1;
    round_robin(armed, SLOTS - 1, order);
    first = done_log.size();
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 8));
    wait_done(first + first_set.size(), 20000);
    for (int index = 0; index < order.size(); index++)
      if (index < int'(lanes[7:0]))
        first_group.push_back(order[index]);
    for (int index = first; index < done_log.size(); index++) begin
      if (index - first < int'(lanes[7:0])) begin
        if (!(done_log[index].slot inside {first_group}))
          fail($sformatf("slot %0d finished among the first %0d after a core reset, outside the first round-robin group",
                         done_log[index].slot, lanes[7:0]));
      end else if (done_log[index].slot != order[index - first]) begin
        fail($sformatf("slot %0d finished in place %0d after a core reset, expected slot %0d",
                       done_log[index].slot, index - first, order[index - first]));
      end
    end
    check_done_order(first, order, "first round after a core reset");

    // Hold every lane but one
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 8));
    for (int index = 0; index < int'(lanes[7:0]) - 1; index++) begin
      blockers.push_back(6'(index < 2 ? 3 + index : 2 + 2 * index));
      write_burst(blockers[index], {bench_head - 31'(1900), 1'b0}, 12'd2048, 4'(index), 16'h0040);
    end
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(REG_STATUS, status);
      if (count_ones(64'(status[15:8])) == int'(lanes[7:0]) - 1)
        break;
    end
    if (count_ones(64'(status[15:8])) != int'(lanes[7:0]) - 1)
      fail($sformatf("LANE_BUSY %h with %0d long bursts running", status[15:8], blockers.size()));
    blocker_done = done_log.size();

    // Second round, from the last long burst on
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b0, 8));
    arm_short(first_set, word);
    round_robin(armed, int'(blockers[blockers.size() - 1]), order);
    first = done_log.size();
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 8));
    wait_done(first + first_set.size(), 20000);
    check_done_order(first, order, "second round with one free lane");

    // Third round, from the last slot of the second
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b0, 8));
    arm_short(second_set, word - 31'd200);
    armed = '0;
    foreach (second_set[index])
      armed[second_set[index]] = 1'b1;
    round_robin(armed, int'(order[order.size() - 1]), order);
    first = done_log.size();
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 8));
    wait_done(first + second_set.size(), 20000);
    check_done_order(first, order, "third round with one free lane");

    for (int index = blocker_done; index < done_log.size(); index++)
      if (done_log[index].slot inside {blockers})
        fail("a long burst finished before the short ones, so the order was not taken with one free lane");
    wait_done(done_log.size() + blockers.size(), 20000);
    check_armed();
  endtask

  // ===========================================================================
  // maxrate
  // ===========================================================================

  task automatic run_maxrate();
    logic [30:0] base = 31'h0765_4320;
    logic [30:0] head_before;
    logic [63:0] pairs [$];
    logic [31:0] drops;
    logic [31:0] head_now;
    int          first_done;
    int          written;
    int          position;
    int          sent_pairs;

    reset_both();
    setup_window(base, 4096, 3);
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 15));
    writer_wait_start();

    // Highest rate with every lane and the detector busy
    reader_near = 16;
    reader_far  = 2040;
    reader_gap  = 1;
    reader_mode = READER_WINDOW;
    first_done  = done_log.size();
    stream_stop = 1'b0;
    fork
      stream_random(3, 3000);
      for (int index = 0; index < 8; index++)
        write_burst(6'(index), {bench_head - 31'(2000 - 120 * index), 1'b0}, 12'd2048, 4'(index), 16'h0180);
    join
    wait_done(first_done + 8, 100000);
    reader_stop();
    writer_wait_stop("one sample in three cycles");
    reg_expect(REG_DROP_COUNT, 0, 32'hFFFF_FFFF, "DROP_COUNT at one sample in three cycles");
    check_head_registers();
    for (int distance = 1500; distance > 0; distance -= 3)
      det_queue_word(bench_head - 31'(distance));
    det_drain();

    // Above the highest rate: every pair is either stored in order or counted
    hammer_words.delete();
    for (int index = 0; index < 32; index++)
      hammer_words.push_back(bench_head - 31'(2600 + 11 * index));
    reader_mode = READER_HAMMER;
    first_done  = done_log.size();
    for (int index = 0; index < 8; index++)
      write_burst(6'(8 + index), {bench_head - 31'(2000 - 120 * index), 1'b0}, 12'd2048, 4'(index), 16'h0180);
    head_before    = bench_head;
    writer_tracked = 1'b0;
    for (int index = 0; index < 2048; index += 2) begin
      pairs.push_back({random_sample(), random_sample()});
      send_sample(pairs[pairs.size() - 1][31:0]);
      send_sample(pairs[pairs.size() - 1][63:32]);
    end
    sent_pairs = pairs.size();
    wait_done(first_done + 8, 100000);
    reader_stop();
    wait_writer_idle();
    reg_read(REG_DROP_COUNT, drops);
    reg_read(REG_HEAD, head_now);
    written = int'(head_now[30:0] - head_before);
    note($sformatf("one sample per cycle: %0d pairs sent, %0d stored, %0d dropped", sent_pairs, written, drops));
    if (written + int'(drops) != sent_pairs)
      fail($sformatf("%0d pairs stored and %0d counted as dropped, but %0d were sent", written, drops, sent_pairs));
    if (drops == 0)
      note("no pair was dropped at one sample per cycle, so the drop count itself was not exercised");

    // Stored words are the sent pairs in order, with the dropped ones left out
    writer_tracked = 1'b1;
    bench_head     = head_now[30:0];
    bench_fill     = (bench_fill + written > WINDOW_WORDS) ? WINDOW_WORDS : bench_fill + written;
    captured.delete();
    capture_words = 1'b1;
    for (int index = 0; index < written; index++)
      det_queue(13'(head_before + 31'(index)), 1'b0, 64'h0, 1'b1, 1'b0);
    det_drain();
    capture_words = 1'b0;
    position      = 0;
    if (captured.size() != written)
      fail($sformatf("%0d stored words read back, expected %0d", captured.size(), written));
    foreach (captured[index]) begin
      while (position < sent_pairs && pairs[position] != captured[index])
        position++;
      if (position >= sent_pairs) begin
        fail($sformatf("stored word %0d (%h) is not among the pairs sent, in order", index, captured[index]));
        break;
      end
      position++;
    end

    drop_sweep();
  endtask

  // One sample per cycle while four lanes move in step through one bank at a
  // time, with the lanes' bank phase against the writer swept over all eight
  // banks. Every pair sent is either stored or counted as dropped. The last
  // phase disables the writer under this load and loads the head at once, to
  // meet a writer that still holds words.
  task automatic drop_sweep();
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [31:0] head_now;
    logic [31:0] fill_now;
    logic [31:0] unused;
    logic [30:0] head_before;
    logic [30:0] load_value;
    logic [12:0] head_seen;
    int          first_done;
    int          sent;
    int          stored;
    int          total_drops = 0;
    int          moves_after;
    bit          error;
    bit          abandoned;
    bit          cut;

    reset_both();
    setup_window(31'h0515_0000, 8192, 3);
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 15));

    for (int phase = 0; phase < 9; phase++) begin
      reg_read(REG_DROP_COUNT, drops_before);
      head_before    = bench_head;
      writer_tracked = 1'b0;
      first_done     = done_log.size();
      reader_near    = 8;
      reader_far     = 3000;
      reader_gap     = 1;
      reader_mode    = READER_WINDOW;
      for (int lane = 0; lane < 4; lane++)
        write_burst(6'(lane), {bench_head - 31'(2600 - 64 * lane - phase % 8), 1'b0}, 12'd2048, 4'(lane), 16'h0100);
      sent = 0;
      if (phase < 8) begin
        while (done_log.size() < first_done + 4 && sent < 4000) begin
          send_sample(random_sample());
          sent++;
        end
        if (sent % 2 != 0) begin
          send_sample(random_sample());
          sent++;
        end
      end else begin
        fork
          begin
            stream_stop = 1'b0;
            stream_random(1, 0);
          end
          begin
            ticks(600);
            reader_stop();
            reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 15));
            head_seen  = det_head;
            load_value = bench_head - 31'd5000;
            apb.transfer(1'b1, REG_HEAD, {1'b0, load_value}, unused, error, abandoned, cut);
            moves_after = 0;
            for (int cycle = 0; cycle < 40; cycle++) begin
              @(monitor_tick);
              if (det_head !== head_seen && det_head !== load_value[12:0])
                moves_after++;
              head_seen = det_head;
            end
            stream_stop = 1'b1;
          end
        join
      end
      wait_done(first_done + 4, 20000);
      reader_stop();
      wait_writer_idle();
      reg_read(REG_DROP_COUNT, drops_after);
      reg_read(REG_HEAD, head_now);
      reg_read(REG_FILL, fill_now);
      stored = int'(head_now[30:0] - head_before);
      writer_tracked = 1'b1;
      pair_pending   = 1'b0;
      if (phase < 8) begin
        total_drops += int'(drops_after - drops_before);
        note($sformatf("drop sweep phase %0d: %0d pairs sent, %0d stored, %0d dropped", phase, sent / 2, stored,
                       drops_after - drops_before));
        if (stored + int'(drops_after - drops_before) != sent / 2)
          fail($sformatf("drop sweep phase %0d: %0d pairs stored and %0d dropped, but %0d sent", phase, stored,
                         drops_after - drops_before, sent / 2));
        bench_head = head_now[30:0];
        bench_fill = (bench_fill + stored > WINDOW_WORDS) ? WINDOW_WORDS : bench_fill + stored;
      end else begin
        note($sformatf("head load under load: pslverr %b, det_head moved %0d times after the write ended, HEAD %h FILL %0d",
                       error, moves_after, head_now, fill_now));
        if (moves_after > 0 && !error)
          fail("a HEAD write was taken while the disabled writer still held words");
        if (error && (head_now[30:0] == load_value || fill_now[12:0] == 13'd0))
          fail("a refused HEAD write changed HEAD or FILL");
        if (!error && (head_now[30:0] != load_value || fill_now[12:0] != 13'd0))
          fail($sformatf("a HEAD write without pslverr left HEAD %h FILL %0d", head_now, fill_now));
        if (moves_after == 0)
          note("the writer was idle before the HEAD write arrived, so the refusal while busy was not exercised");
        bench_head = head_now[30:0];
        bench_fill = fill_now[12:0];
        shadow.delete();
        writer_model = 1'b0;
      end
    end
    if (total_drops == 0)
      note("no pair was dropped in any bank phase, so DROP_COUNT was only seen at zero");
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 15));
    check_head_registers();
  endtask

  // ===========================================================================
  // apb
  // ===========================================================================

  task automatic run_apb();
    logic [11:0] read_only [9] = '{REG_ID, REG_STATUS, REG_FILL, REG_ARMED_LO, REG_ARMED_HI, REG_DONE_COUNT,
                                   REG_SKIP_COUNT, REG_DROP_COUNT, REG_CONFIG};
    logic [11:0] unmapped [6]  = '{12'h02C, 12'h030, 12'h03C, 12'h100, 12'h7FC, 12'hFFC};
    logic [11:0] unaligned [9] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h00D, 12'h00E, 12'h029};
    logic [31:0] ctrl_values [5] = '{32'h0000_00F3, 32'h0000_0000, 32'h0000_00A2, 32'h0000_0050, 32'h0000_0000};
    logic [31:0] lanes;
    logic [31:0] previous;
    logic [31:0] status;
    logic [31:0] mask;
    logic [31:0] sample_a;
    logic [31:0] sample_b;
    logic [31:0] sample_c;
    logic [30:0] head1 = 31'h2AAA_5550;
    bit          error;
    bit          busy_seen = 1'b0;
    int          id_edges;

    reset_both();

    // Reset values
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset value");
    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_FF03, "STATUS reset value");
    reg_expect(REG_HEAD, 32'h0, 32'hFFFF_FFFF, "HEAD reset value");
    reg_expect(REG_FILL, 32'h0, 32'hFFFF_FFFF, "FILL reset value");
    reg_expect(REG_ARMED_LO, 32'h0, 32'hFFFF_FFFF, "ARMED_LO reset value");
    reg_expect(REG_ARMED_HI, 32'h0, 32'hFFFF_FFFF, "ARMED_HI reset value");
    reg_expect(REG_DONE_COUNT, 32'h0, 32'hFFFF_FFFF, "DONE_COUNT reset value");
    reg_expect(REG_SKIP_COUNT, 32'h0, 32'hFFFF_FFFF, "SKIP_COUNT reset value");
    reg_expect(REG_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "DROP_COUNT reset value");
    reg_read(REG_CONFIG, lanes);
    note($sformatf("CONFIG reads %0d lanes", lanes));
    if (lanes[7:0] < 3 || lanes[7:0] > 5)
      fail($sformatf("CONFIG reads %h, expected a lane count of 3 to 5", lanes));

    // CTRL fields
    foreach (ctrl_values[index]) begin
      reg_write(REG_CTRL, ctrl_values[index]);
      reg_expect(REG_CTRL, ctrl_values[index], 32'hFFFF_FFFF, "CTRL after a write");
    end

    // HEAD, with the writer disabled
    reg_write(REG_HEAD, 32'h7FFF_FFFF);
    check_head_registers();
    reg_write(REG_HEAD, 32'h1234_5678);
    check_head_registers();
    reg_write(REG_HEAD, 32'hFFFF_FFFF);
    check_head_registers();

    // Read-only registers ignore writes
    foreach (read_only[index]) begin
      mask = (read_only[index] == REG_STATUS) ? 32'h0000_FF03 : 32'hFFFF_FFFF;
      reg_read(read_only[index], previous);
      apb.write(read_only[index], ~previous, error);
      if (error)
        fail($sformatf("write to read-only 0x%03h ended with pslverr", read_only[index]));
      reg_expect(read_only[index], previous, mask, "read-only register after a write");
    end

    // Unmapped and unaligned addresses
    foreach (unmapped[index]) begin
      reg_expect_error(1'b0, unmapped[index], 32'h0, "unmapped read");
      reg_expect_error(1'b1, unmapped[index], 32'hFFFF_FFFF, "unmapped write");
    end
    foreach (unaligned[index]) begin
      reg_expect_error(1'b0, unaligned[index], 32'h0, "unaligned read");
      reg_expect_error(1'b1, unaligned[index], 32'hFFFF_FFFF, "unaligned write");
    end
    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after unmapped and unaligned writes");
    check_head_registers();

    // HEAD write refused with the writer enabled
    reg_write(REG_CTRL, CTRL_WRITER);
    reg_expect_error(1'b1, REG_HEAD, 32'h0ABC_DEF0, "HEAD write with the writer enabled");
    check_head_registers();

    // A lone sample keeps the writer busy until its partner arrives
    sample_a = random_sample();
    sample_b = random_sample();
    sample_c = random_sample();
    send_gap(sample_a, 3);
    ticks(16);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0002, "STATUS.WRITER_IDLE with one sample waiting");
    send_gap(sample_b, 3);
    wait_writer_idle();
    check_head_registers();
    det_queue(13'(bench_head - 31'd1), 1'b1, {sample_b, sample_a}, 1'b1, 1'b0);
    det_drain();

    // Disabling the writer drops a lone sample
    send_gap(sample_c, 3);
    ticks(16);
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_STATUS, 32'h2, 32'h0000_0002, "STATUS.WRITER_IDLE after the writer was disabled");
    check_head_registers();
    reg_write(REG_HEAD, {1'b0, head1});
    reg_write(REG_CTRL, CTRL_WRITER);
    sample_a = random_sample();
    sample_b = random_sample();
    send_gap(sample_a, 3);
    send_gap(sample_b, 3);
    wait_writer_idle();
    check_head_registers();
    det_queue(head1[12:0], 1'b1, {sample_b, sample_a}, 1'b1, 1'b0);
    det_queue_word(head1 - 31'd1);
    det_queue_word(head1 + 31'd1);
    det_drain();

    // Armed slots, lane status and counts
    send_random(600, 3);
    wait_writer_idle();
    write_burst(6'd5, {head1 + 31'd10, 1'b0}, 12'd400, 4'd3, 16'h0100);
    write_burst(6'd40, {bench_head + 31'd50, 1'b0}, 12'd64, 4'd0, 16'h0100);
    check_armed();
    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_FF03, "STATUS with armed slots and DISPATCH_EN clear");
    ticks(200);
    if (done_log.size() != 0)
      fail("a burst ran with DISPATCH_EN clear");
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 8));
    for (int poll = 0; poll < 60 && done_log.size() < 2; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[15:8] != 8'h0)
        busy_seen = 1'b1;
      if (count_ones(64'(status[15:8])) > 2 || (status[15:8] >> lanes[7:0]) != 0)
        fail($sformatf("LANE_BUSY %h with two bursts armed and %0d lanes", status[15:8], lanes[7:0]));
    end
    wait_done(2, 20000);
    if (!busy_seen)
      fail("LANE_BUSY was never seen set while a burst of 400 samples ran");
    foreach (done_log[index]) begin
      if (done_log[index].slot == 6'd5 && done_log[index].flags != 1'b0)
        fail("slot 5 on live words finished with done_flags set");
      if (done_log[index].slot == 6'd40 && done_log[index].flags != 1'b1)
        fail("slot 40 on unwritten words finished without done_flags");
    end
    check_armed();
    reg_expect(REG_DONE_COUNT, 2, 32'hFFFF_FFFF, "DONE_COUNT after two bursts");
    reg_expect(REG_SKIP_COUNT, 32, 32'hFFFF_FFFF, "SKIP_COUNT after a burst of 32 unwritten words");
    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_FF03, "STATUS after the bursts");
    reg_expect(REG_DROP_COUNT, 0, 32'hFFFF_FFFF, "DROP_COUNT");

    head_load_under_lanes();
    apb_id_edges(id_edges);
    core_reset_first_access(1'b0, REG_CTRL, id_edges);
    core_reset_first_access(1'b1, REG_HEAD, id_edges);
    core_reset_first_access(1'b0, REG_DONE_COUNT, id_edges);
    core_reset_first_access(1'b0, REG_STATUS, id_edges);
    core_reset_first_access(1'b0, REG_STATUS, id_edges, 1'b1);
    core_reset_first_access(1'b0, REG_CTRL, id_edges, 1'b1);
  endtask

  // With the writer disabled and idle a head load is allowed while lanes run.
  // Every later lane word and detector read must then miss, and the rows that
  // the writer fills again afterwards must hold exactly the new samples.
  task automatic head_load_under_lanes();
    logic [30:0] base = 31'h0333_1000;
    logic [30:0] new_head;
    logic [30:0] word;
    logic [31:0] skips_before;
    logic [31:0] skips_after;
    longint      first_write = 0;
    longint      load_cycle;
    int          first_done;
    int          skipped;
    int          lowest;

    reset_both();
    setup_window(base, 8192, 3);
    reg_write(REG_CTRL, ctrl_value(1'b0, 1'b1, 8));
    reg_read(REG_SKIP_COUNT, skips_before);
    first_done  = done_log.size();
    reader_near = 8;
    reader_far  = 4000;
    reader_gap  = 2;
    reader_mode = READER_WINDOW;
    for (int index = 0; index < 4; index++) begin
      write_burst(6'(10 + index), {bench_head - 31'(4000 - 1000 * index), 1'b0}, 12'd2000, 4'(index), 16'h0200);
      if (index == 0)
        first_write = last_desc_transfer;
    end
    ticks(200);
    reader_stop();

    // Load the head onto the first burst's words
    new_head = bench_head - 31'd4000;
    reg_write(REG_HEAD, {1'b0, new_head});
    load_cycle = cycle_count;
    check_head_registers();
    for (int distance = 0; distance < 8192; distance += 61)
      det_queue(13'(new_head - 31'(distance)), 1'b1, 64'h0, 1'b1, 1'b1);
    det_drain();
    if (done_log.size() != first_done)
      fail("a burst of 2,000 samples finished before the head load, so the load met no running lane");
    wait_done(first_done + 4, 20000);
    for (int index = first_done; index < done_log.size(); index++)
      if (done_log[index].flags !== 1'b1)
        fail($sformatf("slot %0d ran across a head load without done_flags", done_log[index].slot));

    // Each lane takes at most one word every two cycles before the load
    reg_read(REG_SKIP_COUNT, skips_after);
    skipped = int'(skips_after - skips_before);
    lowest  = 4000 - 2 * int'(load_cycle - first_write);
    note($sformatf("head load under lanes: %0d of 4000 words skipped, at least %0d expected", skipped, lowest));
    if (skipped > 4000 || skipped < lowest)
      fail($sformatf("SKIP_COUNT rose by %0d across a head load, expected %0d to 4000", skipped, lowest));

    // Rows of the running bursts filled again
    reg_write(REG_CTRL, ctrl_value(1'b1, 1'b1, 8));
    send_random(2 * 1200, 3);
    wait_writer_idle();
    check_head_registers();
    for (word = new_head; word != bench_head; word++)
      det_queue(word[12:0], 1'b1, shadow[word], 1'b1, 1'b0);
    det_queue(13'(new_head - 31'd1), 1'b1, 64'h0, 1'b1, 1'b1);
    det_queue(13'(new_head - 31'd1000), 1'b1, 64'h0, 1'b1, 1'b1);
    det_drain();
    reg_expect(REG_DROP_COUNT, 0, 32'hFFFF_FFFF, "DROP_COUNT after the head load");
  endtask

  // Edges from the setup phase's first edge to the end of an ID read. The
  // interface gives ID no latency, so the bench measures it and holds the
  // accesses that must complete at once to the same figure.
  task automatic apb_id_edges(output int edges);
    logic [31:0] data;
    bit          error;
    bit          abandoned;
    bit          cut;
    longint      first_edge;
    @(posedge pclk);
    first_edge = pclk_count;
    #(4.0);
    apb.transfer(1'b0, REG_ID, 32'h0, data, error, abandoned, cut, 1'b1);
    edges = int'(pclk_count - first_edge);
    note($sformatf("ID read in normal operation ends %0d pclk edges after the edge that starts its setup phase", edges));
    if (error || data !== ID_VALUE)
      fail($sformatf("ID read: data %h pslverr %b", data, error));
    if (edges < 2)
      fail($sformatf("ID read ended %0d edges after its setup phase began, faster than APB allows", edges));
  endtask

  // The pclk copy of the core reset asserts at once, so an access whose setup
  // phase follows the first pclk edge after rst_n falls must see it: pslverr
  // with the latency of an ID read, or STATUS.CORE_RESET for the status register.
  // With on_edge set, rst_n falls inside the setup phase, so the edge that
  // first samples the transfer is already the first edge of the reset.
  task automatic core_reset_first_access(input bit write, input logic [11:0] addr, input int id_edges,
                                         input bit on_edge = 1'b0);
    logic [31:0] data;
    bit          error;
    bit          abandoned;
    bit          cut;
    longint      first_edge;
    int          edges;

    @(posedge pclk);
    if (on_edge) begin
      first_edge = pclk_count;
      #(4.0);
      fork
        apb.transfer(write, addr, 32'h0000_0013, data, error, abandoned, cut, 1'b1);
        begin
          #(3.0);
          rst_n = 1'b0;
          core_reset_model();
        end
      join
    end else begin
      #(7.0);
      rst_n = 1'b0;
      core_reset_model();
      @(posedge pclk);
      first_edge = pclk_count;
      #(4.0);
      apb.transfer(write, addr, 32'h0000_0013, data, error, abandoned, cut, 1'b1);
    end
    edges = int'(pclk_count - first_edge);
    note($sformatf("access of 0x%03h (write %b) in the first pclk cycle of a core reset, on its edge %b: %0d pclk edges, pslverr %b, data %h",
                   addr, write, on_edge, edges, error, data));
    if (addr == REG_STATUS) begin
      if (error || data[0] !== 1'b1)
        fail($sformatf("STATUS in the first pclk cycle of a core reset reads %h with pslverr %b, expected CORE_RESET 1",
                       data, error));
      if (edges != id_edges)
        fail($sformatf("STATUS read in the first pclk cycle of a core reset took %0d pclk edges, an ID read %0d",
                       edges, id_edges));
    end else begin
      if (!error)
        fail($sformatf("access to 0x%03h in the first pclk cycle of a core reset ended without pslverr", addr));
      if (edges != id_edges)
        fail($sformatf("access to 0x%03h in the first pclk cycle of a core reset took %0d pclk edges, an ID read %0d",
                       addr, edges, id_edges));
      if (!write && data !== 32'h0)
        fail($sformatf("read of 0x%03h in the first pclk cycle of a core reset returned %h", addr, data));
    end
    ticks(6);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    ticks(16);
    check_head_registers();
    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a core reset");
  endtask
