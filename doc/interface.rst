Interface of xbs_slice
======================

The slice core switches one 32-byte lane (eight 32-bit words) of every fabric cell among 16 ingress and 16 egress ports. This
document gives what is seen at the ports and in the registers, with the timing that a testbench needs.
Edges are rising edges of ``clk`` unless ``axi_clk`` is named. A word is received at edge n when it is on
the pins while edge n samples them, and an output changes at edge n when the register that drives it is
loaded at edge n.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.125 GHz (888.889 ps)
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``axi_clk``
     - in
     -
     - AXI4-Lite clock, ``clk`` divided by two at the chip, rising edges on every second ``clk`` edge
   * - ``axi_rst_n``
     - in
     - async
     - AXI4-Lite reset, active low
   * - ``ing_data[32p+31:32p]``
     - in
     - clk
     - ingress word of port p (p = 0 to 15)
   * - ``ing_valid[p]``
     - in
     - clk
     - ingress word of port p is valid; no backpressure
   * - ``egr_data[32o+31:32o]``
     - out
     - clk
     - egress word of output o
   * - ``egr_valid[o]``
     - out
     - clk
     - egress word of output o is valid; never depends on ``egr_ready``
   * - ``egr_ready[o]``
     - in
     - clk
     - the transmit link layer takes the word at this edge
   * - ``sch_data[31:0]``
     - in
     - clk
     - schedule link word
   * - ``sch_valid``
     - in
     - clk
     - schedule link word is valid
   * - ``pt_in[271:0]``
     - in
     - clk
     - pass-through bus from the north link-layer block
   * - ``pt_out[271:0]``
     - out
     - clk
     - pass-through bus, ``pt_in`` delayed by two ``clk`` cycles
   * - ``s_axi_aw*``
     - in/out
     - axi_clk
     - write address: ``awvalid``, ``awready``, ``awaddr[11:0]``, ``awprot[2:0]``
   * - ``s_axi_w*``
     - in/out
     - axi_clk
     - write data: ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
   * - ``s_axi_b*``
     - in/out
     - axi_clk
     - write response: ``bvalid``, ``bready``, ``bresp[1:0]``
   * - ``s_axi_ar*``
     - in/out
     - axi_clk
     - read address: ``arvalid``, ``arready``, ``araddr[11:0]``, ``arprot[2:0]``
   * - ``s_axi_r*``
     - in/out
     - axi_clk
     - read data: ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
   * - ``scan_en``
     - in
     - both
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - both
     - test mode, 0 in functional mode
   * - ``scan_in[15:0]``
     - in
     - both
     - scan chain inputs; chains 0 to 14 on ``clk``, chain 15 on ``axi_clk``
   * - ``scan_out[15:0]``
     - out
     - both
     - scan chain outputs, gated by ``test_mode``, so 0 in functional mode

``AxPROT`` is ignored. Both resets are asynchronous at the pins and act through two-stage synchronizers
of their own clock. The synchronizer output follows the pin at the second edge. The AXI4-Lite slave's
registers therefore take their reset values from the third edge of ``axi_clk`` after ``axi_rst_n`` falls,
and act normally from the third edge after it rises. The core's registers take the core reset four
``clk`` cycles later, from the seventh edge after ``rst_n`` falls, and act normally from the seventh edge
after it rises (see Resets and enable).

Constants
---------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - use
   * - sync pattern
     - ``16'hA5C3``
     - bits 31:16 of every ingress sync word
   * - start code
     - ``4'hA``
     - bits 31:28 of schedule word 0
   * - identification
     - ``32'h5842_5302``
     - the ``ID`` register of parts with the register change of release 1.2 (``32'h5842_5301`` in
       release 1.1)
   * - cell time
     - 8 cycles
     - one lane per port, one schedule entry
   * - stamp
     - 12 bits
     - arithmetic modulo 4096; "d ahead of x" means (stamp - x) mod 4096 = d

Ingress
-------

Each port carries lanes of eight words on consecutive cycles. Word 0 is the sync word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:16
     - sync pattern
   * - 15:12
     - lane number, equal to ``CONTROL.lane`` of the slice
   * - 11:0
     - cell-time stamp

Words 1 to 7 are payload and are carried unchanged. ``ing_valid`` may be low only between lanes.

Every port has a checker with two states, hunt and lock. After reset, and while the slice or the port is
disabled, the checker is in hunt and counts nothing. A word received at edge n is judged with ``CONTROL``
and ``PORT_ENABLE`` as they stand after edge n.

