`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 10.0;        // shift mode, 100 MHz on both clocks
  localparam int MAX_CYCLES = 16384;

  logic                   clk = 1'b0;
  logic                   scan_en = 1'b1;
  logic [`SCAN_WIDTH-1:0] scan_in = '0;
  wire  [`SCAN_WIDTH-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = !clk;

  `SCAN_TOP dut (
    .core_clk (clk),
`ifdef FAB_CLOCK
    .fab_clk  (clk),
`endif
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // SHIFT
  // A bit driven before rising edge n is captured by the first flop at
  // edge n, and scan_out is recorded after every edge.
  logic [`SCAN_WIDTH-1:0] stimulus [0:MAX_CYCLES-1];
  string stimulus_file;
  string response_file;
  int cycles;
  int response;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("FAIL scan_shift: give +stimulus, +response and +cycles up to %0d", MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");

    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      scan_in = stimulus[n];
      @(posedge clk);
      #1;
      $fdisplay(response, "%b", scan_out);
    end

    $fclose(response);
    $display("scan_shift: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
