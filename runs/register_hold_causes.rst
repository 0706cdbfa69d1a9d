Register to register hold cells by cause
========================================

Hold repair on revision A of release 1.4 left 235 delay cells whose worst FF hold path runs from one
register to another, against 94 in release 1.3. ``make release-hold-cells`` now gives each of them a cause
read from that path, and the table adds a count by cause below the existing tables. This record gives the
first reading, on the layout of release 1.4 and, for comparison, on that of release 1.3.

Causes
------

The FF session of ``flow/hold_cells.tcl`` takes the worst hold path through the cell's output, as it
already did for the groups, and gives a register to register cell the first cause that the path fits:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - cause
     - worst hold path through the cell
   * - clock crossing
     - launched by one of ``clk`` and ``axi_clk`` and captured by the other, with 58 ps of hold
       uncertainty (8 ps and the 50 ps pin offset)
   * - late gated branch
     - one clock, the capture clock more than 15 ps later than the launch clock after the common path
       credit, and a clock gate on either branch
   * - late capture branch
     - as above, without a clock gate
   * - direct hop
     - one clock, capture not that late, and only buffers and inverters between the registers
   * - other
     - any other path

The launch time is the early arrival at the start register's clock pin and the capture time the late arrival
that the check uses, less the check's clock reconvergence pessimism. A direct hop at FF takes about 45 ps and
leaves about 30 ps over the hold time and the 8 ps uncertainty, and the 15 ps limit is half of that. The cause
is written as a fifth column of the classes file (``hold_cells_a.tsv``). A path without a launch or capture
clock, without a register clock pin behind its start or captured on a falling edge stops the session. The TT
session stops on a classes file in which a register to register cell lacks one of the causes or another cell
has one, and writes no table.

Run
---

The two sessions of the rule in ``flow/release_reports.mk`` ran one after the other on 4 threads, with
``SPEED_GRADE_MHZ=1125`` and the rule's variables, about 5 s each. The inputs were revision A's routed
netlist ``build/pnr/6_final.v``, sign-off's FF and TT parasitics of ``xbs_slice``, the constraints
``constraints/xbs_slice_func.sdc`` and the placed DEF ``build/pnr/2_2_place.def``, copied to a folder of
their own first because a flow run was writing ``build/pnr``. Netlist and placed DEF are those of the
release run (same SHA-256). ``build/signoff/xbs_slice`` held no activity file, so the release run's
sign-off activity of the same netlist was read. The first four columns of the classes file and every line
of the existing tables came out as in ``build/release_reports/hold_cells_a.tsv`` and ``.txt``, power
included.

Release 1.3's layout was read the same way from the build of its release run (commit 5c6c6fe, revision A
DEF ``48df6b2dac9a80ee``), with the constraints of that commit and sign-off's parasitics and activity of
that run. Nothing was rebuilt. Its existing tables were reproduced line for line as well.

::

   hold cells: 80 register to register cells, clock crossing
   hold cells: 155 register to register cells, late gated branch

   register to register by cause
   cause                   cells   ends   area_um2   power_uW leakage_nW  slack_ps
   clock crossing             80     61       6.47       0.85       4.23      12.2
   late gated branch         155    155       9.16      19.10       3.95      15.0
   late capture branch         0      0       0.00       0.00       0.00         -
   direct hop                  0      0       0.00       0.00       0.00         -
   other                       0      0       0.00       0.00       0.00         -
   all                       235    216      15.63      19.95       8.18

.. list-table:: Register to register hold cells by cause, revision A (slack is the worst FF hold slack)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - cause
     - release 1.3
     - release 1.4
     - area, power, 1.4
     - slack, 1.3 and 1.4
   * - clock crossing
     - 76
     - 80
     - 6.47 um2, 0.85 uW
     - +9.0, +12.2 ps
   * - late gated branch
     - 18
     - 155
     - 9.16 um2, 19.10 uW
     - +19.1, +15.0 ps
   * - late capture branch, direct hop, other
     - 0
     - 0
     - 0
     - none
   * - all
     - 94 (6.91 um2, 5.16 uW)
     - 235
     - 15.63 um2, 19.95 uW
     - +9.0, +12.2 ps

