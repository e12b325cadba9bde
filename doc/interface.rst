.. ----------------------------------------------------------------------------
.. interface.rst: Goldenseal-DMAP ports, registers and handshakes
.. ----------------------------------------------------------------------------

=======================================
Goldenseal-DMAP interface specification
=======================================

1 Ports
=======

Every output is driven by a register of its own clock domain. Every input goes to registers
of its own clock domain only, and ``llr_ready`` also selects the next value of the output
register. Table 1 lists the ports.

==================  =====  ======  ==========  ====================================================================
port                dir    width   clock       function
==================  =====  ======  ==========  ====================================================================
clk_core            in     1       -           core clock, 904.2 ps
clk_ahb             in     1       -           AHB-Lite clock, 2.5 ns, asynchronous to clk_core
rst_core_n          in     1       async       core reset, active low
rst_ahb_n           in     1       async       AHB reset, active low
eq_valid            in     1       clk_core    element offered
eq_ready            out    1       clk_core    element accepted at an edge where both are high
eq_symbol_re        in     16      clk_core    y_re, signed
eq_symbol_im        in     16      clk_core    y_im, signed
eq_gain             in     16      clk_core    g, unsigned
eq_noise_var        in     16      clk_core    s_n in LSB^2, unsigned
eq_layer            in     2       clk_core    MIMO layer 0 to 3
eq_modulation       in     2       clk_core    0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM
eq_dss              in     1       clk_core    element of the DSS carrier
eq_first            in     1       clk_core    first DSS element of an OFDM symbol
eq_crs_symbol       in     1       clk_core    with eq_first: the symbol carries CRS port 0 or 1
eq_slot             in     5       clk_core    with eq_first: LTE slot n_s, 0 to 19
eq_symbol_index     in     3       clk_core    with eq_first: symbol l in the slot, 0 to 6
eq_crs_last         in     1       clk_core    last DSS element of a CRS symbol
eq_collide          in     2       clk_core    bit n: the element meets neighbor n's CRS
eq_crs_port         in     2       clk_core    bit n: CRS port 0 or 1 of neighbor n
eq_crs_index0       in     8       clk_core    CRS index m of neighbor 0, 0 to 219
eq_crs_index1       in     8       clk_core    CRS index m of neighbor 1, 0 to 219
llr_valid           out    1       clk_core    LLRs offered
llr_ready           in     1       clk_core    LLRs taken at an edge where both are high
llr_data            out    48      clk_core    eight 6-bit signed LLRs, LLR 0 in bits [5:0]
ahb_sel             in     1       clk_ahb     HSEL
ahb_addr            in     12      clk_ahb     HADDR[11:0]
ahb_trans           in     2       clk_ahb     HTRANS
ahb_write           in     1       clk_ahb     HWRITE
ahb_size            in     3       clk_ahb     HSIZE
ahb_ready           in     1       clk_ahb     HREADY
ahb_wdata           in     32      clk_ahb     HWDATA
ahb_rdata           out    32      clk_ahb     HRDATA
ahb_readyout        out    1       clk_ahb     HREADYOUT
ahb_resp            out    1       clk_ahb     HRESP, 1 for ERROR
scan_en             in     1       -           scan shift enable, 0 in functional mode
scan_mode           in     1       -           scan mode, 0 in functional mode
scan_in             in     16      -           scan chain inputs
scan_out            out    16      -           scan chain outputs, not specified in the functional mode
==================  =====  ======  ==========  ====================================================================

Collisions with CRS ports 2 and 3 of a four-port neighbor are not tagged, because the estimate
memory holds two ports per neighbor. Interference on those tones is not cancelled.

2 Element stream
================

2.1 Input handshake
-------------------

An element is transferred at a ``clk_core`` edge where ``eq_valid`` and ``eq_ready`` are both
high. ``eq_ready`` is driven by a register. It is high whenever the output queue has room for
every element in flight and the next one, except in the following cases, where it is low:

- while ``rst_core_n`` is low, and after it rises until ``eq_ready`` rises at the 7th
  ``clk_core`` edge, so that the first element can be accepted at the 8th (edges counted as in
  section 4),
