ECO stage on the routed database
================================

The route of commit ``b4027cc`` (``route-s294-b``), rebuilt unchanged, was the first with
no router marker after fill. The notch fixes of the previous route cleared the
six M5 spacing markers at the ``rx_`` pins and the two rail ends. The flow read
setup +25.6 ps at SS and hold +9.7 ps at SS and +1.6 ps at FF. We then ran the
sign-off command's timing and electrical checks alone on it (``--only``, so
these runs are no sign-off).

First partial run
-----------------

``so-partial-2`` on ``route-s294-b`` passed placement, structure, grid and
crossings, and failed on hold and slew::

    fail hold/func/FF: -0.005355 ns (at least 0), u_cmd_intake.qc_rd_data[50]$_DFF_P_/QN
      to u_tc_store.g_bank[5].u_sram.u_macro/wd_in[78]; 5 of 63728 endpoints miss
    fail slew/func/SS: 7 pins over; worst u_hdr_build.u_token_gate.u_icg/SE 0.3767 ns (at most 0.32)

- The five hold misses were three TC write-data pins and two ``hdr_build``
  skid registers fed from ``tx_ready``. The flow gave the worst of them
  +1.6 ps. Sign-off put the clock at the TC SRAM's clock pin 10 ps later than
  the flow (273.8 against 263.7 ps at FF), with up to 3 ps of difference at each
  buffer of the tree. Its SPEF is its own extraction, and the port paths are
  timed against its own reference register, so the two timers differ by 7 to
  12 ps of hold on these paths.
- The seven slew misses were the test enables of clock gates, on one net of
  eight loads across the west half. The functional constraints hold
  ``scan_en`` and ``test_mode`` at 0, and the flow's timer then gave that net
  0.185 ns, so repair left it alone. With the case analysis lifted the flow
  read 0.396 ns, as sign-off did.

Fix
---

A new stage, ``flow/eco.tcl``, reads the routed database and its extraction,
repairs hold with 15 ps of margin, repairs the design rules with ``scan_en``
and ``test_mode`` free, legalizes only new and resized cells and reroutes only
their nets. The first version repaired the design rules before hold. Its run
``so-partial-3`` passed hold (+2.8 ps) but found two hold buffers on the TC
write-data broadcast at 0.406 and 0.344 ns, each driving five or six SRAM pins.
The design rules are now repaired after hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-s294-b
     - eco-s294
   * - Sign-off setup WNS (SS)
     - +37.8 ps
     - +37.6 ps
   * - Sign-off hold WNS (FF)
     - -5.4 ps, 5 endpoints
     - +2.6 ps
   * - Pins over the slew limit
     - 7
     - 0
   * - Flow setup / hold WNS
     - +25.6 / +1.6 ps
     - +25.5 / +14.5 ps
   * - Router markers after fill
     - 0
     - 0
   * - Cells, SLVT share
     - 123,992, 3.8%
     - 131,117, 3.6%

The ECO stage takes about 30 seconds on 8 threads, detailed routing of the
17,115 touched nets included.

Weaknesses
----------

The margin costs 7,122 hold buffers on 2,564 endpoints, 5.7% more cells,
because the flow cannot tell which of its hold figures sign-off will read
lower. The worst sign-off hold path after the ECO is a port path
(``cpl_ready`` to ``u_resp_ctrl.cpl_valid``, +2.8 ps) that the flow gives at
least +14.4 ps. We did not find the cause of the difference between the two
timers beyond the clock arrivals and the port reference above.

Second round on extracted wires
-------------------------------

The RTL clean-up changed the placement, and the ECO of commit ``b06f65e``
(``eco-clean``) read setup +4.2 ps and hold -3.7 ps at FF with no router marker.
The partial sign-off run ``so-se1`` on it failed hold and slew, all in the
realign logic under the notch::

    fail hold/func/FF: -0.004146 ns (at least 0), u_realign.s0_data[32]$_DFF_P_/QN
      to u_realign.g_beat_entry[6].data[155]$_DFF_P_/SI; 2 of 63692 endpoints miss
    fail hold/func/TT: -0.001622 ns (at least 0), same path
    fail slew/func/SS: 13 pins over; worst _109570_/A2 0.3964 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst load_slew78759/A 0.3394 ns (at most 0.32)

The flow's own extraction showed the same pins, at slews 3 to 5% above
sign-off's, so the misses were not a difference between the timers. Round 1
repairs on global-route wires, and detailed routing then lengthened these
nets. The TT slew miss sat on a pin at 0.26 ns at SS, so the flow, which loaded
only SS and FF, could not see it.

