Second plan review
==================

A second review of the plan reported six cases (DR-20 to DR-25 in the design review). Each was run on the
design as it stood, the frozen RTL of commit 60f1fb6 in the tree of commit 59b64a6, by a directed bench run
or by timing. Four failed and were fixed in the RTL, one held, and one was a gap in the constraints. The
bench runs were written from the specification after it had settled each case, and were first run on an
exported copy of the old RTL to see them fail.

.. list-table::
   :header-rows: 1
   :widths: 22 16 32 30

   * - case
     - check
     - on the old RTL
     - fix
   * - DR-20 idle port
     - ``test=idle_port``
     - failed: lane 116 was switched, but ``ING_ERRORS[0]`` read 1 and ``ING_RESYNCS[0]`` 2
     - a 7-bit idle count per port lapses the stamp check after 116 idle cycles
   * - DR-21 stale slot flag
     - ``test=lane_faults``
     - passed: the outputs that select port 0 idle in cell times 40 and 66
     - none, already handled
   * - DR-22 schedule restart
     - ``test=schedule_restart``
     - restart at stamp 0 passed; the restart three cycles later kept the old phase, and word 0 left at
       e0 + 3 of the fresh slice's boundary
     - off-phase entries count toward the four that realign
   * - DR-23 held-out ports vote
     - ``test=vote``
     - failed: the stamp fell in cell time 0xAC6 and port 0's lane was not switched
     - held-out ports are left out of both counts
   * - DR-24 clock pin offset
     - sign-off timing
     - no budget stated; paths between the clocks had 8 ps of hold uncertainty
     - 50 ps added to the setup and hold uncertainty between the clocks
   * - DR-25 AXI access in core reset
     - ``test=resets``
     - failed: a ready was sampled high while the core registers were in reset, and the raced write got
       ``SLVERR``
     - the core registers take the reset four cycles after the slave

The runs ``lead_range``, ``resets`` and ``schedule_faults`` also failed on the old RTL, only where the
specification had changed (the phase rule, the core reset's latency and the ready timing). The checks of
DR-21, DR-23 and DR-25 were written as runs of their own and then folded into the existing run of the
same unit, after a core reset, because sign-off takes at most 12 bench runs.

A fault found by the new runs
-----------------------------

With the first fix, ``schedule_restart`` and ``lead_range`` failed on the new RTL. When the fourth
off-phase entry completes one or two edges before a boundary, that boundary still takes place, and the
realigned boundary follows six or seven edges later. It restarted the deskew read sequence before pair 3
was read and the crossbar window before word 6, so those lanes left with words 0 to 5 only::

   629.592 ns ERROR schedule_restart edge 708: output 0: word 0 a5c31024 leaves at e0+5

The specification requires whole lanes, so the RTL now idles every output in that cell time
(``cut_cell`` in the schedule queue clears the cell's enables at the realigning edge), and the
specification and the model say so. Its vote is still taken. All 15 runs then passed.

Layout
------

The fixes raised the synthesized netlist from 34,976 to 35,884 cells and its cell area with scan
flip-flops from 6,824.9 to 6,900.1 um2. The floorplan still derived the core from that area, so the first
run grew the die to 132.732 x 159.300 um, past the frozen outline goals. The floorplan now keeps the
frozen outline, which starts at 46.4% instead of 46.0%, and the floorplan check passes (111 of 111).

The numbered port buffers of the revision A netlist moved with the new cells, so revision B's frozen
check failed on 272 exception names that matched nothing. The pass-through exit's buffers are now named
``pt_out_buffer*``, which the exception ``pt_out*`` covers.

.. list-table::
   :header-rows: 1

   * - figure
     - before (layout of 93a6ec7)
     - after (sign-off of 0de6f33, layout as at 412cd6f)
   * - synthesized cells
     - 34,976
     - 35,884
   * - setup at SS, func
     - +37.0 ps
     - +51.9 ps (revision B +51.1 ps)
   * - hold at FF, func
     - +6.3 ps
     - +4.6 ps (revision B +5.7 ps)
   * - hold at FF between the clocks, 58 ps uncertainty
     - not budgeted
     - +9.2 ps (clk to axi_clk), +23.4 ps (axi_clk to clk)
   * - setup at SS between the clocks, 50 ps added
     - not budgeted
     - +75.2 ps (axi_clk to clk), +257.3 ps (clk to axi_clk)

The figures between the clocks come from ``report_checks -from -to`` on sign-off's extracted parasitics,
one corner a session. The route stage writes the same paths in the flow's own timing to
``route_clock_crossing.rpt``.

Sign-off
--------

``make signoff`` on a clean checkout of commit 0de6f33 rebuilt both revisions from the RTL and ended::

   SIGNOFF PASS xbs_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbs_slice_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   own checks: 8 passed, 0 failed

The lock was not compared in that checkout, which lies outside the project's usual folder; run in the
project's own checkout, ``signoff run --only lock`` passed (2 of 2). The mutant check caught 26 of 30
over all modules and 19 of 20 in control logic. The survivors are a clock gate test enable stuck at 1 on
an even-word register that is loaded in the cycle before its pair anyway, two deskew write mutants that
only rewrite a pair already written, a lost reset of one ``pair_ready``, and the ``EGR_DROPS``
saturation constant, which needs 65,535 dropped lanes.

Not checked
-----------

The bench does not see a raced write to a mapped register take effect, because the reset clears it two or
three edges later. The raced access is shown to reach the core by the ``SLVERR`` of an unmapped address,
which the core decides, and by the data of raced reads.

The run ``lane_faults`` fails at seed 7 on a hazard of its own stimulus, as it did before the directed
checks were folded into it. Sign-off runs seed 1, and the hazard is not fixed.
