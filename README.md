# Pheasant-ISER

Pheasant-ISER is the iSER initiator engine of one port of a dual-port 200 GbE RDMA adapter. It takes
SCSI command descriptors from the host queue engine, fetches each scatter list over an AXI4 read
port, registers it as a memory region with a fresh STag and sends the iSCSI command with its iSER
header to the RoCE transport. Inbound RDMA Write packets (SCSI data-in) are matched against a
flop-based tracker of in-flight messages and placed in host memory through an AXI4 write master.
When the SCSI response arrives, the region is invalidated and a 128-bit completion goes back to the
host. The block is one flat level, `pheasant_iser`, in ASAP7 at 1.2 GHz, with 32 SRAM macros and a
thermal sensor macro, on a notched-L outline.

![Routed layout](doc/layout.png)

## Targets and results

Release 1.2 is a new layout of the release 1.1 function with the SRAM clocks gated, the SRAM
clock gates fed ahead of the registers, the scan chains stitched again along the clock tree and
16 spare-cell clusters. Its figures come from the recorded whole sign-off run `signoff-6`, `make
signoff` from a clean checkout of `6776fe1` (record in [runs/signoff.rst](runs/signoff.rst)), and
from `signoff run --release` on the same build (`release-1.2`). Flow figures name their run in
[runs/runs.csv](runs/runs.csv). Timing is at SS (0.63 V, 100 C) and FF with 5% derates and 25 ps
of setup uncertainty. Figures that rest on the SRAMs' typical-only model are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells at synthesis | about 80,000 | 82,674 by the command's count at `TRACKER_DEPTH` = 26, 29,793 registers | signoff-6 |
| Main clock, routed, sign-off extraction | 833 ps at SS, hold at SS, TT and FF | setup +32.8 ps, hold +8.8 ps, both modes, every corner | signoff-6 |
| Main clock, routed, flow extraction | as above | setup +33.4 ps at SS, hold +8.8 ps at FF | signoff-6 (flow stages) |
| Outline | 63% start utilization | 293.976 x 294.03 um bounding box, 117.612 x 117.72 um notch, as in 1.0 and 1.1 | signoff-6 |
| Sensor centre to placement datapath centroid | 30 um | 18.5 um | check-floorplan-final in signoff-6 |
| SLVT share | 28% of cells | 6.9% (7,311 of 105,196) | check-vt in signoff-6 |
| Throughput | 307 Gb/s | 307.32 Gb/s | bench workload in signoff-6 |
| Transport beat to AXI4 write address | 12 cycles | 9 cycles (10 for a page-crossing packet's second AW) | bench latency in signoff-6 |
| Bench runs | all pass | 12 of 12 | signoff-6 |
| Coverage | 90% lines and branches | 99.78% lines, 99.02% branches | signoff-6 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30 and 19 of 20 caught (survivors 27 and 106, as in 1.0, see below) | signoff-6 |
| Router DRC markers | none | 0 | signoff-6 |
| Static IR drop | 3% VDD and VSS, 2% VDDA | 1.52% VDD, 2.11% VSS, 0.59% VDDA | signoff-6 |
| DRC deck, LVS | kit deck, stock classes only | DRC passes (deck, GDS wires and cells); LVS passes | signoff-6 |
| Port-register clock | within 5% of the period of the port registers' mean | 27.0 ps at SS, 21.0 ps at TT, 20.4 ps at FF (limit 41.65 ps) | signoff-6 |
| Register clock-pin slew | 60 ps at TT | 30.9 ps | signoff-6 |
| RTL against the layout's netlist | equal | the command's rtl and equiv checks pass; equiv-final EQUIVALENT | signoff-6, views-4 |

The release's own targets, beside release 1.1 (`signoff-eco-1`):

| Figure, whole sign-off run | 1.1 | 1.2 target | 1.2 (`signoff-6`) |
|---|---|---|---|
| Power on the workload, TT | 201.6 mW | at most 160 mW | 101.0 mW |
| Cells in the layout, spare cells included | 129,794 | at most 107,000 | 105,196 (368 spare) |
| Hold-repair cells | 33,273 | at most 8,000 | 7,174 |
| Cell area | 20,481 um2 | at most 19,500 um2 | 18,511 um2 |
| Setup WNS at SS | +17.6 ps | at least +10 ps | +32.8 ps |
| Hold WNS at FF | +3.3 ps | at least +3 ps | +8.8 ps |

The power figure includes the limits' fixed macro figures (44.3 mW). The hold-repair count is
`flow/hold_classes.py` on the routed netlist. Every target is met.

## Status

Release 1.2, commit `6776fe1`, is the last release **signed off**: the whole recorded run
`signoff-6`, `make signoff` from a clean checkout of that commit beside the locked limits, gave
**SIGNOFF PASS** with 28 checks passed, and `signoff run --release` on the same build (run
`release-1.2`) gave **SIGNOFF PASS** with 29. The figures in the tables above are that run's.

Release 1.3, the functional ECO on the 1.2 layout that fixes the two response faults, is
**not signed off**. Its whole run `signoff-7` (`make signoff` from a clean checkout, record in
[runs/signoff.rst](runs/signoff.rst)) failed the command's equiv, rtl and gatesim checks on the
RS write data's valid bit, which the ECO patches in the RS arbiter's write multiplexer. The ECO itself is in place: the 1.3 testbench
fails on 1.2 and passes on 1.3, the ECO layout routes with no marker, keeps every 1.2 cell in
place, passes the frozen check and the pattern screen, and reads setup +25.4 ps at SS and hold
+8.8 ps at FF in the flow. Its record is [runs/eco.rst](runs/eco.rst), section "Release 1.3".
The release run and the hand-off views of 1.3 have not been run.

Releases and the commits that build them:

| Release | Commit | What it is | Sign-off runs |
|---|---|---|---|
| 1.0 | `da996bb` | first layout | `signoff-5`, `release-1.0` |
| 1.1 | `adc5ae6` | functional ECO on the 1.0 layout (patches and ECO scripts in that commit) | `signoff-eco-1`, `release-1.1` |
| 1.2 | `6776fe1` | new layout of the 1.1 function, with SRAM clock gating and spare cells | `signoff-6`, `release-1.2` |
| 1.3 (not signed off) | this branch | functional ECO on the 1.2 layout for the two response faults (`eco/rtl.patch`, spare cells and a repair stage) | `signoff-7` (see Status) |

What changes in release 1.3, on top of 1.2:

- **Generation of every task.** Every task advances its tag's 8-bit generation, with or without a
  region, and the Send's ITT carries it in bits [18:11] for every task. The owner check compares
  a response's QP index and generation with the tag's RS word, which every task now writes, so a
  late response of a tag's earlier task is refused and counted in `RKEY_FAIL` also when the next
  task has no region. A response whose region is already pending makes no pending-invalidate
  entry, so a duplicate held in retirement no longer refuses the Writes of the tag's next task.
  The interface note, the plan (section "Release 1.3") and the integration note give the rules.
- **Tests.** `case_late_responses_no_region` and `case_duplicate_in_retirement` in the `errors`
  and `ordering` runs, under random stalls, fail on 1.2 (`bench-1.2-cases`) and pass on 1.3.
- **ECO.** The patch is found by simulating the 1.2 layout's netlist beside the 1.3 netlist
  (`flow/eco_points.py`), two fixes are given by hand (`eco/manual.json`), 13 spare gates and 28
  pin moves carry it, and a repair stage adds 136 buffers and resizes 21 cells in place. A fresh
  review of the plan found sixteen faults (doc/design_review.rst, "Review of the release 1.3
  plan").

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
- CI runs the command's function checks and the whole flow through detailed routing with its own
  checks. Its clean-clone run of `6776fe1`, with an empty home and environment, passed 15 of 15 steps in 29.5 minutes (run `ci-6776fe1`, at lower priority beside `signoff-6`),
  and that of `4328156`, which adds only records and documents, in 23.7 minutes (run `ci-4328156`).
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
- The 1.3 ECO is not metal-only. Its spare x1 gates and their taps on weak drivers, up to 80 um
  away, missed setup at SS by up to 137 ps before the repair stage, which adds buffers and
  threshold swaps in filler space and so changes base layers and fill. Only x2 spare kinds as
  drivers or sites nearer the changed pins could have avoided it; neither was tried.
- The 1.3 ECO layout fails sign-off (run `signoff-7`): the equiv and rtl checks find the RS
  write data's valid bit on the eight RS banks different from the 1.3 netlist and RTL, and the
  gate-level runs `errors`, `invalidate` and `flush` of the ECO netlist place Writes that the model
  drops. The patch dropped the key compare from the invalidate's valid bit, where our search
  patterns never met the RS write state with a matching key, and our pattern screen had the same
  blind spot and passed. Commit `560aab4` changes the patterns. With them the search copies 24 gates of the
  1.3 netlist, and one group finds no spare cluster within reach, which the spare mapping cannot
  yet answer with new cells (trial `eco-13-h`), so the ECO has not been signed off again. `equiv-eco` stays in `make signoff`, where it fails; CI runs the 1.3
  function checks and the 1.2 flow, not the ECO layout.
- The 1.3 patch is found by random simulation, not by a tool that proves it. A patch that matched
  on the search patterns differed in rare states twice (runs `eco-13-a` to `eco-13-c`), and two
  fixes are given by hand (the `c4_pending` term and `out_stag[3]`'s data input). The screen on
  fresh patterns and the proofs of the result stand for it.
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
netlist with the RTL. The 1.3 ECO layout is built and checked by `make signoff` only, while its
proofs fail (see the weaknesses below). The own checks' negative cases run too. `make model` runs the protocol models (outside CI).

`rtl/` holds the release 1.2 RTL, which rebuilds the signed-off 1.2 layout, and `eco/rtl.patch`
the release 1.3 change, which the build applies to a copy under `build/eco/src`. `make signoff`
is the whole run: the 1.2 layout to GDS, the 1.3 synthesis, the gate-level patch and its spare
cells, the ECO stages on the 1.2 database, the bump feed points, the sign-off command on
`signoff/pheasant_iser_eco.toml` with its figures recorded, and the own checks (`make check-eco`
among them). `make eco-pictures` draws the changed places into `doc/eco`. `make views` builds the hand-off views of the routed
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
