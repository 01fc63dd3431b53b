Pheasant-ISER design review
===========================

The plan was reviewed before design work from the requirements and the plan
alone. The reviewers worked concrete cases through it and reported only
faults they could show. Every fix below is in the plan and the interface note.
Bench runs are named as in the testbench, and floorplan checks by their
script.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 26 14

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Completion ahead of its data
     - A two-beat Write Only followed at once by its Send with Invalidate has its AW only in cycle 9, so a write count taken when the response arrives misses it. With several AWIDs, B responses can also return out of order.
     - serious
     - The response is a marker in packet order, writes use one AWID, packets retire when all their B responses are in, and the completion waits for every packet ahead of the marker.
     - ``ordering``
   * - Write after invalidate passes the key check
     - A Send with Invalidate accepted in cycle 0 and a Write Only with the same R_Key in cycle 4 reads RS in about cycle 7, before the invalidate's RS write lands in about cycle 8.
     - serious
     - A pending-invalidate list holds each response's region until its RS write lands, and the cycle-4 check compares against it.
     - ``invalidate``, RS pipeline model
   * - AW and W order broken by a page crossing
     - A 24-byte packet at page offset 0xFF0 issues its AWs in cycles 9 and 12, and the next packet's AW comes in cycle 11, so W beats pair with the wrong AW.
     - serious
     - PL entries e and e+1 are read together in cycle 7 from different banks, and the second AW leaves in cycle 10.
     - ``latency``, with an AW and W order assertion
   * - ``rx_ready`` ignores most stalls
     - One-beat packets every two cycles with ``pld_awready`` low for 10 cycles overflow the AW skid buffer while the staging buffer is nearly empty. A full completion queue and an RS hold stall nothing either.
     - serious
     - ``rx_ready`` is the AND of every downstream stall, with a 16-entry AW queue and high-water marks that leave room for 10 AWs and 10 beats.
     - ``backpressure``
   * - One MTU for every QP
     - QP A runs at 4,096 bytes and QP B at 1,024, so the Last of a 2 KB message on B is placed 4,096 bytes on, outside its region. An APB reset alone also reset the MTU under open messages.
     - serious
     - Each tracker entry keeps its message's MTU and DMA length, Middle and Last are bound-checked, and an APB reset never loads configuration.
     - ``mtu_mix``, ``resets``
   * - Page rule misses two-element lists
     - {0x10000, 512 B} then {0x20000, 4 KB} gives the page list [0x10000, 0x20000], so VA 512 maps to 0x10200, outside the list.
     - serious
     - Every element but the first starts on a page boundary and every element but the last ends on one.
     - ``errors``
   * - ``clk`` reset alone in mid-burst
     - An AW with AWLEN 7 is accepted and three W beats go out when ``rst_n`` drops ``wvalid`` with five beats owed, so the interconnect gives the next burst's beats to the old one.
     - serious
     - ``rst_n`` is the interface reset of every ``clk``-domain port, so the peers reset with the engine.
     - ``resets``
   * - Page-list ring stalls on its oldest list
     - With 64 KB commands and one slow command, the ring's head reaches that list after 128 later commands and registration stops with at most 496 entries live. A 2,048-page list also made head equal tail.
     - serious
     - First-fit allocation from a 2,048-bit bitmap, so any free run can be used.
     - ``workload``, with a long-lived command and a 2,048-page list
   * - Sensor too far from the hot spot
     - A sensor on the east edge sits about 33 um from the placement centroid at best and about 41 um in practice, against 30 um.
     - serious
     - The keep-out abuts the back of the STG pair's west column at the centroid's height, placed from the first global placement, and the VDDA bump moves with it.
     - ``flow/sensor_centroid.py``
   * - Regions too narrow for their columns
     - The command region, 159 um wide, needed 133.4 um of columns and three 14 um channels (175.4 um). The translation region, 71 um wide, needed 80.9 um.
     - serious
     - The outline is derived from the columns as well as the area, with 6 um routing gaps allowed, TC as one row of eight and QC in the lower-left.
     - ``flow/check_floorplan.py``, trial global route
   * - Sensor clock gate misses the disable
     - A gate enabled by the sensor enable alone never delivers the edge that samples the disable, and a test pin on ``scan_en`` passes the shift clock to the sensor.
     - minor
     - Enable ORed with a copy delayed two cycles, test pin tied low, enable ANDed with ``!test_mode``.
     - ``registers``, ``scan_sim``
   * - Staging row needs three channels
     - A row of back-to-back STG pairs needs three channels, which did not fit.
     - minor
     - STG is one facing pair of two-high columns against the east edge with an 18 um channel.
     - ``flow/check_floorplan.py``
   * - Grid gaps over the sensor
     - No M7 straps joined the M6 and M8 layers, both horizontal. VSS straps crossed the sensor's obstruction, and its supply pins lay inside it.
     - minor
     - M7 straps added, every M5 to M7 strap stops at the keep-out, sensor VSS from M8, obstruction open over the supply pins.
     - sign-off grid and drop checks
   * - Outline sized on plain flops
     - Swapping scan flops in after sizing raises utilization by about three points.
     - minor
     - The outline is sized on the scan-flop netlist.
     - ``flow/check_floorplan.py`` after the swap
   * - Write strobes lost in the staging buffer
     - The STG macros have no byte mask, so strobes made before the buffer are lost.
     - minor
     - ``axi_wr`` rebuilds ``wstrb`` and ``wlast`` from each burst's start address and byte count.
     - ``latency``, unaligned short writes checked byte for byte
   * - STag key wrap
     - The 8-bit key wraps after 256 registrations of one tag, so a stale STag could pass again.
     - minor
     - Round-robin tags make a wrap take 524,288 commands, and the interface note states it.
     - ``invalidate``, stale STag after re-registration

