.. ----------------------------------------------------------------------------
.. specification.rst: Goldenseal-DMAP block specification
.. ----------------------------------------------------------------------------

===================================
Goldenseal-DMAP block specification
===================================

1 Design
========

Goldenseal-DMAP (``dmap``) is the modem's interference-aware soft demapper. It takes one
equalized resource element (RE) per core cycle from the MIMO equalizer and returns eight
max-log LLRs of six bits per element to the LDPC decoder. On the dynamic-spectrum-sharing (DSS)
carrier a data RE can collide with the cell-specific reference signal (CRS) of up to two LTE
neighbors. The block regenerates each neighbor's CRS sequence, keeps a per-tone estimate of each
neighbor's gain in SRAM, and scores every RE under up to four hypotheses (no CRS, neighbor 0
only, neighbor 1 only, both), because either neighbor may be in an MBSFN subframe and send no
CRS. The hypotheses are scored in HYP_UNITS hypothesis units. The design point has two units, so
an element that collides with both neighbors takes two cycles (section 6.2); four units are a
legal value of the parameter, built and simulated but not laid out.

The block is one flat level with the top module ``dmap``. It runs from the core clock
``clk_core`` (904.2 ps, 1105.92 MHz) and is configured over a 32-bit AHB-Lite slave on
``clk_ahb`` (2.5 ns), which is asynchronous to the core clock. It is implemented on ASAP7 with a
seven-metal stack (M1 to M7) and eight 256 x 64 single-port SRAMs. The throughput is one element
per core cycle for elements that collide with at most one neighbor, and one element every two
cycles for elements that collide with both. The latency is 19 core cycles, and 20 for an
element that collides with both neighbors, against a limit of 24.

Ports, registers and handshakes are given in the interface specification. This document gives
the function, the arithmetic, the pipeline, the memory organization, clocks, resets, modes and
the physical plan.

2 Element stream
================

2.1 Elements and carriers
-------------------------

Each accepted element carries the equalized symbol y = (y_re, y_im), the equalizer gain g, the
noise variance s_n, the layer, the modulation and the collision tags. The equalizer scales its
output so that the constellation point x of the element's modulation appears at g x, where both
components of x are odd integers (table 1). The noise variance is the total complex variance
E|n|^2 in the same units squared (LSB^2).

Table 1 lists the levels per dimension for each modulation.

====================  ============  ============================  ====================
eq_modulation         modulation    levels per dimension           bits per dimension
====================  ============  ============================  ====================
0                     QPSK          +-1                            1
1                     16QAM         +-1, +-3                       2
2                     64QAM         +-1 ... +-7                    3
3                     256QAM        +-1 ... +-15                   4
====================  ============  ============================  ====================

Bits are mapped as in the NR physical-channels specification (3GPP TS 38.211, section 5.1,
Modulation mapper). With Q bits per dimension, the real part uses bits b0, b2, ..., b(2Q-2) and
the imaginary part bits b1, b3, ..., b(2Q-1). For the dimension bits c0 ... c(Q-1) the level is ::

    x = (1 - 2 c0) (2^(Q-1) - (1 - 2 c1) (2^(Q-2) - ... - (1 - 2 c(Q-1)))),

so that for Q = 4 the real part is (1-2b0)(8-(1-2b2)(4-(1-2b4)(2-(1-2b6)))).

Elements of several carriers may interleave at any element. Only elements with ``eq_dss`` high
belong to the DSS carrier. The first DSS element of each OFDM symbol has ``eq_first`` high and
carries the LTE slot number n_s (0 to 19), the symbol number l within the slot (0 to 6) and
``eq_crs_symbol``, which is high when the symbol carries CRS port 0 or port 1 of a neighbor. A
symbol that carries only CRS ports 2 and 3 of a four-port neighbor has ``eq_crs_symbol`` low.
The block holds these values until the next DSS first element. A core reset clears them, so DSS
elements before the next DSS first element count as elements of a symbol without CRS.

2.2 Collisions
--------------

An element collides with neighbor n (n = 0, 1) when all of the following hold: ``eq_dss`` is
high, the current DSS symbol is a CRS symbol, ``eq_collide[n]`` is high, neighbor n is enabled in
CONTROL, and the CRS index m = ``eq_crs_index<n>`` is at most 219. The element then meets CRS
port p = ``eq_crs_port[n]`` of neighbor n at sequence index m. In every other case the element
does not collide with neighbor n, whatever its tags say. The collisions are decoded once, from
the offered element and CONTROL as it stands before the accepting edge, and registered with the
element, so that ``eq_ready`` and every stage see the same result even when a CONTROL write is
applied at the accepting edge.

Within one CRS symbol, the elements of each neighbor, layer and port must arrive in ascending
order of m. The last DSS element of each CRS symbol has ``eq_crs_last`` high. That tag starts the
bank swap (section 5.3). ``eq_crs_last`` outside a CRS symbol, or without ``eq_dss``, is ignored.

3 CRS pattern
=============

The CRS of neighbor n is the sequence r(m) of the LTE physical-channels specification
(3GPP TS 36.211, section 6.10.1.1, Sequence generation), built from the Gold sequence c(i) of
section 7.2 (Pseudo-random sequence generation) with N_c = 1600::

    r(m) = ((1 - 2 c(2m)) + j (1 - 2 c(2m+1))) / sqrt(2),    m = 0 ... 219,

    c_init = 2^10 (7 (n_s + 1) + l + 1) (2 N_ID + 1) + 2 N_ID + N_CP.

N_ID and N_CP are the neighbor's CELL register fields. The block computes c_init at every DSS
first element of a CRS symbol and holds it for the symbol. Each element's two Gold bits are
formed without running the generator: x1(i + 1600) is a constant for every i, and x2(i + 1600)
is a parity of c_init under a constant 31-bit row for every i. The block keeps both as constant
tables indexed by m, so the bits of the first element of a symbol are ready one cycle after its
c_init.

The block uses the unscaled symbol rho = a + j b with a = 1 - 2 c(2m) and b = 1 - 2 c(2m+1),
so that \|rho\|^2 = 2. The factor 1/sqrt(2) is part of the stored gain (section 4.1).

4 Arithmetic
============

All quantities are integers. ``>>>`` is an arithmetic shift right (rounding towards minus
infinity), ``sat_w(v)`` clamps v to the range of a w-bit two's-complement number and
``usat_w(v)`` clamps to [0, 2^w - 1]. msb(v) is the position of the leading one of v > 0.

4.1 Stored estimate and interference
------------------------------------

One estimate entry is 16 bits: gain u = (u_re, u_im) in bits [15:10] and [9:4] (6-bit signed)
and a variance code v in bits [3:0]. Code 0 means no estimate. A word (64 bits) holds four
entries, entry j in bits [16j+15:16j].

