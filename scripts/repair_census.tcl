# Census of the cells that layout repair added, with the setup slack through each repair buffer
# openroad -exit scripts/repair_census.tcl, with LIBS, ODB or DEF (with TECH_LEF, CELL_LEF, MACRO_LEFS),
# SDC (one file a mode) and SPEF or RC_FILE in the environment

proc fail {message} {
  puts "repair_census: FAIL $message"
  exit 1
}

proc need {var} {
  if {![info exists ::env($var)] || [string trim $::env($var)] eq ""} {
    fail "$var is not set"
  }
  return $::env($var)
}

proc need_files {var} {
  set files [need $var]
  foreach file $files {
    if {![file readable $file]} {
      fail "$var names $file, which cannot be read"
    }
  }
  return $files
}

# inputs
set long_um [expr {[info exists ::env(LONG_UM)] ? $::env(LONG_UM) : 300}]
set recover_ns [expr {[info exists ::env(RECOVER_NS)] ? $::env(RECOVER_NS) : 0.5}]
set spine_pattern [expr {[info exists ::env(SPINE_MACROS)] ? $::env(SPINE_MACROS) : "u_coherent_bank*"}]
set libs [need_files LIBS]
set sdcs [need_files SDC]
if {[info exists ::env(ODB)]} {
  set layout [need_files ODB]
} else {
  set layout [need_files DEF]
  foreach var {TECH_LEF CELL_LEF MACRO_LEFS} {
    foreach lef [need_files $var] {
      read_lef $lef
    }
  }
}
if {[info exists ::env(SPEF)]} {
  need_files SPEF
} else {
  need_files RC_FILE
}

foreach lib $libs {
  read_liberty $lib
}
if {[info exists ::env(ODB)]} {
  read_db $layout
} else {
  read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$layout holds no design"
}

# One mode a constraint file, each timed at the corner of LIBS.
# A timer whose modes do not keep their constraints apart fails on the
# second file, so there each mode takes a run of its own.
set ::clock_tree_built 1
if {[llength $sdcs] == 1} {
  if {[catch {read_sdc [lindex $sdcs 0]} message]} {
    fail "constraints [lindex $sdcs 0] do not load: $message"
  }
} else {
  foreach sdc $sdcs {
    set mode [file rootname [file tail $sdc]]
    if {[catch {
      set_mode $mode
      define_scene $mode -mode $mode -liberty $libs
      read_sdc $sdc
    } message]} {
      fail "constraints $sdc do not load as mode $mode: $message (give one SDC a run where modes share constraints)"
    }
  }
}

if {[info exists ::env(SPEF)]} {
  source [file dirname [info script]]/read_parasitics.tcl
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  source $::env(RC_FILE)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::find_timing_cmd 1
puts "repair_census: [file tail $layout], [llength $sdcs] mode(s), parasitics $parasitics"

# kinds of added cells, by the names that the layout steps give them
set kinds {
  setup_repair {^rebuffer\d}
  design_repair {^(fanout|load_slew|max_cap|split|wire)\d}
  hold {^hold\d}
  clock_tree {^(clkbuf_|clkload\d)}
  port_buffer {^(input|output)\d}
  scan_reset_tree {^(scan_enable_buffer_|reset_\d+_buffer_)}
}
proc kind_of {name master} {
  global kinds
  # A delay cell counts as hold repair whatever it is called, since hold
  # repair also resizes port and repair buffers into delay cells.
  if {[string match sg13g2_dlygate* $master]} {
    return hold
  }
  foreach {kind pattern} $kinds {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return ""
}

# Repair buffers, hold cells and port buffers are looked through to find the
# net as synthesis left it. Clock tree cells are not.
proc transparent {inst} {
  set kind [kind_of [$inst getName] [[$inst getMaster] getName]]
  expr {$kind ne "" && $kind ne "clock_tree"}
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc root_net {net} {
  set seen {}
  while {$net ni $seen} {
    lappend seen $net
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      return $net
    }
    set inst [$driver getInst]
    if {![transparent $inst] || [input_net $inst] eq "NULL"} {
      return $net
    }
    set net [input_net $inst]
  }
  return $net
}

proc point_of {term dbu} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  list [expr {$x / $dbu}] [expr {$y / $dbu}]
}

# The original net of a root: its driver and the loads past every repair
# buffer, as {fanout hpwl points sram port names}.
proc original_net {root dbu} {
  set driver [driver_of $root]
  set points {}
  set sram 0
  set port 0
  set names {}
  if {$driver ne "NULL"} {
    lappend points [point_of $driver $dbu]
    if {[string match *dbBTerm* $driver]} {
      set port 1
    } else {
      if {[[[$driver getInst] getMaster] isBlock]} {
        set sram 1
      }
      lappend names [[$driver getInst] getName]
    }
  }
  set fanout 0
  set pending [list $root]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[transparent $inst] && [output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst]
        continue
      }
      if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
        continue
      }
      incr fanout
      lappend points [point_of $iterm $dbu]
      if {[[$inst getMaster] isBlock]} {
        set sram 1
      }
      lappend names [$inst getName]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        incr fanout
        set port 1
        lappend points [point_of $bterm $dbu]
      }
    }
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  list $fanout $hpwl $ys $sram $port $names
}

