// Matches write responses and lost bursts to the oldest queued burst of their bank.
module top_response_match (
  input  wire [3:0]  lost,
  input  wire [3:0]  empty,
  input  wire [39:0] head_tag,
  input  wire        response_valid,
  input  wire [1:0]  response_id,
  input  wire        response_error,
  output wire        response_take,
  output wire [3:0]  pop,
  output wire        mark_set,
  output wire [1:0]  mark_bank,
  output wire [9:0]  mark_tag
);

  // Lost bursts are older than any burst a response can belong to, so they
  // are retired first, one a cycle, each marking its command as failed.
  wire drain = |lost;

  wire [3:0] drain_pick;
  assign drain_pick[0] = lost[0];
  assign drain_pick[1] = lost[1] & ~lost[0];
  assign drain_pick[2] = lost[2] & ~lost[1] & ~lost[0];
  assign drain_pick[3] = lost[3] & ~lost[2] & ~lost[1] & ~lost[0];

  wire [1:0] drain_bank = {drain_pick[3] | drain_pick[2], drain_pick[3] | drain_pick[1]};

  assign response_take = response_valid & ~drain;

  wire [3:0] response_bank;
  assign response_bank[0] = response_take & (response_id == 2'd0);
  assign response_bank[1] = response_take & (response_id == 2'd1);
  assign response_bank[2] = response_take & (response_id == 2'd2);
  assign response_bank[3] = response_take & (response_id == 2'd3);

  // A response with no burst queued for its ID is dropped
  wire response_matched = |(response_bank & ~empty);

  assign pop = drain ? drain_pick : (response_bank & ~empty);
  assign mark_set = drain | (response_matched & response_error);
  assign mark_bank = drain ? drain_bank : response_id;
  assign mark_tag = head_tag[10*mark_bank +: 10];

endmodule
