# Revision 2 netlist patch, placement, clock and reset leaves and scan splice on the released top

set results $::env(RESULTS_DIR)
set start $::env(WFE_ECO_START)
set start_sdc [file rootname $start].sdc
foreach file [list $start $start_sdc $::env(WFE_TIMING_SDC)] {
  if {![file exists $file]} {
    utl::error FLW 700 "eco: missing $file"
  }
}

# Slow corner only, where the clock leaves are balanced
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $start
set ::wfe_single_corner slow
source $::env(LAYER_PARASITICS_FILE)
unset -nocomplain ::env(WFE_FLOW_SDC)
set ::clock_tree_built 1
read_sdc $::env(WFE_TIMING_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit 8
set ::eco_cells {}
set ::anchors {}

# Start state: every cell's place and every net's pins
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

# Registers whose names, without the escapes, match a pattern with one index group: {index inst} pairs, checked
# for count, master and each index once
proc registers {pattern count {master {^sg13g2_sdfrbpq_\d+$}}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]] -> index]} {
      if {![regexp $master [[$inst getMaster] getName]]} {
        utl::error FLW 701 "eco: [$inst getName] is a [[$inst getMaster] getName], not $master"
      }
      lappend found [list $index $inst]
    }
  }
  set indexes [lsort -unique [lmap entry $found {lindex $entry 0}]]
  if {[llength $found] != $count || [llength $indexes] != $count} {
    utl::error FLW 702 "eco: [llength $found] cells match $pattern, expected $count"
  }
  return [lsort -index 0 -dictionary $found]
}

proc register {pattern} {
  return [lindex [registers "(${pattern})" 1] 0 1]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 703 "eco: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# The net itself, or a copy behind buffers, that can take one more load
proc with_room {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set candidate [lindex $nets $index]
    if {[load_count $candidate] < $::fanout_limit} {
      return $candidate
    }
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$iterm isInputSignal] && \
            [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [pin_net $inst X]
      }
    }
  }
  utl::error FLW 704 "eco: no copy of [$net getName] can take another load"
}

# New gate on the given inputs, driving a net of its own, which it returns
proc gate {master name inputs} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 705 "eco: cannot create $name ($master)"
  }
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect [with_room $net]
  }
  set output [odb::dbNet_create $::block ${name}_net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  lappend ::eco_cells $inst
  return $output
}

# New gate between a register's D pin and the net that drove it; the old net joins at old_pin. The gate is
# placed between the register and the old driver, since the old path is the longer one.
proc gate_ahead {register master name old_pin inputs} {
  set d [$register findITerm D]
  set old [$d getNet]
  $d disconnect
  set output [gate $master $name [list $old_pin $old {*}$inputs]]
  $d connect $output
  dict set ::anchors [[$output getFirstOutput] getInst] [list $register [[$old getFirstOutput] getInst]]
}

# Host side
set read_data [registers {^u_regs/read_data\[(\d+)\]\$} 32]
set read_error [register {^u_regs/read_error\$}]
set write_error [register {^u_regs/write_error\$}]
set read_done [register {^u_regs/read_done\$}]
set write_done [register {^u_regs/write_done\$}]
set read_request [register {^u_axi/read_request\$}]
set write_request [register {^u_axi/write_request\$}]
set read_address [registers {^u_axi/read_address\[(\d+)\]\$} 14]
set write_address [registers {^u_axi/write_address\[(\d+)\]\$} 14]
foreach entry $read_address {
  set read_bit([lindex $entry 0]) [pin_net [lindex $entry 1] Q]
}
foreach entry $write_address {
  set write_bit([lindex $entry 0]) [pin_net [lindex $entry 1] Q]
}

# Synthesis encodes the request state one-hot, and its idle bit, the only one that resets to 1, is held
# inverted in a flop that resets to 0: its Q is high while a request is served.
set serve_state [registers {^u_regs/serve_state\[(\d+)\]\$} 4]
set idle_flop [register {^u_regs/serve_state\[\d+\]\$_DFF_PN1_$}]
set busy [pin_net $idle_flop Q]

