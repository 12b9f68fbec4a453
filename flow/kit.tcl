set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit_dir/lib/NLDM

set vt_flavors {LVT RVT SLVT}
set sram_masters {fakeram7_256x32 fakeram_256x64 fakeram7_64x256}

proc kit_libs {corner} {
  global lib_dir vt_flavors sram_masters
  set files {}
  foreach vt $vt_flavors {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach master $sram_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lefs [lmap master $sram_masters { string cat $kit_dir/lef/$master.lef }]
set rc_script $kit_dir/setRC.tcl

# options that only the router spells its own way
source tools/router_options.tcl

# a stage's settings, then a speed grade's own values for that stage where its build names
# folders of them (GRADE_SETTINGS, read in order)
proc load_settings {args} {
  foreach name $args {
    uplevel #0 [list source flow/settings/$name.tcl]
    if {![info exists ::env(GRADE_SETTINGS)]} continue
    foreach folder $::env(GRADE_SETTINGS) {
      if {[file exists $folder/$name.tcl]} {
        uplevel #0 [list source $folder/$name.tcl]
      }
    }
  }
}
