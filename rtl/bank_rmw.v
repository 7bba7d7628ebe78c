// Read-modify-write pipeline for frame headers and context requests.
module bank_rmw #(
  parameter TAGS_PER_BANK = 512,
  parameter INDEX_BITS = (TAGS_PER_BANK > 512) ? 10 : ((TAGS_PER_BANK > 256) ? 9 : 8),
  parameter MACROS = TAGS_PER_BANK / 256
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire [127:0]          in_data,
  input  wire [15:0]           in_ctl,
  input  wire                  header_valid,
  input  wire                  request_valid,
  output wire                  read_valid,
  output wire [INDEX_BITS-1:0] read_index,
  input  wire [128*MACROS-1:0] context_rdata,
  input  wire [64*MACROS-1:0]  bitmap_rdata,
  input  wire                  last_present,
  input  wire [INDEX_BITS-1:0] last_index,
  input  wire                  last_bit,
  input  wire [118:0]          last_context,
  input  wire [63:0]           last_bitmap,
  output wire                  result_valid,
  output wire [INDEX_BITS-1:0] result_index,
  output wire                  result_bit,
  output wire [118:0]          result_context,
  output wire [63:0]           result_bitmap,
  output wire                  result_write,
  output wire                  frame_push,
  output wire                  frame_drop,
  output wire                  frame_completion,
  output wire                  frame_slot_error,
  output wire [16:0]           frame_count,
  output wire [9:0]            frame_tag,
  output wire [63:4]           frame_address,
  output wire [3:0]            frame_lane,
  output wire [3:0]            frame_end_lane,
  output wire [5:0]            frame_stage_last,
  output wire                  frame_flush,
  output wire [7:0]            frame_first_length,
  output wire                  frame_split,
  output wire [7:0]            frame_second_length,
  output wire                  completion_push,
  output wire [9:0]            completion_tag,
  output wire [2:0]            completion_status,
  output wire [16:0]           completion_count,
  output reg                   ev_duplicate,
  output reg                   ev_overrun,
  output reg                   ev_unknown_tag,
  output reg                   ev_slot_error
);

  localparam [2:0] STATUS_RETIRED = 3'd1;
  localparam [2:0] STATUS_LOAD_REFUSED = 3'd3;
  localparam [2:0] STATUS_NO_CONTEXT = 3'd4;
  localparam [2:0] STATUS_LOAD_DONE = 3'd7;

  // Context word: base [63:0], expected [80:64], size code [83:81],
  // received [100:84], remaining [117:101], short [118].

  // No per-tag lock is kept. A frame holds the bank bus from its header to its last beat and
  // context requests only come between frames, so a context request never meets a frame in flight.
  reg [TAGS_PER_BANK-1:0] valid_bits;

  // MEMORY READ
  wire [13:0] in_index;

  assign in_index = (in_ctl[1:0] == 2'd1) ? in_data[127:114] : in_ctl[15:2];
  assign read_valid = header_valid | request_valid;
  assign read_index = in_index[INDEX_BITS-1:0];

  // STAGE 1: MEMORY OUTPUT, FIELD CHECKS AND VALID BIT
  reg         s1_header;
  reg         s1_request;
  reg [13:0]  s1_index;
  reg [127:0] s1_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      s1_header <= 1'b0;
      s1_request <= 1'b0;
    end else begin
      s1_header <= header_valid;
      s1_request <= request_valid;
    end
  end

  always @(posedge clk) begin
    s1_index <= in_index;
    s1_data <= in_data;
  end

  wire                  s1_in_range;
  wire [INDEX_BITS-1:0] s1_tag;
  wire [INDEX_BITS-1:0] s1_macro;
  wire [31:0]           s1_offset;
  wire [10:0]           s1_length;
  wire [11:0]           s1_end_low;
  wire                  s1_far;
  wire [9:0]            s1_length_minus;
  wire [4:0]            s1_slot_bad;
  wire [4:0]            s1_short;
  wire [31:0]           s1_expected;
  wire [2:0]            s1_code;
  wire [7:0]            s1_fits;
  wire                  s1_load_ok;
  wire                  s1_valid_read;
  wire                  finish_request;
  wire                  finish_header;
  wire [INDEX_BITS-1:0] finish_index;
  wire                  s1_last_match;
  wire                  s1_last_hit;
  wire [118:0]          s1_context;
  wire [63:0]           s1_bitmap;

  assign s1_in_range = (s1_index >> INDEX_BITS) == 14'd0;
  assign s1_tag = s1_index[INDEX_BITS-1:0];
  assign s1_macro = s1_tag >> 8;

  assign s1_offset = s1_data[111:80];
  assign s1_length = s1_data[79:69];
  assign s1_end_low = {1'b0, s1_offset[10:0]} + {1'b0, s1_length};
  assign s1_far = |s1_offset[31:17];
  assign s1_length_minus = s1_length[9:0] - 10'd1;

  // Slot rule and short frame for every frame size F = 64 << c
  genvar c;
  generate
    for (c = 0; c < 5; c = c + 1) begin : size
      wire misaligned;
      wire too_long;
      wire too_far;

      assign misaligned = |(s1_offset & ((32'd64 << c) - 32'd1));
      assign too_long = s1_length > (11'd64 << c);
      assign too_far = (s1_offset >> (12 + c)) != 32'd0;
      assign s1_slot_bad[c] = misaligned | too_long | too_far;
      assign s1_short[c] = s1_length < (11'd64 << c);
      assign s1_fits[c] = s1_expected <= (32'd4096 << c);
    end
  endgenerate

  assign s1_expected = s1_data[95:64];
  assign s1_code = s1_data[98:96];
  assign s1_fits[7:5] = 3'b000;
  assign s1_load_ok = s1_in_range & (s1_expected != 32'd0) & s1_fits[s1_code];

  // The newest result may be in neither the memory nor the valid bits yet, so it
  // replaces both.
  assign s1_last_hit = last_present & (last_index == s1_tag);
  assign s1_valid_read = s1_last_hit ? last_bit : valid_bits[s1_tag];
  assign s1_context = s1_last_hit ? last_context : context_rdata[s1_macro*128 +: 119];
  assign s1_bitmap = s1_last_hit ? last_bitmap : bitmap_rdata[s1_macro*64 +: 64];

  // STAGE 2: SAME-TAG FORWARD AND SLOT DECODE
  reg                  s2_header;
  reg                  s2_request;
  reg [9:0]            s2_index;
  reg                  s2_in_range;
  reg [127:0]          s2_data;
  reg [11:0]           s2_end_low;
  reg                  s2_far;
  reg [9:0]            s2_length_minus;
  reg [4:0]            s2_slot_bad;
  reg [4:0]            s2_short;
  reg                  s2_load_ok;
  reg                  s2_valid_read;
  reg                  s2_last_match;
  reg [118:0]          s2_memory_context;
  reg [63:0]           s2_memory_bitmap;

  always @(posedge clk) begin
    if (!rst_n) begin
      s2_header <= 1'b0;
      s2_request <= 1'b0;
    end else begin
      s2_header <= s1_header;
      s2_request <= s1_request;
    end
  end

  always @(posedge clk) begin
    s2_index <= s1_index[9:0];
    s2_in_range <= s1_in_range;
    s2_data <= s1_data;
    s2_end_low <= s1_end_low;
    s2_far <= s1_far;
    s2_length_minus <= s1_length_minus;
    s2_slot_bad <= s1_slot_bad;
    s2_short <= s1_short;
    s2_load_ok <= s1_load_ok;
    s2_valid_read <= s1_valid_read;
    s2_last_match <= s1_last_match;
    s2_memory_context <= s1_context;
    s2_memory_bitmap <= s1_bitmap;
  end

  wire [118:0] s2_context;
  wire [63:0]  s2_bitmap;
  wire         s2_valid_bit;
  wire [2:0]   s2_code;
  wire [9:0]   s2_slot_bits;
  wire [7:0]   s2_slot_bad_code;
  wire [7:0]   s2_short_code;
  reg  [5:0]   s2_slot;
  wire [63:0]  s2_mask;
  wire [17:0]  s2_end_sum;

  assign s2_context = s2_last_match ? last_context : s2_memory_context;
  assign s2_bitmap = s2_last_match ? last_bitmap : s2_memory_bitmap;
  assign s2_valid_bit = s2_last_match ? last_bit : s2_valid_read;

  assign s2_code = s2_context[83:81];
  assign s2_slot_bits = s2_data[95:86];
  assign s2_slot_bad_code = {3'b111, s2_slot_bad};
  assign s2_short_code = {3'b000, s2_short};

  always @(*) begin
    case (s2_code)
      3'd0:    s2_slot = s2_slot_bits[5:0];
      3'd1:    s2_slot = s2_slot_bits[6:1];
      3'd2:    s2_slot = s2_slot_bits[7:2];
      3'd3:    s2_slot = s2_slot_bits[8:3];
      default: s2_slot = s2_slot_bits[9:4];
    endcase
  end

  assign s2_mask = 64'd1 << s2_slot;

  // Offset plus length, upper bits added one stage after the lower ones
  assign s2_end_sum = {{1'b0, s2_data[96:91]} + {6'd0, s2_end_low[11]}, s2_end_low[10:0]};

  // STAGE 3: CHECKS AND CONTEXT REQUEST DECISION
  reg                  s3_header;
  reg                  s3_request;
  reg [9:0]            s3_index;
  reg                  s3_in_range;
  reg [127:0]          s3_data;
  reg [118:0]          s3_context;
  reg [63:0]           s3_bitmap;
  reg                  s3_valid_bit;
  reg [63:0]           s3_mask;
  reg                  s3_slot_error;
  reg                  s3_short;
  reg [17:0]           s3_end_sum;
  reg                  s3_far;
  reg [9:0]            s3_length_minus;
  reg                  s3_load_ok;

  always @(posedge clk) begin
    if (!rst_n) begin
      s3_header <= 1'b0;
      s3_request <= 1'b0;
    end else begin
      s3_header <= s2_header;
      s3_request <= s2_request;
    end
  end

  always @(posedge clk) begin
    s3_index <= s2_index;
    s3_in_range <= s2_in_range;
    s3_data <= s2_data;
    s3_context <= s2_context;
    s3_bitmap <= s2_bitmap;
    s3_valid_bit <= s2_valid_bit;
    s3_mask <= s2_mask;
    s3_slot_error <= s2_slot_bad_code[s2_code];
    s3_short <= s2_short_code[s2_code];
    s3_end_sum <= s2_end_sum;
    s3_far <= s2_far;
    s3_length_minus <= s2_length_minus;
    s3_load_ok <= s2_load_ok;
  end

  wire [16:0]  s3_expected;
  wire [16:0]  s3_received;
  wire [16:0]  s3_remaining;
  wire [10:0]  s3_length;
  wire [31:0]  s3_offset;
  wire         s3_unknown;
  wire         s3_duplicate;
  wire         s3_overrun;
  wire         s3_complete;
  wire [16:0]  s3_received_next;
  wire [16:0]  s3_remaining_next;
  wire [16:0]  s3_address_low;
  wire [3:0]   s3_opcode;
  wire         s3_retire;
  wire         s3_load_accept;
  wire         s3_retire_known;
  wire         s3_retire_valid;
  wire [118:0] s3_load_context;
  wire         s3_request_bit;
  wire [2:0]   s3_request_status;
  wire [16:0]  s3_request_count;

  assign s3_expected = s3_context[80:64];
  assign s3_received = s3_context[100:84];
  assign s3_remaining = s3_context[117:101];
  assign s3_length = s3_data[79:69];
  assign s3_offset = s3_data[111:80];

  // Header checks, decided one stage later
  assign s3_unknown = ~s3_in_range | ~s3_valid_bit;
  assign s3_duplicate = |(s3_bitmap & s3_mask);
  assign s3_overrun = s3_far | (s3_end_sum > {1'b0, s3_expected});
  assign s3_complete = s3_remaining == {6'd0, s3_length};
  assign s3_received_next = s3_received + {6'd0, s3_length};
  assign s3_remaining_next = s3_remaining - {6'd0, s3_length};
  assign s3_address_low = {1'b0, s3_context[15:0]} + {1'b0, s3_offset[15:0]};

  // Context request
  assign s3_opcode = s3_data[127:124];
  assign s3_retire = s3_opcode == 4'd1;
  assign s3_load_accept = (s3_opcode == 4'd0) & s3_load_ok;
  assign s3_retire_known = s3_retire & s3_in_range;
  assign s3_retire_valid = s3_retire_known & s3_valid_bit;
  assign s3_load_context = {1'b0, s3_data[80:64], 17'd0, s3_data[98:96], s3_data[80:64], s3_data[63:0]};
  assign s3_request_bit = s3_load_accept | (s3_valid_bit & ~s3_retire);
  assign s3_request_status = s3_load_accept ? STATUS_LOAD_DONE : (s3_retire_known ? (s3_valid_bit ? STATUS_RETIRED : STATUS_NO_CONTEXT) : STATUS_LOAD_REFUSED);
  assign s3_request_count = s3_retire_valid ? s3_received : 17'd0;

  // STAGE 4: HEADER DECISION
  reg                  s4_header;
  reg [9:0]            s4_index;
  reg                  s4_in_range;
  reg                  s4_unknown;
  reg                  s4_slot_error;
  reg                  s4_overrun;
  reg                  s4_duplicate;
  reg                  s4_complete;
  reg [118:0]          s4_context;
  reg [63:0]           s4_bitmap;
  reg [63:0]           s4_mask;
  reg [16:0]           s4_received_next;
  reg [16:0]           s4_remaining_next;
  reg                  s4_short;
  reg [16:0]           s4_address_low;
  reg [15:0]           s4_offset_high;
  reg [9:0]            s4_length_minus;
  reg                  s4_request_completion;
  reg [2:0]            s4_request_status;
  reg [16:0]           s4_request_count;

  // Every context request gives exactly one completion, which returns the top's context credit.
  always @(posedge clk) begin
    if (!rst_n) begin
      s4_header <= 1'b0;
      s4_request_completion <= 1'b0;
    end else begin
      s4_header <= s3_header;
      s4_request_completion <= s3_request;
    end
  end

  always @(posedge clk) begin
    s4_index <= s3_index;
    s4_in_range <= s3_in_range;
    s4_unknown <= s3_unknown;
    s4_slot_error <= s3_slot_error;
    s4_overrun <= s3_overrun;
    s4_duplicate <= s3_duplicate;
    s4_complete <= s3_complete;
    s4_context <= s3_context;
    s4_bitmap <= s3_bitmap;
    s4_mask <= s3_mask;
    s4_received_next <= s3_received_next;
    s4_remaining_next <= s3_remaining_next;
    s4_short <= s3_short;
    s4_address_low <= s3_address_low;
    s4_offset_high <= s3_offset[31:16];
    s4_length_minus <= s3_length_minus;
    s4_request_status <= s3_request_status;
    s4_request_count <= s3_request_count;
  end

  // Result that lands at the end of this cycle, compared ahead of its use
  assign finish_request = s3_request & s3_in_range;
  assign finish_header = s4_header & s4_in_range;
  assign finish_index = s3_request ? s3_index[INDEX_BITS-1:0] : s4_index[INDEX_BITS-1:0];
  assign s1_last_match = (finish_request | finish_header) & (finish_index == s1_tag);

  wire         s4_accept;
  wire         s4_slot_case;
  wire         s4_bit_next;
  wire [118:0] s4_context_next;
  wire [63:0]  s4_bitmap_next;
  wire [16:0]  s4_address_middle;
  wire [10:0]  s4_end;

  assign s4_accept = ~s4_unknown & ~s4_slot_error & ~s4_overrun & ~s4_duplicate;
  assign s4_slot_case = ~s4_unknown & s4_slot_error;
  assign s4_bit_next = ~s4_unknown & ~s4_slot_error & ~(s4_accept & s4_complete);
  assign s4_context_next = s4_accept ? {s4_context[118] | s4_short, s4_remaining_next, s4_received_next, s4_context[83:0]} : s4_context;
  assign s4_bitmap_next = s4_bitmap | (s4_mask & {64{s4_accept}});
  assign s4_address_middle = {1'b0, s4_context[31:16]} + {1'b0, s4_offset_high} + {16'd0, s4_address_low[16]};
  assign s4_end = {7'd0, s4_address_low[3:0]} + {1'b0, s4_length_minus};

  // RESULTS
  // A context request ends in stage 3 and a header in stage 4, so at most one result lands per cycle.
  assign result_valid = finish_request | finish_header;
  assign result_index = finish_index;
  assign result_bit = s3_request ? s3_request_bit : s4_bit_next;
  assign result_context = s3_request ? (s3_load_accept ? s3_load_context : s3_context) : s4_context_next;
  assign result_bitmap = s3_request ? (s3_load_accept ? 64'd0 : s3_bitmap) : s4_bitmap_next;
  assign result_write = s3_request ? s3_load_accept : (s4_accept & ~s4_complete);

  // The valid bit is written from the newest result one cycle after it lands.
  reg result_landed;

  always @(posedge clk) begin
    if (!rst_n)
      result_landed <= 1'b0;
    else
      result_landed <= result_valid;
  end

  always @(posedge clk) begin
    if (!rst_n)
      valid_bits <= {TAGS_PER_BANK{1'b0}};
    else if (result_landed)
      valid_bits[last_index] <= last_bit;
  end

  // EVENTS
  always @(posedge clk) begin
    if (!rst_n) begin
      ev_unknown_tag <= 1'b0;
      ev_slot_error <= 1'b0;
      ev_overrun <= 1'b0;
      ev_duplicate <= 1'b0;
    end else begin
      ev_unknown_tag <= s4_header & s4_unknown;
      ev_slot_error <= s4_header & s4_slot_case;
      ev_overrun <= s4_header & ~s4_unknown & ~s4_slot_error & s4_overrun;
      ev_duplicate <= s4_header & ~s4_unknown & ~s4_slot_error & ~s4_overrun & s4_duplicate;
    end
  end

  // STAGE 5: FRAME ENTRY AND QUEUED COMPLETION
  reg         s5_frame;
  reg         s5_drop;
  reg         s5_completion;
  reg         s5_slot_error;
  reg [16:0]  s5_count;
  reg [9:0]   s5_tag;
  reg [31:4]  s5_address;
  reg         s5_carry;
  reg [31:0]  s5_base_high;
  reg [3:0]   s5_lane;
  reg [10:0]  s5_end;
  reg [5:0]   s5_stage_last;
  reg         s5_request_completion;
  reg [2:0]   s5_request_status;
  reg [16:0]  s5_request_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      s5_frame <= 1'b0;
      s5_request_completion <= 1'b0;
    end else begin
      s5_frame <= s4_header;
      s5_request_completion <= s4_request_completion;
    end
  end

  always @(posedge clk) begin
    s5_drop <= ~s4_accept;
    s5_completion <= (s4_accept & s4_complete) | s4_slot_case;
    s5_slot_error <= s4_slot_case;
    s5_count <= s4_slot_case ? s4_context[100:84] : s4_context[80:64];
    s5_tag <= s4_index[9:0];
    s5_address <= {s4_address_middle[15:0], s4_address_low[15:4]};
    s5_carry <= s4_address_middle[16];
    s5_base_high <= s4_context[63:32];
    s5_lane <= s4_address_low[3:0];
    s5_end <= s4_end;
    s5_stage_last <= s4_length_minus[9:4];
    s5_request_status <= s4_request_status;
    s5_request_count <= s4_request_count;
  end

  // Upper address word, incremented in two halves
  wire [15:0] s5_high_low;
  wire        s5_upper_carry;
  wire [15:0] s5_high_high;

  assign s5_high_low = s5_base_high[15:0] + {15'd0, s5_carry};
  assign s5_upper_carry = s5_carry & (&s5_base_high[15:0]);
  assign s5_high_high = s5_base_high[31:16] + {15'd0, s5_upper_carry};

  // Burst split at the 4 KB page: the carry of last beat plus page beat offset
  wire [8:0] s5_page_sum;

  assign s5_page_sum = {2'd0, s5_end[10:4]} + {1'b0, s5_address[11:4]};

  assign frame_push = s5_frame;
  assign frame_drop = s5_drop;
  assign frame_completion = s5_completion;
  assign frame_slot_error = s5_slot_error;
  assign frame_count = s5_count;
  assign frame_tag = s5_tag;
  assign frame_address = {s5_high_high, s5_high_low, s5_address};
  assign frame_lane = s5_lane;
  assign frame_end_lane = s5_end[3:0];
  assign frame_stage_last = s5_stage_last;
  assign frame_flush = s5_end[10:4] != {1'b0, s5_stage_last};
  assign frame_split = s5_page_sum[8];
  assign frame_first_length = s5_page_sum[8] ? ~s5_address[11:4] : {1'b0, s5_end[10:4]};
  assign frame_second_length = s5_page_sum[7:0];

  assign completion_push = s5_request_completion;
  assign completion_tag = s5_tag;
  assign completion_status = s5_request_status;
  assign completion_count = s5_request_count;

endmodule
