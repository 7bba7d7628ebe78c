// Newest read-modify-write result, its pending write-back and the memory port control.
module bank_write_back #(
  parameter TAGS_PER_BANK = 512,
  parameter INDEX_BITS = (TAGS_PER_BANK > 512) ? 10 : ((TAGS_PER_BANK > 256) ? 9 : 8),
  parameter MACROS = TAGS_PER_BANK / 256
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,
  input  wire                  result_valid,
  input  wire [INDEX_BITS-1:0] result_index,
  input  wire                  result_bit,
  input  wire [118:0]          result_context,
  input  wire [63:0]           result_bitmap,
  input  wire                  result_write,
  output reg                   last_present,
  output reg  [INDEX_BITS-1:0] last_index,
  output reg                   last_bit,
  output reg  [118:0]          last_context,
  output reg  [63:0]           last_bitmap,
  input  wire                  read_valid,
  input  wire [INDEX_BITS-1:0] read_index,
  input  wire                  sweep_active,
  input  wire [7:0]            sweep_address,
  output wire [MACROS-1:0]     context_ce,
  output wire [MACROS-1:0]     context_we,
  output wire [MACROS-1:0]     bitmap_ce,
  output wire [MACROS-1:0]     bitmap_we,
  output wire [8*MACROS-1:0]   macro_address,
  output wire [127:0]          context_wdata,
  output wire [63:0]           bitmap_wdata
);

  reg                  pending;
  wire                 last_clk;
  wire [MACROS-1:0]    read_here;
  wire [MACROS-1:0]    drain_here;
  wire                 drain;

  // NEWEST RESULT
  // The write-back is taken from the newest result itself. Results land at least
  // two cycles apart and reads come at least two cycles apart, so a pending write
  // always drains before or in the cycle that the next result lands.
  always @(posedge clk) begin
    if (!rst_n) begin
      last_present <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (result_valid)
        last_present <= 1'b1;
      if (result_valid)
        pending <= result_write;
      else if (drain)
        pending <= 1'b0;
    end
  end

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always @(posedge last_clk) begin
    last_index <= result_index;
    last_bit <= result_bit;
    last_context <= result_context;
    last_bitmap <= result_bitmap;
  end

  // MEMORY PORTS
  // Reads win, and the pending write drains in the first cycle without a read of its macro.
  genvar m;
  generate
    for (m = 0; m < MACROS; m = m + 1) begin : port
      assign read_here[m] = read_valid & ((read_index >> 8) == m);
      assign drain_here[m] = pending & ((last_index >> 8) == m) & ~read_here[m];
      assign context_ce[m] = read_here[m] | drain_here[m];
      assign context_we[m] = drain_here[m];
      assign bitmap_ce[m] = read_here[m] | drain_here[m] | sweep_active;
      assign bitmap_we[m] = drain_here[m] | sweep_active;
      assign macro_address[8*m +: 8] = sweep_active ? sweep_address : (read_here[m] ? read_index[7:0] : last_index[7:0]);
    end
  endgenerate

  assign drain = |drain_here;
  assign context_wdata = {9'd0, last_context};
  assign bitmap_wdata = last_bitmap & {64{~sweep_active}};

endmodule
