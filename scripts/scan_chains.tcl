read_db $::env(DATABASE)
set block [ord::get_db_block]
set out $::env(OUT)

# chains of a hardened partition, as traced in its own database
set partition_chains {}
if {[info exists ::env(PARTITION_CHAINS)]} {
  set file [open $::env(PARTITION_CHAINS)]
  foreach line [split [read $file] \n] {
    if {[regexp {^// chain (\d+): (\d+) flops, (\d+) latches, parity (\d)$} $line -> chain flops latches parity]} {
      dict set partition_chains $chain [list $flops $latches $parity]
    }
  }
  close $file
  if {![dict size $partition_chains]} {
    error "no chain found in $::env(PARTITION_CHAINS)"
  }
}

proc input_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  $term getNet
}

# walk back from a chain output to its input, one driver at a time
proc trace {output input} {
  global block partition_chains
  set net [[$block findBTerm $output] getNet]
  set flops 0
  set latches 0
  set parity 0
  set steps 0
  while {1} {
    if {[incr steps] > 200000} {
      error "$output: no way back to $input"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set terms [lmap term [$net getBTerms] { $term getName }]
      if {$input ni $terms} {
        error "$output: reached [$net getName], driven by [join $terms {, }] instead of $input"
      }
      return [list $flops $latches $parity]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    switch -regexp -- $master {
      {^(BUF|HB)} { set net [input_net $inst A] }
      {^(INV|CKINV)} { set net [input_net $inst A]; set parity [expr {!$parity}] }
      {^SDF} {
        incr flops
        set parity [expr {!$parity}]
        set net [input_net $inst SI]
      }
      {^DLL} {
        incr latches
        set net [input_net $inst D]
      }
      default {
        if {![[$inst getMaster] isBlock] || ![regexp {^scan_out\[(\d+)\]$} $pin -> chain]} {
          error "$output: [$inst getName] ($master/$pin) is no chain element"
        }
        if {![dict exists $partition_chains $chain]} {
          error "$output: no traced chain $chain for [$inst getName]"
        }
        lassign [dict get $partition_chains $chain] inner_flops inner_latches inner_parity
        incr flops $inner_flops
        incr latches $inner_latches
        set parity [expr {$parity ^ $inner_parity}]
        set net [input_net $inst "scan_in\[$chain\]"]
      }
    }
  }
}

set outputs [lsort -dictionary [lmap term [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$term getName]]} continue
  $term getName
}]]
if {$outputs eq {}} {
  error "no scan_out port"
}

set lines {}
set flop_list {}
set latch_list {}
set parity_list {}
foreach output $outputs {
  regexp {\[(\d+)\]} $output -> chain
  lassign [trace $output "scan_in\[$chain\]"] flops latches parity
  if {$flops == 0} {
    error "$output: chain $chain holds no flop"
  }
  lappend lines "// chain $chain: $flops flops, $latches latches, parity $parity"
  lappend flop_list $flops
  lappend latch_list $latches
  lappend parity_list $parity
  puts "scan chain $chain: $flops flops, $latches lockup latches, [expr {$parity ? {inverting} : {not inverting}}]"
}

set file [open $out w]
puts $file [join $lines \n]
puts $file "localparam int CHAINS = [llength $outputs];"
puts $file "localparam int FLOPS \[CHAINS\] = '{[join $flop_list {, }]};"
puts $file "localparam int LATCHES \[CHAINS\] = '{[join $latch_list {, }]};"
puts $file "localparam bit PARITY \[CHAINS\] = '{[join $parity_list {, }]};"
close $file
