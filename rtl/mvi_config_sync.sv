// Configuration crossing into core_clk and status snapshot crossing back to cfg_clk.
module mvi_config_sync (
  // CLOCKS AND RESETS
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        core_rst_in_cfg,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        cfg_rst_in_core,

  // REGISTER FILE SIDE (cfg_clk)
  input  logic        ctrl_run,
  input  logic [2:0]  ctrl_slant,
  input  logic [4:0]  size_w64,
  input  logic [7:0]  size_h8,
  input  logic [5:0]  cons_thr,
  input  logic [11:0] amb_thr,
  input  logic [15:0] pair_wait,
  input  logic [16:0] debug_addr,
  output logic        snap_valid,
  output logic [17:0] snap_errors,
  output logic [31:0] snap_frame_count,
  output logic [5:0]  snap_field_state,
  output logic [18:0] snap_debug_data,

  // CONFIGURATION IN THE CORE
  output logic        cfg_valid,
  output logic        cfg_run,
  output logic [2:0]  cfg_slant,
  output logic [4:0]  cfg_w64,
  output logic [7:0]  cfg_h8,
  output logic [5:0]  cfg_cons_thr,
  output logic [11:0] cfg_amb_thr,
  output logic [15:0] cfg_pair_wait,
  output logic [16:0] cfg_debug_addr,

  // STATUS FROM THE CORE
  input  logic [17:0] error_event,
  input  logic [15:0] est_frame_count,
  input  logic [15:0] ren_frame_count,
  input  logic [1:0]  field_valid,
  input  logic        latest_pair,
  input  logic        est_busy,
  input  logic        ren_busy,
  input  logic        ren_pair,
  input  logic [18:0] debug_entry
);

  localparam int CONFIG_W = 68;
  localparam int STATUS_W = 18 + 32 + 6 + 19;

  // Both ends of both crossings stay idle for a while after either reset, so
  // that the synchronizers have flushed the other side's levels from before it.
  logic       cfg_side_rst;
  logic       core_side_rst;
  logic [1:0] cfg_settle;
  logic [3:0] core_settle;
  logic       cfg_ready;
  logic       core_ready;

  assign cfg_side_rst = cfg_rst | core_rst_in_cfg;
  assign core_side_rst = core_rst | cfg_rst_in_core;
  assign cfg_ready = &cfg_settle;
  assign core_ready = &core_settle;

  always_ff @(posedge cfg_clk) begin
    if (cfg_side_rst) begin
      cfg_settle <= '0;
    end else if (~cfg_ready) begin
      cfg_settle <= cfg_settle + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_side_rst) begin
      core_settle <= '0;
    end else if (~core_ready) begin
      core_settle <= core_settle + 4'd1;
    end
  end

  // CONFIGURATION, CFG_CLK SIDE
  // A change while a handshake runs is caught by the compare once it ends.
  logic [CONFIG_W-1:0] config_now;
  logic [CONFIG_W-1:0] config_held;
  logic                config_req;
  logic                config_ack_sync;
  logic                config_pending;
  logic                config_start;

  assign config_now = {ctrl_run, ctrl_slant, size_w64, size_h8, cons_thr, amb_thr, pair_wait, debug_addr};

  assign config_start = cfg_ready & ~config_req & ~config_ack_sync & (config_pending | (config_now != config_held));

  always_ff @(posedge cfg_clk) begin
    if (cfg_side_rst) begin
      config_req <= 1'b0;
      config_pending <= 1'b1;
    end else if (config_start) begin
      config_req <= 1'b1;
      config_pending <= 1'b0;
    end else if (config_ack_sync) begin
      config_req <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (config_start) begin
      config_held <= config_now;
    end
  end

  // CONFIGURATION, CORE_CLK SIDE
  logic config_req_sync;
  logic config_ack;
  logic capture;

  mvi_sync u_sync_config_req (
    .clk      (core_clk),
    .async_in (config_req),
    .sync_out (config_req_sync)
  );

  mvi_sync u_sync_config_ack (
    .clk      (cfg_clk),
    .async_in (config_ack),
    .sync_out (config_ack_sync)
  );

  assign capture = core_ready & config_req_sync & ~config_ack;

  always_ff @(posedge core_clk) begin
    if (core_side_rst) begin
      config_ack <= 1'b0;
    end else if (capture) begin
      config_ack <= 1'b1;
    end else if (~config_req_sync) begin
      config_ack <= 1'b0;
    end
  end

  // A configuration reset alone leaves the captured values, so the core keeps
  // running until the defaults arrive.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_valid <= 1'b0;
      {cfg_run, cfg_slant, cfg_w64, cfg_h8, cfg_cons_thr, cfg_amb_thr, cfg_pair_wait, cfg_debug_addr} <= '0;
    end else if (capture) begin
      cfg_valid <= 1'b1;
      {cfg_run, cfg_slant, cfg_w64, cfg_h8, cfg_cons_thr, cfg_amb_thr, cfg_pair_wait, cfg_debug_addr} <= config_held;
    end
  end

  // STATUS, CORE_CLK SIDE
  // Error events wait in collected_errors until a snapshot takes them, and a
  // snapshot lost to a configuration reset gives its errors back.
  logic                status_req;
  logic                status_ack_sync;
  logic                status_start;
  logic [17:0]         collected_errors;
  logic [STATUS_W-1:0] status_held;

  assign status_start = core_ready & ~status_req & ~status_ack_sync;

  always_ff @(posedge core_clk) begin
    if (core_side_rst) begin
      status_req <= 1'b0;
    end else if (status_start) begin
      status_req <= 1'b1;
    end else if (status_ack_sync) begin
      status_req <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      collected_errors <= '0;
    end else if (cfg_rst_in_core & status_req) begin
      collected_errors <= collected_errors | error_event | status_held[STATUS_W-1 -: 18];
    end else if (status_start) begin
      collected_errors <= '0;
    end else begin
      collected_errors <= collected_errors | error_event;
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_start) begin
      status_held <= {collected_errors | error_event, ren_frame_count, est_frame_count,
                      ren_pair, ren_busy, est_busy, latest_pair, field_valid, debug_entry};
    end
  end

  // STATUS, CFG_CLK SIDE
  logic status_req_sync;
  logic status_ack;

  mvi_sync u_sync_status_req (
    .clk      (cfg_clk),
    .async_in (status_req),
    .sync_out (status_req_sync)
  );

  mvi_sync u_sync_status_ack (
    .clk      (core_clk),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

  assign snap_valid = cfg_ready & status_req_sync & ~status_ack;
  assign {snap_errors, snap_frame_count, snap_field_state, snap_debug_data} = status_held;

  always_ff @(posedge cfg_clk) begin
    if (cfg_side_rst) begin
      status_ack <= 1'b0;
    end else if (snap_valid) begin
      status_ack <= 1'b1;
    end else if (~status_req_sync) begin
      status_ack <= 1'b0;
    end
  end

  // RULES
  // The held buses change only while their request is down.
  config_held_stable : assert property (@(posedge cfg_clk) disable iff (cfg_side_rst !== 1'b0)
                                        config_req |=> $stable(config_held));
  status_held_stable : assert property (@(posedge core_clk) disable iff (core_side_rst !== 1'b0)
                                        status_req |=> $stable(status_held));

endmodule
