// Vertex hypothesis tap

module vertex_tap
  import toulonet_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic [255:0]                tracker_word,
  input  logic [11:0]                 lookup_crossing,
  output logic [HYPOTHESES-1:0][29:0] hypotheses,
  output logic                        found
);

  localparam int ENTRIES = 4;

  // table by the crossing's low two bits
  // The tag keeps the crossing's upper ten bits, since the entry index holds the low two.
  logic [ENTRIES-1:0] entry_valid_q;
  logic [ENTRIES-1:0][9:0] entry_tag;
  logic [ENTRIES-1:0][HYPOTHESES-1:0][29:0] entry_hypotheses;

  logic hypothesis_word;
  logic [11:0] word_crossing;

  assign hypothesis_word = tracker_word[255:252] == HYPOTHESIS_WORD;
  assign word_crossing = tracker_word[251:240];

  // copy each hypothesis word
  always_ff @(posedge clock) begin
    if (reset) begin
      entry_valid_q <= '0;
    end
    else if (hypothesis_word) begin
      entry_valid_q[word_crossing[1:0]] <= 1'b1;
    end
  end

  // gate each entry's clock, so that its 250 flops need no load multiplexer
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (reset || (hypothesis_word && word_crossing[1:0] == 2'(entry))),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    logic [9:0] tag_q;
    logic [HYPOTHESES-1:0][29:0] hypotheses_q;

    always_ff @(posedge entry_clock) begin
      tag_q <= word_crossing[11:2];
      hypotheses_q <= tracker_word[30*HYPOTHESES-1:0];
    end

    assign entry_tag[entry] = tag_q;
    assign entry_hypotheses[entry] = hypotheses_q;
  end

  // look up the matcher's crossing
  assign hypotheses = entry_hypotheses[lookup_crossing[1:0]];
  assign found = entry_valid_q[lookup_crossing[1:0]] && (entry_tag[lookup_crossing[1:0]] == lookup_crossing[11:2]);

endmodule
