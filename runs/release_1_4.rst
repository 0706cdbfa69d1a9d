Release 1.4
===========

Release 1.4 adds a 1.25 GHz speed grade to ``xbs_slice``. The chip is sold in two grades from one set of
masks, sorted at test, so one new layout of each revision closes at 1.25 GHz and is signed off at both
grades: ``xbs_slice`` and ``xbs_slice_g125`` on revision A's routed database, ``xbs_slice_revb`` and
``xbs_slice_revb_g125`` on revision B's, which the ECO script builds from revision A. The function is
release 1.3's, with the locked testbench unchanged. Release 1.3 (commit 5c6c6fe) stays buildable from its
own commit.

Run
---

A clean clone of commit 17e274a, with ``build/`` a link to an empty folder, ran ``make all`` (451.7 s) and
then ``make signoff SIGNOFF_ARGS=--release`` (6,446 s), with nothing else on the machine. Its routed DEFs
and GDS are those of the record run, byte for byte. The four levels ran side by side on 4 jobs each, and
three passed::

   SIGNOFF PASS xbs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbs_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS xbs_slice_g125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The machine ran out of memory about 8 minutes in, and the kernel killed the sign-off process of
``xbs_slice_revb_g125`` (5.6 GB resident; the others were near 8 GB each). That level left no verdict.
It was run again alone, with the same command, from the same checkout and build (3,658 s, 8.6 GB at most)::

   SIGNOFF PASS xbs_slice_revb_g125: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff`` now runs the levels two at a time, both revisions of one grade side by side.

The own checks of the release run passed 10 of 11. The model comparison could not run then, since the
report of ``xbs_slice_revb_g125`` was missing, and it was run again in the same checkout once that level
had passed (974 s)::

   scan_shift: PASS 16 of 16 chains shift, 12153 of 12153 flops in the stitching report, 0 in no chain
   four_state: PASS 10 of 10 control outputs known after reset (RTL, and build/pnr/6_final.v)
   slvt_share: PASS 3.1% SLVT, 1374 of 43739 cells (limit 32%)
   placed_size: PASS 43739 placed cells, 1.00 of the planned 43756, and 8 macros
   clock_skew SS: PASS 51.9 ps over 12200 clk sinks (limit 80 ps, extracted)
   clock_skew FF: PASS 32.1 ps over 12200 clk sinks (limit 80 ps, extracted)
   clock_match SS: PASS axi_clk +0.3 ps from clk at the crossing registers (limit 20 ps)
   clock_match FF: PASS axi_clk +10.1 ps from clk at the crossing registers (limit 20 ps)
   latency: PASS 6 cycles from the boundary to word 0 (limit 8)
   floorplan: PASS 61 passed, 0 failed (1_floorplan.def), 111 passed, 0 failed (6_final.def)
   spare_cells: PASS 55 clusters, 770 cells (both revisions)
   model_compare: PASS 24 of 24 within 2 ps (12 of 12 at each grade; run again after the last level)
   flag_faults: PASS 11 of 11 faults caught, clean copy passes, 900 s

The path reports, the hold repair cells and the timing by group at both grades were written from the
release run's parasitics; revision B's paths and the 1.25 GHz group timing were written again after its
level had passed. Their figures are those given below for the record run, to the 0.1 ps and the cell.
The views step held the insertion delays within 10 ps of release 1.2's in both revisions.

After the release run, ``.ci/run`` on a clean clone of commit 304bc24 with an empty ``HOME`` passed its
seven steps (testbench, sign-off of function, flow through global placement with its checks, equivalence
of the placed netlist, and sign-off's early check at ``xbs_slice``, ``xbs_slice_g125`` and
``xbs_slice_revb_g125``) in 1,252 s.

Record
------

The figures in ``runs/signoff.csv`` come from ``--record`` runs on the layouts of commit 7b922be (revision
A DEF ``61088977b372ba6e``, revision B ``b6f88ad0efbe2570``, GDS ``6dd06ce6800dc4fc`` and
``f526b64b457acccf``, first 16 digits of SHA-256), in three parts:

