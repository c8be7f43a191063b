// Check-line codec. Eight check-byte generators serve both verification,
// where the stored check word is folded in to give syndromes, and the
// re-encoding of victims. A job presents its source line in cycle V0, where
// it is registered beside the codec, because the tracker's line registers
// lie across the block. The syndromes (or new check bytes) and the line's
// regenerated parity are registered in V1, and the job is decoded in V2. A fill keeps its corrected line in the
// image register, where its waiting writes are merged before it goes to L1.
module mdc_codec
  import mdc_pkg::*;
  import mdc_core_pkg::*;
(
  input logic gclk_trk,
  input logic rst_clk,
  input logic ctrl_parity,

  // job, source valid in V0
  input logic start,
  input logic [1:0] mode,
  input logic force_ue,
  input logic [511:0] src_line,
  input logic [63:0] src_parity,
  input logic [63:0] src_check,

  // V2 results
  output logic result_ue,
  output logic [63:0] result_check,

  // fill image
  input logic image_load,
  input logic merge_valid,
  input logic [2:0] merge_word,
  input logic [63:0] merge_cw,
  input logic [7:0] merge_cw_parity,
  output logic [511:0] image_line,
  output logic [63:0] image_parity,

  // counter increments
  output logic [3:0] cnt_cl_ce,
  output logic [3:0] cnt_cl_ue,
  output logic [3:0] cnt_pl_ce,
  output logic [3:0] cnt_pl_ue,
  output logic cnt_parity,
  output logic cnt_lost,
  output logic cnt_merge
);

  localparam logic [1:0] MODE_FILL = 2'd0;
  localparam logic [1:0] MODE_PARENT = 2'd1;
  localparam logic [1:0] MODE_ENCODE = 2'd2;

  // V0: source registers
  logic v1_valid;
  logic [1:0] v1_mode;
  logic v1_force_ue;
  logic [511:0] line_q;
  logic [63:0] parity_q;
  logic [63:0] check_q;
  logic [63:0] fold_check;

  assign fold_check = (mode == MODE_ENCODE) ? 64'h0 : src_check;

  always_ff @(posedge gclk_trk) begin
    if (rst_clk) begin
      v1_valid <= 1'b0;
      v1_mode <= MODE_FILL;
      v1_force_ue <= 1'b0;
    end
    else begin
      v1_valid <= start;
      if (start) begin
        v1_mode <= mode;
        v1_force_ue <= force_ue;
      end
    end
  end

  always_ff @(posedge gclk_trk) begin
    if (start) begin
      line_q <= src_line;
      parity_q <= src_parity;
      check_q <= fold_check;
    end
  end

  // V1: check bytes and regenerated parity
  logic v2_valid;
  logic [1:0] v2_mode;
  logic v2_force_ue;
  logic [63:0] src_regen;
  logic [63:0] syndrome;

  always_ff @(posedge gclk_trk) begin
    if (rst_clk) begin
      v2_valid <= 1'b0;
      v2_mode <= MODE_FILL;
      v2_force_ue <= 1'b0;
    end
    else begin
      v2_valid <= v1_valid;
      if (v1_valid) begin
        v2_mode <= v1_mode;
        v2_force_ue <= v1_force_ue;
      end
    end
  end

  always_ff @(posedge gclk_trk) begin
    if (v1_valid) begin
      syndrome <= hsiao_encode_line(line_q) ^ check_q;
      src_regen <= parity512(line_q);
    end
  end

  // V2: syndrome decode. A corrected byte's parity is its regenerated
  // parity with the flip folded in, which keeps the decoders off the path
  // into the image parity.
  logic [7:0] word_single;
  logic [7:0] word_ue;
  logic [511:0] corrected;
  logic [63:0] corrected_parity;
  logic v2_parity_error;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      decode_t decoded;
      logic [63:0] flip;
      decoded = hsiao_correct(line_q[64*k +: 64], syndrome[8*k +: 8]);
      for (int i = 0; i < 64; i++) begin
        flip[i] = syndrome[8*k +: 8] == HSIAO_COLUMN[i];
      end
      corrected[64*k +: 64] = decoded.data;
      for (int b = 0; b < 8; b++) begin
        corrected_parity[8*k + b] = src_regen[8*k + b] ^ (|flip[8*b +: 8]);
      end
      word_single[k] = decoded.single & !v2_force_ue;
      word_ue[k] = decoded.uncorrectable | v2_force_ue;
    end
  end

  assign v2_parity_error = src_regen != parity_q;

  assign result_ue = |word_ue;
  assign result_check = syndrome;

  // The merge prediction is checked a cycle after the merge, away from the
  // pool read.
  logic merge_check;
  logic [63:0] check_cw;
  logic [7:0] check_cw_parity;

  always_ff @(posedge gclk_trk) begin
    if (rst_clk) begin
      merge_check <= 1'b0;
    end
    else begin
      merge_check <= merge_valid;
    end
  end

  always_ff @(posedge gclk_trk) begin
    if (merge_valid) begin
      check_cw <= merge_cw;
      check_cw_parity <= merge_cw_parity;
    end
  end

  // counters
  logic count_words;

  assign count_words = v2_valid & !v2_force_ue;

  always_ff @(posedge gclk_trk) begin
    if (rst_clk) begin
      cnt_cl_ce <= 4'd0;
      cnt_cl_ue <= 4'd0;
      cnt_pl_ce <= 4'd0;
      cnt_pl_ue <= 4'd0;
      cnt_parity <= 1'b0;
      cnt_lost <= 1'b0;
      cnt_merge <= 1'b0;
    end
    else begin
      cnt_cl_ce <= (count_words && v2_mode == MODE_FILL) ? count8(word_single) : 4'd0;
      cnt_cl_ue <= (count_words && v2_mode == MODE_FILL) ? count8(word_ue) : 4'd0;
      cnt_pl_ce <= (count_words && v2_mode == MODE_PARENT) ? count8(word_single) : 4'd0;
      cnt_pl_ue <= (count_words && v2_mode == MODE_PARENT) ? count8(word_ue) : 4'd0;
      cnt_parity <= v2_valid & (v2_mode == MODE_ENCODE) & ctrl_parity & v2_parity_error;
      cnt_lost <= v2_valid & (v2_mode == MODE_ENCODE) & ctrl_parity & v2_parity_error;
      cnt_merge <= merge_check & ctrl_parity & (parity64(check_cw) != check_cw_parity);
    end
  end

  // fill image
  always_ff @(posedge gclk_trk) begin
    if (image_load) begin
      image_line <= corrected;
      image_parity <= corrected_parity;
    end
    else if (merge_valid) begin
      for (int k = 0; k < 8; k++) begin
        if (merge_word == 3'(k)) begin
          image_line[64*k +: 64] <= merge_cw;
          image_parity[8*k +: 8] <= merge_cw_parity;
        end
      end
    end
  end

endmodule