* In hunt, the checker takes the first valid word with the sync pattern and the slice's lane number as
  word 0 of a lane, enters lock and counts one resync for the port.
* In lock, a lane is eight consecutive valid words. The first valid word after word 7 (or after a gap
  between lanes) must be a sync word with the pattern, the lane number and a stamp 1 to 15 ahead of the
  previous lane's stamp. A port may skip cell times, so any stamp in that range passes.
* After a gap of 116 or more idle cycles between lanes, the stamp check lapses for the next sync word,
  which passes with any stamp. Its pattern and lane number are still checked. At a constant link delay a
  lane 15 ahead follows a gap of 112 cycles and a lane 16 ahead a gap of 120, so a port that is idle for
  15 cell times or more is not counted as failing, and a delay that moves by up to three cycles is read
  correctly. The stamp is still compared with the schedule when the slot is read (see Vote).
* A word that fails these checks, or an idle cycle inside a lane, counts one ingress error for the port and
  returns the checker to hunt. The lane in progress is discarded, and the failing word may start a new
  lane only through the hunt rule.
* A lane is committed in the cycle after its word 7 if that cycle is idle or carries a sync word that
  passes. A lane is never committed otherwise, so a lost or extra word never commits a lane.

The deskew store keeps 16 cell times of each port. A committed lane with stamp s is stored in slot
s mod 16 of its port and replaces what the slot held. The lane is switched in cell time s when its word 7
is received at or before edge e0(s) - 8 and its word 0 at or after edge e0(s) - 120, where e0(s) is the
boundary edge that starts cell time s (see Schedule). A lane that misses this window is either switched
whole or not at all, never in part. A slot's flag is set when a lane is committed into it and cleared when
the slot is read at its boundary. Where the two meet in one cycle the commit wins, and the lane reads as
stale 16 cell times later. The pairs of a lane are written into its slot as they arrive, before the
commit, so the flag is also cleared when a lane starts into the slot. A lane that starts and then fails
therefore leaves its slot empty, and a committed lane that has not been read yet is lost when a lane 16
cell times ahead of it (outside the window) starts into its slot.

Schedule
--------

The central scheduler sends one entry per cell time, as three consecutive valid words followed by at least
one idle cycle. Word 0 is the first valid word after an idle cycle.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:28
     - start code
   * - 0
     - 27:16
     - stamp
   * - 0
     - 15:0
     - output enable, bit o for output o
   * - 1
     - 4o+3:4o
     - select of output o (o = 0 to 7): the ingress port that it carries
   * - 2
     - 4(o-8)+3:4(o-8)
     - select of output o (o = 8 to 15)

An entry is complete at the edge that receives its word 2. An entry with another start code, fewer or more
than three words, counts one schedule error and is dropped. After reset and after the slice is enabled,
the receiver waits for an idle cycle, received at or after the edge at which the enable takes effect,
before it takes a word 0. While the slice is disabled, it ignores the link and counts nothing.

The cell-time counter holds the stamp of the cell time in progress. ``LEAD`` (1 to 8) is the number of
cell times that an entry waits in the queue.

* **Alignment.** While the slice is enabled and not aligned, an entry with stamp s complete at edge c,
  followed by an entry with stamp s + 1 complete at edge c + 8, aligns the slice: the counter becomes
  s + 1 - LEAD at edge c + 8, boundaries fall on edges c + 8 + 8k (k = 1, 2, ...), and the counter
  advances by one at each. The second entry is queued, the first is not. ``STATUS.aligned`` is set. A
  malformed entry between the two cancels the pair.
* **Arrival.** When aligned, an entry complete at edge c is compared with the counter in force after that
  edge. It is in order when its stamp is 1 to 8 ahead and the queue has room after that edge, and on phase
  when c is a boundary edge or a multiple of eight edges before or after one. An entry in order is queued
  at that edge, so a boundary one or two edges later applies it when it is the head and its stamp equals
  the new counter. An entry not in order is dropped and counted as a schedule error. An entry complete on
  a boundary edge is compared with the new counter, and the pop at that boundary frees its place first,
  so LEAD 8 loses nothing. The queue holds eight entries. An entry in order that is off phase, or on phase
  but not LEAD ahead, strikes toward a realignment as a dropped entry does, and is still queued and
  applied like any other. LEAD here is the value taken at the last alignment or realignment.
