Specification of xbs_slice
==========================

The crossbar slice core ``xbs_slice`` is the switching core of the fabric element chip. A fabric of 16
such chips switches 512-byte cells among 16 line cards. Each slice carries a fixed 32-byte lane of every
cell, and all slices apply the same crossbar setting in the same cell time. A lane enters on the ingress
port of its line card as eight 32-bit words and leaves on the egress port that the setting selects. A cell time is eight cycles of the core clock. At full load each
port carries one word per cycle, and the slice switches 16 x 32 bits x 1.125 GHz = 576 Gb/s.

The block is implemented flat in ASAP7, with eight SRAM macros and no hardened partitions. It also carries
two register stages of a 272-bit bus of the north link-layer block, which crosses the block from north to
south. The ports, formats, registers and the timing seen at the pins are specified in Interface of
xbs_slice.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - clock
     - period
     - frequency
     - clocks
   * - ``clk``
     - 888.889 ps
     - 1.125 GHz
     - core logic, deskew SRAMs and pass-through stages
   * - ``axi_clk``
     - 1777.778 ps
     - 562.5 MHz
     - AXI4-Lite slave

The chip divides ``axi_clk`` by two from the source of ``clk``, and each rising edge of ``axi_clk``
coincides with a rising edge of ``clk``. The two clocks are timed together as synchronous clocks. A path
between them is timed as an ordinary path of one ``clk`` period and needs no synchronizer. There are no
asynchronous clocks. Because the two clocks reach the block on separate pins, the chip may deliver
coinciding edges up to 50 ps apart in either order. Every path between the clocks carries these 50 ps as
added setup and hold uncertainty, which inside the block has its insertion delays matched.

Speed grades
~~~~~~~~~~~~

One set of masks is sold in two speed grades, sorted at test. The 1.125 GHz grade is the one above, and a
1.25 GHz grade runs the same layout faster. Function, latency in cycles, port budgets in ps, scan shift and
hold uncertainty are the same in both. Each grade's periods and setup uncertainties stand in one constraint
file and are typed values, 3% of the period rounded up to 0.1 ps. The reset bound is one ``clk`` period of
the grade in both modes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - 1.125 GHz grade
     - 1.25 GHz grade
   * - sign-off levels (revision A, revision B)
     - ``xbs_slice``, ``xbs_slice_revb``
     - ``xbs_slice_g125``, ``xbs_slice_revb_g125``
   * - ``clk`` period, setup uncertainty
     - 888.889 ps, 26.7 ps
     - 800.0 ps, 24.0 ps
   * - ``axi_clk`` period, setup uncertainty
     - 1777.778 ps, 53.4 ps
     - 1600.0 ps, 48.0 ps
   * - reset bound
     - 888.889 ps
     - 800.0 ps
   * - SRAM power for the drop analysis
     - 4.0 mW each
     - 4.5 mW each
   * - throughput at full load
     - 576 Gb/s
     - 640 Gb/s

The testbench converts words per cycle to Gb/s at 1.125 GHz, so its figure of 576 Gb/s means one word per
port and cycle at either grade, which is 640 Gb/s at 1.25 GHz. The layout is closed with the 1.25 GHz
constraints. Since the budgets are the same in ps, the 1.125 GHz timing follows from it with 88.9 ps more
in every ``clk`` stage.

Each domain has an active-low reset, ``rst_n`` for ``clk`` and ``axi_rst_n`` for ``axi_clk``. A reset is
asynchronous at the pin and passes through a two-stage synchronizer (``reset_sync``) built of plain
flip-flops. Because the kit's scan flip-flops have no asynchronous reset, the synchronizer samples the pin
as data, and it is scanned with the rest of the design. All other registers use the synchronized reset
synchronously.

A core reset alone clears the core registers, idles the egress ports and ignores ingress and schedule
words. The synchronized reset reaches the AXI4-Lite slave at once and the other core registers four
``clk`` cycles later. The slave keeps its ready outputs low from the start of the reset until the core
has left it. An access that it accepted just before the reset therefore completes normally while the
core registers still run, and none is accepted while they are in reset. An AXI reset alone clears the slave's handshake state, and switching goes on.
The pass-through stages have no reset and carry the bus unchanged through either reset. The exact effects
are given in Interface of xbs_slice, Resets and enable.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 1.125 GHz, ``axi_clk`` at 562.5 MHz
   * - ``shift``
     - 1
     - 1
     - both clock ports at 200 MHz

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - unit
     - count
     - contents
   * - ``ingress_port``
     - 16
     - input register, sync-word checker, pair staging for the deskew bank
   * - ``deskew_bank``
     - 8
     - SRAM for two ports, write slot arbiter, read capture with stamp compare, slot flags
   * - ``schedule_queue``
     - 1
     - schedule link receiver, eight-entry queue in flip-flops, cell-time counter
   * - ``vote``
     - 1
     - schedule stamp check against the ports' majority, good-port mask, realignment
   * - ``crossbar``
     - 1
     - 16 outputs of 32 bits, each a 16:1 select, with replicated select registers
   * - ``elastic_buffer``
     - 16
     - egress FIFO of ``DEPTH`` words with valid/ready, output register
   * - ``pass_through``
     - 1
     - two register stages of 272 bits
   * - ``control_registers``
     - 1
     - configuration, status and counters in the core domain
   * - ``axi_lite_slave``
     - 1
     - AXI4-Lite protocol in the ``axi_clk`` domain
   * - ``sram_128x64``
     - 8
     - wrapper of the 1R1W 128 x 64 macro ``fakeregfile_128x64``, write mask tied high
   * - ``reset_sync``
     - 2
     - two-stage reset synchronizer
   * - ``clock_gate``
     - as needed
     - wrapper of the ICG cell, with a test enable

