Equivalence points of the vote
==============================

Sign-off's rtl check of release 1.0 (commit 7b03163) passed with a note that 81 of its 38,459 compare
points rest on random cycles alone::

   not a full proof: 81 of 38459 compare points rest on 20000 random cycles (u_vote.disagree_last[0], u_vote.disagree_last[10], u_vote.disagree_last[11] and 78 more)

The 81 points are the next states of every register of ``vote`` but the cell pipeline: ``good_mask``,
``realign``, ``hold_event``, ``port_hold`` and ``disagree_last`` (16 bits each) and ``fall_event``.
``stage`` and ``vote_strobe`` were proved. The netlist was not changed, and neither was the RTL.

Cause
-----

Every one of the 81 registers loads a value that depends on ``stands``, the comparison of the two
population counts of ``agree`` and ``disagree`` (masked by ``port_hold``). The RTL writes each count as a
balanced tree of adders and compares them afterwards. Synthesis builds sums and compares that feed one
another as one adder tree with a single carry network at its end (the synthesis tool's manual, section
Arithmetic), so the netlist has no net for either count. The 22 full adder cells and 3 majority cells of
``u_vote`` compute the comparison directly.

The rtl folder of that sign-off run holds the miter that was left to ABC (``abc.aig``). Of its 12,153
outputs exactly 81 are not constant 0, and each of their cones holds 689 to 714 AND nodes, of which 679 are
shared by all 81 (the two forms of the comparison). Sign-off gave ABC 3,000 conflicts for each sweep
(``&fraig -x -C 3000`` and ``&sat -a -z -C 3000``). The sweep found no internal node that the two
designs share, and the SAT calls ran out of conflicts. Rerun alone, the same commands took 190 s and
left all 81 outputs open.

The other suspects were ruled out. The registers keep their names and polarity (the synthesis script's
register policy and same-polarity rule), the 12,150 clocks and resets were proved, and all 81 points are
paired, since they appear as miter outputs. The vote holds no loop, and the netlist holds no merged or
complemented copy of these registers.

Proofs
------

The miter's 81 outputs were joined into one (ABC ``orpos``) and solved without the limit. ABC's ``&sat``
proved that output constant 0 after 937,726 conflicts in 146 s, about 300 times the limit that sign-off
set. 30,000 and 300,000 conflicts were not enough. The same miter, written as CNF by ABC's
``write_cnf``, was proved unsatisfiable by the equivalence checker's own SAT solver in 22 s, which also
wrote a proof file in LRAT form (27 MB). No independent checker read that proof file. A copy of the
miter with one input of one AND gate in the cone of ``disagree_last[0]`` inverted was satisfiable in
0.1 s, so the CNF does carry the comparison. Each of the 81 next-state functions therefore equals that
of the RTL under sign-off's own pairing of the registers. Revision B's rtl check left the same 81 points,
in a miter of the same size, and the checker's solver proved that one unsatisfiable in 19 s.

The project's equivalence step now has a job for the routed revision A netlist, ``make
equivalence-route``, which works as the placed and revision B jobs do. It was run on the release copy of
the routed netlist, which has the same bytes as ``build/pnr/6_final.v`` had at the time, and passed in
14 s. Its compare points are listed by kind only.

.. list-table:: Compare points of ``make equivalence-route``, release 1.0
   :header-rows: 1

   * - kind
     - RTL reference
     - routed netlist
   * - outputs
     - 841
     - 841
   * - register inputs
     - 456
     - 49,056
   * - SRAM pins
     - 1,168
     - 1,168
   * - compared, differences
     - 2,465, 0
     - 2,465, 0

The job leaves registers free, so it proves that every power-up state of the netlist behaves as some
state of the RTL at the 841 outputs and 1,168 SRAM pins, with ``scan_en`` and ``test_mode`` held low. It
pairs no register, and none of the 81 points is a compare point of its own. Every one of the 81
registers reaches the pins, so its behaviour is covered by that proof as far as the pins show it.

.. list-table:: Where the 81 registers are seen
   :header-rows: 1

   * - register
     - seen at
   * - ``good_mask``
     - ``egr_data`` and ``egr_valid``, through the crossbar's drive enables
   * - ``realign``
     - the lock of each ingress port, and from there the deskew writes and the egress data
   * - ``hold_event``
     - the ingress error counters, read on ``s_axi_rdata``
   * - ``port_hold``
     - the status word on ``s_axi_rdata``, and the next vote
   * - ``fall_event``
     - the ``VOTE_FALLS`` counter on ``s_axi_rdata``
   * - ``disagree_last``
     - ``realign``, ``hold_event`` and ``port_hold`` of the next vote

A job with registers paired by name was tried and gave no answer, because the reference names its
registers by number (21,150 registers without a partner). So the project's step proves the 81 registers
only through the pins, and the register by register proof above rests on sign-off's miter.

Release 1.1
-----------

Release 1.1 adds spare cells and a new clock tree to the same synthesized netlist, so the vote's logic
is unchanged. The rtl check of the release 1.1 run (commit b7ce9db) left the same 81 points to random
cycles at both revisions, with the same note. Its miters, joined and written as CNF in the same way, were
proved unsatisfiable by the equivalence checker's solver in 23.7 s (revision A) and 22.6 s (revision B).
The project's equivalence step proved the routed netlists of both revisions of the release 1.1 layout
(``make equivalence-route`` and ``make equivalence-revb``). The satisfiable mutant was not made again on
these miters.

Release 1.2
-----------

The changed levels of release 1.2 compare their routed netlists, which keep release 1.1's vote, with a new
synthesis of the patched RTL. Built with the release 1.1 script alone, that synthesis rebuilt the vote as
320 cells where release 1.1 has 308, and sign-off's equiv left all 81 vote points undecided, which fails
it. The patched RTL is therefore built so that its operators follow the choices of release 1.1's synthesis
(a rerun of which, checked byte for byte, writes them), as the notes on the tools describe (Tools,
Synthesis). The vote then comes out at 309 cells, and equiv proves every point of both changed levels
(``--record`` run of the changed levels, equiv 6 of 6 items). The rtl check still leaves the same 81
points of the vote to random cycles, with the same note, because it compares with the RTL itself.

Later change
------------

Synthesis of ``vote`` alone, with the project's register settings and the 889 ps clock, gave the same
netlist with and without the option that leaves out rewrites hard to prove, so that option does not
help. Marking the nets ``u_vote.agree_count`` and ``u_vote.disagree_count`` ``dont_touch`` in the
synthesis script keeps both counts as nets of their own (5 bits each) and gave 407 cells of 48.8 um2
against 416 of 51.0 um2. The counts would then be points that both designs share, and the proof would split into two 16-input
counts and a 5-bit comparison. Whether these fit within sign-off's limit is not known, because this was
not tried on the whole design, in layout or in sign-off. It changes the released netlist, so it waits for the next layout.

Listing ``u_vote.*`` as retimed in the sign-off configuration was not done, since no register of the
vote has moved.

Not run
-------

Sign-off was not run again, and neither LRAT proof was checked. ABC's unlimited run was made on the
miter of revision A only. The equivalence job was run for revision A's routed netlist only, and revision
B's netlist keeps its own job.
