#!/bin/bash
# Liberty view against flat timing

usage="usage: check_liberty_flat.sh [--self-test] HANDOFF_DIR"
self_test=0
if [ "$1" = --self-test ]; then
  self_test=1
  shift
fi
handoff=$(realpath -m "${1:?$usage}")
cd "$(dirname "$0")/.." || exit 2
sdc=${CHECK_SDC:-constraints/cfr_func.sdc}
corners=${CHECK_CORNERS:-ss ff}
pair_corner=ff
limit=${CHECK_TIMEOUT:-900}
work=$(mktemp -d "${TMPDIR:-/tmp}/check_liberty_flat.XXXXXX")
[ -n "$CHECK_KEEP" ] || trap 'rm -rf "$work"' EXIT

fail() {
  echo "check_liberty_flat: FAIL, $1"
  exit 2
}

# Inputs
for name in LIBERTY_SS LIBERTY_FF LIBERTY_MACROS TECH_LEF CELL_LEFS MACRO_LEFS; do
  [ -n "${!name}" ] || fail "$name is not set (run the check through make)"
done
for file in "$handoff/cfr.v" "$sdc" $(for corner in $corners; do echo "$handoff/cfr_$corner.spef"; done); do
  [ -f "$file" ] || fail "missing $file"
done
command -v openroad > /dev/null && command -v sta > /dev/null || fail "openroad or sta is not on the path"

# Session script and SPEF stitcher
cat > "$work/check.tcl" <<'TCL'
# One session: CHECK_MODE flat times the flat netlist in a one-instance top, pair in a two-instance top,
# liberty the Liberty view in a one-instance top.
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set handoff $::env(CHECK_HANDOFF)
set work $::env(CHECK_WORK)
set tolerance 5.0

set started [clock seconds]
proc note {text} { puts "\[check\] $text" }
proc progress {text} { note "[expr {[clock seconds] - $::started}] s: $text" }
proc fail {text} { puts "\[check\] error: $text"; exit 2 }

