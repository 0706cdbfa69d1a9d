Release 1.5
===========

Release 1.5 adds the compact derivative ``xbs_slice_c``: release 1.4's RTL and function in a square die of
133.38 um for a chip that gives each of its 16 slices a slot of 133.5 um, closed and signed off at 1.125 GHz
with revision B's budgets. The base block of release 1.4 (commit 17e274a) is delivered unchanged beside it.
The floorplan study that chose the SRAM arrangement has a record of its own (Floorplan study of the compact
derivative).

Run
---

A clean clone of commit adc2e11, with ``build/`` a link to an empty folder, ran ``make all`` (834.6 s: both
blocks from the RTL, revision B by its ECO, every view, the DEF comparison and the pictures) and then
``make signoff SIGNOFF_ARGS=--release`` (12,885.7 s). Its routed DEFs are those of the record runs:
the base's ``61088977b372ba6e`` and ``b6f88ad0efbe2570`` (``make release-defs`` SAME, SAME) and the
derivative's ``7ac5f6dff640b686``, with the GDS ``ce4256008043a29d``. The three 1.125 GHz levels ran side by
side on 4 jobs each (12:53 to 14:07, 29 GB in use at the most read), then the two 1.25 GHz levels (to
15:27), with a CI check on another clone beside the second half::

   SIGNOFF PASS xbs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbs_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS xbs_slice_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbs_slice_g125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbs_slice_revb_g125: 30 passed; not applicable: antenna, rebuilt, levels, faults

At ``xbs_slice_c`` the record check passed 17 of 17 figures against the record run, and its figures are
that run's: setup +72.0 ps, hold +5.1 ps, 113.33 mW, 1.77%, 7,695.4 um2. The base levels gave release
1.4's figures (setup +108.8 ps at 1.125 GHz, hold +5.8 and +5.2 ps, 113.27 and 113.59 mW).

The own checks of the release run passed 11 of 11 for the base, with the model comparison 24 of 24 within 2
ps and the flag faults 11 of 11 caught (1,270 s), and 8 of 8 for the derivative::

   scan_shift: PASS 16 of 16 chains shift, 12153 of 12153 flops in the stitching report (each layout)
   slvt_share: PASS 3.1% SLVT, 1374 of 43739 cells (base); 3.8%, 1644 of 43828 cells (derivative)
   clock_skew SS: PASS 51.9 ps (base); 62.8 ps (derivative)
   clock_skew FF: PASS 32.1 ps (base); 37.0 ps (derivative)
   model_compare: PASS 24 of 24 within 2 ps (base); PASS 6 of 6 within 2 ps (derivative)
   own checks: 11 passed, 0 failed
   own checks: 8 passed, 0 failed

The hold cell tables give 1,834 cells in each base revision (235 register to register) and 2,119 in the
derivative (175), and the derivative's path excerpts are those of the record run line for line.

Base block unchanged
--------------------

The base's flow files moved into one library with a setup, floorplan, pin and clock file for each block.
``make release-defs`` compares both of the base's routed DEFs with release 1.4's digests. On this machine,
after a rebuild from an empty ``build/`` at commit 50f8ce3::

   SAME revision_a build/pnr/6_final.def 61088977b372ba6e release 61088977b372ba6e
   SAME revision_b build/eco/revb/6_final.def b6f88ad0efbe2570 release b6f88ad0efbe2570

A copy of revision A's DEF with one cell moved by one database unit fails the same comparison, in every run
of the step. The base's view commands are unchanged: ``make -n views views-revb own-model-compare
own-case-model-compare`` printed the same lines before and after the derivative's views were added, from an
empty build folder.

First sign-off of the derivative
--------------------------------

The first sign-off of ``xbs_slice_c`` ran on the layout that commit b46a1ca builds (router: 0 violations,
+31.2 ps setup and +7.0 ps hold in its own timer, 65 hold cells at route). Every check that had ended passed
except electrical, which failed on 18 pins, up to 463.6 ps of slew against the 320 ps limit, in ``func`` and
``shift``:

* an inverter that global placement's repair had put on ``scan_en`` drove four scan enables up to 95 um
  apart;
* the ``test_mode`` net reached the gates at the scan outputs over long wires.

The flow's slew repair had never seen either, since the functional case analysis holds ``scan_en`` and
``test_mode`` at 0 and the timer then treats both nets as constants. In the base the same nets stayed under
the limit. The machine was replaced before that run gave its verdict, so its report
is lost, and the figures above are those that had been read from it.

