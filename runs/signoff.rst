First sign-off run
==================

Run ``signoff-1`` is the first whole run of the sign-off command on the routed
block, in both modes (func and shift) at every corner, on the layout of
``route-s294`` (commit ``5910006``, RTL as of ``cced879``). It took 58.5 minutes
on 8 cores. Its figures are in ``runs/signoff.csv``. SRAM timing rests on the
typical-only model with its 10% derate, so the timing figures are estimates.

Result
------

21 checks passed, among them bench, coverage, gatesim, equivalence (equiv and
rtl), the routing, DRC and LVS checks, corners, parasitics, clocks, sdc,
constrained and exceptions. The verdict was FAIL::

  PASS  drc          3 of 3 items passed, 2801 s
  PASS  clocks       22 of 22 items passed, 3492 s
  FAIL  slack        34 of 36 items passed, 814 s
          fail hold/func/FF: -0.007102 ns (at least 0), u_cmd_intake.qc_rd_data[45]$_DFF_P_/QN
          to u_tc_store.g_bank[4].u_sram.u_macro/wd_in[73]; 2 of 63728 endpoints miss
  FAIL  electrical   10 of 13 items passed, 800 s
          fail slew/func/SS: 38 pins over; worst hold51002/Y 0.4335 ns (at most 0.32)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_presetn
  FAIL  ir           0 of 3 items passed, 2125 s
          fail drop/VDD: 29.116 % (at most 3)
          error drop/VDDA: VDDA has no block pin and no power.sources
  figures: setup_slack_ns=0.006633 hold_slack_ns=-0.007102 power_mw=201.06 synth_cells=81359

Setup is met in every mode and corner (+6.6 ps). The other failures and what
followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
     - Fix since
   * - structure
     - 59 constant outputs and 91 unread inputs were not listed: reserved completion bits, the fixed AXI4 fields, reserved scatter-list bits, the single response IDs, the APB enable and upper write-data bits.
     - listed under ``[[allow]]`` with their reasons
   * - crossings
     - the shift-mode reset entry matched nothing, as the shift mode is not searched
     - entry removed
   * - grid, ir
     - no feed point for VDDA, and none for VDD and VSS, so the drop was taken from the nets' ends
     - bump feed points generated from the layout (``make bumps``)
   * - slack
     - two TC write-data pins miss hold at FF by 7.1 ps
     - hold repair pads 8 ps after global route
   * - electrical
     - slew over 0.32 ns behind hold buffers and on the clock gates' test enable; the APB reset's port buffer removed by repair
     - design repair after hold repair; the reset buffer kept
   * - mutants
     - the pending row no longer had a miss under it
     - row removed

Each fix is in the flow, and the items still stand in ``signoff/pending``
until a whole run passes them. The drop figures of this run are not a
measurement of the grid, since the run had no feed points.

What was not run
----------------

No second whole run was made after these fixes. The flow's trial route with
them left one router marker and -3.3 ps of setup at SS by its own estimate.
The VDDA drop within 2% is an own check still to be written, since it reads
the sign-off run's VDDA voltage file, which this run did not produce.

Third sign-off run
==================

Run ``signoff-3`` is the first whole run, recorded, on the frozen RTL
(``5a29823``) and the layout of commit ``3d61b2d`` with both ECO rounds and the
threshold swaps (``make signoff``, 6 threads, about an hour beside a CI run).
Its figures are in ``runs/signoff.csv``. SRAM timing rests on the typical-only
model, so the timing figures are estimates.

Result
------

25 checks passed, among them slack (setup +2.6 ps, hold +2.9 ps, every mode and
corner), electrical, lvs, drc, equiv, gatesim, bench, coverage, mutants (29 of
30 and 19 of 20), crossings, grid, routing, macros, corners and power
(201.8 mW). The verdict was FAIL::

  FAIL  rtl          5 of 6 items passed, 2818 s
          fail registers: 400 of 29740 registers' next states differ from the RTL:
          u_pl_arb.bank_q[0][12], ... and 395 more
          note: 96 registers of the final netlist have no partner: u_pl_arb.bank_q[0][52], ...
  FAIL  clocks       18 of 22 items passed, 3261 s
          fail port_skew/func/SS/clk: 0.048428 ns (at most 0.04165),
          u_rx_parse.port_data[172]$_DFF_P_/CLK at 0.429, mean 0.3806; 29 of 1833 port registers over
          fail slew/func/TT: 89.707 ps (at most 60), u_rx_parse.beat_data[228]$_DFF_P_/CLK
  OPEN  ir           1 of 3 items passed, 1236 s
          fail drop/VDD: 3.5847 % (at most 3), 25.1 mV at (244.242, 168.75)
          fail drop/VSS: 3.4103 % (at most 3), 23.9 mV at (244.539, 0)
  SIGNOFF FAIL pheasant_iser (not signed off): 25 passed; failed: rtl, clocks; open: ir

The own checks that ``make signoff`` runs after it passed: floorplan (62.9%,
sensor 13.0 um from the centroid), SLVT share 4.8%, VDDA drop 0.588% from this
run's voltage file, the X check and the scan shift simulation.

Misses
------

- **rtl.** Every differing or unmatched register belongs to ``u_pl_arb.bank_q``,
  an unpacked array of ``[63:12]`` words, or to the ``u_place_addr`` registers
  loaded from it. A six-line test read the same way showed that the array's
  words lose their 12-bit offset in the command's reading (``memory_map``), while
  a plain ``[63:12]`` vector keeps it, and the netlist names the bits from 12.
  So 40 bits of each bank pair with the wrong partner and 12 have none. The
  layout's netlist is proved equal to the RTL by ``equiv-final``, which CI runs,
  and the command's own ``equiv`` check passed. The row in ``signoff/pending``
  starts with 'tool:'. The same RTL has been in place since the clean-up
  (``a893f60``), which ``signoff-2`` predates.
- **clocks.** The port registers of ``rx_parse``, under the ``rx_`` pins in the
  most crowded rows of the die, are clocked up to 48 ps after the mean of the
  port registers (limit 5% of the period, 41.65 ps), and one of their clock pins
  reads 89.7 ps of slew at TT (limit 60 ps). Not yet fixed.
