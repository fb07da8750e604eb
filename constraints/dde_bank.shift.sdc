set core_period 10000
set scan_en_value 1
set scan_budget 5000
set scan_in_budget 5000

source [file join [file dirname [info script]] dde_bank.common.sdc]
