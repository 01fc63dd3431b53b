Pheasant-ISER plan
==================

Pheasant-ISER is the iSER initiator engine of the dual-port 200 GbE RDMA
adapter, with one instance per port. We build it as one flat level,
``pheasant_iser``, in ASAP7 at 1.2 GHz. It holds about 80,000 cells, 32 kit
SRAM macros and the thermal sensor, which is a black-box macro
(``thermal_sensor``) with views we write ourselves. There are no hardened
partitions, so flat timing across a hierarchy does not apply and the whole
IR-drop limit belongs to this level.

The engine has two paths. The command path takes a 128-byte descriptor,
allocates a task tag, fetches the scatter list, registers it as a memory
region with a fresh STag and sends the iSCSI BHS with its 28-byte iSER header
to the RoCE transport. The placement path matches each inbound RDMA Write
against a tracker of open messages, computes its address, realigns the
payload and writes it through an AXI4 master. When the SCSI response arrives,
the region is invalidated and a 128-bit completion goes to the host. What is
seen at the ports and registers is specified in the interface note.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Contents
   * - ``clk``
     - 0.833 ns
     - 10 ns
     - all engine logic and the 32 SRAMs
   * - ``apb_pclk``
     - 10 ns
     - 10 ns
     - APB registers
   * - ``ts_clk``
     - 50 ns
     - 10 ns
     - sensor control and capture, sensor clock pin

The clocks are asynchronous to each other. Setup uncertainty is 25 ps and
hold uncertainty 8 ps on every clock in both modes. Setup is signed off at SS
(0.63 V, 100 C) and hold at SS and FF.

- The modes are ``func`` and ``shift``. In ``shift`` the tester drives all
  three clocks at 100 MHz with ``test_mode`` and ``scan_en`` high.
- Resets are synchronous. ASAP7 has no scan flop with an asynchronous reset,
  so every register has a synchronous reset or none, and only control state is
  reset.
- ``rst_n`` resets the ``clk`` domain and is the interface reset of every
  ``clk``-domain port. ``apb_presetn`` resets the ``apb_pclk`` and ``ts_clk``
  domains. Each reset passes a two-stage synchronizer in its own domain, and
  the ``clk`` reset then a registered tree with one replica for each of the 14
  units. ``test_mode`` holds the internal resets inactive.
- After a ``clk`` reset, ``rs_arb`` and ``tc_store`` write every RS and TC
  word invalid, eight banks in parallel (256 cycles), and the ``clk`` side
  asks the APB domain for its configuration. ``engine_ready`` is the AND of
  the two initializations and the configuration load, and gates every
  ``clk``-domain ready and valid.
- Configuration lives in the APB domain and status is mirrored there, so APB
  accesses never wait on ``clk``. The ``clk`` domain loads configuration after
  its own reset and after each APB write, never because of an APB reset.
- Crossings are two-flop synchronizers and request and acknowledge handshakes
  with held data, behind ``sync_bit`` and ``cdc_handshake``. Each crossing
  path is bounded by ``set_max_delay -ignore_clock_latency`` of 0.833 ns with
  ``set_false_path -hold``.
- Clock gates are the kit's ICG behind ``clock_gate``, with the test enable
  driven by ``scan_en | test_mode``. The sensor's gate is the exception. Its
  test pin is tied low and its enable is the sensor enable ORed with itself
  delayed by two ``ts_clk`` cycles, ANDed with ``!test_mode``. The sensor
  therefore sees the edges that sample a disable and never sees the shift
  clock.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Memories
   * - ``cmd_intake``
     - takes descriptors into one of 64 slots, gives tags in order as commands leave its queue, admits data-in commands through a QP table of at most ``TRACKER_DEPTH`` QPs, cancels a flushed QP's commands and passes flushes on
     - QC write
   * - ``sgl_fetch``
     - AXI4 reads of each scatter list, page-rule checks
     -
   * - ``fast_reg``
     - page-list allocation (2,048-bit bitmap, first-fit run), page-list build, RS write with the next key, completion of a cancelled task before its pages
     - PL and RS write
   * - ``hdr_build``
     - BHS with the tag and region key in its ITT, iSER header, TC write, TX egress, immediate completions
     - QC and TC
   * - ``send_watch``
     - tags of tasks whose Send has not left (in registration, in the Send builder, last beat waiting on ``tx_``) and tags that start a new task, for the response check
     -
   * - ``rs_arb``, ``pl_arb``, ``tc_store``
     - memory arbitration, RS and TC initialization after reset
     - RS, PL, TC
   * - ``rx_parse``
     - packet classification, QP window, header decode, ``pay_len`` check against the beats, response tag and key
     -
   * - ``msg_tracker``
     - flop table of open RDMA Write messages, ``TRACKER_DEPTH`` entries keyed by QP
     -
   * - ``place_addr``
     - R_Key, owner and pending-invalidate checks, offset from PSN delta times MTU, page lookup, 4 KB split, AW queue, flush and response markers
     - RS and PL read
   * - ``realign``
     - byte rotation of payload to its target lanes
     -
   * - ``stage_buf``
     - 32 KB payload buffer between the realigner and the W channel
     - STG
   * - ``axi_wr``
     - AW, W and B channels, ``wstrb`` and ``wlast``, retirement in packet order
     -
   * - ``resp_ctrl``
     - responses, invalidate loop, pending-invalidate list, flushes, completion ordering
     - TC read, RS read and write
   * - ``apb_regs``, ``sensor_ctrl``
     - registers, configuration crossing, counters, sensor enable and capture
     -

Tags are allocated round-robin among free tags as commands leave the queue of
taken descriptors, and the region index is the tag. An STag is the region index with the region's 8-bit key in its low byte.
The key is the tag's generation. Since release 1.3 every task of the tag
increments it, with or without a region, and it is kept across invalidation,
so a stale STag fails the R_Key check until the key wraps after 256 tasks of
one tag (524,288 commands with round-robin tags). Since release 1.1 the
Send's Initiator Task Tag (ITT) carries the same key in bits [18:11], beside
the tag in bits [10:0], and the target echoes it in its response.

Each RS word records its owning QP index (``qpi``, 9 bits). The engine serves
the 512 QPs from ``qp_base*512``, and the cycle-4 check compares the packet's
QP index with the owner. A flush descriptor travels as a marker through the
placement pipeline. When it retires it clears the QP's tracker entry,
invalidates the regions of the QP's live tasks and completes them with
``ST_FLUSHED``.

The tracker is keyed by destination QP, because a QP carries one RDMA Write
message at a time. A First allocates an entry after its checks and records the
message's VA, DMA length, first PSN, region and MTU (the First's ``pay_len``
as a 3-bit code). A placed First on a QP that holds an entry replaces it, and
a dropped First or a Last frees it. The header is broadcast to every entry,
and match and select finish in one cycle.

Placement pipeline
------------------

Cycle 0 is the cycle in which the header beat is accepted. The header carries
the packet's payload length (``pay_len``), so burst lengths, the First's MTU
and the AW all come from the header and not from counting beats. The AW of a
4 KB First therefore leaves long before its last beat arrives (cycle 128).
``rx_parse`` compares ``pay_len`` with the beats received and pads or
truncates the payload to it, so every burst matches its AW.

.. list-table::
   :header-rows: 1

   * - Cycle
     - First and Only
     - Middle and Last
   * - 0
     - header beat accepted
     - header beat accepted
   * - 1
     - header registered, ``pay_len`` and QP window decoded
     - same
   * - 2
     - RS address from R_Key, MTU code from ``pay_len``
     - tracker match and select
   * - 3
     - RS read
     - tracker result registered
   * - 4
     - key, valid, owner and pending-invalidate checks
     - PSN delta, pending-invalidate check of the entry's region
   * - 5
     - VA from RETH, end address from ``pay_len`` and DMA length, bounds check
     - offset = delta x MTU, VA, bounds check against the DMA length
   * - 6
     - page index, PL addresses, tracker allocation
     - page index, PL addresses
   * - 7
     - PL read of entries e and e+1
     - same
   * - 8
     - physical addresses, burst lengths to the 4 KB boundary from ``pay_len``
     - same
   * - 9
     - first AW into the AW queue, ``pld_awvalid``
     - same
   * - 10
     - second AW if the packet crosses a page
     - same

