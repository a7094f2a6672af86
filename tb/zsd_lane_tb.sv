// Self-checking bench of the lane partition alone, run from the cases that model/gen_lane_cases.py writes
module zsd_lane_tb;
  import zsd_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINK_DEPTH = 16384;
  localparam int FRAGMENT_DEPTH = 16384;
  localparam int SCRIPT_DEPTH = 2048;
  localparam int POWER_UP_CYCLES = 8;
  localparam int WAIT_LIMIT = 30000;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int MAX_ERRORS = 10;

  // A request driven before edge 0 is taken at edge 1 and its answer is seen before edge 4, three
  // falling edges on. cfg_ack may come up to four cycles after cfg_req.
  localparam int READ_LATENCY = 3;
  localparam int CFG_LATENCY = 4;
  localparam int RELEASE_ROUND_TRIP = 4;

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

  // expected fragment entries
  localparam logic [3:0] FRAGMENT_HEADER = 4'h1;
  localparam logic [3:0] FRAGMENT_DIRECTORY = 4'h2;
  localparam logic [3:0] FRAGMENT_DATA = 4'h3;
  localparam logic [3:0] FRAGMENT_SEGMENT = 4'h4;
  localparam logic [3:0] FRAGMENT_END = 4'hF;

  // script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_CONFIG = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_POLL = 8'h04;
  localparam logic [7:0] OP_WAIT = 8'h05;
  localparam logic [7:0] OP_WAIT_BUILT = 8'h06;
  localparam logic [7:0] OP_GO = 8'h07;
  localparam logic [7:0] OP_WAIT_PAUSE = 8'h08;
  localparam logic [7:0] OP_BUILDER = 8'h09;
  localparam logic [7:0] OP_STOP = 8'h0A;
  localparam logic [7:0] OP_STOPPED = 8'h0B;
  localparam logic [7:0] OP_PORTS = 8'h0C;
  localparam logic [7:0] OP_TAKEN = 8'h0D;
  localparam logic [7:0] OP_RESET = 8'h0E;
  localparam logic [7:0] OP_MARCH = 8'h0F;
  localparam logic [7:0] OP_BIST_CLEAR = 8'h10;
  localparam logic [7:0] OP_MARK = 8'h11;

  localparam int BUILDER_HOLD = 0;
  localparam int BUILDER_STRICT = 1;
  localparam int RESET_DURING_READ = 0;
  localparam int RESET_READ_BACK = 1;
  localparam int RESET_REQUEST_AFTER = 2;
  localparam int MARCH_FULL = 0;
  localparam int EXPECT_FROM_PLUSARGS = 0;
  localparam int EXPECT_FROM_WRITES = 1;
  localparam int END_MISSES = 0;

  // builder states
  localparam int BUILD_IDLE = 0;
  localparam int BUILD_READ = 1;
  localparam int BUILD_RELEASE = 2;
  localparam int BUILD_WAIT = 3;

  // march steps
  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_ACCESS = 3'd1;
  localparam logic [2:0] STEP_ENABLE = 3'd2;
  localparam logic [2:0] STEP_DISABLE = 3'd3;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] link_data = '0;
  logic        link_valid = 1'b0;
  logic        link_ready;
  logic [1:0]  eb_full;
  logic        eb_older;
  logic [31:0] eb_event;
  logic [11:0] eb_blocks;
  logic [63:0] eb_mask;
  logic [1:0]  eb_error;
  logic        eb_active;
  logic [15:0] eb_parsed_event;
  logic        eb_parsed_valid;
  logic [1:0]  eb_release = '0;
  logic        eb_dir_req = 1'b0;
  logic        eb_dir_buf = 1'b0;
  logic [4:0]  eb_dir_channel = '0;
  logic        eb_dir_rvalid;
  logic [31:0] eb_dir_rdata;
  logic        eb_buf_req = 1'b0;
  logic        eb_buf_sel = 1'b0;
  logic [7:0]  eb_buf_addr = '0;
  logic [47:0] eb_buf_rdata;
  logic        bist_stop = 1'b0;
  logic [15:0] bist_stop_event = '0;
  logic        bist_stopped;
  logic        bist_en = 1'b0;
  logic        bist_req = 1'b0;
  logic        bist_group = 1'b0;
  logic        bist_we = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        bist_cmp = 1'b0;
  logic        bist_clear = 1'b0;
  logic [2:0]  bist_fail;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [12:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [3:0]  scan_out;

  zsd_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .link_data       (link_data),
    .link_valid      (link_valid),
    .link_ready      (link_ready),
    .eb_full         (eb_full),
    .eb_older        (eb_older),
    .eb_event        (eb_event),
    .eb_blocks       (eb_blocks),
    .eb_mask         (eb_mask),
    .eb_error        (eb_error),
    .eb_active       (eb_active),
    .eb_parsed_event (eb_parsed_event),
    .eb_parsed_valid (eb_parsed_valid),
    .eb_release      (eb_release),
    .eb_dir_req      (eb_dir_req),
    .eb_dir_buf      (eb_dir_buf),
    .eb_dir_channel  (eb_dir_channel),
    .eb_dir_rvalid   (eb_dir_rvalid),
    .eb_dir_rdata    (eb_dir_rdata),
    .eb_buf_req      (eb_buf_req),
    .eb_buf_sel      (eb_buf_sel),
    .eb_buf_addr     (eb_buf_addr),
    .eb_buf_rdata    (eb_buf_rdata),
    .bist_stop       (bist_stop),
    .bist_stop_event (bist_stop_event),
    .bist_stopped    (bist_stopped),
    .bist_en         (bist_en),
    .bist_req        (bist_req),
    .bist_group      (bist_group),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata)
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
  string test_name = "decode";
  logic [31:0] link_memory [LINK_DEPTH];
  logic [63:0] fragment_memory [FRAGMENT_DEPTH];
  logic [127:0] script_memory [SCRIPT_DEPTH];

  initial begin
    string folder;
    void'($value$plusargs("test=%s", test_name));
    folder = {"tests/cases/lane/", test_name, "/"};
    $readmemh({folder, "link.hex"}, link_memory);
    $readmemh({folder, "fragments.hex"}, fragment_memory);
    $readmemh({folder, "script.hex"}, script_memory);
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

  // Stuck data bits named by the plusargs, as the macro models apply them. The lane's two buffers
  // share one macro name, so a pattern names both.
  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  logic [2:0] stuck_fail = '0;

  initial begin
    string pattern;
    string names [3] = '{"stuck_mem=%s", "stuck_mem2=%s", "stuck_mem3=%s"};
    foreach (names[i]) begin
      if ($value$plusargs(names[i], pattern)) begin
        if (contains(pattern, "256x48"))
          stuck_fail[1:0] = 2'b11;
        if (contains(pattern, "64x64"))
          stuck_fail[2] = 1'b1;
      end
    end
  end

  // The bench draws its gaps from its own generator, so that a run repeats whatever the simulator's seed.
  logic [31:0] lfsr = 32'h1F2E_3D4C;

  function automatic int draw_percent();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return int'(lfsr[15:0] % 100);
  endfunction

  // outputs as seen in the cycle before the coming rising edge
  logic        seen_link_ready;
  logic [1:0]  seen_full;
  logic        seen_older;
  logic [31:0] seen_event;
  logic [11:0] seen_blocks;
  logic [63:0] seen_mask;
  logic [1:0]  seen_error;
  logic        seen_active;
  logic [15:0] seen_parsed_event;
  logic        seen_parsed_valid;
  logic        seen_dir_rvalid;
  logic [31:0] seen_dir_rdata;
  logic [47:0] seen_buf_rdata;
  logic        seen_stopped;
  logic [2:0]  seen_fail;
  logic        seen_cfg_ack;
  logic [31:0] seen_cfg_rdata;

  task automatic sample_outputs();
    seen_link_ready = link_ready;
    seen_full = eb_full;
    seen_older = eb_older;
    seen_event = eb_event;
    seen_blocks = eb_blocks;
    seen_mask = eb_mask;
    seen_error = eb_error;
    seen_active = eb_active;
    seen_parsed_event = eb_parsed_event;
    seen_parsed_valid = eb_parsed_valid;
    seen_dir_rvalid = eb_dir_rvalid;
    seen_dir_rdata = eb_dir_rdata;
    seen_buf_rdata = eb_buf_rdata;
    seen_stopped = bist_stopped;
    seen_fail = bist_fail;
    seen_cfg_ack = cfg_ack;
    seen_cfg_rdata = cfg_rdata;
  endtask

  // Every output that a register drives is zero while the lane is in reset.
  task automatic check_reset_values(input string when);
    if (link_ready !== 1'b0 || eb_full !== '0 || eb_older !== 1'b0 || eb_event !== '0 || eb_blocks !== '0
        || eb_mask !== '0 || eb_error !== '0 || eb_active !== 1'b0 || eb_parsed_event !== '0
        || eb_parsed_valid !== 1'b0 || eb_dir_rvalid !== 1'b0 || eb_dir_rdata !== '0 || eb_buf_rdata !== '0
        || bist_stopped !== 1'b0 || bist_fail !== '0 || cfg_ack !== 1'b0 || cfg_rdata !== '0)
      fail({$sformatf("%s: link_ready %b eb_full %b eb_older %b eb_event %h eb_blocks %h eb_mask %h ",
                      when, link_ready, eb_full, eb_older, eb_event, eb_blocks, eb_mask),
            $sformatf("eb_error %b eb_active %b eb_parsed_event %h eb_parsed_valid %b eb_dir_rvalid %b ",
                      eb_error, eb_active, eb_parsed_event, eb_parsed_valid, eb_dir_rvalid),
            $sformatf("eb_dir_rdata %h eb_buf_rdata %h bist_stopped %b bist_fail %b cfg_ack %b cfg_rdata %h",
                      eb_dir_rdata, eb_buf_rdata, bist_stopped, bist_fail, cfg_ack, cfg_rdata)});
  endtask

  // reset state
  int reset_cycles = 0;
  logic judging = 1'b0;
  logic first_after = 1'b0;

  // link driver
  int link_pointer = 0;
  int link_go = 0;
  int link_percent = 100;
  int link_gap = 0;
  logic link_gap_armed = 1'b0;
  logic [31:0] link_entry = '0;
  int link_taken = 0;
  int link_events = 0;

  // builder
  typedef struct packed {
    logic        valid;
    logic        strict;
    logic [7:0]  address;
    logic [47:0] data;
  } read_t;

  read_t dir_pipe [READ_LATENCY] = '{default: '0};
  read_t buf_pipe [READ_LATENCY] = '{default: '0};
  read_t dir_list [$];
  read_t buf_list [$];
  logic dir_returned = 1'b0;

  int fragment_pointer = 0;
  int segment_built = 0;
  int total_built = 0;
  int misses = 0;
  logic builder_hold = 1'b0;
  logic builder_strict = 1'b0;
  int builder_percent = 100;
  int release_delay = 0;
  int build_state = BUILD_IDLE;
  int build_timer = 0;
  logic build_buffer = 1'b0;
  logic [63:0] build_header = '0;
  int released = 0;

  // Read-back after a reset: one directory entry and one data word of the fragment being read,
  // forgotten once its buffer is released and may be written again.
  read_t remembered_dir = '0;
  read_t remembered_buf = '0;

  // what the scatter has written since the last full march, for a read of zeros
  logic march_known = 1'b0;
  logic [1:0] buffer_written = '0;
  logic directory_written = 1'b0;

  // register port
  logic cfg_outstanding = 1'b0;
  int cfg_request_cycle = 0;
  logic cfg_answered = 1'b0;
  logic [31:0] cfg_answer = '0;

  // MBIST
  logic [2:0] fail_expected = '0;
  logic march_running = 1'b0;
  logic [15:0] march_plan [$];

  // figures
  logic print_figures = 1'b0;
  int dense_cycles = 0;
  int dense_taken = 0;
  int full_cycles = 0;
  int full_taken = 0;

  // script state
  logic [127:0] op = '0;
  int op_phase = 0;
  int op_timer = 0;

  function automatic logic [7:0] op_code();
    return op[127:120];
  endfunction

  function automatic logic [7:0] op_arg();
    return op[119:112];
  endfunction

  function automatic logic [7:0] op_addr();
    return op[103:96];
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

  // Link
  // The link passes control entries and presents the next word. A RESUME entry waits for a reset.
  task automatic link_present();
    logic [31:0] entry;
    forever begin
      entry = link_memory[link_pointer];
      case (entry[31:28])
        LINK_PAUSE: begin
          if (link_go >= int'(entry[15:0]))
            link_pointer++;
          else
            break;
        end
        LINK_VALID: begin
          link_percent = int'(entry[7:0]);
          link_pointer++;
        end
        LINK_GAP: begin
          if (!link_gap_armed) begin
            link_gap_armed = 1'b1;
            link_gap = int'(entry[15:0]);
          end
          if (link_gap > 0) begin
            link_gap--;
            break;
          end
          link_gap_armed = 1'b0;
          link_pointer++;
        end
        default: break;
      endcase
    end
    link_entry = entry;
    if (entry[31:28] == LINK_WORD && (link_percent >= 100 || draw_percent() < link_percent)) begin
      link_valid = 1'b1;
      link_data = entry[15:0];
    end
    else begin
      link_valid = 1'b0;
      link_data = 16'($urandom);
    end
  endtask

  task automatic link_restart();
    logic [31:0] entry;
    link_gap_armed = 1'b0;
    forever begin
      entry = link_memory[link_pointer];
      if (entry[31:28] == LINK_END)
        break;
      link_pointer++;
      if (entry[31:28] == LINK_RESUME)
        break;
    end
  endtask

  function automatic logic at_pause(input int number);
    logic [31:0] entry = link_memory[link_pointer];
    return entry[31:28] == LINK_PAUSE && int'(entry[15:0]) == number && link_go < number;
  endfunction

  function automatic logic link_finished();
    logic [31:0] entry = link_memory[link_pointer];
    if (entry[31:28] == LINK_PAUSE && link_go < int'(entry[15:0]))
      entry = link_memory[link_pointer + 1];
    return entry[31:28] == LINK_END;
  endfunction

  // Builder
  function automatic string describe_fragment(input logic [63:0] header);
    return $sformatf("event %0d, %0d blocks declared, mask %h, error %b", header[47:32], header[53:48],
                     header[31:0], header[59]);
  endfunction

  task automatic skip_segment();
    while (fragment_memory[fragment_pointer][63:60] != FRAGMENT_SEGMENT
           && fragment_memory[fragment_pointer][63:60] != FRAGMENT_END)
      fragment_pointer++;
    if (fragment_memory[fragment_pointer][63:60] != FRAGMENT_SEGMENT)
      stop("the case has no fragment segment for this reset");
    fragment_pointer++;
  endtask

  // The fields of a full buffer hold until it is released.
  task automatic check_fields(input logic buffer, input string when);
    logic [63:0] header = build_header;
    if (!seen_full[buffer] || seen_event[16 * buffer +: 16] !== header[47:32]
        || seen_blocks[6 * buffer +: 6] !== header[53:48] || seen_mask[32 * buffer +: 32] !== header[31:0]
        || seen_error[buffer] !== header[59])
      fail($sformatf("%s buffer %0d: full %b, event %0d, blocks %0d, mask %h, error %b; expected %s",
                     when, buffer, seen_full[buffer], seen_event[16 * buffer +: 16],
                     seen_blocks[6 * buffer +: 6], seen_mask[32 * buffer +: 32], seen_error[buffer],
                     describe_fragment(header)));
  endtask

  task automatic build_start();
    logic [63:0] entry = fragment_memory[fragment_pointer];
    logic [31:0] channels = '0;
    if (entry[63:60] != FRAGMENT_HEADER) begin
      fail($sformatf("buffer %0d offered with %s, but the case expects no further fragment",
                     seen_older, describe_fragment({4'h1, seen_error[seen_older], 5'h0,
                     seen_blocks[6 * seen_older +: 6], seen_event[16 * seen_older +: 16],
                     seen_mask[32 * seen_older +: 32]})));
      build_state = BUILD_WAIT;
      build_timer = RELEASE_ROUND_TRIP;
      return;
    end
    if (!seen_full[seen_older])
      fail($sformatf("eb_older points at buffer %0d, which is not full (eb_full %b)", seen_older, seen_full));
    build_buffer = seen_older;
    build_header = entry;
    check_fields(build_buffer, "offered");
    fragment_pointer++;

    // directory entries and data words, in channel order
    while (fragment_memory[fragment_pointer][63:60] == FRAGMENT_DIRECTORY) begin
      logic [31:0] directory = fragment_memory[fragment_pointer][31:0];
      int words = (int'(directory[5:0]) + 3) / 4;
      channels[directory[15:11]] = 1'b1;
      dir_list.push_back('{1'b1, 1'b0, {3'd0, directory[15:11]}, {16'd0, directory}});
      fragment_pointer++;
      for (int k = 0; k < words; k++) begin
        if (fragment_memory[fragment_pointer][63:60] != FRAGMENT_DATA)
          stop("the case's data words do not match its directory entries");
        buf_list.push_back('{1'b1, 1'b1, {directory[15:11], 3'(k)}, fragment_memory[fragment_pointer][47:0]});
        fragment_pointer++;
      end
    end
    if (channels !== entry[31:0])
      stop("the case's directory entries do not match its mask");
    build_state = BUILD_READ;
  endtask

  task automatic builder_step();
    logic issue_dir;
    logic issue_buf;
    case (build_state)
      BUILD_IDLE: if (!builder_hold && seen_full != 2'b00)
        build_start();
      BUILD_READ: begin
        check_fields(build_buffer, "while read,");
        issue_dir = dir_list.size() > 0 && (builder_percent >= 100 || draw_percent() < builder_percent);
        issue_buf = buf_list.size() > 0 && (builder_percent >= 100 || draw_percent() < builder_percent);
        if (issue_dir) begin
          dir_pipe[0] = dir_list.pop_front();
          dir_pipe[0].strict = builder_strict;
          eb_dir_req = 1'b1;
          eb_dir_buf = build_buffer;
          eb_dir_channel = dir_pipe[0].address[4:0];
        end
        else begin
          eb_dir_channel = 5'($urandom);
          eb_dir_buf = 1'($urandom);
        end
        if (issue_buf) begin
          buf_pipe[0] = buf_list.pop_front();
          eb_buf_req = 1'b1;
          eb_buf_sel = build_buffer;
          eb_buf_addr = buf_pipe[0].address;
        end
        else begin
          eb_buf_addr = 8'($urandom);
          eb_buf_sel = 1'($urandom);
        end
        if (dir_list.size() == 0 && buf_list.size() == 0 && !dir_pipe[0].valid && !dir_pipe[1].valid
            && !dir_pipe[2].valid && !buf_pipe[0].valid && !buf_pipe[1].valid && !buf_pipe[2].valid) begin
          build_state = BUILD_RELEASE;
          build_timer = release_delay;
        end
      end
      BUILD_RELEASE: begin
        check_fields(build_buffer, "before its release,");
        if (build_timer > 0)
          build_timer--;
        else begin
          eb_release[build_buffer] = 1'b1;
          remembered_dir.valid = 1'b0;
          remembered_buf.valid = 1'b0;
          segment_built++;
          total_built++;
          released++;
          build_state = BUILD_WAIT;
          build_timer = RELEASE_ROUND_TRIP;
        end
      end
      default: begin
        if (build_timer > 1)
          build_timer--;
        else
          build_state = BUILD_IDLE;
      end
    endcase
  endtask

  // Read returns. A directory read may come back not valid when a scatter write took its cycle, and
  // the builder then issues it again, unless the case has said that nothing can be written.
  task automatic read_returns();
    read_t dir_read = dir_pipe[READ_LATENCY - 1];
    read_t buf_read = buf_pipe[READ_LATENCY - 1];
    for (int i = READ_LATENCY - 1; i > 0; i--) begin
      dir_pipe[i] = dir_pipe[i - 1];
      buf_pipe[i] = buf_pipe[i - 1];
    end
    dir_pipe[0] = '0;
    buf_pipe[0] = '0;
    dir_returned = 1'b0;

    if (dir_read.valid) begin
      if (seen_dir_rvalid) begin
        if (seen_dir_rdata !== dir_read.data[31:0])
          fail($sformatf("directory entry of channel %0d: eb_dir_rdata %h, expected %h", dir_read.address,
                         seen_dir_rdata, dir_read.data[31:0]));
        dir_returned = 1'b1;
        directory_written = 1'b1;
        remembered_dir = dir_read;
        remembered_dir.strict = 1'b1;
      end
      else begin
        misses++;
        if (dir_read.strict)
          fail($sformatf("directory read of channel %0d returned not valid with no scatter write possible",
                         dir_read.address));
        else
          dir_list.push_back(dir_read);
      end
    end
    else if (seen_dir_rvalid)
      fail("eb_dir_rvalid with no directory read four cycles before");

    if (buf_read.valid) begin
      if (seen_buf_rdata !== buf_read.data)
        fail($sformatf("buffer word %0d: eb_buf_rdata %h, expected %h", buf_read.address, seen_buf_rdata,
                       buf_read.data));
      if (buf_read.data != '0)
        buffer_written[build_buffer] = 1'b1;
      remembered_buf = buf_read;
    end
  endtask

  // Register port
  task automatic cfg_monitor();
    cfg_answered = 1'b0;
    if (seen_cfg_ack) begin
      if (!cfg_outstanding)
        fail("cfg_ack with no request: a request was answered twice or cfg_ack lasted more than a cycle");
      cfg_outstanding = 1'b0;
      cfg_answered = 1'b1;
      cfg_answer = seen_cfg_rdata;
    end
    else if (cfg_outstanding && cycle - cfg_request_cycle > CFG_LATENCY)
      stop($sformatf("no cfg_ack within %0d cycles of the request at %h", CFG_LATENCY, cfg_addr));
  endtask

  task automatic request_start(input logic write, input logic [7:0] address, input logic [31:0] data);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = write ? data[12:0] : 13'($urandom);
    cfg_outstanding = 1'b1;
    cfg_request_cycle = cycle;
    op_phase = 1;
    op_timer = 0;
  endtask

  // MBIST
  task automatic plan(input logic [2:0] kind, input logic group = 1'b0, input logic write = 1'b0,
                      input logic [7:0] address = '0, input logic data = 1'b0, input logic compare = 1'b0);
    march_plan.push_back({kind, group, write, data, compare, 1'b0, address});
  endtask

  // One march element over a group: an up or down sweep with a read of the background and a write of
  // its inverse at each address, or a read alone, or a write alone.
  task automatic plan_element(input logic group, input logic down, input int reads, input logic background,
                              input logic writes);
    int words = group ? 64 : 256;
    for (int k = 0; k < words; k++) begin
      logic [7:0] address = 8'(down ? words - 1 - k : k);
      if (reads)
        plan(STEP_ACCESS, group, 1'b0, address, background, 1'b1);
      if (writes)
        plan(STEP_ACCESS, group, 1'b1, address, reads ? !background : background, 1'b0);
    end
  endtask

  // The macros take no access in the cycles next to a change of A_BIST_EN.
  task automatic plan_march(input logic full);
    march_plan.delete();
    plan(STEP_ENABLE);
    repeat (2)
      plan(STEP_IDLE);
    for (int group = 0; group < 2; group++) begin
      if (full) begin
        plan_element(1'(group), 1'b0, 0, 1'b0, 1'b1);
        plan_element(1'(group), 1'b0, 1, 1'b0, 1'b1);
        plan_element(1'(group), 1'b0, 1, 1'b1, 1'b1);
        plan_element(1'(group), 1'b1, 1, 1'b0, 1'b1);
        plan_element(1'(group), 1'b1, 1, 1'b1, 1'b1);
      end
      plan_element(1'(group), 1'b0, 1, 1'b0, 1'b0);
    end
    repeat (4)
      plan(STEP_IDLE);
    plan(STEP_DISABLE);
    repeat (4)
      plan(STEP_IDLE);
  endtask

  task automatic march_step();
    logic [15:0] step = march_plan.pop_front();
    case (step[15:13])
      STEP_ENABLE: bist_en = 1'b1;
      STEP_DISABLE: bist_en = 1'b0;
      STEP_ACCESS: begin
        bist_req = 1'b1;
        bist_group = step[12];
        bist_we = step[11];
        bist_data = step[10];
        bist_cmp = step[9];
        bist_addr = step[7:0];
      end
      default: ;
    endcase
  endtask

  // Figures
  // link_words_per_cycle is the words taken over the cycles in which a dense word is offered and a
  // buffer is free. lane_samples_per_cycle is SAMPLES_PER_CYCLE times the words taken over the cycles in
  // which a word with exactly that many codes is offered and a buffer is free.
  task automatic print_results();
    real link_rate;
    real sample_rate;
    $display("checked %0d fragments, %0d directory reads returned not valid", total_built, misses);
    if (!print_figures)
      return;
    link_rate = dense_cycles > 0 ? real'(dense_taken) / real'(dense_cycles) : 0.0;
    sample_rate = full_cycles > 0 ? real'(SAMPLES_PER_CYCLE * full_taken) / real'(full_cycles) : 0.0;
    $display("%0d link words in %0d dense cycles with a free buffer", dense_taken, dense_cycles);
    $display("%0d samples in %0d cycles of words with %0d codes each", SAMPLES_PER_CYCLE * full_taken,
             full_cycles, SAMPLES_PER_CYCLE);
    $display("FIGURE link_words_per_cycle %0.4f", link_rate);
    $display("FIGURE lane_samples_per_cycle %0.4f", sample_rate);
    if (link_rate < 0.99)
      fail($sformatf("the lane took %0.4f link words a cycle, expected at least 0.99", link_rate));
    if (sample_rate < 0.99 * SAMPLES_PER_CYCLE)
      fail($sformatf("the lane resolved %0.4f samples a cycle, expected %0d", sample_rate, SAMPLES_PER_CYCLE));
  endtask

  // Script
  // One script step a cycle. again is set when the next operation may start in the same cycle.
  task automatic step(output logic again);
    again = 1'b0;
    case (op_code())
      OP_CONFIG: begin
        if (int'(op_aux()) != SAMPLES_PER_CYCLE)
          stop($sformatf("case made for SAMPLES_PER_CYCLE %0d, zsd_pkg has %0d: run model/gen_lane_cases.py",
                         op_aux(), SAMPLES_PER_CYCLE));
        print_figures = op_data()[0];
        next_op();
        again = 1'b1;
      end

      OP_WRITE, OP_READ, OP_POLL: begin
        if (op_phase == 0) begin
          if (!cfg_outstanding)
            request_start(op_code() == OP_WRITE, op_addr(), op_data());
        end
        else if (cfg_answered) begin
          if (op_code() == OP_READ && (cfg_answer & op_mask()) !== op_data())
            fail($sformatf("register %h read %h, expected %h under mask %h", op_addr(), cfg_answer, op_data(),
                           op_mask()));
          if (op_code() == OP_POLL && (cfg_answer & op_mask()) !== op_data()) begin
            op_timer++;
            if (op_timer > 2000)
              stop($sformatf("register %h never read %h under mask %h (last %h)", op_addr(), op_data(),
                             op_mask(), cfg_answer));
            op_phase = 0;
          end
          else
            next_op();
        end
      end

      OP_WAIT: begin
        if (op_timer >= int'(op_data()))
          next_op();
        else
          op_timer++;
      end

      OP_WAIT_BUILT: begin
        if (segment_built >= int'(op_data()))
          next_op();
        else
          timeout($sformatf("fragment %0d of the segment (%0d built)", op_data(), segment_built));
      end

      OP_GO: begin
        link_go = int'(op_data());
        next_op();
        again = 1'b1;
      end

      OP_WAIT_PAUSE: begin
        if (at_pause(int'(op_data())))
          next_op();
        else
          timeout($sformatf("the link to take every word before pause %0d", op_data()));
      end

      OP_BUILDER: begin
        builder_hold = op_arg()[BUILDER_HOLD];
        builder_strict = op_arg()[BUILDER_STRICT];
        builder_percent = int'(op_data());
        release_delay = int'(op_aux());
        next_op();
        again = 1'b1;
      end

      OP_STOP: begin
        bist_stop = op_arg()[0];
        bist_stop_event = op_data()[15:0];
        next_op();
      end

      OP_STOPPED: begin
        if (op_phase == 0) begin
          if (seen_stopped === op_arg()[0])
            op_phase = 1;
          else
            timeout($sformatf("bist_stopped %b", op_arg()[0]));
        end
        else if (seen_stopped !== op_arg()[0])
          fail($sformatf("bist_stopped %b %0d cycles after it reached %b", seen_stopped, op_timer, op_arg()[0]));
        else if (op_arg()[0] && seen_full != 2'b00)
          fail($sformatf("eb_full %b while the lane reports bist_stopped", seen_full));
        else if (op_timer >= int'(op_data()))
          next_op();
        else
          op_timer++;
      end

      OP_PORTS: begin
        logic [31:0] ports = {10'd0, seen_link_ready, seen_stopped, seen_full, seen_active, seen_parsed_valid,
                              seen_parsed_event};
        if ((ports & op_mask()) !== op_data())
          fail($sformatf("ports {link_ready, bist_stopped, eb_full, eb_active, eb_parsed_valid, eb_parsed_event} %h, expected %h under mask %h",
                         ports, op_data(), op_mask()));
        next_op();
      end

      // a stopped lane's queue is full, and nothing more is taken
      OP_TAKEN: begin
        if (op_phase == 0 && link_taken != int'(op_data()))
          fail($sformatf("the link gave %0d words since reset, expected %0d", link_taken, op_data()));
        op_phase = 1;
        if (seen_link_ready)
          fail($sformatf("link_ready high with %0d words taken, the queue should be full", link_taken));
        if (op_timer >= int'(op_aux()))
          next_op();
        else
          op_timer++;
      end

      OP_RESET: begin
        if (op_phase == 0) begin
          logic ready;
          if (op_arg()[RESET_DURING_READ])
            ready = build_state == BUILD_READ && dir_returned;
          else
            ready = build_state == BUILD_IDLE && fragment_memory[fragment_pointer][63:60] == FRAGMENT_SEGMENT;
          if (ready) begin
            reset_assert();
            op_phase = 1;
          end
          else
            timeout("the moment of the reset");
        end
        else if (op_phase == 1) begin
          if (reset_cycles >= int'(op_aux())) begin
            rst_n = 1'b1;
            first_after = 1'b1;
            op_phase = 2;
          end
        end
        else begin
          // first cycle after reset
          if (op_arg()[RESET_READ_BACK]) begin
            if (remembered_dir.valid) begin
              dir_pipe[0] = remembered_dir;
              eb_dir_req = 1'b1;
              eb_dir_buf = build_buffer;
              eb_dir_channel = remembered_dir.address[4:0];
            end
            if (remembered_buf.valid) begin
              buf_pipe[0] = remembered_buf;
              eb_buf_req = 1'b1;
              eb_buf_sel = build_buffer;
              eb_buf_addr = remembered_buf.address;
            end
            if (!remembered_dir.valid || !remembered_buf.valid)
              fail("the reset came before a directory entry and a data word were read");
          end
          if (op_arg()[RESET_REQUEST_AFTER]) begin
            op = {OP_READ, 8'd0, 8'd0, LANE_STATUS, 32'd0, 32'h0000_0002, 32'hFFFF_FFFF};
            op_phase = 0;
            again = 1'b1;
          end
          else
            next_op();
        end
      end

      OP_MARCH: begin
        if (op_phase == 0) begin
          plan_march(int'(op_arg()) == MARCH_FULL);
          march_running = 1'b1;
          op_phase = 1;
        end
        if (march_plan.size() > 0)
          march_step();
        else begin
          logic [2:0] fails = op_data()[2:0];
          if (op_aux()[EXPECT_FROM_PLUSARGS] && int'(op_arg()) == MARCH_FULL)
            fails = stuck_fail;
          if (op_aux()[EXPECT_FROM_WRITES]) begin
            if (!march_known)
              stop("a read of zeros with no full march since reset");
            fails = {directory_written, buffer_written[1], buffer_written[0]};
          end
          fail_expected = fail_expected | fails;
          if (seen_fail !== fail_expected)
            fail($sformatf("bist_fail %b after the march, expected %b", seen_fail, fail_expected));
          if (int'(op_arg()) == MARCH_FULL) begin
            march_known = 1'b1;
            buffer_written = '0;
            directory_written = 1'b0;
          end
          march_running = 1'b0;
          next_op();
        end
      end

      OP_BIST_CLEAR: begin
        if (op_phase == 0) begin
          bist_clear = 1'b1;
          fail_expected = '0;
          march_running = 1'b1;
          op_phase = 1;
        end
        else if (op_timer < 3)
          op_timer++;
        else begin
          march_running = 1'b0;
          next_op();
        end
      end

      OP_MARK: begin
        $display("case step %0d: part %0d at cycle %0d", op_pointer, op_data(), cycle);
        next_op();
        again = 1'b1;
      end

      OP_END: begin
        if (op_phase == 0) begin
          if (fragment_memory[fragment_pointer][63:60] == FRAGMENT_END && build_state == BUILD_IDLE)
            op_phase = 1;
          else
            timeout($sformatf("fragment %0d of the segment (%0d built)", segment_built + 1, segment_built));
        end
        else if (op_timer < 100)
          op_timer++;
        else begin
          if (!link_finished())
            fail($sformatf("the link did not give all its words (entry %0d)", link_pointer));
          if (op_arg()[END_MISSES] && misses == 0)
            fail("no directory read met a scatter write, so the case did not reach the retry");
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

  task automatic reset_assert();
    rst_n = 1'b0;
    reset_cycles = 0;
    if (build_state == BUILD_READ || build_state == BUILD_RELEASE)
      $display("reset cuts %s", describe_fragment(build_header));
    build_state = BUILD_IDLE;
    dir_list.delete();
    buf_list.delete();
    for (int i = 0; i < READ_LATENCY; i++) begin
      dir_pipe[i] = '0;
      buf_pipe[i] = '0;
    end
    skip_segment();
    segment_built = 0;
    link_restart();
    link_taken = 0;
    link_events = 0;
    released = 0;
    cfg_outstanding = 1'b0;
    bist_stop = 1'b0;
    bist_stop_event = '0;
    fail_expected = '0;
    march_known = 1'b0;
  endtask

  // The retiming register clears the lane's reset asynchronously, so the outputs are checked a
  // quarter cycle after rst_n falls as well as at every falling edge.
  always @(negedge rst_n) begin
    if (judging) begin
      #(period_ns / 4.0);
      check_reset_values("as rst_n falls");
    end
  end

  // Everything happens at the falling edge, between the DUT's rising edges.
  always @(negedge clk) begin
    logic again;
    logic taken;
    logic both_full;

    cycle++;
    if (cycle > WATCHDOG_CYCLES)
      stop("watchdog");
    sample_outputs();

    eb_release = '0;
    eb_dir_req = 1'b0;
    eb_buf_req = 1'b0;
    cfg_req = 1'b0;
    bist_req = 1'b0;
    bist_clear = 1'b0;

    // By the first falling edge a rising edge has reset the lane at power-up.
    if (!rst_n) begin
      reset_cycles++;
      if (cycle >= 2) begin
        check_reset_values("in reset");
        judging = 1'b1;
      end
    end
    else if (judging) begin
      if (first_after) begin
        check_reset_values("in the first cycle after reset");
        first_after = 1'b0;
      end
      cfg_monitor();
      read_returns();
      if (!march_running && seen_fail !== fail_expected)
        fail($sformatf("bist_fail %b, expected %b", seen_fail, fail_expected));
    end

    // power-up reset ends, and the script starts in the first cycle after it
    if (cycle == POWER_UP_CYCLES) begin
      rst_n = 1'b1;
      first_after = 1'b1;
      op = script_memory[0];
    end
    else if (cycle > POWER_UP_CYCLES) begin
      do
        step(again);
      while (again);
      if (rst_n)
        builder_step();
    end

    // link for the coming edge, and the transfer at that edge
    link_present();
    if (rst_n && judging) begin
      taken = link_valid && seen_link_ready;
      both_full = link_events - released >= 2;
      if (link_valid && link_entry[TAG_DENSE] && !both_full) begin
        dense_cycles++;
        if (taken)
          dense_taken++;
      end
      if (link_valid && link_entry[TAG_FULL] && !both_full) begin
        full_cycles++;
        if (taken)
          full_taken++;
      end
      if (taken) begin
        if (link_entry[TAG_EVENT_END])
          link_events++;
        link_pointer++;
        link_taken++;
      end
    end
  end

endmodule
