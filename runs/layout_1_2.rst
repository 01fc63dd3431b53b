Release 1.2 layout
==================

Release 1.2 lays out the 1.1 function again with the SRAM clocks gated, the
SRAM clock gates fed ahead of the registers, the scan chains stitched along
the clock tree and 16 spare-cell clusters (plan, section Release 1.2). This
record covers the runs that set the clock-tree stage and the trial layout that
the whole sign-off run then repeated from a clean checkout. All runs used 8
threads on the synthesis of ``f6b5655`` onwards (82,674 cells by the command's
count, 82,707 by the synthesis report, 29,793 registers).

SRAM clock feed
---------------

The gates sit in the SRAM wrappers, so each SRAM clock pin hangs on a gate
output, and the gate's clock pin must be fed from the tree. Five tree-stage
runs found how.

.. list-table::
   :header-rows: 1

   * - Run
     - Feed of the SRAM gates
     - SRAM pins against the register mean, FF
     - What went wrong
   * - ``cts-12-1``
     - a copy of a buffer one to seven levels above the nearest leaf, per gate, level predicted from a first pass
     - -56 to +30 ps
     - copies of high buffers placed at the SRAMs loaded trunk nets with long wires: register spread 119 ps at SS, port registers 47.4 ps from their mean (limit 41.65), setup -184.5 ps after repair, 5,187 hold buffers
   * - ``cts-12-2``
     - a copy of a tree buffer within 30 um of the gate, per gate
     - +62 to +156 ps late for 22 SRAMs
     - free rows lie up to 85 um from the TC pins, and no tree buffer near a gate is early enough
   * - ``cts-12-4``
     - one copy per group of gates within 30 um, any buffer within reach or the root buffer
     - -47 to +81 ps
     - a root-buffer copy placed at a far group left a long unbuffered branch on the ``clk`` port net
   * - ``cts-12-5``
     - one chain per group: a copy beside any tree buffer, then repeaters at most 50 um apart, chosen over three passes
     - -59 to +47 ps at the tree, -28.6 ps on the mean after routing
     - kept

The groups still late after routing are the four far TC macros (+15 to +19
ps), whose gates stand 85 um from their pins because the TC pairs face 6 um
gaps without rows. The SRAM clock pins average 28.6 ps ahead of the
registers at FF and 62.1 ps at SS (clock report of ``6_eco`` in run
``layout-12-2``, the same in ``signoff-6``); the plan's lead is 35 ps. The port registers stay within
27.2 ps of their mean at SS and 20.3 ps at FF.

SRAM clock pins on the routed layout of ``signoff-6`` (clock report of ``6_eco``), against the
mean of the ``clk`` registers (408.0 ps at SS, 215.5 ps at FF)::

  SRAM                          SS (ps)  FF (ps)  SS - mean  FF - mean
  u_cmd_intake.g_bank[0]          333.2    171.9      -74.8      -43.6
  u_cmd_intake.g_bank[1]          333.8    172.2      -74.2      -43.3
  u_cmd_intake.g_bank[2]          349.7    182.6      -58.3      -32.9
  u_cmd_intake.g_bank[3]          349.5    182.4      -58.5      -33.1
  u_pl_arb.g_bank[0]              338.3    177.3      -69.7      -38.2
  u_pl_arb.g_bank[1]              357.7    187.7      -50.3      -27.8
  u_pl_arb.g_bank[2]              323.3    171.7      -84.7      -43.8
  u_pl_arb.g_bank[3]              338.3    180.9      -69.7      -34.6
  u_pl_arb.g_bank[4]              335.8    176.0      -72.2      -39.5
  u_pl_arb.g_bank[5]              356.8    187.2      -51.2      -28.3
  u_pl_arb.g_bank[6]              321.7    170.7      -86.3      -44.8
  u_pl_arb.g_bank[7]              338.5    181.1      -69.5      -34.4
  u_rs_arb.g_bank[0]              342.1    175.0      -65.9      -40.5
  u_rs_arb.g_bank[1]              315.9    168.9      -92.1      -46.6
  u_rs_arb.g_bank[2]              282.2    158.3     -125.8      -57.2
  u_rs_arb.g_bank[3]              292.5    154.9     -115.5      -60.6
  u_rs_arb.g_bank[4]              319.5    169.7      -88.5      -45.8
  u_rs_arb.g_bank[5]              316.8    170.4      -91.2      -45.1
  u_rs_arb.g_bank[6]              280.5    157.2     -127.5      -58.3
  u_rs_arb.g_bank[7]              292.7    155.0     -115.3      -60.5
  u_stage_buf.g_bank[0]           343.5    183.2      -64.5      -32.3
  u_stage_buf.g_bank[1]           341.5    182.2      -66.5      -33.3
  u_stage_buf.g_bank[2]           403.4    217.8       -4.6       +2.3
  u_stage_buf.g_bank[3]           404.1    218.2       -3.9       +2.7
  u_tc_store.g_bank[0]            352.6    202.9      -55.4      -12.6
  u_tc_store.g_bank[1]            351.2    202.3      -56.8      -13.2
  u_tc_store.g_bank[2]            345.6    199.2      -62.4      -16.3
  u_tc_store.g_bank[3]            343.3    196.9      -64.7      -18.6
  u_tc_store.g_bank[4]            409.4    234.4       +1.4      +18.9
  u_tc_store.g_bank[5]            406.4    232.1       -1.6      +16.6
  u_tc_store.g_bank[6]            423.2    230.6      +15.2      +15.1
  u_tc_store.g_bank[7]            424.1    231.2      +16.1      +15.7

