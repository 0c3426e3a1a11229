// Lane receiver

module lane_receiver
  import toulonet_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic [31:0] rx_data,
  input  logic [5:0]  read_pointer_gray,
  output logic        write_enable,
  output logic [4:0]  write_address,
  output logic [45:0] write_data,
  output logic [5:0]  write_pointer_gray,
  output logic        locked
);

  typedef enum logic [1:0] {
    HUNT,
    VERIFY,
    LOCK
  } align_state_t;

  localparam logic [5:0] FILL_LIMIT = 6'd24;

  function automatic logic [3:0] crossing_parity(input logic [11:0] crossing);
    return crossing[3:0] ^ crossing[7:4] ^ crossing[11:8];
  endfunction

  // register the link words
  logic [31:0] rx_data_q;
  logic [31:0] previous_q;

  always_ff @(posedge clock) begin
    rx_data_q <= rx_data;
    previous_q <= rx_data_q;
  end

  // test every offset for a header
  logic [63:0] window;
  logic [31:0] sync_found;
  logic [31:0] parity_found;
  logic [31:0] header_found;

  assign window = {previous_q, rx_data_q};

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      sync_found[k] = window[63 - k -: 16] == SYNC_PATTERN;
      parity_found[k] = crossing_parity(window[47 - k -: 12]) == window[35 - k -: 4];
      header_found[k] = sync_found[k] & parity_found[k];
    end
  end

  // pick the lowest offset
  logic [4:0] hunt_offset;

  always_comb begin
    hunt_offset = '0;
    for (int k = 31; k >= 0; k--) begin
      if (header_found[k]) begin
        hunt_offset = 5'(k);
      end
    end
  end

  // align at the locked offset
  align_state_t state_q;
  logic [4:0] offset_q;
  logic [31:0] aligned;
  logic sync_match;
  logic parity_match;

  assign aligned = window[63 - offset_q -: 32];
  assign sync_match = sync_found[offset_q];
  assign parity_match = parity_found[offset_q];

  // read pointer from the core
  logic [5:0] read_pointer_sync;
  logic [5:0] read_pointer;

  sync_bits #(.WIDTH(6)) u_read_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (read_pointer_gray),
    .data_out (read_pointer_sync)
  );

  assign read_pointer = read_pointer_sync ^ (read_pointer_sync >> 1) ^ (read_pointer_sync >> 2) ^ (read_pointer_sync >> 3) ^ (read_pointer_sync >> 4) ^ (read_pointer_sync >> 5);

  // check room for a whole frame
  // The last record of the previous frame is still in the write register at its next header, so it
  // is counted here.
  logic write_enable_q;
  logic [5:0] write_pointer_q;
  logic [5:0] write_pointer_next;
  logic [5:0] fill;
  logic room;

  assign write_pointer_next = write_pointer_q + 6'(write_enable_q);
  assign fill = write_pointer_next - read_pointer;
  assign room = fill <= FILL_LIMIT;

  // step the alignment state
  logic [2:0] word_index_q;
  logic [1:0] header_count_q;
  logic [1:0] miss_count_q;
  logic locked_q;
  align_state_t state_next;
  logic [4:0] offset_next;
  logic [1:0] header_count_next;
  logic [1:0] miss_count_next;
  logic frame_start;

  always_comb begin
    state_next = state_q;
    offset_next = offset_q;
    header_count_next = header_count_q;
    miss_count_next = miss_count_q;
    frame_start = 1'b0;
    case (state_q)
      HUNT: begin
        header_count_next = 2'd1;
        if (|header_found) begin
          state_next = VERIFY;
          offset_next = hunt_offset;
        end
      end
      VERIFY: begin
        if (word_index_q == 3'd0) begin
          if (!(sync_match && parity_match)) begin
            state_next = HUNT;
          end else if (header_count_q == 2'd3) begin
            state_next = LOCK;
            miss_count_next = 2'd0;
            frame_start = 1'b1;
          end else begin
            header_count_next = header_count_q + 2'd1;
          end
        end
      end
      default: begin
        if (word_index_q == 3'd0) begin
          if (sync_match) begin
            miss_count_next = 2'd0;
            frame_start = 1'b1;
          end else if (miss_count_q == 2'd3) begin
            state_next = HUNT;
          end else begin
            miss_count_next = miss_count_q + 2'd1;
            frame_start = 1'b1;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state_q <= HUNT;
      offset_q <= '0;
      word_index_q <= '0;
      header_count_q <= '0;
      miss_count_q <= '0;
      locked_q <= 1'b0;
    end else begin
      state_q <= state_next;
      offset_q <= offset_next;
      word_index_q <= (state_q == HUNT) ? 3'd1 : word_index_q + 3'd1;
      header_count_q <= header_count_next;
      miss_count_q <= miss_count_next;
      locked_q <= state_next == LOCK;
    end
  end

  // form the records
  logic [11:0] frame_crossing_q;
  logic dropped_q;
  logic frame_write_q;
  logic [45:0] write_data_q;
  logic [5:0] write_pointer_gray_q;
  logic [45:0] header_record;
  logic [45:0] hit_record;
  logic [45:0] idle_record;

  assign header_record = {1'b1, !parity_match, !sync_match, dropped_q, 30'd0, aligned[15:4]};
  assign hit_record = {2'b01, aligned[30:24], frame_crossing_q[4:0], aligned[23:11], aligned[10:4], frame_crossing_q};
  assign idle_record = {34'd0, frame_crossing_q};

  // write whole frames

  always_ff @(posedge clock) begin
    if (frame_start) begin
      write_data_q <= header_record;
      frame_crossing_q <= aligned[15:4];
    end else if (aligned[31]) begin
      write_data_q <= hit_record;
    end else begin
      write_data_q <= idle_record;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      frame_write_q <= 1'b0;
      dropped_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else if (frame_start) begin
      frame_write_q <= room;
      dropped_q <= !room;
      write_enable_q <= room;
    end else if (state_next != LOCK) begin
      frame_write_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= frame_write_q;
    end
  end

  // advance the write pointer at the write, and its Gray code one cycle later
  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer_q <= '0;
      write_pointer_gray_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_next;
      write_pointer_gray_q <= write_pointer_q ^ (write_pointer_q >> 1);
    end
  end

  assign write_enable = write_enable_q;
  assign write_address = write_pointer_q[4:0];
  assign write_data = write_data_q;
  assign write_pointer_gray = write_pointer_gray_q;
  assign locked = locked_q;

endmodule
