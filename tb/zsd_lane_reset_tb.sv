// Lane reset in mid-operation, with directory read data set up through the BIST port
module zsd_lane_reset_tb;
  import zsd_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WATCHDOG_CYCLES = 500;
  localparam int RESET_CYCLES = 4;
  localparam int ENTRIES = 4;
  localparam logic [15:0] EVENT_NUMBER = 16'h0105;

  // directory reads checked: the readback, three before the reset cuts two more, one after
  localparam int DIRECTORY_READS = ENTRIES + 3 + 1;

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
  logic        eb_dir_req = 1'b0;
  logic [4:0]  eb_dir_channel = '0;
  logic        eb_dir_rvalid;
  logic [31:0] eb_dir_rdata;
  logic        eb_buf_req = 1'b0;
  logic [47:0] eb_buf_rdata;
  logic        bist_stopped;
  logic        bist_en = 1'b0;
  logic        bist_req = 1'b0;
  logic        bist_group = 1'b0;
  logic        bist_we = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        bist_cmp = 1'b0;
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
    .eb_release      (2'b00),
    .eb_dir_req      (eb_dir_req),
    .eb_dir_buf      (1'b0),
    .eb_dir_channel  (eb_dir_channel),
    .eb_dir_rvalid   (eb_dir_rvalid),
    .eb_dir_rdata    (eb_dir_rdata),
    .eb_buf_req      (eb_buf_req),
    .eb_buf_sel      (1'b0),
    .eb_buf_addr     (8'd0),
    .eb_buf_rdata    (eb_buf_rdata),
    .bist_stop       (1'b0),
    .bist_stop_event (16'd0),
    .bist_stopped    (bist_stopped),
    .bist_en         (bist_en),
    .bist_req        (bist_req),
    .bist_group      (bist_group),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_clear      (1'b0),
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

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // errors
  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
  endtask

  // Builder reads
  // A read is taken by the lane's edge register at the first rising edge after the request and
  // its data by the builder at the fourth, so it is seen at the third falling edge.
  logic [2:0] directory_reads = '0;
  logic [2:0] buffer_reads = '0;
  int directory_checked = 0;

  // Everything is driven at the falling edge, and requests last one cycle.
  task automatic tick();
    @(negedge clk);
    cycle++;

    if (!rst_n) begin
      directory_reads = '0;
      buffer_reads = '0;
    end else begin
      directory_reads = {directory_reads[1:0], eb_dir_req};
      buffer_reads = {buffer_reads[1:0], eb_buf_req};
      if (eb_dir_rvalid !== directory_reads[2])
        fail($sformatf("eb_dir_rvalid %b, expected %b", eb_dir_rvalid, directory_reads[2]));
      if (directory_reads[2]) begin
        directory_checked++;
        if (eb_dir_rdata !== '1)
          fail($sformatf("eb_dir_rdata %h, expected all ones", eb_dir_rdata));
      end
      if (buffer_reads[2] && eb_buf_rdata !== '1)
        fail($sformatf("eb_buf_rdata %h, expected all ones", eb_buf_rdata));
    end

    eb_dir_req = 1'b0;
    eb_buf_req = 1'b0;
    bist_req = 1'b0;
    cfg_req = 1'b0;
  endtask

  task automatic bist_operation(input logic group, input logic write, input logic [7:0] address,
                                input logic background, input logic compare);
    bist_req = 1'b1;
    bist_group = group;
    bist_we = write;
    bist_addr = address;
    bist_data = background;
    bist_cmp = compare;
    tick();
  endtask

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data[12:0];
    tick();
    for (int i = 1; i < 4 && !cfg_ack; i++)
      tick();
    if (!cfg_ack)
      fail($sformatf("no cfg_ack within four cycles for address %h", address));
    read_data = cfg_rdata;
    tick();
    if (cfg_ack)
      fail("cfg_ack longer than one cycle");
  endtask

  task automatic link_send(input logic [15:0] word);
    link_data = word;
    link_valid = 1'b1;
    while (!link_ready)
      tick();
    tick();
    link_valid = 1'b0;
  endtask

  // Outputs that reset clears
  task automatic check_reset();
    if (link_ready || eb_full != '0 || eb_active || eb_parsed_event != '0 || eb_parsed_valid
        || eb_dir_rvalid || eb_dir_rdata != '0 || eb_buf_rdata != '0 || bist_stopped
        || bist_fail != '0 || cfg_ack || cfg_rdata != '0)
      fail({$sformatf("in reset: link_ready %b eb_full %b eb_active %b eb_parsed_event %h eb_parsed_valid %b ",
                      link_ready, eb_full, eb_active, eb_parsed_event, eb_parsed_valid),
            $sformatf("eb_dir_rvalid %b eb_dir_rdata %h eb_buf_rdata %h bist_stopped %b bist_fail %b ",
                      eb_dir_rvalid, eb_dir_rdata, eb_buf_rdata, bist_stopped, bist_fail),
            $sformatf("cfg_ack %b cfg_rdata %h", cfg_ack, cfg_rdata)});
  endtask

  initial begin
    logic [31:0] status;

    // power-up reset with every input idle
    repeat (RESET_CYCLES)
      tick();
    rst_n = 1'b1;
    repeat (2)
      tick();

    // all ones into directory entries 0 to 3 and word 0 of both buffers
    // The macros take no access in the cycles next to a change of A_BIST_EN.
    bist_en = 1'b1;
    repeat (2)
      tick();
    for (int entry = 0; entry < ENTRIES; entry++)
      bist_operation(1'b1, 1'b1, 8'(entry), 1'b1, 1'b0);
    bist_operation(1'b0, 1'b1, 8'd0, 1'b1, 1'b0);

    // A compare against zeros sets the directory's fail bit for reset to clear.
    bist_operation(1'b1, 1'b0, 8'(ENTRIES - 1), 1'b0, 1'b1);
    repeat (3)
      tick();
    if (bist_fail !== 3'b100)
      fail($sformatf("bist_fail %b after a failing directory compare, expected 100", bist_fail));
    bist_en = 1'b0;
    repeat (3)
      tick();

    // directory readback
    for (int entry = 0; entry < ENTRIES; entry++) begin
      eb_dir_req = 1'b1;
      eb_dir_channel = 5'(entry);
      tick();
    end
    repeat (3)
      tick();

    // an event with no blocks fills buffer 0
    register_access(1'b1, LANE_CTRL, 32'd1, status);
    link_send({EVENT_MARKER, 12'd0});
    link_send(EVENT_NUMBER);
    for (int i = 0; i < 20 && eb_full == '0; i++)
      tick();
    if (eb_full !== 2'b01 || eb_parsed_valid !== 1'b1 || eb_parsed_event !== EVENT_NUMBER)
      fail($sformatf("after event %h: eb_full %b eb_parsed_valid %b eb_parsed_event %h",
                     EVENT_NUMBER, eb_full, eb_parsed_valid, eb_parsed_event));

    // directory reads back to back with a buffer read and a status read
    for (int i = 0; i < 5; i++) begin
      eb_dir_req = 1'b1;
      eb_dir_channel = 5'(i % ENTRIES);
      eb_buf_req = i == 0;
      if (i == 3) begin
        cfg_req = 1'b1;
        cfg_we = 1'b0;
        cfg_addr = LANE_STATUS;
      end
      tick();
    end

    // reset while two reads are in flight
    // Every output that reset clears is set here but bist_stopped, which needs an idle lane.
    if (!link_ready || eb_full == '0 || !eb_active || !eb_parsed_valid || !eb_dir_rvalid
        || eb_dir_rdata == '0 || eb_buf_rdata == '0 || bist_fail == '0 || !cfg_ack || cfg_rdata == '0)
      fail("some output is still zero before the reset");

    // The retiming register is cleared asynchronously and drives the lane's reset directly outside
    // test mode, so the outputs are checked before the next rising edge and at every falling edge.
    rst_n = 1'b0;
    #(period_ns / 4.0);
    check_reset();
    repeat (RESET_CYCLES) begin
      tick();
      check_reset();
    end

    // The retiming register lets the lane out of reset at the first rising edge after rst_n rises,
    // so the first access is driven after that edge.
    rst_n = 1'b1;
    tick();
    eb_dir_req = 1'b1;
    eb_dir_channel = 5'(ENTRIES - 1);
    register_access(1'b0, LANE_STATUS, 32'd0, status);
    if (status !== 32'h0000_0002)
      fail($sformatf("STATUS %h after reset, expected 00000002 (idle alone)", status));
    repeat (2)
      tick();

    if (directory_checked != DIRECTORY_READS)
      fail($sformatf("%0d directory reads returned, expected %0d", directory_checked, DIRECTORY_READS));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