Second review
-------------

A second review of the revised plan found six more faults. Each fix is a
decision that the interface note and the RTL carry.

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 26 14

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Packet length unknown at the header
     - A 4 KB First ends 128 beats after its header, so an AW sized by counting beats leaves far past cycle 12. A packet shorter than announced leaves a burst waiting for beats that never come.
     - serious
     - The header beat carries ``pay_len``. Bursts and the MTU come from it, and ``rx_parse`` pads or truncates the payload to it and counts the mismatch.
     - ``latency``, ``errors``
   * - Regions still valid after a ``clk`` reset
     - SRAMs keep their contents through ``rst_n``, so a stale Write with an R_Key from before the reset passes the key check and writes memory the host has taken back.
     - serious
     - After every ``clk`` reset all RS and TC words are written invalid (256 cycles), and no ready or valid rises before that ends.
     - ``resets``
   * - A failed connection leaks tracker entries and commands
     - A QP that dies mid-message keeps its tracker entry and its tasks forever. After ``TRACKER_DEPTH`` such QPs no new message can open.
     - serious
     - A flush descriptor clears the QP's entry, invalidates its live regions and completes its tasks with ``ST_FLUSHED``. A new First replaces its QP's entry.
     - ``flush``
   * - Admission counts commands instead of QPs
     - One QP with 32 reads outstanding holds one tracker entry but blocks every other QP, although 2,048 tags are free. A page-list table sized to ``TRACKER_DEPTH`` lists also caps live regions at 32.
     - serious
     - ``cmd_intake`` limits the QPs with outstanding data-in commands to ``TRACKER_DEPTH``, and the page lists use a 2,048-bit first-fit bitmap.
     - ``workload``
   * - A QP can write into another QP's region
     - The target on QP B sends a Write Only with the R_Key advertised to QP A, which passes the key check and overwrites A's buffer. A Middle that arrives after A's response is not checked against the pending-invalidate list.
     - serious
     - RS records the owning QP index and the cycle-4 check compares it. Every Write, not only a First, is checked against the pending-invalidate list.
     - ``errors``, ``invalidate``
   * - Configuration lost after a ``clk`` reset alone
     - ``rst_n`` alone clears the ``clk`` copy of the configuration, which is loaded only on an APB write, so the engine stays disabled or serves the wrong QP window until software writes again.
     - serious
     - After its reset the ``clk`` side asks the APB domain for the configuration, and nothing is accepted before it arrives.
     - ``resets``

Review of the landing-zone floorplan
------------------------------------

