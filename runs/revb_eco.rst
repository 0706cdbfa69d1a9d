Revision B ECO
==============

Revision B is built by ``eco/revb.tcl`` on the routed revision A database (``build/pnr/6_final.odb``) and
written to ``build/eco/revb``. The revision A RTL, constraints and flow scripts are unchanged, so ``make``
rebuilds the starting database and ``make eco views-revb`` the revised layout, GDS and hand-off views. The
constraints of revision A already hold the schedule input budget of 445 ps and the egress output budget of
485 ps, so no timing repair was needed.

What moved
----------

Each of the 272 ``pt_out`` pins moved exactly 45.024 um (938 M5 tracks) east, on M5 and at the same
height, so the band now runs from 105.180 to 131.196 um. The script checks every new pin shape against the
old one plus the shift. The port buffer of each pin (a ``dont_touch`` BUFx2) was placed at its new pin and
legalized with every other cell locked. The legalizer spread them over the twelve rows of the reserve,
264 of them away from their first spot and the farthest 9.1 um from its pin, since no place was free
nearer. The layout log lines of this step are kept with the tool files.

The stage-2 flip-flops and the inverters behind their inverting outputs stayed in place, on their clock
leaves and chain positions. The wires of the 544 touched nets (the pin nets and the nets from the inverters
to the buffers) were destroyed, and these nets alone were routed again inside an incremental global route.
The fill was then placed again and the detailed router run.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - pins moved
     - 272 (``pt_out``), +45.024 um in x
   * - instances added
     - 0
   * - instances moved
     - 272 port buffers
   * - share of the 44,449 placed instances
     - 0.61% (limit 2%)
   * - nets rerouted
     - 544 by the script, 565 as sign-off counts them (the router moved 21 others aside)
   * - fill and decap cells
     - 63,324 (63,256 in revision A)
   * - wire length
     - 376,675 um (363,659 um in revision A)

Cause and fix
-------------

**Global route.** The new wires all leave the stage-2 row eastward along the south edge and pass the
control logic between the two bands. With the other nets fixed, ten gcell edges near x = 83 um stayed over
their adjusted capacity, although the real tracks were free. The incremental route of the 544 nets left
an overflow of 62, on 10 gcell edges that exceeded the adjusted capacity by 11 tracks in all, every one
with free tracks (log lines kept with the tool files).

Further congestion iterations changed nothing, and one edge remained even with no layer held back. The
ECO therefore accepts the global route with that congestion and judges the result by the detailed router,
which ended with 0 violations after five passes in 3 s.

**Pin order.** The first partial sign-off failed the frozen check on one pin::

   fail pin_order: 1 changes: sch_valid (was bottom edge after pt_out[271], is bottom edge after the corner)

``sch_valid`` is the westmost of the other south pins, and with the band gone from its west side it now
follows the corner. It was added to the frozen exceptions with the moved pins and buffers.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup WNS at SS, flow with extraction
     - +25.5 ps
     - +25.1 ps
   * - hold at FF, flow with extraction
     - +6.8 ps
     - +5.2 ps
   * - setup and hold, sign-off
     - +37.0 and +6.3 ps
     - +35.8 and +5.6 ps
   * - worst ``pt_out`` setup at SS (400 ps budget)
     - +236.7 ps
     - +128.3 ps
   * - worst ``pt_out`` hold at FF
     - +47.2 ps
     - +78.2 ps
   * - worst egress output setup at SS (485 ps)
     - +125.2 ps
     - +125.4 ps
   * - worst schedule input setup at SS (445 ps)
     - +159.7 ps
     - +156.3 ps

TNS is 0 in both. The ``pt_out`` paths lost 108 ps to the 45 um wire behind each INVx1 and still have the
most slack of the port groups. The worst hold path is the same in both revisions, from
``u_control_registers.link_answer`` to ``u_axi_lite_slave.s_axi_bresp[1]``, and lost 1.6 ps.

Equivalence and frozen checks
-----------------------------

The revision B netlist was proved equal to the frozen RTL by ``make equivalence-revb`` (exit 0,
EQUIVALENT), in functional mode with the scan outputs left out. The sign-off equivalence check passed
6 of 6 items.

The sign-off configuration ``signoff/xbs_slice_revb.toml`` starts the frozen check from revision A's final
DEF and keeps the outline, ports, netlist, logic, clock tree, placement, pins and pin order. The exceptions
are the 272 moved pins, their 272 port buffers and ``sch_valid``. The goal ``eco_changed_share`` holds
added and moved cells to 2% of the placed cells.

Sign-off
--------

A partial run (frozen, placement, routing, slack, electrical, sdc, constrained and equiv) passed every
check except the pin order item above. With ``sch_valid`` excepted, one whole run with ``--record``
(``signoff run signoff/xbs_slice_revb.toml -j 8 --record``) took 29 minutes and ended open on the mutant
check alone, which revision B shares with revision A because the RTL and testbench are the same. Its row
stands in ``signoff/pending``, and the recorded figures went to ``runs/signoff.csv``::

   PASS  frozen       9 of 9 items passed, 258 s
           note: placement: frozen.except allows 272 changes
           note: pins: frozen.except allows 272 changes
           note: pin_order: frozen.except allows 2 changes
   PASS  slack        36 of 36 items passed, 333 s
   PASS  drc          3 of 3 items passed, 1376 s
   OPEN  mutants      1 of 2 items passed, 1434 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN xbs_slice_revb (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - revision A
     - revision B
   * - cells added, moved, removed, resized
     -
     - 0, 272, 0, 0
   * - ``eco_changed_share``
     -
     - 0.0061 (at most 0.02)
   * - nets rerouted
     -
     - 565
   * - router violations, DRC beyond stock rules
     - 0, 0
     - 0, 0
   * - stock DRC markers
     - 23,878
     - 23,847
   * - port skew, clock slew at TT
     - 9.4 ps, 28.4 ps
     - 9.3 ps, 28.4 ps
   * - power, static IR drop
     - 112.9 mW, 1.36%
     - 113.2 mW, 1.36%

Power and IR drop count 4 mW for each SRAM, and the SRAM paths rest on its typical-only view, so those
figures are estimates.

Own checks
----------

The project's own checks that read a netlist or a routed database were run on revision B by hand, with
``OWN_NETLIST`` and ``OWN_TREE_DB`` set to ``build/eco/revb``. All passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``own-scan-shift``
     - 16 of 16 chains shift, 12,036 scan flops
   * - ``own-four-state-netlist``
     - 10 of 10 control outputs known after reset
   * - ``own-clock-tree``
     - skew 45.2 ps at SS and 26.7 ps at FF, axi_clk +4.8 and +10.8 ps from clk
   * - ``own-slvt``
     - 2.4% SLVT
   * - ``own-placed-size``
     - 44,449 placed cells

The floorplan check passed 105 of 110 items on the revision B DEF. The five that failed (``band_a_pitch``,
``band_a_start``, ``band_b_inside``, ``band_b_on_tracks`` and ``band_b_reserve``) locate the revision A band
from ``pt_out[0]``, which now stands in the revision B band, so they do not apply to this layout. Every pin
is still on its track.

Not checked
-----------

The whole ``make signoff``, which now rebuilds both revisions and signs off revision A before revision B,
was not run from a clean checkout. The RTL-only own checks (``own-four-state`` and ``own-latency``) were not
repeated, since revision B shares the RTL and testbench. The DRC deck ran on 45 of the die's 224 windows,
as in revision A. The limits of revision B are not in the locked set, so sign-off took them as the
configuration's own.
