# Lherzolite-VTL memory BIST mode

source [file join [file dirname [info script]] vtl_chip_mission.sdc]
