# Flat timing of the top and its partitions in one OpenSTA session, for one mode and corner

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "FLAT ERROR $message"
  exit 1
}

# Inputs
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc_file $::env(FLAT_SDC)
set top_netlist $::env(FLAT_TOP_NETLIST)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set lane_spef $::env(FLAT_LANE_SPEF)
set top_module [env_or FLAT_TOP_MODULE wfe]
set lane_module [env_or FLAT_LANE_MODULE wfe_lane]
set partitions [env_or FLAT_PARTITIONS {u_lane0 u_lane1 u_lane2 u_lane3}]
set path_count [env_or FLAT_PATH_COUNT 5]
set tap_clock [env_or FLAT_CLOCK clk]

# The SRAMs have no -40 C view, so the fast corner takes the -55 C one.
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
set stdcell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list \
  $stdcell_dir/sg13g2_stdcell_$corner.lib \
  $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib \
  $sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib]

foreach file [concat $libraries [list $sdc_file $top_netlist $lane_netlist $top_spef $lane_spef]] {
  if {![file readable $file]} { fail "missing input $file" }
}
puts "FLAT SESSION $mode $corner"

# Libraries and netlists
foreach library $libraries { read_liberty $library }
read_verilog $top_netlist
read_verilog $lane_netlist
link_design $top_module

# Every partition instance must link to the partition netlist, not to a black box.
foreach name $partitions {
  set instance [get_cells -quiet $name]
  if {$instance eq ""} { fail "no instance $name in $top_module" }
  if {[get_property $instance ref_name] ne $lane_module} { fail "$name is a [get_property $instance ref_name], not a $lane_module" }
  if {![get_property $instance is_hierarchical]} { fail "$name did not link to the netlist of $lane_module" }
}
set leaf_count 0
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  incr leaf_count
  if {[get_property $instance liberty_cell] eq ""} { lappend unlinked [get_full_name $instance] }
}
puts "FLAT LINK leaf_cells $leaf_count unlinked [llength $unlinked]"
foreach name [lrange $unlinked 0 9] { puts "FLAT UNLINKED $name" }

# Parasitics
read_spef $top_spef
foreach name $partitions { read_spef -path $name $lane_spef }

# A driver without parasitics passes only when its net has no load (unused ports, the tree's dummy loads).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
    continue
  }
  if {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "none"} { lappend unannotated $driver } else { lappend partial $driver }
  }
}
if {$section eq ""} { fail "report_parasitic_annotation gave no summary" }
set port_pins {}
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
  set pin [$iterator next]
  dict set port_pins [get_full_name $pin] $pin
}
$iterator finish
set loaded {}
foreach driver $unannotated {
  if {[dict exists $port_pins $driver]} {
    set pin [dict get $port_pins $driver]
  } else {
    set pin [get_pins -quiet $driver]
  }
  if {$pin eq ""} { fail "unannotated driver $driver not found" }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} { incr loads [expr {[[$edges next] role] eq "wire"}] }
    $edges finish
  }
  if {$loads} { lappend loaded $driver }
}
puts "FLAT ANNOTATION unloaded [expr {[llength $unannotated] - [llength $loaded]}] unannotated [llength $loaded] partial [llength $partial]"
foreach driver [lrange $loaded 0 9] { puts "FLAT UNANNOTATED $driver" }
foreach driver [lrange $partial 0 9] { puts "FLAT PARTIAL $driver" }

# Constraints
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Whole design, by check
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }
foreach check {setup hold recovery removal} {
  set check_worst($check) ""
  set check_total($check) 0.0
  set check_count($check) 0
}
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set role [$end check_role]
    set check [switch -glob -- $role {
      *setup* { list setup } *hold* { list hold } recovery { list recovery } removal { list removal }
      default { expr {$side eq "max" ? "setup" : "hold"} }
    }]
    set slack [$end slack]
    if {$check_worst($check) eq "" || $slack < $check_worst($check)} {
      set check_worst($check) $slack
      set check_end($check) [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    incr check_count($check)
    if {$slack < 0} { set check_total($check) [expr {$check_total($check) + $slack}] }
  }
}
foreach check [lsort [array names check_worst]] {
  if {$check_worst($check) eq ""} {
    puts "FLAT CHECK $check endpoints 0 wns none tns 0.0000"
    continue
  }
  lassign $check_end($check) from to
  puts "FLAT CHECK $check endpoints $check_count($check) wns [ns $check_worst($check)] tns [ns $check_total($check)] from $from to $to"
}

