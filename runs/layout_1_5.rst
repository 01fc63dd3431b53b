Release 1.5 layout
==================

Release 1.5 lays out the 1.5 RTL anew on the 1.2 floorplan (plan, section
Release 1.5), with the 1.4 flow. These trial runs came before the whole
sign-off run, on 8 threads. Slack is the flow's own, at SS for setup and FF
for hold, after the finish stage. Hold cells are ``flow/hold_classes.py`` on
the final netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Setup, hold (ps)
     - Cells, hold cells
     - What it showed
   * - ``trial-15a``
     - the first 1.5 RTL, before the review's fixes, 1.4 flow
     - +14.4, +8.0
     - 106,911, 8,815
     - Over the releases' 8,000 hold cells and 89 under the 107,000 cells. The clock tree read -144.7 ns of setup TNS at SS before repair (1.4: -19.3 ns) and its repair added 4,240 hold buffers (1.4: 2,396). The extra buffers sit on register D pins in ``axi_wr`` (891 against 295), ``tc_store`` (469 against none) and ``rs_arb`` (338 against none), so the new tree put those SRAMs' read paths on a different skew. Dropped, since the RTL changed after the review.
   * - ``trial-15b``
     - the 1.5 RTL of ``8ddae04``, 1.4 flow
     - +16.7, +1.0
     - 105,464, 7,784
     - Every target but hold: six ``cmd_data`` port registers in ``cmd_intake`` read +1.0 to +3.7 ps at FF. Their paths start at an input port, so round 2's threshold swap of a launching register cannot reach them, and round 2 put delay cells only in front of misses.
   * - ``trial-15c``
     - ``trial-15b`` from its round 1 database, round 2 putting a delay cell in front of every register pin under 4 ps (``11c9da3``)
     - +16.7, +4.1
     - 105,470, 7,790
     - Kept. Six delay cells, no router marker after the round, the same six global-route cells over capacity as 1.4. A sign-off run of the logic, timing and layout groups on it is ``trial-15c-so``.
