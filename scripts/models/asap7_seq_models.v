// Behavioural models of the ASAP7 sequential cells, the project's own for zero-delay netlist simulation
//
// The kit's models build flops from UDPs whose outputs change in the active region. In
// Icarus a flop whose clock passed six buffers more than its neighbour's took the
// neighbour's new value, so these flops update by nonblocking assignment instead.
// ICGx1 is in icg_model.v.
`timescale 1ns / 1ps

`define TCB_FLOP_QN(name, edge_kind) \
module name (output reg QN, input D, input CLK); \
  always @(edge_kind CLK) QN <= ~D; \
endmodule

`define TCB_FLOP_Q(name, edge_kind) \
module name (output reg Q, input D, input CLK); \
  always @(edge_kind CLK) Q <= D; \
endmodule

`define TCB_SCAN_FLOP(name, edge_kind) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(edge_kind CLK) QN <= ~(SE ? SI : D); \
endmodule

`define TCB_LATCH(name, open_level) \
module name (output reg Q, input D, input CLK); \
  always @(CLK or D) if (CLK == open_level) Q = D; \
endmodule

`define TCB_CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable_latched; \
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

// Flops
`TCB_FLOP_QN(DFFHQNx1_ASAP7_75t_R, posedge)
`TCB_FLOP_QN(DFFHQNx2_ASAP7_75t_R, posedge)
`TCB_FLOP_QN(DFFHQNx3_ASAP7_75t_R, posedge)
`TCB_FLOP_Q(DFFHQx4_ASAP7_75t_R, posedge)
`TCB_FLOP_QN(DFFLQNx1_ASAP7_75t_R, negedge)
`TCB_FLOP_QN(DFFLQNx2_ASAP7_75t_R, negedge)
`TCB_FLOP_QN(DFFLQNx3_ASAP7_75t_R, negedge)
`TCB_FLOP_Q(DFFLQx4_ASAP7_75t_R, negedge)

// Scan flops
`TCB_SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`TCB_SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`TCB_SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`TCB_SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`TCB_SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`TCB_SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`TCB_SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`TCB_SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// Flop with asynchronous reset and set, both active low
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
  end
endmodule

// Latches
`TCB_LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`TCB_LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`TCB_LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`TCB_LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`TCB_LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`TCB_LATCH(DLLx3_ASAP7_75t_R, 1'b0)

// Clock gates
`TCB_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`TCB_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`TCB_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`TCB_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`TCB_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`TCB_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`TCB_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`TCB_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`TCB_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
