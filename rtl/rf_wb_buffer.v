// Writeback buffer with a two-entry queue per bank, emptied in acceptance order as the arbiter
// commits each head. At the accept edge a write takes its slot and row from the pins, while its data
// and mask go into one staging register and move to the slot at the next edge. In that cycle we
// decode which unread sources in the request queue name its row (all of them were accepted no later
// than the write) and load that hold at the following edge, so a write can take its bank from the
// second cycle after acceptance. A write with an all-zero half mask is dropped at that decode.
// A head that has waited WRITE_AGE_LIMIT edges without committing is aged, and an aged head is
// urgent like the head of a full queue until it commits.
module rf_wb_buffer #(
  parameter WRITE_AGE_LIMIT = 16
) (
  input           clk,
  input           rst,
  input           scan_en,

  input           capture,
  input           accept,
  input  [3:0]    warp,
  input  [5:0]    register,
  input  [511:0]  data,
  input  [31:0]   half_mask,

  input  [23:0]   queue_bank,
  input  [95:0]   queue_row,
  input  [11:0]   queue_unissued,
  input  [11:0]   queue_pending_after,
  input  [15:0]   queue_compact,

  input  [3:0]    commit,

  output          ready,
  output [3:0]    head_valid,
  output [3:0]    head_urgent,
  output [3:0]    head_partial,
  output [3:0]    head_held,
  output [31:0]   head_row,
  output [2047:0] head_data,
  output [127:0]  head_mask,
  output [63:0]   slot_row,
  output [7:0]    slot_kept,
  output [7:0]    slot_clear,
  output          empty
);

  genvar slot;
  integer bank;
  integer position;
  integer target;
  integer source_position;

  reg [7:0] valid_q;
  reg [63:0] row_q;
  reg [7:0] partial_q;
  reg [95:0] hold_q;
  reg [7:0] decode_q;
  reg [7:0] decode_row_q;
  reg [1:0] decode_bank_q;
  reg [3:0] head_q;
  reg [3:0] tail_q;
  reg [3:0] head_valid_q;
  reg [3:0] head_full_q;
  reg [3:0] head_partial_q;
  reg [3:0] head_held_q;
  reg [31:0] head_row_q;
  reg [15:0] age_q;
  reg [3:0] aged_q;
  reg ready_q;

  wire [4095:0] slot_data;
  wire [255:0] slot_mask;

  // The pins only pick the slot, through the bank bits and the registered tail of each queue.
  wire [7:0] write_row = {warp, register[5:2]};
  reg [3:0] write_to_bank;
  reg [7:0] enqueue;

  always @* begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      write_to_bank[bank] = accept & (register[1:0] == bank[1:0]);
      enqueue[2*bank] = write_to_bank[bank] & ~tail_q[bank];
      enqueue[2*bank+1] = write_to_bank[bank] & tail_q[bank];
    end
  end

  // hold decode of the write accepted at the last edge
  reg [11:0] match_decode;

  always @* begin
    for (position = 0; position < 12; position = position + 1)
      match_decode[position] = (queue_bank[2*position +: 2] == decode_bank_q) & (queue_row[8*position +: 8] == decode_row_q);
  end

  // Data and mask staging. The gate enable is the registered wb_ready, so no pin reaches a clock
  // gate enable, and the register therefore loads in every cycle wb_ready is high, offered or not.
  wire stage_clk;
  reg [511:0] stage_data_q;
  reg [31:0] stage_mask_q;

  rf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    stage_data_q <= data;
    stage_mask_q <= half_mask;
  end

  wire stage_empty = ~|stage_mask_q;
  wire stage_partial = ~&stage_mask_q;

  // slot contents
  reg [7:0] dequeue;
  reg [7:0] leaving;
  reg [7:0] kept;
  reg [7:0] valid_next;
  reg [63:0] row_next;
  reg [7:0] partial_next;
  reg [95:0] hold_next;
  reg [7:0] held_next;
  reg [11:0] hold_slot;
  reg [11:0] hold_kept;

  // The decode masks its match with the unissued sources as registered, not as left after this
  // cycle's grants, to keep it off the late grant. A read granted in the decode cycle then holds the
  // write one cycle longer, and the next cycle drops its bit.
  always @* begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      dequeue[2*bank] = commit[bank] & ~head_q[bank];
      dequeue[2*bank+1] = commit[bank] & head_q[bank];
    end
    for (position = 0; position < 8; position = position + 1) begin
      leaving[position] = dequeue[position] | (decode_q[position] & stage_empty);
      kept[position] = valid_q[position] & ~leaving[position];
      valid_next[position] = kept[position] | enqueue[position];
      row_next[8*position +: 8] = enqueue[position] ? write_row : row_q[8*position +: 8];
      partial_next[position] = decode_q[position] ? stage_partial : partial_q[position];
      hold_slot = decode_q[position] ? (match_decode & queue_unissued) : (hold_q[12*position +: 12] & queue_pending_after);
      hold_kept = 12'd0;
      for (target = 0; target < 4; target = target + 1)
        for (source_position = 0; source_position < 4; source_position = source_position + 1)
          if (queue_compact[4*target+source_position])
            hold_kept[3*target +: 3] = hold_kept[3*target +: 3] | hold_slot[3*source_position +: 3];
      hold_next[12*position +: 12] = hold_kept;
      held_next[position] = |hold_slot;
    end
  end

  // Queue pointers and the registered head of each bank. A write shows at the head only once its
  // hold is decoded, so none of the head registers sees the pins. The full flag for priority 2
  // counts only the slots kept after the edge, to keep an all-zero write from promoting the head for
  // a cycle. The ready register does count the incoming write, whatever its mask.
  reg [3:0] head_next;
  reg [3:0] tail_next;
  reg [3:0] full_next;
  reg [3:0] full_kept;
  reg [3:0] head_valid_next;
  reg [3:0] head_partial_next;
  reg [3:0] head_held_next;
  reg [31:0] head_row_next;

  always @* begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      head_next[bank] = head_q[bank] ^ (head_q[bank] ? leaving[2*bank+1] : leaving[2*bank]);
      tail_next[bank] = head_next[bank] ^ kept[2*bank+head_next[bank]] ^ write_to_bank[bank];
      full_kept[bank] = kept[2*bank] & kept[2*bank+1];
      full_next[bank] = full_kept[bank] | (write_to_bank[bank] & (kept[2*bank] | kept[2*bank+1]));
      head_valid_next[bank] = kept[2*bank+head_next[bank]];
      head_partial_next[bank] = partial_next[2*bank+head_next[bank]];
      head_held_next[bank] = held_next[2*bank+head_next[bank]];
      head_row_next[8*bank +: 8] = row_q[8*(2*bank+head_next[bank]) +: 8];
    end
  end

  // Head age. The count runs on every edge at which a shown head does not commit, and clears at a
  // commit and while no head is shown. Once the flag is set the count is free to wrap.
  localparam [3:0] AGE_LAST = WRITE_AGE_LIMIT - 1;
  reg [3:0] age_run;
  reg [15:0] age_next;
  reg [3:0] aged_next;

  always @* begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      age_run[bank] = head_valid_q[bank] & ~commit[bank];
      age_next[4*bank +: 4] = age_run[bank] ? age_q[4*bank +: 4] + 4'd1 : 4'd0;
      aged_next[bank] = age_run[bank] & (aged_q[bank] | (age_q[4*bank +: 4] == AGE_LAST));
    end
  end

  // head_full_q holds the urgent flag (full or aged). It keeps its release 1.0 name, which its
  // placed instance carries.
  always @(posedge clk) begin
    if (rst) begin
      valid_q <= 8'd0;
      row_q <= 64'd0;
      partial_q <= 8'd0;
      hold_q <= 96'd0;
      decode_q <= 8'd0;
      head_q <= 4'd0;
      tail_q <= 4'd0;
      head_valid_q <= 4'd0;
      head_full_q <= 4'd0;
      head_partial_q <= 4'd0;
      head_held_q <= 4'd0;
      head_row_q <= 32'd0;
      age_q <= 16'd0;
      aged_q <= 4'd0;
      ready_q <= 1'b1;
    end else begin
      valid_q <= valid_next;
      row_q <= row_next;
      partial_q <= partial_next;
      hold_q <= hold_next;
      decode_q <= enqueue;
      head_q <= head_next;
      tail_q <= tail_next;
      head_valid_q <= head_valid_next;
      head_full_q <= full_kept | aged_next;
      head_partial_q <= head_partial_next;
      head_held_q <= head_held_next;
      head_row_q <= head_row_next;
      age_q <= age_next;
      aged_q <= aged_next;
      ready_q <= ~|full_next;
    end
  end

  // register of the write in decode, compared only while decode_q is set
  always @(posedge clk) begin
    if (accept) begin
      decode_row_q <= write_row;
      decode_bank_q <= register[1:0];
    end
  end

  // Write data and mask, one clock gate per slot. The slot chosen at acceptance copies the staging
  // register at the next edge.
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
      wire slot_clk;
      reg [511:0] data_q;
      reg [31:0] mask_q;

      rf_clock_gate u_gate (
        .clk         (clk),
        .enable      (decode_q[slot]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        data_q <= stage_data_q;
        mask_q <= stage_mask_q;
      end

      assign slot_data[512*slot +: 512] = data_q;
      assign slot_mask[32*slot +: 32] = mask_q;
    end

    for (slot = 0; slot < 4; slot = slot + 1) begin : g_head
      assign head_data[512*slot +: 512] = head_q[slot] ? slot_data[512*(2*slot+1) +: 512] : slot_data[512*(2*slot) +: 512];
      assign head_mask[32*slot +: 32] = head_q[slot] ? slot_mask[32*(2*slot+1) +: 32] : slot_mask[32*(2*slot) +: 32];
    end
  endgenerate

  // outputs
  assign ready = ready_q;
  assign head_valid = head_valid_q;
  assign head_urgent = head_full_q;
  assign head_partial = head_partial_q;
  assign head_held = head_held_q;
  assign head_row = head_row_q;
  assign slot_row = row_q;
  assign slot_kept = kept;
  assign slot_clear = leaving;
  assign empty = ~|valid_q;

endmodule
