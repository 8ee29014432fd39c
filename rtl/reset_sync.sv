// Reset synchronizer that asserts and releases its reset on the local clock.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  // ASYNCHRONOUS STAGES
  // The only flops with an asynchronous clear. They drop at once with the
  // reset pin and release through two edges of clk.
  logic [1:0] release_stage;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // PLAIN STAGES
  // release_stage[1] falls at any time when the reset pin asserts, so these two
  // flops also synchronize the assertion. The reset seen by the domain then
  // rises and falls on clk edges only.
  logic [1:0] reset_stage;

  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[0], ~release_stage[1]};
  end

  // Scan shift must not reset the domain.
  assign rst = reset_stage[1] & ~test_mode;

endmodule
