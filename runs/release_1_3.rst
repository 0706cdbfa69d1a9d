Release 1.3
===========

Release 1.3 builds the next base layers of ``xbs_slice`` and ``xbs_slice_revb`` from the RTL, which now
carries change 1 of release 1.2 (the ``SCH_STATUS`` flags and ``ID`` ``0x58425302``; run record RTL
freeze, Third freeze). Its purpose is to recover what release 1.1's layout spent on hold repair, 4,322
delay cells in each revision, at their causes in the clock and scan plan, with every target of the
specification met and the outside of both revisions unchanged. The two levels ship. Release 1.2 (commit
eea9923) stays buildable from its own commit.

Run
---

A clean clone of commit 5c6c6fe, with ``build/`` a link to an empty folder, ran ``make all`` (393 s)
and then ``make signoff SIGNOFF_ARGS=--release`` (5,304 s), with nothing else on the machine. The two levels
were signed off side by side on 4 jobs each (3,400 and 3,490 s)::

   SIGNOFF PASS xbs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbs_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks then passed 11 of 11::

   scan_shift: PASS 16 of 16 chains shift, 12153 of 12153 flops in the stitching report, 0 in no chain
   four_state: PASS 10 of 10 control outputs known after reset (RTL, and build/pnr/6_final.v)
   slvt_share: PASS 2.6% SLVT, 1129 of 43215 cells (limit 32%)
   placed_size: PASS 43215 placed cells, 0.99 of the planned 43756, and 8 macros
   clock_skew SS: PASS 45.0 ps over 12198 clk sinks (limit 80 ps, extracted)
   clock_skew FF: PASS 24.8 ps over 12198 clk sinks (limit 80 ps, extracted)
   clock_match SS: PASS axi_clk -0.3 ps from clk at the crossing registers (limit 20 ps)
   clock_match FF: PASS axi_clk +6.3 ps from clk at the crossing registers (limit 20 ps)
   latency: PASS 6 cycles from the boundary to word 0 (limit 8)
   floorplan: PASS 61 passed, 0 failed (1_floorplan.def), 111 passed, 0 failed (6_final.def)
   spare_cells: PASS 54 clusters, 756 cells (both revisions)
   model_compare: PASS 12 of 12 within 2 ps
   flag_faults: PASS 11 of 11 faults caught, clean copy passes, 922 s

and the path reports and hold repair cells of both revisions were written from sign-off's parasitics. Their
figures are those given below for the record run, to the 0.1 ps and the cell. The views step of the
release build held the insertion delays within 10 ps of release 1.2's in both revisions.

After the release run, ``.ci/run`` on a clean clone of commit 59d4170 with an empty ``HOME`` passed its
five steps (testbench, sign-off of function, flow through global placement with its checks, equivalence
of the placed netlist, early sign-off) in 743 s.

Record
------

The figures in ``runs/signoff.csv`` come from a ``--record`` run of both levels on the same layouts
before the release, in the working copy at commit 21b667f (``make signoff SIGNOFF_ARGS=--record``, the
two levels side by side on 4 jobs each, 3,845 s to the last verdict)::

   SIGNOFF PASS xbs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbs_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

That run's own checks passed 10 of 11. The model comparison failed 12 of 12, as expected on a new layout
with the margins of release 1.1, and its measured margins became the new table
(``flow/model_compare_margins.csv``, all 132 entries moved, by up to 10.6 ps setup and 6.2 ps hold).
With them the comparison passed 12 of 12 within 2 ps in the working copy (``make own-model-compare``,
after ``make views views-revb`` had written the hand-off files again). The routed DEFs and the GDS of the
record run and of the release clone are the same, byte for byte (revision A DEF ``48df6b2dac9a80ee``,
revision B ``bac504259c37f1fd``, first 16 digits of SHA-256).

Hold repair cells
-----------------

``make release-hold-cells`` counts as release 1.1 counted: the cells named ``hold<n>`` that the repairs
added after placement, each sorted by the worst FF hold path through it, with area and power at TT under
sign-off's workload activity. Both revisions hold the same 1,934 cells, since revision B's ECO moves only
the ``pt_out`` port buffers.

