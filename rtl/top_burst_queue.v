// Tags of one bank's issued bursts, in issue order, awaiting their responses.
module top_burst_queue (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       axi_up,
  input  wire       push,
  input  wire [9:0] push_tag,
  input  wire       pop,
  output wire [9:0] head_tag,
  output wire       empty,
  output wire       full,
  output wire       lost,          // head burst was lost in an AXI master reset
  output reg  [3:0] count
);

  localparam [3:0] DEPTH = 4'd8;

  reg [2:0]  write_pointer;
  reg [2:0]  read_pointer;
  reg [3:0]  lost_count;
  wire [79:0] tags;

  wire [3:0] count_next = count + {3'd0, push} - {3'd0, pop};

  assign head_tag = tags[10*read_pointer +: 10];
  assign empty = (count == 4'd0);
  assign full = (count == DEPTH);
  assign lost = (lost_count != 4'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      lost_count <= 4'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count <= count_next;

      // Every burst queued while the master is in reset will get no response
      if (!axi_up)
        lost_count <= count_next;
      else if (pop && lost)
        lost_count <= lost_count - 4'd1;
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_entry
      localparam [2:0] INDEX = slot;

      wire      entry_clk;
      reg [9:0] tag;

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
    end
  endgenerate

endmodule