A second ECO round now reads round 1's database and extraction in a session of
its own, loads SS, TT and FF, repairs the design rules, and puts one delay cell
(``HB1xp67``) in front of each hold miss. We tried these variants of round 2
first, each on round 1's database:

.. list-table::
   :header-rows: 1

   * - Round 2
     - Cells added
     - Global route over capacity
     - Router markers
   * - slew margin 20%, hold repair with 5 ps margin
     - 280
     - 408
     - 2 shorts
   * - typical corner, slew margin 5%, hold repair with 2 ps margin (42 buffers for 2 endpoints)
     - 60
     - 29
     - 3 after three router calls
   * - as above, new cells kept out of a 7 um band under the rx_ pins
     - 60
     - 29
     - 10 after the first call
   * - typical corner, no slew margin, one delay cell per hold miss
     - 8
     - 29
     - 0
   * - as above, repeated up to three passes with 10% slew margin
     - 78
     - 13, 3, 3
     - 0, but 90 slew misses and setup -75 ps after pass 3
   * - as above, one pass, delay cells below 2 ps of slack (two cells)
     - 9
     - 29
     - 1 short after three router calls

Every marker in these runs lay within 3 um of x = 216.3 um, y = 172 um, where
an M5 strap stub and its via stack stand in the 7 um of rows between the
stage-buffer SRAMs and the notch, under ``rx_data[54]`` and ``rx_data[55]``.
Two buffers that round 2 placed there were enough to block the router. We also
tried cutting the rows over the stage-buffer SRAMs' tops, so that those cells
moved into the STG channel (run ``route-blk-strip``). The route stage then had
448 global routing cells over capacity and 45 markers in the channel, so the
rows stay.

The fourth variant is the stage now. The flow reads setup +4.2 ps at SS, hold
+0.9 ps at FF and +9.1 ps at TT, no router marker, and three pins at 0.328 to
0.333 ns of slew (``_095813_/A``, ``u_rx_parse.port_data[191]/D``,
``hold43252/A``). Sign-off read those three below 0.32 ns on round 1's layout.
Repair sizes buffers by estimated wires, which are shorter than the routed ones
here, so it leaves them.

Release 1.1: functional ECO on the signed-off layout
----------------------------------------------------

Release 1.1 fixes two responses that completed the wrong task (a response cut
short before its tag beat, which named task tag 0, and a late response of a
reused tag) as a functional ECO on the signed-off layout of release 1.0. The
frozen RTL, testbench and scripts still rebuild the 1.0 database. The RTL and
testbench changes stand as patches in ``eco/``, which make applies to a copy
under ``build/eco/src``. The ECO has its own sign-off configuration,
``signoff/pheasant_iser_eco.toml``, with the same limits, a frozen table and
bounds on the cells that it adds, removes and moves.

Tests first
~~~~~~~~~~~

The patched testbench runs on the 1.0 RTL failed as they should:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - ``bench-eco-on-1.0``
     - 1.0
     - 12 of 12 runs fail: the Send's ITT carries 0 in bits [18:11], where the bench now expects the key
   * - ``bench-eco-on-1.0-send``
     - 1.0 with only the Send's new ITT
     - 10 pass; ``errors`` and ``ordering`` fail on the new cases
   * - ``bench-eco-on-1.1``
     - 1.1
     - 12 of 12 pass, 9.2 s of simulation (8.1 s for the 1.0 bench on 1.0)

The lines of ``bench-eco-on-1.0-send``::

    BENCH FAIL ...: the tag-0 task of handle 3450994921 completed on a response that ended before its tag beat
    BENCH FAIL ...: after three responses that ended before their tag beat RKEY_FAIL reads 6 and UNKNOWN_PKT 3, expected 0 and 3
    BENCH FAIL ...: the next task of tag 0 completed on the late response of the first
    BENCH FAIL ...: the next task of tag 1 completed on the late response of the first

The sign-off command's function checks on the patched sources (run
``so-eco-function``) passed the bench (17 items), coverage and mutants. The
survivors are the two of release 1.0 (27 and 106), and no new one.

Gate-level change
~~~~~~~~~~~~~~~~~

No tool computes the patch, so it is derived in three steps:

1. The patched RTL is synthesized with the frozen script and settings: 81,864
   cells, 29,793 registers (82,528 and 29,784 for 1.0). Synthesis restructures
   the logic across the block, so gate and net names do not match, while
   register names do.