The floorplan was changed after sign-off found the port registers under the
``rx_`` pins clocked late. The changed plan put STG in one row along the south
edge, PL on top of it and a free landing zone under the ``rx_`` pins. One
reviewer who had no part in it worked cases through it from the requirements
and the plan alone and found five faults. The arrangement was laid out in
parallel, and its global route failed on the staging buffer's output select,
so the first macro arrangement was kept with the ``rx_`` pins moved over the
free mouths. The table gives what became of each finding.

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 26 14

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Landing zone and STG channels too small
     - The zone has 5,906 um2 of rows and must hold about 5,000 um2 of ``rx_parse``, ``msg_tracker`` and ``realign`` cells, 85%. The spill needs 1,208 um2, and the two 14 um channels have about 1,033 um2 left after the staging buffer's capture and W registers. ``place_addr`` and the east PL interface are not counted at all.
     - serious
     - The south-row arrangement was dropped. The first arrangement keeps the 50 um strip and the 18 um channel, and the ``rx_`` pins now stand over them only.
     - floorplan run record, placement and global route
   * - Sensor VSS pins without a VSS M8 strap
     - VSS M8 bundles sit only on the bump rows (y 76 to 84, 116 to 124, 156 to 164 in that plan). For sensor centres between 98 and 107 um or 133 and 147 um none crosses the sensor, and the M5 to M7 straps stop at its keep-out.
     - serious
     - The sensor feed draws its own VSS M8 strap across the sensor's VSS pins and joins it to the nearest VSS M9 bundle, wherever the sensor stands. The plan now says so. Rows stay south of the keep-out in the kept arrangement.
     - sign-off grid and LVS checks, the floorplan check
   * - Clock root inside a macro, and distances not similar
     - The sink centroid (96, 150) lies inside the top RS bank, and the nearest free row is 22 um north. From there the port groups are 114 to 328 um away, not at similar distances.
     - minor
     - The root buffer is placed at the centroid and then legalized to the nearest free row, and the clock stage prints where it stands. The plan no longer claims equal distances: the tree balances the latency, and our clock report measures each edge's port registers against the mean.
     - own clock report at every stage, sign-off clocks check
   * - RS and PL access steps not tied to registers
     - Read literally, "registered cycle-2 address and cycle-3 read" adds a cycle before the cycle-4 checks, so the first AW leaves in cycle 11, and the RS path is 167 to 273 um long, not 80 to 150 um.
     - minor
     - The distances belonged to the dropped arrangement. In the kept one the RS and PL interface registers stand in the strip beside the PL pair, as in the layout that met setup in sign-off, and the pipeline table is unchanged.
     - bench ``latency``, sign-off slack
   * - VDD drop estimate over the limit, unstated
     - The plan's estimate for the new grid is 3.06% on VDD against 3%, and the estimator read the first layout 0.86 times (VDD) and 0.62 times (VSS) of the sign-off figures, so VDD may pass or fail.
     - minor
     - The plan states the estimate, its calibration and its uncertainty, and names the next grid step if sign-off reads over 2.7%.
     - sign-off ir

Faults found after release 1.0
------------------------------

The bench work on release 1.0 found three faults in the response rules. They
came from testbench cases and not from a review, and release 1.1, a
functional ECO on the 1.0 layout, fixes what fits in it.

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 26 14

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Short response names task tag 0
     - A response that ends on its header beat or its first payload beat is padded with zero beats, so its tag is 0. A live tag-0 task of the same QP whose Send has left completes on it before the rest of its data.
     - serious
     - Fixed in 1.1. ``rx_parse`` flags a response cut before its tag beat, and cycle 4 drops it uncounted, since ``UNKNOWN_PKT`` has counted it. It touches no task, region, pending-invalidate entry or tracker entry.
     - ``case_short_responses_live_tag`` in ``errors`` and ``ordering``
   * - Late response of a reused tag taken by the next task
     - After one pass over the tags, a late copy of the first task's response arrives on the same QP once the next task's Send has left. Tag and QP match, so the next task completes on it before its own data arrive.
     - serious
     - Fixed in 1.1 for a next task with a region: the Send's ITT carries the region key in bits [18:11], and the owner check refuses a response whose key differs and counts it in ``RKEY_FAIL``. Open for a next task without a region, whose RS word is invalid. Closing it needs a generation for every task in the TC word and carried with the marker to ``resp_ctrl``, about 40 registers and 100 gates, more than the ECO places near its cone, so it waits for the next full layout.
     - ``case_late_responses_next_key`` in ``errors`` and ``ordering``, for tasks with a region
   * - Duplicate response keeps its pending-invalidate entry
     - A duplicate of a task's own response carries the task's own key, so while the region is valid it passes the owner check and makes an entry that it keeps until it retires. A new task of the tag that registers, sends its Send and receives Writes in that time has those Writes refused.
     - minor
     - Open. The key check does not reach it. Closing it needs the key in the pending-invalidate entry and a key compare in the Write check.
     - none, no bench case reaches it

Review of the release 1.2 plan
------------------------------