The interference estimate of neighbor n for an element that collides with it is computed from
the entry, the neighbor's PHASE register (P_re, P_im, 12-bit signed, 2^-10 units) and its gain
shift G (FILTER register, 0 to 15). An entry with code 0, or from a word whose valid bit is
clear, is taken as u = 0. ::

    d_re = u_re P_re - u_im P_im                          (19-bit signed)
    d_im = u_re P_im + u_im P_re
    t_re = a d_re - b d_im                                (19-bit signed)
    t_im = a d_im + b d_re
    i_re = sat_18((t_re << G) >>> 10)                     (interference, y units)
    i_im = sat_18((t_im << G) >>> 10)

d is the predicted gain for this CRS symbol in units of 2^(G-10) LSB. It reaches 2^17 only for
u = -32 - 32j with P = -2048 - 2048j, and the estimator takes it saturated to 18 bits. P is the phase advance of
the neighbor from one CRS symbol to the next, so that an estimate written in one CRS symbol is
rotated once before it is used in the next.

The variance of the estimate in LSB^2 is v_n = 2^(code+1) for codes 1 to 15, and the INIT_VARIANCE
register value for an entry with no estimate.

4.2 Hypotheses
--------------

Hypothesis h = 0, 1, 2, 3 assumes no CRS, neighbor 0 only, neighbor 1 only, and both. A
hypothesis that assumes neighbor n is active only if the element collides with neighbor n, so an
element with no collision is scored under hypothesis 0 alone. For each active hypothesis::

    z_h   = y - sum of i_n over the neighbors n that h assumes   (20-bit signed per component)
    s_h   = max(1, s_n + sum of v_n over the same neighbors)      (18-bit unsigned)

The max-log metric of a constellation point x under hypothesis h is ::

    M_h(x) = |z_h - g x|^2 / s_h + ln s_h - ln P_h,

where -ln P_h is the hypothesis's PRIOR field. The block evaluates it as follows.

Gain normalization, common to all hypotheses::

    k  = max(0, msb(g) - 7)       (k = 0 for g = 0)
    g' = g >> k                   (8 bits)

