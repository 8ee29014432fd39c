// Two-flop synchronizer for a level from another clock domain.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The stages have no reset, so that nothing but d reaches the first stage.
  logic [WIDTH-1:0] sync_meta;  // first stage, the only flop that sees d change
  logic [WIDTH-1:0] sync_out;

  always_ff @(posedge clk) begin
    sync_meta <= d;
    sync_out <= sync_meta;
  end

  assign q = sync_out;

endmodule
