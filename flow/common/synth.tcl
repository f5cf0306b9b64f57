# Synthesis with clock gating, around the stock ORFS script

# Gate the flops of each shared enable ahead of flop mapping. The test enable is
# tied low here and moved to scan_en when the scan flops go in.
proc dfflibmap {args} {
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