# Ports of module cfr, from the netlist's header
proc block_ports {netlist} {
  if {[catch {open $netlist} stream]} { fail "cannot read $netlist" }
  set ports {}
  set inside 0
  while {[gets $stream line] >= 0} {
    if {!$inside} {
      set inside [regexp {^\s*module\s+cfr\s*\(} $line]
      continue
    }
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;\s*$} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {[regexp {^\s*(wire|endmodule|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $stream
  if {![llength $ports]} { fail "no port declarations of module cfr in $netlist" }
  return $ports
}

# Top with one instance u_cfr, or two (u_west, u_east) fed by one clock buffer per clock, with the connection of
# each instance's ports for the SPEF of the top
proc write_top {ports file instances} {
  set out [open $file w]
  puts $out "module cfr_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
  set top_ports [open [file rootname $file].ports w]
  foreach port $ports {
    lassign $port direction range name
    puts $out "  $direction $range $name;"
    foreach bit [port_bits $range $name] {
      puts $top_ports "$bit [string toupper [string index $direction 0]]"
    }
  }
  close $top_ports
  set clocks {clk hclk}
  set pair [expr {[llength $instances] > 1}]
  if {$pair} {
    foreach clock $clocks {
      puts $out "  wire ${clock}_root;"
      puts $out "  BUFx12_ASAP7_75t_L u_${clock}_root (.A($clock), .Y(${clock}_root));"
    }
  }
  foreach instance $instances {
    set pins {}
    set map [open [file rootname $file].$instance w]
    foreach port $ports {
      lassign $port direction range name
      set junction port
      if {$pair && $name in $clocks} {
        set net ${name}_root
        set junction "pin u_${name}_root:Y"
      } elseif {$direction eq "output" && $instance ne [lindex $instances 0]} {
        set net ${instance}_$name
        set junction none
        puts $out "  wire $range $net;"
      } else {
        set net $name
      }
      lappend pins ".$name\($net\)"
      foreach bit [port_bits $range $name] top_bit [port_bits $range $net] {
        puts $map "$bit $top_bit $junction"
      }
    }
    close $map
    puts $out "  cfr $instance ([join $pins {, }]);"
  }
  puts $out "endmodule"
  close $out
}

proc port_bits {range name} {
  if {![regexp {\[(\d+):(\d+)\]} $range -> high low]} { return [list $name] }
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# Port groups of the check
proc port_groups {} {
  return [list \
    s_axis_in [list in clk [get_ports s_axis_*]] \
    ahb_in [list in hclk [get_ports -filter "direction == input" ahb_*]] \
    m_axis_out [list out clk [get_ports m_axis_*]] \
    ahb_out [list out hclk [get_ports -filter "direction == output" ahb_*]]]
}

proc is_port {pin} { expr {[string first / [get_full_name $pin]] < 0} }

# Worst slack of a port group: input to register or register to output
proc group_worst {kind ports side} {
  if {$kind eq "in"} {
    set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 10000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 10000 -endpoint_path_count 1]
  }
  set worst {}
  foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    if {$kind eq "in" ? [is_port $finish] : [is_port $start]} continue
    set slack [get_property $end slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack "[get_full_name $start] -> [get_full_name $finish]"]
    }
  }
  return $worst
}

proc measure_groups {label} {
  set found {}
  dict for {group spec} [port_groups] {
    lassign $spec kind clock ports
    if {![llength $ports]} { fail "no ports in group $group" }
    foreach side {max min} {
      set worst [group_worst $kind $ports $side]
      if {$worst eq {}} { fail "$label: no constrained path in group $group ($side)" }
      dict set found $group,$side $worst
    }
  }
  return $found
}

# Hold at a register-driven output, read with the late arrival as the view's one clock-to-output arc carries it
# The path ends are read out before the arrivals, because a search for arrivals frees them.
proc late_arrival_hold {ports} {
  set ends {}
  foreach end [find_timing_paths -to $ports -path_delay min -group_path_count 10000 -endpoint_path_count 1] {
    if {[is_port [get_property $end startpoint]]} continue
    lappend ends [get_property $end endpoint] [get_property $end slack]
  }
  set worst {}
  foreach {pin slack} $ends {
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set late [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set slack [expr {$slack + $late - $early}]
    if {$worst eq {} || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Clock arrival at the register clock pins from the clock's rising edge
# Only arrivals of the rising edge at the pin are taken, as the view's positive-unate tree paths take them.
proc edge_arrival {pin clock side} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark]} continue
      if {$name ne $clock || $mark ne "^"} continue
      set time [expr {1e12 * [$path arrival]}]
      if {$found eq {} || ($side eq "max" ? $time > $found : $time < $found)} { set found $time }
    }
    $paths finish
  }
  return $found
}

proc insertion {clock} {
  set early {}
  set late {}
  set mids {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set min [edge_arrival $pin $clock min]
    set max [edge_arrival $pin $clock max]
    if {$min eq {} || $max eq {}} continue
    lappend early $min
    lappend late $max
    lappend mids [expr {($min + $max) / 2}]
  }
  if {![llength $mids]} { fail "no register clock pin of $clock" }
  return [dict create sinks [llength $mids] min [tcl::mathfunc::min {*}$early] max [tcl::mathfunc::max {*}$late] \
    mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]]
}

# Worst hold slack between registers inside the block
# The worst hold paths of all groups are searched in rising numbers until one starts and ends at a register,
# which is much faster than a search from every register clock pin.
proc internal_hold {} {
  for {set count 500} {$count <= 64000} {set count [expr {$count * 4}]} {
    foreach end [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 4 -sort_by_slack] {
      set start [get_property $end startpoint]
      set finish [get_property $end endpoint]
      if {[is_port $start] || [is_port $finish]} continue
      return [list [get_property $end slack] "[get_full_name $start] -> [get_full_name $finish]"]
    }
  }
  fail "no register to register hold path"
}

# Arrival at the reference register of each clock, late and early
# OpenSTA takes a port delay's reference pin at the arrival of the side that it times: late for setup, early
# for hold.
proc reference_arrivals {} {
  set found {}
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock
    set pin $::clock_arrival::chosen($key)
    dict set found $clock [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
      [get_full_name $pin]]
  }
  foreach clock {clk hclk} {
    if {![dict exists $found $clock]} { fail "the constraints chose no reference register for $clock" }
  }
  return $found
}

# Statements of a written SDC, with continued lines joined
proc sdc_statements {sdc} {
  set stream [open $sdc]
  set statements {}
  set statement ""
  while {[gets $stream line] >= 0} {
    append statement $line
    if {[string index $statement end] eq "\\"} {
      set statement "[string range $statement 0 end-1] "
      continue
    }
    if {[string trim $statement] ne "" && ![string match "#*" $statement]} { lappend statements $statement }
    set statement ""
  }
  close $stream
  return $statements
}

