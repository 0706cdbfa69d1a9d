Integration of xbs_slice
========================

The crossbar slice core ``xbs_slice`` is delivered to the chip as a hard block in two revisions. They
share the outline, the macros, the power grid and the clock tree. Revision B differs from revision A in
the position of the pass-through exit on the south edge and in tighter schedule and egress budgets, and it
is derived from the routed revision A by an ECO. The design is described in Specification of xbs_slice,
and the behaviour at the ports and the registers in Interface of xbs_slice.

Release 1.3 builds both revisions again from the RTL, which now carries the ``SCH_STATUS`` flags and the
``ID`` of change 1 (Schedule error flags). Release 1.2 had delivered that change in metal on the spare
cells of the release 1.1 layouts, as the levels ``xbs_slice_eco1`` and ``xbs_slice_revb_eco1``. The
level names of release 1.3 are again ``xbs_slice`` and ``xbs_slice_revb``. Their pins, pin order,
abstract and port budgets are those of release 1.2, and the mean insertion delays of both clocks lie
within 10 ps of release 1.2's at every corner (Hand-off constraints), so a chip built around release 1.2
takes release 1.3 without a change to its floorplan, its clock tree or its budgets. The layout inside is
new: the clock tree, the scan chain order, the hold delay cells and the placement differ.

Release 1.4 builds one layout of each revision that closes at 1.25 GHz, signed off at both speed grades
as ``xbs_slice`` and ``xbs_slice_g125`` (revision A) and ``xbs_slice_revb`` and ``xbs_slice_revb_g125``
(revision B). The chip sorts its parts into the two grades at test, so the same views serve both, with a
hand-off constraint file for each grade (Hand-off constraints). Pins, pin order, abstract and port budgets
in ps are those of release 1.3, and the mean insertion delays stay within 10 ps of release 1.2's, so a
chip built around release 1.3 takes release 1.4 without a change to its floorplan, its clock tree or its
budgets.

Release 1.5 delivers release 1.4's base block unchanged, its routed databases byte for byte, and adds the
compact derivative ``xbs_slice_c`` for a chip with a square slot of 133.5 um (Compact derivative
xbs_slice_c).

Release 1.6 lays out both revisions and the derivative again from RTL that repairs four defects at the
ports: the slave's ready after a short core reset, the AXI handshake around an AXI reset, a scheduler
restart with other stamps, and four-word schedule entries (Interface of xbs_slice). The floorplan, pin and
budget scripts are those of release 1.5, and the mean insertion delays stay within 10 ps of release 1.2's,
but the layout inside is new, so the chip takes the views and timing models of release 1.6 whole.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 30 8 10 32

   * - interface
     - ports
     - edge
     - layer
     - order
   * - ingress
     - ``ing_data[511:0]``, ``ing_valid[15:0]``
     - west
     - M4, M6
     - one band per port, port 0 at the north
   * - egress
     - ``egr_data[511:0]``, ``egr_valid[15:0]``, ``egr_ready[15:0]``
     - east
     - M4, M6
     - one band per port, port 0 at the north
   * - pass-through in
     - ``pt_in[271:0]``
     - north
     - M5
     - straight above the revision A band of ``pt_out``
   * - pass-through out
     - ``pt_out[271:0]``
     - south
     - M5
     - revision A band, or revision B band
   * - schedule, AXI4-Lite, clocks, resets, scan
     - ``sch_*``, ``s_axi_*``, ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_*``
     - south
     - M5
     - between the two bands
   * - supplies
     - ``VDD``, ``VSS``
     - top
     - M7
     - straps across the block

The south edge holds, from west to east, the revision A band of ``pt_out``, the 183 other south pins and
the revision B band. Pins on the north and south edges lie on every second M5 track, 0.096 um apart, and a
band of 272 pins is 26.1 um wide. In revision A the revision B band holds no pin. The widths and the
placement rule of the bands are derived in Specification of xbs_slice, Floorplan.

Pin order
~~~~~~~~~

The flow writes a pin order file for each revision together with the other hand-off views. It gives every
pin with its edge, its layer and the coordinates of its center, which lie on a routing track of that
layer. The two files differ only in the 272 ``pt_out`` pins. In revision B each of them lies 45.024 um
east of its position in revision A, on the same M5 track parity.

``make compare-views`` reads both pin order files and both LEF abstracts against each other and against
that request, and stops the build on any other difference. In the release 1.1 run it found:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - result
   * - pin order
     - 1,799 pins in both. 1,527 are identical in name, layer, coordinates and edge, and the 272
       ``pt_out`` pins lie 45.024 um (938 M5 tracks) east on M5 with the same y, edge and track parity.
       The unmoved pins keep their order.
   * - LEF abstract
     - the same macro header and size (132.192 x 158.490 um) and 1,801 pins. 1,529 pins are identical in
       direction, use and shapes, the ``VDD`` and ``VSS`` straps among them, and the shapes of the 272
       ``pt_out`` pins are those of revision A moved 45.024 um east. The obstructions are identical.

