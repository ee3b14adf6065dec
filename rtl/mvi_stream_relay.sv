// Credit-based relay that carries a pixel stream across the die in registered stages.
module mvi_stream_relay #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,

  // NEAR END
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // FAR END
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int PTR_W = $clog2(DEPTH);

  // CREDITS AT THE NEAR END
  // One credit a free FIFO entry. A credit returns six cycles after its beat
  // was sent, so four entries carry two thirds of a beat a cycle, well above
  // the render rows' need of about one beat in ten cycles.
  logic [PTR_W:0] credits;
  logic           credit_back;
  logic           send;

  assign in_ready = (credits != '0);
  assign send = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst)
      credits <= DEPTH[PTR_W:0];
    else if (send & ~credit_back)
      credits <= credits - 1'b1;
    else if (~send & credit_back)
      credits <= credits + 1'b1;
  end

  // FORWARD STAGES
  logic             stage1_valid;
  logic [WIDTH-1:0] stage1_data;
  logic             stage2_valid;
  logic [WIDTH-1:0] stage2_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= send;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_data <= in_data;
    stage2_data <= stage1_data;
  end

  // FIFO AT THE FAR END
  logic [WIDTH-1:0] entries [DEPTH];
  logic [PTR_W:0]   write_ptr;
  logic [PTR_W:0]   read_ptr;
  logic             pop;

  assign out_valid = (write_ptr != read_ptr);
  assign out_data = entries[read_ptr[PTR_W-1:0]];
  assign pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (stage2_valid)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid)
      entries[write_ptr[PTR_W-1:0]] <= stage2_data;
  end

  // CREDIT RETURN STAGES
  logic credit_stage1;
  logic credit_stage2;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_stage1 <= 1'b0;
      credit_stage2 <= 1'b0;
    end else begin
      credit_stage1 <= pop;
      credit_stage2 <= credit_stage1;
    end
  end

  assign credit_back = credit_stage2;

  // No beat arrives at a full FIFO, since every beat in flight holds a credit.
  a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    stage2_valid |-> (write_ptr - read_ptr) != (PTR_W + 1)'(DEPTH));

endmodule
