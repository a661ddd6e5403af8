# Libraries, corners and estimates shared by the openroad stages

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set project_root $::env(PROJECT_ROOT)

# Liberty by corner
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

proc corner_libraries {corner} {
  global platform_dir library_dates
  set files {}
  foreach flavour {LVT RVT SLVT} {
    dict for {group date} $library_dates {
      lappend files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
    }
  }
  return $files
}

proc read_corners {corners} {
  define_corners {*}[lmap corner $corners { string tolower $corner }]
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner [string tolower $corner] $file
    }
  }
}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and SDF* and ICG* are only placed by the scan swap and the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Parasitic estimates
# The platform estimates clock wires at 51 ohm/um, and the tree runs on M5 at 19.
proc set_estimates {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Design of one level with its constraints
proc load_stage {odb sdc corners} {
  global dont_use_cells
  read_corners $corners
  read_db $odb
  read_sdc $sdc
  set_dont_use $dont_use_cells
  set_estimates
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal M2-M6 -clock M4-M6
  }
}

# Reports of a stage
proc write_report {file body} {
  sta::redirect_file_begin $file
  set failed [catch {uplevel 1 $body} message]
  sta::redirect_file_end
  if {$failed} {
    error $message
  }
}
