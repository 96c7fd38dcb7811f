// Testbench of one qrd_tile pass against traces of the reference model.

module tile_tb;

  import qrd_pkg::*;

  localparam int CASE_WORDS = 512;
  localparam int MAX_CASES = 32;
  localparam int Y_IN = 3;
  localparam int Y_OUT = Y_IN + CANDIDATES;
  localparam int BANK_BEFORE = Y_OUT + CANDIDATES;
  localparam int BANK_AFTER = BANK_BEFORE + BANK_WORDS;

  // Schedule of the tile, counted from the cycle its command lands
  localparam int GROUP_START = 40;
  localparam int CMD_OUT = 129;
  localparam int R_OUT = 8 + 9 * (1 + MICRO_ROTATIONS);
  localparam int R_LANDS = R_OUT + 1 - 130;                    // from the previous tile
  localparam int Y_OUT_FIRST = GROUP_START + 129;
  localparam int PASS_CYCLES = 320;

  // CLOCK AND RESET
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  int   cycle = 0;

  always #0.5 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic                         chain_in_cmd_valid = 1'b0;
  logic                         chain_in_cmd_start = 1'b0;
  logic [4:0]                   chain_in_cmd_pivot = '0;
  logic [2:0]                   chain_in_cmd_skip = '0;
  logic                         chain_in_r_valid = 1'b0;
  logic [ROTATOR_WIDTH-1:0]     chain_in_r = '0;
  logic                         chain_in_y_valid = 1'b0;
  logic [2*ROTATOR_WIDTH-1:0]   chain_in_y = '0;
  logic                         chain_out_cmd_valid;
  logic                         chain_out_cmd_start;
  logic [4:0]                   chain_out_cmd_pivot;
  logic [2:0]                   chain_out_cmd_skip;
  logic                         chain_out_r_valid;
  logic [ROTATOR_WIDTH-1:0]     chain_out_r;
  logic                         chain_out_y_valid;
  logic [2*ROTATOR_WIDTH-1:0]   chain_out_y;
  logic                         return_in_valid = 1'b0;
  logic [2*ROTATOR_WIDTH-1:0]   return_in_data = '0;
  logic                         return_out_valid;
  logic [2*ROTATOR_WIDTH-1:0]   return_out_data;
  logic                         bank_ren;
  logic [BANK_ADDR_WIDTH-1:0]   bank_raddr;
  logic [BANK_DATA_WIDTH-1:0]   bank_rdata;
  logic                         bank_wen;
  logic [BANK_ADDR_WIDTH-1:0]   bank_waddr;
  logic [BANK_DATA_WIDTH-1:0]   bank_wdata;
  logic [1:0]                   scan_out;

  qrd_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .chain_in_cmd_valid(chain_in_cmd_valid),
    .chain_in_cmd_start(chain_in_cmd_start),
    .chain_in_cmd_pivot(chain_in_cmd_pivot),
    .chain_in_cmd_skip(chain_in_cmd_skip),
    .chain_in_r_valid(chain_in_r_valid),
    .chain_in_r(chain_in_r),
    .chain_in_y_valid(chain_in_y_valid),
    .chain_in_y(chain_in_y),
    .chain_out_cmd_valid(chain_out_cmd_valid),
    .chain_out_cmd_start(chain_out_cmd_start),
    .chain_out_cmd_pivot(chain_out_cmd_pivot),
    .chain_out_cmd_skip(chain_out_cmd_skip),
    .chain_out_r_valid(chain_out_r_valid),
    .chain_out_r(chain_out_r),
    .chain_out_y_valid(chain_out_y_valid),
    .chain_out_y(chain_out_y),
    .return_in_valid(return_in_valid),
    .return_in_data(return_in_data),
    .return_out_valid(return_out_valid),
    .return_out_data(return_out_data),
    .bank_ren(bank_ren),
    .bank_raddr(bank_raddr),
    .bank_rdata(bank_rdata),
    .bank_wen(bank_wen),
    .bank_waddr(bank_waddr),
    .bank_wdata(bank_wdata)
  );

  // BANK MODEL
  // Read data appears the cycle after the request and is undefined otherwise.
  logic [BANK_DATA_WIDTH-1:0] bank [0:BANK_WORDS-1];
  int errors = 0;

  always @(posedge core_clk) begin
    bank_rdata <= bank_ren ? bank[bank_raddr] : 'x;
    if (bank_wen) begin
      bank[bank_waddr] <= bank_wdata;
    end
    if (core_rst_n && bank_ren && bank_wen && bank_raddr == bank_waddr) begin
      $display("ERROR cycle %0d: read and write of address %0d in one cycle", cycle, bank_raddr);
      errors++;
    end
  end

  // VECTORS
  logic [63:0] vectors [0:MAX_CASES*CASE_WORDS-1];
  int          cases;
  int          early;
  string       vector_file;

  function automatic logic [63:0] word(input int case_index, input int offset);
    return vectors[case_index * CASE_WORDS + offset];
  endfunction

  // OUTPUT MONITOR
  // Every chain output pulse is checked against the open case.
  int                 open_case = -1;
  int                 command_cycle;
  int                 cmd_pulses;
  int                 r_pulses;
  int                 y_pulses;

  always @(negedge core_clk) begin
    if (core_rst_n && open_case >= 0) begin
      automatic int t = cycle - command_cycle;

      if (chain_out_cmd_valid) begin
        cmd_pulses++;
        if (t != CMD_OUT || chain_out_cmd_start || chain_out_cmd_skip != 0
            || chain_out_cmd_pivot != word(open_case, 0)[7:3]) begin
          $display("ERROR case %0d: command out at +%0d start %0d pivot %0d skip %0d", open_case, t,
                   chain_out_cmd_start, chain_out_cmd_pivot, chain_out_cmd_skip);
          errors++;
        end
      end

      if (chain_out_r_valid) begin
        r_pulses++;
        if (t != R_OUT || chain_out_r != word(open_case, 2)[ROTATOR_WIDTH-1:0]) begin
          $display("ERROR case %0d: r out at +%0d is %0h, expected %0h at +%0d", open_case, t,
                   chain_out_r, word(open_case, 2)[ROTATOR_WIDTH-1:0], R_OUT);
          errors++;
        end
      end

      if (chain_out_y_valid) begin
        automatic int offset = t - Y_OUT_FIRST;
        automatic int candidate = (offset / 128) * GROUP_SIZE + offset % 128;
        y_pulses++;
        if (offset < 0 || offset % 128 >= GROUP_SIZE || offset >= 256) begin
          $display("ERROR case %0d: y out at +%0d outside its slots", open_case, t);
          errors++;
        end else if (chain_out_y != word(open_case, Y_OUT + candidate)[2*ROTATOR_WIDTH-1:0]) begin
          $display("ERROR case %0d: y[%0d] out is %09h, expected %09h", open_case, candidate,
                   chain_out_y, word(open_case, Y_OUT + candidate)[2*ROTATOR_WIDTH-1:0]);
          errors++;
        end
      end
    end
  end

  // RETURN PATH
  // The value driven at the last falling edge has passed the tile's register
  logic reset_done = 1'b0;

  always @(posedge core_clk) begin
    reset_done <= core_rst_n;
  end

  always @(negedge core_clk) begin
    if (reset_done && (return_out_valid != return_in_valid
                       || (return_out_valid && return_out_data != return_in_data))) begin
      $display("ERROR cycle %0d: return out %0d %09h, expected %0d %09h", cycle, return_out_valid,
               return_out_data, return_in_valid, return_in_data);
      errors++;
    end
    return_in_valid <= ($urandom % 3) == 0;
    return_in_data <= {$urandom, $urandom};
  end

  // STIMULUS
  task automatic wait_cycle(input int target);
    while (cycle < target) begin
      @(negedge core_clk);
    end
  endtask

  task automatic load_bank(input int case_index);
    for (int address = 0; address < BANK_WORDS; address++) begin
      bank[address] = word(case_index, BANK_BEFORE + address);
    end
  endtask

  // Drives one pass so that the command lands in cycle `start`
  task automatic drive_pass(input int case_index, input int start);
    logic [63:0] command = word(case_index, 0);
    logic [63:0] r_word = word(case_index, 1);

    command_cycle = start;
    cmd_pulses = 0;
    r_pulses = 0;
    y_pulses = 0;
    open_case = case_index;

    fork
      begin
        wait_cycle(start - 1);
        chain_in_cmd_valid <= 1'b1;
        chain_in_cmd_start <= command[8];
        chain_in_cmd_pivot <= command[7:3];
        chain_in_cmd_skip <= command[2:0];
        @(negedge core_clk);
        chain_in_cmd_valid <= 1'b0;
        chain_in_cmd_start <= 1'bx;
        chain_in_cmd_pivot <= 'x;
        chain_in_cmd_skip <= 'x;
      end
      begin
        if (r_word[32]) begin
          wait_cycle(start + R_LANDS - 1);
          chain_in_r_valid <= 1'b1;
          chain_in_r <= r_word[ROTATOR_WIDTH-1:0];
          @(negedge core_clk);
          chain_in_r_valid <= 1'b0;
          chain_in_r <= 'x;
        end
      end
      begin
        if (!command[8]) begin
          for (int group = 0; group < 2; group++) begin
            wait_cycle(start + GROUP_START + 128 * group - 1 - early);
            for (int n = 0; n < GROUP_SIZE; n++) begin
              chain_in_y_valid <= 1'b1;
              chain_in_y <= word(case_index, Y_IN + group * GROUP_SIZE + n)[2*ROTATOR_WIDTH-1:0];
              @(negedge core_clk);
            end
            chain_in_y_valid <= 1'b0;
            chain_in_y <= 'x;
          end
        end
      end
    join
  endtask

  task automatic check_pass(input int case_index);
    wait_cycle(command_cycle + PASS_CYCLES);
    if (cmd_pulses != 1 || r_pulses != 1 || y_pulses != CANDIDATES) begin
      $display("ERROR case %0d: %0d command, %0d r and %0d y pulses", case_index, cmd_pulses,
               r_pulses, y_pulses);
      errors++;
    end
    for (int address = 0; address < BANK_WORDS; address++) begin
      if (bank[address] !== word(case_index, BANK_AFTER + address)) begin
        $display("ERROR case %0d: bank word %0d is %016h, expected %016h", case_index, address,
                 bank[address], word(case_index, BANK_AFTER + address));
        errors++;
      end
    end
    open_case = -1;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("cases=%d", cases)) begin
      $fatal(1, "no +cases=N");
    end
    if (!$value$plusargs("early=%d", early)) begin
      early = 0;
    end
    $readmemh(vector_file, vectors, 0, cases * CASE_WORDS - 1);

    repeat (30) @(negedge core_clk);
    core_rst_n <= 1'b1;

    // Reset in the middle of a pass, then the same pass again from a fresh bank
    load_bank(0);
    fork
      drive_pass(0, cycle + 10);
    join_none
    wait_cycle(command_cycle + 180);
    disable fork;
    open_case = -1;
    chain_in_y_valid <= 1'b0;
    chain_in_r_valid <= 1'b0;
    chain_in_cmd_valid <= 1'b0;
    core_rst_n <= 1'b0;
    repeat (22) @(negedge core_clk);
    core_rst_n <= 1'b1;

    for (int case_index = 0; case_index < cases; case_index++) begin
      load_bank(case_index);
      drive_pass(case_index, cycle + 10 + case_index % 3);
      check_pass(case_index);
      $display("case %0d done, %0d errors so far", case_index, errors);
    end

    if (errors == 0) begin
      $display("PASS %0d cases", cases);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