Pipeline
--------

Ingress words are registered at the pins, checked and packed into pairs of words (2i, 2i+1). Each pair is
written into the deskew bank of its port. At every cell-time boundary the banks read the slot of the cell
time that is due, the vote decides which ports are good, and the crossbar sends each enabled output the
lane of the port that it selects. Each output then passes through its elastic buffer to the egress pins.

The boundary edge e0 loads the first read address of the cell time. Ports A and B are the two ports of a
bank (2k and 2k+1). The stages from e0 to the egress pins are:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - event
   * - e1
     - the SRAMs sample the address of pair 0 of port A
   * - e2
     - pairs of port A are captured with their stamp match bits, and the address of port B is sampled
   * - e3
     - pairs of port B are captured with their match bits, and word 0 of every port is aligned
   * - e4
     - the vote registers the good-port mask
   * - e5
     - the crossbar output register holds word 0, and the output enable is formed in the same stage
   * - e6
     - the elastic buffer output register presents word 0 on ``egr_valid`` and ``egr_data``

Words 1 to 7 follow on consecutive cycles, and the reads of the next cell time start at e8. The
requirement is at most eight cycles from the boundary to word 0 without stalls, identical in all slices.
Six are used. At most one register may be added, and only where placed timing proves it necessary. Stages
are not added to absorb wire.

Each bank reads eight entries per cell time (four pairs of each of its two ports) and writes eight. At
full load the read and write ports of the SRAMs are busy in all cycles.

Function
--------

Ingress
~~~~~~~

Word 0 of a lane is a sync word with a fixed pattern, the slice's lane number and a 12-bit cell-time
stamp. In lock, the stamp of each lane must be 1 to 15 ahead of the previous one, because a port may skip
cell times. After 116 or more idle cycles the stamp check lapses for the next lane, since a port that has
been idle for 15 cell times sends a stamp 16 or more ahead. A failed check or a gap inside a lane counts an error and returns the port to hunt. A lane is
committed one cycle after its word 7, and only if that cycle is idle or carries a sync word that passes. A
lost or extra word therefore cannot commit a lane. The rules are given in Interface of xbs_slice, Ingress.

Deskew
~~~~~~

Bank k serves ports 2k and 2k+1. An entry of its SRAM holds one pair of one port at the address {port,
slot, pair}, where the slot is ``stamp[3:0]``. The 128 entries hold 16 cell times of two ports. Each port
fills one entry in two cycles. Because the two ports write on alternate cycles, a finished pair waits at
most one cycle. Each staged pair is written once and no write takes place in a turn without one. Writing a
pair again would change no output, so the arbiter serves only to save SRAM write energy below full load. A 16 x 16 array of slot flags records committed lanes. A flag is set at commit and cleared
when its slot is read or a new lane starts into it, since that lane's pairs are written before its
commit. A partial or stale lane therefore cannot read as present, and the words of two lanes never mix. A lane must arrive
within 15 cell times before it is read.

Schedule
~~~~~~~~

The scheduler sends one entry per cell time as three consecutive valid words followed by at least one idle
cycle. Word 0 is the first valid word after an idle cycle. An entry holds a start code, a stamp, 16 output
enables and 16 selects of 4 bits. The queue keeps eight entries of 92 bits in flip-flops, and ``LEAD`` (1
to 8) is the number of cell times that an entry waits in it. A pop at a boundary frees its place before an
entry completing at the same edge is pushed, so ``LEAD`` 8 loses nothing.

After the slice is enabled, two entries with stamps s and s+1, eight cycles apart, set the cell-time counter
to s+1 minus ``LEAD`` and fix the boundary phase. An arriving entry whose stamp is not 1 to 8 ahead of the
counter is dropped and counted. An entry that completes away from the boundary phase is off phase. Four
entries in a row that are dropped, off phase or not ``LEAD`` ahead of the counter empty the queue, realign
the counter to the newest stamp minus ``LEAD`` and the boundaries to that entry's phase, and count a
schedule resync. A restarted scheduler therefore moves every running slice to the counter and phase that a
slice aligning afresh would take. At each boundary, entries older than the counter are dropped and counted,
and the head is applied if its stamp equals the counter. A cell time without an applied entry idles all
outputs. All slices must receive the schedule link with the same latency and the same ``LEAD``. Only then do
they switch a given stamp in the same cell time. The rules are given in Interface of xbs_slice, Schedule.

Vote
~~~~

Each bank compares the stamp in word 0 of its two ports with the schedule stamp as the SRAM data arrives.
Only 16 match bits and 16 flag bits travel to the vote. A port is good when its flag is set and its stamp
equals the schedule stamp. The schedule stamp stands unless more flagged ports disagree with it than
agree, and a tie stands. Held-out ports are compared but not counted, so ports with late links cannot
idle the healthy ones. When it falls, all outputs idle for the cell time and the event is counted.

