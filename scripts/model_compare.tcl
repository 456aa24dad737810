# Liberty model of one corner against the block's own STA

source flow/settings/design.tcl

set views build/views
if {[info exists ::env(VIEWS)]} {
  set views $::env(VIEWS)
}
if {[info exists ::env(VIEWS_DB)]} {
  set database $::env(VIEWS_DB)
} else {
  set database $::env(BUILD)/6_final.odb
}
set corner slow
if {[info exists ::env(VIEWS_CORNER)]} {
  set corner $::env(VIEWS_CORNER)
}
if {$corner ni $corners} {
  error "model_compare: corner $corner is not one of $corners"
}

# Design at the corner
read_liberty $stdcell_lib($corner)
foreach lib $sram_libs($corner) {
  read_liberty $lib
}
read_db $database
read_spef [file rootname $database]_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
suppress_message STA 1010

# Load of the outputs
set loads {}
foreach port [all_outputs] {
  set pin_load [sta::port_ext_pin_cap $port max]
  set wire_load [sta::port_ext_wire_cap $port max]
  dict set loads [format %.6f [expr {($pin_load + $wire_load) * 1e12}]] 1
}
if {[dict size $loads] != 1} {
  error "model_compare: the outputs carry [dict size $loads] different loads ([dict keys $loads] pF)"
}
set load [lindex [dict keys $loads] 0]

# Model arcs
set liberty $views/${design}_$corner.lib
if {![file readable $liberty]} {
  error "model_compare: no model $liberty"
}
set python python3
if {[info exists ::env(PYTHON_EXE)]} {
  set python $::env(PYTHON_EXE)
}
set arcs {}
foreach line [split [exec $python [file dirname [info script]]/model_compare.py $liberty $load] \n] {
  lassign $line pin type related value
  dict lappend arcs $pin [list $type $related $value]
}

# Setup or hold at the slow or fast corner, and the matching output arc
if {$corner eq "slow"} {
  set check setup
  set delay_type max
} else {
  set check hold
  set delay_type min
}

proc model_arc {port patterns} {
  set found {}
  if {[dict exists $::arcs $port]} {
    foreach arc [dict get $::arcs $port] {
      foreach pattern $patterns {
        if {[string match $pattern [lindex $arc 0]]} {
          lappend found $arc
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "model_compare: $port has [llength $found] model arcs of type $patterns in $::liberty"
  }
  return [lindex $found 0]
}

# One path from report_checks, as launch and capture edges, the external
# delay's end, the data arrival and the slack
proc worst_path {port args} {
  # The body runs in the scope of with_output_to_variable, so it is built here.
  with_output_to_variable text [list report_checks {*}$args -format full -digits 6]
  set path {}
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      dict set path start $name
    } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
      dict set path end $name
    } elseif {[regexp {^\s*\S+\s+(-?[\d.]+)\s+clock (\S+) \((?:rise|fall) edge\)} $line -> time clock]} {
      dict lappend path edges $time
      dict lappend path clocks $clock
    } elseif {[regexp {^\s*\S+\s+(-?[\d.]+)\s+\S*\s*(?:input|output) external delay} $line -> time]} {
      dict set path external $time
    } elseif {[regexp {^\s+(-?[\d.]+)\s+data arrival time} $line -> time] && ![dict exists $path arrival]} {
      dict set path arrival $time
    } elseif {[regexp {^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $line -> time]} {
      dict set path slack $time
    }
  }
  foreach key {start end edges clocks external arrival slack} {
    if {![dict exists $path $key]} {
      error "model_compare: no $key in the report of $port (report_checks $args):\n$text"
    }
  }
  if {[llength [dict get $path edges]] != 2} {
    error "model_compare: the report of $port has [llength [dict get $path edges]] clock edges, not 2:\n$text"
  }
  if {$port ni [list [dict get $path start] [dict get $path end]]} {
    error "model_compare: the report of $port runs from [dict get $path start] to [dict get $path end]"
  }
  return $path
}

# Compared ports
set ports {axial_valid axial_ready point_ready point_valid paddr[2] prdata[0] bist_en bist_dout[0] scan_in[0] scan_out[0]}
if {[info exists ::env(COMPARE_PORTS)]} {
  set ports $::env(COMPARE_PORTS)
}

proc compare {port} {
  set found [get_ports -quiet $port]
  if {[llength $found] != 1} {
    error "model_compare: $port matches [llength $found] ports of the design, not 1"
  }
  set direction [get_property $found direction]

  # An input's figure is taken at the end of its external delay, before the
  # driving cell, and against the ideal edge, as the model's constraint is.
  if {$direction eq "input"} {
    lassign [model_arc $port [list $::check*]] type clock model
    set path [worst_path $port -from $found -to [get_clocks $clock] -path_delay $::delay_type]
    set timed [lindex [dict get $path clocks] 1]
    set edge [lindex [dict get $path edges] 1]
    if {$::check eq "setup"} {
      set sta [expr {$edge - [dict get $path external] - [dict get $path slack]}]
    } else {
      set sta [expr {[dict get $path external] - [dict get $path slack] - $edge}]
    }
    set arc "$::check to ``$clock``"
  } elseif {$direction eq "output"} {
    lassign [model_arc $port {rising_edge falling_edge}] type clock model
    set path [worst_path $port -from [get_clocks $clock] -to $found -path_delay $::delay_type]
    set timed [lindex [dict get $path clocks] 0]
    set sta [expr {[dict get $path arrival] - [lindex [dict get $path edges] 0]}]
    set arc "``$clock`` to output"
    if {$::delay_type eq "min"} {
      append arc ", earliest"
    }
  } else {
    error "model_compare: $port is an $direction port"
  }
  if {$timed ne $clock} {
    error "model_compare: the report of $port is timed on $timed, the model's arc on $clock"
  }
  return [list $arc $model $sta]
}

set rows {}
foreach port $ports {
  lassign [compare $port] arc model sta
  set difference [expr {$sta - $model}]
  puts [format "%-14s %-28s %8.3f %8.3f %+8.3f" $port [string map {`` {}} $arc] $model $sta $difference]
  append rows "   * - ``$port``\n"
  append rows "     - $arc\n"
  append rows [format "     - %.3f\n     - %.3f\n     - %+.3f\n" $model $sta $difference]
}

# Every output at the fast corner
# Each output has a single arc, taken from its latest path, so this spread is
# what a hold check at the chip misses.
if {$corner eq "fast"} {
  set outputs [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]]
  set smallest 1e9
  set largest -1e9
  foreach port $outputs {
    lassign [compare $port] arc model sta
    set gap [expr {$model - $sta}]
    if {$gap < $smallest} {
      set smallest $gap
    }
    if {$gap > $largest} {
      set largest $gap
      set largest_port $port
    }
  }
  set gap_line [format "Over all %d outputs, the model's arc less the earliest arrival is %.3f to %.3f ns, the most on ``%s``." \
    [llength $outputs] $smallest $largest $largest_port]
  puts [string map {`` {}} $gap_line]
  append rows "\n$gap_line\n"
}

set report [file dirname $database]/reports/model_compare_$corner.txt
if {[info exists ::env(COMPARE_REPORT)]} {
  set report $::env(COMPARE_REPORT)
}
file mkdir [file dirname $report]
set file [open $report w]
puts -nonewline $file $rows
close $file
puts "model_compare: $corner corner of $database against $liberty written to $report"
