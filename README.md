# Pheasant-ISER

Pheasant-ISER is the iSER initiator engine of one port of a dual-port 200 GbE RDMA adapter. It takes
SCSI command descriptors from the host queue engine, fetches each scatter list over an AXI4 read
port, registers it as a memory region with a fresh STag and sends the iSCSI command with its iSER
header to the RoCE transport. Inbound RDMA Write packets (SCSI data-in) are matched against a
flop-based tracker of in-flight messages and placed in host memory through an AXI4 write master.
When the SCSI response arrives, the region is invalidated and a 128-bit completion goes back to the
host. The block is one flat level, `pheasant_iser`, in ASAP7 at 1.2 GHz, with 32 SRAM macros and a
thermal sensor macro, on a notched-L outline.

![Routed layout, release 1.4](doc/layout.png)

## Targets and results

Release 1.4 is a new layout, on the 1.2 floorplan, of the 1.3 function with three faults at the
ports mended: the empty bytes of a short packet's last beat, a flush that could not recover a QP
whose target no longer answers, and the AXI4 valids during reset. The 1.4 figures come from the
recorded whole sign-off run `signoff-9`, `make signoff` from a clean checkout of `18076c8`, and
those of 1.3 from `signoff-8` of `8224d43` (records in [runs/signoff.rst](runs/signoff.rst)).
Flow figures name their run in [runs/runs.csv](runs/runs.csv). Timing is at SS (0.63 V, 100 C)
and FF with 5% derates and 25 ps of setup uncertainty. Figures that rest on the SRAMs'
typical-only model are estimates.

