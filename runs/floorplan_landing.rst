Landing zone under the transport pins
=====================================

Sign-off run ``signoff-3`` failed the clock checks on the ``rx_parse`` port
registers, which were placed in the 7 um of rows between the STG tops and the
notch, under the ``rx_`` pins::

  fail port_skew/func/SS/clk: 48.4 ps (limit 41.65 ps), 29 of 1833 port registers
  fail slew/func/TT: 89.7 ps (limit 60 ps) at u_rx_parse.beat_data[228]/CLK

We laid out an arrangement that keeps the rows under the ``rx_`` pins free of
macros, judged it at placement, after the clock tree and at global route, and
dropped it. All runs used the frozen netlist (81,380 cells) at 8 threads.
Timing is at SS with 5% derates. The drop figures are our own estimate after
the clock tree with a flat activity of 0.1, so they compare grids only.

South-row arrangement
---------------------

STG became one row of two facing pairs along the south edge (x 132.9 to 294.0,
14.04 um channels), and PL two facing pairs of two-high columns standing on it.
The rows between them and the notch formed a landing zone under the ``rx_``
pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``fp-south-1``
     - east PL pair beside the west STG channel, sensor against its back
     - placed setup +13.6 ps; sensor 29.9 um from the datapath centroid; start utilization 67.0%, over the 63% rule's band
   * - ``fp-south-2``
     - a 14.04 um channel with rows between RS and the STG row (RS gap 4.876 um)
     - start 64.3%; placed setup -15.2 ps; centroid moved 20 um west, sensor 36.6 um away
   * - ``fp-south-3``
     - east PL pair against the east edge, sensor on the landing zone's west side
     - sensor 20.9 um; after the clock tree -57.4 ps on the W skid buffer's clock-gate enable, fed from ``pld_wready`` through pins spread over 94 um
   * - ``fp-south-4``
     - AW and B pins at the west STG channel, W pins at the east one; M8 edge straps
     - placed +19.0 ps; after the clock tree +7.1 ps, port registers within 16.6 ps of their mean; drop estimate 3.06% VDD and 2.70% VSS; global route -649.3 ps and 131 cells over capacity

The global-route miss was the staging buffer's output select::

  u_stage_buf.rd_data[155]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1160.00 1809.30 -649.30 (VIOLATED)
    rebuffer13433/Y (BUFx6f_ASAP7_75t_SL)   fanout 49   41.84 fF
    _124266_/Y (OA22x2_ASAP7_75t_R)           88.04 fF  725 ps slew

``rd_data`` takes each beat from one of four capture registers, one per STG
bank. With the two halves in channels 80 um apart, the select and its 512
inputs had to cross two STG macros, where no buffer can stand. The two-high
pair of the first layout puts all four banks on one channel, and the select
stays inside it. A review of the south-row plan also showed that its landing
zone (5,910 um2 of rows) could not hold ``rx_parse``, ``msg_tracker`` and
``realign`` at the block's density. We stopped the routing of ``fp-south-4``
and kept the first macro arrangement.

What carried over
-----------------

- The ``rx_`` pins stand only over the two mouths that reach free rows: the
  strip west of the STG pair and the STG channel.
- The clock tree starts from a root buffer at the centroid of the ``clk``
  sinks. In ``fp-south-4`` the port registers came within 16.6 ps of their
  mean after the tree, against 49.0 ps in the routed first layout.
- The M8 and M9 straps are bundles of three 2 um straps, and VDD and VSS M8
  bundles run along the notch and the south edge. The drop estimate fell from
  3.94% to 3.06% on VDD and from 4.68% to 2.70% on VSS between ``fp-south-3``
  and ``fp-south-4``, which added the edge straps. The same estimate gave
  4.16% and 5.48% on the routed first layout, whose sign-off figures were
  3.58% and 3.41%.

Result on the first arrangement
-------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``route-rx-split``
     - ``rx_`` pins over the strip from 10 um and 111 of them over the STG channel
     - 850 router markers: 784 duplicate M8 to M9 vias of the VDD straps drawn again around the VDDA site, and 13 among the channel's STG pins
   * - ``eco-owner-qp``
     - 215 ``rx_`` pins over the strip from 4 um and 50 over the channel; the owner-check RTL
     - no marker; setup +18.7 ps, hold +9.8 ps; port registers within 35.8 ps of their mean, the late ones 44 ``tx_`` registers on one leaf
   * - ``eco-clusters``
     - leaf clusters bounded to 24 sinks and 40 um
     - global route -503 ps through chains of hold buffers into the STG write pins; bounds dropped
   * - ``eco-root``
     - hold correlated with sign-off; SLVT drivers for leaves late at port registers
     - no marker; setup +1.2 ps, hold +5.5 ps; port registers within 16.4 ps of their mean

Sign-off run ``signoff-4`` on the layout of ``eco-root`` read the port skew at
16.1 ps (SS), 18.3 ps (TT) and 19.6 ps (FF) against 41.65 ps, and the worst
clock-pin slew at TT at 49.5 ps against 60 ps. The finish stage of
``eco-root`` had found one marker, a redrawn VDD strap touching the notch
edge. Those straps stop 1 um short of it since ``4248ddd``, and the layout of
``signoff-4`` has no marker.
