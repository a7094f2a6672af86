// Register port
//
// Serves one request at a time: top page registers here, lane pages through
// the lane's cfg_ port, anything else reads 0. A request is taken only after
// reg_req has been seen low since the last acknowledge, so a request that is
// still held in the cycle after reg_ack is not served again.
module zsd_reg_port
  import zsd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Port
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // Lane pages
  output logic [3:0]       cfg_req,
  output logic             cfg_we,
  output logic [7:0]       cfg_addr,
  output logic [12:0]      cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [1:0][31:0] cfg_pair_rdata,

  // Builder and FIFO status
  input  logic [3:0]       lane_active,
  input  logic             builder_busy,
  input  logic             fifo_occupied,
  input  logic [15:0]      last_event,
  input  logic             last_valid,
  input  logic             event_started,
  input  logic [3:0]       discarded,

  // MBIST status
  input  logic             mbist_running,
  input  logic             mbist_done,
  input  logic             mbist_fail,
  input  logic [13:0]      memory_fail
);

  // Arrival registers
  logic        request_q;
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] wdata_q;
  logic [3:0]  lane_active_q;
  logic        builder_busy_q;
  logic        fifo_occupied_q;
  logic [15:0] last_event_q;
  logic        last_valid_q;
  logic        event_started_q;
  logic [3:0]  discarded_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= '0;
      wdata_q <= '0;
      lane_active_q <= '0;
      builder_busy_q <= 1'b0;
      fifo_occupied_q <= 1'b0;
      last_event_q <= '0;
      last_valid_q <= 1'b0;
      event_started_q <= 1'b0;
      discarded_q <= '0;
    end else begin
      request_q <= reg_req;
      write_q <= reg_we;
      address_q <= reg_addr;
      wdata_q <= reg_wdata;
      lane_active_q <= lane_active;
      builder_busy_q <= builder_busy;
      fifo_occupied_q <= fifo_occupied;
      last_event_q <= last_event;
      last_valid_q <= last_valid;
      event_started_q <= event_started;
      discarded_q <= discarded;
    end
  end

  // Decode
  logic       top_page;
  logic       lane_page;
  logic [1:0] lane;
  logic       clear_errors;

  assign top_page = address_q[15:8] == PAGE_TOP;
  assign lane_page = address_q[15:10] == PAGE_LANE0[7:2];
  assign lane = address_q[9:8];

  // Top page registers
  // A discard in the cycle of a clearing write stays set.
  logic [3:0]  errors;
  logic [31:0] event_count;
  logic [31:0] top_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= '0;
      event_count <= '0;
    end else begin
      errors <= (errors & ~(clear_errors ? wdata_q[3:0] : 4'h0)) | discarded_q;
      event_count <= event_count + 32'(event_started_q);
    end
  end

  always_comb begin
    top_data = '0;
    case (address_q[7:0])
      TOP_ID: begin
        top_data = BLOCK_ID;
      end
      TOP_STATUS: begin
        top_data[3:0] = lane_active_q;
        top_data[7:4] = ~lane_active_q;
        top_data[8] = mbist_running;
        top_data[9] = mbist_done;
        top_data[10] = mbist_fail;
        top_data[11] = builder_busy_q;
        top_data[12] = !fifo_occupied_q;
      end
      TOP_ERRORS: begin
        top_data[3:0] = errors;
      end
      TOP_BIST_FAIL: begin
        top_data[13:0] = memory_fail;
      end
      TOP_LAST_EVENT: begin
        top_data[16] = last_valid_q;
        top_data[15:0] = last_event_q;
      end
      TOP_EVENT_COUNT: begin
        top_data = event_count;
      end
      default: begin
        top_data = '0;
      end
    endcase
  end

  // Lane answer
  // Only the lane being served acknowledges, and each lane pair gates its
  // lanes' data by their own acknowledges, so the two pairs' answers are ORed.
  logic        lane_wait;
  logic        cfg_ack_q;
  logic [31:0] cfg_rdata_q;
  logic [31:0] lane_answer;

  assign lane_answer = cfg_pair_rdata[0] | cfg_pair_rdata[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack_q <= 1'b0;
      cfg_rdata_q <= '0;
    end else begin
      cfg_ack_q <= lane_wait && cfg_ack != '0;
      cfg_rdata_q <= lane_answer;
    end
  end

  // Request handling
  // The lanes leave reset one cycle after this port, and a lane request
  // leaves here two cycles after our reset ends at the earliest, so a request
  // held across reset needs no extra wait.
  logic armed;
  logic serve;

  assign serve = armed && request_q && !lane_wait;
  assign clear_errors = serve && write_q && top_page && address_q[7:0] == TOP_ERRORS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b1;
      lane_wait <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      cfg_req <= '0;
      cfg_we <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      cfg_req <= '0;
      if (!request_q) begin
        armed <= 1'b1;
      end
      if (serve) begin
        armed <= 1'b0;
        if (lane_page) begin
          lane_wait <= 1'b1;
          cfg_req[lane] <= 1'b1;
          cfg_we <= write_q;
          cfg_addr <= address_q[7:0];
          cfg_wdata <= wdata_q[12:0];
        end else begin
          reg_ack <= 1'b1;
          reg_rdata <= top_page ? top_data : '0;
        end
      end
      if (cfg_ack_q) begin
        lane_wait <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= cfg_rdata_q;
      end
    end
  end

endmodule