# The other three state bits, told apart by the registers in their next state's fan-in: only the submit state
# waits for u_slots' submit_done, and only the slot read state is entered from a read alone, with no write
# address in its fan-in. The new terms below take a request only where none of the states whose branches
# assign the same registers is set. In every legal (one-hot) state that is the idle state, and so the RTL;
# in the states that the encoding never reaches, it is the choice that the synthesis of the patched RTL made,
# which the equivalence check compares too (a slot read or a wave access outranks a read, a submission or a
# wave access a write). Gated by the idle bit alone, the patch passed in every legal state and failed the
# check on all 34 changed registers.
proc fanin_registers {net} {
  set seen [dict create]
  set found [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      dict set found [string map {\\ {}} [$inst getName]] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [dict keys $found]
}
set state_bits {}
foreach entry $serve_state {
  set flop [lindex $entry 1]
  if {$flop eq $idle_flop} {
    continue
  }
  set fanin [fanin_registers [pin_net $flop D]]
  set submit [expr {[lsearch -glob $fanin {u_slots/submit_done$*}] >= 0}]
  set write [expr {[lsearch -glob $fanin {u_axi/write_address*}] >= 0}]
  set kind [expr {$submit ? "submit" : ($write ? "wave" : "slot")}]
  if {[dict exists $state_bits $kind]} {
    utl::error FLW 734 "eco: two request state bits look like the $kind state"
  }
  dict set state_bits $kind [pin_net $flop Q]
  utl::info FLW 735 "eco: request state [$flop getName] is the $kind state"
}

# Slot table side
# The frame-end work state is one-hot too. The update state follows the decide state in every case and is
# entered from no other, so the decide bit is the one whose Q alone drives another state bit's D.
set work_state [registers {^u_slots/work_state\[(\d+)\]\$} 7]
proc through_buffers {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
}
set decide {}
foreach entry $work_state {
  set source [through_buffers [pin_net [lindex $entry 1] D]]
  foreach other $work_state {
    if {$source eq [pin_net [lindex $other 1] Q]} {
      lappend decide [lindex $other 1]
    }
  }
}
if {[llength $decide] != 1} {
  utl::error FLW 706 "eco: [llength $decide] work state bits drive another bit's D alone, expected the decide bit"
}
set decide [pin_net [lindex $decide 0] Q]
set collision [registers {^u_slots/collision\[(\d+)\]\$} 32]
set entry_gates [registers {^u_slots/g_entry\[(\d+)\]\.u_entry_gate/u_cell$} 32 {^sg13g2_slgcp_1$}]
utl::info FLW 707 "eco: found 32 read_data, read_error, write_error, the request state, 28 address bits, the\
  decide bit [lindex [split [[[$decide getFirstOutput] getInst] getName] /] end], 32 collision flags and 32 entry gates"

# Request decode
# take_read and take_write as the register file decodes them; 0x074 is index 0x01D (address bits 6, 5, 4 and
# 2 set, the rest clear), and the ID is index 0.
set write_pending [gate sg13g2_xor2_1 eco_write_pending [list A [pin_net $write_request Q] B [pin_net $write_done Q]]]
set read_idle [gate sg13g2_xnor2_1 eco_read_idle [list A [pin_net $read_request Q] B [pin_net $read_done Q]]]
set read_held [gate sg13g2_or4_1 eco_read_held [list A $busy B [dict get $state_bits slot] \
  C [dict get $state_bits wave] D $write_pending]]
set take_read [gate sg13g2_nor2_1 eco_take_read [list A $read_held B $read_idle]]
set write_held [gate sg13g2_or3_1 eco_write_held [list A $busy B [dict get $state_bits submit] \
  C [dict get $state_bits wave]]]
set take_write [gate sg13g2_nor2b_1 eco_take_write [list A $write_held B_N $write_pending]]

# Address bits 15 to 7 and bit 3 clear, the part that index 0 and index 0x01D share
proc shared_clear {prefix bits} {
  upvar 1 $bits bit
  set clear_15_12 [gate sg13g2_nor4_1 ${prefix}_clear_15_12 [list A $bit(15) B $bit(14) C $bit(13) D $bit(12)]]
  set clear_11_8 [gate sg13g2_nor4_1 ${prefix}_clear_11_8 [list A $bit(11) B $bit(10) C $bit(9) D $bit(8)]]
  set clear_7_3 [gate sg13g2_nor2_1 ${prefix}_clear_7_3 [list A $bit(7) B $bit(3)]]
  return [gate sg13g2_and3_1 ${prefix}_shared_clear [list A $clear_15_12 B $clear_11_8 C $clear_7_3]]
}
set read_shared [shared_clear eco_read read_bit]
set read_select [gate sg13g2_and2_1 eco_read_select [list A $take_read B $read_shared]]
set read_id_low [gate sg13g2_nor4_1 eco_read_id_low [list A $read_bit(6) B $read_bit(5) C $read_bit(4) D $read_bit(2)]]
set read_collided_low [gate sg13g2_and4_1 eco_read_collided_low \
  [list A $read_bit(6) B $read_bit(5) C $read_bit(4) D $read_bit(2)]]
set load_id [gate sg13g2_and2_1 eco_load_id [list A $read_select B $read_id_low]]
# The read of 0x074 reaches the 32 read_data D pins, so the decode has four copies of eight loads (read_error
# takes a NAND of its own, below)
set load_collided {}
for {set copy 0} {$copy < 4} {incr copy} {
  lappend load_collided [gate sg13g2_and2_1 eco_load_collided_$copy [list A $read_select B $read_collided_low]]
}

set write_shared [shared_clear eco_write write_bit]
set write_collided_low [gate sg13g2_and4_1 eco_write_collided_low \
  [list A $write_bit(6) B $write_bit(5) C $write_bit(4) D $write_bit(2)]]
set write_collided [gate sg13g2_and3_1 eco_write_collided [list A $take_write B $write_shared C $write_collided_low]]

# COLLIDED bits
# collided_bits[s] <= (collided_bits[s] | collision[s] & collect_done) & ~allocate_mask[s], where collect_done is
# the decide bit and allocate_mask[s] the enable of slot s's entry clock gate. The decide bit reaches the 32
# gates through four buffers.
set collect_done {}
for {set copy 0} {$copy < 4} {incr copy} {
  lappend collect_done [gate sg13g2_buf_2 eco_collect_done_$copy [list A $decide]]
}
set flops {}
foreach entry $collision gate_entry $entry_gates {
  lassign $entry slot flag
  set name "u_regs/collided_bits\\\[$slot\\\]\$_DFF_PN0_"
  set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] $name]
  if {$flop eq "NULL"} {
    utl::error FLW 708 "eco: cannot create $name"
  }
  lappend ::eco_cells $flop
  lappend flops $flop
  set bit [odb::dbNet_create $block "u_regs/collided_bits\\\[$slot\\\]"]
  [$flop findITerm Q] connect $bit
  set allocate [pin_net [lindex $gate_entry 1] GATE]
  set held [gate sg13g2_a21oi_1 eco_collided_hold_$slot [list A1 [pin_net $flag Q] \
    A2 [lindex $collect_done [expr {$slot / 8}]] B1 $bit]]
  [$flop findITerm D] connect [gate sg13g2_nor2_1 eco_collided_next_$slot [list A $held B $allocate]]
}

