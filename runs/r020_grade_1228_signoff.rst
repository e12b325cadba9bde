.. ----------------------------------------------------------------------------
.. r020_grade_1228_signoff.rst: whole sign-off of the 1228.8 MHz grade
.. ----------------------------------------------------------------------------

===============================================
R020 Whole sign-off of the 1228.8 MHz grade
===============================================

1 Run
=====

``make signoff GRADE=1228`` ran on the layout of R019 (layout of commit c991116, hand-off views
as committed in 714067d), in the working checkout, with the sign-off at four jobs and the own
checks after it. It took 41 minutes.

2 Verdicts
==========

The sign-off gave SIGNOFF FAIL with 29 checks passed and one failed: ``record``, since
``runs/signoff.csv`` held no row for ``dmap_1228`` yet. That row is written by a run with
``RECORD=1``, as the release run does (R021). Every other check passed, among them slack,
corners, clocks, electrical, power, IR drop, DRC (77 of 384 windows sampled), LVS, equivalence,
gate-level simulation, coverage, mutants, bench and goals; frozen, antenna, levels and faults
had nothing to judge. The own checks all passed::

    PASS vt_mix: 16191 of 77799 standard cells are SLVT (20.81%, limit 25%)
    PASS grid_share_M6: 29.7% of the track length blocked (limit 35%)
    PASS grid_share_M7: 34.2% of the track length blocked (limit 35%)
    PASS skew_clk_core              59.5 ps over 16023 pins (limit 80.0 ps)   [SS, func]
    PASS insertion_clk_core         314.9 ps from the pin (limit 350 ps)      [SS, func]
    PASS layers: every signal and clock wire on M2 to M7, M1 only within pins, nothing above M7
    own-checks: all passed

The scan-shift check shifted every chain of the final netlist with no wrong bit, and the
four-state check found the control outputs known after reset.

3 Figures
=========

Table 1 gives the grade's figures beside those of release 1.1. Power and IR drop are estimates,
since each SRAM is taken at a fixed 3 mW.