* the RTL checks (design, bench, coverage, mutants) of all four levels side by side on 2 jobs each, once
  the RTL was frozen (20 minutes, 4 passed at each level);
* every other check of all four levels side by side on 4 jobs each (4,077 to 4,589 s, up to 8.1 GB
  each). All passed but ``goals``, whose throughput goal needs the bench figure of the first part, and
  power and drop at the two 1.25 GHz levels, whose workload was named as plusargs, which sign-off refused
  (``power.workload is plusargs, or one of the bench's runs``);
* power and drop of the two 1.25 GHz levels again with the workload named as the bench run
  ``test=workload,period_ns=0.8`` (457 and 618 s, both passed).

On the same layouts the model comparison failed 24 of 24, as expected with the margins of release 1.3's
layouts, and its measured margins became the new table (``flow/model_compare_margins.csv``, all 132
entries of each grade moved, by up to 11.0 ps setup and 7.2 ps hold). With them the comparison passed 12 of 12 within 2 ps at each grade (24 of 24) in the working copy,
after ``make views views-revb`` had written the hand-off files again (1,075 s).

First timing at the grade
-------------------------

Before anything changed, both routed layouts of release 1.3 were timed with the 1.25 GHz constraints by
path group (run record First timing of the 1.25 GHz grade by path group). Revision A failed 48 setup ends
at SS (TNS -386.9 ps) and revision B 46, in four groups: ``egr_ready`` to clock gate enables (15 ends,
-29.2 ps; 23 ends and -31.1 ps from sign-off's reference register), register to register (29 ends,
-23.5 ps, ``last_stamp`` to ``position`` in the ingress ports), ``egr_ready`` to registers (2 ends, -6.1
ps) and ``axi_clk`` to ``clk`` (2 ends, -1.9 ps). No hold end failed. Revision B's ECO cost 2.4 ps on the
crossing and 8.7 ps on register to output, which revision A's groups had to keep in hand (design review,
DR-41).

Closure
-------

Three changes closed the grade, each from a report.

* RTL (run record RTL freeze, Fourth freeze). Each entry's clock gate enable of the elastic buffer is
  decoded from registers for both cases, and ``egr_ready`` selects between the two, as it already did for
  every other next state (DR-40). No register was added; the RTL is proved against release 1.3's.
* Constraints and flow. The constraints take each grade's periods and typed uncertainties from one file,
  and the flow closes with the 1.25 GHz constraints from synthesis on (35,855 cells, -18.1 ps on the
  synthesis estimate). The repairs after the clock tree took every group positive (+23.9 ps after the tree,
  +17.6 ps on global routes, +17.8 ps extracted), with 6,799 cells swapped in threshold voltage and the
  SLVT share at 3.1%.
* Clock tree. The tree builder left a BUFx2 above two SRAM clock buffers, which made 150 ingress
  registers 40 ps late (skew 66.1 ps at SS after the tree). A tree buffer weaker than BUFx10 there is now
  made a BUFx12f, and the skew after the tree fell to 42.8 ps, with 1,617 hold cells in that stage instead
  of 1,854.
* Slew. Sign-off's extraction put four scan output gates and one buffer on the ``test_mode`` net up to 13
  ps over the 320 ps limit at SS, which the flow's estimate had under. Global route now repairs slew to
  10% under the limits, which added two buffers on that net.

Timing by group
---------------

