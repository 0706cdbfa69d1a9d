# eight buffers left in front of the write clock of one register file
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set sram [$block findInst {g_deskew[3].u_deskew_bank.u_sram.u_macro}]
set sink [$sram findITerm wclk]
set net [$sink getNet]
$sink disconnect
lassign [$sram getLocation] x y

for {set stage 0} {$stage < 8} {incr stage} {
  set buffer [odb::dbInst_create $block $buffer_master case_sram_delay_$stage]
  set output [odb::dbNet_create $block case_sram_delay_$stage]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net $output
}
$sink connect $net
