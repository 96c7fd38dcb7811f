// Ingest unit test: norms, weights and bank contents against the model, malformed packets.
module tb_ingest;
  import qrd_pkg::*;

  localparam int STREAM_BEATS = 1702;
  localparam int GOOD_PACKETS = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // DUT
  logic [INGEST_WIDTH-1:0] s_axis_tdata;
  logic                    s_axis_tvalid;
  logic                    s_axis_tlast;
  logic                    s_axis_tready;
  logic                    busy;
  logic                    packet_end;
  logic                    packet_error;
  logic                    load_done;
  logic [3:0]              load_users;
  logic                    weight_valid;
  logic [1:0]              weight_beat;
  logic [INGEST_WIDTH-1:0] weight_data;
  logic                    norm_valid;
  logic [4:0]              norm_index;
  logic [NORM_WIDTH-1:0]   norm_value;
  logic [TILES-1:0]                      bank_wen;
  logic [TILES-1:0][BANK_ADDR_WIDTH-1:0] bank_waddr;
  logic [TILES-1:0][BANK_DATA_WIDTH-1:0] bank_wdata;
  logic [TILES-1:0][BANK_DATA_WIDTH-1:0] bank_wmask;
  logic [TILES-1:0][BANK_DATA_WIDTH-1:0] bank_rdata;
  logic                       read_enable;
  logic [BANK_ADDR_WIDTH-1:0] read_address;

  qrd_ingest u_ingest (
    .clk           (clk),
    .rst_n         (rst_n),
    .check_enable  (rst_n),
    .bank_rst_n    ({TILES{rst_n}}),
    .scan_en       (1'b0),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .config_valid  (1'b1),
    .config_enable (1'b1),
    .config_users  (4'd5),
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
    .bank_wen      (bank_wen),
    .bank_waddr    (bank_waddr),
    .bank_wdata    (bank_wdata),
    .bank_wmask    (bank_wmask)
  );

  for (genvar t = 0; t < TILES; t++) begin : g_bank
    qrd_bank u_bank (
      .clk          (clk),
      .scan_en      (1'b0),
      .check_enable (rst_n),
      .tile_ren   (1'b0),
      .tile_raddr ('0),
      .tile_wen   (1'b0),
      .tile_waddr ('0),
      .tile_wdata ('0),
      .top_ren    (read_enable),
      .top_raddr  (read_address),
      .top_wen    (bank_wen[t]),
      .top_waddr  (bank_waddr[t]),
      .top_wdata  (bank_wdata[t]),
      .top_wmask  (bank_wmask[t]),
      .rdata      (bank_rdata[t])
    );
  end

  // EXPECTED VALUES
  logic [INGEST_WIDTH:0]    stream [STREAM_BEATS];
  logic [51:0]              expected_norms [GOOD_PACKETS*CANDIDATES];
  logic [BANK_DATA_WIDTH-1:0] expected_banks [GOOD_PACKETS*TILES*BANK_WORDS];

  initial begin
    $readmemh("vectors/ingest_stream.hex", stream);
    $readmemh("vectors/ingest_norms.hex", expected_norms);
    $readmemh("vectors/ingest_banks.hex", expected_banks);
  end

  // CAPTURE
  logic [WEIGHT_WIDTH-1:0] weights [CANDIDATES];
  logic [NORM_WIDTH-1:0]   norms [CANDIDATES];
  int errors = 0;
  int packet_ends = 0;
  int packet_errors = 0;

  always @(posedge clk) begin
    if (weight_valid) begin
      for (int e = 0; e < 8; e++) begin
        weights[8*weight_beat+e] <= weight_data[16*e +: 16];
      end
    end
    if (norm_valid) begin
      norms[norm_index] <= norm_value;
    end
    if (packet_end) begin
      packet_ends <= packet_ends + 1;
    end
    if (packet_error) begin
      packet_errors <= packet_errors + 1;
    end
  end

  // STREAM DRIVER
  // Beats are offered with random gaps. After a good packet's last beat the
  // block must hold tready low until busy falls.
  int  next_beat = 0;
  bit  blocked = 1'b0;
  int  accepted = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (blocked) begin
        $display("ERROR: beat %0d accepted while a selection is pending", next_beat);
        errors++;
      end
      accepted++;
      next_beat++;
      if (s_axis_tlast && (next_beat == 4 + 16 * 9 + 2 + 516 || next_beat == STREAM_BEATS)) begin
        blocked = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    if (next_beat < STREAM_BEATS && $urandom_range(0, 9) < 7) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= stream[next_beat][INGEST_WIDTH-1:0];
      s_axis_tlast <= stream[next_beat][INGEST_WIDTH];
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= 'x;
      s_axis_tlast <= 1'bx;
    end
  end

  // Ready must fall in the cycle after the accepted last beat.
  always @(posedge clk) begin
    if (blocked && s_axis_tready && !(s_axis_tvalid && s_axis_tready)) begin
      $display("ERROR: tready high while a selection is pending");
      errors++;
    end
  end

  // CHECK ONE LOADED PACKET
  task automatic check_packet(input int packet);
    for (int c = 0; c < CANDIDATES; c++) begin
      if ({weights[c], norms[c]} !== expected_norms[packet*CANDIDATES+c]) begin
        $display("ERROR: packet %0d candidate %0d weight %h norm %h, expected %h",
                 packet, c, weights[c], norms[c], expected_norms[packet*CANDIDATES+c]);
        errors++;
      end
    end
    for (int a = 0; a < BANK_WORDS; a++) begin
      @(negedge clk);
      read_enable = 1'b1;
      read_address = 7'(a);
      @(negedge clk);
      read_enable = 1'b0;
      for (int t = 0; t < TILES; t++) begin
        if (bank_rdata[t] !== expected_banks[(packet*TILES+t)*BANK_WORDS+a]) begin
          $display("ERROR: packet %0d bank %0d word %0d is %h, expected %h", packet, t, a,
                   bank_rdata[t], expected_banks[(packet*TILES+t)*BANK_WORDS+a]);
          errors++;
        end
      end
    end
  endtask

  initial begin
    busy = 1'b0;
    read_enable = 1'b0;
    read_address = '0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    for (int p = 0; p < GOOD_PACKETS; p++) begin
      @(posedge packet_end);
      @(negedge clk);
      busy = 1'b1;
      @(posedge load_done);
      if (load_users !== 4'd5) begin
        $display("ERROR: load_users %0d", load_users);
        errors++;
      end
      check_packet(p);
      repeat (3) @(negedge clk);
      blocked = 1'b0;
      busy = 1'b0;
    end

    repeat (20) @(negedge clk);
    if (accepted != STREAM_BEATS || packet_ends != GOOD_PACKETS || packet_errors != 2) begin
      $display("ERROR: %0d beats accepted, %0d packets ended, %0d packet errors",
               accepted, packet_ends, packet_errors);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_ingest");
    end else begin
      $display("FAIL tb_ingest: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL tb_ingest: time-out");
    $finish;
  end

endmodule
