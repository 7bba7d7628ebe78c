// Control and status registers of the AXI4-Lite map.
module top_registers (
  input  wire        clk,
  input  wire        axil_clk,
  input  wire        rst_n,            // stretched top reset
  input  wire        axil_rst_n,       // s_axil_aresetn
  input  wire        write_valid,
  input  wire [5:0]  write_word,
  input  wire [3:0]  write_data,
  input  wire        write_strobe,
  input  wire [5:0]  read_word,
  output wire [31:0] read_data,
  input  wire [3:0]  bank_init_done,
  input  wire        core_running,     // core out of reset, from the port gate
  input  wire [15:0] stage_latency,    // lat_stage_max of each bank
  input  wire [3:0]  grant_latency,    // lat_grant_max
  output wire [3:0]  counter_select,
  input  wire [31:0] counter_value,
  output wire [3:0]  lane_enable
);

  localparam [31:0] IDENTIFICATION = 32'h53520100;

  localparam [5:0] WORD_ID = 6'h00;
  localparam [5:0] WORD_CONTROL = 6'h01;
  localparam [5:0] WORD_STATUS = 6'h02;
  localparam [5:0] WORD_LATENCY = 6'h03;
  localparam [5:0] WORD_FIRST_COUNTER = 6'h04;
  localparam [5:0] WORD_LAST_COUNTER = 6'h0C;

  // CONTROL

  reg [3:0] control;

  always @(posedge axil_clk) begin
    if (!axil_rst_n)
      control <= 4'hF;
    else if (write_valid && write_word == WORD_CONTROL && write_strobe)
      control <= write_data;
  end

  assign lane_enable = control;

  // LATENCY

  reg [3:0] stage_max;
  reg [3:0] grant_max;

  wire [3:0] stage_low = (stage_latency[3:0] > stage_latency[7:4]) ? stage_latency[3:0] : stage_latency[7:4];
  wire [3:0] stage_high = (stage_latency[11:8] > stage_latency[15:12]) ? stage_latency[11:8] : stage_latency[15:12];

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_max <= 4'd0;
      grant_max <= 4'd0;
    end else begin
      stage_max <= (stage_low > stage_high) ? stage_low : stage_high;
      grant_max <= grant_latency;
    end
  end

  // READ

  // Counters and status are clk registers read straight into the axil_clk
  // read data register, so a read sees the value of the clk cycle that ends
  // at the sampling edge. The stretched reset reaches the core registers
  // only a few cycles after rst_n, so core_running forces their reads to
  // zero from the first cycle after rst_n is sampled low.
  wire counter_word = (read_word >= WORD_FIRST_COUNTER) & (read_word <= WORD_LAST_COUNTER);

  assign counter_select = read_word[3:0] - WORD_FIRST_COUNTER[3:0];

  reg [31:0] value;

  always @(*) begin
    case (read_word)
      WORD_ID:       value = IDENTIFICATION;
      WORD_CONTROL:  value = {28'd0, control};
      WORD_STATUS:   value = {27'd0, core_running, bank_init_done & {4{core_running}}};
      WORD_LATENCY:  value = {20'd0, grant_max, 4'd0, stage_max} & {32{core_running}};
      default:       value = counter_value & {32{counter_word & core_running}};
    endcase
  end

  assign read_data = value;

endmodule
