module klt_tracker_tb;

  import bench_pkg::*;

  localparam int MAX_FEATURES = 32;
  localparam int MAX_RECORDS = 256;
  localparam int SCENE_WORDS = 21504;
  localparam int MAX_TEMPLATE_WORDS = MAX_FEATURES * 3 * TEMPLATE_WORDS;

  localparam int IDLE = 0;
  localparam int QUEUED = 1;
  localparam int PRESENTED = 2;
  localparam int IN_FLIGHT = 3;
  localparam int DONE = 4;
  localparam int KILLED = 5;

  localparam int MODE_NORMAL = 0;
  localparam int MODE_LOAD_FAULT = 1;
  localparam int MODE_LIMIT_AT = 2;
  localparam int MODE_CONVERGE = 3;
  localparam int MODE_SATURATE = 4;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_EARLY = 1;
  localparam int FAULT_LONG = 2;

  localparam int SLOT_EMPTY = 0;
  localparam int SLOT_LOADING = 1;
  localparam int SLOT_ITERATING = 2;

  typedef struct packed {
    logic [3:0]  tag;
    logic [15:0] feature;
    logic [2:0]  level;
    logic [15:0] ox;
    logic [15:0] oy;
    logic [1:0]  fault;
    logic [7:0]  fault_beat;
    logic [63:0] ready_cycle;
  } request_t;

  // clocks, resets and ports

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;

  logic         desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  logic         desc_ready;
  logic         dma_valid = 1'b0;
  logic [255:0] dma_data = '0;
  logic [3:0]   dma_tag = '0;
  logic         dma_last = 1'b0;
  logic         dma_ready;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [127:0] res_data;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         tdo_en;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         test_mode = 1'b0;

  klt_tracker dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .tck        (tck),
    .trst_n     (trst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .dma_valid  (dma_valid),
    .dma_ready  (dma_ready),
    .dma_data   (dma_data),
    .dma_tag    (dma_tag),
    .dma_last   (dma_last),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .tdo_en     (tdo_en),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .test_mode  (test_mode)
  );

  register_master regs (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .req   (reg_req),
    .we    (reg_we),
    .addr  (reg_addr),
    .wdata (reg_wdata),
    .rdata (reg_rdata),
    .ack   (reg_ack)
  );

  tap_master tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo),
    .tdo_en (tdo_en)
  );

  // run settings

  string   test_name = "workload";
  string   cases_dir = "tests/cases";
  int      seed = 1;
  real     core_period = 1.111;
  real     reg_period = 4.0;
  real     tck_period = 20.0;
  real     core_high = 0.556;
  real     core_phase = 0.3;
  real     reg_phase = 1.3;
  real     tck_phase = 3.7;
  bit      setup_done = 1'b0;
  realtime watchdog_ns = 400000.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.111;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($test$plusargs("random_start")) begin
      note("registers start from random contents where the simulator supports it");
    end
    void'($urandom(seed));
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_phase = 0.2 + $urandom_range(400) / 1000.0;
    reg_phase = 0.9 + $urandom_range(2000) / 1000.0;
    tck_phase = 2.1 + $urandom_range(9000) / 1000.0;
    setup_done = 1'b1;
  end

  // free-running clocks at unrelated phases

  initial begin
    wait (setup_done);
    #(core_phase);
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_period - core_high);
    end
  end

  initial begin
    wait (setup_done);
    #(reg_phase);
    forever begin
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  end

  initial begin
    wait (setup_done);
    #(tck_phase);
    forever begin
      tck = 1'b1;
      #(tck_period / 2.0);
      tck = 1'b0;
      #(tck_period / 2.0);
    end
  end

  initial begin
    wait (setup_done);
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
      end
    end
  end

  // reset windows in rising edges

  longint  core_cycle = 0;
  int      core_reset_edges = 0;
  int      core_release_edges = 0;
  bit      core_started = 1'b0;
  realtime core_edge_time = 0.0;
  realtime reg_edge_time = 0.0;
  realtime core_reset_assert_ns = 0.0;
  realtime core_reset_release_ns = 0.0;
  int      core_resets = 0;
  bit      killed_this_reset = 1'b1;
  bit      quarantine_expected = 1'b1;

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_time = $realtime;
    if (!core_rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      core_release_edges++;
      if (core_release_edges > 4) begin
        core_started = 1'b1;
      end
    end
  end

  always @(posedge reg_clk) begin
    reg_edge_time = $realtime;
  end

  // ports are closed from the fifth rising edge of a core reset
  function automatic bit core_closed();
    return !core_rst_n && core_reset_edges >= 4;
  endfunction

  function automatic bit core_open();
    return core_started && core_rst_n && core_release_edges >= 6;
  endfunction

  // case data

  logic [31:0]  scene [0:SCENE_WORDS-1];
  logic [31:0]  templates [0:MAX_TEMPLATE_WORDS-1];
  logic [127:0] descriptors [0:MAX_FEATURES-1];
  logic [127:0] expected [0:MAX_RECORDS-1];
  logic [31:0]  settings [0:1];
  logic [31:0]  counts [0:1];
  int           feature_count = 0;
  int           record_count = 0;
  int           first_record [MAX_FEATURES];
  int           record_total [MAX_FEATURES];

  // feature and slot state

  int           feature_state [MAX_FEATURES];
  int           feature_pointer [MAX_FEATURES];
  int           feature_slot [MAX_FEATURES];
  int           feature_mode [MAX_FEATURES];
  int           feature_argument [MAX_FEATURES];
  int           feature_fault [MAX_FEATURES];
  int           feature_fault_beat [MAX_FEATURES];
  int           feature_requests [MAX_FEATURES];
  int           feature_level [MAX_FEATURES];
  longint       feature_final_cycle [MAX_FEATURES];
  int           slot_owner [2];
  int           slot_sequence [2];
  int           slot_phase [2];
  int           killed [$];
  int           records_seen = 0;
  int           final_records = 0;
  int           features_accepted = 0;

  initial begin
    for (int f = 0; f < MAX_FEATURES; f++) begin
      first_record[f] = 0;
      record_total[f] = 0;
      feature_state[f] = IDLE;
      feature_pointer[f] = 0;
      feature_slot[f] = -1;
      feature_mode[f] = MODE_NORMAL;
      feature_argument[f] = 0;
      feature_fault[f] = FAULT_NONE;
      feature_fault_beat[f] = 0;
      feature_requests[f] = 0;
      feature_level[f] = 0;
      feature_final_cycle[f] = 0;
    end
    for (int s = 0; s < 2; s++) begin
      slot_owner[s] = -1;
      slot_sequence[s] = 0;
      slot_phase[s] = SLOT_EMPTY;
    end
  end

  task automatic load_scene();
    for (int i = 0; i < SCENE_WORDS; i++) begin
      scene[i] = 32'hffff_ffff;
    end
    $readmemh({cases_dir, "/scene/levels.hex"}, scene);
    if ($isunknown(scene[SCENE_WORDS-1]) || scene[SCENE_WORDS-1] === 32'hffff_ffff) begin
      fail({"cannot read ", cases_dir, "/scene/levels.hex"});
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    int f;
    folder = {cases_dir, "/", name};
    counts[0] = 32'hffff_ffff;
    counts[1] = 32'hffff_ffff;
    $readmemh({folder, "/count.hex"}, counts);
    if ($isunknown(counts[0]) || counts[0] == 0 || counts[0] > MAX_FEATURES || counts[1] > MAX_RECORDS) begin
      fail({"cannot read the case files of ", folder});
    end
    feature_count = counts[0];
    record_count = counts[1];
    $readmemh({folder, "/descriptors.hex"}, descriptors);
    $readmemh({folder, "/templates.hex"}, templates);
    $readmemh({folder, "/settings.hex"}, settings);
    $readmemh({folder, "/expected.hex"}, expected);

    // records of one feature are contiguous and in descriptor order
    for (int i = 0; i < MAX_FEATURES; i++) begin
      record_total[i] = 0;
      feature_state[i] = IDLE;
      feature_mode[i] = MODE_NORMAL;
      feature_fault[i] = FAULT_NONE;
    end
    for (int i = 0; i < record_count; i++) begin
      if ($isunknown(expected[i])) begin
        fail($sformatf("expected record %0d of %s is unreadable", i, name));
      end
      f = expected[i][31:16];
      if (f >= feature_count) begin
        fail($sformatf("expected record %0d of %s names feature %0d", i, name, f));
      end
      if (record_total[f] == 0) begin
        first_record[f] = i;
      end else if (first_record[f] + record_total[f] != i) begin
        fail($sformatf("records of feature %0d in %s are not contiguous", f, name));
      end
      record_total[f]++;
    end
    for (int i = 0; i < feature_count; i++) begin
      if ($isunknown(descriptors[i]) || descriptors[i][79:64] != i) begin
        fail($sformatf("descriptor %0d of %s does not carry its own identifier", i, name));
      end
      if (record_total[i] == 0 || expected[first_record[i] + record_total[i] - 1][1:0] == KIND_REQUEST) begin
        fail($sformatf("feature %0d of %s has no final record", i, name));
      end
    end
    note($sformatf("case %s: %0d features, %0d records, THRESH %h, ITER_LIMIT %0d",
                   name, feature_count, record_count, settings[0], settings[1]));
  endtask

  // descriptor source

  int  desc_queue [$];
  int  desc_current = -1;
  bit  desc_fire = 1'b0;
  bit  desc_must_be_low = 1'b0;
  int  desc_gap_percent = 0;

  task automatic queue_feature(input int f, input int mode = MODE_NORMAL, input int argument = 0);
    feature_state[f] = QUEUED;
    feature_mode[f] = mode;
    feature_argument[f] = argument;
    feature_requests[f] = 0;
    desc_queue.push_back(f);
  endtask

  function automatic void desc_step();
    if (desc_fire) begin
      if (desc_current >= 0) begin
        feature_state[desc_current] = IN_FLIGHT;
        feature_pointer[desc_current] = first_record[desc_current];
        feature_slot[desc_current] = -1;
        feature_requests[desc_current] = 0;
        features_accepted++;
      end
      desc_valid = 1'b0;
      desc_current = -1;
    end
    if (!desc_valid && desc_queue.size() > 0 && $urandom_range(99) >= desc_gap_percent) begin
      desc_current = desc_queue.pop_front();
      feature_state[desc_current] = PRESENTED;
      desc_data = descriptors[desc_current];
      desc_data[127:83] = {$urandom, $urandom};
      desc_valid = 1'b1;
    end
    desc_fire = desc_valid && desc_ready === 1'b1;
  endfunction

  // DMA responder

  request_t dma_queue [$];
  request_t dma_request;
  bit       dma_active = 1'b0;
  bit       dma_junk = 1'b0;
  bit       dma_fire = 1'b0;
  int       dma_index = 0;
  int       dma_length = STREAM_BEATS;
  int       dma_last_index = STREAM_BEATS - 1;
  int       dma_gap_percent = 0;
  int       dma_junk_percent = 0;
  int       dma_latency_min = 2;
  int       dma_latency_max = 8;
  int       streams_started = 0;
  int       junk_beats = 0;

  bit       outstanding [16];
  longint   outstanding_from [16];
  int       written_beats [16];
  longint   template_stall_until = -1;

  initial begin
    for (int t = 0; t < 16; t++) begin
      outstanding[t] = 1'b0;
      outstanding_from[t] = 0;
      written_beats[t] = 0;
    end
  end

  function automatic logic [31:0] scene_pixel(int level, int row, int column);
    int size;
    int base;
    size = 128 >> level;
    base = level == 0 ? 0 : level == 1 ? 16384 : 20480;
    if (row < 0) begin
      row = 0;
    end
    if (row > size - 1) begin
      row = size - 1;
    end
    if (column < 0) begin
      column = 0;
    end
    if (column > size - 1) begin
      column = size - 1;
    end
    return scene[base + row * size + column];
  endfunction

  // Patch and template for a solve whose translation step lies beyond the increment range. At an integer
  // position the residual is 16*(pixel - T), and pixel - T is 24*gx, so the least-squares solution is 384
  // for tx and 0 for the other terms. Its increment, 384*2^15, lies between 2^23 and 2^24.
  function automatic int steep_hash(int row, int column, int salt);
    logic [31:0] h;
    h = 32'(row * 32 + column + 1) * 32'h9e37_79b1 + 32'(salt) * 32'h85eb_ca6b;
    h = h ^ (h >> 15);
    h = h * 32'hc2b2_ae35;
    h = h ^ (h >> 13);
    return int'(h[23:0]);
  endfunction

  function automatic int steep_template(int row, int column);
    return 72 + steep_hash(row, column, 3) % 112;
  endfunction

  function automatic logic [31:0] steep_pixel(int row, int column);
    int gx;
    int gy;
    gx = steep_hash(row, column, 1) % 7 - 3;
    gy = steep_hash(row, column, 2) % 7 - 3;
    return {12'(gy), 12'(gx), 8'(steep_template(row, column) + 24 * gx)};
  endfunction

  function automatic logic [255:0] steep_beat(int index);
    logic [255:0] beat;
    int n;
    int q;
    beat = '0;
    if (index < TEMPLATE_BEATS) begin
      for (int j = 0; j < 32; j++) begin
        n = 32 * index + j;
        if (n < 441) begin
          beat[8*j +: 8] = 8'(steep_template(5 + n / 21, 5 + n % 21));
        end
      end
    end else begin
      q = index - TEMPLATE_BEATS;
      for (int j = 0; j < 4; j++) begin
        beat[32*j +: 32] = steep_pixel(2 * (q >> 3), 4 * (q & 7) + j);
        beat[128 + 32*j +: 32] = steep_pixel(2 * (q >> 3) + 1, 4 * (q & 7) + j);
      end
    end
    return beat;
  endfunction

  function automatic logic [255:0] stream_beat(request_t request, int index);
    logic [255:0] beat;
    int word;
    int q;
    int row;
    int column;
    int ox;
    int oy;
    int level;
    beat = '0;
    level = request.level;
    if (feature_mode[request.feature] == MODE_SATURATE && index < STREAM_BEATS) begin
      return steep_beat(index);
    end
    if (index < TEMPLATE_BEATS) begin
      for (int j = 0; j < 8; j++) begin
        word = 8 * index + j;
        // word 111 is not part of the template
        beat[32*j +: 32] = word == 111 ? $urandom : templates[(request.feature * 3 + level) * TEMPLATE_WORDS + word];
      end
    end else if (index < STREAM_BEATS) begin
      q = index - TEMPLATE_BEATS;
      row = 2 * (q >> 3);
      column = 4 * (q & 7);
      ox = $signed(request.ox);
      oy = $signed(request.oy);
      for (int j = 0; j < 4; j++) begin
        beat[32*j +: 32] = scene_pixel(level, oy + row, ox + column + j);
        beat[128 + 32*j +: 32] = scene_pixel(level, oy + row + 1, ox + column + j);
      end
    end else begin
      beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    return beat;
  endfunction

  // a tag that no request holds now, nor the next request of either slot
  function automatic int junk_tag();
    int t;
    for (int attempt = 0; attempt < 16; attempt++) begin
      t = $urandom_range(15);
      if (!outstanding[t] && t != {1'b0, slot_sequence[0][2:0]} && t != {1'b1, slot_sequence[1][2:0]}
          && !(dma_active && t == dma_request.tag)) begin
        return t;
      end
    end
    return -1;
  endfunction

  function automatic void dma_model_beat();
    longint upcoming;
    int t;
    int index;
    upcoming = core_cycle + 1;
    t = dma_tag;
    if (outstanding[t] && upcoming >= outstanding_from[t]) begin
      index = written_beats[t];
      if (index < TEMPLATE_BEATS) begin
        template_stall_until = upcoming + 7;
      end
      written_beats[t]++;
      if (dma_last || index == STREAM_BEATS - 1) begin
        outstanding[t] = 1'b0;
        if (dma_last && index == STREAM_BEATS - 1 && slot_phase[t[3]] == SLOT_LOADING) begin
          set_slot_phase(t[3], SLOT_ITERATING);
        end
      end
    end
  endfunction

  function automatic void dma_step();
    int t;
    if (dma_fire) begin
      if (!dma_junk) begin
        dma_index++;
        if (dma_index == dma_length) begin
          dma_active = 1'b0;
        end
      end
      dma_valid = 1'b0;
      dma_junk = 1'b0;
      dma_last = 1'b0;
    end
    if (!dma_active && dma_queue.size() > 0 && core_cycle >= longint'(dma_queue[0].ready_cycle)) begin
      dma_request = dma_queue.pop_front();
      dma_active = 1'b1;
      dma_index = 0;
      streams_started++;
      case (dma_request.fault)
        FAULT_EARLY: begin
          dma_length = dma_request.fault_beat + 1;
          dma_last_index = dma_request.fault_beat;
        end
        FAULT_LONG: begin
          dma_length = STREAM_BEATS + dma_request.fault_beat;
          dma_last_index = dma_length - 1;
        end
        default: begin
          dma_length = STREAM_BEATS;
          dma_last_index = STREAM_BEATS - 1;
        end
      endcase
    end
    if (!dma_valid) begin
      t = -1;
      if (dma_junk_percent > 0 && $urandom_range(99) < dma_junk_percent) begin
        t = junk_tag();
      end
      if (t >= 0) begin
        dma_valid = 1'b1;
        dma_junk = 1'b1;
        dma_tag = t;
        dma_last = $urandom_range(1);
        dma_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        junk_beats++;
      end else if (dma_active && $urandom_range(99) >= dma_gap_percent) begin
        dma_valid = 1'b1;
        dma_tag = dma_request.tag;
        dma_last = dma_index == dma_last_index;
        dma_data = stream_beat(dma_request, dma_index);
      end
    end
    dma_fire = dma_valid && dma_ready === 1'b1;
    if (dma_fire) begin
      dma_model_beat();
    end
  endfunction

  function automatic bit dma_idle();
    return !dma_active && dma_queue.size() == 0 && !dma_valid;
  endfunction

  // windows with both slots iterating

  bit      both_iterating = 1'b0;
  longint  window_begin_cycle = 0;
  realtime window_begin_ns = 0.0;
  longint  window_start [$];
  longint  window_end [$];
  realtime window_start_ns [$];
  realtime window_end_ns [$];

  function automatic void set_slot_phase(int slot, int phase);
    bit both;
    slot_phase[slot] = phase;
    both = slot_phase[0] == SLOT_ITERATING && slot_phase[1] == SLOT_ITERATING;
    if (both && !both_iterating) begin
      window_begin_cycle = core_cycle;
      window_begin_ns = $realtime;
    end
    if (!both && both_iterating) begin
      window_start.push_back(window_begin_cycle);
      window_end.push_back(core_cycle);
      window_start_ns.push_back(window_begin_ns);
      window_end_ns.push_back($realtime);
    end
    both_iterating = both;
  endfunction

  // result sink and scoreboard

  int           res_ready_percent = 100;
  bit           res_hold = 1'b0;
  bit           res_fire = 1'b0;
  bit           res_last_valid = 1'b0;
  logic [127:0] res_last_data = '0;

  function automatic logic [127:0] lost_load_record(int f);
    logic [127:0] record;
    logic [127:0] descriptor;
    descriptor = descriptors[f];
    record = '0;
    record[1:0] = KIND_LOST;
    record[5:3] = descriptor[82:80];
    record[7:6] = REASON_LOAD;
    record[31:16] = f;
    record[63:32] = descriptor[31:0];
    record[95:64] = descriptor[63:32];
    record[119:104] = 16'd16384;
    return record;
  endfunction

  function automatic void compare(logic [127:0] record, logic [127:0] reference, logic [127:0] mask, string what);
    if ((record & mask) !== (reference & mask)) begin
      fail($sformatf("%s\n  got      %h %s\n  expected %h %s", what, record, describe_record(record),
                     reference, describe_record(reference)));
    end
  endfunction

  function automatic void issue_request(logic [127:0] record, int f);
    request_t request;
    int latency;
    longint upcoming;
    upcoming = core_cycle + 1;
    request.tag = record[11:8];
    request.feature = f;
    request.level = record[5:3];
    request.ox = record[47:32];
    request.oy = record[63:48];
    request.fault = FAULT_NONE;
    request.fault_beat = 0;
    if (feature_mode[f] == MODE_LOAD_FAULT && feature_requests[f] == 0) begin
      request.fault = feature_fault[f];
      request.fault_beat = feature_fault_beat[f];
    end
    latency = $urandom_range(dma_latency_max, dma_latency_min);
    request.ready_cycle = upcoming + latency;
    dma_queue.push_back(request);
    outstanding[request.tag] = 1'b1;
    outstanding_from[request.tag] = upcoming + 1;
    written_beats[request.tag] = 0;
  endfunction

  function automatic void check_record(logic [127:0] record);
    int kind;
    int slot;
    int f;
    int pointer;
    int level;
    logic [127:0] reference;
    string where;
    kind = record[1:0];
    slot = record[2];
    f = record[31:16];
    level = record[5:3];
    records_seen++;
    where = $sformatf("record %0d at cycle %0d (%s)", records_seen, core_cycle + 1, describe_record(record));
    if (kind == 3) begin
      fail({"record kind 3: ", where});
    end
    if (record[15:12] != 0) begin
      fail({"record bits 15:12 are not 0: ", where});
    end
    if (f >= feature_count || feature_state[f] != IN_FLIGHT) begin
      fail({"record of a feature that is not in flight: ", where});
    end
    if (slot_owner[slot] != -1 && slot_owner[slot] != f) begin
      fail($sformatf("slot %0d still holds feature %0d: %s", slot, slot_owner[slot], where));
    end
    if (feature_slot[f] == -1) begin
      feature_slot[f] = slot;
      slot_owner[slot] = f;
    end else if (feature_slot[f] != slot) begin
      fail($sformatf("feature %0d moved from slot %0d: %s", f, feature_slot[f], where));
    end
    if (kind == KIND_REQUEST) begin
      if (record[11:8] !== {slot[0], slot_sequence[slot][2:0]}) begin
        fail($sformatf("tag %h, expected %h: %s", record[11:8], {slot[0], slot_sequence[slot][2:0]}, where));
      end
      if (record[7:6] != 0 || record[127:64] != 0) begin
        fail({"level request with bits 7:6 or 127:64 set: ", where});
      end
      slot_sequence[slot] = (slot_sequence[slot] + 1) % 8;
    end else if (record[11:8] != 0 || record[127:120] != 0) begin
      fail({"final record with bits 11:8 or 127:120 set: ", where});
    end

    pointer = feature_pointer[f];
    if (pointer >= first_record[f] + record_total[f] && feature_mode[f] == MODE_NORMAL) begin
      fail({"more records than the model gives: ", where});
    end
    reference = expected[pointer];
    case (feature_mode[f])
      MODE_LOAD_FAULT: begin
        if (feature_requests[f] == 0) begin
          compare(record, reference, RECORD_MASK, {"record differs from the model: ", where});
        end else begin
          compare(record, lost_load_record(f), RECORD_MASK, {"broken stream did not give a load loss: ", where});
        end
      end
      MODE_LIMIT_AT: begin
        if (feature_requests[f] == 0) begin
          compare(record, reference, RECORD_MASK, {"record differs from the model: ", where});
        end else if (kind != KIND_LOST || record[7:6] != REASON_LIMIT || level != feature_level[f]
                     || record[103:96] != feature_argument[f]) begin
          fail($sformatf("expected a loss by limit after %0d iterations at level %0d: %s",
                         feature_argument[f], feature_level[f], where));
        end
      end
      MODE_SATURATE: begin
        if (kind == KIND_REQUEST) begin
          if (feature_requests[f] != 0 || level != 0 || record[47:32] != 25 || record[63:48] != 25) begin
            fail({"the steep feature should make one request for origin 25, 25 at level 0: ", where});
          end
        end else if (kind != KIND_LOST || record[7:6] != REASON_WINDOW || level != 0 || record[103:96] != 1) begin
          fail({"a step beyond the increment range saturates and leaves the patch after one iteration: ", where});
        end
      end
      MODE_CONVERGE: begin
        if (feature_requests[f] == 0) begin
          compare(record, reference, RECORD_MASK, {"record differs from the model: ", where});
        end else if (kind == KIND_REQUEST) begin
          if (level != feature_level[f] - 1) begin
            fail({"with the raised threshold the next level request should follow: ", where});
          end
        end else if (kind == KIND_TRACKED) begin
          if (level != 0 || (feature_requests[f] > 1 && record[103:96] != 1)) begin
            fail({"with the raised threshold every level converges in one iteration: ", where});
          end
        end else if (record[7:6] == REASON_LIMIT || record[7:6] == REASON_LOAD) begin
          fail({"with the raised threshold no feature is lost by limit: ", where});
        end
      end
      default: begin
        compare(record, reference, RECORD_MASK, {"record differs from the model: ", where});
      end
    endcase
    feature_pointer[f] = pointer + 1;

    if (kind == KIND_REQUEST) begin
      issue_request(record, f);
      feature_requests[f]++;
      feature_level[f] = level;
    end else begin
      if (feature_mode[f] == MODE_NORMAL && feature_pointer[f] != first_record[f] + record_total[f]) begin
        fail({"final record before the model's last one: ", where});
      end
      feature_state[f] = DONE;
      feature_final_cycle[f] = core_cycle + 1;
      slot_owner[slot] = -1;
      feature_slot[f] = -1;
      final_records++;
    end
  endfunction

  function automatic void res_step();
    bit presented;
    if (!core_started) begin
      res_ready = 1'b0;
      res_last_valid = 1'b0;
      res_fire = 1'b0;
      return;
    end
    if (res_hold) begin
      res_ready = 1'b0;
    end else begin
      res_ready = $urandom_range(99) < res_ready_percent;
    end
    if (core_open() && core_release_edges >= 2 && res_last_valid && !res_fire) begin
      if (res_valid !== 1'b1 || res_data !== res_last_data) begin
        fail($sformatf("res_valid or res_data changed before the transfer (was %h)", res_last_data));
      end
    end
    presented = res_valid === 1'b1 && (!res_last_valid || res_fire);
    if (presented && core_open()) begin
      set_slot_phase(res_data[2], res_data[1:0] == KIND_REQUEST ? SLOT_LOADING : SLOT_EMPTY);
    end
    res_fire = res_valid === 1'b1 && res_ready;
    if (res_fire) begin
      check_record(res_data);
    end
    res_last_valid = res_valid === 1'b1;
    res_last_data = res_data;
  endfunction

  // a core reset ends every feature in flight once the port has closed

  function automatic void kill_in_flight();
    for (int f = 0; f < MAX_FEATURES; f++) begin
      if (feature_state[f] == IN_FLIGHT) begin
        feature_state[f] = KILLED;
        killed.push_back(f);
      end
    end
    for (int s = 0; s < 2; s++) begin
      slot_owner[s] = -1;
      slot_sequence[s] = 0;
      set_slot_phase(s, SLOT_EMPTY);
    end
    for (int t = 0; t < 16; t++) begin
      outstanding[t] = 1'b0;
    end
    template_stall_until = -1;
    killed_this_reset = 1'b1;
  endfunction

  // BIST runs seen from outside as long stretches of dma_ready low

  bit      bist_run_allowed = 1'b0;
  int      dma_low_cycles = 0;
  longint  dma_low_begin = 0;
  realtime dma_low_begin_ns = 0.0;
  int      bist_episodes = 0;
  bit      bist_episode_active = 1'b0;
  longint  bist_episode_start = 0;
  int      bist_episode_length = 0;
  realtime bist_episode_end_ns = 0.0;

  function automatic void episode_step();
    if (core_open() && dma_ready === 1'b0) begin
      if (dma_low_cycles == 0) begin
        dma_low_begin = core_cycle + 1;
        dma_low_begin_ns = $realtime;
      end
      dma_low_cycles++;
      if (dma_low_cycles == 9) begin
        bist_episode_active = 1'b1;
        bist_episode_start = dma_low_begin;
        bist_episodes++;
      end
    end else begin
      if (bist_episode_active) begin
        bist_episode_active = 1'b0;
        bist_episode_length = dma_low_cycles;
        bist_episode_end_ns = $realtime;
        // descriptors may flow again from the edge on which the run ends
        desc_must_be_low = 1'b0;
        if (core_rst_n && dma_low_cycles < BIST_CYCLES) begin
          fail($sformatf("a BIST run held dma_ready low for only %0d cycles", dma_low_cycles));
        end
      end
      dma_low_cycles = 0;
    end
  endfunction

  function automatic void port_checks();
    longint upcoming;
    upcoming = core_cycle + 1;
    if (!core_started) begin
      return;
    end
    if ($isunknown(desc_ready) || $isunknown(dma_ready) || $isunknown(res_valid)) begin
      fail($sformatf("unknown on desc_ready %b, dma_ready %b or res_valid %b", desc_ready, dma_ready, res_valid));
    end
    if (res_valid && $isunknown(res_data)) begin
      fail($sformatf("res_data unknown while res_valid is high: %h", res_data));
    end
    if (core_closed() && (desc_ready || dma_ready || res_valid)) begin
      fail($sformatf("desc_ready %b, dma_ready %b, res_valid %b in core reset edge %0d",
                     desc_ready, dma_ready, res_valid, core_reset_edges + 1));
    end
    if (!core_open()) begin
      return;
    end
    if (quarantine_expected) begin
      if (desc_ready) begin
        fail("desc_ready is high in quarantine");
      end
      if (res_valid) begin
        fail("res_valid is high in quarantine");
      end
    end
    if (desc_must_be_low && desc_ready) begin
      fail("desc_ready is high while a BIST run is requested or running");
    end
    if (!bist_run_allowed) begin
      if (upcoming > template_stall_until - 7 && upcoming <= template_stall_until) begin
        if (dma_ready) begin
          fail($sformatf("dma_ready is high %0d cycles after a written template beat",
                         upcoming - (template_stall_until - 7)));
        end
      end else if (!dma_ready) begin
        fail(template_stall_until == upcoming - 1 ? "dma_ready is low for more than 7 cycles after a template beat"
                                                  : "dma_ready is low with no template beat and no BIST run");
      end
    end
  endfunction

  // every core-side step runs here in a fixed order, half a cycle before the edge that acts on it
  always @(negedge core_clk) begin
    if (!core_rst_n && core_reset_edges >= 4 && !killed_this_reset) begin
      kill_in_flight();
    end
    desc_step();
    dma_step();
    res_step();
    episode_step();
    port_checks();
  end

  // resets

  function automatic realtime margin_to_edges(realtime last_edge, real period);
    realtime since;
    since = $realtime - last_edge;
    if (since < 0.02 || period - since < 0.02) begin
      return 0.06;
    end
    return 0.0;
  endfunction

  task automatic assert_core_reset();
    #(margin_to_edges(core_edge_time, core_period));
    core_rst_n = 1'b0;
    core_resets++;
    core_reset_assert_ns = $realtime;
    quarantine_expected = 1'b1;
    killed_this_reset = 1'b0;
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_reset_release_ns = $realtime;
  endtask

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    assert_core_reset();
    repeat (cycles) begin
      @(negedge core_clk);
    end
    release_core_reset();
  endtask

  task automatic reg_reset(input int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (cycles) begin
      @(negedge reg_clk);
    end
    reg_rst_n = 1'b1;
  endtask

  task automatic tap_reset(input int cycles);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (cycles) begin
      @(negedge tck);
    end
    trst_n = 1'b1;
  endtask

  task automatic write_settings();
    regs.write(ADDR_THRESH, settings[0]);
    regs.write(ADDR_ITER_LIMIT, settings[1]);
  endtask

  // stale streams drain in quarantine before the restart
  task automatic restart_core();
    int f;
    wait (core_rst_n);
    wait_cycles(8);
    while (!dma_idle()) begin
      @(negedge core_clk);
    end
    write_settings();
    quarantine_expected = 1'b0;
    regs.write(ADDR_CTRL, 32'h1);
    while (killed.size() > 0) begin
      f = killed.pop_back();
      feature_state[f] = QUEUED;
      feature_mode[f] = MODE_NORMAL;
      feature_requests[f] = 0;
      desc_queue.push_front(f);
    end
  endtask

  task automatic power_up(input bit minimum);
    quarantine_expected = 1'b1;
    fork
      begin
        repeat (minimum ? 8 : 16) begin
          @(negedge core_clk);
        end
        release_core_reset();
      end
      begin
        repeat (minimum ? 8 : 10) begin
          @(negedge reg_clk);
        end
        reg_rst_n = 1'b1;
      end
      begin
        repeat (minimum ? 2 : 3) begin
          @(negedge tck);
        end
        trst_n = 1'b1;
      end
    join
    tap.after_reset();
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
    end
  endtask

  function automatic int pending_features();
    int pending;
    pending = 0;
    for (int f = 0; f < MAX_FEATURES; f++) begin
      if (feature_state[f] == QUEUED || feature_state[f] == PRESENTED || feature_state[f] == IN_FLIGHT
          || feature_state[f] == KILLED) begin
        pending++;
      end
    end
    return pending;
  endfunction

  task automatic wait_features(input longint limit, input string what);
    longint start;
    start = core_cycle;
    while (pending_features() > 0 || !dma_idle()) begin
      @(negedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: %0d features still pending after %0d cycles (%0d records seen)",
                       what, pending_features(), limit, records_seen));
      end
    end
  endtask

  task automatic run_case(input string name, input int first, input int count, input longint limit);
    load_case(name);
    write_settings();
    for (int f = first; f < first + count && f < feature_count; f++) begin
      queue_feature(f);
    end
    wait_features(limit, name);
  endtask

  // register helpers

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    regs.read(address, value);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    regs.expect_read(address, value, what);
  endtask

  // background ITER_COUNT polls

  bit          polling = 1'b0;
  bit          poll_running = 1'b0;
  longint      poll_cycle [$];
  logic [31:0] poll_value [$];
  logic [31:0] status_seen = '0;
  bit          both_busy_seen = 1'b0;

  task automatic poll_loop();
    logic [31:0] value;
    bit acked;
    int count;
    poll_running = 1'b1;
    count = 0;
    while (polling) begin
      regs.access(1'b0, ADDR_ITER_COUNT, 0, value, acked, 40, 1'b0);
      if (!acked) begin
        continue;
      end
      if (poll_value.size() > 0) begin
        if (value - poll_value[poll_value.size() - 1] > (core_cycle - poll_cycle[poll_cycle.size() - 1]) / 221 + 2) begin
          fail($sformatf("ITER_COUNT rose from %0d to %0d in %0d cycles", poll_value[poll_value.size() - 1],
                         value, core_cycle - poll_cycle[poll_cycle.size() - 1]));
        end
      end
      poll_cycle.push_back(core_cycle);
      poll_value.push_back(value);
      count++;
      if (count % 8 == 0) begin
        regs.access(1'b0, ADDR_STATUS, 0, value, acked, 40, 1'b0);
        if (!acked) begin
          continue;
        end
        status_seen = status_seen | value;
        if (value[STATUS_SLOT0] && value[STATUS_SLOT1]) begin
          both_busy_seen = 1'b1;
        end
      end
    end
    poll_running = 1'b0;
  endtask

  task automatic start_polling();
    polling = 1'b1;
    fork
      poll_loop();
    join_none
  endtask

  task automatic stop_polling();
    polling = 1'b0;
    wait (!poll_running);
  endtask

  // cycles per iteration inside the windows, timed from the polls that first show a new count
  task automatic measure_windows(input int first_window, input longint settle, output longint cycles,
                                 output longint iterations, output int used);
    int first_change;
    int last_change;
    cycles = 0;
    iterations = 0;
    used = 0;
    for (int w = first_window; w < window_start.size(); w++) begin
      first_change = -1;
      last_change = -1;
      for (int p = 1; p < poll_cycle.size(); p++) begin
        if (poll_cycle[p - 1] >= window_start[w] + settle && poll_cycle[p] <= window_end[w]
            && poll_value[p] != poll_value[p - 1]) begin
          if (first_change < 0) begin
            first_change = p;
          end
          last_change = p;
        end
      end
      if (first_change >= 0 && last_change > first_change) begin
        cycles += (poll_cycle[last_change - 1] + poll_cycle[last_change]
                   - poll_cycle[first_change - 1] - poll_cycle[first_change]) / 2;
        iterations += poll_value[last_change] - poll_value[first_change];
        used++;
      end
    end
  endtask

  // TAP and BIST helpers

  realtime capture_time = 0.0;

  task automatic bist_control(input bit start, input bit background);
    logic [127:0] out;
    tap.load_instruction(IR_BIST_CTRL);
    tap.shift_dr(2, {126'b0, background, start}, out);
  endtask

  task automatic bist_status(output logic [127:0] status);
    tap.load_instruction(IR_BIST_STATUS);
    tap.shift_dr(BIST_STATUS_BITS, '0, status);
    capture_time = $realtime;
  endtask

  function automatic string describe_status(logic [127:0] status);
    string text;
    text = $sformatf("done %b pass %b", status[0], status[10:1]);
    for (int i = 0; i < MACROS; i++) begin
      if (status[11 + 8 * i +: 8] != 0) begin
        text = {text, $sformatf(" macro %0d fails at %h", i, status[11 + 8 * i +: 8])};
      end
    end
    return text;
  endfunction

  task automatic check_status(input logic [127:0] status, input int fail_macro, input int fail_address,
                              input string what);
    for (int i = 0; i < MACROS; i++) begin
      if (status[1 + i] !== (i != fail_macro)) begin
        fail($sformatf("%s: pass bit of macro %0d is %b (%s)", what, i, status[1 + i], describe_status(status)));
      end
      if (status[11 + 8 * i +: 8] !== (i == fail_macro ? fail_address[7:0] : 8'h00)) begin
        fail($sformatf("%s: first failing address of macro %0d is %h (%s)", what, i, status[11 + 8 * i +: 8],
                       describe_status(status)));
      end
    end
  endtask

  // a run started with start low first, so that the update gives a rising edge
  bit    bist_call = 1'b0;
  bit    bist_called_done = 1'b0;
  bit    bist_background = 1'b0;
  int    bist_fail_macro = -1;
  int    bist_fail_address = 0;
  bit    bist_leave_start = 1'b0;
  bit    bist_poll_during = 1'b0;
  string bist_what = "";
  bit    status_seen_running = 1'b0;

  initial begin
    logic [127:0] status;
    int episodes;
    longint start_cycle;
    forever begin
      wait (bist_call);
      bist_run_allowed = 1'b1;
      bist_control(1'b0, bist_background);
      bist_status(status);
      if (status[0] !== 1'b0) begin
        fail($sformatf("%s: done is %b after BIST_CTRL was written", bist_what, status[0]));
      end
      episodes = bist_episodes;
      bist_control(1'b1, bist_background);
      start_cycle = core_cycle;
      wait_cycles(12);
      desc_must_be_low = 1'b1;

      // a status scan takes about 1,700 core cycles, so most runs are polled once dma_ready returns
      while (!bist_poll_during && !(bist_episodes > episodes && !bist_episode_active)) begin
        @(negedge core_clk);
        if (bist_episode_active && !status_seen_running) begin
          read_register(ADDR_STATUS, status[127:96]);
          if (status[127:96] !== 32'b100000) begin
            fail($sformatf("%s: STATUS %h during a BIST run", bist_what, status[127:96]));
          end
          status_seen_running = 1'b1;
        end
        if (core_cycle - start_cycle > 10 * BIST_CYCLES) begin
          fail($sformatf("%s: no BIST run seen at dma_ready within %0d cycles", bist_what, core_cycle - start_cycle));
        end
      end
      status_seen_running = 1'b0;
      tap.load_instruction(IR_BIST_STATUS);
      forever begin
        tap.shift_dr(BIST_STATUS_BITS, '0, status);
        capture_time = $realtime;
        if (status[0] === 1'b1) begin
          break;
        end
        if (status[0] !== 1'b0) begin
          fail($sformatf("%s: done is %b", bist_what, status[0]));
        end
        if (core_cycle - start_cycle > 40 * BIST_CYCLES) begin
          fail($sformatf("%s: BIST has not finished after %0d cycles", bist_what, core_cycle - start_cycle));
        end
      end
      if (bist_episodes != episodes + 1 || bist_episode_active) begin
        fail($sformatf("%s: done shown, but %0d runs were seen at dma_ready since the start (one expected)",
                       bist_what, bist_episodes - episodes));
      end
      if (core_cycle - start_cycle < BIST_CYCLES) begin
        fail($sformatf("%s: done after %0d cycles", bist_what, core_cycle - start_cycle));
      end
      check_status(status, bist_fail_macro, bist_fail_address, bist_what);

      // a run that has ended is no longer requested, even with start still 1
      read_register(ADDR_STATUS, status[127:96]);
      if (status[96 + STATUS_BIST] !== 1'b0) begin
        fail($sformatf("%s: STATUS %h after the run", bist_what, status[127:96]));
      end
      note($sformatf("%s: %s after %0d core cycles, dma_ready low for %0d", bist_what, describe_status(status),
                     core_cycle - start_cycle, bist_episode_length));
      if (!bist_leave_start) begin
        bist_control(1'b0, bist_background);
        desc_must_be_low = 1'b0;
      end
      bist_run_allowed = 1'b0;
      bist_called_done = 1'b1;
      wait (!bist_call);
      bist_called_done = 1'b0;
    end
  end

  task automatic run_bist(input bit background, input int fail_macro, input int fail_address,
                          input bit leave_start, input string what, input bit poll_during = 1'b0);
    bist_poll_during = poll_during;
    bist_background = background;
    bist_fail_macro = fail_macro;
    bist_fail_address = fail_address;
    bist_leave_start = leave_start;
    bist_what = what;
    bist_call = 1'b1;
    wait (bist_called_done);
    bist_call = 1'b0;
    wait (!bist_called_done);
  endtask

  task automatic set_fault(input string target, input int address, input int bit_index, input bit value);
    ram_fault_pkg::target = target;
    ram_fault_pkg::address = address;
    ram_fault_pkg::bit_index = bit_index;
    ram_fault_pkg::stuck_value = value;
    ram_fault_pkg::enable = 1'b1;
  endtask

  task automatic clear_fault();
    ram_fault_pkg::enable = 1'b0;
  endtask

  function automatic string macro_name(int macro);
    if (macro < 8) begin
      return $sformatf("u_patch_l%0d_b%0d", macro / 4, macro % 4);
    end
    return $sformatf("u_template_s%0d", macro - 8);
  endfunction

  // Element 1 reads the background word and element 2 its inverse, so a bit stuck at its background value
  // first fails in element 2. Both read the faulty word, so its address is the first failing one either way.
  function automatic int first_failing_element(int bit_index, bit stuck, bit background);
    bit background_bit;
    background_bit = background && bit_index % 2 == 0;
    return stuck == background_bit ? 2 : 1;
  endfunction

  // end of run

  task automatic finish_run();
    wait_features(200000, "end of run");
    wait_cycles(64);
    if (res_valid) begin
      fail($sformatf("a record is waiting after the last expected one: %s", describe_record(res_data)));
    end
    for (int f = 0; f < feature_count; f++) begin
      if (feature_state[f] != IDLE && feature_state[f] != DONE) begin
        fail($sformatf("feature %0d never finished", f));
      end
    end
    note($sformatf("%0d records checked, %0d features accepted, %0d streams, %0d junk beats, %0d core resets",
                   records_seen, features_accepted, streams_started, junk_beats, core_resets));
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // bounded waits

  task automatic wait_for_both_slots(input longint limit, input string what);
    longint start;
    start = core_cycle;
    while (!(slot_phase[0] == SLOT_ITERATING && slot_phase[1] == SLOT_ITERATING)) begin
      @(negedge core_clk);
      if (core_cycle - start > limit) begin
        fail({"no cycle with both slots iterating: ", what});
      end
    end
  endtask

  task automatic wait_iterations(input logic [31:0] base, input int count, output logic [31:0] value);
    longint start;
    start = core_cycle;
    forever begin
      read_register(ADDR_ITER_COUNT, value);
      if (value - base >= count && both_iterating) begin
        break;
      end
      if (core_cycle - start > 40000) begin
        fail($sformatf("ITER_COUNT stays at %0d", value));
      end
    end
  endtask

  task automatic queue_broken(input int f, input int fault, input int beat);
    feature_fault[f] = fault;
    feature_fault_beat[f] = beat;
    queue_feature(f, MODE_LOAD_FAULT);
  endtask

  function automatic int lower_iteration_bound();
    int total;
    total = 0;
    for (int i = 0; i < record_count; i++) begin
      if (expected[i][1:0] == KIND_REQUEST) begin
        total++;
      end else begin
        total += expected[i][103:96];
        total--;
      end
    end
    return total;
  endfunction

  // sustained workload

  task automatic test_workload();
    logic [31:0] value;
    logic [31:0] stall;
    logic [31:0] solve_value;
    longint cycles;
    longint iterations;
    int used;
    int sustained;
    int longest;
    realtime power_start;
    realtime power_end;
    watchdog_ns = 150000.0;
    power_up(1'b0);
    load_case("workload");
    expect_register(ADDR_ITER_COUNT, 0, "ITER_COUNT after reset");
    restart_core();
    start_polling();
    for (int f = 0; f < feature_count; f++) begin
      queue_feature(f);
    end
    wait_features(300000, "workload");
    stop_polling();
    read_register(ADDR_ITER_COUNT, value);
    if (value < lower_iteration_bound()) begin
      fail($sformatf("ITER_COUNT is %0d after the workload, which needs at least %0d", value, lower_iteration_bound()));
    end
    if (!both_busy_seen || !status_seen[STATUS_LOAD]) begin
      fail($sformatf("STATUS never showed both slots busy (%b) or a load (%b)", both_busy_seen, status_seen[STATUS_LOAD]));
    end

    // two features that never converge keep both slots sampling
    sustained = window_start.size();
    poll_cycle.delete();
    poll_value.delete();
    load_case("limit");
    write_settings();
    start_polling();
    queue_feature(0);
    queue_feature(1);
    wait_features(100000, "sustained phase");
    stop_polling();
    measure_windows(sustained, 1000, cycles, iterations, used);
    if (used == 0 || iterations < 8) begin
      fail($sformatf("no sustained window with both slots iterating (%0d windows, %0d iterations)", used, iterations));
    end
    value = (cycles + iterations / 2) / iterations;
    if (value < 221) begin
      fail($sformatf("%0d cycles per iteration is below the 221 sampling cycles of one window", value));
    end
    longest = sustained;
    for (int w = sustained; w < window_start.size(); w++) begin
      if (window_end[w] - window_start[w] > window_end[longest] - window_start[longest]) begin
        longest = w;
      end
    end
    power_start = window_start_ns[longest] + 1000.0 * core_period;
    power_end = power_start + 3000.0;
    if (power_end > window_end_ns[longest] - 100.0) begin
      power_end = window_end_ns[longest] - 100.0;
    end
    if (power_end - power_start < 1000.0) begin
      fail($sformatf("the sustained window is only %0.0f ns long", window_end_ns[longest] - window_start_ns[longest]));
    end
    read_register(ADDR_STALL_MAX, stall);
    read_register(ADDR_SOLVE_CYCLES, solve_value);
    if (stall[15:0] < 128 || stall[31:16] != 0) begin
      fail($sformatf("STALL_MAX is %0d, but a load during sampling stalls it for 128 patch beats", stall));
    end
    if (solve_value[15:0] == 0 || solve_value[31:16] != 0) begin
      fail($sformatf("SOLVE_CYCLES is %h after the workload", solve_value));
    end
    $display("FIGURE iteration_cycles %0d", value);
    $display("FIGURE load_stall_cycles %0d", stall);
    $display("FIGURE solve_cycles %0d", solve_value);
    $display("FIGURE power_window_start_ns %0d", longint'(power_start));
    $display("FIGURE power_window_end_ns %0d", longint'(power_end));
  endtask

  // window, limit and pivot exits

  task automatic test_exits();
    watchdog_ns = 150000.0;
    power_up(1'b0);
    load_case("edges");
    restart_core();
    desc_gap_percent = 30;
    dma_gap_percent = 10;
    dma_latency_max = 30;
    res_ready_percent = 70;
    run_case("edges", 0, MAX_FEATURES, 100000);
    run_case("limit", 0, MAX_FEATURES, 100000);
    run_case("singular", 0, MAX_FEATURES, 100000);

    // a translation step beyond the increment range
    regs.write(ADDR_THRESH, THRESH_RESET);
    regs.write(ADDR_ITER_LIMIT, ITER_LIMIT_RESET);
    descriptors[0] = {45'b0, 3'd0, 16'd0, 32'h0028_0000, 32'h0028_0000};
    queue_feature(0, MODE_SATURATE);
    wait_features(20000, "saturated increment");
  endtask

  // DMA faults and back-pressure

  task automatic wait_stream_beat(input int beat, input longint limit, input string what);
    longint start;
    start = core_cycle;
    while (!(dma_active && dma_index >= beat && !quarantine_expected)) begin
      @(negedge core_clk);
      if (core_cycle - start > limit) begin
        fail({"no stream reached the planned beat: ", what});
      end
    end
  endtask

  task automatic test_dma();
    watchdog_ns = 150000.0;
    power_up(1'b0);
    load_case("workload");
    restart_core();
    dma_junk_percent = 4;
    dma_gap_percent = 10;
    dma_latency_max = 40;

    // streams that end early or run long
    queue_broken(0, FAULT_EARLY, 60);
    queue_broken(1, FAULT_EARLY, 5);
    queue_broken(2, FAULT_LONG, 3);
    wait_features(40000, "broken streams");
    for (int f = 0; f < 3; f++) begin
      queue_feature(f);
    end
    wait_features(60000, "whole streams after broken ones");

    // result back-pressure
    res_ready_percent = 40;
    for (int f = 3; f < 7; f++) begin
      queue_feature(f);
    end
    wait_features(80000, "random back-pressure");
    res_ready_percent = 100;
    queue_feature(7);
    queue_feature(8);
    wait_stream_beat(100, 20000, "hold");
    res_hold = 1'b1;
    wait_cycles(3000);
    res_hold = 1'b0;
    wait_features(60000, "long back-pressure");

    // stale stream across a core reset
    queue_feature(9);
    queue_feature(10);
    wait_stream_beat(40, 20000, "stale stream");
    core_reset(8);
    restart_core();
    wait_features(60000, "after a stale stream");

    // core reset while a template beat waits
    queue_feature(11);
    queue_feature(12);
    wait_stream_beat(3, 20000, "template");
    while (!(dma_valid && dma_ready === 1'b0 && template_stall_until > core_cycle)) begin
      @(negedge core_clk);
    end
    core_reset(8);
    restart_core();
    wait_features(60000, "after a reset in the template");
  endtask

  // core reset alone

  task automatic sweep_core_reset(input bit write, input int steps);
    logic [31:0] value;
    logic [31:0] back;
    logic [31:0] written;
    logic [11:0] address;
    bit acked;
    realtime ack_ns;
    realtime grace;
    // an access that reached the core before its logic reset may still be acknowledged afterwards
    grace = 5.0 * reg_period + 5.0 * core_period;
    address = write ? ADDR_THRESH : ADDR_ITER_LIMIT;
    for (int k = 0; k < steps; k++) begin
      written = 32'h100 + k;
      if (!write) begin
        regs.write(ADDR_ITER_LIMIT, 32'h5a);
      end
      fork
        begin
          regs.access(write, address, written, value, acked, 400, 1'b0);
          ack_ns = $realtime;
        end
        begin
          wait (reg_req === 1'b1);
          #(k * 1.0 + 0.37);
          assert_core_reset();
          repeat (8) begin
            @(negedge core_clk);
          end
          release_core_reset();
        end
      join
      if (!acked) begin
        fail($sformatf("access with a core reset %0d ns in was not acknowledged", k));
      end
      if (ack_ns > core_reset_assert_ns + grace && ack_ns < core_reset_release_ns) begin
        fail($sformatf("access acknowledged while the core was in reset (reset %0d ns in)", k));
      end
      if (ack_ns > core_reset_release_ns + 16.0 * reg_period + 2.0 * reg_period) begin
        fail($sformatf("access acknowledged %0.1f ns after the core reset ended", ack_ns - core_reset_release_ns));
      end
      read_register(address, back);
      if (write) begin
        if (back != written && (back != THRESH_RESET || ack_ns > core_reset_assert_ns + grace)) begin
          fail($sformatf("THRESH reads %h after a write of %h with a core reset %0d ns in (reset at %0.1f, released at %0.1f, acknowledged at %0.1f ns)",
                         back, written, k, core_reset_assert_ns, core_reset_release_ns, ack_ns));
        end
      end else begin
        if (value != ITER_LIMIT_RESET && (value != 32'h5a || ack_ns > core_reset_assert_ns + grace)) begin
          fail($sformatf("ITER_LIMIT read gave %h with a core reset %0d ns in", value, k));
        end
      end
    end
  endtask

  // a core reset alone, with a write of THRESH or ITER_LIMIT still held on the register side
  task automatic core_reset_clears(input bit thresh_last, input int cycles, input string what);
    logic [31:0] value;
    if (thresh_last) begin
      regs.write(ADDR_ITER_LIMIT, 32'h21);
      regs.write(ADDR_THRESH, 32'h00_c0de);
    end else begin
      regs.write(ADDR_THRESH, 32'h00_c0de);
      regs.write(ADDR_ITER_LIMIT, 32'h21);
    end
    fork
      core_reset(cycles);
      begin
        wait (!core_rst_n);
        if (cycles >= 32) begin
          wait_cycles(cycles - 12);
          read_register(ADDR_STATUS, value);
          if (value[STATUS_CORE_RESET] !== 1'b1) begin
            fail($sformatf("STATUS %h during %s", value, what));
          end
        end
      end
    join
    wait_cycles(40);
    expect_register(ADDR_ITER_LIMIT, ITER_LIMIT_RESET, {"ITER_LIMIT after ", what});
    expect_register(ADDR_THRESH, THRESH_RESET, {"THRESH after ", what});
    expect_register(ADDR_ITER_COUNT, 0, {"ITER_COUNT after ", what});
    expect_register(ADDR_SOLVE_CYCLES, 0, {"SOLVE_CYCLES after ", what});
    expect_register(ADDR_STALL_MAX, 0, {"STALL_MAX after ", what});
    read_register(ADDR_STATUS, value);
    if (value !== 32'b000010) begin
      fail($sformatf("STATUS %h after %s, expected quarantine alone", value, what));
    end
  endtask

  // one feature alone takes slot 0, and its loads find no sample to stall
  task automatic lone_feature(input int f);
    logic [31:0] value;
    logic [31:0] seen;
    int bound;
    longint start;
    seen = '0;
    start = core_cycle;
    queue_feature(f);
    while (pending_features() > 0 || !dma_idle()) begin
      read_register(ADDR_STATUS, value);
      seen = seen | value;
      if (value[31:6] != 0 || value[STATUS_CORE_RESET] || value[STATUS_QUARANTINE] || value[STATUS_SLOT1]
          || value[STATUS_BIST]) begin
        fail($sformatf("STATUS %h while feature %0d is tracked alone", value, f));
      end
      if (core_cycle - start > 40000) begin
        fail($sformatf("feature %0d alone did not finish", f));
      end
    end
    if (!seen[STATUS_SLOT0] || !seen[STATUS_LOAD]) begin
      fail($sformatf("STATUS never showed slot 0 busy or a load for a lone feature (bits seen %b)", seen[5:0]));
    end
    repeat (4) begin
      @(negedge reg_clk);
    end
    expect_register(ADDR_STATUS, 0, "STATUS once the lone feature is done");
    expect_register(ADDR_STALL_MAX, 0, "STALL_MAX after loads with the sampler idle");

    // done follows snap_take by 223 cycles, and the parameters are in the slot one cycle later
    expect_register(ADDR_SOLVE_CYCLES, 224, "SOLVE_CYCLES after a lone feature");
    bound = 0;
    for (int i = first_record[f]; i < first_record[f] + record_total[f]; i++) begin
      bound += expected[i][1:0] == KIND_REQUEST ? 1 : expected[i][103:96] - 1;
    end
    read_register(ADDR_ITER_COUNT, value);
    if (value < bound || value == 0) begin
      fail($sformatf("ITER_COUNT is %0d after a lone feature that needs at least %0d iterations", value, bound));
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] stall;
    longint start;
    watchdog_ns = 150000.0;
    power_up(1'b0);
    load_case("workload");

    // reset values, read in the first cycle after
    restart_core();
    regs.write(ADDR_THRESH, 32'h00abcd);
    regs.write(ADDR_ITER_LIMIT, 32'h33);
    fork
      core_reset(8);
      begin
        wait (!core_rst_n);
        wait (core_rst_n);
        expect_register(ADDR_THRESH, THRESH_RESET, "THRESH read in the first cycle after a core reset");
        expect_register(ADDR_ITER_LIMIT, ITER_LIMIT_RESET, "ITER_LIMIT after a core reset");
      end
    join

    // descriptor and junk beats in quarantine
    dma_junk_percent = 20;
    for (int f = 0; f < 8; f++) begin
      queue_feature(f);
    end
    wait_cycles(300);
    dma_junk_percent = 2;
    dma_gap_percent = 5;
    res_ready_percent = 80;
    restart_core();

    // mid-traffic at the minimum length
    wait_stream_beat(30, 20000, "mid-traffic");
    core_reset(8);
    restart_core();

    // in a descriptor handshake
    start = core_cycle;
    while (!(desc_valid && desc_ready === 1'b0 && core_open() && !quarantine_expected && slot_owner[0] >= 0
             && slot_owner[1] >= 0)) begin
      @(negedge core_clk);
      if (core_cycle - start > 40000) begin
        fail("no descriptor waited for a slot");
      end
    end
    core_reset(8);
    restart_core();

    // in a DMA handshake
    start = core_cycle;
    while (!(dma_valid && dma_ready === 1'b0 && template_stall_until > core_cycle && !quarantine_expected)) begin
      @(negedge core_clk);
      if (core_cycle - start > 40000) begin
        fail("no beat waited on a template write");
      end
    end
    core_reset(8);
    restart_core();

    // in a result handshake
    res_hold = 1'b1;
    start = core_cycle;
    while (!(res_valid === 1'b1 && res_last_valid && core_open())) begin
      @(negedge core_clk);
      if (core_cycle - start > 40000) begin
        fail("no record waited at the result port");
      end
    end
    wait_cycles(3);
    fork
      core_reset(8);
      begin
        wait_cycles(2);
        res_hold = 1'b0;
      end
    join
    restart_core();
    wait_features(200000, "after core resets");

    // core registers and counters after a core reset alone
    read_register(ADDR_ITER_COUNT, value);
    if (value == 0) begin
      fail("ITER_COUNT is 0 after tracking");
    end
    expect_register(ADDR_SOLVE_CYCLES, 224, "SOLVE_CYCLES after tracking");
    read_register(ADDR_STALL_MAX, stall);
    note($sformatf("before a core reset: ITER_COUNT %0d, STALL_MAX %0d", value, stall));
    core_reset_clears(1'b0, 16, "a core reset of 16 cycles with ITER_LIMIT written last");
    restart_core();
    lone_feature(10);
    core_reset_clears(1'b1, 64, "a core reset of 64 cycles with THRESH written last");

    // core reset swept over a core register access
    core_reset(8);
    sweep_core_reset(1'b1, 36);
    sweep_core_reset(1'b0, 36);
    restart_core();
    for (int f = 8; f < 10; f++) begin
      queue_feature(f);
    end
    wait_features(60000, "after the sweep");
  endtask

  // register reset alone

  task automatic assert_reg_reset_after(input realtime delay);
    #(delay);
    #(margin_to_edges(reg_edge_time, reg_period));
    reg_rst_n = 1'b0;
    repeat (8) begin
      @(negedge reg_clk);
    end
    reg_rst_n = 1'b1;
  endtask

  task automatic test_reset_reg();
    logic [31:0] value;
    logic [31:0] previous;
    logic [11:0] address;
    logic [31:0] data;
    bit write;
    bit acked;
    watchdog_ns = 150000.0;
    power_up(1'b0);
    load_case("workload");
    restart_core();
    dma_gap_percent = 5;
    for (int f = 0; f < 6; f++) begin
      queue_feature(f);
    end

    // mid-traffic at the minimum length
    start_polling();
    wait_cycles(3000);
    reg_reset(8);
    stop_polling();
    expect_register(ADDR_ID, BLOCK_ID, "ID in the first cycle after a register reset");
    expect_register(ADDR_THRESH, settings[0], "THRESH kept by the core over a register reset");
    expect_register(ADDR_ITER_LIMIT, settings[1], "ITER_LIMIT kept over a register reset");

    // register reset swept over accesses
    for (int k = 0; k < 40; k++) begin
      case (k % 4)
        0: begin
          write = 1'b1;
          address = ADDR_THRESH;
          data = settings[0];
        end
        1: begin
          write = 1'b1;
          address = ADDR_CTRL;
          data = 32'h1;
        end
        2: begin
          write = 1'b0;
          address = ADDR_ITER_COUNT;
          data = 0;
        end
        default: begin
          write = 1'b0;
          address = ADDR_ID;
          data = 0;
        end
      endcase
      fork
        regs.access(write, address, data, value, acked, 40, 1'b0);
        begin
          wait (reg_req === 1'b1);
          assert_reg_reset_after(k * 1.0 + 0.29);
        end
      join
      if (acked && !write && address == ADDR_ID && value != BLOCK_ID) begin
        fail($sformatf("ID read gave %h before a register reset", value));
      end
      expect_register(ADDR_THRESH, settings[0], $sformatf("THRESH after a register reset %0d ns into an access", k));
    end
    wait_features(200000, "tracking across register resets");

    // cut writes with the core idle
    read_register(ADDR_THRESH, previous);
    for (int k = 0; k < 12; k++) begin
      data = 32'h1000 + k;
      fork
        regs.access(1'b1, ADDR_THRESH, data, value, acked, 40, 1'b0);
        begin
          wait (reg_req === 1'b1);
          assert_reg_reset_after(k * 3.3 + 0.29);
        end
      join
      read_register(ADDR_THRESH, value);
      if (value != data && (value != previous || acked)) begin
        fail($sformatf("THRESH reads %h after a write of %h cut by a register reset (before %h)", value, data, previous));
      end
      previous = value;
    end
    write_settings();
    for (int f = 6; f < 8; f++) begin
      queue_feature(f);
    end
  endtask

  // TAP resets and BIST interruptions

  task automatic test_reset_tap();
    logic [127:0] out;
    logic [127:0] status;
    logic [3:0] captured;
    longint start;
    watchdog_ns = 150000.0;
    power_up(1'b0);
    load_case("workload");
    restart_core();
    for (int f = 0; f < 4; f++) begin
      queue_feature(f);
    end
    tap.read_idcode("after power-up");

    // TRST in a data register scan
    fork
      begin
        tap.load_instruction(IR_BIST_STATUS);
        tap.shift_dr(BIST_STATUS_BITS, '0, out);
      end
      begin
        wait (tap.state == tap.SHIFT_DR);
        repeat (30) begin
          @(negedge tck);
        end
        tap_reset(2);
      end
    join
    tap.after_reset();
    tap.read_idcode("after TRST in Shift-DR");

    // TRST in an instruction scan
    fork
      tap.shift_ir(IR_BYPASS, captured);
      begin
        wait (tap.state == tap.SHIFT_IR);
        @(negedge tck);
        @(negedge tck);
        tap_reset(2);
      end
    join
    tap.after_reset();
    tap.read_idcode("after TRST in Shift-IR");

    // Test-Logic-Reset from TMS alone
    tap.load_instruction(IR_BYPASS);
    tap.test_logic_reset();
    tap.read_idcode("after Test-Logic-Reset");
    wait_features(60000, "tracking across TRST");

    // withdrawn start
    for (int f = 4; f < 8; f++) begin
      queue_feature(f);
    end
    start = core_cycle;
    while (!(slot_owner[0] >= 0 && slot_owner[1] >= 0 && feature_requests[slot_owner[0]] == 1
             && feature_requests[slot_owner[1]] == 1)) begin
      @(negedge core_clk);
      if (core_cycle - start > 40000) begin
        fail("both slots never held fresh features");
      end
    end
    bist_control(1'b1, 1'b0);
    wait_cycles(12);
    desc_must_be_low = 1'b1;
    wait_cycles(200);
    desc_must_be_low = 1'b0;
    bist_control(1'b0, 1'b0);
    bist_status(status);
    if (status[0] !== 1'b0) begin
      fail($sformatf("withdrawn start: %s", describe_status(status)));
    end
    wait_features(60000, "after a withdrawn start");

    // core reset during a run
    bist_run_allowed = 1'b1;
    bist_control(1'b0, 1'b0);
    bist_control(1'b1, 1'b0);
    start = core_cycle;
    while (!bist_episode_active) begin
      @(negedge core_clk);
      if (core_cycle - start > 2000) begin
        fail("BIST did not start on an idle core");
      end
    end
    wait_cycles(500);
    @(negedge core_clk);
    assert_core_reset();
    bist_run_allowed = 1'b0;
    wait_cycles(8);
    release_core_reset();
    for (int i = 0; i < 2; i++) begin
      wait_cycles(1000);
      bist_status(status);
      if (status[0] !== 1'b0) begin
        fail($sformatf("done after a core reset during a run: %s", describe_status(status)));
      end
    end
    restart_core();
    run_bist(1'b0, -1, 0, 1'b0, "run after a core reset during a run");
    for (int f = 8; f < 10; f++) begin
      queue_feature(f);
    end
  endtask

  // all three resets

  task automatic all_resets_together();
    #(margin_to_edges(core_edge_time, core_period));
    #(margin_to_edges(reg_edge_time, reg_period));
    assert_core_reset();
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        repeat (8) begin
          @(negedge core_clk);
        end
        release_core_reset();
      end
      begin
        repeat (8) begin
          @(negedge reg_clk);
        end
        reg_rst_n = 1'b1;
      end
      begin
        repeat (2) begin
          @(negedge tck);
        end
        trst_n = 1'b1;
      end
    join
  endtask

  task automatic check_reset_values(input string what);
    logic [31:0] value;
    expect_register(ADDR_ID, BLOCK_ID, {"ID ", what});
    expect_register(ADDR_CTRL, 0, {"CTRL ", what});
    expect_register(ADDR_THRESH, THRESH_RESET, {"THRESH ", what});
    expect_register(ADDR_ITER_LIMIT, ITER_LIMIT_RESET, {"ITER_LIMIT ", what});
    read_register(ADDR_STATUS, value);
    if (value[5:0] !== 6'b000010) begin
      fail($sformatf("STATUS %h %s, expected quarantine alone", value, what));
    end
  endtask

  task automatic test_reset_all();
    logic [31:0] value;
    logic [127:0] out;
    bit acked;
    watchdog_ns = 150000.0;

    // power-up at the minimum lengths
    power_up(1'b1);
    check_reset_values("after power-up");
    expect_register(ADDR_SOLVE_CYCLES, 0, "SOLVE_CYCLES after power-up");
    expect_register(ADDR_ITER_COUNT, 0, "ITER_COUNT after power-up");
    expect_register(ADDR_STALL_MAX, 0, "STALL_MAX after power-up");
    tap.read_idcode("after power-up");
    load_case("workload");
    restart_core();
    dma_gap_percent = 5;
    for (int f = 0; f < 6; f++) begin
      queue_feature(f);
    end
    wait_cycles(4000);

    // all resets in mid-traffic
    fork
      begin
        tap.load_instruction(IR_IDCODE);
        tap.shift_dr(32, '0, out);
      end
      begin
        wait (tap.state == tap.SHIFT_IR);
        fork
          regs.access(1'b0, ADDR_ITER_COUNT, 0, value, acked, 40, 1'b0);
          begin
            wait (reg_req === 1'b1);
            #(6.0);
            all_resets_together();
          end
        join
      end
    join
    fork
      check_reset_values("in the first cycle after all resets");
      begin
        tap.after_reset();
        tap.read_idcode("after all resets");
      end
    join
    restart_core();

    // overlapping core and register resets
    fork
      regs.access(1'b1, ADDR_THRESH, settings[0], value, acked, 400, 1'b0);
      begin
        wait (reg_req === 1'b1);
        #(2.3);
        @(negedge core_clk);
        assert_core_reset();
        wait_cycles(3);
        reg_rst_n = 1'b0;
        wait_cycles(5);
        release_core_reset();
        repeat (8) begin
          @(negedge reg_clk);
        end
        reg_rst_n = 1'b1;
      end
    join
    expect_register(ADDR_THRESH, THRESH_RESET, "THRESH after overlapping resets");
    restart_core();
    wait_features(200000, "after all resets");
  endtask

  // TAP and BIST

  task automatic test_tap_bist();
    logic [127:0] out;
    logic [127:0] status;
    logic [3:0] codes [6];
    logic [7:0] pattern;
    int fault_address;
    int fault_bit;
    bit stuck;
    bit background;
    longint start;
    longint last_final;
    int in_flight [$];
    watchdog_ns = 250000.0;
    power_up(1'b0);
    load_case("workload");
    restart_core();

    // IDCODE
    tap.read_idcode("after TRST");
    tap.load_instruction(IR_IDCODE);
    tap.read_idcode("IDCODE instruction");

    // BYPASS and unused codes
    codes[0] = 4'b1111;
    codes[1] = 4'b0000;
    codes[2] = 4'b0010;
    codes[3] = 4'b0110;
    codes[4] = 4'b1010;
    codes[5] = 4'b0011;
    for (int i = 0; i < 6; i++) begin
      pattern = $urandom;
      tap.load_instruction(codes[i]);
      tap.shift_dr(9, {119'b0, pattern, 1'b1}, out);
      if (out[0] !== 1'b0 || out[8:1] !== {pattern[6:0], 1'b1}) begin
        fail($sformatf("BYPASS with code %b gave %b for %b", codes[i], out[8:0], {pattern, 1'b1}));
      end
    end

    // register lengths
    tap.load_instruction(IR_BIST_STATUS);
    tap.shift_dr(BIST_STATUS_BITS + 8, {120'b0, 8'h9c}, out);
    if (out[BIST_STATUS_BITS - 1:0] !== '0 || out[BIST_STATUS_BITS +: 8] !== 8'h9c) begin
      fail($sformatf("BIST_STATUS after TRST gave %h", out));
    end
    tap.load_instruction(IR_BIST_CTRL);
    tap.shift_dr(10, {118'b0, 2'b00, 8'h5b}, out);
    if (out[9:2] !== 8'h5b) begin
      fail($sformatf("BIST_CTRL is not two bits long: %b", out[9:0]));
    end

    // passing run, then a stuck-at fault in each macro in turn
    run_bist(1'b0, -1, 0, 1'b0, "background 0");
    for (int i = 0; i < MACROS; i++) begin
      fault_address = (53 * i + 7) % 256;
      fault_bit = (13 * i + 6) % (i < 8 ? 64 : 32);
      stuck = i[0];
      background = i[1];
      set_fault(macro_name(i), fault_address, fault_bit, stuck);
      run_bist(background, i, fault_address, 1'b0,
               $sformatf("%s stuck at %0d in bit %0d of word %h, background %0d, first failing read in element %0d",
                         macro_name(i), stuck, fault_bit, fault_address[7:0], background,
                         first_failing_element(fault_bit, stuck, background)), i == MACROS - 1);
    end
    if (capture_time < bist_episode_end_ns) begin
      fail("the last fault run showed done before it ended");
    end
    clear_fault();

    // BIST requested during tracking
    for (int f = 0; f < 4; f++) begin
      queue_feature(f);
    end
    wait_for_both_slots(40000, "BIST request");
    bist_control(1'b0, 1'b0);
    for (int f = 0; f < MAX_FEATURES; f++) begin
      if (feature_state[f] == IN_FLIGHT) begin
        in_flight.push_back(f);
      end
    end
    bist_run_allowed = 1'b1;
    bist_control(1'b1, 1'b0);
    wait_cycles(12);
    desc_must_be_low = 1'b1;
    read_register(ADDR_STATUS, out[31:0]);
    if (out[STATUS_BIST] !== 1'b1 || out[STATUS_CORE_RESET] !== 1'b0 || out[STATUS_QUARANTINE] !== 1'b0) begin
      fail($sformatf("STATUS %h with a BIST run requested during tracking", out[31:0]));
    end
    start = core_cycle;
    while (!bist_episode_active) begin
      @(negedge core_clk);
      if (core_cycle - start > 60000) begin
        fail("BIST requested during tracking never started");
      end
    end
    last_final = 0;
    foreach (in_flight[i]) begin
      if (feature_state[in_flight[i]] != DONE) begin
        fail($sformatf("BIST started while feature %0d was in flight", in_flight[i]));
      end
      if (feature_final_cycle[in_flight[i]] > last_final) begin
        last_final = feature_final_cycle[in_flight[i]];
      end
    end
    if (bist_episode_start + 4 < last_final) begin
      fail("BIST started before the last record of the features in flight");
    end
    read_register(ADDR_STATUS, out[31:0]);
    if (out[STATUS_BIST] !== 1'b1) begin
      fail($sformatf("STATUS %h during a BIST run", out[31:0]));
    end
    tap.load_instruction(IR_BIST_STATUS);
    forever begin
      tap.shift_dr(BIST_STATUS_BITS, '0, status);
      if (status[0] === 1'b1) begin
        break;
      end
      if (core_cycle - start > 80000) begin
        fail("BIST requested during tracking never finished");
      end
    end
    check_status(status, -1, 0, "BIST during tracking");
    bist_run_allowed = 1'b0;
    bist_control(1'b0, 1'b0);
    desc_must_be_low = 1'b0;
    wait_features(60000, "after BIST during tracking");

    // core reset alone after a run
    run_bist(1'b0, -1, 0, 1'b1, "before a core reset");
    desc_must_be_low = 1'b0;
    core_reset(8);
    wait_cycles(600);
    bist_status(status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("status lost by a core reset: %s", describe_status(status)));
    end
    check_status(status, -1, 0, "status across a core reset");
    restart_core();

    // TRST alone after a run, during tracking
    run_bist(1'b1, -1, 0, 1'b1, "before TRST");
    desc_must_be_low = 1'b0;
    for (int f = 4; f < 6; f++) begin
      queue_feature(f);
    end
    wait_cycles(1500);
    tap_reset(2);
    tap.after_reset();
    bist_status(status);
    if (status[BIST_STATUS_BITS - 1:0] !== '0) begin
      fail($sformatf("status not cleared by TRST: %s", describe_status(status)));
    end
    wait_features(60000, "tracking across TRST");
    wait_cycles(600);

    // Test-Logic-Reset alone after a run
    run_bist(1'b0, -1, 0, 1'b1, "before Test-Logic-Reset");
    desc_must_be_low = 1'b0;
    tap.test_logic_reset();
    wait_cycles(600);
    bist_status(status);
    if (status[BIST_STATUS_BITS - 1:0] !== '0) begin
      fail($sformatf("status not cleared by Test-Logic-Reset: %s", describe_status(status)));
    end
    for (int f = 6; f < 8; f++) begin
      queue_feature(f);
    end
  endtask

  // registers

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] base;
    logic [11:0] unmapped [16];
    bit acked;
    realtime release_ns;
    realtime ack_ns;
    watchdog_ns = 150000.0;

    // register side up, core still in reset
    quarantine_expected = 1'b1;
    fork
      begin
        repeat (10) begin
          @(negedge reg_clk);
        end
        reg_rst_n = 1'b1;
      end
      begin
        repeat (3) begin
          @(negedge tck);
        end
        trst_n = 1'b1;
      end
    join
    expect_register(ADDR_ID, BLOCK_ID, "ID with the core in reset");
    repeat (4) begin
      @(negedge reg_clk);
    end
    read_register(ADDR_STATUS, value);
    if (value[STATUS_CORE_RESET] !== 1'b1) begin
      fail($sformatf("STATUS %h with the core in reset", value));
    end
    fork
      begin
        regs.access(1'b0, ADDR_THRESH, 0, value, acked, 400, 1'b0);
        ack_ns = $realtime;
      end
      begin
        wait_cycles(60);
        release_core_reset();
        release_ns = $realtime;
      end
    join
    if (!acked || value !== THRESH_RESET || ack_ns < release_ns) begin
      fail($sformatf("THRESH read started in a core reset gave %h at %0.1f ns, the reset ended at %0.1f ns",
                     value, ack_ns, release_ns));
    end
    tap.after_reset();
    load_case("workload");

    // reset values
    repeat (4) begin
      @(negedge reg_clk);
    end
    check_reset_values("after reset");
    expect_register(ADDR_SOLVE_CYCLES, 0, "SOLVE_CYCLES after reset");
    expect_register(ADDR_ITER_COUNT, 0, "ITER_COUNT after reset");
    expect_register(ADDR_STALL_MAX, 0, "STALL_MAX after reset");
    unmapped[0] = 12'h008;
    unmapped[1] = 12'h00c;
    unmapped[2] = 12'h028;
    unmapped[3] = 12'h02c;
    unmapped[4] = 12'h100;
    unmapped[5] = 12'h7fc;
    unmapped[6] = 12'h800;
    unmapped[7] = 12'hffc;

    // the registers' word addresses with upper address bits set
    unmapped[8] = 12'h040;
    unmapped[9] = 12'h044;
    unmapped[10] = 12'h050;
    unmapped[11] = 12'h054;
    unmapped[12] = 12'h418;
    unmapped[13] = 12'h810;
    unmapped[14] = 12'h030;
    unmapped[15] = 12'h03c;
    for (int i = 0; i < 16; i++) begin
      regs.write(unmapped[i], 32'hffff_ffff);
      expect_register(unmapped[i], 0, "unmapped address");
    end
    expect_register(ADDR_THRESH, THRESH_RESET, "THRESH after writes to unmapped addresses");
    expect_register(ADDR_ITER_LIMIT, ITER_LIMIT_RESET, "ITER_LIMIT after writes to unmapped addresses");

    // only bit 0 of CTRL leaves quarantine
    regs.write(ADDR_CTRL, 32'hffff_fffe);
    wait_cycles(20);
    read_register(ADDR_STATUS, value);
    if (value !== 32'b000010) begin
      fail($sformatf("STATUS %h after a CTRL write without restart, expected quarantine alone", value));
    end

    // leaving quarantine
    restart_core();
    repeat (4) begin
      @(negedge reg_clk);
    end
    expect_register(ADDR_STATUS, 0, "STATUS after restart");
    expect_register(ADDR_CTRL, 0, "CTRL after restart");

    // widths, read-only registers, byte addresses
    regs.write(ADDR_THRESH, 32'hffff_ffff);
    expect_register(ADDR_THRESH, 32'h00ff_ffff, "THRESH width");
    regs.write(ADDR_THRESH, 32'h0012_3456);
    expect_register(ADDR_THRESH, 32'h0012_3456, "THRESH");
    regs.write(ADDR_ITER_LIMIT, 32'hffff_ff05);
    expect_register(ADDR_ITER_LIMIT, 32'h05, "ITER_LIMIT width");
    regs.write(ADDR_ID, 32'h0);
    regs.write(ADDR_STATUS, 32'hffff_ffff);
    regs.write(ADDR_SOLVE_CYCLES, 32'hffff_ffff);
    regs.write(ADDR_ITER_COUNT, 32'hffff_ffff);
    regs.write(ADDR_STALL_MAX, 32'hffff_ffff);
    expect_register(ADDR_ID, BLOCK_ID, "ID after a write");
    expect_register(ADDR_STATUS, 0, "STATUS after a write");
    expect_register(ADDR_SOLVE_CYCLES, 0, "SOLVE_CYCLES after a write");
    expect_register(ADDR_ITER_COUNT, 0, "ITER_COUNT after a write");
    expect_register(ADDR_STALL_MAX, 0, "STALL_MAX after a write");
    expect_register(12'h003, BLOCK_ID, "ID at byte address 3");
    regs.write(12'h017, 32'h345);
    expect_register(12'h015, 32'h345, "THRESH through byte addresses");
    expect_register(12'h01a, 32'h05, "ITER_LIMIT through a byte address");

    // request held over the acknowledge
    regs.access(1'b1, ADDR_THRESH, 32'h777, value, acked, 12, 1'b1);
    regs.access(1'b0, ADDR_THRESH, 0, value, acked, 12, 1'b0);
    if (value !== 32'h777) begin
      fail($sformatf("read held after a write gave %h", value));
    end

    // ITER_LIMIT lowered while tracking
    load_case("limit");
    regs.write(ADDR_THRESH, 0);
    regs.write(ADDR_ITER_LIMIT, 255);
    read_register(ADDR_ITER_COUNT, base);
    queue_feature(0, MODE_LIMIT_AT, 8);
    queue_feature(1, MODE_LIMIT_AT, 8);
    wait_iterations(base, 2, value);
    if (value - base > 5) begin
      fail("ITER_LIMIT written too late for the check");
    end
    regs.write(ADDR_ITER_LIMIT, 8);
    regs.write(ADDR_CTRL, 1);
    read_register(ADDR_STATUS, value);
    if (value[5:0] !== 6'b001100 && value[5:0] !== 6'b011100) begin
      fail($sformatf("STATUS %h with both slots iterating", value));
    end
    wait_features(40000, "ITER_LIMIT written while tracking");

    // THRESH raised while tracking
    regs.write(ADDR_ITER_LIMIT, 60);
    read_register(ADDR_ITER_COUNT, base);
    queue_feature(0, MODE_CONVERGE);
    queue_feature(1, MODE_CONVERGE);
    wait_iterations(base, 2, value);
    regs.write(ADDR_THRESH, 32'h00ff_ffff);
    wait_features(40000, "THRESH written while tracking");
    write_settings();

    // restart outside quarantine, and counters seen only at their own addresses
    read_register(ADDR_ITER_COUNT, base);
    if (base == 0) begin
      fail("ITER_COUNT is 0 after tracking");
    end
    regs.write(ADDR_CTRL, 32'h1);
    expect_register(ADDR_ITER_COUNT, base, "ITER_COUNT after a restart outside quarantine");
    expect_register(ADDR_THRESH, settings[0], "THRESH after a restart outside quarantine");
    expect_register(ADDR_ITER_LIMIT, settings[1], "ITER_LIMIT after a restart outside quarantine");
    repeat (4) begin
      @(negedge reg_clk);
    end
    expect_register(ADDR_STATUS, 0, "STATUS after a restart outside quarantine");
    expect_register(12'h060, 0, "ITER_COUNT word with address bit 6 set");
    expect_register(12'h820, 0, "ITER_COUNT word with address bit 11 set");
    expect_register(12'h05c, 0, "SOLVE_CYCLES word with address bit 6 set");
    expect_register(12'h001, BLOCK_ID, "ID at byte address 1");
    expect_register(12'h022, base, "ITER_COUNT at byte address 2");
  endtask

  // one process per run keeps the compiled code small
  bit test_finished = 1'b0;

  initial begin
    wait (setup_done);
    note($sformatf("run %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period));
    load_scene();
    if (test_name != "workload" && test_name != "exits" && test_name != "dma" && test_name != "reset_core"
        && test_name != "reset_reg" && test_name != "reset_tap" && test_name != "reset_all"
        && test_name != "tap_bist" && test_name != "regs") begin
      fail({"unknown test ", test_name});
    end
    wait (test_finished);
    finish_run();
  end

  initial begin
    wait (setup_done);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "exits") begin
      test_exits();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "dma") begin
      test_dma();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_reg") begin
      test_reset_reg();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_tap") begin
      test_reset_tap();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_all") begin
      test_reset_all();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "tap_bist") begin
      test_tap_bist();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "regs") begin
      test_regs();
      test_finished = 1'b1;
    end
  end

endmodule