=====================================  ==============================  ==============================
figure                                 1228.8 MHz grade (R020)         release 1.1 (R017)
=====================================  ==============================  ==============================
``clk_core`` period                    813.8 ps                        904.2 ps
setup slack at SS                      +24.0 ps                        +31.0 ps
hold slack at FF, both modes           +9.6 ps                         +9.1 ps
hold slack at SS, both modes           +18.8 ps                        +19.1 ps
``llr_ready`` setup slack at SS        +37.1 ps (credit counter)       +70.4 ps (output queue)
throughput, collide throughput         1228.8, 609.6 Meps              1106.0, 548.7 Meps
latency                                20 cycles                       20 cycles
placed standard cells                  77,799                          81,825
cell area (sign-off's count)           12,718 um2                      13,072 um2
SLVT cells                             16,191 (20.8%)                  0
hold cells                             1,151                           1,211
clock insertion / skew at SS (own)     314.9 / 59.5 ps                 305.1 / 63.4 ps
clock-pin slew (sign-off)              50.5 ps                         56.0 ps
power at TT, mixed workload            82.4 mW                         77.6 mW
leakage at TT                          1.26 mW                         1.14 mW
static drop VDD / VSS                  2.11% / 2.08%                   2.00% / 2.00%
router markers, DRC violations         0, 0                            0, 0
=====================================  ==============================  ==============================

The plan's estimate of 83.6 mW scaled all of the logic's power by 40/36. The measured rise is
4.8 mW, and the clock tree's share in the sign-off's breakdown stayed at 7.5 mW; the breakdown
was not studied further. The worst drop of 2.11% stays under the 2.2% that the plan expected.

3.1 Closing report against the sign-off
---------------------------------------

Table 2 sets the worst slack of each path group in the closing report (``make closing
GRADE=1228``) beside the sign-off's slack at the same end (``scripts/closing_table.py``).

=====  ======  =====  ============  ============  =============  ==========
mode   corner  check  path group    closing (ps)  sign-off (ps)  difference
=====  ======  =====  ============  ============  =============  ==========
func   SS      hold   asynchronous  106.7         106.7          +0.0
func   SS      hold   clk_ahb       32.5          32.5           +0.0
func   SS      hold   clk_core      18.8          18.8           +0.0
func   SS      setup  asynchronous  633.2         633.2          -0.0
func   SS      setup  clk_ahb       954.3         954.3          -0.0
func   SS      setup  clk_core      24.0          24.0           +0.0
func   SS      setup  path delay    296.1         296.1          +0.0
func   FF      hold   asynchronous  52.7          52.7           -0.0
func   FF      hold   clk_ahb       10.7          10.7           +0.0
func   FF      hold   clk_core      9.6           9.6            +0.0
func   FF      setup  asynchronous  703.1         703.1          +0.0
func   FF      setup  clk_ahb       1084.6        1084.6         +0.0
func   FF      setup  clk_core      151.1         151.1          +0.0
func   FF      setup  path delay    540.9         540.9          -0.0
shift  SS      hold   clk_ahb       32.5          32.5           +0.0
shift  SS      hold   clk_core      18.8          18.8           +0.0
shift  SS      setup  clk_ahb       6704.3        6704.3         +0.0
shift  SS      setup  clk_core      6612.2        6612.2         -0.0
shift  SS      setup  path delay    9151.2        9151.2         -0.0
shift  FF      hold   clk_ahb       10.7          10.7           +0.0
shift  FF      hold   clk_core      9.6           9.6            +0.0
shift  FF      setup  clk_ahb       6834.6        6834.6         +0.0
shift  FF      setup  clk_core      6774.9        6774.9         +0.0
shift  FF      setup  path delay    9497.7        9497.7         +0.0
=====  ======  =====  ============  ============  =============  ==========

The largest difference is 0.0 ps.

3.2 Worst setup paths
---------------------

Table 3 gives the ten worst setup ends of release 1.1 at SS, their slack at 904.2 ps, what
813.8 ps would leave on the same layout, and the grade's slack at the same end. The grade's own
ten worst ends are in ``runs/worst_paths_1228.rst``, led by stage 12 to 13 of hypothesis unit 0
(``stage3_distance_re`` to ``stage4_square_re``, +24.0 ps) and stage 14 to 15 (+26.9 ps).

=========================================================  ===========  ===========  ===========
end                                                        R017 (ps)    at 813.8     grade (ps)
=========================================================  ===========  ===========  ===========
``g_hypothesis[1].u_hypothesis.stage6_product[5][32]``     +31.0        -59.4        +45.8
``g_hypothesis[1].u_hypothesis.stage6_product[5][35]``     +32.1        -58.3        +49.6
``g_hypothesis[0].u_hypothesis.stage6_product[8][21]``     +36.7        -53.7        +34.5
``g_hypothesis[1].u_hypothesis.stage6_product[5][31]``     +38.6        -51.8        +51.0
``g_hypothesis[0].u_hypothesis.stage6_product[8][20]``     +38.9        -51.5        +41.2
``g_hypothesis[0].u_hypothesis.stage6_product[8][22]``     +39.1        -51.3        +34.7
``g_hypothesis[1].u_hypothesis.stage6_product[4][34]``     +39.3        -51.1        +42.7
``g_hypothesis[1].u_hypothesis.stage6_product[2][33]``     +39.6        -50.8        +49.2
``g_hypothesis[1].u_hypothesis.stage6_product[7][34]``     +40.3        -50.1        +41.7
``u_estimator.g_neighbor[0].u_variance.data_out[41]``      +40.8        -49.6        +44.4
=========================================================  ===========  ===========  ===========

3.3 SLVT by unit
----------------

Table 4 gives the SLVT cells of each unit on the final layout (``make vt-mix GRADE=1228``).
The repair put them where the long paths are: the hypothesis units' multiplier trees and the
minimum tree take three quarters of them.

============================  ======  ======  =====
unit                          cells   SLVT    share
============================  ======  ======  =====
hypothesis unit 0             14,449  4,616   31.9%
hypothesis unit 1             14,633  5,052   34.5%
minimum tree                  5,998   2,335   38.9%
estimator                     18,881  2,967   15.7%
derotation (2)                3,559   478     13.4%
residual                      2,654   232     8.7%
CRS pattern                   1,595   182     11.4%
estimate memory               9,995   134     1.3%
output queue                  3,085   104     3.4%
input stage                   642     78      12.1%
other                         2,308   13      0.6%
total                         77,799  16,191  20.8%
============================  ======  ======  =====

3.4 Hold
--------

The hold repair keeps 30 ps of setup at SS and repairs to 9.5 ps with LVT cells. It put 1,151
cells: 212 on scan-in pins, 685 on data pins, 174 on SRAM inputs and 80 on logic ahead of an
end, where a path with less than 30 ps of setup was padded on its short branch. Release 1.1 had
250, 776, 160 and 25 (1,211). Tables 5 to 8 give the 20 worst hold ends at FF and SS in both
modes (``scripts/hold_table.py``). Only the functional mode at FF has a per-end listing of the
ECO stage; the others set the closing report against the sign-off.

Table 5: the 1228.8 MHz grade (R020), mode func at FF.

==============================================================================  ==============================================================================  ==========  ============  =============  ================
Start                                                                           End                                                                             Stage (ps)  Closing (ps)  Sign-off (ps)  Stage - sign-off
==============================================================================  ==============================================================================  ==========  ============  =============  ================
u_estimator.g_delay[5].g_neighbor[0].u_neighbor.data_out[31]$_DFF_P_/QN         u_estimator.g_delay[4].g_neighbor[0].u_neighbor.data_out[36]$_DFF_P_/SI         9.6         9.6           9.6            +0.0
u_estimator.g_collect[1].g_buffer[5].u_word.data_out[5]$_DFF_P_/QN              u_estimator.g_collect[1].g_buffer[3].u_word.data_out[4]$_DFF_P_/SI              9.6         9.6           9.6            +0.0
u_estimator.g_delay[7].g_neighbor[0].u_neighbor.data_out[5]$_DFF_P_/QN          u_estimator.g_delay[8].g_neighbor[0].u_neighbor.data_out[5]$_DFF_P_/D           9.6         9.6           9.6            +0.0
g_neighbor[1].u_derotate.u_multiplier.g_lane[0].stage2_sum[7]$_DFF_P_/QN        g_neighbor[1].u_derotate.u_multiplier.g_lane[1].stage1_rows[21]$_DFF_P_/SI      9.6         9.6           9.6            +0.0
u_estimator.g_delay[1].u_element.data_out[21]$_DFF_P_/QN                        u_estimator.g_delay[2].u_element.data_out[21]$_DFF_P_/D                         9.6         9.6           9.6            +0.0
u_estimator.g_neighbor[0].g_carry[1].u_carry.data_out[17]$_DFF_P_/QN            u_estimator.g_neighbor[0].g_carry[2].u_carry.data_out[17]$_DFF_P_/D             9.6         9.6           9.6            +0.0
u_estimator.g_delay[9].g_neighbor[0].u_neighbor.data_out[52]$_DFF_P_/QN         u_estimator.g_neighbor[0].u_residual.data_out[25]$_DFF_P_/D                     9.6         9.6           9.6            +0.0
u_estimator.g_delay[6].u_element.data_out[3]$_DFF_P_/QN                         u_estimator.g_delay[7].u_element.data_out[3]$_DFF_P_/D                          9.6         9.6           9.6            +0.0
u_estimator.g_neighbor[0].g_carry[1].u_carry.data_out[14]$_DFF_P_/QN            u_estimator.g_neighbor[0].g_carry[2].u_carry.data_out[14]$_DFF_P_/D             9.6         9.6           9.6            +0.0
u_estimator.g_delay[9].g_neighbor[0].u_neighbor.data_out[62]$_DFF_P_/QN         u_estimator.g_neighbor[0].u_residual.data_out[35]$_DFF_P_/D                     9.6         9.6           9.6            +0.0
u_estimator.g_neighbor[1].g_stream_obs[3].u_stream_obs.data_out[8]$_DFF_P_/QN   u_estimator.g_front[1].g_stream[4].u_front_index.data_out[2]$_DFF_P_/SI         9.6         9.6           9.6            -0.0
u_estimator.g_delay[4].g_neighbor[0].u_neighbor.data_out[91]$_DFF_P_/QN         u_estimator.g_delay[5].g_neighbor[0].u_neighbor.data_out[91]$_DFF_P_/D          9.7         9.6           9.6            +0.0
u_estimator.g_neighbor[0].g_carry[1].u_carry.data_out[25]$_DFF_P_/QN            u_estimator.g_neighbor[0].g_carry[2].u_carry.data_out[25]$_DFF_P_/D             9.7         9.7           9.7            +0.0
u_residual.gain[12]$_DFF_P_/QN                                                  u_estimator.g_delay[1].u_element.data_out[16]$_DFF_P_/D                         9.7         9.7           9.7            +0.0
u_estimator.g_collect[1].g_buffer[6].g_entry[2].u_entry.data_out[8]$_DFF_P_/QN  u_estimator.g_collect[1].g_buffer[7].g_entry[2].u_entry.data_out[8]$_DFF_P_/SI  9.7         9.7           9.7            -0.0
u_residual.stage6[82]$_DFF_P_/QN                                                u_residual.stage7[82]$_DFF_P_/D                                                 9.7         9.7           9.7            +0.0
front4[77]$_DFF_P_/QN                                                           u_residual.stage5[66]$_DFF_P_/D                                                 9.7         9.7           9.7            -0.0
front4[82]$_DFF_P_/QN                                                           u_residual.stage5[71]$_DFF_P_/D                                                 9.7         9.7           9.7            -0.0
u_estimator.g_delay[5].g_neighbor[1].u_neighbor.data_out[49]$_DFF_P_/QN         u_estimator.g_delay[5].g_neighbor[1].u_neighbor.data_out[46]$_DFF_P_/SI         9.7         9.7           9.7            +0.0
u_estimator.g_neighbor[1].g_stream_obs[1].u_stream_obs.data_out[31]$_DFF_P_/QN  u_estimator.g_neighbor[1].g_stream_obs[5].u_stream_obs.data_out[31]$_DFF_P_/SI  9.7         9.7           9.7            +0.0
==============================================================================  ==============================================================================  ==========  ============  =============  ================

Over all 33915 ends the stage read between -18.0 and +0.3 ps of the sign-off's hold.

Table 6: the 1228.8 MHz grade (R020), mode func at SS.

=======================================================================  ======================================================================  ============  =============  ==================
Start                                                                    End                                                                     Closing (ps)  Sign-off (ps)  Closing - sign-off
=======================================================================  ======================================================================  ============  =============  ==================
scan_in[12]                                                              u_min_tree.llr[11]$_DFF_P_/SI                                           18.8          18.8           +0.0
u_estimator.g_front[1].g_stream[0].u_front_index.data_out[1]$_DFF_P_/QN  u_estimator.delay_active[1]$_SDFF_PP0_/SI                               20.5          20.5           -0.0
u_residual.gain_norm[3]$_DFF_P_/QN                                       u_estimator.g_delay[7].u_element.data_out[5]$_DFF_P_/SI                 24.8          24.8           +0.0
g_hypothesis[1].u_hypothesis.stage5_modulation[0]$_DFF_P_/QN             g_hypothesis[1].u_hypothesis.stage6_modulation[0]$_DFF_P_/D             25.0          25.0           +0.0
u_estimator.g_neighbor[1].g_carry[3].u_carry.data_out[25]$_DFF_P_/QN     u_estimator.g_neighbor[1].g_carry[4].u_carry.data_out[25]$_DFF_P_/D     25.0          25.0           -0.0
u_estimator.g_neighbor[1].u_residual.data_out[33]$_DFF_P_/QN             u_estimator.g_neighbor[1].u_observation.data_out[33]$_DFF_P_/D          25.2          25.2           +0.0
u_estimator.g_neighbor[1].g_carry[3].u_carry.data_out[26]$_DFF_P_/QN     u_estimator.g_neighbor[1].g_carry[4].u_carry.data_out[26]$_DFF_P_/D     25.3          25.3           +0.0
g_hypothesis[1].u_hypothesis.stage5_nearest_im[1]$_DFF_P_/QN             g_hypothesis[1].u_hypothesis.stage6_nearest_im[1]$_DFF_P_/D             25.5          25.5           +0.0
u_estimator.g_neighbor[1].u_residual.data_out[31]$_DFF_P_/QN             u_estimator.g_neighbor[1].u_observation.data_out[31]$_DFF_P_/D          25.8          25.8           +0.0
u_output.g_slot[22].held[40]$_DFF_P_/QN                                  u_output.g_slot[29].held[46]$_DFF_P_/SI                                 26.2          26.2           +0.0
u_estimator.g_delay[2].g_neighbor[0].u_neighbor.data_out[92]$_DFF_P_/QN  u_estimator.g_delay[3].g_neighbor[0].u_neighbor.data_out[92]$_DFF_P_/D  26.2          26.2           +0.0
g_hypothesis[1].u_hypothesis.stage5_modulation[1]$_DFF_P_/QN             g_hypothesis[1].u_hypothesis.stage6_modulation[1]$_DFF_P_/D             26.6          26.6           +0.0
u_estimator.g_delay[7].u_element.data_out[53]$_DFF_P_/QN                 u_estimator.g_delay[8].u_element.data_out[53]$_DFF_P_/D                 26.7          26.7           +0.0
u_estimator.g_neighbor[1].g_carry[3].u_carry.data_out[5]$_DFF_P_/QN      u_estimator.g_neighbor[1].g_carry[4].u_carry.data_out[5]$_DFF_P_/D      27.1          27.1           +0.0
u_estimator.g_neighbor[1].g_carry[3].u_carry.data_out[31]$_DFF_P_/QN     u_estimator.g_neighbor[1].g_carry[4].u_carry.data_out[31]$_DFF_P_/D     27.1          27.1           -0.0
u_estimator.g_neighbor[1].g_carry[3].u_carry.data_out[30]$_DFF_P_/QN     u_estimator.g_neighbor[1].g_carry[4].u_carry.data_out[30]$_DFF_P_/D     27.1          27.1           +0.0
u_output.g_slot[24].held[22]$_DFF_P_/QN                                  u_output.g_slot[23].held[22]$_DFF_P_/SI                                 27.4          27.4           +0.0
u_estimator.g_neighbor[1].g_carry[3].u_carry.data_out[35]$_DFF_P_/QN     u_estimator.g_neighbor[1].g_carry[4].u_carry.data_out[35]$_DFF_P_/D     27.5          27.5           +0.0
u_estimator.g_delay[9].g_neighbor[1].u_neighbor.data_out[26]$_DFF_P_/QN  u_estimator.g_neighbor[1].g_carry[1].u_carry.data_out[27]$_DFF_P_/D     27.5          27.5           +0.0
u_estimator.g_neighbor[1].g_carry[3].u_carry.data_out[33]$_DFF_P_/QN     u_estimator.g_neighbor[1].g_carry[4].u_carry.data_out[33]$_DFF_P_/D     27.6          27.6           +0.0
=======================================================================  ======================================================================  ============  =============  ==================

Over all 33915 ends the closing report read between -0.0 and +0.0 ps of the sign-off's hold.

Table 7: the 1228.8 MHz grade (R020), mode shift at FF.

==============================================================================  ==============================================================================  ============  =============  ==================
Start                                                                           End                                                                             Closing (ps)  Sign-off (ps)  Closing - sign-off
==============================================================================  ==============================================================================  ============  =============  ==================
u_estimator.g_delay[5].g_neighbor[0].u_neighbor.data_out[31]$_DFF_P_/QN         u_estimator.g_delay[4].g_neighbor[0].u_neighbor.data_out[36]$_DFF_P_/SI         9.6           9.6            +0.0
u_estimator.g_collect[1].g_buffer[5].u_word.data_out[5]$_DFF_P_/QN              u_estimator.g_collect[1].g_buffer[3].u_word.data_out[4]$_DFF_P_/SI              9.6           9.6            +0.0
u_estimator.g_delay[7].g_neighbor[0].u_neighbor.data_out[5]$_DFF_P_/QN          u_estimator.g_delay[8].g_neighbor[0].u_neighbor.data_out[5]$_DFF_P_/D           9.6           9.6            +0.0
g_neighbor[1].u_derotate.u_multiplier.g_lane[0].stage2_sum[7]$_DFF_P_/QN        g_neighbor[1].u_derotate.u_multiplier.g_lane[1].stage1_rows[21]$_DFF_P_/SI      9.6           9.6            +0.0
u_estimator.g_delay[1].u_element.data_out[21]$_DFF_P_/QN                        u_estimator.g_delay[2].u_element.data_out[21]$_DFF_P_/D                         9.6           9.6            +0.0
u_estimator.g_neighbor[0].g_carry[1].u_carry.data_out[17]$_DFF_P_/QN            u_estimator.g_neighbor[0].g_carry[2].u_carry.data_out[17]$_DFF_P_/D             9.6           9.6            +0.0
u_estimator.g_delay[9].g_neighbor[0].u_neighbor.data_out[52]$_DFF_P_/QN         u_estimator.g_neighbor[0].u_residual.data_out[25]$_DFF_P_/D                     9.6           9.6            +0.0
u_estimator.g_delay[6].u_element.data_out[3]$_DFF_P_/QN                         u_estimator.g_delay[7].u_element.data_out[3]$_DFF_P_/D                          9.6           9.6            +0.0
u_estimator.g_neighbor[0].g_carry[1].u_carry.data_out[14]$_DFF_P_/QN            u_estimator.g_neighbor[0].g_carry[2].u_carry.data_out[14]$_DFF_P_/D             9.6           9.6            +0.0
u_estimator.g_delay[9].g_neighbor[0].u_neighbor.data_out[62]$_DFF_P_/QN         u_estimator.g_neighbor[0].u_residual.data_out[35]$_DFF_P_/D                     9.6           9.6            +0.0
u_estimator.g_neighbor[1].g_stream_obs[3].u_stream_obs.data_out[8]$_DFF_P_/QN   u_estimator.g_front[1].g_stream[4].u_front_index.data_out[2]$_DFF_P_/SI         9.6           9.6            +0.0
u_estimator.g_delay[4].g_neighbor[0].u_neighbor.data_out[91]$_DFF_P_/QN         u_estimator.g_delay[5].g_neighbor[0].u_neighbor.data_out[91]$_DFF_P_/D          9.6           9.6            +0.0
u_estimator.g_neighbor[0].g_carry[1].u_carry.data_out[25]$_DFF_P_/QN            u_estimator.g_neighbor[0].g_carry[2].u_carry.data_out[25]$_DFF_P_/D             9.7           9.7            -0.0
u_residual.gain[12]$_DFF_P_/QN                                                  u_estimator.g_delay[1].u_element.data_out[16]$_DFF_P_/D                         9.7           9.7            +0.0
u_estimator.g_collect[1].g_buffer[6].g_entry[2].u_entry.data_out[8]$_DFF_P_/QN  u_estimator.g_collect[1].g_buffer[7].g_entry[2].u_entry.data_out[8]$_DFF_P_/SI  9.7           9.7            +0.0
u_residual.stage6[82]$_DFF_P_/QN                                                u_residual.stage7[82]$_DFF_P_/D                                                 9.7           9.7            +0.0
front4[77]$_DFF_P_/QN                                                           u_residual.stage5[66]$_DFF_P_/D                                                 9.7           9.7            +0.0
front4[82]$_DFF_P_/QN                                                           u_residual.stage5[71]$_DFF_P_/D                                                 9.7           9.7            +0.0
u_estimator.g_delay[5].g_neighbor[1].u_neighbor.data_out[49]$_DFF_P_/QN         u_estimator.g_delay[5].g_neighbor[1].u_neighbor.data_out[46]$_DFF_P_/SI         9.7           9.7            -0.0
u_estimator.g_neighbor[1].g_stream_obs[1].u_stream_obs.data_out[31]$_DFF_P_/QN  u_estimator.g_neighbor[1].g_stream_obs[5].u_stream_obs.data_out[31]$_DFF_P_/SI  9.7           9.7            +0.0
==============================================================================  ==============================================================================  ============  =============  ==================

Over all 33912 ends the closing report read between -0.0 and +0.0 ps of the sign-off's hold.

Table 8: the 1228.8 MHz grade (R020), mode shift at SS.

=======================================================================  ======================================================================  ============  =============  ==================
Start                                                                    End                                                                     Closing (ps)  Sign-off (ps)  Closing - sign-off
=======================================================================  ======================================================================  ============  =============  ==================
scan_in[12]                                                              u_min_tree.llr[11]$_DFF_P_/SI                                           18.8          18.8           +0.0
u_estimator.g_front[1].g_stream[0].u_front_index.data_out[1]$_DFF_P_/QN  u_estimator.delay_active[1]$_SDFF_PP0_/SI                               20.5          20.5           -0.0
u_residual.gain_norm[3]$_DFF_P_/QN                                       u_estimator.g_delay[7].u_element.data_out[5]$_DFF_P_/SI                 24.8          24.8           +0.0
g_hypothesis[1].u_hypothesis.stage5_modulation[0]$_DFF_P_/QN             g_hypothesis[1].u_hypothesis.stage6_modulation[0]$_DFF_P_/D             25.0          25.0           +0.0
u_estimator.g_neighbor[1].g_carry[3].u_carry.data_out[25]$_DFF_P_/QN     u_estimator.g_neighbor[1].g_carry[4].u_carry.data_out[25]$_DFF_P_/D     25.0          25.0           -0.0
u_estimator.g_neighbor[1].u_residual.data_out[33]$_DFF_P_/QN             u_estimator.g_neighbor[1].u_observation.data_out[33]$_DFF_P_/D          25.2          25.2           +0.0
u_estimator.g_neighbor[1].g_carry[3].u_carry.data_out[26]$_DFF_P_/QN     u_estimator.g_neighbor[1].g_carry[4].u_carry.data_out[26]$_DFF_P_/D     25.3          25.3           +0.0
g_hypothesis[1].u_hypothesis.stage5_nearest_im[1]$_DFF_P_/QN             g_hypothesis[1].u_hypothesis.stage6_nearest_im[1]$_DFF_P_/D             25.5          25.5           +0.0
u_estimator.g_neighbor[1].u_residual.data_out[31]$_DFF_P_/QN             u_estimator.g_neighbor[1].u_observation.data_out[31]$_DFF_P_/D          25.8          25.8           +0.0
u_output.g_slot[22].held[40]$_DFF_P_/QN                                  u_output.g_slot[29].held[46]$_DFF_P_/SI                                 26.2          26.2           +0.0
u_estimator.g_delay[2].g_neighbor[0].u_neighbor.data_out[92]$_DFF_P_/QN  u_estimator.g_delay[3].g_neighbor[0].u_neighbor.data_out[92]$_DFF_P_/D  26.2          26.2           +0.0
g_hypothesis[1].u_hypothesis.stage5_modulation[1]$_DFF_P_/QN             g_hypothesis[1].u_hypothesis.stage6_modulation[1]$_DFF_P_/D             26.6          26.6           +0.0
u_estimator.g_delay[7].u_element.data_out[53]$_DFF_P_/QN                 u_estimator.g_delay[8].u_element.data_out[53]$_DFF_P_/D                 26.7          26.7           +0.0
u_estimator.g_neighbor[1].g_carry[3].u_carry.data_out[5]$_DFF_P_/QN      u_estimator.g_neighbor[1].g_carry[4].u_carry.data_out[5]$_DFF_P_/D      27.1          27.1           +0.0
u_estimator.g_neighbor[1].g_carry[3].u_carry.data_out[31]$_DFF_P_/QN     u_estimator.g_neighbor[1].g_carry[4].u_carry.data_out[31]$_DFF_P_/D     27.1          27.1           -0.0
u_estimator.g_neighbor[1].g_carry[3].u_carry.data_out[30]$_DFF_P_/QN     u_estimator.g_neighbor[1].g_carry[4].u_carry.data_out[30]$_DFF_P_/D     27.1          27.1           +0.0
u_output.g_slot[24].held[22]$_DFF_P_/QN                                  u_output.g_slot[23].held[22]$_DFF_P_/SI                                 27.4          27.4           +0.0
u_estimator.g_neighbor[1].g_carry[3].u_carry.data_out[35]$_DFF_P_/QN     u_estimator.g_neighbor[1].g_carry[4].u_carry.data_out[35]$_DFF_P_/D     27.5          27.5           +0.0
u_estimator.g_delay[9].g_neighbor[1].u_neighbor.data_out[26]$_DFF_P_/QN  u_estimator.g_neighbor[1].g_carry[1].u_carry.data_out[27]$_DFF_P_/D     27.5          27.5           +0.0
u_estimator.g_neighbor[1].g_carry[3].u_carry.data_out[33]$_DFF_P_/QN     u_estimator.g_neighbor[1].g_carry[4].u_carry.data_out[33]$_DFF_P_/D     27.6          27.6           +0.0
=======================================================================  ======================================================================  ============  =============  ==================

Over all 33912 ends the closing report read between -0.0 and +0.0 ps of the sign-off's hold.

4 Not checked
=============

The DRC deck ran on 77 of the die's 384 windows, as the sign-off samples them. The SRAM paths,
power and IR drop rest on the SRAM's typical-only view and are estimates. The record was not
compared in this run.
