set selected_clock clk_hi
set dfi_delay 360
source [file join [file dirname [info script]] functional.sdc]
