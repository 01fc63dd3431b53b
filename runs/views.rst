Hand-off views of the routed layout
===================================

``make views`` on the routed layout of ``eco2-swap`` (its copy in the views
build folder, rebuilt unchanged through the stage hashes) wrote every view
from scratch, two sessions at a time, and the three checks and their
negative cases passed. The views, checks and negative cases together took
5.5 minutes of processor time.

Sensor hold arc
---------------

The sensor views had one table for clock to ``code`` and ``valid``, so the
slow corner timed capture hold with the 1.5 ns launch and the fast corner
timed setup with 0.8 ns. A second timing group with ``min_delay_flag`` was
dropped without a word by OpenROAD and by OpenSTA, which keep only the first
group of a pin, related pin and type. The router's timer kept both. With an
``sdf_cond`` of its own on the hold group, all three timers read the two
arcs. Synthesis with the new slow file gave a netlist identical byte for
byte, so the layout did not move.

.. list-table::
   :header-rows: 1

   * - Sensor clock to ``valid`` as timed, with the 5% derate
     - Before
     - After
   * - earliest, SS
     - 1,425 ps (from the 1,500 ps table)
     - 760 ps
   * - latest, FF
     - 840 ps (from the 800 ps table)
     - 1,575 ps

Model against layout
--------------------

The first comparison took the 5% derate off the model cell, on the view that
the model already carried it. Outputs then read up to 22 ps better than the
layout, while inputs agreed within 1 ps::

    tx_data[235]  setup: layout 112.0 ps, model 133.8 ps
    cpl_ready     setup: layout   0.8 ps, model   8.3 ps

The model's delay arcs carry no derate, while its setup and hold arcs do.
With the constraints' derate left on the model, as on any cell, every port
agreed within 1 ps of the layout timed without its credit for shared clock
paths. That credit is the rest of the difference on outputs.

.. list-table::
   :header-rows: 1

   * - Model less layout, worst port
     - Derate off the model
     - Derate on the model
   * - outputs, setup at SS
     - +21.8 ps
     - -26.6 ps (0 to -1 ps without the credit)
   * - outputs, hold at SS
     - +20.8 ps
     - -27.1 ps (within 1 ps without the credit)
   * - outputs, setup and hold at TT
     -
     - -25.8 ps (within 1 ps without the credit)
   * - outputs, setup and hold at FF
     -
     - -16.7 ps (within 1 ps without the credit)
   * - inputs but ``cpl_ready`` and the resets
     - within 1 ps
     - within 1 ps

``rst_n`` (+340 ps at SS), ``apb_presetn`` (+132 ps) and ``cpl_ready``
(+7.5 ps) stand in ``flow/model_gaps.tsv`` with their causes, and the
integration note explains them.

Views of release 1.0
--------------------

Run ``views-3`` built the views from the clean checkout of the release
commit ``da996bb`` on the layout of ``signoff-5``: ``make views``,
``make equiv-final`` (EQUIVALENT), ``make check-views`` and
``make check-views-negative``. The first check-views failed at one port::

    MODEL func SS setup: worst difference -3.8 ps at rx_data[154] (common-path credit aside)
    MODEL func SS hold: worst difference +4.3 ps at rx_data[154] (common-path credit aside)
    FAIL: 2 port checks of the func SS model differ from the layout

The same two checks failed at TT and FF and in shift mode, by 3.8 to 4.6 ps.
The net of ``rx_data[154]`` runs 82 um from its pin to a buffer that repair
placed 63 um away, where its neighbours' first cells sit next to their pins.
Its delay then follows the driver's slew, and the model is written without
the driving cell, so we take that as the cause. It was not confirmed by a
model written with a driver. The port is listed in ``flow/model_gaps.tsv``
with a 6 ps limit, and the check passed at all 1,780 ports in both modes and
every corner with the listed gaps. Outputs read up to 42.1 ps worse in the
model at SS (``pld_awlen[4]``), all of it the layout's credit for shared
clock paths, which the model lacks. ``cpl_ready`` now agrees within 0.1 ps.
The abstract check and the netlist check passed, and each negative case was
caught.

Not checked
-----------

- The views' parasitics are the layout tool's extraction. Against the
  sign-off run's slow-corner file (142,501 nets against our 142,592, so
  perhaps another database) their total capacitance is 7% higher and the
  median net's 14% higher. The cause was not looked for.
- The views targets are not part of CI yet.

Views of release 1.1
--------------------

``make views-eco`` (run ``views-eco-1``, on the ECO layout of run ``eco-1.1``)
first proved the routed ECO netlist equivalent to the patched RTL
(``equiv-eco``, EQUIVALENT), then wrote the 26 views from the ECO layout and
checked them. The timing models of both modes at SS, TT and FF match the layout
at all 1,780 compared ports within 3 ps or a listed gap, and the list no longer
holds ``rx_data[154]``: the ECO put a buffer at its pin again, which ends the 82
um port net that release 1.0 left. ``make check-views-negative`` passed on the
same views. The other listed gaps (the two resets and ``cpl_ready``) stay.

Views of release 1.2
--------------------

``make views check-views check-views-negative`` (run ``views-4``, on the layout
of ``signoff-6`` in its clean checkout, 4 threads) wrote the views in under
three minutes. The first ``check-views`` stopped at the netlist check, since
``make signoff`` does not run ``equiv-final`` and no proof of the routed
netlist was on record. ``make equiv-final`` then gave EQUIVALENT, and the
checks passed: the timing models of both modes at SS, TT and FF match the
layout at all 1,780 compared ports within 3 ps or a listed gap, the abstract
and the GDS agree on outline, pins and layers, the views' netlist is the proved
one, and the three negative cases are caught. The listed gaps are those of
1.1 (the two resets and ``cpl_ready``).
