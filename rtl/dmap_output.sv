// ----------------------------------------------------------------------------
// dmap_output.sv: LLR output queue and handshake
// ----------------------------------------------------------------------------

module dmap_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [47:0] in_llr,

  input  logic        llr_ready,
  output logic        llr_valid,
  output logic [47:0] llr_data,
  output logic        taken,
  output logic        stall
);

  // The output register holds the head, so the queue behind it has one
  // entry fewer than the 32 that the credit allows.
  localparam int DEPTH = 31;

  logic [DEPTH-1:0][47:0] slot_data;
  logic [DEPTH-1:0]       slot_clk;
  logic [DEPTH-1:0]       write_slot;
  logic [DEPTH-1:0]       read_slot;
  logic [DEPTH-1:0]       read_slot_next;
  logic [47:0]            read_data;
  logic                   queue_empty;
  logic                   single_entry;
  logic                   head_free;
  logic                   push;
  logic                   pop;
  logic                   head_clk;

  assign taken     = llr_valid & llr_ready;
  assign head_free = ~llr_valid | llr_ready;

  // An element goes straight to the output register when nothing waits
  assign pop  = head_free & ~queue_empty;
  assign push = in_valid & ~(head_free & queue_empty);

  // ==========================================================================
  // Queue slots
  // ==========================================================================

  // Every arriving element is written at the write slot, which advances only
  // on a push. This keeps llr_ready out of the slot clock enables.
  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic [47:0] held;

    dmap_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((in_valid & write_slot[k]) | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[k])
    );

    always_ff @(posedge slot_clk[k]) begin
      held <= in_llr;
    end

    assign slot_data[k] = held;
  end

  always_comb begin
    read_data = 48'd0;
    for (int k = 0; k < DEPTH; k++) begin
      read_data = read_data | (slot_data[k] & {48{read_slot[k]}});
    end
  end

  // ==========================================================================
  // Output register and slot pointers
  // ==========================================================================

  // The pointers are one-hot and everything but the final choice is formed
  // from registers, because llr_ready arrives late in the cycle.
  assign read_slot_next = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
  assign single_entry   = |(read_slot_next & write_slot);

  dmap_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (llr_valid | in_valid | ~queue_empty | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // The output register clears when empty, so llr_data is 0 while llr_valid is low
  always_ff @(posedge head_clk) begin
    if (rst)
      llr_data <= '0;
    else if (head_free) begin
      if (!queue_empty)
        llr_data <= read_data;
      else if (in_valid)
        llr_data <= in_llr;
      else
        llr_data <= '0;
    end
  end

  always_ff @(posedge head_clk) begin
    if (rst) begin
      llr_valid   <= 1'b0;
      queue_empty <= 1'b1;
      write_slot  <= DEPTH'(1);
      read_slot   <= DEPTH'(1);
    end else begin
      if (head_free)
        llr_valid <= ~queue_empty | in_valid;

      if (push)
        queue_empty <= 1'b0;
      else if (pop)
        queue_empty <= single_entry;

      if (push)
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};

      if (pop)
        read_slot <= read_slot_next;
    end
  end

  // Clocked by clk rather than head_clk to sample the condition in every
  // cycle. There is no reset because a core reset spans at least two edges,
  // which clear llr_valid and then this register, and the flag that it feeds
  // is reset as well, so a reset term could never be observed.
  always_ff @(posedge clk) begin
    stall <= llr_valid & ~llr_ready;
  end

endmodule
