# Scan flop swap

# SE and SI stay open until the chains are stitched after the first global
# placement, so that placement never sees scan_en with ten thousand loads.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match $::env(SCAN_FLOP_PREFIX)* $master_name]} continue
  set twin [$db findMaster [regsub ^$::env(SCAN_FLOP_PREFIX) $master_name $::env(SCAN_TWIN_PREFIX)]]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin for $master_name"
  }

  # Keep the name and nets, replace the cell
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    set iterm [$scan findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan swap: [$twin getName] has no pin $pin"
    }
    $iterm connect $net
  }
  incr swapped
}
global_connect

# Stop on any flop left without a scan twin
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain] > 0} {
  error "scan swap: [llength $plain] flops or latches have no scan twin, such as [lindex $plain 0]"
}
puts "scan swap: $swapped flops replaced by their scan twins"
