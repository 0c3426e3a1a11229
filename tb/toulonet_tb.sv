// Toulonet-PUD testbench

module toulonet_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // case limits
  localparam int MAX_CROSSINGS = 4096;
  localparam int MAX_LANE_WORDS = MAX_CROSSINGS * 64;
  localparam int MAX_CONFIG = 256;
  localparam int AXI_GUARD = 400;

  // register map
  localparam logic [11:0] IDENTITY_ADDRESS = 12'h000;
  localparam logic [11:0] SIZE_ADDRESS = 12'h004;
  localparam logic [11:0] LANE_OFFSET_ADDRESS = 12'h010;
  localparam logic [11:0] COINCIDENCE_ADDRESS = 12'h030;
  localparam logic [11:0] MIN_PLANES_ADDRESS = 12'h034;
  localparam logic [11:0] CLUSTER_WINDOW_ADDRESS = 12'h038;
  localparam logic [11:0] WEIGHTS_ADDRESS = 12'h03C;
  localparam logic [11:0] UNPAIRED_ADDRESS = 12'h040;
  localparam logic [11:0] LANE_STATUS_ADDRESS = 12'h080;
  localparam logic [11:0] RELEASED_ADDRESS = 12'h084;
  localparam logic [11:0] MISSING_ADDRESS = 12'h088;
  localparam logic [11:0] LOST_ADDRESS = 12'h08C;
  localparam logic [11:0] ABSORBED_ADDRESS = 12'h090;
  localparam logic [31:0] IDENTITY_VALUE = 32'h5450_0001;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // The specification starts the matcher 15 cycles before the trigger word leaves, and releases a
  // crossing 39 cycles before its trigger word
  localparam int MATCH_TO_TRIGGER = 15;
  localparam int RELEASE_TO_TRIGGER = 39;

  // care bits of expect.hex
  localparam int CARE_WORD = 0;
  localparam int CARE_RELOAD = 1;
  localparam int CARE_LATE_JOIN = 2;

  localparam int OUTAGE_GAP_WORDS = 24;
  localparam int LATE_LANE_WORDS = 8;
  localparam int SKEW_LIMIT_WORDS = 12;
  localparam int WANDER_WORDS = 1;

  // Frames sent after the case in the faults run: a settling time, then eight headers with a parity
  // error on each lane in turn, each followed by good frames in which the lane joins again
  localparam int TAIL_SETTLE = 8;
  localparam int TAIL_STEP = 12;
  localparam int TAIL_BAD = 8;
  localparam int TAIL_FRAMES = TAIL_SETTLE + 8 * TAIL_STEP + 4;
  localparam int TAIL_AGE = 16;

  // A WAIT holds a release by at most 6 cycles, so releases that no lane may pause come at most 30
  // cycles apart
  localparam int RELEASE_SPACING = 24;
  localparam int WAIT_CYCLES = 6;

  localparam int WINDOW_EARLY = -97;
  localparam int WINDOW_LATE = -2;
  localparam int SWEEP_MARGIN = 3;

  // readout answer classes
  localparam int CLASS_NONE_WRITTEN = 0;
  localparam int CLASS_PRESENT = 1;
  localparam int CLASS_NEAR = 2;
  localparam int CLASS_FAR = 3;
  localparam int CLASS_ABSENT = 4;

  // readout_ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;

  typedef struct {
    int crossing;
    longint accept_cycle;
    int accept_class;
    bit queue_was_empty;
    bit jumped;
  } accept_record_t;

  // design ports
  logic clk_core;
  logic rst_core_n;
  logic rst_cfg_n;
  logic [7:0] rst_rx_n;
  logic [255:0] tracker_in;
  logic [255:0] tracker_out;
  logic [127:0] trigger_word;
  logic trigger_valid;
  logic [63:0] readout_data;
  logic readout_valid;
  logic readout_last;
  logic readout_ready;
  logic [11:0] axi_awaddr;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [11:0] axi_araddr;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;
  logic accept_valid;
  logic [11:0] accept_crossing;
  logic accept_ready;
  logic cfg_phase;
  logic clk_scan;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // run settings
  string test_name;
  string case_name;
  int seed;
  int skew_words;
  int period_ps;
  int half_ps;
  int lane_period_ps;
  int data_delay_ps;
  bit clocks_go;
  bit trace;
  int error_limit;

  // case data
  logic [31:0] meta_lines [0:15];
  logic [43:0] config_lines [0:MAX_CONFIG-1];
  logic [31:0] lane_words [0:MAX_LANE_WORDS-1];
  logic [255:0] tracker_words [0:MAX_CROSSINGS-1];
  logic [131:0] expect_words [0:MAX_CROSSINGS-1];
  logic [255:0] store_words [0:MAX_CROSSINGS-1];
  int crossings;
  int first_crossing;
  int config_count;
  int warmup;
  int bit_offset [8];
  logic [31:0] expected_lost;
  logic [31:0] expected_absorbed;
  logic [31:0] case_register [0:31];

  // lane timing
  longint lane_origin_ps;
  longint lane_delay_ps [8];
  longint wander_direction [8];
  longint wander_start [8];
  longint wander_half_edges;
  longint wander_amplitude_ps;
  longint stream_start;
  int gap_count;
  int gap_index [8];
  int gap_words [8];
  logic [7:0] gap_lanes [8];
  longint lane_edge_count [8];
  bit stream_active;
  int tail_frames;
  bit shift_framing;
  bit scan_framing;
  bit core_stopped;
  int scan_word_index;

  // monitor state
  longint cycle;
  longint cfg_edges;
  bit cfg_edge_now;
  bit monitor_on;
  int errors;
  bit finished;
  logic previous_cfg_phase;
  bit previous_cfg_phase_valid;
  longint joint_release_cycle;

  // reset pin bookkeeping
  longint core_low_cycle;
  longint cfg_low_cycle;
  longint core_low_cfg_edge;
  longint cfg_low_cfg_edge;
  longint core_high_cycle;
  longint cfg_high_cycle;

  // tracker bus
  logic [255:0] bus_history [0:3];
  longint bus_first_cycle;
  bit bus_started;
  int next_hypothesis;
  bit hypothesis_sent [0:MAX_CROSSINGS-1];
  longint hypothesis_cycle [0:MAX_CROSSINGS-1];
  longint delta_estimate;
  bit sweep_on;
  int sweep_first;
  int sweep_low;
  int sweep_span;
  int sweep_step;
  int sweep_phase;
  int sweep_seen_low;
  int sweep_seen_high;
  int sweep_count;
  int default_offset;
  int trigger_after_match;

  // trigger checking
  bit checking;
  bit continuity;
  bit armed;
  bit skip_compare;
  longint resume_cycle;
  logic [7:0] allowed_missing;
  bit suspended;
  bit lane_missing_seen;
  int excuse_from;
  int previous_crossing;
  int last_index;
  bit case_done;
  bit seen [0:MAX_CROSSINGS-1];
  bit excused [0:MAX_CROSSINGS-1];
  bit trusted [0:MAX_CROSSINGS-1];
  longint last_trigger_cycle;
  int compared_words;
  int crossing_only_words;
  int trigger_count;
  int missing_crossings;
  int missing_marks;
  int lost_flag_crossings;
  int spacing [$];
  int latency_largest;
  longint release_after [int];
  longint release_by [int];
  int release_latency_largest;
  int release_latency_low;
  int release_latency_high;
  int release_latency_count;
  int checking_starts;
  bit outage_open;
  int reload_targets;
  int reload_targets_met;
  bit status_fixed;
  bit reload_open;
  bit reload_taken;
  int reload_count;
  int tail_seen;
  int tail_previous_frame;
  longint tail_previous_cycle;
  int tail_spacing_largest;
  int tail_spacing_count;

  // store and readout
  bit any_written;
  int last_written;
  int entry_owner [0:255];
  accept_record_t expected_accepts [$];
  bit event_open;
  int beat_index;
  logic [63:0] beats [0:4];
  longint header_cycle;
  int header_class;
  bit header_classified;
  logic previous_readout_valid;
  logic previous_readout_ready;
  logic [63:0] previous_readout_data;
  logic previous_readout_last;
  int ready_mode;
  int ready_percent;
  int data_events;
  int no_data_events;
  int class_seen [0:4];
  bit full_queue_seen;
  longint full_since_cfg_edge;
  int accept_count;
  bit accept_auto;
  bit accept_busy;
  int accept_next_index;
  int store_compared;
  int accept_percent;

  // AXI monitor
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;
  longint aw_cycle;
  longint ar_cycle;
  logic [1:0] b_resp_last;
  logic [1:0] r_resp_last;
  logic [31:0] r_data_last;
  int ar_trigger_count;
  int ar_missing_crossings;
  int ar_missing_marks;
  int ar_lost_flags;
  logic previous_bvalid;
  logic previous_bready;
  logic [1:0] previous_bresp;
  logic previous_rvalid;
  logic previous_rready;
  logic [31:0] previous_rdata;
  logic [1:0] previous_rresp;
  logic [39:0] previous_cfg_outputs;
  bit previous_sample_valid;
  int axi_operations;

  // design under test
  toulonet_pud dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .clk_rx0(g_lane[0].clock),
    .clk_rx1(g_lane[1].clock),
    .clk_rx2(g_lane[2].clock),
    .clk_rx3(g_lane[3].clock),
    .clk_rx4(g_lane[4].clock),
    .clk_rx5(g_lane[5].clock),
    .clk_rx6(g_lane[6].clock),
    .clk_rx7(g_lane[7].clock),
    .rst_rx0_n(rst_rx_n[0]),
    .rst_rx1_n(rst_rx_n[1]),
    .rst_rx2_n(rst_rx_n[2]),
    .rst_rx3_n(rst_rx_n[3]),
    .rst_rx4_n(rst_rx_n[4]),
    .rst_rx5_n(rst_rx_n[5]),
    .rst_rx6_n(rst_rx_n[6]),
    .rst_rx7_n(rst_rx_n[7]),
    .rx0_data(g_lane[0].data),
    .rx1_data(g_lane[1].data),
    .rx2_data(g_lane[2].data),
    .rx3_data(g_lane[3].data),
    .rx4_data(g_lane[4].data),
    .rx5_data(g_lane[5].data),
    .rx6_data(g_lane[6].data),
    .rx7_data(g_lane[7].data),
    .tracker_in(tracker_in),
    .tracker_out(tracker_out),
    .trigger_word(trigger_word),
    .trigger_valid(trigger_valid),
    .readout_data(readout_data),
    .readout_valid(readout_valid),
    .readout_last(readout_last),
    .readout_ready(readout_ready),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .accept_valid(accept_valid),
    .accept_crossing(accept_crossing),
    .accept_ready(accept_ready),
    .cfg_phase(cfg_phase),
    .clk_scan(clk_scan),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reporting

  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    $display("errors: %0d", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string text);
    if (finished) return;
    errors++;
    $display("ERROR %0d at cycle %0d (%0t ps): %s", errors, cycle, $time, text);
    if (errors >= error_limit) begin
      $display("stopping after %0d errors", errors);
      finish_bench();
    end
  endtask

  task automatic note(input string text);
    if (!finished) $display("[%0d] %s", cycle, text);
  endtask

  function automatic string decode_trigger(input logic [127:0] word);
    string text;
    logic [19:0] field;
    text = $sformatf("crossing %0d missing %02h nohyp %0d lost %0d/%0d formed %0d/%0d cost %0d",
                     word[127:116], word[115:108], word[107], word[106], word[105], word[104:101],
                     word[100:97], word[96:82]);
    for (int p = 0; p < 4; p++) begin
      field = word[20*p +: 20];
      text = {text, $sformatf(" | a%0d v%0d p%0d b%0d h%0d c%0d", p, field[19], field[18], field[17:16],
                              field[15:13], field[12:0])};
    end
    return text;
  endfunction

  function automatic string decode_store(input logic [127:0] word);
    string text;
    logic [28:0] record;
    text = $sformatf("crossing %0d", word[127:116]);
    for (int k = 0; k < 4; k++) begin
      record = word[115-29*k -: 29];
      text = {text, $sformatf(" | k%0d v%0d t%0d s%0d h%0d", k, record[28], record[27:10], record[9:6],
                              record[5:0])};
    end
    return text;
  endfunction

  // case files

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    string names [6];
    folder = {"tests/cases/", case_name, "/"};
    names = '{"meta.hex", "config.hex", "lanes.hex", "tracker.hex", "expect.hex", "store.hex"};
    foreach (names[k]) begin
      if (!file_exists({folder, names[k]})) begin
        fail({"case file missing: ", folder, names[k]});
        finish_bench();
      end
    end

    // read meta first to size the rest
    // ABSORBED has no upper half, so all ones on its line means that the line is missing
    meta_lines[15] = 32'hFFFF_FFFF;
    $readmemh({folder, "meta.hex"}, meta_lines);
    crossings = meta_lines[0];
    first_crossing = meta_lines[1] & 32'hFFF;
    config_count = meta_lines[2];
    warmup = meta_lines[3];
    for (int lane = 0; lane < 8; lane++) bit_offset[lane] = meta_lines[6 + lane] & 31;
    expected_lost = meta_lines[14];
    expected_absorbed = meta_lines[15];
    if ($isunknown({expected_lost, expected_absorbed}) || expected_absorbed[31:16] != 16'h0) begin
      fail($sformatf("case %s: meta.hex has no status totals on lines 14 and 15", case_name));
      finish_bench();
    end
    if (crossings < 1 || crossings > MAX_CROSSINGS || config_count > MAX_CONFIG || warmup >= crossings) begin
      fail($sformatf("case %s has unusable sizes: %0d crossings, %0d writes, %0d warm-up", case_name,
                     crossings, config_count, warmup));
      finish_bench();
    end

    if (config_count > 0) $readmemh({folder, "config.hex"}, config_lines, 0, config_count - 1);
    $readmemh({folder, "lanes.hex"}, lane_words, 0, crossings * 64 - 1);
    $readmemh({folder, "tracker.hex"}, tracker_words, 0, crossings - 1);
    $readmemh({folder, "expect.hex"}, expect_words, 0, crossings - 1);
    $readmemh({folder, "store.hex"}, store_words, 0, crossings - 1);

    // derive the register values of the case
    for (int k = 0; k < 32; k++) case_register[k] = 32'h0;
    case_register[COINCIDENCE_ADDRESS[6:2]] = 32'd164;
    case_register[MIN_PLANES_ADDRESS[6:2]] = 32'd3;
    case_register[CLUSTER_WINDOW_ADDRESS[6:2]] = 32'd295;
    case_register[WEIGHTS_ADDRESS[6:2]] = 32'h0000_0204;
    case_register[UNPAIRED_ADDRESS[6:2]] = 32'd1000;
    for (int k = 0; k < config_count; k++) begin
      if (!register_writable(config_lines[k][43:32])) begin
        fail($sformatf("case %s writes address %03h, which is not a configuration register", case_name,
                       config_lines[k][43:32]));
      end else begin
        case_register[config_lines[k][38:34]] = config_lines[k][31:0];
      end
    end

    note($sformatf("case %s: %0d crossings from crossing %0d, %0d warm-up, %0d configuration writes, bit offsets %0d %0d %0d %0d %0d %0d %0d %0d",
                   case_name, crossings, first_crossing, warmup, config_count, bit_offset[0], bit_offset[1],
                   bit_offset[2], bit_offset[3], bit_offset[4], bit_offset[5], bit_offset[6], bit_offset[7]));
  endtask

  task automatic require_crossings(input int needed);
    if (crossings < needed) begin
      fail($sformatf("case %s has %0d crossings and run %s needs %0d", case_name, crossings, test_name, needed));
      finish_bench();
    end
  endtask

  // register map

  function automatic bit register_writable(input logic [11:0] address);
    if (address[1:0] != 2'b00) return 1'b0;
    return address >= LANE_OFFSET_ADDRESS && address <= UNPAIRED_ADDRESS;
  endfunction

  function automatic bit register_readable(input logic [11:0] address);
    if (address[1:0] != 2'b00) return 1'b0;
    if (address == IDENTITY_ADDRESS || address == SIZE_ADDRESS) return 1'b1;
    if (register_writable(address)) return 1'b1;
    return address >= LANE_STATUS_ADDRESS && address <= ABSORBED_ADDRESS;
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    if (address >= LANE_OFFSET_ADDRESS && address < COINCIDENCE_ADDRESS) return 32'h3FF;
    case (address)
      COINCIDENCE_ADDRESS: return 32'h1FF;
      MIN_PLANES_ADDRESS: return 32'h7;
      CLUSTER_WINDOW_ADDRESS: return 32'h1FF;
      WEIGHTS_ADDRESS: return 32'hF0F;
      UNPAIRED_ADDRESS: return 32'hFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] case_value(input logic [11:0] address);
    return case_register[address[6:2]] & register_mask(address);
  endfunction

  // lane timing and streams

  function automatic longint wander_ps(input int lane, input longint edge_index);
    longint position;
    longint ramp;
    if (wander_amplitude_ps == 0) return 0;
    position = (edge_index + wander_start[lane]) % (2 * wander_half_edges);
    ramp = (position < wander_half_edges) ? position : 2 * wander_half_edges - position;
    return wander_direction[lane] * ((ramp * wander_amplitude_ps) / wander_half_edges);
  endfunction

  function automatic longint lane_edge_ps(input int lane, input longint edge_index);
    return lane_origin_ps + edge_index * lane_period_ps + lane_delay_ps[lane] + wander_ps(lane, edge_index);
  endfunction

  // Take a word position on the lane clock to the link, with the silent gaps of the outages
  function automatic logic [31:0] link_word(input int lane, input longint position);
    longint index;
    longint start;
    longint delay;
    delay = 0;
    for (int k = 0; k < gap_count; k++) begin
      if (!gap_lanes[k][lane]) continue;
      start = 8 * gap_index[k] + delay;
      if (position >= start && position < start + gap_words[k]) return 32'h0;
      if (position >= start) delay += gap_words[k];
    end
    position -= delay;
    if (position >= 8 * crossings && position < 8 * (crossings + tail_frames)) begin
      return tail_word(lane, position - 8 * crossings);
    end
    if (position < 0 || position >= 8 * crossings) return 32'h0;
    index = ((position / 8) * 8 + lane) * 8 + position % 8;
    return lane_words[int'(index)];
  endfunction

  function automatic logic [3:0] header_parity(input logic [11:0] crossing);
    return crossing[3:0] ^ crossing[7:4] ^ crossing[11:8];
  endfunction

  function automatic bit tail_bad(input int frame, input int lane);
    int step;
    if (frame < TAIL_SETTLE) return 1'b0;
    step = frame - TAIL_SETTLE;
    return step / TAIL_STEP == lane && step % TAIL_STEP < TAIL_BAD;
  endfunction

  // Frames after the case carry no hits. A bad header fails its parity and reads TAIL_AGE
  // crossings old, so that only its parity keeps the lane from pausing.
  function automatic logic [31:0] tail_word(input int lane, input longint offset);
    int frame;
    logic [11:0] crossing;
    if (offset % 8 != 0) return 32'h0;
    frame = int'(offset / 8);
    crossing = 12'(first_crossing + crossings + frame);
    if (tail_bad(frame, lane)) begin
      crossing = crossing - 12'(TAIL_AGE);
      return {16'hB38F, crossing, ~header_parity(crossing)};
    end
    return {16'hB38F, crossing, header_parity(crossing)};
  endfunction

  // Frames of a header and seven idle words, numbered by the lane clock edge
  function automatic logic [31:0] shift_word(input longint edge_index);
    logic [11:0] crossing;
    if (edge_index % 8 != 0) return 32'h0;
    crossing = 12'(edge_index / 8);
    return {16'hB38F, crossing, header_parity(crossing)};
  endfunction

  function automatic longint gap_before(input int index, input int lane);
    longint total;
    total = 0;
    for (int k = 0; k < gap_count; k++) begin
      if (gap_index[k] <= index && gap_lanes[k][lane]) total += gap_words[k];
    end
    return total;
  endfunction

  function automatic bit frame_silent(input int index, input int lane);
    for (int word = 0; word < 8; word++) begin
      if (lane_words[(index * 8 + lane) * 8 + word] != 32'h0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit outage_frame(input int index);
    for (int lane = 0; lane < 8; lane++) begin
      if (!frame_silent(index, lane)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Keep the gaps in case order, which link_word needs
  task automatic add_gap(input int index, input int words, input logic [7:0] lanes);
    int place;
    if (gap_count == 8) return;
    place = gap_count;
    while (place > 0 && gap_index[place - 1] > index) begin
      gap_index[place] = gap_index[place - 1];
      gap_words[place] = gap_words[place - 1];
      gap_lanes[place] = gap_lanes[place - 1];
      place--;
    end
    gap_index[place] = index;
    gap_words[place] = words;
    gap_lanes[place] = lanes;
    note($sformatf("lanes: link of lanes %02h stretched by %0d words at case index %0d", lanes, words, index));
    gap_count++;
  endtask

  // Stretch every outage of all lanes on the link, so that the lanes come back later than the
  // free-running releases expect and E must move back when it is loaded
  task automatic stretch_outages();
    int length;
    int outages;
    gap_count = 0;
    outages = 0;
    length = 0;
    for (int index = warmup; index < crossings; index++) begin
      if (outage_frame(index)) begin
        length++;
        if (length == 4) begin
          add_gap(index - 1, OUTAGE_GAP_WORDS + 3 * outages, 8'hFF);
          outages++;
        end
      end else begin
        length = 0;
      end
    end
  endtask

  // Time at which the header of a case frame is at a lane's pins, or, with aligned set, complete in
  // the receiver, which is one word later with a bit offset
  function automatic longint header_ps(input int lane, input int index, input bit aligned);
    return lane_edge_ps(lane, stream_start + 8 * index + gap_before(index, lane) +
                              ((aligned && bit_offset[lane] != 0) ? 1 : 0));
  endfunction

  // A lane that locks with its first frame at a crossing marked with care bit 2 must reach its
  // header at least 8 words after the latest other lane, so that it joins one crossing later.
  // Stretch its link while it is still silent, by the fewest words that do it with the wander of
  // that moment, and keep it within 12 words of skew and a word of wander on each side.
  task automatic place_late_lanes();
    int lane;
    longint latest;
    longint earliest;
    int words;
    longint edge_index;
    for (int index = warmup + 4; index < crossings; index++) begin
      if (!expect_words[index][128 + CARE_LATE_JOIN]) continue;
      lane = -1;
      for (int candidate = 0; candidate < 8; candidate++) begin
        if (frame_silent(index - 4, candidate) && !frame_silent(index - 3, candidate)) lane = candidate;
      end
      if (lane < 0) begin
        fail($sformatf("case index %0d is marked for a late join, but no lane comes back three crossings before it", index));
        continue;
      end
      latest = 0;
      earliest = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int other = 0; other < 8; other++) begin
        if (other == lane) continue;
        if (header_ps(other, index, 1'b1) > latest) latest = header_ps(other, index, 1'b1);
        if (header_ps(other, index, 1'b0) < earliest) earliest = header_ps(other, index, 1'b0);
      end
      edge_index = stream_start + 8 * index + gap_before(index, lane) + ((bit_offset[lane] != 0) ? 1 : 0);
      words = 0;
      while (lane_edge_ps(lane, edge_index + words) < latest + LATE_LANE_WORDS * lane_period_ps) words++;
      add_gap(index - 4, words, 8'h01 << lane);
      if (header_ps(lane, index, 1'b0) - earliest > (SKEW_LIMIT_WORDS + 2 * WANDER_WORDS) * lane_period_ps) begin
        fail($sformatf("lane %0d cannot lock 8 words behind the others at case index %0d within the skew of the specification",
                       lane, index));
      end
      note($sformatf("lanes: lane %0d has header %0d %0d ps after the latest other lane in the receivers and %0d ps after the earliest at the pins",
                     lane, index, header_ps(lane, index, 1'b1) - latest, header_ps(lane, index, 1'b0) - earliest));
    end
  endtask

  // Shift the link by the lane's bit offset, bit 31 first in time
  function automatic logic [31:0] serial_word(input int lane, input longint edge_index);
    longint position;
    logic [63:0] pair;
    position = edge_index - stream_start;
    pair = {link_word(lane, position - 1), link_word(lane, position)};
    return pair[bit_offset[lane] +: 32];
  endfunction

  function automatic longint last_word_ps(input int index);
    longint latest;
    longint edge_index;
    longint when;
    latest = 0;
    for (int lane = 0; lane < 8; lane++) begin
      edge_index = stream_start + 8 * index + 7 + gap_before(index, lane) + ((bit_offset[lane] != 0) ? 1 : 0);
      when = lane_edge_ps(lane, edge_index);
      if (when > latest) latest = when;
    end
    return latest;
  endfunction

  function automatic longint cycle_at(input longint time_ps);
    if (time_ps < half_ps) return 0;
    return (time_ps - half_ps) / period_ps + 1;
  endfunction

  function automatic longint last_word_cycle(input int index);
    return cycle_at(last_word_ps(index));
  endfunction

  // Spread the lane delays over the skew and give each lane its own wander
  task automatic setup_lanes(input int spread_words, input bit worst_case);
    int earliest;
    int latest;
    lane_period_ps = 3 * period_ps;
    data_delay_ps = 700;
    lane_origin_ps = 2 * lane_period_ps;
    wander_amplitude_ps = lane_period_ps;
    wander_half_edges = 720;
    earliest = $urandom_range(7, 0);
    latest = (earliest + 1 + $urandom_range(6, 0)) % 8;
    for (int lane = 0; lane < 8; lane++) begin
      if (spread_words == 0) lane_delay_ps[lane] = $urandom_range(lane_period_ps - 1, 0);
      else lane_delay_ps[lane] = longint'($urandom_range(spread_words * lane_period_ps, 0));
      wander_direction[lane] = $urandom_range(1, 0) ? 1 : -1;
      wander_start[lane] = $urandom_range(2 * wander_half_edges - 1, 0);
      lane_edge_count[lane] = 0;
    end
    if (spread_words > 0) begin
      lane_delay_ps[earliest] = 0;
      lane_delay_ps[latest] = spread_words * lane_period_ps;
    end
    if (worst_case) begin
      // Drive the earliest lane early and the latest late at the same time
      wander_direction[earliest] = -1;
      wander_direction[latest] = 1;
      wander_start[earliest] = 0;
      wander_start[latest] = 0;
    end
    note($sformatf("lanes: skew spread %0d words, wander one word over %0d edges, delays %0d %0d %0d %0d %0d %0d %0d %0d ps",
                   spread_words, wander_half_edges, lane_delay_ps[0], lane_delay_ps[1], lane_delay_ps[2],
                   lane_delay_ps[3], lane_delay_ps[4], lane_delay_ps[5], lane_delay_ps[6], lane_delay_ps[7]));
  endtask

  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic clock;
    logic [31:0] data;

    initial begin
      longint edge_index;
      longint wait_ps;
      clock = 1'b0;
      data = 32'h0;
      edge_index = 0;
      wait (clocks_go);
      forever begin
        wait_ps = lane_edge_ps(l, edge_index) - longint'($time);
        if (wait_ps > 0) #(wait_ps);
        clock = 1'b1;
        lane_edge_count[l] = edge_index;
        #(data_delay_ps);
        if (!scan_framing) data = shift_framing ? shift_word(edge_index + 1) : serial_word(l, edge_index + 1);
        #(lane_period_ps / 2 - data_delay_ps);
        clock = 1'b0;
        edge_index++;
      end
    end

    // In scan the lane words follow clk_scan
    always @(negedge clk_scan) begin
      if (scan_framing) data = shift_word(scan_word_index);
    end
  end

  initial begin
    clk_core = 1'b0;
    wait (clocks_go);
    forever begin
      #(half_ps);
      clk_core = !core_stopped;
      #(period_ps - half_ps);
      clk_core = 1'b0;
    end
  end

  task automatic start_streams();
    longint latest;
    latest = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_edge_count[lane] > latest) latest = lane_edge_count[lane];
    end
    stream_start = latest + 16;
    place_late_lanes();
    stream_active = 1'b1;
    armed = 1'b1;
    resume_cycle = 0;
    note($sformatf("traffic: lane words from edge %0d, last word of crossing 0 at cycle %0d, of crossing %0d at cycle %0d",
                   stream_start, last_word_cycle(0), crossings - 1, last_word_cycle(crossings - 1)));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_stream(input int index);
    longint wait_ps;
    wait_ps = last_word_ps(index) - longint'($time);
    if (wait_ps > 0) #(wait_ps);
    @(negedge clk_core);
  endtask

  task automatic wait_cfg();
    @(negedge clk_core);
    while (!cfg_edge_now) @(negedge clk_core);
  endtask

  // tracker bus

  function automatic int hypothesis_offset(input int index);
    if (!sweep_on || index < sweep_first) return default_offset;
    return sweep_low + sweep_phase + (sweep_step * (index - sweep_first)) % sweep_span;
  endfunction

  function automatic longint hypothesis_target(input int index);
    return last_word_cycle(index) + delta_estimate + hypothesis_offset(index);
  endfunction

  task automatic drive_tracker();
    logic [255:0] word;
    int chosen;
    for (int k = 0; k < 8; k++) word[32*k +: 32] = $urandom;
    if (word[255:252] == 4'hA) word[252] = ~word[252];

    // insert one due hypothesis word
    if (stream_active) begin
      while (next_hypothesis < crossings &&
             (hypothesis_sent[next_hypothesis] || tracker_words[next_hypothesis] == 256'h0)) begin
        next_hypothesis++;
      end
      chosen = -1;
      for (int i = next_hypothesis; i < next_hypothesis + 8 && i < crossings; i++) begin
        if (chosen < 0 && !hypothesis_sent[i] && tracker_words[i] != 256'h0 && hypothesis_target(i) <= cycle) begin
          chosen = i;
        end
      end
      if (chosen >= 0) begin
        word = tracker_words[chosen];
        hypothesis_sent[chosen] = 1'b1;
        hypothesis_cycle[chosen] = cycle;
      end
    end

    tracker_in = word;
    bus_history[cycle % 4] = word;
    if (!bus_started) begin
      bus_started = 1'b1;
      bus_first_cycle = cycle;
    end
  endtask

  always @(negedge clk_core) begin
    if (clocks_go && !finished) drive_tracker();
  end

  // readout_ready

  always @(negedge clk_core) begin
    case (ready_mode)
      READY_ALWAYS: readout_ready = 1'b1;
      READY_RANDOM: readout_ready = ($urandom_range(99, 0) < ready_percent);
      default: readout_ready = 1'b0;
    endcase
  end

  // monitor

  task automatic check_unknown();
    if ($isunknown({trigger_valid, readout_valid, readout_last, axi_awready, axi_wready, axi_bvalid, axi_arready,
                    axi_rvalid, accept_ready, cfg_phase})) begin
      fail($sformatf("unknown control output: trigger_valid %b readout_valid %b readout_last %b awready %b wready %b bvalid %b arready %b rvalid %b accept_ready %b cfg_phase %b",
                     trigger_valid, readout_valid, readout_last, axi_awready, axi_wready, axi_bvalid, axi_arready,
                     axi_rvalid, accept_ready, cfg_phase));
    end
  endtask

  // The previous value is taken in every core cycle, also before the monitor starts, so that the
  // first sample is compared with the cycle before it and not with a value set at time zero.
  task automatic check_cfg_phase();
    bit joint;
    joint = !rst_core_n && !rst_cfg_n;
    if (!joint && previous_cfg_phase_valid && cycle > joint_release_cycle + 8 && cfg_phase === previous_cfg_phase) begin
      fail($sformatf("cfg_phase is %b in two core cycles in a row", cfg_phase));
    end
  endtask

  // The two synchronizer flops and the gating flop take three edges, so the outputs
  // are low from the fourth edge on
  task automatic check_reset_gating();
    if (rst_core_n && monitor_on && cycle <= core_high_cycle + 30 && (trigger_valid || readout_valid)) begin
      fail("trigger_valid or readout_valid high within 30 cycles of the core reset release");
    end
    if (!rst_core_n && cycle - core_low_cycle >= 4) begin
      if (trigger_valid) fail("trigger_valid high while the core reset is asserted");
      if (readout_valid || readout_last) fail("readout_valid or readout_last high while the core reset is asserted");
    end
    if (!rst_cfg_n && cycle - cfg_low_cycle >= 4) begin
      if (readout_valid || readout_last) fail("readout_valid or readout_last high while the cfg reset is asserted");
    end
    if (cfg_edge_now) begin
      if (!rst_cfg_n && cfg_edges - cfg_low_cfg_edge >= 4) begin
        if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid) begin
          fail($sformatf("AXI handshake output high while the cfg reset is asserted: awready %b wready %b bvalid %b arready %b rvalid %b",
                         axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));
        end
        if (accept_ready) fail("accept_ready high while the cfg reset is asserted");
      end
      if (!rst_core_n && cfg_edges - core_low_cfg_edge >= 4 && accept_ready) begin
        fail("accept_ready high while the core reset is asserted");
      end
    end
  endtask

  task automatic check_tracker_bus();
    logic [255:0] sent;
    if (!bus_started || cycle < bus_first_cycle + 3) return;
    sent = bus_history[(cycle - 3) % 4];
    if (tracker_out !== sent) begin
      fail($sformatf("tracker_out differs from tracker_in two cycles earlier: expected %064h actual %064h",
                     sent, tracker_out));
    end
  endtask

  // Outputs of the cfg domain change only at a clk_cfg edge
  task automatic check_cfg_stability();
    logic [39:0] outputs;
    outputs = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, axi_rdata[29:0],
               accept_ready};
    if (cfg_edge_now && previous_sample_valid && outputs !== previous_cfg_outputs) begin
      fail($sformatf("a clk_cfg output changed between clk_cfg edges (before %010h, after %010h)",
                     previous_cfg_outputs, outputs));
    end
    previous_cfg_outputs = outputs;
    previous_sample_valid = 1'b1;
  endtask

  function automatic int index_of(input int crossing);
    return (crossing - first_crossing) & 4095;
  endfunction

  function automatic int popcount8(input logic [7:0] bits);
    int total;
    total = 0;
    for (int k = 0; k < 8; k++) total += bits[k];
    return total;
  endfunction

  task automatic suspend_checking(input bit keep_continuity, input logic [7:0] missing_allowed);
    checking = 1'b0;
    suspended = 1'b1;
    armed = 1'b0;
    allowed_missing = missing_allowed;
    if (!keep_continuity) begin
      continuity = 1'b0;
      reload_open = 1'b0;
      reload_taken = 1'b0;
      excuse_from = (last_index >= 0) ? last_index + 1 : warmup;
    end
  endtask

  task automatic resume_checking(input longint from_cycle);
    resume_cycle = from_cycle;
    armed = 1'b1;
  endtask

  // A jump of the crossing number (load from the headers) can turn an old crossing into a future one
  task automatic record_store_write(input int crossing);
    if (any_written && crossing != ((last_written + 1) & 4095)) begin
      foreach (expected_accepts[k]) expected_accepts[k].jumped = 1'b1;
    end
    any_written = 1'b1;
    last_written = crossing;
    entry_owner[crossing & 255] = crossing;
  endtask

  // Excuse the crossings that a reload skips, unless the model fixes their trigger words
  task automatic accept_reload(input int crossing);
    int ahead;
    int index;
    int skipped;
    ahead = (crossing - previous_crossing) & 4095;
    reload_open = 1'b0;
    reload_taken = 1'b1;
    reload_count++;
    if (ahead >= 2 && ahead <= 2048) begin
      skipped = ahead - 1;
      for (int k = 1; k < ahead; k++) begin
        index = index_of(previous_crossing + k);
        if (index >= crossings) continue;
        if (index >= warmup && expect_words[index][128 + CARE_WORD]) begin
          fail($sformatf("reload after an outage skipped crossing %0d (case index %0d), whose trigger word the model fixes",
                         (previous_crossing + k) & 4095, index));
        end
        excused[index] = 1'b1;
      end
      note($sformatf("reload after every lane was missing: crossing %0d follows crossing %0d, %0d skipped", crossing,
                     previous_crossing, skipped));
    end else begin
      note($sformatf("reload after every lane was missing: crossing %0d follows crossing %0d, %0d repeated", crossing,
                     previous_crossing, (previous_crossing - crossing + 1) & 4095));
    end
  endtask

  // Bound the cycles from the release of trigger word number N since the core reset to the word,
  // from the reads of RELEASED around that release
  task automatic match_release(input int number, input longint trigger_cycle);
    int low;
    int high;
    if (!release_after.exists(number)) return;
    high = int'(trigger_cycle - (release_after[number] - 2));
    low = int'(trigger_cycle - (release_by[number] - 2));
    release_after.delete(number);
    release_by.delete(number);
    if (high > release_latency_largest) release_latency_largest = high;
    if (low > release_latency_low) release_latency_low = low;
    if (high < release_latency_high) release_latency_high = high;
    release_latency_count++;
  endtask

  task automatic check_trigger();
    logic [127:0] word;
    logic [131:0] expected_line;
    logic [127:0] expected;
    int crossing;
    int index;
    bit in_case;
    longint trigger_cycle;
    longint delta;
    int offset;

    if (trigger_valid !== 1'b1) begin
      if (rst_core_n && cycle > core_high_cycle + 400 && cycle - last_trigger_cycle > 400) begin
        fail($sformatf("watchdog: no trigger word for 400 cycles, the last was crossing %0d", last_written));
        last_trigger_cycle = cycle;
      end
      return;
    end

    word = trigger_word;
    crossing = word[127:116];
    trigger_cycle = cycle - 1;
    if (trace) note($sformatf("trigger %032h %s", word, decode_trigger(word)));
    trigger_count++;
    match_release(trigger_count, trigger_cycle);
    if (word[115:108] != 0) missing_crossings++;
    missing_marks += popcount8(word[115:108]);
    if (word[106] || word[105]) lost_flag_crossings++;
    record_store_write(crossing);
    if (case_done || !stream_active) begin
      last_trigger_cycle = cycle;
      return;
    end

    index = index_of(crossing);
    in_case = index < crossings;

    // check that crossing numbers follow each other
    if (continuity && crossing != ((previous_crossing + 1) & 4095)) begin
      if (reload_open) accept_reload(crossing);
      else fail($sformatf("lost crossing: trigger word for crossing %0d follows crossing %0d", crossing, previous_crossing));
    end

    // The deskew reloads E after every lane was missing, so the first release after such a
    // period may repeat or skip crossing numbers, once
    if (word[115:108] == 8'hFF) begin
      reload_open = !reload_taken;
    end else begin
      reload_open = 1'b0;
      reload_taken = 1'b0;
    end
    if (continuity && checking && previous_crossing >= 0 && last_trigger_cycle > 0) begin
      spacing.push_back(int'(cycle - last_trigger_cycle));
    end
    previous_crossing = crossing;
    last_trigger_cycle = cycle;

    // start or restart at an all-lanes word
    if (!checking && armed && cycle >= resume_cycle && word[115:108] == 8'h00 && in_case) begin
      checking = 1'b1;
      continuity = 1'b1;
      armed = 1'b0;
      checking_starts++;
      if (suspended) begin
        for (int i = excuse_from; i < index && i < crossings; i++) excused[i] = 1'b1;
        skip_compare = 1'b1;
        suspended = 1'b0;
        note($sformatf("checking restarts at crossing %0d (case index %0d)", crossing, index));
      end else begin
        note($sformatf("checking starts at crossing %0d (case index %0d)", crossing, index));
      end
    end else if (!checking && continuity && suspended) begin
      if ((word[115:108] & allowed_missing) != 0) lane_missing_seen = 1'b1;
      if ((word[115:108] & ~allowed_missing) != 0) begin
        fail($sformatf("crossing %0d: lane missing %02h outside the lane that was reset (%02h)", crossing,
                       word[115:108], allowed_missing));
      end
    end

    // check that the lanes come back after an outage at the crossing that E is loaded from
    if (continuity && outage_open && word[115:108] != 8'hFF) begin
      if (in_case && expect_words[index][128 + CARE_RELOAD]) begin
        reload_targets_met++;
      end else begin
        fail($sformatf("after every lane was missing the lanes came back at crossing %0d, not at the first frame written after they locked again",
                       crossing));
      end
    end
    outage_open = continuity && word[115:108] == 8'hFF;

    if (!in_case || !continuity) return;
    seen[index] = 1'b1;
    last_index = index;

    // estimate where the matcher starts against the lanes
    delta = trigger_cycle - trigger_after_match - last_word_cycle(index);
    delta_estimate = delta;

    if (checking) begin
      expected_line = expect_words[index];
      expected = expected_line[127:0];
      if (index >= warmup && !skip_compare && expected_line[128 + CARE_WORD]) begin
        if (word !== expected) begin
          offset = hypothesis_sent[index] ? int'(hypothesis_cycle[index] - (trigger_cycle - trigger_after_match)) : 0;
          fail($sformatf("crossing %0d (case index %0d): trigger word differs, hypothesis word %0s",
                         crossing, index,
                         hypothesis_sent[index] ? $sformatf("sent %0d cycles from the matcher start", offset) : "not sent"));
          $display("  expected %032h %s", expected, decode_trigger(expected));
          $display("  actual   %032h %s", word, decode_trigger(word));
        end else begin
          trusted[index] = 1'b1;
        end
        compared_words++;
        if (int'(trigger_cycle - last_word_cycle(index)) > latency_largest) begin
          latency_largest = int'(trigger_cycle - last_word_cycle(index));
        end
        if (sweep_on && index >= sweep_first && hypothesis_sent[index]) begin
          offset = int'(hypothesis_cycle[index] - (trigger_cycle - trigger_after_match));
          if (offset < sweep_seen_low) sweep_seen_low = offset;
          if (offset > sweep_seen_high) sweep_seen_high = offset;
          sweep_count++;
        end
      end else begin
        crossing_only_words++;

        // A lane joins at its first frame after locking at the earliest, as the model has it
        if (index >= warmup && (expected[115:108] & ~word[115:108]) != 0) begin
          fail($sformatf("crossing %0d (case index %0d): lanes %02h take part, which the model has missing", crossing,
                         index, expected[115:108] & ~word[115:108]));
        end
      end
      skip_compare = 1'b0;
    end

    if (index == crossings - 1) begin
      case_done = 1'b1;
      checking = 1'b0;
      note($sformatf("last crossing of the case seen: %0d words compared whole, %0d on the crossing number only",
                     compared_words, crossing_only_words));
    end
  endtask

  // Trigger words of the frames after the case in the faults run. A lane with a bad header is
  // missing, and a locked lane that is not joined must not hold the release while its header is bad.
  task automatic check_tail();
    int frame;
    int step;
    int lane;
    int position;
    int spacing_now;
    logic [7:0] missing;
    logic [7:0] required;
    logic [7:0] allowed;

    if (tail_frames == 0 || trigger_valid !== 1'b1) return;
    frame = (int'(trigger_word[127:116]) - first_crossing - crossings) & 4095;
    if (frame >= tail_frames) return;
    missing = trigger_word[115:108];
    spacing_now = int'(cycle - tail_previous_cycle);
    if (tail_seen > 0 && frame != tail_previous_frame + 1) begin
      fail($sformatf("tail: trigger word for frame %0d after the case follows frame %0d", frame, tail_previous_frame));
    end
    tail_seen++;
    tail_previous_frame = frame;
    tail_previous_cycle = cycle;
    if (frame < TAIL_SETTLE) return;

    // find the lane with bad headers and the frame's place in its turn
    step = frame - TAIL_SETTLE;
    lane = step / TAIL_STEP;
    position = step % TAIL_STEP;
    required = 8'h00;
    allowed = 8'h00;
    if (lane < 8) begin
      if (position < TAIL_BAD) required = 8'h01 << lane;
      if (position < TAIL_BAD + 2) allowed = 8'h01 << lane;
    end
    if ((missing & required) != required) begin
      fail($sformatf("tail frame %0d: lane %0d sent a header with a parity error and is not marked missing", frame,
                     lane));
    end
    if ((missing & ~allowed) != 0) begin
      fail($sformatf("tail frame %0d: lanes %02h missing, only %02h may be", frame, missing, allowed));
    end

    // check the schedule while the lane's headers are bad
    if (lane < 8 && position < TAIL_BAD) begin
      tail_spacing_count++;
      if (spacing_now > tail_spacing_largest) tail_spacing_largest = spacing_now;
      if (spacing_now > RELEASE_SPACING + WAIT_CYCLES) begin
        fail($sformatf("tail frame %0d: trigger word %0d cycles after the previous one while lane %0d, locked and not joined, sends headers with a parity error",
                       frame, spacing_now, lane));
      end
    end
  endtask

  task automatic finish_tail();
    int guard;
    if (tail_frames == 0) return;
    wait_stream(crossings + tail_frames - 1);
    guard = 0;
    while (tail_seen < tail_frames && guard < 300) begin
      @(negedge clk_core);
      guard++;
    end
    if (tail_seen != tail_frames) fail($sformatf("tail: %0d of %0d trigger words seen", tail_seen, tail_frames));
    note($sformatf("tail: %0d frames after the case, bad headers on each lane in turn, %0d releases checked, largest spacing %0d cycles",
                   tail_seen, tail_spacing_count, tail_spacing_largest));
  endtask

  // readout

  function automatic int classify(input int crossing);
    int ahead;
    if (!any_written) return CLASS_NONE_WRITTEN;
    ahead = (crossing - last_written) & 4095;
    if (ahead >= 1 && ahead <= 16) return CLASS_NEAR;
    if (ahead >= 17 && ahead <= 2048) return CLASS_FAR;
    if (entry_owner[crossing & 255] == crossing) return CLASS_PRESENT;
    return CLASS_ABSENT;
  endfunction

  function automatic string class_name(input int value);
    case (value)
      CLASS_NONE_WRITTEN: return "nothing written";
      CLASS_PRESENT: return "stored";
      CLASS_NEAR: return "1 to 16 ahead";
      CLASS_FAR: return "more than 16 ahead";
      default: return "overwritten or never written";
    endcase
  endfunction

  task automatic clear_readout_state();
    expected_accepts.delete();
    event_open = 1'b0;
    beat_index = 0;
    header_classified = 1'b0;
  endtask

  task automatic evaluate_event();
    accept_record_t head;
    logic [63:0] header;
    logic [127:0] arm0;
    logic [127:0] arm1;
    bit no_data;
    int index;
    int rule;
    string where;

    head = expected_accepts[0];
    header = beats[0];
    no_data = header[51];
    if (trace) note($sformatf("readout event %016h %016h %016h %016h %016h", beats[0], beats[1], beats[2], beats[3],
                              beats[4]));
    where = $sformatf("readout of crossing %0d (accepted at cycle %0d when %0s, header at cycle %0d when %0s)",
                      head.crossing, head.accept_cycle, class_name(head.accept_class), header_cycle,
                      class_name(header_class));

    if (header[63:52] != head.crossing[11:0]) begin
      fail($sformatf("%s: header carries crossing %0d", where, header[63:52]));
    end
    if (header[50:0] != 0) fail($sformatf("%s: header %016h has bits set below the no-data flag", where, header));

    if (no_data) begin
      no_data_events++;
      if (beats[1] != 0 || beats[2] != 0 || beats[3] != 0 || beats[4] != 0) begin
        fail($sformatf("%s: no-data event with nonzero beats", where));
      end
    end else begin
      data_events++;
      arm0 = {beats[1], beats[2]};
      arm1 = {beats[3], beats[4]};
      if (arm0[127:116] != head.crossing[11:0] || arm1[127:116] != head.crossing[11:0]) begin
        fail($sformatf("%s: data words carry crossings %0d and %0d", where, arm0[127:116], arm1[127:116]));
      end
      index = index_of(head.crossing);
      if (index < crossings && trusted[index]) begin
        store_compared++;
        if (arm0 !== store_words[index][127:0] || arm1 !== store_words[index][255:128]) begin
          fail($sformatf("%s: store words differ from the model", where));
          $display("  expected arm 0 %s", decode_store(store_words[index][127:0]));
          $display("  actual   arm 0 %s", decode_store(arm0));
          $display("  expected arm 1 %s", decode_store(store_words[index][255:128]));
          $display("  actual   arm 1 %s", decode_store(arm1));
        end
      end
    end

    // choose the answer required: 0 no data, 1 data, 2 either
    rule = 2;
    case (head.accept_class)
      CLASS_ABSENT: rule = 0;
      CLASS_FAR: rule = (header_class == CLASS_FAR) ? 0 : 2;
      CLASS_NEAR: begin
        if (!head.jumped && (header_class == CLASS_NEAR || header_class == CLASS_NONE_WRITTEN)) begin
          fail($sformatf("%s: answered before the crossing was written", where));
        end
        rule = (header_class == CLASS_PRESENT) ? 1 : 2;
      end
      CLASS_PRESENT: rule = (header_class == CLASS_PRESENT) ? 1 : 2;
      default: begin
        if (!head.jumped && (header_class == CLASS_NONE_WRITTEN || header_class == CLASS_NEAR)) begin
          fail($sformatf("%s: answered before anything was written", where));
        end
        rule = (header_class == CLASS_ABSENT || header_class == CLASS_FAR) ? 0 : 2;
      end
    endcase
    if (head.jumped) rule = 2;
    if (rule == 0 && !no_data) fail($sformatf("%s: data given where the rules require no data", where));
    if (rule == 1 && no_data) fail($sformatf("%s: no data given for a stored crossing", where));

    // expect a far accept at the head of an empty queue to be answered at once
    if (head.accept_class == CLASS_FAR && header_class == CLASS_FAR && head.queue_was_empty && !head.jumped &&
        header_cycle - head.accept_cycle > 40) begin
      fail($sformatf("%s: took %0d cycles", where, header_cycle - head.accept_cycle));
    end

    class_seen[head.accept_class]++;
    expected_accepts.pop_front();
  endtask

  task automatic check_readout();
    if (previous_readout_valid && !previous_readout_ready && rst_core_n && rst_cfg_n &&
        cycle > core_high_cycle + 6 && cycle > cfg_high_cycle + 6) begin
      if (readout_valid !== 1'b1) fail("readout_valid fell before its beat was taken");
      else if (readout_data !== previous_readout_data || readout_last !== previous_readout_last) begin
        fail("readout_data or readout_last changed while readout_ready was low");
      end
    end
    previous_readout_valid = readout_valid;
    previous_readout_ready = readout_ready;
    previous_readout_data = readout_data;
    previous_readout_last = readout_last;

    if (event_open && !header_classified && cycle >= header_cycle + 2) begin
      header_class = classify(expected_accepts[0].crossing);
      header_classified = 1'b1;
    end

    if (readout_valid !== 1'b1) return;
    if (!event_open) begin
      if (expected_accepts.size() == 0) begin
        fail($sformatf("readout beat %016h without an accept", readout_data));
        return;
      end
      event_open = 1'b1;
      beat_index = 0;
      header_cycle = cycle;
      header_classified = 1'b0;
    end
    if (readout_ready !== 1'b1) return;

    if (readout_last !== (beat_index == 4)) begin
      fail($sformatf("readout_last is %b on beat %0d", readout_last, beat_index));
    end
    beats[beat_index] = readout_data;
    beat_index++;
    if (beat_index == 5) begin
      if (!header_classified) begin
        header_class = classify(expected_accepts[0].crossing);
        header_classified = 1'b1;
      end
      evaluate_event();
      event_open = 1'b0;
      beat_index = 0;
    end
  endtask

  task automatic monitor_accept();
    accept_record_t record;
    if (expected_accepts.size() >= 4) begin
      if (full_since_cfg_edge < 0) full_since_cfg_edge = cfg_edges;
      if (!accept_ready) full_queue_seen = 1'b1;
      if (accept_ready && cfg_edges - full_since_cfg_edge > 6) begin
        fail("accept_ready high with four accepts waiting");
      end
    end else begin
      full_since_cfg_edge = -1;
    end
    if (!(accept_valid && accept_ready)) return;
    if (expected_accepts.size() >= 4) fail("accept taken with four accepts waiting");
    record.crossing = accept_crossing;
    record.accept_cycle = cycle;
    record.accept_class = classify(accept_crossing);
    record.queue_was_empty = (expected_accepts.size() == 0);
    record.jumped = 1'b0;
    expected_accepts.push_back(record);
    if (trace) note($sformatf("accept of crossing %0d taken when %0s (last written %0d)", record.crossing,
                              class_name(record.accept_class), last_written));
    accept_count++;
  endtask

  task automatic monitor_axi();
    if (axi_awready !== axi_wready) fail($sformatf("axi_awready %b and axi_wready %b differ", axi_awready, axi_wready));
    if (axi_awvalid && axi_awready) begin
      aw_count++;
      aw_cycle = cycle;
    end
    if (axi_wvalid && axi_wready) w_count++;
    if (axi_arvalid && axi_arready) begin
      ar_count++;
      ar_cycle = cycle;
      ar_trigger_count = trigger_count;
      ar_missing_crossings = missing_crossings;
      ar_missing_marks = missing_marks;
      ar_lost_flags = lost_flag_crossings;
    end

    // check that responses hold until taken
    if (rst_cfg_n && cycle > cfg_high_cycle + 10) begin
      if (previous_bvalid && !previous_bready && (axi_bvalid !== 1'b1 || axi_bresp !== previous_bresp)) begin
        fail("write response changed before axi_bready");
      end
      if (previous_rvalid && !previous_rready &&
          (axi_rvalid !== 1'b1 || axi_rdata !== previous_rdata || axi_rresp !== previous_rresp)) begin
        fail("read response changed before axi_rready");
      end
    end
    if (axi_bvalid && axi_bready) begin
      b_count++;
      b_resp_last = axi_bresp;
    end
    if (axi_rvalid && axi_rready) begin
      r_count++;
      r_data_last = axi_rdata;
      r_resp_last = axi_rresp;
    end
    if (b_count > aw_count) fail("write response without a write");
    if (r_count > ar_count) fail("read response without a read");
    previous_bvalid = axi_bvalid;
    previous_bready = axi_bready;
    previous_bresp = axi_bresp;
    previous_rvalid = axi_rvalid;
    previous_rready = axi_rready;
    previous_rdata = axi_rdata;
    previous_rresp = axi_rresp;
  endtask

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    cfg_edge_now = (cfg_phase === 1'b1);
    if (cfg_edge_now) cfg_edges = cfg_edges + 1;
    if (monitor_on && !finished) begin
      check_unknown();
      check_cfg_phase();
      check_reset_gating();
      check_tracker_bus();
      check_cfg_stability();
      check_trigger();
      check_tail();
      check_readout();
      if (cfg_edge_now) begin
        monitor_axi();
        monitor_accept();
      end
    end
    previous_cfg_phase = cfg_phase;
    previous_cfg_phase_valid = 1'b1;
  end

  // AXI4-Lite master on clk_cfg

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    int write_mark;
    int response_mark;
    int guard;
    wait_cfg();
    write_mark = aw_count;
    response_mark = b_count;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b0;
    guard = 0;
    do begin
      wait_cfg();
      guard++;
    end while (aw_count == write_mark && guard < AXI_GUARD);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (aw_count == write_mark) begin
      fail($sformatf("AXI write to %03h not taken", address));
      response = 2'b11;
      return;
    end
    if (w_count != aw_count) fail("write address and write data taken at different edges");
    repeat ($urandom_range(2, 0)) wait_cfg();
    axi_bready = 1'b1;
    guard = 0;
    while (b_count == response_mark && guard < AXI_GUARD) begin
      wait_cfg();
      guard++;
    end
    axi_bready = 1'b0;
    if (b_count == response_mark) begin
      fail($sformatf("AXI write to %03h gave no response", address));
      response = 2'b11;
      return;
    end
    response = b_resp_last;
    axi_operations++;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int read_mark;
    int response_mark;
    int guard;
    wait_cfg();
    read_mark = ar_count;
    response_mark = r_count;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b0;
    guard = 0;
    do begin
      wait_cfg();
      guard++;
    end while (ar_count == read_mark && guard < AXI_GUARD);
    axi_arvalid = 1'b0;
    if (ar_count == read_mark) begin
      fail($sformatf("AXI read of %03h not taken", address));
      data = 32'h0;
      response = 2'b11;
      return;
    end
    repeat ($urandom_range(2, 0)) wait_cfg();
    axi_rready = 1'b1;
    guard = 0;
    while (r_count == response_mark && guard < AXI_GUARD) begin
      wait_cfg();
      guard++;
    end
    axi_rready = 1'b0;
    if (r_count == response_mark) begin
      fail($sformatf("AXI read of %03h gave no response", address));
      data = 32'h0;
      response = 2'b11;
      return;
    end
    data = r_data_last;
    response = r_resp_last;
    axi_operations++;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] wanted);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== wanted) begin
      fail($sformatf("write to %03h answered %b, expected %b", address, response, wanted));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] wanted, input logic [1:0] wanted_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== wanted_response) begin
      fail($sformatf("read of %03h answered %b, expected %b", address, response, wanted_response));
    end else if (wanted_response == OKAY && data !== wanted) begin
      fail($sformatf("read of %03h gave %08h, expected %08h", address, data, wanted));
    end
  endtask

  task automatic configure_case();
    logic [31:0] data;
    logic [1:0] response;
    for (int k = 0; k < config_count; k++) begin
      write_expect(config_lines[k][43:32], config_lines[k][31:0], 4'hF, OKAY);
    end
    for (int address = LANE_OFFSET_ADDRESS; address <= UNPAIRED_ADDRESS; address += 4) begin
      read_expect(address[11:0], case_value(address[11:0]), OKAY);
    end
    read_expect(IDENTITY_ADDRESS, IDENTITY_VALUE, OKAY);
    axi_read(SIZE_ADDRESS, data, response);
    if (response !== OKAY || data[31:4] != 0 || data[3:0] < 6 || data[3:0] > 12) begin
      fail($sformatf("SIZE reads %08h with response %b", data, response));
    end
    note($sformatf("config: %0d writes of the case, 13 registers read back, identity %08h, CANDIDATES %0d",
                   config_count, IDENTITY_VALUE, data[3:0]));
  endtask

  // Status registers against the trigger words seen so far
  task automatic check_status(input bit lanes_up);
    logic [31:0] lanes;
    logic [31:0] released;
    logic [31:0] missing;
    logic [31:0] lost;
    logic [31:0] absorbed;
    logic [1:0] response;
    int behind;

    axi_read(LANE_STATUS_ADDRESS, lanes, response);
    if (response !== OKAY) fail("LANE_STATUS read failed");
    if (lanes_up && lanes[15:0] !== 16'hFFFF) begin
      fail($sformatf("LANE_STATUS %04h, every lane locked and joined expected", lanes[15:0]));
    end

    axi_read(RELEASED_ADDRESS, released, response);
    behind = (released[15:0] - ar_trigger_count) & 16'hFFFF;
    if (response !== OKAY || released[31:16] != 0 || behind > 3) begin
      fail($sformatf("RELEASED %0d against %0d trigger words seen", released[15:0], ar_trigger_count & 16'hFFFF));
    end

    axi_read(MISSING_ADDRESS, missing, response);
    if (response !== OKAY || missing[31:16] != 0 || missing[15:0] < (ar_missing_crossings & 16'hFFFF) ||
        missing[15:0] > ar_missing_marks + 24) begin
      fail($sformatf("MISSING %0d against %0d crossings and %0d marks seen", missing[15:0], ar_missing_crossings,
                     ar_missing_marks));
    end

    axi_read(LOST_ADDRESS, lost, response);
    if (response !== OKAY || (lost[15:0] + lost[31:16]) < ar_lost_flags) begin
      fail($sformatf("LOST %08h against %0d crossings flagged", lost, ar_lost_flags));
    end

    axi_read(ABSORBED_ADDRESS, absorbed, response);
    if (response !== OKAY || absorbed[31:16] != 0) fail($sformatf("ABSORBED reads %08h", absorbed));

    note($sformatf("status: locked %02h joined %02h, released %0d for %0d trigger words, missing %0d, lost %0d candidates %0d clusters, absorbed %0d",
                   lanes[7:0], lanes[15:8], released[15:0], ar_trigger_count, missing[15:0], lost[15:0], lost[31:16],
                   absorbed[15:0]));
  endtask

  // accepts on clk_cfg

  function automatic int pick_accept();
    int choice;
    choice = $urandom_range(99, 0);
    if (choice < 70) return (last_written - $urandom_range(30, 0)) & 4095;
    if (choice < 80) return (last_written + $urandom_range(4, 1)) & 4095;
    if (choice < 90) return (last_written - $urandom_range(260, 250)) & 4095;
    return $urandom_range(4095, 0);
  endfunction

  initial begin : accept_driver
    int mark;
    int guard;
    accept_valid = 1'b0;
    accept_crossing = 12'h0;
    wait (clocks_go);
    forever begin
      wait_cfg();
      if (accept_auto && !accept_busy && any_written && expected_accepts.size() < 3 &&
          ($urandom_range(99, 0) < accept_percent || (checking && accept_next_index < last_index - 1))) begin
        accept_busy = 1'b1;
        mark = accept_count;
        accept_crossing = pick_accept();

        // take every crossing of the case once, a few crossings after its trigger word
        if (checking && accept_next_index < last_index - 1) begin
          if (accept_next_index < last_index - 6) accept_next_index = last_index - 6;
          accept_crossing = (first_crossing + accept_next_index) & 4095;
          accept_next_index++;
        end
        accept_valid = 1'b1;
        guard = 0;
        do begin
          wait_cfg();
          guard++;
        end while (accept_count == mark && guard < 2000 && accept_auto);
        accept_valid = 1'b0;
        accept_busy = 1'b0;
      end
    end
  end

  task automatic stop_accepts();
    accept_auto = 1'b0;
    wait (!accept_busy);
  endtask

  task automatic accept_present(input int crossing);
    wait_cfg();
    accept_busy = 1'b1;
    accept_crossing = crossing[11:0];
    accept_valid = 1'b1;
  endtask

  task automatic accept_wait_taken(input int mark);
    int guard;
    guard = 0;
    while (accept_count == mark && guard < 3000) begin
      wait_cfg();
      guard++;
    end
    accept_valid = 1'b0;
    accept_busy = 1'b0;
    if (accept_count == mark) fail($sformatf("accept of crossing %0d not taken", accept_crossing));
  endtask

  task automatic accept_now(input int crossing);
    int mark;
    mark = accept_count;
    accept_present(crossing);
    accept_wait_taken(mark);
  endtask

  task automatic wait_readout_idle(input int limit);
    int guard;
    guard = 0;
    while (expected_accepts.size() != 0 && guard < limit) begin
      @(negedge clk_core);
      guard++;
    end
    if (expected_accepts.size() != 0) begin
      fail($sformatf("%0d accepts still unanswered after %0d cycles", expected_accepts.size(), limit));
      clear_readout_state();
    end
  endtask

  task automatic wait_trigger();
    int mark;
    int guard;
    mark = trigger_count;
    guard = 0;
    while (trigger_count == mark && guard < 400) begin
      @(negedge clk_core);
      guard++;
    end
  endtask

  // resets

  task automatic assert_resets(input bit core, input bit cfg, input logic [7:0] lanes);
    if (core) begin
      rst_core_n = 1'b0;
      core_low_cycle = cycle;
      core_low_cfg_edge = cfg_edges;
    end
    if (cfg) begin
      rst_cfg_n = 1'b0;
      cfg_low_cycle = cycle;
      cfg_low_cfg_edge = cfg_edges;
    end
    rst_rx_n = rst_rx_n & ~lanes;
  endtask

  task automatic release_resets(input bit core, input bit cfg, input logic [7:0] lanes);
    if (core && cfg) joint_release_cycle = cycle;
    if (core) begin
      rst_core_n = 1'b1;
      core_high_cycle = cycle;
      trigger_count = 0;
      missing_crossings = 0;
      missing_marks = 0;
      lost_flag_crossings = 0;
      any_written = 1'b0;
      for (int k = 0; k < 256; k++) entry_owner[k] = -1;
    end
    if (cfg) begin
      rst_cfg_n = 1'b1;
      cfg_high_cycle = cycle;
    end
    if (core || cfg) clear_readout_state();
    rst_rx_n = rst_rx_n | lanes;
  endtask

  // Move to a random point of the core cycle at least 20 ps from its rising edge
  task automatic random_phase();
    int offset;
    @(negedge clk_core);
    offset = $urandom_range(period_ps - 81, 0) + 20;
    if (offset >= period_ps - half_ps - 20) offset += 40;
    #(offset);
  endtask

  // Place a reset so that its synchronized copy rises at the edge that registers the next trigger word
  task automatic align_to_trigger(input int shift);
    wait_trigger();
    repeat (20 + shift) @(negedge clk_core);
  endtask

  // Hold the resets for exactly the minimum length of the specification
  task automatic pulse_resets(input bit core, input bit cfg, input logic [7:0] lanes);
    assert_resets(core, cfg, lanes);
    #(32000);
    release_resets(core, cfg, lanes);
  endtask

  // Release every reset together the minimum length after the last clock starts. A lane clock can
  // start 12 words after clk_core, and a domain whose clock does not run under the reset keeps its
  // power-up state.
  task automatic power_up_reset();
    longint last_start_ps;
    longint release_ps;
    longint offset_ps;
    last_start_ps = half_ps;
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_edge_ps(lane, 0) > last_start_ps) last_start_ps = lane_edge_ps(lane, 0);
    end
    release_ps = last_start_ps + 32000;

    // keep the release 20 ps or more from a rising clk_core edge
    offset_ps = (release_ps - half_ps) % period_ps;
    if (offset_ps < 20) release_ps += 20 - offset_ps;
    else if (offset_ps > period_ps - 20) release_ps += period_ps - offset_ps + 20;
    #(release_ps - longint'($time));
    release_resets(1'b1, 1'b1, 8'hFF);
    note($sformatf("reset: every reset released at %0d ps, 32 ns after the last clock started at %0d ps", release_ps,
                   last_start_ps));
  endtask

  // LOST and ABSORBED over the whole case against the model's totals
  task automatic check_totals();
    logic [31:0] lost;
    logic [31:0] absorbed;
    logic [1:0] response;
    axi_read(LOST_ADDRESS, lost, response);
    if (response !== OKAY || lost !== expected_lost) begin
      fail($sformatf("LOST reads %0d candidates and %0d clusters, the case gives %0d and %0d", lost[15:0], lost[31:16],
                     expected_lost[15:0], expected_lost[31:16]));
    end
    axi_read(ABSORBED_ADDRESS, absorbed, response);
    if (response !== OKAY || absorbed !== expected_absorbed) begin
      fail($sformatf("ABSORBED reads %0d, the case gives %0d", absorbed, expected_absorbed));
    end
    note($sformatf("status totals: %0d candidates and %0d clusters lost, %0d absorbed, as in the case", lost[15:0],
                   lost[31:16], absorbed[15:0]));
  endtask

  // Every lane silent over the last seven frames must read as neither locked nor joined
  task automatic check_silence(input int index);
    logic [7:0] silent;
    logic [31:0] lanes;
    logic [1:0] response;
    silent = 8'hFF;
    for (int lane = 0; lane < 8; lane++) begin
      for (int i = index - 6; i <= index; i++) begin
        if (!frame_silent(i, lane)) silent[lane] = 1'b0;
      end
    end
    axi_read(LANE_STATUS_ADDRESS, lanes, response);
    if (response !== OKAY || (lanes[7:0] & silent) != 0 || (lanes[15:8] & silent) != 0) begin
      fail($sformatf("LANE_STATUS %04h with lanes %02h silent since case index %0d", lanes[15:0], silent, index - 6));
    end else begin
      note($sformatf("status: lanes %02h silent, LANE_STATUS locked %02h joined %02h", silent, lanes[7:0], lanes[15:8]));
    end
  endtask

  // Every crossing after the warm-up must equal the model with no lane missing, so that no lane
  // was out of step and no buffer dropped a frame or was read before it held one
  task automatic check_alignment();
    int aligned;
    int first_bad;
    aligned = 0;
    first_bad = -1;
    for (int i = warmup; i < crossings; i++) begin
      if (trusted[i] && expect_words[i][128 + CARE_WORD] && expect_words[i][115:108] == 8'h00) aligned++;
      else if (first_bad < 0) first_bad = i;
    end
    if (aligned != crossings - warmup) begin
      fail($sformatf("skew: %0d of %0d crossings after the warm-up aligned with no lane missing and equal to the model, the first other at case index %0d",
                     aligned, crossings - warmup, first_bad));
    end else begin
      note($sformatf("skew: all %0d crossings after the warm-up aligned with no lane missing and equal to the model",
                     aligned));
    end
  endtask

  // end of a run

  task automatic end_of_case();
    int guard;
    int lost;
    int median;
    wait_stream(crossings - 1);
    guard = 0;
    while (!case_done && guard < 300) begin
      @(negedge clk_core);
      guard++;
    end
    if (!case_done) fail($sformatf("no trigger word for the last crossing of the case (%0d)",
                                   (first_crossing + crossings - 1) & 4095));
    stream_active = 1'b0;

    // drain the readout
    stop_accepts();
    ready_mode = READY_ALWAYS;
    wait_readout_idle(3000);
    finish_tail();

    // check that every crossing after the warm-up was seen
    lost = 0;
    for (int i = warmup; i < crossings; i++) begin
      if (!seen[i] && !excused[i]) begin
        lost++;
        if (lost <= 5) fail($sformatf("lost crossing: no trigger word for crossing %0d (case index %0d)",
                                       (first_crossing + i) & 4095, i));
      end
    end
    if (compared_words == 0) fail("no trigger word was compared with the model");
    if (reload_targets_met != reload_targets) begin
      fail($sformatf("the lanes came back at %0d of the %0d crossings that E must be loaded from after an outage",
                     reload_targets_met, reload_targets));
    end
    if (test_name == "skew") check_alignment();
    if (status_fixed) check_totals();
    else note("status totals not compared, because a reset changed the crossings counted");
    if (sweep_on) check_sweep();

    note($sformatf("trigger words: %0d compared whole, %0d on the crossing number only, checking started %0d times, %0d reloads",
                   compared_words, crossing_only_words, checking_starts, reload_count));
    note($sformatf("readout: %0d store words compared with the model", store_compared));
    note($sformatf("readout: %0d accepts, %0d data events, %0d no-data events; accepted when stored %0d, 1 to 16 ahead %0d, more than 16 ahead %0d, overwritten or never written %0d, nothing written %0d",
                   accept_count, data_events, no_data_events, class_seen[CLASS_PRESENT], class_seen[CLASS_NEAR],
                   class_seen[CLASS_FAR], class_seen[CLASS_ABSENT], class_seen[CLASS_NONE_WRITTEN]));
    note($sformatf("AXI: %0d transfers", axi_operations));
    if (spacing.size() > 0) begin
      spacing.sort();
      median = spacing[spacing.size() / 2];
      $display("FIGURE cycles_per_crossing %0d", median);
      $display("FIGURE latency_cycles %0d", latency_largest);
    end
    if (release_latency_count > 0) begin
      // The specification fixes the cycles from release to trigger word, so one count must fit every
      // crossing. The figure is the largest count that does.
      note($sformatf("releases: %0d trigger words placed, each %0d cycles or less after its release, one count for all in %0d to %0d",
                     release_latency_count, release_latency_largest, release_latency_low, release_latency_high));
      if (release_latency_low > release_latency_high) fail("no single count from release to trigger word fits every crossing");
      $display("FIGURE release_latency_cycles %0d", release_latency_high);
    end
  endtask

  // runs

  // Read RELEASED back to back and note, for each release, the reads just before and after it. A
  // read taken at a clk_cfg edge returns the count held in the core cycle before that edge, and
  // RELEASED is taken to count a release in the cycle after it or the one after that. A release
  // therefore lies between 2 cycles before the last read that misses it and 2 cycles before the
  // first read that counts it. A random pause of one clk_cfg cycle moves the reads against the
  // 24-cycle schedule.
  task automatic poll_releases(input int until_index);
    int take_mark;
    int response_mark;
    longint take_cycle;
    longint previous_cycle;
    int previous_value;
    int value;
    int polls;
    int ahead;
    polls = 0;
    previous_value = -1;
    wait_cfg();
    axi_araddr = RELEASED_ADDRESS;
    axi_rready = 1'b1;
    while (last_word_ps(until_index) > longint'($time)) begin
      take_mark = ar_count;
      response_mark = r_count;
      axi_arvalid = 1'b1;
      while (ar_count == take_mark) wait_cfg();
      axi_arvalid = 1'b0;
      take_cycle = ar_cycle;
      ahead = int'(ar_trigger_count);
      while (r_count == response_mark) wait_cfg();
      value = r_data_last[15:0];
      ahead = (value - ahead) & 16'hFFFF;
      if (r_resp_last !== OKAY || r_data_last[31:16] != 0 || ahead > 3) begin
        fail($sformatf("RELEASED reads %08h with %0d trigger words seen", r_data_last, ar_trigger_count));
      end
      if (previous_value >= 0) begin
        for (int number = previous_value + 1; number <= previous_value + ((value - previous_value) & 16'hFFFF); number++) begin
          release_after[number] = previous_cycle;
          release_by[number] = take_cycle;
        end
      end
      previous_value = (previous_value >= 0) ? previous_value + ((value - previous_value) & 16'hFFFF) : value;
      previous_cycle = take_cycle;
      polls++;
      if ($urandom_range(3, 0) == 0) wait_cfg();
    end
    axi_rready = 1'b0;
    note($sformatf("releases: %0d reads of RELEASED, %0d releases placed", polls, release_after.size() +
                   release_latency_count));
  endtask

  task automatic run_traffic(input bit lanes_up);
    int points [$];
    int length;
    accept_auto = 1'b1;
    ready_mode = READY_RANDOM;

    // find the middle of every silence of eight crossings or more
    for (int lane = 0; lane < 8; lane++) begin
      length = 0;
      for (int index = warmup; index < crossings - 12; index++) begin
        length = frame_silent(index, lane) ? length + 1 : 0;
        if (length >= 7 && length % 8 == 7) points.push_back(index);
      end
    end
    points.sort();

    wait_stream(warmup + 10);
    check_status(lanes_up);
    if (test_name == "workload") poll_releases(crossings - 14);
    foreach (points[k]) begin
      if (k > 0 && points[k] == points[k - 1]) continue;
      wait_stream(points[k]);
      check_silence(points[k]);
    end
    wait_stream(crossings - 12);
    check_status(lanes_up);
  endtask

  task automatic run_tracker();
    sweep_low = WINDOW_EARLY + SWEEP_MARGIN;
    sweep_span = (WINDOW_LATE - SWEEP_MARGIN) - sweep_low + 1;
    sweep_step = 2;
    sweep_phase = (skew_words != 0) ? 1 : 0;
    sweep_first = warmup + 4;
    require_crossings(sweep_first + sweep_span / sweep_step + 4);
    sweep_on = 1'b1;
    sweep_seen_low = 0;
    sweep_seen_high = -1000;
    note($sformatf("tracker: hypothesis words swept from %0d to %0d cycles against the matcher start in steps of %0d, from case index %0d",
                   sweep_low + sweep_phase, sweep_low + sweep_span - 1, sweep_step, sweep_first));
    run_traffic(1'b1);
  endtask

  task automatic check_sweep();
    note($sformatf("tracker: %0d crossings compared with hypothesis words from %0d to %0d cycles against the matcher start",
                   sweep_count, sweep_seen_low, sweep_seen_high));
    if (sweep_count < sweep_span / sweep_step || sweep_seen_low > sweep_low + sweep_phase + 2 ||
        sweep_seen_high < sweep_low + sweep_span - 4) begin
      fail("tracker sweep did not cover the arrival window");
    end
  endtask

  // Stall the readout with four accepts waiting and hold a fifth
  task automatic hold_accepts(output int held_mark);
    stop_accepts();
    ready_mode = READY_RANDOM;
    wait_readout_idle(2000);
    ready_mode = READY_STALL;
    for (int k = 1; k <= 4; k++) accept_now((last_written - k) & 4095);
    wait_cycles(20);
    held_mark = accept_count;
    accept_present((last_written - 5) & 4095);
  endtask

  // Leave one read response pending and hold a second read behind it
  task automatic hold_reads(output int read_mark, output int response_mark);
    int first_mark;
    wait_cfg();
    first_mark = ar_count;
    response_mark = r_count;
    axi_araddr = RELEASED_ADDRESS;
    axi_arvalid = 1'b1;
    axi_rready = 1'b0;
    while (ar_count == first_mark) wait_cfg();
    axi_araddr = IDENTITY_ADDRESS;
    read_mark = ar_count;
    wait_cfg();
  endtask

  // The held read goes through once the pending response is taken or cleared
  task automatic finish_reads(input int read_mark, input int response_mark, input bit response_lost,
                              input longint release_cycle);
    int answers;
    axi_rready = 1'b1;
    while (ar_count == read_mark && cycle < release_cycle + 200) wait_cfg();
    axi_arvalid = 1'b0;
    answers = response_lost ? 1 : 2;
    while (r_count - response_mark < answers && cycle < release_cycle + 300) wait_cfg();
    wait_cfg();
    axi_rready = 1'b0;
    if (ar_count == read_mark) fail("held AXI read not taken after the reset");
    if (r_count - response_mark != answers) begin
      fail($sformatf("%0d read responses after the reset, %0d expected", r_count - response_mark, answers));
    end
    if (r_data_last !== IDENTITY_VALUE || r_resp_last !== OKAY) begin
      fail($sformatf("held read of IDENTITY answered %08h with response %b", r_data_last, r_resp_last));
    end
  endtask

  task automatic run_reset_core();
    int held_mark;
    int read_mark;
    int response_mark;
    longint release_cycle;
    logic [31:0] data;
    logic [1:0] response;

    require_crossings(warmup + 50);
    accept_auto = 1'b1;
    ready_mode = READY_RANDOM;
    wait_stream(warmup + 14);
    check_status(1'b1);

    // put transfers in flight
    hold_accepts(held_mark);
    hold_reads(read_mark, response_mark);
    note("reset_core: four accepts waiting behind a stalled readout, a fifth held, a read response pending and a read held");

    align_to_trigger(0);
    suspend_checking(1'b0, 8'h00);
    pulse_resets(1'b1, 1'b0, 8'h00);
    release_cycle = cycle;
    note("reset_core: rst_core_n held low for 32 ns");

    // let AXI run on and the held accept in once accept_ready rises
    finish_reads(read_mark, response_mark, 1'b0, release_cycle);
    accept_wait_taken(held_mark);
    if (cycle > release_cycle + 60) fail("held accept not taken within 60 cycles of the core reset release");
    ready_mode = READY_RANDOM;
    note($sformatf("reset_core: held accept taken %0d cycles after release, reads answered", cycle - release_cycle));

    axi_read(RELEASED_ADDRESS, data, response);
    if (data[15:0] > 4) fail($sformatf("RELEASED reads %0d just after the core reset", data[15:0]));
    resume_checking(release_cycle + 60);
    wait_readout_idle(3000);
    accept_auto = 1'b1;
    wait_stream(crossings - 12);
    check_status(1'b1);
  endtask

  task automatic run_reset_cfg();
    int held_mark;
    int write_mark;
    int read_mark;
    int response_mark;
    int read_response_mark;
    longint release_cycle;

    require_crossings(warmup + 50);
    accept_auto = 1'b1;
    ready_mode = READY_RANDOM;
    wait_stream(warmup + 14);
    check_status(1'b1);

    // leave write and read responses pending, four accepts waiting and a fifth held
    hold_accepts(held_mark);
    wait_cfg();
    write_mark = aw_count;
    read_mark = ar_count;
    axi_awaddr = UNPAIRED_ADDRESS;
    axi_wdata = case_value(UNPAIRED_ADDRESS);
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b0;
    axi_araddr = IDENTITY_ADDRESS;
    axi_arvalid = 1'b1;
    axi_rready = 1'b0;
    while (aw_count == write_mark || ar_count == read_mark) begin
      wait_cfg();
      if (aw_count != write_mark) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
      if (ar_count != read_mark) axi_arvalid = 1'b0;
    end
    wait_cfg();
    wait_cfg();
    response_mark = b_count;
    read_response_mark = r_count;
    note("reset_cfg: write and read responses pending, four accepts waiting behind a stalled readout, a fifth held");

    random_phase();
    suspend_checking(1'b1, 8'h00);
    assert_resets(1'b0, 1'b1, 8'h00);

    // present the next write and read during the reset
    wait_cfg();
    wait_cfg();
    write_mark = aw_count;
    read_mark = ar_count;
    axi_awaddr = UNPAIRED_ADDRESS;
    axi_wdata = case_value(UNPAIRED_ADDRESS);
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_araddr = IDENTITY_ADDRESS;
    axi_arvalid = 1'b1;
    #(32000 - 4 * period_ps);
    release_resets(1'b0, 1'b1, 8'h00);
    release_cycle = cycle;
    note("reset_cfg: rst_cfg_n held low for 32 ns");
    if (b_count != response_mark || r_count != read_response_mark) fail("AXI response taken during the cfg reset");
    axi_bready = 1'b1;
    axi_rready = 1'b1;

    // take the held write and read once the port is out of reset
    while ((aw_count == write_mark || ar_count == read_mark) && cycle < release_cycle + 200) begin
      wait_cfg();
      if (aw_count != write_mark) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
      if (ar_count != read_mark) axi_arvalid = 1'b0;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    if (aw_count == write_mark || ar_count == read_mark) fail("held AXI transfers not taken after the cfg reset");
    if (b_count != response_mark) fail("a write response from before the cfg reset was given after it");
    if (r_count != read_response_mark) fail("a read response from before the cfg reset was given after it");
    while ((b_count == response_mark || r_count == read_response_mark) && cycle < release_cycle + 300) wait_cfg();
    wait_cfg();
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (b_count - response_mark != 1 || r_count - read_response_mark != 1) begin
      fail($sformatf("%0d write and %0d read responses after the cfg reset, one of each expected",
                     b_count - response_mark, r_count - read_response_mark));
    end
    if (b_resp_last !== OKAY || r_resp_last !== OKAY || r_data_last !== IDENTITY_VALUE) begin
      fail($sformatf("AXI after the cfg reset: write %b, read %b data %08h", b_resp_last, r_resp_last, r_data_last));
    end
    note($sformatf("reset_cfg: held write and read taken %0d cycles after release, answered OKAY", aw_cycle - release_cycle));
    accept_wait_taken(held_mark);
    if (cycle > release_cycle + 60) fail("held accept not taken within 60 cycles of the cfg reset release");
    ready_mode = READY_RANDOM;

    // check the reset values and write the case again
    read_expect(COINCIDENCE_ADDRESS, 32'd164, OKAY);
    read_expect(MIN_PLANES_ADDRESS, 32'd3, OKAY);
    configure_case();
    resume_checking(cycle + 72);
    wait_readout_idle(3000);
    accept_auto = 1'b1;
    wait_stream(crossings - 12);
    check_status(1'b1);
  endtask

  task automatic run_reset_lane();
    int held_mark;
    int lane;
    int read_mark;
    int response_mark;
    int order [8];
    int swap;
    int other;
    longint release_cycle;

    require_crossings(warmup + 14 + 8 * 20 + 12);
    for (int k = 0; k < 8; k++) order[k] = (k + seed) % 8;
    for (int k = 7; k > 0; k--) begin
      other = $urandom_range(k, 0);
      swap = order[k];
      order[k] = order[other];
      order[other] = swap;
    end
    accept_auto = 1'b1;
    ready_mode = READY_RANDOM;

    for (int k = 0; k < 8; k++) begin
      lane = order[k];
      wait_stream(warmup + 14 + 20 * k);
      if (k == 0) check_status(1'b1);
      hold_accepts(held_mark);
      hold_reads(read_mark, response_mark);

      random_phase();
      suspend_checking(1'b1, 8'h01 << lane);
      lane_missing_seen = 1'b0;
      pulse_resets(1'b0, 1'b0, 8'h01 << lane);
      release_cycle = cycle;

      // check that the other ports went on
      finish_reads(read_mark, response_mark, 1'b0, release_cycle);
      ready_mode = READY_RANDOM;
      accept_wait_taken(held_mark);
      resume_checking(release_cycle + 60);
      wait_readout_idle(3000);
      accept_auto = 1'b1;
      while (!checking && cycle < release_cycle + 480) @(negedge clk_core);
      if (!lane_missing_seen) fail($sformatf("lane %0d was never marked missing after its reset", lane));
      if (!checking) fail($sformatf("checking did not restart after the reset of lane %0d", lane));
      note($sformatf("reset_lane: rst_rx%0d_n held low for 32 ns with accepts waiting and a read response pending, lane rejoined",
                     lane));
    end
    wait_stream(crossings - 8);
    check_status(1'b1);
  endtask

  task automatic run_reset_all();
    int repetitions;
    int fraction [4];
    longint release_cycle;
    longint release_ps;
    bit phase_seen [2];
    int position;
    int held_mark;
    int read_mark;
    int response_mark;
    int reset_index;

    repetitions = 4;
    fraction = '{10, 60, 20, 85};
    require_crossings(warmup + 30 + repetitions * 30);
    accept_auto = 1'b1;
    ready_mode = READY_RANDOM;
    wait_stream(warmup + 8 + $urandom_range(12, 0));
    phase_seen[0] = 1'b0;
    phase_seen[1] = 1'b0;

    for (int r = 0; r < repetitions; r++) begin
      // start from a stalled readout or from a single held accept
      if ($urandom_range(1, 0) == 1) begin
        hold_accepts(held_mark);
      end else begin
        stop_accepts();
        ready_mode = READY_RANDOM;
        held_mark = accept_count;
        accept_present((last_written - 1) & 4095);
      end
      hold_reads(read_mark, response_mark);
      wait_cycles($urandom_range(7, 0));

      // place the assertion at a chosen point of the core cycle near a trigger word
      reset_index = last_index;
      align_to_trigger(r - 2);
      @(posedge clk_core);
      #(period_ps * fraction[r] / 100);
      suspend_checking(1'b0, 8'h00);
      assert_resets(1'b1, 1'b1, 8'hFF);
      #(32000);
      release_ps = $time;
      release_resets(1'b1, 1'b1, 8'hFF);
      release_cycle = cycle;
      position = int'((release_ps - (release_cycle - 1) * period_ps - half_ps) * 100 / period_ps);
      @(posedge clk_core);
      #1;
      phase_seen[cfg_edge_now] = 1'b1;
      note($sformatf("reset_all %0d: every reset held low for 32 ns, released %0d%% into a core cycle that %0s on a clk_cfg edge",
                     r, position, cfg_edge_now ? "ends" : "does not end"));

      // let the held read and accept through after the release
      finish_reads(read_mark, response_mark, 1'b1, release_cycle);
      accept_wait_taken(held_mark);
      ready_mode = READY_RANDOM;
      configure_case();
      resume_checking(cycle + 72);
      wait_readout_idle(3000);
      accept_auto = 1'b1;
      while (!checking && cycle < release_cycle + 600) @(negedge clk_core);
      if (!checking) fail($sformatf("checking did not restart after joint reset %0d", r));
      wait_stream(reset_index + 28 < crossings - 2 ? reset_index + 28 : crossings - 2);
    end
    if (!phase_seen[0] || !phase_seen[1]) fail("joint reset releases did not cover both core cycles of a clk_cfg cycle");
  endtask

  task automatic run_readout();
    int target;
    int mark;
    longint write_cycle;

    require_crossings(warmup + 40);
    stop_accepts();
    ready_mode = READY_RANDOM;
    wait_stream(warmup + 4);

    // accept crossings never written since reset
    accept_now((first_crossing - 3) & 4095);
    accept_now((first_crossing - 700) & 4095);
    wait_readout_idle(2000);
    note("readout: accepts for crossings never written since reset answered");

    // accept future crossings just after a store write
    ready_mode = READY_ALWAYS;
    wait_trigger();
    accept_now((last_written + 17) & 4095);
    wait_readout_idle(2000);
    wait_trigger();
    accept_now((last_written + 100) & 4095);
    accept_now((last_written + 2000) & 4095);
    wait_readout_idle(2000);
    accept_now((last_written + 1) & 4095);
    accept_now((last_written + 8) & 4095);
    accept_now((last_written + 16) & 4095);
    wait_readout_idle(2000);
    note("readout: accepts 1 to 16 and more than 16 crossings ahead answered");

    // time accepts to the store write of their entry
    for (int delta = -10; delta <= 4; delta += 2) begin
      wait_trigger();
      write_cycle = cycle + 24;
      while (cycle < write_cycle + delta - 2) @(negedge clk_core);
      target = ((delta / 2) % 2 == 0) ? (last_written + 1) & 4095 : (last_written - 255) & 4095;
      accept_now(target);
      wait_readout_idle(2000);
    end
    note("readout: accepts timed to the store write of their entry answered");

    // Stored crossings run on after the case on free-running releases, so that
    // accepts of age 250 to 256 reach crossings of the case
    accept_auto = 1'b1;
    ready_mode = READY_RANDOM;
    wait_stream(crossings - 1);
    while (((last_written - first_crossing) & 4095) < warmup + 262 && cycle < 400000) @(negedge clk_core);
    stop_accepts();
    wait_readout_idle(3000);

    // accept ages 250 to 256 under backpressure, with a full queue
    ready_mode = READY_STALL;
    for (int age = 250; age <= 253; age++) accept_now((last_written - age) & 4095);
    mark = accept_count;
    accept_present((last_written - 254) & 4095);
    wait_cycles(100);
    if (accept_count != mark) fail("accept taken with the queue full");
    if (!full_queue_seen) fail("accept_ready did not fall with four accepts waiting");
    note("readout: queue full with accepts of ages 250 to 253, accept of age 254 held");
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    accept_wait_taken(mark);
    accept_now((last_written - 255) & 4095);
    accept_now((last_written - 256) & 4095);
    wait_readout_idle(3000);
    ready_percent = 70;
    note("readout: accepts of ages 250 to 256 answered under backpressure");

    // time ages 255 and 256 to the next store write
    ready_mode = READY_ALWAYS;
    for (int delta = -8; delta <= 4; delta += 4) begin
      wait_trigger();
      write_cycle = cycle + 24;
      while (cycle < write_cycle + delta - 2) @(negedge clk_core);
      accept_now((last_written - 255) & 4095);
      accept_now((last_written - 256) & 4095);
      wait_readout_idle(2000);
    end
    note("readout: accepts of ages 255 and 256 timed to the store write answered");

    if (data_events == 0 || no_data_events == 0) fail("readout run gave no data or no no-data event");
    if (class_seen[CLASS_PRESENT] == 0 || class_seen[CLASS_NEAR] == 0 || class_seen[CLASS_FAR] == 0 ||
        class_seen[CLASS_ABSENT] == 0) begin
      fail("readout run missed a class of accept");
    end
  endtask

  task automatic run_config_checks();
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] lane_mask;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [11:0] unmapped [7];
    logic [11:0] read_only [7];
    int write_mark;
    int read_mark;
    int response_mark;
    int read_response_mark;

    unmapped = '{12'h008, 12'h00C, 12'h044, 12'h07C, 12'h094, 12'h800, 12'hFFC};
    read_only = '{IDENTITY_ADDRESS, SIZE_ADDRESS, LANE_STATUS_ADDRESS, RELEASED_ADDRESS, MISSING_ADDRESS,
                  LOST_ADDRESS, ABSORBED_ADDRESS};

    // write read-only and unmapped addresses
    foreach (read_only[k]) write_expect(read_only[k], 32'hFFFF_FFFF, 4'hF, SLVERR);
    foreach (unmapped[k]) begin
      write_expect(unmapped[k], 32'hFFFF_FFFF, 4'hF, SLVERR);
      read_expect(unmapped[k], 32'h0, SLVERR);
    end
    read_expect(IDENTITY_ADDRESS, IDENTITY_VALUE, OKAY);
    for (int address = LANE_OFFSET_ADDRESS; address <= UNPAIRED_ADDRESS; address += 4) begin
      read_expect(address[11:0], case_value(address[11:0]), OKAY);
    end
    note("config: SLVERR on 7 read-only and 7 unmapped writes and 7 unmapped reads, nothing changed");

    // write every byte strobe
    for (int address = LANE_OFFSET_ADDRESS; address <= UNPAIRED_ADDRESS; address += 4) begin
      for (int b = 0; b < 4; b++) begin
        lane_mask = 32'hFF << (8 * b);
        data = ~case_value(address[11:0]);
        expected = ((case_value(address[11:0]) & ~lane_mask) | (data & lane_mask)) & register_mask(address[11:0]);
        write_expect(address[11:0], data, 4'b0001 << b, OKAY);
        read_expect(address[11:0], expected, OKAY);
        write_expect(address[11:0], case_value(address[11:0]), 4'hF, OKAY);
      end
      write_expect(address[11:0], ~case_value(address[11:0]), 4'h0, OKAY);
      read_expect(address[11:0], case_value(address[11:0]), OKAY);
    end
    note("config: every byte strobe of the 13 registers written and read back");

    // take a write and a read of one register at the same edge
    wait_cfg();
    write_mark = aw_count;
    read_mark = ar_count;
    response_mark = b_count;
    read_response_mark = r_count;
    axi_awaddr = UNPAIRED_ADDRESS;
    axi_wdata = ~case_value(UNPAIRED_ADDRESS);
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_araddr = UNPAIRED_ADDRESS;
    axi_arvalid = 1'b1;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    wait_cfg();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    if (aw_count == write_mark || ar_count == read_mark || aw_cycle != ar_cycle) begin
      fail("write and read of one register were not taken at the same edge");
    end
    while ((b_count == response_mark || r_count == read_response_mark) && cycle < aw_cycle + 100) wait_cfg();
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (r_data_last !== case_value(UNPAIRED_ADDRESS) || r_resp_last !== OKAY || b_resp_last !== OKAY) begin
      fail($sformatf("read at the edge of a write of UNPAIRED_COST gave %08h, the value before the write %08h expected",
                     r_data_last, case_value(UNPAIRED_ADDRESS)));
    end
    read_expect(UNPAIRED_ADDRESS, ~case_value(UNPAIRED_ADDRESS) & register_mask(UNPAIRED_ADDRESS), OKAY);
    write_expect(UNPAIRED_ADDRESS, case_value(UNPAIRED_ADDRESS), 4'hF, OKAY);
    note("config: read taken at the edge of a write returned the value before the write");
  endtask

  // Write a register with the response ready beforehand, so that it completes in about five cycles
  task automatic axi_write_fast(input logic [11:0] address, input logic [31:0] data);
    int write_mark;
    int response_mark;
    int guard;
    wait_cfg();
    write_mark = aw_count;
    response_mark = b_count;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    guard = 0;
    while ((aw_count == write_mark || b_count == response_mark) && guard < AXI_GUARD) begin
      wait_cfg();
      if (aw_count != write_mark) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
      guard++;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    if (b_count == response_mark || b_resp_last !== OKAY) fail($sformatf("fast write to %03h failed", address));
    axi_operations++;
  endtask

  // Change a register just after a release and restore it before the next. The
  // releases follow the trigger words by the specification's latency.
  task automatic run_config_between_releases(input int count);
    logic [11:0] address;
    longint next_release;
    int late;
    late = 0;
    for (int k = 0; k < count; k++) begin
      address = LANE_OFFSET_ADDRESS + 4 * (k % 13);
      if (k % 2 == 0) address = LANE_OFFSET_ADDRESS + 4 * ((k / 2) % 8);
      wait_trigger();
      next_release = (cycle - 1 - RELEASE_TO_TRIGGER) + 48;
      while (cycle < next_release + 3) @(negedge clk_core);
      axi_write_fast(address, ~case_register[address[6:2]]);
      axi_write_fast(address, case_register[address[6:2]]);
      if (cycle > next_release + 21) late++;
    end
    if (late > 0) fail($sformatf("%0d of %0d register changes did not fit between two releases", late, count));
    note($sformatf("config: %0d registers changed for a few cycles between two releases and restored", count));
  endtask

  // Write the case's own values back with random strobes during traffic
  task automatic run_config_traffic();
    logic [11:0] address;
    logic [3:0] strobe;
    logic [31:0] data;
    logic [31:0] keep;
    int writes;
    int reads;

    accept_auto = 1'b1;
    ready_mode = READY_RANDOM;
    wait_stream(warmup + 4);
    run_config_between_releases(crossings - warmup - 40);
    writes = 0;
    reads = 0;
    while (last_word_ps(crossings - 14) > longint'($time)) begin
      address = LANE_OFFSET_ADDRESS + 4 * $urandom_range(12, 0);
      if ($urandom_range(1, 0)) begin
        strobe = $urandom_range(15, 0);
        keep = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        data = (case_register[address[6:2]] & keep) | ($urandom & ~keep);
        write_expect(address, data, strobe, OKAY);
        writes++;
      end else begin
        read_expect(address, case_value(address), OKAY);
        reads++;
      end
      wait_cycles($urandom_range(40, 0));
    end
    note($sformatf("config: %0d writes of the case values with random strobes and %0d reads during traffic", writes,
                   reads));
    check_status(1'b1);
  endtask

  // scan shift held

  // Read a register with the monitor off, sampling the outputs in the middle of a core cycle after
  // a clk_cfg edge, where they hold until the next one
  task automatic quiet_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit taken;
    bit answered;
    int guard;
    wait_cfg();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    guard = 0;
    do begin
      taken = (axi_arready === 1'b1);
      wait_cfg();
      guard++;
    end while (!taken && guard < 20);
    axi_arvalid = 1'b0;
    guard = 0;
    do begin
      answered = (axi_rvalid === 1'b1);
      data = axi_rdata;
      response = axi_rresp;
      wait_cfg();
      guard++;
    end while (!answered && guard < 20);
    axi_rready = 1'b0;
    if (!answered) begin
      fail($sformatf("AXI read of %03h not answered after scan shift", address));
      response = 2'b11;
    end
  endtask

  function automatic logic [509:0] output_state();
    return {tracker_out, trigger_word, trigger_valid, readout_data, readout_valid, readout_last, axi_awready, axi_wready,
            axi_bresp, axi_bvalid, axi_arready, axi_rdata, axi_rresp, axi_rvalid, accept_ready, cfg_phase, scan_out};
  endfunction

  // In scan shift every tree runs on clk_scan. With clk_scan held low no flop may change, whatever
  // the functional clocks and the lane words do, so a tree left on its functional clock shows.
  task automatic run_shift_hold();
    logic [31:0] lanes;
    logic [1:0] response;
    logic [509:0] held;
    int cycles;
    int changes;

    // wait for every lane to lose its lock on silence
    wait_stream(crossings + 6);
    axi_read(LANE_STATUS_ADDRESS, lanes, response);
    if (response !== OKAY || lanes[15:0] !== 16'h0000) begin
      fail($sformatf("LANE_STATUS %04h after six silent frames, no lane locked or joined expected", lanes[15:0]));
    end

    // Enter scan shift in the middle of a low clk_core phase, so that no tree sees a rising edge.
    // scan_en changes only while every tree stands still, one cycle after test_mode on the way in
    // and one cycle before it on the way out, so that no scan flop shifts on a lane clock edge.
    monitor_on = 1'b0;
    @(negedge clk_core);
    #(half_ps / 2);
    test_mode = 1'b1;
    wait_cycles(1);
    #(half_ps / 2);
    scan_en = 1'b1;
    wait_cycles(2);
    held = output_state();
    shift_framing = 1'b1;
    note("shift hold: test_mode and scan_en at 1, clk_scan low, frames on every lane clock");

    // send 12 frames and check that every output holds
    changes = 0;
    for (cycles = 0; cycles < 12 * 24; cycles++) begin
      @(negedge clk_core);
      if (output_state() !== held) changes++;
    end
    if (changes > 0) fail($sformatf("outputs changed in %0d of %0d core cycles of scan shift with clk_scan low", changes,
                                    cycles));

    // leave scan shift and find every lane still unlocked
    #(half_ps / 2);
    scan_en = 1'b0;
    wait_cycles(1);
    #(half_ps / 2);
    test_mode = 1'b0;
    shift_framing = 1'b0;
    quiet_read(LANE_STATUS_ADDRESS, lanes, response);
    if (response !== OKAY || lanes[7:0] !== 8'h00) begin
      fail($sformatf("LANE_STATUS %04h after 12 frames sent in scan shift with clk_scan low, no lane locked expected",
                     lanes[15:0]));
    end
    note($sformatf("shift hold: outputs held for %0d core cycles, LANE_STATUS %04h after it", cycles, lanes[15:0]));
  endtask

  // scan clock

  // The register file, the tracker pipeline and every lane must run on clk_scan in test mode. The
  // run stops clk_core and leaves the lane clocks running, so a tree left on its functional clock
  // either stands still or samples the lane words at the wrong rate.
  localparam int SCAN_PERIOD_PS = 10000;

  logic [255:0] scan_tracker_history [0:2];
  int scan_cycles;

  // Sample just before the next clk_scan edge, give the edge, and return to the middle of the low
  // phase, where the inputs change
  task automatic scan_sample();
    #(SCAN_PERIOD_PS / 4 - 50);
  endtask

  task automatic scan_edge();
    #50;
    clk_scan = 1'b1;
    #(SCAN_PERIOD_PS / 2);
    scan_word_index++;
    clk_scan = 1'b0;
    #(SCAN_PERIOD_PS / 4);
    scan_cycles++;
  endtask

  // Drive a new tracker word and check the one of two edges earlier
  task automatic scan_tracker_step();
    logic [255:0] word;
    for (int k = 0; k < 8; k++) word[32*k +: 32] = $urandom;
    tracker_in = word;
    scan_sample();
    if (scan_cycles >= 2 && tracker_out !== scan_tracker_history[(scan_cycles + 1) % 3]) begin
      fail($sformatf("scan clock: tracker_out is not tracker_in of two clk_scan edges earlier (cycle %0d)", scan_cycles));
    end
    scan_tracker_history[scan_cycles % 3] = word;
    scan_edge();
  endtask

  // Check the outputs of the AXI4-Lite slave just before a clk_scan edge, then give the edge.
  // arready is only judged while a read is presented.
  task automatic scan_axi_step(input string step, input logic [4:0] wanted, input logic [31:0] data);
    logic [4:0] seen;
    scan_sample();
    seen = {axi_awready, axi_wready, axi_bvalid, axi_arready & axi_arvalid, axi_rvalid};
    if (seen !== wanted) begin
      fail($sformatf("scan clock: %s, awready wready bvalid arready rvalid are %b, %b expected", step, seen, wanted));
    end
    if (axi_bvalid === 1'b1 && axi_bresp !== OKAY) fail($sformatf("scan clock: %s, write response %b", step, axi_bresp));
    if (axi_rvalid === 1'b1 && (axi_rresp !== OKAY || axi_rdata !== data)) begin
      fail($sformatf("scan clock: %s, read %08h with response %b, %08h expected", step, axi_rdata, axi_rresp, data));
    end
    scan_edge();
  endtask

  // Write a register and read it back, one clk_scan edge a step
  task automatic scan_write_read(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] expected;
    expected = data & register_mask(address);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b0;
    scan_axi_step("write presented", 5'b11000, 32'h0);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    scan_axi_step("write taken", 5'b00100, 32'h0);
    axi_bready = 1'b0;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b0;
    scan_axi_step("read presented", 5'b00010, 32'h0);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    scan_axi_step("read taken", 5'b00001, expected);
    axi_rready = 1'b0;
    scan_axi_step("read answered", 5'b00000, 32'h0);
  endtask

  task automatic run_scan_clock();
    logic [31:0] lanes;
    logic [1:0] response;
    logic [31:0] unpaired;
    logic [31:0] offset;

    axi_read(LANE_STATUS_ADDRESS, lanes, response);
    if (response !== OKAY || lanes[7:0] !== 8'h00) fail($sformatf("LANE_STATUS %04h before scan, no lane locked expected", lanes[15:0]));

    // enter test mode with clk_scan low and clk_core stopped in its low phase
    monitor_on = 1'b0;
    @(negedge clk_core);
    #(half_ps / 2);
    core_stopped = 1'b1;
    test_mode = 1'b1;
    #(SCAN_PERIOD_PS / 4);
    scan_cycles = 0;
    scan_word_index = 0;
    note("scan clock: test_mode at 1, clk_core stopped, lane clocks running, clk_scan at 10 ns");

    // run the tracker pipeline
    repeat (12) scan_tracker_step();
    note($sformatf("scan clock: tracker_out followed tracker_in over %0d clk_scan edges", scan_cycles));

    // write and read back registers of the register file
    unpaired = ~case_value(UNPAIRED_ADDRESS) & register_mask(UNPAIRED_ADDRESS);
    offset = (case_value(LANE_OFFSET_ADDRESS) ^ 32'h2A5) & register_mask(LANE_OFFSET_ADDRESS);
    scan_write_read(UNPAIRED_ADDRESS, unpaired);
    scan_write_read(LANE_OFFSET_ADDRESS, offset);
    scan_write_read(UNPAIRED_ADDRESS, unpaired ^ 32'h555);
    scan_write_read(UNPAIRED_ADDRESS, unpaired);
    note("scan clock: four writes and reads answered at the clk_scan edges of the interface specification");

    // send frames of a header and seven idle words on clk_scan until every lane locks
    scan_framing = 1'b1;
    repeat (6 * 8) scan_edge();
    axi_araddr = LANE_STATUS_ADDRESS;
    axi_arvalid = 1'b1;
    axi_rready = 1'b0;
    scan_sample();
    scan_edge();
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    scan_sample();
    if (axi_rvalid !== 1'b1 || axi_rdata[7:0] !== 8'hFF) begin
      fail($sformatf("scan clock: LANE_STATUS %04h (valid %b) after six frames on clk_scan, every lane locked expected",
                     axi_rdata[15:0], axi_rvalid));
    end
    scan_edge();
    axi_rready = 1'b0;
    scan_framing = 1'b0;
    note($sformatf("scan clock: every lane locked on frames sent with clk_scan, LANE_STATUS %04h", axi_rdata[15:0]));

    // leave test mode and read the registers on the functional clock
    test_mode = 1'b0;
    #(half_ps / 2);
    core_stopped = 1'b0;
    previous_cfg_phase_valid = 1'b0;
    previous_sample_valid = 1'b0;
    bus_started = 1'b0;
    wait_cycles(4);
    monitor_on = 1'b1;
    read_expect(UNPAIRED_ADDRESS, unpaired, OKAY);
    read_expect(LANE_OFFSET_ADDRESS, offset, OKAY);
    write_expect(UNPAIRED_ADDRESS, case_value(UNPAIRED_ADDRESS), 4'hF, OKAY);
    write_expect(LANE_OFFSET_ADDRESS, case_value(LANE_OFFSET_ADDRESS), 4'hF, OKAY);
    note("scan clock: values written on clk_scan read back on clk_cfg");
  endtask

  // main

  task automatic initialise();
    cycle = 0;
    cfg_edges = 0;
    cfg_edge_now = 1'b0;
    monitor_on = 1'b0;
    errors = 0;
    error_limit = 10;
    finished = 1'b0;
    previous_cfg_phase = 1'b0;
    previous_cfg_phase_valid = 1'b0;
    joint_release_cycle = 0;
    core_low_cycle = 0;
    cfg_low_cycle = 0;
    core_low_cfg_edge = 0;
    cfg_low_cfg_edge = 0;
    core_high_cycle = 0;
    cfg_high_cycle = 0;
    bus_started = 1'b0;
    bus_first_cycle = 0;
    for (int k = 0; k < 4; k++) bus_history[k] = 256'h0;
    next_hypothesis = 0;
    delta_estimate = 45;
    sweep_on = 1'b0;
    sweep_first = 0;
    sweep_low = -50;
    default_offset = -50;
    trigger_after_match = MATCH_TO_TRIGGER;
    sweep_span = 1;
    sweep_step = 1;
    sweep_phase = 0;
    sweep_seen_low = 0;
    sweep_seen_high = 0;
    sweep_count = 0;
    checking = 1'b0;
    continuity = 1'b0;
    armed = 1'b0;
    skip_compare = 1'b0;
    resume_cycle = 0;
    allowed_missing = 8'h00;
    suspended = 1'b0;
    lane_missing_seen = 1'b0;
    excuse_from = 0;
    previous_crossing = -1;
    last_index = -1;
    case_done = 1'b0;
    for (int i = 0; i < MAX_CROSSINGS; i++) begin
      seen[i] = 1'b0;
      excused[i] = 1'b0;
      trusted[i] = 1'b0;
      hypothesis_sent[i] = 1'b0;
      hypothesis_cycle[i] = 0;
    end
    last_trigger_cycle = 0;
    compared_words = 0;
    crossing_only_words = 0;
    trigger_count = 0;
    missing_crossings = 0;
    missing_marks = 0;
    lost_flag_crossings = 0;
    latency_largest = 0;
    release_latency_largest = 0;
    release_latency_low = 0;
    release_latency_high = 1 << 30;
    release_latency_count = 0;
    checking_starts = 0;
    reload_open = 1'b0;
    reload_taken = 1'b0;
    reload_count = 0;
    outage_open = 1'b0;
    reload_targets = 0;
    reload_targets_met = 0;
    status_fixed = 1'b1;
    gap_count = 0;
    any_written = 1'b0;
    last_written = 0;
    for (int k = 0; k < 256; k++) entry_owner[k] = -1;
    event_open = 1'b0;
    beat_index = 0;
    header_cycle = 0;
    header_class = 0;
    header_classified = 1'b0;
    previous_readout_valid = 1'b0;
    previous_readout_ready = 1'b0;
    previous_readout_data = 64'h0;
    previous_readout_last = 1'b0;
    ready_mode = READY_ALWAYS;
    ready_percent = 70;
    data_events = 0;
    no_data_events = 0;
    for (int k = 0; k < 5; k++) class_seen[k] = 0;
    full_queue_seen = 1'b0;
    full_since_cfg_edge = -1;
    accept_count = 0;
    accept_auto = 1'b0;
    accept_busy = 1'b0;
    accept_next_index = 0;
    store_compared = 0;
    accept_percent = 20;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    aw_cycle = 0;
    ar_cycle = 0;
    b_resp_last = 2'b00;
    r_resp_last = 2'b00;
    r_data_last = 32'h0;
    ar_trigger_count = 0;
    ar_missing_crossings = 0;
    ar_missing_marks = 0;
    ar_lost_flags = 0;
    previous_bvalid = 1'b0;
    previous_bready = 1'b0;
    previous_bresp = 2'b00;
    previous_rvalid = 1'b0;
    previous_rready = 1'b0;
    previous_rdata = 32'h0;
    previous_rresp = 2'b00;
    previous_cfg_outputs = '0;
    previous_sample_valid = 1'b0;
    axi_operations = 0;
    stream_start = 64'h3FFF_FFFF_FFFF_FFFF;
    stream_active = 1'b0;
    tail_frames = 0;
    tail_seen = 0;
    tail_previous_frame = -1;
    tail_previous_cycle = 0;
    tail_spacing_largest = 0;
    tail_spacing_count = 0;
    shift_framing = 1'b0;
    scan_framing = 1'b0;
    core_stopped = 1'b0;
    scan_word_index = 0;

    // idle the ports
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_rx_n = 8'h00;
    tracker_in = 256'h0;
    readout_ready = 1'b0;
    axi_awaddr = 12'h0;
    axi_awvalid = 1'b0;
    axi_wdata = 32'h0;
    axi_wstrb = 4'h0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = 12'h0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    clk_scan = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0;
  endtask

  function automatic string default_case(input string test);
    if (test == "skew" || test == "protons" || test == "faults" || test == "tracker") return test;
    if (test == "workload" || test == "reset_all" || test == "reset_lane" || test == "config") return "workload";
    return "quiet";
  endfunction

  initial begin : main
    real period_ns;
    longint watchdog_ps;
    initialise();
    clocks_go = 1'b0;

    // read the run's arguments
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0396;
    if (!$value$plusargs("case=%s", case_name)) case_name = default_case(test_name);
    trace = $test$plusargs("trace");
    if (!$value$plusargs("hypothesis_offset=%d", default_offset)) default_offset = -50;

    if (!$value$plusargs("match_to_trigger=%d", trigger_after_match)) trigger_after_match = MATCH_TO_TRIGGER;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 10;
    if (!$value$plusargs("skew=%d", skew_words)) skew_words = (test_name == "skew") ? 12 : 4;
    void'($urandom(seed));
    period_ps = int'(period_ns * 1000.0);
    half_ps = period_ps / 2;
    note($sformatf("run %s, case %s, seed %0d, clk_core period %0d ps, lane clocks %0d ps", test_name, case_name, seed,
                   period_ps, 3 * period_ps));

    load_case();
    if (test_name == "faults") tail_frames = TAIL_FRAMES;
    for (int i = warmup; i < crossings; i++) reload_targets += expect_words[i][128 + CARE_RELOAD];
    setup_lanes(skew_words, test_name == "skew" || skew_words == 12);
    stretch_outages();
    watchdog_ps = 200_000_000 + 2 * longint'(crossings) * 8 * 3 * period_ps;
    clocks_go = 1'b1;

    power_up_reset();
    wait_cycles(20);
    monitor_on = 1'b1;

    fork
      begin
        #(watchdog_ps);
        fail("watchdog: run did not finish in time");
        finish_bench();
      end
    join_none

    configure_case();
    if (test_name == "scan_clock") begin
      run_scan_clock();
      finish_bench();
    end
    if (test_name == "config") run_config_checks();
    start_streams();

    status_fixed = !(test_name inside {"reset_core", "reset_cfg", "reset_lane", "reset_all"});
    case (test_name)
      "workload": run_traffic(1'b1);
      "skew": run_traffic(1'b1);
      "protons": run_traffic(1'b1);
      "faults": run_traffic(1'b0);
      "tracker": run_tracker();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "reset_lane": run_reset_lane();
      "reset_all": run_reset_all();
      "readout": run_readout();
      "config": run_config_traffic();
      default: begin
        fail({"unknown run ", test_name});
        finish_bench();
      end
    endcase
    end_of_case();
    if (test_name == "config") run_shift_hold();
    finish_bench();
  end

endmodule
