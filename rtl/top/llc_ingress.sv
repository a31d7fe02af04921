// Request ingress

module llc_ingress
  import llc_pkg::*;
#(
  parameter int CREDITS = 9
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Mesh stop
  input  logic                    req_valid,
  input  logic [ADDR_WIDTH-1:0]   req_addr,
  input  logic [PC_WIDTH-1:0]     req_pc,
  input  logic [OPCODE_WIDTH-1:0] req_opcode,
  output logic                    ready,

  // Flow control
  input  logic                    accept_enable,
  input  logic [BANKS-1:0]        bank_busy,
  input  logic                    response_taken,

  // Dispatch
  output logic                    dispatch,
  output logic [ADDR_WIDTH-1:0]   dispatch_addr,
  output logic [PC_WIDTH-1:0]     dispatch_pc,
  output logic [OPCODE_WIDTH-1:0] dispatch_opcode,
  output logic                    idle
);

  localparam int ENTRY_WIDTH = OPCODE_WIDTH + PC_WIDTH + ADDR_WIDTH;
  localparam logic [3:0] CREDIT_LIMIT = 4'(CREDITS);

  logic                   ready_q;
  logic                   accept;
  logic [ENTRY_WIDTH-1:0] port_entry;
  logic                   head_valid;
  logic                   spare_valid;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [ENTRY_WIDTH-1:0] spare_entry;
  logic                   head_valid_next;
  logic                   spare_valid_next;
  logic                   head_refill;
  logic [BANK_BITS-1:0]   head_bank;
  logic                   credit_available;
  logic [3:0]             outstanding;

  assign port_entry = {req_opcode, req_pc, req_addr};
  assign accept = req_valid && ready_q;

  // Check the bank timer and the response credits. A result taken at the port returns its
  // credit one cycle later, so the credit is reused in that same cycle to keep one dispatch a cycle.
  assign head_bank = head_entry[BANK_BITS-1:0];
  assign credit_available = (outstanding < CREDIT_LIMIT) || response_taken;
  assign dispatch = head_valid && !bank_busy[head_bank] && credit_available;

  // Refill the head from the spare entry, else from the port
  assign head_refill = dispatch || !head_valid;

  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    if (head_refill) begin
      if (spare_valid) begin
        spare_valid_next = 1'b0;
      end else begin
        head_valid_next = accept;
      end
    end else if (accept) begin
      spare_valid_next = 1'b1;
    end
  end

  // Offer ready only while the spare entry will be free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      ready_q <= accept_enable && !spare_valid_next;
    end
  end

  // Capture the port into every free entry, whether or not a request is taken, so that
  // req_valid reaches only the valid flags. An entry captured without a request stays invalid.
  always_ff @(posedge clk) begin
    if (head_refill) begin
      head_entry <= spare_valid ? spare_entry : port_entry;
    end
    if (!spare_valid) begin
      spare_entry <= port_entry;
    end
  end

  // Count results dispatched and not yet counted as taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
    end else begin
      outstanding <= outstanding + 4'(dispatch) - 4'(response_taken);
    end
  end

  assign ready = ready_q;
  assign dispatch_addr = head_entry[ADDR_WIDTH-1:0];
  assign dispatch_pc = head_entry[ADDR_WIDTH +: PC_WIDTH];
  assign dispatch_opcode = head_entry[ADDR_WIDTH + PC_WIDTH +: OPCODE_WIDTH];
  assign idle = !head_valid;

endmodule
