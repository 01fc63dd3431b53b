Pheasant-ISER integration
=========================

Pheasant-ISER is one flat block, ``pheasant_iser``, placed once for each port
of the adapter. It is a notched L in ASAP7 with 32 kit SRAMs and the thermal
sensor inside it, and it is timed at 1.2 GHz. This note states what the
adapter's top level must provide and keep around the block, and how the
hand-off views are built. The ports and their behaviour are specified in the
interface note, and the floorplan is derived in the plan.

The floorplan will change, so this note gives no coordinates. Figures that
depend on the layout come from two tables that ``make views`` writes beside
the views, *Pheasant-ISER layout figures* (``layout.rst``) and *Pheasant-ISER
port timing* (``timing.rst``). Figures below that are marked *current layout*
are copied from them and must be read there again after every new layout.

Views
-----

``make views`` builds every view from the routed layout into ``build/views``
and lists them with their hashes in ``MANIFEST``. Nothing there is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built by
   * - GDS
     - ``pheasant_iser.gds``
     - ``flow/views_gds.py`` from the routed layout's GDS with the kit's cells
   * - abstract
     - ``pheasant_iser.lef``
     - ``flow/views_facts.tcl`` and ``flow/views_abstract.py``
   * - timing models
     - ``pheasant_iser_MODE_CORNER.lib``
     - ``flow/views.tcl``, one session for each mode and corner
   * - constraints
     - ``pheasant_iser.MODE.CORNER.sdc``
     - ``flow/views_sdc.tcl``, one session for each mode and corner
   * - parasitics
     - ``pheasant_iser_SS.spef``, ``_TT``, ``_FF``
     - ``flow/views_spef.tcl``
   * - netlist with scan
     - ``pheasant_iser.v``
     - the routed netlist as proved equal to the RTL
   * - scan chain order
     - ``pheasant_iser.scan.tsv``
     - ``tests/scan/chains.tcl table``, traced from the netlist
   * - sensor views
     - ``thermal_sensor/``
     - copies of ``views/`` and ``sim/thermal_sensor.sv``

MODE is ``func`` or ``shift`` and CORNER is ``SS``, ``TT`` or ``FF``.

- The kit ships no layout for its SRAM macros, and the sensor's layout comes
  from the analog team. In the GDS these five cells hold their outline and
  named pins only, drawn from their LEF, and ``abstract_cells.txt`` lists
  them. The owners' layouts replace them by cell name before DRC and LVS at
  the top level.
- The kit has one set of extraction rules, so the three parasitics files are
  one extraction written once for each corner that sign-off times. Cut
  layers carry the kit's via resistance.
- ``make check-views`` checks the views and ``make check-views-negative``
  shows that each check fails on a bad input (see Checks of the views).

Outline and pins
----------------

The block is its bounding box less the northeast corner, which is left for
the transport block. The two notch edges face the transport. ``rx_`` pins sit
on the horizontal notch edge and ``tx_`` pins on the vertical one, so the two
buses do not meet in the inner corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Interfaces
   * - west
     - M4, M6
     - ``cmd_``, ``cpl_``, APB, scan, ``test_mode``, clocks, resets
   * - south
     - M5, M7
     - ``sgl_``, ``pld_``
   * - notch, horizontal (faces north)
     - M5, M7
     - ``rx_``
   * - notch, vertical (faces east)
     - M4, M6
     - ``tx_``
   * - north, east outside the notch
     -
     - none

The pin counts by edge and layer, the outline corners and the notch lengths
are in the layout table. In the current layout the bounding box is
293.976 x 294.03 um and the notch 117.612 x 117.72 um.

The abstract obstructs M1 to M7 over the whole L, with each pin and a track
around it left open to the block's edge. The notch carries no obstruction,
so the transport block may use it on every layer. M8 and M9 hold the
block's supply straps as pins (see Power) and are free elsewhere for the top
level's own supply, except over the sensor (see Sensor).

