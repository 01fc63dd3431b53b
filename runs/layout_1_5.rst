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

With the refusal fence
----------------------

The refusal fence (plan, section Release 1.5, "Order after a refusal") changes
``cmd_intake`` after ``trial-15c``, so release 1.5 is laid out again from
synthesis with the same flow. The table reads as the one above.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Setup, hold (ps)
     - Cells, hold cells
     - What it showed
   * - ``trial-16a``
     - the first fence RTL, matching the handle alone, 1.5 flow
     - stopped at routing
     - 100,799 after the clock tree
     - Synthesis estimated 30 ps of setup slack and the clock tree +4.6 ps at SS. Stopped once the review's first two findings changed the match to the QP and the handle.
   * - ``trial-16b``
     - the fence RTL of ``3f17514``, 1.5 flow
     - +20.8, +8.9
     - 105,513, 8,094
     - Every target but the hold cells, 94 over the releases' 8,000. The SRAM class grew from 313 to 1,005 cells: 942 of them sit on the four ``stage_buf`` SRAMs and 125 on ``tc_store`` banks 4 to 7, whose clock pins arrive -10 to +50 ps on the register mean at FF against the -35 ps that the SRAM clock feed aims for. Register D pins fell from 5,923 to 5,621.
   * - ``cts-16c``
     - ``trial-16b`` from placement, the SRAM feed search run for five passes instead of three
     - not routed
     - not routed
     - Passes 4 and 5 each moved two groups, and the late groups ended where they were (TC banks 4 to 7 at +48 to +16 ps). Not kept.
   * - ``cts-16d``
     - ``trial-16b`` from placement, six passes that from the fourth on feed a group more than 15 ps off its target from the best estimated feed not yet measured, then the feed measured nearest
     - not routed
     - not routed
     - Every feed measured for the four late groups was later than the one that the first three passes kept: group 13 (TC banks 4 to 7) read +68 to +93 ps on its target from four feeds, group 9 (``stage_buf`` banks 0 and 1) +25 to +30 ps. The distance from the tree to these macros, not the choice of feed, sets their arrival. Not kept, and the flow stays that of ``trial-16b``.
   * - ``cts-16f``
     - ``trial-16b`` from placement, the SRAM feed chains' repeaters at most 100 um apart instead of 50
     - stopped after routing
     - 107,063 after routing
     - The late groups came 25 to 35 ps earlier (``stage_buf`` banks 0 and 1 at -41 ps on the register mean, TC banks 4 to 7 at +28 to -4 ps), but hold at FF after global route fell from -23.6 to -44.9 ps and the route stage's repair inserted 5,553 hold buffers against 3,670, because the SRAM read paths then launch earlier. The cells passed the 107,000 target before the ECO stage. Not kept: a late SRAM clock trades hold cells on the SRAM inputs for fewer on the registers that its read data reaches, and the flow of ``trial-16b`` stays.

Hold cells after routing
------------------------

The layout of ``signoff-11`` holds 8,094 hold cells, over the releases' 8,000.
Its route stage already held 7,809 of them, and round 1 of the ECO stage added
285 for a single end under its 1 ps margin: the repair also pads ends that meet
its margin narrowly. The trials below start from a copy of the ``signoff-11``
build, whose stages up to routing stay valid since their inputs are unchanged,
so only the ECO stage and the finish run again. The table reads as the ones
above.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Setup, hold (ps)
     - Cells, hold cells
     - What it showed
   * - ``trim-probe``
     - ``flow/hold_probe.tcl`` (``make hold-probe``) on the ECO stage of ``signoff-11``, its own extraction at SS, TT and FF
     - +19.4, +8.9 (the stage's own)
     - 105,513, 8,094
     - Taken one at a time, 6,409 of the 8,094 hold cells each leave more hold slack than their own delay plus 8 ps at every corner on the worst path through them; none is untimed. Most of the hold cells are padding that the later stages made needless.
   * - ``trial-17a``
     - ``signoff-11`` from its route stage, with ECO round 0 (``b0c3f94`` with a take-back floor of 10 ps in round 2)
     - +10.4, +8.9
     - 101,893, 4,474
     - Round 0 removed 4,832 of the 7,724 timed hold cells (the 85 on scan-in chains stay) and rerouted 2,717 nets with no router marker. Its timer read hold at 8 ps or more; the new extraction read -10.9 ps at FF on two ``stage_buf`` write-data pins, and six TC write-data pins read under 0. Round 1 then padded as before and added 1,495 hold buffers, and round 2 put delay cells in front of two pins at -7.9 and -6.5 ps. Setup at SS fell to +10.4 ps on a write-data pin of TC bank 3, whose gate round 2 had swapped to SLVT for its clock slew and kept, since the pin stayed above the 10 ps floor of the take-back.
   * - ``slack-17a``
     - ``signoff run --only slack,clocks,electrical`` on the layout of ``trial-17a``
     - +10.5, +8.9 (sign-off's, func and shift)
     - as ``trial-17a``
     - Slack and electrical pass in both modes at every corner: hold +26.1, +15.6 and +8.9 ps at SS, TT and FF in func and in shift, setup +10.5 ps at SS in func. Sign-off reads the trimmed layout as the flow does. The clocks check had not ended after 40 minutes and was stopped, so that the whole run of the next layout had the machine; it did not judge this layout.
   * - ``trial-17b``
     - ``trial-17a`` with the take-back floor at 15 ps (``b0c3f94``)
     - +23.3, +8.9
     - 101,893, 4,474
     - Kept. Rounds 0 and 1 repeat ``trial-17a``; round 2 takes back four swaps, TC bank 3's gate among them. Every release target is met in the flow: 4,474 hold cells (register D 2,725, other 834, SRAM 679, ports 151, scan-in 85), 3,620 fewer cells than ``signoff-11``, and 0 router markers after fill.
