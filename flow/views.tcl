source flow/settings.tcl
source flow/views_corners.tcl
set build $::env(FLOW_BUILD)
set views $::env(VIEWS_DIR)
set database $::env(VIEW_DB)
file mkdir $views
set_thread_count $::env(VIEW_THREADS)

switch $::env(VIEW) {
  abstract {
    # ABSTRACT
    read_db $database
    write_abstract_lef -bloat_occupied_layers $views/abstract.lef

    # The abstract blocks every layer up to the top signal layer whole. Above that the block has only the
    # supply straps, which are pins, so the blockages there come out and the top can route between them.
    set top_signal_layer [lindex [split $signal_layers -] 1]
    set top_number [[[ord::get_db_tech] findLayer $top_signal_layer] getNumber]
    set above {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getNumber] > $top_number} {
        lappend above [$layer getName]
      }
    }
    set source [open $views/abstract.lef]
    set target [open $views/$design_top.lef w]
    set in_obstruction 0
    set dropped 0
    while {[gets $source line] >= 0} {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
        set skip 0
      } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set skip 0
      } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skip [expr {$layer in $above}]
        incr dropped $skip
      }
      if {!$in_obstruction || !$skip} {
        puts $target $line
      }
    }
    close $source
    close $target
    file delete $views/abstract.lef
    puts "views: abstract written, blockages dropped on $dropped layers above $top_signal_layer"

    # NETLISTS
    write_verilog $views/${design_top}_fill.v
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $views/$design_top.v
  }

  parasitics {
    # EXTRACTION
    # Cut resistances and the one model of the rules as sign-off extracts them. The rules have no
    # corners, so every corner gets the same file under its own name.
    read_db $database
    set tech [ord::get_db_tech]
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
      [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    foreach corner $::env(VIEW_CORNERS) {
      write_spef $views/${design_top}_$corner.spef
    }
  }

  constraints {
    # READ
    # Every corner is loaded, so the register that carries the port delays is the one nearest the mean
    # clock arrival at all of them.
    set corners $::env(VIEW_CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
    read_db $database
    foreach corner $corners {
      read_spef -corner $corner $views/${design_top}_$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)

    # WRITE
    # The driving cell is written with the slow library's name, which a session at another corner does
    # not have. Without the name the cell is found in whichever library is loaded.
    set mode $::env(VIEW_MODE)
    write_sdc $views/written_$mode.sdc
    set source [open $views/written_$mode.sdc]
    set text [read $source]
    close $source
    set named [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
    set target [open $views/${design_top}_$mode.sdc w]
    puts -nonewline $target $text
    close $target
    file delete $views/written_$mode.sdc
    puts "views: $mode constraints written, library name taken off $named driving cells"
  }

  model {
    # TIMING MODEL
    # One corner a session, or the fast view takes the slow clock-to-output. The SDC has no driving
    # cell, which would otherwise be counted into every arc.
    set corner $::env(VIEW_CORNER)
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
    read_db $database
    read_spef $views/${design_top}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $views/${design_top}_$corner.lib
  }

  default {
    error "VIEW is $::env(VIEW), not one of abstract, parasitics, constraints, model"
  }
}
