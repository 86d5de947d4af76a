// State pipeline: issue arbiter, queue-state cache, state and pointer banks,
// charge pipeline, scan and initialization.
// At I every operation that could issue has its queue id matched against the
// cache tags and the queue in U, and the arbiter's grant picks one of them,
// whose banks are read. At U we take the newest copy of its entries (the
// previous U result, the matched cache entry or the bank rows), update it and
// write it into the cache. A DEQ reads its head descriptor at U and is charged
// at C, two cycles later, merged with the U operation when both work on one
// queue. A dirty entry retires to its bank in a cycle when no operation that
// could issue needs that bank.
module iqm_state_pipe #(
  parameter int CACHE_ENTRIES = 16
) (
  input  logic         core_clk,
  input  logic         core_reset_n,

  // Link-operation FIFO head
  input  logic         link_op_valid,
  input  logic [2:0]   link_op_type,
  input  logic [12:0]  link_op_queue,
  input  logic [19:0]  link_op_credit,
  input  logic         link_op_pause,
  input  logic [11:0]  link_op_address,
  input  logic [31:0]  link_op_data,
  input  logic [7:0]   link_op_tag,
  output logic         link_op_take,
  input  logic         link_op_urgent,
  output logic         init_done,

  // Enqueue
  input  logic         enq_op_valid,
  input  logic [12:0]  enq_op_queue,
  input  logic [12:0]  enq_op_slot,
  input  logic [11:0]  enq_op_upper,
  output logic         enq_op_take,

  // Descriptor store and dequeue
  output logic         link_write_valid,
  output logic [12:0]  link_write_slot,
  output logic [11:0]  link_write_upper,
  output logic [12:0]  link_write_next,
  output logic         desc_read_start,
  output logic         desc_read_valid,
  output logic [12:0]  desc_read_slot,
  input  logic [13:0]  charge_length,
  input  logic [12:0]  charge_next,
  output logic         charge_valid,
  output logic [12:0]  charge_queue,
  input  logic         desc_init_done,
  input  logic         deq_room,

  // Ready FIFO
  output logic         push0_valid,
  output logic [12:0]  push0_queue,
  output logic         push1_valid,
  output logic [12:0]  push1_queue,
  input  logic         room,
  input  logic         head_valid,
  input  logic [12:0]  head_queue,
  output logic         pop,

  // Request generator
  output logic         req0_valid,
  output logic [12:0]  req0_queue,
  output logic [13:0]  req0_depth,
  output logic [19:0]  req0_balance,
  output logic         req0_backlog,
  output logic         req0_retry,
  output logic         req1_valid,
  output logic [12:0]  req1_queue,
  output logic [13:0]  req1_depth,
  output logic [19:0]  req1_balance,
  output logic         req1_backlog,
  output logic         req1_retry,
  input  logic         creq_hold,

  // Configuration
  output logic         cfg_valid,
  output logic         cfg_write,
  output logic [11:0]  cfg_address,
  output logic [31:0]  cfg_data,
  output logic [7:0]   cfg_tag,
  output logic [19:0]  cfg_queue_balance,
  output logic [20:0]  cfg_queue_state,
  input  logic [12:0]  queue_select,
  input  logic [111:0] on_threshold,
  input  logic [111:0] off_threshold,
  output logic         saturation,
  output logic         retry,
  output logic         listing_deferred
);

  localparam int ENTRIES = CACHE_ENTRIES;
  localparam int SPARE_ENTRIES = 1;
  localparam int HIGH_WATER = CACHE_ENTRIES - SPARE_ENTRIES;
  localparam int COUNT_BITS = $clog2(CACHE_ENTRIES + 1);
  localparam logic [11:0] QUEUE_SELECT_ADDRESS = 12'h020;
  localparam logic [5:0] SCAN_PHASE = 6'd63;

  // Cache
  logic                entry_valid [ENTRIES];
  logic                entry_pinned [ENTRIES];
  logic [12:0]         entry_tag [ENTRIES];
  logic [3:0]          entry_bank [ENTRIES];
  logic [38:0]         entry_state [ENTRIES];
  logic [37:0]         entry_pointer [ENTRIES];
  logic [ENTRIES-1:0]  entry_older [ENTRIES];
  logic [COUNT_BITS-1:0] valid_count;
  logic                high_water;

  // Initialization
  logic        init_active;
  logic [10:0] init_row;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      init_active <= 1'b1;
      init_row <= 11'd0;
      init_done <= 1'b0;
    end else begin
      if (init_active) begin
        init_row <= init_row + 11'd1;
        if (init_row == 11'd2047) begin
          init_active <= 1'b0;
        end
      end
      if (!init_active && desc_init_done) begin
        init_done <= 1'b1;
      end
    end
  end

  // Issue arbiter
  logic [5:0]  phase;
  logic        scan_before;
  logic [12:0] scan_queue;
  logic        even_cycle;
  logic        issue_enqueue;
  logic        issue_dequeue;
  logic        issue_link;
  logic        issue_scan;
  logic        issue;

  assign even_cycle = !phase[0];

  always_comb begin
    issue_enqueue = 1'b0;
    issue_dequeue = 1'b0;
    issue_link = 1'b0;
    issue_scan = 1'b0;
    if (init_done && !high_water && !creq_hold) begin
      if (link_op_urgent && link_op_valid) begin
        issue_link = 1'b1;
      end else if (phase == SCAN_PHASE && room) begin
        issue_scan = 1'b1;
      end else if (even_cycle && enq_op_valid) begin
        issue_enqueue = 1'b1;
      end else if (head_valid && deq_room && (!even_cycle || scan_before)) begin
        issue_dequeue = 1'b1;
      end else if (link_op_valid) begin
        issue_link = 1'b1;
      end else if (room) begin
        issue_scan = 1'b1;
      end
    end
  end

  assign issue = issue_enqueue || issue_dequeue || issue_link || issue_scan;
  assign enq_op_take = issue_enqueue;
  assign pop = issue_dequeue;
  assign link_op_take = issue_link;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      phase <= 6'd0;
      scan_before <= 1'b0;
      scan_queue <= 13'd0;
    end else begin
      if (init_done) begin
        phase <= phase + 6'd1;
      end
      scan_before <= issue_scan && !even_cycle;
      if (issue_scan) begin
        scan_queue <= scan_queue + 13'd1;
      end
    end
  end

  // Operation at I
  logic        link_grant;
  logic        link_flow;
  logic        link_config;
  logic [12:0] config_queue;

  assign link_grant = link_op_type == 3'd1;
  assign link_flow = link_op_type == 3'd2;
  assign link_config = !link_grant && !link_flow;

  // A QUEUE_SELECT write in U lands in the register at the end of this cycle,
  // so a configuration access issuing now takes the written value directly.
  logic        update_valid;
  logic        update_config;
  logic        update_config_write;
  logic        update_selects_queue;
  logic [11:0] update_address;
  logic [31:0] update_data;

  assign config_queue = update_selects_queue ? update_data[12:0] : queue_select;

  // Issue candidates
  localparam int CANDIDATES = 5;
  localparam int CANDIDATE_ENQUEUE = 0;
  localparam int CANDIDATE_DEQUEUE = 1;
  localparam int CANDIDATE_LINK = 2;
  localparam int CANDIDATE_CONFIG = 3;
  localparam int CANDIDATE_SCAN = 4;

  logic [12:0] candidate_queue [CANDIDATES];
  logic [3:0]  candidate_bank [CANDIDATES];
  logic [10:0] candidate_row [CANDIDATES];

  assign candidate_queue[CANDIDATE_ENQUEUE] = enq_op_queue;
  assign candidate_queue[CANDIDATE_DEQUEUE] = head_queue;
  assign candidate_queue[CANDIDATE_LINK] = link_op_queue;
  assign candidate_queue[CANDIDATE_CONFIG] = config_queue;
  assign candidate_queue[CANDIDATE_SCAN] = scan_queue;

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      candidate_bank[c] = 4'd1 << (candidate_queue[c][4:3] ^ candidate_queue[c][1:0]);
      candidate_row[c] = {candidate_queue[c][12:5], candidate_queue[c][2:0]};
    end
  end

  // Tag compare and the forward from U, for every candidate
  // Each candidate is compared before the arbiter decides, and the grant only
  // picks a result, to keep the tag compare off the path from the arbiter.
  logic [12:0]        update_queue;
  logic [ENTRIES-1:0] update_entry;
  logic               read_valid;
  logic [12:0]        read_queue;
  logic [ENTRIES-1:0] candidate_hit [CANDIDATES];
  logic               candidate_same [CANDIDATES];
  logic               candidate_miss [CANDIDATES];
  logic               candidate_merged [CANDIDATES];
  logic [ENTRIES-1:0] candidate_select [CANDIDATES];

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        candidate_hit[c][e] = entry_valid[e] && entry_tag[e] == candidate_queue[c];
      end
      candidate_same[c] = update_valid && update_queue == candidate_queue[c];
      candidate_miss[c] = !candidate_same[c] && !(|candidate_hit[c]);
      candidate_merged[c] = read_valid && read_queue == candidate_queue[c];
      candidate_select[c] = candidate_same[c] ? update_entry : candidate_hit[c];
    end
  end

  // Grant
  // In a slot with no issue, pick takes the scan candidate, whose results the
  // U registers then load and U ignores. Bank reads and cache selects use
  // grant, which is empty then.
  logic [CANDIDATES-1:0] grant;
  logic [CANDIDATES-1:0] pick;

  assign grant[CANDIDATE_ENQUEUE] = issue_enqueue;
  assign grant[CANDIDATE_DEQUEUE] = issue_dequeue;
  assign grant[CANDIDATE_LINK] = issue_link && !link_config;
  assign grant[CANDIDATE_CONFIG] = issue_link && link_config;
  assign grant[CANDIDATE_SCAN] = issue_scan;

  always_comb begin
    pick = grant;
    pick[CANDIDATE_SCAN] = !issue_enqueue && !issue_dequeue && !issue_link;
  end

  logic [12:0]        issue_queue;
  logic [ENTRIES-1:0] issue_select;
  logic               same_as_update;
  logic               tag_hit;
  logic [3:0]         issue_from_bank;
  logic               issue_merged;

  always_comb begin
    issue_queue = 13'd0;
    issue_select = '0;
    same_as_update = 1'b0;
    tag_hit = 1'b0;
    issue_from_bank = 4'd0;
    issue_merged = 1'b0;
    for (int c = 0; c < CANDIDATES; c++) begin
      issue_queue = issue_queue | ({13{pick[c]}} & candidate_queue[c]);
      issue_select = issue_select | ({ENTRIES{grant[c]}} & candidate_select[c]);
      same_as_update = same_as_update || (pick[c] && candidate_same[c]);
      tag_hit = tag_hit || (pick[c] && (|candidate_hit[c]));
      issue_from_bank = issue_from_bank | ({4{grant[c] && candidate_miss[c]}} & candidate_bank[c]);
      issue_merged = issue_merged || (grant[c] && candidate_merged[c]);
    end
  end

  // I to U
  logic               update_enqueue;
  logic               update_dequeue;
  logic               update_grant;
  logic               update_pause;
  logic               update_resume;
  logic               update_scan;
  logic               update_bypass;
  logic               update_cached;
  logic               update_merged;
  logic [ENTRIES-1:0] update_select;
  logic               update_from_cache;
  logic [3:0]         update_from_bank;
  logic [12:0]        update_slot;
  logic [11:0]        update_upper;
  logic [19:0]        update_credit;
  logic [7:0]         update_tag;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      update_valid <= 1'b0;
      update_enqueue <= 1'b0;
      update_dequeue <= 1'b0;
      update_grant <= 1'b0;
      update_pause <= 1'b0;
      update_resume <= 1'b0;
      update_scan <= 1'b0;
      update_config <= 1'b0;
      update_config_write <= 1'b0;
      update_selects_queue <= 1'b0;
      update_bypass <= 1'b0;
      update_cached <= 1'b0;
      update_from_cache <= 1'b0;
      update_from_bank <= 4'd0;
      update_merged <= 1'b0;
    end else begin
      update_valid <= issue;
      update_enqueue <= issue_enqueue;
      update_dequeue <= issue_dequeue;
      update_grant <= issue_link && link_grant;
      update_pause <= issue_link && link_flow && link_op_pause;
      update_resume <= issue_link && link_flow && !link_op_pause;
      update_scan <= issue_scan;
      update_config <= issue_link && link_config;
      update_config_write <= link_op_type == 3'd3;
      update_selects_queue <= issue_link && link_op_type == 3'd3 && link_op_address == QUEUE_SELECT_ADDRESS;
      update_bypass <= same_as_update;
      update_cached <= same_as_update || tag_hit;
      update_from_cache <= !same_as_update && tag_hit;
      update_from_bank <= issue_from_bank;
      update_merged <= issue_merged;
    end
  end

  always_ff @(posedge core_clk) begin
    update_queue <= issue_queue;
    update_select <= issue_select;
    update_slot <= enq_op_slot;
    update_upper <= enq_op_upper;
    update_credit <= link_op_credit;
    update_address <= link_op_address;
    update_data <= link_op_data;
    update_tag <= link_op_tag;
  end

  // State and pointer banks
  logic [38:0] state_read [4];
  logic [38:0] pointer_read [4];
  logic        bank_enable [4];
  logic        bank_write [4];
  logic [10:0] bank_address [4];
  logic [38:0] state_write_data [4];
  logic [38:0] pointer_write_data [4];

  logic [3:0]         retire_bank;
  logic [10:0]        retire_row;
  logic [38:0]        retire_state;
  logic [37:0]        retire_pointer;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic        read_here;
      logic [10:0] read_row;
      read_here = 1'b0;
      read_row = 11'd0;
      for (int c = 0; c < CANDIDATES; c++) begin
        read_here = read_here || (grant[c] && candidate_bank[c][b]);
        read_row = read_row | ({11{grant[c] && candidate_bank[c][b]}} & candidate_row[c]);
      end
      bank_enable[b] = init_active || read_here || retire_bank[b];
      bank_write[b] = init_active || !read_here;
      if (init_active) begin
        bank_address[b] = init_row;
      end else begin
        bank_address[b] = read_row | ({11{!read_here}} & retire_row);
      end
      state_write_data[b] = init_active ? 39'd0 : retire_state;
      pointer_write_data[b] = init_active ? 39'd0 : {1'b0, retire_pointer};
    end
  end

  iqm_sram_2048x39 u_state_bank0 (
    .clk        (core_clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (state_write_data[0]),
    .read_data  (state_read[0])
  );

  iqm_sram_2048x39 u_state_bank1 (
    .clk        (core_clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (state_write_data[1]),
    .read_data  (state_read[1])
  );

  iqm_sram_2048x39 u_state_bank2 (
    .clk        (core_clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (state_write_data[2]),
    .read_data  (state_read[2])
  );

  iqm_sram_2048x39 u_state_bank3 (
    .clk        (core_clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (state_write_data[3]),
    .read_data  (state_read[3])
  );

  iqm_sram_2048x39 u_pointer_bank0 (
    .clk        (core_clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (pointer_write_data[0]),
    .read_data  (pointer_read[0])
  );

  iqm_sram_2048x39 u_pointer_bank1 (
    .clk        (core_clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (pointer_write_data[1]),
    .read_data  (pointer_read[1])
  );

  iqm_sram_2048x39 u_pointer_bank2 (
    .clk        (core_clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (pointer_write_data[2]),
    .read_data  (pointer_read[2])
  );

  iqm_sram_2048x39 u_pointer_bank3 (
    .clk        (core_clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (pointer_write_data[3]),
    .read_data  (pointer_read[3])
  );

  // Newest copy at U
  logic [38:0]        bypass_state;
  logic [37:0]        bypass_pointer;
  logic [38:0]        cached_state;
  logic [37:0]        cached_pointer;
  logic [38:0]        copy_state;
  logic [37:0]        copy_pointer;
  logic [ENTRIES-1:0] free_entry;
  logic               update_miss;

  always_comb begin
    cached_state = 39'd0;
    cached_pointer = 38'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      cached_state = cached_state | ({39{update_select[e]}} & entry_state[e]);
      cached_pointer = cached_pointer | ({38{update_select[e]}} & entry_pointer[e]);
    end
  end

  // One-hot source selects keep the fan-out of each select flop low on this
  // critical path.
  always_comb begin
    copy_state = ({39{update_bypass}} & bypass_state) | ({39{update_from_cache}} & cached_state);
    copy_pointer = ({38{update_bypass}} & bypass_pointer) | ({38{update_from_cache}} & cached_pointer);
    for (int b = 0; b < 4; b++) begin
      copy_state = copy_state | ({39{update_from_bank[b]}} & state_read[b]);
      copy_pointer = copy_pointer | ({38{update_from_bank[b]}} & pointer_read[b][37:0]);
    end
  end

  // Allocation takes the lowest free entry.
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_entry[e] = !entry_valid[e] && !taken;
      taken = taken || !entry_valid[e];
    end
  end

  assign update_miss = update_valid && !update_cached;
  assign update_entry = update_cached ? update_select : free_entry;

  // Charge stages D and C
  logic [ENTRIES-1:0] read_entry;
  logic               read_last;
  logic [ENTRIES-1:0] charge_entry;
  logic               charge_last;
  logic               charge_alone;

  assign charge_alone = charge_valid && !(update_valid && update_merged);

  // Update at U
  logic [38:0] update_state_new;
  logic [37:0] update_pointer_new;
  logic        update_send;
  logic        update_push;
  logic        update_request;
  logic        update_retry;
  logic        update_saturation;
  logic        update_deferred;

  iqm_credit u_update (
    .enqueue       (update_enqueue),
    .dequeue       (update_dequeue),
    .grant         (update_grant),
    .pause         (update_pause),
    .resume        (update_resume),
    .scan          (update_scan),
    .config_access (update_config),
    .charge        (update_merged),
    .charge_length (charge_length),
    .charge_next   (charge_next),
    .charge_last   (charge_last),
    .state_in      (copy_state),
    .pointer_in    (copy_pointer),
    .slot          (update_slot),
    .upper         (update_upper),
    .credit        (update_credit),
    .room          (room),
    .on_threshold  (on_threshold[14*update_queue[2:0] +: 14]),
    .off_threshold (off_threshold[14*update_queue[2:0] +: 14]),
    .state_out     (update_state_new),
    .pointer_out   (update_pointer_new),
    .send          (update_send),
    .push          (update_push),
    .request       (update_request),
    .retry         (update_retry),
    .saturation    (update_saturation),
    .deferred      (update_deferred)
  );

  // Charge alone at C
  logic [38:0] charged_state;
  logic [37:0] charged_pointer;
  logic [38:0] charge_state_new;
  logic [37:0] charge_pointer_new;
  logic        charge_push;
  logic        charge_request;
  logic        charge_saturation;
  logic        charge_deferred;

  always_comb begin
    charged_state = 39'd0;
    charged_pointer = 38'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      charged_state = charged_state | ({39{charge_entry[e]}} & entry_state[e]);
      charged_pointer = charged_pointer | ({38{charge_entry[e]}} & entry_pointer[e]);
    end
  end

  iqm_credit u_charge (
    .enqueue       (1'b0),
    .dequeue       (1'b0),
    .grant         (1'b0),
    .pause         (1'b0),
    .resume        (1'b0),
    .scan          (1'b0),
    .config_access (1'b0),
    .charge        (1'b1),
    .charge_length (charge_length),
    .charge_next   (charge_next),
    .charge_last   (charge_last),
    .state_in      (charged_state),
    .pointer_in    (charged_pointer),
    .slot          (13'd0),
    .upper         (12'd0),
    .credit        (20'd0),
    .room          (room),
    .on_threshold  (on_threshold[14*charge_queue[2:0] +: 14]),
    .off_threshold (off_threshold[14*charge_queue[2:0] +: 14]),
    .state_out     (charge_state_new),
    .pointer_out   (charge_pointer_new),
    .send          (),
    .push          (charge_push),
    .request       (charge_request),
    .retry         (),
    .saturation    (charge_saturation),
    .deferred      (charge_deferred)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      read_valid <= 1'b0;
      charge_valid <= 1'b0;
    end else begin
      read_valid <= update_valid && update_send;
      charge_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read_queue <= update_queue;
    read_entry <= update_entry;
    read_last <= copy_state[13:0] == 14'd1;
    charge_queue <= read_queue;
    charge_entry <= read_entry;
    charge_last <= read_last;
    bypass_state <= update_state_new;
    bypass_pointer <= update_pointer_new;
  end

  // Banks an issue may read
  // The mask is built from flops only, never from the arbiter's decision: it
  // holds the bank of every operation that could issue this cycle, and is
  // empty when the arbiter certainly leaves the slot empty. Keeping the issue
  // decision out of the retire select keeps it off the bank write path.
  logic       issue_blocked;
  logic [3:0] link_bank;
  logic [3:0] busy_bank;

  assign issue_blocked = !init_done || high_water || creq_hold;
  assign link_bank = link_config ? candidate_bank[CANDIDATE_CONFIG] : candidate_bank[CANDIDATE_LINK];

  // The mask follows the arbiter's priority. Only ENQ's own valid is late,
  // so an even cycle masks the ENQ candidate and the one operation that
  // would take the slot without it.
  logic dequeue_ready;

  assign dequeue_ready = head_valid && deq_room && (!even_cycle || scan_before);

  always_comb begin
    busy_bank = 4'd0;
    if (!issue_blocked) begin
      if (link_op_urgent && link_op_valid) begin
        busy_bank = link_bank;
      end else if (phase == SCAN_PHASE && room) begin
        busy_bank = candidate_bank[CANDIDATE_SCAN];
      end else begin
        if (even_cycle) begin
          busy_bank = candidate_bank[CANDIDATE_ENQUEUE];
        end
        if (dequeue_ready) begin
          busy_bank = busy_bank | candidate_bank[CANDIDATE_DEQUEUE];
        end else if (link_op_valid) begin
          busy_bank = busy_bank | link_bank;
        end else if (room) begin
          busy_bank = busy_bank | candidate_bank[CANDIDATE_SCAN];
        end
      end
    end
  end

  // Retirement of the oldest unpinned entry outside the busy banks
  logic [ENTRIES-1:0] allowed;
  logic [ENTRIES-1:0] retire;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      allowed[e] = entry_valid[e] && !entry_pinned[e] && !update_select[e]
                   && !(|(entry_bank[e] & busy_bank));
    end
    for (int e = 0; e < ENTRIES; e++) begin
      retire[e] = allowed[e] && !(|(allowed & entry_older[e]));
    end
  end

  always_comb begin
    logic [12:0] retire_tag;
    retire_tag = 13'd0;
    retire_bank = 4'd0;
    retire_state = 39'd0;
    retire_pointer = 38'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      retire_tag = retire_tag | ({13{retire[e]}} & entry_tag[e]);
      retire_bank = retire_bank | ({4{retire[e]}} & entry_bank[e]);
      retire_state = retire_state | ({39{retire[e]}} & entry_state[e]);
      retire_pointer = retire_pointer | ({38{retire[e]}} & entry_pointer[e]);
    end
    retire_row = {retire_tag[12:5], retire_tag[2:0]};
  end

  // Cache writes
  logic [ENTRIES-1:0] update_write;
  logic [ENTRIES-1:0] charge_write;
  logic               allocate;
  logic [3:0]         update_bank;

  assign allocate = update_miss;
  assign update_bank = 4'd1 << (update_queue[4:3] ^ update_queue[1:0]);
  assign update_write = update_valid ? update_entry : '0;
  assign charge_write = charge_alone ? charge_entry : '0;

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (update_write[e]) begin
        entry_tag[e] <= update_queue;
        entry_bank[e] <= update_bank;
        entry_state[e] <= update_state_new;
        entry_pointer[e] <= update_pointer_new;
      end else if (charge_write[e]) begin
        entry_state[e] <= charge_state_new;
        entry_pointer[e] <= charge_pointer_new;
      end
    end
  end

  // entry_older[e][j]: entry j was allocated before entry e
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_valid[e] <= 1'b0;
        entry_pinned[e] <= 1'b0;
        entry_older[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (update_write[e]) begin
          entry_valid[e] <= 1'b1;
          entry_pinned[e] <= (entry_pinned[e] && !update_merged) || update_send;
        end else if (charge_write[e]) begin
          entry_pinned[e] <= 1'b0;
        end
        if (retire[e]) begin
          entry_valid[e] <= 1'b0;
        end
        if (allocate && free_entry[e]) begin
          entry_older[e] <= ~free_entry;
        end else if (allocate) begin
          entry_older[e] <= entry_older[e] & ~free_entry;
        end
      end
    end
  end

  // High-water mark
  logic [COUNT_BITS-1:0] valid_count_next;

  assign valid_count_next = valid_count + COUNT_BITS'(allocate) - COUNT_BITS'(|retire);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      valid_count <= '0;
      high_water <= 1'b0;
    end else begin
      valid_count <= valid_count_next;
      high_water <= valid_count_next >= COUNT_BITS'(HIGH_WATER);
    end
  end

  // Descriptor store
  assign link_write_valid = update_valid && update_enqueue && (|copy_state[13:0]);
  assign link_write_slot = copy_pointer[25:13];
  assign link_write_upper = copy_pointer[37:26];
  assign link_write_next = update_slot;
  assign desc_read_start = update_dequeue;
  assign desc_read_valid = update_valid && update_send;
  assign desc_read_slot = copy_pointer[12:0];

  // Ready FIFO and requests
  assign push0_valid = update_valid && update_push;
  assign push0_queue = update_queue;
  assign push1_valid = charge_alone && charge_push;
  assign push1_queue = charge_queue;

  assign req0_valid = update_valid && update_request;
  assign req0_queue = update_queue;
  assign req0_depth = update_state_new[13:0];
  assign req0_balance = update_state_new[33:14];
  assign req0_backlog = update_state_new[38];
  assign req0_retry = update_retry;
  assign req1_valid = charge_alone && charge_request;
  assign req1_queue = charge_queue;
  assign req1_depth = charge_state_new[13:0];
  assign req1_balance = charge_state_new[33:14];
  assign req1_backlog = charge_state_new[38];
  assign req1_retry = 1'b0;

  // Configuration access
  assign cfg_valid = update_valid && update_config;
  assign cfg_write = update_config_write;
  assign cfg_address = update_address;
  assign cfg_data = update_data;
  assign cfg_tag = update_tag;
  assign cfg_queue_balance = update_state_new[33:14];
  assign cfg_queue_state = {update_state_new[38:34], 2'b00, update_state_new[13:0]};

  // Events
  // U and C may both saturate or defer a listing in one cycle, so a second
  // event is owed and pulsed in a later cycle. The events come late, so the
  // owed counts are stepped in advance and the events only pick the step.
  logic       saturation_update;
  logic       saturation_charge;
  logic       deferred_update;
  logic       deferred_charge;
  logic [3:0] saturation_owed;
  logic [3:0] deferred_owed;
  logic [3:0] saturation_owed_next;
  logic [3:0] deferred_owed_next;

  assign saturation_update = update_valid && update_saturation;
  assign saturation_charge = charge_alone && charge_saturation;
  assign deferred_update = update_valid && update_deferred;
  assign deferred_charge = charge_alone && charge_deferred;

  always_comb begin
    saturation_owed_next = saturation_owed;
    if (saturation_update && saturation_charge) begin
      saturation_owed_next = saturation_owed == 4'd15 ? 4'd15 : saturation_owed + 4'd1;
    end else if (!saturation_update && !saturation_charge) begin
      saturation_owed_next = saturation_owed == 4'd0 ? 4'd0 : saturation_owed - 4'd1;
    end
    deferred_owed_next = deferred_owed;
    if (deferred_update && deferred_charge) begin
      deferred_owed_next = deferred_owed == 4'd15 ? 4'd15 : deferred_owed + 4'd1;
    end else if (!deferred_update && !deferred_charge) begin
      deferred_owed_next = deferred_owed == 4'd0 ? 4'd0 : deferred_owed - 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      saturation <= 1'b0;
      retry <= 1'b0;
      listing_deferred <= 1'b0;
      saturation_owed <= 4'd0;
      deferred_owed <= 4'd0;
    end else begin
      saturation <= saturation_owed != 4'd0 || saturation_update || saturation_charge;
      retry <= update_valid && update_retry;
      listing_deferred <= deferred_owed != 4'd0 || deferred_update || deferred_charge;
      saturation_owed <= saturation_owed_next;
      deferred_owed <= deferred_owed_next;
    end
  end

endmodule
