source flow/kit.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PITCH
# The densest region is the path-LLR cluster, 36 mW of macros in 6,224 um2 with the PE array
# beside it, about 12 uA/um2 at 0.7 V. With M5 straps 0.12 um wide every 5.4 um, M6 straps
# 0.288 um wide every 5.4 um and the M7 supply pins every 10.8 um, each rail drops about 0.3 mV
# along M1 and M2, 1 mV along M5 and 1.2 mV along M6 there, near 0.4% of the supply per net.
# Over a macro the M5 straps are twice as dense, as the macro's current enters only by its
# M4 rails.
set rail_width 0.018
set m5_pitch 5.4
set m6_pitch 5.4
set m7_pitch 10.8

# CORE GRID
# M7 straps are the block's supply pins. Nothing is drawn above M7, which belongs to the top.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch $m7_pitch -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias between M6 and M7 get a wider cut pitch, since the default arrays break the cut spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# MACRO GRID
# Every macro gets M5 straps over its M4 rails, joined to the M6 straps of the core grid. A macro
# grid's offset counts from the macro's own edge, so with one offset for all macros their straps
# stood 0.11 um beside the core's strap lines. At the lower corner of the west path-LLR column the
# core's pair below the macro and the macro's pair above it together blocked 0.42 um of M5, where
# either pair alone blocks 0.31 um, in the gcell where the read data from the pin edge turns
# south, and that gcell edge was the last one over the global route's reserve. Macros of one
# master and orientation that share a column therefore get their own grid, with the offset that
# puts their straps on the core's lines: every other one continues a core strap, and the rest
# stand halfway between. The grid picks its macros by master and orientation, since it finds no
# instance whose name holds an escaped bracket. The two symbol-buffer columns share both, so they
# keep one grid at the old offset; no global route has crowded their corners.
set core_line [expr {double([[$block getCoreArea] xMin]) / $dbu + 0.3}]
set macro_pitch [expr {$m5_pitch / 2}]
set groups [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict set groups [list [[$inst getMaster] getName] [$inst getOrient]] [[$inst getBBox] xMin] 1
}
proc macro_grid {grid offset args} {
  define_pdn_grid -name $grid -macro {*}$args -voltage_domains CORE -halo 2.0
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$::m5_pitch / 2}] -offset $offset
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}
set column 0
dict for {group columns} $groups {
  if {[dict size $columns] != 1} continue
  lassign $group master orientation
  set x [expr {double([lindex [dict keys $columns] 0]) / $dbu}]
  set offset [expr {fmod($core_line - $x, $macro_pitch)}]
  while {$offset < 0.1} { set offset [expr {$offset + $macro_pitch}] }
  macro_grid macros_$column $offset -cells $master -orient $orientation
  puts [format "macro grid macros_%d: %s in %s at x = %.3f um, strap offset %.3f um" $column $master $orientation $x $offset]
  incr column
}
macro_grid macros_shared 0.3 -default

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(STAGE_DB)