* **Realignment.** Four arrivals in a row that are dropped, off phase or not LEAD ahead realign the slice.
  The first three are handled as above, and the fourth, with stamp s and complete at edge c, is not counted
  as an error. At edge c + 2 the queue is emptied, the entry is queued, the counter becomes s - LEAD, the
  boundaries move to c + 8k (k = 1, 2, ...) and one schedule resync is counted. A boundary at c + 1 or c + 2
  still takes place with the queue and counter as they were, and its vote is taken, but every output idles
  in the cell time that it starts, because the boundary at c + 8 follows too soon to carry whole lanes. An
  arrival in order, on phase and LEAD ahead ends the run, and a malformed entry neither counts toward it nor
  ends it. Entries emptied this way are not counted. While the slice is enabled and not aligned, only
  malformed entries are counted.
* **Boundary.** At each boundary, entries at the head of the queue whose stamps are older than the new
  counter (1 to 2048 behind) are dropped, each counted as a schedule error. The head is then applied if its
  stamp equals the counter and stays queued otherwise. A cell time without an applied entry idles every
  output.

With entries sent every eight cycles with consecutive stamps, the entry with stamp s completes at edge
c(s) and is applied at the boundary e0(s) = c(s) + 8 LEAD.

Vote
----

At every boundary, while aligned, slot ``counter mod 16`` of every port is read, and its flag is sampled and
cleared. Only enabled ports (``PORT_ENABLE``) take part. The vote of the boundary at edge e0 uses
``CONTROL.enable`` and ``PORT_ENABLE`` as they stand after edge e0 + 3. With ``enable`` clear then, that
vote is dropped. It drives no output and counts, holds out and releases nothing.

* Port p is flagged when its slot flag is set. A flagged port agrees when the stamp of its stored word 0
  equals the counter, and disagrees otherwise.
* Held-out ports take no part in the count. The schedule stamp stands unless more flagged ports that are
  not held out disagree than agree (a tie stands). When it falls, every output idles for the cell time,
  ``VOTE_FALLS`` counts one, and no port is realigned, held out or released.
* When it stands, port p is good when it is flagged, agrees and is not held out. A held-out port that
  agrees is released by that read and is good from the next cell time.
* When it stands, a flagged port that disagrees and is not held out is realigned: its checker returns to
  hunt without counting an error, and the resync is counted when it locks again. A port that disagrees in
  two consecutive cell times in which the stamp stands is held out at the second instead of being realigned.
  ``STATUS.hold`` is set, its ingress error counter counts one, and it is neither realigned nor counted
  again until it agrees. The two cell times must follow each other, and a fallen cell time, a cell time in
  which the port is not flagged, a disabled slice or a loss of alignment ends the run. A schedule
  realignment does not end it. A hold-out is cleared only by an agreeing read or a core reset, and is kept
  when ``CONTROL.enable`` or the port's enable is cleared.
* The vote runs at every boundary while the slice is aligned, whether or not an entry is applied.

Crossbar and egress
-------------------

In a cell time with an applied entry and a standing stamp, output o is driven when its enable bit is set
and the port that it selects is good. A driven output carries the eight words of that port's lane for the
cell time, unchanged and in order. Several outputs may select one port. An output that is not driven sends
nothing for the cell time.

With ``egr_ready`` high and the output's buffer empty, word 0 changes onto ``egr_data`` with ``egr_valid``
high at edge e0 + 6, and words 1 to 7 follow at edges e0 + 7 to e0 + 13. The latency limit is eight
cycles, and six are used. A word is taken at an edge where ``egr_valid`` and ``egr_ready`` are both high.

Each output has an elastic buffer of ``DEPTH`` words (6 in this design; 2 to 6 accepted) behind its output
register. A cell time of an output spans the edges from e0 + 6 to five edges after the next boundary, which
is e0 + 13 when boundaries are eight edges apart. In the stall envelope, ``egr_ready`` is low for at most
``DEPTH`` cycles in all from the end of one idle cell time of the output to the end of the next, those
inside the idle cell time included. Inside the envelope no word is lost and the backlog drains in the idle
cell times. Outside it, a word that arrives at an edge where ``DEPTH`` words wait and the output register is
not emptied is lost, and drops are decided per lane: a lane whose word 0 is lost is dropped whole, and a
lane that loses a later word is cut: the words before the loss are sent in order and all its remaining words
are dropped. Each dropped or cut lane counts once in the output's ``EGR_DROPS`` counter. No word is sent out
of order or after a gap inside its lane, and the buffer never deadlocks. A cut lane cannot be avoided,
because the buffer cannot know at word 0 whether later stalls will leave room for the rest.

