// Cell, descriptor and register formats of the sedge_iqm testbench
package iqm_tb_pkg;

  // Link framing
  localparam int PAYLOAD_WORDS = 2048;
  localparam logic [23:0] MARKER_PATTERN = 24'hA35CE1;
  localparam int RING_CELLS = 128;
  localparam real LANE_PERIOD_NS = 1.241;

  // Cell types
  localparam logic [3:0] CELL_IDLE = 4'd0;
  localparam logic [3:0] CELL_GRANT = 4'd1;
  localparam logic [3:0] CELL_FLOW = 4'd2;
  localparam logic [3:0] CELL_CFG_WRITE = 4'd3;
  localparam logic [3:0] CELL_CFG_READ = 4'd4;

  // Registers
  localparam logic [11:0] REG_STATUS = 12'h000;
  localparam logic [11:0] REG_REQ_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_REQ_SIZE = 12'h018;
  localparam logic [11:0] REG_QUEUE_SELECT = 12'h020;
  localparam logic [11:0] REG_QUEUE_BALANCE = 12'h021;
  localparam logic [11:0] REG_QUEUE_STATE = 12'h022;
  localparam logic [11:0] REG_COUNTERS = 12'h100;
  localparam int COUNTERS = 10;

  // Counter order, from address 0x100
  localparam int CNT_CRC_ERRORS = 0;
  localparam int CNT_BAD_CELLS = 1;
  localparam int CNT_LINK_DROPS = 2;
  localparam int CNT_INIT_DROPS = 3;
  localparam int CNT_DESKEW_RESTARTS = 4;
  localparam int CNT_LOCK_LOSSES = 5;
  localparam int CNT_SATURATIONS = 6;
  localparam int CNT_RETRIES = 7;
  localparam int CNT_LISTING_DEFERRED = 8;
  localparam int CNT_PARITY_ERRORS = 9;

  // Register reset values
  localparam logic [31:0] REQ_THRESHOLD_RESET = 32'h0001_0004;
  localparam logic [31:0] REQ_SIZE_RESET = 32'h0B00_2EE0;
  localparam logic [31:0] STATUS_UP = 32'h0000_003F;

  // Credit and balance ranges
  localparam longint BALANCE_MAX = 524287;
  localparam longint BALANCE_MIN = -524288;
  localparam longint REQUEST_MAX = 1048575;

  // What the bench knows about a cell on the link
  typedef enum logic [3:0] {
    META_IDLE,
    META_GRANT,
    META_PROBE,
    META_PAUSE,
    META_RESUME,
    META_CFG_WRITE,
    META_CFG_READ,
    META_BAD_CRC,
    META_BAD_TYPE
  } meta_kind_t;

  typedef struct packed {
    meta_kind_t   kind;
    logic [12:0]  queue;
    logic [19:0]  credit;
    logic [11:0]  address;
    logic [31:0]  data;
    logic [7:0]   tag;
  } cell_meta_t;

  typedef struct packed {
    logic [127:0] bits;
    cell_meta_t   meta;
  } cell_t;

  // CRC-16, polynomial 0x1021, initial 0xFFFF, most significant bit first
  function automatic logic [15:0] cell_crc(input logic [111:0] fields);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = 111; i >= 0; i--) begin
      feedback = crc[15] ^ fields[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [127:0] seal_cell(input logic [111:0] fields);
    return {fields, cell_crc(fields)};
  endfunction

  function automatic logic crc_good(input logic [127:0] link_cell);
    return cell_crc(link_cell[127:16]) == link_cell[15:0];
  endfunction

  function automatic cell_meta_t blank_meta(input meta_kind_t kind);
    cell_meta_t meta;
    meta = '0;
    meta.kind = kind;
    return meta;
  endfunction

  function automatic cell_t idle_cell();
    cell_t link_cell;
    link_cell.bits = seal_cell('0);
    link_cell.meta = blank_meta(META_IDLE);
    return link_cell;
  endfunction

  function automatic cell_t grant_cell(input logic [12:0] queue, input longint credit, input meta_kind_t kind);
    cell_t link_cell;
    logic [111:0] fields;
    fields = '0;
    fields[111:108] = CELL_GRANT;
    fields[107:95] = queue;
    fields[94:75] = credit[19:0];
    link_cell.bits = seal_cell(fields);
    link_cell.meta = blank_meta(kind);
    link_cell.meta.queue = queue;
    link_cell.meta.credit = credit[19:0];
    return link_cell;
  endfunction

  function automatic cell_t flow_cell(input logic [12:0] queue, input logic pause);
    cell_t link_cell;
    logic [111:0] fields;
    fields = '0;
    fields[111:108] = CELL_FLOW;
    fields[107:95] = queue;
    fields[94] = pause;
    link_cell.bits = seal_cell(fields);
    link_cell.meta = blank_meta(pause ? META_PAUSE : META_RESUME);
    link_cell.meta.queue = queue;
    return link_cell;
  endfunction

  function automatic cell_t write_cell(input logic [11:0] address, input logic [31:0] data);
    cell_t link_cell;
    logic [111:0] fields;
    fields = '0;
    fields[111:108] = CELL_CFG_WRITE;
    fields[107:96] = address;
    fields[95:64] = data;
    link_cell.bits = seal_cell(fields);
    link_cell.meta = blank_meta(META_CFG_WRITE);
    link_cell.meta.address = address;
    link_cell.meta.data = data;
    return link_cell;
  endfunction

  function automatic cell_t read_cell(input logic [11:0] address, input logic [7:0] tag);
    cell_t link_cell;
    logic [111:0] fields;
    fields = '0;
    fields[111:108] = CELL_CFG_READ;
    fields[107:96] = address;
    fields[95:88] = tag;
    link_cell.bits = seal_cell(fields);
    link_cell.meta = blank_meta(META_CFG_READ);
    link_cell.meta.address = address;
    link_cell.meta.tag = tag;
    return link_cell;
  endfunction

  // Descriptor fields
  function automatic logic [63:0] make_descriptor(input logic [12:0] queue, input int length, input logic [36:0] handle);
    logic [13:0] length_bits;
    length_bits = 14'(length);
    return {queue[12:3], queue[2:0], length_bits, handle};
  endfunction

  function automatic logic [12:0] descriptor_queue(input logic [63:0] descriptor);
    return descriptor[63:51];
  endfunction

  function automatic int descriptor_length(input logic [63:0] descriptor);
    return int'(descriptor[50:37]);
  endfunction

  function automatic logic [12:0] make_queue(input int port, input int class_id);
    logic [9:0] port_bits;
    logic [2:0] class_bits;
    port_bits = 10'(port);
    class_bits = 3'(class_id);
    return {port_bits, class_bits};
  endfunction

  function automatic int queue_bank(input logic [12:0] queue);
    return int'(queue[4:3] ^ queue[1:0]);
  endfunction

  function automatic longint saturate_balance(input longint value);
    if (value > BALANCE_MAX)
      return BALANCE_MAX;
    if (value < BALANCE_MIN)
      return BALANCE_MIN;
    return value;
  endfunction

  function automatic longint sign_extend_credit(input logic [19:0] credit);
    return longint'(signed'(credit));
  endfunction

endpackage
