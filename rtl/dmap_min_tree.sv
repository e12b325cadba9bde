// ----------------------------------------------------------------------------
// dmap_min_tree.sv: minima across hypotheses, LLRs and decision
// ----------------------------------------------------------------------------

module dmap_min_tree #(
  parameter int HYP_UNITS = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic [HYP_UNITS-1:0]     active,
  input  logic [2*HYP_UNITS-1:0]   hypothesis,
  input  logic                     partial,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     merge,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [21*HYP_UNITS-1:0]  metric_nearest,
  input  logic [168*HYP_UNITS-1:0] metric_other,
  input  logic [8*HYP_UNITS-1:0]   nearest_bits,
  input  logic [5*HYP_UNITS-1:0]   nearest_re,
  input  logic [5*HYP_UNITS-1:0]   nearest_im,
  input  logic [1:0]        modulation,
  input  logic [3:0]        llr_shift,
  output logic              out_valid,
  output logic [47:0]       llr,
  output logic [1:0]        winner,
  output logic signed [4:0] decision_re,
  output logic signed [4:0] decision_im
);

  // Larger than any metric a unit can give, which stays below 2^20 + 456
  localparam logic [20:0] ABSENT = '1;

  function automatic logic [20:0] smaller(input logic [20:0] first, input logic [20:0] second);
    smaller = (second < first) ? second : first;
  endfunction

  // ==========================================================================
  // Valid bits and clock gates
  // ==========================================================================

  logic first_valid;
  logic first_clk;
  logic second_clk;

  // The first cycle of an element scored over two cycles is kept, not offered
  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      first_valid <= in_valid & ~partial;
      out_valid   <= first_valid;
    end
  end

  dmap_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  dmap_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // ==========================================================================
  // Stage 1: M(k, b) and the winning hypothesis
  // ==========================================================================

  logic [20:0] candidate [8][2][HYP_UNITS];

  for (genvar k = 0; k < 8; k++) begin : g_bit
    for (genvar value = 0; value < 2; value++) begin : g_value
      for (genvar unit = 0; unit < HYP_UNITS; unit++) begin : g_candidate
        assign candidate[k][value][unit] =
            !active[unit]                          ? ABSENT
          : (nearest_bits[8*unit+k] == 1'(value)) ? metric_nearest[21*unit +: 21]
          :                                         metric_other[168*unit+21*k +: 21];
      end
    end
  end

  // Least N_h, the lower index on a tie. The inactive flag sits above the
  // metric, so that an active metric of all ones still beats an absent one.
  logic [21:0] ranked [HYP_UNITS];

  for (genvar unit = 0; unit < HYP_UNITS; unit++) begin : g_ranked
    assign ranked[unit] = {~active[unit], metric_nearest[21*unit +: 21]};
  end

  logic [20:0]       bit_metric [8][2];
  logic [1:0]        best_hypothesis;
  logic signed [4:0] best_re;
  logic signed [4:0] best_im;

  logic [20:0]       stage1_bit_metric [8][2];
  logic [1:0]        stage1_winner;
  logic signed [4:0] stage1_decision_re;
  logic signed [4:0] stage1_decision_im;
  logic [1:0]        stage1_modulation;
  logic [3:0]        stage1_llr_shift;

  if (HYP_UNITS == 4) begin : g_four

    logic [1:0] pair_low;
    logic [1:0] pair_high;
    logic [1:0] best;

    for (genvar k = 0; k < 8; k++) begin : g_bit
      for (genvar value = 0; value < 2; value++) begin : g_value
        assign bit_metric[k][value] = smaller(smaller(candidate[k][value][0], candidate[k][value][1]),
                                              smaller(candidate[k][value][2], candidate[k][value][3]));
      end
    end

    always_comb begin
      pair_low  = (ranked[1] < ranked[0]) ? 2'd1 : 2'd0;
      pair_high = (ranked[3] < ranked[2]) ? 2'd3 : 2'd2;
      best      = (ranked[pair_high] < ranked[pair_low]) ? pair_high : pair_low;
    end

    assign best_hypothesis = hypothesis[2*best +: 2];
    assign best_re         = nearest_re[5*best +: 5];
    assign best_im         = nearest_im[5*best +: 5];

  end else begin : g_two

    // The second cycle of an element merges with the kept first. Its
    // hypotheses have the higher indices, so the kept winner stays on a tie.
    logic [20:0]       pass_metric [8][2];
    logic              pass_best;
    logic              replace;
    logic [1:0]        pass_hypothesis;
    logic [20:0]       pass_nearest;
    logic [20:0]       stage1_winner_metric;

    for (genvar k = 0; k < 8; k++) begin : g_bit
      for (genvar value = 0; value < 2; value++) begin : g_value
        assign pass_metric[k][value] = smaller(candidate[k][value][0], candidate[k][value][1]);
        assign bit_metric[k][value]  = merge ? smaller(stage1_bit_metric[k][value], pass_metric[k][value])
                                             : pass_metric[k][value];
      end
    end

    assign pass_best       = ranked[1] < ranked[0];
    assign pass_hypothesis = hypothesis[2*pass_best +: 2];
    assign pass_nearest    = metric_nearest[21*pass_best +: 21];
    assign replace         = ~merge | (pass_nearest < stage1_winner_metric);

    assign best_hypothesis = replace ? pass_hypothesis : stage1_winner;
    assign best_re         = replace ? nearest_re[5*pass_best +: 5] : stage1_decision_re;
    assign best_im         = replace ? nearest_im[5*pass_best +: 5] : stage1_decision_im;

    always_ff @(posedge first_clk) begin
      stage1_winner_metric <= replace ? pass_nearest : stage1_winner_metric;
    end

  end

  always_ff @(posedge first_clk) begin
    stage1_bit_metric    <= bit_metric;
    stage1_winner        <= best_hypothesis;
    stage1_decision_re   <= best_re;
    stage1_decision_im   <= best_im;
    stage1_modulation    <= modulation;
    stage1_llr_shift     <= llr_shift;
  end

  // ==========================================================================
  // Stage 2: LLR difference, rounding shift and saturation
  // ==========================================================================

  // (LLR + 2^(S-1)) >>> S saturates exactly when the rounded sum has bits
  // above S + 5 that differ from its sign, so only six bits are shifted out
  function automatic logic [5:0] quantize(input logic [20:0] metric_one,
                                          input logic [20:0] metric_zero,
                                          input logic [3:0]  shift);
    logic [22:0] rounded;
    logic [22:0] high_mask;
    logic [5:0]  field;
    logic        overflow;
    rounded   = 23'(metric_one) - 23'(metric_zero) + 23'((23'd1 << shift) >> 1);
    field     = 6'(rounded >> shift);
    high_mask = ~23'd0 << (5'(shift) + 5'd5);
    overflow  = |((rounded ^ {23{rounded[22]}}) & high_mask);
    if (overflow) begin
      quantize = rounded[22] ? 6'b100001 : 6'd31;
    end else if (field == 6'b100000) begin
      quantize = 6'b100001;
    end else begin
      quantize = field;
    end
  endfunction

  // Bits k >= 2Q of the modulation are zero
  logic [7:0] bit_used;

  always_comb begin
    case (stage1_modulation)
      2'd0:    bit_used = 8'h03;
      2'd1:    bit_used = 8'h0f;
      2'd2:    bit_used = 8'h3f;
      default: bit_used = 8'hff;
    endcase
  end

  logic [47:0] llr_next;

  for (genvar k = 0; k < 8; k++) begin : g_llr
    logic [5:0] quantized;

    assign quantized          = quantize(stage1_bit_metric[k][1], stage1_bit_metric[k][0], stage1_llr_shift);
    assign llr_next[6*k +: 6] = bit_used[k] ? quantized : 6'd0;
  end

  always_ff @(posedge second_clk) begin
    llr         <= llr_next;
    winner      <= stage1_winner;
    decision_re <= stage1_decision_re;
    decision_im <= stage1_decision_im;
  end

endmodule
