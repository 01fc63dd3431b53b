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

Figures come from the runs named in the last column, recorded in [runs/](runs/). The layout
figures are from commit `3d61b2d`, whose flow CI rebuilt to the same figures. Timing is at SS
(0.63 V, 100 C) and FF with 5% derates and 25 ps of setup uncertainty. Figures that rest on the
SRAMs' typical-only model are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells at synthesis | about 80,000 | 81,647 at `TRACKER_DEPTH` = 26, 29,643 registers (81,380 and 29,636 at the freeze) | synth-owner-qp |
| Main clock, routed, sign-off extraction | 833 ps at SS, hold at SS, TT and FF | setup +2.6 ps, hold +2.9 ps, both modes, every corner | signoff-3 |
| Main clock, routed, flow extraction | as above | setup +4.2 ps at SS, hold +3.6 ps at FF | eco2-swap |
| Outline | 63% start utilization | 293.976 x 294.03 um bounding box, 117.612 x 117.72 um notch; 62.9% | RTL freeze |
| Sensor centre to placement datapath centroid | 30 um | 13.0 um | check-floorplan in make signoff |
| SLVT share | 28% of cells | 4.8% | eco2-swap |
| Throughput | 307 Gb/s | 307.32 Gb/s | bench workload |
| Transport beat to AXI4 write address | 12 cycles | 9 cycles (10 for a page-crossing packet's second AW) | bench latency |
| Coverage | 90% lines and branches | 99.47% lines, 98.37% branches | signoff-3 |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | signoff-3 |
| Router DRC markers | none | 0 | eco2-swap |
| Static IR drop | 3% VDD and VSS, 2% VDDA | 3.58% VDD, 3.41% VSS (open); VDDA 0.588% (own check) | signoff-3 |
| DRC deck, LVS | kit deck, stock classes only | DRC passes (180 of 900 windows drawn); LVS passes | signoff-3 |
| Clock tree at the port registers | skew within 5% of the period, clock-pin slew 60 ps at TT | 48.4 ps of skew on 29 rx_parse port registers; one clock pin at 89.7 ps at TT | signoff-3 |
| RTL against the layout's netlist | equal | equiv-final EQUIVALENT; the command's rtl check passes alone on the layout of `8489ad3` | so-rtl, CI |

## Status

The RTL was frozen at commit `5a29823` (outline and derivation in [doc/plan.rst](doc/plan.rst),
section RTL freeze). Two changes have followed, each for a reported fault. `8489ad3` declares the
page-list words from bit 0 for the command's rtl check. `75c7f79` and `dcdad72` match a response's
QP with the owner of its task's region before it touches the task, and count a refused response in
`RKEY_FAIL`. Synthesis now gives 81,647 cells, 29,643 of them registers.

Eleven of the testbench's twelve runs pass. The invalidate run fails its last counter check
(`RKEY_FAIL` 86 against 85), because its reference model still drops a response from another QP
without a count, as the specification did before its ruling on the owner QP. The run stands in
`signoff/pending`.

The design is not signed off. The whole recorded sign-off run `signoff-3` (record in
[runs/signoff.rst](runs/signoff.rst)) passed 25 checks, failed rtl and clocks, and left ir open. The
rtl miss is mended, and clocks and ir stand in `signoff/pending` with their figures:

- **clocks**: the rx_parse port registers under the `rx_` pins are clocked up to 48 ps after the
  mean of the port registers (limit 41.65 ps), and one of their clock pins reads 89.7 ps of slew at
  TT (limit 60 ps). Not yet fixed.
- **rtl** (mended at `8489ad3`): the command's reading of the RTL named the bits of an unpacked
  array of `[63:12]` words (`u_pl_arb.bank_q`) from 0, while the netlist named them from 12, so
  400 registers paired wrongly or not at all. The page-list words are now declared as `[51:0]`
  page numbers, and the command's rtl check alone passed on a new layout of that commit (run
  `so-rtl`). No whole run has been made since.
- **ir** (open): 3.58% on VDD and 3.41% on VSS against 3%, worst in the STG channel. The cause is
  not yet analysed.

Other notes:

- The ECO on the routed database runs in two rounds (record in [runs/eco.rst](runs/eco.rst)).
  Round 1 repairs setup, hold with 1 ps of margin and the design rules on global-route wires.
  Round 2 reads round 1's extraction with the typical corner loaded, repairs the design rules,
  puts one delay cell in front of each hold miss, and mends the last hold and slew misses by
  threshold swaps, which move no wire.
