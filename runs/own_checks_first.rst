First run of the project's own checks
=====================================

``make own-checks`` was run on the global route stage (``4_global_route``), with the clock tree database
``3_cts`` for the skew check. Every figure passed except the floorplan check on the global route stage,
whose chain items fail although the scan chains shift.

Cause and fix
-------------

The floorplan check traces each chain from ``scan_in`` through scan inputs and buffers only. After the
clock tree, hold repair put 1,324 hold buffers and 42 inverters on the scan nets, and at every inverter
the trace stops. It then reports ten chains as open and 3,555 flops outside the chains::

   check: FAIL chain_out 5 621 flops
   check: FAIL chains_cover_flops 3555 flops outside the chains
   check: 99 passed, 11 failed

The scan shift simulation of the same netlist runs 256 bits through every chain and sees each one emerge
after the chain's length, so the chains are whole and the failure belongs to the trace. The inverters
come in pairs on every chain (none on chains 0, 4 and 10 to 13, up to eight on chain 5), which leaves the
polarity of each chain as its length gives it. The scan shift check takes its polarity from its own trace
of the netlist, which counts inverters, so an odd count will not read as a broken chain. The floorplan
check has to follow inverters in the same way. It does so from commit 86159f2, and on the clock tree stage
of the same run it then read 110 passed, 0 failed, where it had read 104 passed, 6 failed.

.. list-table::
   :header-rows: 1

   * - figure
     - placement (``2_2_place``)
     - global route (``4_global_route``)
   * - floorplan check
     - 110 passed, 0 failed
     - 99 passed, 11 failed
   * - chains traced whole by the floorplan check
     - 16 of 16
     - 6 of 16
   * - chains that shift in simulation
     - 16 of 16
     - 16 of 16
   * - hold buffers and inverters on scan nets
     - 0 and 0
     - 1,324 and 42

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
     - result
   * - scan shift, 16 chains of 79 to 727 flops
     - 16 of 16 chains shift
     - every chain
     - pass
   * - four states after reset, RTL
     - 10 of 10 control outputs known
     - every output
     - pass
   * - four states after reset, global route netlist
     - 10 of 10 control outputs known
     - every output
     - pass
   * - SLVT share
     - 1.5% (629 of 41,635 cells)
     - 32%
     - pass
   * - placed cells
     - 41,635, 0.83 of the planned 50,000
     - none
     - reported
   * - ``clk`` skew over 10,917 sinks, SS and FF
     - 61.7 ps and 30.1 ps
     - 80 ps
     - pass
   * - ``axi_clk`` against ``clk`` at the crossing registers, SS and FF
     - -1.9 ps and +2.5 ps
     - 20 ps
     - pass
   * - latency from the boundary to word 0
     - 6 cycles, 5,104 of 5,104 lanes on time
     - 8 cycles
     - pass
   * - floorplan check, floorplan and global route stages
     - 60 passed, and 99 passed with 11 failed
     - no failure
     - fail

The earliest ``clk`` sinks are SRAM write clocks (274.3 ps at SS) and the latest are ingress pair
registers (336.0 ps). The crossing registers are the 72 ``axi_clk`` registers with a ``clk`` register in
their fan-in or fan-out, and the 878 ``clk`` registers found that way. An earlier tree gave -19.4 ps
at FF, so the match is worth watching as the tree changes. Every bad case of
``make own-checks-cases`` was caught, and the floorplan check found 18 faults in its own bad case.

Not checked
-----------

No routed database existed, so the skew check has not yet run on extracted parasitics. It estimates
wires from the placement on ``3_cts``. Skew and the clock match use late arrivals with the 5% derate of
the constraints. The SRAMs have a typical-only model, so arrivals at their pins are estimates. The scan
shift and four-state runs are zero-delay and say nothing about shift timing, which sign-off times in the
``shift`` mode.
