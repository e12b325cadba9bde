.. ----------------------------------------------------------------------------
.. r017_release_1_1.rst: release run of version 1.1
.. ----------------------------------------------------------------------------

==========================================
R017 Release run of version 1.1
==========================================

1 Run
=====

Release 1.1 is commit 49e9e3f. Against release 1.0 it changes the layout's hold repair and its
timing (run R016), and with them the layout, the hand-off Liberty models and SDCs. The RTL, the
testbench, the model and the outline are as released in 1.0 (RTL frozen at 0cc2e53).

A clean checkout of 49e9e3f, placed beside the locked limits so that the lock check compares
them, ran ``make signoff RECORD=1`` in one call. It rebuilt the platform, synthesis, layout, GDS
and views, ran the whole sign-off and the own checks, and ended with status 0 after 55 minutes
(3,288 s). ``signoff run signoff/dmap.toml --release`` then ran every check again on the same
build, with the release bars, and ended with status 0 after 40 minutes (2,393 s). The working
tree's layout before the run gave the same final DEF and GDS byte for byte, and a rebuild after
commit b162314, whose change reaches the closing report only, gave the same final DEF again.

2 Verdicts
==========

The whole run, with the own checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  slack        45 of 45 items passed, 610 s
    PASS  gatesim      22 of 22 items passed, 1671 s
    PASS  drc          3 of 3 items passed, 2128 s
    PASS  mutants      2 of 2 items passed, 2320 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmap: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS vt_mix: 0 of 81825 standard cells are SLVT (0.00%, limit 25%)
    PASS skew_clk_core              63.4 ps over 16023 pins ... (limit 80.0 ps)
    PASS liberty_ports FF: 9 port checks within 5 ps of the sign-off
    PASS read_handoff_sdc dmap_shift.sdc: read without the arrival procs and timed
    own-checks: all passed

The release run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  slack        45 of 45 items passed, 1026 s
    PASS  gatesim      22 of 22 items passed, 1921 s
    PASS  drc          3 of 3 items passed, 2178 s
    PASS  mutants      2 of 2 items passed, 2384 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dmap: 30 passed; not applicable: frozen, antenna, levels, faults

The frozen check has nothing to judge in the block's own configuration, the kit gives no
antenna rules, the block holds no hardened block, and no fault of its own is listed.

3 Figures
=========

Table 1 gives the main figures of the release run beside those of release 1.0.

=====================================  ==============================  ==============================
figure                                 R014 (release 1.0)              R017 (release 1.1)
=====================================  ==============================  ==============================
setup slack at SS                      +22.7 ps                        +31.0 ps (func)
hold slack at FF, func and shift       +6.5 ps                         +9.1 ps
hold slack at SS, func and shift       +13.7 ps                        +19.1 ps
synthesized cells (sign-off count)     71,619                          71,619
placed standard cells                  80,406                          81,825
hold cells                             881                             1,211
cell area (sign-off count)             12,910 um2                      13,072 um2
die area                               38,289 um2                      38,289 um2
wire length                            453,786 um                      456,417 um
static IR drop, worst rail             1.99% (estimate)                2.00% (estimate)
power, mixed workload at TT            77.1 mW (estimate)              77.6 mW (estimate)
clock skew / insertion at SS (own)     64.4 / 307.4 ps                 63.4 / 305.1 ps
timing models against sign-off         within 4.3 ps                   within 0.7 ps
=====================================  ==============================  ==============================

The own clock check now reads the SPEF of the kit's rules (R016). The bench, coverage and
mutant figures are those of release 1.0 (1106.0 and 548.7 Meps, 20 cycles, 29 of 30 and 16 of
20 mutants caught, 99.5% of lines and 99.3% of branches).

3.1 Closing report against the sign-off
---------------------------------------

Table 2 sets the worst slack of each path group in the closing report (``make closing``)
beside the sign-off's slack at the same end. It was written by ``scripts/closing_table.py``
from the closing report of commit b162314 on this layout and the sign-off of this run. The
closing report of commit 49e9e3f timed only the registers that no clock gate drives in the
shift mode (R016 gives the cause) and read +12.2 ps of hold there.

