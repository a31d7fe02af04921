// Training queues and broadcast

module llc_training
  import llc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Bank decisions
  input  logic [BANKS-1:0]               train_out_valid,
  input  logic [BANKS-1:0][PC_WIDTH-1:0] train_out_index,
  input  logic [BANKS-1:0]               train_out_up,

  // Broadcast to every bank
  output logic                           train_in_valid,
  output logic [PC_WIDTH-1:0]            train_in_index,
  output logic                           train_in_up,

  // Events and state
  output logic                           up_event,
  output logic                           down_event,
  output logic                           dropped_event,
  output logic                           idle
);

  localparam int ENTRY_WIDTH = PC_WIDTH + 1;

  logic [BANKS-1:0][ENTRY_WIDTH-1:0] first_entry;
  logic [BANKS-1:0][ENTRY_WIDTH-1:0] second_entry;
  logic [BANKS-1:0][1:0]             count;
  logic [BANKS-1:0]                  full;
  logic [BANKS-1:0]                  push;
  logic [BANKS-1:0]                  pending;
  logic [BANKS-1:0]                  grant;
  logic [BANKS-1:0]                  after_last;
  logic [BANKS-1:0]                  after_pending;
  logic [BANKS-1:0]                  first_after;
  logic [BANKS-1:0]                  first_pending;
  logic                              seen_after;
  logic                              seen_pending;
  logic                              seen_grant;
  logic [BANKS-1:0]                  after_grant;
  logic                              granted;
  logic [ENTRY_WIDTH-1:0]            granted_entry;

  // Drop a decision that finds its queue full at the start of the cycle
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      full[b] = count[b] == 2'd2;
      push[b] = train_out_valid[b] && !full[b];
      pending[b] = count[b] != 2'd0;
    end
  end

  // Pick the next waiting queue after the last one served, at most every second cycle. Keep the
  // queues after the last one served as a mask, so that the pick is two priority chains and no
  // rotation.
  always_comb begin
    after_pending = pending & after_last;
    first_after = '0;
    first_pending = '0;
    seen_after = 1'b0;
    seen_pending = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      first_after[b] = after_pending[b] && !seen_after;
      first_pending[b] = pending[b] && !seen_pending;
      seen_after = seen_after || after_pending[b];
      seen_pending = seen_pending || pending[b];
    end
  end

  assign granted = |pending && !train_in_valid;
  assign grant = !granted ? '0 : |after_pending ? first_after : first_pending;

  always_comb begin
    granted_entry = '0;
    for (int b = 0; b < BANKS; b++) begin
      granted_entry = granted_entry | (grant[b] ? first_entry[b] : '0);
    end
  end

  // Mark the queues after the one granted
  always_comb begin
    seen_grant = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      after_grant[b] = seen_grant;
      seen_grant = seen_grant || grant[b];
    end
  end

  // Update each two-entry queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        count[b] <= count[b] + 2'(push[b]) - 2'(grant[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (grant[b]) begin
        first_entry[b] <= (push[b] && count[b] == 2'd1) ? {train_out_index[b], train_out_up[b]} : second_entry[b];
      end else if (push[b] && count[b] == 2'd0) begin
        first_entry[b] <= {train_out_index[b], train_out_up[b]};
      end
      if (push[b] && count[b] == 2'd1 && !grant[b]) begin
        second_entry[b] <= {train_out_index[b], train_out_up[b]};
      end
    end
  end

  // Register the broadcast, with bank 0 counting as served last after a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_in_valid <= 1'b0;
      after_last <= {{(BANKS - 1){1'b1}}, 1'b0};
    end else begin
      train_in_valid <= granted;
      if (granted) begin
        after_last <= after_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      {train_in_index, train_in_up} <= granted_entry;
    end
  end

  // Count decisions, at most one a cycle since bank results leave one a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_event <= 1'b0;
      down_event <= 1'b0;
      dropped_event <= 1'b0;
    end else begin
      up_event <= |(train_out_valid & train_out_up);
      down_event <= |(train_out_valid & ~train_out_up);
      dropped_event <= |(train_out_valid & full);
    end
  end

  assign idle = !(|pending) && !train_in_valid;

endmodule
