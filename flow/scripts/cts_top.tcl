# =============================================================================
# cts_top.tcl
# Top clock tree and timing repair at both corners
# =============================================================================

source $::env(FLOW_SCRIPTS)/load_corners.tcl
source $::env(FLOW_SCRIPTS)/stage_report.tcl
source $::env(LEVEL_DIR)/settings.tcl
source $::env(FLOW_SCRIPTS)/padding.tcl

# The clock nets' layers (CLOCK_LAYERS) come from the make file, and
# load_corners.tcl estimates the tree on CLOCK_WIRE_LAYER, so that the tree
# is estimated on the layers that it is routed on.
set clock_layers [expr {[info exists ::env(CLOCK_LAYERS)] ? $::env(CLOCK_LAYERS) : "M4-$max_routing_layer"}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------
# The tree builder puts the partitions, which have insertion delay, on one
# macro tree with every clock gate, and then delays the register tree to
# match. In the first top run that clocked the registers at about 850 ps at
# the slow corner. So the partitions and the SRAMs leave gclk here, the tree
# is built for the registers and gates alone, and the macros join it after.
set clock_net [$block findNet gclk]
set sram_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pin [$inst findITerm [expr {[$master getName] eq $partition_master ? "gclk" : "clk"}]]
  if {$pin eq "NULL" || [$pin getNet] ne $clock_net} {
    puts "Error: the clock pin of [$inst getName] is not on gclk"
    exit 1
  }
  $pin disconnect
  if {[$master getName] eq $partition_master} {
    lappend partition_pins $pin
  } else {
    lappend sram_pins $pin
  }
}
puts "cts: [llength $sram_pins] SRAM and [llength $partition_pins] partition clock pins off gclk"

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# -----------------------------------------------------------------------------
# Macro clocks on the register tree
# -----------------------------------------------------------------------------
# Each macro is fed from the net of the ungated tree whose arrival at the slow
# corner gives it its target, through a buffer of its own beside that net's
# driver, so that the wire to the macro loads the new net alone. A partition's
# registers are clocked at its pin arrival plus the clock tree path of its
# Liberty, taken as the middle of the early and late values, and that sum is
# held to the mean arrival at the top's registers. The SRAMs are clocked
# sram_clock_advance ahead of that mean.
set ::clock_tree_built 1
estimate_parasitics -placement

