// Round-robin lane arbiter and context-load slot scheduler for one bank.
module top_bank_arbiter #(
  parameter BANK = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [3:0]  lane_request,      // xl_req
  input  wire [7:0]  lane_bank,         // xl_bank
  input  wire [27:0] lane_length,       // xl_len
  input  wire [3:0]  stamp,             // xl_ts
  input  wire        bank_credit,       // xb_credit
  input  wire        bank_init_done,    // xb_init_done
  input  wire        context_pending,
  output reg  [3:0]  grant,
  output reg  [3:0]  grant_stamp,
  output wire        context_take,
  output reg         context_select,
  output reg         init_done
);

  reg        credit_pulse;
  reg [1:0]  credit;
  reg [6:0]  lane_wait;             // payload beats left before the bank reopens
  reg [1:0]  idle_run;              // cycles since the bank reopened, saturating
  reg        context_recent;
  reg        context_since_frame;
  reg [1:0]  last;
  reg        holding;
  reg [3:0]  hold_stamp;

  // ELIGIBLE LANES

  // A granted lane still requests in the cycle of its grant pulse, but the
  // bank is closed then because the grant reloads lane_wait.
  wire [3:0] eligible;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      assign eligible[lane] = lane_request[lane] & (lane_bank[2*lane +: 2] == BANK);
    end
  endgenerate

  wire any_eligible = |eligible;

  // ROUND ROBIN

  wire [3:0] upper = {last != 2'd3, last[1] == 1'b0, last == 2'd0, 1'b0};
  wire [3:0] masked = eligible & upper;
  wire [3:0] pool = (|masked) ? masked : eligible;

  wire [3:0] pick;
  assign pick[0] = pool[0];
  assign pick[1] = pool[1] & ~pool[0];
  assign pick[2] = pool[2] & ~pool[1] & ~pool[0];
  assign pick[3] = pool[3] & ~pool[2] & ~pool[1] & ~pool[0];

  wire [1:0] pick_index = {pick[3] | pick[2], pick[3] | pick[1]};

  wire [6:0] pick_length = ({7{pick[0]}} & lane_length[6:0])
                         | ({7{pick[1]}} & lane_length[13:7])
                         | ({7{pick[2]}} & lane_length[20:14])
                         | ({7{pick[3]}} & lane_length[27:21]);

  // SLOT DECISION

  // A lane header reaches the bank bus four cycles after its decision and a
  // context beat two, and each needs an idle bus cycle before it. So a lane
  // may go from the first cycle of idle_run and a context from the third. A
  // context that has not yet gone since the last lane frame holds a waiting
  // lane back until both can go in the same cycle, which costs the lane two
  // cycles of grant latency at most.
  wire lane_open = (idle_run != 2'd0) & (credit != 2'd0) & init_done;
  wire lane_ready = lane_open & any_eligible;
  wire context_window = (idle_run == 2'd3) & ~context_recent & init_done;
  wire context_first = context_pending & ~context_since_frame;
  wire lane_blocked = context_first & ~context_window;
  wire lane_go = lane_ready & ~lane_blocked;

  assign context_take = context_pending & context_window & (~context_since_frame | ~lane_ready);

  // BANK STATE

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= 1'b0;
      init_done <= 1'b0;
      credit <= 2'd2;
      lane_wait <= 7'd0;
      idle_run <= 2'd0;
      context_recent <= 1'b0;
      context_since_frame <= 1'b0;
      last <= 2'd3;
      holding <= 1'b0;
      hold_stamp <= 4'd0;
      grant <= 4'd0;
      grant_stamp <= 4'd0;
      context_select <= 1'b0;
    end else begin
      credit_pulse <= bank_credit;
      init_done <= bank_init_done;
      credit <= credit - {1'b0, lane_go} + {1'b0, credit_pulse};

      if (lane_go)
        lane_wait <= pick_length;
      else if (lane_wait != 7'd0)
        lane_wait <= lane_wait - 7'd1;

      if (lane_go)
        idle_run <= 2'd0;
      else if (lane_wait == 7'd0 && idle_run != 2'd3)
        idle_run <= idle_run + 2'd1;

      context_recent <= context_take;

      if (lane_go)
        context_since_frame <= 1'b0;
      else if (context_take)
        context_since_frame <= 1'b1;

      if (lane_go)
        last <= pick_index;

      // Stamp of the first cycle the lane could have been granted
      if (lane_go)
        holding <= 1'b0;
      else if (lane_ready && !holding) begin
        holding <= 1'b1;
        hold_stamp <= stamp;
      end

      grant <= lane_go ? pick : 4'd0;
      grant_stamp <= holding ? hold_stamp : stamp;
      context_select <= context_take;
    end
  end

endmodule
