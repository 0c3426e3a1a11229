// Accept queue and readout engine

module readout (
  input  logic         core_clock,
  input  logic         cfg_clock,
  input  logic         core_reset,
  input  logic         store_reset,
  input  logic         cfg_reset,
  input  logic         port_reset,
  input  logic         scan_en,
  input  logic         accept_valid,
  input  logic [11:0]  accept_crossing,
  output logic         accept_ready,
  input  logic         store_write,
  input  logic [7:0]   store_address,
  input  logic [11:0]  store_crossing,
  output logic         store_read,
  output logic [7:0]   store_read_address,
  input  logic [127:0] read_data_a,
  input  logic [127:0] read_data_b,
  output logic [63:0]  readout_data,
  output logic         readout_valid,
  output logic         readout_last,
  input  logic         readout_ready
);

  localparam int QUEUE_DEPTH = 4;
  localparam int NEAR_LIMIT = 16;
  localparam int HALF_RANGE = 2048;
  localparam logic [2:0] LAST_BEAT = 3'd4;
  localparam logic [2:0] BEATS_DONE = 3'd5;

  localparam logic [1:0] ENGINE_IDLE = 2'd0;
  localparam logic [1:0] ENGINE_CHECK = 2'd1;
  localparam logic [1:0] ENGINE_CAPTURE = 2'd2;
  localparam logic [1:0] ENGINE_SEND = 2'd3;

  // cfg side
  logic [QUEUE_DEPTH-1:0][11:0] queue_q;
  logic [1:0] write_pointer_q;
  logic [1:0] read_pointer_q;
  logic [2:0] count_q;
  logic       pop_ack_q;
  logic       push;
  logic       pop;

  // core side
  logic         pop_request_q;
  logic [1:0]   state_q;
  logic [11:0]  accept_q;
  logic         map_bit_q;
  logic         no_data_q;
  logic [2:0]   beat_q;
  logic [255:0] valid_map_q;
  logic [11:0]  last_written_q;
  logic         written_q;
  logic [127:0] hold_a_q;
  logic [127:0] hold_b_q;
  logic         hold_clock;
  logic [63:0]  readout_data_q;
  logic         readout_valid_q;
  logic         readout_last_q;

  logic        head_valid;
  logic [11:0] distance;
  logic        must_wait;
  logic        beyond_window;
  logic        entry_match;
  logic        beat_load;
  logic        last_taken;
  logic [63:0] beat_word;

  // Take accepts while there is room
  assign accept_ready = (count_q != 3'(QUEUE_DEPTH)) && !cfg_reset;
  assign push = accept_valid && accept_ready;

  // Pop when the engine's request level differs from the acknowledge
  assign pop = (pop_request_q != pop_ack_q) && (count_q != 3'd0);

  always_ff @(posedge cfg_clock) begin
    if (push) begin
      queue_q[write_pointer_q] <= accept_crossing;
    end
  end

  always_ff @(posedge cfg_clock) begin
    if (cfg_reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      pop_ack_q <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_q + 3'(push) - 3'(pop);
      pop_ack_q <= pop_request_q;
    end
  end

  // Track what the stores hold
  always_ff @(posedge core_clock) begin
    if (store_reset) begin
      valid_map_q <= '0;
      last_written_q <= '0;
      written_q <= 1'b0;
    end else if (store_write) begin
      valid_map_q[store_address] <= 1'b1;
      last_written_q <= store_crossing;
      written_q <= 1'b1;
    end
  end

  // Classify the head accept against the last crossing written
  // The queue registers are read straight from the cfg side, because the two clocks are
  // timed together. The head is only used once the acknowledge has caught up with the request.
  assign head_valid = (count_q != 3'd0) && (pop_request_q == pop_ack_q);
  assign distance = accept_q - last_written_q;
  assign must_wait = !written_q || ((distance >= 12'd1) && (distance <= 12'(NEAR_LIMIT)));
  assign beyond_window = (distance > 12'(NEAR_LIMIT)) && (distance <= 12'(HALF_RANGE));

  // Read only in a cycle without a store write, because the write takes the port
  assign store_read = (state_q == ENGINE_CHECK) && !must_wait && !beyond_window && !store_write;
  assign store_read_address = accept_q[7:0];

  // Decide on the words read
  assign entry_match = map_bit_q && (read_data_a[127:116] == accept_q) && (read_data_b[127:116] == accept_q);

  // Engine
  assign beat_load = (state_q == ENGINE_SEND) && (beat_q != BEATS_DONE) && (!readout_valid_q || readout_ready);
  assign last_taken = readout_valid_q && readout_last_q && readout_ready;

  // Clear the pop request with the queue's own reset, as the acknowledge is. The engine's copy
  // of a reset arrives earlier, and clearing the request with it would pop an entry.
  always_ff @(posedge core_clock) begin
    if (cfg_reset) begin
      pop_request_q <= 1'b0;
    end else if (last_taken && !core_reset) begin
      pop_request_q <= !pop_request_q;
    end
  end

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      state_q <= ENGINE_IDLE;
      beat_q <= '0;
      no_data_q <= 1'b0;
      map_bit_q <= 1'b0;
      accept_q <= '0;
    end else begin
      case (state_q)
        ENGINE_IDLE: begin
          if (head_valid) begin
            accept_q <= queue_q[read_pointer_q];
            state_q <= ENGINE_CHECK;
          end
        end
        ENGINE_CHECK: begin
          if (!must_wait && beyond_window) begin
            no_data_q <= 1'b1;
            beat_q <= '0;
            state_q <= ENGINE_SEND;
          end else if (store_read) begin
            map_bit_q <= valid_map_q[accept_q[7:0]];
            state_q <= ENGINE_CAPTURE;
          end
        end
        ENGINE_CAPTURE: begin
          no_data_q <= !entry_match;
          beat_q <= '0;
          state_q <= ENGINE_SEND;
        end
        default: begin
          if (beat_load) begin
            beat_q <= beat_q + 3'd1;
          end
          if (last_taken) begin
            state_q <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the words read for the whole event
  clock_gate u_gate (
    .clock(core_clock),
    .enable((state_q == ENGINE_CAPTURE) || core_reset),
    .test_enable(scan_en),
    .gated_clock(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_a_q <= read_data_a;
    hold_b_q <= read_data_b;
  end

  // Select the beat
  always_comb begin
    case (beat_q)
      3'd0: beat_word = {accept_q, no_data_q, 51'd0};
      3'd1: beat_word = hold_a_q[127:64];
      3'd2: beat_word = hold_a_q[63:0];
      3'd3: beat_word = hold_b_q[127:64];
      default: beat_word = hold_b_q[63:0];
    endcase
    if (no_data_q && (beat_q != 3'd0)) begin
      beat_word = '0;
    end
  end

  // Output register, held while the receiver stalls
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      readout_valid_q <= 1'b0;
      readout_last_q <= 1'b0;
      readout_data_q <= '0;
    end else if (beat_load) begin
      readout_valid_q <= 1'b1;
      readout_last_q <= (beat_q == LAST_BEAT);
      readout_data_q <= beat_word;
    end else if (readout_ready) begin
      readout_valid_q <= 1'b0;
      readout_last_q <= 1'b0;
    end
  end

  assign readout_data = readout_data_q;
  assign readout_valid = readout_valid_q && !port_reset;
  assign readout_last = readout_last_q && !port_reset;

endmodule
