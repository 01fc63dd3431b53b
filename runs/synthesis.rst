Synthesis
=========

The engine is synthesized flat at the slow corner (ASAP7 SS, 0.63 V, 100 C) against the
functional constraints, with the 32 SRAMs and the thermal sensor kept as black boxes with their
Liberty views. Registers keep their RTL names and stored polarity, every flop is a DFFHQNx1 to x3
so that scan swaps it for its SDFH twin, and LVT gives the flops. SLVT is not used, so the SLVT
share starts at zero. The numbers below come from commit 80a465f, with the run command and
versions in ``tools/README.rst``.

First full synthesis
--------------------

Before every unit existed, the script was exercised on the landed units with the missing ones
as empty black boxes. Those runs only debugged the script, and their counts are not recorded.

The first synthesis of the complete RTL ran at the planned depth of 32 tracker entries and gave
83,247 cells, 4% above the planned 80,000. From the report::

    cells 83247
    registers 29795
    area 53723.250

We then synthesized the depths around the point where the count crosses 80,000. The count is not
linear in the depth, since each build trades its spare time for area differently, but the mean
cost is about 590 cells an entry between 26 and 32, close to the plan's 600.

=============  ======  =========  ===============  ================  ==============
TRACKER_DEPTH  Cells   Registers  Cell area (um2)  With macros (um2)  Estimated slack
=============  ======  =========  ===============  ================  ==============
24             79,184  28,739     13,558           53,083            +1 ps
25             79,585  28,871     13,652           53,177            +5 ps
26             79,688  29,003     13,714           53,238            +26 ps
27             80,492  29,135     13,794           53,319            +5 ps
28             81,568  29,267     13,902           53,427            +12 ps
32             83,247  29,795     14,199           53,723            +21 ps
=============  ======  =========  ===============  ================  ==============

A depth of 26 comes nearest 80,000 (312 cells under), so it is now the RTL's default and the
default of ``make synth``. The 33 macros add 39,524 um2 at every depth.

Result at 26 entries
--------------------

- Cells: 79,688, of which 79,655 standard cells and 33 macros. Buffers and inverters are 15,568
  of them.
- Flops: 29,003 (28,955 DFFHQNx1, 47 x2, 1 x3), all LVT. There are 140 clock gates (ICGx1),
  all instantiated by the RTL.
- Threshold mix: 32,590 LVT cells (41%), 47,065 RVT cells (59%), no SLVT.
- Standard-cell area: 13,714 um2. The scan twins add 0.073 um2 a flop, 2,114 um2 in all, so the
  scan netlist should hold about 15,830 um2 of cells.

The synthesis estimate of the layout (wire loads from a rough placement, buffer trees on the 484
nets that drive many register pins, port buffers) puts the worst setup slack at +26 ps. The
static timing of the netlist as written is far worse, because those nets are left unbuffered
for placement and one gate drives up to 178 pins::

    worst slack -698.7991
    total negative slack -403838.4200

That static view has 4,846 endpoints below zero. The ten worst distinct paths are:

==  ==================================  ===============================================  ========
#   Start                               End                                              Slack
==  ==================================  ===============================================  ========
1   u_place_addr.aw_addr[1]             u_axi_wr.pld_awlen[1]                            -699 ps
2   u_place_addr.aw_addr[1]             u_axi_wr.aw_skid_len[1]                          -629 ps
3   u_place_addr.aw_addr[1]             u_axi_wr.g_iq_entry[0].stored[12]                -629 ps
4   u_place_addr.aw_addr[1]             u_axi_wr.w_burst[12]                             -507 ps
5   u_place_addr.c6_qp[8]               u_msg_tracker.full                               -415 ps
6   u_place_addr.c6_qp[8]               u_msg_tracker.hit                                -397 ps
7   u_place_addr.c6_qp[8]               u_msg_tracker.valid[4]                           -350 ps
8   g_reset_tree[0].u_replica.replica   u_cmd_intake.tag_map[29][12]                     -329 ps
9   u_place_addr.aw_addr[1]             u_axi_wr.g_aq_entry[0].stored[17]                -270 ps
10  u_resp_ctrl.state[2]                u_tc_store.g_bank[0].u_sram.u_macro/wd_in[115]   -173 ps
==  ==================================  ===============================================  ========

Causes, to be fixed in the RTL rather than left to repair:

- Paths 1 to 4 and 9: ``axi_wr`` adds ``aw_addr[4:0]`` and ``aw_bytes`` (13 bits) in the cycle
  the burst arrives and bypasses the result into the AW register, the AW skid buffer, the AW
  queue and the issued-burst queue. The select of that bypass drives 34 pins. The burst length
  should be computed in ``place_addr``'s last stage, or the incoming burst registered once
  before the issue multiplexer.
- Paths 5 to 7: the tracker lookup. ``c6_qp`` drives 28 pins at the flop and 54 after one
  inverter, then a 24-bit compare in every entry and the one-hot select. This is the stage that
  the plan calls the deepest. Copies of the lookup QP for groups of entries would cut the
  broadcast load.
- Path 8: the unit's reset replica enters the write-enable decode of ``cmd_intake``'s tag map
  and fans out to 178 pins. The tag map is data and need not see the reset.
- Path 10: a decode of ``resp_ctrl.state`` selects the TC write data straight into the eight
  SRAM data pins (80 loads). The same pattern reaches the RS address and data pins from
  ``resp_ctrl.job_tag`` (-141 ps). A register between the arbiter's select and the macro pins
  would remove both.

The synthesis also found 789 register bits that nothing reads and removed them, most of them in
``cmd_intake`` (236), ``resp_ctrl`` (135), ``fast_reg`` (135), ``sgl_fetch`` (103) and
``pl_arb`` (98), together with the reset replica of ``pl_arb``, which has no reset. The list is
in ``build/synth/reports/registers.tsv``. They are dead logic in the RTL.

Checks on the netlist
---------------------

- Equivalence of the RTL and the netlist at 26 and at 32 entries was proved in 21 s. The proof
  lets an unknown value of the RTL match any netlist value, because the seven-entry completion
  memory of ``resp_ctrl`` can be read past its end. With unknowns held strictly, the check at
  32 entries gave no answer after eight minutes.
- The early sign-off run on the synthesized netlist gave SIGNOFF PARTIAL, its best verdict: the
  lock, the constraints (24 items in both modes), the constrained check (19 items) and the
  exceptions (28 exceptions, all with reasons and all matching paths) passed. It notes that
  ``rst_n`` and ``apb_presetn`` are timed by their maximum delay alone.
- The crossing check, run once on the synthesized netlist written out as an unplaced layout,
  found 112 crossings and passed every entry of the configuration.

Not checked
-----------

Hold is not timed in synthesis, and neither is the fast corner. SRAM timing rests on their
typical-only views, so every slack above that touches a macro is an estimate. The crossings
must be checked again on the scan-stitched layout, where the first stages of the synchronizers
gain scan multiplexers.
