# est_strobe's maximum input delay from 350 to 1350 ps, which takes its setup slack from about
# +400 ps to about -600 ps, far below the partition's worst setup slack of about +90 ps
/ -max .*\[get_ports {est_strobe}\]$/s/^set_input_delay 350\.0000 /set_input_delay 1350.0000 /
