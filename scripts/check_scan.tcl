# Horsforth-ERB scan chain check

set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
set database [expr {[info exists ::env(ERB_SCAN_CHECK_DB)] ? $::env(ERB_SCAN_CHECK_DB) : "$build/scan.odb"}]
set report [expr {[info exists ::env(ERB_SCAN_CHECK_REPORT)] ? $::env(ERB_SCAN_CHECK_REPORT) : "$build/reports/scan_chains.txt"}]

# Targets from the plan
set chain_limit 32
set planned_chains {clk_core 24 clk_host 6 pclk 2}
set length_spread 1
set scan_clock scan_clk

set failures 0
proc verdict {passed text} {
  if {$passed} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# Show the first few names of a list
proc first_of {names} {
  set shown [join [lrange $names 0 2] {, }]
  return [expr {[llength $names] > 3 ? "$shown and [expr {[llength $names] - 3}] more" : $shown}]
}

read_db $database
set block [ord::get_db_block]
puts "Checking the scan chains of $database"

# Tell a register or macro, where a clock stops
proc is_register {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]}]
}

# Label each clock net with the clock ports that drive it, forward through gates and buffers
set clock_of [dict create]
foreach clock {clk_core clk_host pclk scan_clk} {
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $clock_of [$net getName] $clock]} {
      continue
    }
    dict set clock_of [$net getName] $clock 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || [is_register $master]} {
        continue
      }
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# Find a flop's functional clock domain
proc domain_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![dict exists $::clock_of [$net getName]]} {
    return none
  }
  set clocks [lsearch -all -inline -not -exact [lsort [dict keys [dict get $::clock_of [$net getName]]]] $::scan_clock]
  return [expr {[llength $clocks] == 1 ? $clocks : "mixed([join $clocks +])"}]
}

# Find the cell that drives a net, back through buffers and inverters
proc logic_driver {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Collect the scan flops, and the synchronizer stages ahead of the last: first stages, which their own
# synchronizer does not feed, and stages that feed another
# The ECO stage may swap a scan flop for its SLVT twin, and the leakage recovery for its RVT twin, each
# with the same pins
set scan_masters {}
foreach master [dict values $scan_swap] {
  lappend scan_masters $master [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL}] [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R}]
}
set scan_flops {}
set inner_stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  dict set scan_flops [$inst getName] $inst
  if {[regexp {^(.+)\.stage\\?\[} [$inst getName] -> prefix]} {
    set source [logic_driver [[$inst findITerm D] getNet]]
    if {$source eq "NULL" || [string first "$prefix.stage" [$source getName]] != 0} {
      dict set inner_stages [$inst getName] first
    } elseif {![dict exists $inner_stages [$source getName]]} {
      dict set inner_stages [$source getName] middle
    }
  }
}
set first_count [llength [lsearch -all [dict values $inner_stages] first]]
puts "Scan flops: [dict size $scan_flops], synchronizer stages ahead of the last: [dict size $inner_stages] ($first_count first stages)"

# Find the scan flops whose scan input is on a net, forward through buffers
# Port buffers and the hold buffers of timing repair sit in the chains; an inverter or any other cell breaks a chain.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $::scan_flops [$inst getName]]} {
      lappend loads $inst
    } elseif {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$output getNet]]
      }
    }
  }
  return $loads
}

# Find the scan output ports on a net, forward through buffers
proc scan_outputs {net} {
  set outputs [lmap bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { $bterm getName } else continue }]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend outputs {*}[scan_outputs [[$inst findITerm Y] getNet]]
    }
  }
  return $outputs
}

