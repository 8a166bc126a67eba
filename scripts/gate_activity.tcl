# Power of every instance of srch under a given activity, for scripts/gate_activity.py
# openroad -exit scripts/gate_activity.tcl, with NETLIST or DEF, SPEF, LIBS, SDC, ACTIVITY, REGISTERS and OUTPUT in the environment

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[info exists ::env(DEF)]} {
  read_def $::env(DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design srch
}
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
if {[info exists ::env(SPEF)]} {
  source [file dirname [info script]]/read_parasitics.tcl
  puts "gate_activity: parasitics extracted"
} else {
  source $::env(RC_FILE)
  estimate_parasitics -placement
  puts "gate_activity: parasitics estimated from placement"
}

# Activity per net, already checked against the netlist: net, toggles per
# second and duty. Each net's activity goes to all of its pins.
set channel [open $::env(ACTIVITY)]
set annotated 0
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+)\t(\S+)\t(\S+)$} $line -> name density duty]} {
    puts "FAIL gate_activity: unparsed activity line '$line'"
    exit 1
  }
  set net [sta::find_net $name]
  if {$net eq "NULL"} {
    puts "FAIL gate_activity: net $name of the activity is not in the design"
    exit 1
  }
  foreach pin [sta::net_pins $net] {
    sta::set_power_pin_activity $pin $density $duty
  }
  set duties($name) $duty
  incr annotated
}
close $channel
puts "gate_activity: $annotated nets annotated"

array set keys {}
set scene [sta::parse_scene keys]
set design [sta::design_power $scene]
set output [open $::env(OUTPUT) w]
puts $output [join [list design {*}$design] "\t"]

set instances 0
foreach instance [get_cells *] {
  set name [get_full_name $instance]
  set cell [get_property $instance ref_name]
  puts $output [join [list instance $name $cell {*}[sta::instance_power $instance $scene]] "\t"]
  incr instances
}

# Clock share of the registers' power: the same registers with only their
# clock pins toggling, so that the rest of their power is that of loading.
set channel [open $::env(REGISTERS)]
set registers {}
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+)\t(\S+)$} $line -> name clock_pin]} {
    puts "FAIL gate_activity: unparsed register line '$line'"
    exit 1
  }
  set instance [sta::find_instance $name]
  if {$instance eq "NULL"} {
    puts "FAIL gate_activity: register $name is not in the design"
    exit 1
  }
  set iterator [$instance pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    set net [$pin net]
    if {[get_property $pin lib_pin_name] ne $clock_pin && $net ne "NULL"} {
      sta::set_power_pin_activity $pin 0.0 $duties([get_full_name $net])
    }
  }
  $iterator finish
  lappend registers $instance
}
close $channel
foreach instance $registers {
  puts $output [join [list clock_only [get_full_name $instance] {*}[sta::instance_power $instance $scene]] "\t"]
}
close $output
puts "gate_activity: power of $instances instances and clock share of [llength $registers] registers written"
