// =============================================================================
// sic_desc_store.sv : descriptor write port, slot ownership and dispatcher
// =============================================================================

module sic_desc_store #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             desc_valid,
  output logic             desc_ready,
  input  logic [7:0]       desc_addr,
  input  logic [63:0]      desc_data,
  input  logic             dispatch_en,
  output logic [LANES-1:0] start,
  output logic [5:0]       start_slot,
  output logic [191:0]     start_desc,
  input  logic [LANES-1:0] lane_busy,
  input  logic             free_valid,
  input  logic [5:0]       free_slot,
  output logic [63:0]      owned,
  output logic             active
);

  typedef enum logic [1:0] {
    DISPATCH_IDLE,
    DISPATCH_READ,
    DISPATCH_START
  } dispatch_state_t;

  // Holding register
  logic        hold_valid;
  logic [7:0]  hold_addr;
  logic [63:0] hold_data;
  logic        hold_valid_next;
  logic        accept;

  // Slots
  logic [63:0] armed;
  logic [63:0] owned_next;
  logic [63:0] armed_next;
  logic [63:0] arm_mask;
  logic [63:0] free_mask;
  logic [63:0] take_mask;

  // Dispatcher
  dispatch_state_t  state;
  logic [5:0]       next_slot;
  logic [LANES-1:0] lane_select;
  logic [1:0]       issue_count;
  logic [1:0]       capture_count;
  logic             read_pending;
  logic             dispatch;
  logic [63:0]      upper_armed;
  logic [63:0]      pick;
  logic [5:0]       pick_slot;
  logic [LANES-1:0] free_lane;

  // Descriptor RAM port
  logic        ram_men;
  logic        ram_wen;
  logic [7:0]  ram_addr;
  logic [63:0] ram_dout;
  logic        write_select;
  logic        write_go;
  logic        read_go;
  logic [1:0]  read_word;

  logic        awake;

  function automatic logic [63:0] lowest_one(input logic [63:0] bits);
    logic [63:0] below;
    below = bits << 1;
    for (int span = 1; span < 64; span = span * 2) begin
      below = below | (below << span);
    end
    lowest_one = bits & ~below;
  endfunction

  function automatic logic [5:0] encode(input logic [63:0] one_hot);
    encode = '0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      for (int slot = 0; slot < 64; slot++) begin
        if (((slot >> bit_index) & 1) == 1) begin
          encode[bit_index] = encode[bit_index] | one_hot[slot];
        end
      end
    end
  endfunction

  function automatic logic [LANES-1:0] lowest_lane(input logic [LANES-1:0] lanes);
    lowest_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lanes[lane]) begin
        lowest_lane       = '0;
        lowest_lane[lane] = 1'b1;
      end
    end
  endfunction

  //----------------------------------------------------------------------------
  // Write port
  //----------------------------------------------------------------------------

  assign accept          = desc_valid && desc_ready;
  assign hold_valid_next = accept || (hold_valid && !write_go);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      desc_ready <= !hold_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      hold_addr <= desc_addr;
      hold_data <= desc_data;
    end
  end

  //----------------------------------------------------------------------------
  // RAM port
  //----------------------------------------------------------------------------

  // A held write goes first. It can only come every other cycle, because
  // desc_ready rises one cycle after the holding register empties, so the
  // dispatcher's reads are never starved. A write waits while its slot is
  // owned, so it never meets a read of the same slot.
  //
  // The address and its select come from registers without a reset, so a
  // core reset that falls just before an edge can only stop the access, and
  // never moves a write to another word. write_select is the next cycle's
  // write_go, registered. desc_valid only chooses between the two cases at
  // the end, to keep it off the slot select: an accepted word meets an empty
  // holding register and no arming write.
  always_ff @(posedge clk) begin
    if (accept) begin
      write_select <= !owned[desc_addr[7:2]] || (free_valid && (free_slot == desc_addr[7:2]));
    end else begin
      write_select <= hold_valid && !write_go && !owned_next[hold_addr[7:2]];
    end
  end

  assign write_go  = hold_valid && write_select;
  assign read_go   = (state == DISPATCH_READ) && (issue_count != 2'd3) && !write_go;
  assign read_word = {issue_count[1], issue_count[1] | issue_count[0]};

  assign ram_men  = write_go || read_go;
  assign ram_wen  = write_go;
  assign ram_addr = write_select ? hold_addr : {start_slot, read_word};

  sic_desc_ram u_ram (
    .clk  (clk),
    .men  (ram_men),
    .wen  (ram_wen),
    .addr (ram_addr),
    .din  (hold_data),
    .dout (ram_dout)
  );

  //----------------------------------------------------------------------------
  // Ownership
  //----------------------------------------------------------------------------

  always_comb begin
    arm_mask  = '0;
    free_mask = '0;
    arm_mask[hold_addr[7:2]] = write_go && (hold_addr[1:0] == 2'd3);
    free_mask[free_slot]     = free_valid;
  end

  assign owned_next = (owned & ~free_mask) | arm_mask;
  assign armed_next = (armed & ~take_mask) | arm_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned <= '0;
      armed <= '0;
    end else begin
      owned <= owned_next;
      armed <= armed_next;
    end
  end

  //----------------------------------------------------------------------------
  // Slot choice
  //----------------------------------------------------------------------------

  // Round robin over slot numbers, from the slot after the one taken last
  assign upper_armed = armed & ({64{1'b1}} << next_slot);
  assign pick        = (upper_armed != '0) ? lowest_one(upper_armed) : lowest_one(armed);
  assign pick_slot   = encode(pick);
  assign free_lane   = ~lane_busy;

  assign dispatch  = (state == DISPATCH_IDLE) && dispatch_en && (armed != '0) && (free_lane != '0);
  assign take_mask = dispatch ? pick : '0;

  //----------------------------------------------------------------------------
  // Dispatcher
  //----------------------------------------------------------------------------

  // The read address has no reset, for the same reason as the write's
  always_ff @(posedge clk) begin
    if (dispatch) begin
      start_slot  <= pick_slot;
      issue_count <= '0;
    end else if (read_go) begin
      issue_count <= issue_count + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= DISPATCH_IDLE;
      next_slot     <= '0;
      lane_select   <= '0;
      capture_count <= '0;
      read_pending  <= 1'b0;
      start         <= '0;
    end else begin
      read_pending <= read_go;
      case (state)
        DISPATCH_IDLE: begin
          if (dispatch) begin
            state         <= DISPATCH_READ;
            next_slot     <= pick_slot + 1'b1;
            lane_select   <= lowest_lane(free_lane);
            capture_count <= '0;
          end
        end
        DISPATCH_READ: begin
          if (read_pending) begin
            capture_count <= capture_count + 1'b1;
            if (capture_count == 2'd2) begin
              state <= DISPATCH_START;
              start <= lane_select;
            end
          end
        end
        DISPATCH_START: begin
          if ((start & lane_busy) != '0) begin
            state <= DISPATCH_IDLE;
            start <= '0;
          end
        end
        default: begin
          state <= DISPATCH_IDLE;
        end
      endcase
    end
  end

  // Words 0, 1 and 3 shift in from the top, so word 0 ends in bits 63:0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_desc <= '0;
    end else if (read_pending) begin
      start_desc <= {ram_dout, start_desc[191:64]};
    end
  end

  //----------------------------------------------------------------------------
  // Clock gate enable
  //----------------------------------------------------------------------------

  // Every dispatch and every held write belongs to an owned slot or the
  // holding register, and free_valid must be seen for every owned slot.
  // The slot armed in this cycle is counted by its write, not through the
  // owned vector, which keeps the 64-way select short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 1'b0;
    end else begin
      awake <= hold_valid_next || ((owned & ~free_mask) != '0) || (write_go && hold_addr[1:0] == 2'd3);
    end
  end

  // desc_ready is low after reset with nothing pending, and the clock must
  // run to raise it.
  assign active = awake || !desc_ready;

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n)
    (((owned & ~free_mask) != '0) || (write_go && hold_addr[1:0] == 2'd3)) == (owned_next != '0));
  assert property (@(posedge clk) disable iff (!rst_n) !free_valid || (owned[free_slot] && !armed[free_slot]));
  assert property (@(posedge clk) disable iff (!rst_n) (armed & ~owned) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(start));
  assert property (@(posedge clk) disable iff (!rst_n) state == DISPATCH_IDLE || owned[start_slot]);
  assert property (@(posedge clk) disable iff (!rst_n) write_select == (hold_valid && !owned[hold_addr[7:2]]));

endmodule
