// Vesoul-RF register file and operand network of one shader core
module vesoul_rf #(
  parameter COLLECTOR_ENTRIES = 2
) (
  input          core_clk,
  input          core_rst_n,
  input          apb_clk,
  input          apb_rst_n,

  input          req_valid,
  output         req_ready,
  input  [3:0]   req_warp,
  input  [5:0]   req_src0,
  input  [5:0]   req_src1,
  input  [5:0]   req_src2,
  input  [23:0]  req_swizzle,
  input  [15:0]  req_lane_mask,
  input  [7:0]   req_tag,

  input          wb_valid,
  output         wb_ready,
  input  [3:0]   wb_warp,
  input  [5:0]   wb_reg,
  input  [511:0] wb_data,
  input  [31:0]  wb_half_mask,

  output         opnd_valid,
  output [7:0]   opnd_tag,
  output [15:0]  opnd_lane_mask,
  output [511:0] opnd_src0,
  output [511:0] opnd_src1,
  output [511:0] opnd_src2,

  input  [11:0]  apb_paddr,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,

  input          test_mode,
  input          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [16:0]  scan_out,
  input          test_bist_start,
  output         test_bist_done,
  output         test_bist_fail
);

  localparam ENTRIES = COLLECTOR_ENTRIES;

  // resets
  wire core_rst;
  wire apb_rst;

  rf_reset_sync u_core_rst_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  rf_reset_sync u_apb_rst_sync (
    .clk         (apb_clk),
    .rst_n_async (apb_rst_n),
    .rst         (apb_rst)
  );

  // handshakes
  wire bist_hold;
  wire request_ready;
  wire write_ready;

  assign req_ready = request_ready & ~core_rst & ~bist_hold;
  assign wb_ready = write_ready & ~core_rst & ~bist_hold;

  wire request_accept = req_valid & req_ready;
  wire write_accept = wb_valid & wb_ready;
  wire [17:0] request_source = {req_src2, req_src1, req_src0};

  // request queue
  wire [ENTRIES-1:0] queue_allow;
  wire [7:0] queue_entry;
  wire [3*ENTRIES-1:0] queue_pending;
  wire [3*ENTRIES-1:0] queue_held;
  wire [12*ENTRIES-1:0] queue_bank_select;
  wire [23:0] queue_bank;
  wire [95:0] queue_row;
  wire [11:0] queue_operand_source;
  wire [15:0] queue_order;
  wire [3:0] queue_released;
  wire [11:0] queue_unissued;
  wire [11:0] queue_pending_after;
  wire [15:0] queue_compact;

  wire [11:0] read_grant;
  wire drain;
  wire [3:0] undrained_after;
  wire [2:0] drained_early;

  wire [63:0] slot_row;
  wire [7:0] slot_kept;
  wire [7:0] slot_clear;

  rf_req_queue #(
    .ENTRIES (ENTRIES)
  ) u_req_queue (
    .clk              (core_clk),
    .rst              (core_rst),
    .accept           (request_accept),
    .warp             (req_warp),
    .source           (request_source),
    .read_grant       (read_grant),
    .drain            (drain),
    .undrained_after  (undrained_after),
    .drained_early      (drained_early),
    .write_row        (slot_row),
    .write_kept       (slot_kept),
    .write_clear      (slot_clear),
    .ready            (request_ready),
    .allow            (queue_allow),
    .entry            (queue_entry),
    .pending          (queue_pending),
    .held             (queue_held),
    .bank_select      (queue_bank_select),
    .bank             (queue_bank),
    .row              (queue_row),
    .operand_source   (queue_operand_source),
    .order            (queue_order),
    .released         (queue_released),
    .unissued         (queue_unissued),
    .pending_after    (queue_pending_after),
    .compact          (queue_compact)
  );

  // write queues
  wire [3:0] write_commit;
  wire [3:0] write_head_valid;
  wire [3:0] write_head_urgent;
  wire [3:0] write_head_partial;
  wire [3:0] write_head_held;
  wire [31:0] write_head_row;
  wire [2047:0] write_head_data;
  wire [127:0] write_head_mask;
  wire write_empty;

  rf_wb_buffer u_wb_buffer (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .capture             (wb_ready),
    .accept              (write_accept),
    .warp                (wb_warp),
    .register            (wb_reg),
    .data                (wb_data),
    .half_mask           (wb_half_mask),
    .queue_bank          (queue_bank),
    .queue_row           (queue_row),
    .queue_unissued      (queue_unissued),
    .queue_pending_after (queue_pending_after),
    .queue_compact       (queue_compact),
    .commit              (write_commit),
    .ready               (write_ready),
    .head_valid          (write_head_valid),
    .head_urgent         (write_head_urgent),
    .head_partial        (write_head_partial),
    .head_held           (write_head_held),
    .head_row            (write_head_row),
    .head_data           (write_head_data),
    .head_mask           (write_head_mask),
    .slot_row            (slot_row),
    .slot_kept           (slot_kept),
    .slot_clear          (slot_clear),
    .empty               (write_empty)
  );

  // arbiter
  wire [3:0] bank_ce;
  wire [3:0] bank_we;
  wire [31:0] bank_addr;
  wire [3:0] bank_merge;
  wire [3:0] bank_read_load;
  wire [ENTRIES*6-1:0] crossbar_select;
  wire [ENTRIES*3-1:0] collector_load;
  wire [1:0] drain_entry;
  wire swizzle_load;
  wire [23:0] drain_swizzle;
  wire [15:0] drain_lane_mask;
  wire operand_valid;
  wire core_idle;

  rf_bank_arbiter #(
    .ENTRIES (ENTRIES)
  ) u_arbiter (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .request_accept       (request_accept),
    .request_tag          (req_tag),
    .request_swizzle      (req_swizzle),
    .request_lane_mask    (req_lane_mask),
    .queue_allow          (queue_allow),
    .queue_entry          (queue_entry),
    .queue_pending        (queue_pending),
    .queue_held           (queue_held),
    .queue_bank_select    (queue_bank_select),
    .queue_bank           (queue_bank),
    .queue_row            (queue_row[24*ENTRIES-1:0]),
    .queue_operand_source (queue_operand_source),
    .queue_order          (queue_order),
    .queue_released       (queue_released),
    .read_grant           (read_grant),
    .drain                (drain),
    .undrained_after      (undrained_after),
    .drained_early          (drained_early),
    .write_valid          (write_head_valid),
    .write_urgent         (write_head_urgent),
    .write_partial        (write_head_partial),
    .write_held           (write_head_held),
    .write_row            (write_head_row),
    .write_empty          (write_empty),
    .write_commit         (write_commit),
    .bank_ce              (bank_ce),
    .bank_we              (bank_we),
    .bank_addr            (bank_addr),
    .bank_merge           (bank_merge),
    .bank_read_load       (bank_read_load),
    .crossbar_select      (crossbar_select),
    .collector_load       (collector_load),
    .drain_entry          (drain_entry),
    .swizzle_load         (swizzle_load),
    .drain_swizzle        (drain_swizzle),
    .drain_lane_mask      (drain_lane_mask),
    .operand_valid        (operand_valid),
    .operand_tag          (opnd_tag),
    .operand_lane_mask    (opnd_lane_mask),
    .core_idle            (core_idle)
  );

  assign opnd_valid = operand_valid & ~core_rst;

  // BIST controls shared by the banks
  wire bist_active;
  wire bist_ce;
  wire bist_we;
  wire [7:0] bist_addr;
  wire bist_wdata;
  wire bist_check;
  wire bist_expect;
  wire bist_clear;
  wire [7:0] bist_fail;

  // banks
  wire [511:0] read_data0;
  wire [511:0] read_data1;
  wire [511:0] read_data2;
  wire [511:0] read_data3;

  rf_bank u_bank0 (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .ce          (bank_ce[0]),
    .we          (bank_we[0]),
    .addr        (bank_addr[7:0]),
    .merge       (bank_merge[0]),
    .read_load   (bank_read_load[0]),
    .wdata       (write_head_data[511:0]),
    .wmask       (write_head_mask[31:0]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .read_data   (read_data0),
    .bist_fail   (bist_fail[1:0])
  );

  rf_bank u_bank1 (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .ce          (bank_ce[1]),
    .we          (bank_we[1]),
    .addr        (bank_addr[15:8]),
    .merge       (bank_merge[1]),
    .read_load   (bank_read_load[1]),
    .wdata       (write_head_data[1023:512]),
    .wmask       (write_head_mask[63:32]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .read_data   (read_data1),
    .bist_fail   (bist_fail[3:2])
  );

  rf_bank u_bank2 (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .ce          (bank_ce[2]),
    .we          (bank_we[2]),
    .addr        (bank_addr[23:16]),
    .merge       (bank_merge[2]),
    .read_load   (bank_read_load[2]),
    .wdata       (write_head_data[1535:1024]),
    .wmask       (write_head_mask[95:64]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .read_data   (read_data2),
    .bist_fail   (bist_fail[5:4])
  );

  rf_bank u_bank3 (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .ce          (bank_ce[3]),
    .we          (bank_we[3]),
    .addr        (bank_addr[31:24]),
    .merge       (bank_merge[3]),
    .read_load   (bank_read_load[3]),
    .wdata       (write_head_data[2047:1536]),
    .wmask       (write_head_mask[127:96]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .read_data   (read_data3),
    .bist_fail   (bist_fail[7:6])
  );

  // crossbars, lanes 0 to 7 and 8 to 15
  wire [ENTRIES*768-1:0] collect_lo;
  wire [ENTRIES*768-1:0] collect_hi;

  rf_crossbar #(
    .ENTRIES (ENTRIES)
  ) u_crossbar_lo (
    .bank_data    ({read_data3[255:0], read_data2[255:0], read_data1[255:0], read_data0[255:0]}),
    .select       (crossbar_select),
    .operand_data (collect_lo)
  );

  rf_crossbar #(
    .ENTRIES (ENTRIES)
  ) u_crossbar_hi (
    .bank_data    ({read_data3[511:256], read_data2[511:256], read_data1[511:256], read_data0[511:256]}),
    .select       (crossbar_select),
    .operand_data (collect_hi)
  );

  // collectors
  wire [767:0] drain_lo;
  wire [767:0] drain_hi;

  rf_collector #(
    .ENTRIES (ENTRIES)
  ) u_collector_lo (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .load         (collector_load),
    .operand_data (collect_lo),
    .drain_entry  (drain_entry),
    .drain_data   (drain_lo)
  );

  rf_collector #(
    .ENTRIES (ENTRIES)
  ) u_collector_hi (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .load         (collector_load),
    .operand_data (collect_hi),
    .drain_entry  (drain_entry),
    .drain_data   (drain_hi)
  );

  // swizzle and operand registers
  wire [767:0] operand_lo;
  wire [767:0] operand_hi;

  rf_swizzle u_swizzle_lo (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .load         (swizzle_load),
    .swizzle      (drain_swizzle),
    .lane_mask    (drain_lane_mask[7:0]),
    .operand_data (drain_lo),
    .operand_out  (operand_lo)
  );

  rf_swizzle u_swizzle_hi (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .load         (swizzle_load),
    .swizzle      (drain_swizzle),
    .lane_mask    (drain_lane_mask[15:8]),
    .operand_data (drain_hi),
    .operand_out  (operand_hi)
  );

  assign opnd_src0 = {operand_hi[255:0], operand_lo[255:0]};
  assign opnd_src1 = {operand_hi[511:256], operand_lo[511:256]};
  assign opnd_src2 = {operand_hi[767:512], operand_lo[767:512]};

  // memory BIST
  wire apb_bist_req;
  wire apb_bist_ack;
  wire apb_bist_aborted;
  wire [7:0] apb_bist_fail;
  wire core_bist_active;

  rf_mbist u_mbist (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_mode        (test_mode),
    .test_bist_start  (test_bist_start),
    .apb_bist_req     (apb_bist_req),
    .apb_bist_ack     (apb_bist_ack),
    .apb_bist_aborted (apb_bist_aborted),
    .apb_bist_fail    (apb_bist_fail),
    .core_bist_active (core_bist_active),
    .core_idle        (core_idle),
    .bist_hold        (bist_hold),
    .bist_active      (bist_active),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail),
    .test_bist_done   (test_bist_done),
    .test_bist_fail   (test_bist_fail)
  );

  // APB registers
  rf_apb_regs #(
    .COLLECTOR_ENTRIES (COLLECTOR_ENTRIES)
  ) u_apb_regs (
    .clk              (apb_clk),
    .rst              (apb_rst),
    .paddr            (apb_paddr),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .pwdata           (apb_pwdata),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .bist_req         (apb_bist_req),
    .bist_ack         (apb_bist_ack),
    .bist_aborted     (apb_bist_aborted),
    .bist_fail        (apb_bist_fail),
    .core_bist_active (core_bist_active)
  );

  // Scan chains are stitched in the layout flow.
  assign scan_out = 17'd0;

endmodule
