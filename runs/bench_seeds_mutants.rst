Bench seeds and surviving mutants
=================================

The testbench was run over stimulus seeds 1 to 20 outside sign-off, and the five mutants that survived the
sign-off mutant check were examined against the specification. The RTL is that of commit 412cd6f and was
not changed. The run ``lane_faults`` failed at two seeds on a hazard of its own stimulus, which is fixed.
The saturation of ``EGR_DROPS`` is now checked by ``stalls``, which catches one survivor. The other four
change nothing that the specification defines at the pins, and they stay listed.

Stimulus hazard in lane_faults
------------------------------

Fault 6 of ``lane_faults`` replaced the sync word of lane s with one of stamp s + 20. The checker rejects
it in lock, takes it again through the hunt rule and writes its pairs into slot (s + 4) mod 16 until the
next sync word discards the lane. That slot still holds lane s - 12 of the port, which is read 96 edges
before the boundary of cell time s. At a port skew of 89 or 90 edges the jumped lane started within seven
edges of that read, so its pairs were written while the old lane was read. The reference model reports
this as a stimulus hazard, because the specification keeps the writes of a slot apart from its read only
for lanes inside the deskew window (Interface of xbs_slice, Ingress and Registers), and a lane 20 cell
times early is outside it::

   230.880 ns ERROR lane_faults edge 259: stimulus hazard, edge 259: port 14 lane 1ac starts 6 edges after the read of its slot
   665.112 ns ERROR lane_faults edge 748: stimulus hazard, edge 748: port 8 lane 73 starts 7 edges after the read of its slot

At seed 7 the fault fell on port 14 with a skew of 90 edges, at seed 17 on port 8 with 89. The fault now
sends stamp s + 15, 16 ahead of the previous lane and the first stamp outside the checker's range. Its
pairs go to the slot of lane s - 1, which the same fault discards, and at the run's skews of 40 to 90
edges that slot is read at least 24 edges after the jumped lane is discarded. The expected counts are unchanged
(two ingress errors and two resyncs on the port).

Seed sweep
----------

``make bench-seeds`` runs the twelve runs at every seed of ``BENCH_SEEDS`` (1 to 20), prints pass or
fail for each run and seed, and fails if any run fails. Sign-off and ``make test`` run seed 1 alone.

.. list-table:: Runs passed over seeds 1 to 20
   :header-rows: 1

   * - run
     - commit 66508ac
     - commit 49f4fcb
   * - ``workload``
     - 20
     - 20
   * - ``lead_range``
     - 20
     - 20
   * - ``skew``
     - 20
     - 20
   * - ``schedule_faults``
     - 20
     - 20
   * - ``stalls``
     - 20
     - 20
   * - ``lane_faults``
     - 18 (7 and 17 fail)
     - 20
   * - ``vote``
     - 20
     - 20
   * - ``registers``
     - 20
     - 20
   * - ``resets``
     - 20
     - 20
   * - ``multicast``
     - 20
     - 20
   * - ``idle_port``
     - 20
     - 20
   * - ``schedule_restart``
     - 20
     - 20

The bench of commit b6df3dc, which holds the fix without the long stall below, also passed every run at
seeds 21 to 100. No failure in the design was found.

Surviving mutants
-----------------

The mutant check of sign-off (seed 1) drew the same five survivors on the bench of commit 66508ac.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - change
     - outcome
   * - 8
     - test enable of port 8's even-word clock gate stuck at 1
     - no allowed input shows it
   * - 24
     - ``EGR_DROPS[6]`` saturates at ``0xFFFE`` instead of ``0xFFFF``
     - caught by ``stalls``
   * - 26
     - ``pair_ready`` of port 15 inverted
     - no allowed input shows it
   * - 28
     - ``write_waiting[0]`` of bank 3 not cleared after port 6's turn
     - no output changes
   * - 95
     - lost reset of ``pair_ready`` of port 12
     - no allowed input shows it

Drop counter saturation
~~~~~~~~~~~~~~~~~~~~~~~

After its own checks, ``stalls`` takes a core reset and brings the slice up again. Every port then sends a
lane in every cell time, every output is enabled with a fixed permutation of selects, and ``egr_ready`` is
held low on every output. Each output keeps word 0 of its first lane on the pins and words 1 to 6 in its
buffer, and word 7 and every later lane are dropped, each lane counted once. After 65,534 lanes the
entries enable no output for 32 cell times, in which every ``EGR_DROPS`` counter is read as ``0xFFFE``. One
more lane and 32 quiet cell times follow twice, and the counters read ``0xFFFF`` both times. The stall
then ends, and every output sends words 1 to 6 of its first lane and idles. The ingress counters read 0
errors and 1 resync, and the schedule and vote counters read 0.

