# Layer parasitics for estimates and extraction
source $::env(PLATFORM_DIR)/setRC.tcl

# Via resistance
# The platform's estimates give every via 2 ohm, and the value stays in the database, where extraction reads it.
# The kit's technology LEF gives Via1 to Via4 20 ohm, TopVia1 4 and TopVia2 2.2, and a signal net of the top
# passes a dozen vias or more, so the LEF's values are taken here.
set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set via_ohms $layer $ohms
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
    set cut 0
  }
}
close $lef
foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  if {![dict exists $via_ohms $via]} {
    utl::error FLW 995 "parasitics: no resistance for $via in $::env(TECH_LEF)"
  }
  set_layer_rc -via $via -resistance [expr {[dict get $via_ohms $via] / 1000.0}]
}
utl::info FLW 996 "parasitics: via resistance from the technology LEF, [join [lmap {via ohms} $via_ohms {format {%s %s} $via $ohms}] {, }] ohm"
