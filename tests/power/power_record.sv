// The project's bench, with every change at the ports of its vesoul_rf written to a file
`timescale 1ns/1ps
`include "ports.svh"

module vesoul_rf_power_record;

    vesoul_rf_tb bench ();

    wire [`VESOUL_RF_INPUT_BITS-1:0] inputs = `VESOUL_RF_INPUTS(bench.dut.);
    wire [`VESOUL_RF_OUTPUT_BITS-1:0] outputs = `VESOUL_RF_OUTPUTS(bench.dut.);

    string name;
    integer file;

    initial begin
        if ($bits(inputs) != $bits(`VESOUL_RF_INPUTS(bench.dut.))
                || $bits(outputs) != $bits(`VESOUL_RF_OUTPUTS(bench.dut.)))
            $fatal(1, "power record: the port widths in ports.svh do not add up");
        if (!$value$plusargs("power_ports=%s", name))
            $fatal(1, "power record: give +power_ports=FILE");
        file = $fopen(name, "w");
        if (file == 0)
            $fatal(1, "power record: cannot write %s", name);
    end

    // One line for each change, so that the last line of a time step holds its settled values.
    always @(inputs or outputs)
        $fwrite(file, "%0.3f %h %h\n", $realtime, inputs, outputs);

    final $fclose(file);

endmodule
