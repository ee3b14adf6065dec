// Left-right consistency check of the quarter winners, writing the vector field of the frame.
module mvi_consistency (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // FRAME
  input  logic         est_frame_go,
  input  logic [4:0]   est_w64,
  input  logic [7:0]   est_h8,
  input  logic [5:0]   est_cons_thr,
  input  logic [11:0]  est_amb_thr,
  input  logic         qrow_done_lr,
  input  logic         qrow_done_rl,
  output logic [6:0]   cons_rows_done,
  output logic         est_frame_done,

  // COST BANK PORTS
  output logic         cc_lr_req,
  output logic [6:0]   cc_lr_addr,
  input  logic         cc_lr_gnt,
  input  logic [63:0]  cc_lr_rdata,
  input  logic         cc_lr_rvalid,
  output logic         cc_rl_req,
  output logic [6:0]   cc_rl_addr,
  input  logic         cc_rl_gnt,
  input  logic [63:0]  cc_rl_rdata,
  input  logic         cc_rl_rvalid,

  // FIELD WRITE
  output logic         fw_req,
  output logic         fw_bank,
  output logic [10:0]  fw_addr,
  output logic [38:0]  fw_data,
  input  logic         fw_gnt
);

  // Every block's partner lies at most 16 blocks away, so the winners of a
  // row stream through a window of 33 blocks centred on the checked block.
  localparam int SPAN = 16;
  localparam int SIZE = 2 * SPAN + 1;

  typedef struct packed {
    logic [5:0] disp_lr;
    logic [5:0] disp_rl;
    logic       amb;
  } slot_t;

  typedef enum logic [2:0] {ST_IDLE, ST_READ, ST_SHIFT, ST_LOCATE, ST_FLAG, ST_WRITE} state_t;

  // CLOCK GATE
  logic gclk;
  logic busy;

  mvi_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | rst | est_frame_go | qrow_done_lr | qrow_done_rl),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // ROW AVAILABILITY
  logic [6:0] rows_lr;
  logic [6:0] rows_rl;
  logic [6:0] nby;
  logic [6:0] nbx;
  logic       row_ready;
  state_t     state;

  assign nby = 7'((est_h8 + 8'd1) >> 1);
  assign nbx = {est_w64, 2'b00};
  assign row_ready = (rows_lr > cons_rows_done) && (rows_rl > cons_rows_done) && (cons_rows_done != nby);
  assign busy = (state != ST_IDLE) || row_ready || est_frame_done;

  always_ff @(posedge gclk) begin
    if (rst || est_frame_go) begin
      rows_lr <= '0;
      rows_rl <= '0;
    end else begin
      if (qrow_done_lr)
        rows_lr <= rows_lr + 7'd1;
      if (qrow_done_rl)
        rows_rl <= rows_rl + 7'd1;
    end
  end

  // WINDOW
  slot_t       window [SIZE];
  logic [7:0]  fetch;                   // block entering the window
  logic [6:0]  row_by;
  logic        need_lr;
  logic        need_rl;
  logic        have_lr;
  logic        have_rl;
  logic [29:0] entry_lr;                // winner, best, next
  logic [5:0]  disp_rl;
  logic [6:0]  center;
  logic        row_last;

  assign center = 7'(fetch - 8'(SPAN + 1));
  assign row_last = (center == nbx - 7'd1);

  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= ST_IDLE;
      fetch <= '0;
      row_by <= '0;
      need_lr <= 1'b0;
      need_rl <= 1'b0;
      have_lr <= 1'b0;
      have_rl <= 1'b0;
      cc_lr_req <= 1'b0;
      cc_rl_req <= 1'b0;
      cc_lr_addr <= '0;
      cc_rl_addr <= '0;
    end else begin
      case (state)
        ST_IDLE:
          if (row_ready) begin
            state <= ST_READ;
            fetch <= '0;
            row_by <= cons_rows_done;
            need_lr <= 1'b1;
            need_rl <= 1'b1;
          end
        ST_READ:
          if (fetch >= 8'(nbx)) begin
            state <= ST_SHIFT;
          end else begin
            if (need_lr && !cc_lr_req) begin
              cc_lr_req <= 1'b1;
              cc_lr_addr <= fetch[6:0];
            end else if (cc_lr_req && cc_lr_gnt) begin
              cc_lr_req <= 1'b0;
              need_lr <= 1'b0;
            end
            if (need_rl && !cc_rl_req) begin
              cc_rl_req <= 1'b1;
              cc_rl_addr <= fetch[6:0];
            end else if (cc_rl_req && cc_rl_gnt) begin
              cc_rl_req <= 1'b0;
              need_rl <= 1'b0;
            end
            if (cc_lr_rvalid)
              have_lr <= 1'b1;
            if (cc_rl_rvalid)
              have_rl <= 1'b1;
            if ((have_lr || cc_lr_rvalid) && (have_rl || cc_rl_rvalid))
              state <= ST_SHIFT;
          end
        ST_SHIFT: begin
          fetch <= fetch + 8'd1;
          have_lr <= 1'b0;
          have_rl <= 1'b0;
          need_lr <= 1'b1;
          need_rl <= 1'b1;
          state <= (fetch >= 8'(SPAN)) ? ST_LOCATE : ST_READ;
        end
        ST_LOCATE:
          state <= ST_FLAG;
        ST_FLAG:
          state <= center[0] ? ST_WRITE : ST_READ;
        ST_WRITE:
          if (fw_gnt)
            state <= row_last ? ST_IDLE : ST_READ;
        default:
          state <= ST_IDLE;
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (cc_lr_rvalid)
      entry_lr <= row_by[0] ? cc_lr_rdata[61:32] : cc_lr_rdata[29:0];
    if (cc_rl_rvalid)
      disp_rl <= row_by[0] ? cc_rl_rdata[61:56] : cc_rl_rdata[29:24];
  end

  // Past the row end zero entries are shifted in, which the clamp never selects.
  logic [12:0] margin;

  assign margin = {1'b0, entry_lr[11:0]} - {1'b0, entry_lr[23:12]};

  always_ff @(posedge gclk) begin
    if (state == ST_IDLE) begin
      for (int i = 0; i < SIZE; i++)
        window[i] <= '0;
    end else if (state == ST_SHIFT) begin
      for (int i = 0; i < SIZE - 1; i++)
        window[i] <= window[i + 1];
      if (fetch < 8'(nbx)) begin
        window[SIZE - 1].disp_lr <= entry_lr[29:24];
        window[SIZE - 1].disp_rl <= disp_rl;
        window[SIZE - 1].amb <= (margin <= {1'b0, est_amb_thr});
      end else begin
        window[SIZE - 1] <= '0;
      end
    end
  end

  // PARTNER BLOCKS
  // bl = clamp(bx + floor((2 - dL) / 4)) and br = clamp(bx + floor((2 + dR) / 4)),
  // taken as positions in the window.
  slot_t       middle;
  logic [4:0]  back;
  logic [4:0]  ahead;
  logic [5:0]  pos_left;
  logic [5:0]  pos_right;
  logic [5:0]  pos_left_q;
  logic [5:0]  pos_right_q;

  assign middle = window[SPAN];

  always_comb begin
    back = 5'(({1'b0, middle.disp_lr} + 7'd1) >> 2);
    ahead = 5'(({1'b0, middle.disp_rl} + 7'd2) >> 2);
    if (7'(back) > center)
      pos_left = 6'(SPAN) - 6'(center);
    else
      pos_left = 6'(SPAN) - 6'(back);
    if (center + 7'(ahead) > nbx - 7'd1)
      pos_right = 6'(SPAN) + 6'(nbx - 7'd1 - center);
    else
      pos_right = 6'(SPAN) + 6'(ahead);
  end

  always_ff @(posedge gclk) begin
    if (state == ST_LOCATE) begin
      pos_left_q <= pos_left;
      pos_right_q <= pos_right;
    end
  end

  // FLAGS
  logic [5:0]  partner_rl;
  logic [5:0]  partner_lr;
  logic [5:0]  gap_r;
  logic [5:0]  gap_l;
  logic [18:0] entry;
  logic [18:0] entry_even;

  always_comb begin
    partner_rl = window[pos_left_q].disp_rl;
    partner_lr = window[pos_right_q].disp_lr;
    gap_r = (partner_rl > middle.disp_lr) ? partner_rl - middle.disp_lr : middle.disp_lr - partner_rl;
    gap_l = (partner_lr > middle.disp_rl) ? partner_lr - middle.disp_rl : middle.disp_rl - partner_lr;
    entry = {gap_l > est_cons_thr, gap_r > est_cons_thr, middle.amb,
             2'b00, middle.disp_lr, 2'b00, middle.disp_rl};
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      fw_req <= 1'b0;
      fw_bank <= 1'b0;
      fw_addr <= '0;
    end else if (state == ST_FLAG && center[0]) begin
      fw_req <= 1'b1;
      fw_bank <= row_by[0];
      fw_addr <= 11'(row_by[6:1]) * 11'd60 + 11'(center[6:1]);
    end else if (fw_gnt) begin
      fw_req <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == ST_FLAG) begin
      if (center[0])
        fw_data <= {1'b0, entry, entry_even};
      else
        entry_even <= entry;
    end
  end

  // ROW AND FRAME COMPLETION
  always_ff @(posedge gclk) begin
    if (rst || est_frame_go) begin
      cons_rows_done <= '0;
      est_frame_done <= 1'b0;
    end else begin
      est_frame_done <= 1'b0;
      if (state == ST_WRITE && fw_gnt && row_last) begin
        cons_rows_done <= cons_rows_done + 7'd1;
        est_frame_done <= (cons_rows_done + 7'd1 == nby);
      end
    end
  end

  // ASSERTIONS
  // Only the entry of the checked row is defined, the other may be stale.
  logic [31:0] check_lr;
  logic [31:0] check_rl;

  assign check_lr = row_by[0] ? cc_lr_rdata[63:32] : cc_lr_rdata[31:0];
  assign check_rl = row_by[0] ? cc_rl_rdata[63:32] : cc_rl_rdata[31:0];

  a_winner_range: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    cc_lr_rvalid |-> check_lr[31:24] <= 8'd63 && check_lr[23:12] <= check_lr[11:0]);

  a_winner_range_rl: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    cc_rl_rvalid |-> check_rl[31:24] <= 8'd63 && check_rl[23:12] <= check_rl[11:0]);

  a_rows_in_order: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    state == ST_IDLE && !est_frame_go |-> rows_lr <= nby && rows_rl <= nby);

endmodule
