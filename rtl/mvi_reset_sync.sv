// Reset synchronizer that clocks both assertion and release of an active-low reset.
module mvi_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst
);

  // Assertion is synchronized too, so that every register and port gate of
  // the domain changes only at a clock edge while neighbours keep running.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~async_rst_n;
    stage2 <= stage1;
  end

  assign rst = stage2;

endmodule