The worst case is ten cycles against the target of twelve. Entries e and e+1
always lie in different banks, because the PL bank is entry[2:0]. Every packet
that produces an AW has a header beat and at least one payload beat, so the
next packet's first AW comes in cycle 11 or later and AWs leave in packet
order, which is also the W order. The next packet of a message arrives at
least nine beats after its First at the smallest MTU, after the allocation in
cycle 6, so the tracker needs no bypass. Payload beats wait ahead of the
realigner until the rotation (VA[4:0]) is known in cycle 5.

``rx_ready`` is the AND of every downstream stall: the 16-entry AW queue, the
staging buffer, the completion queue, the pending-invalidate list (eight
entries) and the RS arbiter. Each high-water mark leaves room for what the
pipeline can still deliver, at most 10 AWs and 10 beats. The staging buffer
pairs its four single-port banks into two 512-bit halves. A beat pair is
written in even cycles and read in odd cycles, so each half sees one access a
cycle while one beat enters and one leaves every cycle. The STG macros have no
byte mask, so ``axi_wr`` rebuilds ``wstrb`` and ``wlast`` from each burst's
start address and byte count.

Responses and ordering
----------------------

A SCSI response travels down the placement pipeline as a marker in packet
order. Every payload write uses one AWID, so B responses return in AW order,
and ``axi_wr`` retires a packet once all its B responses are in. ``resp_ctrl``
reads the tag's TC word (STag and must-invalidate flag). A Send with
Invalidate has its STag compared with the recorded one and clears the region,
and otherwise the engine performs a local invalidate. Both are a read, compare
and rewrite of RS. The RS arbiter holds a second request to the same index
until the first write lands.

A response is matched with the QP that owns its task's region, and with the
region's key, before it touches the task. Its marker enters the pipeline (its
cycle 2) in the cycle after the last field it needs is parsed, and it reads
the RS word of its tag in that cycle, as a First reads its region. In cycle 4
the response's QP index is compared with the word's owner (``qpi``) and its
ITT bits [18:11] with the word's key. A response to a valid region that fails
either compare is dropped there and counted in ``RKEY_FAIL``. Its marker is
discarded before retirement, so it makes no pending-invalidate entry, no RS
write, no tracker clear and no completion. Since release 1.3 a task without
a region writes its tag's RS word too, invalid but with its QP and generation,
so the same compares refuse its stale or foreign responses (see Release 1.3).

``rx_parse`` takes the key from the tag beat (the response's second payload
beat) together with the tag, and holds both until the next tag beat. That beat
is at least three beats behind, so it never loads before the response has left
cycle 4, and the key needs no place in the marker.

A response that ends before its tag beat is still padded to its ``pay_len`` by
``rx_parse``, which counts the mismatch in ``UNKNOWN_PKT``. In release 1.0 the
padded zero tag then named task tag 0. ``rx_parse`` now sets a cut flag with
the tag, and cycle 4 discards such a marker uncounted, whatever its RS word
holds, so it reaches no task.

A response is also dropped when it is ahead of its task's Send. ``send_watch``
keeps the tags of the task in ``fast_reg``, the task in ``hdr_build`` and the
Send whose last beat waits on ``tx_``, delayed by two cycles, so that the tag
parsed from a response's second payload beat meets the set as it stood when
that beat was taken. A response whose tag is in the set is marked. Every stage
that holds a response afterwards (the parse register, placement cycles 3 to 7,
the retirement queue and port, and the ``resp_ctrl`` job) also marks it when a
new task of its tag enters ``fast_reg``, because that task may write the TC
word before the response reads it. A response marked by cycle 4 is discarded
uncounted with its marker, unless the owner check refuses it first, and one
marked later is dropped at the ``resp_ctrl`` decision. The cost is about 40
flops and 30 tag comparators of 11 bits.

Only a response that passes the owner check, is not marked and finds a valid
RS word makes a pending-invalidate entry, since a response of a task without a
region has nothing to protect. Its marker carries that fact through retirement,
so that only the response that made an entry releases one.

An accepted response's region index enters the pending-invalidate list at the
end of cycle 5 and stays there until its RS write lands. The cycle-4 check of
every later packet compares against the list and also against the response in
cycle 5, because the packet right behind a response is in cycle 4 while the
response is in cycle 5. Invalidating a region also clears any tracker entry
that names it. The completion leaves only after the RS write and after every
packet ahead of the marker has retired. RS arbitration gives placement reads,
the owner reads of responses among them, first priority, then the invalidate
loop, then registration.

Release 1.1 left two cases open: a late response of a tag's earlier task was
taken by a next task without a region, and a duplicate of a task's own
response kept a pending-invalidate entry that could refuse the Writes of the
tag's next task. Release 1.3 closes both (see Release 1.3).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Size (um)
     - Organization
     - Users
   * - TC, task context
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - 2,048 tags x 128 bits, bank = tag[10:8]
     - ``hdr_build``, ``resp_ctrl``
   * - RS, region state
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42.0
     - 2,048 regions x 64 bits, bank = index[2:0]
     - ``fast_reg``, ``place_addr``, ``resp_ctrl``
   * - PL, page lists
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42.0
     - 2,048 page addresses, bank = entry[2:0]
     - ``fast_reg``, ``place_addr``
   * - QC, queued commands
     - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.8
     - 64 slots, beat k of a command in bank k
     - ``cmd_intake``, ``sgl_fetch``, ``hdr_build``
   * - STG, staging buffer
     - ``fakeram7_256x256``
     - 4
     - 33.25 x 84.0
     - 1,024 beats in two 512-bit halves
     - ``stage_buf``

The macros cover 39,868 um2 (TC 11,236, RS and PL 11,236, QC 6,224, STG
11,172). SRAM read data is registered before any bank select. The kit gives
these macros a typical view only, so their timing carries a 10% derate and
every figure that rests on them is an estimate. Every macro has its signal
pins on its west edge on M4, so a column mirrored (MY) faces its neighbour.

Floorplan
---------

The die is a bounding box W x H with its northeast 0.4W x 0.4H removed for
the transport block, so the outline is a notched L of 0.84WH. The upper-left
region (0.6W x 0.4H) is 0.24WH, or 29% of the outline, and it must carry about
29% of the macros and logic. TC alone is 28% of the macro area, which is why
it goes there.

Outline
~~~~~~~

The outline is sized on the scan-flop netlist at 63% utilization of the area
left by macros, halos, routing gaps and the sensor keep-out, and it must also
fit the macro columns below. The first cut of 290 x 290 um fits the columns:

.. list-table::
   :header-rows: 1

   * - Item
     - First cut
   * - L outline, 0.84 x 290 x 290
     - 70,644 um2
   * - macros
     - 39,868 um2
   * - routing gaps, macro margins and sensor keep-out
     - about 4,600 um2
   * - left for cells
     - about 26,200 um2
   * - cell area at 63%
     - about 16,500 um2

Scan flops add about 0.07 um2 a register over plain flops, which the sizing
includes. The final W, H and cell area are derived from the trial netlist, see
the run record. A smaller netlist packs the columns tighter (more routing gaps,
fewer channels) and the outline shrinks. The outline is fixed at RTL freeze.

