// Behavioural model of fakeram_256x64

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];
  int place;

  // Enrol for planted faults
  initial begin
    place = macro_fault::enrol($sformatf("%m"));
  end

  // Read the addressed row, old contents on a write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= 64'(macro_fault::read(place, int'(addr_in), 128'(memory[addr_in])));
    end
  end

  // Write the whole row, and a coupled bit when a fault is planted
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      if (macro_fault::couples(place, int'(addr_in), 128'(memory[addr_in]), 128'(wd_in))) begin
        memory[macro_fault::victim_row][macro_fault::victim_bit] <= macro_fault::victim_value;
      end
    end
  end

endmodule
