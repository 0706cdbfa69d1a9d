Floorplan study of the compact derivative
=========================================

``xbs_slice_c`` carries release 1.4's RTL in a square slot of 133.5 um. The core is 2,390 sites by 478
rows (129.06 um a side) with the base's 2.16 um margin, so the die is 133.38 um square (17,790.2 um2).
The 1.125 GHz netlist with scan flip-flops counted (6,908.0 um2) and the eight SRAMs (2,247.2 um2) fill
55.0% of that core before placement, against 46% in the base. Four SRAMs of 33.6 um stacked do not fit the
core height, so the first decision was the arrangement of the eight banks.

Runs
----

Both arrangements were taken through global route from the same netlist (``build/c/synth``, commit
``ee0de56`` working tree, later committed as ``074fad0``), with the same pins, power grid and flow settings,
which are the base's (placement density 0.6, layer adjustments 0.20 on M2 to M5 and 0.10 on M6 and M7,
straps of 5.4, 5.4 and 10.8 um). ``make compact-study`` reruns them into ``build/c_study/NAME``, and for
each one writes the gcell use that the router's database holds after the last global route of the stage
(``flow/congestion_map.tcl``), a congestion map (``flow/congestion_map.py``), the layout picture, and the
timing by path group at SS in the functional mode with wires estimated from placement
(``flow/group_timing.tcl`` with ``GROUP_DEF``).

``columns_332``
   Three columns along the west edge, banks 0, 3, 6 / 1, 4, 7 / 2, 5, each bank as level with its two
   ports as its column allows, pins facing east, 10 um channels.

``corners``
   Two columns of three at the west edge (banks 1, 3, 5 and 2, 4, 6) and banks 0 and 7 in a third column
   at the north-west and south-west corners, which leaves that column free over the middle 60 um of the
   core.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - at global route, after repair
     - ``columns_332``
     - ``corners``
   * - overflow of the first routes
     - 2,182 tracks on 1,751 edges
     - 1,937 tracks on 1,460 edges
   * - overflow after the router's extra passes and repair
     - 0
     - 0
   * - gcells off the macros at 80% / 90% / 100% of one direction's tracks
     - 2,099 / 302 / 97
     - 2,292 / 370 / 49
   * - setup / hold slack in the stage (router's timer, SS / FF)
     - +27.7 / +5.2 ps
     - +31.0 / +5.1 ps
   * - cell area without SRAMs
     - 7,734.8 um2
     - 7,684.8 um2
   * - ``clk`` skew with SRAM pins, SS / FF
     - 63.2 / 39.4 ps
     - 49.8 / 28.4 ps
   * - ``axi_clk`` against the crossing registers, SS / FF
     - -1.7 / +2.2 ps
     - -7.5 / +4.6 ps

Worst slack of each functional group at SS (ps), 888.9 ps period, wires from placement:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - group
     - ``columns_332``
     - ``corners``
   * - ``egr_ready`` to clock gate enables
     - +61.0
     - +37.2
   * - ``egr_ready`` to registers
     - +35.9
     - +51.8
   * - inputs on ``clk``
     - +143.1
     - +156.7
   * - register to register on ``clk``
     - +32.6
     - +33.4
   * - register to SRAM
     - +93.0
     - +152.7
   * - SRAM read
     - +259.5
     - +222.0
   * - outputs on ``clk`` (egress at 485 ps)
     - +104.4
     - +80.4
   * - ``axi_clk`` to ``clk``
     - +105.5
     - +77.4
   * - ``clk`` to ``axi_clk``
     - +231.5
     - +207.9

No group fails in either. The register-to-register worst path runs from the schedule queue's head pointer to
its apply flag in ``columns_332``, and from an ingress port's last stamp to its lock flag in ``corners``.

.. figure:: ../doc/xbs_slice_c_congestion_columns_332.png

   ``columns_332``: gcell use after global route, the fuller direction of each gcell (green half, yellow
   four fifths, red full, macros grey). Written by ``make compact-study``.

.. figure:: ../doc/xbs_slice_c_congestion_corners.png

   ``corners``, the same map.

Both maps show the same hot area east of the centre, at up to 90% without an overflow. Of the 5,171 cells
placed in it (x 72 to 102 um, y 65 to 108 um, routed ``columns_332``), 4,879 belong to the crossbar. Both
also show full gcells along the channel beside each column's west edge, where the SRAM pins of the column
before it are reached on M4. The corner banks do not relieve the crossbar, which lies east of the third
column in both.

Choice
------

``columns_332`` is taken. It keeps every bank level with its ports, so the staging and read wires of ports
0, 1, 14 and 15 keep the length of the others, and it leaves fewer gcells above 80% and 90% of their tracks.
Its margins on the egress, crossing and SRAM read groups are 24 to 38 ps larger, and the register-to-register
group, the tightest in both, is equal within 1 ps. ``corners`` builds a tree with 13 ps less skew and has
fewer full gcells at the SRAM pin channels, but neither figure binds: skew stays under the 80 ps limit with
17 ps to spare, and the full gcells lie at the macros' pin edges with no overflow after repair.

No setting was changed for the routed run. The reports justify none: global route ends without overflow,
every group is positive at SS and the hold repair met its margin. The routed run of ``columns_332``
(``make compact-route``) matched the study's databases byte for byte up to global route, and the router
ended with no violation, setup +31.2 ps and hold +7.0 ps in the router's timer, skew 55.6 ps at SS and
33.6 ps at FF.

Not done
--------

A third arrangement (rotated banks at the corners, pins facing north and south) was not laid out, since the
SRAMs' pins sit on M4 along one long side and would then need access from M5 across their whole length.
