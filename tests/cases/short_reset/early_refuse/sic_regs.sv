// =============================================================================
// sic_regs.sv : APB slave and request side of the core handshake
// =============================================================================

module sic_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_rst_n,
  input  logic        test_mode,

  // APB
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core handshake
  output logic        core_request,
  output logic [3:0]  core_address,
  output logic        core_write,
  output logic [31:0] core_write_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data,
  input  logic        core_error,
  output logic        core_reset_shown
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE     = 32'h5349_4301;
  localparam logic [9:0]  ID_INDEX     = 10'd0;
  localparam logic [9:0]  STATUS_INDEX = 10'd2;
  localparam logic [9:0]  LAST_INDEX   = 10'd10;

  // ---------------------------------------------------------------------------
  // Core reset seen from pclk
  // ---------------------------------------------------------------------------

  // core_in_reset asserts at once with rst_n and ends on the second pclk
  // edge after rst_n rises, so it holds every core reset, however short, for
  // at least one pclk edge. A transfer that starts in it is answered at once,
  // and only pready_q samples it. The handshake decides on core_reset_seen,
  // core_in_reset through a second synchronizer, so that its registers all
  // take one view of the reset at each edge and none misses a reset.
  logic core_running;
  logic core_in_reset;
  logic core_reset_seen;

  sic_reset_sync u_core_reset_sync (
    .clk       (pclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_running)
  );

  assign core_in_reset = !core_running;

  // No reset, so that an APB reset leaves this view as it was
  sic_sync u_core_seen_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_in_reset),
    .q     (core_reset_seen)
  );

  // The core serves no request after its reset until it has seen this level
  // rise and fall, so it never performs a request that the handshake
  // launched before it saw the reset and then answers with pslverr.
  assign core_reset_shown = core_reset_seen;

  // ---------------------------------------------------------------------------
  // Acknowledge synchronizer
  // ---------------------------------------------------------------------------

  logic acknowledge_seen;

  sic_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_acknowledge),
    .q     (acknowledge_seen)
  );

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic [9:0]  word_index;
  logic        setup;
  logic        mapped;
  logic        is_id;
  logic        is_status;
  logic        local_access;
  logic        local_error;
  logic [31:0] local_data;

  assign word_index = paddr[11:2];
  assign mapped     = (paddr[1:0] == 2'b00) && (word_index <= LAST_INDEX);
  assign is_id      = word_index == ID_INDEX;
  assign is_status  = word_index == STATUS_INDEX;

  // ID, STATUS writes, errors, and every access while the core is in reset.
  // The error and data are those of a local answer, and do not depend on the
  // reset: a core register or a STATUS read is answered locally only then.
  assign local_access = !mapped || is_id || (is_status && pwrite) || core_in_reset;
  assign local_error  = !mapped || (!is_id && !is_status);

  always_comb begin
    local_data = 32'd0;
    if (mapped && !pwrite && is_id) begin
      local_data = ID_VALUE;
    end
    if (mapped && !pwrite && is_status) begin
      local_data[0] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  logic        request_q;
  logic        taken_q;
  logic        pending_q;
  logic        pending;
  logic [2:0]  settle_count_q;
  logic        settled;
  logic        launch;
  logic        abandon;
  logic        finish;
  logic        refuse;
  logic        pready_q;
  logic        error_q;
  logic [31:0] prdata_q;

  // After a reset or an abandoned request the acknowledge must be seen low
  // for four pclk cycles before the next request. An acknowledge raised just
  // before the request fell can still be on its way, and would otherwise be
  // taken as the answer to the next request. The count also starts again
  // while the core reset is seen, so that the core, which arms two or three
  // clk edges after it sees core_reset_shown fall, is armed before the next
  // request reaches it.
  assign settled = settle_count_q[2];

  // A transfer taken at the last edge and not answered at once is pending.
  // core_reset_seen lags core_in_reset by two edges, so at the first edge
  // after the transfer was taken it can still show a reset that had ended
  // when the transfer began. The transfer then waits, and is refused only
  // from the next edge on, when the view covers its own setup edge.
  assign pending = pending_q || (taken_q && !pready_q);

  assign launch  = pending && !core_reset_seen && !request_q && !acknowledge_seen && settled;
  assign refuse  = pending && core_reset_seen;
  assign abandon = request_q && core_reset_seen;
  assign finish  = request_q && !core_reset_seen && acknowledge_seen;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      taken_q   <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      taken_q   <= setup;
      pending_q <= pending && !launch && !refuse;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request_q <= 1'b0;
    end else if (launch) begin
      request_q <= 1'b1;
    end else if (abandon || finish) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      settle_count_q <= 3'd0;
    end else if (abandon || core_reset_seen) begin
      settle_count_q <= 3'd0;
    end else if (!settled) begin
      settle_count_q <= acknowledge_seen ? 3'd0 : settle_count_q + 3'd1;
    end
  end

  // Transfer start
  // A transfer whose setup phase fell inside the reset is taken from its
  // access phase, so that the master is not left waiting.
  assign setup = psel && (!penable || !(pending || request_q || pready_q));

  // Held while the request is up
  // No reset: presetn clears the request at once, but the core can still
  // take these for two more clk edges, so they must keep their values.
  logic [3:0]  address_q;
  logic        write_q;
  logic [31:0] write_data_q;

  always_ff @(posedge pclk) begin
    if (setup) begin
      address_q    <= word_index[3:0];
      write_q      <= pwrite;
      write_data_q <= pwdata;
    end
  end

  assign core_request    = request_q;
  assign core_address    = address_q;
  assign core_write      = write_q;
  assign core_write_data = write_data_q;

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pready_q <= 1'b0;
    end else if (setup) begin
      pready_q <= local_access;
    end else begin
      pready_q <= refuse || abandon || finish;
    end
  end

  // Loaded for a local answer at every setup phase, and shown only with pready
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      error_q  <= 1'b0;
      prdata_q <= 32'd0;
    end else if (setup) begin
      error_q  <= local_error;
      prdata_q <= local_data;
    end else if (refuse || abandon) begin
      error_q  <= 1'b1;
      prdata_q <= 32'd0;
    end else if (finish) begin
      error_q  <= core_error;
      prdata_q <= (core_error || write_q) ? 32'd0 : core_read_data;
    end
  end

  assign pready  = pready_q;
  assign pslverr = pready_q && error_q;
  assign prdata  = prdata_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge pclk) !(pending && request_q));
  assert property (@(posedge pclk) !(pending && pready_q));
  assert property (@(posedge pclk) pready_q |-> !setup);

endmodule
