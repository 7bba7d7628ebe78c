// Descriptor queue of one lane, four entries of header, length and frame kind.
module ingress_descriptors (
  input  wire         clk,
  input  wire         scan_en,
  input  wire [1:0]   write_entry,
  input  wire         header_write,
  input  wire [2:0]   header_index,
  input  wire [31:0]  header_data,
  input  wire         tail_write,
  input  wire [10:0]  tail_length,
  input  wire [6:0]   tail_beats,
  input  wire         tail_is_data,
  input  wire [1:0]   read_entry,
  output reg  [191:0] head_header,   // dword 0 in [191:160]
  output reg  [10:0]  head_length,
  output reg  [6:0]   head_beats,
  output reg          head_is_data
);

  // STORAGE

  wire [767:0] header_store;   // entry e, dword d at [767-192*e-32*d -: 32]
  wire [75:0]  tail_store;     // entry e at [18+19*e -: 19]

  genvar entry;
  genvar dword;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
      wire       tail_clk;
      reg [18:0] tail;

      for (dword = 0; dword < 6; dword = dword + 1) begin : g_dword
        wire       dword_clk;
        reg [31:0] value;

        clock_gate u_dword_gate (
          .clk         (clk),
          .enable      (header_write & (write_entry == entry) & (header_index == dword)),
          .test_enable (scan_en),
          .gated_clk   (dword_clk)
        );

        always @(posedge dword_clk) begin
          value <= header_data;
        end

        assign header_store[767-192*entry-32*dword -: 32] = value;
      end

      clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_write & (write_entry == entry)),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
      );

      always @(posedge tail_clk) begin
        tail <= {tail_is_data, tail_beats, tail_length};
      end

      assign tail_store[18+19*entry -: 19] = tail;
    end
  endgenerate

  // HEAD ENTRY

  always @(*) begin
    case (read_entry)
      2'd0: begin
        head_header = header_store[767:576];
        {head_is_data, head_beats, head_length} = tail_store[18:0];
      end
      2'd1: begin
        head_header = header_store[575:384];
        {head_is_data, head_beats, head_length} = tail_store[37:19];
      end
      2'd2: begin
        head_header = header_store[383:192];
        {head_is_data, head_beats, head_length} = tail_store[56:38];
      end
      default: begin
        head_header = header_store[191:0];
        {head_is_data, head_beats, head_length} = tail_store[75:57];
      end
    endcase
  end

endmodule
