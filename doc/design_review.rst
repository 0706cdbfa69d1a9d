Design review of xbs_slice
==========================

The plan of ``xbs_slice`` was reviewed against the requirements. Concrete cases were worked through it and its
budgets recomputed, and each fault is given with the case that fails. The faults were fixed in the plan. A
second review of the plan against the requirements, after the RTL freeze, found DR-20 to DR-25. Each was run
on the design as it stood, and the design was changed only where the case failed. DR-26 was found by reading
the logic that two surviving mutants change. The plan for spare cells and for checking the hand-off timing
model at every port was reviewed in the same way before that work, and found DR-27 to DR-30. The plan of the
metal-only register change of release 1.2 was reviewed in the same way, and so was the plan of release 1.3 for
the hold repair cells of the next base layers, which found DR-36 to DR-39. The checks named for DR-31 to DR-35
belong to the changed levels of release 1.2 and run from its commit (eea9923), since those levels left the
main build with release 1.3. The plan of release 1.4 for the 1.25 GHz grade was reviewed in the same way and
found DR-40 to DR-44. The plan of release 1.5 for the compact derivative ``xbs_slice_c`` was reviewed in the
same way and found DR-45 to DR-48. Bench runs are named by their ``test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 30 18

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-01 egress backlog at full load
     - With every output enabled in every cell time, a word arrives each cycle and at most one leaves, so a
       ready-low cycle adds backlog that never drains. After ``DEPTH`` stalls words are lost mid-lane, and
       word 0 leaves at e10 at ``DEPTH`` 4, past the eight-cycle limit.
     - serious
     - The stall envelope is stated (ready low at most ``DEPTH`` cycles between idle cell times of an
       output). Throughput and latency are stated with ready high, and drops are decided per lane.
     - ``test=stalls``
   * - DR-02 skipped cell time read as an error
     - A port with no lane in cell time 102 sends 101 and then 103. A checker that expects 102 counts an
       error, hunts and loses lane 103, which was granted.
     - serious
     - In lock, a stamp 1 to 15 ahead of the previous one passes.
     - ``test=skew``
   * - DR-03 queue loses entries at LEAD 8
     - At ``LEAD`` 8 the entry for s0+8 completes while s0 to s0+7 fill the eight places. One entry in nine
       is rejected, and 11% of cell times idle (512 Gb/s).
     - serious
     - A pop at a boundary frees its place before a push at the same edge.
     - ``test=lead_range``, ``test=workload``
   * - DR-04 schedule framing and a blocked queue
     - The start code can equal the top nibble of a select word, and a receiver that starts mid-entry frames
       on the wrong word. One entry with a stamp 512 ahead stays at the head, blocks seven good entries and
       idles all outputs for 512 cell times. A real stamp jump never recovers without software.
     - serious
     - Word 0 is the first valid word after an idle cycle, and alignment needs entries s and s+1 eight cycles
       apart. Arrivals not 1 to 8 ahead are dropped and counted, and four in a row realign the counter.
       Older entries are dropped at each boundary.
     - ``test=schedule_faults``
   * - DR-05 AXI strobe spans two core cycles
     - A registered ``axi_clk`` strobe is high for two ``clk`` cycles. A clear that meets an increment acts
       twice, back-to-back accesses merge, and a one-cycle answer can fall between two ``axi_clk`` edges
       and hang the access.
     - serious
     - The strobe acts in the first ``clk`` cycle of an ``axi_clk`` period only, and answers are held for two
       ``clk`` cycles.
     - ``test=registers``
   * - DR-06 throughput window counts the fill
     - Counting 8N cycles from the boundary includes the six fill cycles and gives 575.57 Gb/s for
       N = 1000, against 576 Gb/s.
     - minor
     - The 8N cycles are counted from the first egress word.
     - ``test=workload``
   * - DR-07 revision B breaks the 2% limit
     - Moving the 272 stage-2 flip-flops with their port buffers and the cells displaced where they land
       takes about 1,080 instances, 3.1% of 35,000. Each moved flip-flop would sit 45 um from its kept
       clock leaf.
     - serious
     - The pass-through budget is unchanged, and the flip-flops stay. Only the pins and their port buffers
       move, into room kept by a partial blockage above the revision B band.
     - ECO run's instance count and frozen checks
   * - DR-08 lost or extra ingress word commits a bad lane
     - With word 3 lost, the eighth valid word is the next sync word. The lane is written with the pair
       (word 7, next sync word), flagged and switched as good, and the error shows one word later. An
       extra word does the same.
     - serious
     - The words of a lane are consecutive, and a gap inside a lane is an error. A lane is committed one
       cycle after word 7, and only if that cycle is idle or carries a passing sync word.
     - ``test=lane_faults``
   * - DR-09 vote idles healthy ports
     - With ports 0 and 1 enabled and port 1 early by 17 cell times, a rule of more than half fails on the
       tie and idles and realigns port 0 in every cell time. A port outside the deskew window is realigned
       and counted 140 million times a second.
     - serious
     - A port is good when it is flagged and its stamp equals the schedule's. The schedule stamp falls only
       when more flagged ports disagree than agree. Only disagreeing ports are realigned, and a second
       disagreement in a row holds the port out with a status bit and one count.
     - ``test=vote``
   * - DR-10 AXI access at a core reset
     - A write handshake or a strobe at the edge where the core reset takes effect is cleared by the core.
       ``bvalid`` or ``rvalid`` never rises, or ``OKAY`` is returned for a discarded write.
     - serious
     - The slave completes an access pending at a core reset with ``SLVERR`` from its own logic. This left
       the window of DR-25 open and was replaced by the fix given there.
     - ``test=resets``
   * - DR-11 core sized from the placed count
     - Sized from the synthesized netlist with scan flip-flops, the core is about 115 x 139 um. Two columns
       of four SRAMs need 134.4 um plus about 8 um and do not fit, and no rule kept the revision B band,
       which ends 71.1 um east of the start of the revision A band, inside the die.
     - serious
     - The SRAM arrangement is fixed from the first synthesis run, with three columns where the core is
       under about 143 um tall. The revision A band starts no further east than the die width less 72 um.
     - first floorplan run, floorplan check in CI
   * - DR-12 SRAM clock offset outside the skew target
     - Registers balanced within 80 ps, with the SRAMs clocked 50 ps ahead, give 130 ps between sinks of
       ``clk``. The requirement allows 80 ps without exception.
     - serious
     - Skew is measured over all ``clk`` sinks, the SRAM clock pins included. An early SRAM clock is used
       only within the 80 ps, and delay cells supply the rest of the 55 ps hold.
     - clock skew check after clock tree synthesis and at sign-off
   * - DR-13 vote stage misses the period
     - Carrying 16 stamps 150 um to the south edge, then comparing, counting, masking and forming each
       output enable in one stage takes about 1,050 ps against 888.9 ps.
     - serious
     - Each bank compares its stamps as the SRAM data arrives, and only match and flag bits travel. Output
       enables are formed in the crossbar stage.
     - placed timing at SS
   * - DR-14 south-edge logic far from its pins
     - The 183 other south pins lay west of the pass-through band, under the SRAM columns, where there is
       no room for the schedule, vote, register and AXI logic (about 2,200 um2).
     - serious
     - The south edge holds the revision A band, then the other pins in the 18.9 um before the revision B
       band, with their logic above them.
     - first floorplan run, floorplan check in CI
   * - DR-15 cell ceiling three times the requirement
     - The setting ``cells = 100000`` with the sign-off size ratio of 1.5 lets synthesis hold 150,000 cells.
     - minor
     - No change. The setting is a ceiling on synthesis only, twice the 50,000 placed cells, because
       synthesis settings alone move the count by half. The placed count is held to the planned size by the
       project's own figure.
     - first synthesis run (cell count)
   * - DR-16 45 um is not a whole number of M5 tracks
     - 45 um is 937.5 M5 pitches of 0.048 um, and a plain shift puts the pins between tracks.
     - minor
     - Revision B moves the pins 45.024 um (938 tracks), and the pin order files give exact coordinates.
     - first floorplan run, floorplan check in CI
   * - DR-17 core-clock paths to AXI outputs
     - A path launched on ``clk`` into an ``s_axi`` output has 888.9 ps against an output budget of 890 ps.
     - minor
     - All ``s_axi`` outputs are driven from ``axi_clk`` registers.
     - sign-off timing in ``func``
   * - DR-18 DEPTH cannot reach 50,000 cells
     - At ``DEPTH`` 6 the estimate is about 37,500 placed cells.
     - minor
     - ``DEPTH`` is chosen from the first synthesis run, and the specification states the corrected planned
       size with the effect of ``DEPTH`` on the stall envelope.
     - first synthesis run
   * - DR-19 latency reserve
     - Two spare cycles were called a reserve for the physical design, which reads as leave to absorb wire
       with added stages.
     - minor
     - Six cycles are planned, and at most one register may be added where placed timing proves it
       necessary.
     - latency assertion in all bench runs
   * - DR-20 idle port loses its next lane
     - A port sends stamp 100 and then nothing for 15 cell times, which is normal at light load. Stamp 116
       is 16 ahead and fails the 1-to-15 check, so the port counts an error and a resync after every such
       pause, and in the plan's hunt rule the lane is lost in every slice.
     - serious
     - The design already restarted on the failing sync word, so the lane was kept, but it counted an error
       and a resync. After 116 or more idle cycles the stamp check now lapses for the next sync word, while
       its pattern and lane number are still checked and the read side still compares the stamp.
     - ``test=idle_port``
   * - DR-21 stale slot flag mixes two lanes
     - Lanes committed before the schedule starts leave all 16 flags of a port set. Lane 40 writes pairs 0
       and 1 into slot 8 and stops after word 3. At cell time 40 the old flag of lane 24 and the new word 0
       read as good, and words 0 to 3 of lane 40 leave with words 4 to 7 of lane 24.
     - serious
     - Already handled: a lane that starts into a slot clears its flag, and only its commit sets it again.
     - ``test=lane_faults``
   * - DR-22 schedule restart keeps old entries and phase
     - At ``LEAD`` 8 with entries 993 to 1000 queued, the scheduler restarts at stamp 0. After the fourth
       drop the counter moves, but 997 to 1000 stay at the head and block the queue for 1002 cell times. A
       restart three cycles later in the cell time, with stamps in the window, keeps the old phase in
       running slices while a slice reset afterwards takes the new one.
     - serious
     - A realignment already emptied the queue and set both counter and phase. Entries that complete off the
       boundary phase, and entries on it whose stamps are not ``LEAD`` ahead, count toward the four that
       realign the slice, as drops do.
     - ``test=schedule_restart``, with restarts on the old phase k ahead
   * - DR-23 held-out ports outvote healthy ones
     - Ports 3 and 5 run more than a cell time late and are held out, but still count as disagreeing. At
       light load a cell time with only port 0 good counts one against two, the stamp falls and every
       output idles, and port 0's lane is lost while the two links stay late.
     - serious
     - Held-out ports are compared, so that a matching read releases them, but are left out of both counts.
     - ``test=vote``
   * - DR-24 no budget between the two clock pins
     - The chip divides ``axi_clk`` and routes it separately. With ``clk`` 40 ps after ``axi_clk`` at the
       pins, a crossing path with 5 ps of hold slack and 8 ps of uncertainty fails by 27 ps, while the
       block's sign-off and its timing models show nothing.
     - serious
     - The integration notes allow the two pins at most 50 ps apart, and the constraints add 50 ps to the
       setup and hold uncertainty between the clocks.
     - sign-off timing in ``func`` and ``shift`` at SS and FF
   * - DR-25 AXI transfer accepted after the core reset
     - The slave's ready outputs come from ``axi_clk`` registers. With the core reset taken just after an
       ``axi_clk`` edge that raised ``awready``, the write handshake completes at the next ``axi_clk`` edge
       while the control registers are already in reset.
     - serious
     - The slave sees the synchronized reset at once, and the core registers take it four ``clk`` cycles
       later, so an accepted access finishes first. Ready rises again only after every stage of that delay
       has left reset, so a reset of two or three cycles leaves no gap between the two.
     - ``test=resets``, with resets of two to nine cycles
   * - DR-26 deskew write arbiter serves no output
     - With the clear of ``write_waiting`` removed (``deskew_bank``, the ``& write_turn`` term), a deferred
       pair stays requested and is written again in every turn of its port, with the same data at the same
       address until the next pair is staged. No output differs for any input that the specification
       allows, and writing the staged pair in every turn would not change one either. The ``|
       write_waiting`` term inside the same clear is redundant, because a port's flag is set only as its
       turn begins and is cleared in that turn.
     - minor
     - Kept, because the arbiter limits SRAM writes to staged pairs, which saves write energy below full
       load. The specification now states this in Deskew. The redundant term changes no logic function and is left in
       the frozen RTL. The two mutants stay as survivors.
     - mutant check, mutants 26 and 28 (run record Bench seeds and surviving mutants)
   * - DR-27 spare flip-flops against scan stitching and the scan checks
     - A spare of the scan cell SDFH that is placed after stitching stands in no chain, and the floorplan
       check (``chains_cover_flops``, ``scan_enable``) and the scan shift check fail the layout on it.
       Placed before stitching, it is pulled into a chain behind a tied input. A check that counts only
       SDFH cells passes instead a functional flip-flop left as ``DFFHQNx1``: the floorplan check passed
       such a DEF.
     - serious
     - Spares are non-scan ``DFFHQNx1``, the stitcher takes only scan cells and the scan swap skips spare
       names. Both checks count every flip-flop of the kit and leave one out only where its name, cell and
       tie net mark it as a spare.
     - ``make check-cases`` (a functional flip-flop left as ``DFFHQNx1`` fails ``chains_cover_flops`` and
       ``scan_enable``), ``own-case-scan-nonscan``, and both checks on the release layout with 108 spare
       flip-flops left out
   * - DR-28 ``dont_touch`` nets taken as the pass-through bus
     - The clock tree, global route, route and revision B scripts took every ``dont_touch`` net to be a
       pass-through bit and bound it to M5 to M7. The 108 spare tie nets, ``dont_touch`` so that repair
       keeps them, would each have climbed to M5 with a via stack at 10 to 13 pins.
     - serious
     - The bus is found by the names of the 272 stage-2 registers (``u_pass_through.data_out``), whose D
       pins it drives, and every stage stops unless it finds exactly 272 nets.
     - every stage's log in the release run (272 bus nets found by name), and the spare tie nets routed on
       M1 to M3 only
   * - DR-29 timing model optimistic against signed-off timing
     - The hand-off model was compared with flat timing on one path only. Under the hand-off constraints of
       release 1.0 it shows up to 46.6 ps more setup slack and 25.4 ps more hold slack than signed-off flat
       timing at SS, and +15.6 ps of hold at FF where sign-off has +4.6 ps. Sign-off counts a maximum delay
       from the reference register's late arrival and a minimum delay from its early arrival, while the
       constraints use the mean insertion delay. A comparison with flat timing without derates would pass
       such a model.
     - serious
     - Every port bit is timed flat (sign-off's parasitics, libraries, derates, driver and load, each run
       held to sign-off's worst slacks and clock arrivals within 0.1 ps) and on the model, and the check
       fails where the model shows more than 2 ps above flat. The hand-off constraints tighten each port
       group by a measured margin table.
     - ``own-model-compare`` at both revisions, both modes and SS, TT and FF, and ``own-case-model-compare``
       (one edited arc)
   * - DR-30 reset bound of the hand-off constraints
     - ``set_max_delay 888.889 -ignore_clock_latency`` on ``rst_n`` and ``axi_rst_n`` is read against the
       model's arcs, which already take off the clock insertion, so the model gave ``rst_n`` 1,133.9 ps of
       slack at SS where sign-off has 829.1 ps, about 305 ps more than the block's bound allows.
     - serious
     - The hand-off constraints give the mean insertion delay as the resets' input delay and a one-period
       maximum delay that keeps the clock latency, which flat timing and the model read alike (``rst_n``
       793.0 and 788.1 ps at SS on the release 1.1 layout).
     - ``own-model-compare`` (port group resets)
   * - DR-31 sticky flags out of step with the counter
     - ``SCH_ERRORS`` adds ``error_increment``, a registered sum of the causes, one edge after the entry is
       judged, and in that sum the causes can no longer be told apart. A flag set from its cause therefore
       changes one edge before the count. A read at that edge shows the flag with the old count, and a
       clear acting at that edge meets the set. The plan stated neither.
     - minor
     - The flag leads the count by one ``clk`` edge, because registering each cause again beside the sum
       would take three more flip-flops from the spares. The interface gives the edge of each flag (c + 2
       for an arriving or malformed entry, the boundary edge for a stale one), the lead, the edge at which
       an access acts, and that a set in the same cycle as a clear wins.
     - ``test=registers``: reads of ``SCH_STATUS`` at the edge before and at a flag's edge, reads of
       ``SCH_ERRORS`` at and after it, for malformed, out-of-window and stale entries, and clears of all
       flags acting from two edges before to two edges after a malformed entry's flag and from one edge
       before to one edge after the others. Every read of ``SCH_STATUS`` in every run is held to the
       model's flags at its handshake edge.
   * - DR-32 used spare flip-flops against full scan
     - A spare flip-flop that a change uses leaves its tie net and holds function, but it has no scan input.
       The floorplan check and the scan shift check followed chains only through the scan inputs of SDFH
       cells, so a correctly stitched spare failed both, and nothing said how a used spare joins a chain.
     - serious
     - Each flag flip-flop joins the chain of the nearest chain flip-flop on its own clock leaf through a
       multiplexer built from its cluster's AOI22 and inverter, selected by that flip-flop's ``scan_en``
       net. Both checks find such a flip-flop by its logic (with ``scan_en`` high its D follows exactly one
       chain net, and stops following it when ``scan_en`` is unknown), count it in its chain, and count
       the multiplexer's inversion in the chain's polarity.
     - ``own-checks-eco1`` on both changed revisions (three flip-flops chained, 16 of 16 chains shift),
       ``own-case-scan-spare`` and ``tests/cases/scan_spare_unstitched.def`` in ``check-cases`` (a used
       spare left off the chains)
   * - DR-33 frozen check against a rebuild rather than the released base
     - The changed levels are frozen against ``build/pnr`` and ``build/eco/revb``, which make rebuilds in
       every clean checkout. A rebuild that came out different would become the start, the frozen check
       would pass against it, and the metal would not fit the base layers made from release 1.1.
     - serious
     - The SHA-256 of each revision's released routed DEF and GDS is committed, and the GDS merge writes
       zero header dates so that the same DEF always gives the same bytes. The change's stage and the
       changed levels' sign-off compare their starts with the sums first and stop on any difference.
     - ``eco1-base`` (4 of 4 files match) before each change stage and sign-off, and ``eco1-base-case``
       (a start with one cell moved by a site is refused)
   * - DR-34 a clear of all flags losing causes
     - A write that clears every flag, or that clears a flag in the cycle in which its cause sets it, loses
       the cause. With ``dropped`` set, a write of 1 to ``dropped`` that acts at the edge where a malformed
       entry sets ``malformed`` would leave ``malformed`` at 0, and ``SCH_ERRORS`` would count an error
       whose cause software never sees.
     - serious
     - A write with ``wstrb[0]`` clears only the flags written as 1, and a cause in the same cycle sets its
       flag again.
     - ``test=registers``: a clear of ``dropped`` at the edge where a malformed entry sets its flag, of
       ``stale`` at the edge where an out-of-window entry sets ``dropped``, of ``dropped`` at the edge where
       a stale entry is dropped, and of all flags at a cause's edge
   * - DR-35 sign-off's DRC sample missing the new metal
     - On ASAP7 sign-off's drc runs the flow's deck on 45 of the die's 224 windows of 10 um, so a metal-only
       change is checked only where its wiring falls in a drawn window. On the changed layouts 14 of the
       45 windows hold new metal, and 69 of the 92 rerouted nets lie partly outside them (26 wholly), 53.5%
       of revision A's new metal in plan view and 54.7% of revision B's.
     - serious
     - Every 10 um tile that the changed wiring touches is clipped, with a 1 um halo, from the changed GDS
       and the released GDS of the same revision, and the flow's deck runs on both. A marker of a changed
       tile that the released tile lacks at the same rule and place is new, and a new marker fails in any
       rule that no released tile breaks. New markers in rules that the released tiles break as well (M4.S.5,
       M5.S.5 and V5.M6.AUX.2 on new vias and parallel runs) are counted and listed. The window
       report names the windows that hold new metal and the nets that lie outside them.
     - ``own-eco1-drc`` (39 and 38 tiles, no new marker outside those three rules), ``own-eco1-case-drc`` (an
       M4 strip 0.010 um beside a changed wire, caught on M4.S.1), and ``eco1-drc-windows``
   * - DR-36 scan reorder rule pointing the wrong way
     - A scan hop misses hold where the receiving flip-flop is clocked later than the one that feeds it. The
       plan fed each scan input from a register clocked no later than the receiver, which allows exactly
       those hops, and put lockup latches on hops that are safe already. The chains of release 1.1 were
       stitched by location alone, and on the new RTL with that stitching 1,973 hold repair cells ended on
       a scan input (the FF path through each cell).
     - serious
     - Each chain is fed from a flip-flop on the same leaf or clocked no earlier. The clock tree stage
       walks each built tree from its root, takes a leaf's flip-flops in a row and the later branch first
       at every branch point, and cuts the walk into the chains' lengths, before the stage's hold repair.
       A hop then shares the clock path up to its leaf, or up to a near branch point, and goes toward the
       earlier branch, so the derates of the shared part are given back as well. The walk leaves 1 or 2
       hops a chain to a flip-flop clocked over 4 ps later, and none needed a lockup latch.
     - the register to scan input row of the hold repair table (run record Release 1.3, Hold repair cells),
       ``own-scan-shift`` through all 16 chains of the routed netlist, and sign-off's shift-mode hold at FF
   * - DR-37 early ingress registers moving the cells instead of removing them
     - An ingress input register clocked early takes that much hold from the staging paths that it drives
       and from their SRAM inputs behind them. Pulling the staging stage early too would put the SRAMs far
       ahead of the mean and break the 80 ps skew target.
     - serious
     - The ingress was counted as one chain before any layout change was kept. On the release 1.3 layout
       the 1,871 hold paths from the 512 input registers have 15 ps or more of slack at FF. A trial layout
       with the input registers and the 272 first-stage pass-through registers on 53 early leaves of their
       own (16 to 38 ps ahead of the mean at SS, 8 to 21 ps at FF) took the ``ing_*`` cells from 862 to
       755, but the register to register cells rose from 94 to 525 and the ``pt_in`` cells from 280 to
       316, 2,328 cells in all against 1,934, with 70.9 ps of skew at SS. The first pass-through stage
       alone on 13 early leaves (26 to 29 ps at SS, 9 to 11 ps at FF) left one delay cell on each
       ``pt_in`` pin, because a pin needs about 22 ps more at FF and the 44.4 ps port-register bar at SS
       allows no more than about 16 ps there. That trial raised the skew at SS from 40 to 52 ps and ended
       with 3.4 ps of hold at FF. The input registers and the pass-through stage therefore stay on the tree
       as in release 1.1, and the ``ing_*`` and ``pt_in`` cells stay at their pins, one or two to a pin.
     - the hold repair table by cause, the skew figures at SS and FF over every ``clk`` sink
       (``own-clock-tree``), and sign-off's port-register check
   * - DR-38 crossing registers clocked early
     - The AXI4-Lite input registers also launch the ``axi_clk`` to ``clk`` crossing paths. An offset on
       them takes about 26 ps at FF from a crossing hold of +28.2 ps and breaks the 20 ps match of the two
       trees.
     - serious
     - No register is clocked apart from its tree, the crossing registers included. Hold repair keeps
       65 ps of setup slack, so that the delay of a crossing hold miss goes on the branch of its end and not
       onto the shared enable logic of the crossing, where it had cost the worst setup path 135 ps at SS on
       a trial layout.
     - the crossing paths retaken on the release 1.3 layouts (``make release-paths``, setup and hold both
       ways with the 50 ps added uncertainty) and the clock tree check's match (``own-clock-tree``)
   * - DR-39 insertion delay moving under the chip
     - Every port budget counts from the block's mean clock arrival, and the chip balances its tree to the
       insertion delays of the hand-off views. A rebuilt tree moved the mean by 33.5 ps at SS once before.
     - serious
     - The views step holds the mean insertion delay of ``clk`` and ``axi_clk`` at SS, TT and FF within
       10 ps of release 1.2's (integration notes, Hand-off constraints) and stops the build otherwise. The
       rebuilt tree kept both without a trim at the root (``clk`` -2.7 ps, ``axi_clk`` -6.2 ps at SS in
       revision A).
     - ``insertion.txt`` of the views step in each revision, with a copy 10.5 ps late that must fail, and
       ``own-model-compare`` on the release 1.3 layouts
   * - DR-40 the egress ready fix already mostly in place
     - At 800 ps release 1.3's worst path runs from ``egr_ready`` to an entry's clock gate enable. In the
       elastic buffer ``egr_ready`` already only selects between next states computed from registers, except
       the clock gate enables, which decode the write pointer after the select. Terms computed a cycle
       ahead would need about 96 new flip-flops, which release 1.3's RTL has no partner for.
     - serious
     - The RTL decodes each entry's load enable for both cases from registers and lets ``egr_ready`` select
       between them, with no new register. The buffer tree, cell order and Vt close in the netlist and
       layout, judged on the placed and routed path reports.
     - the ``egr_ready`` groups before (release 1.3 at 800 ps, run record First timing of the 1.25 GHz grade
       by path group) and after (run record Release 1.4, Timing by group), the equivalence proof of the RTL
       against release 1.3's with the registers paired by name (run record RTL freeze, Fourth freeze), and
       the locked testbench
   * - DR-41 revision B's deficit larger than revision A's
     - Revision B's logic, placement and tree are frozen outside ``pt_out`` and ``sch_valid``, so its ECO
       cannot mend a path. On release 1.3 at 800 ps the crossing from ``axi_clk`` to ``clk`` was -1.9 ps in
       revision A and -4.3 ps in revision B, and a group closed in A by less than the ECO's cost opens in B.
     - serious
     - Both release 1.3 layouts are timed by group at the grade first, with the ECO's cost on each group,
       and revision A closes each group with at least that margin.
     - the first timing of both layouts by group with the column B - A, and the sign-off of
       ``xbs_slice_revb_g125``
   * - DR-42 uncertainty below the locked figure
     - 3% of a period variable gives 26.667 and 53.333 ps at 1.125 GHz, below the locked 26.7 and 53.4 ps,
       which fails sign-off's sdc check of ``xbs_slice``.
     - lesser
     - Each grade's uncertainties are typed values rounded up to 0.1 ps, in the grade file of the
       constraints.
     - sign-off's sdc check at all four levels
   * - DR-43 hold repair margin lowered for the whole design
     - A setup margin of hold repair lowered everywhere for 800 ps lets hold delay back onto the
       ``egr_ready`` segments, while the 65 ps margin binds only on setup-critical ends, whose hold is high.
     - lesser
     - The margin stays at 65 ps. The route stage counts the hold ends left under its 7 ps margin and those
       of them that the setup margin held back, for a delay cell on the end's own branch. On the release
       1.4 layout none is left under the margin (184 under 12 ps, none with less than 65 ps of setup slack).
     - the hold repair table by cause (run record Release 1.4, Hold repair cells), the count in the route
       log, and the hold cells on the worst setup path in ``make release-paths``
   * - DR-44 reset bound left at the slower grade
     - The reset bound was the number 888.889 in the common constraints, read by both modes, so at 1.25 GHz
       it would grant the reset 88.9 ps more than a core period, and the hand-off constraints would disagree
       with the block's.
     - lesser
     - The bound is ``$clk_period`` of the grade in both modes, and the hand-off constraints take it from
       the same grade file.
     - sign-off timing of the grade's levels (reset bound +735.7 ps at 800 ps on sign-off's parasitics) and
       the reset pins of ``own-model-compare`` at each grade
   * - DR-45 the base's outline targets in a square slot
     - The plan gave the derivative the base's limits with a new slot, but the base's goal holds the aspect
       at 1.19 to 1.21, and 46% starting utilization needs a 19,885 um2 core (a 145.3 um die) for the
       1.125 GHz netlist of 6,900.1 um2 and 2,247.2 um2 of SRAM. The largest core in the slot gives 54.9%,
       and the floorplan check would fail on aspect, utilization and the revision B band.
     - serious
     - The derivative has its own locked limits (width and height at most 133.5 um, aspect 0.99 to 1.01,
       die area at most 17,822.3 um2) and its own section of the specification with its starting
       utilization (55.0%). The floorplan check reads its targets per block, with no revision B band for
       ``xbs_slice_c``.
     - sign-off's goals at ``xbs_slice_c``, and the floorplan check on both blocks with bad copies of each
       caught (``make check-cases``, ``make compact-check-cases``)
   * - DR-46 a derivative RTL change re-laying out the base
     - A crossbar change for the narrower middle, made in the shared RTL, would resynthesize the base at
       800 ps and mean new base-layer masks for both shipping revisions.
     - serious
     - The base and the derivative are built from the one frozen RTL. A derivative change would stand as a
       patch applied to a copy for ``xbs_slice_c`` only. None was needed: the derivative carries the frozen
       RTL unchanged.
     - the base DEF comparison (DR-47)
   * - DR-47 per-block files touching the base's stages
     - The stage scripts sourced the setup and clock files by fixed path, and the settings a denser square
       is most likely to need stood in shared files, so the base's byte identity rested on every such edit
       being a no-op, with no check named.
     - lesser
     - Settings that may differ between the blocks go in each block's files under ``flow/BLOCK/``, the
       base's keeping release 1.4's values, and ``make release-defs`` compares both base DEFs with the
       digests of the release's record layouts and fails on a difference.
     - ``make release-defs`` in the release run, with a copy of revision A's DEF with one cell moved by one
       database unit that must fail
   * - DR-48 the derivative's views targets were the base's
     - The model comparison's 12 cases are two revisions by two modes by three corners with margins measured
       on release 1.4's layouts, and the views step stops unless insertion lies within 10 ps of release
       1.2's, which has no meaning for a new chip.
     - lesser
     - Six cases within 2 ps against margins measured on the derivative's own layout, and a views step that
       reports the derivative's insertion delays instead of comparing them.
     - the model comparison at ``xbs_slice_c`` with its bad arc caught

The latency assertion checks in every run that word 0 of each driven lane leaves within eight cycles of
its boundary.
