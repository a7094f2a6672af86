// Lane partition: decodes one link into samples and stores one event per buffer for
// the event builder. The front end (parser, decoder bank, resolver, predictor) hands
// tokens to the scatter, which fills the two waveform buffers and the directory. The
// builder reads the other buffer and the directory through the eb_ ports, and the
// register port reaches the control, status and code table registers through cfg_.
module zsd_lane
  import zsd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // Scan chains are stitched in by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  // Link
  input  logic [15:0] link_data,
  input  logic        link_valid,
  output logic        link_ready,

  // Event builder
  output logic [1:0]  eb_full,
  output logic        eb_older,
  output logic [31:0] eb_event,
  output logic [11:0] eb_blocks,
  output logic [63:0] eb_mask,
  output logic [1:0]  eb_error,
  output logic        eb_active,
  output logic [15:0] eb_parsed_event,
  output logic        eb_parsed_valid,
  input  logic [1:0]  eb_release,
  input  logic        eb_dir_req,
  input  logic        eb_dir_buf,
  input  logic [4:0]  eb_dir_channel,
  output logic        eb_dir_rvalid,
  output logic [31:0] eb_dir_rdata,
  input  logic        eb_buf_req,
  input  logic        eb_buf_sel,
  input  logic [7:0]  eb_buf_addr,
  output logic [47:0] eb_buf_rdata,

  // MBIST
  input  logic        bist_stop,
  input  logic [15:0] bist_stop_event,
  output logic        bist_stopped,
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_group,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_clear,
  output logic [2:0]  bist_fail,

  // Registers
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  // Lane registers are at most 13 bits wide.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  localparam int SPC = SAMPLES_PER_CYCLE;

  assign scan_out = '0;

  // Reset retiming
  logic reset_n;

  zsd_reset_sync #(
    .STAGES (1)
  ) u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reset_n)
  );

  // Edge registers
  logic [1:0]  release_buffer;
  logic        dir_req;
  logic        dir_buf;
  logic [4:0]  dir_channel;
  logic        buf_req;
  logic        buf_sel;
  logic [7:0]  buf_addr;
  logic        stop_request;
  logic [15:0] stop_event;
  logic        cfg_request;
  logic        cfg_write;
  logic [7:0]  cfg_address;
  logic [12:0] cfg_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_buffer <= '0;
      dir_req <= 1'b0;
      dir_buf <= 1'b0;
      dir_channel <= '0;
      buf_req <= 1'b0;
      buf_sel <= 1'b0;
      buf_addr <= '0;
      stop_request <= 1'b0;
      stop_event <= '0;
      cfg_request <= 1'b0;
      cfg_write <= 1'b0;
      cfg_address <= '0;
      cfg_data <= '0;
    end else begin
      release_buffer <= eb_release;
      dir_req <= eb_dir_req;
      dir_buf <= eb_dir_buf;
      dir_channel <= eb_dir_channel;
      buf_req <= eb_buf_req;
      buf_sel <= eb_buf_sel;
      buf_addr <= eb_buf_addr;
      stop_request <= bist_stop;
      stop_event <= bist_stop_event;
      cfg_request <= cfg_req;
      cfg_write <= cfg_we;
      cfg_address <= cfg_addr;
      cfg_data <= cfg_wdata;
    end
  end

  // Control registers
  logic       enable;
  logic       idle;
  logic [4:0] errors;

  // Code table
  logic              table_address;
  logic              table_write;
  logic [12:0]       table_read_data;
  logic [5:0]        escape;
  logic [12:1][12:0] limit;
  logic [12:1][5:0]  base;
  logic [63:0][11:0] symbol;

  assign table_write = cfg_request && cfg_write && table_address && !enable && idle;

  zsd_code_table u_code_table (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .write         (table_write),
    .address       (cfg_address),
    .write_data    (cfg_data),
    .escape        (escape),
    .limit         (limit),
    .base          (base),
    .symbol        (symbol),
    .table_address (table_address),
    .read_data     (table_read_data)
  );

  // Front end
  logic [47:0]       window;
  logic [1:0]        window_words;
  logic              decode_load;
  logic              run;
  logic              stall;
  logic              payload;
  logic              block_start;
  logic [5:0]        block_count;
  logic [2:0]        resolved;
  logic              consume;
  logic              header_next;
  logic              code_error;
  logic              data_wait;
  logic              token_valid;
  logic [1:0]        token_kind;
  logic [21:0]       token_fields;
  logic [2:0]        token_count;
  logic [SPC-1:0][12:0] token_codes;
  logic              stopped;
  logic              bad_header;
  logic              bad_channel;
  logic              bad_code;
  logic              front_busy;

  logic              word_present;
  logic [15:0][5:0]  next_start;
  logic [15:0][5:0]  next_next_start;
  logic [15:0]       code_ok;
  logic [15:0]       code_bad;
  logic [15:0]       next_ok;
  logic [15:0]       next_bad;
  logic [15:0]       code_escape;
  logic [15:0][11:0] code_value;

  zsd_parser u_parser (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .link_data       (link_data),
    .link_valid      (link_valid),
    .link_ready      (link_ready),
    .enable          (enable),
    .bist_stop       (stop_request),
    .bist_stop_event (stop_event),
    .freeze          (bist_stopped),
    .stall           (stall),
    .window          (window),
    .window_words    (window_words),
    .decode_load     (decode_load),
    .run             (run),
    .payload         (payload),
    .block_start     (block_start),
    .block_count     (block_count),
    .resolved        (resolved),
    .consume         (consume),
    .header_next     (header_next),
    .code_error      (code_error),
    .data_wait       (data_wait),
    .token_valid     (token_valid),
    .token_kind      (token_kind),
    .token_fields    (token_fields),
    .stopped         (stopped),
    .parsed_event    (eb_parsed_event),
    .parsed_valid    (eb_parsed_valid),
    .bad_header      (bad_header),
    .bad_channel     (bad_channel),
    .bad_code        (bad_code)
  );

  zsd_decoder_bank u_decoder_bank (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .load            (decode_load),
    .window          (window),
    .window_words    (window_words),
    .escape          (escape),
    .limit           (limit),
    .base            (base),
    .word_present    (word_present),
    .next_start      (next_start),
    .next_next_start (next_next_start),
    .code_ok         (code_ok),
    .code_bad        (code_bad),
    .next_ok         (next_ok),
    .next_bad        (next_bad),
    .code_escape     (code_escape),
    .code_value      (code_value)
  );

  zsd_resolver u_resolver (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .run             (run),
    .shift           (!stall),
    .payload         (payload),
    .block_start     (block_start),
    .block_count     (block_count),
    .word_present    (word_present),
    .next_start      (next_start),
    .next_next_start (next_next_start),
    .code_ok         (code_ok),
    .code_bad        (code_bad),
    .next_ok         (next_ok),
    .next_bad        (next_bad),
    .code_escape     (code_escape),
    .code_value      (code_value),
    .resolved        (resolved),
    .consume         (consume),
    .header_next     (header_next),
    .code_error      (code_error),
    .data_wait       (data_wait),
    .token_count     (token_count),
    .token_codes     (token_codes)
  );

  // Scatter tokens
  logic                        tk_valid;
  logic                        tk_ready;
  logic [1:0]                  tk_kind;
  logic [15:0]                 tk_event;
  logic [5:0]                  tk_blocks;
  logic [4:0]                  tk_channel;
  logic [5:0]                  tk_count;
  logic [4:0]                  tk_time;
  logic                        tk_skip;
  logic [2:0]                  tk_nsamples;
  logic [SPC*SAMPLE_BITS-1:0]  tk_samples;
  logic                        tk_truncated;

  zsd_predictor u_predictor (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .token_valid  (token_valid),
    .token_kind   (token_kind),
    .token_fields (token_fields),
    .token_count  (token_count),
    .token_codes  (token_codes),
    .symbol       (symbol),
    .stall        (stall),
    .busy         (front_busy),
    .tk_valid     (tk_valid),
    .tk_ready     (tk_ready),
    .tk_kind      (tk_kind),
    .tk_event     (tk_event),
    .tk_blocks    (tk_blocks),
    .tk_channel   (tk_channel),
    .tk_count     (tk_count),
    .tk_time      (tk_time),
    .tk_skip      (tk_skip),
    .tk_nsamples  (tk_nsamples),
    .tk_samples   (tk_samples),
    .tk_truncated (tk_truncated)
  );

  // Scatter
  logic        scatter_write;
  logic        scatter_buffer;
  logic [7:0]  scatter_addr;
  logic [47:0] scatter_wdata;
  logic        directory_write;
  logic [5:0]  directory_addr;
  logic [63:0] directory_wdata;
  logic        directory_read;
  logic        directory_store;
  logic        directory_deferred;
  logic        scatter_empty;
  logic        repeat_error;

  zsd_scatter u_scatter (
    .clk            (clk),
    .rst_n          (reset_n),
    .tk_valid       (tk_valid),
    .tk_ready       (tk_ready),
    .tk_kind        (tk_kind),
    .tk_event       (tk_event),
    .tk_blocks      (tk_blocks),
    .tk_channel     (tk_channel),
    .tk_count       (tk_count),
    .tk_time        (tk_time),
    .tk_skip        (tk_skip),
    .tk_nsamples    (tk_nsamples),
    .tk_samples     (tk_samples),
    .tk_truncated   (tk_truncated),
    .buf_write      (scatter_write),
    .buf_select     (scatter_buffer),
    .buf_addr       (scatter_addr),
    .buf_wdata      (scatter_wdata),
    .dir_write      (directory_write),
    .dir_addr       (directory_addr),
    .dir_wdata      (directory_wdata),
    .dir_defer      (directory_write && !directory_store),
    .full           (eb_full),
    .older          (eb_older),
    .event_number   (eb_event),
    .blocks         (eb_blocks),
    .mask           (eb_mask),
    .error          (eb_error),
    .release_buffer (release_buffer),
    .empty          (scatter_empty),
    .repeat_error   (repeat_error)
  );

  // BIST interface
  logic        mem_bist_en;
  logic        buf_bist_men;
  logic        buf_bist_wen;
  logic        buf_bist_ren;
  logic [7:0]  buf_bist_addr;
  logic [47:0] buf_bist_wdata;
  logic        dir_bist_men;
  logic        dir_bist_wen;
  logic        dir_bist_ren;
  logic [5:0]  dir_bist_addr;
  logic [63:0] dir_bist_wdata;
  logic [1:0][47:0] buffer_rdata;
  logic [63:0] directory_rdata;

  zsd_lane_bist u_lane_bist (
    .clk            (clk),
    .rst_n          (reset_n),
    .bist_en        (bist_en),
    .bist_req       (bist_req),
    .bist_group     (bist_group),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_clear     (bist_clear),
    .mem_bist_en    (mem_bist_en),
    .buf_bist_men   (buf_bist_men),
    .buf_bist_wen   (buf_bist_wen),
    .buf_bist_ren   (buf_bist_ren),
    .buf_bist_addr  (buf_bist_addr),
    .buf_bist_wdata (buf_bist_wdata),
    .dir_bist_men   (dir_bist_men),
    .dir_bist_wen   (dir_bist_wen),
    .dir_bist_ren   (dir_bist_ren),
    .dir_bist_addr  (dir_bist_addr),
    .dir_bist_wdata (dir_bist_wdata),
    .buf0_rdata     (buffer_rdata[0]),
    .buf1_rdata     (buffer_rdata[1]),
    .dir_rdata      (directory_rdata),
    .bist_fail      (bist_fail)
  );

  // Waveform buffers
  // The scatter fills one buffer while the builder reads the other, so the two
  // accesses never meet on one macro.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic write;
    logic read;

    assign write = scatter_write && scatter_buffer == 1'(b);
    assign read = buf_req && buf_sel == 1'(b) && !write;

    zsd_sram_256x48 u_buffer (
      .clk        (clk),
      .rst_n      (reset_n),
      .men        (write || read),
      .wen        (write),
      .ren        (read),
      .addr       (write ? scatter_addr : buf_addr),
      .wdata      (scatter_wdata),
      .bist_en    (mem_bist_en),
      .bist_men   (buf_bist_men),
      .bist_wen   (buf_bist_wen),
      .bist_ren   (buf_bist_ren),
      .bist_addr  (buf_bist_addr),
      .bist_wdata (buf_bist_wdata),
      .rdata      (buffer_rdata[b])
    );
  end

  // Directory
  // A builder read takes the cycle from a scatter write, which the scatter holds
  // for the next cycle. A write that has already waited a cycle takes the cycle
  // from a read, which returns not valid. The builder never reads one lane's
  // directory in two cycles running, so its reads always return valid.
  assign directory_store = directory_write && (!dir_req || directory_deferred);
  assign directory_read = dir_req && !directory_store;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      directory_deferred <= 1'b0;
    end else begin
      directory_deferred <= directory_write && !directory_store;
    end
  end

  zsd_sram_64x64 u_directory (
    .clk        (clk),
    .rst_n      (reset_n),
    .men        (directory_store || directory_read),
    .wen        (directory_store),
    .ren        (directory_read),
    .addr       (directory_store ? directory_addr : {dir_buf, dir_channel}),
    .wdata      (directory_wdata),
    .bist_en    (mem_bist_en),
    .bist_men   (dir_bist_men),
    .bist_wen   (dir_bist_wen),
    .bist_ren   (dir_bist_ren),
    .bist_addr  (dir_bist_addr),
    .bist_wdata (dir_bist_wdata),
    .rdata      (directory_rdata)
  );

  // Read returns, aligned with the capture registers
  logic directory_read_done;
  logic buffer_read_sel;
  logic buffer_capture_sel;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      directory_read_done <= 1'b0;
      eb_dir_rvalid <= 1'b0;
      buffer_read_sel <= 1'b0;
      buffer_capture_sel <= 1'b0;
    end else begin
      directory_read_done <= directory_read;
      eb_dir_rvalid <= directory_read_done;
      buffer_read_sel <= buf_sel;
      buffer_capture_sel <= buffer_read_sel;
    end
  end

  assign eb_dir_rdata = directory_rdata[31:0];
  assign eb_buf_rdata = buffer_rdata[buffer_capture_sel];

  // Lane state
  // The lane is idle when it stands at an event header that it may not take, no
  // token is in flight and the builder has released both buffers.
  logic idle_now;

  assign idle_now = stopped && !token_valid && !front_busy && scatter_empty;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      idle <= 1'b1;
      eb_active <= 1'b0;
      bist_stopped <= 1'b0;
    end else begin
      idle <= idle_now;
      eb_active <= enable || !idle_now;
      bist_stopped <= stop_request && idle_now;
    end
  end

  // Register access
  logic       ctrl_write;
  logic       errors_write;
  logic       table_dropped;
  logic [4:0] error_set;

  assign ctrl_write = cfg_request && cfg_write && cfg_address == LANE_CTRL;
  assign errors_write = cfg_request && cfg_write && cfg_address == LANE_ERRORS;
  assign table_dropped = cfg_request && cfg_write && table_address && !table_write;
  assign error_set = {table_dropped, bad_code, repeat_error, bad_channel, bad_header};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b0;
      errors <= '0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      if (ctrl_write) begin
        enable <= cfg_data[0];
      end

      // A status event on a bit that is being cleared wins.
      if (errors_write) begin
        errors <= (errors & ~cfg_data[4:0]) | error_set;
      end else begin
        errors <= errors | error_set;
      end

      cfg_ack <= cfg_request;
      if (cfg_request) begin
        case (cfg_address)
          LANE_CTRL:   cfg_rdata <= {31'b0, enable};
          LANE_STATUS: cfg_rdata <= {eb_parsed_event, 10'b0, eb_full, bist_stopped, eb_active, idle, enable};
          LANE_ERRORS: cfg_rdata <= {27'b0, errors};
          default:     cfg_rdata <= {19'b0, table_read_data};
        endcase
      end
    end
  end

endmodule