# Trace each chain from its scan_in port, through SI and QN, to a scan_out port
set chains {}
set faults {}
set chained [dict create]
for {set port 0} {[$block findBTerm scan_in\[$port\]] ne "NULL"} {incr port} {
  set net [[$block findBTerm scan_in\[$port\]] getNet]
  set flops {}
  set end ""
  while {1} {
    set loads [scan_loads $net]
    set outputs [scan_outputs $net]
    if {[llength $loads] + [llength $outputs] != 1} {
      lappend faults "chain $port: net [$net getName] feeds [llength $loads] scan inputs and [llength $outputs] scan outputs"
      break
    }
    if {[llength $outputs]} {
      set end [lindex $outputs 0]
      break
    }
    set flop [lindex $loads 0]
    if {[dict exists $chained [$flop getName]]} {
      lappend faults "chain $port: [$flop getName] is already on chain [dict get $chained [$flop getName]]"
      break
    }
    dict set chained [$flop getName] $port
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $flops] == 0} {
    continue
  }
  if {$end ne "scan_out\[$port\]"} {
    lappend faults "chain $port ends on [expr {$end eq "" ? "no port" : $end}]"
  }
  lappend chains [list $port $flops]
}
verdict [expr {[llength $faults] == 0}] "every chain runs from scan_in\[i\] to scan_out\[i\] through SI, QN and buffers only[expr {[llength $faults] ? ": [first_of $faults]" : ""}]"

# Every scan flop on exactly one chain
set unchained [lmap name [dict keys $scan_flops] { if {[dict exists $chained $name]} continue; set name }]
verdict [expr {[llength $unchained] == 0}] "[dict size $chained] of [dict size $scan_flops] scan flops are on a chain[expr {[llength $unchained] ? ", left off: [first_of $unchained]" : ""}]"

# Chain count
verdict [expr {[llength $chains] <= $chain_limit}] "[llength $chains] chains (at most $chain_limit)"

# Find each chain's domain, length and last flop
set lines {}
set lengths [dict create]
set mixed {}
set sync_ends {}
foreach chain $chains {
  lassign $chain port flops
  set domains [lsort -unique [lmap flop $flops { domain_of $flop }]]
  set domain [expr {[llength $domains] == 1 ? [lindex $domains 0] : "mixed"}]
  if {$domain eq "mixed" || ![dict exists $planned_chains $domain]} {
    lappend mixed "chain $port ([join $domains +])"
  }
  dict lappend lengths $domain [llength $flops]
  set last [[lindex $flops end] getName]
  if {[dict exists $inner_stages $last]} {
    lappend sync_ends "chain $port ends on $last, a [dict get $inner_stages $last] stage"
  }
  lappend lines [format "%5d  %-8s  %6d  %-8s  %s  %s" $port $domain [llength $flops] \
    [expr {[llength $flops] % 2 ? "inverted" : "true"}] [[lindex $flops 0] getName] $last]
}

# One domain per chain
verdict [expr {[llength $mixed] == 0}] "each chain stays in one clock domain[expr {[llength $mixed] ? ", not [first_of $mixed]" : ""}]"

# Chains per domain, as planned, and balanced within a domain
dict for {domain planned} $planned_chains {
  set counts [expr {[dict exists $lengths $domain] ? [dict get $lengths $domain] : {}}]
  verdict [expr {[llength $counts] == $planned}] "$domain has [llength $counts] chains (plan $planned)"
  if {[llength $counts]} {
    set shortest [tcl::mathfunc::min {*}$counts]
    set longest [tcl::mathfunc::max {*}$counts]
    verdict [expr {$longest - $shortest <= $length_spread}] "$domain chains hold $shortest to $longest flops (at most $length_spread apart)"
  }
}

# No chain ends on a synchronizer stage but the last
verdict [expr {[llength $sync_ends] == 0}] "no chain ends on a synchronizer stage ahead of the last[expr {[llength $sync_ends] ? ": [first_of $sync_ends]" : ""}]"

# Every scan enable pin on the scan_en port, through buffers only
set scan_enable_nets [dict create]
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  dict set scan_enable_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
set off {}
dict for {name inst} $scan_flops {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![dict exists $scan_enable_nets [$net getName]]} {
    lappend off $name
  }
}
verdict [expr {[llength $off] == 0}] "every SE pin is on scan_en[expr {[llength $off] ? ", not [first_of $off]" : ""}]"

# Write the chain report
set stream [open $report w]
puts $stream "Scan chains of [file tail $database]: [llength $chains]"
puts $stream "Each SDFH stage inverts, so a chain of odd length gives its input inverted at scan_out."
puts $stream [format "%5s  %-8s  %6s  %-8s  %s" chain domain length output "first flop, last flop"]
puts $stream [join $lines \n]
close $stream
puts "Chain report: $report"

if {$failures} {
  error "scan check: $failures failed"
}
puts "Scan check passed"
