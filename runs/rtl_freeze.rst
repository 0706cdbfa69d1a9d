RTL freeze
==========

The RTL is frozen at commit 60f1fb6, which set ``DEPTH`` to 6. The first full pass (see First route and
sign-off) took this RTL from synthesis to GDS and through a whole sign-off run with timing met at every
corner and the layout and decks clean, so no further RTL change was called for.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 34,976 (12,036 flip-flops)
   * - synthesized cell area
     - 5,947.4 um2, 6,824.9 um2 with scan flip-flops
   * - SRAMs
     - 8 x fakeregfile_128x64, 2,247.2 um2 as placed
   * - core at 46% starting utilization, 1.2 to 1
     - 127.872 x 154.170 um (19,714.0 um2)
   * - die, with a 2.16 um margin
     - 132.192 x 158.490 um (20,951.1 um2)
   * - placed cells, routed database
     - 44,449 (taps and fill not counted)

From this commit on, an RTL change needs a reason from a report, a review or a failing test. The outline
above is held as a goal in the sign-off configuration.

Second freeze
-------------

The six cases of the second plan review (see Second plan review) changed the RTL after the freeze, in
four units and the core reset. The RTL is frozen again at commit 412cd6f, the last of those changes, and
revision B is proved equal to it. The outline of the first freeze is kept unchanged, so the core now
starts at 46.4%.

.. list-table::
   :header-rows: 1

   * - figure
     - first freeze (60f1fb6)
     - second freeze (412cd6f)
   * - synthesized cells
     - 34,976
     - 35,884
   * - cell area with scan flip-flops
     - 6,824.9 um2
     - 6,900.1 um2
   * - starting utilization of the frozen core
     - 46.0%
     - 46.4%
   * - placed cells, routed database
     - 44,449
     - 45,301

Third freeze
------------

Change 1 (``SCH_STATUS`` bits 3:1, sticky flags of the causes that ``SCH_ERRORS`` counts, and ``ID``
``0x58425302``; interface, Schedule status flags) shipped in release 1.2 as metal on the spare cells of
release 1.1's layouts, with the RTL, testbench and model changes kept as patches. For the next base
layers, the commit that follows release 1.2's records folds both patches into ``rtl/``, ``tb/`` and
``model/`` exactly as release 1.2's build applied them, and nothing else, so ``tb/`` equals the locked
testbench. That RTL is the frozen RTL from then on. The changed levels of release 1.2, their patches and
the scripts that built them left the main build in the same commit, since they start from release 1.1's
layout; release 1.2 is rebuilt from its own commit (eea9923), as the README says.

The outline of the first freeze is kept. The figures of the new RTL's synthesis and layout are in the run
record Release 1.3.

Fourth freeze
-------------

The 1.25 GHz grade of release 1.4 changed one file, ``rtl/elastic_buffer.sv``, at commit aaa31d1. Timed at
800 ps, release 1.3's worst path ran from ``egr_ready[14]`` to an entry's clock gate enable (-29.2 ps in
revision A, run record First timing of the 1.25 GHz grade by path group), and its group held 15 of the 48
failing ends. Every other next state of the elastic buffer was already computed from registers for both
the emptied and the held case, with ``egr_ready`` selecting between them, but each entry's clock gate
enable decoded the write pointer after that select. The change decodes the write pointer into per-entry
load enables of both cases and lets ``egr_ready`` select between the two, so the pin sees one gate and a
select ahead of every endpoint, the clock gates included. No register is added, removed or widened.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - locked testbench on the new RTL
     - 12 passed, 0 failed (``make test``)
   * - the new RTL against the synthesized netlist
     - EQUIVALENT (``make eqcheck``)
   * - release 1.3's frozen RTL against that netlist
     - EQUIVALENT, 2,481 compare points, 857 outputs and 1,168 SRAM pins (``make eqcheck-rtl-freeze``)
   * - registers of both RTLs paired by name and width
     - 769 register cells (12,171 bits) in each, none unpaired; a copy with one register renamed fails
   * - synthesis at 800 ps
     - 35,855 cells (release 1.3: 35,255 at 888.9 ps), 6,016.2 um2, worst setup -18.1 ps on the estimate

The release 1.3 RTL is rebuilt for the proof from ``rtl/`` and the reverse patch
``tests/rtl_release_1_3/to_release_1_3.patch``, and must hash to the files of commit 5c6c6fe listed
beside it. From this commit on, the RTL of release 1.4 is the frozen RTL. The outline of the first freeze
is kept.

Fifth freeze
------------

Release 1.6 changes three RTL files for four defects at the ports, each with a testbench run that fails on
release 1.5's RTL and passes on the new one (run record Release 1.6). The RTL of commit dcc7284 is the frozen
RTL from then on, and every level, the compact derivative included, is laid out again from it.

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``control_registers.sv``, ``xbs_slice.sv``
     - the slave's core ready waits for every stage of the four-cycle core reset delay as well as the
       synchronized request
   * - ``axi_lite_slave.sv``
     - the edge after a ready is taken as a handshake only with the valids high, otherwise the slave returns
       to idle
   * - ``schedule_queue.sv``
     - an arrival in order and on phase whose stamp is not ``LEAD`` ahead strikes toward a realignment, with
       ``LEAD`` held from the last alignment or realignment
   * - ``schedule_queue.sv``
     - an entry applied from the receiver registers one edge after its word 2 is idled again when a fourth
       word follows

The function changes, so the RTL is not proved against an earlier freeze, and the equivalence target of the
fourth freeze is gone. The synthesized netlist of each block is proved against the new RTL as before.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - fifth freeze
   * - synthesized cells, base at 800 ps
     - 35,855
     - 35,675
   * - synthesized cells, derivative at 888.9 ps
     - 35,942
     - 35,740

The outline of the first freeze and the derivative's outline are kept.