The stall lasts about 525,000 edges. The bench makes up its words edge by edge and checks the pins and registers
directly, because the planned words and the reference model would take more than half a minute over that
many edges. Mutant 24 now fails at the third read::

   469544.208 ns ERROR stalls edge 528765: EGR_DROPS[6] reads 0000fffe with response 00, expected 0000ffff

Mutants that no allowed input shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Mutant 8.** The even-word register of port 8 then loads in every cycle instead of with words 0, 2, 4
and 6. It is read only when a pair is staged, with word 1, 3, 5 or 7, and that happens only in the cycle
after the even word was loaded. The words of a lane are consecutive, and an idle cycle, a realignment or
a cleared enable inside a lane returns the checker to hunt before the next pair is staged. Showing the
mutant would need a pair staged without its even word in the cycle before, which is a gap inside a lane,
and the checker discards such a lane (Interface of xbs_slice, Ingress).

**Mutant 26.** Port 15 then requests a write in every cycle except the one after a pair is staged. The
request of the cycle before waits for the port's turn, so every staged pair is still written in the
port's next turn, and the added writes store the staged pair again at its own address. The SRAM contents differ only for the
pair staged at the edge where a core reset takes effect, which the design leaves unwritten and the mutant
writes. The reset clears the flag of that slot, and only a commit sets it again, after a lane has written
all four pairs. The entry can therefore be read only from an unflagged slot, whose words reach
``egr_data`` only while ``egr_valid`` is low. The specification defines no value of ``egr_data`` there
(an output that is not driven sends nothing), so no check written from it can see the mutant. The input
it would need is a core reset at an edge that stages a pair of port 15, then a read of that slot before
port 15 writes it again, with an output selecting port 15 and ``egr_data`` judged while ``egr_valid`` is
low.

**Mutant 28.** Once port 6 has waited for its turn, the flag stays set, and port 6 writes its staged pair
in every later turn. In both designs a staged pair is written in the first turn of its port, and the
staging register then holds a pair already written at that address until the next pair replaces it. The
added writes store the same data, and the reset still clears the flag, so no output changes in any cycle.
The mutant is equivalent to the design, and the proof did not finish in sign-off's time. The write
request of a port (``pair_ready`` and ``write_waiting``) therefore changes no word that the specification
defines. It only avoids rewriting a pair already written.

**Mutant 95.** A core reset in mid-traffic is allowed, and ``resets`` takes one. If the edge where the
reset takes effect stages a pair of port 12, the mutant still raises ``pair_ready``, and because the reset
gives the write turn to port A of the bank, the pair is written in the first cycle of the reset. This is
the difference of mutant 26, an SRAM entry of a slot whose flag the reset has cleared and which a lane
rewrites in full before it is flagged again, and it shows only on ``egr_data`` while ``egr_valid`` is
low. The input it would need is a core reset at the edge that registers word 1, 3, 5 or 7 of a port-12
lane, then a read of that slot after the slice is aligned again and before port 12 writes it, with an
output selecting port 12.

Figures
-------

The figures after the change come from sign-off's bench, coverage and mutant checks on commit 49f4fcb,
which passed. Those before come from the mutant check alone on commit 66508ac and from ``make test``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all modules
     - 26 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - line coverage
     - not run
     - 98.7% (522 of 529)
   * - branch coverage
     - not run
     - 99.1% (220 of 222)
   * - simulation of the twelve runs, sign-off
     - not run
     - 10.2 s, of which ``stalls`` 8.5 s
   * - simulation of the twelve runs, ``make test``
     - 2.8 s
     - 22.1 s, of which ``stalls`` 18.7 s

``make test`` builds the bench with less optimization than sign-off, which accounts for its longer times.

Not run
-------

The gate-level runs of sign-off were not run. Each repeats the long stall on a netlist, and their time was
not measured. The final bench was swept over seeds 1 to 20 only, and seeds 21 to 100 ran on the bench of
commit b6df3dc, before the long stall was added. The model does not follow the long stall, which is
checked at the pins and registers alone. Mutants 8, 26, 28 and 95 are not caught.
