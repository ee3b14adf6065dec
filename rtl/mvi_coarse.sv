// Eighth-level estimation of both directions with the eighth banks and the estimation row sequencer.
module mvi_coarse (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // FRAME START
  input  logic         frame_go,
  input  logic [4:0]   frame_w64,
  input  logic [7:0]   frame_h8,

  // EIGHTH PIXELS
  input  logic         ep_l_valid,
  output logic         ep_l_ready,
  input  logic [7:0]   ep_l_data,
  input  logic         ep_r_valid,
  output logic         ep_r_ready,
  input  logic [7:0]   ep_r_data,

  // QUARTER ROW FLOW
  input  logic [8:0]   q_rows_written_l,
  input  logic [8:0]   q_rows_written_r,
  output logic [8:0]   q_row_limit,

  // QUARTER BLOCK ROWS
  output logic         qrow_start,
  output logic [6:0]   qrow_by,
  input  logic         qrow_done_lr,
  input  logic         qrow_done_rl,
  input  logic [6:0]   cons_rows_done,

  // COST BANK PORT, LEFT TO RIGHT
  output logic         co_lr_req,
  output logic [6:0]   co_lr_addr,
  output logic [63:0]  co_lr_wdata,
  input  logic         co_lr_gnt,

  // COST BANK PORT, RIGHT TO LEFT
  output logic         co_rl_req,
  output logic [6:0]   co_rl_addr,
  output logic [63:0]  co_rl_wdata,
  input  logic         co_rl_gnt
);

  localparam logic [6:0] COARSE_WORD = 7'd120;

  typedef enum logic [2:0] {
    S_IDLE, S_WAIT_E, S_COARSE, S_WAIT_Q, S_RUN_Q
  } seq_t;

  typedef enum logic [2:0] {
    E_IDLE, E_PASS, E_REF, E_CAND, E_TAIL
  } eng_t;

  typedef enum logic [1:0] {
    W_IDLE, W_OPEN, W_WRITE
  } word_t;

  typedef struct packed {
    logic [4:0] v;
    logic       first;                  // first candidate of a pass
    logic       last;                   // last candidate of a pass
    logic       dir;
    logic [2:0] ex3;
    logic       exend;                  // last block of a winner word
    logic       exlast;                 // last block of the row
  } result_t;

  typedef struct packed {
    logic [1:0] dy;
    result_t    res;
  } cand_t;

  typedef struct packed {
    logic [4:0] off;
    logic       refr;                   // reference row
    logic       strad;                  // candidate row spans two words
    logic       second;                 // second word of a spanning row
    cand_t      c;
  } row_t;

  typedef struct packed {
    logic       bank;
    row_t       r;
  } tag_t;

  // FRAME SIZE
  logic [4:0] w64;
  logic [7:0] h8;
  logic [5:0] nex;
  logic [7:0] we_last;
  logic [5:0] ney;
  logic [6:0] nby;
  logic [7:0] pad_last;

  assign nex      = {w64, 1'b0};
  assign we_last  = {w64, 3'b000} - 8'd1;
  assign ney      = 6'((h8 + 8'd3) >> 2);
  assign nby      = 7'((h8 + 8'd1) >> 1);
  assign pad_last = {ney - 6'd1, 2'b11};

  // SEQUENCER
  seq_t       sstate;
  logic [5:0] ey;
  logic [6:0] by;
  logic [6:0] by_est;
  logic [5:0] ey_done;
  logic       done_lr;
  logic       done_rl;
  logic       eng_go;
  logic       eng_done;
  logic [7:0] e_row_limit;
  logic [1:0][7:0] e_rows_written;

  assign q_row_limit = {by_est + 7'd3, 2'b00};
  assign e_row_limit = {ey_done + 6'd2, 2'b00};

  logic e_rows_ready;
  logic q_rows_ready;
  logic cons_ready;

  assign e_rows_ready = e_rows_written[0] >= {ey + 6'd1, 2'b00} && e_rows_written[1] >= {ey + 6'd1, 2'b00};
  logic [8:0] q_rows_needed;

  assign q_rows_needed = {by + 7'd1, 2'b00};
  assign q_rows_ready  = q_rows_written_l >= q_rows_needed && q_rows_written_r >= q_rows_needed;
  assign cons_ready   = by < 7'd2 || cons_rows_done + 7'd1 >= by;

  always_ff @(posedge clk) begin
    if (rst) begin
      sstate     <= S_IDLE;
      w64        <= 5'd0;
      h8         <= 8'd0;
      ey         <= 6'd0;
      by         <= 7'd0;
      by_est     <= 7'd0;
      ey_done    <= 6'd0;
      done_lr    <= 1'b0;
      done_rl    <= 1'b0;
      eng_go     <= 1'b0;
      qrow_start <= 1'b0;
      qrow_by    <= 7'd0;
    end else begin
      eng_go     <= 1'b0;
      qrow_start <= 1'b0;
      case (sstate)
        S_WAIT_E: begin
          if (e_rows_ready) begin
            eng_go <= 1'b1;
            sstate <= S_COARSE;
          end
        end
        S_COARSE: begin
          if (eng_done) begin
            ey_done <= ey_done + 6'd1;
            by      <= {ey, 1'b0};
            sstate  <= S_WAIT_Q;
          end
        end
        S_WAIT_Q: begin
          if (by >= nby) begin
            sstate <= S_IDLE;
          end else if (q_rows_ready && cons_ready) begin
            qrow_start <= 1'b1;
            qrow_by    <= by;
            done_lr    <= 1'b0;
            done_rl    <= 1'b0;
            sstate     <= S_RUN_Q;
          end
        end
        S_RUN_Q: begin
          done_lr <= done_lr | qrow_done_lr;
          done_rl <= done_rl | qrow_done_rl;
          if ((done_lr || qrow_done_lr) && (done_rl || qrow_done_rl)) begin
            by_est <= by_est + 7'd1;
            if (by[0]) begin
              ey     <= ey + 6'd1;
              sstate <= ey + 6'd1 == ney ? S_IDLE : S_WAIT_E;
            end else begin
              by     <= by + 7'd1;
              sstate <= S_WAIT_Q;
            end
          end
        end
        default: begin
        end
      endcase
      if (frame_go) begin
        w64     <= frame_w64;
        h8      <= frame_h8;
        ey      <= 6'd0;
        by_est  <= 7'd0;
        ey_done <= 6'd0;
        sstate  <= S_WAIT_E;
      end
    end
  end

  // EIGHTH WORD ASSEMBLY
  logic [1:0]            ep_valid;
  logic [1:0]            ep_ready;
  logic [1:0][7:0]       ep_data;
  logic [1:0][31:0][7:0] asm_word;
  logic [1:0][7:0]       col;
  logic [1:0][7:0]       erow;
  logic [1:0]            pend;
  logic [1:0][7:0]       trow;
  logic [1:0][2:0]       tword;
  logic [1:0]            tlast;
  logic [1:0]            we_q;

  assign ep_valid   = {ep_r_valid, ep_l_valid};
  assign ep_data    = {ep_r_data, ep_l_data};
  assign ep_l_ready = ep_ready[0];
  assign ep_r_ready = ep_ready[1];

  for (genvar v = 0; v < 2; v++) begin : gen_view
    logic take;
    logic row_end;

    assign ep_ready[v] = !pend[v] && erow[v] <= h8 - 8'd1 && erow[v] < e_row_limit && h8 != 8'd0;
    assign take        = ep_valid[v] && ep_ready[v];
    assign row_end     = col[v] == we_last;

    always_ff @(posedge clk) begin
      if (take) begin
        for (int i = 0; i < 32; i++) begin
          if (5'(i) == col[v][4:0] || (row_end && 5'(i) > col[v][4:0])) begin
            asm_word[v][i] <= ep_data[v];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        col[v]            <= 8'd0;
        erow[v]           <= 8'd0;
        pend[v]           <= 1'b0;
        trow[v]           <= 8'd0;
        tword[v]          <= 3'd0;
        tlast[v]          <= 1'b0;
        e_rows_written[v] <= 8'd0;
      end else if (frame_go) begin
        col[v]            <= 8'd0;
        erow[v]           <= 8'd0;
        e_rows_written[v] <= 8'd0;
      end else begin
        if (take) begin
          col[v] <= row_end ? 8'd0 : col[v] + 8'd1;
          if (row_end) begin
            erow[v] <= erow[v] + 8'd1;
          end
          if (row_end || col[v][4:0] == 5'd31) begin
            pend[v]  <= 1'b1;
            trow[v]  <= erow[v];
            tword[v] <= col[v][7:5];
            tlast[v] <= row_end;
          end
        end

        // Every word of the last row is written again into each pad row below it.
        if (we_q[v]) begin
          if (trow[v] >= h8 - 8'd1 && trow[v] < pad_last) begin
            trow[v] <= trow[v] + 8'd1;
          end else begin
            pend[v] <= 1'b0;
            if (tlast[v]) begin
              e_rows_written[v] <= trow[v] + 8'd1;
            end
          end
        end
      end
    end
  end

  // CLOCK GATE
  logic gclk;

  mvi_clock_gate u_gate (
    .clk         (clk),
    .enable      (sstate == S_COARSE || rst),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // SEARCH ISSUE
  eng_t       phase;
  logic [5:0] ex;
  logic       dir;
  logic [4:0] k;                        // candidate disparity
  logic [1:0] dy;
  logic       half;
  logic [4:0] pmax;
  logic [7:0] ccol;
  logic [1:0][7:0][7:0] wword;
  logic [1:0]       wlast;
  word_t      wstate [2];
  logic [1:0][2:0]  windex;
  logic [1:0]       wpend;

  logic [7:0] ex4;
  logic       pass_ok;
  logic [4:0] max_now;
  logic [7:0] room;

  assign ex4     = {ex, 2'b00};
  assign pass_ok = wstate[dir] == W_OPEN && !wpend[dir];
  assign room    = dir ? {nex - 6'd1 - ex, 2'b00} : ex4;
  assign max_now = room > 8'd31 ? 5'd31 : room[4:0];

  logic       strad;
  logic       rd_en;
  logic       rd_bank;
  logic [5:0] rd_addr;
  tag_t       tag_now;

  assign strad   = ccol[4:0] > 5'd28;
  assign rd_en   = phase == E_REF || phase == E_CAND;
  assign rd_bank = phase == E_REF ? dir : !dir;

  always_comb begin
    if (phase == E_REF) begin
      rd_addr = {ey[0], dy, ex4[7:5]};
    end else begin
      rd_addr = {ey[0], dy, ccol[7:5] + {2'd0, half}};
    end
    tag_now.bank           = rd_bank;
    tag_now.r.off          = phase == E_REF ? ex4[4:0] : ccol[4:0];
    tag_now.r.refr         = phase == E_REF;
    tag_now.r.strad        = phase == E_CAND && strad;
    tag_now.r.second       = half;
    tag_now.r.c.dy         = dy;
    tag_now.r.c.res.v      = k;
    tag_now.r.c.res.first  = k == 5'd0;
    tag_now.r.c.res.last   = k == pmax;
    tag_now.r.c.res.dir    = dir;
    tag_now.r.c.res.ex3    = ex[2:0];
    tag_now.r.c.res.exend  = ex[2:0] == 3'd7 || ex == nex - 6'd1;
    tag_now.r.c.res.exlast = ex == nex - 6'd1;
  end

  // Winner of the compare stage
  logic       final_win;
  logic       final_dir;
  logic [4:0] final_v;
  logic [2:0] final_ex3;
  logic       final_exend;
  logic       final_exlast;

  always_ff @(posedge gclk) begin
    if (rst) begin
      phase <= E_IDLE;
      ex    <= 6'd0;
      dir   <= 1'b0;
      k     <= 5'd0;
      dy    <= 2'd0;
      half  <= 1'b0;
      wpend <= 2'b00;
    end else begin
      case (phase)
        E_PASS: begin
          if (pass_ok) begin
            pmax  <= max_now;
            ccol  <= ex4;
            k     <= 5'd0;
            dy    <= 2'd0;
            half  <= 1'b0;
            wpend[dir] <= 1'b1;
            phase <= E_REF;
          end
        end
        E_REF: begin
          dy <= dy + 2'd1;
          if (dy == 2'd3) begin
            phase <= E_CAND;
          end
        end
        E_CAND: begin
          if (strad && !half) begin
            half <= 1'b1;
          end else begin
            half <= 1'b0;
            dy   <= dy + 2'd1;
            if (dy == 2'd3) begin
              k    <= k + 5'd1;
              ccol <= dir ? ccol + 8'd1 : ccol - 8'd1;
              if (k == pmax) begin
                dir <= !dir;
                if (dir) begin
                  ex <= ex + 6'd1;
                end
                phase <= dir && ex == nex - 6'd1 ? E_TAIL : E_PASS;
              end
            end
          end
        end
        E_TAIL: begin
          if (eng_done) begin
            phase <= E_IDLE;
          end
        end
        default: begin
        end
      endcase
      if (final_win) begin
        wpend[final_dir] <= 1'b0;
      end
      if (eng_go) begin
        ex    <= 6'd0;
        dir   <= 1'b0;
        wpend <= 2'b00;
        phase <= E_PASS;
      end
    end
  end

  assign eng_done = phase == E_TAIL && wpend == 2'b00 &&
                    wstate[0] == W_IDLE && wstate[1] == W_IDLE;

  // EIGHTH BANKS
  logic [1:0]        ce_q;
  logic [1:0][5:0]   addr_q;
  logic [1:0][255:0] rdata;

  for (genvar v = 0; v < 2; v++) begin : gen_bank
    logic search;
    logic write;

    assign search = rd_en && rd_bank == 1'(v);
    assign write  = pend[v] && !search && !we_q[v];

    always_ff @(posedge clk) begin
      if (rst) begin
        ce_q[v] <= 1'b0;
        we_q[v] <= 1'b0;
      end else begin
        ce_q[v] <= search || write;
        we_q[v] <= write;
      end
    end

    always_ff @(posedge clk) begin
      if (search || write) begin
        addr_q[v] <= search ? rd_addr : {trow[v][2:0], tword[v]};
      end
    end

    mvi_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (ce_q[v]),
      .we    (we_q[v]),
      .addr  (addr_q[v]),
      .wdata (asm_word[v]),
      .rdata (rdata[v])
    );
  end

  // SAD PIPELINE
  function automatic logic [31:0] rotate_row(input logic [255:0] word, input logic [4:0] off);
    logic [279:0] wrap;
    logic [151:0] by16;
    logic [87:0]  by8;
    logic [55:0]  by4;
    logic [39:0]  by2;
    wrap = {word[23:0], word};
    by16 = off[4] ? wrap[279:128] : wrap[151:0];
    by8  = off[3] ? by16[151:64] : by16[87:0];
    by4  = off[2] ? by8[87:32] : by8[55:0];
    by2  = off[1] ? by4[55:16] : by4[39:0];
    return off[0] ? by2[39:8] : by2[31:0];
  endfunction

  logic            v1, v2, v3, v4, v5, v6;
  tag_t            t1, t2;
  row_t            t3;
  cand_t           t4, t5;
  result_t         t6;
  logic [3:0][7:0] win3;
  logic [3:0][7:0] hold;
  logic [3:0][3:0][7:0] refw;
  logic [3:0][7:0] ad4;
  logic [9:0]      sum5;
  logic [11:0]     acc;
  logic [11:0]     cost6;
  logic [11:0]     best;
  logic [4:0]      bestv;

  logic [3:0][7:0] cand;
  logic [11:0]     acc_next;
  logic            better;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      cand[i] = t3.strad && 6'(t3.off) + 6'(i) >= 6'd32 ? win3[i] :
                t3.strad ? hold[i] : win3[i];
    end
  end

  assign acc_next = (t5.dy == 2'd0 ? 12'd0 : acc) + {2'd0, sum5};
  assign better   = t6.first || cost6 < best;

  always_ff @(posedge gclk) begin
    if (rst) begin
      v1 <= 1'b0;
      v2 <= 1'b0;
      v3 <= 1'b0;
      v4 <= 1'b0;
      v5 <= 1'b0;
      v6 <= 1'b0;
    end else begin
      v1 <= rd_en;
      v2 <= v1;
      v3 <= v2;
      v4 <= v3 && !t3.refr && !(t3.strad && !t3.second);
      v5 <= v4;
      v6 <= v5 && t5.dy == 2'd3;
    end
  end

  always_ff @(posedge gclk) begin
    if (rd_en) begin
      t1 <= tag_now;
    end
    if (v1) begin
      t2 <= t1;
    end
    if (v2) begin
      t3   <= t2.r;
      win3 <= rotate_row(t2.bank ? rdata[1] : rdata[0], t2.r.off);
    end
    if (v3) begin
      t4 <= t3.c;
      if (t3.refr) begin
        refw[t3.c.dy] <= win3;
      end else if (t3.strad && !t3.second) begin
        hold <= win3;
      end else begin
        for (int i = 0; i < 4; i++) begin
          ad4[i] <= cand[i] > refw[t3.c.dy][i] ? cand[i] - refw[t3.c.dy][i] : refw[t3.c.dy][i] - cand[i];
        end
      end
    end
    if (v4) begin
      t5   <= t4;
      sum5 <= {2'd0, ad4[0]} + {2'd0, ad4[1]} + {2'd0, ad4[2]} + {2'd0, ad4[3]};
    end
    if (v5) begin
      acc <= acc_next;
      if (t5.dy == 2'd3) begin
        t6    <= t5.res;
        cost6 <= acc_next;
      end
    end
    if (v6 && better) begin
      best  <= cost6;
      bestv <= t6.v;
    end
  end

  assign final_win    = v6 && t6.last;
  assign final_dir    = t6.dir;
  assign final_v      = better ? t6.v : bestv;
  assign final_ex3    = t6.ex3;
  assign final_exend  = t6.exend;
  assign final_exlast = t6.exlast;

  // COARSE WINNER WORDS
  logic [1:0] co_gnt;

  assign co_gnt = {co_rl_gnt, co_lr_gnt};

  // Every byte of a winner word is rewritten in each row, so the open word is
  // written whole without reading it first. Bytes past the row's last block
  // keep whatever the register held.
  for (genvar d = 0; d < 2; d++) begin : gen_dir
    always_ff @(posedge gclk) begin
      if (rst) begin
        wstate[d] <= W_IDLE;
        windex[d] <= 3'd0;
        wlast[d]  <= 1'b0;
      end else if (eng_go) begin
        wstate[d] <= W_OPEN;
        windex[d] <= 3'd0;
      end else begin
        case (wstate[d])
          W_OPEN: begin
            if (final_win && final_dir == 1'(d) && final_exend) begin
              wlast[d]  <= final_exlast;
              wstate[d] <= W_WRITE;
            end
          end
          W_WRITE: begin
            if (co_gnt[d]) begin
              windex[d] <= windex[d] + 3'd1;
              wstate[d] <= wlast[d] ? W_IDLE : W_OPEN;
            end
          end
          default: begin
          end
        endcase
      end
    end

    // Each byte compares its own position, so no reader sees a computed
    // part-select base.
    always_ff @(posedge gclk) begin
      for (int b = 0; b < 8; b++) begin
        if (final_win && final_dir == 1'(d) && final_ex3 == 3'(b)) begin
          wword[d][b] <= {3'd0, final_v};
        end
      end
    end
  end

  assign co_lr_req   = wstate[0] == W_WRITE;
  assign co_lr_addr  = COARSE_WORD + {4'd0, windex[0]};
  assign co_lr_wdata = wword[0];
  assign co_rl_req   = wstate[1] == W_WRITE;
  assign co_rl_addr  = COARSE_WORD + {4'd0, windex[1]};
  assign co_rl_wdata = wword[1];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!frame_go || sstate == S_IDLE);
      assert (!(we_q[0] && trow[0] >= e_row_limit));
      assert (!(we_q[1] && trow[1] >= e_row_limit));
      assert (!(final_win && wstate[final_dir] != W_OPEN));
    end
  end

endmodule
