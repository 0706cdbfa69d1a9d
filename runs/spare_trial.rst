Trial metal-only change on the spare cells
==========================================

The spares are only of use if a change can be wired into them without touching the base layers. This
trial made one such change on a scratch copy of the routed revision A database of commit 3571ad2 (the
first layout with spares) and held it to sign-off's frozen check. It is not part of any release, and
``make`` does not run it. ``make spare-trial`` runs the same stage again (``eco/spare_trial.tcl``, then
``signoff run signoff/xbs_slice_spare_trial.toml --only frozen``).

The change
----------

The script takes the cluster nearest the middle of the crossbar (``spare40``, at 92.178 um, 93.960 um)
and builds a toggle bit from it: the next state of ``spare40_dff_0`` is its own state exclusive-or an
enable, with the state taken through ``spare40_inv_0`` from the flip-flop's inverted output and the
exclusive-or in ``spare40_xor2``. The enable is the output of the nearest crossbar register
(``u_crossbar.out_data[32]``, net ``_0987_``). The three cells give up their ``dont_touch``, their inputs
leave the tie nets, three new nets are made, and the wires of the six nets whose pins changed (the three
new ones, the enable and both tie nets of the cluster) are removed. Incremental global routing and the
detailed router then complete them, with the fill left in place.

The first attempt stopped when the script disconnected a pin of a spare that was still ``dont_touch``
(the database refuses it), so the cells put to use now release it before any pin is moved. The spare
check would flag the trial database, as it should, since three spares are no longer on their ties.

Result
------

::

   trial: spare40 at 92.178 93.960, enable _0987_
   trial: 0 violations left by the router
   trial: 6 nets rerouted, 0 cells changed of 109457
   trial: setup 57.5 ps, hold 5.9 ps

   PASS  frozen       1 of 1 items passed, 175 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

.. list-table::
   :header-rows: 1

   * - figure
     - routed revision A
     - trial
   * - cells (fill, taps and decap included)
     - 109,457
     - 109,457, none added, removed, resized or moved
   * - router violations
     - 0
     - 0
   * - worst setup at SS, flow extraction
     - +57.5 ps
     - +57.5 ps
   * - worst hold at FF, flow extraction
     - +5.9 ps
     - +5.9 ps
   * - toggle bit, setup at SS and hold at FF
     - not present
     - +672.2 ps, +37.6 ps

Sign-off's frozen check with ``keep = ["base_layers"]`` passed: the same cells stand in the same places,
fill included. Only the frozen check was run on the trial. Its timing was read with the flow's own
extraction, not sign-off's, and no other sign-off check, no equivalence and no simulation ran on it,
since the change is not meant to be kept.