# Paths across the partition boundaries
proc owner {name partitions} {
  foreach partition $partitions {
    if {[string first "$partition/" $name] == 0} { return $partition }
  }
  return top
}
set boundary_in {}
set boundary_out {}
foreach name $partitions {
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne "$name/$tap_clock"} { lappend boundary_in $pin }
    if {[get_property $pin direction] eq "output"} { lappend boundary_out $pin }
  }
}
puts "FLAT BOUNDARY inputs [llength $boundary_in] outputs [llength $boundary_out]"

# Each path through a partition output or input is classed by where it starts and ends, and the worst path of
# each start and end pair is kept. Several paths per endpoint are asked for, so that a path of one class does
# not hide one of another class at the same register.
foreach side {max min} {
  set classes($side) {}
  foreach through [list $boundary_out $boundary_in] {
    set ends [sta::find_timing_paths -path_delay $side -through $through -group_path_count 100000000 \
      -endpoint_path_count 8 -unique_paths_to_endpoint]
    foreach end $ends {
      if {[$end is_unconstrained]} continue
      set start [get_property $end startpoint]
      set finish [get_property $end endpoint]
      set from [owner [get_full_name $start] $partitions]
      set to [owner [get_full_name $finish] $partitions]
      if {$from eq "top" && $to eq "top"} {
        set class top_through_partition
      } elseif {$from eq "top"} {
        set class top_to_partition
      } elseif {$to eq "top"} {
        set class partition_to_top
      } elseif {$from ne $to} {
        set class partition_to_partition
      } else {
        set class partition_to_itself
      }
      set slack [$end slack]
      set key [list $class [get_full_name $start] [get_full_name $finish]]
      if {[dict exists $classes($side) $key] && [lindex [dict get $classes($side) $key] 0] <= $slack} continue
      dict set classes($side) $key [list $slack {*}[lrange $key 1 2] [string map {" " _} [$end check_role]]]
    }
  }
}
# Paths inside the top, from a top register or SRAM to another
set top_registers {}
foreach instance [all_registers] {
  if {[owner [get_full_name $instance] $partitions] eq "top"} { lappend top_registers $instance }
}
if {![llength $top_registers]} { fail "no register at the top" }
foreach side {max min} {
  set ends [sta::find_timing_paths -path_delay $side -from $top_registers -to $top_registers \
    -group_path_count 100000000 -endpoint_path_count 1]
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    set key [list top_to_top [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    dict set classes($side) $key [list [$end slack] {*}[lrange $key 1 2] [string map {" " _} [$end check_role]]]
  }
}

foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  foreach class {partition_to_partition partition_to_top top_to_partition partition_to_itself top_through_partition top_to_top} {
    set paths {}
    dict for {key path} $classes($side) {
      if {[lindex $key 0] eq $class} { lappend paths $path }
    }
    if {![llength $paths]} {
      puts "FLAT CLASS $check $class paths 0 wns none"
      continue
    }
    set paths [lsort -real -index 0 $paths]
    puts "FLAT CLASS $check $class paths [llength $paths] wns [ns [lindex $paths 0 0]]"
    foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
      lassign $path slack from to role
      puts "FLAT PATH $check $class [ns $slack] $role $from $to"
    }
  }
}

# Partition port groups
# Each group is measured at each placement on the flat paths through its pins. An input group keeps the paths
# that end inside that partition, an output group the paths that start there.
set port_groups {
  lane_in input {lane_in_* lane_id*}
  lane_out output lane_out_*
  chain_in input chain_in_*
  chain_out output chain_out_*
  scan_in input {scan_in* scan_en}
  scan_out output scan_out*
  reset input rst_n
}
foreach name $partitions {
  foreach {group direction patterns} $port_groups {
    set pins {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $name/$pattern] {
        if {[get_property $pin direction] eq $direction} { lappend pins $pin }
      }
    }
    if {![llength $pins]} { fail "no $direction pin of $name matches $patterns" }
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set worst {}
      foreach end [sta::find_timing_paths -path_delay $side -through $pins -group_path_count 20 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        set from [get_full_name [get_property $end startpoint]]
        set to [get_full_name [get_property $end endpoint]]
        set inside [expr {$direction eq "input" ? $to : $from}]
        if {[owner $inside $partitions] ne $name} continue
        if {![llength $worst] || [$end slack] < [lindex $worst 0]} {
          set worst [list [$end slack] [string map {" " _} [$end check_role]] $from $to]
        }
      }
      if {![llength $worst]} {
        puts "FLAT PORTGROUP $check $name $group pins [llength $pins] wns none"
        continue
      }
      lassign $worst slack role from to
      puts "FLAT PORTGROUP $check $name $group pins [llength $pins] wns [ns $slack] $role $from $to"
    }
  }
}

