// Reset input registers, partition reset pipelines and the stretched top reset.
module top_reset #(
  parameter RST_PIPE    = 3,
  parameter RST_STRETCH = 16
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       m_axi_aresetn,
  output wire       ingress_rst_n,
  output wire [3:0] bank_rst_n,
  output reg        core_rst_n,     // rst_n after one register
  output reg        top_rst_n,      // stretched reset of the top's own logic
  output wire       top_run_next,   // top_rst_n one cycle ahead
  output reg        axi_rst_n       // m_axi_aresetn after one register
);

  reg [RST_PIPE-1:0] ingress_pipe;
  reg [5:0]          stretch_count;

  // INPUT REGISTERS

  always @(posedge clk) begin
    core_rst_n <= rst_n;
    axi_rst_n <= m_axi_aresetn;
  end

  // PARTITION PIPELINES

  // One chain per partition, so each chain can be placed along its own route
  always @(posedge clk) begin
    ingress_pipe <= {ingress_pipe[RST_PIPE-2:0], core_rst_n};
  end

  assign ingress_rst_n = ingress_pipe[RST_PIPE-1];

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      reg [RST_PIPE-1:0] bank_pipe;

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

  assign top_run_next = core_rst_n & (stretch_count == RST_STRETCH);

  always @(posedge clk) begin
    top_rst_n <= top_run_next;
  end

endmodule
