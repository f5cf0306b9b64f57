# Clock wiring on M5
# The platform estimates clock nets at 51 ohm/um, far above M5, where the tree
# is routed. With the layer's own figures the builder sizes a shorter tree.
set_wire_rc -clock -layer M5

# Clock gate strength
# Synthesis maps every gate to ICGx1, which drove its first tree buffers with
# 120 to 160 ps of slew at SS. A gate with many sinks, or with gates below it,
# gets a stronger cell.
set gates_resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
    continue
  }
  set sinks 0
  set gates 0
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$sink getInst] eq $inst} {
      continue
    }
    incr sinks
    if {[string match ICG* [[[$sink getInst] getMaster] getName]]} {
      incr gates
    }
  }
  if {$sinks > 32 || $gates > 0} {
    set strength ICGx5_ASAP7_75t_R
  } elseif {$sinks > 8} {
    set strength ICGx2_ASAP7_75t_R
  } else {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $strength]
  incr gates_resized
}
puts "Clock gates resized: $gates_resized"