A copy of revision B's pin order with one ingress pin moved fails the same comparison, so the comparison
is seen to catch a stray pin.

Pass-through exit
~~~~~~~~~~~~~~~~~

``pt_out`` repeats ``pt_in`` two ``clk`` cycles later. The two register stages are placed and scanned in
the block, and they carry the bus through either reset. The chip floorplan of revision B moves the exit
east by 45.024 um, which is 938 M5 tracks. A shift of exactly 45 um would be 937.5 tracks and would put
the pins between tracks. ``pt_in`` keeps its position in both revisions, and the pass-through budgets do
not change.

Timing at the ports
-------------------

Budgets are the external delays that the chip may use. Each is counted from the mean clock arrival at the
block's registers and is given with a minimum external delay of 0. The inputs were driven by
``BUFx2_ASAP7_75t_R``, the clock pins included, and the outputs loaded with 10 fF. Sign-off counts a budget
from the register whose clock arrival lies nearest that mean, at its late arrival for a maximum delay and
at its early arrival for a minimum delay. In the release 1.1 layout (commit 3571ad2) the two lie 25.6 ps
either side of the mean of ``clk`` at SS.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 14 14 16

   * - ports
     - dir
     - clock
     - rev A
     - rev B
     - minimum
   * - ``ing_data``, ``ing_valid``
     - in
     - ``clk``
     - 400 ps
     - 400 ps
     - 0
   * - ``sch_data``, ``sch_valid``
     - in
     - ``clk``
     - 355 ps
     - 445 ps
     - 0
   * - ``egr_data``, ``egr_valid``
     - out
     - ``clk``
     - 400 ps
     - 485 ps
     - 0
   * - ``egr_ready``
     - in
     - ``clk``
     - 400 ps
     - 400 ps
     - 0
   * - ``pt_in``, ``pt_out``
     - in, out
     - ``clk``
     - 400 ps
     - 400 ps
     - 0
   * - ``s_axi_*``
     - in, out
     - ``axi_clk``
     - 890 ps
     - 890 ps
     - 0
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - in, out
     - chain clock
     - 40% of the period
     - 40% of the period
     - 0

In ``shift`` every port has 40% of the 5,000 ps period. Both revisions were signed off with the
constraints of revision B on the schedule and egress ports, which leave the block 90 ps less on
``sch_*`` and 85 ps less on ``egr_data`` and ``egr_valid`` than revision A's budgets. Revision A
therefore meets its own budgets with that margin to spare.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The signed-off constraints find the mean clock arrival from the routed clock tree, which a timer that holds
only the block's timing model cannot see. The hand-off constraints therefore count every budget from the clock
pins. For each speed grade, mode, corner and revision one file gives the clocks, their uncertainties, the 50
ps between the clock pins, the case analysis of the mode, the load, the reset bound and the port delays. Each
input delay is the budget plus the mean insertion delay of its clock at that corner, and each output delay is
the budget less it. Minimum delays move in the same way. Where the model was found optimistic against the
signed-off timing, the delays of the port group are tightened further by the margin given in Timing models
against sign-off. The files propagate the clocks, because the timing models carry the block's clock tree and
their arcs count from the clock pins only then. They leave out the driving cell, which names a library that
the chip need not load, and the on-chip variation, which the models already hold.

Each grade's files are written with the limits of that grade's sign-off level and sit beside each other
in the ``handoff`` folder of each revision's views. The 1.125 GHz files keep the names that earlier
releases used, and the 1.25 GHz files carry ``_g125`` like the grade's sign-off levels:

.. list-table::
   :header-rows: 1
   :widths: 16 26 28 30

   * - grade
     - ``clk``, ``axi_clk``
     - sign-off levels
     - hand-off files
   * - 1.125 GHz
     - 888.889 ps, 1,777.778 ps
     - ``xbs_slice``, ``xbs_slice_revb``
     - ``xbs_slice_MODE_CORNER.sdc``
   * - 1.25 GHz
     - 800.0 ps, 1,600.0 ps
     - ``xbs_slice_g125``, ``xbs_slice_revb_g125``
     - ``xbs_slice_g125_MODE_CORNER.sdc``

The port budgets are the same number of ps at both grades, except the scan ports of ``func``, whose 40%
follows the period. The two grades' files therefore differ in the clocks and their setup uncertainties,
the reset bound and the scan port delays of ``func``. The ``shift`` files differ in the reset bound alone.

One set of timing models serves both grades, because the models do not depend on the clock period. Only
their minimum period arcs include the setup uncertainty of the constraints that the views step reads,
which are those of the 1.25 GHz grade. On revision A of the release 1.3 layout at SS they gave 829.7 ps for
``clk`` and 753.0 ps for ``axi_clk``, 2.7 ps and 5.4 ps less than the same models written at 1.125 GHz.
Every other arc is identical.