# Read path
# read_data[i] gains load_collided & collided_bits[i], and the ID bits change from 01 to 10: bit 0 is cleared
# and bit 1 set by the ID read. Release 1.1 loaded zero on a read of 0x074 and answered it with SLVERR.
foreach entry $read_data {
  lassign $entry index register
  set select [lindex $load_collided [expr {$index / 8}]]
  set bit [pin_net [lindex $flops $index] Q]
  if {$index == 0} {
    gate_ahead $register sg13g2_nor2b_1 eco_read_id_clear B_N [list A $load_id]
  } elseif {$index == 1} {
    gate_ahead $register sg13g2_or2_1 eco_read_id_set A [list B $load_id]
  }
  gate_ahead $register sg13g2_a21o_1 eco_read_data_$index B1 [list A1 $select A2 $bit]
}
# read_error's D path starts at the aclk request register and was the ECO's worst setup path: behind a
# sg13g2_nor2b_1 (its inverted input on the old D net) it missed by 0.034 ns at slow once routed. The old D net
# therefore enters an AND gate, and the read's decode arrives inverted from a NAND of its own.
set read_error_keep [gate sg13g2_nand2_1 eco_read_error_keep [list A $read_select B $read_collided_low]]
gate_ahead $read_error sg13g2_and2_1 eco_read_error A [list B $read_error_keep]
gate_ahead $write_error sg13g2_nor2b_1 eco_write_error B_N [list A $write_collided]
utl::info FLW 709 "eco: [llength $::eco_cells] cells for the register, its read path and the decode"