A flagged port that disagrees is realigned. Its checker drops its stamp expectation and lock, and its next
sync word restarts it within one cell time. A port that disagrees in two cell times in a row is held out,
with a status bit and one count, until a read matches again. The rules are given in Interface of
xbs_slice, Vote.

Crossbar and egress
~~~~~~~~~~~~~~~~~~~

An output is driven when it is enabled and the port that it selects is good, and is idle for the whole
cell time otherwise. Several outputs may select one port. Each output writes its words into its elastic
buffer, and ``egr_valid`` never depends on ``egr_ready``.

At full load a backlog drains only in cell times in which the output is idle. The transmit link layer must
therefore keep ``egr_ready`` of each output within its stall envelope, and the scheduler provides the idle
cell times that the envelope counts from. Inside the envelope no word is lost. Outside it, drops are
decided per lane and each dropped lane is counted once. Throughput and latency are stated with
``egr_ready`` high. The envelope and the drop rule are given in Interface of xbs_slice, Crossbar and
egress.

Registers
~~~~~~~~~

The AXI4-Lite slave passes each access to the control registers in the core domain as a strobe that acts
in the first ``clk`` cycle of an ``axi_clk`` period only. The core holds its answer for two ``clk``
cycles, long enough for the slave to sample it at its next edge. All ``s_axi`` outputs are driven from
``axi_clk`` registers, because a path from a ``clk`` register would have 888.9 ps against the 890 ps
output budget. The register map is given in Interface of xbs_slice, Registers.

``SCH_STATUS`` holds a sticky flag for each of the three causes that ``SCH_ERRORS`` counts: an entry
dropped on arrival, a malformed entry and a stale entry dropped at a boundary. Release 1.2 added them in
metal on the spare cells, with a new ``ID`` value, and from release 1.3 on they are part of the RTL. Each
flag is set from its cause in the cycle that judges it, while ``SCH_ERRORS`` adds the registered sum of the
causes one edge later. Registering each cause again beside the sum would have taken three more spare
flip-flops in release 1.2, so the flags lead the count by one edge, as the interface states. The RTL keeps
that behaviour.

Sizing
------

``DEPTH`` sets the number of words in each elastic buffer. It was planned at 4, and 2 to 6 are accepted. It
sets how many ready-low cycles an output absorbs (the stall envelope), and it changes neither the
throughput nor the latency without stalls. Each further entry adds 16 x 32 flip-flops.

The plan estimated 28,000 synthesized and 35,000 placed cells at ``DEPTH`` 4. The first synthesis run
(see the run record First synthesis) counted 34,029 cells at ``DEPTH`` 4 and 34,976 at ``DEPTH`` 6, and
no setting of ``DEPTH`` reaches the 50,000 placed cells of the requirements. ``DEPTH`` is therefore 6, the
value that comes nearest. Nothing is added to reach a size. The synthesized cells at ``DEPTH`` 6 are:

.. list-table::
   :header-rows: 1

   * - unit
     - plan estimate
     - synthesized cells
     - area (um2)
   * - ``ingress_port`` x 16
     - 4,000
     - 5,198
     - 966.0
   * - ``deskew_bank`` x 8
     - 3,600
     - 5,518
     - 1,021.7
   * - ``schedule_queue``
     - 2,200
     - 3,382
     - 574.0
   * - ``vote``
     - 400
     - 289
     - 45.7
   * - ``crossbar``
     - 8,000
     - 6,770
     - 949.0
   * - ``elastic_buffer`` x 16
     - 6,000 (at 4)
     - 7,407
     - 1,540.1
   * - ``pass_through``
     - 550
     - 816
     - 170.5
   * - ``control_registers`` and ``axi_lite_slave``
     - 3,300
     - 4,450
     - 625.7
   * - reset synchronizers and port inverters
     -
     - 1,146
     - 54.7
   * - total
     - about 28,000
     - 34,976
     - 5,947.4

The netlist holds 12,036 flip-flops (3,510.2 um2 before scan) and the eight SRAMs take 2,201.5 um2. The
first layout runs grew the netlist by 1.08 at placement and by about 1.24 to the routed database, through
port buffers, the clock trees, hold buffers and repair. The planned size of the block is therefore
43,000 placed cells of logic (taps and fill not counted), in place of the 50,000 of the requirements.
The 756 spare and tie cells (see Spare cells) are added to it, so the planned size is 43,756 placed cells.
The placed count of each run is reported against it.

The sign-off setting ``cells`` is a ceiling on synthesis only. It is 100,000, twice the 50,000 placed
cells of the requirements, because synthesis settings alone move the count by half. The placed count is
held to the planned size by a figure that the project reports itself.

Timing budgets
--------------

Setup is checked at SS (0.63 V, 100 C) and hold at FF. All paths carry 5% on-chip variation, early and
late, on cells and nets. The SRAM has only a typical timing view, and its delays take a 10% derate
instead. Figures that rest on that view are estimates.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - ``clk`` period
     - 888.9 ps
   * - setup uncertainty, 3% of the period
     - 26.7 ps
   * - left for a stage
     - 862.2 ps
   * - hold uncertainty
     - 8 ps
   * - ``axi_clk`` period
     - 1777.8 ps
   * - ``axi_clk`` setup uncertainty, 3% of its period rounded up
     - 53.4 ps

