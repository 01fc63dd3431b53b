Thermal sensor views
====================

The thermal sensor is a hard macro from the analog team. We place it as a
black box and write its abstract, its timing views and its simulation model
ourselves, from the figures that the requirements give. Nothing in these views
was characterized, so every timing and power figure below is an estimate that
the analog team should confirm.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - outline
     - 24 x 18 um, pins on the south edge
   * - supply
     - VDDA, 0.7 V from its own bump, ground shared with the block (VSS)
   * - supply current
     - 0.4 mA, which is 0.28 mW at 0.7 V
   * - conversion clock
     - 20 MHz (``ts_clk``, 50 ns)
   * - ``code`` and ``valid``
     - launched 1.5 ns after the rising clock edge, held 0.8 ns
   * - ``en`` and ``sel``
     - 2 ns of setup to the rising clock edge
   * - keep-out
     - 5 um halo free of cells, and no signal wire over the macro

Abstract
--------

``views/thermal_sensor.lef`` describes ``MACRO thermal_sensor`` of ``CLASS
BLOCK`` with ``SIZE 24.000 BY 18.000``. Its symmetry is ``X Y`` only, because
FinFET macros are never turned by 90 degrees. Coordinates are in microns on
the kit's 1 nm manufacturing grid.

The signal pins sit on the south edge. M5 runs vertically, so a wire reaches
each pin straight from the strip of capture registers below the macro. Each pin is a minimum-width M5
shape (0.024 um) that runs 0.240 um into the macro, which gives 0.00576 um2
against the layer's minimum area of 0.002 um2. The pins are 20 tracks
(0.960 um) apart, centred on the kit's M5 tracks at 0.012 + 0.048k um.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Layer
     - Centre x (um)
   * - ``sel``
     - input
     - M5
     - 6.252
   * - ``en``
     - input
     - M5
     - 7.212
   * - ``clk``
     - input, clock
     - M5
     - 8.172
   * - ``valid``
     - output
     - M5
     - 9.132
   * - ``code[0]`` to ``code[9]``
     - output
     - M5
     - 10.092 to 18.732, 0.960 apart
   * - ``VSS``
     - ground
     - M7
     - stripes at 3.024 and 14.992
   * - ``VDDA``
     - power
     - M7
     - stripes at 8.976 and 21.008

The supply pins are four full-height M7 stripes of 0.544 um, the widest entry
of the M7 width table, centred on M7 tracks (0.016 + 0.064k um). VDDA comes
down to them from its own M8 and M9 straps and VSS from the VSS M8 straps,
through V7 vias where the straps cross.

The obstruction covers the whole outline on M1 to M6. On M7 it covers
everything except the four supply stripes, so the grid can drop vias onto
them while no signal wire can cross the macro. The signal pins lie under the
M4 to M6 obstruction and are reached in the plane of M5 from the south. A
trial detailed route of a small netlist around the macro connected all 13
pins with no violation and left no signal wire over the outline.

Both pin layers stay on their tracks when the macro origin has an x
coordinate that is a multiple of 0.192 um, the common multiple of the M5 and
M7 pitches. The 5 um halo is a placement blockage drawn by the floorplan, and
every strap on M5 to M7 stops at it.

Timing views
------------

``views/thermal_sensor_ss.lib``, ``_tt.lib`` and ``_ff.lib`` each hold one cell,
``thermal_sensor``, with area 432 um2. The units are those of the kit's
standard-cell Liberty (ps, fF, mA, pW), so the constraint units do not depend
on which library is read first. The SRAM views use ns and pF, and the timer
converts them. Each file carries the operating condition of the matching kit
library.

The flow's timing setup reads the sensor file of each corner that a stage
loads, and the sign-off configuration names one file for each role (slow,
typical, fast). The sensor pins are therefore timed at SS, TT and FF against
that corner's own file, never against another corner's.

