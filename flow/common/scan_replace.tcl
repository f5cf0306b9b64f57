# Scan flop replacement, run after the floorplan

# Yosys maps every flop to DFFHQN, whose scan twin SDFH has the same D, CLK and
# QN pins and adds SE and SI. SI stays open until the chains are stitched after
# global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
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
  incr replaced
}
puts "Scan: replaced $replaced flops by SDFH"

# Clock gates from synthesis
# Yosys ties their test enable low. Shift must pass the clock to every flop, so
# these gates take scan_en like the ones in the RTL.
set regated 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL"} {
    $test_enable connect $scan_enable
    incr regated
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  incr regated
}
puts "Scan: moved the test enable of $regated clock gates to scan_en"

# Scan enable free in the flow
# The repairer leaves a net under case analysis alone, so scan_en would reach
# every SE pin unbuffered. The flow lifts the case analysis so that scan_en
# gets its buffer tree; sign-off holds scan_en at 0 in functional mode.
unset_case_analysis [get_ports scan_en]

# scan_en changes only in scan shift, whose clock is 5 ns, so in the flow its
# paths get the shift period (five functional cycles) for setup and keep their
# hold check. Sign-off times them in the shift mode.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]
