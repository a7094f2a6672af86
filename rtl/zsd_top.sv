// Asana-ZSD top level: four lanes, the event builder, the output FIFO, the
// MBIST controller and the register port
module zsd_top
  import zsd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Front-end links
  input  logic [15:0] link0_data,
  input  logic        link0_valid,
  output logic        link0_ready,
  input  logic [15:0] link1_data,
  input  logic        link1_valid,
  output logic        link1_ready,
  input  logic [15:0] link2_data,
  input  logic        link2_valid,
  output logic        link2_ready,
  input  logic [15:0] link3_data,
  input  logic        link3_valid,
  output logic        link3_ready,

  // DAQ output
  output logic [63:0] daq_data,
  output logic        daq_valid,
  output logic        daq_last,
  input  logic        daq_ready,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // MBIST
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  // Chains 16 to 19 are stitched in by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  assign scan_out[19:16] = '0;

  // Reset
  logic reset_n;

  zsd_reset_sync #(
    .STAGES (2)
  ) u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reset_n)
  );

  // Lane connections
  logic [3:0][1:0]  lane_full;
  logic [3:0]       lane_older;
  logic [3:0][31:0] lane_event;
  logic [3:0][11:0] lane_blocks;
  logic [3:0][63:0] lane_mask;
  logic [3:0][1:0]  lane_error;
  logic [3:0]       lane_active;
  logic [3:0][15:0] lane_parsed_event;
  logic [3:0]       lane_parsed_valid;
  logic [3:0][1:0]  lane_release;
  logic [3:0]       dir_req;
  logic             dir_buf;
  logic [4:0]       dir_channel;
  logic [3:0]       dir_rvalid;
  logic [3:0][31:0] dir_rdata;
  logic [3:0]       buf_req;
  logic             buf_sel;
  logic [7:0]       buf_addr;
  logic [3:0][47:0] buf_rdata;
  logic [3:0]       bist_stop;
  logic [15:0]      bist_stop_event;
  logic             bist_stop_settled;
  logic [3:0]       lane_stopped;
  logic             bist_en;
  logic             lane_bist_req;
  logic             fifo_bist_req;
  logic             bist_group;
  logic             bist_we;
  logic [7:0]       bist_addr;
  logic             bist_data;
  logic             bist_cmp;
  logic             bist_clear;
  logic [3:0][2:0]  lane_fail;
  logic [3:0]       cfg_req;
  logic             cfg_we;
  logic [7:0]       cfg_addr;
  logic [12:0]      cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;
  logic             dir_pair_select;
  logic [1:0][31:0] dir_pair_rdata;
  logic             buf_pair_select;
  logic [1:0][47:0] buf_pair_rdata;
  logic [1:0][31:0] cfg_pair_rdata;

  // Lanes, west to east
  zsd_lane u_lane0 (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .link_data       (link0_data),
    .link_valid      (link0_valid),
    .link_ready      (link0_ready),
    .eb_full         (lane_full[0]),
    .eb_older        (lane_older[0]),
    .eb_event        (lane_event[0]),
    .eb_blocks       (lane_blocks[0]),
    .eb_mask         (lane_mask[0]),
    .eb_error        (lane_error[0]),
    .eb_active       (lane_active[0]),
    .eb_parsed_event (lane_parsed_event[0]),
    .eb_parsed_valid (lane_parsed_valid[0]),
    .eb_release      (lane_release[0]),
    .eb_dir_req      (dir_req[0]),
    .eb_dir_buf      (dir_buf),
    .eb_dir_channel  (dir_channel),
    .eb_dir_rvalid   (dir_rvalid[0]),
    .eb_dir_rdata    (dir_rdata[0]),
    .eb_buf_req      (buf_req[0]),
    .eb_buf_sel      (buf_sel),
    .eb_buf_addr     (buf_addr),
    .eb_buf_rdata    (buf_rdata[0]),
    .bist_stop       (bist_stop[0]),
    .bist_stop_event (bist_stop_event),
    .bist_stopped    (lane_stopped[0]),
    .bist_en         (bist_en),
    .bist_req        (lane_bist_req),
    .bist_group      (bist_group),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_clear      (bist_clear),
    .bist_fail       (lane_fail[0]),
    .cfg_req         (cfg_req[0]),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[0]),
    .cfg_rdata       (cfg_rdata[0])
  );

  zsd_lane u_lane1 (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .link_data       (link1_data),
    .link_valid      (link1_valid),
    .link_ready      (link1_ready),
    .eb_full         (lane_full[1]),
    .eb_older        (lane_older[1]),
    .eb_event        (lane_event[1]),
    .eb_blocks       (lane_blocks[1]),
    .eb_mask         (lane_mask[1]),
    .eb_error        (lane_error[1]),
    .eb_active       (lane_active[1]),
    .eb_parsed_event (lane_parsed_event[1]),
    .eb_parsed_valid (lane_parsed_valid[1]),
    .eb_release      (lane_release[1]),
    .eb_dir_req      (dir_req[1]),
    .eb_dir_buf      (dir_buf),
    .eb_dir_channel  (dir_channel),
    .eb_dir_rvalid   (dir_rvalid[1]),
    .eb_dir_rdata    (dir_rdata[1]),
    .eb_buf_req      (buf_req[1]),
    .eb_buf_sel      (buf_sel),
    .eb_buf_addr     (buf_addr),
    .eb_buf_rdata    (buf_rdata[1]),
    .bist_stop       (bist_stop[1]),
    .bist_stop_event (bist_stop_event),
    .bist_stopped    (lane_stopped[1]),
    .bist_en         (bist_en),
    .bist_req        (lane_bist_req),
    .bist_group      (bist_group),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_clear      (bist_clear),
    .bist_fail       (lane_fail[1]),
    .cfg_req         (cfg_req[1]),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[1]),
    .cfg_rdata       (cfg_rdata[1])
  );

  zsd_lane u_lane2 (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .link_data       (link2_data),
    .link_valid      (link2_valid),
    .link_ready      (link2_ready),
    .eb_full         (lane_full[2]),
    .eb_older        (lane_older[2]),
    .eb_event        (lane_event[2]),
    .eb_blocks       (lane_blocks[2]),
    .eb_mask         (lane_mask[2]),
    .eb_error        (lane_error[2]),
    .eb_active       (lane_active[2]),
    .eb_parsed_event (lane_parsed_event[2]),
    .eb_parsed_valid (lane_parsed_valid[2]),
    .eb_release      (lane_release[2]),
    .eb_dir_req      (dir_req[2]),
    .eb_dir_buf      (dir_buf),
    .eb_dir_channel  (dir_channel),
    .eb_dir_rvalid   (dir_rvalid[2]),
    .eb_dir_rdata    (dir_rdata[2]),
    .eb_buf_req      (buf_req[2]),
    .eb_buf_sel      (buf_sel),
    .eb_buf_addr     (buf_addr),
    .eb_buf_rdata    (buf_rdata[2]),
    .bist_stop       (bist_stop[2]),
    .bist_stop_event (bist_stop_event),
    .bist_stopped    (lane_stopped[2]),
    .bist_en         (bist_en),
    .bist_req        (lane_bist_req),
    .bist_group      (bist_group),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_clear      (bist_clear),
    .bist_fail       (lane_fail[2]),
    .cfg_req         (cfg_req[2]),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[2]),
    .cfg_rdata       (cfg_rdata[2])
  );

  zsd_lane u_lane3 (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .link_data       (link3_data),
    .link_valid      (link3_valid),
    .link_ready      (link3_ready),
    .eb_full         (lane_full[3]),
    .eb_older        (lane_older[3]),
    .eb_event        (lane_event[3]),
    .eb_blocks       (lane_blocks[3]),
    .eb_mask         (lane_mask[3]),
    .eb_error        (lane_error[3]),
    .eb_active       (lane_active[3]),
    .eb_parsed_event (lane_parsed_event[3]),
    .eb_parsed_valid (lane_parsed_valid[3]),
    .eb_release      (lane_release[3]),
    .eb_dir_req      (dir_req[3]),
    .eb_dir_buf      (dir_buf),
    .eb_dir_channel  (dir_channel),
    .eb_dir_rvalid   (dir_rvalid[3]),
    .eb_dir_rdata    (dir_rdata[3]),
    .eb_buf_req      (buf_req[3]),
    .eb_buf_sel      (buf_sel),
    .eb_buf_addr     (buf_addr),
    .eb_buf_rdata    (buf_rdata[3]),
    .bist_stop       (bist_stop[3]),
    .bist_stop_event (bist_stop_event),
    .bist_stopped    (lane_stopped[3]),
    .bist_en         (bist_en),
    .bist_req        (lane_bist_req),
    .bist_group      (bist_group),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_clear      (bist_clear),
    .bist_fail       (lane_fail[3]),
    .cfg_req         (cfg_req[3]),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[3]),
    .cfg_rdata       (cfg_rdata[3])
  );

  // Lane pairs, west and east of the builder
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    zsd_lane_pair u_pair (
      .buf_select (buf_pair_select),
      .buf_rdata  (buf_rdata[2*pair +: 2]),
      .buf_data   (buf_pair_rdata[pair]),
      .dir_select (dir_pair_select),
      .dir_rdata  (dir_rdata[2*pair +: 2]),
      .dir_data   (dir_pair_rdata[pair]),
      .cfg_ack    (cfg_ack[2*pair +: 2]),
      .cfg_rdata  (cfg_rdata[2*pair +: 2]),
      .cfg_data   (cfg_pair_rdata[pair])
    );
  end

  // Event builder
  logic        fifo_write;
  logic [63:0] fifo_wdata;
  logic [1:0]  fifo_read_words;
  logic        fifo_occupied;
  logic [1:0]  fifo_fail;
  logic [3:0]  active;
  logic [15:0] last_event;
  logic        last_valid;
  logic        event_started;
  logic [3:0]  discarded;
  logic        builder_busy;

  zsd_event_builder u_event_builder (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .lane_full       (lane_full),
    .lane_older      (lane_older),
    .lane_event      (lane_event),
    .lane_blocks     (lane_blocks),
    .lane_mask       (lane_mask),
    .lane_error      (lane_error),
    .lane_active     (lane_active),
    .lane_stopped    (lane_stopped),
    .lane_release    (lane_release),
    .stop_event      (bist_stop_event),
    .stop_settled    (bist_stop_settled),
    .dir_req         (dir_req),
    .dir_buf         (dir_buf),
    .dir_channel     (dir_channel),
    .dir_rvalid      (dir_rvalid),
    .dir_pair_select (dir_pair_select),
    .dir_pair_rdata  (dir_pair_rdata),
    .buf_req         (buf_req),
    .buf_sel         (buf_sel),
    .buf_addr        (buf_addr),
    .buf_pair_select (buf_pair_select),
    .buf_pair_rdata  (buf_pair_rdata),
    .fifo_write      (fifo_write),
    .fifo_wdata      (fifo_wdata),
    .fifo_read_words (fifo_read_words),
    .active          (active),
    .last_event      (last_event),
    .last_valid      (last_valid),
    .event_started   (event_started),
    .discarded       (discarded),
    .busy            (builder_busy)
  );

  // Output FIFO
  zsd_out_fifo u_out_fifo (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .write      (fifo_write),
    .write_data (fifo_wdata),
    .read_words (fifo_read_words),
    .occupied   (fifo_occupied),
    .daq_data   (daq_data),
    .daq_valid  (daq_valid),
    .daq_last   (daq_last),
    .daq_ready  (daq_ready),
    .bist_en    (bist_en),
    .bist_req   (fifo_bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_fail  (fifo_fail)
  );

  // MBIST controller
  logic        mbist_running;
  logic [13:0] memory_fail;

  zsd_mbist_ctrl u_mbist_ctrl (
    .clk               (clk),
    .rst_n             (reset_n),
    .mbist_start       (mbist_start),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .lane_parsed_event (lane_parsed_event),
    .lane_parsed_valid (lane_parsed_valid),
    .lane_stopped      (lane_stopped),
    .lane_active       (lane_active),
    .lane_fail         (lane_fail),
    .lane_stop         (bist_stop),
    .stop_event        (bist_stop_event),
    .stop_settled      (bist_stop_settled),
    .last_event        (last_event),
    .last_valid        (last_valid),
    .builder_busy      (builder_busy),
    .fifo_occupied     (fifo_occupied),
    .fifo_fail         (fifo_fail),
    .bist_en           (bist_en),
    .lane_bist_req     (lane_bist_req),
    .fifo_bist_req     (fifo_bist_req),
    .bist_group        (bist_group),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_cmp          (bist_cmp),
    .bist_clear        (bist_clear),
    .running           (mbist_running),
    .memory_fail       (memory_fail)
  );

  // Register port
  zsd_reg_port u_reg_port (
    .clk           (clk),
    .rst_n         (reset_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_pair_rdata(cfg_pair_rdata),
    .lane_active   (active),
    .builder_busy  (builder_busy),
    .fifo_occupied (fifo_occupied),
    .last_event    (last_event),
    .last_valid    (last_valid),
    .event_started (event_started),
    .discarded     (discarded),
    .mbist_running (mbist_running),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .memory_fail   (memory_fail)
  );

`ifndef SYNTHESIS
  // Read latency check
  // Buffer read requests are counted in, and data words are counted out as a
  // FIFO macro writes them. Words are written in request order, so a word
  // still missing seven cycles after its request leaves more words
  // outstanding than the requests that are not yet due. A request is counted
  // a cycle after it is made and the check samples the counts before the
  // edge, so the six requests in reads_recent are the ones not yet due.
  logic [3:0] reads_requested;
  logic [3:0] reads_written;
  logic [5:0] reads_recent;
  logic [3:0] reads_due;
  logic [1:0] data_writes;

  always_comb begin
    data_writes = '0;
    for (int m = 0; m < 2; m++) begin
      if (u_out_fifo.macro_write[m] && u_out_fifo.slot_data[m][63:60] == DAQ_DATA) begin
        data_writes = data_writes + 2'd1;
      end
    end
    reads_due = '0;
    for (int k = 0; k < 6; k++) begin
      reads_due = reads_due + 4'(reads_recent[k]);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reads_requested <= '0;
      reads_written <= '0;
      reads_recent <= '0;
    end else begin
      reads_requested <= reads_requested + 4'(buf_req[0]) + 4'(buf_req[1])
                       + 4'(buf_req[2]) + 4'(buf_req[3]);
      reads_written <= reads_written + 4'(data_writes);
      reads_recent <= {reads_recent[4:0], buf_req != '0};
    end
  end

  // Gate-level runs start from random states, so the check waits until the
  // counters have been through a reset.
  bit reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  read_to_fifo_within_seven: assert property (
    @(posedge clk) disable iff (!reset_seen || !reset_n)
    4'(reads_requested - reads_written) <= reads_due
  );
`endif

endmodule
