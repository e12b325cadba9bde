// ----------------------------------------------------------------------------
// dmap_registers.sv: register map in the core domain
// ----------------------------------------------------------------------------

module dmap_registers (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // Access from the bridge
  input  logic               access,
  input  logic               write,
  input  logic        [3:0]  address,
  input  logic        [3:0]  strobe,
  input  logic        [31:0] write_data,
  output logic        [31:0] read_data,

  // Status
  input  logic               read_bank,
  input  logic               swap_busy,
  input  logic        [31:0] element_count,
  input  logic               stall,

  // Fields
  output logic        [1:0]  neighbor_enable,
  output logic               clear_estimates,
  output logic        [8:0]  cell_id0,
  output logic               cyclic_prefix0,
  output logic        [8:0]  cell_id1,
  output logic               cyclic_prefix1,
  output logic signed [11:0] phase0_re,
  output logic signed [11:0] phase0_im,
  output logic signed [11:0] phase1_re,
  output logic signed [11:0] phase1_im,
  output logic        [3:0]  gain_shift0,
  output logic        [2:0]  filter_shift0,
  output logic        [3:0]  gain_shift1,
  output logic        [2:0]  filter_shift1,
  output logic        [15:0] init_variance,
  output logic        [31:0] prior,
  output logic        [3:0]  llr_shift
);

  // Word addresses
  localparam logic [3:0] ID            = 4'h0;
  localparam logic [3:0] CONTROL       = 4'h1;
  localparam logic [3:0] COMMAND       = 4'h2;
  localparam logic [3:0] STATUS        = 4'h3;
  localparam logic [3:0] CELL0         = 4'h4;
  localparam logic [3:0] CELL1         = 4'h5;
  localparam logic [3:0] PHASE0        = 4'h6;
  localparam logic [3:0] PHASE1        = 4'h7;
  localparam logic [3:0] FILTER0       = 4'h8;
  localparam logic [3:0] FILTER1       = 4'h9;
  localparam logic [3:0] INIT_VARIANCE = 4'hA;
  localparam logic [3:0] PRIOR         = 4'hB;
  localparam logic [3:0] LLR_SHIFT     = 4'hC;
  localparam logic [3:0] ELEMENT_COUNT = 4'hD;
  localparam logic [3:0] STALL         = 4'hE;

  localparam logic [31:0] IDENTIFIER = 32'h444D_4150;

  logic        write_access;
  logic        register_clk;
  logic [15:0] write_select;
  logic        stall_read;
  logic        output_stalled;

  assign write_access = access & write;

  always_comb begin
    write_select = 16'd0;
    write_select[address] = write_access;
  end

  // ==========================================================================
  // Writable fields
  // ==========================================================================

  dmap_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (write_access | rst),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (rst) begin
      neighbor_enable <= 2'b00;
      cell_id0        <= 9'd0;
      cyclic_prefix0  <= 1'b1;
      cell_id1        <= 9'd0;
      cyclic_prefix1  <= 1'b1;
      phase0_re       <= 12'sh400;
      phase0_im       <= 12'sh000;
      phase1_re       <= 12'sh400;
      phase1_im       <= 12'sh000;
      gain_shift0     <= 4'd0;
      filter_shift0   <= 3'd2;
      gain_shift1     <= 4'd0;
      filter_shift1   <= 3'd2;
      init_variance   <= 16'h0100;
      prior           <= 32'd0;
      llr_shift       <= 4'd4;
    end else begin
      if (write_select[CONTROL] & strobe[0])
        neighbor_enable <= write_data[1:0];

      if (write_select[CELL0] & strobe[0])
        cell_id0[7:0] <= write_data[7:0];
      if (write_select[CELL0] & strobe[1])
        cell_id0[8] <= write_data[8];
      if (write_select[CELL0] & strobe[2])
        cyclic_prefix0 <= write_data[16];

      if (write_select[CELL1] & strobe[0])
        cell_id1[7:0] <= write_data[7:0];
      if (write_select[CELL1] & strobe[1])
        cell_id1[8] <= write_data[8];
      if (write_select[CELL1] & strobe[2])
        cyclic_prefix1 <= write_data[16];

      if (write_select[PHASE0] & strobe[0])
        phase0_re[7:0] <= write_data[7:0];
      if (write_select[PHASE0] & strobe[1])
        phase0_re[11:8] <= write_data[11:8];
      if (write_select[PHASE0] & strobe[2])
        phase0_im[7:0] <= write_data[23:16];
      if (write_select[PHASE0] & strobe[3])
        phase0_im[11:8] <= write_data[27:24];

      if (write_select[PHASE1] & strobe[0])
        phase1_re[7:0] <= write_data[7:0];
      if (write_select[PHASE1] & strobe[1])
        phase1_re[11:8] <= write_data[11:8];
      if (write_select[PHASE1] & strobe[2])
        phase1_im[7:0] <= write_data[23:16];
      if (write_select[PHASE1] & strobe[3])
        phase1_im[11:8] <= write_data[27:24];

      if (write_select[FILTER0] & strobe[0])
        gain_shift0 <= write_data[3:0];
      if (write_select[FILTER0] & strobe[1])
        filter_shift0 <= write_data[10:8];

      if (write_select[FILTER1] & strobe[0])
        gain_shift1 <= write_data[3:0];
      if (write_select[FILTER1] & strobe[1])
        filter_shift1 <= write_data[10:8];

      if (write_select[INIT_VARIANCE] & strobe[0])
        init_variance[7:0] <= write_data[7:0];
      if (write_select[INIT_VARIANCE] & strobe[1])
        init_variance[15:8] <= write_data[15:8];

      for (int b = 0; b < 4; b++) begin
        if (write_select[PRIOR] & strobe[b])
          prior[8*b +: 8] <= write_data[8*b +: 8];
      end

      if (write_select[LLR_SHIFT] & strobe[0])
        llr_shift <= write_data[3:0];
    end
  end

  // ==========================================================================
  // Command
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst)
      clear_estimates <= 1'b0;
    else
      clear_estimates <= write_select[COMMAND] & strobe[0] & write_data[0];
  end

  // ==========================================================================
  // Output stall flag
  // ==========================================================================

  // A set in the cycle of the read wins over its clear, so no stall is lost
  assign stall_read = access & ~write & (address == STALL);

  always_ff @(posedge clk) begin
    if (rst)
      output_stalled <= 1'b0;
    else
      output_stalled <= stall | (output_stalled & ~stall_read);
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  always_comb begin
    read_data = 32'd0;
    case (address)
      ID:            read_data = IDENTIFIER;
      CONTROL:       read_data[1:0] = neighbor_enable;
      STATUS:        read_data[1:0] = {swap_busy, read_bank};
      CELL0:         read_data = {15'd0, cyclic_prefix0, 7'd0, cell_id0};
      CELL1:         read_data = {15'd0, cyclic_prefix1, 7'd0, cell_id1};
      PHASE0:        read_data = {4'd0, phase0_im, 4'd0, phase0_re};
      PHASE1:        read_data = {4'd0, phase1_im, 4'd0, phase1_re};
      FILTER0:       read_data = {21'd0, filter_shift0, 4'd0, gain_shift0};
      FILTER1:       read_data = {21'd0, filter_shift1, 4'd0, gain_shift1};
      INIT_VARIANCE: read_data[15:0] = init_variance;
      PRIOR:         read_data = prior;
      LLR_SHIFT:     read_data[3:0] = llr_shift;
      ELEMENT_COUNT: read_data = element_count;
      STALL:         read_data[0] = output_stalled;
      default:       read_data = 32'd0;
    endcase
  end

endmodule