=====  ======  =====  ============  ============  =============  ==========
mode   corner  check  path group    closing (ps)  sign-off (ps)  difference
=====  ======  =====  ============  ============  =============  ==========
func   SS      hold   asynchronous  161.3         161.3          -0.0
func   SS      hold   clk_ahb       29.6          29.6           +0.0
func   SS      hold   clk_core      19.1          19.1           +0.0
func   SS      setup  asynchronous  625.0         625.0          +0.0
func   SS      setup  clk_ahb       948.6         948.6          +0.0
func   SS      setup  clk_core      31.0          31.0           +0.0
func   SS      setup  path delay    361.5         361.5          +0.0
func   FF      hold   asynchronous  74.8          74.8           +0.0
func   FF      hold   clk_ahb       10.0          10.0           +0.0
func   FF      hold   clk_core      9.1           9.1            +0.0
func   FF      setup  asynchronous  748.1         748.1          +0.0
func   FF      setup  clk_ahb       1081.5        1081.5         +0.0
func   FF      setup  clk_core      227.1         227.1          -0.0
func   FF      setup  path delay    616.6         616.6          +0.0
shift  SS      hold   clk_ahb       29.6          29.6           +0.0
shift  SS      hold   clk_core      19.1          19.1           +0.0
shift  SS      setup  clk_ahb       6698.6        6698.6         +0.0
shift  SS      setup  clk_core      6555.8        6555.8         +0.0
shift  SS      setup  path delay    9025.7        9025.7         +0.0
shift  FF      hold   clk_ahb       10.0          10.0           +0.0
shift  FF      hold   clk_core      9.1           9.1            +0.0
shift  FF      setup  clk_ahb       6831.5        6831.5         +0.0
shift  FF      setup  clk_core      6745.2        6745.2         +0.0
shift  FF      setup  path delay    9428.3        9428.3         +0.0
=====  ======  =====  ============  ============  =============  ==========

The largest difference is 0.0 ps.

3.2 Worst hold ends
-------------------

Table 3 gives the 20 worst hold ends at FF in the functional mode, with the slack that the
hold ECO stage's own timer, the closing report and the sign-off read on the final layout,
written by ``scripts/hold_table.py``. Table 4 gives the same for release 1.0, where the
stage's figures come from its closing report's session rerun on the released layout with the
per-end listing added, and no closing report existed.

Table 3: release 1.1 (R017), functional mode at FF.

===============================================================================  ===============================================================================  ==========  ============  =============  ================
Start                                                                            End                                                                              Stage (ps)  Closing (ps)  Sign-off (ps)  Stage - sign-off
===============================================================================  ===============================================================================  ==========  ============  =============  ================
u_estimate_memory.g_write_data[0].u_write_data.data_out[8]$_DFF_P_/QN            u_estimate_memory.u_sram_b1_n0_p0.u_macro/wd_in[8]                               9.1         9.1           9.1            +0.0
u_estimate_memory.g_write_data[0].u_write_data.data_out[37]$_DFF_P_/QN           u_estimate_memory.u_sram_b1_n0_p0.u_macro/wd_in[37]                              9.5         9.5           9.5            +0.0
u_estimate_memory.g_write_data[0].u_write_data.data_out[44]$_DFF_P_/QN           u_estimate_memory.u_sram_b1_n0_p0.u_macro/wd_in[44]                              9.5         9.5           9.5            +0.0
u_estimator.g_delay[1].u_element.data_out[51]$_DFF_P_/QN                         u_estimator.g_delay[1].g_neighbor[0].u_neighbor.data_out[97]$_DFF_P_/SI          9.5         9.5           9.5            +0.0
u_estimator.g_neighbor[1].g_stream_obs[5].u_stream_obs.data_out[0]$_DFF_P_/QN    u_estimator.g_neighbor[1].g_stream_obs[3].u_stream_obs.data_out[0]$_DFF_P_/SI    9.6         9.6           9.6            +0.0
u_estimator.g_delay[7].g_neighbor[0].u_neighbor.data_out[44]$_DFF_P_/QN          u_estimator.g_delay[8].g_neighbor[0].u_neighbor.data_out[44]$_DFF_P_/SI          9.6         9.6           9.6            -0.0
u_estimator.g_delay[4].g_neighbor[1].u_neighbor.data_out[28]$_DFF_P_/QN          u_estimator.g_delay[3].g_neighbor[1].u_neighbor.data_out[39]$_DFF_P_/SI          9.6         9.6           9.6            +0.0
u_estimator.g_delay[7].u_element.data_out[16]$_DFF_P_/QN                         u_estimator.g_delay[8].u_element.data_out[16]$_DFF_P_/D                          9.6         9.6           9.6            -0.0
u_estimate_memory.g_valid_group[2].bits[235]$_SDFF_PP0_/QN                       u_estimate_memory.g_valid_group[3].bits[202]$_SDFF_PP0_/SI                       9.6         9.6           9.6            +0.0
u_estimator.g_delay[3].g_neighbor[0].u_neighbor.data_out[85]$_DFF_P_/QN          u_estimator.g_delay[4].g_neighbor[0].u_neighbor.data_out[85]$_DFF_P_/D           9.7         9.6           9.6            +0.0
u_estimator.g_delay[8].g_neighbor[1].u_neighbor.data_out[88]$_DFF_P_/QN          u_estimator.g_delay[9].g_neighbor[1].u_neighbor.data_out[88]$_DFF_P_/D           9.6         9.6           9.6            +0.0
u_estimator.g_delay[4].g_neighbor[0].u_neighbor.data_out[6]$_DFF_P_/QN           u_estimator.g_delay[5].g_neighbor[0].u_neighbor.data_out[6]$_DFF_P_/D            9.6         9.6           9.6            -0.0
u_estimator.g_delay[5].u_element.data_out[50]$_DFF_P_/QN                         u_estimator.g_delay[6].u_element.data_out[50]$_DFF_P_/D                          9.7         9.6           9.6            +0.0
u_estimator.g_delay[7].g_neighbor[0].u_neighbor.data_out[6]$_DFF_P_/QN           u_estimator.g_delay[6].g_neighbor[0].u_neighbor.data_out[7]$_DFF_P_/SI           9.6         9.6           9.6            +0.0
u_estimator.g_collect[1].g_buffer[3].g_entry[3].u_entry.data_out[3]$_DFF_P_/QN   u_estimator.g_collect[1].g_buffer[1].g_entry[3].u_entry.data_out[3]$_DFF_P_/SI   9.6         9.7           9.7            -0.0
u_residual.entry[8]$_DFF_P_/QN                                                   u_estimator.g_delay[1].g_neighbor[0].u_neighbor.data_out[19]$_DFF_P_/D           9.7         9.7           9.7            +0.0
u_estimator.g_delay[4].g_neighbor[1].u_neighbor.data_out[49]$_DFF_P_/QN          u_estimator.g_delay[1].g_neighbor[1].u_neighbor.data_out[55]$_DFF_P_/SI          9.7         9.7           9.7            +0.0
u_estimator.g_collect[1].g_buffer[4].g_entry[3].u_entry.data_out[12]$_DFF_P_/QN  u_estimator.g_collect[1].g_buffer[5].g_entry[3].u_entry.data_out[12]$_DFF_P_/SI  9.7         9.7           9.7            +0.0
u_estimator.g_neighbor[1].g_carry[4].u_carry.data_out[28]$_DFF_P_/QN             u_estimator.g_neighbor[1].u_variance.data_out[18]$_DFF_P_/SI                     9.7         9.7           9.7            +0.0
u_estimator.g_neighbor[0].u_gain.data_out[3]$_DFF_P_/QN                          u_estimator.g_neighbor[0].u_variance.data_out[3]$_DFF_P_/D                       9.7         9.7           9.7            +0.0
===============================================================================  ===============================================================================  ==========  ============  =============  ================

