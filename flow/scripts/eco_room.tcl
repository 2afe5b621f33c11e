# Free room around the logic of the planned ECO

source $::env(FLOW_SCRIPTS)/common.tcl

set cone [eco_cone]
set_placement_padding -instances [lmap inst $cone {sta::find_instance [$inst getName]}] \
  -left $::env(ECO_ROOM_PADDING) -right $::env(ECO_ROOM_PADDING)
puts "ECO room: [llength $cone] cells padded by $::env(ECO_ROOM_PADDING) sites on each side"
