// In-order frame queue read by the burst requester and by the staging reader.
module bank_frame_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        push,
  input  wire        push_drop,
  input  wire        push_completion,
  input  wire        push_slot_error,
  input  wire [16:0] push_count,
  input  wire [9:0]  push_tag,
  input  wire [63:4] push_address,
  input  wire [3:0]  push_lane,
  input  wire [3:0]  push_end_lane,
  input  wire [5:0]  push_stage_last,
  input  wire        push_flush,
  input  wire [7:0]  push_first_length,
  input  wire        push_split,
  input  wire [7:0]  push_second_length,
  input  wire        request_advance,
  input  wire        data_advance,
  output reg  [2:0]  write_pointer,
  output reg  [2:0]  request_pointer,
  output wire        request_valid,
  output wire        request_drop,
  output wire        request_completion,
  output wire        request_slot_error,
  output wire [16:0] request_count,
  output wire [9:0]  request_tag,
  output wire [63:4] request_address,
  output wire [7:0]  request_first_length,
  output wire        request_split,
  output wire [7:0]  request_second_length,
  output wire        data_valid,
  output wire        data_drop,
  output wire [3:0]  data_lane,
  output wire [3:0]  data_end_lane,
  output wire [5:0]  data_stage_last,
  output wire        data_flush,
  output wire [7:0]  data_first_length,
  output wire        data_block
);

  localparam ENTRY_BITS = 122;

  reg  [2:0]              data_pointer;
  wire [2:0]              distance;
  wire [ENTRY_BITS-1:0]   push_entry;
  wire [4*ENTRY_BITS-1:0] entry_flat;
  wire [ENTRY_BITS-1:0]   request_entry;
  wire [ENTRY_BITS-1:0]   data_entry;

  assign push_entry = {push_drop, push_completion, push_slot_error, push_count, push_tag, push_address,
                       push_lane, push_end_lane, push_stage_last, push_flush, push_first_length,
                       push_split, push_second_length};

  // ENTRIES
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : entry
      wire                 entry_clk;
      reg [ENTRY_BITS-1:0] data;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push & (write_pointer[1:0] == k)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= push_entry;
      end

      assign entry_flat[k*ENTRY_BITS +: ENTRY_BITS] = data;
    end
  endgenerate

  // POINTERS
  // An entry is free once both readers have passed it. The data side runs at most
  // two entries ahead of the request side, so with two staging slots the queue holds
  // at most four entries.
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      request_pointer <= 3'd0;
      data_pointer <= 3'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (request_advance)
        request_pointer <= request_pointer + 3'd1;
      if (data_advance)
        data_pointer <= data_pointer + 3'd1;
    end
  end

  assign distance = data_pointer - request_pointer;
  assign data_block = distance == 3'd2;

  // REQUEST SIDE
  assign request_entry = entry_flat[request_pointer[1:0]*ENTRY_BITS +: ENTRY_BITS];
  assign request_valid = request_pointer != write_pointer;
  assign request_drop = request_entry[121];
  assign request_completion = request_entry[120];
  assign request_slot_error = request_entry[119];
  assign request_count = request_entry[118:102];
  assign request_tag = request_entry[101:92];
  assign request_address = request_entry[91:32];
  assign request_first_length = request_entry[16:9];
  assign request_split = request_entry[8];
  assign request_second_length = request_entry[7:0];

  // DATA SIDE
  assign data_entry = entry_flat[data_pointer[1:0]*ENTRY_BITS +: ENTRY_BITS];
  assign data_valid = data_pointer != write_pointer;
  assign data_drop = data_entry[121];
  assign data_lane = data_entry[31:28];
  assign data_end_lane = data_entry[27:24];
  assign data_stage_last = data_entry[23:18];
  assign data_flush = data_entry[17];
  assign data_first_length = data_entry[16:9];

endmodule
