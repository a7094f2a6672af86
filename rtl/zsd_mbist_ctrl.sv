// MBIST controller
//
// A rising edge of mbist_start stops every lane after the latest event that
// any lane has begun, waits until the lanes are stopped and the builder and
// FIFO are empty, and then runs March C- on the buffers, the directories and
// the FIFO macros in turn. Compares are made next to the memories, and their
// sticky fail bits come back here. The stop event is raised again whenever a
// lane reports a later event, since a lane can take a header before the stop
// reaches it. Once it has not moved for the settling time, the builder may
// leave a stopped lane out of an event up to it.
module zsd_mbist_ctrl (
  input  logic             clk,
  input  logic             rst_n,

  // Port
  input  logic             mbist_start,
  output logic             mbist_done,
  output logic             mbist_fail,

  // Lanes
  input  logic [3:0][15:0] lane_parsed_event,
  input  logic [3:0]       lane_parsed_valid,
  input  logic [3:0]       lane_stopped,
  input  logic [3:0]       lane_active,
  input  logic [3:0][2:0]  lane_fail,
  output logic [3:0]       lane_stop,
  output logic [15:0]      stop_event,
  output logic             stop_settled,

  // Builder and FIFO
  input  logic [15:0]      last_event,
  input  logic             last_valid,
  input  logic             builder_busy,
  input  logic             fifo_occupied,
  input  logic [1:0]       fifo_fail,

  // Commands, broadcast
  output logic             bist_en,
  output logic             lane_bist_req,
  output logic             fifo_bist_req,
  output logic             bist_group,
  output logic             bist_we,
  output logic [7:0]       bist_addr,
  output logic             bist_data,
  output logic             bist_cmp,
  output logic             bist_clear,

  // Status
  output logic             running,
  output logic [13:0]      memory_fail
);

  // Cycles that every stop condition must hold, longer than the round trip
  // of a stop event to a lane and back as bist_stopped
  localparam logic [4:0] SETTLE_CYCLES = 5'd16;

  // Cycles from the last command to its fail bit at our arrival register
  localparam logic [4:0] COMPARE_CYCLES = 5'd8;

  // Arrival registers
  logic             start_q;
  logic             start_previous;
  logic [3:0][15:0] parsed_event_q;
  logic [3:0]       parsed_valid_q;
  logic [3:0]       stopped_q;
  logic [3:0]       active_q;
  logic [15:0]      last_event_q;
  logic             last_valid_q;
  logic             builder_busy_q;
  logic             fifo_occupied_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      start_previous <= 1'b0;
      parsed_event_q <= '0;
      parsed_valid_q <= '0;
      stopped_q <= '0;
      active_q <= '0;
      last_event_q <= '0;
      last_valid_q <= 1'b0;
      builder_busy_q <= 1'b0;
      fifo_occupied_q <= 1'b0;
      memory_fail <= '0;
    end else begin
      start_q <= mbist_start;
      start_previous <= start_q;
      parsed_event_q <= lane_parsed_event;
      parsed_valid_q <= lane_parsed_valid;
      stopped_q <= lane_stopped;
      active_q <= lane_active;
      last_event_q <= last_event;
      last_valid_q <= last_valid;
      builder_busy_q <= builder_busy;
      fifo_occupied_q <= fifo_occupied;
      memory_fail <= {fifo_fail, lane_fail};
    end
  end

  // Run sequence
  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_STOPPING,
    BIST_ENTER,
    BIST_MARCH,
    BIST_COMPARE,
    BIST_LEAVE
  } bist_state_t;

  bist_state_t state;
  logic [4:0]  wait_count;
  logic        stop;
  logic        stop_set;
  logic        stop_ahead;
  logic [3:0]  joined;
  logic [3:0]  withhold;
  logic [4:0]  steady_count;
  logic [1:0]  scan_lane;
  logic [15:0] scanned_event;
  logic [15:0] scanned_ahead;
  logic        raise;
  logic        drained;
  logic        march_done;

  assign running = state != BIST_IDLE;

  // One lane a cycle is compared with the stop event, the latest counted
  // forward from the last event built. Until either is known, the first
  // event a lane begins is taken.
  assign scanned_event = parsed_event_q[scan_lane];
  assign scanned_ahead = scanned_event - stop_event;
  assign raise = parsed_valid_q[scan_lane]
              && (!stop_set || (scanned_ahead != '0 && !scanned_ahead[15]));
  // Lanes with no header since reset
  // Once the stop event has been raised past the last event built, a lane that
  // was enabled when the stop began and has taken no header since reset may
  // still have to take that event, so its stop is held back until it has taken
  // a header. A lane stopped at once, before the raise, is released that way
  // too. Held back only while stopping, and the run waits for every stop to be
  // out, so no lane is free when the march starts.
  assign withhold = {4{state == BIST_STOPPING && stop_ahead}} & joined & active_q & ~parsed_valid_q;
  assign drained = stopped_q == 4'hF && withhold == '0 && !builder_busy_q && !fifo_occupied_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_stop <= '0;
    end else begin
      lane_stop <= {4{stop}} & ~withhold;
    end
  end

  // Stop event settled
  // A lane reports bist_stopped against the stop event that it last saw, so the
  // report counts only once the stop event has stood for longer than the round
  // trip. A lane that then reports it can take no event up to the stop event.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steady_count <= '0;
      stop_settled <= 1'b0;
    end else if (state == BIST_IDLE || (state == BIST_STOPPING && raise)) begin
      steady_count <= '0;
      stop_settled <= 1'b0;
    end else if (steady_count != SETTLE_CYCLES) begin
      steady_count <= steady_count + 5'd1;
    end else begin
      stop_settled <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      wait_count <= '0;
      stop <= 1'b0;
      stop_event <= '0;
      stop_set <= 1'b0;
      stop_ahead <= 1'b0;
      joined <= '0;
      scan_lane <= '0;
      bist_en <= 1'b0;
      bist_clear <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      scan_lane <= scan_lane + 2'd1;
      case (state)
        BIST_IDLE: begin
          if (start_q && !start_previous) begin
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
            bist_clear <= 1'b1;
            stop <= 1'b1;
            stop_event <= last_event_q;
            stop_set <= last_valid_q;
            stop_ahead <= 1'b0;
            joined <= active_q;
            wait_count <= '0;
            state <= BIST_STOPPING;
          end
        end
        BIST_STOPPING: begin
          if (raise) begin
            stop_event <= scanned_event;
            stop_set <= 1'b1;
            stop_ahead <= 1'b1;
            wait_count <= '0;
          end else if (!drained) begin
            wait_count <= '0;
          end else if (wait_count == SETTLE_CYCLES) begin
            bist_en <= 1'b1;
            wait_count <= '0;
            state <= BIST_ENTER;
          end else begin
            wait_count <= wait_count + 5'd1;
          end
        end
        BIST_ENTER: begin
          // Enables stay low for two cycles after A_BIST_EN rises.
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'd1) begin
            state <= BIST_MARCH;
          end
        end
        BIST_MARCH: begin
          wait_count <= '0;
          if (march_done) begin
            state <= BIST_COMPARE;
          end
        end
        BIST_COMPARE: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == COMPARE_CYCLES) begin
            bist_en <= 1'b0;
            wait_count <= '0;
            state <= BIST_LEAVE;
          end
        end
        BIST_LEAVE: begin
          // The stop is released two cycles after A_BIST_EN falls.
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'd1) begin
            stop <= 1'b0;
            mbist_done <= 1'b1;
            mbist_fail <= memory_fail != '0;
            state <= BIST_IDLE;
          end
        end
        default: begin
          state <= BIST_IDLE;
        end
      endcase
    end
  end

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  // Groups: 0 the eight buffers, 1 the four directories, 2 the FIFO macros.
  logic [1:0] group;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       two_operations;
  logic       descending;
  logic       next_descending;
  logic [7:0] last_address;
  logic       at_end;
  logic       write;
  logic       background;

  assign two_operations = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign last_address = group == 2'd1 ? 8'd63 : 8'd255;
  assign at_end = descending ? address == '0 : address == last_address;
  assign write = element == 3'd0 || second;
  assign background = (element == 3'd2 || element == 3'd4) ^ second;
  assign march_done = group == 2'd2 && element == 3'd5 && at_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (state != BIST_MARCH) begin
      group <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (two_operations && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (!at_end) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end else if (element != 3'd5) begin
        element <= element + 3'd1;
        address <= next_descending ? last_address : '0;
      end else begin
        group <= group + 2'd1;
        element <= '0;
        address <= '0;
      end
    end
  end

  // Command registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_bist_req <= 1'b0;
      fifo_bist_req <= 1'b0;
      bist_group <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_cmp <= 1'b0;
    end else begin
      lane_bist_req <= state == BIST_MARCH && group != 2'd2;
      fifo_bist_req <= state == BIST_MARCH && group == 2'd2;
      bist_group <= group[0];
      bist_we <= write;
      bist_addr <= address;
      bist_data <= background;
      bist_cmp <= !write;
    end
  end

endmodule