The fix is a setting of the block's setup file, ``repair_test_nets``, 1 in the derivative and 0 in the base:
while ``repair_design`` runs, the derivative releases the case analysis on both ports, so that their nets
are repaired like any other, and sets it again afterwards. A trial on a copy gave no slew or capacitance
violation, a clean router and +74.3 ps setup and +7.1 ps hold in the router's timer. The base rebuilt with
the changed library gives release 1.4's DEFs (above).

Record
------

The derivative was rebuilt from an empty ``build/`` at commit 50f8ce3 (whole flow in about 5 minutes, the
router ending with 0 violations) and signed off alone with ``--record``, on 4 jobs, in 4,149 s (with the derivative's views and own checks run beside it)::

   SIGNOFF PASS xbs_slice_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Main figures of the record run
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``xbs_slice_c``
     - release 1.4, ``xbs_slice_revb``
   * - setup slack at SS, 888.889 ps
     - +72.0 ps (``egr_ready[7]`` to an egress clock gate enable)
     - +108.8 ps
   * - hold slack at FF
     - +5.1 ps (``pair_data[26]`` of ingress port 1 to the write data of bank 0)
     - +5.2 ps
   * - hold slack at SS and TT
     - +18.6 and +12.3 ps
     -
   * - cell area of the placed cells
     - 7,695.4 um2 (+0.4% on 7,662.9)
     - 7,662.9 um2
   * - placed cells, synthesized cells
     - 43,828; 35,942
     - 43,739; 35,855
   * - wire length
     - 366,506 um
     - 376,221 um (revision A)
   * - power at the 1.125 GHz workload
     - 113.33 mW
     - 113.59 mW
   * - static IR drop, VDD and VSS
     - 1.77% and 1.23%
     - 1.19% (revision A)
   * - worst slew at SS
     - 218.4 ps at a port buffer (limit 320 ps)
     -
   * - mutants
     - 27 of 30, 19 of 20 (survivors 8, 26, 28 and 95)
     - the same

Of the 113.33 mW, the SRAMs draw 82.06 mW, the clock network 5.89 mW and leakage 1.06 mW. The wires are
2.6% shorter than the base's. The IR drop is higher than the base's 1.19%, with the worst point at bank 1's
clock buffer near the north-west corner; why it is higher was not analysed, and it stays under the 3% limit.

Own checks and reports
----------------------

On the same layout (``make compact-own-checks``, 8 checks):

::

   scan_shift: PASS 16 of 16 chains shift, 12153 of 12153 flops in the stitching report, 0 in no chain
   four_state: PASS 10 of 10 control outputs known after reset (build/c/pnr/6_final.v)
   slvt_share: PASS 3.8% SLVT, 1644 of 43828 cells (limit 32%), RVT 40225, LVT 1959
   placed_size: PASS 43828 placed cells, 1.00 of the planned 43728, and 8 macros
   clock_skew SS: PASS 62.8 ps over 12194 clk sinks (limit 80 ps, extracted)
   clock_match SS: PASS axi_clk +7.3 ps from clk at the crossing registers (limit 20 ps)
   clock_skew FF: PASS 37.0 ps over 12194 clk sinks (limit 80 ps, extracted)
   clock_match FF: PASS axi_clk +9.7 ps from clk at the crossing registers (limit 20 ps)
   floorplan: PASS 84 passed, 0 failed (1_floorplan.def)
   floorplan: PASS 134 passed, 0 failed (6_final.def)
   spare_cells: PASS 52 clusters, 728 cells (build/c/pnr/6_final.def)
   model_compare: 1125 MHz: PASS 6 of 6 within 2 ps

The earliest ``clk`` sink is the write clock of bank 7, at the south end of the middle column, and the
latest an ingress port register; the tree step clocks the banks 16.3 to 36.7 ps ahead of the mean register
(base 15.7 to 31.5 ps).

Timing by group at SS and FF (``make group-timing GROUP_TIMING_GRADE=1125 GROUP_TIMING_REVISIONS=C``, on
sign-off's parasitics) and the path excerpts (``make release-paths``) give every group positive:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - group
     - setup at SS
     - hold at FF
   * - register to register
     - +104.6 ps
     - +5.1 ps (into an SRAM)
   * - input to register
     - +89.2 ps (``egr_ready[1]``)
     - +6.6 ps (``scan_in[15]``)
   * - register to output
     - +112.1 ps
     - +36.5 ps
   * - SRAM read
     - +263.4 ps
     -
   * - ``axi_clk`` to ``clk``
     - +120.2 ps
     - +8.2 ps
   * - ``clk`` to ``axi_clk``
     - +259.5 ps
     - +10.7 ps

The crossings include the 50 ps allowed between the clock pins. The worst setup path at SS, from
``egr_ready[7]`` to an entry's clock gate enable in egress 7, passes one hold repair cell (``hold9163``) and
has 72.0 ps to spare in sign-off (69.0 ps in the report's own session).

Hold repair cells
-----------------

``make release-hold-cells`` counts the derivative as revision C, by the path that each cell feeds, with the
1.125 GHz workload for power:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - fed path
     - ``xbs_slice_c``
     - release 1.4, revision A
     - area and power, C
   * - ``ing_*`` inputs
     - 835
     - 717
     - 71.7 um2, 192.4 uW
   * - ``pt_in`` inputs
     - 529
     - 327
     - 42.3 um2, 143.4 uW
   * - SRAM inputs
     - 494
     - 461
     - 37.2 um2, 382.9 uW
   * - register to register
     - 175
     - 235
     - 11.8 um2, 17.5 uW
   * - ``sch_*`` inputs
     - 40
     - 46
     - 3.7 um2, 8.8 uW
   * - ``s_axi_*`` inputs
     - 30
     - 28
     - 1.9 um2, 0.1 uW
   * - ``scan_*`` and ``test_mode``
     - 8
     - 10
     - 0.6 um2, 1.7 uW
   * - ``egr_ready`` inputs
     - 7
     - 10
     - 0.4 um2, 0.2 uW
   * - register to scan input
     - 1
     - 0
     - 0.1 um2, 0.2 uW
   * - all
     - 2,119
     - 1,834
     - 169.6 um2, 747.2 uW

Of the 2,119, 75 and 1,925 came in the repairs after the clock tree, 46 at global route and 73 on the
extracted routes; the route stage left no end under its 7 ps margin, and none was held back by the 65 ps
setup margin. The ``ing_*`` and ``pt_in`` inputs take 320 more delay cells than in the base; those paths were
not read one by one. The register to register cells read by cause:

::

   cause                   cells   ends   area_um2   power_uW leakage_nW  slack_ps
   clock crossing             64     54       5.21       0.97       3.14      10.7
   late gated branch         111    111       6.55      16.55       3.06      12.0
   late capture branch         0      0       0.00       0.00       0.00         -
   direct hop                  0      0       0.00       0.00       0.00         -
   other                       0      0       0.00       0.00       0.00         -

The same two causes hold as in the base, where release 1.4's 235 were 155 late gated branches and 80
crossings (run record Register to register hold cells by cause): the gated capture branches of the deskew
banks, clocked after the launch, and the 58 ps of hold uncertainty between the clocks.

Views and model comparison
--------------------------

``make compact-views`` wrote the 22 views into ``build/c/views`` (integration notes, Compact derivative
xbs_slice_c), each hand-off file read with its model alone, and a copy with an unknown port refused. The
mean insertion delays are ``clk`` 277.8, 199.4 and 155.3 ps and ``axi_clk`` 296.9, 218.3 and 173.7 ps at SS,
TT and FF.

The model comparison first ran with revision C's margins at 0 (commit 50f8ce3) and found the model
optimistic in all six cases, by up to 49.0 ps of setup and 21.2 ps of hold. The margins it wrote became
revision C's rows of the margin table (commit adc2e11), and the comparison then passed::

   model_compare: 1125 MHz C func SS: 1753 ports, ... 0 outside 2 ps
   model_compare: 1125 MHz C shift SS: 1769 ports, ... 0 outside 2 ps
   model_compare: 1125 MHz: PASS 6 of 6 within 2 ps
   case model_compare: caught

The bad case edits one setup arc of the SS model (``ing_data[5]``), and the comparison fails at that port.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 50f8ce3 with an empty ``HOME`` passed its nine steps in 1,842 s,
the derivative's flow through global placement with its floorplan cases (87 s) and its early sign-off at
``xbs_slice_c`` (255 s) among them; the release run's build ran beside its last ten minutes. A second
clean clone, of commit 21a0bbc with every change to the flow of this release, passed the same nine steps in
1,961 s beside the release run's 1.25 GHz levels. The later
commits change the floorplan library without changing a routed DEF (commit d55495a: ``make release-defs``
SAME, SAME, the derivative's DEF ``7ac5f6dff640b686`` as before, and ``make check-cases
compact-check-cases`` catching every bad copy again), documents and records.

Not run
-------

* No chip tree was balanced against the derivative's insertion delays; no derivative chip is part of this
  project.
* A third SRAM arrangement was not laid out; the study's two candidates both routed without overflow.
* DRC ran on sign-off's sample of windows, as for the base.
