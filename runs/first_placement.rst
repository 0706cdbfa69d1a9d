First floorplan and placement
=============================

The first synthesized netlist (34,693 cells, 10,965 flip-flops, DEPTH 4) was taken through the
floorplan, global placement with scan stitching, and detailed placement (``make place``). The run fixed
the SRAM arrangement and the pin bands, and it showed that the pass-through bus needs a rule of its own.

Floorplan
---------

With every DFFHQN counted as its SDFH scan twin, the standard cells take 6,414.6 um2 and the SRAMs
2,247.2 um2. At 46% the core is 124.956 x 150.660 um (2,314 sites by 558 rows) and the die, with a
2.16 um margin, 129.276 x 154.980 um. The core is taller than the 142.4 um that two columns of four
SRAMs need, so the SRAMs stand in two columns instead of the three that the 139 um estimate called for.

.. list-table::
   :header-rows: 1

   * - column (x, um)
     - banks, north to south
     - lower edges (y, um)
   * - 2.160, flush with the core
     - 0, 2, 4, 6
     - 118.800, 82.080, 45.360, 8.640
   * - 20.520
     - 1, 3, 5, 7
     - 112.320, 75.600, 38.880, 2.160

Bank 0 is clamped to the top of the core and bank 7 to the bottom, which pushes the rest of its column up
by up to 4.5 um from the centre of its port pair. All macros are flipped (MY) with their pins to the east.

The revision A band runs from x = 57.276 to 83.292 um, which is the die width less 72 um on an M5
track. The other 183 south pins run from 84.060 to 101.532 um, and the revision B band from 102.300 to
128.316 um ends 0.960 um inside the east edge. The floorplan check reads 46.01% utilization and an
aspect of 1.199.

Cause and fix
-------------

After the first global placement, 798 cells sat between the two pass-through stages, 526 of them
repeaters in the middle of the core, where the crossbar needs the room. The repairs had buffered the
272 nets of about 140 um as ordinary long wires. The inverter behind each stage 1 register is now
sized to INVx4, placed with its register in the rows under the north edge, and its net is left
untouched by the repairs and kept on M5 to M7 for the router. The stage rows grew from 18 to 20.

.. list-table::
   :header-rows: 1

   * - figure
     - repairs free on the bus
     - bus kept whole
   * - pass-through cells between 10 and 140 um from the south edge
     - 526
     - 0
   * - rows per pass-through stage
     - 18
     - 20
   * - worst setup slack at SS after placement
     - +27.4 ps
     - -14.9 ps
   * - global route overflow
     - 0
     - 0

The slack moved on a path that does not touch the bus. A second seed of the same run gave +65.3 ps, so
the difference is placement noise and not a cost of the rule. The worst path runs from the AXI slave's
``link_address[4]`` (axi_clk) through the register read decode to ``link_rdata[4]`` (clk)::

   11   10.43  129.26   62.69  225.22 ^ u_control_registers._4078_/Y (INVx1_ASAP7_75t_L)
   22   19.84  131.03   88.67  448.69 ^ u_control_registers._4145_/Y (OR2x2_ASAP7_75t_L)
    2    8.33  134.77  124.46  733.43 ^ u_control_registers._4339_/Y (OA331x1_ASAP7_75t_R)
                                 -14.89   slack (VIOLATED)

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - worst setup slack at SS, ideal clocks
     - -14.9 ps (target -44 ps)
   * - total negative slack
     - -14.9 ps
   * - vote stage, worst slack
     - +106.3 ps
   * - crossbar stage, worst slack
     - +162.3 ps
   * - slew, capacitance and fanout violations
     - 0
   * - global route overflow, tightest gcell
     - 0, 120% at the pin edge of bank 5
   * - cell area after repair
     - 8,934 um2, 47%
   * - static drop estimate, VDD and VSS
     - 0.89% and 0.83%
   * - scan chains
     - 15 of 725 or 726 flops on clk, 79 on axi_clk
   * - run time and memory
     - 3 s and 0.5 GB floorplan, 14 s and 0.9 GB global placement, 10 s and 1.0 GB placement

The early sign-off run on the global placement passed its lock, tap, constraint and exception checks.

Not checked
-----------

Clock tree, hold, detailed routing, antennas and DRC were not run. Timing uses ideal clocks and
placement parasitics, and the drop figure uses default activity with the grid fed over all its M7
straps. Both rest on the SRAM's typical-only model, so they are estimates.