.. list-table:: Hold repair cells by the path they feed, revision A (revision B the same)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - fed path
     - release 1.1
     - release 1.3
     - area, 1.3
     - power, 1.3
   * - register to scan input
     - 1,347
     - 0
     - 0
     - 0
   * - ``ing_*`` inputs
     - 1,170
     - 862
     - 71.4 um2
     - 193.4 uW
   * - ``pt_in`` inputs
     - 695
     - 280
     - 28.2 um2
     - 84.6 uW
   * - SRAM inputs
     - 650
     - 598
     - 45.6 um2
     - 463.0 uW
   * - register to register
     - 292
     - 94
     - 6.9 um2
     - 5.2 uW
   * - ``sch_*`` inputs
     - 68
     - 49
     - 4.0 um2
     - 10.6 uW
   * - ``egr_ready`` inputs
     - 50
     - 16
     - 1.0 um2
     - 0.2 uW
   * - ``scan_*`` and ``test_mode``
     - 27
     - 10
     - 0.8 um2
     - 2.5 uW
   * - ``s_axi_*`` inputs
     - 23
     - 25
     - 1.5 um2
     - 0.0 uW
   * - all
     - 4,322 (298.0 um2, 1.06 mW)
     - 1,934
     - 159.4 um2
     - 759.5 uW

The same RTL through release 1.1's flow gave 4,523 cells on the flow's own extraction (1,973 of them on
scan inputs), so the table's fall is the flow's doing and not the RTL's. Three causes were found in the
paths at FF after the tree.

* Scan hops. Hold is judged with the launch clock path early and the capture path late, 5% each way, and
  only the shared part of the two paths is given back. A hop between flip-flops whose clock paths part
  near the root therefore needs about 15 ps more at FF than one on a shared leaf, whatever the two mean
  arrivals. The clock tree stage now stitches the chains again along the built trees (design review,
  DR-36), and no hold cell ends on a scan input.
* Padding. The router's hold repair also padded ends that met the 5 ps margin narrowly. On global routes
  it put 1,026 delay cells on paths that the extracted routes showed 20 to 75 ps above the margin with
  the cells in place, for a single end that missed. The repairs now leave ends that meet the margin
  alone, and the detailed route stage repairs hold on the extracted parasitics to 7 ps (32 cells).
* Shared segments. Hold delay for the crossing and ``egr_ready`` ends went onto segments that the setup
  paths share, up to 135 ps on the worst setup path of a trial layout. Hold repair now keeps 65 ps of
  setup slack, so the delay goes on the branch of the end that needs it.

The ``ing_*``, ``pt_in`` and SRAM cells stay, about one or two a pin, where an input with a minimum delay
of 0 at the mean clock arrival meets a register or SRAM clocked late by the derate. Early leaves for the
input registers and the first pass-through stage were tried and not kept (DR-37): with both, the cells
moved to the staging paths (2,328 in all), and the pass-through stage alone, within the 44.4 ps
port-register bar at SS, leads by only 9 to 11 ps at FF where a pin needs about 22 ps more, so every
``pt_in`` pin kept its one cell. The SRAMs keep the 17 to 25 ps lead of release 1.1 (at SS) and one delay
cell on nearly every input pin (598 for 640 pins).

Paths
-----

From ``make release-paths`` on sign-off's parasitics, one corner a session:

