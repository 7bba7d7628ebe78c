// Matches write responses and lost bursts to their banks and retires answered bursts onto the error marks.
module top_response_match (
  input  wire [3:0]  lost,
  input  wire [3:0]  empty,
  input  wire        response_valid,
  input  wire [1:0]  response_id,
  input  wire        response_error,
  output wire        response_take,
  output wire [3:0]  answer,
  output wire        answer_error,
  input  wire [3:0]  retire_ready,
  input  wire [3:0]  retire_error,
  input  wire [39:0] retire_tag,
  output wire [3:0]  retire,
  output wire        mark_set,
  output wire [1:0]  mark_bank,
  output wire [9:0]  mark_tag
);

  // ANSWERS

  // Lost bursts are older than any burst a response can belong to, so they
  // are answered first, one a cycle, each as failed.
  wire drain = |lost;

  wire [3:0] drain_pick;
  assign drain_pick[0] = lost[0];
  assign drain_pick[1] = lost[1] & ~lost[0];
  assign drain_pick[2] = lost[2] & ~lost[1] & ~lost[0];
  assign drain_pick[3] = lost[3] & ~lost[2] & ~lost[1] & ~lost[0];

  assign response_take = response_valid & ~drain;

  wire [3:0] response_bank;
  assign response_bank[0] = response_take & (response_id == 2'd0);
  assign response_bank[1] = response_take & (response_id == 2'd1);
  assign response_bank[2] = response_take & (response_id == 2'd2);
  assign response_bank[3] = response_take & (response_id == 2'd3);

  // A response with no burst waiting for its ID is dropped
  assign answer = drain ? drain_pick : (response_bank & ~empty);
  assign answer_error = drain | response_error;

  // RETIREMENT

  // An answered burst without error retires at once. Failed ones take the mark
  // port one a cycle, and no completion is released in that cycle.
  wire [3:0] failed = retire_ready & retire_error;

  wire [3:0] failed_pick;
  assign failed_pick[0] = failed[0];
  assign failed_pick[1] = failed[1] & ~failed[0];
  assign failed_pick[2] = failed[2] & ~failed[1] & ~failed[0];
  assign failed_pick[3] = failed[3] & ~failed[2] & ~failed[1] & ~failed[0];

  assign retire = (retire_ready & ~retire_error) | failed_pick;
  assign mark_set = |failed;
  assign mark_bank = {failed_pick[3] | failed_pick[2], failed_pick[3] | failed_pick[1]};
  assign mark_tag = retire_tag[10*mark_bank +: 10];

endmodule