- from the edge that accepts an element with ``eq_crs_last`` (in a CRS symbol) until the bank
  swap is done, at most 33 cycles (32 with four hypothesis units),
- for exactly one cycle after the edge that accepts an element that collides with both
  neighbors, with two hypothesis units (the design point). Such an element is scored in two
  cycles (block specification, section 6.2), so these elements are accepted at most every
  second cycle. Elements that collide with one neighbor or none are accepted every cycle.

An element collides with neighbor n when it is a DSS element of a CRS symbol, ``eq_collide[n]``
is high, NEIGHBOR<n>_ENABLE is set and ``eq_crs_index<n>`` is at most 219. The collision is
decoded with CONTROL as it stands before the accepting edge, and every stage uses that result.
``eq_ready`` is a register whose next value is decoded from the accepted element's tags, so it
never depends combinationally on an input.

When the output queue is empty and ``llr_ready`` is high, an element accepted at edge 0 is shown
with ``llr_valid`` high after edge 18 and taken at edge 19, so its latency is 19 cycles. An element
that collides with both neighbors is shown after edge 19 and taken at edge 20 (latency 20).

``eq_ready`` falls as soon as the core reset is asserted, without waiting for a clock edge, so no
element is accepted at an edge at which the core is in reset.

The tags given with ``eq_first`` are read only from DSS elements with ``eq_first`` high. A tag
out of range (slot above 19, symbol above 6, CRS index above 219) gives a defined but
meaningless result for that element and its neighbor, and never disturbs other elements.

2.2 Output handshake
--------------------

The LLRs of one element are transferred at a ``clk_core`` edge where ``llr_valid`` and
``llr_ready`` are both high. ``llr_valid`` and ``llr_data`` are driven by registers and stay
unchanged while ``llr_valid`` is high and ``llr_ready`` is low. ``llr_data`` is 0 while
``llr_valid`` is low. Elements leave in the order in
which they were accepted. The output queue holds 32 elements, so backpressure on ``llr_ready``
never loses or overwrites an element. It only lowers ``eq_ready``.

3 Registers
===========

The registers lie in the core domain and are reached through the AHB-Lite slave. Addresses are
byte addresses within the 4 KB window. Table 2 lists them. Every other address, a transfer size
above 32 bits, and an address not aligned to the size give an ERROR response, and such a write
changes nothing.

=======  ==================  ====  ===========  ===================================================
offset   name                type  reset        fields
=======  ==================  ====  ===========  ===================================================
0x000    ID                  RO    0x444D4150   block identifier
0x004    CONTROL             RW    0x00000000   [0] NEIGHBOR0_ENABLE, [1] NEIGHBOR1_ENABLE
0x008    COMMAND             WO    0x00000000   [0] CLEAR_ESTIMATES (write 1), reads 0
0x00C    STATUS              RO    0x00000000   [0] READ_BANK: bank that elements read, 0 after a
                                                core reset, inverted at each bank swap; [1]
                                                SWAP_BUSY: 1 from the edge that accepts a DSS
                                                element with ``eq_crs_last`` in a CRS symbol until
                                                the edge of that bank swap
0x010    CELL0               RW    0x00010000   [8:0] N_ID, [16] N_CP of neighbor 0
0x014    CELL1               RW    0x00010000   [8:0] N_ID, [16] N_CP of neighbor 1
0x018    PHASE0              RW    0x00000400   [11:0] P_re, [27:16] P_im of neighbor 0
0x01C    PHASE1              RW    0x00000400   [11:0] P_re, [27:16] P_im of neighbor 1
0x020    FILTER0             RW    0x00000200   [3:0] GAIN_SHIFT G, [10:8] FILTER_SHIFT K
0x024    FILTER1             RW    0x00000200   [3:0] GAIN_SHIFT G, [10:8] FILTER_SHIFT K
0x028    INIT_VARIANCE       RW    0x00000100   [15:0] variance of an absent estimate, LSB^2
0x02C    PRIOR               RW    0x00000000   [8h+7:8h] -ln P_h of hypothesis h, 1/16 nat
0x030    LLR_SHIFT           RW    0x00000004   [3:0] S
0x034    ELEMENT_COUNT       RO    0x00000000   elements accepted since the core reset, each
                                                counted from the edge after the one that accepts
                                                it; wraps