# Placement
# Each new cell starts at the mean position of the placed cells on its nets (a gate ahead of a D pin between the
# register and its old driver), in three rounds so that the cells between new ones settle too, and joins the
# control block's region. Legalization moves only the new cells. The control block's fill cells come out for
# it and go back wherever no new cell stands, so only the fill under a new cell is removed. The global routing
# stage takes the placement regions out, so on a routed database the control block's region is made again
# from the floorplan for the legalization, and taken out after it.
source [file join [file dirname [info script]] .. wfe plan.tcl]
set ::control [$block findGroup control]
set made_region [expr {$::control eq "NULL"}]
if {$made_region} {
  set region [odb::dbRegion_create $block eco_control]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $plan::core_x] [ord::microns_to_dbu $plan::control_y] \
    [ord::microns_to_dbu [expr {$plan::quad_x - $plan::halo}]] [ord::microns_to_dbu $plan::core_top]
  set ::control [odb::dbGroup_create $region eco_control]
}
set ::removed_fill {}

proc place_near {inst} {
  set cells {}
  if {[dict exists $::anchors $inst]} {
    set cells [dict get $::anchors $inst]
  } else {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET}} {
        lappend cells {*}[lmap other [$net getITerms] {$other getInst}]
      }
    }
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach cell $cells {
    if {$cell ne $inst && [$cell isPlaced]} {
      lassign [$cell getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
}

# New cells clear of the release's wires
# The release's router ran other nets' Metal2, and now and then a Metal1 patch, over fill cells. The route stage
# holds every unchanged net as it is, so a new cell under another net's Metal1 would short, and a pin under
# other nets' Metal2 has no access: on a trial that left the new cells on the sites that legalization gave them,
# 117 of 172 had such a pin, and the route of the changed nets stood at 491 markers (434 Metal2 shorts) when
# stopped. So each new cell that ::eco_site_clear (sites.tcl) does not find clear moves to the nearest clear
# free site in the control block, before the clock leaves are balanced. Nets whose pins have changed lose their
# wires at the end and are left out of the index; the nets that change later (the leaves' source nets) are in
# it, which only makes the rule stricter.
source [file join [file dirname [info script]] route_wire.tcl]
set ::eco_reach 150.0
source [file join [file dirname [info script]] sites.tcl]
# Centre of a cell in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc clear_of_wires {cells} {
  set block [ord::get_db_block]
  set ::eco_wire_skip {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists ::pins_before($name)] || $::pins_before($name) ne [net_pins $net]} {
      dict set ::eco_wire_skip $name 1
    }
  }
  set ::eco_bounds [lmap box [[$::control getRegion] getBoundaries] {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set start [clock seconds]
  ::eco_index_rows
  ::eco_index_wires
  set moved {}
  foreach inst $cells {
    if {[::eco_site_clear $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [centre $inst] centre_x centre_y
    ::eco_place $inst $centre_x $centre_y
    lassign [$inst getLocation] new_x new_y
    lappend moved [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]
  }
  if {[llength $::eco_fillers_removed]} {
    utl::error FLW 730 "eco: a clear site outside the control block's free sites took fill cells\
      ([lrange $::eco_fillers_removed 0 4])"
  }
  set mean [expr {[llength $moved] ? [::tcl::mathop::+ {*}$moved] / [llength $moved] : 0.0}]
  utl::info FLW 731 [format "eco: %d of %d new cells moved to sites clear of the release's wires, %.1f um on average,\
    %.1f um at most (%d s)" [llength $moved] [llength $cells] $mean \
    [expr {[llength $moved] ? [tcl::mathfunc::max {*}$moved] : 0.0}] [expr {[clock seconds] - $start}]]
  unset ::eco_wire_tiles
}

proc legalize {cells} {
  set block [ord::get_db_block]
  set moving {}
  foreach inst $cells {
    dict set moving $inst 1
    $::control addInst $inst
  }
  set boxes [[$::control getRegion] getBoundaries]
  set fill {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set cell [$inst getBBox]
    foreach box $boxes {
      if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
        lappend fill [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  clear_of_wires $cells

  # New cells by row, for the fill's return
  set rows {}
  foreach inst $::eco_cells {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set returned 0
  foreach entry $fill {
    lassign $entry name master location orient status
    lassign $location x y
    set covered 0
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        if {$x < [lindex $span 1] && $x + [$master getWidth] > [lindex $span 0]} {
          set covered 1
          break
        }
      }
    }
    if {$covered} {
      lappend ::removed_fill "$name [$master getName]"
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr returned
  }
  utl::info FLW 711 "eco: [llength $cells] cells legalized, [expr {[llength $fill] - $returned}] fill cells under them removed"
}

foreach round {1 2 3} {
  foreach inst $::eco_cells {
    place_near $inst
  }
}
foreach inst $::eco_cells {
  if {![$inst isPlaced]} {
    utl::error FLW 728 "eco: [$inst getName] has no placed cell on its nets"
  }
}
legalize $::eco_cells
set logic_count [llength $::eco_cells]

# Groups of eight flops for the leaves, split at the middle of the wider side
proc split_flops {insts} {
  if {[llength $insts] <= 8} {
    return [list $insts]
  }
  set points [lmap inst $insts {list {*}[centre $inst] $inst}]
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_flops [lrange $sorted 0 [expr {$half - 1}]]] [split_flops [lrange $sorted $half end]]]
}
set groups [split_flops $flops]
set sum_x 0
set sum_y 0
foreach flop $flops {
  lassign [centre $flop] x y
  incr sum_x $x
  incr sum_y $y
}
set middle_x [expr {$sum_x / [llength $flops]}]
set middle_y [expr {$sum_y / [llength $flops]}]

# Whether a net's wire has a shape or via on TopMetal1 or TopMetal2, which the ECO keeps as released. The
# changed nets are routed again on Metal2 to Metal5 (route_nets.tcl).
set ::kept_layers {TopMetal1 TopMetal2}
proc on_kept_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[$layer getName] in $::kept_layers} {
      return 1
    }
  }
  return 0
}

# Of the candidate nets with room and no wire on the kept layers, the one whose driver lies nearest to a point
proc nearest_with_room {candidates x y} {
  set best ""
  foreach net $candidates {
    if {[load_count $net] >= $::fanout_limit || [$net getFirstOutput] eq "NULL" || [on_kept_layers $net]} {
      continue
    }
    lassign [centre [[$net getFirstOutput] getInst]] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    utl::error FLW 712 "eco: no candidate net has room for another load"
  }
  return [lindex $best 1]
}

# Leaf buffer at the centre of a group, on a source net, driving one pin of each flop in the group
proc leaf {master name source group pin} {
  set sum_x 0
  set sum_y 0
  foreach flop $group {
    lassign [centre $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$buffer findITerm A] connect [nearest_with_room $source $x $y]
  set net [odb::dbNet_create $::block ${name}_net]
  [$buffer findITerm X] connect $net
  foreach flop $group {
    [$flop findITerm $pin] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::eco_cells $buffer
  return $buffer
}

# Rise arrival at the slow corner in ns
proc arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    utl::error FLW 713 "eco: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [expr {[$path arrival] * 1e9}]
}
proc mean_arrival {iterms} {
  sta::worst_slack_cmd max
  return [expr {[tcl::mathop::+ {*}[lmap iterm $iterms {arrival $iterm}]] / [llength $iterms]}]
}

# Nets below a driver's net, through buffers, as far as the clock or reset pins
proc buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && \
            [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [pin_net $inst X]
      }
    }
  }
  return $nets
}

