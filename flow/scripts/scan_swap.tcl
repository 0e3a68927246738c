# SCAN FLOP SWAP
# ASAP7 has no scan flop with Q or with an asynchronous reset, so only DFFHQN flops are swapped.
# SDFH stores D inverted on QN exactly as DFFHQN does, so the function is unchanged with SE low.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set excluded_patterns $::env(SCAN_EXCLUDE)

set swapped 0
set excluded {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded_patterns {
    if {[regexp $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend excluded $name
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  incr swapped
}

global_connect
puts "scan swap: $swapped flops swapped, [llength $excluded] kept out of the chains"
foreach name $excluded {
  puts "  kept out: $name"
}
if {$swapped == 0} {
  error "scan swap: no flop was swapped"
}
