Hand-off views and the locked outline
=====================================

The layout is the one of the second RTL freeze (commit 412cd6f): ``make all`` on this work rebuilt it from
the RTL and gave the same ECO figures as the recorded sign-off (272 moved of 45,301, extracted setup
+51.3 ps, hold +6.7 ps). Only the views, their checks and the documents changed.

Locked outline
--------------

The locked limits now hold the outline of the RTL freeze as goals: die area at most 20,951.2 um2 and an
aspect (height over width) between 1.19 and 1.21. The project's copy follows the lock, the configurations
drop their own aspect goal and keep the width and height, and revision B's limits take the same two goals.
Goals need the figures of the checks that measure them, so the lock and goals were run with bench and
placement, and revision B's with frozen as well::

   PASS  lock         2 of 2 items passed
   PASS  goals        6 of 6 items passed
   figures: bench_throughput_gbps=576 die_area_um2=20951 core_area_um2=19714 cell_area_um2=7702.4 outline_aspect=1.1989

   PASS  lock         1 of 1 items passed
   PASS  frozen       9 of 9 items passed
   PASS  goals        7 of 7 items passed
   figures: ... outline_aspect=1.1989 eco_changed_share=0.0060043

A run of ``--only lock,goals`` alone fails goals, because no figure is measured in it.

Hand-off constraints
--------------------

The views used to carry ``constraints/*.sdc`` as they are. Those source a script of the sign-off command by
its machine path and count the port budgets from a register clock pin that exists only with the routed
tree loaded, so a timer with only the block's model cannot read them. ``flow/handoff_sdc.py`` now writes,
for each revision, mode and corner, a file that counts each budget from the clock pin. The budgets come
from the revision's limits, the periods and the 50 ps between the clock pins from the signed-off SDC, and
the mean insertion delay of each clock from the views step, which measures it on the routed database in
the session that writes the model.

The first reading showed two faults of the first draft. With ideal clocks the timer subtracts the model's
own clock tree path from every arc, so inputs were timed 285 ps early at SS and failed by 201 ps. The files
now propagate the clocks, and the same ``egr_ready[12]`` path then shows the slack that the sign-off
definition gives, +83.9 ps. The views step had also dropped the read-back of the extracted parasitics,
which took the insertion delay at SS from 320.0 to 225.1 ps. It reads them back again.

The functional model has no arcs to ``scan_out``, which is held at 0 in ``func``, so a model of ``shift`` is
now written at each corner as well. Each hand-off file is read on the model of its own mode and corner with
nothing else loaded, and any warning while it is read stops ``make views``:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - rev A setup, hold
     - rev B setup, hold
   * - ``func`` SS
     - +83.9, +43.6 ps
     - +83.9, +44.8 ps
   * - ``func`` TT
     - +196.9, +24.8 ps
     - +196.9, +25.8 ps
   * - ``func`` FF
     - +261.0, +15.6 ps
     - +260.9, +16.3 ps
   * - ``shift`` SS
     - +1138.2, +43.6 ps
     - +1141.3, +44.8 ps

A copy of the revision A file at SS with ``pt_in[*]`` renamed fails the step with
``[WARNING STA-0366] port 'pt_inn[*]' not found.``. These slacks are the model's and not sign-off's. The
model takes sharp input edges and no derate on top of its own arcs.

Pin orders and abstracts
------------------------

``make compare-views`` reads both pin order files and both LEF abstracts::

   pin order: 1799 pins; 1527 identical; 272 pt_out moved 45.024 um east on M5, on the same track parity (938 tracks)
   abstract: size 132.192 BY 158.49 in both; 1801 pins; 1529 identical (2 supply); 272 pt_out shapes moved 45.024 um east; obstructions identical
   compare: PASS (0 faults)

A copy of revision B's pin order with ``ing_data[0]`` moved fails it.

SRAM power
----------

The power report of sign-off gives 113.12 mW with ``macro_power_mw`` 82.03. ``power/instances.tsv`` gives each
SRAM 6.25 mW from its Liberty view at the workload activity (internal 6.06, leakage 0.13, output nets 0.06),
50.03 mW for the eight, while internal, switching and leakage of all instances add up to 81.12 mW. The
32.0 mW between the two totals are the 4 mW that the limits add to each SRAM. The drop was computed at the
total (1.29%, 9.1 mV), so only the documents changed. They had said that each SRAM is taken at 4 mW.

Not run here
------------

The whole sign-off of both revisions ran in the release 1.0 run, not in this one. The models' arcs were
not compared with flat timing of the block beyond the ``egr_ready[12]`` path above.
