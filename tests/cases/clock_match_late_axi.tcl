# sixteen buffers between the axi_clk pin and its tree, so that axi_clk reaches its registers late
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port [$block findBTerm axi_clk]
set root [$port getNet]
set loads [$root getITerms]
foreach load $loads {
  $load disconnect
}
lassign [$port getFirstPinLocation] found x y

set net $root
for {set stage 0} {$stage < 16} {incr stage} {
  set buffer [odb::dbInst_create $block $buffer_master case_axi_delay_$stage]
  set output [odb::dbNet_create $block case_axi_delay_$stage]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net $output
}
foreach load $loads {
  $load connect $net
}