The insertion delays below were measured by the views step on each revision of the release 1.4 layout,
in the session that writes the model. The chip balances its tree to these figures, so the views step
also holds each of them within 10 ps of release 1.2's (``insertion.txt`` in each views folder) and stops
the build otherwise. The explanation that follows of how the figures relate to sign-off's clock arrival
was worked out on the release 1.1 layout (commit 3571ad2), whose figures release 1.2 kept. The views
step's session reads the constraints without the driving cell, so its clock pins switch with an ideal edge. The sign-off run of that commit drives them with
``BUFx2_ASAP7_75t_R`` and reports 296.0 ps for ``clk`` at SS in revision A, 21.0 ps more than the views
step. On the same routed database the driver adds 16.7 ps. The root of the clock tree is a
``BUFx12f_ASAP7_75t_R`` with 2.2 fF at its input, which the assumed driver reaches with a 24.9 ps edge.
Sign-off's parasitics in place of the views step's add another 4.1 ps, because its extraction gives the
upper levels of the tree more capacitance. The hand-off constraints use the views step's figure, because
the chip's own driver sets the edge at the clock pins and the model follows that edge through its tables.
The 21.0 ps of the assumed driver and the extraction, and the 25.6 ps between the mean and the late or
early arrival that sign-off counts from, are part of the margins. In release 1.4 the insertion delays
differ between the revisions by at most 2.4 ps (``axi_clk`` at SS).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - mean insertion delay, release 1.4 (release 1.2)
     - SS
     - TT
     - FF
   * - ``clk``, revision A
     - 277.9 ps (275.0)
     - 199.2 ps (197.2)
     - 155.0 ps (153.4)
   * - ``axi_clk``, revision A
     - 289.0 ps (293.3)
     - 213.7 ps (215.8)
     - 171.1 ps (172.1)
   * - ``clk``, revision B
     - 278.4 ps (275.4)
     - 199.5 ps (197.5)
     - 155.2 ps (153.6)
   * - ``axi_clk``, revision B
     - 291.4 ps (295.3)
     - 215.2 ps (217.1)
     - 172.2 ps (173.1)

No register is clocked apart from its tree on purpose, so no port group carries an intended offset, and
the budgets of every port count from these means as before. The ``axi_clk`` tree arrives 1 to 4 ps earlier
than in release 1.2 and ``clk`` 2 to 3 ps later, because the delay chain at the ``axi_clk`` root ends where
it best matches the core registers that it exchanges data with, and that match moved with the new tree.

The signed-off constraints bound each reset from its pin to the first synchronizer stage by one core period of
the grade, in both modes, with ``-ignore_clock_latency``, which counts the wires and buffers alone. The
model's arcs at ``rst_n`` and ``axi_rst_n`` already take off the synchronizer's clock arrival, so the same
exception on the model would allow the insertion delay more (on the release 1.0 layout, 1,133.9 ps of slack on
``rst_n`` at SS against 829.1 ps signed off). The hand-off constraints therefore give each reset an input
delay of the mean insertion delay of its clock and a ``set_max_delay`` that keeps the clock latency and
uncertainty. The bound is one ``clk`` period of the grade less the reset margin of the margin table, which is
0 at both grades because the model is pessimistic at both resets. The files give 888.889 ps at 1.125 GHz and
800.000 ps at 1.25 GHz, in ``func`` and ``shift``. Flat timing and the model read this bound alike. On
revision A of the release 1.1 layout at SS they give 793.0 and 788.1 ps of slack on ``rst_n`` and 756.3 and
755.9 ps on ``axi_rst_n``, where the signed-off bound gives 827.5 and 824.1 ps. The new bound is tighter than
the signed-off one by the clock uncertainty and the synchronizer's distance from the mean arrival.

``make views`` reads each hand-off file with the block's timing model of its mode and corner and nothing
else, under a top that only instantiates the block. A warning or error while the constraints are read
stops the build, and a copy with a port name that matches nothing is refused by the same step.

Timing models against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model writer applies the signed-off derates to every arc it builds. The setup arc of ``ing_data[5]``
in revision A's SS model of the release 1.1 layout begins at -79.0 ps, at -99.5 ps when the same session
sets the derates to 1, and at -17.4 ps at 20%. Derates in the chip's constraints therefore act on top of
the block's own. The model's clock tree path attributes carry no derate. A model written by OpenSTA's own
writer would hold no derate, because that writer sets them aside while it builds the arcs.

``make own-model-compare`` times every port bit of both revisions in both modes at SS, TT and FF, at each
speed grade, twice: flat, with the routed netlist, the parasitics and libraries of the grade's sign-off
level, the signed-off constraints of the grade, derates, driver and load, and on the model under the
grade's hand-off constraints with the same driver. The flat run must reproduce that level's worst setup
and hold to 0.1 ps before it counts. Where a revision's budgets differ
from the signed-off constraints, the flat slack is moved by the difference. A model is accepted where no
port's setup or hold slack on the model exceeds the flat slack by more than 2 ps. The check prints every
port outside that and fails, and a copy of the model with one setup arc edited fails it at both grades
(``make own-case-model-compare``). Each grade's twelve cases are judged on their own and then together.
``make own-model-compare-1125`` and ``make own-model-compare-1250`` run one grade alone.

