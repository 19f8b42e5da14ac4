# =============================================================================
# setup.tcl
# Kit views, settings and tool hook for every stage
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------

# The first Liberty file gives the units, so the standard cells come before
# the macros, whose views are in ns and pF.
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}

# From the clock tree on, the stages time the slow and the fast corner
# together, so that hold is repaired where it is tightest.
set flow_corners {}
if {[info exists ::env(FLOW_LIBS_FAST)] && $::env(FLOW_LIBS_FAST) ne ""} {
  set flow_corners {slow fast}
  define_corners {*}$flow_corners
  foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FLOW_LIBS_FAST) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}

# -----------------------------------------------------------------------------
# Repair of slew and load limits
# -----------------------------------------------------------------------------

# The test-mode inputs stand under case analysis, which hides their nets
# from slew and load repair, while sign-off checks those limits on them as
# on every net. The repair lifts the case analysis for its own run.
proc repair_limits {} {
  global repair_slew_margin repair_cap_margin test_mode_ports
  set ports [get_ports $test_mode_ports]
  unset_case_analysis $ports
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  set_case_analysis 0 $ports
}

# -----------------------------------------------------------------------------
# Pin channels
# -----------------------------------------------------------------------------

# The register files' pin channels are soft placement blockages, which the
# placers and legalizers in use do not honour. A stage that places cells
# makes them hard while it does (kind hard) and soft again at its end (kind
# soft), since the floorplan check finds the channels as the soft ones.
proc set_channels {kind} {
  set block [ord::get_db_block]
  if {![info exists ::channels]} {
    set ::channels {}
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend ::channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$corners in $::channels} {
      odb::dbBlockage_destroy $blockage
    }
  }
  foreach corners $::channels {
    set blockage [odb::dbBlockage_create $block {*}$corners]
    if {$kind eq "soft"} {
      $blockage setSoft
    }
  }
}

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# Extracts the routed design and loads the result for timing by way of a
# SPEF file, since the extraction alone does not annotate the timer. With two
# corners each reads it, as a read without a corner leaves the fast one off.
proc extract_routed {rules spef} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
  write_spef $spef
  if {[llength $::flow_corners]} {
    foreach corner $::flow_corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# -----------------------------------------------------------------------------
# Tool settings
# -----------------------------------------------------------------------------

# Settings and reports that only the layout tool in use knows stand in its
# own hook, which stages call where it defines them.
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
  source $::env(FLOW_HOOK)
}
