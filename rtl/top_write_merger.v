// Write merger: four bank write buses into one AXI4 write master and the completion stream.
module top_write_merger #(
  parameter TAGS_PER_BANK = 512
) (
  input  wire         clk,
  input  wire         rst_n,            // stretched top reset
  input  wire         marks_rst_n,      // stretched top reset, copy for the error marks
  input  wire         grant_open,       // rst_n port high and east ports open
  input  wire         m_axi_aresetn,
  input  wire         axi_rst_n,        // registered m_axi_aresetn
  input  wire         scan_en,
  input  wire [3:0]   wr_req,
  input  wire [3:0]   wr_cpl,
  input  wire [255:0] wr_addr,
  input  wire [31:0]  wr_len,
  input  wire [39:0]  wr_tag,
  input  wire [127:0] wr_info,
  input  wire [3:0]   wr_valid,
  input  wire [511:0] wr_data,
  input  wire [63:0]  wr_strb,
  output wire [3:0]   wr_gnt,
  output wire [3:0]   wr_credit,
  output wire         m_axi_awvalid,
  input  wire         m_axi_awready,
  output wire [1:0]   m_axi_awid,
  output wire [63:0]  m_axi_awaddr,
  output wire [7:0]   m_axi_awlen,
  output wire         m_axi_wvalid,
  input  wire         m_axi_wready,
  output wire [127:0] m_axi_wdata,
  output wire [15:0]  m_axi_wstrb,
  output wire         m_axi_wlast,
  input  wire         m_axi_bvalid,
  output wire         m_axi_bready,
  input  wire [1:0]   m_axi_bid,
  input  wire [1:0]   m_axi_bresp,
  output wire         cpl_valid,
  input  wire         cpl_ready,
  output wire [31:0]  cpl_data,
  output reg  [3:0]   context_return,   // a context completion of the bank was granted
  output wire         write_error,      // event pulse
  output wire         completion        // event pulse
);

  // A credit comes back as a free entry after the credit register, the bank's
  // credit-to-beat latency, the FIFO write, the pop and the registered pop,
  // so eight entries keep one bank streaming a beat a cycle for a bank
  // latency of up to four cycles (the bank's beat queue takes two).
  localparam FIFO_DEPTH = 8;

  wire [3:0]   burst_push;
  wire [3:0]   completion_push;
  wire [9:0]   push_tag;
  wire [31:0]  push_info;
  wire         address_push;
  wire         address_load;
  wire [63:0]  address;
  wire [7:0]   length;
  wire [1:0]   address_id;
  wire         address_free;
  wire         fifo_push;
  wire [143:0] fifo_data;
  wire         fifo_flush;
  wire         fifo_pop;
  wire         fifo_empty;
  wire [143:0] fifo_head;
  wire         response_valid;
  wire [1:0]   response_id;
  wire         response_error;
  wire         response_take;
  wire [3:0]   context_granted;
  wire [3:0]   burst_full;
  wire [3:0]   burst_empty;
  wire [3:0]   burst_lost;
  wire [15:0]  burst_count;
  wire [3:0]   answer;
  wire         answer_error;
  wire [3:0]   retire_ready;
  wire [3:0]   retire_error;
  wire [39:0]  retire_tag;
  wire [3:0]   retire;
  wire [3:0]   completion_full;
  wire [11:0]  completion_count;
  wire [3:0]   completion_valid;
  wire [3:0]   completion_ready;
  wire [127:0] completion_info;
  wire [3:0]   completion_pop;
  wire         mark_set;
  wire [1:0]   mark_bank;
  wire [9:0]   mark_tag;
  reg          set_valid;
  reg  [1:0]   set_bank;
  reg  [9:0]   set_tag;
  wire         release_operation;
  wire [1:0]   release_bank;
  wire [9:0]   release_tag;
  wire         mark;

  // REQUESTS AND BEATS

  top_write_request #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_request (
    .clk                (clk),
    .rst_n              (rst_n),
    .grant_open         (grant_open),
    .axi_up             (axi_rst_n),
    .request            (wr_req),
    .request_completion (wr_cpl),
    .request_address    (wr_addr),
    .request_length     (wr_len),
    .request_tag        (wr_tag),
    .request_info       (wr_info),
    .beat_valid         (wr_valid),
    .beat_data          (wr_data),
    .beat_strobe        (wr_strb),
    .grant              (wr_gnt),
    .credit             (wr_credit),
    .burst_full         (burst_full),
    .completion_full    (completion_full),
    .address_free       (address_free),
    .burst_push         (burst_push),
    .completion_push    (completion_push),
    .context_granted    (context_granted),
    .push_tag           (push_tag),
    .push_info          (push_info),
    .address_push       (address_push),
    .address_load       (address_load),
    .address            (address),
    .length             (length),
    .address_id         (address_id),
    .fifo_push          (fifo_push),
    .fifo_data          (fifo_data),
    .fifo_flush         (fifo_flush),
    .fifo_pop           (fifo_pop)
  );

  top_write_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (144)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (fifo_push),
    .push_data (fifo_data),
    .pop       (fifo_pop),
    .flush     (fifo_flush),
    .head_data (fifo_head),
    .empty     (fifo_empty)
  );

  // AXI CHANNELS

  top_write_channel u_channel (
    .clk            (clk),
    .scan_en        (scan_en),
    .m_axi_aresetn  (m_axi_aresetn),
    .axi_rst_n      (axi_rst_n),
    .core_rst_n     (rst_n),
    .address_push   (address_push),
    .address_load   (address_load),
    .address        (address),
    .length         (length),
    .address_id     (address_id),
    .address_free   (address_free),
    .fifo_empty     (fifo_empty),
    .fifo_head      (fifo_head),
    .fifo_pop       (fifo_pop),
    .response_valid (response_valid),
    .response_id    (response_id),
    .response_error (response_error),
    .response_take  (response_take),
    .write_error    (write_error),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp)
  );

  // PER-BANK QUEUES

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      top_burst_queue u_burst (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .axi_up       (axi_rst_n),
        .push         (burst_push[bank]),
        .push_tag     (push_tag),
        .push_ahead   (completion_count[3*bank +: 3] - {2'd0, completion_pop[bank]}),
        .answer       (answer[bank]),
        .answer_error (answer_error),
        .released     (completion_pop[bank]),
        .retire       (retire[bank]),
        .retire_ready (retire_ready[bank]),
        .retire_error (retire_error[bank]),
        .retire_tag   (retire_tag[10*bank +: 10]),
        .empty        (burst_empty[bank]),
        .full         (burst_full[bank]),
        .lost         (burst_lost[bank]),
        .count        (burst_count[4*bank +: 4])
      );

      top_completion_queue u_completion (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (completion_push[bank]),
        .push_info  (push_info),
        .push_ahead (burst_count[4*bank +: 4] - {3'd0, retire[bank]}),
        .retired    (retire[bank]),
        .pop        (completion_pop[bank]),
        .head_valid (completion_valid[bank]),
        .head_ready (completion_ready[bank]),
        .head_info  (completion_info[32*bank +: 32]),
        .full       (completion_full[bank]),
        .count      (completion_count[3*bank +: 3])
      );
    end
  endgenerate

  // RESPONSES

  top_response_match u_match (
    .lost           (burst_lost),
    .empty          (burst_empty),
    .response_valid (response_valid),
    .response_id    (response_id),
    .response_error (response_error),
    .response_take  (response_take),
    .answer         (answer),
    .answer_error   (answer_error),
    .retire_ready   (retire_ready),
    .retire_error   (retire_error),
    .retire_tag     (retire_tag),
    .retire         (retire),
    .mark_set       (mark_set),
    .mark_bank      (mark_bank),
    .mark_tag       (mark_tag)
  );

  // ERROR MARKS

  // A failed burst sets its mark one cycle after it retires, from a register
  // that keeps the queues off the release arbiter. A completion is released
  // only after every burst ahead of it has retired and never in a cycle with a
  // set, so its read follows every set ahead of it.
  always @(posedge clk) begin
    if (!rst_n)
      set_valid <= 1'b0;
    else
      set_valid <= mark_set;
  end

  always @(posedge clk) begin
    set_bank <= mark_bank;
    set_tag <= mark_tag;
  end

  top_error_marks #(
    .TAGS_PER_BANK (TAGS_PER_BANK)
  ) u_marks (
    .clk            (clk),
    .rst_n          (marks_rst_n),
    .scan_en        (scan_en),
    .operation      (set_valid | release_operation),
    .operation_set  (set_valid),
    .operation_bank (set_valid ? set_bank : release_bank),
    .operation_tag  (set_valid ? set_tag : release_tag),
    .mark           (mark)
  );

  // CONTEXT CREDITS

  always @(posedge clk) begin
    if (!rst_n)
      context_return <= 4'd0;
    else
      context_return <= context_granted;
  end

  // COMPLETIONS

  top_completion_release u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (completion_valid),
    .head_ready     (completion_ready),
    .head_info      (completion_info),
    .port_busy      (set_valid),
    .mark           (mark),
    .pop            (completion_pop),
    .operation      (release_operation),
    .operation_bank (release_bank),
    .operation_tag  (release_tag),
    .completion     (completion),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data)
  );

endmodule
