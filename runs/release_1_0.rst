Release 1.0
===========

Release 1.0 is commit 7b03163. The RTL is that of the second freeze (commit 412cd6f), and the layout of
both revisions is the one recorded since commit 0de6f33. Since then the testbench gained the saturation
check of ``EGR_DROPS`` and a fixed ``lane_faults`` stimulus, the locked limits gained the outline, and
each revision's hand-off views gained the GDS, the shift timing models, the hand-off constraints and
their checks.

Run
---

A clean clone of commit 7b03163, with ``build/`` a link to an empty folder, ran::

   make signoff SIGNOFF_ARGS=--release

It rebuilt both revisions from the RTL, revision B by its ECO, with the views of each, then ran sign-off
with the release bars on both configurations and the project's own checks. The run took 5,165 s, of
which synthesis, layout, the ECO, the views and their checks took 450 s. Sign-off compares the lock with the
locked limits, so the clone stood beside the project's usual checkout. The verdicts were::

   SIGNOFF PASS xbs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbs_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: 8 passed, 0 failed

The record check compared the run's main figures with ``runs/signoff.csv``, which a run of
``make signoff SIGNOFF_ARGS=--record`` on a clean clone of the same commit had written (SIGNOFF PASS at
both levels in 3,942 s, and the file came out unchanged). Sign-off refuses ``--record`` together with
``--release``, so the two runs were separate.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - revision A
     - revision B
   * - setup slack, worst mode and corner
     - +51.9 ps
     - +51.1 ps
   * - hold slack, worst mode and corner
     - +4.6 ps
     - +5.7 ps
   * - power at the workload (TT)
     - 113.1 mW
     - 113.4 mW
   * - static IR drop, worst rail
     - 1.29%
     - 1.29%
   * - synthesized cells, placed cells
     - 35,884, 45,301
     - 35,884, 45,301
   * - signal wire length
     - 362,370 um
     - 375,330 um
   * - instances added or moved by the ECO
     -
     - 0 added, 272 moved (0.60%)
   * - mutants caught (all, control logic)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - coverage (lines, branches)
     - 98.7%, 99.1%
     - 98.7%, 99.1%

.. list-table:: Own checks
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - scan shift
     - 16 of 16 chains shift, 12,150 scan flip-flops, chains of 79 to 805
   * - four states, RTL and routed netlist
     - 10 of 10 control outputs known after reset in both
   * - SLVT share
     - 2.8% (1,285 of 45,301 cells, limit 32%)
   * - placed size
     - 45,301 placed cells, 1.05 of the planned 43,000
   * - clock tree
     - skew 50.1 ps at SS and 26.6 ps at FF (limit 80 ps), ``axi_clk`` +7.3 ps from ``clk`` at the
       crossing registers (limit 20 ps)
   * - latency
     - 6 cycles from the boundary to word 0 (limit 8)
   * - floorplan
     - 61 and 111 checks passed on the floorplan and the routed DEF

Views
-----

Each revision's views were built into its own folder and listed by ``views.txt``: the GDS, the LEF
abstract, the routed netlist, the pin order, functional and shift timing models at SS, TT and FF, SPEF at
the three corners and six hand-off SDC files, 19 views in all. The hand-off constraints read without a
warning on their models, and a copy with an unknown port was refused, for both revisions. The pin orders
and abstracts compared as the chip's request states (``compare: PASS (0 faults)``). The integration notes
list the views and the figures from this run.

Not run
-------

Continuous integration ran on the same commit outside this run (``.ci/run`` in a clean clone with an empty
home, 5 passed in 723 s). The testbench ran at seeds 1 to 20 before the release, not in it. Sign-off drew
its usual sample of DRC windows (45 of the die's 224) and of mutants, and ran no antenna check, since ASAP7 has no antenna rules.
The hand-off timing models were compared with flat timing on one path only. The insertion delays
of the hand-off constraints are the views step's mean of the registers' arrivals, midway between early
and late (320.0 ps for ``clk`` at SS). Sign-off's own figure for the clock arrival (329.5 ps) was not
reconciled with it. No simulation with delays was
run, and the SRAM figures rest on its typical-only view.
