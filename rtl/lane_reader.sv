// Lane reader

module lane_reader (
  input  logic        clock,
  input  logic        reset,
  input  logic [5:0]  write_pointer_gray,
  input  logic        locked_async,
  input  logic [45:0] read_data,
  input  logic [11:0] expected_crossing,
  input  logic        expected_change,
  input  logic        expected_valid,
  input  logic        start_read,
  input  logic        start_discard,
  output logic        read_enable,
  output logic [4:0]  read_address,
  output logic [5:0]  read_pointer_gray,
  output logic        locked,
  output logic        head_known,
  output logic        head_good,
  output logic        head_complete,
  output logic        head_equal,
  output logic        head_older,
  output logic        head_beyond_next,
  output logic        catching_up,
  output logic [11:0] head_crossing,
  output logic        release_data
);

  typedef enum logic [2:0] {
    IDLE,
    PEEK_ADDRESS,
    PEEK_DATA,
    DISCARD,
    READ
  } reader_state_t;

  // synchronize the write pointer and the lock level
  logic [5:0] write_pointer_sync;
  logic locked_sync;

  sync_bits #(.WIDTH(6)) u_write_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (write_pointer_gray),
    .data_out (write_pointer_sync)
  );

  sync_bits #(.WIDTH(1)) u_lock_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (locked_async),
    .data_out (locked_sync)
  );

  // convert the write pointer to binary
  logic [5:0] write_pointer_binary;
  logic [5:0] write_pointer_q;

  assign write_pointer_binary = write_pointer_sync ^ (write_pointer_sync >> 1) ^ (write_pointer_sync >> 2) ^ (write_pointer_sync >> 3) ^ (write_pointer_sync >> 4) ^ (write_pointer_sync >> 5);

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_binary;
    end
  end

  // measure the head group
  reader_state_t state_q;
  logic [5:0] read_pointer_q;
  logic [5:0] fill;
  logic available;
  logic complete;

  assign fill = write_pointer_q - read_pointer_q;
  assign available = fill != 6'd0;
  assign complete = fill[5:3] != 3'd0;

  // compare the head crossing with E, modulo 4096
  // The comparison is registered to keep the subtraction out of the class path. It is stale for
  // the cycle after a new header or a new E, and the head counts as unknown in that cycle.
  logic header_known_q;
  logic header_bad_q;
  logic [11:0] header_crossing_q;
  logic [11:0] distance;
  logic equal_q;
  logic older_q;
  logic beyond_next_q;
  logic relation_stale_q;

  assign distance = header_crossing_q - expected_crossing;

  always_ff @(posedge clock) begin
    equal_q <= distance == 12'd0;
    older_q <= distance[11] && (distance[10:0] != 11'd0);
    beyond_next_q <= distance[11] ? (distance[10:1] == 10'd0) : (distance[10:1] != 10'd0);
  end

  // choose the next action
  // A lane stays catching up after discarding an older group until its next header is known and
  // compared with E, including the cycle in which the comparison is stale, so that its pause has
  // no gap.
  // Groups left from an earlier locked period are drained while the lane is unlocked. After a long
  // outage their crossing numbers can read as later than E, and they would block the buffer.
  logic idle_known;
  logic discard_now;

  assign idle_known = (state_q == IDLE) && header_known_q && !relation_stale_q;
  assign discard_now = complete && (!locked_sync || (header_known_q && (header_bad_q || start_discard || (older_q && expected_valid && !relation_stale_q))));

  // step the reader
  logic [2:0] count_q;
  logic read_enable_q;
  logic catching_up_q;
  logic release_data_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      state_q <= IDLE;
      count_q <= '0;
      read_enable_q <= 1'b0;
      header_known_q <= 1'b0;
      catching_up_q <= 1'b0;
      read_pointer_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          count_q <= '0;
          if (start_read) begin
            state_q <= READ;
            read_enable_q <= 1'b1;
            header_known_q <= 1'b0;
            catching_up_q <= 1'b0;
          end else if (discard_now) begin
            state_q <= DISCARD;
            header_known_q <= 1'b0;
            catching_up_q <= header_known_q && !header_bad_q && older_q && expected_valid && !relation_stale_q;
          end else if (!header_known_q && available) begin
            state_q <= PEEK_ADDRESS;
            read_enable_q <= 1'b1;
          end else if (idle_known) begin
            catching_up_q <= 1'b0;
          end
        end
        PEEK_ADDRESS: begin
          state_q <= PEEK_DATA;
          read_enable_q <= 1'b0;
        end
        PEEK_DATA: begin
          state_q <= IDLE;
          header_known_q <= 1'b1;
        end
        DISCARD: begin
          count_q <= count_q + 3'd1;
          read_pointer_q <= read_pointer_q + 6'd1;
          if (count_q == 3'd7) begin
            state_q <= IDLE;
          end
        end
        default: begin
          count_q <= count_q + 3'd1;
          read_pointer_q <= read_pointer_q + 6'd1;
          if (count_q == 3'd7) begin
            state_q <= IDLE;
            read_enable_q <= 1'b0;
          end
        end
      endcase
      if (!locked_sync) begin
        catching_up_q <= 1'b0;
      end
    end
  end

  // keep the peeked header
  // A record without the header bit in the first entry of a group is treated as a bad header.
  always_ff @(posedge clock) begin
    if (state_q == PEEK_DATA) begin
      header_crossing_q <= read_data[11:0];
      header_bad_q <= !read_data[45] || read_data[44] || read_data[43];
    end
  end

  // register the Gray read pointer one cycle after the read
  logic [5:0] read_pointer_gray_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_pointer_gray_q <= '0;
      release_data_q <= 1'b0;
      relation_stale_q <= 1'b1;
    end else begin
      relation_stale_q <= expected_change || (state_q == PEEK_DATA);
      read_pointer_gray_q <= read_pointer_q ^ (read_pointer_q >> 1);
      release_data_q <= state_q == READ;
    end
  end

  assign read_enable = read_enable_q;
  assign read_address = read_pointer_q[4:0];
  assign read_pointer_gray = read_pointer_gray_q;
  assign locked = locked_sync;
  assign head_known = idle_known;
  assign head_good = !header_bad_q;
  assign head_complete = complete;
  assign head_equal = equal_q;
  assign head_older = older_q;
  assign head_beyond_next = beyond_next_q;
  assign catching_up = catching_up_q;
  assign head_crossing = header_crossing_q;
  assign release_data = release_data_q;

endmodule
