# =============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# =============================================================================

# -----------------------------------------------------------------------------
# Scan flops by location
# -----------------------------------------------------------------------------
# The flops are split into vertical strips of equal count, one a chain, taken
# west to east, and each chain runs south to north inside its strip.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend scan_flops [list $inst $x $y]
  }
}
set scan_flops [lsort -integer -index 1 $scan_flops]
set chain_length [expr {int(ceil(double([llength $scan_flops]) / $scan_chains))}]
puts "scan_stitch: [llength $scan_flops] flops in $scan_chains chains of up to $chain_length"

# -----------------------------------------------------------------------------
# Chain ends behind the port buffers
# -----------------------------------------------------------------------------
proc port_buffer {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    return [[lindex $iterms 0] getInst]
  }
  return NULL
}
proc chain_start_net {scan_in} {
  set net [$scan_in getNet]
  set buffer [port_buffer $net]
  if {$buffer ne "NULL"} {
    return [[$buffer findITerm Y] getNet]
  }

  # An input that the RTL leaves open got no port buffer, so it gets one here.
  # The buffer and its output net need different names, since a Verilog
  # module holds both in one name space.
  set block [ord::get_db_block]
  set name "scan_port_[regsub -all {\W} [$scan_in getName] _]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] ${name}_buf]
  set output [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [$scan_in getFirstPinLocation] found x y
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], min([$core xMax] - 1000, $x))}] \
    [expr {max([$core yMin], min([$core yMax] - 1000, $y))}]
  $buffer setPlacementStatus PLACED
  return $output
}
proc chain_end_pin {scan_out} {
  set net [$scan_out getNet]
  if {$net ne "NULL"} {
    set buffer [port_buffer $net]
    if {$buffer ne "NULL"} {
      return [$buffer findITerm A]
    }
  }
  return $scan_out
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# SDFH has only QN, so each flop inverts the shifted bit. The chains keep
# the inversions, and the shift simulation expects them.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $scan_flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set strip [lsort -integer -index 2 $strip]

  # A synchronizer's first stage can go metastable, so it never ends a chain.
  set last [lindex $strip end 0]
  if {[info exists scan_avoid_chain_end] && [llength $strip] > 1} {
    foreach pattern $scan_avoid_chain_end {
      if {[string match $pattern [$last getName]]} {
        set strip [linsert [lrange $strip 0 end-1] end-1 [lindex $strip end]]
        break
      }
    }
  }

  # A port buffer stands between each scan port and its chain end, so the
  # chain starts on the input buffer's output and ends on the output
  # buffer's input.
  set net [chain_start_net [$block findBTerm "scan_in\[$chain\]"]]
  foreach entry $strip {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set end_pin [chain_end_pin [$block findBTerm "scan_out\[$chain\]"]]
  set old_net [$end_pin getNet]
  $end_pin disconnect
  $end_pin connect $net

  # The old driver (a tie cell from the RTL) is removed with its net, unless
  # the tie drives other constants too: synthesis keeps one tie cell for the
  # whole level.
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
  }
}
