// Bitmap clearing sweep after reset.
module bank_init (
  input  wire       clk,
  input  wire       rst_n,
  output reg        sweep_active,
  output reg  [7:0] sweep_address,
  output reg        init_done
);

  always @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= 8'd0;
      init_done <= 1'b0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweep_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

endmodule
