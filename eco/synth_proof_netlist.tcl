source flow/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_verilog $::env(INPUT_NETLIST)
link_design $::env(TOP)

# the synthesis ties scan_out low, but the proof's reference and the final netlist have no such output
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST)