Over all 33902 ends the stage read between -19.1 and +0.5 ps of the sign-off's hold.

Table 4: release 1.0 (R014), functional mode at FF.

=======================================================================  ======================================================================  ==========  =============  ================
Start                                                                    End                                                                     Stage (ps)  Sign-off (ps)  Stage - sign-off
=======================================================================  ======================================================================  ==========  =============  ================
eq_crs_index1[5]                                                         u_input.crs_index1[5]$_DFF_P_/D                                         8.2         6.5            +1.8
eq_crs_index1[6]                                                         u_input.crs_index1[6]$_DFF_P_/D                                         8.3         6.5            +1.8
eq_crs_index1[7]                                                         u_input.crs_index1[7]$_DFF_P_/D                                         8.5         6.6            +1.9
eq_crs_index1[2]                                                         u_input.crs_index1[2]$_DFF_P_/D                                         8.6         6.7            +1.9
eq_symbol_im[15]                                                         u_input.symbol_im[15]$_DFF_P_/D                                         8.3         7.0            +1.3
eq_gain[2]                                                               u_input.gain[2]$_DFF_P_/D                                               8.4         7.0            +1.3
u_estimate_memory.g_write_data[0].u_write_data.data_out[9]$_DFF_P_/QN    u_estimate_memory.u_sram_b1_n0_p0.u_macro/wd_in[9]                      7.8         7.1            +0.7
eq_gain[0]                                                               u_input.gain[0]$_DFF_P_/D                                               8.4         7.1            +1.3
eq_gain[6]                                                               u_input.gain[6]$_DFF_P_/D                                               8.6         7.3            +1.3
eq_crs_index0[5]                                                         u_input.crs_index0[5]$_DFF_P_/D                                         8.6         7.4            +1.2
eq_noise_var[10]                                                         u_input.noise_variance[10]$_DFF_P_/D                                    8.8         7.5            +1.3
eq_crs_index1[4]                                                         u_input.crs_index1[4]$_DFF_P_/D                                         9.2         7.5            +1.7
eq_slot[0]                                                               u_input.slot_held[0]$_SDFFE_PP0P_/D                                     8.9         7.5            +1.3
eq_gain[14]                                                              u_input.gain[14]$_DFF_P_/D                                              8.8         7.6            +1.2
u_estimate_memory.g_write_data[0].u_write_data.data_out[40]$_DFF_P_/QN   u_estimate_memory.u_sram_b1_n0_p0.u_macro/wd_in[40]                     8.6         7.6            +0.9
ahb_addr[1]                                                              u_ahb_bridge.strobe[0]$_DFF_P_/D                                        8.3         7.7            +0.6
u_estimator.g_delay[5].g_neighbor[1].u_neighbor.data_out[9]$_DFF_P_/QN   u_estimator.g_delay[5].g_neighbor[1].u_neighbor.data_out[3]$_DFF_P_/SI  8.2         7.8            +0.4
u_estimator.g_delay[1].g_neighbor[0].u_neighbor.data_out[82]$_DFF_P_/QN  u_min_tree.stage1_decision_re[0]$_DFFE_PP_/SI                           8.5         7.8            +0.7
u_estimate_memory.g_write_data[1].u_write_data.data_out[45]$_DFF_P_/QN   u_estimate_memory.u_sram_b0_n0_p1.u_macro/wd_in[45]                     8.8         7.8            +1.1
u_estimator.g_delay[1].g_neighbor[0].u_neighbor.data_out[37]$_DFF_P_/QN  u_estimator.g_delay[2].g_neighbor[0].u_neighbor.data_out[37]$_DFF_P_/D  8.0         7.8            +0.2
=======================================================================  ======================================================================  ==========  =============  ================

