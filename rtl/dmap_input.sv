// ----------------------------------------------------------------------------
// dmap_input.sv: input register, tag decode and eq_ready credit
// ----------------------------------------------------------------------------

module dmap_input #(
  parameter int HYP_UNITS = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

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

  // Control
  input  logic        [1:0]  neighbor_enable,
  input  logic               taken,
  input  logic               swap_done,
  output logic               swap_busy,
  output logic        [31:0] element_count,

  // Stage 1
  output logic               valid,
  output logic signed [15:0] symbol_re,
  output logic signed [15:0] symbol_im,
  output logic        [15:0] gain,
  output logic        [15:0] noise_variance,
  output logic        [1:0]  layer,
  output logic        [1:0]  modulation,
  output logic               dss,
  output logic               first,
  output logic               crs_symbol,
  output logic        [4:0]  slot,
  output logic        [2:0]  symbol_index,
  output logic        [1:0]  crs_port,
  output logic        [7:0]  crs_index0,
  output logic        [7:0]  crs_index1,
  output logic               symbol_end,
  output logic        [1:0]  collide
);

  localparam logic [5:0] QUEUE_DEPTH = 6'd32;
  localparam logic [7:0] LAST_INDEX  = 8'd219;

  logic       accept;
  logic       crs_symbol_held;
  logic [4:0] slot_held;
  logic [2:0] symbol_index_held;
  logic       crs_symbol_now;
  logic       symbol_end_now;
  logic       swap_pending;
  logic       swap_pending_next;
  logic [5:0] credit_count;
  logic       room_next;
  logic [2:0] startup_count;
  logic [1:0] collide_now;
  logic       stage_clk;
  logic       count_clk;
  logic       pause_next;

  assign accept = eq_valid & eq_ready;

  // Symbol context of the offered element
  assign crs_symbol_now = eq_first ? eq_crs_symbol : crs_symbol_held;
  assign symbol_end_now = eq_dss & eq_crs_last & crs_symbol_now;

  // ==========================================================================
  // Input register
  // ==========================================================================

  dmap_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    symbol_re      <= eq_symbol_re;
    symbol_im      <= eq_symbol_im;
    gain           <= eq_gain;
    noise_variance <= eq_noise_var;
    layer          <= eq_layer;
    modulation     <= eq_modulation;
    dss            <= eq_dss;
    first          <= eq_first;
    crs_port       <= eq_crs_port;
    crs_index0     <= eq_crs_index0;
    crs_index1     <= eq_crs_index1;
    symbol_end     <= symbol_end_now;
    crs_symbol     <= eq_dss & crs_symbol_now;
    slot           <= (eq_dss & eq_first) ? eq_slot : slot_held;
    symbol_index   <= (eq_dss & eq_first) ? eq_symbol_index : symbol_index_held;
  end

  // DSS symbol context, held until the next DSS first element
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      crs_symbol_held   <= 1'b0;
      slot_held         <= 5'd0;
      symbol_index_held <= 3'd0;
    end else if (accept & eq_dss & eq_first) begin
      crs_symbol_held   <= eq_crs_symbol;
      slot_held         <= eq_slot;
      symbol_index_held <= eq_symbol_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid <= 1'b0;
    else
      valid <= accept;
  end

  // Collision decode, once, ahead of the input register, so that eq_ready
  // and every stage behind see the same enables
  assign collide_now[0] = eq_dss & crs_symbol_now & eq_collide[0] & neighbor_enable[0]
                        & (eq_crs_index0 <= LAST_INDEX);
  assign collide_now[1] = eq_dss & crs_symbol_now & eq_collide[1] & neighbor_enable[1]
                        & (eq_crs_index1 <= LAST_INDEX);

  always_ff @(posedge clk) begin
    if (rst)
      collide <= 2'b00;
    else
      collide <= {2{accept}} & collide_now;
  end

  // ==========================================================================
  // eq_ready
  // ==========================================================================

  assign swap_pending_next = (accept & symbol_end_now) | (swap_pending & ~swap_done);

  // With two units an element that collides with both neighbors takes two
  // cycles, so the cycle after its acceptance takes no element
  if (HYP_UNITS == 2) begin : g_pause
    assign pause_next = accept & (&collide_now);
  end else begin : g_no_pause
    assign pause_next = 1'b0;
  end

  // The credit counts elements accepted and not yet taken. The three cases
  // are compared ahead of the handshake inputs, which arrive late.
  always_comb begin
    if (accept & ~taken)
      room_next = credit_count < QUEUE_DEPTH - 6'd1;
    else if (taken & ~accept)
      room_next = 1'b1;
    else
      room_next = credit_count < QUEUE_DEPTH;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count  <= 6'd0;
      swap_pending  <= 1'b0;
      startup_count <= 3'd0;
    end else begin
      credit_count  <= credit_count + {5'd0, accept} - {5'd0, taken};
      swap_pending  <= swap_pending_next;
      startup_count <= startup_count + {2'd0, ~startup_count[2]};
    end
  end

  // eq_ready falls with the reset itself, not at the next edge, so that no
  // element is taken at the edge on which the reset first acts
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      eq_ready <= 1'b0;
    else
      eq_ready <= startup_count[2] & ~swap_pending_next & room_next & ~pause_next;
  end

  assign swap_busy = swap_pending;

  // ==========================================================================
  // Element count
  // ==========================================================================

  dmap_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (valid | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst)
      element_count <= 32'd0;
    else
      element_count <= element_count + 32'd1;
  end

endmodule
