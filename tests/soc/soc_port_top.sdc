source [file join [file dirname [info script]] soc_clocks.sdc]

# port nets
set_load 5 [get_nets {fmt_data[*] fmt_valid}]
