// Burst and completion requests on the write bus, in frame order.
module bank_burst (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        wr_gnt,
  input  wire [2:0]  request_pointer,
  input  wire        frame_valid,
  input  wire        frame_drop,
  input  wire        frame_completion,
  input  wire        frame_slot_error,
  input  wire [16:0] frame_count,
  input  wire [9:0]  frame_tag,
  input  wire [63:4] frame_address,
  input  wire [7:0]  frame_first_length,
  input  wire        frame_split,
  input  wire [7:0]  frame_second_length,
  output wire        frame_advance,
  input  wire        completion_valid,
  input  wire [2:0]  completion_sequence,
  input  wire [9:0]  completion_tag,
  input  wire [2:0]  completion_status,
  input  wire [16:0] completion_count,
  output wire        completion_pop,
  output reg         wr_req,
  output reg         wr_cpl,
  output reg  [63:0] wr_addr,
  output reg  [7:0]  wr_len,
  output reg  [9:0]  wr_tag,
  output reg  [31:0] wr_info
);

  localparam [1:0] PHASE_FIRST = 2'd0;
  localparam [1:0] PHASE_SECOND = 2'd1;
  localparam [1:0] PHASE_COMPLETION = 2'd2;

  reg  [1:0]   phase;
  reg  [26:0]  page_low;
  wire [63:12] next_page;
  wire         free;
  wire         queued_turn;
  wire         frame_turn;
  wire         first_burst;
  wire         second_burst;
  wire         frame_finish;
  wire         frame_skip;
  wire         queued_finish;
  wire         burst_load;
  wire         load;
  wire [2:0]   frame_status;
  wire         bundle_clk;

  // NEXT REQUEST
  // A completion is requested as soon as the last burst before it is granted, while that
  // burst may still be sending beats. The merger holds the completion until every earlier
  // burst of this bank is answered, and no response can come before its burst's beats.
  assign free = ~wr_req | wr_gnt;
  assign queued_turn = completion_valid & (completion_sequence == request_pointer) & (phase == PHASE_FIRST);
  assign frame_turn = ~queued_turn & frame_valid;

  assign first_burst = free & frame_turn & (phase == PHASE_FIRST) & ~frame_drop;
  assign second_burst = free & frame_turn & (phase == PHASE_SECOND);
  assign frame_finish = free & frame_turn & ((phase == PHASE_COMPLETION) | ((phase == PHASE_FIRST) & frame_drop & frame_completion));
  assign frame_skip = frame_turn & (phase == PHASE_FIRST) & frame_drop & ~frame_completion;
  assign queued_finish = free & queued_turn;

  assign burst_load = first_burst | second_burst;
  assign load = burst_load | frame_finish | queued_finish;
  assign frame_advance = frame_skip | frame_finish | (first_burst & ~frame_split & ~frame_completion) | (second_burst & ~frame_completion);
  assign completion_pop = queued_finish;
  assign frame_status = frame_slot_error ? 3'd2 : 3'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_FIRST;
      wr_req <= 1'b0;
    end else begin
      if (first_burst)
        phase <= frame_split ? PHASE_SECOND : (frame_completion ? PHASE_COMPLETION : PHASE_FIRST);
      else if (second_burst)
        phase <= frame_completion ? PHASE_COMPLETION : PHASE_FIRST;
      else if (frame_finish)
        phase <= PHASE_FIRST;
      if (free)
        wr_req <= load;
    end
  end

  // REQUEST BUNDLE
  clock_gate u_bundle_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bundle_clk)
  );

  always @(posedge bundle_clk) begin
    if (!rst_n)
      wr_cpl <= 1'b0;
    else
      wr_cpl <= frame_finish | queued_finish;
  end

  always @(posedge bundle_clk) begin
    wr_addr <= second_burst ? {next_page, 12'd0} : {frame_address, 4'd0};
    wr_len <= second_burst ? frame_second_length : frame_first_length;
    wr_tag <= queued_finish ? completion_tag : frame_tag;
    wr_info <= queued_finish ? {completion_count, completion_status, 2'd0, completion_tag} : {frame_count, frame_status, 2'd0, frame_tag};
  end

  // The second burst starts on the next 4 KB page of the first. The page number is
  // incremented in two cycles, which the grant of the first burst always leaves.
  always @(posedge clk) begin
    page_low <= {1'b0, wr_addr[37:12]} + 27'd1;
  end

  assign next_page = {wr_addr[63:38] + {25'd0, page_low[26]}, page_low[25:0]};

endmodule
