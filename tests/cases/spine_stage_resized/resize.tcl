# the ECO rounds' spine check on the routed top, with the first delay stage given another
# master after the stages were recorded; it must stop with the changed list
read_db $::env(SPINE_DB)
source $::env(FLOW_DIR)/common/spine_stages.tcl

set before [spine_delay_stages]
if {[llength $before] == 0} {
  puts "spine_stage_resized: no delay stage found"
  exit 2
}
set name [lindex $before 0 0]
set inst [[ord::get_db_block] findInst $name]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
puts "spine_stage_resized: $name resized to sg13g2_buf_2"
spine_stages_check $before
puts "spine_stage_resized: the check passed"
