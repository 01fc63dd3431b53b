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
