route-15: the clean build of release 1.2, SIGNOFF PASS
======================================================

This run is ``make signoff HUB_RUN=route-15`` in a fresh clone of commit
1c6814a with an empty build folder, on 8 threads, with nothing edited while
it ran. It took 93 minutes from synthesis to the end of the project's own
checks, while other runs shared the machine. runs/signoff.csv held route-14's
figures, recorded with ``--record`` on the development build. Release 1.2 is
this run.

The sign-off command's own line::

    SIGNOFF PASS hubnerite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed (17 of 17). ``make signoff`` ended ``signoff:
passed``: the floorplan check (7 of 7), the spare check, the slice check,
``FOUR-STATE PASS``, ``SCAN PASS: 17 chains shift their exact length``, the
SLVT and clock-tree targets (5 of 5) and the checks of the hand-off views all
passed on the same database. ``make handoff HUB_RUN=route-15`` then wrote
the views with their manifest and passed its checks; its base-layer
reference is runs/release-1.2-base.ref.

``signoff run signoff/hubnerite.toml --release`` ran once on this database,
into a folder of its own, and ended ``SIGNOFF PASS hubnerite: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``.

Route-15's final netlist is byte for byte route-14's (6_final.v), and its
base-layer list has route-14's SHA-256
(932fa57d3e1ba279d4c68644283d2e8f7e18873287dfd1b4e80f7e20dbd6f323, 126,913
instances), so the flow repeated exactly. The figures below were read again
on route-15's own database and reports: ``make power-table``, ``make
clock-report``, ``make check-spares`` (in ``make ci-check``) and
``scripts/hold_buffers.tcl`` gave route-14's figures to the last digit.

.. image:: route-15.png
   :alt: routed layout of route-15

Figures
-------

- Cells: 50,668, of them 924 spares (1.82%); cell area 7,998.6 um2, spares
  111.0 um2 (1.39%).
- Standard cells at TT on the workload: 19.13 mW (clock buffers 4.629,
  clock gates 0.043, registers 9.488, hold buffers 0.004, logic 4.863,
  spares 0.100); leakage at SS 0.265 mW, spares 0.007 mW of it.
- Spares: 44 full islands, worst register distance 19.5 um (``clk_core``)
  and 15.8 um (``clk_reg``), limit 25 um.
- Hold buffers: map write inputs 14, sums macro inputs 62, register data
  144, scan inputs 50, logic inputs 281, several groups 2; 553 in all.
- ``clk_core`` at SS: registers from 306.8 to 372.5 ps, mean 340.8, skew
  65.7 ps; at FF skew 36.0 ps.
- SRAM read clocks at SS ahead of the ``clk_core`` mean, against 40 ps:
  4.2 to 43.6 ps (sums macro 4.2, maps 22.5 and 31.1, banks 38.6, 35.7,
  43.6, 41.3, as in route-14); map write clocks 25.4 and 24.7 ps after
  their read clocks (target 25).
- Worst setup at SS on the reserved paths (``u_ctrl.*``,
  ``u_propagate.g_map*``): 11.39 ps, against 45 ps.

Worst slack of each mode at each corner (``scripts/slack_table.py`` on the
``--release`` run):


.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - slack (ps)
     - start point
     - end point
   * - func
     - SS
     - setup
     - 10.0
     - ``u_propagate.u_weight.fraction_x_q[1]$_DFF_P_/QN``
     - ``u_propagate.u_weight.part[74]$_DFF_P_/D``
   * - func
     - SS
     - hold
     - 18.4
     - ``u_ctrl.exec_job[39]$_DFFE_PP_/QN``
     - ``u_decide.multiplier_q[4]$_DFFE_PP_/D``
   * - func
     - TT
     - setup
     - 200.4
     - ``m_axis_tready``
     - ``u_stream_out.m_axis_tdata[11]$_DFFE_PP_/D``
   * - func
     - TT
     - hold
     - 12.4
     - ``u_ctrl.exec_job[39]$_DFFE_PP_/QN``
     - ``u_decide.multiplier_q[4]$_DFFE_PP_/D``
   * - func
     - FF
     - setup
     - 283.7
     - ``m_axis_tready``
     - ``u_stream_out.m_axis_tdata[11]$_DFFE_PP_/D``
   * - func
     - FF
     - hold
     - 6.9
     - ``u_propagate.g_map[0].odd_part_q[2]$_DFFE_PP_/QN``
     - ``u_propagate.g_map[0].u_map.u_macro/wdata_in[26]``
   * - shift
     - SS
     - setup
     - 40.7
     - ``rst_core_n``
     - ``u_search.search_pairs_done[4]$_SDFFE_PP0P_/D``
   * - shift
     - SS
     - hold
     - 18.4
     - ``u_ctrl.exec_job[39]$_DFFE_PP_/QN``
     - ``u_decide.multiplier_q[4]$_DFFE_PP_/D``
   * - shift
     - TT
     - setup
     - 305.4
     - ``rst_core_n``
     - ``u_search.reference_sum_q[88]$_SDFFE_PP0P_/D``
   * - shift
     - TT
     - hold
     - 12.4
     - ``u_ctrl.exec_job[39]$_DFFE_PP_/QN``
     - ``u_decide.multiplier_q[4]$_DFFE_PP_/D``
   * - shift
     - FF
     - setup
     - 444.2
     - ``rst_core_n``
     - ``u_search.reference_sum_q[88]$_SDFFE_PP0P_/D``
   * - shift
     - FF
     - hold
     - 6.9
     - ``u_propagate.g_map[0].odd_part_q[2]$_DFFE_PP_/QN``
     - ``u_propagate.g_map[0].u_map.u_macro/wdata_in[26]``