``make group-timing`` on sign-off's parasitics of the record run, setup at SS in ps (no end fails in any
group at either grade; the router's timer, whose port groups differ from sign-off's by about 2 ps):

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 22

   * - group
     - 1.3, 800 ps, A
     - A, 800 ps
     - B, 800 ps
     - A, 888.9 ps
     - worst path at 800 ps (revision A)
   * - ``egr_ready`` to clock gate enables
     - -29.2
     - +34.9
     - +34.1
     - +121.1
     - ``egr_ready[6]`` to ``g_egress[6]`` entry 1 gate
   * - ``egr_ready`` to registers
     - -6.1
     - +37.3
     - +36.4
     - +123.4
     - ``egr_ready[9]`` to ``write_pointer[1]``
   * - other inputs to ``clk`` registers
     - +79.9
     - +83.6
     - +82.0
     - +169.8
     - ``sch_data[13]`` to ``word_data[13]``
   * - register to register, ``clk``
     - -23.5
     - +22.5
     - +22.5
     - +108.6
     - ``ingress_resyncs[10][0]`` to ``[10][3]``
   * - register to SRAM inputs
     - +36.6
     - +99.9
     - +99.9
     - +186.1
     - ``write_turn`` to ``wdata_in[10]``, ``g_deskew[2]``
   * - SRAM read
     - +164.1
     - +179.4
     - +179.4
     - +265.6
     - ``rdata_out[4]`` to ``match[1]``, ``g_deskew[2]``
   * - register to outputs, ``clk``
     - +43.0
     - +57.1
     - +49.1
     - +143.3
     - ``egr_data[27]`` (B: ``pt_out[30]``)
   * - ``axi_clk`` to ``clk``
     - -1.9
     - +73.8
     - +72.6
     - +160.0
     - ``link_phase`` to ``port_enable[13]``
   * - ``clk`` to ``axi_clk``
     - +211.5
     - +216.8
     - +216.0
     - +300.3
     - ``link_error`` to ``s_axi_rdata[24]``
   * - ``axi_clk`` register to register
     - +1004.1
     - +882.4
     - +876.1
     - +1054.7
     - ``state[2]`` to ``link_address[5]``
   * - inputs to ``axi_clk`` registers
     - +329.9
     - +326.0
     - +322.4
     - +498.3
     - ``s_axi_awvalid`` to ``state[0]``
   * - ``axi_clk`` registers to outputs
     - +471.1
     - +473.0
     - +468.7
     - +645.4
     - ``s_axi_rdata[11]``
   * - reset bound
     - +734.6
     - +735.7
     - +735.1
     - +824.6
     - ``axi_rst_n`` to its synchronizer

Revision B's cost on each group is now 8.0 ps on register to output and 1.2 ps on the crossing, inside
revision A's margins. Hold at FF is the same at both grades: +5.4 ps at the worst group in this timer
(``ing_data`` to the input registers), and sign-off gives +5.8 ps (revision A) and +5.2 ps (revision B).
Sign-off's own worst slacks are +22.6 ps at 800 ps and +108.8 ps at 888.9 ps in both revisions. The worst
setup path carries no hold repair cell (``make release-paths``).

Hold repair cells
-----------------

``make release-hold-cells`` counts as release 1.3 counted, with the 1.125 GHz workload for power; hold does
not depend on the grade. Both revisions hold the same 1,834 cells.

.. list-table:: Hold repair cells by the path they feed, revision A (revision B the same)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - fed path
     - release 1.3
     - release 1.4
     - area, 1.4
     - power, 1.4
   * - register to scan input
     - 0
     - 0
     - 0
     - 0
   * - ``ing_*`` inputs
     - 862
     - 717
     - 60.7 um2
     - 162.9 uW
   * - ``pt_in`` inputs
     - 280
     - 327
     - 30.3 um2
     - 93.3 uW
   * - SRAM inputs
     - 598
     - 461
     - 35.3 um2
     - 356.2 uW
   * - register to register
     - 94
     - 235
     - 15.6 um2
     - 20.0 uW
   * - ``sch_*`` inputs
     - 49
     - 46
     - 3.8 um2
     - 9.7 uW
   * - ``egr_ready`` inputs
     - 16
     - 10
     - 0.6 um2
     - 0.2 uW
   * - ``scan_*`` and ``test_mode``
     - 10
     - 10
     - 0.7 um2
     - 2.4 uW
   * - ``s_axi_*`` inputs
     - 25
     - 28
     - 1.8 um2
     - 0.1 uW
   * - all
     - 1,934 (159.4 um2, 759.5 uW)
     - 1,834
     - 148.9 um2
     - 644.7 uW

