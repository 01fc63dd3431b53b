# Pheasant-ISER

Pheasant-ISER is the iSER initiator engine of one port of a dual-port 200 GbE RDMA adapter. It takes
SCSI command descriptors from the host queue engine, fetches each scatter list over an AXI4 read
port, registers it as a memory region with a fresh STag and sends the iSCSI command with its iSER
header to the RoCE transport. Inbound RDMA Write packets (SCSI data-in) are matched against a
flop-based tracker of in-flight messages and placed in host memory through an AXI4 write master.
When the SCSI response arrives, the region is invalidated and a 128-bit completion goes back to the
host. The block is one flat level, `pheasant_iser`, in ASAP7 at 1.2 GHz, with 32 SRAM macros and a
thermal sensor macro, on a notched-L outline.

![Routed layout, release 1.5](doc/layout.png)

## Targets and results

Release 1.5 is a new layout, on the 1.2 floorplan, of the 1.4 function with the command port
changed so that a flush of a QP whose target no longer answers is taken however many commands
wait ahead of it, and so that a refused command is never overtaken by a later command of its QP.
The 1.5 figures come from `make signoff` from a clean checkout of `9541bb7` (run `signoff-12`),
which lays out the 1.5 RTL of `e55f612` with a layout ECO round that removes the hold cells that
the routed layout no longer needs; those of 1.4 come from `signoff-9` of `18076c8`
(records in [runs/signoff.rst](runs/signoff.rst)). Flow figures name their run in
[runs/runs.csv](runs/runs.csv). Timing is at SS (0.63 V, 100 C) and FF with 5% derates and 25 ps
of setup uncertainty. Figures that rest on the SRAMs' typical-only model are estimates.

