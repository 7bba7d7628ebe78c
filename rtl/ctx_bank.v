// Context bank: tag lookup, frame checks, payload staging and aligned writes.
module ctx_bank #(
  parameter TAGS_PER_BANK = `ifdef SAS_RX_TAGS_PER_BANK `SAS_RX_TAGS_PER_BANK `else 512 `endif
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out,
  input  wire         xb_valid,
  input  wire [127:0] xb_data,
  input  wire [15:0]  xb_ctl,
  input  wire [3:0]   xb_ts,
  output wire         xb_credit,
  output wire         xb_init_done,
  output wire         wr_req,
  output wire         wr_cpl,
  output wire [63:0]  wr_addr,
  output wire [7:0]   wr_len,
  output wire [9:0]   wr_tag,
  output wire [31:0]  wr_info,
  input  wire         wr_gnt,
  input  wire         wr_credit,
  output wire         wr_valid,
  output wire [127:0] wr_data,
  output wire [15:0]  wr_strb,
  output wire         wr_last,
  output wire         ev_duplicate,
  output wire         ev_overrun,
  output wire         ev_unknown_tag,
  output wire         ev_slot_error,
  output wire [3:0]   lat_stage_max
);

  localparam INDEX_BITS = (TAGS_PER_BANK > 512) ? 10 : ((TAGS_PER_BANK > 256) ? 9 : 8);
  localparam MACROS = TAGS_PER_BANK / 256;

  // Scan chains are stitched by the flow.
  assign scan_out = 2'b00;

  // INPUT
  wire [127:0] in_data;
  wire [15:0]  in_ctl;
  wire         header_valid;
  wire         request_valid;
  wire         payload_valid;
  wire [6:0]   stage_address;

  bank_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .xb_valid      (xb_valid),
    .xb_data       (xb_data),
    .xb_ctl        (xb_ctl),
    .xb_ts         (xb_ts),
    .in_data       (in_data),
    .in_ctl        (in_ctl),
    .header_valid  (header_valid),
    .request_valid (request_valid),
    .payload_valid (payload_valid),
    .stage_address (stage_address),
    .lat_stage_max (lat_stage_max)
  );

  // INITIALIZATION
  wire       sweep_active;
  wire [7:0] sweep_address;

  bank_init u_init (
    .clk           (clk),
    .rst_n         (rst_n),
    .sweep_active  (sweep_active),
    .sweep_address (sweep_address),
    .init_done     (xb_init_done)
  );

  // READ-MODIFY-WRITE PIPELINE
  wire                  read_valid;
  wire [INDEX_BITS-1:0] read_index;
  wire [128*MACROS-1:0] context_rdata;
  wire [64*MACROS-1:0]  bitmap_rdata;
  wire                  last_present;
  wire [INDEX_BITS-1:0] last_index;
  wire                  last_bit;
  wire [118:0]          last_context;
  wire [63:0]           last_bitmap;
  wire                  result_valid;
  wire [INDEX_BITS-1:0] result_index;
  wire                  result_bit;
  wire [118:0]          result_context;
  wire [63:0]           result_bitmap;
  wire                  result_write;
  wire                  frame_push;
  wire                  frame_drop;
  wire                  frame_completion;
  wire                  frame_slot_error;
  wire [16:0]           frame_count;
  wire [9:0]            frame_tag;
  wire [63:4]           frame_address;
  wire [3:0]            frame_lane;
  wire [3:0]            frame_end_lane;
  wire [5:0]            frame_stage_last;
  wire                  frame_flush;
  wire [7:0]            frame_first_length;
  wire                  frame_split;
  wire [7:0]            frame_second_length;
  wire                  completion_push;
  wire [9:0]            completion_tag;
  wire [2:0]            completion_status;
  wire [16:0]           completion_count;

  bank_rmw #(
    .TAGS_PER_BANK (TAGS_PER_BANK)
  ) u_rmw (
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_data             (in_data),
    .in_ctl              (in_ctl),
    .header_valid        (header_valid),
    .request_valid       (request_valid),
    .read_valid          (read_valid),
    .read_index          (read_index),
    .context_rdata       (context_rdata),
    .bitmap_rdata        (bitmap_rdata),
    .last_present        (last_present),
    .last_index          (last_index),
    .last_bit            (last_bit),
    .last_context        (last_context),
    .last_bitmap         (last_bitmap),
    .result_valid        (result_valid),
    .result_index        (result_index),
    .result_bit          (result_bit),
    .result_context      (result_context),
    .result_bitmap       (result_bitmap),
    .result_write        (result_write),
    .frame_push          (frame_push),
    .frame_drop          (frame_drop),
    .frame_completion    (frame_completion),
    .frame_slot_error    (frame_slot_error),
    .frame_count         (frame_count),
    .frame_tag           (frame_tag),
    .frame_address       (frame_address),
    .frame_lane          (frame_lane),
    .frame_end_lane      (frame_end_lane),
    .frame_stage_last    (frame_stage_last),
    .frame_flush         (frame_flush),
    .frame_first_length  (frame_first_length),
    .frame_split         (frame_split),
    .frame_second_length (frame_second_length),
    .completion_push     (completion_push),
    .completion_tag      (completion_tag),
    .completion_status   (completion_status),
    .completion_count    (completion_count),
    .ev_duplicate        (ev_duplicate),
    .ev_overrun          (ev_overrun),
    .ev_unknown_tag      (ev_unknown_tag),
    .ev_slot_error       (ev_slot_error)
  );

  // WRITE-BACK AND MEMORY PORTS
  wire [MACROS-1:0]   context_ce;
  wire [MACROS-1:0]   context_we;
  wire [MACROS-1:0]   bitmap_ce;
  wire [MACROS-1:0]   bitmap_we;
  wire [8*MACROS-1:0] macro_address;
  wire [127:0]        context_wdata;
  wire [63:0]         bitmap_wdata;

  bank_write_back #(
    .TAGS_PER_BANK (TAGS_PER_BANK)
  ) u_write_back (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .result_valid    (result_valid),
    .result_index    (result_index),
    .result_bit      (result_bit),
    .result_context  (result_context),
    .result_bitmap   (result_bitmap),
    .result_write    (result_write),
    .last_present    (last_present),
    .last_index      (last_index),
    .last_bit        (last_bit),
    .last_context    (last_context),
    .last_bitmap     (last_bitmap),
    .read_valid      (read_valid),
    .read_index      (read_index),
    .sweep_active    (sweep_active),
    .sweep_address   (sweep_address),
    .context_ce      (context_ce),
    .context_we      (context_we),
    .bitmap_ce       (bitmap_ce),
    .bitmap_we       (bitmap_we),
    .macro_address   (macro_address),
    .context_wdata   (context_wdata),
    .bitmap_wdata    (bitmap_wdata)
  );

  // CONTEXT AND BITMAP MACROS
  genvar m;
  generate
    for (m = 0; m < MACROS; m = m + 1) begin : memory
      sram_sp_256x128 u_context (
        .clk   (clk),
        .ce    (context_ce[m]),
        .we    (context_we[m]),
        .addr  (macro_address[8*m +: 8]),
        .wdata (context_wdata),
        .rdata (context_rdata[128*m +: 128])
      );

      sram_sp_256x64 u_bitmap (
        .clk   (clk),
        .ce    (bitmap_ce[m]),
        .we    (bitmap_we[m]),
        .addr  (macro_address[8*m +: 8]),
        .wdata (bitmap_wdata),
        .rdata (bitmap_rdata[64*m +: 64])
      );
    end
  endgenerate

  // FRAME AND COMPLETION QUEUES
  wire [2:0]  write_pointer;
  wire [2:0]  request_pointer;
  wire        request_advance;
  wire        data_advance;
  wire        request_valid_frame;
  wire        request_drop;
  wire        request_completion;
  wire        request_slot_error;
  wire [16:0] request_count;
  wire [9:0]  request_tag;
  wire [63:4] request_address;
  wire [7:0]  request_first_length;
  wire        request_split;
  wire [7:0]  request_second_length;
  wire        data_valid;
  wire        data_drop;
  wire [3:0]  data_lane;
  wire [3:0]  data_end_lane;
  wire [5:0]  data_stage_last;
  wire        data_flush;
  wire [7:0]  data_first_length;
  wire        data_block;

  bank_frame_queue u_frame_queue (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .push                  (frame_push),
    .push_drop             (frame_drop),
    .push_completion       (frame_completion),
    .push_slot_error       (frame_slot_error),
    .push_count            (frame_count),
    .push_tag              (frame_tag),
    .push_address          (frame_address),
    .push_lane             (frame_lane),
    .push_end_lane         (frame_end_lane),
    .push_stage_last       (frame_stage_last),
    .push_flush            (frame_flush),
    .push_first_length     (frame_first_length),
    .push_split            (frame_split),
    .push_second_length    (frame_second_length),
    .request_advance       (request_advance),
    .data_advance          (data_advance),
    .write_pointer         (write_pointer),
    .request_pointer       (request_pointer),
    .request_valid         (request_valid_frame),
    .request_drop          (request_drop),
    .request_completion    (request_completion),
    .request_slot_error    (request_slot_error),
    .request_count         (request_count),
    .request_tag           (request_tag),
    .request_address       (request_address),
    .request_first_length  (request_first_length),
    .request_split         (request_split),
    .request_second_length (request_second_length),
    .data_valid            (data_valid),
    .data_drop             (data_drop),
    .data_lane             (data_lane),
    .data_end_lane         (data_end_lane),
    .data_stage_last       (data_stage_last),
    .data_flush            (data_flush),
    .data_first_length     (data_first_length),
    .data_block            (data_block)
  );

  wire        queued_valid;
  wire [2:0]  queued_sequence;
  wire [9:0]  queued_tag;
  wire [2:0]  queued_status;
  wire [16:0] queued_count;
  wire        queued_pop;

  bank_completion u_completion (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (completion_push),
    .push_sequence (write_pointer),
    .push_tag      (completion_tag),
    .push_status   (completion_status),
    .push_count    (completion_count),
    .pop           (queued_pop),
    .head_valid    (queued_valid),
    .head_sequence (queued_sequence),
    .head_tag      (queued_tag),
    .head_status   (queued_status),
    .head_count    (queued_count)
  );

  // WRITE REQUESTS
  bank_burst u_burst (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .wr_gnt              (wr_gnt),
    .request_pointer     (request_pointer),
    .frame_valid         (request_valid_frame),
    .frame_drop          (request_drop),
    .frame_completion    (request_completion),
    .frame_slot_error    (request_slot_error),
    .frame_count         (request_count),
    .frame_tag           (request_tag),
    .frame_address       (request_address),
    .frame_first_length  (request_first_length),
    .frame_split         (request_split),
    .frame_second_length (request_second_length),
    .frame_advance       (request_advance),
    .completion_valid    (queued_valid),
    .completion_sequence (queued_sequence),
    .completion_tag      (queued_tag),
    .completion_status   (queued_status),
    .completion_count    (queued_count),
    .completion_pop      (queued_pop),
    .wr_req              (wr_req),
    .wr_cpl              (wr_cpl),
    .wr_addr             (wr_addr),
    .wr_len              (wr_len),
    .wr_tag              (wr_tag),
    .wr_info             (wr_info)
  );

  // STAGING READ, ALIGNMENT AND WRITE BEATS
  wire         beat_pop;
  wire         read_enable;
  wire [6:0]   read_address;
  wire         slot_valid;
  wire         slot_flush;
  wire         slot_first;
  wire         slot_final;
  wire         slot_last;
  wire [3:0]   slot_lane;
  wire [3:0]   slot_end_lane;
  wire [127:0] stage_data;
  wire         beat_push;
  wire [127:0] beat_data;
  wire [15:0]  beat_strobe;
  wire         beat_last;

  bank_fetch u_fetch (
    .clk                (clk),
    .rst_n              (rst_n),
    .frame_valid        (data_valid),
    .frame_drop         (data_drop),
    .frame_lane         (data_lane),
    .frame_end_lane     (data_end_lane),
    .frame_stage_last   (data_stage_last),
    .frame_flush        (data_flush),
    .frame_first_length (data_first_length),
    .frame_block        (data_block),
    .frame_advance      (data_advance),
    .beat_pop           (beat_pop),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .slot_valid         (slot_valid),
    .slot_flush         (slot_flush),
    .slot_first         (slot_first),
    .slot_final         (slot_final),
    .slot_last          (slot_last),
    .slot_lane          (slot_lane),
    .slot_end_lane      (slot_end_lane),
    .xb_credit          (xb_credit)
  );

  bank_staging u_staging (
    .clk           (clk),
    .write_enable  (payload_valid),
    .write_address (stage_address),
    .write_data    (in_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (stage_data)
  );

  bank_aligner u_aligner (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slot_valid    (slot_valid),
    .slot_flush    (slot_flush),
    .slot_first    (slot_first),
    .slot_final    (slot_final),
    .slot_last     (slot_last),
    .slot_lane     (slot_lane),
    .slot_end_lane (slot_end_lane),
    .read_data     (stage_data),
    .push          (beat_push),
    .push_data     (beat_data),
    .push_strobe   (beat_strobe),
    .push_last     (beat_last)
  );

  bank_beat_queue u_beat_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (beat_push),
    .push_data   (beat_data),
    .push_strobe (beat_strobe),
    .push_last   (beat_last),
    .wr_credit   (wr_credit),
    .pop         (beat_pop),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .wr_strb     (wr_strb),
    .wr_last     (wr_last)
  );

endmodule
