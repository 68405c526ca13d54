# Scan flop replacement

source flow/setup.tcl
read_db $build/2_3_pins.odb
read_constraints

set block [ord::get_db_block]
set database [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}

# Swap each DFFHQNx<n> for the SDFHx<n> of the same drive and Vt, keeping name, place and nets.
# SI takes the flop's own QN until the chains are stitched, so that shift holds the state.
set swapped 0
foreach inst [$block getInsts] {
  set old [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $old -> drive suffix]} continue
  set master [$database findMaster SDFHx${drive}_$suffix]
  if {$master eq "NULL"} {
    error "scan: no SDFHx${drive}_$suffix for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_hold]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
  incr swapped
}
puts "scan: replaced $swapped flops"

# Refuse any flop that has no scan twin
set others 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    puts "scan: [$inst getName] ($name) is not a scan flop"
    incr others
  }
}
if {$others} {
  error "scan: $others flops left without scan"
}

write_db $build/2_4_scan.odb