The clock-to-output delay of the SRAM is 218 ps in its typical view and about 240 ps with the derate. That
leaves about 620 ps of the read stage for the wire from the macro, the stamp compare and the capture
register. The vote stage (wire from the banks, two 16-bit population counts, the schedule check and the
mask) is estimated at 800 ps. With the 5% late derate it reaches 840 ps of the 862.2 ps available, which
makes it the deepest stage with the least margin. The crossbar stage (a select fanout of 480 loads and a
16:1 select) is estimated at 600 ps. Its fanout comes from the 32 bits of an output, each a tree of 8 + 4
+ 2 + 1 two-input selects.

Ports
~~~~~

Port budgets are the external delays, counted from the mean clock arrival at the port registers. Minimum
delays are 0. The inputs are driven by ``BUFx2_ASAP7_75t_R`` and the outputs drive 10 fF. The time left
inside the block is the period less the budget and the setup uncertainty, as given here for the 1.125 GHz
grade. The 1.25 GHz grade keeps the budgets in ps and leaves 86.2 ps less for a ``clk`` port.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 12 12 24

   * - ports
     - dir
     - clock
     - rev A
     - rev B
     - left in the block (A / B)
   * - ``ing_data``, ``ing_valid``
     - in
     - ``clk``
     - 400 ps
     - 400 ps
     - 462 ps
   * - ``sch_data``, ``sch_valid``
     - in
     - ``clk``
     - 355 ps
     - 445 ps
     - 507 / 417 ps
   * - ``egr_data``, ``egr_valid``
     - out
     - ``clk``
     - 400 ps
     - 485 ps
     - 462 / 377 ps
   * - ``egr_ready``
     - in
     - ``clk``
     - 400 ps
     - 400 ps
     - 462 ps
   * - ``pt_in``, ``pt_out``
     - in, out
     - ``clk``
     - 400 ps
     - 400 ps
     - 462 ps
   * - ``s_axi_*``
     - in, out
     - ``axi_clk``
     - 890 ps
     - 890 ps
     - 834 ps
   * - ``scan_*``
     - in, out
     - their chain's clock
     - 40% of the period
     - 40% of the period
     - 60% of the period less the uncertainty

In ``shift`` all ports have 40% of the 5,000 ps period, 2,000 ps.

Revision A is laid out against the tighter schedule and egress budgets of revision B. The ECO then has
only to move the pass-through pins. The ECO may add or move 2% of the instances, about 860 of the 43,000
planned. The 272 port buffers of ``pt_out`` take 272 of them, and a repair of the 528 egress outputs and
33 schedule inputs would need nearly all of the rest. Revision A is still signed off against its own
budgets.

SLVT cells are at most 32% of all cells.

Floorplan
---------

The outline is a rectangle 1.2 times as tall as wide. Its core is sized from the synthesized netlist with
scan flip-flops for a utilization of 46%, counting standard cells and macros. The outline becomes a goal
at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - plan estimate
     - first synthesis, ``DEPTH`` 6
   * - standard cells, with scan flip-flops
     - 5,100 um2 (9,000 flip-flops at 0.36 um2)
     - 6,824.9 um2 (12,036 flip-flops)
   * - SRAMs, 8 x 8.36 x 33.6 um
     - 2,247 um2
     - 2,247.2 um2
   * - core area at 46% utilization
     - 15,970 um2
     - 19,714 um2
   * - core at 1.2:1
     - about 115 x 139 um
     - 127.872 x 154.170 um
   * - die, with a 2.16 um margin
     -
     - 132.192 x 158.490 um

The flow computes the core from the synthesized netlist, counting every flip-flop as its scan twin. The
figures above come from the floorplan run on the ``DEPTH`` 6 netlist at the RTL freeze, and that outline
is now fixed in the flow. The fixes of DR-20 to DR-25 raise the standard cells to 6,900.1 um2, so the
frozen core starts at 46.4% instead of 46.0%.

Data flows from west to east, and the pass-through bus crosses it from north to south.

* A strip of input registers runs along the west edge, each port in its own band, port 0 at the north.
* The SRAMs stand near the west edge with their pins facing east, each bank level with its ports as far as
  the rows allow. All pins of the macro lie on M4 along one long side. Ingress staging, checkers and read
  capture are placed east of each column, in channels of about 10 um.
* The crossbar takes the middle. Its outputs are arranged in the bands of the egress ports, and the
  deskewed words are spread across those bands.
* Elastic buffers and egress registers line the east edge, level with their pins.
* Schedule receiver, vote, control registers and the AXI4-Lite slave are placed at the south edge east of
  the SRAMs, above their pins. Select registers are replicated toward the crossbar bands.

The crossbar wiring peaks in the middle of the outline, where the pass-through bus crosses it and where
the deskew reads and the select fanout land. Because the latency limit leaves no stage to absorb this
wire, the floorplan must keep those paths short.

