# The ECO stage's check for nets that the detailed router would leave open, on nets of known
# content, with the database stubbed. Run with tclsh from the project's root. It prints PASS or
# FAIL for each case and exits 1 on any FAIL.
set source [read [open flow/eco.tcl]]
foreach name {unrouted_nets fail_on_unrouted} {
  if {![regexp [format {proc %s .*?\n\}\n} $name] $source body]} {
    puts "FAIL $name not found in flow/eco.tcl"
    exit 1
  }
  eval $body
}

# A stub net answers the calls that the check makes: name, special, abutment, pins, wire, guides.
proc stub_net {name special abutment iterms bterms wire guides} {
  proc $name {method args} [format {
    switch -- $method {
      getName {return %s}
      isSpecial {return %d}
      isConnectedByAbutment {return %d}
      getITerms {return [lrepeat %d iterm]}
      getBTerms {return [lrepeat %d bterm]}
      getWire {return %s}
      getGuides {return [lrepeat %d guide]}
      default {error "stub net: no $method"}
    }
  } $name $special $abutment $iterms $bterms $wire $guides]
  return $name
}
proc stub_block {nets} {
  proc block {method} [format {
    if {$method ne "getNets"} {error "stub block: no $method"}
    return {%s}
  } $nets]
  return block
}

# case name, nets (name special abutment iterms bterms wire guides), what, expected outcome
set cases {
  "routed nets pass either way" {{n1 0 0 2 0 wire1 0} {n2 0 0 3 1 wire2 4}} wires pass
  "a net with guides only passes before the detailed route" {{n1 0 0 2 0 NULL 3}} guides pass
  "a net with guides only fails after the detailed route" {{n1 0 0 2 0 NULL 3}} wires fail
  "a new net with neither fails before the detailed route" {{n1 0 0 2 0 wire1 0} {net19603 0 0 3 0 NULL 0}} guides fail
  "a port net with neither fails" {{p1 0 0 1 1 NULL 0}} guides fail
  "a one-pin net is left out" {{n1 0 0 1 0 NULL 0}} wires pass
  "supply and abutted nets are left out" {{VDD 1 0 500 1 NULL 0} {a1 0 1 2 0 NULL 0}} wires pass
}
set failures 0
foreach {case nets what expected} $cases {
  set names {}
  foreach net $nets {
    lappend names [stub_net {*}$net]
  }
  set block [stub_block $names]
  if {[catch {fail_on_unrouted $block $what "in the test"} message]} {
    set outcome fail
  } else {
    set outcome pass
  }
  if {$outcome eq $expected} {
    puts "PASS $case ($outcome: $message)"
  } else {
    puts "FAIL $case: $outcome, expected $expected ($message)"
    incr failures
  }
}
exit [expr {$failures > 0}]
