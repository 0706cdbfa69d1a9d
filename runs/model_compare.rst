Timing models against signed-off flat timing
============================================

The comparison was first made on the release 1.0 layout (commit 7b03163), with the views and sign-off
outputs of that release's build. Only the hand-off constraints, the comparison and the documents changed
then, and the models were the released ones. The sections from Comparison to Not run record that first
measurement. The margins were measured again on the release 1.1 layout, as given in Release 1.1 layout.

Comparison
----------

``make own-model-compare`` times both revisions in ``func`` and ``shift`` at SS, TT and FF. Sign-off has a
TT corner with its own parasitics, so TT is compared as well. Each case is timed twice. The flat run reads
the routed DEF, sign-off's SPEF and libraries and the signed-off constraints with their derates, driver and
load. The model run reads the model with the hand-off file of its mode and corner and drives every input
with ``BUFx2_ASAP7_75t_R``. The comparison takes the worst setup and hold slack of every port bit on both
sides, moves the flat slack by any difference between the signed-off and the revision's budgets, and fails
where the model's slack exceeds the flat slack by more than 2 ps. The make variables pointed the run at the
cached release build::

   make own-model-compare MODEL_COMPARE_LAYOUT_A=.../pnr MODEL_COMPARE_LAYOUT_B=.../eco/revb \
       MODEL_COMPARE_SIGNOFF_A=.../signoff/xbs_slice MODEL_COMPARE_SIGNOFF_B=.../signoff/xbs_slice_revb \
       MODEL_COMPARE_HANDOFF_A=HANDOFF_A MODEL_COMPARE_HANDOFF_B=HANDOFF_B

where ``HANDOFF_A`` and ``HANDOFF_B`` held the hand-off files of this work.

Before a flat run counts, its worst setup and hold and both mean clock arrivals must equal sign-off's
figures within 0.1 ps. They did in all twelve cases (``func`` SS of revision A: +51.87 ps, +15.01 ps,
329.47 ps). Two earlier versions of the flat run did not:

- The router's own timer counts a port budget from another arrival at its reference register. It gave
  +53.93 ps where sign-off has +51.87 ps, and 35.8 ps less slack than sign-off on ``egr_data[5]``. The flat
  run now uses the timer that sign-off runs, which gives sign-off's figures exactly.
- Sign-off reads its own copies of the sequential libraries. With the kit's files the worst hold in
  ``shift`` at SS was +19.96 ps instead of +15.01 ps. The flat run now reads sign-off's copies.

The timer reports a slack of minus the arrival for a port that reaches no check (``scan_en`` in ``func``,
-711.3 ps). Such ports are searched path by path, and both sides agree that 28 inputs and 16 outputs have
no path in ``func``. Searching every port would have taken about a quarter of an hour a case (half of them in
eight minutes), so only ports with a negative slack are searched.

Model writer and derates
------------------------

