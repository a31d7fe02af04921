// Request bus

module llc_request_bus
  import llc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    dispatch,
  input  logic [ADDR_WIDTH-1:0]   dispatch_addr,
  input  logic [PC_WIDTH-1:0]     dispatch_pc,
  input  logic [OPCODE_WIDTH-1:0] dispatch_opcode,
  output logic [BANKS-1:0]        bank_valid,
  output logic [SET_BITS-1:0]     bank_set,
  output logic [TAG_WIDTH-1:0]    bank_tag,
  output logic [PC_WIDTH-1:0]     bank_pc,
  output logic [OPCODE_WIDTH-1:0] bank_opcode
);

  logic [BANKS-1:0] bank_select;

  // Decode the bank bits
  always_comb begin
    bank_select = '0;
    bank_select[dispatch_addr[BANK_BITS-1:0]] = dispatch;
  end

  // Drive the banks straight from these flops, since the bus crosses the slice in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= bank_select;
    end
  end

  // Copy the head's fields in every cycle, since a bank reads them only with its valid. An
  // enable from the dispatch decision would fan out to every bit of the bus.
  always_ff @(posedge clk) begin
    bank_set <= dispatch_addr[BANK_BITS +: SET_BITS];
    bank_tag <= dispatch_addr[BANK_BITS + SET_BITS +: TAG_WIDTH];
    bank_pc <= dispatch_pc;
    bank_opcode <= dispatch_opcode;
  end

endmodule
