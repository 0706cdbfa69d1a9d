First timing of the 1.25 GHz grade by path group
================================================

``xbs_slice`` is to be sold in a second speed grade of 1.25 GHz (``clk`` 800.0 ps, ``axi_clk`` 1600.0 ps)
beside the 1.125 GHz grade of release 1.3. Before any change to the design for the faster grade, the routed
layouts of release 1.3, revisions A and B, were timed with the constraints of both grades and counted by
path group. The figures below are the starting point for that work.

Report
------

``flow/group_timing.tcl`` times one revision, mode and corner in one session of the router's timer, with
the kit's libraries of the corner, sign-off's parasitics and the project's constraints, and with every clock
propagated. In the functional mode it takes the worst path of every endpoint, setup at SS and hold at FF,
and counts the endpoint once, in the group that the start and end of that path give. A group's worst slack
and TNS are those of its own endpoints. The script stops on a missing input, on an expected group without
endpoints, on a path that fits no group and on a slack that is no finite number. Each session writes one
row per group (endpoints, failing endpoints, worst slack, TNS and the worst path's start and end) to a TSV
file, and every group's worst path in full to a ``.paths`` file beside it. ``flow/group_timing.mk`` runs the
eight sessions of a grade, and ``flow/group_timing_table.py`` joins the results of every grade into
``table.tsv`` and ``table.rst``.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - group
     - name in the results
     - start and end of the endpoint's worst path
   * - 1
     - ``egr_ready_gate``
     - ``egr_ready[*]`` to the ``ENA`` pin of a clock gate (``ICGx*``)
   * - 2
     - ``egr_ready_register``
     - ``egr_ready[*]`` to any other endpoint
   * - 3
     - ``input_clk``
     - other inputs timed on ``clk`` (``ing_*``, ``sch_*``, ``pt_in``, ``scan_in[0]`` to ``[14]``) to registers,
       clock gates and SRAM pins
   * - 4
     - ``register_clk``
     - ``clk`` register to register or clock gate enable, scan inputs included
   * - 5
     - ``register_sram``
     - ``clk`` register to the address, data and enable pins of the eight ``fakeregfile_128x64``
   * - 6
     - ``sram_read``
     - an SRAM output (clocked by ``rclk``) to any endpoint
   * - 7
     - ``output_clk``
     - ``clk`` register to an output port
   * - 8
     - ``axi_to_clk``
     - launched by ``axi_clk``, captured by ``clk``
   * - 9
     - ``clk_to_axi``
     - launched by ``clk``, captured by ``axi_clk``
   * - 10
     - ``register_axi``, ``input_axi``, ``output_axi``
     - ``axi_clk`` register to register, inputs (``s_axi_*``, ``scan_in[15]``) to registers, and register to
       outputs. ``input_axi`` is also the ``axi_clk`` half of group 3.
   * - 11
     - ``reset``
     - the ``set_max_delay`` bound from ``rst_n`` and ``axi_rst_n``, which has no hold check

An endpoint whose worst path falls in one group hides the paths of other groups that end there. Each group
is therefore also searched on its own, and the worst path found that way is kept beside the count
(``group_worst_ps``). In shift mode the endpoints are counted by capture clock, and the reset bound, the
only figure there that follows the grade, on its own.

Inputs and command
------------------

The inputs are release 1.3's build, read in place. Paths are relative to that build folder.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - input
     - file
     - SHA-256, first 16 digits
   * - routed layout, revision A
     - ``pnr/6_final.def``
     - ``48df6b2dac9a80ee``
   * - routed layout, revision B
     - ``eco/revb/6_final.def``
     - ``bac504259c37f1fd``
   * - netlist, revision A
     - ``pnr/6_final.v``
     - ``fdb40d57192f95b4``
   * - netlist, revision B
     - ``eco/revb/6_final.v``
     - ``fdb40d57192f95b4``
   * - parasitics, revision A, SS and FF
     - ``signoff/xbs_slice/parasitics/SS.spef``, ``FF.spef``
     - ``93311f112c5b74bb``
   * - parasitics, revision B, SS and FF
     - ``signoff/xbs_slice_revb/parasitics/SS.spef``, ``FF.spef``
     - ``4ba46098dab3cd8e``
   * - constraints (commit c3e7a1b)
     - ``constraints/xbs_slice_func.sdc``, ``xbs_slice_shift.sdc``, ``xbs_slice_common.sdc``,
       ``xbs_slice_grade.sdc``
     - ``e6c878500d6b6d18``, ``e3820e65faa05534``, ``32d376bbfb2b5e4a``, ``6ef457394f948f45``

The two netlists are the same file, because revision B only moved the ``pt_out`` pins and their port
buffers and routed 544 nets again. Sign-off extracts one set of parasitics and writes it under each corner's
name, so ``SS.spef`` and ``FF.spef`` of a revision are equal. Revision B's cost on a group (``B - A``)
therefore comes from its wires alone.

Each grade was run as follows, with ``BUILD`` the release 1.3 build folder and ``OUT`` the output folder::

   make group-timing GROUP_TIMING_GRADE=1125 GROUP_TIMING_DIR=OUT \
       GROUP_TIMING_NETLIST_A=BUILD/pnr/6_final.v GROUP_TIMING_NETLIST_B=BUILD/eco/revb/6_final.v \
       GROUP_TIMING_SPEF_A=BUILD/signoff/xbs_slice/parasitics \
       GROUP_TIMING_SPEF_B=BUILD/signoff/xbs_slice_revb/parasitics

and again with ``GROUP_TIMING_GRADE=1250``. A grade runs eight sessions (A and B, ``func`` and ``shift``, SS
and FF) of 5 to 7 s each on 4 threads, and took 54 s and 52 s with the table, beside layout runs that kept
the machine's load at 12 to 14.

Check at 1.125 GHz
------------------

The table reproduces the earlier single-path reports of release 1.3 (setup at SS), apart from the worst
setup path, whose earlier figure is sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - path
     - A, earlier
     - A, here
     - B, earlier
     - B, here
   * - ``egr_ready[14]`` to a clock gate enable (group 1)
     - +55.3 (sign-off)
     - +57.0
     - +55.5 (sign-off)
     - +58.0
   * - ``last_stamp`` to ``position`` in ``g_ingress[7]`` (group 4)
     - +62.7
     - +62.7
     - +62.7
     - +62.7
   * - ``egr_ready[5]`` to ``drop_event`` (group 2)
     - +80.0
     - +80.0
     - +81.1
     - +81.1
   * - ``axi_clk`` to ``clk`` (group 8)
     - +84.3
     - +84.3
     - +81.9
     - +81.9
   * - register to output (group 7)
     - +129.2
     - +129.2
     - +120.5
     - +120.5
   * - SRAM read (group 6, ``group_worst_ps``)
     - +250.3
     - +250.3
     - +250.3
     - +250.3
   * - ``clk`` to ``axi_clk`` (group 9)
     - +295.0
     - +295.0
     - +293.8
     - +293.8
   * - worst hold at FF (group 5)
     - +5.1 (sign-off)
     - +5.2
     - +5.1 (sign-off)
     - +5.2

**Port budgets.** Every port budget is counted from the clock arrival at a reference register, which
``at_mean_arrival`` of sign-off's ``sdc.tcl`` picks as the register nearest the mean arrival. It picks
differently in the two timers. In the router's timer the ``clk`` budgets of revision A start from
``g_ingress[3].u_ingress_port.pair_data[14]`` (late arrival 316.27 ps at SS), and in sign-off's timer
from ``g_egress[14].u_elastic_buffer.g_entry[5].stored[15]`` (318.12 ps). Both lie within 0.1 ps of the
mean of early and late arrival, but their late arrivals are 1.85 ps apart. With the ``egr_ready`` budgets
set on sign-off's register in the same session, group 1 gave +55.1 ps (A) and +55.3 ps (B), within 0.2 ps
of sign-off. The other earlier figures were taken in the router's timer and agree to 0.1 ps.

**SRAM read.** The path of +250.3 ps ends at ``g_deskew[0].u_deskew_bank.match[0]``, whose worst path
comes from ``u_schedule_queue.cell_stamp[7]`` (+239.6 ps), so that endpoint is counted in group 4. Among
the endpoints counted in group 6 the worst is +564.1 ps, and the group's own search gives +250.3 ps.

Results
-------

Functional mode, setup at SS, slack and TNS in ps. Where the endpoint count differs, A's is given first.

===================================  =====  ===========  =========  =======  ======  =========  =======  ======  =====
group                                grade  endpoints    A failing  A worst  A TNS   B failing  B worst  B TNS   B - A
===================================  =====  ===========  =========  =======  ======  =========  =======  ======  =====
1 egr_ready to clock gate enables    1125            96          0    +57.0     0.0          0    +58.0     0.0   +1.0
1 egr_ready to clock gate enables    1250            96         15    -29.2   -84.3         14    -28.2   -69.1   +1.0
2 egr_ready to registers             1125       675/673          0    +80.0     0.0          0    +81.1     0.0   +1.1
2 egr_ready to registers             1250       675/673          2     -6.1    -6.8          1     -5.1    -5.1   +1.0
3 inputs to clk registers and SRAMs  1125           848          0   +166.0     0.0          0   +164.9     0.0   -1.1
3 inputs to clk registers and SRAMs  1250           848          0    +79.9     0.0          0    +78.8     0.0   -1.1
4 register to register, clk          1125   20987/20975          0    +62.7     0.0          0    +62.7     0.0    0.0
4 register to register, clk          1250   20987/20975         29    -23.5  -292.7         29    -23.5  -292.7    0.0
5 register to SRAM inputs            1125           640          0   +122.8     0.0          0   +122.8     0.0    0.0
5 register to SRAM inputs            1250           640          0    +36.6     0.0          0    +36.6     0.0    0.0
6 SRAM read                          1125          1024          0   +564.1     0.0          0   +564.1     0.0    0.0
6 SRAM read                          1250          1024          0   +477.9     0.0          0   +477.9     0.0    0.0
7 register to outputs, clk           1125           800          0   +129.2     0.0          0   +120.5     0.0   -8.7
7 register to outputs, clk           1250           800          0    +43.0     0.0          0    +34.3     0.0   -8.7
8 axi_clk to clk                     1125       669/683          0    +84.3     0.0          0    +81.9     0.0   -2.4
8 axi_clk to clk                     1250       669/683          2     -1.9    -3.1          2     -4.3    -7.9   -2.4
9 clk to axi_clk                     1125            39          0   +295.0     0.0          0   +293.8     0.0   -1.2
9 clk to axi_clk                     1250            39          0   +211.5     0.0          0   +210.3     0.0   -1.2
10 register to register, axi_clk     1125            84          0  +1222.3     0.0          0  +1218.5     0.0   -3.8
10 register to register, axi_clk     1250            84          0  +1050.0     0.0          0  +1046.2     0.0   -3.8
3, 10 inputs to axi_clk registers    1125            34          0   +608.2     0.0          0   +606.1     0.0   -2.1
3, 10 inputs to axi_clk registers    1250            34          0   +435.8     0.0          0   +433.7     0.0   -2.1
10 register to outputs, axi_clk      1125            41          0   +643.5     0.0          0   +632.3     0.0  -11.2
10 register to outputs, axi_clk      1250            41          0   +471.1     0.0          0   +459.9     0.0  -11.2
11 reset bound                       1125             2          0   +823.5     0.0          0   +823.1     0.0   -0.4
11 reset bound                       1250             2          0   +734.6     0.0          0   +734.2     0.0   -0.4
===================================  =====  ===========  =========  =======  ======  =========  =======  ======  =====

At 1.25 GHz revision A has 48 failing endpoints (TNS -386.9 ps) and revision B 46 (TNS -374.8 ps), in four
groups. The 29 of group 4 are the same in both revisions: 19 ``last_stamp`` to ``position`` and ``lock``
paths in six ingress ports, 7 from ``u_control_registers.port_enable[4]`` to ``u_vote.port_hold``, and 3
from ``u_schedule_queue.counter_next[0]``. The 17 port endpoints of revision A lie in ``g_egress[2]``,
``[3]``, ``[5]``, ``[9]``, ``[12]`` and ``[14]``. From A's report at 1.25 GHz::

   clk 800.000 ps, axi_clk 1600.000 ps, 25939 endpoints, 675 drivers without parasitics
   == egr_ready_gate: 96 endpoints, 15 failing, worst -29.2 ps, TNS -84.3 ps
   == register_clk: 20987 endpoints, 29 failing, worst -23.5 ps, TNS -292.7 ps
   == axi_to_clk: 669 endpoints, 2 failing, worst -1.9 ps, TNS -3.1 ps

Hold at FF is the same at both grades, since the grades differ only in period and setup uncertainty, and
no endpoint fails.

===================================  ===========  =========  =======  =========  =======  =====
group                                endpoints    A failing  A worst  B failing  B worst  B - A
===================================  ===========  =========  =======  =========  =======  =====
1 egr_ready to clock gate enables          75/73          0    +85.1          0    +85.4   +0.3
2 egr_ready to registers                     665          0    +13.8          0    +14.1   +0.3
3 inputs to clk registers and SRAMs          848          0    +15.0          0    +15.3   +0.3
4 register to register, clk          21232/21264          0     +8.2          0     +8.2    0.0
5 register to SRAM inputs                    640          0     +5.2          0     +5.2    0.0
6 SRAM read                                 1024          0   +156.4          0   +156.4    0.0
7 register to outputs, clk                   800          0    +32.0          0    +32.3   +0.3
8 axi_clk to clk                         455/425          0    +19.0          0    +20.0   +1.0
9 clk to axi_clk                              39          0     +9.0          0     +7.8   -1.2
10 register to register, axi_clk              84          0     +9.0          0     +9.0    0.0
3, 10 inputs to axi_clk registers             34          0     +6.4          0     +7.1   +0.7
10 register to outputs, axi_clk               41          0    +53.4          0    +56.3   +2.9
===================================  ===========  =========  =======  =========  =======  =====

Three groups have a worse path at endpoints that are counted elsewhere. At 1.25 GHz (setup, A and B) the
SRAM read reaches ``match[0]`` of ``g_deskew[0]`` at +164.1 and +164.1 ps, the ``axi_clk`` register to
register path from ``state[0]`` to ``link_address[5]`` has +1004.1 and +999.5 ps, and ``s_axi_wvalid`` to
``state[1]`` has +329.9 and +325.7 ps. None of them fails.

Shift mode, worst slack in ps, setup at SS and hold at FF, is the same at both grades apart from the reset
bound:

=====  ========  =========  =============  ===========  =========  =============
grade  revision  clk setup  axi_clk setup  reset bound  clk hold   axi_clk hold
=====  ========  =========  =============  ===========  =========  =============
1125   A           +2444.8        +2517.9       +823.5       +5.2           +6.4
1125   B           +2445.8        +2513.7       +823.1       +5.2           +7.1
1250   A           +2444.8        +2517.9       +734.6       +5.2           +6.4
1250   B           +2445.8        +2513.7       +734.2       +5.2           +7.1
=====  ========  =========  =============  ===========  =========  =============

Revision B
----------

The ``clk`` register to register groups do not move between revisions, as expected of an unchanged
netlist. Group 7 loses 8.7 ps because revision B's worst output is a moved pin
(``u_pass_through.data_out[212]`` to ``pt_out[212]``, +120.5 ps at 1.125 GHz), where A's is
``egr_data[197]``. The ``axi_clk`` groups lose 1 to 11 ps, although the ECO did not touch that interface.
In sign-off's extraction of revision B the ``axi_clk`` tree reaches the AXI registers about 3.5 ps later
(late arrival 316.4 against 313.0 ps at SS at ``u_axi_lite_slave.s_axi_rdata[26]``), and the path from
that register to its port takes 7.3 ps more, so ``s_axi_rdata[26]`` goes from +646.1 to +632.3 ps.

The reference registers of the port budgets are picked again on each layout. For ``clk`` they are
``g_ingress[3].u_ingress_port.pair_data[14]`` in A and ``g_ingress[0].u_ingress_port.lane_done`` in B,
and for ``axi_clk`` ``u_axi_lite_slave.s_axi_rdata[31]`` in A and ``u_axi_lite_slave.link_address[10]`` in
B. The ``B - A`` of a group that starts or ends at a port therefore also holds that change.

Sign-off's reference register
-----------------------------

The counts of groups 1 and 2 depend on the reference register. With the ``egr_ready`` budgets set on
sign-off's registers (``g_entry[5].stored[15]`` for A and ``g_entry[2].stored[31]`` for B, both in
``g_egress[14].u_elastic_buffer``), the same sessions at 1.25 GHz gave:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - group at 1.25 GHz, setup at SS
     - A, as timed
     - A, sign-off's register
     - B, as timed
     - B, sign-off's register
   * - 1, failing, worst, TNS
     - 15, -29.2, -84.3
     - 23, -31.1, -118.1
     - 14, -28.2, -69.1
     - 23, -30.9, -114.9
   * - 2, failing, worst, TNS
     - 2, -6.1, -6.8
     - 2, -8.0, -10.5
     - 1, -5.1, -5.1
     - 2, -7.9, -10.3

Sign-off of the 1.25 GHz levels will count these groups from its own register, so a fix of the
``egr_ready`` paths must be judged on the columns of sign-off's register.

Table check
-----------

``flow/group_timing_table.py`` was run once on a copy of the results from which the ``sram_read`` row of
``grade_1250/B_func_SS.tsv`` had been deleted. It wrote no table and stopped with exit status 1::

   group timing table: FAIL .../grade_1250/B_func_SS.tsv: no row for group sram_read

With the row restored and a figure of ``grade_1250/A_func_SS.tsv`` replaced by ``-23.5x`` it stopped the
same way
(``'-23.5x' is no figure``).

Not run
-------

Sign-off of the 1.25 GHz levels (``xbs_slice_g125`` and ``xbs_slice_revb_g125``) was not run, and neither
was sign-off's timer, so the port groups carry the offset described above. The report reads the kit's
sequential libraries and not sign-off's copies of them. TT, setup at FF and hold at SS were not timed, and
shift mode was not searched group by group. No layout of the RTL changed since release 1.3 was timed.