# Clock leaves
# The new flops hang on the control tap's own (ungated) tree: four leaves of eight flops, each on the nearest
# net of that tree that can take a load and is early enough, with sg13g2_buf_2 delay buffers ahead of it until
# its flops reach the tree's mean arrival, as the tap balance measures a branch: every register clock pin below
# the tap, at the slow corner.
set tap [$block findInst clock_control_tap]
if {$tap eq "NULL"} {
  utl::error FLW 714 "eco: no clock_control_tap"
}
set branch [buffered_nets [pin_net $tap X]]
set sinks {}
set leaf_masters {}
foreach net $branch {
  set found 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend sinks $iterm
      set found 1
    }
  }
  if {$found} {
    dict incr leaf_masters [[[[$net getFirstOutput] getInst] getMaster] getName]
  }
}
if {[llength $sinks] == 0} {
  utl::error FLW 715 "eco: no register below clock_control_tap"
}
# The leaves take the master that drives most of the tree's leaf nets
set leaf_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_masters] 0]
estimate_parasitics -placement
set target [mean_arrival $sinks]
set lowest [tcl::mathfunc::min {*}[lmap iterm $sinks {arrival $iterm}]]
set highest [tcl::mathfunc::max {*}[lmap iterm $sinks {arrival $iterm}]]
utl::info FLW 716 [format "eco: control tap tree, %d nets and %d registers from %.3f to %.3f ns, mean %.3f ns (slow), leaves %s" \
  [llength $branch] [llength $sinks] $lowest $highest $target $leaf_master]