The trial netlist at 26 tracker entries holds 16,166 um2 of cells once its
29,654 flops are scan flops. We pack the columns with 6 um routing gaps in the
TC row and between the RS and PL columns, keep 14 um for the QC channel and
18 um for the STG channel, and set stacked macros 1.08 um apart. At a 294 um
side (293.976 x 294.03 um, 86,438 um2, with a 117.612 x 117.72 um notch, so
72,593 um2 of L) the rows left by macros, their 1 um halos, the routing gaps and
the sensor keep-out hold 25,711 um2, and the netlist fills 62.9% of them. A
292 um side gave 65.2% with this netlist. The derivation is in the placement
run record.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``5a29823``, the last commit that changed ``rtl/``
or the design's file list. Its synthesized netlist has 81,380 cells, 29,636 of
them registers, and the outline is fixed as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - W x H
     - 293.976 x 294.03 um
   * - bounding-box area
     - 86,437.8 um2
   * - notch (northeast)
     - 117.612 x 117.72 um
   * - L area
     - 72,592.5 um2
   * - start utilization of the free rows
     - 62.9%

These figures can join the limits. Later RTL changes need a reason from a
report, a review or a failing test.

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit ``da996bb``. Three RTL changes followed the freeze, each
for a failing check or test: the page-list words declared from bit 0 for the
rtl check, the owner check of responses in cycle 4, and ``send_watch`` for
responses ahead of their Send. The released netlist has 82,528 cells at
synthesis, 29,784 of them registers, and fills 63.3% of the free rows of the
same outline. The whole recorded run ``signoff-5``, ``make signoff`` from a
clean checkout of that commit, gave SIGNOFF PASS, and the run records give the
verdict of ``signoff run --release`` on the same build.

Release 1.1
~~~~~~~~~~~

Release 1.1 is commit ``adc5ae6``, a functional ECO on the signed-off layout of release 1.0. It
puts the region key in the Send's ITT and checks it in the owner check of
responses, and it drops a response that ends before its tag beat instead of
giving it to task tag 0 (see Responses and ordering). Ports, pins, budgets,
the outline, the floorplan and the clock tree stay as they are in 1.0.

The RTL and testbench changes stand as patches in ``eco/``, and the frozen
RTL and scripts are left as released. The build applies the patches to a
copy, synthesizes it, and takes the logic of every register whose next state
differs between the two netlists from the new one. The layout step adds
those cells to the 1.0 database, which the frozen scripts rebuild. Sign-off
uses its own configuration, ``signoff/pheasant_iser_eco.toml``, with the same
limits and a ``[frozen]`` table that names the 1.0 layout as the start and
lists what must stay as it was there (ports, pins and their order, the
outline, the placement and the clock tree), save the cells that the ECO
removes, those that its repair resizes and legalization moves, and the new
flops on the clock tree, which it names. The cell counts, the timing and
the sign-off verdict of the ECO are in the release 1.1 section of the ECO run
record.

The testbench expects the key in the Send's ITT, so it no longer passes on
the 1.0 RTL. Two cases are new in the ``errors`` and ``ordering`` runs, both
under random stalls of ``tx_ready``, the AXI write channels, B responses and
``cpl_ready`` and with gaps on ``rx_``:

- ``case_short_responses_live_tag`` sends three short responses between the
  Writes of a live tag-0 task, one from another QP. The task must complete on
  its own response only, with ``UNKNOWN_PKT`` at 3 and ``RKEY_FAIL`` at 0.
- ``case_late_responses_next_key`` sends late copies of the first responses
  of tags 0 and 1 after one pass over the tags, once the next tasks' Sends
  have left. Both are refused (``RKEY_FAIL`` at 2), and both next tasks
  complete on their own responses with all their data placed.

``case_short_response_tag_cycle`` now expects the drop at every offset. With
only the Send change applied to the 1.0 RTL, the two new cases are the ones
that must fail. The bench results on 1.1 are in the release 1.1 section of
the ECO run record.

Release 1.2
~~~~~~~~~~~

Release 1.2 is commit ``6776fe1``, a new layout of the 1.1 function on the
same outline, pins and floorplan, signed off in runs ``signoff-6`` and
``release-1.2``. It keeps every limit and goal and sets itself these targets, which
are ours and not the specification's:

.. list-table::
   :header-rows: 1

   * - Figure, whole sign-off run
     - 1.1 (``signoff-eco-1``)
     - 1.2 target
   * - power on the workload at TT
     - 201.6 mW
     - at most 160 mW
   * - cells in the layout, spare cells included
     - 129,794
     - at most 107,000
   * - hold-repair cells
     - 33,273
     - at most 8,000
   * - cell area
     - 20,481 um2
     - at most 19,500 um2
   * - setup at SS
     - +17.6 ps
     - at least +10 ps
   * - hold at FF
     - +3.3 ps
     - at least +3 ps

The RTL changes only in the SRAM wrappers. The 1.1 patches are folded into
``rtl/`` and ``tb/``, and the testbench is the locked one.

Measurements before the layout
""""""""""""""""""""""""""""""

We took the access duty of each SRAM from the workload activity of
``signoff-eco-1`` (the share of time its ``ce_in`` is high) and its power from
that run's per-instance table. ``flow/sram_power.py`` writes the table
(``runs/sram_power_1_1.tsv``).

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Duty on the workload
     - Power each, 1.1
     - Estimate with the clock gated
   * - TC (8)
     - 1.0 to 1.7%, mostly the initial clear
     - 3.36 mW
     - 0.16 to 0.19 mW
   * - RS (8)
     - 1.2%
     - 3.36 mW
     - 0.17 mW
   * - PL (8)
     - 1.5 to 1.7%
     - 3.36 mW
     - 0.18 mW
   * - QC (4)
     - 0.5 to 0.7%
     - 3.36 mW
     - 0.15 mW
   * - STG (4)
     - 48%
     - 3.49 to 3.59 mW
     - 1.81 to 1.91 mW
   * - all 32
     -
     - 108.2 mW
     - 12.1 mW

The macros' Liberty charges 1.345 pJ on every clock edge whatever ``ce_in``
is, 3.23 mW a macro at 1.2 GHz, which is 103.3 mW of the 108.2. Gating each
clock with its access leaves the clock-pin energy of the accessed cycles, so
the estimate is a saving of 96 mW, from 201.6 to about 106 mW before the
gates' own power and the hold cells that go. Much of the saving rests on that
model. A compiled memory that gates its clock with its chip enable inside
would save only the pin and the clock-tree share that the gate removes.

SRAM clock gating
"""""""""""""""""

Each SRAM wrapper holds a ``clock_gate`` enabled by the macro's ``ce``, which
also stays on ``ce_in``. The test enable is ``scan_en | test_mode``, as for
the register gates, so the SRAM clocks run in shift and capture as before.
The layout uses ICGx5 for these 32 gates, since free rows can lie up to 85 um
from a TC macro's clock pin and an x1 gate would break the 60 ps slew limit
over that wire.

SRAM clock arrival and its budgets
""""""""""""""""""""""""""""""""""

In 1.1 the SRAM clock pins hung on copies of the nearest leaf buffers and
arrived about 24 ps after the registers' mean, while the macros need 50 ps of
hold on every input. In 1.2 each group of gates within 30 um is fed from a
copy of a tree buffer, chosen so that the pins see the clock 35 ps ahead of
the registers' mean at FF, with repeaters every 50 um where the buffer is far
away. The root buffer is a candidate, and its input net reaches every
register alike. The lead follows from hold at FF: a register's clock-to-output
of about 27 ps, less the 50 ps hold, the 8 ps uncertainty and about 10 ps of
derate on the unshared clock paths, asks for 41 ps of path or of lead.

