.. ----------------------------------------------------------------------------
.. r005_hold_eco_and_grid.rst: hold ECO stage and wider straps
.. ----------------------------------------------------------------------------

====================================
R005 Hold ECO stage and wider straps
====================================

1 Cause
=======

The whole sign-off run R004 failed on hold at FF by 2.4 ps on two scan-in endpoints, in both
modes, and on static IR drop at 3.16% (VDD) and 3.17% (VSS) against 3%.

Hold. The flow's routed timing read the failing path, ``u_estimate_memory.valid_stage4[1]`` to
the SI pin of ``g_valid_group[6].bits[244]``, at +6.8 ps. Two differences were found by
reading the flow's and sign-off's reports of the same database:

- The technology LEF gives the cut layers no resistance, so the flow's extraction counted
  every via as a short. Sign-off's extraction gives them the platform's values.
- With the vias counted, the flow's timer still reads the clock arrivals at FF earlier than
  sign-off's: over all 18,913 register clock pins of the R004 layout, sign-off's arrival was
  later by 5.0 ps on average (standard deviation 1.1 ps, at most 7.0 ps), and on the failing
  path the two readings were 9.2 ps apart. The parasitics of the trunk nets agree within 2%
  between the two extractions, so the difference lies in the delay calculation.

Further, some paths through full adders read up to 16 ps faster with the scan pins held as in
the functional mode than with them free, and the flow repaired hold only with them free.

IR drop. Only the vertical layers, M7 and M5, carry the current from the strap ends at the north
and south edges to the middle of the block; the drop was worst at mid-height.

2 Changes
=========

- Routing ends at ``routed.odb``. A new stage, ``flow/eco.tcl``, extracts the routed wires with
  the cut resistances, repairs hold at FF with a margin of 12 ps, first with the scan pins free
  and then with them held, legalizes only the new cells, routes the changed nets again and
  writes ``final.odb`` and ``final.def`` with the routed timing report. The margin covers the
  measured difference of up to 9.2 ps.
- The hand-off views take the same extraction.
- M7 straps 0.544 um wide at a pitch of 3.840 um (were 0.416 um at 3.456 um), and M5 straps
  0.216 um wide (were 0.120 um), the next widths of the kit's width table. The vertical
  conductance rises by about 26%.
- ``signoff/dmap.toml`` takes the new strap ends as supply sources, and ``make signoff`` checks
  them against the layout's DEF.

3 Result
========

The layout was built from commit 3d8390c (the RTL of 17d9109). The ECO stage's report
(``build/layout/timing_final.txt``) gave:

::

    eco: 3959 cells added, 7911 nets routed again
    eco: hold at FF, scan pins free and held: 6.1 and 4.6 ps before, 13.7 and 13.7 ps after
    eco: setup at SS: 16.9 ps before, 13.9 ps after

The layout holds 127,928 standard cells besides 3,412 tap cells and the fill, 16,783 of them
hold buffers. The grid takes 29.3% of the M6 and 32.6% of the M7 tracks by the power stage's
count.

A sign-off run of the slack and ir checks alone, at four cores (``signoff run --only slack,ir``,
16 minutes), read:

::

    hold  FF  +11.5 ps  u_input.credit_count[2] to u_registers.prior[0] (func and shift)
    setup SS  +20.7 ps  u_estimator.g_delay[2].g_neighbor[1].u_neighbor.data_out[109]
                        to u_estimator.g_collect[1].u_write.data_out[8]
    ir    drop/VDD 2.67% (18.7 mV), drop/VSS 2.64%

Its only failures were the pending rows of hold and IR drop, which no longer had a miss under
them, so they were removed. The whole run from a clean checkout is R006.