Over all 33902 ends the stage read between -17.8 and +5.6 ps of the sign-off's hold.

3.3 Worst paths
---------------

``runs/worst_paths.rst`` lists the ten worst setup paths at SS and hold paths at FF of each
mode, with path group and pipeline stage (``make worst-paths``). The worst setup path runs
from ``g_hypothesis[1].u_hypothesis.stage5_reciprocal[2]`` (stage 14) to
``stage6_product[5][32]`` (stage 15) with +31.0 ps. Its data take 792 ps over 25 stages: the
flip-flop's own 73 ps, a tree of five inverters and buffers that fans the reciprocal bit out to
its partial products (111 ps), then six FAx1 full adders and a MAJx2 of the product's
carry-save tree, whose CON outputs
switch with slews of 50 to 80 ps, an AO331x2 (62 ps) and the final XOR. No wire adds more than
a few ps. The launch register sits behind a clock-gate copy with 17 loads and a 46 ps slew, so
its clock arrives 53 ps after the capture register's, of which the reconvergence credit takes
back 22 ps. The next things to try are a second copy of that clock gate, or a larger one, to
bring the launch clock in, and a copy of the reciprocal register for half of its loads, in
place of the buffer tree. The adder cells are the synthesis' choice, and a faster map of the
carry-save tree would need another synthesis of the RTL as it stands. The hold paths end on
SRAM write data and scan-in pins at +9.1 to +9.7 ps, all padded to the repair's margin.

4 Hand-off files
================

Table 5 gives the checksums of the built hand-off files that are not committed. The GDS, the
SPEF and the netlist carry no date, so a rebuild at this commit gives the same sums.

===================================  ===========  ================================================================
file                                 bytes        sha256
===================================  ===========  ================================================================
``build/layout/final.gds``           129,330,994  52490e5da1653abb9c7c9d3dff731b995b6c252958a62538c6861b52bf284994
``build/views/dmap.v``               10,788,830   1e9fa03b040a793e6a90e263e3d8b360374585d100e553659c731556ad100931
``build/views/dmap_slow.spef``       135,498,149  81c9788b9c2889aa1a658ae5ad27ebc78c7127f268d4129938e88571c2a4e94f
``build/views/dmap_typical.spef``    135,498,152  7dc5620a5edfe43ee3ef6c86b05ae0a9c00795af806f11bc160917ab5cedd440
``build/views/dmap_fast.spef``       135,498,149  38ff958b842d5cae6d6593ee518383fba6a5ea6d0666e8e71ff87f3bd6f431ae
``build/layout/final.def``           126,653,355  eccbf46bf936d901e70d5c28eb9fd6852bbac65407f27080ed41e0d175772311
===================================  ===========  ================================================================

The three SPEF files hold the same parasitics and differ only in the name in their banner.

5 Not checked
=============

No scan pattern set was generated, and the antennas are not judged because the kit gives no
rules. The reference pins that the repair reads in the shift mode are chosen among the
registers that no clock gate drives, for the cause of section 3.1. The registers behind the
gates are padded by the functional pass with the scan pins free, and the sign-off reads the
same worst hold in both modes.
