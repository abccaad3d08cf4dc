# trunk supplies
# global_connect skips cells marked dont_touch, which left the trunk buffers'
# supply pins on no net. They are released for it and marked again.
set trunks [get_cells -hierarchical *_trunk*]
unset_dont_touch $trunks
global_connect
set_dont_touch $trunks
puts "Supplies connected on [llength $trunks] trunk buffers"