| Target | Limit | 1.4 (`signoff-9`) | 1.5 (`signoff-12`) |
|---|---|---|---|
| Cells at synthesis | about 80,000 | 82,896 by the command's count at `TRACKER_DEPTH` = 26, 29,951 registers | 83,274 by the command's count, 30,106 registers |
| Main clock, routed, sign-off extraction | 833 ps at SS, hold at SS, TT and FF | setup +18.4 ps, hold +7.8 ps, both modes, every corner | setup +22.3 ps, hold +8.9 ps, both modes, every corner |
| Main clock, routed, flow extraction | as above | setup +18.5 ps at SS, hold +7.8 ps at FF | setup +23.3 ps at SS, hold +8.9 ps at FF |
| Outline | 63% start utilization | unchanged; 63.7% at the floorplan with scan flops | unchanged |
| Sensor centre to placement datapath centroid | 30 um | 13.9 um | 12.1 um |
| SLVT share | 28% of cells | 3.9% (4,024 of 102,379) | 5.3% (5,390 of 101,893) |
| Throughput | 307 Gb/s | 307.32 Gb/s | 307.32 Gb/s |
| Transport beat to AXI4 write address | 12 cycles | 9 cycles (10 for a page-crossing packet's second AW) | 9 cycles |
| Bench runs | all pass | 12 of 12 | 12 of 12 |
| Coverage | 90% lines and branches | 99.35% lines, 98.13% branches | 99.79% lines, 98.85% branches |
| Mutants | 85% of 30, 70% of 20 | 29 of 30 and 18 of 20 (survivors 27, 93 and 108) | 29 of 30 and 19 of 20 (survivors 27 and 109, see below) |
| Router DRC markers | none | 0 | 0 |
| Static IR drop | 3% VDD and VSS, 2% VDDA | 1.62% VDD, 2.31% VSS, 0.59% VDDA | 1.62% VDD, 2.44% VSS, 0.58% VDDA |
| DRC deck, LVS | kit deck, stock classes only | both pass | both pass |
| Port-register clock | within 5% of the period of the port registers' mean | 26.1, 21.8, 21.2 ps at SS, TT, FF (limit 41.65 ps) | 29.1, 26.0, 24.2 ps at SS, TT, FF |
| Register clock-pin slew | 60 ps at TT | 29.9 ps | 30.4 ps |
| RTL against the layout's netlist | equal | the command's rtl and equiv checks pass; equiv-final EQUIVALENT | the command's rtl and equiv checks pass; equiv-final EQUIVALENT |

The releases' own targets, set for 1.2 and kept since:

| Figure, whole sign-off run | target | 1.3 (`signoff-8`) | 1.4 (`signoff-9`) | 1.5 (`signoff-12`) |
|---|---|---|---|---|
| Power on the workload, TT | at most 160 mW | 101.0 mW | 101.7 mW | 102.2 mW |
| Cells in the layout, spare cells included | at most 107,000 | 105,237 | 102,379 (368 spare) | 101,893 (368 spare) |
| Hold-repair cells | at most 8,000 | 7,174 | 5,861 | 4,474 |
| Cell area | at most 19,500 um2 | 18,514 um2 | 18,295 um2 | 18,350 um2 |
| Setup WNS at SS | at least +10 ps | +30.9 ps | +18.4 ps | +22.3 ps |
| Hold WNS at FF | at least +3 ps | +8.8 ps | +7.8 ps | +8.9 ps |

The power figure includes the limits' fixed macro figures (44.3 mW). The hold-repair count is
`flow/hold_classes.py` on the routed netlist. Every limit and every release target holds for 1.5.
The first layout of the 1.5 RTL (`e55f612`, run `signoff-11`) held 8,094 hold-repair cells, 94 over
the target; the layout's ECO stage now starts with a round that removes the hold cells that the
routed layout no longer needs (see the notes below).

## Status

Release 1.5, commit `9541bb7`, is **signed off**: `make signoff` from a clean checkout of that
commit beside the locked limits gave SIGNOFF PASS with its figures recorded and passed all 8 own
steps (run `signoff-12`), and the release run on that build, `signoff run --release`, gave
SIGNOFF PASS with nothing open and the record matched (run `release-1.5b`). The hand-off views
are rebuilt from the `signoff-12` layout and pass their checks (run `views-8`). Every lock limit
and every one of the releases' own targets holds. The RTL is that of `e55f612`, whose first
layout (`signoff-11`, `release-1.5`) missed the hold-cell target; `9541bb7` changes only the
layout's ECO stage. Commits after `9541bb7` add documents and records only.

Releases and the commits that build them:

| Release | Commit | What it is | Sign-off runs |
|---|---|---|---|
| 1.0 | `da996bb` | first layout | `signoff-5`, `release-1.0` |
| 1.1 | `adc5ae6` | functional ECO on the 1.0 layout (patches and ECO scripts in that commit) | `signoff-eco-1`, `release-1.1` |
| 1.2 | `6776fe1` | new layout of the 1.1 function, with SRAM clock gating and spare cells | `signoff-6`, `release-1.2` |
| 1.3 | `8224d43` | functional ECO on the 1.2 layout for the two response faults | `signoff-8`, `release-1.3` |
| 1.4 | `18076c8` | new layout of the 1.3 function with the short last beat, the flush and the AXI4 reset mended | `signoff-9`, `release-1.4` |
| 1.5 | `9541bb7` | new layout of the 1.4 function with the command port taking every descriptor's first beat, refusing one that finds no slot, and fencing the port after a refusal (RTL of `e55f612`, whose first layout missed the hold-cell target) | `signoff-12`, `release-1.5b` |

The 1.3 ECO's scripts and configuration stay in `eco/` and `flow/eco_*`, outside the build and
CI. They run at commit `8224d43`, where `rtl/` held the 1.2 RTL and `eco/rtl.patch` the 1.3
change; since 1.4 that change is part of `rtl/`.

What changes in release 1.5, on top of 1.4:

- **Command port.** `cmd_ready` never falls for lack of a queued-command slot, so the first beat
  of every descriptor is taken and a flush is seen with all 64 slots held. A flush needs no slot,
  so it is taken as soon as the descriptors ahead of it have been taken or refused. Any other
  descriptor that finds no slot waits at the port; once 4,096 cycles pass in which no slot and no
  tag is freed, it is consumed without being stored and completes with the new status `ST_BUSY`
  (0x0A), tag 0, no Send and no region, and each later descriptor that finds no slot is refused
  at once until a slot or a tag is freed. A refusal also fences the port: until the refused
  descriptor is offered again and takes a slot, or a flush with its QP and handle arrives, every
  other descriptor but a flush is refused with the new status `ST_FENCED` (0x0B), tag 0, so that
  a host that offers the refused descriptor again, then those behind it, keeps each QP's
  commands in order. A flush descriptor not of four beats completes with `ST_BAD_OPCODE` and
  tag 0, whether or not a slot is free. `resp_ctrl` queues these completions marked as carrying
  no tag, so their acceptance frees none. The host no longer has to offer a flush within any
  number of descriptors; it must go on accepting completions. The interface note's sections
  Admission and Flush give the rules, and the plan's section "Release 1.5" derives them. Two
  fresh reviews worked the change from the requirements and the plan: the first found seven
  faults and the RTL took the fixes of the three that changed the design, the second found eleven
  in the fence and the RTL took five (the design review, sections "Review of the release 1.5
  plan" and "Review of the release 1.5 refusal fence").
- **Tests.** `case_flush_behind_tag_wait`, `case_flush_behind_page_wait`,
  `case_flush_behind_place_wait`, `case_refused_ahead_of_flush` and
  `case_short_flush_without_slot` (`flush` run) fail on 1.4, where the flush is never taken
  (run `bench-1.4-new-cases`), and pass on 1.5 (`bench-1.5-new-cases`).
  `case_no_refusal_while_moving`, `case_refusal_timing_sweep`,
  `case_long_flush_descriptor` and `case_refusal_with_completions_held` check the wait count,
  the cycle of a refusal against a freed slot, a five-beat flush and a full completion queue
  (`bench-1.5-more-cases`). `case_order_after_refusal` sends ten commands of one QP behind 64
  held Sends and refuses the first; on the 1.5 RTL before the fence they leave `tx_` with CmdSN
  n+6 to n+9 ahead of n to n+5 (run `bench-1.5-before-fence`), and with the fence in order
  (`bench-1.5-fence`). `case_fence_independent_flush` checks that a flush of the fenced QP with
  another handle leaves the fence set. The existing refusal cases now expect `ST_FENCED` behind a
  refusal. Other runs, the mutant draw settings and the coverage goals are unchanged.
- **Layout.** A new layout of the 1.2 floorplan with the 1.4 flow and three changes to its ECO
  stage on the routed database. A new first round removes hold cells one at a time where the
  route stage's extraction shows them needless: 4,832 of the 7,809 that routing left, which brings
  the layout from 8,094 hold cells to 4,474 and from 105,513 cells to 101,893 (runs `signoff-11`,
  `trial-17b`, `signoff-12`). Round 2 puts a
  delay cell in front of every register pin under 4 ps of hold, since paths from input ports have
  no launching register to swap, and takes back a threshold swap that leaves setup under 15 ps
  instead of 10. Trial runs are in [runs/layout_1_5.rst](runs/layout_1_5.rst), sections "With the
  refusal fence" and "Hold cells after routing".

Earlier releases: 1.4 mended the short last beat, made descriptors wait in slots with the flush
cancelling its QP's commands, and cleared the AXI4 valids at the first edge of reset; 1.3 added
the owner check by generation for every task (record in
[runs/eco.rst](runs/eco.rst)); 1.2 gated the SRAM clocks, fed their gates ahead of the
registers, stitched the chains along the tree and placed 16 spare-cell clusters (record in
[runs/layout_1_2.rst](runs/layout_1_2.rst)).

Other notes:

- The layout's own ECO on the routed database runs in three rounds, each in a session of its own
  that reroutes only the nets it touched and extracts again. Round 0 removes a hold cell where,
  with its loads moved onto its input net, the paths through that net's driver keep 8 ps of hold
  at SS and FF and 30 ps of setup at SS (`make hold-probe` reads how much hold each hold cell of
  the finished ECO stage leaves beyond its own delay). Round 1
  repairs setup to 16 ps, hold with 1 ps of margin and the design rules on the new extraction.
  Round 2 reads round 1's extraction with the typical corner loaded, repairs the design rules,
  puts one delay cell in front of each register pin under 4 ps of hold, and mends the last misses
  by threshold swaps, which move no wire.
- CI runs the command's function checks, the whole flow through detailed routing with its own
  checks, and the equivalence of the routed netlist with the RTL.
  Its clean-clone run of `793eb9f` (the release commit with the later documents and records),
  with an empty home and environment, passed 15 of 15 steps in 47 minutes alone (run
  `ci-793eb9f`), ECO round 0 included, with coverage at 99.79% of lines and 98.85% of branches
  and mutants at 29 of 30 and 19 of 20. The commits after it change the README only.
- The level is flat, so no flat timing script across a hierarchy is needed.

Weaknesses that the runs and the work found:

- Six SRAM clock pins read 63.4 to 95.5 ps of slew at TT on the flow's extraction (the SRAM
  clock-slew script on the layout of `signoff-12`, run `sram-slew-1.5c`), all TC macros: banks 0
  to 3 at 89.9 to 95.5 ps and banks 4 and 5 at 66.8 and 63.4 ps. Their gates stand
  up to 85 um from their pins because the TC pairs face 6 um gaps without rows. Sign-off's slew
  limit of 60 ps covers the registers' clock pins, and the macros' Liberty is characterized up to
  227 ps, but the plan aimed at 60 ps for every SRAM pin. The ECO stage's SLVT swap of the gates
  of TC banks 0 to 3 is taken back, since it left their write-data paths under 15 ps of setup,
  and banks 4 and 5 got no swap; the first 1.5 layout read 63.4 to 86.0 ps on banks 0 to 5. A
  trial with ICGx8DC gates in 1.2 (run `exp-icg8`) left 4 pins over 60 ps, so the wire from the
  gate sets the slew. A driver near the pin (rows in the gaps) or a wider wire is left for a later
  layout.
- The hold-cell count rests on the ECO stage's round 0, not on the clock tree: the stage_buf and
  far TC SRAM clocks still arrive -10 to +50 ps on the register mean at FF where the SRAM feed
  aims at -35 ps (`trial-16b`), and their inputs take 679 hold cells. Round 0 judges each removal
  on the route stage's extraction with the moved loads unwired, which is not safe on its own: the
  new extraction read -10.9 ps of hold at FF on two `stage_buf` write-data pins, and rounds 1 and
  2 mended it with 1,495 hold buffers and two delay cells (`trial-17b`). Round 1's repair still
  pads ends that meet hold narrowly, so the count could fall further; we did not try its options
  that keep nothing in hand, since round 2 mends only pins under 4 ps, one delay cell each.
  Round 0 chooses on the functional mode alone and keeps every hold cell on a scan-in chain;
  sign-off reads hold +8.9 ps at FF in the shift mode too.
- Setup closes at +22.3 ps, 11 ps below 1.2's: the 1.3 RTL on a new layout already read +12.8 ps
  in the flow (run `trial-13n`), and we reach the target by the ECO stage's repair margin, not by
  a change in the RTL or the floorplan.
- A response cut inside its tag beat reads ITT 0, which names tag 0. It is refused and counted in
  `RKEY_FAIL` only while tag 0's QP index or generation differs from the response's; once in 256
  tasks of tag 0, with a live task of the same QP there, the cut response would complete that task
  (review of the 1.4 plan, first finding). The interface note's rule for missing bytes sets this,
  and no bench case sends such a response to a matching tag 0.
- The refusal limit of 4,096 cycles is fixed. Under healthy overload in which no slot and no
  tag is freed for 3.4 us (for example every admission place held by targets slower than that,
  with no other task completing), commands are refused with `ST_BUSY` where 1.4 held the port.
  The review's proposal of a register for the limit was not taken, since it would be a new
  feature. Cancelled commands still in the queue complete when they leave it, which can be long
  after the flush.
- A refused descriptor completes with tag 0, which the host must tell from a task of tag 0 by
  its status.
- The refusal fence is one for the whole port, so after a refusal every QP's descriptors are
  refused for a host round trip, until the host offers the refused one again. Nothing shows the
  fence in a register, so a host driver that restarts without `rst_n` and has lost the `ST_BUSY`
  completion can only guess the QP and handle to offer again (review of the fence, finding 6).
  A flush with the fenced QP and handle ends the fence at its first beat even when it is not of
  four beats and flushes nothing (finding 8).
- No bench case gives two QPs the same handle, since the model keys tasks by handle alone; the
  fence's QP compare (review finding 2) is checked only by reading the RTL and by equivalence.
  No case offers the second offer while the commands in the slots still move, so its wait under
  the count (finding 5) is untested, and no case breaks the host's duty of posting nothing new
  before the fenced descriptors are offered again. The completion queue's order between refusal
  and task completions under a steady stream of completions (finding 11) was not examined. The reference model judges a refusal within a band of 16 cycles around the count,
  since it does not see the slots, and accepts either outcome for descriptors of one or two
  beats while 64 descriptors may hold slots.
- A transport whose `tx_ready` waits for `rx_ready` would hold a flush that waits for its QP's
  Sends while the receive side is stalled (review of the 1.5 plan). The interface note requires
  `tx_` not to wait; no bench case holds `tx_ready` during that wait.
- The `rst_n` pin's direct path to the three AXI4 valid registers is bounded by the existing
  `set_max_delay` of one period, with hold not timed, and the crossing check takes it on its
  reason alone ("other", not verified). An `rst_n` that is not synchronous to `clk` could leave a
  valid register metastable in the cycle that reset is asserted, while its interconnect is in
  reset.
- The spare clusters serve a change of one or two registers and a few gates each. A change the
  size of the 1.1 patch (9 flops, 289 cells) stays a base-layer ECO. The trial placement that sets
  their sites puts the `resp_ctrl` and Send register clusters 28 and 14 um from those units'
  trial centroids, and farther from their final ones.
- Mutant 27 of the draw (a stuck bit of the marker queue's third slot) survives as before; it is
  equivalent at the ports, since a flush marker enters only an idle queue while responses are
  stalled and responses come at least four cycles apart. Control mutant 109 of the 1.5 draw (108
  in 1.4's) reads the pending-invalidate hold of 2 cycles as 3. It lengthens the hold by one
  cycle, like 1.3's survivor 106, and by our reading refuses only packets that the region's
  invalid RS word refuses anyway; it has no better test.
- The register-D class of hold cells holds 2,725 of the 4,474 and the ports 151; we have not
  traced the first. On the `signoff-12` layout the flow's timer reads the worst 200 hold endpoints
  at FF within -0.06 to +0.96 ps of sign-off and register D pins within 0.09 ps, but reads SRAM
  inputs up to 1.07 ps more optimistically (`hold-compare-1.5`); in 1.2 it read one input-port
  register 12 ps more hold than sign-off did (`hold-compare-1.2`).
- A tag's generation wraps after 256 tasks of the tag (524,288 commands with round-robin tags), so
  a response that many tasks late passes the owner check. No test covers it.
- While the next task of a tag is being registered, a late response of the tag's earlier task may
  be counted in `RKEY_FAIL` or not.
- A command without a region reads and writes its tag's RS word, which adds at least four
  cycles before its Send or immediate completion. No bench run measures a burst of such commands.
- The second 1.3 rule rests on a margin of two cycles between the last cycle in which a copy can
  find the first copy's pending entry and the earliest release of the tag. `resp_ctrl` asserts it,
  but the bench builds the RTL without assertion checks, so the assertion is not exercised.
- The reference model takes a region as valid from its descriptor's acceptance, not from its RS
  write, so the bench never sends a Write ahead of its task's Send. The tag-beat sweep runs
  without random backpressure; the release 1.1 cases run under random stalls.
- The reference model counts `UNKNOWN_PKT` twice for a Send with `pay_len` under 76 that also
  arrives short, where the RTL counts once. No bench case sends one. It gives a tag when a
  descriptor is accepted and re-binds to the tag that the engine shows, for the latest command
  only.
- The bench releases `apb_presetn` one `ts_clk` edge after power-up, short of the three cycles
  that the integration note now asks, and its APB reset pulses may be one `apb_pclk` cycle shorter
  than their calls state. A two-cycle `apb_presetn` is shorter than a `ts_clk` period, so the
  sensor domain may not be reset by it.
- Sign-off times the reference clock of output-port checks on the optimistic side, about 24 ps
  of hold at FF and 40 ps of setup at SS. The flow keeps the pessimistic reading.
- The protocol models predate the owner check, the response rules and the 1.4 and 1.5 command
  path, and were not run again (their checker is not installed on this machine).
- The timing model reads the reset pins `rst_n` and `apb_presetn` up to 344 ps and 134 ps more
  optimistically than the layout at SS, and lacks the layout's credit for shared clock paths, so
  it reads ports up to 52 ps worse (run `views-8`, `scan_out[3]` at SS). `rx_data[21]` and `rx_data[22]` stay listed
  at 10 ps for their long port nets, though they agree within 0.2 ps on this layout. The
  exceptions the model leaves out reach no port.
- The SRAMs and the sensor are outline-and-pin abstracts in the hand-off GDS, since the kit ships
  no SRAM layout and the sensor's comes from its owners.
- Our own drop estimate (a flat activity) reads VDD about 1.2 times and VSS about 1.6 times the
  sign-off figure, so it only compares grids.
- The routed-layout check reads router markers and flow slack from the finish stage's reports,
  not from the DEF it checks.
- Two struct member orders in the RTL were chosen among tried orders to keep the cell count from
  growing, and resp_ctrl was committed before the two protocol models that it follows.
- The workload runs at full rate (307.32 Gb/s), so any stall in its window would miss the 307 Gb/s
  goal.
- `TRACKER_FULL` cannot fire for a First that passes its other checks, because admission keeps
  the QPs with tracker entries to `TRACKER_DEPTH`.

## Building and testing

The test command is `bash .ci/run`, which installs what it lacks and runs `make ci`: the sign-off
command's lock, design, bench, coverage and mutant checks, synthesis of `rtl/`, the layout stages
through placement, the floorplan check and its negative case, the early sign-off check on the
placed layout, the equivalence of the placed netlist with the RTL, then routing and the layout's
ECO, the floorplan check on the routed layout, the routed-layout check and its negative case, the
SLVT check and the equivalence of the routed netlist with the RTL. The own checks' negative cases
run too. `make model` runs the protocol models (outside CI).

`make signoff` is the whole run: the layout to GDS, the bump feed points, the sign-off command on
`signoff/pheasant_iser.toml` with its figures recorded, and the own checks (floorplan, SLVT, VDDA,
X check, scan shift, equivalence of the routed netlist). `make views` builds the hand-off views of
the routed layout into `build/views` (GDS, abstract, timing models and stand-alone constraints for
both modes at SS, TT and FF, parasitics, netlist with its scan chain order, sensor views), and
`make check-views` and `make check-views-negative` check them. `make flush-timing` measures how
long a flush holds `rx_ready` and `cmd_ready`. `make spare-pictures` draws the spare clusters and
`make sram-clock-slew` reads the SRAM clock pins' slew. The top level's side is in
[doc/integration.rst](doc/integration.rst).

The project needs the sign-off command `signoff`, OpenROAD, Verilator and KLayout as installed on
the build machine, the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst). `build/` holds every
result and is never committed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.5, one module per file |
| `eco/` | the release 1.3 ECO's RTL patch, fixes given by hand, make file and configuration, which run at `8224d43` |
| `tb/`, `tests/` | testbench, reference model, own test inputs, X check and scan shift |
| `model/` | Murphi models of the registration protocol and the region-state pipeline |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts, own checks |
| `views/`, `sim/` | thermal sensor LEF, Liberty and model; SRAM models |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, plan, review, protocol models, sensor views, integration, spare-cell pictures |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
