// Luma pyramid builder of one view: quarter words to the quarter banks, eighth pixels to the coarse unit.
module mvi_pyramid (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // PIXEL STREAM
  input  logic         px_valid,
  output logic         px_ready,
  input  logic [59:0]  px_data,
  input  logic         px_frame_first,
  input  logic         px_row_last,
  input  logic [10:0]  px_row,
  input  logic [7:0]   frame_h8,

  // QUARTER BANK WRITES
  output logic [3:0]   qw_valid,
  output logic [3:0]   qw_urgent,
  output logic [5:0]   qw_addr,
  output logic [255:0] qw_data,
  input  logic [3:0]   qw_ready,

  // PARTIAL SUM READS
  output logic         ps_req,
  output logic         ps_urgent,
  output logic [1:0]   ps_bank,
  output logic [5:0]   ps_addr,
  input  logic         ps_gnt,
  input  logic [230:0] ps_rdata,
  input  logic         ps_rvalid,

  // ROW FLOW
  output logic [8:0]   q_rows_written,
  input  logic [8:0]   q_row_limit,

  // EIGHTH PIXELS
  output logic         ep_valid,
  input  logic         ep_ready,
  output logic [7:0]   ep_data
);

  localparam int FIELDS  = 14;          // quarter columns per partial sum word
  localparam int PS_BASE = 54;          // first spare word of a bank

  typedef enum logic [2:0] {
    P_READ, P_LOAD, P_FULL, P_DRAIN, P_CLAIM, P_WRITE
  } pstate_t;

  // CLOCK GATE
  logic gclk;
  logic busy;

  mvi_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // PIPELINE REGISTERS
  logic             v1;
  logic [59:0]      pix1;               // the beat as it arrived
  logic [10:0]      row1;
  logic             last1;

  logic             v2;
  logic [1:0][7:0]  y2;
  logic [10:0]      row2;
  logic             last2;

  logic             half;               // second beat of a quarter column next
  logic [8:0]       hold;               // luma pair of the first beat
  logic             v3;
  logic [9:0]       hsum3;
  logic [10:0]      row3;
  logic             last3;

  logic             v4;
  logic [7:0]       qpix4;
  logic [10:0]      row4;
  logic             last4;
  logic             wlast4;
  logic             first4;
  logic [2:0]       pair4;
  logic             odd4;

  // PARTIAL SUM WORD
  logic [FIELDS-1:0][11:0] pq;
  logic [FIELDS/2-1:0][8:0] pe;
  pstate_t          pstate;
  logic [3:0]       field;
  logic [5:0]       word;
  logic [5:0]       pword;              // word held in pq and pe

  // QUARTER WORD ASSEMBLY
  logic [31:0][7:0] asm_word;
  logic [4:0]       apos;
  logic             ashift;
  logic [4:0]       aword;
  logic             tail;
  logic [3:0]       pend;
  logic             wsel;               // 1: the pending word is the partial sum word
  logic [5:0]       qaddr;
  logic [3:0]       amask;
  logic [5:0]       abase;
  logic             rowdone;
  logic [8:0]       rows_val;
  logic [7:0]       qprev;
  logic [7:0]       h8;

  // FLOW CONTROL
  logic fire1, fire2, fireP, fireA;
  logic ready2, ready3, ready4;
  logic ok4;
  logic [3:0] pend_n;

  logic [1:0] rp3;
  logic [1:0] rp4;
  logic [8:0] q3;
  logic [8:0] q4;
  logic [8:0] hq_last;
  logic       pads3;
  logic       pads4;
  logic       open4;                    // row of the R4 item is below q_row_limit
  logic       claim;
  logic       tail_op;

  assign rp3     = row3[1:0];
  assign rp4     = row4[1:0];
  assign q3      = row3[10:2];
  assign q4      = row4[10:2];
  assign hq_last = {h8, 1'b0} - 9'd1;
  assign pads3   = (q3 == hq_last) && h8[0];
  assign pads4   = (q4 == hq_last) && h8[0];

  assign ok4 = (rp4 != 2'd3) ||
               (pend == 4'd0 && !tail && open4 && !(odd4 && q4[0] && ep_valid));

  assign fireA  = v4 && ok4;
  assign ready4 = !v4 || fireA;
  assign fireP  = v3 && pstate == P_FULL && ready4;
  assign ready3 = !v3 || fireP;
  assign fire2  = v2 && (!half || ready3);
  assign ready2 = !v2 || fire2;
  assign fire1  = v1 && ready2;
  assign px_ready = !v1 || fire1;

  assign pend_n  = pend & ~qw_ready;
  assign tail_op = tail && pend == 4'd0;
  assign claim   = pstate == P_CLAIM && pend == 4'd0 && !tail;

  assign busy = px_valid | v1 | v2 | v3 | v4 | (|pend) | tail | (pstate != P_FULL) | ep_valid;

  // INPUT REGISTER
  // The beat is registered as it arrives, because the stream input sits in
  // the west strip beyond the quarter column, and the luma products follow
  // in the next stage.
  always_ff @(posedge gclk) begin
    if (rst) begin
      v1 <= 1'b0;
    end else if (px_ready) begin
      v1 <= px_valid;
    end
  end

  // pix1 loads whenever stage 1 takes, with or without a beat, to keep
  // px_valid out of the load of its 60 bits.
  always_ff @(posedge gclk) begin
    if (px_ready) begin
      pix1 <= px_data;
    end
  end

  always_ff @(posedge gclk) begin
    if (px_valid && px_ready) begin
      row1  <= px_row;
      last1 <= px_row_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      h8 <= 8'd0;
    end else if (px_valid && px_ready && px_frame_first) begin
      h8 <= frame_h8;
    end
  end

  // LUMA
  always_ff @(posedge gclk) begin
    if (rst) begin
      v2 <= 1'b0;
    end else if (ready2) begin
      v2 <= v1;
    end
  end

  always_ff @(posedge gclk) begin
    if (fire1) begin
      for (int i = 0; i < 2; i++) begin
        y2[i] <= 8'((18'd77 * {8'd0, pix1[30*i+20 +: 10]} + 18'd150 * {8'd0, pix1[30*i+10 +: 10]}
                   + 18'd29 * {8'd0, pix1[30*i +: 10]}) >> 10);
      end
      row2  <= row1;
      last2 <= last1;
    end
  end

  // HORIZONTAL SUM OF FOUR
  always_ff @(posedge gclk) begin
    if (rst) begin
      half <= 1'b0;
      v3   <= 1'b0;
    end else begin
      if (fire2) begin
        half <= !half;
      end
      if (fireP) begin
        v3 <= 1'b0;
      end
      if (fire2 && half) begin
        v3 <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (fire2 && !half) begin
      hold <= {1'b0, y2[0]} + {1'b0, y2[1]};
    end
    if (fire2 && half) begin
      hsum3 <= {1'b0, hold} + {2'd0, y2[0]} + {2'd0, y2[1]};
      row3  <= row2;
      last3 <= last2;
    end
  end

  // VERTICAL SUM IN THE PARTIAL SUM WORD
  logic [11:0] vsum;
  logic [11:0] pq_field;
  logic [8:0]  pe_pair;

  // Field selects written as AND-OR, so that no index past the last field
  // leaves the netlist free.
  always_comb begin
    pq_field = 12'd0;
    for (int i = 0; i < FIELDS; i++) begin
      if (field == 4'(i)) begin
        pq_field = pq[i];
      end
    end
    pe_pair = 9'd0;
    for (int i = 0; i < FIELDS / 2; i++) begin
      if (pair4 == 3'(i)) begin
        pe_pair = pe[i];
      end
    end
  end

  assign vsum = (rp3 == 2'd0 ? 12'd0 : pq_field) + {2'd0, hsum3};

  always_ff @(posedge gclk) begin
    if (rst) begin
      v4     <= 1'b0;
      field  <= 4'd0;
      word   <= 6'd0;
      pword  <= 6'd0;
      pstate <= P_READ;
    end else begin
      if (fireA) begin
        v4 <= 1'b0;
      end
      if (fireP) begin
        v4 <= 1'b1;
        if (last3) begin
          field <= 4'd0;
          word  <= 6'd0;
        end else if (field == 4'(FIELDS - 1)) begin
          field <= 4'd0;
          word  <= word + 6'd1;
        end else begin
          field <= field + 4'd1;
        end
      end

      case (pstate)
        P_READ: begin
          if (ps_gnt) begin
            pword  <= word;
            pstate <= P_LOAD;
          end
        end
        P_LOAD: begin
          if (ps_rvalid) begin
            pstate <= P_FULL;
          end
        end
        P_FULL: begin
          if (fireP && (last3 || field == 4'(FIELDS - 1))) begin
            pstate <= P_DRAIN;
          end
        end
        P_DRAIN: begin
          if (fireA && wlast4) begin
            pstate <= P_CLAIM;
          end
        end
        P_CLAIM: begin
          if (claim) begin
            pstate <= P_WRITE;
          end
        end
        default: begin
          if (pend_n == 4'd0) begin
            pstate <= P_READ;
          end
        end
      endcase
    end
  end

  // The limit compare is registered to keep it off the ready chain. The limit
  // only grows within a frame, so a one-cycle-old value is safe.
  always_ff @(posedge gclk) begin
    if (rst) begin
      open4 <= 1'b0;
    end else if (fireP) begin
      open4 <= q3 + (pads3 ? 9'd2 : 9'd0) < q_row_limit;
    end else begin
      open4 <= q4 + (pads4 ? 9'd2 : 9'd0) < q_row_limit;
    end
  end

  always_ff @(posedge gclk) begin
    if (fireP) begin
      qpix4  <= vsum[11:4];
      row4   <= row3;
      last4  <= last3;
      wlast4 <= last3 || field == 4'(FIELDS - 1);
      first4 <= field == 4'd0 && word == 6'd0;
      pair4  <= field[3:1];
      odd4   <= field[0];
    end
  end

  always_ff @(posedge gclk) begin
    if (pstate == P_LOAD && ps_rvalid) begin
      pq <= ps_rdata[12*FIELDS-1:0];
      pe <= ps_rdata[230:12*FIELDS];
    end else begin
      if (fireP && rp3 != 2'd3) begin
        pq[field] <= vsum;
      end
      if (fireA && rp4 == 2'd3 && odd4 && !q4[0]) begin
        pe[pair4] <= {1'b0, qprev} + {1'b0, qpix4};
      end
    end
  end

  assign ps_req    = pstate == P_READ;
  assign ps_urgent = v3;
  assign ps_bank   = word[1:0];
  assign ps_addr   = 6'(PS_BASE) + {2'd0, word[5:2]};

  // QUARTER WORD ASSEMBLY
  logic [4:0] pos;
  logic       shift_in;
  logic [4:0] word_index;
  logic       emit;
  logic [3:0] mask4;
  logic [5:0] base4;

  assign pos        = first4 ? 5'd0 : apos;
  assign shift_in   = !first4 && ashift;
  assign word_index = first4 ? 5'd0 : aword;
  assign emit       = pos == 5'd31 || last4;
  assign mask4      = pads4 ? 4'b1110 : 4'b0001 << q4[1:0];

  always_comb begin
    case (7'(q4[8:2] % 7'd3))
      7'd0:    base4 = 6'd0;
      7'd1:    base4 = 6'd18;
      default: base4 = 6'd36;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (fireA && rp4 == 2'd3) begin
      for (int i = 0; i < 32; i++) begin
        if (5'(i) == pos || (last4 && 5'(i) > pos)) begin
          asm_word[i] <= qpix4;
        end else if (shift_in && i < 4) begin
          asm_word[i] <= asm_word[28 + i];
        end
      end
      apos   <= pos == 5'd31 ? 5'd4 : pos + 5'd1;
      ashift <= pos == 5'd31;
      aword  <= pos == 5'd31 ? word_index + 5'd1 : word_index;
      if (!odd4) begin
        qprev <= qpix4;
      end
      if (emit) begin
        amask    <= mask4;
        abase    <= base4;
        rows_val <= q4 + (pads4 ? 9'd3 : 9'd1);
      end
    end else if (tail_op) begin
      // The row ended on the last byte of a word, so one more word follows
      // with the last four pixels and copies of the last pixel.
      for (int i = 0; i < 32; i++) begin
        asm_word[i] <= i < 4 ? asm_word[28 + i] : asm_word[31];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      pend    <= 4'd0;
      tail    <= 1'b0;
      wsel    <= 1'b0;
      qaddr   <= 6'd0;
      rowdone <= 1'b0;
      q_rows_written <= 9'd0;
    end else begin
      pend <= pend_n;
      if (rowdone && pend != 4'd0 && pend_n == 4'd0) begin
        rowdone        <= 1'b0;
        q_rows_written <= rows_val;
      end
      if (px_valid && px_ready && px_frame_first) begin
        q_rows_written <= 9'd0;
      end

      if (fireA && rp4 == 2'd3 && emit) begin
        pend    <= mask4;
        wsel    <= 1'b0;
        qaddr   <= base4 + {1'b0, word_index};
        tail    <= last4 && pos == 5'd31;
        rowdone <= last4 && pos != 5'd31;
      end else if (tail_op) begin
        pend    <= amask;
        wsel    <= 1'b0;
        qaddr   <= abase + {1'b0, aword};
        tail    <= 1'b0;
        rowdone <= 1'b1;
      end else if (claim) begin
        pend  <= 4'b0001 << pword[1:0];
        wsel  <= 1'b1;
        qaddr <= 6'(PS_BASE) + {2'd0, pword[5:2]};
      end
    end
  end

  assign qw_valid  = pend;
  assign qw_urgent = pend & {4{v3 | v4 | tail}};
  assign qw_addr   = qaddr;
  assign qw_data   = wsel ? {25'd0, pe, pq} : asm_word;

  // EIGHTH PIXELS
  always_ff @(posedge gclk) begin
    if (rst) begin
      ep_valid <= 1'b0;
    end else begin
      if (ep_ready) begin
        ep_valid <= 1'b0;
      end
      if (fireA && rp4 == 2'd3 && odd4 && q4[0]) begin
        ep_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (fireA && rp4 == 2'd3 && odd4 && q4[0]) begin
      ep_data <= 8'(({1'b0, pe_pair} + {2'd0, qprev} + {2'd0, qpix4}) >> 2);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!ps_rvalid || pstate == P_LOAD);
      assert ((qw_ready & ~pend) == 4'd0);
      assert (!(fireA && wlast4) || pstate == P_DRAIN);
      assert (!(fireA && rp4 == 2'd3 && emit) || q4 + (pads4 ? 9'd2 : 9'd0) < q_row_limit);
    end
  end

endmodule