The figures below come from this comparison on the release 1.1 layout (commit 3571ad2) and the sign-off
run of that commit, as recorded in Timing models against signed-off flat timing. The comparison ran with
hand-off files that carried the margins measured on release 1.0. A margin moves the model's slack by
exactly its own value, so the excess of the model over flat timing without margins is that margin plus the
excess measured on top of it. Without margins the model would show more slack than the flat timing in
every setup check of an input and every hold check of an output, and in all but 64 of the 10,920 hold
checks of inputs over the twelve cases. The largest excess at any bit, rounded up to 0.1 ps, is:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - mode, corner
     - rev A setup
     - rev A hold
     - rev B setup
     - rev B hold
   * - ``func`` SS
     - 47.6 ps
     - 20.0 ps
     - 50.4 ps
     - 31.1 ps
   * - ``func`` TT
     - 33.7 ps
     - 13.7 ps
     - 31.2 ps
     - 24.0 ps
   * - ``func`` FF
     - 24.1 ps
     - 10.1 ps
     - 24.1 ps
     - 16.4 ps
   * - ``shift`` SS
     - 47.6 ps
     - 21.1 ps
     - 50.4 ps
     - 31.1 ps

``shift`` at TT and FF gives the same figures as ``func``. Most of the setup excess is the distance between
the views step's insertion delay and the arrival that sign-off counts from, 46.6 ps at SS (a late arrival
of 321.6 ps against 275.0 ps). For hold that distance is 4.7 ps (an early arrival of 270.3 ps). The rest,
and most of the hold excess, comes from folding the paths into arcs and varies between the bits of a group.
The outputs' setup and the resets were pessimistic on the model at every bit, by up to 37.3 ps and 68.2 ps
at SS.

The hand-off files therefore tighten each port group by the largest excess of its bits in that revision,
mode and corner. With these margins no bit shows more slack on the model than flat in any of the twelve
cases. The chip closes on the model under the hand-off files as delivered and adds nothing. A chip that
writes its own port constraints instead must carry the margins into them. In ``func`` they are:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - group, setup and hold
     - rev A SS
     - rev B SS
     - rev A FF
     - rev B FF
   * - ingress
     - 45.3, 15.4 ps
     - 47.9, 16.6 ps
     - 22.0, 8.0 ps
     - 21.8, 7.3 ps
   * - egress
     - 0, 16.9 ps
     - 0, 15.8 ps
     - 0, 8.9 ps
     - 0, 9.6 ps
   * - egress ready
     - 40.5, 12.5 ps
     - 43.1, 13.7 ps
     - 22.6, 6.5 ps
     - 22.4, 5.9 ps
   * - schedule link
     - 43.5, 12.7 ps
     - 45.8, 14.4 ps
     - 20.8, 7.2 ps
     - 20.4, 6.7 ps
   * - pass-through in
     - 42.8, 17.9 ps
     - 45.4, 19.1 ps
     - 20.8, 10.0 ps
     - 20.5, 9.4 ps
   * - pass-through out
     - 0, 20.0 ps
     - 0, 31.1 ps
     - 0, 8.9 ps
     - 0, 16.4 ps
   * - AXI4-Lite in
     - 27.9, 17.9 ps
     - 29.0, 17.7 ps
     - 14.5, 10.1 ps
     - 14.8, 10.0 ps
   * - AXI4-Lite out
     - 0, 15.2 ps
     - 0, 16.1 ps
     - 0, 7.1 ps
     - 0, 7.5 ps
   * - core scan in
     - 47.6, 13.4 ps
     - 50.4, 14.5 ps
     - 24.1, 7.7 ps
     - 24.1, 6.4 ps
   * - AXI scan in
     - 27.9, 16.2 ps
     - 29.1, 15.4 ps
     - 14.3, 9.4 ps
     - 14.9, 9.0 ps

TT lies between SS and FF. ``shift`` takes the same margins within 0.1 ps and adds the scan outputs (no
setup margin, and up to 21.1 ps hold at SS). The margins hold for the release 1.1 layout only. A new layout
can move them, as the spare cells of release 1.1 moved them by up to 8.5 ps, and the comparison then fails
until they are measured again. Each run of the comparison writes the margins that would cover it into its
output folder, from which the table is renewed.

The tables here describe the release 1.1 layout. The hand-off files of release 1.6 carry the table measured on
the release 1.6 layouts at each grade (``flow/model_compare_margins.csv``), which moved the base's entries
against release 1.4's by up to 12.4 ps setup and 6.4 ps hold, and the derivative's by up to 4.2 ps and 2.1
ps (run record Release 1.6, Model margins). The changed levels of release 1.2 had used a table of their
own, measured on their layouts.

