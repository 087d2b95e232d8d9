# laypnr's hold repair also pads ends that already meet the hold margin, to keep slack in hand, unless
# it is given -hold_missed_only. The grade tile's repairs after the tree (flow/nfp_tile_1100) take it,
# so that only ends under HOLD_SLACK_MARGIN at some corner get hold cells: on the global routes of
# the first trial the padding put 258 hold cells on ends of 9 that missed, 37 of them on tile inputs
# with 8 ps or more at every corner (specification, Speed grades, Tile hold recovery).
if {[info commands stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper {args} {
    stock_repair_timing_helper -hold_missed_only {*}$args
  }
}
