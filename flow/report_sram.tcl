# SRAM path report (Design review, DR-11 and DR-14)
# For each SRAM: the worst setup slack of its read paths (through its outputs) and the worst hold slack at its inputs,
# each the worst over the loaded corners, in ps. Sourced by a stage with both corners and the parasitics loaded;
# writes $reports/<stage>_sram_paths.txt and fails when a macro has no timed read path or input.
proc report_sram_paths {stage corners reports} {
  set block [ord::get_db_block]
  set out [open $reports/${stage}_sram_paths.txt w]
  puts $out "# SRAM paths at $stage: worst setup slack through each macro's outputs and worst hold slack at its"
  puts $out "# inputs, each the worst over the corners [join $corners {, }] (ps). Written by flow/report_sram.tcl."
  puts $out [format "%-44s %-20s %12s %12s" macro master read_setup input_hold]
  set missing 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} continue
      set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} continue
      if {[$iterm isOutputSignal]} {
        lappend outputs $pin
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $::env(SRAM_CLOCK_PINS)} {
        lappend inputs $pin
      }
    }
    # A pin's slack is the worst over the loaded corners: setup binds at the slow one, hold is bounded at both.
    set setup_ps {}
    foreach pin $outputs {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < 1e20} {
        lappend setup_ps $slack
      }
    }
    set hold_ps {}
    foreach pin $inputs {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < 1e20} {
        lappend hold_ps $slack
      }
    }
    if {[llength $setup_ps] == 0 || [llength $hold_ps] == 0} {
      puts "\[cfr\] error: $name has no timed read path or input"
      incr missing
      continue
    }
    set setup_ps [tcl::mathfunc::min {*}$setup_ps]
    set hold_ps [tcl::mathfunc::min {*}$hold_ps]
    puts $out [format "%-44s %-20s %12.1f %12.1f" $name [[$inst getMaster] getName] $setup_ps $hold_ps]
    puts [format "\[cfr\] %s %s: read path setup slack %.1f ps, input hold slack %.1f ps" \
      $stage $name $setup_ps $hold_ps]
  }
  close $out
  if {$missing > 0} {
    error "report_sram_paths: $missing macros without timed paths"
  }
}
