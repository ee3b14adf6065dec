// Sum of absolute differences of a 4x4 candidate window against the reference block.
module mvi_cost_tree (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [127:0] candidate,
  input  logic [127:0] reference,
  output logic         sad_valid,
  output logic [11:0]  sad
);

  // ABSOLUTE DIFFERENCES
  logic        diff_valid;
  logic [7:0]  diff [16];

  always_ff @(posedge clk) begin
    if (rst)
      diff_valid <= 1'b0;
    else
      diff_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (candidate[8*i +: 8] > reference[8*i +: 8])
        diff[i] <= candidate[8*i +: 8] - reference[8*i +: 8];
      else
        diff[i] <= reference[8*i +: 8] - candidate[8*i +: 8];
    end
  end

  // ADDER TREE
  logic [8:0]  pair [8];
  logic [9:0]  quad [4];
  logic [10:0] half [2];
  logic [11:0] sum;

  always_comb begin
    for (int i = 0; i < 8; i++)
      pair[i] = {1'b0, diff[2*i]} + {1'b0, diff[2*i+1]};
    for (int i = 0; i < 4; i++)
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    for (int i = 0; i < 2; i++)
      half[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
    sum = {1'b0, half[0]} + {1'b0, half[1]};
  end

  always_ff @(posedge clk) begin
    if (rst)
      sad_valid <= 1'b0;
    else
      sad_valid <= diff_valid;
  end

  always_ff @(posedge clk) begin
    sad <= sum;
  end

endmodule
