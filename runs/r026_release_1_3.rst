.. ----------------------------------------------------------------------------
.. r026_release_1_3.rst: release run of the four levels from one clean checkout
.. ----------------------------------------------------------------------------

=================================================
R026 Release 1.3, both grades and both ECO levels
=================================================

1 Run
=====

Commit fbaf043 was cloned into a clean checkout beside the locked limits, with an empty build
folder. Table 1 gives the runs. They went in two lanes: the released grade, then its ECO
level, in one; the 1228.8 MHz grade's layout, its sign-off, then its ECO level in the other.
The second lane's first make started seven minutes after the first lane's, once that had built
the shared platform and netlist, and its ECO make two minutes after the first lane's ECO make
had written the second patched synthesis, to keep the makes' renewals of the shared stamps
apart; no collision was seen. The ``--release`` runs use four threads each.

=====  ==================================================================  ======  ========
step   command                                                             status  time (s)
=====  ==================================================================  ======  ========
1      ``make signoff RECORD=1``                                           0       3,572
2      ``signoff run signoff/dmap.toml -j 4 --release``                    0       2,364
-      ``make layout GRADE=1228`` (beside step 1)                          0       950
3      ``make signoff GRADE=1228 RECORD=1``                                0       2,708
4      ``signoff run signoff/dmap_1228.toml -j 4 --release``               0       2,307
5      ``make signoff ECO=stall RECORD=1``                                 0       3,273
6      ``signoff run signoff/dmap_stall.toml -j 4 --release``              0       2,422
7      ``make signoff GRADE=1228 ECO=stall RECORD=1``                      0       3,358
8      ``signoff run signoff/dmap_1228_stall.toml -j 4 --release``         0       2,366
=====  ==================================================================  ======  ========

2 Verdicts
==========

- ``dmap``, step 1: SIGNOFF PASS with 29 checks passed (frozen, antenna, levels, faults and
  record not applicable), own checks all passed; the record's figures equalled those in
  ``runs/signoff.csv``. Step 2: SIGNOFF PASS with 30 checks passed, the record and the lock
  compared.
- ``dmap_1228``, step 3: SIGNOFF PASS with 29 checks passed, own checks all passed. Step 4:
  SIGNOFF PASS with 30 checks passed, the record and the lock compared.
- ``dmap_stall``, step 5: SIGNOFF PASS with 30 checks passed (antenna, levels, faults and
  record not applicable), own checks all passed, the project's proof of the final netlist
  against the patched RTL EQUIVALENT (65 s). Step 6: SIGNOFF PASS with 31 checks passed
  (frozen, goals and the record among them), the lock and the six rebuilt views compared.
- ``dmap_1228_stall``, step 7: SIGNOFF PASS with 30 checks passed, own checks all passed, the
  project's proof EQUIVALENT (51 s). Step 8: SIGNOFF PASS with 31 checks passed, the record,
  the lock and the six rebuilt views compared.

Steps 5 and 7 wrote each ECO level's figures into ``runs/signoff.csv``. The only figure that
changed against R024 is ``synth_cells`` (71,947 to 71,525), since ``files.synth`` is now the
patch built in the released operator forms (R025).

The equivalence check's lines in steps 5 and 7 (the time is that of the run so far)::

    PASS  equiv        6 of 6 items passed, 286 s
    PASS  equiv        6 of 6 items passed, 350 s

3 Files
=======

The released grades' final DEF, GDS, netlist and three SPEF files equal those of release 1.2
(release notes, tables 3 and 5). Each ECO level's final DEF, GDS, netlist, three SPEF files,
changed-layer list, leaf hold table and table of used spares equal those of the working
checkout at the same commit, whose final DEF equals R024's. The release notes, table 7, give
the ECO levels' sums.

4 Figures
=========

The ECO levels' figures equal those of R024 but for the equivalence check: setup +31.0 and
+24.0 ps at SS, hold +9.1 and +9.6 ps at FF, 77.5 and 82.4 mW at TT and a worst drop of 2.00%
and 2.11% (estimates), skew and insertion at SS 63.4 / 305.4 ps and 59.6 / 314.8 ps, chains
of 83 and 1,067 to 1,069 flip-flops, 100 and 105 nets rerouted, no cell added, removed,
resized or moved. The bench gave 1106.0 and 1228.8 Meps under the worst load, 548.7 and 609.6
Meps with both neighbours colliding and 20 cycles of latency. The released grades' figures
equal those of R017 and R020.

5 Not checked
=============

The DRC deck ran on 77 of 384 windows in each run. The SRAM paths, power and IR drop are
estimates. Releases 1.1 and 1.2 were not rebuilt at their own commits again.
