// Registered five-way selector that drives one bank's input bus.
module top_bank_selector (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [3:0]   grant,            // this bank's lane grants
  input  wire [3:0]   lane_granted,     // xl_gnt from every bank
  input  wire [3:0]   lane_valid,       // xl_valid
  input  wire [511:0] lane_data,        // xl_data
  input  wire [63:0]  lane_control,     // xl_ctl
  input  wire         context_select,
  input  wire [127:0] context_data,
  input  wire [13:0]  context_tag,      // ctx_tag[15:2]
  output reg          bank_valid,       // xb_valid
  output reg  [127:0] bank_data,        // xb_data
  output reg  [15:0]  bank_control      // xb_ctl
);

  // LANE OWNERSHIP

  // A lane belongs to this bank from its grant here until a grant elsewhere,
  // which covers the header and every payload beat of the granted frame.
  reg [3:0] owned;

  always @(posedge clk) begin
    if (!rst_n)
      owned <= 4'd0;
    else
      owned <= grant | (owned & ~lane_granted);
  end

  wire [3:0] select = owned & lane_valid;

  // SELECT

  reg [127:0] data_next;
  reg [15:0]  control_next;
  integer     lane;

  always @(*) begin
    data_next = {128{context_select}} & context_data;
    control_next = {16{context_select}} & {context_tag, 2'd2};
    for (lane = 0; lane < 4; lane = lane + 1) begin
      data_next = data_next | ({128{select[lane]}} & lane_data[128*lane +: 128]);
      control_next = control_next | ({16{select[lane]}} & lane_control[16*lane +: 16]);
    end
  end

  // BUS REGISTER

  always @(posedge clk) begin
    if (!rst_n)
      bank_valid <= 1'b0;
    else
      bank_valid <= context_select | (|select);
  end

  always @(posedge clk) begin
    bank_data <= data_next;
    bank_control <= control_next;
  end

endmodule
