# =============================================================================
# grade.tcl
# End-of-life grade: derates and transition limits
# =============================================================================

# -----------------------------------------------------------------------------
# Kit values
# -----------------------------------------------------------------------------

# The grade may only tighten the kit. Its transition limit is read from the
# Liberty headers of every corner, in ps, and the tighter of kit and grade is
# applied. The kit has no derate tables, so its derates count as 1.0.

if {[info exists ::env(PLATFORM_DIR)]} {
  set grade_kit $::env(PLATFORM_DIR)
} else {
  set grade_kit $::env(FLOW_HOME)/platforms/asap7
}

set grade_kit_libs [concat \
  [glob $grade_kit/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib] \
  [glob $grade_kit/lib/NLDM/fakeram7_64x256.lib] \
  [glob $grade_kit/lib/NLDM/fakeregfile_128x64.lib]]

set grade_kit_transition_ps 1e9
foreach grade_file $grade_kit_libs {
  set grade_scale 1.0
  set grade_channel [open $grade_file r]
  while {[gets $grade_channel grade_line] >= 0} {
    if {[regexp {time_unit\s*:\s*"1ns"} $grade_line]} {
      set grade_scale 1000.0
    }
    if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $grade_line -> grade_value]} {
      set grade_value [expr {$grade_value * $grade_scale}]
      if {$grade_value < $grade_kit_transition_ps} {
        set grade_kit_transition_ps $grade_value
      }
      break
    }
  }
  close $grade_channel
}
if {$grade_kit_transition_ps >= 1e9} {
  error "grade.tcl: no default_max_transition found under $grade_kit"
}

set grade_kit_derate_late  1.0
set grade_kit_derate_early 1.0

# -----------------------------------------------------------------------------
# Grade values
# -----------------------------------------------------------------------------

set grade_ocv            0.05
set grade_aging          0.04
set grade_macro_ocv      0.10
set grade_data_slew_ps   90.0
set grade_clock_slew_ps  60.0

set grade_late_net    [expr {max($grade_kit_derate_late, 1.0 + $grade_ocv)}]
set grade_early       [expr {min($grade_kit_derate_early, 1.0 - $grade_ocv)}]
set grade_late_cell   [expr {$grade_late_net * (1.0 + $grade_aging)}]
set grade_macro_late  [expr {max($grade_kit_derate_late, 1.0 + $grade_macro_ocv) * (1.0 + $grade_aging)}]
set grade_macro_early [expr {min($grade_kit_derate_early, 1.0 - $grade_macro_ocv)}]
set grade_data_slew   [expr {min($grade_kit_transition_ps, $grade_data_slew_ps)}]
set grade_clock_slew  [expr {min($grade_kit_transition_ps, $grade_clock_slew_ps)}]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

# Aging adds 4% to every late cell delay, clock and data, on top of 5% OCV.
set_timing_derate -late  -cell_delay $grade_late_cell
set_timing_derate -early -cell_delay $grade_early
set_timing_derate -late  -net_delay  $grade_late_net
set_timing_derate -early -net_delay  $grade_early

# The SRAM macros have typical views only, so they get 10% in place of 5%.
foreach grade_macro {fakeram7_64x256 fakeregfile_128x64} {
  set grade_cells [get_lib_cells -quiet */$grade_macro]
  if {[llength $grade_cells]} {
    set_timing_derate -late  -cell_delay $grade_macro_late  $grade_cells
    set_timing_derate -early -cell_delay $grade_macro_early $grade_cells
  }
}

# -----------------------------------------------------------------------------
# Transition limits
# -----------------------------------------------------------------------------

set_max_transition $grade_data_slew [current_design]
set_max_transition -data_path  $grade_data_slew  [all_clocks]
set_max_transition -clock_path $grade_clock_slew [all_clocks]
