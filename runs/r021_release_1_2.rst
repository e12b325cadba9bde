.. ----------------------------------------------------------------------------
.. r021_release_1_2.rst: release run of both grades from one clean checkout
.. ----------------------------------------------------------------------------

==========================================
R021 Release 1.2, both grades
==========================================

1 Run
=====

Commit 83e906f was cloned into a clean checkout beside the locked limits, with an empty build
folder. Table 1 gives the runs, which went one after the other. The grade's layout was built
while the released grade's sign-off command ran, once that grade's own make had finished with
the shared platform, netlist and stamps. Two makes that renew the shared stamps at the same time
collide on the stamp files: in the working checkout the second one stopped on a stamp that the
first had just moved. Grades are therefore built one make at a time in a checkout.

=====  ===============================================================  ==========  ===========
step   command                                                          status      time (s)
=====  ===============================================================  ==========  ===========
1      ``make signoff RECORD=1``                                        0           3,211
2      ``signoff run signoff/dmap.toml -j 4 --release``                 0           2,335
-      ``make layout GRADE=1228`` (beside step 1)                       0           about 860
3      ``make signoff GRADE=1228 RECORD=1``                             0           2,663
4      ``signoff run signoff/dmap_1228.toml -j 4 --release``            0           2,496
=====  ===============================================================  ==========  ===========

2 Verdicts
==========

- Released grade, step 1: SIGNOFF PASS with 29 checks passed (frozen, antenna, levels, faults
  and record not applicable), own checks all passed. The record's figures equalled those of
  R017, so ``runs/signoff.csv`` did not change for ``dmap``.
- Released grade, step 2: SIGNOFF PASS with 30 checks passed, the record compared (20 of 20
  figures) and the lock compared.
- 1228.8 MHz grade, step 3: SIGNOFF PASS with 29 checks passed (frozen, antenna, levels, faults
  and record not applicable), own checks all passed. It wrote the grade's 18 figures into
  ``runs/signoff.csv``, which had no row for ``dmap_1228`` (R020).
- 1228.8 MHz grade, step 4: SIGNOFF PASS with 30 checks passed, the record compared (20 of 20
  figures), the lock and the six rebuilt views compared.

3 Released grade unchanged
==========================

The released grade's final DEF and GDS, its netlist and its three SPEF files equal those of
release 1.1 (release notes, table 3), so the released grade of 1.2 is release 1.1 byte for byte. The same
files were also rebuilt in the working checkout at commit 83e906f before the release run, with
the same sums.

Table 2 gives the sums of the released grade's files from step 1.

=================================  ================================================================
file                               sha256
=================================  ================================================================
``build/layout/final.def``         eccbf46bf936d901e70d5c28eb9fd6852bbac65407f27080ed41e0d175772311
``build/layout/final.gds``         52490e5da1653abb9c7c9d3dff731b995b6c252958a62538c6861b52bf284994
``build/views/dmap.v``             1e9fa03b040a793e6a90e263e3d8b360374585d100e553659c731556ad100931
``build/views/dmap_fast.spef``     38ff958b842d5cae6d6593ee518383fba6a5ea6d0666e8e71ff87f3bd6f431ae
``build/views/dmap_slow.spef``     81c9788b9c2889aa1a658ae5ad27ebc78c7127f268d4129938e88571c2a4e94f
``build/views/dmap_typical.spef``  7dc5620a5edfe43ee3ef6c86b05ae0a9c00795af806f11bc160917ab5cedd440
=================================  ================================================================

4 Figures
=========

The grade's figures equal those of R020, whose layout is the same byte for byte: setup +24.0 ps
at SS, hold +9.6 ps at FF and +18.8 ps at SS in both modes, 1228.8 and 609.6 Meps, 20 cycles,
IR drop 2.11% on VDD and 2.08% on VSS against 3%, which leaves the chip's grid 0.89% and 0.92%
(integration notes, table 15), and 82.4 mW at TT (both estimates). The released grade's
figures equal those of R017.

5 Not checked
=============

The DRC deck ran on 77 of 384 windows in each run. The SRAM paths, power and IR drop are
estimates. Release 1.1's own commit 49e9e3f was not rebuilt again.
