// Write buffer against a hand mutant of its age logic, same inputs, every output compared
module age_mutant_miter (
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
  input  [3:0]    commit
);

  wire clk;
  wire first;

  age_formal_clock u_clock (
    .clk   (clk),
    .first (first)
  );

  // both copies
  wire          gold_ready;
  wire [3:0]    gold_head_valid;
  wire [3:0]    gold_head_urgent;
  wire [3:0]    gold_head_partial;
  wire [3:0]    gold_head_held;
  wire [31:0]   gold_head_row;
  wire [2047:0] gold_head_data;
  wire [127:0]  gold_head_mask;
  wire [63:0]   gold_slot_row;
  wire [7:0]    gold_slot_kept;
  wire [7:0]    gold_slot_clear;
  wire          gold_empty;

  wire          mutant_ready;
  wire [3:0]    mutant_head_valid;
  wire [3:0]    mutant_head_urgent;
  wire [3:0]    mutant_head_partial;
  wire [3:0]    mutant_head_held;
  wire [31:0]   mutant_head_row;
  wire [2047:0] mutant_head_data;
  wire [127:0]  mutant_head_mask;
  wire [63:0]   mutant_slot_row;
  wire [7:0]    mutant_slot_kept;
  wire [7:0]    mutant_slot_clear;
  wire          mutant_empty;

  rf_wb_buffer u_gold (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .capture             (capture),
    .accept              (accept),
    .warp                (warp),
    .register            (register),
    .data                (data),
    .half_mask           (half_mask),
    .queue_bank          (queue_bank),
    .queue_row           (queue_row),
    .queue_unissued      (queue_unissued),
    .queue_pending_after (queue_pending_after),
    .queue_compact       (queue_compact),
    .commit              (commit),
    .ready               (gold_ready),
    .head_valid          (gold_head_valid),
    .head_urgent         (gold_head_urgent),
    .head_partial        (gold_head_partial),
    .head_held           (gold_head_held),
    .head_row            (gold_head_row),
    .head_data           (gold_head_data),
    .head_mask           (gold_head_mask),
    .slot_row            (gold_slot_row),
    .slot_kept           (gold_slot_kept),
    .slot_clear          (gold_slot_clear),
    .empty               (gold_empty)
  );

  rf_wb_buffer_mutant u_mutant (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .capture             (capture),
    .accept              (accept),
    .warp                (warp),
    .register            (register),
    .data                (data),
    .half_mask           (half_mask),
    .queue_bank          (queue_bank),
    .queue_row           (queue_row),
    .queue_unissued      (queue_unissued),
    .queue_pending_after (queue_pending_after),
    .queue_compact       (queue_compact),
    .commit              (commit),
    .ready               (mutant_ready),
    .head_valid          (mutant_head_valid),
    .head_urgent         (mutant_head_urgent),
    .head_partial        (mutant_head_partial),
    .head_held           (mutant_head_held),
    .head_row            (mutant_head_row),
    .head_data           (mutant_head_data),
    .head_mask           (mutant_head_mask),
    .slot_row            (mutant_slot_row),
    .slot_kept           (mutant_slot_kept),
    .slot_clear          (mutant_slot_clear),
    .empty               (mutant_empty)
  );

  // Registers outside the age logic, which no mutant changes. Both copies power up with the same
  // contents, and these stay equal because both see the same inputs.
  wire control_equal = u_gold.valid_q == u_mutant.valid_q
    && u_gold.row_q == u_mutant.row_q
    && u_gold.partial_q == u_mutant.partial_q
    && u_gold.hold_q == u_mutant.hold_q
    && u_gold.decode_q == u_mutant.decode_q
    && u_gold.decode_row_q == u_mutant.decode_row_q
    && u_gold.decode_bank_q == u_mutant.decode_bank_q
    && u_gold.head_q == u_mutant.head_q
    && u_gold.tail_q == u_mutant.tail_q
    && u_gold.head_valid_q == u_mutant.head_valid_q
    && u_gold.head_partial_q == u_mutant.head_partial_q
    && u_gold.head_held_q == u_mutant.head_held_q
    && u_gold.head_row_q == u_mutant.head_row_q
    && u_gold.ready_q == u_mutant.ready_q
    && u_gold.stage_mask_q == u_mutant.stage_mask_q
    && u_gold.u_stage_gate.u_icg.enable == u_mutant.u_stage_gate.u_icg.enable;

  // data path, which reaches only head_data and head_mask
  wire [7:0] slot_equal;

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
      assign slot_equal[slot] = u_gold.g_slot[slot].data_q == u_mutant.g_slot[slot].data_q
        && u_gold.g_slot[slot].mask_q == u_mutant.g_slot[slot].mask_q
        && u_gold.g_slot[slot].u_gate.u_icg.enable == u_mutant.g_slot[slot].u_gate.u_icg.enable;
    end
  endgenerate

  wire data_equal = u_gold.stage_data_q == u_mutant.stage_data_q && &slot_equal;

  wire age_equal = u_gold.age_q == u_mutant.age_q
    && u_gold.aged_q == u_mutant.aged_q
    && u_gold.head_full_q == u_mutant.head_full_q;

  // power-up state, then a core reset in the first cycle
  always @* begin
    if (first) begin
      assume (control_equal);
