# Release 2.2's change, cut by hand into release 2.1's routed netlist at its existing enables.
#
# Sourced by eco/spare_eco.tcl on release 2.1's database. Every net and instance that the cut
# uses is found here by query, tracing from named objects: the gate register's clock gate, its
# bit 23, and the unknown count's six registers. The plan is written with spare_gate and
# spare_sink (eco/spare_eco.tcl), whose gates go onto free spare cells; no netlist file is edited.
#
# With E the net on the gate clock gate's enable in release 2.1, E = write11 | ~rst_n, and
# a = rst_n & head[23], the D input of the gate register's bit 23 (its synchronous reset clears it):
#   new gate enable   E & ~a                 = (write11 & ~head[23]) | ~rst_n
#   refused           E & a                  = write11 & head[23] while reset is released
#   count enable      is_unknown | refused   (the count's own saturation logic is kept)
# The count's logic reads is_unknown as its complement, u = ~is_unknown, so its loads take
#   u' = ~(is_unknown | refused) = u & ~refused = ~(u & ~(E & a))
# Under reset the count's next state is 0 whatever u' is. The proof of the result is the
# sign-off's equiv and rtl against the patched RTL and make eco2-equivalence.

set cut_block [ord::get_db_block]

# the database gives hierarchical names with escaped brackets; the plan and the queries take them plain
proc cut_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc cut_inst {name} {
  global cut_block
  set inst [$cut_block findInst $name]
  if {$inst eq "NULL"} {
    error "cut: no instance $name in the base"
  }
  return $inst
}

proc cut_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "cut: [$inst getName]/$pin joins no net"
  }
  return [$iterm getNet]
}

# the output pin that drives a net, as {instance pin}
proc cut_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [cut_name [$iterm getInst]] [[$iterm getMTerm] getName]]
    }
  }
  error "cut: net [$net getName] has no cell driver"
}

# a plan reference to an existing net, read at the pin of its driver, which the ECO leaves alone
proc cut_reference {net} {
  lassign [cut_driver $net] inst pin
  return [list pin $inst $pin [cut_name $net]]
}

proc cut_sequential {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

proc cut_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# whether a net's combinational fan-in reaches one of the registers named in cut_targets
set cut_memo {}
proc cut_reaches {net} {
  global cut_memo cut_targets
  set key [$net getName]
  if {[dict exists $cut_memo $key]} {
    return [dict get $cut_memo $key]
  }
  dict set cut_memo $key 0
  set inst [cut_driver_inst $net]
  set result 0
  if {$inst ne ""} {
    if {[lsearch -exact $cut_targets [cut_name $inst]] >= 0} {
      set result 1
    } elseif {![cut_sequential $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [cut_reaches [$iterm getNet]]} {
          set result 1
          break
        }
      }
    }
  }
  dict set cut_memo $key $result
  return $result
}

# the first driver behind buffers and inverters
proc cut_root {net} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set inst [cut_driver_inst $net]
    if {$inst eq "" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [cut_net $inst A]
  }
  return ""
}

# 1. The gate's clock gate: its enable E = ~((w1 | w2) & r), with r the reset released
# (rst_n, one inversion behind the reset synchronizer's QN) and write11 = ~(w1 | w2).
set cut_icg [cut_inst {u_packet_unpacker.g_config[11].u_gate.u_icg}]
set cut_enable [cut_net $cut_icg ENA]
set cut_enable_ref [cut_reference $cut_enable]
set cut_enable_driver [cut_inst [lindex $cut_enable_ref 1]]
if {![string match OAI21* [[$cut_enable_driver getMaster] getName]]} {
  error "cut: the gate's enable is driven by [[$cut_enable_driver getMaster] getName], not an OAI21"
}
proc cut_inversions {net} {
  set count 0
  for {set depth 0} {$depth < 12} {incr depth} {
    set inst [cut_driver_inst $net]
    if {$inst eq "" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list $inst $count]
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr count
    }
    set net [cut_net $inst A]
  }
  return [list "" $count]
}
lassign [cut_inversions [cut_net $cut_enable_driver B]] cut_reset_root cut_reset_inversions
if {$cut_reset_root eq "" || ![string match u_reset_sync.u_stage2* [cut_name $cut_reset_root]]
    || $cut_reset_inversions % 2 != 1} {
  error "cut: the gate enable's B input is not the reset released"
}
set cut_write_a [cut_net $cut_enable_driver A1]
set cut_write_b [cut_net $cut_enable_driver A2]

# 2. a = rst_n & head[23]: the D input of the gate register's bit 23.
set cut_bit23 [cut_inst {u_packet_unpacker.g_config[11].value[23]$_SDFF_PP0_}]
set cut_data [cut_net $cut_bit23 D]
set cut_data_ref [cut_reference $cut_data]

