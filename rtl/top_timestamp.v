// Free-running cycle stamp seen by the lanes and the banks in the same cycle.
module top_timestamp (
  input  wire       clk,
  input  wire       rst_n,
  output reg  [3:0] stamp
);

  always @(posedge clk) begin
    if (!rst_n)
      stamp <= 4'd0;
    else
      stamp <= stamp + 4'd1;
  end

endmodule
