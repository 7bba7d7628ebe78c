// Byte aligner from stream order to the little-endian write beat.
module bank_aligner (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         slot_valid,
  input  wire         slot_flush,
  input  wire         slot_first,
  input  wire         slot_final,
  input  wire         slot_last,
  input  wire [3:0]   slot_lane,
  input  wire [3:0]   slot_end_lane,
  input  wire [127:0] read_data,
  output wire         push,
  output wire [127:0] push_data,
  output wire [15:0]  push_strobe,
  output wire         push_last
);

  reg         read_valid;
  reg         read_flush;
  reg         read_first;
  reg         read_final;
  reg         read_last;
  reg [3:0]   read_lane;
  reg [3:0]   read_end_lane;
  reg         align_valid;
  reg         align_flush;
  reg         align_first;
  reg         align_final;
  reg         align_last;
  reg [3:0]   align_lane;
  reg [3:0]   align_end_lane;
  reg [127:0] previous;

  wire [127:0] reversed;
  wire [255:0] shifted;
  wire [127:0] rotated;
  wire [15:0]  first_lanes;
  wire [15:0]  end_lanes;
  wire [127:0] lane_bits;
  wire         previous_clk;

  // CONTROL PIPELINE
  // The control follows the staging read through the macro and its output register.
  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      align_valid <= 1'b0;
    end else begin
      read_valid <= slot_valid;
      align_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    read_flush <= slot_flush;
    read_first <= slot_first;
    read_final <= slot_final;
    read_last <= slot_last;
    read_lane <= slot_lane;
    read_end_lane <= slot_end_lane;
    align_flush <= read_flush;
    align_first <= read_first;
    align_final <= read_final;
    align_last <= read_last;
    align_lane <= read_lane;
    align_end_lane <= read_end_lane;
  end

  // ROTATE
  // Stream byte k of a beat sits in bits [127-8k -: 8] and moves to lane (k + lane) mod 16.
  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : byte_order
      assign reversed[8*k +: 8] = read_data[127-8*k -: 8];
      assign lane_bits[8*k +: 8] = {8{first_lanes[k]}};
    end
  endgenerate

  assign shifted = {reversed, reversed} << {align_lane, 3'd0};
  assign rotated = shifted[255:128];

  // MERGE AND STROBES
  // Lanes below the start lane carry the tail of the previous beat.
  assign first_lanes = 16'hFFFF << align_lane;
  assign end_lanes = 16'hFFFF >> (4'd15 - align_end_lane);

  assign push = align_valid;
  assign push_data = (rotated & lane_bits) | (previous & ~lane_bits);
  assign push_strobe = (align_first ? first_lanes : 16'hFFFF) & (align_final ? end_lanes : 16'hFFFF);
  assign push_last = align_last;

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (align_valid & ~align_flush),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always @(posedge previous_clk) begin
    previous <= rotated;
  end

endmodule
