// Context-load port with an input register, one request slot and two context credits per bank.
module top_context_entry (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         run_next,         // top leaves reset at the next edge
  input  wire         port_open,        // low from the first edge that samples rst_n low
  input  wire         scan_en,
  input  wire         ctx_valid,
  output wire         ctx_ready,
  input  wire [15:0]  ctx_tag,
  input  wire [127:0] ctx_data,
  input  wire [3:0]   bank_init_done,
  input  wire [3:0]   context_take,     // slot decisions of the bank arbiters
  input  wire [3:0]   context_return,   // context completions granted by the merger
  output wire [3:0]   context_pending,
  output wire [511:0] slot_data,
  output wire [55:0]  slot_tag
);

  reg         ready;
  reg         entry_valid;
  reg [1:0]   entry_bank;
  reg [13:0]  entry_tag;
  reg [127:0] entry_data;

  // INPUT REGISTER

  // ctx_ready is one register that says the input register is free, gated
  // with the port gate so that nothing is taken once rst_n has been sampled
  // low. A ready picked by ctx_tag would put a port-to-port path between two
  // 450 ps budgets, which leaves no time for the select.
  assign ctx_ready = ready & port_open;

  wire       accept = ctx_valid & ctx_ready;
  wire [3:0] move;
  wire       entry_leaves = |move;
  wire       entry_valid_next = (entry_valid & ~entry_leaves) | accept;

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      ready <= run_next & (&bank_init_done) & ~entry_valid_next;
    end
  end

  wire entry_clk;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always @(posedge entry_clk) begin
    entry_bank <= ctx_tag[1:0];
    entry_tag <= ctx_tag[15:2];
    entry_data <= ctx_data;
  end

  // SLOTS AND CREDITS

  // A bank holds at most two context requests whose completions the merger has
  // not granted: in the bus pipeline, in its read-modify-write pipeline, in its
  // two-entry completion queue or on its write request. A credit is taken when
  // the request moves to the slot and comes back with the grant of its
  // completion, so that queue never overflows.
  //
  // The selector reads a slot in the cycle after the arbiter takes it, so the
  // next request moves in only once the pending bit has cleared.
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_slot
      localparam [1:0] BANK = bank;

      wire        slot_clk;
      reg [1:0]   credit;
      reg         pending;
      reg [127:0] data;
      reg [13:0]  tag;

      assign move[bank] = entry_valid & (entry_bank == BANK) & ~pending & (credit != 2'd0);
      assign context_pending[bank] = pending;

      always @(posedge clk) begin
        if (!rst_n) begin
          credit <= 2'd2;
          pending <= 1'b0;
        end else begin
          credit <= credit - {1'b0, move[bank]} + {1'b0, context_return[bank]};
          pending <= (pending & ~context_take[bank]) | move[bank];
        end
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (move[bank]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        data <= entry_data;
        tag <= entry_tag;
      end

      assign slot_data[128*bank +: 128] = data;
      assign slot_tag[14*bank +: 14] = tag;
    end
  endgenerate

endmodule