Read alone on the models of the release 1.1 layout, the hand-off files with the margins give the following
worst slacks, close to the signed-off +56.2 ps setup at SS and +5.6 ps hold at FF of revision A and +54.2
ps and +6.7 ps of revision B:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - mode, corner
     - rev A setup
     - rev A hold
     - rev B setup
     - rev B hold
   * - ``func`` SS
     - 47.3 ps
     - 25.4 ps
     - 44.8 ps
     - 27.1 ps
   * - ``func`` TT
     - 175.4 ps
     - 10.8 ps
     - 178.6 ps
     - 12.2 ps
   * - ``func`` FF
     - 245.5 ps
     - 4.8 ps
     - 245.7 ps
     - 5.7 ps

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - clock
     - frequency
     - relation
   * - ``clk``
     - 1.125 GHz
     - core clock
   * - ``axi_clk``
     - 562.5 MHz
     - ``clk`` divided by two at the chip, with each rising edge on a rising edge of ``clk``

The block times the two clocks together as synchronous clocks and matches their insertion delays inside
within 20 ps at the crossing registers. The chip must therefore bring both clocks to the block pins from
the same source, and no asynchronous clock enters the block. Each rising edge of ``axi_clk`` and the
coinciding edge of ``clk`` must reach their pins within 50 ps of each other, in either order, at every
corner. The block's constraints add these 50 ps to the setup and hold uncertainty of every path between
the two clocks, so a larger difference is not covered by the block's sign-off, and the block's timing
models do not show those internal paths. The AXI4-Lite
ports are timed against ``axi_clk``. The chip must launch and capture them on ``axi_clk``, or on ``clk``
edges in the phase of ``axi_clk``. ``axi_clk`` may stop while no access is pending and restart on any
rising edge of ``clk``. In scan shift both clock ports are driven at 200 MHz.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the AXI4-Lite slave. Both are active low and may be asserted
and released asynchronously, because each passes through a two-stage synchronizer in the block. The
synchronizers sample the pins as data, so a reset acts only while its clock runs. A reset takes effect at
the second edge of its own clock after the pin changes, and the core's registers follow four ``clk``
cycles later, so that the AXI4-Lite slave stops taking accesses before the core is cleared. Either reset
may be used alone.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - reset
     - effect
     - the chip must
   * - ``rst_n`` alone
     - every core register takes its reset value, ``egr_valid`` is low and ingress and schedule words are
       ignored. The slave takes no new access until the core has left reset, and completes one that it
       had accepted. ``pt_out`` keeps following ``pt_in``.
     - keep ``clk`` running and hold ``rst_n`` low for at least two ``clk`` cycles. Keep ``axi_clk``
       running if an access may be pending. Hold ``scan_en`` and ``test_mode`` low. Ingress, schedule and
       ``egr_ready`` may take any value.
   * - ``axi_rst_n`` alone
     - the slave's handshake state is cleared and its outputs are low. The registers keep their values and
       switching goes on. An access in flight is abandoned, and a write in flight may or may not take
       effect.
     - keep ``axi_clk`` running and hold ``axi_rst_n`` low for at least two ``axi_clk`` cycles. The master
       must drive ``awvalid``, ``wvalid`` and ``arvalid`` low and expect no response to an access in
       flight.

After a core reset, software must write the lane number of the slice and ``LEAD`` into ``CONTROL`` before it
sets ``enable``. Each slice of the fabric carries a different lane, and a new ``LEAD`` acts only from the
next alignment or realignment. The exact effects are given in Interface of xbs_slice, Resets and enable.

Schedule link and LEAD
----------------------

All slices must switch a given stamp in the same cell time. The chip and the board must therefore give
every slice the same latency on the schedule link from the central scheduler, and software must write the
same ``LEAD`` into every slice. An entry then waits ``LEAD`` cell times in each slice and is applied at
the same boundary everywhere (see Interface of xbs_slice, Schedule).

``LEAD`` also sets how far ahead of its cell time a lane may arrive at an ingress port. It must be chosen
so that, at every ingress port of every slice, each lane arrives inside the deskew window given in
Interface of xbs_slice, Ingress. A lane outside the window is not switched.

Schedule error flags
--------------------

``SCH_ERRORS`` counts four causes alike: an arriving entry out of window, an arriving entry into a full
queue, a malformed entry and an entry older than the counter at a boundary. From release 1.2 on three
sticky flags in ``SCH_STATUS`` tell software which causes it counted, and ``ID`` tells a part that carries
them. Release 1.3 keeps the flags and the ``ID`` of release 1.2 exactly, now built from the RTL. Every
other register behaves as in release 1.1, and ``SCH_ERRORS`` counts as before.

.. list-table::
   :header-rows: 1
   :widths: 18 14 20 48

   * - register
     - bits
     - release 1.1
     - release 1.2 and 1.3
   * - ``ID``
     - 31:0
     - ``0x58425301``
     - ``0x58425302``
   * - ``SCH_STATUS``
     - 0
     - ``aligned``
     - ``aligned``, unchanged
   * - ``SCH_STATUS``
     - 1
     - reads 0
     - ``dropped``: an arriving entry was dropped because its stamp was not 1 to 8 ahead or the queue was
       full
   * - ``SCH_STATUS``
     - 2
     - reads 0
     - ``malformed``: a malformed entry was counted
   * - ``SCH_STATUS``
     - 3
     - reads 0
     - ``stale``: an entry was dropped at a boundary as older than the counter