2. The equivalence tool compares the 1.0 netlist with the new one. Its verdict
   stays open, because nothing ties the registers of the two sides at reset, but
   it lists every data input that it found to differ with a counterexample: the
   16 output and skid registers of the Send's ITT bits. ``flow/eco_patch.py``
   adds the 9 new registers (``u_rx_parse.resp_itt_key[7:0]`` and
   ``resp_cut``) and the 3 registers whose data cone reads them
   (``u_place_addr.resp_accept_valid``, ``c5_refused``, ``c5_foreign``): 28
   registers.
3. Each changed register takes its whole data cone from the new netlist, down
   to register outputs, macro outputs and ports, which the layout holds under
   the same names: 279 gates. Shared gates are copied once.

The missed difference that this method risks would show in the proofs of the
result (``equiv-eco`` and the sign-off command's equiv and rtl checks), which
compare the ECO layout's netlist with the patched RTL and its synthesis.

ECO stage
~~~~~~~~~

``flow/eco_function.tcl`` runs in three sessions on the routed database of 1.0
with its fill (``7_finish``):

- **Patch.** Fill is removed. New flops are ``SDFHx1`` cells under their
  register names, clocked from the leaf net of the nearest register of the same
  unit on the same clock (``clknet_leaf_360_clk_root``), and stitched into that
  register's scan chain just ahead of it, with its scan enable. Copied gates are
  placed at the middle of their cone's leaves and register. A changed
  register's old data net is released, and the logic that then drives nothing
  is removed (55 cells, hold buffers among them). ``rx_data[154]`` gets a
  buffer at its pin (below). Only new cells are legalized, every other cell is
  locked, and only nets that gained or lost a pin are routed again.
- **Repair.** Setup with 15 ps of margin, hold misses alone (a margin just under
  zero) and the design rules, then the same legalization and reroute.
- **Finish.** Fill, the router's DRC check, DEF, netlist and extraction.

The first repair run used hold repair with 1 ps of margin, as the 1.0 ECO does.
The repair then padded 2,583 endpoints that met hold narrowly with 435 buffers
all over the layout, so the stage now repairs only real hold misses.

.. list-table::
   :header-rows: 1

   * - Stage (run ``eco-1.1``)
     - Cells added
     - Removed
     - Resized or moved
     - Nets rerouted
     - Setup at SS
     - Hold at FF
     - Router markers
   * - 1.0 layout (start)
     -
     -
     -
     -
     - +24.3 ps
     - +3.3 ps
     - 0
   * - patch
     - 289
     - 55
     - 0
     - 583
     - -126.6 ps
     - +3.3 ps
     - 0
   * - repair
     - 26
     - 0
     - 47
     - 
     - +17.6 ps
     - +3.3 ps
     - 0
   * - finish
     -
     -
     -
     -
     - +17.6 ps
     - +3.3 ps
     - 0 after fill

The patched paths missed by up to 127 ps before repair, because the copied
gates are the synthesis netlist's small cells, placed without wires in view:
the new key flops sit by their leaves in rx_parse and drive 28 fF to the owner
check in place_addr. Repair sized and buffered them within the ECO's cells and
their neighbours.

Routed timing of the changed paths, on the extraction of the finish session of
``eco-1.1`` (worst path into each changed register's data pin)::

    registers                               setup at SS       hold at FF
    u_hdr_build tx_data, skid_data (16)     +48.3 to +94.6    +75.6 to +102.2 ps
    u_place_addr owner check (3)            +65.5 to +104.7   +56.1 to +64.2 ps
    u_rx_parse resp_itt_key, resp_cut (9)   +147.2 to +185.0  +47.5 to +91.3 ps

The worst setup path of the layout (+17.6 ps) and the worst hold path (+3.3
ps) are not on the changed paths.

The sign-off command's frozen check (run ``so-eco-frozen``) compares the ECO
layout with the 1.0 layout: ports, pins, pin order, outline, placement and
clock tree are kept, save for the 55 removed cells, 5 cells that repair resized
and legalization then moved, and the 9 new flops on the clock tree, which the
configuration lists. Its figures: 315 cells added, 55 removed, 16 resized, 5
moved, 2,240 nets rerouted (its count includes the nets of the cells around the
refilled gaps).

Pictures of the three changed places, before and after, drawn by ``make eco-pictures`` with
the added cells highlighted and signal wires hidden, are in ``doc/eco/``
(region 1 in place_addr, 184 new cells; region 2 in rx_parse, 65; region 3 by
hdr_build's Send register, 48).

``rx_data[154]``
~~~~~~~~~~~~~~~~

The view check of release 1.0 found the timing model of ``rx_data[154]`` 3.8
to 4.6 ps apart from the layout. The 1.0 layout confirms the reading that was
given then: the port net runs 81.6 um to its only load, ``rebuffer3006``, whose
place is 80 um (Manhattan) from the pin, while each neighbouring ``rx_`` pin
reaches its input buffer within 3 um. The ECO puts a ``BUFx2`` at the pin, and
the gap rows of that port are taken out of the list of model gaps.

Weaknesses
~~~~~~~~~~

- The layout has no spare cells, so the ECO changes the base layers (cells and
  their fill). A metal-only fix would need spare gates and flops placed at the
  start, with inputs tied, near the response logic of rx_parse and place_addr
  and near hdr_build's Send register: by this patch's count about 30 flops and
  300 gates of the kinds that synthesis used here (mostly AO and OA gates and
  inverters), and it would still need a new netlist cone routed from them.
- The gate-level patch copies whole cones, so it duplicates logic that the
  frozen netlist already holds (the load enable of the Send register, the tag
  compare of the early-response check).
- The netlist comparison that names the changed registers ends without a
  verdict; only the proofs of the result show that nothing was missed.

Release 1.3: functional ECO with spare cells
--------------------------------------------

Release 1.3 fixes the two response faults that 1.2 listed (a late response
taken by a next task without a region, and a duplicate response's
pending-invalidate entry) by a functional ECO on the signed-off 1.2 layout.
``rtl/`` and the scripts still rebuild the 1.2 database, which our rebuild
reproduced exactly (the same layout picture and the flow's +33.4 ps and
+8.8 ps). The RTL change stands in ``eco/rtl.patch``, and sign-off uses
``signoff/pheasant_iser_eco.toml``.

Tests first
~~~~~~~~~~~

The 1.3 testbench on the 1.2 RTL (run ``bench-1.2-cases``) fails nine of
twelve runs, most on the Send's ITT of tasks without a region, which now
carries the generation. The ``errors`` run stops early on that. In
``ordering`` both new cases fail::

    BENCH FAIL ...: the next task of tag 0, handle 1049249312, completed on a response that was not its own
    BENCH FAIL ...: after five responses ... RKEY_FAIL reads 8 ..., expected 5
    BENCH FAIL ...: after a copy of a response held in retirement RKEY_FAIL reads 8 ..., expected 0 and 0
    BENCH FAIL ...: 10 bursts never issued

On the 1.3 RTL all twelve runs pass (run ``bench-1.3``). The ``errors`` and
``ordering`` runs now take 109 and 50 us of simulated time (74 and 22 us
before), since each new case makes one pass over the 2,048 tags.

Gate-level patch
~~~~~~~~~~~~~~~~

``flow/eco_points.py`` simulates the 1.2 layout's netlist beside the 1.3
synthesized netlist and mends each point that differs at the cheapest net or
pin, as the plan describes. A net of the layout may stand for a net of the 1.3
netlist only where both carry the same values. These versions of the search
ran:

.. list-table::
   :header-rows: 1

   * - Run
     - Patterns
     - Result
   * - ``eco-13-a``
     - 1,024 uniform
     - 11 spare gates, 29 pins moved, repaired to +25.1 ps at SS in the flow; ``equiv-eco`` stayed inconclusive, with the RS banks' write enables and addresses differing
   * - ``eco-13-b``
     - 1,024, half with whole buses alike
     - the fault 2 term became visible to the search; ``equiv-eco`` stayed inconclusive as before, and fresh patterns showed 11 points differing (``out_stag``, ``rs_req``, ``state[1]``, ``elem_ready``, ``resp_accept_valid``)
   * - ``eco-13-c``
     - 4,096, half with whole buses alike
     - fresh patterns showed one point differing (``out_stag[3]``), and a mapping fault left the RS valid bit's inverter on an undriven net
   * - ``eco-13-d``
     - as ``eco-13-c``, both faults fixed
     - ``check-eco`` passed on three fresh sets of 4,096 patterns; this patch went into ``signoff-7``, where the command's equiv, rtl and gatesim checks found the RS valid bit wrong (section "Whole run signoff-7" of runs/signoff.rst)
   * - ``eco-13-h``
     - 4,096, half with each bus on its own all zeros, all ones or random
     - the search copies the 1.3 netlist's select term for the valid bit and ``state[1]``'s logic (24 gates); the ``state[1]`` group found no spare cluster in reach, and the mapping could not yet place new cells
   * - ``eco-13-i``
     - as ``eco-13-h``, with new cells
     - routed, but ``check-eco`` found the eight valid bits and ``state[1]`` differing: two select nets of the layout had matched nets of the 1.3 netlist by chance
   * - ``eco-13-j``
     - 8,192, and each matched net confirmed on a second, independent set
     - the second set rejected both select nets; ``state[1]`` still differed on one fresh set, since a four-input AND of the 1.3 netlist that random values never set had been tied to 0
   * - ``eco-13-k``
     - as ``eco-13-j``, and a net that patterns never set is copied with its gate, not tied
     - ``check-eco`` passes on three fresh sets of 8,192 patterns, and ``equiv-eco`` proves the layout EQUIVALENT to the 1.3 RTL

``make check-eco`` fails on the 1.2 netlist (``check-eco-negative``) and failed
on the layouts of ``eco-13-a`` to ``eco-13-c``, ``eco-13-i`` and ``eco-13-j``,
so it is seen to catch a patch that is wrong only in rare states. It passed on
``eco-13-d``, which was wrong: a screen on random patterns is not a proof, and
only the equivalence checks stand for the patch.

Spare cells, new cells and pin moves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch of the release build (run ``signoff-8``) mends 84 points at 26
sites and adds no register. Of the two fixes given by hand, the
``resp_accept_valid`` term is still needed, and the search now finds the
``out_stag[3]`` pin move itself. ``flow/eco_spares.py`` builds each group of
the patch from the nearest spare cluster within 80 um of the centroid of its
pins that holds the whole group. A group that no cluster in reach holds, and an
inverter whose loads lie farther than 40 um from their centroid, are built from
new cells of the library instead: a spare is an x1 cell that keeps its size
and site, and in trial ``eco-13-i`` the RS valid bit's inverter as a spare x1
driving 14 loads over 138 um left -47 ps that the repair could not make up.

.. list-table::
   :header-rows: 1

   * - Unit
     - Points
     - Pin moves
     - Spare gates (cluster, distance from the centroid of the pins)
     - New cells
   * - ``fast_reg``
     - 54 output registers, ``state[1:0]``, ``rs_req``, ``reg_valid``
     - 14, among them the load enable of 46 registers, the STag's low byte of 8 and ``reg_valid``
     - 5 in cluster 8 (27 to 29 um): ``rs_req`` (AND2, OR2), ``state[0]`` (AND3, two inverters)
     - 35 for ``state[1]``: the 1.3 netlist's logic of the bit, copied with its own masters (30 gates, among them a full adder's carry, 4 inverters of layout nets and a tie cell)
   * - ``rs_arb``
     - RS write data valid bit of the 8 banks
     - 16
     - 3 in cluster 2 (33 um): the 1.3 select term (AND2, two inverters)
     - 1 inverter for the valid term, at the centroid of its 14 loads
   * - ``hdr_build``
     - 16 Send and skid data bits (the read STag's low byte)
     - 8
     - 1 OA332 in cluster 8 (26 um)
     -
   * - ``place_addr``
     - ``c5_foreign``, ``c5_refused``, and ``resp_accept_valid`` by hand
     - 2 (one by hand)
     - 2 in cluster 13 (16 um): the hand-given NOR2 and AND2
     -

11 of the 320 spare gates are used, in clusters 2 (3), 8 (6) and 13 (2). 309
gates and all 32 spare flops remain, in all 16 clusters. The spare stage places
36 new cells at their groups' centroids, takes the fill out, legalizes only
the new cells with every other cell locked (the farthest 9.3 um from its
centroid), puts the fill back, connects 164 spare and new-cell pins, moves 40
load pins, creates 47 nets and routes 120 nets again, with no router marker.

Repair and split
~~~~~~~~~~~~~~~~

After the spare stage the flow read setup at SS of -266.2 ps (TNS -12,381 ps)
on the changed paths: the ``state[1]`` group sits at the centroid of pins
that lie up to 60 um apart, and its x1 cells drive long wires. The repair
stage (``flow/eco_repair.tcl``) then, with the fill out:

- repaired the design rules (5 buffers, 1 resize),
- repaired setup with a margin of 30 ps, under the 1.2 layout's worst slack,
  so that paths the ECO did not touch keep their cells. The resizer keeps a
  resized cell's centre; each 1.2 cell that it resized goes back to its 1.2
  origin, and one that grew keeps its new size only if it fits there beside
  the other 1.2 cells. Round 1 reached +30.8 ps in the repair's estimate, and
  6 grown cells that did not fit took back their 1.2 size and were barred
  (-18.1 ps after); round 2, with buffers and threshold swaps only (76
  swaps), reached +30.1 ps and took nothing back,
- found no hold miss,
- legalized only the new cells, put the fill back and routed the 427 nets
  that gained or lost a pin again, with no router marker.

In trial ``eco-13-k`` the check also took back threshold swaps beside grown
cells, which cannot clash; the repair left +11.9 ps. Trial ``eco-13-m`` and
the release build check grown cells only. The trials ran on the 1.2 database
of ``signoff-7`` and the release build on its own rebuild; the two DEFs are
identical and the patch and spare mapping were the same, yet the spare stage
read -260.6 ps in the trial against -266.2 ps in ``signoff-8``, and the
repair ended at +22.0 and +30.8 ps. We have not traced the difference. A trial that let later rounds size
freely again (``eco-13-l``) resized 562 cells and added 491 across the block,
and routed worse; it was dropped.

.. list-table::
   :header-rows: 1

   * - Change
     - Count
   * - spare gates connected (metal only)
     - 11
   * - load pins moved (metal only)
     - 40
   * - new cells of the patch, in filler space (base layers)
     - 36
   * - cells added by the repair, in filler space (base layers)
     - 5
   * - cells of 1.2 resized in place (base layers, most of them threshold swaps)
     - 106
   * - new cells of the patch resized or moved again by the repair
     - 9
   * - cells of 1.2 moved or removed
     - 0
   * - nets routed again
     - 120 in the spare stage, 427 in the repair
   * - fill
     - taken out and placed again in both stages, so it changes

The frozen check of sign-off keeps ports, pins, their order, the outline, the
placement of every 1.2 cell and the clock tree, and does not keep the base
layers. In ``signoff-8`` it passed 6 of 6 items with these figures::

  cells_added 41, cells_removed 0, cells_resized 106, cells_moved 0, nets_rerouted 1286

Its count of rerouted nets includes the nets of the cells around the refilled
gaps.

Routed timing of the changed points (``make eco-paths``, flow extraction,
worst over the corners, build of ``signoff-8``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Points
     - Worst setup
     - Worst hold
   * - ``fast_reg``
     - 58
     - +30.8 ps
     - +34.8 ps
   * - ``hdr_build``
     - 16
     - +36.7 ps
     - +22.9 ps
   * - ``place_addr``
     - 2
     - +135.8 ps
     - +55.1 ps
   * - ``rs_arb`` (``wd_in[63]`` of the 8 banks)
     - 8
     - +36.9 ps
     - +89.8 ps

The whole layout read setup +30.8 ps at SS and hold +8.8 ps at FF in the
flow, with 105,237 cells, and +30.9 and +8.8 ps in sign-off. Its worst path
runs from ``state[1]``, whose output the new ``state[1]`` group loads, through
the output registers' load enable to ``out_stag[6]``.

Pictures of each used cluster and of each window of cells that the ECO added
or resized, before and after, are in ``doc/eco`` (``spare_N`` and
``repair_N``). The marked cells are drawn in solid magenta.

Weaknesses
~~~~~~~~~~

- The ECO is not metal-only. The ``state[1]`` logic needs 30 gates, more
  than a cluster holds, and the valid bit's inverter drives 14 loads over
  138 um, which no x1 spare can. Spares were chosen by distance from the
  centroid of their pins, which ignores the drive of the nets they tap.
- The patch copies the 1.3 netlist's whole ``state[1]`` logic where the RTL
  change adds one next-state arc from IDLE and one from CLEANUP. A patch
  found by hand at the RTL's terms would be smaller.
- The patch rests on random patterns and one fix given by hand. Twice a patch
  that passed the search differed in rare states, and once a patch that passed
  the fresh-pattern screen was wrong (``eco-13-d``). Only the equivalence
  checks of the result stand for it.
- The repair bars a grown cell that has no room at its 1.2 origin, and makes
  up with buffers and threshold swaps. Six cells were barred, among them an
  inverter on ``scan_pos`` that the repair wanted five times wider.
- The same patch on identical 1.2 DEFs gave 8.9 ps more setup slack in the
  release build than in the trial, for a reason we have not traced, so a
  trial's timing predicts the release build's only roughly.
