// Vector field banks of two frames with their arbiters and the frame sequencer.
module mvi_field_store (
  input  logic         clk,
  input  logic         rst,

  // CONFIGURATION
  input  logic         cfg_valid,
  input  logic         cfg_run,
  input  logic [2:0]   cfg_slant,
  input  logic [4:0]   cfg_w64,
  input  logic [7:0]   cfg_h8,
  input  logic [5:0]   cfg_cons_thr,
  input  logic [11:0]  cfg_amb_thr,
  // Bits 7 and 15 of DEBUG_ADDR are reserved.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  cfg_debug_addr,
  /* verilator lint_on UNUSEDSIGNAL */

  // FRAME STARTS
  input  logic         est_l_at_start,
  input  logic         est_r_at_start,
  input  logic         ren_l_at_start,
  input  logic         ren_r_at_start,
  output logic         est_frame_go,
  output logic         ren_frame_go,

  // ESTIMATION FRAME
  output logic [4:0]   est_w64,
  output logic [7:0]   est_h8,
  output logic [5:0]   est_cons_thr,
  output logic [11:0]  est_amb_thr,
  input  logic         est_frame_done,

  // RENDER FRAME
  output logic [4:0]   ren_w64,
  output logic [7:0]   ren_h8,
  output logic         ren_field_valid,
  output logic         ren_pair,
  output logic [2:0]   ren_slant,
  input  logic         ren_frame_done,

  // CONSISTENCY WRITE
  input  logic         fw_req,
  input  logic         fw_bank,
  input  logic [10:0]  fw_addr,
  input  logic [38:0]  fw_data,
  output logic         fw_gnt,

  // VECTOR FETCH
  input  logic         vf_req,
  input  logic         vf_bank,
  input  logic [10:0]  vf_addr,
  output logic         vf_gnt,
  output logic [38:0]  vf_rdata,
  output logic         vf_rvalid,

  // PREVIOUS FRAME CANDIDATES
  input  logic         tp_lr_req,
  input  logic         tp_lr_bank,
  input  logic [10:0]  tp_lr_addr,
  output logic         tp_lr_gnt,
  output logic [15:0]  tp_lr_rdata,
  output logic         tp_lr_rvalid,
  input  logic         tp_rl_req,
  input  logic         tp_rl_bank,
  input  logic [10:0]  tp_rl_addr,
  output logic         tp_rl_gnt,
  output logic [15:0]  tp_rl_rdata,
  output logic         tp_rl_rvalid,
  output logic [4:0]   tp_w64,
  output logic [7:0]   tp_h8,

  // STATUS
  output logic [15:0]  est_frame_count,
  output logic [15:0]  ren_frame_count,
  output logic [1:0]   field_valid,
  output logic         latest_pair,
  output logic         est_busy,
  output logic         ren_busy,
  output logic [18:0]  debug_entry
);

  localparam logic [2:0] TAG_NONE  = 3'd0;
  localparam logic [2:0] TAG_VF    = 3'd1;
  localparam logic [2:0] TAG_LR    = 3'd2;
  localparam logic [2:0] TAG_RL    = 3'd3;
  localparam logic [2:0] TAG_DEBUG = 3'd4;

  // FRAME SEQUENCER
  logic       est_pair;
  logic       target;
  logic       est_start;
  logic       ren_start;
  logic [4:0] pair_w64 [2];
  logic [7:0] pair_h8 [2];

  assign target = ~latest_pair;
  assign est_start = est_l_at_start && est_r_at_start && cfg_run && cfg_valid && !est_busy &&
                     !(ren_busy && ren_pair == target);
  assign ren_start = ren_l_at_start && ren_r_at_start && cfg_run && cfg_valid && !ren_busy;

  // A core reset leaves both pairs invalid with pair 1 as the latest, so the
  // first estimation frame writes pair 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      field_valid <= 2'b00;
      latest_pair <= 1'b1;
      est_busy <= 1'b0;
      est_pair <= 1'b0;
      est_frame_go <= 1'b0;
      est_frame_count <= '0;
      ren_busy <= 1'b0;
      ren_pair <= 1'b0;
      ren_field_valid <= 1'b0;
      ren_frame_go <= 1'b0;
      ren_frame_count <= '0;
    end else begin
      est_frame_go <= est_start;
      ren_frame_go <= ren_start;

      if (est_start) begin
        est_busy <= 1'b1;
        est_pair <= target;
        field_valid[target] <= 1'b0;
      end else if (est_frame_done) begin
        est_busy <= 1'b0;
        field_valid[est_pair] <= 1'b1;
        latest_pair <= est_pair;
        est_frame_count <= est_frame_count + 16'd1;
      end

      if (ren_start) begin
        ren_busy <= 1'b1;
        ren_pair <= latest_pair;
        ren_field_valid <= field_valid[latest_pair];
      end else if (ren_frame_done) begin
        ren_busy <= 1'b0;
        ren_frame_count <= ren_frame_count + 16'd1;
      end
    end
  end

  // Sizes taken at the frame starts
  always_ff @(posedge clk) begin
    if (rst) begin
      est_w64 <= '0;
      est_h8 <= '0;
      est_cons_thr <= '0;
      est_amb_thr <= '0;
      ren_w64 <= '0;
      ren_h8 <= '0;
      ren_slant <= '0;
      pair_w64 <= '{default: '0};
      pair_h8 <= '{default: '0};
      tp_w64 <= '0;
      tp_h8 <= '0;
    end else begin
      if (est_start) begin
        est_w64 <= cfg_w64;
        est_h8 <= cfg_h8;
        est_cons_thr <= cfg_cons_thr;
        est_amb_thr <= cfg_amb_thr;
        pair_w64[target] <= cfg_w64;
        pair_h8[target] <= cfg_h8;
      end
      if (ren_start) begin
        ren_slant <= cfg_slant;
        if (field_valid[latest_pair]) begin
          ren_w64 <= pair_w64[latest_pair];
          ren_h8 <= pair_h8[latest_pair];
        end else begin
          ren_w64 <= cfg_w64;
          ren_h8 <= cfg_h8;
        end
      end
      if (est_frame_done) begin
        tp_w64 <= pair_w64[est_pair];
        tp_h8 <= pair_h8[est_pair];
      end
    end
  end

  // DEBUG WINDOW
  // The entry at DEBUG_ADDR is read again every 64 cycles at the lowest priority.
  logic [5:0]  debug_timer;
  logic        debug_req;
  logic        debug_pair;
  logic        debug_bank;
  logic        debug_odd;
  logic [10:0] debug_addr;
  logic        debug_gnt;

  always_ff @(posedge clk) begin
    if (rst) begin
      debug_timer <= '0;
      debug_req <= 1'b0;
      debug_pair <= 1'b0;
      debug_bank <= 1'b0;
      debug_odd <= 1'b0;
      debug_addr <= '0;
    end else begin
      debug_timer <= debug_timer + 6'd1;
      if (debug_req && debug_gnt) begin
        debug_req <= 1'b0;
      end else if (debug_timer == '1 && !debug_req) begin
        debug_req <= 1'b1;
        debug_pair <= cfg_debug_addr[16];
        debug_bank <= cfg_debug_addr[8];
        debug_odd <= cfg_debug_addr[0];
        debug_addr <= 11'(cfg_debug_addr[14:9]) * 11'd60 + 11'(cfg_debug_addr[6:1]);
      end
    end
  end

  // PAIR ARBITERS
  // Priority in each pair: consistency write, vector fetch, LR and RL
  // previous-frame reads, debug window. The estimation pair is never the
  // render pair or the latest pair, so the write is always granted.
  logic [1:0] fw_hit;
  logic [1:0] vf_hit;
  logic [1:0] lr_hit;
  logic [1:0] rl_hit;
  logic [1:0] debug_hit;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      fw_hit[p] = fw_req && est_pair == 1'(p);
      vf_hit[p] = vf_req && ren_pair == 1'(p) && !fw_hit[p];
      lr_hit[p] = tp_lr_req && latest_pair == 1'(p) && !fw_hit[p] && !vf_hit[p];
      rl_hit[p] = tp_rl_req && latest_pair == 1'(p) && !fw_hit[p] && !vf_hit[p] && !lr_hit[p];
      debug_hit[p] = debug_req && debug_pair == 1'(p) && !fw_hit[p] && !vf_hit[p] && !lr_hit[p] &&
                     !rl_hit[p];
    end
  end

  assign fw_gnt = |fw_hit;
  assign vf_gnt = |vf_hit;
  assign tp_lr_gnt = |lr_hit;
  assign tp_rl_gnt = |rl_hit;
  assign debug_gnt = |debug_hit;

  // BANKS
  // Bank 2p holds the even block rows of pair p and bank 2p+1 the odd ones.
  logic [3:0]  bank_ce;
  logic [1:0]  pair_we;
  logic [10:0] pair_addr [2];
  logic [38:0] pair_wdata [2];
  logic [2:0]  pair_tag [2];
  logic [1:0]  pair_bank;
  logic [1:0]  pair_empty;
  logic [1:0]  read_empty;
  logic [1:0]  out_empty;
  logic [2:0]  read_tag [2];
  logic [1:0]  read_bank;
  logic [38:0] bank_rdata [4];
  logic [2:0]  out_tag [2];
  logic [38:0] out_data [2];

  logic [1:0]  sel_any;
  logic [1:0]  sel_bank;
  logic [10:0] sel_addr [2];
  logic [2:0]  sel_tag [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      sel_any[p] = fw_hit[p] | vf_hit[p] | lr_hit[p] | rl_hit[p] | debug_hit[p];
      if (fw_hit[p]) begin
        sel_bank[p] = fw_bank;
        sel_addr[p] = fw_addr;
        sel_tag[p] = TAG_NONE;
      end else if (vf_hit[p]) begin
        sel_bank[p] = vf_bank;
        sel_addr[p] = vf_addr;
        sel_tag[p] = TAG_VF;
      end else if (lr_hit[p]) begin
        sel_bank[p] = tp_lr_bank;
        sel_addr[p] = tp_lr_addr;
        sel_tag[p] = TAG_LR;
      end else if (rl_hit[p]) begin
        sel_bank[p] = tp_rl_bank;
        sel_addr[p] = tp_rl_addr;
        sel_tag[p] = TAG_RL;
      end else begin
        sel_bank[p] = debug_bank;
        sel_addr[p] = debug_addr;
        sel_tag[p] = debug_hit[p] ? TAG_DEBUG : TAG_NONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst) begin
        bank_ce[2 * p] <= 1'b0;
        bank_ce[2 * p + 1] <= 1'b0;
        pair_we[p] <= 1'b0;
        pair_tag[p] <= TAG_NONE;
        pair_bank[p] <= 1'b0;
        pair_addr[p] <= '0;
        pair_empty[p] <= 1'b0;
      end else begin
        pair_empty[p] <= vf_hit[p] && !ren_field_valid;
        bank_ce[2 * p] <= sel_any[p] && !sel_bank[p];
        bank_ce[2 * p + 1] <= sel_any[p] && sel_bank[p];
        pair_we[p] <= fw_hit[p];
        pair_bank[p] <= sel_bank[p];
        pair_addr[p] <= sel_addr[p];
        pair_tag[p] <= sel_tag[p];
      end
      pair_wdata[p] <= fw_data;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    mvi_sram_2048x39 u_field (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (pair_we[b / 2]),
      .addr  (pair_addr[b / 2]),
      .wdata (pair_wdata[b / 2]),
      .rdata (bank_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst) begin
        read_tag[p] <= TAG_NONE;
        read_bank[p] <= 1'b0;
        read_empty[p] <= 1'b0;
        out_tag[p] <= TAG_NONE;
        out_empty[p] <= 1'b0;
      end else begin
        read_tag[p] <= pair_tag[p];
        read_bank[p] <= pair_bank[p];
        read_empty[p] <= pair_empty[p];
        out_tag[p] <= read_tag[p];
        out_empty[p] <= read_empty[p];
      end
      if (read_tag[p] != TAG_NONE)
        out_data[p] <= read_bank[p] ? bank_rdata[2 * p + 1] : bank_rdata[2 * p];
    end
  end

  // READ RETURNS
  // A vector fetch read granted while the render pair is invalid returns zero entries.
  logic [38:0] vf_word;
  logic [15:0] lr_word;
  logic [15:0] rl_word;
  logic [37:0] debug_word;

  always_comb begin
    vf_word = (out_tag[1] == TAG_VF) ? out_data[1] : out_data[0];
    lr_word = (out_tag[1] == TAG_LR) ? {out_data[1][34:27], out_data[1][15:8]} :
                                       {out_data[0][34:27], out_data[0][15:8]};
    rl_word = (out_tag[1] == TAG_RL) ? {out_data[1][26:19], out_data[1][7:0]} :
                                       {out_data[0][26:19], out_data[0][7:0]};
    debug_word = (out_tag[1] == TAG_DEBUG) ? out_data[1][37:0] : out_data[0][37:0];
  end

  assign vf_rvalid = (out_tag[0] == TAG_VF) || (out_tag[1] == TAG_VF);
  assign vf_rdata = (out_empty[0] || out_empty[1]) ? '0 : vf_word;
  assign tp_lr_rvalid = (out_tag[0] == TAG_LR) || (out_tag[1] == TAG_LR);
  assign tp_lr_rdata = lr_word;                                     // dL of both entries
  assign tp_rl_rvalid = (out_tag[0] == TAG_RL) || (out_tag[1] == TAG_RL);
  assign tp_rl_rdata = rl_word;                                     // dR of both entries

  always_ff @(posedge clk) begin
    if (rst)
      debug_entry <= '0;
    else if (out_tag[0] == TAG_DEBUG || out_tag[1] == TAG_DEBUG)
      debug_entry <= debug_odd ? debug_word[37:19] : debug_word[18:0];
  end

  // ASSERTIONS
  a_write_pair: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fw_req |-> est_busy && (!ren_busy || est_pair != ren_pair));

  a_write_not_latest: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fw_req |-> est_pair != latest_pair);

  a_field_word: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fw_req |-> !fw_data[38]);

endmodule
