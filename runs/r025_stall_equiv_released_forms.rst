.. ----------------------------------------------------------------------------
.. r025_stall_equiv_released_forms.rst: the ECO levels' equivalence check
.. against the patch built in the released operator forms
.. ----------------------------------------------------------------------------

====================================================================
R025 ECO levels: equivalence against the patch in the released forms
====================================================================

1 Cause
=======

R024 left the sign-off's equivalence check undecided on multiplier registers of both ECO
levels (355 on ``dmap_stall`` and 1 on ``dmap_1228_stall`` at the default time-outs, 6 and 1 at
four times them). The check pairs the ECO's final netlist with ``files.synth`` register by
register. The ECO's layout keeps the released netlist, whose multipliers synthesis built with
4,559 FAx1 cells; the patch's own synthesis, from a text that differs only in the register
file, the AHB bridge and the output queue, built them with 4,317. The next states of the
product registers then compare two different adder trees, which the check could not decide in
its time.

2 Fix
=====

Synthesis can write how it built each operator (its choices) and build a later text's operators
as such a file tells. Commit 6b455db makes every synthesis run write ``choices.txt``, and
commit fbaf043 builds the patched copy a second time, in ``build/stall/synth_like``, with the
released run's choices; that netlist is ``files.synth`` of both ECO levels. Table 1 gives the
three netlists, each synthesized from the slow-corner LVT views, with the cells as synthesis
counts them (the sign-off counts 8 fewer in each patch: 71,947 and 71,525).

===========================================  =========  =======  =====================
netlist                                      cells      FAx1     sha256 (first 8)
===========================================  =========  =======  =====================
released synthesis, choices written          71,627     4,559    875f914e (unchanged)
patch, plain (ECO netlist derived from it)   71,955     4,317    8bbd9957 (unchanged)
patch with the released choices              71,533     4,618    ced6fa78
===========================================  =========  =======  =====================

The released netlist with the choices written is the released netlist byte for byte, so
releases 1.1 and 1.2 rebuild as before. Synthesis built 273 of the patch's 294 operators as
the released run had (by its own note); the other 21 did not match the file's keys, and
their lines in the two choices files list the times of their inputs in another order or
number. The check decided every register all the same (section 3).

3 Runs
======

All runs on the layouts of R023 and R024, in the working checkout, with ``signoff run ...
--only equiv`` into folders of their own.

=============================  ================  ==========  =======================
level                          time-outs         verdict     time
=============================  ================  ==========  =======================
``dmap_stall``                 four times        PASS 6/6    55 s
``dmap_1228_stall``            four times        PASS 6/6    55 s
``dmap_stall``                 default           PASS 6/6    50 s
``dmap_1228_stall``            default           PASS 6/6    49 s
=============================  ================  ==========  =======================

Each run's lines, shortened::

    PASS  equiv        6 of 6 items passed, 50 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], ... and 11 more

The configurations went back to the default time-outs, and the two pending rows were removed.

4 The ECO netlist from the patch in the released forms (stopped)
================================================================

The ECO netlist was first derived from the patch built with the released choices, so that the
derivation and the check read one netlist. The derivation changed only the AHB decode: the
one candidate net that proved as the AND patch of ``ahb_resp`` and ``state[1]`` (6 gates of
depth 5, 20 cut points, 31 gate inputs; the candidates of 0, 3 and 4 gates passed the
simulation signatures but not the proof) mapped onto 27 spare cells with 21 cut points, against
14 cells and 13 cut points from the plain synthesis (R022). The metal-only stage then stopped::

    Error: metal_eco.tcl, 759 metal_eco: no free buffer spare within 48.0 um of (30.0, 10.4)
    leads on towards the loads of eco_net_8

The decode's cells had taken the free spares of the southwest clusters, so that a net from
there to its load needed a repeater that no free buffer spare within reach could give. The ECO
netlist is therefore still derived from the plain synthesis: rebuilt at fbaf043, both ECO
netlists equal R022's byte for byte, and both ECO layouts give R024's final DEF again
(``626dc823...`` and ``ba8f1c4f...``). The sign-off's rtl check and the project's own proof
(``make equiv ECO=stall``) still compare the final netlist with the patched RTL itself.

5 Open
======

- The derivation and the sign-off read two syntheses of one patched text; the sign-off's
  equivalence check and the own proof show that both equal the ECO's final netlist.
- A spare-aware choice of patch nets (fewest mapped cells rather than fewest gates of the
  synthesized cone) and inverter pairs as repeaters where buffer spares are used up were not
  tried.