Clocks
------

The three clocks are asynchronous to each other, and each is a plain input
with its own tree inside the block.

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional
     - Shift
     - Contents
   * - ``clk``
     - 0.833 ns
     - 10 ns
     - engine logic, SRAMs, every port but APB
   * - ``apb_pclk``
     - 10 ns
     - 10 ns
     - APB registers, scan chain 14
   * - ``ts_clk``
     - 50 ns
     - 10 ns
     - sensor control and capture, scan chain 15

The stand-alone constraints drive every input, the clocks included, with a
``BUFx2_ASAP7_75t_R`` and load every output with 5 fF, as the
specification's limits state, and the model check uses them. The insertion
delay inside the block is part of the models. In the current layout the
``clk`` port register nearest the mean arrival is clocked 344 ps (earliest)
to 405 ps (latest) after the pin at SS, and 212 to 249 ps after it at FF.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Resets
     - Synchronized to
   * - ``rst_n``
     - the ``clk`` domain and every ``clk``-domain interface
     - ``clk``, two stages and a registered tree
   * - ``apb_presetn``
     - the APB registers and the sensor control
     - ``apb_pclk`` and ``ts_clk``, two stages each

Both are active low and may be asserted at any time, each for at least the
width that the interface note gives (Ports during and after reset). The top
level must reset the host queue engine, the transport and both AXI4
interconnect ports with ``rst_n``. At power-up it must release
``apb_presetn`` first, with ``apb_pclk`` running, and ``rst_n`` after it,
which is the order the testbench uses. The ``clk`` side loads its
configuration from the APB domain after each release of ``rst_n``, and every
``clk``-domain ready and valid stays low until that load and the 256-cycle
memory initialization are done.

At power-up ``ts_clk`` must also run for at least three of its cycles while
``apb_presetn`` is low. The ``ts_clk`` domain takes its reset from
``apb_presetn`` through its own synchronizer, on ``ts_clk`` edges only, and
its sample capture and crossing have no other reset. If ``ts_clk`` starts
later, the first reading of ``SENSOR_DATA`` after software enables the sensor
can return a random power-up code and channel, flagged as new.

Port budgets
------------

Input and output delays are budgets against the mean clock arrival at the
port registers, so the block's insertion delay does not count against the
top level.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget, functional
     - Budget, shift
   * - ``rx_``, ``tx_``
     - 300 ps
     - 3 ns
   * - ``cmd_``, ``cpl_``
     - 375 ps
     - 3 ns
   * - ``sgl_``, ``pld_``, ``scan_in``, ``scan_out``
     - 415 ps
     - 3 ns
   * - ``apb_``
     - 4 ns
     - 3 ns

Every input has a hold budget of 0 ps, and every output a minimum of 0 ps.
The stand-alone constraints state the same budgets counted from the clock
pins, with the mean arrival of each corner added in, so they source nothing
and hold plain numbers. The port timing table lists those numbers. As an
example from the current layout, the ``rx_`` inputs may arrive 704.9 ps
after the ``clk`` edge at the pin at SS and 549.1 ps at FF.

Timing with the model
~~~~~~~~~~~~~~~~~~~~~

The top level times the block with its model of the matching mode and
corner, the abstract, and the kit's cell libraries. The model's delay arcs
carry no derate, so the top level applies its 5% early and late derates to
them as to any cell. ``make check-views`` times the model so at SS, TT and
FF in both modes and compares the slack at every port with the routed layout's own
timing. At the layout of release 1.5 (run ``views-8``):

- Every port agrees within 3 ps, once the layout's credit for clock paths
  shared between a launching register and the reference register is taken
  out, except the ports in ``flow/model_gaps.tsv``.
- The model cannot carry that credit, so it reads ports up to 52 ps worse
  than the layout at SS (``scan_out[3]``), 23 ps at TT and 15 ps at FF. This
  errs on the safe side.
