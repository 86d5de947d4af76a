`timescale 1ns/1fs

module sedge_iqm_tb;
  import iqm_tb_pkg::*;

  // Design ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rx_clk [4];
  logic         rx_rst_n [4];
  logic [31:0]  rx_lane [4];
  logic         creq_valid;
  logic [47:0]  creq_data;
  logic         creq_ready = 1'b0;
  logic         enq_valid = 1'b0;
  logic [63:0]  enq_desc = '0;
  logic         enq_ready;
  logic         deq_valid;
  logic [63:0]  deq_desc;
  logic         deq_ready = 1'b0;
  logic [575:0] pbuf_in = '0;
  logic [575:0] pbuf_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  sedge_iqm dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_clk0    (rx_clk[0]),
    .rx_clk1    (rx_clk[1]),
    .rx_clk2    (rx_clk[2]),
    .rx_clk3    (rx_clk[3]),
    .rx_rst_n0  (rx_rst_n[0]),
    .rx_rst_n1  (rx_rst_n[1]),
    .rx_rst_n2  (rx_rst_n[2]),
    .rx_rst_n3  (rx_rst_n[3]),
    .rx_lane0   (rx_lane[0]),
    .rx_lane1   (rx_lane[1]),
    .rx_lane2   (rx_lane[2]),
    .rx_lane3   (rx_lane[3]),
    .creq_valid (creq_valid),
    .creq_data  (creq_data),
    .creq_ready (creq_ready),
    .enq_valid  (enq_valid),
    .enq_desc   (enq_desc),
    .enq_ready  (enq_ready),
    .deq_valid  (deq_valid),
    .deq_desc   (deq_desc),
    .deq_ready  (deq_ready),
    .pbuf_in    (pbuf_in),
    .pbuf_out   (pbuf_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Bench constants
  localparam int QUEUES = 8192;
  localparam int TOKENS = 16384;
  localparam int DESCRIPTOR_SLOTS = 8192;
  localparam int INIT_CYCLES = 2048;
  // core_rst_n passes two synchronizer flops and the core flops take it at
  // the third edge, so the bench sees reset values from the fourth edge with
  // the pin low.
  localparam int RESET_ACTS = 4;
  localparam int LOOKAHEAD = 4;
  localparam int LINK_SETTLE = 80;
  localparam int SCAN_PASS = 8192;
  localparam int STARVE_LIMIT = 8192;
  localparam int LATENCY_LIMIT = 10;
  localparam int OUTPUT_BUFFER = 4;
  localparam int READY_FIFO_IDS = 512;
  localparam int CACHE_ENTRIES = 17;
  localparam int CACHE_HIGH_WATER = CACHE_ENTRIES - 1;
  localparam int LINK_FIFO = 16;
  localparam int MAX_ERRORS = 20;

  localparam int PROBE_NONE = 0;
  localparam int PROBE_APPLIED = 1;
  localparam int PROBE_DROPPED = 2;

  localparam int FAULT_DROP = 1;
  localparam int FAULT_INSERT = 2;

  // Run selection and random numbers
  string           test_name = "smoke";
  longint unsigned seed = 1;
  real             core_period_ns = 1.176;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
  real             watchdog_ns = 60000.0;

  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % 64'(high - low + 1));
  endfunction

  function automatic logic chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Errors
  int errors = 0;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL %s at %0t: %s", test_name, $time, message);
  endfunction

  function automatic void note(input string message);
    $display("%s: %s", test_name, message);
  endfunction

  // Lane clocks and transmitters
  real         lane_period_ns [4];
  real         lane_phase_ns [4];
  real         lane_start_ns [4];
  int          lane_skew_words [4];
  int          lane_ppm [4];
  real         metaframe_ns = (PAYLOAD_WORDS + 2.5) * LANE_PERIOD_NS;
  logic        clocks_running = 1'b0;

  logic [127:0] ring [RING_CELLS];
  cell_meta_t   ring_meta [RING_CELLS];
  longint       produced = 0;
  longint       transmitted = 0;
  longint       lane_next_cell [4];
  longint       lane_metaframe [4];
  real          lane_next_marker_ns [4];
  longint       fault_metaframe [4];
  int           fault_kind [4];
  int           fault_slot [4];
  logic         fault_done [4];
  real          fault_ns [4];
  int           fault_crc_failures [4];
  int           fault_crc_passes [4];
  int           lane_underruns [4];

  // Clock pauses and hidden markers
  int           lane_pause_half [4];
  longint       pause_cell [4];
  int           pause_words [4];
  longint       hide_from [4];
  int           hide_count [4];
  int           lane_skips [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      rx_clk[lane] = 1'b0;
      rx_rst_n[lane] = 1'b0;
      wait (clocks_running);
      #(lane_phase_ns[lane]);
      forever begin
        #(lane_period_ns[lane] / 2.0);
        if (rx_clk[lane])
          rx_clk[lane] = 1'b0;
        else if (lane_pause_half[lane] > 0)
          lane_pause_half[lane] = lane_pause_half[lane] - 1;
        else
          rx_clk[lane] = 1'b1;
      end
    end

    logic        started = 1'b0;
    int          skips_left = 0;
    int          slot = 0;
    int          skip_count = 0;
    logic        fault_active = 1'b0;
    longint      done_metaframe = -1;
    logic        fault_applied = 1'b0;
    int          view_words = 0;
    int          view_skips = 0;
    longint      view_metaframe = 0;

    initial begin
      rx_lane[lane] = 32'h0F00_0000;
      lane_next_cell[lane] = 0;
      lane_metaframe[lane] = -1;
      lane_next_marker_ns[lane] = 0.0;
      fault_done[lane] = 1'b0;
      fault_ns[lane] = 0.0;
      fault_crc_failures[lane] = 0;
      fault_crc_passes[lane] = 0;
      lane_underruns[lane] = 0;
      lane_pause_half[lane] = 0;
      pause_cell[lane] = -1;
      pause_words[lane] = 0;
      hide_from[lane] = -1;
      hide_count[lane] = 0;
      lane_skips[lane] = 0;
    end

    function automatic logic [31:0] lane_word(input longint cell_index);
      logic [127:0] link_cell;
      link_cell = ring[int'(cell_index % RING_CELLS)];
      return link_cell[32*lane +: 32];
    endfunction

    // Skip words carry any value. Every other one is another lane's marker,
    // which this lane must not take for its own.
    function automatic logic [31:0] skip_word(input int count);
      logic [1:0] other_lane;
      other_lane = 2'(lane + 1);
      if (count % 2 == 0)
        return {MARKER_PATTERN, 2'b00, other_lane, 2'b00, 2'd3};
      return {16'h5A5A, 16'(count)};
    endfunction

    // Marker, and the skip count that keeps this lane on the common metaframe grid
    function automatic logic [31:0] start_metaframe();
      real target_ns;
      int skips;
      lane_metaframe[lane] = lane_metaframe[lane] + 1;
      target_ns = lane_start_ns[lane] + real'(lane_metaframe[lane] + 1) * metaframe_ns;
      skips = int'((target_ns - $realtime) / lane_period_ns[lane]) - 1 - PAYLOAD_WORDS;
      if (skips < 0)
        skips = 0;
      if (skips > 3)
        skips = 3;
      skips_left = skips;
      slot = 0;
      lane_next_cell[lane] = lane_metaframe[lane] * PAYLOAD_WORDS;
      lane_next_marker_ns[lane] = $realtime + real'(1 + skips + PAYLOAD_WORDS) * lane_period_ns[lane];
      if (fault_kind[lane] != 0 && lane_metaframe[lane] == fault_metaframe[lane] && done_metaframe != fault_metaframe[lane] && !fault_active) begin
        fault_active = 1'b1;
        fault_applied = 1'b0;
        view_words = 0;
        view_skips = skips;
        view_metaframe = lane_metaframe[lane];
      end

      // A hidden marker keeps the skip count of the last one sent, so that
      // the lane's expected places stay on the markers that follow.
      if (hide_from[lane] >= 0 && lane_metaframe[lane] >= hide_from[lane]
          && lane_metaframe[lane] < hide_from[lane] + hide_count[lane]) begin
        skips_left = lane_skips[lane];
        lane_next_marker_ns[lane] = $realtime + real'(1 + lane_skips[lane] + PAYLOAD_WORDS) * lane_period_ns[lane];
        return {MARKER_PATTERN, 2'b01, 2'(lane), 2'b00, 2'(lane_skips[lane])};
      end
      lane_skips[lane] = skips;
      return {MARKER_PATTERN, 2'b00, 2'(lane), 2'b00, 2'(skips)};
    endfunction

    function automatic logic [31:0] payload_word();
      logic [31:0] value;
      if (fault_active && !fault_applied && slot == fault_slot[lane] && fault_kind[lane] == FAULT_DROP) begin
        fault_applied = 1'b1;
        fault_ns[lane] = $realtime;
        slot = slot + 1;
      end
      if (fault_active && !fault_applied && slot == fault_slot[lane] && fault_kind[lane] == FAULT_INSERT) begin
        fault_applied = 1'b1;
        fault_ns[lane] = $realtime;
        return {16'hC0DE, 8'h00, 8'(lane)};
      end
      if (slot >= PAYLOAD_WORDS)
        return start_metaframe();
      if (lane_metaframe[lane] * PAYLOAD_WORDS + slot >= produced)
        lane_underruns[lane] = lane_underruns[lane] + 1;
      value = lane_word(lane_metaframe[lane] * PAYLOAD_WORDS + slot);
      slot = slot + 1;
      lane_next_cell[lane] = lane_metaframe[lane] * PAYLOAD_WORDS + slot;
      return value;
    endfunction

    // Cells that the receiver assembles with this lane's word out of place
    function automatic void account_fault(input logic [31:0] value);
      int view_slot;
      logic [127:0] decoded;
      logic [127:0] sent;
      view_slot = view_words - 1 - view_skips;
      if (view_slot >= 0 && view_slot < PAYLOAD_WORDS) begin
        sent = ring[int'((view_metaframe * PAYLOAD_WORDS + view_slot) % RING_CELLS)];
        if (value != sent[32*lane +: 32]) begin
          decoded = sent ^ (128'(sent[32*lane +: 32] ^ value) << (32 * lane));
          if (crc_good(decoded))
            fault_crc_passes[lane] = fault_crc_passes[lane] + 1;
          else
            fault_crc_failures[lane] = fault_crc_failures[lane] + 1;
        end
      end
      if (view_slot == PAYLOAD_WORDS - 1) begin
        fault_active = 1'b0;
        done_metaframe = view_metaframe;
      end
      view_words = view_words + 1;
    endfunction

    always @(posedge rx_clk[lane]) begin
      logic [31:0] value;
      if (!started) begin
        if ($realtime + 0.5 * lane_period_ns[lane] >= lane_start_ns[lane]) begin
          started = 1'b1;
          value = start_metaframe();
        end else begin
          value = {8'h0F, 24'(skip_count)};
          skip_count = skip_count + 1;
        end
      end else if (skips_left > 0) begin
        value = skip_word(skip_count);
        skip_count = skip_count + 1;
        skips_left = skips_left - 1;
      end else begin
        value = payload_word();
      end
      if (fault_active)
        account_fault(value);
      fault_done[lane] = done_metaframe == fault_metaframe[lane];
      rx_lane[lane] <= value;
      if (pause_cell[lane] >= 0 && lane_next_cell[lane] >= pause_cell[lane]) begin
        lane_pause_half[lane] = 2 * pause_words[lane];
        pause_cell[lane] = -1;
      end
    end
  end

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      fault_metaframe[lane] = -1;
      fault_kind[lane] = 0;
      fault_slot[lane] = 0;
    end
    for (int index = 0; index < RING_CELLS; index++) begin
      ring[index] = seal_cell('0);
      ring_meta[index] = blank_meta(META_IDLE);
    end
  end

  // Core cycle count
  longint cycle = 0;

  // Descriptor scoreboard
  logic [63:0] token_descriptor [TOKENS];
  int          token_next [TOKENS];
  longint      token_cycle [TOKENS];
  logic        token_timed [TOKENS];
  int          free_tokens [$];
  int          queue_head [QUEUES];
  int          queue_tail [QUEUES];
  int          queue_count [QUEUES];
  longint      outstanding = 0;
  longint      enqueued = 0;
  longint      dequeued = 0;
  longint      handle_serial = 1;
  longint      last_enqueue_cycle = 0;
  longint      last_dequeue_cycle = 0;

  // Credit and flow-control model per queue
  longint      balance_model [QUEUES];
  longint      balance_upper [QUEUES];
  logic        paused_model [QUEUES];
  longint      pause_cycle [QUEUES];
  logic        request_seen [QUEUES];
  longint      request_cycle [QUEUES];
  logic        touched [QUEUES];
  longint      starved_since [QUEUES];
  int          probe_expect [QUEUES];
  longint      probe_sent [QUEUES];
  int          pause_margin = 60;

  typedef struct packed {
    logic [12:0] queue;
    logic [19:0] credit;
    longint      due;
  } late_grant_t;
  late_grant_t late_grants [$];

  // Request log for directed cases
  typedef struct packed {
    logic [12:0] queue;
    logic [19:0] amount;
    logic        retry;
    logic        backlog;
    longint      when;
  } request_t;
  request_t    request_log [$];
  longint      requests_seen = 0;
  longint      retries_seen = 0;

  // Class registers as last written
  longint      class_min_request [8];
  int          class_shift [8];
  int          class_on [8];
  int          class_off [8];

  // Counters: range that the run allows since the last clear
  longint      counter_low [COUNTERS];
  longint      counter_high [COUNTERS];

  // Scheduler model
  logic        sched_auto = 1'b1;
  logic        sched_hold = 1'b0;
  int          sched_delay_min = 30;
  int          sched_delay_max = 90;
  logic        sched_waiting [QUEUES];
  longint      sched_due [QUEUES];
  longint      sched_amount [QUEUES];
  logic        sched_lose [QUEUES];
  int          sched_order [$];
  longint      sched_last_due = 0;
  int          sched_spacing = 4;
  longint      sched_next_emit = 0;
  longint      grants_lost = 0;
  longint      grant_sent_cycle [QUEUES];
  longint      trigger_cycle = -1;
  longint      queue_enqueue_cycle [QUEUES];

  // Link cells waiting for the transmitter
  cell_t       pending_cells [$];
  cell_t       slot_cells [longint];

  // Configuration reads
  int          next_read_id = 1;
  int          tag_owner [256];
  logic        tag_busy [256];
  logic        tag_done [256];
  logic        tag_lossy [256];
  logic [11:0] tag_address [256];
  logic [31:0] tag_value [256];
  longint      tag_sent_cycle [256];
  longint      tag_reply_cycle [256];
  longint      tag_issue_cycle [256];
  int          read_order [$];
  logic [31:0] read_results [int];
  int          reads_outstanding = 0;

  // Port drivers
  int          deq_ready_percent = 100;
  int          creq_ready_percent = 100;
  logic        traffic_on = 1'b0;
  int          traffic_percent = 100;
  int          traffic_budget = 0;
  int          length_min = 64;
  int          length_max = 1518;
  logic [12:0] traffic_queues [$];
  logic [63:0] enq_plan [$];
  int          force_access = 0;
  logic        deq_held = 1'b0;
  logic [63:0] deq_held_desc = '0;
  logic        creq_held = 1'b0;
  logic [47:0] creq_held_data = '0;

  // Reset tracking
  int          reset_low_edges = 0;
  longint      release_cycle = 0;
  longint      quiet_until = 0;
  longint      first_enqueue_after_release = -1;
  longint      first_dequeue_after_release = -1;
  logic        core_reset_acted = 1'b0;

  // Latency measurement
  logic        measure_latency = 1'b0;
  int          latency_worst = -1;
  int          latency_samples = 0;

  // Packet-buffer bus history
  logic [575:0] pbuf_history [3];
  longint       pbuf_checked = 0;

  initial begin
    for (int index = 0; index < TOKENS; index++) begin
      token_descriptor[index] = '0;
      token_next[index] = -1;
      token_cycle[index] = 0;
      token_timed[index] = 1'b0;
      free_tokens.push_back(index);
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      queue_head[queue] = -1;
      queue_tail[queue] = -1;
      queue_count[queue] = 0;
      touched[queue] = 1'b0;
      probe_expect[queue] = PROBE_NONE;
      probe_sent[queue] = 0;
      sched_lose[queue] = 1'b0;
      grant_sent_cycle[queue] = 0;
      queue_enqueue_cycle[queue] = 0;
      clear_queue_model(queue);
    end
    for (int tag = 0; tag < 256; tag++) begin
      tag_owner[tag] = 0;
      tag_busy[tag] = 1'b0;
      tag_done[tag] = 1'b0;
      tag_lossy[tag] = 1'b0;
      tag_address[tag] = '0;
      tag_value[tag] = '0;
      tag_sent_cycle[tag] = 0;
      tag_reply_cycle[tag] = 0;
      tag_issue_cycle[tag] = 0;
    end
    for (int index = 0; index < 3; index++)
      pbuf_history[index] = '0;
    reset_class_model();
    clear_counter_model();
  end

  function automatic void clear_queue_model(input int queue);
    balance_model[queue] = 0;
    balance_upper[queue] = 0;
    paused_model[queue] = 1'b0;
    pause_cycle[queue] = 0;
    request_seen[queue] = 1'b0;
    request_cycle[queue] = 0;
    starved_since[queue] = -1;
    sched_waiting[queue] = 1'b0;
    sched_due[queue] = 0;
    sched_amount[queue] = 0;
  endfunction

  function automatic void reset_class_model();
    for (int class_id = 0; class_id < 8; class_id++) begin
      class_min_request[class_id] = longint'(REQ_SIZE_RESET[19:0]);
      class_shift[class_id] = int'(REQ_SIZE_RESET[27:24]);
      class_on[class_id] = int'(REQ_THRESHOLD_RESET[13:0]);
      class_off[class_id] = int'(REQ_THRESHOLD_RESET[29:16]);
    end
  endfunction

  function automatic void clear_counter_model();
    for (int index = 0; index < COUNTERS; index++) begin
      counter_low[index] = 0;
      counter_high[index] = 0;
    end
  endfunction

  function automatic void expect_counter(input int index, input longint low, input longint high);
    counter_low[index] = counter_low[index] + low;
    counter_high[index] = counter_high[index] + high;
  endfunction

  // Everything the design loses in a core reset
  function automatic void reset_model();
    int token;
    int next;
    for (int queue = 0; queue < QUEUES; queue++) begin
      token = queue_head[queue];
      while (token >= 0) begin
        next = token_next[token];
        free_tokens.push_back(token);
        token = next;
      end
      queue_head[queue] = -1;
      queue_tail[queue] = -1;
      queue_count[queue] = 0;
      clear_queue_model(queue);
    end
    outstanding = 0;
    late_grants.delete();
    sched_order.delete();
    request_log.delete();
    for (int tag = 0; tag < 256; tag++)
      tag_lossy[tag] = 1'b1;
    reset_class_model();
    clear_counter_model();
    core_reset_acted = 1'b1;
  endfunction

  // Descriptors in

  function automatic logic [63:0] new_descriptor(input logic [12:0] queue, input int length);
    logic [36:0] handle;
    handle = {handle_serial[23:0], 13'(next_random())};
    handle_serial = handle_serial + 1;
    return make_descriptor(queue, length, handle);
  endfunction

  function automatic logic [63:0] traffic_descriptor();
    logic [12:0] queue;
    queue = traffic_queues[random_range(0, traffic_queues.size() - 1)];
    return new_descriptor(queue, random_range(length_min, length_max));
  endfunction

  function automatic void record_enqueue(input logic [63:0] descriptor);
    int token;
    int queue;
    queue = int'(descriptor_queue(descriptor));
    if (free_tokens.size() == 0) begin
      fail("more descriptors accepted than the bench can hold");
      return;
    end
    token = free_tokens[0];
    free_tokens.delete(0);
    token_descriptor[token] = descriptor;
    token_next[token] = -1;
    token_cycle[token] = cycle;
    token_timed[token] = measure_latency && queue_count[queue] == 0 && outstanding == 0
                         && balance_upper[queue] > 0 && !paused_model[queue];
    if (queue_count[queue] == 0) begin
      queue_head[queue] = token;
      queue_enqueue_cycle[queue] = cycle;
    end
    else
      token_next[queue_tail[queue]] = token;
    queue_tail[queue] = token;
    queue_count[queue] = queue_count[queue] + 1;
    touched[queue] = 1'b1;
    outstanding = outstanding + 1;
    enqueued = enqueued + 1;
    last_enqueue_cycle = cycle;
    if (first_enqueue_after_release < 0)
      first_enqueue_after_release = cycle;
  endfunction

  // Descriptors out

  function automatic void record_dequeue(input logic [63:0] descriptor);
    int queue;
    int token;
    int length;
    int latency;
    longint charged;
    queue = int'(descriptor_queue(descriptor));
    length = descriptor_length(descriptor);
    if (first_dequeue_after_release < 0)
      first_dequeue_after_release = cycle;
    if (queue_count[queue] == 0) begin
      fail($sformatf("descriptor %h of queue %0d was never accepted or is a duplicate", descriptor, queue));
      return;
    end
    token = queue_head[queue];
    if (token_descriptor[token] != descriptor) begin
      fail($sformatf("queue %0d sent %h, expected %h (lost, reordered or changed)",
                     queue, descriptor, token_descriptor[token]));
      return;
    end
    if (balance_upper[queue] <= 0)
      fail($sformatf("queue %0d sent a descriptor with balance at most %0d", queue, balance_upper[queue]));
    if (paused_model[queue] && cycle > pause_cycle[queue] + pause_margin)
      fail($sformatf("queue %0d sent a descriptor %0d cycles after its pause went out",
                     queue, cycle - pause_cycle[queue]));
    if (token_timed[token]) begin
      latency = int'(cycle - token_cycle[token]);
      latency_samples = latency_samples + 1;
      if (latency > latency_worst)
        latency_worst = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("descriptor of empty queue %0d with credit took %0d cycles", queue, latency));
    end
    queue_head[queue] = token_next[token];
    queue_count[queue] = queue_count[queue] - 1;
    if (queue_count[queue] == 0)
      queue_tail[queue] = -1;
    free_tokens.push_back(token);
    charged = balance_model[queue] - longint'(length);
    balance_model[queue] = saturate_balance(charged);
    if (charged != balance_model[queue])
      expect_counter(CNT_SATURATIONS, 1, 1);
    balance_upper[queue] = balance_upper[queue] - length;
    outstanding = outstanding - 1;
    dequeued = dequeued + 1;
    last_dequeue_cycle = cycle;
  endfunction

  // Requests and read data

  function automatic void schedule_grant(input int queue, input longint amount);
    if (!sched_waiting[queue]) begin
      sched_waiting[queue] = 1'b1;
      sched_due[queue] = cycle + random_range(sched_delay_min, sched_delay_max);
      if (sched_due[queue] < sched_last_due)
        sched_due[queue] = sched_last_due;
      sched_last_due = sched_due[queue];
      sched_order.push_back(queue);
    end
    sched_amount[queue] = amount;
  endfunction

  function automatic void record_request(input logic [47:0] data);
    request_t request;
    int queue;
    int class_id;
    longint amount;
    longint deficit_floor;
    queue = int'(data[45:33]);
    class_id = queue % 8;
    amount = longint'(data[32:13]);
    request.queue = data[45:33];
    request.amount = data[32:13];
    request.retry = data[12];
    request.backlog = data[11];
    request.when = cycle;
    request_log.push_back(request);
    requests_seen = requests_seen + 1;
    if (data[10:0] != 0)
      fail($sformatf("request word %h has nonzero bits 10:0", data));
    if (queue_count[queue] == 0)
      fail($sformatf("request for queue %0d, which holds no descriptor", queue));
    deficit_floor = balance_upper[queue] < 0 ? -balance_upper[queue] : 0;
    if (amount < class_min_request[class_id] + deficit_floor && amount != REQUEST_MAX)
      fail($sformatf("request for queue %0d asks %0d bytes, below the deficit %0d plus the minimum %0d",
                     queue, amount, deficit_floor, class_min_request[class_id]));
    if (data[12]) begin
      retries_seen = retries_seen + 1;
      expect_counter(CNT_RETRIES, 1, 1);
      if (!request_seen[queue])
        fail($sformatf("retry for queue %0d with no request outstanding", queue));
      else if (cycle - request_cycle[queue] < SCAN_PASS)
        fail($sformatf("retry for queue %0d only %0d cycles after its request", queue, cycle - request_cycle[queue]));
      else
        note($sformatf("retry for queue %0d after %0d cycles", queue, cycle - request_cycle[queue]));
    end else begin
      if (request_seen[queue])
        fail($sformatf("second request for queue %0d while one is outstanding", queue));
      request_cycle[queue] = cycle;
    end
    request_seen[queue] = 1'b1;
    starved_since[queue] = -1;
    if (sched_auto)
      schedule_grant(queue, amount);
  endfunction

  function automatic void record_reply(input logic [47:0] data);
    int tag;
    int owner;
    int front;
    logic found;
    tag = int'(data[39:32]);
    owner = tag_owner[tag];
    if (data[45:40] != 0)
      fail($sformatf("read data word %h has nonzero bits 45:40", data));
    found = 1'b0;
    foreach (read_order[index])
      if (read_order[index] == owner && tag_busy[tag])
        found = 1'b1;
    if (!found) begin
      fail($sformatf("read data with tag %0d that no outstanding read carries (duplicate or stale cell)", tag));
      return;
    end
    while (read_order.size() > 0 && read_order[0] != owner) begin
      front = read_order[0];
      read_order.delete(0);
      if (tag_owner[front % 256] == front && tag_busy[front % 256]) begin
        if (!tag_lossy[front % 256])
          fail($sformatf("read of register %h (tag %0d) got no data", tag_address[front % 256], front % 256));
        tag_busy[front % 256] = 1'b0;
        reads_outstanding = reads_outstanding - 1;
      end
    end
    read_order.delete(0);
    tag_busy[tag] = 1'b0;
    tag_done[tag] = 1'b1;
    tag_value[tag] = data[31:0];
    tag_reply_cycle[tag] = cycle;
    if (!tag_lossy[tag])
      read_results[owner] = data[31:0];
    reads_outstanding = reads_outstanding - 1;
    if (tag_address[tag] == REG_STATUS && data[31:0] != STATUS_UP)
      fail($sformatf("STATUS reads %h over a working link", data[31:0]));
  endfunction

  function automatic void record_creq(input logic [47:0] data);
    case (data[47:46])
      2'd0: record_request(data);
      2'd1: record_reply(data);
      default: fail($sformatf("creq word %h of unknown kind", data));
    endcase
  endfunction

  // Cells as they leave the last lane

  function automatic void apply_register_write(input logic [11:0] address, input logic [31:0] data);
    int class_id;
    if (address >= REG_REQ_THRESHOLD && address < REG_REQ_THRESHOLD + 8) begin
      class_id = int'(address - REG_REQ_THRESHOLD);
      class_on[class_id] = int'(data[13:0]);
      class_off[class_id] = int'(data[29:16]);
    end
    if (address >= REG_REQ_SIZE && address < REG_REQ_SIZE + 8) begin
      class_id = int'(address - REG_REQ_SIZE);
      class_min_request[class_id] = longint'(data[19:0]);
      class_shift[class_id] = int'(data[27:24]);
    end
    if (address >= REG_COUNTERS && address < REG_COUNTERS + COUNTERS) begin
      counter_low[address - REG_COUNTERS] = 0;
      counter_high[address - REG_COUNTERS] = 0;
    end
  endfunction

  function automatic void on_transmit(input cell_meta_t meta);
    int queue;
    longint credit;
    longint summed;
    late_grant_t late;
    queue = int'(meta.queue);
    credit = sign_extend_credit(meta.credit);
    case (meta.kind)
      META_GRANT: begin
        summed = balance_model[queue] + credit;
        balance_model[queue] = saturate_balance(summed);
        if (summed != balance_model[queue])
          expect_counter(CNT_SATURATIONS, 1, 1);
        if (credit >= 0) begin
          balance_upper[queue] = balance_upper[queue] + credit;
        end else begin
          late.queue = meta.queue;
          late.credit = meta.credit;
          late.due = cycle + LINK_SETTLE;
          late_grants.push_back(late);
        end
        request_seen[queue] = 1'b0;
        starved_since[queue] = -1;
        touched[queue] = 1'b1;
        grant_sent_cycle[queue] = cycle;
      end
      META_PROBE: begin
        probe_sent[queue] = probe_sent[queue] + credit;
      end
      META_PAUSE: begin
        paused_model[queue] = 1'b1;
        pause_cycle[queue] = cycle;
        touched[queue] = 1'b1;
      end
      META_RESUME: begin
        paused_model[queue] = 1'b0;
      end
      META_CFG_WRITE: apply_register_write(meta.address, meta.data);
      META_CFG_READ: tag_sent_cycle[meta.tag] = cycle;
      META_BAD_CRC: expect_counter(CNT_CRC_ERRORS, 1, 1);
      META_BAD_TYPE: expect_counter(CNT_BAD_CELLS, 1, 1);
      META_IDLE: if (meta.tag == 8'h01) trigger_cycle = cycle;
      default: ;
    endcase
  endfunction

  // Per-cycle work on core_clk

  // Core outputs are judged only once a core reset has acted, because a
  // gate-level run starts every flop from a random value. A later reset
  // leaves the ports working until it acts.
  function automatic logic core_ports_live();
    return core_reset_acted && reset_low_edges < RESET_ACTS;
  endfunction

  task automatic reset_step();
    if (!core_rst_n) begin
      reset_low_edges = reset_low_edges + 1;
      if (reset_low_edges == RESET_ACTS)
        reset_model();
    end else if (reset_low_edges > 0) begin
      reset_low_edges = 0;
      release_cycle = cycle;
      quiet_until = cycle + INIT_CYCLES;
      first_enqueue_after_release = -1;
      first_dequeue_after_release = -1;
    end
    if (reset_low_edges >= RESET_ACTS || (reset_low_edges == 0 && cycle < quiet_until)) begin
      if (enq_ready !== 1'b0)
        fail($sformatf("enq_ready is %b during core reset or initialization", enq_ready));
      if (deq_valid !== 1'b0)
        fail($sformatf("deq_valid is %b during core reset or initialization", deq_valid));
      if (creq_valid !== 1'b0)
        fail($sformatf("creq_valid is %b during core reset or initialization", creq_valid));
    end else if (reset_low_edges == 0 && cycle >= RESET_ACTS) begin
      if ($isunknown(enq_ready) || $isunknown(deq_valid) || $isunknown(creq_valid))
        fail("a control output is unknown");
    end
  endtask

  task automatic pbuf_step();
    logic [575:0] value;
    if (cycle >= RESET_ACTS) begin
      pbuf_checked = pbuf_checked + 1;
      if (pbuf_out !== pbuf_history[2])
        fail("pbuf_out differs from pbuf_in two cycles earlier");
    end
    for (int word = 0; word < 18; word++)
      value[32*word +: 32] = 32'(next_random());
    pbuf_history[2] = pbuf_history[1];
    pbuf_history[1] = pbuf_history[0];
    pbuf_history[0] = value;
    pbuf_in <= value;
  endtask

  task automatic deq_step();
    logic in_reset;
    in_reset = reset_low_edges > 0;
    if (deq_held && !in_reset) begin
      if (deq_valid !== 1'b1 || deq_desc !== deq_held_desc)
        fail("deq_valid fell or deq_desc changed before the transfer");
    end
    deq_held = deq_valid === 1'b1 && !deq_ready && !in_reset;
    deq_held_desc = deq_desc;
    if (deq_valid === 1'b1 && deq_ready && core_ports_live())
      record_dequeue(deq_desc);
    if (force_access > 0)
      deq_ready <= 1'b1;
    else
      deq_ready <= chance(deq_ready_percent);
  endtask

  task automatic creq_step();
    logic in_reset;
    in_reset = reset_low_edges > 0;
    if (creq_held && !in_reset) begin
      if (creq_valid !== 1'b1 || creq_data !== creq_held_data)
        fail("creq_valid fell or creq_data changed before the transfer");
    end
    creq_held = creq_valid === 1'b1 && !creq_ready && !in_reset;
    creq_held_data = creq_data;
    if (creq_valid === 1'b1 && creq_ready && core_ports_live())
      record_creq(creq_data);
    creq_ready <= chance(creq_ready_percent);
  endtask

  // Traffic is offered as a percentage of peak, one descriptor per two
  // cycles, with at most two descriptors of backlog
  task automatic enq_step();
    logic taken;
    if (traffic_budget < 400)
      traffic_budget = traffic_budget + traffic_percent;
    taken = enq_valid && enq_ready === 1'b1 && core_ports_live();
    if (taken)
      record_enqueue(enq_desc);
    if (!enq_valid || taken) begin
      if (enq_plan.size() > 0) begin
        enq_valid <= 1'b1;
        enq_desc <= enq_plan[0];
        enq_plan.delete(0);
      end else if (traffic_on && traffic_queues.size() > 0 && (force_access > 0 || traffic_budget >= 200)) begin
        enq_valid <= 1'b1;
        enq_desc <= traffic_descriptor();
        if (traffic_budget >= 200)
          traffic_budget = traffic_budget - 200;
      end else begin
        enq_valid <= 1'b0;
      end
    end
  endtask

  task automatic scheduler_step();
    int queue;
    longint amount;
    longint part;
    while (sched_order.size() > 0 && !sched_hold) begin
      queue = sched_order[0];
      if (!sched_waiting[queue]) begin
        sched_order.delete(0);
        continue;
      end
      if (sched_due[queue] > cycle || sched_next_emit > cycle)
        break;
      sched_order.delete(0);
      sched_waiting[queue] = 1'b0;
      if (sched_lose[queue]) begin
        sched_lose[queue] = 1'b0;
        grants_lost = grants_lost + 1;
        note($sformatf("scheduler loses the grant for queue %0d", queue));
        continue;
      end
      amount = sched_amount[queue];
      sched_next_emit = cycle + sched_spacing;
      while (amount > 0) begin
        part = amount > BALANCE_MAX ? BALANCE_MAX : amount;
        pending_cells.push_back(grant_cell(13'(queue), part, META_GRANT));
        amount = amount - part;
      end
    end
  endtask

  // Queues are read with [0] and delete(0) throughout. Verilator 5.046 at
  // its default optimization loses a struct taken with pop_front().
  task automatic link_step();
    longint fastest;
    longint slowest;
    cell_t link_cell;
    fastest = lane_next_cell[0];
    slowest = lane_next_cell[0];
    for (int lane = 1; lane < 4; lane++) begin
      if (lane_next_cell[lane] > fastest)
        fastest = lane_next_cell[lane];
      if (lane_next_cell[lane] < slowest)
        slowest = lane_next_cell[lane];
    end
    while (produced < fastest + LOOKAHEAD && produced < slowest + RING_CELLS - 8) begin
      if (slot_cells.exists(produced)) begin
        link_cell = slot_cells[produced];
        slot_cells.delete(produced);
      end else if (pending_cells.size() > 0) begin
        link_cell = pending_cells[0];
        pending_cells.delete(0);
      end else begin
        link_cell = idle_cell();
      end
      ring[int'(produced % RING_CELLS)] = link_cell.bits;
      ring_meta[int'(produced % RING_CELLS)] = link_cell.meta;
      produced = produced + 1;
    end
    while (transmitted < slowest) begin
      on_transmit(ring_meta[int'(transmitted % RING_CELLS)]);
      transmitted = transmitted + 1;
    end
  endtask

  // The request rule seen from outside: a queue holding descriptors with no
  // credit must have a request out, or one on its way.
  task automatic starvation_step();
    late_grant_t late;
    while (late_grants.size() > 0 && late_grants[0].due <= cycle) begin
      late = late_grants[0];
      late_grants.delete(0);
      balance_upper[late.queue] = balance_upper[late.queue] + sign_extend_credit(late.credit);
    end
    if (cycle % 1024 != 0)
      return;
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (queue_count[queue] > 0 && balance_upper[queue] <= 0 && !request_seen[queue] && !sched_waiting[queue]) begin
        if (starved_since[queue] < 0)
          starved_since[queue] = cycle;
        else if (cycle - starved_since[queue] > STARVE_LIMIT) begin
          fail($sformatf("queue %0d holds %0d descriptors at balance %0d with no request for %0d cycles",
                         queue, queue_count[queue], balance_upper[queue], cycle - starved_since[queue]));
          starved_since[queue] = cycle;
        end
      end else begin
        starved_since[queue] = -1;
      end
    end
  endtask

  always @(posedge core_clk) begin
    reset_step();
    pbuf_step();
    deq_step();
    creq_step();
    enq_step();
    scheduler_step();
    link_step();
    starvation_step();
    if (force_access > 0)
      force_access = force_access - 1;
    cycle <= cycle + 1;
    if (errors >= MAX_ERRORS)
      finish_run();
  end

  // Waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_sent();
    longint target;
    while (pending_cells.size() > 0 || slot_cells.size() > 0)
      @(posedge core_clk);
    target = produced;
    while (transmitted < target)
      @(posedge core_clk);
  endtask

  task automatic settle();
    wait_sent();
    wait_cycles(LINK_SETTLE);
  endtask

  task automatic send(input cell_t link_cell);
    pending_cells.push_back(link_cell);
  endtask

  task automatic send_grant(input int queue, input longint credit);
    send(grant_cell(13'(queue), credit, META_GRANT));
  endtask

  task automatic send_probe(input int queue, input longint credit, input int expectation);
    probe_expect[queue] = expectation;
    send(grant_cell(13'(queue), credit, META_PROBE));
  endtask

  task automatic send_flow(input int queue, input logic pause);
    send(flow_cell(13'(queue), pause));
  endtask

  task automatic send_write(input logic [11:0] address, input logic [31:0] data);
    send(write_cell(address, data));
  endtask

  task automatic send_idle(input int count);
    repeat (count) send(idle_cell());
  endtask

  // Configuration reads

  // Reads whose cells a link outage may have eaten are given up after a while
  function automatic void purge_lossy_reads();
    for (int tag = 0; tag < 256; tag++)
      if (tag_busy[tag] && tag_lossy[tag] && cycle - tag_issue_cycle[tag] > 2000) begin
        tag_busy[tag] = 1'b0;
        reads_outstanding = reads_outstanding - 1;
      end
  endfunction

  task automatic issue_read(input logic [11:0] address, input logic lossy, output int read_id);
    int tag;
    if (reads_outstanding >= 100)
      purge_lossy_reads();
    while (reads_outstanding >= 120)
      @(posedge core_clk);
    read_id = next_read_id;
    next_read_id = next_read_id + 1;
    tag = read_id % 256;
    if (tag_busy[tag]) begin
      if (!tag_lossy[tag])
        fail($sformatf("tag %0d is still waiting for data", tag));
      tag_busy[tag] = 1'b0;
      reads_outstanding = reads_outstanding - 1;
    end
    tag_owner[tag] = read_id;
    tag_issue_cycle[tag] = cycle;
    tag_busy[tag] = 1'b1;
    tag_done[tag] = 1'b0;
    tag_lossy[tag] = lossy;
    tag_address[tag] = address;
    tag_sent_cycle[tag] = -1;
    read_order.push_back(read_id);
    reads_outstanding = reads_outstanding + 1;
    send(read_cell(address, 8'(tag)));
  endtask

  task automatic wait_read(input int read_id, input int timeout, output logic [31:0] value);
    int tag;
    tag = read_id % 256;
    for (int waited = 0; waited < timeout; waited++) begin
      if (read_results.exists(read_id)) begin
        value = read_results[read_id];
        read_results.delete(read_id);
        return;
      end
      @(posedge core_clk);
    end
    fail($sformatf("no data for the read of register %h", tag_address[tag]));
    value = 32'hDEAD_BEEF;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    int read_id;
    issue_read(address, 1'b0, read_id);
    wait_read(read_id, 4000, value);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  task automatic ping(output int read_id);
    issue_read(REG_STATUS, 1'b1, read_id);
  endtask

  // Pings every 48 cycles until one that left after the given cycle is
  // answered. Returns the cycle at which that ping was sent.
  task automatic wait_link_up(input longint after, input int timeout, output longint up_cycle);
    int pings [$];
    int read_id;
    int tag;
    longint start;
    start = cycle;
    up_cycle = -1;
    while (cycle - start < timeout) begin
      if (pending_cells.size() < 2) begin
        ping(read_id);
        pings.push_back(read_id);
      end
      wait_cycles(48);
      foreach (pings[index]) begin
        tag = pings[index] % 256;
        if (tag_owner[tag] == pings[index] && tag_done[tag] && tag_sent_cycle[tag] > after) begin
          up_cycle = tag_sent_cycle[tag];
          return;
        end
      end
    end
    fail($sformatf("link did not come back within %0d cycles", timeout));
  endtask

  // Registers and queue state in bulk

  logic [31:0] counter_value [COUNTERS];

  task automatic read_counters();
    int ids [COUNTERS];
    for (int index = 0; index < COUNTERS; index++)
      issue_read(REG_COUNTERS + 12'(index), 1'b0, ids[index]);
    for (int index = 0; index < COUNTERS; index++)
      wait_read(ids[index], 4000, counter_value[index]);
  endtask

  task automatic check_counters(input string when);
    string names [COUNTERS];
    longint high;
    names = '{"CRC_ERRORS", "BAD_CELLS", "LINK_DROPS", "INIT_DROPS", "DESKEW_RESTARTS",
              "LOCK_LOSSES", "SATURATIONS", "RETRIES", "LISTING_DEFERRED", "PARITY_ERRORS"};
    read_counters();
    for (int index = 0; index < COUNTERS; index++) begin
      high = counter_high[index] > 65535 ? 65535 : counter_high[index];
      if (longint'(counter_value[index]) < counter_low[index] || longint'(counter_value[index]) > high)
        fail($sformatf("%s: %s reads %0d, expected %0d to %0d", when, names[index],
                       counter_value[index], counter_low[index], high));
    end
  endtask

  task automatic clear_counters();
    for (int index = 0; index < COUNTERS; index++)
      send_write(REG_COUNTERS + 12'(index), 32'hFFFF_FFFF);
    settle();
  endtask

  // Clears one counter at a time, and checks that the others keep their value
  task automatic clear_each_counter();
    logic [31:0] previous [COUNTERS];
    read_counters();
    for (int index = 0; index < COUNTERS; index++)
      previous[index] = counter_value[index];
    for (int cleared = 0; cleared < COUNTERS; cleared++) begin
      send_write(REG_COUNTERS + 12'(cleared), 32'h0);
      read_counters();
      previous[cleared] = 32'h0;
      for (int index = 0; index < COUNTERS; index++)
        if (counter_value[index] != previous[index])
          fail($sformatf("counter %0d reads %0d after a clear of counter %0d, expected %0d",
                         index, counter_value[index], cleared, previous[index]));
    end
  endtask

  logic [31:0] queue_balance_read [QUEUES];
  logic [31:0] queue_state_read [QUEUES];

  // Reads QUEUE_BALANCE and QUEUE_STATE of each queue. Spacing puts idle
  // cells between queues, for queues that share one bank.
  task automatic read_queues(input int queues [$], input int spacing);
    int balance_ids [$];
    int state_ids [$];
    int read_id;
    foreach (queues[index]) begin
      send_write(REG_QUEUE_SELECT, 32'(queues[index]));
      issue_read(REG_QUEUE_BALANCE, 1'b0, read_id);
      balance_ids.push_back(read_id);
      issue_read(REG_QUEUE_STATE, 1'b0, read_id);
      state_ids.push_back(read_id);
      send_idle(spacing);
    end
    foreach (queues[index]) begin
      wait_read(balance_ids[index], 8000, queue_balance_read[queues[index]]);
      wait_read(state_ids[index], 8000, queue_state_read[queues[index]]);
    end
  endtask

  function automatic logic [31:0] expected_state(input int queue);
    logic [31:0] state;
    state = '0;
    state[13:0] = 14'(queue_count[queue]);
    state[17] = paused_model[queue];
    state[18] = request_seen[queue];
    return state;
  endfunction

  // Compares a drained queue with the model. Probe queues carry no traffic,
  // and their balance is what reached them.
  task automatic check_queues(input int queues [$], input int spacing, input string when);
    longint expected;
    longint actual;
    logic [31:0] mask;
    read_queues(queues, spacing);
    foreach (queues[index]) begin
      automatic int queue = queues[index];
      actual = longint'(signed'(queue_balance_read[queue]));
      case (probe_expect[queue])
        PROBE_APPLIED: expected = saturate_balance(probe_sent[queue]);
        PROBE_DROPPED: expected = 0;
        default: expected = balance_model[queue];
      endcase
      if (actual != expected)
        fail($sformatf("%s: queue %0d balance reads %0d, expected %0d", when, queue, actual, expected));
      mask = 32'hFFFF_FFFF;
      if (request_seen[queue])
        mask[19] = 1'b0;
      if (queue_count[queue] > class_off[queue % 8])
        mask[20] = 1'b0;
      if (queue_count[queue] > 0 && !paused_model[queue])
        mask[16] = 1'b0;
      if ((queue_state_read[queue] & mask) != (expected_state(queue) & mask))
        fail($sformatf("%s: queue %0d state reads %h, expected %h (mask %h)", when, queue,
                       queue_state_read[queue], expected_state(queue), mask));
    end
  endtask

  task automatic touched_queues(input int limit, output int queues [$]);
    int count;
    count = 0;
    queues = {};
    for (int queue = 0; queue < QUEUES && count < limit; queue++)
      if (touched[queue] || probe_expect[queue] != PROBE_NONE) begin
        queues.push_back(queue);
        count = count + 1;
      end
  endtask

  // Traffic

  task automatic pick_queues(input int count, input int class_only, output int queues [$]);
    logic taken [QUEUES];
    int queue;
    for (int index = 0; index < QUEUES; index++)
      taken[index] = touched[index] || probe_expect[index] != PROBE_NONE;
    queues = {};
    while (queues.size() < count) begin
      queue = random_range(0, QUEUES - 1);
      if (class_only >= 0)
        queue = (queue & ~7) | class_only;
      if (!taken[queue]) begin
        taken[queue] = 1'b1;
        queues.push_back(queue);
      end
    end
  endtask

  // As pick_queues, and the queues count as used from now on
  task automatic claim_queues(input int count, input int class_only, output int queues [$]);
    pick_queues(count, class_only, queues);
    foreach (queues[index])
      touched[queues[index]] = 1'b1;
  endtask

  task automatic start_traffic(input int queues [$], input int percent);
    traffic_queues.delete();
    foreach (queues[index]) begin
      traffic_queues.push_back(13'(queues[index]));
      touched[queues[index]] = 1'b1;
    end
    traffic_percent = percent;
    traffic_on = 1'b1;
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
  endtask

  task automatic drain(input int timeout);
    longint start;
    int shown;
    stop_traffic();
    start = cycle;
    while ((outstanding > 0 || enq_valid || enq_plan.size() > 0) && cycle - start < timeout)
      @(posedge core_clk);
    if (outstanding > 0) begin
      fail($sformatf("%0d descriptors still held after %0d cycles", outstanding, timeout));
      shown = 0;
      for (int queue = 0; queue < QUEUES && shown < 4; queue++)
        if (queue_count[queue] > 0) begin
          note($sformatf("queue %0d holds %0d, balance at most %0d, request seen %0b, scheduler waiting %0b",
                         queue, queue_count[queue], balance_upper[queue], request_seen[queue], sched_waiting[queue]));
          shown++;
        end
    end
  endtask

  task automatic quiesce_grants();
    sched_hold = 1'b1;
    settle();
  endtask

  task automatic release_grants();
    sched_hold = 1'b0;
  endtask

  task automatic enqueue(input int queue, input int length);
    enq_plan.push_back(new_descriptor(13'(queue), length));
    touched[queue] = 1'b1;
  endtask

  task automatic wait_enqueued();
    while (enq_plan.size() > 0 || enq_valid)
      @(posedge core_clk);
  endtask

  task automatic wait_empty(input int queue, input int timeout);
    longint start;
    wait_enqueued();
    start = cycle;
    while (queue_count[queue] > 0 && cycle - start < timeout)
      @(posedge core_clk);
    if (queue_count[queue] > 0)
      fail($sformatf("queue %0d still holds %0d descriptors after %0d cycles", queue, queue_count[queue], timeout));
  endtask

  task automatic wait_request(input int queue, input int timeout, output request_t request);
    longint start;
    start = cycle;
    while (cycle - start < timeout) begin
      foreach (request_log[index])
        if (int'(request_log[index].queue) == queue) begin
          request = request_log[index];
          request_log.delete(index);
          return;
        end
      @(posedge core_clk);
    end
    fail($sformatf("no request from queue %0d within %0d cycles", queue, timeout));
    request = '0;
  endtask

  task automatic expect_request(input int queue, input longint amount, input logic backlog, input int timeout);
    request_t request;
    wait_request(queue, timeout, request);
    if (request.amount != 20'(amount) || request.backlog != backlog || request.retry)
      fail($sformatf("queue %0d requested %0d (backlog %0b, retry %0b), expected %0d (backlog %0b)",
                     queue, request.amount, request.backlog, request.retry, amount, backlog));
  endtask

  function automatic int count_requests(input int queue);
    int count;
    count = 0;
    foreach (request_log[index])
      if (int'(request_log[index].queue) == queue)
        count++;
    return count;
  endfunction

  // Clocks, resets and bring-up

  task automatic configure_lanes(input logic worst_case);
    for (int lane = 0; lane < 4; lane++) begin
      if (worst_case) begin
        lane_skew_words[lane] = lane == 1 ? 15 : lane == 0 ? 0 : lane == 2 ? 6 : 11;
        lane_ppm[lane] = lane == 0 ? 100 : lane == 1 ? -100 : lane == 2 ? -40 : 70;
      end else begin
        lane_skew_words[lane] = random_range(0, 15);
        lane_ppm[lane] = random_range(-100, 100);
      end
      lane_period_ns[lane] = LANE_PERIOD_NS * (1.0 + real'(lane_ppm[lane]) * 1.0e-6);
      lane_phase_ns[lane] = real'(random_range(0, 999)) * lane_period_ns[lane] / 1000.0;
      lane_start_ns[lane] = 20.0 + real'(8 + lane_skew_words[lane]) * LANE_PERIOD_NS
                            + real'(random_range(0, 99)) * 0.001;
    end
    note($sformatf("lane skew %0d %0d %0d %0d words, offsets %0d %0d %0d %0d ppm",
                   lane_skew_words[0], lane_skew_words[1], lane_skew_words[2], lane_skew_words[3],
                   lane_ppm[0], lane_ppm[1], lane_ppm[2], lane_ppm[3]));
  endtask

  // Equal lane clocks, small skew
  task automatic configure_lanes_steady();
    for (int lane = 0; lane < 4; lane++) begin
      lane_skew_words[lane] = random_range(0, 3);
      lane_ppm[lane] = 0;
      lane_period_ns[lane] = LANE_PERIOD_NS;
      lane_phase_ns[lane] = real'(random_range(0, 999)) * lane_period_ns[lane] / 1000.0;
      lane_start_ns[lane] = 20.0 + real'(8 + lane_skew_words[lane]) * LANE_PERIOD_NS
                            + real'(random_range(0, 99)) * 0.001;
    end
    note($sformatf("lane skew %0d %0d %0d %0d words, equal clocks",
                   lane_skew_words[0], lane_skew_words[1], lane_skew_words[2], lane_skew_words[3]));
  endtask

  // The resets are held for the given length after the last lane clock starts
  task automatic bring_up(input real length_ns = 20.0);
    longint up_cycle;
    real latest_phase_ns;
    core_rst_n = 1'b0;
    latest_phase_ns = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      rx_rst_n[lane] = 1'b0;
      if (lane_phase_ns[lane] > latest_phase_ns)
        latest_phase_ns = lane_phase_ns[lane];
    end
    #(latest_phase_ns + length_ns);
    for (int lane = 0; lane < 4; lane++)
      rx_rst_n[lane] = 1'b1;
    #0.3;
    core_rst_n = 1'b1;
    wait_link_up(0, 12000, up_cycle);
    note($sformatf("link up, ping sent at cycle %0d", up_cycle));
    check_counters("after bring-up");
  endtask

  // The lane's reset ends this many words before its next marker
  localparam int LANE_RELEASE_WORDS = 20;

  task automatic lane_reset(input int lane, input real length_ns, input real phase_ns, input int probes);
    real release_ns;
    longint released;
    longint up_cycle;
    longint enqueued_before;
    int queues [$];
    quiesce_grants();
    while (lane_next_marker_ns[lane] - $realtime < length_ns + 60.0 + real'(LANE_RELEASE_WORDS) * LANE_PERIOD_NS)
      @(posedge core_clk);
    release_ns = lane_next_marker_ns[lane] - real'(LANE_RELEASE_WORDS) * LANE_PERIOD_NS;
    while ($realtime < release_ns - length_ns - 2.0 * core_period_ns)
      @(posedge core_clk);
    @(posedge core_clk);
    #(phase_ns);
    rx_rst_n[lane] = 1'b0;
    send_idle(LOOKAHEAD);
    pick_queues(probes, -1, queues);
    foreach (queues[index])
      send_probe(queues[index], 1000 + index, PROBE_DROPPED);
    #(length_ns - 2.0 * core_period_ns);
    force_access = 6;
    enqueued_before = enqueued;
    #(2.0 * core_period_ns);
    rx_rst_n[lane] = 1'b1;
    @(posedge core_clk);
    released = cycle;
    wait_cycles(6);
    if (enqueued == enqueued_before && traffic_on)
      fail($sformatf("no enqueue taken around the end of lane %0d's reset", lane));
    wait_link_up(released, 5 * 2200, up_cycle);
    note($sformatf("lane %0d reset %0.1f ns, link back %0d cycles after release (%0.2f metaframes)",
                   lane, length_ns, up_cycle - released,
                   real'(up_cycle - released) * core_period_ns / metaframe_ns));
    // Lock at the second marker after release, deskew at the next metaframe
    // start at the latest
    if (real'(up_cycle - released) * core_period_ns > 2.1 * metaframe_ns)
      fail($sformatf("link took more than 2.1 metaframes to return after lane %0d's reset", lane));
    expect_counter(CNT_DESKEW_RESTARTS, 1, 1);
    expect_counter(CNT_LOCK_LOSSES, 0, 1);
    release_grants();
    wait_cycles(400);
  endtask

  // Core reset: probes at link rate while the core is in reset and
  // initializes, and an enqueue waiting from the first cycle after release.
  task automatic core_reset(input real length_ns, input int probe_cells, input int probe_queue_count,
                            output int probe_queues [$]);
    longint released;
    longint up_cycle;
    longint cells_before;
    quiesce_grants();
    pick_queues(probe_queue_count, -1, probe_queues);
    @(posedge core_clk);
    #(0.1 * core_period_ns);
    core_rst_n = 1'b0;
    cells_before = transmitted;
    for (int index = 0; index < probe_cells; index++)
      send_probe(probe_queues[index % probe_queue_count], 1000, PROBE_DROPPED);
    #(length_ns);
    core_rst_n = 1'b1;
    force_access = 4;
    @(posedge core_clk);
    released = cycle;
    wait_cycles(INIT_CYCLES);
    expect_counter(CNT_INIT_DROPS, 0, transmitted - cells_before + 64);
    expect_counter(CNT_DESKEW_RESTARTS, 0, 1);
    while (first_enqueue_after_release < 0 && cycle - released < INIT_CYCLES + 64)
      @(posedge core_clk);
    if (first_enqueue_after_release < released + INIT_CYCLES
        || first_enqueue_after_release > released + INIT_CYCLES + 16)
      fail($sformatf("first enqueue after core reset came %0d cycles after release",
                     first_enqueue_after_release - released));
    else
      note($sformatf("first enqueue %0d cycles after core reset release", first_enqueue_after_release - released));
    wait_link_up(released, 3 * 2200, up_cycle);
    release_grants();
    note($sformatf("core reset %0.1f ns, link back %0d cycles after release", length_ns, up_cycle - released));
  endtask

  // Runs

  task automatic run_smoke();
    int queues [$];
    int queue_a;
    int queue_b;
    int queue_c;
    int queue_d;
    int queue_e;
    int probe;
    int all [$];
    logic [111:0] fields;
    cell_t link_cell;
    configure_lanes(1'b0);
    start_clocks();
    bring_up();

    // Register reset values, write then read, read-only and unused addresses
    expect_register(REG_STATUS, STATUS_UP);
    for (int class_id = 0; class_id < 8; class_id++) begin
      expect_register(REG_REQ_THRESHOLD + 12'(class_id), REQ_THRESHOLD_RESET);
      expect_register(REG_REQ_SIZE + 12'(class_id), REQ_SIZE_RESET);
    end
    send_write(REG_REQ_THRESHOLD + 12'd7, 32'h0002_0006);
    expect_register(REG_REQ_THRESHOLD + 12'd7, 32'h0002_0006);
    send_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, STATUS_UP);
    send_write(12'h7FF, 32'h1234_5678);
    expect_register(12'h7FF, 32'h0);
    send_write(REG_REQ_THRESHOLD + 12'd7, REQ_THRESHOLD_RESET);
    expect_register(REG_REQ_THRESHOLD + 12'd7, REQ_THRESHOLD_RESET);
    for (int class_id = 0; class_id < 8; class_id++) begin
      send_write(REG_REQ_THRESHOLD + 12'(class_id), 32'(class_id + 2) | (32'(class_id) << 16));
      send_write(REG_REQ_SIZE + 12'(class_id), 32'h0100_0000 * 32'(class_id) + 32'(1000 * class_id + 7));
    end
    for (int class_id = 0; class_id < 8; class_id++) begin
      expect_register(REG_REQ_THRESHOLD + 12'(class_id), 32'(class_id + 2) | (32'(class_id) << 16));
      expect_register(REG_REQ_SIZE + 12'(class_id), 32'h0100_0000 * 32'(class_id) + 32'(1000 * class_id + 7));
    end
    for (int class_id = 0; class_id < 8; class_id++) begin
      send_write(REG_REQ_THRESHOLD + 12'(class_id), REQ_THRESHOLD_RESET);
      send_write(REG_REQ_SIZE + 12'(class_id), REQ_SIZE_RESET);
    end
    send_write(REG_QUEUE_SELECT, 32'h0000_1ABC);
    expect_register(REG_QUEUE_SELECT, 32'h0000_1ABC);

    // One queue, three descriptors and one grant
    sched_auto = 1'b0;
    pick_queues(4, 2, queues);
    queue_a = queues[0];
    enqueue(queue_a, 1500);
    enqueue(queue_a, 700);
    enqueue(queue_a, 64);
    expect_request(queue_a, 12000, 1'b0, 400);
    wait_cycles(100);
    if (count_requests(queue_a) != 0)
      fail("more than one request for a queue with one grant due");
    send_grant(queue_a, 12000);
    wait_empty(queue_a, 600);

    // ON 1 and OFF 0 with a small grant: the second descriptor must not strand
    pick_queues(1, 4, queues);
    queue_b = queues[0];
    send_write(REG_REQ_THRESHOLD + 12'd4, 32'h0000_0001);
    settle();
    enqueue(queue_b, 1500);
    enqueue(queue_b, 1500);
    expect_request(queue_b, 12000, 1'b1, 400);
    send_grant(queue_b, 1000);
    expect_request(queue_b, 12500, 1'b1, 600);
    send_grant(queue_b, 12500);
    wait_empty(queue_b, 600);
    send_write(REG_REQ_THRESHOLD + 12'd4, REQ_THRESHOLD_RESET);

    // Backlog mode asks for the depth shifted by the class's backlog shift
    pick_queues(1, 6, queues);
    queue_c = queues[0];
    send_write(REG_REQ_SIZE + 12'd6, 32'h0B00_03E8);
    settle();
    for (int index = 0; index < 6; index++)
      enqueue(queue_c, 1500);
    expect_request(queue_c, 1000, 1'b0, 400);
    wait_enqueued();
    wait_cycles(40);
    send_grant(queue_c, 1000);
    expect_request(queue_c, 500 + (5 << 11), 1'b1, 600);
    send_grant(queue_c, 500 + (5 << 11));
    wait_empty(queue_c, 800);

    // A backlog size past the request field saturates the requested credit
    pick_queues(1, 6, queues);
    queue_e = queues[0];
    send_write(REG_REQ_SIZE + 12'd6, 32'h0F00_2EE0);
    settle();
    for (int index = 0; index < 70; index++)
      enqueue(queue_e, 64);
    expect_request(queue_e, 12000, 1'b0, 400);
    wait_enqueued();
    wait_cycles(40);
    send_grant(queue_e, 1);
    expect_request(queue_e, REQUEST_MAX, 1'b1, 600);
    send_grant(queue_e, BALANCE_MAX);
    wait_empty(queue_e, 1200);
    send_write(REG_REQ_SIZE + 12'd6, REQ_SIZE_RESET);
    settle();
    sched_auto = 1'b1;

    // Field extremes
    enq_plan.push_back(make_descriptor(13'd0, 0, 37'h1F_FFFF_FFFF));
    enq_plan.push_back(make_descriptor(13'd8191, 16383, 37'h0));
    enq_plan.push_back(make_descriptor(13'd8191, 1, 37'h15_5555_5555));
    enq_plan.push_back(make_descriptor(13'd8191, 8191, 37'h0A_AAAA_AAAA));
    touched[0] = 1'b1;
    touched[8191] = 1'b1;
    drain(3000);

    // Bad cells: a grant with a broken CRC, idle cells with broken CRCs and unknown types
    pick_queues(1, -1, queues);
    probe = queues[0];
    probe_expect[probe] = PROBE_DROPPED;
    link_cell = grant_cell(13'(probe), 777, META_BAD_CRC);
    link_cell.bits[3] = ~link_cell.bits[3];
    send(link_cell);
    link_cell = idle_cell();
    link_cell.bits[127] = ~link_cell.bits[127];
    link_cell.meta.kind = META_BAD_CRC;
    send(link_cell);
    link_cell.bits = idle_cell().bits ^ 128'h1;
    send(link_cell);
    fields = '0;
    fields[111:108] = 4'd9;
    link_cell.bits = seal_cell(fields);
    link_cell.meta = blank_meta(META_BAD_TYPE);
    send(link_cell);
    fields[111:108] = 4'd15;
    fields[107:95] = 13'(probe);
    link_cell.bits = seal_cell(fields);
    send(link_cell);
    settle();
    check_counters("after bad cells");

    // Pause before the descriptor arrives, then resume
    pick_queues(1, -1, queues);
    queue_d = queues[0];
    send_grant(queue_d, 50000);
    send_flow(queue_d, 1'b1);
    settle();
    enqueue(queue_d, 400);
    enqueue(queue_d, 400);
    wait_enqueued();
    wait_cycles(300);
    if (queue_count[queue_d] != 2)
      fail("a paused queue sent a descriptor");
    all = {queue_d};
    check_queues(all, 0, "paused queue");
    send_flow(queue_d, 1'b0);
    wait_empty(queue_d, 600);

    // Counter clear
    send_write(REG_COUNTERS + 12'(CNT_CRC_ERRORS), 32'h0);
    send_write(REG_COUNTERS + 12'(CNT_BAD_CELLS), 32'h1);
    settle();
    check_counters("after clearing");

    // Some mixed traffic to finish
    pick_queues(32, -1, queues);
    start_traffic(queues, 60);
    wait_cycles(1500);
    drain(4000);
    settle();
    touched_queues(200, all);
    check_queues(all, 0, "end of run");
    check_counters("end of run");
  endtask

  task automatic run_throughput(input int queue_count, input int class_only, input int window,
                                input int creq_percent, input logic print_figure);
    int queues [$];
    int sample [$];
    longint start_count;
    longint start_cycle;
    real throughput;
    configure_lanes(1'b0);
    start_clocks();
    bring_up();
    pick_queues(queue_count, class_only, queues);
    expect_counter(CNT_LISTING_DEFERRED, 0, 65535);
    creq_ready_percent = creq_percent;
    deq_ready_percent = 100;
    start_traffic(queues, 100);
    wait_cycles(3000);
    start_count = dequeued;
    start_cycle = cycle;
    wait_cycles(window);
    throughput = 100.0 * real'(dequeued - start_count) / (real'(cycle - start_cycle) / 2.0);
    note($sformatf("%0d descriptors out in %0d cycles, %0.2f%% of one per two cycles, %0d held",
                   dequeued - start_count, cycle - start_cycle, throughput, outstanding));
    if (print_figure)
      $display("FIGURE throughput_pct %0.2f", throughput);
    else if (throughput < 90.0)
      fail($sformatf("sustained throughput %0.2f%% is below 90%% of peak", throughput));
    if (!print_figure) begin
      deq_ready_percent = 60;
      creq_ready_percent = 70;
      wait_cycles(2000);
      deq_ready_percent = 100;
      creq_ready_percent = 100;
    end
    drain(40000);
    settle();
    for (int index = 0; index < queues.size() && index < 256; index++)
      sample.push_back(queues[index]);
    check_queues(sample, 0, "end of run");
    check_counters("end of run");
  endtask

  // Traffic at full peak to the bank-0 queues of a random draw of unused
  // queues, each granted credit for the whole run
  task automatic start_one_bank(input int drawn, input int count, output int queues [$]);
    int all [$];
    pick_queues(drawn, -1, all);
    queues = {};
    foreach (all[index])
      if (queue_bank(13'(all[index])) == 0 && queues.size() < count)
        queues.push_back(all[index]);
    foreach (queues[index]) begin
      send_grant(queues[index], 100000);
      send_idle(1);
    end
    settle();
    start_traffic(queues, 100);
    wait_cycles(1000);
  endtask

  // Every queue on one state bank
  task automatic run_one_bank();
    int queues [$];
    int sample [$];
    longint start_count;
    longint start_cycle;
    real throughput;
    start_one_bank(4600, 1024, queues);
    start_count = dequeued;
    start_cycle = cycle;
    wait_cycles(6000);
    throughput = 100.0 * real'(dequeued - start_count) / (real'(cycle - start_cycle) / 2.0);
    note($sformatf("%0d queues on one bank: %0.2f%% of peak", queues.size(), throughput));
    $display("FIGURE one_bank_throughput_pct %0.2f", throughput);
    if (throughput < 50.0)
      fail($sformatf("one-bank throughput %0.2f%% is below half of peak", throughput));
    drain(20000);
    settle();
    for (int index = 0; index < 128; index++)
      sample.push_back(queues[index]);
    check_queues(sample, 3, "after one-bank traffic");
    check_counters("after one-bank traffic");
  endtask

  // Queue state at the end of a run: the first of the traffic queues and
  // every queue of the directed step
  task automatic check_end(input int queues [$], input int count, input int directed [$], input int spacing);
    int sample [$];
    for (int index = 0; index < count && index < queues.size(); index++)
      sample.push_back(queues[index]);
    sample = {sample, directed};
    check_queues(sample, spacing, "end of run");
    check_counters("end of run");
  endtask

  // One-bank traffic beside a grant burst to other queues of the same bank.
  // The burst keeps the link-operation FIFO above its watermark, so that
  // every slot masks bank 0 and entries retire only in the slots that the
  // high-water mark leaves empty.
  task automatic run_cache_fill();
    int queues [$];
    int burst [$];
    int drops;
    configure_lanes(1'b0);
    start_clocks();
    bring_up();
    start_one_bank(2400, 256, queues);
    send_burst(160, burst);
    wait_cycles(1000);
    drain(20000);
    settle();
    check_burst(burst, drops);

    // One queue fewer than the mark fits, one more does not
    ring_burst(CACHE_HIGH_WATER - 1, 30, drops);
    if (drops != 0)
      fail($sformatf("%0d grants dropped while cycling over %0d queues of one bank, which fit in the cache",
                     drops, CACHE_HIGH_WATER - 1));
    ring_burst(CACHE_HIGH_WATER + 1, 30, drops);
    if (drops == 0)
      fail($sformatf("no grant dropped while cycling over %0d queues of one bank, past the high-water mark",
                     CACHE_HIGH_WATER + 1));
    check_end(queues, 96, burst, 3);
  endtask

  // More eligible queues than the ready FIFO holds, one descriptor each, with
  // deq_ready held low
  task automatic fill_ready_fifo(input int count, output int queues [$]);
    pick_queues(count, -1, queues);
    foreach (queues[index]) begin
      send_grant(queues[index], 100000);
      send_idle(1);
    end
    settle();
    deq_ready_percent = 0;
    foreach (queues[index])
      enqueue(queues[index], random_range(64, 1518));
    wait_enqueued();
    wait_cycles(200);
  endtask

  // Listings deferred at a full ready FIFO must be found by the scan while
  // traffic runs at full peak, where the scan has one slot in 64. The wait
  // of each unlisted queue runs from deq_ready rising to its descriptor out.
  // The scan bound counts only cycles in which the ready FIFO has room, which
  // the ports do not show, so the traffic uses 128 queues, too few to fill it.
  task automatic run_relist_peak();
    int queues [$];
    int unlisted [$];
    int others [$];
    longint start;
    longint start_count;
    longint served [$];
    longint waited;
    longint longest;
    longint bound;
    int left;
    configure_lanes(1'b0);
    start_clocks();
    bring_up();
    fill_ready_fifo(600, queues);
    read_queues(queues, 0);
    // A queue whose descriptor already waits in the output buffer is empty
    // inside the block, and is neither listed nor deferred
    foreach (queues[index])
      if (!queue_state_read[queues[index]][16] && queue_state_read[queues[index]][13:0] != 0)
        unlisted.push_back(queues[index]);
    note($sformatf("%0d of 600 eligible queues unlisted with the ready FIFO full", unlisted.size()));
    if (unlisted.size() == 0)
      fail("no queue was left unlisted");
    expect_counter(CNT_LISTING_DEFERRED, unlisted.size(), 65535);

    // One pass of 8,192 visits at one slot in 64, and then the wait behind
    // a full ready FIFO
    bound = 64 * SCAN_PASS + 2 * READY_FIFO_IDS;
    pick_queues(128, -1, others);
    deq_ready_percent = 100;
    start_traffic(others, 100);
    start = cycle;
    start_count = dequeued;
    foreach (unlisted[index])
      served.push_back(-1);
    left = unlisted.size();
    while (left > 0 && cycle - start < bound + 20000) begin
      @(posedge core_clk);
      foreach (unlisted[index])
        if (served[index] < 0 && queue_count[unlisted[index]] == 0) begin
          served[index] = cycle - start;
          left--;
        end
    end
    longest = 0;
    foreach (served[index]) begin
      waited = served[index] < 0 ? cycle - start : served[index];
      if (waited > longest)
        longest = waited;
    end
    if (left > 0)
      fail($sformatf("%0d unlisted queues not served within %0d cycles", left, bound + 20000));
    $display("FIGURE relist_wait_cycles %0d", longest);
    note($sformatf("longest wait of an unlisted queue %0d cycles, bound %0d, throughput meanwhile %0.2f%%",
                   longest, bound, 100.0 * real'(dequeued - start_count) / (real'(cycle - start) / 2.0)));
    if (longest > bound)
      fail($sformatf("an unlisted queue waited %0d cycles, more than one scan pass at full peak", longest));
    drain(20000);
    settle();
    check_end(others, 128, unlisted, 0);
  endtask

  task automatic run_latency();
    int queues [$];
    int gap;
    configure_lanes(1'b0);
    start_clocks();
    bring_up();
    sched_auto = 1'b0;
    pick_queues(64, -1, queues);
    foreach (queues[index])
      send_grant(queues[index], 400000);
    settle();
    measure_latency = 1'b1;
    for (int index = 0; index < 420; index++) begin
      gap = random_range(0, 9);
      wait_cycles(gap);
      enqueue(queues[index % 64], random_range(64, 1518));
      wait_enqueued();
      while (outstanding > 0 && cycle - last_enqueue_cycle < 200)
        @(posedge core_clk);
      if (outstanding > 0)
        fail("a single descriptor to a queue with credit did not come out");
    end
    measure_latency = 1'b0;
    note($sformatf("%0d samples, worst %0d cycles", latency_samples, latency_worst));
    if (latency_samples < 400)
      fail("too few latency samples");
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (request_log.size() != 0)
      fail($sformatf("%0d requests from queues that hold credit", request_log.size()));
    drain(1000);
    settle();
    check_queues(queues, 0, "end of run");
    check_counters("end of run");
  endtask

  // A word dropped or inserted on one lane in the middle of a metaframe.
  // Probes before the fault must apply, probes after it must not.
  task automatic link_fault(input int lane, input int kind, input int slot);
    longint target;
    longint base;
    longint fault_cycle;
    longint up_cycle;
    int failures_before;
    int passes_before;
    real bound;
    string what;
    int queues [$];
    quiesce_grants();
    target = lane_metaframe[0];
    for (int index = 1; index < 4; index++)
      if (lane_metaframe[index] > target)
        target = lane_metaframe[index];
    target = target + 1;
    base = target * PAYLOAD_WORDS;
    pick_queues(24, -1, queues);
    for (int index = 0; index < 8; index++) begin
      probe_expect[queues[index]] = PROBE_APPLIED;
      slot_cells[base + slot - 400 + index * 40] = grant_cell(13'(queues[index]), 3000 + index * 7, META_PROBE);
    end
    for (int index = 8; index < 24; index++) begin
      probe_expect[queues[index]] = PROBE_DROPPED;
      slot_cells[base + slot + (index - 8) * 37] = grant_cell(13'(queues[index]), 32 * (160 + index) + 17, META_PROBE);
    end
    failures_before = fault_crc_failures[lane];
    passes_before = fault_crc_passes[lane];
    fault_slot[lane] = slot;
    fault_kind[lane] = kind;
    fault_metaframe[lane] = target;
    fault_done[lane] = 1'b0;
    while (!fault_done[lane])
      @(posedge core_clk);
    fault_cycle = cycle - longint'(($realtime - fault_ns[lane]) / core_period_ns);
    if (fault_crc_passes[lane] != passes_before)
      fail("a cell corrupted by the fault still has a good CRC; the bench must choose other cells");
    expect_counter(CNT_CRC_ERRORS, fault_crc_failures[lane] - failures_before, fault_crc_failures[lane] - failures_before);
    expect_counter(CNT_DESKEW_RESTARTS, 1, 1);
    wait_link_up(fault_cycle, 5 * 2200, up_cycle);
    what = kind == FAULT_DROP ? "dropped word" : "inserted word";
    note($sformatf("%s on lane %0d at payload word %0d: %0d cells failed their CRC, link back %0d cycles later (%0.2f metaframes)",
                   what, lane, slot,
                   fault_crc_failures[lane] - failures_before, up_cycle - fault_cycle,
                   real'(up_cycle - fault_cycle) * core_period_ns / metaframe_ns));
    // The suspect flag clears at the second marker after the miss for a
    // dropped word and at the first for an inserted one, and deskew follows
    // within the skew window.
    bound = real'(PAYLOAD_WORDS - slot) / real'(PAYLOAD_WORDS) + (kind == FAULT_DROP ? 2.0 : 1.0) + 0.15;
    if (real'(up_cycle - fault_cycle) * core_period_ns > bound * metaframe_ns)
      fail($sformatf("link took more than %0.2f metaframes to return after a %s", bound, what));
    release_grants();
  endtask

  task automatic run_lanes();
    int queues [$];
    int all [$];
    configure_lanes(1'b1);
    start_clocks();
    bring_up();
    pick_queues(128, -1, queues);
    creq_ready_percent = 90;
    deq_ready_percent = 95;
    start_traffic(queues, 50);
    wait_cycles(1500);
    link_fault(2, FAULT_DROP, 700);
    wait_cycles(500);
    link_fault(0, FAULT_INSERT, 1300);
    wait_cycles(500);
    drain(20000);
    settle();
    touched_queues(400, all);
    check_queues(all, 0, "end of run");
    check_counters("end of run");
    clear_each_counter();
    for (int lane = 0; lane < 4; lane++)
      if (lane_underruns[lane] != 0)
        fail("the link transmitter ran out of cells");
  endtask

  // Lane limits

  function automatic longint next_metaframe();
    longint latest;
    latest = lane_metaframe[0];
    for (int lane = 1; lane < 4; lane++)
      if (lane_metaframe[lane] > latest)
        latest = lane_metaframe[lane];
    return latest + 1;
  endfunction

  task automatic place_probe(input longint cell_index, input int queue, input longint credit, input int expectation);
    probe_expect[queue] = expectation;
    slot_cells[cell_index] = grant_cell(13'(queue), credit, META_PROBE);
  endtask

  task automatic wait_lanes_past(input longint cell_index);
    logic behind;
    behind = 1'b1;
    while (behind) begin
      @(posedge core_clk);
      behind = 1'b0;
      for (int lane = 0; lane < 4; lane++)
        if (lane_next_cell[lane] <= cell_index)
          behind = 1'b1;
    end
  endtask

  // Holds a lane's clock for some words once it has sent the given cell. Its
  // words then arrive that much later and none is lost.
  task automatic pause_lane(input int lane, input longint cell_index, input int words);
    pause_cell[lane] = cell_index;
    pause_words[lane] = words;
  endtask

  // Markers hidden on one lane for some metaframes in a row. Two misses keep
  // the lane locked and the next marker clears its suspect flag. The third
  // drops lock, and the lane locks again at the second marker after that.
  task automatic missed_markers(input int lane, input int count);
    longint first;
    longint back;
    int queues [$];
    int lost;
    quiesce_grants();
    first = next_metaframe() + 1;
    lost = count == 3 ? 4 : count;
    back = count == 3 ? first + 5 : first + count;
    pick_queues(lost + 2, -1, queues);
    for (int index = 0; index < lost; index++)
      place_probe((first + index) * PAYLOAD_WORDS + 700, queues[index], 2000 + index, PROBE_DROPPED);
    place_probe(back * PAYLOAD_WORDS + 300, queues[lost], 2500, PROBE_APPLIED);
    place_probe(back * PAYLOAD_WORDS + 1500, queues[lost + 1], 2600, PROBE_APPLIED);
    hide_from[lane] = first;
    hide_count[lane] = count;
    expect_counter(CNT_DESKEW_RESTARTS, 1, 1);
    expect_counter(CNT_LOCK_LOSSES, count == 3 ? 1 : 0, count == 3 ? 1 : 0);
    wait_lanes_past(back * PAYLOAD_WORDS + 1600);
    note($sformatf("%0d markers hidden on lane %0d from metaframe %0d, link expected back at metaframe %0d",
                   count, lane, first, back));
    release_grants();
    settle();
    check_queues(queues, 0, $sformatf("%0d missed markers", count));
    check_counters($sformatf("after %0d missed markers", count));
  endtask

  // A lane reset ends just before a cell whose word on this lane looks like
  // the lane's own marker. The lane takes it for one, finds no marker at the
  // place that it gives, and hunts again. The real marker went by during
  // the check, so the lane locks one metaframe later than it would have.
  task automatic false_marker(input int lane);
    longint current;
    longint cell_index;
    real release_ns;
    int lead;
    logic [111:0] fields;
    cell_t link_cell;
    int queues [$];
    if (lane == 0) begin
      fail("the false marker needs a lane whose word holds no CRC bits");
      return;
    end
    quiesce_grants();

    // This lane first, by four words or more, so that its lock decides the
    // deskew
    lead = 4 + lane_skew_words[lane] + 3;
    for (int other = 0; other < 4; other++)
      if (other != lane)
        pause_lane(other, next_metaframe() * PAYLOAD_WORDS + 900, lead);
    wait_lanes_past((next_metaframe() + 1) * PAYLOAD_WORDS);

    while (lane_next_marker_ns[lane] - $realtime < 200.0)
      @(posedge core_clk);
    current = lane_metaframe[lane];
    cell_index = current * PAYLOAD_WORDS + PAYLOAD_WORDS - 8;
    fields = '0;
    fields[111:108] = 4'd9;
    fields[32 * lane + 15 -: 32] = {MARKER_PATTERN, 2'b00, 2'(lane), 2'b00, 2'd3};
    link_cell.bits = seal_cell(fields);
    link_cell.meta = blank_meta(META_IDLE);
    slot_cells[cell_index] = link_cell;
    pick_queues(3, -1, queues);
    place_probe((current + 2) * PAYLOAD_WORDS + 700, queues[0], 1700, PROBE_DROPPED);
    place_probe((current + 3) * PAYLOAD_WORDS + 700, queues[1], 1800, PROBE_APPLIED);
    place_probe((current + 3) * PAYLOAD_WORDS + 1500, queues[2], 1900, PROBE_APPLIED);

    release_ns = lane_next_marker_ns[lane] - real'(LANE_RELEASE_WORDS) * LANE_PERIOD_NS;
    while ($realtime < release_ns - 30.0)
      @(posedge core_clk);
    rx_rst_n[lane] = 1'b0;
    #(release_ns - $realtime);
    rx_rst_n[lane] = 1'b1;
    expect_counter(CNT_DESKEW_RESTARTS, 1, 1);
    expect_counter(CNT_LOCK_LOSSES, 0, 1);
    wait_lanes_past((current + 3) * PAYLOAD_WORDS + 1600);

    // Back in step
    pause_lane(lane, (current + 4) * PAYLOAD_WORDS + 900, lead);
    wait_lanes_past((current + 4) * PAYLOAD_WORDS + 1000);
    release_grants();
    settle();
    check_queues(queues, 0, "false marker while hunting");
    check_counters("after a false marker");
  endtask

  // Lanes 1 to 3 stop for 60 words while lane 0 keeps going, so lane 0's
  // buffer fills and drops words. What it holds still forms good cells, and
  // the suspect word after the drops restarts deskew. Lane 0 then waits as
  // long, in two halves so that the other buffers never fill, which puts the
  // lanes back in step.
  task automatic lane_overflow(input int slot);
    longint base;
    int kept [$];
    int filler [$];
    int lost [$];
    quiesce_grants();
    base = (next_metaframe() + 1) * PAYLOAD_WORDS + slot;
    claim_queues(45, -1, kept);
    claim_queues(24, -1, filler);
    claim_queues(12, -1, lost);
    foreach (kept[index])
      place_probe(base - 24 + index, kept[index], 3000 + 7 * index, PROBE_APPLIED);
    foreach (filler[index])
      place_probe(base + 21 + index, filler[index], 0, PROBE_APPLIED);
    foreach (lost[index])
      place_probe(base + 60 + 37 * index, lost[index], 4000 + 11 * index, PROBE_DROPPED);
    for (int lane = 1; lane < 4; lane++)
      pause_lane(lane, base, 60);
    pause_lane(0, base + 60, 30);
    expect_counter(CNT_DESKEW_RESTARTS, 1, 1);
    wait_lanes_past(base + 100);
    pause_lane(0, base + 600, 30);
    wait_lanes_past(base + 60 + 37 * 12);
    wait_lanes_past((next_metaframe() + 1) * PAYLOAD_WORDS + 400);
    release_grants();
    settle();
    kept = {kept, filler, lost};
    check_queues(kept, 0, "lane 0 buffer overflow");
    check_counters("after a lane buffer overflow");
  endtask

  // One lane's start word comes 35 words ahead of the others', and the lane
  // then stops for 45 words, so its buffer stays nearly empty. Its head must
  // still give way after the 24-cycle hold, and the link may deskew only at
  // the next metaframe, where the lane is 10 words late.
  task automatic early_lane(input int lane);
    longint first;
    int queues [$];
    quiesce_grants();
    first = next_metaframe() + 1;
    pick_queues(8, -1, queues);
    for (int index = 0; index < 4; index++) begin
      place_probe((first + 1) * PAYLOAD_WORDS + 300 + 400 * index, queues[index], 1200 + index, PROBE_DROPPED);
      place_probe((first + 2) * PAYLOAD_WORDS + 300 + 400 * index, queues[index + 4], 1300 + index, PROBE_APPLIED);
    end
    hide_from[(lane + 2) % 4] = first;
    hide_count[(lane + 2) % 4] = 1;
    for (int other = 0; other < 4; other++)
      if (other != lane)
        pause_lane(other, first * PAYLOAD_WORDS + 1000, 35);
    pause_lane(lane, (first + 1) * PAYLOAD_WORDS + 5, 45);
    expect_counter(CNT_DESKEW_RESTARTS, 1, 1);
    wait_lanes_past((first + 2) * PAYLOAD_WORDS + 1600);
    release_grants();
    settle();
    check_queues(queues, 0, $sformatf("lane %0d 35 words early", lane));
    check_counters($sformatf("after lane %0d ran 35 words early", lane));
  endtask

  task automatic run_lane_limits();
    int queues [$];
    int all [$];
    configure_lanes_steady();
    start_clocks();
    bring_up();
    pick_queues(64, -1, queues);
    start_traffic(queues, 40);

    missed_markers(3, 2);
    missed_markers(3, 3);
    false_marker(2);

    // Two fills, each after a lane reset and one word apart, so that the
    // core has read an odd number of lane 0 words at one fill and an even
    // number at the other
    lane_reset(0, 20.0, 0.0, 2);
    lane_overflow(700);
    lane_reset(0, 20.0, 0.0, 2);
    lane_overflow(701);

    for (int lane = 0; lane < 4; lane++)
      early_lane(lane);

    drain(10000);
    settle();
    touched_queues(400, all);
    check_queues(all, 0, "end of run");
    check_counters("end of run");
    for (int lane = 0; lane < 4; lane++)
      if (lane_underruns[lane] != 0)
        fail("the link transmitter ran out of cells");
  endtask

  task automatic run_reset_alone();
    int queues [$];
    int probes [$];
    int all [$];
    int lagging;
    configure_lanes(1'b0);
    start_clocks();
    bring_up();
    pick_queues(128, -1, queues);
    creq_ready_percent = 90;
    deq_ready_percent = 90;
    start_traffic(queues, 60);
    wait_cycles(800);
    lagging = 0;
    for (int lane = 1; lane < 4; lane++)
      if (lane_skew_words[lane] > lane_skew_words[lagging])
        lagging = lane;
    lane_reset(lagging, 30.0, 0.2, 4);
    for (int lane = 0; lane < 4; lane++)
      if (lane != lagging)
        lane_reset(lane, 25.0 + 5.0 * lane, 0.3 * lane, 4);
    drain(10000);
    settle();
    touched_queues(400, all);
    check_queues(all, 0, "after lane resets");
    check_counters("after lane resets");
    start_traffic(queues, 60);

    // Core reset in mid-traffic, then traffic to new queues
    wait_cycles(500);
    core_reset(40.0, 400, 32, probes);
    pick_queues(128, -1, queues);
    start_traffic(queues, 60);
    wait_cycles(1500);
    drain(10000);
    settle();
    touched_queues(400, all);
    check_queues(all, 0, "after core reset");
    check_counters("end of run");
  endtask

  task automatic run_reset_min();
    int queues [$];
    int probes [$];
    int all [$];
    longint released;
    longint up_cycle;
    configure_lanes(1'b0);
    start_clocks();
    bring_up(10.0);
    pick_queues(64, -1, queues);
    creq_ready_percent = 95;
    deq_ready_percent = 95;
    start_traffic(queues, 50);

    // Core alone, released at successive core cycles after a lane clock edge
    for (int step = 0; step < 4; step++) begin
      wait_cycles(random_range(100, 700));
      quiesce_grants();
      @(posedge rx_clk[0]);
      #(real'(step) * core_period_ns + 0.05);
      core_rst_n = 1'b0;
      pick_queues(32, -1, probes);
      for (int index = 0; index < 1700; index++)
        send_probe(probes[index % 32], 1000, PROBE_DROPPED);
      #10.0;
      core_rst_n = 1'b1;
      force_access = 4;
      @(posedge core_clk);
      released = cycle;
      wait_cycles(INIT_CYCLES - 8);
      expect_counter(CNT_INIT_DROPS, 0, 2200);
      expect_counter(CNT_DESKEW_RESTARTS, 0, 1);
      while (first_enqueue_after_release < 0 && cycle - released < INIT_CYCLES + 64)
        @(posedge core_clk);
      if (first_enqueue_after_release < released + INIT_CYCLES
          || first_enqueue_after_release > released + INIT_CYCLES + 16)
        fail($sformatf("first enqueue after a 10 ns core reset came %0d cycles after release",
                       first_enqueue_after_release - released));
      wait_link_up(released, 3 * 2200, up_cycle);
      release_grants();
      note($sformatf("10 ns core reset %0d: link back %0d cycles after release", step, up_cycle - released));
      check_queues(probes, 0, "probes sent during core reset and initialization");
      check_counters("after a 10 ns core reset");
      start_traffic(queues, 50);
    end

    // Each lane alone, released at successive quarter core cycles
    for (int lane = 0; lane < 4; lane++)
      lane_reset(lane, 10.0, 0.25 * real'(lane) * core_period_ns, 2);
    settle();
    check_counters("after 10 ns lane resets");

    // All five together, released at once and then one core cycle apart
    for (int step = 0; step < 2; step++) begin
      wait_cycles(random_range(100, 400));
      quiesce_grants();
      @(posedge core_clk);
      #0.3;
      pick_queues(32, -1, probes);
      for (int index = 0; index <= 4; index++) begin
        if (index == 0)
          core_rst_n = 1'b0;
        else
          rx_rst_n[index - 1] = 1'b0;
        if (step == 1)
          #(core_period_ns);
      end
      for (int index = 0; index < 600; index++)
        send_probe(probes[index % 32], 1000, PROBE_DROPPED);
      if (step == 1)
        #(10.0 - 4.0 * core_period_ns);
      else
        #10.0;
      for (int index = 0; index <= 4; index++) begin
        if (index == 0)
          core_rst_n = 1'b1;
        else
          rx_rst_n[index - 1] = 1'b1;
        if (step == 1)
          #(core_period_ns);
      end
      force_access = 4;
      @(posedge core_clk);
      released = cycle;
      wait_cycles(INIT_CYCLES - 8);
      expect_counter(CNT_INIT_DROPS, 0, 2200);
      expect_counter(CNT_DESKEW_RESTARTS, 0, 1);
      expect_counter(CNT_LOCK_LOSSES, 0, 4);
      wait_link_up(released, 4 * 2200, up_cycle);
      release_grants();
      note($sformatf("all resets together (%s): link back %0d cycles after release (%0.2f metaframes)",
                     step == 0 ? "one release" : "staggered", up_cycle - released,
                     real'(up_cycle - released) * core_period_ns / metaframe_ns));
      if (real'(up_cycle - released) * core_period_ns > 5.1 * metaframe_ns)
        fail("link took more than five metaframes to return after all resets");
      check_queues(probes, 0, "probes sent during all resets");
      start_traffic(queues, 50);
    end
    wait_cycles(800);
    drain(10000);
    settle();
    touched_queues(400, all);
    check_queues(all, 0, "end of run");
    check_counters("end of run");
  endtask

  // Hazards: same-queue operations around a dequeue and its charge

  int hazard_calibration = 0;

  // Grant on the link to descriptor out, for a queue that waits for credit
  task automatic calibrate_link(output int latency);
    int queues [$];
    request_t request;
    latency = 1000;
    pick_queues(4, -1, queues);
    foreach (queues[index]) begin
      enqueue(queues[index], 100);
      wait_request(queues[index], 300, request);
      send_grant(queues[index], 10000);
      wait_empty(queues[index], 300);
      if (int'(last_dequeue_cycle - grant_sent_cycle[queues[index]]) < latency)
        latency = int'(last_dequeue_cycle - grant_sent_cycle[queues[index]]);
    end
    note($sformatf("grant on the link to descriptor out: %0d cycles at least", latency));
  endtask

  // Queues a trigger, ten idle cells and then the cell under test, and
  // returns once the trigger has left the last lane and a further delay
  // has passed. The enqueue that follows then lands at a known distance
  // from the cell under test.
  task automatic hazard_start(input cell_t link_cell, input int delay);
    cell_t trigger;
    longint earlier;
    trigger = idle_cell();
    trigger.meta.tag = 8'h01;
    earlier = trigger_cycle;
    send(trigger);
    send_idle(10);
    send(link_cell);
    while (trigger_cycle == earlier)
      @(posedge core_clk);
    wait_cycles(delay);
  endtask

  // As hazard_start, for a configuration read
  task automatic hazard_read(input logic [11:0] address, input int delay, output int read_id);
    cell_t trigger;
    longint earlier;
    trigger = idle_cell();
    trigger.meta.tag = 8'h01;
    earlier = trigger_cycle;
    send(trigger);
    send_idle(10);
    issue_read(address, 1'b0, read_id);
    while (trigger_cycle == earlier)
      @(posedge core_clk);
    wait_cycles(delay);
  endtask

  // As hazard_start, for two cells in a row
  task automatic hazard_pair(input cell_t first_cell, input cell_t second_cell, input int delay);
    cell_t trigger;
    longint earlier;
    trigger = idle_cell();
    trigger.meta.tag = 8'h01;
    earlier = trigger_cycle;
    send(trigger);
    send_idle(10);
    send(first_cell);
    send(second_cell);
    while (trigger_cycle == earlier)
      @(posedge core_clk);
    wait_cycles(delay);
  endtask

  // Offset of the link operation's update after the first dequeue's update,
  // from the stage table: the dequeue updates five or six cycles after the
  // enqueue handshake, and a grant updates six cycles before its queue's
  // descriptor can be out.
  function automatic int hazard_offset(input int queue, input longint link_sent);
    return int'(link_sent + hazard_calibration - 6 - queue_enqueue_cycle[queue] - 5);
  endfunction

  int offset_low;
  int offset_high;

  function automatic void note_offset(input int offset);
    if (offset < offset_low)
      offset_low = offset;
    if (offset > offset_high)
      offset_high = offset;
  endfunction

  function automatic void check_offsets(input string what);
    note($sformatf("%s: link operation %0d to %0d cycles after the dequeue", what, offset_low, offset_high));
    if (offset_low > 0 || offset_high < 4)
      fail($sformatf("%s did not sweep offsets 0 to 4", what));
    offset_low = 1000;
    offset_high = -1000;
  endfunction

  task automatic run_hazards();
    int queues [$];
    int queue;
    int read_id;
    logic [31:0] value;
    int all [$];
    int blocker;
    int listed_paused;
    int listed_negative;
    int first_delay;
    longint pause_sent;
    configure_lanes(1'b0);
    start_clocks();
    bring_up();
    sched_auto = 1'b0;
    calibrate_link(hazard_calibration);
    pause_margin = hazard_calibration + 4;
    first_delay = hazard_calibration > 12 ? hazard_calibration - 12 : 0;
    offset_low = 1000;
    offset_high = -1000;

    // Dequeue then grant: 100 bytes of credit, two descriptors, and a grant
    // that lands around the first dequeue and its charge
    pick_queues(16, -1, queues);
    foreach (queues[index])
      send_grant(queues[index], 100);
    settle();
    for (int step = 0; step < 16; step++) begin
      queue = queues[step];
      hazard_start(grant_cell(13'(queue), 2000, META_GRANT), first_delay + step);
      enqueue(queue, 1000);
      enqueue(queue, 500);
      wait_empty(queue, 400);
      note_offset(hazard_offset(queue, grant_sent_cycle[queue]));
      wait_cycles(20);
      if (count_requests(queue) > 1)
        fail($sformatf("queue %0d made %0d requests", queue, count_requests(queue)));
      if (count_requests(queue) == 1)
        expect_request(queue, 900 + 12000, 1'b0, 10);
      request_seen[queue] = 1'b0;
    end
    check_offsets("dequeue then grant");
    check_queues(queues, 0, "dequeue then grant");

    // Enqueue around a dequeue and its charge, the last descriptor leaving
    // as the next one arrives
    pick_queues(12, -1, queues);
    foreach (queues[index])
      send_grant(queues[index], 100000);
    settle();
    for (int step = 0; step < 12; step++) begin
      queue = queues[step];
      enqueue(queue, 300 + step);
      wait_enqueued();
      wait_cycles(step);
      enqueue(queue, 200 + step);
      wait_empty(queue, 300);
    end
    check_queues(queues, 0, "enqueue around a dequeue");

    // Pause around a dequeue and its charge
    pick_queues(16, -1, queues);
    foreach (queues[index])
      send_grant(queues[index], 100000);
    settle();
    for (int step = 0; step < 16; step++) begin
      queue = queues[step];
      hazard_start(flow_cell(13'(queue), 1'b1), first_delay + step);
      enqueue(queue, 600);
      enqueue(queue, 700);
      enqueue(queue, 800);
      wait_enqueued();
      wait_cycles(hazard_calibration + 40);
      note_offset(hazard_offset(queue, pause_cycle[queue]));
    end
    check_offsets("dequeue then pause");
    check_queues(queues, 0, "paused around a dequeue");
    foreach (queues[index])
      send_flow(queues[index], 1'b0);
    settle();
    foreach (queues[index])
      wait_empty(queues[index], 600);
    check_queues(queues, 0, "resumed");

    // Negative grant around a dequeue and its charge. If it lands before the
    // second dequeue's update, one descriptor goes and a request follows.
    // Otherwise both go and nothing is asked.
    pick_queues(16, -1, queues);
    foreach (queues[index])
      send_grant(queues[index], 3000);
    settle();
    for (int step = 0; step < 16; step++) begin
      queue = queues[step];
      hazard_start(grant_cell(13'(queue), -2500, META_GRANT), first_delay + step);
      enqueue(queue, 1000);
      enqueue(queue, 1000);
      wait_enqueued();
      wait_cycles(hazard_calibration + 40);
      note_offset(hazard_offset(queue, grant_sent_cycle[queue]));
      if (queue_count[queue] == 1) begin
        expect_request(queue, 500 + 12000, 1'b0, 10);
        send_grant(queue, 12500);
        wait_empty(queue, 300);
      end else if (queue_count[queue] == 0) begin
        if (count_requests(queue) != 0)
          fail($sformatf("queue %0d requested credit after sending both descriptors", queue));
      end else begin
        fail($sformatf("queue %0d held both descriptors at a balance of 3000 bytes", queue));
        send_grant(queue, 12500);
      end
    end
    check_offsets("dequeue then negative grant");
    settle();
    check_queues(queues, 0, "negative grant around a dequeue");

    // Pause and negative grant to queues waiting in the ready FIFO
    pick_queues(3, -1, queues);
    blocker = queues[0];
    listed_paused = queues[1];
    listed_negative = queues[2];
    send_grant(blocker, 100000);
    send_grant(listed_paused, 100000);
    send_grant(listed_negative, 3000);
    settle();
    deq_ready_percent = 0;
    for (int index = 0; index < OUTPUT_BUFFER + 2; index++)
      enqueue(blocker, 100);
    wait_enqueued();
    wait_cycles(20);
    enqueue(listed_paused, 1000);
    enqueue(listed_negative, 1000);
    wait_enqueued();
    wait_cycles(40);
    send_flow(listed_paused, 1'b1);
    send_grant(listed_negative, -4000);
    settle();
    expect_request(listed_negative, 1000 + 12000, 1'b0, 200);
    deq_ready_percent = 100;
    wait_empty(blocker, 400);
    wait_cycles(200);
    if (queue_count[listed_paused] != 1 || queue_count[listed_negative] != 1)
      fail("a listed queue sent after a pause or a negative grant");
    all = {listed_paused, listed_negative};
    check_queues(all, 0, "listed queues after pause and negative grant");
    send_flow(listed_paused, 1'b0);
    send_grant(listed_negative, 13000);
    wait_empty(listed_paused, 400);
    wait_empty(listed_negative, 400);

    // ON 1 and OFF 0, three descriptors and a small grant: the rest must
    // not strand after the first charge
    pick_queues(1, 4, queues);
    queue = queues[0];
    send_write(REG_REQ_THRESHOLD + 12'd4, 32'h0000_0001);
    settle();
    enqueue(queue, 1500);
    enqueue(queue, 1500);
    enqueue(queue, 1500);
    expect_request(queue, 12000, 1'b1, 400);
    wait_enqueued();
    wait_cycles(20);
    send_grant(queue, 1000);
    expect_request(queue, 500 + 12000, 1'b1, 600);
    send_grant(queue, 12500);
    wait_empty(queue, 600);
    send_write(REG_REQ_THRESHOLD + 12'd4, REQ_THRESHOLD_RESET);
    settle();
    all = {queue};
    check_queues(all, 0, "three descriptors and a small grant");

    // Read around a dequeue and its charge. When the read's update falls in
    // the charge cycle, its data and the charge's request are made together,
    // and both must leave.
    pick_queues(16, -1, queues);
    foreach (queues[index])
      send_grant(queues[index], 100);
    settle();
    for (int step = 0; step < 16; step++) begin
      queue = queues[step];
      hazard_read(REG_REQ_SIZE + 12'(step % 8), first_delay + step, read_id);
      enqueue(queue, 1000);
      enqueue(queue, 500);
      expect_request(queue, 900 + 12000, 1'b0, 300);
      wait_read(read_id, 400, value);
      if (value != REQ_SIZE_RESET)
        fail($sformatf("REQ_SIZE read beside a charge gave %h", value));
      send_grant(queue, 12900);
      wait_empty(queue, 400);
    end
    check_queues(queues, 0, "dequeue then read");

    // Largest negative grant around a dequeue and its charge, and a grant
    // to a saturated queue in the next cell. A charge after the negative
    // grant saturates, and the second grant can saturate in the same
    // cycle, which must still count twice.
    claim_queues(32, -1, queues);
    for (int step = 0; step < 16; step++) begin
      send_grant(queues[step], 100);
      send_grant(queues[16 + step], BALANCE_MAX);
    end
    settle();
    for (int step = 0; step < 16; step++) begin
      queue = queues[step];
      hazard_pair(grant_cell(13'(queue), BALANCE_MIN, META_GRANT), grant_cell(13'(queues[16 + step]), 1000, META_GRANT),
                  first_delay + step);
      enqueue(queue, 1000);
      wait_enqueued();
      wait_cycles(hazard_calibration + 40);
      if (queue_count[queue] != 0) begin
        expect_request(queue, 12000 - (100 + BALANCE_MIN), 1'b0, 10);
        send_grant(queue, BALANCE_MAX);
        wait_empty(queue, 300);
      end
    end
    settle();
    check_queues(queues, 0, "negative grant at a charge");
    check_counters("after saturating charges");

    // Grants to one queue in consecutive cells
    pick_queues(2, -1, queues);
    send_grant(queues[0], 1000);
    send_grant(queues[0], 2000);
    send_grant(queues[0], -500);
    enqueue(queues[1], 500);
    expect_request(queues[1], 12000, 1'b0, 300);
    send_grant(queues[1], 300);
    send_grant(queues[1], 400);
    wait_empty(queues[1], 300);
    settle();
    check_queues(queues, 0, "consecutive grants");

    // Write then read in the next cell, and a class size changed while queues run
    send_write(REG_REQ_THRESHOLD + 12'd2, 32'h0003_0009);
    expect_register(REG_REQ_THRESHOLD + 12'd2, 32'h0003_0009);
    send_write(REG_REQ_THRESHOLD + 12'd2, REQ_THRESHOLD_RESET);
    send_write(REG_REQ_SIZE + 12'd5, 32'h0B00_4E20);
    settle();
    pick_queues(1, 5, queues);
    enqueue(queues[0], 100);
    expect_request(queues[0], 20000, 1'b0, 300);
    send_grant(queues[0], 20000);
    wait_empty(queues[0], 300);
    send_write(REG_REQ_SIZE + 12'd5, REQ_SIZE_RESET);
    settle();

    drain(2000);
    touched_queues(400, all);
    check_queues(all, 0, "end of run");
    check_counters("end of run");
  endtask

  // creq_ready held low, then every descriptor slot in use
  task automatic run_limits_fill();
    int queues [$];
    int all [$];
    int read_ids [$];
    int read_id;
    int answered;
    longint start;
    longint accepted;
    request_t request;
    configure_lanes(1'b0);
    start_clocks();
    bring_up();
    sched_auto = 1'b0;

    // Requests and read data wait in order while creq_ready is low
    creq_ready_percent = 0;
    accepted = enqueued;
    pick_queues(24, -1, queues);
    foreach (queues[index])
      enqueue(queues[index], 500);
    for (int index = 0; index < 30; index++) begin
      issue_read(REG_REQ_SIZE + 12'(index % 8), 1'b1, read_id);
      read_ids.push_back(read_id);
    end
    wait_cycles(3000);
    note($sformatf("%0d of 24 descriptors taken while creq_ready was low", enqueued - accepted));
    if (enqueued - accepted >= 24)
      fail("the block kept taking descriptors with its request FIFO over the hold-off level");
    creq_ready_percent = 100;
    wait_enqueued();
    wait_cycles(200);
    foreach (queues[index]) begin
      if (request_log.size() <= index) begin
        fail($sformatf("only %0d of 24 requests arrived after creq_ready returned", request_log.size()));
        break;
      end
      if (int'(request_log[index].queue) != queues[index] || request_log[index].amount != 20'd12000)
        fail($sformatf("request %0d is for queue %0d, %0d bytes; expected queue %0d, 12000 bytes",
                       index, request_log[index].queue, request_log[index].amount, queues[index]));
    end
    answered = 0;
    foreach (read_ids[index])
      if (tag_owner[read_ids[index] % 256] == read_ids[index] && tag_done[read_ids[index] % 256]) begin
        answered++;
        if (tag_value[read_ids[index] % 256] != REQ_SIZE_RESET)
          fail("read data changed while creq_ready was low");
      end
    note($sformatf("%0d of 30 reads answered after creq_ready returned", answered));
    expect_counter(CNT_LINK_DROPS, 30 - answered, 30 - answered);
    request_log.delete();
    foreach (queues[index])
      send_grant(queues[index], 12000);
    foreach (queues[index])
      wait_empty(queues[index], 2000);
    check_counters("after creq_ready low");

    // Every descriptor slot in use: the next descriptor waits for one to leave
    sched_auto = 1'b1;
    sched_hold = 1'b1;
    pick_queues(64, -1, queues);
    for (int index = 0; index < DESCRIPTOR_SLOTS + 1; index++)
      enqueue(queues[index % 64], random_range(64, 1518));
    start = cycle;
    accepted = enqueued;
    while (enqueued - accepted < DESCRIPTOR_SLOTS && cycle - start < 3 * DESCRIPTOR_SLOTS)
      @(posedge core_clk);
    note($sformatf("%0d descriptors taken in %0d cycles", enqueued - accepted, cycle - start));
    wait_cycles(600);
    if (enqueued - accepted != DESCRIPTOR_SLOTS)
      fail($sformatf("block took %0d descriptors with no credit anywhere, expected %0d",
                     enqueued - accepted, DESCRIPTOR_SLOTS));
    sched_hold = 1'b0;
    drain(3 * DESCRIPTOR_SLOTS);
    settle();
    for (int index = 0; index < 64; index++)
      all.push_back(queues[index]);
    check_queues(all, 0, "after all descriptors in use");
    check_counters("end of run");
  endtask

  // Charges that find the ready FIFO full. An eligible queue that is left
  // unlisted was refused a listing after the counter was cleared, and every
  // refusal counts, so LISTING_DEFERRED cannot read below the number of
  // such queues.
  task automatic deferred_charges();
    int held [$];
    int filler [$];
    int waiting [$];
    int all [$];
    int unlisted;
    logic [31:0] value;
    logic [31:0] state;
    sched_auto = 1'b0;
    deq_ready_percent = 0;
    claim_queues(160, -1, held);
    claim_queues(400, -1, filler);
    claim_queues(300, -1, waiting);
    foreach (held[index]) begin
      send_grant(held[index], 100000);
      send_idle(1);
    end
    foreach (filler[index]) begin
      send_grant(filler[index], 100000);
      send_idle(1);
    end
    settle();

    // Queues with three descriptors first, so that they lead the ready FIFO,
    // then enough single ones to fill it, and queues that wait for credit
    foreach (held[index])
      for (int copy = 0; copy < 3; copy++)
        enqueue(held[index], random_range(64, 1518));
    foreach (filler[index])
      enqueue(filler[index], random_range(64, 1518));
    foreach (waiting[index])
      enqueue(waiting[index], random_range(64, 1518));
    wait_enqueued();
    wait_cycles(200);
    send_write(REG_COUNTERS + 12'(CNT_LISTING_DEFERRED), 32'h0);
    settle();

    // Dequeues beside grants to the waiting queues, then everything stops
    deq_ready_percent = 50;
    foreach (waiting[index]) begin
      send_grant(waiting[index], 100000);
      send_idle(1);
    end
    wait_cycles(600);
    deq_ready_percent = 0;
    wait_sent();
    wait_cycles(200);

    read_register(REG_COUNTERS + 12'(CNT_LISTING_DEFERRED), value);
    all = {held, waiting};
    read_queues(all, 0);
    unlisted = 0;
    foreach (all[index]) begin
      state = queue_state_read[all[index]];
      if (state[13:0] != 0 && !state[16] && !state[17] && !queue_balance_read[all[index]][31]
          && queue_balance_read[all[index]] != 0)
        unlisted++;
    end
    note($sformatf("%0d eligible queues unlisted, LISTING_DEFERRED reads %0d", unlisted, value));
    if (unlisted == 0)
      fail("no charge or grant found the ready FIFO full");
    if (int'(value) < unlisted)
      fail($sformatf("LISTING_DEFERRED reads %0d with %0d eligible queues left unlisted", value, unlisted));

    deq_ready_percent = 100;
    drain(20000);
    settle();
    send_write(REG_COUNTERS + 12'(CNT_LISTING_DEFERRED), 32'h0);
    settle();
    check_queues(all, 0, "after deferred charges");
    sched_auto = 1'b1;
  endtask

  // Grants at link rate to queues of bank 0 that no other step uses. A grant
  // that the link-operation FIFO dropped leaves its queue at zero, and
  // LINK_DROPS must count exactly those.
  task automatic send_burst(input int count, output int burst [$]);
    int all [$];
    send_write(REG_COUNTERS + 12'(CNT_LINK_DROPS), 32'h0);
    settle();
    pick_queues(16 * count, -1, all);
    burst = {};
    foreach (all[index])
      if (queue_bank(13'(all[index])) == 0 && burst.size() < count)
        burst.push_back(all[index]);
    foreach (burst[index])
      send_probe(burst[index], 100 + index, PROBE_APPLIED);
    settle();
  endtask

  // Grants cycling at link rate over a ring of bank-0 queues. While every
  // queue of the ring stays cached, no slot is lost to the high-water mark
  // and the link-operation FIFO drains faster than cells arrive. A ring that
  // reaches the mark misses on every grant, so the FIFO fills and drops.
  task automatic ring_burst(input int width, input int rounds, output int drops);
    int all [$];
    int ring_queues [$];
    longint applied;
    logic [31:0] value;
    send_write(REG_COUNTERS + 12'(CNT_LINK_DROPS), 32'h0);
    settle();
    pick_queues(16 * width + 64, -1, all);
    foreach (all[index])
      if (queue_bank(13'(all[index])) == 0 && ring_queues.size() < width)
        ring_queues.push_back(all[index]);
    for (int round = 0; round < rounds; round++)
      foreach (ring_queues[index])
        send_probe(ring_queues[index], 1, PROBE_APPLIED);
    settle();
    read_register(REG_COUNTERS + 12'(CNT_LINK_DROPS), value);
    drops = int'(value);
    expect_counter(CNT_LINK_DROPS, drops, drops);

    // Which grants were dropped is not known, only how many
    read_queues(ring_queues, 2);
    applied = 0;
    foreach (ring_queues[index]) begin
      applied += longint'(signed'(queue_balance_read[ring_queues[index]]));
      probe_sent[ring_queues[index]] = longint'(signed'(queue_balance_read[ring_queues[index]]));
    end
    note($sformatf("grants cycling over %0d queues of one bank: %0d of %0d dropped", width, drops, width * rounds));
    if (applied != longint'(width * rounds - drops))
      fail($sformatf("grants cycling over %0d queues: %0d applied and %0d counted as dropped, of %0d",
                     width, applied, drops, width * rounds));
  endtask

  // Reads the burst's queues back, with no traffic on their bank, so that
  // the read cells themselves are not dropped
  task automatic check_burst(input int burst [$], output int drops);
    int zeros;
    logic [31:0] value;
    read_queues(burst, 2);
    zeros = 0;
    foreach (burst[index]) begin
      if (queue_balance_read[burst[index]] == 0) begin
        zeros++;
        probe_expect[burst[index]] = PROBE_DROPPED;
      end else if (queue_balance_read[burst[index]] != 32'(100 + index))
        fail($sformatf("bank-0 queue %0d reads %0d after one grant of %0d",
                       burst[index], queue_balance_read[burst[index]], 100 + index));
    end
    read_register(REG_COUNTERS + 12'(CNT_LINK_DROPS), value);
    drops = int'(value);
    note($sformatf("grant burst of %0d to one bank: %0d dropped and counted, %0d lost", burst.size(), drops, zeros));
    if (drops != zeros)
      fail($sformatf("LINK_DROPS reads %0d but %0d grants were lost", drops, zeros));
    expect_counter(CNT_LINK_DROPS, zeros, zeros);
  endtask

  // Full ready FIFO, grant burst to one bank, lost grant, saturation
  task automatic run_limits_link();
    int queues [$];
    int burst [$];
    int lost [$];
    int saturating [$];
    int others [$];
    int all [$];
    int drops;
    int deferred;
    int expected_drops;
    longint start;
    logic [31:0] value;
    configure_lanes(1'b0);
    start_clocks();
    bring_up();
    deferred_charges();

    // A grant that the scheduler loses is asked for again after the timeout
    pick_queues(1, -1, lost);
    sched_lose[lost[0]] = 1'b1;
    enqueue(lost[0], 700);

    // More eligible queues than the ready FIFO holds, with deq_ready low
    fill_ready_fifo(600, queues);
    read_register(REG_COUNTERS + 12'(CNT_LISTING_DEFERRED), value);
    deferred = int'(value);
    if (deferred < 600 - READY_FIFO_IDS - OUTPUT_BUFFER - 2 || deferred > 600 - READY_FIFO_IDS + 2)
      fail($sformatf("LISTING_DEFERRED reads %0d with 600 queues eligible, %0d to %0d expected",
                     deferred, 600 - READY_FIFO_IDS - OUTPUT_BUFFER, 600 - READY_FIFO_IDS));
    expect_counter(CNT_LISTING_DEFERRED, deferred, deferred);
    note($sformatf("%0d eligible queues left unlisted with the ready FIFO full", deferred));
    // The scan must find the unlisted queues while other queues run at 80% of peak
    pick_queues(64, -1, others);
    deq_ready_percent = 100;
    start_traffic(others, 80);
    start = cycle;
    foreach (queues[index])
      wait_empty(queues[index], 12 * SCAN_PASS - int'(cycle - start));
    note($sformatf("600 queues served in %0d cycles after deq_ready rose, beside traffic at 80%% of peak",
                   cycle - start));
    stop_traffic();
    foreach (others[index])
      wait_empty(others[index], 4000);

    // Grants at link rate, all to queues of bank 0
    send_burst(160, burst);
    check_burst(burst, drops);
    expected_drops = (burst.size() - 18) / 2;
    if (drops < expected_drops / 2 || drops > expected_drops * 3 / 2)
      fail($sformatf("%0d grants dropped from a burst of %0d to one bank, about %0d expected",
                     drops, burst.size(), expected_drops));

    // Saturation at both ends of the balance range
    pick_queues(2, -1, saturating);
    send_grant(saturating[0], BALANCE_MAX);
    send_grant(saturating[0], BALANCE_MAX);
    send_grant(saturating[1], BALANCE_MIN);
    send_grant(saturating[1], -1);
    settle();

    // Lost grant comes back as a retry
    start = cycle;
    while (queue_count[lost[0]] > 0 && cycle - start < 2 * SCAN_PASS + 4000)
      @(posedge core_clk);
    if (queue_count[lost[0]] > 0)
      fail("a lost grant was not asked for again");
    if (retries_seen != 1)
      fail($sformatf("%0d retries for one lost grant", retries_seen));

    drain(3000);
    settle();
    all = {};
    foreach (queues[index])
      if (index < 200)
        all.push_back(queues[index]);
    all.push_back(lost[0]);
    all.push_back(saturating[0]);
    all.push_back(saturating[1]);
    check_queues(all, 0, "end of run");
    check_counters("end of run");
    clear_each_counter();
  endtask

  // Top

  task automatic start_clocks();
    clocks_running = 1'b1;
  endtask

  initial begin
    fork
      forever begin
        wait (clocks_running);
        #(core_period_ns / 2.0) core_clk = ~core_clk;
      end
    join_none
  end

  task automatic finish_run();
    note($sformatf("%0d descriptors in, %0d out, %0d requests, %0d cycles", enqueued, dequeued, requests_seen, cycle));
    if (pbuf_checked == 0)
      fail("pbuf was never checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  initial begin
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", core_period_ns))
      ;
    random_state = random_state ^ (seed * 64'hD1B5_4A32_D192_ED03);
    void'(next_random());
    $display("%s: seed %0d, core_clk period %0.3f ns", test_name, seed, core_period_ns);
    case (test_name)
      "smoke": watchdog_ns = 40000.0;
      "workload": watchdog_ns = 60000.0;
      "one_class": watchdog_ns = 60000.0;
      "latency": watchdog_ns = 30000.0;
      "lanes": watchdog_ns = 60000.0;
      "reset_alone": watchdog_ns = 80000.0;
      "reset_min": watchdog_ns = 80000.0;
      "hazards": watchdog_ns = 60000.0;
      "limits_fill": watchdog_ns = 80000.0;
      "limits_link": watchdog_ns = 160000.0;
      "lane_limits": watchdog_ns = 200000.0;
      "cache_fill": watchdog_ns = 80000.0;
      "relist_peak": watchdog_ns = 900000.0;
      default: ;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none
    check_crc_example();
    case (test_name)
      "smoke": run_smoke();
      "workload": run_throughput(1024, -1, 20000, 97, 1'b1);
      "one_class": begin
        run_throughput(512, 3, 12000, 80, 1'b0);
        run_one_bank();
      end
      "latency": run_latency();
      "lanes": run_lanes();
      "reset_alone": run_reset_alone();
      "reset_min": run_reset_min();
      "hazards": run_hazards();
      "limits_fill": run_limits_fill();
      "limits_link": run_limits_link();
      "lane_limits": run_lane_limits();
      "cache_fill": run_cache_fill();
      "relist_peak": run_relist_peak();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

  // The interface document's example: an idle cell has CRC 0xA96A
  task automatic check_crc_example();
    if (idle_cell().bits != 128'h0000_0000_0000_0000_0000_0000_0000_A96A)
      fail($sformatf("bench CRC of an idle cell is %h, not A96A", idle_cell().bits[15:0]));
  endtask

endmodule