| Target | Limit | 1.3 (`signoff-8`) | 1.4 (`signoff-9`) |
|---|---|---|---|
| Cells at synthesis | about 80,000 | 82,674 by the command's count (the 1.2 netlist, which the ECO layout keeps) | 82,896 by the command's count at `TRACKER_DEPTH` = 26, 29,951 registers |
| Main clock, routed, sign-off extraction | 833 ps at SS, hold at SS, TT and FF | setup +30.9 ps, hold +8.8 ps | setup +18.4 ps, hold +7.8 ps, both modes, every corner |
| Main clock, routed, flow extraction | as above | setup +30.8 ps, hold +8.8 ps | setup +18.5 ps at SS, hold +7.8 ps at FF |
| Outline | 63% start utilization | 293.976 x 294.03 um bounding box, 117.612 x 117.72 um notch | unchanged; 63.7% at the floorplan with scan flops |
| Sensor centre to placement datapath centroid | 30 um | 18.5 um | 13.9 um |
| SLVT share | 28% of cells | 7.0% (7,354 of 105,237) | 3.9% (4,024 of 102,379) |
| Throughput | 307 Gb/s | 307.32 Gb/s | 307.32 Gb/s |
| Transport beat to AXI4 write address | 12 cycles | 9 cycles | 9 cycles (10 for a page-crossing packet's second AW) |
| Bench runs | all pass | 12 of 12 | 12 of 12 |
| Coverage | 90% lines and branches | 99.78% lines, 98.89% branches | 99.35% lines, 98.13% branches |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 and 19 of 20 | 29 of 30 and 18 of 20 (survivors 27, 93 and 108, see below) |
| Router DRC markers | none | 0 | 0 |
| Static IR drop | 3% VDD and VSS, 2% VDDA | 1.52% VDD, 2.11% VSS, 0.59% VDDA | 1.62% VDD, 2.31% VSS, 0.59% VDDA |
| DRC deck, LVS | kit deck, stock classes only | both pass | both pass |
| Port-register clock | within 5% of the period of the port registers' mean | 27.1, 21.1, 20.4 ps at SS, TT, FF (limit 41.65 ps) | 26.1, 21.8, 21.2 ps |
| Register clock-pin slew | 60 ps at TT | 34.2 ps | 29.9 ps |
| RTL against the layout's netlist | equal | rtl and equiv pass; equiv-eco EQUIVALENT | the command's rtl and equiv checks pass; equiv-final EQUIVALENT |

The releases' own targets, set for 1.2 and kept since:

| Figure, whole sign-off run | target | 1.2 (`signoff-6`) | 1.3 (`signoff-8`) | 1.4 (`signoff-9`) |
|---|---|---|---|---|
| Power on the workload, TT | at most 160 mW | 101.0 mW | 101.0 mW | 101.7 mW |
| Cells in the layout, spare cells included | at most 107,000 | 105,196 | 105,237 | 102,379 (368 spare) |
| Hold-repair cells | at most 8,000 | 7,174 | 7,174 | 5,861 |
| Cell area | at most 19,500 um2 | 18,511 um2 | 18,514 um2 | 18,295 um2 |
| Setup WNS at SS | at least +10 ps | +32.8 ps | +30.9 ps | +18.4 ps |
| Hold WNS at FF | at least +3 ps | +8.8 ps | +8.8 ps | +7.8 ps |

The power figure includes the limits' fixed macro figures (44.3 mW). The hold-repair count is
`flow/hold_classes.py` on the routed netlist. Every target is met.

## Status

Release 1.4, commit `18076c8`, is **signed off**: the whole recorded run `signoff-9`, `make
signoff` from a clean checkout of that commit beside the locked limits, gave **SIGNOFF PASS
pheasant_iser** with 28 checks passed and its own checks at 8 of 8, and `signoff run --release`
on the same build (run `release-1.4`) gave **SIGNOFF PASS** with 29 checks passed and the record check at 17 of 17 figures equal. Its hand-off views are rebuilt from the `signoff-9` layout and pass their checks (run `views-5`). Later commits add
bench cases for the flush's cancellations, the flush timing measurement, documents and records
(see the weaknesses).

Releases and the commits that build them:

| Release | Commit | What it is | Sign-off runs |
|---|---|---|---|
| 1.0 | `da996bb` | first layout | `signoff-5`, `release-1.0` |
| 1.1 | `adc5ae6` | functional ECO on the 1.0 layout (patches and ECO scripts in that commit) | `signoff-eco-1`, `release-1.1` |
| 1.2 | `6776fe1` | new layout of the 1.1 function, with SRAM clock gating and spare cells | `signoff-6`, `release-1.2` |
| 1.3 | `8224d43` | functional ECO on the 1.2 layout for the two response faults | `signoff-8`, `release-1.3` |
| 1.4 | `18076c8` | new layout of the 1.3 function with the short last beat, the flush and the AXI4 reset mended | `signoff-9`, `release-1.4` |

The 1.3 ECO's scripts and configuration stay in `eco/` and `flow/eco_*`, outside the build and
CI. They run at commit `8224d43`, where `rtl/` held the 1.2 RTL and `eco/rtl.patch` the 1.3
change; since 1.4 that change is part of `rtl/`.

What changes in release 1.4, on top of 1.3:

- **Last beat.** `rx_parse` clears the `mty` empty lanes of a payload beat with `eop` before the
  realigner and the response fields, so a byte missing from a short Write is written as zero and
  a response whose ITT bytes are missing reads ITT 0.
- **Flush.** Descriptors take a slot and wait in it, in order, for a tag and an admission place,
  so `cmd_ready` no longer falls for lack of a tag, and a data-in command no longer holds its
  fourth beat. A flush descriptor needs no slot, so it is taken behind any waiting command. It
  reads beat 0 of each slot from QC and cancels the commands of its QP: those without pages yet
  complete with `ST_FLUSHED` and no Send, and those with pages are sent and then flushed. It
  waits only for those Sends, not for other QPs' commands. The receive side stalls from the
  flush's last beat. The interface note's sections Admission and Flush give the rules, and the
  plan's section "Release 1.4" derives them; a fresh review of the change found twelve faults
  (doc/design_review.rst, "Review of the release 1.4 plan").
- **AXI4 reset.** The `rst_n` pin clears `sgl_arvalid`, `pld_awvalid` and `pld_wvalid` at the
  first edge that samples it low, beside their units' reset replicas, and `test_mode` blocks it.
  The constraints bound the pin's path within one `clk` period, and the sign-off configuration
  lists it as a crossing of its own.
- **Tests.** `case_write_short_last_beat` and `case_response_without_itt` (`errors` run),
  `case_flush_frees_tags` in both orders, `case_flush_frees_admission` and
  `case_flush_frees_pages` (`flush`) and `case_axi_valids_in_reset` (`resets`) fail on 1.3 (run
  `bench-1.3-new-cases`) and pass on 1.4. The cases that cancel commands waiting for a tag, for
  pages and for an admission place, and that hold a flushed command's Send, came after the
  release commit (`8b23faf`).
- **Layout.** The flow is 1.2's, with the ECO stage's round 1 repairing setup to 16 ps and
  taking back a threshold swap that leaves a setup path under 10 ps (trial runs in
  [runs/layout_1_4.rst](runs/layout_1_4.rst)). Ports, pins, outline, macros, grid, spare clusters
  and clock structure follow the 1.2 scripts.
- **Documents.** The interface and integration notes now state the reset pulse widths, `ts_clk`
  at power-up, the sensor's sample rate, and a dozen other rules that a reader had to guess.

Earlier releases: 1.3 added the owner check by generation for every task (record in
[runs/eco.rst](runs/eco.rst)); 1.2 gated the SRAM clocks, fed their gates ahead of the
registers, stitched the chains along the tree and placed 16 spare-cell clusters (record in
[runs/layout_1_2.rst](runs/layout_1_2.rst)).

Other notes:

- The layout's own ECO on the routed database runs in two rounds. Round 1 repairs setup to 16 ps,
  hold with 1 ps of margin and the design rules on global-route wires. Round 2 reads round 1's
  extraction with the typical corner loaded, repairs the design rules, puts one delay cell in
  front of each hold miss, and mends the last misses by threshold swaps, which move no wire.
- CI runs the command's function checks, the whole flow through detailed routing with its own
  checks, and the equivalence of the routed netlist with the RTL.
  Its clean-clone run of `6865798` (the release commit with the later bench cases and records),
  with an empty home and environment, passed 15 of 15 steps in 47 minutes at lower priority
  beside the release run (run `ci-6865798`); the commits after it change only documents and
  records. The release commit itself passed 15 of 15 in 52 minutes (run `ci-18076c8`).
- The level is flat, so no flat timing script across a hierarchy is needed.

Weaknesses that the runs and the work found:

- Six SRAM clock pins read 66.2 to 86.0 ps of slew at TT on the flow's extraction (`make
  sram-clock-slew` on the layout of `signoff-9`), all TC macros (banks 0 to 5), whose gates stand
  up to 85 um from their pins because the TC pairs face 6 um gaps without rows. Sign-off's slew
  limit of 60 ps covers the registers' clock pins, and the macros' Liberty is characterized up to
  227 ps, but the plan aimed at 60 ps for every SRAM pin. The ECO stage's SLVT swap of the gates
  of TC banks 4 and 5 is taken back where it cost setup, which leaves those two over 60 ps. A
  trial with ICGx8DC gates in 1.2 (run `exp-icg8`) left 4 pins over 60 ps, so the wire from the
  gate sets the slew. A driver near the pin (rows in the gaps) or a wider wire is left for a later
  layout.
- Setup closes at +18.4 ps, 14 ps below 1.2's, on paths from the `cpl_ready` pin to the
  completion queue's pointers through hold cells, and on the TC write data from `resp_ctrl`. The
  1.3 RTL on a new layout already read +12.8 ps in the flow (run `trial-13n`), so the loss comes
  with the 1.3 function and the placement, not with the 1.4 change. We reached the target by a
  repair margin, not by a change in the RTL or the floorplan.
- A response cut inside its tag beat reads ITT 0, which names tag 0. It is refused and counted in
  `RKEY_FAIL` only while tag 0's QP index or generation differs from the response's; once in 256
  tasks of tag 0, with a live task of the same QP there, the cut response would complete that task
  (review of the 1.4 plan, first finding). The interface note's rule for missing bytes sets this,
  and no bench case sends such a response to a matching tag 0.
- A flush is taken only behind every descriptor ahead of it, and each SCSI descriptor needs a
  slot. While a dead QP holds every tag, every admission place or the pages, 64 later commands
  fill the slots and a flush behind them is not taken; the host must offer it within 64
  descriptors. Cancelled commands still in the queue complete when they leave it, which can be
  long after the flush. No bench case fills the 64 slots ahead of a flush.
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
  stalled and responses come at least four cycles apart. The 1.4 RTL changed the draw's control
  mutants, and `signoff-9` left two more: 93 (`!error_pending` stuck at 1 in the flush scan's read
  issue) and 108 (the pending-invalidate hold of 2 cycles read as 3). `case_write_error_in_flush_scan`,
  added after the release commit, returns a Write's B error into a flush's scan and catches 93
  (CI run `ci-6865798`: 29 of 30 and 19 of 20, survivors 27 and 108). 108 lengthens the hold by
  one cycle, like 1.3's survivor 106, and by our reading refuses only packets that the region's
  invalid RS word refuses anyway; it has no better test. The release commit's own draw keeps 93.
- The coverage and mutant figures of `signoff-9` come from the release commit's bench, which left
  the new cancel paths uncovered (`cmd_intake` lines 451, 452 and 654, `fast_reg` line 400). The
  cancel cases added after it run them (CI run `ci-6865798`: 99.79% of lines, 98.71% of
  branches).
- The register-D class of hold cells holds 4,715 of the 5,861, and the ports 77; we have not
  traced the first. In 1.2 the flow read one input-port register 12 ps more hold than sign-off
  did (`hold-compare-1.2`); this was not repeated on 1.4.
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
- The protocol models predate the owner check, the response rules and the 1.4 flush, and were not
  run again (their checker is not installed on this machine).
- The timing model reads the reset pins `rst_n` and `apb_presetn` up to 346 ps more
  optimistically than the layout at SS, and lacks the layout's credit for shared clock paths, so
  it reads outputs up to 58 ps worse (run `views-5`). The exceptions the model leaves out reach
  no port.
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
| `rtl/` | SystemVerilog RTL of release 1.4, one module per file |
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
