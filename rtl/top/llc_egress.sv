// Result egress

module llc_egress
  import llc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Bank results
  input  logic [BANKS-1:0]                    bank_rsp_valid,
  input  logic [BANKS-1:0]                    bank_rsp_hit,
  input  logic [BANKS-1:0][WAY_BITS-1:0]      bank_rsp_way,
  input  logic [BANKS-1:0][STATE_WIDTH-1:0]   bank_rsp_state,
  input  logic [BANKS-1:0]                    bank_rsp_victim_valid,
  input  logic [BANKS-1:0][WAY_BITS-1:0]      bank_rsp_victim_way,
  input  logic [BANKS-1:0][TAG_WIDTH-1:0]     bank_rsp_victim_tag,
  input  logic [BANKS-1:0][STATE_WIDTH-1:0]   bank_rsp_victim_state,
  input  logic [BANKS-1:0][ERROR_WIDTH-1:0]   bank_rsp_error,

  // In-flight queue
  input  logic [ADDR_WIDTH-1:0]               request_addr,
  input  logic [OPCODE_WIDTH-1:0]             request_opcode,
  output logic                                request_pop,

  // Data array
  output logic                                rsp_valid,
  input  logic                                rsp_ready,
  output logic [ADDR_WIDTH-1:0]               rsp_addr,
  output logic [OPCODE_WIDTH-1:0]             rsp_opcode,
  output logic                                rsp_hit,
  output logic [WAY_BITS-1:0]                 rsp_way,
  output logic [STATE_WIDTH-1:0]              rsp_state,
  output logic                                rsp_victim_valid,
  output logic [WAY_BITS-1:0]                 rsp_victim_way,
  output logic [TAG_WIDTH-1:0]                rsp_victim_tag,
  output logic [STATE_WIDTH-1:0]              rsp_victim_state,
  output logic [ERROR_WIDTH-1:0]              rsp_error,

  // Credits and error events
  output logic                                response_taken,
  output logic                                corrected_event,
  output logic                                uncorrectable_event
);

  localparam int RESULT_WIDTH = 1 + WAY_BITS + STATE_WIDTH + 1 + WAY_BITS + TAG_WIDTH + STATE_WIDTH + ERROR_WIDTH;
  localparam int ENTRY_WIDTH = ADDR_WIDTH + OPCODE_WIDTH + RESULT_WIDTH;
  localparam int FIFO_DEPTH = 8;

  logic [RESULT_WIDTH-1:0] merged;
  logic                    merge_valid;
  logic [RESULT_WIDTH-1:0] merge_result;
  logic [ENTRY_WIDTH-1:0]  write_entry;
  logic [ENTRY_WIDTH-1:0]  entries [FIFO_DEPTH];
  logic [3:0]              write_pointer;
  logic [3:0]              read_pointer;
  logic                    fifo_empty;
  logic                    output_valid;
  logic [ENTRY_WIDTH-1:0]  output_entry;
  logic [ENTRY_WIDTH-1:0]  load_entry;
  logic [ENTRY_WIDTH-1:0]  stall_entry;
  logic                    take;
  logic                    output_load;
  logic                    result_waiting;
  logic                    fifo_read;

  // Merge the banks, which drive zeros while their valid is low
  always_comb begin
    merged = '0;
    for (int b = 0; b < BANKS; b++) begin
      merged = merged | {bank_rsp_hit[b], bank_rsp_way[b], bank_rsp_state[b], bank_rsp_victim_valid[b],
                         bank_rsp_victim_way[b], bank_rsp_victim_tag[b], bank_rsp_victim_state[b],
                         bank_rsp_error[b]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= |bank_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_result <= merged;
  end

  // Join the result with its request
  assign request_pop = merge_valid;
  assign write_entry = {request_addr, request_opcode, merge_result};

  // Write every result into the FIFO at the write pointer. Keep rsp_ready out of the entries'
  // write enables: it only moves the read pointer and loads the output register, and a result
  // that goes straight to the output register moves both pointers in the same cycle.
  assign fifo_empty = write_pointer == read_pointer;
  assign result_waiting = !fifo_empty || merge_valid;
  assign take = output_valid && rsp_ready;
  assign output_load = !output_valid || rsp_ready;
  assign fifo_read = output_load && result_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      if (merge_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      entries[write_pointer[2:0]] <= write_entry;
    end
  end

  // Load the oldest result, from the FIFO or straight from the merge when the FIFO is empty.
  // Prepare the register's next value for either level of rsp_ready, so that rsp_ready only
  // selects between the two at the register.
  always_comb begin
    if (!rst_n) begin
      load_entry = '0;
    end else if (!fifo_empty) begin
      load_entry = entries[read_pointer[2:0]];
    end else if (merge_valid) begin
      load_entry = write_entry;
    end else begin
      load_entry = output_entry;
    end
  end

  assign stall_entry = (output_valid && rst_n) ? output_entry : load_entry;

  always_ff @(posedge clk) begin
    output_entry <= rsp_ready ? load_entry : stall_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= result_waiting;
    end
  end

  assign rsp_valid = output_valid;
  assign {rsp_addr, rsp_opcode, rsp_hit, rsp_way, rsp_state, rsp_victim_valid, rsp_victim_way,
          rsp_victim_tag, rsp_victim_state, rsp_error} = output_entry;

  // Return credits and count error events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_taken <= 1'b0;
      corrected_event <= 1'b0;
      uncorrectable_event <= 1'b0;
    end else begin
      response_taken <= take;
      corrected_event <= merge_valid && |merge_result[WAYS-1:0];
      uncorrectable_event <= merge_valid && |merge_result[ERROR_WIDTH-1:WAYS];
    end
  end

endmodule
