// One bank's completion requests, each held until the bursts ahead of it are retired.
module top_completion_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        push,
  input  wire [31:0] push_info,
  input  wire [3:0]  push_ahead,     // bursts of this bank not yet retired
  input  wire        retired,        // a burst of this bank was retired
  input  wire        pop,
  output wire        head_valid,
  output wire        head_ready,
  output wire [31:0] head_info,
  output wire        full,
  output reg  [2:0]  count
);

  reg [1:0]    write_pointer;
  reg [1:0]    read_pointer;
  wire [127:0] info;
  wire [15:0]  ahead;

  assign head_valid = (count != 3'd0);
  assign head_ready = head_valid & (ahead[4*read_pointer +: 4] == 4'd0);
  assign head_info = info[32*read_pointer +: 32];
  assign full = (count == 3'd4);

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // ENTRIES

  // The count pushed already leaves out a burst retired in the same cycle
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_ahead
      localparam [1:0] INDEX = slot;

      wire       entry_clk;
      reg [31:0] entry_info;
      reg [3:0]  bursts;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push & (write_pointer == INDEX)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_info <= push_info;
      end

      assign info[32*slot +: 32] = entry_info;

      always @(posedge clk) begin
        if (!rst_n)
          bursts <= 4'd0;
        else if (push && write_pointer == INDEX)
          bursts <= push_ahead;
        else if (retired && bursts != 4'd0)
          bursts <= bursts - 4'd1;
      end

      assign ahead[4*slot +: 4] = bursts;
    end
  endgenerate

endmodule