.. list-table::
   :header-rows: 1

   * - Check
     - Budget with the lead
     - 1.1 reading (``signoff-eco-1`` layout, flow timer)
   * - SRAM input hold, FF
     - the lead (35 ps) covers all but about 6 ps; short paths take one delay cell
     - 4,447 hold cells on SRAM inputs
   * - register to SRAM setup, SS
     - loses the lead at SS (about 55 ps) plus the 24 ps of late arrival
     - worst 17.6 ps on ``wd_in``, 28.1 ps on ``ce_in``, both through hold cells of up to 200 ps
   * - SRAM to register setup, SS
     - gains the same
     - worst 202 ps
   * - gate enable setup, SS and FF
     - the enable must settle before the gate's clock, which is the lead plus the gate's delay (about 25 ps at FF, 45 ps at SS) ahead of the SRAM's old clock
     - the ``ce`` paths had 28 to 117 ps, most of it in hold cells that go
   * - clock slew, TT
     - 60 ps at every SRAM pin, missed at 7 TC and RS pins (up to 92 ps, gates up to 85 um from the pin)
     - 46.7 ps worst

With the SRAM hold cells gone, every gate enable met setup at SS in the trial
layout, so no enable moved to an earlier cycle. If a later layout misses one,
the way out is a registered enable that covers the access a cycle ahead, as a
stated RTL change outside the wrappers, with ``ce`` kept on ``ce_in``.

Hold
""""

The 33,273 hold cells of 1.1, counted by the class of the pin that each chain
ends on (``flow/hold_classes.py`` on the routed netlist of ``signoff-eco-1``):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1
     - Cause
     - Fix in 1.2
   * - scan input (SI)
     - 22,237
     - chains stitched by location link flops of different leaf buffers, and the derates of the unshared clock paths exceed the 27 ps of clock-to-output
     - chains stitched again after the tree, in the order of a walk down it, so that 1,519 of the 29,793 links change leaf net
   * - register D and gate enables
     - 4,605
     - short paths between branches
     - delay cells (HB1 to HB4) allowed in hold repair, one cell where two or three buffers were used
   * - SRAM inputs
     - 4,447
     - SRAM clocks 24 ps late
     - the lead above
   * - other and mixed
     - 1,984
     - chains that branch to gates and to several classes
     - as above

The delay cells are let into hold repair only, since their delay at SS would
slow setup repair. The hold margins stay as the hold correlation record set
them: 2 ps at the tree, 5 ps at global route and 1 ps in the ECO on extracted
wires, against a flow timer that reads hold within 0.25 ps of sign-off.

Each of these repairs also pads ends that meet its margin narrowly, on wires
that later stages change. On the first layout of 1.5, 6,409 of its 8,094 hold
cells each left more hold slack than their own delay plus 8 ps at every corner
once routed (runs, Release 1.5 layout, ``trim-probe``). Since 1.5 the ECO stage
therefore starts with a round that removes hold cells one at a time on the
route stage's extraction, each only if the paths through its input net's driver
keep 8 ps of hold and 30 ps of setup (or what they had), and keeps those on
scan-in chains and at ports. The repair rounds then run on the new extraction
as before.

Spare cells
"""""""""""

Sixteen clusters of spare cells are placed at the floorplan stage, before any
logic, each with 20 gates (four INVx1, two NAND2x1, two NOR2x1, and one each of
AND2x2, OR2x2, AND3x1, XOR2x2, AO32x1, OA22x2, AO221x1, AO33x2, OAI22x1,
OAI21x1, and two OA332x1, the kinds the 1.1 patch used), two SDFHx1 flops and
a TIELOx1 that ties every input low. That makes 320 gates and 32 flops. Their
places come from the trial placement: one cluster at the cells of each of
``rx_parse``, ``place_addr``, ``resp_ctrl`` and the Send beat register of
``hdr_build``, and twelve at the centres of the fullest windows of a 5 by 5
grid, at least 15 um apart.

The cells are fixed, the gates are kept from repair, and the scan stitch and
our floorplan check keep the spare flops off the chains. The spare flops'
clock pins join ``clk`` before the tree is built, so the tree clocks them as
it does any register. A metal-only ECO then needs no clock change: it
connects D and QN, and a scan chain if the new flop must be scanned. The
clusters serve a change of one or two registers and a few gates each. A change
the size of the 1.1 patch (9 flops and 289 cells, most of them in
``place_addr``) stays a base-layer ECO, as in 1.1.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Centre (um)
     - Serves
   * - 0
     - 179.0, 153.0
     - ``rx_parse``
   * - 1
     - 162.3, 79.4
     - ``place_addr``
   * - 2
     - 77.9, 79.9
     - ``resp_ctrl``
   * - 3
     - 90.4, 174.6
     - ``hdr_build`` Send register
   * - 4 to 15
     - 27.8, 30.1; 152.6, 200.5; 29.6, 191.8; 87.1, 192.6; 31.6, 76.8; 195.0, 148.4;
       192.8, 30.9; 191.0, 80.1; 167.1, 263.9; 69.5, 29.8; 253.9, 152.4; 163.2, 149.7
     - spread

The trial placement puts ``resp_ctrl`` and the Send register about 50 and 40
um from where the real placement puts their centres, so those two clusters sit
at their units' edges.

Release 1.3
~~~~~~~~~~~

Release 1.3 fixes the two response faults that release 1.2 still lists, by a
functional ECO on the signed-off 1.2 layout with the spare cells that 1.2
placed for it. It is not yet signed off: its whole run failed on the RS write
data's valid bit (see the sign-off record). Ports, pins, budgets, the outline, the floorplan, the
placement and the clock tree stay as they are in 1.2, and so do every limit
and the 1.2 targets (at most 160 mW, 107,000 cells, 8,000 hold-repair cells
and 19,500 um2 of cell area, setup at least +10 ps at SS and hold at least
+3 ps at FF in sign-off).

Rules
"""""

- **Generation of every task.** Each tag keeps an 8-bit generation that every
  task of the tag advances, with or without a region. A region's key is its
  task's generation, and the Send's ITT carries the generation in bits
  [18:11] for every task. A response whose QP index or generation differs
  from its tag's latest task is refused by the owner check and counted once
  in ``RKEY_FAIL``, whether or not the task has a region. A late response of a
  tag's earlier task that arrives after the next task's Send has left is
  therefore refused whatever the next task is.
- **No entry for a copy.** A response that passes the owner check while its
  region already has a pending-invalidate entry makes no entry of its own.
  Only the first copy of a task's response then holds an entry, and that
  entry leaves two cycles after the region's invalidate is written, which is
  before the task's completion and so before its tag can start the next task.
  No entry is left for a later task of the tag to hit, however long a copy
  waits in retirement. We chose this over matching entries by generation,
  which would need eight 8-bit fields and eight comparators, because a copy's
  entry never guards anything that the first copy's entry and the invalid RS
  word do not.
- The generation still wraps after 256 tasks of one tag (524,288 commands
  with round-robin tags), so a response that many tasks late passes the
  check. The fix does not close that, and it stays listed.

The margin of the second rule is small. With W the grant cycle of the first
copy's invalidating RS write, the entry is seen by the cycle-4 checks through
W+2 and cleared at W+3, while the completion reaches ``cpl_`` at W+4 at the
earliest and the tag is freed at W+5. ``resp_ctrl`` asserts that no entry
names a tag when a task of that tag starts, so a later shortcut in the
completion path would show in the bench.

Tests, in the ``errors`` and ``ordering`` runs under random stalls of
``tx_ready``, the AXI write channels and ``cpl_ready``:

- ``case_late_responses_no_region`` brings tags 0 to 3 back after one pass
  over the tags. Once the next tasks' Sends have left, it sends the late
  response of an earlier no-data task, the late Send with Invalidate of an
  earlier data-in task to a next task without a region, a response with a
  next task's own generation from another QP, and a late response between the
  Writes of a next task with a region. All are refused and counted in
  ``RKEY_FAIL`` (5 in all, with a copy from another QP to a completed tag),
  and each next task completes on its own response.
- ``case_duplicate_in_retirement`` holds B responses so that a copy of a
  task's response waits in retirement behind another QP's Write while the
  task completes, and the tag's next task registers, sends its Send and
  receives its whole message before the copy retires. The message must be
  placed and nothing counted.

On the 1.2 RTL both cases fail in ``ordering`` (run ``bench-1.2-cases``), and
the 1.2 ``errors`` run stops earlier on the Send's ITT of tasks without a
region. Both pass on 1.3.

The target must return the whole ITT unchanged, as iSCSI requires, for tasks
without a region too. A target that zeroes ITT bits [18:11] for a task without
data now has its response refused and counted in ``RKEY_FAIL``.

RTL change
""""""""""