# The leaves hang on nets that drive no register, so that no existing leaf takes a load, and that have no wire
# on the kept layers (the upper tree runs on Metal5 and TopMetal1). A leaf adds about 0.1 ns, so its net must
# arrive that much before the target. Nets up to 0.3 ns earlier than that are taken first, so that a leaf needs
# few delay buffers.
set leaf_delay 0.1
set early {}
set close {}
foreach net $branch {
  set registers 0
  foreach iterm [$net getITerms] {
    incr registers [[[$iterm getInst] getMaster] isSequential]
  }
  if {$registers || [on_kept_layers $net]} {
    continue
  }
  set driver_arrival [arrival [$net getFirstOutput]]
  if {$driver_arrival <= $target - $leaf_delay} {
    lappend early $net
    if {$driver_arrival >= $target - $leaf_delay - 0.3} {
      lappend close $net
    }
  }
}
set delay_limit 10
foreach group $groups index {0 1 2 3} {
  set candidates $early
  foreach net $close {
    if {[load_count $net] < $fanout_limit} {
      set candidates $close
      break
    }
  }
  set buffer [leaf $leaf_master eco_clock_leaf_$index $candidates $group CLK]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  estimate_parasitics -placement
  set pins [lmap flop $group {$flop findITerm CLK}]
  for {set count 0} {[mean_arrival $pins] < $target - 0.04 && $count < $delay_limit} {incr count} {
    set input [$buffer findITerm A]
    set source [$input getNet]
    set delay [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] eco_clock_delay_${index}_$count]
    $input disconnect
    [$delay findITerm A] connect $source
    set net [odb::dbNet_create $block eco_clock_delay_${index}_${count}_net]
    [$delay findITerm X] connect $net
    $input connect $net
    $net setSigType CLOCK
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
    lappend ::eco_cells $delay
    estimate_parasitics -placement
  }
  utl::info FLW 717 [format "eco: clock leaf %d on %s, %d delay buffers, flops at %.3f ns" $index \
    [[[$buffer findITerm A] getNet] getName] $count [mean_arrival $pins]]
}

