# Cells with tied inputs

# Replace one instance by the given cells. A pin takes the net of a pin of the
# old instance (old:PIN) or a new net (new:NAME).
proc replace_instance {old_name replacement} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set old [$block findInst $old_name]
  if {$old eq "NULL"} { error "no instance $old_name to rewire" }
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { set nets([[$iterm getMTerm] getName]) $net }
  }
  odb::dbInst_destroy $old

  foreach cell $replacement {
    lassign $cell name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name for $name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin source} $connections {
      lassign [split $source :] kind key
      if {$kind eq "old"} {
        set net $nets($key)
      } else {
        set net [$block findNet $key]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $key] }
      }
      [$inst findITerm $pin] connect $net
    }
  }
}

# Rewire the cells that synthesis mapped with two inputs on one net
# Synthesis covers smaller functions with wider AO and OA cells whose inputs
# are tied, which the layout tool's timer times as switching together. Each
# becomes a smaller cell, keeps its cell with the spare pins held at a
# constant, or is split in two cells.
proc rewire_tied_inputs {netlist edits} {
  exec python3 scripts/tied_inputs.py --show 0 --edits $edits $netlist >@ stdout
  set count 0
  set file [open $edits]
  while {[gets $file line] >= 0} {
    eval $line
    incr count
  }
  close $file
  puts "tied inputs: rewired $count cells"
}