The late gated branch dominates release 1.4 with 155 of the 235 cells and 19.1 of the 19.95 uW. The rise
of 141 cells is 137 more of them and 4 more crossing cells.

Deskew banks
------------

All 155 late gated branch cells of release 1.4 lie in the deskew banks, one cell on each end: 114 on
``capture_a`` to ``spare_a`` (the odd word that port a keeps one cycle longer, a direct hop through one
inverter) and 41 on ``capture_a`` or ``capture_b`` to ``word`` (through the word multiplexer, one gate).
The launch registers sit behind the capture clock gates (early arrival 144.8 to 149.9 ps), and the capture
registers behind the ``spare_a`` gate or on a plain leaf (late arrival 175.9 to 181.2 ps). The two branches
part at ``clkbuf_1_0_0_clk``, just below the root, which leaves 7.5 ps of common path credit, so the
capture is 19.5 to 27.9 ps late. The data paths without the cells take 43.1 to 49.4 ps. In release 1.3 the
late gated branch cells were 9 on ``egr_data`` of the elastic buffers, 4 on ``pair_data`` of the ingress
ports and 5 on ``word`` of bank 5, none of which need a cell in release 1.4. Hold repair on the global
routes (5 ps margin) added 142 of the 155 cells and the clock tree stage 13, by their names in the stage
netlists of the release run.

