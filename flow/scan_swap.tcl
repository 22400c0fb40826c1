# ============================================================================
# scan_swap.tcl  Replace plain flops with scan flops
# ============================================================================

# DFFHQNx1 to x3 become SDFHx1 to x3 of the same Vt. The odb refuses
# swapMaster between masters with different pins, so each flop is rebuilt
# under its own name and its nets are joined again. Divider and synchronizer
# flops, named by SCAN_EXCLUDE, stay as they are.
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en_term [$block findBTerm scan_en]
set scan_en_net  [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

set swapped 0
set excluded 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set plain_name [string map {\\ {}} $name]
  set skip 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $plain_name]} {
      set skip 1
      break
    }
  }
  if {$skip} {
    incr excluded
    continue
  }

  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}

global_connect
puts "scan swap: $swapped flops swapped, $excluded excluded"
