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

Release 1.0 is commit `da996bb`. Its figures come from the recorded whole sign-off run `signoff-5`,
`make signoff` from a clean checkout of that commit (record in [runs/signoff.rst](runs/signoff.rst)),
and from `signoff run --release` on the same build (`release-1.0`). Flow figures name their run in
[runs/runs.csv](runs/runs.csv). Timing is at SS (0.63 V, 100 C) and FF with 5% derates and 25 ps of
setup uncertainty. Figures that rest on the SRAMs' typical-only model are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells at synthesis | about 80,000 | 82,528 at `TRACKER_DEPTH` = 26, 29,784 registers | signoff-5 |
| Main clock, routed, sign-off extraction | 833 ps at SS, hold at SS, TT and FF | setup +24.3 ps, hold +3.3 ps, both modes, every corner | signoff-5 |
| Main clock, routed, flow extraction | as above | setup +24.3 ps at SS, hold +3.3 ps at FF | eco-send-watch |
| Outline | 63% start utilization, frozen | 293.976 x 294.03 um bounding box, 117.612 x 117.72 um notch; 63.3% | check-floorplan in signoff-5 |
| Sensor centre to placement datapath centroid | 30 um | 18.1 um | check-floorplan in signoff-5 |
| SLVT share | 28% of cells | 4.4% | check-vt in signoff-5 |
| Throughput | 307 Gb/s | 307.32 Gb/s | bench workload in signoff-5 |
| Transport beat to AXI4 write address | 12 cycles | 9 cycles (10 for a page-crossing packet's second AW) | bench latency in signoff-5 |
| Bench runs | all pass | 12 of 12 | signoff-5 |
| Coverage | 90% lines and branches | 99.78% lines, 99.02% branches | signoff-5 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30 and 19 of 20 caught (survivors 27 and 106, see below) | signoff-5 |
| Router DRC markers | none | 0 | eco-send-watch, signoff-5 |
| Static IR drop | 3% VDD and VSS, 2% VDDA | 2.09% VDD, 2.54% VSS, 0.59% VDDA | signoff-5 |
| DRC deck, LVS | kit deck, stock classes only | DRC passes (180 of 900 windows drawn); LVS passes | signoff-5 |
| Port-register clock | within 5% of the period of the port registers' mean | 20.3 ps at SS, 17.7 ps at TT, 16.5 ps at FF (limit 41.65 ps) | signoff-5 |
| Clock-pin slew | 60 ps at TT | 46.7 ps | signoff-5 |
| Power | reported | 201.6 mW at TT on the workload | signoff-5 |
| RTL against the layout's netlist | equal | the command's rtl and equiv checks pass; equiv-final EQUIVALENT | signoff-5, views-3 |

## Status

The design is **signed off** as release 1.0, commit `da996bb`. The whole recorded run `signoff-5`,
`make signoff` from a clean checkout of that commit (record in [runs/signoff.rst](runs/signoff.rst)),
gave **SIGNOFF PASS** with 28 checks passed and none open, and its own checks (floorplan, SLVT,
VDDA drop, X check, scan shift) passed 7 of 7. `signoff/pending` is empty. `signoff run --release`
on the same build (run `release-1.0`) gave **SIGNOFF PASS** with 29 checks passed, its record check
finding all 17 recorded figures equal. The hand-off views of this layout were built and checked in
run `views-3` (record in [runs/views.rst](runs/views.rst), notes in
[doc/integration.rst](doc/integration.rst)). The release is marked in [doc/plan.rst](doc/plan.rst)
too.

What changed since `signoff-4`:

- **Responses ahead of their Send**: the RTL now drops a response whose task's Send had not left
  when the response's tag beat was taken, and one whose tag has started a new task since
  (`0316d92`). A new unit, `send_watch`, keeps the tags of the task in registration, the task in
  the Send builder and the Send whose last beat waits on `tx_`. Every stage that holds a response
  up to its task-context decision watches for a new task of its tag. Only a response of a valid
  region that is not dropped makes a pending-invalidate entry. The specification now judges the
  Send against the response's second payload beat, which carries the tag, because the engine
  cannot know the task before that beat. The errors and ordering runs gained a sweep of the Send's
  last beat across that beat, late responses in flight behind slow B responses, and the next
  owner's Writes behind such a response. The flush run gained a flush between two responses.
- The layout was rebuilt with the unchanged floorplan, grid and flow settings: 882 cells more at
  synthesis, setup +24.3 ps instead of +1.2 ps, hold +3.3 ps instead of +5.5 ps.
- The floorplan check follows a scan chain through up to 64 repair stages, since chain 8 now reaches
  its output through 13 (`04c0046`).

The RTL was frozen at `5a29823`. The changes since then each name their reason in their commit
(the rtl check's report, and the faults that the testbench's cases showed).

Other notes:

- The ECO on the routed database runs in two rounds (record in [runs/eco.rst](runs/eco.rst)).
  Round 1 repairs setup, hold with 1 ps of margin and the design rules on global-route wires.
  Round 2 reads round 1's extraction with the typical corner loaded, repairs the design rules,
  puts one delay cell in front of each hold miss, and mends the last misses by threshold swaps,
  which move no wire.
- CI takes the flow through detailed routing and the ECO, checks the routed layout and a layout
  with one net stripped, the SLVT share, and the routed netlist's equivalence with the RTL. Its
  clean-clone run of `da996bb`, with an empty home and environment, passed 14 of 14 steps in 36.7
  minutes (run `ci-da996bb`, at lower priority beside `signoff-5`), and that of `56aee01`, which
  changes only records and documents after the release, in 28.1 minutes with the machine to itself
  (run `ci-56aee01`).
- The level is flat, so no flat timing script across a hierarchy is needed.

Weaknesses that the runs and the work found:

- Hold closes with 3.3 ps to spare at FF in sign-off. The layout holds about 32,000 hold
  buffers, most of them from the clock-tree stage, where the SRAM clock pins arrive about 24 ps
  after the registers' mean.
- Tags are reused, and a response names its task only by the tag and the QP. A late response of a
  tag's earlier task that arrives after the next task's Send has left is taken by the next task.
  Carrying the region key in the Initiator Task Tag's upper bits would let the engine refuse it.
- A response cut short is padded with zero beats, so it names tag 0. If tag 0's task is on the
  same QP and its Send has left, that task completes on it. The packet is counted in
  `UNKNOWN_PKT`.
- A duplicate response keeps its pending-invalidate entry until it is retired. If a new task of its
  tag registers, sends its Send and receives Writes within that time, those Writes are refused.
  This needs the duplicate to wait in retirement behind slow B responses for the new task's whole
  registration, and no bench case reaches it.
- The reference model takes a region as valid from its descriptor's acceptance, not from its RS
  write, so the bench never sends a Write ahead of its task's Send. The tag-beat timing is not
  exercised under random backpressure.
- Sign-off times the reference clock of output-port checks on the optimistic side, about 24 ps
  of hold at FF and 40 ps of setup at SS. The flow keeps the pessimistic reading.
- The owner check of responses needs a valid RS word, so a response from another QP to a task
  without a region, or to one whose region a flush has already invalidated, is dropped by the TC
  word's QP without a count, as the specification allows.
- The protocol models predate the owner check and the response rules, and were not run again
  (their checker is not installed on this machine).
- The timing model reads the reset pins `rst_n` and `apb_presetn` up to 323 ps more
  optimistically than the layout at SS, and lacks the layout's credit for shared clock paths, so
  it reads outputs up to 42 ps worse. `rx_data[154]` differs by up to 4.6 ps, because repair placed
  its first buffer 63 um from the pin (82 um of port net), and it is listed as a model gap. The
  exceptions the model leaves out reach no port (run `views-3`).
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
command's lock, design, bench, coverage and mutant checks, synthesis, the layout stages through
placement, the floorplan check and its negative case, the early sign-off check on the placed
layout, the equivalence of the placed netlist with the RTL, then routing and the ECO, the
routed-layout check and its negative case, the SLVT check and the equivalence of the routed
netlist with the RTL. The own checks' negative cases run too. `make model` runs the protocol models
(outside CI).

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
| `model/` | Murphi models of the registration protocol and the region-state pipeline |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, power grid, placement, clock tree and routing scripts, own checks |
| `views/`, `sim/` | thermal sensor LEF, Liberty and model; SRAM models |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, plan, review, protocol models, sensor views, integration |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
