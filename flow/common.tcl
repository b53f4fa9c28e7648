# ============================================================================
# common.tcl  shared loading and saving of layout stages
# ============================================================================

source $::env(FLOW_SETTINGS)

# Steps that take the layout tool's own commands come from its hook file;
# a stage that calls one without it stops on the unknown command.
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

proc read_kit {} {
  global kit_tech_lef kit_cell_lef macro_lefs kit_slow_lib macro_slow_libs
  read_lef $kit_tech_lef
  read_lef $kit_cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_liberty $kit_slow_lib
  foreach lib $macro_slow_libs {
    read_liberty $lib
  }
}

# One corner alone, for the views: with both corners in one session the fast
# model took the slow corner's figures.
proc read_kit_corner {corner} {
  global kit_tech_lef kit_cell_lef macro_lefs kit_slow_lib macro_slow_libs kit_fast_lib macro_fast_libs
  switch -- $corner {
    slow    { set libraries [list $kit_slow_lib {*}$macro_slow_libs] }
    fast    { set libraries [list $kit_fast_lib {*}$macro_fast_libs] }
    default { error "read_kit_corner: no libraries for corner '$corner'" }
  }
  read_lef $kit_tech_lef
  read_lef $kit_cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  define_corners $corner
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}

proc read_stage {folder} {
  read_db $folder/$::design_top.odb
}

proc read_timing_setup {} {
  global kit_rc_script dont_use_cells
  read_sdc $::env(FLOW_SDC)
  source $kit_rc_script
  set_cut_resistance
  set_dont_use $dont_use_cells
}

# The platform's script gives every cut 2 ohms, a tenth of the technology
# LEF's values, so long nets read up to 0.2 ns fast against sign-off's
# extraction. The LEF's values are put back.
proc set_cut_resistance {} {
  global cut_resistance
  dict for {layer ohms} $cut_resistance {
    if {$layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
}

# The extraction reads each cut's resistance from the database's technology,
# which the estimate's values above overwrite; sign-off's are put back first.
proc set_extraction_cuts {} {
  global cut_resistance
  dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

proc connect_supplies {} {
  global power_net ground_net
  add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
  add_global_connection -net $power_net  -pin_pattern {^VDD!$}
  add_global_connection -net $power_net  -pin_pattern {^VDDARRAY!$}
  add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
  add_global_connection -net $ground_net -pin_pattern {^VSS!$}
  global_connect
}

# DEF first, database last: make takes the database as the stage's result.
proc write_stage {folder} {
  file mkdir $folder
  write_def $folder/$::design_top.def
  write_db $folder/$::design_top.odb.part
  file rename -force $folder/$::design_top.odb.part $folder/$::design_top.odb
}

# Hierarchical paths of the settings use '/', the flat netlist may use '.'.
proc find_instance {path} {
  set block [ord::get_db_block]
  foreach separator {/ .} {
    set inst [$block findInst [string map [list / $separator] $path]]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $path in the netlist"
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Copy of a SPEF file whose capacitance unit is scaled, as sign-off gives
# its slow and fast corners their extraction with 12% more and less
# capacitance (*C_UNIT 1.12 PF and 0.88 PF); the resistance stays.
proc scaled_spef {from to scale} {
  exec sed -e "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $from > $to
  set handle [open $to]
  set header [read $handle 2000]
  close $handle
  if {![regexp -line "^\\*C_UNIT $scale PF\$" $header]} {
    error "scaled_spef: no '*C_UNIT 1 PF' line in the header of $from"
  }
}
