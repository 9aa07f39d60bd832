# writes one line per placed instance (kind, unit, box in um) for scripts/layout_picture.py
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out [format "die - %.2f %.2f %.2f %.2f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

proc instance_line {inst} {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    return ""
  }
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set name [$inst getName]
  set unit other
  if {[string first "/" $name] > 0} {
    set unit [lindex [split $name "/"] 0]
    regsub -all {\\} $unit {} unit
  }
  # clock and repair buffers take their net's name, which is no unit
  if {![regexp {^(u_|g_)} $unit]} {
    set unit other
  }
  set box [$inst getBBox]
  return [list $kind $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc write_line {out dbu kind unit x1 y1 x2 y2} {
  puts $out [format "%s %s %.2f %.2f %.2f %.2f" $kind $unit [expr {min($x1, $x2) / double($dbu)}] \
    [expr {min($y1, $y2) / double($dbu)}] [expr {max($x1, $x2) / double($dbu)}] [expr {max($y1, $y2) / double($dbu)}]]
}

# With PICTURE_PARTITION_DB, each placed partition is drawn with its own cells and macros,
# mirrored as its instance is, in place of its outline.
set partition_lines {}
if {[info exists ::env(PICTURE_PARTITION_DB)] && $::env(PICTURE_PARTITION_DB) ne ""} {
  set partition_db [odb::dbDatabase_create]
  odb::read_db $partition_db $::env(PICTURE_PARTITION_DB)
  set partition_block [[$partition_db getChip] getBlock]
  set partition_name [$partition_block getName]
  foreach inst [$partition_block getInsts] {
    if {![$inst isPlaced]} continue
    set line [instance_line $inst]
    if {$line ne ""} {
      lappend partition_lines $line
    }
  }
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  if {[llength $partition_lines] && [[$inst getMaster] getName] eq $partition_name} {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    foreach line $partition_lines {
      lassign $line kind unit x1 y1 x2 y2
      set corners {}
      foreach {x y} [list $x1 $y1 $x2 $y2] {
        set x [expr {$orient in {MY R180} ? [$box xMax] - $x : [$box xMin] + $x}]
        set y [expr {$orient in {MX R180} ? [$box yMax] - $y : [$box yMin] + $y}]
        lappend corners $x $y
      }
      write_line $out $dbu $kind $unit {*}$corners
    }
    continue
  }
  set line [instance_line $inst]
  if {$line ne ""} {
    write_line $out $dbu {*}$line
  }
}
close $out