A flag is set in the ``clk`` cycle that judges its cause. ``SCH_ERRORS`` adds the causes of that cycle one
edge later, so a flag leads the count by one ``clk`` edge, and a read between the two edges can return a
flag whose cause the count does not hold yet. The fourth arrival of a realignment is not counted and sets
no flag.

A write to ``SCH_STATUS`` with ``WSTRB[0]`` set clears each of bits 3:1 that is written as 1 and leaves the
others. A cause in the cycle of the clear sets its flag again, so no cause is lost between a read and the
clear that follows it. A write without ``WSTRB[0]`` changes nothing. The core reset clears the flags.
Clearing ``enable`` and ``axi_rst_n`` alone leave them as they are.

Software reads ``SCH_STATUS`` and writes the flags it found back to it, for example ``0xE`` for all
three. A part whose ``ID`` reads ``0x58425301`` has no flags and reads 0 in bits 3:1.

Egress stall envelope
---------------------

The transmit link layer must keep ``egr_ready`` of each output within the stall envelope given in
Interface of xbs_slice, Crossbar and egress, where ``DEPTH`` is 6. The scheduler must provide the idle cell
times that the envelope counts from, because at full load a backlog drains only while its output is idle.
Inside the envelope no word is lost. Outside it whole lanes or their remaining words are dropped and
counted in ``EGR_DROPS``.

Power
-----

The supply pins are 12 ``VDD`` and 12 ``VSS`` straps on M7, 0.544 um wide, which run from y = 2.151 to
156.339 um at a pitch of 10.8 um for each net. The first ``VSS`` strap starts at x = 3.888 um and the
first ``VDD`` strap at x = 4.592 um. The chip grid must connect to every strap of both nets from M8 or
above, since the block was analysed with each strap fed along its whole length.

The static IR drop limit of 3% of the supply applies to the block alone, measured from those pins. The
block takes the whole 3% as its share, and the drop of the chip grid up to the block pins comes on top of
it and must be budgeted at the chip level.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure (revision A, TT, workload of the testbench)
     - value
   * - power
     - 113.3 mW
   * - of it, the eight SRAMs (Liberty 50.0 mW and 4 mW added to each)
     - 82.0 mW
   * - static IR drop, worst rail
     - 1.32% (9.2 mV)
   * - power, revision B
     - 113.6 mW

Power and drop are estimates because of the SRAM view, as Specification of xbs_slice, Power grid
explains. The figures come from the record sign-off of release 1.6's layouts.

Hand-off views
--------------

``make`` builds the views of each revision into a folder of its own, ``build/pnr/views`` for revision A
and ``build/eco/revb/views`` for revision B. Revision B's views are written from its ECO database alone.
A missing or empty view stops the build, and ``views.txt`` in each folder lists every view with its size
and checksum. None of the built views is committed.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - view
     - file
     - contents
   * - GDS
     - ``xbs_slice.gds``
     - the routed layout, with each SRAM as an empty cell ``fakeregfile_128x64``
   * - LEF
     - ``xbs_slice.lef``
     - outline, pins and obstructions of every layer that the block uses
   * - Liberty, functional
     - ``xbs_slice_ss.lib``, ``_tt``, ``_ff``
     - timing models of ``func`` at SS, TT and FF, each written in a session with that corner alone
   * - Liberty, scan shift
     - ``xbs_slice_shift_ss.lib``, ``_tt``, ``_ff``
     - timing models of ``shift``
   * - netlist
     - ``xbs_slice.v``
     - the routed netlist with scan chains, without tap, fill and decap cells
   * - SPEF
     - ``xbs_slice_ss.spef``, ``_tt``, ``_ff``
     - extracted parasitics. The kit has one set of extraction rules, so the three differ only in name
   * - SDC
     - ``handoff/xbs_slice_func_ss.sdc`` and the others, ``handoff/xbs_slice_g125_func_ss.sdc`` and the others
     - hand-off constraints for each mode and corner, at 1.125 GHz and at 1.25 GHz
   * - pin order
     - ``xbs_slice_rev_a.pins.csv`` or ``_rev_b``
     - every pin with its layer, coordinates and edge
   * - spare list
     - ``xbs_slice_spares.csv``
     - every spare and tie cell with its cell, place, orientation, cluster and region

The GDS holds the eight SRAM instances as references to a cell ``fakeregfile_128x64`` with no shapes. The
chip must merge the SRAM's own layout under that name, as it does for its other macros. Everything else
in the block, the standard cells included, is in the GDS.

The views of the two revisions differ in the ``pt_out`` pins of the LEF, the pin order and the GDS, in the
placement and wiring of the 272 ``pt_out`` port buffers, and in the timing models and parasitics that
follow from them. The outline, the supply straps and every other pin are identical.

The functional models have no arcs to ``scan_out``, which is held at 0 in ``func``. A timer reports those
outputs as unconstrained in that mode.

Views against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

