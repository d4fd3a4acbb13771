# Swap the first two link pins of port 0
/^rx0_valid$/{N;s/^\(rx0_valid\)\n\(rx0_vc\)$/\2\n\1/}