Per hypothesis and dimension (shown for the real part)::

    z' = sat_13(z_re >>> k)
    x0 = nearest level: 2 floor(z' / (2 g')) + 1, clamped to the levels of the modulation
         (for g' = 0, x0 = +1)
    D(x) = (z' - g' x)^2          for every level x of the modulation

x0 is found by comparing z' with the thresholds 2 j g' (j = -7 ... 7), so a tie goes to the
higher level. Per dimension the block needs D(x0) and, for each bit c_j of the dimension, the
least D(x) over the levels x whose bit c_j differs from that of x0. Because D is exact, these
minima equal a search over every level, and the hardware may evaluate only the nearest level of
the other value (on the side of x0).

Reciprocal and logarithm of the variance::

    e  = msb(s_h)
    m  = s_h >> (e - 7) for e >= 7, else s_h << (7 - e)     (128 ... 255)
    R  = RECIP[m] = round(2^16 / m)                          (257 ... 512)
    L_h = ETAB[e] + LTAB[m] + PRIOR_h
    ETAB[e] = round(16 e ln 2),  LTAB[m] = round(16 ln(m / 128))

round() rounds half away from zero. Metric values are in units of 1/16 nat.

Scaled metric of a distance sum T (27-bit unsigned)::

    sh     = 2k - 5 - e
    scale(T) = usat_20(floor(T R 2^sh))

For each hypothesis, with T0 = D_re(x0_re) + D_im(x0_im)::

    N_h       = scale(T0) + L_h                                    (nearest point)
    O_h[bit]  = scale(Dmin_dim(bit) + D_other(x0_other)) + L_h     (other value of the bit)

where Dmin_dim(bit) is the least D over the levels of the bit's dimension that have the other
value, and D_other(x0_other) is the nearest point's distance in the other dimension.

4.3 Minimum tree and LLRs
-------------------------

For bit k of the element (k = 0 ... 2Q-1) and value b, the metric of hypothesis h is N_h if b
equals bit k of that hypothesis's nearest point, else O_h[k]. The minimum over the active
hypotheses gives M(k, b), and ::

    LLR_k  = M(k, 1) - M(k, 0)                                  (positive: bit 0 more likely)
    out_k  = sat_6s((LLR_k + 2^(S-1)) >>> S)   for S > 0, sat_6s(LLR_k) for S = 0

where S is the LLR_SHIFT register and sat_6s clamps to [-31, 31]. out_k is bits [6k+5:6k] of
``llr_data``. Bits k >= 2Q are 0.

The winning hypothesis h* is the active hypothesis with the least N_h, the lowest index on a tie,
and the decision x^ is its nearest point (x0_re, x0_im). Both go to the estimator. These
results do not depend on HYP_UNITS: with two units the minima and the winner are formed over two
cycles (section 6.2) and equal those of four units bit for bit.

4.4 Estimator
-------------

For each neighbor n with which the element collides, the estimator produces a new entry for the
element's tone. Let E be the residual of the element with every other interference that h*
assumes removed::

    E = y - g x^ - (i_n' if h* assumes the other neighbor n')      (22-bit signed)
    O_re = a E_re + b E_im,   O_im = a E_im - b E_re                 (E conj(rho))
    obs  = sat_18((O << 9) >>> G)                                     (per component, d units)

Smoothing across tones: if an element of the same neighbor, layer and port at index m - 1
collided in the current CRS symbol, obs_s = (obs + obs_prev) >>> 1 per component, else
obs_s = obs. obs_prev is that element's obs before smoothing, whether its entry was updated,
kept or restarted.

An entry is valid when its word's valid bit is set and its code is not 0. Filter across CRS
symbols, with the neighbor's filter shift K (FILTER register, 0 to 7)::

    if the element's entry is valid and h* does not assume neighbor n (kept):
        u'    = sat_6((sat_18(d) + 512) >>> 10)
        code' = min(15, code + 1)
    else if the entry is valid:
        delta = obs_s - sat_18(d)                   (per component, 19-bit signed)
        dn    = sat_18(d) + (delta >>> K)
        u'    = sat_6((dn + 512) >>> 10)
        q     = usat_17(2 (dy_re^2 + dy_im^2)),  dy = sat_16((delta << G) >>> 10)
        vl    = 2^(code+1) + ((q - 2^(code+1)) >>> K)
        code' = enc(vl)
    else (no estimate, restart):
        u'    = sat_6((obs_s + 512) >>> 10)
        code' = enc(INIT_VARIANCE)

    enc(v) = 1 for v < 4, else min(15, msb(v) - 1)

A kept entry is advanced by P, as the prediction d already is, so that it stays in step with
a neighbor that sends no CRS (MBSFN). Its variance code grows by one for each CRS symbol in
which it is kept. A stale entry therefore cannot hold a present neighbor out for good. Once
the variance covers the entry's error, the hypothesis that assumes the neighbor wins again and
the filter re-acquires the gain.

When neither neighbor collides, or the element is not on the DSS carrier, the estimator does
nothing.

4.5 Accuracy
------------

The model's self-check (``make model-check``) compares this arithmetic with a floating-point
max-log demapper on one fixed random sample of 23,277 elements of all four modulations, with and
without a neighbor in MBSFN, at LLR_SHIFT values of 3 to 5 and at Es/N0 = g^2 E\|x\|^2 / s_n of
-2 to 8 dB (QPSK), 6 to 16 dB (16QAM), 12 to 22 dB (64QAM) and 20 to 30 dB (256QAM). In that
sample the LLRs differ by at most 3.06 output LSB and by 0.21 LSB on average, and no LLR has the
wrong sign. These figures hold for the sample and are not a bound. The 723 elements in which z'
saturates in some active hypothesis are counted apart. They differ by up to 28 LSB, also with no
sign error.

Two approximations remain, and both are accepted because the LLRs have six bits and saturate:

- The normalized gain g' has 8 bits, and z' is shifted by the same k, so each level moves by up
  to (\|x\| + 1) 2^k LSB of y. This limits 256QAM at high Es/N0, where an LLR near a decision
  boundary can move by up to about 2.9 nat (30 dB, g' = 128). At a higher Es/N0, with k > 0,
  the 8-bit g' can move an LLR near a decision boundary by several LSB and turn its sign.
- z' saturates at 13 bits, which is 16 g' or more. A hypothesis whose residual lies beyond about
  16 g', just outside the outermost 256QAM level, has its distance understated. An example is
  a hypothesis that leaves out a strong neighbor that is present.

An element whose scaled metric scale(T0) reaches 2^20 - 1 in every active hypothesis gets LLR 0 in
every bit.

5 Estimate memory
=================

5.1 Organization
----------------

The eight SRAMs (fakeram_256x64) hold the estimates. Macro (bank w, neighbor n, layer pair p)
serves layers 2p and 2p+1. The word address is {layer[0], port, m[7:2]} and m[1:0] selects the
entry, so every tone of every layer and port has its own entry. A macro uses 2 x 2 x 55 = 220 of
its 256 words.

5.2 Reads and writes
--------------------

Each bank holds one CRS symbol's estimates. During a CRS symbol the read bank holds those of the
previous CRS symbol, and the estimator writes the write bank. An element that collides with
neighbor n reads one word from macro (read bank, n, layer[1]), so a cycle reads at most two
macros, one per neighbor. Nothing reads the write bank and nothing writes the read bank.

Each bank has a valid bit per word in flip-flops (2 x 4 x 256 bits). A word read with its bit
clear counts as four entries with no estimate.

The estimator collects a word's new entries per neighbor, layer and port in a register, and
writes the collected word to the write bank. A collected word starts with four empty entries, so
an entry whose tone had no collision in this CRS symbol has no estimate in the next. The word is
written when the stream moves to another word, and it may also be written earlier and again as
entries arrive, so that the end of a symbol leaves at most a few words to write. Each write holds
every entry collected so far, so the last write of a word holds all of them. Writing sets the
word's valid bit in the write bank. If a stream returns to a word after moving on in the same
symbol, the collection starts again and its writes replace the earlier ones.

5.3 Bank swap
-------------

The element with ``eq_crs_last`` ends the CRS symbol. From the edge that accepts it, ``eq_ready``
is low until the estimator has processed that element, every collected word has been written,
and the banks have swapped. At the swap the write bank becomes the read bank, and every valid
bit of the new write bank is cleared. Because the pipeline never stalls, the next element is
accepted only after the swap, so no element reads a bank that is still being written and no
macro is read and written in one cycle. The hold lasts at most 32 core cycles with four
hypothesis units and at most 33 with two, because an element that collides with both neighbors
reaches the estimator's update one cycle later (section 6.2).

The valid bits of both banks are also cleared by the core reset and by the CLEAR_ESTIMATES
command.

6 Pipeline
==========

6.1 Stages
----------

The pipeline has no stall. An element accepted at core edge 0 is loaded into the stage-1
register (the input register) at that edge and into the stage-n register at edge n-1. Its LLRs
stand in the output register (stage 19) after edge 18 and can be taken at edge 19, so the
latency is 19 cycles when the output queue is empty and ``llr_ready`` is high. With two
hypothesis units an element that collides with both neighbors leaves one cycle later (section
6.2), so the largest latency is 20 cycles.

Table 2 gives the logic in front of each stage's registers.

=======  ======================================================================
stage    logic
=======  ======================================================================
1        collision decode and input register at the west edge
2        tag decode, c_init, SRAM word address at the channel mouth
3        Gold bits and QPSK symbol; macro access (clocked at edge 2)
4        read word registered at the channel mouth
5        valid bit and entry select, variances, gain normalization
6-8      derotation (d, rotation by rho, shift by G)
9        residual z_h and variance s_h per hypothesis, fan-out to the units
10-16    hypothesis units (section 4.2)
17-18    minimum tree, LLR difference, saturation
19       output register, ``llr_valid``
=======  ======================================================================

The estimator takes the decision from stage 18 and writes its collected words a few cycles
later. The output queue holds 32 elements, at least the largest latency plus the two registered
handshakes, so backpressure on ``llr_ready`` never loses an element; ``eq_ready`` is low while 32
elements are accepted and not yet taken.

6.2 Hypothesis units
--------------------

HYP_UNITS is a parameter of the top module ``dmap`` with the values 2 (the design point) and 4.
Any other value stops elaboration with an error. Table 2a gives which hypotheses the units score
for each collision case (section 4.2). Hypothesis 0 is always active; hypothesis n + 1 is active
when the element collides with neighbor n, and hypothesis 3 when it collides with both.

==========================  ==============================  =========================================
collision                   HYP_UNITS = 4                   HYP_UNITS = 2 (unit 0, unit 1)
==========================  ==============================  =========================================
none                        unit 0: h0                      cycle 1: h0, idle
neighbor 0 only             units 0, 1: h0, h1              cycle 1: h0, h1
neighbor 1 only             units 0, 2: h0, h2              cycle 1: h0, h2
both                        units 0 to 3: h0 to h3          cycle 1: h0, h1; cycle 2: h2, h3
==========================  ==============================  =========================================

With two units, an element that collides with both neighbors passes stages 10 to 17 twice, in
consecutive cycles. The stage-9 registers hold all four hypotheses' residuals and variances and
keep them through the second cycle, because the cycle behind such an element carries no element
(section 6.3) and its stage registers are not loaded. The units are fed from those registers
through a two-way selection per unit, set by a second-cycle flag in a register.

The minimum tree forms M(k, b) and the winner over the units of one cycle. In the first cycle of
an element that collides with both neighbors it keeps these per-bit minima, the winning
hypothesis, its N_h and its decision in its stage-17 registers and offers nothing to the output.
In the second cycle it merges: each M(k, b) becomes the smaller of the kept and the new value,
and the winner is replaced only when the new winner's N_h is strictly smaller than the kept one.
Within a cycle the unit with the lower hypothesis index wins a tie, and the first cycle's
hypotheses have the lower indices, so every tie resolves to the lowest index, as with four
units. The LLR difference, saturation and the output register follow one cycle after the
second cycle, so such an element reaches the output register one cycle after another element.

The estimator's delay line (stage 10 to 18) holds an element until its decision arrives. It gives
an element that collides with both neighbors one more stage: the element stays in the last delay
stage for a second cycle, which the empty cycle behind it keeps free, and meets its merged
decision there. Every decision meets the element that it was made for; the estimator asserts
this in simulation. With four units no element takes the extra stage.

Clock gating of the second cycle: the stage-9 registers are not clocked in it, the units and the
minimum tree's first stage are clocked by their own valid bits as for any element, and the
minimum tree's second stage and the output register are clocked only after the merge.

A core reset between the two cycles of an element clears the second-cycle flag with every other
valid bit, so the element is dropped as any element in flight is (interface specification,
table 3), and no partial minimum is offered or merged after the reset.

6.3 Input rate
--------------

``eq_ready`` stays a register output, and no input reaches it through logic that does not pass a
register. Its next value is decoded from the element that the current edge accepts. With two
units, after the edge that accepts an element that collides with both neighbors (section
2.2, for both neighbors), ``eq_ready`` is low for exactly one cycle, and
rises again unless another cause holds it low (interface specification, section 2.1). The block
therefore accepts at most one such element every two cycles, and the cycle behind it carries no
element, which section 6.2 uses. There is no element buffer at the input. With four units
``eq_ready`` never falls for this reason.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

``clk_core`` (904.2 ps) clocks everything except the AHB half of the register bridge, which
runs on ``clk_ahb`` (2.5 ns). The two clocks are asynchronous. Only the bridge crosses between
them, with a toggle request from the AHB side and a toggle acknowledge back, each through a
two-stage synchronizer. Address and data are held stable while a toggle crosses.

``clk_ahb`` may stop while no AHB transfer is in its data phase, and ``clk_core`` while no element
is in flight and no register access is pending. The block keeps its state through a clean stop
and restart. Both clocks run during a reset.

7.2 Resets
----------

``rst_core_n`` and ``rst_ahb_n`` are active low, asserted asynchronously and removed through a
two-stage synchronizer in their own domain. All flip-flops then reset synchronously, and
datapath registers have no reset, except the ``eq_ready`` register. It is cleared asynchronously
by the synchronizer's output, so that no element is accepted at the edge on which the reset
first acts, and it is released synchronously. Like the synchronizers, it has no scan twin. Each reset must be held low for at least 16 ``clk_core``
cycles and 4 ``clk_ahb`` cycles, which covers both synchronizers and the other domain's view of
the reset.

A core reset clears the pipeline, the output queue, the estimator, every register and the valid
bits, and holds ``eq_ready`` and ``llr_valid`` low. ``eq_ready`` rises at the 7th ``clk_core``
edge after ``rst_core_n`` rises, so the first element can be accepted at the 8th (edges counted as
in the interface specification, section 4). While the core domain is in reset, the AHB side
answers every access with an ERROR response, and it leaves that state only after the core's
release has crossed back.

An AHB reset clears the AHB half of the bridge, and the core half drops any access that has not
completed. A reset of either domain therefore clears both halves, and no access started before a
reset completes after it.

The halves learn of each other's resets through two status synchronizers, and of accesses
through a request toggle and an acknowledge toggle. A reset holds its own half's toggle while it
is asserted, and the toggle is cleared only after the release, while the other half still holds
its own part in reset. The other half therefore always sees the reset status before any toggle
changes. The asserting reset reaches the other domain's status synchronizer through the clear
pins of its own synchronizer, and the constraints bound that path to one core period. The
status crosses within that period plus three cycles of the other clock, well inside the
shortest reset. The core half follows the AHB half's whole reset state, which includes the
wait for the core's status after an AHB reset, so it sees the request toggle only after the
toggle has been cleared.

7.3 Modes and scan
------------------

In the functional mode ``scan_mode`` and ``scan_en`` are 0. In the scan-shift mode both are 1
and both clocks run at 10 ns. ``scan_mode`` bypasses the reset synchronizers, and ``scan_en``
drives the test enable of every clock gate. The scan flip-flops (SDFHx1, with an inverting
output) are inserted after synthesis and stitched by location into 16 chains: chain 15 holds the
``clk_ahb`` domain and chains 0 to 14 the ``clk_core`` domain, balanced within 5%. No chain ends
on the first stage of a synchronizer.

Once the clock tree is built, each chain is put in the order of the tree. The flops of one clock
gate or leaf buffer follow each other, and the groups below one buffer of the tree follow each
other, so that a shift hop rarely joins two registers whose clocks part high in the tree. A hop
between such registers loses the derates of both clock branches below the parting point, and
its hold then needs delay cells. Chains 0 to 14 fill strips of the core from west to east, each
running north through the west half of its strip and back south through the east half, so that
both ends lie near the south edge and the scan pins.

7.4 Clock gating
----------------

Every pipeline stage and unit has its own clock gate behind ``dmap_clock_gate``, enabled by the
stage's valid bit or by reset. The neighbor hypothesis units are gated off for elements that do
not collide, and the estimator is gated while it is idle. After the first placement, gates are
cloned by location so that no gate drives more than 32 registers.

8 Floorplan
===========

8.1 Outline
-----------

The outline is sized from the first synthesis of the full design at two hypothesis units. The starting utilization is
48%, counted as the standard-cell area after the scan swap plus the macro area, over the core
area. Each flop is counted at the area of the SDFHx1 that replaces it. The core is a 3:2
rectangle on the placement grid (0.432 um across, two rows of 0.270 um up), and the die adds
2.916 um on the west and east sides and 1.890 um on the south and north sides. The outline is
frozen. Both grades take the core as given, so a netlist whose area moves keeps the die, the
pins, the macros and the grid. The netlist with the output-stall flag and the estimator's kept
entries (section 4.4) has 11,568 um2 of standard cells at SDFHx1 size, a starting utilization
of 47.12% in this core, within the one point that the floorplan check allows.

Table 3 derives the outline.

======================  ======================  ================================================
item                    value                   derivation
======================  ======================  ================================================
standard-cell area      11,889 um2              synthesis at two units, flops at SDFHx1 size
macro area              5,618 um2               8 x 16.72 x 42.0 um
core area at 48%        36,472 um2              (11,889 + 5,618) / 0.48
core                    233.712 x 156.060 um    541 x 0.432 um across, 578 rows of 0.270 um
utilization             48.00%                  17,507 um2 over 36,473 um2
die                     239.544 x 159.840 um    3:2, 38,289 um2
======================  ======================  ================================================

The core must be at least 173.76 um wide for the SRAM band of four 43.44 um pairs (section 8.3),
which leaves gaps of 19.98 um between the pairs at this width.

8.2 Regions
-----------

The equalizer stream enters on the west edge and the LLRs leave on the east edge, so the units
are arranged along the data flow from west to east. Table 4 gives their regions.

==========================  ======================================================================
unit                        region
==========================  ======================================================================
input, CRS pattern          west edge, middle
AHB bridge, registers       southwest corner, where both clocks and AHB-Lite enter
estimate memory             SRAM band on the north edge, neighbor 0 west, neighbor 1 east
derotation                  below each half of the SRAM band
estimator                   centre, below the SRAM band
hypothesis units            centre and south, side by side from west to east
minimum tree, output queue  east edge, middle
==========================  ======================================================================

8.3 SRAM band
-------------

The eight macros stand in four pairs along the north edge. From west to east the pairs serve
neighbor 0 with layers 0 and 1, neighbor 0 with layers 2 and 3, neighbor 1 with layers 0 and 1,
and neighbor 1 with layers 2 and 3. Each pair holds bank 0 and bank 1 of its neighbor and layer
pair. Bank 0 is on the west, mirrored about the vertical axis (MY), and bank 1 is on the east,
unmirrored (R0), so that both pin edges face a shared channel of 10 um. The macro pins lie on a
vertical edge (M4), so a macro is never rotated by 90 degrees.

A pair is 43.44 um wide (2 x 16.72 + 10.0 um). The outer pairs stand flush with the west and east
core edges, and the three gaps between pairs share the rest of the width, 19.98 um each. The band
is 42.0 um high, with a halo of 1.08 um around each macro.

Along the pin edge the read data takes the lowest 18.2 um, next to the channel mouth. The write
data, the address, the enables and the clock follow above it, up to 41.7 um from the bottom of
the macro. The address, write-data and read-word registers stand in full rows at the channel
mouth, below the band, so the read path, whose timing binds, is the shortest.

Rows shorter than 14 um get no well taps. The channels and the gaps between pairs are therefore
hard placement blockages used for routing only, and the band holds no rows. The rows below
the band hold every standard cell, with room left for the taps, the clock tree, timing repair
and the hold cells.

8.4 Pins
--------

Pins are placed by script, by interface. Pins on the south edge use M5, and pins on the west and
east edges use M4 or M6, at least two tracks apart. Table 5 gives the groups, with spans measured
from the southwest corner.

===========================  ====  =====  ========================================  ======
ports                        pins  edge   span                                      layers
===========================  ====  =====  ========================================  ======
clocks and resets            4     west   2 to 10 um                                M4, M6
``ahb_*``                    86    south  2 to 28 um                                M5
``scan_*``                   34    south  32 um to the middle of the edge           M5
``eq_*``                     102   west   32 um to 2 um below the SRAM band         M4, M6
``llr_*``                    50    east   32 um to 2 um below the SRAM band         M4, M6
===========================  ====  =====  ========================================  ======

The densest group, AHB-Lite, has 0.30 um of edge for each pin, against a least pitch of
0.096 um (two M5 tracks).

Within its span each pin went where the pin placer found it shortest for the released
netlist. Those positions are frozen, so that the block's footprint does not change with its
netlist. ``flow/pin_table.txt`` holds every signal pin's layer, centre and size as the abstract
of release 1.3 gives them, the pin stage places each pin as the table says, and ``make
pin-table`` fails if a committed abstract differs from it.

8.5 Spare cells
---------------

Clusters of spare cells stand on a grid of 16 um in both directions over the rows, so that a
later logic fix can be made in the metal layers alone. They are placed and fixed before global
placement, which places the design around them, and held by dont_touch. Each grid point takes the
nearest row span that no tap, end cap or blockage occupies, within half a pitch along the row and
three rows across. The SRAM band and its channels hold no rows and so no clusters. Table 5a gives
the cells of one cluster, which stand side by side in one row.

=========================  =====  ===========
cell                       count  inputs on
=========================  =====  ===========
INVx2                      2      TIELOx1
BUFx2                      2      TIELOx1
NAND2xp5                   2      TIEHIx1
NOR2xp33                   2      TIELOx1
AO22x1                     1      TIELOx1
SDFHx1                     1      TIELOx1
TIEHIx1                    1
TIELOx1                    1
=========================  =====  ===========

The kit has no mux cell, so AO22x1 with one of the inverters on its select serves as one. Every
output is left open. Each instance is named ``spare_<row>_<column>_<kind><n>``, with the grid row
counted from the south, the column from the west, and the kind one of inv, buf, nand, nor, mux
and flop (for example ``spare_2_5_nand1``). The tie cells end in ``tiehigh`` and ``tielow``.
The spare flop is in no scan chain. Its clock, data, scan-in and scan-enable pins are tied low,
so it is no timing endpoint. The sign-off timing checks count a register whose clock pin is tied
to a constant neither as unclocked nor as unconstrained. The flow's own constraint check after
global placement lists such a clock pin as unclocked, and accepts that for spare flops alone.

On the two-unit outline the rows below the SRAM band take a grid of 14 by 7 clusters, 98 in all,
with 1,176 cells and 105.7 um2 of cell area, 0.89% of the synthesized standard-cell area (run
R011). The spares count in the placed cell area and the utilization, not in the starting area of
section 8.1.

A spare is free while its inputs are on its cluster's tie net and its output is open. A logic
fix takes the nearest free spare of the same function within three grid pitches (48 um) of the
pins that it drives and reads, and the gate that it replaces stays placed with its output open
and its inputs tied low. Cells, places and fill keep their release state, so only wires and
vias change (run R013).

9 Clock and power structure
===========================

9.1 Clock tree
--------------

``clk_core`` enters on the west edge next to the southwest corner. A root buffer placed at the pin
drives a trunk on M7 and M6 to the centre of the rows below the SRAM band, about 160 um of wire
(run R012), in 0.16 um wires with double spacing. The width of 0.16 um is in the kit's width
table for M6 and M7, and a
double-width wire of 0.064 um is not. An H-tree splits the trunk to four region taps, one for
each quarter of the core, and the tree builder builds the leaves below the taps. The clock gates,
cloned by location (section 7.4), are the last stage of the tree. Each SRAM clock pin is driven by
a buffer of its own, placed at its channel mouth and balanced to arrive ahead of the registers
that drive the macro's inputs (section 10.2). ``clk_ahb`` has a small separate tree at the
southwest corner.

Table 6 lists the rules that the ``clk_core`` tree must meet at SS.

=============================================  ==============================
rule                                           limit
=============================================  ==============================
insertion delay from the pin                   350 ps, design aim 300 ps
skew over all register and SRAM clock pins     80 ps
stages from the pin to a register              8
registers driven by one clock gate             32
SRAM clock pin ahead of its input registers    20 to 40 ps, design aim
=============================================  ==============================

Eight stages within the design aim leave about 37 ps for each stage, wire included. The early
SRAM clocks take up to 40 ps of the 80 ps skew limit, which leaves at least 40 ps among the
registers. The cycle budget counts 20 ps of it as local skew between registers of one path
(section 10.1).

The released layout meets the first four rules at SS on the sign-off's parasitics: 305.1 ps of
insertion, 63.4 ps of skew and at most 8 stages (run R017). The tree stage reads the SRAM clocks
14.5 to 37.2 ps ahead of their input registers on the layout tool's own estimate, so two of the
eight macros fall short of the 20 ps aim. Their input paths meet hold with delay cells, which
are counted among the 160 hold cells on SRAM inputs (run R017).

9.2 Power grid
--------------

The grid uses M1 and M2 follow-pin rails, vertical M5 straps, horizontal M6 straps and vertical
M7 straps. Over each SRAM, M5 straps join the macro's M4 supply pins to the M6 straps. Table 7
gives the rails and straps, with the pitch of one VDD and VSS pair and the share of tracks
measured on the routed grid by the project's own check (run R012).

=====  ==========  ========  ========  ===================================================
layer  direction   width     pitch     use
=====  ==========  ========  ========  ===================================================
M1     horizontal  0.018 um  0.540 um  follow-pin rails on every row
M2     horizontal  0.018 um  0.540 um  follow-pin rails on every row
M5     vertical    0.216 um  5.400 um  core straps; 0.120 um at 2.160 um over each SRAM
M6     horizontal  0.416 um  3.456 um  straps, 29.7% of the tracks
M7     vertical    0.544 um  3.840 um  straps, 34.2% of the tracks, supply pins at the ends
=====  ==========  ========  ========  ===================================================

The grid may take at most 35% of the M6 and M7 tracks, with a design aim of 25%.

The modem die has no M8 and M9, so no chip grid drops onto the M7 straps from above. Current
enters the block at its boundary and flows along the straps. The supply pins of the block are
therefore the ends of the M7 straps at the north and south edges, and the static IR-drop
analysis feeds the grid only there. Taking the whole M7 straps as ideal pins would hide the drop
along them. The limit of 3% per rail is counted from the strap ends to every cell and SRAM
supply pin, at the power of the sustained workload with 3 mW for each SRAM, and sign-off reads it
at the typical corner (0.7 V, 21 mV). The eight SRAMs alone draw 24 mW, which is 34 mA.

A first estimate, from the M7 resistance of the kit's extraction setup (12.5 ohm/um for a
0.032 um wire), puts one 0.288 um strap at about 250 ohm from end to end. A strap fed at both
ends and loaded evenly drops I R / 8 at its middle, so it carries 0.60 mA within 18.9 mV (3% of
0.63 V), and the 78 VDD straps of the four-unit outline carry about 47 mA. The M5 straps add a
little in parallel. The
SRAMs sit next to the north pins, but the logic current is known only from the workload's
activity, so the sign-off IR-drop analysis decides. A second estimate, at 15% switching activity on every net,
gave a block power of about 93 mW and a drop of 40 mV (5.7%) with the straps at 0.416 um, the
next width in the kit's table, which takes about 30% of the tracks. The straps were widened to
that width. Wider straps within the 35% share would not reach 3% at that power, so the drop at
the workload's own activity is measured at sign-off. These figures are estimates.

Only the vertical layers carry current from the north and south pins to the middle of the
block: M7, and M5 in parallel. Their conductance across the block's width sets the drop, and
the horizontal M6 straps only share current between neighbouring M7 straps. Sign-off measured
3.16% on VDD and 3.17% on VSS with 0.416 um M7 straps at a pitch of 3.456 um and 0.120 um M5
straps (run R004, 79.6 mW), worst at mid-height. The M7 straps then went to the next width of
the kit's table, 0.544 um, at a pitch of 3.840 um that keeps them under the 35% share, and the
M5 straps to the next width, 0.216 um. Together they raise the vertical conductance by about
26%. Sign-off then measured 2.67% on VDD and 2.64% on VSS (run R005). On the two-unit outline
the same straps give 61 VDD and 61 VSS straps, and sign-off measured 1.99% on each rail at
77.1 mW (run R012). The SRAMs' share of these figures is an estimate, since it rests on the
fixed 3 mW that the requirements give them.

9.3 Metal stack
---------------

Signals route on M2 to M7. The reduced stack is made at build time by ``flow/make_stack`` from
the installed platform, into the build folder. It removes M8, M9, V7 and V8 from the technology
LEF, the track and routing setup, the grid and the RC and extraction setup. V9 and the pad layer
stand on M9 and go with it, because the router refuses a cut layer with no via. No other value
changes, so the kit's DRC and LVS decks still apply.

10 Budgets
==========

10.1 Cycle
----------

Table 8 divides one ``clk_core`` cycle at SS.

=================================================  ==========
item                                               ps
=================================================  ==========
period                                             904.2
setup uncertainty                                  27
OCV, 5% of about 900 ps of launch and capture      about 45
clock to output and setup of a scan flop (SDFHx1)  about 110
local skew                                         about 20
left for logic and wire                            about 700
=================================================  ==========

Every stage must fit its logic and wire in about 700 ps. The derotation multiplier (d = u P,
section 4.1) is a radix-4 Booth sum of two products in each component. The 6-bit gain is recoded
into three Booth digits as in "Improved multiplier used in the state-matrix for magnetic control
of a synchrotron", section 2.1 (improved Booth algorithm), and the partial products are formed
as in "Design of a 32-bit floating-point multiplier with modified Booth encoding and a Wallace
tree", section 1.1 (Booth encoding and partial products). The six partial-product rows and one
row of sign constants are reduced by a tree of 3-2 and 4-2 compressors, as in section 2.2 of the
first of these documents. To keep each stage within the budget, the encoder and the first
compressor level take one stage, and the last level with the final adder the next. The
rotation by rho and the shift by G take the third stage (stages 6 to 8 of table 2).

10.2 SRAM timing
----------------

The SRAM view is typical-only, so the figures in this section are estimates. A read takes 218 ps
from clock to output, and 240 ps with the 10% derate that the constraints give the view. That
leaves at least 460 ps of the stage for the wire from the read-data pins to the read-word
register at the channel mouth, before the early SRAM clock is counted. The address, write data
and enables are launched from registers at the mouth and travel up to 42 um along the channel,
within a cycle less the 50 ps setup of the view and the early clock.

At FF the view still asks 50 ps of hold at every input, and an SDFHx1 gives about 35 ps from
clock to output. With the hold uncertainty of 8 ps, each of about 600 SRAM inputs would be
about 20 ps short if the SRAM clock arrived with its input registers. The SRAM clock pins
therefore arrive 20 to 40 ps early (table 6), and about 1,000 hold cells are budgeted for the
rest of the design.

10.3 Threshold voltage
----------------------

The cells are LVT. SLVT is used only where repair after placement needs it, on at most 20% of
the cells against the limit of 25%.

10.4 Cells and area
-------------------

Table 9 gives the cells and area (um2) of each unit in the first synthesis of the two-unit RTL,
at both values of HYP_UNITS, before the scan swap (run R010). The area of the estimate memory
includes the eight SRAMs. A gate is counted in the unit of the nearest register that it feeds.

=================================  ==============  ==============  ==============  ==============
unit (module)                      cells, 2 units  cells, 4 units  area, 2 units   area, 4 units
=================================  ==============  ==============  ==============  ==============
``dmap_hypothesis`` (all units)            27,596          54,715         3,785.1         7,506.6
``dmap_estimator``                         16,878          17,264         2,710.5         2,739.2
``dmap_estimate_memory``                    9,076           9,077         6,973.7         6,978.0
``dmap_min_tree``                           5,902           8,085           718.0           917.3
``dmap_derotate`` (2)                       3,298           3,326           477.4           482.0
``dmap_output``                             2,820           2,700           618.5           605.3
``dmap_residual``                           2,024           2,001           324.1           321.8
``dmap_crs_pattern``                        1,552           1,532           203.5           202.6
``dmap``, top-level logic                   1,300           1,218           218.9           202.8
``dmap_registers``                            448             421            66.6            65.2
``dmap_ahb_bridge``                           390             380            60.6            60.2
``dmap_input``                                331             326            62.2            61.9
``dmap_reset_sync`` (2)                        12              12             2.0             2.0
total                                      71,627         101,057        16,221.0        20,145.0
=================================  ==============  ==============  ==============  ==============

The design point is two hypothesis units. Each unit takes about 13,800 cells, and the two take
38% of the block's cells, against 54% with four. The minimum tree is about 2,200 cells smaller,
because it compares two candidates a cycle and merges the second cycle of an element instead of
comparing four. The planned size is the measured count at two units, about 72,000 synthesized
cells, against the requirements' estimate of about 50,000. Four units remain a legal value,
built and simulated but not laid out.

10.5 Hold
---------

Hold is checked with 8 ps of uncertainty at every corner. Table 10 gives the hold budget of
the block at FF.

=======================================================  ==========
item                                                     ps
=======================================================  ==========
kept inside the block for flat timing at the top         8.0
layout tool's timer against the sign-off's, hold         up to 1.2
margin of the hold repair                                9.5
=======================================================  ==========

Hold is repaired once, in the ECO stage on the routed layout, after the chains are in the clock
tree's order. The repair times the parasitics that the sign-off extracts and the reference pins
that the sign-off chooses at FF, and a second round times the wires that the first one added.
It covers the functional mode with the scan pins held and free, and the shift mode. It keeps
30 ps of setup at SS, so that a delay cell goes onto the short branch of an end whose setup
is tight, not onto the end itself.

Release 1.1 (run R017, commit 49e9e3f) meets hold with +9.1 ps at FF and +19.1 ps at SS in
both modes. It holds 1,211 hold cells
against about 1,000 planned in section 10.2: 250 on scan-in pins, 776 on data pins, 160 on SRAM
inputs and 25 elsewhere. The margin over 8 ps and the shift mode account for the difference
(run R016).

11 Speed grade at 1228.8 MHz
============================

The block has a second speed grade for modems that run the core at 40 times the 30.72 MHz
sample base, 1228.8 MHz. It is the same design: the RTL at two hypothesis units, the same
model, testbench, SRAMs, outline, pins, grid and scan plan. Only the implementation differs,
and both grades are built from the same checkout.

The grade is its own sign-off level, ``dmap_1228``, configured by ``signoff/dmap_1228.toml``,
which includes the grade's limits. The testbench takes the grade's clock from
``designs/dmap_1228.json``. ``make`` builds the grade with ``GRADE=1228`` into
``build/layout_1228``, and its views are committed in ``views/dmap_1228/``.

11.1 Clocks
-----------

Table 11 gives the clocks of the grade. Clocks, modes, resets and ports keep their names.

============  =====  ======================  =========================
clock         mode   period                  uncertainty, setup / hold
============  =====  ======================  =========================
``clk_core``  func   813.8 ps (1228.8 MHz)   27 / 8 ps
``clk_ahb``   func   2.5 ns (400 MHz)        27 / 8 ps
both          shift  10 ns                   27 / 8 ps
============  =====  ======================  =========================

Setup and hold are checked at SS and FF with 5% OCV in both modes. The functional constraints
(``constraints/dmap_1228_func.sdc``) are written by ``scripts/grade_files.py`` from the released
ones with only the core period changed from 904.2 to 813.8 ps. The shift constraints are the
released file. The port delays outside the block therefore keep their values in ns, and the
scan ports of chains 0 to 14 keep half the core period.

11.2 Budgets
------------

Table 12 derives the budgets at SS at both periods. The stage budget is that of table 8
recomputed, with the OCV taken as 5% of about 810 ps (about 41 ps) and the same flop overhead
and local skew.

========================================================  ===========  ===========
budget                                                    1105.92 MHz  1228.8 MHz
========================================================  ===========  ===========
``clk_core`` period (ps)                                  904.2        813.8
core path, period less 27 ps of uncertainty (ps)          877.2        786.8
logic and wire in one stage, table 8 (ps)                 about 700    about 615
equalizer input, period less 360 and 27 (ps)              517.2        426.8
LLR output, period less 450 and 27 (ps)                   427.2        336.8
scan ports of chains 0 to 14 in func, half a period (ps)  452.1        406.9
register bridge crossing, one core period (ps)            904.2        813.8
worst slack under the one-period bounds, run R017 (ps)    361.5        271.1
largest latency, 20 cycles (ns)                           18.1         16.3
latency limit, 24 cycles (ns)                             21.7         19.5
one element a cycle (Meps)                                1105.92      1228.8
throughput goal (Meps)                                    1100         1220
both neighbors colliding, two cycles an element (Meps)    552.96       614.4
collide goal (Meps)                                       540          600
========================================================  ===========  ===========

Every path of one core cycle loses 90.4 ps of slack. The slack at 1228.8 MHz under the
one-period bounds assumes the wires of run R017. On the same layout the worst ``clk_core`` setup
slack of +31.0 ps would become -59.4 ps, and the +70.4 ps of ``llr_ready`` would become
-20.0 ps. The worst core paths of run R017 run from stage 14 into the product of stage 15 in the
hypothesis units, and from the estimator's gain into its variance. The grade is therefore closed
in layout, with the RTL, model and testbench unchanged, and the clock tree keeps the limits of
table 6.

``llr_ready`` reaches 112 registers of the output queue through ``head_free``. Through
``taken`` it also reaches the credit counter and ``eq_ready`` of the input stage at the west
edge, about 234 um from the ``llr_*`` pins, a path that moving the queue's head registers east
cannot shorten. The slack of the ``taken`` path is read before a change is chosen for the port,
and the grade's worst-path tables must list the ends of both cones, at placement and at sign-off.

The collide stream of 1,600 elements a symbol takes 3,200 cycles and a swap hold of at most 33
cycles (section 5.3), which gives at least 608.1 Meps against the goal of 600.

11.3 Netlist and outline
------------------------

The grade starts from the same synthesized netlist as the grade at 1105.92 MHz and takes the
frozen core of 233.712 x 156.060 um (die 239.544 x 159.840 um) as given (section 8.1), so the
pins, macros and grid fall where they do in that grade. A core derived from the netlist's area
would move by a column of sites for a few um2: (11,889 + 5,618) / 0.48 gives 541.4 columns,
and a netlist a few um2 larger rounds to 542 columns and a die of 239.976 x 159.840 um
(38,358 um2), over the die limit of 38,289 um2.

The grade has no synthesis of its own. A synthesis at 813.8 ps would be accepted only if its
starting utilization in this core stayed within 48% plus or minus one point, which is 11,524 to
12,254 um2 of standard cells with the flops at SDFHx1 size, and if the equivalence checker
proved it equal to the RTL.

11.4 Threshold voltage
----------------------

Besides LVT, the grade's layout reads the kit's SLVT combinational cells (the AO, INVBUF, OA and
SIMPLE groups). Flip-flops, clock gates and clock-tree buffers stay LVT. Apart from the hold
repair's delay cells (section 11.5), RVT serves only as the ports' driver. SLVT may take at most
25% of the standard cells, about 20,400 of the 81,825 placed cells of run R017, and the
project's own check ``vt-mix`` measures the share on the final layout. Run R019 gives the share
at the first placement and run R020 at sign-off.

11.5 Hold
---------

The grade keeps the hold practice of section 10.5. Every path, ports included, must have a hold
slack of at least 8 ps beyond the 8 ps hold uncertainty at FF and SS, in the func and shift
modes. Hold is repaired once, in the ECO stage after the chains take the clock tree's order,
to a margin of 9.5 ps. The delay cells may be LVT or RVT, never SLVT.

SLVT shortens the short paths as well as the long ones. At 813.8 ps many ends close with less
than 30 ps of setup. The grade's repair keeps the released setup margin of 30 ps at SS: a delay
cell goes on the path into an end only where that end keeps 30 ps, and an end with less gets
its cells on the short branch of its fan-in, ahead of the point where the long path joins.
Every layout stage of the grade reads the flip-flop views whose clock-gate arcs hold no
condition, so that the shift-mode repair also sees the registers behind the clock gates.

11.6 Power and IR drop
----------------------

The logic's power scales with the clock by 40/36, and the SRAMs keep their fixed 3 mW each.
Of the 77.6 mW at TT in run R017, 24 mW are the SRAMs', so the grade draws about
53.6 x 40/36 + 24 = 83.6 mW. The leakage that the SLVT cells add is not counted in this
figure.

The grid is the released one, and it cannot grow, since M7 already holds 34.2% of its tracks
against 35%. On it the worst rail's static drop, 2.00% in run R017, is expected near
2.00% x 40/36 = 2.2% against the limit of 3%. The drops of the block and of the chip's grid add, so the 1.0% (7 mV) that
the released integration notes leave to the chip's grid no longer holds, and a chip that kept
it would reach about 3.2%. For this grade the chip's grid gets 3% less the grade's measured
worst drop, per rail, about 0.8% (5.6 mV at 0.7 V). The integration notes give the measured
figure. The power and IR-drop figures of this section are estimates, since each SRAM is taken
at a fixed 3 mW.

12 Output-stall flag
====================

The latency limit of 24 cycles (section 1) holds only while the decoder keeps ``llr_ready``
high, and the HARQ timeline is planned on it. A sticky flag lets firmware tell a slot in which
the decoder held ``llr_ready`` low. The flag is part of the RTL, and both grades are laid out
with it. Release 1.3 added it as a metal-only change of each grade's released layout, and those
changed layouts are no longer built.

12.1 Function
-------------

The read-only register STALL at byte address 0x038 holds one bit, OUTPUT_STALLED (bit 0).
Every ``clk_core`` cycle in which ``llr_valid`` is 1 and ``llr_ready`` is 0 sets the flag one
cycle later. A read of STALL returns the flag and clears it in the core cycle in which the
bridge applies the read, so that the read and the clear are one step and no stall can fall
between them. If a set and that clear fall in one cycle, the set wins, and the next read
returns 1. Writes to STALL are answered OKAY and change nothing.

The flag has its own word because firmware polls STATUS for READ_BANK and SWAP_BUSY, and such
polls must not clear it. The flag is read through the bridge like every register, so it adds no
clock-domain crossing. A core reset clears the flag, and an AHB reset alone leaves it. Only one
agent may read STALL, the one that judges the slots, since every read clears it.

12.2 Structure
--------------

The flag takes two registers of the ``clk_core`` domain. The stall register ``u_output.stall``
belongs to the output queue and samples ``llr_valid`` and not ``llr_ready``.
It takes ``llr_ready`` after the port's input buffer, because a port may meet only buffers and
inverters. It is clocked by the free-running ``clk_core`` rather than the output queue's gated
clock, so that it samples the condition in every cycle. The flag register
``u_registers.output_stalled`` stands with the read decode and the read multiplexer at the
southwest corner (table 4), and is reset synchronously from the core's synchronized reset like
every register of the map. The bridge's last valid word is 0x038, so that the address decode
in the ``clk_ahb`` half accepts STALL and answers every address above it with ERROR. Both
registers are scan flip-flops in the chains of ``clk_core`` (section 7.3).

The stall register has no reset. A core reset holds the synchronized reset for at least 16
core cycles (section 7.2). Its first edge clears ``llr_valid``, the second clears the stall
register, and the flag's own reset covers both edges, so a reset term on the stall register
would be logic that no test can observe.

No combinational path from ``llr_ready`` crosses the block. The ``taken`` path to the credit
counter at the west edge is the 1228.8 MHz grade's tightest port cone (section 11.2), and the
stall register adds one load to the buffered ``llr_ready`` net. The stall register's output
reaches the flag in a full cycle.

12.3 Budgets
------------

Table 13 gives the budgets of the flag's paths at SS. ``llr_ready`` keeps the 450 ps outside
the block of every ``llr_*`` port.

======================================================================  ===========  ===========
path                                                                    1105.92 MHz  1228.8 MHz
======================================================================  ===========  ===========
core path, period less 27 ps of uncertainty (ps)                        877.2        786.8
``llr_ready`` input to the stall register, period less 450 and 27 (ps)  427.2        336.8
stall register to flag register (ps)                                    877.2        786.8
flag register to the bridge's read word (ps)                            877.2        786.8
======================================================================  ===========  ===========

The flag's paths keep the rules of every path of the grade: setup at SS with at least 0 ps of
slack, and the hold practice of section 10.5 (section 11.5 for the 1228.8 MHz grade). At
1228.8 MHz the stall register is one more end of the ``llr_ready`` cones that the grade's
worst-path tables must list (section 11.2).