SRAM arrangement
~~~~~~~~~~~~~~~~

Two columns of four SRAMs need 4 x 33.6 = 134.4 um plus about 8 um for rows and the grid, 142.4 um in all.
The plan's core of about 139 um could not hold them and called for three columns of three, three and two.
The core of the first synthesis is 154.2 um tall, so the SRAMs stand in two columns of four, which keeps
each bank nearer its port pair and leaves more of the core east of the SRAMs for the crossbar. Banks 0, 2,
4 and 6 stand in the west column, flush with the core edge, and banks 1, 3, 5 and 7 in a second column
about 18 um to the east, each level with its ports as far as the column allows. Every macro is flipped so
that its pins face east. The arrangement was fixed from the first synthesis run.

Pass-through rows
~~~~~~~~~~~~~~~~~

Stage 1 is placed in rows under the north edge and stage 2 in rows above the south edge, both over the
revision A band. The 272 scan flip-flops of a stage (1.35 um wide) fit 19 to a row across the 26.1 um
band. Each stage therefore takes at least 15 rows, about 4 um. The bus between the stages runs on M7 and
M5 over the crossbar, and no pass-through cell is placed in the middle.

Pins
~~~~

Ingress pins are on the west edge and egress pins on the east edge, on M4 and M6, each port in its own
band with port 0 at the north. ``pt_in`` lies on the north edge straight above the revision A band. The
south edge holds, from west to east:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - group
     - pins
     - width
   * - revision A band, ``pt_out[271:0]``
     - 272
     - 26.1 um
   * - other south pins
     - 183
     - 17.6 um of the 18.9 um gap
   * - revision B band, empty in revision A
     - 272
     - 26.1 um

The other south pins are:

.. list-table::
   :header-rows: 1

   * - interface
     - pins
   * - ``sch_data``, ``sch_valid``
     - 33
   * - ``s_axi_*``, with ``awprot`` and ``arprot``
     - 112
   * - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - 4
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 34

M5 tracks run at a pitch of 0.048 um, and south and north pins are placed on every second track, 0.096 um
apart. A band of 272 pins is then 26.1 um wide. Revision B moves the band 45.024 um east, which is 938
tracks and the nearest whole number of tracks to 45 um. Since the move is an even number of tracks, the
pins stay on the same set of tracks. The gap between the bands is 45.024 minus 26.112 = 18.912 um, room
for 197 pins at the same spacing, of which the other south pins take 183. The revision B band ends 71.1 um
east of the start of the revision A band. The revision A band must therefore start no further east than
the die width less 72 um. On the 132.192 um die of the ``DEPTH`` 6 netlist, the revision A band runs from
60.156 to 86.172 um, the other south pins follow it, and the revision B band runs from 105.180 to
131.196 um, inside the east edge.

The revision B band holds no pin in revision A. A partial placement blockage over the rows above it keeps
room for the port buffers that the ECO moves there.

.. figure:: xbs_slice_floorplan.png
   :width: 100%
   :alt: Placement of revision A with each unit in its own colour and the pin bands of both revisions

   Routed revision A, with each unit in its own colour, the spare cells in black and the pin bands of
   revisions A and B outside the die edge. Fill, tap and decap cells are left out, and buffers and
   top-level gates are grey. The picture is drawn by ``make picture-units`` from the routed DEF files of
   both revisions of release 1.4.

The crossbar is placed in the upper middle of the core, between the deskew banks on its west side and the
elastic buffers on its east side, above the schedule queue. In the routed layout of release 1.1, measured
from the lower left corner of the die, the middle 90% of its 6,769 cells lie between x = 64.3 and 100.0 um and y = 67.6 and 108.4 um, while
those of the deskew banks end at x = 61.4 um and those of the elastic buffers begin at x = 99.9 um. The
two SRAM columns stand at the west edge among the ingress ports. The pass-through stages are placed only
at the two ends of their band (x = 60.156 to 86.172 um), stage 1 in the top rows under ``pt_in`` and
stage 2 in the bottom rows over ``pt_out``, and their 272 nets cross the die above the crossbar and the
schedule queue. No pass-through cell lies among the crossbar cells, so the two do not interleave, although
the crossbar spans the x range of the band. The extents are printed by ``make picture-units``.

Spare cells
~~~~~~~~~~~

Spare cells let a late functional fix be made in metal alone. They are placed in clusters of one fixed
mix, which is enough for a counter bit, a register field with its decode or a gated enable.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - role
     - cell
     - per cluster
   * - ``dff_0``, ``dff_1``
     - ``DFFHQNx1_ASAP7_75t_R``, without scan
     - 2
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
   * - ``aoi22``, ``oai22``
     - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 1 each
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_R``
     - 1
   * - ``inv_0``, ``inv_1``, ``buf``
     - ``INVx1_ASAP7_75t_R``, ``BUFx2_ASAP7_75t_R``
     - 2 and 1
   * - ``tie_0``, ``tie_1``
     - ``TIELOx1_ASAP7_75t_R``
     - 2

