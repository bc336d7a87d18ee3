source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS)/final.odb
set block [ord::get_db_block]
set view $::env(VIEW)
set name $::env(VIEWS)/$::env(TOP)

if {$view eq "abstract"} {
  set die [$block getDieArea]
  set record [open $::env(VIEW_WORK)/pins.txt w]
  puts $record "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"

  # reserved M7 bands
  # The full-height M7 obstructions keep only the block's own router out of
  # the bands. The top routes its lane control there, so they are taken out
  # before the abstract is written, and the database is not saved.
  set m7 [[[ord::get_db] getTech] findLayer M7]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      puts $record "band [$box xMin] [$box xMax]"
      odb::dbObstruction_destroy $obstruction
    }
  }

  # pins as placed
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts $record "pin [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName]\
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  close $record

  write_abstract_lef $name.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $name.v
  exit
}

# parasitics
# The extraction rules hold one process corner, so the wires are the same at
# every corner and only the cells change.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef ${name}_$view.spef
read_spef ${name}_$view.spef

# timing model
# The port budgets take the clock arrival of the routed tree, so the SDC is
# read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(TOP)_$view ${name}_$view.lib