A fresh reviewer worked the release 1.2 section of the plan from the
requirements and the plan, with the scripts and Liberty at hand, and ran
nothing. Two findings had already shown in our own trial layout (run
``trial-1.2``), and the fix of the scan port buffers was in the scripts before
the review ended.

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 26 14

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - SRAM gate too weak for a far pin
     - Free rows lie up to 85 um from the clock pins of the TC macros. An ICGx5 gate there drives the 25 fF pin and about 16 fF of wire, which its TT table puts near 78 ps of slew against the 60 ps limit.
     - serious
     - The second ECO round gives the gate an SLVT twin wherever a clock pin reads over 55 ps at TT on extracted wires. Sign-off's clocks check on the trial layout decides whether a buffer after the gate is needed.
     - sign-off clocks check (run ``trial-1.2``, then the whole run)
   * - Scan restitch bypasses the port buffers
     - The restitch after the tree hung each chain's first flop on the ``scan_in`` port net and moved each ``scan_out`` terminal onto the last flop's net, leaving the port buffers without loads and the ports driven by functional flops.
     - serious
     - Fixed in the scripts. The restitch joins the inner sides of the port buffers and removes the buffers that the old chain links left without loads (38 in the trial). The floorplan check reads the final layout in the whole sign-off run.
     - ``make scan-sim`` and the floorplan check on ``final.def``, sign-off electrical check
   * - Gate enable setup has no budget
     - The gate samples its enable at its own clock edge, which comes the lead plus the gate's delay ahead of the registers' mean, so every ``ce`` path is about 130 ps tighter than its ``ce_in`` check in 1.1, where 28 to 117 ps were left after hold cells of up to 200 ps.
     - moderate
     - Measured instead of budgeted: with the SRAM hold cells gone the trial layout met setup at SS with every gate enable, so no enable moved a cycle. The plan now says so, and a stated RTL change with a registered enable remains the way out if a later layout misses.
     - gating checks in sign-off slack (run ``trial-1.2``)
   * - Spare cells too few for either known ECO
     - The 1.1 patch needed 9 flops and 289 cells, most in ``place_addr``, and the open generation fix about 40 registers and 100 gates. The four clusters at the response logic hold 8 flops and 80 x1 or x2 gates, with no tie-high and no strong buffer.
     - moderate
     - Not changed in 1.2, which meets the issue's count (320 gates of the 1.1 kinds, 32 flops). The plan states that the spares serve a change of one or two registers a cluster, and that a larger change stays a base-layer ECO as in 1.1. Listed in the README.
     - none
   * - Hold-cell target not derived
     - The plan gives a fix for each class but no expected count, and the SRAM inputs alone are about 4,400 pins.
     - minor
     - Measured on the trial layout: 7,174 hold cells (SRAM inputs 717, scan inputs 28, register D 5,261, ports 350, other 818).
     - ``flow/hold_classes.py`` on the routed netlist of each run
   * - Base sections of the plan contradict 1.2
     - Clock tree and scan still hangs the SRAM pins at register depth and stitches by location only.
     - minor
     - Updated with the release.
     - none
   * - Silent on spare flops in equivalence, on activity at gated clock pins and on the lead after routing
     - The sign-off equivalence matches registers with the synthesized netlist, which lacks the spare flops. The saving needs the workload's activity on the gated clock pins. The lead is set on placement estimates.
     - minor
     - Measured: sign-off equiv and our own ``equiv-final`` pass with the spare flops, the power check reads the gated pins' activity from the workload (the SRAMs draw 24 uW to 1.9 mW each), and the routed clock report gives each SRAM's arrival.
     - sign-off equiv and power, ``equiv-final``, clock report of ``6_eco``

Review of the release 1.3 plan
------------------------------

