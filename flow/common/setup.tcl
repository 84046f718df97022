# Kit and stage set-up of both levels

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Take the layout tool's own options from its hooks
source $::env(PNR_HOOKS)

# Read the technology and cells
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Load corners, each with the cells and the level's own views of that corner
# A timing view needs a session of its own corner, or it takes the slow clock-to-output.
set corner_cells {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
proc load_corners {corners views} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::kit/sg13g2_stdcell/lib/[dict get $::corner_cells $corner].lib
    foreach view [dict get $views $corner] {
      read_liberty -corner $corner $view
    }
  }

  # Keep repair off the probe, hold and clock gate cells
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
}

# Open a stage's database with the level's constraints in ::stage_sdc
# Behind the clock tree the port budgets follow the register arrivals, so the
# constraints are read again once the wires are estimated or extracted.
proc open_stage {odb {parasitics ""}} {
  read_db $odb
  read_sdc $::stage_sdc
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  if {$parasitics eq ""} {
    return
  }
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  stage_parasitics $parasitics
  read_sdc $::stage_sdc
  set_propagated_clock [all_clocks]
  stage_parasitics $parasitics
}

# Estimate or extract the wires of a stage
proc stage_parasitics {parasitics} {
  if {$parasitics eq "extracted"} {
    extract_wires $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  } else {
    estimate_parasitics -$parasitics
  }
}

# Let each tie cell drive up to a fan-out's worth of nearby constant macro pins
# Repair gives every constant pin a tie cell of its own, which left close to 900
# ties beside the SRAMs' constant pins in each partition.
proc share_ties {max_loads max_span_um} {
  set block [ord::get_db_block]
  set span [expr {round($max_span_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set removed 0
  set kept {}
  foreach {master_name pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set ties {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name || [$inst isDoNotTouch]} continue
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} continue
      set on_macros 1
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst && [[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
          set on_macros 0
        }
      }
      if {!$on_macros} continue
      lassign [$inst getLocation] x y
      lappend ties [list [expr {$x / $span}] $y $x $inst $net]
    }
    set keeper {}
    foreach tie [lsort -integer -index 0 [lsort -integer -index 1 $ties]] {
      lassign $tie - y x inst net
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$keeper ne ""} {
        lassign $keeper keeper_x keeper_y keeper_net keeper_loads
        if {$keeper_loads + $loads <= $max_loads && abs($x - $keeper_x) + abs($y - $keeper_y) <= $span} {
          foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $keeper_net
          }
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          lset keeper 3 [expr {$keeper_loads + $loads}]
          incr removed
          continue
        }
      }
      set keeper [list $x $y $net $loads]
      lappend kept $net
    }
  }

  # Keep later repair from splitting the shared nets again
  foreach net $kept {
    $net setDoNotTouch 1
  }
  puts "ties: $removed tie cells removed, each left tie drives up to $max_loads macro pins within $max_span_um um"
}
