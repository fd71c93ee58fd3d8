# Bewick-CRE hand-off constraints check

set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc $handoff/bewick_cre_$mode.sdc
set model_file [expr {$mode eq "func" ? "bewick_cre_SS.lib" : "bewick_cre_shift_SS.lib"}]
set failed 0

proc fail {text} {
  incr ::failed
  puts "handoff: FAIL  $text"
}

if {[catch {

  # Read the kit, the memories and the block's netlist at SS
  # Shift mode takes the clock gates from the copy that scripts/clock_gate_liberty.py writes,
  # in HANDOFF_LIBERTY, as the integration notes tell a top level to do.
  set paths [list $sdc $handoff/bewick_cre.v $handoff/bewick_cre.spef $handoff/$model_file]
  if {$mode eq "shift"} {
    if {![info exists ::env(HANDOFF_LIBERTY)]} {
      error "HANDOFF_LIBERTY must name the folder of the clock gate Liberty for shift mode"
    }
    foreach vt {LVT SLVT} {
      foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_2*.lib*] {
        set copy $::env(HANDOFF_LIBERTY)/[regsub {\.gz$} [file tail $lib] {}]
        dict set liberty_copies $lib $copy
        lappend paths $copy
      }
    }
    puts "handoff: note  shift: clock gates from [join [lmap copy [dict values $liberty_copies] {file tail $copy}] {, }] in $::env(HANDOFF_LIBERTY)"
  }
  foreach path $paths {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  set macros {fakeregfile_64x64 fakeram_256x128 fakeram_256x64}
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
  source $platform_dir/liberty_suppressions.tcl
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] {
        if {[info exists liberty_copies] && [dict exists $liberty_copies $lib]} {
          set lib [dict get $liberty_copies $lib]
        }
        read_liberty $lib
      }
    }
  }
  foreach macro $macros {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  read_verilog $handoff/bewick_cre.v
  link_design bewick_cre

  # Refuse a file that the constraints would read
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {[regexp -line {^\s*(source|package require)\s.*$} $text line]} {
    fail "$mode: [file tail $sdc] reads another file: $line"
  }

  # Find every object that the constraints name
  # Clocks are looked up once the constraints have made them.
  set named 0
  set missing {}
  set clock_names {}
  foreach {match kind names} [regexp -all -inline {\[get_(ports|pins|cells|nets|clocks|lib_cells) \{([^\}]*)\}\]} $text] {
    if {$kind eq "clocks"} {
      lappend clock_names {*}$names
      continue
    }
    foreach name $names {
      incr named
      if {![llength [get_$kind -quiet $name]]} {
        lappend missing "$kind $name"
      }
    }
  }
  if {!$named} {
    fail "$mode: [file tail $sdc] names no object"
  } elseif {[llength $missing]} {
    fail "$mode: [llength $missing] of $named objects that [file tail $sdc] names are not in the netlist: [lrange $missing 0 9]"
  } else {
    puts "handoff: ok    $mode: all $named objects that [file tail $sdc] names are in bewick_cre.v"
  }

  # Time the netlist with the hand-off SPEF
  read_sdc $sdc
  set clocks_missing {}
  foreach name [lsort -unique $clock_names] {
    if {![llength [get_clocks -quiet $name]]} {
      lappend clocks_missing $name
    }
  }
  if {[llength $clocks_missing]} {
    fail "$mode: [file tail $sdc] refers to clocks it does not make: $clocks_missing"
  }
  read_spef $handoff/bewick_cre.spef
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "handoff: note  %s: worst setup slack at SS %.1f ps with bewick_cre.spef" $mode $setup]
  if {$setup < 0} {
    fail [format "%s: the netlist misses setup at SS by %.1f ps under [file tail $sdc]" $mode [expr {-$setup}]]
  } else {
    puts [format "handoff: ok    %s: the netlist meets setup at SS under [file tail $sdc]" $mode]
  }

  # Check that the rising clock edge reaches every register
  # With the kit's clock gates and scan_en held at 1, no rising edge passes a gate in OpenSTA.
  set clock_pins [all_registers -clock_pins]
  if {![llength $clock_pins]} {
    error "the netlist has no register clock pin"
  }
  set unclocked {}
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e20} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked]} {
    fail "$mode: [llength $unclocked] of [llength $clock_pins] register clock pins get no rising clock edge, such as [lrange $unclocked 0 2]"
  } else {
    puts "handoff: ok    $mode: the rising clock edge reaches all [llength $clock_pins] register clock pins"
  }

  # Compare the model's clock tree paths with the netlist
  # The model is written without derates, so they are taken off here too. Runs 13 to 15 wrote
  # models without reading the extracted SPEF back, and their clock tree paths fell about 60 ps
  # short of the netlist's.
  set handle [open $handoff/$model_file]
  set model [read $handle]
  close $handle
  unset_timing_derate
  foreach clock {clk pclk} {
    if {![regexp "pin\\(\"?$clock\"?\\) \\x7b(.*?)\n    \\x7d" $model match pin_text]} {
      error "$model_file has no pin $clock"
    }
    set model_path {}
    foreach kind {min max} {
      if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.\]+)\"\\)" \
              $pin_text match value]} {
        error "$model_file has no $kind clock tree path on $clock"
      }
      lappend model_path $value
    }
    sta::redirect_string_begin
    report_clock_latency -clock [get_clocks $clock] -digits 2
    set report [sta::redirect_string_end]
    if {![regexp {rise -> rise\n.*?\n *([0-9.]+) +([0-9.]+) latency} $report match netlist_min netlist_max]} {
      error "no rise latency for $clock in report_clock_latency"
    }
    set text [format "%s clock tree path %.1f to %.1f ps in %s, %.1f to %.1f ps on the netlist" \
      $clock {*}$model_path $model_file $netlist_min $netlist_max]
    if {abs([lindex $model_path 0] - $netlist_min) > 2.0 || abs([lindex $model_path 1] - $netlist_max) > 2.0} {
      fail "model: $text"
    } else {
      puts "handoff: ok    model: $text"
    }
  }

} message]} {
  fail "$mode: could not read the constraints with the netlist: $message"
}

puts "handoff: SS $mode constraints: $failed failed"
exit [expr {$failed ? 1 : 0}]
