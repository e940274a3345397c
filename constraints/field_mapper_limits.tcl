# Field mapper grade limits

# Choose the grade
# The session may source this file inside a procedure, so its variables are global by name. GRADE names a speed grade (1g2), as a Tcl variable from the sign-off configuration or from the environment of a
# flow run. Without it, the constraints are the base grade's.
if {[info exists ::GRADE]} {
  set ::grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
  set ::grade $::env(GRADE)
} else {
  set ::grade ""
}
set ::grade_name [expr {$::grade eq "" ? "field_mapper" : "field_mapper_$::grade"}]
set ::grade_limits_file signoff/$::grade_name.limits.toml

# Read the grade's clock and port tables
# The specification's limits file is the one source of the period, the uncertainties, the port budgets and the
# boundary cells, so the constraints can't drift from it. Only the flat keys and inline arrays that it uses are read,
# and any other line stops the session.
proc read_grade_limits {file} {
  if {![file exists $file]} {
    error "limits file $file is missing"
  }
  set channel [open $file]
  set table ""
  set entries {}
  set entry {}
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim [regsub {#[^\"]*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^\[\[?([\w.]+)\]\]?$} $line -> header]} {
      if {$table ne ""} {
        lappend entries [list $table $entry]
      }
      set table $header
      set entry {}
      continue
    }
    if {![regexp {^([\w.]+)\s*=\s*(.+)$} $line -> key value]} {
      close $channel
      error "$file line $number is not read: $line"
    }
    if {[regexp {^\[(.*)\]$} $value -> items]} {
      set value [lmap item [split $items ,] {string trim [string trim $item] \"}]
    } else {
      set value [string trim $value \"]
    }
    dict set entry $key $value
  }
  close $channel
  lappend entries [list $table $entry]
  return $entries
}

set ::grade_entries [read_grade_limits $::grade_limits_file]

# Look up the first entry of a table that matches a name and a mode and has the key
proc grade_limit {table name mode key} {
  global grade_entries grade_limits_file
  foreach item $grade_entries {
    lassign $item entry_table entry
    if {$entry_table ne $table || ![dict exists $entry $key]} {
      continue
    }
    if {![string match [dict get $entry name] $name]} {
      continue
    }
    if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} {
      continue
    }
    return [dict get $entry $key]
  }
  error "$grade_limits_file gives no $key for $name in $mode"
}

# Convert the limits' nanoseconds to the constraints' picoseconds
proc grade_ps {ns} {
  return [expr {round($ns * 1000.0 * 10.0) / 10.0}]
}

proc grade_period {clock mode} {
  return [grade_ps [grade_limit timing.clock $clock $mode period_ns]]
}

proc grade_budget {port mode direction} {
  return [lmap ns [grade_limit timing.port $port $mode ${direction}_ns] {grade_ps $ns}]
}

proc grade_value {table key} {
  global grade_entries grade_limits_file
  foreach item $grade_entries {
    lassign $item entry_table entry
    if {$entry_table eq $table && [dict exists $entry $key]} {
      return [dict get $entry $key]
    }
  }
  error "$grade_limits_file gives no $key under $table"
}
