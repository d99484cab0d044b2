eco-1: dry run of the metal-only ECO stage, not completed
=========================================================

The dry run takes a change that keeps the function through the stage, on the
final database of route-14, the development build of release 1.2 (no clean
build of release 1.2 exists yet). Its patch is runs/eco-1/change.eco and its
sign-off configuration runs/eco-1/hubnerite-eco-1.toml; ``make eco-dryrun
ECO_REFERENCE=build/flow/handoff/hubnerite_base_layers.ref`` runs them, with
the base-layer reference that route-14's ``make handoff-views`` wrote.

The patch clones two registers into spare flops of their own domain, each
clone taking its register's data net and part of its load, and copies one
NAND2 into a spare NAND2 that takes one of its loads:

.. list-table::
   :header-rows: 1

   * - new cell
     - copies
     - loads moved
   * - ``error_clone``, a ``clk_core`` flop
     - ``u_ctrl.error_count_q[2]`` (400 ps of setup at D, 51 ps of hold, at
       SS and FF on the flow's parasitics)
     - ``_71693_/A``, ``_71648_/B``
   * - ``done_clone``, a ``clk_reg`` flop
     - ``u_regs.done_count_q[15]`` (508 ps of setup at D, 60 ps of hold)
     - ``_71223_/A``
   * - ``nand_copy``
     - the NAND2 ``_47109_`` (561 ps of setup, 115 ps of hold at its output)
     - ``_47112_/A2``

What ran: the stage's start check passed against the reference, the mapping
and rewiring passed, and the incremental global route ran. The detailed
router, working on the whole block after the touched nets had lost their
wires and the fill cells had come out, left 258 violations after its first
pass and 229 after its second. The session ended before the router did, so
the fill cells were not put back, the base layers were not compared at the
end, and no extraction, timing, GDS, sign-off with ``[frozen]``, shift
simulation or chain check ran on the result. None of the dry run's targets
is met yet, and the cause of the router's violations was not read.

The stage's own checks that come before routing were seen failing on bad
inputs on a placed database (runs/checks.rst).