A fresh reviewer worked the release 1.3 section of the plan from the
requirements, the issue, the interface note's change and the RTL patch, with
the scripts and the trial's outputs at hand, and ran nothing but reads. The
reviewer found no fault in the RTL change, traced both rules through every
kind of task, the RS arbitration, flushes and reset, and found sixteen faults
in the plan, its ECO method and the notes.

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 26 14

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Reach criterion unsound
     - Reach is the distance from a cluster to the centroid of a gate's pins, which ignores how far apart the pins are (76 and 81 um for two groups), and the slack is the changed endpoint's old slack rather than the tapped nets' arrival. The trial missed setup by up to 87 ps.
     - moderate
     - Kept as the choice of cluster, and stated as too weak for timing. The repair stage mends the changed paths on extracted wires, and the sign-off slack decides.
     - ECO run record, sign-off slack
   * - Metal-only given up after one trial, split not stated
     - No x2 spare kinds as drivers, no other sites were tried, and the plan gave no count of added and resized cells or the layers that change.
     - moderate
     - Not tried for lack of time. The record gives the split (spare gates, cells added and resized, base layers and fill change).
     - ECO run record
   * - Repair not limited to the changed paths
     - The repair runs on the whole block, so any path under its margin or any net with a slew miss could gain cells, and resized cells can move.
     - moderate
     - Kept. Every other path of the 1.2 layout has more slack than the 30 ps margin, and the record lists every added and resized cell. A 1.2 cell that the repair grows keeps its new size only where it fits at its 1.2 origin, so none moves, and the frozen check's placement item proves it.
     - sign-off frozen check, ECO run record
   * - Frozen table and comments contradict the plan
     - The frozen table kept ``base_layers`` and said the ECO only connects spares, and the ECO make file said no cell is added.
     - moderate
     - Fixed: ``base_layers`` is dropped, the moved cells are named with a reason, and both comments describe the repair.
     - sign-off frozen check
   * - No tests named
     - The plan named no test for either rule and no 1.2 run in which they fail.
     - moderate
     - Fixed: the plan names ``case_late_responses_no_region`` and ``case_duplicate_in_retirement`` and the run ``bench-1.2-cases``.
     - ``errors`` and ``ordering`` runs
   * - Base sections still describe 1.2
     - Responses and ordering and Units still listed both faults as open and the key as counted by registrations.
     - moderate
     - Fixed in the plan.
     - none
   * - Counts do not match the tool
     - The plan's points by unit added up to 72 of 84, and the pin-move table did not match the patch.
     - minor
     - The counts now come from the patch and the spare log, in the ECO run record.
     - ECO run record
   * - Nothing proved before layout
     - Nets are taken as equal when they agree on random patterns, so a function that differs in rare states gets through, and the plan said nothing of a failed proof.
     - moderate
     - Confirmed by the trial patch, which differed in rare patterns, and again by ``signoff-7``, whose patch passed the screen and failed the proofs. The search now uses 8,192 patterns, half with each bus all zeros, all ones or random on its own, takes a layout net for a 1.3 net only if a second, independent set agrees, and copies a net that random values never set instead of tying it. ``make check-eco`` screens the routed netlist on three fresh sets (it fails on four trials and on 1.2) before ``equiv-eco`` and sign-off prove it.
     - ``check-eco``, ``equiv-eco``, sign-off equiv and rtl
   * - Hand fix rests on generated names
     - The hand fix named the buffered copies of the two nets and the flow never checked them.
     - minor
     - Fixed: the fix names the nets ahead of the buffers, and the build runs ``flow/eco_pending_net.py`` and stops if they no longer carry ``c4_pending``.
     - ECO build
   * - Dead logic in ``fast_reg``
     - The ``state != IDLE`` term of ``out_region`` decides nothing in 1.3.
     - minor
     - Fixed: the term is removed.
     - RTL patch
   * - Latency of tasks without a region unstated
     - A command without a region now takes at least four more cycles to its Send or immediate completion.
     - minor
     - Stated in the interface and integration notes. No bench run measures a burst of such commands.
     - none
   * - Tag without a task since reset unstated
     - A response to such a tag is compared with generation 0 and QP index 0.
     - minor
     - Stated in the interface note, and the reference model follows it.
     - ``invalidate`` run
   * - Leftover text in the interface note
     - A dropped response still pointed to an exception that no longer exists, and the invalidate window no longer needs its "may be counted" clause.
     - minor
     - Fixed.
     - none
   * - Small margin of the second rule, no check
     - The entry leaves at W+3 and the tag is free at W+5 at the earliest, so a shortcut in the completion path would reopen the fault silently.
     - minor
     - Stated in the plan, and ``resp_ctrl`` asserts that no entry names a tag whose task starts.
     - assertion in ``resp_ctrl``
   * - Refused response for a zeroed ITT
     - A task whose target zeroes ITT bits [18:11] never completes until a flush.
     - minor
     - Stated in the interface and integration notes.
     - none
   * - ECO pictures cover only the spare clusters
     - The repair adds and resizes cells elsewhere, which the pictures did not show.
     - minor
     - The pictures also show a window around each added cell of the repair.
     - ``make eco-pictures``

Review of the release 1.4 plan
------------------------------

A fresh reviewer worked the plan's release 1.4 section from the requirements
and the plan alone, without the RTL, the interface note or any run, and
reported twelve faults, five of them serious. Three of the serious ones rest
on rules that the interface note already states and the plan did not repeat,
so the reviewer could not see them. The plan now points to them.

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 26 14

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A response cut inside its tag beat names tag 0
     - A response whose last beat ends before payload byte 47 has its ITT read as 0. If tag 0 holds a live task of the same QP at generation 0, the owner check passes and that task completes with the cut response's status.
     - serious
     - None in 1.4. Missing bytes read as zero is the interface note's rule for every short packet, and a cut ITT is therefore refused only when tag 0's QP or generation differs (once in 256 tasks of tag 0 it does not). Listed as a weakness.
     - ``case_response_without_itt`` (the refused case)
   * - Other outputs stay high for three cycles of reset
     - ``tx_valid``, ``cpl_valid``, ``cmd_ready`` and ``rx_ready`` fall only with the unit replicas, and after a one-cycle pulse ``axi_wr`` raises ``pld_awvalid`` again for an AW that its reset then forgets.
     - serious
     - The three AXI4 valids follow the AXI4 reset rule. The other ports' peers are reset with ``rst_n`` and the interface note gives their fourth-edge rule. The interface note now requires ``rst_n`` low for at least four ``clk`` cycles, which covers the pulse.
     - ``case_axi_valids_in_reset``, ``resets`` run
   * - Late response to a flushed task
     - A response to a task that the flush completed after its Send left passes the owner check on the invalid RS word and completes the task twice.
     - serious (plan gap)
     - No fault: a response is taken only while the TC word names a live task, and the flush clears it (interface note, Responses). The plan now says so.
     - ``flush`` run (``case_flush_between_responses``)
   * - Writes behind the flush marker
     - A Middle just behind the marker finds its tracker entry and is placed after the task completes.
     - serious (plan gap)
     - No fault: the receive side stalls from the flush's last beat until the QP's regions are invalid, so a packet behind the marker is checked after the invalidation and dropped. The plan now says so.
     - ``flush`` run
   * - Tag held before registration keeps its old words
     - A stale copy of the previous task's response arrives while the tag's next command waits for admission, and completes the tag.
     - serious (plan gap)
     - No fault: the copy finds the TC word of a completed task and is dropped, as in 1.3. The window is longer now, which the rule does not depend on.
     - ``ordering`` run
   * - Crossings of the walk, report and admission
     - A slot freed between the walk's read and its mark keeps a stale cancel, a stale report holds a later flush, and a cancel that meets an admission leaks a place.
     - minor
     - Held by the RTL: the mark reads the slot's state in its own cycle, taking a slot clears both flags, and the cancel is frozen at admission so that the count and the token agree. The plan now states it.
     - ``flush`` run
   * - End of a flush undefined
     - A command of the flushed QP taken right after the flush could be flushed too.
     - minor
     - Descriptors behind the flush are taken only after its completions are queued. Stated.
     - ``flush`` run
   * - Header beat with ``eop``
     - Cleared bytes in the header would read as zero fields.
     - minor
     - No fault: a header beat is whole, and ``mty`` is ignored on it (interface note, Transport header beat). A Write with ``eop`` on its header beat and ``pay_len`` above zero has its bytes written as zero, which is the note's rule for missing bytes. Only payload beats are cleared.
     - ``case_write_short_last_beat``
   * - Direct path from ``rst_n``
     - The new path has no budget, is long, and the crossing check must know it.
     - minor
     - Bounded by the existing ``set_max_delay`` of one ``clk`` period from the pin, with reasons, and listed as its own crossing. ``test_mode`` blocks it.
     - sign-off crossings and timing
   * - The transport must take a dead QP's Sends
     - The flush waits for the Sends of commands that have their pages.
     - minor
     - Stated in the interface note as a requirement on ``tx_``.
     - none
   * - Cancelled queued commands can complete after the flush
     - A host that waits for them before its next flush can wait long.
     - minor
     - Stated in the interface note.
     - ``case_flush_frees_tags``
   * - Area figures incomplete
     - The plan counted the walk only.
     - minor
     - The plan gives the synthesis count of the whole change.
     - synthesis

