# Give grant0_valid a setup budget of 4.0 ns in place of its own
/-max .*\[get_ports {grant0_valid}\]$/s/^set_input_delay [0-9.]* /set_input_delay 4.000000 /
