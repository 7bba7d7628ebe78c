// One 32-bit event counter on clk, adding up to four pulses a cycle.
module top_event_counter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [3:0]  pulse,
  output reg  [3:0]  low,
  output reg         carry,    // carry from low still to be added to high
  output reg  [27:0] high
);

  // Only the low four bits add the pulses in their own cycle, so the long
  // wires from the partitions see a short adder. The count in any cycle is
  // {high + carry, low}.
  wire [2:0] sum = {2'd0, pulse[0]} + {2'd0, pulse[1]} + {2'd0, pulse[2]} + {2'd0, pulse[3]};

  wire [4:0] low_sum = {1'b0, low} + {2'd0, sum};

  always @(posedge clk) begin
    if (!rst_n) begin
      low <= 4'd0;
      carry <= 1'b0;
      high <= 28'd0;
    end else begin
      low <= low_sum[3:0];
      carry <= low_sum[4];
      high <= high + {27'd0, carry};
    end
  end

endmodule
