// Write beat queue, per-beat credits and the write beat outputs.
module bank_beat_queue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         push,
  input  wire [127:0] push_data,
  input  wire [15:0]  push_strobe,
  input  wire         push_last,
  input  wire         wr_credit,
  output wire         pop,
  output reg          wr_valid,
  output reg  [127:0] wr_data,
  output reg  [15:0]  wr_strb,
  output reg          wr_last
);

  localparam ENTRY_BITS = 145;

  reg  [2:0]              count;
  reg  [1:0]              write_pointer;
  reg  [1:0]              read_pointer;
  reg                     credit_pulse;
  reg  [8:0]              credits;
  wire [4*ENTRY_BITS-1:0] entry_flat;
  wire [ENTRY_BITS-1:0]   head;
  wire                    available;
  wire                    output_clk;

  // ENTRIES
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : entry
      wire                 entry_clk;
      reg [ENTRY_BITS-1:0] data;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push & (write_pointer == k)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= {push_last, push_strobe, push_data};
      end

      assign entry_flat[k*ENTRY_BITS +: ENTRY_BITS] = data;
    end
  endgenerate

  assign head = entry_flat[read_pointer*ENTRY_BITS +: ENTRY_BITS];

  // CREDITS
  // A credit is used in the cycle after it arrives, so a beat leaves two cycles after its credit.
  assign available = (credits != 9'd0) | credit_pulse;
  assign pop = (count != 3'd0) & available;

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      credit_pulse <= 1'b0;
      credits <= 9'd0;
      wr_valid <= 1'b0;
    end else begin
      count <= count + {2'd0, push} - {2'd0, pop};
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      credit_pulse <= wr_credit;
      credits <= credits + {8'd0, credit_pulse} - {8'd0, pop};
      wr_valid <= pop;
    end
  end

  // BEAT OUTPUT
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    if (!rst_n)
      wr_last <= 1'b0;
    else
      wr_last <= head[144];
  end

  always @(posedge output_clk) begin
    wr_data <= head[127:0];
    wr_strb <= head[143:128];
  end

endmodule
