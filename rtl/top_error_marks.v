// Per-tag write error marks of all four banks, one read-modify-write a cycle.
module top_error_marks #(
  parameter TAGS_PER_BANK = 512
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       operation,       // an operation is issued
  input  wire       operation_set,   // 1 sets the mark, 0 reads and clears it
  input  wire [1:0] operation_bank,
  input  wire [9:0] operation_tag,
  output wire       mark             // old value, two cycles after the operation
);

  localparam TAG_INDEX_BITS = (TAGS_PER_BANK > 512) ? 10 : (TAGS_PER_BANK > 256) ? 9 : 8;
  localparam WORD_BITS = TAG_INDEX_BITS - 3;
  localparam WORDS = 1 << WORD_BITS;

  // Marks are kept in 32-bit words, each behind its own clock gate, so a bit
  // costs one flop and its share of the read mux.
  wire [32*WORDS-1:0] words;

  reg                 read_valid;
  reg                 read_set;
  reg [WORD_BITS-1:0] read_word;
  reg [4:0]           read_bit;

  reg                 write_valid;
  reg                 write_set;
  reg [WORD_BITS-1:0] write_word;
  reg [4:0]           write_bit;
  reg [31:0]          write_data;

  // ISSUE

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= operation;
    end
  end

  always @(posedge clk) begin
    read_set <= operation_set;
    read_word <= {operation_bank, operation_tag[TAG_INDEX_BITS-1:5]};
    read_bit <= operation_tag[4:0];
  end

  // READ

  // The previous operation writes its word at the end of this cycle, so a
  // read of the same word takes the new value from the write stage.
  wire [31:0] write_mask = 32'd1 << write_bit;
  wire [31:0] write_value = write_set ? (write_data | write_mask) : (write_data & ~write_mask);
  wire        forward = write_valid & (write_word == read_word);
  wire [WORDS-1:0] read_lines = {{(WORDS-1){1'b0}}, 1'b1} << read_word;

  reg [31:0] stored;
  integer    word_index;

  always @(*) begin
    stored = 32'd0;
    for (word_index = 0; word_index < WORDS; word_index = word_index + 1) begin
      stored = stored | ({32{read_lines[word_index]}} & words[32*word_index +: 32]);
    end
  end

  wire [31:0] read_data = forward ? write_value : stored;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    write_set <= read_set;
    write_word <= read_word;
    write_bit <= read_bit;
    write_data <= read_data;
  end

  assign mark = write_data[write_bit];

  // WRITE

  // Reset clears every word through its gate from the common write bus, which
  // keeps the reset gating off the individual flops.
  wire [31:0] word_data = rst_n ? write_value : 32'd0;
  wire [WORDS-1:0] write_lines = {{(WORDS-1){1'b0}}, 1'b1} << write_word;

  genvar word;
  generate
    for (word = 0; word < WORDS; word = word + 1) begin : g_word
      wire       word_clk;
      reg [31:0] bits;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (~rst_n | (write_valid & write_lines[word])),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk) begin
        bits <= word_data;
      end

      assign words[32*word +: 32] = bits;
    end
  endgenerate

endmodule
