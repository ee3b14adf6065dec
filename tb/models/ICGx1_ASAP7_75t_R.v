// Simulation model of the ICGx1_ASAP7_75t_R clock gate: enable latched while the clock is low.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg open_q;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      open_q <= ENA | SE;
  end

  assign GCLK = CLK & open_q;

endmodule
