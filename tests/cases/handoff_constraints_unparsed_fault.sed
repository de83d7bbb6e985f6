# Misspells the command of one port delay, which the timer can't run; the compare must name the line
/-max .*\[get_ports {sync_req_ready}\]$/s/^set_output_delay /set_output_dealy /