``make compare-views-1-3`` holds the pin order and the LEF abstract of each revision to those of
release 1.3 of the same revision, pin for pin, with the macro header and the obstructions, and stops on
any difference (``make compare-views-1-2`` does the same against release 1.2). The earlier views are not
committed, so the comparison reads them from a build of the release's own commit, 5c6c6fe for release 1.3
(README, Status). A copy of the pin order and a copy of the abstract, each with one ingress pin moved,
fail the same comparison. On the release 1.4 layouts both revisions kept all 1,799 pins of the pin order
and all 1,801 pins of the abstract of release 1.3, the two supply pins among them, with the same size and
obstructions.

Spare cells
-----------

Both revisions carry the same 55 clusters of spare cells, 660 spares and 110 tie cells at the same
places (the specification, Spare cells). An unused spare has no function, so the timing models, the
netlist's behaviour at the pins and the scan chains do not see it, while the GDS, the LEF obstructions and
the SPEF include it. Release 1.2 used 47 of them for change 1. In release 1.3 that change is part of the
RTL, and every spare is unused again. A metal-only change to the block is made on the block's routed
database by the project's ECO flow and delivered as a new set of views. The spare list tells the chip
which spare is where.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - port
     - dir
     - use
   * - ``scan_en``
     - in
     - shift enable, 1 in ``shift`` and 0 in ``func``
   * - ``test_mode``
     - in
     - test mode, 1 in ``shift`` and 0 in ``func``. It opens the clock gates and enables ``scan_out``
   * - ``scan_in[15:0]``
     - in
     - chain inputs
   * - ``scan_out[15:0]``
     - out
     - chain outputs, gated by ``test_mode`` and therefore 0 in ``func``

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The tester drives both clock ports at 200 MHz in
phase during shift, and holds ``scan_en`` and ``test_mode`` high. The chip must hold both low in
functional operation. The scan flip-flops have only an inverting output, so a chain with an odd number of
flip-flops returns its data inverted.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - chains
     - clock
     - flip-flops
     - returns data
   * - 0
     - ``clk``
     - 804
     - as shifted in
   * - 1 to 14
     - ``clk``
     - 805 each
     - inverted
   * - 15
     - ``axi_clk``
     - 79
     - inverted

The chains hold 12,153 flip-flops, the three flag flip-flops of ``SCH_STATUS`` among them, and no spare.
The clock tree stage stitches them along the built trees, so the order of the flip-flops in each chain
follows the clock leaves rather than the floorplan, and the lengths above are kept. The routed netlist is
the reference for that order. The own scan shift check shifts a pattern through all 16 chains of the
routed netlist with these lengths and polarities (run record Release 1.3). Revision B has the same
chains, because its ECO moves no flip-flop. The chains of the changed levels of release 1.2 were longer
by one (chain 7) and two (chain 8).

Compact derivative xbs_slice_c
------------------------------

Release 1.5 adds the compact derivative ``xbs_slice_c`` for the cost-reduced chip that tiles its 16 slices
in a square array, with a slot of 133.5 um a side for each (the specification, Compact derivative). It has
the RTL, function, ports, clocks and modes of release 1.4 and keeps the module name ``xbs_slice``, so a
chip netlist instantiates it exactly as it does the base. It is signed off at the 1.125 GHz grade only, as
the level ``xbs_slice_c``, with revision B's port budgets, and it has one revision. The base block of
release 1.4 is delivered unchanged beside it: ``make release-defs`` holds both of its routed DEFs to release
1.4's byte for byte.

Outline and pins
~~~~~~~~~~~~~~~~

.. image:: xbs_slice_c_layout.png
   :width: 300

The picture is the derivative's routed layout, drawn by ``make compact-picture-route`` (``flow/picture.tcl``)
from the layout of commit 50f8ce3. The die is 133.380 x 133.380 um (17,790.2 um2), with the supply pins on
M7 as in the base. The eight SRAMs stand in three columns at the west edge, and the pass-through bus runs
north to south a little east of the middle. The derivative has the base's 1,799 signal pins, on the same
edges and layers and in the same order along each edge (455 south, 272 north, 528 west and 544 east), but
at its own coordinates, since the outline is new:

* West and east ports each own a band of 8.07 um, against 9.64 um in the base. The west pins keep the
  base's x, the east pins lie on the new east edge.
* The pass-through band runs from 61.356 to 87.372 um on the south and north edges, 1.2 um east of the
  base's, with ``pt_out[i]`` straight below ``pt_in[i]`` (revision A's rule). There is no revision B
  position of ``pt_out`` and no band kept free for it.
* The other 183 south pins follow from 88.140 to 105.612 um.

The pin order file ``xbs_slice_c.pins.csv`` gives every pin with its layer, coordinates and edge, and is
the reference for the chip's slot. No pin of the derivative has the base's coordinates except the y of the
south pins and the x of the west pins, so a chip floorplan of the base does not take the derivative.

Views
~~~~~

