# Lherzolite-VTL functional mode

set mbist_level 0
source [file join [file dirname [info script]] vtl_chip_mission.sdc]
