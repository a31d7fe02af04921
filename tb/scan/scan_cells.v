// Sequential cell models for the scan shift simulation

// Stand in for the kit's sequential models, whose UDP tables Verilator does not read. Each
// macro gives one cell for both threshold flavours in the netlists.

`define SCAN_FLOP(NAME) \
module NAME (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define FALLING_SCAN_FLOP(NAME) \
module NAME (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(negedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define FLOP(NAME) \
module NAME (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(posedge CLK) QN <= ~D; \
endmodule

`define FALLING_FLOP(NAME) \
module NAME (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(negedge CLK) QN <= ~D; \
endmodule

`define CLEARED_FLOP(NAME) \
module NAME (QN, D, RESETN, SETN, CLK); \
  output reg QN; \
  input D, RESETN, SETN, CLK; \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!RESETN) QN <= 1'b1; \
    else if (!SETN) QN <= 1'b0; \
    else QN <= ~D; \
endmodule

`define LOW_LATCH(NAME) \
module NAME (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(*) if (!CLK) Q = D; \
endmodule

`define HIGH_LATCH(NAME) \
module NAME (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(*) if (CLK) Q = D; \
endmodule

`define CLOCK_GATE(NAME) \
module NAME (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enabled; \
  always @(*) if (!CLK) enabled = ENA | SE; \
  assign GCLK = CLK & enabled; \
endmodule


`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`FALLING_SCAN_FLOP(SDFLx1_ASAP7_75t_R)
`FALLING_SCAN_FLOP(SDFLx1_ASAP7_75t_L)
`FALLING_SCAN_FLOP(SDFLx2_ASAP7_75t_R)
`FALLING_SCAN_FLOP(SDFLx2_ASAP7_75t_L)
`FLOP(DFFHQNx1_ASAP7_75t_R)
`FLOP(DFFHQNx1_ASAP7_75t_L)
`FLOP(DFFHQNx2_ASAP7_75t_R)
`FLOP(DFFHQNx2_ASAP7_75t_L)
`FLOP(DFFHQNx3_ASAP7_75t_R)
`FLOP(DFFHQNx3_ASAP7_75t_L)
`FALLING_FLOP(DFFLQNx1_ASAP7_75t_R)
`FALLING_FLOP(DFFLQNx1_ASAP7_75t_L)
`FALLING_FLOP(DFFLQNx2_ASAP7_75t_R)
`FALLING_FLOP(DFFLQNx2_ASAP7_75t_L)
`FALLING_FLOP(DFFLQNx3_ASAP7_75t_R)
`FALLING_FLOP(DFFLQNx3_ASAP7_75t_L)
`CLEARED_FLOP(DFFASRHQNx1_ASAP7_75t_R)
`CLEARED_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`LOW_LATCH(DLLx1_ASAP7_75t_R)
`LOW_LATCH(DLLx1_ASAP7_75t_L)
`LOW_LATCH(DLLx2_ASAP7_75t_R)
`LOW_LATCH(DLLx2_ASAP7_75t_L)
`LOW_LATCH(DLLx3_ASAP7_75t_R)
`LOW_LATCH(DLLx3_ASAP7_75t_L)
`HIGH_LATCH(DHLx1_ASAP7_75t_R)
`HIGH_LATCH(DHLx1_ASAP7_75t_L)
`HIGH_LATCH(DHLx2_ASAP7_75t_R)
`HIGH_LATCH(DHLx2_ASAP7_75t_L)
`HIGH_LATCH(DHLx3_ASAP7_75t_R)
`HIGH_LATCH(DHLx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
