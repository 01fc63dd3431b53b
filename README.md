# Pheasant-ISER

Pheasant-ISER is the iSER initiator engine of one port of a dual-port 200 GbE RDMA adapter. It takes
SCSI command descriptors from the host queue engine, fetches each scatter list over an AXI4 read
port, registers it as a memory region with a fresh STag and sends the iSCSI command with its iSER
header to the RoCE transport. Inbound RDMA Write packets (SCSI data-in) are matched against a
flop-based tracker of in-flight messages and placed in host memory through an AXI4 write master.
When the SCSI response arrives, the region is invalidated and a 128-bit completion goes back to the
host. The block is one flat level, `pheasant_iser`, in ASAP7 at 1.2 GHz, with 32 SRAM macros and a
thermal sensor macro, on a notched-L outline.

![Routed layout, release 1.3](doc/eco/layout.png)

## Targets and results

Release 1.3 is a functional ECO on the signed-off 1.2 layout that fixes two response faults.
Release 1.2 is a new layout of the release 1.1 function with the SRAM clocks gated, the SRAM
clock gates fed ahead of the registers, the scan chains stitched again along the clock tree and
16 spare-cell clusters. The 1.3 figures come from the recorded whole sign-off run `signoff-8`,
`make signoff` from a clean checkout of `8224d43`, and those of 1.2 from `signoff-6` of `6776fe1`
(records in [runs/signoff.rst](runs/signoff.rst)). Flow figures name their run in
[runs/runs.csv](runs/runs.csv). Timing is at SS (0.63 V, 100 C) and FF with 5% derates and 25 ps
of setup uncertainty. Figures that rest on the SRAMs' typical-only model are estimates.