# the unit of a net: the first level of the most common named instance on it
proc unit_of {names} {
  set counts {}
  foreach name $names {
    set name [string map {\\ {}} $name]
    if {[regexp {^([A-Za-z]\w*)(\[\d+\])?\.} $name -> top]} {
      dict incr counts $top
    }
  }
  if {![dict size $counts]} {
    return unnamed
  }
  lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0
}

set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# spine: the y range of the macros that form it
set spine {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $spine_pattern [$inst getName]]} {
    set box [$inst getBBox]
    lappend spine [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]
  }
}
if {[llength $spine]} {
  set spine_low [tcl::mathfunc::min {*}$spine]
  set spine_high [tcl::mathfunc::max {*}$spine]
  puts [format "spine: macros %s from y %.2f to %.2f um" $spine_pattern $spine_low $spine_high]
} else {
  puts "spine: no macro matches $spine_pattern, so long nets go by HPWL alone"
}

proc slack_bin {slack} {
  if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
    return untimed
  }
  foreach {limit name} {0 <0 0.1 0-0.1 0.25 0.1-0.25 0.5 0.25-0.5 1 0.5-1 2 1-2} {
    if {$slack < $limit} {
      return $name
    }
  }
  return >=2
}

# census
set kind_counts {}
set rows {}
set originals {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind [kind_of $name [[$inst getMaster] getName]]
  if {$kind eq ""} {
    continue
  }
  dict incr kind_counts $kind
  if {$kind ne "setup_repair"} {
    continue
  }
  set output [output_net $inst]
  if {$output eq "NULL"} {
    fail "setup repair buffer $name drives no net"
  }
  set root [root_net [input_net $inst]]
  if {![dict exists $originals $root]} {
    dict set originals $root [original_net $root $dbu]
  }
  lassign [dict get $originals $root] fanout hpwl ys sram port names
  set between 0
  if {[llength $spine]} {
    set below [expr {[tcl::mathfunc::min {*}$ys] < $spine_low}]
    set above [expr {[tcl::mathfunc::max {*}$ys] > $spine_high}]
    set between [expr {$below && $above}]
  }
  if {$sram} {
    set class sram
  } elseif {$port} {
    set class port
  } elseif {$fanout > 8} {
    set class fanout>8
  } elseif {$between || $hpwl > $long_um} {
    set class long
  } else {
    set class local
  }
  set slack ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        fail "the timer does not know the pin $name/[[$iterm getMTerm] getName]"
      }
      set slack [get_property $pin slack_max]
    }
  }
  lappend rows [list $name $class [unit_of $names] $fanout $hpwl $slack]
}

if {![dict exists $kind_counts setup_repair]} {
  fail "no setup repair buffers (rebuffer*) in [file tail $layout]"
}

proc print_table {title rows key_index column_index columns} {
  puts "\n$title"
  set counts {}
  set keys {}
  foreach row $rows {
    set key [lindex $row $key_index]
    set column [lindex $row $column_index]
    dict incr counts [list $key $column]
    if {$key ni $keys} {
      lappend keys $key
    }
  }
  set header [format "%-14s" ""]
  foreach column $columns {
    append header [format "%10s" $column]
  }
  puts "$header     total"
  foreach key [lsort $keys] {
    set line [format "%-14s" $key]
    set total 0
    foreach column $columns {
      set count [expr {[dict exists $counts [list $key $column]] ? [dict get $counts [list $key $column]] : 0}]
      append line [format "%10d" $count]
      incr total $count
    }
    puts [format "%s%10d" $line $total]
  }
  set line [format "%-14s" total]
  foreach column $columns {
    set count 0
    foreach key $keys {
      if {[dict exists $counts [list $key $column]]} {
        incr count [dict get $counts [list $key $column]]
      }
    }
    append line [format "%10d" $count]
  }
  puts [format "%s%10d" $line [llength $rows]]
}

# tables
puts "\ncells added by layout, by kind"
dict for {kind count} $kind_counts {
  puts [format "  %-16s %6d" $kind $count]
}

set bins {untimed <0 0-0.1 0.1-0.25 0.25-0.5 0.5-1 1-2 >=2}
set classes {sram port fanout>8 long local}
set rows [lmap row $rows { linsert $row end [slack_bin [lindex $row 5]] }]
print_table "setup repair buffers: net class by worst setup slack through the buffer (ns)" $rows 1 6 $bins
set units [lsort -unique [lmap row $rows { lindex $row 2 }]]
print_table "setup repair buffers: unit by net class" $rows 2 1 $classes

# Buffers on nets of fanout 8 or less with slack to spare could go without
# breaking the fanout limit, so they are the candidates for recovery.
set spare [lmap row $rows {
  set slack [lindex $row 5]
  if {[lindex $row 6] eq "untimed" || $slack <= $recover_ns || [lindex $row 3] > 8} continue
  set row
}]
print_table "setup repair buffers with over $recover_ns ns of slack on nets of fanout 8 or less" $spare 1 6 $bins
puts [format "\nrepair_census: %d setup repair buffers, %d of them recovery candidates (slack over %s ns, fanout 8 or less; long means HPWL over %s um or across the spine)" \
  [llength $rows] [llength $spare] $recover_ns $long_um]
