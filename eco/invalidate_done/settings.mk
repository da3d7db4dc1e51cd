# INVALIDATE DONE REPAIR
ECO_CHAIN := counter_freeze invalidate_done
ECO_BASE := counter_freeze
ECO_TAG := inv_done
ECO_CHANGE := the invalidate done repair
ECO_PICTURE_AREA := 195 95 260 145
