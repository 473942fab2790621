source $::env(FLOW_DIR)/floorplan_size.tcl

# METAL REVISION TIES
# Each ID revision bit comes from a pair of tie cells, one wired and one kept unread for a later
# metal change. Both are dont_touch before the tie repair, which would otherwise give every load a
# new tie and drop the unread one.
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(REVISION_TIES) [$inst getName]]} {
    $inst setDoNotTouch 1
    incr revision_ties
  }
}
utl::info FLW 933 "$revision_ties metal revision ties held"
