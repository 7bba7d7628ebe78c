// Lane buffer of 128 beats, two 64-bit macros side by side.
module ingress_buffer (
  input  wire         clk,
  input  wire         write,
  input  wire [6:0]   write_address,
  input  wire [127:0] write_data,
  input  wire         read,
  input  wire [6:0]   read_address,
  output wire [127:0] read_data
);

  sram_2p_128x64 u_upper (
    .clk   (clk),
    .wen   (write),
    .waddr (write_address),
    .wdata (write_data[127:64]),
    .ren   (read),
    .raddr (read_address),
    .rdata (read_data[127:64])
  );

  sram_2p_128x64 u_lower (
    .clk   (clk),
    .wen   (write),
    .waddr (write_address),
    .wdata (write_data[63:0]),
    .ren   (read),
    .raddr (read_address),
    .rdata (read_data[63:0])
  );

endmodule