- The ports in ``flow/model_gaps.tsv`` differ by more, and the check holds
  each to a limit of its own.

.. list-table::
   :header-rows: 1

   * - Port
     - Model less layout, setup (SS, TT, FF)
     - Cause
   * - ``rst_n``
     - +323, +250, +208 ps (shift mode +344, +264, +220 ps)
     - bound by ``set_max_delay -ignore_clock_latency``, which the model
       turns into a setup arc that credits the insertion delay
   * - ``apb_presetn``
     - +134, +106, +88 ps
     - as ``rst_n``
   * - ``cpl_ready``
     - +0.2, +2.0, +3.2 ps (listed at 10 ps since an earlier layout)
     - feeds logic before its first register, and the model gives its
       driver and port net less delay
   * - ``rx_data[21]``, ``rx_data[22]``
     - within 0.2 ps at setup and hold on this layout (listed at 10 ps since ``views-6``)
     - a long port net (17 fF on ``rx_data[21]``) before the first buffer,
       which the model reads with another input slew

The model is optimistic at the two reset pins. The layout meets their 833 ps
bound at SS with 407 ps to spare on ``rst_n``, whose path runs to the AXI4
valid registers, and 788 ps on ``apb_presetn`` (run ``rst-bound-4``), so the
top level loses nothing, but it must not read the model's slack there as the
block's.

Exceptions
~~~~~~~~~~

The model is written with the exceptions of the block's constraints
applied, and it leaves out those with ``-through`` or ``-to``. Each
exception of the block is listed below with whether it reaches a port. The
port timing table repeats this list from the layout.

.. list-table::
   :header-rows: 1

   * - Exception
     - Reaches a port
     - Carried by
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode`` (0 in func, 1 in shift)
     - yes, they are ports
     - the stand-alone constraints; the pins have no arcs, because they are static
   * - ``set_max_delay -ignore_clock_latency 833 -from`` ``rst_n``, ``apb_presetn``
     - yes
     - the stand-alone constraints; the model's setup arc is optimistic (see above)
   * - ``set_false_path -hold -from`` ``rst_n``, ``apb_presetn``
     - yes
     - the stand-alone constraints, which cut the model's hold arc on these pins
   * - ``set_max_delay -ignore_clock_latency 833`` between ``clk`` and
       ``apb_pclk``, and between ``apb_pclk`` and ``ts_clk``, both ways
     - no, no path joins a port timed on one clock to a register of the other
     - the model's internal paths only, which are not in it
   * - ``set_false_path -hold`` on the same clock pairs
     - no
     - as above

So no exception that the model leaves out reaches a port.

Scan
----

Full scan has 16 chains of SDFH flops, stitched along the clock tree after it is built. Each chain
stays on one clock, and none ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops, current layout
   * - 0 to 12
     - ``clk``
     - 2,134 each
   * - 13
     - ``clk``
     - 2,130
   * - 14
     - ``apb_pclk``
     - 195
   * - 15
     - ``ts_clk``
     - 39

- In shift, ``test_mode`` and ``scan_en`` are held at 1 and all three clocks
  run at 100 MHz from the tester. ``test_mode`` holds the internal resets
  inactive and opens every clock gate except the sensor's, which stays shut.
- In functional operation the top level must tie ``test_mode`` and
  ``scan_en`` to 0. Both are static, and the models time neither.
- Every SDFH flop shifts out its inverted value (QN). The chain order file
  gives, for each flop from ``scan_in`` to ``scan_out``, its instance and the
  polarity of its scan input against the chain's ``scan_in``.

Power
-----

The block has three supplies: VDD and VSS for the logic and SRAMs, and VDDA
(0.7 V) for the sensor, which shares VSS. They enter from flip-chip bumps
over the block. Each bump is a 16 x 16 um pad on M9 over an M9 strap of its
net, on a 40 um grid for each rail, with VSS offset from VDD by 20 um in both
directions. The VDD site nearest the sensor carries VDDA instead.

