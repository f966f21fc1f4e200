// One ck_mesh register stage of the pass-through ring in one direction.
module mcs_ring #(
  parameter int WIDTH = 288
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // No reset, because the neighbour's ring traffic must pass through a
  // host reset of this block undisturbed.
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
