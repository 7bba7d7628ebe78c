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

  // Only context requests queue here. The top holds two context credits per bank and gets
  // one back only when it grants the request's completion, which is after the pop, so two
  // entries never overflow. Frame completions ride in the frame queue, which the two staging
  // slots bound.
  reg  [1:0]              count;
  reg                     write_pointer;
  reg                     read_pointer;
  wire [2*ENTRY_BITS-1:0] entry_flat;
  wire [ENTRY_BITS-1:0]   head;

  // ENTRIES
  genvar k;
  generate
    for (k = 0; k < 2; k = k + 1) begin : entry
      wire                 entry_clk;
      reg [ENTRY_BITS-1:0] data;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push & (write_pointer == k)),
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
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      if (push)
        write_pointer <= ~write_pointer;
      if (pop)
        read_pointer <= ~read_pointer;
    end
  end

  assign head = read_pointer ? entry_flat[2*ENTRY_BITS-1:ENTRY_BITS] : entry_flat[ENTRY_BITS-1:0];
  assign head_valid = count != 2'd0;
  assign head_sequence = head[32:30];
  assign head_tag = head[29:20];
  assign head_status = head[19:17];
  assign head_count = head[16:0];

endmodule
