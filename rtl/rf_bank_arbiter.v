// Bank arbiter and set tracker. Each cycle every bank goes to one access at most, taken in this
// order: the second cycle of a read-merge-write, the urgent head of a write queue (full or aged),
// the unread sources of eligible requests (oldest first) and the head of any other write queue. A
// held candidate is skipped. A request is eligible when its collector entry will be free at the
// edge its operands land, which we work out one cycle ahead from a landing countdown kept for every
// undrained request.
module rf_bank_arbiter #(
  parameter ENTRIES = 2
) (
  input                    clk,
  input                    rst,

  input                    request_accept,
  input  [7:0]             request_tag,
  input  [23:0]            request_swizzle,
  input  [15:0]            request_lane_mask,

  input  [ENTRIES-1:0]     queue_allow,
  input  [7:0]             queue_entry,
  input  [3*ENTRIES-1:0]   queue_pending,
  input  [3*ENTRIES-1:0]   queue_held,
  input  [12*ENTRIES-1:0]  queue_bank_select,
  input  [23:0]            queue_bank,
  input  [24*ENTRIES-1:0]  queue_row,
  input  [11:0]            queue_operand_source,
  input  [15:0]            queue_order,
  input  [3:0]             queue_released,
  output [11:0]            read_grant,
  output                   drain,
  output [3:0]             undrained_after,
  output [2:0]             drained_early,

  input  [3:0]             write_valid,
  input  [3:0]             write_urgent,
  input  [3:0]             write_partial,
  input  [3:0]             write_held,
  input  [31:0]            write_row,
  input                    write_empty,
  output [3:0]             write_commit,

  output [3:0]             bank_ce,
  output [3:0]             bank_we,
  output [31:0]            bank_addr,
  output [3:0]             bank_merge,
  output [3:0]             bank_read_load,

  output [ENTRIES*6-1:0]   crossbar_select,
  output [ENTRIES*3-1:0]   collector_load,
  output [1:0]             drain_entry,
  output                   swizzle_load,
  output [23:0]            drain_swizzle,
  output [15:0]            drain_lane_mask,

  output                   operand_valid,
  output [7:0]             operand_tag,
  output [15:0]            operand_lane_mask,
  output                   core_idle
);

  localparam CANDIDATES = 3 * ENTRIES;
  localparam SETS = ENTRIES + 6;
  localparam [1:0] LAST_ENTRY = ENTRIES[1:0] - 2'd1;
  localparam [3:0] LAST_SET = ENTRIES[3:0] + 4'd5;

  genvar bank;
  genvar index;
  integer position;
  integer entry;
  integer operand;
  integer order;
  integer slot;

  reg [3:0] merge_cycle;
  reg [3:0] read_loaded;

  wire [4*CANDIDATES-1:0] bank_grant;
  wire [3:0] take_write;
  wire [3:0] take_read;

  // per-bank priority select and row multiplexer
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      wire [CANDIDATES-1:0] candidate;
      wire [CANDIDATES:0] earlier;
      wire [CANDIDATES-1:0] first;
      wire [8*CANDIDATES+7:0] row_chain;

      assign earlier[0] = 1'b0;
      assign row_chain[7:0] = 8'd0;

      for (index = 0; index < CANDIDATES; index = index + 1) begin : g_candidate
        assign candidate[index] = queue_allow[index/3] & queue_pending[index] & ~queue_held[index] & queue_bank_select[4*index+bank];
        assign earlier[index+1] = earlier[index] | candidate[index];
        assign first[index] = candidate[index] & ~earlier[index];
        assign row_chain[8*index+15:8*index+8] = row_chain[8*index+7:8*index] | (queue_row[8*index+7:8*index] & {8{first[index]}});
      end

      wire read_any = earlier[CANDIDATES];
      wire write_first = write_urgent[bank] & ~write_held[bank];
      wire write_waiting = write_valid[bank] & ~write_held[bank];

      assign take_write[bank] = ~merge_cycle[bank] & (write_first | (write_waiting & ~read_any));
      assign take_read[bank] = ~merge_cycle[bank] & ~write_first & read_any;
      assign bank_grant[CANDIDATES*bank+CANDIDATES-1:CANDIDATES*bank] = first & {CANDIDATES{take_read[bank]}};

      wire write_access = merge_cycle[bank] | take_write[bank];
      wire [7:0] read_row = row_chain[8*CANDIDATES+7:8*CANDIDATES];

      assign bank_addr[8*bank+7:8*bank] = write_access ? write_row[8*bank+7:8*bank] : read_row;
      assign bank_ce[bank] = write_access | take_read[bank];
      assign bank_we[bank] = merge_cycle[bank] | (take_write[bank] & ~write_partial[bank]);
    end
  endgenerate

  assign bank_merge = merge_cycle;
  assign bank_read_load = read_loaded;
  assign write_commit = bank_we;

  // grants back to the request queue
  reg [CANDIDATES-1:0] source_grant;

  always @* begin
    source_grant = {CANDIDATES{1'b0}};
    for (slot = 0; slot < 4; slot = slot + 1)
      source_grant = source_grant | bank_grant[CANDIDATES*slot +: CANDIDATES];
  end

  assign read_grant = {{(12-CANDIDATES){1'b0}}, source_grant};

  // read-merge-write sequencing and read register loads
  always @(posedge clk) begin
    if (rst) begin
      merge_cycle <= 4'd0;
      read_loaded <= 4'd0;
    end else begin
      merge_cycle <= take_write & write_partial;
      read_loaded <= take_read;
    end
  end

  // operand landing per entry: an operand loads with the read of the first source naming its register
  reg [CANDIDATES-1:0] land_next;
  reg [2*CANDIDATES-1:0] select_next;
  reg [2:0] operand_grant;
  reg [1:0] operand_bank;
  reg [1:0] position_entry;

  always @* begin
    land_next = {CANDIDATES{1'b0}};
    select_next = {2*CANDIDATES{1'b0}};
    for (position = 0; position < ENTRIES; position = position + 1) begin
      position_entry = queue_entry[2*position +: 2];
      operand_grant[0] = source_grant[3*position];
      operand_grant[1] = queue_operand_source[3*position] ? source_grant[3*position] : source_grant[3*position+1];
      operand_grant[2] = queue_operand_source[3*position+1] ? source_grant[3*position] : (queue_operand_source[3*position+2] ? source_grant[3*position+1] : source_grant[3*position+2]);
      for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
        for (operand = 0; operand < 3; operand = operand + 1) begin
          operand_bank = queue_bank[2*(3*position+operand) +: 2];
          if (position_entry == entry[1:0] && operand_grant[operand]) begin
            land_next[3*entry+operand] = 1'b1;
            select_next[2*(3*entry+operand) +: 2] = operand_bank;
          end
        end
      end
    end
  end

  // crossbar and collector controls, two edges after the grant
  reg [CANDIDATES-1:0] land_read;
  reg [CANDIDATES-1:0] land_collect;
  reg [2*CANDIDATES-1:0] select_read;
  reg [2*CANDIDATES-1:0] select_collect;

  always @(posedge clk) begin
    if (rst) begin
      land_read <= {CANDIDATES{1'b0}};
      land_collect <= {CANDIDATES{1'b0}};
    end else begin
      land_read <= land_next;
      land_collect <= land_read;
    end
  end

  // Selects change only with a load, so the crossbar does not toggle on idle cycles.
  generate
    for (index = 0; index < CANDIDATES; index = index + 1) begin : g_select
      always @(posedge clk) begin
        if (land_next[index])
          select_read[2*index+1:2*index] <= select_next[2*index+1:2*index];
        if (land_read[index])
          select_collect[2*index+1:2*index] <= select_read[2*index+1:2*index];
      end
    end
  endgenerate

  assign crossbar_select = select_collect;
  assign collector_load = land_collect;

  // Landing countdown per undrained request in acceptance order, oldest first. It holds 3 while a
  // source is still unread (and in empty places), then counts the edges left until the last
  // operand lands.
  reg [2*SETS-1:0] countdown;
  reg [3:0] undrained;
  reg drain_pending;

  reg [SETS:0] issued_order;
  reg [2*SETS+1:0] countdown_extended;
  reg [2*SETS-1:0] countdown_next;
  reg [1:0] shifted;

  always @* begin
    issued_order = {(SETS+1){1'b0}};
    for (position = 0; position < ENTRIES; position = position + 1)
      for (order = 0; order < SETS; order = order + 1)
        if (queue_released[position] && queue_order[4*position +: 4] == order[3:0])
          issued_order[order] = 1'b1;
    countdown_extended = {2'b11, countdown};
    for (order = 0; order < SETS; order = order + 1) begin
      shifted = drain_pending ? countdown_extended[2*order+2 +: 2] : countdown_extended[2*order +: 2];
      if (drain_pending ? issued_order[order+1] : issued_order[order])
        countdown_next[2*order +: 2] = 2'd2;
      else if (shifted == 2'd3 || shifted == 2'd0)
        countdown_next[2*order +: 2] = shifted;
      else
        countdown_next[2*order +: 2] = shifted - 2'd1;
    end
  end

  // A request may take grants while fewer than ENTRIES older sets remain undrained at the edge its
  // operands would land, three edges after the next one.
  wire [1:0] oldest_next = countdown_next[1:0];
  wire [1:0] second_next = countdown_next[3:2];
  wire [1:0] third_next = countdown_next[5:4];
  wire gone_first = oldest_next != 2'd3;
  wire gone_second = (oldest_next[1] == 1'b0) & (second_next != 2'd3);
  wire gone_third = (oldest_next == 2'd0) & (second_next[1] == 1'b0) & (third_next != 2'd3);
  // A request issued in this cycle still counts 3 until now, so the oldest set's drain depends only
  // on the registered countdown. Writing it that way keeps the grant off the drain stage enables.
  wire oldest_waiting = drain_pending ? countdown[3] : countdown[1];
  wire drain_next = ~oldest_waiting;

  assign drained_early = {gone_third, gone_second, gone_first};
  assign undrained_after = undrained - {3'b000, drain_pending};
  assign drain = drain_pending;

  always @(posedge clk) begin
    if (rst) begin
      countdown <= {2*SETS{1'b1}};
      undrained <= 4'd0;
      drain_pending <= 1'b0;
    end else begin
      countdown <= countdown_next;
      undrained <= undrained_after + {3'b000, request_accept};
      drain_pending <= drain_next;
    end
  end

  // tag, swizzle and lane mask from acceptance to drain
  reg [48*SETS-1:0] set_info;
  reg [3:0] write_set;
  reg [3:0] read_set;
  reg [1:0] read_entry;

  wire [3:0] read_set_after = ~drain_pending ? read_set : (read_set == LAST_SET ? 4'd0 : read_set + 4'd1);
  wire [1:0] read_entry_after = ~drain_pending ? read_entry : (read_entry == LAST_ENTRY ? 2'd0 : read_entry + 2'd1);

  // one load enable per slot, so no variable-index write
  genvar set;
  generate
    for (set = 0; set < SETS; set = set + 1) begin : g_set_info
      always @(posedge clk) begin
        if (request_accept && write_set == set)
          set_info[48*set +: 48] <= {request_tag, request_lane_mask, request_swizzle};
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      write_set <= 4'd0;
      read_set <= 4'd0;
      read_entry <= 2'd0;
    end else begin
      if (request_accept)
        write_set <= write_set == LAST_SET ? 4'd0 : write_set + 4'd1;
      read_set <= read_set_after;
      read_entry <= read_entry_after;
    end
  end

  // drain stage
  reg [1:0] drain_entry_stage;
  reg [23:0] drain_swizzle_stage;
  reg [15:0] drain_lane_mask_stage;
  reg [7:0] drain_tag_stage;

  wire [47:0] next_info = set_info[48*read_set_after +: 48];

  always @(posedge clk) begin
    if (rst) begin
      drain_entry_stage <= 2'd0;
      drain_swizzle_stage <= 24'd0;
      drain_lane_mask_stage <= 16'd0;
      drain_tag_stage <= 8'd0;
    end else if (drain_next) begin
      drain_entry_stage <= read_entry_after;
      drain_swizzle_stage <= next_info[23:0];
      drain_lane_mask_stage <= next_info[39:24];
      drain_tag_stage <= next_info[47:40];
    end
  end

  assign drain_entry = drain_entry_stage;
  assign swizzle_load = drain_pending;
  assign drain_swizzle = drain_swizzle_stage;
  assign drain_lane_mask = drain_lane_mask_stage;

  // operand port registers
  reg valid_out;
  reg [7:0] tag_out;
  reg [15:0] lane_mask_out;

  always @(posedge clk) begin
    if (rst) begin
      valid_out <= 1'b0;
      tag_out <= 8'd0;
      lane_mask_out <= 16'd0;
    end else begin
      valid_out <= drain_pending;
      if (drain_pending) begin
        tag_out <= drain_tag_stage;
        lane_mask_out <= drain_lane_mask_stage;
      end
    end
  end

  assign operand_valid = valid_out;
  assign operand_tag = tag_out;
  assign operand_lane_mask = lane_mask_out;

  // nothing queued, in flight or buffered
  assign core_idle = (undrained == 4'd0) & write_empty & ~valid_out;

endmodule
