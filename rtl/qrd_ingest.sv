// Ingest stream slave: packet parsing, rounding, initial norms and bank writes.
module qrd_ingest
  import qrd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  check_enable,  // assertions only
  input  logic [TILES-1:0]                      bank_rst_n,   // from the tile reset pipeline
  input  logic                                  scan_en,

  // STREAM
  input  logic [INGEST_WIDTH-1:0]               s_axis_tdata,
  input  logic                                  s_axis_tvalid,
  input  logic                                  s_axis_tlast,
  output logic                                  s_axis_tready,

  // CONFIGURATION AND SEQUENCER
  input  logic                                  config_valid,
  input  logic                                  config_enable,
  input  logic [3:0]                            config_users,
  input  logic                                  busy,
  output logic                                  packet_end,   // well-formed last beat landed
  output logic                                  packet_error,
  output logic                                  load_done,
  output logic [3:0]                            load_users,

  // WEIGHTS AND NORMS
  output logic                                  weight_valid,
  output logic [1:0]                            weight_beat,
  output logic [INGEST_WIDTH-1:0]               weight_data,
  output logic                                  norm_valid,
  output logic [4:0]                            norm_index,
  output logic [NORM_WIDTH-1:0]                 norm_value,

  // BANK WRITES
  output logic [TILES-1:0]                      bank_wen,
  output logic [TILES-1:0][BANK_ADDR_WIDTH-1:0] bank_waddr,
  output logic [TILES-1:0][BANK_DATA_WIDTH-1:0] bank_wdata,
  output logic [TILES-1:0][BANK_DATA_WIDTH-1:0] bank_wmask
);

  localparam int ENTRIES_PER_BEAT = INGEST_WIDTH / (2 * INPUT_WIDTH);
  localparam int SQUARE_WIDTH = 13;          // rounded entries lie in [-2048, 2048]
  localparam int LAST_BEAT = PACKET_BEATS - 1;
  localparam int DRAIN_CYCLES = 16;
  localparam int DIST_STAGES = 4;

  // LANDING
  // The stream lands with no logic in front of the data, valid and last
  // flops, because only 35% of the period is left after the input delay.
  logic [INGEST_WIDTH-1:0] land_data;
  logic                    land_tvalid;
  logic                    land_tlast;
  logic                    land_ready;
  logic                    land_valid;

  always_ff @(posedge clk) begin
    land_data <= s_axis_tdata;
    land_tvalid <= s_axis_tvalid;
    land_tlast <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_ready <= 1'b0;
    end else begin
      land_ready <= s_axis_tready;
    end
  end

  assign land_valid = land_tvalid && land_ready;

  // PACKET STATE
  logic [9:0] beat_index;       // index of the landed beat in its packet
  logic       dropping;
  logic       packet_open;
  logic       open_now;
  logic       land_weight;
  logic       land_column;
  logic [8:0] column_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 10'd0;
      dropping <= 1'b0;
      packet_open <= 1'b0;
    end else begin
      packet_open <= open_now;
      if (land_valid) begin
        if (land_tlast) begin
          beat_index <= 10'd0;
          dropping <= 1'b0;
        end else if (beat_index == 10'(LAST_BEAT)) begin
          dropping <= 1'b1;
        end else begin
          beat_index <= beat_index + 10'd1;
        end
      end
    end
  end

  assign open_now = land_valid ? !land_tlast : packet_open;
  assign packet_end = land_valid && land_tlast && !dropping && beat_index == 10'(LAST_BEAT);
  assign land_weight = land_valid && !dropping && beat_index < 10'(WEIGHT_BEATS);
  assign land_column = land_valid && !dropping && beat_index >= 10'(WEIGHT_BEATS);
  assign column_beat = 9'(beat_index - 10'(WEIGHT_BEATS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_error <= 1'b0;
    end else begin
      packet_error <= land_valid && land_tlast && !packet_end;
    end
  end

  always_ff @(posedge clk) begin
    if (land_valid && beat_index == 10'd0) begin
      load_users <= config_users;
    end
  end

  // READY
  // Ready must be low in the cycle after an accepted last beat, so that the
  // next packet is never taken while this one is being selected. The port's
  // tvalid and tlast only select between three values made from registers,
  // because the input budget leaves about 300 ps for this path.
  logic busy_now;
  logic start_allowed;
  logic next_is_last;
  logic ready_idle;
  logic ready_after_beat;
  logic ready_after_last;
  logic ready_next;

  assign busy_now = busy || packet_end;
  assign start_allowed = config_valid && config_enable && !busy_now;
  assign next_is_last = !dropping && (land_valid ? (!land_tlast && beat_index == 10'(LAST_BEAT - 1))
                                                 : (beat_index == 10'(LAST_BEAT)));

  assign ready_idle = open_now || start_allowed;
  assign ready_after_beat = s_axis_tready || ready_idle;
  assign ready_after_last = s_axis_tready ? (!next_is_last && start_allowed) : ready_idle;

  always_comb begin
    if (!s_axis_tvalid) begin
      ready_next = ready_idle;
    end else if (s_axis_tlast) begin
      ready_next = ready_after_last;
    end else begin
      ready_next = ready_after_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // WEIGHTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= land_weight;
    end
  end

  logic weight_clk;

  qrd_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (land_weight),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_beat <= beat_index[1:0];
    weight_data <= land_data;
  end

  // ROUNDING
  logic                    round_valid;
  logic [4:0]              round_column;
  logic [3:0]              round_beat;
  logic [INGEST_WIDTH-1:0] round_entries;
  logic                    round_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= land_column;
    end
  end

  qrd_clock_gate u_round_gate (
    .clk       (clk),
    .enable    (land_column),
    .scan_en   (scan_en),
    .gated_clk (round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_column <= column_beat[8:4];
    round_beat <= column_beat[3:0];
    for (int p = 0; p < 2 * ENTRIES_PER_BEAT; p++) begin
      round_entries[BANK_WIDTH*p +: BANK_WIDTH] <=
        {{4{land_data[INPUT_WIDTH*p+15]}}, land_data[INPUT_WIDTH*p+4 +: 12]}
        + BANK_WIDTH'(land_data[INPUT_WIDTH*p+3]);
    end
  end

  // DISTRIBUTION
  // One register stage every two banks along the strip. Stage d feeds the
  // staging of banks 2d and 2d+1.
  logic [DIST_STAGES-1:0]                   dist_valid;
  logic [DIST_STAGES-1:0][4:0]              dist_column;
  logic [DIST_STAGES-1:0][3:0]              dist_beat;
  logic [DIST_STAGES-1:0][INGEST_WIDTH-1:0] dist_entries;
  logic [DIST_STAGES-1:1]                   dist_clk;
  logic [TILES-1:0]                         stage_idle;

  assign dist_valid[0] = round_valid;
  assign dist_column[0] = round_column;
  assign dist_beat[0] = round_beat;
  assign dist_entries[0] = round_entries;

  for (genvar d = 1; d < DIST_STAGES; d++) begin : g_dist
    qrd_clock_gate u_dist_gate (
      .clk       (clk),
      .enable    (dist_valid[d-1]),
      .scan_en   (scan_en),
      .gated_clk (dist_clk[d])
    );

    logic                    valid;
    logic [4:0]              column;
    logic [3:0]              beat;
    logic [INGEST_WIDTH-1:0] entries;

    always_ff @(posedge clk) begin
      if (!bank_rst_n[2*d]) begin
        valid <= 1'b0;
      end else begin
        valid <= dist_valid[d-1];
      end
    end

    always_ff @(posedge dist_clk[d]) begin
      column <= dist_column[d-1];
      beat <= dist_beat[d-1];
      entries <= dist_entries[d-1];
    end

    assign dist_valid[d] = valid;
    assign dist_column[d] = column;
    assign dist_beat[d] = beat;
    assign dist_entries[d] = entries;
  end

  // BANK STAGING
  for (genvar t = 0; t < TILES; t++) begin : g_stage
    qrd_ingest_stage u_stage (
      .clk        (clk),
      .rst_n      (bank_rst_n[t]),
      .scan_en    (scan_en),
      .in_valid   (dist_valid[t/2] && dist_beat[t/2][3:1] == 3'(t)),
      .in_half    (dist_beat[t/2][0]),
      .in_column  (dist_column[t/2]),
      .in_entries (dist_entries[t/2]),
      .wen        (bank_wen[t]),
      .waddr      (bank_waddr[t]),
      .wdata      (bank_wdata[t]),
      .wmask      (bank_wmask[t]),
      .idle       (stage_idle[t])
    );
  end

  // SQUARES
  localparam int SQUARE_LATENCY = 3;

  logic [2*ENTRIES_PER_BEAT-1:0][2*SQUARE_WIDTH-1:0] squares;
  logic [SQUARE_LATENCY-1:0]       square_valid;
  logic [SQUARE_LATENCY-1:0][4:0]  square_column;
  logic [SQUARE_LATENCY-1:0]       square_first;
  logic [SQUARE_LATENCY-1:0]       square_last;
  logic                            half_valid;
  logic                            sum_clk;

  // The squarers and beat sums are clocked while any of their stages holds
  // a valid beat. Every stage is read only under its own valid, so a closed
  // gate between columns or packets changes no value that is used.
  qrd_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (round_valid || square_valid != '0 || half_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  for (genvar p = 0; p < 2 * ENTRIES_PER_BEAT; p++) begin : g_square
    qrd_square #(
      .WIDTH (SQUARE_WIDTH)
    ) u_square (
      .clk    (sum_clk),
      .value  (round_entries[BANK_WIDTH*p +: SQUARE_WIDTH]),
      .square (squares[p])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= '0;
    end else begin
      square_valid <= {square_valid[SQUARE_LATENCY-2:0], round_valid};
    end
  end

  always_ff @(posedge sum_clk) begin
    square_column <= {square_column[SQUARE_LATENCY-2:0], round_column};
    square_first <= {square_first[SQUARE_LATENCY-2:0], round_beat == 4'd0};
    square_last <= {square_last[SQUARE_LATENCY-2:0], round_beat == 4'(COLUMN_BEATS - 1)};
  end

  // BEAT SUM
  localparam int BEAT_SUM_WIDTH = 2 * SQUARE_WIDTH;

  logic [1:0][BEAT_SUM_WIDTH-1:0] half_sum;
  logic [4:0]                     half_column;
  logic                           half_first;
  logic                           half_last;
  logic [BEAT_SUM_WIDTH-1:0]      beat_sum;
  logic                           beat_valid;
  logic [4:0]                     beat_column;
  logic                           beat_first;
  logic                           beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      half_valid <= square_valid[SQUARE_LATENCY-1];
      beat_valid <= half_valid;
    end
  end

  always_ff @(posedge sum_clk) begin
    for (int h = 0; h < 2; h++) begin
      half_sum[h] <= BEAT_SUM_WIDTH'(squares[4*h])
                   + BEAT_SUM_WIDTH'(squares[4*h+1])
                   + BEAT_SUM_WIDTH'(squares[4*h+2])
                   + BEAT_SUM_WIDTH'(squares[4*h+3]);
    end
    half_column <= square_column[SQUARE_LATENCY-1];
    half_first <= square_first[SQUARE_LATENCY-1];
    half_last <= square_last[SQUARE_LATENCY-1];
    beat_sum <= half_sum[0] + half_sum[1];
    beat_column <= half_column;
    beat_first <= half_first;
    beat_last <= half_last;
  end

  // COLUMN NORM
  logic [NORM_WIDTH-1:0] column_sum;
  logic                  column_clk;

  qrd_clock_gate u_column_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_sum <= (beat_first ? NORM_WIDTH'(0) : column_sum) + NORM_WIDTH'(beat_sum);
    norm_index <= beat_column;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= beat_valid && beat_last;
    end
  end

  assign norm_value = column_sum;

  // LOAD DRAIN
  // The last bank write and the last norm land within DRAIN_CYCLES of the
  // last beat. The count is fixed so that the load time does not depend on
  // the staging state. The assertion below checks it.
  logic [4:0] drain_count;
  logic       draining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_count <= 5'd0;
      load_done <= 1'b0;
    end else begin
      load_done <= draining && drain_count == 5'd0;
      if (packet_end) begin
        draining <= 1'b1;
        drain_count <= 5'(DRAIN_CYCLES - 1);
      end else if (draining) begin
        drain_count <= drain_count - 5'd1;
        if (drain_count == 5'd0) begin
          draining <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable && rst_n && load_done) begin
      assert (stage_idle == '1 && !round_valid && dist_valid == '0
              && square_valid == '0 && !half_valid && !beat_valid && !norm_valid)
        else $error("qrd_ingest: load done before the ingest drained");
    end
  end

endmodule