Review of the release 1.5 plan
------------------------------

A fresh reviewer worked the plan's release 1.5 section from the requirements
and the plan alone and reported seven faults, one of them serious. The plan
and the RTL took the fixes of the first three before the layout.

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 26 14

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Refusals under healthy load
     - With reads on 27 QPs and 26 admission places, the head waits a whole target round trip for a place, the slots fill, and a descriptor is refused every 4,096 cycles while 26 of 2,048 tags are in use.
     - serious
     - The count starts again whenever a slot or a tag is freed, so it measures a command path that does not move. Every accepted completion frees a tag. The limit stays fixed, since a register for it would be a new feature.
     - ``case_no_refusal_while_moving``
   * - A flush behind many refused descriptors
     - With 100 descriptors ahead of the flush, each waits 4,096 cycles, and the flush is taken after about 341 us.
     - moderate
     - After a refusal, every later descriptor that finds no slot is refused at once until a slot or a tag is freed.
     - ``case_refused_ahead_of_flush``
   * - Short flush with a free slot
     - A two-beat flush that finds a free slot becomes a task with a tag, so its outcome depends on the slots, and a later flush of its QP completes it with ``ST_FLUSHED``.
     - moderate
     - Every short flush completes from ``cmd_intake`` with ``ST_BAD_OPCODE`` and no tag, and never takes a slot. The walk starts only after a full flush's last beat. The case's hang does not arise, since a queued task never holds the port.
     - ``case_short_flush_without_slot``
   * - ``cmd_ready`` rule incomplete
     - The plan's rule leaves out the full port register and skid, ``engine_ready`` after reset, and a one-beat descriptor at the head.
     - moderate
     - The interface note gives ``cmd_ready`` as one complete list. The skid holds whatever beat follows the head, and the beat count follows ``cmd_last``, so a one-beat head is handled as before.
     - ``resets`` and ``backpressure`` runs
   * - Slot freed in the cycle of the refusal
     - Taking and refusing in one cycle would give two completions for one handle.
     - moderate
     - No fault: the choice reads the slot state of the cycle before, so exactly one of the two happens. The interface note states the counting rule and when the completion is queued.
     - ``case_refusal_timing_sweep``
   * - Transport that waits for the receive side
     - A transport that holds a Send until it has taken inbound packets would never see ``rx_ready`` rise during a flush's wait.
     - minor
     - Stated in the interface note: ``tx_`` takes the Sends whatever the state of ``rx_ready``.
     - none
   * - Area figure
     - The plan's 150 cells is about half of what the items need.
     - minor
     - The plan gives the synthesis and layout counts of the change.
     - synthesis

Review of the release 1.5 refusal fence
---------------------------------------

