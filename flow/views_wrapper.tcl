# ============================================================================
# views_wrapper.tcl  per-port slacks of the block, flat or as model
# ============================================================================

source [file dirname [info script]]/common.tcl

set corner $::env(VIEWS_CORNER)
if {$corner ni {slow fast}} {
  error "views_wrapper: no libraries for corner '$corner'"
}
set slacks_file $::env(VIEWS_SLACKS)
set report {}

# ----------------------------------------------------------------------------
# Flat block
# ----------------------------------------------------------------------------
# The netlist view stands for the layout, since the timer takes the wires
# from the SPEF file and not from the placement. More than 100 drivers
# without wires fail the run: route-22's views left 99 (96 unused macro read
# outputs and 3 clock leaf buffers without loads), while a netlist and SPEF
# file of two different routes left 4,122 nets without them.
if {$::env(VIEWS_SIDE) eq "flat"} {
  read_kit_corner $corner
  read_verilog $::env(VIEWS_NETLIST)
  link_design $design_top

  set ::clock_tree_built 1
  read_spef -corner $corner $::env(VIEWS_SPEF)
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]

  tee -quiet -variable annotation report_parasitic_annotation
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "views_wrapper: no count of unannotated drivers in '$annotation'"
  }
  if {$unannotated > 100} {
    error "views_wrapper: $unannotated drivers without parasitics in $::env(VIEWS_SPEF)"
  }

  # The port budgets count from the register that the SDC took as the mean
  # clock arrival; its mean of early and late arrival is the figure that
  # the chip adds to every budget.
  set chosen [array get ::clock_arrival::chosen]
  if {[llength $chosen] != 2} {
    error "views_wrapper: the SDC chose [expr {[llength $chosen] / 2}] reference registers, expected 1"
  }
  set reference [lindex $chosen 1]
  set early [get_property $reference arrival_min_rise]
  set late  [get_property $reference arrival_max_rise]
  set mean  [expr {($early + $late) / 2}]
  lappend report [format "reference %s early %.4f late %.4f mean %.4f" \
                    [get_full_name $reference] $early $late $mean]
}

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------
# No register of the wrapper shows the block's clock arrival, so the port
# budgets count from a virtual clock that arrives at the block's mean
# (VIEWS_ARRIVAL) and carries the same uncertainties. The func constraints
# are read with those three changes.
if {$::env(VIEWS_SIDE) eq "wrapper"} {
  read_lef $kit_tech_lef
  read_lef $::env(VIEWS_LEF)
  define_corners $corner
  read_liberty -corner $corner $::env(VIEWS_LIB)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design ${design_top}_wrapper

  set handle [open $::env(VIEWS_SDC)]
  set constraints [read $handle]
  close $handle
  set budget_clock "\\1\ncreate_clock -name clk_budget -period \$clock_period\nset_clock_latency $::env(VIEWS_ARRIVAL) \[get_clocks clk_budget\]"
  set changes [list \
    {^(create_clock -name clk .*)$}                   $budget_clock \
    {^(set_clock_uncertainty .*)\[get_clocks clk\]$} {\1[get_clocks {clk clk_budget}]} \
    {\[at_mean_arrival clk\]}                        {[list -clock clk_budget]}]
  foreach {pattern replacement} $changes {
    set count [regsub -all -line $pattern $constraints $replacement constraints]
    if {$count == 0} {
      error "views_wrapper: no line of $::env(VIEWS_SDC) matches '$pattern'"
    }
  }
  set wrapper_sdc [file rootname $slacks_file].sdc
  set handle [open $wrapper_sdc w]
  puts $handle "# [file tail $wrapper_sdc]  $::env(VIEWS_SDC) with a budget clock, written by views_wrapper.tcl"
  puts -nonewline $handle $constraints
  close $handle
  read_sdc $wrapper_sdc
  set_propagated_clock [get_clocks clk]
  lappend report [format "reference budget clock, mean %.4f" $::env(VIEWS_ARRIVAL)]
}

if {![llength $report]} {
  error "views_wrapper: VIEWS_SIDE is '$::env(VIEWS_SIDE)', expected flat or wrapper"
}

# ----------------------------------------------------------------------------
# Slacks by port
# ----------------------------------------------------------------------------
# A port's slack is the worst of the paths that start at an input or end at
# an output; INF stands where no path is constrained.
report_wns
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  lappend ports [list [get_full_name $port] $port]
}
foreach entry [lsort -index 0 $ports] {
  lassign $entry name port
  set direction [expr {[get_property $port direction] eq "output" ? "output" : "input"}]
  lappend report [format "port %s %s setup %s hold %s" $name $direction \
                    [get_property $port slack_max] [get_property $port slack_min]]
}

set handle [open $slacks_file.part w]
puts $handle [join $report "\n"]
close $handle
file rename -force $slacks_file.part $slacks_file
puts "views_wrapper: $corner corner, $::env(VIEWS_SIDE), [expr {[llength $report] - 1}] ports, $slacks_file"
