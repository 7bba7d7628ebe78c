// Staging reads and frame slot release, in frame order.
module bank_fetch (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        frame_valid,
  input  wire        frame_drop,
  input  wire [3:0]  frame_lane,
  input  wire [3:0]  frame_end_lane,
  input  wire [5:0]  frame_stage_last,
  input  wire        frame_flush,
  input  wire [7:0]  frame_first_length,
  input  wire        frame_block,
  output wire        frame_advance,
  input  wire        beat_pop,
  output wire        read_enable,
  output wire [6:0]  read_address,
  output wire        slot_valid,
  output wire        slot_flush,
  output wire        slot_first,
  output wire        slot_final,
  output wire        slot_last,
  output wire [3:0]  slot_lane,
  output wire [3:0]  slot_end_lane,
  output reg         xb_credit
);

  reg       frame_slot;
  reg [5:0] beat;
  reg       flushing;
  reg [2:0] reserve;
  wire      room;
  wire      active;
  wire      stage_end;
  wire      final_read;
  wire      drop_pass;
  wire      read_launch;
  wire      flush_launch;
  wire      pass;

  // LAUNCH
  // Every launched beat has a place reserved in the four-entry beat queue, so the
  // read pipeline never stalls once a read is launched.
  assign room = ~reserve[2];
  assign active = frame_valid & ~frame_drop;
  assign stage_end = beat == frame_stage_last;
  assign final_read = stage_end & ~frame_flush;

  assign drop_pass = frame_valid & frame_drop & ~frame_block;
  assign read_launch = active & ~flushing & room & ~(final_read & frame_block);
  assign flush_launch = active & flushing & room & ~frame_block;
  assign pass = drop_pass | (read_launch & final_read) | flush_launch;

  assign frame_advance = pass;
  assign read_enable = read_launch;
  assign read_address = {frame_slot, beat};

  assign slot_valid = read_launch | flush_launch;
  assign slot_flush = flush_launch;
  assign slot_first = read_launch & (beat == 6'd0);
  assign slot_final = (read_launch & final_read) | flush_launch;
  assign slot_last = slot_final | (read_launch & ({2'd0, beat} == frame_first_length));
  assign slot_lane = frame_lane;
  assign slot_end_lane = frame_end_lane;

  // FRAME STATE
  always @(posedge clk) begin
    if (!rst_n) begin
      frame_slot <= 1'b0;
      beat <= 6'd0;
      flushing <= 1'b0;
      reserve <= 3'd0;
      xb_credit <= 1'b0;
    end else begin
      if (pass) begin
        beat <= 6'd0;
        flushing <= 1'b0;
        frame_slot <= ~frame_slot;
      end else if (read_launch) begin
        beat <= beat + 6'd1;
        if (stage_end)
          flushing <= 1'b1;
      end
      reserve <= reserve + {2'd0, slot_valid} - {2'd0, beat_pop};
      xb_credit <= pass;
    end
  end

endmodule
