# Scan tracing: clock domains and synchronizer first stages of the scan flops

set scan_flop_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

# Driver of a net: an instance pin, a port, or nothing
proc net_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return {}
}

# Clock port behind a flop's clock pin, through clock gates and buffers
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [net_driver [$iterm getNet]] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "iterm"} {
      return {}
    }
    set gate [$driver getInst]
    set iterm [$gate findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$gate findITerm A]
    }
    if {$iterm eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Driver of a net behind any buffers and inverters
proc net_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    lassign $driver kind iterm
    if {$kind ne "iterm"} {
      return $driver
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return $driver
    }
    set net [[[$iterm getInst] findITerm A] getNet]
  }
  return {}
}

# Synchronizer first stages
# A flop that samples a flop of the other clock or an asynchronous port
# (rst_n, presetn), or that a port clears while its data is tied, must not
# end a chain: its output would then reach scan_out besides the second stage.
proc sync_first_stage {inst domain} {
  lassign [net_source [[$inst findITerm D] getNet]] kind driver
  if {$kind eq "port" && $driver in {rst_n presetn}} {
    return 1
  }
  if {$kind eq "iterm" && [[[$driver getInst] getMaster] getName] in $::scan_flop_masters} {
    set source [clock_port [$driver getInst]]
    if {$source ne "" && $source ne $domain} {
      return 1
    }
  }
  set tied [expr {$kind eq "iterm" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
  lassign [net_source [[$inst findITerm RESET_B] getNet]] kind driver
  if {$tied && $kind eq "port" && $driver in {rst_n presetn}} {
    return 1
  }
  return 0
}
