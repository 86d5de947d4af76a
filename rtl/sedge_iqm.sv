// Sedge-IQM ingress virtual-output-queue manager, top level
module sedge_iqm #(
  // 20 entries bring the block nearest its planned 50,000 cells
  parameter int CACHE_ENTRIES = 17
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic [31:0]  rx_lane0,
  input  logic [31:0]  rx_lane1,
  input  logic [31:0]  rx_lane2,
  input  logic [31:0]  rx_lane3,

  output logic         creq_valid,
  output logic [47:0]  creq_data,
  input  logic         creq_ready,

  input  logic         enq_valid,
  input  logic [63:0]  enq_desc,
  output logic         enq_ready,

  output logic         deq_valid,
  output logic [63:0]  deq_desc,
  input  logic         deq_ready,

  input  logic [575:0] pbuf_in,
  output logic [575:0] pbuf_out,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Core reset
  logic core_reset_n;

  iqm_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_pin_n (core_rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n)
  );

  // Unit nets
  logic         init_done;
  logic         link_op_valid;
  logic [2:0]   link_op_type;
  logic [12:0]  link_op_queue;
  logic [19:0]  link_op_credit;
  logic         link_op_pause;
  logic [11:0]  link_op_address;
  logic [31:0]  link_op_data;
  logic [7:0]   link_op_tag;
  logic         link_op_take;
  logic         link_op_urgent;
  logic         crc_error;
  logic         bad_cell;
  logic         link_drop;
  logic         init_drop;
  logic         deskew_restart;
  logic         lock_loss;
  logic [3:0]   lane_locked;
  logic         deskewed;

  logic         enq_op_valid;
  logic [12:0]  enq_op_queue;
  logic [12:0]  enq_op_slot;
  logic [11:0]  enq_op_upper;
  logic         enq_op_take;
  logic         alloc_valid;
  logic [12:0]  alloc_slot;
  logic         alloc_take;
  logic [38:0]  alloc_desc_lower;
  logic [11:0]  alloc_desc_upper;
  logic [13:0]  free_count;

  logic         link_write_valid;
  logic [12:0]  link_write_slot;
  logic [11:0]  link_write_upper;
  logic [12:0]  link_write_next;
  logic         desc_read_start;
  logic         desc_read_valid;
  logic [12:0]  desc_read_slot;
  logic [13:0]  charge_length;
  logic [12:0]  charge_next;
  logic [50:0]  charge_descriptor_low;
  logic         charge_valid;
  logic [12:0]  charge_queue;
  logic         desc_init_done;
  logic         deq_room;
  logic         parity_error;

  logic         push0_valid;
  logic [12:0]  push0_queue;
  logic         push1_valid;
  logic [12:0]  push1_queue;
  logic         room;
  logic         head_valid;
  logic [12:0]  head_queue;
  logic         pop;

  logic         req0_valid;
  logic [12:0]  req0_queue;
  logic [13:0]  req0_depth;
  logic [19:0]  req0_balance;
  logic         req0_backlog;
  logic         req0_retry;
  logic         req1_valid;
  logic [12:0]  req1_queue;
  logic [13:0]  req1_depth;
  logic [19:0]  req1_balance;
  logic         req1_backlog;
  logic         req1_retry;
  logic         creq_hold;

  logic         cfg_valid;
  logic         cfg_write;
  logic [11:0]  cfg_address;
  logic [31:0]  cfg_data;
  logic [7:0]   cfg_tag;
  logic [19:0]  cfg_queue_balance;
  logic [20:0]  cfg_queue_state;
  logic [12:0]  queue_select;
  logic [111:0] on_threshold;
  logic [111:0] off_threshold;
  logic [159:0] min_request;
  logic [31:0]  backlog_shift;
  logic         rsp_valid;
  logic [7:0]   rsp_tag;
  logic [31:0]  rsp_data;
  logic         saturation;
  logic         retry;
  logic         listing_deferred;

  // Fabric control link
  logic [23:0]  lane_write_pointer;
  logic [3:0]   lane_reset_n;
  logic [3:0]   lane_rx_locked;
  logic [23:0]  lane_read_pointer;
  logic [3:0]   lane_read;
  logic [19:0]  lane_read_address;
  logic [183:0] lane_read_data;

  iqm_lane_rx #(.LANE(2'd0)) u_lane0 (
    .rx_clk         (rx_clk0),
    .rx_reset_pin_n (rx_rst_n0),
    .test_mode      (test_mode),
    .rx_word        (rx_lane0),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .lane_reset_n   (lane_reset_n[0]),
    .locked         (lane_rx_locked[0]),
    .write_pointer  (lane_write_pointer[5:0]),
    .read_pointer   (lane_read_pointer[5:0]),
    .read           (lane_read[0]),
    .read_address   (lane_read_address[4:0]),
    .read_data      (lane_read_data[45:0])
  );

  iqm_lane_rx #(.LANE(2'd1)) u_lane1 (
    .rx_clk         (rx_clk1),
    .rx_reset_pin_n (rx_rst_n1),
    .test_mode      (test_mode),
    .rx_word        (rx_lane1),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .lane_reset_n   (lane_reset_n[1]),
    .locked         (lane_rx_locked[1]),
    .write_pointer  (lane_write_pointer[11:6]),
    .read_pointer   (lane_read_pointer[11:6]),
    .read           (lane_read[1]),
    .read_address   (lane_read_address[9:5]),
    .read_data      (lane_read_data[91:46])
  );

  iqm_lane_rx #(.LANE(2'd2)) u_lane2 (
    .rx_clk         (rx_clk2),
    .rx_reset_pin_n (rx_rst_n2),
    .test_mode      (test_mode),
    .rx_word        (rx_lane2),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .lane_reset_n   (lane_reset_n[2]),
    .locked         (lane_rx_locked[2]),
    .write_pointer  (lane_write_pointer[17:12]),
    .read_pointer   (lane_read_pointer[17:12]),
    .read           (lane_read[2]),
    .read_address   (lane_read_address[14:10]),
    .read_data      (lane_read_data[137:92])
  );

  iqm_lane_rx #(.LANE(2'd3)) u_lane3 (
    .rx_clk         (rx_clk3),
    .rx_reset_pin_n (rx_rst_n3),
    .test_mode      (test_mode),
    .rx_word        (rx_lane3),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .lane_reset_n   (lane_reset_n[3]),
    .locked         (lane_rx_locked[3]),
    .write_pointer  (lane_write_pointer[23:18]),
    .read_pointer   (lane_read_pointer[23:18]),
    .read           (lane_read[3]),
    .read_address   (lane_read_address[19:15]),
    .read_data      (lane_read_data[183:138])
  );

  iqm_link_rx u_link_rx (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .init_done        (init_done),
    .rx_write_pointer (lane_write_pointer),
    .rx_reset_n       (lane_reset_n),
    .rx_locked        (lane_rx_locked),
    .read_pointer     (lane_read_pointer),
    .read             (lane_read),
    .read_address     (lane_read_address),
    .read_data        (lane_read_data),
    .link_op_valid    (link_op_valid),
    .link_op_type     (link_op_type),
    .link_op_queue    (link_op_queue),
    .link_op_credit   (link_op_credit),
    .link_op_pause    (link_op_pause),
    .link_op_address  (link_op_address),
    .link_op_data     (link_op_data),
    .link_op_tag      (link_op_tag),
    .link_op_take     (link_op_take),
    .link_op_urgent   (link_op_urgent),
    .crc_error        (crc_error),
    .bad_cell         (bad_cell),
    .link_drop        (link_drop),
    .init_drop        (init_drop),
    .deskew_restart   (deskew_restart),
    .lock_loss        (lock_loss),
    .lane_locked      (lane_locked),
    .deskewed         (deskewed)
  );


  // State pipeline
  iqm_state_pipe #(
    .CACHE_ENTRIES (CACHE_ENTRIES)
  ) u_state_pipe (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .link_op_valid     (link_op_valid),
    .link_op_type      (link_op_type),
    .link_op_queue     (link_op_queue),
    .link_op_credit    (link_op_credit),
    .link_op_pause     (link_op_pause),
    .link_op_address   (link_op_address),
    .link_op_data      (link_op_data),
    .link_op_tag       (link_op_tag),
    .link_op_take      (link_op_take),
    .link_op_urgent    (link_op_urgent),
    .init_done         (init_done),
    .enq_op_valid      (enq_op_valid),
    .enq_op_queue      (enq_op_queue),
    .enq_op_slot       (enq_op_slot),
    .enq_op_upper      (enq_op_upper),
    .enq_op_take       (enq_op_take),
    .link_write_valid  (link_write_valid),
    .link_write_slot   (link_write_slot),
    .link_write_upper  (link_write_upper),
    .link_write_next   (link_write_next),
    .desc_read_start   (desc_read_start),
    .desc_read_valid   (desc_read_valid),
    .desc_read_slot    (desc_read_slot),
    .charge_length     (charge_length),
    .charge_next       (charge_next),
    .charge_valid      (charge_valid),
    .charge_queue      (charge_queue),
    .desc_init_done    (desc_init_done),
    .deq_room          (deq_room),
    .push0_valid       (push0_valid),
    .push0_queue       (push0_queue),
    .push1_valid       (push1_valid),
    .push1_queue       (push1_queue),
    .room              (room),
    .head_valid        (head_valid),
    .head_queue        (head_queue),
    .pop               (pop),
    .req0_valid        (req0_valid),
    .req0_queue        (req0_queue),
    .req0_depth        (req0_depth),
    .req0_balance      (req0_balance),
    .req0_backlog      (req0_backlog),
    .req0_retry        (req0_retry),
    .req1_valid        (req1_valid),
    .req1_queue        (req1_queue),
    .req1_depth        (req1_depth),
    .req1_balance      (req1_balance),
    .req1_backlog      (req1_backlog),
    .req1_retry        (req1_retry),
    .creq_hold         (creq_hold),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_data          (cfg_data),
    .cfg_tag           (cfg_tag),
    .cfg_queue_balance (cfg_queue_balance),
    .cfg_queue_state   (cfg_queue_state),
    .queue_select      (queue_select),
    .on_threshold      (on_threshold),
    .off_threshold     (off_threshold),
    .saturation        (saturation),
    .retry             (retry),
    .listing_deferred  (listing_deferred)
  );

  iqm_ready_fifo u_ready_fifo (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .push0_valid  (push0_valid),
    .push0_queue  (push0_queue),
    .push1_valid  (push1_valid),
    .push1_queue  (push1_queue),
    .room         (room),
    .head_valid   (head_valid),
    .head_queue   (head_queue),
    .pop          (pop)
  );

  // Descriptor datapath
  iqm_enqueue u_enqueue (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .enq_valid        (enq_valid),
    .enq_desc         (enq_desc),
    .enq_ready        (enq_ready),
    .link_op_urgent   (link_op_urgent),
    .init_done        (init_done),
    .enq_op_valid     (enq_op_valid),
    .enq_op_queue     (enq_op_queue),
    .enq_op_slot      (enq_op_slot),
    .enq_op_upper     (enq_op_upper),
    .enq_op_take      (enq_op_take),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_take       (alloc_take),
    .alloc_desc_lower (alloc_desc_lower),
    .alloc_desc_upper (alloc_desc_upper),
    .free_count       (free_count)
  );

  iqm_descriptor_store u_descriptor_store (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .alloc_valid           (alloc_valid),
    .alloc_slot            (alloc_slot),
    .alloc_take            (alloc_take),
    .alloc_desc_lower      (alloc_desc_lower),
    .alloc_desc_upper      (alloc_desc_upper),
    .free_count            (free_count),
    .enq_op_take           (enq_op_take),
    .link_write_valid      (link_write_valid),
    .link_write_slot       (link_write_slot),
    .link_write_upper      (link_write_upper),
    .link_write_next       (link_write_next),
    .desc_read_start       (desc_read_start),
    .desc_read_valid       (desc_read_valid),
    .desc_read_slot        (desc_read_slot),
    .charge_valid          (charge_valid),
    .charge_length         (charge_length),
    .charge_next           (charge_next),
    .charge_descriptor_low (charge_descriptor_low),
    .desc_init_done        (desc_init_done),
    .parity_error          (parity_error)
  );

  iqm_dequeue u_dequeue (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .desc_read_valid       (desc_read_valid),
    .charge_valid          (charge_valid),
    .charge_queue          (charge_queue),
    .charge_descriptor_low (charge_descriptor_low),
    .deq_room              (deq_room),
    .deq_valid             (deq_valid),
    .deq_desc              (deq_desc),
    .deq_ready             (deq_ready)
  );

  // Requests and configuration
  iqm_request_gen u_request_gen (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .req0_valid    (req0_valid),
    .req0_queue    (req0_queue),
    .req0_depth    (req0_depth),
    .req0_balance  (req0_balance),
    .req0_backlog  (req0_backlog),
    .req0_retry    (req0_retry),
    .req1_valid    (req1_valid),
    .req1_queue    (req1_queue),
    .req1_depth    (req1_depth),
    .req1_balance  (req1_balance),
    .req1_backlog  (req1_backlog),
    .req1_retry    (req1_retry),
    .min_request   (min_request),
    .backlog_shift (backlog_shift),
    .rsp_valid     (rsp_valid),
    .rsp_tag       (rsp_tag),
    .rsp_data      (rsp_data),
    .creq_valid    (creq_valid),
    .creq_data     (creq_data),
    .creq_ready    (creq_ready),
    .creq_hold     (creq_hold)
  );

  iqm_config u_config (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_data          (cfg_data),
    .cfg_tag           (cfg_tag),
    .cfg_queue_balance (cfg_queue_balance),
    .cfg_queue_state   (cfg_queue_state),
    .queue_select      (queue_select),
    .on_threshold      (on_threshold),
    .off_threshold     (off_threshold),
    .min_request       (min_request),
    .backlog_shift     (backlog_shift),
    .rsp_valid         (rsp_valid),
    .rsp_tag           (rsp_tag),
    .rsp_data          (rsp_data),
    .crc_error         (crc_error),
    .bad_cell          (bad_cell),
    .link_drop         (link_drop),
    .init_drop         (init_drop),
    .deskew_restart    (deskew_restart),
    .lock_loss         (lock_loss),
    .saturation        (saturation),
    .retry             (retry),
    .listing_deferred  (listing_deferred),
    .parity_error      (parity_error),
    .lane_locked       (lane_locked),
    .deskewed          (deskewed),
    .init_done         (init_done)
  );

  // Packet-buffer read bus
  iqm_passthru u_passthru (
    .clk     (core_clk),
    .bus_in  (pbuf_in),
    .bus_out (pbuf_out)
  );

endmodule
