// Lowest requesting way

module way_priority
  import llc_pkg::*;
#(
  parameter int COUNT = WAYS
) (
  input  logic [COUNT-1:0] request,
  output logic [COUNT-1:0] grant
);

  // Grant a way when no lower way requests
  always_comb begin
    for (int way = 0; way < COUNT; way++) begin
      grant[way] = request[way] && !(|(request & ((COUNT'(1) << way) - COUNT'(1))));
    end
  end

endmodule
