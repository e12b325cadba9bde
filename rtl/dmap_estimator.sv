// ----------------------------------------------------------------------------
// dmap_estimator.sv: decision-directed neighbor estimate update
// ----------------------------------------------------------------------------

module dmap_estimator #(
  parameter int HYP_UNITS = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               element_valid,
  input  logic [1:0]         collide,
  input  logic               symbol_end,
  input  logic [1:0]         layer,
  input  logic [1:0]         port,
  input  logic [7:0]         index0,
  input  logic [7:0]         index1,
  input  logic signed [15:0] symbol_re,
  input  logic signed [15:0] symbol_im,
  input  logic [15:0]        gain,
  input  logic [71:0]        interference,
  input  logic [71:0]        predicted,
  input  logic [31:0]        entry,
  input  logic [1:0]         rho_re_neg,
  input  logic [1:0]         rho_im_neg,
  input  logic [7:0]         gain_shift,
  input  logic [5:0]         filter_shift,
  input  logic [15:0]        init_variance,
  input  logic               decision_valid,
  input  logic [1:0]         winner,
  input  logic signed [4:0]  decision_re,
  input  logic signed [4:0]  decision_im,
  output logic [1:0]         write_enable,
  output logic [1:0]         write_layer_pair,
  output logic [15:0]        write_address,
  output logic [127:0]       write_data,
  output logic               swap,
  output logic               swap_done
);

  // ----------------------------------------------------------------------------
  // Register groups
  // ----------------------------------------------------------------------------

  // The element waits from stage 10 to stage 18 for its decision
  localparam int DELAY = 9;

  localparam int ELEMENT_BITS     = 54;
  localparam int NEIGHBOR_BITS    = 110;
  localparam int CARRY_BITS       = 37;
  localparam int COMMON_BITS      = 6;
  localparam int RESIDUAL_BITS    = 80;
  localparam int OBSERVATION_BITS = 108;
  localparam int DELTA_BITS       = 124;
  localparam int GAIN_BITS        = 42;
  localparam int VARIANCE_BITS    = 48;

  typedef struct packed {
    logic [1:0]         layer;
    logic signed [15:0] symbol_re;
    logic signed [15:0] symbol_im;
    logic [15:0]        gain;
    logic [3:0]         init_code;
  } element_t;

  typedef struct packed {
    logic               port;
    logic [7:0]         index;
    logic signed [18:0] reduced_re;
    logic signed [18:0] reduced_im;
    logic signed [17:0] predicted_re;
    logic signed [17:0] predicted_im;
    logic [15:0]        entry;
    logic               rho_re_neg;
    logic               rho_im_neg;
    logic [3:0]         gain_shift;
    logic [2:0]         filter_shift;
    logic               new_word;
    logic               smooth;
  } neighbor_t;

  // Fields that every stage after the decision carries
  typedef struct packed {
    logic               port;
    logic [7:0]         index;
    logic [15:0]        entry;
    logic               rho_re_neg;
    logic               rho_im_neg;
    logic [3:0]         gain_shift;
    logic [2:0]         filter_shift;
    logic               new_word;
    logic               smooth;
    logic               assumed;
  } carry_t;

  typedef struct packed {
    logic [1:0]         layer;
    logic [3:0]         init_code;
  } common_t;

  typedef struct packed {
    logic signed [21:0] error_re;
    logic signed [21:0] error_im;
    logic signed [17:0] predicted_re;
    logic signed [17:0] predicted_im;
  } residual_t;

  typedef struct packed {
    logic signed [17:0] obs_re;
    logic signed [17:0] obs_im;
    logic signed [17:0] previous_re;
    logic signed [17:0] previous_im;
    logic signed [17:0] predicted_re;
    logic signed [17:0] predicted_im;
  } observation_t;

  typedef struct packed {
    logic signed [18:0] delta_re;
    logic signed [18:0] delta_im;
    logic signed [18:0] step_re;
    logic signed [18:0] step_im;
    logic signed [5:0]  restart_re;
    logic signed [5:0]  restart_im;
    logic signed [17:0] predicted_re;
    logic signed [17:0] predicted_im;
  } delta_t;

  typedef struct packed {
    logic [8:0]         magnitude_re;
    logic [8:0]         magnitude_im;
    logic signed [5:0]  update_re;
    logic signed [5:0]  update_im;
    logic signed [5:0]  restart_re;
    logic signed [5:0]  restart_im;
  } gain_t;

  typedef struct packed {
    logic [23:0]        variance_sum;
    logic signed [5:0]  update_re;
    logic signed [5:0]  update_im;
    logic signed [5:0]  restart_re;
    logic signed [5:0]  restart_im;
  } variance_t;

  // ----------------------------------------------------------------------------
  // Arithmetic
  // ----------------------------------------------------------------------------

  function automatic logic [4:0] leading_one(input logic [23:0] value);
    leading_one = '0;
    for (int i = 0; i < 24; i++) begin
      if (value[i]) begin
        leading_one = 5'(i);
      end
    end
  endfunction

  // enc(v) = 1 for v < 4, else min(15, msb(v) - 1)
  function automatic logic [3:0] variance_code(input logic [15:0] value);
    logic [4:0] position;
    position = leading_one({8'd0, value});
    if (value < 16'd4) begin
      variance_code = 4'd1;
    end else begin
      variance_code = 4'(position - 5'd1);
    end
  endfunction

  function automatic logic signed [5:0] saturate6(input logic signed [10:0] value);
    if (value > 11'sd31) begin
      saturate6 = 6'sd31;
    end else if (value < -11'sd32) begin
      saturate6 = -6'sd32;
    end else begin
      saturate6 = value[5:0];
    end
  endfunction

  // obs = sat_18((O << 9) >>> G), which saturates exactly when O leaves
  // [-2^(G+8), 2^(G+8) - 1], so the limit is found beside the shift
  function automatic logic signed [17:0] observation(input logic signed [22:0] rotated,
                                                     input logic [3:0]          shift);
    logic signed [31:0] widened;
    logic [22:0]        outside;
    widened = {rotated, 9'd0};
    outside = (rotated ^ {23{rotated[22]}}) & (23'h7fffff << ({1'b0, shift} + 5'd8));
    if (outside == 23'd0) begin
      observation = 18'(widened >>> shift);
    end else if (rotated[22]) begin
      observation = -18'sd131072;
    end else begin
      observation = 18'sd131071;
    end
  endfunction

  // |dy| of dy = sat_16((delta << G) >>> 10) as a flag for |dy| >= 256 and the low byte,
  // because q saturates as soon as one component reaches 256
  function automatic logic [8:0] scaled_magnitude(input logic signed [18:0] delta,
                                                  input logic [3:0]          shift);
    logic signed [33:0] widened;
    logic signed [33:0] scaled;
    widened = 34'(delta) <<< shift;
    scaled  = widened >>> 10;
    if (scaled > 34'sd255 || scaled < -34'sd255) begin
      scaled_magnitude = 9'h100;
    end else if (scaled[33]) begin
      scaled_magnitude = {1'b0, 8'(-scaled[7:0])};
    end else begin
      scaled_magnitude = {1'b0, scaled[7:0]};
    end
  endfunction

  // sat_6((v + 512) >>> 10)
  function automatic logic signed [5:0] rounded_gain(input logic signed [19:0] value);
    logic signed [10:0] rounded;
    rounded      = 11'(signed'(value[19:10])) + 11'(value[9]);
    rounded_gain = saturate6(rounded);
  endfunction

  // sat_6((s + 1024) >>> 11), the restart gain from the unhalved sum s = 2 obs_s
  function automatic logic signed [5:0] restart_gain(input logic signed [18:0] sum);
    logic signed [10:0] rounded;
    rounded      = 11'(signed'(sum[18:11])) + 11'(sum[10]);
    restart_gain = saturate6(rounded);
  endfunction

  // q + spread with q = usat_17(2 (dy_re^2 + dy_im^2)), both sums formed side by side
  function automatic logic [23:0] variance_sum(input logic [8:0]  magnitude_re,
                                               input logic [8:0]  magnitude_im,
                                               input logic [23:0] spread);
    logic [16:0] square_sum;
    square_sum = 17'(magnitude_re[7:0]) * 17'(magnitude_re[7:0]) +
                 17'(magnitude_im[7:0]) * 17'(magnitude_im[7:0]);
    if (magnitude_re[8] || magnitude_im[8] || square_sum[16]) begin
      variance_sum = 24'h1ffff + spread;
    end else begin
      variance_sum = {7'd0, square_sum[15:0], 1'b0} + spread;
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Stage 9: element and stream fronts
  // ----------------------------------------------------------------------------

  logic [1:0][7:0]      index;
  logic                 accept;
  logic                 accept_end;
  logic [1:0]           active_in;
  element_t             element_in;
  neighbor_t [1:0]      neighbor_in;
  logic [1:0][7:0]      front_valid;
  logic [1:0][7:0][7:0] front_index;
  logic [1:0][2:0]      front_stream;

  assign index      = {index1, index0};
  assign accept     = element_valid & ((|collide) | symbol_end);
  assign accept_end = element_valid & symbol_end;
  assign active_in  = {2{element_valid}} & collide;

  assign element_in.layer     = layer;
  assign element_in.symbol_re = symbol_re;
  assign element_in.symbol_im = symbol_im;
  assign element_in.gain      = gain;
  assign element_in.init_code = variance_code(init_variance);

  // Stream s = {layer, port} of each neighbor
  for (genvar n = 0; n < 2; n++) begin : g_front

    logic [7:0] previous;

    assign front_stream[n] = {layer, port[n]};
    assign previous        = front_index[n][front_stream[n]];

    assign neighbor_in[n].port            = port[n];
    assign neighbor_in[n].index           = index[n];
    // y less the other neighbor's interference, for a decision that assumes that neighbor
    assign neighbor_in[n].reduced_re      = 19'(symbol_re) - 19'(signed'(interference[36 * (1 - n) +: 18]));
    assign neighbor_in[n].reduced_im      = 19'(symbol_im) - 19'(signed'(interference[36 * (1 - n) + 18 +: 18]));
    assign neighbor_in[n].predicted_re    = predicted[36 * n +: 18];
    assign neighbor_in[n].predicted_im    = predicted[36 * n + 18 +: 18];
    assign neighbor_in[n].entry           = entry[16 * n +: 16];
    assign neighbor_in[n].rho_re_neg      = rho_re_neg[n];
    assign neighbor_in[n].rho_im_neg      = rho_im_neg[n];
    assign neighbor_in[n].gain_shift      = gain_shift[4 * n +: 4];
    assign neighbor_in[n].filter_shift    = filter_shift[3 * n +: 3];

    // The stream's previous update in the symbol decides the word change and the
    // smoothing, since a stream arrives in ascending order of m
    assign neighbor_in[n].new_word = ~front_valid[n][front_stream[n]] | (previous[7:2] != index[n][7:2]);
    assign neighbor_in[n].smooth   = front_valid[n][front_stream[n]] &
                                     ({1'b0, previous} + 9'd1 == {1'b0, index[n]});

    for (genvar s = 0; s < 8; s++) begin : g_stream
      dmap_gated_register #(.WIDTH(8)) u_front_index (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (active_in[n] & (front_stream[n] == 3'(s))),
        .data_in  (index[n]),
        .data_out (front_index[n][s])
      );
    end

  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_valid <= '0;
    end else if (accept_end) begin
      front_valid <= '0;
    end else begin
      for (int n = 0; n < 2; n++) begin
        if (active_in[n]) begin
          front_valid[n][front_stream[n]] <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Stage 10 to 18: delay line to the decision
  // ----------------------------------------------------------------------------

  logic [DELAY:1]           delay_valid;
  logic [DELAY:1][1:0]      delay_active;
  element_t [DELAY:1]       delay_element;
  neighbor_t [DELAY:1][1:0] delay_neighbor;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid  <= '0;
      delay_active <= '0;
    end else begin
      delay_valid  <= {delay_valid[DELAY-1:1], accept};
      delay_active <= {delay_active[DELAY-1:1], active_in};
    end
  end

  for (genvar k = 1; k <= DELAY; k++) begin : g_delay

    logic            load;
    logic [1:0]      load_neighbor;
    element_t        element_source;
    neighbor_t [1:0] neighbor_source;

    if (k == 1) begin : g_first
      assign load            = accept;
      assign load_neighbor   = active_in;
      assign element_source  = element_in;
      assign neighbor_source = neighbor_in;
    end else begin : g_next
      assign load            = delay_valid[k - 1];
      assign load_neighbor   = delay_active[k - 1];
      assign element_source  = delay_element[k - 1];
      assign neighbor_source = delay_neighbor[k - 1];
    end

    dmap_gated_register #(.WIDTH(ELEMENT_BITS)) u_element (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .load     (load),
      .data_in  (element_source),
      .data_out (delay_element[k])
    );

    for (genvar n = 0; n < 2; n++) begin : g_neighbor
      dmap_gated_register #(.WIDTH(NEIGHBOR_BITS)) u_neighbor (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (load_neighbor[n]),
        .data_in  (neighbor_source[n]),
        .data_out (delay_neighbor[k][n])
      );
    end

  end

  // ----------------------------------------------------------------------------
  // Stage 18: the element meets its decision
  // ----------------------------------------------------------------------------

  logic       both_waits;
  logic       late_valid;
  logic [1:0] late_active;
  logic       decided_valid;
  logic [1:0] decided_active;
  logic [1:0] last_active;

  // With two units the decision of an element that collides with both neighbors
  // comes a cycle late. The element stays in the last delay stage, which the
  // empty cycle behind it leaves untouched, and is decided there a cycle later.
  if (HYP_UNITS == 2) begin : g_late
    assign both_waits = &delay_active[DELAY];

    always_ff @(posedge clk) begin
      if (rst) begin
        late_valid  <= 1'b0;
        late_active <= '0;
      end else begin
        late_valid  <= delay_valid[DELAY] & both_waits;
        late_active <= both_waits ? delay_active[DELAY] : 2'b00;
      end
    end

    empty_behind_check: assert property (@(posedge clk) disable iff (rst)
      delay_valid[DELAY] & both_waits |-> !delay_valid[DELAY - 1]);
  end else begin : g_on_time
    assign both_waits  = 1'b0;
    assign late_valid  = 1'b0;
    assign late_active = '0;
  end

  assign decided_valid  = (delay_valid[DELAY] & ~both_waits) | late_valid;
  assign decided_active = (delay_active[DELAY] & ~{2{both_waits}}) | late_active;
  assign last_active    = delay_active[DELAY] | late_active;

  // Every element meets its decision, and no decision comes early
  decision_check: assert property (@(posedge clk) disable iff (rst) decided_valid |-> decision_valid);
  early_check: assert property (@(posedge clk) disable iff (rst)
    delay_valid[DELAY] & both_waits |-> !decision_valid);

  // ----------------------------------------------------------------------------
  // Stage 19 to 23: update
  // ----------------------------------------------------------------------------

  logic [5:1]            update_valid;
  logic [5:1][1:0]       update_active;
  common_t               common_decided;
  common_t [5:1]         update_common;
  carry_t [1:0]          carry_decided;
  carry_t [5:1][1:0]     update_carry;
  residual_t [1:0]       residual_next;
  residual_t [1:0]       residual;
  observation_t [1:0]    observation_next;
  observation_t [1:0]    observed;
  delta_t [1:0]          delta_next;
  delta_t [1:0]          delta;
  gain_t [1:0]           gain_next;
  gain_t [1:0]           filtered;
  variance_t [1:0]       variance_next;
  variance_t [1:0]       variance;
  logic [1:0][7:0][35:0] stream_obs;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid  <= '0;
      update_active <= '0;
    end else begin
      update_valid  <= {update_valid[4:1], decided_valid};
      update_active <= {update_active[4:1], decided_active};
    end
  end

  assign common_decided.layer     = delay_element[DELAY].layer;
  assign common_decided.init_code = delay_element[DELAY].init_code;

  for (genvar k = 1; k <= 5; k++) begin : g_common
    dmap_gated_register #(.WIDTH(COMMON_BITS)) u_common (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .load     (k == 1 ? decided_valid : update_valid[k - 1]),
      .data_in  (k == 1 ? common_decided : update_common[k - 1]),
      .data_out (update_common[k])
    );
  end

  for (genvar n = 0; n < 2; n++) begin : g_neighbor

    neighbor_t          decided;
    logic signed [16:0] gain_value;
    logic signed [21:0] product_re;
    logic signed [21:0] product_im;
    logic signed [22:0] error_re;
    logic signed [22:0] error_im;
    logic signed [22:0] rotated_re;
    logic signed [22:0] rotated_im;
    logic signed [21:0] base_re;
    logic signed [21:0] base_im;
    logic [2:0]         stream;
    logic signed [18:0] sum_re;
    logic signed [18:0] sum_im;
    logic signed [19:0] twice_delta_re;
    logic signed [19:0] twice_delta_im;
    logic signed [18:0] delta_re;
    logic signed [18:0] delta_im;
    logic signed [19:0] gain_re;
    logic signed [19:0] gain_im;
    logic [23:0]        spread;

    assign decided = delay_neighbor[DELAY][n];

    assign carry_decided[n].port         = decided.port;
    assign carry_decided[n].index        = decided.index;
    assign carry_decided[n].entry        = decided.entry;
    assign carry_decided[n].rho_re_neg   = decided.rho_re_neg;
    assign carry_decided[n].rho_im_neg   = decided.rho_im_neg;
    assign carry_decided[n].gain_shift   = decided.gain_shift;
    assign carry_decided[n].filter_shift = decided.filter_shift;
    assign carry_decided[n].new_word     = decided.new_word;
    assign carry_decided[n].smooth       = decided.smooth;
    assign carry_decided[n].assumed      = winner[n];

    for (genvar k = 1; k <= 5; k++) begin : g_carry
      dmap_gated_register #(.WIDTH(CARRY_BITS)) u_carry (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (k == 1 ? decided_active[n] : update_active[k - 1][n]),
        .data_in  (k == 1 ? carry_decided[n] : update_carry[k - 1][n]),
        .data_out (update_carry[k][n])
      );
    end

    // ----------------------------------------------------------------------------
    // Stage 19: residual E
    // ----------------------------------------------------------------------------

    // E = B - g x^, with B = y less the interference that h* assumes of the other neighbor
    assign gain_value = {1'b0, delay_element[DELAY].gain};
    assign base_re    = winner[1 - n] ? 22'(decided.reduced_re) : 22'(delay_element[DELAY].symbol_re);
    assign base_im    = winner[1 - n] ? 22'(decided.reduced_im) : 22'(delay_element[DELAY].symbol_im);
    assign product_re = gain_value * decision_re;
    assign product_im = gain_value * decision_im;

    assign residual_next[n].error_re     = base_re - product_re;
    assign residual_next[n].error_im     = base_im - product_im;
    assign residual_next[n].predicted_re = decided.predicted_re;
    assign residual_next[n].predicted_im = decided.predicted_im;

    dmap_gated_register #(.WIDTH(RESIDUAL_BITS)) u_residual (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .load     (decided_active[n]),
      .data_in  (residual_next[n]),
      .data_out (residual[n])
    );

    // ----------------------------------------------------------------------------
    // Stage 20: observation and the stream's previous one
    // ----------------------------------------------------------------------------

    // O = E conj(rho)
    assign error_re   = 23'(residual[n].error_re);
    assign error_im   = 23'(residual[n].error_im);
    assign rotated_re = (update_carry[1][n].rho_re_neg ? -error_re : error_re) +
                        (update_carry[1][n].rho_im_neg ? -error_im : error_im);
    assign rotated_im = (update_carry[1][n].rho_re_neg ? -error_im : error_im) -
                        (update_carry[1][n].rho_im_neg ? -error_re : error_re);

    assign stream = {update_common[1].layer, update_carry[1][n].port};

    assign observation_next[n].obs_re       = observation(rotated_re, update_carry[1][n].gain_shift);
    assign observation_next[n].obs_im       = observation(rotated_im, update_carry[1][n].gain_shift);
    assign observation_next[n].previous_re  = stream_obs[n][stream][35:18];
    assign observation_next[n].previous_im  = stream_obs[n][stream][17:0];
    assign observation_next[n].predicted_re = residual[n].predicted_re;
    assign observation_next[n].predicted_im = residual[n].predicted_im;

    dmap_gated_register #(.WIDTH(OBSERVATION_BITS)) u_observation (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .load     (update_active[1][n]),
      .data_in  (observation_next[n]),
      .data_out (observed[n])
    );

    // Every update keeps its unsmoothed observation for the stream's next tone,
    // kept entries included
    for (genvar s = 0; s < 8; s++) begin : g_stream_obs
      dmap_gated_register #(.WIDTH(36)) u_stream_obs (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (update_active[1][n] & (stream == 3'(s))),
        .data_in  ({observation_next[n].obs_re, observation_next[n].obs_im}),
        .data_out (stream_obs[n][s])
      );
    end

    // ----------------------------------------------------------------------------
    // Stage 21: smoothing and delta
    // ----------------------------------------------------------------------------

    // delta = obs_s - d = (obs + obs_prev - 2 d) >>> 1 when smoothed, else obs - d
    assign sum_re = 19'(observed[n].obs_re) +
                    19'(update_carry[2][n].smooth ? observed[n].previous_re : observed[n].obs_re);
    assign sum_im = 19'(observed[n].obs_im) +
                    19'(update_carry[2][n].smooth ? observed[n].previous_im : observed[n].obs_im);

    assign twice_delta_re = 20'(sum_re) - {observed[n].predicted_re[17], observed[n].predicted_re, 1'b0};
    assign twice_delta_im = 20'(sum_im) - {observed[n].predicted_im[17], observed[n].predicted_im, 1'b0};
    assign delta_re       = twice_delta_re[19:1];
    assign delta_im       = twice_delta_im[19:1];

    assign delta_next[n].delta_re     = delta_re;
    assign delta_next[n].delta_im     = delta_im;
    // A kept entry takes no step, so its gain is d, advanced by P
    assign delta_next[n].step_re      = update_carry[2][n].assumed ? delta_re >>> update_carry[2][n].filter_shift : 19'sd0;
    assign delta_next[n].step_im      = update_carry[2][n].assumed ? delta_im >>> update_carry[2][n].filter_shift : 19'sd0;
    assign delta_next[n].restart_re   = restart_gain(sum_re);
    assign delta_next[n].restart_im   = restart_gain(sum_im);
    assign delta_next[n].predicted_re = observed[n].predicted_re;
    assign delta_next[n].predicted_im = observed[n].predicted_im;

    dmap_gated_register #(.WIDTH(DELTA_BITS)) u_delta (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .load     (update_active[2][n]),
      .data_in  (delta_next[n]),
      .data_out (delta[n])
    );

    // ----------------------------------------------------------------------------
    // Stage 22: filtered gain and scaled delta
    // ----------------------------------------------------------------------------

    // dn = d + (delta >>> K)
    assign gain_re = 20'(delta[n].predicted_re) + 20'(delta[n].step_re);
    assign gain_im = 20'(delta[n].predicted_im) + 20'(delta[n].step_im);

    assign gain_next[n].magnitude_re = scaled_magnitude(delta[n].delta_re, update_carry[3][n].gain_shift);
    assign gain_next[n].magnitude_im = scaled_magnitude(delta[n].delta_im, update_carry[3][n].gain_shift);
    assign gain_next[n].update_re    = rounded_gain(gain_re);
    assign gain_next[n].update_im    = rounded_gain(gain_im);
    assign gain_next[n].restart_re   = delta[n].restart_re;
    assign gain_next[n].restart_im   = delta[n].restart_im;

    dmap_gated_register #(.WIDTH(GAIN_BITS)) u_gain (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .load     (update_active[3][n]),
      .data_in  (gain_next[n]),
      .data_out (filtered[n])
    );

    // ----------------------------------------------------------------------------
    // Stage 23: filtered variance
    // ----------------------------------------------------------------------------

    // vl = 2^(code+1) + ((q - 2^(code+1)) >>> K) = (q + (2^K - 1) 2^(code+1)) >> K
    assign spread = ((24'd1 << update_carry[4][n].filter_shift) - 24'd1) <<
                    ({1'b0, update_carry[4][n].entry[3:0]} + 5'd1);

    assign variance_next[n].variance_sum = variance_sum(filtered[n].magnitude_re, filtered[n].magnitude_im, spread);
    assign variance_next[n].update_re    = filtered[n].update_re;
    assign variance_next[n].update_im    = filtered[n].update_im;
    assign variance_next[n].restart_re   = filtered[n].restart_re;
    assign variance_next[n].restart_im   = filtered[n].restart_im;

    dmap_gated_register #(.WIDTH(VARIANCE_BITS)) u_variance (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .load     (update_active[4][n]),
      .data_in  (variance_next[n]),
      .data_out (variance[n])
    );

  end

  // ----------------------------------------------------------------------------
  // Stage 24: word collection and writes
  // ----------------------------------------------------------------------------

  logic [1:0][7:0]       pending;
  logic [1:0][7:0]       pending_next;
  logic [1:0][7:0][5:0]  buffer_word;
  logic [1:0][7:0][63:0] buffer_data;
  logic [1:0][3:0][15:0] entry_next;
  logic [1:0]            write_go;
  logic [1:0][2:0]       write_stream;
  logic                  flushing;
  logic                  swap_next;

  for (genvar n = 0; n < 2; n++) begin : g_collect

    carry_t      carry;
    logic        collect;
    logic [2:0]  stream;
    logic [4:0]  position;
    logic [4:0]  shift;
    logic [3:0]  update_code;
    logic [3:0]  aged_code;
    logic [15:0] new_entry;
    logic [7:0]  found;
    logic [7:0]  first_new_word;
    logic [2:0]  slot_stream;
    logic [3:0]  word_changes;
    logic        congested;
    logic [7:0]  candidate;
    logic        forced;
    logic [2:0]  early_stream;

    assign carry   = update_carry[5][n];
    assign collect = update_active[5][n];
    assign stream  = {update_common[5].layer, carry.port};

    // code' = enc(vl) with vl = variance_sum >> K
    assign position = leading_one(variance[n].variance_sum);
    assign shift    = {2'd0, carry.filter_shift};

    always_comb begin
      if ((variance[n].variance_sum >> (shift + 5'd2)) == 24'd0) begin
        update_code = 4'd1;
      end else if (position - shift > 5'd16) begin
        update_code = 4'd15;
      end else begin
        update_code = 4'(position - shift - 5'd1);
      end
    end

    // Keep, update or restart. A kept entry ages by one variance code.
    assign aged_code = (carry.entry[3:0] == 4'd15) ? 4'd15 : carry.entry[3:0] + 4'd1;

    always_comb begin
      if (carry.entry[3:0] != 4'd0 && !carry.assumed) begin
        new_entry = {variance[n].update_re, variance[n].update_im, aged_code};
      end else if (carry.entry[3:0] != 4'd0) begin
        new_entry = {variance[n].update_re, variance[n].update_im, update_code};
      end else begin
        new_entry = {variance[n].restart_re, variance[n].restart_im, update_common[5].init_code};
      end
    end

    // A word is written early, before the stream's next update reaches this stage, when
    // the oldest update of the stream still in flight starts another word, or when none
    // is in flight and the symbol has ended. Where six or more updates in flight start
    // new words, the port may fall behind, so the words of streams with no update in
    // flight are written early as well and written again if they gain entries. This
    // keeps the flush after the symbol end short for any order of updates.
    always_comb begin
      found          = '0;
      first_new_word = '0;
      word_changes   = '0;
      for (int k = 1; k <= DELAY; k++) begin
        slot_stream = {delay_element[k].layer, delay_neighbor[k][n].port};
        if (k == DELAY ? last_active[n] : delay_active[k][n]) begin
          found[slot_stream]          = 1'b1;
          first_new_word[slot_stream] = delay_neighbor[k][n].new_word;
          word_changes                = word_changes + 4'(delay_neighbor[k][n].new_word);
        end
      end
      for (int k = 1; k <= 4; k++) begin
        slot_stream = {update_common[k].layer, update_carry[k][n].port};
        if (update_active[k][n]) begin
          found[slot_stream]          = 1'b1;
          first_new_word[slot_stream] = update_carry[k][n].new_word;
          word_changes                = word_changes + 4'(update_carry[k][n].new_word);
        end
      end
    end

    // The flag only decides how early words go out, so it may lag a cycle
    always_ff @(posedge clk) begin
      if (rst) begin
        congested <= 1'b0;
      end else begin
        congested <= (word_changes >= 4'd6);
      end
    end

    always_comb begin
      for (int s = 0; s < 8; s++) begin
        candidate[s] = pending[n][s] & ~(collect & (stream == 3'(s))) &
                       (found[s] ? first_new_word[s] : (flushing | congested));
      end
      early_stream = '0;
      for (int s = 7; s >= 0; s--) begin
        if (candidate[s]) begin
          early_stream = 3'(s);
        end
      end
    end

    // The collected element's own word change goes first
    assign forced          = collect & carry.new_word & pending[n][stream];
    assign write_go[n]     = forced | (|candidate);
    assign write_stream[n] = forced ? stream : early_stream;

    always_comb begin
      pending_next[n] = pending[n];
      if (write_go[n]) begin
        pending_next[n][write_stream[n]] = 1'b0;
      end
      if (collect) begin
        pending_next[n][stream] = 1'b1;
      end
    end

    // A new word starts with four empty entries, so all its entries are loaded
    for (genvar k = 0; k < 4; k++) begin : g_entry_next
      assign entry_next[n][k] = (carry.index[1:0] == 2'(k)) ? new_entry : 16'd0;
    end

    for (genvar s = 0; s < 8; s++) begin : g_buffer

      logic hit;

      assign hit = collect & (stream == 3'(s));

      dmap_gated_register #(.WIDTH(6)) u_word (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (hit & carry.new_word),
        .data_in  (carry.index[7:2]),
        .data_out (buffer_word[n][s])
      );

      for (genvar k = 0; k < 4; k++) begin : g_entry
        dmap_gated_register #(.WIDTH(16)) u_entry (
          .clk      (clk),
          .rst      (rst),
          .scan_en  (scan_en),
          .load     (hit & (carry.new_word | (carry.index[1:0] == 2'(k)))),
          .data_in  (entry_next[n][k]),
          .data_out (buffer_data[n][s][16 * k +: 16])
        );
      end

    end

    // Address {layer[0], port, m[7:2]} in the macro of layer pair layer[1]
    dmap_gated_register #(.WIDTH(73)) u_write (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .load     (write_go[n]),
      .data_in  ({write_stream[n], buffer_word[n][write_stream[n]], buffer_data[n][write_stream[n]]}),
      .data_out ({write_layer_pair[n], write_address[8 * n +: 8], write_data[64 * n +: 64]})
    );

  end

  // ----------------------------------------------------------------------------
  // Flush and swap
  // ----------------------------------------------------------------------------

  // The swap goes out with the last write, which the memory still takes into the old write bank
  assign swap_next = flushing & ~accept & ~(|delay_valid) & ~late_valid & ~(|update_valid) &
                     (pending_next == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending      <= '0;
      write_enable <= '0;
      flushing     <= 1'b0;
      swap         <= 1'b0;
    end else begin
      pending      <= pending_next;
      write_enable <= write_go;
      flushing     <= (flushing & ~swap_next) | accept_end;
      swap         <= swap_next;
    end
  end

  assign swap_done = swap;

endmodule