| Target | Limit | 1.2 (`signoff-6`) | 1.3 (`signoff-8`) |
|---|---|---|---|
| Cells at synthesis | about 80,000 | 82,674 by the command's count at `TRACKER_DEPTH` = 26, 29,793 registers | 82,274 (synthesis of the 1.3 RTL, which the layout does not use), 29,793 registers |
| Main clock, routed, sign-off extraction | 833 ps at SS, hold at SS, TT and FF | setup +32.8 ps, hold +8.8 ps, both modes, every corner | setup +30.9 ps, hold +8.8 ps |
| Main clock, routed, flow extraction | as above | setup +33.4 ps at SS, hold +8.8 ps at FF | setup +30.8 ps, hold +8.8 ps |
| Outline | 63% start utilization | 293.976 x 294.03 um bounding box, 117.612 x 117.72 um notch, as in 1.0 and 1.1 | unchanged (frozen check) |
| Sensor centre to placement datapath centroid | 30 um | 18.5 um | 18.5 um |
| SLVT share | 28% of cells | 6.9% (7,311 of 105,196) | 7.0% (7,354 of 105,237) |
| Throughput | 307 Gb/s | 307.32 Gb/s | 307.32 Gb/s |
| Transport beat to AXI4 write address | 12 cycles | 9 cycles (10 for a page-crossing packet's second AW) | 9 cycles |
| Bench runs | all pass | 12 of 12 | 12 of 12 |
| Coverage | 90% lines and branches | 99.78% lines, 99.02% branches | 99.78% lines, 98.89% branches |
| Mutants | 85% of 30, 70% of 20 | 29 of 30 and 19 of 20 caught (survivors 27 and 106, as in 1.0, see below) | 28 of 30 and 19 of 20 (survivor 20 is new, see below) |
| Router DRC markers | none | 0 | 0 |
| Static IR drop | 3% VDD and VSS, 2% VDDA | 1.52% VDD, 2.11% VSS, 0.59% VDDA | 1.52%, 2.11%, 0.59% |
| DRC deck, LVS | kit deck, stock classes only | DRC passes (deck, GDS wires and cells); LVS passes | both pass |
| Port-register clock | within 5% of the period of the port registers' mean | 27.0 ps at SS, 21.0 ps at TT, 20.4 ps at FF (limit 41.65 ps) | 27.1, 21.1, 20.4 ps |
| Register clock-pin slew | 60 ps at TT | 30.9 ps | 34.2 ps |
| RTL against the layout's netlist | equal | the command's rtl and equiv checks pass; equiv-final EQUIVALENT | the command's rtl and equiv checks pass against the 1.3 RTL; equiv-eco EQUIVALENT |

The releases' own targets, set for 1.2 and kept for 1.3:

| Figure, whole sign-off run | 1.1 (`signoff-eco-1`) | target | 1.2 (`signoff-6`) | 1.3 (`signoff-8`) |
|---|---|---|---|---|
| Power on the workload, TT | 201.6 mW | at most 160 mW | 101.0 mW | 101.0 mW |
| Cells in the layout, spare cells included | 129,794 | at most 107,000 | 105,196 (368 spare) | 105,237 (357 spare left) |
| Hold-repair cells | 33,273 | at most 8,000 | 7,174 | 7,174 |
| Cell area | 20,481 um2 | at most 19,500 um2 | 18,511 um2 | 18,514 um2 |
| Setup WNS at SS | +17.6 ps | at least +10 ps | +32.8 ps | +30.9 ps |
| Hold WNS at FF | +3.3 ps | at least +3 ps | +8.8 ps | +8.8 ps |

The power figure includes the limits' fixed macro figures (44.3 mW). The hold-repair count is
`flow/hold_classes.py` on the routed netlist. Every target is met.

## Status

Release 1.3, commit `8224d43`, is **signed off**: the whole recorded run `signoff-8`, `make
signoff` from a clean checkout of that commit beside the locked limits, gave **SIGNOFF PASS
pheasant_iser_eco** with 29 checks passed and its own checks at 7 of 7, and `signoff run
--release` on the same build (run `release-1.3`) gave **SIGNOFF PASS** with 30 checks passed and the record check at 17 of 17 figures equal. Its hand-off views are built
from the ECO layout and pass their checks (run `views-eco-2`). Later commits add records,
documents and the bench case that catches the new mutant survivor (see the weaknesses). Release 1.2 (`6776fe1`) stays signed off as before.

Releases and the commits that build them:

| Release | Commit | What it is | Sign-off runs |
|---|---|---|---|
| 1.0 | `da996bb` | first layout | `signoff-5`, `release-1.0` |
| 1.1 | `adc5ae6` | functional ECO on the 1.0 layout (patches and ECO scripts in that commit) | `signoff-eco-1`, `release-1.1` |
| 1.2 | `6776fe1` | new layout of the 1.1 function, with SRAM clock gating and spare cells | `signoff-6`, `release-1.2` |
| 1.3 | `8224d43` | functional ECO on the 1.2 layout for the two response faults (`eco/rtl.patch`, spare cells, new cells and a repair stage) | `signoff-8`, `release-1.3` |

What changes in release 1.3, on top of 1.2:

- **Generation of every task.** Every task advances its tag's 8-bit generation, with or without a
  region, and the Send's ITT carries it in bits [18:11] for every task. The owner check compares
  a response's QP index and generation with the tag's RS word, which every task now writes, so a
  late response of a tag's earlier task is refused and counted in `RKEY_FAIL` also when the next
  task has no region. A response whose region is already pending makes no pending-invalidate
  entry, so a duplicate held in retirement no longer refuses the Writes of the tag's next task.
  The interface note, the plan (section "Release 1.3") and the integration note give the rules.
  At the ports only the Send's ITT, `RKEY_FAIL`'s counts and the latency of commands without data
  change.
- **Tests.** `case_late_responses_no_region` and `case_duplicate_in_retirement` in the `errors`
  and `ordering` runs, under random stalls, fail on 1.2 (`bench-1.2-cases`) and pass on 1.3.
- **ECO.** The patch is found by simulating the 1.2 layout's netlist beside the 1.3 netlist
  (`flow/eco_points.py`) and mends 84 points at 26 sites. 11 spare gates from clusters 2, 8 and 13
  and 40 pin moves carry most of it. The `state[1]` logic (35 cells) and the RS valid term's
  inverter are new cells in filler space, and the repair stage adds 5 buffers and resizes 106 cells
  of 1.2 in place, so the base layers and the fill change. No cell of 1.2 moves, and ports, pins,
  outline and clock tree are unchanged (the command's frozen check). 309 spare gates and all 32
  spare flops remain, in all 16 clusters (clusters 2, 8 and 13 have 17, 14 and 18 gates left).
  The record, with the split, the timing of the changed points and pictures before and after, is
  [runs/eco.rst](runs/eco.rst), section "Release 1.3". A fresh review of the plan found sixteen
  faults (doc/design_review.rst, "Review of the release 1.3 plan").
- **Earlier candidate.** The first whole run `signoff-7` failed the command's equiv, rtl and
  gatesim checks on the RS valid bit: its patch had matched a layout net to a 1.3 net that
  differs in rare states, and our fresh-pattern screen had passed it. The search now confirms each
  match on a second pattern set and copies nets that random values never set.

What changed in release 1.2, since release 1.1:

- **Sources.** The 1.1 RTL and testbench patches are folded into `rtl/` and `tb/`, and the
  testbench is the locked one (`signoff lock` passes). The RTL changes only in the four SRAM
  wrappers, which each gate their macro's clock with its access behind the `clock_gate` cell, with
  the test enable (`scan_en | test_mode`) of the register gates.
- **Power.** 201.6 to 101.0 mW. The SRAMs drew 108.2 mW in 1.1 and 12.1 mW now, as estimated
  from each macro's access duty on the workload (0.5% to 1.7%, and 48% in the staging buffer). The
  saving rests on the macros' Liberty, which charges 1.345 pJ on every clock edge whatever `ce_in`
  is. A compiled memory that gates its clock with its chip enable inside would save only the pin
  and the tree's share, a few milliwatts.
- **SRAM clock arrival.** The gates are fed from copies of tree buffers with repeaters, chosen so
  that the SRAM pins see the clock 35 ps ahead of the registers' mean at FF. After routing they
  average 28.6 ps ahead (62.1 ps at SS), and SRAM inputs take 717 hold cells against 4,447.
- **Hold.** 33,273 hold cells fell to 7,174. Most of 1.1's were on scan inputs (22,237), where
  chains stitched by location linked flops of different leaf buffers. The chains are now stitched
  again after the tree, along it, and 28 scan inputs need a hold cell. The kit's delay cells serve
  hold repair only. Counts by class are in [runs/layout_1_2.rst](runs/layout_1_2.rst).
- **Spare cells.** 16 clusters of 20 gates (the kinds the 1.1 patch used), two SDFHx1 flops and a
  tie cell, placed and fixed at the floorplan stage, off the chains and out of repair, four of them
  at the response logic of `rx_parse`, `place_addr`, `resp_ctrl` and the Send register. The spare
  flops are clocked by the tree, so a metal-only ECO needs no clock change. Pictures of the four
  in [doc/spares](doc/spares), where the spares have a fill that stands out.
- The plan's release 1.2 section derives the budgets, and a fresh review of it found seven faults
  (doc/design_review.rst, section "Review of the release 1.2 plan").

Other notes:

- The layout's own ECO on the routed database runs in two rounds. Round 1 repairs setup, hold with
  1 ps of margin and the design rules on global-route wires. Round 2 reads round 1's extraction
  with the typical corner loaded, repairs the design rules, puts one delay cell in front of each
  hold miss, and mends the last misses by threshold swaps, which move no wire.
- CI runs the command's function checks on the 1.3 sources, the whole 1.2 flow through detailed
  routing with its own checks, and the 1.3 ECO layout with the pattern screen, its negative case,
  the floorplan and SLVT checks and `equiv-eco`. Its clean-clone run of `8224d43`, with an empty
  home and environment, passed 21 of 21 steps in 72.5 minutes (run `ci-8224d43`, at lower priority
  beside `signoff-8`).
- The level is flat, so no flat timing script across a hierarchy is needed.

Weaknesses that the runs and the work found:

- Seven SRAM clock pins read 60.2 to 92.0 ps of slew at TT on the flow's extraction (`make
  sram-clock-slew` on the layout of `signoff-6`): six TC macros, whose gates stand up to 85 um
  from their pins because the TC pairs face 6 um gaps without rows, and one RS macro. Sign-off's
  slew limit of 60 ps covers the registers' clock pins, and the macros' Liberty is characterized
  up to 227 ps,
  but the plan aimed at 60 ps for every SRAM pin. A trial with ICGx8DC gates (run `exp-icg8`)
  still left 4 pins over 60 ps (worst 73.9 ps) and cost timing and 1,708 cells, so the wire
  from the gate, not the gate, sets the slew. A driver near the pin (rows in the gaps) or a wider
  wire is left for the next layout. The four far TC macros also see their clock 15 to 19 ps
  after the registers' mean, against the planned 35 ps ahead, and take most of the 717 SRAM hold
  cells.
- The spare clusters serve a change of one or two registers and a few gates each. A change the
  size of the 1.1 patch (9 flops, 289 cells) stays a base-layer ECO. The trial placement that sets
  their sites puts the `resp_ctrl` and Send register clusters 28 and 14 um from those units'
  trial centroids, and farther from their final ones. The 1.3 ECO took its gates from clusters 2,
  8 and 13, not from the four at the response logic, which lay farther from the changed pins.
- The 1.3 ECO is not metal-only. The `state[1]` logic needs 30 gates of the 1.3 netlist, more than a
  spare cluster holds, and the RS valid term's inverter drives 14 loads over 138 um, which no x1
  spare can, so both are new cells, and the repair resizes 106 cells of 1.2 in place. The patch
  copies the whole `state[1]` logic where the RTL adds two next-state arcs; a patch written at the
  RTL's terms would be smaller. Six cells that the repair wanted wider had no room at their 1.2
  sites and keep their size.
- The 1.3 patch is found by random simulation, not by a tool that proves it. Patches that passed
  the search differed in rare states four times (trials `eco-13-a` to `eco-13-c`, `eco-13-i`,
  `eco-13-j`), and one that passed our fresh-pattern screen failed sign-off (`signoff-7`). Only the
  equivalence checks (`equiv-eco` and the command's equiv and rtl) stand for the result. One fix
  is given by hand (the `c4_pending` term).
- The same patch on identical 1.2 DEFs read 8.9 ps more setup slack in the release build than in
  the trial (`eco-13-m` against `signoff-8`), and the register clock-pin slew rose from 30.9 to
  34.2 ps at TT although the clock tree and every register kept their cells. We have not traced
  either.
- Mutant 20 of the locked draw (`tc_store`'s clearing row address, bit 2 stuck at 0) survives on
  the 1.3 sources, in `signoff-8` and in CI, where 1.2's bench caught it. 1.3's owner check
  refuses, before any TC read, the stray responses that reached an unwritten row on 1.2, and the
  flush scan, which still reads every TC word, never met one. The commit after the release adds
  `case_flush_unwritten_contexts` to the `flush` run (a flush of QP 0xFFFFFF before any task, which
  must complete nothing), which catches it (run `mutants-20`: 29 of 30 and 19 of 20, survivors 27
  and 106). The catch rests on the mutants check starting memories at all ones. The release
  commit's own draw keeps survivor 20.
- The register-D class of hold cells grew from 4,605 to 5,261, and the ports' from 6 to 350, since
  the chain ends now lie anywhere on the die. We have not traced the first. The flow reads one
  input-port register 12 ps more hold than sign-off does (`hold-compare-1.2`); elsewhere the two
  agree within 0.2 ps.
- A tag's generation wraps after 256 tasks of the tag (524,288 commands with round-robin tags), so
  a response that many tasks late passes the owner check. No test covers it.
- While the next task of a tag is being registered, a late response of the tag's earlier task may
  be counted in `RKEY_FAIL` or not.
- A command without a region now reads and writes its tag's RS word, which adds at least four
  cycles before its Send or immediate completion. No bench run measures a burst of such commands.
- The second 1.3 rule rests on a margin of two cycles between the last cycle in which a copy can
  find the first copy's pending entry and the earliest release of the tag. `resp_ctrl` asserts it,
  but the bench builds the RTL without assertion checks, so the assertion is not exercised.
- The reference model takes a region as valid from its descriptor's acceptance, not from its RS
  write, so the bench never sends a Write ahead of its task's Send. The tag-beat sweep runs
  without random backpressure; the release 1.1 cases run under random stalls.
- The reference model reads 0 for the ITT of a two-beat response whose last beat's `mty` leaves the
  ITT bytes empty, where the RTL reads the filler bytes, and counts `UNKNOWN_PKT` twice for a Send
  with `pay_len` under 76 that also arrives short, where the RTL counts once. No bench case sends
  either.
- Sign-off times the reference clock of output-port checks on the optimistic side, about 24 ps
  of hold at FF and 40 ps of setup at SS. The flow keeps the pessimistic reading.
- The protocol models predate the owner check and the response rules, and were not run again
  (their checker is not installed on this machine).
- The timing model reads the reset pins `rst_n` and `apb_presetn` up to 323 ps more
  optimistically than the layout at SS, and lacks the layout's credit for shared clock paths, so
  it reads outputs up to 42 ps worse (figures of runs `views-3` and `views-eco-1`). The
  exceptions the model leaves out reach no port. In run `views-4` the 1.2 models matched the
  layout with the same listed gaps.
- The SRAMs and the sensor are outline-and-pin abstracts in the hand-off GDS, since the kit ships
  no SRAM layout and the sensor's comes from its owners.
- Our own drop estimate (a flat activity) reads VDD about 1.2 times and VSS about 1.6 times the
  sign-off figure, so it only compares grids.
- Mutant survivor 27 (a stuck bit of the marker queue's third slot) is equivalent at the ports: a
  flush marker enters only an idle queue while responses are stalled, and responses come at least
  four cycles apart, so the queue never holds three markers. A bench probe over all 12 runs never
  saw more than two, and the flush run's new case with the mutant applied passes. Survivor 106
  lengthens the pending-invalidate hold by one cycle; by our reading of the pipeline, that cycle
  refuses only packets that the region's invalid RS word refuses anyway, and no bench case tells
  the two apart.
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
command's lock, design, bench, coverage and mutant checks on the release 1.3 sources, synthesis
of `rtl/` (release 1.2), the layout stages through placement, the floorplan check and its negative
case, the early sign-off check on the placed layout, the equivalence of the placed netlist with the
RTL, then routing and the layout's ECO, the floorplan check on the routed layout, the
routed-layout check and its negative case, the SLVT check and the equivalence of the routed
netlist with the RTL, and then the 1.3 ECO layout with `check-eco` and its negative case, the
floorplan and SLVT checks and `equiv-eco`. The own checks' negative cases run too. `make model` runs the protocol models (outside CI).

`rtl/` holds the release 1.2 RTL, which rebuilds the signed-off 1.2 layout, and `eco/rtl.patch`
the release 1.3 change, which the build applies to a copy under `build/eco/src`. `make signoff`
is the whole run: the 1.2 layout to GDS, the 1.3 synthesis, the gate-level patch and its spare
cells and new cells, the ECO stages on the 1.2 database, the bump feed points, the sign-off command on
`signoff/pheasant_iser_eco.toml` with its figures recorded, and the own checks (`make check-eco`
among them). `make eco-pictures` draws the ECO layout and its changed places into `doc/eco`, and
`make eco-paths` reads the routed slack at every changed point. `make views-eco` builds and checks
the hand-off views of the ECO layout in `build/eco/views`. `make views` builds the hand-off views of the routed
layout into `build/views` (GDS, abstract, timing models and stand-alone constraints for both modes
at SS, TT and FF, parasitics, netlist with its scan chain order, sensor views), and `make
check-views` and `make check-views-negative` check them. `make spare-pictures` draws the spare
clusters and `make sram-clock-slew` reads the SRAM clock pins' slew. The top level's side is in
[doc/integration.rst](doc/integration.rst).

The project needs the sign-off command `signoff`, OpenROAD, Verilator and KLayout as installed on
the build machine, the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst). `build/` holds every
result and is never committed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.2, one module per file |
| `eco/` | release 1.3 RTL patch, the fixes given by hand, the ECO's make file |
| `tb/`, `tests/` | testbench, reference model, own test inputs, X check and scan shift |
| `model/` | Murphi models of the registration protocol and the region-state pipeline |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts, own checks |
| `views/`, `sim/` | thermal sensor LEF, Liberty and model; SRAM models |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, plan, review, protocol models, sensor views, integration, spare-cell pictures |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
