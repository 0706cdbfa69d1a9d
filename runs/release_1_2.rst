Release 1.2
===========

Release 1.2 is commit eea9923. It adds change 1, the first functional change in metal only: ``SCH_STATUS``
bits 3:1 become sticky flags of the three causes that ``SCH_ERRORS`` counts, and ``ID`` reads
``0x58425302``. The change is made on the spare cells of the released layouts of both revisions, which
gives two new levels, ``xbs_slice_eco1`` (revision A changed) and ``xbs_slice_revb_eco1`` (revision B
changed). These are the levels that ship. The RTL, testbench and scripts of release 1.1 are unchanged, so
``make`` still rebuilds ``xbs_slice`` and ``xbs_slice_revb`` of release 1.1, and the change's RTL and
testbench are patches that make applies to copies (``eco/eco1_rtl.patch``, ``eco/eco1_tb.patch``).

Run
---

A clean clone of commit eea9923, with ``build/`` a link to an empty folder, built both revisions of
release 1.1 from the RTL and then the change on each (``make all eco1-levels``, 808 s), and ran the two
halves of ``make signoff SIGNOFF_ARGS=--release`` side by side with ``SIGNOFF_JOBS=3``::

   make signoff-1-1 SIGNOFF_ARGS=--release SIGNOFF_JOBS=3
   make signoff-eco1 SIGNOFF_ARGS=--release SIGNOFF_JOBS=3

``make signoff`` runs the same two halves one after the other. They were started together so that the
release fits a session, and no level was left out. The first half signs off the released levels with
their own checks and path reports. The second checks the released base against its committed sums, signs
off the changed levels beside the DRC of the new metal, then runs the changed pair's frozen check, the
change's own checks, the model comparison and the path reports of the changed levels. It took 6,547 s and
passed at every step.

A second clean clone of the same commit built the same layouts at the same time, for a ``--record`` run
of the changed levels, and a CI run was started beside them. With six levels and the CI run's mutants at
once, the machine ran out of memory 11 minutes into the sign-off, and the kernel stopped the sign-off
process of ``xbs_slice_revb`` in the release clone after its first nine checks (all passed) and that of
``xbs_slice_revb_eco1`` in the record clone. The CI run was stopped at once. ``xbs_slice_revb`` was then
signed off again in the release clone, alone beside the other levels' last checks (``signoff run
signoff/xbs_slice_revb.toml --release -j 4``, 3,427 s), and the first half's own checks and path
reports, which had failed for want of its sign-off folder, were run again after it (``make own-checks
release-paths release-hold-cells``). The record clone's run of ``xbs_slice_eco1`` was stopped after 23
checks, all passed, to make room for that. The committed figures of the changed levels therefore come
from the ``--record`` run of the same layouts before the release (commit eea9923 holds them; the changed
routed DEFs of the release clone, the record clone and that run are the same, byte for byte), and the
release run's record check held both changed levels to them (17 of 17 and 18 of 18 figures within 2%). The verdicts
were::

   SIGNOFF PASS xbs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbs_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS xbs_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS xbs_slice_revb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   xbs_slice_eco1_pair (--only frozen,placement,goals): 3 passed, eco_changed_share 0.005939
   own checks: 10 passed, 0 failed (after the rerun of revision B; 9 of 10 before it, the model comparison
      lacking revision B's sign-off folder)
   own checks of change 1: 3 passed, 0 failed, and the DRC of the new metal PASS on both revisions
   model_compare (changed levels): PASS 12 of 12 within 2 ps

Every bad case of the own checks was caught on this layout: ``make own-checks-cases`` caught 15 of 16 in
the working tree, and the sixteenth, the release 1.1 model comparison's edited arc, which needs revision
A's full sign-off folder, was caught in the release clone. CI (``.ci/run`` with an empty HOME on a clean
clone of commit d925974, which differs from the release only in records, documents and the report of the
new paths) gave 5 passed, 0 failed.