The model writer was run on revision A at SS three times in one session, once with the signed-off derates,
once with them set to 1 and once at 20% on cells and nets. The setup arc of ``ing_data[5]`` begins::

   derates 5%         values("-121.33,-119.35,-117.39,-113.63,-106.38,-94.95,-79,-56.51",\
   derates of 1       values("-144.12,-142.23,-140.36,-136.78,-129.88,-118.99,-103.8,-82.38",\
   derates 20%        values("-52.99,-50.72,-48.47,-44.18,-35.9,-22.83,-4.61,21.1",\

The delivered model holds the first. The writer in use keeps the derates in its arcs, unlike OpenSTA's own
writer, which moves the derating factors aside while it builds them. The clock tree path attributes were
the same in all three. The integration notes keep saying that the models hold the on-chip variation.

Insertion delay
---------------

The views step reported 320.0 ps for ``clk`` at SS and sign-off 329.5 ps. Timed in the router on the same
routed database:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - constraints, parasitics
     - ``clk``
     - ``axi_clk``
   * - model constraints, views step's SPEF
     - 320.0 ps
     - 332.5 ps
   * - signed-off constraints, views step's SPEF
     - 329.6 ps
     - 340.0 ps
   * - signed-off constraints, sign-off's SPEF
     - 329.4 ps
     - 339.9 ps

The model constraints leave out ``set_driving_cell`` so that the model does not carry it, and the clock pins
then switch with an ideal edge. ``BUFx2_ASAP7_75t_R`` on the clock pins accounts for the 9.5 ps, and the
parasitics for 0.1 ps. The hand-off constraints keep the views step's figure, because the chip's own
driver sets the edge at the clock pins and the model's tables follow it.

A larger part of the difference between model and flat comes from how sign-off counts a budget. The flat
input path of ``ing_data[110]`` at SS starts from the reference register's late arrival for setup and its
early arrival for hold::

   355.72 ^ g_ingress[11].u_ingress_port.pair_data[63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   755.72 v input external delay
   ...
   303.22 ^ g_ingress[11].u_ingress_port.pair_data[63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   303.22 ^ input external delay

The hand-off file has 320.0 ps in both places, which gives the model 35.7 ps more setup slack and 16.8 ps
more hold slack at that bit. The model showed 29.3 ps and 24.6 ps more than flat there, so its arcs
themselves were 6.4 ps pessimistic on setup and 7.8 ps optimistic on hold.

Resets
------

The released hand-off files bounded ``rst_n`` and ``axi_rst_n`` with ``set_max_delay 888.889
-ignore_clock_latency`` from an input delay of 0. On the model that left ``rst_n`` 1,133.9 ps of slack at
SS against 829.1 ps flat, because the model's arc already takes off the synchronizer's clock arrival. The
files now give each reset the mean insertion delay as input delay and ``set_max_delay 888.889`` without the
option. The same lines in the flat session give:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``func`` SS, revision A
     - flat, signed-off lines
     - flat, hand-off lines
     - model, hand-off lines
   * - ``rst_n``
     - 829.1 ps
     - 790.5 ps
     - 791.2 ps
   * - ``axi_rst_n``
     - 825.4 ps
     - 756.6 ps
     - 756.7 ps

The new bound is tighter than the signed-off one by the clock uncertainty and the synchronizers' distance
from the mean arrival. The comparison counts it against the signed-off lines, on which the model is
pessimistic.

Margins
-------

The first full run, with hand-off files without margins, failed in all twelve cases. Its summary lines
were, for revision A::

   model_compare: A func SS: 1753 ports, model against flat setup +44.7 ps (scan_in[1]) to -68.7 ps (axi_rst_n), hold +24.6 ps (ing_data[110]) to -1.6 ps (s_axi_awaddr[11]), 2656 outside 2 ps
   model_compare: A func FF: 1753 ports, model against flat setup +24.6 ps (scan_in[1]) to -62.2 ps (axi_rst_n), hold +13.9 ps (ing_data[110]) to +0.6 ps (s_axi_awaddr[11]), 2627 outside 2 ps

``flow/model_compare_margins.csv`` holds the largest excess of each port group, rounded up to 0.1 ps, as
that run wrote it. The hand-off files add the setup margin to the maximum delays and take the hold margin
off the minimum delays. The run with the margins gave::

   model_compare: A func SS: 1753 ports, model against flat setup +0.0 ps (sch_data[19]) to -68.7 ps (axi_rst_n), hold +0.1 ps (s_axi_rdata[26]) to -21.3 ps (s_axi_awaddr[11]), 0 outside 2 ps
   model_compare: A func FF: 1753 ports, model against flat setup +0.0 ps (scan_in[15]) to -62.2 ps (axi_rst_n), hold +0.0 ps (s_axi_araddr[3]) to -10.8 ps (s_axi_awaddr[11]), 0 outside 2 ps
   model_compare: B func SS: 1753 ports, model against flat setup +0.0 ps (egr_ready[7]) to -67.8 ps (axi_rst_n), hold +0.0 ps (s_axi_araddr[10]) to -22.2 ps (s_axi_awaddr[11]), 0 outside 2 ps
   model_compare: B shift SS: 1769 ports, model against flat setup +0.0 ps (egr_ready[7]) to -164.4 ps (axi_rst_n), hold +0.0 ps (s_axi_araddr[10]) to -22.2 ps (s_axi_awaddr[11]), 0 outside 2 ps
   model_compare: PASS 12 of 12 within 2 ps

That run was made with the scripts of commit c57d21f and took 572 s at four sessions of one thread, while
other builds shared the machine.

.. list-table:: Largest excess of model over flat slack at any port bit
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - revision, mode
     - before, setup
     - before, hold
     - after, setup
     - after, hold
   * - A ``func`` SS
     - 44.7 ps
     - 24.6 ps
     - 0.0 ps
     - 0.1 ps
   * - A ``func`` TT
     - 30.7 ps
     - 16.9 ps
     - 0.0 ps
     - 0.0 ps
   * - A ``func`` FF
     - 24.6 ps
     - 13.9 ps
     - 0.0 ps
     - 0.0 ps
   * - A ``shift`` SS
     - 44.7 ps
     - 24.6 ps
     - 0.0 ps
     - 0.1 ps
   * - A ``shift`` TT
     - 30.7 ps
     - 16.9 ps
     - 0.0 ps
     - 0.0 ps
   * - A ``shift`` FF
     - 24.7 ps
     - 13.9 ps
     - 0.0 ps
     - 0.0 ps
   * - B ``func`` SS
     - 46.6 ps
     - 25.4 ps
     - 0.0 ps
     - 0.0 ps
   * - B ``func`` TT
     - 32.5 ps
     - 17.4 ps
     - 0.0 ps
     - 0.0 ps
   * - B ``func`` FF
     - 24.6 ps
     - 13.2 ps
     - 0.0 ps
     - 0.0 ps
   * - B ``shift`` SS
     - 46.7 ps
     - 25.4 ps
     - 0.0 ps
     - 0.0 ps
   * - B ``shift`` TT
     - 32.5 ps
     - 17.4 ps
     - 0.0 ps
     - 0.0 ps
   * - B ``shift`` FF
     - 24.5 ps
     - 13.2 ps
     - 0.0 ps
     - 0.0 ps

The margins that this run writes back differ from the committed ones by 0.1 ps in three groups, from
rounding.

Bad case
--------

``make own-case-model-compare`` copies revision A's SS model, sets the setup arc of ``ing_data[5]`` to
-400 ps throughout with ``tests/cases/model_setup_arc.sed`` and compares that case alone::

   model_compare: FAIL 1 of 1 outside 2 ps: A func SS
     A func SS setup ing_data[5]: model 497.4 ps, flat 211.8 ps, model optimistic by 285.7 ps
   case model_compare: caught

The case took 168 s, nearly all of it the flat run. With the model missing, the same target fails with
``model_compare: FAIL cannot run, no model`` instead of passing, and a flat run with a missing SPEF stops
the comparison with ``FAIL cannot run``.

Not run
-------

``make views`` was not run with the new hand-off constraints. They were written by ``flow/handoff_sdc.py``
by hand, with the arguments of the make rule, into a work folder, and read there by
``flow/handoff_check.tcl`` with each model alone without a warning. The worst slacks that the
integration notes then gave for the models under the hand-off files came from that reading. Sign-off was
not run again. The margins rested on the release 1.0 layout alone. The writer's handling of derates was
checked on revision A at SS only.

Release 1.1 layout
------------------

The release 1.1 layout is the layout of commit 3571ad2. Its 54 clusters of spare cells in revision A,
which revision B inherits, changed the clock tree, and the comparison failed in all twelve cases with the
release 1.0 margin table. The comparison read ``build/pnr`` and ``build/eco/revb`` of that layout, their
views written with the scripts of that commit and the release 1.0 table, and the sign-off run of that
commit, which passed for both revisions::

   make own-model-compare MODEL_COMPARE_DIR=... \
       MODEL_COMPARE_SIGNOFF_A=.../signoff/xbs_slice MODEL_COMPARE_SIGNOFF_B=.../signoff/xbs_slice_revb

Every flat run reproduced sign-off's worst slacks and clock arrivals within 0.1 ps (``func`` SS of
revision A: +56.15 ps, +26.34 ps, 295.98 ps).

Two faults of ``flow/model_compare.py`` were mended first. A margin table that was named but missing was
read as all zeros, and the renewed table then came out without the old margins. That now fails with
``cannot run``, as a run given a missing table was seen to do. The renewed table also lost every
revision, mode and corner that a run left out, so a run of revision A alone would have dropped revision B's
margins. Those rows are now carried over unchanged.

Insertion delay
~~~~~~~~~~~~~~~

The views step now reports 275.0 ps for ``clk`` at SS of revision A and sign-off 296.0 ps, 21.0 ps apart
where release 1.0 had 9.5 ps. Timed in the router on the routed database of revision A, one step at a time:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - constraints, parasitics
     - ``clk``
     - ``axi_clk``
   * - model constraints, views step's SPEF
     - 275.0 ps
     - 293.3 ps
   * - model constraints and driver, views step's SPEF
     - 291.8 ps
     - 300.4 ps
   * - model constraints and driver, sign-off's SPEF
     - 295.9 ps
     - 300.4 ps
   * - sign-off
     - 296.0 ps
     - 300.4 ps

The driver is still the larger part, 16.7 ps instead of 9.6 ps. The clock tree builder placed a
``BUFx12f_ASAP7_75t_R`` at the root of ``clk`` (2.18 fF at its input) where release 1.0 had a
``BUFx8_ASAP7_75t_R`` (0.80 fF), and ``BUFx2_ASAP7_75t_R`` reaches it with a 24.9 ps edge. Sign-off's
parasitics add 4.1 ps, where they added 0.1 ps on release 1.0. Sign-off's extraction gives the 606 nets
of both clock trees 12% less capacitance in total but the top of the tree more, for example 11.6 fF on
``clknet_0_clk`` against 10.1 fF in the views step's SPEF. The hand-off constraints keep the views step's
figure, and the margins take up the difference.

The flat input path of ``ing_data[110]`` at SS now counts from ``u_crossbar.out_data[443]$_DFF_P_/CLK``::

   321.62 ^ u_crossbar.out_data[443]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   721.62 v input external delay
   ...
   270.33 ^ u_crossbar.out_data[443]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   270.33 ^ input external delay

Against the 275.0 ps of the hand-off file this gives the model 46.6 ps more setup slack and 4.7 ps more
hold slack, where release 1.0 had 35.7 and 16.8 ps. Without margins the model showed 41.5 ps and 12.1 ps
more than flat at that bit, so its arcs were 5.1 ps pessimistic on setup and 7.4 ps optimistic on hold,
close to the 6.4 and 7.8 ps of release 1.0. The reference register's late and early arrivals lie 25.6 ps
either side of the mean of 296.0 ps. The margins of the input groups therefore grow for setup and shrink
for hold.

Resets and derates
~~~~~~~~~~~~~~~~~~

The reset bound was timed flat once more with the hand-off lines in place of the signed-off ones, on
revision A in ``func`` at SS:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``func`` SS, revision A
     - flat, signed-off lines
     - flat, hand-off lines
     - model, hand-off lines
   * - ``rst_n``
     - 827.5 ps
     - 793.0 ps
     - 788.1 ps
   * - ``axi_rst_n``
     - 824.1 ps
     - 756.3 ps
     - 755.9 ps

The model is now 4.9 ps pessimistic on ``rst_n``, where it was 0.7 ps optimistic on release 1.0.

The views step was run again on revision A at SS into a work folder with the derates set to 1 and to 20%.
The setup arc of ``ing_data[5]`` begins::

   derates 5%         values("-78.98,-77,-75.05,-71.29,-64.07,-52.71,-36.84,-14.49",\
   derates of 1       values("-99.49,-97.61,-95.75,-92.16,-85.29,-74.47,-59.36,-38.07",\
   derates 20%        values("-17.44,-15.18,-12.95,-8.65,-0.4,12.59,30.72,56.27",\

The clock tree path attributes were again the same in all three, so the writer still keeps the derates in
the arcs alone.

Margins
~~~~~~~

With the release 1.0 table the comparison gave, at SS::

   model_compare: A func SS: 1753 ports, model against flat setup +7.1 ps (sch_data[13]) to -68.2 ps (axi_rst_n), hold +6.4 ps (pt_out[255]) to -22.3 ps (s_axi_awaddr[9]), 603 outside 2 ps
   model_compare: B func SS: 1753 ports, model against flat setup +8.4 ps (egr_ready[5]) to -67.0 ps (axi_rst_n), hold +5.5 ps (pt_out[178]) to -21.9 ps (s_axi_awaddr[11]), 757 outside 2 ps
   model_compare: B shift SS: 1769 ports, model against flat setup +8.4 ps (egr_ready[5]) to -163.6 ps (axi_rst_n), hold +5.8 ps (scan_out[9]) to -21.9 ps (s_axi_awaddr[11]), 762 outside 2 ps
   model_compare: FAIL 12 of 12 outside 2 ps: A func SS, A func TT, A func FF, A shift SS, A shift TT, A shift FF, B func SS, B func TT, B func FF, B shift SS, B shift TT, B shift FF

The renewed table is the one that run wrote. Each margin is the old one plus the largest excess of its
group, rounded up to 0.1 ps and never below 0, since a margin moves the model's slack by exactly its own
value. The largest are 50.4 ps setup (core scan in) and 31.1 ps hold (pass-through out), both revision B
at SS. Against the release 1.0 table the margins grew by up to 8.5 ps for setup (egress ready, revision B
in ``shift`` at SS) and 7.0 ps for hold (egress, revision B at TT), beyond the 2 ps tolerance in 36 setup
and 29 hold entries. They shrank by up to 9.3 ps (ingress hold, revision A at SS), where the model is now
pessimistic over the old margin. ``make views views-revb -j3`` then wrote the hand-off files again in 5 s.
It was given the routed databases, GDS files and DEF files of both revisions as old files (``make -o``), so
that nothing but the hand-off files could be rebuilt, and two threads a session. The comparison with the
new files gave::

   model_compare: A func SS: 1753 ports, model against flat setup +0.0 ps (s_axi_wstrb[2]) to -68.2 ps (axi_rst_n), hold +0.0 ps (sch_valid) to -20.5 ps (s_axi_awaddr[9]), 0 outside 2 ps
   model_compare: B func SS: 1753 ports, model against flat setup +0.0 ps (sch_data[13]) to -67.0 ps (axi_rst_n), hold +0.0 ps (pt_in[223]) to -21.1 ps (pt_out[102]), 0 outside 2 ps
   model_compare: B shift SS: 1769 ports, model against flat setup +0.0 ps (pt_in[147]) to -163.6 ps (axi_rst_n), hold +0.0 ps (pt_in[223]) to -21.1 ps (pt_out[102]), 0 outside 2 ps
   model_compare: PASS 12 of 12 within 2 ps

.. list-table:: Largest excess of model over flat slack at any port bit
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - revision, mode
     - release 1.0 margins, setup
     - release 1.0 margins, hold
     - renewed margins, setup
     - renewed margins, hold
   * - A ``func`` SS
     - 7.1 ps
     - 6.4 ps
     - 0.0 ps
     - 0.0 ps
   * - A ``func`` TT
     - 7.2 ps
     - 3.3 ps
     - 0.0 ps
     - 0.0 ps
   * - A ``func`` FF
     - 3.6 ps
     - 4.7 ps
     - 0.0 ps
     - 0.0 ps
   * - A ``shift`` SS
     - 7.1 ps
     - 6.4 ps
     - 0.0 ps
     - 0.0 ps
   * - A ``shift`` TT
     - 7.2 ps
     - 3.3 ps
     - 0.0 ps
     - 0.0 ps
   * - A ``shift`` FF
     - 3.6 ps
     - 4.7 ps
     - 0.0 ps
     - 0.0 ps
   * - B ``func`` SS
     - 8.4 ps
     - 5.5 ps
     - 0.0 ps
     - 0.0 ps
   * - B ``func`` TT
     - 3.0 ps
     - 6.9 ps
     - 0.0 ps
     - 0.0 ps
   * - B ``func`` FF
     - 3.8 ps
     - 4.8 ps
     - 0.0 ps
     - 0.0 ps
   * - B ``shift`` SS
     - 8.4 ps
     - 5.8 ps
     - 0.0 ps
     - 0.0 ps
   * - B ``shift`` TT
     - 3.0 ps
     - 6.9 ps
     - 0.0 ps
     - 0.0 ps
   * - B ``shift`` FF
     - 3.8 ps
     - 4.8 ps
     - 0.0 ps
     - 0.0 ps

No bit shows more slack on the model than flat with the renewed margins (the largest difference in the
port table is 0.00 ps), and the table that this run writes back is the committed one, entry for entry. The
run took 520 s at four sessions of one thread.

Bad case
~~~~~~~~

``make own-case-model-compare`` on the renewed hand-off files fails as it must, with the one finding::

   model_compare: FAIL 1 of 1 outside 2 ps: A func SS
     A func SS setup ing_data[5]: model 542.1 ps, flat 210.4 ps, model optimistic by 331.7 ps
   case model_compare: caught

The case took 186 s.

Not run
~~~~~~~

Sign-off was not run again, and the layouts and models were not rebuilt. The insertion steps, the reset
bound and the derate settings were timed on revision A at SS alone, and the share of the parasitics in the
insertion difference was measured in the router's timer, not in sign-off's. The comparison and its bad
case wrote into a work folder (``MODEL_COMPARE_DIR`` and ``MODEL_COMPARE_CASE_DIR``) and not into
``build/own_checks``.

Release 1.2 layouts
-------------------

The changed levels ``xbs_slice_eco1`` and ``xbs_slice_revb_eco1`` carry three sticky flags wired on spare
cells of the release 1.1 layouts. Their hand-off constraints read a margin table of their own,
``eco/eco1_model_margins.csv``, so that renewing it on the changed layouts leaves the released levels and
``flow/model_compare_margins.csv`` as they are. ``make own-eco1-model-compare`` runs the comparison with the
changed layouts, their views, their sign-off folders and that table, and ``make
own-eco1-case-model-compare`` runs the bad case on the changed revision A. The table starts as a copy of
release 1.1's.

Released levels
~~~~~~~~~~~~~~~

The comparison of the released levels was run again with the make file that now takes the revisions as a
variable, on the release 1.1 views and two sign-off runs of the release 1.1 layouts with ``--only
slack,clocks`` (revision B's took 38.7 min at four cores)::

   make own-model-compare MODEL_COMPARE_SIGNOFF_A=build/signoff/lead_slack \
       MODEL_COMPARE_SIGNOFF_B=build/signoff/mc_rel11_b MODEL_COMPARE_DIR=build/eco1_views_dev/rel11_model_compare

It passed as in the release 1.1 record, with the same summary lines, and wrote back the committed table
entry for entry::

   model_compare: A func SS: 1753 ports, model against flat setup +0.0 ps (s_axi_wstrb[2]) to -68.2 ps (axi_rst_n), hold +0.0 ps (sch_valid) to -20.5 ps (s_axi_awaddr[9]), 0 outside 2 ps
   model_compare: B func SS: 1753 ports, model against flat setup +0.0 ps (sch_data[13]) to -67.0 ps (axi_rst_n), hold +0.0 ps (pt_in[223]) to -21.1 ps (pt_out[102]), 0 outside 2 ps
   model_compare: PASS 12 of 12 within 2 ps

The run took 566 s at four sessions of one thread.

Plumbing on copies of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the changed layouts existed, the routed database, DEF, netlist and GDS of both released revisions
were copied into a scratch folder and given to the change's targets in their place (``ECO1_A_DIR``,
``ECO1_B_DIR``). The views came out byte for byte as the released ones, the hand-off files included. The
comparison of revision A with the changed levels' table and the release 1.1 sign-off run passed 6 of 6
with the release 1.1 summary lines, and its bad case failed with the one finding, as in release 1.1::

   A func SS setup ing_data[5]: model 542.1 ps, flat 210.4 ps, model optimistic by 331.7 ps
   case model_compare: caught

A copy of the table with one setup margin changed to 99.9 ps moved that group's maximum input delay in
the changed levels' hand-off file by the difference and left the released files alone.

Changed layouts
~~~~~~~~~~~~~~~

The first measurement on the changed layouts did not count. Sign-off (``--only slack,clocks``) read the
first version of the change, and the change was built again while it ran, so the flat sessions read the
second version's DEF with the first version's parasitics. The flat run reported nets of the change that it
could not find in the parasitics, and the comparison refused it::

   [WARNING STA-1650] build/signoff/eco1_model_a/parasitics/SS.spef line 212631, net eco1_rdata_n_3 not found.
   A func SS: flat worst setup 49.67 ps is not sign-off's 1.68 ps
   B func SS: flat worst setup 47.64 ps is not sign-off's 1.01 ps

Its other figures are not used. The views of the second version were written again (``make views-eco1``,
187 s), from the routed DEFs with these SHA-256 sums::

   f8a061c698b21a2e75f3e9451ad17c64ed19e675dde16e7cb49a246d7b559e61  build/eco1/a/6_final.def
   35ca652f80236b4a9ce708115167b0266887806dda623879e606f7c7e825b10c  build/eco1/b/6_final.def

On them ``make compare-views-eco1`` passed for both revisions, and both bad cases failed::

   pin order: 1799 and 1799 pins; 1799 identical in layer, coordinates and edge
   abstract: size 132.192 BY 158.49 and 132.192 BY 158.49; 1801 and 1801 pins; 1801 identical (2 supply); obstructions identical
   compare: PASS (0 faults)
   FAULT pin order: ing_data[0] differs: ... 'y_um': '146.844' ... -> ... 'y_um': '146.9844' ...
   FAULT abstract: ing_data[0] differs in direction, use or shapes

The own scan shift check (``make own-scan-shift-eco1``) passed on both, with 12,153 flip-flops in 16
chains and the three flag flip-flops chained through multiplexers.

Renewed margins
~~~~~~~~~~~~~~~

The changed levels were then signed off in full (``--record`` runs of ``xbs_slice_eco1`` and
``xbs_slice_revb_eco1``, SIGNOFF PASS), and the comparison ran on their sign-off folders with release 1.1's
table in the changed levels' hand-off files. It passed, 12 of 12, with no port outside 2 ps. The table
that it wrote was copied over ``eco/eco1_model_margins.csv``: 102 of its 132 entries moved, none by more
than 1.4 ps (revision B, ingress, SS). ``make views-eco1`` wrote the hand-off files again with it, and the
comparison ran once more::

   model_compare: A func SS: 1753 ports, model against flat setup +0.0 ps (scan_in[1]) to -68.2 ps (axi_rst_n), hold +0.0 ps (ing_data[12]) to -20.6 ps (s_axi_awaddr[9]), 0 outside 2 ps
   model_compare: B func SS: 1753 ports, model against flat setup +0.0 ps (scan_in[1]) to -67.1 ps (axi_rst_n), hold +0.0 ps (ing_data[12]) to -21.1 ps (pt_out[102]), 0 outside 2 ps
   model_compare: PASS 12 of 12 within 2 ps

The largest excess of the model over flat timing is 0.0 ps in every case, as in release 1.1. Each run
took about 7.5 minutes.

Speed grades
------------

The hand-off views carry constraints for both speed grades, and the comparison runs at both (commits
d1252f1 and a40f134). The layouts of release 1.4 did not exist yet, so the work was done on release 1.3's
layouts (the routed databases, views and
GDS of a build of 5c6c6fe) with release 1.3's sign-off folders of ``xbs_slice`` and ``xbs_slice_revb`` for
1.125 GHz. The 1.25 GHz levels were given sign-off's timing group alone on the same layouts::

   signoff run signoff/xbs_slice_g125.toml --only timing -j 2 --out build/signoff/xbs_slice_g125

and the same for ``xbs_slice_revb_g125``. Both reproduce the parasitics and library copies of the
1.125 GHz folders byte for byte (SPEF compared without the date line). These layouts were closed at
1.125 GHz, so both levels miss setup at 1.25 GHz, which the comparison does not judge::

   fail setup/func/SS: -0.03089 ns (at least 0), egr_ready[14] to g_egress[14].u_elastic_buffer.g_entry[3].u_gate.u_cell/ENA; 49 of 25098 endpoints miss, by 0.2629 ns in all
   figures: period_ns=0.8 setup_slack_ns=-0.03089 hold_slack_ns=0.005141 timed_endpoints=51894 exceptions=6 excepted_endpoints=8 max_delays_ns=0.8

Revision B gave -30.7 ps and +5.1 ps. Beside four full sign-off runs of other work, the two groups took
3,838 s and 3,667 s. The first run of revision B was stopped from outside after 53 minutes and was run
again.

Hand-off files
~~~~~~~~~~~~~~

``make views views-revb``, with ``-o`` for the routed databases and the layout GDS files and the release
views touched, rewrote the two ``handoff`` folders and the views lists and nothing else, in 14 s. The
1.125 GHz files are byte for byte those of release 1.3. The checks of the step print, for revision A:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - mode, corner
     - 1.125 GHz setup
     - 1.125 GHz hold
     - 1.25 GHz setup
     - 1.25 GHz hold
   * - ``func`` SS
     - 45.4 ps
     - 26.3 ps
     - -40.8 ps
     - 26.3 ps
   * - ``func`` TT
     - 176.2 ps
     - 11.9 ps
     - 90.0 ps
     - 11.9 ps
   * - ``func`` FF
     - 245.9 ps
     - 6.1 ps
     - 159.8 ps
     - 6.2 ps
   * - ``shift`` SS
     - 661.9 ps
     - 26.3 ps
     - 573.0 ps
     - 26.3 ps

Revision B lies within 2.5 ps of these. The ``shift`` setup moves by the 88.9 ps of the reset bound, which
is the worst path of that mode. The reset bound of every file is::

   set_max_delay 888.889 -from [get_ports {rst_n axi_rst_n}]    1.125 GHz, 12 files
   set_max_delay 800.000 -from [get_ports {rst_n axi_rst_n}]    1.25 GHz, 12 files

The timing models stay as they were. Revision A's ``func`` SS model written again at each grade from the
same database differs only in the two ``minimum_period`` arcs (``clk`` 832.40 and 829.70 ps, ``axi_clk``
758.36 and 752.96 ps), by the difference of the setup uncertainties. Written at 1.125 GHz it is byte for
byte the release model.

Comparison
~~~~~~~~~~

With the 1.25 GHz rows of the margin table a copy of the 1.125 GHz rows, the comparison passed at both
grades::

   model_compare: 1250 MHz A func SS: 1753 ports, model against flat setup +0.0 ps (scan_in[7]) to -61.6 ps (axi_rst_n), hold +0.0 ps (pt_in[224]) to -18.2 ps (s_axi_awaddr[5]), 0 outside 2 ps
   model_compare: 1250 MHz B func SS: 1753 ports, model against flat setup +0.0 ps (scan_in[7]) to -60.4 ps (axi_rst_n), hold +0.0 ps (egr_ready[1]) to -22.7 ps (pt_out[242]), 0 outside 2 ps
   model_compare: 1125 MHz: PASS 12 of 12 within 2 ps
   model_compare: 1250 MHz: PASS 12 of 12 within 2 ps
   model_compare: PASS 24 of 24 within 2 ps

The largest excess of the model over flat timing is +0.05 ps at both grades (``scan_in[15]`` hold,
revision A, ``func`` FF). The resets stay pessimistic on the model by 25.9 ps or more at 1.25 GHz and
28.6 ps or more at 1.125 GHz, so neither grade has a reset margin. The renewed table moved 16 of the 132
rows of 1.25 GHz by 0.1 ps, and 9 rows of 1.125 GHz by 0.1 ps, which is the rounding of the renewal.
This first table served these layouts only. Release 1.4 measured both grades again on its own layouts
(run record Release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - sessions
     - time
   * - ``make own-model-compare-1125``
     - 2
     - 981 s
   * - the 24 runs (``make model-compare-runs``)
     - 2
     - 1,720 s
   * - ``make own-model-compare`` with the renewed 1.25 GHz rows
     - 4
     - 978 s
   * - ``make own-case-model-compare``
     - 2
     - 206 s

The last full run, with the renewed 1.25 GHz rows in the hand-off files, passed 12 of 12 at each grade and 24 of
24 together. Its largest excess is +0.07 ps at 1.25 GHz (``scan_in[7]`` setup, revision A, ``func`` FF)
and +0.05 ps at 1.125 GHz. The table that it writes moves 7 rows of 1.25 GHz by 0.1 ps, each back to its value
before the renewal, so those rows swing by the rounding of the renewal.

Bad cases
~~~~~~~~~

The edited setup arc is found at both grades::

   model_compare: FAIL 2 of 2 outside 2 ps
     1125 MHz A func SS setup ing_data[5]: model 544.2 ps, flat 223.3 ps, model optimistic by 320.9 ps
     1250 MHz A func SS setup ing_data[5]: model 458.0 ps, flat 137.1 ps, model optimistic by 320.9 ps
   case model_compare: caught

The copy of a hand-off file with an unknown port is still refused at both revisions. Each new way of
failing was shown once on a bad input, and none of them passes or skips:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - input
     - message
   * - margin table without the 1.25 GHz rows, views step
     - ``no margins of revision A func SS at 1250 MHz``
   * - margin table without the grade column
     - ``the columns are not grade,revision,mode,corner,group,setup_ps,hold_ps``
   * - a margin of ``4x.8``
     - ``bad_number.csv:153: a margin is not a number``
   * - 1.125 GHz limits given to the 1.25 GHz files
     - ``clk in func: the limit of 888.9 ps is not the speed grade's 800.0 ps``
   * - missing limits file
     - ``signoff/xbs_slice_g125.limit.toml: no limits file``
   * - comparison without the grade's sign-off folder
     - ``model_compare: FAIL cannot run, build/signoff/xbs_slice_revb_g125/parasitics/SS.spef is missing``
   * - comparison without the grade's hand-off file
     - ``model_compare: FAIL cannot run, .../xbs_slice_g125_func_ss.sdc is missing``
   * - comparison without the grade's rows
     - ``model_compare: FAIL cannot run, no_1125.csv has no margins of revision A func SS at 1125 MHz``
   * - a slack of ``1O2.5`` in a run's table
     - ``model_compare: FAIL cannot run, .../b_func_tt.model.tsv:1356: '1O2.5' is not a number``
   * - comparison without the grade's report
     - ``model_compare: FAIL cannot run, build/signoff/xbs_slice_revb_g125/report.json is missing``
   * - 1.25 GHz limits judged at 1.125 GHz
     - ``model_compare: FAIL cannot run, clk in func: 888.889 ps is longer than the limit``

Reading the 1.125 GHz sign-off folder for the 1.25 GHz runs, which share its parasitics, is refused as
well, by the figures that the flat run must reproduce::

   1250 MHz A func SS: flat worst setup -30.89 ps is not sign-off's 55.30 ps

Not run
~~~~~~~

The layouts, synthesis and the timing models were not built again, and the views step ran with the
release models touched. The 1.25 GHz levels were given the timing group alone, so nothing else of their
sign-off was run.
