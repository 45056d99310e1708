// ============================================================================
// pme_remap_cache.sv : four-way remap cache with SEC-DED and pseudo-LRU
// ============================================================================

module pme_remap_cache (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  output logic        init_done,

  input  logic        rd_valid,
  input  logic [7:0]  rd_set,

  input  logic        l2_valid,
  input  logic [25:0] l2_tag,

  output logic        l3_hit,
  output logic [1:0]  l3_way,
  output logic        l3_tier,
  output logic [27:0] l3_frame,
  output logic [1:0]  l3_victim,
  output logic [3:0]  l3_bad,
  output logic [3:0]  l4_single_error,
  output logic [3:0]  l4_double_error,

  input  logic [3:0]  wr_valid,
  input  logic [7:0]  wr_set0,
  input  logic [7:0]  wr_set1,
  input  logic [7:0]  wr_set2,
  input  logic [7:0]  wr_set3,
  input  logic [55:0] wr_entry0,
  input  logic [55:0] wr_entry1,
  input  logic [55:0] wr_entry2,
  input  logic [55:0] wr_entry3,
  input  logic [3:0]  wr_tag_match,

  input  logic        touch_valid,
  input  logic [7:0]  touch_set,
  input  logic [1:0]  touch_way
);

  // ==========================================================================
  // Entry fields
  // ==========================================================================

  localparam int VALID_BIT = 55;
  localparam int TAG_HIGH  = 54;
  localparam int TAG_LOW   = 29;
  localparam int SETS      = 256;

  // ==========================================================================
  // Tree pseudo-LRU
  // ==========================================================================

  // Bit 0 points at the half holding the victim, bits 1 and 2 at the way within each half.
  function automatic logic [2:0] plru_touched(input logic [2:0] bits, input logic [1:0] way);
    plru_touched    = bits;
    plru_touched[0] = !way[1];
    if (way[1]) begin
      plru_touched[2] = !way[0];
    end
    else begin
      plru_touched[1] = !way[0];
    end
  endfunction

  function automatic logic [1:0] plru_victim(input logic [2:0] bits);
    plru_victim = bits[0] ? {1'b1, bits[2]} : {1'b0, bits[1]};
  endfunction

  // ==========================================================================
  // Port grouping
  // ==========================================================================

  logic [7:0]  write_set   [4];
  logic [55:0] write_entry [4];

  assign write_set[0]   = wr_set0;
  assign write_set[1]   = wr_set1;
  assign write_set[2]   = wr_set2;
  assign write_set[3]   = wr_set3;
  assign write_entry[0] = wr_entry0;
  assign write_entry[1] = wr_entry1;
  assign write_entry[2] = wr_entry2;
  assign write_entry[3] = wr_entry3;

  // ==========================================================================
  // Initialisation
  // ==========================================================================

  logic [7:0] init_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_set  <= 8'd0;
      init_done <= 1'b0;
    end
    else if (!init_done) begin
      init_set <= init_set + 8'd1;
      if (init_set == 8'hff) begin
        init_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // L1 macro access
  // ==========================================================================

  logic        read_enable;
  logic [3:0]  write_enable;
  logic [7:0]  write_check [4];
  logic        way_ce      [4];
  logic        way_we      [4];
  logic [7:0]  way_addr    [4];
  logic [63:0] way_wdata   [4];
  logic [63:0] way_rdata   [4];

  assign read_enable  = rd_valid && init_done;
  assign write_enable = wr_valid & {4{init_done}};

  // The three address sources are one-hot, so each pin sees a single AND-OR level.
  for (genvar way = 0; way < 4; way++) begin : gen_access
    pme_secded_enc u_encode (
      .data  (write_entry[way]),
      .check (write_check[way])
    );

    assign way_ce[way]    = !init_done || read_enable || write_enable[way];
    assign way_we[way]    = !init_done || write_enable[way];
    assign way_addr[way]  = ({8{read_enable}}       & rd_set)
                          | ({8{write_enable[way]}} & write_set[way])
                          | ({8{!init_done}}        & init_set);
    assign way_wdata[way] = {write_check[way], write_entry[way]} & {64{init_done}};
  end

  // Way macros
  pme_sram_256x64 u_way0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (way_ce[0]),
    .we      (way_we[0]),
    .addr    (way_addr[0]),
    .wdata   (way_wdata[0]),
    .rdata   (way_rdata[0])
  );

  pme_sram_256x64 u_way1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (way_ce[1]),
    .we      (way_we[1]),
    .addr    (way_addr[1]),
    .wdata   (way_wdata[1]),
    .rdata   (way_rdata[1])
  );

  pme_sram_256x64 u_way2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (way_ce[2]),
    .we      (way_we[2]),
    .addr    (way_addr[2]),
    .wdata   (way_wdata[2]),
    .rdata   (way_rdata[2])
  );

  pme_sram_256x64 u_way3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (way_ce[3]),
    .we      (way_we[3]),
    .addr    (way_addr[3]),
    .wdata   (way_wdata[3]),
    .rdata   (way_rdata[3])
  );

  // ==========================================================================
  // L2 set register
  // ==========================================================================

  logic       read_q;
  logic [7:0] l2_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end
    else begin
      read_q <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      l2_set <= rd_set;
    end
  end

  // ==========================================================================
  // L2 compare and syndrome
  // ==========================================================================

  logic [7:0]  syndrome_d [4];
  logic [3:0]  bad_d;
  logic [3:0]  match_d;
  logic [3:0]  valid_d;
  logic [28:0] data_d     [4];

  // A write to the set in this cycle replaces the word just read.
  for (genvar way = 0; way < 4; way++) begin : gen_compare
    logic [7:0] syndrome;
    logic       single_error;
    logic       double_error;
    logic       raw_match;
    logic       forward;
    logic       entry_match;

    pme_secded_dec u_check (
      .word         (way_rdata[way]),
      .syndrome     (syndrome),
      .single_error (single_error),
      .double_error (double_error)
    );

    assign raw_match   = way_rdata[way][VALID_BIT]
                      && (way_rdata[way][TAG_HIGH:TAG_LOW] == l2_tag);
    assign forward     = wr_valid[way] && (write_set[way] == l2_set);
    assign entry_match = write_entry[way][VALID_BIT]
                      && (write_entry[way][TAG_HIGH:TAG_LOW] == l2_tag);

    assign syndrome_d[way] = syndrome & {8{l2_valid && !forward}};
    assign bad_d[way]      = l2_valid && !forward && (syndrome != 8'd0);
    assign match_d[way]    = l2_valid && (forward ? entry_match : raw_match);
    assign valid_d[way]    = l2_valid && (forward ? write_entry[way][VALID_BIT] : way_rdata[way][VALID_BIT]);
    assign data_d[way]     = forward ? write_entry[way][28:0] : way_rdata[way][28:0];
  end

  // ==========================================================================
  // PLRU state
  // ==========================================================================

  // Touches are registered before they reach the 768 state flops, so the
  // pipeline may drive them late in the cycle. The two newest touches are
  // applied to the read value instead.
  logic [2:0] plru [SETS];
  logic       touch_enable;
  logic       touch_q;
  logic [7:0] touch_set_q;
  logic [1:0] touch_way_q;

  assign touch_enable = touch_valid && init_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      touch_q <= 1'b0;
    end
    else begin
      touch_q <= touch_enable;
    end
  end

  always_ff @(posedge clk) begin
    touch_set_q <= touch_set;
    touch_way_q <= touch_way;
  end

  // Cleared during initialisation, one set a cycle
  always_ff @(posedge clk) begin
    if (!init_done) begin
      plru[init_set] <= 3'd0;
    end
    else if (touch_q) begin
      plru[touch_set_q] <= plru_touched(plru[touch_set_q], touch_way_q);
    end
  end

  // ==========================================================================
  // L3 registers
  // ==========================================================================

  logic        l3_valid;
  logic [7:0]  l3_set;
  logic [7:0]  syndrome_q [4];
  logic [3:0]  bad_q;
  logic [3:0]  match_q;
  logic [3:0]  valid_q;
  logic [28:0] data_q     [4];
  logic [2:0]  plru_read_q;
  logic        older_touch_q;
  logic [1:0]  older_way_q;
  logic        newer_touch_q;
  logic [1:0]  newer_way_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      l3_valid      <= 1'b0;
      bad_q         <= 4'd0;
      match_q       <= 4'd0;
      valid_q       <= 4'd0;
      older_touch_q <= 1'b0;
      newer_touch_q <= 1'b0;
      for (int way = 0; way < 4; way++) begin
        syndrome_q[way] <= 8'd0;
      end
    end
    else begin
      l3_valid      <= l2_valid;
      bad_q         <= bad_d;
      match_q       <= match_d;
      valid_q       <= valid_d;
      older_touch_q <= touch_q && (touch_set_q == l2_set);
      newer_touch_q <= touch_enable && (touch_set == l2_set);
      for (int way = 0; way < 4; way++) begin
        syndrome_q[way] <= syndrome_d[way];
      end
    end
  end

  always_ff @(posedge clk) begin
    l3_set      <= l2_set;
    plru_read_q <= plru[l2_set];
    older_way_q <= touch_way_q;
    newer_way_q <= touch_way;
    for (int way = 0; way < 4; way++) begin
      data_q[way] <= data_d[way];
    end
  end

  // ==========================================================================
  // L3 way state
  // ==========================================================================

  logic [3:0] good_q;
  logic [3:0] empty_q;
  logic [2:0] plru_older;
  logic [2:0] plru_l3;

  // The nonzero test of the syndrome is taken at L2 and registered beside it,
  // because the hit and the tier route hang on it late in the L3 cycle.
  for (genvar way = 0; way < 4; way++) begin : gen_state
    assign good_q[way]  = match_q[way] && !bad_q[way];
    assign empty_q[way] = !valid_q[way] || bad_q[way];
  end

  assign plru_older = older_touch_q ? plru_touched(plru_read_q, older_way_q) : plru_read_q;
  assign plru_l3    = newer_touch_q ? plru_touched(plru_older, newer_way_q) : plru_older;

  // ==========================================================================
  // Check-bit events
  // ==========================================================================

  // Decoded from the L3 syndrome and registered, so the event counters add
  // nothing to the L2 compare. A word that a write replaced in its L2 cycle
  // has a zero syndrome and is not counted.
  logic [3:0] single_l3;
  logic [3:0] double_l3;

  for (genvar way = 0; way < 4; way++) begin : gen_events
    logic [3:0] weight;

    always_comb begin
      weight = 4'd0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        weight = weight + {3'd0, syndrome_q[way][bit_index]};
      end
    end

    assign single_l3[way] = (weight == 4'd1) || (weight == 4'd3);
    assign double_l3[way] = (weight != 4'd0) && !single_l3[way];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l4_single_error <= 4'd0;
      l4_double_error <= 4'd0;
    end
    else begin
      l4_single_error <= single_l3;
      l4_double_error <= double_l3;
    end
  end

  // ==========================================================================
  // L3 bypass of this cycle's write
  // ==========================================================================

  // The write ports must come from registers, because they reach the L3 outputs here.
  // A touch does not, so the pipeline may touch from this cycle's L3 result.
  // wr_tag_match is the compare of the written entry with this L3 tag, registered at L2.
  logic [3:0]  forward_l3;
  logic [3:0]  good_l3;
  logic [3:0]  empty_l3;
  logic [28:0] data_l3 [4];

  for (genvar way = 0; way < 4; way++) begin : gen_bypass
    assign forward_l3[way] = wr_valid[way] && (write_set[way] == l3_set);

    assign good_l3[way]  = forward_l3[way] ? l3_valid && wr_tag_match[way] : good_q[way];
    assign empty_l3[way] = forward_l3[way] ? !write_entry[way][VALID_BIT] : empty_q[way];
    assign l3_bad[way]   = !forward_l3[way] && bad_q[way];
    assign data_l3[way]  = forward_l3[way] ? write_entry[way][28:0] : data_q[way];
  end

  // ==========================================================================
  // L3 outputs
  // ==========================================================================

  logic [3:0]  hit_select;
  logic [28:0] hit_data;

  // Lowest good way
  assign hit_select[0] = good_l3[0];
  assign hit_select[1] = good_l3[1] && !good_l3[0];
  assign hit_select[2] = good_l3[2] && !good_l3[1] && !good_l3[0];
  assign hit_select[3] = good_l3[3] && !good_l3[2] && !good_l3[1] && !good_l3[0];

  always_comb begin
    hit_data = 29'd0;
    for (int way = 0; way < 4; way++) begin
      hit_data = hit_data | ({29{hit_select[way]}} & data_l3[way]);
    end
  end

  assign l3_hit   = |good_l3;
  assign l3_way   = {hit_select[3] || hit_select[2], hit_select[3] || hit_select[1]};
  assign l3_tier  = hit_data[28];
  assign l3_frame = hit_data[27:0];

  // Lowest empty way, else the tree
  always_comb begin
    if (empty_l3[0]) begin
      l3_victim = 2'd0;
    end
    else if (empty_l3[1]) begin
      l3_victim = 2'd1;
    end
    else if (empty_l3[2]) begin
      l3_victim = 2'd2;
    end
    else if (empty_l3[3]) begin
      l3_victim = 2'd3;
    end
    else begin
      l3_victim = plru_victim(plru_l3);
    end
  end

  // ==========================================================================
  // Interface assertions
  // ==========================================================================

  // Checks start once the reset has acted, because a random start leaves
  // every flop, the synchronized reset included, arbitrary until then.
  logic checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(rd_valid && (wr_valid != 4'd0)))
        else $error("remap cache: read and write in one macro cycle");
      assert (init_done || !(rd_valid || (wr_valid != 4'd0) || touch_valid))
        else $error("remap cache: request before init_done");
      assert (!l2_valid || read_q)
        else $error("remap cache: l2_valid without a read in the previous cycle");
    end
  end

endmodule
