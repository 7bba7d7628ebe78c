// Releases completions from the bank queues onto the completion stream.
module top_completion_release (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [3:0]   head_valid,
  input  wire [3:0]   head_ready,
  input  wire [127:0] head_info,
  input  wire         port_busy,       // error marks set for a failed burst this cycle
  input  wire         mark,            // error mark, in the second stage
  output wire [3:0]   pop,
  output wire         operation,
  output wire [1:0]   operation_bank,
  output wire [9:0]   operation_tag,
  output reg          completion,      // event pulse, one cycle after the take
  output reg          cpl_valid,
  input  wire         cpl_ready,
  output reg  [31:0]  cpl_data
);

  localparam [2:0] STATUS_SLOT_ERROR = 3'd2;
  localparam [2:0] STATUS_WRITE_ERROR = 3'd5;
  localparam [2:0] STATUS_LOAD_DONE = 3'd7;

  reg        first_valid;
  reg [1:0]  first_bank;
  reg [16:0] first_count;
  reg [2:0]  first_status;
  reg [9:0]  first_tag;
  reg        first_marked;
  reg        second_valid;
  reg [1:0]  second_bank;
  reg [16:0] second_count;
  reg [2:0]  second_status;
  reg [9:0]  second_tag;
  reg        second_marked;
  reg        spare_valid;
  reg [31:0] spare_data;
  reg [1:0]  last;

  // RELEASE

  // At most two completions are between the release and the port, so the
  // two-entry output buffer never overflows. LOAD_DONE only clears its mark and
  // goes no further, so it needs no room.
  wire [2:0] held = {2'd0, first_valid} + {2'd0, second_valid} + {2'd0, cpl_valid} + {2'd0, spare_valid};
  wire       room = (held < 3'd2);
  wire [3:0] load_done;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_load_done
      assign load_done[bank] = (head_info[32*bank+12 +: 3] == STATUS_LOAD_DONE);
    end
  endgenerate

  wire [3:0] candidate = head_valid & head_ready & (load_done | {4{room}}) & {4{~port_busy}};

  wire [3:0] upper = {last != 2'd3, last[1] == 1'b0, last == 2'd0, 1'b0};
  wire [3:0] masked = candidate & upper;
  wire [3:0] pool = (|masked) ? masked : candidate;

  wire [3:0] pick;
  assign pick[0] = pool[0];
  assign pick[1] = pool[1] & ~pool[0];
  assign pick[2] = pool[2] & ~pool[1] & ~pool[0];
  assign pick[3] = pool[3] & ~pool[2] & ~pool[1] & ~pool[0];

  wire [1:0]  pick_index = {pick[3] | pick[2], pick[3] | pick[1]};
  wire [31:0] pick_info = head_info[32*pick_index +: 32];
  wire        release_now = |pick;
  wire        pick_load_done = |(pick & load_done);

  // Only a completion that ends a live command reads and clears its mark, and
  // LOAD_DONE clears the mark that a replaced command may have left
  wire pick_marked = (pick_info[14:12] <= STATUS_SLOT_ERROR);

  assign pop = pick;
  assign operation = release_now & (pick_marked | pick_load_done);
  assign operation_bank = pick_index;
  assign operation_tag = pick_info[9:0];

  // MARK STAGES

  always @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      last <= 2'd3;
    end else begin
      first_valid <= release_now & ~pick_load_done;
      second_valid <= first_valid;
      if (release_now)
        last <= pick_index;
    end
  end

  always @(posedge clk) begin
    first_bank <= pick_index;
    first_count <= pick_info[31:15];
    first_status <= pick_info[14:12];
    first_tag <= pick_info[9:0];
    first_marked <= pick_marked;
    second_bank <= first_bank;
    second_count <= first_count;
    second_status <= first_status;
    second_tag <= first_tag;
    second_marked <= first_marked;
  end

  wire [2:0]  status = (second_marked && mark) ? STATUS_WRITE_ERROR : second_status;
  wire [31:0] formed = {second_count, status, second_tag, second_bank};

  // OUTPUT BUFFER

  wire take = cpl_valid & cpl_ready;

  // The take is registered, so cpl_ready does not reach the counter
  always @(posedge clk) begin
    if (!rst_n)
      completion <= 1'b0;
    else
      completion <= take;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (take) begin
      cpl_valid <= spare_valid | second_valid;
      spare_valid <= spare_valid & second_valid;
    end else if (!cpl_valid) begin
      cpl_valid <= second_valid;
    end else if (!spare_valid) begin
      spare_valid <= second_valid;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      cpl_data <= spare_valid ? spare_data : formed;
      if (spare_valid)
        spare_data <= formed;
    end else if (!cpl_valid) begin
      cpl_data <= formed;
    end else if (!spare_valid) begin
      spare_data <= formed;
    end
  end

endmodule
