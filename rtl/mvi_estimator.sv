// Quarter-level recursive block matching of one direction, with its cost bank.
module mvi_estimator
  import mvi_pkg::*;
#(
  parameter int DIRECTION = 0           // 0 left to right, 1 right to left
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // ROW CONTROL
  input  logic         qrow_start,
  input  logic [6:0]   qrow_by,
  output logic         qrow_done,
  input  logic [4:0]   est_w64,

  // CANDIDATE PORT, OTHER VIEW
  output logic         c_req,
  output logic         c_winner,
  output logic [5:0]   c_addr,
  output logic [4:0]   c_offset,
  input  logic         c_gnt,
  input  logic [127:0] c_pix,
  input  logic         c_pix_valid,

  // REFERENCE PORT, OWN VIEW
  output logic         r_req,
  output logic [5:0]   r_addr,
  output logic [4:0]   r_offset,
  input  logic         r_gnt,
  input  logic [127:0] r_pix,
  input  logic         r_pix_valid,

  // PREVIOUS FRAME FIELD
  output logic         tp_req,
  output logic         tp_bank,
  output logic [10:0]  tp_addr,
  input  logic         tp_gnt,
  input  logic [15:0]  tp_rdata,
  input  logic         tp_rvalid,
  input  logic [4:0]   tp_w64,
  input  logic [7:0]   tp_h8,

  // COARSE PORT
  input  logic         co_req,
  input  logic [6:0]   co_addr,
  input  logic [63:0]  co_wdata,
  output logic         co_gnt,

  // CONSISTENCY PORT
  input  logic         cc_req,
  input  logic [6:0]   cc_addr,
  output logic         cc_gnt,
  output logic [63:0]  cc_rdata,
  output logic         cc_rvalid
);

  // Search window of one block: the range of disparities, the byte offset
  // of column 4 bx - dmax (LR) or 4 bx (RL) plus dmax for LR, and its word.
  typedef struct packed {
    logic [5:0] dmax;
    logic [6:0] key;
    logic [5:0] base;
  } window_t;

  typedef struct packed {
    logic [5:0] addr;
    logic [4:0] offset;
  } read_t;

  localparam logic [1:0] CLASS_OTHER  = 2'd0;
  localparam logic [1:0] CLASS_LEFT   = 2'd1;
  localparam logic [1:0] CLASS_UPDATE = 2'd2;

  localparam logic [2:0] TAG_NONE   = 3'd0;
  localparam logic [2:0] TAG_UPPER  = 3'd1;
  localparam logic [2:0] TAG_COARSE = 3'd2;
  localparam logic [2:0] TAG_CC     = 3'd3;

  function automatic logic [4:0] div28(input logic [9:0] col);
    logic [4:0] word;
    word = '0;
    for (int i = 1; i < 18; i++) begin
      if (col >= 10'(28 * i))
        word = 5'(i);
    end
    return word;
  endfunction

  function automatic window_t window_of(input logic [7:0] bx, input logic [5:0] slot_base,
                                        input logic [8:0] wq);
    window_t w;
    logic [9:0] col4;
    logic [9:0] colmin;
    logic signed [10:0] room;
    logic [4:0] word;
    logic [4:0] offset;
    col4 = {bx, 2'b00};
    if (DIRECTION == 0) begin
      w.dmax = (col4 >= 10'd63) ? 6'd63 : col4[5:0];
      colmin = col4 - {4'b0, w.dmax};
    end else begin
      room = signed'({2'b00, wq}) - 11'sd4 - signed'({1'b0, col4});
      if (room < 0)
        w.dmax = '0;
      else if (room >= 11'sd63)
        w.dmax = 6'd63;
      else
        w.dmax = room[5:0];
      colmin = col4;
    end
    word = div28(colmin);
    offset = 5'(colmin - 10'(word) * 10'd28);
    w.key = (DIRECTION == 0) ? 7'(offset) + 7'(w.dmax) : 7'(offset);
    w.base = slot_base + 6'(word);
    return w;
  endfunction

  function automatic read_t read_of(input logic [5:0] disparity, input logic [6:0] key,
                                    input logic [5:0] base);
    read_t r;
    logic [6:0] rel;
    logic [1:0] step;
    rel = (DIRECTION == 0) ? key - 7'(disparity) : key + 7'(disparity);
    if (rel >= 7'd84)
      step = 2'd3;
    else if (rel >= 7'd56)
      step = 2'd2;
    else if (rel >= 7'd28)
      step = 2'd1;
    else
      step = 2'd0;
    r.addr = base + 6'(step);
    r.offset = 5'(rel - 7'(step) * 7'd28);
    return r;
  endfunction

  function automatic logic [5:0] clamp(input logic signed [10:0] value, input logic [5:0] dmax);
    if (value < 0)
      return '0;
    else if (value > signed'({5'b0, dmax}))
      return dmax;
    else
      return value[5:0];
  endfunction

  // CLOCK GATE
  logic gclk;
  logic busy;

  mvi_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | rst | qrow_start | co_req | cc_req),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // ROW STATE
  logic        row_active;
  logic        issue_end;
  logic [6:0]  row_by;
  logic [5:0]  slot_base;
  logic [10:0] field_base;
  logic [6:0]  nbx;
  logic [8:0]  wq;
  logic        row_in_field;

  // PREFETCH STATE
  typedef enum logic [2:0] {PF_IDLE, PF_WINDOW, PF_FETCH, PF_CLAMP, PF_ADDR, PF_READY} prefetch_t;
  prefetch_t   pf_state;
  logic [6:0]  pf_bx;
  window_t     pf_window;
  window_t     pf_next;
  logic        upper_todo;
  logic        upper_wait;
  logic        coarse_todo;
  logic        coarse_wait;
  logic        field_todo;
  logic        field_wait;
  logic        ref_todo;
  logic [63:0] upper_word;
  logic [63:0] coarse_word;
  logic [15:0] field_word;
  logic [5:0]  pre_disp [5];
  read_t       pre_read [5];
  read_t       pre_ref;
  logic [31:0] pre_held;

  // CURRENT BLOCK
  logic        cur_valid;
  logic [6:0]  cur_bx;
  logic        cur_last;
  window_t     cur_window;
  window_t     cur_next;
  logic [5:0]  cur_disp [5];
  read_t       cur_read [5];
  logic [31:0] cur_held;
  logic [2:0]  other_count;
  logic        left_issued;
  logic [2:0]  update_count;

  // LEFT WINNER CANDIDATES
  logic        left_ready;
  logic        left_new;
  logic [5:0]  left_raw;
  logic [5:0]  left_disp;
  read_t       left_read;
  logic        update_new;
  logic        update_ready;
  logic [5:0]  update_disp [4];
  read_t       update_read [4];

  // REQUEST STAGE
  logic [1:0]  req_class;
  logic [3:0]  req_index;
  logic [5:0]  req_disp;
  logic        req_first;
  logic        req_last;
  logic        req_ref;
  window_t     req_next;

  // SEARCH PIPELINE
  logic        s1_valid;
  logic [3:0]  s1_index;
  logic [5:0]  s1_disp;
  logic        s1_first;
  logic        s1_last;
  logic        s1_ref;
  logic [5:0]  s1_left;
  logic [6:0]  s1_key;
  logic [5:0]  s1_base;
  logic        s2_valid;
  logic [3:0]  s2_index;
  logic [5:0]  s2_disp;
  logic        s2_first;
  logic        s2_last;
  logic        s2_ref;
  logic [5:0]  s2_left;
  read_t       s2_read;
  logic        s3_valid;
  logic [3:0]  s3_index;
  logic [5:0]  s3_disp;
  logic        s3_first;
  logic        s3_last;
  logic [5:0]  s3_left;
  read_t       s3_read;
  logic        s4_valid;
  logic [3:0]  s4_index;
  logic [5:0]  s4_disp;
  logic        s4_first;
  logic        s4_last;
  logic [5:0]  s4_left;
  read_t       s4_read;
  logic        s4_done;                 // s4_valid and s4_last, a register of its own for its load
  logic        sad_valid;
  logic [11:0] sad;

  // TWO-MINIMUM SEARCH
  logic [11:0] run_best;
  logic [11:0] run_next;
  logic [3:0]  run_index;
  logic [5:0]  run_disp;
  logic [5:0]  run_left;
  read_t       run_read;

  // WRITE-BACK
  logic        wb_pending;
  logic [6:0]  wb_bx;
  logic [31:0] wb_held;
  logic [63:0] wb_data;

  // REFERENCE BUFFERS
  logic [127:0] ref_block [2];
  logic         ref_target;

  // COST BANK
  logic        own_req;
  logic        own_we;
  logic [6:0]  own_addr;
  logic [2:0]  own_tag;
  logic        bank_ce;
  logic        bank_we;
  logic [6:0]  bank_addr;
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata;
  logic [2:0]  bank_tag;
  logic [2:0]  read_tag;
  logic [2:0]  out_tag;
  logic [63:0] out_data;

  assign busy = row_active | qrow_done | bank_ce | (read_tag != TAG_NONE) | (out_tag != TAG_NONE);

  // ROW CONTROL
  always_ff @(posedge gclk) begin
    if (rst) begin
      row_active <= 1'b0;
      row_by <= '0;
      slot_base <= '0;
      field_base <= '0;
      nbx <= '0;
      wq <= '0;
      row_in_field <= 1'b0;
    end else if (qrow_start) begin
      row_active <= 1'b1;
      row_by <= qrow_by;
      slot_base <= 6'((qrow_by % 7'd3) * 7'd18);
      field_base <= 11'(qrow_by[6:1]) * 11'd60;
      nbx <= {est_w64, 2'b00};
      wq <= {est_w64, 4'b0000};
      row_in_field <= ({1'b0, qrow_by} < ((tp_h8 + 8'd1) >> 1));
    end else if (qrow_done) begin
      row_active <= 1'b0;
    end
  end

  // PREFETCH OF THE NEXT BLOCK
  logic handoff;
  logic prefetched;
  logic block_end;
  logic [6:0] next_bx;

  assign next_bx = pf_bx + 7'd1;

  always_ff @(posedge gclk) begin
    if (rst) begin
      pf_state <= PF_IDLE;
      pf_bx <= '0;
    end else if (qrow_start) begin
      pf_state <= PF_WINDOW;
      pf_bx <= '0;
    end else begin
      case (pf_state)
        PF_WINDOW:
          pf_state <= PF_FETCH;
        PF_FETCH:
          if (!upper_todo && !upper_wait && !coarse_todo && !coarse_wait &&
              !field_todo && !field_wait)
            pf_state <= PF_CLAMP;
        PF_CLAMP:
          pf_state <= PF_ADDR;
        PF_ADDR:
          pf_state <= PF_READY;
        PF_READY:
          if (handoff) begin
            pf_bx <= next_bx;
            pf_state <= (next_bx == nbx) ? PF_IDLE : PF_WINDOW;
          end
        default:
          pf_state <= PF_IDLE;
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (pf_state == PF_WINDOW) begin
      pf_window <= window_of({1'b0, pf_bx}, slot_base, wq);
      pf_next <= window_of({1'b0, next_bx}, slot_base, wq);
    end
  end

  // Upper and coarse words come from the own cost bank, the temporal word
  // from the latest field pair. A field word covers two blocks and a coarse
  // word sixteen, so those are read at the first block they serve. A block
  // outside the latest field's frame size, or with no valid field, takes T = 0.
  logic own_upper;
  logic own_coarse;
  logic in_field;

  assign in_field = row_in_field && (pf_bx < {tp_w64, 2'b00});

  always_ff @(posedge gclk) begin
    if (rst) begin
      upper_todo <= 1'b0;
      upper_wait <= 1'b0;
      coarse_todo <= 1'b0;
      coarse_wait <= 1'b0;
      field_todo <= 1'b0;
      field_wait <= 1'b0;
    end else begin
      if (pf_state == PF_WINDOW) begin
        upper_todo <= 1'b1;
        coarse_todo <= (pf_bx[3:0] == 4'd0);
        field_todo <= ~pf_bx[0] & in_field;
      end else begin
        if (own_upper)
          upper_todo <= 1'b0;
        if (own_coarse)
          coarse_todo <= 1'b0;
        if (tp_req && tp_gnt)
          field_todo <= 1'b0;
      end

      if (own_upper)
        upper_wait <= 1'b1;
      else if (out_tag == TAG_UPPER)
        upper_wait <= 1'b0;

      if (own_coarse)
        coarse_wait <= 1'b1;
      else if (out_tag == TAG_COARSE)
        coarse_wait <= 1'b0;

      if (tp_req && tp_gnt)
        field_wait <= 1'b1;
      else if (tp_rvalid)
        field_wait <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (out_tag == TAG_UPPER)
      upper_word <= out_data;
    if (out_tag == TAG_COARSE)
      coarse_word <= out_data;
    if (tp_rvalid)
      field_word <= tp_rdata;
  end

  // Field and reference requests
  // The reference read of the next block goes out at the handoff, from the
  // window computed one block earlier. Its request is then pending in the
  // cycle after the other direction's last candidate, when port R is free.
  always_ff @(posedge gclk) begin
    if (rst)
      ref_todo <= 1'b0;
    else if (qrow_start || (handoff && next_bx != nbx))
      ref_todo <= 1'b1;
    else if (r_req && r_gnt)
      ref_todo <= 1'b0;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      tp_req <= 1'b0;
      tp_bank <= 1'b0;
      tp_addr <= '0;
      r_req <= 1'b0;
      r_addr <= '0;
      r_offset <= '0;
      ref_target <= 1'b0;
    end else begin
      if (tp_req && tp_gnt) begin
        tp_req <= 1'b0;
      end else if (pf_state == PF_FETCH && field_todo && !tp_req) begin
        tp_req <= 1'b1;
        tp_bank <= row_by[0];
        tp_addr <= field_base + 11'(pf_bx[6:1]);
      end

      if (r_req && r_gnt) begin
        r_req <= 1'b0;
        ref_target <= pf_bx[0];
      end else if (handoff && next_bx != nbx) begin
        r_req <= 1'b1;
        {r_addr, r_offset} <= read_of(6'd0, pf_next.key, pf_next.base);
      end else if (pf_state == PF_FETCH && ref_todo && !r_req) begin
        r_req <= 1'b1;
        {r_addr, r_offset} <= read_of(6'd0, pf_window.key, pf_window.base);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (r_pix_valid)
      ref_block[ref_target] <= r_pix;
  end

  // Candidate values: U, T, C, U + 1, U - 1
  // The bytes of the block are selected into registers in every cycle. The
  // words and pf_bx are settled at least one cycle before PF_CLAMP, because
  // PF_FETCH ends only in the cycle after the last word has arrived.
  logic [7:0]  value_t;
  logic [7:0]  value_c;
  logic [7:0]  value_upper;
  logic [8:0]  value_u;

  always_ff @(posedge gclk) begin
    if (!in_field)
      value_t <= '0;
    else
      value_t <= pf_bx[0] ? field_word[15:8] : field_word[7:0];
    value_c <= coarse_word[8 * pf_bx[3:1] +: 8];
    value_upper <= row_by[0] ? upper_word[31:24] : upper_word[63:56];
  end

  assign value_u = (row_by == 7'd0) ? {value_c, 1'b0} : {1'b0, value_upper};

  a_values_settled : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pf_state == PF_CLAMP |-> value_c == coarse_word[8 * pf_bx[3:1] +: 8]
      && value_upper == (row_by[0] ? upper_word[31:24] : upper_word[63:56])
      && value_t == (in_field ? (pf_bx[0] ? field_word[15:8] : field_word[7:0]) : 8'd0));

  always_ff @(posedge gclk) begin
    if (pf_state == PF_CLAMP) begin
      pre_ref <= read_of(6'd0, pf_window.key, pf_window.base);
      pre_disp[0] <= clamp(11'(value_u), pf_window.dmax);
      pre_disp[1] <= clamp(11'(value_t), pf_window.dmax);
      pre_disp[2] <= clamp(11'({value_c, 1'b0}), pf_window.dmax);
      pre_disp[3] <= clamp(11'(value_u) + 11'sd1, pf_window.dmax);
      pre_disp[4] <= clamp(11'(value_u) - 11'sd1, pf_window.dmax);
      pre_held <= row_by[0] ? upper_word[31:0] : upper_word[63:32];
    end
    if (pf_state == PF_ADDR) begin
      for (int i = 0; i < 5; i++)
        pre_read[i] <= read_of(pre_disp[i], pf_window.key, pf_window.base);
    end
  end

  // CANDIDATE ISSUE
  // Reads that use the left winner go first, so that the loop from the last
  // candidate of a block to the first winner-based read of the next one stays
  // at six cycles. The last candidate of a block waits until the next block
  // is prefetched and its reference read granted, which keeps that bound.
  logic        granted;
  logic [2:0]  other_post;
  logic        left_post;
  logic [2:0]  update_post;
  logic [3:0]  total_post;
  logic        may_finish;
  logic        issue;
  logic [1:0]  issue_class;
  logic [3:0]  issue_index;
  logic [5:0]  issue_disp;
  read_t       issue_read;

  assign granted = c_req & c_gnt;
  assign block_end = granted & req_last;
  assign prefetched = (pf_state == PF_READY) && !ref_todo;
  assign handoff = prefetched && row_active &&
                   ((!cur_valid && !issue_end) || (block_end && !cur_last));

  always_comb begin
    other_post = other_count + 3'((granted && req_class == CLASS_OTHER) ? 1 : 0);
    left_post = left_issued | (granted && req_class == CLASS_LEFT);
    update_post = update_count + 3'((granted && req_class == CLASS_UPDATE) ? 1 : 0);
    total_post = 4'(other_post) + 4'(left_post) + 4'(update_post);
    may_finish = (total_post != 4'd9) || cur_last || prefetched;

    issue = 1'b0;
    issue_class = CLASS_OTHER;
    issue_index = '0;
    issue_disp = '0;
    issue_read = '0;
    if (cur_valid && !block_end && may_finish) begin
      if (left_ready && !left_post) begin
        issue = 1'b1;
        issue_class = CLASS_LEFT;
        issue_index = 4'd5;
        issue_disp = left_disp;
        issue_read = left_read;
      end else if (update_ready && update_post != 3'd4) begin
        issue = 1'b1;
        issue_class = CLASS_UPDATE;
        issue_index = 4'd6 + 4'(update_post);
        issue_disp = update_disp[update_post[1:0]];
        issue_read = update_read[update_post[1:0]];
      end else if (other_post != 3'd5) begin
        issue = 1'b1;
        issue_class = CLASS_OTHER;
        issue_index = 4'(other_post);
        issue_disp = cur_disp[other_post];
        issue_read = cur_read[other_post];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      c_req <= 1'b0;
      c_winner <= 1'b0;
      c_addr <= '0;
      c_offset <= '0;
      req_class <= CLASS_OTHER;
      req_index <= '0;
      req_disp <= '0;
      req_first <= 1'b0;
      req_last <= 1'b0;
      req_ref <= 1'b0;
      req_next <= '0;
    end else begin
      c_req <= issue;
      c_winner <= issue && issue_class != CLASS_OTHER && cur_bx != 7'd0;
      c_addr <= issue_read.addr;
      c_offset <= issue_read.offset;
      req_class <= issue_class;
      req_index <= issue_index;
      req_disp <= issue_disp;
      req_first <= (total_post == 4'd0);
      req_last <= (total_post == 4'd9);
      req_ref <= cur_bx[0];
      req_next <= cur_next;
    end
  end

  // CURRENT BLOCK
  always_ff @(posedge gclk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      cur_bx <= '0;
      cur_last <= 1'b0;
      issue_end <= 1'b0;
      other_count <= '0;
      left_issued <= 1'b0;
      update_count <= '0;
    end else if (qrow_start) begin
      cur_valid <= 1'b0;
      issue_end <= 1'b0;
    end else if (handoff) begin
      cur_valid <= 1'b1;
      cur_bx <= pf_bx;
      cur_last <= (next_bx == nbx);
      other_count <= '0;
      left_issued <= 1'b0;
      update_count <= '0;
    end else if (block_end) begin
      cur_valid <= 1'b0;
      issue_end <= 1'b1;
    end else begin
      other_count <= other_post;
      left_issued <= left_post;
      update_count <= update_post;
    end
  end

  always_ff @(posedge gclk) begin
    if (handoff) begin
      cur_window <= pf_window;
      cur_next <= pf_next;
      cur_disp <= pre_disp;
      cur_read <= pre_read;
      cur_held <= pre_held;
    end
  end

  // SEARCH PIPELINE
  always_ff @(posedge gclk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s4_done <= 1'b0;
    end else begin
      s1_valid <= granted;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s4_done <= s3_valid & s3_last;
    end
  end

  // Each candidate also carries where the next block would read it as its
  // left winner, so that the first winner-based address is a plain select.
  always_ff @(posedge gclk) begin
    s1_index <= req_index;
    s1_disp <= req_disp;
    s1_first <= req_first;
    s1_last <= req_last;
    s1_ref <= req_ref;
    s1_left <= clamp(11'(req_disp), req_next.dmax);
    s1_key <= req_next.key;
    s1_base <= req_next.base;

    s2_index <= s1_index;
    s2_disp <= s1_disp;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_ref <= s1_ref;
    s2_left <= s1_left;
    s2_read <= read_of(s1_left, s1_key, s1_base);

    s3_index <= s2_index;
    s3_disp <= s2_disp;
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_left <= s2_left;
    s3_read <= s2_read;

    s4_index <= s3_index;
    s4_disp <= s3_disp;
    s4_first <= s3_first;
    s4_last <= s3_last;
    s4_left <= s3_left;
    s4_read <= s3_read;
  end

  mvi_cost_tree u_cost_tree (
    .clk       (gclk),
    .rst       (rst),
    .in_valid  (s2_valid),
    .candidate (c_pix),
    .reference (ref_block[s2_ref]),
    .sad_valid (sad_valid),
    .sad       (sad)
  );

  // TWO-MINIMUM SEARCH
  // A tie goes to the lower index, which gives the result of the in-order
  // search also when a denied candidate is issued after later ones.
  logic [11:0] base_best;
  logic [11:0] base_next;
  logic [3:0]  base_index;
  logic        better;
  logic [11:0] new_best;
  logic [11:0] new_next;
  logic [5:0]  new_disp;
  logic [5:0]  new_left;
  read_t       new_read;
  logic        block_done;

  always_comb begin
    base_best = s4_first ? 12'(COST_MAX) : run_best;
    base_next = s4_first ? 12'(COST_MAX) : run_next;
    base_index = s4_first ? 4'd15 : run_index;
    better = (sad < base_best) || (sad == base_best && s4_index < base_index);
    if (better) begin
      new_best = sad;
      new_next = base_best;
      new_disp = s4_disp;
      new_left = s4_left;
      new_read = s4_read;
    end else begin
      new_best = base_best;
      new_next = (sad < base_next) ? sad : base_next;
      new_disp = run_disp;
      new_left = run_left;
      new_read = run_read;
    end
  end

  assign block_done = s4_done;

  always_ff @(posedge gclk) begin
    if (s4_valid) begin
      run_best <= new_best;
      run_next <= new_next;
      run_index <= better ? s4_index : base_index;
      run_disp <= new_disp;
      run_left <= new_left;
      run_read <= new_read;
    end
  end

  // LEFT WINNER CANDIDATES
  // Block 0 of a row has no left neighbour and takes L = 0.
  logic first_block;

  assign first_block = handoff && pf_bx == 7'd0;

  always_ff @(posedge gclk) begin
    if (rst) begin
      left_ready <= 1'b0;
      left_new <= 1'b0;
      update_new <= 1'b0;
      update_ready <= 1'b0;
    end else begin
      if (first_block || block_done)
        left_ready <= 1'b1;
      else if (handoff)
        left_ready <= 1'b0;
      left_new <= first_block || block_done;
      update_new <= left_new;
      if (handoff)
        update_ready <= 1'b0;
      else if (update_new)
        update_ready <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (first_block) begin
      left_raw <= '0;
      left_disp <= '0;
      left_read <= pre_ref;
    end else if (block_done) begin
      left_raw <= new_disp;
      left_disp <= new_left;
      left_read <= new_read;
    end
    if (left_new) begin
      update_disp[0] <= clamp(11'(left_raw) + 11'sd1, cur_window.dmax);
      update_disp[1] <= clamp(11'(left_raw) - 11'sd1, cur_window.dmax);
      update_disp[2] <= clamp(11'(left_raw) + 11'sd2, cur_window.dmax);
      update_disp[3] <= clamp(11'(left_raw) - 11'sd2, cur_window.dmax);
    end
    if (update_new) begin
      for (int i = 0; i < 4; i++)
        update_read[i] <= read_of(update_disp[i], cur_window.key, cur_window.base);
    end
  end

  // WRITE-BACK
  always_ff @(posedge gclk) begin
    if (rst)
      wb_pending <= 1'b0;
    else if (block_done)
      wb_pending <= 1'b1;
    else
      wb_pending <= 1'b0;
  end

  always_ff @(posedge gclk) begin
    if (block_end) begin
      wb_bx <= cur_bx;
      wb_held <= cur_held;
    end
  end

  // The bank takes the entry in the cycle after block_done, from the search
  // registers, which hold the block's result until the next block's first
  // cost arrives.
  always_comb begin
    if (row_by[0])
      wb_data = {2'b00, run_disp, run_best, run_next, wb_held};
    else
      wb_data = {wb_held, 2'b00, run_disp, run_best, run_next};
  end

  always_ff @(posedge gclk) begin
    if (rst)
      qrow_done <= 1'b0;
    else
      qrow_done <= row_active && issue_end && !qrow_done && !c_req && !s1_valid &&
                   !s2_valid && !s3_valid && !s4_valid && !wb_pending;
  end

  // COST BANK
  // The own upper read and write-back come first, then the coarse port,
  // then the consistency port.
  assign own_upper = (pf_state == PF_FETCH) && upper_todo && !wb_pending;
  assign own_coarse = (pf_state == PF_FETCH) && coarse_todo && !upper_todo && !wb_pending;

  always_comb begin
    own_req = wb_pending | own_upper | own_coarse;
    own_we = wb_pending;
    if (wb_pending) begin
      own_addr = wb_bx;
      own_tag = TAG_NONE;
    end else if (own_upper) begin
      own_addr = pf_bx;
      own_tag = TAG_UPPER;
    end else begin
      own_addr = 7'd120 + 7'(pf_bx[6:4]);
      own_tag = TAG_COARSE;
    end
  end

  assign co_gnt = co_req & ~own_req;
  assign cc_gnt = cc_req & ~own_req & ~co_req;

  always_ff @(posedge gclk) begin
    if (rst) begin
      bank_ce <= 1'b0;
      bank_we <= 1'b0;
      bank_addr <= '0;
      bank_tag <= TAG_NONE;
    end else begin
      bank_ce <= own_req | co_req | cc_req;
      if (own_req) begin
        bank_we <= own_we;
        bank_addr <= own_addr;
        bank_tag <= own_tag;
      end else if (co_req) begin
        bank_we <= 1'b1;
        bank_addr <= co_addr;
        bank_tag <= TAG_NONE;
      end else begin
        bank_we <= 1'b0;
        bank_addr <= cc_addr;
        bank_tag <= cc_req ? TAG_CC : TAG_NONE;
      end
    end
  end

  always_ff @(posedge gclk) begin
    bank_wdata <= own_req ? wb_data : co_wdata;
  end

  mvi_sram_128x64 u_cost_bank (
    .clk   (gclk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_tag <= TAG_NONE;
      out_tag <= TAG_NONE;
    end else begin
      read_tag <= bank_tag;
      out_tag <= read_tag;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_tag != TAG_NONE)
      out_data <= bank_rdata;
  end

  assign cc_rdata = out_data;
  assign cc_rvalid = (out_tag == TAG_CC);

  // ASSERTIONS
  // The estimator loop: after the last candidate read of a block that has a
  // right neighbour, the first read using its winner is granted within 7 cycles.
  logic [3:0] loop_cycles;
  logic       loop_open;
  logic       winner_granted;

  assign winner_granted = c_req & c_gnt & c_winner;

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_open <= 1'b0;
      loop_cycles <= '0;
    end else if (block_end && !cur_last) begin
      loop_open <= 1'b1;
      loop_cycles <= 4'd1;
    end else if (loop_open && winner_granted) begin
      loop_open <= 1'b0;
    end else if (loop_open && loop_cycles != 4'd15) begin
      loop_cycles <= loop_cycles + 4'd1;
    end
  end

  a_loop_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    loop_open && !winner_granted |-> loop_cycles < 4'd7);

  a_winner_granted: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    c_req && c_winner |-> c_gnt);

  a_window_timing: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    c_pix_valid == s2_valid);

  a_block_done: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    s4_done == (s4_valid & s4_last));

  a_cost_timing: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    sad_valid == s4_valid);

  a_row_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    qrow_start |-> !row_active);

  a_prefetch_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    block_end && !cur_last |-> prefetched);

endmodule
