// Beavertail-MVI stereo-to-multiview interpolator, top level.
module mvi (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // ESTIMATION STREAMS
  input  logic         est_l_tvalid,
  output logic         est_l_tready,
  input  logic [63:0]  est_l_tdata,
  input  logic         est_l_tlast,
  input  logic         est_l_tuser,
  input  logic         est_r_tvalid,
  output logic         est_r_tready,
  input  logic [63:0]  est_r_tdata,
  input  logic         est_r_tlast,
  input  logic         est_r_tuser,

  // RENDER STREAMS
  input  logic         ren_l_tvalid,
  output logic         ren_l_tready,
  input  logic [63:0]  ren_l_tdata,
  input  logic         ren_l_tlast,
  input  logic         ren_l_tuser,
  input  logic         ren_r_tvalid,
  output logic         ren_r_tready,
  input  logic [63:0]  ren_r_tdata,
  input  logic         ren_r_tlast,
  input  logic         ren_r_tuser,

  // PANEL STREAM
  output logic         pnl_tvalid,
  input  logic         pnl_tready,
  output logic [127:0] pnl_tdata,
  output logic         pnl_tlast,
  output logic         pnl_tuser,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  import mvi_pkg::*;

  // RESETS
  logic rst_core;
  logic rst_cfg;
  logic rst_cfg_in_core;
  logic rst_core_in_cfg;

  mvi_reset_sync u_reset_core (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst         (rst_core)
  );

  mvi_reset_sync u_reset_cfg (
    .clk         (cfg_clk),
    .async_rst_n (cfg_rst_n),
    .rst         (rst_cfg)
  );

  mvi_reset_sync u_reset_cfg_in_core (
    .clk         (core_clk),
    .async_rst_n (cfg_rst_n),
    .rst         (rst_cfg_in_core)
  );

  mvi_reset_sync u_reset_core_in_cfg (
    .clk         (cfg_clk),
    .async_rst_n (core_rst_n),
    .rst         (rst_core_in_cfg)
  );

  // REGISTERS
  logic        ctrl_run;
  logic [2:0]  ctrl_slant;
  logic [4:0]  size_w64;
  logic [7:0]  size_h8;
  logic [5:0]  cons_thr;
  logic [11:0] amb_thr;
  logic [15:0] pair_wait;
  logic [16:0] debug_addr;
  logic        snap_valid;
  logic [17:0] snap_errors;
  logic [31:0] snap_frame_count;
  logic [5:0]  snap_field_state;
  logic [18:0] snap_debug_data;

  mvi_regs u_regs (
    .clk              (cfg_clk),
    .rst              (rst_cfg),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .ctrl_run         (ctrl_run),
    .ctrl_slant       (ctrl_slant),
    .size_w64         (size_w64),
    .size_h8          (size_h8),
    .cons_thr         (cons_thr),
    .amb_thr          (amb_thr),
    .pair_wait        (pair_wait),
    .debug_addr       (debug_addr),
    .snap_valid       (snap_valid),
    .snap_errors      (snap_errors),
    .snap_frame_count (snap_frame_count),
    .snap_field_state (snap_field_state),
    .snap_debug_data  (snap_debug_data)
  );

  // CROSSINGS
  logic        cfg_valid;
  logic        cfg_run;
  logic [2:0]  cfg_slant;
  logic [4:0]  cfg_w64;
  logic [7:0]  cfg_h8;
  logic [5:0]  cfg_cons_thr;
  logic [11:0] cfg_amb_thr;
  logic [15:0] cfg_pair_wait;
  logic [16:0] cfg_debug_addr;
  logic [17:0] error_event;
  logic [15:0] est_frame_count;
  logic [15:0] ren_frame_count;
  logic [1:0]  field_valid;
  logic        latest_pair;
  logic        est_busy;
  logic        ren_busy;
  logic        ren_pair;
  logic [18:0] debug_entry;

  mvi_config_sync u_config_sync (
    .cfg_clk          (cfg_clk),
    .cfg_rst          (rst_cfg),
    .core_rst_in_cfg  (rst_core_in_cfg),
    .core_clk         (core_clk),
    .core_rst         (rst_core),
    .cfg_rst_in_core  (rst_cfg_in_core),
    .ctrl_run         (ctrl_run),
    .ctrl_slant       (ctrl_slant),
    .size_w64         (size_w64),
    .size_h8          (size_h8),
    .cons_thr         (cons_thr),
    .amb_thr          (amb_thr),
    .pair_wait        (pair_wait),
    .debug_addr       (debug_addr),
    .snap_valid       (snap_valid),
    .snap_errors      (snap_errors),
    .snap_frame_count (snap_frame_count),
    .snap_field_state (snap_field_state),
    .snap_debug_data  (snap_debug_data),
    .cfg_valid        (cfg_valid),
    .cfg_run          (cfg_run),
    .cfg_slant        (cfg_slant),
    .cfg_w64          (cfg_w64),
    .cfg_h8           (cfg_h8),
    .cfg_cons_thr     (cfg_cons_thr),
    .cfg_amb_thr      (cfg_amb_thr),
    .cfg_pair_wait    (cfg_pair_wait),
    .cfg_debug_addr   (cfg_debug_addr),
    .error_event      (error_event),
    .est_frame_count  (est_frame_count),
    .ren_frame_count  (ren_frame_count),
    .field_valid      (field_valid),
    .latest_pair      (latest_pair),
    .est_busy         (est_busy),
    .ren_busy         (ren_busy),
    .ren_pair         (ren_pair),
    .debug_entry      (debug_entry)
  );

  // STREAM INPUTS
  logic        est_frame_go;
  logic [4:0]  est_w64;
  logic [7:0]  est_h8;
  logic [5:0]  est_cons_thr;
  logic [11:0] est_amb_thr;
  logic        ren_frame_go;
  logic [4:0]  ren_w64;
  logic [7:0]  ren_h8;
  logic        ren_field_valid;
  logic [2:0]  ren_slant;

  logic        est_l_at_start;
  logic        est_r_at_start;
  logic        ren_l_at_start;
  logic        ren_r_at_start;
  logic        est_l_discarding;                // dropping a frame after a partner timeout
  logic        est_r_discarding;
  logic        ren_l_discarding;
  logic        ren_r_discarding;
  logic        est_l_timeout;
  logic        est_r_timeout;
  logic        ren_l_timeout;
  logic        ren_r_timeout;
  logic [3:0]  est_l_error;
  logic [3:0]  est_r_error;
  logic [3:0]  ren_l_error;
  logic [3:0]  ren_r_error;

  logic        est_l_px_valid;
  logic        est_l_px_ready;
  logic [59:0] est_l_px_data;
  logic        est_l_px_frame_first;
  logic        est_l_px_row_last;
  logic [10:0] est_l_px_row;
  logic        est_r_px_valid;
  logic        est_r_px_ready;
  logic [59:0] est_r_px_data;
  logic        est_r_px_frame_first;
  logic        est_r_px_row_last;
  logic [10:0] est_r_px_row;

  logic [1:0]        ren_px_valid;        // side 0 left view, side 1 right view
  logic [1:0]        ren_px_ready;
  logic [1:0][59:0]  ren_px_data;
  logic [1:0]        ren_px_row_last;
  logic [1:0][10:0]  ren_px_row;
  logic [1:0]        ren_near_valid;      // stream inputs to the relays
  logic [1:0]        ren_near_ready;
  logic [1:0][59:0]  ren_near_data;
  logic [1:0]        ren_near_row_last;
  logic [1:0][10:0]  ren_near_row;

  assign error_event = {ren_l_timeout | ren_r_timeout, est_l_timeout | est_r_timeout,
                        ren_r_error, ren_l_error, est_r_error, est_l_error};

  mvi_stream_in u_est_l (
    .clk              (core_clk),
    .rst              (rst_core),
    .tvalid           (est_l_tvalid),
    .tready           (est_l_tready),
    .tdata            (est_l_tdata),
    .tlast            (est_l_tlast),
    .tuser            (est_l_tuser),
    .cfg_valid        (cfg_valid),
    .cfg_pair_wait    (cfg_pair_wait),
    .at_start         (est_l_at_start),
    .partner_at_start (est_r_at_start),
    .discarding       (est_l_discarding),
    .partner_discarding (est_r_discarding),
    .frame_go         (est_frame_go),
    .frame_w64        (est_w64),
    .frame_h8         (est_h8),
    .timeout          (est_l_timeout),
    .px_valid         (est_l_px_valid),
    .px_ready         (est_l_px_ready),
    .px_data          (est_l_px_data),
    .px_frame_first   (est_l_px_frame_first),
    .px_row_last      (est_l_px_row_last),
    .px_row           (est_l_px_row),
    .error_event      (est_l_error)
  );

  mvi_stream_in u_est_r (
    .clk              (core_clk),
    .rst              (rst_core),
    .tvalid           (est_r_tvalid),
    .tready           (est_r_tready),
    .tdata            (est_r_tdata),
    .tlast            (est_r_tlast),
    .tuser            (est_r_tuser),
    .cfg_valid        (cfg_valid),
    .cfg_pair_wait    (cfg_pair_wait),
    .at_start         (est_r_at_start),
    .partner_at_start (est_l_at_start),
    .discarding       (est_r_discarding),
    .partner_discarding (est_l_discarding),
    .frame_go         (est_frame_go),
    .frame_w64        (est_w64),
    .frame_h8         (est_h8),
    .timeout          (est_r_timeout),
    .px_valid         (est_r_px_valid),
    .px_ready         (est_r_px_ready),
    .px_data          (est_r_px_data),
    .px_frame_first   (est_r_px_frame_first),
    .px_row_last      (est_r_px_row_last),
    .px_row           (est_r_px_row),
    .error_event      (est_r_error)
  );

  mvi_stream_in u_ren_l (
    .clk              (core_clk),
    .rst              (rst_core),
    .tvalid           (ren_l_tvalid),
    .tready           (ren_l_tready),
    .tdata            (ren_l_tdata),
    .tlast            (ren_l_tlast),
    .tuser            (ren_l_tuser),
    .cfg_valid        (cfg_valid),
    .cfg_pair_wait    (cfg_pair_wait),
    .at_start         (ren_l_at_start),
    .partner_at_start (ren_r_at_start),
    .discarding       (ren_l_discarding),
    .partner_discarding (ren_r_discarding),
    .frame_go         (ren_frame_go),
    .frame_w64        (ren_w64),
    .frame_h8         (ren_h8),
    .timeout          (ren_l_timeout),
    .px_valid         (ren_near_valid[0]),
    .px_ready         (ren_near_ready[0]),
    .px_data          (ren_near_data[0]),
    .px_frame_first   (),
    .px_row_last      (ren_near_row_last[0]),
    .px_row           (ren_near_row[0]),
    .error_event      (ren_l_error)
  );

  mvi_stream_in u_ren_r (
    .clk              (core_clk),
    .rst              (rst_core),
    .tvalid           (ren_r_tvalid),
    .tready           (ren_r_tready),
    .tdata            (ren_r_tdata),
    .tlast            (ren_r_tlast),
    .tuser            (ren_r_tuser),
    .cfg_valid        (cfg_valid),
    .cfg_pair_wait    (cfg_pair_wait),
    .at_start         (ren_r_at_start),
    .partner_at_start (ren_l_at_start),
    .discarding       (ren_r_discarding),
    .partner_discarding (ren_l_discarding),
    .frame_go         (ren_frame_go),
    .frame_w64        (ren_w64),
    .frame_h8         (ren_h8),
    .timeout          (ren_r_timeout),
    .px_valid         (ren_near_valid[1]),
    .px_ready         (ren_near_ready[1]),
    .px_data          (ren_near_data[1]),
    .px_frame_first   (),
    .px_row_last      (ren_near_row_last[1]),
    .px_row           (ren_near_row[1]),
    .error_event      (ren_r_error)
  );

  // PYRAMIDS AND QUARTER BANKS
  logic [3:0]   qw_l_valid;
  logic [3:0]   qw_l_urgent;
  logic [5:0]   qw_l_addr;
  logic [255:0] qw_l_data;
  logic [3:0]   qw_l_ready;
  logic         ps_l_req;
  logic         ps_l_urgent;
  logic [1:0]   ps_l_bank;
  logic [5:0]   ps_l_addr;
  logic         ps_l_gnt;
  logic [230:0] ps_l_rdata;
  logic         ps_l_rvalid;
  logic [8:0]   q_rows_written_l;
  logic         ep_l_valid;
  logic         ep_l_ready;
  logic [7:0]   ep_l_data;

  logic [3:0]   qw_r_valid;
  logic [3:0]   qw_r_urgent;
  logic [5:0]   qw_r_addr;
  logic [255:0] qw_r_data;
  logic [3:0]   qw_r_ready;
  logic         ps_r_req;
  logic         ps_r_urgent;
  logic [1:0]   ps_r_bank;
  logic [5:0]   ps_r_addr;
  logic         ps_r_gnt;
  logic [230:0] ps_r_rdata;
  logic         ps_r_rvalid;
  logic [8:0]   q_rows_written_r;
  logic         ep_r_valid;
  logic         ep_r_ready;
  logic [7:0]   ep_r_data;

  logic [8:0]   q_row_limit;

  mvi_pyramid u_pyramid_l (
    .clk            (core_clk),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .px_valid       (est_l_px_valid),
    .px_ready       (est_l_px_ready),
    .px_data        (est_l_px_data),
    .px_frame_first (est_l_px_frame_first),
    .px_row_last    (est_l_px_row_last),
    .px_row         (est_l_px_row),
    .frame_h8       (est_h8),
    .qw_valid       (qw_l_valid),
    .qw_urgent      (qw_l_urgent),
    .qw_addr        (qw_l_addr),
    .qw_data        (qw_l_data),
    .qw_ready       (qw_l_ready),
    .ps_req         (ps_l_req),
    .ps_urgent      (ps_l_urgent),
    .ps_bank        (ps_l_bank),
    .ps_addr        (ps_l_addr),
    .ps_gnt         (ps_l_gnt),
    .ps_rdata       (ps_l_rdata),
    .ps_rvalid      (ps_l_rvalid),
    .q_rows_written (q_rows_written_l),
    .q_row_limit    (q_row_limit),
    .ep_valid       (ep_l_valid),
    .ep_ready       (ep_l_ready),
    .ep_data        (ep_l_data)
  );

  mvi_pyramid u_pyramid_r (
    .clk            (core_clk),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .px_valid       (est_r_px_valid),
    .px_ready       (est_r_px_ready),
    .px_data        (est_r_px_data),
    .px_frame_first (est_r_px_frame_first),
    .px_row_last    (est_r_px_row_last),
    .px_row         (est_r_px_row),
    .frame_h8       (est_h8),
    .qw_valid       (qw_r_valid),
    .qw_urgent      (qw_r_urgent),
    .qw_addr        (qw_r_addr),
    .qw_data        (qw_r_data),
    .qw_ready       (qw_r_ready),
    .ps_req         (ps_r_req),
    .ps_urgent      (ps_r_urgent),
    .ps_bank        (ps_r_bank),
    .ps_addr        (ps_r_addr),
    .ps_gnt         (ps_r_gnt),
    .ps_rdata       (ps_r_rdata),
    .ps_rvalid      (ps_r_rvalid),
    .q_rows_written (q_rows_written_r),
    .q_row_limit    (q_row_limit),
    .ep_valid       (ep_r_valid),
    .ep_ready       (ep_r_ready),
    .ep_data        (ep_r_data)
  );

  // Port C of a view serves the direction whose candidates lie in it (left
  // to right in the right view), port R the reference reads of the other.
  logic         c_lr_req;
  logic         c_lr_winner;
  logic [5:0]   c_lr_addr;
  logic [4:0]   c_lr_offset;
  logic         c_lr_gnt;
  logic [127:0] c_lr_pix;
  logic         c_lr_pix_valid;
  logic         r_lr_req;
  logic [5:0]   r_lr_addr;
  logic [4:0]   r_lr_offset;
  logic         r_lr_gnt;
  logic [127:0] r_lr_pix;
  logic         r_lr_pix_valid;

  logic         c_rl_req;
  logic         c_rl_winner;
  logic [5:0]   c_rl_addr;
  logic [4:0]   c_rl_offset;
  logic         c_rl_gnt;
  logic [127:0] c_rl_pix;
  logic         c_rl_pix_valid;
  logic         r_rl_req;
  logic [5:0]   r_rl_addr;
  logic [4:0]   r_rl_offset;
  logic         r_rl_gnt;
  logic [127:0] r_rl_pix;
  logic         r_rl_pix_valid;

  mvi_quarter_banks u_quarter_l (
    .clk         (core_clk),
    .rst         (rst_core),
    .c_req       (c_rl_req),
    .c_winner    (c_rl_winner),
    .c_addr      (c_rl_addr),
    .c_offset    (c_rl_offset),
    .c_gnt       (c_rl_gnt),
    .c_pix       (c_rl_pix),
    .c_pix_valid (c_rl_pix_valid),
    .r_req       (r_lr_req),
    .r_addr      (r_lr_addr),
    .r_offset    (r_lr_offset),
    .r_gnt       (r_lr_gnt),
    .r_pix       (r_lr_pix),
    .r_pix_valid (r_lr_pix_valid),
    .qw_valid    (qw_l_valid),
    .qw_urgent   (qw_l_urgent),
    .qw_addr     (qw_l_addr),
    .qw_data     (qw_l_data),
    .qw_ready    (qw_l_ready),
    .ps_req      (ps_l_req),
    .ps_urgent   (ps_l_urgent),
    .ps_bank     (ps_l_bank),
    .ps_addr     (ps_l_addr),
    .ps_gnt      (ps_l_gnt),
    .ps_rdata    (ps_l_rdata),
    .ps_rvalid   (ps_l_rvalid)
  );

  mvi_quarter_banks u_quarter_r (
    .clk         (core_clk),
    .rst         (rst_core),
    .c_req       (c_lr_req),
    .c_winner    (c_lr_winner),
    .c_addr      (c_lr_addr),
    .c_offset    (c_lr_offset),
    .c_gnt       (c_lr_gnt),
    .c_pix       (c_lr_pix),
    .c_pix_valid (c_lr_pix_valid),
    .r_req       (r_rl_req),
    .r_addr      (r_rl_addr),
    .r_offset    (r_rl_offset),
    .r_gnt       (r_rl_gnt),
    .r_pix       (r_rl_pix),
    .r_pix_valid (r_rl_pix_valid),
    .qw_valid    (qw_r_valid),
    .qw_urgent   (qw_r_urgent),
    .qw_addr     (qw_r_addr),
    .qw_data     (qw_r_data),
    .qw_ready    (qw_r_ready),
    .ps_req      (ps_r_req),
    .ps_urgent   (ps_r_urgent),
    .ps_bank     (ps_r_bank),
    .ps_addr     (ps_r_addr),
    .ps_gnt      (ps_r_gnt),
    .ps_rdata    (ps_r_rdata),
    .ps_rvalid   (ps_r_rvalid)
  );

  // COARSE ESTIMATOR AND ROW SEQUENCER
  logic        qrow_start;
  logic [6:0]  qrow_by;
  logic        qrow_done_lr;
  logic        qrow_done_rl;
  logic [6:0]  cons_rows_done;

  logic        co_lr_req;
  logic [6:0]  co_lr_addr;
  logic [63:0] co_lr_wdata;
  logic        co_lr_gnt;
  logic        co_rl_req;
  logic [6:0]  co_rl_addr;
  logic [63:0] co_rl_wdata;
  logic        co_rl_gnt;

  mvi_coarse u_coarse (
    .clk              (core_clk),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .frame_go         (est_frame_go),
    .frame_w64        (est_w64),
    .frame_h8         (est_h8),
    .ep_l_valid       (ep_l_valid),
    .ep_l_ready       (ep_l_ready),
    .ep_l_data        (ep_l_data),
    .ep_r_valid       (ep_r_valid),
    .ep_r_ready       (ep_r_ready),
    .ep_r_data        (ep_r_data),
    .q_rows_written_l (q_rows_written_l),
    .q_rows_written_r (q_rows_written_r),
    .q_row_limit      (q_row_limit),
    .qrow_start       (qrow_start),
    .qrow_by          (qrow_by),
    .qrow_done_lr     (qrow_done_lr),
    .qrow_done_rl     (qrow_done_rl),
    .cons_rows_done   (cons_rows_done),
    .co_lr_req        (co_lr_req),
    .co_lr_addr       (co_lr_addr),
    .co_lr_wdata      (co_lr_wdata),
    .co_lr_gnt        (co_lr_gnt),
    .co_rl_req        (co_rl_req),
    .co_rl_addr       (co_rl_addr),
    .co_rl_wdata      (co_rl_wdata),
    .co_rl_gnt        (co_rl_gnt)
  );

  // QUARTER ESTIMATORS
  logic         tp_lr_req;
  logic         tp_lr_bank;
  logic [10:0]  tp_lr_addr;
  logic         tp_lr_gnt;
  logic [15:0]  tp_lr_rdata;
  logic         tp_lr_rvalid;
  logic         tp_rl_req;
  logic         tp_rl_bank;
  logic [10:0]  tp_rl_addr;
  logic         tp_rl_gnt;
  logic [15:0]  tp_rl_rdata;
  logic         tp_rl_rvalid;
  logic [4:0]   tp_w64;
  logic [7:0]   tp_h8;

  logic         cc_lr_req;
  logic [6:0]   cc_lr_addr;
  logic         cc_lr_gnt;
  logic [63:0]  cc_lr_rdata;
  logic         cc_lr_rvalid;
  logic         cc_rl_req;
  logic [6:0]   cc_rl_addr;
  logic         cc_rl_gnt;
  logic [63:0]  cc_rl_rdata;
  logic         cc_rl_rvalid;

  mvi_estimator #(
    .DIRECTION (0)
  ) u_estimator_lr (
    .clk         (core_clk),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .qrow_start  (qrow_start),
    .qrow_by     (qrow_by),
    .qrow_done   (qrow_done_lr),
    .est_w64     (est_w64),
    .c_req       (c_lr_req),
    .c_winner    (c_lr_winner),
    .c_addr      (c_lr_addr),
    .c_offset    (c_lr_offset),
    .c_gnt       (c_lr_gnt),
    .c_pix       (c_lr_pix),
    .c_pix_valid (c_lr_pix_valid),
    .r_req       (r_lr_req),
    .r_addr      (r_lr_addr),
    .r_offset    (r_lr_offset),
    .r_gnt       (r_lr_gnt),
    .r_pix       (r_lr_pix),
    .r_pix_valid (r_lr_pix_valid),
    .tp_req      (tp_lr_req),
    .tp_bank     (tp_lr_bank),
    .tp_addr     (tp_lr_addr),
    .tp_gnt      (tp_lr_gnt),
    .tp_rdata    (tp_lr_rdata),
    .tp_rvalid   (tp_lr_rvalid),
    .tp_w64      (tp_w64),
    .tp_h8       (tp_h8),
    .co_req      (co_lr_req),
    .co_addr     (co_lr_addr),
    .co_wdata    (co_lr_wdata),
    .co_gnt      (co_lr_gnt),
    .cc_req      (cc_lr_req),
    .cc_addr     (cc_lr_addr),
    .cc_gnt      (cc_lr_gnt),
    .cc_rdata    (cc_lr_rdata),
    .cc_rvalid   (cc_lr_rvalid)
  );

  mvi_estimator #(
    .DIRECTION (1)
  ) u_estimator_rl (
    .clk         (core_clk),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .qrow_start  (qrow_start),
    .qrow_by     (qrow_by),
    .qrow_done   (qrow_done_rl),
    .est_w64     (est_w64),
    .c_req       (c_rl_req),
    .c_winner    (c_rl_winner),
    .c_addr      (c_rl_addr),
    .c_offset    (c_rl_offset),
    .c_gnt       (c_rl_gnt),
    .c_pix       (c_rl_pix),
    .c_pix_valid (c_rl_pix_valid),
    .r_req       (r_rl_req),
    .r_addr      (r_rl_addr),
    .r_offset    (r_rl_offset),
    .r_gnt       (r_rl_gnt),
    .r_pix       (r_rl_pix),
    .r_pix_valid (r_rl_pix_valid),
    .tp_req      (tp_rl_req),
    .tp_bank     (tp_rl_bank),
    .tp_addr     (tp_rl_addr),
    .tp_gnt      (tp_rl_gnt),
    .tp_rdata    (tp_rl_rdata),
    .tp_rvalid   (tp_rl_rvalid),
    .tp_w64      (tp_w64),
    .tp_h8       (tp_h8),
    .co_req      (co_rl_req),
    .co_addr     (co_rl_addr),
    .co_wdata    (co_rl_wdata),
    .co_gnt      (co_rl_gnt),
    .cc_req      (cc_rl_req),
    .cc_addr     (cc_rl_addr),
    .cc_gnt      (cc_rl_gnt),
    .cc_rdata    (cc_rl_rdata),
    .cc_rvalid   (cc_rl_rvalid)
  );

  // CONSISTENCY CHECK
  logic        est_frame_done;
  logic        fw_req;
  logic        fw_bank;
  logic [10:0] fw_addr;
  logic [38:0] fw_data;
  logic        fw_gnt;

  mvi_consistency u_consistency (
    .clk            (core_clk),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .est_frame_go   (est_frame_go),
    .est_w64        (est_w64),
    .est_h8         (est_h8),
    .est_cons_thr   (est_cons_thr),
    .est_amb_thr    (est_amb_thr),
    .qrow_done_lr   (qrow_done_lr),
    .qrow_done_rl   (qrow_done_rl),
    .cons_rows_done (cons_rows_done),
    .est_frame_done (est_frame_done),
    .cc_lr_req      (cc_lr_req),
    .cc_lr_addr     (cc_lr_addr),
    .cc_lr_gnt      (cc_lr_gnt),
    .cc_lr_rdata    (cc_lr_rdata),
    .cc_lr_rvalid   (cc_lr_rvalid),
    .cc_rl_req      (cc_rl_req),
    .cc_rl_addr     (cc_rl_addr),
    .cc_rl_gnt      (cc_rl_gnt),
    .cc_rl_rdata    (cc_rl_rdata),
    .cc_rl_rvalid   (cc_rl_rvalid),
    .fw_req         (fw_req),
    .fw_bank        (fw_bank),
    .fw_addr        (fw_addr),
    .fw_data        (fw_data),
    .fw_gnt         (fw_gnt)
  );

  // FIELD STORE AND FRAME SEQUENCER
  logic        ren_frame_done;
  logic        vf_req;
  logic        vf_bank;
  logic [10:0] vf_addr;
  logic        vf_gnt;
  logic [38:0] vf_rdata;
  logic        vf_rvalid;

  mvi_field_store u_field_store (
    .clk             (core_clk),
    .rst             (rst_core),
    .cfg_valid       (cfg_valid),
    .cfg_run         (cfg_run),
    .cfg_slant       (cfg_slant),
    .cfg_w64         (cfg_w64),
    .cfg_h8          (cfg_h8),
    .cfg_cons_thr    (cfg_cons_thr),
    .cfg_amb_thr     (cfg_amb_thr),
    .cfg_debug_addr  (cfg_debug_addr),
    .est_l_at_start  (est_l_at_start),
    .est_r_at_start  (est_r_at_start),
    .ren_l_at_start  (ren_l_at_start),
    .ren_r_at_start  (ren_r_at_start),
    .est_frame_go    (est_frame_go),
    .ren_frame_go    (ren_frame_go),
    .est_w64         (est_w64),
    .est_h8          (est_h8),
    .est_cons_thr    (est_cons_thr),
    .est_amb_thr     (est_amb_thr),
    .est_frame_done  (est_frame_done),
    .ren_w64         (ren_w64),
    .ren_h8          (ren_h8),
    .ren_field_valid (ren_field_valid),
    .ren_pair        (ren_pair),
    .ren_slant       (ren_slant),
    .ren_frame_done  (ren_frame_done),
    .fw_req          (fw_req),
    .fw_bank         (fw_bank),
    .fw_addr         (fw_addr),
    .fw_data         (fw_data),
    .fw_gnt          (fw_gnt),
    .vf_req          (vf_req),
    .vf_bank         (vf_bank),
    .vf_addr         (vf_addr),
    .vf_gnt          (vf_gnt),
    .vf_rdata        (vf_rdata),
    .vf_rvalid       (vf_rvalid),
    .tp_lr_req       (tp_lr_req),
    .tp_lr_bank      (tp_lr_bank),
    .tp_lr_addr      (tp_lr_addr),
    .tp_lr_gnt       (tp_lr_gnt),
    .tp_lr_rdata     (tp_lr_rdata),
    .tp_lr_rvalid    (tp_lr_rvalid),
    .tp_rl_req       (tp_rl_req),
    .tp_rl_bank      (tp_rl_bank),
    .tp_rl_addr      (tp_rl_addr),
    .tp_rl_gnt       (tp_rl_gnt),
    .tp_rl_rdata     (tp_rl_rdata),
    .tp_rl_rvalid    (tp_rl_rvalid),
    .tp_w64          (tp_w64),
    .tp_h8           (tp_h8),
    .est_frame_count (est_frame_count),
    .ren_frame_count (ren_frame_count),
    .field_valid     (field_valid),
    .latest_pair     (latest_pair),
    .est_busy        (est_busy),
    .ren_busy        (ren_busy),
    .debug_entry     (debug_entry)
  );

  // ROW WRITER AND ROW BANKS
  logic [11:0]              lines_done;
  logic [10:0]              rows_complete;
  logic [1:0][3:0]          wr_req;
  logic [1:0][3:0][7:0]     wr_addr;
  logic [1:0][3:0][119:0]   wr_data;
  logic [1:0][3:0]          wr_gnt;

  // RENDER STREAM RELAYS
  // The render streams enter at the west edge and the row writer sits in the
  // lane channel, about 360 um east, too far for a ready that turns around in
  // one cycle.
  for (genvar side = 0; side < 2; side++) begin : g_ren_relay
    mvi_stream_relay #(
      .WIDTH (72),
      .DEPTH (4)
    ) u_relay (
      .clk       (core_clk),
      .rst       (rst_core),
      .in_valid  (ren_near_valid[side]),
      .in_ready  (ren_near_ready[side]),
      .in_data   ({ren_near_row[side], ren_near_row_last[side], ren_near_data[side]}),
      .out_valid (ren_px_valid[side]),
      .out_ready (ren_px_ready[side]),
      .out_data  ({ren_px_row[side], ren_px_row_last[side], ren_px_data[side]})
    );
  end

  mvi_row_writer u_row_writer (
    .clk             (core_clk),
    .rst             (rst_core),
    .ren_frame_go    (ren_frame_go),
    .ren_w64         (ren_w64),
    .lines_done      (lines_done),
    .px_valid        (ren_px_valid),
    .px_ready        (ren_px_ready),
    .px_data         (ren_px_data),
    .px_row_last     (ren_px_row_last),
    .px_row          (ren_px_row),
    .wr_req          (wr_req),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_gnt          (wr_gnt),
    .rows_complete   (rows_complete)
  );

  // Lane ports are per lane, the crossbar's per side and lane.
  logic [1:0][LANES-1:0]            rd_req;
  logic [1:0][LANES-1:0][1:0]       rd_bank;
  logic [1:0][LANES-1:0][7:0]       rd_addr;
  logic [1:0][LANES-1:0][1:0]       rd_tag;
  logic [1:0][LANES-1:0]            rd_gnt;
  logic [1:0][3:0][LANES-1:0][3:0]  ret_slot;
  logic [1:0][3:0][LANES-1:0][3:0] ret_fill;
  logic [1:0][3:0][119:0]           ret_data;

  mvi_row_crossbar u_row_crossbar (
    .clk       (core_clk),
    .rst       (rst_core),
    .rd_req    (rd_req),
    .rd_bank   (rd_bank),
    .rd_addr   (rd_addr),
    .rd_tag    (rd_tag),
    .rd_gnt    (rd_gnt),
    .ret_slot  (ret_slot),
    .ret_fill  (ret_fill),
    .ret_data  (ret_data),
    .wr_req    (wr_req),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_gnt    (wr_gnt)
  );

  // VECTOR FETCH
  logic [LANES-1:0]       vec_valid;
  logic [LANES-1:0][7:0]  vec_dl;
  logic [LANES-1:0]       vec_occ_l;
  logic [LANES-1:0]       vec_occ_r;
  logic [LANES-1:0]       vec_take;

  mvi_vector_fetch u_vector_fetch (
    .clk             (core_clk),
    .rst             (rst_core),
    .ren_frame_go    (ren_frame_go),
    .ren_w64         (ren_w64),
    .ren_h8          (ren_h8),
    .ren_field_valid (ren_field_valid),
    .vf_req          (vf_req),
    .vf_bank         (vf_bank),
    .vf_addr         (vf_addr),
    .vf_gnt          (vf_gnt),
    .vf_rdata        (vf_rdata),
    .vf_rvalid       (vf_rvalid),
    .vec_valid       (vec_valid),
    .vec_dl          (vec_dl),
    .vec_occ_l       (vec_occ_l),
    .vec_occ_r       (vec_occ_r),
    .vec_take        (vec_take)
  );

  // LANES
  logic [LANES-1:0]       sub_valid;
  logic [LANES-1:0][9:0]  sub_data;
  logic                   sub_credit;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [1:0]             lane_rd_req;
    logic [1:0][1:0]        lane_rd_bank;
    logic [1:0][7:0]        lane_rd_addr;
    logic [1:0][1:0]        lane_rd_tag;
    logic [1:0][3:0][3:0]   lane_ret_slot;
    logic [1:0][3:0][3:0]  lane_ret_fill;

    for (genvar side = 0; side < 2; side++) begin : g_side
      assign rd_req[side][k] = lane_rd_req[side];
      assign rd_bank[side][k] = lane_rd_bank[side];
      assign rd_addr[side][k] = lane_rd_addr[side];
      assign rd_tag[side][k] = lane_rd_tag[side];
      for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        assign lane_ret_slot[side][bank] = ret_slot[side][bank][k];
        assign lane_ret_fill[side][bank] = ret_fill[side][bank][k];
      end
    end

    mvi_lane #(
      .LANE (k)
    ) u_lane (
      .clk             (core_clk),
      .rst             (rst_core),
      .scan_en         (scan_en),
      .ren_frame_go    (ren_frame_go),
      .ren_w64         (ren_w64),
      .ren_h8          (ren_h8),
      .ren_slant       (ren_slant),
      .rows_complete   (rows_complete),
      .vec_valid       (vec_valid[k]),
      .vec_dl          (vec_dl[k]),
      .vec_occ_l       (vec_occ_l[k]),
      .vec_occ_r       (vec_occ_r[k]),
      .vec_take        (vec_take[k]),
      .rd_req          (lane_rd_req),
      .rd_bank         (lane_rd_bank),
      .rd_addr         (lane_rd_addr),
      .rd_tag          (lane_rd_tag),
      .rd_gnt          ({rd_gnt[1][k], rd_gnt[0][k]}),
      .ret_slot        (lane_ret_slot),
      .ret_fill        (lane_ret_fill),
      .ret_data        (ret_data),
      .sub_valid       (sub_valid[k]),
      .sub_data        (sub_data[k]),
      .sub_credit      (sub_credit)
    );
  end

  // PANEL OUTPUT
  mvi_panel_out u_panel_out (
    .clk             (core_clk),
    .rst             (rst_core),
    .ren_frame_go    (ren_frame_go),
    .ren_w64         (ren_w64),
    .ren_h8          (ren_h8),
    .sub_valid       (sub_valid),
    .sub_data        (sub_data),
    .sub_credit      (sub_credit),
    .pnl_tvalid      (pnl_tvalid),
    .pnl_tready      (pnl_tready),
    .pnl_tdata       (pnl_tdata),
    .pnl_tlast       (pnl_tlast),
    .pnl_tuser       (pnl_tuser),
    .lines_done      (lines_done),
    .ren_frame_done  (ren_frame_done)
  );

  // SCAN
  // The chains are stitched after placement, which drives these ports.
  assign scan_out = '0;

endmodule
