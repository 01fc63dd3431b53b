Trial placement
===============

We took the first full netlist through the floorplan, the trial placement that
sets the sensor, the power grid and timing-driven placement, and judged the
floorplan from the placed timing, the floorplan check and the picture. All
figures are at SS with ideal clocks, 5% derates, 25 ps of setup uncertainty and
placement parasitics. The SRAM figures rest on their typical-only model and are
estimates.

First pass at the planned depth
-------------------------------

Run ``place-d32-s290`` used a 32-entry netlist in which synthesis had removed
two of the four QC banks, because nothing read them. Without port buffers and
timing repair the worst setup slack was -665 ps::

  tx_data[235] (output)                 508.00 1172.92 -664.92 (VIOLATED)
  u_tc_store.g_bank[3].u_sram.u_macro/addr_in[3] (fakeram_256x128)  758.00 1125.05 -367.05 (VIOLATED)
  u_place_addr.c5_above_fbo$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  779.99 1009.02 -229.04 (VIOLATED)

The output ports had no buffer and no slew limit, so the transmit registers
drove their pins with a 1.4 ns edge. We added ``buffer_ports`` and a setup
repair to the placement stage. The worst slack then came to -19.6 ps, inside
the 42 ps (5%) allowed at this stage, and the TC address fan-out to eight
banks met.

Chosen depth and outline
------------------------

After the QC banks were made live (the host's AHS bytes are now sent, so every
bank is read), synthesis counted 83,247 cells at 32 entries and 79,688 at 26.
We set ``TRACKER_DEPTH`` to 26. At a 290 um side the scan netlist filled 65.3%
of the free rows, so the side grew to 292 um (run ``place-d26-s292``):

.. list-table::
   :header-rows: 1

   * - Figure
     - place-d26-s290
     - place-d26-s292
   * - Start utilization (scan netlist over free rows)
     - 65.3%
     - 62.8%
   * - Worst setup slack
     - +33.7 ps
     - +25.5 ps
   * - Total negative slack
     - 0
     - 0
   * - Sensor centre to placement datapath centroid
     - 2.7 um
     - 3.0 um

The worst paths of ``place-d26-s292`` are the tracker's match (``u_msg_tracker.hit``,
+25.5 ps) and the command intake's tag scan (+37 ps). SLVT cells are 4.5% of all
instances. Hold is -6.4 ps before the clock tree and is not judged here.

.. image:: place_s292.png
   :width: 400

The picture shows the TC row under the north edge, the QC pair in the
registration region, the RS and PL columns with their routing gaps, the STG
pair against the east edge and the sensor against the STG pair's west column.
The grid's straps cover most of the view, since the picture is drawn without
the GUI's layer controls.

Global route
------------

Global routing of ``place-d26-s292`` (run ``grt-d26-s292``) converged to zero
overflow after 11 rounds. The worst setup slack with global-route parasitics is
-49.1 ps (TNS -133.5 ps), against +25.5 ps at placement. The router's
routability check lists 1,179 crowded places::

  [INFO GRT-9011] Tightest area (237.1, 164.2) (239.4, 166.4) um: 123% of what
  detailed routing can fill; 8.7% of the die is above 100%.

.. image:: congestion_s292.png
   :width: 400

The map (``make congestion``) draws each crowded place from yellow to red by its
count over the die, the macros (blue) and the sensor (purple). Three places
stand out:

- The QC channel. Both QC columns face it with their 256-bit read and write
  pins, and the command intake's port registers sit there too.
- The notch's inner corner and the top of the STG channel, where the ``rx_``
  pins come in from the notch edge and the ``tx_`` pins leave on the other
  notch edge.
- The band under the TC row around the third and fourth pairs, where the TC
  data of ``resp_ctrl`` and ``hdr_build`` meets.

None of them overflows. We keep the floorplan and watch these places at
detailed routing.

What was not checked
--------------------

Placement and global routing do not judge hold, clock skew or the power grid's
drop. Detailed routing was not run for this record.
