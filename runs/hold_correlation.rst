Hold correlation between the flow and sign-off
==============================================

Round 1 of the ECO stage repaired hold with 15 ps of margin, because the flow's timer read up to
12 ps less hold than the sign-off command on SRAM and port paths. In the ECO run that made the
layout of ``signoff-3``, that margin cost 4,967 hold buffers and 1,065 resized cells. We compared
the two timers path by path on the layout that the whole run ``signoff-3`` judged (the finish
stage's database and its SPEF against ``build/signoff-3/timing``), found three causes, and
removed all three.

Method
------

The flow's timer was set up as the ECO stage sets it up, and gave the hold slack of every
endpoint at FF and SS. Sign-off's ``sta.tsv`` gives the slack of every endpoint, the mid clock
arrival at every register and the reference register of the port delays, and ``hold.rpt`` the
five worst paths of each clock group. We then swapped one term at a time in the flow's session
(SPEF, order of constraints and parasitics, timer setting) until the slacks agreed. Endpoints
fed through logic (``/D``) and those fed straight from a register (``/SI``) split the terms
cleanly.

Causes
------

**Extraction.** With its own SPEF the flow put the clock 4.0 ps earlier than sign-off at the
average register at FF, and up to 13.1 ps earlier on some gated branches
(``u_place_addr.c4_key[3]``, ``u_msg_tracker.g_entry[17]``). With sign-off's SPEF loaded instead,
the mid clock arrival of all 29,402 registers agreed within 0.1 ps. Sign-off extracts with
OpenROAD and sets the cut layers' resistance before it (17.2 ohm on V1 to V3). The layout tool's
extractor leaves that resistance out even when the database carries it, and its older engine
versions differ as much, so no option of it closes the gap::

    sign-off   sink  clk  u_place_addr.c4_key[3]$_DFF_P_/CLK  0.2582 ns (mid of early and late)
    flow       same pin, own SPEF: 13.1 ps earlier; sign-off's SPEF: within 0.1 ps

**Gates with tied inputs.** Synthesis ties spare inputs together (``AO32x1 _116081_`` has A2 and
A3 on ``_057946_``). The flow's timer times such inputs as switching together, which is faster
than the Liberty arc of one input, so paths through AO32, OA331, AO33 and AND3 cells read up to
16.3 ps less hold than in sign-off, which reads each arc on its own. This is most of the gap on
``/D`` and SRAM data pins. With sign-off's SPEF loaded in the flow at FF::

    flow, tied inputs together   u_realign.prev_rotated[104]/D   45.8 ps   (sign-off 58.4 ps)
    flow, input by input         same endpoint                   58.4 ps

**Port reference register.** The constraints take the register nearest the mean clock arrival
as the port delays' reference pin when they are read. The ECO stage read them before the SPEF,
so the pick was made without wires and the reference clock sat several ps off the mean once the
extraction was in. Input-port paths read 8.0 ps low on average, 22.6 ps at worst
(``cmd_valid`` to ``u_cmd_intake.port_valid``). The constraints are now read again after the
SPEF, and the SPEF once more after them, as sign-off does.

Change
------

- ``flow/extract.tcl`` extracts with OpenROAD and the platform's via resistance, and
  ``load_extracted_parasitics`` times on its SPEF. The layout tool's extraction still runs first
  and still stops a layout with a short. The SPEF of the final layout is byte for byte sign-off's
  ``FF.spef`` (the date aside). It adds about 75 s to each routed stage.
- ``read_parasitics`` reads the SPEF, the constraints and the SPEF again. The ECO stage and every
  extraction use it.
- The layout tool's timer reads each gate input on its own (setting under ``tools/``).
- The ECO's first round repairs hold with 1 ps of margin instead of 15.

Result
------

Flow minus sign-off hold slack, in ps, on the flow's 100 worst hold endpoints of the
``signoff-3`` layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - Flow
     - Mean
     - Range
     - Within 1 ps
     - Within 3 ps
   * - FF
     - before
     - -1.03
     - -12.05 to +4.97
     - 56
     - 78
   * - FF
     - after, register endpoints
     - +0.01
     - -0.06 to +0.10
     - 100
     - 100
   * - FF
     - after, with output ports
     - -5.32
     - -24.25 to +0.07
     - 78
     - 78
   * - SS
     - before
     - -4.13
     - -8.72 to +2.26
     - 13
     - 31
   * - SS
     - after
     - -0.01
     - -0.15 to +0.24
     - 100
     - 100

Over all endpoints under 60 ps at FF:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Before, mean and range
     - After, mean and range
   * - register data pins (``/D``)
     - 20,622
     - -0.34, -15.3 to +15.1
     - +0.01, -0.13 to +5.85
   * - scan inputs (``/SI``)
     - 29,352
     - +0.83, -11.0 to +13.5
     - 0.00, -0.19 to +0.21
   * - SRAM data pins (``wd_in``)
     - 2,316
     - +0.84, -8.6 to +10.3
     - 0.00, -0.46 to +0.74
   * - from input ports
     - 628
     - -6.24, -22.6 to +5.5
     - -0.42, -0.59 to +0.06
   * - output ports
     - 405
     - -10.1, -12.3 to -7.7
     - -23.8, -28.5 to -8.4

ECO rerun
---------

We ran round 1 of the ECO again on a copy of the recorded route (``6_route.odb``), with the
route's SPEF extracted anew by ``flow/extract.tcl``, and compared it with the recorded round 1
on the same route. Both used 2 threads for the figures below; the power is the flow's own
reading with default activity.

.. list-table::
   :header-rows: 1

   * - Round 1
     - Recorded (15 ps margin)
     - Rerun (1 ps margin)
   * - Hold WNS at FF before the round
     - -7.3 ps
     - -8.2 ps
   * - Hold buffers added
     - 4,967
     - 1,124
   * - Cells added, and resized or moved
     - 5,052 and 1,360
     - 1,185 and 226
   * - Cells after the round
     - 137,544
     - 133,677
   * - Design area
     - 61,470 um2
     - 61,161 um2
   * - Total power at FF and SS
     - 288 and 222 mW
     - 283 and 219 mW
   * - Router calls, markers left
     - 1, 0
     - 3, 0 (12 and 47 after the first two)
   * - Setup WNS at SS after the round
     - +4.2 ps
     - -14.3 ps (output port ``pld_wdata[34]``)
   * - Hold WNS at FF after the round
     - -3.7 ps
     - -4.7 ps

We then ran round 2 and the finish stage on the rerun's layout and the sign-off command's slack
check on it (``so-slack-1``). Round 2 put one delay cell in front of one scan input and swapped
thresholds, and the finish stage left no router marker. The flow and sign-off then read the same
hold at every corner, and sign-off passed slack in both modes::

    PASS  slack        36 of 36 items passed, 1066 s
    figures: period_ns=0.833 setup_slack_ns=0.00167 hold_slack_ns=0.003611

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (recorded layout)
     - so-slack-1 (rerun)
   * - Cells
     - 137,552
     - 133,689
   * - Sign-off hold WNS at FF, TT and SS
     - +2.9 ps at FF
     - +3.6, +9.7 and +12.8 ps
   * - Flow hold WNS at FF, TT and SS
     - +3.6 ps at FF
     - +3.6, +9.6 and +12.8 ps
   * - Sign-off setup WNS
     - +2.6 ps
     - +1.7 ps
   * - Flow setup WNS at SS
     - +4.2 ps
     - -14.3 ps (output port)

The recorded figures after the round are the old extraction's and the rerun's are sign-off's,
so they differ in kind. Hold repair ended at +8.1 ps although the margin was 1 ps. The setup
miss is on an output port, which the flow reads 32 to 45 ps lower than sign-off at SS for the
same reason as output hold below. The first rerun of the round was stopped from outside during
detailed routing and was started again.

Output ports
------------

The flow still reads output-port hold up to 28 ps lower than sign-off, and we kept its reading.
For ``sgl_arlen[7]`` at FF, against the same reference register ``u_axi_wr.w_burst[10]``, whose
clock arrives at 220.10 ps early and 256.43 ps late::

    flow       256.43   u_axi_wr.w_burst[10]$_DFF_P_/CLK
                 8.00   clock uncertainty
               -12.20   clock reconvergence pessimism
               252.23   data required time        slack 11.28 ps
    sign-off   slack min output hold 1 0.035361 sgl_arlen[7]   (required 228.15 ps)

Sign-off's required time is the reference clock's early arrival plus the uncertainty, with no
pessimism removed. It thus takes the capture clock of an output hold check on the early side,
which is the optimistic side for that check. For output setup it takes the late side, again the
optimistic one, and the flow reads output setup at SS 32 to 45 ps lower. Input ports are timed
alike by both. Sign-off's output hold reading is about 24 ps optimistic at FF on these ports.
Its worst output hold is +35.4 ps at FF and its worst output setup +56.3 ps at SS, so no port
fails, but on a port with less room the check should not be taken as it stands.

Unchecked
---------

- The route and clock tree stages were not run again. Both now read the joint-input setting,
  and the route stage still pads hold by 16 ps for the old gap, so their results will move when
  they run.
- The clock tree stage still reads the constraints before any wire estimate, so its port
  reference register is picked without wires.
- One endpoint (``u_fast_reg.need_pages[3]/D``, +52.3 ps in sign-off) reads 5.9 ps higher in
  the flow. Its path was not traced.
- The typical corner was not compared.
- Only the slack check of sign-off ran on the rerun's layout. Its slew, clocks and the other
  layout checks were not run, and its GDS was not written.
- Setup on register paths at SS reads 2.1 ps lower on average in the flow than in sign-off (up
  to 3.5 ps) with the same SPEF. We did not trace it.

Release 1.2
-----------

``make hold-compare`` (run ``hold-compare-1.2``, on the layout and sign-off
output of ``signoff-6``) reads the worst hold endpoints of the sign-off run at
FF in the functional mode again with the flow's timer, set up as in the ECO
stage, on the finish stage's extraction:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Sign-off worst
     - Flow worst
     - Flow less sign-off, mean (min, max)
   * - worst 200, any class (mostly scan inputs)
     - +8.8 ps
     - +8.8 ps
     - 0.00 ps (-0.07, +0.06)
   * - worst 100 on SRAM inputs
     - +15.1 ps
     - +15.2 ps
     - -0.03 ps (-0.20, +0.17)
   * - worst 100 on register D pins
     - +13.6 ps
     - +13.6 ps
     - +0.86 ps (-0.06, +12.06)

The margins of 1.1 (2 ps at the tree, 5 ps at global route, 1 ps in the ECO)
still hold: the flow reads the same slack as sign-off within 0.2 ps on scan
and SRAM endpoints. The one gap is on input-port registers
(``u_rx_parse.port_data[241]`` reads 12.1 ps more hold in the flow), which
matches the port reference that the two timers take differently (README,
weaknesses). No port register is near the limit at sign-off.