- **ir.** With the bump feed points on the M9 straps the drop fell from 29% to
  3.58% on VDD and 3.41% on VSS, against 3%. The worst points lie in the STG
  channel between the stage-buffer SRAM columns. The cause is not yet analysed.

What was not run
----------------

The DRC deck ran on 180 of the die's 900 windows, as the command draws them;
141,784 markers lay in 14 rules that stock blocks break too and were not judged.
Of the three misses above, only the rtl check has been run again since.

rtl check after the page-number change
--------------------------------------

Commit ``8489ad3`` declares the page-list words of ``u_pl_arb.bank_q``, the
placement read ports and ``aw_next_page`` as ``[51:0]`` page numbers and
appends the 12-bit page offset where the AW address is built. The stored bits
are unchanged, and the synthesized netlist keeps 81,380 cells and 29,636
registers. We laid the new netlist out with ``make routed`` (setup +10.4 ps at
SS, hold +15.1 ps at FF, flow estimates) and ran the command's rtl check alone
on it (run ``so-rtl``, 170 s on 2 cores)::

  PASS  rtl          6 of 6 items passed, 170 s
          note: compared only with scan_en = 0, test_mode = 0

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-3``
     - ``so-rtl``
   * - registers
     - 400 of 29,740 differ, 96 without a partner
     - 29,637 of 29,637 proved
   * - outputs, clocks, resets, macros
     - pass
     - pass

The row of the rtl check in ``signoff/pending`` is removed. No whole run has
been made on this layout, so the other checks still stand as in ``signoff-3``.

Whole run signoff-4
-------------------