0x038    STALL               RC    0x00000000   [0] OUTPUT_STALLED, set one ``clk_core`` cycle after
                                                each cycle with ``llr_valid`` 1 and ``llr_ready`` 0
=======  ==================  ====  ===========  ===================================================

Bits that a field does not cover read 0 and ignore writes. Writes to read-only registers are
ignored and answered OKAY. Byte and halfword writes change only their byte lanes. Type RC is
read-only and cleared by a read (section 6).

4 AHB-Lite slave
================

The slave follows AHB-Lite. An address phase is taken when ``ahb_sel``, ``ahb_ready`` and
``ahb_trans[1]`` are high. Each access crosses to the core domain, so the data phase keeps
``ahb_readyout`` low for several ``clk_ahb`` cycles (typically 4 to 6). An ERROR response takes
two cycles, the first with ``ahb_readyout`` low. ``ahb_rdata`` is 0 except in the cycle that
completes a read with an OKAY response, and ``ahb_resp`` is 0 except during an ERROR response.
A write takes effect in the core cycle in which
the bridge applies it, and a read returns the value of that cycle.

Every address phase that the slave takes while the logic behind it is in reset, or before a
reset's release has crossed, gets an ERROR response. Table 3 gives the clock edges from which
an access is served again. An edge is counted from the release of the reset pin, and the first
edge is the first one at which the reset synchronizer samples the release. If the release falls
within a flip-flop's setup window at an edge, the next edge is the first one, and every figure
moves by one edge.

=================================  =============================================================
reset released                     address phases that are served
=================================  =============================================================
``rst_ahb_n`` alone                from the fifth ``clk_ahb`` edge on. Those at the first to the
                                   fourth edge get ERROR.
``rst_core_n`` alone               those sampled more than 3 ``clk_core`` periods plus 3
                                   ``clk_ahb`` periods after the release (10.2 ns, or 9.9 ns in
                                   the 1228.8 MHz grade). Earlier ones get ERROR or are served.
both                               the later of the two bounds above
=================================  =============================================================

5 Requests that meet
====================

Table 4 gives the outcome wherever two requests meet on one address or resource.

====================================================  ====================================================
case                                                  outcome
====================================================  ====================================================
register write while elements are in flight           An element may use the old or the new value of a
                                                      field that it reads in more than one stage. Software
                                                      changes CELL, PHASE, FILTER, INIT_VARIANCE, PRIOR,
                                                      LLR_SHIFT and CONTROL only while no element reads
                                                      them. An element reads them up to the 16th core
                                                      edge after the edge that accepts it (the 17th if it
                                                      collides with both neighbors, with two units); a
                                                      write applied in the cycle that ends at that edge,
                                                      or later, leaves the element unchanged. An element
                                                      that then still waits in the output queue keeps
                                                      its LLRs.
AHB access while the core is in reset                 ERROR response. A write changes nothing.
AHB access when the core reset is asserted during it  The access ends with ERROR, or with OKAY if the core
                                                      applied it before the reset. A write is applied
                                                      whole or not at all.
AHB reset during an access                            The access is dropped. A write is applied whole or
                                                      not at all.
bank swap against the estimator's writes              The swap waits for the last write, with eq_ready
                                                      low.
CLEAR_ESTIMATES while elements are in flight          Words written by those elements after the clear stay
                                                      valid, and so does a word written in the cycle of the
                                                      clear.
CLEAR_ESTIMATES at the edge at which an element       The element uses the valid bit from before the clear.
samples its valid bit                                 Every later element sees both banks cleared.
CLEAR_ESTIMATES in the cycle of the bank swap         Both banks are cleared and the swap takes place.
words of several streams due for one neighbor's       One word is written each cycle. A word that the
write bank in one cycle                               element just collected completes goes first, then the
                                                      lowest stream {layer, port}. The others wait, and
                                                      the bank swap waits for all of them.
