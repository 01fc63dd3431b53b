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

Figures come from the runs named in the last column, recorded in [runs/](runs/) at commit
`5910006` unless the run says otherwise. Timing is at SS (0.63 V, 100 C) and FF with 5% derates
and 25 ps of setup uncertainty. Figures that rest on the SRAMs' typical-only model are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells at synthesis | about 80,000 | 81,392 at `TRACKER_DEPTH` = 26 | synth-depth26, after the queued command intake |
| Main clock, placed, ideal clocks | 833 ps, WNS >= -42 ps at this stage | WNS +24.4 ps, TNS 0 | place-d26-s294 |
| Main clock, routed, sign-off extraction | 833 ps at SS, hold at SS and FF | setup met in every mode and corner; hold at FF -7.1 ps on 2 SRAM data pins | signoff-1 |
| Outline | 63% start utilization | 293.976 x 294.03 um bounding box, 117.61 x 117.72 um notch; 62.7% | place-d26-s294 |
| Sensor centre to placement datapath centroid | 30 um | 14.4 um | place-d26-s294 |
| SLVT share | 28% of cells | 4.6% | route-s294 |
| Throughput | 307 Gb/s | 307.32 Gb/s | bench workload |
| Transport beat to AXI4 write address | 12 cycles | 9 cycles (10 for a page-crossing packet's second AW) | bench latency |
| Coverage | 90% lines and branches | 99.5% lines, 98.2% branches | bench |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 16 of 20 | bench |
| Router DRC markers | none | 8 | route-s294 |
| Static IR drop | 3% VDD and VSS, 2% VDDA | open: see the sign-off record | signoff-1 |
| DRC deck, LVS | kit deck, stock classes only | LVS passes; DRC open, see the sign-off record | signoff-1 |

## Status

The RTL is complete at full size, the testbench's twelve runs pass, and the design is not signed
off. The RTL is not yet declared frozen. Open items, with the runs that show them:

- A whole sign-off run (`signoff-2`, not recorded) on the layout with the ECO stage, before the
  dead-register clean-up of the RTL, passed every check it finished (lock, size, placement,
  structure, design, equiv, crossings, grid, lvs, rtl, bench, parasitics, electrical, slack with
  setup +37.6 ps and hold +2.6 ps, corners, power, macros, coverage, routing, gatesim). Its IR
  check refused the bump feed points, which lay off the M9 straps. The feed points now lie on the
  straps; the VDDA drop from that run's voltage file is 0.62% (own check, limit 2%).
- After the clean-up (800 unread register bits down to 5, 81,380 cells) the layout changed. The
  flow now reads setup +4.2 ps at SS and hold -3.7 ps at FF on one scan-in pin, with no router
  marker. No sign-off run has judged this layout, and its hold miss is open.
- The ECO stage adds several thousand hold buffers, because the flow's timer reads up to 12 ps
  more hold than the sign-off command's on some paths (record in [runs/eco.rst](runs/eco.rst)).
- CI still takes the layout through placement. The routed stages, the routed-layout check and its
  negative case, the SLVT check and the routed-netlist equivalence have make targets
  (`routed`, `check-route`, `check-route-negative`, `check-vt`, `equiv-final`) that ran by hand
  but not yet in a clean clone, so they are not in CI.
- `make signoff` runs the layout to GDS, the bump feed points, the sign-off command with
  `--record`, and the own checks. It has not yet run to the end. The level is flat, so no flat
  timing script across a hierarchy is needed.

## Building and testing

The test command is `bash .ci/run`, which installs what it lacks and runs `make ci`: the sign-off
command's lock, design, bench and mutant checks, synthesis, the layout stages through placement,
the floorplan check and its negative case, the early sign-off check on the placed layout, and the
equivalence of the placed netlist with the RTL. Coverage runs with the function checks, and the
own checks' negative cases run too. `make model` runs the protocol models (outside CI).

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
| `doc/` | specification, plan, review, protocol models, sensor views |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
