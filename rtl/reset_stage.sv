// Synchronous reset for one domain, taken from a reset synchronizer

module reset_stage (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // The synchronizer output falls at any phase of clk. These two flops
  // resolve that edge, so that every register of the domain sees the
  // reset assert and release at the same clock edge.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= !rst_n;
    stage2 <= stage1;
  end

  assign rst = stage2;

endmodule
