# Kit and stage set-up of both levels

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Liberty of the cells and the SRAM: the flow platform's copy, which sign-off times with
set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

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
  set ::loaded_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::liberty/[dict get $::corner_cells $corner].lib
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
  set_wire_values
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

# Wire values of the estimates and the extraction
# The platform's estimate script gives each cut a tenth of the kit's resistance and
# raises the metal to make up for it. The extraction reads cut resistance from the
# database, where that script leaves it, so routed nets had a fifth of the resistance
# that sign-off extracts. The metal takes the extraction rules' resistance and the
# cuts the kit's. Capacitance is the platform's, scaled at each corner as sign-off
# scales its extraction (maximum at slow, minimum at fast).
set metal_values {
  Metal1 {6.875e-4 1e-10}
  Metal2 {4.4e-4 1.69121e-4}
  Metal3 {4.4e-4 1.82832e-4}
  Metal4 {4.4e-4 1.66454e-4}
  Metal5 {4.4e-4 8.57431e-5}
}
set wire_values {
  signal {2.07259e-3 1.73072e-4}
  clock {2.48603e-3 1.44812e-4}
}
set cut_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# Set the estimates' wire values at each loaded corner, in kohm and pF per um
proc set_wire_values {} {
  foreach corner $::loaded_corners {
    set scale [dict get $::corner_capacitance $corner]
    dict for {layer values} $::metal_values {
      lassign $values resistance capacitance
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    dict for {layer ohms} $::cut_ohms {
      set_layer_rc -corner $corner -via $layer -resistance [expr {$ohms / 1000.0}]
    }
    dict for {kind values} $::wire_values {
      lassign $values resistance capacitance
      set_wire_rc -$kind -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}

# Estimate or extract the wires of a stage
# The extraction gives one nominal set for all corners, so it is written out and read
# back at each corner with the capacitance unit scaled.
proc stage_parasitics {parasitics} {
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
    return
  }
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::cut_ohms {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_wires $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  close [file tempfile nominal .spef]
  write_spef $nominal
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  file delete $nominal
  if {![regexp -line {^\*C_UNIT ([0-9.eE+-]+) ([A-Za-z]+)} $text -> unit name]} {
    error "no capacitance unit in the extracted SPEF"
  }
  foreach corner $::loaded_corners {
    set scale [dict get $::corner_capacitance $corner]
    regsub -line {^\*C_UNIT .*$} $text "*C_UNIT [expr {$unit * $scale}] $name" scaled
    close [file tempfile path .spef]
    set handle [open $path w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $path
    file delete $path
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
