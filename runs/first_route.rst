First route and sign-off
========================

The DEPTH 6 netlist (34,976 synthesized cells, 12,036 flip-flops) was taken from placement through the
clock trees, global and detailed routing to GDS and the hand-off views, and then through one whole sign-off
run (``make signoff``). The layout met timing at every corner and passed every layout, deck and timing
check. The run failed on three items of the sign-off configuration. Two have since been corrected, and the
third, the first recorded run, stands in ``signoff/pending``.

Clock trees
-----------

The tree builder gave clk a tree 7 to 8 levels deep with 455 leaf buffers and 16.6 ps of skew at the
registers (310.0 to 326.7 ps at SS), and axi_clk a tree 2 levels deep at 104 ps. The flow adds three
things to them.

The SRAM clock pins are taken off clk before the tree is built and hung on it afterwards. Each SRAM gets a
BUFx16f at its clock pins, fed from the tree net two levels above the registers nearest to it, which clocks
the SRAMs 11 to 26 ps ahead of the mean register at SS. axi_clk is delayed by a chain of 14 SLVT BUFx2 at
its root until its registers meet the core registers they exchange data with. Every switching port gets a
BUFx2 at its pin (1,758 in all), held ``dont_touch``.

Cause and fix
-------------

**SRAM clocks.** The first attempt fed a BUFx4f at each SRAM from the tree net whose arrival came nearest
a lead of 35 ps. The two clock pins load 50 fF, which the BUFx4f took 110 ps and a 196 ps slew to drive, so
the SRAMs were clocked 60 to 80 ps late, skew reached 95 ps and hold repair put 7 BUFx2 on each SRAM input::

   2   50.30  196.03  110.13 1224.70 ^ g_deskew_0_..._clock_buffer/Y (BUFx4f_ASAP7_75t_R)
                147.17    3.40 1228.10 ^ g_deskew[0].u_deskew_bank.u_sram.u_macro/rclk

A BUFx16f fixed the drive, but choosing the source by arrival alone failed once DEPTH moved to 6. Near
bank 0 only a leaf net was within reach, and that SRAM came 94 ps after the target (skew 95.8 ps). The
source is now found by structure, two levels above the leaf buffer nearest the clock pins, which gives a
lead that follows the tree instead of a search.

**Hold.** Before repair at the clock tree stage of a DEPTH 4 trial, 1,072 port inputs were within 10 ps
of hold or missed it, by up to 49 ps at FF. The minimum input delay of 0 counts from the early arrival at
the reference register, the capture register takes its late arrival, and the two branches get no
reconvergence credit, so each input needs about 30 ps of delay at FF. The SRAM inputs missed by 2.7 ps at
most once the SRAMs were clocked early. The platform bars the HB delay cells with the fractional sizes,
and hold repair now gets them back. With the HB cells and a margin of 5 ps in place of 10, hold repair
added 2,926 cells where it had added 5,267.

**axi_clk.** A chain of RVT BUFx2 that matched at SS left axi_clk 16 ps early at FF, since the chain slows
down more from FF to SS than the tree does. A chain of SLVT BUFx2 scales as the tree does.

**Global route.** With a quarter of M2 to M5 held back, one gcell edge in the crossbar, at (77.5, 78.7) um
on M4, stayed one track over its adjusted capacity, although the real tracks were free, and further
iterations of the global router did not clear it. The detailed router ends clean after five passes, so a fifth is held back on M2 to M5 and a tenth on M6
and M7, whose straps already take an eighth of the tracks.

**Port buffers.** The first sign-off pass on the routed layout failed the electrical check on 87 ports
that met logic directly (the resets, ``egr_ready``, ``ing_valid``, AXI inputs and the scan output gates)::

   fail port_buffers: 87 ports meet logic with no buffer or pad between: axi_rst_n, egr_ready[0], ...

