Release 1.6
===========

Release 1.6 repairs four defects at the ports of release 1.5's RTL and the CI check of unconstrained
endpoints, and lays every level out again from the new RTL: revision A, revision B by its ECO script, and
the compact derivative ``xbs_slice_c``. Latency (six cycles) and throughput (576 Gb/s) are unchanged. The
documents take the repaired rules, and the Interface closes a false stall envelope and eleven rules that it
left open.

Defects and their tests
-----------------------

Each defect has a test of its own in the testbench, which follows an existing test after a core restart in
one of the twelve runs: the short core resets (``test_short_reset``) and the AXI resets around a handshake
(``test_axi_reset_ready``) in ``test=resets``, the restarts k ahead (``test_lead_restart``) in
``test=schedule_restart``, and the long entries (``test_long_entry``) in ``test=schedule_faults``. The
testbench of commit 0801077 was run on release 1.5's RTL (commit 308fe1e, ``rtl/`` only, the options of
``tb/bench.mk``, seed 1) and on the new RTL (``make test``)::

   release 1.5   resets            BENCH FAIL 41 errors
   release 1.5   schedule_restart  BENCH FAIL 13906 errors
   release 1.5   schedule_faults   BENCH FAIL 14416 errors
   release 1.5   the other nine runs pass
   release 1.6   12 passed, 0 failed

``test=resets`` stops at its error limit inside the short core resets on release 1.5, so the AXI resets were
also run on release 1.5's RTL with the core ready repair alone put in (``control_registers.sv`` and
``xbs_slice.sv`` of the new RTL). The short resets then pass and the AXI resets fail, ``BENCH FAIL 41
errors``::

   ERROR resets edge 24009: write of CONTROL.lead, AXI reset falling after A0+0, bus in reset 008 data
   00000000 strobes 1111, bvalid high at A0+4 in the reset, PORT_ENABLE reads 00000000, expected 00004841

.. list-table::
   :header-rows: 1
   :widths: 20 34 30 16

   * - defect
     - release 1.5
     - repair
     - test
   * - core reset of two or three cycles
     - ``link_core_ready`` was the AND of the synchronized reset and its copy four cycles later, so a short
       pulse left 4 - L cycles in which the slave raised its readies with the control registers still
       held: ``write of CONTROL.lead, core reset of 2 cycles from F = 6358 (axi_clk phase 0), ... taken at
       F+6, expected at F+10, CONTROL reads 00000400, expected 00000700``
     - the ready also waits for every stage of the delay (``control_registers``, ``xbs_slice``)
     - pulses of 2 to 9 cycles at both ``axi_clk`` phases, a write or a read first offered at each
       ``axi_clk`` edge from F - 4 to eight edges after the pin rises (296 accesses)
   * - scheduler restarted on the old phase with stamps k ahead, k not ``LEAD``
     - every arrival is in order and on phase, so the slice never realigns and applies each entry at
       c + 8k: ``LEAD 7, restart 8 ahead: SCH_RESYNCS reads 0 at edge 2505, expected 1``
     - an arrival in order and on phase that is not ``LEAD`` ahead strikes toward a realignment and is
       queued, with ``LEAD`` held from the last alignment or realignment (``schedule_queue``)
     - k from 1 to 8 at ``LEAD`` 7 and 3, 15 realignments, and a ``lead`` written while arrivals stay 7
       ahead, which acts only at the next realignment
   * - AXI reset between a ready and its handshake
     - the edge after a ready was taken as a handshake whatever the valids, so the slave took what the master
       drove in reset, raised ``bvalid`` in the reset, and cleared ``PORT_ENABLE`` or counters
     - the access is taken only with the valids high, otherwise the slave returns to idle
       (``axi_lite_slave``)
     - writes and reads, the pin falling from A0 - 2 to A1 + 1, three kinds of bus values in reset, 36
       trials on an idle slice and 12 in mid-traffic
   * - entry of four words with its word 2 one edge before its boundary
     - applied from the receiver registers at the boundary and also counted as malformed: ``LEAD 8, entry
       of 4 words from edge b - 3 is dropped and cell time b idles: output 15 expected valid 0 ..., seen
       valid 1``
     - the cell is idled again at the next edge when a fourth word follows, before the crossbar takes its
       selects four edges after the boundary (``schedule_queue``)
     - entries of 2 to 7 words starting at b - 3, b - 4 and b - 5, at ``LEAD`` 8 and 1