The same register pair in both layouts, bank 5, shows where the time went. Release 1.4, with its cell::

      1.0  146.2 ^ g_deskew[5].u_deskew_bank.capture_a[55]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     39.1  185.4 ^ g_deskew[5].u_deskew_bank.capture_a[55]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      6.0  191.4 v g_deskew[5].u_deskew_bank._0758_/Y (INVx1_ASAP7_75t_R)
     13.1  204.5 v hold8510/Y (HB1xp67_ASAP7_75t_R)
     27.9  131.0 ^ clkbuf_leaf_19_clk/Y (BUFx16f_ASAP7_75t_R)
     24.5  155.5 ^ g_deskew[5].u_deskew_bank.u_spare_a_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
      3.5  181.2 ^ g_deskew[5].u_deskew_bank.spare_a[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.0  189.2   clock uncertainty
     -7.5  181.7   clock reconvergence pessimism
      7.0  188.6   library hold time
           15.9   slack (MET)

Release 1.3, without a cell::

      1.3  144.9 ^ g_deskew[5].u_deskew_bank.capture_a[55]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     37.0  181.9 ^ g_deskew[5].u_deskew_bank.capture_a[55]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      6.4  188.3 v g_deskew[5].u_deskew_bank._0765_/Y (INVx1_ASAP7_75t_R)
     25.3  123.1 ^ clkbuf_leaf_2_clk/Y (BUFx12f_ASAP7_75t_R)
     25.8  148.8 ^ g_deskew[5].u_deskew_bank.u_spare_a_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
      1.6  171.2 ^ g_deskew[5].u_deskew_bank.spare_a[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.0  179.2   clock uncertainty
    -14.0  165.3   clock reconvergence pessimism
      6.7  172.0   library hold time
           16.3   slack (MET)

The capture clock is 10.0 ps later in release 1.4, the launch 1.3 ps, and the credit 6.5 ps smaller, which
takes about 15 ps of the margin. The data path without the cell is 45.2 ps against 43.4 ps and gives 1.8 ps
back, so the pair would keep about +3 ps without its cell, under the repair margin. Over the banks,
``capture_a`` to ``spare_a`` (mean over the 32 ends of each bank, late capture after the credit):

.. list-table::
   :header-rows: 1

   * - bank
     - late capture, 1.3
     - late capture, 1.4
     - common path credit, 1.3 and 1.4
     - cells on ``spare_a``, 1.4
     - cells on ``word``, 1.4
   * - 0
     - 18.8 ps
     - 9.7 ps
     - 7.0, 14.9 ps
     - 0
     - 0
   * - 1
     - 17.7 ps
     - 23.4 ps
     - 7.0, 7.5 ps
     - 20
     - 12
   * - 2
     - 18.5 ps
     - 22.1 ps
     - 7.0, 7.5 ps
     - 25
     - 12
   * - 3
     - 16.7 ps
     - 21.4 ps
     - 7.0, 7.5 ps
     - 22
     - 5
   * - 4
     - 14.5 ps
     - 22.3 ps
     - 13.9, 7.5 ps
     - 21
     - 0
   * - 5
     - 13.4 ps
     - 25.4 ps
     - 13.9, 7.5 ps
     - 26
     - 12
   * - 6
     - 4.9 ps
     - 14.7 ps
     - 17.6, 10.6 ps
     - 0
     - 0
   * - 7
     - 18.2 ps
     - 11.6 ps
     - 11.0, 14.1 ps
     - 0
     - 0

In banks 1 to 5 the ``spare_a`` and ``word`` registers are clocked 4 to 8 ps later than in release 1.3, with
the launch within about 3 ps, and in banks 4 and 5 the branches no longer share a third level buffer. Banks 0
and 7 moved the other way, and bank 6 stays under 15 ps, so none of the three needs a cell. The data paths are
the same in both releases, so the rise comes from the clock tree and not from shorter data paths, which the
run record Release 1.4 had given as the likely cause. Why the tree of release 1.4 places these branches so is
not known. Its skew over every sink at FF grew from 24.8 to 32.1 ps, and its stronger drivers above the SRAM
clock buffers and the 1.25 GHz netlist both changed the tree near the banks, but no run separated the two, and
either is inference.

Clock crossings
---------------

The 80 crossing cells serve 61 ends in much the same registers as in release 1.3. There are 44 cells from
``clk`` to ``axi_clk``, into ``s_axi_rdata``, the responses, the ready flags and ``state`` from the
control registers and the core reset, and 36 from ``axi_clk`` to ``clk``, from the link address, data,
strobe, write and phase registers into ``link_rdata``, ``port_enable``, ``lead``, ``schedule_flags``,
``ingress_errors``, ``phase_seen`` and ``link_error``. The capture clock is 12.3 to 34.4 ps later than the
launch, and the data paths without the cells take 43.9 to 116.7 ps. Each would keep at least +15 ps
without its cells under the 8 ps uncertainty of one clock, so the 50 ps pin offset is what they repair.
The 12 cells that serve more than one end (2 to 35) are all crossings. Most crossing paths carry one cell,
and the longest three in series, such as ``hold7113`` to ``hold7115`` on one bit of the read data::

      0.4  151.6 ^ u_control_registers.link_rdata[23]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     15.5  220.5 v u_axi_lite_slave._200_/Y (AO32x1_ASAP7_75t_R)
     16.1  236.6 v hold7113/Y (BUFx4_ASAP7_75t_R)
     16.4  253.0 v hold7114/Y (BUFx4_ASAP7_75t_R)
     12.0  265.0 v hold7115/Y (BUFx2_ASAP7_75t_R)
      1.2  185.6 ^ u_axi_lite_slave.s_axi_rdata[23]$_SDFFE_PP0P_/CLK (SDFHx2_ASAP7_75t_L)
     58.0  243.6   inter-clock uncertainty
      5.3  248.9   library hold time
           16.2   slack (MET)

Bad input
---------

A copy of the classes file whose first register to register line (``hold7113``) lacks its cause was
given to the TT session. It stopped with exit status 1 and wrote no table::

   hold cells: register to register cell hold7113 has no known cause in .../hold_cells_bad.tsv: ''

With the limit raised to 1,000 ps in a scratch copy of the script, the same cells fell to the other
causes (80 clock crossing, 114 direct hop, 41 other), so the count of logic between the registers, which
the real cells never reach, ran once as well.

Not run
-------

* ``make release-hold-cells`` itself was not run, and ``build/release_reports`` was not rewritten.
* Revision B, which holds the same 1,834 cells, was not read by cause.
* No layout was changed to confirm the cause: a tree that keeps each bank's gated branches under a common
  buffer, or the 1.25 GHz netlist with release 1.3's tree settings, was not tried.
* The 15 ps limit was not varied on real data. No register to register cell in either release has a late
  capture between 0 and 18.2 ps on one clock, so any limit up to 18 ps gives the same counts.
* Only the FF hold paths were read, and power per cause rests on the 1.125 GHz workload.
