// Behavioural stand-in for the quarter banks of one view: ports C and R, stolen cycles, window latency.
module quarter_banks_standin (
  input  logic         clk,
  input  logic         rst,
  input  int           steal_percent,
  input  logic         deny_winner,

  input  logic         c_req,
  input  logic         c_winner,
  input  logic [5:0]   c_addr,
  input  logic [4:0]   c_offset,
  output logic         c_gnt,
  output logic [127:0] c_pix,
  output logic         c_pix_valid,

  input  logic         r_req,
  input  logic [5:0]   r_addr,
  input  logic [4:0]   r_offset,
  output logic         r_gnt,
  output logic [127:0] r_pix,
  output logic         r_pix_valid
);

  logic [255:0] mem [4][64];

  // A stolen cycle stands for an urgent pyramid write, which outranks every
  // read except a winner-based one.
  logic steal;

  always_ff @(posedge clk) begin
    steal <= ($urandom_range(99) < steal_percent);
  end

  assign c_gnt = c_req & (c_winner ? !deny_winner : !steal);
  assign r_gnt = r_req & !steal & !c_req;

  function automatic logic [127:0] window(input logic [5:0] addr, input logic [4:0] offset);
    logic [127:0] pix;
    for (int dy = 0; dy < 4; dy++)
      for (int dx = 0; dx < 4; dx++)
        pix[8 * (4 * dy + dx) +: 8] = mem[dy][addr][8 * (int'(offset) + dx) +: 8];
    return pix;
  endfunction

  logic       c_stage;
  logic [5:0] c_stage_addr;
  logic [4:0] c_stage_offset;
  logic       r_stage;
  logic [5:0] r_stage_addr;
  logic [4:0] r_stage_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_stage <= 1'b0;
      r_stage <= 1'b0;
      c_pix_valid <= 1'b0;
      r_pix_valid <= 1'b0;
    end else begin
      c_stage <= c_gnt;
      r_stage <= r_gnt;
      c_pix_valid <= c_stage;
      r_pix_valid <= r_stage;
    end
    c_stage_addr <= c_addr;
    c_stage_offset <= c_offset;
    r_stage_addr <= r_addr;
    r_stage_offset <= r_offset;
    c_pix <= c_stage ? window(c_stage_addr, c_stage_offset) : 'x;
    r_pix <= r_stage ? window(r_stage_addr, r_stage_offset) : 'x;
  end

endmodule
