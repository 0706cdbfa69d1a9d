# tree rules of the base block, release 1.4's values

# each SRAM's own clock buffer, fed from the tree net this many levels above the registers next to it
set sram_clock_master BUFx16f_ASAP7_75t_R
set sram_clock_levels 2

# delay buffers ahead of the axi_clk tree (SLVT scales between SS and FF as the core tree does)
set axi_delay_master BUFx2_ASAP7_75t_SL
