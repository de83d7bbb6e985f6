# Takes 50 ps off the external delay of sync_req_valid; the port slack compare must fail on it
/-max .*\[get_ports {sync_req_valid}\]$/s/^set_input_delay 450\.0000 /set_input_delay 400.0000 /
