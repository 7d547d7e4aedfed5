// =============================================================================
// sic_csr.sv : core registers and acknowledge side of the handshake
// =============================================================================

module sic_csr #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  // Handshake from the APB side
  input  logic             request,
  input  logic [3:0]       address,
  input  logic             write,
  input  logic [31:0]      write_data,
  output logic             acknowledge,
  output logic [31:0]      read_data,
  output logic             error,

  // Control
  output logic             writer_en,
  output logic             dispatch_en,
  output logic [3:0]       det_share,
  output logic             head_load,
  output logic [30:0]      head_load_value,

  // Status
  input  logic [30:0]      head,
  input  logic [12:0]      fill,
  input  logic             writer_idle,
  input  logic [LANES-1:0] lane_busy,
  input  logic [63:0]      owned,

  // Events
  input  logic             done_valid,
  input  logic [LANES-1:0] skip_count,
  input  logic             drop_pulse
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [3:0] CTRL_INDEX       = 4'd1;
  localparam logic [3:0] STATUS_INDEX     = 4'd2;
  localparam logic [3:0] HEAD_INDEX       = 4'd3;
  localparam logic [3:0] FILL_INDEX       = 4'd4;
  localparam logic [3:0] ARMED_LO_INDEX   = 4'd5;
  localparam logic [3:0] ARMED_HI_INDEX   = 4'd6;
  localparam logic [3:0] DONE_COUNT_INDEX = 4'd7;
  localparam logic [3:0] SKIP_COUNT_INDEX = 4'd8;
  localparam logic [3:0] DROP_COUNT_INDEX = 4'd9;
  localparam logic [3:0] CONFIG_INDEX     = 4'd10;

  // ---------------------------------------------------------------------------
  // Request synchronizer and acknowledge
  // ---------------------------------------------------------------------------

  logic request_seen;
  logic armed_q;
  logic acknowledge_q;
  logic access;

  sic_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // A request is served only after it has been seen low once, so that a
  // request still high across a core reset, which the APB side has already
  // abandoned, is not served.
  assign access = request_seen && armed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q       <= 1'b0;
      acknowledge_q <= 1'b0;
    end else if (!request_seen) begin
      armed_q       <= 1'b1;
      acknowledge_q <= 1'b0;
    end else if (access) begin
      armed_q       <= 1'b0;
      acknowledge_q <= 1'b1;
    end
  end

  assign acknowledge = acknowledge_q;

  // ---------------------------------------------------------------------------
  // Control register
  // ---------------------------------------------------------------------------

  logic       writer_en_q;
  logic       dispatch_en_q;
  logic [3:0] det_share_q;
  logic       ctrl_write;

  assign ctrl_write = access && write && (address == CTRL_INDEX);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_en_q   <= 1'b0;
      dispatch_en_q <= 1'b0;
      det_share_q   <= 4'd0;
    end else if (ctrl_write) begin
      writer_en_q   <= write_data[0];
      dispatch_en_q <= write_data[1];
      det_share_q   <= write_data[7:4];
    end
  end

  assign writer_en   = writer_en_q;
  assign dispatch_en = dispatch_en_q;
  assign det_share   = det_share_q;

  // ---------------------------------------------------------------------------
  // Head load
  // ---------------------------------------------------------------------------

  logic        head_write;
  logic        head_refused;
  logic        head_load_q;
  logic [30:0] head_load_value_q;

  assign head_write   = access && write && (address == HEAD_INDEX);
  assign head_refused = writer_en_q || !writer_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_load_q       <= 1'b0;
      head_load_value_q <= 31'd0;
    end else begin
      head_load_q <= head_write && !head_refused;
      if (head_write && !head_refused) begin
        head_load_value_q <= write_data[30:0];
      end
    end
  end

  assign head_load       = head_load_q;
  assign head_load_value = head_load_value_q;

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  // Each counter adds into its low byte, and the byte's carry is added to
  // the upper bits in the next cycle, which keeps the long carry chain off
  // the event inputs. A read adds a carry still pending, so it is exact.
  localparam int DONE_EVENTS = 0;
  localparam int SKIP_EVENTS = 1;
  localparam int DROP_EVENTS = 2;

  logic [3:0]       skips;
  logic [2:0][3:0]  event_step;
  logic [2:0][7:0]  event_low_q;
  logic [2:0]       event_carry_q;
  logic [2:0][23:0] event_high_q;
  logic [2:0][31:0] event_count;

  always_comb begin
    skips = 4'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      skips = skips + {3'd0, skip_count[lane]};
    end
  end

  assign event_step[DONE_EVENTS] = {3'd0, done_valid};
  assign event_step[SKIP_EVENTS] = skips;
  assign event_step[DROP_EVENTS] = {3'd0, drop_pulse};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_low_q   <= '0;
      event_carry_q <= '0;
      event_high_q  <= '0;
    end else begin
      for (int counter = 0; counter < 3; counter++) begin
        {event_carry_q[counter], event_low_q[counter]} <= {1'b0, event_low_q[counter]} + {5'd0, event_step[counter]};
        event_high_q[counter] <= event_high_q[counter] + {23'd0, event_carry_q[counter]};
      end
    end
  end

  always_comb begin
    for (int counter = 0; counter < 3; counter++) begin
      event_count[counter] = {event_high_q[counter] + {23'd0, event_carry_q[counter]}, event_low_q[counter]};
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and error
  // ---------------------------------------------------------------------------

  logic [31:0] status;
  logic [31:0] read_value;
  logic [31:0] read_data_q;
  logic        error_q;

  always_comb begin
    status                = 32'd0;
    status[1]             = writer_idle;
    status[8 +: LANES]    = lane_busy;
  end

  always_comb begin
    case (address)
      CTRL_INDEX       : read_value = {24'd0, det_share_q, 2'd0, dispatch_en_q, writer_en_q};
      STATUS_INDEX     : read_value = status;
      HEAD_INDEX       : read_value = {1'b0, head};
      FILL_INDEX       : read_value = {19'd0, fill};
      ARMED_LO_INDEX   : read_value = owned[31:0];
      ARMED_HI_INDEX   : read_value = owned[63:32];
      DONE_COUNT_INDEX : read_value = event_count[DONE_EVENTS];
      SKIP_COUNT_INDEX : read_value = event_count[SKIP_EVENTS];
      DROP_COUNT_INDEX : read_value = event_count[DROP_EVENTS];
      CONFIG_INDEX     : read_value = LANES;
      default          : read_value = 32'd0;
    endcase
  end

  // No reset: the APB side can still take these after rst_n has fallen,
  // until it sees the core reset through its own synchronizer.
  always_ff @(posedge clk) begin
    if (access) begin
      read_data_q <= write ? 32'd0 : read_value;
      error_q     <= head_write && head_refused;
    end
  end

  assign read_data = read_data_q;
  assign error     = error_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) acknowledge_q |-> !armed_q);
  assert property (@(posedge clk) head_load_q |-> !writer_en_q);

endmodule
