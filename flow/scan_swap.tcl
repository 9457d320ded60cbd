# Scan flops
# Every DFFHQN becomes the SDFH of the same drive and threshold, under the same name, so that its register
# still pairs with the RTL's. SE joins scan_en at once, SI stays open until the chains are stitched.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} [list CLK $clock D $data QN $output] {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped flops swapped for SDFH"

set left [llength [get_cells -quiet -filter "ref_name =~ DFF*" *]]
if {$left > 0} {
  error "$left flops have no scan twin"
}
