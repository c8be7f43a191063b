`timescale 1ns/1ps
// Testbench codes, address map and shared types, written from the specification
package mdc_tb_pkg;

  typedef bit [511:0] line_t;
  typedef bit [29:0] line_addr_t;

  // metadata tables, as line addresses (byte address / 64)
  localparam line_addr_t CHECK_BASE = 30'h3800_0000;
  localparam line_addr_t PARENT_BASE = 30'h3F00_0000;
  localparam line_addr_t ROOT_BASE = 30'h3FE0_0000;
  localparam line_addr_t ROOT_END = 30'h3FFC_0000;

  // register map
  localparam bit [5:0] REG_ID = 6'h00;
  localparam bit [5:0] REG_CTRL = 6'h01;
  localparam bit [5:0] REG_COMMAND = 6'h02;
  localparam bit [5:0] REG_STATUS = 6'h03;
  localparam bit [5:0] REG_SCRUB_INTERVAL = 6'h04;
  localparam bit [5:0] REG_SCRUB_PTR = 6'h05;
  localparam bit [5:0] REG_INJECT = 6'h06;
  localparam bit [5:0] REG_COUNTER_BASE = 6'h10;
  localparam int COUNTERS = 11;
  localparam bit [31:0] ID_VALUE = 32'h4D44_4301;

  // counter index (register address minus 0x10)
  localparam int DATA_CE = 0;
  localparam int DATA_UE = 1;
  localparam int CL_CE = 2;
  localparam int CL_UE = 3;
  localparam int PL_CE = 4;
  localparam int PL_UE = 5;
  localparam int PARITY = 6;
  localparam int MERGE = 7;
  localparam int TAG = 8;
  localparam int LOST = 9;
  localparam int ADDR_ERR = 10;

  // injection targets
  localparam int INJ_L1_DATA = 0;
  localparam int INJ_L1_PARITY = 1;
  localparam int INJ_L1_TAG = 2;
  localparam int INJ_L2_DATA = 3;
  localparam int INJ_L2_PARITY = 4;
  localparam int INJ_L2_TAG = 5;

  // response status
  localparam bit [1:0] ST_OK = 2'b00;
  localparam bit [1:0] ST_CE = 2'b01;
  localparam bit [1:0] ST_UE = 2'b10;
  localparam bit [1:0] ST_META = 2'b11;

  // metadata line kinds seen at the scheduler
  localparam int KIND_DATA = 0;
  localparam int KIND_CHECK = 1;
  localparam int KIND_PARENT = 2;
  localparam int KIND_ROOT = 3;
  localparam int KIND_OTHER = 4;

  function automatic string counter_name(int index);
    /* verilator no_inline_task */
    case (index)
      DATA_CE: return "DATA_CE";
      DATA_UE: return "DATA_UE";
      CL_CE: return "CL_CE";
      CL_UE: return "CL_UE";
      PL_CE: return "PL_CE";
      PL_UE: return "PL_UE";
      PARITY: return "PARITY";
      MERGE: return "MERGE";
      TAG: return "TAG";
      LOST: return "LOST";
      ADDR_ERR: return "ADDR_ERR";
      default: return "?";
    endcase
  endfunction

  // Hsiao (72,64) columns
  function automatic bit [63:0][7:0] hsiao_columns();
    bit [63:0][7:0] columns;
    int count;
    columns = '0;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(8'(value)) == 3) begin
        columns[count] = 8'(value);
        count++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if ($countones(8'(value)) == 5 && count < 64) begin
        columns[count] = 8'(value);
        count++;
      end
    end
    return columns;
  endfunction

  function automatic bit [7:0][63:0] hsiao_rows(bit [63:0][7:0] columns);
    bit [7:0][63:0] rows;
    rows = '0;
    for (int i = 0; i < 64; i++)
      for (int j = 0; j < 8; j++)
        rows[j][i] = columns[i][j];
    return rows;
  endfunction

  localparam bit [63:0][7:0] COLUMN = hsiao_columns();
  localparam bit [7:0][63:0] ROW = hsiao_rows(COLUMN);

  function automatic bit [7:0] secded_encode(bit [63:0] word);
    /* verilator no_inline_task */
    bit [7:0] check;
    for (int j = 0; j < 8; j++)
      check[j] = ^(word & ROW[j]);
    return check;
  endfunction

  // decode result: 0 clean, 1 data bit corrected, 2 check bit in error, 3 uncorrectable
  typedef struct packed {
    bit [1:0] outcome;
    bit [63:0] word;
  } decoded_t;

  function automatic decoded_t secded_decode(bit [63:0] word, bit [7:0] check);
    /* verilator no_inline_task */
    decoded_t result;
    bit [7:0] syndrome;
    syndrome = check ^ secded_encode(word);
    result.word = word;
    result.outcome = 2'd0;
    if (syndrome == 8'h00)
      return result;
    for (int i = 0; i < 64; i++) begin
      if (COLUMN[i] == syndrome) begin
        result.word[i] = ~word[i];
        result.outcome = 2'd1;
        return result;
      end
    end
    if ($countones(syndrome) == 1)
      result.outcome = 2'd2;
    else
      result.outcome = 2'd3;
    return result;
  endfunction

  // check word of a line: byte k protects word k
  function automatic bit [63:0] check_word(line_t line);
    /* verilator no_inline_task */
    bit [63:0] word;
    for (int k = 0; k < 8; k++)
      word[8*k +: 8] = secded_encode(line[64*k +: 64]);
    return word;
  endfunction

  function automatic bit [63:0] byte_parity(line_t line);
    /* verilator no_inline_task */
    bit [63:0] parity;
    for (int i = 0; i < 64; i++)
      parity[i] = ^line[8*i +: 8];
    return parity;
  endfunction

  // address map on data line addresses (A[35:6])
  function automatic bit is_meta_line(line_addr_t line);
    /* verilator no_inline_task */
    return line[29:27] == 3'b111;
  endfunction

  function automatic line_addr_t check_line_of(line_addr_t line);
    /* verilator no_inline_task */
    return CHECK_BASE + line_addr_t'(line[29:3]);
  endfunction

  function automatic line_addr_t parent_line_of(line_addr_t line);
    /* verilator no_inline_task */
    return PARENT_BASE + line_addr_t'(line[29:6]);
  endfunction

  function automatic line_addr_t root_line_of(line_addr_t line);
    /* verilator no_inline_task */
    return ROOT_BASE + line_addr_t'(line[29:9]);
  endfunction

  function automatic bit [5:0] l1_set_of(line_addr_t line);
    /* verilator no_inline_task */
    return line[8:3];
  endfunction

  function automatic bit [5:0] l2_set_of(line_addr_t line);
    /* verilator no_inline_task */
    return line[11:6];
  endfunction

  // kind of a line address seen at the scheduler
  function automatic int line_kind(line_addr_t line);
    /* verilator no_inline_task */
    if (!is_meta_line(line))
      return KIND_DATA;
    if (line < PARENT_BASE)
      return KIND_CHECK;
    if (line < ROOT_BASE)
      return KIND_PARENT;
    if (line < ROOT_END)
      return KIND_ROOT;
    return KIND_OTHER;
  endfunction

  // data line from L1 tag, L1 set and word: A = {tag, set, word, 6'b0}
  function automatic line_addr_t make_line(bit [20:0] tag, bit [5:0] set, bit [2:0] word);
    /* verilator no_inline_task */
    return {tag, set, word};
  endfunction

  function automatic bit [35:0] line_byte_addr(line_addr_t line);
    /* verilator no_inline_task */
    return {line, 6'b0};
  endfunction

  // requests handed to the driver
  typedef struct packed {
    bit write;
    bit fixed_id;
    bit [5:0] id;
    bit [15:0] gap;
    bit [35:0] addr;
    line_t data;
  } request_t;

  // scheduler events passed from the DRAM model to the scoreboard
  typedef struct packed {
    bit write;
    bit [6:0] id;
    line_addr_t line;
    bit [63:0] cycle;
  } command_t;

  typedef struct packed {
    bit [6:0] id;
    line_addr_t line;
    bit [63:0] mask;
    line_t data;
  } write_done_t;

  typedef struct packed {
    bit [6:0] id;
    line_addr_t line;
    line_t data;
    line_t injected;
  } return_t;

  typedef struct packed {
    bit write;
    bit [2:0] kind;
    line_addr_t line;
    bit [63:0] mask;
    bit [63:0] cycle;
  } meta_event_t;

  // xorshift64* generator, seeded from +seed
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic line_t random_line();
    line_t line;
    for (int k = 0; k < 8; k++)
      line[64*k +: 64] = random64();
    return line;
  endfunction

  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  // failures
  int fail_count = 0;

  function automatic void bench_fail(string message);
    fail_count++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

endpackage