.. list-table::
   :header-rows: 1
   :widths: 32 11 11 46

   * - path group
     - A
     - B
     - worst path of revision A
   * - setup at SS, sign-off report
     - +55.3 ps
     - +55.5 ps
     - ``egr_ready[14]`` to the clock gate enable of ``g_egress[14]`` entry 3, no hold repair cell (the
       same in B)
   * - register to register setup
     - +62.7 ps
     - +62.7 ps
     - ``g_ingress[7]`` ``last_stamp[3]`` to ``position[2]``
   * - input to register setup
     - +80.0 ps
     - +81.1 ps
     - ``egr_ready[5]`` to ``drop_event``
   * - register to output setup
     - +129.2 ps
     - +120.5 ps
     - ``egr_data[197]`` (B against its 485 ps egress budget)
   * - SRAM read setup
     - +250.3 ps
     - +250.3 ps
     - ``g_deskew[0]`` SRAM to ``match[0]``
   * - ``clk`` to ``axi_clk`` setup
     - +295.0 ps
     - +293.8 ps
     - ``link_error`` to ``s_axi_rdata[4]``
   * - ``axi_clk`` to ``clk`` setup
     - +84.3 ps
     - +81.9 ps
     - ``link_phase`` to ``lead[0]``
   * - hold at FF, sign-off report
     - +5.1 ps
     - +5.1 ps
     - ``g_ingress[4]`` ``pair_data[41]`` to the write data of the ``g_deskew[2]`` SRAM
   * - input to register hold
     - +6.4 ps
     - +7.1 ps
     - ``s_axi_awaddr[9]`` to ``link_address[9]``
   * - register to output hold
     - +32.0 ps
     - +32.3 ps
     - ``egr_data[146]``
   * - ``clk`` to ``axi_clk`` hold
     - +9.0 ps
     - +7.8 ps
     - ``link_rdata[26]`` to ``s_axi_rdata[26]``
   * - ``axi_clk`` to ``clk`` hold
     - +19.0 ps
     - +20.0 ps
     - ``link_wdata[7]`` to ``port_enable[7]``

The crossing paths carry the 50 ps allowed between the clock pins on top of their uncertainty, and stay
positive both ways. Their hold fell from +14.0 and +28.2 ps (release 1.2) to +9.0 and +19.0 ps, because
hold repair now stops at its margin instead of padding.

Clock trees
-----------

.. list-table:: From the own clock tree check (extracted) and the views step, revision A
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - SS
     - FF
   * - skew over every ``clk`` sink, SRAM clock pins included
     - 45.0 ps (284.5 to 329.5)
     - 24.8 ps (158.8 to 183.6)
   * - ``axi_clk`` against ``clk`` at the crossing registers
     - -0.3 ps
     - +6.3 ps
   * - mean insertion ``clk``, release 1.2
     - 272.3 ps, 275.0 ps
     - 151.9 ps, 153.4 ps
   * - mean insertion ``axi_clk``, release 1.2
     - 287.1 ps, 293.3 ps
     - 166.7 ps, 172.1 ps

The SRAM clock pins lead the mean register by 17.3 to 25.0 ps at SS (flow estimate), as in release 1.1.
No register is clocked apart from its tree on purpose, so there is no intended offset. At TT the mean
insertion is 195.2 ps for ``clk`` and 210.2 ps for ``axi_clk`` (release 1.2: 197.2 and 215.8 ps).
Revision B's insertion lies within 2.8 ps of revision A's and within 5.4 ps of its own release 1.2
figures.

Power and area
--------------

.. list-table:: Sign-off figures at the workload, TT
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.2
     - release 1.3
     - target
   * - power, revision A
     - 113.24 mW
     - 113.46 mW
     - below 113.2 mW, missed
   * - power, revision B
     - 113.55 mW
     - 113.78 mW
     - below 113.6 mW, missed
   * - placed cells
     - 45,799 (release 1.1)
     - 43,215
     -
   * - cell area of the placed cells
     - 7,767.1 um2 (release 1.1)
     - 7,679.2 um2
     - below release 1.1's, met

The hold repair cells draw 0.30 mW less than in release 1.1, but the power at the workload rose by 0.22 mW.
Sequential power rose by 0.16 mW, switching by 0.12 mW and clock power by 0.10 mW. The chains stitched
along the trees are longer: the scan hops add up to 34.7 mm against 18.9 mm in release 1.1 (routed
netlists, Manhattan distance between each flip-flop and the one that feeds its scan input), and every
flip-flop's output drives its share of that wire at the workload. Two further layouts were tried on the
same RTL, and neither was taken into the release:

