set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# each DFFHQN becomes the SDFH of the same drive, with SE on scan_en
set swapped 0
foreach inst [$block getInsts] {
  if { ![regsub {^DFFHQNx([0-9])_} [[$inst getMaster] getName] {SDFHx\1_} twin_name] } {
    continue
  }
  set twin [$db findMaster $twin_name]
  if { $twin == "NULL" } {
    error "scan swap: no master $twin_name for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable

  # until the chains are stitched after global placement, SI reads the flop's own output
  set output [dict get $nets QN]
  if { $output == "NULL" } {
    set output [odb::dbNet_create $block ${name}_QN]
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SI] connect $output
  incr swapped
}

set remaining [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^(DFF|DHL|DLL)}]]
puts "scan swap: $swapped flops, $remaining other sequential cells"
if { $remaining > 0 } {
  error "scan swap: $remaining flops or latches have no scan twin"
}