Every run now also fails a ready raised while ``rst_n`` was low at any edge of the core reset delay; the
check before looked only at the two ends of the delay, which is where release 1.5's gap lay. The reference
model keeps the ``LEAD`` of the last alignment or realignment and ends a run of strikes only at an arrival
that is that far ahead; it already dropped four-word entries and takes no write in either reset window.

The tests first stood as four runs of their own, and sign-off's design check failed at every level of the
first release run within two minutes (``fail bench/runs: 16 runs (at most 12)``). That run was stopped, the
tests moved into the runs above, and ``signoff run --only lock,design,bench`` then passed design 14 of 14
and bench 16 of 16. The twelve runs take about 22 s together in ``make test``, within sign-off's 40 s.

The short core resets fail 12 cases on release 1.5: pulses of two cycles at both phases, and of
three cycles only when F falls between ``axi_clk`` edges, since with F on an ``axi_clk`` edge the gap falls
on a ``clk``-only edge. It offers each access at ``axi_clk`` edges only, so its count differs from other
counts of the same gap.

Unconstrained endpoints in CI
-----------------------------

Global placement failed only on the timer's plural message, ``There are N unconstrained endpoints``, and
a single endpoint reads ``Warning: There is 1 unconstrained endpoint.``, so it passed. The check is now a
procedure of the flow library (``check_unconstrained``) that reads both forms and stops on any report line
other than the timer's numbered messages. ``make ci-flow`` runs it on the global placement database twice:
with the block's constraints it must pass, and with a copy whose pass-through output delays leave out one
bit it must fail with a count of 1::

   one unconstrained endpoint caught: Warning: There is 1 unconstrained endpoint.

The report names ``pt_out[271]``. A first case that left out the output delays of ``scan_out[15]`` was no
case at all: ``test_mode`` gates the scan outputs to a constant in functional mode, so the port is no
endpoint, and the check failed only on the timer's library warnings in its report. Both blocks catch the
case.

Layouts
-------

Both blocks were built again from the RTL with the flow of release 1.5, apart from the hold margin on the
extracted routes below. Revision B comes from revision A by its ECO script (0 cells added, 272 moved,
0.63%).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - synthesized cells, base at 800 ps
     - 35,855
     - 35,675
   * - synthesized cells, derivative at 888.9 ps
     - 35,942
     - 35,740
   * - placed cells, base (plan 43,756)
     - 43,739
     - 43,433
   * - placed cells, derivative (plan 43,728)
     - 43,828
     - 43,732
   * - cell area, base
     - 7,662.9 um2
     - 7,655.0 um2
   * - SLVT, base and derivative
     - 3.1% and 3.8%
     - 3.2% and 3.6%
   * - setup at SS, 1.125 GHz, base (both revisions)
     - +108.8 ps
     - +116.3 ps
   * - hold at FF, base A and B
     - +5.8 and +5.2 ps
     - +5.2 and +5.2 ps
   * - power at the 1.125 GHz workload, base A and B
     - 113.27 and 113.59 mW
     - 113.31 and 113.63 mW
   * - mean insertion delay of ``clk`` at SS, base A, against release 1.2's
     - +2.9 ps
     - -1.1 ps

The base figures come from the record runs below. The base's routed DEFs of the release run are those of
the record runs, byte for byte, and ``make release-defs`` now holds them (``239120fb6946be7e`` and
``e24b5d0f866e032f``).

Hold margin of the derivative
-----------------------------

