// SAS receive transport engine: lane ingress, crossbar, four context banks and the write merger.
module sas_rx (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         axil_clken,
  input  wire         m_axi_aresetn,
  input  wire         s_axil_aresetn,
  input  wire         scan_en,
  input  wire [11:0]  scan_in,
  output wire [11:0]  scan_out,
  input  wire [3:0]   lane_valid,
  output wire [3:0]   lane_ready,
  input  wire [127:0] lane_data,
  input  wire [3:0]   lane_sof,
  input  wire [3:0]   lane_eof,
  input  wire         ctx_valid,
  output wire         ctx_ready,
  input  wire [15:0]  ctx_tag,
  input  wire [127:0] ctx_data,
  output wire         nd_valid,
  input  wire         nd_ready,
  output wire [127:0] nd_data,
  output wire         nd_last,
  output wire [1:0]   nd_lane,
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
  input  wire         s_axil_awvalid,
  output wire         s_axil_awready,
  input  wire [7:0]   s_axil_awaddr,
  input  wire         s_axil_wvalid,
  output wire         s_axil_wready,
  input  wire [31:0]  s_axil_wdata,
  input  wire [3:0]   s_axil_wstrb,
  output wire         s_axil_bvalid,
  input  wire         s_axil_bready,
  output wire [1:0]   s_axil_bresp,
  input  wire         s_axil_arvalid,
  output wire         s_axil_arready,
  input  wire [7:0]   s_axil_araddr,
  output wire         s_axil_rvalid,
  input  wire         s_axil_rready,
  output wire [31:0]  s_axil_rdata,
  output wire [1:0]   s_axil_rresp
);

  // The banks are hardened partitions and take no parameter, so a tag count other than 512 is one
  // define, SAS_RX_TAGS_PER_BANK, for the top and the banks alike.
  localparam TAGS_PER_BANK = `ifdef SAS_RX_TAGS_PER_BANK `SAS_RX_TAGS_PER_BANK `else 512 `endif;

  // CLOCKS AND RESETS

  // Copies of the stretched top reset, one per region, with copy k for bank k of the crossbar
  localparam CONTEXT_REGION = 4;
  localparam MERGER_REGION = 5;
  localparam MARKS_REGION = 6;
  localparam REGISTER_REGION = 7;

  wire       axil_clk;
  wire       ingress_rst_n;
  wire [3:0] bank_rst_n;
  wire       core_rst_n;
  wire [7:0] top_rst_n;
  wire       top_run_next;
  wire [1:0] ports_open;    // west (lanes, nd_, ctx_) and east (cpl_, registers)
  wire       axi_rst_n;

  clock_gate u_axil_gate (
    .clk         (clk),
    .enable      (axil_clken),
    .test_enable (scan_en),
    .gated_clk   (axil_clk)
  );

  top_reset #(
    .REGIONS (8)
  ) u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axi_aresetn (m_axi_aresetn),
    .ingress_rst_n (ingress_rst_n),
    .bank_rst_n    (bank_rst_n),
    .core_rst_n    (core_rst_n),
    .top_rst_n     (top_rst_n),
    .top_run_next  (top_run_next),
    .ports_open    (ports_open),
    .axi_rst_n     (axi_rst_n)
  );

  wire [3:0] xl_ts;

  top_timestamp u_timestamp (
    .clk   (clk),
    .rst_n (core_rst_n),
    .stamp (xl_ts)
  );

  // LANE INGRESS

  wire [3:0]   lane_enable;
  wire [3:0]   xl_req;
  wire [7:0]   xl_bank;
  wire [27:0]  xl_len;
  wire [3:0]   xl_gnt;
  wire [15:0]  xl_gnt_ts;
  wire [3:0]   xl_valid;
  wire [511:0] xl_data;
  wire [63:0]  xl_ctl;
  wire [3:0]   ev_frame_good;
  wire [3:0]   ev_crc_error;
  wire [3:0]   ev_abort;
  wire [3:0]   lat_grant_max;
  wire [3:0]   lane_ready_ingress;
  wire         nd_valid_ingress;

  // PORT GATES

  // The lane, non-data and context ports close at the first edge that samples
  // rst_n low and open when the top leaves its stretched reset. Both sides of
  // each handshake are gated, so the ingress never takes a dword or hands
  // over a beat that the port does not show as taken.
  wire [3:0] lane_valid_open = lane_valid & {4{ports_open[0]}};
  wire       nd_ready_open = nd_ready & ports_open[0];

  assign lane_ready = lane_ready_ingress & {4{ports_open[0]}};
  assign nd_valid = nd_valid_ingress & ports_open[0];

  lane_ingress u_ingress (
    .clk           (clk),
    .rst_n         (ingress_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .lane_valid    (lane_valid_open),
    .lane_ready    (lane_ready_ingress),
    .lane_data     (lane_data),
    .lane_sof      (lane_sof),
    .lane_eof      (lane_eof),
    .lane_enable   (lane_enable),
    .nd_valid      (nd_valid_ingress),
    .nd_ready      (nd_ready_open),
    .nd_data       (nd_data),
    .nd_last       (nd_last),
    .nd_lane       (nd_lane),
    .xl_req        (xl_req),
    .xl_bank       (xl_bank),
    .xl_len        (xl_len),
    .xl_gnt        (xl_gnt),
    .xl_gnt_ts     (xl_gnt_ts),
    .xl_ts         (xl_ts),
    .xl_valid      (xl_valid),
    .xl_data       (xl_data),
    .xl_ctl        (xl_ctl),
    .ev_frame_good (ev_frame_good),
    .ev_crc_error  (ev_crc_error),
    .ev_abort      (ev_abort),
    .lat_grant_max (lat_grant_max)
  );

  // CROSSBAR

  wire [3:0]   xb_valid;
  wire [511:0] xb_data;
  wire [63:0]  xb_ctl;
  wire [3:0]   xb_credit;
  wire [3:0]   xb_init_done;
  wire [15:0]  bank_grant;
  wire [15:0]  bank_grant_stamp;
  wire [3:0]   context_take;
  wire [3:0]   context_select;
  wire [3:0]   context_pending;
  wire [3:0]   context_return;
  wire [3:0]   init_done;
  wire [511:0] slot_data;
  wire [55:0]  slot_tag;

  top_context_entry u_context (
    .clk             (clk),
    .rst_n           (top_rst_n[CONTEXT_REGION]),
    .run_next        (top_run_next),
    .port_open       (ports_open[0]),
    .scan_en         (scan_en),
    .ctx_valid       (ctx_valid),
    .ctx_ready       (ctx_ready),
    .ctx_tag         (ctx_tag),
    .ctx_data        (ctx_data),
    .bank_init_done  (init_done),
    .context_take    (context_take),
    .context_return  (context_return),
    .context_pending (context_pending),
    .slot_data       (slot_data),
    .slot_tag        (slot_tag)
  );

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_crossbar
      top_bank_arbiter #(
        .BANK (bank)
      ) u_arbiter (
        .clk             (clk),
        .rst_n           (top_rst_n[bank]),
        .lane_request    (xl_req),
        .lane_bank       (xl_bank),
        .lane_length     (xl_len),
        .stamp           (xl_ts),
        .bank_credit     (xb_credit[bank]),
        .bank_init_done  (xb_init_done[bank]),
        .context_pending (context_pending[bank]),
        .grant           (bank_grant[4*bank +: 4]),
        .grant_stamp     (bank_grant_stamp[4*bank +: 4]),
        .context_take    (context_take[bank]),
        .context_select  (context_select[bank]),
        .init_done       (init_done[bank])
      );

      top_bank_selector u_selector (
        .clk            (clk),
        .rst_n          (top_rst_n[bank]),
        .grant          (bank_grant[4*bank +: 4]),
        .lane_granted   (xl_gnt),
        .lane_valid     (xl_valid),
        .lane_data      (xl_data),
        .lane_control   (xl_ctl),
        .context_select (context_select[bank]),
        .context_data   (slot_data[128*bank +: 128]),
        .context_tag    (slot_tag[14*bank +: 14]),
        .bank_valid     (xb_valid[bank]),
        .bank_data      (xb_data[128*bank +: 128]),
        .bank_control   (xb_ctl[16*bank +: 16])
      );
    end
  endgenerate

  // A lane requests one bank at a time, so at most one bank grants it
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_grant
      wire [3:0] granted = {bank_grant[12+lane], bank_grant[8+lane], bank_grant[4+lane], bank_grant[lane]};

      assign xl_gnt[lane] = |granted;
      assign xl_gnt_ts[4*lane +: 4] = ({4{granted[0]}} & bank_grant_stamp[3:0])
                                    | ({4{granted[1]}} & bank_grant_stamp[7:4])
                                    | ({4{granted[2]}} & bank_grant_stamp[11:8])
                                    | ({4{granted[3]}} & bank_grant_stamp[15:12]);
    end
  endgenerate

  // CONTEXT BANKS

  wire [3:0]   wr_gnt;
  wire [3:0]   wr_credit;
  wire [3:0]   wr_req;
  wire [3:0]   wr_cpl;
  wire [255:0] wr_addr;
  wire [31:0]  wr_len;
  wire [39:0]  wr_tag;
  wire [127:0] wr_info;
  wire [3:0]   wr_valid;
  wire [511:0] wr_data;
  wire [63:0]  wr_strb;
  wire [3:0]   wr_last;
  wire [3:0]   ev_duplicate;
  wire [3:0]   ev_overrun;
  wire [3:0]   ev_unknown_tag;
  wire [3:0]   ev_slot_error;
  wire [15:0]  lat_stage_max;

  ctx_bank u_bank0 (
    .clk            (clk),
    .rst_n          (bank_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .xb_valid       (xb_valid[0]),
    .xb_data        (xb_data[127:0]),
    .xb_ctl         (xb_ctl[15:0]),
    .xb_ts          (xl_ts),
    .xb_credit      (xb_credit[0]),
    .xb_init_done   (xb_init_done[0]),
    .wr_gnt         (wr_gnt[0]),
    .wr_credit      (wr_credit[0]),
    .wr_req         (wr_req[0]),
    .wr_cpl         (wr_cpl[0]),
    .wr_addr        (wr_addr[63:0]),
    .wr_len         (wr_len[7:0]),
    .wr_tag         (wr_tag[9:0]),
    .wr_info        (wr_info[31:0]),
    .wr_valid       (wr_valid[0]),
    .wr_data        (wr_data[127:0]),
    .wr_strb        (wr_strb[15:0]),
    .wr_last        (wr_last[0]),
    .ev_duplicate   (ev_duplicate[0]),
    .ev_overrun     (ev_overrun[0]),
    .ev_unknown_tag (ev_unknown_tag[0]),
    .ev_slot_error  (ev_slot_error[0]),
    .lat_stage_max  (lat_stage_max[3:0])
  );

  ctx_bank u_bank1 (
    .clk            (clk),
    .rst_n          (bank_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .xb_valid       (xb_valid[1]),
    .xb_data        (xb_data[255:128]),
    .xb_ctl         (xb_ctl[31:16]),
    .xb_ts          (xl_ts),
    .xb_credit      (xb_credit[1]),
    .xb_init_done   (xb_init_done[1]),
    .wr_gnt         (wr_gnt[1]),
    .wr_credit      (wr_credit[1]),
    .wr_req         (wr_req[1]),
    .wr_cpl         (wr_cpl[1]),
    .wr_addr        (wr_addr[127:64]),
    .wr_len         (wr_len[15:8]),
    .wr_tag         (wr_tag[19:10]),
    .wr_info        (wr_info[63:32]),
    .wr_valid       (wr_valid[1]),
    .wr_data        (wr_data[255:128]),
    .wr_strb        (wr_strb[31:16]),
    .wr_last        (wr_last[1]),
    .ev_duplicate   (ev_duplicate[1]),
    .ev_overrun     (ev_overrun[1]),
    .ev_unknown_tag (ev_unknown_tag[1]),
    .ev_slot_error  (ev_slot_error[1]),
    .lat_stage_max  (lat_stage_max[7:4])
  );

  ctx_bank u_bank2 (
    .clk            (clk),
    .rst_n          (bank_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8]),
    .xb_valid       (xb_valid[2]),
    .xb_data        (xb_data[383:256]),
    .xb_ctl         (xb_ctl[47:32]),
    .xb_ts          (xl_ts),
    .xb_credit      (xb_credit[2]),
    .xb_init_done   (xb_init_done[2]),
    .wr_gnt         (wr_gnt[2]),
    .wr_credit      (wr_credit[2]),
    .wr_req         (wr_req[2]),
    .wr_cpl         (wr_cpl[2]),
    .wr_addr        (wr_addr[191:128]),
    .wr_len         (wr_len[23:16]),
    .wr_tag         (wr_tag[29:20]),
    .wr_info        (wr_info[95:64]),
    .wr_valid       (wr_valid[2]),
    .wr_data        (wr_data[383:256]),
    .wr_strb        (wr_strb[47:32]),
    .wr_last        (wr_last[2]),
    .ev_duplicate   (ev_duplicate[2]),
    .ev_overrun     (ev_overrun[2]),
    .ev_unknown_tag (ev_unknown_tag[2]),
    .ev_slot_error  (ev_slot_error[2]),
    .lat_stage_max  (lat_stage_max[11:8])
  );

  ctx_bank u_bank3 (
    .clk            (clk),
    .rst_n          (bank_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10]),
    .xb_valid       (xb_valid[3]),
    .xb_data        (xb_data[511:384]),
    .xb_ctl         (xb_ctl[63:48]),
    .xb_ts          (xl_ts),
    .xb_credit      (xb_credit[3]),
    .xb_init_done   (xb_init_done[3]),
    .wr_gnt         (wr_gnt[3]),
    .wr_credit      (wr_credit[3]),
    .wr_req         (wr_req[3]),
    .wr_cpl         (wr_cpl[3]),
    .wr_addr        (wr_addr[255:192]),
    .wr_len         (wr_len[31:24]),
    .wr_tag         (wr_tag[39:30]),
    .wr_info        (wr_info[127:96]),
    .wr_valid       (wr_valid[3]),
    .wr_data        (wr_data[511:384]),
    .wr_strb        (wr_strb[63:48]),
    .wr_last        (wr_last[3]),
    .ev_duplicate   (ev_duplicate[3]),
    .ev_overrun     (ev_overrun[3]),
    .ev_unknown_tag (ev_unknown_tag[3]),
    .ev_slot_error  (ev_slot_error[3]),
    .lat_stage_max  (lat_stage_max[15:12])
  );

  // WRITE MERGER

  wire write_error;
  wire completion;
  wire cpl_valid_merger;

  // The completion port closes and opens with the others
  wire cpl_ready_open = cpl_ready & ports_open[1];

  // The merger grants a burst, and so loads an AW, only while the rst_n port
  // is high and the east ports are open: a grant in the cycle whose edge
  // samples rst_n low would present its AW after that edge, and the merger's
  // own reset copy falls two edges later.
  wire grant_open = rst_n & ports_open[1];

  assign cpl_valid = cpl_valid_merger & ports_open[1];

  top_write_merger #(
    .TAGS_PER_BANK (TAGS_PER_BANK)
  ) u_merger (
    .clk            (clk),
    .rst_n          (top_rst_n[MERGER_REGION]),
    .marks_rst_n    (top_rst_n[MARKS_REGION]),
    .grant_open     (grant_open),
    .m_axi_aresetn  (m_axi_aresetn),
    .axi_rst_n      (axi_rst_n),
    .scan_en        (scan_en),
    .wr_req         (wr_req),
    .wr_cpl         (wr_cpl),
    .wr_addr        (wr_addr),
    .wr_len         (wr_len),
    .wr_tag         (wr_tag),
    .wr_info        (wr_info),
    .wr_valid       (wr_valid),
    .wr_data        (wr_data),
    .wr_strb        (wr_strb),
    .wr_gnt         (wr_gnt),
    .wr_credit      (wr_credit),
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
    .m_axi_bresp    (m_axi_bresp),
    .cpl_valid      (cpl_valid_merger),
    .cpl_ready      (cpl_ready_open),
    .cpl_data       (cpl_data),
    .context_return (context_return),
    .write_error    (write_error),
    .completion     (completion)
  );

  // REGISTERS AND COUNTERS

  wire        write_valid;
  wire [5:0]  write_word;
  wire [3:0]  write_data;
  wire        write_strobe;
  wire [5:0]  read_word;
  wire [31:0] read_data;
  wire [3:0]  counter_select;
  wire [31:0] counter_value;

  top_axil_slave u_axil (
    .axil_clk       (axil_clk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .write_valid    (write_valid),
    .write_word     (write_word),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .read_word      (read_word),
    .read_data      (read_data)
  );

  top_registers u_registers (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (top_rst_n[REGISTER_REGION]),
    .axil_rst_n     (s_axil_aresetn),
    .write_valid    (write_valid),
    .write_word     (write_word),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .read_word      (read_word),
    .read_data      (read_data),
    .bank_init_done (init_done),
    .core_running   (ports_open[1]),
    .stage_latency  (lat_stage_max),
    .grant_latency  (lat_grant_max),
    .counter_select (counter_select),
    .counter_value  (counter_value),
    .lane_enable    (lane_enable)
  );

  top_event_counters u_counters (
    .clk         (clk),
    .rst_n       (top_rst_n[REGISTER_REGION]),
    .frame_good  (ev_frame_good),
    .crc_error   (ev_crc_error),
    .abort       (ev_abort),
    .duplicate   (ev_duplicate),
    .overrun     (ev_overrun),
    .unknown_tag (ev_unknown_tag),
    .slot_error  (ev_slot_error),
    .write_error (write_error),
    .completion  (completion),
    .select      (counter_select),
    .value       (counter_value)
  );

endmodule
