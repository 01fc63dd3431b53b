# Pheasant-ISER

Pheasant-ISER is the iSER initiator engine of one port of a dual-port 200 GbE RDMA adapter. It takes
SCSI command descriptors from the host queue engine, fetches each scatter list over an AXI4 read
port, registers it as a memory region with a fresh STag and sends the iSCSI command with its iSER
header to the RoCE transport. Inbound RDMA Write packets (SCSI data-in) are matched against a
flop-based tracker of in-flight messages and placed in host memory through an AXI4 write master.
When the SCSI response arrives, the region is invalidated and a 128-bit completion goes back to the
host. The block is one flat level, `pheasant_iser`, in ASAP7 at 1.2 GHz, with 32 SRAM macros and a
thermal sensor macro, on a notched-L outline.

![Placed layout](runs/place_s292.png)

## Targets and results

Figures come from the runs named in the last column, recorded in [runs/](runs/) at commit
`d7e7b33` unless the run says otherwise. Timing is at SS (0.63 V, 100 C) with 5% derates and
25 ps of setup uncertainty. Figures that rest on the SRAMs' typical-only model are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells at synthesis | about 80,000 | 80,391 at `TRACKER_DEPTH` = 26 | synth-depth26 |
| Main clock, placed, ideal clocks | 833 ps, WNS >= -42 ps at this stage | WNS +0.3 ps, TNS 0 | place-d26-s292-timed |
| Main clock, global route | 833 ps | WNS -49.1 ps, zero overflow | grt-d26-s292 |
| Start utilization | 63% of the free area | 62.9% | place-d26-s292-timed |
| Sensor centre to placement datapath centroid | 30 um | 15.5 um | place-d26-s292-timed |
| SLVT share | 28% of cells | 4.5% at placement | place-d26-s292 |
| Throughput | 307 Gb/s | open: see the testbench | bench workload |
| Transport beat to AXI4 write address | 12 cycles | open: see the testbench | bench latency |
| Hold at SS and FF | 8 ps uncertainty | open: no clock tree yet | |
| Static IR drop | 3% VDD and VSS, 2% VDDA | open: not yet analysed | |
| DRC, LVS, antennas | kit deck, stock classes only | open: not yet routed | |

## Status

The RTL is complete at full size and the placed design meets setup at placement. The design is
not signed off: clock trees, routing, the sign-off run in both modes, coverage and mutants are
open, and the RTL is not frozen. [signoff/pending](signoff/pending) lists every open sign-off item
with its figure.

## Building and testing

The test command is `bash .ci/run`, which installs what it lacks and runs `make ci`: the sign-off
command's lock, design, bench and mutant checks, synthesis, the layout stages through placement,
the floorplan check and its negative case, the early sign-off check on the placed layout, and the
equivalence of the placed netlist with the RTL. `make model` runs the protocol models (outside CI).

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
