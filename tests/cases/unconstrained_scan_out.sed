/set_output_delay .*scan_out\[15\]/d
