`ifndef SAS_RX_TAGS_PER_BANK
`define SAS_RX_TAGS_PER_BANK 512
`endif

package sas_rx_model_pkg;

  // SIZES
  localparam int TAGS_PER_BANK = `SAS_RX_TAGS_PER_BANK;
  localparam int TAG_LIMIT = 4 * TAGS_PER_BANK;
  localparam int MAX_FRAME_DWORDS = 263;
  localparam int MAX_DATA_BYTES = 1024;
  localparam int SWEEP_CYCLES = 256;
  localparam int RESET_SETTLE = 16;   // cycles for rst_n to reach every register behind a port
  localparam int SKIP_LIMIT = 2;      // bursts one bank can lose to one m_axi_aresetn
  localparam int STRETCH_CYCLES = 17; // the top leaves reset this long after rst_n is sampled high

  // COMPLETION STATUS
  localparam int STATUS_OK = 0;
  localparam int STATUS_RETIRED = 1;
  localparam int STATUS_SLOT_ERROR = 2;
  localparam int STATUS_LOAD_REFUSED = 3;
  localparam int STATUS_NO_CONTEXT = 4;
  localparam int STATUS_WRITE_ERROR = 5;

  // FRAME TYPES
  localparam bit [7:0] TYPE_DATA = 8'h01;
  localparam bit [7:0] TYPE_XFER_RDY = 8'h05;
  localparam bit [7:0] TYPE_COMMAND = 8'h06;
  localparam bit [7:0] TYPE_RESPONSE = 8'h07;
  localparam bit [7:0] TYPE_TASK = 8'h16;

  // CONTEXT OPCODES
  localparam bit [3:0] OP_LOAD = 4'd0;
  localparam bit [3:0] OP_RETIRE = 4'd1;

  // REGISTERS
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h04;
  localparam bit [7:0] REG_STATUS = 8'h08;
  localparam bit [7:0] REG_LATENCY = 8'h0C;
  localparam bit [7:0] REG_FRAMES_GOOD = 8'h10;
  localparam int NUM_COUNTERS = 9;
  localparam int CNT_FRAMES_GOOD = 0;
  localparam int CNT_CRC_ERRORS = 1;
  localparam int CNT_ABORTS = 2;
  localparam int CNT_DUPLICATES = 3;
  localparam int CNT_OVERRUNS = 4;
  localparam int CNT_UNKNOWN_TAGS = 5;
  localparam int CNT_SLOT_ERRORS = 6;
  localparam int CNT_WRITE_ERRORS = 7;
  localparam int CNT_COMPLETIONS = 8;
  localparam bit [31:0] ID_VALUE = 32'h5352_0100;
  localparam bit [31:0] CONTROL_RESET = 32'h0000_000F;
  localparam int STAGING_LATENCY_LIMIT = 6;
  localparam int GRANT_LATENCY_LIMIT = 4;

  typedef class command;
  typedef class wframe;
  typedef class burst;

  function automatic bit [7:0] counter_address(int index);
    return REG_FRAMES_GOOD + 8'(4 * index);
  endfunction

  function automatic string counter_name(int index);
    case (index)
      CNT_FRAMES_GOOD: return "FRAMES_GOOD";
      CNT_CRC_ERRORS: return "CRC_ERRORS";
      CNT_ABORTS: return "ABORTS";
      CNT_DUPLICATES: return "DUPLICATES";
      CNT_OVERRUNS: return "OVERRUNS";
      CNT_UNKNOWN_TAGS: return "UNKNOWN_TAGS";
      CNT_SLOT_ERRORS: return "SLOT_ERRORS";
      CNT_WRITE_ERRORS: return "WRITE_ERRORS";
      default: return "COMPLETIONS";
    endcase
  endfunction

  // CRC-32, MOST SIGNIFICANT BIT FIRST
  function automatic bit [31:0] crc_update(bit [31:0] crc, bit [31:0] dword);
    for (int i = 31; i >= 0; i--) begin
      if (crc[31] ^ dword[i])
        crc = (crc << 1) ^ 32'h04C1_1DB7;
      else
        crc = crc << 1;
    end
    return crc;
  endfunction

  // SEEDED GENERATOR
  class prng;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678_9ABC_DEF1;
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int n);
      bit [31:0] value;
      if (n <= 1)
        return 0;
      value = next();
      return int'(value % 32'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [63:0] wide64();
      bit [31:0] high;
      bit [31:0] low;
      high = next();
      low = next();
      return {high, low};
    endfunction

    function bit [127:0] wide128();
      bit [63:0] high;
      bit [63:0] low;
      high = wide64();
      low = wide64();
      return {high, low};
    endfunction
  endclass

  // COMMAND AND ITS CONTEXT
  class command;
    int id;
    bit [15:0] tag;
    bit [63:0] base;
    int expected;
    int code;
    bit valid;
    int received;
    bit [63:0] bitmap;
    bit write_error;
    bit multi_lane;
    int lane;
    longint loaded_cycle;
    bit loaded;
    bit finished;          // completion seen
    int frames_sent;
    int fail_burst [$];    // burst indexes that get an error response
    bit [1:0] fail_resp [$];
    burst bursts [$];

    function new();
      lane = -1;
    endfunction

    function int frame_size();
      return 64 << code;
    endfunction

    function bit [127:0] load_data(bit [3:0] opcode = OP_LOAD, bit [24:0] reserved = 0);
      bit [127:0] data;
      data = '0;
      data[63:0] = base;
      data[95:64] = 32'(expected);
      data[98:96] = 3'(code);
      data[123:99] = reserved;
      data[127:124] = opcode;
      return data;
    endfunction
  endclass

  // ONE EXPECTED AXI BURST
  class burst;
    int bank;
    bit [63:0] addr;
    int len;
    bit [127:0] data [$];
    bit [15:0] strb [$];
    command cmd;
    wframe owner;
    bit seen;
    int aw_seq;
    longint aw_cycle;
    int beats;
    bit w_done;
    longint w_cycle;
    bit b_done;
    longint b_cycle;
    bit [1:0] resp;
    bit [1:0] planned;
    bit flush;       // remaining beats may go with strobes low
    bit zeroed;
    bit lost;        // dropped by m_axi_aresetn
    bit skippable;
  endclass

  // EXPECTED WRITES OF ONE ACCEPTED DATA FRAME
  class wframe;
    int bank;
    int lane;
    command cmd;
    burst bursts [$];
    int next;
    bit full_size;
    longint done_cycle;
    bit done;
  endclass

  // STIMULUS FRAME ON A LANE
  class frame;
    int id;
    bit [31:0] header [6];
    byte unsigned bytes [$];
    int fill;
    bit [31:0] words [$];
    bit sof [$];
    bit eof [$];
    longint not_before;
    int gap;
    command cmd;
    bit wait_load;
    longint sent_cycle;
    bit sent;
    wframe writes;
    bit processed;

    function bit [7:0] kind();
      return header[0][31:24];
    endfunction

    function bit [15:0] tag();
      return header[4][31:16];
    endfunction

    function bit [31:0] offset();
      return header[5];
    endfunction

    function int length();
      int dwords;
      dwords = bytes.size() / 4;
      return (dwords == 0) ? 0 : 4 * dwords - fill;
    endfunction

    function void push(bit [31:0] word);
      words.push_back(word);
      sof.push_back(1'b0);
      eof.push_back(1'b0);
    endfunction

    function void seal();
      bit [31:0] crc;
      crc = 32'hFFFF_FFFF;
      words.delete();
      sof.delete();
      eof.delete();
      for (int i = 0; i < 6; i++)
        push(header[i]);
      for (int i = 0; i + 3 < bytes.size(); i += 4)
        push({bytes[i], bytes[i + 1], bytes[i + 2], bytes[i + 3]});
      foreach (words[i])
        crc = crc_update(crc, words[i]);
      push(~crc);
      sof[0] = 1'b1;
      eof[eof.size() - 1] = 1'b1;
    endfunction
  endclass

  function automatic frame make_frame(prng random, bit [7:0] kind, bit [15:0] tag, bit [31:0] offset, int length);
    frame f;
    int dwords;
    bit [31:0] word;
    f = new();
    dwords = (length + 3) / 4;
    f.fill = 4 * dwords - length;
    word = random.next();
    f.header[0] = {kind, word[23:0]};
    f.header[1] = random.next();
    word = random.next();
    f.header[2] = {word[31:2], (dwords == 0) ? word[1:0] : 2'(f.fill)};
    f.header[3] = random.next();
    word = random.next();
    f.header[4] = {tag, word[15:0]};
    f.header[5] = offset;
    for (int i = 0; i < 4 * dwords; i++) begin
      word = random.next();
      f.bytes.push_back(word[7:0]);
    end
    f.seal();
    return f;
  endfunction

  // CONTEXT PORT REQUEST
  class ctx_item;
    bit [15:0] tag;
    bit [127:0] data;
    command cmd;
    longint not_before;
    bit done;
    bit dropped;
    longint accepted;
  endclass

  // AXI4-LITE ACCESS
  class axil_op;
    bit write;
    bit [7:0] addr;
    bit [31:0] data;
    bit [3:0] strb;
    int order;           // 0 address and data together, 1 address first, 2 data first
    int hold;            // axil cycles before BREADY or RREADY
    longint not_before;
    bit started;
    bit done;
    bit aborted;
    bit [31:0] rdata;
    bit [1:0] resp;
    longint sampled;
    bit answer_seen;
    longint answered;    // edge that loaded the read data or presented the write response
  endclass

  // EXPECTED COMPLETION
  class completion;
    int bank;
    int source;          // lane 0..3, or 4 for the context port
    int seq;
    bit ordered;
    bit data_type;       // ends with its own last write
    bit [11:0] tag;
    int status;
    int count;
    command cmd;         // writes that must be answered first, may be null
    burst floor [$];
    longint created;

    function bit [31:0] value();
      int shown;
      shown = status;
      if (cmd != null)
        if (cmd.write_error && status <= STATUS_SLOT_ERROR)
          shown = STATUS_WRITE_ERROR;
      return {17'(count), 3'(shown), tag};
    endfunction
  endclass

  // ONE COUNTED EVENT
  class counter_event;
    int index;
    longint cause;
    longint earliest;    // first cycle whose read may show it
    longint latest;      // first cycle whose read must show it, 0 if unbounded
  endclass

  // EXPECTED NON-DATA PACKET
  class nd_packet;
    int lane;
    bit [127:0] beats [$];
    bit [15:0] mask [$];
  endclass

  function automatic string show_completion(bit [31:0] value);
    return $sformatf("%08h (tag %03h status %0d count %0d)", value, value[11:0], value[14:12], value[31:15]);
  endfunction

  // REFERENCE MODEL AND SCOREBOARD
  class sas_rx_model;
    longint now;
    string errors [$];

    // registers
    bit [31:0] counters [NUM_COUNTERS];
    counter_event events [$];
    counter_event old_events [$];  // before the last rst_n
    longint reset_edge;      // edge that sampled rst_n low
    longint reset_rise;      // edge that sampled it high again, 0 while low
    longint event_window;    // settle bound for events timed inside the block, 0 for none
    bit [31:0] control;
    int bank_frames;       // data frames handed to a bank since rst_n

    // contexts, by full tag
    command contexts [int];

    // lanes
    bit lane_in_frame [4];
    bit [31:0] lane_words [4][$];
    frame lane_source [4];
    int frames_done [4];

    // expected writes per bank and lane (set 0 live, set 1 cut short by a core reset)
    wframe pending [2][4][4][$];
    wframe current [2][4];
    wframe last_frame [4][4];
    int aw_count [4];
    burst last_aw [4];
    burst unanswered [4][$];
    int skip_budget [4];

    // completions that a core reset cut short
    completion flush_completions [4][$];
    bit flush_active;
    longint flush_deadline;

    // AXI write data, in AW order
    burst open_bursts [$];
    bit [127:0] early_data [$];
    bit [15:0] early_strb [$];
    bit early_last [$];
    burst finished_bursts [$];   // beats all in, waiting for a response

    // completions
    completion completions [4][$];
    int source_seq [5];

    // non-data packets
    nd_packet nd_expected [4][$];
    nd_packet nd_current;
    int nd_beat;

    // deliveries of full 1,024-byte frames
    int flushed_bursts;
    int zero_beats;
    int lost_bursts;
    longint deliveries [$];
    wframe delivered [$];
    int accepted_frames;

    function new();
      control = CONTROL_RESET;
      reset_edge = 0;
      reset_rise = 0;
      event_window = 0;
      core_clear();
    endfunction

    // Every counter is held in reset from the edge that samples rst_n low until the stretched reset ends, so an
    // event in that time is lost. COMPLETIONS and WRITE_ERRORS take a port handshake of cycle c through one more
    // register and hold it from c + 2. The others hold an event from the cycle after its pulse, which comes
    // after the lane dword that decides it.
    function bit counters_held();
      if (reset_edge == 0 || now < reset_edge)
        return 0;
      return reset_rise == 0 || now <= reset_rise + STRETCH_CYCLES;
    endfunction

    function void count(int index);
      counter_event e;
      if (counters_held())
        return;
      counters[index]++;
      e = new();
      e.index = index;
      e.cause = now;
      if (index == CNT_COMPLETIONS || index == CNT_WRITE_ERRORS) begin
        e.earliest = now + 2;
        e.latest = now + 2;
      end else begin
        e.earliest = now + 1;
        e.latest = (event_window > 0) ? now + event_window : 0;
      end
      events.push_back(e);
    endfunction

    // range a counter read may return, for the read data loaded at edge x
    function void read_bounds(int index, longint x, output longint low, output longint high);
      counter_event list [$];
      low = 0;
      high = 0;
      if (x > reset_edge)
        list = events;
      else
        list = old_events;
      for (int i = 0; i < list.size(); i++)
        if (list[i].index == index) begin
          if (list[i].earliest <= x)
            high++;
          if (list[i].latest != 0 && list[i].latest <= x)
            low++;
        end
    endfunction

    function void core_reset_end(longint edge_high);
      reset_rise = edge_high;
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    function void core_clear();
      for (int i = 0; i < NUM_COUNTERS; i++)
        counters[i] = 0;
      old_events = events;
      events.delete();
      contexts.delete();
      bank_frames = 0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_in_frame[lane] = 0;
        lane_words[lane].delete();
        lane_source[lane] = null;
        nd_expected[lane].delete();
      end
      for (int bank = 0; bank < 4; bank++) begin
        current[0][bank] = null;
        last_aw[bank] = null;
        skip_budget[bank] = 0;
        completions[bank].delete();
        for (int lane = 0; lane < 4; lane++) begin
          pending[0][bank][lane].delete();
          last_frame[bank][lane] = null;
        end
      end
      for (int i = 0; i < 5; i++)
        source_seq[i] = 0;
      nd_current = null;
      nd_beat = 0;
    endfunction

    // LANE CHECKS
    function void lane_dword(int lane, bit [31:0] word, bit sof, bit eof, frame source);
      if (sof) begin
        if (lane_in_frame[lane])
          count(CNT_ABORTS);
        lane_in_frame[lane] = 1;
        lane_words[lane].delete();
        lane_source[lane] = source;
      end else if (!lane_in_frame[lane]) begin
        return;
      end
      lane_words[lane].push_back(word);
      if (eof) begin
        lane_in_frame[lane] = 0;
        finish_frame(lane);
      end else if (lane_words[lane].size() == MAX_FRAME_DWORDS) begin
        lane_in_frame[lane] = 0;
        count(CNT_ABORTS);
      end
    endfunction

    function void finish_frame(int lane);
      int n;
      bit [31:0] crc;
      bit [7:0] kind;
      int dwords;
      int length;
      byte unsigned payload [$];
      n = lane_words[lane].size();
      frames_done[lane]++;
      if (n < 7) begin
        count(CNT_CRC_ERRORS);
        return;
      end
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < n - 1; i++)
        crc = crc_update(crc, lane_words[lane][i]);
      if (~crc != lane_words[lane][n - 1]) begin
        count(CNT_CRC_ERRORS);
        return;
      end
      kind = lane_words[lane][0][31:24];
      dwords = n - 7;
      length = (dwords == 0) ? 0 : 4 * dwords - int'(lane_words[lane][2][1:0]);
      for (int i = 6; i < n - 1; i++) begin
        payload.push_back(lane_words[lane][i][31:24]);
        payload.push_back(lane_words[lane][i][23:16]);
        payload.push_back(lane_words[lane][i][15:8]);
        payload.push_back(lane_words[lane][i][7:0]);
      end
      if (kind == TYPE_DATA) begin
        if (length > MAX_DATA_BYTES || length == 0) begin
          count(CNT_ABORTS);
          return;
        end
        count(CNT_FRAMES_GOOD);
        bank_frame(lane, lane_words[lane][4][31:16], lane_words[lane][5], length, payload, lane_source[lane]);
      end else begin
        count(CNT_FRAMES_GOOD);
        expect_nd(lane, lane_words[lane], length, payload);
      end
      if (lane_source[lane] != null)
        lane_source[lane].processed = 1;
    endfunction

    function void expect_nd(int lane, bit [31:0] words [$], int length, byte unsigned payload [$]);
      nd_packet p;
      bit [127:0] beat;
      bit [15:0] mask;
      p = new();
      p.lane = lane;
      p.beats.push_back({words[0], words[1], words[2], words[3]});
      p.mask.push_back(16'hFFFF);
      p.beats.push_back({words[4], words[5], 32'(length), 32'h0});
      p.mask.push_back(16'hFFFF);
      for (int start = 0; start < length; start += 16) begin
        beat = '0;
        mask = '0;
        for (int k = 0; k < 16; k++) begin
          if (start + k < length) begin
            beat[127 - 8 * k -: 8] = payload[start + k];
            mask[15 - k] = 1'b1;
          end
        end
        p.beats.push_back(beat);
        p.mask.push_back(mask);
      end
      nd_expected[lane].push_back(p);
    endfunction

    function bit context_valid(bit [15:0] tag);
      if (tag >= TAG_LIMIT)
        return 0;
      if (!contexts.exists(int'(tag)))
        return 0;
      return contexts[int'(tag)].valid;
    endfunction

    // BANK RULES FOR A DATA FRAME
    function void bank_frame(int lane, bit [15:0] tag, bit [31:0] offset, int length, byte unsigned payload [$], frame source);
      int bank;
      command c;
      int size;
      longint slot;
      wframe wf;
      completion e;
      bank = int'(tag[1:0]);
      bank_frames++;
      if (!context_valid(tag)) begin
        count(CNT_UNKNOWN_TAGS);
        return;
      end
      c = contexts[int'(tag)];
      if (c.lane < 0)
        c.lane = lane;
      else if (c.lane != lane)
        c.multi_lane = 1;
      size = c.frame_size();
      slot = longint'(offset) / size;
      if (longint'(offset) % size != 0 || length > size || slot >= 64) begin
        count(CNT_SLOT_ERRORS);
        c.valid = 0;
        e = new_completion(bank, lane, tag[11:0], STATUS_SLOT_ERROR, c.received, c);
        if (!c.multi_lane && last_frame[bank][lane] != null)
          e.floor.push_back(last_frame[bank][lane].bursts[$]);
        return;
      end
      if (longint'(offset) + length > c.expected) begin
        count(CNT_OVERRUNS);
        return;
      end
      if (c.bitmap[slot]) begin
        count(CNT_DUPLICATES);
        return;
      end
      c.bitmap[slot] = 1;
      c.received += length;
      accepted_frames++;
      wf = new();
      wf.bank = bank;
      wf.lane = lane;
      wf.cmd = c;
      wf.full_size = (length == MAX_DATA_BYTES);
      build_writes(wf, c.base + 64'(offset), payload, length);
      pending[0][bank][lane].push_back(wf);
      last_frame[bank][lane] = wf;
      if (source != null)
        source.writes = wf;
      if (c.received == c.expected) begin
        c.valid = 0;
        e = new_completion(bank, lane, tag[11:0], STATUS_OK, c.received, c);
        e.data_type = 1;
        e.ordered = !c.multi_lane;
      end
    endfunction

    function completion new_completion(int bank, int source, bit [11:0] tag, int status, int count, command cmd);
      completion e;
      e = new();
      e.bank = bank;
      e.source = source;
      e.seq = source_seq[source]++;
      e.ordered = 1;
      if (cmd != null)
        e.ordered = !cmd.multi_lane;
      e.tag = tag;
      e.status = status;
      e.count = count;
      e.cmd = cmd;
      e.created = now;
      completions[bank].push_back(e);
      return e;
    endfunction

    function void build_writes(wframe wf, bit [63:0] start, byte unsigned payload [$], int length);
      bit [63:0] first;
      bit [63:0] last;
      bit [63:0] address;
      bit [127:0] data;
      bit [15:0] strb;
      burst b;
      first = start & ~64'hF;
      last = (start + 64'(length) - 64'd1) & ~64'hF;
      b = null;
      for (address = first; address <= last; address += 64'd16) begin
        if (address[11:0] == 12'h000)
          b = null;
        if (b == null) begin
          b = new();
          b.bank = wf.bank;
          b.addr = address;
          b.len = -1;
          b.cmd = wf.cmd;
          b.owner = wf;
          wf.bursts.push_back(b);
          wf.cmd.bursts.push_back(b);
        end
        data = '0;
        strb = '0;
        for (int j = 0; j < 16; j++) begin
          bit [63:0] place;
          int index;
          place = address + 64'(j);
          if (place >= start && place < start + 64'(length)) begin
            index = int'(place - start);
            strb[j] = 1'b1;
            data[8 * j +: 8] = payload[index];
          end
        end
        b.data.push_back(data);
        b.strb.push_back(strb);
        b.len++;
      end
    endfunction

    // CONTEXT PORT
    function void ctx_accept(bit [15:0] tag, bit [127:0] data, command cmd);
      int bank;
      int index;
      bit [3:0] opcode;
      int code;
      bit [31:0] expected;
      command c;
      completion e;
      bank = int'(tag[1:0]);
      index = int'(tag[15:2]);
      opcode = data[127:124];
      code = int'(data[98:96]);
      expected = data[95:64];
      e = null;
      if (opcode == OP_LOAD) begin
        if (index >= TAGS_PER_BANK || code > 4 || expected == 0 || expected > 32'(64 * (64 << code))) begin
          e = new_completion(bank, 4, tag[11:0], STATUS_LOAD_REFUSED, 0, null);
        end else begin
          if (cmd != null)
            c = cmd;
          else
            c = new();
          c.tag = tag;
          c.base = data[63:0];
          c.expected = int'(expected);
          c.code = code;
          c.valid = 1;
          c.received = 0;
          c.bitmap = '0;
          c.write_error = 0;
          c.multi_lane = 0;
          c.lane = -1;
          c.loaded = 1;
          c.loaded_cycle = now;
          c.bursts.delete();
          contexts[int'(tag)] = c;
        end
      end else if (opcode == OP_RETIRE) begin
        if (index >= TAGS_PER_BANK) begin
          e = new_completion(bank, 4, tag[11:0], STATUS_LOAD_REFUSED, 0, null);
        end else if (!context_valid(tag)) begin
          e = new_completion(bank, 4, tag[11:0], STATUS_NO_CONTEXT, 0, null);
        end else begin
          c = contexts[int'(tag)];
          c.valid = 0;
          e = new_completion(bank, 4, tag[11:0], STATUS_RETIRED, c.received, c);
          e.ordered = 1;
        end
      end else begin
        e = new_completion(bank, 4, tag[11:0], STATUS_LOAD_REFUSED, 0, null);
      end
      if (e != null)
        if (last_aw[bank] != null)
          e.floor.push_back(last_aw[bank]);
    endfunction

    // AXI WRITE ADDRESS
    function bit burst_matches(burst b, bit [63:0] addr, int len);
      return b.addr == addr && b.len == len;
    endfunction

    function string show_candidates(int bank);
      string text;
      text = "";
      if (current[0][bank] != null)
        if (current[0][bank].next < current[0][bank].bursts.size())
          text = {text, $sformatf(" next of frame in progress %h/%0d", current[0][bank].bursts[current[0][bank].next].addr,
                                current[0][bank].bursts[current[0][bank].next].len)};
      for (int lane = 0; lane < 4; lane++)
        if (pending[0][bank][lane].size() > 0)
          text = {text, $sformatf(" lane %0d head %h/%0d", lane, pending[0][bank][lane][0].bursts[0].addr,
                                  pending[0][bank][lane][0].bursts[0].len)};
      if (text == "")
        text = " none";
      return text;
    endfunction

    // marks a burst lost to m_axi_aresetn and moves past it
    function void lose(burst b);
      b.lost = 1;
      lost_bursts++;
      if (b.cmd != null)
        b.cmd.write_error = 1;
      if (b.owner != null) begin
        if (b.owner.next < b.owner.bursts.size())
          if (b.owner.bursts[b.owner.next] == b)
            b.owner.next++;
        if (b.owner.next >= b.owner.bursts.size())
          forget(b.owner);
      end
    endfunction

    // a frame whose bursts are all lost expects nothing more
    function void forget(wframe wf);
      for (int set = 0; set < 2; set++) begin
        if (current[set][wf.bank] == wf)
          current[set][wf.bank] = null;
        for (int lane = 0; lane < 4; lane++)
          for (int i = pending[set][wf.bank][lane].size() - 1; i >= 0; i--)
            if (pending[set][wf.bank][lane][i] == wf)
              pending[set][wf.bank][lane].delete(i);
      end
    endfunction

    function burst take(int set, int bank, bit [63:0] addr, int len, bit allow_skip);
      burst b;
      wframe cur;
      int found;
      for (int attempt = 0; attempt < 2 * SKIP_LIMIT + 2; attempt++) begin
        cur = current[set][bank];
        if (cur != null) begin
          while (cur.next < cur.bursts.size()) begin
            if (!cur.bursts[cur.next].lost)
              break;
            cur.next++;
          end
          if (cur.next >= cur.bursts.size()) begin
            current[set][bank] = null;
            cur = null;
          end
        end
        if (cur != null) begin
          b = cur.bursts[cur.next];
          if (burst_matches(b, addr, len)) begin
            cur.next++;
            if (cur.next >= cur.bursts.size())
              current[set][bank] = null;
            return b;
          end
          if (allow_skip && b.skippable && skip_budget[bank] > 0) begin
            skip_budget[bank]--;
            lose(b);
            continue;
          end
          return null;
        end
        found = -1;
        for (int lane = 0; lane < 4; lane++)
          if (found < 0 && pending[set][bank][lane].size() > 0)
            if (burst_matches(pending[set][bank][lane][0].bursts[0], addr, len))
              found = lane;
        if (found >= 0) begin
          cur = pending[set][bank][found].pop_front();
          b = cur.bursts[0];
          cur.next = 1;
          current[set][bank] = (cur.next < cur.bursts.size()) ? cur : null;
          return b;
        end
        if (allow_skip && skip_budget[bank] > 0) begin
          int candidates;
          int only;
          candidates = 0;
          only = 0;
          for (int lane = 0; lane < 4; lane++)
            if (pending[set][bank][lane].size() > 0) begin
              candidates++;
              only = lane;
            end
          if (candidates == 1)
            if (!pending[set][bank][only][0].bursts[0].skippable)
              candidates = 0;
          if (candidates == 1) begin
            cur = pending[set][bank][only].pop_front();
            cur.next = 0;
            current[set][bank] = cur;
            skip_budget[bank]--;
            lose(cur.bursts[0]);
            continue;
          end
        end
        return null;
      end
      return null;
    endfunction

    function burst aw_seen(bit [1:0] id, bit [63:0] addr, int len, longint valid_since);
      int bank;
      burst b;
      bit flush_allowed;
      bank = int'(id);
      if (addr[3:0] != 0)
        error($sformatf("AW address %h is not 16-byte aligned", addr));
      if (int'(addr[11:0]) + 16 * (len + 1) > 4096)
        error($sformatf("AW burst %h with AWLEN %0d crosses a 4 KB boundary", addr, len));
      b = take(0, bank, addr, len, 1);
      if (b != null)
        flush_allowed = 0;
      else
        flush_allowed = flush_active && (now <= flush_deadline || valid_since <= flush_deadline);
      if (flush_allowed) begin
        b = take(1, bank, addr, len, 0);
        if (b != null)
          b.flush = 1;
      end
      if (b == null) begin
        error($sformatf("unexpected AW on ID %0d: address %h AWLEN %0d; expected:%s", id, addr, len, show_candidates(bank)));
        return null;
      end
      b.seen = 1;
      b.aw_seq = aw_count[bank]++;
      b.aw_cycle = now;
      if (!b.flush)
        last_aw[bank] = b;
      unanswered[bank].push_back(b);
      open_bursts.push_back(b);
      while (early_data.size() > 0 && open_bursts.size() > 0) begin
        bit [127:0] data;
        bit [15:0] strb;
        bit last;
        data = early_data.pop_front();
        strb = early_strb.pop_front();
        last = early_last.pop_front();
        w_beat(data, strb, last);
      end
      return b;
    endfunction

    // AXI WRITE DATA
    // A beat may be taken before its AW only while that AW is presented, and never past its AWLEN.
    function void w_seen(bit [127:0] data, bit [15:0] strb, bit last, bit aw_presented, int aw_len);
      if (open_bursts.size() == 0) begin
        if (!aw_presented)
          error($sformatf("W beat %h (WSTRB %h, WLAST %0d) taken with no AW presented for its burst", data, strb, last));
        else if (early_data.size() > aw_len)
          error($sformatf("%0d W beats taken ahead of an AW with AWLEN %0d", early_data.size() + 1, aw_len));
        early_data.push_back(data);
        early_strb.push_back(strb);
        early_last.push_back(last);
        return;
      end
      w_beat(data, strb, last);
    endfunction

    function void w_beat(bit [127:0] data, bit [15:0] strb, bit last);
      burst b;
      int i;
      bit compare;
      b = open_bursts[0];
      i = b.beats;
      if (last != (i == b.len))
        error($sformatf("WLAST %0d on beat %0d of the burst at %h with AWLEN %0d", last, i, b.addr, b.len));
      compare = 1;
      if (b.flush) begin
        if (strb == 0) begin
          if (!b.zeroed)
            flushed_bursts++;
          b.zeroed = 1;
          zero_beats++;
          compare = 0;
        end else if (b.zeroed) begin
          error($sformatf("beat %0d of the flushed burst at %h has strobes %h after a beat with none", i, b.addr, strb));
          compare = 0;
        end
      end
      if (compare) begin
        if (strb != b.strb[i])
          error($sformatf("beat %0d of the burst at %h (ID %0d): WSTRB %h, expected %h", i, b.addr, b.bank, strb, b.strb[i]));
        for (int j = 0; j < 16; j++)
          if (b.strb[i][j] && data[8 * j +: 8] != b.data[i][8 * j +: 8]) begin
            error($sformatf("beat %0d of the burst at %h (ID %0d): byte %0d is %h, expected %h (WDATA %h, expected %h)",
                            i, b.addr, b.bank, j, data[8 * j +: 8], b.data[i][8 * j +: 8], data, b.data[i]));
            break;
          end
      end
      b.beats++;
      if (b.beats == b.len + 1) begin
        b.w_done = 1;
        b.w_cycle = now;
        void'(open_bursts.pop_front());
        finished_bursts.push_back(b);
        if (b.owner != null)
          if (b == b.owner.bursts[$] && !b.flush) begin
            b.owner.done = 1;
            b.owner.done_cycle = now;
            if (b.owner.full_size) begin
              deliveries.push_back(now);
              delivered.push_back(b.owner);
            end
          end
      end
    endfunction

    // AXI WRITE RESPONSE
    function void b_seen(bit [1:0] id, bit [1:0] resp);
      burst b;
      int bank;
      bank = int'(id);
      if (unanswered[bank].size() == 0) begin
        error($sformatf("B response on ID %0d with no burst outstanding", id));
        return;
      end
      b = unanswered[bank].pop_front();
      if (!b.w_done)
        error($sformatf("B response on ID %0d before the last beat of the burst at %h", id, b.addr));
      b.b_done = 1;
      b.b_cycle = now;
      b.resp = resp;
      if (resp != 2'b00) begin
        count(CNT_WRITE_ERRORS);
        if (b.cmd != null)
          b.cmd.write_error = 1;
      end
    endfunction

    // COMPLETIONS
    function bit answered(burst b, longint limit);
      return b.lost || (b.seen && b.w_done && b.b_done && b.b_cycle < limit);
    endfunction

    function int highest_seen(completion e);
      int high;
      high = -1;
      if (e.cmd != null)
        foreach (e.cmd.bursts[i])
          if (e.cmd.bursts[i].seen && !e.cmd.bursts[i].flush && e.cmd.bursts[i].aw_seq > high)
            high = e.cmd.bursts[i].aw_seq;
      foreach (e.floor[i])
        if (e.floor[i].seen && e.floor[i].aw_seq > high)
          high = e.floor[i].aw_seq;
      return high;
    endfunction

    function bit all_own_seen(completion e);
      if (e.cmd == null)
        return 1;
      foreach (e.cmd.bursts[i])
        if (!e.cmd.bursts[i].seen && !e.cmd.bursts[i].lost)
          return 0;
      return 1;
    endfunction

    function void completion_seen(bit [31:0] value, longint first_valid);
      int bank;
      int index;
      completion e;
      bit from_flush;
      bank = int'(value[1:0]);
      index = -1;
      from_flush = 0;
      foreach (completions[bank][i])
        if (index < 0 && completions[bank][i].tag == value[11:0] && completions[bank][i].count == int'(value[31:15]))
          index = i;
      if (index < 0 && flush_active && first_valid <= flush_deadline) begin
        foreach (flush_completions[bank][i])
          if (index < 0 && flush_completions[bank][i].value() == value)
            index = i;
        if (index >= 0)
          from_flush = 1;
      end
      if (index < 0) begin
        string text;
        text = "";
        foreach (completions[bank][i])
          text = {text, " ", show_completion(completions[bank][i].value())};
        error($sformatf("unexpected completion %s; pending in bank %0d:%s", show_completion(value), bank,
                        (text == "") ? " none" : text));
        return;
      end
      e = from_flush ? flush_completions[bank][index] : completions[bank][index];

      // writes lost to m_axi_aresetn end the command with an error
      if (e.cmd != null)
        foreach (e.cmd.bursts[i])
          if (!e.cmd.bursts[i].seen && !e.cmd.bursts[i].lost && e.cmd.bursts[i].skippable && skip_budget[bank] > 0) begin
            skip_budget[bank]--;
            lose(e.cmd.bursts[i]);
          end

      if (e.value() != value)
        error($sformatf("completion %s, expected %s", show_completion(value), show_completion(e.value())));

      // every write before it answered
      if (e.cmd != null)
        foreach (e.cmd.bursts[i])
          if (!answered(e.cmd.bursts[i], first_valid))
            error($sformatf("completion %s released at cycle %0d before its write at %h was %s", show_completion(value),
                            first_valid, e.cmd.bursts[i].addr, e.cmd.bursts[i].seen ? "answered" : "issued"));
      foreach (e.floor[i])
        if (!answered(e.floor[i], first_valid))
          error($sformatf("completion %s released at cycle %0d before the before write at %h was answered",
                          show_completion(value), first_valid, e.floor[i].addr));

      // order within the bank
      if (!from_flush) begin
        int high;
        high = highest_seen(e);
        foreach (completions[bank][i]) begin
          completion d;
          d = completions[bank][i];
          if (i == index)
            continue;
          if (d.source == e.source && d.seq < e.seq && d.ordered && e.ordered)
            error($sformatf("completion %s overtook %s of the same source", show_completion(value), show_completion(d.value())));
          else if (d.data_type && all_own_seen(d) && highest_seen(d) >= 0 && highest_seen(d) < high)
            error($sformatf("completion %s overtook %s, whose writes came first", show_completion(value), show_completion(d.value())));
        end
        completions[bank].delete(index);
      end else begin
        flush_completions[bank].delete(index);
      end
      if (e.cmd != null)
        e.cmd.finished = 1;
    endfunction

    function void completion_accepted();
      count(CNT_COMPLETIONS);
    endfunction

    // NON-DATA OUTPUT
    function void nd_seen(bit [127:0] data, bit last, int lane);
      nd_packet p;
      if (nd_current == null) begin
        if (nd_expected[lane].size() == 0) begin
          error($sformatf("unexpected non-data beat %h from lane %0d", data, lane));
          return;
        end
        nd_current = nd_expected[lane].pop_front();
        nd_beat = 0;
      end else if (lane != nd_current.lane) begin
        error($sformatf("non-data packet of lane %0d interleaved with lane %0d", nd_current.lane, lane));
      end
      p = nd_current;
      if (nd_beat >= p.beats.size()) begin
        error($sformatf("non-data packet of lane %0d runs past %0d beats", p.lane, p.beats.size()));
        nd_current = null;
        return;
      end
      for (int k = 0; k < 16; k++)
        if (p.mask[nd_beat][15 - k] && data[127 - 8 * k -: 8] != p.beats[nd_beat][127 - 8 * k -: 8]) begin
          error($sformatf("non-data beat %0d of lane %0d is %h, expected %h (byte %0d)", nd_beat, p.lane, data,
                          p.beats[nd_beat], k));
          break;
        end
      if (last != (nd_beat == p.beats.size() - 1))
        error($sformatf("nd_last %0d on beat %0d of a %0d-beat packet from lane %0d", last, nd_beat, p.beats.size(), p.lane));
      nd_beat++;
      if (last || nd_beat >= p.beats.size())
        nd_current = null;
    endfunction

    // RESETS
    function void core_reset(longint deadline);
      reset_edge = now + 1;
      reset_rise = 0;
      for (int bank = 0; bank < 4; bank++) begin
        current[1][bank] = current[0][bank];
        flush_completions[bank] = completions[bank];
        for (int lane = 0; lane < 4; lane++) begin
          pending[1][bank][lane] = pending[0][bank][lane];
          foreach (pending[0][bank][lane][i])
            foreach (pending[0][bank][lane][i].bursts[j])
              pending[0][bank][lane][i].bursts[j].flush = 1;
        end
        if (current[0][bank] != null)
          foreach (current[0][bank].bursts[j])
            current[0][bank].bursts[j].flush = 1;
      end
      foreach (open_bursts[i])
        open_bursts[i].flush = 1;
      flush_active = 1;
      flush_deadline = deadline;
      core_clear();
    endfunction

    function void maxi_reset_begin();
      for (int bank = 0; bank < 4; bank++) begin
        foreach (unanswered[bank][i])
          lose(unanswered[bank][i]);
        unanswered[bank].delete();
      end
      open_bursts.delete();
      early_data.delete();
      early_strb.delete();
      early_last.delete();
      finished_bursts.delete();
    endfunction

    function void maxi_reset_end();
      for (int bank = 0; bank < 4; bank++) begin
        skip_budget[bank] = SKIP_LIMIT;
        if (current[0][bank] != null)
          foreach (current[0][bank].bursts[j])
            current[0][bank].bursts[j].skippable = 1;
        for (int lane = 0; lane < 4; lane++)
          foreach (pending[0][bank][lane][i])
            foreach (pending[0][bank][lane][i].bursts[j])
              pending[0][bank][lane][i].bursts[j].skippable = 1;
      end
    endfunction

    // QUIET STATE
    function int writes_outstanding();
      int count;
      count = open_bursts.size() + early_data.size();
      for (int bank = 0; bank < 4; bank++) begin
        if (current[0][bank] != null)
          count++;
        for (int lane = 0; lane < 4; lane++)
          count += pending[0][bank][lane].size();
        foreach (unanswered[bank][i])
          count++;
      end
      return count;
    endfunction

    function int completions_outstanding();
      int count;
      count = 0;
      for (int bank = 0; bank < 4; bank++)
        count += completions[bank].size();
      return count;
    endfunction

    function int nd_outstanding();
      int count;
      count = (nd_current != null) ? 1 : 0;
      for (int lane = 0; lane < 4; lane++)
        count += nd_expected[lane].size();
      return count;
    endfunction

    function void drain_check();
      for (int bank = 0; bank < 4; bank++) begin
        if (current[0][bank] != null)
          for (int j = current[0][bank].next; j < current[0][bank].bursts.size(); j++)
            if (!current[0][bank].bursts[j].lost)
              error($sformatf("missing AW: burst at %h of bank %0d", current[0][bank].bursts[j].addr, bank));
        for (int lane = 0; lane < 4; lane++)
          foreach (pending[0][bank][lane][i])
            error($sformatf("missing writes: frame at %h of bank %0d from lane %0d", pending[0][bank][lane][i].bursts[0].addr,
                            bank, lane));
        foreach (completions[bank][i])
          error($sformatf("missing completion %s", show_completion(completions[bank][i].value())));
        foreach (unanswered[bank][i])
          error($sformatf("burst at %h of ID %0d never answered", unanswered[bank][i].addr, bank));
      end
      foreach (open_bursts[i])
        error($sformatf("missing W beats: burst at %h has %0d of %0d", open_bursts[i].addr, open_bursts[i].beats,
                        open_bursts[i].len + 1));
      if (early_data.size() > 0)
        error($sformatf("%0d W beats never had an AW", early_data.size()));
      if (nd_current != null)
        error($sformatf("non-data packet of lane %0d stopped after %0d beats", nd_current.lane, nd_beat));
      for (int lane = 0; lane < 4; lane++)
        foreach (nd_expected[lane][i])
          error($sformatf("missing non-data packet from lane %0d (header %h)", lane, nd_expected[lane][i].beats[0]));
    endfunction
  endclass

endpackage
