`timescale 1ns / 1ps

module sas_rx_tb;
  import sas_rx_model_pkg::*;

  localparam int LOAD_MARGIN = 150;        // cycles from a context load to the first dword of its frames
  localparam int DISABLE_SETTLE = 4;
  localparam int WARMUP_FRAMES = 8;
  localparam longint RUN_LIMIT = 400000;
  localparam int POWER_UP_CYCLES = 40;

  // CLOCK
  real period_ns;
  logic clk;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DESIGN PORTS
  logic rst_n;
  logic axil_clken;
  logic m_axi_aresetn;
  logic s_axil_aresetn;
  logic scan_en;
  logic [11:0] scan_in;
  wire [11:0] scan_out;
  logic [3:0] lane_valid;
  wire [3:0] lane_ready;
  logic [127:0] lane_data;
  logic [3:0] lane_sof;
  logic [3:0] lane_eof;
  logic ctx_valid;
  wire ctx_ready;
  logic [15:0] ctx_tag;
  logic [127:0] ctx_data;
  wire nd_valid;
  logic nd_ready;
  wire [127:0] nd_data;
  wire nd_last;
  wire [1:0] nd_lane;
  wire m_axi_awvalid;
  logic m_axi_awready;
  wire [1:0] m_axi_awid;
  wire [63:0] m_axi_awaddr;
  wire [7:0] m_axi_awlen;
  wire m_axi_wvalid;
  logic m_axi_wready;
  wire [127:0] m_axi_wdata;
  wire [15:0] m_axi_wstrb;
  wire m_axi_wlast;
  logic m_axi_bvalid;
  wire m_axi_bready;
  logic [1:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  wire cpl_valid;
  logic cpl_ready;
  wire [31:0] cpl_data;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [7:0] s_axil_awaddr;
  logic s_axil_wvalid;
  wire s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  wire s_axil_bvalid;
  logic s_axil_bready;
  wire [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  wire s_axil_arready;
  logic [7:0] s_axil_araddr;
  wire s_axil_rvalid;
  logic s_axil_rready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;

  sas_rx dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clken     (axil_clken),
    .m_axi_aresetn  (m_axi_aresetn),
    .s_axil_aresetn (s_axil_aresetn),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .lane_valid     (lane_valid),
    .lane_ready     (lane_ready),
    .lane_data      (lane_data),
    .lane_sof       (lane_sof),
    .lane_eof       (lane_eof),
    .ctx_valid      (ctx_valid),
    .ctx_ready      (ctx_ready),
    .ctx_tag        (ctx_tag),
    .ctx_data       (ctx_data),
    .nd_valid       (nd_valid),
    .nd_ready       (nd_ready),
    .nd_data        (nd_data),
    .nd_last        (nd_last),
    .nd_lane        (nd_lane),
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
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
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
    .s_axil_rresp   (s_axil_rresp)
  );

  // BENCH STATE
  sas_rx_model model;
  prng random;
  string test;
  int seed;
  longint cycle;
  int failures;
  bit started;
  int next_id;
  bit trace_axil;
  bit keep_going;
  bit verbose;
  longint trace_from;
  longint trace_to;

  // lanes
  frame lane_queue [4][$];
  frame lane_frame [4];
  int lane_index [4];
  int lane_tokens [4];
  int lane_rate [4];               // fifths of a dword per cycle, 0 for random
  int lane_percent [4];
  int lane_gap_left [4];
  longint lane_sofs [4];
  int lane_low_run [4];
  int lane_low_longest [4];
  longint lane_disabled_at [4];    // -1 while enabled

  // context port
  ctx_item ctx_queue [$];
  ctx_item ctx_current;

  // AXI4 fabric
  int aw_percent;
  int w_percent;
  int b_min;
  int b_max;
  bit aw_block;
  bit w_block;
  bit b_hold;
  bit b_hold_id [4];
  burst b_queue [4][$];
  longint b_due [4][$];
  burst b_current;
  longint awvalid_since;
  longint w_beats;
  longint aw_count;
  longint aw_handshakes;           // since the last m_axi_aresetn
  longint w_bursts_done;           // since the last m_axi_aresetn

  // sinks
  int cpl_percent;
  int nd_percent;
  bit cpl_block;
  bit nd_block;
  bit cpl_in_view;
  longint cpl_count;
  longint nd_beats;
  bit [31:0] cpl_log_value [$];    // every completion taken, in order
  longint cpl_log_cycle [$];

  // context port
  longint ctx_accepts;
  bit p_ctx_ready;
  bit p_ctx_taken;
  bit ctx_ready_at [1024];         // by cycle, for register reads

  // resets
  int core_reset_left;
  int maxi_reset_left;
  int axil_reset_left;
  int core_low_run;
  longint core_fall;
  longint core_rise;
  bit maxi_low_before;
  longint maxi_fall;
  longint maxi_rise;
  longint core_falls [$];          // edges that sampled rst_n low, and high again
  longint core_rises [$];

  // AXI4-Lite master
  axil_op axil_queue [$];
  axil_op axil_current;
  bit axil_aw_done;
  bit axil_w_done;
  bit axil_ar_done;
  int axil_hold_left;
  bit axil_low_before;
  bit [31:0] counter_seen [NUM_COUNTERS];
  int latency_seen [2];

  // previous samples for the handshake rules
  bit p_awvalid;
  bit p_awready;
  bit [1:0] p_awid;
  bit [63:0] p_awaddr;
  bit [7:0] p_awlen;
  bit p_wvalid;
  bit p_wready;
  bit [127:0] p_wdata;
  bit [15:0] p_wstrb;
  bit p_wlast;
  bit p_cpl_valid;
  bit p_cpl_ready;
  bit [31:0] p_cpl_data;
  bit p_nd_valid;
  bit p_nd_ready;
  bit [127:0] p_nd_data;
  bit p_nd_last;
  bit [1:0] p_nd_lane;
  bit p_s_bvalid;
  bit p_s_bready;
  bit [1:0] p_s_bresp;
  bit p_s_rvalid;
  bit p_s_rready;
  bit [31:0] p_s_rdata;
  bit [1:0] p_s_rresp;

  // REPORTING
  // The time step still completes after $finish, so only the first verdict may print.
  bit verdict_given = 0;

  function automatic void finish_with_verdict();
    if (verdict_given)
      return;
    verdict_given = 1;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, test %s, seed %0d)", failures, test, seed);
    $finish;
  endfunction

  function automatic void fail(string text);
    if (verdict_given)
      return;
    failures++;
    if (failures <= 24)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // The verdict is printed before the assertion, since a failed assertion ends a Verilator run at once.
  function automatic void stop_now(string text);
    fail(text);
    finish_with_verdict();
    $error("%s", text);
  endfunction

  function automatic void collect_errors();
    while (model.errors.size() > 0)
      fail(model.errors.pop_front());
  endfunction

  // RESET WINDOWS
  function automatic bit core_window();
    return core_fall > 0 && cycle >= core_fall && (core_rise < core_fall || cycle <= core_rise + RESET_SETTLE);
  endfunction

  // from the first cycle after rst_n is sampled low, to the end of the stretched reset or of rst_n itself
  function automatic bit core_reset_at(longint when, bit stretched);
    for (int i = core_falls.size() - 1; i >= 0; i--)
      if (when > core_falls[i]) begin
        if (i >= core_rises.size())
          return 1;
        return when <= core_rises[i] + (stretched ? STRETCH_CYCLES : 0);
      end
    return 0;
  endfunction

  // bursts whose AW was taken and whose response has not come
  function automatic int owed_responses();
    int count;
    count = 0;
    for (int bank = 0; bank < 4; bank++)
      count += model.unanswered[bank].size();
    return count;
  endfunction

  // the burst of the W beat on the port was under way when rst_n came
  bit cut_zero_seen;                       // a beat with strobes low has gone for the burst now cut
  bit p_b_taken;                           // a response was taken in the cycle before

  function automatic bit cut_by_core_reset();
    if (model.open_bursts.size() > 0)
      return model.open_bursts[0].flush;
    return m_axi_awvalid && awvalid_since <= core_fall;
  endfunction

  function automatic bit maxi_window();
    return maxi_fall > 0 && cycle >= maxi_fall && (maxi_rise < maxi_fall || cycle <= maxi_rise + 1);
  endfunction

  // RESET CHECKS
  task automatic check_resets();
    if (!rst_n) begin
      core_low_run++;
      if (core_low_run == 1) begin
        core_fall = cycle;
        core_falls.push_back(cycle);
      end
      if (core_low_run >= RESET_SETTLE) begin
        if (lane_ready != 4'b0000)
          fail($sformatf("lane_ready %b while rst_n has been low for %0d cycles", lane_ready, core_low_run));
        if (ctx_ready)
          fail($sformatf("ctx_ready high while rst_n has been low for %0d cycles", core_low_run));
        if (m_axi_aresetn && !m_axi_bready && owed_responses() > 0 && !p_b_taken)
          fail("m_axi_bready low while rst_n is low; owed responses must be absorbed");
      end
    end else begin
      if (core_low_run > 0) begin
        core_rise = cycle;
        core_rises.push_back(cycle);
        model.core_reset_end(cycle);
        if (core_low_run >= RESET_SETTLE) begin
          if (lane_ready != 4'b0000)
            fail($sformatf("lane_ready %b in the first cycle after rst_n", lane_ready));
          if (ctx_ready)
            fail("ctx_ready high in the first cycle after rst_n");
        end
      end
      core_low_run = 0;
    end
    if (core_fall > 0 && cycle >= core_fall + RESET_SETTLE && (core_rise < core_fall || cycle < core_rise + SWEEP_CYCLES)
        && ctx_ready)
      fail($sformatf("ctx_ready high %0d cycles after rst_n rose, before any bitmap sweep could end", cycle - core_rise));

    // every port of the rst_n domain closed from the first cycle after rst_n is sampled low
    if (core_reset_at(cycle, 1)) begin
      if (lane_ready != 4'b0000)
        fail($sformatf("lane_ready %b %0d cycles after rst_n was sampled low at %0d, before the stretched reset ended",
                       lane_ready, cycle - core_fall, core_fall));
      if (ctx_ready)
        fail($sformatf("ctx_ready high %0d cycles after rst_n was sampled low at %0d, before the stretched reset ended",
                       cycle - core_fall, core_fall));
      if (nd_valid)
        fail($sformatf("nd_valid high %0d cycles after rst_n was sampled low at %0d, before the stretched reset ended",
                       cycle - core_fall, core_fall));
      if (cpl_valid)
        fail($sformatf("cpl_valid high %0d cycles after rst_n was sampled low at %0d, before the stretched reset ended",
                       cycle - core_fall, core_fall));
    end
    if (core_reset_at(cycle, 0) && m_axi_aresetn && !maxi_low_before && !m_axi_bready && owed_responses() > 0 && !p_b_taken)
      fail($sformatf("m_axi_bready low with %0d responses owed, %0d cycles after rst_n was sampled low", owed_responses(),
                     cycle - core_fall));

    // ctx_ready is low after each request it takes, and outside a reset falls for no other reason
    if (!core_reset_at(cycle, 1)) begin
      if (p_ctx_taken && ctx_ready)
        fail("ctx_ready high in the cycle after it took a request");
      if (p_ctx_ready && !ctx_ready && !p_ctx_taken)
        fail("ctx_ready fell without taking a request");
    end
    ctx_ready_at[cycle % 1024] = ctx_ready;
    p_ctx_ready = ctx_ready;
    p_ctx_taken = ctx_valid && ctx_ready;

    if (maxi_low_before) begin
      if (m_axi_awvalid)
        fail("m_axi_awvalid high during m_axi_aresetn");
      if (m_axi_wvalid)
        fail("m_axi_wvalid high during m_axi_aresetn");
    end
    if (!m_axi_aresetn && !maxi_low_before)
      maxi_fall = cycle;
    if (m_axi_aresetn && maxi_low_before)
      maxi_rise = cycle;
    maxi_low_before = !m_axi_aresetn;

    for (int i = 0; i < 4; i++)
      if (lane_disabled_at[i] >= 0 && cycle > lane_disabled_at[i] + DISABLE_SETTLE && lane_ready[i])
        fail($sformatf("lane_ready[%0d] high while the lane is disabled", i));
  endtask

  // LANE MONITOR
  task automatic monitor_lanes();
    for (int i = 0; i < 4; i++) begin
      if (lane_valid[i] && lane_ready[i]) begin
        if (lane_frame[i] == null) begin
          fail($sformatf("lane %0d accepted a dword the bench did not send", i));
        end else begin
          model.lane_dword(i, lane_data[32 * i +: 32], lane_sof[i], lane_eof[i], lane_frame[i]);
          if (lane_sof[i])
            lane_sofs[i]++;
          lane_index[i]++;
          if (lane_index[i] >= lane_frame[i].words.size()) begin
            lane_frame[i].sent = 1;
            lane_frame[i].sent_cycle = cycle;
            lane_frame[i] = null;
          end
        end
      end
      if (!lane_ready[i] && rst_n) begin
        lane_low_run[i]++;
        if (lane_low_run[i] > lane_low_longest[i])
          lane_low_longest[i] = lane_low_run[i];
      end else begin
        lane_low_run[i] = 0;
      end
    end
  endtask

  // CONTEXT PORT MONITOR
  task automatic monitor_ctx();
    if (ctx_valid && ctx_ready) begin
      if (ctx_current == null) begin
        fail("context request accepted that the bench did not send");
      end else begin
        model.ctx_accept(ctx_tag, ctx_data, ctx_current.cmd);
        ctx_accepts++;
        ctx_current.done = 1;
        ctx_current.accepted = cycle;
        ctx_current = null;
      end
    end
  endtask

  // AXI4 MONITOR
  function automatic bit [1:0] planned_response(burst b);
    if (b.cmd == null)
      return 2'b00;
    foreach (b.cmd.bursts[i])
      if (b.cmd.bursts[i] == b)
        foreach (b.cmd.fail_burst[k])
          if (b.cmd.fail_burst[k] == i)
            return b.cmd.fail_resp[k];
    return 2'b00;
  endfunction

  task automatic monitor_axi();
    burst b;
    bit aw_taken;
    if (m_axi_awvalid && (!p_awvalid || p_awready)) begin
      awvalid_since = cycle;
      if (m_axi_aresetn && !maxi_low_before && core_reset_at(cycle, 1))
        stop_now($sformatf("new AW (ID %0d, address %h) presented %0d cycles after rst_n was sampled low at %0d", m_axi_awid,
                           m_axi_awaddr, cycle - core_fall, core_fall));
    end

    // a burst's first W beat is never presented before its AW
    if (m_axi_aresetn && !maxi_low_before && m_axi_wvalid && w_bursts_done >= aw_handshakes + (m_axi_awvalid ? 1 : 0))
      fail($sformatf("W beat presented for burst %0d since m_axi_aresetn with %0d AW taken and %s", w_bursts_done + 1,
                     aw_handshakes, m_axi_awvalid ? "one presented" : "none presented"));

    // a burst cut by rst_n sends the beats still held in the W path as they are (the model checks their bytes), and
    // once its first beat with strobes low has gone, every later beat of it has strobes low
    if (m_axi_aresetn && !maxi_low_before && m_axi_wvalid && (!p_wvalid || p_wready) && core_fall > 0
        && cycle > core_fall && cut_by_core_reset()) begin
      if (m_axi_wstrb == 0)
        cut_zero_seen = 1'b1;
      else if (cut_zero_seen)
        fail($sformatf("W beat with WSTRB %h presented %0d cycles after rst_n was sampled low, after a beat with strobes low of the burst it cut",
                       m_axi_wstrb, cycle - core_fall));
    end
    if (m_axi_wvalid && m_axi_wready && m_axi_wlast)
      cut_zero_seen = 1'b0;
    p_b_taken = m_axi_bvalid && m_axi_bready;

    aw_taken = m_axi_awvalid && m_axi_awready && m_axi_aresetn;
    if (aw_taken)
      aw_handshakes++;
    if (m_axi_wvalid && m_axi_wready && m_axi_wlast && m_axi_aresetn)
      w_bursts_done++;
    if (m_axi_awvalid && m_axi_awready && m_axi_aresetn) begin
      aw_count++;
      b = model.aw_seen(m_axi_awid, m_axi_awaddr, int'(m_axi_awlen), awvalid_since);
      if (b != null)
        b.planned = planned_response(b);
    end
    if (m_axi_wvalid && m_axi_wready && m_axi_aresetn) begin
      w_beats++;
      model.w_seen(m_axi_wdata, m_axi_wstrb, m_axi_wlast, m_axi_awvalid && !aw_taken, int'(m_axi_awlen));
    end
    while (model.finished_bursts.size() > 0) begin
      b = model.finished_bursts.pop_front();
      b_queue[b.bank].push_back(b);
      b_due[b.bank].push_back(cycle + longint'(random.range(b_min, b_max)));
    end
    if (m_axi_bvalid && m_axi_bready && m_axi_aresetn) begin
      model.b_seen(m_axi_bid, m_axi_bresp);
      b_current = null;
    end

    // handshake rules
    if (!maxi_window() && m_axi_aresetn) begin
      if (p_awvalid && !p_awready) begin
        if (!m_axi_awvalid)
          fail("m_axi_awvalid dropped before m_axi_awready");
        else if (m_axi_awid != p_awid || m_axi_awaddr != p_awaddr || m_axi_awlen != p_awlen)
          fail("AW payload changed while m_axi_awvalid waited for m_axi_awready");
      end
      if (p_wvalid && !p_wready) begin
        if (!m_axi_wvalid)
          fail("m_axi_wvalid dropped before m_axi_wready");
        else if (m_axi_wdata != p_wdata || m_axi_wstrb != p_wstrb || m_axi_wlast != p_wlast)
          fail("W payload changed while m_axi_wvalid waited for m_axi_wready");
      end
    end
  endtask

  // COMPLETION MONITOR
  task automatic monitor_completions();
    if (!core_window() && p_cpl_valid && !p_cpl_ready) begin
      if (!cpl_valid)
        fail("cpl_valid dropped before cpl_ready");
      else if (cpl_data != p_cpl_data)
        fail("cpl_data changed while cpl_valid waited for cpl_ready");
    end
    if (cpl_valid) begin
      if (!cpl_in_view) begin
        model.completion_seen(cpl_data, cycle);
        cpl_in_view = 1;
      end
      if (cpl_ready) begin
        model.completion_accepted();
        cpl_count++;
        cpl_log_value.push_back(cpl_data);
        cpl_log_cycle.push_back(cycle);
        cpl_in_view = 0;
      end
    end else begin
      cpl_in_view = 0;
    end
  endtask

  // NON-DATA MONITOR
  task automatic monitor_nd();
    if (core_window())
      return;
    if (p_nd_valid && !p_nd_ready) begin
      if (!nd_valid)
        fail("nd_valid dropped before nd_ready");
      else if (nd_data != p_nd_data || nd_last != p_nd_last || nd_lane != p_nd_lane)
        fail("nd_ payload changed while nd_valid waited for nd_ready");
    end
    if (nd_valid && nd_ready) begin
      nd_beats++;
      model.nd_seen(nd_data, nd_last, int'(nd_lane));
    end
  endtask

  function automatic void keep_previous();
    p_awvalid = m_axi_awvalid;
    p_awready = m_axi_awready;
    p_awid = m_axi_awid;
    p_awaddr = m_axi_awaddr;
    p_awlen = m_axi_awlen;
    p_wvalid = m_axi_wvalid;
    p_wready = m_axi_wready;
    p_wdata = m_axi_wdata;
    p_wstrb = m_axi_wstrb;
    p_wlast = m_axi_wlast;
    p_cpl_valid = cpl_valid;
    p_cpl_ready = cpl_ready;
    p_cpl_data = cpl_data;
    p_nd_valid = nd_valid;
    p_nd_ready = nd_ready;
    p_nd_data = nd_data;
    p_nd_last = nd_last;
    p_nd_lane = nd_lane;
  endfunction

  // AXI4-LITE MASTER, ON AXIL_CLK EDGES ONLY
  function automatic bit axil_due();
    if (axil_queue.size() == 0)
      return 0;
    return axil_queue[0].not_before <= cycle;
  endfunction

  task automatic axil_edge();
    axil_op op;
    bit writing;
    bit reading;
    bit starting;
    if (trace_axil)
      $display("axil %0d: aresetn %b aw %b/%b %02h w %b/%b %08h %h b %b/%b %0d ar %b/%b %02h r %b/%b %08h %0d", cycle, s_axil_aresetn,
               s_axil_awvalid, s_axil_awready, s_axil_awaddr, s_axil_wvalid, s_axil_wready, s_axil_wdata, s_axil_wstrb,
               s_axil_bvalid, s_axil_bready, s_axil_bresp, s_axil_arvalid, s_axil_arready, s_axil_araddr, s_axil_rvalid,
               s_axil_rready, s_axil_rdata, s_axil_rresp);

    // slave outputs after an edge that saw s_axil_aresetn low
    if (axil_low_before) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready)
        fail($sformatf("s_axil ready high during s_axil_aresetn (aw %b w %b ar %b)", s_axil_awready, s_axil_wready,
                       s_axil_arready));
      if (s_axil_bvalid || s_axil_rvalid)
        fail("s_axil response valid during s_axil_aresetn");
    end else if (s_axil_aresetn) begin
      if (p_s_bvalid && !p_s_bready && (!s_axil_bvalid || s_axil_bresp != p_s_bresp))
        fail("s_axil_bvalid or bresp changed before s_axil_bready");
      if (p_s_rvalid && !p_s_rready && (!s_axil_rvalid || s_axil_rdata != p_s_rdata || s_axil_rresp != p_s_rresp))
        fail("s_axil_rvalid, rdata or rresp changed before s_axil_rready");
    end

    // handshakes of the access in progress
    op = axil_current;
    writing = 0;
    reading = 0;
    if (op != null) begin
      writing = op.write;
      reading = !op.write;
    end
    if (s_axil_aresetn && !axil_low_before) begin
      if (!writing && s_axil_bvalid)
        fail("s_axil_bvalid with no write outstanding");
      if (!reading && s_axil_rvalid)
        fail("s_axil_rvalid with no read outstanding");
      if (writing) begin
        if (s_axil_bvalid && !(axil_aw_done && axil_w_done))
          fail("s_axil_bvalid before both the address and the data were accepted");
        // the write has taken effect by the edge that presented its response
        if (s_axil_bvalid && !op.answer_seen) begin
          op.answer_seen = 1;
          op.answered = cycle - 2;
          axil_write_done(op);
        end
        if (s_axil_awvalid && s_axil_awready)
          axil_aw_done = 1;
        if (s_axil_wvalid && s_axil_wready)
          axil_w_done = 1;
        if (s_axil_bvalid && s_axil_bready) begin
          op.resp = s_axil_bresp;
          op.done = 1;
          if (s_axil_bresp != 2'b00)
            fail($sformatf("write to %02h answered with BRESP %0d", op.addr, s_axil_bresp));
          axil_current = null;
        end
      end
      if (reading) begin
        if (s_axil_rvalid && !axil_ar_done)
          fail("s_axil_rvalid before the read address was accepted");
        if (s_axil_arvalid && s_axil_arready) begin
          axil_ar_done = 1;
          op.sampled = cycle;
        end
        // read data is loaded at the axil_clk edge before the one that first shows rvalid
        if (s_axil_rvalid && !op.answer_seen) begin
          op.answer_seen = 1;
          op.answered = cycle - 2;
        end
        if (s_axil_rvalid && s_axil_rready) begin
          op.rdata = s_axil_rdata;
          op.resp = s_axil_rresp;
          op.done = 1;
          if (s_axil_rresp != 2'b00)
            fail($sformatf("read of %02h answered with RRESP %0d", op.addr, s_axil_rresp));
          check_register_read(op);
          axil_current = null;
        end
      end
    end
    p_s_bvalid = s_axil_bvalid;
    p_s_bready = s_axil_bready;
    p_s_bresp = s_axil_bresp;
    p_s_rvalid = s_axil_rvalid;
    p_s_rready = s_axil_rready;
    p_s_rdata = s_axil_rdata;
    p_s_rresp = s_axil_rresp;
    axil_low_before = !s_axil_aresetn;

    // reset
    if (axil_reset_left > 0) begin
      axil_reset_left--;
      s_axil_aresetn <= 1'b0;
      if (axil_current != null) begin
        axil_current.aborted = 1;
        axil_current.done = 1;
        axil_current = null;
      end
      if (s_axil_aresetn) begin
        model.control = CONTROL_RESET;
        for (int i = 0; i < 4; i++)
          lane_disabled_at[i] = -1;
      end
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_arvalid <= 1'b0;
      s_axil_bready <= 1'b0;
      s_axil_rready <= 1'b0;
      return;
    end
    s_axil_aresetn <= 1'b1;

    // next access, from the first edge that saw s_axil_aresetn high
    if (trace_axil)
      $display("axil %0d: current %0d writing %0d reading %0d aw %0d w %0d ar %0d", cycle, axil_current != null, writing, reading,
               axil_aw_done, axil_w_done, axil_ar_done);
    if (axil_current != null)
      starting = 0;
    else
      starting = s_axil_aresetn && axil_due();
    if (starting) begin
      axil_current = axil_queue.pop_front();
      axil_current.started = 1;
      if (trace_axil)
        $display("axil %0d: start %s %02h data %08h strb %h order %0d hold %0d", cycle, axil_current.write ? "write" : "read",
                 axil_current.addr, axil_current.data, axil_current.strb, axil_current.order, axil_current.hold);
      axil_aw_done = 0;
      axil_w_done = 0;
      axil_ar_done = 0;
      axil_hold_left = axil_current.hold;
      if (axil_current.write && axil_current.addr == REG_CONTROL)
        for (int i = 0; i < 4; i++)
          if (axil_current.strb[0] && axil_current.data[i])
            lane_disabled_at[i] = -1;
    end
    op = axil_current;
    if (op == null) begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_arvalid <= 1'b0;
      s_axil_bready <= random.chance(50);
      s_axil_rready <= random.chance(50);
      s_axil_awaddr <= 8'(random.next());
      s_axil_araddr <= 8'(random.next());
      s_axil_wdata <= random.next();
      s_axil_wstrb <= 4'(random.next());
      return;
    end
    if (op.write) begin
      s_axil_awaddr <= op.addr;
      s_axil_wdata <= op.data;
      s_axil_wstrb <= op.strb;
      s_axil_awvalid <= !axil_aw_done && (op.order != 2 || axil_w_done);
      s_axil_wvalid <= !axil_w_done && (op.order != 1 || axil_aw_done);
      s_axil_arvalid <= 1'b0;
      s_axil_rready <= 1'b0;
      if (axil_aw_done && axil_w_done && axil_hold_left > 0)
        axil_hold_left = axil_hold_left - 1;
      s_axil_bready <= axil_aw_done && axil_w_done && axil_hold_left == 0;
    end else begin
      s_axil_araddr <= op.addr;
      s_axil_arvalid <= !axil_ar_done;
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_bready <= 1'b0;
      if (axil_ar_done && axil_hold_left > 0)
        axil_hold_left = axil_hold_left - 1;
      s_axil_rready <= axil_ar_done && axil_hold_left == 0;
    end
  endtask

  function automatic void axil_write_done(axil_op op);
    bit [31:0] previous;
    if (op.addr != REG_CONTROL || !op.strb[0])
      return;
    previous = model.control;
    model.control = {28'h0, op.data[3:0]};
    for (int i = 0; i < 4; i++)
      if (previous[i] && !model.control[i])
        lane_disabled_at[i] = op.answered;
  endfunction

  // Every read is held to the cycle whose value it returns: COMPLETIONS and WRITE_ERRORS exactly, the other
  // counters between the events that must and may have counted, and everything 0 through a core reset.
  function automatic void check_register_read(axil_op op);
    bit [7:0] addr;
    longint x;
    longint low;
    longint high;
    int index;
    addr = {op.addr[7:2], 2'b00};
    x = op.answered;
    if (addr >= REG_FRAMES_GOOD && addr <= counter_address(NUM_COUNTERS - 1)) begin
      index = int'(addr - REG_FRAMES_GOOD) / 4;
      if (core_reset_at(x, 1) && op.rdata != 0)
        fail($sformatf("%s reads %0d for cycle %0d, inside rst_n and the stretched reset", counter_name(index), op.rdata, x));
      model.read_bounds(index, x, low, high);
      if (longint'(op.rdata) < low || longint'(op.rdata) > high)
        fail($sformatf("%s reads %0d for cycle %0d, expected %s", counter_name(index), op.rdata, x,
                       (low == high) ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high)));
      if (trace_axil)
        $display("axil %0d: %s loaded at %0d reads %0d, expected %0d to %0d", cycle, counter_name(index), x, op.rdata, low, high);
    end else if (addr == REG_STATUS) begin
      if (op.rdata[31:5] != 0)
        fail($sformatf("STATUS %08h has bits outside its fields", op.rdata));
      if (!op.rdata[4] && op.rdata[3:0] != 0)
        fail($sformatf("STATUS %08h shows a bank initialized while the core is in reset", op.rdata));
      if (core_reset_at(x, 1)) begin
        if (op.rdata != 0)
          fail($sformatf("STATUS %08h for cycle %0d, inside rst_n and the stretched reset", op.rdata, x));
      end else if (ctx_ready_at[(x - 1) % 1024] && op.rdata != 32'h1F) begin
        fail($sformatf("STATUS %08h for cycle %0d, with ctx_ready high the cycle before", op.rdata, x));
      end
    end else if (addr == REG_LATENCY) begin
      if (core_reset_at(x, 1) && op.rdata != 0)
        fail($sformatf("LATENCY %08h for cycle %0d, inside rst_n and the stretched reset", op.rdata, x));
    end
  endfunction

  // LANE DRIVER
  function automatic bit lane_may_start(frame f);
    if (cycle < f.not_before)
      return 0;
    if (f.wait_load && f.cmd != null) begin
      if (!f.cmd.loaded)
        return 0;
      if (cycle < f.cmd.loaded_cycle + LOAD_MARGIN)
        return 0;
    end
    return 1;
  endfunction

  function automatic bit lane_due(int i);
    if (lane_queue[i].size() == 0)
      return 0;
    return lane_may_start(lane_queue[i][0]);
  endfunction

  task automatic drive_lanes();
    bit send;
    bit starting;
    for (int i = 0; i < 4; i++) begin
      if (lane_valid[i] && !lane_ready[i])
        continue;
      if (lane_frame[i] != null)
        starting = 0;
      else
        starting = lane_due(i);
      if (starting) begin
        lane_frame[i] = lane_queue[i].pop_front();
        lane_index[i] = 0;
        lane_gap_left[i] = lane_frame[i].gap;
      end
      send = 0;
      if (lane_frame[i] != null) begin
        if (lane_gap_left[i] > 0) begin
          lane_gap_left[i]--;
        end else if (lane_rate[i] == 0) begin
          send = random.chance(lane_percent[i]);
        end else begin
          lane_tokens[i] += lane_rate[i];
          if (lane_tokens[i] >= 5) begin
            lane_tokens[i] -= 5;
            send = 1;
          end
        end
      end
      if (send) begin
        lane_valid[i] <= 1'b1;
        lane_data[32 * i +: 32] <= lane_frame[i].words[lane_index[i]];
        lane_sof[i] <= lane_frame[i].sof[lane_index[i]];
        lane_eof[i] <= lane_frame[i].eof[lane_index[i]];
      end else begin
        lane_valid[i] <= 1'b0;
        lane_data[32 * i +: 32] <= random.next();
        lane_sof[i] <= random.chance(50);
        lane_eof[i] <= random.chance(50);
      end
    end
  endtask

  // CONTEXT DRIVER
  function automatic bit ctx_due();
    if (ctx_queue.size() == 0)
      return 0;
    return ctx_queue[0].not_before <= cycle;
  endfunction

  task automatic drive_ctx();
    if (ctx_current != null)
      return;
    if (ctx_due()) begin
      ctx_current = ctx_queue.pop_front();
      ctx_valid <= 1'b1;
      ctx_tag <= ctx_current.tag;
      ctx_data <= ctx_current.data;
    end else begin
      ctx_valid <= 1'b0;
      ctx_tag <= 16'(random.next());
      ctx_data <= random.wide128();
    end
  endtask

  // AXI4 FABRIC
  task automatic drive_fabric();
    int choices [$];
    int id;
    burst b;
    if (maxi_reset_left > 0) begin
      if (m_axi_aresetn) begin
        model.maxi_reset_begin();
        aw_handshakes = 0;
        w_bursts_done = 0;
        for (int i = 0; i < 4; i++) begin
          b_queue[i].delete();
          b_due[i].delete();
        end
        b_current = null;
      end
      maxi_reset_left--;
      m_axi_aresetn <= 1'b0;
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_bvalid <= 1'b0;
      m_axi_bid <= 2'(random.next());
      m_axi_bresp <= 2'(random.next());
      return;
    end
    if (!m_axi_aresetn)
      model.maxi_reset_end();
    m_axi_aresetn <= 1'b1;
    m_axi_awready <= !aw_block && random.chance(aw_percent);
    m_axi_wready <= !w_block && random.chance(w_percent);
    if (b_current != null)
      return;
    for (int i = 0; i < 4; i++)
      if (!b_hold && !b_hold_id[i] && b_queue[i].size() > 0)
        if (b_due[i][0] <= cycle)
          choices.push_back(i);
    if (choices.size() == 0) begin
      m_axi_bvalid <= 1'b0;
      m_axi_bid <= 2'(random.next());
      m_axi_bresp <= 2'(random.next());
      return;
    end
    id = choices[random.below(choices.size())];
    b = b_queue[id].pop_front();
    void'(b_due[id].pop_front());
    b_current = b;
    m_axi_bvalid <= 1'b1;
    m_axi_bid <= 2'(id);
    m_axi_bresp <= b.planned;
  endtask

  // CORE RESET DRIVER
  task automatic drive_core_reset();
    if (core_reset_left > 0) begin
      if (rst_n) begin
        model.core_reset(cycle + RESET_SETTLE);
        for (int i = 0; i < 4; i++) begin
          lane_queue[i].delete();
          lane_frame[i] = null;
          lane_valid[i] <= 1'b0;
        end
        if (ctx_current != null) begin
          ctx_current.dropped = 1;
          ctx_current = null;
        end
        ctx_queue.delete();
        ctx_valid <= 1'b0;
        for (int i = 0; i < NUM_COUNTERS; i++)
          counter_seen[i] = 0;
        latency_seen[0] = 0;
        latency_seen[1] = 0;
      end
      core_reset_left--;
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  endtask

  // CLOCKED PROCESS
  always @(posedge clk) begin
    cycle = cycle + 1;
    model.now = cycle;
    if (cycle >= trace_from && cycle <= trace_to)
      $display("port %0d: rst %b%b%b lane v%b r%b s%b e%b ctx %b/%b %h aw %b/%b %0d %h %0d w %b/%b %h %b b %b/%b %0d %0d cpl %b/%b %h nd %b/%b %0d %b",
               cycle, rst_n, m_axi_aresetn, s_axil_aresetn, lane_valid, lane_ready, lane_sof, lane_eof, ctx_valid, ctx_ready, ctx_tag,
               m_axi_awvalid, m_axi_awready, m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_wvalid, m_axi_wready, m_axi_wstrb,
               m_axi_wlast, m_axi_bvalid, m_axi_bready, m_axi_bid, m_axi_bresp, cpl_valid, cpl_ready, cpl_data, nd_valid, nd_ready,
               nd_lane, nd_last);
    if (started) begin
      check_resets();
      // outputs count only once the power-up reset has reached every register
      if (cycle > POWER_UP_CYCLES + RESET_SETTLE) begin
        monitor_lanes();
        monitor_ctx();
        monitor_axi();
        monitor_completions();
        monitor_nd();
      end
      keep_previous();
      if (axil_clken)
        axil_edge();
    end
    drive_core_reset();
    if (rst_n || core_reset_left == 0) begin
      drive_lanes();
      drive_ctx();
    end
    drive_fabric();
    cpl_ready <= !cpl_block && random.chance(cpl_percent);
    nd_ready <= !nd_block && random.chance(nd_percent);
    axil_clken <= !axil_clken;
    collect_errors();
    if (cycle > RUN_LIMIT)
      fail("watchdog: run limit reached");
    if (failures > (keep_going ? 24 : 0))
      finish_with_verdict();
  end

  // TEST PROGRAM TASKS
  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic bit lanes_idle();
    for (int i = 0; i < 4; i++)
      if (lane_queue[i].size() > 0 || lane_frame[i] != null)
        return 0;
    return 1;
  endfunction

  function automatic bit fabric_idle();
    if (b_current != null)
      return 0;
    for (int i = 0; i < 4; i++)
      if (b_queue[i].size() > 0)
        return 0;
    return 1;
  endfunction

  function automatic bit quiet();
    if (ctx_current != null || axil_current != null)
      return 0;
    return lanes_idle() && ctx_queue.size() == 0 && model.writes_outstanding() == 0 && model.completions_outstanding() == 0
           && model.nd_outstanding() == 0 && fabric_idle() && axil_queue.size() == 0 && !cpl_valid && !nd_valid
           && !m_axi_awvalid && !m_axi_wvalid;
  endfunction

  function automatic void report_state();
    for (int i = 0; i < 4; i++)
      if (lane_queue[i].size() > 0 || lane_frame[i] != null)
        $display("  lane %0d: %0d frames queued, one in progress %0d, lane_ready %b", i, lane_queue[i].size(),
                 lane_frame[i] != null, lane_ready[i]);
    if (ctx_current != null || ctx_queue.size() > 0)
      $display("  context port: %0d queued, one waiting %0d (tag %h), ctx_ready %b", ctx_queue.size(),
               ctx_current != null, ctx_tag, ctx_ready);
    $display("  writes outstanding %0d, completions outstanding %0d, non-data packets outstanding %0d",
             model.writes_outstanding(), model.completions_outstanding(), model.nd_outstanding());
    model.drain_check();
    while (model.errors.size() > 0)
      $display("  %s", model.errors.pop_front());
  endfunction

  task automatic wait_quiet(string what, int limit = 60000);
    longint start;
    int calm;
    start = cycle;
    calm = 0;
    while (calm < 40) begin
      @(negedge clk);
      calm = quiet() ? calm + 1 : 0;
      if (cycle - start > limit) begin
        $display("state when %s did not drain:", what);
        report_state();
        fail($sformatf("time-out: %s did not drain within %0d cycles", what, limit));
        wait_cycles(2);
        return;
      end
    end
  endtask

  task automatic settle(int extra = 300, int limit = 60000);
    longint start;
    start = cycle;
    while (!lanes_idle() || model.writes_outstanding() > 0 || ctx_current != null || ctx_queue.size() > 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        report_state();
        fail("time-out while settling");
        wait_cycles(2);
        return;
      end
    end
    wait_cycles(extra);
  endtask

  task automatic wait_for(string what, inout int limit);
    @(negedge clk);
    limit--;
    if (limit == 0) begin
      report_state();
      fail($sformatf("time-out waiting for %s", what));
    end
  endtask

  // STIMULUS
  function automatic bit [63:0] random_base(bit aligned);
    bit [63:0] base;
    base = random.wide64();
    if (base > 64'hFFFF_FFFF_FFFE_0000)
      base[62] = 1'b0;
    if (aligned)
      base[11:0] = 12'h000;
    return base;
  endfunction

  function automatic command new_command(int bank, int index, int code, int expected, bit [63:0] base);
    command c;
    c = new();
    c.id = next_id++;
    c.tag = 16'(index * 4 + bank);
    c.code = code;
    c.expected = expected;
    c.base = base;
    return c;
  endfunction

  function automatic ctx_item ctx_push(bit [15:0] tag, bit [127:0] data, command c, longint not_before = 0);
    ctx_item item;
    item = new();
    item.tag = tag;
    item.data = data;
    item.cmd = c;
    item.not_before = not_before;
    ctx_queue.push_back(item);
    return item;
  endfunction

  function automatic ctx_item load(command c, longint not_before = 0);
    bit [31:0] reserved;
    reserved = random.next();
    return ctx_push(c.tag, c.load_data(OP_LOAD, reserved[24:0]), c, not_before);
  endfunction

  function automatic ctx_item retire(bit [15:0] tag, longint not_before = 0);
    bit [127:0] data;
    data = random.wide128();
    data[127:124] = OP_RETIRE;
    return ctx_push(tag, data, null, not_before);
  endfunction

  function automatic frame data_frame(command c, longint offset, int length);
    frame f;
    f = make_frame(random, TYPE_DATA, c.tag, 32'(offset), length);
    f.id = next_id++;
    f.cmd = c;
    f.wait_load = 1;
    c.frames_sent++;
    return f;
  endfunction

  function automatic frame raw_data_frame(bit [15:0] tag, bit [31:0] offset, int length);
    frame f;
    f = make_frame(random, TYPE_DATA, tag, offset, length);
    f.id = next_id++;
    return f;
  endfunction

  function automatic frame nd_frame(bit [7:0] kind, int length);
    frame f;
    f = make_frame(random, kind, 16'(random.next()), random.next(), length);
    f.id = next_id++;
    return f;
  endfunction

  function automatic void send(int lane, frame f, longint not_before = 0, int gap = 0);
    f.not_before = not_before;
    f.gap = gap;
    lane_queue[lane].push_back(f);
  endfunction

  function automatic void shuffle(ref int values [$]);
    for (int i = values.size() - 1; i > 0; i--) begin
      int j;
      int keep;
      j = random.below(i + 1);
      keep = values[i];
      values[i] = values[j];
      values[j] = keep;
    end
  endfunction

  function automatic void set_lane_rate(int rate, int percent = 100);
    for (int i = 0; i < 4; i++) begin
      lane_rate[i] = rate;
      lane_percent[i] = percent;
    end
  endfunction

  task automatic wait_loaded(command c);
    int limit;
    limit = 20000;
    while ((!c.loaded || cycle < c.loaded_cycle + LOAD_MARGIN) && limit > 0)
      wait_for($sformatf("the context load of tag %h", c.tag), limit);
  endtask

  task automatic wait_ctx_done(ctx_item item);
    int limit;
    limit = 20000;
    while ((!item.done) && limit > 0)
      wait_for($sformatf("the context request to tag %h", item.tag), limit);
  endtask

  function automatic bit burst_in_progress();
    if (model.open_bursts.size() == 0)
      return 0;
    return model.open_bursts[0].beats > 0 && model.open_bursts[0].beats < model.open_bursts[0].len;
  endfunction

  function automatic bit first_write_seen(frame f);
    if (f.writes == null)
      return 0;
    return f.writes.bursts[0].seen;
  endfunction

  function automatic bit writes_done(frame f);
    if (f.writes == null)
      return 0;
    return f.writes.done;
  endfunction

  task automatic wait_written(frame f);
    int limit;
    limit = 30000;
    while ((!first_write_seen(f)) && limit > 0)
      wait_for($sformatf("the first write of frame %0d (tag %h)", f.id, f.tag()), limit);
  endtask

  task automatic wait_sent(frame f);
    int limit;
    limit = 30000;
    while ((!f.sent) && limit > 0)
      wait_for($sformatf("frame %0d to be sent", f.id), limit);
  endtask

  task automatic wait_finished(command c);
    int limit;
    limit = 40000;
    while ((!c.finished) && limit > 0)
      wait_for($sformatf("the completion of tag %h", c.tag), limit);
  endtask

  // AXI4-LITE ACCESS TASKS
  function automatic axil_op axil_push(bit write, bit [7:0] addr, bit [31:0] data, bit [3:0] strb, longint not_before = 0);
    axil_op op;
    op = new();
    op.write = write;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    op.order = random.below(3);
    op.hold = random.chance(30) ? random.range(1, 4) : 0;
    op.not_before = not_before;
    axil_queue.push_back(op);
    if (trace_axil)
      $display("axil %0d: queue %s %02h data %08h strb %h, %0d queued", cycle, write ? "write" : "read", addr, data, strb,
               axil_queue.size());
    return op;
  endfunction

  task automatic axil_finish(axil_op op);
    int limit;
    limit = 4000;
    while ((!op.done) && limit > 0)
      wait_for($sformatf("the AXI4-Lite access to %02h", op.addr), limit);
  endtask

  task automatic axil_read(bit [7:0] addr, output bit [31:0] data);
    axil_op op;
    op = axil_push(0, addr, 0, 0);
    axil_finish(op);
    data = op.rdata;
  endtask

  task automatic axil_write(bit [7:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    axil_op op;
    op = axil_push(1, addr, data, strb);
    axil_finish(op);
  endtask

  task automatic expect_read(bit [7:0] addr, bit [31:0] value, string what);
    bit [31:0] data;
    axil_read(addr, data);
    if (trace_axil)
      $display("axil %0d: %s read %02h gives %08h, expected %08h", cycle, what, addr, data, value);
    if (data != value)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addr, data, value));
  endtask

  task automatic check_counters(string what);
    for (int i = 0; i < NUM_COUNTERS; i++)
      expect_read(counter_address(i), model.counters[i], $sformatf("%s, %s", what, counter_name(i)));
  endtask

  // reads during traffic: never ahead of the model, never backwards
  task automatic check_counters_running(string what);
    bit [31:0] data;
    bit [31:0] limit;
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      axil_read(counter_address(i), data);
      limit = model.counters[i] + ((i == CNT_COMPLETIONS && cpl_valid) ? 1 : 0);
      if (data > limit)
        fail($sformatf("%s: %s reads %0d, ahead of the %0d events seen", what, counter_name(i), data, limit));
      if (data < counter_seen[i])
        fail($sformatf("%s: %s went back from %0d to %0d", what, counter_name(i), counter_seen[i], data));
      counter_seen[i] = data;
    end
  endtask

  task automatic poll_counter(int index, bit [31:0] value, int limit);
    bit [31:0] data;
    data = 0;
    while (data != value && limit > 0) begin
      axil_read(counter_address(index), data);
      limit -= 8;
    end
    if (data != value)
      fail($sformatf("%s did not reach %0d (reads %0d)", counter_name(index), value, data));
  endtask

  task automatic check_latency(bit print);
    bit [31:0] data;
    int staging;
    int grant;
    axil_read(REG_LATENCY, data);
    staging = int'(data[3:0]);
    grant = int'(data[11:8]);
    if (staging < latency_seen[0] || grant < latency_seen[1])
      fail($sformatf("LATENCY fell from staging %0d grant %0d to %0d and %0d", latency_seen[0], latency_seen[1], staging, grant));
    latency_seen[0] = staging;
    latency_seen[1] = grant;
    if (data[31:12] != 0 || data[7:4] != 0)
      fail($sformatf("LATENCY %08h has bits outside its two fields", data));
    if (model.bank_frames > 0) begin
      if (staging < 1 || staging > STAGING_LATENCY_LIMIT)
        fail($sformatf("staging latency %0d cycles, the limit is %0d", staging, STAGING_LATENCY_LIMIT));
      if (grant < 1 || grant > GRANT_LATENCY_LIMIT)
        fail($sformatf("grant latency %0d cycles, the limit is %0d", grant, GRANT_LATENCY_LIMIT));
      if (print) begin
        $display("FIGURE staging_latency_cycles %0d", staging);
        $display("FIGURE grant_latency_cycles %0d", grant);
      end
    end else if (data != 0) begin
      fail($sformatf("LATENCY %08h with no data frame since rst_n", data));
    end
  endtask

  task automatic wait_initialized();
    bit [31:0] data;
    bit [31:0] previous;
    int limit;
    limit = 3000;
    previous = 0;
    data = 0;
    while (data != 32'h1F) begin
      axil_read(REG_STATUS, data);
      if (data[31:5] != 0)
        fail($sformatf("STATUS %08h has bits outside its fields", data));
      if ((previous & ~data) != 0)
        fail($sformatf("STATUS fell from %08h to %08h", previous, data));
      previous = data;
      limit -= 10;
      if (limit <= 0) begin
        fail($sformatf("STATUS reads %08h, never 0000001F after reset", data));
        return;
      end
    end
  endtask

  // RESETS FROM THE TEST PROGRAM (each returns the first cycle after the reset)
  task automatic pulse_core_reset(int length, output longint first);
    core_reset_left = length;
    @(negedge clk);
    first = cycle + length;
  endtask

  task automatic pulse_maxi_reset(int length, output longint first);
    maxi_reset_left = length;
    @(negedge clk);
    first = cycle + length;
  endtask

  // FINISH
  task automatic finish_run();
    wait_quiet("the end of the run");
    wait_cycles(64);
    if (!quiet())
      fail("traffic appeared after the design had drained");
    model.drain_check();
    collect_errors();
    check_counters("end of run");
    check_latency(1);
    expect_read(REG_STATUS, 32'h1F, "end of run");
    expect_read(REG_ID, ID_VALUE, "end of run");
    expect_read(REG_CONTROL, model.control, "end of run");
    wait_cycles(8);
    $display("run %s: %0d frames ended on the lanes, %0d AW, %0d W beats, %0d completions, %0d non-data beats, %0d cycles",
             test, model.frames_done[0] + model.frames_done[1] + model.frames_done[2] + model.frames_done[3], aw_count,
             w_beats, cpl_count, nd_beats, cycle);
    $display("counters: frames %0d, CRC %0d, aborts %0d, duplicates %0d, overruns %0d, unknown tags %0d, slot errors %0d, write errors %0d, completions %0d",
             model.counters[0], model.counters[1], model.counters[2], model.counters[3], model.counters[4], model.counters[5],
             model.counters[6], model.counters[7], model.counters[8]);
    if (verbose)
      $display("flushed bursts %0d (beats with no strobes %0d), bursts lost to m_axi_aresetn %0d", model.flushed_bursts,
               model.zero_beats, model.lost_bursts);
    finish_with_verdict();
  endtask

  // RUNS AND THEIR PARTS
  string part_names [int];
  int run_parts [$];
  int part_now = 0;

  function automatic void plan_run();
    part_names[1] = "workload";
    part_names[2] = "workload_mix";
    part_names[3] = "bank_rate";
    part_names[4] = "bank_loads";
    part_names[5] = "bank_stall_drain";
    part_names[6] = "long_stalls";
    part_names[7] = "drain_restart";
    part_names[8] = "same_tag";
    part_names[9] = "ctx_every_second";
    part_names[10] = "errors";
    part_names[11] = "axi_error";
    part_names[12] = "short_reads";
    part_names[13] = "slot_behind_staging";
    part_names[14] = "context_loads";
    part_names[15] = "reset_first_cycle";
    part_names[16] = "pulse";
    part_names[17] = "throttle";
    part_names[18] = "descriptors";
    part_names[19] = "events";
    part_names[20] = "axil";
    part_names[21] = "reset_core";
    part_names[22] = "reset_axil";
    part_names[23] = "reset_axi";
    part_names[24] = "error_marks";
    part_names[25] = "context_credits";
    part_names[26] = "spaced_context";
    part_names[27] = "spaced_frames";
    part_names[28] = "reset_axi_grant";
    part_names[29] = "reset_pulses";
    part_names[30] = "counter_reads";
    part_names[31] = "load_limits";
    part_names[32] = "slot_duplicates";
    part_names[33] = "tag_sweep";
    part_names[34] = "reset_requests";
    part_names[35] = "short_pairs";
    part_names[36] = "stalled_drops";
    part_names[37] = "buffer_limit";
    part_names[38] = "latency_max";
    part_names[39] = "reset_held_address";
    part_names[40] = "tag_range";
    part_names[41] = "reset_aw";
    case (test)
      "workload": run_parts = '{1, 2};
      "one_bank": run_parts = '{3, 4};
      "drain": run_parts = '{38, 5, 6, 7};
      "same_tag": run_parts = '{8, 27, 9, 35};
      "errors": run_parts = '{10, 11, 24, 12, 13, 31, 32};
      "context": run_parts = '{14, 12, 9, 4, 25, 26, 15, 16, 33};
      "throttle": run_parts = '{17, 18, 13, 36, 37};
      "events": run_parts = '{19, 30, 20};
      "resets": run_parts = '{21, 22, 23, 28, 29, 16, 34, 39};
      "tag_range": run_parts = '{40};
      "reset_aw": run_parts = '{41};
      default: begin
        foreach (part_names[i])
          if (part_names[i] == test)
            run_parts.push_back(i);
        if (run_parts.size() == 0)
          fail($sformatf("unknown test %s", test));
      end
    endcase
  endfunction

  `include "tb/sas_rx_tests.svh"

  // MAIN
  initial begin
    cycle = 0;
    failures = 0;
    started = 0;
    next_id = 1;
    seed = 1;
    test = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    trace_axil = $test$plusargs("trace_axil");
    keep_going = $test$plusargs("keep_going");
    verbose = $test$plusargs("verbose");
    trace_from = 0;
    trace_to = 0;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    model = new();
    random = new(seed);
    for (int i = 0; i < 4; i++) begin
      lane_frame[i] = null;
      lane_index[i] = 0;
      lane_tokens[i] = 0;
      lane_rate[i] = 5;
      lane_percent[i] = 100;
      lane_gap_left[i] = 0;
      lane_sofs[i] = 0;
      lane_low_run[i] = 0;
      lane_low_longest[i] = 0;
      lane_disabled_at[i] = -1;
      b_hold_id[i] = 0;
    end
    ctx_current = null;
    aw_percent = 100;
    w_percent = 100;
    b_min = 2;
    b_max = 12;
    aw_block = 0;
    w_block = 0;
    b_hold = 0;
    b_current = null;
    awvalid_since = 0;
    w_beats = 0;
    aw_count = 0;
    aw_handshakes = 0;
    w_bursts_done = 0;
    ctx_accepts = 0;
    p_ctx_ready = 0;
    p_ctx_taken = 0;
    cpl_percent = 100;
    nd_percent = 100;
    cpl_block = 0;
    nd_block = 0;
    cpl_in_view = 0;
    cpl_count = 0;
    nd_beats = 0;
    core_low_run = 0;
    core_fall = 0;
    core_rise = 0;
    maxi_low_before = 0;
    maxi_fall = 0;
    maxi_rise = 0;
    axil_current = null;
    axil_aw_done = 0;
    axil_w_done = 0;
    axil_ar_done = 0;
    axil_hold_left = 0;
    axil_low_before = 0;
    for (int i = 0; i < NUM_COUNTERS; i++)
      counter_seen[i] = 0;
    latency_seen[0] = 0;
    latency_seen[1] = 0;
    keep_previous();

    // all three resets together at power-up
    rst_n = 1'b0;
    m_axi_aresetn = 1'b0;
    s_axil_aresetn = 1'b0;
    axil_clken = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    lane_valid = '0;
    lane_data = '0;
    lane_sof = '0;
    lane_eof = '0;
    ctx_valid = 1'b0;
    ctx_tag = '0;
    ctx_data = '0;
    nd_ready = 1'b0;
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    cpl_ready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    core_reset_left = POWER_UP_CYCLES;
    maxi_reset_left = POWER_UP_CYCLES;
    axil_reset_left = POWER_UP_CYCLES / 2;
    started = 1;
    wait_cycles(POWER_UP_CYCLES + RESET_SETTLE + 8);
    wait_initialized();
    check_counters("after reset");
    check_latency(0);

    plan_run();
    foreach (run_parts[q]) begin
      if (verbose)
        $display("cycle %0d: part %s", cycle, part_names[run_parts[q]]);
      part_now = run_parts[q];
      wait (part_now == 0);
    end
    finish_run();
    wait_cycles(4);
    fail("the run ended without a verdict");
  end

  // PARTS OF THE RUNS, EACH ITS OWN PROCESS SO THAT NONE GROWS TOO LARGE TO COMPILE
  initial
    forever begin
      wait (part_now == 1);
      part_workload();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 2);
      part_workload_mix();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 3);
      part_bank_rate();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 4);
      part_bank_loads();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 5);
      part_bank_stall_drain();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 6);
      part_long_stalls();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 7);
      part_drain_restart();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 8);
      part_same_tag();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 9);
      part_ctx_every_second();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 10);
      part_errors();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 11);
      part_axi_error();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 12);
      part_short_reads();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 13);
      part_slot_behind_staging();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 14);
      part_context_loads();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 15);
      part_reset_first_cycle();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 16);
      part_pulse();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 17);
      part_throttle();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 18);
      part_descriptors();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 19);
      part_events();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 20);
      part_axil();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 21);
      part_reset_core();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 22);
      part_reset_axil();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 23);
      part_reset_axi();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 24);
      part_error_marks();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 25);
      part_context_credits();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 26);
      part_spaced_context();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 27);
      part_spaced_frames();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 28);
      part_reset_axi_grant();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 29);
      part_reset_pulses();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 30);
      part_counter_reads();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 31);
      part_load_limits();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 32);
      part_slot_duplicates();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 33);
      part_tag_sweep();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 34);
      part_reset_requests();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 35);
      part_short_pairs();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 36);
      part_stalled_drops();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 37);
      part_buffer_limit();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 38);
      part_latency_max();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 39);
      part_reset_held_address();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 40);
      part_tag_range();
      part_now = 0;
    end

  initial
    forever begin
      wait (part_now == 41);
      part_reset_aw();
      part_now = 0;
    end

endmodule