.. list-table::
   :header-rows: 1

   * - Field
     - SS
     - TT
     - FF
   * - operating condition
     - ``PVT_0P63V_100C``
     - ``PVT_0P7V_25C``
     - ``PVT_0P77V_0C``
   * - ``voltage_map (VDDA)``
     - 0.63 V
     - 0.70 V
     - 0.77 V
   * - ``clk`` to ``code``, ``valid``, maximum (rise and fall)
     - 1,500 ps
     - 1,500 ps
     - 1,500 ps
   * - ``clk`` to ``code``, ``valid``, minimum (rise and fall)
     - 800 ps
     - 800 ps
     - 800 ps
   * - output transition at 1.44 to 46.08 fF
     - 17 to 331 ps
     - 11 to 205 ps
     - 8 to 140 ps
   * - ``en``, ``sel`` setup and hold to ``clk``
     - 2,000 ps, 0 ps
     - 2,000 ps, 0 ps
     - 2,000 ps, 0 ps
   * - leakage from VDDA
     - 252 uW
     - 280 uW
     - 308 uW

- ``clk`` is a clock pin of 2 fF, and ``en`` and ``sel`` load 1.5 fF each.
  These are assumed values for small digital inputs.
- The outputs are ``rising_edge`` arcs from ``clk``, so the timer treats the
  sensor as a register that launches ``code`` and ``valid`` and captures
  ``en`` and ``sel``.
- Each output has two ``rising_edge`` arcs. The first gives the stated
  launch time of 1.5 ns and serves setup. The second gives the stated hold
  time of 0.8 ns, is marked ``min_delay_flag : true`` and serves hold. The
  requirements give one figure for each, so every corner carries both.
- OpenSTA, as the flow and the sign-off command run it, keeps only the first
  of two timing groups with the same pins and type and drops the second
  without a warning. The hold arc therefore carries ``sdf_cond :
  "min_delay"``, which keeps it a separate arc and changes no timing. Both
  timers then take 1.5 ns for the latest arrival and 0.8 ns for the earliest
  at the capture registers. The 5% derates of the constraints apply to these
  arcs too, so the routed layout is timed with 1,575 ps and 760 ps, which
  errs on the safe side.
- The output transitions are those of the kit's ``BUFx2_ASAP7_75t_R`` at
  20 ps of input slew, since the sensor's output driver is not known.
  ``max_capacitance`` is 46.08 fF, the end of the table.
- The supply draws a constant 0.4 mA, and VDDA is taken at the corner's
  voltage, so leakage is 0.4 mA times that voltage. The power-grid check uses
  the 0.28 mW of the typical corner.
- The clock pin has no minimum period or pulse width, because the sensor
  clock gate stops the clock in scan shift and the views should not put a
  20 MHz limit on the shift clock that the timer still propagates.

Simulation model
----------------

``sim/thermal_sensor.sv`` models the macro for the testbench. Its outputs
change 1.5 ns after the rising edge of ``clk`` and are otherwise held, so the
model keeps the stated hold as well. The codes come from the package
``thermal_sensor_pkg``, whose variables a testbench may set at any time.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``temperature_code``
     - 412
     - code returned for ``sel`` = 0
   * - ``voltage_code``
     - 700
     - code returned for ``sel`` = 1
   * - ``CONVERSION_CYCLES``
     - 2
     - clock edges from the start of a conversion to its strobe

The model follows these rules, which the capture logic relies on:

- The first rising edge with ``en`` high starts a conversion and samples
  ``sel``.
- Every second edge after that drives ``valid`` high for one clock with the
  code of the channel sampled at the start, and starts the next conversion
  with a fresh sample of ``sel``. A sample therefore reaches ``SENSOR_DATA``
  within about 300 ns of a change to a code variable.
- An edge with ``en`` low stops the conversion and drives ``valid`` low.
  The sensor clock gate gives the macro two such edges after every disable,
  so ``valid`` is never left high while the clock is stopped.

The channel rule and the conversion time are our assumptions about the macro.
The analog team should confirm when ``sel`` is sampled, since
``SENSOR_DATA`` bit 10 reports the channel that the capture logic tracks from
this rule.

Limits
------

- The minimum arc relies on its ``sdf_cond`` to survive in OpenSTA. A tool
  that honours ``min_delay_flag`` reads the same figures. A tool that reads
  the condition as a real SDF condition would find no such pin expression,
  which matters only for SDF annotation, and we do not annotate the sensor.
- The views carry no internal switching power and no noise or supply
  sensitivity.
- The LEF has no antenna figures, which the ASAP7 rules do not ask for.