Buffers inserted ahead of the tree cleared all but ``rst_n`` and ``axi_rst_n``, whose buffers setup repair
took out again because those paths have no hold check. The port buffers are now ``dont_touch``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - SRAM clock against the mean register at SS (DEPTH 4)
     - 60 ps late (BUFx4f)
     - 22 to 33 ps early (BUFx16f)
   * - hold buffers at the clock tree stage (DEPTH 4)
     - 7,533 (BUFx4f at the SRAMs, BUFx2 only, margin 10 ps)
     - 2,926 (BUFx16f at the SRAMs, HB cells, margin 5 ps)
   * - SRAM clock against the mean register at SS (DEPTH 6)
     - up to 94 ps late (source by arrival)
     - 11 to 26 ps early (two levels above the leaf)
   * - axi_clk against the crossing registers, SS and FF
     - +4.8 and -14.8 ps (RVT chain)
     - +2.4 and +4.7 ps (SLVT chain)
   * - gcell edges over capacity after global route
     - 1 (M2 to M5 at 0.25)
     - 0 (at 0.20)
   * - ports without a buffer at sign-off
     - 87
     - 0

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold at FF
     - clk skew with SRAMs, SS and FF
     - overflow
     - router violations
     - cells
     - area (um2)
     - time and memory
   * - placement
     - +30.5 ps
     -
     - ideal
     - 0
     -
     - 37,700
     - 9,346
     - 13 s, 1.0 GB
   * - clock tree
     - +12.3 ps
     - +5.0 ps
     - 38.8 and 24.2 ps
     -
     -
     - 43,392
     - 9,870
     - 65 s, 1.5 GB
   * - global route
     - +23.4 ps
     - +7.2 ps
     - 39.5 and 26.3 ps
     - 0
     -
     - 44,449
     - 9,931
     - 21 s, 1.4 GB
   * - detailed route, extracted
     - +25.5 ps
     - +6.8 ps
     - 39.7 and 23.4 ps
     - 0
     - 0
     - 44,449 and 63,256 fill
     - 9,931
     - 21 s, 1.5 GB

TNS is 0 at every stage. Area is that of cells, taps and macros. The figures come from the flow's reports
with the SS and FF libraries loaded together. Sign-off, one corner a session, read setup +37.0 ps at SS and
hold +6.3 ps at FF. The project's clock tree check read 45.2 ps of skew over 11,973 clk sinks at SS and
26.7 ps at FF, and axi_clk +1.6 and +9.3 ps from clk at the crossing registers.

Sign-off
--------

The whole run took 31 minutes on 8 cores, and its largest process 8.1 GB. Every layout, deck and timing
check passed: placement, grid, macros, routing (0 violations, 363,659 um of wire), DRC (258 rules, 0
markers beyond the stock ones), LVS, parasitics, slack, clocks (port skew 9.4 ps against 44.4, clock slew
28.4 ps at TT against 60), electrical, power (112.9 mW, 82.0 of them in the SRAMs), IR drop (1.36%
on VSS) and equivalence. These failed::

   FAIL  structure    6 of 7 items passed, 68 s
           fail unread_input: 20 unread inputs not listed under [[allow]] what = "unread_input":
           s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wdata[16] and 15 more
   FAIL  crossings    3 of 4 items passed, 309 s
           fail other/rst_n: rst_n, axi_rst_n: matches no crossing that an earlier entry has not taken
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for xbs_slice: run once with --record, and commit it
   SIGNOFF FAIL xbs_slice (not signed off): 25 passed; failed: structure, crossings, record; open: mutants

None of them comes from the layout. The RTL reads neither bits 31:16 of the write data nor the two byte
address bits, and those 20 inputs needed an entry under ``[[allow]]`` with their reason. Crossings are
searched in the functional mode only, so the shift-mode entry for the resets matched nothing. The
configuration now has both changes, and a run of these two checks alone passes them. The record needs one
whole run with ``make signoff SIGNOFF_ARGS=--record``. The own checks then passed 6 of 8.
The scan shift and netlist four-state simulations could not compile the final netlist, which still held
the fill and decap cells. That netlist now leaves them out, and both checks pass on it.

Not checked
-----------

The sign-off run was made once, on the layout before the final netlist change, which touched no cell or
wire. The hold figures at the SRAM inputs and the read path rest on the SRAM's typical-only model with a 10%
derate, and power counts 4 mW for each SRAM, so both are estimates. Hold padding is 4,342 cells, a tenth of
the design, mostly on port inputs for the reason given above. Fewer of them would need a minimum input
delay above 0 from the top level, which the specification does not give.

Recorded run
------------

The whole sign-off was run again with ``--record`` (``make signoff SIGNOFF_ARGS=--record``) on the layout
of commit 93a6ec7, after the configuration fixes. The layout and its figures were unchanged: setup
+37.0 ps at SS, hold +6.3 ps at FF, 44,449 placed cells, 1.36% static drop. Structure and crossings now
pass, and the figures went to ``runs/signoff.csv``::

   OPEN  mutants      1 of 2 items passed, 1424 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row xbs_slice:record:run: remove the row
   SIGNOFF FAIL xbs_slice (not signed off): 27 passed; failed: record; open: mutants

The record row was then removed. The project's own checks of the same run passed, 8 of 8, with the
floorplan check at 110 of 110 on the final database.
