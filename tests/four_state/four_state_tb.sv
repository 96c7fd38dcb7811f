`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD_NS = 0.888;   // 0.8888 ns at the 1 ps resolution
  localparam real FAB_PERIOD_NS = 2.0;
  localparam real RESET_NS = 20.0;          // minimum reset length of both inputs
  localparam int ACT_EDGES = 3;             // two synchronizer flops, then the synchronous reset
  localparam int RUN_FAB_CYCLES = 400;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  // CLOCKS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;

  // fab_clk starts off the core edges, so the two domains never share a timestep.
  initial begin
    #0.31;
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = !fab_clk;
  end

  // DESIGN
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  wire          s_axis_tready;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  logic         m_axis_tready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = '0;
  logic [1:0]   ahb_htrans = HTRANS_IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = HSIZE_WORD;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire          irq;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;

  // The interconnect returns this slave's HREADYOUT only in its own data phase.
  logic data_phase = 1'b0;
  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  rockling_qrd dut (.*);

  // CHECK WINDOWS
  logic core_armed = 1'b0;
  logic fab_armed = 1'b0;
  realtime core_armed_at;
  realtime fab_armed_at;
  int failures = 0;

  initial begin
    repeat (ACT_EDGES) @(posedge core_clk);
    #0.01;
    core_armed = 1'b1;
    core_armed_at = $realtime;
  end

  initial begin
    repeat (ACT_EDGES) @(posedge fab_clk);
    #0.01;
    fab_armed = 1'b1;
    fab_armed_at = $realtime;
  end

  task automatic flag(string name, logic value);
    failures++;
    if (failures <= 20) begin
      $display("ERROR four_state: %s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  // A value only changes at an event, so checking at arming and at every
  // change covers every instant of the window.
  always @(core_armed or s_axis_tready) if (core_armed && $isunknown(s_axis_tready)) flag("s_axis_tready", s_axis_tready);
  always @(core_armed or m_axis_tvalid) if (core_armed && $isunknown(m_axis_tvalid)) flag("m_axis_tvalid", m_axis_tvalid);
  always @(core_armed or m_axis_tlast) if (core_armed && $isunknown(m_axis_tlast)) flag("m_axis_tlast", m_axis_tlast);
  always @(fab_armed or ahb_hreadyout) if (fab_armed && $isunknown(ahb_hreadyout)) flag("ahb_hreadyout", ahb_hreadyout);
  always @(fab_armed or ahb_hresp) if (fab_armed && $isunknown(ahb_hresp)) flag("ahb_hresp", ahb_hresp);
  always @(fab_armed or irq) if (fab_armed && $isunknown(irq)) flag("irq", irq);

  // AHB READ
  int reads_done = 0;

  task automatic ahb_read(logic [7:0] address);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b0;
    @(posedge fab_clk);
    data_phase <= 1'b1;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    do @(posedge fab_clk); while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp !== 1'b0 || $isunknown(ahb_hrdata)) begin
      failures++;
      $display("ERROR four_state: read of 0x%02h gave hresp %b data %h", address, ahb_hresp, ahb_hrdata);
    end
    data_phase <= 1'b0;
    reads_done++;
  endtask

  // SEQUENCE
  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;

    repeat (20) @(posedge fab_clk);
    ahb_read(8'h00);
    ahb_read(8'h04);
    ahb_read(8'h08);
    repeat (100) @(posedge fab_clk);
    ahb_read(8'h0C);
    ahb_read(8'h1C);
    ahb_read(8'h08);
    repeat (RUN_FAB_CYCLES - 150) @(posedge fab_clk);

    $display("four_state: checked from %0d ps (core) and %0d ps (fab), reset released at %0d ps, %0d AHB reads",
             longint'(core_armed_at * 1000.0), longint'(fab_armed_at * 1000.0), longint'(RESET_NS * 1000.0), reads_done);
    $display("four_state: run ended at %0d ps", longint'($realtime * 1000.0));
    if (failures == 0 && reads_done == 6) begin
      $display("PASS four_state");
    end else begin
      $display("FAIL four_state: %0d unknown values or failed reads", failures);
    end
    $finish;
  end

endmodule