The released levels' rows in ``runs/signoff.csv`` stay those of the release 1.1 record, since their
layouts are those of release 1.1 byte for byte (the base check found all four DEF and GDS sums), and
their release runs held them within 2%. Run alone, the two halves take about 70 to 110 minutes each on
this machine, so ``make signoff`` takes about three hours, and either half can run as a session of its
own.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ``xbs_slice_eco1``
     - ``xbs_slice_revb_eco1``
     - release 1.1 (A, B)
   * - setup slack, worst mode and corner
     - +35.0 ps
     - +35.9 ps
     - +56.2, +54.2 ps
   * - hold slack, worst mode and corner
     - +5.5 ps
     - +6.7 ps
     - +5.6, +6.7 ps
   * - power at the workload (TT)
     - 113.2 mW
     - 113.6 mW
     - 113.2, 113.6 mW
   * - static IR drop, worst rail
     - 1.25%
     - 1.25%
     - 1.25%, 1.25%
   * - synthesized cells (patched RTL), placed cells
     - 35,214, 45,799
     - 35,214, 45,799
     - 35,884, 45,799
   * - signal wire length
     - 364,251 um
     - 377,255 um
     - 363,355, 376,358 um
   * - cells added, removed, resized or moved against the released layout
     - 0
     - 0
     -
   * - mutants caught (all, control logic)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - the same
   * - coverage (lines, branches)
     - 98.7%, 99.1%
     - 98.7%, 99.1%
     - the same

The worst setup path of both changed levels is the change's own read path into ``link_rdata[0]``
(below), which took 21 ps from the worst setup slack of release 1.1. Hold, power and drop are those of
release 1.1 within 0.1 ps, 0.1 mW and 0.01%.

The change
----------

``make eco1`` runs the plan (``eco/eco1_plan.py``) and the change script (``eco/eco1.tcl``) on the
released database of each revision, after ``eco/check_base.py`` has found its DEF to be the released one.
The plan names each spare that it takes and the function that the spare takes, and finds every existing
net that the change reads by its function of the registers, proved by enumeration on its whole support.
The same plan gives the same spares and the same nets on both revisions.

.. list-table:: Spares used
   :header-rows: 1
   :widths: 12 12 18 8 50

   * - cluster
     - region
     - place (um)
     - cells
     - functions
   * - spare25
     - control
     - 76.0, 34.8
     - 8
     - flag 1 (dropped): flip-flop, cause, clear, hold, next state, scan multiplexer
   * - spare27
     - schedule
     - 76.0, 56.4
     - 9
     - flag 2 (malformed), as flag 1, and half of the plan-drops test
   * - spare28
     - schedule
     - 70.6, 51.0
     - 9
     - flag 3 (stale), as flag 1, and half of the plan-drops test
   * - spare16
     - control
     - 56.7, 34.8
     - 3
     - counted cause inverted, no plan drops, ID read decode
   * - spare23
     - control
     - 77.7, 13.2
     - 6
     - ``SCH_STATUS`` word decode, read data bit 0, flag 3 read
   * - spare24
     - control
     - 72.3, 7.8
     - 5
     - ``SCH_STATUS`` write with the strobe of byte 0, flag 1 read
   * - spare26
     - control
     - 72.3, 29.4
     - 7
     - read data bits 1 to 3, next to ``link_rdata[1]`` to ``link_rdata[3]``

The 47 cells are three flip-flops, 13 inverters, 13 NOR2, 8 NAND2, 7 OAI22 (three of them as NOR2) and 3
AOI22. Every region kept free spares. Per level the change:

.. list-table:: Cells and nets changed
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - ``xbs_slice_eco1``
     - ``xbs_slice_revb_eco1``
   * - cells added, removed, resized or moved (fill and taps included)
     - 0 of 109,457
     - 0 of 109,529
   * - spare cells connected
     - 47
     - 47
   * - pins of other cells moved
     - 8 (four ``link_rdata`` D pins, three scan inputs, the output of ``hold10432``)
     - 8
   * - nets rerouted, new nets among them
     - 92, 47 (one emptied net removed)
     - 92, 47 (one emptied net removed)
   * - router violations
     - 0
     - 0

``hold10432``, a hold repair delay cell of release 1.1 ahead of ``link_rdata[0]``, is taken off its
register, its input left in place, because the two new gates of read data bit 0 delay that path in its
place. Sign-off's frozen check counts 93 nets rerouted, the 92 and the removed one.

New paths
---------

``make eco1-new-paths`` timed the worst path into every D and scan input that the change wired, on the
release run's sign-off parasitics, one corner a session:

