# usage: tclsh stamp.tcl VARS_SH STAMP_DIR STAGE

lassign $argv vars_file stamp_dir stage

set stages {synth floorplan place cts route finish abstract}
if { [info exists env(STAMP_STAGES)] && $env(STAMP_STAGES) ne "" } {
  set stages $env(STAMP_STAGES)
}
set orfs_stages {
  synth synth
  floorplan floorplan
  place place
  cts cts
  route {grt route}
  eco {}
  antenna {}
  close {}
  finish final
  abstract generate_abstract
}

# A variable counts only in the first stage that reads it, since every later
# stage takes in the previous stage's fingerprint. variables.yaml gives these
# no stage.
set first_use {
  FASTROUTE_TCL floorplan
  FLOW_SDC cts
  ADDITIONAL_GDS finish
  GDS_FILES finish
  SEAL_GDS finish
  FILL_CONFIG finish
  KLAYOUT_TECH_FILE finish
  RCX_RULES finish
  CDL_FILES finish
}

proc sha256 { text } {
  return [lindex [exec sha256sum << $text] 0]
}

set values {}
set file [open $vars_file]
foreach line [split [read $file] "\n"] {
  if { [regexp {^export ([A-Za-z_][A-Za-z0-9_]*)="(.*)"$} $line -> name value] } {
    dict set values $name [string map [list "\${FLOW_HOME}" $env(FLOW_HOME)] $value]
  }
}
close $file
set project [dict get $values PROJECT_DIR]

# Only the flow's own variables count, so that a variable given to make for
# another purpose reruns nothing. RESULTS_* list the files in the results
# folder and change as the flow runs.
set known {CORNERS SLOW_LIB_FILES FAST_LIB_FILES TYP_LIB_FILES FLOW_SDC}
set file [open $env(FLOW_HOME)/scripts/variables.yaml]
foreach line [split [read $file] "\n"] {
  if { [regexp {^([A-Z][A-Z_0-9]*):} $line -> name] } {
    lappend known $name
  }
}
close $file
set hashed {}
foreach name [dict keys $values] {
  if { $name in $known && ![string match RESULTS_* $name] } {
    lappend hashed $name
  }
}

set index [lsearch $stages $stage]
if { $index < 0 } {
  error "unknown stage $stage"
}
foreach name $hashed {
  dict set first $name synth
}
foreach later [lreverse $stages] {
  foreach orfs_stage [dict get $orfs_stages $later] {
    set skipped [exec $env(FLOW_HOME)/scripts/non_stage_variables.py $orfs_stage]
    foreach name $hashed {
      if { $name ni $skipped } {
        dict set first $name $later
      }
    }
  }
}
dict for {name used} $first_use {
  if { [dict exists $first $name] } {
    dict set first $name $used
  }
}

# Files are followed through 'source' and 'read_sdc', with one-line 'set'
# commands evaluated first so that paths built from variables resolve. They
# run in a safe interpreter that can only take paths apart, because a 'set'
# may also open or write a file.
proc path_command { command args } {
  if { $command ni {dirname join normalize tail} } {
    error "file $command is not followed"
  }
  return [file $command {*}$args]
}

proc source_lines { path values } {
  set child [interp create -safe]
  interp alias $child file {} path_command
  dict for {name value} $values {
    $child eval [list set ::env($name) $value]
  }
  $child eval [list info script $path]
  set found {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*set\s} $line] } {
      catch { $child eval $line }
    } elseif { [regexp {^\s*(source|read_sdc)\s+(.+?)\s*$} $line -> command argument] } {
      if { [catch { $child eval [list subst $argument] } resolved] } {
        puts stderr "stamp: cannot follow '$line' in $path"
      } else {
        lappend found $resolved
      }
    }
  }
  close $file
  interp delete $child
  return $found
}

set files {}
set lines {}
foreach name [lsort $hashed] {
  if { [dict get $first $name] ne $stage } {
    continue
  }
  set value [dict get $values $name]
  lappend lines "$name=[string map [list $project @] $value]"
  foreach word $value {
    if { [string first $project/ $word] == 0 && [file isfile $word] } {
      lappend files $word
    }
  }
}

# files that a stage reads outside the flow's variables, such as an ECO's scripts
if { [info exists env(STAMP_FILES)] } {
  foreach path $env(STAMP_FILES) {
    if { ![file isfile $path] } {
      error "stage file $path does not exist"
    }
    lappend files [file normalize $path]
  }
}

set seen {}
while { $files ne {} } {
  set files [lassign $files path]
  if { $path in $seen } {
    continue
  }
  lappend seen $path
  lappend lines "[string map [list $project @] $path]=[lindex [exec sha256sum $path] 0]"
  if { [file extension $path] in {.tcl .sdc} } {
    foreach sourced [source_lines $path $values] {
      if { [file isfile $sourced] } {
        lappend files $sourced
      } else {
        puts stderr "stamp: $path sources $sourced, which does not exist"
      }
    }
  }
}

if { $index == 0 } {
  lappend lines "NUM_CORES=$env(NUM_CORES)"
  lappend lines [exec yosys -V]
  lappend lines [exec openroad -version]
} else {
  set previous [lindex $stages [expr { $index - 1 }]]
  set path [file join $stamp_dir $previous]
  if { ![file exists $path] } {
    error "stage $previous has not been run"
  }
  set file [open $path]
  lappend lines "$previous=[string trim [read $file]]"
  close $file
}

# the list beside the stamp shows what a rerun was caused by
set file [open [file join $stamp_dir $stage.inputs.new] w]
puts $file [join $lines "\n"]
close $file

puts [sha256 [join $lines "\n"]]