The change was made as ``eco/rtl.patch`` against the release 1.2 RTL. Since
release 1.4 it is part of ``rtl/``, and the patch and the ECO scripts run at
commit ``8224d43``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Registers
   * - ``fast_reg``
     - A task without a region (no data, or a list that failed) goes through the RS read and write as a registration does, and writes its QP and the advanced key in an invalid word. The registered task's STag carries the key in its low byte with or without a region.
     - none
   * - ``hdr_build``
     - The read STag's low byte is masked by the region flag, so the iSER header keeps 0 without a region while the ITT takes the generation.
     - none
   * - ``place_addr``
     - The owner check in cycle 4 compares QP index and key with the RS word whether or not the word is valid. A response whose region is already in the pending-invalidate list (or entering it from cycle 5) is not accepted into the list.
     - none
   * - ``resp_ctrl``, ``send_watch``, ``rx_parse``
     - unchanged
     - none

No register is added. The marker carries nothing new, because the owner
check already has the ITT key from ``rx_parse`` and the RS word of the tag.

ECO plan
""""""""

The patch is found by simulating the 1.2 layout's netlist beside the
synthesized 1.3 netlist on 4,096 patterns of every register, macro output and
input port (``flow/eco_points.py``). Half the patterns are uniform. In the
other half whole buses take one value, so that the 8 to 11-bit index and key
compares of this design match often. A register input, macro pin or
clock-gate enable whose patterns differ is a changed point. Each is mended, in
a greedy order, at the layout net or single load pin where the fewest gates do
it: a move of the pin to a layout net that already carries the new function
(the shallowest such net), one gate of the point's own net and a difference
term of one or two gates, or as a last resort the new netlist's own gates.

The fault 2 term (``c4_pending`` into ``resp_accept_valid``) is given by hand
in ``eco/manual.json``, since the layout has no single net for it. A biased
simulation (``flow/eco_pending_net.py``) finds the two layout nets whose OR is
``c4_pending``, and the build stops if they no longer carry it. The search
keeps ``resp_accept_valid`` as it is in the layout, so that no other fix
disturbs it.

Random patterns prove nothing. A first patch on 1,024 uniform patterns routed
and met timing but differed from the 1.3 netlist in rare patterns (11 points
on fresh patterns), and the equivalence check did not close on it. The search
therefore runs on 8,192 patterns, a layout net stands for a net of the 1.3
netlist only if a second, independent set agrees, and a net that random values
never set is copied with its gate, not tied to a constant. Every patch is then
screened on three sets of fresh patterns (``make check-eco``, which also fails
on the 1.2 netlist) and proved against the 1.3 RTL by ``equiv-eco`` and the
command's rtl and equiv checks. The screen passed one patch that was wrong
(run ``signoff-7``), so only the proofs count.

The patch touches the output registers of ``fast_reg`` through their load
enable, ``state[1:0]``, ``rs_req``, ``reg_valid`` and the STag's low byte,
the RS valid bit on the eight RS banks' write data, the Send data and skid
bits of ``hdr_build`` that carry the read STag's low byte, and
``c5_foreign``, ``c5_refused`` and ``resp_accept_valid`` in ``place_addr``. No
register is added. The counts by unit, the spares used and the cells added
are in the ECO run record.

A cluster is in reach when it lies within 80 um of the centroid of the pins
that its gates read and drive. The slack that sets it is that of the changed
endpoints in the 1.2 layout at SS: ``resp_accept_valid`` +88 ps, ``rs_req``
+165 ps, ``state[0]`` +188 ps, ``state[1]`` +102 ps, the RS write data
+93 ps and the Send data bits +109 to +122 ps. An x1 spare gate and 80 um of
wire cost about 60 ps at SS on our estimate. The trial patch showed that
estimate too low: the spare x1 gates and their taps on weak drivers missed
setup by up to 87 ps, with slews of 280 to 350 ps at SS. The ECO therefore has
a second stage that repairs the changed paths on extracted wires with buffers
and resized drivers in filler space, as in 1.1, and that part changes base
layers. A group of gates that no cluster in reach holds whole, and an
inverter whose loads lie farther than 40 um from their centroid, are built
from new cells of the library at the centroid of their pins, legalized in
filler space with every other cell locked. In the release build that is the
``state[1]`` logic (35 cells) and the RS valid term's inverter (14 loads over
138 um), so the split between spares and base layers is in the ECO run
record. The repair keeps a 1.2 cell that it grew only where the new size fits
at the cell's 1.2 origin, so that no 1.2 cell moves.

Release 1.4
~~~~~~~~~~~

Release 1.4 mends three faults seen at the ports of 1.3: the empty bytes of a
packet's last beat were used as data, a flush could not recover a QP whose
target no longer answers, and the AXI4 valids stayed high for three cycles of
reset. The flush repair rebuilds the command path's admission, so 1.4 is a
new layout of the 1.2 floorplan (outline, pins, macros, grid, spare clusters
and clock structure as in 1.2) and not an ECO. Every limit and the 1.2 targets
hold as before.

Command path and flush
""""""""""""""""""""""

A flush must never wait behind the tags, the admission places or the pages
that only it can free, or the engine hangs until ``rst_n``. The rules are:

- A SCSI descriptor takes a slot when its first beat is taken and waits in
  its slot (release 1.5 gives the rule at the port). The queue of taken
  descriptors gives each command its tag when it leaves, in order. Bank 0 of the command's slot is read then, and the token is held
  in ``cmd_intake`` until a data-in command has its admission place, which it
  keeps until its completion is accepted.
- A flush descriptor takes no tag and no slot. While it is held, ``cmd_intake``
  reads beat 0 of each of the 64 slots from QC, in cycles that the Send and
  the task reads leave free, and marks the busy slots of the flush's QP
  cancelled.
- A cancelled command still in the queue, or whose token waits for
  admission, leaves with ``ST_FLUSHED``, needs no admission place and is
  neither fetched nor registered. ``fast_reg`` completes a cancelled task in
  the same way until it has found pages for its region (a task without a list,
  until its registration ends), and drains its list.
- ``fast_reg`` reports each task that passes that point. The flush waits
  until every cancelled slot so reported is free, that is until those
  commands have been sent, and then runs as before: it lets the packets
  accepted ahead of it retire, clears the tracker entry, invalidates the
  regions of the QP's live tasks and completes each with ``ST_FLUSHED``.
- The flush waits for nothing else in the command path. Descriptors behind it
  are taken once it completes.

The flush cannot wait for a cancelled command, since a cancelled command waits
for no tag it does not hold, no admission place and no pages. A command that
was reported passed its last wait on a resource that a flush frees, and what is
left (list beats, the page-list and RS writes, QC, TC and ``tx_``) does not
depend on the target. A cancel and a report that cross in one cycle leave the
task reported, so the flush waits for its Send and completes it from TC. The
QC walk and the wait take about 70 cycles after the flush's last beat when
nothing is in flight.

Three rules of the interface note carry the rest. The receive side stalls
from the flush's last beat until the QP's regions are invalid, so a packet
behind the marker is checked only after the invalidation. A response is taken
only while the TC word of its tag names a live task, and both a completion and
a flush clear that word, so a late response or a stale copy finds no task. The
flush completes its tasks and queues their completions before the next
descriptor is taken. In the walk, a slot is marked only while it is busy in
the cycle of the mark, taking a slot clears both its flags, and a token's
cancel is frozen at its admission so that the QP table and the token agree.

Area: the walk adds a comparator of the 24-bit QP, a slot pointer and two
flags a slot, about 720 cells at synthesis (82,307 to 83,028). A first design
that kept each slot's QP index in flops cost 4,300 and was dropped, since the
1.2 target of 107,000 cells in the layout leaves about 1,800.

Last beat and reset
"""""""""""""""""""

- ``rx_parse`` clears the ``mty`` empty bytes of a beat with ``eop`` before it
  reaches the realigner and the response field registers, so a missing byte is
  written as zero and a missing ITT reads 0.
- ``sgl_arvalid``, ``pld_awvalid`` and ``pld_wvalid`` are cleared by the
  ``rst_n`` pin at the first edge that samples it low, beside their unit's
  reset replica, and stay outputs of registers. The pin is synchronous to
  ``clk``, and the path from it is timed within one cycle.

Release 1.5
~~~~~~~~~~~

Release 1.4 still let a flush wait behind commands that wait for what only the
flush frees: the first beat of a descriptor needed a free slot, and the
commands in the 64 slots may wait without bound for a tag, an admission place
or pages held by a QP whose target no longer answers. Release 1.5 removes that
wait at the port, and fences the port after a refusal so that each QP's
commands keep their order. It changes ``cmd_intake``, the completion queue of
``resp_ctrl`` and the status codes of ``iser_pkg``, and is a new layout of the
1.2 floorplan, as 1.4 was. Every limit holds, and so do the 1.2 targets but
the hold-repair cells (see Area below).

Port and refusal
""""""""""""""""