Every cell is RVT, so the spares add no leakage worth counting and no SLVT cells. A cluster takes two
abutting rows about 3.2 um long and is named ``spareNN_ROLE``. Every input is tied low through one of
the cluster's two tie cells (nets ``spareNN_low_0`` and ``spareNN_low_1``), and every output is left
open. The cells are fixed after placement, and every cell and tie net except the flip-flops is
``dont_touch``, so that repair and buffer removal keep them. The spare list of each revision, with the
instance, cell, place and region of every spare, is a hand-off view.

Spare flip-flops take the core clock and stand on the clock tree like any other sink. They are timed and
constrained like every register, and a change can use one without touching the tree, whose leaf nets
could not be given more load in metal alone without moving its skew. The cost is 108 sinks out of 12,195
on ``clk`` and 0.14 mW of clock power at the workload (release 1.1 run), and the spare and tie cells draw
nothing else. Because the tree builder cannot reconnect a ``dont_touch`` sink, the flip-flops are
left free of ``dont_touch``, and the fixed placement keeps them. Unused spare flip-flops stay out of the
scan chains, and a change that uses one stitches it into a chain (see Scan and test).

Clusters stand on a grid of 21.6 um squares laid over the core from its lower left corner, six columns
and eight rows, with the last row and column cut at the core edge. A square gets a cluster at its centre
where the logic placed in it at global placement covers at least 10% of its area, so that none is put
over the SRAMs or in an empty square. Where the crossbar, elastic buffers, schedule queue, vote, control
registers and AXI4-Lite slave together cover at least 25% of the square, a second cluster is placed at
the square's lower-left quarter point. Four more stand beside the pass-through rows, at the west and
east ends of each stage. A cluster is placed on the nearest two free rows, never on a fixed cell, under
a placement blockage (the revision B reserve) or in the rows cut off around the SRAMs. The flow placed
54 clusters up to release 1.3, 50 of them on the grid. The netlist of release 1.4, synthesized and
repaired for 1.25 GHz, brings one more square over the 25% share, so its layout carries 55 clusters:
release 1.3's 54 at the same places and one more at x = 118.3 um, y = 155.0 um.

The pitch is set so that any cell is near a spare. In the routed revision A, every logic cell lies within
19.7 um of a cluster, 95% within 12.1 um and the vote's cells within 10.8 um. The regions below are those
of the spare list of release 1.4, where a cluster belongs to the unit that owns most logic cells within
10 um of it.

.. list-table::
   :header-rows: 1

   * - region
     - clusters
     - cells
   * - ingress ports
     - 12
     - 168
   * - elastic buffers
     - 12
     - 168
   * - control, AXI4-Lite and resets (vote included)
     - 10
     - 140
   * - crossbar
     - 8
     - 112
   * - deskew banks
     - 6
     - 84
   * - schedule queue
     - 5
     - 70
   * - pass-through rows
     - 2
     - 28
   * - all
     - 55
     - 770

The 756 cells of release 1.3 (648 spares and 108 tie cells) were 1.65% of the 45,799 placed cells of the
routed revision A of release 1.1, and the spares alone 1.41%. The 770 of release 1.4 (660 spares and 110
tie cells) are 1.76% of its 43,739 placed cells. They are added to the planned size (see Sizing). Revision B keeps every
spare in place, since its ECO starts from the routed revision A database.

A change is made by the ECO flow of the trial in ``eco/spare_trial.tcl``: the cells put to use give up
their ``dont_touch``, their inputs leave the tie nets, the new connections are made, the wires of every
net whose pins changed are removed, and the router completes them without adding, moving or resizing a
cell. Sign-off's frozen check then holds every base layer to the start.

Release 1.2 made the first such change, the ``SCH_STATUS`` flags and the new ``ID`` (``make eco1`` at
commit eea9923). Release 1.3 carries the change in the RTL, and its 54 clusters are all unused again. The
plan of release 1.2 named each spare that it took and the function that the spare took, 47
cells of clusters 16 and 23 to 28 in all (three flip-flops, 13 inverters, 13 NOR2, 8 NAND2, 7 OAI22, of
which three serve as NOR2, and 3 AOI22). Every existing net that the change read was found by
its function of the registers and proved on its whole support before it was used. The last two gates of
each read data bit sat in the cluster next to its register, because the old next state of ``link_rdata``
arrives late. The hold repair delay cell ahead of ``link_rdata[0]`` was taken off its register, its input
left in place, so that the two new gates delayed that path instead. The same plan was applied to the
released database of each revision, whose DEF and GDS had to match the committed checksums first, and only
the 92 nets whose pins changed were rerouted.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - layer
     - use
   * - M1, M2
     - standard-cell rails along the rows
   * - M5
     - straps over the SRAMs, which reach their supply pins on M4
   * - M6
     - straps
   * - M7
     - straps that carry the supply pins of the block, since M7 is the top layer

The static IR drop limit is 3% of the supply on each rail. The block takes the whole 3% as its share,
measured from its M7 supply pins, and the drop of the chip grid to those pins comes on top of it.