The record run of the derivative laid out with the base's hold margin of 7 ps on the extracted routes passed
sign-off, but read hold at FF +4.4 ps, under the +5.0 ps target, at one end::

   hold/func/FF  0.004433 ns, g_ingress[10].u_ingress_port.pair_data[47]$_DFF_P_/QN to
                 g_deskew[5].u_deskew_bank.u_sram.u_macro/wdata_in[47]

It was the only end under 5 ps; the router's extraction had put every end at 7 ps or more, so sign-off's
read this SRAM input 2.6 ps lower. The hold margin on the extracted routes became a setting of each block,
7 ps in the base and 8 ps in the derivative. The route stage then added 27 delay cells in place of 20, and
``signoff run --only slack,electrical`` read hold +6.5 ps at FF and setup +44.6 ps at SS. The base's DEFs did
not change.

Model margins
-------------

With the margin table of release 1.4's layouts, ``make own-model-compare-1125`` on the record runs failed
12 of 12 cases: the models read up to 12.3 ps more slack than flat timing at 1,530 ports, such as
``1125 MHz A func SS setup ing_data[325]: model 254.3 ps, flat 249.0 ps, model optimistic by 5.3 ps``. The
table was renewed the way it was first made, each group's margin plus the model's largest excess, rounded
up to 0.1 ps. The 1.25 GHz rows were measured on the same parasitics, with the 1.125 GHz levels' reports
standing in for the 1.25 GHz levels, which had not run yet. Their cross-checks against sign-off's figures
failed for that reason, as they must, and only the margins were taken. The derivative's rows were measured
on its new layout against a sign-off run of slack and electrical only (four ports up to 2.2 ps over). The
release run's own checks compare every grade against its own level.

Record runs
-----------

``signoff run --record`` on the three 1.125 GHz levels, side by side on 4 jobs each, of the layouts that
commit 1bda304 builds::

   SIGNOFF PASS xbs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbs_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbs_slice_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The derivative's run is of its layout before the 8 ps hold margin. Its layout of the release was recorded
later, beside the release run's 1.25 GHz levels, from the integration checkout of the same layout (DEF
``efd30f904056f240``)::

   SIGNOFF PASS xbs_slice_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with hold +6.5 ps at FF, setup +44.6 ps, 113.19 mW and 7,691.1 um2. The 1.25 GHz rows of
``runs/signoff.csv`` are still those of release 1.5's layouts.

Release run
-----------

