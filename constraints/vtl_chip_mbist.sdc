# Lherzolite-VTL memory BIST mode

set mbist_level 1
source [file join [file dirname [info script]] vtl_chip_mission.sdc]
