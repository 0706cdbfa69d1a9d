Release 1.1
===========

Release 1.1 is commit b7ce9db. The RTL is that of the second freeze (commit 412cd6f), and the synthesized
netlist is the one of release 1.0 (commit 7b03163). Since then revision A gained 54 clusters of spare cells,
placed after global placement with the spare flip-flops on the clock tree, and the route stage repairs hold
once more on the extracted routes where they come out below 3 ps (not needed here, 5.9 ps in the flow's
own extraction). Revision B was built by its ECO script on the new base. The hand-off constraints gained
a margin for each port group and a new reset bound, each revision's views gained the spare list, and the
own checks gained the spare check and the comparison of the timing models with signed-off flat timing.

Run
---

A clean clone of commit b7ce9db, with ``build/`` a link to an empty folder, ran::

   make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=7

It rebuilt both revisions from the RTL, revision B by its ECO, with the views of each, then ran sign-off
with the release bars on both configurations, the project's own checks, and the path excerpts and hold
cell counts below. It took 6,692 s (1 h 52 min, at most 8.7 GB in one process), of which synthesis,
layout, the ECO and the views took about 8 minutes. A second clean clone of the same commit ran
``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=7`` at the same time, so both runs took longer than
one alone (the pre-release run of the same layout on commit 3571ad2 took 4,783 s on its own). The
verdicts were::

   SIGNOFF PASS xbs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbs_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   model_compare: PASS 12 of 12 within 2 ps
   own checks: 10 passed, 0 failed