.. list-table::
   :header-rows: 1

   * - Net
     - Bump sites, current layout
     - Abstract pins
   * - VDD
     - 39, each over a bundle of three 2 um M9 straps of VDD
     - M8 and M9 straps, and one ``CLASS BUMP`` port for each fed site
   * - VSS
     - 40
     - as VDD
   * - VDDA
     - 1, at (180, 100)
     - its own M9 and M8 straps and one ``CLASS BUMP`` port

The layout table lists the sites, and ``signoff/bumps.toml`` the feed points
that sign-off uses, both generated from the layout.

The block is flat, so the specification's whole static drop limit is its
own: 3% on VDD and VSS and 2% on VDDA, measured from the bump feed points.
The top level may add no drop of its own between a bump and the block's M9
straps, and must deliver the nominal supply at every site. In the recorded
sign-off run ``signoff-5`` of release 1.0 the block drew 201.6 mW on the
workload, and the static drop was 2.09% on VDD, 2.54% on VSS and 0.59% on
VDDA.

Sensor
------

The sensor macro lies inside the block with a 5 um halo. No wire of the top
level may cross the sensor or its halo on any layer. The abstract obstructs
M1 to M7 everywhere and M8 and M9 over this area, except the block's own
supply straps there. The position of the area is in the layout table. The
sensor's own views are described in the sensor views note and are delivered
beside the block's, with its GDS to come from its owners.

Checks of the views
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Negative case
   * - ``check-views-timing``
     - model and stand-alone constraints against the layout's port slack,
       func and shift at SS, TT and FF, 3 ps or the listed limit
     - a model with 50 ps more setup on ``cmd_valid``
   * - ``check-views-abstract``
     - abstract and GDS together: outline and notch, every signal pin on the
       same layer and place with its name, supply pins on drawn metal
     - an abstract with ``cmd_valid`` one layer up
   * - ``check-views-netlist``
     - the netlist's hash equals the one that the passing equivalence proof
       of the routed netlist recorded
     - the netlist with one line added

Release 1.1
-----------

Release 1.1 is a functional ECO on the layout of release 1.0. At the ports it
changes one field of the Send and the rules by which the engine takes a SCSI
response.

- The Send's Initiator Task Tag (ITT) carries the region key in bits [18:11],
  which were 0 in 1.0. These are ``tx_data`` bits [106:104] and [119:115] of
  the Send's second payload beat (the third beat of the packet). Bits [10:0]
  stay the task tag and bits [31:19] stay 0.
- The engine reads ITT bits [18:11] of a response on its tag beat (the second
  payload beat on ``rx_data``) and refuses a response whose key is not its
  region's. The target must therefore echo the whole ITT in its SCSI
  response, as iSCSI requires. A transport or target that rewrites it gets
  every response to a task with a region refused and counted in
  ``RKEY_FAIL``, and such a task completes only when its QP is flushed.
- A response that ends before its tag beat is dropped and counted in
  ``UNKNOWN_PKT``, as before, and no longer reaches task tag 0.

The ports, pins, outline, floorplan, port budgets and clock tree are those of
1.0. The ECO adds cells to the 1.0 layout and moves none of the pins. The
views are rebuilt from the ECO's routed layout (``make views-eco``, run
``views-eco-1``), and every figure marked *current layout* must be read again
from its tables. In that run the timing models of both modes matched the layout
at all 1,780 compared ports within 3 ps or a listed gap, and ``rx_data[154]``,
which now has a buffer at its pin, is no longer a listed gap.

Release 1.2
-----------

Release 1.2 is a new layout of the release 1.1 function. Ports, pins, the
outline, the floorplan, the port budgets and the resets are unchanged, and so
is the behaviour at the ports. What the top level sees differently:

