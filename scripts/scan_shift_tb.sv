`timescale 1ns/1ps

// the design file's top, the block's own unless the build names another
`ifndef DUT_TOP
`define DUT_TOP table_xbar
`endif

// Shifts random bits through every scan chain of the layout netlist with scan_en high, and checks that each
// chain returns them after exactly its number of flops. Every SDFH stage inverts, so a chain of odd length
// returns the complement.
module scan_shift_tb;
    `include "scan_lengths.svh"

    localparam int LONGEST = max_length();
    localparam int CYCLES = LONGEST + 200;

    function automatic int max_length();
        int longest = 0;
        foreach (LENGTHS[chain]) longest = LENGTHS[chain] > longest ? LENGTHS[chain] : longest;
        return longest;
    endfunction

    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic rst_n = 1'b1;
    logic reg_rst_n = 1'b1;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    `DUT_TOP dut (
        .clk(clk),
        .reg_clk(reg_clk),
        .rst_n(rst_n),
        .reg_rst_n(reg_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    logic [CHAINS-1:0] sent [CYCLES];
    logic [CHAINS-1:0] seen [CYCLES];
    int failed = 0;

    // both clocks shift together; inputs change and outputs are read while the clocks are low
    initial begin
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            scan_in = CHAINS'({$urandom, $urandom});
            sent[cycle] = scan_in;
            #5 clk = 1'b1;
            reg_clk = 1'b1;
            #5 clk = 1'b0;
            reg_clk = 1'b0;
            #1 seen[cycle] = scan_out;
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int length = LENGTHS[chain];
            automatic int errors = 0;
            for (int cycle = 0; cycle + length - 1 < CYCLES; cycle++) begin
                automatic logic expected = sent[cycle][chain] ^ length[0];
                if (seen[cycle + length - 1][chain] !== expected) errors++;
            end
            if (errors) begin
                automatic int found = -1;
                for (int lag = 1; lag < CYCLES - 100 && found < 0; lag++) begin
                    automatic bit follows = 1'b1;
                    for (int cycle = 0; cycle + lag - 1 < CYCLES; cycle++)
                        if (seen[cycle + lag - 1][chain] !== (sent[cycle][chain] ^ lag[0])) follows = 1'b0;
                    if (follows) found = lag;
                end
                $error("scan: chain %0d of %0d flops: %0d of %0d bits wrong; the output follows the input after %0d cycles (-1: never)",
                    chain, length, errors, CYCLES - length + 1, found);
                failed++;
            end else begin
                $display("scan: chain %0d of %0d flops returned %0d bits", chain, length, CYCLES - length + 1);
            end
        end

        $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
        $finish;
    end
endmodule
