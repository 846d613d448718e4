// Replays a power record into vesoul_rf and traces the block over a window
`timescale 1ns/1ps
`include "ports.svh"

module vesoul_rf_power_replay;

    // ports
    logic         core_clk;
    logic         core_rst_n;
    logic         apb_clk;
    logic         apb_rst_n;
    logic         req_valid;
    logic [3:0]   req_warp;
    logic [5:0]   req_src0;
    logic [5:0]   req_src1;
    logic [5:0]   req_src2;
    logic [23:0]  req_swizzle;
    logic [15:0]  req_lane_mask;
    logic [7:0]   req_tag;
    logic         wb_valid;
    logic [3:0]   wb_warp;
    logic [5:0]   wb_reg;
    logic [511:0] wb_data;
    logic [31:0]  wb_half_mask;
    logic [11:0]  apb_paddr;
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [31:0]  apb_pwdata;
    logic         test_mode;
    logic         scan_en;
    logic [16:0]  scan_in;
    logic         test_bist_start;
    wire          req_ready;
    wire          wb_ready;
    wire          opnd_valid;
    wire  [7:0]   opnd_tag;
    wire  [15:0]  opnd_lane_mask;
    wire  [511:0] opnd_src0;
    wire  [511:0] opnd_src1;
    wire  [511:0] opnd_src2;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire  [16:0]  scan_out;
    wire          test_bist_done;
    wire          test_bist_fail;

    vesoul_rf dut (.*);

    wire [`VESOUL_RF_OUTPUT_BITS-1:0] outputs = `VESOUL_RF_OUTPUTS();

    string ports_name;
    string trace_name;
    real from_ns;
    real to_ns;
    integer file;
    integer fields;
    integer lines = 0;
    integer compared = 0;
    integer differences = 0;
    real at;
    logic [`VESOUL_RF_INPUT_BITS-1:0] next_inputs;
    logic [`VESOUL_RF_OUTPUT_BITS-1:0] next_outputs;
    logic [`VESOUL_RF_OUTPUT_BITS-1:0] expected;
    bit tracing = 0;
    bit covered = 0;

    // The outputs of a time step are compared once time has moved on, with the last line recorded
    // at that step.
    task automatic compare();
        compared++;
        if (outputs !== expected) begin
            differences++;
            if (differences <= 5)
                $display("power replay: outputs differ from the record at %0.3f ns", $realtime);
        end
    endtask

    initial begin
        if (!$value$plusargs("power_ports=%s", ports_name) || !$value$plusargs("power_trace=%s", trace_name)
                || !$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns))
            $fatal(1, "power replay: give +power_ports, +power_trace, +power_from_ns and +power_to_ns");
        if ($bits(`VESOUL_RF_INPUTS()) != `VESOUL_RF_INPUT_BITS || $bits(outputs) != `VESOUL_RF_OUTPUT_BITS)
            $fatal(1, "power replay: the port widths in ports.svh do not add up");
        file = $fopen(ports_name, "r");
        if (file == 0)
            $fatal(1, "power replay: cannot read %s", ports_name);

        forever begin
            fields = $fscanf(file, "%f %h %h\n", at, next_inputs, next_outputs);
            if (fields != 3)
                break;
            lines++;
            if (at > to_ns) begin
                covered = 1;
                break;
            end
            if (at > $realtime) begin
                // The trace begins once the step at the window's start has settled, so its
                // changes are not counted.
                if (!tracing && at > from_ns) begin
                    if ($realtime < from_ns)
                        #(from_ns - $realtime);
                    #0.001;
                    $dumpfile(trace_name);
                    $dumpvars(0, dut);
                    tracing = 1;
                end
                #(at - $realtime);
                if (lines > 1)
                    compare();
            end
            `VESOUL_RF_INPUTS() = next_inputs;
            expected = next_outputs;
        end

        if (!tracing || !covered)
            $fatal(1, "power replay: the record does not cover %0.3f to %0.3f ns", from_ns, to_ns);
        #(to_ns + 0.001 - $realtime);
        compare();
        $display("power replay: %0d lines, %0d steps compared, %0d with other outputs", lines, compared, differences);
        if (differences != 0)
            $fatal(1, "power replay: the netlist does not repeat the recorded run");
        $display("POWER REPLAY PASS");
        $finish;
    end

endmodule
