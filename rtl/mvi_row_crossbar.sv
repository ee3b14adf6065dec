// Row banks of both render views with per-bank arbiters, read combining and registered request and return paths.
module mvi_row_crossbar
  import mvi_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  // LANE READS, SIDE 0 LEFT VIEW, SIDE 1 RIGHT VIEW
  input  logic [1:0][LANES-1:0]                rd_req,
  input  logic [1:0][LANES-1:0][1:0]           rd_bank,
  input  logic [1:0][LANES-1:0][7:0]           rd_addr,
  input  logic [1:0][LANES-1:0][1:0]           rd_tag,
  output logic [1:0][LANES-1:0]                rd_gnt,

  // RETURNS, ONE REGISTER A BANK
  output logic [1:0][3:0][LANES-1:0][3:0]      ret_slot,
  output logic [1:0][3:0][LANES-1:0][3:0]      ret_fill,
  output logic [1:0][3:0][119:0]               ret_data,

  // ROW WRITER
  input  logic [1:0][3:0]                      wr_req,
  input  logic [1:0][3:0][7:0]                 wr_addr,
  input  logic [1:0][3:0][119:0]               wr_data,
  output logic [1:0][3:0]                      wr_gnt
);

  for (genvar side = 0; side < 2; side++) begin : g_side

    // ADDRESS EQUALITY BETWEEN LANES
    logic [LANES-1:0][LANES-1:0] same_word;

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        for (int m = 0; m < LANES; m++) begin
          same_word[l][m] = rd_addr[side][l] == rd_addr[side][m];
        end
      end
    end

    logic [3:0][LANES-1:0] bank_gnt;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank

      // ARBITRATION
      logic [LANES-1:0]         want;
      logic [$clog2(LANES)-1:0] pointer;
      logic [$clog2(LANES)-1:0] winner;
      logic                     any_read;
      logic [LANES-1:0]         served;

      always_comb begin
        for (int l = 0; l < LANES; l++) begin
          want[l] = rd_req[side][l] && rd_bank[side][l] == 2'(bank);
        end
        any_read = |want;
      end

      always_comb begin
        winner = pointer;
        for (int i = LANES - 1; i >= 0; i--) begin
          if (want[(int'(pointer) + i) % LANES]) begin
            winner = $clog2(LANES)'((int'(pointer) + i) % LANES);
          end
        end
      end

      always_comb begin
        for (int l = 0; l < LANES; l++) begin
          served[l] = want[l] && same_word[l][winner];
        end
      end

      assign bank_gnt[bank]     = served;
      assign wr_gnt[side][bank] = wr_req[side][bank] && !any_read;

      always_ff @(posedge clk) begin
        if (rst) begin
          pointer <= '0;
        end else if (any_read) begin
          pointer <= winner + 1'b1;
        end
      end

      // SRAM INPUT REGISTERS
      // The write data comes straight from the row writer's word register of
      // this bank, which holds it until the cycle after the grant.
      logic         sram_ce;
      logic         sram_we;
      logic [7:0]   sram_addr;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [127:0] sram_rdata;         // bits 127:120 are zero
      /* verilator lint_on UNUSEDSIGNAL */

      always_ff @(posedge clk) begin
        if (rst) begin
          sram_ce <= 1'b0;
          sram_we <= 1'b0;
        end else begin
          sram_ce <= any_read || wr_req[side][bank];
          sram_we <= !any_read && wr_req[side][bank];
        end
      end

      always_ff @(posedge clk) begin
        if (any_read) begin
          sram_addr <= rd_addr[side][winner];
        end else if (wr_req[side][bank]) begin
          sram_addr <= wr_addr[side][bank];
        end
      end

      mvi_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata ({8'd0, wr_data[side][bank]}),
        .rdata (sram_rdata)
      );

      // READ TRACKING THROUGH THE MACRO
      logic [LANES-1:0]      lanes_1;
      logic [LANES-1:0]      lanes_2;
      logic [LANES-1:0]      lanes_3;
      logic [LANES-1:0][1:0] tag_1;
      logic [LANES-1:0][1:0] tag_2;
      logic [LANES-1:0][1:0] tag_3;
      logic [LANES-1:0][3:0] slot_4;
      logic [LANES-1:0][3:0] fill_4;
      logic [119:0]          out_data;
      logic [119:0]          return_data;

      always_ff @(posedge clk) begin
        if (rst) begin
          lanes_1 <= '0;
          lanes_2 <= '0;
          lanes_3 <= '0;
        end else begin
          lanes_1 <= served;
          lanes_2 <= lanes_1;
          lanes_3 <= lanes_2;
        end
      end

      always_ff @(posedge clk) begin
        tag_1 <= rd_tag[side];
        tag_2 <= tag_1;
        tag_3 <= tag_2;
      end

      // The tag is decoded into the slot of each lane before the return
      // register, because every slot of a lane selects its word by it. A
      // second copy drives the word select, so that the copy for the slot
      // state and the blend stage's start has a small load.
      always_ff @(posedge clk) begin
        if (rst) begin
          slot_4 <= '0;
          fill_4 <= '0;
        end else begin
          for (int l = 0; l < LANES; l++) begin
            for (int k = 0; k < 4; k++) begin
              slot_4[l][k] <= lanes_3[l] && tag_3[l] == 2'(k);
              fill_4[l][k] <= lanes_3[l] && tag_3[l] == 2'(k);
            end
          end
        end
      end

      // Bank output register beside the macro, return register beside the lanes.
      always_ff @(posedge clk) begin
        if (|lanes_2) begin
          out_data <= sram_rdata[119:0];
        end
      end

      always_ff @(posedge clk) begin
        if (|lanes_3) begin
          return_data <= out_data;
        end
      end

      assign ret_slot[side][bank] = slot_4;
      assign ret_fill[side][bank] = fill_4;
      assign ret_data[side][bank] = return_data;

    end : g_bank

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        rd_gnt[side][l] = 1'b0;
        for (int b = 0; b < 4; b++) begin
          rd_gnt[side][l] = rd_gnt[side][l] | bank_gnt[b][l];
        end
      end
    end

  end : g_side

endmodule
