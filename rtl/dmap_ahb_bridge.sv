// ----------------------------------------------------------------------------
// dmap_ahb_bridge.sv: AHB-Lite slave and register access crossing
// ----------------------------------------------------------------------------

module dmap_ahb_bridge (
  input  logic        scan_en,

  // AHB-Lite, clk_ahb
  input  logic        clk_ahb,
  input  logic        ahb_rst,
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_trans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic        ahb_ready,
  input  logic [31:0] ahb_wdata,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,

  // Register access, clk_core
  input  logic        clk_core,
  input  logic        core_rst,
  output logic        access,
  output logic        write,
  output logic [3:0]  address,
  output logic [3:0]  strobe,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  localparam logic [9:0] LAST_WORD = 10'h00E;

  // ==========================================================================
  // Reset status crossing
  // ==========================================================================

  logic core_running;
  logic ahb_running;
  logic ahb_half_rst;
  logic core_half_rst;

  // Each half stays in reset until the other domain's release has crossed
  dmap_sync u_core_status (
    .clk      (clk_ahb),
    .rst      (ahb_rst),
    .data_in  (~core_rst),
    .data_out (core_running)
  );

  // The core half follows the AHB half's own reset, so it stays in reset
  // until the request toggle has been cleared after an AHB reset
  dmap_sync u_ahb_status (
    .clk      (clk_core),
    .rst      (core_rst),
    .data_in  (~ahb_half_rst),
    .data_out (ahb_running)
  );

  assign ahb_half_rst  = ahb_rst | ~core_running;
  assign core_half_rst = core_rst | ~ahb_running;

  // ==========================================================================
  // AHB half
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR
  } ahb_state_t;

  ahb_state_t  state;
  logic        request_toggle;
  logic        acknowledge_sync;
  logic        transfer;
  logic        rejected;
  logic        complete;
  logic        address_clk;
  logic        write_data_clk;
  logic        read_data_clk;
  logic [3:0]  lanes;
  logic        request_sync;
  logic        acknowledge_toggle;
  logic [31:0] core_read_data;
  logic        read_data_shown;
  logic        core_read_clk;

  // Address phase
  assign transfer = ahb_sel & ahb_ready & ahb_trans[1];

  always_comb begin
    case (ahb_size)
      3'd0:    lanes = 4'b0001 << ahb_addr[1:0];
      3'd1:    lanes = ahb_addr[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
  end

  assign rejected = ~core_running
                  | (ahb_size > 3'd2)
                  | ((ahb_size == 3'd1) & ahb_addr[0])
                  | ((ahb_size == 3'd2) & (ahb_addr[1:0] != 2'd0))
                  | (ahb_addr[11:2] > LAST_WORD);

  assign complete = (state == WAIT) & (acknowledge_sync == request_toggle);

  dmap_sync u_acknowledge_sync (
    .clk      (clk_ahb),
    .rst      (ahb_half_rst),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_sync)
  );

  // While the synchronized reset is still high after rst_ahb_n rises, an
  // address phase gets ERROR rather than being dropped with OKAY
  always_ff @(posedge clk_ahb) begin
    if (ahb_rst) begin
      if (state == IDLE && transfer) begin
        state        <= ERROR;
        ahb_readyout <= 1'b0;
        ahb_resp     <= 1'b1;
      end else if (state == ERROR) begin
        state        <= IDLE;
        ahb_readyout <= 1'b1;
      end else begin
        state        <= IDLE;
        ahb_readyout <= 1'b1;
        ahb_resp     <= 1'b0;
      end
    end else begin
      case (state)
        IDLE: begin
          if (transfer & rejected) begin
            state        <= ERROR;
            ahb_readyout <= 1'b0;
            ahb_resp     <= 1'b1;
          end else if (transfer) begin
            state        <= DATA;
            ahb_readyout <= 1'b0;
            ahb_resp     <= 1'b0;
          end else begin
            ahb_readyout <= 1'b1;
            ahb_resp     <= 1'b0;
          end
        end

        DATA, WAIT: begin
          if (!core_running) begin
            state    <= ERROR;
            ahb_resp <= 1'b1;
          end else if (complete) begin
            state        <= IDLE;
            ahb_readyout <= 1'b1;
          end else begin
            state <= WAIT;
          end
        end

        ERROR: begin
          state        <= IDLE;
          ahb_readyout <= 1'b1;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // The request toggles once the write data has been held. An AHB reset
  // holds it and it is cleared after the release, because the core half
  // must see the reset status before it sees the toggle change.
  always_ff @(posedge clk_ahb) begin
    if (ahb_half_rst) begin
      if (!ahb_rst)
        request_toggle <= 1'b0;
    end else if (state == DATA) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Held address and data. Reset stays out of these enables, because the
  // core half may still apply the access that the reset interrupted.
  dmap_clock_gate u_address_gate (
    .clk         (clk_ahb),
    .enable      ((state == IDLE) & transfer),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    write   <= ahb_write;
    address <= ahb_addr[5:2];
    strobe  <= lanes;
  end

  dmap_clock_gate u_write_data_gate (
    .clk         (clk_ahb),
    .enable      (state == DATA),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= ahb_wdata;
  end

  // Read data is shown only in the cycle that completes an OKAY read
  dmap_clock_gate u_read_data_gate (
    .clk         (clk_ahb),
    .enable      (complete | read_data_shown | ahb_rst),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (ahb_rst) begin
      ahb_rdata       <= '0;
      read_data_shown <= 1'b0;
    end else if (complete & core_running & ~write) begin
      ahb_rdata       <= core_read_data;
      read_data_shown <= 1'b1;
    end else begin
      ahb_rdata       <= '0;
      read_data_shown <= 1'b0;
    end
  end

  // ==========================================================================
  // Core half
  // ==========================================================================

  dmap_sync u_request_sync (
    .clk      (clk_core),
    .rst      (core_half_rst),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  // One access per toggle, applied in a single core cycle
  assign access = (request_sync != acknowledge_toggle) & ~core_half_rst;

  // A core reset holds the acknowledge toggle and it is cleared after the
  // release, because the AHB half must end a pending access on the reset
  // status before it could take a cleared toggle for its completion
  always_ff @(posedge clk_core) begin
    if (core_half_rst) begin
      if (!core_rst)
        acknowledge_toggle <= 1'b0;
    end else if (access) begin
      acknowledge_toggle <= ~acknowledge_toggle;
    end
  end

  // The AHB half may still take this word after the core reset has begun
  dmap_clock_gate u_core_read_gate (
    .clk         (clk_core),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (core_read_clk)
  );

  always_ff @(posedge core_read_clk) begin
    core_read_data <= read_data;
  end

endmodule
