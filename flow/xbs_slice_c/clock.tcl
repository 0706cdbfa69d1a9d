# tree rules of the compact derivative, the base block's to start with

# each SRAM's own clock buffer, fed from the tree net this many levels above the registers next to it
set sram_clock_master BUFx16f_ASAP7_75t_R
set sram_clock_levels 2

# delay buffers ahead of the axi_clk tree
set axi_delay_master BUFx2_ASAP7_75t_SL