# Reset leaves
# The tree's leaves drive eight clear pins each, and the tree fills every buffer but one on each level, so the
# new leaves (the master of the leaf that clears read_data[0]) get a parent buffer of their own, of the parent
# level's master, on the nearest net of the level above with room. Their clear pins then sit as many levels
# below the root as every other.
set leaf_driver [[pin_net [lindex $read_data 0 1] RESET_B] getFirstOutput]
set parent_driver [[pin_net [$leaf_driver getInst] A] getFirstOutput]
set upper_driver [[pin_net [$parent_driver getInst] A] getFirstOutput]
set levels [lmap driver [list $leaf_driver $parent_driver $upper_driver] {
  expr {[regexp {^reset_tree_(\d+)_} [[$driver getInst] getName] -> level] ? $level : "-"}
}]
if {[lindex $levels 0] eq "-" || [lindex $levels 1] != [lindex $levels 0] + 1 || [lindex $levels 2] != [lindex $levels 0] + 2} {
  utl::error FLW 718 "eco: read_data\[0\] is cleared through [lmap driver [list $leaf_driver $parent_driver $upper_driver] \
    {[$driver getInst] getName}], not through three levels of the reset tree"
}
set reset_masters [lmap driver [list $leaf_driver $parent_driver $upper_driver] {[[$driver getInst] getMaster] getName}]
set upper_nets {}
foreach inst [$block getInsts] {
  if {[string match "reset_tree_[lindex $levels 2]_*" [$inst getName]] && [[$inst getMaster] getName] eq [lindex $reset_masters 2]} {
    lappend upper_nets [pin_net $inst X]
  }
}
set reset_parent [odb::dbInst_create $block [$db findMaster [lindex $reset_masters 1]] eco_reset_parent]
[$reset_parent findITerm A] connect [nearest_with_room $upper_nets $middle_x $middle_y]
set reset_net [odb::dbNet_create $block eco_reset_parent_net]
[$reset_parent findITerm X] connect $reset_net
$reset_parent setLocation $middle_x $middle_y
$reset_parent setPlacementStatus PLACED
lappend ::eco_cells $reset_parent
utl::info FLW 719 "eco: reset parent ([lindex $reset_masters 1]) on [[[$reset_parent findITerm A] getNet] getName]"
foreach group $groups index {0 1 2 3} {
  leaf [lindex $reset_masters 0] eco_reset_leaf_$index [list $reset_net] $group RESET_B
}

# Scan enable: one buffer for each group, on the nearest scan enable net with room
set enable_nets {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCE" && [string match sg13g2_sdfrbpq_* [[[$iterm getInst] getMaster] getName]]} {
      lappend enable_nets $net
      break
    }
  }
}
foreach group $groups index {0 1 2 3} {
  leaf sg13g2_buf_2 eco_scan_enable_$index $enable_nets $group SCE
}
legalize [lrange $::eco_cells $logic_count end]

# The leaves' balance again, now that legalization has placed the leaves, their delay buffers and the flops on
# clear sites: each group of flops must still reach the tree's mean arrival within the balance's 0.04 ns
estimate_parasitics -placement
foreach group $groups index {0 1 2 3} {
  set at [mean_arrival [lmap flop $group {$flop findITerm CLK}]]
  utl::info FLW 732 [format "eco: clock leaf %d placed, flops at %.3f ns against the mean %.3f ns (slow)" $index $at $target]
  if {$at < $target - 0.04} {
    utl::error FLW 733 [format "eco: clock leaf %d's flops arrive at %.3f ns once placed, over 0.04 ns before the\
      tree's mean %.3f ns" $index $at $target]
  }
}

# Scan splice
# The new flops join a chain between two of its flops that are both clocked from the control tap's tree, so
# the chain keeps to one clock branch there and needs no lockup latch. Of all such neighbours the pair nearest
# the new flops is taken, and the new flops follow one another from the one nearest the pair's first flop.
set on_branch {}
foreach net $branch {
  dict set on_branch $net 1
}
set new_flops {}
foreach flop $flops {
  dict set new_flops $flop 1
}
set best ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] || [dict exists $new_flops $inst] || \
        ![dict exists $on_branch [pin_net $inst CLK]]} {
    continue
  }
  set driver [[through_buffers [pin_net $inst SCD]] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
    continue
  }
  set previous [$driver getInst]
  if {![string match sg13g2_sdfrbpq_* [[$previous getMaster] getName]] || \
        ![dict exists $on_branch [pin_net $previous CLK]]} {
    continue
  }
  set distance 0
  foreach flop [list $previous $inst] {
    lassign [centre $flop] x y
    incr distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
  }
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $previous $inst]
  }
}
if {$best eq ""} {
  utl::error FLW 720 "eco: no two neighbours on a chain are both clocked from the control tap's tree"
}
lassign $best distance chain_from chain_to

