// Behavioural model of fakeregfile_128x64

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic [63:0] written;
  int place;

  // Enrol for planted faults
  initial begin
    place = macro_fault::enrol($sformatf("%m"));
  end

  // Read the addressed row, old contents when the write port takes the same row
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= 64'(macro_fault::read(place, int'(raddr_in), 128'(memory[raddr_in])));
    end
  end

  // Write the bits selected by the mask, and a coupled bit when a fault is planted
  assign written = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= written;
      if (macro_fault::couples(place, int'(waddr_in), 128'(memory[waddr_in]), 128'(written))) begin
        memory[macro_fault::victim_row][macro_fault::victim_bit] <= macro_fault::victim_value;
      end
    end
  end

endmodule
