// Register and crossing unit test: AHB-Lite slave, configuration and event transfers, resets.
module tb_regs;
  import qrd_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] USERS = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] IRQ_STATUS = 8'h0C;
  localparam logic [7:0] IRQ_ENABLE = 8'h10;
  localparam logic [7:0] SELECTED_0 = 8'h14;
  localparam logic [7:0] SELECTED_1 = 8'h18;
  localparam logic [7:0] DONE_COUNT = 8'h1C;
  localparam logic [7:0] ERROR_COUNT = 8'h20;
  localparam int RESET_PS = 20000;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  always #444 core_clk = ~core_clk;
  initial begin
    #137;
    forever #1000 fab_clk = ~fab_clk;
  end

  logic core_reset_n;
  logic fab_reset_n;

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

  // DUT
  logic        hsel = 1'b0;
  logic [7:0]  haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  logic                      config_req;
  logic                      config_ack;
  logic                      fab_enable;
  logic [3:0]                fab_users;
  logic                      config_valid;
  logic                      config_enable;
  logic [3:0]                config_users;
  logic                      event_req;
  logic                      event_ack;
  logic                      event_done;
  logic                      event_error;
  logic [MAX_USERS-1:0][5:0] event_selected;
  logic                      done_event = 1'b0;
  logic                      error_event = 1'b0;
  logic [MAX_USERS-1:0][5:0] done_selected = '0;

  qrd_ahb_regs u_regs (
    .clk            (fab_clk),
    .rst_n          (fab_reset_n),
    .ahb_hsel       (hsel),
    .ahb_haddr      (haddr),
    .ahb_htrans     (htrans),
    .ahb_hwrite     (hwrite),
    .ahb_hsize      (hsize),
    .ahb_hwdata     (hwdata),
    .ahb_hready     (hreadyout),
    .ahb_hrdata     (hrdata),
    .ahb_hreadyout  (hreadyout),
    .ahb_hresp      (hresp),
    .irq            (irq),
    .core_rst_n     (core_reset_n),
    .config_req     (config_req),
    .config_enable  (fab_enable),
    .config_users   (fab_users),
    .config_ack     (config_ack),
    .event_req      (event_req),
    .event_done     (event_done),
    .event_error    (event_error),
    .event_selected (event_selected),
    .event_ack      (event_ack)
  );

  qrd_core_crossing u_crossing (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .fab_rst_n        (fab_reset_n),
    .scan_en          (1'b0),
    .config_req       (config_req),
    .config_enable_in (fab_enable),
    .config_users_in  (fab_users),
    .config_ack       (config_ack),
    .config_valid     (config_valid),
    .config_enable    (config_enable),
    .config_users     (config_users),
    .done_event       (done_event),
    .error_event      (error_event),
    .done_selected    (done_selected),
    .event_req        (event_req),
    .event_done       (event_done),
    .event_error      (event_error),
    .event_selected   (event_selected),
    .event_ack        (event_ack)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t ps: %s", $time, message);
    errors++;
  endtask

  // MONITORS
  // The core must never hold a configuration that the registers never had,
  // and an event in the cycle of its clear must win.
  int collisions = 0;
  int config_loads = 0;
  logic [3:0] config_log [$];

  always @(posedge core_clk) begin
    if (u_crossing.config_take) begin
      config_loads <= config_loads + 1;
      config_log.push_back(fab_users);
      if (fab_users == 4'd0 || fab_users > 4'd8) begin
        fail($sformatf("core loaded USERS %0d", fab_users));
      end
    end
  end

  always @(posedge fab_clk) begin
    if (fab_reset_n && u_regs.event_take && (u_regs.irq_clear & u_regs.irq_event) != 2'b00) begin
      collisions <= collisions + 1;
      #1;
      if ((u_regs.irq_status & {event_error, event_done}) != {event_error, event_done}) begin
        fail("an event lost against a clear in the same cycle");
      end
    end
  end

  always @(negedge fab_clk) begin
    if (!fab_reset_n && (!hreadyout || hresp)) begin
      fail("slave not idle during fab reset");
    end
    if (!(u_regs.phase_valid && !u_regs.phase_write) && hrdata !== 32'd0) begin
      fail("hrdata not 0 outside a read data phase");
    end
  end

  // AHB-LITE MASTER
  // Transfers are issued back to back: the address phase of one overlaps
  // the data phase of the one before.
  typedef struct {
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [31:0] read_data;
    logic        error;
    int          waits;
  } transfer_t;

  transfer_t transfers [$];

  task automatic ahb_run();
    int issued = 0;
    int completed = 0;
    int in_data = -1;
    while (completed < transfers.size()) begin
      if (issued < transfers.size() && (in_data < 0 || hreadyout)) begin
        hsel <= 1'b1;
        htrans <= 2'b10;
        hwrite <= transfers[issued].write;
        haddr <= transfers[issued].address;
        hsize <= transfers[issued].size;
      end else if (in_data < 0 || hreadyout) begin
        hsel <= 1'b0;
        htrans <= 2'b00;
      end
      @(posedge fab_clk);
      if (in_data >= 0) begin
        if (hreadyout) begin
          transfers[in_data].read_data = hrdata;
          transfers[in_data].error = hresp;
          completed++;
          in_data = -1;
        end else begin
          transfers[in_data].waits = transfers[in_data].waits + 1;
          if (hresp) begin
            transfers[in_data].error = 1'b1;
          end
        end
      end
      if (in_data < 0 && hsel && htrans[1] && issued < transfers.size() && completed == issued) begin
        in_data = issued;
        issued++;
      end
      #1;
      if (in_data >= 0) begin
        hwdata <= transfers[in_data].data;
      end
    end
    hsel <= 1'b0;
    htrans <= 2'b00;
  endtask

  function automatic transfer_t make(input logic write, input logic [7:0] address,
                                     input logic [31:0] data, input logic [2:0] size = 3'b010);
    transfer_t item;
    item.write = write;
    item.address = address;
    item.data = data;
    item.size = size;
    item.read_data = 'x;
    item.error = 1'b0;
    item.waits = 0;
    return item;
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    transfers = {make(1'b1, address, data)};
    ahb_run();
    if (transfers[0].error) begin
      fail($sformatf("write to %h got ERROR", address));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    transfers = {make(1'b0, address, 0)};
    ahb_run();
    data = transfers[0].read_data;
    if (transfers[0].error || transfers[0].waits != 0) begin
      fail($sformatf("read of %h got ERROR or waited", address));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
    end
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge fab_clk);
    #1;
  endtask

  // Wait until the configuration has reached the core, then compare.
  task automatic expect_config_settled(input logic enable, input logic [3:0] users);
    logic [31:0] status;
    int polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[0] && polls < 50);
    fab_cycles(4);
    if (status[0]) begin
      fail("CONFIG_BUSY never cleared");
    end
    if (!config_valid || config_enable !== enable || config_users !== users) begin
      fail($sformatf("core configuration valid %b enable %b users %0d, expected enable %b users %0d",
                     config_valid, config_enable, config_users, enable, users));
    end
    expect_register(CONTROL, {31'd0, enable});
    expect_register(USERS, {28'd0, users});
  endtask

  // CORE EVENTS
  task automatic core_event(input logic done, input logic error, input logic [47:0] selected);
    @(negedge core_clk);
    done_event = done;
    error_event = error;
    done_selected = selected;
    @(negedge core_clk);
    done_event = 1'b0;
    error_event = 1'b0;
  endtask

  function automatic logic [31:0] selected_word(input logic [47:0] selected, input int first);
    logic [31:0] word;
    for (int m = 0; m < 4; m++) begin
      word[8*m +: 8] = {selected[6*(first+m)+5], 2'b00, selected[6*(first+m) +: 5]};
    end
    return word;
  endfunction

  task automatic wait_event_idle();
    int cycles = 0;
    while ((event_req || event_ack || u_crossing.pending_done || u_crossing.pending_error)
           && cycles < 100) begin
      fab_cycles(1);
      cycles++;
    end
    fab_cycles(4);
  endtask

  // RESETS AT THE MINIMUM LENGTH
  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #(RESET_PS);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fab_reset();
    fab_rst_n = 1'b0;
    #(RESET_PS);
    fab_rst_n = 1'b1;
  endtask

  // TEST SEQUENCE
  logic [31:0] data;
  logic [31:0] done_before;
  logic [47:0] selection;
  logic [3:0]  users_now;
  int          loads_before;

  initial begin
    #(RESET_PS);
    core_rst_n = 1'b1;
    #3000;
    fab_rst_n = 1'b1;
    fab_cycles(3);

    // Reset values
    expect_config_settled(1'b0, 4'd8);
    expect_register(IRQ_STATUS, 0);
    expect_register(IRQ_ENABLE, 0);
    expect_register(SELECTED_0, 0);
    expect_register(SELECTED_1, 0);
    expect_register(DONE_COUNT, 0);
    expect_register(ERROR_COUNT, 0);
    expect_register(8'h24, 0);
    expect_register(8'hFC, 0);

    // Writes, ignored values and read-only registers
    write_register(CONTROL, 32'h0000_0003);
    write_register(USERS, 3);
    expect_config_settled(1'b1, 4'd3);
    loads_before = config_loads;
    write_register(USERS, 0);
    write_register(USERS, 9);
    write_register(USERS, 32'h0000_0013);
    write_register(STATUS, 32'hFFFF_FFFF);
    write_register(DONE_COUNT, 32'hFFFF_FFFF);
    write_register(8'h40, 32'hFFFF_FFFF);
    expect_config_settled(1'b1, 4'd3);
    expect_register(DONE_COUNT, 0);
    if (config_loads != loads_before) begin
      fail("an ignored USERS write started a transfer");
    end

    // Error responses: two cycles, no effect
    transfers = {make(1'b1, CONTROL, 0, 3'b000)};
    ahb_run();
    if (!transfers[0].error || transfers[0].waits != 1) begin
      fail("byte write not answered with a two-cycle ERROR");
    end
    transfers = {make(1'b0, USERS, 0, 3'b001)};
    ahb_run();
    if (!transfers[0].error || transfers[0].waits != 1 || transfers[0].read_data !== 0) begin
      fail("halfword read not answered with a two-cycle ERROR");
    end
    transfers = {make(1'b1, 8'h05, 1)};
    ahb_run();
    if (!transfers[0].error || transfers[0].waits != 1) begin
      fail("misaligned write not answered with a two-cycle ERROR");
    end
    expect_config_settled(1'b1, 4'd3);

    // Back-to-back configuration writes: the second waits, both arrive in order
    config_log.delete();
    transfers = {make(1'b1, USERS, 4), make(1'b1, USERS, 2), make(1'b0, USERS, 0)};
    ahb_run();
    $display("back-to-back USERS writes: second waited %0d fab cycles", transfers[1].waits);
    if (transfers[0].waits != 0 || transfers[1].waits == 0) begin
      fail($sformatf("back-to-back USERS writes waited %0d and %0d cycles",
                     transfers[0].waits, transfers[1].waits));
    end
    if (transfers[2].read_data !== 2) begin
      fail("USERS does not read 2 after the second write");
    end
    expect_config_settled(1'b1, 4'd2);
    if (config_log.size() != 2 || config_log[0] != 4 || config_log[1] != 2) begin
      fail($sformatf("core loaded %p, expected 4 then 2", config_log));
    end

    // Events, interrupt and write-one-to-clear
    selection = {6'h20 | 6'd9, 6'h20 | 6'd31, 6'h20 | 6'd0, 6'h20 | 6'd17,
                 6'h20 | 6'd4, 6'h20 | 6'd8, 6'h20 | 6'd12, 6'h20 | 6'd3};
    core_event(1'b1, 1'b0, selection);
    wait_event_idle();
    expect_register(IRQ_STATUS, 1);
    expect_register(DONE_COUNT, 1);
    expect_register(SELECTED_0, selected_word(selection, 0));
    expect_register(SELECTED_1, selected_word(selection, 4));
    if (irq) begin
      fail("irq set while IRQ_ENABLE is 0");
    end
    write_register(IRQ_ENABLE, 3);
    fab_cycles(2);
    if (!irq) begin
      fail("irq not set for an enabled DONE");
    end
    write_register(IRQ_STATUS, 1);
    fab_cycles(2);
    if (irq) begin
      fail("irq still set after DONE was cleared");
    end
    core_event(1'b0, 1'b1, '0);
    wait_event_idle();
    expect_register(IRQ_STATUS, 2);
    expect_register(ERROR_COUNT, 1);
    expect_register(SELECTED_0, selected_word(selection, 0));
    write_register(IRQ_STATUS, 3);
    core_event(1'b1, 1'b1, {8{6'h25}});
    wait_event_idle();
    expect_register(IRQ_STATUS, 3);
    expect_register(DONE_COUNT, 2);
    expect_register(ERROR_COUNT, 2);
    write_register(IRQ_STATUS, 3);

    // Events against clears, swept across the fab cycle
    for (int offset = 0; offset < 40; offset++) begin
      core_event(1'b1, 1'b0, {8{6'h21}});
      repeat (offset % 8) @(negedge core_clk);
      write_register(IRQ_STATUS, 1);
      wait_event_idle();
    end
    read_register(DONE_COUNT, data);
    if (data !== 42) begin
      fail($sformatf("DONE_COUNT %0d after the sweep, expected 42", data));
    end
    $display("event and clear in one cycle: %0d times", collisions);
    if (collisions == 0) begin
      fail("the sweep never put an event and a clear in one cycle");
    end
    write_register(IRQ_STATUS, 3);

    // Core reset alone: in each core cycle of a configuration transfer
    for (int offset = 0; offset < 14; offset++) begin
      users_now = 4'(1 + offset % 8);
      fork
        write_register(USERS, {28'd0, users_now});
        begin
          repeat (offset) @(posedge core_clk);
          pulse_core_reset();
        end
      join
      read_register(STATUS, data);
      if (!data[1] && core_rst_n == 1'b0) begin
        fail("CORE_IN_RESET not shown");
      end
      expect_config_settled(1'b1, users_now);
    end
    expect_register(DONE_COUNT, 42);
    expect_register(IRQ_STATUS, 0);

    // Core reset alone during an event transfer: the event arrives or is dropped, never doubled
    for (int offset = 0; offset < 14; offset++) begin
      read_register(DONE_COUNT, done_before);
      core_event(1'b1, 1'b0, {8{6'h22}});
      repeat (offset) @(posedge core_clk);
      pulse_core_reset();
      wait_event_idle();
      read_register(DONE_COUNT, data);
      if (data != done_before && data != done_before + 1) begin
        fail($sformatf("DONE_COUNT went from %0d to %0d across a core reset", done_before, data));
      end
      write_register(IRQ_STATUS, 3);
    end

    // An event in the first core cycle after core reset
    read_register(DONE_COUNT, done_before);
    core_rst_n = 1'b0;
    #(RESET_PS);
    core_rst_n = 1'b1;
    @(posedge core_reset_n);
    done_event = 1'b1;
    @(negedge core_clk);
    @(negedge core_clk);
    done_event = 1'b0;
    wait_event_idle();
    expect_register(DONE_COUNT, done_before + 1);
    expect_config_settled(1'b1, 4'd6);
    write_register(IRQ_STATUS, 3);

    // Fab reset alone: registers return to reset values and the core follows
    for (int offset = 0; offset < 8; offset++) begin
      write_register(CONTROL, 1);
      write_register(USERS, 5);
      expect_config_settled(1'b1, 4'd5);
      fork
        write_register(USERS, 7);
        begin
          repeat (offset) @(posedge fab_clk);
          pulse_fab_reset();
        end
      join
      @(posedge fab_reset_n);
      #1;
      if (config_valid && core_reset_n) begin
        fail("core kept its configuration through a fab reset");
      end
      expect_config_settled(1'b0, 4'd8);
      expect_register(DONE_COUNT, 0);
      expect_register(IRQ_STATUS, 0);
    end

    // Events raised during a fab reset are lost
    fab_rst_n = 1'b0;
    #5000;
    core_event(1'b1, 1'b1, {8{6'h23}});
    #(RESET_PS);
    fab_rst_n = 1'b1;
    @(posedge fab_reset_n);
    fab_cycles(10);
    expect_register(IRQ_STATUS, 0);
    expect_register(DONE_COUNT, 0);
    expect_register(ERROR_COUNT, 0);

    // An access in the first fab cycle after fab reset
    fab_rst_n = 1'b0;
    #(RESET_PS);
    fab_rst_n = 1'b1;
    @(posedge fab_reset_n);
    #1;
    write_register(USERS, 6);
    expect_register(USERS, 6);
    expect_config_settled(1'b0, 4'd6);

    // Event during a fab reset transfer, in each fab cycle
    for (int offset = 0; offset < 8; offset++) begin
      core_event(1'b1, 1'b0, {8{6'h24}});
      repeat (offset) @(posedge fab_clk);
      pulse_fab_reset();
      @(posedge fab_reset_n);
      wait_event_idle();
      read_register(DONE_COUNT, data);
      if (data > 1) begin
        fail($sformatf("DONE_COUNT %0d after a fab reset", data));
      end
      expect_config_settled(1'b0, 4'd8);
      core_event(1'b1, 1'b0, {8{6'h24}});
      wait_event_idle();
      read_register(DONE_COUNT, done_before);
      if (done_before != data + 1) begin
        fail("events stopped after a fab reset");
      end
    end

    // Both resets, random overlap, from random traffic
    for (int trial = 0; trial < 30; trial++) begin
      users_now = 4'($urandom_range(1, 8));
      fork
        write_register(USERS, {28'd0, users_now});
        core_event(1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), {8{6'h26}});
        begin
          #($urandom_range(0, 8000));
          core_rst_n = 1'b0;
          #($urandom_range(0, 10000));
          fab_rst_n = 1'b0;
          #(RESET_PS);
          core_rst_n = 1'b1;
          #($urandom_range(0, 10000));
          fab_rst_n = 1'b1;
        end
      join
      @(posedge fab_reset_n);
      wait_event_idle();
      expect_config_settled(1'b0, 4'd8);
      expect_register(DONE_COUNT, 0);
      expect_register(IRQ_STATUS, 0);
    end

    if (errors == 0) begin
      $display("PASS tb_regs");
    end else begin
      $display("FAIL tb_regs: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50000000;
    $display("FAIL tb_regs: time-out");
    $finish;
  end

endmodule