A clean clone of commit 63f2f64 with ``build/`` a link to an empty folder ran ``make all`` (679.8 s). Its
routed DEFs were those of the record runs, ``make release-defs`` SAME and SAME, and the derivative's DEF
``efd30f904056f240`` was the one whose slack the hold margin trial read. The clone was brought to commit
ffa0747 (margin table) and ``make signoff SIGNOFF_ARGS=--release`` started; its ``make all`` rebuilt the
hand-off constraints, and its design check failed on the sixteen bench runs, as told above. After commit
0801077 (bench arrangement) the clone ran ``make signoff SIGNOFF_ARGS=--release`` again, with nothing to
rebuild (10,100 s, 01:21 to 04:10; the three 1.125 GHz levels side by side to 02:30, then the two 1.25 GHz
levels beside the derivative's record run)::

   SIGNOFF PASS xbs_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbs_slice_revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbs_slice_c: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbs_slice_g125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbs_slice_revb_g125: 30 passed; not applicable: antenna, rebuilt, levels, faults

The clone's parent folder held no locked files, so the lock check of the first three levels had nothing to
compare. The locked files were put in reach before the 1.25 GHz levels started, which ran the check, and
``signoff run --only lock`` in the same clone then passed at the first three (3, 2 and 3 items). The record
checks passed 17 of 17 (``xbs_slice``, ``xbs_slice_c``) and 18 of 18 (``xbs_slice_revb``) against the record
runs, and the 1.25 GHz levels 17 and 18 against release 1.5's rows.

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - power
     - IR drop, VDD
   * - ``xbs_slice``
     - +116.3 ps
     - +5.2 ps
     - 113.31 mW
     - 1.32%
   * - ``xbs_slice_revb``
     - +116.3 ps
     - +5.2 ps
     - 113.63 mW
     - 1.32%
   * - ``xbs_slice_c``
     - +44.6 ps
     - +6.5 ps
     - 113.19 mW
     - 1.10%
   * - ``xbs_slice_g125``
     - +30.1 ps
     - +5.2 ps
     - 126.14 mW
     - 1.47%
   * - ``xbs_slice_revb_g125``
     - +30.1 ps
     - +5.2 ps
     - 126.49 mW
     - 1.47%

Coverage rose to 99.6% of lines and of branches (98.3% and 98.7% with release 1.5's tests on the new RTL).
The mutants checks caught 27 of 30 and 19 of 20 at every level; the survivors 8, 27, 29 and 94 change the
same logic as release 1.5's 8, 26, 28 and 95.

The own checks passed 11 of 11 for the base and 8 of 8 for the derivative::

   model_compare: PASS 24 of 24 within 2 ps (base); PASS 6 of 6 within 2 ps (derivative)
   flag_faults: PASS 11 of 11 faults caught, clean copy passes, 1055 s
   clock_skew SS: PASS 55.3 ps (base); 34.1 ps (derivative)
   clock_skew FF: PASS 28.8 ps (base); 20.9 ps (derivative)
   slvt_share: PASS 3.2% SLVT, 1402 of 43433 cells (base); 3.6%, 1564 of 43732 cells (derivative)
   latency: PASS 6 cycles from the boundary to word 0 (limit 8), 5104 of 5104 delivered lanes checked

The hold cell table of the derivative stopped on its guard::

   Error: hold_cells.tcl, 43 hold cells: delay cells outside hold repair: load_slew6420

That HB1 buffer was placed by hold repair after the clock tree, which mends the slew of a net that its own
cells load; HB cells are barred everywhere else in the flow. So ``make signoff`` ended with status 2 after
every level had passed. Commit f0e335d counts HB cells named ``load_slew<n>`` as hold repair cells, and the
guard still fails a netlist copy with one hold cell renamed. ``make release-hold-cells`` in the clone at
that commit gave 1,670 cells in each base revision (77 register to register: 72 at clock crossings, 5 on late
gated branches) and 2,025 in the derivative (95 register to register, all at clock crossings). Timing by
group at 1.25 GHz gave the crossings setup +48.2 ps (``axi_clk`` to ``clk``) and +212.8 ps, hold +11.1 and
+8.0 ps; in the derivative setup +44.5 and +223.5 ps, hold +19.9 and +9.2 ps.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 0801077 with an empty ``HOME`` passed its nine steps in 2,063 s,
beside the first half of the release run, which slowed it. Both blocks' flow steps caught the case of one
unconstrained endpoint::

   one unconstrained endpoint caught: Warning: There is 1 unconstrained endpoint.

The function step's mutants check caught 27 of 30 and 19 of 20, with the survivors 8, 27, 29 and 94.
On a clean clone of commit 8ee724f, which adds the hold cell report's mending, records and documents, it
passed its nine steps again in 1,467 s with nothing else on the machine.

Not run
-------

* ``make compare-views-1-3`` and ``compare-views-1-2``: no build of those releases was made. The pin, floorplan
  and budget scripts are release 1.5's, and revision B's pins against revision A's passed ``make
  compare-views`` (272 ``pt_out`` pins moved, 1,527 identical).
* A second, separate ``--record`` run of the 1.25 GHz levels, so their rows in ``runs/signoff.csv`` remain
  release 1.5's.
* A release run from a clone that was never brought forward: the run above built its layouts at 63f2f64 and
  signed off at 0801077, whose later changes touch no layout input.
* The hold cell table of the derivative within the release run itself (see above).
