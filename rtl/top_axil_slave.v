// AXI4-Lite slave on axil_clk, one write and one read at a time.
module top_axil_slave (
  input  wire        axil_clk,
  input  wire        s_axil_aresetn,
  input  wire        s_axil_awvalid,
  output reg         s_axil_awready,
  input  wire [7:0]  s_axil_awaddr,
  input  wire        s_axil_wvalid,
  output reg         s_axil_wready,
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  output reg         s_axil_bvalid,
  input  wire        s_axil_bready,
  output wire [1:0]  s_axil_bresp,
  input  wire        s_axil_arvalid,
  output reg         s_axil_arready,
  input  wire [7:0]  s_axil_araddr,
  output reg         s_axil_rvalid,
  input  wire        s_axil_rready,
  output reg  [31:0] s_axil_rdata,
  output wire [1:0]  s_axil_rresp,
  output wire        write_valid,
  output reg  [5:0]  write_word,      // s_axil_awaddr[7:2]
  output reg  [3:0]  write_data,      // s_axil_wdata[3:0]
  output reg         write_strobe,    // s_axil_wstrb[0]
  output reg  [5:0]  read_word,       // s_axil_araddr[7:2], held from the accepting edge
  input  wire [31:0] read_data
);

  // Every register is word aligned and only the low byte is writable

  reg address_full;
  reg data_full;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // WRITE

  wire address_accept = s_axil_awvalid & s_axil_awready;
  wire data_accept = s_axil_wvalid & s_axil_wready;

  assign write_valid = address_full & data_full & ~s_axil_bvalid;

  wire address_full_next = (address_full & ~write_valid) | address_accept;
  wire data_full_next = (data_full & ~write_valid) | data_accept;

  always @(posedge axil_clk) begin
    if (!s_axil_aresetn) begin
      address_full <= 1'b0;
      data_full <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      address_full <= address_full_next;
      data_full <= data_full_next;
      s_axil_awready <= ~address_full_next;
      s_axil_wready <= ~data_full_next;
      if (write_valid)
        s_axil_bvalid <= 1'b1;
      else if (s_axil_bready)
        s_axil_bvalid <= 1'b0;
    end
  end

  always @(posedge axil_clk) begin
    if (address_accept)
      write_word <= s_axil_awaddr[7:2];
    if (data_accept) begin
      write_data <= s_axil_wdata[3:0];
      write_strobe <= s_axil_wstrb[0];
    end
  end

  // READ

  // The read address is registered at the edge that accepts it, and the read
  // data is taken at the next axil_clk edge, from that register. Taking the
  // data at the accepting edge put the input's 900 ps budget, the register
  // map's read multiplexer and the counters' increment into one axil_clk
  // cycle; on the top's global routes that path missed by 372 to 497 ps
  // (run records route-8 and route-9).
  reg read_pending;

  wire read_accept = s_axil_arvalid & s_axil_arready;
  wire read_valid_next = read_pending | (s_axil_rvalid & ~s_axil_rready);

  always @(posedge axil_clk) begin
    if (!s_axil_aresetn) begin
      s_axil_arready <= 1'b0;
      read_pending <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_arready <= ~(read_accept | read_valid_next);
      read_pending <= read_accept;
      s_axil_rvalid <= read_valid_next;
    end
  end

  always @(posedge axil_clk) begin
    if (read_accept)
      read_word <= s_axil_araddr[7:2];
    if (read_pending)
      s_axil_rdata <= read_data;
  end

endmodule
