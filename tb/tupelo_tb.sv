module tupelo_tb;

  localparam int MAX_ROWS      = 20480;
  localparam int MAX_SEGMENTS  = 80;
  localparam int MAX_TILES     = 96;               // in tiles.hex and in one run
  localparam int TILE_TABLE    = 'h200;            // tile numbers of a run of more than 15 tiles
  localparam int CREDITS       = 13;
  localparam int LATENCY_LIMIT = 13;
  localparam int BUILD_CYCLES  = 26;
  localparam int DRAIN_CYCLES  = 3;
  localparam int ERROR_LIMIT   = 20;
  localparam int WATCHDOG      = 20000;            // core cycles in one run, the workload aside
  localparam int AXI_TIMEOUT   = 40;               // aclk cycles

  localparam logic [7:0] LOD_BIAS           = 8'h00;
  localparam logic [7:0] LEVEL_CLAMP        = 8'h04;
  localparam logic [7:0] STATUS             = 8'h08;
  localparam logic [7:0] SAMPLE_COUNT       = 8'h0C;
  localparam logic [7:0] TILE_COUNT         = 8'h10;
  localparam logic [7:0] REQ_STALL_COUNT    = 8'h14;
  localparam logic [7:0] LOAD_STALL_COUNT   = 8'h18;
  localparam logic [7:0] RESULT_STALL_COUNT = 8'h1C;

  // CLOCKS, RESETS AND PORTS
  logic         core_clk = 1'b0;
  logic         aclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         aresetn = 1'b0;
  real          period_ns = 8.695;

  logic [127:0] load_data = '0;
  logic         load_valid = 1'b0;
  logic         load_ready;
  logic [106:0] req_data = '0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [45:0]  res_data;
  logic         res_valid;
  logic         res_ready = 1'b1;

  logic [7:0]   axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [7:0]   axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  tupelo_mip dut (
    .core_clk    (core_clk),
    .aclk        (aclk),
    .core_rst_n  (core_rst_n),
    .aresetn     (aresetn),
    .load_data   (load_data),
    .load_valid  (load_valid),
    .load_ready  (load_ready),
    .req_data    (req_data),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both clocks change in one process at one time step, so every aclk edge
  // is a core_clk edge and neither domain sees the other's new values.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // VECTORS
  string        test_name = "";
  logic [152:0] rows [0:MAX_ROWS-1];
  logic [45:0]  alternatives [0:MAX_ROWS-1];
  logic [127:0] quads [0:MAX_TILES*256-1];
  logic [31:0]  parameters [0:1023];

  int tile_count = 0;
  int tile_number [MAX_TILES];
  int segment_count = 0;
  int row_count = 0;
  int segment_first [MAX_SEGMENTS];
  int segment_rows [MAX_SEGMENTS];
  int segment_bias [MAX_SEGMENTS];
  int segment_clamp [MAX_SEGMENTS];
  bit segment_ends_tile [MAX_SEGMENTS];
  bit segment_has_alternative [MAX_SEGMENTS];
  int switch_edge [MAX_SEGMENTS];                  // the settings change seen by a segment
  int row_segment [MAX_ROWS];

  // EDGE SAMPLES
  // Taken at every core_clk rising edge before the design's flops update, so
  // every transfer and handshake is judged on the values the design saw.
  int           cycle = 0;
  bit           s_aclk_edge = 1'b0;
  bit           s_core_rst_n = 1'b0;
  bit           s_test_mode = 1'b0;
  bit           s_aresetn = 1'b0;
  bit           s_load_valid = 1'b0;
  bit           s_load_ready = 1'b0;
  bit           s_req_valid = 1'b0;
  bit           s_req_ready = 1'b0;
  bit           s_req_last = 1'b0;
  int           s_req_row = 0;
  bit           s_res_valid = 1'b0;
  bit           s_res_ready = 1'b0;
  logic [45:0]  s_res_data = '0;
  bit           s_awvalid = 1'b0;
  bit           s_awready = 1'b0;
  bit           s_wvalid = 1'b0;
  bit           s_wready = 1'b0;
  bit           s_bvalid = 1'b0;
  bit           s_bready = 1'b0;
  logic [1:0]   s_bresp = '0;
  bit           s_arvalid = 1'b0;
  bit           s_arready = 1'b0;
  bit           s_rvalid = 1'b0;
  bit           s_rready = 1'b0;
  logic [1:0]   s_rresp = '0;
  logic [31:0]  s_rdata = '0;
  int           req_row_offered = 0;
  int           watchdog = WATCHDOG;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    s_aclk_edge = aclk;
    s_core_rst_n = core_rst_n;
    s_test_mode = test_mode;
    s_load_valid = load_valid;
    s_load_ready = load_ready;
    s_req_valid = req_valid;
    s_req_ready = req_ready;
    s_req_last = req_data[106];
    s_req_row = req_row_offered;
    s_res_valid = res_valid;
    s_res_ready = res_ready;
    s_res_data = res_data;
    if (aclk) begin
      s_aresetn = aresetn;
      s_awvalid = axi_awvalid;
      s_awready = axi_awready;
      s_wvalid = axi_wvalid;
      s_wready = axi_wready;
      s_bvalid = axi_bvalid;
      s_bready = axi_bready;
      s_bresp = axi_bresp;
      s_arvalid = axi_arvalid;
      s_arready = axi_arready;
      s_rvalid = axi_rvalid;
      s_rready = axi_rready;
      s_rresp = axi_rresp;
      s_rdata = axi_rdata;
    end
  end

  // ERRORS
  int errors = 0;
  bit checks_on = 1'b0;                            // outputs are judged once the first reset has acted

  function automatic void fail(string message);
    if (checks_on) begin
      errors = errors + 1;
      $display("ERROR at core edge %0d: %s", cycle, message);
    end
  endfunction

  task automatic abort_run(string message);
    $display("ERROR at core edge %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // TILE SEQUENCE AND SCOREBOARD STATE
  event tick;

  int  quads_accepted = 0;                         // quads of the tile being loaded
  int  loading_role = 0;
  int  next_role = 0;
  int  tiles_loaded = 0;
  int  last_quad_edge = 0;
  bit  built_pending = 1'b0;
  int  built_edge = 0;
  int  built_role = 0;
  bit  resident = 1'b0;
  int  resident_role = 0;
  bit  last_pending = 1'b0;
  int  commits = 0;
  int  commit_edge = -100;
  int  first_request_after_commit = 0;
  int  first_quad_after_commit = 0;
  int  release_edge = -100;
  int  ready_edge = -100;                          // first edge that must see load_ready after a release
  int  first_quad_after_release = 0;

  int  scoreboard_row [$];
  int  scoreboard_edge [$];
  int  row_latency [MAX_ROWS];
  int  requests_accepted = 0;
  int  results_checked = 0;
  int  last_request_edge = 0;
  int  last_res_ready_low = 0;
  int  max_latency = 0;

  int  stall_cycles = 0;
  int  load_stall_cycles = 0;
  int  window_start = 0;
  int  window_requests = 0;

  int unsigned counts [5];                         // sample, tile, request stall, load stall, result stall
  int unsigned counts_before [5];
  logic [4:0]  status_now = '0;
  logic [4:0]  status_before = '0;

  bit  core_held = 1'b1;                           // core reset sampled low at the previous edge
  bit  axi_held = 1'b1;                            // aresetn sampled low at the previous aclk edge
  int  axi_release_edge = -100;
  bit  res_waiting = 1'b0;
  logic [45:0] res_waiting_data = '0;
  bit  b_waiting = 1'b0;
  bit  r_waiting = 1'b0;
  logic [31:0] r_waiting_data = '0;

  function automatic logic [45:0] expected_result(int row, int accept_edge);
    int segment = row_segment[row];
    if (segment_has_alternative[segment] && switch_edge[segment] > 0 && accept_edge >= switch_edge[segment] - 2)
      return alternatives[row];
    return rows[row][152:107];
  endfunction

  // EDGE ACCOUNTING
  task automatic account_edge();
    int  n = cycle;
    bit  reset_edge = !s_core_rst_n;
    bit  load_fire = s_load_valid && s_load_ready && !reset_edge;
    bit  req_fire = s_req_valid && s_req_ready && !reset_edge;
    bit  res_fire = s_res_valid && s_res_ready && !reset_edge;
    bit  resident_before = resident;
    bit  commit_now = 1'b0;
    int  outstanding_before = scoreboard_row.size();

    // core ports around a reset
    if (core_held && (s_load_ready || s_req_ready || s_res_valid))
      fail("a core port is ready or valid while core_rst_n is held");
    if (n == ready_edge - 1 && s_load_ready)
      fail("load_ready rose one edge early after the reset release");
    if (n == ready_edge && !s_load_ready)
      fail("load_ready did not rise after the reset release");

    // results
    if (res_waiting && !core_held) begin
      if (!s_res_valid)
        fail("res_valid fell before the result was taken");
      else if (s_res_data !== res_waiting_data)
        fail("res_data changed while res_ready was low");
    end
    if (res_fire) begin
      if (scoreboard_row.size() == 0) begin
        fail($sformatf("result %h with no request outstanding", s_res_data));
      end else begin
        int row = scoreboard_row.pop_front();
        int accepted = scoreboard_edge.pop_front();
        logic [45:0] expected = expected_result(row, accepted);
        int latency = n - accepted;
        row_latency[row] = latency;
        if (s_res_data !== expected)
          fail($sformatf("request %0d (tag %h): expected %h got %h", row, rows[row][105:90], expected, s_res_data));
        if (latency > max_latency)
          max_latency = latency;
        if (latency > LATENCY_LIMIT && last_res_ready_low <= accepted)
          fail($sformatf("request %0d took %0d cycles with res_ready high", row, latency));
        results_checked++;
      end
    end

    // requests
    if (!resident_before && s_req_ready && !core_held)
      fail("req_ready is high with no tile resident");
    if (last_pending && s_req_ready)
      fail("req_ready is high between a last request and the commit");
    if (req_fire) begin
      if (!resident_before)
        fail("request accepted with no tile resident");
      if (last_pending)
        fail("request accepted between a last request and the commit");
      if (outstanding_before >= CREDITS)
        fail($sformatf("request accepted with %0d requests outstanding", outstanding_before));
      scoreboard_row.push_back(s_req_row);
      scoreboard_edge.push_back(n);
      requests_accepted++;
      last_request_edge = n;
      if (first_request_after_commit <= commit_edge)
        first_request_after_commit = n;
      if (window_start > 0 && n > window_start)
        window_requests++;
      if (s_req_last)
        last_pending = 1'b1;
    end

    // quads
    if (built_pending && s_load_ready && !core_held)
      fail("load_ready is high between the last quad and the commit");
    if (commits > 0 && n > commit_edge && n <= commit_edge + DRAIN_CYCLES && s_load_ready)
      fail("load_ready is high inside the drain after the commit");
    if (commits > 0 && n == commit_edge + DRAIN_CYCLES + 1 && !s_load_ready && !core_held)
      fail("load_ready is low after the drain");
    if (load_fire) begin
      if (built_pending || (commits > 0 && n <= commit_edge + DRAIN_CYCLES))
        fail("quad accepted before the retired tile has drained");
      if (quads_accepted == 0) begin
        loading_role = next_role;
        next_role = next_role ^ 1;
        if (first_quad_after_commit <= commit_edge)
          first_quad_after_commit = n;
        if (first_quad_after_release <= release_edge)
          first_quad_after_release = n;
      end
      quads_accepted++;
      if (quads_accepted == 256) begin
        quads_accepted = 0;
        built_pending = 1'b1;
        built_edge = n + BUILD_CYCLES;
        built_role = loading_role;
        last_quad_edge = n;
        tiles_loaded++;
      end
    end

    // commit
    if (built_pending && n >= built_edge && (!resident || last_pending)) begin
      commit_now = 1'b1;
      built_pending = 1'b0;
      resident = 1'b1;
      resident_role = built_role;
      last_pending = 1'b0;
      commit_edge = n;
      commits++;
    end

    if (scoreboard_row.size() > CREDITS)
      fail($sformatf("%0d requests outstanding", scoreboard_row.size()));

    // counters, status and figures
    counts_before = counts;
    if (!core_held) begin
      counts[0] += 32'(req_fire);
      counts[1] += 32'(commit_now);
      counts[2] += 32'(s_req_valid && !s_req_ready && resident_before);
      counts[3] += 32'(s_load_valid && !s_load_ready);
      counts[4] += 32'(s_res_valid && !s_res_ready);
      if (checks_on) begin
        stall_cycles += int'(s_req_valid && !s_req_ready && resident_before && s_res_ready);
        load_stall_cycles += int'(s_load_valid && !s_load_ready);
      end
    end
    if (!s_res_ready)
      last_res_ready_low = n;
    status_before = status_now;
    status_now = {resident && resident_role[0], last_pending, built_pending && n >= built_edge,
                  quads_accepted > 0, resident};

    res_waiting = s_res_valid && !s_res_ready;
    res_waiting_data = s_res_data;

    // core reset
    if (reset_edge) begin
      counts = '{default: 0};
      scoreboard_row.delete();
      scoreboard_edge.delete();
      quads_accepted = 0;
      next_role = 0;
      built_pending = 1'b0;
      resident = 1'b0;
      last_pending = 1'b0;
      commits = 0;
      commit_edge = -100;
      res_waiting = 1'b0;
      status_now = '0;
    end

    // In test_mode the reset port drives the registers directly, so
    // load_ready rises one edge earlier.
    if (!reset_edge && core_held) begin
      release_edge = n;
      ready_edge = s_test_mode ? n + 1 : n + 2;
    end
    core_held = reset_edge;

    // AXI slave
    if (s_aclk_edge) begin
      if (axi_held && (s_awready || s_wready || s_arready || s_bvalid || s_rvalid))
        fail("an AXI ready or valid is high while aresetn is held");
      if (!axi_held) begin
        if (s_awready != s_wready)
          fail("axi_awready and axi_wready differ");
        if (s_awready && s_bvalid)
          fail("axi_awready is high with a write response pending");
        if (s_arready && s_rvalid)
          fail("axi_arready is high with a read response pending");
        if (s_bvalid && s_bresp != 2'b00)
          fail("write response is not OKAY");
        if (s_rvalid && s_rresp != 2'b00)
          fail("read response is not OKAY");
        if (b_waiting && !s_bvalid)
          fail("axi_bvalid fell before axi_bready");
        if (r_waiting && (!s_rvalid || s_rdata !== r_waiting_data))
          fail("the read response changed before axi_rready");
        if (n == axi_release_edge + 2 && s_arready)
          fail("axi_arready rose at the first aclk edge after the AXI reset release");
      end
      b_waiting = s_bvalid && !s_bready && s_aresetn;
      r_waiting = s_rvalid && !s_rready && s_aresetn;
      r_waiting_data = s_rdata;
      if (s_aresetn && axi_held)
        axi_release_edge = n;
      axi_held = !s_aresetn;
    end
  endtask

  // LOAD DRIVER
  int  load_queue_position [$];
  int  load_queue_start [$];
  int  load_queue_gap [$];
  bit  load_busy = 1'b0;
  int  load_position = 0;
  int  load_quad = 0;
  int  load_gap = 0;                               // an idle cycle after every load_gap quads
  int  load_run = 0;
  int  load_started = 0;

  function automatic void queue_tile(int position, int start, int gap);
    load_queue_position.push_back(position);
    load_queue_start.push_back(start);
    load_queue_gap.push_back(gap);
  endfunction

  task automatic drive_load(bit entering_reset);
    bit fired = s_load_valid && s_load_ready && s_core_rst_n;
    bit idle = 1'b0;
    if (entering_reset) begin
      load_busy = 1'b0;
    end else if (fired) begin
      load_quad++;
      load_run++;
      if (load_quad == 256) begin
        load_busy = 1'b0;
      end else if (load_gap > 0 && load_run == load_gap) begin
        load_run = 0;
        idle = 1'b1;
      end
    end
    if (!load_busy && load_queue_position.size() > 0 && cycle + 1 >= load_queue_start[0]) begin
      load_position = load_queue_position.pop_front();
      void'(load_queue_start.pop_front());
      load_gap = load_queue_gap.pop_front();
      load_busy = 1'b1;
      load_quad = 0;
      load_run = 0;
      load_started++;
    end
    load_valid = load_busy && !idle;
    if (load_busy)
      load_data = quads[tile_number[load_position] * 256 + load_quad];
  endtask

  // REQUEST DRIVER
  bit  req_active = 1'b0;
  int  req_segment = 0;
  int  req_row = 0;
  int  req_row_end = 0;
  int  follow [MAX_SEGMENTS];                      // started without a gap when a segment ends
  int  cut_edge = 0;                               // end the segment before this edge
  int  mark_edge = 0;                              // mark the first request offered for this edge last
  int  req_quota = -1;
  bit  req_pause = 1'b0;
  bit  offer_last = 1'b0;
  int  segments_done = 0;

  function automatic void begin_segment(int segment);
    req_segment = segment;
    req_row = segment_first[segment];
    req_row_end = segment_first[segment] + segment_rows[segment];
    req_active = 1'b1;
    mark_edge = 0;
    cut_edge = 0;
  endfunction

  function automatic void end_segment();
    req_active = 1'b0;
    segments_done++;
    if (follow[req_segment] >= 0)
      begin_segment(follow[req_segment]);
  endfunction

  task automatic drive_request(bit entering_reset);
    bit fired = s_req_valid && s_req_ready && s_core_rst_n;
    bit holding = req_valid && !fired && !entering_reset;
    if (entering_reset) begin
      req_active = 1'b0;
    end else if (fired) begin
      if (req_quota > 0)
        req_quota--;
      if (offer_last) begin
        mark_edge = 0;
        end_segment();
      end else begin
        req_row++;
        if (req_row == req_row_end)
          end_segment();
      end
    end
    if (!holding && req_active && cut_edge > 0 && cycle + 1 >= cut_edge) begin
      cut_edge = 0;
      end_segment();
    end
    if (holding)
      return;

    offer_last = 1'b0;
    req_valid = 1'b0;
    if (req_active && !req_pause && req_quota != 0) begin
      offer_last = segment_ends_tile[req_segment] &&
                   ((mark_edge > 0 && cycle + 1 >= mark_edge) || req_row == req_row_end - 1);
      req_data = {offer_last, rows[req_row][105:0]};
      req_row_offered = req_row;
      req_valid = 1'b1;
    end
  endtask

  // MAIN CYCLE
  // Drivers drop their tile and segment when the core reset is first
  // sampled, and keep offering while it is held.
  bit entering_reset = 1'b0;

  always @(negedge core_clk) begin
    entering_reset = !s_core_rst_n && !core_held;
    account_edge();
    drive_load(entering_reset);
    drive_request(entering_reset);
    if (cycle > watchdog)
      abort_run("watchdog expired");
    if (errors >= ERROR_LIMIT)
      abort_run("too many errors");
    -> tick;
  end

  // SCENARIO HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic aclk_slot();
    @(tick);
    while (!aclk)
      @(tick);
  endtask

  task automatic wait_commits(int count);
    while (commits < count)
      @(tick);
  endtask

  task automatic wait_tiles_loaded(int count);
    while (tiles_loaded < count)
      @(tick);
  endtask

  task automatic wait_built();
    while (built_pending && cycle < built_edge)
      @(tick);
  endtask

  task automatic wait_segments_done(int count);
    while (segments_done < count)
      @(tick);
  endtask

  task automatic wait_row(int segment, int offset);
    while (!(req_active && req_segment == segment && req_row >= segment_first[segment] + offset))
      @(tick);
  endtask

  // AXI MASTER
  // Signals change right after an aclk edge and handshakes are read from
  // that edge's samples.
  int unsigned read_counts [5];
  logic [4:0]  read_status;

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int write_edge);
    int waited = 0;
    aclk_slot();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    do begin
      aclk_slot();
      waited++;
    end while (!(s_awvalid && s_awready && s_wvalid && s_wready) && waited < AXI_TIMEOUT);
    write_edge = cycle;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (waited >= AXI_TIMEOUT)
      abort_run($sformatf("AXI write to %h was never accepted", address));
    waited = 0;
    do begin
      aclk_slot();
      waited++;
    end while (!(s_bvalid && s_bready) && waited < AXI_TIMEOUT);
    if (waited >= AXI_TIMEOUT)
      abort_run($sformatf("AXI write to %h got no response", address));
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    int waited = 0;
    aclk_slot();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    do begin
      aclk_slot();
      waited++;
    end while (!(s_arvalid && s_arready) && waited < AXI_TIMEOUT);
    if (waited >= AXI_TIMEOUT)
      abort_run($sformatf("AXI read of %h was never accepted", address));
    read_counts = counts_before;
    read_status = status_before;
    axi_arvalid = 1'b0;
    waited = 0;
    do begin
      aclk_slot();
      waited++;
    end while (!(s_rvalid && s_rready) && waited < AXI_TIMEOUT);
    if (waited >= AXI_TIMEOUT)
      abort_run($sformatf("AXI read of %h got no response", address));
    data = s_rdata;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    int write_edge;
    axi_write(address, data, 4'hF, write_edge);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  // Counters are compared with the bench's own counts up to the edge before
  // the read address transfers.
  task automatic check_counter(input int index);
    logic [7:0]  address = SAMPLE_COUNT + 8'(4 * index);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== read_counts[index])
      fail($sformatf("counter %h reads %0d, expected %0d", address, data, read_counts[index]));
  endtask

  task automatic check_counters();
    for (int i = 0; i < 5; i++)
      check_counter(i);
  endtask

  task automatic check_status(input logic [4:0] expected);
    logic [31:0] data;
    axi_read(STATUS, data);
    if (read_status !== expected)
      fail($sformatf("the bench expected STATUS %h but its own model gives %h", expected, read_status));
    if (data !== {27'b0, expected})
      fail($sformatf("STATUS reads %h, expected %h", data, expected));
  endtask

  task automatic program_segment(int segment);
    write_register(LOD_BIAS, 32'(segment_bias[segment]));
    write_register(LEVEL_CLAMP, 32'(segment_clamp[segment]));
  endtask

  task automatic finish_run();
    int waited = 0;
    req_pause = 1'b1;
    res_ready = 1'b1;
    while ((scoreboard_row.size() > 0 || req_valid) && waited < 400) begin
      @(tick);
      waited++;
    end
    if (scoreboard_row.size() > 0)
      fail($sformatf("%0d results never arrived", scoreboard_row.size()));
    wait_cycles(4);
    $display("run %s: %0d requests, %0d results checked, %0d tiles committed, %0d core cycles",
             test_name, requests_accepted, results_checked, commits, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // VECTOR FILES
  task automatic load_vectors();
    foreach (parameters[i])
      parameters[i] = '0;
    $readmemh({"tests/cases/", test_name, ".param.hex"}, parameters);
    tile_count = int'(parameters[0]);
    segment_count = int'(parameters['h10]);
    row_count = int'(parameters['h13]);
    if (segment_count == 0 || row_count == 0 || tile_count == 0)
      abort_run($sformatf("no vectors for test %s", test_name));
    if (int'(parameters['h12]) != tupelo_pkg::WEIGHT_BITS)
      abort_run($sformatf("the vectors are for WEIGHT_BITS %0d and the package has %0d; rerun model/gen_cases.py",
                          parameters['h12], tupelo_pkg::WEIGHT_BITS));
    if (tile_count > MAX_TILES)
      abort_run($sformatf("test %s has %0d tiles, the bench holds %0d", test_name, tile_count, MAX_TILES));
    for (int i = 0; i < tile_count; i++)
      tile_number[i] = int'(parameters[(tile_count > 15 ? TILE_TABLE : 1) + i]);
    for (int s = 0; s < segment_count; s++) begin
      logic [31:0] settings = parameters['h42 + 4 * s];
      logic [31:0] alternative = parameters['h43 + 4 * s];
      segment_first[s] = int'(parameters['h40 + 4 * s]);
      segment_rows[s] = int'(parameters['h41 + 4 * s]);
      segment_bias[s] = int'(settings[7:0]);
      segment_clamp[s] = int'(settings[15:8]);
      segment_ends_tile[s] = settings[24];
      segment_has_alternative[s] = alternative[16];
      switch_edge[s] = 0;
      for (int r = segment_first[s]; r < segment_first[s] + segment_rows[s]; r++)
        row_segment[r] = s;
    end
    $readmemh({"tests/cases/", test_name, ".req.hex"}, rows, 0, row_count - 1);
    if (parameters['h11] != 0)
      $readmemh({"tests/cases/", test_name, ".alt.hex"}, alternatives, 0, row_count - 1);
    $readmemh("tests/cases/tiles.hex", quads);
  endtask

  task automatic start_bench();
    core_rst_n = 1'b0;
    aresetn = 1'b0;
    wait_cycles(4);
    checks_on = 1'b1;
    aclk_slot();
    core_rst_n = 1'b1;
    aresetn = 1'b1;
    wait_cycles(4);
  endtask

  // WORKLOAD
  task automatic run_workload();
    int start;
    real rate;
    start_bench();
    start = cycle + 2;
    watchdog = start + 288 * (tile_count + 3);
    for (int k = 0; k < tile_count; k++)
      queue_tile(k, start + 288 * k, 0);
    for (int k = 0; k < tile_count - 1; k++)
      follow[k] = k + 1;
    begin_segment(0);

    // The last request of each tile is placed one edge later each time, to
    // walk the window from the build edge to three edges after it.
    wait_commits(1);
    window_start = commit_edge;
    for (int k = 0; k < tile_count - 1; k++) begin
      wait_tiles_loaded(k + 2);
      mark_edge = built_edge + k % 4;
      wait_segments_done(k + 1);
    end
    wait_segments_done(tile_count);

    rate = 100.0 * real'(window_requests) / real'(last_request_edge - window_start);
    $display("FIGURE sample_rate_pct %0.2f", rate);
    $display("FIGURE stall_cycles %0d", stall_cycles);
    $display("FIGURE max_latency_cycles %0d", max_latency);
    $display("FIGURE load_stall_cycles %0d", load_stall_cycles);
    $display("FIGURE cycles %0d", cycle);
    if (window_requests != last_request_edge - window_start)
      fail("the workload lost request cycles while a tile was resident");
    if (stall_cycles != 0 || load_stall_cycles != 0)
      fail("the workload stalled");
    finish_run();
  endtask

  // DECODE WALK
  task automatic walk_tile(int first_segment);
    for (int s = first_segment; s < first_segment + 6; s++) begin
      wait_cycles(3);
      program_segment(s);
      begin_segment(s);
      wait_segments_done(s + 1);
    end
  endtask

  task automatic run_decode();
    start_bench();
    queue_tile(0, 0, 0);
    queue_tile(1, 0, 0);
    wait_tiles_loaded(2);
    wait_built();
    walk_tile(0);

    queue_tile(2, 0, 0);
    wait_commits(2);
    wait_tiles_loaded(3);
    wait_built();
    walk_tile(6);
    finish_run();
  endtask

  // CORE RESET
  bit res_pattern = 1'b0;

  task automatic run_core_reset();
    int reset_edge;
    start_bench();
    queue_tile(0, 0, 0);
    begin_segment(0);
    wait_commits(1);
    res_pattern = 1'b1;
    fork
      while (res_pattern) begin
        res_ready = (cycle % 11) >= 3;
        @(tick);
      end
    join_none
    wait_cycles(60);
    queue_tile(1, 0, 0);
    while (!(load_position == 1 && load_quad >= 100))
      @(tick);
    if (scoreboard_row.size() == 0)
      fail("no request was in flight at the core reset");

    // in reset, every stream offers and nothing is taken
    core_rst_n = 1'b0;
    reset_edge = cycle + 1;
    res_pattern = 1'b0;
    res_ready = 1'b1;
    @(tick);
    queue_tile(2, 0, 0);
    follow[1] = 2;
    begin_segment(1);
    write_register(LOD_BIAS, 32'(segment_bias[1]));
    write_register(LEVEL_CLAMP, 32'(segment_clamp[1]));
    check_register(LOD_BIAS, 32'(segment_bias[1]));
    check_register(LEVEL_CLAMP, 32'(segment_clamp[1]));
    check_counters();
    check_status(5'b00000);
    while (cycle < reset_edge + 40)
      @(tick);

    core_rst_n = 1'b1;
    queue_tile(3, 0, 0);
    wait_cycles(4);
    if (first_quad_after_release != release_edge + 2)
      fail($sformatf("first quad after the core reset at edge %0d, release sampled at edge %0d",
                     first_quad_after_release, release_edge));
    while (!(load_position == 3 && load_quad >= 20))
      @(tick);
    check_status(5'b00011);
    wait_segments_done(2);
    check_counters();

    // a second reset with the reset register bypassed
    test_mode = 1'b1;
    wait_cycles(2);
    core_rst_n = 1'b0;
    wait_cycles(6);
    check_counter(0);
    core_rst_n = 1'b1;
    wait_cycles(4);
    test_mode = 1'b0;
    check_status(5'b00000);
    finish_run();
  endtask

  // AXI RESET
  task automatic run_axi_reset();
    int stalls_before;
    bit write_sent = 1'b0;
    bit read_sent = 1'b0;
    start_bench();
    program_segment(0);
    queue_tile(0, 0, 0);
    queue_tile(1, 0, 0);
    for (int s = 0; s < 3; s++)
      follow[s] = s + 1;
    begin_segment(0);
    wait_row(1, 10);
    stalls_before = stall_cycles;

    // A write response held by bready, a second write behind it, and a read
    // response held by rready are all pending when aresetn falls. The second
    // write would set a bias that no result expects.
    aclk_slot();
    axi_awaddr = STATUS;
    axi_wdata = 32'hFFFF_FFFF;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b0;
    axi_araddr = SAMPLE_COUNT;
    axi_arvalid = 1'b1;
    axi_rready = 1'b0;
    for (int i = 0; i < AXI_TIMEOUT && !(write_sent && read_sent && s_bvalid && s_rvalid); i++) begin
      aclk_slot();
      if (!write_sent && s_awvalid && s_awready) begin
        write_sent = 1'b1;
        axi_awaddr = LOD_BIAS;
        axi_wdata = 32'h40;
      end
      if (s_arvalid && s_arready) begin
        read_sent = 1'b1;
        axi_arvalid = 1'b0;
      end
    end
    if (!(write_sent && read_sent && s_bvalid && s_rvalid))
      fail("the AXI responses were not pending before the AXI reset");

    aresetn = 1'b0;
    switch_edge[1] = cycle + 2;
    aclk_slot();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    repeat (3) aclk_slot();
    aresetn = 1'b1;
    aclk_slot();

    // the first transfers after the release
    axi_araddr = LOD_BIAS;
    axi_arvalid = 1'b1;
    axi_awaddr = LEVEL_CLAMP;
    axi_wdata = 32'h50;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    write_sent = 1'b0;
    read_sent = 1'b0;
    aclk_slot();
    aclk_slot();
    if (!(s_arvalid && s_arready))
      fail("the first read after the AXI reset did not transfer at the second aclk edge");
    for (int i = 0; i < AXI_TIMEOUT && !(write_sent && read_sent); i++) begin
      if (axi_awvalid && s_awvalid && s_awready) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
      if (axi_arvalid && s_arvalid && s_arready)
        axi_arvalid = 1'b0;
      if (s_bvalid && s_bready)
        write_sent = 1'b1;
      if (s_rvalid && s_rready) begin
        read_sent = 1'b1;
        if (s_rdata !== 32'h0)
          fail($sformatf("LOD_BIAS reads %h after the AXI reset", s_rdata));
      end
      if (!(write_sent && read_sent))
        aclk_slot();
    end
    if (!(write_sent && read_sent))
      fail("the first AXI transfers after the reset did not complete");
    check_register(LEVEL_CLAMP, 32'h50);
    if (stall_cycles != stalls_before)
      fail("the core stalled during the AXI reset");

    wait_segments_done(4);
    check_counter(0);
    finish_run();
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    start_bench();
    program_segment(0);
    queue_tile(0, 0, 0);
    begin_segment(0);
    wait_commits(1);
    wait_cycles(30);

    // Short stalls at full rate leave 1 to 13 results queued while the
    // pipeline still pushes, so the queue takes a push and a pop at one edge
    // at every depth.
    for (int k = 1; k <= CREDITS; k++) begin
      res_ready = 1'b0;
      wait_cycles(k);
      res_ready = 1'b1;
      wait_cycles(24);
    end

    res_ready = 1'b0;
    wait_cycles(40);
    if (scoreboard_row.size() != CREDITS)
      fail($sformatf("%0d requests outstanding after 40 cycles with res_ready low", scoreboard_row.size()));
    res_ready = 1'b1;
    wait_segments_done(1);
    finish_run();
  endtask

  // COMMIT WITH RESULTS HELD
  task automatic run_commit_stall();
    start_bench();
    queue_tile(0, 0, 0);
    queue_tile(1, 0, 0);
    queue_tile(2, 0, 0);
    follow[0] = 1;
    follow[1] = 2;
    begin_segment(0);
    wait_tiles_loaded(2);
    mark_edge = built_edge - 20;
    while (!last_pending)
      @(tick);
    res_ready = 1'b0;
    wait_commits(2);
    if (s_res_ready || s_req_ready || !s_req_valid)
      fail("the commit did not happen with res_ready low and a request waiting");
    wait_cycles(30);
    res_ready = 1'b1;

    wait_tiles_loaded(3);
    mark_edge = built_edge;
    wait_segments_done(3);
    finish_run();
  endtask

  // GAPPED TILE
  task automatic run_gapped();
    start_bench();
    queue_tile(0, 0, 0);
    follow[0] = 1;
    follow[1] = 2;
    begin_segment(0);
    wait_commits(1);
    queue_tile(1, 0, 16);
    queue_tile(2, 0, 0);
    wait_tiles_loaded(2);
    if (last_quad_edge - commit_edge < 270)
      fail("the gapped tile did not arrive late");

    // the last sixteen requests of the retired tile read its first quads
    cut_edge = built_edge - 15;
    wait_commits(2);
    while (first_quad_after_commit <= commit_edge)
      @(tick);
    if (first_quad_after_commit != commit_edge + DRAIN_CYCLES + 1)
      fail($sformatf("first quad of the waiting tile at edge %0d, commit at edge %0d",
                     first_quad_after_commit, commit_edge));
    wait_segments_done(3);
    finish_run();
  endtask

  // LOD, BIAS, CLAMP AND COORDINATE EXTREMES
  task automatic run_extremes();
    start_bench();
    queue_tile(0, 0, 0);
    for (int s = 0; s < segment_count; s++) begin
      wait_cycles(3);
      program_segment(s);
      begin_segment(s);
      wait_segments_done(s + 1);
    end
    finish_run();
  endtask

  // AXI ORDERING, COUNTERS AND STATUS
  task automatic same_edge_access(input logic [7:0] address, input logic [31:0] data,
                                  input logic [31:0] old_value);
    int waited = 0;
    aclk_slot();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    do begin
      aclk_slot();
      waited++;
      if (s_awvalid && s_awready)
        fail("the write was accepted before the read could be placed at its edge");
    end while (!(axi_awready && axi_wready) && waited < AXI_TIMEOUT);
    if (!axi_arready)
      fail("axi_arready is low when the read is placed at the write's edge");
    axi_arvalid = 1'b1;
    aclk_slot();
    if (!(s_awvalid && s_awready && s_arvalid && s_arready))
      fail("the read and the write did not transfer at one edge");
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    waited = 0;
    while (!(s_rvalid && s_bvalid) && waited < AXI_TIMEOUT) begin
      aclk_slot();
      waited++;
      if (s_rvalid && s_rdata !== old_value)
        fail($sformatf("read at the write's edge returned %h, expected the old value %h", s_rdata, old_value));
    end
  endtask

  task automatic run_axi_order();
    int write_edge;
    start_bench();

    // reset values and address decode
    check_register(LOD_BIAS, 32'h0);
    check_register(LEVEL_CLAMP, 32'h50);
    check_register(STATUS, 32'h0);
    check_register(SAMPLE_COUNT, 32'h0);
    check_register(TILE_COUNT, 32'h0);
    check_register(REQ_STALL_COUNT, 32'h0);
    check_register(LOAD_STALL_COUNT, 32'h0);
    check_register(RESULT_STALL_COUNT, 32'h0);
    check_register(8'h20, 32'h0);
    check_register(8'hFC, 32'h0);
    check_register(8'h06, 32'h50);

    // write, read back and byte strobes
    axi_write(LOD_BIAS, 32'hFFFF_FF85, 4'hF, write_edge);
    check_register(LOD_BIAS, 32'h85);
    axi_write(LOD_BIAS, 32'h12, 4'h0, write_edge);
    check_register(LOD_BIAS, 32'h85);
    axi_write(LOD_BIAS, 32'h34, 4'hE, write_edge);
    check_register(LOD_BIAS, 32'h85);
    axi_write(8'h01, 32'h56, 4'h1, write_edge);
    check_register(LOD_BIAS, 32'h56);
    axi_write(LEVEL_CLAMP, 32'hFFFF_FFFF, 4'hF, write_edge);
    check_register(LEVEL_CLAMP, 32'h77);
    axi_write(8'h07, 32'h23, 4'h1, write_edge);
    check_register(LEVEL_CLAMP, 32'h23);
    axi_write(LEVEL_CLAMP, 32'h1234_5641, 4'h2, write_edge);
    check_register(LEVEL_CLAMP, 32'h23);
    axi_write(STATUS, 32'hFFFF_FFFF, 4'hF, write_edge);
    axi_write(SAMPLE_COUNT, 32'h5, 4'hF, write_edge);
    axi_write(8'h20, 32'hFFFF, 4'hF, write_edge);
    check_register(STATUS, 32'h0);
    check_register(SAMPLE_COUNT, 32'h0);
    check_register(8'h20, 32'h0);
    check_register(LOD_BIAS, 32'h56);
    check_register(LEVEL_CLAMP, 32'h23);

    // read and write of one register at one edge
    same_edge_access(LOD_BIAS, 32'h11, 32'h56);
    check_register(LOD_BIAS, 32'h11);
    same_edge_access(LEVEL_CLAMP, 32'h50, 32'h23);
    check_register(LEVEL_CLAMP, 32'h50);
    write_register(LOD_BIAS, 32'h0);

    // counters while they count
    queue_tile(0, 0, 0);
    queue_tile(1, 0, 0);
    for (int s = 0; s < 4; s++)
      follow[s] = s + 1;
    begin_segment(0);
    res_pattern = 1'b1;
    fork
      while (res_pattern) begin
        res_ready = (cycle % 13) >= 4;
        @(tick);
      end
    join_none
    wait_tiles_loaded(1);
    wait_cycles(6);
    check_counter(3);
    wait_commits(1);
    wait_cycles(20);
    for (int i = 0; i < 5; i++) begin
      check_counter(i);
      wait_cycles(7);
    end

    // status while the next tile loads, before and after its last request
    while (!(load_position == 1 && load_quad >= 60))
      @(tick);
    check_status(5'b00011);
    mark_edge = cycle + 1;
    while (!last_pending)
      @(tick);
    wait_cycles(4);
    check_status(5'b01011);

    // settings written while requests are in flight
    wait_row(1, 30);
    axi_write(LOD_BIAS, 32'h18, 4'hF, write_edge);
    switch_edge[1] = write_edge;
    wait_row(2, 30);
    axi_write(LEVEL_CLAMP, 32'h42, 4'hF, write_edge);
    switch_edge[2] = write_edge;
    wait_segments_done(3);

    // a built tile waiting for the last request
    queue_tile(2, 0, 0);
    wait_tiles_loaded(3);
    wait_built();
    wait_cycles(10);
    check_status(5'b10101);
    check_counters();
    mark_edge = cycle + 1;
    wait_segments_done(5);
    res_pattern = 1'b0;
    res_ready = 1'b1;
    wait_cycles(30);
    check_status(5'b00001);
    check_counters();
    finish_run();
  endtask

  // LAST REQUEST BEFORE THE NEXT TILE
  task automatic check_first_request_after_commit();
    int commit_at = commit_edge;
    while (first_request_after_commit <= commit_at)
      @(tick);
    if (first_request_after_commit != commit_at + 1)
      fail($sformatf("first request after the commit at edge %0d, commit at edge %0d",
                     first_request_after_commit, commit_at));
  endtask

  task automatic run_last_early();
    start_bench();
    queue_tile(0, 0, 0);
    follow[0] = 1;
    follow[1] = 2;
    begin_segment(0);
    wait_segments_done(1);
    wait_cycles(30);
    check_status(5'b01001);
    queue_tile(1, 0, 0);
    wait_commits(2);
    queue_tile(2, 0, 0);
    check_first_request_after_commit();
    wait_commits(3);
    check_first_request_after_commit();
    wait_segments_done(3);
    finish_run();
  endtask

  // LATENCY AT THE CREDIT CAP
  task automatic run_latency13();
    int accepted;
    int thirteenth;
    start_bench();
    queue_tile(0, 0, 0);
    begin_segment(0);
    wait_commits(1);
    wait_cycles(20);

    res_ready = 1'b0;
    wait_cycles(40);
    if (scoreboard_row.size() != CREDITS)
      fail($sformatf("%0d requests outstanding with res_ready low, expected %0d", scoreboard_row.size(), CREDITS));
    res_ready = 1'b1;
    wait_cycles(30);

    // twelve results queued, then one more request
    req_pause = 1'b1;
    while (req_valid || scoreboard_row.size() > 0)
      @(tick);
    res_ready = 1'b0;
    req_quota = 12;
    req_pause = 1'b0;
    while (req_quota != 0)
      @(tick);
    wait_cycles(16);
    accepted = requests_accepted;
    req_quota = 1;
    while (requests_accepted == accepted)
      @(tick);
    thirteenth = scoreboard_row[$];
    res_ready = 1'b1;
    req_quota = -1;
    while (row_latency[thirteenth] == 0)
      @(tick);
    $display("the thirteenth request took %0d cycles", row_latency[thirteenth]);
    if (row_latency[thirteenth] > LATENCY_LIMIT)
      fail($sformatf("the thirteenth request took %0d cycles", row_latency[thirteenth]));
    wait_segments_done(1);
    finish_run();
  endtask

  // RANDOM TRAFFIC
  // A fixed xorshift sequence rather than $urandom, so every simulator and
  // every netlist sees the same traffic.
  int unsigned random_state = 32'h2545_F491;
  bit          random_traffic = 1'b0;

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(limit));
  endfunction

  task automatic random_ports();
    int hold = 0;
    while (random_traffic) begin
      if (hold == 0) begin
        res_ready = random_below(4) != 0;
        hold = 1 + (res_ready ? random_below(24) : random_below(random_below(5) == 0 ? 40 : 6));
      end
      hold--;
      req_pause = random_below(6) == 0;
      @(tick);
    end
    res_ready = 1'b1;
    req_pause = 1'b0;
  endtask

  task automatic run_random();
    int bias = 0;
    int clamp = 'h50;
    int mode;
    start_bench();
    random_traffic = 1'b1;
    fork
      random_ports();
    join_none
    queue_tile(0, 0, 0);
    for (int k = 0; k < tile_count; k++) begin
      if (segment_bias[k] != bias || segment_clamp[k] != clamp) begin
        wait_cycles(3);
        program_segment(k);
        bias = segment_bias[k];
        clamp = segment_clamp[k];
      end
      begin_segment(k);
      if (k == tile_count - 1)
        break;

      // the next tile loads at once or later, with or without gaps, and the
      // last request comes early, near the build edge or late
      wait_commits(k + 1);
      queue_tile(k + 1, random_below(3) == 0 ? cycle + random_below(120) : 0,
                 random_below(3) == 0 ? 3 + random_below(18) : 0);
      mode = random_below(3);
      if (mode == 0) begin
        mark_edge = cycle + 10 + random_below(140);
      end else begin
        wait_tiles_loaded(k + 2);
        if (segments_done == k)
          mark_edge = mode == 1 ? built_edge - 5 + random_below(11) : built_edge + 10 + random_below(40);
      end
      wait_segments_done(k + 1);
    end
    wait_segments_done(tile_count);
    random_traffic = 1'b0;
    @(tick);
    finish_run();
  endtask

  // RUN SELECTION
  initial begin
    counts = '{default: 0};
    counts_before = '{default: 0};
    foreach (follow[i])
      follow[i] = -1;
    foreach (row_latency[i])
      row_latency[i] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    load_vectors();
    case (test_name)
      "workload":     run_workload();
      "decode":       run_decode();
      "core_reset":   run_core_reset();
      "axi_reset":    run_axi_reset();
      "backpressure": run_backpressure();
      "commit_stall": run_commit_stall();
      "gapped":       run_gapped();
      "extremes":     run_extremes();
      "axi_order":    run_axi_order();
      "last_early":   run_last_early();
      "latency13":    run_latency13();
      "random":       run_random();
      default:        abort_run($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
