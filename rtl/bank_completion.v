// Queue of context request completions, each ordered behind the frames before it.
module bank_completion (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        push,
  input  wire [2:0]  push_sequence,
  input  wire [9:0]  push_tag,
  input  wire [2:0]  push_status,
  input  wire [16:0] push_count,
  input  wire        pop,
  output wire        head_valid,
  output wire [2:0]  head_sequence,
  output wire [9:0]  head_tag,
  output wire [2:0]  head_status,
  output wire [16:0] head_count
);

  localparam ENTRY_BITS = 33;
  localparam DEPTH = 8;

  reg  [3:0]                  count;
  reg  [2:0]                  write_pointer;
  reg  [2:0]                  read_pointer;
  wire                        accept;
  wire [DEPTH*ENTRY_BITS-1:0] entry_flat;
  wire [ENTRY_BITS-1:0]       head;

  // A request that finds the queue full is lost, so the queue never wraps onto itself.
  assign accept = push & (count != DEPTH);

  // ENTRIES
  genvar k;
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : entry
      wire                 entry_clk;
      reg [ENTRY_BITS-1:0] data;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (accept & (write_pointer == k)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= {push_sequence, push_tag, push_status, push_count};
      end

      assign entry_flat[k*ENTRY_BITS +: ENTRY_BITS] = data;
    end
  endgenerate

  // POINTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      count <= count + {3'd0, accept} - {3'd0, pop};
      if (accept)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
    end
  end

  assign head = entry_flat[read_pointer*ENTRY_BITS +: ENTRY_BITS];
  assign head_valid = count != 4'd0;
  assign head_sequence = head[32:30];
  assign head_tag = head[29:20];
  assign head_status = head[19:17];
  assign head_count = head[16:0];

endmodule
