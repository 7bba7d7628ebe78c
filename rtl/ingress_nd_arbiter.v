// Non-data output arbiter, round-robin by packet over the four lanes with a four-beat queue.
module ingress_nd_arbiter (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   lane_request,
  input  wire [27:0]  lane_beats,      // 7 per lane
  input  wire [511:0] lane_header,     // 128 per lane
  input  wire [511:0] lane_read_data,  // 128 per lane
  output reg  [3:0]   lane_take,
  output reg  [3:0]   lane_read,
  output reg  [3:0]   lane_done,
  output reg          header_phase,
  input  wire         nd_ready,
  output wire         nd_valid,
  output wire [127:0] nd_data,
  output wire         nd_last,
  output wire [1:0]   nd_lane
);

  localparam HEADER1 = 1'b0;
  localparam PAYLOAD = 1'b1;

  // PACKET STATE

  reg       busy;
  reg [1:0] owner;
  reg       step;
  reg [6:0] remaining;
  reg [1:0] last_owner;
  reg [2:0] occupancy;   // beats issued and not yet taken from the queue

  // ROUND-ROBIN CHOICE

  reg [1:0] choice;
  reg       found;
  reg [1:0] candidate;
  reg [6:0] choice_beats;
  integer   offset;

  always @(*) begin
    choice = last_owner;
    found = 1'b0;
    for (offset = 1; offset <= 4; offset = offset + 1) begin
      candidate = last_owner + offset[1:0];
      if (!found && lane_request[candidate]) begin
        choice = candidate;
        found = 1'b1;
      end
    end
  end

  always @(*) begin
    case (choice)
      2'd0: choice_beats = lane_beats[6:0];
      2'd1: choice_beats = lane_beats[13:7];
      2'd2: choice_beats = lane_beats[20:14];
      default: choice_beats = lane_beats[27:21];
    endcase
  end

  // ISSUE

  // A beat is issued only while fewer than four are in flight or queued, so the queue never
  // overflows and nd_ready stays out of the issue path.
  wire       credit;
  wire       issue_first;
  wire       issue_header1;
  wire       issue_payload;
  wire       issue;
  wire       issue_last;
  wire [1:0] issue_lane;
  wire       pop;

  assign credit = (occupancy != 3'd4);
  assign issue_first = ~busy & found & credit;
  assign issue_header1 = busy & credit & (step == HEADER1);
  assign issue_payload = busy & credit & (step == PAYLOAD);
  assign issue = issue_first | issue_header1 | issue_payload;
  assign issue_last = (issue_header1 & (remaining == 7'd0)) | (issue_payload & (remaining == 7'd1));
  assign issue_lane = busy ? owner : choice;

  always @(*) begin
    lane_take = 4'd0;
    lane_read = 4'd0;
    lane_take[choice] = issue_first;
    lane_read[owner] = issue_payload;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      owner <= 2'd0;
      step <= HEADER1;
      remaining <= 7'd0;
      last_owner <= 2'd3;
      lane_done <= 4'd0;
    end else begin
      if (issue_first) begin
        busy <= 1'b1;
        owner <= choice;
        last_owner <= choice;
        step <= HEADER1;
        remaining <= choice_beats;
      end else if (issue_header1) begin
        busy <= (remaining != 7'd0);
        step <= PAYLOAD;
      end else if (issue_payload) begin
        busy <= (remaining != 7'd1);
        remaining <= remaining - 7'd1;
      end

      // Done is one cycle late, so the lane keeps its descriptor while beat 1 is formed
      lane_done <= 4'd0;
      lane_done[owner] <= issue_last;
    end
  end

  // BEAT PIPELINE

  reg         first_valid;
  reg         first_header;
  reg         first_last;
  reg [1:0]   first_lane;
  reg         second_valid;
  reg         second_payload;
  reg         second_last;
  reg [1:0]   second_lane;
  reg [127:0] second_header;
  reg [127:0] header_select;
  wire        header_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_header <= 1'b0;
      first_last <= 1'b0;
      first_lane <= 2'd0;
      header_phase <= 1'b0;
      second_valid <= 1'b0;
      second_payload <= 1'b0;
      second_last <= 1'b0;
      second_lane <= 2'd0;
    end else begin
      first_valid <= issue;
      first_header <= issue_first | issue_header1;
      first_last <= issue_last;
      first_lane <= issue_lane;
      header_phase <= issue_header1;
      second_valid <= first_valid;
      second_payload <= ~first_header;
      second_last <= first_last;
      second_lane <= first_lane;
    end
  end

  always @(*) begin
    case (first_lane)
      2'd0: header_select = lane_header[127:0];
      2'd1: header_select = lane_header[255:128];
      2'd2: header_select = lane_header[383:256];
      default: header_select = lane_header[511:384];
    endcase
  end

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (first_valid & first_header),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always @(posedge header_clk) begin
    second_header <= header_select;
  end

  // OUTPUT QUEUE

  reg [127:0] read_select;
  wire [127:0] incoming;

  always @(*) begin
    case (second_lane)
      2'd0: read_select = lane_read_data[127:0];
      2'd1: read_select = lane_read_data[255:128];
      2'd2: read_select = lane_read_data[383:256];
      default: read_select = lane_read_data[511:384];
    endcase
  end

  assign incoming = second_payload ? read_select : second_header;

  reg  [3:0]   queue_valid;
  reg  [3:0]   queue_last;
  reg  [7:0]   queue_lane;
  wire [511:0] queue_data;   // entry k at [127+128*k -: 128], entry 0 drives nd_data
  wire [3:0]   shifted_valid;
  wire [3:0]   write_slot;
  wire [3:0]   load;

  assign pop = queue_valid[0] & nd_ready;
  assign shifted_valid = pop ? {1'b0, queue_valid[3:1]} : queue_valid;
  assign write_slot = {4{second_valid}} & ~shifted_valid & {shifted_valid[2:0], 1'b1};
  assign load = {4{pop}} | write_slot;

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_queue
      wire        entry_clk;
      reg [127:0] value;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (load[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      if (entry < 3) begin : g_shift
        always @(posedge entry_clk) begin
          value <= write_slot[entry] ? incoming : queue_data[255+128*entry -: 128];
        end
      end else begin : g_top
        always @(posedge entry_clk) begin
          value <= incoming;
        end
      end

      assign queue_data[127+128*entry -: 128] = value;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 4'd0;
      occupancy <= 3'd0;
    end else begin
      queue_valid <= shifted_valid | write_slot;
      occupancy <= occupancy + {2'd0, issue} - {2'd0, pop};
    end
  end

  // Last and lane fields keep a reset, so nd_last and nd_lane are never unknown
  wire [3:0] last_above;
  wire [7:0] lane_above;
  integer    position;

  assign last_above = {1'b0, queue_last[3:1]};
  assign lane_above = {2'd0, queue_lane[7:2]};

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_last <= 4'd0;
      queue_lane <= 8'd0;
    end else begin
      for (position = 0; position < 4; position = position + 1) begin
        if (write_slot[position]) begin
          queue_last[position] <= second_last;
          queue_lane[2*position +: 2] <= second_lane;
        end else if (pop) begin
          queue_last[position] <= last_above[position];
          queue_lane[2*position +: 2] <= lane_above[2*position +: 2];
        end
      end
    end
  end

  assign nd_valid = queue_valid[0];
  assign nd_data = queue_data[127:0];
  assign nd_last = queue_last[0];
  assign nd_lane = queue_lane[1:0];

endmodule
