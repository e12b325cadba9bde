.. ----------------------------------------------------------------------------
.. r014_release_1_0.rst: release run of version 1.0
.. ----------------------------------------------------------------------------

==========================================
R014 Release run of version 1.0
==========================================

1 Run
=====

Release 1.0 is commit 4aeeb90. Beside R012's design it holds the committed hand-off views and
their checks, the hand-off SDC of each mode, the GDS and SPEF written without time stamps, the
closing timing report on the sign-off's extraction and the metal-only ECO stage (R013). The RTL
is the same as in R012 (frozen at 0cc2e53). The layout stages changed since R012 only in a
shared procedure of the scan stitching, the GDS and SPEF written without time stamps and the
closing report, and they give the final DEF of R012 byte for byte.

A clean checkout of 4aeeb90, placed beside the locked limits so that the lock check compares
them, ran ``make signoff RECORD=1`` in one call. It rebuilt the platform, synthesis, layout, GDS
and views, ran the whole sign-off and the own checks, and ended with status 0 after 40 minutes
(2,410 s). ``signoff run signoff/dmap.toml --release`` then ran every check again on the same
build, with the release bars, and ended with status 0 after 37 minutes.

The final DEF, the GDS, the SPEF and the hand-off netlist are the same byte for byte as in the
working tree's rebuilds before the run, and every committed view equals the rebuilt one. The
final DEF is the same as R012's, so the layout figures repeat R012's, and the recorded figures
in ``runs/signoff.csv`` came out unchanged.

2 Verdicts
==========

The whole run, with the own checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  slack        45 of 45 items passed, 792 s
    PASS  gatesim      22 of 22 items passed, 1610 s
    PASS  drc          3 of 3 items passed, 1948 s
    PASS  mutants      2 of 2 items passed, 2136 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmap: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS vt_mix: 0 of 80406 standard cells are SLVT (0.00%, limit 25%)
    PASS skew_clk_core              64.4 ps over 16023 pins ... (limit 80.0 ps)
    PASS liberty_ports FF: 9 port checks within 5 ps of the sign-off
    PASS read_handoff_sdc dmap_func.sdc: read without the arrival procs and timed
    own-checks: all passed

The release run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  slack        45 of 45 items passed, 585 s
    PASS  gatesim      22 of 22 items passed, 1534 s
    PASS  drc          3 of 3 items passed, 1994 s
    PASS  mutants      2 of 2 items passed, 2189 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dmap: 30 passed; not applicable: frozen, antenna, levels, faults

The frozen check has nothing to judge in the block's own configuration, the kit gives no
antenna rules, the block holds no hardened block, and no fault of its own is listed.

3 Figures
=========

Table 1 gives the main figures of the release run.

=====================================  ============================================
figure                                 R014 (release 1.0)
=====================================  ============================================
setup slack at SS                      +22.7 ps (func and shift)
hold slack at FF                       +6.5 ps (input port), +7.1 ps between registers
synthesized cells (sign-off count)     71,619
placed standard cells                  80,406, of which 881 hold cells and 1,176 spares
cell area (sign-off count)             12,910 um2
die area                               38,289 um2
wire length                            453,786 um
static IR drop, worst rail             1.99% (estimate)
power, mixed workload at TT            77.1 mW (estimate)
clock skew / insertion at SS (own)     64.4 / 307.4 ps
throughput, worst load                 1106.0 Meps
throughput, both neighbours colliding  548.7 Meps
largest latency                        20 cycles
mutants caught                         29 of 30, 16 of 20 (control)
timing models against sign-off         within 4.3 ps, 27 port checks at SS, TT, FF
=====================================  ============================================

4 Hand-off files
================

Table 2 gives the checksums of the built hand-off files that are not committed. The GDS, the
SPEF and the netlist carry no date, so a rebuild at this commit gives the same sums.

===================================  ===========  ================================================================
file                                 bytes        sha256
===================================  ===========  ================================================================
``build/layout/final.gds``           128,543,640  f9338ac55e118429d22568bf40b145cee675147ec8b7f4e65cf5a0c42ff82377
``build/views/dmap.v``               10,660,438   8d8ebfd7c3e6b79df5538c441ce5172058fa8d94e9b5c73d87f4365f0d97ca2e
``build/views/dmap_slow.spef``       133,427,710  f7077b52bc8c393c6fd65d91fdc3aa91ff48f8887da78dbe63e046f47e6f4a99
``build/views/dmap_typical.spef``    133,427,713  635da8ad85604c80f6e481cc47ec682d57fab9d8070714852a24eeca90aa8631
``build/views/dmap_fast.spef``       133,427,710  81773624460a8098258f4675941ba7b12bd3f60fe6ff5d5721bfab7a9edb9ac8
``build/layout/final.def``           -            353f6ac0af788252a33b2a23943c35976a9f2ecd125ec6558ef88c6b90ea93f0
===================================  ===========  ================================================================

The three SPEF files hold the same parasitics and differ only in the name in their banner.

5 Not checked
=============

The metal-only ECO stage was not run again on the release build; its trial (R013) ran on the
same final database, byte for byte. No pattern set was generated for the scan chains, and the
antennas are not judged because the kit gives no rules.
