// B1: bypass, syndromes and raw tag compares

module tag_compare
  import llc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  b0_valid,
  input  logic [SET_BITS-1:0]                   b0_set,
  input  logic [TAG_WIDTH-1:0]                  b0_tag,
  input  logic [OPCODE_WIDTH-1:0]               b0_opcode,
  input  logic [WAYS-1:0][CODEWORD_WIDTH-1:0]   macro_row,
  input  logic [WAYS-1:0][AGE_WIDTH-1:0]        macro_ages,
  input  logic                                  tag_buffer_match,
  input  logic [WAYS-1:0][CODEWORD_WIDTH-1:0]   tag_buffer_row,
  input  logic                                  age_buffer_match,
  input  logic [WAYS-1:0][AGE_WIDTH-1:0]        age_buffer_ages,
  output logic [SET_BITS-1:0]                   b1_set,
  output logic                                  b2_valid,
  output logic [SET_BITS-1:0]                   b2_set,
  output logic [TAG_WIDTH-1:0]                  b2_tag,
  output logic [TAG_WIDTH-1:0]                  b2_west_tag,
  output logic [TAG_WIDTH-1:0]                  b2_east_tag,
  output logic [OPCODE_WIDTH-1:0]               b2_opcode,
  output logic [WAYS-1:0][CODEWORD_WIDTH-1:0]   b2_codeword,
  output logic [WAYS-1:0][TAG_WIDTH-1:0]        b2_compare,
  output logic [WAYS-1:0][CHECK_WIDTH-1:0]      b2_syndrome,
  output logic [WAYS-1:0][AGE_WIDTH-1:0]        b2_ages
);

  logic b1_valid;
  logic [TAG_WIDTH-1:0] b1_tag;
  logic [OPCODE_WIDTH-1:0] b1_opcode;
  logic [WAYS-1:0][CODEWORD_WIDTH-1:0] codeword;
  logic [WAYS-1:0][DATA_WIDTH-1:0] data;
  logic [WAYS-1:0][CHECK_WIDTH-1:0] expected_check;
  logic [WAYS-1:0][TAG_WIDTH-1:0] compare;
  logic [WAYS-1:0][CHECK_WIDTH-1:0] syndrome;
  logic [WAYS-1:0][AGE_WIDTH-1:0] ages;

  // Register the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= b0_valid;
    end
  end

  always_ff @(posedge clk) begin
    b1_set <= b0_set;
    b1_tag <= b0_tag;
    b1_opcode <= b0_opcode;
  end

  // Take the buffered rows when they are newer than the macros
  assign codeword = tag_buffer_match ? tag_buffer_row : macro_row;
  assign ages = age_buffer_match ? age_buffer_ages : macro_ages;

  // Compute syndromes and bitwise compares
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign data[way] = codeword[way][DATA_WIDTH-1:0];

    ecc_encode u_check (
      .data  (data[way]),
      .check (expected_check[way])
    );

    assign syndrome[way] = expected_check[way] ^ codeword[way][CODEWORD_WIDTH-1:DATA_WIDTH];
    assign compare[way] = codeword[way][TAG_WIDTH-1:0] ^ b1_tag;
  end

  // Register for B2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= b1_valid;
    end
  end

  always_ff @(posedge clk) begin
    b2_set <= b1_set;
    b2_opcode <= b1_opcode;
    b2_codeword <= codeword;
    b2_compare <= compare;
    b2_syndrome <= syndrome;
    b2_ages <= ages;
  end

  // Copy the tag for each tag column, so that each copy can be placed with its column's compares.
  // Keep all three registers, because Yosys merges equal flip-flops and would leave one of them.
  (* keep *)
  always_ff @(posedge clk) begin
    b2_tag <= b1_tag;
    b2_west_tag <= b1_tag;
    b2_east_tag <= b1_tag;
  end

endmodule
