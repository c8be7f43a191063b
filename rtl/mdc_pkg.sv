// Shared sizes, SEC-DED code, parity and address map of the metadata cache
package mdc_pkg;

  // sizes
  localparam int CWT_ENTRIES = 48;
  localparam int WBUF_SLOTS = 4;
  localparam int QUIET_CYCLES = 128;

  // response status
  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_CORRECTED = 2'b01;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'b10;
  localparam logic [1:0] STATUS_METADATA = 2'b11;

  // metadata region, as line indices (byte address / 64)
  localparam logic [29:0] CHECK_LINE_BASE = 30'h3800_0000;
  localparam logic [29:0] PARENT_LINE_BASE = 30'h3F00_0000;
  localparam logic [29:0] ROOT_LINE_BASE = 30'h3FE0_0000;

  // Hsiao (72,64) columns: the 56 weight-3 bytes, then the eight smallest weight-5 bytes
  localparam logic [7:0] HSIAO_COLUMN [64] = '{
    8'h07, 8'h0B, 8'h0D, 8'h0E, 8'h13, 8'h15, 8'h16, 8'h19,
    8'h1A, 8'h1C, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2A, 8'h2C,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
    8'h4A, 8'h4C, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62,
    8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86, 8'h89, 8'h8A,
    8'h8C, 8'h91, 8'h92, 8'h94, 8'h98, 8'hA1, 8'hA2, 8'hA4,
    8'hA8, 8'hB0, 8'hC1, 8'hC2, 8'hC4, 8'hC8, 8'hD0, 8'hE0,
    8'h1F, 8'h2F, 8'h37, 8'h3B, 8'h3D, 8'h3E, 8'h4F, 8'h57
  };

  // Rows of the same matrix: data bits that feed check bit j
  localparam logic [63:0] HSIAO_ROW [8] = '{
    64'hDF04_2258_44B1_2CB7,
    64'hEF08_44A8_8952_555B,
    64'hF710_8931_1264_9A6D,
    64'h7B21_11C2_2388_E38E,
    64'hBD42_1E04_3C0F_03F0,
    64'h3E83_E007_C00F_FC00,
    64'hC0FC_0007_FFF0_0000,
    64'h00FF_FFF8_0000_0000
  };

  typedef struct packed {
    logic [63:0] data;
    logic single;
    logic uncorrectable;
  } decode_t;

  // check byte of one 64-bit word
  function automatic logic [7:0] hsiao_encode(input logic [63:0] data);
    logic [7:0] check;
    for (int j = 0; j < 8; j++) begin
      check[j] = ^(data & HSIAO_ROW[j]);
    end
    return check;
  endfunction

  // check word of a 512-bit line, byte k for word k
  function automatic logic [63:0] hsiao_encode_line(input logic [511:0] line);
    logic [63:0] check;
    for (int k = 0; k < 8; k++) begin
      check[8*k +: 8] = hsiao_encode(line[64*k +: 64]);
    end
    return check;
  endfunction

  // Flips data bit i where the syndrome equals its column. A weight-1
  // syndrome is an error in the check byte and leaves the data as it is.
  function automatic decode_t hsiao_correct(input logic [63:0] data, input logic [7:0] syndrome);
    decode_t result;
    logic [63:0] flip;
    logic check_bit_error;
    for (int i = 0; i < 64; i++) begin
      flip[i] = (syndrome == HSIAO_COLUMN[i]);
    end
    check_bit_error = (syndrome != 8'h00) && ((syndrome & (syndrome - 8'h01)) == 8'h00);
    result.data = data ^ flip;
    result.single = (|flip) | check_bit_error;
    result.uncorrectable = (syndrome != 8'h00) && !(|flip) && !check_bit_error;
    return result;
  endfunction

  // syndrome decode of a stored word and its stored check byte
  function automatic decode_t hsiao_decode(input logic [63:0] data, input logic [7:0] check);
    return hsiao_correct(data, check ^ hsiao_encode(data));
  endfunction

  // Tag SEC-DED: the 20 six-bit weight-3 values in ascending order, then
  // 6'b011111. L1 tags use all 21 columns, L2 tags the first 18.
  localparam logic [5:0] TAG_COLUMN [21] = '{
    6'h07, 6'h0B, 6'h0D, 6'h0E, 6'h13, 6'h15, 6'h16, 6'h19,
    6'h1A, 6'h1C, 6'h23, 6'h25, 6'h26, 6'h29, 6'h2A, 6'h2C,
    6'h31, 6'h32, 6'h34, 6'h38, 6'h1F
  };

  localparam logic [20:0] TAG_ROW [6] = '{
    21'h11_2CB7,
    21'h12_555B,
    21'h14_9A6D,
    21'h18_E38E,
    21'h1F_03F0,
    21'h0F_FC00
  };

  typedef struct packed {
    logic [20:0] tag;
    logic single;
    logic uncorrectable;
  } tag_decode_t;

  function automatic logic [5:0] tag_encode(input logic [20:0] tag);
    logic [5:0] check;
    for (int j = 0; j < 6; j++) begin
      check[j] = ^(tag & TAG_ROW[j]);
    end
    return check;
  endfunction

  // Decodes a stored tag of WIDTH bits (21 for L1, 18 for L2, upper bits
  // zero); a syndrome that points at a bit above WIDTH is uncorrectable.
  function automatic tag_decode_t tag_decode(input logic [20:0] tag, input logic [5:0] check, input int width);
    tag_decode_t result;
    logic [5:0] syndrome;
    logic [20:0] flip;
    logic check_bit_error;
    syndrome = check ^ tag_encode(tag);
    for (int i = 0; i < 21; i++) begin
      flip[i] = (i < width) && (syndrome == TAG_COLUMN[i]);
    end
    check_bit_error = (syndrome != 6'd0) && ((syndrome & (syndrome - 6'd1)) == 6'd0);
    result.tag = tag ^ flip;
    result.single = (|flip) | check_bit_error;
    result.uncorrectable = (syndrome != 6'd0) && !(|flip) && !check_bit_error;
    return result;
  endfunction

  // even parity bit of each byte
  function automatic logic [7:0] parity64(input logic [63:0] data);
    logic [7:0] parity;
    for (int i = 0; i < 8; i++) begin
      parity[i] = ^data[8*i +: 8];
    end
    return parity;
  endfunction

  function automatic logic [15:0] parity128(input logic [127:0] data);
    return {parity64(data[127:64]), parity64(data[63:0])};
  endfunction

  function automatic logic [63:0] parity512(input logic [511:0] data);
    logic [63:0] parity;
    for (int k = 0; k < 8; k++) begin
      parity[8*k +: 8] = parity64(data[64*k +: 64]);
    end
    return parity;
  endfunction

  // XOR of all bits of each 64-bit word, equal to the parity of its check byte
  function automatic logic [7:0] word_parity(input logic [511:0] data);
    logic [7:0] parity;
    for (int k = 0; k < 8; k++) begin
      parity[k] = ^data[64*k +: 64];
    end
    return parity;
  endfunction

  // address fields of a data line index (byte address bits 35:6)
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic is_metadata(input logic [29:0] line);
    return line[29:27] == 3'b111;
  endfunction

  function automatic logic [2:0] l1_word(input logic [29:0] line);
    return line[2:0];
  endfunction

  function automatic logic [5:0] l1_set(input logic [29:0] line);
    return line[8:3];
  endfunction

  function automatic logic [20:0] l1_tag(input logic [29:0] line);
    return line[29:9];
  endfunction

  function automatic logic [2:0] l2_word(input logic [29:0] line);
    return line[5:3];
  endfunction

  function automatic logic [5:0] l2_set(input logic [29:0] line);
    return line[11:6];
  endfunction

  function automatic logic [17:0] l2_tag(input logic [29:0] line);
    return line[29:12];
  endfunction

  function automatic logic [2:0] root_word(input logic [29:0] line);
    return line[8:6];
  endfunction

  // DRAM line index of the check, parent and root line above a data line
  function automatic logic [29:0] check_line(input logic [29:0] line);
    return CHECK_LINE_BASE + {3'b000, line[29:3]};
  endfunction

  function automatic logic [29:0] parent_line(input logic [29:0] line);
    return PARENT_LINE_BASE + {6'b000000, line[29:6]};
  endfunction

  function automatic logic [29:0] root_line(input logic [29:0] line);
    return ROOT_LINE_BASE + {9'b000000000, line[29:9]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
