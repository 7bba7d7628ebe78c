// Context-load port with one request slot per bank.
module top_context_entry (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         run_next,         // top leaves reset at the next edge
  input  wire         scan_en,
  input  wire         ctx_valid,
  output wire         ctx_ready,
  input  wire [15:0]  ctx_tag,
  input  wire [127:0] ctx_data,
  input  wire [3:0]   bank_init_done,
  input  wire [3:0]   context_take,     // slot decisions of the bank arbiters
  output reg  [3:0]   context_pending,
  output wire [511:0] slot_data,
  output wire [55:0]  slot_tag
);

  reg ready;

  // ACCEPT

  // ctx_ready is one register, high only while every bank can take a request.
  // A ready picked by ctx_tag would put a port-to-port path between two
  // 450 ps budgets, which leaves no time for the select.
  assign ctx_ready = ready;

  wire accept = ctx_valid & ready;

  wire [3:0] load;
  assign load[0] = accept & (ctx_tag[1:0] == 2'd0);
  assign load[1] = accept & (ctx_tag[1:0] == 2'd1);
  assign load[2] = accept & (ctx_tag[1:0] == 2'd2);
  assign load[3] = accept & (ctx_tag[1:0] == 2'd3);

  wire [3:0] pending_next = (context_pending & ~context_take) | load;

  always @(posedge clk) begin
    if (!rst_n) begin
      context_pending <= 4'd0;
      ready <= 1'b0;
    end else begin
      context_pending <= pending_next;
      ready <= run_next & (&bank_init_done) & ~(|pending_next);
    end
  end

  // SLOTS

  // The selector reads a slot in the cycle after its decision, and a new load
  // can only land at the end of that same cycle, so the slot is free for the
  // next request as soon as the decision is made.
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_slot
      wire        slot_clk;
      reg [127:0] data;
      reg [13:0]  tag;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load[bank]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        data <= ctx_data;
        tag <= ctx_tag[15:2];
      end

      assign slot_data[128*bank +: 128] = data;
      assign slot_tag[14*bank +: 14] = tag;
    end
  endgenerate

endmodule
