# COUNTER FREEZE
ECO_CHAIN := counter_freeze
ECO_BASE :=
ECO_TAG := freeze
ECO_CHANGE := the counter freeze
ECO_PICTURE_AREA := 195 95 260 140
