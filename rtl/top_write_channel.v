// AXI4 write address, data and response channels of the write merger.
module top_write_channel (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         m_axi_aresetn,   // port, resets the channel valids
  input  wire         axi_rst_n,       // registered m_axi_aresetn
  input  wire         core_rst_n,      // stretched top reset
  input  wire         address_push,
  input  wire         address_load,    // address_push, or a grant held back by the rst_n port
  input  wire [63:0]  address,
  input  wire [7:0]   length,
  input  wire [1:0]   address_id,
  output wire         address_free,
  input  wire         fifo_empty,
  input  wire [143:0] fifo_head,
  output wire         fifo_pop,
  output wire         response_valid,
  output wire [1:0]   response_id,
  output wire         response_error,
  input  wire         response_take,
  output reg          write_error,     // event pulse, one cycle after the response
  output reg          m_axi_awvalid,
  input  wire         m_axi_awready,
  output reg  [1:0]   m_axi_awid,
  output reg  [63:0]  m_axi_awaddr,
  output reg  [7:0]   m_axi_awlen,
  output reg          m_axi_wvalid,
  input  wire         m_axi_wready,
  output reg  [127:0] m_axi_wdata,
  output reg  [15:0]  m_axi_wstrb,
  output reg          m_axi_wlast,
  input  wire         m_axi_bvalid,
  output reg          m_axi_bready,
  input  wire [1:0]   m_axi_bid,
  input  wire [1:0]   m_axi_bresp
);

  reg        address_old;      // issued before the last core reset
  reg [31:0] queue_length;     // burst lengths, in address order
  reg [3:0]  queue_zero;       // burst data lost in a core reset
  reg [1:0]  queue_write;
  reg [1:0]  queue_read;
  reg [2:0]  queue_count;
  reg [7:0]  beat_count;
  reg        skid_valid;       // a beat waits behind the W port register

  // ADDRESS CHANNEL

  wire address_handshake = m_axi_awvalid & m_axi_awready;

  assign address_free = ~m_axi_awvalid & (queue_count != 3'd4);

  // The valid takes the port reset directly, so it is low from the first
  // edge that samples m_axi_aresetn low. The rest of the channel follows one
  // cycle later from the registered copy, which also holds off every push and
  // beat in that cycle.
  always @(posedge clk) begin
    if (!m_axi_aresetn)
      m_axi_awvalid <= 1'b0;
    else if (address_push)
      m_axi_awvalid <= 1'b1;
    else if (m_axi_awready)
      m_axi_awvalid <= 1'b0;
  end

  always @(posedge clk) begin
    if (!axi_rst_n)
      address_old <= 1'b0;
    else if (address_push)
      address_old <= 1'b0;
    else if (!core_rst_n && m_axi_awvalid)
      address_old <= 1'b1;
  end

  wire address_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always @(posedge address_clk) begin
    m_axi_awaddr <= address;
    m_axi_awlen <= length;
    m_axi_awid <= address_id;
  end

  // DATA CHANNEL

  // Bursts whose address has gone out are finished from this queue. After a
  // core reset their remaining beats go with strobes low, since the FIFO that
  // held their data has been cleared. Only the newest burst can still wait
  // for its address, and its beats wait with it, so W never leads AW.
  wire       head_addressed = ~(m_axi_awvalid & (queue_count == 3'd1));
  wire       head_valid = (queue_count != 3'd0) & head_addressed;
  wire [7:0] head_length = queue_length[8*queue_read +: 8];
  wire       head_zero = queue_zero[queue_read];
  wire       head_last = (beat_count == head_length);
  wire       beat_available = head_valid & (head_zero | ~fifo_empty);
  wire       beat_load = axi_rst_n & beat_available & ~skid_valid;

  assign fifo_pop = beat_load & ~head_zero;

  always @(posedge clk) begin
    if (!axi_rst_n) begin
      beat_count <= 8'd0;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      queue_zero <= 4'd0;
    end else begin
      if (beat_load)
        beat_count <= head_last ? 8'd0 : beat_count + 8'd1;

      if (address_push)
        queue_write <= queue_write + 2'd1;
      if (beat_load && head_last)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + {2'd0, address_push} - {2'd0, beat_load & head_last};

      if (!core_rst_n)
        queue_zero <= 4'b1111;
      else if (address_push)
        queue_zero[queue_write] <= 1'b0;
    end
  end

  // Each entry is written through a constant slice. A variable part-select
  // here comes out of Yosys as a select with a negative base, which Verilator
  // reads wrongly in a simulation of that netlist.
  always @(posedge clk) begin
    if (address_push) begin
      case (queue_write)
        2'd0: queue_length[7:0] <= length;
        2'd1: queue_length[15:8] <= length;
        2'd2: queue_length[23:16] <= length;
        2'd3: queue_length[31:24] <= length;
      endcase
    end
  end

  // W OUTPUT STAGE

  // Two entries, the port register and a skid register behind it. The queue
  // and the FIFO see only the skid valid, so m_axi_wready reaches no more
  // than the two valids and the two clock gate enables.
  wire [144:0] beat = head_zero ? {144'd0, head_last} : {fifo_head, head_last};
  wire         output_free = ~m_axi_wvalid | m_axi_wready;
  wire         output_load = output_free & (skid_valid | beat_load);
  wire         skid_load = beat_load & ~output_free;

  always @(posedge clk) begin
    if (!m_axi_aresetn) begin
      m_axi_wvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free)
        m_axi_wvalid <= skid_valid | beat_load;

      if (output_free)
        skid_valid <= 1'b0;
      else if (beat_load)
        skid_valid <= 1'b1;
    end
  end

  wire         skid_clk;
  reg  [144:0] skid_beat;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_beat <= beat;
  end

  wire         output_clk;
  wire [144:0] output_beat = skid_valid ? skid_beat : beat;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    m_axi_wdata <= output_beat[144:17];
    m_axi_wstrb <= output_beat[16:1];
    m_axi_wlast <= output_beat[0];
  end

  // RESPONSE CHANNEL

  // Every response is registered first. Responses still owed from before a
  // core reset belong to no queued burst, so they are counted per ID and
  // dropped from the register, oldest first.
  reg        stage_valid;
  reg [1:0]  stage_id;
  reg        stage_error;
  wire [3:0] old_waiting;

  wire response_handshake = m_axi_bvalid & m_axi_bready;
  wire stage_absorb = stage_valid & old_waiting[stage_id];
  wire stage_leave = stage_valid & (stage_absorb | response_take | ~core_rst_n);
  wire stage_next = (stage_valid & ~stage_leave) | response_handshake;

  assign response_valid = stage_valid & ~stage_absorb & core_rst_n;
  assign response_id = stage_id;
  assign response_error = stage_error;

  always @(posedge clk) begin
    if (!axi_rst_n) begin
      stage_valid <= 1'b0;
      m_axi_bready <= 1'b0;
    end else begin
      stage_valid <= stage_next;
      m_axi_bready <= ~stage_next;
    end
  end

  always @(posedge clk) begin
    if (response_handshake) begin
      stage_id <= m_axi_bid;
      stage_error <= (m_axi_bresp != 2'd0);
    end
  end

  // The error event is registered, so the port does not reach the counter
  always @(posedge clk) begin
    if (!axi_rst_n)
      write_error <= 1'b0;
    else
      write_error <= response_handshake & (m_axi_bresp != 2'd0);
  end

  // The address handshake is counted one cycle late, off the port
  reg       issued_valid;
  reg [1:0] issued_id;
  reg       issued_old;

  always @(posedge clk) begin
    if (!axi_rst_n) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= address_handshake;
    end
  end

  always @(posedge clk) begin
    issued_id <= m_axi_awid;
    issued_old <= address_old | ~core_rst_n;
  end

  genvar id;
  generate
    for (id = 0; id < 4; id = id + 1) begin : g_owed
      localparam [1:0] ID = id;

      reg [4:0] owed;
      reg [4:0] old;

      wire issued = issued_valid & (issued_id == ID);
      wire answered = stage_leave & (stage_id == ID);
      wire [4:0] owed_next = owed + {4'd0, issued} - {4'd0, answered};

      assign old_waiting[id] = (old != 5'd0);

      always @(posedge clk) begin
        if (!axi_rst_n) begin
          owed <= 5'd0;
          old <= 5'd0;
        end else begin
          owed <= owed_next;
          if (!core_rst_n)
            old <= owed_next;
          else
            old <= old + {4'd0, issued & issued_old} - {4'd0, stage_absorb & (stage_id == ID)};
        end
      end
    end
  endgenerate

endmodule
