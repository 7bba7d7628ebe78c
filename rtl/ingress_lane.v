// One lane slice with its receive checks, descriptor queue, lane buffer and transmit side.
module ingress_lane (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         lane_enable,
  input  wire         lane_valid,
  input  wire [31:0]  lane_data,
  input  wire         lane_sof,
  input  wire         lane_eof,
  output wire         lane_ready,
  input  wire [3:0]   xl_ts,
  output wire         xl_req,
  output wire [1:0]   xl_bank,
  output wire [6:0]   xl_len,
  input  wire         xl_gnt,
  input  wire [3:0]   xl_gnt_ts,
  output wire         xl_valid,
  output wire [127:0] xl_data,
  output wire [15:0]  xl_ctl,
  output wire [3:0]   latency_max,
  output wire         nd_request,
  output wire [6:0]   nd_beats,
  output wire [127:0] nd_header,
  output wire [127:0] nd_read_data,
  input  wire         nd_take,
  input  wire         nd_read,
  input  wire         nd_done,
  input  wire         nd_phase,
  output wire         ev_frame_good,
  output wire         ev_crc_error,
  output wire         ev_abort
);

  wire [2:0]   write_pointer;
  wire [2:0]   read_pointer;
  wire [7:0]   read_beat;
  wire         header_write;
  wire [2:0]   header_index;
  wire [31:0]  header_data;
  wire         tail_write;
  wire [10:0]  tail_length;
  wire [6:0]   tail_beats;
  wire         tail_is_data;
  wire [191:0] head_header;
  wire [10:0]  head_length;
  wire [6:0]   head_beats;
  wire         head_is_data;
  wire         buffer_write;
  wire [6:0]   buffer_write_address;
  wire [127:0] buffer_write_data;
  wire         buffer_read;
  wire [6:0]   buffer_read_address;
  wire [127:0] buffer_read_data;

  ingress_frame u_frame (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lane_enable    (lane_enable),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data),
    .lane_sof       (lane_sof),
    .lane_eof       (lane_eof),
    .lane_ready     (lane_ready),
    .read_pointer   (read_pointer),
    .read_beat      (read_beat),
    .write_pointer  (write_pointer),
    .header_write   (header_write),
    .header_index   (header_index),
    .header_data    (header_data),
    .tail_write     (tail_write),
    .tail_length    (tail_length),
    .tail_beats     (tail_beats),
    .tail_is_data   (tail_is_data),
    .buffer_write   (buffer_write),
    .buffer_address (buffer_write_address),
    .buffer_data    (buffer_write_data),
    .ev_frame_good  (ev_frame_good),
    .ev_crc_error   (ev_crc_error),
    .ev_abort       (ev_abort)
  );

  ingress_descriptors u_descriptors (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_entry  (write_pointer[1:0]),
    .header_write (header_write),
    .header_index (header_index),
    .header_data  (header_data),
    .tail_write   (tail_write),
    .tail_length  (tail_length),
    .tail_beats   (tail_beats),
    .tail_is_data (tail_is_data),
    .read_entry   (read_pointer[1:0]),
    .head_header  (head_header),
    .head_length  (head_length),
    .head_beats   (head_beats),
    .head_is_data (head_is_data)
  );

  ingress_buffer u_buffer (
    .clk           (clk),
    .write         (buffer_write),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read          (buffer_read),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  ingress_send u_send (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_pointer  (write_pointer),
    .read_pointer   (read_pointer),
    .read_beat      (read_beat),
    .head_header    (head_header),
    .head_length    (head_length),
    .head_beats     (head_beats),
    .head_is_data   (head_is_data),
    .buffer_read    (buffer_read),
    .buffer_address (buffer_read_address),
    .buffer_data    (buffer_read_data),
    .xl_ts          (xl_ts),
    .xl_req         (xl_req),
    .xl_bank        (xl_bank),
    .xl_len         (xl_len),
    .xl_gnt         (xl_gnt),
    .xl_gnt_ts      (xl_gnt_ts),
    .xl_valid       (xl_valid),
    .xl_data        (xl_data),
    .xl_ctl         (xl_ctl),
    .latency_max    (latency_max),
    .nd_request     (nd_request),
    .nd_beats       (nd_beats),
    .nd_header      (nd_header),
    .nd_take        (nd_take),
    .nd_read        (nd_read),
    .nd_done        (nd_done),
    .nd_phase       (nd_phase)
  );

  assign nd_read_data = buffer_read_data;

endmodule