proc center {rect} {
  return [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
}

proc clock_tree_path {liberty pin_name} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin_name\")" $text]
  set block [string range $text $start [string first "pin(" $text [expr {$start + 4}]]]
  set values {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.\]+)\"" $block -> value]} {
      puts "Error: $liberty gives $pin_name no $kind clock tree path"
      exit 1
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

set partition_view [lsearch -inline -regexp $libraries "${partition_master}_SS_\[^/\]*\\.lib\$"]
if {$partition_view eq ""} {
  puts "Error: no slow view of $partition_master in $::env(LIBRARY_LIST)"
  exit 1
}
set partition_delay(slow) [clock_tree_path $partition_view gclk]
set partition_delay(fast) [clock_tree_path [string map {_SS_ _FF_} $partition_view] gclk]
foreach corner {slow fast} {
  puts [format "cts: %s mean register arrival %.1f ps, partition clock tree path %.1f ps" \
    $corner [mean_clock_arrival gclk $corner] $partition_delay($corner)]
}

# Each macro clock pin with its buffer and its lead over the mean at each
# corner
set macros {}
foreach pin $sram_pins {
  lappend macros [list $pin BUFx4_ASAP7_75t_L $sram_clock_advance $sram_clock_advance]
}
foreach pin $partition_pins {
  lappend macros [list $pin BUFx12_ASAP7_75t_L $partition_delay(slow) $partition_delay(fast)]
}

# Taps: every net of the ungated tree, with its driver and arrival
proc collect_taps {} {
  global clock_net
  set taps {}
  set nets [list $clock_net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "OUTPUT"} {
        set name [$inst getName]/[[$iterm getMTerm] getName]
        lappend taps [list $net $inst [get_property [get_pins $name] arrival_max_rise]]
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $taps
}
set taps [collect_taps]

# -----------------------------------------------------------------------------
# Clock gates to taps that clock their registers at the mean
# -----------------------------------------------------------------------------
# The tree builder balances each gated branch with its gate where placement
# put it, and then repair_clock_nets strings repeaters along the long wires.
# In top-cts-11 the ag and pa gates hung on a leaf 190 um south of them
# through three repeaters, and ag_clk reached its registers at 929 ps (slow)
# once routed, against a mean of 727 ps (top-drt-07); 14 of the 84 gates
# stood over 60 um from their driver. A scratch trial that moved those 14 to
# near taps took setup at global route from -509.3 ps to -307.9 ps
# (top-cts-12). So a gate moves when its registers' mean arrival lies more
# than rehang_tolerance off the mean of all registers, or when its driver
# stands more than rehang_reach away. It goes to the tap within
# rehang_radius whose estimated arrival at the gate (the tap's arrival and
# 0.2 ps/um of wire) is nearest to the gate's own arrival less that error.
# The distance is taken to the tree buffer ahead of the gate's repeaters. An
# early or late gate moves only if that gains rehang_gain, a far one only if
# the tap misses by no more than the error or rehang_tolerance. Taps
# driven by repeaters are left out, and a tap takes at most rehang_share
# gates a round, since a first version piled twenty on one buffer and made
# it late. The repeaters that a move leaves without loads are removed. Two
# rounds.
set rehang_tolerance 30
set rehang_radius    60
set rehang_gain      10
set rehang_reach     60
set rehang_share     4

proc repeater {inst} {
  return [regexp {^(wire|max_length)\d} [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pin_distance {a b} {
  lassign [center [$a getBBox]] ax ay
  lassign [center [$b getBBox]] bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# Clock pins of the registers below a gate, through its buffers
proc gated_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc rehang_gates {round} {
  global block taps rehang_tolerance rehang_radius rehang_gain rehang_reach rehang_share
  lassign [::clock_arrival::measure gclk] name pins means
  set mean [sta::time_sta_ui [dict get $means slow]]
  set arrival [dict create]
  dict for {pin corners} $pins {
    dict set arrival [sta::sta_to_db_pin $pin] [sta::time_sta_ui [dict get $corners slow]]
  }
  set moved 0
  set upstream {}
  set taken [dict create]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set sum 0.0
    set count 0
    foreach sink [gated_sinks $gate] {
      if {[dict exists $arrival $sink]} {
        set sum [expr {$sum + [dict get $arrival $sink]}]
        incr count
      }
    }
    if {!$count} {
      puts "Error: no register arrival below [$gate getName]"
      exit 1
    }
    set error [expr {$sum / $count - $mean}]
    set clk [$gate findITerm CLK]
    set source [driver_of [$clk getNet]]
    while {[repeater $source]} {
      set source [driver_of [[$source findITerm A] getNet]]
    }
    set far [expr {[pin_distance $gate $source] > $rehang_reach}]
    if {abs($error) <= $rehang_tolerance && !$far} {
      continue
    }
    set clk_pin [get_pins -quiet [$gate getName]/CLK]
    if {[llength $clk_pin] != 1} {
      puts "Error: no timing pin for [$gate getName]/CLK"
      exit 1
    }
    set aim [expr {[get_property $clk_pin arrival_max_rise] - $error}]
    set best ""
    foreach tap $taps {
      lassign $tap net driver tap_arrival
      if {[repeater $driver]} {
        continue
      }
      set distance [pin_distance $gate $driver]
      if {$distance > $rehang_radius || ([dict exists $taken $net] && [dict get $taken $net] >= $rehang_share)} {
        continue
      }
      set miss [expr {abs($tap_arrival + 0.2 * $distance - $aim)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $net $driver $distance]
      }
    }
    if {$best eq "" || [lindex $best 0] > ($far ? max($rehang_tolerance, abs($error)) : abs($error) - $rehang_gain)} {
      puts [format "cts: round %d, %s stays, registers %+.1f ps off the mean" $round [$gate getName] $error]
      continue
    }
    lassign $best miss net driver distance
    if {$net eq [$clk getNet]} {
      continue
    }
    puts [format "cts: round %d, %s to %s (%.0f um), registers %+.1f ps off the mean, %.1f ps estimated left" \
      $round [$gate getName] [$driver getName] $distance $error $miss]
    # Repeaters ahead of the gate, nearest first
    set source [$clk getNet]
    while {1} {
      set driver [driver_of $source]
      if {$driver eq "" || ![repeater $driver] || [lsearch -exact $upstream $driver] >= 0} {
        break
      }
      lappend upstream $driver
      set source [[$driver findITerm A] getNet]
    }
    $clk disconnect
    $clk connect $net
    dict incr taken $net
    incr moved
  }
  # The repeaters that led to a moved gate, where they now drive nothing
  set removed 1
  while {$removed} {
    set removed 0
    set left {}
    foreach inst $upstream {
      set output [[$inst findITerm Y] getNet]
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads} {
        lappend left $inst
      } else {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set removed 1
      }
    }
    set upstream $left
  }
  return $moved
}

for {set round 1} {$round <= 2} {incr round} {
  set moved [rehang_gates $round]
  puts "cts: round $round moved $moved clock gates"
  estimate_parasitics -placement
  repair_clock_nets
  estimate_parasitics -placement
  set taps [collect_taps]
}

# A tap is chosen by an estimate of the delay from it to the pin: 35 ps for
# the buffer and for each repeater, one repeater every 100 um, and 0.2 ps/um
# of wire. The taps near a macro lie 30 to 90 ps apart and the estimate is
# off by up to 100 ps, so each macro is aimed 20 ps early, a late one is moved
# to an earlier tap once, and an early one gets pad buffers in front of its
# own buffer.
#
# An SRAM takes only taps within sram_tap_reach while there are any. Chosen
# by the estimate alone, the descriptor macro hung on a tap 400 um south of
# it, and its clock crossed the north half through four repeaters: 327 ps
# once routed, so that it was clocked 154 ps after the registers it feeds
# (top-signoff-10). A partition, whose own tree takes 279 ps, needs an
# early tap, and none stands near its pin: with the same reach u_part0 and
# u_part3 were clocked 205 and 164 ps late (top-cts-18, not taken).
set sram_tap_reach 100

proc nearest_tap {pin aim} {
  global taps sram_tap_reach partition_master
  set reach [expr {[[[$pin getInst] getMaster] getName] eq $partition_master ? "" : $sram_tap_reach}]
  lassign [center [$pin getBBox]] x y
  set best ""
  set best_near ""
  foreach tap $taps {
    lassign $tap net driver arrival
    lassign [center [$driver getBBox]] driver_x driver_y
    set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    set estimate [expr {$arrival + 35 + 35 * int($distance / 100) + 0.2 * $distance}]
    if {$best eq "" || abs($estimate - $aim) < abs([lindex $best 1] - $aim)} {
      set best [list $tap $estimate $distance]
    }
    if {$reach ne "" && $distance <= $reach &&
        ($best_near eq "" || abs($estimate - $aim) < abs([lindex $best_near 1] - $aim))} {
      set best_near [list $tap $estimate $distance]
    }
  }
  return [expr {$best_near ne "" ? $best_near : $best}]
}

proc macro_error {macro corner} {
  lassign $macro pin buffer lead(slow) lead(fast)
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  set arrival [get_property [get_pins $name] [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
  return [expr {$arrival + $lead($corner) - [mean_clock_arrival gclk $corner]}]
}

# Repeaters between a macro's buffer and its pin, which a move leaves astray
proc strip_repeaters {buffer pin} {
  set net [[$buffer findITerm Y] getNet]
  while {[$pin getNet] ne $net} {
    set repeater ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set repeater [$iterm getInst]
      }
    }
    set next [[$repeater findITerm Y] getNet]
    foreach iterm [$next getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $next
  }
}

# A buffer of the given master, made in the database (the resizer refuses to
# insert one once parasitics are estimated), between net and a new net
proc chain_buffer {master name net location} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc refresh_clock {} {
  estimate_parasitics -placement
  repair_clock_nets
  estimate_parasitics -placement
}

# Each macro's clock pin also gets a buffer of its own beside it. The
# global router routes a net that ends on a clock pin on the signal layers
# (see "Registers on the tree's inner nets" below), so without it the wire
# from the macro's buffer at its tap to the pin ran on M2 to M5: up to 161 um
# there for a staging SRAM (top-grt-25). With the pin buffer that wire ends
# on a buffer and is routed on the clock layers, and the net on the signal
# layers is a few microns long. The pin buffers are in place before the
# macros are moved and padded, so those steps measure their delay.
set mean_slow [mean_clock_arrival gclk slow]
set macro_buffers {}
set macro_estimates {}
set pin_buffer_inputs {}
set index 0
foreach macro $macros {
  lassign $macro pin master lead
  lassign [nearest_tap $pin [expr {$mean_slow - $lead - 20}]] tap estimate distance
  lassign $tap net driver arrival
  set buffer [chain_buffer $master clkbuf_macro_$index $net [center [$driver getBBox]]]
  set pin_buffer [chain_buffer $master clkbuf_macro_pin_$index [[$buffer findITerm Y] getNet] [center [$pin getBBox]]]
  $pin connect [[$pin_buffer findITerm Y] getNet]
  lappend pin_buffer_inputs [$pin_buffer findITerm A]
  lappend macro_buffers $buffer
  lappend macro_estimates $estimate
  puts [format "cts: %s behind clkbuf_macro_%d on %s (%.1f ps), %.0f um, %.1f ps estimated" \
    [[$pin getInst] getName] $index [$net getName] $arrival $distance $estimate]
  incr index
}

# Late macros to an earlier tap
refresh_clock
set index 0
foreach macro $macros buffer $macro_buffers estimate $macro_estimates pin_input $pin_buffer_inputs {
  set error [macro_error $macro slow]
  if {$error >= 10} {
    set pin [lindex $macro 0]
    lassign [nearest_tap $pin [expr {$estimate - $error - 20}]] tap
    lassign $tap net driver arrival
    set input [$buffer findITerm A]
    if {$net ne [$input getNet]} {
      strip_repeaters $buffer $pin_input
      $input disconnect
      $input connect $net
      $buffer setLocation {*}[center [$driver getBBox]]
      puts [format "cts: %s moved to %s (%.1f ps) for %+.1f ps" [$buffer getName] [$net getName] $arrival $error]
    }
  }
}

# Early macros get pads, first at 20 ps each and then at the delay measured
set pad_master BUFx2_ASAP7_75t_L
set pads 0
array set pad_delay {}
array set pad_count {}
for {set round 1} {$round <= 2} {incr round} {
  refresh_clock
  foreach macro $macros buffer $macro_buffers {
    set name [$buffer getName]
    set error [macro_error $macro slow]
    if {[info exists pad_count($name)] && $pad_count($name)} {
      set pad_delay($name) [expr {max(5.0, ($error - $last_error($name)) / $pad_count($name))}]
    } else {
      set pad_delay($name) 20.0
    }
    set last_error($name) $error
    set pad_count($name) 0
    if {$error > -10} {
      continue
    }
    set count [expr {int(round(-$error / $pad_delay($name)))}]
    set input [$buffer findITerm A]
    set net [$input getNet]
    for {set i 0} {$i < $count} {incr i} {
      set pad [chain_buffer $pad_master clkbuf_pad_$pads $net [center [$buffer getBBox]]]
      set net [[$pad findITerm Y] getNet]
      incr pads
    }
    $input disconnect
    $input connect $net
    set pad_count($name) $count
    puts [format "cts: round %d, %d pads before %s for %+.1f ps" $round $count $name $error]
  }
}
refresh_clock

# -----------------------------------------------------------------------------
# Registers on the tree's inner nets
# -----------------------------------------------------------------------------
# The global router keeps a clock net on the clock layers only while no
# register clock pin hangs on it; a net with one is routed as a leaf net on
# the signal layers. The tree builder and the wire repair leave a register
# now and then on a net that drives tree buffers. In top-grt-24 the three
# such nets had no wire on M6 or M7, while every net that drove buffers and
# clock gates alone ran on them. One, the pa_clk branch's net to its 12 leaf
# buffers, took 284 um of M2 to M5, and the stage to its leaf buffers went
# from 69 ps at placement to 174 ps (slow), so that the return path's
# registers on that branch were clocked 230 to 310 ps off their neighbours:
# -335.1 ps setup and -160.8 ps hold. So each register on a net that also
# feeds the tree gets a clock buffer of its own beside it, and the inner net
# drives the tree alone.
set register_masters {DFF* SDF* ASYNC_DFF* DHL* DLL*}
proc is_register_clock {iterm} {
  global register_masters
  if {[[$iterm getMTerm] getName] ne "CLK"} {
    return 0
  }
  set master [[$iterm getInst] getMaster]
  foreach pattern $register_masters {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}
proc drives_tree {iterm} {
  set inst [$iterm getInst]
  foreach output {Y GCLK} {
    set pin [$inst findITerm $output]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}
set isolated 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set tree 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_register_clock $iterm]} {
      lappend registers $iterm
    } elseif {[drives_tree $iterm]} {
      incr tree
    }
  }
  if {$tree == 0} {
    continue
  }
  foreach iterm $registers {
    set register [$iterm getInst]
    $iterm disconnect
    set buffer [chain_buffer BUFx4_ASAP7_75t_L clkbuf_sink_$isolated $net [center [$register getBBox]]]
    $iterm connect [[$buffer findITerm Y] getNet]
    puts "cts: [$register getName] off [$net getName] ($tree tree loads) behind [$buffer getName]"
    incr isolated
  }
}
puts "cts: $isolated registers moved off inner clock nets"
refresh_clock

# -----------------------------------------------------------------------------
# Constraints with the built tree
# -----------------------------------------------------------------------------
# The port budgets now count from the mean arrival at the top's registers.
read_constraints
estimate_parasitics -placement
corner_slack 4_cts_tree
report_clock_skew -digits 1

proc macro_balance {} {
  global macros
  foreach corner {slow fast} {
    foreach macro $macros {
      puts [format "cts: %s %s %+.1f ps from its target" $corner [[[lindex $macro 0] getInst] getName] \
        [macro_error $macro $corner]]
    }
  }
}
macro_balance

# -----------------------------------------------------------------------------
# Timing repair at both corners
# -----------------------------------------------------------------------------
# Every input port counts from the mean arrival with a minimum of 0, so the
# return, passing bus and load-store registers need hold delay at the fast
# corner, as the partition's broadcast registers do.
set hold_margin 5

# Long nets are buffered by length as well as by slew and capacitance. The
# partition's timing view gives its input pins no slew limit, so repair saw
# only the driver of a broadcast net: 2,136 nets drive pins of two or more
# partitions, and once routed 2,116 of them reached a partition pin with
# more than 0.32 ns of slew, up to 2.2 ns (top-signoff-10). The routes came
# out 1.8 times the estimated length, so the limit is 100 um, not the 151
# um that repair_design suggests.
#
# The passing bus nets run about 140 um from stage to channel repeater, as
# planned, and are kept out of the length repair: its buffers would fall
# over a partition, where there are no rows. With them in, repair put
# 11,531 buffers on 9,021 nets (top-cts-17, stopped), and 7,703 on 5,203
# without them (top-cts-18).
set max_wire_length 100
set band_nets {}
foreach inst [$block getInsts] {
  if {[string match band_rep_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend band_nets $net
      }
    }
  }
}
puts "cts: [llength $band_nets] passing bus nets kept out of the length repair"
repair_design -max_wire_length $max_wire_length
foreach net $band_nets {
  $net setDoNotTouch 0
}
repair_timing -setup -repair_tns 100 -verbose

# Hold repair may use the delay cells, which the platform bars with its
# other fractional-drive cells. Built of BUFx2 alone, the 14,137 hold
# buffers of top-cts-07 put five to eight on every passing bus input and
# filled the north band, where the router left most of its violations
# (top-signoff-06). HB4xp67 gives about two and a half times the delay of
# BUFx2 at the fast corner for 1.4 times its area.
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose
set_dont_use $delay_cells

# A hold repair inserts one cell type only, and skips an endpoint whose
# setup slack is below that cell's delay. The delay cells alone left hold
# at -52.2 ps slow and -39.5 ps fast (top-cts-10), so BUFx2 mends the rest.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db $::env(OUT_ODB)

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
stage_report
macro_balance
report_clock_latency -include_internal_latency -digits 1