Pass-through
------------

``pt_out`` is ``pt_in`` delayed by two ``clk`` cycles. The stages have no reset and carry the bus through
either reset.

Resets and enable
-----------------

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - core reset alone
     - every core register takes its reset value, ``egr_valid`` is low, ingress and schedule words are
       ignored. The AXI4-Lite slave holds ``awready``, ``wready`` and ``arready`` low from the start of the
       reset until the core registers have left it, and an access that it accepted before completes
       normally.
   * - AXI reset alone
     - the slave's handshake state is cleared and its outputs are low; registers keep their values and
       switching goes on. An access in flight is abandoned, and a write in flight may or may not take effect.
   * - ``CONTROL.enable`` cleared
     - the checkers return to hunt, the schedule queue empties and the slice is no longer aligned, slot
       flags are cleared, and the elastic buffers are emptied. ``egr_valid`` is low within four ``clk``
       cycles of the write's response, and a lane in progress is cut. Lanes cut or emptied this way are
       not counted in ``EGR_DROPS``. A word that the buffer rule loses at the edge at which the write takes
       effect is counted.

The synchronized core reset reaches the slave at the second ``clk`` edge after ``rst_n`` changes, and
the other core registers four cycles later. The slave raises no ready from then until the other core
registers have left reset. A handshake can therefore complete at most one ``axi_clk`` edge after the
slave has seen the reset, and the core answers that access within two ``clk`` cycles of it, before its
registers are cleared. An access presented in the first cycle after either reset ends is accepted once the
slave's ready rises and completes normally.

AXI4-Lite slave
---------------

The slave handles one access at a time. It raises ``awready`` and ``wready`` together for one cycle when
both ``awvalid`` and ``wvalid`` are high, and ``arready`` for one cycle when ``arvalid`` is high. It takes
the access at the next ``axi_clk`` edge only if those valids are still high there, and otherwise returns to
idle, takes nothing and raises no response. When a write and a read are both valid in the same cycle while
the slave is idle, the write is taken first, so a read of the same register returns the written value.
``bvalid`` and ``rvalid`` stay high until ``bready`` or ``rready``. Every ``s_axi`` output comes from an
``axi_clk`` register.

Responses are ``OKAY`` (``2'b00``) for every address in the map and ``SLVERR`` (``2'b10``) for an address
outside it, with read data 0. Writes to read-only registers are ignored with ``OKAY``. ``WSTRB`` selects
the bytes written in ``CONTROL``, ``PORT_ENABLE`` and ``SCH_STATUS``. A write to a counter clears it
whatever its data, if any strobe bit is set.

An access acts in the ``clk`` cycle that follows its handshake edge. A write takes effect at the ``clk``
edge that ends this cycle, and a read returns the registers as they stand during it, that is as loaded at
the handshake edge.

Registers
---------

Addresses are byte addresses, bits 1:0 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 14 46

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x58425302``
     - identification (``0x58425301`` in release 1.1)
   * - ``0x004``
     - ``CONTROL``
     - RW
     - ``0x00000400``
     - bit 0 ``enable``; bits 7:4 ``lane``; bits 11:8 ``lead``; other bits read 0
   * - ``0x008``
     - ``PORT_ENABLE``
     - RW
     - ``0x0000FFFF``
     - bit p enables ingress port p in the checkers and the vote; bits 31:16 read 0
   * - ``0x00C``
     - ``STATUS``
     - RO
     - 0
     - bits 15:0 ``lock`` (checker p in lock); bits 31:16 ``hold`` (port p held out)
   * - ``0x010``
     - ``SCH_STATUS``
     - RO, W1C
     - 0
     - bit 0 ``aligned`` (RO); bits 3:1 ``dropped``, ``malformed``, ``stale`` (W1C, see Schedule status
       flags); other bits read 0
   * - ``0x014``
     - ``SCH_ERRORS``
     - RC
     - 0
     - dropped and malformed schedule entries
   * - ``0x018``
     - ``SCH_RESYNCS``
     - RC
     - 0
     - schedule realignments
   * - ``0x01C``
     - ``VOTE_FALLS``
     - RC
     - 0
     - cell times in which the schedule stamp fell
   * - ``0x100 + 4p``
     - ``ING_ERRORS[p]``
     - RC
     - 0
     - ingress errors and hold-outs of port p
   * - ``0x140 + 4p``
     - ``ING_RESYNCS[p]``
     - RC
     - 0
     - hunt-to-lock transitions of port p
   * - ``0x180 + 4p``
     - ``EGR_DROPS[p]``
     - RC
     - 0
     - lanes dropped at output p

