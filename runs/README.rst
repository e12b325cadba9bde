.. ----------------------------------------------------------------------------
.. README.rst: table of implementation runs
.. ----------------------------------------------------------------------------

=======================
Goldenseal-DMAP run log
=======================

1 Runs
======

Each row is one run of the flow on the full design with eight fakeram_256x64 macros, at four
hypothesis units up to R009 and at two from R010. Timing is clk_core at SS 0.63 V 100 C with 5% derates and 27 ps setup
uncertainty, at 904.2 ps for the released grade and at 813.8 ps for the 1228.8 MHz grade (R019 on). Before the clock tree it is taken with ideal clocks. A dash marks a figure that the
stage does not produce. The records in this folder give the cause and the fix behind each run
that decided something.

====  =======  ===============  ==========  ========  =========  ========  ===  ===========  ===================================
run   commit   stage reached    WNS (ps)    TNS (ps)  hold (ps)  overflow  DRC  area (um2)   record
====  =======  ===============  ==========  ========  =========  ========  ===  ===========  ===================================
R001  0c904fb  synthesis        -194 (1)    -         -          -         -    21,780 (2)   r001_first_synthesis.rst
R002  54b9ac8  legal placement  +11.1       0         -5.6 (3)   -         -    21,686 (4)   r002_first_placement.rst
R003  c7bdb13  routed GDS       +14.5 (5)   0         +4.8 (5)   0         0    23,860 (6)   r003_first_route.rst
R004  0d6a70a  whole sign-off   +16.5       0         -2.4       0         0    23,860 (6)   r004_first_signoff.rst
R005  3d8390c  slack and IR     +20.7       0         +11.5      0         0    24,095 (7)   r005_hold_eco_and_grid.rst
R006  4be27d1  whole sign-off   +20.7       0         +11.5      0         0    24,095 (7)   r006_clean_signoff.rst
R007  473d48d  whole sign-off   +20.3       0         +7.7       0         0    23,784 (7)   r007_hold_in_eco.rst
R008  9a5c244  whole sign-off   +20.3       0         +7.7       0         0    23,784 (7)   r008_fresh_machine.rst
R009  c028faa  whole sign-off   +19.2       0         +7.2       0         0    23,093 (7)   r009_hold_on_signoff_parasitics.rst
R010  1d63ca9  whole sign-off   +30.3       0         +6.5       0         0    18,549 (9)   r010_two_units.rst
R011  87f31c4  sign-off checks  +22.7       0         +6.5       0         0    18,528 (8)   r011_scan_order_and_spares.rst
R012  65dfbec  whole sign-off   +22.7       0         +6.5       0         0    18,528 (8)   r012_two_unit_signoff.rst
R013  48a71e9  metal ECO trial  +14.2 (10)  0         +5.1 (10)  -         0    18,528 (8)   r013_metal_eco_trial.rst
R014  4aeeb90  release run      +22.7       0         +6.5       0         0    18,528 (8)   r014_release_1_0.rst
R015  07c19ea  metal ECO GDS    +14.2 (10)  0         +5.1 (10)  -         0    18,528 (8)   r015_metal_eco_layout_checks.rst
R016  49e9e3f  one hold repair  +31.0 (11)  0         +9.1 (11)  0         0    18,690 (12)  r016_hold_at_its_cause.rst
R017  49e9e3f  release run      +31.0       0         +9.1       0         0    18,690 (12)  r017_release_1_1.rst
R018  768775e  metal ECO trial  +30.7 (10)  0         +9.1 (10)  -         0    18,690 (12)  r018_metal_eco_trials_1_1.rst
R019  c991116  routed GDS       +24.0 (13)  0         +9.6 (13)  0         0    18,336 (14)  r019_grade_1228_layout.rst
R020  c991116  whole sign-off   +24.0       0         +9.6       0         0    18,336 (14)  r020_grade_1228_signoff.rst
R021  83e906f  release run      +24.0 (15)  0         +9.6 (15)  0         0    18,336 (15)  r021_release_1_2.rst
R022  4bf5119  ECO netlist      -           -         -          -         -    -            r022_stall_eco_netlist.rst
R023  31fc9b0  metal-only ECO   +31.0 (16)  0         +9.1 (16)  0         0    18,690 (16)  r023_stall_metal_layouts.rst
R024  ca41c7b  whole sign-off   +31.0 (17)  0         +9.1 (17)  0         0    18,690 (17)  r024_stall_signoff.rst
R025  fbaf043  equiv check      -           -         -          -         -    -            r025_stall_equiv_released_forms.rst
R026  fbaf043  release run      +31.0 (19)  0         +9.1 (19)  0         0    18,690 (19)  r026_release_1_3.rst
R027  b57cb82  whole sign-off   +26.1 (20)  0         +9.6 (20)  0         0    18,341 (20)  r027_repairs_and_layouts.rst
====  =======  ===============  ==========  ========  =========  ========  ===  ===========  ===================================

