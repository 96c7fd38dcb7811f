// Pipelined square of a signed integer, three cycles from input to output.
module qrd_square #(
  parameter int WIDTH = 16
) (
  input  logic                 clk,
  input  logic [WIDTH-1:0]     value,     // signed
  output logic [2*WIDTH-1:0]   square
);

  localparam int LOW_WIDTH = WIDTH / 2;
  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

  logic [WIDTH-1:0]                magnitude;
  logic [2*HIGH_WIDTH-1:0]         high_high;
  logic [HIGH_WIDTH+LOW_WIDTH-1:0] high_low;
  logic [2*LOW_WIDTH-1:0]          low_low;

  logic [HIGH_WIDTH-1:0] high;
  logic [LOW_WIDTH-1:0]  low;

  // MAGNITUDE
  always_ff @(posedge clk) begin
    magnitude <= value[WIDTH-1] ? WIDTH'(-value) : value;
  end

  // PARTIAL PRODUCTS
  assign high = magnitude[WIDTH-1:LOW_WIDTH];
  assign low = magnitude[LOW_WIDTH-1:0];

  always_ff @(posedge clk) begin
    high_high <= high * high;
    high_low <= high * low;
    low_low <= low * low;
  end

  // SUM
  always_ff @(posedge clk) begin
    square <= ({high_high, {2*LOW_WIDTH{1'b0}}})
            + ((2*WIDTH)'(high_low) << (LOW_WIDTH + 1))
            + (2*WIDTH)'(low_low);
  end

endmodule
