.. ----------------------------------------------------------------------------
.. r002_first_placement.rst: first legal placement at the target clock
.. ----------------------------------------------------------------------------

========================================
R002 First placement at the target clock
========================================

1 Result
========

The flow from synthesis to legal placement ran in about 80 s at eight threads. The die is
266.328 x 177.120 um (core 260.496 x 173.340 um, ratio 1.504), with a starting utilization of
48.03% and 49.6% of the row area after placement. The scan chains hold 1,255 or 1,256 clk_core
flops each in chains 0 to 14 and 83 clk_ahb flops in chain 15. Gate cloning added 606 clock-gate
copies, so that no gate drives more than 32 registers. The stitched netlist was proved equal to
the RTL with scan_en held at 0.

Timing at SS with scan flops, clock gates, 5% derates and 27 ps uncertainty, with ideal clocks,
is given below.

=========  =========  ========
clock      WNS (ps)   TNS (ps)
=========  =========  ========
clk_core   +11.1      0
clk_ahb    +955.4     0
=========  =========  ========

The five worst clk_core paths lie in the hypothesis units: the reciprocal to product stage
(+11.1 ps and +13.1 ps in units 1 and 2, a carry chain of about 27 cells) and the distance to
square stage (+14.7 ps in units 1 and 3). The first placement was to come within about 5% of
the period of closing (a worst slack of about -45 ps), and it met the period outright, so the
RTL was left as it was and the flow went on to the clock tree and routing (R003).

2 Open
======

Hold at SS misses by up to 5.6 ps on a few input ports before the clock tree (minimum input
delay 0 and 8 ps of hold uncertainty). The gaps between the SRAM pairs (28.9 um) are keep-outs,
because the outline grew with the synthesized area while the pairs kept their channel width.
Clock tree, routing and the fast corner were not run.
