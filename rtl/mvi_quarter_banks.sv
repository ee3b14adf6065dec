// Four quarter luma banks of one view with their arbiter and the 4x4 window read ports.
module mvi_quarter_banks (
  input  logic         clk,
  input  logic         rst,

  // CANDIDATE READ PORT
  input  logic         c_req,
  input  logic         c_winner,
  input  logic [5:0]   c_addr,
  input  logic [4:0]   c_offset,
  output logic         c_gnt,
  output logic [127:0] c_pix,
  output logic         c_pix_valid,

  // REFERENCE READ PORT
  input  logic         r_req,
  input  logic [5:0]   r_addr,
  input  logic [4:0]   r_offset,
  output logic         r_gnt,
  output logic [127:0] r_pix,
  output logic         r_pix_valid,

  // PYRAMID WRITES
  input  logic [3:0]   qw_valid,
  input  logic [3:0]   qw_urgent,
  input  logic [5:0]   qw_addr,
  input  logic [255:0] qw_data,
  output logic [3:0]   qw_ready,

  // PYRAMID PARTIAL SUM READS
  input  logic         ps_req,
  input  logic         ps_urgent,
  input  logic [1:0]   ps_bank,
  input  logic [5:0]   ps_addr,
  output logic         ps_gnt,
  output logic [230:0] ps_rdata,
  output logic         ps_rvalid
);

  // ARBITRATION
  logic       urgent;
  logic       window_read;
  logic [3:0] ps_here;
  logic [3:0] ps_first;

  assign urgent      = (|(qw_valid & qw_urgent)) || (ps_req && ps_urgent);
  assign c_gnt       = c_req && (c_winner || !urgent);
  assign r_gnt       = r_req && !c_req && !urgent;
  assign window_read = c_gnt || r_gnt;

  assign ps_here  = {3'd0, ps_req} << ps_bank;
  assign ps_first = ps_here & {4{ps_urgent}} & ~(qw_valid & qw_urgent);
  assign qw_ready = window_read ? 4'd0 : qw_valid & ~ps_first;
  assign ps_gnt   = !window_read && ps_req && (ps_here & qw_ready) == 4'd0;

  // BANKS
  logic [3:0]        ce;
  logic [3:0]        we;
  logic [3:0][5:0]   addr;
  logic [3:0][255:0] rdata;

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    assign ce[b] = window_read || qw_ready[b] || (ps_gnt && ps_here[b]);
    assign we[b] = qw_ready[b];

    always_comb begin
      if (c_gnt) begin
        addr[b] = c_addr;
      end else if (r_gnt) begin
        addr[b] = r_addr;
      end else if (qw_ready[b]) begin
        addr[b] = qw_addr;
      end else begin
        addr[b] = ps_addr;
      end
    end

    mvi_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (ce[b]),
      .we    (we[b]),
      .addr  (addr[b]),
      .wdata (qw_data),
      .rdata (rdata[b])
    );
  end

  // READ RETURN
  logic       c_read;
  logic       r_read;
  logic [4:0] offset;
  logic       ps_read;
  logic [1:0] ps_read_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_read  <= 1'b0;
      r_read  <= 1'b0;
      ps_read <= 1'b0;
    end else begin
      c_read  <= c_gnt;
      r_read  <= r_gnt;
      ps_read <= ps_gnt;
    end
  end

  always_ff @(posedge clk) begin
    if (window_read) begin
      offset <= c_gnt ? c_offset : r_offset;
    end
    if (ps_gnt) begin
      ps_read_bank <= ps_bank;
    end
  end

  assign ps_rdata  = rdata[ps_read_bank][230:0];
  assign ps_rvalid = ps_read;

  // WINDOW EXTRACTION
  // A byte shifter that narrows at each stage, because the offset never
  // exceeds 27 and only four bytes of each bank word are kept.
  function automatic logic [31:0] window_row(input logic [255:0] word, input logic [4:0] off);
    logic [151:0] by16;
    logic [87:0]  by8;
    logic [55:0]  by4;
    logic [39:0]  by2;
    by16 = off[4] ? {24'd0, word[255:128]} : word[151:0];
    by8  = off[3] ? by16[151:64] : by16[87:0];
    by4  = off[2] ? by8[87:32] : by8[55:0];
    by2  = off[1] ? by4[55:16] : by4[39:0];
    return off[0] ? by2[39:8] : by2[31:0];
  endfunction

  logic [127:0] window;
  logic         window_valid_c;
  logic         window_valid_r;

  always_ff @(posedge clk) begin
    if (c_read || r_read) begin
      for (int dy = 0; dy < 4; dy++) begin
        window[32*dy +: 32] <= window_row(rdata[dy], offset);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid_c <= 1'b0;
      window_valid_r <= 1'b0;
    end else begin
      window_valid_c <= c_read;
      window_valid_r <= r_read;
    end
  end

  assign c_pix       = window;
  assign r_pix       = window;
  assign c_pix_valid = window_valid_c;
  assign r_pix_valid = window_valid_r;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(c_gnt && r_gnt));
      assert (!c_req || c_offset <= 5'd27);
      assert (!r_req || r_offset <= 5'd27);
      assert (!ps_req || ps_addr >= 6'd54);
    end
  end

endmodule