`ifndef URGENT_ONLY
      assume (data_equal);
`endif
      assume (age_equal);
      assume (rst);
    end
  end

  // Every output. A trace search compares the urgent flags alone, which keeps the data path out of
  // its cone. No mutant reaches another output (age_mutant_cone.ys).
`ifndef URGENT_ONLY
  always @* begin
    assert (gold_ready == mutant_ready);
    assert (gold_head_valid == mutant_head_valid);
    assert (gold_head_partial == mutant_head_partial);
    assert (gold_head_held == mutant_head_held);
    assert (gold_head_row == mutant_head_row);
    assert (gold_head_data == mutant_head_data);
    assert (gold_head_mask == mutant_head_mask);
    assert (gold_slot_row == mutant_slot_row);
    assert (gold_slot_kept == mutant_slot_kept);
    assert (gold_slot_clear == mutant_slot_clear);
    assert (gold_empty == mutant_empty);
  end

  // invariants for the induction
  always @* begin
    assert (control_equal);
    assert (data_equal);
  end
`endif

  integer bank;

`ifdef PULSE_ASSUME
  // Environment: a shown head with the aged flag commits at the end of the cycle, unless reset.
  always @* begin
    for (bank = 0; bank < 4; bank = bank + 1)
      assume (rst || !u_gold.head_valid_q[bank] || !u_gold.aged_q[bank] || commit[bank]);
  end

  always @*
    assert (gold_head_urgent == mutant_head_urgent);

`ifndef URGENT_ONLY
  always @*
    assert (age_equal);
`endif
`elsif PULSE_EXACT
  // The urgent flags differ in a cycle exactly when, in the cycle before, reset was low and a shown
  // head with the aged flag did not commit, its count was not at AGE_LAST and its queue did not
  // stay full.
  reg [3:0] pulse_lost;
  reg [3:0] pulse_lost_q = 4'd0;

  always @* begin
    for (bank = 0; bank < 4; bank = bank + 1)
      pulse_lost[bank] = !rst && u_gold.head_valid_q[bank] && u_gold.aged_q[bank] && !commit[bank]
        && u_gold.age_q[4*bank +: 4] != u_gold.AGE_LAST && !u_gold.full_kept[bank];
  end

  always @(posedge clk)
    pulse_lost_q <= pulse_lost;

  always @*
    assert ((gold_head_urgent ^ mutant_head_urgent) == pulse_lost_q);

`ifndef URGENT_ONLY
  always @*
    assert (u_gold.age_q == u_mutant.age_q);
`endif
`elsif PULSE_COVER
  // a lost pulse, and one on a head that its hold keeps from the bank
  always @* begin
    cover (gold_head_urgent != mutant_head_urgent);
    cover ((gold_head_urgent & ~mutant_head_urgent & gold_head_valid & gold_head_held) != 4'd0);
  end
`elsif STATE_COVER
  // the age state of the two copies apart after a reset, although no output shows it
  always @*
    cover (!rst && !age_equal);
`else
  always @*
    assert (gold_head_urgent == mutant_head_urgent);

  // The mutants change only the age count and flag, which matter only while a head is shown.
`ifndef URGENT_ONLY
  always @* begin
    for (bank = 0; bank < 4; bank = bank + 1)
      assert (!u_gold.head_valid_q[bank]
        || (u_gold.age_q[4*bank +: 4] == u_mutant.age_q[4*bank +: 4] && u_gold.aged_q[bank] == u_mutant.aged_q[bank]));
  end
`endif
`endif

endmodule