- **Timing models.** Rebuilt from the new layout (run ``views-4``). Both
  modes match the layout at all 1,780 compared ports within 3 ps or a listed
  gap, at SS, TT and FF. The ``clk`` latency to the port registers moved by a
  few ps (see Clocks), and the port delays of the stand-alone constraints
  with it.
- **Power.** 101.0 mW on the workload at TT, against 201.6 mW in 1.1, with the
  44.3 mW of fixed macro figures included. Each SRAM's clock now stops when
  the SRAM is not accessed. The static drop is 1.52% on VDD, 2.11% on VSS and
  0.59% on VDDA.
- **Clock latency.** The register tree keeps its root and depth. The SRAM
  clocks arrive on average 29 ps ahead of the registers at FF and 62 ps at
  SS, which is inside the block and changes no port arrival. The ``clk`` pin's
  load and insertion delay are in the models.
- **Scan.** The chains are stitched again after the clock tree, along it, so
  the chain order table is new (see Scan). Chain lengths and ports are as
  before. The 32 spare flops are on no chain.
- **Spare cells.** 16 clusters of spare gates and flops sit in the block for
  metal-only changes. They change nothing at the ports.

Release 1.3
-----------

Release 1.3 is a functional ECO on the 1.2 layout, signed off by the whole
run ``signoff-8``. Its views are built from the ECO layout (``make views-eco``,
run ``views-eco-2``) and pass ``make check-views``: the timing models of both
modes match the layout at every port within 3 ps or the listed gaps at SS, TT
and FF, the abstract agrees with the GDS, and the netlist is the one that
``equiv-eco`` proved. Ports, pins, the outline, the place of every 1.2 cell,
the port budgets, the resets and the clock tree are unchanged. The ECO added
41 cells and resized 106 in place, so the base layers and the fill differ from
1.2. What the top level sees differently:

- **Send ITT.** The Send of every task now carries the task's generation in
  ITT bits [18:11], also for a command without data, where 1.2 sent 0. The
  read STag and read VA stay 0 without a region. The target must echo the
  whole ITT in its SCSI response, as iSCSI requires. A response whose
  generation or QP differs from its tag's latest task is refused and counted
  in ``RKEY_FAIL``, so a target that zeroes those bits leaves its task waiting
  for a later response or a flush.
- **Counters.** ``RKEY_FAIL`` now also counts responses from another QP to a
  task without a region, and responses with a stale generation to a tag whose
  latest task has no region or has completed.
- **Latency.** A command without data or with a failed list reads and writes
  its tag's RS word, which puts at least four cycles ahead of its Send or
  immediate completion. Data-in commands and the Write path are unchanged.
- **Views.** Every view is rebuilt from the ECO layout and replaces the 1.2
  set. The scan chains, their order and lengths are those of 1.2, since the
  ECO added no register. We did not compare the 1.3 timing models with the 1.2
  ones port by port.

Release 1.5
-----------

Release 1.5 is a new layout, on the 1.2 floorplan, of the 1.4 function with
the command port changed so that a flush is never held behind commands that
wait. Ports, pins, the outline, the port budgets and the resets' pins are
unchanged. What the top level sees differently:

- **Command port.** ``cmd_ready`` never falls for lack of a queued-command
  slot, so the first beat of every descriptor is taken (the interface note,
  section Admission, lists when it is low). A flush needs no slot, so it is
  taken as soon as the descriptors ahead of it have been taken or refused.
  Any other descriptor that finds no slot holds ``cmd_ready`` low behind its
  second beat. It is refused once 4,096 cycles pass in which no slot and no
  tag is freed, and each later one that finds no slot is refused at once
  until a slot or a tag is freed. A refused descriptor is consumed and
  completes with the new status ``ST_BUSY`` (0x0A), tag 0, with no Send. A
  flush descriptor not of four beats completes with ``ST_BAD_OPCODE`` and tag
  0, whether or not a slot is free. The host no longer has to place a flush
  within any number of descriptors, but it must go on accepting completions.