- CI takes the flow through detailed routing and the ECO, checks the routed layout and a layout
  with one net stripped, the SLVT share, and the routed netlist's equivalence with the RTL. Its
  clean-clone run of commit `91d6564` passed 14 of 14 steps in 25.1 minutes, with the machine to
  itself (34.5 minutes for `3d61b2d` beside a sign-off run).
- The level is flat, so no flat timing script across a hierarchy is needed.

Weaknesses that the runs and the work found:

- The flow's timer read up to 12 ps less hold than sign-off, from its own extraction, from gates
  with tied inputs timed as switching together, and from port budgets picked before the wires
  were read (run record "Hold correlation between the flow and sign-off"). With these
  removed, round 1 of the ECO added 1,124 hold buffers on the recorded route instead of 4,967,
  and sign-off's slack check passed on that layout (`so-slack-1`: hold +3.6 ps, setup +1.7 ps,
  3,863 fewer cells than `signoff-3`). The route and clock tree stages have not run since.
- Sign-off times the reference clock of output-port checks on the optimistic side, about 24 ps
  of hold at FF and 40 ps of setup at SS. The flow keeps the pessimistic reading, so it can repair
  output paths that sign-off passes.
- The 7 um of rows between the stage-buffer SRAMs and the notch, under the `rx_` pins, are the
  most crowded of the die. Any ECO cell placed there left shorts that the router could not clear,
  and cutting those rows overflowed the STG channel. The ECO's second round is kept small for
  that reason, and three pins there read 0.328 to 0.333 ns of slew in the flow (sign-off reads
  them under its 0.32 ns limit).
- One VDD bump site, (180, 140), has no VDD strap under it and feeds nothing.
- The timing model reads the reset pins `rst_n` and `apb_presetn` up to 340 ps more optimistically than the
  layout at SS, because it turns their `set_max_delay -ignore_clock_latency` bound into a setup arc that
  credits the insertion delay. It also lacks the layout's credit for shared clock paths, so it reads
  outputs up to 27 ps worse. The exceptions it leaves out (`-to` between clocks) reach no port.
- The views' parasitics (the layout tool's extraction) hold 7% more net capacitance in total than the
  sign-off run's own extraction, which has 91 nets fewer and may come from a slightly different
  database. This may account for part of the flow's extra hold, but it was not checked on one database.
- The SRAMs and the sensor are outline-and-pin abstracts in the hand-off GDS, since the kit ships no
  SRAM layout and the sensor's comes from its owners.
- Mutant survivor 26 (slot 2 of the place_addr marker queue) is equivalent at the ports, since
  that queue never holds more than two markers. Survivor 106 (pending-invalidate entries held one
  cycle longer) moves only the end of a window that the specification does not define.
- A response from another QP that names a live task's tag is refused in cycle 4 by its region's
  owner and counted in `RKEY_FAIL`. Before `75c7f79` it entered the pending-invalidate list, so
  the task's own Write Only in the next 11 idle cycles was dropped while the task completed OK.
  The owner check needs a valid RS word, so a response from another QP to a task without a
  region, or to one whose region a flush has already invalidated, still goes on to `resp_ctrl`.
  It makes a pending entry for that invalid region and is dropped by the TC word's QP, without a
  count. The testbench has no case of the fault yet.
- No routed layout of the current RTL exists. The layout of the `dcdad72` netlist, with the flow
  unchanged, took 11,274 hold buffers after global route, read -294 ps of setup at SS after
  routing on a realign path that the change does not touch, and its first ECO round left 12,037
  router markers (run `route-owner-qp`). The netlist of `8489ad3` had routed at +10.6 ps with no
  marker, so the flow is tuned closely to the frozen netlist.
- The protocol models predate the owner check of responses. Neither model checks it, and the RS
  pipeline model makes the pending entry at the end of its cycle 3, where the RTL makes it at the
  end of cycle 5 and compares the cycle-5 response in the cycle-4 check. They were not run again.
- The routed-layout check reads router markers and flow slack from the finish stage's reports,
  not from the DEF it checks.
- Two struct member orders in the RTL were chosen among tried orders to keep the cell count from
  growing.
- resp_ctrl was committed before the two protocol models that it follows.
- The workload runs at full rate (307.32 Gb/s), so any stall in its window would miss the 307 Gb/s
  goal.
- The sensor's hold arc carries an `sdf_cond` only so that OpenSTA keeps it beside the launch arc
  (record in [doc/sensor_views.rst](doc/sensor_views.rst)).
- The testbench cannot tell which outcome the specification wants for a response that arrives
  before its task's Send has left.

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
