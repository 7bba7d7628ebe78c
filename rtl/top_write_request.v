// Write request grant, per-beat credits and beat intake for the write merger.
module top_write_request #(
  parameter FIFO_DEPTH = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         grant_open,          // rst_n port high and east ports open
  input  wire         axi_up,              // AXI master out of reset
  input  wire [3:0]   request,             // wr_req
  input  wire [3:0]   request_completion,  // wr_cpl
  input  wire [255:0] request_address,     // wr_addr
  input  wire [31:0]  request_length,      // wr_len
  input  wire [39:0]  request_tag,         // wr_tag
  input  wire [127:0] request_info,        // wr_info
  input  wire [3:0]   beat_valid,          // wr_valid
  input  wire [511:0] beat_data,           // wr_data
  input  wire [63:0]  beat_strobe,         // wr_strb
  output reg  [3:0]   grant,               // wr_gnt
  output reg  [3:0]   credit,              // wr_credit
  input  wire [3:0]   burst_full,
  input  wire [3:0]   completion_full,
  input  wire         address_free,
  output wire [3:0]   burst_push,
  output wire [3:0]   completion_push,
  output wire [3:0]   context_granted,     // completion of a context request granted
  output wire [9:0]   push_tag,
  output wire [31:0]  push_info,
  output wire         address_push,
  output wire         address_load,        // address registers' enable
  output wire [63:0]  address,
  output wire [7:0]   length,
  output wire [1:0]   address_id,
  output wire         fifo_push,
  output wire [143:0] fifo_data,
  output wire         fifo_flush,
  input  wire         fifo_pop
);

  localparam [4:0] DEPTH_COUNT = FIFO_DEPTH;

  reg [3:0] request_q;
  reg [3:0] completion_q;
  reg [3:0] grant_delay;
  reg [1:0] last;
  reg [8:0] burst_left;         // credits still owed to the current burst
  reg [1:0] burst_bank;
  reg       burst_lost;
  reg [4:0] outstanding;        // credits sent whose beats have not arrived
  reg [4:0] lost_outstanding;   // the oldest of those, whose beats are dropped
  reg [4:0] free;               // FIFO entries neither filled nor promised
  reg       pop_q;

  // ELIGIBLE REQUESTS

  // Requests are taken from a register. The bundle stays on the wires until
  // the grant, so it is read directly at the decision. A bank is masked for
  // two cycles after its grant, while its registered request is stale. The
  // reset term keeps the first reset cycle from pushing an address to the
  // master, which is not in this reset.
  wire credit_idle = (burst_left == 9'd0);
  wire beats_done = (outstanding == 5'd0);

  wire [3:0] eligible;
  wire [3:0] context_status;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_eligible
      wire [2:0] status = request_info[32*bank+12 +: 3];
      wire credit_ok = credit_idle & ((burst_bank == bank) | beats_done);
      wire burst_ok = credit_ok & ~burst_full[bank] & (~axi_up | address_free);
      wire completion_ok = ~completion_full[bank];
      wire fresh = rst_n & request_q[bank] & ~grant[bank] & ~grant_delay[bank];
      assign eligible[bank] = fresh & (completion_q[bank] ? completion_ok : burst_ok);

      // RETIRED, LOAD_REFUSED, NO_CONTEXT and LOAD_DONE answer context requests
      assign context_status[bank] = (status == 3'd1) | (status == 3'd3) | (status == 3'd4) | (status == 3'd7);
    end
  endgenerate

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

  // GRANTED BUNDLE

  reg [63:0] address_select;
  reg [7:0]  length_select;
  reg [9:0]  tag_select;
  reg [31:0] info_select;
  integer    index;

  always @(*) begin
    address_select = 64'd0;
    length_select = 8'd0;
    tag_select = 10'd0;
    info_select = 32'd0;
    for (index = 0; index < 4; index = index + 1) begin
      address_select = address_select | ({64{pick[index]}} & request_address[64*index +: 64]);
      length_select = length_select | ({8{pick[index]}} & request_length[8*index +: 8]);
      tag_select = tag_select | ({10{pick[index]}} & request_tag[10*index +: 10]);
      info_select = info_select | ({32{pick[index]}} & request_info[32*index +: 32]);
    end
  end

  assign burst_push = pick & ~completion_q;
  assign completion_push = pick & completion_q;
  assign context_granted = completion_push & context_status;
  assign push_tag = tag_select;
  assign push_info = info_select;

  wire burst_granted = |burst_push;

  // Bursts granted while the AXI master is in reset are never issued. Nor is
  // one granted from the cycle in which the rst_n port is low until this
  // reset acts (grant_open low), so no AW is presented after the edge that
  // samples rst_n low. Such a grant is cleared with the rest of the merger
  // two edges later. The address registers may still load, since a grant
  // needs m_axi_awvalid low, which keeps the late port term off their gate.
  assign address_push = burst_granted & axi_up & grant_open;
  assign address_load = burst_granted & axi_up;
  assign address = address_select;
  assign length = length_select;
  assign address_id = pick_index;

  // CREDITS AND INTAKE

  wire credit_send = ~credit_idle & (free != 5'd0);
  wire arrival = |beat_valid;
  wire lost_beat = (lost_outstanding != 5'd0);
  wire discard = arrival & (~axi_up | lost_beat);

  wire [4:0] outstanding_next = outstanding + {4'd0, credit_send} - {4'd0, arrival};
  wire [4:0] free_base = free - {4'd0, credit_send};
  wire [4:0] free_plus_one = free_base + 5'd1;
  wire [4:0] free_plus_two = free_base + 5'd2;

  reg [143:0] beat_select;

  always @(*) begin
    beat_select = 144'd0;
    for (index = 0; index < 4; index = index + 1) begin
      beat_select = beat_select | ({144{beat_valid[index]}} & {beat_data[128*index +: 128], beat_strobe[16*index +: 16]});
    end
  end

  assign fifo_push = arrival & ~discard;
  assign fifo_data = beat_select;
  assign fifo_flush = ~axi_up;

  // STATE

  always @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 4'd0;
      completion_q <= 4'd0;
      grant <= 4'd0;
      grant_delay <= 4'd0;
      credit <= 4'd0;
      last <= 2'd3;
      burst_left <= 9'd0;
      burst_bank <= 2'd0;
      burst_lost <= 1'b0;
      outstanding <= 5'd0;
      lost_outstanding <= 5'd0;
      free <= DEPTH_COUNT;
      pop_q <= 1'b0;
    end else begin
      request_q <= request;
      completion_q <= request_completion;
      grant <= pick;
      grant_delay <= grant;

      if (|pick)
        last <= pick_index;

      if (burst_granted) begin
        burst_left <= {1'b0, length_select} + 9'd1;
        burst_bank <= pick_index;
      end else if (credit_send) begin
        burst_left <= burst_left - 9'd1;
      end

      if (!axi_up)
        burst_lost <= 1'b1;
      else if (burst_granted)
        burst_lost <= 1'b0;

      credit[0] <= credit_send & (burst_bank == 2'd0);
      credit[1] <= credit_send & (burst_bank == 2'd1);
      credit[2] <= credit_send & (burst_bank == 2'd2);
      credit[3] <= credit_send & (burst_bank == 2'd3);

      outstanding <= outstanding_next;

      // Every credit outstanding when the master resets belongs to a lost burst
      if (!axi_up)
        lost_outstanding <= outstanding_next;
      else
        lost_outstanding <= lost_outstanding + {4'd0, credit_send & burst_lost} - {4'd0, arrival & lost_beat};

      // The flush empties the FIFO, so only promised entries stay reserved.
      // A pop is counted a cycle late, which keeps m_axi_wready off this
      // counter, and the discard only picks one of three sums.
      pop_q <= fifo_pop;
      if (!axi_up)
        free <= DEPTH_COUNT - outstanding_next;
      else if (pop_q && discard)
        free <= free_plus_two;
      else if (pop_q || discard)
        free <= free_plus_one;
      else
        free <= free_base;
    end
  end

endmodule