# Clock sinks: every register and SRAM clock pin, except the clock gates, whose outputs carry the clock on
proc is_clock_gate {instance} {
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $pin]} { return 1 }
  }
  return 0
}
set sinks {}
set sram_pins 0
foreach pin [all_registers -clock_pins] {
  if {![is_clock_gate [get_cells -of_objects $pin]]} { dict set sinks [get_full_name $pin] $pin }
}
foreach instance [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $instance] {
    if {[sta::is_clock $pin]} { dict set sinks [get_full_name $pin] $pin; incr sram_pins }
  }
}
set arrivals {}
set missing 0
dict for {name pin} $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6} { incr missing; continue }
  lappend arrivals [list $late $early $name]
}
puts "FLAT SINKS count [llength $arrivals] sram_pins $sram_pins without_clock $missing"
set groups {}
foreach arrival $arrivals {
  dict incr groups [owner [lindex $arrival 2] $partitions]
}
dict for {group count} $groups { puts "FLAT SINKGROUP $group $count" }
if {![llength $arrivals]} { fail "no clock reaches any register" }
set by_late [lsort -real -index 0 $arrivals]
set by_early [lsort -real -index 1 $arrivals]
lassign [lindex $by_late end] late_max - late_max_pin
lassign [lindex $by_late 0] late_min - late_min_pin
lassign [lindex $by_early 0] - early_min early_min_pin
puts "FLAT INSERTION max [format %.4f $late_max] $late_max_pin min [format %.4f $late_min] $late_min_pin"
puts "FLAT SKEW late [format %.4f [expr {$late_max - $late_min}]] early_to_late [format %.4f [expr {$late_max - $early_min}]] $early_min_pin"

# Taps: the partition's clock pin has no timing node of its own, so its arrival is read at the leaf pins that
# the pin's net reaches inside the partition (the partition's first clock buffer).
foreach name $partitions {
  set net [get_nets -quiet $name/$tap_clock]
  if {$net eq ""} { fail "no net $name/$tap_clock" }
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    if {[owner [get_full_name $pin] $partitions] ne $name} continue
    lappend loads [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_full_name $pin]]
  }
  if {![llength $loads]} { fail "$name/$tap_clock reaches no leaf pin inside $name" }
  lassign [lindex [lsort -real -index 0 $loads] 0] late early pin
  puts "FLAT TAP $name late [format %.4f $late] early [format %.4f $early] loads [llength $loads] at $pin"
}

