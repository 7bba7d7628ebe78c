// Two-port 128 x 64 buffer memory, one write port and one read port.
module sram_2p_128x64 (
  input  wire        clk,
  input  wire        wen,
  input  wire [6:0]  waddr,
  input  wire [63:0] wdata,
  input  wire        ren,
  input  wire [6:0]  raddr,
  output wire [63:0] rdata
);

  // Whole-word writes only, so every mask bit is set
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
