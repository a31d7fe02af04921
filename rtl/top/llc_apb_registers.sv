// APB registers

module llc_apb_registers
  import llc_pkg::*;
(
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   rst_n,

  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:2]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pslverr,
  output logic                   ready,

  // Snapshot handshake
  output logic                   snapshot_request,
  output logic                   snapshot_clear,
  input  logic                   snapshot_ack,
  input  logic [4:0][31:0]       snapshot,

  // Injection handshake
  output logic                   inject_request,
  output logic [BANK_BITS-1:0]   inject_bank,
  output logic [CHECK_WIDTH-1:0] inject_mask,
  input  logic                   inject_ack,

  // Main domain status
  input  logic                   main_ready,
  input  logic                   mbist_running
);

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_CORRECTED = 10'h004;
  localparam logic [9:0] ADDRESS_UNCORRECTABLE = 10'h005;
  localparam logic [9:0] ADDRESS_TRAIN_UP = 10'h006;
  localparam logic [9:0] ADDRESS_TRAIN_DOWN = 10'h007;
  localparam logic [9:0] ADDRESS_TRAIN_DROPPED = 10'h008;
  localparam logic [9:0] ADDRESS_INJECT = 10'h00C;

  localparam logic [31:0] ID_VALUE = 32'h4C4C_0001;

  logic        setup;
  logic        write_q;
  logic [9:0]  address_q;
  logic        write_arm;
  logic [BANK_BITS-1:0] write_bank;
  logic [CHECK_WIDTH-1:0] write_low;
  logic        write_strobe;
  logic        snapshot_write;
  logic        inject_write;
  logic [31:0] read_data;
  logic        mapped;
  logic        snapshot_ack_sync;
  logic        inject_ack_sync;
  logic        main_ready_sync;
  logic        mbist_running_sync;
  logic        snapshot_busy;
  logic        inject_pending;

  synchronizer #(
    .WIDTH (4)
  ) u_status_sync (
    .clk      (pclk),
    .data_in  ({snapshot_ack, inject_ack, main_ready, mbist_running}),
    .data_out ({snapshot_ack_sync, inject_ack_sync, main_ready_sync, mbist_running_sync})
  );

  assign snapshot_busy = snapshot_request || snapshot_ack_sync;
  assign inject_pending = inject_request || inject_ack_sync;

  // Decode the read in the setup phase
  always_comb begin
    mapped = 1'b1;
    read_data = '0;
    case (apb_paddr[11:2])
      ADDRESS_ID:            read_data = ID_VALUE;
      ADDRESS_CONTROL:       read_data = '0;
      ADDRESS_STATUS:        read_data = {28'd0, mbist_running_sync, inject_pending, snapshot_busy, main_ready_sync};
      ADDRESS_CORRECTED:     read_data = snapshot[0];
      ADDRESS_UNCORRECTABLE: read_data = snapshot[1];
      ADDRESS_TRAIN_UP:      read_data = snapshot[2];
      ADDRESS_TRAIN_DOWN:    read_data = snapshot[3];
      ADDRESS_TRAIN_DROPPED: read_data = snapshot[4];
      ADDRESS_INJECT:        read_data = {inject_pending, 20'd0, inject_bank, 1'b0, inject_mask};
      default:               mapped = 1'b0;
    endcase
  end

  // Answer in the access phase from flops; these hold no state, so they run through the reset release
  assign setup = apb_psel && !apb_penable;

  always_ff @(posedge pclk) begin
    ready <= setup;
    apb_prdata <= (setup && !apb_pwrite) ? read_data : '0;
    apb_pslverr <= setup && !mapped;
    if (setup) begin
      write_q <= apb_pwrite;
      address_q <= apb_paddr[11:2];
      write_arm <= apb_pwdata[31];
      write_bank <= apb_pwdata[8 +: BANK_BITS];
      write_low <= apb_pwdata[CHECK_WIDTH-1:0];
    end
  end

  // Write at the end of the access phase
  assign write_strobe = ready && write_q;
  assign snapshot_write = write_strobe && address_q == ADDRESS_CONTROL && write_low[0] && !snapshot_busy;
  assign inject_write = write_strobe && address_q == ADDRESS_INJECT && !inject_pending;

  // Clear on the pin first, so that a read in the first cycle after presetn rises sees the reset
  // values. Then let a write win over the synchronized reset, so that a write in that cycle
  // completes while the reset synchronizer still holds the reset.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      snapshot_request <= 1'b0;
      snapshot_clear <= 1'b0;
    end else if (snapshot_write) begin
      snapshot_request <= 1'b1;
      snapshot_clear <= write_low[1];
    end else if (!rst_n) begin
      snapshot_request <= 1'b0;
      snapshot_clear <= 1'b0;
    end else if (snapshot_ack_sync) begin
      snapshot_request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      inject_request <= 1'b0;
      inject_bank <= '0;
      inject_mask <= '0;
    end else if (inject_write) begin
      inject_request <= write_arm;
      inject_bank <= write_bank;
      inject_mask <= write_low;
    end else if (!rst_n) begin
      inject_request <= 1'b0;
      inject_bank <= '0;
      inject_mask <= '0;
    end else if (inject_ack_sync) begin
      inject_request <= 1'b0;
    end
  end

endmodule