``make`` (or ``make compact-views``) writes the derivative's views into ``build/c/views``. Every file carries
the level name ``xbs_slice_c``, while the cell inside each of them keeps the module name ``xbs_slice``:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - view
     - file
     - as the base's
   * - GDS
     - ``xbs_slice_c.gds``
     - SRAMs as the empty cell ``fakeregfile_128x64``
   * - LEF
     - ``xbs_slice_c.lef``
     - macro ``xbs_slice``, 133.38 by 133.38 um, 1,801 pins with the supply pins
   * - Liberty
     - ``xbs_slice_c_ss.lib``, ``_tt``, ``_ff`` and ``xbs_slice_c_shift_ss.lib``, ``_tt``, ``_ff``
     - one session a corner, from constraints without the driving cell
   * - netlist, SPEF
     - ``xbs_slice_c.v``, ``xbs_slice_c_ss.spef``, ``_tt``, ``_ff``
     - routed netlist without tap, fill and decap cells
   * - SDC
     - ``handoff/xbs_slice_c_func_ss.sdc`` and the other five
     - 1.125 GHz only, written with the derivative's own limits
   * - pin order, spare list
     - ``xbs_slice_c.pins.csv``, ``xbs_slice_c_spares.csv``
     - 52 clusters, 624 spares and 104 tie cells, all unused
   * - chip wrapper, insertion delays
     - ``handoff/xbs_slice_c_chip.v``, ``insertion.txt``
     - the top that the hand-off check reads the model under

``views.txt`` lists the 22 views with their sizes and checksums, and a missing or empty one stops the
build. Each hand-off file is read with the model of its mode and corner alone, and a copy with a port name
that matches nothing is refused by the same step.

Insertion delays
~~~~~~~~~~~~~~~~

The derivative is the block of a new chip, so its insertion delays are held to no earlier release. The
views step reports them in ``insertion.txt``, and the hand-off constraints count every budget from the
clock pins with them, as in the base (Hand-off constraints). The derivative chip balances its tree to these
figures. From the layout of commit 50f8ce3, rebuilt byte for byte by the release run:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - mean insertion delay
     - SS
     - TT
     - FF
   * - ``clk``
     - 277.8 ps
     - 199.4 ps
     - 155.3 ps
   * - ``axi_clk``
     - 296.9 ps
     - 218.3 ps
     - 173.7 ps

``axi_clk`` arrives 19 ps later than ``clk`` on the mean, as in the base, because its delay chain at the root
matches the core registers that it exchanges data with (+7.3 ps at SS and +9.7 ps at FF at the crossing
registers, own check ``own-clock-tree``). No register is clocked apart from its tree on purpose.

Scan and spares
~~~~~~~~~~~~~~~

The chains have the base's lengths and polarities (Scan): 804 and 14 times 805 flip-flops on ``clk`` and 79
on ``axi_clk``, stitched along the derivative's own trees, so their order differs from the base's. The
routed netlist is the reference for that order.

Timing models against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compact-own-model-compare-c`` compares the derivative's models with flat timing as in the base
(Timing models against sign-off), in six cases (``func`` and ``shift`` at SS, TT and FF) against the sign-off
level ``xbs_slice_c``. Its margins are measured on the derivative's own layout, not taken from the base's:
the first run, on the layout of commit 50f8ce3 with no margin in the hand-off files, found the model
optimistic in every case, by up to 49.0 ps of setup (core scan inputs at SS) and 21.2 ps of hold (scan
outputs in ``shift`` at SS). Those figures, rounded up to 0.1 ps for each port group, are revision C's rows
of the margin table, with which the comparison passed 6 of 6 within 2 ps. The largest margins at SS and FF
in ``func`` are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - group, setup and hold
     - SS
     - FF
   * - ingress
     - 45.3, 15.2 ps
     - 23.4, 9.1 ps
   * - egress
     - 0, 20.5 ps
     - 0, 8.6 ps
   * - egress ready
     - 40.2, 10.6 ps
     - 20.9, 7.2 ps
   * - schedule link
     - 43.5, 12.1 ps
     - 22.2, 8.0 ps
   * - pass-through in
     - 41.7, 15.9 ps
     - 21.4, 9.9 ps
   * - pass-through out
     - 0, 21.1 ps
     - 0, 8.9 ps
   * - AXI4-Lite in
     - 28.6, 16.9 ps
     - 14.5, 9.7 ps
   * - AXI4-Lite out
     - 0, 13.1 ps
     - 0, 6.3 ps
   * - core scan in
     - 49.0, 17.1 ps
     - 24.9, 10.4 ps
   * - AXI scan in
     - 27.6, 15.3 ps
     - 14.6, 9.1 ps

A copy of the SS model with one setup arc edited fails the comparison at that port
(``make compact-own-case-model-compare-c``). Read alone on the models, the hand-off files with these margins
give +61.6 ps setup at SS and +6.2 ps hold at FF in ``func``, against the signed-off +72.0 ps and +5.1 ps.

Figures resting on the SRAM view
--------------------------------

The SRAM has only a typical timing view, which the block derates by 10% at every corner. The following
figures rest on it and are estimates: the read path from the SRAMs, hold at the SRAM inputs, power and the
IR drop. The timing models of the block carry the same estimate in the arcs that pass through the SRAMs.