# 3. The count's enable: the one net that enters the six count registers' next-state logic
# from outside it and is not the reset. The walk goes back from each D input through the
# cells whose fan-in reaches a count register; the nets where it stops are the logic's inputs.
set cut_targets {}
for {set cut_bit 0} {$cut_bit < 6} {incr cut_bit} {
  lappend cut_targets "u_packet_unpacker.unknown_count\[$cut_bit\]\$_SDFFE_PP0P_"
}
set cut_logic {}
set cut_inputs {}
set cut_queue {}
foreach cut_target $cut_targets {
  lappend cut_queue [cut_net [cut_inst $cut_target] D]
}
set cut_seen {}
while {[llength $cut_queue]} {
  set cut_walk_net [lindex $cut_queue 0]
  set cut_queue [lrange $cut_queue 1 end]
  if {[dict exists $cut_seen [$cut_walk_net getName]]} continue
  dict set cut_seen [$cut_walk_net getName] 1
  set cut_walk_inst [cut_driver_inst $cut_walk_net]
  if {$cut_walk_inst eq "" || [cut_sequential $cut_walk_inst]} continue
  dict set cut_logic [cut_name $cut_walk_inst] 1
  foreach cut_iterm [$cut_walk_inst getITerms] {
    if {![$cut_iterm isInputSignal] || [$cut_iterm getNet] eq "NULL"} continue
    set cut_input [$cut_iterm getNet]
    if {[cut_reaches $cut_input]} {
      lappend cut_queue $cut_input
    } else {
      dict set cut_inputs [$cut_input getName] $cut_input
    }
  }
}
set cut_enables {}
dict for {cut_net_name cut_walk_net} $cut_inputs {
  set cut_walk_root [cut_root $cut_walk_net]
  if {$cut_walk_root ne "" && [string match u_reset_sync.* [cut_name $cut_walk_root]]} {
    puts "cut: count logic input $cut_net_name is the reset (from [cut_name $cut_walk_root])"
    continue
  }
  lappend cut_enables $cut_walk_net
}
if {[llength $cut_enables] != 1} {
  error "cut: the count's logic has [llength $cut_enables] inputs besides the reset, not one:\
    [lmap cut_walk_net $cut_enables { $cut_walk_net getName }]"
}
set cut_count_enable [lindex $cut_enables 0]
set cut_count_ref [cut_reference $cut_count_enable]
set cut_count_loads {}
foreach cut_iterm [$cut_count_enable getITerms] {
  if {[$cut_iterm isInputSignal] && [dict exists $cut_logic [cut_name [$cut_iterm getInst]]]} {
    lappend cut_count_loads [list [cut_name [$cut_iterm getInst]] [[$cut_iterm getMTerm] getName]]
  }
}
if {[llength $cut_count_loads] == 0} {
  error "cut: the count's enable [$cut_count_enable getName] has no load in the count's logic"
}

puts "cut: gate enable E = [$cut_enable getName], driven by [lrange $cut_enable_ref 1 2]"
puts "cut: a = rst_n & head\[23\] = [$cut_data getName], driven by [lrange $cut_data_ref 1 2]"
puts "cut: count enable (low counts) u = [$cut_count_enable getName], driven by [lrange $cut_count_ref 1 2],\
  loads in the count's logic: $cut_count_loads; [dict size $cut_logic] cells in that logic"

# places: the gate's logic beside its clock gate, the count's beside the count registers
set cut_gate_place [$cut_icg getLocation]
set cut_count_place [[cut_inst [lindex $cut_targets 0]] getLocation]

# the plan: five spare gates
#   enable_n    = ~E                             INV    beside the clock gate
#   gate_enable = ~(enable_n | a)                AOI22  (A2, B2 tied high), onto the clock gate's ENA
#   write11     = ~(w1 | w2)                     NOR2   from E's own inputs, so that E's weak driver
#                                                       is not loaded; carried to the count
#   u_n         = ~u                             INV    beside the count
#   u'          = ~((write11 & a) | u_n)         AOI22  (B2 tied high), onto u's loads in the count's logic
# so that u' = u & ~refused. E's inputs w1 and w2 are read on their own wires, which already
# run to E's driver beside the clock gate; a tap buffer at their far drivers would only add delay.
spare_gate cut_enable_n INVx1_ASAP7_75t_L [list [list A {*}$cut_enable_ref] {Y new enable_n}] $cut_gate_place
spare_gate cut_gate_enable AOI22x1_ASAP7_75t_L \
  [list {A1 new enable_n} {A2 const 1} [list B1 {*}$cut_data_ref] {B2 const 1} {Y new gate_enable}] $cut_gate_place
spare_sink [cut_name $cut_icg] ENA {new gate_enable}
spare_gate cut_write11 NOR2x1_ASAP7_75t_L \
  [list [list A direct {*}[lrange [cut_reference $cut_write_a] 1 end]] \
    [list B direct {*}[lrange [cut_reference $cut_write_b] 1 end]] {Y new write11}] $cut_count_place
spare_gate cut_count_n INVx1_ASAP7_75t_L [list [list A {*}$cut_count_ref] {Y new count_n}] $cut_count_place
spare_gate cut_count_enable AOI22x1_ASAP7_75t_L \
  [list {A1 new write11} [list A2 {*}$cut_data_ref] {B1 new count_n} {B2 const 1} {Y new count_enable_n}] \
  $cut_count_place
foreach cut_load $cut_count_loads {
  spare_sink {*}$cut_load {new count_enable_n}
}
foreach cut_target $cut_targets {
  spare_watch $cut_target D
}
