First routes
============

We took the placed design through the clock trees, global and detailed
routing, fill and the GDS merge three times. Timing is the flow's own report
at SS and FF with 5% derates, not the sign-off run's. SRAM figures rest on
their typical-only model and are estimates.

Route ``route-s292-first``
--------------------------

The router left 1,109 markers after fill, and extraction refused the layout
because of one short, so its timing is only the router's estimate::

    533 violation type: Short
    530 violation type: Lef58SpacingEndOfLine
     33 violation type: Metal Spacing

- 1,060 markers sat on ``rx_`` and ``tx_`` pins. They touched the notch, which
  the router treats as an obstruction, and no wire could mend them.
- Stacked SRAMs abutted, so wires to the top pins of a lower macro ran into
  the obstruction of the macro above. One of them shorted a ``stage_buf`` net
  to VSS, which stopped extraction.
- Eight M9 minimum-area markers sat on the sensor's VSS vias, where the grid
  had cut its VSS strap at the keep-out and left the vias alone.

We set the notch pins 0.1 um inside the notch, put 1.08 um (four rows)
between stacked macros and redrew the VSS M9 strap across the keep-out.

Routes ``route-s292-gaps`` and ``route-s294``
---------------------------------------------

With those changes the router left 8 markers. The queued command intake then
grew the netlist, so the outline went from 292 to 294 um to keep the 63%
start.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-s292-first
     - route-s292-gaps
     - route-s294
   * - Router markers after fill
     - 1,109
     - 8
     - 8
   * - Setup WNS at SS
     - +9.7 ps (estimate)
     - -46.9 ps
     - -4.3 ps
   * - Setup TNS at SS
     - 0
     - -639.2 ps
     - -6.2 ps
   * - Hold WNS at SS / FF
     - +11.4 / +6.9 ps
     - +3.0 / -19.3 ps
     - +9.5 / +0.5 ps
   * - Cells, SLVT share
     - 124,514, 3.5%
     - 123,605, 3.6%
     - 123,509, 4.6%

The 8 markers of ``route-s294`` are six M5 spacing markers between ``rx_``
pins and the ends of VSS straps at the notch edge, and two end-of-line markers
where M2 rails of the upper-left rows end on the notch's vertical edge. The
global route still reports its tightest area at 127% of what detailed routing
can fill, at the north end of the STG channel, with 11.3% of the die above
100%.

What was not checked
--------------------

The timing here is the flow's, not the sign-off command's. The clock report
written at this stage was not regenerated for ``route-s294`` and still shows
the earlier tree. The IR drop, DRC deck and LVS are judged only by the
sign-off run.
