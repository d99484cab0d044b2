eco-2: release 1.3, the map-saturation interrupt on release 1.2's spares
=======================================================================

The change of eco/map-saturation/ goes through the metal-only ECO stage on
release 1.2's final database, rebuilt on this machine as route-16 (commit
1fc76b6's flow, ``make gds`` then ``make signoff HUB_RUN=route-16``:
``SIGNOFF PASS hubnerite: 29 passed``, record check 17 of 17, every project
check passed, and its base-layer reference equal to
runs/release-1.2-base.ref apart from the header line). All runs are on 8
threads.

The change
----------

``make eco-change`` maps eco/map-saturation/delta.sv to the island kinds
(scripts/eco_delta.sh), checks the 42 bindings of
eco/map-saturation/bindings.txt on route-16's final netlist
(``eco_nets: 42 bindings hold on 4096 random patterns``) and writes
eco/map-saturation/change.eco: 59 cells (5 SDFHx1, 23 NOR2, 12 NAND2, 11
INV, 5 AOI21, 2 OAI21, 1 AO22), 59 declared nets, and two moved pins, the
D inputs of ``u_regs.reg_irq`` and ``u_regs.reg_rdata[5]``.

The stage mapped the cells in four rounds. The event tree's cells went onto
nine islands around the map's output register (c19, c20, c26, c27, c28,
c32, c33, c36, c37) and the rest onto c03, c04, c11, c34 and the clk_reg
islands r00, r01, r02, r04 and r05. The event flop itself landed in c03 by
the control unit, since its output goes there, so the tree's last gate
drives the long wire from the output register down to it. The snapshot's
saturation bit went onto ``spare_c04_01_sdfhx1``, which the sign-off
configuration's new crossing entry names. The used spare flops keep their
scan nets, so the chains are unchanged.

Routing
-------

The first run (03:06) stopped on the stage's own check after the detailed
router's second attempt (the first stopped with ``DRT-1231`` at
``u_search.g_lane[11].u_lane.negative_q[0]/SI``, an untouched net, as in
eco-1)::

    FAIL metal_eco: the router left 3 markers on the change's nets or spares:
      {Lef58CutSpacingTable eco_gate_46_y {} V5} {Lef58CutSpacingTable eco_gate_46_y {} V5}
      {Short {_00927_ eco_gate_9_y} {} M2}

The stage then gained a round that sends every net named by such a marker,
untouched ones too, back to the router without its wires. In that run the
same three markers came back after the round, at the same places, so the
stage now fails at once when a round leaves the markers as they were. The
short sits at the output pin of ``spare_c34_12_invx1`` beside the kept
wires of ``_00927_``, and the two cut-spacing markers on a V5 via of the
long net of ``spare_r04_03_nor2x1`` at y = 61.8 um. The change gained an
avoid list (eco/map-saturation/avoid.txt, ``HUB_ECO_AVOID``) that leaves
those two spares aside.

The second run (04:12), with those spares aside, mapped ``gate_9`` onto
``spare_c34_13_invx1`` and ``gate_46`` onto ``spare_r05_04_nor2x1``, stopped
once more with ``DRT-1231`` at the same untouched pin, and then left two
markers on the change's nets. The round sent their three nets back to the
router, which left the same two, so the stage stopped (05:19)::

    FAIL metal_eco: the router left 2 markers on the change's nets or spares after 1 rounds:
      {Short {eco_gate_3_y eco_gate_16_y} {} M2} {Lef58CutSpacingTable eco_gate_45_y {} V5}

No database was written, so release 1.3 has no layout yet, and none of its
layout checks, sign-off run, record rows or hand-off views exist.

Diagnosis
---------

- The short joins the outputs of two new cells in one island,
  ``spare_r01_12_invx1`` (``gate_3``) and ``spare_r01_04_nor2x1``
  (``gate_16``), on M2 at (129.70, 7.74) um. The island's cells sit side by
  side, and the router finds no access to both output pins that keeps apart
  from the wires that it keeps.
- The cut-spacing marker stands at the same place in both runs, a V5 via at
  (98.74, 61.79) um, on whichever new net takes that track: ``gate_46``'s
  output in the first run and ``gate_45``'s in the second. It names one net
  only, so the other shape is not a signal net the router tracks, most
  likely a power grid via. That long net exists because the event flop went
  to c03, by the control unit, which its output feeds, and the event tree's
  output crosses from the output register at y = 100 um down to y = 15 um.
  The released database's own router check already reads 468 markers that
  the kit's deck passes (eco-1), so this one may be the router's and not the
  kit's, but no deck ran on it, since the stage wrote no layout.
- Each run costs about 65 minutes: three whole-block detailed routes (the
  ``DRT-1231`` restart, the route, and one round).

Next
----

- Map a new flop by its input side when its inputs are all in one region,
  so that the event flop stays by the output register and the long wire is
  the flop's output, a single net from a flop, which the router can place
  freely.
- Put ``spare_r01_04_nor2x1`` or ``spare_r01_12_invx1`` on the avoid list,
  or let the stage, on a short between two new cells of one island, move
  one of them to the next free spare of its kind and route again.
- Run the kit's deck on a layout with the V5 marker before the stage treats
  markers that name a single net differently from others.

Checks of this run: the bindings check, the change's generator against the
committed file, the stage's start check against runs/release-1.2-base.ref
and its checks of the change passed; the new marker rule failed the run, as
it should on markers that a round leaves as they were. The ECO's design and
bench checks on the patched copy pass (12 runs), with coverage and mutants
(see the release 1.3 section of the README).
