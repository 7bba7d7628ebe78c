// Lane ingress partition with four lane slices and the non-data output arbiter.
module lane_ingress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,
  input  wire [3:0]   lane_valid,
  output wire [3:0]   lane_ready,
  input  wire [127:0] lane_data,
  input  wire [3:0]   lane_sof,
  input  wire [3:0]   lane_eof,
  input  wire [3:0]   lane_enable,
  output wire         nd_valid,
  input  wire         nd_ready,
  output wire [127:0] nd_data,
  output wire         nd_last,
  output wire [1:0]   nd_lane,
  output wire [3:0]   xl_req,
  output wire [7:0]   xl_bank,
  output wire [27:0]  xl_len,
  input  wire [3:0]   xl_gnt,
  input  wire [15:0]  xl_gnt_ts,
  input  wire [3:0]   xl_ts,
  output wire [3:0]   xl_valid,
  output wire [511:0] xl_data,
  output wire [63:0]  xl_ctl,
  output wire [3:0]   ev_frame_good,
  output wire [3:0]   ev_crc_error,
  output wire [3:0]   ev_abort,
  output reg  [3:0]   lat_grant_max
);

  // Scan chains are stitched by the flow
  assign scan_out = 4'd0;

  wire [3:0]   nd_request;
  wire [27:0]  nd_beats;
  wire [511:0] nd_header;
  wire [511:0] nd_read_data;
  wire [3:0]   nd_take;
  wire [3:0]   nd_read;
  wire [3:0]   nd_done;
  wire         nd_phase;
  wire [15:0]  latency_max;

  // LANES

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      ingress_lane u_lane (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .lane_enable   (lane_enable[lane]),
        .lane_valid    (lane_valid[lane]),
        .lane_data     (lane_data[32*lane +: 32]),
        .lane_sof      (lane_sof[lane]),
        .lane_eof      (lane_eof[lane]),
        .lane_ready    (lane_ready[lane]),
        .xl_ts         (xl_ts),
        .xl_req        (xl_req[lane]),
        .xl_bank       (xl_bank[2*lane +: 2]),
        .xl_len        (xl_len[7*lane +: 7]),
        .xl_gnt        (xl_gnt[lane]),
        .xl_gnt_ts     (xl_gnt_ts[4*lane +: 4]),
        .xl_valid      (xl_valid[lane]),
        .xl_data       (xl_data[128*lane +: 128]),
        .xl_ctl        (xl_ctl[16*lane +: 16]),
        .latency_max   (latency_max[4*lane +: 4]),
        .nd_request    (nd_request[lane]),
        .nd_beats      (nd_beats[7*lane +: 7]),
        .nd_header     (nd_header[128*lane +: 128]),
        .nd_read_data  (nd_read_data[128*lane +: 128]),
        .nd_take       (nd_take[lane]),
        .nd_read       (nd_read[lane]),
        .nd_done       (nd_done[lane]),
        .nd_phase      (nd_phase),
        .ev_frame_good (ev_frame_good[lane]),
        .ev_crc_error  (ev_crc_error[lane]),
        .ev_abort      (ev_abort[lane])
      );
    end
  endgenerate

  // NON-DATA OUTPUT

  ingress_nd_arbiter u_nd_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lane_request   (nd_request),
    .lane_beats     (nd_beats),
    .lane_header    (nd_header),
    .lane_read_data (nd_read_data),
    .lane_take      (nd_take),
    .lane_read      (nd_read),
    .lane_done      (nd_done),
    .header_phase   (nd_phase),
    .nd_ready       (nd_ready),
    .nd_valid       (nd_valid),
    .nd_data        (nd_data),
    .nd_last        (nd_last),
    .nd_lane        (nd_lane)
  );

  // GRANT LATENCY

  wire [3:0] lower_max;
  wire [3:0] upper_max;

  assign lower_max = (latency_max[7:4] > latency_max[3:0]) ? latency_max[7:4] : latency_max[3:0];
  assign upper_max = (latency_max[15:12] > latency_max[11:8]) ? latency_max[15:12] : latency_max[11:8];

  always @(posedge clk) begin
    if (!rst_n)
      lat_grant_max <= 4'd0;
    else
      lat_grant_max <= (upper_max > lower_max) ? upper_max : lower_max;
  end

endmodule