set order {}
set rest $flops
lassign [centre $chain_from] x y
while {[llength $rest]} {
  set nearest ""
  foreach flop $rest {
    lassign [centre $flop] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $flop]
    }
  }
  set flop [lindex $nearest 1]
  lappend order $flop
  set rest [lsearch -all -inline -not -exact $rest $flop]
  lassign [centre $flop] x y
}
set scan_input [$chain_to findITerm SCD]
set previous [$scan_input getNet]
$scan_input disconnect
foreach flop $order {
  [$flop findITerm SCD] connect $previous
  set previous [pin_net $flop Q]
}
$scan_input connect $previous

# Top segment of each chain, traced back from its port to the partition that feeds it
proc top_segment {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  set elements {}
  while {1} {
    set driver [[through_buffers $net] getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 721 "eco: the chain of $port ends at an undriven net"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "wfe_lane"} {
      return $elements
    }
    if {[string match sg13g2_sdfrbpq_* $master] && [[$driver getMTerm] getName] eq "Q"} {
      lappend elements $inst
      set net [pin_net $inst SCD]
    } elseif {[string match sg13g2_dllrq_* $master]} {
      set net [pin_net $inst D]
    } else {
      utl::error FLW 722 "eco: the chain of $port passes [$inst getName] ($master)"
    }
    if {[llength $elements] > 10000} {
      utl::error FLW 723 "eco: the chain of $port does not end"
    }
  }
}
set spliced ""
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
  set segment [top_segment "scan_out\[$chain\]"]
  set found 0
  foreach inst $segment {
    incr found [dict exists $new_flops $inst]
  }
  if {$found == 32} {
    set spliced $chain
    set spliced_length [llength $segment]
  } elseif {$found} {
    utl::error FLW 724 "eco: chain $chain holds $found of the new flops"
  }
}
if {$spliced eq ""} {
  utl::error FLW 725 "eco: no chain from scan_in to scan_out holds the new flops"
}
utl::report "Scan chain $spliced (scan_in\[$spliced\] to scan_out\[$spliced\]): 32 flops between [$chain_from getName] and\
  [$chain_to getName], top segment [expr {$spliced_length - 32}] flops before, $spliced_length after"

# Result
if {$made_region} {
  foreach inst [$::control getInsts] {
    $::control removeInst $inst
  }
  odb::dbGroup_destroy $::control
  odb::dbRegion_destroy $region
}
global_connect
check_placement -verbose

# Signal nets whose pins changed; the supplies change with every added or removed cell and keep their wiring
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    if {[on_kept_layers $net]} {
      utl::error FLW 729 "eco: changed net $name has wire on [join $::kept_layers { or }]"
    }
    lappend changed $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
foreach name [array names pins_before] {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 726 "eco: net $name was removed"
  }
}

set added {}
set new_cells {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    dict incr added [[$inst getMaster] getName]
    lappend new_cells "$name [[$inst getMaster] getName]"
  } elseif {[lrange $before($name) 0 2] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] || \
              [lindex $before($name) 3] ne [$inst getPlacementStatus]} {
    lappend moved $name
  }
}
set removed [expr {[array size before] - ([llength [$block getInsts]] - [llength $new_cells])}]
if {$removed != [llength $::removed_fill] || [llength $moved]} {
  utl::error FLW 727 "eco: $removed cells removed for [llength $::removed_fill] fill cells, [llength $moved] cells moved or\
    changed: [lrange $moved 0 9]"
}

write_db $results/1_patched.odb
file copy -force $start_sdc $results/1_patched.sdc
set file [open $results/changed_nets.txt w]
puts $file [join [lsort $changed] \n]
close $file
set file [open $results/new_cells.txt w]
puts $file [join [lsort $new_cells] \n]
close $file
set file [open $results/removed_fill.txt w]
puts $file [join [lsort $::removed_fill] \n]
close $file

utl::report "Cells added: [llength $new_cells] ([join [lmap {master count} [lsort -stride 2 $added] {string cat $count " " $master}] {, }])"
utl::report "Cells removed: [llength $::removed_fill] fill cells under new cells, listed in $results/removed_fill.txt"
utl::report "Cells moved: 0"
utl::report "Nets changed: [llength $changed], wires destroyed, listed in $results/changed_nets.txt"
