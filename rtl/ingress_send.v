// Transmit side of one lane with the bank request, buffer reads and lane output register.
module ingress_send (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [2:0]   write_pointer,
  output reg  [2:0]   read_pointer,
  output reg  [7:0]   read_beat,
  input  wire [191:0] head_header,
  input  wire [10:0]  head_length,
  input  wire [6:0]   head_beats,
  input  wire         head_is_data,
  output reg          buffer_read,
  output reg  [6:0]   buffer_address,
  input  wire [127:0] buffer_data,
  input  wire [3:0]   xl_ts,
  output reg          xl_req,
  output reg  [1:0]   xl_bank,
  output reg  [6:0]   xl_len,
  input  wire         xl_gnt,
  input  wire [3:0]   xl_gnt_ts,
  output reg          xl_valid,
  output reg  [127:0] xl_data,
  output reg  [15:0]  xl_ctl,
  output reg  [3:0]   latency_max,
  output reg          nd_request,
  output wire [6:0]   nd_beats,
  output wire [127:0] nd_header,
  input  wire         nd_take,
  input  wire         nd_read,
  input  wire         nd_done,
  input  wire         nd_phase
);

  // SEND STATE

  reg        grant_hold;     // grant register
  reg [3:0]  grant_stamp;
  reg        xl_active;
  reg [6:0]  remaining;
  reg        nd_active;
  reg        read_is_data;   // buffer read of a lane beat in flight
  reg        read_last;
  reg        data_is_data;   // lane beat on the buffer output
  reg        data_last;
  reg [3:0]  data_stamp;

  wire head_valid;
  wire granted;
  wire idle;
  wire start_data;
  wire start_nd;
  wire data_fetch;
  wire fetch;
  wire fetch_last;

  assign head_valid = (read_pointer != write_pointer);
  assign granted = xl_req & xl_gnt;
  assign idle = ~(xl_req | grant_hold | xl_active | nd_request | nd_active);

  // A new request waits until the previous last beat has left the buffer, so that it is
  // raised in the cycle that beat is on the lane output at the earliest.
  assign start_data = idle & head_valid & head_is_data & ~read_is_data;
  assign start_nd = idle & head_valid & ~head_is_data;
  assign data_fetch = granted | xl_active;
  assign fetch = data_fetch | nd_read;
  assign fetch_last = granted ? (xl_len == 7'd1) : (remaining == 7'd1);

  // REQUEST AND GRANT

  always @(posedge clk) begin
    if (!rst_n) begin
      xl_req <= 1'b0;
      xl_bank <= 2'd0;
      xl_len <= 7'd0;
      grant_hold <= 1'b0;
      grant_stamp <= 4'd0;
      xl_active <= 1'b0;
      remaining <= 7'd0;
      nd_request <= 1'b0;
      nd_active <= 1'b0;
      read_pointer <= 3'd0;
    end else begin
      if (start_data) begin
        xl_req <= 1'b1;
        xl_bank <= head_header[49:48];
        xl_len <= head_beats;
      end else if (granted) begin
        xl_req <= 1'b0;
      end

      grant_hold <= granted;

      if (granted)
        grant_stamp <= xl_gnt_ts;

      if (granted) begin
        xl_active <= (xl_len != 7'd1);
        remaining <= xl_len - 7'd1;
      end else if (xl_active) begin
        xl_active <= (remaining != 7'd1);
        remaining <= remaining - 7'd1;
      end

      if (start_nd)
        nd_request <= 1'b1;
      else if (nd_take)
        nd_request <= 1'b0;

      if (nd_take)
        nd_active <= 1'b1;
      else if (nd_done)
        nd_active <= 1'b0;

      // The header beat of a data frame is formed in the grant register cycle, so the
      // descriptor is released then
      if (grant_hold | nd_done)
        read_pointer <= read_pointer + 3'd1;
    end
  end

  // BUFFER READ

  always @(posedge clk) begin
    if (!rst_n) begin
      buffer_read <= 1'b0;
      buffer_address <= 7'd0;
      read_beat <= 8'd0;
      read_is_data <= 1'b0;
      read_last <= 1'b0;
      data_is_data <= 1'b0;
      data_last <= 1'b0;
      data_stamp <= 4'd0;
    end else begin
      buffer_read <= fetch;
      buffer_address <= read_beat[6:0];

      if (fetch)
        read_beat <= read_beat + 8'd1;

      read_is_data <= data_fetch;
      read_last <= data_fetch & fetch_last;
      data_is_data <= read_is_data;
      data_last <= read_last;
      data_stamp <= xl_ts;
    end
  end

  // LANE OUTPUT REGISTER

  wire         output_load;
  wire         output_clk;
  wire [127:0] header_beat;

  assign output_load = grant_hold | data_is_data;
  assign header_beat = {head_header[63:48], head_header[31:0], head_length, 69'd0};

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    xl_data <= grant_hold ? header_beat : buffer_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      xl_valid <= 1'b0;
      xl_ctl <= 16'd0;
    end else begin
      xl_valid <= output_load;

      if (grant_hold)
        xl_ctl <= 16'h0001;
      else if (data_is_data)
        xl_ctl <= {9'd0, data_stamp, data_last, 2'b00};
      else
        xl_ctl <= 16'd0;
    end
  end

  // GRANT LATENCY

  wire [3:0] grant_wait;

  assign grant_wait = xl_ts - grant_stamp;

  always @(posedge clk) begin
    if (!rst_n)
      latency_max <= 4'd0;
    else if (grant_hold & (grant_wait > latency_max))
      latency_max <= grant_wait;
  end

  // NON-DATA BEATS

  assign nd_beats = head_beats;
  assign nd_header = nd_phase ? {head_header[63:0], 21'd0, head_length, 32'd0} : head_header[191:64];

endmodule
