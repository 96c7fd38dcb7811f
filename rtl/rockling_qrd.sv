// Rockling-QRD top: eight rotation tiles over their banks, with ingest, score, sequencer and registers.
module rockling_qrd
  import qrd_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     fab_clk,
  input  logic                     fab_rst_n,

  // INGEST STREAM
  input  logic [INGEST_WIDTH-1:0]  s_axis_tdata,
  input  logic                     s_axis_tvalid,
  input  logic                     s_axis_tlast,
  output logic                     s_axis_tready,

  // RESULT STREAM
  output logic [RESULT_WIDTH-1:0]  m_axis_tdata,
  output logic                     m_axis_tvalid,
  output logic                     m_axis_tlast,
  input  logic                     m_axis_tready,

  // AHB-LITE
  input  logic                     ahb_hsel,
  input  logic [7:0]               ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic [31:0]              ahb_hrdata,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,
  output logic                     irq,

  // SCAN
  input  logic                     scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_reset_n;
  logic fab_reset_n;
  logic tile0_rst_n;   // one pipeline flop beside u_tile0
  logic tile1_rst_n;   // one pipeline flop beside u_tile1
  logic tile2_rst_n;   // one pipeline flop beside u_tile2
  logic tile3_rst_n;   // one pipeline flop beside u_tile3
  logic tile4_rst_n;   // one pipeline flop beside u_tile4
  logic tile5_rst_n;   // one pipeline flop beside u_tile5
  logic tile6_rst_n;   // one pipeline flop beside u_tile6
  logic tile7_rst_n;   // one pipeline flop beside u_tile7

  qrd_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  qrd_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .rst_n_out (fab_reset_n)
  );

  // One reset flop per tile, placed beside it. The keep attribute stops
  // synthesis from merging the eight copies into one flop.

  (* keep *)
  always_ff @(posedge core_clk) begin
    tile0_rst_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    tile1_rst_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    tile2_rst_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    tile3_rst_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    tile4_rst_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    tile5_rst_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    tile6_rst_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    tile7_rst_n <= core_reset_n;
  end

  // CROSSINGS
  logic                      config_req;
  logic                      config_ack;
  logic                      fab_config_enable;
  logic [3:0]                fab_config_users;
  logic                      config_valid;
  logic                      config_enable;
  logic [3:0]                config_users;
  logic                      event_req;
  logic                      event_ack;
  logic                      event_done;
  logic                      event_error;
  logic [MAX_USERS-1:0][5:0] event_selected;
  logic [MAX_USERS-1:0][5:0] done_selected;

  qrd_ahb_regs u_ahb_regs (
    .clk            (fab_clk),
    .rst_n          (fab_reset_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .core_rst_n     (core_reset_n),
    .config_req     (config_req),
    .config_enable  (fab_config_enable),
    .config_users   (fab_config_users),
    .config_ack     (config_ack),
    .event_req      (event_req),
    .event_done     (event_done),
    .event_error    (event_error),
    .event_selected (event_selected),
    .event_ack      (event_ack)
  );

  logic done_event;
  logic packet_error;

  qrd_core_crossing u_core_crossing (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .fab_rst_n        (fab_reset_n),
    .config_req       (config_req),
    .config_enable_in (fab_config_enable),
    .config_users_in  (fab_config_users),
    .config_ack       (config_ack),
    .config_valid     (config_valid),
    .config_enable    (config_enable),
    .config_users     (config_users),
    .done_event       (done_event),
    .error_event      (packet_error),
    .done_selected    (done_selected),
    .event_req        (event_req),
    .event_done       (event_done),
    .event_error      (event_error),
    .event_selected   (event_selected),
    .event_ack        (event_ack)
  );

  // INGEST
  logic                                  busy;
  logic                                  packet_end;
  logic                                  load_done;
  logic [3:0]                            load_users;
  logic                                  weight_valid;
  logic [1:0]                            weight_beat;
  logic [INGEST_WIDTH-1:0]               weight_data;
  logic                                  norm_valid;
  logic [4:0]                            norm_index;
  logic [NORM_WIDTH-1:0]                 norm_value;
  logic [TILES-1:0]                      ingest_wen;
  logic [TILES-1:0][BANK_ADDR_WIDTH-1:0] ingest_waddr;
  logic [TILES-1:0][BANK_DATA_WIDTH-1:0] ingest_wdata;
  logic [TILES-1:0][BANK_DATA_WIDTH-1:0] ingest_wmask;

  qrd_ingest u_ingest (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .check_enable  (core_rst_n),
    .bank_rst_n    ({tile7_rst_n, tile6_rst_n, tile5_rst_n, tile4_rst_n, tile3_rst_n, tile2_rst_n, tile1_rst_n, tile0_rst_n}),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .config_valid  (config_valid),
    .config_enable (config_enable),
    .config_users  (config_users),
    .busy          (busy),
    .packet_end    (packet_end),
    .packet_error  (packet_error),
    .load_done     (load_done),
    .load_users    (load_users),
    .weight_valid  (weight_valid),
    .weight_beat   (weight_beat),
    .weight_data   (weight_data),
    .norm_valid    (norm_valid),
    .norm_index    (norm_index),
    .norm_value    (norm_value),
    .bank_wen      (ingest_wen),
    .bank_waddr    (ingest_waddr),
    .bank_wdata    (ingest_wdata),
    .bank_wmask    (ingest_wmask)
  );

  // SCORE ENGINE
  logic                    clear_selected;
  logic                    argmax_start;
  logic                    argmax_done;
  logic [4:0]              argmax_index;
  logic                    update_valid;
  logic [4:0]              update_index;
  logic [2*BANK_WIDTH-1:0] update_entry;
  logic                    update_idle;

  qrd_score u_score (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .weight_valid   (weight_valid),
    .weight_beat    (weight_beat),
    .weight_data    (weight_data),
    .norm_valid     (norm_valid),
    .norm_index     (norm_index),
    .norm_value     (norm_value),
    .update_valid   (update_valid),
    .update_index   (update_index),
    .update_entry   (update_entry),
    .update_idle    (update_idle),
    .clear_selected (clear_selected),
    .argmax_start   (argmax_start),
    .argmax_done    (argmax_done),
    .argmax_index   (argmax_index)
  );

  // SEQUENCER
  logic                         launch_cmd_valid;
  logic                         launch_cmd_start;
  logic [4:0]                   launch_cmd_pivot;
  logic [2:0]                   launch_cmd_skip;
  logic                         return_valid;
  logic [2*ROTATOR_WIDTH-1:0]   return_data;
  logic                         top0_wen;
  logic [BANK_ADDR_WIDTH-1:0]   top0_waddr;
  logic [BANK_DATA_WIDTH-1:0]   top0_wdata;
  logic [BANK_DATA_WIDTH-1:0]   top0_wmask;
  logic                         result_start;
  logic [3:0]                   result_users;
  logic [MAX_USERS-1:0][4:0]    result_pivots;
  logic                         result_done;

  qrd_sequencer u_sequencer (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .check_enable   (core_rst_n),
    .scan_en        (scan_en),
    .packet_end     (packet_end),
    .load_done      (load_done),
    .load_users     (load_users),
    .busy           (busy),
    .clear_selected (clear_selected),
    .argmax_start   (argmax_start),
    .argmax_done    (argmax_done),
    .argmax_index   (argmax_index),
    .update_valid   (update_valid),
    .update_index   (update_index),
    .update_entry   (update_entry),
    .update_idle    (update_idle),
    .cmd_valid      (launch_cmd_valid),
    .cmd_start      (launch_cmd_start),
    .cmd_pivot      (launch_cmd_pivot),
    .cmd_skip       (launch_cmd_skip),
    .return_valid   (return_valid),
    .return_data    (return_data),
    .ingest_wen     (ingest_wen[0]),
    .ingest_waddr   (ingest_waddr[0]),
    .ingest_wdata   (ingest_wdata[0]),
    .ingest_wmask   (ingest_wmask[0]),
    .bank_wen       (top0_wen),
    .bank_waddr     (top0_waddr),
    .bank_wdata     (top0_wdata),
    .bank_wmask     (top0_wmask),
    .result_start   (result_start),
    .result_users   (result_users),
    .result_pivots  (result_pivots),
    .result_done    (result_done),
    .done_event     (done_event)
  );

  always_comb begin
    for (int m = 0; m < MAX_USERS; m++) begin
      done_selected[m] = {4'(m) < result_users, result_pivots[m]};
    end
  end

  // RESULT
  logic                       result_ren;
  logic [BANK_ADDR_WIDTH-1:0] result_raddr;
  logic [BANK_DATA_WIDTH-1:0]   bank0_rdata;
  logic [BANK_DATA_WIDTH-1:0]   bank1_rdata;
  logic [BANK_DATA_WIDTH-1:0]   bank2_rdata;
  logic [BANK_DATA_WIDTH-1:0]   bank3_rdata;
  logic [BANK_DATA_WIDTH-1:0]   bank4_rdata;
  logic [BANK_DATA_WIDTH-1:0]   bank5_rdata;
  logic [BANK_DATA_WIDTH-1:0]   bank6_rdata;
  logic [BANK_DATA_WIDTH-1:0]   bank7_rdata;

  qrd_result u_result (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .check_enable  (core_rst_n),
    .scan_en       (scan_en),
    .start         (result_start),
    .users         (result_users),
    .pivots        (result_pivots),
    .done          (result_done),
    .bank_ren      (result_ren),
    .bank_raddr    (result_raddr),
    .bank_rdata    (bank0_rdata),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // TILE CHAIN
  // Link t joins u_tile<t> to u_tile<t+1> pin to pin, with no logic between.
  // u_tile0 takes its command from the sequencer's launch flops and has no
  // r or y from the west.
  logic                       chain0_cmd_valid;
  logic                       chain0_cmd_start;
  logic [4:0]                 chain0_cmd_pivot;
  logic [2:0]                 chain0_cmd_skip;
  logic                       chain0_r_valid;
  logic [ROTATOR_WIDTH-1:0]   chain0_r;
  logic                       chain0_y_valid;
  logic [2*ROTATOR_WIDTH-1:0] chain0_y;

  logic                       chain1_cmd_valid;
  logic                       chain1_cmd_start;
  logic [4:0]                 chain1_cmd_pivot;
  logic [2:0]                 chain1_cmd_skip;
  logic                       chain1_r_valid;
  logic [ROTATOR_WIDTH-1:0]   chain1_r;
  logic                       chain1_y_valid;
  logic [2*ROTATOR_WIDTH-1:0] chain1_y;

  logic                       chain2_cmd_valid;
  logic                       chain2_cmd_start;
  logic [4:0]                 chain2_cmd_pivot;
  logic [2:0]                 chain2_cmd_skip;
  logic                       chain2_r_valid;
  logic [ROTATOR_WIDTH-1:0]   chain2_r;
  logic                       chain2_y_valid;
  logic [2*ROTATOR_WIDTH-1:0] chain2_y;

  logic                       chain3_cmd_valid;
  logic                       chain3_cmd_start;
  logic [4:0]                 chain3_cmd_pivot;
  logic [2:0]                 chain3_cmd_skip;
  logic                       chain3_r_valid;
  logic [ROTATOR_WIDTH-1:0]   chain3_r;
  logic                       chain3_y_valid;
  logic [2*ROTATOR_WIDTH-1:0] chain3_y;

  logic                       chain4_cmd_valid;
  logic                       chain4_cmd_start;
  logic [4:0]                 chain4_cmd_pivot;
  logic [2:0]                 chain4_cmd_skip;
  logic                       chain4_r_valid;
  logic [ROTATOR_WIDTH-1:0]   chain4_r;
  logic                       chain4_y_valid;
  logic [2*ROTATOR_WIDTH-1:0] chain4_y;

  logic                       chain5_cmd_valid;
  logic                       chain5_cmd_start;
  logic [4:0]                 chain5_cmd_pivot;
  logic [2:0]                 chain5_cmd_skip;
  logic                       chain5_r_valid;
  logic [ROTATOR_WIDTH-1:0]   chain5_r;
  logic                       chain5_y_valid;
  logic [2*ROTATOR_WIDTH-1:0] chain5_y;

  logic                       chain6_cmd_valid;
  logic                       chain6_cmd_start;
  logic [4:0]                 chain6_cmd_pivot;
  logic [2:0]                 chain6_cmd_skip;
  logic                       chain6_r_valid;
  logic [ROTATOR_WIDTH-1:0]   chain6_r;
  logic                       chain6_y_valid;
  logic [2*ROTATOR_WIDTH-1:0] chain6_y;

  logic                       return0_valid;
  logic [2*ROTATOR_WIDTH-1:0] return0_data;
  logic                       return1_valid;
  logic [2*ROTATOR_WIDTH-1:0] return1_data;
  logic                       return2_valid;
  logic [2*ROTATOR_WIDTH-1:0] return2_data;
  logic                       return3_valid;
  logic [2*ROTATOR_WIDTH-1:0] return3_data;
  logic                       return4_valid;
  logic [2*ROTATOR_WIDTH-1:0] return4_data;
  logic                       return5_valid;
  logic [2*ROTATOR_WIDTH-1:0] return5_data;
  logic                       return6_valid;
  logic [2*ROTATOR_WIDTH-1:0] return6_data;
  logic                       return7_valid;
  logic [2*ROTATOR_WIDTH-1:0] return7_data;
  logic                       turnaround_valid;
  logic [2*ROTATOR_WIDTH-1:0] turnaround_data;
  logic                       chain7_y_valid;
  logic [2*ROTATOR_WIDTH-1:0] chain7_y;

  // East turnaround: the pivot row after row 63 goes back into u_tile7.
  always_ff @(posedge core_clk) begin
    if (!tile7_rst_n) begin
      turnaround_valid <= 1'b0;
    end else begin
      turnaround_valid <= chain7_y_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    turnaround_data <= chain7_y;
  end

  assign return_valid = return0_valid;
  assign return_data = return0_data;

  logic                       tile0_ren;
  logic [BANK_ADDR_WIDTH-1:0] tile0_raddr;
  logic                       tile0_wen;
  logic [BANK_ADDR_WIDTH-1:0] tile0_waddr;
  logic [BANK_DATA_WIDTH-1:0] tile0_wdata;
  logic                       tile1_ren;
  logic [BANK_ADDR_WIDTH-1:0] tile1_raddr;
  logic                       tile1_wen;
  logic [BANK_ADDR_WIDTH-1:0] tile1_waddr;
  logic [BANK_DATA_WIDTH-1:0] tile1_wdata;
  logic                       tile2_ren;
  logic [BANK_ADDR_WIDTH-1:0] tile2_raddr;
  logic                       tile2_wen;
  logic [BANK_ADDR_WIDTH-1:0] tile2_waddr;
  logic [BANK_DATA_WIDTH-1:0] tile2_wdata;
  logic                       tile3_ren;
  logic [BANK_ADDR_WIDTH-1:0] tile3_raddr;
  logic                       tile3_wen;
  logic [BANK_ADDR_WIDTH-1:0] tile3_waddr;
  logic [BANK_DATA_WIDTH-1:0] tile3_wdata;
  logic                       tile4_ren;
  logic [BANK_ADDR_WIDTH-1:0] tile4_raddr;
  logic                       tile4_wen;
  logic [BANK_ADDR_WIDTH-1:0] tile4_waddr;
  logic [BANK_DATA_WIDTH-1:0] tile4_wdata;
  logic                       tile5_ren;
  logic [BANK_ADDR_WIDTH-1:0] tile5_raddr;
  logic                       tile5_wen;
  logic [BANK_ADDR_WIDTH-1:0] tile5_waddr;
  logic [BANK_DATA_WIDTH-1:0] tile5_wdata;
  logic                       tile6_ren;
  logic [BANK_ADDR_WIDTH-1:0] tile6_raddr;
  logic                       tile6_wen;
  logic [BANK_ADDR_WIDTH-1:0] tile6_waddr;
  logic [BANK_DATA_WIDTH-1:0] tile6_wdata;
  logic                       tile7_ren;
  logic [BANK_ADDR_WIDTH-1:0] tile7_raddr;
  logic                       tile7_wen;
  logic [BANK_ADDR_WIDTH-1:0] tile7_waddr;
  logic [BANK_DATA_WIDTH-1:0] tile7_wdata;

  qrd_tile u_tile0 (
    .core_clk            (core_clk),
    .core_rst_n          (tile0_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[1:0]),
    .scan_out            (scan_out[1:0]),
    .chain_in_cmd_valid  (launch_cmd_valid),
    .chain_in_cmd_start  (launch_cmd_start),
    .chain_in_cmd_pivot  (launch_cmd_pivot),
    .chain_in_cmd_skip   (launch_cmd_skip),
    .chain_in_r_valid    (1'b0),
    .chain_in_r          ('0),
    .chain_in_y_valid    (1'b0),
    .chain_in_y          ('0),
    .chain_out_cmd_valid (chain0_cmd_valid),
    .chain_out_cmd_start (chain0_cmd_start),
    .chain_out_cmd_pivot (chain0_cmd_pivot),
    .chain_out_cmd_skip  (chain0_cmd_skip),
    .chain_out_r_valid   (chain0_r_valid),
    .chain_out_r         (chain0_r),
    .chain_out_y_valid   (chain0_y_valid),
    .chain_out_y         (chain0_y),
    .return_in_valid     (return1_valid),
    .return_in_data      (return1_data),
    .return_out_valid    (return0_valid),
    .return_out_data     (return0_data),
    .bank_ren            (tile0_ren),
    .bank_raddr          (tile0_raddr),
    .bank_rdata          (bank0_rdata),
    .bank_wen            (tile0_wen),
    .bank_waddr          (tile0_waddr),
    .bank_wdata          (tile0_wdata)
  );

  qrd_tile u_tile1 (
    .core_clk            (core_clk),
    .core_rst_n          (tile1_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:2]),
    .scan_out            (scan_out[3:2]),
    .chain_in_cmd_valid  (chain0_cmd_valid),
    .chain_in_cmd_start  (chain0_cmd_start),
    .chain_in_cmd_pivot  (chain0_cmd_pivot),
    .chain_in_cmd_skip   (chain0_cmd_skip),
    .chain_in_r_valid    (chain0_r_valid),
    .chain_in_r          (chain0_r),
    .chain_in_y_valid    (chain0_y_valid),
    .chain_in_y          (chain0_y),
    .chain_out_cmd_valid (chain1_cmd_valid),
    .chain_out_cmd_start (chain1_cmd_start),
    .chain_out_cmd_pivot (chain1_cmd_pivot),
    .chain_out_cmd_skip  (chain1_cmd_skip),
    .chain_out_r_valid   (chain1_r_valid),
    .chain_out_r         (chain1_r),
    .chain_out_y_valid   (chain1_y_valid),
    .chain_out_y         (chain1_y),
    .return_in_valid     (return2_valid),
    .return_in_data      (return2_data),
    .return_out_valid    (return1_valid),
    .return_out_data     (return1_data),
    .bank_ren            (tile1_ren),
    .bank_raddr          (tile1_raddr),
    .bank_rdata          (bank1_rdata),
    .bank_wen            (tile1_wen),
    .bank_waddr          (tile1_waddr),
    .bank_wdata          (tile1_wdata)
  );

  qrd_tile u_tile2 (
    .core_clk            (core_clk),
    .core_rst_n          (tile2_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[5:4]),
    .scan_out            (scan_out[5:4]),
    .chain_in_cmd_valid  (chain1_cmd_valid),
    .chain_in_cmd_start  (chain1_cmd_start),
    .chain_in_cmd_pivot  (chain1_cmd_pivot),
    .chain_in_cmd_skip   (chain1_cmd_skip),
    .chain_in_r_valid    (chain1_r_valid),
    .chain_in_r          (chain1_r),
    .chain_in_y_valid    (chain1_y_valid),
    .chain_in_y          (chain1_y),
    .chain_out_cmd_valid (chain2_cmd_valid),
    .chain_out_cmd_start (chain2_cmd_start),
    .chain_out_cmd_pivot (chain2_cmd_pivot),
    .chain_out_cmd_skip  (chain2_cmd_skip),
    .chain_out_r_valid   (chain2_r_valid),
    .chain_out_r         (chain2_r),
    .chain_out_y_valid   (chain2_y_valid),
    .chain_out_y         (chain2_y),
    .return_in_valid     (return3_valid),
    .return_in_data      (return3_data),
    .return_out_valid    (return2_valid),
    .return_out_data     (return2_data),
    .bank_ren            (tile2_ren),
    .bank_raddr          (tile2_raddr),
    .bank_rdata          (bank2_rdata),
    .bank_wen            (tile2_wen),
    .bank_waddr          (tile2_waddr),
    .bank_wdata          (tile2_wdata)
  );

  qrd_tile u_tile3 (
    .core_clk            (core_clk),
    .core_rst_n          (tile3_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:6]),
    .scan_out            (scan_out[7:6]),
    .chain_in_cmd_valid  (chain2_cmd_valid),
    .chain_in_cmd_start  (chain2_cmd_start),
    .chain_in_cmd_pivot  (chain2_cmd_pivot),
    .chain_in_cmd_skip   (chain2_cmd_skip),
    .chain_in_r_valid    (chain2_r_valid),
    .chain_in_r          (chain2_r),
    .chain_in_y_valid    (chain2_y_valid),
    .chain_in_y          (chain2_y),
    .chain_out_cmd_valid (chain3_cmd_valid),
    .chain_out_cmd_start (chain3_cmd_start),
    .chain_out_cmd_pivot (chain3_cmd_pivot),
    .chain_out_cmd_skip  (chain3_cmd_skip),
    .chain_out_r_valid   (chain3_r_valid),
    .chain_out_r         (chain3_r),
    .chain_out_y_valid   (chain3_y_valid),
    .chain_out_y         (chain3_y),
    .return_in_valid     (return4_valid),
    .return_in_data      (return4_data),
    .return_out_valid    (return3_valid),
    .return_out_data     (return3_data),
    .bank_ren            (tile3_ren),
    .bank_raddr          (tile3_raddr),
    .bank_rdata          (bank3_rdata),
    .bank_wen            (tile3_wen),
    .bank_waddr          (tile3_waddr),
    .bank_wdata          (tile3_wdata)
  );

  qrd_tile u_tile4 (
    .core_clk            (core_clk),
    .core_rst_n          (tile4_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[9:8]),
    .scan_out            (scan_out[9:8]),
    .chain_in_cmd_valid  (chain3_cmd_valid),
    .chain_in_cmd_start  (chain3_cmd_start),
    .chain_in_cmd_pivot  (chain3_cmd_pivot),
    .chain_in_cmd_skip   (chain3_cmd_skip),
    .chain_in_r_valid    (chain3_r_valid),
    .chain_in_r          (chain3_r),
    .chain_in_y_valid    (chain3_y_valid),
    .chain_in_y          (chain3_y),
    .chain_out_cmd_valid (chain4_cmd_valid),
    .chain_out_cmd_start (chain4_cmd_start),
    .chain_out_cmd_pivot (chain4_cmd_pivot),
    .chain_out_cmd_skip  (chain4_cmd_skip),
    .chain_out_r_valid   (chain4_r_valid),
    .chain_out_r         (chain4_r),
    .chain_out_y_valid   (chain4_y_valid),
    .chain_out_y         (chain4_y),
    .return_in_valid     (return5_valid),
    .return_in_data      (return5_data),
    .return_out_valid    (return4_valid),
    .return_out_data     (return4_data),
    .bank_ren            (tile4_ren),
    .bank_raddr          (tile4_raddr),
    .bank_rdata          (bank4_rdata),
    .bank_wen            (tile4_wen),
    .bank_waddr          (tile4_waddr),
    .bank_wdata          (tile4_wdata)
  );

  qrd_tile u_tile5 (
    .core_clk            (core_clk),
    .core_rst_n          (tile5_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:10]),
    .scan_out            (scan_out[11:10]),
    .chain_in_cmd_valid  (chain4_cmd_valid),
    .chain_in_cmd_start  (chain4_cmd_start),
    .chain_in_cmd_pivot  (chain4_cmd_pivot),
    .chain_in_cmd_skip   (chain4_cmd_skip),
    .chain_in_r_valid    (chain4_r_valid),
    .chain_in_r          (chain4_r),
    .chain_in_y_valid    (chain4_y_valid),
    .chain_in_y          (chain4_y),
    .chain_out_cmd_valid (chain5_cmd_valid),
    .chain_out_cmd_start (chain5_cmd_start),
    .chain_out_cmd_pivot (chain5_cmd_pivot),
    .chain_out_cmd_skip  (chain5_cmd_skip),
    .chain_out_r_valid   (chain5_r_valid),
    .chain_out_r         (chain5_r),
    .chain_out_y_valid   (chain5_y_valid),
    .chain_out_y         (chain5_y),
    .return_in_valid     (return6_valid),
    .return_in_data      (return6_data),
    .return_out_valid    (return5_valid),
    .return_out_data     (return5_data),
    .bank_ren            (tile5_ren),
    .bank_raddr          (tile5_raddr),
    .bank_rdata          (bank5_rdata),
    .bank_wen            (tile5_wen),
    .bank_waddr          (tile5_waddr),
    .bank_wdata          (tile5_wdata)
  );

  qrd_tile u_tile6 (
    .core_clk            (core_clk),
    .core_rst_n          (tile6_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[13:12]),
    .scan_out            (scan_out[13:12]),
    .chain_in_cmd_valid  (chain5_cmd_valid),
    .chain_in_cmd_start  (chain5_cmd_start),
    .chain_in_cmd_pivot  (chain5_cmd_pivot),
    .chain_in_cmd_skip   (chain5_cmd_skip),
    .chain_in_r_valid    (chain5_r_valid),
    .chain_in_r          (chain5_r),
    .chain_in_y_valid    (chain5_y_valid),
    .chain_in_y          (chain5_y),
    .chain_out_cmd_valid (chain6_cmd_valid),
    .chain_out_cmd_start (chain6_cmd_start),
    .chain_out_cmd_pivot (chain6_cmd_pivot),
    .chain_out_cmd_skip  (chain6_cmd_skip),
    .chain_out_r_valid   (chain6_r_valid),
    .chain_out_r         (chain6_r),
    .chain_out_y_valid   (chain6_y_valid),
    .chain_out_y         (chain6_y),
    .return_in_valid     (return7_valid),
    .return_in_data      (return7_data),
    .return_out_valid    (return6_valid),
    .return_out_data     (return6_data),
    .bank_ren            (tile6_ren),
    .bank_raddr          (tile6_raddr),
    .bank_rdata          (bank6_rdata),
    .bank_wen            (tile6_wen),
    .bank_waddr          (tile6_waddr),
    .bank_wdata          (tile6_wdata)
  );

  qrd_tile u_tile7 (
    .core_clk            (core_clk),
    .core_rst_n          (tile7_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:14]),
    .scan_out            (scan_out[15:14]),
    .chain_in_cmd_valid  (chain6_cmd_valid),
    .chain_in_cmd_start  (chain6_cmd_start),
    .chain_in_cmd_pivot  (chain6_cmd_pivot),
    .chain_in_cmd_skip   (chain6_cmd_skip),
    .chain_in_r_valid    (chain6_r_valid),
    .chain_in_r          (chain6_r),
    .chain_in_y_valid    (chain6_y_valid),
    .chain_in_y          (chain6_y),
    .chain_out_cmd_valid (),
    .chain_out_cmd_start (),
    .chain_out_cmd_pivot (),
    .chain_out_cmd_skip  (),
    .chain_out_r_valid   (),
    .chain_out_r         (),
    .chain_out_y_valid   (chain7_y_valid),
    .chain_out_y         (chain7_y),
    .return_in_valid     (turnaround_valid),
    .return_in_data      (turnaround_data),
    .return_out_valid    (return7_valid),
    .return_out_data     (return7_data),
    .bank_ren            (tile7_ren),
    .bank_raddr          (tile7_raddr),
    .bank_rdata          (bank7_rdata),
    .bank_wen            (tile7_wen),
    .bank_waddr          (tile7_waddr),
    .bank_wdata          (tile7_wdata)
  );

  // BANKS
  // BANK ACCESS CHECKS
  // The checks in each bank start once the raw reset has been released and
  // the bank's tile has left reset. Before that a gate-level simulation holds
  // random values in every flop, and no access rule applies.
  logic [TILES-1:0] bank_check_enable;

  assign bank_check_enable = {TILES{core_rst_n}} & {tile7_rst_n, tile6_rst_n, tile5_rst_n, tile4_rst_n,
                                                    tile3_rst_n, tile2_rst_n, tile1_rst_n, tile0_rst_n};

  qrd_bank u_bank0 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .check_enable (bank_check_enable[0]),
    .tile_ren   (tile0_ren),
    .tile_raddr (tile0_raddr),
    .tile_wen   (tile0_wen),
    .tile_waddr (tile0_waddr),
    .tile_wdata (tile0_wdata),
    .top_ren    (result_ren),
    .top_raddr  (result_raddr),
    .top_wen    (top0_wen),
    .top_waddr  (top0_waddr),
    .top_wdata  (top0_wdata),
    .top_wmask  (top0_wmask),
    .rdata      (bank0_rdata)
  );

  qrd_bank u_bank1 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .check_enable (bank_check_enable[1]),
    .tile_ren   (tile1_ren),
    .tile_raddr (tile1_raddr),
    .tile_wen   (tile1_wen),
    .tile_waddr (tile1_waddr),
    .tile_wdata (tile1_wdata),
    .top_ren    (1'b0),
    .top_raddr  ('0),
    .top_wen    (ingest_wen[1]),
    .top_waddr  (ingest_waddr[1]),
    .top_wdata  (ingest_wdata[1]),
    .top_wmask  (ingest_wmask[1]),
    .rdata      (bank1_rdata)
  );

  qrd_bank u_bank2 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .check_enable (bank_check_enable[2]),
    .tile_ren   (tile2_ren),
    .tile_raddr (tile2_raddr),
    .tile_wen   (tile2_wen),
    .tile_waddr (tile2_waddr),
    .tile_wdata (tile2_wdata),
    .top_ren    (1'b0),
    .top_raddr  ('0),
    .top_wen    (ingest_wen[2]),
    .top_waddr  (ingest_waddr[2]),
    .top_wdata  (ingest_wdata[2]),
    .top_wmask  (ingest_wmask[2]),
    .rdata      (bank2_rdata)
  );

  qrd_bank u_bank3 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .check_enable (bank_check_enable[3]),
    .tile_ren   (tile3_ren),
    .tile_raddr (tile3_raddr),
    .tile_wen   (tile3_wen),
    .tile_waddr (tile3_waddr),
    .tile_wdata (tile3_wdata),
    .top_ren    (1'b0),
    .top_raddr  ('0),
    .top_wen    (ingest_wen[3]),
    .top_waddr  (ingest_waddr[3]),
    .top_wdata  (ingest_wdata[3]),
    .top_wmask  (ingest_wmask[3]),
    .rdata      (bank3_rdata)
  );

  qrd_bank u_bank4 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .check_enable (bank_check_enable[4]),
    .tile_ren   (tile4_ren),
    .tile_raddr (tile4_raddr),
    .tile_wen   (tile4_wen),
    .tile_waddr (tile4_waddr),
    .tile_wdata (tile4_wdata),
    .top_ren    (1'b0),
    .top_raddr  ('0),
    .top_wen    (ingest_wen[4]),
    .top_waddr  (ingest_waddr[4]),
    .top_wdata  (ingest_wdata[4]),
    .top_wmask  (ingest_wmask[4]),
    .rdata      (bank4_rdata)
  );

  qrd_bank u_bank5 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .check_enable (bank_check_enable[5]),
    .tile_ren   (tile5_ren),
    .tile_raddr (tile5_raddr),
    .tile_wen   (tile5_wen),
    .tile_waddr (tile5_waddr),
    .tile_wdata (tile5_wdata),
    .top_ren    (1'b0),
    .top_raddr  ('0),
    .top_wen    (ingest_wen[5]),
    .top_waddr  (ingest_waddr[5]),
    .top_wdata  (ingest_wdata[5]),
    .top_wmask  (ingest_wmask[5]),
    .rdata      (bank5_rdata)
  );

  qrd_bank u_bank6 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .check_enable (bank_check_enable[6]),
    .tile_ren   (tile6_ren),
    .tile_raddr (tile6_raddr),
    .tile_wen   (tile6_wen),
    .tile_waddr (tile6_waddr),
    .tile_wdata (tile6_wdata),
    .top_ren    (1'b0),
    .top_raddr  ('0),
    .top_wen    (ingest_wen[6]),
    .top_waddr  (ingest_waddr[6]),
    .top_wdata  (ingest_wdata[6]),
    .top_wmask  (ingest_wmask[6]),
    .rdata      (bank6_rdata)
  );

  qrd_bank u_bank7 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .check_enable (bank_check_enable[7]),
    .tile_ren   (tile7_ren),
    .tile_raddr (tile7_raddr),
    .tile_wen   (tile7_wen),
    .tile_waddr (tile7_waddr),
    .tile_wdata (tile7_wdata),
    .top_ren    (1'b0),
    .top_raddr  ('0),
    .top_wen    (ingest_wen[7]),
    .top_waddr  (ingest_waddr[7]),
    .top_wdata  (ingest_wdata[7]),
    .top_wmask  (ingest_wmask[7]),
    .rdata      (bank7_rdata)
  );

  // SCAN
  // The top's own chains 16 to 19 are stitched in layout.
  assign scan_out[TOP_SCAN_CHAINS-1:2*TILES] = '0;

endmodule
