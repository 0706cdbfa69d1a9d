Integration of xbs_slice
========================

The crossbar slice core ``xbs_slice`` is delivered to the chip as a hard block in two revisions. They
share the outline, the macros, the power grid and the clock tree. Revision B differs from revision A in
the position of the pass-through exit on the south edge and in tighter schedule and egress budgets, and it
is derived from the routed revision A by an ECO. The design is described in Specification of xbs_slice,
and the behaviour at the ports and the registers in Interface of xbs_slice.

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

Pass-through exit
~~~~~~~~~~~~~~~~~

``pt_out`` repeats ``pt_in`` two ``clk`` cycles later. The two register stages are placed and scanned in
the block, and they carry the bus through either reset. The chip floorplan of revision B moves the exit
east by 45.024 um, which is 938 M5 tracks. A shift of exactly 45 um would be 937.5 tracks and would put
the pins between tracks. ``pt_in`` keeps its position in both revisions, and the pass-through budgets do
not change.

Timing at the ports
-------------------

The port budgets of both revisions, the driving cell and the load that the block was timed with are given
in Specification of xbs_slice, Timing budgets. Minimum external delays were taken as 0. Budgets count from
the mean clock arrival at the port registers of the block.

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
edges in the phase of ``axi_clk``. In scan shift both clock ports are driven at 200 MHz.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the AXI4-Lite slave. Both are active low and may be asserted
and released asynchronously, because each passes through a two-stage synchronizer in the block. A reset
takes effect at the second edge of its own clock after the pin changes, and the core's registers follow
four ``clk`` cycles later, so that the AXI4-Lite slave stops taking accesses before the core is cleared.
Either reset may be used alone.
The effect of each is given in Interface of xbs_slice, Resets and enable.

After reset, software must write the lane number of the slice and ``LEAD`` into ``CONTROL`` before it sets
``enable``. Each slice of the fabric carries a different lane, and a new ``LEAD`` acts only from the next
alignment.

Schedule link and LEAD
----------------------

All slices must switch a given stamp in the same cell time. The chip and the board must therefore give
every slice the same latency on the schedule link from the central scheduler, and software must write the
same ``LEAD`` into every slice. An entry then waits ``LEAD`` cell times in each slice and is applied at
the same boundary everywhere (see Interface of xbs_slice, Schedule).

``LEAD`` also sets how far ahead of its cell time a lane may arrive at an ingress port. It must be chosen
so that, at every ingress port of every slice, each lane arrives inside the deskew window given in
Interface of xbs_slice, Ingress. A lane outside the window is not switched.

Egress stall envelope
---------------------

The transmit link layer may hold ``egr_ready`` of an output low for at most ``DEPTH`` cycles in all
between two idle cell times of that output. ``DEPTH`` is 6. The scheduler must provide those idle cell
times, because at full load a backlog drains only while its output is idle. Inside the envelope no word is
lost. Outside it whole lanes or their remaining words are dropped and counted in ``EGR_DROPS``, as given
in Interface of xbs_slice, Crossbar and egress.

Power
-----

The supply pins are the M7 straps of the block. The static IR drop limit of 3% of the supply applies to
the block alone, measured from those pins, with each SRAM taken at 4 mW (an estimate). The drop of the
chip grid up to the block pins comes on top of it and must be budgeted at the chip level.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - the routed layout
   * - LEF
     - outline, pins, obstructions
   * - Liberty
     - timing models at SS, TT and FF
   * - netlist
     - the routed netlist with scan chains
   * - SPEF
     - extracted parasitics
   * - SDC
     - the constraints of the modes ``func`` and ``shift``
   * - pin order
     - every pin with its edge, layer and coordinates

Each view is delivered for both revisions. The LEF outlines of the two revisions are identical, and their
pins differ only in ``pt_out``.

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
     - test mode, 1 in ``shift`` and 0 in ``func``
   * - ``scan_in[15:0]``
     - in
     - chain inputs, chains 0 to 14 on ``clk`` and chain 15 on ``axi_clk``
   * - ``scan_out[15:0]``
     - out
     - chain outputs, gated by ``test_mode`` and therefore 0 in ``func``

The chip must hold ``scan_en`` and ``test_mode`` low in functional operation. The scan flip-flops have
only an inverting output, so a chain can invert the data that it shifts. The length and polarity of each
chain follow from the stitching after placement, and the routed netlist is the reference for both.