# Port registers of the partitions
# The hop hold budget assumes that every partition register at a lane, chain or scan pin has its clock within
# 0.10 ns of the partition's mean register arrival. A group's registers are the first ones inside the partition
# that its input pins reach, or that reach its output pins.
foreach name $partitions {
  set arrival_sum($name) 0.0
  set arrival_count($name) 0
}
foreach arrival $arrivals {
  set name [owner [lindex $arrival 2] $partitions]
  if {![info exists arrival_count($name)]} continue
  set arrival_sum($name) [expr {$arrival_sum($name) + [lindex $arrival 0]}]
  incr arrival_count($name)
}
set hop_groups {
  lane_in input lane_in_*
  lane_out output lane_out_*
  chain_in input chain_in_*
  chain_out output chain_out_*
  scan_in input scan_in*
  scan_out output scan_out*
}
foreach name $partitions {
  if {!$arrival_count($name)} { fail "no register clock arrival inside $name" }
  set mean [expr {$arrival_sum($name) / $arrival_count($name)}]
  foreach {group direction pattern} $hop_groups {
    set pins [get_pins -quiet -filter "direction == $direction" $name/$pattern]
    if {![llength $pins]} { fail "no $direction pin of $name matches $pattern" }
    if {$direction eq "input"} {
      set reached [get_fanout -from $pins -flat -endpoints_only]
    } else {
      set reached [get_fanin -to $pins -flat -startpoints_only]
    }
    set registers {}
    foreach pin $reached {
      if {[get_property $pin is_port]} continue
      set instance [get_cells -of_objects $pin]
      if {[owner [get_full_name $instance] $partitions] eq $name} { dict set registers [get_full_name $instance] $instance }
    }
    if {![dict size $registers]} { fail "no register at the $group pins of $name" }
    set offsets {}
    set missing 0
    dict for {register instance} $registers {
      # Cells without a clock pin (the tie cells on the chain's spare bits) are no registers
      set clock_pin ""
      foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {[sta::is_clock $pin]} { set clock_pin $pin }
      }
      if {$clock_pin eq ""} continue
      set late [get_property $clock_pin arrival_max_rise]
      if {$late eq "" || abs($late) > 1e6} { incr missing; continue }
      lappend offsets [list [expr {$late - $mean}] [get_full_name $clock_pin]]
    }
    if {![llength $offsets]} { fail "no clock reaches a register at the $group pins of $name" }
    set sorted [lsort -real -index 0 $offsets]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set far [expr {abs([lindex $low 0]) > abs([lindex $high 0]) ? [lindex $low 1] : [lindex $high 1]}]
    puts [format "FLAT HOPREG %s %s registers %d without_clock %d mean %.4f offset %.4f %.4f at %s" \
      $name $group [dict size $registers] $missing $mean [lindex $low 0] [lindex $high 0] $far]
  }
}

# Port registers of the top
# These are the top's registers whose data input an input port reaches through logic, or whose output reaches
# an output port, grouped by interface as in the top's constraints. The clock gate that aclk_phase enables
# counts as the phase register.
set interfaces {
  south {fb_rd_* fb_wb_*} {fb_rd_* fb_wb_*}
  north {} src_*
  west s_axi_* {s_axi_* irq_*}
  phase aclk_phase {}
}
set top_register_names {}
foreach instance $top_registers { dict set top_register_names [get_full_name $instance] 1 }
foreach {interface inputs outputs} $interfaces {
  set pins {}
  if {[llength $inputs]} {
    set ports [get_ports -quiet -filter "direction == input" $inputs]
    if {![llength $ports]} { fail "no input port matches $inputs" }
    set pins [get_fanout -from $ports -flat -endpoints_only]
  }
  if {[llength $outputs]} {
    set ports [get_ports -quiet -filter "direction == output" $outputs]
    if {![llength $ports]} { fail "no output port matches $outputs" }
    lappend pins {*}[get_fanin -to $ports -flat -startpoints_only]
  }
  set registers {}
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set instance [get_cells -of_objects $pin]
    set name [get_full_name $instance]
    if {[owner $name $partitions] ne "top"} continue
    if {![dict exists $top_register_names $name] && ![is_clock_gate $instance]} continue
    dict set registers $name $instance
  }
  if {![dict size $registers]} { fail "no port register on the $interface interface" }
  set arrivals {}
  set missing 0
  dict for {name instance} $registers {
    set clock_pin ""
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {[sta::is_clock $pin]} { set clock_pin $pin }
    }
    if {$clock_pin eq ""} { incr missing; continue }
    set late [get_property $clock_pin arrival_max_rise]
    set early [get_property $clock_pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6} { incr missing; continue }
    lappend arrivals [list $late $early [get_full_name $clock_pin]]
  }
  if {![llength $arrivals]} { fail "no clock reaches a port register on the $interface interface" }
  set late_total 0.0
  set early_total 0.0
  foreach arrival $arrivals {
    set late_total [expr {$late_total + [lindex $arrival 0]}]
    set early_total [expr {$early_total + [lindex $arrival 1]}]
  }
  set count [llength $arrivals]
  set by_late [lsort -real -index 0 $arrivals]
  set by_early [lsort -real -index 1 $arrivals]
  puts [format "FLAT PORTREG %s registers %d without_clock %d late %.4f %.4f %.4f early %.4f %.4f %.4f from %s to %s" \
    $interface [dict size $registers] $missing \
    [lindex $by_late 0 0] [expr {$late_total / $count}] [lindex $by_late end 0] \
    [lindex $by_early 0 1] [expr {$early_total / $count}] [lindex $by_early end 1] \
    [lindex $by_late 0 2] [lindex $by_late end 2]]
}

puts "FLAT END"
