// Event counters of the register map and their read select.
module top_event_counters (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [3:0]  frame_good,      // ev_frame_good
  input  wire [3:0]  crc_error,       // ev_crc_error
  input  wire [3:0]  abort,           // ev_abort
  input  wire [3:0]  duplicate,       // ev_duplicate of each bank
  input  wire [3:0]  overrun,         // ev_overrun of each bank
  input  wire [3:0]  unknown_tag,     // ev_unknown_tag of each bank
  input  wire [3:0]  slot_error,      // ev_slot_error of each bank
  input  wire        write_error,
  input  wire        completion,
  input  wire [3:0]  select,          // counter number, FRAMES_GOOD first
  output wire [31:0] value
);

  localparam COUNTERS = 9;

  wire [4*COUNTERS-1:0]  low;
  wire [COUNTERS-1:0]    carry;
  wire [28*COUNTERS-1:0] high;
  wire [4*COUNTERS-1:0]  pulse;

  assign pulse[15:0] = {duplicate, abort, crc_error, frame_good};
  assign pulse[27:16] = {slot_error, unknown_tag, overrun};
  assign pulse[31:28] = {3'd0, write_error};
  assign pulse[35:32] = {3'd0, completion};

  // COUNTERS

  genvar counter;
  generate
    for (counter = 0; counter < COUNTERS; counter = counter + 1) begin : g_counter
      top_event_counter u_counter (
        .clk   (clk),
        .rst_n (rst_n),
        .pulse (pulse[4*counter +: 4]),
        .low   (low[4*counter +: 4]),
        .carry (carry[counter]),
        .high  (high[28*counter +: 28])
      );
    end
  endgenerate

  // READ

  wire        in_range = (select < COUNTERS);
  wire [3:0]  select_low = in_range ? low[4*select +: 4] : 4'd0;
  wire        select_carry = in_range ? carry[select] : 1'b0;
  wire [27:0] select_high = in_range ? high[28*select +: 28] : 28'd0;

  assign value = {select_high + {27'd0, select_carry}, select_low};

endmodule
