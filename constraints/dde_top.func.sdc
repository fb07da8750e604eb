set core_period 941
set scan_en_value 0
set scan_budget 100

source [file join [file dirname [info script]] dde_top.common.sdc]