# Port delays of the flat top's constraints, referred to the clock edge at the top instead of a register inside
proc top_delays {sdc references out_file} {
  set out [open $out_file w]
  set count 0
  foreach line [sdc_statements $sdc] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\w+)\}\] (.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$} \
        $line -> command direction value clock options ports]} {
      fail "unparsed port delay in $sdc: $line"
    }
    lassign [dict get $references $clock] late early
    set sides [lsearch -all -inline -regexp $options {^-(min|max)$}]
    if {![llength $sides]} { set sides {-max -min} }
    set options [string trim [regsub -all {\s*-(min|max|add_delay)(?=\s)} " $options " ""]]
    foreach side $sides {
      set arrival [expr {$side eq "-max" ? $late : $early}]
      set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
      puts $out [format "%s %.4f -clock \[get_clocks {%s}\] %s %s %s" $command $delay $clock $side $options $ports]
      incr count
    }
  }
  close $out
  if {!$count} { fail "no port delay in $sdc" }
  return $count
}

# Constraints of the flat top without their port delays, for the Liberty top: drivers, derates and the rest
# Exceptions on the block's own registers and pins leave paths inside the block alone, which the view has timed.
proc top_constraints {sdc stem} {
  foreach part {base drivers derates} { set out($part) [open $stem.$part.sdc w] }
  set inner {}
  foreach line [sdc_statements $sdc] {
    if {[regexp {^set_(input|output)_delay } $line] || [regexp {^current_design } $line]} continue
    if {[regexp {get_pins|get_cells|get_nets} $line]} {
      if {![regexp {^set_(max_delay|min_delay|false_path|multicycle_path) } $line]} {
        fail "the flat top's constraints name an object inside the block: [string range $line 0 120]"
      }
      lappend inner [lindex [split $line] 0]
      continue
    }
    if {[regexp {^set_driving_cell } $line]} {
      puts $out(drivers) $line
    } elseif {[regexp {^set_timing_derate } $line]} {
      puts $out(derates) $line
    } else {
      puts $out(base) $line
    }
  }
  foreach part {base drivers derates} { close $out($part) }
  if {[llength $inner]} {
    note "left out of the Liberty top: [llength $inner] exceptions on the block's registers\
      ([join [lsort -unique $inner] {, }])"
  }
}

proc write_results {file name values} {
  set out [open $file w]
  puts $out [list array set $name $values]
  close $out
}

set netlist $handoff/cfr.v
set spef $handoff/cfr_$corner.spef
set view $handoff/cfr_$corner.lib
set liberty_cells $::env(LIBERTY_[string toupper $corner])
foreach file [concat $netlist $liberty_cells $::env(LIBERTY_MACROS)] {
  if {![file readable $file]} { fail "missing $file" }
}
set ports [block_ports $netlist]