Hold by class
-------------

``flow/hold_classes.py`` counts the hold cells of a routed netlist by the pin
that each chain of them ends on.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1 (``signoff-eco-1``)
     - 1.2 trial (``layout-12-2``)
   * - scan input (SI)
     - 22,237
     - 28
   * - register D and gate enables
     - 4,605
     - 5,261
   * - SRAM inputs
     - 4,447
     - 717
   * - output ports
     - 6
     - 350
   * - other and mixed
     - 1,978
     - 818
   * - all
     - 33,273
     - 7,174

Stitching the chains again after the tree, in the order of a walk down it,
left 1,519 of the 29,793 links between different leaf nets. The hold cells
are now 2,909 BUFx2, 913 BUFx4 and 2,891 delay cells (HB1 1,110, HB3 1,068,
HB4 713). The D class grew by 656. We have not traced why; the SRAM lead
makes some register-to-SRAM neighbours' paths shorter, which may move hold
cells from one class to the other. The port
class grew because the chain ends now lie anywhere on the die and the
``scan_out`` ports take their shift-mode hold.

The first routed run, ``layout-12-1``, stopped in the ECO's second round: the
restitch had moved each ``scan_out`` port onto its last flop's net and left
the port buffers without loads, so the slew report named a port. The restitch
now joins the port buffers' inner sides and removes the 38 buffers that old
chain links left without loads (the review of the plan found the same fault).

Trial layout
------------

.. list-table::
   :header-rows: 1

   * - Stage of ``layout-12-2``
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells
   * - tree, after repair
     - +0.5
     - +7.2
     - 101,551
   * - global route, after repair
     - +8.7
     - +8.6
     -
   * - detailed route (0 markers)
     - +34.3
     - -2.3
     - 104,910
   * - ECO rounds 1 and 2
     - +34.3
     - +8.8
     - 105,196
   * - finish
     - +33.4
     - +8.8
     - 105,196

At 1.1's corresponding stages the tree ended with 121,886 cells and 25,500
hold buffers.

The command's whole run on this layout (``trial-1.2``, not recorded, 40 min)
passed every check but the record check, which compared with the figures
recorded for 1.0. Its figures: setup +32.8 ps at SS, hold +8.8 ps at FF,
105,196 cells, 18,511 um2 of cells, 101.0 mW on the workload, static drop
2.11%, mutants 29 of 30 and 19 of 20.

Power
-----

The SRAMs drew 12.1 mW in ``trial-1.2``, the figure that the plan estimated
from the duty of each macro in 1.1, against 108.2 mW in 1.1. The split by
group of the command's per-instance table, without the limits' fixed macro
figures (44.3 mW), from ``flow/power_breakdown.py``::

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

What was not checked
--------------------

The lead was set on placement estimates and read again only from the routed
clock report. The spare clusters were not used in a trial ECO.