Run ``signoff-4`` is ``make signoff`` from a clean checkout of ``c3642d1``: the
flow from synthesis to GDS (81,647 cells at synthesis, 127,342 after the ECO),
the bump feed points, the sign-off command in both modes with ``--record``,
and the own checks. It took 64 minutes on 8 threads. The layout is the one of
flow run ``eco-root``, rebuilt to the same figures. The verdict was FAIL, with
21 checks passed::

  PASS  slack        36 of 36 items passed, 726 s
  PASS  electrical   13 of 13 items passed, 718 s
  PASS  rtl          6 of 6 items passed, 478 s
  PASS  drc          3 of 3 items passed, 2618 s
  FAIL  clocks       22 of 24 items passed, 3060 s
          fail pending/port_skew/*/*/clk: nothing fails under the pending row pheasant_iser:clocks:port_skew/*/*/clk: remove the row
          fail pending/slew/*/TT: nothing fails under the pending row pheasant_iser:clocks:slew/*/TT: remove the row
  FAIL  ir           3 of 4 items passed, 2053 s
          fail pending/*: nothing fails under the pending row pheasant_iser:ir: remove the row
  OPEN  bench        15 of 17 items passed, 484 s
  FAIL  gatesim      20 of 24 items passed, 1752 s
  ERROR mutants      0 of 1 items passed, 1315 s
  SIGNOFF FAIL pheasant_iser (not signed off): 21 passed; failed: mutants, gatesim, ir, clocks; open: bench, coverage

The clock and drop checks failed only because their pending rows had no miss
under them any more. Their items:

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-3``
     - ``signoff-4``
     - Limit
   * - port skew, ``clk``, SS / TT / FF
     - 48.4 / 44.1 / under the limit ps
     - 16.1 / 18.3 / 19.6 ps (``u_hdr_build.tx_data[114]``)
     - 41.65 ps
   * - clock-pin slew at TT
     - 89.7 ps (``u_rx_parse.beat_data[228]``)
     - 49.5 ps (``u_realign.g_beat_entry[3].data[228]``)
     - 60 ps
   * - static drop, VDD
     - 3.58%
     - 2.33%, at (159.3, 293.0) under the north edge
     - 3%
   * - static drop, VSS
     - 3.41%
     - 2.52%, at (243.9, 0) at the south mouth of the STG channel
     - 3%
   * - static drop, VDDA
     - 0.59%
     - 0.58%
     - 2%
   * - setup, hold (worst of every mode and corner)
     - +2.6 ps, +2.9 ps
     - +1.2 ps, +5.5 ps
     - 0
   * - power on the workload, TT
     - 201.8 mW
     - 199.5 mW
     -
   * - cells after the ECO
     - 137,552
     - 127,342
     -

The rest of the misses have one cause, a fault of the RTL that the
specification's new ruling exposed: a task takes a response that arrives
before its task's Send has left. The errors and ordering runs fail on it, on
the RTL (bench) and on both netlists (gatesim, every seed), and the command
measures neither coverage nor mutants while the RTL itself fails a run. The
mutant check was not yet in ``signoff/pending`` at ``c3642d1``; it is now, with
the gatesim runs. No other check failed.

Where the power goes, from the command's per-instance table (the command's
total also carries the specification's SRAM figures on top of their
Liberty power)::

  Group                                               Cells       mW   Share
  SRAM macros                                            32    108.1   69.7%
  registers                                           29643     26.2   16.9%
  clock network (tree buffers and clock gates)         2015     10.7    6.9%
  other logic and repair buffers                      63206      6.2    4.0%
  hold buffers                                        32478      3.6    2.3%
  sensor                                                  1      0.3    0.2%

In ``signoff-3`` the same split gave 11.6 mW of clock network, 3.5 mW in
41,572 hold buffers and 7.9 mW of other logic. The own checks of
``make signoff`` all passed: floorplan (62.9% start, sensor 13.3 um from the
centroid), SLVT 3.5%, VDDA 0.584%, the X check and the scan shift simulation.
The DRC deck ran on 180 of the 900 windows, as the command draws them, and
149,816 markers in 15 rules that stock blocks break too were not judged.

Whole run signoff-5 (release 1.0)
---------------------------------

Run ``signoff-5`` is ``make signoff`` from a clean checkout of ``da996bb``, the
release 1.0 commit: the flow from synthesis to GDS (82,528 cells at synthesis,
129,534 after the ECO), the bump feed points, the sign-off command in both
modes with ``--record``, and the own checks. The checkout sat beside the
locked limits, so the lock check compared them. The flow took 14 minutes and
the command 51 minutes on 8 threads. The layout is the one of flow run
``eco-send-watch``, rebuilt to the same figures. The verdict was PASS::

  PASS  slack        36 of 36 items passed, 630 s
  PASS  bench        17 of 17 items passed, 843 s
  PASS  coverage     3 of 3 items passed, 834 s
  PASS  gatesim      24 of 24 items passed, 2106 s
  PASS  drc          3 of 3 items passed, 2813 s
  PASS  mutants      2 of 2 items passed, 2942 s
  PASS  clocks       22 of 22 items passed, 3064 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS pheasant_iser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of ``make signoff`` all passed (7 of 7): the floorplan check
(63.3% start, sensor 18.1 um from the placement datapath centroid), SLVT 4.4%,
VDDA 0.589%, the X check and the scan shift of all 16 chains.

What changed since ``signoff-4`` is the RTL fix for responses ahead of their
Send (``0316d92``) with its testbench cases, and the floorplan check's chain
search depth (``04c0046``). Floorplan, grid and flow settings are unchanged.

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-4``
     - ``signoff-5``
     - Limit
   * - bench runs
     - 10 of 12 (errors, ordering fail)
     - 12 of 12
     - all
   * - coverage, lines / branches
     - not measured
     - 99.78% / 99.02%
     - 90%
   * - mutants, all / control
     - not measured
     - 29 of 30 / 19 of 20
     - 85% / 70%
   * - setup, hold (worst of every mode and corner)
     - +1.2 ps, +5.5 ps
     - +24.3 ps (``u_place_addr.c6_qp[7]`` to ``u_msg_tracker.hit``), +3.3 ps at FF
     - 0
   * - port skew, ``clk``, SS / TT / FF
     - 16.1 / 18.3 / 19.6 ps
     - 20.3 / 17.7 / 16.5 ps (``u_hdr_build.tx_data[51]``)
     - 41.65 ps
   * - clock-pin slew at TT
     - 49.5 ps
     - 46.7 ps (``u_stage_buf.pair_data[147]``)
     - 60 ps
   * - static drop, VDD / VSS / VDDA
     - 2.33% / 2.52% / 0.58%
     - 2.09% / 2.54% / 0.59%
     - 3% / 3% / 2%
   * - power on the workload, TT
     - 199.5 mW
     - 201.6 mW
     -
   * - cells after the ECO
     - 127,342
     - 129,534
     -

The mutant survivors are 27 (a stuck bit in the third slot of placement's
marker queue) and 106 (the pending-invalidate hold one cycle longer). For 27,
a bench probe over all 12 runs never saw more than two markers in that queue,
because a flush marker enters only an idle queue while responses are stalled
and responses come at least four cycles apart. The flush run's new case with
the mutant applied still passed, so we take 27 as equivalent at the ports. For
106, our reading is that the extra cycle refuses only packets that the region's
invalid RS word refuses anyway. No bench case tells either apart.

Where the power goes, from the command's per-instance table::

  Group                                               Cells       mW   Share
  SRAM macros                                            32    108.2   68.8%
  registers                                           29784     26.2   16.6%
  clock network (tree buffers and clock gates)         2397     12.0    7.6%
  other logic and repair buffers                      64080      7.0    4.4%
  hold buffers                                        33273      3.7    2.4%
  sensor                                                  1      0.3    0.2%

The DRC deck ran on 180 of the 900 windows, as the command draws them, and
154,359 markers in 15 rules that stock blocks break too were not judged.

Release run release-1.0
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` ran on the build of ``signoff-5`` (the clean
checkout of ``da996bb``) with its own output folder, 8 threads and 56
minutes. It judges the release bars, with nothing allowed open, and compares
the recorded figures. The verdict was PASS::

  PASS  bench        17 of 17 items passed, 976 s
  PASS  gatesim      24 of 24 items passed, 1594 s
  PASS  slack        36 of 36 items passed, 1793 s
  PASS  drc          3 of 3 items passed, 2266 s
  PASS  mutants      2 of 2 items passed, 2373 s
  PASS  clocks       22 of 22 items passed, 3384 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pheasant_iser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``signoff-5`` (setup +24.3 ps, hold +3.3 ps,
201.57 mW, 307.32 Gb/s, 9 cycles).

Whole run signoff-eco-1 (release 1.1)
-------------------------------------

Run ``signoff-eco-1`` is ``make signoff`` from a clean checkout of
``adc5ae6``, the release 1.1 commit, beside the locked limits: the frozen flow
rebuilt the 1.0 layout to the figures of ``signoff-5`` (129,534 cells, setup
+24.3 ps, hold +3.3 ps in the flow), the patches were applied to a copy, the
patched RTL was synthesized, the ECO stage ran, and the command judged
``signoff/pheasant_iser_eco.toml`` with ``--record``. The whole target took 50
minutes and the command 34 minutes on 8 threads. The verdict was PASS::

  PASS  frozen       7 of 7 items passed, 270 s
  PASS  equiv        6 of 6 items passed, 303 s
  PASS  bench        17 of 17 items passed, 307 s
  PASS  slack        36 of 36 items passed, 509 s
  PASS  rtl          6 of 6 items passed, 830 s
  PASS  ir           3 of 3 items passed, 1084 s
  PASS  gatesim      24 of 24 items passed, 1193 s
  PASS  drc          3 of 3 items passed, 1905 s
  PASS  mutants      2 of 2 items passed, 2015 s
  PASS  clocks       22 of 22 items passed, 2029 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pheasant_iser_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks of ``make signoff`` passed 7 of 7 on the ECO layout and the
patched sources: the floorplan check (sensor 18.0 um from the placement
datapath centroid, 16 chains holding all 29,793 scan flops), SLVT 4.4%, VDDA
0.589%, the X check, the scan shift of all 16 chains, and ``equiv-eco``
(EQUIVALENT).

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-5`` (1.0)
     - ``signoff-eco-1`` (1.1)
     - Limit
   * - setup / hold, both modes, every corner
     - +24.3 / +3.3 ps
     - +17.6 / +3.3 ps
     - 0
   * - port skew, clk, SS / TT / FF
     - 20.3 / 17.7 / 16.5 ps
     - 20.7 / 18.0 / 16.8 ps
     - 41.65 ps
   * - clock-pin slew at TT
     - 46.7 ps
     - 46.7 ps
     - 60 ps
   * - static drop VDD / VSS / VDDA
     - 2.09 / 2.54 / 0.59%
     - 2.09 / 2.54 / 0.59%
     - 3 / 3 / 2%
   * - cells in the layout
     - 129,534
     - 129,794
     -
   * - power on the workload (TT)
     - 201.6 mW
     - 201.6 mW
     - reported
   * - coverage lines / branches; mutants
     - 99.78 / 99.02%; 29 of 30, 19 of 20
     - 99.78 / 99.02%; 29 of 30, 19 of 20 (same survivors 27 and 106)
     - 90%; 85% / 70%
   * - frozen: cells added / removed / resized / moved, nets rerouted
     -
     - 315 / 55 / 16 / 5, 2,240
     - within the listed exceptions; goals 400 / 100 / 5

Release run release-1.1
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pheasant_iser_eco.toml --release`` ran on the build of
``signoff-eco-1`` (the clean checkout of ``adc5ae6``) with its own output
folder, 8 threads and 34 minutes. It judges the release bars, with nothing
allowed open, and compares the recorded figures. The verdict was PASS::

  PASS  frozen       7 of 7 items passed, 259 s
  PASS  slack        36 of 36 items passed, 536 s
  PASS  drc          3 of 3 items passed, 1818 s
  PASS  mutants      2 of 2 items passed, 1922 s
  PASS  clocks       22 of 22 items passed, 2051 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pheasant_iser_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of ``signoff-eco-1`` (setup +17.6 ps, hold +3.3 ps,
2.54% drop on VSS, 201.6 mW).

Whole run signoff-6 (release 1.2)
---------------------------------

Run ``signoff-6`` is ``make signoff`` from a clean checkout of ``6776fe1``,
the release 1.2 commit, beside the locked limits: synthesis of the RTL with
the gated SRAM wrappers, the whole layout flow to GDS, the bump feed points,
the command on ``signoff/pheasant_iser.toml`` with ``--record``, and the own
checks. The whole target took 65 minutes on 8 threads, beside a CI run at
lower priority. The flow reproduced the trial layout of run ``layout-12-2``
exactly (setup +33.4 ps at SS, hold +8.8 ps at FF, 105,196 cells). The verdict
was PASS::

  PASS  equiv        6 of 6 items passed, 288 s
  PASS  bench        17 of 17 items passed, 848 s
  PASS  rtl          6 of 6 items passed, 936 s
  PASS  slack        36 of 36 items passed, 1250 s
  PASS  power        5 of 5 items passed, 1269 s
  PASS  gatesim      24 of 24 items passed, 1614 s
  PASS  ir           3 of 3 items passed, 1748 s
  PASS  drc          3 of 3 items passed, 2341 s
  PASS  mutants      2 of 2 items passed, 2435 s
  PASS  clocks       22 of 22 items passed, 3098 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pheasant_iser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of ``make signoff`` passed 7 of 7: the floorplan check on the
routed layout (sensor 18.5 um from the placement datapath centroid, 16 chains
holding all 29,793 scan flops, no spare flop on a chain), SLVT 6.9% (7,311 of
105,196), VDDA 0.587%, the X check and the scan shift of all 16 chains.

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-eco-1`` (1.1)
     - ``signoff-6`` (1.2)
     - Limit or target
   * - setup / hold, both modes, every corner
     - +17.6 / +3.3 ps
     - +32.8 / +8.8 ps
     - 0; targets +10 / +3 ps
   * - port skew, clk, SS / TT / FF
     - 20.7 / 18.0 / 16.8 ps
     - 27.0 / 21.0 / 20.4 ps
     - 41.65 ps
   * - register clock-pin slew at TT
     - 46.7 ps
     - 30.9 ps
     - 60 ps
   * - static drop VDD / VSS / VDDA
     - 2.09 / 2.54 / 0.59%
     - 1.52 / 2.11 / 0.59%
     - 3 / 3 / 2%
   * - cells in the layout / hold-repair cells
     - 129,794 / 33,273
     - 105,196 / 7,174
     - targets 107,000 / 8,000
   * - cell area
     - 20,481 um2
     - 18,511 um2
     - target 19,500 um2
   * - power on the workload (TT)
     - 201.6 mW
     - 101.0 mW
     - target 160 mW
   * - wire length
     - 1,459,681 um
     - 1,330,766 um
     -
   * - coverage lines / branches; mutants
     - 99.78 / 99.02%; 29 of 30, 19 of 20
     - 99.78 / 99.02%; 29 of 30, 19 of 20 (same survivors 27 and 106)
     - 90%; 85% / 70%

Where the power goes, from the command's per-instance table, without the
limits' fixed macro figures (44.3 mW), by ``flow/power_breakdown.py``. Every
SRAM of 1.2 has its clock gated, and none of 1.1's::

  Group                                  1.1 cells   1.1 mW   1.2 cells   1.2 mW
  SRAM macros, other (28)                       28     94.1          28      4.7
  SRAM macros, staging buffer (4)                4     14.1           4      7.4
  registers                                 29,793     26.2      29,793     25.8
  clock network (tree and clock gates)       2,397     12.0       2,345     11.3
  other logic and repair buffers            64,331      7.0      65,516      6.6
  hold buffers                              33,273      3.7       7,174      0.6
  sensor                                         1      0.3           1      0.3
  spare cells                                    -        -         368      0.0
  total                                                157.4                 56.7

The command's clock-slew check reads the 29,825 register clock pins (the
spare flops among them), not the SRAM clock pins. Our own reading of those on
the flow's extraction (``make sram-clock-slew``) finds 7 of 32 over 60 ps at
TT, the TC macros at up to 92 ps (see the README's weaknesses). The DRC deck
ran on 180 of the 900 windows, as the command draws them, and the markers in
rules that stock blocks break too were not judged.

Release run release-1.2
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pheasant_iser.toml --release`` ran on the build of
``signoff-6`` (the clean checkout of ``6776fe1``) with its own output folder
and 8 threads, in 46 minutes beside the views run and two short timer runs. It
judges the release bars, with nothing allowed open, and compares the recorded
figures. The verdict was PASS::

  PASS  slack        36 of 36 items passed, 719 s
  PASS  power        5 of 5 items passed, 998 s
  PASS  drc          3 of 3 items passed, 2354 s
  PASS  mutants      2 of 2 items passed, 2438 s
  PASS  clocks       22 of 22 items passed, 2738 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pheasant_iser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``signoff-6``.

Whole run signoff-7 (release 1.3 candidate)
-------------------------------------------

Run ``signoff-7`` is ``make signoff`` from a clean checkout beside the locked
limits: the 1.2 layout rebuilt from ``rtl/``, the 1.3 synthesis, the
gate-level patch, the ECO stages and the command on
``signoff/pheasant_iser_eco.toml`` with ``--record``, on 8 threads. The
checkout was of ``3a03a72``. During the patch search, before any ECO stage had
read it, the clone was fast-forwarded to ``7ef8cfb``, which changes only
``flow/eco_repair.tcl`` (the repair takes grown cells that had to move back to
their 1.2 size and site). The 1.2 rebuild matched 1.2 exactly (105,196 cells,
+33.4 ps and +8.8 ps in the flow).

The command failed three checks, each on the RS write data's valid bit, which
the ECO patches in ``rs_arb``'s write data multiplexer::

  PASS  frozen       6 of 6 items passed, 616 s
  PASS  bench        17 of 17 items passed, 805 s
  PASS  slack        36 of 36 items passed, 1384 s
  FAIL  equiv        5 of 6 items passed, 1414 s
          fail macros: 8 of 4443 macro inputs differ from the synthesised netlist:
          u_rs_arb.g_bank[7].u_sram.u_macro/wd_in[63], ... and 3 more
  FAIL  rtl          4 of 6 items passed, 2778 s
          error registers: 1 of 29826 registers' next states are undecided, with differences
          elsewhere: u_cmd_intake.scan_word[4]
          fail macros: 8 of 4443 macro inputs differ from the RTL: u_rs_arb.g_bank[7].u_sram.u_macro/wd_in[63], ...
  FAIL  gatesim      21 of 24 items passed, 2861 s
          fail final/test=errors: fails from seed1, seed2, seed3, ones: BENCH FAIL model: AW to 0x101693000
          with no packet placed
          fail final/test=invalidate: ... AW to 0x100037000 with no packet placed
          fail final/test=flush: ... AW to 0x100000100 with no packet placed

Every other check passed, among them frozen (6 of 6, no 1.2 cell moved),
slack (36 of 36), lvs, drc, ir and clocks (22 of 22). The command took 84
minutes beside CI and a trial, and ended::

  SIGNOFF FAIL pheasant_iser_eco (not signed off): 26 passed; failed: gatesim, equiv, rtl;
  not applicable: antenna, rebuilt, levels, faults, record

The cause is in the patch. In the 1.2 layout, the valid bit of the RS write
data is an AO32 of an invalidate term (the key compare, ``init_done`` and the
read word's valid bit) and a registration term (``init_done`` and "no
invalidate picked"). The patch moved the key compare's load onto a net of
"invalidate picked or not ready" (``eco_fix2``) and built the registration term
from its inverse and ``region``. That is right unless the invalidate's read
word holds the task's own key, where the invalidate must write the valid bit
as 0: the ECO netlist then keeps the region valid, and stale Writes are
placed. Our search patterns never gave ``resp_ctrl``'s RS write state together
with a matching key, because the non-uniform quarter of the patterns set every
bus of the design alike, so state vectors were only all zeros or all ones. Our
screen on fresh patterns had the same blind spot and passed.

Commit ``560aab4`` changes the patterns so that each bus in the non-uniform
half keeps its own value or is all zeros or all ones on its own. A search with
them on the same 1.2 layout (trial ``eco-13-h``) no longer reuses the 1.2
select net: it copies the 1.3 netlist's select term for the RS valid bit and
its own logic for ``state[1]``, 24 gates of the new netlist in all. The
``state[1]`` group then found no spare cluster within 80 um that holds it, and
the spare mapping stops there, since it cannot yet place new cells in filler
space. Release 1.3 is not signed off: the mapping needs that fallback, and
then the whole run, the release run and the views of 1.3 must follow.

Whole run signoff-8 (release 1.3)
---------------------------------

Run ``signoff-8`` is ``make signoff`` from a clean checkout of ``8224d43``
beside the locked limits: the 1.2 layout rebuilt from ``rtl/``, the 1.3
synthesis, the gate-level patch, the spare and new-cell stage, the repair
stage, the command on ``signoff/pheasant_iser_eco.toml`` with ``--record``, and
the own checks, on 8 threads. The whole target took 128 minutes, the command
82 of them, beside a CI run at lower priority. The 1.2 rebuild matched 1.2
exactly (105,196 cells, +33.4 ps and +8.8 ps in the flow). The verdict was
PASS::

  PASS  equiv        6 of 6 items passed, 369 s
  PASS  frozen       6 of 6 items passed, 606 s
  PASS  bench        17 of 17 items passed, 877 s
  PASS  slack        36 of 36 items passed, 1144 s
  PASS  rtl          6 of 6 items passed, 1589 s
  PASS  power        5 of 5 items passed, 2273 s
  PASS  gatesim      24 of 24 items passed, 2758 s
  PASS  drc          3 of 3 items passed, 4088 s
  PASS  mutants      2 of 2 items passed, 4186 s
  PASS  clocks       22 of 22 items passed, 4900 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pheasant_iser_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks of ``make signoff`` passed 7 of 7: ``check-eco`` (no point
differs from the 1.3 netlist on three fresh sets of 8,192 patterns), the
floorplan check on the ECO layout (sensor 18.5 um from the placement datapath
centroid), SLVT 7.0% (7,354 of 105,237), VDDA 0.587%, the X check of the 1.3
RTL, the scan shift of all 16 chains, and ``equiv-eco`` (EQUIVALENT).

The frozen check kept ports, pins, pin order, outline, the placement of every
1.2 cell and the clock tree, with 41 cells added, 106 resized, none moved or
removed and 1,286 nets rerouted. The mutants check caught 28 of 30 and 19 of
20. Survivors 27 and 106 are those of 1.0 to 1.2. Survivor 20
(``tc_store``'s clearing row address bit 2 stuck at 0) is new on the 1.3
sources. It also survives in CI's function checks of 1.3, and was caught on
1.2. The commit after the release adds a ``flush`` run case that catches it
(run ``mutants-20``, record in runs/runs.csv).

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-6`` (1.2)
     - ``signoff-8`` (1.3)
     - Limit or target
   * - setup / hold, both modes, every corner
     - +32.8 / +8.8 ps
     - +30.9 / +8.8 ps
     - 0; targets +10 / +3 ps
   * - port skew, clk, SS / TT / FF
     - 27.0 / 21.0 / 20.4 ps
     - 27.1 / 21.1 / 20.4 ps
     - 41.65 ps
   * - register clock-pin slew at TT
     - 30.9 ps
     - 34.2 ps
     - 60 ps
   * - static drop VDD / VSS / VDDA
     - 1.52 / 2.11 / 0.59%
     - 1.52 / 2.11 / 0.59%
     - 3 / 3 / 2%
   * - cells in the layout / hold-repair cells
     - 105,196 / 7,174
     - 105,237 / 7,174
     - targets 107,000 / 8,000
   * - cell area
     - 18,511 um2
     - 18,514 um2
     - target 19,500 um2
   * - power on the workload (TT)
     - 101.0 mW
     - 101.0 mW
     - target 160 mW
   * - wire length
     - 1,330,766 um
     - 1,334,626 um
     -
   * - coverage lines / branches; mutants
     - 99.78 / 99.02%; 29 of 30, 19 of 20
     - 99.78 / 98.89%; 28 of 30, 19 of 20
     - 90 / 90%; 85%, 70%

The hold-repair count is ``flow/hold_classes.py`` on the ECO netlist, which
added no hold cell. The register clock-pin slew rose by 3.3 ps (worst pin
``u_resp_ctrl.job_tc[115]``) although the clock tree, its wires and every
register kept their cells, as the frozen check and a comparison of the
netlists show. We have not traced the cause.

Release run release-1.3
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pheasant_iser_eco.toml --release`` ran on the build of
``signoff-8`` (the clean checkout of ``8224d43``) with its own output folder and
8 threads, beside the views run and a bench helper. It judges the release bars,
with nothing allowed open, and compares the recorded figures. The verdict was
PASS::

  PASS  frozen       6 of 6 items passed, 568 s
  PASS  gatesim      24 of 24 items passed, 2723 s
  PASS  drc          3 of 3 items passed, 4014 s
  PASS  mutants      2 of 2 items passed, 4118 s
  PASS  clocks       22 of 22 items passed, 4842 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pheasant_iser_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of ``signoff-8``. Its mutants check names survivors
20, 27 and 106, as ``signoff-8`` did.

Whole run signoff-9 (release 1.4)
---------------------------------

Run ``signoff-9`` is ``make signoff`` from a clean checkout of ``18076c8``
beside the locked limits: the 1.4 layout from ``rtl/`` to GDS, the bump feed
points, the command on ``signoff/pheasant_iser.toml`` with ``--record``, and
the own checks, on 8 threads. The whole target took 114 minutes, the command
94 of them; the timing group's constraint audit took most of its last hour.
A CI run of the same commit ran beside it at lower priority. The verdict was
PASS::

  PASS  equiv        6 of 6 items passed, 274 s
  PASS  crossings    6 of 6 items passed, 334 s
  PASS  bench        17 of 17 items passed, 1196 s
  PASS  slack        36 of 36 items passed, 1937 s
  PASS  coverage     3 of 3 items passed, 1970 s
  PASS  gatesim      24 of 24 items passed, 2831 s
  PASS  drc          3 of 3 items passed, 4140 s
  PASS  mutants      2 of 2 items passed, 4246 s
  PASS  clocks       22 of 22 items passed, 5612 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pheasant_iser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The crossings check lists the ``rst_n`` pin's clear of the three AXI4 valid
registers as a crossing of its own, taken on its reason: "listed with a
reason, and not verified: other/rst_n". The own checks of ``make signoff``
passed 8 of 8: the layout ECO stage, the floorplan check on the routed layout
(sensor 13.9 um from the placement datapath centroid, 63.7% at the floorplan,
16 chains holding all 29,951 scan flops), SLVT 3.9% (4,024 of 102,379), VDDA
0.588%, the X check, the scan shift of all 16 chains, and ``equiv-final``
(EQUIVALENT).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-8`` (1.3)
     - ``signoff-9`` (1.4)
     - Limit or target
   * - setup / hold, both modes, every corner
     - +30.9 / +8.8 ps
     - +18.4 / +7.8 ps
     - 0; targets +10 / +3 ps
   * - port skew, clk, SS / TT / FF
     - 27.1 / 21.1 / 20.4 ps
     - 26.1 / 21.8 / 21.2 ps
     - 41.65 ps
   * - register clock-pin slew at TT
     - 34.2 ps
     - 29.9 ps
     - 60 ps
   * - static drop VDD / VSS / VDDA
     - 1.52 / 2.11 / 0.59%
     - 1.62 / 2.31 / 0.59%
     - 3 / 3 / 2%
   * - cells in the layout / hold-repair cells
     - 105,237 / 7,174
     - 102,379 / 5,861
     - targets 107,000 / 8,000
   * - cell area, power on the workload
     - 18,514 um2, 101.0 mW
     - 18,295 um2, 101.7 mW
     - targets 19,500 um2, 160 mW
   * - coverage, lines / branches
     - 99.78 / 98.89%
     - 99.35 / 98.13%
     - 90%
   * - mutants caught
     - 28 of 30, 19 of 20
     - 29 of 30, 18 of 20
     - 85%, 70%

The mutants check lists its survivors::

  survivor 27 (all): rtl/place_addr.sv:712: u_place_addr.g_marker[2].stored[70] stuck at 1
  survivor 93 (control): rtl/resp_ctrl.sv:294: '!error_pending' stuck at 1 in
    'scan_active && engine_idle && !error_pending', in the logic of u_resp_ctrl.scan_issue
  survivor 108 (control): rtl/resp_ctrl.sv:600: bit 0 of a constant inverted in
    'pend_countdown[entry] <= 2'(PEND_HOLD);'

Survivor 27 is the equivalent one of every earlier draw. The 1.4 RTL changed
the control draw, and 93 and 108 are new; neither has a better test yet (see
the README's weaknesses). Coverage left the new cancel paths uncovered
(``cmd_intake.sv`` lines 451, 452 and 654 and ``fast_reg.sv`` line 400); the
bench cases added after the release commit run them.

The worst setup paths at SS run from the ``cpl_ready`` pin to the completion
queue's pointers through hold cells, and from ``resp_ctrl``'s state to the TC
write data. The layout's trials are in the record of the 1.4 layout.

Release run release-1.4
-----------------------

Run ``release-1.4`` is ``signoff run signoff/pheasant_iser.toml --release`` on
the build of ``signoff-9``, with its own output folder, on 8 threads (90
minutes). Nothing was open, and the record check compared the run's figures
with those that ``signoff-9`` wrote::

  PASS  clocks       22 of 22 items passed, 5411 s
  PASS  sdc          24 of 24 items passed, 5414 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pheasant_iser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Whole run signoff-10
--------------------

Run ``signoff-10`` is ``make signoff`` from a clean checkout of ``4b1304c``
(release 1.5) beside the locked limits, on 8 threads (130 minutes). The layout
stages gave the figures of ``trial-15c`` exactly. The command passed 24
checks and gave SIGNOFF FAIL, because the timing audit behind four checks ran
into its time-out while the CI run ``ci-cace614`` shared the machine::

  PASS  slack        36 of 36 items passed, 1899 s
  PASS  drc          3 of 3 items passed, 5392 s
  PASS  mutants      2 of 2 items passed, 5466 s
  ERROR sdc          0 of 1 items passed, 5643 s
          error run: openroad had not finished after 60 minutes (patience = 3
          triples every time-out)
  ERROR exceptions, clocks, constrained: the same
  SIGNOFF FAIL pheasant_iser (not signed off): 24 passed; failed: clocks, sdc,
  constrained, exceptions

The audit of the 1.4 layout had taken 58 of those 60 minutes alone, so the
configuration now sets ``patience = 4``. The own steps passed 7 of 7: the
ECO stage, the floorplan check on the routed layout (sensor 14.0 um from the
datapath centroid, 16 chains holding all 30,046 scan flops), SLVT 5.4% (5,741
of 105,470), VDDA 1.169%, the X check, the scan shift of all 16 chains, and
``equiv-final`` (EQUIVALENT). The record holds the run's figures but not the
four of the audit.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-9`` (1.4)
     - ``signoff-10`` (1.5)
     - Limit or target
   * - setup / hold, both modes, every corner
     - +18.4 / +7.8 ps
     - +16.8 / +5.5 ps
     - 0; targets +10 / +3 ps
   * - static drop VDD / VSS / VDDA
     - 1.62 / 2.31 / 0.59%
     - 1.68 / 2.33 / 1.17%
     - 3 / 3 / 2%
   * - cells in the layout / hold-repair cells
     - 102,379 / 5,861
     - 105,470 / 7,790
     - targets 107,000 / 8,000
   * - cell area, power on the workload
     - 18,295 um2, 101.7 mW
     - 18,551 um2, 100.9 mW
     - targets 19,500 um2, 160 mW
   * - coverage, lines / branches
     - 99.35 / 98.13%
     - 99.79 / 98.84%
     - 90%
   * - mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 85%, 70%

The survivors are 27, the equivalent one of every draw, and control mutant
109, the pending-invalidate hold of 2 cycles read as 3 (108 in the 1.4
draw)::

  survivor 109 (control): rtl/resp_ctrl.sv:607: bit 0 of a constant inverted in
    'pend_countdown[entry] <= 2'(PEND_HOLD);'

A release run on the same build (``release-1.5a``) was stopped after 30
minutes, since its record check would have failed on the four figures that
the record lacks.

Whole run signoff-11
--------------------

Run ``signoff-11`` is ``make signoff`` from a clean checkout of ``e55f612``
(release 1.5 with the refusal fence) beside the locked limits, on 8 threads
(98 minutes, alone on the machine). The layout stages gave the figures of
``trial-16b`` exactly. The command passed every check it ran, the timing
audit among them (74 minutes into the command), and gave SIGNOFF PASS::

  PASS  bench        17 of 17 items passed, 947 s
  PASS  slack        36 of 36 items passed, 983 s
  PASS  gatesim      24 of 24 items passed, 3114 s
  PASS  drc          3 of 3 items passed, 4116 s
  PASS  mutants      2 of 2 items passed, 4262 s
  PASS  clocks       22 of 22 items passed, 4430 s
  PASS  sdc          24 of 24 items passed, 4431 s
  SIGNOFF PASS pheasant_iser: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

The own steps passed 8 of 8: the sign-off run, the ECO stage, the floorplan
check on the routed layout (sensor 12.1 um from the datapath centroid, 16
chains holding all 30,106 scan flops), SLVT 5.1% (5,420 of 105,513), VDDA
0.583%, the X check, the scan shift of all 16 chains, and ``equiv-final``
(EQUIVALENT). The figures went into the record.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-9`` (1.4)
     - ``signoff-11`` (1.5)
     - Limit or target
   * - setup / hold, both modes, every corner
     - +18.4 / +7.8 ps
     - +19.0 / +8.9 ps
     - 0; targets +10 / +3 ps
   * - static drop VDD / VSS / VDDA
     - 1.62 / 2.31 / 0.59%
     - 1.64 / 2.35 / 0.58%
     - 3 / 3 / 2%
   * - port-register clock skew at SS / TT / FF, clock-pin slew at TT
     - 26.1 / 21.8 / 21.2 ps, 29.9 ps
     - 28.6 / 25.6 / 23.9 ps, 30.6 ps
     - 41.65 ps, 60 ps
   * - cells in the layout / hold-repair cells
     - 102,379 / 5,861
     - 105,513 / 8,094
     - targets 107,000 / 8,000
   * - cell area, power on the workload
     - 18,295 um2, 101.7 mW
     - 18,627 um2, 102.3 mW
     - targets 19,500 um2, 160 mW
   * - cells at synthesis by the command's count
     - 82,896
     - 83,274 (30,106 registers)
     - about 80,000
   * - coverage, lines / branches
     - 99.35 / 98.13%
     - 99.79 / 98.85%
     - 90%
   * - mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 85%, 70%

Every limit holds. Of the releases' own targets, the hold-repair cells miss
theirs: 8,094 against 8,000, with the SRAM class at 1,005 (runs, Release 1.5
layout, ``trial-16b``). The survivors are 27 and control mutant 109, as in
``signoff-10``. One mutant of the draw falls in a line that the fence
changed: control mutant 90, ``take_first`` stuck at 1 in the logic of
``f_written``, caught by the ``smoke`` run.

Release run release-1.5
-----------------------

Run ``release-1.5`` is ``signoff run signoff/pheasant_iser.toml --release`` on
the build of ``signoff-11``, with its own output folder, on 8 threads (88
minutes, beside the views run ``views-7`` and two one-thread reports). Nothing
was open, and the record check compared the run's figures with those that
``signoff-11`` wrote::

  PASS  bench        17 of 17 items passed, 1480 s
  PASS  slack        36 of 36 items passed, 1645 s
  PASS  gatesim      24 of 24 items passed, 3183 s
  PASS  drc          3 of 3 items passed, 4352 s
  PASS  mutants      2 of 2 items passed, 4475 s
  PASS  clocks       22 of 22 items passed, 5255 s
  PASS  sdc          24 of 24 items passed, 5258 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pheasant_iser: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

Its figures equal those of ``signoff-11``.

Whole run signoff-12
--------------------

Run ``signoff-12`` is ``make signoff`` from a clean checkout of ``9541bb7``
(the release 1.5 RTL of ``e55f612`` with ECO round 0 and round 2's take-back
floor at 15 ps) beside the locked limits, on 8 threads (106 minutes, beside
the views build ``views-8`` and one-thread reports). The layout stages gave
the figures of ``trial-17b`` exactly. The command passed every check it ran,
the timing audit among them (84 minutes into the command), and gave SIGNOFF
PASS::

  PASS  bench        17 of 17 items passed, 1035 s
  PASS  slack        36 of 36 items passed, 1238 s
  PASS  gatesim      24 of 24 items passed, 3644 s
  PASS  drc          3 of 3 items passed, 4729 s
  PASS  mutants      2 of 2 items passed, 4876 s
  PASS  clocks       22 of 22 items passed, 5024 s
  PASS  sdc          24 of 24 items passed, 5027 s
  SIGNOFF PASS pheasant_iser: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

The own steps passed 8 of 8: the sign-off run, the ECO stage, the floorplan
check on the routed layout (sensor 12.1 um from the datapath centroid, 16
chains holding all 30,106 scan flops), SLVT 5.3% (5,390 of 101,893), VDDA
0.583%, the X check, the scan shift of all 16 chains, and ``equiv-final``
(EQUIVALENT). The figures went into the record.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-11`` (1.5, first layout)
     - ``signoff-12`` (1.5)
     - Limit or target
   * - setup / hold, both modes, every corner
     - +19.0 / +8.9 ps
     - +22.3 / +8.9 ps
     - 0; targets +10 / +3 ps
   * - static drop VDD / VSS / VDDA
     - 1.64 / 2.35 / 0.58%
     - 1.62 / 2.44 / 0.58%
     - 3 / 3 / 2%
   * - port-register clock skew at SS / TT / FF, clock-pin slew at TT
     - 28.6 / 25.6 / 23.9 ps, 30.6 ps
     - 29.1 / 26.0 / 24.2 ps, 30.4 ps
     - 41.65 ps, 60 ps
   * - cells in the layout / hold-repair cells
     - 105,513 / 8,094
     - 101,893 / 4,474
     - targets 107,000 / 8,000
   * - cell area, power on the workload
     - 18,627 um2, 102.3 mW
     - 18,350 um2, 102.2 mW
     - targets 19,500 um2, 160 mW
   * - cells at synthesis by the command's count
     - 83,274 (30,106 registers)
     - 83,274 (30,106 registers)
     - about 80,000
   * - coverage, lines / branches
     - 99.79 / 98.85%
     - 99.79 / 98.85%
     - 90%
   * - mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 85%, 70%

Every limit and every one of the releases' own targets holds. The hold-repair
cells are ``flow/hold_classes.py`` on the routed netlist: register D 2,725,
other 834, SRAM inputs 679, ports 151, scan inputs 85. The worst VSS drop
reads 17.1 mV at the die's lower edge (x = 244 um), as in ``signoff-11``, and
0.09 points more. The survivors are 27 and control
mutant 109, as in ``signoff-11``.

Release run release-1.5b
------------------------

Run ``release-1.5b`` is ``signoff run signoff/pheasant_iser.toml --release`` on
the build of ``signoff-12``, from a checkout of ``52dc3ca`` (``9541bb7`` with
the record of ``signoff-12``), with its own output folder, on 8 threads (90
minutes, beside one-thread reports). Nothing was open, and the record check
compared the run's figures with those that ``signoff-12`` wrote::

  PASS  bench        17 of 17 items passed, 389 s
  PASS  slack        36 of 36 items passed, 1276 s
  PASS  gatesim      24 of 24 items passed, 3146 s
  PASS  drc          3 of 3 items passed, 4656 s
  PASS  mutants      2 of 2 items passed, 4809 s
  PASS  clocks       22 of 22 items passed, 5405 s
  PASS  sdc          24 of 24 items passed, 5407 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pheasant_iser: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

Its figures equal those of ``signoff-12`` but the bench's run time.
