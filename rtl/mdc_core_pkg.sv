// Operation codes, tracker records and small helpers shared by the cache core
package mdc_core_pkg;

  import mdc_pkg::*;

  // L1 pipeline operations
  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_META = 3'd2;
  localparam logic [2:0] OP_FILL = 3'd3;
  localparam logic [2:0] OP_EVICT = 3'd4;
  localparam logic [2:0] OP_SCRUB = 3'd5;
  localparam logic [2:0] OP_REPAIR = 3'd6;

  // L2 port operations
  localparam logic [2:0] L2_LOOKUP = 3'd0;
  localparam logic [2:0] L2_UPDATE = 3'd1;
  localparam logic [2:0] L2_INSTALL = 3'd2;
  localparam logic [2:0] L2_FLUSH = 3'd3;
  localparam logic [2:0] L2_SCRUB = 3'd4;

  // Metadata command tags. Check-line reads use {2'b00, entry}; only one
  // parent fetch runs at a time, so its two reads have fixed tags.
  localparam logic [5:0] TAG_PARENT = 6'b110000;
  localparam logic [5:0] TAG_ROOT = 6'b110001;
  localparam logic [5:0] TAG_WRITE = 6'b111111;

  // request waiting in a tracker entry
  typedef struct packed {
    logic write;
    logic [2:0] word;
    logic [5:0] id;
    logic [5:0] slot;
    logic [63:0] cw;
    logic [7:0] cw_parity;
  } wait_req_t;

  // tag macro words: tag, its six check bits, spare bits zero
  function automatic logic [27:0] l1_tag_word(input logic [20:0] tag);
    return {1'b0, tag_encode(tag), tag};
  endfunction

  function automatic logic [27:0] l2_tag_word(input logic [17:0] tag);
    return {4'b0000, tag_encode({3'b000, tag}), tag};
  endfunction

  // Tree PLRU of four ways: bit 0 points at the pair to replace next, bits
  // 1 and 2 at the way within the left and right pair.
  function automatic logic [2:0] plru_touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] next;
    next = bits;
    next[0] = !way[1];
    if (way[1]) begin
      next[2] = !way[0];
    end
    else begin
      next[1] = !way[0];
    end
    return next;
  endfunction

  // PLRU way among the available ones (at least one must be available)
  function automatic logic [1:0] plru_victim(input logic [2:0] bits, input logic [3:0] avail);
    logic left_ok;
    logic right_ok;
    logic go_right;
    logic [1:0] way;
    left_ok = avail[0] | avail[1];
    right_ok = avail[2] | avail[3];
    go_right = bits[0] ? right_ok : !left_ok;
    if (go_right) begin
      if (bits[2]) begin
        way = avail[3] ? 2'd3 : 2'd2;
      end
      else begin
        way = avail[2] ? 2'd2 : 2'd3;
      end
    end
    else begin
      if (bits[1]) begin
        way = avail[1] ? 2'd1 : 2'd0;
      end
      else begin
        way = avail[0] ? 2'd0 : 2'd1;
      end
    end
    return way;
  endfunction

  // lowest set bit of four
  function automatic logic [1:0] first4(input logic [3:0] bits);
    logic [1:0] index;
    if (bits[0]) begin
      index = 2'd0;
    end
    else if (bits[1]) begin
      index = 2'd1;
    end
    else if (bits[2]) begin
      index = 2'd2;
    end
    else if (bits[3]) begin
      index = 2'd3;
    end
    else begin
      index = 2'd0;
    end
    return index;
  endfunction

  function automatic logic [2:0] count4(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  function automatic logic [3:0] count8(input logic [7:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

endpackage
