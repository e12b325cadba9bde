// ----------------------------------------------------------------------------
// dmap.sv: Goldenseal-DMAP soft demapper top level
// ----------------------------------------------------------------------------

module dmap #(
  parameter int HYP_UNITS = 2
) (
  input  logic               clk_core,
  input  logic               clk_ahb,
  input  logic               rst_core_n,
  input  logic               rst_ahb_n,

  // Equalizer stream
  input  logic               eq_valid,
  output logic               eq_ready,
  input  logic signed [15:0] eq_symbol_re,
  input  logic signed [15:0] eq_symbol_im,
  input  logic        [15:0] eq_gain,
  input  logic        [15:0] eq_noise_var,
  input  logic        [1:0]  eq_layer,
  input  logic        [1:0]  eq_modulation,
  input  logic               eq_dss,
  input  logic               eq_first,
  input  logic               eq_crs_symbol,
  input  logic        [4:0]  eq_slot,
  input  logic        [2:0]  eq_symbol_index,
  input  logic               eq_crs_last,
  input  logic        [1:0]  eq_collide,
  input  logic        [1:0]  eq_crs_port,
  input  logic        [7:0]  eq_crs_index0,
  input  logic        [7:0]  eq_crs_index1,

  // LLR stream
  output logic               llr_valid,
  input  logic               llr_ready,
  output logic        [47:0] llr_data,

  // AHB-Lite slave
  input  logic               ahb_sel,
  input  logic        [11:0] ahb_addr,
  input  logic        [1:0]  ahb_trans,
  input  logic               ahb_write,
  input  logic        [2:0]  ahb_size,
  input  logic               ahb_ready,
  input  logic        [31:0] ahb_wdata,
  output logic        [31:0] ahb_rdata,
  output logic               ahb_readyout,
  output logic               ahb_resp,

  // Scan
  input  logic               scan_en,
  input  logic               scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        [15:0] scan_out
);

  if (HYP_UNITS != 2 && HYP_UNITS != 4) begin : g_units_check
    $fatal(1, "dmap: HYP_UNITS must be 2 or 4, not %0d", HYP_UNITS);
  end

  // The chains are stitched after synthesis
  assign scan_out = 16'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic ahb_reset_n;
  logic rst;
  logic ahb_rst;

  dmap_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  dmap_reset_sync u_ahb_reset_sync (
    .clk         (clk_ahb),
    .reset_in_n  (rst_ahb_n),
    .scan_mode   (scan_mode),
    .reset_out_n (ahb_reset_n)
  );

  assign rst     = ~core_reset_n;
  assign ahb_rst = ~ahb_reset_n;

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic               register_access;
  logic               register_write;
  logic        [3:0]  register_address;
  logic        [3:0]  register_strobe;
  logic        [31:0] register_write_data;
  logic        [31:0] register_read_data;

  logic        [1:0]  neighbor_enable;
  logic               clear_estimates;
  logic        [8:0]  cell_id0;
  logic        [8:0]  cell_id1;
  logic               cyclic_prefix0;
  logic               cyclic_prefix1;
  logic signed [11:0] phase_re [2];
  logic signed [11:0] phase_im [2];
  logic        [3:0]  gain_shift [2];
  logic        [2:0]  filter_shift [2];
  logic        [15:0] init_variance;
  logic        [31:0] prior;
  logic        [3:0]  llr_shift;
  logic               read_bank;
  logic               swap_busy;
  logic        [31:0] element_count;
  logic               stall;

  dmap_ahb_bridge u_ahb_bridge (
    .scan_en      (scan_en),
    .clk_ahb      (clk_ahb),
    .ahb_rst      (ahb_rst),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_ready    (ahb_ready),
    .ahb_wdata    (ahb_wdata),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .clk_core     (clk_core),
    .core_rst     (rst),
    .access       (register_access),
    .write        (register_write),
    .address      (register_address),
    .strobe       (register_strobe),
    .write_data   (register_write_data),
    .read_data    (register_read_data)
  );

  dmap_registers u_registers (
    .clk             (clk_core),
    .rst             (rst),
    .scan_en         (scan_en),
    .access          (register_access),
    .write           (register_write),
    .address         (register_address),
    .strobe          (register_strobe),
    .write_data      (register_write_data),
    .read_data       (register_read_data),
    .read_bank       (read_bank),
    .swap_busy       (swap_busy),
    .element_count   (element_count),
    .stall           (stall),
    .neighbor_enable (neighbor_enable),
    .clear_estimates (clear_estimates),
    .cell_id0        (cell_id0),
    .cyclic_prefix0  (cyclic_prefix0),
    .cell_id1        (cell_id1),
    .cyclic_prefix1  (cyclic_prefix1),
    .phase0_re       (phase_re[0]),
    .phase0_im       (phase_im[0]),
    .phase1_re       (phase_re[1]),
    .phase1_im       (phase_im[1]),
    .gain_shift0     (gain_shift[0]),
    .filter_shift0   (filter_shift[0]),
    .gain_shift1     (gain_shift[1]),
    .filter_shift1   (filter_shift[1]),
    .init_variance   (init_variance),
    .prior           (prior),
    .llr_shift       (llr_shift)
  );

  // ==========================================================================
  // Stage 1
  // ==========================================================================

  typedef struct packed {
    logic signed [15:0] symbol_re;
    logic signed [15:0] symbol_im;
    logic        [15:0] gain;
    logic        [15:0] noise_variance;
    logic        [1:0]  layer;
    logic        [1:0]  modulation;
    logic        [1:0]  collide;
    logic        [1:0]  crs_port;
    logic        [7:0]  crs_index0;
    logic        [7:0]  crs_index1;
    logic               symbol_end;
  } front_t;

  front_t     front1;
  logic       valid1;
  logic       dss1;
  logic       first1;
  logic       crs_symbol1;
  logic [4:0] slot1;
  logic [2:0] symbol_index1;
  logic       taken;
  logic       swap_done;

  dmap_input #(.HYP_UNITS(HYP_UNITS)) u_input (
    .clk             (clk_core),
    .rst             (rst),
    .scan_en         (scan_en),
    .eq_valid        (eq_valid),
    .eq_ready        (eq_ready),
    .eq_symbol_re    (eq_symbol_re),
    .eq_symbol_im    (eq_symbol_im),
    .eq_gain         (eq_gain),
    .eq_noise_var    (eq_noise_var),
    .eq_layer        (eq_layer),
    .eq_modulation   (eq_modulation),
    .eq_dss          (eq_dss),
    .eq_first        (eq_first),
    .eq_crs_symbol   (eq_crs_symbol),
    .eq_slot         (eq_slot),
    .eq_symbol_index (eq_symbol_index),
    .eq_crs_last     (eq_crs_last),
    .eq_collide      (eq_collide),
    .eq_crs_port     (eq_crs_port),
    .eq_crs_index0   (eq_crs_index0),
    .eq_crs_index1   (eq_crs_index1),
    .neighbor_enable (neighbor_enable),
    .taken           (taken),
    .swap_done       (swap_done),
    .swap_busy       (swap_busy),
    .element_count   (element_count),
    .valid           (valid1),
    .symbol_re       (front1.symbol_re),
    .symbol_im       (front1.symbol_im),
    .gain            (front1.gain),
    .noise_variance  (front1.noise_variance),
    .layer           (front1.layer),
    .modulation      (front1.modulation),
    .dss             (dss1),
    .first           (first1),
    .crs_symbol      (crs_symbol1),
    .slot            (slot1),
    .symbol_index    (symbol_index1),
    .crs_port        (front1.crs_port),
    .crs_index0      (front1.crs_index0),
    .crs_index1      (front1.crs_index1),
    .symbol_end      (front1.symbol_end),
    .collide         (front1.collide)
  );

  // ==========================================================================
  // Stage valid bits and clock gates
  // ==========================================================================

  logic [15:2] valid_chain;
  logic [15:1] stage_valid;
  logic [16:2] stage_clk;

  assign stage_valid = {valid_chain, valid1};

  always_ff @(posedge clk_core) begin
    if (rst)
      valid_chain <= '0;
    else
      valid_chain <= stage_valid[14:1];
  end

  for (genvar n = 2; n <= 16; n++) begin : g_stage
    dmap_clock_gate u_stage_gate (
      .clk         (clk_core),
      .enable      (stage_valid[n - 1] | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[n])
    );
  end

  // ==========================================================================
  // CRS pattern and estimate memory
  // ==========================================================================

  logic        pattern_valid;
  logic [1:0]  rho_re_neg3;
  logic [1:0]  rho_im_neg3;
  logic [31:0] entry5;
  logic [1:0]  write_enable;
  logic [1:0]  write_layer_pair;
  logic [15:0] write_address;
  logic [127:0] write_data;
  logic        swap;

  dmap_crs_pattern u_crs_pattern (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (valid1),
    .dss          (dss1),
    .first        (first1),
    .crs_symbol   (crs_symbol1),
    .slot         (slot1),
    .symbol_index (symbol_index1),
    .crs_index0   (front1.crs_index0),
    .crs_index1   (front1.crs_index1),
    .cell_id0     (cell_id0),
    .cell_id1     (cell_id1),
    .cp0          (cyclic_prefix0),
    .cp1          (cyclic_prefix1),
    .out_valid    (pattern_valid),
    .rho_re_neg   (rho_re_neg3),
    .rho_im_neg   (rho_im_neg3)
  );

  dmap_estimate_memory u_estimate_memory (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .read_enable      (front1.collide),
    .layer            (front1.layer),
    .port             (front1.crs_port),
    .index0           (front1.crs_index0),
    .index1           (front1.crs_index1),
    .entry            (entry5),
    .write_enable     (write_enable),
    .write_layer_pair (write_layer_pair),
    .write_address    (write_address),
    .write_data       (write_data),
    .swap             (swap),
    .clear_all        (clear_estimates),
    .read_bank        (read_bank)
  );

  // ==========================================================================
  // Stages 2 to 4
  // ==========================================================================

  front_t     front2;
  front_t     front3;
  front_t     front4;
  logic [1:0] rho_re_neg4;
  logic [1:0] rho_im_neg4;
  logic       pattern_clk;

  always_ff @(posedge stage_clk[2]) begin
    front2 <= front1;
  end

  always_ff @(posedge stage_clk[3]) begin
    front3 <= front2;
  end

  always_ff @(posedge stage_clk[4]) begin
    front4 <= front3;
  end

  dmap_clock_gate u_pattern_gate (
    .clk         (clk_core),
    .enable      (pattern_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (pattern_clk)
  );

  always_ff @(posedge pattern_clk) begin
    rho_re_neg4 <= rho_re_neg3;
    rho_im_neg4 <= rho_im_neg3;
  end

  // ==========================================================================
  // Stages 5 to 9
  // ==========================================================================

  typedef struct packed {
    logic [1:0] layer;
    logic [1:0] modulation;
    logic [1:0] crs_port;
    logic [7:0] crs_index0;
    logic [7:0] crs_index1;
    logic       symbol_end;
    logic [1:0] rho_re_neg;
    logic [1:0] rho_im_neg;
  } middle_t;

  middle_t    middle5;
  middle_t    middle6;
  middle_t    middle7;
  middle_t    middle8;
  middle_t    middle9;
  logic [1:0] collide5;

  always_ff @(posedge stage_clk[5]) begin
    middle5.layer      <= front4.layer;
    middle5.modulation <= front4.modulation;
    middle5.crs_port   <= front4.crs_port;
    middle5.crs_index0 <= front4.crs_index0;
    middle5.crs_index1 <= front4.crs_index1;
    middle5.symbol_end <= front4.symbol_end;
    middle5.rho_re_neg <= rho_re_neg4;
    middle5.rho_im_neg <= rho_im_neg4;
    collide5           <= front4.collide;
  end

  always_ff @(posedge stage_clk[6]) begin
    middle6 <= middle5;
  end

  always_ff @(posedge stage_clk[7]) begin
    middle7 <= middle6;
  end

  always_ff @(posedge stage_clk[8]) begin
    middle8 <= middle7;
  end

  always_ff @(posedge stage_clk[9]) begin
    middle9 <= middle8;
  end

  // ==========================================================================
  // Derotation
  // ==========================================================================

  logic [1:0]  derotate_valid;
  logic [71:0] interference8;
  logic [71:0] predicted8;
  logic [71:0] interference9;
  logic [71:0] predicted9;
  logic        interference_clk;

  for (genvar n = 0; n < 2; n++) begin : g_neighbor
    logic [15:0]        stored;
    logic               has_estimate;
    logic signed [17:0] interference_re;
    logic signed [17:0] interference_im;
    logic signed [17:0] predicted_re;
    logic signed [17:0] predicted_im;

    // A code of 0 means no estimate, whatever the gain bits hold
    assign stored       = entry5[16*n +: 16];
    assign has_estimate = stored[3:0] != 4'd0;

    dmap_derotate u_derotate (
      .clk             (clk_core),
      .rst             (rst),
      .scan_en         (scan_en),
      .in_valid        (stage_valid[5] & collide5[n]),
      .gain_re         (has_estimate ? stored[15:10] : 6'd0),
      .gain_im         (has_estimate ? stored[9:4] : 6'd0),
      .phase_re        (phase_re[n]),
      .phase_im        (phase_im[n]),
      .rho_re_neg      (middle5.rho_re_neg[n]),
      .rho_im_neg      (middle5.rho_im_neg[n]),
      .gain_shift      (gain_shift[n]),
      .out_valid       (derotate_valid[n]),
      .interference_re (interference_re),
      .interference_im (interference_im),
      .predicted_re    (predicted_re),
      .predicted_im    (predicted_im)
    );

    assign interference8[36*n +: 36] = {interference_im, interference_re};
    assign predicted8[36*n +: 36]    = {predicted_im, predicted_re};
  end

  dmap_clock_gate u_interference_gate (
    .clk         (clk_core),
    .enable      ((|derotate_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (interference_clk)
  );

  always_ff @(posedge interference_clk) begin
    interference9 <= interference8;
    predicted9    <= predicted8;
  end

  // ==========================================================================
  // Residuals
  // ==========================================================================

  logic               valid9;
  logic [3:0]         active9;
  logic [159:0]       residual9;
  logic [71:0]        variance9;
  logic [7:0]         gain_norm9;
  logic [3:0]         norm_shift9;
  logic signed [15:0] symbol_re9;
  logic signed [15:0] symbol_im9;
  logic [15:0]        gain9;
  logic [1:0]         collide9;
  logic [31:0]        entry9;

  dmap_residual u_residual (
    .clk               (clk_core),
    .rst               (rst),
    .scan_en           (scan_en),
    .in_valid          (stage_valid[4]),
    .in_symbol_re      (front4.symbol_re),
    .in_symbol_im      (front4.symbol_im),
    .in_gain           (front4.gain),
    .in_noise_variance (front4.noise_variance),
    .in_collide        (front4.collide),
    .in_entry          (entry5),
    .interference      (interference8),
    .init_variance     (init_variance),
    .out_valid         (valid9),
    .active            (active9),
    .residual          (residual9),
    .variance          (variance9),
    .gain_norm         (gain_norm9),
    .norm_shift        (norm_shift9),
    .symbol_re         (symbol_re9),
    .symbol_im         (symbol_im9),
    .gain              (gain9),
    .collide           (collide9),
    .entry             (entry9)
  );

  // ==========================================================================
  // Hypotheses
  // ==========================================================================

  typedef struct packed {
    logic signed [19:0] residual_re;
    logic signed [19:0] residual_im;
    logic [17:0]        variance;
    logic [7:0]         prior;
  } score_t;

  // What each unit scores in a cycle, and the cycle's part of its element
  typedef struct packed {
    logic                 partial;
    logic                 merge;
    logic [2*HYP_UNITS-1:0] hypothesis;
  } pass_t;

  score_t [3:0]           score9;
  score_t [HYP_UNITS-1:0] unit_score;
  logic   [HYP_UNITS-1:0] unit_valid;
  pass_t                  pass16;

  for (genvar h = 0; h < 4; h++) begin : g_score
    assign score9[h].residual_re = residual9[40*h +: 20];
    assign score9[h].residual_im = residual9[40*h + 20 +: 20];
    assign score9[h].variance    = variance9[18*h +: 18];
    assign score9[h].prior       = prior[8*h +: 8];
  end

  if (HYP_UNITS == 4) begin : g_four_units
    assign unit_score = score9;
    assign unit_valid = active9;
    assign pass16     = '{partial: 1'b0, merge: 1'b0, hypothesis: 8'b11_10_01_00};
  end else begin : g_two_units

    // An element that collides with both neighbors is scored for no CRS and
    // neighbor 0 in its first cycle, and for neighbor 1 and both in its
    // second. The stage-9 registers hold it through the second cycle, since
    // the input lets no element follow it directly.
    logic           second;
    pass_t          pass9;
    pass_t [16:10]  pass_tag;

    always_ff @(posedge clk_core) begin
      if (rst)
        second <= 1'b0;
      else
        second <= active9[3];
    end

    assign unit_score[0] = second ? score9[2] : score9[0];
    assign unit_score[1] = second ? score9[3] : (collide9[0] ? score9[1] : score9[2]);
    assign unit_valid    = {active9[1] | active9[2] | second, active9[0] | second};
    assign pass9         = '{partial:    active9[3],
                             merge:      second,
                             hypothesis: second ? 4'b11_10 : {collide9[0] ? 2'd1 : 2'd2, 2'd0}};

    second_check: assert property (@(posedge clk_core) disable iff (rst) second |-> !valid9);

    // The tags run beside the units, whose valid bits they follow
    always_ff @(posedge clk_core) begin
      if (rst)
        pass_tag <= '0;
      else
        pass_tag <= {pass_tag[15:10], pass9};
    end

    assign pass16 = pass_tag[16];
  end

  logic [HYP_UNITS-1:0]     hypothesis_valid;
  logic [21*HYP_UNITS-1:0]  metric_nearest16;
  logic [168*HYP_UNITS-1:0] metric_other16;
  logic [8*HYP_UNITS-1:0]   nearest_bits16;
  logic [5*HYP_UNITS-1:0]   nearest_re16;
  logic [5*HYP_UNITS-1:0]   nearest_im16;

  for (genvar unit = 0; unit < HYP_UNITS; unit++) begin : g_hypothesis
    dmap_hypothesis u_hypothesis (
      .clk            (clk_core),
      .rst            (rst),
      .scan_en        (scan_en),
      .in_valid       (unit_valid[unit]),
      .residual_re    (unit_score[unit].residual_re),
      .residual_im    (unit_score[unit].residual_im),
      .variance       (unit_score[unit].variance),
      .gain_norm      (gain_norm9),
      .norm_shift     (norm_shift9),
      .modulation     (middle9.modulation),
      .prior          (unit_score[unit].prior),
      .out_valid      (hypothesis_valid[unit]),
      .metric_nearest (metric_nearest16[21*unit +: 21]),
      .metric_other   (metric_other16[168*unit +: 168]),
      .nearest_bits   (nearest_bits16[8*unit +: 8]),
      .nearest_re     (nearest_re16[5*unit +: 5]),
      .nearest_im     (nearest_im16[5*unit +: 5])
    );
  end

  // Modulation to the minimum tree
  logic [1:0] modulation10;
  logic [1:0] modulation11;
  logic [1:0] modulation12;
  logic [1:0] modulation13;
  logic [1:0] modulation14;
  logic [1:0] modulation15;
  logic [1:0] modulation16;

  always_ff @(posedge stage_clk[10]) begin
    modulation10 <= middle9.modulation;
  end

  always_ff @(posedge stage_clk[11]) begin
    modulation11 <= modulation10;
  end

  always_ff @(posedge stage_clk[12]) begin
    modulation12 <= modulation11;
  end

  always_ff @(posedge stage_clk[13]) begin
    modulation13 <= modulation12;
  end

  always_ff @(posedge stage_clk[14]) begin
    modulation14 <= modulation13;
  end

  always_ff @(posedge stage_clk[15]) begin
    modulation15 <= modulation14;
  end

  always_ff @(posedge stage_clk[16]) begin
    modulation16 <= modulation15;
  end

  // ==========================================================================
  // Minimum tree and output
  // ==========================================================================

  logic               valid18;
  logic [47:0]        llr18;
  logic [1:0]         winner18;
  logic signed [4:0]  decision_re18;
  logic signed [4:0]  decision_im18;

  // Unit 0 is active in every cycle of every element, so its valid marks stage 16
  dmap_min_tree #(.HYP_UNITS(HYP_UNITS)) u_min_tree (
    .clk            (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (hypothesis_valid[0]),
    .active         (hypothesis_valid),
    .hypothesis     (pass16.hypothesis),
    .partial        (pass16.partial),
    .merge          (pass16.merge),
    .metric_nearest (metric_nearest16),
    .metric_other   (metric_other16),
    .nearest_bits   (nearest_bits16),
    .nearest_re     (nearest_re16),
    .nearest_im     (nearest_im16),
    .modulation     (modulation16),
    .llr_shift      (llr_shift),
    .out_valid      (valid18),
    .llr            (llr18),
    .winner         (winner18),
    .decision_re    (decision_re18),
    .decision_im    (decision_im18)
  );

  dmap_output u_output (
    .clk       (clk_core),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (valid18),
    .in_llr    (llr18),
    .llr_ready (llr_ready),
    .llr_valid (llr_valid),
    .llr_data  (llr_data),
    .taken     (taken),
    .stall     (stall)
  );

  // ==========================================================================
  // Estimator
  // ==========================================================================

  dmap_estimator #(.HYP_UNITS(HYP_UNITS)) u_estimator (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .element_valid    (valid9),
    .collide          (collide9),
    .symbol_end       (middle9.symbol_end),
    .layer            (middle9.layer),
    .port             (middle9.crs_port),
    .index0           (middle9.crs_index0),
    .index1           (middle9.crs_index1),
    .symbol_re        (symbol_re9),
    .symbol_im        (symbol_im9),
    .gain             (gain9),
    .interference     (interference9),
    .predicted        (predicted9),
    .entry            (entry9),
    .rho_re_neg       (middle9.rho_re_neg),
    .rho_im_neg       (middle9.rho_im_neg),
    .gain_shift       ({gain_shift[1], gain_shift[0]}),
    .filter_shift     ({filter_shift[1], filter_shift[0]}),
    .init_variance    (init_variance),
    .decision_valid   (valid18),
    .winner           (winner18),
    .decision_re      (decision_re18),
    .decision_im      (decision_im18),
    .write_enable     (write_enable),
    .write_layer_pair (write_layer_pair),
    .write_address    (write_address),
    .write_data       (write_data),
    .swap             (swap),
    .swap_done        (swap_done)
  );

endmodule