A fresh reviewer worked the plan's subsection "Order after a refusal" from the
requirements and the plan alone and reported eleven faults, three of them
serious. Five more cases were worked and are not faults, and they close the
table. The plan and the RTL took the fixes of findings 1, 2, 3, 5 and 7 and
the plan's text those of 4, 9 and 10 before the layout. Findings 6, 8 and 11
keep the design as it is, for the reasons given. A finding without a case
name in the last column has no testbench case.

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 26 14

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A flush that the host did not send for the refusal ends the fence
     - The host posts A (QP 1), B (QP 2, CmdSN n), F (a full flush of QP 1 for a timeout of its own) and C (QP 2, CmdSN n+1) before it has seen any completion. A is refused with ``ST_BUSY`` and sets the fence, and B completes with ``ST_FENCED``. The first beat of F ends the fence, the flush frees QP 1's slots, and C is taken and sent. On the ``ST_BUSY`` the host follows the stated duty and offers B and C again, taking both for fenced. B leaves after C on QP 2, and C is sent twice.
     - serious
     - Fixed. A flush ends the fence only when it carries the fenced QP and handle, which the host knows only from the ``ST_BUSY`` completion. Any other flush leaves the fence set.
     - ``case_fence_independent_flush``
   * - The handle alone ends the fence
     - The host numbers handles per QP (a send-queue index). A (QP 1, handle 7) is refused with ``ST_BUSY``. Already posted behind it are X (QP 2, handle 7) and Y (QP 1, handle 9). A Send leaves and frees a slot, X has the fenced handle, so it is taken and ends the fence, and Y is taken next. The host then offers A, X and Y again. Y is sent ahead of A on QP 1, and X and Y are sent twice. A host that gives the re-offer a fresh handle (its new ring position) never ends the fence, and every non-flush descriptor of every QP is refused until it flushes QP 1.
     - serious
     - Fixed. The fence ends on a descriptor whose QP and handle both match. The interface note states that the second offer carries the refused descriptor's handle, and that the host gives that handle to no other descriptor of the QP meanwhile.
     - none: the testbench's model keys tasks by handle alone and cannot hold two commands with one handle
   * - The fence has no handle register of its own
     - The area paragraph lists one 32-bit handle, which the held completion already needs for every refusal. The counter (12), refusal flag (1), two handles (64), the fenced QP (24, or 9 as an index), the fence flag (1) and the eight queue flags come to 110 (95) flops before the completion register holds any status, against the 95 reported. If the fence shares the held handle, B's ``ST_FENCED`` overwrites it, A's re-offer no longer matches and completes with ``ST_FENCED``, and A is never sent. The target then waits on A's CmdSN and holds every later command of QP 1, while B's re-offer matches and ends the fence.
     - serious
     - Fixed. The fence has its own flag, 32-bit handle and 24-bit QP registers, apart from the held completion. Synthesis and the layout are run again, and their counts are in the plan's area paragraph.
     - ``case_order_after_refusal``, in which nine fenced descriptors follow the refusal and the second offer must still be taken
   * - ``ST_FENCED`` names tag 0
     - ``ST_BUSY`` completes with no tag and the queue's no-tag flag, but ``ST_FENCED`` is given tag 0. If a fenced completion is queued as a task's, its acceptance frees tag 0 while tag 0 holds a live task, may release an admission place, and restarts the refusal counter. A host that keys completions by tag also sees a second completion for tag 0's task.
     - moderate
     - Not a fault of the design: a fenced descriptor completes through the held completion register with the no-tag flag, as ``ST_BUSY`` does. The plan now says so.
     - ``case_refused_ahead_of_flush``, in which two fenced completions must free no tag
   * - A re-offer is refused at once while the path moves
     - A is refused at cycle T. At T+200 a tag is freed, the head of the queue takes it and starts its fetch, and its slot is freed only when its Send leaves, some hundreds of cycles later. The re-offer of A arrives in between. The fence refuses it at once with ``ST_BUSY``, where the counter rule would have let it wait a few hundred cycles for the slot. Every such round costs a completion and a host round trip with every QP fenced.
     - moderate
     - Fixed. A descriptor with the fenced QP and handle is judged as if no fence were set: it waits for a slot under the count and is refused at once only while no slot or tag has been freed since the refusal.
     - none
   * - The fence is not shown and its reset is not given
     - The host driver restarts with ``CTRL.enable`` at 0 and then 1 and no ``rst_n``, while the fence is set for a command whose ``ST_BUSY`` the old driver took. Every descriptor of the new driver completes with ``ST_FENCED``, it holds no ``ST_BUSY`` to act on, and no register names the fenced QP or handle, so nothing is sent until it happens to flush that QP. The plan also does not say whether ``rst_n`` clears the fence, which decides the first descriptor after a reset.
     - moderate
     - Partly taken. ``rst_n`` clears the fence and ``CTRL.enable`` leaves it set, since clearing it would let posted descriptors overtake as in the first finding; the plan and the interface note say so. No status register is added, since a register is a new feature. A host driver that restarts without ``rst_n`` must keep the ``ST_BUSY`` completions it has taken. Listed as a weakness.
     - none; every case starts after a ``clk`` reset, which a fence left by the case before would fail
   * - A fenced descriptor takes a slot for a cycle
     - The fence is set and slot 5 is the only free one. B, without the fenced handle, takes slot 5 in cycle t, and the compare releases it in t+1. The plan does not say whether that release counts as a freed slot (it would restart the counter and end the refusal mode though nothing moved), whether slot 5 enters the queue of taken descriptors in t (an empty queue would give B a tag and a Send, and the host offers B again, a duplicate), or what a first beat in t+1 sees, since the choice reads the slot state of the cycle before. It also contradicts "It takes no slot".
     - moderate
     - Fixed as suggested: the QP and handle compare gates the slot's take in the take cycle, so a fenced descriptor never takes a slot. Its beat 0 may be written into the free slot, which stays free, as a flush's is.
     - ``case_refusal_timing_sweep``, in which the descriptor behind a refusal is fenced with a slot free at its first beat
   * - A short flush of the fenced QP ends the fence
     - The host's recovery flush of QP 1 has ``cmd_last`` on its second beat. Its first beat ends the fence, and it then completes with ``ST_BAD_OPCODE`` and flushes nothing. The fence is gone though QP 1 was neither recovered nor offered again, and the outcome of a short flush now depends on the fence.
     - minor
     - Kept. With the first finding's fix only a flush that carries the fenced QP and handle ends the fence, so the case needs a malformed flush written for that purpose. The interface note states that such a flush ends the fence whatever its length. Ending it at the last beat would need a compare in the cycle that releases a flush outside the window, which takes the next first beat at once.
     - none
   * - Set and end cycles stated loosely
     - The plan decides both at a first beat, but the counter refusal sets the fence at the 4,095th cycle of the wait, and the handle compare ends it "after the take". With a registered compare the end is seen at t+1. A one-beat descriptor right behind a one-beat re-offer taken in t is judged in t+1 on the old fence and completes with ``ST_FENCED`` with no ``ST_BUSY`` ahead of it, which by the stated duty asks nothing of the host, so that command is never sent.
     - minor
     - Not a fault of the design: the set and the end are both decided at the first beat that causes them, from a compare that is not registered, and the next first beat is judged a cycle later at the earliest. Only the refusal of a fenced descriptor that finds no slot uses a registered compare, of the same beat. The plan now gives the cycles.
     - ``case_refusal_timing_sweep`` sweeps a freed slot around the refusal, not the next first beat
   * - Cost of the fence understated
     - Descriptors are refused anyway only until the first slot or tag is freed, but the fence lasts until the re-offer arrives. A flush of the dead QP (not the fenced one) frees its slots at T, and every descriptor of every QP offered until the re-offer arrives, about 2,400 cycles at a 2 us host round trip, is refused, costs its beats and a completion and is offered twice. The number of QPs with a refusal outstanding is also bounded by the 512 QPs served.
     - minor
     - Taken in the plan's text: the cost is a host round trip of refusals on every QP, and a fence per QP would need about 16,000 registers.
     - none
   * - Order of no-tag completions
     - "Behind the TC and immediate completions" can be read as a lower priority. Under the fence every descriptor makes a no-tag completion, and a steady stream of TC completions would hold ``ST_BUSY`` or ``ST_FENCED`` in the register, and with it the port and any flush behind it.
     - minor
     - Not changed and not examined in this release: the completion queue's arbitration is that of the 1.5 plan, section Port and refusal. Listed as open.
     - none
   * - Later descriptors judged before the set
     - A descriptor behind A might be taken while A waits.
     - none
     - No fault: the head holds the port for its whole wait, with its second beat in the skid, so nothing behind A is judged before the refusal.
     - none
   * - ``ST_FENCED`` ahead of ``ST_BUSY``
     - The host might see a fenced completion before the ``ST_BUSY`` that explains it.
     - none
     - No fault: the next descriptor is not judged until the held completion has gone to the queue, so ``ST_BUSY`` precedes every ``ST_FENCED`` it covers, given the order of the previous finding.
     - none
   * - A flush behind fenced descriptors
     - A flush might wait on the fence.
     - none
     - No fault: a flush is never fenced, and each descriptor ahead of it costs its beats and one completion, bounded by the host's acceptance as in release 1.5.
     - none
   * - Re-offer before its own ``ST_FENCED`` arrives
     - The host offers B again without waiting, so two completions carry B's handle.
     - none
     - No fault: B's ``ST_FENCED`` is queued before the re-offer is judged and asks nothing, so the host can ignore it.
     - none
   * - Send order after the take
     - A command taken after A might be sent before it.
     - none
     - No fault: taken commands leave the queue in order, and registration and the Send builder hold one task each, so the Sends of a QP keep the take order.
     - none
