Release 1.4 layout
==================

Release 1.4 lays out the 1.4 RTL anew on the 1.2 floorplan (plan, section
Release 1.4). These trial runs came before the whole sign-off run, on 8
threads, from copies of the working tree. Slack is the flow's own, at SS for
setup and FF for hold, after the finish stage.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Setup, hold (ps)
     - Cells
     - What it showed
   * - ``trial-13n``
     - the 1.3 RTL, 1.2 flow
     - +12.8, +8.2
     - 105,480
     - The 1.3 function on a new layout already reads 20 ps less setup than 1.2's +33.4. The worst paths run from the ``cpl_ready`` pin to the completion queue's pointers through five hold buffers.
   * - ``trial-14``
     - the flush repair only, 1.2 flow
     - -21.5, +7.0
     - 105,162
     - Routing left a TC write-data path from ``resp_ctrl.state`` at -118.8 ps, and ECO round 1 brought it to +1.1. The clock-slew swaps of round 2 then made the gates of TC banks 4 and 5 SLVT, which brought their capture 22 ps earlier and left the path 21.5 ps short.
   * - ``trial-14b``
     - ``trial-14`` from its routed database, round 1 repairing to 12 ps, swaps that leave setup under 10 ps taken back
     - +9.4, +7.0
     - 105,162
     - Two swaps were taken back. Round 2 read +11.9 ps, and the final extraction read the completion-queue path 2.5 ps lower.
   * - ``trial-14c``
     - the whole 1.4 RTL, round 1 repairing to 16 ps
     - +18.5, +7.8
     - 102,379
     - Kept. A sign-off run of the logic, timing and layout groups on it passed the 15 checks that finished (run ``trial-14c-so``: size, structure, crossings with the new ``rst_n`` entry, equiv, rtl, slack, corners, parasitics, electrical, placement, macros, grid, routing, power and IR). It was stopped when the whole run started, before clocks, sdc, constrained and exceptions had finished. Bench, coverage, mutants, DRC and LVS were not in it.
