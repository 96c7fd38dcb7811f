// Result stream unit test: beat order and format for every user count, under back-pressure.
module tb_result;
  import qrd_pkg::*;

  localparam int TOTAL_BEATS = 128;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // DUT AND BANK 0
  logic                       start;
  logic [3:0]                 users;
  logic [MAX_USERS-1:0][4:0]  pivots;
  logic                       done;
  logic                       bank_ren;
  logic [BANK_ADDR_WIDTH-1:0] bank_raddr;
  logic [BANK_DATA_WIDTH-1:0] bank_rdata;
  logic                       load_wen;
  logic [BANK_ADDR_WIDTH-1:0] load_waddr;
  logic [BANK_DATA_WIDTH-1:0] load_wdata;
  logic [RESULT_WIDTH-1:0]    m_axis_tdata;
  logic                       m_axis_tvalid;
  logic                       m_axis_tlast;
  logic                       m_axis_tready;

  qrd_result u_result (
    .clk           (clk),
    .rst_n         (rst_n),
    .check_enable  (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .users         (users),
    .pivots        (pivots),
    .done          (done),
    .bank_ren      (bank_ren),
    .bank_raddr    (bank_raddr),
    .bank_rdata    (bank_rdata),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  qrd_bank u_bank0 (
    .clk          (clk),
    .scan_en      (1'b0),
    .check_enable (rst_n),
    .tile_ren   (1'b0),
    .tile_raddr ('0),
    .tile_wen   (1'b0),
    .tile_waddr ('0),
    .tile_wdata ('0),
    .top_ren    (bank_ren),
    .top_raddr  (bank_raddr),
    .top_wen    (load_wen),
    .top_waddr  (load_waddr),
    .top_wdata  (load_wdata),
    .top_wmask  ('1),
    .rdata      (bank_rdata)
  );

  // EXPECTED VALUES
  logic [BANK_DATA_WIDTH-1:0] bank_words [BANK_WORDS];
  logic [RESULT_WIDTH:0]      expected [TOTAL_BEATS];
  int errors = 0;
  int received = 0;
  int cycles = 0;
  int ready_percent = 100;

  initial begin
    $readmemh("vectors/result_bank.hex", bank_words);
    $readmemh("vectors/result_beats.hex", expected);
  end

  // STREAM MONITOR
  logic                    held_valid = 1'b0;
  logic [RESULT_WIDTH-1:0] held_data;
  logic                    held_last;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (rst_n) begin
      if (!m_axis_tvalid && (m_axis_tdata !== '0 || m_axis_tlast !== 1'b0)) begin
        $display("ERROR: tdata or tlast not 0 while tvalid is low");
        errors++;
      end
      if (held_valid && (!m_axis_tvalid || m_axis_tdata !== held_data || m_axis_tlast !== held_last)) begin
        $display("ERROR: beat changed before it was taken");
        errors++;
      end
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_data <= m_axis_tdata;
      held_last <= m_axis_tlast;
      if (m_axis_tvalid && m_axis_tready) begin
        if ({m_axis_tlast, m_axis_tdata} !== expected[received]) begin
          $display("ERROR: beat %0d is %h, expected %h", received, {m_axis_tlast, m_axis_tdata},
                   expected[received]);
          errors++;
        end
        if (done !== m_axis_tlast) begin
          $display("ERROR: done does not match the last beat");
          errors++;
        end
        received <= received + 1;
      end else if (done) begin
        $display("ERROR: done without an accepted beat");
        errors++;
      end
    end
  end

  always @(negedge clk) begin
    m_axis_tready <= $urandom_range(1, 100) <= ready_percent;
  end

  // USER COUNTS 1 TO 8
  int  case_file;
  int  case_users;
  int  case_pivot;
  int  start_cycle;

  initial begin
    start = 1'b0;
    load_wen = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int a = 0; a < BANK_WORDS; a++) begin
      load_wen = 1'b1;
      load_waddr = 7'(a);
      load_wdata = bank_words[a];
      @(negedge clk);
    end
    load_wen = 1'b0;

    case_file = $fopen("vectors/result_cases.txt", "r");
    for (int u = 1; u <= MAX_USERS; u++) begin
      void'($fscanf(case_file, "%h", case_users));
      pivots = '0;
      for (int m = 0; m < case_users; m++) begin
        void'($fscanf(case_file, "%h", case_pivot));
        pivots[m] = 5'(case_pivot);
      end
      users = 4'(case_users);
      ready_percent = (u % 2 == 1) ? 100 : 40;
      @(negedge clk);
      start = 1'b1;
      start_cycle = cycles;
      @(negedge clk);
      start = 1'b0;
      @(posedge done);
      $display("users %0d: %0d beats in %0d cycles with tready %0d%%", u, 1 + u * (u + 1) / 2,
               cycles - start_cycle, ready_percent);
      repeat (3) @(negedge clk);
    end

    if (received != TOTAL_BEATS) begin
      $display("ERROR: %0d beats received, expected %0d", received, TOTAL_BEATS);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_result");
    end else begin
      $display("FAIL tb_result: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL tb_result: time-out");
    $finish;
  end

endmodule
