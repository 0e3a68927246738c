set selected_clock clk_lo
set dfi_delay 500
source [file join [file dirname [info script]] functional.sdc]
