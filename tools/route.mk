# Router options of the routing stages

# At 1.0 GHz the base meets its setup margin at global routing (+23.3 ps
# against 10 ps), where the router's repair by default sizes all cells for
# slack and area together. On the first layout with spare cells that pass
# resized 2,939 cells on paths that had met (+0.4% of cell area), and the
# routed base came to 53.2% utilization against the 53% ceiling. Limited
# to cells of failing paths, it resized 2 and the base routed at 53.0%,
# with setup at +39.9 ps instead of +48.5 ps. The faster part misses its
# margin there and keeps the full pass.
# A make of the base part exports the setting to every make that it
# starts, so the other parts set it empty (runs/r26).
ifeq ($(PART),base)
export GLOBAL_ROUTE_REPAIR_ARGS = -few_cells
else
export GLOBAL_ROUTE_REPAIR_ARGS =
endif
