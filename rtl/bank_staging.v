// Payload staging memory with two frame slots of 64 beats.
module bank_staging (
  input  wire         clk,
  input  wire         write_enable,
  input  wire [6:0]   write_address,
  input  wire [127:0] write_data,
  input  wire         read_enable,
  input  wire [6:0]   read_address,
  output reg  [127:0] read_data
);

  wire [63:0] high_rdata;
  wire [63:0] low_rdata;

  // MACROS
  sram_2p_128x64 u_stage_high (
    .clk   (clk),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (write_data[127:64]),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (high_rdata)
  );

  sram_2p_128x64 u_stage_low (
    .clk   (clk),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (write_data[63:0]),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (low_rdata)
  );

  // OUTPUT REGISTER
  always @(posedge clk) begin
    read_data <= {high_rdata, low_rdata};
  end

endmodule
