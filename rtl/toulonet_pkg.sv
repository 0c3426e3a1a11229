// Toulonet-PUD package

package toulonet_pkg;

  // sizes
  localparam int CANDIDATES = 6;
  localparam int LANES = 8;
  localparam int ARM_LANES = 4;
  localparam int CLUSTERS = 4;
  localparam int HYPOTHESES = 8;
  localparam int TABLE_ENTRIES = 28;
  localparam int RELEASE_SPACING = 24;
  localparam int LATENCY_LIMIT = 48;

  // link words
  localparam logic [15:0] SYNC_PATTERN = 16'hB38F;
  localparam logic [3:0] HYPOTHESIS_WORD = 4'hA;

  // deskew limits
  localparam int WAIT_LIMIT = 6;
  localparam int PAUSE_LIMIT = 48;
  localparam int MISS_LIMIT = 4;

  // register file identity
  localparam logic [31:0] IDENTITY = 32'h5450_0001;

  // core copy of the configuration, taken at each release
  typedef struct packed {
    logic [7:0][9:0] lane_offset;
    logic [8:0] coincidence_window;
    logic [2:0] min_planes;
    logic [8:0] cluster_window;
    logic [3:0] weight_z;
    logic [3:0] weight_time;
    logic [11:0] unpaired_cost;
  } config_t;

  // what travels with a crossing down an arm
  typedef struct packed {
    logic [11:0] crossing;
    logic [7:0] missing;
    logic [8:0] cluster_window;
    logic [3:0] weight_z;
    logic [3:0] weight_time;
    logic [11:0] unpaired_cost;
  } tag_t;

  typedef struct packed {
    logic valid;
    logic [17:0] time_value;
    logic [2:0] planes;
  } candidate_t;

  typedef struct packed {
    logic valid;
    logic [17:0] time_value;
    logic [3:0] size;
    logic [5:0] hits;
  } cluster_t;

  // per-crossing counts of one arm
  typedef struct packed {
    logic [3:0] formed;
    logic [4:0] candidates_lost;
    logic [3:0] clusters_lost;
    logic [3:0] absorbed;
  } arm_summary_t;

endpackage
