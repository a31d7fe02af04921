// Lowest oldest good way

module oldest_select
  import llc_pkg::*;
#(
  parameter int COUNT = WAYS
) (
  input  logic [COUNT-1:0]                 good,
  input  logic [COUNT-1:0][AGE_WIDTH-1:0]  ages,
  output logic [COUNT-1:0]                 oldest
);

  logic [COUNT-1:0][COUNT-1:0] ahead;

  // Rank every pair of ways by age, the lower way first on a tie. The ages arrive early and the
  // good flags late, so that only a wide AND follows the error decode.
  for (genvar way = 0; way < COUNT; way++) begin : g_way
    for (genvar other = 0; other < COUNT; other++) begin : g_other
      if (other == way) begin : g_self
        assign ahead[way][other] = 1'b1;
      end else if (way < other) begin : g_lower
        assign ahead[way][other] = ages[way] >= ages[other];
      end else begin : g_higher
        assign ahead[way][other] = ages[way] > ages[other];
      end
    end
  end

  // Keep the good way ahead of every other good way
  always_comb begin
    for (int way = 0; way < COUNT; way++) begin
      oldest[way] = good[way] && &(ahead[way] | ~good);
    end
  end

endmodule
