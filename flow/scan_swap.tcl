# ----------------------------------------------------------------------------
# scan_swap.tcl : replace every flop by its mux-D scan twin
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage 5_power

set block [ord::get_db_block]
set db    [ord::get_db]

# SDFHx1 to x3 have only QN, as DFFHQNx1 to x3 do, so D, CLK and QN carry
# over unchanged. SI stays open until the chains are stitched after global
# placement.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "port $scan_enable_port drives no net"
}

set swapped   0
set unmatched {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master_name -> function flavour]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $scan_flop_map $function]} {
    set scan_master [$db findMaster [dict get $scan_flop_map $function]_$flavour]
    set nets  {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $function]} {
    lappend unmatched "$name ($master_name)"
  }
}

# A flop without a scan twin would break a chain, so it stops the flow.
if {[llength $unmatched] > 0} {
  error "no scan twin for [llength $unmatched] sequential cells, such as [lrange $unmatched 0 4]"
}
puts "swapped $swapped flops to scan flops"
connect_supplies

save_stage 6_scan
