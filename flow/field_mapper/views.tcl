# Field mapper hand-off views

# Choose the view
# VIEW_CORNER asks for the Liberty of one corner and VIEW_MODE for the constraints of one mode. Without either, the
# session writes the abstract, the netlist, the parasitics and the pin order.
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set view_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]

# Open a session with the view's corner alone
# With several corners loaded, the fast view would take the slow corner's delays, so this session reads the views
# of its one corner instead of the flow's pair.
if {$view_corner ne ""} {
  source flow/lib/platform.tcl
  source flow/$::env(DESIGN)/setup.tcl
  set out_dir $::env(BUILD_DIR)
  set_thread_count $num_threads
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners $view_corner
  foreach lib [concat [corner_libs $view_corner] $macro_libs] {
    read_liberty -corner $view_corner $lib
  }
} else {
  source flow/lib/open.tcl
}
read_db $out_dir/7_final.odb
set block [ord::get_db_block]
set view_dir $out_dir/views
file mkdir $view_dir

# Liberty at one corner, in two sessions
# write_timing_model sets the session's derates aside and writes nominal arcs, so a view written from them alone
# leaves the block's own on-chip variation out of its setup and hold arcs, which no derate at the level above can
# restore. The first session (VIEW_STEP=delays) therefore writes the block's delays as SDF, with the constraints'
# driver on the inputs and no load on the outputs, and scales them by the constraints' derates. The second reads
# them back without the derates and without the driver, whose own delay the view would otherwise count into every
# arc, and writes the view. The clock is propagated, so every arc counts from the clk pin and holds the insertion
# once.
set view_step [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : ""}]
if {$view_corner ne ""} {
  set_dont_use $dont_use_cells
  source $platform_dir/setRC.tcl
  set ::clock_tree_built 1
  set ::timing_view [expr {$view_step ne "delays"}]
  read_sdc constraints/${design}_func.sdc
  read_spef $view_dir/$design.spef
  set derated_file $view_dir/${design}_$view_corner.derated.sdf

  if {$view_step eq "delays"} {
    # Read the derates back from the constraints
    set sdc_copy $view_dir/${design}_$view_corner.derates.sdc
    write_sdc -no_timestamp $sdc_copy
    set derates [dict create cell,early 1.0 cell,late 1.0 net,early 1.0 net,late 1.0]
    set channel [open $sdc_copy]
    foreach line [split [read $channel] "\n"] {
      if {![regexp {^set_timing_derate\s+(.*)$} $line -> words]} {
        continue
      }
      set kinds {cell net}
      regexp -- {-(cell|net)_delay} $words -> kinds
      if {![regexp -- {-(early|late)\s+([\d.]+)} $words -> side factor]} {
        error "unparsed derate: $line"
      }
      set targets {}
      if {[regexp {get_lib_cells \{([^\}]*)\}} $words -> cells]} {
        set targets [lmap cell $cells {file tail $cell}]
      }
      foreach kind $kinds {
        if {[llength $targets]} {
          foreach target $targets {
            dict set derates $target,$side $factor
          }
        } else {
          dict set derates $kind,$side $factor
        }
      }
    }
    close $channel
    file delete $sdc_copy
    puts "Views: derates [join [lmap {key value} $derates {format %s=%s $key $value}] {, }]"

    # Write the delays without the output load
    # The view adds the load that the level above gives to its own tables, so an annotated driver delay that
    # already held the constraints' load would count it twice.
    set_load 0 [all_outputs]
    set sdf_file $view_dir/${design}_$view_corner.sdf
    write_sdf -no_timestamp -digits 4 $sdf_file

    # Scale each cell and wire delay by its derate, early to the least and late to the greatest
    set reader [open $sdf_file]
    set writer [open $derated_file w]
    set factors [list [dict get $derates cell,early] [dict get $derates cell,late]]
    set in_check 0
    set scaled 0
    while {[gets $reader line] >= 0} {
      if {[regexp {^\s*\(CELLTYPE "([^"]+)"} $line -> cell_type]} {
        set in_check 0
        if {$cell_type eq $design} {
          set factors [list [dict get $derates net,early] [dict get $derates net,late]]
        } elseif {[dict exists $derates $cell_type,late]} {
          set factors [list [dict get $derates $cell_type,early] [dict get $derates $cell_type,late]]
        } else {
          set factors [list [dict get $derates cell,early] [dict get $derates cell,late]]
        }
      } elseif {[regexp {^\s*\(TIMINGCHECK} $line]} {
        set in_check 1
      } elseif {[regexp {^\s*\(INTERCONNECT [^\s/]+ } $line]} {
        # The writer puts the driver's own delay into the wire from each input, so those wires are left to the
        # second session, which times them without the driver.
        continue
      } elseif {!$in_check && [regexp {\((IOPATH|INTERCONNECT) } $line]} {
        lassign $factors early late
        set rebuilt ""
        set start 0
        foreach {whole low typical high} [regexp -all -inline -indices {\(([-\d.]*):([-\d.]*):([-\d.]*)\)} $line] {
          lassign $whole from to
          set values {}
          foreach range [list $low $typical $high] factor [list $early 1.0 $late] {
            set text [string range $line {*}$range]
            lappend values [expr {$text eq "" ? "" : [format %.4f [expr {$text * $factor}]]}]
          }
          append rebuilt [string range $line $start [expr {$from - 1}]] "([join $values :])"
          set start [expr {$to + 1}]
        }
        set line "$rebuilt[string range $line $start end]"
        incr scaled
      }
      puts $writer $line
    }
    close $reader
    close $writer
    file delete $sdf_file
    if {!$scaled} {
      file delete $derated_file
      error "no delay scaled in $sdf_file"
    }
    puts "Views: $scaled delay lines derated for $view_corner"
    exit
  }

  # Read the derated delays in place of the derates
  if {![file exists $derated_file]} {
    error "$derated_file is missing, so the delays session has not run"
  }
  read_sdf $derated_file
  unset_timing_derate
  file delete $derated_file

  write_timing_model -library_name ${design}_$view_corner -cell_name $design $view_dir/${design}_$view_corner.lib
  puts "Views: Liberty at $view_corner written"
  exit
}

# Constraints of one mode, with the tree's latencies resolved
if {$view_mode ne ""} {
  set ::clock_tree_built 1
  read_sdc constraints/${design}_$view_mode.sdc
  read_spef $view_dir/$design.spef
  write_sdc -no_timestamp -digits 3 $view_dir/${design}_$view_mode.sdc
  puts "Views: constraints of $view_mode written"
  exit
}

# Abstract and netlist
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
set physical_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST} || [string match FILLER* [$master getName]]} {
    dict set physical_cells [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical_cells] $view_dir/$design.v

# Parasitics with the platform's rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete $view_dir/$design.spef
write_spef $view_dir/$design.spef
if {![file exists $view_dir/$design.spef]} {
  error "extraction wrote no parasitics"
}

# Pin order, as the floorplan placed the pins
file copy -force flow/$design/pin_order.cfg $view_dir/${design}_pin_order.cfg
puts "Views: abstract, netlist, parasitics and pin order written"
