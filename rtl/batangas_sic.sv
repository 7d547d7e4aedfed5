// =============================================================================
// batangas_sic.sv : sample buffer and replica subtractor top
// =============================================================================

module batangas_sic #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // Sample input
  input  logic        smp_valid,
  input  logic [31:0] smp_data,

  // Descriptor write
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [7:0]  desc_addr,
  input  logic [63:0] desc_data,

  // Detector read
  input  logic        det_req_valid,
  output logic        det_req_ready,
  input  logic [12:0] det_req_addr,
  output logic        det_rsp_valid,
  input  logic        det_rsp_ready,
  output logic [63:0] det_rsp_data,
  output logic        det_rsp_miss,
  output logic [12:0] det_head,

  // Burst done
  output logic        done_valid,
  output logic [5:0]  done_slot,
  output logic        done_flags,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int BANKS = 8;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic apb_rst_n;

  sic_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  sic_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Unit signals
  // ---------------------------------------------------------------------------

  // Writer
  logic        writer_en;
  logic        head_load;
  logic [30:0] head_load_value;
  logic [30:0] head;
  logic [12:0] fill;
  logic        wr_valid;
  logic [63:0] wr_data;
  logic        wr_grant;
  logic        writer_idle;
  logic        writer_active;
  logic        drop_pulse;

  // Arbiter
  logic                   arbiter_busy;
  logic [BANKS-1:0]       bank_clk_en;
  logic [BANKS-1:0]       bank_clk;
  logic                   det_valid;
  logic [12:0]            det_addr;
  logic                   det_ready;
  logic                   det_rd_valid;
  logic                   det_rd_miss;
  logic [63:0]            det_rd_data;
  logic [3:0]             det_share;

  // Lanes
  logic [LANES-1:0]        lane_req_valid;
  logic [LANES-1:0][30:0]  lane_req_addr;
  logic [LANES-1:0]        lane_req_ready;
  logic [LANES-1:0]        lane_rd_valid;
  logic [LANES-1:0]        lane_rd_skip;
  logic [LANES-1:0][63:0]  lane_rd_data;
  logic [LANES-1:0][63:0]  lane_wr_data;
  logic [LANES-1:0]        lane_busy;
  logic [LANES-1:0]        lane_done_valid;
  logic [LANES-1:0][5:0]   lane_done_slot;
  logic [LANES-1:0]        lane_done_flags;
  logic [LANES-1:0]        lane_done_ready;
  logic [LANES-1:0]        lane_skip_count;

  // Descriptor store
  logic                    dispatch_en;
  logic [LANES-1:0]        start;
  logic [5:0]              start_slot;
  logic [191:0]            start_desc;
  logic [63:0]             owned;
  logic                    desc_active;

  // Detector port
  logic                    det_active;

  // Register file
  logic        core_request;
  logic [3:0]  core_address;
  logic        core_write;
  logic [31:0] core_write_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;
  logic        core_error;
  logic        core_reset_shown;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic writer_clk;
  logic arbiter_clk;
  logic desc_clk;
  logic det_clk;

  // The head load pulse also opens the writer's gate, because an idle
  // writer has its clock stopped and would otherwise miss it.
  sic_clock_gate u_cg_writer (
    .clk         (clk),
    .enable      (smp_valid || writer_active || head_load),
    .test_enable (scan_en),
    .gated_clk   (writer_clk)
  );

  sic_clock_gate u_cg_arbiter (
    .clk         (clk),
    .enable      (arbiter_busy || wr_valid || (|lane_req_valid) || det_valid || head_load),
    .test_enable (scan_en),
    .gated_clk   (arbiter_clk)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_cg_bank
    sic_clock_gate u_cg_bank (
      .clk         (clk),
      .enable      (bank_clk_en[bank]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[bank])
    );
  end

  logic [LANES-1:0] lane_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_cg_lane
    sic_clock_gate u_cg_lane (
      .clk         (clk),
      .enable      (lane_busy[lane] || start[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );
  end

  sic_clock_gate u_cg_desc (
    .clk         (clk),
    .enable      (desc_valid || desc_active),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  sic_clock_gate u_cg_det (
    .clk         (clk),
    .enable      (det_req_valid || det_active),
    .test_enable (scan_en),
    .gated_clk   (det_clk)
  );

  // ---------------------------------------------------------------------------
  // Sample writer
  // ---------------------------------------------------------------------------

  sic_writer u_writer (
    .clk             (writer_clk),
    .rst_n           (core_rst_n),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .writer_en       (writer_en),
    .head_load       (head_load),
    .head_load_value (head_load_value),
    .head            (head),
    .fill            (fill),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_grant        (wr_grant),
    .idle            (writer_idle),
    .active          (writer_active),
    .drop_pulse      (drop_pulse)
  );

  assign det_head = head[12:0];

  // ---------------------------------------------------------------------------
  // Bank arbiter and crossbar
  // ---------------------------------------------------------------------------

  sic_arbiter #(
    .LANES (LANES)
  ) u_arbiter (
    .clk             (arbiter_clk),
    .bank_clk        (bank_clk),
    .rst_n           (core_rst_n),
    .head            (head),
    .fill            (fill),
    .head_load       (head_load),
    .head_load_value (head_load_value),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_grant        (wr_grant),
    .lane_req_valid  (lane_req_valid),
    .lane_req_addr   (lane_req_addr),
    .lane_req_ready  (lane_req_ready),
    .lane_rd_valid   (lane_rd_valid),
    .lane_rd_skip    (lane_rd_skip),
    .lane_rd_data    (lane_rd_data),
    .lane_wr_data    (lane_wr_data),
    .det_valid       (det_valid),
    .det_addr        (det_addr),
    .det_ready       (det_ready),
    .det_rd_valid    (det_rd_valid),
    .det_rd_miss     (det_rd_miss),
    .det_rd_data     (det_rd_data),
    .det_share       (det_share),
    .busy            (arbiter_busy),
    .bank_clk_en     (bank_clk_en)
  );

  // ---------------------------------------------------------------------------
  // Replica lanes
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sic_lane u_lane (
      .clk         (lane_clk[lane]),
      .rst_n       (core_rst_n),
      .start       (start[lane]),
      .start_slot  (start_slot),
      .start_desc  (start_desc),
      .busy        (lane_busy[lane]),
      .req_valid   (lane_req_valid[lane]),
      .req_addr    (lane_req_addr[lane]),
      .req_ready   (lane_req_ready[lane]),
      .rd_valid    (lane_rd_valid[lane]),
      .rd_skip     (lane_rd_skip[lane]),
      .rd_data     (lane_rd_data[lane]),
      .wr_data     (lane_wr_data[lane]),
      .done_valid  (lane_done_valid[lane]),
      .done_slot   (lane_done_slot[lane]),
      .done_flags  (lane_done_flags[lane]),
      .done_ready  (lane_done_ready[lane]),
      .skip_count  (lane_skip_count[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Descriptor store and dispatcher
  // ---------------------------------------------------------------------------

  sic_desc_store #(
    .LANES (LANES)
  ) u_desc (
    .clk         (desc_clk),
    .rst_n       (core_rst_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_addr   (desc_addr),
    .desc_data   (desc_data),
    .dispatch_en (dispatch_en),
    .start       (start),
    .start_slot  (start_slot),
    .start_desc  (start_desc),
    .lane_busy   (lane_busy),
    .free_valid  (done_valid),
    .free_slot   (done_slot),
    .owned       (owned),
    .active      (desc_active)
  );

  // ---------------------------------------------------------------------------
  // Detector port
  // ---------------------------------------------------------------------------

  sic_det_port u_det (
    .clk           (det_clk),
    .rst_n         (core_rst_n),
    .det_req_valid (det_req_valid),
    .det_req_ready (det_req_ready),
    .det_req_addr  (det_req_addr),
    .det_rsp_valid (det_rsp_valid),
    .det_rsp_ready (det_rsp_ready),
    .det_rsp_data  (det_rsp_data),
    .det_rsp_miss  (det_rsp_miss),
    .det_valid     (det_valid),
    .det_addr      (det_addr),
    .det_ready     (det_ready),
    .det_rd_valid  (det_rd_valid),
    .det_rd_miss   (det_rd_miss),
    .det_rd_data   (det_rd_data),
    .active        (det_active)
  );

  // ---------------------------------------------------------------------------
  // Burst-done queue
  // ---------------------------------------------------------------------------

  sic_done_queue #(
    .LANES (LANES)
  ) u_done (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lane_done_valid (lane_done_valid),
    .lane_done_slot  (lane_done_slot),
    .lane_done_flags (lane_done_flags),
    .lane_done_ready (lane_done_ready),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .done_flags      (done_flags)
  );

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  sic_regs u_regs (
    .pclk             (pclk),
    .presetn          (apb_rst_n),
    .core_rst_n       (rst_n),
    .test_mode        (test_mode),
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
    .core_error       (core_error),
    .core_reset_shown (core_reset_shown)
  );

  sic_csr #(
    .LANES (LANES)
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
    .reset_shown     (core_reset_shown),
    .writer_en       (writer_en),
    .dispatch_en     (dispatch_en),
    .det_share       (det_share),
    .head_load       (head_load),
    .head_load_value (head_load_value),
    .head            (head),
    .fill            (fill),
    .writer_idle     (writer_idle),
    .lane_busy       (lane_busy),
    .owned           (owned),
    .done_valid      (done_valid),
    .skip_count      (lane_skip_count),
    .drop_pulse      (drop_pulse)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Tied low until the chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