The record run gave SIGNOFF PASS at both levels (28 and 29 checks, record left out) and own checks 10 of
10 in 6,249 s, and wrote this layout's figures into ``runs/signoff.csv``, which is committed after the
release. The release run's record check compared its figures with the file as it stood at the release
commit (release 1.0's figures, each within 2%). Sign-off refuses ``--record`` together with
``--release``, so the two runs were separate. The routed DEF of revision A is the same, byte for byte, in
both runs and in the pre-release run.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - revision A
     - revision B
     - release 1.0 (A, B)
   * - setup slack, worst mode and corner
     - +56.2 ps
     - +54.2 ps
     - +51.9, +51.1 ps
   * - hold slack, worst mode and corner
     - +5.6 ps
     - +6.7 ps
     - +4.6, +5.7 ps
   * - power at the workload (TT)
     - 113.2 mW
     - 113.6 mW
     - 113.1, 113.4 mW
   * - static IR drop, worst rail
     - 1.25%
     - 1.25%
     - 1.29%, 1.29%
   * - synthesized cells, placed cells
     - 35,884, 45,799
     - 35,884, 45,799
     - 35,884, 45,301
   * - signal wire length
     - 363,355 um
     - 376,358 um
     - 362,371, 375,326 um
   * - instances added or moved by the ECO
     -
     - 0 added, 272 moved (0.59%)
     - 0 added, 272 moved (0.60%)
   * - mutants caught (all, control logic)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - the same
   * - coverage (lines, branches)
     - 98.7%, 99.1%
     - 98.7%, 99.1%
     - the same

.. list-table:: Own checks
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - scan shift
     - 16 of 16 chains shift, 12,150 scan flip-flops, 108 spare flip-flops left out
   * - four states, RTL and routed netlist
     - 10 of 10 control outputs known after reset in both
   * - SLVT share
     - 2.7% (1,244 of 45,799 cells, limit 32%)
   * - placed size
     - 45,799 placed cells, 1.05 of the planned 43,756
   * - clock tree
     - skew 43.1 ps at SS and 19.2 ps at FF over 12,195 ``clk`` sinks (limit 80 ps), ``axi_clk`` +5.6 ps
       at SS and +14.9 ps at FF from ``clk`` at the crossing registers (limit 20 ps)
   * - latency
     - 6 cycles from the boundary to word 0 (limit 8)
   * - floorplan
     - 61 and 111 checks passed on the floorplan and the routed DEF
   * - spare cells
     - 54 clusters, 756 cells in place in both revisions
   * - timing models against flat timing
     - 12 of 12 within 2 ps

Spare cells
-----------

The flow placed 54 clusters, 50 on the grid and four beside the pass-through rows, with 648 spares and
108 tie cells. The 756 cells are 1.65% of the 45,799 placed cells, the spares alone 1.41%. The spare
check found every cell of the placement plan in place, on its ties, with open outputs and the flip-flops
on the ``clk`` tree, in both revisions. Its bad cases (a spare removed, a spare output on ``rst_n``) and
the new scan case (a functional flip-flop left without its scan cell) were caught when
``make own-checks-cases`` ran on the same layout beside the release, with this run's sign-off outputs for
the edited timing model (``bad cases: 11 caught, 0 missed``). The spare
flip-flops draw 0.14 mW of clock power, and the other spares nothing that counts.

Against release 1.0, setup gained 4.3 ps and hold 1.0 ps at revision A. Skew fell from 50.1 to 43.1 ps at
SS and the mean clock arrival of ``clk`` at SS from 329.5 to 296.0 ps, because the tree was built again
with the 108 new sinks. The trial metal-only change is recorded in Trial metal-only change on the spare
cells.

Timing models against flat timing
---------------------------------

The comparison timed every port bit of both revisions in both modes at SS, TT and FF, flat with this
run's sign-off parasitics and on the model under its hand-off constraints. The model is nowhere more than
the 2 ps tolerance above flat timing, and the largest excess in the run is 0.0 ps. Lines of revision A::

   model_compare: A func SS: 1753 ports, model against flat setup +0.0 ps (s_axi_wstrb[2]) to -68.2 ps (axi_rst_n), hold +0.0 ps (sch_valid) to -20.5 ps (s_axi_awaddr[9]), 0 outside 2 ps
   model_compare: A func FF: 1753 ports, model against flat setup +0.0 ps (egr_ready[5]) to -61.5 ps (axi_rst_n), hold +0.0 ps (pt_in[223]) to -10.3 ps (s_axi_awaddr[9]), 0 outside 2 ps
   model_compare: B func SS: 1753 ports, model against flat setup +0.0 ps (sch_data[13]) to -67.0 ps (axi_rst_n), hold +0.0 ps (pt_in[223]) to -21.1 ps (pt_out[102]), 0 outside 2 ps

The margins behind this result were measured on the same layout before the release (run record
Timing models against signed-off flat timing, Release 1.1 layout), where the release 1.0 margins left the
model up to 8.4 ps above flat timing.

Paths
-----

``make release-paths`` in the same run excerpted the two worst paths from sign-off's own reports and
timed the worst path of each group in a session per corner on sign-off's parasitics and the flow's
constraints. That session differs from sign-off by 0.4 ps on revision A's worst setup path and by 2.9 ps on
revision B's, because the place-and-route tool's timer, which runs it, takes another register as the
reference of the port budgets (run record Timing models against signed-off flat timing).

.. list-table:: Worst path of each group, revision A
   :header-rows: 1
   :widths: 24 40 36 10

   * - group
     - from
     - to
     - slack
   * - setup at SS, sign-off
     - ``egr_ready[15]``
     - ``g_egress[15].u_elastic_buffer.write_pointer[1]``
     - +56.2 ps
   * - register to register setup
     - ``u_schedule_queue.counter_next[1]``
     - ``u_schedule_queue.slot_older[6]``
     - +63.8 ps
   * - input to register setup
     - ``egr_ready[15]``
     - ``g_egress[15].u_elastic_buffer.write_pointer[1]``
     - +55.8 ps
   * - register to output setup
     - ``g_egress[2].u_elastic_buffer.egr_data[7]``
     - ``egr_data[71]``
     - +136.2 ps
   * - SRAM read setup
     - ``g_deskew[0].u_deskew_bank.u_sram.u_macro``
     - ``g_deskew[0].u_deskew_bank.match[1]``
     - +238.4 ps
   * - hold at FF, sign-off
     - ``s_axi_wstrb[2]``
     - ``u_axi_lite_slave.link_wstrb[2]``
     - +5.6 ps
   * - register to register hold
     - ``g_egress[4].u_elastic_buffer.g_entry[1].stored[5]``
     - ``u_crossbar.out_data[149]``
     - +6.8 ps
   * - input to register hold
     - ``s_axi_wstrb[2]``
     - ``u_axi_lite_slave.link_wstrb[2]``
     - +5.4 ps
   * - register to output hold
     - ``u_pass_through.data_out[178]``
     - ``pt_out[178]``
     - +41.6 ps
   * - SRAM input hold
     - ``g_deskew[7].u_deskew_bank.read_address[1]``
     - ``g_deskew[7].u_deskew_bank.u_sram.u_macro``
     - +13.4 ps

Revision B has the same worst paths at sign-off except its worst hold, register to register
(+6.7 ps, from ``g_egress[4].u_elastic_buffer.g_entry[1].stored[5]`` to ``u_crossbar.out_data[149]``), and
its register to output setup is ``pt_out[164]`` at +116.4 ps, which the moved pins lengthen. The worst setup
path enters at ``egr_ready[15]`` with the full 400 ps of its budget, and the hold cells that port's
minimum delay of 0 calls for stand on it too (``hold10700``, ``hold6799``). Setup at SS, as the session
timed it::


   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock clk (rise edge)
                         321.5  321.5   clock network delay (propagated)
                         400.0  721.5 ^ input external delay
        1    0.7   11.5    2.7  724.2 ^ egr_ready[15] (in)
        1    0.6   10.7   24.9  749.1 ^ port_buffer4047/Y (BUFx2_ASAP7_75t_R)
        2    1.7   16.2   20.5  769.6 ^ g_egress[15].u_elastic_buffer._429_/Y (OR2x2_ASAP7_75t_SL)
        2    1.3   15.9   29.8  799.4 ^ hold10700/Y (BUFx2_ASAP7_75t_R)
        1    0.6   20.6   31.1  830.5 ^ hold6799/Y (HB1xp67_ASAP7_75t_R)
       33   36.8   85.7   53.1  883.6 ^ rebuffer1580/Y (BUFx5_ASAP7_75t_SL)
        1    0.6   23.5   53.9  937.5 ^ g_egress[15].u_elastic_buffer._636_/Y (AO32x1_ASAP7_75t_R)
        2    1.3   19.2   18.7  956.2 v g_egress[15].u_elastic_buffer._637_/Y (INVx1_ASAP7_75t_R)
        2    1.4   20.8   48.5 1004.7 v g_egress[15].u_elastic_buffer._638_/Y (OA211x2_ASAP7_75t_L)
        1    0.6   18.0   46.0 1050.7 v g_egress[15].u_elastic_buffer._639_/Y (AO332x1_ASAP7_75t_L)
                   18.0    0.0 1050.8 v g_egress[15].u_elastic_buffer.write_pointer[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                               1050.8   data arrival time

                         888.9  888.9   clock clk (rise edge)
                         266.0 1154.9   clock network delay (propagated)
                         -26.7 1128.2   clock uncertainty
                           0.0 1128.2   clock reconvergence pessimism
                               1128.2 ^ g_egress[15].u_elastic_buffer.write_pointer[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                         -21.6 1106.6   library setup time
                               1106.6   data required time
   -------------------------------------------------------------------------
                               1106.6   data required time
                               -1050.8   data arrival time
   -------------------------------------------------------------------------
                                 55.8   slack (MET)

The worst hold path is an AXI4-Lite input, as in release 1.0. Hold at FF, as the session timed it::


   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock axi_clk (rise edge)
                         163.5  163.5   clock network delay (propagated)
                           0.0  163.5 v input external delay
        1    0.8    5.3    1.1  164.6 v s_axi_wstrb[2] (in)
        1    5.8   19.3   17.6  182.2 v port_buffer6139/Y (BUFx2_ASAP7_75t_R)
        1    0.9    6.8   20.3  202.5 v u_axi_lite_slave._270_/Y (AO32x1_ASAP7_75t_R)
                    6.8    0.1  202.6 v u_axi_lite_slave.link_wstrb[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                202.6   data arrival time

                           0.0    0.0   clock axi_clk (rise edge)
                         187.3  187.3   clock network delay (propagated)
                           8.0  195.3   clock uncertainty
                           0.0  195.3   clock reconvergence pessimism
                                195.3 ^ u_axi_lite_slave.link_wstrb[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                           1.9  197.2   library hold time
                                197.2   data required time
   -------------------------------------------------------------------------
                                197.2   data required time
                               -202.6   data arrival time
   -------------------------------------------------------------------------
                                  5.4   slack (MET)

Hold repair cells
-----------------

``make release-hold-cells`` counts the cells that hold repair added (named ``hold<n>``, none of them in
the placed database before repair), sorts each by the worst hold path through it at FF, and sums their
Liberty area and their power at TT with the workload activity of sign-off's power check.

.. list-table:: Hold repair cells, revision A
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - fed path
     - cells
     - area
     - power
     - leakage
   * - ``ing_*`` inputs
     - 1,170
     - 89.7 um2
     - 256.4 uW
     - 25.6 nW
   * - ``pt_in`` inputs
     - 695
     - 51.2 um2
     - 172.3 uW
     - 15.7 nW
   * - SRAM inputs
     - 650
     - 48.3 um2
     - 494.1 uW
     - 18.9 nW
   * - ``sch_*`` inputs
     - 68
     - 5.3 um2
     - 14.4 uW
     - 1.6 nW
   * - ``egr_ready`` inputs
     - 50
     - 2.9 um2
     - 0.2 uW
     - 2.6 nW
   * - ``scan_*`` and ``test_mode``
     - 27
     - 2.1 um2
     - 5.7 uW
     - 0.6 nW
   * - ``s_axi_*`` inputs
     - 23
     - 1.4 um2
     - 0.0 uW
     - 1.2 nW
   * - register to scan input
     - 1,347
     - 78.7 um2
     - 75.1 uW
     - 49.2 nW
   * - register to register
     - 292
     - 18.3 um2
     - 38.1 uW
     - 9.2 nW
   * - all
     - 4,322
     - 298.0 um2
     - 1.06 mW
     - 124.6 nW

The clock tree stage added 3,275 of them and the global route stage 1,047, and detailed routing none.
They are 9.4% of the placed cells, 3.8% of the cell area and 0.9% of the power. The ports' minimum input
delay of 0 from the mean clock arrival takes 2,033 cells at the ports and the SRAMs' 50 ps input hold
another 650. Revision B has the same 4,322 cells. Release 1.0 had 4,185 (294.4 um2, 0.96 mW), and the
first route record's ``DEPTH`` 4 trial 2,926 at the clock tree stage alone. This is the measured basis for
a later recovery of hold cells.

Equivalence points of the vote
------------------------------

Sign-off's rtl check passed on both revisions with the note::

   note: not a full proof: 81 of 38459 compare points rest on 20000 random cycles (u_vote.disagree_last[0], u_vote.disagree_last[10], u_vote.disagree_last[11] and 78 more)

These are the same 81 points as in release 1.0. The run record Equivalence points of the vote gives the
cause, two population counts and their comparison built by synthesis as one adder tree that the check's
solver does not settle within its limit, and the proof. The miters of this run's rtl check were proved
unsatisfiable by the equivalence checker's solver (23.7 s for revision A, 22.6 s for revision B), and the
project's equivalence step proved both routed netlists of this layout equal to the RTL at every output
and SRAM pin. Sign-off's own check therefore still prints the note, and the design is signed off with it.

Views
-----

Each revision's views were built into its own folder and listed by ``views.txt``: the GDS, the LEF
abstract, the routed netlist, the pin order, the spare list, functional and shift timing models at SS,
TT and FF, SPEF at the three corners and six hand-off SDC files, 20 views in all. The hand-off
constraints read without a warning on their models, and a copy with an unknown port was refused, for
both revisions. The pin orders and abstracts compared as the chip's request states
(``compare: PASS (0 faults)``, 272 ``pt_out`` pins moved and 1,527 identical).

Not run
-------

Continuous integration ran on the same commit outside this run (``.ci/run`` in a clean clone with an
empty home, 5 passed). The bad cases of the own checks ran on the same layout outside this run, not in
it. The testbench ran at seed 1 only, as sign-off runs it; the seed sweep of release 1.0 was not
repeated. Sign-off drew its usual sample of DRC windows (45 of the die's 224) and of mutants, and ran no
antenna check, since ASAP7 has no antenna rules. The trial metal-only change was not part of this run.
No simulation with delays was run, and the SRAM figures rest on its typical-only view.