.. list-table:: Attempts at the power target, revision A, sign-off's power check
   :header-rows: 1
   :widths: 52 16 16 16

   * - layout
     - power
     - scan hops
     - wire
   * - release 1.3, branches of the walk in order of arrival
     - 113.46 mW
     - 34.7 mm
     - 373.0 mm
   * - branches in bands of 4 ps, each band from west to east
     - 113.30 mW
     - 33.4 mm
     - 371.6 mm
   * - the same, with power recovery on the setup slack above 45 ps
     - 113.26 mW
     - 33.4 mm
     - 371.9 mm

The target stays pending with its best figure of 113.26 mW and its cause, the scan wiring and the clock
tree (+0.09 mW against release 1.2 in that attempt). The two attempts would have needed a new record run
and release run, which did not fit beside this one.

Rebuild of release 1.2
----------------------

A clean clone of commit eea9923 with an empty build folder ran ``make all eco1-levels`` without sign-off
in 943 s. Its four routed DEFs equal those of the release 1.2 run byte for byte:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - level
     - routed DEF, first 16 digits of SHA-256
   * - ``xbs_slice`` (release 1.1 layout)
     - ``148775387e05cd74``
   * - ``xbs_slice_revb``
     - ``42d26a26ccec3c48``
   * - ``xbs_slice_eco1``
     - ``f8a061c698b21a2e``
   * - ``xbs_slice_revb_eco1``
     - ``35ca652f80236b4a``

Its views were the reference for ``make compare-views-1-2``: both revisions of release 1.3 kept all 1,799
pins of the pin order and all 1,801 pins of the LEF abstract, with the same size and obstructions, as the
changed levels of release 1.2 of the same revision. The copies with one ingress pin moved failed the
comparison.

Other results
-------------

* Scan: 16 chains (804, 14 of 805, 79), 12,153 flip-flops, the own scan shift check passed through all
  of them. The chain walk left one or two hops a chain to a flip-flop clocked over 4 ps later at FF, and
  no lockup latch was needed.
* Spares: 54 clusters, 756 cells, all unused, in both revisions (``own-spare-cells``).
* equiv: 6 of 6 items at both levels, the 81 vote points included. The rtl check's note on the 81 vote
  points stays, as it compares with the RTL itself.
* SLVT share 2.6% (1,129 of 43,215), placed size 0.99 of the planned 43,756, latency 6 cycles,
  throughput 576 Gb/s, IR drop 1.27%.
* Revision B: 0 cells added, 272 moved (0.63%), setup +55.5 ps at SS and hold +5.1 ps at FF.
* The flag faults of ``tests/faults/`` were caught 11 of 11 by the registers run (run record Flag
  faults).

Bad cases
---------

``make own-checks-cases`` ran in the working copy on the release 1.3 layouts after the release run and
caught all 14: each own check failed with its own finding on its bad input (scan shift, four states,
SLVT share, placed size, clock skew, clock match, latency, the two spare cases, a flip-flop without its
scan cell, the model comparison, an unstitched spare, an unlisted spare and a harmless flag fault), and
the floorplan check failed on each of its four bad DEFs (18, 11, 4 and 4 faults found). The views step's
own bad copies (a hand-off file with an unknown port, an insertion delay 10.5 ps late) and those of the
view comparisons failed in both builds.

Not run
-------

* The seed sweep of the bench (``make bench-seeds``) was not run for this release; sign-off's bench ran
  seed 1 and the flag faults ran the registers run at seed 1.
* Sign-off's drc checked its sample of 45 of the die's 224 windows, as in every release.
* Gate-level simulation ran only as sign-off's gatesim.
* The two power attempts were measured with sign-off's power check alone (``--only power``), not with a
  whole sign-off run, and were not taken into the release.
* The trials of early leaves were judged on the flow's own extraction and the hold cell count, not signed
  off.
* The bad cases of the own checks ran in the working copy on the same layouts, not in the release clone.
