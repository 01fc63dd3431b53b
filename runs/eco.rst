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
