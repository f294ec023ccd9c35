# Hand-off constraints of one level and mode

set source_file $::env(HANDOFF_SOURCE)
set target_file $::env(HANDOFF_TARGET)
set spef_file $::env(HANDOFF_SPEF)
if {$::env(LEVEL) eq "gemv_tile"} {
  source [file dirname [info script]]/gemv_tile_setup.tcl
} else {
  source [file dirname [info script]]/common.tcl
}
set level $::env(LEVEL)

# Load the final layout at every corner
set corners {slow SS typical TT fast FF}
read_corner_liberties $corners
read_db $out_dir/8_final.odb
read_spef $spef_file

# Read the constraints as sign-off does, after the parasitics
# The helper that the constraints source measures the clock tree only when
# told that it is built, and otherwise counts from the ideal clock.
set ::clock_tree_built 1
read_sdc $source_file

# Turn the source into plain SDC
# The source is run again in an interpreter of its own, in which every object
# query stands for itself and every other command is written out with its
# arguments as they were substituted. Comments and blank lines between
# commands are kept, and the port budgets name the register that
# at_mean_arrival picked in this session.
set writer [interp create]
set objects {}
set written {}

proc object_words {command args} {
  global objects
  set handle @object[dict size $objects]
  dict set objects $handle [list $command $args]
  return $handle
}

proc object_text {handle} {
  global objects
  lassign [dict get $objects $handle] command words
  set text $command
  foreach word $words { append text " " [sdc_word $word] }
  return "\[$text\]"
}

# Quote a word for SDC, braces around anything that Tcl would substitute
proc sdc_word {word} {
  if {$word ne "" && [regexp {^[-\w.*/]+$} $word]} { return $word }
  return "{$word}"
}

# Join a list of queries of one kind into one query
proc argument_text {word} {
  global objects
  if {[catch {llength $word} count] || $count == 0} { return [sdc_word $word] }
  set handles [lsearch -all -inline -regexp $word {^@object\d+$}]
  if {[llength $handles] == 0} { return [sdc_word $word] }
  if {[llength $handles] != $count} { error "$source_file mixes objects and words in one argument: $word" }
  if {$count == 1} { return [object_text $word] }
  set patterns {}
  foreach handle $handles {
    lassign [dict get $objects $handle] command words
    if {![info exists kind]} { set kind $command }
    if {$command ne $kind || [llength $words] != 1} { error "$source_file joins queries that SDC can't join: $word" }
    lappend patterns {*}[lindex $words 0]
  }
  return "\[$kind [sdc_word [join $patterns]]\]"
}

proc write_command {args} {
  global written
  append written [join [lmap word $args { argument_text $word }]] \n
}

proc reference_words {clock} {
  global corners written
  if {![info exists ::propagated]} {
    append written "set_propagated_clock \[all_clocks\]\n"
    set ::propagated 1
  }
  lassign [at_mean_arrival $clock] -> name option pin
  if {$option ne "-reference_pin"} { error "at_mean_arrival found no register of $clock" }
  set pin_name [get_full_name $pin]
  set offsets {}
  dict for {corner process} $corners {
    set offset [expr {[pin_arrival $pin $name $corner] - [mean_clock_arrival $name $corner]}]
    lappend offsets [format "%+.2f ps at %s" $offset $process]
  }
  append written "# $name: $pin_name, off the mean by [join $offsets {, }]\n"
  puts "handoff constraints $::level [file tail $::target_file]: $name at $pin_name, [join $offsets {, }]"
  return [list -clock $name -reference_pin [object_words get_pins $pin_name]]
}

# Return the rising edge's arrival at a pin, midway between early and late
proc pin_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "$clock reaches [get_full_name $pin] with no rising edge at $corner"
  }
  return [expr {($early + $late) / 2}]
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs
                 all_registers all_clocks} {
  $writer alias $command object_words $command
}
$writer alias at_mean_arrival reference_words
$writer alias write_command write_command
$writer eval {
  proc source {file} {
    if {[file tail $file] ne "sdc.tcl"} { error "the hand-off constraints can't source $file" }
  }
  proc unknown {args} { write_command {*}$args }
}

# Run the source one command at a time
set input [open $source_file]
set lines [split [string trimright [read $input] \n] \n]
close $input
set output_text ""
set pending ""
foreach line $lines {
  append pending $line \n
  if {![info complete $pending]} continue
  set trimmed [string trim $pending]
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
    append output_text $pending
  } else {
    set written ""
    $writer eval $pending
    append output_text $written
  }
  set pending ""
}
if {$pending ne ""} { error "$source_file ends inside a command" }

# Write the file, with its origin after the source's title
set title_end [expr {[string first \n $output_text] + 1}]
set note "#\n# Generated by flow/handoff_constraints.tcl from $source_file\n"
set layout "the final layout in $out_dir"
if {[info exists views_dir]} { append layout " with the partition views in $views_dir" }
append note "# for $layout and the parasitics in $spef_file.\n"
set output [open $target_file w]
puts -nonewline $output [string range $output_text 0 $title_end-1]$note[string range $output_text $title_end end]
close $output
puts "handoff constraints $level: wrote $target_file"
