# the mode as constrained before the clock tree: no register is taken as the
# reference, so every port budget counts from the ideal clock edge
set clock_tree_built 0
source [file dirname [info script]]/../../../../constraints/pekan_sce_mbist.sdc