- **Refusal fence.** A ``ST_BUSY`` refusal fences the port. Until the refused
  descriptor is offered again and takes a slot, or a flush with its QP and
  handle arrives, every other descriptor but a flush is refused, slot or no
  slot, with the new status ``ST_FENCED`` (0x0B), tag 0, with no Send. The
  host offers every refused descriptor again, with its QP and handle, once
  it has accepted its completion, in the order of the completions, and after
  a ``ST_BUSY`` it posts nothing new until it has offered again those that it
  had posted ahead of the second offer. The Sends of each QP then keep their
  order (the interface note, section Admission, gives the host's duty). ``rst_n`` clears the fence and ``CTRL.enable`` does not. The
  completion of a refused descriptor, or of a flush descriptor not of four
  beats, frees no tag.
- **Views.** Every view is new, built from the layout of ``signoff-12`` and
  checked by ``make check-views`` (run ``views-8``). They replace the views of
  the first 1.5 layout (``signoff-11``, ``views-7``), which held 3,620 more
  hold cells; ports, pins, the outline, the port budgets, the resets and the
  scan chain lengths are the same. The netlist holds 30,106 scan flops. Power
  is 102.2 mW on the workload at TT, and the static drop is 1.62% on VDD,
  2.44% on VSS and 0.58% on VDDA.

Release 1.4
-----------

Release 1.4 is a new layout, on the 1.2 floorplan, of the 1.3 function with
three faults mended, signed off by the whole run ``signoff-9``. Its views are
rebuilt from that layout (``make views check-views``, run ``views-5``): the
timing models of both modes match the layout at every port within 3 ps or the
listed gaps at SS, TT and FF, the abstract agrees with the GDS, and the netlist
is the one that ``equiv-final`` proved. Ports, pins, the outline, the port
budgets and the resets' pins are unchanged. What the top level sees
differently:

- **Short last beat.** Bytes that a packet's last beat leaves empty (its
  ``mty``) are written as zero, and a response whose ITT bytes are missing
  reads ITT 0, where 1.3 used whatever those lanes held.
- **Command port.** Descriptors are taken whenever a slot is free, so
  ``cmd_ready`` no longer falls for lack of a tag, and a data-in command's
  fourth beat is no longer held for an admission place. Tags are given as
  commands leave the queue. A flush is taken behind waiting commands and
  cancels its QP's commands that hold a slot, which complete with
  ``ST_FLUSHED`` without a Send. It holds ``rx_ready`` and ``cmd_ready``
  low for the lengths that the interface note gives, and ``tx_`` must take
  the Sends of that QP's registered commands.
- **Reset.** ``sgl_arvalid``, ``pld_awvalid`` and ``pld_wvalid`` are low from
  the first edge that samples ``rst_n`` low, so the ``rst_n`` pin now reaches
  three registers beside its synchronizer, within the same one-period bound.
  ``rst_n`` must be low for at least four ``clk`` cycles, ``apb_presetn`` for
  two ``apb_pclk`` cycles, and ``ts_clk`` must run for three of its cycles
  while ``apb_presetn`` is low at power-up (see Resets).
- **Views.** Every view is new. The scan chains hold 29,951 flops, so their
  order and lengths differ from 1.3's (see Scan). Power is 101.7 mW on the
  workload at TT, and the static drop is 1.62% on VDD, 2.31% on VSS and
  0.59% on VDDA.

Open items
----------

- A generation repeats after 256 tasks of one tag, so a response that many
  tasks late still passes the owner check.
- The model reads the reset pins optimistically and loses the shared clock
  path credit on outputs (see Timing with the model).
- The SRAM and sensor layouts are abstracts in the GDS.
- The views' parasitics come from the layout tool's extraction, which the
  flow now runs with the platform's via resistance, as sign-off's own
  extraction does. The comparison of the views' parasitics with sign-off's
  was made on the earlier layout and has not been repeated.
