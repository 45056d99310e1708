// ==============================================================================
// pme_ref_pkg.sv : reference model of routing, migration and registers
// ==============================================================================

package pme_ref_pkg;

  // ----------------------------------------------------------------------------
  // Interface constants
  // ----------------------------------------------------------------------------

  localparam logic [1:0]  SOURCE_HOST        = 2'b00;
  localparam logic [1:0]  SOURCE_COPY        = 2'b01;
  localparam logic [1:0]  SOURCE_TABLE       = 2'b10;

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CONFIG         = 12'h004;
  localparam logic [11:0] REG_TABLE_BASE_LO  = 12'h010;
  localparam logic [11:0] REG_TABLE_BASE_HI  = 12'h014;
  localparam logic [11:0] REG_CMD_HPN_LO     = 12'h020;
  localparam logic [11:0] REG_CMD_HPN_HI     = 12'h024;
  localparam logic [11:0] REG_CMD_SRC        = 12'h028;
  localparam logic [11:0] REG_CMD_DST        = 12'h02C;
  localparam logic [11:0] REG_CMD_COOKIE     = 12'h030;
  localparam logic [11:0] REG_CMD_PUSH       = 12'h034;
  localparam logic [11:0] REG_CMD_STATUS     = 12'h038;
  localparam logic [11:0] REG_CPL_POP        = 12'h040;
  localparam logic [11:0] REG_CPL_COUNT      = 12'h044;
  localparam logic [11:0] REG_ERR_STATUS     = 12'h048;
  localparam logic [11:0] REG_HOST_REQS      = 12'h080;
  localparam logic [11:0] REG_CACHE_MISSES   = 12'h084;
  localparam logic [11:0] REG_COMMITS        = 12'h088;
  localparam logic [11:0] REG_DROPPED_RSP    = 12'h08C;
  localparam logic [11:0] REG_ACTIVE_SLOTS   = 12'h090;
  localparam logic [11:0] REG_CACHE_ERRORS   = 12'h094;

  localparam logic [31:0] ID_VALUE           = 32'h504D_0003;
  localparam int          COMMAND_DEPTH      = 8;
  localparam int          COMPLETION_DEPTH   = 16;

  localparam logic [1:0]  RESP_OKAY          = 2'b00;
  localparam logic [1:0]  RESP_SLVERR        = 2'b10;
  localparam logic [1:0]  RESP_DECERR        = 2'b11;

  localparam logic [1:0]  OP_MIGRATE         = 2'd1;
  localparam logic [1:0]  OP_TABLE_WRITE     = 2'd2;

  localparam logic [2:0]  STATUS_DONE        = 3'd0;
  localparam logic [2:0]  STATUS_BUSY        = 3'd1;
  localparam logic [2:0]  STATUS_PARITY      = 3'd2;

  // Value kinds held in the memory image
  localparam logic [3:0]  KIND_INIT          = 4'h1;
  localparam logic [3:0]  KIND_HOST          = 4'h2;
  localparam logic [3:0]  KIND_JUNK          = 4'hE;

  typedef struct packed {
    logic        tier;
    logic [27:0] frame;
  } location_t;

  // Bench outputs change this long after the clock edge, because the design
  // clocks its registers through a clock mux a few delta cycles late
  localparam realtime DRIVE_DELAY = 50ps;

  // ----------------------------------------------------------------------------
  // Tier memory settings, read by the bench's memory models
  // ----------------------------------------------------------------------------

  typedef struct {
    int unsigned ready_percent;
    int unsigned latency_min;
    int unsigned latency_max;
    int unsigned buffer_limit;
    bit          reorder;
    int unsigned stall_cycles;
    bit          stall_on_write_valid;
    logic [33:0] stall_on_write_address;
    int unsigned stall_on_write_cycles;
    bit          hold_copy_responses;
    bit          hold_address_valid;
    logic [33:0] hold_address;
    bit          hold_table_responses;
    bit          block_valid;
    logic [1:0]  block_source;
    bit          block_write;
    bit          block_line_valid;
    logic [5:0]  block_line;
  } tier_setting_t;

  typedef struct {
    logic [17:0]  tag;
    logic [511:0] data;
  } response_t;

  tier_setting_t tier_settings [2];
  response_t     injected_responses [2][$];
  int unsigned   model_seed = 1;

  // Request of the blocked kind that each memory model holds on its port
  bit            block_holding [2];
  longint        block_held_from [2];
  logic [33:0]   block_held_address [2];

  // ----------------------------------------------------------------------------
  // Probes bound into the request FIFO and the descriptor macros
  // ----------------------------------------------------------------------------

  bit          fifo_probe_bound;
  longint      fifo_head_edge [logic [15:0]];
  bit          fifo_head_taken [logic [15:0]];

  bit          descriptor_probe_bound;
  int          descriptor_written_row [string];
  int unsigned descriptor_row_writes [string];
  bit          descriptor_flip_pending;
  string       descriptor_flip_unit;
  int unsigned descriptor_flip_row;
  int unsigned descriptor_flip_bit;
  string       descriptor_flipped_in;

  bit          cache_probe_bound;
  string       cache_macro_names [$];
  logic [63:0] cache_shadow [4][256];
  bit          cache_flip_pending;
  int unsigned cache_flip_macro;
  int unsigned cache_flip_row;
  logic [63:0] cache_flip_mask;

  // Read that each way macro takes at the next edge, from its pins
  bit          cache_read_next [4];
  logic [7:0]  cache_read_row [4];

  // Register writes and check-bit flags seen inside the register unit, each
  // named by the mclk edge that ends the cycle in which it was seen
  typedef struct {
    longint      cycle;
    int unsigned singles;
    int unsigned multis;
  } flag_record_t;

  bit           register_probe_bound;
  int unsigned  probe_write_count;
  longint       probe_write_edge;
  logic [11:0]  probe_write_address;
  logic [3:0]   probe_write_strobe;
  flag_record_t probe_flags [$];

  function automatic bit name_has(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // Writes of one descriptor row, in the macros whose names hold unit
  function automatic int unsigned descriptor_row_writes_of(string unit, int row);
    int unsigned count = 0;
    foreach (descriptor_row_writes[key])
      if (name_has(key, unit) && name_has(key, $sformatf(" row %0d.", row)))
        count += descriptor_row_writes[key];
    return count;
  endfunction

  // ----------------------------------------------------------------------------
  // Cache entries and their SEC-DED code
  // ----------------------------------------------------------------------------

  localparam int CACHE_VALID_BIT   = 55;
  localparam int CACHE_TAG_LOW     = 29;
  localparam int CACHE_DATA_BITS   = 56;

  // Edges from the L1 macro read to the counters and ERR_STATUS: L2, L3, the
  // registered way flags, then the count
  localparam int CHECK_EDGES       = 3;

  // Edges before a register's read response in which its value may be taken
  localparam int CHECK_READ_WINDOW = 4;

  // Edges on either side of a reset in which an event is not predicted
  localparam int CHECK_RESET_GUARD = 8;

  typedef enum int unsigned {CHECK_NONE, CHECK_SINGLE, CHECK_MULTI} check_kind_t;

  // A macro read whose word has a nonzero syndrome, until its L2 cycle has passed
  typedef struct {
    longint      cycle;
    int unsigned macro;
    logic [7:0]  set;
    check_kind_t kind;
  } check_read_t;

  // What reaches the registers at one mclk edge
  typedef struct {
    int unsigned singles;
    int unsigned multis;
    bit          clear;
    bit          clear_counts;
    bit          clear_status;
    bit          clear_fields;
  } check_edge_t;

  typedef struct {
    logic [15:0] singles;
    logic [15:0] multis;
    bit          cache_check;
  } check_state_t;

  // Hsiao (64,56): data column j is the j-th byte of weight three in
  // ascending order, and check bit k is column k of the identity
  logic [7:0] secded_columns [CACHE_DATA_BITS];

  function automatic void secded_setup();
    int unsigned found = 0;
    for (int value = 0; value < 256; value++)
      if ($countones(8'(value)) == 3 && found < CACHE_DATA_BITS) begin
        secded_columns[found] = 8'(value);
        found++;
      end
  endfunction

  function automatic logic [7:0] secded_syndrome(logic [63:0] word);
    logic [7:0] syndrome;
    syndrome = word[63:56];
    for (int column = 0; column < CACHE_DATA_BITS; column++)
      if (word[column])
        syndrome = syndrome ^ secded_columns[column];
    return syndrome;
  endfunction

  // Weight one or three names one column, every other nonzero weight is uncorrectable
  function automatic check_kind_t secded_kind(logic [7:0] syndrome);
    int weight = $countones(syndrome);
    if (weight == 0)
      return CHECK_NONE;
    if (weight == 1 || weight == 3)
      return CHECK_SINGLE;
    return CHECK_MULTI;
  endfunction

  // ----------------------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------------------

  class pme_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E37_79B9, seed} ^ 64'hD1B5_4A32_D192_ED03;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // ----------------------------------------------------------------------------
  // Values
  // ----------------------------------------------------------------------------

  function automatic logic [511:0] make_value(logic [3:0] kind, logic [56:0] payload);
    logic [511:0] value;
    for (int word = 0; word < 8; word++)
      value[word * 64 +: 64] = {kind, 3'(word), payload};
    return value;
  endfunction

  function automatic logic [511:0] initial_value(bit tier, logic [33:0] address);
    return make_value(KIND_INIT, {22'b0, tier, address});
  endfunction

  function automatic string describe(logic [511:0] value);
    return $sformatf("%016h", value[63:0]);
  endfunction

  function automatic logic [33:0] line_address(location_t place, logic [5:0] line);
    return {place.frame, line};
  endfunction

  // ----------------------------------------------------------------------------
  // Records
  // ----------------------------------------------------------------------------

  class host_request;
    int unsigned  order;
    logic [15:0]  tag;
    bit           write;
    logic [33:0]  hpn;
    logic [5:0]   line;
    logic [511:0] value;
    logic [511:0] expected;
    bit           expected_known;
    longint       sent_stamp;
    longint       sent_cycle;
    longint       arrival_cycle;
    bit           accepted;
    bit           arrived;
    bit           maybe_dropped;
    int unsigned  reset_epoch;
    bit           dropped;
    bit           measure;
  endclass

  class migration;
    logic [33:0]  hpn;
    location_t    source;
    location_t    destination;
    logic [15:0]  cookie;
    longint       push_stamp;
    longint       copy_read_stamp [64];
    longint       copy_write_stamp [64];
    longint       host_write_stamp [64];
    logic [511:0] copy_data [64];
    bit [63:0]    written_lines;
    int unsigned  copy_reads;
    int unsigned  copy_writes;
    bit           commit_seen;
    longint       commit_cycle;

    function new();
      for (int line = 0; line < 64; line++) begin
        copy_read_stamp[line] = 0;
        copy_write_stamp[line] = 0;
        host_write_stamp[line] = 0;
      end
      written_lines = '0;
      copy_reads = 0;
      copy_writes = 0;
      commit_seen = 0;
    endfunction

    function int unsigned lines_covered();
      int unsigned count = 0;
      for (int line = 0; line < 64; line++)
        if (copy_write_stamp[line] != 0 || host_write_stamp[line] != 0 || written_lines[line])
          count++;
      return count;
    endfunction
  endclass

  class page_record;
    logic [33:0] hpn;
    location_t   map;
    location_t   places [$];
    longint      valid_from [$];
    longint      valid_until [$];
    migration    active;
    longint      last_commit_cycle;
    longint      pending_places [location_t];

    function new(logic [33:0] page, location_t place, longint stamp);
      hpn = page;
      map = place;
      active = null;
      last_commit_cycle = -100000;
      open_place(place, stamp);
    endfunction

    function void open_place(location_t place, longint stamp);
      places.push_back(place);
      valid_from.push_back(stamp);
      valid_until.push_back(0);
    endfunction

    function void close_place(location_t place, longint stamp);
      foreach (places[index])
        if (places[index] == place && valid_until[index] == 0)
          valid_until[index] = stamp;
    endfunction

    function void close_all(longint stamp);
      foreach (places[index])
        if (valid_until[index] == 0)
          valid_until[index] = stamp;
    endfunction

    // A place is legal for a request whose life overlaps its validity
    function bit place_allowed(location_t place, longint sent_stamp);
      foreach (places[index])
        if (places[index] == place && (valid_until[index] == 0 || valid_until[index] > sent_stamp))
          return 1;
      return 0;
    endfunction
  endclass

  class line_record;
    logic [511:0] expected;
    bit           known;
  endclass

  class command_record;
    logic [1:0]   op;
    logic [33:0]  hpn;
    location_t    source;
    location_t    destination;
    logic [15:0]  cookie;
    logic [2:0]   status;
    bit           status_either;
    bit           optional;
    bit           lost;
    bit           done;
    bit           table_write_seen;
    longint       table_write_cycle;
    bit           took_effect;
    migration     moving;
    longint       push_cycle;
    longint       push_order;
  endclass

  // ----------------------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------------------

  class pme_model;

    // Run state
    int unsigned   error_count;
    int unsigned   error_limit;
    longint        mclk_cycle;
    longint        stamp;
    bit            verbose;
    bit            mclk_in_reset;
    bit            hclk_in_reset;

    // Memory image of each tier
    logic [511:0]  near_image [logic [33:0]];
    logic [511:0]  far_image [logic [33:0]];
    logic [33:0]   table_base;

    // Mapping and migrations
    page_record    pages [logic [33:0]];
    line_record    lines [logic [39:0]];
    bit            table_group_fetched [logic [30:0]];
    bit            page_groups [logic [30:0]];
    bit            page_installed [logic [33:0]];
    logic [33:0]   last_fetch_address;
    logic [2:0]    fetch_sequence;
    int unsigned   fetches_open;
    int unsigned   hclk_epoch;
    int unsigned   table_write_tag_faults;
    longint        epoch_last_arrival [int unsigned];

    // Host requests
    host_request   host_queue [$];
    host_request   outstanding [logic [15:0]];
    int unsigned   host_sequence;
    int unsigned   last_order [logic [74:0]];

    // Commands
    command_record commands [logic [15:0]];
    int unsigned   expected_drops;
    longint        commands_pushed;
    longint        last_decided_order;
    logic [15:0]   last_decided_cookie;

    // Counts
    longint        host_accepted_count;
    longint        host_arrival_count;
    longint        host_arrivals_since_reset;
    longint        commits_since_reset;
    longint        transfer_count;
    longint        copy_read_count;
    longint        copy_write_count;
    longint        table_fetch_count;
    longint        table_write_count;
    longint        checked_reads;
    longint        checked_writes;
    longint        order_checks;
    longint        drops_since_reset;
    longint        latency_count;
    longint        latency_worst;
    longint        latency_total;
    longint        last_activity_cycle;

    // Register file as written over AXI
    logic [31:0]   register_value [logic [11:0]];
    bit            register_known [logic [11:0]];

    // Check-bit events of the remap cache
    check_read_t   check_reads [$];
    check_edge_t   check_timeline [longint];
    check_state_t  check_history [longint];
    check_state_t  check_now;
    longint        check_done_edge;
    longint        check_guard_from [$];
    longint        check_guard_until [$];
    longint        check_event_count;
    longint        check_replaced_count;
    longint        check_shared_edges;
    longint        last_check_event_edge;
    longint        last_check_clear_edge;
    longint        last_errors_clear_edge;

    // Edges of macro reads with a bad word, while the bench watches them
    bit            check_read_watch;
    longint        check_read_edges [$];

    function new();
      error_count = 0;
      error_limit = 40;
      mclk_cycle = 0;
      stamp = 1;
      verbose = 0;
      mclk_in_reset = 0;
      hclk_in_reset = 0;
      table_base = '0;
      fetch_sequence = '0;
      fetches_open = 0;
      hclk_epoch = 0;
      table_write_tag_faults = 0;
      host_sequence = 0;
      expected_drops = 0;
      commands_pushed = 0;
      last_decided_order = -1;
      last_decided_cookie = '0;
      host_accepted_count = 0;
      host_arrival_count = 0;
      host_arrivals_since_reset = 0;
      commits_since_reset = 0;
      transfer_count = 0;
      copy_read_count = 0;
      copy_write_count = 0;
      table_fetch_count = 0;
      table_write_count = 0;
      checked_reads = 0;
      checked_writes = 0;
      order_checks = 0;
      drops_since_reset = 0;
      latency_count = 0;
      latency_worst = 0;
      latency_total = 0;
      last_activity_cycle = 0;
      check_now = '{16'h0, 16'h0, 1'b0};
      check_done_edge = 0;
      check_event_count = 0;
      check_replaced_count = 0;
      check_shared_edges = 0;
      last_check_event_edge = -1;
      last_check_clear_edge = -1;
      last_errors_clear_edge = -1;
      check_read_watch = 0;
      secded_setup();
      reset_registers();
      for (int tier = 0; tier < 2; tier++) begin
        tier_settings[tier].ready_percent = 100;
        tier_settings[tier].latency_min = 4;
        tier_settings[tier].latency_max = 12;
        tier_settings[tier].buffer_limit = 0;
        tier_settings[tier].reorder = 1;
        tier_settings[tier].stall_cycles = 0;
        tier_settings[tier].stall_on_write_valid = 0;
        tier_settings[tier].stall_on_write_address = '0;
        tier_settings[tier].stall_on_write_cycles = 0;
        tier_settings[tier].hold_copy_responses = 0;
        tier_settings[tier].hold_address_valid = 0;
        tier_settings[tier].hold_address = '0;
        tier_settings[tier].hold_table_responses = 0;
        tier_settings[tier].block_valid = 0;
        tier_settings[tier].block_source = SOURCE_HOST;
        tier_settings[tier].block_write = 0;
        tier_settings[tier].block_line_valid = 0;
        tier_settings[tier].block_line = '0;
        block_holding[tier] = 0;
        block_held_from[tier] = 0;
        block_held_address[tier] = '0;
      end
    endfunction

    function longint next_stamp();
      stamp++;
      return stamp;
    endfunction

    function void error(string message);
      error_count++;
      if (error_count <= error_limit)
        $display("ERROR [mclk %0d] %s", mclk_cycle, message);
    endfunction

    function void note(string message);
      if (verbose)
        $display("note  [mclk %0d] %s", mclk_cycle, message);
    endfunction

    // --------------------------------------------------------------------------
    // Memory image
    // --------------------------------------------------------------------------

    function logic [511:0] read_image(bit tier, logic [33:0] address);
      if (tier == 0) begin
        if (near_image.exists(address))
          return near_image[address];
      end
      else begin
        if (far_image.exists(address))
          return far_image[address];
      end
      return initial_value(tier, address);
    endfunction

    function void write_image(bit tier, logic [33:0] address, logic [511:0] data, logic [63:0] mask);
      logic [511:0] merged;
      merged = read_image(tier, address);
      for (int byte_index = 0; byte_index < 64; byte_index++)
        if (mask[byte_index])
          merged[byte_index * 8 +: 8] = data[byte_index * 8 +: 8];
      if (tier == 0)
        near_image[address] = merged;
      else
        far_image[address] = merged;
    endfunction

    function location_t table_entry(logic [33:0] hpn);
      logic [511:0] table_line;
      logic [63:0]  entry;
      location_t    place;
      table_line = read_image(0, table_base + {3'b000, hpn[33:3]});
      entry = table_line[hpn[2:0] * 64 +: 64];
      place.tier = entry[28];
      place.frame = entry[27:0];
      return place;
    endfunction

    function void set_table_entry(logic [33:0] hpn, location_t place);
      logic [511:0] data;
      logic [63:0]  mask;
      data = '0;
      mask = '0;
      data[hpn[2:0] * 64 +: 64] = {35'b0, place.tier, place.frame};
      mask[hpn[2:0] * 8 +: 8] = 8'hFF;
      write_image(0, table_base + {3'b000, hpn[33:3]}, data, mask);
    endfunction

    // --------------------------------------------------------------------------
    // Pages and host lines
    // --------------------------------------------------------------------------

    function void add_page(logic [33:0] hpn, location_t place);
      page_record page;
      set_table_entry(hpn, place);
      page = new(hpn, place, next_stamp());
      pages[hpn] = page;
      page_groups[hpn[33:3]] = 1;
      for (int line = 0; line < 64; line++) begin
        line_record record = new();
        record.expected = read_image(place.tier, line_address(place, 6'(line)));
        record.known = 1;
        lines[{hpn[33:0], 6'(line)}] = record;
      end
    endfunction

    function bit page_busy(logic [33:0] hpn);
      if (!pages.exists(hpn))
        return 0;
      return pages[hpn].active != null;
    endfunction

    function void forget_page_lines(logic [33:0] hpn, bit [63:0] which);
      for (int line = 0; line < 64; line++)
        if (which[line] && lines.exists({hpn, 6'(line)}))
          lines[{hpn, 6'(line)}].known = 0;
    endfunction

    // --------------------------------------------------------------------------
    // Host side
    // --------------------------------------------------------------------------

    function host_request make_request(logic [33:0] hpn, logic [5:0] line, bit write);
      host_request request = new();
      request.hpn = hpn;
      request.line = line;
      request.write = write;
      request.measure = 0;
      if (!pages.exists(hpn))
        error($sformatf("bench: request to page %0h that has no mapping", hpn));
      return request;
    endfunction

    function void queue_request(host_request request);
      host_queue.push_back(request);
    endfunction

    // Called at the host handshake, in host order
    function void host_accepted(host_request request, longint cycle);
      line_record record;
      request.order = host_sequence;
      host_sequence++;
      request.sent_stamp = next_stamp();
      request.sent_cycle = cycle;
      request.accepted = 1;
      host_accepted_count++;
      if (outstanding.exists(request.tag))
        error($sformatf("bench: host tag %04h reused while outstanding", request.tag));
      outstanding[request.tag] = request;
      record = lines[{request.hpn, request.line}];
      request.expected = record.expected;
      request.expected_known = record.known;
      if (request.write) begin
        request.value = make_value(KIND_HOST, {9'b0, request.order, request.tag});
        record.expected = request.value;
        record.known = 1;
        if (pages[request.hpn].active != null)
          pages[request.hpn].active.written_lines[request.line] = 1;
      end

      // Taken in the edges before a FIFO side blocks, so it goes with the FIFO
      if (mclk_in_reset) begin
        request.dropped = 1;
        if (request.write)
          record.known = 0;
      end
      else if (hclk_in_reset) begin
        request.maybe_dropped = 1;
        request.reset_epoch = hclk_epoch;
        if (request.write)
          record.known = 0;
      end
    endfunction

    function int unsigned outstanding_count();
      int unsigned count = 0;
      foreach (outstanding[tag])
        if (!outstanding[tag].maybe_dropped && !outstanding[tag].dropped)
          count++;
      return count;
    endfunction

    // --------------------------------------------------------------------------
    // Tier requests, checked at acceptance
    // --------------------------------------------------------------------------

    function void tier_request(bit tier, bit write, logic [33:0] address, logic [17:0] tag,
                               logic [63:0] mask, logic [511:0] data,
                               output bit respond, output logic [511:0] response);
      respond = 0;
      response = '0;
      transfer_count++;
      last_activity_cycle = mclk_cycle;
      case (tag[17:16])
        SOURCE_HOST:
          host_arrival(tier, write, address, tag[15:0], mask);
        SOURCE_COPY:
          if (write)
            copy_write(tier, address, tag[15:0], mask, data);
          else begin
            copy_read(tier, address, tag[15:0], response);
            respond = 1;
          end
        SOURCE_TABLE:
          if (write)
            table_write(tier, address, tag[15:0], mask, data);
          else begin
            table_fetch(tier, address, tag[15:0], response);
            respond = 1;
          end
        default:
          error($sformatf("%s request with unused tag source 3 (tag %05h)", tier ? "far" : "near", tag));
      endcase
    endfunction

    function void host_arrival(bit tier, bit write, logic [33:0] address, logic [15:0] tag, logic [63:0] mask);
      host_request request;
      page_record  page;
      migration    moving;
      location_t   place;
      logic [5:0]  line;
      logic [74:0] order_key;
      logic [511:0] held;
      longint      now;
      string       where;

      now = next_stamp();
      where = $sformatf("%s addr %09h tag %04h", tier ? "far" : "near", address, tag);
      if (!outstanding.exists(tag)) begin
        error($sformatf("host request not outstanding at the host port (phantom or duplicate): %s", where));
        return;
      end
      request = outstanding[tag];
      outstanding.delete(tag);
      request.arrived = 1;
      if (!pages.exists(request.hpn)) begin
        error($sformatf("bench: arrival for page %0h without a record", request.hpn));
        return;
      end
      request.arrival_cycle = mclk_cycle;
      if (request.dropped)
        error($sformatf("host request dropped by an mclk reset still left the block: %s", where));
      if (request.maybe_dropped) begin
        if (!epoch_last_arrival.exists(request.reset_epoch) || epoch_last_arrival[request.reset_epoch] < longint'(request.order))
          epoch_last_arrival[request.reset_epoch] = longint'(request.order);
      end
      host_arrival_count++;
      host_arrivals_since_reset++;
      if (request.measure) begin
        longint latency = mclk_cycle - request.sent_cycle;
        latency_count++;
        latency_total += latency;
        if (latency > latency_worst)
          latency_worst = latency;
      end

      // Request fields
      if (write != request.write)
        error($sformatf("host %s left as a %s: %s", request.write ? "write" : "read", write ? "write" : "read", where));
      if (write && mask != '1)
        error($sformatf("host write with byte mask %016h, not a full line: %s", mask, where));
      if (!write && mask != '0)
        error($sformatf("host read with byte mask %016h: %s", mask, where));

      // Place
      line = address[5:0];
      place.tier = tier;
      place.frame = address[33:6];
      page = pages[request.hpn];
      if (line != request.line)
        error($sformatf("host request for line %0d left for line %0d: %s", request.line, line, where));
      if (page.active == null && place != page.map && page.pending_places.exists(place)) begin
        page.close_place(page.map, now);
        page.map = place;
      end
      if (!page.place_allowed(place, request.sent_stamp))
        error($sformatf("host %s to page %0h line %0d went to tier %0d frame %07h, mapped to tier %0d frame %07h: %s",
                        request.write ? "write" : "read", request.hpn, request.line, tier, place.frame,
                        page.map.tier, page.map.frame, where));
      // A page under migration is routed by its slot and needs no table entry
      if (!table_group_fetched.exists(request.hpn[33:3]) && !page_installed.exists(request.hpn) && page.active == null)
        error($sformatf("host request to page %0h left without a table fetch since the last mclk reset: %s",
                        request.hpn, where));

      // Routing rule against the copier's progress seen at the ports
      moving = page.active;
      if (moving != null) begin
        if (place == moving.source) begin
          if (moving.copy_write_stamp[line] != 0 && request.sent_stamp > moving.copy_write_stamp[line])
            error($sformatf("request sent after line %0d was copied went to the source: %s", line, where));
          if (moving.host_write_stamp[line] != 0 && request.sent_stamp > moving.host_write_stamp[line])
            error($sformatf("request sent after a host write set line %0d went to the source: %s", line, where));
          if (moving.copy_read_stamp[line] != 0 && request.sent_stamp > moving.copy_read_stamp[line])
            error($sformatf("request sent while line %0d was being copied went to the source: %s", line, where));
          if (write && moving.copy_read_stamp[line] != 0)
            error($sformatf("host write reached the source after the copy read of line %0d: %s", line, where));
          if (write && moving.host_write_stamp[line] != 0)
            error($sformatf("host write reached the source after a write to the destination of line %0d: %s", line, where));
        end
        if (place == moving.destination) begin
          if (moving.copy_read_stamp[line] != 0 && moving.copy_write_stamp[line] == 0
              && request.sent_stamp > moving.copy_read_stamp[line])
            error($sformatf("request to line %0d being copied did not wait for the copy write: %s", line, where));
          if (write && moving.host_write_stamp[line] == 0)
            moving.host_write_stamp[line] = now;
        end
      end

      // Order per host line at one place
      order_key = {tier, address, request.hpn, request.line};
      if (last_order.exists(order_key)) begin
        order_checks++;
        if (last_order[order_key] > request.order)
          error($sformatf("host request %0d overtook request %0d to the same line: %s",
                          request.order, last_order[order_key], where));
      end
      last_order[order_key] = request.order;

      // Data
      if (write) begin
        write_image(tier, address, request.value, '1);
        checked_writes++;
      end
      else begin
        held = read_image(tier, address);

        // A read sent before a table_write may use either mapping, and the new frame holds other data
        if (page.pending_places.exists(place) && request.sent_stamp < page.pending_places[place])
          request.expected_known = 0;
        if (request.expected_known) begin
          checked_reads++;
          if (held !== request.expected)
            error($sformatf("host read of page %0h line %0d would see %s, the last host write left %s: %s",
                            request.hpn, request.line, describe(held), describe(request.expected), where));
        end
      end
    endfunction

    function migration find_migration(location_t place, bit as_destination);
      foreach (pages[hpn])
        if (pages[hpn].active != null) begin
          if (!as_destination && pages[hpn].active.source == place)
            return pages[hpn].active;
          if (as_destination && pages[hpn].active.destination == place)
            return pages[hpn].active;
        end
      return null;
    endfunction

    function void copy_read(bit tier, logic [33:0] address, logic [15:0] id, output logic [511:0] response);
      location_t  place;
      migration   moving;
      logic [5:0] line;
      place.tier = tier;
      place.frame = address[33:6];
      line = address[5:0];
      response = read_image(tier, address);
      copy_read_count++;
      moving = find_migration(place, 0);
      if (moving == null) begin
        error($sformatf("copy read of %s %09h matches no migration source", tier ? "far" : "near", address));
        return;
      end
      if (id[15:7] != 0 || id[5:0] != line)
        error($sformatf("copy read tag %04h does not name line %0d", id, line));
      if (moving.copy_read_stamp[line] != 0)
        error($sformatf("line %0d of page %0h read twice by the copier", line, moving.hpn));
      moving.copy_read_stamp[line] = next_stamp();
      moving.copy_data[line] = response;
      moving.copy_reads++;
    endfunction

    function void copy_write(bit tier, logic [33:0] address, logic [15:0] id, logic [63:0] mask, logic [511:0] data);
      location_t  place;
      migration   moving;
      logic [5:0] line;
      place.tier = tier;
      place.frame = address[33:6];
      line = address[5:0];
      copy_write_count++;
      moving = find_migration(place, 1);
      if (moving == null) begin
        error($sformatf("copy write to %s %09h matches no migration destination", tier ? "far" : "near", address));
        write_image(tier, address, data, mask);
        return;
      end
      if (id[15:7] != 0 || id[5:0] != line)
        error($sformatf("copy write tag %04h does not name line %0d", id, line));
      if (mask != '1)
        error($sformatf("copy write of line %0d with byte mask %016h", line, mask));
      if (moving.copy_read_stamp[line] == 0)
        error($sformatf("copy write of line %0d of page %0h before its copy read", line, moving.hpn));
      else if (data !== moving.copy_data[line])
        error($sformatf("copy write of line %0d of page %0h carries %s, the source held %s",
                        line, moving.hpn, describe(data), describe(moving.copy_data[line])));
      if (moving.host_write_stamp[line] != 0)
        error($sformatf("copier overwrote a host write to line %0d of page %0h (the copier must skip it)",
                        line, moving.hpn));
      if (moving.copy_write_stamp[line] != 0)
        error($sformatf("line %0d of page %0h written twice by the copier", line, moving.hpn));
      for (int lower = 0; lower < line; lower++)
        if (moving.copy_read_stamp[lower] != 0 && moving.copy_write_stamp[lower] == 0)
          error($sformatf("copy write of line %0d ahead of line %0d of page %0h", line, lower, moving.hpn));
      moving.copy_write_stamp[line] = next_stamp();
      moving.copy_writes++;
      write_image(tier, address, data, mask);
    endfunction

    function void table_fetch(bit tier, logic [33:0] address, logic [15:0] id, output logic [511:0] response);
      response = read_image(tier, address);
      table_fetch_count++;
      last_fetch_address = address;
      if (tier != 0)
        error($sformatf("table fetch on the far tier at %09h", address));
      if (id != {13'b0, fetch_sequence})
        error($sformatf("table fetch tag %04h, expected fetch sequence %0d", id, fetch_sequence));
      fetch_sequence++;
      if (fetches_open != 0)
        error($sformatf("table fetch at %09h while another is outstanding", address));
      fetches_open++;
      if (address - table_base > 34'h7FFF_FFFF || !page_groups.exists(31'(address - table_base)))
        error($sformatf("table fetch at line %09h is not TABLE_BASE %09h plus HPN[33:3] of any page",
                        address, table_base));
      table_group_fetched[31'(address - table_base)] = 1;
    endfunction

    // A tier response was taken by the block
    function void response_delivered(logic [17:0] tag);
      if (tag[17:16] == SOURCE_TABLE && fetches_open > 0)
        fetches_open--;
    endfunction

    function void table_write(bit tier, logic [33:0] address, logic [15:0] id, logic [63:0] mask, logic [511:0] data);
      logic [33:0]   hpn;
      logic [63:0]   entry;
      location_t     place;
      int            lane;
      page_record    page;
      command_record matched;
      longint        now;

      table_write_count++;
      now = next_stamp();
      lane = -1;
      for (int index = 0; index < 8; index++)
        if (mask == (64'hFF << (8 * index)))
          lane = index;
      if (tier != 0)
        error($sformatf("table write on the far tier at %09h", address));
      if (id != 0) begin
        if (table_write_tag_faults == 0)
          error($sformatf("table write with identifier %04h, not 0 (further ones counted, not shown)", id));
        table_write_tag_faults++;
      end
      if (lane < 0) begin
        error($sformatf("table write at %09h with byte mask %016h, not one entry", address, mask));
        return;
      end
      hpn = {31'(address - table_base), 3'(lane)};
      entry = data[lane * 64 +: 64];
      place.tier = entry[28];
      place.frame = entry[27:0];
      write_image(tier, address, data, mask);
      if (entry[63:29] != 0)
        error($sformatf("table entry for page %0h written with upper bits %0h", hpn, entry[63:29]));
      if (address - table_base > 34'h7FFF_FFFF || !pages.exists(hpn)) begin
        error($sformatf("table write at line %09h lane %0d is not TABLE_BASE %09h plus HPN[33:3] of any page",
                        address, lane, table_base));
        return;
      end
      page = pages[hpn];

      // Commit of a migration
      if (page.active != null && page.active.destination == place) begin
        migration moving = page.active;
        if (moving.lines_covered() != 64)
          error($sformatf("commit of page %0h with %0d of 64 lines copied or written", hpn, moving.lines_covered()));
        moving.commit_seen = 1;
        moving.commit_cycle = mclk_cycle;
        page.close_place(moving.source, now);
        page.map = place;
        page.active = null;
        page.last_commit_cycle = mclk_cycle;
        page_installed[hpn] = 1;
        commits_since_reset++;
        foreach (commands[cookie])
          if (commands[cookie].moving == moving) begin
            commands[cookie].table_write_seen = 1;
            commands[cookie].table_write_cycle = mclk_cycle;
          end
        note($sformatf("commit of page %0h seen", hpn));
        return;
      end

      // Mapping written by software
      matched = null;
      foreach (commands[cookie])
        if (commands[cookie].op == OP_TABLE_WRITE && commands[cookie].hpn == hpn && !commands[cookie].lost
            && commands[cookie].status == STATUS_DONE && !commands[cookie].table_write_seen
            && commands[cookie].destination == place && matched == null)
          matched = commands[cookie];
      if (matched == null) begin
        error($sformatf("table write for page %0h to tier %0d frame %07h matches no commit or table_write",
                        hpn, place.tier, place.frame));
        return;
      end
      matched.table_write_seen = 1;
      matched.table_write_cycle = mclk_cycle;
      if (page.map != place)
        page.close_place(page.map, now);
      page.map = place;
      page_installed[hpn] = 1;
    endfunction

    // --------------------------------------------------------------------------
    // Commands and completions
    // --------------------------------------------------------------------------

    function command_record command_pushed(logic [1:0] op, logic [33:0] hpn, location_t source,
                                           location_t destination, logic [15:0] cookie);
      command_record command = new();
      page_record    page;
      command.op = op;
      command.hpn = hpn;
      command.source = source;
      command.destination = destination;
      command.cookie = cookie;
      command.status_either = 0;
      command.optional = 0;
      command.lost = 0;
      command.done = 0;
      command.table_write_seen = 0;
      command.table_write_cycle = 0;
      command.took_effect = 0;
      command.moving = null;
      command.push_cycle = mclk_cycle;
      command.push_order = commands_pushed;
      commands_pushed++;
      if (commands.exists(cookie) && !commands[cookie].done && !commands[cookie].lost && !commands[cookie].optional)
        error($sformatf("bench: cookie %04h reused while its command is open", cookie));
      commands[cookie] = command;
      if (!pages.exists(hpn)) begin
        error($sformatf("bench: command for page %0h that has no mapping", hpn));
        return command;
      end
      page = pages[hpn];
      if (mclk_cycle - page.last_commit_cycle < 64)
        command.status_either = 1;
      if (page.active != null) begin
        command.status = STATUS_BUSY;
        if (page.active.lines_covered() > 40)
          command.status_either = 1;
        return command;
      end
      command.status = STATUS_DONE;
      if (op == OP_MIGRATE) begin
        migration moving = new();
        moving.hpn = hpn;
        moving.source = source;
        moving.destination = destination;
        moving.cookie = cookie;
        moving.push_stamp = next_stamp();
        if (source != page.map)
          error($sformatf("bench: migrate of page %0h names a source that is not its mapping", hpn));
        page.active = moving;
        page.open_place(destination, moving.push_stamp);
        command.moving = moving;
      end
      else begin
        page.open_place(destination, next_stamp());
        page.pending_places[destination] = stamp;
        forget_page_lines(hpn, '1);
      end
      return command;
    endfunction

    function void completion_popped(logic [2:0] status, logic [15:0] cookie);
      command_record command;
      if (!commands.exists(cookie)) begin
        error($sformatf("completion for cookie %04h, which no command carries", cookie));
        return;
      end
      command = commands[cookie];
      if (command.done) begin
        error($sformatf("second completion for cookie %04h", cookie));
        return;
      end
      if (command.lost)
        error($sformatf("completion for cookie %04h, a command lost to an mclk reset", cookie));
      command.done = 1;
      if (status != command.status && !(command.status_either && status <= STATUS_BUSY))
        error($sformatf("completion for cookie %04h (%s of page %0h) has status %0d, expected %0d",
                        cookie, command.op == OP_MIGRATE ? "migrate" : "table_write", command.hpn,
                        status, command.status));

      // DONE says the command took effect, so its table write has been accepted
      command.took_effect = status == STATUS_DONE || status == STATUS_PARITY;
      if (command.op == OP_MIGRATE && command.took_effect && command.moving != null && !command.moving.commit_seen)
        error($sformatf("completion %0d for cookie %04h (migrate of page %0h) before the near tier accepted its table write",
                        status, cookie, command.hpn));
      if (command.op == OP_TABLE_WRITE && command.took_effect && command.status == STATUS_DONE && !command.table_write_seen)
        error($sformatf("completion %0d for cookie %04h (table_write of page %0h) before the near tier accepted its table write",
                        status, cookie, command.hpn));

      // Completions decided as their commands pass L3 keep the command order
      if (command.op == OP_TABLE_WRITE || status == STATUS_BUSY) begin
        if (command.push_order < last_decided_order)
          error($sformatf("completion for cookie %04h after the completion for cookie %04h of a later command",
                          cookie, last_decided_cookie));
        else begin
          last_decided_order = command.push_order;
          last_decided_cookie = cookie;
        end
      end
      if (status == STATUS_BUSY && command.status == STATUS_DONE && command.status_either && command.moving != null) begin
        // The slot was still taken, so the migration never started
        page_record page = pages[command.hpn];
        if (page.active == command.moving) begin
          page.active = null;
          page.close_place(command.moving.destination, next_stamp());
        end
      end
    endfunction

    function int unsigned open_commands();
      int unsigned count = 0;
      foreach (commands[cookie])
        if (!commands[cookie].done && !commands[cookie].lost && !commands[cookie].optional)
          count++;
      return count;
    endfunction

    function int unsigned open_migrations();
      int unsigned count = 0;
      foreach (pages[hpn])
        if (pages[hpn].active != null)
          count++;
      return count;
    endfunction

    // --------------------------------------------------------------------------
    // Resets seen at the ports
    // --------------------------------------------------------------------------

    function void mclk_reset();
      longint now = next_stamp();
      foreach (outstanding[tag]) begin
        host_request request = outstanding[tag];
        request.dropped = 1;
        if (request.write)
          lines[{request.hpn, request.line}].known = 0;
      end
      foreach (pages[hpn]) begin
        page_record page = pages[hpn];
        migration   moving = page.active;
        bit         effective = 0;
        foreach (commands[cookie])
          if (commands[cookie].moving != null && commands[cookie].moving == moving && commands[cookie].done
              && commands[cookie].took_effect)
            effective = 1;
        page.active = null;
        page.close_all(now);
        page.map = table_entry(hpn);

        // A migration lost in flight leaves the table naming its source, which
        // still holds every line that no host write reached during the copy.
        // One that completed DONE has taken effect, so its destination holds all.
        if (moving != null && effective)
          page.map = moving.destination;
        else if (moving != null) begin
          bit [63:0] touched = moving.written_lines;
          for (int line = 0; line < 64; line++)
            if (moving.host_write_stamp[line] != 0)
              touched[line] = 1;
          forget_page_lines(hpn, touched);
        end
        page.open_place(page.map, now);
      end

      // A table_write that completed DONE has taken effect, once
      foreach (commands[cookie])
        if (commands[cookie].op == OP_TABLE_WRITE && commands[cookie].status == STATUS_DONE && commands[cookie].done
            && commands[cookie].took_effect && !commands[cookie].table_write_seen && pages.exists(commands[cookie].hpn)) begin
          page_record page = pages[commands[cookie].hpn];
          page.close_all(now);
          page.map = commands[cookie].destination;
          page.open_place(page.map, now);
          commands[cookie].table_write_seen = 1;
        end
      foreach (commands[cookie])
        if (!commands[cookie].done)
          commands[cookie].lost = 1;
      table_group_fetched.delete();
      page_installed.delete();
      fetch_sequence = '0;
      fetches_open = 0;
      host_arrivals_since_reset = 0;
      commits_since_reset = 0;
      drops_since_reset = 0;
      expected_drops = 0;
      check_reset(1);
    endfunction

    // Headers in the FIFO are dropped, those already in the engine go on
    function void hclk_reset();
      hclk_epoch++;
      foreach (outstanding[tag]) begin
        host_request request = outstanding[tag];
        if (!request.maybe_dropped && !request.dropped) begin
          request.maybe_dropped = 1;
          request.reset_epoch = hclk_epoch;
          if (request.write)
            lines[{request.hpn, request.line}].known = 0;
        end
      end
    endfunction

    function void cclk_reset();
      foreach (commands[cookie])
        if (!commands[cookie].done)
          commands[cookie].optional = 1;
      // TABLE_BASE keeps its value. The bench clears it when both reset inputs
      // are low at a rising cclk edge.
      reset_registers(1);
      check_reset(0);
    endfunction

    // Requests maybe dropped by an hclk reset are forgotten once the engine is idle
    function void forget_dropped();
      host_request gone [$];
      foreach (outstanding[tag])
        if (outstanding[tag].maybe_dropped || outstanding[tag].dropped)
          gone.push_back(outstanding[tag]);
      foreach (gone[index])
        if (gone[index].maybe_dropped && !gone[index].dropped && epoch_last_arrival.exists(gone[index].reset_epoch)
            && longint'(gone[index].order) < epoch_last_arrival[gone[index].reset_epoch])
          error($sformatf("header %0d (accepted at mclk %0d) was dropped by hclk reset %0d while the later header %0d left",
                          gone[index].order, gone[index].sent_cycle, gone[index].reset_epoch,
                          epoch_last_arrival[gone[index].reset_epoch]));
      epoch_last_arrival.delete();
      foreach (gone[index])
        outstanding.delete(gone[index].tag);
    endfunction

    // --------------------------------------------------------------------------
    // Register file
    // --------------------------------------------------------------------------

    function void reset_registers(bit keep_base = 0);
      logic [11:0] writable [7] = '{REG_TABLE_BASE_LO, REG_TABLE_BASE_HI, REG_CMD_HPN_LO, REG_CMD_HPN_HI,
                                    REG_CMD_SRC, REG_CMD_DST, REG_CMD_COOKIE};
      logic [31:0] base_low  = register_value.exists(REG_TABLE_BASE_LO) ? register_value[REG_TABLE_BASE_LO] : '0;
      logic [31:0] base_high = register_value.exists(REG_TABLE_BASE_HI) ? register_value[REG_TABLE_BASE_HI] : '0;
      register_value.delete();
      register_known.delete();
      foreach (writable[index]) begin
        register_value[writable[index]] = '0;
        register_known[writable[index]] = 1;
      end
      if (keep_base) begin
        register_value[REG_TABLE_BASE_LO] = base_low;
        register_value[REG_TABLE_BASE_HI] = base_high;
      end
      else begin
        table_base = '0;
      end
    endfunction

    // Both reset inputs low at one rising cclk edge return TABLE_BASE to 0
    function void clear_table_base();
      register_value[REG_TABLE_BASE_LO] = '0;
      register_value[REG_TABLE_BASE_HI] = '0;
      table_base = '0;
    endfunction

    function logic [31:0] field_mask(logic [11:0] address);
      case (address)
        REG_TABLE_BASE_LO: return 32'hFFFF_FFFF;
        REG_TABLE_BASE_HI: return 32'h0000_0003;
        REG_CMD_HPN_LO:    return 32'hFFFF_FFFF;
        REG_CMD_HPN_HI:    return 32'h0000_0003;
        REG_CMD_SRC:       return 32'h1FFF_FFFF;
        REG_CMD_DST:       return 32'h1FFF_FFFF;
        REG_CMD_COOKIE:    return 32'h0000_FFFF;
        default:           return 32'h0;
      endcase
    endfunction

    function bit register_mapped(logic [11:0] address);
      case (address)
        REG_ID, REG_CONFIG, REG_TABLE_BASE_LO, REG_TABLE_BASE_HI, REG_CMD_HPN_LO, REG_CMD_HPN_HI,
        REG_CMD_SRC, REG_CMD_DST, REG_CMD_COOKIE, REG_CMD_PUSH, REG_CMD_STATUS, REG_CPL_POP,
        REG_CPL_COUNT, REG_ERR_STATUS, REG_HOST_REQS, REG_CACHE_MISSES, REG_COMMITS, REG_DROPPED_RSP,
        REG_ACTIVE_SLOTS, REG_CACHE_ERRORS:
          return 1;
        default:
          return 0;
      endcase
    endfunction

    // Expected response of a write other than CMD_PUSH
    function logic [1:0] register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] value;
      if (!register_mapped(address))
        return RESP_DECERR;
      if (field_mask(address) == 0)
        return RESP_OKAY;
      value = register_known.exists(address) ? register_value[address] : '0;
      for (int lane = 0; lane < 4; lane++)
        if (strobe[lane])
          value[lane * 8 +: 8] = data[lane * 8 +: 8];
      if (!register_known.exists(address) && strobe != 4'hF)
        register_known.delete(address);
      else
        register_known[address] = 1;
      register_value[address] = value & field_mask(address);
      if (address == REG_TABLE_BASE_LO || address == REG_TABLE_BASE_HI)
        table_base = {register_value[REG_TABLE_BASE_HI][1:0], register_value[REG_TABLE_BASE_LO]};
      return RESP_OKAY;
    endfunction

    function void check_register_read(logic [11:0] address, logic [31:0] data, logic [1:0] response);
      logic [31:0] mask;
      if (!register_mapped(address)) begin
        if (response != RESP_DECERR)
          error($sformatf("read of unmapped offset %03h answered %0d, not DECERR", address, response));
        if (data != 0)
          error($sformatf("read of unmapped offset %03h returned %08h, not 0", address, data));
        return;
      end
      if (response != RESP_OKAY)
        error($sformatf("read of offset %03h answered %0d", address, response));
      if (address == REG_ID && data != ID_VALUE)
        error($sformatf("ID reads %08h", data));
      mask = field_mask(address);
      if (mask != 0 && register_known.exists(address) && data != register_value[address])
        error($sformatf("register %03h reads %08h, written %08h", address, data, register_value[address]));
      if (address == REG_CMD_PUSH && data != 0)
        error($sformatf("read of CMD_PUSH returned %08h, not 0", data));
      if (address == REG_CONFIG && data[31:24] != 0)
        error($sformatf("CONFIG reads %08h with bits outside its fields", data));
      if (address == REG_CMD_STATUS && data[31:4] != 0)
        error($sformatf("CMD_STATUS reads %08h with bits outside its field", data));
      if ((address == REG_CPL_COUNT && data[31:5] != 0) || (address == REG_ACTIVE_SLOTS && data[31:7] != 0)
          || (address == REG_ERR_STATUS && data[31:2] != 0))
        error($sformatf("register %03h reads %08h with bits outside its field", address, data));
      if (address == REG_CPL_POP && data[31] == 1'b0 && data != 0)
        error($sformatf("empty CPL_POP reads %08h", data));
      if (address == REG_CPL_POP && data[30:19] != 0)
        error($sformatf("CPL_POP reads %08h with bits outside its fields", data));
    endfunction

    // --------------------------------------------------------------------------
    // Check-bit events, CACHE_ERRORS and ERR_STATUS.cache_check
    // --------------------------------------------------------------------------

    // Every read of a way macro belongs to an operation that counts
    function void cache_word_read(int unsigned macro, logic [7:0] set, logic [63:0] word, string name);
      check_kind_t kind;
      if ($isunknown(word)) begin
        if (!mclk_in_reset)
          error($sformatf("cache word %0d of %s read with unknown bits (%016h)", set, name, word));
        return;
      end
      kind = secded_kind(secded_syndrome(word));
      if (kind != CHECK_NONE)
        check_reads.push_back('{mclk_cycle, macro, set, kind});
      if (kind != CHECK_NONE && check_read_watch
          && (check_read_edges.size() == 0 || check_read_edges[$] != mclk_cycle))
        check_read_edges.push_back(mclk_cycle);
    endfunction

    // A write in the read's L2 cycle replaces the word, and the read does not count
    function void cache_word_written(int unsigned macro, logic [7:0] set);
      for (int index = check_reads.size() - 1; index >= 0; index--)
        if (check_reads[index].cycle == mclk_cycle - 1 && check_reads[index].macro == macro
            && check_reads[index].set == set) begin
          check_reads.delete(index);
          check_replaced_count++;
        end
    endfunction

    function check_edge_t check_item(longint cycle);
      check_edge_t item = '{0, 0, 1'b0, 1'b0, 1'b0, 1'b0};
      if (check_timeline.exists(cycle))
        item = check_timeline[cycle];
      return item;
    endfunction

    function bit check_near_reset(longint cycle);
      foreach (check_guard_from[index])
        if (cycle >= check_guard_from[index] - CHECK_RESET_GUARD
            && (check_guard_until[index] < 0 || cycle <= check_guard_until[index] + CHECK_RESET_GUARD))
          return 1;
      return 0;
    endfunction

    // Reads whose L2 cycle has passed go to the cycle at which they count
    function void settle_check_reads();
      while (check_reads.size() > 0 && check_reads[0].cycle < mclk_cycle - 1) begin
        check_read_t taken = check_reads.pop_front();
        longint      cycle = taken.cycle + CHECK_EDGES;
        check_edge_t item = check_item(cycle);
        if (check_near_reset(cycle))
          error($sformatf("bench: check-bit event at mclk %0d lies within %0d edges of a reset, outcome not predicted",
                          cycle, CHECK_RESET_GUARD));
        if (taken.kind == CHECK_SINGLE)
          item.singles++;
        else
          item.multis++;
        check_timeline[cycle] = item;
        check_event_count++;
        last_check_event_edge = cycle;
      end
    endfunction

    // ERR_STATUS write with byte lane 0 and bit 1, acting at the given cycle
    function void check_clear(longint cycle);
      check_edge_t item = check_item(cycle);
      if (cycle <= check_done_edge)
        error($sformatf("bench: clearing write at mclk %0d seen after the model passed it", cycle));
      item.clear = 1;
      check_timeline[cycle] = item;
      last_check_clear_edge = cycle;
    endfunction

    // CACHE_ERRORS write with byte lane 0, clearing at the given cycle
    function void errors_clear(longint cycle);
      check_edge_t item = check_item(cycle);
      if (cycle <= check_done_edge)
        error($sformatf("bench: CACHE_ERRORS clear at mclk %0d seen after the model passed it", cycle));
      item.clear_fields = 1;
      check_timeline[cycle] = item;
      last_errors_clear_edge = cycle;
    endfunction

    // Called at the assertion and the release of mclk_rst_n (counts and bit) or cclk_rst_n (bit)
    function void check_reset(bit counts);
      check_edge_t item = check_item(mclk_cycle + 1);
      item.clear_status = 1;
      if (counts) begin
        item.clear_counts = 1;
        check_reads.delete();
      end
      check_timeline[mclk_cycle + 1] = item;
      check_guard_from.push_back(mclk_cycle);
      check_guard_until.push_back(-1);
    endfunction

    function void check_reset_released(bit counts);
      check_edge_t item = check_item(mclk_cycle + 1);
      item.clear_status = 1;
      if (counts)
        item.clear_counts = 1;
      check_timeline[mclk_cycle + 1] = item;
      foreach (check_guard_until[index])
        if (check_guard_until[index] < 0)
          check_guard_until[index] = mclk_cycle;
    endfunction

    function logic [15:0] saturated(logic [15:0] count, int unsigned added);
      return (32'(count) + added > 32'hFFFF) ? 16'hFFFF : 16'(32'(count) + added);
    endfunction

    // An event and a clearing write at one cycle leave the bit set, a reset
    // clears it. A clear of CACHE_ERRORS leaves both fields at zero, the
    // events of its own cycle lost with the rest.
    function void check_advance(longint target);
      settle_check_reads();
      for (longint cycle = check_done_edge + 1; cycle <= target; cycle++) begin
        if (check_timeline.exists(cycle)) begin
          check_edge_t item = check_timeline[cycle];
          int unsigned events = item.singles + item.multis;
          if (item.clear_counts) begin
            check_now.singles = '0;
            check_now.multis = '0;
          end
          check_now.singles = saturated(check_now.singles, item.singles);
          check_now.multis = saturated(check_now.multis, item.multis);
          if (item.clear_fields) begin
            check_now.singles = '0;
            check_now.multis = '0;
          end
          if (item.clear_status || item.clear_counts)
            check_now.cache_check = 0;
          else if (events > 0)
            check_now.cache_check = 1;
          else if (item.clear)
            check_now.cache_check = 0;
          if (events > 1)
            check_shared_edges++;
          check_timeline.delete(cycle);
        end
        check_history[cycle] = check_now;
        if (check_history.exists(cycle - 64))
          check_history.delete(cycle - 64);
      end
      if (target > check_done_edge)
        check_done_edge = target;
    endfunction

    function logic [31:0] cache_errors_expected();
      check_advance(mclk_cycle - 2);
      return {check_now.multis, check_now.singles};
    endfunction

    function bit cache_check_expected();
      check_advance(mclk_cycle - 2);
      return check_now.cache_check;
    endfunction

    // The value read must be the one held after one of the edges before the
    // cclk cycle that raised rvalid
    function void check_cache_register(logic [11:0] address, logic [31:0] data, longint sample_edge);
      bit    matched = 0;
      string held = "";
      string name = "ERR_STATUS.cache_check";
      if (address == REG_CACHE_ERRORS)
        name = "CACHE_ERRORS";
      check_advance(mclk_cycle - 2);
      if (sample_edge - 1 > check_done_edge) begin
        error($sformatf("bench: read sampled at mclk %0d, model settled only to %0d", sample_edge, check_done_edge));
        return;
      end
      for (longint cycle = sample_edge - CHECK_READ_WINDOW; cycle < sample_edge; cycle++) begin
        check_state_t state = '{16'h0, 16'h0, 1'b0};
        if (check_history.exists(cycle))
          state = check_history[cycle];
        if (address == REG_CACHE_ERRORS) begin
          matched = matched || data === {state.multis, state.singles};
          held = {held, $sformatf(" %04h_%04h", state.multis, state.singles)};
        end
        else begin
          matched = matched || data[1] === state.cache_check;
          held = {held, $sformatf(" %0d", state.cache_check)};
        end
      end
      if (!matched)
        error($sformatf("%s reads %08h, model holds%s in the edges before mclk %0d", name, data, held, sample_edge));
    endfunction

  endclass

  // The one model of a run, shared by the bench's modules
  pme_model model;

endpackage
