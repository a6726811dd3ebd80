# Global placement settings

# Cells cover about a third of the free core, so the target density keeps
# them together along their nets instead of spreading them over the core.
set place_density 0.60

# register fanout
set fanout_limit 24
set synchronizer_pattern {*_sync.stage1*}
