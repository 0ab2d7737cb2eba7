# Yosys script: sequential miter of the original and one mutated tile, written as an AIGER model
set proof $::env(PROOF_DIR)
set sources {smap_pkg.sv ICGx1_ASAP7_75t_R.sv smap_clock_gate.sv smap_lane.sv smap_tile.sv}
set gates {u_input_gate u_round_gate u_fix_gate u_output_gate}

foreach side {gold mutant} {
  set files {}
  foreach source $sources {
    lappend files $proof/$side/$source
  }
  yosys read_slang --top smap_tile -j 1 {*}$files
  yosys hierarchy -top smap_tile
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys cd smap_tile

  # Gated clocks to clock enables
  # A flop behind a clock gate loads at a rising edge of clk exactly when the gate's latch,
  # open while clk is low, holds ENA | SE. SE is held low here, so the flop becomes an
  # enable flop on clk with ENA as its enable, and the latch and AND of the gate fall away.
  foreach gate $gates {
    set listing $proof/$side.$gate.flops
    yosys select -set gated w:$gate.u_icg.GCLK %a %co1:+\[CLK\] t:\$dff %i
    yosys select -assert-min 1 @gated
    yosys select -write $listing @gated
    yosys chtype -set \$dffe @gated
    yosys setparam -set EN_POLARITY 1 @gated
    set handle [open $listing]
    foreach flop [split [string trim [read $handle]] "\n"] {
      set cell [string range $flop [expr {[string first / $flop] + 1}] end]
      yosys connect -port $cell CLK clk
      yosys connect -port $cell EN $gate.u_icg.ENA
    }
    close $handle
  }
  yosys cd
  yosys opt_clean
  yosys select -assert-none t:\$dlatch
  yosys select -assert-count 1 t:\$dff t:\$dffe %u %ci1:+\[CLK\] w:* %i

  yosys rename smap_tile $side
  yosys design -stash $side
}

# Miter
yosys design -copy-from gold -as gold gold
yosys design -copy-from mutant -as mutant mutant
yosys miter -equiv -flatten gold mutant miter
yosys hierarchy -top miter

# Test inputs held low
yosys delete -port miter/in_scan_en miter/in_test_mode
yosys connect -set in_scan_en 1'b0
yosys connect -set in_test_mode 1'b0

# All-zero start
yosys setundef -zero -init

# Bit-level model
yosys opt
yosys wreduce
yosys peepopt
yosys opt_clean
yosys techmap
yosys opt -fast
yosys dffunmap
yosys aigmap
yosys opt_clean
yosys select -assert-none t:\$_DLATCH_*
yosys write_aiger -zinit -symbols -map $proof/miter.map $proof/miter.aig
