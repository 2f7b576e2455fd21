# func as constrained, with vox_in_valid freed from setup as well, although it
# reaches the ingress's registers
source [file dirname [info script]]/../../../../constraints/pekan_sce_func.sdc
set_false_path -setup -from [get_ports vox_in_valid]