.. list-table:: Worst new paths, sign-off parasitics of the release run
   :header-rows: 1
   :widths: 40 30 15 15

   * - endpoint
     - corner
     - ``xbs_slice_eco1``
     - ``xbs_slice_revb_eco1``
   * - ``link_rdata[0]`` D, from ``link_address[2]``
     - setup at SS
     - +33.7 ps
     - +34.7 ps
   * - ``link_rdata[1]`` to ``link_rdata[3]`` D
     - setup at SS
     - +66.7 ps or more
     - about the same
   * - flag flip-flops D
     - setup at SS
     - +192.2 ps or more
     - about the same
   * - scan inputs behind the flags
     - setup at SS
     - +667.4 ps or more
     - about the same
   * - ``link_rdata[2]`` D
     - hold at FF
     - +40.1 ps
     - +38.0 ps
   * - flag flip-flops D, scan inputs
     - hold at FF
     - +43.3 ps or more
     - about the same

Sign-off itself gives the first path +35.0 ps and +35.9 ps, against +33.7 and +34.7 ps in the session
(the session's timer takes another reference register for the port budgets).

The worst new setup path runs from the address register of the AXI4-Lite slave through the register
decode and the new read data gates into ``link_rdata[0]``, between ``axi_clk`` and ``clk``. It is now the
worst setup path of both changed levels, as sign-off reports it too. The flag flip-flops have about 190 ps
of setup slack, and their scan inputs over 660 ps.

Paths
-----

``make release-paths-eco1`` in the release run gave the worst path of each group of the changed levels,
in the same form as release 1.1's record, on sign-off's parasitics one corner a session.

.. list-table:: Worst path of each group, changed revision A
   :header-rows: 1
   :widths: 24 40 36 10

   * - group
     - from
     - to
     - slack
   * - setup at SS, sign-off
     - ``u_axi_lite_slave.link_address[2]``
     - ``u_control_registers.link_rdata[0]``
     - +35.0 ps
   * - register to register setup (axi_clk to clk)
     - ``u_axi_lite_slave.link_address[2]``
     - ``u_control_registers.link_rdata[0]``
     - +33.7 ps
   * - input to register setup
     - ``egr_ready[15]``
     - ``g_egress[15].u_elastic_buffer.write_pointer[1]``
     - +54.0 ps
   * - register to output setup
     - ``g_egress[2].u_elastic_buffer.egr_data[7]``
     - ``egr_data[71]``
     - +134.4 ps
   * - SRAM read setup
     - ``g_deskew[0].u_deskew_bank.u_sram.u_macro``
     - ``g_deskew[0].u_deskew_bank.match[1]``
     - +238.4 ps
   * - clk to axi_clk setup
     - ``u_control_registers.link_error``
     - ``u_axi_lite_slave.s_axi_rdata[20]``
     - +250.4 ps
   * - hold at FF, sign-off
     - ``s_axi_wstrb[2]``
     - ``u_axi_lite_slave.link_wstrb[2]``
     - +5.5 ps
   * - register to register hold
     - ``g_egress[4].u_elastic_buffer.g_entry[1].stored[5]``
     - ``u_crossbar.out_data[149]``
     - +6.8 ps
   * - register to output hold
     - ``u_pass_through.data_out[178]``
     - ``pt_out[178]``
     - +41.2 ps
   * - SRAM input hold
     - ``g_deskew[7].u_deskew_bank.read_address[1]``
     - ``g_deskew[7].u_deskew_bank.u_sram.u_macro``
     - +13.4 ps
   * - clk to axi_clk hold
     - ``u_control_registers.link_rdata[30]``
     - ``u_axi_lite_slave.s_axi_rdata[30]``
     - +14.0 ps
   * - axi_clk to clk hold
     - ``u_axi_lite_slave.link_wdata[7]``
     - ``u_control_registers.lane_number[3]``
     - +28.2 ps

The changed revision B gives +34.7 ps (axi_clk to clk setup), +250.8 ps (clk to axi_clk setup), +13.7 ps
and +28.8 ps (hold between the clocks) and +113.4 ps (register to output setup), and the same other paths
within 0.4 ps. The paths between the clocks carry the constraints' 50 ps of added uncertainty. On the
release 1.1 layouts the same method gives +83.8 ps (axi_clk to clk setup) and +14.0 ps (clk to axi_clk
hold) for revision A. The worst setup path of release 1.1, ``egr_ready[15]`` into an elastic buffer's
write pointer through two hold repair cells, is unchanged at +54.0 ps in the session. The hold repair
cells are those of release 1.1 (``make release-hold-cells-eco1``: 4,322 cells, 298.0 um2, 1.06 mW), of
which ``hold10432`` no longer drives its register.

Scan
----

The three flag flip-flops join chains 7 and 8 through multiplexers of their own clusters, each ahead of
the nearest chain flip-flop on its clock leaf (``u_control_registers.egress_drops[3][2]``,
``u_schedule_queue.slot_stamp[2][11]`` and ``u_schedule_queue.candidate_expected[11]``). Chain 7 holds 805
flip-flops and chain 8 holds 807, 12,153 in all. The own scan shift check found the three by their
multiplexers and shifted all 16 chains of both changed revisions.

.. list-table:: Own checks of the changed levels
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - scan shift
     - 16 of 16 chains shift on both, 12,153 flip-flops, 3 through a multiplexer, 105 unused spares left out
   * - floorplan
     - 111 of 111 checks on both routed DEFs
   * - spare cells
     - 54 clusters, 756 cells in place, 47 used as the change's list names them, on both
   * - DRC of the new metal
     - PASS on both (below)
   * - timing models against flat timing
     - 12 of 12 within 2 ps, largest excess 0.0 ps, margins renewed on these layouts
   * - released base
     - 4 of 4 DEF and GDS sums those of release 1.1

DRC of the new metal
--------------------

Sign-off's drc drew the same 45 windows on the changed levels as on release 1.1. ``make eco1-drc-windows``
found new metal in 14 of them (windows 9, 12, 13, 15, 16, 18, 19, 22, 23, 24, 29, 38, 39 and 41 of
revision A, and 37 in place of 39 on revision B). 69 of the 92 rerouted nets lie partly outside every
drawn window and 26 wholly, 53.5% of revision A's new metal in plan view (17.4 of 32.5 um2) and 54.7% of
revision B's. The own check ``own-eco1-drc`` therefore ran the flow's deck on every 10 um tile that the
changed wiring touches, on the changed and the released GDS:

::

   eco1_drc: PASS 0 new markers in rules that no released tile breaks, 70 new in all, in 39 tiles (xbs_slice_eco1; 20572 markers changed, 20510 released)
   eco1_drc: PASS 0 new markers in rules that no released tile breaks, 67 new in all, in 38 tiles (xbs_slice_revb_eco1; 20443 markers changed, 20384 released)
   eco1_drc: 123 deck runs in 4969 s

The new markers are all in M4.S.5, M5.S.5 and V5.M6.AUX.2, on new vias and parallel runs, and the
released tiles break the same three rules (380, 66 and 2,672 times on revision A). No other rule gained
a marker. The check's bad case, an M4 strip 0.010 um beside a changed wire, fails on M4.S.1.

Views
-----

The views of both changed revisions were written again. Their pin orders and abstracts are identical to
release 1.1's of the same revision (1,799 pins in the pin order and 1,801 in the abstract, with the same
outline and obstructions), and each spare list marks the 47 used spares with their functions. The
changed levels' hand-off constraints carry margins renewed on the changed layouts, against which the
model comparison passed 12 of 12 with no port outside 2 ps.

Not run
-------

The own checks of release 1.1 were not run on the changed levels where the change cannot move them
(four states, SLVT share, placed size, clock tree and latency): the change adds no cell and no clock
sink. The seed sweep of the bench was run on the patched bench (every run at seeds 1 to 20) but not as
part of the release. Gate-level simulation ran only as sign-off's gatesim. Sign-off's mutant draw held no
mutant of the flag logic, so its tests rest on eleven faults made by hand in a copy of the patched RTL
(a clear that wins over a set, a flag one edge late, the strobe ignored, and eight more), each of which
failed the registers run once, outside the release. They are not kept as a make target. Sign-off's drc still checks its sample of 45 windows, and the new metal outside it is covered
only by the own check.
