.. ----------------------------------------------------------------------------
.. r016_hold_at_its_cause.rst: one hold repair on the sign-off's terms
.. ----------------------------------------------------------------------------

==============================================
R016 One hold repair on the sign-off's terms
==============================================

1 Finding
=========

Release 1.0 (R014) met hold at FF with +6.5 ps on an input port (``eq_crs_index1[5]`` to
``u_input.crs_index1[5]``) and +7.1 ps between registers (into ``wd_in[9]`` of an SRAM), under
the 8 ps that the hold ECO stage keeps for flat timing at the top. On the same paths the stage's
own timing read +8.2 ps and +7.8 ps.

The released layout was timed end by end at FF, each time in another setting, and compared with
the sign-off's 33,902 hold ends of R014. Table 1 gives the result.

=============================================================  =========  =========  ================
setting                                                        port (ps)  SRAM (ps)  all ends (ps)
=============================================================  =========  =========  ================
hold ECO stage of release 1.0 (layout tool, SS and FF, seven-  8.2        7.8        -17.8 to +5.6
level rules, constraints read again after the parasitics)
layout tool, SS and FF, constraints before the parasitics      5.1        7.8        -17.8 to +5.6
layout tool, FF alone, parasitics first, seven-level rules     8.0        7.8        -18.0 to +5.6
layout tool, FF alone, parasitics first, the kit's rules       7.2        7.0        -18.2 to +0.9
layout tool, SS and FF, parasitics first, the kit's rules      7.5        7.0        -18.2 to +1.2
sign-off's timer, FF alone, parasitics first, the kit's rules  6.5        7.1        -0.0 to +0.0
sign-off (R014)                                                6.5        7.1        -
=============================================================  =========  =========  ================

The last column gives the range of the setting's slack less the sign-off's over all ends. The
sign-off's own timer, fed as the sign-off feeds it, repeats the sign-off on every end, so the
SRAM's doubled derate, the ports' driving cell and the constraints themselves are not the cause.
Four causes remain.

1. Extraction. ``flow/make_stack`` cuts the kit's extraction rules down to the seven levels of
   the stack, and the flow extracted with that copy. The sign-off extracts with the kit's rules
   of all ten levels. The copy gave other coupling capacitance (947,738 couplings against
   956,224) and moved hold by -0.7 to +5.7 ps, by more than 1 ps on 3,239 ends.
2. Reference pins. Each port budget counts from the register whose clock arrival lies nearest
   the mean (``at_mean_arrival``), and the constraints choose that register when they are read.
   The stage read them before the parasitics and again after, with SS and FF loaded together.
   The sign-off chooses with the parasitics in place and one corner loaded. Other registers were
   chosen, whose early arrivals at FF differ by up to 3 ps in the functional mode and, on the
   new layout, 9.4 ps in the shift mode (``eq_crs_last`` to ``u_input.eq_ready``).
3. Timer. The layout tool's timer reads hold up to 1.2 ps better than the sign-off's on the
   same parasitics, and most ends worse. It also reads complex gates (OA331, OA332) about 4 ps
   slower a stage, which puts the worst setup path at SS 4.5 ps below the sign-off's.
4. Repair wires. The repair times the wires of the routed layout, and its own new wires change
   them. In a first trial of the new stage the SRAM write-data ends came out at +6.8 ps after
   the reroute, against +9.5 ps at the end of the repair.

2 Fix
=====

- ``flow/extract.tcl`` reads the kit's rules (``rcx_patterns_full.rules``, linked by
  ``flow/make_stack``). The seven-level copy stays for the layout tool's own estimates.
- Parasitics are read before the constraints in every routed session of the layout tool
  (``open_routed``) and in the closing report.
- Before each repair round, ``flow/reference_sdc.tcl`` lets the sign-off's timer choose the
  reference pins at FF alone on the round's input layout, as the sign-off does, and writes each
  mode file with those pins. The repair reads these files.
- The ECO stage is the design's only hold repair. The clock-tree and routing stages repair no
  hold. A first round repairs the routed layout, the extraction stage extracts its wires, and a
  second round repairs on those wires. Each round pads the functional mode with the scan pins
  free and held, and the shift mode.
