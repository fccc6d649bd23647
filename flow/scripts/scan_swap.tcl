# Scan flop swap

# Find the synchronizers, whose flops stay out of the chains
set sync_paths [split [exec python3 [file dirname [info script]]/netlist_query.py \
  $::env(RESULTS_DIR)/1_2_yosys.v instances {*}$::env(SCAN_SYNC_MODULES)] "\n"]
puts "scan_swap: [llength $sync_paths] synchronizers: [join $sync_paths {, }]"

proc in_synchronizer { name paths } {
  foreach path $paths {
    if { [string first "$path/" $name] == 0 } {
      return 1
    }
  }
  return 0
}

# Release the revision B registers that keep_hooks.tcl held. Nothing removes dead logic
# after this, global_connect skips dont_touch cells, and a dont_touch flop stops the tree builder.
foreach object $::revision_b_holds {
  $object setDoNotTouch 0
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "scan_swap: no net scan_en"
}

# Swap each DFFHQN for the SDFH of the same drive and threshold
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive flavor] } {
    continue
  }
  set name [$inst getName]
  if { [in_synchronizer $name $sync_paths] } {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
  if { $scan_master == "NULL" } {
    utl::error FLW 902 "scan_swap: no SDFH${drive}_ASAP7_75t_$flavor for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Report flops that no chain can take
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL|SDFL)} $master_name] && \
       ![in_synchronizer [$inst getName] $sync_paths] } {
    utl::warn FLW 903 "scan_swap: [$inst getName] ($master_name) is not scanned"
  }
}
puts "scan_swap: $swapped flops swapped to SDFH, $kept synchronizer flops kept"
