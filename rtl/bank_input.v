// Bank input register with the staging write pointer and the staging latency maximum.
module bank_input (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         xb_valid,
  input  wire [127:0] xb_data,
  input  wire [15:0]  xb_ctl,
  input  wire [3:0]   xb_ts,
  output reg  [127:0] in_data,
  output reg  [15:0]  in_ctl,
  output wire         header_valid,
  output wire         request_valid,
  output wire         payload_valid,
  output wire [6:0]   stage_address,
  output reg  [3:0]   lat_stage_max
);

  reg       in_valid;
  reg       write_slot;
  reg [5:0] write_beat;
  reg [3:0] latency;
  reg       latency_valid;

  // INPUT REGISTER
  always @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= xb_valid;
  end

  always @(posedge clk) begin
    in_data <= xb_data;
    in_ctl <= xb_ctl;
  end

  assign header_valid = in_valid & (in_ctl[1:0] == 2'd1);
  assign request_valid = in_valid & (in_ctl[1:0] == 2'd2);
  assign payload_valid = in_valid & (in_ctl[1:0] == 2'd0);

  // STAGING WRITE POINTER
  // The slot starts at 1 so that the first frame after reset lands in slot 0.
  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b1;
      write_beat <= 6'd0;
    end else if (header_valid) begin
      write_slot <= ~write_slot;
      write_beat <= 6'd0;
    end else if (payload_valid) begin
      write_beat <= write_beat + 6'd1;
    end
  end

  assign stage_address = {write_slot, write_beat};

  // STAGING LATENCY
  always @(posedge clk) begin
    if (!rst_n) begin
      latency_valid <= 1'b0;
      lat_stage_max <= 4'd0;
    end else begin
      latency_valid <= payload_valid;
      if (latency_valid && (latency > lat_stage_max))
        lat_stage_max <= latency;
    end
  end

  always @(posedge clk) begin
    latency <= xb_ts - in_ctl[6:3];
  end

endmodule