Register to register rose from 94 to 235. The repairs for 800 ps resized 9,330 cells after the tree, 6,799 of
them to another threshold voltage, which shortens short paths too; that is the likely cause, but those 235
paths were not read one by one. (Read later, path by path, in run record Register to register hold cells by
cause: they are 155 cells on the deskew banks' late gated capture branches and 80 on crossings between the
clocks, so the likely cause named here does not hold.) The 65 ps setup margin of hold repair stayed (DR-43). The route stage counts
the ends left under its 7 ps margin on the extracted routes and those of them that the setup margin held back:
none was left under the margin (``route: 0 hold ends under 7.0 ps, 0 of them held back by the setup margin``);
184 ends lie under 12 ps, none of them with less than 65 ps of setup slack, so no end needed a delay cell of
its own.

Clock trees
-----------

``own-clock-tree`` on the extracted routes, over every ``clk`` sink with the SRAM clock pins:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - skew at SS, FF
     - 45.0, 24.8 ps
     - 51.9, 32.1 ps
   * - ``axi_clk`` against ``clk`` at the crossing registers, SS and FF
     - -0.3, +6.3 ps
     - +0.3, +10.1 ps
   * - mean insertion against release 1.2's, SS, TT, FF (revision A)
     - ``clk`` -2.7, -2.0, -1.5; ``axi_clk`` -6.2, -5.6, -5.4 ps
     - ``clk`` +2.9, +2.0, +1.6; ``axi_clk`` -4.3, -2.1, -1.0 ps

The earliest sink is the write clock of ``g_deskew[6]``'s SRAM (281.7 ps at SS) and the latest an ingress
input register (333.6 ps). No register is clocked apart from its tree, and there is no intended offset.
Revision B's insertion lies within 3.9 ps of release 1.2's.

Power and area
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - power at the 1.125 GHz workload, A and B
     - 113.46, 113.78 mW
     - 113.27, 113.59 mW
   * - power at the 1.25 GHz workload (``+period_ns=0.8``), A and B
     - (not measured)
     - 126.09, 126.45 mW
   * - IR drop at 1.125 and 1.25 GHz
     - 1.27%
     - 1.19%, 1.32%
   * - cell area of the placed cells
     - 7,679.2 um2
     - 7,662.9 um2
   * - placed cells
     - 43,215
     - 43,739
   * - SLVT share (both revisions)
     - 2.6%
     - 3.1% (1,374 cells)
   * - scan hops, summed distance between the flip-flops
     - 34.7 mm
     - 32.3 mm

Power at 1.125 GHz is within the 2% bar of this release and meets release 1.3's target in revision B, but
not in revision A (below 113.2 mW), which stays open in ``signoff/pending``. Since this release's bar was
not at risk, chains ordered leaf to nearest leaf within a subtree were not tried.

Rebuild of release 1.3
----------------------

A clean clone of commit 5c6c6fe with an empty ``build/`` ran ``make all`` (474.5 s, no sign-off). Its
routed DEFs are those of release 1.3 (revision A ``48df6b2dac9a80ee``, revision B ``bac504259c37f1fd``).
Its views are the reference of ``make compare-views-1-3``: the pin order (1,799 pins) and the abstract
(1,801 LEF pins, size and obstructions) of each revision of release 1.4 are identical to release 1.3's,
and the copies with one ingress pin moved 0.9 um fail the comparison.

Not run
-------

* Chains ordered leaf to nearest leaf within a subtree, which the power target of release 1.3 could use,
  were not tried.
* The 235 register to register hold cells were not read path by path.
* TT setup and SS hold were judged by sign-off only; the timing by group covers SS setup and FF hold.
* DRC ran on sign-off's sample of 45 of the die's 224 windows.