- ``cmd_ready`` never falls for lack of a slot, so the first beat of every
  descriptor is taken into the port register and its opcode is decoded before
  a slot is needed. The interface note, section Admission, lists when it is
  low.
- A flush needs no slot and never takes one, so it is taken as soon as the
  descriptors ahead of it have been taken or refused. A flush descriptor not
  of four beats completes from ``cmd_intake`` with ``ST_BAD_OPCODE`` and tag
  0, whether or not a slot is free. The walk starts only after the last beat
  of a flush of four beats.
- Any other descriptor whose first beat finds no slot waits at the head, and
  the skid holds its second beat. A 12-bit counter runs while it waits for
  nothing but a slot, and starts again whenever a slot or a tag is freed,
  because either means that the commands in the slots still move. A slot
  free at the start of a cycle is taken as before. The counter starts at 0,
  so it reaches 4,095 once 4,096 cycles pass in which no slot and no tag is
  freed, and the descriptor is then refused: its beats are consumed up to
  ``cmd_last`` and not written, and it completes from ``cmd_intake`` with
  ``ST_BUSY`` (0x0A), tag 0, no Send and no region. From then until a slot or
  a tag is freed, each later descriptor that finds no slot is refused at
  once, so that a flush behind many of them is not held 4,096 cycles for
  each. The refusal also sets the fence of the next subsection.
- ``cmd_intake`` keeps the handle of beat 0 for refused descriptors and flush
  descriptors not of four beats, since their beat 0 is not in QC, and holds one
  such completion at a time. ``resp_ctrl`` queues it behind the TC and
  immediate completions, marked as carrying no tag, so that its acceptance
  frees no tag and no admission place (and so does not restart the counter).
  While it waits for room, a further descriptor that completes without a tag
  waits for it, and the descriptors behind that one wait too.

While the commands in the slots wait for what a dead QP holds, no slot is
freed, and tags are freed only by the completions of tasks already issued, of
which there are at most 2,048. Every descriptor ahead of a flush is therefore
taken or refused in bounded time, plus the time the host takes to accept
completions, and the flush needs no slot. A flush is taken however many
commands wait in the slots, and then completes as in release 1.4, because a
cancelled command waits for nothing that the flush holds. No bound on the
host's descriptors remains.

