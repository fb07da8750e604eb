set core_period 941
set scan_en_value 0
set scan_budget 470
set scan_in_budget 550

source [file join [file dirname [info script]] dde_bank.common.sdc]