if {$mode in {flat pair}} {
  if {![file readable $spef]} { fail "missing $spef" }
  set instances [expr {$mode eq "pair" ? {u_west u_east} : {u_cfr}}]
  set top $work/top_${mode}_$::env(CHECK_VARIANT)_$corner.v
  write_top $ports $top $instances

  # Read the cells and the flat netlist
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
  foreach lib [concat $liberty_cells $::env(LIBERTY_MACROS)] { read_liberty $lib }
  read_verilog $netlist
  read_verilog $top
  link_design cfr_top

  # Stitch the instances' SPEF into one for the top
  # read_spef -path leaves the nets on the instance's ports without parasitics, because they belong to the top's
  # nets, so each port net is joined to the top net that it meets.
  set maps [lmap instance $instances { string cat $instance = [file rootname $top].$instance }]
  if {[catch {exec python3 $::env(CHECK_STITCH) $spef [file rootname $top].spef [file rootname $top].ports \
      {*}$maps} message]} {
    fail "SPEF of the top: $message"
  }
  note $message
  read_spef [file rootname $top].spef

  # Fail when the SPEF misses a net of the top's ports or more than a few drivers inside the instances
  # The CTS dummy loads and tie cells drive no wire, and the top's clock ports of the pair drive the clock buffers
  # without parasitics.
  report_parasitic_annotation -report_unannotated > [file rootname $top].annotation
  set stream [open [file rootname $top].annotation]
  set inside 0
  set top_drivers {}
  foreach line [split [read $stream] \n] {
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    if {[string match u_*/* $driver]} {
      incr inside
    } elseif {!($mode eq "pair" && $driver in {clk hclk})} {
      lappend top_drivers $driver
    }
  }
  close $stream
  set cells [llength [get_cells u_*/*]]
  note "$inside of $cells cells inside the instances drive a net with parasitics missing"
  if {[llength $top_drivers]} { fail "no parasitics on the top's nets of [join [lrange $top_drivers 0 4] {, }]" }
  if {$inside > 0.01 * $cells} { fail "$spef does not annotate the instances" }
  note "$mode top at [string toupper $corner]: [join $instances {, }], each with the parasitics of $spef"

  # Constraints of the block, with the tree built
  # As the view is written, the ports have no driving cell and the timing no derate.
  set variant $::env(CHECK_VARIANT)
  if {$variant eq "view"} {
    proc ::set_driving_cell {args} {}
  }
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  if {$variant eq "view"} {
    unset_timing_derate
  }
  set title "$mode top at [string toupper $corner], [expr {$variant eq "view" ? "as the view is written" : "as constrained"}]"
}

if {$mode eq "flat"} {
  progress "$title: timing the port groups"
  set values(groups) [measure_groups $title]
  set values(references) [reference_arrivals]
  foreach clock {clk hclk} {
    set values(insertion,$clock) [insertion $clock]
  }
  foreach group {m_axis_out ahb_out} {
    set values(late_hold,$group) [late_arrival_hold [lindex [dict get [port_groups] $group] 2]]
  }
  if {$variant eq "constrained"} {
    progress "$title: timing the registers inside"
    set values(internal_hold) [internal_hold]
  }
  write_sdc -no_timestamp $work/flat_${variant}_$corner.sdc
  top_constraints $work/flat_${variant}_$corner.sdc $work/top_${variant}_$corner
  top_delays $work/flat_${variant}_$corner.sdc $values(references) $work/top_${variant}_$corner.delays.sdc
  write_results $work/flat_${variant}_$corner.tcl [expr {$variant eq "view" ? "as_written" : "as_constrained"}] \
    [array get values]
  progress "$title: done"
  exit 0
}

if {$mode eq "pair"} {
  progress "$title: timing the registers inside"
  set values(internal_hold) [internal_hold]
  write_results $work/pair_$corner.tcl paired [array get values]
  progress "$title: done"
  exit 0
}

# Liberty top
foreach file [list $view $work/flat_constrained_$corner.tcl $work/flat_view_$corner.tcl] {
  if {![file readable $file]} { fail "missing $file" }
}
source $work/flat_constrained_$corner.tcl
source $work/flat_view_$corner.tcl

# Read the view's nominal conditions and clock tree paths
proc read_text {file} {
  set stream [open $file]
  if {[file extension $file] eq ".gz"} { zlib push gunzip $stream }
  set text [read $stream]
  close $stream
  return $text
}
proc nominal {text name file} {
  if {![regexp "$name\\s*:\\s*(\[-\\d.\]+)" $text -> value]} { fail "no $name in $file" }
  return $value
}
proc tree_paths {text clock} {
  if {![regexp -indices [format {pin\s*\(\s*"?%s"?\s*\)\s*\{} $clock] $text where]} { fail "the view has no pin $clock" }
  set start [lindex $where 0]
  set stop [expr {[regexp -indices -start [lindex $where 1] {\m(pin|bus)\s*\(} $text next] ? [lindex $next 0] : "end"}]
  set block [string range $text $start $stop]
  set found {}
  foreach {all sense type value} [regexp -all -inline \
      {timing_sense\s*:\s*(\w+)\s*;\s*timing_type\s*:\s*(\w+)_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-\d.eE+]+)"} \
      $block] {
    if {$sense eq "positive_unate"} { dict set found $type $value }
  }
  foreach type {min max} {
    if {![dict exists $found $type]} { fail "the view carries no ${type}_clock_tree_path on $clock" }
  }
  return $found
}
set text [read_text $view]
set cell_text [read_text [lindex $liberty_cells 0]]
set view_nominal [list [nominal $text nom_voltage $view] [nominal $text nom_temperature $view]]
set cell_nominal [list [nominal $cell_text nom_voltage [lindex $liberty_cells 0]] \
  [nominal $cell_text nom_temperature [lindex $liberty_cells 0]]]
foreach clock {clk hclk} {
  set tree($clock) [tree_paths $text $clock]
}
set feedthroughs [regexp -all {timing_type\s*:\s*combinational\s*;} $text]

# Time the view in the top with the flat top's constraints and port delays
write_top $ports $work/top_liberty_$corner.v u_cfr
foreach lib [concat $liberty_cells $::env(LIBERTY_MACROS)] { read_liberty $lib }
read_liberty $view
read_verilog $work/top_liberty_$corner.v
link_design cfr_top
if {[get_full_name [get_lib_cells -of_objects [get_cells u_cfr]]] ne [get_full_name [get_lib_cells cfr_$corner/cfr]]} {
  fail "u_cfr is not bound to the view"
}

# As the view is written, then with the drivers and derates of the constraints
read_sdc $work/top_view_$corner.base.sdc
read_sdc $work/top_view_$corner.delays.sdc
set liberty(view,groups) [measure_groups "Liberty top, as the view is written"]
foreach clock {clk hclk} {
  set liberty(view,pin,$clock) [get_property [get_pins u_cfr/$clock] arrival_max_rise]
}
read_sdc $work/top_constrained_$corner.drivers.sdc
read_sdc $work/top_constrained_$corner.derates.sdc
read_sdc $work/top_constrained_$corner.delays.sdc
set liberty(constrained,groups) [measure_groups "Liberty top, as constrained"]
foreach clock {clk hclk} {
  set liberty(constrained,pin,$clock) [get_property [get_pins u_cfr/$clock] arrival_max_rise]
}

# Compare the port groups
set misses 0
set explained 0
set title [string toupper $corner]
note [format "%s, view %s: %s V, %s C; cell Liberty %s V, %s C" $title [file tail $view] {*}$view_nominal {*}$cell_nominal]
if {abs([lindex $view_nominal 0] - [lindex $cell_nominal 0]) > 1e-3 || abs([lindex $view_nominal 1] - [lindex $cell_nominal 1]) > 1e-3} {
  note "MISS: the view's nominal conditions are not those of the $title cells, so it was written with another corner loaded"
  incr misses
}
if {$feedthroughs} { note "the view has $feedthroughs combinational arcs, which the groups below leave out" }
puts "As constrained: derates and driving cells of the constraints. As written: neither, as the view is written."
puts [format "%-11s %-5s | %-26s | %-36s | %s" "" "" "as constrained (ps)" "as the view is written (ps)" ""]
puts [format "%-11s %-5s | %8s %8s %7s | %8s %8s %8s %7s | %s" group check flat Liberty diff flat expected Liberty diff \
  verdict]
dict for {key flat_worst} $as_constrained(groups) {
  lassign [split $key ,] group side
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set kind [lindex [dict get [port_groups] $group] 0]
  set flat_constrained [lindex $flat_worst 0]
  set lib_constrained [lindex [dict get $liberty(constrained,groups) $key] 0]
  set flat_view [lindex [dict get $as_written(groups) $key] 0]
  set lib_view [lindex [dict get $liberty(view,groups) $key] 0]
  set expected $flat_view
  if {$kind eq "out" && $side eq "min"} { set expected $as_written(late_hold,$group) }
  set diff_constrained [expr {$lib_constrained - $flat_constrained}]
  set diff_view [expr {$lib_view - $expected}]
  if {abs($diff_view) > $tolerance} {
    set verdict MISS
    incr misses
  } elseif {abs($diff_constrained) > $tolerance} {
    set verdict explained
    incr explained
  } else {
    set verdict agrees
  }
  puts [format "%-11s %-5s | %8.1f %8.1f %+7.1f | %8.1f %8.1f %8.1f %+7.1f | %s" $group $check $flat_constrained \
    $lib_constrained $diff_constrained $flat_view $expected $lib_view $diff_view $verdict]
  if {$verdict ne "agrees"} { puts "    flat worst path: [lindex $flat_worst 1]" }
  if {$kind eq "out" && $side eq "min"} {
    puts [format "    expected: the view carries one clock-to-output arc per edge, the late one, so hold at the top\
      reads the late path (flat with the late arrival, as constrained: %.1f ps)" $as_constrained(late_hold,$group)]
  }
}
if {$explained} {
  puts "Explained: as the view is written, flat and Liberty agree, so the differences as constrained come from what\
    the view leaves to the top: the derate, which its check arcs never carry and its clock-to-output arc takes whole,\
    without the flat top's credit for the clock path shared with the reference register, and the driving cells,\
    which drive the view's pin capacitance instead of the port nets."
}

# Compare the clock insertion delay
puts [format "%-5s %-48s %8s %8s %8s" clock "clock arrival at the registers (ps)" min mean max]
foreach clock {clk hclk} {
  set pin $liberty(constrained,pin,$clock)
  lassign [dict get $as_constrained(references) $clock] late early reference
  foreach {label values} [list "flat, as constrained" $as_constrained(insertion,$clock) \
      "flat, as the view is written" $as_written(insertion,$clock)] {
    puts [format "%-5s %-48s %8.1f %8.1f %8.1f" $clock $label [dict get $values min] [dict get $values mean] \
      [dict get $values max]]
  }
  puts [format "%-5s %-48s %8.1f %8s %8.1f" $clock "Liberty: min/max_clock_tree_path" \
    [dict get $tree($clock) min] "" [dict get $tree($clock) max]]
  puts [format "%-5s %-48s %8.1f %8s %8.1f" $clock "Liberty, as constrained: pin arrival + tree path" \
    [expr {$pin + [dict get $tree($clock) min]}] "" [expr {$pin + [dict get $tree($clock) max]}]]
  puts [format "      reference register of the port delays %s, early %.1f ps, late %.1f ps (as constrained);\
    %d register clock pins" $reference $early $late [dict get $as_constrained(insertion,$clock) sinks]]
  foreach side {min max} {
    set diff [expr {[dict get $tree($clock) $side] - [dict get $as_written(insertion,$clock) $side]}]
    if {abs($diff) > $tolerance} {
      note "MISS: $clock ${side}_clock_tree_path [format %+.1f $diff] ps against the flat top as the view is written"
      incr misses
    }
  }
}

# Internal hold of the block alone and of two instances at the top
if {[file readable $work/pair_$corner.tcl]} {
  source $work/pair_$corner.tcl
  set alone [lindex $as_constrained(internal_hold) 0]
  lassign $paired(internal_hold) at_top path
  note [format "%s internal register to register hold, as constrained: block alone %.1f ps, two instances at the\
    top %.1f ps, difference %+.1f ps" $title $alone $at_top [expr {$at_top - $alone}]]
  note "  worst alone: [lindex $as_constrained(internal_hold) 1]"
  note "  worst at the top: $path"
  if {$at_top < 0} {
    note "MISS: the internal hold fails with two instances at the top"
    incr misses
  }
}

if {$misses} {
  note "$title: FAIL, $misses misses, $explained differences explained"
  exit 1
}
note "$title: PASS, every item within $tolerance ps as the view is written ($explained differences as constrained explained)"
TCL
cat > "$work/stitch.py" <<'PYTHON'
# Top-level SPEF from one block SPEF per instance: stitch.py BLOCK_SPEF TOP_SPEF TOP_PORTS INSTANCE=MAP ...
# Each MAP file has one line per block port: port, top net, junction ("port", "pin INST:PIN" or "none").
import re
import sys

block_spef, top_spef, top_ports = sys.argv[1:4]
instances = [argument.split("=", 1) for argument in sys.argv[4:]]


def read_map(path):
    ports = {}
    for line in open(path):
        fields = line.split()
        if fields:
            ports[fields[0]] = (fields[1], fields[2:])
    return ports


# Read the block SPEF once: header, name map and nets
header = []
names = {}
nets = []
with open(block_spef) as stream:
    section = "header"
    net = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "*NAME_MAP":
            section = "map"
            continue
        if key == "*PORTS":
            section = "ports"
            continue
        if key == "*D_NET":
            section = "net"
            net = {"name": words[1], "cap": float(words[2]), "conn": [], "cap_lines": [], "res": []}
            part = None
            continue
        if section == "header":
            header.append(line.rstrip("\n"))
        elif section == "map":
            names[key] = words[1]
        elif section == "net":
            if key in ("*CONN", "*CAP", "*RES"):
                part = key
            elif key == "*END":
                nets.append(net)
                section = "between"
            elif part == "*CONN":
                net["conn"].append(words)
            elif part == "*CAP":
                net["cap_lines"].append(words[1:])
            elif part == "*RES":
                net["res"].append(words[1:])
            else:
                sys.exit(f"unparsed line in {block_spef}: {line.strip()}")
        elif section == "ports" or section == "between":
            continue
if not nets:
    sys.exit(f"no *D_NET in {block_spef}")


def expand(name):
    if name.startswith("*"):
        base, colon, rest = name.partition(":")
        if base in names:
            return names[base] + colon + rest
    return name


port_net_names = set()
for net in nets:
    net["name"] = expand(net["name"])
    for conn in net["conn"]:
        conn[1] = expand(conn[1])
        if conn[0] == "*P":
            port_net_names.add(net["name"])
net_names = {net["name"] for net in nets}

merged = {}
order = []
for index, (instance, map_file) in enumerate(instances):
    ports = read_map(map_file)
    offset = (index + 1) * 10000000

    def node(name, net_of_port):
        name = expand(name)
        base, colon, rest = name.rpartition(":")
        if not colon:
            top_net = ports[name][0]
            return f"{top_net}:{offset + 9999999}"
        if base in port_net_names:
            return f"{ports_of_net[base]}:{offset + int(rest) + 1}"
        return f"{instance}/{base}:{rest}"

    ports_of_net = {}
    for net in nets:
        for conn in net["conn"]:
            if conn[0] == "*P":
                if conn[1] not in ports:
                    sys.exit(f"block port {conn[1]} missing from the top's connections of {instance}")
                ports_of_net[net["name"]] = ports[conn[1]][0]
    for net in nets:
        name = net["name"]
        top_name = ports_of_net.get(name, f"{instance}/{name}")
        if top_name not in merged:
            merged[top_name] = {"cap": 0.0, "conn": [], "cap_lines": [], "res": [], "junctions": set()}
            order.append(top_name)
        target = merged[top_name]
        target["cap"] += net["cap"]
        for conn in net["conn"]:
            if conn[0] == "*P":
                port_node = node(conn[1], True)
                junction = ports[conn[1]][1]
                if junction and junction[0] == "port":
                    target["junctions"].add(("*P", top_name, conn[2]))
                    target["res"].append([top_name, port_node, "0.0001"])
                elif junction and junction[0] == "pin":
                    target["junctions"].add(("*I", junction[1], "O"))
                    target["res"].append([junction[1], port_node, "0.0001"])
            else:
                target["conn"].append(["*I", node(conn[1], False)] + conn[2:])
        for words in net["cap_lines"]:
            target["cap_lines"].append([node(word, False) for word in words[:-1]] + [words[-1]])
        for words in net["res"]:
            target["res"].append([node(words[0], False), node(words[1], False), words[2]])

with open(top_spef, "w") as out:
    for line in header:
        out.write(re.sub(r'^\*DESIGN .*', '*DESIGN "cfr_top"', line) + "\n")
    out.write("\n*PORTS\n")
    for line in open(top_ports):
        out.write(line)
    for name in order:
        net = merged[name]
        out.write(f"\n*D_NET {name} {net['cap']:.6g}\n*CONN\n")
        for junction in sorted(net["junctions"]):
            out.write(" ".join(junction) + "\n")
        for words in net["conn"]:
            out.write(" ".join(words) + "\n")
        out.write("*CAP\n")
        for number, words in enumerate(net["cap_lines"], 1):
            out.write(f"{number} {' '.join(words)}\n")
        out.write("*RES\n")
        for number, words in enumerate(net["res"], 1):
            out.write(f"{number} {' '.join(words)}\n")
        out.write("*END\n")
print(f"wrote {top_spef}: {len(order)} nets from {len(instances)} instances")
PYTHON

# Run one session: tool, mode, variant, corner, views folder, log
session() {
  CHECK_MODE=$2 CHECK_VARIANT=$3 CHECK_CORNER=$4 CHECK_HANDOFF=$5 CHECK_WORK=$work CHECK_SDC=$sdc \
    CHECK_STITCH=$work/stitch.py timeout "$limit" "$1" -no_init -no_splash -threads 1 -exit "$work/check.tcl" \
    > "$6" 2>&1
}

# Show a session's findings, or its end when it failed
show() {
  local log=$1 status=$2
  grep -v -E "^\[(WARNING|INFO)|^Warning" "$log" | grep -E "^\[check\]|^ |^[a-z_]+ +[a-z]+ +\||^[A-Z]|^(clk|hclk) "
  if [ "$status" -ne 0 ] && ! grep -q "^\[check\] .*\(FAIL\|error\)" "$log"; then
    echo "check_liberty_flat: session ended with status $status:"
    tail -5 "$log"
  fi
}

# Time the flat netlist at each corner as constrained and as the view is written, and two instances at FF,
# four sessions at a time
flat_stage() {
  local jobs=() corner variant
  echo "check_liberty_flat: flat netlist $handoff/cfr.v with $sdc, corners $corners"
  for corner in $corners; do
    for variant in constrained view; do
      jobs+=("flat $variant $corner")
    done
  done
  [[ " $corners " == *" $pair_corner "* ]] && jobs+=("pair constrained $pair_corner")
  local failed=0 job log
  for job in "${jobs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do wait -n; done
    set -- $job
    log=$work/$1_$2_$3.log
    { session openroad "$1" "$2" "$3" "$handoff" "$log"; echo $? > "$log.status"; } &
  done
  wait
  for job in "${jobs[@]}"; do
    set -- $job
    log=$work/$1_$2_$3.log
    local status=$(cat "$log.status" 2> /dev/null || echo 1)
    show "$log" "$status"
    [ "$status" -eq 0 ] || failed=1
  done
  return $failed
}

# Time the Liberty views of a folder against the flat results
liberty_stage() {
  local views=$1 failed=0 corner
  echo "check_liberty_flat: Liberty views in $views"
  for corner in $corners; do
    if [ ! -f "$views/cfr_$corner.lib" ]; then
      echo "check_liberty_flat: missing $views/cfr_$corner.lib"
      failed=1
      continue
    fi
    session sta liberty constrained "$corner" "$views" "$work/liberty_$corner.log"
    local status=$?
    show "$work/liberty_$corner.log" $status
    [ $status -eq 0 ] || failed=1
  done
  return $failed
}

if [ $self_test -eq 0 ]; then
  flat_stage || fail "the flat timing did not finish"
  if liberty_stage "$handoff"; then
    echo "check_liberty_flat: PASS, the Liberty views agree with flat timing at $corners"
    exit 0
  fi
  echo "check_liberty_flat: FAIL, the Liberty views disagree with flat timing or could not be timed"
  exit 1
fi

# Self-test: the views as built, then broken copies
flat_stage || fail "the flat timing did not finish"
passed=0
failed=0
expect() {
  local name=$1 want=$2 views=$3
  liberty_stage "$views" > "$work/$name.txt" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    echo "ok   $name (exit $status, wanted $want)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, wanted $want)"
    failed=$((failed + 1))
  fi
  grep -E "MISS|error|FAIL|PASS|missing" "$work/$name.txt" | sed 's/^/     /'
}

# Copy of the views with one file replaced
broken_copy() {
  local name=$1
  mkdir -p "$work/$name"
  for file in "$handoff"/*; do ln -sf "$file" "$work/$name/"; done
  echo "$work/$name"
}

expect views_as_built pass "$handoff"

# Clock-to-output arcs of the output stream at SS made 10% slower
copy=$(broken_copy slow_clock_to_output)
rm "$copy/cfr_ss.lib"
python3 - "$handoff/cfr_ss.lib" "$copy/cfr_ss.lib" <<'PYTHON' || fail "could not scale the arcs of a copy of the SS view"
import re, sys
text = open(sys.argv[1]).read()
def scale(match):
    return re.sub(r'values\("([^"]*)"\)', lambda v: 'values("%s")' % ", ".join(
        "%.5f" % (1.1 * float(x)) for x in v.group(1).split(",")), match.group(0))
pattern = r'pin\("m_axis_tdata\[\d+\]"\) \{.*?(?=\n    (?:pin|bus)\()'
text, count = re.subn(pattern, lambda pin: re.sub(r'timing_type : rising_edge;.*?\n      \}', scale,
                      pin.group(0), flags=re.S), text, flags=re.S)
assert count, "no m_axis_tdata pin in the view"
open(sys.argv[2], "w").write(text)
print(f"slow_clock_to_output: scaled the rising_edge arcs of {count} m_axis_tdata pins by 1.1")
PYTHON
expect slow_clock_to_output fail "$copy"

# FF view carrying the SS view's arcs, as one written with both corners loaded
copy=$(broken_copy slow_view_at_ff)
rm "$copy/cfr_ff.lib"
sed 's/library (cfr_ss)/library (cfr_ff)/' "$handoff/cfr_ss.lib" > "$copy/cfr_ff.lib"
grep -q "library (cfr_ff)" "$copy/cfr_ff.lib" || fail "could not rename the library of a copy of the SS view"
expect slow_view_at_ff fail "$copy"

# FF view missing
copy=$(broken_copy missing_view)
rm "$copy/cfr_ff.lib"
expect missing_view fail "$copy"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