Order after a refusal
"""""""""""""""""""""

iSCSI requires the initiator to send the commands of a connection in
increasing CmdSN order, apart from retries for digest and connection recovery
(iSCSI, section Command Numbering and Acknowledging). The host numbers its
commands in the order it posts them, and the engine passes the BHS through,
so Sends of one QP must leave in the order of its descriptors. A refusal alone
breaks this: the refused command goes back to the host, and a later command of
the same QP that finds a slot is sent before the host can offer the refused
one again. Its refusal completion is the host's first sign, and by then the
later descriptors are already on the port.

Release 1.5 therefore fences the port after a refusal:

- A descriptor refused for want of a slot (``ST_BUSY``) sets the fence, and
  ``cmd_intake`` copies its handle and QP into fence registers of their own,
  apart from the held completion's handle.
- While the fence is set, every descriptor other than a flush that does not
  carry both the fenced QP and the fenced handle is refused, slot or no slot.
  It completes with the new status ``ST_FENCED`` (0x0B), tag 0, no Send and
  no region, through the same held completion without a tag as ``ST_BUSY``,
  so its acceptance frees no tag and no admission place. It takes no slot,
  and its beat 0 may be written into the free slot, which stays free, as a
  flush's is.
- A descriptor with the fenced QP and handle (the host's second offer of the
  refused command) waits for a slot as any descriptor does, under the same
  count, and ends the fence when it takes one. If it is refused again, it
  sets the fence again with the same QP and handle.
- A flush that carries the fenced QP and handle also ends the fence, for a
  host that recovers the connection instead of offering the command again.
  Any other flush is taken as before and leaves the fence set, so a flush
  that the host sends for its own reasons cannot open the port.
- ``rst_n`` clears the fence, and ``CTRL.enable`` leaves it as it is.

The QP is matched as well as the handle because a host may number its
handles per QP. The host must give the second offer the refused command's
handle, and no other descriptor of that QP offered while the fence holds may
carry it.

The fence is global rather than per QP. A per-QP fence would need a handle
for each of the 512 QPs of the window, about 16,000 registers, while a global
fence is one handle, one QP and a flag. It costs throughput for a host round
trip after each refusal, since every descriptor is refused until the host
offers the refused one again: about 2,400 cycles at a round trip of 2 us.
A refusal already means that nothing in the command path has moved for 4,096
cycles, so the cost falls only on a stalled engine.

Both the set and the end are decided at the first beat that causes them, and
the next descriptor's first beat is judged at least a cycle later, because it
is taken no earlier than the release of the descriptor ahead. The fence adds
nothing to the path from the port register to the take. The QP and handle
compare decides, at the take, whether the descriptor keeps the slot it finds
and which status a refusal gets. A fenced descriptor that finds no slot is
refused in the cycle after its first wait cycle, from the compare registered a
cycle earlier, which is the same beat while it waits.

The host keeps its order by offering every refused descriptor again once it
has accepted its completion, in the order of the refusal completions, which
is the order of the refused descriptors at the port. A host queue that is
first in, first out can do this by posting each refused descriptor again at
its end. Every descriptor that reaches the port after a ``ST_BUSY`` refusal
and ahead of the second offer is fenced, so a command of the refused QP that
the host had already posted cannot pass the refused one. After a ``ST_BUSY``
completion the host posts nothing new until it has offered again the
descriptors that it had posted ahead of the second offer, because a new
command would otherwise be taken ahead of a fenced one of its QP once the
fence ends. Instead of the second offer it can send a flush with the refused
command's QP and handle. A command is then taken only after every earlier
command of its QP has been taken, in descriptor order. No command waits
without bound, since every fenced descriptor is refused within two cycles of
its wait and the second offer waits under the count. A flush is never fenced.

Under healthy load a slot or a tag is freed far more often than every 4,096
cycles (3.4 us): every accepted completion frees a tag. A refusal therefore
means that nothing in the command path has moved for 3.4 us, and the engine
then answers with a busy status, as a full task set is usually answered,
rather than with a port that waits.

Area: the counter, the refusal flag, the held completion's handle and status
and the fence (a flag, a 32-bit handle, a 24-bit QP, the status flag and two
wait flags, 60 registers, with a 56-bit compare) in ``cmd_intake``, and one
flag in each of the eight completion-queue places in ``resp_ctrl``. Synthesis
reports 83,307 cells with 30,106 registers by the flow's count, against 83,431
and 30,046 for 1.5 before the fence. With the first round of the ECO stage
(Hold, above) the layout holds 101,893 cells, 4,474 of them hold cells, against
102,379 and 5,861 in 1.4 and the 1.2 targets of 107,000 and 8,000 (runs,
Release 1.5 layout, ``trial-17b``). Without that round it held 105,513 and
8,094 (``trial-16b``): the new clock tree leaves the ``stage_buf`` and far TC
SRAM clocks late, and their inputs took 1,005 hold cells where 1.5 before the
fence took 313; with it they take 679.

Regions and macro columns
~~~~~~~~~~~~~~~~~~~~~~~~~

SRAMs are placed R0 or MY only, because FinFET macros cannot be turned 90
degrees. Facing columns share either a channel of at least 14 um with rows,
which holds their interface registers, or a 6 um routing gap with placement
blocked, whose pins escape over the neighbouring macros on M5 to M7. A channel
narrower than 14 um gets no tap cells, so none is allowed.

.. list-table::
   :header-rows: 1

   * - Region
     - Macros
     - Width of the columns at the first cut
     - Logic
   * - Command, upper-left, 174 x 116 um
     - TC, one row of eight under the north edge, in four facing pairs
     - 8 x 16.72 + one 14 um channel + three 6 um gaps = 165.8 um of 174
     - task-context pipeline, ``resp_ctrl``, completion, ``hdr_build``, TX egress, APB and sensor crossings
   * - Registration, lower-left
     - QC, one facing pair of two-high columns (93.6 um tall)
     - 2 x 33.25 + 14 = 80.5 um
     - ``cmd_intake``, ``sgl_fetch``, ``fast_reg``
   * - Translation, lower-middle
     - PL and RS, four columns of four (168 um of the 174 um height)
     - 4 x 16.72 + 14 + 6 = 86.9 um
     - ``place_addr``, with the RS and PL arbiters in the channel
   * - Placement, lower-right
     - STG, one facing pair of two-high columns (168 um tall) against the east edge
     - 2 x 33.25 + 18 = 84.5 um
     - ``rx_parse``, ``msg_tracker``, ``realign``, ``stage_buf``, ``axi_wr``, sensor

The lower columns take 251.9 um of the 290 um width, which leaves about 38 um
of cell rows between the regions besides the area above the QC pair. The STG
pair's 18 um channel holds ``stage_buf`` and the W path, and the ``pld_`` W
pins sit at its south mouth.

Pins
~~~~

Pins follow the data. Vertical edges take pins on M4 and M6, horizontal edges
on M5 and M7.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Length at the first cut
   * - west, command region
     - ``cpl_``, APB
     - 213
     - 116 um
   * - west, registration region
     - ``cmd_``, scan, ``test_mode``, ``clk``, ``rst_n``, ``ts_clk``
     - 296
     - 174 um
   * - south, under registration
     - ``sgl_``
     - 355
     - about 80 um
   * - south, under placement
     - ``pld_`` AW, W and B
     - 389
     - about 85 um
   * - notch, horizontal edge
     - ``rx_``, 215 over the strip from 4 um east of the inner corner, 50 over the STG channel
     - 265
     - 28 um and 16 um
   * - notch, vertical edge
     - ``tx_``, from 20 um north of the inner corner
     - 265
     - 96 um

The densest stretch is the ``rx_`` pins over the strip, 215 over 28 um, or
one pin every 0.26 um of each of M5 and M7 (five M5 tracks, four M7 tracks).
The channel keeps 50 ``rx_`` pins, about as many as stood over it in the first
layout, because more of them (111 in one run) left 13 router markers among its
STG pins. The ``tx_`` pins start 20 um up the vertical edge, so the two buses
stay 20 um apart at the inner corner.

Rows under the ``rx_`` pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The STG pair's two-high columns end 7 um below the notch. In the first layout
the ``rx_`` pins spread over the whole notch edge east of the corner, 85 um of
it over those columns, so the port registers and the first parse stage were
placed in the 7 um of rows above the STG tops. Sign-off then found the port
registers there clocked 48 ps after the mean of all port registers and one
clock pin at 89.7 ps of slew, and ECO cells placed in those rows left shorts.

We laid out a different arrangement before keeping this one: STG as one row
of two facing pairs along the south edge, PL as two-high pairs standing on it,
and a free landing zone of 74 x 92 um under the ``rx_`` pins. It placed with
+19 ps and built a clock tree with the port registers within 16.6 ps of their
mean, but global routing gave -649 ps on the staging buffer's output select
(``u_stage_buf.rd_data``), which reads all four banks. With the two halves in
channels 80 um apart, that select crossed two STG macros. A review of that
plan also showed its landing zone too small for the units that the header
reaches first. The record of that arrangement is in the run record of the
floorplan.

The four STG banks therefore keep facing one channel, and the ``rx_`` pins
now stand only over the two mouths that reach free rows: the 50 um strip west
of the STG pair (28 um of its width lies under the notch past the corner's
4 um) and the STG channel. The rows above the STG tops have no pin above
them, so the port registers are placed in the strip and the channel, with
``realign`` below them.

Sensor
~~~~~~

The sensor is 24 x 18 um with a 5 um halo, a 34 x 28 um keep-out. Its
keep-out abuts the pinless back of the STG pair's west column, at the height
of the placement cells' centroid, so the halo takes the edge of the placement
cluster and not its middle. Its pins face south onto a strip with its capture
and control registers. Its centre must lie within 30 um of the centroid of the
cells of ``rx_parse``, ``msg_tracker``, ``place_addr``, ``realign``,
``stage_buf`` and ``axi_wr``. It is moved from the first global placement's
centroid, and the distance is measured on every placement.

At the first cut the centre lies 17 um west of the STG back edge, so the
centroid may lie at most 13 um east of that edge. The cells in the STG channel
pull the centroid east, which makes this the tightest rule of the floorplan.

The sensor LEF has its signal pins on the south edge, VDDA and VSS pins on M7,
and an obstruction on M1 to M7 over the whole macro except its supply pins,
so no signal wire crosses it. Signals route on M1 to M7. M8 and M9 carry power
only.

Power
-----

VDD and VSS use M1 rails, M5, M6 and M7 straps, and M8 and M9 straps under
the bumps. Every strap on M5 to M7 stops at the sensor keep-out. SRAMs join
the grid through M5 straps over their M4 supply pins.

We assume flip-chip bumps over the block on a 40 um grid for each rail, with
VSS offset from VDD by 20 um in both directions, each a 16 x 16 um pad on M9.
The sign-off sources are the M9 strap segments under each pad. The bump site
nearest the sensor carries VDDA instead of VDD and moves with the sensor.
VDDA reaches the sensor's M7 pins through its own M9 and M8 straps, and the
sensor's VSS pins are fed from VSS M8 straps.

Grid by region
~~~~~~~~~~~~~~

The first grid had one 1.6 um M8 and M9 strap under each bump column and row,
the same pitch everywhere. Sign-off measured 3.58% on VDD and 3.41% on VSS.
Its voltage maps put the VDD drop in the rows under the notch, which have no
VDD bump row of their own (the last one is 36 um below the notch edge), and
the VSS drop along the south edge, 40 um below the first VSS bump row. The
placement datapath under the notch is also the block's densest logic. The
grid is now drawn as follows.

- M8 and M9 carry only supplies, so each bump column and row has a bundle of
  three straps at the layers' largest width (2 um) with their 1 um wide-metal
  spacing. That is a quarter of the old straps' resistance along the bump
  columns and rows.
- A VDD M8 bundle runs 5 um below the notch edge, across the whole width, and
  a VSS M8 bundle runs 8 um above the south edge, which keeps its vias clear
  of the south pins. The M9 straps above feed them from the bumps.
- The VDDA strap takes the place of the VDD bundle at its bump site only. The
  VDD straps of that column above and below it are drawn again wherever they
  cross a VDD M8 strap, so every VDD bump site other than the VDDA one feeds
  VDD. In the first grid the VDD site above the VDDA site had no strap.
- M5 to M7 keep their pitch, so the routing tracks are unchanged.
- The sensor feed draws its own VSS M8 strap across the sensor's VSS pins and
  joins it to the nearest VSS M9 bundle, so the sensor's ground never depends
  on where the bump rows fall.

Our own drop estimate (``flow/ir_estimate.tcl``) takes a flat activity of
0.1, so it compares grids and is not the sign-off measure. On the routed first
layout it read 4.16% on VDD and 5.48% on VSS, where sign-off measured 3.58%
and 3.41%, so it reads VDD about 1.16 times and VSS about 1.6 times the
sign-off figure, and the ratio moves with the activity. On the routed layout
of run ``eco-root`` it reads 2.78% on VDD and 2.41% on VSS. If sign-off reads over 2.7% on
VDD or VSS with this grid, the next step is M7 straps at half pitch over the
placement strip under the notch, where the estimate puts the worst VDD drop.

IR estimate
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - SRAMs (4 x 2.5 + 12 x 1.5 + 16 x 1.0 mW)
     - 44 mW
   * - logic and clock
     - about 80 mW
   * - total, on the 0.071 mm2 first-cut outline
     - about 125 mW, 1.8 W/mm2
   * - VDD current at 0.63 V
     - about 200 mA
   * - VDD bumps on a 40 um grid
     - about 44, 4.5 mA each
   * - 3% of 0.63 V
     - 18.9 mV, or about 4 ohm from a bump to its farthest cell
   * - VDDA, 0.4 mA through 20 ohm of strap
     - 8 mV, 1.1% of 0.7 V against 2%

The block is one level, so the whole 3% on VDD and VSS and the 2% on VDDA
are its own. The sign-off drop analysis gives the measured figures. Until the
activity of the workload run is in, the figures above are estimates.

Clock tree and scan
-------------------

The ``clk`` pin sits low on the west edge, while the register clock pins
spread over the whole L. A root buffer is placed at the centroid of the
``clk`` sinks and legalized to the nearest free row, and a trunk from the pin
feeds it. The tree is built below the root with no skew allowed on purpose,
and the SRAM clock gates are fed from it ahead of the registers (see Release
1.2; up to release 1.1 the SRAM clock pins hung at the depth of the
registers). The
tree balances the latency to every register, so the port registers of the
west, south and both notch edges are balanced by the tree and not by their
distance to the root. ``apb_pclk`` and ``ts_clk`` get small trees of their own
from their pins.

Sign-off limits the port registers' clock to within 5% of the period
(41.65 ps) of their mean, and the slew at every clock pin to 60 ps at TT. The
second ECO round reads the extracted clock nets at TT and gives an SLVT
driver to any clock net whose pins exceed 55 ps there. It also gives SLVT
drivers to a leaf, and the net above it, that reaches port registers more
than 25 ps after their mean at SS. Our own clock report gives the latency of
each group, including the port registers of each edge, and each group's
farthest pin from the mean of all port registers.

.. list-table::
   :header-rows: 1

   * - Routed layout, flow extraction, slow corner
     - First tree (layout of signoff-3)
     - Root at the sink centroid (run ``eco-root``)
   * - ``clk`` insertion delay, mean of the registers
     - 407 ps
     - 412 ps
   * - port registers, farthest pin from their mean
     - 49.0 ps (sign-off read 48.4 ps)
     - 16.4 ps
   * - ``rx_`` port registers, farthest pin from the port mean
     - about 48 ps
     - 16.4 ps
   * - ``tx_`` port registers, farthest pin from the port mean
     - not grouped
     - 14.5 ps

Full scan uses the kit's SDFH flops, swapped in after the floorplan and
stitched by location after the first global placement. Since release 1.2 the
chains are stitched again once the clock tree is built, in the order of a walk
down the tree, and the SRAM clock gates are fed ahead of the registers (see
Release 1.2). There are 16 chains:
14 on ``clk`` (``scan_in[13:0]``), one on ``apb_pclk`` (``scan_in[14]``) and
one on ``ts_clk`` (``scan_in[15]``), so no chain mixes clocks. The 14 ``clk``
chains are balanced, and their length is the ``clk`` register count of the
trial netlist divided by 14. No chain ends on a synchronizer's first stage.
``scan_en`` gets a buffer tree.

Budgets
-------

Cycle
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - clock period at SS
     - 833
   * - setup uncertainty
     - 25
   * - 5% OCV
     - 42
   * - clock-to-output and setup of the flops, about
     - 100
   * - logic per stage
     - about 660, 20 to 25 simple gates

The deepest stage is the tracker's match and select, a 24-bit compare in every
entry and a ``TRACKER_DEPTH``-to-1 one-hot select of about 150 bits. SRAM
read data arrives about 240 ps after the clock, so it is registered before
any bank select.

Ports
~~~~~

Input and output delays are set against the mean clock arrival at the port
registers, so insertion delay does not count against them. What is left for
the wire and buffer between pin and port register is the period less the
budget, the uncertainty and the flop's setup or clock-to-output. Every port is
registered because of it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - Left inside (ps, about)
   * - ``rx_``, ``tx_``
     - 300
     - 450
   * - ``cmd_``, ``cpl_``
     - 375
     - 380
   * - ``sgl_``, ``pld_``
     - 415
     - 340
   * - ``apb_``
     - 4,000
     - 5,900
   * - every port in shift
     - 3,000
     - 6,900

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

- Transport beat to ``pld_awvalid``: 10 cycles worst case against 12, two
  cycles of margin.
- Throughput: one 256-bit beat per cycle is 307.2 Gb/s, 1.54 times the
  200 Gb/s line rate. The W channel never needs more beats than ``rx_``
  delivered, because a packet of n payload beats spans at most n + 1 beats at
  any alignment and its header beat makes up the difference.

Area
~~~~

The plan was about 80,000 cells with ``TRACKER_DEPTH`` = 32 and about 600 cells
an entry. The first full synthesis gave 83,247 cells at 32 entries and about
420 cells an entry, so we set ``TRACKER_DEPTH`` to 26 (79,688 cells), the depth
nearest 80,000 within the allowed 8 to 48. The counts by depth are in the
synthesis run record. Sign-off fits this machine up to about 110,000 cells in
one level, which leaves about 30,000 cells of margin.

Verification
------------

The ordering and replay rules of memory registration are a main job of the
block, so they are model-checked in Murphi before ``msg_tracker``,
``place_addr``, ``fast_reg`` and ``resp_ctrl`` are written. One model covers
the messages (registration, command, data-in packets, Send and Send with
Invalidate, flush, completion). The other covers the RS read, compare and
rewrite pipeline cycle by cycle with its stated stalls and the
pending-invalidate list. Each counterexample becomes a testbench test.

The testbench is self-checking against a transaction-level reference model,
with these runs: ``smoke``, ``workload``, ``latency``, ``resets``,
``backpressure``, ``errors``, ``ordering``, ``invalidate``, ``registers``,
``mtu_mix`` and ``flush``. The workload run prints ``FIGURE rx_gbps`` and
gives the activity for power, and the latency run prints ``FIGURE
rx_to_aw_cycles``. A scan shift simulation through every chain runs
separately. Our own scripts measure what sign-off does not: utilization,
keep-outs, pin sides, macro orientation, chains and routing layers
(``flow/check_floorplan.py``), the sensor distance
(``flow/sensor_centroid.py``), SLVT share, VDDA drop, skew and insertion
delay.
