// Self-checking bench of zsd_top, run from the cases that model/gen_cases.py writes or from one built in
module zsd_tb;
  import zsd_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINK_DEPTH = 16384;
  localparam int DAQ_DEPTH = 8192;
  localparam int SCRIPT_DEPTH = 2048;
  localparam int EVENT_DEPTH = 256;
  localparam int POWER_UP_CYCLES = 10;
  localparam int WAIT_LIMIT = 60000;
  localparam int WATCHDOG_CYCLES = 150000;
  localparam int MAX_ERRORS = 10;

  // An MBIST run settles for 16 cycles once every lane is stopped, then its march takes at least
  // one cycle for each of its 5,760 operations.
  localparam int MBIST_SETTLE_CYCLES = 16;
  localparam int MARCH_OPERATIONS = 5760;

  // link entries
  localparam logic [3:0] LINK_WORD = 4'd0;
  localparam logic [3:0] LINK_PAUSE = 4'd1;
  localparam logic [3:0] LINK_RESUME = 4'd2;
  localparam logic [3:0] LINK_GAP = 4'd3;
  localparam logic [3:0] LINK_VALID = 4'd4;
  localparam logic [3:0] LINK_END = 4'd5;
  localparam int TAG_DENSE = 24;
  localparam int TAG_FULL = 25;
  localparam int TAG_EVENT_END = 26;
  localparam int TAG_MANY = 27;

  // expected DAQ entries
  localparam logic [3:0] DAQ_WORD = 4'd0;
  localparam logic [3:0] DAQ_SEGMENT = 4'd1;
  localparam logic [3:0] DAQ_END = 4'd2;

  // script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_CONFIG = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_POLL = 8'h04;
  localparam logic [7:0] OP_WAIT = 8'h05;
  localparam logic [7:0] OP_WAIT_EVENTS = 8'h06;
  localparam logic [7:0] OP_GO = 8'h07;
  localparam logic [7:0] OP_WAIT_PAUSE = 8'h08;
  localparam logic [7:0] OP_WAIT_WORDS = 8'h09;
  localparam logic [7:0] OP_DAQ_MODE = 8'h0A;
  localparam logic [7:0] OP_MBIST = 8'h0B;
  localparam logic [7:0] OP_WAIT_MBIST = 8'h0C;
  localparam logic [7:0] OP_RESET = 8'h0D;
  localparam logic [7:0] OP_QUIET = 8'h0E;
  localparam logic [7:0] OP_REG_STYLE = 8'h0F;
  localparam logic [7:0] OP_MARK = 8'h10;
  localparam logic [7:0] OP_CUT = 8'h11;

  localparam int DAQ_HIGH = 0;
  localparam int DAQ_TOGGLE = 1;
  localparam int DAQ_RANDOM = 2;
  localparam int DAQ_LOW = 3;

  // DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] link_data [4];
  logic [3:0] link_valid;
  logic [3:0] link_ready;
  logic [63:0] daq_data;
  logic daq_valid;
  logic daq_last;
  logic daq_ready;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic mbist_start;
  logic mbist_done;
  logic mbist_fail;
  logic [19:0] scan_out;

  zsd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .link0_data(link_data[0]),
    .link0_valid(link_valid[0]),
    .link0_ready(link_ready[0]),
    .link1_data(link_data[1]),
    .link1_valid(link_valid[1]),
    .link1_ready(link_ready[1]),
    .link2_data(link_data[2]),
    .link2_valid(link_valid[2]),
    .link2_ready(link_ready[2]),
    .link3_data(link_data[3]),
    .link3_valid(link_valid[3]),
    .link3_ready(link_ready[3]),
    .daq_data(daq_data),
    .daq_valid(daq_valid),
    .daq_last(daq_last),
    .daq_ready(daq_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // clock
  real period_ns = 7.518;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // case files
  string test_name = "basic";
  logic [31:0] link_memory [4 * LINK_DEPTH];
  logic [79:0] daq_memory [DAQ_DEPTH];
  logic [79:0] event_memory [EVENT_DEPTH];
  logic [127:0] script_memory [SCRIPT_DEPTH];

  // Built-in cases fill the same memories as a case folder. Their events have no blocks, so the
  // expected DAQ words follow from the event builder's rules alone.
  int built_links [4] = '{0, 0, 0, 0};
  int built_daq = 0;
  int built_ops = 0;

  task automatic put_link(input int lane, input logic [31:0] entry);
    link_memory[lane * LINK_DEPTH + built_links[lane]] = entry;
    built_links[lane]++;
  endtask

  task automatic put_pause(input int lane, input int number);
    put_link(lane, {LINK_PAUSE, 12'd0, 16'(number)});
  endtask

  task automatic put_word(input int lane, input logic [15:0] word, input logic event_end = 1'b0);
    logic [3:0] tags = '0;
    tags[TAG_EVENT_END - 24] = event_end;
    put_link(lane, {LINK_WORD, tags, 8'd0, word});
  endtask

  task automatic put_op(input logic [7:0] code, input logic [7:0] arg = '0, input logic [15:0] addr = '0,
                        input logic [31:0] aux = '0, input logic [31:0] data = '0, input logic [31:0] mask = '0);
    script_memory[built_ops] = {code, arg, addr, aux, data, mask};
    built_ops++;
  endtask

  task automatic put_daq(input logic [63:0] word, input logic [3:0] ends, input logic last);
    daq_memory[built_daq] = {DAQ_WORD, ends, 7'd0, last, word};
    built_daq++;
  endtask

  // an event whose fragments have no blocks: header, four lane headers, trailer
  task automatic put_empty_event(input logic [15:0] number, input logic [3:0] active, input logic [3:0] present);
    put_daq({4'h1, 36'd0, active, present, number}, 4'd0, 1'b0);
    for (int lane = 0; lane < 4; lane++) begin
      logic [3:0] flags = present[lane] ? 4'b0001 : active[lane] ? 4'b0010 : 4'b0100;
      logic [3:0] ends = '0;
      ends[lane] = present[lane];
      put_daq({4'h2, 2'd0, 2'(lane), flags, 52'd0}, ends, 1'b0);
    end
    put_daq({4'hF, 12'd0, 16'd6, 16'd0, number}, 4'd0, 1'b1);
  endtask

  function automatic logic [15:0] lane_register(input int lane, input logic [7:0] register);
    return {PAGE_LANE0 + 8'(lane), register};
  endfunction

  // Lanes 0 and 2 are exactly 2048 events behind lane 1 when an MBIST run stops the lanes. They must
  // wait for their links instead of stopping, until a disable stops them at once. Lane 2 is in mid-header
  // when the run starts and lanes 0 and 1 hold unbuilt fragments, so no lane is idle before the stop
  // event has reached lane 1's number.
  task automatic put_mbist_behind();
    logic [15:0] first = 16'h1234;
    logic [15:0] ahead = first + 16'd2048;
    logic [15:0] after = ahead + 16'd1;

    put_pause(0, 1);
    put_word(0, 16'hA000);
    put_word(0, first, 1'b1);
    put_pause(0, 2);
    put_word(0, 16'hA000);
    put_word(0, after, 1'b1);
    put_pause(1, 1);
    put_word(1, 16'hA000);
    put_word(1, ahead, 1'b1);
    put_pause(1, 2);
    put_word(1, 16'hA000);
    put_word(1, after, 1'b1);
    put_pause(2, 1);
    put_word(2, 16'hA000);
    put_pause(2, 2);
    put_word(2, first, 1'b1);
    put_pause(2, 3);
    put_word(2, 16'hA000);
    put_word(2, after, 1'b1);
    for (int lane = 0; lane < 4; lane++)
      put_link(lane, {LINK_END, 28'd0});

    put_empty_event(first, 4'b0111, 4'b0101);
    put_empty_event(ahead, 4'b0010, 4'b0010);
    put_empty_event(after, 4'b0111, 4'b0111);
    daq_memory[built_daq] = {DAQ_END, 76'd0};
    for (int i = 0; i < 4; i++)
      event_memory[i] = '1;

    // lanes 0 to 2 enabled, lane 2 stalls after its first header word
    put_op(OP_CONFIG, .aux(SAMPLES_PER_CYCLE));
    for (int lane = 0; lane < 3; lane++)
      put_op(OP_WRITE, .addr(lane_register(lane, LANE_CTRL)), .data(1));
    for (int lane = 0; lane < 3; lane++)
      put_op(OP_GO, .arg(8'(lane)), .data(1));
    for (int lane = 0; lane < 3; lane++)
      put_op(OP_WAIT_PAUSE, .arg(8'(lane)), .data(2));
    put_op(OP_WAIT, .data(50));
    put_op(OP_READ, .addr({PAGE_TOP, TOP_STATUS}), .data(32'h1087), .mask(32'h17FF));

    // the stop event becomes lane 1's, and event first is built once lane 2 has its number
    put_op(OP_MBIST);
    put_op(OP_WAIT, .data(100));
    put_op(OP_GO, .arg(8'd2), .data(2));
    put_op(OP_WAIT_EVENTS, .data(1));
    put_op(OP_WAIT, .data(200));
    put_op(OP_READ, .addr(lane_register(0, LANE_STATUS)), .data({first, 16'h0005}), .mask(32'hFFFF003F));
    put_op(OP_READ, .addr(lane_register(2, LANE_STATUS)), .data({first, 16'h0005}), .mask(32'hFFFF003F));
    put_op(OP_READ, .addr(lane_register(1, LANE_STATUS)), .data({ahead, 16'h0005}), .mask(32'hFFFF000F));
    put_op(OP_READ, .addr({PAGE_TOP, TOP_STATUS}), .data(32'h1187), .mask(32'h17FF));

    // disabled lanes stop at once, lane 1's event is built alone and the run goes ahead
    put_op(OP_WRITE, .addr(lane_register(0, LANE_CTRL)), .data(0));
    put_op(OP_WRITE, .addr(lane_register(2, LANE_CTRL)), .data(0));
    put_op(OP_WAIT_EVENTS, .data(2));
    put_op(OP_WAIT_MBIST, .data(0));
    put_op(OP_READ, .addr(lane_register(0, LANE_STATUS)), .data({first, 16'h0002}), .mask(32'hFFFF003F));
    put_op(OP_READ, .addr(lane_register(2, LANE_STATUS)), .data({first, 16'h0002}), .mask(32'hFFFF003F));
    put_op(OP_READ, .addr(lane_register(1, LANE_STATUS)), .data({ahead, 16'h0005}), .mask(32'hFFFF003F));
    put_op(OP_READ, .addr({PAGE_TOP, TOP_LAST_EVENT}), .data({15'd0, 1'b1, ahead}), .mask(32'hFFFFFFFF));
    put_op(OP_READ, .addr({PAGE_TOP, TOP_EVENT_COUNT}), .data(2), .mask(32'hFFFFFFFF));
    put_op(OP_READ, .addr({PAGE_TOP, TOP_ERRORS}), .data(0), .mask(32'hFFFFFFFF));

    // re-enabled lanes take the next event with lane 1
    put_op(OP_WRITE, .addr(lane_register(0, LANE_CTRL)), .data(1));
    put_op(OP_WRITE, .addr(lane_register(2, LANE_CTRL)), .data(1));
    put_op(OP_GO, .arg(8'd0), .data(2));
    put_op(OP_GO, .arg(8'd1), .data(2));
    put_op(OP_GO, .arg(8'd2), .data(3));
    put_op(OP_WAIT_EVENTS, .data(3));
    put_op(OP_END, .mask(32'hF));
  endtask

  initial begin
    string folder;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "mbist_behind")
      put_mbist_behind();
    else begin
      folder = {"tests/cases/", test_name, "/"};
      for (int lane = 0; lane < 4; lane++)
        $readmemh($sformatf("%slink%0d.hex", folder, lane), link_memory, lane * LINK_DEPTH);
      $readmemh({folder, "daq.hex"}, daq_memory);
      $readmemh({folder, "events.hex"}, event_memory);
      $readmemh({folder, "script.hex"}, script_memory);
    end
    $display("case %s", test_name);
  end

  // errors and the end of the run
  int errors = 0;
  int cycle = 0;
  int op_pointer = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d, script step %0d)", message, cycle, op_pointer);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endtask

  task automatic stop(input string message);
    $display("BENCH FAIL: %s (cycle %0d, script step %0d)", message, cycle, op_pointer);
    $finish;
  endtask

  // stuck-bit faults named by the plusargs, mapped onto TOP_BIST_FAIL
  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit name_matches(string name, string pattern);
    int start = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == "-") begin
        if (i > start && !contains(name, pattern.substr(start, i - 1)))
          return 1'b0;
        start = i + 1;
      end
    end
    return pattern.len() > 0;
  endfunction

  // The bench knows each memory by its lane and macro only, so a pattern selects both buffers of a lane.
  function automatic logic [13:0] fault_bits(string pattern);
    logic [13:0] bits = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (name_matches($sformatf("RM_IHPSG13_1P_256x48_c2_bm_bist u_lane%0d", lane), pattern))
        bits[3 * lane +: 2] = 2'b11;
      if (name_matches($sformatf("RM_IHPSG13_1P_64x64_c2_bm_bist u_lane%0d", lane), pattern))
        bits[3 * lane + 2] = 1'b1;
    end
    if (name_matches("RM_IHPSG13_1P_256x64_c2_bm_bist", pattern))
      bits[13:12] = 2'b11;
    return bits;
  endfunction

  logic [13:0] stuck_bits = '0;

  initial begin
    string pattern;
    if ($value$plusargs("stuck_mem=%s", pattern))
      stuck_bits |= fault_bits(pattern);
    if ($value$plusargs("stuck_mem2=%s", pattern))
      stuck_bits |= fault_bits(pattern);
    if ($value$plusargs("stuck_mem3=%s", pattern))
      stuck_bits |= fault_bits(pattern);
  end

  // outputs as seen in the cycle before the coming rising edge
  logic [3:0] seen_link_ready;
  logic [63:0] seen_daq_data;
  logic seen_daq_valid;
  logic seen_daq_last;
  logic seen_reg_ack;
  logic [31:0] seen_reg_rdata;
  logic seen_mbist_done;
  logic seen_mbist_fail;

  // link drivers
  int link_pointer [4];
  int link_words [4];
  int link_go [4];
  int link_percent [4];
  int link_events [4];
  int link_released [4];
  int link_gap [4];
  logic [3:0] link_gap_armed;
  logic [31:0] link_entry [4];

  // DAQ checker
  int daq_mode = DAQ_HIGH;
  int daq_percent = 100;
  int daq_pointer = 0;
  int frame_start = 0;
  int segment_events = 0;
  int total_words = 0;
  int total_events = 0;
  int event_index = 0;
  logic hold_pending = 1'b0;
  logic [64:0] hold_word;

  // register port
  logic reg_lazy = 1'b0;
  logic reg_pending = 1'b0;

  // MBIST monitor state (0 no run since reset, 1 running, 2 done)
  int mbist_state = 0;
  int mbist_start_cycle = 0;
  int mbist_first_length = 0;
  logic mbist_held_fail = 1'b0;
  logic mbist_cleared = 1'b0;
  int words_cycle = 0;

  // Figures of the workload. link_words_per_cycle is the words taken over the cycles in which a dense
  // word is offered and buffers_full is low, on the slowest lane. lane_samples_per_cycle is
  // SAMPLES_PER_CYCLE times the words taken over the cycles in which a word with exactly that many codes
  // is offered. daq_words_per_cycle is the words sent over the cycles in which daq_ready is high and
  // complete_event_held, in the DAQ-bound part of the run.
  logic print_figures = 1'b0;
  int dense_cycles [4];
  int dense_taken [4];
  int full_cycles [4];
  int full_taken [4];
  int daq_cycles = 0;
  int daq_taken = 0;
  int many_codes [4];
  int many_first [4];
  int many_last [4];

  // reset
  int reset_cycles = 0;
  logic judging = 1'b0;

  // script state
  logic [127:0] op;
  int op_phase = 0;
  int op_timer = 0;
  logic running = 1'b0;

  function automatic logic [7:0] op_code();
    return op[127:120];
  endfunction

  function automatic int op_lane();
    return int'(op[113:112]);
  endfunction

  function automatic logic [15:0] op_addr();
    return op[111:96];
  endfunction

  function automatic logic [31:0] op_aux();
    return op[95:64];
  endfunction

  function automatic logic [31:0] op_data();
    return op[63:32];
  endfunction

  function automatic logic [31:0] op_mask();
    return op[31:0];
  endfunction

  function automatic string describe(logic [63:0] word);
    case (word[63:60])
      4'h1: return $sformatf("event header %h (event %0d)", word, word[15:0]);
      4'h2: return $sformatf("lane header %h (lane %0d, flags %b)", word, word[57:56], word[55:52]);
      4'h3: return $sformatf("channel header %h (lane %0d, channel %0d)", word, word[57:56], word[52:48]);
      4'h4: return $sformatf("data %h", word);
      4'hF: return $sformatf("trailer %h (%0d words, event %0d)", word, word[47:32], word[15:0]);
      default: return $sformatf("word %h of no known type", word);
    endcase
  endfunction

  // Links pass control entries and present the next word. A RESUME entry waits for a reset.
  task automatic link_present(input int lane);
    logic [31:0] entry;
    forever begin
      entry = link_memory[lane * LINK_DEPTH + link_pointer[lane]];
      case (entry[31:28])
        LINK_PAUSE: begin
          if (link_go[lane] >= int'(entry[15:0]))
            link_pointer[lane]++;
          else
            break;
        end
        LINK_VALID: begin
          link_percent[lane] = int'(entry[7:0]);
          link_pointer[lane]++;
        end
        LINK_GAP: begin
          if (!link_gap_armed[lane]) begin
            link_gap_armed[lane] = 1'b1;
            link_gap[lane] = int'(entry[15:0]);
          end
          if (link_gap[lane] > 0) begin
            link_gap[lane]--;
            break;
          end
          link_gap_armed[lane] = 1'b0;
          link_pointer[lane]++;
        end
        default: break;
      endcase
    end
    link_entry[lane] = entry;
    if (entry[31:28] == LINK_WORD && (link_percent[lane] >= 100 || $urandom_range(99) < link_percent[lane])) begin
      link_valid[lane] = 1'b1;
      link_data[lane] = entry[15:0];
    end
    else begin
      link_valid[lane] = 1'b0;
      link_data[lane] = 16'($urandom);
    end
  endtask

  // after rst_n the front ends restart at the next RESUME entry
  task automatic link_restart(input int lane);
    logic [31:0] entry;
    link_gap_armed[lane] = 1'b0;
    forever begin
      entry = link_memory[lane * LINK_DEPTH + link_pointer[lane]];
      if (entry[31:28] == LINK_END)
        break;
      link_pointer[lane]++;
      if (entry[31:28] == LINK_WORD)
        link_words[lane]++;
      if (entry[31:28] == LINK_RESUME)
        break;
    end
  endtask

  function automatic logic at_pause(input int lane, input int number);
    logic [31:0] entry = link_memory[lane * LINK_DEPTH + link_pointer[lane]];
    return entry[31:28] == LINK_PAUSE && int'(entry[15:0]) == number && link_go[lane] < number;
  endfunction

  // Both buffers of a lane count as full while two events complete on its link have not yet left
  // on the DAQ port. The port shows a release late, so this leaves out more cycles than the lane
  // really waits, never fewer.
  function automatic logic buffers_full(input int lane);
    return link_events[lane] - link_released[lane] >= 2;
  endfunction

  // an event whose link words have all been taken is still to be sent
  function automatic logic complete_event_held();
    logic [79:0] entry = event_memory[event_index];
    if (entry == '1 || !entry[64])
      return 1'b0;
    for (int lane = 0; lane < 4; lane++)
      if (link_words[lane] < int'(entry[16 * lane +: 16]))
        return 1'b0;
    return 1'b1;
  endfunction

  // DAQ words against the model
  task automatic daq_check(input logic [63:0] word, input logic last);
    logic [79:0] entry = daq_memory[daq_pointer];
    total_words++;
    if (entry[79:76] != DAQ_WORD) begin
      fail($sformatf("DAQ sent %s after the last expected word of the segment", describe(word)));
      return;
    end
    if (word !== entry[63:0] || last !== entry[64])
      fail($sformatf("DAQ word %0d of event %0d: expected %s last %b, got %s last %b",
                     daq_pointer - frame_start, segment_events, describe(entry[63:0]), entry[64],
                     describe(word), last));
    for (int lane = 0; lane < 4; lane++)
      if (entry[72 + lane])
        link_released[lane]++;
    daq_pointer++;
    if (entry[64]) begin
      segment_events++;
      total_events++;
      event_index++;
      frame_start = daq_pointer;
    end
  endtask

  task automatic daq_cut(input int minimum);
    if (segment_events < minimum)
      fail($sformatf("reset came after %0d events of the segment, the case waited for %0d",
                     segment_events, minimum));
    if (daq_pointer != frame_start)
      $display("reset cuts event %0d of the segment after %0d DAQ words", segment_events, daq_pointer - frame_start);
    daq_pointer = frame_start;
    while (daq_memory[daq_pointer][79:76] == DAQ_WORD)
      daq_pointer++;
    if (daq_memory[daq_pointer][79:76] != DAQ_SEGMENT)
      stop("the case has no DAQ segment for this reset");
    daq_pointer++;
    frame_start = daq_pointer;
    segment_events = 0;
  endtask

  task automatic reset_assert(input int minimum);
    rst_n = 1'b0;
    reset_cycles = 0;
    hold_pending = 1'b0;
    mbist_state = 0;
    daq_cut(minimum);
    for (int lane = 0; lane < 4; lane++)
      link_restart(lane);
  endtask

  // register requests
  task automatic request_start();
    logic write = op_code() == OP_WRITE || op_code() == OP_CUT;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = op_addr();
    reg_wdata = write ? op_data() : 32'($urandom);
    reg_pending = 1'b1;
    op_phase = 1;
    op_timer = 0;
  endtask

  function automatic logic [31:0] read_expected();
    case (op[119:112])
      8'd1: return 32'(stuck_bits);
      8'd2: return {21'd0, stuck_bits != 0, 1'b1, 9'd0};
      default: return op_data();
    endcase
  endfunction

  task automatic next_op();
    op_pointer++;
    op = script_memory[op_pointer];
    op_phase = 0;
    op_timer = 0;
  endtask

  task automatic timeout(input string what);
    op_timer++;
    if (op_timer > WAIT_LIMIT)
      stop($sformatf("timed out waiting for %s", what));
  endtask

  // A lane resolves up to SAMPLES_PER_CYCLE samples a cycle, also from words that hold more codes than
  // that. Channel headers take a cycle of their own, so three quarters of the rate is asked for.
  task automatic check_many_codes();
    for (int lane = 0; lane < 4; lane++) begin
      real rate;
      if (many_codes[lane] == 0)
        continue;
      rate = real'(many_codes[lane]) / real'(many_last[lane] - many_first[lane] + 1);
      $display("lane %0d: %0d samples in %0d cycles from words with %0d codes", lane, many_codes[lane],
               many_last[lane] - many_first[lane] + 1, 2 * SAMPLES_PER_CYCLE);
      if (rate < 0.75 * SAMPLES_PER_CYCLE)
        fail($sformatf("lane %0d resolved %0.2f samples a cycle from words with many codes", lane, rate));
    end
  endtask

  task automatic print_results();
    real worst;
    real value;
    $display("checked %0d DAQ words in %0d events", total_words, total_events);
    if (!print_figures)
      return;
    worst = 1.0e9;
    for (int lane = 0; lane < 4; lane++) begin
      value = dense_cycles[lane] > 0 ? real'(dense_taken[lane]) / real'(dense_cycles[lane]) : 0.0;
      $display("lane %0d: %0d link words in %0d dense cycles with a free buffer", lane, dense_taken[lane],
               dense_cycles[lane]);
      if (value < worst)
        worst = value;
    end
    $display("FIGURE link_words_per_cycle %0.4f", worst);
    worst = 1.0e9;
    for (int lane = 0; lane < 4; lane++) begin
      if (full_cycles[lane] < 64)
        continue;
      value = real'(SAMPLES_PER_CYCLE * full_taken[lane]) / real'(full_cycles[lane]);
      $display("lane %0d: %0d samples in %0d cycles of words with %0d codes each", lane,
               SAMPLES_PER_CYCLE * full_taken[lane], full_cycles[lane], SAMPLES_PER_CYCLE);
      if (value < worst)
        worst = value;
    end
    $display("FIGURE lane_samples_per_cycle %0.4f", worst);
    $display("DAQ: %0d words in %0d ready cycles with a complete event held", daq_taken, daq_cycles);
    $display("FIGURE daq_words_per_cycle %0.4f", daq_cycles > 0 ? real'(daq_taken) / real'(daq_cycles) : 0.0);
  endtask

  // One script step a cycle. again is set when the next operation may start in the same cycle.
  task automatic step(output logic again);
    again = 1'b0;
    case (op_code())
      OP_CONFIG: begin
        if (int'(op_aux()) != SAMPLES_PER_CYCLE)
          stop($sformatf("case made for SAMPLES_PER_CYCLE %0d, zsd_pkg has %0d: run model/gen_cases.py",
                         op_aux(), SAMPLES_PER_CYCLE));
        print_figures = op_data()[0];
        next_op();
        again = 1'b1;
      end

      OP_WRITE, OP_READ, OP_POLL: begin
        if (op_phase == 0)
          request_start();
        else if (op_phase == 1) begin
          if (seen_reg_ack) begin
            if (op_code() == OP_READ && (seen_reg_rdata & op_mask()) !== (read_expected() & op_mask()))
              fail($sformatf("register %h read %h, expected %h under mask %h", op_addr(), seen_reg_rdata,
                             read_expected() & op_mask(), op_mask()));
            if (op_code() == OP_POLL && (seen_reg_rdata & op_mask()) !== op_data()) begin
              op_timer++;
              if (op_timer > 2000)
                stop($sformatf("register %h never read %h under mask %h (last %h)", op_addr(), op_data(),
                               op_mask(), seen_reg_rdata));
              op_phase = reg_lazy ? 3 : 4;
              if (!reg_lazy)
                reg_req = 1'b0;
            end
            else if (reg_lazy)
              op_phase = 2;
            else begin
              reg_req = 1'b0;
              next_op();
            end
          end
          else
            timeout($sformatf("reg_ack at %h", op_addr()));
        end
        else if (op_phase == 2) begin
          reg_req = 1'b0;
          next_op();
        end
        else if (op_phase == 3) begin
          reg_req = 1'b0;
          op_phase = 4;
        end
        else begin
          reg_req = 1'b1;
          reg_pending = 1'b1;
          op_phase = 1;
        end
      end

      OP_WAIT: begin
        if (op_timer >= int'(op_data()))
          next_op();
        else
          op_timer++;
      end

      OP_WAIT_EVENTS: begin
        if (segment_events >= int'(op_data()))
          next_op();
        else
          timeout($sformatf("event %0d of the segment on DAQ (%0d so far)", op_data(), segment_events));
      end

      OP_GO: begin
        link_go[op_lane()] = int'(op_data());
        next_op();
        again = 1'b1;
      end

      OP_WAIT_PAUSE: begin
        if (at_pause(op_lane(), int'(op_data())))
          next_op();
        else
          timeout($sformatf("link %0d to take every word before pause %0d", op_lane(), op_data()));
      end

      OP_WAIT_WORDS: begin
        if (link_words[op_lane()] >= int'(op_data())) begin
          words_cycle = cycle;
          next_op();
        end
        else
          timeout($sformatf("link %0d to take %0d words", op_lane(), op_data()));
      end

      OP_DAQ_MODE: begin
        daq_mode = int'(op[119:112]);
        daq_percent = int'(op_data());
        next_op();
        again = 1'b1;
      end

      OP_REG_STYLE: begin
        reg_lazy = op[112];
        next_op();
        again = 1'b1;
      end

      OP_MARK: begin
        $display("case step %0d: part %0d at cycle %0d", op_pointer, op_data(), cycle);
        next_op();
        again = 1'b1;
      end

      OP_QUIET: begin
        if (seen_daq_valid)
          fail("DAQ word while the case expects none");
        if (op_timer >= int'(op_data()))
          next_op();
        else
          op_timer++;
      end

      OP_MBIST: begin
        if (op_phase == 0) begin
          mbist_start = 1'b1;
          mbist_start_cycle = cycle;
          mbist_state = 1;
          mbist_cleared = 1'b0;
          op_phase = 1;
        end
        else begin
          mbist_start = 1'b0;
          next_op();
        end
      end

      OP_WAIT_MBIST: begin
        if (op_aux()[1] && cycle == mbist_start_cycle + 1000)
          mbist_start = 1'b1;
        else
          mbist_start = 1'b0;
        if (mbist_state == 2) begin
          int length = cycle - mbist_start_cycle;
          logic expect_fail = op_data()[1] ? stuck_bits != 0 : op_data()[0];
          $display("MBIST run of %0d cycles, mbist_fail %b", length, mbist_held_fail);
          if (mbist_held_fail !== expect_fail)
            fail($sformatf("mbist_fail %b, expected %b", mbist_held_fail, expect_fail));
          if (op_aux()[0])
            $display("FIGURE mbist_cycles %0d", length);
          if (op_aux()[2] && length != mbist_first_length)
            fail($sformatf("MBIST run with a second start took %0d cycles, the first run %0d", length,
                           mbist_first_length));
          if (mbist_first_length == 0)
            mbist_first_length = length;

          // The lane behind the stop event stops only once it has the word waited for.
          if (op_aux()[3] && cycle - words_cycle < MBIST_SETTLE_CYCLES + MARCH_OPERATIONS)
            fail($sformatf("mbist_done %0d cycles after the word waited for: the run started before every lane stopped",
                           cycle - words_cycle));
          mbist_start = 1'b0;
          next_op();
        end
        else
          timeout("mbist_done");
      end

      OP_RESET: begin
        if (op_phase == 0) begin
          reset_assert(int'(op_data()));
          op_phase = 1;
        end
        else begin
          int hold = int'(op_aux());
          if (op[112] && reset_cycles == hold - 2) begin
            op = script_memory[op_pointer + 1];
            request_start();
            op = script_memory[op_pointer];
            op_phase = 1;
          end
          if (reset_cycles >= hold) begin
            rst_n = 1'b1;
            if (op[112]) begin
              next_op();
              op_phase = 1;
            end
            else if (op[113]) begin
              next_op();
              again = 1'b1;
            end
            else
              next_op();
          end
        end
      end

      // a register write cut by rst_n after the given number of cycles
      OP_CUT: begin
        if (op_phase == 0)
          request_start();
        else if (op_phase == 1) begin
          if (seen_reg_ack)
            reg_req = 1'b0;
          if (op_timer >= int'(op_aux())) begin
            reg_req = 1'b0;
            reg_pending = 1'b0;
            reset_assert(int'(op_mask()));
            op_phase = 2;
          end
          else
            op_timer++;
        end
        else if (reset_cycles >= int'(op[119:112])) begin
          rst_n = 1'b1;
          next_op();
        end
      end

      OP_END: begin
        if (op_phase == 0) begin
          if (daq_memory[daq_pointer][79:76] == DAQ_END) begin
            op_phase = 1;
            op_timer = 0;
          end
          else
            timeout($sformatf("DAQ word %0d of event %0d of the segment", daq_pointer - frame_start,
                              segment_events));
        end
        else if (op_timer < 300)
          op_timer++;
        else begin
          for (int lane = 0; lane < 4; lane++)
            if (op_mask()[lane] && link_entry[lane][31:28] != LINK_END)
              fail($sformatf("link %0d did not take all its words (entry %0d)", lane, link_pointer[lane]));
          check_many_codes();
          print_results();
          if (errors == 0)
            $display("BENCH PASS");
          else
            $display("BENCH FAIL: %0d errors", errors);
          $finish;
        end
      end

      default: stop($sformatf("unknown script operation %h", op_code()));
    endcase
  endtask

  // Everything happens at the falling edge, between the DUT's rising edges.
  initial begin
    link_valid = '0;
    daq_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    mbist_start = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      link_data[lane] = '0;
      link_pointer[lane] = 0;
      link_words[lane] = 0;
      link_go[lane] = 0;
      link_percent[lane] = 100;
      link_events[lane] = 0;
      link_released[lane] = 0;
      dense_cycles[lane] = 0;
      dense_taken[lane] = 0;
      full_cycles[lane] = 0;
      full_taken[lane] = 0;
      many_codes[lane] = 0;
      many_first[lane] = -1;
      many_last[lane] = 0;
      link_gap[lane] = 0;
    end
    link_gap_armed = '0;
  end

  always @(negedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES)
      stop("watchdog");

    seen_link_ready = link_ready;
    seen_daq_data = daq_data;
    seen_daq_valid = daq_valid;
    seen_daq_last = daq_last;
    seen_reg_ack = reg_ack;
    seen_reg_rdata = reg_rdata;
    seen_mbist_done = mbist_done;
    seen_mbist_fail = mbist_fail;

    // no transfer and status outputs at their reset values while in reset
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles >= 3) begin
        judging = 1'b1;
        if (seen_link_ready != 0 || seen_daq_valid || seen_reg_ack || seen_mbist_done || seen_mbist_fail)
          fail($sformatf("in reset: link_ready %b daq_valid %b reg_ack %b mbist_done %b mbist_fail %b",
                         seen_link_ready, seen_daq_valid, seen_reg_ack, seen_mbist_done, seen_mbist_fail));
      end
    end
    else if (judging) begin
      if (hold_pending && (!seen_daq_valid || seen_daq_data !== hold_word[63:0] || seen_daq_last !== hold_word[64]))
        fail("daq_valid word changed or fell before daq_ready");
      if (seen_reg_ack && !reg_pending)
        fail("reg_ack with no new request: a request was served twice or acknowledged for more than a cycle");
      if (seen_reg_ack)
        reg_pending = 1'b0;

      // mbist_done and mbist_fail are levels between runs
      case (mbist_state)
        0: if (seen_mbist_done || seen_mbist_fail)
             fail("mbist_done or mbist_fail high with no run since reset");
        1: begin
          if (!seen_mbist_done)
            mbist_cleared = 1'b1;
          else if (mbist_cleared) begin
            mbist_state = 2;
            mbist_held_fail = seen_mbist_fail;
          end
          else if (cycle - mbist_start_cycle > 8)
            fail("mbist_done not cleared by a start");
        end
        default: if (!seen_mbist_done || seen_mbist_fail !== mbist_held_fail)
          fail("mbist_done or mbist_fail changed between runs");
      endcase
    end

    // power-up reset ends and the script starts in the same cycle
    if (cycle == POWER_UP_CYCLES) begin
      rst_n = 1'b1;
      running = 1'b1;
      op = script_memory[0];
    end
    if (running) begin
      logic again;
      do
        step(again);
      while (again);
    end

    // drive the links and the DAQ side for the coming edge
    for (int lane = 0; lane < 4; lane++)
      link_present(lane);
    case (daq_mode)
      DAQ_HIGH: daq_ready = 1'b1;
      DAQ_TOGGLE: daq_ready = !daq_ready;
      DAQ_RANDOM: daq_ready = $urandom_range(99) < daq_percent;
      default: daq_ready = 1'b0;
    endcase

    // transfers at the coming edge
    hold_pending = 1'b0;
    if (rst_n && judging) begin
      if (daq_ready && complete_event_held()) begin
        daq_cycles++;
        if (seen_daq_valid)
          daq_taken++;
      end
      for (int lane = 0; lane < 4; lane++) begin
        logic taken;
        taken = link_valid[lane] && seen_link_ready[lane];
        if (link_entry[lane][31:28] == LINK_WORD) begin
          if (link_valid[lane] && link_entry[lane][TAG_DENSE] && !buffers_full(lane)) begin
            dense_cycles[lane]++;
            if (taken)
              dense_taken[lane]++;
          end
          if (link_valid[lane] && link_entry[lane][TAG_FULL] && !buffers_full(lane)) begin
            full_cycles[lane]++;
            if (taken)
              full_taken[lane]++;
          end
        end
        if (taken && link_entry[lane][TAG_MANY]) begin
          if (many_first[lane] < 0)
            many_first[lane] = cycle;
          many_last[lane] = cycle;
          many_codes[lane] += int'(link_entry[lane][20:16]);
        end
        if (taken) begin
          if (link_entry[lane][TAG_EVENT_END])
            link_events[lane]++;
          link_pointer[lane]++;
          link_words[lane]++;
        end
      end
      if (seen_daq_valid && daq_ready)
        daq_check(seen_daq_data, seen_daq_last);
      if (seen_daq_valid && !daq_ready) begin
        hold_pending = 1'b1;
        hold_word = {seen_daq_last, seen_daq_data};
      end
    end
  end

endmodule
