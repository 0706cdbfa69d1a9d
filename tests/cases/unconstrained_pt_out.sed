/set_output_delay .*pt_out/s/\[get_ports {pt_out\[\*\]}\]/[lrange [get_ports {pt_out[*]}] 1 end]/
