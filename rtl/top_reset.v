// Reset input registers, partition reset pipelines, the stretched top reset tree and the port gates.
module top_reset #(
  parameter RST_PIPE    = 3,
  parameter RST_STRETCH = 16,
  parameter REGIONS     = 8
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               m_axi_aresetn,
  output wire               ingress_rst_n,
  output wire [3:0]         bank_rst_n,
  output reg                core_rst_n,     // rst_n after one register
  output wire [REGIONS-1:0] top_rst_n,      // stretched reset, one copy per top region
  output reg                top_run_next,   // top_rst_n one cycle ahead
  output wire [1:0]         ports_open,     // west and east copies
  output reg                axi_rst_n       // m_axi_aresetn after one register
);

  reg [RST_PIPE-1:0] ingress_pipe;
  reg [5:0]          stretch_count;

  // INPUT REGISTERS

  always @(posedge clk) begin
    core_rst_n <= rst_n;
    axi_rst_n <= m_axi_aresetn;
  end

  // PARTITION PIPELINES

  // One chain per partition, so each chain can be placed along its own route.
  // The keep attribute stops synthesis from merging the equal chains.
  (* keep *)
  always @(posedge clk) begin
    ingress_pipe <= {ingress_pipe[RST_PIPE-2:0], core_rst_n};
  end

  assign ingress_rst_n = ingress_pipe[RST_PIPE-1];

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      reg [RST_PIPE-1:0] bank_pipe;

      (* keep *)
      always @(posedge clk) begin
        bank_pipe <= {bank_pipe[RST_PIPE-2:0], core_rst_n};
      end

      assign bank_rst_n[bank] = bank_pipe[RST_PIPE-1];
    end
  endgenerate

  // STRETCHED TOP RESET

  // The top stays in reset until every partition has been through its own
  // reset and its xb_init_done and xb_credit outputs have been flushed back
  // through the input registers, even after a one-cycle rst_n pulse. Sixteen
  // cycles cover the pipeline, the bank output and top input registers, and
  // up to eleven registers on the reset inside a partition.
  always @(posedge clk) begin
    if (!core_rst_n)
      stretch_count <= 6'd0;
    else if (stretch_count != RST_STRETCH)
      stretch_count <= stretch_count + 6'd1;
  end

  // The count reaches RST_STRETCH at the next edge
  wire stretch_ending = core_rst_n & (stretch_count >= RST_STRETCH - 1);

  always @(posedge clk) begin
    if (!rst_n)
      top_run_next <= 1'b0;
    else
      top_run_next <= stretch_ending;
  end

  // One register per region, all one stage from top_run_next, so every copy
  // asserts and releases in the same cycle. They are kept apart in synthesis
  // like the partition chains.
  genvar region;
  generate
    for (region = 0; region < REGIONS; region = region + 1) begin : g_region
      reg copy;

      (* keep *)
      always @(posedge clk) begin
        copy <= top_run_next;
      end

      assign top_rst_n[region] = copy;
    end
  endgenerate

  // PORT GATES

  // Every rst_n handshake at the ports is gated with these. They fall at the
  // first edge that samples rst_n low, ahead of the top reset, and rise in the
  // cycle in which every top_rst_n copy releases.
  genvar side;
  generate
    for (side = 0; side < 2; side = side + 1) begin : g_open
      reg open;

      (* keep *)
      always @(posedge clk) begin
        if (!rst_n)
          open <= 1'b0;
        else
          open <= top_run_next;
      end

      assign ports_open[side] = open;
    end
  endgenerate

endmodule