- The margin is 9.5 ps: the 8 ps kept for the top and 1.5 ps for the layout tool's timer.
- Hold repair keeps 30 ps of setup at SS, so that it puts no delay cell on a path that setup
  needs and pads the short branch of such an end instead.
- The closing report (``make closing``) times each mode and corner in a session of its own, in
  the sign-off's timer and order. The layout tool's timer stands in only for the repair.

3 Result
========

The layout of commit 49e9e3f, with the figures of the closing report of commit b162314, which
equal the sign-off's of R017 on every path group. The two ECO rounds added 1,188 and 18 cells.
Table 2 gives the worst hold in ps.

============================  ==========  ==========  ==========  ============
mode, corner                  R014        R016        R016        R016
                              all groups  clk_core    clk_ahb     asynchronous
============================  ==========  ==========  ==========  ============
func, FF                      +6.5        +9.1        +10.0       +74.8
shift, FF                     +6.5        +9.1        +10.0       none
func, SS                      +13.7       +19.1       +29.6       +161.3
shift, SS                     +13.7       +19.1       +29.6       none
============================  ==========  ==========  ==========  ============

The closing report of commit 49e9e3f read +12.2 ps in the shift mode at FF: in that mode the
clock gates' test enable is held at 1, under which the timer drops the rising edge of the gates'
conditional arcs to GCLK, so the registers behind the gates went untimed. The report now reads
copies of the flip-flop and clock-gate views without that condition, as the sign-off times
them. The repair's own shift pass and its shift-mode reference pins still see only the
registers that no gate drives. The functional pass with the scan pins free pads the others,
and the sign-off reads the same worst hold in both modes.

Setup at SS rose from +22.7 ps to +31.0 ps. The old worst path (``u_estimator.delay_active[3]``
to ``u_estimator.g_collect[1].u_write.data_out[9]``) ended through a 37 ps HB2xp67 that the
clock-tree stage's repair had put at its data pin. It now has +51.3 ps. None of the 20 worst
setup paths at SS passes through a hold cell (closing report). Routing ended with no violation
in both rounds.

3.1 Hold cells
--------------

Table 3 counts the hold cells by the pin that each string of them ends on. Trials A to E
repaired the same routed layout with the first round alone, each with one setting changed.

==========================================  =====  ========  ====  ====  =====
layout                                      all    scan-in   data  SRAM  other
==========================================  =====  ========  ====  ====  =====
R014: tree, routing and ECO stages, 8 ps    881    172       512   171   26
A: one repair, 8 ps, SS and FF pins         854    174       546   121   13
B: as A, FF pins                            851    174       542   121   14
C: as B, 9.5 ps                             1,114  241       706   147   20
D: as C, shift mode too                     1,193  250       771   147   25
E: as D, 30 ps of setup kept (the flow)     1,193  250       771   147   25
R016: E and the second round                1,211  250       776   160   25
==========================================  =====  ========  ====  ====  =====

One repair after the chains are in the tree's order needs 851 cells where three needed 881.
The growth to 1,211, 21% over the plan's 1,000, comes from the margin of 9.5 ps (263 cells),
the shift mode (79) and the second round (18). Keeping 30 ps of setup moved no cell in this
layout. Five of the cells come from the setup repair of the clock-tree and routing stages,
which mends the hold ends that its own moves break.

4 Checks seen to fail
=====================

Each check that this change adds was run once on a bad input:

==============================================  =================================================
bad input                                       result
==============================================  =================================================
closing report with a path group left out       stops: ``33902 of 34121 setup ends lie in the
                                                groups ...`` (during development)
flip-flop view without the gate condition       ``make`` stops: ``no clock-gate condition to
                                                leave out``
sign-off table without one hold end             ``closing_table.py`` stops: ``the sign-off has
                                                no hold slack at ...wd_in[8]``
sign-off table with an unreadable slack         ``hold_table.py`` stops: ``cannot read ...``
==============================================  =================================================

5 Not checked
=============

The reference pins that the sign-off chooses on the final layout may differ from those chosen
on the second round's input. They did for ``clk_core`` in the functional mode between the
routed layout and the first round, and the 1.5 ps of margin covers this only as far as the
early arrivals of the candidates agree. The trials were not carried to routing.