Notes to the table:

1. The synthesis tool's own estimate with ideal clocks and wires by fan-out, before any repair.
2. Cell and macro area after synthesis, 117,635 cells.
3. Hold at SS before the clock tree, on input ports only.
4. Standard-cell area counted at scan-flop size plus macro area, 48.03% of the core.
5. The flow's own extraction, setup at SS and hold at FF. The sign-off figures of this layout are
   in the record.
6. Placed standard-cell area (18,242 um2, 124,731 cells) plus macro area.
7. Placed standard-cell area as sign-off counts it (R006 18,477 um2, R007 18,166 um2, R009
   17,475 um2) plus macro area. R006 to R009 ran ``make signoff`` in one call from a clean
   checkout.
8. Two hypothesis units with 98 spare-cell clusters. Placed standard-cell area as sign-off counts
   it (12,910 um2) plus macro area. R012 and R014 ran ``make signoff`` in one call from a clean
   checkout.
9. The first layout at two hypothesis units, without spare cells. Placed standard-cell area as
   sign-off counts it (12,931 um2) plus macro area. The bench still expected four units, so the
   function, power and IR-drop checks did not pass (record).
10. The closing report of the ECO stages on the sign-off's extraction, hold with the scan pins
    free. The trials' planted changes left both figures as on the release, and no whole
    sign-off was run on them (records).
11. The closing report in the sign-off's timer, equal to the sign-off of R017 on every path
    group.
12. 1,211 hold cells and 98 spare-cell clusters. Placed standard-cell area as sign-off counts
    it (13,072 um2) plus macro area. R017 ran ``make signoff RECORD=1`` in one call from a clean
    checkout.
13. The 1228.8 MHz grade, with ``clk_core`` at 813.8 ps: the closing report in the sign-off's
    timer, equal to the sign-off of R020 on every path group.
14. The 1228.8 MHz grade: 16,191 SLVT cells and 1,151 hold cells. Placed standard-cell area as
    sign-off counts it (12,718 um2) plus macro area. R020 ran ``make signoff GRADE=1228`` in the
    working checkout; only the record, not yet written for the grade, failed.
15. Release 1.2 from a clean checkout: the 1228.8 MHz grade's figures; the released grade's
    run in the same checkout repeated R017's figures, and its final DEF and GDS equal those of
    release 1.1.
16. The output-stall ECO on the released grade, the closing report of the routed layout; on
    the 1228.8 MHz grade +24.0 ps setup and +9.6 ps hold. No cell was added or moved, so the
    area is the release's.
17. Both ECO levels, ``dmap_stall`` and ``dmap_1228_stall`` (+24.0 ps, +9.6 ps), in the working
    checkout: every check passed but equiv, whose undecided multiplier registers stand in
    ``signoff/pending`` until R025.
18. R025: the sign-off's equivalence check alone on the ECO layouts of R023 and R024, against the
    patch synthesized in the released operator forms: passed on both levels. A derivation of
    the ECO netlist from that synthesis stopped in the metal-only stage (record).
19. Release 1.3 from a clean checkout: the ECO level ``dmap_stall``'s figures, equal to
    R024's; ``dmap_1228_stall`` +24.0 ps and +9.6 ps, and both released grades repeated R017's
    and R020's figures on their released final DEF and GDS. All four levels passed the sign-off
    and its release bars.
20. Both grades laid out anew with the repairs of the reset exit, the bridge's reset crossing
    and the estimator's kept entries, and the output-stall flag in the RTL: the 1105.92 MHz
    grade's sign-off figures (the 1228.8 MHz grade +19.9 ps and +9.6 ps). Placed standard-cell
    area as sign-off counts it (12,723 um2) plus macro area. R027 ran ``make signoff RECORD=1``
    for each grade in the working checkout.
