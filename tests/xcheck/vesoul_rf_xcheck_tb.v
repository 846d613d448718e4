// Four-state check that no vesoul_rf control output is X or Z once its reset has acted
`timescale 1ns/1ps
module vesoul_rf_xcheck_tb;

  // Each reset pin passes two synchronizer flops, so the internal reset is high at the third edge
  // of its clock after the pin falls at the latest, and the flops it clears hold their values
  // after the fourth. Outputs are checked from that edge on, counted from the first edge with the
  // pin low, through the rest of the reset, the release and the traffic after it.
  localparam SYNC_DEPTH = 2;
  localparam CHECK_EDGE = SYNC_DEPTH + 2;
  localparam CORE_RESET_EDGES = 24;
  localparam APB_RESET_EDGES = 8;

  // clocks
  reg core_clk = 1'b0;
  reg apb_clk = 1'b0;

  always begin
    #0.471 core_clk = 1'b1;
    #0.472 core_clk = 1'b0;
  end

  always #2.5 apb_clk = ~apb_clk;

  // stimulus
  reg          core_rst_n = 1'b0;
  reg          apb_rst_n = 1'b0;
  reg          req_valid = 1'b0;
  reg  [3:0]   req_warp = 4'd0;
  reg  [5:0]   req_src0 = 6'd0;
  reg  [5:0]   req_src1 = 6'd0;
  reg  [5:0]   req_src2 = 6'd0;
  reg  [23:0]  req_swizzle = 24'd0;
  reg  [15:0]  req_lane_mask = 16'd0;
  reg  [7:0]   req_tag = 8'd0;
  reg          wb_valid = 1'b0;
  reg  [3:0]   wb_warp = 4'd0;
  reg  [5:0]   wb_reg = 6'd0;
  reg  [511:0] wb_data = 512'd0;
  reg  [31:0]  wb_half_mask = 32'd0;
  reg  [11:0]  apb_paddr = 12'd0;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [31:0]  apb_pwdata = 32'd0;
  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg  [16:0]  scan_in = 17'd0;
  reg          test_bist_start = 1'b0;

  wire         req_ready;
  wire         wb_ready;
  wire         opnd_valid;
  wire [7:0]   opnd_tag;
  wire [15:0]  opnd_lane_mask;
  wire [511:0] opnd_src0;
  wire [511:0] opnd_src1;
  wire [511:0] opnd_src2;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [16:0]  scan_out;
  wire         test_bist_done;
  wire         test_bist_fail;

  vesoul_rf dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_warp        (req_warp),
    .req_src0        (req_src0),
    .req_src1        (req_src1),
    .req_src2        (req_src2),
    .req_swizzle     (req_swizzle),
    .req_lane_mask   (req_lane_mask),
    .req_tag         (req_tag),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_warp         (wb_warp),
    .wb_reg          (wb_reg),
    .wb_data         (wb_data),
    .wb_half_mask    (wb_half_mask),
    .opnd_valid      (opnd_valid),
    .opnd_tag        (opnd_tag),
    .opnd_lane_mask  (opnd_lane_mask),
    .opnd_src0       (opnd_src0),
    .opnd_src1       (opnd_src1),
    .opnd_src2       (opnd_src2),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .test_bist_start (test_bist_start),
    .test_bist_done  (test_bist_done),
    .test_bist_fail  (test_bist_fail)
  );

  // edge counts since the reset pins fell
  integer core_edges = 0;
  integer apb_edges = 0;

  always @(posedge core_clk)
    core_edges = core_edges + 1;

  always @(posedge apb_clk)
    apb_edges = apb_edges + 1;

  // control outputs, sampled in the middle of each cycle of their own clock
  integer errors = 0;
  integer core_samples = 0;
  integer apb_samples = 0;

  task automatic flag(input [8*16-1:0] name, input [31:0] value);
    begin
      if (errors < 20)
        $display("XCHECK ERROR %0t: %0s is %0h", $realtime, name, value);
      errors = errors + 1;
    end
  endtask

  // In a netlist the chains are stitched, and in functional mode scan_out shows the last flop of
  // each chain, which may hold data that is never reset. +scan_stitched leaves scan_out unchecked.
  reg scan_stitched = 1'b0;

  initial
    scan_stitched = $test$plusargs("scan_stitched");

  always @(negedge core_clk) begin
    if (core_edges >= CHECK_EDGE) begin
      core_samples = core_samples + 1;
      if (^req_ready === 1'bx) flag("req_ready", req_ready);
      if (^wb_ready === 1'bx) flag("wb_ready", wb_ready);
      if (^opnd_valid === 1'bx) flag("opnd_valid", opnd_valid);
      if (^opnd_tag === 1'bx) flag("opnd_tag", opnd_tag);
      if (^opnd_lane_mask === 1'bx) flag("opnd_lane_mask", opnd_lane_mask);
      if (^test_bist_done === 1'bx) flag("test_bist_done", test_bist_done);
      if (^test_bist_fail === 1'bx) flag("test_bist_fail", test_bist_fail);
      if (!scan_stitched && ^scan_out === 1'bx) flag("scan_out", scan_out);
    end
  end

  always @(negedge apb_clk) begin
    if (apb_edges >= CHECK_EDGE) begin
      apb_samples = apb_samples + 1;
      if (^apb_pready === 1'bx) flag("apb_pready", apb_pready);
      if (^apb_pslverr === 1'bx) flag("apb_pslverr", apb_pslverr);
      if (^apb_prdata === 1'bx) flag("apb_prdata", apb_prdata);
    end
  end

  // accepted transfers and delivered sets
  integer requests = 0;
  integer writes = 0;
  integer sets = 0;

  always @(posedge core_clk) begin
    if (req_valid === 1'b1 && req_ready === 1'b1)
      requests = requests + 1;
    if (wb_valid === 1'b1 && wb_ready === 1'b1)
      writes = writes + 1;
    if (opnd_valid === 1'b1)
      sets = sets + 1;
  end

  // Inputs change at the falling edge, and a valid stays up until a falling edge with ready high.
  task automatic write_row(input [3:0] warp, input [5:0] register, input [511:0] data, input [31:0] mask);
    begin
      @(negedge core_clk);
      wb_valid = 1'b1;
      wb_warp = warp;
      wb_reg = register;
      wb_data = data;
      wb_half_mask = mask;
      while (wb_ready !== 1'b1)
        @(negedge core_clk);
      @(negedge core_clk);
      wb_valid = 1'b0;
      wb_data = 512'd0;
      wb_half_mask = 32'd0;
    end
  endtask

  task automatic request(input [3:0] warp, input [5:0] src0, input [5:0] src1, input [5:0] src2,
                         input [23:0] swizzle, input [15:0] lane_mask, input [7:0] tag);
    begin
      @(negedge core_clk);
      req_valid = 1'b1;
      req_warp = warp;
      req_src0 = src0;
      req_src1 = src1;
      req_src2 = src2;
      req_swizzle = swizzle;
      req_lane_mask = lane_mask;
      req_tag = tag;
      while (req_ready !== 1'b1)
        @(negedge core_clk);
      @(negedge core_clk);
      req_valid = 1'b0;
    end
  endtask

  task automatic apb_access(input write, input [11:0] address, input [31:0] data);
    begin
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      while (apb_pready !== 1'b1)
        @(negedge apb_clk);
      @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
  endtask

  // Operand data has no reset and a lane stays X until a set loads it from a written row, so only
  // the set read back from fully written rows is checked for X.
  reg [7:0] known_tag = 8'hff;
  integer known_sets = 0;

  always @(negedge core_clk) begin
    if (opnd_valid === 1'b1 && opnd_tag === known_tag) begin
      known_sets = known_sets + 1;
      if (^{opnd_src0, opnd_src1, opnd_src2} === 1'bx) begin
        $display("XCHECK ERROR %0t: opnd_src has unknown bits in the set from written rows", $realtime);
        errors = errors + 1;
      end
    end
  end

  // Release 1.1: a write ages while a stream of requests reads other rows of its bank, and a core
  // reset drops it while it is aged. Each stream request reads bank 0 (r4 to r60) and banks 1 and 2
  // in the same row group, so every request wants bank 0 in its grant cycle and the lone write to
  // warp 6 r0 never finds a free cycle there.
  reg request_taken = 1'b0;
  reg write_taken = 1'b0;

  always @(posedge core_clk) begin
    request_taken = req_valid === 1'b1 && req_ready === 1'b1;
    write_taken = wb_valid === 1'b1 && wb_ready === 1'b1;
  end

  integer stream_sent = 0;

  task automatic stream_step;
    reg [3:0] group;
    begin
      @(negedge core_clk);
      if (request_taken || req_valid !== 1'b1) begin
        group = 4'd1 + stream_sent % 15;
        req_warp = stream_sent % 16;
        req_src0 = {group, 2'd0};
        req_src1 = {group, 2'd1};
        req_src2 = {group, 2'd2};
        req_swizzle = 24'd0;
        req_lane_mask = 16'hffff;
        req_tag = 8'h20 + stream_sent[7:0];
        stream_sent = stream_sent + 1;
      end
      req_valid = 1'b1;
    end
  endtask

  // Edges from the aged write's acceptance to the reset, and from the reset pin's release to the
  // first accesses.
  reg aging = 1'b0;
  integer aging_edges = 0;
  integer aging_misses = 0;
  reg released = 1'b0;
  integer release_edges = 0;
  integer request_edge = 0;
  integer write_edge = 0;

  always @(posedge core_clk) begin
    if (aging) begin
      aging_edges = aging_edges + 1;
      if (!(req_valid === 1'b1 && req_ready === 1'b1))
        aging_misses = aging_misses + 1;
    end
    if (released) begin
      release_edges = release_edges + 1;
      if (request_edge == 0 && req_valid === 1'b1 && req_ready === 1'b1)
        request_edge = release_edges;
      if (write_edge == 0 && wb_valid === 1'b1 && wb_ready === 1'b1)
        write_edge = release_edges;
    end
  end

  // sets after the reset from rows written before it (8'hfe) and from the row written after it (8'hfd)
  integer reset_sets = 0;
  integer rewritten_sets = 0;

  always @(negedge core_clk) begin
    if (opnd_valid === 1'b1 && (opnd_tag === 8'hfe || opnd_tag === 8'hfd)) begin
      if (opnd_tag === 8'hfe)
        reset_sets = reset_sets + 1;
      else
        rewritten_sets = rewritten_sets + 1;
      if (^{opnd_src0, opnd_src1, opnd_src2} === 1'bx) begin
        $display("XCHECK ERROR %0t: opnd_src has unknown bits in set %0h after the second core reset",
                 $realtime, opnd_tag);
        errors = errors + 1;
      end
    end
  end

  // sequence
  integer step;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // resets, then an idle stretch
    wait (core_edges >= CORE_RESET_EDGES && apb_edges >= APB_RESET_EDGES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (40) @(negedge core_clk);

    // full, partial and empty writes, requests on written and unwritten rows
    write_row(4'd3, 6'd8, {16{32'h3f80_0000}}, 32'hffff_ffff);
    write_row(4'd3, 6'd9, {16{32'h4000_0000}}, 32'hffff_ffff);
    write_row(4'd3, 6'd10, {16{32'hc040_0000}}, 32'hffff_ffff);
    write_row(4'd3, 6'd9, {16{32'h1234_5678}}, 32'h5555_5555);
    write_row(4'd5, 6'd1, {16{32'hdead_beef}}, 32'd0);
    request(4'd3, 6'd8, 6'd9, 6'd10, 24'h000080, 16'hffff, known_tag);
    request(4'd7, 6'd0, 6'd1, 6'd2, 24'd0, 16'h00ff, 8'h01);
    request(4'd3, 6'd8, 6'd12, 6'd8, 24'h111111, 16'hf0f0, 8'h02);
    fork
      request(4'd3, 6'd9, 6'd13, 6'd14, 24'h222222, 16'h0001, 8'h03);
      write_row(4'd3, 6'd13, {16{32'h0f0f_0f0f}}, 32'hffff_ffff);
    join
    for (step = 0; step < 6; step = step + 1)
      request(step[3:0], step[5:0], step[5:0] + 6'd1, step[5:0] + 6'd2, 24'd0, 16'hffff, 8'h10 + step[7:0]);

    // register reads and refused accesses on APB
    apb_access(1'b0, 12'h000, 32'd0);
    apb_access(1'b0, 12'h004, 32'd0);
    apb_access(1'b0, 12'h00c, 32'd0);
    apb_access(1'b1, 12'h00c, 32'h1);
    apb_access(1'b0, 12'h002, 32'd0);
    apb_access(1'b0, 12'h100, 32'd0);

    repeat (40) @(negedge core_clk);

    if (requests != 10 || writes != 6 || sets != requests) begin
      $display("XCHECK ERROR accepted %0d requests and %0d writes, delivered %0d sets (expected 10, 6, 10)",
               requests, writes, sets);
      errors = errors + 1;
    end
    if (known_sets != 1) begin
      $display("XCHECK ERROR the set from written rows was seen %0d times", known_sets);
      errors = errors + 1;
    end

    // Release 1.1: lone partial write to warp 6 r0 under the stream, four requests after it starts.
    // With the write accepted at edge w it is aged at edge w + 17 and, being partial, commits no
    // earlier than edge w + 19. The reset pin falls before edge w + 16, so the internal reset rises
    // at edge w + 17 or w + 18 and meets the head aged and uncommitted.
    repeat (4) stream_step;

    // lone write
    wb_valid = 1'b1;
    wb_warp = 4'd6;
    wb_reg = 6'd0;
    wb_data = {16{32'h5a5a_a5a5}};
    wb_half_mask = 32'h0000_ffff;
    stream_step;
    while (!write_taken)
      stream_step;
    wb_valid = 1'b0;
    wb_data = 512'd0;
    wb_half_mask = 32'd0;

    // reset while aged
    aging = 1'b1;
    repeat (15) stream_step;
    core_rst_n = 1'b0;
    while (req_ready === 1'b1)
      stream_step;
    req_valid = 1'b0;
    aging = 1'b0;

    // Offer a read of rows written before the reset and a write of one of them as the pin rises, so
    // both go in at the first edge with the readies high. The write is held until that read has
    // issued, and a second read then returns it.
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    released = 1'b1;
    req_valid = 1'b1;
    req_warp = 4'd3;
    req_src0 = 6'd8;
    req_src1 = 6'd9;
    req_src2 = 6'd10;
    req_swizzle = 24'd0;
    req_lane_mask = 16'hffff;
    req_tag = 8'hfe;
    wb_valid = 1'b1;
    wb_warp = 4'd3;
    wb_reg = 6'd8;
    wb_data = {16{32'h4080_0000}};
    wb_half_mask = 32'hffff_ffff;
    while (request_edge == 0 || write_edge == 0) begin
      @(negedge core_clk);
      if (request_edge != 0)
        req_valid = 1'b0;
      if (write_edge != 0) begin
        wb_valid = 1'b0;
        wb_data = 512'd0;
        wb_half_mask = 32'd0;
      end
    end
    released = 1'b0;
    request(4'd3, 6'd8, 6'd8, 6'd8, 24'd0, 16'hffff, 8'hfd);
    repeat (40) @(negedge core_clk);

    // release 1.1 checks
    $display("XCHECK aged write: %0d stream requests, %0d of %0d edges after the write without one; first read and write %0d and %0d edges after the pin rose",
             stream_sent, aging_misses, aging_edges, request_edge, write_edge);
    if (aging_misses != 0 || aging_edges < 17) begin
      $display("XCHECK ERROR the stream did not take bank 0 at every edge until the reset, so the write may not have aged");
      errors = errors + 1;
    end
    // The internal reset falls at the second or third edge after the pin rises.
    if (request_edge != write_edge || request_edge > 4) begin
      $display("XCHECK ERROR the read and the write after the reset were not both accepted in the first cycle after it");
      errors = errors + 1;
    end
    if (reset_sets != 1 || rewritten_sets != 1) begin
      $display("XCHECK ERROR after the second reset the sets 8'hfe and 8'hfd were seen %0d and %0d times (expected 1, 1)",
               reset_sets, rewritten_sets);
      errors = errors + 1;
    end
    if (core_samples == 0 || apb_samples == 0) begin
      $display("XCHECK ERROR no samples were checked");
      errors = errors + 1;
    end

    $display("XCHECK %0d core_clk and %0d apb_clk samples, %0d requests, %0d writes, %0d sets",
             core_samples, apb_samples, requests, writes, sets);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL (%0d errors)", errors);
    $finish;
  end

  // A sequence that stalls never reaches the verdict above.
  initial begin
    #2000;
    $display("XCHECK FAIL (time-out at %0t, sequence did not finish)", $realtime);
    $finish;
  end

endmodule