Power is taken at TT on the workload run of the testbench, with the activity of the routed netlist. Each
SRAM counts twice in it. Its typical Liberty view gives internal and leakage power at the workload
activity, 6.25 mW for each instance with the switching of its output nets, and the limits add 4 mW to
each instance as an estimate of what that view leaves out. The eight SRAMs therefore count 82.0 mW, of which 50.0 mW come from Liberty and 32.0 mW
from the added estimate. The IR drop is computed at the total. Both figures are estimates because they
rest on the SRAM view.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - figure (revision A, TT, workload)
     - value
     - share
   * - total power
     - 113.2 mW
     -
   * - SRAMs, Liberty internal, leakage and output nets
     - 50.0 mW
     - 44%
   * - SRAMs, 4 mW added to each
     - 32.0 mW
     - 28%
   * - standard cells (internal 18.4, switching 12.7, leakage 0.02)
     - 31.2 mW
     - 28%
   * - static IR drop, worst rail
     - 1.25% (8.7 mV)
     -

The figures come from the power and IR checks of sign-off on revision A in the release 1.1 run, and
``power/instances.tsv`` of that run gives each instance. The first route record gives 112.9 mW for an
earlier layout, with the SRAMs counted in the same way.

Clock tree
----------

The ``clk`` tree starts at the south pin. Skew is measured over all ``clk`` sinks, the SRAM clock pins
included, and must be at most 80 ps.

The SRAM inputs need 50 ps of hold in the typical view, 55 ps with the derate (an estimate). The SRAM
clock pins may be clocked early only within the 80 ps of skew, and delay cells on the SRAM inputs supply
the rest of the hold.

``axi_clk`` has a separate small tree. Its insertion delay must match that of ``clk`` within 20 ps at the
registers on either side of a crossing, because those paths are timed as single-period paths with 8 ps of
hold uncertainty. Clock gates are ICG cells behind the ``clock_gate`` wrapper.

The mean insertion delay of each clock at every corner stays within 10 ps of release 1.2's, because the
chip balances its tree to the hand-off views and every port budget counts from that mean. The views step
checks it. No register is clocked apart from its tree on purpose: every register stays on the tree that
the tree builder made, the SRAM clock pins aside, so the constraints carry no intended offset.

Hold is repaired on the placed tree, on global routes and on the extracted routes. Each repair leaves
ends that already meet the hold margin unpadded and keeps 65 ps of setup slack, so that a delay cell goes
on the branch of the end that needs it and never onto a segment that a setup-critical path shares. The
last repair, on the extracted routes, brings every end to 7 ps in the base and 8 ps in the compact
derivative, which leaves about 5 ps at sign-off in the base and 6.5 ps in the derivative, whose SRAM inputs
sign-off reads up to 2.6 ps lower than the router's extraction.

Scan and test
-------------

All flip-flops are scan flip-flops (ASAP7 SDFH, which has only an inverting output). The chains are
stitched by location after global placement and stitched again in the clock tree stage, once the trees
stand. Each tree is then walked from its root, with the flip-flops of one leaf taken in a row by location
and, at every branch point, the branch of later mean arrival first. The walk is cut into the chains'
lengths, and each part goes to the chain whose pins lie nearest. A scan hop then stays on one leaf, where
the shared clock path returns the derates, or passes to a nearby branch that is clocked no later, so the
chains need neither lockup latches nor more than a few hold delay cells. The scan ports stand in the RTL
with their outputs tied low until stitching.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - registers
   * - 0 to 14
     - ``clk``
     - all core registers, the pass-through stages and the ``clk`` reset synchronizer
   * - 15
     - ``axi_clk``
     - the AXI4-Lite slave and the ``axi_clk`` reset synchronizer

No chain crosses clocks. Chain 0 holds 804 flip-flops, chains 1 to 14 hold 805 each and chain 15 holds
79, 12,153 in all.
Spare flip-flops (see Spare cells) are plain ``DFFHQNx1`` cells and stay out of the chains while they
are unused, because their inputs are tied and their outputs open, so a chain through them would test
nothing that a metal change does not rewire. The stitcher takes only scan cells. A spare flip-flop that a
change uses joins the chain of the nearest chain flip-flop on its own clock leaf: the net that fed that
flip-flop's scan input drives a multiplexer of spare gates (an AOI22 and an inverter of the same
cluster) whose select is that flip-flop's ``scan_en`` net, and the spare's output drives the scan input
in its place. Such a stage does not invert, where every SDFH stage does. The floorplan check and the scan
shift check count every flip-flop of the kit as one that must be chained. They leave a flip-flop out only
where its name, cell and tie net mark it as an unused spare, and they chain a flip-flop without a scan
input only where, with ``scan_en`` high, its D follows exactly one chain net through spare logic. A
functional flip-flop that lost its scan cell, and a used spare left off the chains, still fail them.
Release 1.2 added the three flag flip-flops of change 1 as spares, which lengthened chains 7 and 8. From
release 1.3 on they are ordinary flip-flops of the RTL and every spare is unused again. The spares and
their tie cells hold 4,212 of the 385,304 stuck-at fault sites on standard-cell pins (1.09%), which no
pattern can detect, so stuck-at coverage is at most 98.9% (release 1.1 count). The test
enable of the clock gates is driven by ``scan_en`` or ``test_mode``. Each ``scan_out`` is gated by
``test_mode`` and is constant in ``func``. No chain ends on the first stage of a reset synchronizer,
because that flip-flop samples an asynchronous pin and must drive only the second stage.

Revision B
----------

