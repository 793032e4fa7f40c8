// A copy of a register whose loads are too many for one flop: it takes the
// same next state and holds the same value in every cycle. Each copy is an
// instance of its own, since synthesis merges equal registers only within a
// module, and the placer puts each copy beside its own loads.
module cbf_copy_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
