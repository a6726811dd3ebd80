# Global placement settings

# Cells cover about a third of the free core, so the target density keeps
# them together along their nets instead of spreading them over the core.
set place_density 0.60

# register fanout
set fanout_limit 24
set synchronizer_pattern {*_sync.stage1*}

# placement guides
# A guide holds the registers whose names match its patterns (brackets read
# as < and >) and the logic that feeds only them. Its box spans the south
# band, between two edges given as the core side or a macro column (the
# column's west edge by index, or end for the group's east edge). The lanes
# reach under the west membrane pair, because they hold about half the cell
# area, while the membrane datapath needs little room.
set placement_guides {
  window   {u_window.*}
           {core west} {*bitmap* end}
  lanes    {g_lane<*>.u_lane.* filter<*}
           {*bitmap* end} {*membrane* 2}
  membrane {u_membrane.g_neuron* u_membrane.channel_* u_membrane.*_token*}
           {*membrane* 2} {core east}
}
# Gap between guides and under the macro band (um), for the cells that join
# no guide
set guide_channel 3.0
