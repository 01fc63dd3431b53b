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

Release 1.1 is commit `adc5ae6`, a functional ECO on the signed-off layout of release 1.0
(`da996bb`), which fixes two ways in which a SCSI response completed a task that it did not belong
to. Its figures come from the recorded whole sign-off run `signoff-eco-1`, `make signoff` from a
clean checkout of that commit (record in [runs/signoff.rst](runs/signoff.rst)), and from
`signoff run --release` on the same build (`release-1.1`). Flow figures name their run in
[runs/runs.csv](runs/runs.csv). Timing is at SS (0.63 V, 100 C) and FF with 5% derates and 25 ps of
setup uncertainty. Figures that rest on the SRAMs' typical-only model are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells at synthesis | about 80,000 | 81,831 by the command's count at `TRACKER_DEPTH` = 26, 29,793 registers (patched RTL); the layout is 1.0's with the ECO, 129,794 cells | signoff-eco-1 |
| ECO change | frozen ports, pins, outline, placement and clock tree, save the listed cells | 315 cells added, 55 removed, 16 resized, 5 moved, 9 flops added | signoff-eco-1 |
| Main clock, routed, sign-off extraction | 833 ps at SS, hold at SS, TT and FF | setup +17.6 ps, hold +3.3 ps, both modes, every corner | signoff-eco-1 |
| Main clock, routed, flow extraction | as above | setup +17.6 ps at SS, hold +3.3 ps at FF | eco-1.1 |
| Outline | 63% start utilization, frozen | 293.976 x 294.03 um bounding box, 117.612 x 117.72 um notch, unchanged since 1.0 | frozen check in signoff-eco-1 |
| Sensor centre to placement datapath centroid | 30 um | 18.0 um | check-floorplan-eco in signoff-eco-1 |
| SLVT share | 28% of cells | 4.4% (5,749 of 129,794) | check-vt-eco in signoff-eco-1 |
| Throughput | 307 Gb/s | 307.32 Gb/s | bench workload in signoff-eco-1 |
| Transport beat to AXI4 write address | 12 cycles | 9 cycles (10 for a page-crossing packet's second AW) | bench latency in signoff-eco-1 |
| Bench runs | all pass | 12 of 12 | signoff-eco-1 |
| Coverage | 90% lines and branches | 99.78% lines, 99.02% branches | signoff-eco-1 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30 and 19 of 20 caught (survivors 27 and 106, as in 1.0, see below) | signoff-eco-1 |
| Router DRC markers | none | 0 | eco-1.1, signoff-eco-1 |
| Static IR drop | 3% VDD and VSS, 2% VDDA | 2.09% VDD, 2.54% VSS, 0.59% VDDA | signoff-eco-1 |
| DRC deck, LVS | kit deck, stock classes only | DRC passes (deck, GDS wires and cells); LVS passes | signoff-eco-1 |
| Port-register clock | within 5% of the period of the port registers' mean | 20.7 ps at SS, 18.0 ps at TT, 16.8 ps at FF (limit 41.65 ps) | signoff-eco-1 |
| Clock-pin slew | 60 ps at TT | 46.7 ps | signoff-eco-1 |
| Power | reported | 201.6 mW at TT on the workload | signoff-eco-1 |
| RTL against the layout's netlist | equal | the command's rtl and equiv checks pass; equiv-eco EQUIVALENT | signoff-eco-1, views-eco-1 |

## Status

The design is **signed off** as release 1.1, commit `adc5ae6`. The whole recorded run
`signoff-eco-1`, `make signoff` from a clean checkout of that commit beside the locked limits
(record in [runs/signoff.rst](runs/signoff.rst)), gave **SIGNOFF PASS** for `pheasant_iser_eco` with
29 checks passed and none open (frozen and goals among them), and its own checks (floorplan, SLVT,
VDDA drop, X check, scan shift, `equiv-eco`) passed 7 of 7. `signoff/pending` is empty. `signoff run
--release` on the same build (run `release-1.1`) gave **SIGNOFF PASS** with 30 checks passed, its
record check finding all 17 recorded figures equal. The hand-off views of the ECO layout were built
and checked in run `views-eco-1` (record in [runs/views.rst](runs/views.rst), notes in
[doc/integration.rst](doc/integration.rst)). Release 1.0 (`da996bb`, runs `signoff-5` and
`release-1.0`) stays buildable from its commit, and its frozen RTL, testbench and scripts still
rebuild its layout here, as the base of the ECO.

What changed since release 1.0:

- **Responses cut short**: a response that ends before its tag beat (the packet's third beat) is
  dropped and counted in `UNKNOWN_PKT`. Release 1.0 padded it with zero beats, so that it named
  task tag 0, and a live tag-0 task on the same QP whose Send had left completed on it.
- **Late responses of a reused tag**: the Send's Initiator Task Tag carries the region key in bits
  [18:11], and the owner check refuses a response whose key is not its region's, counting it in
  `RKEY_FAIL`. The target must echo the whole ITT. A late response of a tag's earlier task that
  arrives after the next task's Send has left is now refused when the next task has a region.
- The RTL and testbench changes are patches in `eco/` on the frozen sources (`2418a55`,
  `e911c7d`). The new bench cases `case_short_responses_live_tag` and
  `case_late_responses_next_key`, in the errors and ordering runs under random stalls, fail on the
  1.0 RTL and pass on 1.1 (runs `bench-eco-on-1.0-send` and `bench-eco-on-1.1`).
- The layout change is a scripted ECO on the routed 1.0 database (`flow/eco_function.tcl`,
  record in [runs/eco.rst](runs/eco.rst)): 28 changed registers take their data cones from the
  synthesis of the patched RTL, the dead logic is removed, the 9 new flops join the scan chain
  of their clock peer, `rx_data[154]` gets a buffer at its pin again, and only touched nets are
  routed again. Pictures of the changed places are in [doc/eco](doc/eco). The picture above is
  of the 1.0 layout, which looks the same at this scale.
- The timing model of `rx_data[154]` no longer needs a gap row (run `views-eco-1`).

The RTL was frozen at `5a29823`. The changes up to release 1.0 each name their reason in their
commit (the rtl check's report, and the faults that the testbench's cases showed), and those of
release 1.1 stand as patches in `eco/`.

Other notes:

- The layout's own ECO on the routed database runs in two rounds (record in [runs/eco.rst](runs/eco.rst)).
  Round 1 repairs setup, hold with 1 ps of margin and the design rules on global-route wires.
  Round 2 reads round 1's extraction with the typical corner loaded, repairs the design rules,
  puts one delay cell in front of each hold miss, and mends the last misses by threshold swaps,
  which move no wire.
- CI checks the release 1.1 sources with the command's function checks, takes the 1.0 flow
  through detailed routing and its ECO, checks the routed layout and a layout with one net
  stripped, the SLVT share and the routed netlist's equivalence with the frozen RTL, then builds
  the release 1.1 ECO and proves its netlist against the patched RTL. Its clean-clone run of
  `adc5ae6`, with an empty home and environment, passed 17 of 17 steps in 29.1 minutes (run
  `ci-adc5ae6`, at lower priority beside `signoff-eco-1`), and that of `236d336`, which changes
  only records and documents after the release, in 28.7 minutes (run `ci-236d336`, beside
  `release-1.1`).
- The level is flat, so no flat timing script across a hierarchy is needed.

Weaknesses that the runs and the work found:

- Hold closes with 3.3 ps to spare at FF in sign-off. The layout holds about 32,000 hold
  buffers, most of them from the clock-tree stage, where the SRAM clock pins arrive about 24 ps
  after the registers' mean.
- A task without a region has an invalid RS word, so the key check does not reach it, and a late
  response of a tag's earlier task that arrives after the next task's Send has left is still taken
  by a next task that has no region. Closing it needs a per-task generation in the TC word and the
  response's generation carried with the marker to its task-context decision, about 40 registers
  and 100 gates by our count (not synthesized), which is left for the next full layout. The key
  wraps after 256 registrations of a tag, so a response that late passes the check.
- While the next task's region is being registered, a late response of the tag's earlier task from
  the same QP may be counted in `RKEY_FAIL` or not, as one from another QP may.
- A duplicate response keeps its pending-invalidate entry until it is retired, and the key check
  does not change that, since the duplicate carries its own task's key. If a new task of its
  tag registers, sends its Send and receives Writes within that time, those Writes are refused.
  This needs the duplicate to wait in retirement behind slow B responses for the new task's whole
  registration, and no bench case reaches it.
- The reference model takes a region as valid from its descriptor's acceptance, not from its RS
  write, so the bench never sends a Write ahead of its task's Send. The tag-beat sweep runs
  without random backpressure; the release 1.1 cases run under random stalls.
- The reference model reads 0 for the ITT of a two-beat response whose last beat's `mty` leaves the
  ITT bytes empty, where the RTL reads the filler bytes, and counts `UNKNOWN_PKT` twice for a Send
  with `pay_len` under 76 that also arrives short, where the RTL counts once. No bench case sends
  either.
- Sign-off times the reference clock of output-port checks on the optimistic side, about 24 ps
  of hold at FF and 40 ps of setup at SS. The flow keeps the pessimistic reading.
- The owner check of responses needs a valid RS word, so a response from another QP to a task
  without a region, or to one whose region a flush has already invalidated, is dropped by the TC
  word's QP without a count, as the specification allows.
- The protocol models predate the owner check and the response rules, and were not run again
  (their checker is not installed on this machine).
- The timing model reads the reset pins `rst_n` and `apb_presetn` up to 323 ps more
  optimistically than the layout at SS, and lacks the layout's credit for shared clock paths, so
  it reads outputs up to 42 ps worse. The exceptions the model leaves out reach no port (runs
  `views-3`, `views-eco-1`).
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
- The 1.0 layout has no spare cells, so the release 1.1 ECO changes base layers (cells and fill). A
  metal-only fix would need about 30 spare flops and 300 spare gates placed at the start near the
  response logic of rx_parse and place_addr and near the Send register.
- The ECO copies whole data cones from the patched synthesis, so it duplicates some logic that the
  layout already holds. The netlist comparison that names the changed registers ends without a
  verdict; the proofs of the result (equiv-eco and the command's equiv and rtl checks) show that
  nothing was missed.
- The interface note's Performance section does not say that `rx_ready` also falls while the
  engine pads a packet that ended early (true since release 1.0).

## Building and testing

The test command is `bash .ci/run`, which installs what it lacks and runs `make ci`: the sign-off
command's lock, design, bench, coverage and mutant checks on the release 1.1 sources (the frozen
sources with the patches of `eco/` applied to a copy), synthesis, the layout stages of release 1.0
through placement, the floorplan check and its negative case, the early sign-off check on the placed
layout, the equivalence of the placed netlist with the RTL, then routing and the layout's ECO, the
routed-layout check and its negative case, the SLVT check and the equivalence of the routed netlist
with the frozen RTL, and last the release 1.1 ECO on that layout, its SLVT share and the
equivalence of its routed netlist with the patched RTL (`equiv-eco`). The own checks' negative
cases run too. `make model` runs the protocol models (outside CI).

`make signoff` signs off release 1.1: the 1.0 layout, the ECO (`eco-finish`), the sign-off command
on `signoff/pheasant_iser_eco.toml` with its figures recorded, and the own checks on the ECO layout
and the patched sources. `make views-eco` proves the ECO netlist and builds and checks the views of
the ECO layout into `build/eco/views`; `make eco-pictures` draws the changed places.

`make views` builds the hand-off views of the routed layout into `build/views` (GDS, abstract, timing
models and stand-alone constraints for both modes at SS, TT and FF, parasitics, netlist with its scan
chain order, sensor views), and `make check-views` and `make check-views-negative` check them. The top
level's side is in [doc/integration.rst](doc/integration.rst).

The project needs the sign-off command `signoff`, OpenROAD, Verilator and KLayout as installed on
the build machine, the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst). `build/` holds every
result and is never committed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | testbench, reference model, own test inputs, X check and scan shift |
| `eco/` | release 1.1: RTL and testbench patches on the frozen sources, and the ECO's make file |
| `model/` | Murphi models of the registration protocol and the region-state pipeline |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts, own checks |
| `views/`, `sim/` | thermal sensor LEF, Liberty and model; SRAM models |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, plan, review, protocol models, sensor views, integration |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
