// Tags of one bank's issued bursts, in issue order, until each is answered and retired.
module top_burst_queue (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       axi_up,
  input  wire       push,
  input  wire [9:0] push_tag,
  input  wire [2:0] push_ahead,     // completions of this bank not yet released
  input  wire       answer,         // oldest unanswered burst answered
  input  wire       answer_error,
  input  wire       released,       // a completion of this bank was released
  input  wire       retire,
  output wire       retire_ready,   // head answered, no completion ahead of it
  output wire       retire_error,
  output wire [9:0] retire_tag,
  output wire       empty,          // no burst waits for an answer
  output wire       full,
  output wire       lost,           // oldest unanswered burst was lost in an AXI master reset
  output reg  [3:0] count           // bursts not yet retired
);

  localparam [3:0] DEPTH = 4'd8;

  // A burst's error reaches its tag's mark only when the burst retires, once every
  // completion granted before it has been released. A completion of the same tag that
  // was queued ahead of the burst then never sees the burst's error.
  reg  [2:0]  write_pointer;
  reg  [2:0]  answer_pointer;
  reg  [2:0]  retire_pointer;
  reg  [3:0]  waiting;              // bursts not yet answered
  reg  [3:0]  lost_count;
  wire [7:0]  errors;
  wire [79:0] tags;
  wire [23:0] ahead;

  wire [3:0] waiting_next = waiting + {3'd0, push} - {3'd0, answer};

  assign retire_ready = (count != waiting) & (ahead[3*retire_pointer +: 3] == 3'd0);
  assign retire_error = errors[retire_pointer];
  assign retire_tag = tags[10*retire_pointer +: 10];
  assign empty = (waiting == 4'd0);
  assign full = (count == DEPTH);
  assign lost = (lost_count != 4'd0);

  // POINTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      answer_pointer <= 3'd0;
      retire_pointer <= 3'd0;
      waiting <= 4'd0;
      count <= 4'd0;
      lost_count <= 4'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (answer)
        answer_pointer <= answer_pointer + 3'd1;
      if (retire)
        retire_pointer <= retire_pointer + 3'd1;
      waiting <= waiting_next;
      count <= count + {3'd0, push} - {3'd0, retire};

      // Every burst queued while the master is in reset will get no response
      if (!axi_up)
        lost_count <= waiting_next;
      else if (answer && lost)
        lost_count <= lost_count - 4'd1;
    end
  end

  // ENTRIES
  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_entry
      localparam [2:0] INDEX = slot;

      wire      entry_clk;
      reg [9:0] tag;
      reg [2:0] completions;
      reg       error;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push & (write_pointer == INDEX)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        tag <= push_tag;
      end

      assign tags[10*slot +: 10] = tag;

      // The count pushed already leaves out a completion released in the same cycle
      always @(posedge clk) begin
        if (!rst_n)
          completions <= 3'd0;
        else if (push && write_pointer == INDEX)
          completions <= push_ahead;
        else if (released && completions != 3'd0)
          completions <= completions - 3'd1;
      end

      assign ahead[3*slot +: 3] = completions;

      always @(posedge clk) begin
        if (!rst_n)
          error <= 1'b0;
        else if (answer && answer_pointer == INDEX)
          error <= answer_error;
      end

      assign errors[slot] = error;
    end
  endgenerate

endmodule
