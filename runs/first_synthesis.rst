First synthesis
===============

The complete RTL at commit 5c378ea was synthesized at SS against the functional constraints
(``make synth``) and proved equal to the RTL (``make equivalence``). The run fixed the synthesis settings and
gives the figures from which DEPTH is chosen.

Results at DEPTH 4
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - standard cells
     - 34,029
   * - flip-flops
     - 10,980
   * - standard cell area
     - 5,546.4 um2 (flip-flops 3,202.3 um2)
   * - SRAMs
     - 8, 2,201.5 um2
   * - SLVT, LVT, RVT share of cells
     - 0.7%, 8.1%, 91.3%
   * - setup at SS, with the layout estimate
     - met, 0 ps to spare
   * - worst endpoint at SS, ideal clocks and unbuffered nets
     - -12.1 ps
   * - equivalence with the RTL
     - equivalent, 10 s

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - worst endpoint (ps)
   * - ingress_port x 16
     - 5,227
     - 966.6
     - +30.1
   * - deskew_bank x 8
     - 5,498
     - 1,020.2
     - +123.6
   * - schedule_queue
     - 3,836
     - 580.1
     - -10.9
   * - vote
     - 293
     - 46.2
     - +59.6
   * - crossbar
     - 6,769
     - 951.4
     - +260.2
   * - elastic_buffer x 16
     - 5,832
     - 1,129.0
     - +51.4
   * - pass_through
     - 816
     - 170.5
     - +431.0
   * - control_registers
     - 4,401
     - 592.3
     - -12.1
   * - axi_lite_slave
     - 211
     - 35.3
     - +378.3
   * - reset synchronizers
     - 6
     - 1.2
     - +751.7
   * - top level (inverters on port nets)
     - 1,140
     - 53.5
     - +198.2

The top level holds the inverters behind flip-flops that drive ports. Every flip-flop is a DFFHQN with an
inverted output, and registers are never stored inverted, so a register that drives a port needs one.

No path misses the period by far. The worst endpoints are the control register counters, reached from
the AXI slave's ``link_address`` through the register decode in one core cycle, and the schedule queue's
``plan_slot``. Their slacks at synthesis are given below, and the synthesis log lines behind them are
kept with the tool files.

.. list-table::
   :header-rows: 1

   * - endpoint
     - start
     - slack (ps)
   * - ``u_control_registers`` ``schedule_resyncs[13]``
     - ``u_axi_lite_slave`` ``link_address[4]`` (axi_clk)
     - -12.1
   * - ``u_schedule_queue`` ``plan_slot[1]``
     - ``u_schedule_queue``
     - -10.9

The same decode path was the worst one after the first placement (-14.9 ps). The latest path of the
layout estimate runs from ``egr_ready`` to the enable of an elastic buffer clock gate, whose clock
arrives ahead of the flip-flops after the clock tree is built.

Cause and fix
-------------

Port budgets count from the mean clock arrival at the registers. The synthesis estimate counted them from
the clock source, so every input path gained the estimated tree depth (about 190 ps) and every output
path lost it. Inputs such as ``egr_ready`` were built for time that they will not have at sign-off,
while the egress outputs took logic effort they did not need. The estimate now takes no tree depth
on port paths. Synthesis also builds just fast enough for the period, which leaves no room for what
placement adds. A late derate 5% above the constraints' own now stands in the estimate, for 1.0% more
cells. High effort took 5.9% of the cells off the medium-effort build.

.. list-table::
   :header-rows: 1

   * - settings
     - cells
     - SLVT
     - worst endpoint, ideal clocks
     - ``egr_ready`` path starts at
     - egress output needed by
   * - medium effort, tree depth on ports
     - 35,706
     - 2.3%
     - -149.5 ps
     - 198 ps
     - 112 ps
   * - high effort, tree depth on ports
     - 33,604
     - 1.1%
     - -125.1 ps
     - 198 ps
     - 112 ps
   * - high effort, no tree depth on ports
     - 33,679
     - 0.6%
     - -60.4 ps
     - 386 ps
     - 295 ps
   * - the same with 5% more derate (kept)
     - 34,029
     - 0.7%
     - -12.1 ps
     - 386 ps
     - 255 ps

DEPTH
-----

DEPTH changes only the elastic buffers, by about 530 flip-flops for each entry.

.. list-table::
   :header-rows: 1

   * - DEPTH
     - cells
     - flip-flops
     - elastic buffers
     - area (um2)
     - placed at 1.08x
     - placed at 1.3x
   * - 2
     - 31,823
     - 9,908
     - 3,694
     - 5,119.9
     - 34,400
     - 41,400
   * - 3
     - 32,570
     - 10,452
     - 5,112
     - 5,350.8
     - 35,200
     - 42,300
   * - 4
     - 34,029
     - 10,980
     - 5,832
     - 5,546.4
     - 36,800
     - 44,200
   * - 5
     - 34,544
     - 11,524
     - 6,898
     - 5,763.2
     - 37,300
     - 44,900
   * - 6
     - 34,976
     - 12,036
     - 7,407
     - 5,947.4
     - 37,800
     - 45,500

The first placement grew the netlist by 1.08 before the clock tree and hold repair, and 1.3 is the upper
end expected after them. Every DEPTH meets the period by the estimate. DEPTH 6 comes nearest the planned
50,000 placed cells at either ratio, and no DEPTH reaches it.

Not checked
-----------

Synthesis times setup at one corner with ideal clocks and estimated wires. Hold, the clock tree and the
scan multiplexers are not in these figures. SRAM timing rests on the typical-only view with its derate,
so the SRAM paths are estimates.