read and write of one SRAM macro                      Never in one cycle. Elements read the read bank, the
                                                      estimator writes the write bank, and no element is
                                                      accepted until the swap is done.
llr_ready low                                         The queue fills and eq_ready falls. Nothing is lost.
two elements that collide with both neighbors in a    The second is accepted no earlier than two cycles
row                                                   after the first; each is scored in its own two
                                                      cycles.
CONTROL write applied at the edge that accepts an     The element uses the value before the write in
element                                               every stage.
core reset between the two cycles of an element       The element is dropped with every other element in
that collides with both neighbors                     flight; nothing of its first cycle survives.
release of rst_core_n and rst_ahb_n                   The order is free, and so is releasing both in one
                                                      cycle. The AHB side answers ERROR until the
                                                      release has crossed (table 3).
element with eq_crs_last that collides with both      The bank swap waits for the element's second cycle,
neighbors                                             and eq_ready stays low for at most 33 cycles.
core reset in mid-stream                              Every element in flight and in the queue is dropped.
                                                      llr_valid falls in the cycle after the reset is
                                                      seen.
cell ID change between CRS symbols                    Takes effect at the next DSS first element.
two streams returning to one word                     The later write of the word replaces the earlier
                                                      one.
two hypotheses with equal N_h                         The lower hypothesis index wins, with two units and
                                                      with four.
AHB accesses back to back                             One access at a time. The next address phase is
                                                      taken only when the data phase before it completes,
                                                      so accesses are applied in the bus order.
====================================================  ====================================================

6 Output-stall flag
===================

Register STALL (table 2) lets firmware tell a slot in which the decoder held ``llr_ready`` low
while an element waited at the output.

A read of any size returns OUTPUT_STALLED as it stands in the core cycle in which the bridge
applies the read (section 4), and clears it at the end of that cycle, also when its byte lanes
do not hold bit 0. A write is answered OKAY and changes nothing. Bits 31 to 1 read 0. The flag
is set only through the output handshake. A read of STATUS, or any other access, leaves it
unchanged. A core reset clears the flag, and an AHB reset alone leaves it. Every read clears
the flag, so only one agent may read STALL.

Table 5 gives the outcome wherever a request meets the flag.

====================================================  ====================================================
case                                                  outcome
====================================================  ====================================================
stall (``llr_valid`` 1, ``llr_ready`` 0) in the       The set wins. The read returns the flag as it stood
cycle before the core cycle that applies a STALL      in that cycle, and the flag is 1 afterwards, so the
read                                                  next read returns 1.
stall in the core cycle that applies a STALL read     The read returns the flag as it stood, and the flag
                                                      is cleared. The stall sets it again one cycle
                                                      later, so the next read returns 1.
stall in the cycle after the core cycle that          The read returned the flag before it, and the stall
applies a STALL read                                  sets it again. The next read returns 1.
STATUS read while the flag is set                     STATUS is returned as before, and the flag stays
                                                      set.
write to STALL                                        OKAY response; the flag keeps its value.
core reset, in mid-traffic or not                     The flag is cleared, and so is a stall seen in the
                                                      last cycle before the reset. A read of STALL in the
                                                      first cycle after the reset returns 0, unless a
                                                      stall has been seen since.
AHB reset alone                                       The flag keeps its value. The AHB side answers
                                                      ERROR until its view of the core's status has
                                                      crossed again, and the first read of STALL that
                                                      completes with OKAY returns the flag and clears it.
read of STALL in the first cycle after a reset        After a core reset the access gets ERROR until the
                                                      release has crossed (table 3). The first read that
                                                      completes with OKAY returns 0 unless a stall has
                                                      been seen since the release. After an AHB reset
                                                      alone the first read that completes with OKAY
                                                      returns the flag.
both resets together                                  The flag is cleared.
AHB reset during a STALL read                         The core may have applied the read before the
                                                      reset, which clears the flag, while the master
                                                      gets no data. Software counts a STALL read that an
                                                      AHB reset interrupted as a read of 1.
====================================================  ====================================================
