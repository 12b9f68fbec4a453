source flow/kit.tcl
load_settings common
set_thread_count $::env(THREADS)
set out $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach lib [kit_libs SS] {
  read_liberty $lib
}
read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every plain rising-edge flop becomes the scan flop of the same drive and Vt. The reset
# synchronizer's DFFASRHQN flops match no pattern here, so they stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![regexp {^DFFASRHQN} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  error "$plain flops have no scan twin"
}
puts "scan swap: $swapped flops"

global_connect
write_db $out/scan_swap.odb
write_def $out/scan_swap.def
