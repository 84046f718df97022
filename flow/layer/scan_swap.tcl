# Scan flop swap

source $::env(FLOW_DIR)/setup.tcl
open_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its twin under the same name
# Until the chains are stitched, each scan input reads its own flop's output, which
# holds the flop in shift and leaves no input open.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    if {[string match sg13g2_df* $master_name]} {
      error "no scan twin for [$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {![dict exists $connections Q]} {
    dict set connections Q [odb::dbNet_create $block ${name}_unread_q]
    [$scan_flop findITerm Q] connect [dict get $connections Q]
  }
  [$scan_flop findITerm SCD] connect [dict get $connections Q]
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
if {$swapped == 0} {
  error "no flop was swapped"
}

write_db $::env(STAGE_ODB)
