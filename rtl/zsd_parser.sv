// The fragment parser takes link words into a six-word queue behind the link's edge
// register, feeds the decoder bank the three words after the current one, and walks
// the current word through event headers, channel headers and payload. Payload words
// go to the resolver, whose count of codes ends each block. A decode that ran short
// of words is repeated on the current word once the resolver reports the wait.
module zsd_parser
  import zsd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Link
  input  logic [15:0] link_data,
  input  logic        link_valid,
  output logic        link_ready,

  // Lane control
  input  logic        enable,
  input  logic        bist_stop,
  input  logic [15:0] bist_stop_event,
  input  logic        freeze,
  input  logic        stall,

  // Decoder bank
  output logic [47:0] window,
  output logic [1:0]  window_words,
  output logic        decode_load,

  // Resolver
  output logic        run,
  output logic        payload,
  output logic        block_start,
  output logic [5:0]  block_count,
  input  logic [2:0]  resolved,
  input  logic        consume,
  input  logic        header_next,
  input  logic        code_error,
  input  logic        data_wait,

  // Tokens to the predictor
  output logic        token_valid,
  output logic [1:0]  token_kind,
  output logic [21:0] token_fields,

  // Status
  output logic        stopped,
  output logic [15:0] parsed_event,
  output logic        parsed_valid,
  output logic        bad_header,
  output logic        bad_channel,
  output logic        bad_code
);

  localparam int DEPTH = 6;

  typedef enum logic [1:0] {
    EVENT_FIRST,
    EVENT_SECOND,
    CHANNEL,
    PAYLOAD
  } mode_t;

  // Link edge register
  logic [15:0] edge_data;
  logic        edge_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_data <= '0;
      edge_valid <= 1'b0;
    end else begin
      edge_data <= link_data;
      edge_valid <= link_valid && link_ready;
    end
  end

  // Word queue, current word in entry 0
  logic [DEPTH-1:0][15:0] queue;
  logic [2:0]             queue_count;
  logic [2:0]             count_next;
  logic                   advance;

  assign count_next = queue_count - 3'(advance) + 3'(edge_valid);

  // The advance comes late from the resolver, so it selects between two prepared entries.
  logic [DEPTH-1:0][15:0] queue_held;
  logic [DEPTH-1:0][15:0] queue_popped;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      queue_held[i] = edge_valid && 3'(i) == queue_count ? edge_data : queue[i];
      if (i == DEPTH - 1) begin
        queue_popped[i] = queue[i];
      end else begin
        queue_popped[i] = edge_valid && 3'(i + 1) == queue_count ? edge_data : queue[i+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      queue_count <= '0;
    end else begin
      queue <= advance ? queue_popped : queue_held;
      queue_count <= count_next;
    end
  end

  // Ready is registered, so a word can still arrive in the cycle after ready falls
  // while another waits in the edge register. Two entries are kept in reserve.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= 4'(count_next) + 4'(link_ready) < 4'(DEPTH);
    end
  end

  // Decoder window
  // Normally the bank decodes the word after the current one, ready for the advance.
  // After a wait for words it decodes the current word again. The window is taken
  // from the next queue state into its own register, so the decoders start at flops.
  logic        refresh;
  logic        refresh_next;
  logic [47:0] window_next;
  logic [1:0]  window_words_next;

  assign refresh_next = run && payload && data_wait;

  always_comb begin
    if (refresh_next) begin
      window_next = {queue_held[0], queue_held[1], queue_held[2]};
      window_words_next = count_next > 3'd3 ? 2'd3 : 2'(count_next);
    end else begin
      window_next = advance ? {queue_popped[1], queue_popped[2], queue_popped[3]} : {queue_held[1], queue_held[2], queue_held[3]};
      window_words_next = count_next > 3'd4 ? 2'd3 : (count_next == 3'd0 ? 2'd0 : 2'(count_next - 3'd1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh <= 1'b0;
      window <= '0;
      window_words <= '0;
    end else begin
      refresh <= refresh_next;
      window <= window_next;
      window_words <= window_words_next;
    end
  end

  assign run = !stall && !refresh;
  assign decode_load = advance || refresh;

  // Header checks
  logic [15:0] word;
  logic        word_present;
  logic        first_valid;
  logic [5:0]  channel_count;
  logic [6:0]  channel_end;
  logic        channel_skip;
  logic [15:0] stop_distance;
  logic        number_later;
  logic        stop_here;
  logic        hunting;

  assign word = queue[0];
  assign word_present = queue_count != 3'd0;
  assign first_valid = word[15:12] == EVENT_MARKER && word[11:6] == '0 && word[5:0] <= 6'(MAX_BLOCKS);
  assign channel_count = word[10:5];
  assign channel_end = 7'(channel_count) + 7'(word[4:0]);
  assign channel_skip = channel_count == '0 || channel_count > 6'(MAX_SAMPLES) || channel_end > 7'(MAX_SAMPLES);

  // Stop at the header
  // An MBIST stop compares the event number in the word after a valid first header
  // word, so the lane also holds while that word has not arrived. A lane whose
  // latest event is before the stop event waits for its next header instead of
  // stopping, and does not count as stopped while it holds for an event number.
  // Once the lane has reported itself stopped it stays frozen until the stop is
  // released, whatever arrives on its link and whatever is written to its enable.
  // Only a change of the stop event lifts the freeze, for the cycle in which the
  // change arrives: the lane then applies the stop rule to the new number. The
  // controller changes the stop event only before the run, and starts the run
  // only once every lane has reported itself stopped again. A hunting lane drops a
  // far header before the stop rule sees its number, so that a false header never
  // stops a lane.
  logic [15:0] behind_distance;
  logic        behind;
  logic        hunt_drop;
  logic        number_wait;
  logic [15:0] stop_event_seen;
  logic        stop_raised;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_event_seen <= '0;
    end else begin
      stop_event_seen <= bist_stop_event;
    end
  end

  assign stop_raised = bist_stop_event != stop_event_seen;
  assign stop_distance = queue[1] - bist_stop_event;
  assign number_later = stop_distance != '0 && !stop_distance[15];
  assign behind_distance = bist_stop_event - parsed_event;
  assign behind = parsed_valid && behind_distance != '0 && !behind_distance[15];
  assign number_wait = enable && bist_stop && behind && first_valid && queue_count < 3'd2;
  assign stop_here = !enable || (freeze && !stop_raised)
                  || (bist_stop && ((!word_present && !behind) || (first_valid && (queue_count < 3'd2 || (number_later && !hunt_drop)))));

  // Hunt after a code error or a bad first header word
  // While hunting, a valid first header word starts an event only if the number
  // after it is 1 to HUNT_WINDOW later than the lane's latest event, or than the
  // number of the last header that this hunt dropped. Another valid first header
  // word is dropped with the hunt going on at its number word, and its number is
  // kept, so that a link that skipped more events than that is taken again at its
  // second header. That number word, tried as a first header word in turn, is
  // measured against the latest event alone, and if dropped leaves the kept number
  // as it is (hunt_echo): an event number that passes the header test would
  // otherwise be measured against itself, with the channel header after it as its
  // number, and replace the kept event number with that channel header. A payload
  // word taken for a header therefore costs at most the events up to its number,
  // and one within reach is rare. The hunt after a bad first header word also
  // takes a repeat of the latest number, and keeps flagging bad words. Before the
  // lane's first header since reset there is no latest event to measure against:
  // that hunt drops the first valid first header word it finds and measures later
  // ones against the dropped number.
  localparam logic [15:0] HUNT_WINDOW = 16'd255;

  logic        header_hunt;
  logic [15:0] hunt_number;
  logic        hunt_number_valid;
  logic        hunt_echo;
  logic [15:0] latest_distance;
  logic [15:0] dropped_distance;
  logic        hunt_near;
  logic        hunt_check;
  logic        hunt_wait;

  assign latest_distance = queue[1] - parsed_event;
  assign dropped_distance = queue[1] - hunt_number;
  assign hunt_near = (parsed_valid && latest_distance <= HUNT_WINDOW && (latest_distance != '0 || header_hunt))
                  || (hunt_number_valid && !hunt_echo && dropped_distance != '0 && dropped_distance <= HUNT_WINDOW);
  assign hunt_check = (hunting || header_hunt) && first_valid;
  assign hunt_wait = hunt_check && queue_count < 3'd2;
  assign hunt_drop = hunt_check && !hunt_near;

  // Framing
  mode_t       mode;
  logic        end_pending;
  logic [5:0]  declared;
  logic [5:0]  blocks_left;

  logic        take;
  logic [1:0]  take_kind;
  logic [21:0] take_fields;

  assign payload = mode == PAYLOAD;
  assign block_start = mode == CHANNEL && word_present;
  assign block_count = channel_count;
  assign stopped = mode == EVENT_FIRST && !end_pending && stop_here && !number_wait;

  always_comb begin
    advance = 1'b0;
    take = 1'b0;
    take_kind = TOKEN_END;
    take_fields = '0;
    bad_header = 1'b0;
    bad_channel = 1'b0;
    bad_code = 1'b0;
    if (run) begin
      case (mode)
        EVENT_FIRST: begin
          take = end_pending;
          advance = word_present && !stop_here && !hunt_wait;
          bad_header = advance && !first_valid && !hunting;
        end
        EVENT_SECOND: begin
          advance = word_present;
          take = word_present;
          take_kind = TOKEN_EVENT;
          take_fields = {declared, word};
        end
        CHANNEL: begin
          advance = word_present;
          take = word_present;
          take_kind = TOKEN_BLOCK;
          take_fields = {5'b00000, channel_skip, word};
          bad_channel = word_present && channel_skip;
        end
        default: begin
          advance = consume || code_error;
          take = code_error || resolved != '0;
          take_kind = code_error ? TOKEN_END : TOKEN_SAMPLES;
          take_fields = {21'b0, code_error};
          bad_code = code_error;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= EVENT_FIRST;
      end_pending <= 1'b0;
      hunting <= 1'b0;
      header_hunt <= 1'b0;
      hunt_number <= '0;
      hunt_number_valid <= 1'b0;
      hunt_echo <= 1'b0;
      declared <= '0;
      blocks_left <= '0;
      parsed_event <= '0;
      parsed_valid <= 1'b0;
    end else if (run) begin
      case (mode)
        EVENT_FIRST: begin
          end_pending <= 1'b0;
          if (advance) begin
            hunt_echo <= hunt_drop && !hunt_echo;
          end
          if (bad_header && !header_hunt) begin
            header_hunt <= 1'b1;
            hunt_number_valid <= 1'b0;
          end else if (advance && hunt_drop) begin
            if (!hunt_echo) begin
              hunt_number <= queue[1];
              hunt_number_valid <= 1'b1;
            end
          end else if (advance && first_valid) begin
            mode <= EVENT_SECOND;
            hunting <= 1'b0;
            header_hunt <= 1'b0;
            hunt_number_valid <= 1'b0;
            declared <= word[5:0];
          end
        end
        EVENT_SECOND: begin
          if (word_present) begin
            parsed_event <= word;
            parsed_valid <= 1'b1;
            blocks_left <= declared;
            if (declared == '0) begin
              mode <= EVENT_FIRST;
              end_pending <= 1'b1;
            end else begin
              mode <= CHANNEL;
            end
          end
        end
        CHANNEL: begin
          if (word_present) begin
            blocks_left <= blocks_left - 6'd1;
            if (channel_count != '0) begin
              mode <= PAYLOAD;
            end else if (blocks_left == 6'd1) begin
              mode <= EVENT_FIRST;
              end_pending <= 1'b1;
            end
          end
        end
        default: begin
          if (code_error) begin
            mode <= EVENT_FIRST;
            hunting <= 1'b1;
            hunt_number_valid <= 1'b0;
          end else if (consume && header_next) begin
            if (blocks_left == '0) begin
              mode <= EVENT_FIRST;
              end_pending <= 1'b1;
            end else begin
              mode <= CHANNEL;
            end
          end
        end
      endcase
    end
  end

  // Token register
  logic token_clk;

  zsd_clock_gate u_token_gate (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      token_kind <= TOKEN_EVENT;
      token_fields <= '0;
    end else begin
      token_valid <= take;
      token_kind <= take_kind;
      token_fields <= take_fields;
    end
  end

endmodule
