set_thread_count $::env(THREADS)

set view $::env(VIEW)
set output $::env(VIEW_OUT)
file mkdir [file dirname $output]

# A constraint that matches nothing stops the view.
proc read_constraints {file} {
  tee -variable messages [list read_sdc $file]
  set unmatched [regexp -all -inline -line {^.*(not found|no valid objects|matched nothing|matches nothing).*$} $messages]
  if {[llength $unmatched] > 0} {
    error "constraints in $file match nothing: [lindex $unmatched 0]"
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

switch $view {
  lef {
    read_db $::env(VIEW_DB)
    write_abstract_lef -bloat_occupied_layers $output
  }

  netlist {
    read_db $::env(VIEW_DB)
    set spacers {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
          lappend spacers [$master getName]
        }
      }
    }
    write_verilog -remove_cells $spacers $output
  }

  spef {
    # The extraction rules are nominal, so they give the typical corner. The slow and fast SPEF are
    # this one with its capacitance unit scaled, as the finishing stage scales its own.
    read_db $::env(VIEW_DB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(VIEW_RULES)
    write_spef $output
  }

  liberty {
    # One corner in the session: with several loaded, the fast model takes the slow clock-to-output.
    foreach lib $::env(VIEW_LIBS) {
      read_liberty $lib
    }
    read_db $::env(VIEW_DB)
    read_spef $::env(VIEW_SPEF)

    # The model is timed without the ports' driving cells, since write_timing_model counts them into
    # its arcs, the clock ports' into each clock-to-output. set_driving_cell does nothing while the
    # mode's SDC, and any file that it sources, is read; the constraints written back must hold none.
    set ::driving_cells_left_out 0
    foreach command {::set_driving_cell ::sta::set_driving_cell} {
      rename $command {}
      proc $command {args} {
        incr ::driving_cells_left_out
      }
    }
    set ::clock_tree_built 1
    read_constraints $::env(VIEW_SDC)

    set copy [file join $::env(VIEW_WORK) [file rootname [file tail $::env(VIEW_SDC)]]_without_drivers.sdc]
    write_sdc -no_timestamp $copy
    set file [open $copy]
    set written [read $file]
    close $file
    if {[regexp -line {^\s*set_driving_cell\s} $written]} {
      error "$copy still sets a driving cell"
    }
    puts "$::driving_cells_left_out set_driving_cell commands left out of $::env(VIEW_SDC), none in $copy"
    write_timing_model -library_name $::env(VIEW_LIBRARY) $output
  }

  sdc {
    # The mode's port delays refer to the register nearest the mean clock arrival at every corner
    # loaded, so all three corners are read before the SDC is written out.
    define_corners slow typ fast
    foreach corner {slow typ fast} {
      foreach lib $::env(VIEW_LIBS_$corner) {
        read_liberty -corner $corner $lib
      }
    }
    read_db $::env(VIEW_DB)
    foreach corner {slow typ fast} {
      read_spef -corner $corner $::env(VIEW_SPEF_$corner)
    }
    set ::clock_tree_built 1
    read_constraints $::env(VIEW_SDC)
    write_sdc -no_timestamp $output
  }

  default {
    error "no view $view"
  }
}
