# Sign-off corners and their files in the hand-off folder

# Corner, cell Liberty, SRAM Liberty
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# List the Liberty of one corner: the cells, the SRAM and every hardened block
# that the level's netlist places
proc corner_libraries {folder level corner} {
  global corners
  lassign [dict get $corners $corner] cells sram
  set libs [list $::env(HANDOFF_CELL_LIBS)/sg13g2_stdcell_$cells.lib \
    $::env(HANDOFF_CELL_LIBS)/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram.lib]

  set reader [open $folder/netlist/$level.v]
  set netlist [read $reader]
  close $reader
  foreach lib [lsort [glob -nocomplain $folder/lib/*_$corner.lib]] {
    set block [string range [file tail $lib] 0 end-[string length _$corner.lib]]
    if {$block ne $level && [regexp -line "^\\s*$block\\s" $netlist]} {
      lappend libs $lib
    }
  }
  return $libs
}