``lead`` is stored as 1 to 8: a written 0 reads and acts as 1, and 9 to 15 read and act as 8. A new
``lead`` acts from the next alignment or realignment, and ``lane`` acts at once. Counters are
16 bits in bits 15:0, saturate at ``0xFFFF`` and read 0 in bits 31:16. RC marks a counter that a write
clears, and W1C a bit that a write of 1 clears.

The counters and status bits change at the edges below, where e0 is a boundary edge. ``SCH_ERRORS`` and
the ``SCH_STATUS`` flags are given under Schedule status flags.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - register or bit
     - cause
     - changes at edge
   * - ``ING_ERRORS[p]``
     - a failing word or an idle cycle inside a lane, received at edge n
     - n + 2
   * - ``ING_ERRORS[p]``
     - a hold-out by the vote of the boundary e0
     - e0 + 5
   * - ``ING_RESYNCS[p]``
     - the word that locks the checker, received at edge n
     - n + 2
   * - ``STATUS.lock``
     - the word received at edge n, or a disable of the slice or port that takes effect at edge x
     - n + 1, or x + 1
   * - ``STATUS.lock``
     - a realignment by the vote of the boundary e0
     - e0 + 5
   * - ``STATUS.hold``
     - the vote of the boundary e0
     - e0 + 4
   * - ``VOTE_FALLS``
     - a fall at the boundary e0
     - e0 + 5
   * - ``SCH_RESYNCS``
     - a realignment whose fourth arrival is complete at edge c
     - c + 3
   * - ``SCH_STATUS.aligned``
     - an alignment whose second entry is complete at edge c, or a disable that takes effect at edge x
     - c + 2, or x + 1
   * - ``EGR_DROPS[o]``
     - the first lost word of a lane, arriving at edge n
     - n + 1

Schedule status flags
~~~~~~~~~~~~~~~~~~~~~

Bits 3:1 of ``SCH_STATUS`` tell apart the causes that ``SCH_ERRORS`` counts. Every event that
``SCH_ERRORS`` counts sets exactly one of them, and nothing else sets them. The fourth arrival of a
realignment, which is not counted, sets none.

.. list-table::
   :header-rows: 1
   :widths: 8 14 50 28

   * - bit
     - name
     - set by
     - set at edge
   * - 1
     - ``dropped``
     - an arriving entry dropped because its stamp was not 1 to 8 ahead or the queue was full
     - c + 2
   * - 2
     - ``malformed``
     - a malformed entry
     - c + 2
   * - 3
     - ``stale``
     - an entry dropped at a boundary as older than the counter
     - the boundary edge

For an arriving or malformed entry, c is the edge that receives its last valid word. Each bit is set in
the cycle that judges its cause, and ``SCH_ERRORS`` adds the count one edge later, so a bit leads the count
of its cause by one ``clk`` edge. Software that reads ``SCH_ERRORS`` before ``SCH_STATUS`` therefore finds
the bit of every cause that the count holds.

The bits are sticky. A write to ``SCH_STATUS`` with ``wstrb[0]`` set clears each of bits 3:1 that is
written as 1, and leaves the bits written as 0. Without ``wstrb[0]`` the write changes nothing, and bit 0
is never written. A cause in the cycle in which the clear acts sets its bit again, so the bit reads 1 and
no cause is lost. The core reset clears the bits. An AXI reset alone and a cleared ``CONTROL.enable``
leave them as they are, while ``aligned`` falls with the enable.

Where requests meet:

* A counter clear and a count in the same ``clk`` cycle: the counter takes the count of that cycle alone,
  so no event is lost.
* A read and a write of one register: the slave orders them as above; the read after the write returns
  the written value.
* A read of a status bit or counter returns its value in the ``clk`` cycle in which the access acts.
* An SRAM entry read and written at one edge returns the old data; the deskew window above keeps a
  switched lane out of that case.
* A full schedule queue drops the arriving entry as an error; a full elastic buffer drops as described
  under egress.

Throughput
----------

At full load every output carries one word per ``clk`` cycle: 16 x 32 bits x 1.125 GHz = 576 Gb/s. The
testbench measures egress bits accepted over 8N cycles counted from the first egress word and prints
``FIGURE throughput_gbps``.
