// Zero-delay models of the kit's sequential cells for netlist simulation. The kit's own models are built on
// table primitives and timing-check delays that not every simulator takes. Written for the R flavour; the
// scan shift script copies them for the others.
`timescale 1ns/1ps

`define scan_flop(name) \
module name (QN, D, SE, SI, CLK); \
    output reg QN; \
    input D, SE, SI, CLK; \
    always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define plain_flop(name) \
module name (QN, D, CLK); \
    output reg QN; \
    input D, CLK; \
    always @(posedge CLK) QN <= ~D; \
endmodule

`scan_flop(SDFHx1_ASAP7_75t_R)
`scan_flop(SDFHx2_ASAP7_75t_R)
`scan_flop(SDFHx3_ASAP7_75t_R)
`scan_flop(SDFHx4_ASAP7_75t_R)
`plain_flop(DFFHQNx1_ASAP7_75t_R)
`plain_flop(DFFHQNx2_ASAP7_75t_R)
`plain_flop(DFFHQNx3_ASAP7_75t_R)

// low RESETN gives Q = 0, low SETN Q = 1; both low give QN = 0, as the library's clear wins
module DFFASRHQNx1_ASAP7_75t_R (QN, D, CLK, RESETN, SETN);
    output reg QN;
    input D, CLK, RESETN, SETN;
    always @(posedge CLK or negedge RESETN or negedge SETN)
        if (!SETN) QN <= 1'b0;
        else if (!RESETN) QN <= 1'b1;
        else QN <= ~D;
endmodule

// the enable is latched while the clock is low; SE forces the gate open
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg open;
    always @(CLK or ENA or SE)
        if (!CLK) open = ENA | SE;
    assign GCLK = CLK & open;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
