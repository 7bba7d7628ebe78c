// Receive side of one lane with the input register, frame checks, CRC and payload packing.
module ingress_frame (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         lane_enable,
  input  wire         lane_valid,
  input  wire [31:0]  lane_data,
  input  wire         lane_sof,
  input  wire         lane_eof,
  output reg          lane_ready,
  input  wire [2:0]   read_pointer,
  input  wire [7:0]   read_beat,
  output reg  [2:0]   write_pointer,
  output wire         header_write,
  output wire [2:0]   header_index,
  output wire [31:0]  header_data,
  output wire         tail_write,
  output wire [10:0]  tail_length,
  output wire [6:0]   tail_beats,
  output wire         tail_is_data,
  output reg          buffer_write,
  output reg  [6:0]   buffer_address,
  output wire [127:0] buffer_data,
  output reg          ev_frame_good,
  output reg          ev_crc_error,
  output reg          ev_abort
);

  // INPUT REGISTER

  reg        in_valid;
  reg        in_sof;
  reg        in_eof;
  reg [31:0] in_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      in_eof <= 1'b0;
    end else begin
      in_valid <= lane_valid & lane_ready;
      in_sof <= lane_sof;
      in_eof <= lane_eof;
    end
  end

  always @(posedge clk) begin
    in_data <= lane_data;
  end

  // FRAME STATE

  reg        frame_active;
  reg [2:0]  header_count;   // header dwords taken, 6 when complete
  reg [8:0]  payload_count;
  reg        frame_is_data;
  reg [1:0]  frame_fill;
  reg [7:0]  frame_start;
  reg [7:0]  beat_pointer;
  reg [31:0] crc;

  // DWORD CLASSIFICATION

  wire header_done;
  wire sof_dword;
  wire next_dword;
  wire restart;
  wire single;
  wire header_dword;
  wire end_dword;
  wire payload_full;
  wire payload_dword;
  wire long_abort;
  wire [1:0] slot;

  assign header_done = (header_count == 3'd6);
  assign sof_dword = in_valid & in_sof;
  assign next_dword = in_valid & ~in_sof & frame_active;
  assign restart = sof_dword & frame_active;
  assign single = sof_dword & in_eof;
  assign header_dword = next_dword & ~header_done;
  assign end_dword = next_dword & in_eof;
  assign payload_full = (payload_count == 9'd256);
  assign payload_dword = next_dword & header_done & ~in_eof & ~payload_full;
  assign long_abort = next_dword & header_done & ~in_eof & payload_full;
  assign slot = payload_count[1:0];

  // CRC

  wire [31:0] crc_seed;
  wire [31:0] crc_next;
  wire        crc_clk;

  assign crc_seed = crc | {32{in_sof}};

  ingress_crc32 u_crc (
    .state      (crc_seed),
    .data       (in_data),
    .next_state (crc_next)
  );

  clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always @(posedge crc_clk) begin
    crc <= crc_next;
  end

  // END OF FRAME CHECKS

  wire crc_match;
  wire checked_end;
  wire runt;
  wire crc_fail;
  wire empty_data;
  wire zero_length;
  wire good;
  wire rollback;
  wire flush;
  wire beat_done;

  assign crc_match = (in_data == ~crc);
  assign checked_end = end_dword & header_done;
  assign runt = end_dword & ~header_done;
  assign crc_fail = checked_end & ~crc_match;
  assign empty_data = frame_is_data & (payload_count == 9'd0);
  assign zero_length = checked_end & crc_match & empty_data;
  assign good = checked_end & crc_match & ~empty_data;
  assign rollback = restart | long_abort | runt | crc_fail | zero_length;
  assign flush = checked_end & (slot != 2'd0);
  assign beat_done = (payload_dword & (slot == 2'd3)) | flush;

  // DESCRIPTOR WRITES

  wire [10:0] payload_bytes;

  assign header_write = sof_dword | header_dword;
  assign header_index = in_sof ? 3'd0 : header_count;
  assign header_data = in_data;

  // The tail is written at every end of frame, since a bad frame never commits its entry
  assign payload_bytes = {payload_count, 2'b00} - {9'd0, frame_fill};
  assign tail_write = end_dword;
  assign tail_length = (payload_count == 9'd0) ? 11'd0 : payload_bytes;
  assign tail_beats = payload_count[8:2] + {6'd0, (slot != 2'd0)};
  assign tail_is_data = frame_is_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      header_count <= 3'd0;
      payload_count <= 9'd0;
      frame_is_data <= 1'b0;
      frame_fill <= 2'd0;
      frame_start <= 8'd0;
      beat_pointer <= 8'd0;
      write_pointer <= 3'd0;
    end else begin
      if (sof_dword)
        frame_active <= ~in_eof;
      else if (end_dword | long_abort)
        frame_active <= 1'b0;

      if (sof_dword)
        header_count <= 3'd1;
      else if (header_dword)
        header_count <= header_count + 3'd1;

      if (sof_dword)
        payload_count <= 9'd0;
      else if (payload_dword)
        payload_count <= payload_count + 9'd1;

      if (sof_dword)
        frame_is_data <= (in_data[31:24] == 8'h01);

      if (header_dword & (header_count == 3'd2))
        frame_fill <= in_data[1:0];

      if (sof_dword & ~frame_active)
        frame_start <= beat_pointer;

      // A bad or aborted frame is always the newest, so its beats are handed back at once
      if (rollback)
        beat_pointer <= frame_start;
      else if (beat_done)
        beat_pointer <= beat_pointer + 8'd1;

      if (good)
        write_pointer <= write_pointer + 3'd1;
    end
  end

  // PAYLOAD PACKING

  wire [127:0] pack;   // slot 0 in [127:96]

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_slot
      wire       slot_clk;
      reg [31:0] value;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (payload_dword & (slot == index)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        value <= in_data;
      end

      assign pack[127-32*index -: 32] = value;
    end
  endgenerate

  assign buffer_data = pack;

  always @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
      buffer_address <= 7'd0;
    end else begin
      buffer_write <= beat_done;
      buffer_address <= beat_pointer[6:0];
    end
  end

  // EVENTS

  always @(posedge clk) begin
    if (!rst_n) begin
      ev_frame_good <= 1'b0;
      ev_crc_error <= 1'b0;
      ev_abort <= 1'b0;
    end else begin
      ev_frame_good <= good;
      ev_crc_error <= runt | crc_fail | single;
      ev_abort <= restart | long_abort | zero_length;
    end
  end

  // LANE READY

  // Ready is registered, so it must cover the dword in the input register, the one on the
  // port and the next one. Those need at most two new beats and one new descriptor.
  wire [7:0] beats_used;
  wire [2:0] committed;
  wire       buffer_room;
  wire       descriptor_room;
  wire       frame_continues;

  assign beats_used = beat_pointer - read_beat;
  assign committed = write_pointer - read_pointer;
  assign buffer_room = (beats_used < 8'd127);
  assign descriptor_room = (committed < 3'd3) | ((committed == 3'd3) & ~frame_active);
  assign frame_continues = frame_active & ~(in_valid & in_eof) & ~(lane_valid & lane_ready & lane_eof);

  always @(posedge clk) begin
    if (!rst_n)
      lane_ready <= 1'b0;
    else
      lane_ready <= lane_enable & buffer_room & (descriptor_room | frame_continues);
  end

endmodule
