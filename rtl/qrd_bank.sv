// One tile's bank: the register-file macro shared by its tile and the top.
module qrd_bank
  import qrd_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       check_enable,  // access checks only

  // TILE PORT
  input  logic                       tile_ren,
  input  logic [BANK_ADDR_WIDTH-1:0] tile_raddr,
  input  logic                       tile_wen,
  input  logic [BANK_ADDR_WIDTH-1:0] tile_waddr,
  input  logic [BANK_DATA_WIDTH-1:0] tile_wdata,

  // TOP PORT
  input  logic                       top_ren,
  input  logic [BANK_ADDR_WIDTH-1:0] top_raddr,
  input  logic                       top_wen,
  input  logic [BANK_ADDR_WIDTH-1:0] top_waddr,
  input  logic [BANK_DATA_WIDTH-1:0] top_wdata,
  input  logic [BANK_DATA_WIDTH-1:0] top_wmask,

  output logic [BANK_DATA_WIDTH-1:0] rdata
);

  logic                       ram_ren;
  logic [BANK_ADDR_WIDTH-1:0] ram_raddr;
  logic                       ram_wen;
  logic [BANK_ADDR_WIDTH-1:0] ram_waddr;
  logic [BANK_DATA_WIDTH-1:0] ram_wdata;
  logic [BANK_DATA_WIDTH-1:0] ram_wmask;

  // PORT SELECTION
  assign ram_ren = tile_ren | top_ren;
  assign ram_raddr = tile_ren ? tile_raddr : top_raddr;
  assign ram_wen = tile_wen | top_wen;
  assign ram_waddr = tile_wen ? tile_waddr : top_waddr;
  assign ram_wdata = tile_wen ? tile_wdata : top_wdata;
  assign ram_wmask = tile_wen ? {BANK_DATA_WIDTH{1'b1}} : top_wmask;

  // CLOCK GATES
  // The macro draws its clock energy on every edge of each clock pin, idle or
  // not, so each port is clocked only in the cycles that it reads or writes.
  logic read_clk;
  logic write_clk;

  qrd_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (ram_ren),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  qrd_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (ram_wen),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fakeregfile_128x64 u_ram (
    .rclk      (read_clk),
    .ren_in    (ram_ren),
    .raddr_in  (ram_raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (ram_wen),
    .waddr_in  (ram_waddr),
    .wdata_in  (ram_wdata),
    .wmask_in  (ram_wmask)
  );

  // ACCESS RULES
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(tile_ren && top_ren))
        else $error("qrd_bank: tile and top read in one cycle");
      assert (!(tile_wen && top_wen))
        else $error("qrd_bank: tile and top write in one cycle");
      assert (!(ram_ren && ram_wen && ram_raddr == ram_waddr))
        else $error("qrd_bank: read and write of address %0d in one cycle", ram_waddr);
    end
  end

endmodule
