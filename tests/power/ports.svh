// Ports of vesoul_rf in the order that the power record writes them

`define VESOUL_RF_INPUT_BITS 697
`define VESOUL_RF_OUTPUT_BITS 1616

`define VESOUL_RF_INPUTS(p) { \
    p``core_clk, p``core_rst_n, p``apb_clk, p``apb_rst_n, \
    p``req_valid, p``req_warp, p``req_src0, p``req_src1, p``req_src2, p``req_swizzle, \
    p``req_lane_mask, p``req_tag, \
    p``wb_valid, p``wb_warp, p``wb_reg, p``wb_data, p``wb_half_mask, \
    p``apb_paddr, p``apb_psel, p``apb_penable, p``apb_pwrite, p``apb_pwdata, \
    p``test_mode, p``scan_en, p``scan_in, p``test_bist_start}

`define VESOUL_RF_OUTPUTS(p) { \
    p``req_ready, p``wb_ready, \
    p``opnd_valid, p``opnd_tag, p``opnd_lane_mask, p``opnd_src0, p``opnd_src1, p``opnd_src2, \
    p``apb_prdata, p``apb_pready, p``apb_pslverr, \
    p``scan_out, p``test_bist_done, p``test_bist_fail}