Revision B follows a chip floorplan that moves the pass-through exit 45 um east along the south edge and
tightens the schedule and egress budgets. Both revisions ship. Revision B is built only by an ECO script
on the routed revision A database, and the frozen RTL and scripts of revision A stay as they are.

The script moves the 272 ``pt_out`` pins into the revision B band, moves their port buffers into the room
under the partial blockage, reroutes those nets and repairs timing against the revision B budgets. The
pass-through budget does not change, so the stage-2 flip-flops stay on their clock leaves and chain
positions. Moving them would have taken about 1,080 instances with the cells displaced where they land,
3.1% of 35,000, and would have left each flip-flop 45 um from its clock leaf.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - rule
     - limit
   * - instances added or moved
     - at most 2%
   * - outline, macros, power grid, clock tree cells
     - unchanged
   * - moved flip-flops
     - keep their clock leaf and scan position
   * - function
     - proved equivalent to the frozen RTL

Revision B is signed off as a separate level, ``xbs_slice_revb``, with the limits of revision A, a frozen
table and the budgets of revision B.

Compact derivative
------------------

The compact derivative ``xbs_slice_c`` is the block of a cost-reduced derivative chip that tiles its 16
slices in a square array, with a slot of 133.5 um a side for each. It has the RTL, function, ports, clocks
and modes of the base block and keeps its module name ``xbs_slice``. It is synthesized and closed at the
1.125 GHz grade only, with the budgets of revision B, and has no ECO level. Its views carry
``xbs_slice_c`` in their file names.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - base, ``xbs_slice``
     - derivative, ``xbs_slice_c``
   * - outline
     - 132.192 x 158.490 um, 1.2 : 1
     - 133.380 x 133.380 um, square
   * - SRAMs
     - two columns of four
     - three columns of three, three and two
   * - speed grades, closed at
     - 1.125 and 1.25 GHz, closed at 1.25 GHz
     - 1.125 GHz
   * - port budgets
     - revision A, revision B by ECO
     - revision B's (``sch_*`` 445 ps, ``egr_*`` outputs 485 ps)
   * - pass-through exit
     - below the entry (A), 45.024 um east (B)
     - below the entry
   * - revision B band and its blockage
     - kept free
     - none
   * - sign-off level
     - ``xbs_slice``, ``xbs_slice_revb`` and their 1.25 GHz levels
     - ``xbs_slice_c``

The derivative's limits are its own. Width and height are at most 133.5 um, the aspect (height over width)
lies between 0.99 and 1.01 and the die area is at most 17,822.3 um2. Clocks, uncertainties, the static drop
limit, the top layer and throughput are those of the 1.125 GHz grade.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The core is the largest square of whole sites and rows whose die fits the slot with the base's 2.16 um
margin. Its utilization follows from the 1.125 GHz netlist and is not a sizing target.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - standard cells of the 1.125 GHz netlist, every flip-flop counted as its scan twin
     - 6,908.0 um2
   * - SRAMs, 8 x 8.36 x 33.6 um
     - 2,247.2 um2
   * - core, 2,390 sites by 478 rows
     - 129.060 x 129.060 um, 16,656.5 um2
   * - die
     - 133.380 x 133.380 um, 17,790.2 um2
   * - utilization before placement
     - 55.0%

SRAM arrangement
~~~~~~~~~~~~~~~~

Four SRAMs stacked need 134.4 um, more than the core height, so the banks stand in three columns at the
west edge, flush with the core's west side and about 18.4 um apart, with their pins facing east. Bank k is
in column k modulo 3, each as level with its ports as its column allows. The arrangement was chosen over two
columns of three with corner banks by the floorplan study (run record Floorplan study of the compact
derivative).

.. list-table::
   :header-rows: 1

   * - column, x of the west edge
     - banks (lower edge y in um)
   * - 0, 2.160 um
     - 0 (97.200), 3 (58.320), 6 (8.640)
   * - 1, 20.520 um
     - 1 (90.720), 4 (41.040), 7 (2.160)
   * - 2, 38.880 um
     - 2 (73.440), 5 (25.920)

Pins
~~~~

The pins keep the base's edges, layers and order along each edge. West and east ports each own a band of
8.07 um (a sixteenth of the core height, against 9.64 um in the base). The pass-through band keeps the
base's rule, starting no further east than the die width less 72 um, and runs from 61.356 to 87.372 um on
the south and north edges, ``pt_out[i]`` straight below ``pt_in[i]``. The other 183 south pins follow
from 88.140 to 105.612 um, where the base places them. There is no revision B band and no partial
placement blockage.

Power grid, clock tree, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid has the base's pattern and pitch (M5 and M6 straps every 5.4 um, M7 every 10.8 um), and
is held to the same 3% static drop at 4 mW for each SRAM. The ``clk`` tree starts at the south pin and is
built for the new floorplan with the base's rules. Skew stays within 80 ps over every ``clk`` sink at every
corner, SRAM clock pins included, and ``axi_clk`` is matched within 20 ps at the crossing registers with
no intended offset. The derivative chip balances its tree to the derivative's own insertion delays, which
its views give. The 16 scan chains are stitched along the built trees, with no chain across clocks. Spare
clusters follow the base's rule on the new outline, which gives 52 clusters, all unused.
