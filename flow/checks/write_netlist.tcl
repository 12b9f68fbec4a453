source flow/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_db $::env(INPUT_DB)
write_verilog $::env(NETLIST)
