// Write-beat FIFO that the four banks use in turn, one clock gate per entry.
module top_write_fifo #(
  parameter DEPTH = 8,
  parameter WIDTH = 144
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  input  wire             flush,        // drops every entry, never with push
  output reg  [WIDTH-1:0] head_data,
  output wire             empty
);

  localparam COUNT_BITS = (DEPTH > 16) ? 6 : (DEPTH > 8) ? 5 : 4;

  // Both pointers are one-hot rings, so the write enables need no decoder and
  // the read is a plain AND-OR of the entries.
  reg [DEPTH-1:0]      write_select;
  reg [DEPTH-1:0]      read_select;
  reg [COUNT_BITS-1:0] count;
  wire [WIDTH*DEPTH-1:0] entries;

  // POINTERS

  wire [COUNT_BITS-1:0] count_up = count + {{(COUNT_BITS-1){1'b0}}, 1'b1};
  wire [COUNT_BITS-1:0] count_down = count - {{(COUNT_BITS-1){1'b0}}, 1'b1};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      count <= {COUNT_BITS{1'b0}};
    end else if (flush) begin
      read_select <= write_select;
      count <= {COUNT_BITS{1'b0}};
    end else begin
      if (push)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      if (push && !pop)
        count <= count_up;
      else if (pop && !push)
        count <= count_down;
    end
  end

  assign empty = (count == {COUNT_BITS{1'b0}});

  // HEAD

  integer slot_index;

  always @(*) begin
    head_data = {WIDTH{1'b0}};
    for (slot_index = 0; slot_index < DEPTH; slot_index = slot_index + 1) begin
      head_data = head_data | ({WIDTH{read_select[slot_index]}} & entries[WIDTH*slot_index +: WIDTH]);
    end
  end

  // ENTRIES

  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
      wire            entry_clk;
      reg [WIDTH-1:0] data;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push & write_select[slot]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= push_data;
      end

      assign entries[WIDTH*slot +: WIDTH] = data;
    end
  endgenerate

endmodule
