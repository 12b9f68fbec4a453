source flow/kit.tcl
load_settings common
set_thread_count $::env(THREADS)
set out $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}

# setup is repaired at SS and hold at FF
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [kit_libs [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(INPUT_DB)
read_sdc $::env(FLOW_SDC)
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
