.. ----------------------------------------------------------------------------
.. r015_metal_eco_layout_checks.rst: metal-only ECO trial with its GDS checked
.. ----------------------------------------------------------------------------

==========================================
R015 Metal-only ECO trial, layout checks
==========================================

1 Cause
=======

The trial of R013 showed with the frozen check that the metal-only ECO stage keeps the base
layers, but the stage wrote no GDS, so no routing, LVS or DRC check had judged a layout that it
made. Commit 07c19ea has the stage stream its GDS into its own folder, and points the
sign-off's GDS path at the layout folder as it already did for the DEF, so that
``-D layout=FOLDER`` judges both.

2 Run
=====

The planted change of R013 was made again in a copy of the release's hand-off netlist in
``build/`` (an ``INVx1_ASAP7_75t_L`` between the QN net of ``u_registers.cell_id0[0]`` and its six
functional loads, by a short script that is not committed), and the stage ran on the release
build of commit 07c19ea::

    make metal-eco ECO_NETLIST=build/eco_input/dmap_planted.v ECO_DIR=build/eco_r015
    signoff run signoff/dmap_eco_trial.toml -D layout=build/eco_r015 \
      --only frozen,routing,drc,lvs -j 4 --out build/signoff/eco-r015

The stage took 14 s, the extraction 38 s, the timing report 8 s and the GDS 12 s. It put the
inverter on ``spare_1_0_inv1``, 10.77 um from the mean of its pins, as in R013, and routed three
nets again. Detailed routing ended with no violation.

3 Result
========

The four checks passed::

    PASS  frozen       7 of 7 items passed, 175 s
    PASS  lvs          7 of 7 items passed, 224 s
    PASS  routing      6 of 6 items passed, 456 s
    PASS  drc          3 of 3 items passed, 1010 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

The closing timing report read as on the release: setup +14.2 ps at SS, hold +5.1 and +7.8 ps
at FF with the scan pins free and held.

4 Not checked
=============

The DRC deck ran on 77 of the die's 384 windows, as it does in every whole run. Neither the
spare ``spare_1_0_inv1`` (at 14.1, 26.2 um) nor the register (at 21.2, 31.1 um) lies in one of
them, so the new wires at both were judged by the router's own check and by the routing check,
not by the DRC deck. The gate-level bench was not run
again, since the netlist change is that of R013.
