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

Layout figures come from commit `c3642d1`, rebuilt from a clean checkout by `make signoff` in the
recorded whole sign-off run `signoff-4` (record in [runs/signoff.rst](runs/signoff.rst)); flow
figures name their run in [runs/runs.csv](runs/runs.csv). Timing is at SS (0.63 V, 100 C) and FF
with 5% derates and 25 ps of setup uncertainty. Figures that rest on the SRAMs' typical-only model
are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells at synthesis | about 80,000 | 81,647 at `TRACKER_DEPTH` = 26, 29,643 registers | synth-owner-qp |
| Main clock, routed, sign-off extraction | 833 ps at SS, hold at SS, TT and FF | setup +1.2 ps, hold +5.5 ps, both modes, every corner | signoff-4 |
| Main clock, routed, flow extraction | as above | setup +1.2 ps at SS, hold +5.5 ps at FF | eco-root |
| Outline | 63% start utilization, frozen | 293.976 x 294.03 um bounding box, 117.612 x 117.72 um notch; 62.9% | check-floorplan |
| Sensor centre to placement datapath centroid | 30 um | 13.3 um | check-floorplan |
| SLVT share | 28% of cells | 3.5% | check-vt in signoff-4 |
| Throughput | 307 Gb/s | 307.32 Gb/s | bench workload |
| Transport beat to AXI4 write address | 12 cycles | 9 cycles (10 for a page-crossing packet's second AW) | bench latency |
| Bench runs | all pass | 10 of 12; errors and ordering fail on the RTL (open) | signoff-4 |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | not measured while two bench runs fail (open); 99.47%/98.37% and 29 of 30, 19 of 20 in signoff-3 | signoff-4 |
| Router DRC markers | none | 0 | eco-root, signoff-4 |
| Static IR drop | 3% VDD and VSS, 2% VDDA | 2.33% VDD, 2.52% VSS, 0.58% VDDA | signoff-4 |
| DRC deck, LVS | kit deck, stock classes only | DRC passes (180 of 900 windows drawn); LVS passes | signoff-4 |
| Port-register clock | within 5% of the period of the port registers' mean | 16.1 ps at SS, 18.3 ps at TT, 19.6 ps at FF (limit 41.65 ps) | signoff-4 |
| Clock-pin slew | 60 ps at TT | 49.5 ps | signoff-4 |
| Power | reported | 199.5 mW at TT on the workload | signoff-4 |
| RTL against the layout's netlist | equal | the command's rtl and equiv checks pass; equiv-final EQUIVALENT | signoff-4, CI |

## Status

The design is **not signed off**. The whole recorded run `signoff-4` (record in
[runs/signoff.rst](runs/signoff.rst)) passed 21 checks, among them slack, electrical, rtl,
equiv, drc, lvs, routing, grid and power, and measured the clock tree and the static drop within
their limits. What is left has one cause in the RTL:

- **A response that arrives before its task's Send has left is taken by the task.** The
  specification (interface, Responses and completion) drops such a response. The RTL keeps no
  record of whether a task's Send has left, so a task whose Send waits on `tx_` completes before
  it leaves, and a late response of a tag's earlier task completes the next task. The errors and
  ordering runs fail on it on the RTL and on both netlists, and the command measures neither
  coverage nor mutants while they fail. These rows stand in `signoff/pending`.

What changed since `signoff-3`:

- **Clocks**: the `rx_` pins now stand only over the strip west of the STG pair and over its
  channel, so their port registers are placed in free rows and not in the 7 um above the STG
  tops. The clock tree starts from a root buffer at the centroid of its sinks, and the second ECO
  round gives SLVT drivers to clock nets over 55 ps at TT and to leaves late at port registers.
  Port skew went from 48.4 ps to 16.1 ps at SS, and the worst clock-pin slew at TT from 89.7 ps
  to 49.5 ps. A south-row arrangement of the stage buffer was laid out first and dropped (record
  in [runs/floorplan_landing.rst](runs/floorplan_landing.rst), review in
  [doc/design_review.rst](doc/design_review.rst)).
- **Power grid**: M8 and M9 carry bundles of three 2 um straps, VDD and VSS M8 bundles run under
  the notch and along the south edge, and every bump site feeds its rail. The drop went from
  3.58% to 2.33% on VDD and from 3.41% to 2.52% on VSS.
- **Hold correlation**: the flow's timer now agrees with sign-off within 0.25 ps on the worst 100
  hold paths (record in [runs/hold_correlation.rst](runs/hold_correlation.rst)), so the ECO pads
  hold by 1 ps and the route stage by 5 ps. The routed layout has 127,342 cells instead of 137,552.
- **rtl check**: mended by declaring the page-list words from bit 0 (`8489ad3`).
- **Responses from another QP**: a response whose QP is not its region's owner is refused in cycle
  4 and counted in `RKEY_FAIL` (`75c7f79`, `dcdad72`), so it no longer drops the task's own Write.
- **Sensor views**: the Liberty has a 0.8 ns hold arc beside the 1.5 ns launch at every corner.
- **Hand-off views**: `make views` builds them, and three view checks with negative cases stand
  (record in [runs/views.rst](runs/views.rst), notes in [doc/integration.rst](doc/integration.rst)).
  Release 1.0 waits for the RTL fix and a signed-off run.

The RTL was frozen at `5a29823`. The changes since then each name their reason in their commit
(the rtl check's report, and the faults that the testbench's new cases showed).

Other notes:

- The ECO on the routed database runs in two rounds (record in [runs/eco.rst](runs/eco.rst)).
  Round 1 repairs setup, hold with 1 ps of margin and the design rules on global-route wires.
  Round 2 reads round 1's extraction with the typical corner loaded, repairs the design rules,
  puts one delay cell in front of each hold miss, and mends the last misses by threshold swaps,
  which move no wire.
- CI takes the flow through detailed routing and the ECO, checks the routed layout and a layout
  with one net stripped, the SLVT share, and the routed netlist's equivalence with the RTL. Its
  clean-clone run of `69aee3c`, with an empty home and environment, passed 14 of 14 steps in 29.5
  minutes. The function group reads PARTIAL there, with bench, coverage and mutants open under
  their pending rows.
- The level is flat, so no flat timing script across a hierarchy is needed.

Weaknesses that the runs and the work found:

- Setup closes with 1.2 ps to spare at SS in sign-off (`u_stage_buf.phase` to an STG address
  pin). The threshold swaps that pull the late port-register leaves in took 7 ps of it.
- The layout still holds 32,478 hold buffers, most of them from the clock-tree stage, where the
  SRAM clock pins arrive about 24 ps after the registers' mean.
- Sign-off times the reference clock of output-port checks on the optimistic side, about 24 ps
  of hold at FF and 40 ps of setup at SS. The flow keeps the pessimistic reading.
- The owner check of responses needs a valid RS word, so a response from another QP to a task
  without a region, or to one whose region a flush has already invalidated, is dropped by the TC
  word's QP without a count, as the specification allows.
- The protocol models predate the owner check and the response-before-Send rule, and were not
  run again.
- The timing model reads the reset pins `rst_n` and `apb_presetn` up to 340 ps more
  optimistically than the layout at SS, and lacks the layout's credit for shared clock paths, so
  it reads outputs up to 27 ps worse. The exceptions it leaves out reach no port.
- The SRAMs and the sensor are outline-and-pin abstracts in the hand-off GDS, since the kit ships
  no SRAM layout and the sensor's comes from its owners.
- Our own drop estimate (a flat activity) reads VDD about 1.2 times and VSS about 1.6 times the
  sign-off figure, so it only compares grids.
- Mutant survivor 26 is equivalent at the ports, and survivor 106 moves only the end of a window
  that the specification does not define (both from `signoff-3`).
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
